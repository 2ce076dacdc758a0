# Cannock-PMON

Cannock-PMON is an eight-lane packet-over-SONET performance monitor for an OTN switch. Each lane
passes its 16-octet words from the framers to the fabric unchanged at a fixed latency of 8 lane
cycles, finds the PPP frames in them, checks each frame's FCS-32, classifies it, and marks the
word that closes a bad frame. One record per frame goes to the top level, which keeps 64-bit
frame counters and 46-bit octet counters per channel in 24 SRAMs and serves them, with the
configuration, over a daisy-chained register ring. The block is built in ASAP7 with
OpenROAD-flow-scripts as a top level (`pmon_top`) holding one hardened lane (`pmon_lane`)
placed eight times, at 1.0 GHz at the slow corner.

![Routed top level on the freeze outline, M3 to M6 (run top-twins)](runs/top_twins.png)

## Status

Release 1.1 is commit 8bb3755 (RTL frozen at c9ead74). Its figures come from the runs named
beside them (records in `runs/`): the lane from lane-ring and the top from top-twins. `signoff
run` gives SIGNOFF PASS in fab, sonet and shift at every corner for the lane and for the top,
both recorded in `runs/signoff.csv`, and the pending list is empty. `signoff run --release`
passes at both levels on the release databases. The design is still not
signed off against the closure's own clock limits: the `clk_core` figures of review row F1 miss
after the three attempts that the closure allows (408.7 ps at the latest register against 350 ps,
and a spread of 232.9 ps against 80 ps). The pending list cannot carry that item, since the
project may add only 'tool:' rows to it. The later commits change only the README, the records,
the notes, the cell count script and `runs/signoff.csv`. Release 1.0 was commit 4fefef7, with the
top of run top-ring.

