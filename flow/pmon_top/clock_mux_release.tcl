# The resizer may have widened a fixed clock mux cell into its neighbour. The cells become movable
# again, so that detailed placement legalizes them where they stand.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_clock_mux\d[.]u_[a-z_]+$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
if {$released != 64} {
  utl::error FLW 48 "released $released clock mux cells, expected 64"
}
