# Cannock-PMON

Cannock-PMON is an eight-lane packet-over-SONET performance monitor for an OTN switch. Each lane
passes its 16-octet words from the framers to the fabric unchanged at a fixed latency of 8 lane
cycles, finds the PPP frames in them, checks each frame's FCS-32, classifies it, and marks the
word that closes a bad frame. One record per frame goes to the top level, which keeps 64-bit
frame counters and 46-bit octet counters per channel in 24 SRAMs and serves them, with the
configuration, over a daisy-chained register ring. The block is built in ASAP7 with
OpenROAD-flow-scripts as a top level (`pmon_top`) holding one hardened lane (`pmon_lane`)
placed eight times, at 1.0 GHz at the slow corner.

![Routed top level on the freeze outline, M3 to M6 (run top-sonetflops)](runs/top_sonetflops.png)

## Status

Release 1.3 is commit cad7411 (RTL frozen at c9ead74). Its figures come from one uninterrupted
`make signoff` of that commit in a clean clone with an empty build folder (records in `runs/`):
the lane from run lane-flathold, whose database the clone rebuilt byte for byte, and the top from
run top-sonetflops. The lane gives SIGNOFF PASS in fab, sonet and shift at every corner
(28 checks). The top passed 29 of its 30 checks there and failed the record check only, because
its setup slack rose from release 1.2's +82.7 ps to +153.7 ps, beyond the 2% of the period that
the check allows. `signoff run --record` on the same databases wrote the new figures to
`runs/signoff.csv`, and `signoff run` of the top then gave SIGNOFF PASS with the record check
(30 checks). `signoff run --release` passes at both levels on the same databases. The pending
list is empty. The design is still not signed off against the closure's own clock limits: the
`clk_core` figures of review row F1 miss after the three attempts that the closure allows
(406.9 ps at the latest register against 350 ps, and a spread of 246.2 ps against 80 ps). The
pending list cannot carry that item, since the project may add only 'tool:' rows to it. Release
1.2 was commit abf3055 (top-flathold), release 1.1 commit 8bb3755 (top-twins) and release 1.0
commit 4fefef7 (top-ring).

After release 1.3 the flow changed in the top's clock balance only (commits 672d996 and b825c28,
design review rows Q1 to Q10). The 16 core-side clock mux flops are no longer clocked at their
gate but padded at the fast corner to 25 ps ahead of the lanes' registers, with SLVT pads, and
the flops themselves are SLVT. One uninterrupted `make signoff` of b825c28 in a clean clone gave
run top-coreflops (the lane again lane-flathold, byte for byte). Its figures are below where a
row names that run, and they are the state of the flow at the head of this branch. The commits
after b825c28 change only the README, the records and the notes.

- The flops now lie at 361.2 to 383.3 ps at the slow corner, among the other registers, and the
  `clk_core` spread over every register fell from 246.2 ps to 80.8 ps. It still misses 80 ps by
  0.8 ps, now set by the top's own tree (324.0 to 404.8 ps). The latest register lies at 404.8 ps.
- The lane gave SIGNOFF PASS, and its `signoff run --release` passed (28 checks). The top's
  sign-off passed 29 of 30 checks and failed the record check only (setup +117.8 ps
  against the recorded +153.7 ps). `signoff run --record` wrote the run's figures, and
  `signoff run --release` of the top on the same databases then gave SIGNOFF PASS with the record
  check (30 checks).
- Flat hold now misses by 2.8 ps in every mode at the fast corner, at the ring inputs to
  `u_station` (+1.5 ps on top-sonetflops). This is why the run was not declared a release.
  `make targets` misses 5 of its 27 figures (the four `clk_core` figures of row F1 and flat hold).
- The scan flush of every chain, the four-state runs, the switch test, the switch test with routed
  delays (steady low phase 482.3 ps), the reset glitch test and the lane input slew check pass on
  the run's final netlists.

