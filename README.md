# Cannock-PMON

Cannock-PMON is an eight-lane packet-over-SONET performance monitor for an OTN switch. Each lane
passes its 16-octet words from the framers to the fabric unchanged at a fixed latency of 8 lane
cycles, finds the PPP frames in them, checks each frame's FCS-32, classifies it, and marks the
word that closes a bad frame. One record per frame goes to the top level, which keeps 64-bit
frame counters and 46-bit octet counters per channel in 24 SRAMs and serves them, with the
configuration, over a daisy-chained register ring. The block is built in ASAP7 with
OpenROAD-flow-scripts as a top level (`pmon_top`) holding one hardened lane (`pmon_lane`)
placed eight times, at 1.0 GHz at the slow corner.

![Routed top level on the freeze outline, M3 to M6 (run top-leafvt)](runs/top_leafvt.png)

## Status

Release 1.4 is commit a5cdc9a (RTL frozen at c9ead74). Its figures come from run top-leafvt at
the top and lane-flathold in the lane (records in `runs/`), and they are the state of the flow at
the head of this branch. The commits after a5cdc9a change only the README, the records and the
notes. The build began as one `make signoff` of 4d72d7b in a clean clone with an empty build
folder, which we stopped in the top's first ECO round when the router had taken the `clk_sonet`
trunk round the die's edge (run top-leafvt-1). `make signoff` of a5cdc9a then carried on in that
folder. The lane, rebuilt byte for byte as lane-flathold, and the top's stages up to the tree stage
were kept, because their inputs are the same at both commits, and the top ran again from global
routing onwards. No single uninterrupted clean run of a5cdc9a was made. Release 1.3 was commit
cad7411 (top-sonetflops), release 1.2 commit abf3055 (top-flathold), release 1.1 commit 8bb3755
(top-twins) and release 1.0 commit 4fefef7 (top-ring).

- The lane gives SIGNOFF PASS in fab, sonet and shift at every corner (28 checks).
- The top gives SIGNOFF PASS in fab, sonet and shift at every corner (30 checks), the record check
  included, since its figures lie within 2% of those recorded for top-coreflops. Setup is met by
  127.7 ps and hold by 0.6 ps (an SRAM read address in counter unit 0, fast corner).
- `make targets` meets 25 of its 27 figures. The two misses are the `clk_core` insertion of review
  row F1 (415.8 ps at the latest register against 350 ps, counted once for the top's own
  registers and once over every register). The spread over every `clk_core` register is 72.6 ps
  against 80 ps, and flat timing meets setup and hold in every mode and corner (+104.9 ps and
  +0.6 ps).
- `signoff run --release` passes at both levels on the same databases (30 checks at the top, 28 in
  the lane), each run from a checkout of a5cdc9a with an output folder of its own.
- `make signoff` ran every own check on the final netlists. The scan flush of all 26 top and 3
  lane chains, the four-state runs, the switch test (100 changes, shortest phase 500 ps), the
  switch test with routed delays, the reset glitch test and the lane input slew check (0 of
  1,600 inputs over 320 ps) pass. `make signoff` ends with an error, because `make targets` misses
  the two F1 figures.

Three changes since release 1.3 gave this result (design review, rows Q1 to Q10, W1 to W9 and
T1 to T9).

- The 16 core-side clock mux flops are padded at the fast corner to 25 ps ahead of the lanes'
  registers, with SLVT pads, and the flops are SLVT (commits 672d996 and b825c28, run
  top-coreflops). The `clk_core` spread over every register fell from 246.2 ps to 80.8 ps.
- The vt stage first slows the leaf buffers of the top's earliest `clk_core` registers by a step
  of threshold voltage each (commits f11d844 and 4d72d7b). On top-coreflops' database it took
  the top's registers from 80.8 ps to 68.6 ps of spread. On top-leafvt the top's registers
  already lay within 70 ps of the latest, so it slowed none.
