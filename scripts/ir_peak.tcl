# Static drop of one level's final grid at the instance power in IR_LEVEL_DIR/power.tsv
set folder $::env(IR_LEVEL_DIR)
set supply $::env(SUPPLY)
set feed $::env(FEED)
set_thread_count $::env(THREADS)
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}

# The platform's RC table stops at M7, so the database has no resistance on M8 and M9. These are
# the kit's extraction rules at their minimum width (8.45 and 8.89 ohm/um at 0.04 um).
[$tech findLayer M8] setResistance 0.338
[$tech findLayer M9] setResistance 0.356
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    if {[[$tech findLayer $name] getResistance] <= 0} {
        fail "no resistance on $name"
    }
}

# Instance power, a row for every instance
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] 0
}
set total 0.0
set file [open $folder/power.tsv]
while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\t(\S+)$} $line -> name watts] || ![string is double -strict $watts] || $watts < 0} {
        fail "unparsed power row: $line"
    }
    if {![dict exists $instances $name]} {
        fail "power for $name, which is not in the layout"
    }
    if {[dict get $instances $name]} {
        fail "two power rows for $name"
    }
    dict set instances $name 1
    set_pdnsim_inst_power -inst $name -power $watts
    set total [expr {$total + $watts}]
}
close $file
set missing [dict size [dict filter $instances value 0]]
if {$missing} {
    fail "$missing instances have no power row, among them [lindex [dict keys [dict filter $instances value 0]] 0]"
}

# A partition is fed over its supply pins, the top at its bump points
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    set sources {}
    if {$feed eq "bumps"} {
        # The solver leaves a source that misses the grid unconnected and says nothing, so every
        # point has to lie on a strap of the net's highest layer
        set straps {}
        set highest 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set level [[$box getTechLayer] getRoutingLevel]
                if {$level > $highest} {
                    set highest $level
                    set straps {}
                }
                if {$level == $highest} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set points 0
        set file [open $folder/$net.vsrc]
        while {[gets $file line] >= 0} {
            if {![regexp {^([-0-9.]+), ([-0-9.]+), [0-9.]+, [0-9.]+$} $line -> x y]} {
                fail "unparsed source: $line"
            }
            set x [ord::microns_to_dbu $x]
            set y [ord::microns_to_dbu $y]
            set found 0
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set found 1
                    break
                }
            }
            if {!$found} {
                fail "$net source off the grid: $line"
            }
            incr points
        }
        close $file
        if {!$points} {
            fail "$net has no sources"
        }
        puts "feed $net: $points points on [[$tech findRoutingLayer $highest] getName]"
        set sources [list -vsrc $folder/$net.vsrc]
    } else {
        set pins 0
        foreach port [[$block findNet $net] getBTerms] {
            foreach pin [$port getBPins] {
                foreach box [$pin getBoxes] {
                    if {[[$box getTechLayer] getName] ne $feed} {
                        fail "$net pin on [[$box getTechLayer] getName], not $feed"
                    }
                    incr pins
                }
            }
        }
        if {!$pins} {
            fail "$net has no pins to be fed at"
        }
        puts "feed $net: $pins pins on $feed"
    }
    file delete $folder/$net.opens.txt $folder/$net.voltage.csv
    analyze_power_grid -net $net {*}$sources -error_file $folder/$net.opens.txt \
        -voltage_file $folder/$net.voltage.csv
    if {[file exists $folder/$net.opens.txt] && [file size $folder/$net.opens.txt]} {
        fail "$net grid is not connected, see $folder/$net.opens.txt"
    }
    if {![file exists $folder/$net.voltage.csv]} {
        fail "no voltages for $net"
    }
}

# Figures that the judge compares with its own, and the outlines for the pictures
set out [open $folder/solve.txt w]
puts $out "supply_v $supply"
puts $out "power_w $total"
puts $out "instances [dict size $instances]"
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        puts $out [format "block %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}
close $out
puts "solved: [dict size $instances] instances, [format %.3f [expr {$total * 1e3}]] mW"