- **Closed** (release 1.3 unless a run is named).
  - Specification, interface note and design review (rows R1 to R12, S1 to S4, C1 to C12, F1 to F5,
    G1 to G16, H1 to H5, I1 to I5, J1 to J5, K1 to K8, L1 to L5, M1 to M10, N1 to N7, P1 to P5,
    Q1 to Q10 and V1, with the rows still open marked so).
  - Reference model, full RTL of both levels, the twelve-run testbench, and coverage and mutants
    at both levels in CI.
  - Constraints per mode, scan insertion, the lane pin order note (generated, and checked in CI)
    and the integration notes.
  - The lane, routed on its freeze outline (277.344 x 22.95 um, 6,365 um2 against the limit of
    6,370 um2) with 637 hold buffers.
  - The top, routed on a die of 282.528 x 282.42 um (79,792 um2 against 79,900 um2). At sign-off it
    meets setup by 153.7 ps and hold by 6.6 ps in every mode and corner, has no slew or
    capacitance miss at any pin that carries a limit (the lane pins included), 33.0 ps of
    clock-pin slew against 60 ps, and passes routing, LVS, DRC and the IR drop (1.65%).
  - The top's port registers on `clk_sonet` now lie 25.8 ps (slow) and 44.3 ps (fast) from the
    top's mean arrival in flat timing, against 128 ps (181.0 ps on top-flathold). The tree stage
    pads the 16 SONET clock mux flops, which are most of the top's own `clk_sonet` registers, to
    the lanes' registers at the slow corner, and its trim step now estimates the wires after
    swapping pad masters, which had read every branch up to 33 ps early (review rows P1 to P5).
  - Flat timing over both levels meets setup and hold in every mode and corner (+104.9 ps and
    +1.5 ps).
  - `make signoff` ran every own check on the final netlists. The scan flush of all 26 top and 3
    lane chains, the four-state runs, the switch test (100 changes, shortest phase 500 ps), the
    routed clock switch test, the reset glitch test and the lane input slew check pass. `make
    targets` misses 4 of its 27 figures, the `clk_core` figures of row F1, so `make signoff`
    ends with an error.
  - `make views` wrote the 22 hand-off files from the same build. The integration notes' clock
    tables and the comparison of views against flat timing come from top-sonetflops and
    lane-flathold.
  - CI (`bash .ci/run`, `make -j 4 ci`) passed in a clean clone with an empty HOME at 8e5ae35, at
    a2a302b (22.8 minutes, while two top sign-off runs shared the machine), and at 243bfd2 and
    10a4aba, which carry the flow of top-coreflops.
- **Open.**
  - Review row F1, after three attempts: `clk_core` reaches 406.9 ps at the latest register
    (counter unit 7's) against 350 ps, and the spread over every register is 246.2 ps against
    80 ps.
    - The lane registers (up to 397.7 ps) lie behind the port, trunk, spine, tap, mux gates and
      the lane's own tree of about 146 ps, and the top's own registers are balanced to the same
      insertion, so the structure cannot reach 350 ps.
    - The spread comes from the 16 core-side clock mux flops, clocked at their gate at 160.6 to
      176.8 ps (row F2). Over the other registers it is 72.5 ps.
    - On top-coreflops, with the flops padded, the spread is 80.8 ps at the slow corner and
      79.8 ps at the fast one, set by the top's own tree (324.0 to 404.8 ps), and the latest
      register lies at 404.8 ps.
  - Until release 1.2 the own port register check held every clock to 40 ps, the window at 1 ns,
    where the plan gives 80% of sign-off's window of 5% of the period. Against 40 ps the lane
    registers on `clk_ring` (80.4 ps flat on top-flathold, 10 ns period) also missed, which the
    README did not list. The check now takes each clock's period from the timing session.
  - The 500 ps phase limit of the switch test is met only as the steady phase (482.1 ps low at
    lane 5, slow corner). At 1 GHz both phases reach 500 ps only with equal rise and fall delays
    from the pin.
  - The counter bit-26 mutant is caught only outside sign-off. As an extra sign-off bench the
    preload run built for coverage but not for the mutant check, whose flattened design has no
    hierarchy for it (the testbench note, section Mutants).
  - Rows J2 and J4 stand: each full route of the ECO still moves held nets, and the later rounds
    run no setup repair. The flow's own worst setup after the ECO is -44.9 ps, on `scan_en`
    paths into `u_station` that the mode constraints hold static.
  - The `clk_core` trunk net's global route changes from run to run and moves every lane branch
    by up to 30 ps there (row M10).
  - Row N3: up to the tree stage the lane's flow checks hold on 3,110 scan enable pins from
    `scan_en`, which only changes placement-stage figures.
  - Flat hold is met by 1.5 ps, at the ring inputs to `u_station` at the fast corner, where the
    top's flow allows ring data 30 ps early (the floorplan note, section Flow-only hold
    requirements). On top-coreflops it misses there by 2.8 ps in every mode, which we did not
    trace beyond the reference register that flat timing takes.
  - The lane's Liberty views leave out the OCV derate inside the lane and assume ideal edges at
    its pins, so sign-off of the top is optimistic by up to about 33 ps on paths into the lanes
    (row V1). Flat timing covers those paths.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane timing, slow corner | 1.0 GHz | setup +37.9 ps, hold +5.1 ps, every mode and corner | lane-flathold |
