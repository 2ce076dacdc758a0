# Cannock-PMON

Cannock-PMON is an eight-lane packet-over-SONET performance monitor for an OTN switch. Each lane
passes its 16-octet words from the framers to the fabric unchanged at a fixed latency of 8 lane
cycles, finds the PPP frames in them, checks each frame's FCS-32, classifies it, and marks the
word that closes a bad frame. One record per frame goes to the top level, which keeps 64-bit
frame counters and 46-bit octet counters per channel in 24 SRAMs and serves them, with the
configuration, over a daisy-chained register ring. The block is built in ASAP7 with
OpenROAD-flow-scripts as a top level (`pmon_top`) holding one hardened lane (`pmon_lane`)
placed eight times, at 1.0 GHz at the slow corner.

![Routed top level on the freeze outline, M3 to M6 (run top-outline)](runs/top_outline_small.png)

## Status

The figures below come from the runs named beside them (records in `runs/`), made with the
flow at 94fb3a6 (the lane's flow is unchanged since ddb1d67), except where the top-outline
record says how the top's last steps differ from the committed ECO. The RTL is frozen at c9ead74. The lane is signed off on the outline fixed at RTL
freeze. The top is routed to GDS on that outline, but it is not signed off: its sign-off run
ends with open and failed checks (slack, electrical, routing, lvs, drc, ir, record), which stand in
`signoff/pending` with their figures. Run again with that list, the failing checks (slack,
electrical, routing, lvs, drc, ir, record) all end OPEN and none FAIL. Release 1.0 is therefore
not declared.

- **Closed.** Specification, interface, design review (R1 to R12, S1 to S4, C1 to C12, F1 to F5,
  G1 to G12, with the rows still open marked so), reference model, full RTL of both levels, the
  twelve-run testbench, coverage and mutants at both levels in CI, constraints per mode, scan
  insertion, the lane pin order note (generated, and checked in CI) and the integration notes.
  The lane is routed to GDS on its freeze outline (277.344 x 22.95 um, 6,365 um2 against the
  limit of 6,370 um2), and `signoff run` gives SIGNOFF PASS in every mode and corner (run
  lane-outline, recorded in `runs/signoff.csv`). The top's die is 282.528 x 282.42 um (79,790 um2
  against 79,900 um2). On the top, setup is met in every mode and corner, and equiv, crossings,
  gatesim, clocks (clock-pin slew within 60 ps) and the structural checks pass. The scan flush of all 26 top and 3 lane chains, the four-state runs, the switch
  test, the routed clock switch test and the reset glitch test pass on the final netlists, and
  `make views` wrote the 18 hand-off files from the final databases of both levels.
  CI (`bash .ci/run`, `make -j 4 ci`) passed in a clean clone with an empty HOME at fb044b2 in
  16.3 minutes.
- **Open.** The top's sign-off: hold -9.8 ps at the fast corner on 66 endpoints (scan links), 146
  slew misses over 0.32 ns at the slow corner (0.52 ns worst), 19 M6 shorts at the lanes' east
  edge, 5 of which reach the supply straps so that LVS sees VDD and VSS merged and the deck
  finds 12 M6 bends there, and a VSS drop of
  2.04% at the octet SRAMs against 2%. The ECO's second round did not converge and was dropped
  (top-outline record). The `clk_core` insertion limit of 350 ps (review row F1) is missed, and
  only one of the three attempts that it asks for was made in this pass. The lane's hold margin
  of 10 ps, which took its hold buffers from 3,261 to 586 in a trial, is measured but not yet
  adopted. The project's own targets that miss are listed in the table. The 500 ps phase limit
  of the switch test is met only as the steady phase (482.3 ps low at lane 0, slow corner), and
  the counter bit-26 mutant is caught only outside sign-off. The views were not yet timed against
  flat timing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane timing, slow corner | 1.0 GHz | setup +47.5 ps, hold +14.3 ps, every mode and corner | lane-outline |
