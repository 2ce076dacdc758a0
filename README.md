# Cannock-PMON

Cannock-PMON is an eight-lane packet-over-SONET performance monitor for an OTN switch. Each lane
passes its 16-octet words from the framers to the fabric unchanged at a fixed latency of 8 lane
cycles, finds the PPP frames in them, checks each frame's FCS-32, classifies it, and marks the
word that closes a bad frame. One record per frame goes to the top level, which keeps 64-bit
frame counters and 46-bit octet counters per channel in 24 SRAMs and serves them, with the
configuration, over a daisy-chained register ring. The block is built in ASAP7 with
OpenROAD-flow-scripts as a top level (`pmon_top`) holding one hardened lane (`pmon_lane`)
placed eight times, at 1.0 GHz at the slow corner.

![Routed top level on the freeze outline, M3 to M6 (run top-ring)](runs/top_ring.png)

## Status

Release 1.0 is commit 4fefef7 (RTL frozen at c9ead74). Its figures come from the runs named
beside them (records in `runs/`): the lane from lane-ring and the top from top-ring. Both levels
are signed off on the outline fixed at RTL freeze. `signoff run` gives SIGNOFF PASS in fab, sonet
and shift at every corner for the lane and for the top, both recorded in `runs/signoff.csv`, and
the pending list is empty. `signoff run --release` passes at both levels. The later commits change
only the README, the records and the notes.

The release run was `make signoff` of commit 84e63bd in a clean clone with an empty build folder
(run top-ring-r2). It rebuilt the lane byte for byte and signed it off, built the top through two
ECO rounds, and the top's sign-off failed on one router short at lane 5's west edge (review row
L1). Commit 4fefef7 added a third ECO round. `make final-top` and `make signoff` then carried
that build on in the project's build folder, where every stage up to the second round found its
inputs unchanged, so the released top is the clean run's up to that round. A single clean run of
4fefef7 from the RTL has not been made.

- **Closed.**
  - Specification, interface note and design review (rows R1 to R12, S1 to S4, C1 to C12, F1 to F5,
    G1 to G16, H1 to H5, I1 to I5, J1 to J5, K1 to K8 and L1 to L5, with the rows still open
    marked so).
  - Reference model, full RTL of both levels, the twelve-run testbench, and coverage and mutants
    at both levels in CI.
  - Constraints per mode, scan insertion, the lane pin order note (generated, and checked in CI)
    and the integration notes.
  - The lane, routed on its freeze outline (277.344 x 22.95 um, 6,365 um2 against the limit of
    6,370 um2) with 573 hold buffers.
  - The top, routed on a die of 282.528 x 282.42 um (79,792 um2 against 79,900 um2). At sign-off it
    meets setup by 117.7 ps and hold by 8.1 ps in every mode and corner, has no slew or
    capacitance miss at any pin that carries a limit (the lane pins included), 37.7 ps of
    clock-pin slew against 60 ps, and passes routing, LVS, DRC and the IR drop (1.65%).
  - Review row J5, the slew at the lane ring inputs, is closed at its cause (record
    `runs/top_ring.rst`):
    - Each lane's ring output sits one north slot east of the ring input of the same bit, so the
      ring net to the next lane drops over the lane on M7. The ring nets' global route fell from
      74,802 to 15,682 um, and the top's wire from 345,862 to 298,248 um.
    - The lane's Liberty views carry `max_transition` on every pin and `max_capacitance` on every
      output, so the top's repair and sign-off see limits at the lane pins.
  - The ECO keeps nets held when a cell on them was only swapped to another threshold voltage
    (row J1), frees nets whose pins changed (row K5), and a third round mends the router
    violations that the second round's route can leave (row L1).
  - `make signoff` in the project's build folder gave SIGNOFF PASS at both levels. The scan flush
    of all 26 top and 3 lane chains, the four-state runs, the switch test (100 changes, shortest
    phase 500 ps), the routed clock switch test, the reset glitch test and the lane input slew
    check (0 of 1,600 lane inputs over 320 ps) pass on the final netlists. `make targets` misses
    6 of its 27 figures (listed under Open and in the table), so `make signoff` ends with an
    error. `make views` wrote the 22 hand-off files from the final databases, and the
    integration notes' clock tables come from top-ring and lane-ring.
  - CI (`bash .ci/run`, `make -j 4 ci`) passed in a clean clone with an empty HOME at 22bfd61 in
    16.9 minutes (and at d2406f0 in 16.1 minutes). The later commits change only the README, the
    records and the notes.
