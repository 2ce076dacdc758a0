# DIE
# The lane is a full-width strip. Its 86 rows give 52% utilization for the first synthesis with
# every flop at scan-flop area.
set width 269.136
set rows 80
set row_height 0.270

# The core stays one site inside the die at the sides and one row inside at the top and bottom.
# Rails that touch the die edge lose their vias there and become M1 and M2 supply pins. The
# floorplanner snaps the core to whole sites and rows, so smaller margins are not possible.
set side_margin 0.054
set height [expr {($rows + 2) * $row_height}]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $side_margin $row_height [expr {$width - $side_margin}] [expr {$height - $row_height}]] \
  -site $::env(PLACE_SITE)

# ROWS
# An even number of rows puts VSS on both outer rails.
set made [llength [[ord::get_db_block] getRows]]
if {$made != $rows} {
  utl::error FLW 1 "the core holds $made rows, not $rows"
}

# TRACKS
source $::env(MAKE_TRACKS)
