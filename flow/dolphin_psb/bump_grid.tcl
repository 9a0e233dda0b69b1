# Bump grid: VDD and VSS alternate on a 50 um grid centred on the die, so bumps of one net stand
# 71 um apart on the diagonal and 100 um along a row
set bump_pitch 50.0
set bump_die [[ord::get_db_block] getDieArea]
set bump_columns [expr {int(floor([ord::dbu_to_microns [$bump_die xMax]] / $bump_pitch))}]
set bump_rows [expr {int(floor([ord::dbu_to_microns [$bump_die yMax]] / $bump_pitch))}]
set bump_x0 [expr {([ord::dbu_to_microns [$bump_die xMax]] - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {([ord::dbu_to_microns [$bump_die yMax]] - ($bump_rows - 1) * $bump_pitch) / 2}]
