# Picture of a level's DEF with its spare cells highlighted: openroad -gui -exit spares_image.tcl,
# with PICTURE_DEF, PICTURE_PNG and, at the top, PORT_LEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x34 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(PORT_LEF)]} { read_lef $::env(PORT_LEF) }
read_def $::env(PICTURE_DEF)

# Rows and macros, without wires, logic or fill; the spares in the first highlight colour,
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
# and a mark at the middle of each group, since a group is only a few pixels wide
set groups {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} continue
    gui::highlight_inst [$inst getName] 0
    set box [$inst getBBox]
    dict lappend groups $group [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
dict for {group points} $groups {
    set xs [lmap {x y} $points { set x }]
    set ys [lmap {x y} $points { set y }]
    set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    add_label -position [list $x $y] -anchor center -color red -size 14 o
}
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -resolution [expr {[ord::dbu_to_microns [$die yMax]] / 1000.0}] $::env(PICTURE_PNG)
