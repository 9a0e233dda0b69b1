# Worst hold slack of every endpoint at FF and SS, on a level's routed database in one mode (MODE)
source [file join [file dirname [info script]] .. flow common.tcl]
set design $::env(DESIGN)
set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set ::clock_tree_built 1
if {$design eq "dolphin_psb"} {
    source $root/flow/dolphin_psb/views.tcl
}

# Constraints of the mode
# The functional mode holds scan_en at 0 as sign-off does, where the flow's repairs leave it free.
# The shift constraints are read alone: read over the functional ones, they would keep the
# functional hold exceptions on the resets.
read_db $build/$stage.odb
switch $mode {
    func {
        set ::env(SIGNOFF_MODE) func
        read_sdc $root/constraints/$design.sdc
    }
    shift {
        read_sdc $root/constraints/${design}_shift.sdc
    }
    default {
        error "hold: MODE must be func or shift, not $mode"
    }
}
source $platform/setRC.tcl
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
set_propagated_clock [all_clocks]

# The stage's own extraction, read after the constraints as the routing and ECO stages do
read_spef $build/$stage.spef

# Endpoint kinds
proc endpoint_kind {pin} {
    if {[string first / [get_full_name $pin]] < 0} { return port }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    switch -glob $master {
        psb_port { return partition }
        fakeram* { return sram }
        ICG* { return clock_gate }
        default { return register }
    }
}

# Worst path of each endpoint, one search a corner
set kinds {}
set roles {}
set slacks {}
foreach corner {ff ss} {
    set count 0
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000000 \
            -endpoint_path_count 1] {
        set pin [$path_end pin]
        set name [get_full_name $pin]
        set slack [expr {[$path_end slack] * 1e12}]
        if {![dict exists $kinds $name]} {
            dict set kinds $name [endpoint_kind $pin]
            dict set roles $name [$path_end check_role]
        }
        if {![dict exists $slacks $name $corner]} {
            incr count
        } elseif {$slack >= [dict get $slacks $name $corner]} {
            continue
        }
        dict set slacks $name $corner $slack
    }
    if {$count == 0} {
        error "hold: no hold endpoint at $corner"
    }
    puts [format "hold %s %s %s: %d endpoints, worst %.2f ps" $design $mode $corner $count \
        [worst_slack -min -corner $corner]]
}

set out [open $::env(HOLD_TSV) w]
puts $out [join {endpoint kind role ff_ps ss_ps} \t]
dict for {name kind} $kinds {
    set row [list $name $kind [dict get $roles $name]]
    foreach corner {ff ss} {
        if {[dict exists $slacks $name $corner]} {
            lappend row [format %.3f [dict get $slacks $name $corner]]
        } else {
            lappend row -
        }
    }
    puts $out [join $row \t]
}
puts $out "end\t[dict size $kinds]"
close $out
puts "hold: wrote $::env(HOLD_TSV)"