- After global routing the three clock trunk nets get straight guides (commit a5cdc9a), which
  the detailed router follows. An ECO round that frees a trunk would route it with plain CUGR
  again (row T5), which did not happen on top-leafvt. The flow's ring input allowance for hold
  is 60 ps, derived from the flat reference register (commit 4d72d7b), and flat hold at the ring
  inputs, -2.8 ps on top-coreflops, is no longer among the worst paths.

- **Closed** (release 1.4 unless a run is named).
  - Specification, interface note and design review (rows R1 to R12, S1 to S4, C1 to C12, F1 to F5,
    G1 to G16, H1 to H5, I1 to I5, J1 to J5, K1 to K8, L1 to L5, M1 to M10, N1 to N7, P1 to P5,
    Q1 to Q10, V1, W1 to W9 and T1 to T9, with the rows still open marked so).
  - Reference model, full RTL of both levels, the twelve-run testbench, and coverage and mutants
    at both levels in CI.
  - Constraints per mode, scan insertion, the lane pin order note (generated, and checked in CI)
    and the integration notes.
  - The lane, routed on its freeze outline (277.344 x 22.95 um, 6,365 um2 against the limit of
    6,370 um2) with 637 hold buffers.
  - The top, routed on a die of 282.528 x 282.42 um (79,792 um2 against 79,900 um2). At sign-off it
    meets setup by 127.7 ps and hold by 0.6 ps in every mode and corner, has no slew or
    capacitance miss at any pin that carries a limit (the lane pins included), 40.0 ps of
    clock-pin slew against 60 ps, and passes routing, LVS, DRC and the IR drop (1.65%).
  - The `clk_core` spread over every register, 72.6 ps flat against 80 ps (246.2 ps on release
    1.3, 80.8 ps on top-coreflops).
  - The top's port registers lie within 27.5 ps of the mean arrival on `clk_core` (against 40 ps)
    and 42.5 ps on `clk_sonet` (against 128 ps) in flat timing.
  - Flat timing over both levels meets setup and hold in every mode and corner (+104.9 ps and
    +0.6 ps).
  - `make views` wrote the 22 hand-off files from the same build. The integration notes' clock
    tables, drop figures and the comparison of views against flat timing come from top-leafvt and
    lane-flathold.
  - CI (`bash .ci/run`, `make -j 4 ci`) passed in a clean clone with an empty HOME at ee42ae7
    and at da87ab5, which carry the flow of release 1.4. The later commits change only the notes
    and the README.
