# Scan shift through a clock gate whose enable is held at 0, in the sign-off's timer and settings
#
#   openroad -no_splash -no_init -threads 1 -exit tests/cases/shift_icg/shift_icg.tcl
#
# from the repository's root. SIGNOFF_RUN names the partition's sign-off folder (build/signoff/psb_port),
# whose timing check wrote its copy of the kit's sequential Liberty; LIBERTY=kit reads the kit's own file.

set here [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set run [expr {[info exists ::env(SIGNOFF_RUN)] ? $::env(SIGNOFF_RUN) : "build/signoff/psb_port"}]
set view [expr {[info exists ::env(LIBERTY)] ? $::env(LIBERTY) : "signoff"}]

# Views at FF
set sequential asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib
if {$view eq "signoff"} {
    set found [expr {[file isdirectory $run/liberty] ? [exec find $run/liberty -name $sequential] : ""}]
    if {$found eq ""} {
        puts "shift_icg: FAIL, no $sequential under $run/liberty (run the sign-off's timing check first)"
        exit 1
    }
    set sequential_view [lindex $found 0]
} elseif {$view eq "kit"} {
    set sequential_view $platform/lib/NLDM/$sequential
} else {
    puts "shift_icg: FAIL, LIBERTY must be signoff or kit, not $view"
    exit 1
}
puts "shift_icg: sequential view $sequential_view"
suppress_message STA 1212
read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz
read_liberty $sequential_view
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog $here/shift_icg.v
link_design shift_icg

# Constraints and analysis as the sign-off sets them
source $here/shift_icg.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Gate pins, the gated register's clocks and its shift hold check; returns whether it is clocked and checked
proc show {label} {
    set values [lmap pin {ENA SE GCLK} { format "%s %s" $pin [sta::pin_sim_logic_value [get_pins u_gate/$pin]] }]
    set clocks [lmap clock [get_property [get_pins u_capture/CLK] clocks] { get_name $clock }]
    set ends [find_timing_paths -path_delay min -to [get_pins u_capture/SI]]
    set hold [expr {[llength $ends] ? [format "%.1f ps" [expr {[[lindex $ends 0] slack] * 1e12}]] : "none"}]
    puts [format "shift_icg: %-16s %s, u_capture/CLK clocks {%s}, hold at u_capture/SI %s" \
        $label [join $values ", "] [join $clocks] $hold]
    return [list [expr {[llength $clocks] > 0}] [expr {[llength $ends] > 0}]]
}

set shift [show "shift mode"]

# The same with the enable free
unset_case_analysis [get_ports test_mode]
set free [show "test_mode free"]

lassign $shift shift_clocked
lassign $free free_clocked free_checked
if {$shift_clocked} {
    puts "shift_icg: not reproduced, the timer clocks u_capture in shift mode"
} else {
    puts "shift_icg: reproduced, in shift mode the timer holds GCLK at 0 because ENA is 0, although SE is 1 and\
the gate passes the clock, so u_capture is unclocked and its shift hold goes unchecked"
}
if {$free_checked} {
    puts "shift_icg: with the enable free the gate passes clk and the hop into u_capture is timed"
} elseif {$free_clocked} {
    puts "shift_icg: with the enable free u_capture is clocked, but no rising edge passes the gate and the hop\
is not timed (the kit's view without the sign-off's mend)"
} else {
    puts "shift_icg: with the enable free u_capture is unclocked too"
}
