# Cannock-PMON

Cannock-PMON is an eight-lane packet-over-SONET performance monitor for an OTN switch. Each lane
passes its 16-octet words from the framers to the fabric unchanged at a fixed latency of 8 lane
cycles, finds the PPP frames in them, checks each frame's FCS-32, classifies it, and marks the
word that closes a bad frame. One record per frame goes to the top level, which keeps 64-bit
frame counters and 46-bit octet counters per channel in 24 SRAMs and serves them, with the
configuration, over a daisy-chained register ring. The block is built in ASAP7 with
OpenROAD-flow-scripts as a top level (`pmon_top`) holding one hardened lane (`pmon_lane`)
placed eight times, at 1.0 GHz at the slow corner.

![Routed top level on the freeze outline, M3 to M6 (run top-region)](runs/top_region.png)

## Status

Release 1.5 is commit 0e80dc6 (RTL frozen at c9ead74). Its figures come from one uninterrupted
`make signoff` of that commit in a clean clone with an empty build folder (runs lane-norule and
top-region, records in `runs/`). Commit 6819ab4, right after it, drops a global route call that
CUGR ignores and corrects that script's comment. Its global route of the same tree-stage
database writes a byte-identical database and guide file. The ECO rounds read that script too,
through CUGR, and were not run at 6819ab4. The later commits change only the records, the notes
and the README. Release 1.4 was commit a5cdc9a (top-leafvt), release 1.3 commit cad7411
(top-sonetflops), release 1.2 commit abf3055 (top-flathold), release 1.1 commit 8bb3755
(top-twins) and release 1.0 commit 4fefef7 (top-ring).

- The lane gives SIGNOFF PASS in fab, sonet and shift at every corner (28 checks), its record
  check included.
- In `make signoff` the top passed 29 of its 30 checks and failed the record check alone, because
  its wire length fell by 14% (252,849 um against the 293,656 um recorded for top-coreflops).
  `signoff run --record` from a second checkout of 0e80dc6 wrote the new figures to
  `runs/signoff.csv` (SIGNOFF PASS, 29 checks, the record check not compared), and
  `signoff run --release` of the top then gave SIGNOFF PASS (30 checks) against those figures.
  Setup is met by 136.5 ps and hold by 14.4 ps (0.6 ps on release 1.4).
- `make targets` meets 26 of its 27 figures. The top's own `clk_core` registers now lie within
  350 ps (348.4 ps at the latest), the spread over every `clk_core` register is 46.4 ps against
  80 ps, and flat timing meets setup and hold in every mode and corner (+100.5 ps and +7.3 ps).
  The one miss is the insertion over every register of review row F1: lane 4's registers lie at
  357.9 ps against 350 ps.
- `signoff run --release` passes at both levels on the same databases (30 checks at the top, 28 in
  the lane), each run from a checkout of 0e80dc6 with an output folder of its own.
- `make signoff` ran every own check on the final netlists. The scan flush of all 26 top and 3
  lane chains, the four-state runs, the switch test (100 changes, shortest phase 500 ps), the
  switch test with routed delays, the reset glitch test and the lane input slew check (0 of
  1,600 inputs over 320 ps) pass. `make signoff` ends with an error, because the top's record
  check and `make targets` (the F1 figure) fail.

Two changes since release 1.4 gave this result (design review, rows U1 to U6 and X1 to X4, and
the run record of top-region).

- The global route no longer cuts the capacity of M2 to M5. Over the whole die the cut pushed the
  top strip's signal nets onto M6 and M7, where the upper nets of the top's own clock tree must
  route, and CUGR ran those nets round them. On the first run of the trunk columns that left the
  top's registers 150 ps behind the tree stage. The same mechanism on a smaller scale may explain
  the 30 ps that top-leafvt lost in the west, which we did not trace (row F1). The cut had kept
  lane crossings on M7. Without it three crossings go round the die's west edge (row X2), and the
  ECO's slew repair buffers them.
- Each clock trunk takes an M7 column of its own, clear of the spines (rows T1 and U3), and the
  ECO's `clk_sonet` pad step measures the route's extraction (row T6). The double-width trunk
  rules, which the kit's width table does not allow, are gone (rows T2 and U1).

