# Port buffers after the clock tree

# Timing-driven placement may take out the buffer that buffer_ports put on a port, which leaves
# the port on logic. Such a port gets a new buffer, kept from later repairs by dont_touch.
proc rebuffer_ports {} {
    set block [ord::get_db_block]
    set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set count 0
    foreach port [$block getBTerms] {
        if {[$port getSigType] ne "SIGNAL" || [$port getName] in {clk ring_clk}} continue
        set net [$port getNet]
        if {$net eq "NULL"} continue
        set unbuffered 0
        foreach term [$net getITerms] {
            if {![string match BUF* [[[$term getInst] getMaster] getName]]} { set unbuffered 1 }
        }
        if {!$unbuffered} continue
        set name [string map {[ _ ] _} [$port getName]]
        set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
        set inner [odb::dbNet_create $block port_net_$name]
        foreach term [$net getITerms] {
            $term disconnect
            $term connect $inner
        }
        if {[$port getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        }
        set box [$port getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        incr count
    }
    puts "cts: $count ports buffered again"
}
