read_db $::env(NAMES_ODB)
set block [ord::get_db_block]

# A net that shares its name with an instance makes the written Verilog unreadable, so each such
# net takes _net after its name before the final netlist is written.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
utl::info FLW 91 "$renamed nets renamed apart from their drivers"
write_db $::env(NAMES_ODB)