- **Closed** (release 1.5 unless a run is named).
  - Specification, interface note and design review (rows R1 to R12, S1 to S4, C1 to C12, F1 to F5,
    G1 to G16, H1 to H5, I1 to I5, J1 to J5, K1 to K8, L1 to L5, M1 to M10, N1 to N7, P1 to P5,
    Q1 to Q10, V1, W1 to W9, T1 to T9, U1 to U6 and X1 to X4, with the rows still open marked so).
  - Reference model, full RTL of both levels, the twelve-run testbench, and coverage and mutants
    at both levels in CI.
  - Constraints per mode, scan insertion, the lane pin order note (generated, and checked in CI)
    and the integration notes.
  - The lane, routed on its freeze outline (277.344 x 22.95 um, 6,365 um2 against the limit of
    6,370 um2) with 614 hold buffers.
  - The top, routed on a die of 282.528 x 282.42 um (79,792 um2 against 79,900 um2). At sign-off it
    meets setup by 136.5 ps and hold by 14.4 ps in every mode and corner, has no slew or
    capacitance miss at any pin that carries a limit (the lane pins included), 29.9 ps of
    clock-pin slew against 60 ps, and passes routing, LVS, DRC and the IR drop (1.65%).
  - The `clk_core` spread over every register, 46.4 ps flat against 80 ps (72.6 ps on release
    1.4), and the top's own `clk_core` registers within 350 ps (348.4 ps).
  - The top's port registers lie within 25.8 ps of the mean arrival on `clk_core` (against 40 ps)
    and 44.5 ps on `clk_sonet` (against 128 ps) in flat timing.
  - Flat timing over both levels meets setup and hold in every mode and corner (+100.5 ps and
    +7.3 ps).
  - `make views` wrote the 22 hand-off files from the same build. The integration notes' clock
    tables, drop figures and the comparison of views against flat timing come from top-region and
    lane-norule.
  - CI (`bash .ci/run`, `make -j 4 ci`) passed in a clean clone with an empty HOME at 0e80dc6, the
    release commit, and at 8284620 (15 minutes), which carries the new record. The later commits
    change only the README, the records and the notes.
