# Instances of one level's final database (BUILD_DIR) by kind, as CSV and rst tables in CELLS_DIR
set design $::env(DESIGN)
set database $::env(BUILD_DIR)/final.odb
set out $::env(CELLS_DIR)
if {![file exists $database]} {
    puts "cells $design: no database $database"
    exit 1
}
file mkdir $out
read_db $database
set block [ord::get_db_block]

# Kinds
# Each rule is a kind, a master pattern and an instance name pattern (empty for any name). An
# instance must match exactly one rule. Buffers and inverters are told apart by the names that the
# flow gives them: the tree builder's clkbuf_, the clock stage's own SRAM feeds and gate buffers
# (_clkbuf), the top's hand-placed trunk, taps, delay chains and pads (clk_, ring_, _icg_root), the port buffers of placement and of the clock stage, the repair's rebuffer and
# load_slew, and the hold repair's hold. Synthesis names its cells _N_, and the repair's remap
# keeps their function, so both count as logic, tie cells too, as do the cells that an ECO copies
# from a new netlist (eco_N). Spare cells are named spare_.
set cell {\w*_ASAP7_75t_(L|R|SL)$}
set buffer "^(BUF|INV|CKINV|HB)$cell"
set rules [list \
    logic "^(?!BUF|INV|CKINV|HB|DFF|SDF|DHL|DLL|ICG|TAPCELL|DECAP|FILLER)$cell" {^(?!spare_)} \
    logic $buffer {^(_\d+_|remap\d+|eco_\d+)$} \
    flops "^(DFF|SDF|DHL|DLL)$cell" {^(?!spare_)} \
    "spare cells" "^(?!TAPCELL|DECAP|FILLER)$cell" {^spare_} \
    "clock gates" "^ICG$cell" {} \
    "clock-tree buffers" $buffer {^clkbuf_|_clkbuf\d*$|^(clk|ring)_|_icg_root$} \
    repeaters $buffer {^(rebuffer|load_slew)\d+$} \
    "port buffers" $buffer {^(input|output)\d+$|^port_buffer_} \
    "hold buffers" $buffer {^hold\d+$|_hold\d*$} \
    taps {^TAPCELL_ASAP7_75t_} {^TAP_} \
    endcaps {^TAPCELL_ASAP7_75t_} {^PHY_EDGE_ROW_} \
    decaps "^DECAP$cell" {} \
    fillers "^FILLER$cell" {} \
    SRAMs {^fakeram} {} \
    partitions {^psb_port$} {} \
]
set kinds {}
foreach {kind master name} $rules {
    if {$kind ni $kinds} { lappend kinds $kind }
}

# Count
# The master patterns are tried once a master, the name patterns once an instance
set counts [dict create]
foreach kind $kinds { dict set counts $kind 0 }
set by_master [dict create]
set unclassified {}
set ambiguous {}
set partitions [dict create]
set total 0
foreach inst [$block getInsts] {
    incr total
    set master [[$inst getMaster] getName]
    if {![dict exists $by_master $master]} {
        set candidates {}
        foreach {kind master_pattern name_pattern} $rules {
            if {[regexp $master_pattern $master]} { lappend candidates $kind $name_pattern }
        }
        dict set by_master $master $candidates
    }
    set name [$inst getName]
    set found {}
    foreach {kind name_pattern} [dict get $by_master $master] {
        if {$name_pattern eq "" || [regexp $name_pattern $name]} { lappend found $kind }
    }
    switch [llength $found] {
        1 { dict incr counts [lindex $found 0] }
        0 { lappend unclassified "$name ($master)" }
        default { lappend ambiguous "$name ($master): [join $found {, }]" }
    }
    if {$found eq "partitions"} { dict incr partitions $master }
}

set failed 0
foreach {list what} [list $unclassified "of no kind" $ambiguous "of more than one kind"] {
    if {[llength $list]} {
        puts "cells $design: [llength $list] instances $what, among them:"
        foreach line [lrange $list 0 19] { puts "  $line" }
        set failed 1
    }
}
set sum [tcl::mathop::+ {*}[dict values $counts]]
if {!$failed && $sum != $total} {
    puts "cells $design: the kinds sum to $sum of $total instances"
    set failed 1
}
if {$failed} { exit 1 }

# Tables
proc write_tables {path header rows} {
    set csv [open $path.csv w]
    foreach row [concat [list $header] $rows] {
        puts $csv [join $row ,]
    }
    close $csv

    set widths {}
    foreach column $header {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set index 0
        foreach value $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
            incr index
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set rst [open $path.rst w]
    puts $rst "Written by scripts/cell_breakdown.tcl (make cells) from the final databases.\n"
    puts $rst $rule
    puts $rst [format_row $header $widths]
    puts $rst $rule
    foreach row $rows {
        puts $rst [format_row $row $widths]
    }
    puts $rst $rule
    close $rst
}
proc format_row {row widths} {
    set cells {}
    foreach value $row width $widths {
        if {[string is integer -strict $value]} {
            lappend cells [format "%${width}s" [group $value]]
        } else {
            lappend cells [format "%-${width}s" $value]
        }
    }
    return [string trimright [join $cells "  "]]
}
proc group {number} {
    regsub -all {\d(?=(\d{3})+$)} $number {&,} number
    return $number
}

set rows {}
foreach kind $kinds {
    lappend rows [list $kind [dict get $counts $kind]]
    puts [format "cells %s %-20s %7d" $design $kind [dict get $counts $kind]]
}
lappend rows [list total $total]
puts [format "cells %s %-20s %7d" $design total $total]
write_tables $out/$design [list Kind $design] $rows

# Whole block
# Each partition master adds its own table as many times as it is placed; a level without
# partitions stops here
if {![dict size $partitions]} { exit 0 }
set header [list Kind]
set whole [dict create]
foreach kind [concat $kinds total] { dict set whole $kind 0 }
dict for {master copies} $partitions {
    if {![file exists $out/$master.csv]} {
        puts "cells $design: no table $out/$master.csv for its $copies partitions"
        exit 1
    }
    set file [open $out/$master.csv]
    set lines [lrange [split [string trim [read $file]] \n] 1 end]
    close $file
    set read [dict create]
    foreach line $lines {
        lassign [split $line ,] kind count
        if {![dict exists $whole $kind] || ![string is integer -strict $count]} {
            puts "cells $design: unexpected line in $master.csv: $line"
            exit 1
        }
        dict set read $kind $count
    }
    if {[dict size $read] != [dict size $whole]} {
        puts "cells $design: $master.csv has [dict size $read] rows, not [dict size $whole]"
        exit 1
    }
    lappend header "$master (each of $copies)"
    dict set tables $master $read
    dict for {kind count} $read {
        dict incr whole $kind [expr {$copies * $count}]
    }
}
dict for {kind count} $counts {
    dict incr whole $kind $count
}
dict incr whole total $total
lappend header "$design (own)" "whole block"

set rows {}
foreach kind [concat $kinds total] {
    set row [list $kind]
    dict for {master table} $tables {
        lappend row [dict get $table $kind]
    }
    lappend row [expr {$kind eq "total" ? $total : [dict get $counts $kind]}] [dict get $whole $kind]
    lappend rows $row
    puts [format "cells block %-20s %7d" $kind [dict get $whole $kind]]
}
set sum [tcl::mathop::+ {*}[lmap kind $kinds { dict get $whole $kind }]]
if {$sum != [dict get $whole total]} {
    puts "cells block: the kinds sum to $sum of [dict get $whole total] instances"
    exit 1
}
write_tables $out/block $header $rows
