# Cannock-PMON

Cannock-PMON is an eight-lane packet-over-SONET performance monitor for an OTN switch. Each lane
passes its 16-octet words from the framers to the fabric unchanged at a fixed latency of 8 lane
cycles, finds the PPP frames in them, checks each frame's FCS-32, classifies it, and marks the
word that closes a bad frame. One record per frame goes to the top level, which keeps 64-bit
frame counters and 46-bit octet counters per channel in 24 SRAMs and serves them, with the
configuration, over a daisy-chained register ring. The block is built in ASAP7 with
OpenROAD-flow-scripts as a top level (`pmon_top`) holding one hardened lane (`pmon_lane`)
placed eight times, at 1.0 GHz at the slow corner.

![Routed top level on the freeze outline, M3 to M6 (run top-clearance)](runs/top_clearance.png)

## Status

The design is not signed off. Both levels give SIGNOFF PASS, but three targets of the
requirements are missed. Each stands in the sign-off pending list (`signoff/pending`) with its
figure and cause, and `make signoff` fails on them until they are met.

| Pending row | Target | Measured | Cause |
|---|---|---|---|
| `check-switch-timing-500` | switch test with routed delays: no lane clock high or low time under 500 ps | low phase 484.4 ps at the slow corner and 490.3 ps at the fast corner (lane 1), before any select change | the clock path from the pin to `clk_lane` delays a falling edge more than a rising one |
| `targets-utilization` | utilization 52% in the lane and 54% at the top, at most one point under | 48.1% in the lane strip and 43.9% in the top strip at the floorplan | the outline was fixed at RTL freeze from the routed areas of lane-signoff and top-spine, which held more cells than the release |
| `targets-insertion` | insertion of the lane clocks 600 ps in FAB and SONET, at most 100 ps under, to match the neighbours | 332.8 to 346.0 ps in FAB and 354.4 to 372.7 ps in SONET at the slow corner (latest register of each lane) | the lane clocks are built to the `clk_core` insertion, because in FAB a lane clock is `clk_core` and every register of a clock is balanced to one insertion for the top's port reference (design review, rows R9 and A3) |

Release 1.7 is commit 3e7c5e3 (RTL frozen at c9ead74). Its figures come from one uninterrupted
`make signoff` of that commit in a clean clone with an empty build folder (runs lane-clearance and
top-clearance, records in `runs/`). The checks that hold the three targets above came after it.
`make signoff` of 00b2a80 in a clean clone with an empty build folder (runs lane-recheck and
top-recheck) rebuilt the same databases, gave SIGNOFF PASS at both levels with their record checks,
and failed on exactly these three. Release 1.6 was commit d418d9d (top-gatepad), release 1.5 commit 0e80dc6 (top-region),
release 1.4 commit a5cdc9a (top-leafvt), release 1.3 commit cad7411 (top-sonetflops), release 1.2
commit abf3055 (top-flathold), release 1.1 commit 8bb3755 (top-twins) and release 1.0 commit
4fefef7 (top-ring).

On the databases of release 1.7:

- The lane gives SIGNOFF PASS in fab, sonet and shift at every corner (28 checks), its record
  check included.
- The top gives SIGNOFF PASS (30 checks), its record check included. Setup is met by 136.7 ps and
  hold by 14.1 ps at the fast corner in every mode.
- `make targets` meets 26 of its 29 figures and misses the utilization of both strips and the
  insertion of the lane clocks. The `clk_core` tree's insertion is 344.8 ps at the slow corner,
  within the 270 to 350 ps that matching 350 ps allows. Every `clk_core` register lies within
  346.0 ps, the spread over them is 39.9 ps against 80 ps, and flat timing meets setup and hold
  in every mode and corner (+100.5 ps and +7.3 ps).
- The scan flush of all 26 top and 3 lane chains and the switch test (100 changes, shortest phase
  500 ps) pass on the final netlists. The switch test with routed delays makes no phase shorter
  than the steady one, and the lane input slew check passes (0 of 1,600 inputs over 320 ps). The
  four-state runs and the reset glitch test pass on the RTL.