The release run was `make signoff` in a clean clone with an empty build folder, first of commit
5e387ef (run top-twins-r1), which rebuilt the lane's database and netlist byte for byte
(lane-ring's) and was stopped in the top's first ECO round (review row M4). Commit 8bb3755
withdrew the change that caused it, and `make signoff` carried on in the same build folder (run
top-twins). The lane and the top's synthesis, floorplan and placement found their inputs
unchanged there, and every top stage from the clock tree on ran again. The top's first sign-off
failed only the record check, because setup slack had moved from the recorded +117.7 ps to
+78.5 ps, and `signoff run --record` on the same databases then gave SIGNOFF PASS (29 checks) and
wrote the new figures.

- **Closed.**
  - Specification, interface note and design review (rows R1 to R12, S1 to S4, C1 to C12, F1 to F5,
    G1 to G16, H1 to H5, I1 to I5, J1 to J5, K1 to K8, L1 to L5 and M1 to M10, with the rows
    still open marked so).
  - Reference model, full RTL of both levels, the twelve-run testbench, and coverage and mutants
    at both levels in CI.
  - Constraints per mode, scan insertion, the lane pin order note (generated, and checked in CI)
    and the integration notes.
  - The lane, routed on its freeze outline (277.344 x 22.95 um, 6,365 um2 against the limit of
    6,370 um2) with 573 hold buffers.
  - The top, routed on a die of 282.528 x 282.42 um (79,792 um2 against 79,900 um2). At sign-off it
    meets setup by 78.5 ps and hold by 9.4 ps in every mode and corner, has no slew or
    capacitance miss at any pin that carries a limit (the lane pins included), 34.6 ps of
    clock-pin slew against 60 ps, and passes routing, LVS, DRC and the IR drop (1.65%).
  - The top's clock tree (record `runs/top_twins.rst`, review rows M1 to M10):
    - Each SRAM clock buffer hangs on a twin of the level-2 tree buffer above it, so the tree's
      own nets no longer carry the SRAM buffers' long wires. The top's own `clk_core` registers
      span 313.6 to 397.3 ps flat, against 323.5 to 488.4 ps on top-ring.
    - The root buffers go back beside their trunk drivers after the tree builder moves them, which
      took the `clk_core` port net from about 36 to 26 ps at global route.
  - The ECO's third round decides before any repair whether the second round's route stands,
    and on top-twins it did (rows L4 and L5). The last round names any router violation that it
    leaves in a warning (row L2).
  - `make signoff` ran every own check on the final netlists. The scan flush of all 26 top and 3
    lane chains, the four-state runs, the switch test (100 changes, shortest phase 500 ps), the
    routed clock switch test, the reset glitch test and the lane input slew check (0 of 1,600
    lane inputs over 320 ps) pass. `make targets` misses 6 of its 27 figures (listed under Open
    and in the table), so `make signoff` ends with an error.
  - CI (`bash .ci/run`, `make -j 4 ci`) passed in a clean clone with an empty HOME at 5e387ef in
    17.9 minutes, and at 430f74d in 21.5 minutes beside the release's sign-off runs.
- **Open.**
  - Review row F1, after three attempts: `clk_core` reaches 408.7 ps at the latest register
    (lane 3's) against 350 ps, and the spread over every register is 232.9 ps against 80 ps.
    - The lane registers lie behind the port, trunk, spine, tap, mux gates and the lane's own
      tree of about 139 ps, so the structure cannot reach 350 ps.
    - The spread comes from the 16 clock mux flops, clocked at their gate at 175.8 to 190.5 ps
      (row F2). Over the other registers it is 95.1 ps.
  - Flat hold misses by 15.1 ps at the fast corner (6.7 ps at the slow one) in FAB and shift, at
    the first stages of the lanes' record FIFO synchronizers, which the lane exempts as a
    crossing. In SONET at the fast corner it misses by 9.2 ps from `ring_in_data[18]` to
    `u_station.chain_out_data[18]`, which sign-off times at +10.5 ps or more.
  - The top's port registers on `clk_sonet` lie 175.8 ps from the mean in flat timing.
  - The 500 ps phase limit of the switch test is met only as the steady phase (479.4 ps low at
    lane 5, slow corner).
  - The counter bit-26 mutant is caught only outside sign-off.
  - Rows J2 and J4 stand: each full route of the ECO still moves held nets, and the later rounds
    run no setup repair.
  - The lane's view obstruction on M6 ends exactly at its 1 um edge band, where the top's router
    left shorts on top-ring (row L1). The lane's own M6 routes lie at least 3.1 um from its
    edges, so the obstruction can be clipped. That changes the lane's views and rebuilds the
    top, so it waits for the next full run.
  - The `clk_core` trunk net's global route changes from run to run and moves every lane branch
    by up to 30 ps there (row M10).
  - The top's own Liberty views carry no pin limits yet, unlike the lane's.
  - A single uninterrupted clean run of 8bb3755 from the RTL has not been made (see above).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane timing, slow corner | 1.0 GHz | setup +30.5 ps, hold +2.8 ps, every mode and corner | lane-ring |
| Top timing (sign-off, top with lane views) | 1.0 GHz | setup +78.5 ps (FAB, SONET), +255.3 ps (shift); hold +9.4 ps at the fast corner in every mode | top-twins |
| Flat timing across both levels | 1.0 GHz | setup +72.9 ps; hold -15.1 ps at the fast corner and -6.7 ps at the slow one in FAB and shift, at the first stages of the lanes' record FIFO synchronizers, which the lane exempts as a crossing, and -9.2 ps in SONET at the fast corner at `ring_in_data[18]` (missed) | top-twins, `make targets` |
| Throughput | 16 bytes per lane cycle per lane | 16.00 | `test=workload`, RTL |
| Lane latency | at most 10 lane cycles, equal in both modes | 8 in FAB and SONET | `make targets` on lane-ring and top-twins |
| Lane cells | about 21,000 | 18,857 synthesized, 19,125 routed (573 hold buffers) | lane-ring |
| Top cells | about 17,000 | 29,457 synthesized, 45,332 routed (12,711 hold buffers from the tree stage and the first ECO round; lanes and SRAMs apart) | top-twins |
| `clk_lane` insertion and skew in the lane | 600 ps and 100 ps | 139.0 ps mean and 32.8 ps at the slow corner | lane-ring |
| `clk_core` in FAB, every register, top and lanes | 350 ps, spread 80 ps | 408.7 ps at the latest register, spread 232.9 ps (missed after three attempts, review row F1) | top-twins, `make targets` |
| `clk_sonet` in SONET, every register | 600 ps | 497.7 ps | top-twins, `make targets` |
| Lane-clock insertion and skew from the top's pins | 600 ps and 100 ps | 441.2 ps (lane 4, SONET) and 35.4 ps | top-twins, `make targets` |
| Clock-pin slew | 60 ps (ASAP7) | lane 56.2 ps, top 34.6 ps at the typical corner | lane-ring, top-twins |
| Port registers from the mean clock arrival | 30 ps (sign-off), 40 ps (own check, flat) | sign-off: lane 12.1 ps, top 26.8 ps; flat: lane 13.4 ps, top 175.8 ps (`clk_sonet` in SONET, missed) | lane-ring, top-twins, `make targets` |
| SLVT share | at most 35% of cells | lane 14.2%, top 5.9% | `make targets`, top-twins |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.35% (VDD) and 0.29% (VSS), top 1.65%; together 2.00% and 1.94% | lane-ring, top-twins, `make targets` |
| Utilization | lane 52%, top 54% | lane 48.1% at floorplan and 49.2% routed, top strip 43.9% at floorplan and 48.1% routed | `make targets`, top-twins |
| Die | square; lane at most 6,370 um2, top at most 79,900 um2 | lane 277.344 x 22.95 um (6,365 um2); top 282.528 x 282.42 um (79,792 um2) | lane-ring, top-twins |
| Channels between strips | at most 10 um | 3.0 um | top-twins |
| Switch test | 100 changes, no phase under 500 ps, no counter or mark error | pass, shortest phase 500 ps | `make check-switch` on the routed netlists of lane-ring and top-twins |
| Switch test with routed delays | no phase under 500 ps | no phase shorter than the steady one; the steady low phase is 479.4 ps at lane 5, slow corner (missed) | `make check-switch-timing`, top-twins |
| Lane input slew | 320 ps (the lane's input cells, now in its views) | 0 of 1,600 lane inputs over | `make check-lane-slew`, top-twins |
| Coverage | 90% of lines and branches | pass | `signoff` coverage, top-twins |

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