- **Open.**
  - The `clk_core` limits of review row F1 are missed, and by more than on top-eco2: 488.4 ps at
    the latest register against 350 ps (398.0 ps on top-eco2), and a spread of 319.6 ps against
    80 ps. The latest register is in `u_counter_unit2` (`fetch_address_octets[2]`), the unit
    whose scan links the tree stage could not mend for hold (run record of top-ring). We did not
    trace that branch. Only one of the three attempts that the closure asks for has been made on
    F1.
  - Flat hold misses by 15.1 ps at the fast corner (6.7 ps at the slow one) in FAB and shift, at
    the first stages of the lanes' record FIFO synchronizers, which the lane exempts as a crossing.
  - The top's port registers on `clk_sonet` lie 171.6 ps from the mean in flat timing.
  - The 500 ps phase limit of the switch test is met only as the steady phase (484.4 ps low at
    lane 5, slow corner).
  - The counter bit-26 mutant is caught only outside sign-off.
  - Review rows L2 to L5: the last ECO round does not stop on a router violation of its own, it
    repairs no timing, it rarely takes a clean second round over, and some ECO comments still
    assume two rounds. Rows J2 and J4 stand as well: each full route of the ECO still moves held
    nets, and the later rounds run no setup repair.
  - The lane's view obstruction ends exactly at its 1 um M6 edge band, where the top's router left
    shorts in two ECO rounds (row L1). The third round cleared the last one, but the cause is not
    fixed.
  - The top's own Liberty views carry no pin limits yet, unlike the lane's.
  - A single clean run of 4fefef7 from the RTL has not been made (see above).
  - The worst slacks of the top timed with the lane's views and of flat timing are compared in
    the integration notes, but not path by path.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane timing, slow corner | 1.0 GHz | setup +30.5 ps, hold +2.8 ps, every mode and corner | lane-ring |
| Top timing (sign-off, top with lane views) | 1.0 GHz | setup +117.7 ps (FAB, SONET), +244.5 ps (shift); hold +8.1 ps at the fast corner in every mode | top-ring |
| Flat timing across both levels | 1.0 GHz | setup +95.0 ps; hold -15.1 ps at the fast corner and -6.7 ps at the slow one in FAB and shift, at the first stages of the lanes' record FIFO synchronizers, which the lane exempts as a crossing (missed) | top-ring, `make targets` |
| Throughput | 16 bytes per lane cycle per lane | 16.00 | `test=workload`, RTL |
| Lane latency | at most 10 lane cycles, equal in both modes | 8 in FAB and SONET | `make targets` on lane-ring and top-ring |
| Lane cells | about 21,000 | 18,857 synthesized, 19,125 routed (573 hold buffers) | lane-ring |
| Top cells | about 17,000 | 29,457 synthesized, 46,809 routed (14,220 hold buffers; lanes and SRAMs apart) | top-ring |
| `clk_lane` insertion and skew in the lane | 600 ps and 100 ps | 139.0 ps mean and 32.8 ps at the slow corner | lane-ring |
| `clk_core` in FAB, every register, top and lanes | 350 ps, spread 80 ps | 488.4 ps at the latest register, spread 319.6 ps (missed, review row F1) | top-ring, `make targets` |
| `clk_sonet` in SONET, every register | 600 ps | 529.2 ps | top-ring, `make targets` |
| Lane-clock insertion and skew from the top's pins | 600 ps and 100 ps | 444.6 ps (lane 4, SONET) and 35.4 ps | top-ring, `make targets` |
| Clock-pin slew | 60 ps (ASAP7) | lane 56.2 ps, top 37.7 ps at the typical corner | lane-ring, top-ring |
| Port registers from the mean clock arrival | 30 ps (sign-off), 40 ps (own check, flat) | sign-off: lane 12.1 ps, top 18.5 ps; flat: lane 13.4 ps, top 171.6 ps (`clk_sonet` in SONET, missed) | lane-ring, top-ring, `make targets` |
| SLVT share | at most 35% of cells | lane 14.2%, top 5.7% | `make targets` |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.35% (VDD) and 0.29% (VSS), top 1.65%; together 2.00% and 1.94% | lane-ring, top-ring, `make targets` |
| Utilization | lane 52%, top 54% | lane 48.1% at floorplan and 49.2% routed, top strip 43.9% at floorplan and 48.0% routed | `make targets` |
| Die | square; lane at most 6,370 um2, top at most 79,900 um2 | lane 277.344 x 22.95 um (6,365 um2); top 282.528 x 282.42 um (79,792 um2) | lane-ring, top-ring |
| Channels between strips | at most 10 um | 3.0 um | top-ring |
| Switch test | 100 changes, no phase under 500 ps, no counter or mark error | pass, shortest phase 500 ps | `make check-switch` on the routed netlists of lane-ring and top-ring |
| Switch test with routed delays | no phase under 500 ps | no phase shorter than the steady one; the steady low phase is 484.4 ps at lane 5, slow corner (missed) | `make check-switch-timing`, top-ring |
| Lane input slew | 320 ps (the lane's input cells, now in its views) | 0 of 1,600 lane inputs over | `make check-lane-slew`, top-ring |
| Coverage | 90% of lines and branches | pass | `signoff` coverage, top-ring |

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
