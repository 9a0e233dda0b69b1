# Picture of a saved stage: openroad -gui -exit image.tcl, with STAGE and IMAGE set
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PORT_VIEWS)/psb_port.lef
read_def $::env(BUILD_DIR)/$::env(STAGE).def

# Partitions, cells and signal wires; the supply nets are left out so the cells show
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -resolution 0.25 $::env(IMAGE)
