# Cannock-PMON

Cannock-PMON is an eight-lane packet-over-SONET performance monitor for an OTN switch. Each lane
passes its 16-octet words from the framers to the fabric unchanged at a fixed latency of 8 lane
cycles, finds the PPP frames in them, checks each frame's FCS-32, classifies it, and marks the
word that closes a bad frame. One record per frame goes to the top level, which keeps 64-bit
frame counters and 46-bit octet counters per channel in 24 SRAMs and serves them, with the
configuration, over a daisy-chained register ring. The block is built in ASAP7 with
OpenROAD-flow-scripts as a top level (`pmon_top`) holding one hardened lane (`pmon_lane`)
placed eight times, at 1.0 GHz at the slow corner.

![Routed top level on the freeze outline, M3 to M6 (run top-eco2)](runs/top_release.png)

## Status

The figures below come from the runs named beside them (records in `runs/`). The lane is from
lane-band (lane flow at 1211be9) and the top from top-eco2 (flow at ce1001b).
The RTL is frozen at c9ead74. Both levels are signed off on the outline fixed at RTL freeze:
`signoff run` gives SIGNOFF PASS in fab, sonet and shift at every corner for the lane and for the
top, both recorded in `runs/signoff.csv`, and the pending list is empty. `make signoff` in a
clean clone (run top-release, flow of ce1001b) rebuilt both levels to the same databases. Its final
lane and top databases are byte for byte those of lane-band and top-eco2, its sign-off figures
equal theirs, and it gives SIGNOFF PASS at both levels. `signoff run --release`, run on the same
databases in the project's build folder, passes at both levels.

Release 1.0 is not declared, because 96 lane ring inputs see up to 3.0 ns of slew, which sign-off
cannot see through the lane's view (review row J5, below).

- **Closed.**
  - Specification, interface note and design review (rows R1 to R12, S1 to S4, C1 to C12, F1 to F5,
    G1 to G16, H1 to H5, I1 to I5 and J1 to J5, with the rows still open marked so).
  - Reference model, full RTL of both levels, the twelve-run testbench, and coverage and mutants
    at both levels in CI.
  - Constraints per mode, scan insertion, the lane pin order note (generated, and checked in CI)
    and the integration notes.
  - The lane, routed on its freeze outline (277.344 x 22.95 um, 6,365 um2 against the limit of
    6,370 um2) with 586 hold buffers.
  - The top, routed on a die of 282.528 x 282.42 um (79,792 um2 against 79,900 um2). At sign-off it
    meets setup by 58.4 ps and hold by 11.9 ps in every mode and corner, has no slew miss at any
    pin that carries a limit, 50.1 ps of clock-pin slew against 60 ps, and passes routing, LVS, DRC
    and the IR drop (1.77%).
  - What closed the top in this pass, each at its cause (records `runs/top_split.rst`):
    - The tree stage splits every clock leaf whose registers lie on both sides of a lane.
    - The ECO reads the extraction again after each repair pass. A net whose driver it only
      swapped was judged before on a placement estimate, which missed most of its coupling.
    - A second ECO round mends the slew that the first round's route can still add. The net that
      called for it had lost its guides to an in-place swap of one load (review row J1).
  - The scan flush of all 26 top and 3 lane chains, the four-state runs, the switch test, the
    routed clock switch test and the reset glitch test run in `make signoff` on the final
    netlists, and all of them pass in top-release. `make targets` misses 6 of its 27 figures
    (listed under Open and in the table), so `make signoff` ends with an error. `make views` wrote
    the 22 hand-off files, the top's LEF and Liberty among them. The lane slew check below was
    added after top-release, so that run does not include it.
  - CI (`bash .ci/run`, `make -j 4 ci`) passed in a clean clone with an empty HOME at 633b418 in
    15.1 minutes. The later commits change only the README, the records and the notes.
- **Open.**
  - Review row J5 (blocking). Each lane's ring outputs drive the next lane's ring inputs across
    that lane on M7, in the lanes' pin column, and the router takes some of these nets about 1 mm
    round. `make check-lane-slew` finds 96 of 1,600 lane inputs over 320 ps at the slow corner,
    3,022.5 ps at worst (`u_lane5/ring_in_addr[3]`). The lane's written Liberty gives its pins no
    slew or capacitance limit, so neither the flow's repair nor sign-off sees them. The fix (the
    limits in the lane's views, and a route for the ring nets clear of the pin column) rebuilds
    the top from synthesis.
  - The `clk_core` limits of review row F1 are missed: 398.0 ps at the latest register against
    350 ps, and a spread of 244.9 ps against 80 ps. The spread comes from the 16 clock-mux flops,
    which are clocked at their gate 160 to 180 ps ahead of the lane registers, because padding
    them to the lanes left no gating setup (row F2). Without them the spread is 66.0 ps. Only
    one of the three attempts that the closure asks for has been made. The remaining levers are a
    one-gate mux (an RTL change) and a faster lane tree (a rebuild of both levels).
  - Flat hold misses by 16.5 ps at the fast corner in FAB and shift, at the first stages of the
    lanes' record FIFO synchronizers, which the lane exempts as a crossing.
  - The top's port registers on `clk_sonet` lie 178.6 ps from the mean in flat timing.
  - The 500 ps phase limit of the switch test is met only as the steady phase.
  - The counter bit-26 mutant is caught only outside sign-off.
  - Review rows J1 to J4 are not fixed. The ECO frees a net when one of its cells is only swapped
    in place, no stage stops on a slew miss before sign-off, the threshold-voltage stage counts
    lane instances among its slew drivers, and the second ECO round runs no setup repair.
  - The worst slacks of the top timed with the lane's views and of flat timing are compared in
    the integration notes, but not path by path.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane timing, slow corner | 1.0 GHz | setup +48.8 ps, hold +7.2 ps, every mode and corner | lane-band |