- **Open.**
  - Review row F1, after three attempts: `clk_core` reaches 415.8 ps at the latest register (counter
    unit 7's) against 350 ps (406.9 ps on release 1.3, 404.8 ps on top-coreflops).
    - The lane registers lie behind the port, trunk, spine, tap, mux gates and the lane's own
      tree of about 146 ps, and the top's own registers are balanced to the same insertion, so the
      structure cannot reach 350 ps. The pending list cannot carry that item, since the project
      may add only 'tool:' rows to it.
    - The first attempt, double-width lane trunks, never took effect, because the rule that asks
      for them is written so that the tool reads each entry as a layer range (row T2). The same
      holds for the top's trunk and spine nets, so every run so far has default-width trunks.
  - Row T1: the three trunk guides share one M7 column, and the router put the trunks of three
    asynchronous clocks on adjacent tracks for about 125 um. The `clk_sonet` trunk's capacitance is
    mostly coupling to the other two, the `clk_ring` trunk is about 25 ps slower than a straight
    route of its own, and sign-off grounds the coupling, so crosstalk between these clocks is in
    no figure. Rows T3 to T6 list smaller weaknesses of the trunk guides and the ECO.
  - Hold is met by only 0.6 ps at sign-off and flat, at the fast corner (an SRAM read address,
    whose hold figure rests on the typical-only register file view with a 10% derate).
  - Until release 1.2 the own port register check held every clock to 40 ps, the window at 1 ns,
    where the plan gives 80% of sign-off's window of 5% of the period. Against 40 ps the lane
    registers on `clk_ring` (80.4 ps flat on top-flathold, 10 ns period) also missed, which the
    README did not list. The check now takes each clock's period from the timing session.
  - The 500 ps phase limit of the switch test is met only as the steady phase (482.1 ps low at lane 1, slow corner).
    At 1 GHz both phases reach 500 ps only with equal rise and fall delays from the pin.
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
    of the top's tree, not the late one (row W5).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane timing, slow corner | 1.0 GHz | setup +37.9 ps, hold +5.1 ps, every mode and corner | lane-flathold |
| Top timing (sign-off, top with lane views) | 1.0 GHz | setup +127.7 ps (FAB), +159.5 ps (SONET), +212.3 ps (shift); hold +0.6 ps at the fast corner in every mode | top-leafvt |
| Flat timing across both levels | 1.0 GHz | setup +104.9 ps, hold +0.6 ps, every mode and corner | top-leafvt, `make targets` |
| Throughput | 16 bytes per lane cycle per lane | 16.00 | `test=workload`, RTL |
| Lane latency | at most 10 lane cycles, equal in both modes | 8 in FAB and SONET | `make targets` on lane-flathold and top-leafvt |
| Lane cells | about 21,000 | 18,857 synthesized, 19,189 routed (637 hold buffers) | lane-flathold |
| Top cells | about 17,000 | 29,457 synthesized, 44,528 routed (11,841 hold buffers from the tree stage and the ECO rounds; lanes and SRAMs apart) | top-leafvt |
| `clk_lane` insertion and skew in the lane | 600 ps and 100 ps | 145.7 ps mean and 28.1 ps at the slow corner | lane-flathold |
| `clk_core` in FAB, every register, top and lanes | 350 ps, spread 80 ps | 415.8 ps at the latest register (missed after three attempts, review row F1), spread 72.6 ps | top-leafvt, `make targets` |
| `clk_sonet` in SONET, every register | 600 ps | 453.1 ps | top-leafvt, `make targets` |
| Lane-clock insertion and skew from the top's pins | 600 ps and 100 ps | 419.7 ps (lane 4, SONET) and 30.6 ps | top-leafvt, `make targets` |
| Clock-pin slew | 60 ps (ASAP7) | lane 51.3 ps, top 40.0 ps | lane-flathold, top-leafvt |
| Port registers from the mean clock arrival | 5% of the period at sign-off (50 ps at 1 ns); 80% of it in the own flat check (40 ps at 1 ns, 128 ps at 3.215 ns, 400 ps at 10 ns) | sign-off: lane 12.9 ps, top 38.1 ps (`clk_ring`, against 500 ps) and 11.8 ps (`clk_core`, against 50 ps); flat: lane 7.5 ps against 40 ps, top 27.5 ps against 40 ps (`clk_core`), `clk_sonet` 42.5 ps against 128 ps | lane-flathold, top-leafvt, `make targets` |
| SLVT share | at most 35% of cells | lane 14.1%, top 6.3% | `make targets`, top-leafvt |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.35% (VDD) and 0.29% (VSS), top 1.65%; together 2.00% and 1.94% | lane-flathold, top-leafvt, `make targets` |
| Utilization | lane 52%, top 54% | lane 48.1% at floorplan and 49.3% routed, top strip 43.9% at floorplan and 47.9% routed | `make targets`, top-leafvt |
| Die | square; lane at most 6,370 um2, top at most 79,900 um2 | lane 277.344 x 22.95 um (6,365 um2); top 282.528 x 282.42 um (79,792 um2) | lane-flathold, top-leafvt |
| Channels between strips | at most 10 um | 3.0 um | top-leafvt |
| Switch test | 100 changes, no phase under 500 ps, no counter or mark error | pass, shortest phase 500 ps | `make check-switch` on the routed netlists of lane-flathold and top-leafvt |
| Switch test with routed delays | no phase under 500 ps | no phase shorter than the steady one; the steady low phase is 482.1 ps at lane 1, slow corner (missed) | `make check-switch-timing`, top-leafvt |
| Lane input slew | 320 ps (the lane's input cells, now in its views) | 0 of 1,600 lane inputs over | `make check-lane-slew`, top-leafvt |
| Coverage | 90% of lines and branches | pass | `signoff` coverage, top-leafvt |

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