| Top timing (sign-off, top with lane views) | 1.0 GHz | setup +27.7 ps in every mode; hold -9.8 ps at the fast corner on 66 endpoints (open) | top-outline |
| Flat timing across both levels | 1.0 GHz | setup +16.7 ps; hold -27.0 ps at the fast corner in FAB and shift, -9.8 ps in SONET (open; the FAB misses include lane synchronizer inputs that the lane exempts from hold) | top-outline, `make targets` |
| Throughput | 16 bytes per lane cycle per lane | 16.00 | `test=workload`, RTL |
| Lane latency | at most 10 lane cycles, equal in both modes | 8 in FAB and SONET | `make targets` on lane-outline and top-outline |
| Lane cells | about 21,000 | 18,857 synthesized, 21,761 routed (3,261 hold buffers) | lane-outline |
| Top cells | about 17,000 | 29,457 synthesized, 43,098 routed (10,829 hold buffers; lanes and SRAMs apart) | top-outline |
| `clk_lane` insertion and skew in the lane | 600 ps and 100 ps | 143.0 ps and 21.4 ps | lane-outline |
| `clk_core` in FAB, every register, top and lanes | 350 ps, spread 80 ps | 425.0 ps at the latest register, spread 270.1 ps (open, review row F1) | top-outline, `make targets` |
| `clk_sonet` in SONET, every register | 600 ps | 513.1 ps | top-outline, `make targets` |
| Lane-clock insertion and skew from the top's pins | 600 ps and 100 ps | 453.9 ps (lane 4, SONET) and 23.2 ps | top-outline, `make targets` |
| Clock-pin slew | 60 ps (ASAP7) | lane 47.6 ps, top 51.0 ps | lane-outline, top-outline |
| Port registers from the mean clock arrival | 30 ps (sign-off), 40 ps (own check, flat) | sign-off: lane 10.2 ps, top 21.8 ps; flat: lane 11.2 ps, top 178.4 ps (`clk_sonet` in SONET, open) | lane-outline, top-outline, `make targets` |
| SLVT share | at most 35% of cells | lane 12.5%, top 6.2% | `make targets` |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.35% (VDD), top 1.94% (VDD) and 2.04% (VSS, open); together 2.30% (VDD) and 2.35% (VSS) | lane-outline, top-outline, `make targets` |
| Utilization | lane 52%, top 54% | lane 48.1% at floorplan and 52.3% routed (52.0% of its core at sign-off), top strip 43.9% at floorplan and 47.3% routed | `make targets` |
| Die | square; lane at most 6,370 um2, top at most 79,900 um2 | lane 277.344 x 22.95 um (6,365 um2); top 282.528 x 282.42 um (79,792 um2) | lane-outline, top-outline |
| Channels between strips | at most 10 um | 2.97 um | top-outline |
| Switch test | 100 changes, no phase under 500 ps, no counter or mark error | pass, shortest phase 500 ps | `make check-switch` on the routed netlists |
| Switch test with routed delays | no phase under 500 ps | no phase shorter than the steady one; the steady low phase is 482.3 ps at lane 0, slow corner (missed) | `make check-switch-timing`, top-outline |
| Coverage | 90% of lines and branches | 99.7% and 99.6% | `signoff` coverage, top-outline |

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
| `make signoff` | every level from a clean checkout to GDS (the top's two ECO rounds included), `signoff run` on the lane and the top, and the project's own checks |
| `bash .ci/run` | what CI runs: installs what is missing and calls `make -j 4 ci` |
| `make views` | the hand-off views of both levels into `build/views` |
| `make pin-order`, `make pin-order-check` | write the lane pin order note from the routed lane, or check that it matches |
| `make hold-margin` | lane-internal hold slack alone against the top timed flat |
| `make integration-clocks INTEGRATION_TOP_RUN=... INTEGRATION_LANE_RUN=...` | the measured clock tables of the integration notes |

`make views` builds the lane's LEF and Liberty with `make abstract-lane` (one session a corner,
from an SDC without a driving cell on the clock port) and then collects GDS, netlist, SPEF, mode
SDCs and a generated pin order of the lane, and GDS, netlist, SPEF and mode SDCs of the top. Both
levels must be routed to GDS first. The run fails if any input or view is missing or empty, and a
failed run leaves no `build/views` behind. A README in the folder lists what each level hands
off. To collect the views of other runs, give `LANE_RESULTS`, `LANE_VIEWS` and `TOP_RESULTS` on
the command line with `-o abstract-lane`.