- **Open.**
  - Review row F1, after three attempts: `clk_core` reaches 357.9 ps at the latest register, in
    lane 4, against 350 ps (415.8 ps on release 1.4). The tree stage put one pad on lane 4's gate
    branch, and routed, that branch's clock pin lies 16.6 to 18.0 ps behind its neighbours'. The
    pad is already LVT, and SLVT takes only 3.6 ps (run top-region-pad-trial), so the fix is an
    ECO step that takes the pad off and routes the net again. A trial of that on the routed
    database (run top-region-padoff-trial, no route violation) moved lane 4's clock pin 22.7 ps
    earlier on the flow's extraction, which would leave the latest register at about 349 ps
    (lane 1 or the top's own), within the limit by about 1 ps. Sign-off and flat timing were not
    run on it, and the step is not in the flow. The pending list cannot carry this
    item, since the project may add only 'tool:' rows to it.
  - Row X2: three lane crossings (`net6749` to `net6751`) run round the die's west edge on M3 and
    M4, about 316 um for a 120 um span, since the global route no longer cuts the lower layers.
    The ECO's slew repair buffers them, and every sign-off figure is met. A straight M7 guide for
    each such crossing would remove the detour at its cause.
  - Rows T3 to T5 list smaller weaknesses of the trunk guides and the ECO, and row U4 notes that
    the trunks' M6 runs along the driver row and the spines' row stay shared.
  - Until release 1.2 the own port register check held every clock to 40 ps, the window at 1 ns,
    where the plan gives 80% of sign-off's window of 5% of the period. Against 40 ps the lane
    registers on `clk_ring` (80.4 ps flat on top-flathold, 10 ns period) also missed, which the
    README did not list. The check now takes each clock's period from the timing session.
  - The 500 ps phase limit of the switch test is met only as the steady phase (484.5 ps low at
    lane 1, slow corner). At 1 GHz both phases reach 500 ps only with equal rise and fall delays
    from the pin.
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
    of the top's tree, not the late one (row W5). On top-region it slowed no leaf.
  - Wider lane trunks (120 nm on M5, 160 nm on M6) took 8.7 ps off the lane's tree in a trial and
    were not adopted, because the top's balance would not see them (row U2).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane timing, slow corner | 1.0 GHz | setup +37.2 ps, hold +7.3 ps, every mode and corner | lane-norule |
| Top timing (sign-off, top with lane views) | 1.0 GHz | setup +136.5 ps (FAB), +156.3 ps (SONET), +349.9 ps (shift); hold +14.4 ps at the fast corner in every mode | top-region |
| Flat timing across both levels | 1.0 GHz | setup +100.5 ps, hold +7.3 ps, every mode and corner | top-region, `make targets` |
| Throughput | 16 bytes per lane cycle per lane | 16.00 | `test=workload`, RTL |
| Lane latency | at most 10 lane cycles, equal in both modes | 8 in FAB and SONET | `make targets` on lane-norule and top-region |
| Lane cells | about 21,000 | 18,857 synthesized, 19,166 routed (614 hold buffers) | lane-norule |
| Top cells | about 17,000 | 29,457 synthesized, 44,128 routed (11,691 hold buffers from the tree stage and the ECO rounds; lanes and SRAMs apart) | top-region |
| `clk_lane` insertion and skew in the lane | 600 ps and 100 ps | 143.0 ps mean and 26.3 ps at the slow corner | lane-norule |
| `clk_core` in FAB, every register, top and lanes | 350 ps, spread 80 ps | 357.9 ps at the latest register, in lane 4 (missed after three attempts, review row F1), 348.4 ps over the top's own registers, spread 46.4 ps | top-region, `make targets` |
| `clk_sonet` in SONET, every register | 600 ps | 424.6 ps | top-region, `make targets` |
| Lane-clock insertion and skew from the top's pins | 600 ps and 100 ps | 367.2 ps (lane 4, SONET) and 26.7 ps | top-region, `make targets` |
| Clock-pin slew | 60 ps (ASAP7) | lane 51.2 ps, top 29.9 ps | lane-norule, top-region |
| Port registers from the mean clock arrival | 5% of the period at sign-off (50 ps at 1 ns); 80% of it in the own flat check (40 ps at 1 ns, 128 ps at 3.215 ns, 400 ps at 10 ns) | sign-off: lane 14.4 ps, top 13.4 ps; flat: lane 9.3 ps against 40 ps, top 25.8 ps against 40 ps (`clk_core`), `clk_sonet` 44.5 ps against 128 ps | lane-norule, top-region, `make targets` |
| SLVT share | at most 35% of cells | lane 14.1%, top 6.3% | `make targets`, top-region |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.35% (VDD) and 0.29% (VSS), top 1.64% and 1.65%; together 1.99% and 1.94% | lane-norule, top-region, `make targets` |
| Utilization | lane 52%, top 54% | lane 48.1% at floorplan and 49.3% routed, top strip 43.9% at floorplan and 47.7% routed | `make targets`, top-region |
| Die | square; lane at most 6,370 um2, top at most 79,900 um2 | lane 277.344 x 22.95 um (6,365 um2); top 282.528 x 282.42 um (79,792 um2) | lane-norule, top-region |
| Channels between strips | at most 10 um | 3.0 um | top-region |
| Switch test | 100 changes, no phase under 500 ps, no counter or mark error | pass, shortest phase 500 ps | `make check-switch` on the routed netlists of lane-norule and top-region |
| Switch test with routed delays | no phase under 500 ps | no phase shorter than the steady one; the steady low phase is 484.5 ps at lane 1, slow corner (missed) | `make check-switch-timing`, top-region |
| Lane input slew | 320 ps (the lane's input cells, now in its views) | 0 of 1,600 lane inputs over | `make check-lane-slew`, top-region |
| Coverage | 90% of lines and branches | pass | `signoff` coverage, top-region |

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
| `make integration-clocks INTEGRATION_TOP_RUN=... INTEGRATION_LANE_RUN=...` | the measured clock tables of the integration notes |

`make views` builds the LEF and Liberty of both levels with `make abstract-lane` and
`make abstract-top` (one session a corner, from constraints without a driving cell) and then
collects GDS, netlist, SPEF, mode SDCs and a generated pin order of the lane, and GDS, netlist,
SPEF and mode SDCs of the top. Both
levels must be routed to GDS first. The run fails if any input or view is missing or empty, and a
failed run leaves no `build/views` behind. A README in the folder lists what each level hands
off. To collect the views of other runs, give `LANE_RESULTS`, `LANE_VIEWS` and `TOP_RESULTS` on
the command line with `-o abstract-lane -o abstract-top`.
