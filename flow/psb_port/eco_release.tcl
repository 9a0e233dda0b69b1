# psb_port release 1.2 ECO on the routed 1.1 database: the configuration check, CONFIG_REFUSED and
# REVISION copied in as the synthesized cones of their registers, and the spare cells
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] report.tcl]
set ::clock_tree_built 1
load_stage 0_start
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set log [open $build/reports/eco_changes.txt w]

# Registers whose data input the change moves, and the new ones with the register that gives
# each its clock leaf, scan enable and place in the scan chain. REVISION's tie pairs and gates keep
# their netlist names, so that a change in metal finds them.
set changed_registers {
    u_regs.enable u_regs.pool_rsv u_regs.pool_shared u_regs.track_rsv_req u_regs.track_rsv_rwd
    u_regs.hostmap u_ring_node.hold_rdata[2]
    u_ring_node.ring_out_data[16] u_ring_node.ring_out_data[17] u_ring_node.ring_out_data[18]
    u_ring_node.ring_out_data[19] u_ring_node.ring_out_data[20] u_ring_node.ring_out_data[21]
    u_ring_node.ring_out_data[22] u_ring_node.ring_out_data[23]
}
set new_registers {
    u_regs.config_refused u_regs.enable
    u_ring_node.held_wdata[2] u_ring_node.held_wdata[1]
}

# Start cells by their netlist name, without the suffix that synthesis gives a register
set start_cells {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    dict set start_cells [lindex [split $name $] 0] $inst
}
proc start_cell {name} {
    if {![dict exists $::start_cells $name]} { error "eco: no start cell $name" }
    return [dict get $::start_cells $name]
}

# The global router follows every change from here on, so that it routes the changed nets again
global_route -start_incremental

# Fill out, so that the new cells find free sites next to their loads
set fill_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts $log "fill removed: $fill_removed cells"

# The patch's commands, as the cone script writes them
set eco_cells {}
set eco_nets {}
set touched_nets {}
set old_data_nets {}
proc eco_cell {name master netlist_name} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    lappend ::eco_cells $inst
    dict set ::patch_cells $name $inst
}
# A flattened name's brackets are escaped in the database, as synthesis's names are, or the
# netlist and parasitics written from it would read them as bus bits
proc database_name {netlist_name} { return [string map {[ \\[ ] \\]} $netlist_name] }
proc eco_named_cell {name master netlist_name} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] [database_name $netlist_name]]
    lappend ::eco_cells $inst
    dict set ::patch_cells $name $inst
}
proc eco_register {name master netlist_name} {
    # The new flops are scanned: the scan flop of the same size, which has the same D, CLK and QN.
    # They keep the netlist's name, as every register does.
    regexp {^DFFHQNx(\d)_ASAP7_75t_L$} $master -> size
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_L] [database_name $netlist_name]]
    lappend ::eco_cells $inst
    dict set ::patch_cells $name $inst
    dict set ::eco_registers [lindex [split $netlist_name $] 0] $inst
    puts $::log "new register: $netlist_name"
}
proc eco_net {name} {
    lappend ::eco_nets [odb::dbNet_create $::block $name]
}
proc eco_boundary_net {name cell pin} {
    set net [[[start_cell $cell] findITerm $pin] getNet]
    dict set ::net_alias $name $net
    dict set ::touched_nets [$net getName] $net
}
proc eco_port_net {name port} {
    # Past the port's input buffer, where the partition has one
    set net [[$::block findBTerm $port] getNet]
    set loads [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} { set net [[$buffer findITerm Y] getNet] }
    }
    dict set ::net_alias $name $net
    dict set ::touched_nets [$net getName] $net
}
proc eco_find_net {name} {
    if {[dict exists $::net_alias $name]} { return [dict get $::net_alias $name] }
    return [$::block findNet $name]
}
proc eco_connect {cell pin net} {
    [[dict get $::patch_cells $cell] findITerm $pin] connect [eco_find_net $net]
}
proc eco_data_input {register net} {
    set data [[start_cell $register] findITerm D]
    set old [$data getNet]
    $data disconnect
    $data connect [eco_find_net $net]
    lappend ::old_data_nets $old
    dict set ::touched_nets [$old getName] $old
}
set eco_registers {}
set patch_cells {}
set net_alias {}
set netlist_dir $build/synth
set patch $build/eco_patch.tcl
exec python3 $root/scripts/eco_cones.py $netlist_dir/synth.v $build/lefs.txt $patch \
    --changed {*}$changed_registers --new {*}[dict keys $new_registers] --kept .u_revision.u_tie_ --kept-names .u_revision. >@ stdout
