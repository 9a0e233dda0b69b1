# Layout picture of a stage's DEF: openroad -exit picture.tcl, with QT_QPA_PLATFORM=offscreen
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x34 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The picture is drawn inside the viewer's own loop, about 1,000 pixels high
proc save_picture {} {
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    gui::fit
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution [expr {$height / 1000}] $::env(PICTURE_PNG)
}
gui::show "save_picture" false
