set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set kept 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge drive vt]} continue

  # Synchronizer stages and the clock-mux flops stay plain, so that no chain passes through them.
  # The clk_sonet toggle flop has no chain of its own clock, so it stays plain too.
  if {[regexp {(^|[./])(u_sync_|u_reset_sync_|u_clock_mux|u_sonet_watch[.]toggle[$])} $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 11 "no scan twin for $master ($name)"
  }

  # odb swaps only masters with equal pin lists, so the flop is rebuilt under its own name
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 12 "scan swap: $swapped flops to scan flops, $kept synchronizer and clock-mux flops kept"
