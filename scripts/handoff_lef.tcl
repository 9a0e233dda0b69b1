# Read-back of a level's hand-off LEF into a fresh database, exit 1 on a miss
set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
set handoff $::env(HANDOFF_DIR)
set_thread_count $::env(THREADS)
set misses 0
proc miss {text} {
    global design misses
    puts "lef $design: $text"
    incr misses
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x34 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
}
read_lef $handoff/$design.lef

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "lef $design: no macro $design in $handoff/$design.lef"
    exit 1
}
if {[$master getType] ne "BLOCK"} { miss "class [$master getType], not BLOCK" }

# Size against the die of the final layout
set file [open $::env(FINAL_DEF)]
set die ""
while {[gets $file line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        break
    }
}
close $file
if {$die eq ""} {
    puts "lef $design: no DIEAREA in $::env(FINAL_DEF)"
    exit 1
}
set size [list [$master getWidth] [$master getHeight]]
if {$size ne $die} { miss "size $size differs from the die $die (database units)" }

# Ports of the hand-off netlist, bit by bit
set file [open $handoff/$design.v]
set ports {}
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+);} $line -> direction high low name]} {
        if {$high eq ""} {
            lappend ports $name
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                lappend ports "$name\[$bit\]"
            }
        }
    } elseif {[llength $ports] && [regexp {^\s*(wire|assign|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
        break
    }
}
close $file
if {![llength $ports]} {
    puts "lef $design: no ports found in $handoff/$design.v"
    exit 1
}

# Pins and their shapes
set signals 0
set shapes 0
set pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set count 0
    foreach mpin [$mterm getMPins] {
        incr count [llength [$mpin getGeometry]]
    }
    dict set pins $name $count
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr signals
    incr shapes $count
}
set absent 0
foreach port $ports {
    if {![dict exists $pins $port]} {
        if {[incr absent] <= 10} { miss "no pin for port $port" }
    } elseif {[dict get $pins $port] == 0} {
        miss "pin $port has no shape"
    }
}
if {$absent > 10} { miss "[expr {$absent - 10}] more ports without a pin" }
if {$signals != [llength $ports]} { miss "$signals signal pins against [llength $ports] ports in the netlist" }
foreach supply {VDD VSS} {
    if {![dict exists $pins $supply] || [dict get $pins $supply] == 0} { miss "no shapes for supply $supply" }
}
# Supply pins where the bumps land: one shape on each strap that sign-off feeds under a bump,
# which the bump file gives at three points a strap
if {[info exists ::env(BUMPS)]} {
    set file [open $::env(BUMPS)]
    set straps {VDD 0 VSS 0}
    while {[gets $file line] >= 0} {
        if {[regexp {^sources\.(\w+)} $line -> net]} continue
        if {[regexp {^\s*\["(\w+)",} $line -> layer]} { dict incr straps $net }
    }
    close $file
    foreach mterm [$master getMTerms] {
        set net [$mterm getName]
        if {![dict exists $straps $net]} continue
        set needed [expr {[dict get $straps $net] / 3}]
        set landing 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} { incr landing }
            }
        }
        if {$needed == 0 || $landing != $needed} {
            miss "$net has $landing shapes on $layer against $needed bump straps"
        } else {
            puts "lef $design: $net has $landing shapes on $layer for $needed bump straps"
        }
    }
}

puts [format "lef %s: macro %.3f x %.3f um, %d signal pins (%d shapes) for %d ports, VDD %d and VSS %d shapes" \
    $design [expr {[lindex $size 0] / 1000.0}] [expr {[lindex $size 1] / 1000.0}] $signals $shapes \
    [llength $ports] [dict get $pins VDD] [dict get $pins VSS]]

# The partition as the top places it: the top's routed DEF in the same database
if {[info exists ::env(USER_DEF)]} {
    read_def $::env(USER_DEF)
    set copies 0
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $design} continue
        incr copies
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { incr open }
        }
    }
    if {$copies == 0} { miss "no instance of $design in $::env(USER_DEF)" }
    if {$open} { miss "$open pins of its instances are unconnected in $::env(USER_DEF)" }
    puts "lef $design: [file tail $::env(USER_DEF)] read with $copies instances, $open unconnected pins"
}

puts "lef $design: [expr {$misses ? "FAIL" : "pass"}]"
exit [expr {$misses ? 1 : 0}]
