# HELD ROUTES
# The ECO routes the design again from a new global route. On lane-band's first ECO run the
# router took clk_sonet's trunk on a 126 um detour to the west (157 um of wire on the first
# route, 283 um on the ECO's), which put every lane's clk_sonet pin about 50 ps later at the fast
# corner and left the lane inputs' SONET hold 25 ps short, on 954 endpoints at sign-off. Held
# clock nets cured that (top-band-2), but 41 signal pins still came out of the ECO's route with
# slews of up to 0.52 ns on nets that the ECO's view of the first route had within the limit
# (output3678/Y, 568 ps in the flow's view). The nets therefore keep the first route's guides
# through the ECO: the new global route serves the nets that the ECO changed, and the detailed
# router routes every other net again inside its old guides. Each ECO round holds the nets of the
# route before it (the first route for round 1, the round before for the later ones).
#
# A net is held unless the earlier route's report names it in a violation, which the router must
# be free to clear, a cell on it was added or resized by the ECO, whose pins may have moved, or
# its pins changed (a buffer removed or pins swapped by the timing repair).
#
# A first version kept the clock nets' wires as special nets through the route; pin_access then
# crashed (signal 11 in dbITerm::setAccessPoint) on their terminals.

proc violation_nets {report} {
  set nets {}
  if {![file exists $report]} {
    utl::error FLW 84 "no violation report of the earlier route at $report"
  }
  set file [open $report]
  while {[gets $file line] >= 0} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      dict set nets $name 1
    }
  }
  close $file
  return $nets
}

# The last round's route goes on to the threshold-voltage stage and sign-off, which route no wire.
# A violation that its router leaves is named in a warning, and sign-off's routing check fails on
# it. A stop here would leave no database for those stages.
proc warn_route_violations {round report} {
  set left [violation_nets $report]
  if {[dict size $left] || [file size $report]} {
    utl::warn FLW 98 "ECO round $round, the last, left routing violations on [dict size $left] nets:\
      [lrange [dict keys $left] 0 19] ([file tail $report])"
  }
}

proc held_nets {block changed violations same} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getGuides]] == 0} continue
    if {[dict exists $violations [$net getName]]} continue
    if {![dict exists $same [string map {\\ {}} [$net getName]]]} continue
    set touched 0
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
    if {!$touched} {
      lappend nets $net
    }
  }
  return $nets
}

# In the route's session the held nets are those that still have guides.
proc save_guides {block} {
  set saved {}
  foreach net [$block getNets] {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {[llength $guides]} {
      lappend saved $net $guides
    }
  }
  utl::info FLW 86 "kept the guides of [expr {[llength $saved] / 2}] nets"
  return $saved
}

# Puts the saved guides back in place of the new global route's.
proc restore_guides {saved} {
  set count 0
  foreach {net guides} $saved {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach entry $guides {
      lassign $entry layer via_layer x1 y1 x2 y2 congested to_term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $guide setIsConnectedToTerm $to_term
      $guide setIsJumper $jumper
      incr count
    }
  }
  utl::info FLW 88 "restored $count guides of [expr {[llength $saved] / 2}] nets"
}
