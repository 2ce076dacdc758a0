set db [ord::get_db]
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc microns {value} {
  return [format %.3f $value]
}

# STRIPS
# Lane origins sit on a grid of 0.432 um in x and 8 rows in y, where the sites and the M1 to M5
# tracks of lane and top coincide, so every lane pin lands on a top track.
set lane_master [$db findMaster pmon_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_rows [expr {round([ord::dbu_to_microns [$lane_master getHeight]] / $row_height)}]
set x_grid 0.432
set y_grid_rows 8

set channel_rows 8
while {($lane_rows + $channel_rows) % $y_grid_rows} {
  incr channel_rows
}
set pitch_rows [expr {$lane_rows + $channel_rows}]
if {$channel_rows * $row_height > 10.0} {
  utl::error FLW 41 "lane channels of $channel_rows rows exceed 10 um"
}

# The core starts 8 rows above the die edge, so lane 7 stays on the lane grid, and ends one row
# below it. Rails on the die edge would lose their vias (PDN-0195) and leave their cells unpowered.
set bottom_margin [expr {$y_grid_rows * $row_height}]
set top_margin $row_height

# The west and east columns are 2.5 um rounded up to the lane grid, and the top strip takes the
# rows that make the die square. At first synthesis the strip holds 4,483 um2 of cells with flops
# at scan-flop area, 624 um2 for five hold buffers on each of the 1,712 SRAM inputs, and 4,562 um2
# of SRAMs, planned at 54%.
set lanes_top [expr {$bottom_margin + 8 * $pitch_rows * $row_height}]
set column [expr {ceil(2.5 / $x_grid - 1e-6) * $x_grid}]
set width [expr {$lane_width + 2 * $column}]
set top_rows [expr {round(($width - $lanes_top - $top_margin) / $row_height)}]
set height [expr {$lanes_top + $top_rows * $row_height + $top_margin}]
set strip_planned [expr {100.0 * (4483 + 624 + 4562) / ($width * ($height - $lanes_top))}]
if {$strip_planned > 55.0} {
  utl::error FLW 40 "a square die leaves the top strip at [format %.1f $strip_planned]% of its first synthesis"
}
set width [microns $width]
set height [microns $height]
set column [microns $column]

# DIE
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "0 [microns $bottom_margin] $width [microns [expr {$height - $top_margin}]]" \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set rows [llength [$block getRows]]
if {$rows != 8 * $pitch_rows + $top_rows} {
  utl::error FLW 42 "the die has $rows rows, expected [expr {8 * $pitch_rows + $top_rows}]"
}

# SRAMS
# One slice of the top strip per lane. The class and bin SRAMs face each other across the slice's
# logic channel, the octet SRAM sits under the class one, and all pin edges face the channel.
# Back-to-back SRAMs of neighbouring slices are exactly two halos apart, and the outer ones one
# halo from the die edge, so no row is left between them.
set halo 1.0
set slice [expr {$width / 8.0}]
set core_top [expr {$height - $top_margin}]
set m4_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set srams {}
foreach inst [$block getInsts] {
  if {[regexp {^u_counter_unit(\d)[./]u_sram_(class|bin|octets)[./]u_macro$} [$inst getName] -> lane kind]} {
    dict set srams $lane $kind $inst
  }
}
if {[dict size $srams] != 8} {
  utl::error FLW 43 "found SRAMs for [dict size $srams] counter units, expected 8"
}

proc place_sram {inst x y orientation halo} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu $halo]
  odb::dbBlockage_create $block [expr {max([$die xMin], [$box xMin] - $margin)}] \
    [expr {max([$die yMin], [$box yMin] - $margin)}] [expr {min([$die xMax], [$box xMax] + $margin)}] \
    [expr {min([$die yMax], [$box yMax] + $margin)}]
}

dict for {lane kinds} $srams {
  if {[dict size $kinds] != 3} {
    utl::error FLW 44 "counter unit $lane has [dict size $kinds] SRAMs, expected 3"
  }
  set class [dict get $kinds class]
  set octets [dict get $kinds octets]
  set bin [dict get $kinds bin]
  set left [microns [expr {$lane * $slice}]]
  set right [microns [expr {($lane + 1) * $slice}]]

  # Macro y on the M4 pitch keeps the SRAM pins on M4 tracks. The class SRAM meets the top of the
  # core, and the octet SRAM sits two halos under it, so no row is left above or between them.
  set x [microns [expr {$left + $halo}]]
  set y [microns [expr {floor(($core_top - [ord::dbu_to_microns [[$class getMaster] getHeight]]) / $m4_pitch) * $m4_pitch}]]
  place_sram $class $x $y MY $halo

  set octets_height [ord::dbu_to_microns [[$octets getMaster] getHeight]]
  set y_octets [microns [expr {floor(($y - 2 * $halo - $octets_height) / $m4_pitch) * $m4_pitch}]]
  place_sram $octets $x $y_octets MY $halo

  set bin_width [ord::dbu_to_microns [[$bin getMaster] getWidth]]
  set x [microns [expr {$right - $halo - $bin_width}]]
  place_sram $bin $x $y R0 $halo
}

# Rows stop a halo short of the SRAMs on all sides, so no rail is left in a gap that the grid
# cannot reach. The lanes follow, and the tap cell step cuts the rows at their edges without halo,
# because the channels are only a few rows tall.
cut_rows -halo_width_x $halo -halo_width_y $halo

# LANES
# Lane 0 lies nearest the top strip. Every lane is in R0, so its pins line up with the others.
for {set lane 0} {$lane < 8} {incr lane} {
  set y [microns [expr {$bottom_margin + (7 - $lane) * $pitch_rows * $row_height}]]
  place_macro -macro_name u_lane$lane -location [list $column $y] -orientation R0 -exact
}

# REPORT
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq "pmon_lane"} continue
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set strip_area [expr {$width * ($height - $lanes_top)}]
utl::info FLW 46 "die $width x $height um, lanes [microns $lane_width] x [microns [expr {$lane_rows * $row_height}]] um\
 at a pitch of [microns [expr {$pitch_rows * $row_height}]] um, top strip [microns [expr {$height - $lanes_top}]] um"
utl::info FLW 47 "top strip: cells [microns $cell_area] um2, SRAMs [microns $macro_area] um2,\
 utilization [format %.1f [expr {100 * ($cell_area + $macro_area) / $strip_area}]]% before scan swap,\
 [format %.1f $strip_planned]% as planned at first synthesis"