- `make check-switch-timing-500` fails at both corners on the steady low phase.
- `signoff run --release` passes at both levels (30 checks at the top, 28 in the lane), each run
  from a checkout of 3e7c5e3 with an output folder of its own.

Release 1.7 adds straight routes for lane crossings that the global route leaves without M7
(design review, rows X2, Z1 to Z4 and D1 to D7, and the run records of top-crossings and
top-clearance). Three crossings (`net6749` to `net6751`) had run about 316 um round the die's west
edge on M3 and M4. They now take an M7 column one GCell clear of the top's `clk_core` root nets,
and their load slew on the first route is 177 to 242 ps, against 306 to 417 ps in release 1.6.
Two fresh reviews of the script found faults in its choice of crossings and columns, and all but
rows D8 and D9 are fixed in the release.

- **Closed** (release 1.7 unless a run is named).
  - Specification, interface note and design review (rows R1 to R12, S1 to S4, C1 to C12, F1 to F5,
    G1 to G16, H1 to H5, I1 to I5, J1 to J5, K1 to K8, L1 to L5, M1 to M10, N1 to N7, P1 to P5,
    Q1 to Q10, V1, W1 to W9, T1 to T9, U1 to U6, X1 to X4, Y1 to Y7, Z1 to Z7, D1 to D9 and A1
    to A5, with the rows still open marked so).
  - Reference model, full RTL of both levels, the twelve-run testbench, and coverage and mutants
    at both levels in CI.
  - Constraints per mode, scan insertion, the lane pin order note (generated, and checked in CI)
    and the integration notes.
  - The lane, routed on its freeze outline (277.344 x 22.95 um, 6,365 um2 against the limit of
    6,370 um2) with 614 hold buffers.
  - The top, routed on a die of 282.528 x 282.42 um (79,792 um2 against 79,900 um2). At sign-off it
    meets setup by 136.7 ps and hold by 14.1 ps in every mode and corner, has no slew or
    capacitance miss at any pin that carries a limit (the lane pins included), 32.0 ps of
    clock-pin slew against 60 ps, and passes routing, LVS, DRC and the IR drop (1.65%).
  - Review row F1: every `clk_core` register lies within 350 ps flat (346.0 ps at the latest, in
    lane 1, and 344.8 ps over the top's own registers), and the spread over every register is
    39.9 ps against 80 ps. The margin to 350 ps is 4.0 ps.
  - Review rows X2, Z1 to Z4 and D1 to D7: lane crossings without M7 take a straight route.
  - The top's port registers lie within 24.3 ps of the mean arrival on `clk_core` (against 40 ps)
    and 44.7 ps on `clk_sonet` (against 128 ps) in flat timing.
  - Flat timing over both levels meets setup and hold in every mode and corner (+100.5 ps and
    +7.3 ps).
  - `make views` wrote the 22 hand-off files from the same build. The integration notes' clock
    tables, drop figures and the comparison of views against flat timing come from top-clearance
    and lane-clearance.
  - CI (`bash .ci/run`, `make -j 4 ci`) passed in a clean clone with an empty HOME at 69e1156, in
    17 minutes. Its floorplan check reports the lane's utilization miss as listed.
- **Open.**
  - The gate pad step of the first ECO round compares a lane's gate branch with the other gate
    branches on the lane views' mean latency, not with the 350 ps limit, and it may leave a lane
    almost one pad early (rows Y2 to Y4). The flat targets check both clock limits after it. Its
    comment gives the tree stage's padding target loosely (row Y6).
  - Row D9: the straight routes' M6 runs are not checked for capacity. The three crossings' runs
    are about 44 um long, because their column lies near the driver and their loads 44 um west,
    and they take two M6 rows of the global route's guides over their track count. The detailed
    route and the ECO met every check with them. Row D8 (unused lane pin guides on M1 to M4) is
    accepted.
  - Rows D1 and D6 (lane pins and SRAM pins on a straight route) were checked on an in-memory
    global route and on probes only, because no crossing of the flow's own route has such a pin.
  - Rows T3 to T5 list smaller weaknesses of the trunk guides and the ECO, and row U4 notes that
    the trunks' M6 runs along the driver row and the spines' row stay shared.
  - Until release 1.2 the own port register check held every clock to 40 ps, the window at 1 ns,
    where the plan gives 80% of sign-off's window of 5% of the period. Against 40 ps the lane
    registers on `clk_ring` (80.4 ps flat on top-flathold, 10 ns period) also missed, which the
    README did not list. The check now takes each clock's period from the timing session.
  - The three targets of the pending list above. The utilization needs a new outline and a new
    layout of both levels, and the other two need a change of the clock path.
  - The counter bit-26 mutant is caught only outside sign-off. As an extra sign-off bench the
    preload run built for coverage but not for the mutant check, whose flattened design has no
    hierarchy for it (the testbench note, section Mutants).
  - Rows J2 and J4 stand: each full route of the ECO still moves held nets, and the later rounds
    run no setup repair.
  - Row N3: up to the tree stage the lane's flow checks hold on 3,110 scan enable pins from
    `scan_en`, which only changes placement-stage figures.
  - The lane's Liberty views leave out the OCV derate inside the lane and assume ideal edges at
    its pins, so sign-off of the top is optimistic by up to about 33 ps on paths into the lanes
    (row V1). Flat timing covers those paths.
  - The leaf step of the vt stage keeps 10 ps under the spread limit as its goal, and at the fast
    corner it cannot reach that goal once its leaves are RVT (row W1). It slows the on-time side
    of the top's tree, not the late one (row W5). On top-region, top-gatepad and top-clearance it
    slowed no leaf.
  - Wider lane trunks (120 nm on M5, 160 nm on M6) took 8.7 ps off the lane's tree in a trial and
    were not adopted, because the top's balance would not see them (row U2).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane timing, slow corner | 1.0 GHz | setup +37.2 ps, hold +7.3 ps, every mode and corner | lane-clearance |
| Top timing (sign-off, top with lane views) | 1.0 GHz | setup +136.7 ps (FAB), +140.8 ps (SONET), +353.0 ps (shift); hold +14.1 ps at the fast corner in every mode | top-clearance |
| Flat timing across both levels | 1.0 GHz | setup +100.5 ps, hold +7.3 ps, every mode and corner | top-clearance, `make targets` |
| Throughput | 16 bytes per lane cycle per lane | 16.00 | `test=workload`, RTL |
| Lane latency | at most 10 lane cycles, equal in both modes | 8 in FAB and SONET | `make targets` on lane-clearance and top-clearance |
| Lane cells | about 21,000 | 18,857 synthesized, 19,166 routed (614 hold buffers) | lane-clearance |
| Top cells | about 17,000 | 29,457 synthesized, 44,118 routed (11,690 hold buffers from the tree stage and the ECO rounds; lanes and SRAMs apart) | top-clearance |
| `clk_lane` skew in the lane | 100 ps | 26.3 ps at the slow corner (insertion 143.0 ps mean from the lane's pin) | lane-clearance |
| `clk_core` insertion from the top's pin, slow corner | 350 ps to match the neighbours (270 to 350 ps) | 344.8 ps | top-clearance, `make targets` |
| `clk_core` skew | 80 ps | 39.9 ps | top-clearance, `make targets` |
| `clk_core` in FAB, every register, top and lanes | at most 350 ps, spread 80 ps (own, for the port reference) | 346.0 ps at the latest register, in lane 1, spread 39.9 ps | top-clearance, `make targets` |
| `clk_sonet` in SONET, every register | at most 600 ps (own) | 423.0 ps | top-clearance, `make targets` |
| Lane-clock insertion from the top's pins, slow corner | 600 ps to match the neighbours in FAB and SONET (500 to 600 ps) | missed: 332.8 to 346.0 ps in FAB, 354.4 to 372.7 ps in SONET | top-clearance, `make targets` |
| Lane-clock skew from the top's pins | 100 ps | 26.7 ps | top-clearance, `make targets` |
| Clock-pin slew | 60 ps (ASAP7) | lane 51.2 ps, top 32.0 ps | lane-clearance, top-clearance |
| Port registers from the mean clock arrival | 5% of the period at sign-off (50 ps at 1 ns); 80% of it in the own flat check (40 ps at 1 ns, 128 ps at 3.215 ns, 400 ps at 10 ns) | sign-off: lane 14.4 ps, top 13.6 ps; flat: lane 9.3 ps against 40 ps, top 24.3 ps against 40 ps (`clk_core`), `clk_sonet` 44.7 ps against 128 ps | lane-clearance, top-clearance, `make targets` |
| SLVT share | at most 35% of cells | lane 14.1%, top 6.3% | `make targets`, top-clearance |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.35% (VDD) and 0.29% (VSS), top 1.64% and 1.65%; together 1.99% and 1.94% | lane-clearance, top-clearance, `make targets` |
| Utilization at the floorplan | lane 52%, top 54%, at most one point under | missed: lane 48.1%, top strip 43.9% (routed 49.3% and 47.7%) | `make targets`, top-clearance |
| Die | square; lane at most 6,370 um2, top at most 79,900 um2 | lane 277.344 x 22.95 um (6,365 um2); top 282.528 x 282.42 um (79,792 um2) | lane-clearance, top-clearance |
| Channels between strips | at most 10 um | 3.0 um | top-clearance |
| Switch test | 100 changes, no phase under 500 ps, no counter or mark error | pass, shortest phase 500 ps | `make check-switch` on the routed netlists of lane-clearance and top-clearance |
| Switch test with routed delays | no phase under 500 ps | missed: steady low phase 484.4 ps at the slow corner and 490.3 ps at the fast corner (lane 1), and no phase after a change shorter than the steady one | `make check-switch-timing-500`, `make check-switch-timing`, top-clearance |
| Lane input slew | 320 ps (the lane's input cells, now in its views) | 0 of 1,600 lane inputs over | `make check-lane-slew`, top-clearance |
| Coverage | 90% of lines and branches | pass | `signoff` coverage, top-clearance |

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
| `make signoff` | every level from a clean checkout to GDS (the top's three ECO rounds and its threshold-voltage rounds included), `signoff run` on the lane and the top, and the project's own checks |
| `bash .ci/run` | what CI runs: installs what is missing and calls `make -j 4 ci` |
| `make views` | the hand-off views of both levels into `build/views` |
| `make abstract-top` | the top's abstract and its Liberty for each corner, one session a corner |
| `make pin-order`, `make pin-order-check` | write the lane pin order note from the routed lane, or check that it matches |
| `make hold-margin` | lane-internal hold slack alone against the top timed flat |
| `make check-lane-slew` | slew at the lane inputs of the routed top against the lane's 320 ps |
| `make check-switch-timing`, `make check-switch-timing-500` | the switch test with routed delays, with each phase's limit lowered to its steady width, or kept at 500 ps (in the pending list), both run by `make signoff` |
| `make integration-clocks INTEGRATION_TOP_RUN=... INTEGRATION_LANE_RUN=...` | the measured clock tables of the integration notes |

`make views` builds the LEF and Liberty of both levels with `make abstract-lane` and
`make abstract-top` (one session a corner, from constraints without a driving cell) and then
collects GDS, netlist, SPEF, mode SDCs and a generated pin order of the lane, and GDS, netlist,
SPEF and mode SDCs of the top. Both
levels must be routed to GDS first. The run fails if any input or view is missing or empty, and a
failed run leaves no `build/views` behind. A README in the folder lists what each level hands
off. To collect the views of other runs, give `LANE_RESULTS`, `LANE_VIEWS` and `TOP_RESULTS` on
the command line with `-o abstract-lane -o abstract-top`.
