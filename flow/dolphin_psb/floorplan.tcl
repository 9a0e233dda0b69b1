# dolphin_psb floorplan: die from the partition outline, partitions, spine regions, taps and pins
source [file join [file dirname [info script]] .. common.tcl]
set here [file dirname [info script]]
read_lef $::env(PORT_VIEWS)/psb_port.lef
source $here/views.tcl
load_stage netlist
set block [ord::get_db_block]

# Outline
# Two columns of four partitions either side of the spine, with 8 um channels between the
# partitions and to the die edge. The die is rounded up to whole sites and rows: the spine takes
# the rounding in x, the north and south edge channels take it in y.
set site_width 0.054
set row_height 0.270
set master [[ord::get_db] findMaster psb_port]
set part_w [ord::dbu_to_microns [$master getWidth]]
set part_h [ord::dbu_to_microns [$master getHeight]]
set channel 8.0
set spine_min 90.0
set sites [expr {int(ceil((2 * $channel + 2 * $part_w + $spine_min) / $site_width))}]
set rows [expr {int(ceil((5 * $channel + 4 * $part_h) / $row_height))}]
set die_w [expr {$sites * $site_width}]
set die_h [expr {$rows * $row_height}]
set spine_x0 [expr {$channel + $part_w}]
set spine_x1 [expr {$die_w - $channel - $part_w}]
set edge_channel [expr {($die_h - 4 * $part_h - 3 * $channel) / 2}]
puts [format "outline: partition %.3f x %.3f um, die %.3f x %.3f um, spine %.3f um" \
    $part_w $part_h $die_w $die_h [expr {$spine_x1 - $spine_x0}]]

# The core fills the die, so that the edge channels have rows for the port buffers
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_w $die_h] \
    -core_area [list 0 0 $die_w $die_h]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

source $here/partitions.tcl

# Taps every 25 um and endcaps at every row end, also beside the partitions, whose halo keeps the
# rows 2 um from their pins
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

# Every flop outside the synchronizers becomes a scan flop before the regions take their members
source $root/flow/psb_port/scan.tcl
swap_scan_flops

# Spine regions
# Each partition's crossbar input and output stages and its core reset pipeline sit in a band a
# quarter of the spine wide along the partition's spine edge, over its height and half of each
# channel next to it. The middle half of the spine stays free for the 2,560 wires of the crossbar
# and their repeaters. The allocator takes a band across the middle of the spine, sized for its
# cells at a third of the area, and the bands of rows 1 and 2 stop at it.
proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc inst_area {inst} {
    set master [$inst getMaster]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc is_register {master} {
    return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]
}

# Synthesis names only the registers after their module, so each group takes the logic in the
# fan-in of its registers as well, up to other registers, ports and partition pins. Logic in the
# fan-in of two groups stays free.
set owner [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^g_xbar\\?\[(\d)\\?\]\.u_(source|dest)\.} $name -> port]
        || [regexp {^g_reset\\?\[(\d)\\?\]\.u_core_pipe\.} $name -> port]} {
        dict set owner $inst $port
    } elseif {[string match u_allocator.* $name]} {
        dict set owner $inst allocator
    }
}

set seeds [dict keys $owner]
foreach seed $seeds {
    set group [dict get $owner $seed]
    set stack [list $seed]
    while {[llength $stack]} {
        set inst [lindex $stack end]
        set stack [lreplace $stack end end]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                set master [$source getMaster]
                if {[$master isBlock] || [is_register $master]} continue
                if {![dict exists $owner $source]} {
                    dict set owner $source $group
                    lappend stack $source
                } elseif {[dict get $owner $source] ne $group} {
                    dict set owner $source shared
                }
            }
        }
    }
}

set members [dict create]
set allocator_area 0.0
dict for {inst group} $owner {
    if {$group eq "shared"} continue
    dict lappend members $group $inst
    if {$group eq "allocator"} {
        set allocator_area [expr {$allocator_area + [inst_area $inst]}]
    }
}

set stage_w [expr {($spine_x1 - $spine_x0) / 4}]
set allocator_h [expr {max(10.0, $allocator_area / ($spine_x1 - $spine_x0) / 0.33)}]
set allocator_y0 [expr {$die_h / 2 - $allocator_h / 2}]
set allocator_y1 [expr {$die_h / 2 + $allocator_h / 2}]

proc spine_region {name box insts} {
    global block
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "region %s: %d cells in %.1f %.1f %.1f %.1f" $name [llength $insts] {*}$box]
}

spine_region allocator [list $spine_x0 $allocator_y0 $spine_x1 $allocator_y1] \
    [dict get $members allocator]
foreach port {0 1 2 3 4 5 6 7} {
    set box [[$block findInst u_port$port] getBBox]
    set y0 [expr {max([microns [$box yMin]] - $channel / 2, 0)}]
    set y1 [expr {min([microns [$box yMax]] + $channel / 2, $die_h)}]
    if {$y0 < $allocator_y1 && $y1 > $allocator_y1} {
        set y0 $allocator_y1
    }
    if {$y1 > $allocator_y0 && $y0 < $allocator_y0} {
        set y1 $allocator_y0
    }
    if {$port < 4} {
        set x0 $spine_x0
        set x1 [expr {$spine_x0 + $stage_w}]
    } else {
        set x0 [expr {$spine_x1 - $stage_w}]
        set x1 $spine_x1
    }
    spine_region port$port [list $x0 $y0 $x1 $y1] [dict get $members $port]
}

source $here/pins.tcl

save_stage 1_floorplan
