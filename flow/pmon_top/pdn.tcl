# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CHANNEL STRAPS
# The M6 pitch is a fifth of the lane pitch, and its offset centres one strap pair in every
# channel, so the channel rows reach M7 between the lanes. Both straps sit on M6 tracks. pdngen
# counts an offset from the core edge to the first strap's centre line.
set block [ord::get_db_block]
set core [$block getCoreArea]
set lane7 [[$block findInst u_lane7] getBBox]
set lane6 [[$block findInst u_lane6] getBBox]
set lane_pitch [ord::dbu_to_microns [expr {[$lane6 yMin] - [$lane7 yMin]}]]
set channel_middle [ord::dbu_to_microns [expr {([$lane7 yMax] + [$lane6 yMin]) / 2}]]
set m6_pitch [expr {$lane_pitch / 5}]
set m6_width 0.288
set m6_spacing 0.096
set first_centre [expr {0.016 + round(($channel_middle - ($m6_width + $m6_spacing) / 2 - 0.016) / 0.064) * 0.064}]
set m6_offset [format %.3f [expr {fmod($first_centre - [ord::dbu_to_microns [$core yMin]], $m6_pitch)}]]

# M7 straps are as wide as the M7_M6 bar via. The first pair on the M7 tracks that keeps clear of
# the lanes' west and east edges sets the offset, because a pair across an edge would meet the
# lane pins only in part and get square V6 cuts.
set m7_pitch 10.752
set m7_width 0.288
set m7_spacing 0.096
set lane_edges [list [ord::dbu_to_microns [$lane7 xMin]] [ord::dbu_to_microns [$lane7 xMax]]]
set pair [expr {2 * $m7_width + $m7_spacing}]
for {set track 0} {1} {incr track} {
  set m7_offset [expr {0.016 + $track * 0.064}]
  set clear 1
  foreach edge $lane_edges {
    set distance [expr {fmod($edge - ($m7_offset - $m7_width / 2), $m7_pitch)}]
    if {$distance > -0.1 && $distance < $pair + 0.1} {
      set clear 0
    }
  }
  if {$clear && $m7_offset > 1.0} {
    break
  }
}
set m7_offset [format %.3f $m7_offset]

# TOP GRID
# Below M7 the grid is the lane's. The M7 straps are the top's supply pins and cross the whole
# die, where they join the lanes' M6 pins and the top's own M6.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The cut pitch keeps V6 cuts 48 nm apart. pdngen's own array puts them 34 nm apart, and the deck
# asks for 45 (V6.S.1-2-3).
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# LANES
# No halo, so the channel rows keep their rails right up to the lane edges.
define_pdn_grid -name lanes -macro -cells pmon_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
# M5 straps cross the SRAMs' M4 supply rails and reach the top's M6. The halo equals the placement
# blockage around each SRAM. The SRAMs draw 164 of the top's 234 mW, and the octet SRAMs the most
# for their area (6.5 mW on 102 um2). With M5 pairs every 2.16 um, VSS dropped 14.3 mV (2.04%) at
# the lowest rail of an octet SRAM on top-outline, through the M4 to M5 and M5 to M6 cuts and the
# M5 ends below the first M6 strap. The same analysis with only the SRAMs' power on top-outline's
# routed database, its grid drawn again, gave 2.04% with pairs every 2.16 um, 1.65% every 1.056 um
# (22 M5 tracks), and 0.91% with the M7 pitch halved as well, which would cost M7 tracks over the
# lanes. The pitch of 1.056 um is taken.
define_pdn_grid -name srams -macro -cells {fakeregfile_64x64 fakeregfile_32x46} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.056 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

source [file join [file dirname [info script]] edge_rows.tcl]