source $patch
puts $log "cells copied: [llength $eco_cells]"

# New registers: clock leaf and scan enable of their reference register, and a place in its scan
# chain just ahead of it
foreach {name reference} $new_registers {
    set inst [dict get $eco_registers $name]
    set ref [start_cell $reference]
    [$inst findITerm CLK] connect [[$ref findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$ref findITerm SE] getNet]
    set scan_net [[$ref findITerm SI] getNet]
    [$inst findITerm SI] connect $scan_net
    [$ref findITerm SI] disconnect
    [$ref findITerm SI] connect [[$inst findITerm QN] getNet]
    foreach net [list $scan_net [[$ref findITerm CLK] getNet] [[$ref findITerm SE] getNet]] {
        dict set touched_nets [$net getName] $net
    }
    puts $log "scan: $name ahead of $reference"
}

# The old cones: every gate left driving nothing is swept, back to the registers and ports
set swept {}
set pending [lmap net $old_data_nets { $net getName }]
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    set loads 0
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { incr loads } elseif {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq ""} continue
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|fakeram|TIE)} $master]} continue
    foreach term [$driver getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend pending [[$term getNet] getName] }
    }
    lappend swept [$driver getName] $master
    dict unset touched_nets [$net getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
foreach {name master} $swept { puts $log "swept: $name $master" }
puts $log "cells swept: [expr {[llength $swept] / 2}]"

# Each new cell starts at the mean of the cells it connects, the placed ones first, and is then
# legalized with every start cell locked
proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed {}
foreach pass {1 2 3 4 5 6} {
    foreach inst $eco_cells {
        if {[dict exists $placed [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[$neighbour getPlacementStatus] eq "NONE" && ![dict exists $placed [$neighbour getName]]} continue
                lassign [center_of $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
        set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
# A tie cell that drives nothing yet goes beside the gate of its pair
foreach inst $eco_cells {
    if {[dict exists $placed [$inst getName]]} continue
    set gate [$block findInst [regsub {u_tie_(high|low)$} [$inst getName] u_gate]]
    if {$gate eq "NULL" || ![dict exists $placed [$gate getName]]} continue
    $inst setLocation {*}[center_of $gate]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
}
if {[dict size $placed] != [llength $eco_cells]} { error "eco: [expr {[llength $eco_cells] - [dict size $placed]}] new cells found no place" }

set eco_names {}
foreach inst $eco_cells { dict set eco_names [$inst getName] 1 }
set start_insts {}
set start_places {}
foreach inst [$block getInsts] {
    if {[dict exists $eco_names [$inst getName]]} continue
    lappend start_insts $inst
    dict set start_places [$inst getName] [$inst getLocation]
}
# The SRAMs' pin channels are soft blockages, which only global placement heeds. The legalizer
# gets hard copies of them while it places the change's cells, so that these stay out of the
# channels as every placed cell did.
proc hold_channels {} {
    set held {}
    foreach blockage [$::block getBlockages] {
        if {![$blockage isSoft] || [$blockage getInstance] eq "NULL"} continue
        # Two sites wider on each side, since the legalizer frees a site that a blockage only
        # partly covers
        set box [$blockage getBBox]
        set site [[[lindex [$::block getRows] 0] getSite] getWidth]
        lappend held [odb::dbBlockage_create $::block [expr {[$box xMin] - 2 * $site}] [$box yMin] \
            [expr {[$box xMax] + 2 * $site}] [$box yMax]]
    }
    if {![llength $held]} { error "eco: no SRAM channel found" }
    return $held
}
proc free_channels {held} {
    foreach blockage $held { odb::dbBlockage_destroy $blockage }
}

proc lock_start_cells {status} {
    foreach inst $::start_insts {
        if {[$inst getPlacementStatus] in {PLACED LOCKED}} { $inst setPlacementStatus $status }
    }
}

# Every start cell must stand where it stood
proc check_start_places {} {
    set moved {}
    foreach inst $::start_insts {
        if {[$inst getLocation] ne [dict get $::start_places [$inst getName]]} { lappend moved [$inst getName] }
    }
    if {[llength $moved]} { error "eco: [llength $moved] start cells moved: [lrange $moved 0 9]" }
}
lock_start_cells LOCKED
set held [hold_channels]
detailed_placement
free_channels $held
lock_start_cells PLACED
check_start_places

# Spare groups in the free rows that are left
source $root/flow/psb_port/spares.tcl
check_start_places

# Wires of every net whose pins changed are routed again; the nets of the start database keep theirs
proc reroute_changed_nets {} {
    set count 0
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} { incr count; continue }
        if {[dict exists $::touched_nets [$net getName]]} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}
check_start_places
puts $log "nets to route: [reroute_changed_nets]"
global_route -end_incremental
set markers $build/reports/eco_route_drc.rpt
detailed_route -output_drc $markers -bottom_routing_layer M2 -top_routing_layer M6 \
    -droute_time_limit 3600 -verbose 1

# Hold on extracted wires, repaired only on the change's nets: start cells and the nets that the
# change left alone are not touched
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_route.spef
read_spef $build/eco_route.spef
global_route -start_incremental
set eco_net_names {}
foreach net $eco_nets { dict set eco_net_names [$net getName] 1 }
foreach inst $start_insts { $inst setDoNotTouch 1 }
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched_nets [$net getName]]
        && ![dict exists $eco_net_names [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set before [llength [$block getInsts]]
repair_design

# The pool sum runs from the ring's configuration registers through the adders to the enable and
# the 101 copy registers, under the crossing's 1,250 ps maximum delay; the aim keeps the +60 ps
# that sign-off is to show, with the flow's 25 ps of disagreement on top
repair_timing -setup -setup_margin 85 -skip_cell_moves
free_delay_cells
repair_timing -hold -hold_margin $hold_margin
set added [expr {[llength [$block getInsts]] - $before}]

# The repair may shift a cell to make room for its buffers; a start cell goes back where it stood,
# and the legalizer below moves the new cells round it
foreach inst $start_insts {
    set place [dict get $start_places [$inst getName]]
    if {[$inst getLocation] ne $place} {
        puts $log "start cell put back: [$inst getName] from [$inst getLocation] to $place"
        $inst setLocation {*}$place
    }
}
puts $log "hold and design repair: $added cells added"
foreach inst $start_insts { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
set repaired [lmap inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] || [dict exists $eco_names [$inst getName]]
        || [string match $spare_prefix* [$inst getName]]} continue
    set inst
}]
foreach inst $repaired { puts $log "repair cell: [$inst getName] [[$inst getMaster] getName]" }
set spare_cells [lmap inst [$block getInsts] { if {[string match $spare_prefix* [$inst getName]]} { set inst } else continue }]
# The change's own cells stay free, since a repair may have made one wider
set eco_places {}
foreach inst $eco_cells { dict set eco_places [$inst getName] [$inst getLocation] }
lock_start_cells LOCKED
foreach inst $spare_cells { $inst setPlacementStatus LOCKED }
set held [hold_channels]
detailed_placement
free_channels $held
lock_start_cells PLACED
foreach inst $spare_cells { $inst setPlacementStatus PLACED }
check_start_places
foreach inst $eco_cells {
    if {[$inst getLocation] ne [dict get $eco_places [$inst getName]]} { lappend repaired $inst }
}
set repaired_nets 0
foreach inst $repaired {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        dict set touched_nets [$net getName] $net
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr repaired_nets
    }
}
puts $log "nets to route after repair: $repaired_nets"
global_route -end_incremental
if {$repaired_nets} {
    detailed_route -output_drc $markers -bottom_routing_layer M2 -top_routing_layer M6 \
        -droute_time_limit 3600 -verbose 1
}
set antennas [check_antennas]

# The routed change before fill, which the floorplan check reads as it reads the 1.1 placement
save_stage 9_eco

# Fill, as the 1.1 finish stage does
filler_placement {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement
set final_markers $build/reports/final_drc.rpt
drt::check_drc -output_file $final_markers
save_stage final

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
close $log
set count [count_matches $final_markers {violation type}]
report_back_end final [list "router markers after fill" $count "antenna violations" $antennas]
