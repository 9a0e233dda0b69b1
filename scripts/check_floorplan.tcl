# Holds a placed psb_port and the flow's settings to the floorplan and scan targets. Reads the
# stage database named by STAGE, or a DEF named by CHECK_DEF. Prints a line a check and exits 1
# on any miss.
source [file join [file dirname [info script]] .. flow common.tcl]
if {[info exists ::env(CHECK_DEF)]} {
    read_def $::env(CHECK_DEF)
} else {
    read_db $build/$::env(STAGE).odb
}
set block [ord::get_db_block]
set misses 0
proc verdict {name ok detail} {
    global misses
    puts [format "check %-14s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} { incr misses }
}
proc um {dbu} { ord::dbu_to_microns $dbu }

# Utilization: cells, taps and SRAMs over the core, about 52%
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
# The outline is sized for 52% once the block is routed; placement comes in below that by the
# growth that the floorplan allows for (15%)
verdict utilization [expr {$utilization >= 44 && $utilization <= 56}] [format "%.1f%% (52%% planned when routed, 44 to 56 allowed at placement)" $utilization]

# SRAMs: orientation with the pins towards the logic, a hard halo of 2 um and a free channel
# of 6 um on the pin edge
set orient_bad {}
set halo_bad {}
set srams 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr srams
    set name [$inst getName]
    set want [expr {[regexp {g_bank\\?\[0} $name] ? "R0" : "MY"}]
    if {[$inst getOrient] ne $want} {
        lappend orient_bad "$name [$inst getOrient]"
    }
    set box [$inst getBBox]
    set hard 0
    set channel 0
    foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] ne $inst} continue
        set around [$blockage getBBox]
        if {![$blockage isSoft] && [$around xMin] <= [$box xMin] - 2000 && [$around xMax] >= [$box xMax] + 2000 \
                && [$around yMin] <= [$box yMin] - 2000 && [$around yMax] >= [$box yMax] + 2000} {
            set hard 1
        }
        set side [expr {$want eq "R0" ? [$box xMin] - [$around xMax] : [$around xMin] - [$box xMax]}]
        if {[$blockage isSoft] && $side == 2000 && [$around dx] >= 6000} {
            set channel 1
        }
    }
    if {!$hard || !$channel} {
        lappend halo_bad "$name halo $hard channel $channel"
    }
}
verdict macro_orient [expr {$srams == 10 && ![llength $orient_bad]}] "$srams SRAMs [join $orient_bad {; }]"

# A routed layout has lost the soft channels, which only guide placement, and its clock and
# repair stages put buffers into them. An ECO'd layout is held instead to its hard halos and to
# the channels of the placement (KEEP_OUT_DEF), which no cell that the ECO added to its start
# (START_DEF) may touch.
if {[info exists ::env(KEEP_OUT_DEF)]} {
    set source [open $::env(KEEP_OUT_DEF)]
    set channels [regexp -all -inline {PLACEMENT \+ SOFT \+ COMPONENT \S+ RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)} [read $source]]
    close $source
    set source [open $::env(START_DEF)]
    set placed_names {}
    foreach {all name} [regexp -all -inline -line {^    - (\S+) \S+ \+ (?:PLACED|FIXED|SOURCE)} [read $source]] {
        dict set placed_names $name 1
    }
    close $source
    if {[dict size $placed_names] < 1000} { lappend halo_bad "only [dict size $placed_names] cells read from START_DEF" }
    set halo_bad [lmap item $halo_bad { if {[string match "* halo 1 channel 0" $item]} continue; set item }]
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [dict exists $placed_names [$inst getName]]} continue
        set box [$inst getBBox]
        foreach {all x0 y0 x1 y1} $channels {
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend intruders [$inst getName]
            }
        }
    }
    if {[llength $channels] / 5 != $srams} { lappend halo_bad "[expr {[llength $channels] / 5}] channels in the placement" }
    if {[llength $intruders]} { lappend halo_bad "[llength $intruders] new cells in a channel: [lrange $intruders 0 4]" }
}
verdict keep_outs [expr {![llength $halo_bad]}] [join $halo_bad "; "]