| Top timing (sign-off, top with lane views) | 1.0 GHz | setup +153.7 ps (FAB), +161.6 ps (SONET), +254.9 ps (shift); hold +6.6 ps at the fast corner in every mode. On top-coreflops setup +117.8 ps, hold +3.6 ps | top-sonetflops, top-coreflops |
| Flat timing across both levels | 1.0 GHz | setup +104.9 ps, hold +1.5 ps, every mode and corner. On top-coreflops hold -2.8 ps at the ring inputs to `u_station`, fast corner (missed) | top-sonetflops, top-coreflops, `make targets` |
| Throughput | 16 bytes per lane cycle per lane | 16.00 | `test=workload`, RTL |
| Lane latency | at most 10 lane cycles, equal in both modes | 8 in FAB and SONET | `make targets` on lane-flathold and top-sonetflops |
| Lane cells | about 21,000 | 18,857 synthesized, 19,189 routed (637 hold buffers) | lane-flathold |
| Top cells | about 17,000 | 29,457 synthesized, 44,493 routed (11,939 hold buffers from the tree stage and the ECO rounds; lanes and SRAMs apart) | top-sonetflops |
| `clk_lane` insertion and skew in the lane | 600 ps and 100 ps | 145.7 ps mean and 28.1 ps at the slow corner | lane-flathold |
| `clk_core` in FAB, every register, top and lanes | 350 ps, spread 80 ps | 406.9 ps at the latest register, spread 246.2 ps (missed after three attempts, review row F1). On top-coreflops 404.8 ps and 80.8 ps (both missed) | top-sonetflops, top-coreflops, `make targets` |
| `clk_sonet` in SONET, every register | 600 ps | 429.8 ps | top-sonetflops, `make targets` |
| Lane-clock insertion and skew from the top's pins | 600 ps and 100 ps | 397.7 ps (lane 3, FAB) and 30.6 ps | top-sonetflops, `make targets` |
| Clock-pin slew | 60 ps (ASAP7) | lane 51.3 ps, top 33.0 ps at the typical corner | lane-flathold, top-sonetflops |
| Port registers from the mean clock arrival | 5% of the period at sign-off (50 ps at 1 ns); 80% of it in the own flat check (40 ps at 1 ns, 128 ps at 3.215 ns, 400 ps at 10 ns) | sign-off: lane 12.9 ps, top 34.3 ps (`clk_ring`, against 500 ps); flat: lane 7.5 ps against 40 ps, top 29.3 ps against 40 ps (`clk_core`), `clk_sonet` 44.3 ps against 128 ps | lane-flathold, top-sonetflops, `make targets` |
| SLVT share | at most 35% of cells | lane 14.1%, top 6.0% | `make targets`, top-sonetflops |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.35% (VDD) and 0.29% (VSS), top 1.65%; together 2.00% and 1.94% | lane-flathold, top-sonetflops, `make targets` |
| Utilization | lane 52%, top 54% | lane 48.1% at floorplan and 49.3% routed, top strip 43.9% at floorplan and 47.8% routed | `make targets`, top-sonetflops |
| Die | square; lane at most 6,370 um2, top at most 79,900 um2 | lane 277.344 x 22.95 um (6,365 um2); top 282.528 x 282.42 um (79,792 um2) | lane-flathold, top-sonetflops |
| Channels between strips | at most 10 um | 3.0 um | top-sonetflops |
| Switch test | 100 changes, no phase under 500 ps, no counter or mark error | pass, shortest phase 500 ps | `make check-switch` on the routed netlists of lane-flathold and top-sonetflops |
| Switch test with routed delays | no phase under 500 ps | no phase shorter than the steady one; the steady low phase is 482.1 ps at lane 5, slow corner (missed) | `make check-switch-timing`, top-sonetflops |
| Lane input slew | 320 ps (the lane's input cells, now in its views) | 0 of 1,600 lane inputs over | `make check-lane-slew`, top-sonetflops |
| Coverage | 90% of lines and branches | pass | `signoff` coverage, top-sonetflops |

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
