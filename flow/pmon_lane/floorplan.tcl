# DIE
# The outline was fixed at RTL freeze from the routed cell area of the first full pass at 52%.
# The width stays on the top's lane grid of 0.432 um.
set width 277.344
set rows 83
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
set made [llength [[ord::get_db_block] getRows]]
if {$made != $rows} {
  utl::error FLW 1 "the core holds $made rows, not $rows"
}

# TRACKS
source $::env(MAKE_TRACKS)