| Top timing (sign-off, top with lane views) | 1.0 GHz | setup +58.4 ps (FAB, SONET), +285.6 ps (shift); hold +11.9 ps at the fast corner in every mode | top-eco2 |
| Flat timing across both levels | 1.0 GHz | setup +52.0 ps; hold -16.5 ps at the fast corner in FAB and shift, at the first stages of the lanes' record FIFO synchronizers, which the lane exempts as a crossing (missed) | top-eco2, `make targets` |
| Throughput | 16 bytes per lane cycle per lane | 16.00 | `test=workload`, RTL |
| Lane latency | at most 10 lane cycles, equal in both modes | 8 in FAB and SONET | `make targets` on lane-band and top-eco2 |
| Lane cells | about 21,000 | 18,857 synthesized, 19,086 routed (586 hold buffers) | lane-band |
| Top cells | about 17,000 | 29,457 synthesized, 43,576 routed (11,056 hold buffers; lanes and SRAMs apart) | top-eco2 |
| `clk_lane` insertion and skew in the lane | 600 ps and 100 ps | 143.4 ps and 21.5 ps | lane-band |
| `clk_core` in FAB, every register, top and lanes | 350 ps, spread 80 ps | 398.0 ps at the latest register, spread 244.9 ps (missed, review row F1) | top-eco2, `make targets` |
| `clk_sonet` in SONET, every register | 600 ps | 479.3 ps | top-eco2, `make targets` |
| Lane-clock insertion and skew from the top's pins | 600 ps and 100 ps | 426.0 ps (lane 4, SONET) and 23.1 ps | top-eco2, `make targets` |
| Clock-pin slew | 60 ps (ASAP7) | lane 49.2 ps, top 50.1 ps at the typical corner | lane-band, top-eco2 |
| Port registers from the mean clock arrival | 30 ps (sign-off), 40 ps (own check, flat) | sign-off: lane 11.9 ps, top 23.1 ps; flat: lane 13.2 ps, top 178.6 ps (`clk_sonet` in SONET, missed) | lane-band, top-eco2, `make targets` |
| SLVT share | at most 35% of cells | lane 14.2%, top 6.1% | `make targets` |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.39% (VDD) and 0.31% (VSS), top 1.64% and 1.77%; together 2.03% and 2.09% | lane-band, top-eco2, `make targets` |
| Utilization | lane 52%, top 54% | lane 48.1% at floorplan and 49.2% routed, top strip 43.9% at floorplan and 47.4% routed | `make targets` |
| Die | square; lane at most 6,370 um2, top at most 79,900 um2 | lane 277.344 x 22.95 um (6,365 um2); top 282.528 x 282.42 um (79,792 um2) | lane-band, top-eco2 |
| Channels between strips | at most 10 um | 3.0 um | top-eco2 |
| Switch test | 100 changes, no phase under 500 ps, no counter or mark error | pass, shortest phase 500 ps | `make check-switch` on the routed netlists of lane-band and top-release |
| Switch test with routed delays | no phase under 500 ps | no phase shorter than the steady one; the steady low phase is 482.5 ps at lanes 0 and 3, slow corner (missed) | `make check-switch-timing`, top-release |
| Lane input slew | 320 ps (the lane's input cells) | 96 of 1,600 lane inputs over, 3,022.5 ps worst (missed, review row J5) | `make check-lane-slew`, top-eco2 |
| Coverage | 90% of lines and branches | pass | `signoff` coverage, top-eco2 |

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
| `make signoff` | every level from a clean checkout to GDS (the top's two ECO rounds and its threshold-voltage rounds included), `signoff run` on the lane and the top, and the project's own checks |
| `bash .ci/run` | what CI runs: installs what is missing and calls `make -j 4 ci` |
| `make views` | the hand-off views of both levels into `build/views` |
| `make abstract-top` | the top's abstract and its Liberty for each corner, one session a corner |
| `make pin-order`, `make pin-order-check` | write the lane pin order note from the routed lane, or check that it matches |
| `make hold-margin` | lane-internal hold slack alone against the top timed flat |
| `make check-lane-slew` | slew at the lane inputs of the routed top against the lane's 320 ps, which its view does not carry |
| `make integration-clocks INTEGRATION_TOP_RUN=... INTEGRATION_LANE_RUN=...` | the measured clock tables of the integration notes |

`make views` builds the LEF and Liberty of both levels with `make abstract-lane` and
`make abstract-top` (one session a corner, from constraints without a driving cell) and then
collects GDS, netlist, SPEF, mode SDCs and a generated pin order of the lane, and GDS, netlist,
SPEF and mode SDCs of the top. Both
levels must be routed to GDS first. The run fails if any input or view is missing or empty, and a
failed run leaves no `build/views` behind. A README in the folder lists what each level hands
off. To collect the views of other runs, give `LANE_RESULTS`, `LANE_VIEWS` and `TOP_RESULTS` on
the command line with `-o abstract-lane -o abstract-top`.
