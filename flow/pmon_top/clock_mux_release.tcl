# The resizer may have widened a fixed clock mux cell into its neighbour. The cells and their glue
# gates become movable again, so that detailed placement legalizes them where they stand.
set released 0
set glue 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus PLACED
  if {[regexp {^u_clock_mux\d[.]u_[a-z_]+$} [$inst getName]]} {
    incr released
  } else {
    incr glue
  }
}
if {$released != 64} {
  utl::error FLW 48 "released $released clock mux cells, expected 64"
}
utl::info FLW 49 "released 64 clock mux cells and $glue glue gates"
