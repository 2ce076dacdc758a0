# Cannock-PMON

Cannock-PMON is an eight-lane packet-over-SONET performance monitor for an OTN switch. Each lane
passes its 16-octet words from the framers to the fabric unchanged at a fixed latency of 8 lane
cycles, finds the PPP frames in them, checks each frame's FCS-32, classifies it, and marks the
word that closes a bad frame. One record per frame goes to the top level, which keeps 64-bit
frame counters and 46-bit octet counters per channel in 24 SRAMs and serves them, with the
configuration, over a daisy-chained register ring. The block is built in ASAP7 with
OpenROAD-flow-scripts as a top level (`pmon_top`) holding one hardened lane (`pmon_lane`)
placed eight times, at 1.0 GHz at the slow corner.

![Routed top level on the freeze outline, M3 to M6 (run top-band-3)](runs/top_band.png)

## Status

The figures below come from the runs named beside them (records in `runs/`): the lane from
lane-band (lane flow at 1211be9) and the top from top-band-3 (flow at e0ee50e). The RTL is frozen
at c9ead74. The lane is signed off on the outline fixed at RTL freeze. The top is routed to GDS on
that outline, but it is not signed off: its sign-off run ends SIGNOFF OPEN with 27 checks passed
and electrical (slew), clocks (clock-pin slew) and the record open, which stand in
`signoff/pending` with their figures. Release 1.0 is therefore not declared.

- **Closed.** Specification, interface, design review (R1 to R12, S1 to S4, C1 to C12, F1 to F5,
  G1 to G16 and H rows, with the rows still open marked so), reference model, full RTL of both
  levels, the twelve-run testbench, coverage and mutants at both levels in CI, constraints per
  mode, scan insertion, the lane pin order note (generated, and checked in CI) and the integration
  notes. The lane is routed to GDS on its freeze outline (277.344 x 22.95 um, 6,365 um2 against
  the limit of 6,370 um2) with a hold margin of 10 ps (586 hold buffers in place of 3,261), and
  `signoff run` gives SIGNOFF PASS in every mode and corner (run lane-band, recorded in
  `runs/signoff.csv`). The top's die is 282.528 x 282.42 um (79,792 um2 against 79,900 um2). On the
  top, setup and hold are met in every mode and corner at sign-off (+62.6 ps and +11.6 ps), and
  every other sign-off check passes but the three open ones, routing, LVS, DRC and the IR drop
  (1.64% VDD, 1.75% VSS) among them. The lanes' M6 edge bands cleared the 19 shorts of
  top-outline, the denser SRAM grid the VSS drop, and the ECO now keeps the first route's guides
  of every net it does not change and ends with threshold-voltage rounds, which cleared the hold
  misses and most slew misses. The scan flush of all 26 top and 3 lane chains, the four-state
  runs, the switch test, the routed clock switch test and the reset glitch test pass on the final
  netlists, and `make views` wrote the 22 hand-off files, the top's LEF and Liberty among them.
  Run again with the pending list, the open checks (electrical, clocks, record) end OPEN and none
  FAIL. CI (`bash .ci/run`, `make -j 4 ci`) passed in a clean clone with an empty HOME at fa5513f
  in 14.7 minutes.
- **Open.** The top's sign-off: slew over 0.32 ns on 6 pins at the slow corner (0.357 ns worst),
  and clock-pin slew of 71.6 ps against 60 ps at the typical corner on 22 flops whose clock leaf
  straddles lane 0 (review rows G16 and H2). The `clk_core` insertion limit of 350 ps (review row F1) is
  missed, and only one of the three attempts that it asks for has been made. The project's own
  targets that miss are listed in the table. The 500 ps phase limit of the switch test is met only
  as the steady phase, and the counter bit-26 mutant is caught only outside sign-off. The worst
  slacks of the top timed with the lane's views and of flat timing are compared in the
  integration notes, but not path by path.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane timing, slow corner | 1.0 GHz | setup +48.8 ps, hold +7.2 ps, every mode and corner | lane-band |
