Memory BIST on the final netlist
================================

Each partition runs a March C- controller over its ten SRAMs at once, and the
top gathers the eight results on ``mbist_done`` and ``mbist_fail``. The
sign-off's gate simulation of the top runs the partitions as RTL, so ``make
mbist-final`` is the run that has the partitions' final netlist in place. It
writes the top's netlist from its final database (fill, tap and decap cells
left out), adds the partition's final netlist for the eight copies, the kit's
cell models and the SRAM simulation models, and runs four simulations in four
states from X, with zero delay. The target fails on any miss and on a missing
database or netlist. Its logs are written to ``MBIST_DIR``, by default
``build/checks/mbist``.

=================  ================================================  ======  ======================
Netlist            Source                                            Cells   Macros
=================  ================================================  ======  ======================
``dolphin_psb``    top's ``final.odb``, sha256 ``95b48c6405af...``   95,653  8 ``psb_port``
``psb_port``       ``views/psb_port.v``, sha256 ``376985dcddbe...``  36,229  10 SRAMs, 80 in all
=================  ================================================  ======  ======================

Both come from the signed-off layouts of the two levels.

Algorithm and cycle count
-------------------------

March C- takes six elements over the 256 words: write 0 up, read 0 and write
1 up, read 1 and write 0 up, read 0 and write 1 down, read 1 and write 0
down, and read 0 up. A read and its write take two cycles at one address, so
the steps take 256 + 4 x 512 + 256 = 2,560 cycles, and every word is written
five times and read five times. The 64x28 tracker SRAM takes the 64 lowest
addresses alone, which gives it 320 writes and 320 reads.

From the rising edge of ``mbist_start`` to ``mbist_done`` we count 2,567
``clk`` cycles (3.21 us at 800 MHz): the 2,560 steps, two cycles in the pin's
synchronizer, one in its edge detector, one to load the sequencer, two from
the last read to DONE and one in the top's output register. The testbench's
own test counts 2,559 from the end of its eight-cycle start pulse, which is
the same figure.

Runs
----

Every SRAM model has a watcher bound into it (``tb/sram_watch.sv``) that
counts its writes and reads while the test runs and compares each read with
the last write of that word. A run therefore shows that every one of the 80
SRAMs got a whole March test, and which SRAM returned wrong data. The fault
is the 256x64 model's own stuck bit (bit 0 of word 5 reads as 0), turned on
in one instance alone by ``+faulty_sram=PATH`` (``tb/sram_fault.sv``). We
put it in SRAM 6 of port 5, which holds bits [191:128] of bank 1.

=======  ====================================  ===========================================  ==============
Run      Bench and arguments                   Expected                                     Result
=======  ====================================  ===========================================  ==============
bench    ``psb_tb``, ``+test=mbist``           the testbench's own memory BIST checks       pass, 0 errors
pass     ``mbist_final_tb``, ``+test=pass``    all 80 SRAMs pass, then a start with four    pass, 0 errors
                                               lines queued at port 2 is refused
fault    ``+test=fault``, fault in one SRAM    that SRAM alone mismatches, port 5 FAIL,     pass, 0 errors
                                               ``mbist_fail`` high, other ports pass
control  ``+test=fault``, no fault             must fail                                    fails, 3 errors
=======  ====================================  ===========================================  ==============

The testbench's test starts from the pin with port 0 enabled (port 0 refuses,
the others pass), runs port 3 over the ring with ENABLE written during its
test, refuses a start at port 2 with ten lines queued, and then sends traffic
through the tested SRAMs::

    NOTE 3734.500 ns, cycle 2988: memory BIST from the pin finished after 2559 cycles
    SUMMARY test mbist seed 1: 12236 cycles, 1506 flits taken, 1506 delivered, ... 0 errors
    BENCH PASS

In the pass run every port is disabled and idle at the first start. The
refusal then enables ports 2 and 6, sends four requests from port 2 to port
6, which returns no credit, and disables port 2. A start over the ring and a
start from the pin are both refused at port 2 (BIST reads 0xa, LINES stays 4),
and port 6 refuses because it is enabled. When port 6 returns four credits,
the four flits leave intact, and port 2, now drained, runs its test::

    every port: mbist_done after 2567 clk cycles from the rising edge of mbist_start
    every port: mbist_done 1, mbist_fail 0
    every port: BIST registers of ports 0 to 7: 2 2 2 2 2 2 2 2
    every port: 80 SRAM models watched, 80 with five writes and five reads of every word
    refused: port 2 with 4 lines queued
    refusal: mbist_done 1, mbist_fail 0
    refusal: BIST registers of ports 0 to 7: 2 2 a 2 2 2 a 2
    refusal: 80 SRAM models watched, 60 with five writes and five reads of every word
    refusal: the 4 queued flits left port 6 intact
    accepted: port 2 once drained

The fault run reads the stuck bit in both "read 1" elements, and only port 5
reports it::

    fault: bit 0 of word 5 stuck at 0 in mbist_final_tb.dut.u_port5.u_store.g_bank[1].g_slice[2].u_sram.u_ram
    sram mbist_final_tb.dut.u_port5.u_store.g_bank[1].g_slice[2].u_sram.u_ram: word 5 reads fffffffffffffffe, written ffffffffffffffff
    fault: mbist_done 1, mbist_fail 1
    fault: BIST registers of ports 0 to 7: 2 2 2 2 2 6 2 2
    fault: faulty SRAM mbist_final_tb.dut.u_port5.u_store.g_bank[1].g_slice[2].u_sram.u_ram, 2 of 1280 reads mismatched
    fault: 80 SRAM models watched, 80 with five writes and five reads of every word

The control run has the fault run's expectations without the fault, and the
target fails unless it fails on ``mbist_fail``::

    ERROR at clk cycle 2774: fault: mbist_fail 0, expected 1
    ERROR at clk cycle 3491: fault: BIST register of port 5 reads 0x00000002, expected 0x00000006
    ERROR at clk cycle 3731: fault: the faulty SRAM ... read back what was written

The other way round was run once by hand: the pass run with the same fault
failed with six errors (``mbist_fail`` 1, port 5 reading 0x6 and two
mismatched reads, at each of its two starts). With the top's database
missing, the target stops before any simulation.

Run time and memory
-------------------

On two cores the whole target took 17 s and 24 s in two runs, and at most
1.26 GB. Writing the top's netlist took 2.5 s and 1.26 GB, and each
simulation 4 to 6 s and 0.75 GB. The simulator uses somewhat more than the
two threads it is given (about 2.3 cores on average), so the runs were held
to two cores.

What these runs leave out
-------------------------

Every result here rests on the SRAM simulation models, which are functional,
return read data one cycle after the access and carry no timing, and on SRAMs
that have a typical timing view only. The pass and fail results and the cycle
count are therefore estimates as far as the SRAMs go: the runs check the
BIST logic of the final netlists and its connections to the 80 SRAMs, not the
SRAMs' timing at 800 MHz, which rests on the timing sign-off. The runs are
also zero-delay and start from X rather than from random states. The only
fault tried is one stuck-at-0 bit in one 256x64 SRAM. Faults in the
descriptor and tracker SRAMs, coupling faults, and a start refused because
``tx_active`` has not yet fallen are not simulated on the netlist.