# Pins: side and layer by interface; pass-through in and out at the same x
set die [$block getDieArea]
set wrong {}
set pass_x {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    switch -regexp -- $name {
        {^(link_|ring_)} { set side west }
        {^scan_(in|out)\[7\]} { set side west }
        {^iopass_in} { set side north }
        {^iopass_out} { set side south }
        default { set side east }
    }
    set pins [$term getBPins]
    if {![llength $pins]} {
        lappend wrong "$name unplaced"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set at [dict create west [expr {[$shape xMin] == [$die xMin]}] east [expr {[$shape xMax] == [$die xMax]}] \
        south [expr {[$shape yMin] == [$die yMin]}] north [expr {[$shape yMax] == [$die yMax]}]]
    set want_layer [expr {$side in {west east} ? "M4" : "M5"}]
    if {![dict get $at $side] || $layer ne $want_layer} {
        lappend wrong "$name on $layer, not the $side edge on $want_layer"
    }
    if {[regexp {^iopass_(in|out)(.*)$} $name -> way bit]} {
        dict lappend pass_x $bit [expr {([$shape xMin] + [$shape xMax]) / 2}]
    }
}
dict for {bit xs} $pass_x {
    if {[llength $xs] != 2 || [lindex $xs 0] != [lindex $xs 1]} {
        lappend wrong "iopass$bit in and out apart"
    }
}
verdict pin_sides [expr {![llength $wrong]}] "[llength $wrong] misplaced [lrange $wrong 0 4]"

# Routing layers: the flow keeps partition signals on M6 and below
set top [lindex [split $signal_layers -] 1]
verdict routing_layers [expr {$top eq "M6"}] "signals $signal_layers, clocks $clock_layers"

# Scan: 7 chains on clk and 1 on ring_clk, each from scan_in to scan_out, at most about 1,000
# flops, one clock domain, no synchronizer flop, every scan flop in exactly one chain, and no
# other flop but the synchronizers and the spares
source [file join $root flow psb_port scan.tcl]
set limit 1100
set seen {}
set chain_bad {}
set lengths {}
# The next stop of a chain: the scan flop whose SI the net reaches, through any buffers and
# inverters that repair put in, or the chain's scan_out port
proc next_stop {net} {
    set nets [list $net]
    set visited {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} { return [list port [$port getName]] }
        }
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[[$term getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                return [list flop $inst]
            }
            if {[$term isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            }
        }
    }
    return {}
}

for {set chain 0} {$chain < 8} {incr chain} {
    set want [expr {$chain < 7 ? "clk" : "ring_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    set ended 0
    while {1} {
        lassign [next_stop $net] kind stop
        if {$kind ne "flop"} {
            set ended [expr {$kind eq "port" && $stop eq "scan_out\[$chain\]"}]
            break
        }
        if {[dict exists $seen [$stop getName]]} {
            lappend chain_bad "chain $chain meets [$stop getName] twice"
            break
        }
        dict set seen [$stop getName] $chain
        if {[regexp {sync\.(meta|q)} [$stop getName]]} {
            lappend chain_bad "chain $chain holds synchronizer [$stop getName]"
        }
        set domain [clock_source [$stop findITerm CLK]]
        if {$domain ne $want} {
            lappend chain_bad "chain $chain: [$stop getName] on $domain"
        }
        incr count
        set net [[$stop findITerm QN] getNet]
    }
    if {!$ended} { lappend chain_bad "chain $chain does not reach scan_out\[$chain\]" }
    if {$count == 0 || $count > $limit} { lappend chain_bad "chain $chain has $count flops" }
    lappend lengths $count
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
if {[dict size $seen] != $flops} {
    lappend chain_bad "[expr {$flops - [dict size $seen]}] scan flops in no chain"
}
verdict scan_chains [expr {![llength $chain_bad]}] "lengths $lengths (limit $limit) [join [lrange $chain_bad 0 5] {; }]"

# Plain flops stay out of the chains only as synchronizers or as spare cells, which are listed
# apart; any other is an unscanned flop
source [file join $root flow spares.tcl]
set spare_flops 0
set synchronizers 0
set unscanned {}
foreach inst [$block getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[string match $spare_prefix* $name]} {
        incr spare_flops
    } elseif {[regexp {\.u_[a-z_]*sync\.} $name]} {
        incr synchronizers
    } else {
        lappend unscanned $name
    }
}
verdict unscanned [expr {![llength $unscanned]}] "[llength $unscanned] plain flops [lrange $unscanned 0 4]; apart: $synchronizers synchronizer flops, $spare_flops spare flops"

exit [expr {$misses ? 1 : 0}]