| Top timing (sign-off, top with lane views) | 1.0 GHz | setup +62.6 ps (FAB, SONET), +212.8 ps (shift); hold +11.6 ps at the fast corner in every mode | top-band-3 |
| Flat timing across both levels | 1.0 GHz | setup +56.2 ps; hold -16.3 ps at the fast corner in FAB and shift, at the first stages of the lanes' record FIFO synchronizers, which the lane exempts as a crossing (missed); SONET +7.2 ps | top-band-3, `make targets` |
| Throughput | 16 bytes per lane cycle per lane | 16.00 | `test=workload`, RTL |
| Lane latency | at most 10 lane cycles, equal in both modes | 8 in FAB and SONET | `make targets` on lane-band and top-band-3 |
| Lane cells | about 21,000 | 18,857 synthesized, 19,086 routed (586 hold buffers) | lane-band |
| Top cells | about 17,000 | 29,457 synthesized, 43,377 routed (11,076 hold buffers; lanes and SRAMs apart) | top-band-3 |
| `clk_lane` insertion and skew in the lane | 600 ps and 100 ps | 143.4 ps and 21.5 ps | lane-band |
| `clk_core` in FAB, every register, top and lanes | 350 ps, spread 80 ps | 402.6 ps at the latest register, spread 236.6 ps (open, review row F1) | top-band-3, `make targets` |
| `clk_sonet` in SONET, every register | 600 ps | 486.6 ps | top-band-3, `make targets` |
| Lane-clock insertion and skew from the top's pins | 600 ps and 100 ps | 433.8 ps (lane 4, SONET) and 23.1 ps | top-band-3, `make targets` |
| Clock-pin slew | 60 ps (ASAP7) | lane 49.2 ps; top 71.6 ps on 22 pins at the typical corner (open) | lane-band, top-band-3 |
| Port registers from the mean clock arrival | 30 ps (sign-off), 40 ps (own check, flat) | sign-off: lane 11.9 ps, top 24.7 ps; flat: lane 13.2 ps, top 178.7 ps (`clk_sonet` in SONET, open) | lane-band, top-band-3, `make targets` |
| SLVT share | at most 35% of cells | lane 14.2%, top 6.2% | `make targets` |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.39% (VDD) and 0.31% (VSS), top 1.64% and 1.75%; together 2.03% and 2.06% | lane-band, top-band-3, `make targets` |
| Utilization | lane 52%, top 54% | lane 48.1% at floorplan and 49.2% routed, top strip 43.9% at floorplan and 47.3% routed | `make targets` |
| Die | square; lane at most 6,370 um2, top at most 79,900 um2 | lane 277.344 x 22.95 um (6,365 um2); top 282.528 x 282.42 um (79,792 um2) | lane-band, top-band-3 |
| Channels between strips | at most 10 um | 2.97 um | top-band-3 |
| Switch test | 100 changes, no phase under 500 ps, no counter or mark error | pass, shortest phase 500 ps | `make check-switch` on the routed netlists of lane-band and top-band-3 |
| Switch test with routed delays | no phase under 500 ps | no phase shorter than the steady one; the steady low phase is 481.7 ps at lane 0, slow corner (missed) | `make check-switch-timing`, top-band-3 |
| Coverage | 90% of lines and branches | pass | `signoff` coverage, top-band-3 |

The SRAM figures rest on the kit's typical-only Liberty of the register files, with a 10%
derate, so every top figure that includes an SRAM path is an estimate.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (the plan, with clocking, resets and floorplan), interface, floorplan, pin order (generated), integration notes, design review |
| `rtl/` | SystemVerilog: `pmon_pkg`, `lane/`, `top/`, `common/` wrappers, `models/` of the SRAMs |
| `model/`, `tests/cases/` | reference model and the test cases it generates |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC per level and mode (`fab`, `sonet`, `shift`) and the flow SDCs |
| `flow/` | ORFS configuration and Tcl hooks per level (the top's ECO stage among them), scan scripts, hand-off views, CI and sign-off make files |
| `signoff/` | sign-off configurations, the specification's locked limits, pending list |
| `runs/` | runs table and run records with layout pictures |
| `tests/` | the project's own checks |

## Tools

The project needs the installed `signoff` command (sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with its ASAP7 platform, Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, GNU make and tcllib.

## Use

| Command | What it does |
|---|---|
| `make -j 4 ci` | the test command: model tests, lock, design, bench, coverage and mutants at both levels, the lane through placement with its checks and the pin order note, the top's early sign-off |
| `make place-lane`, `make place-top` | each level through placement |
| `make signoff` | every level from a clean checkout to GDS (the top's ECO and its threshold-voltage rounds included), `signoff run` on the lane and the top, and the project's own checks |
| `bash .ci/run` | what CI runs: installs what is missing and calls `make -j 4 ci` |
| `make views` | the hand-off views of both levels into `build/views` |
| `make abstract-top` | the top's abstract and its Liberty for each corner, one session a corner |
| `make pin-order`, `make pin-order-check` | write the lane pin order note from the routed lane, or check that it matches |
| `make hold-margin` | lane-internal hold slack alone against the top timed flat |
| `make integration-clocks INTEGRATION_TOP_RUN=... INTEGRATION_LANE_RUN=...` | the measured clock tables of the integration notes |

`make views` builds the LEF and Liberty of both levels with `make abstract-lane` and
`make abstract-top` (one session a corner, from constraints without a driving cell) and then
collects GDS, netlist, SPEF, mode SDCs and a generated pin order of the lane, and GDS, netlist,
SPEF and mode SDCs of the top. Both
levels must be routed to GDS first. The run fails if any input or view is missing or empty, and a
failed run leaves no `build/views` behind. A README in the folder lists what each level hands
off. To collect the views of other runs, give `LANE_RESULTS`, `LANE_VIEWS` and `TOP_RESULTS` on
the command line with `-o abstract-lane -o abstract-top`.
