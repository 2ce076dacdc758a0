# Cannock-PMON

Cannock-PMON is an eight-lane packet-over-SONET performance monitor for an OTN switch. Each lane
passes its 16-octet words from the framers to the fabric unchanged at a fixed latency of 8 lane
cycles, finds the PPP frames in them, checks each frame's FCS-32, classifies it, and marks the
word that closes a bad frame. One record per frame goes to the top level, which keeps 64-bit
frame counters and 46-bit octet counters per channel in 24 SRAMs and serves them, with the
configuration, over a daisy-chained register ring. The block is built in ASAP7 with
OpenROAD-flow-scripts as a top level (`pmon_top`) holding one hardened lane (`pmon_lane`)
placed eight times, at 1.0 GHz at the slow corner.

![Routed top level with its eight lanes, M4 to M7](runs/top_spine.png)

## Status

The figures below come from the runs named beside them (records in `runs/`), made with the flow
at bddfa3e. The RTL is frozen at c9ead74, the last RTL change (packed arrays in the lane, so that
synthesis keeps register names). The lane is signed off. The top is routed and its sign-off run gives
SIGNOFF OPEN with 25 checks passed and five pending (`routing`, `slack`, `clocks`,
`electrical`, `record`).

- **Closed.** Specification, interface, design review (R1 to R12, S1 to S4, C1 to C12, F1 to F5
  with F1, F4 and F5 open), reference model, full RTL of both levels, the twelve-run testbench,
  coverage and mutants at both levels in CI, constraints per mode, and scan insertion. The lane
  is routed to GDS and `signoff run` gives SIGNOFF PASS in every mode and corner (run
  lane-signoff, recorded in `runs/signoff.csv`). The top is routed to GDS (run top-spine); its
  `drc`, `lvs`, `ir`, `crossings`, `rtl`, `equiv`, `gatesim`, `levels` and 17 other checks pass.
  The scan flush of every chain, the four-state runs and the switch test pass on the routed
  netlists of both levels. `make views` writes the hand-off views.
- **Open.** Five top checks stand in `signoff/pending`: slack (setup -20.0 ps on one counter-read
  path behind a 59 fF net, hold -34.9 ps on 161 endpoints in FAB and 866 in SONET, mostly SRAM inputs of counter unit
  7), clocks (clock-pin slew 97.3 ps against 60 ps), electrical (70 slew misses), routing (2 M6
  shorts at lane 7's east edge) and record. The flow repairs nothing after global routing,
  because repair on CUGR's routes failed, and has no ECO stage yet. The mean `clk_core`
  insertion of the top's registers is 376.2 ps, over the 350 ps limit (review row F1). The
  project's own target checks (`make targets`) miss six figures on this database: flat setup
  and hold, `clk_core` skew (311.6 ps) and insertion (478.7 ps), the 330 ps insertion plan, and
  the top's port registers (188.2 ps from the mean on `clk_sonet`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane timing, slow corner | 1.0 GHz | setup +45.0 ps, hold +15.4 ps, every mode and corner | lane-signoff |
| Top timing, slow corner | 1.0 GHz | setup -20.0 ps (one endpoint), hold -34.9 ps at the fast corner (open) | top-spine |
| Throughput | 16 bytes per lane cycle per lane | 16.00 | `test=workload`, RTL |
| Lane latency | at most 10 lane cycles, equal in both modes | 8 in FAB and SONET | `make targets` on lane-signoff |
| Lane cells | about 21,000 | 18,857 synthesized, 21,763 routed | lane-signoff |
| Top cells | about 17,000 | 29,457 synthesized, 45,829 routed (lanes and SRAMs apart) | top-spine |
| `clk_lane` insertion and skew in the lane | 600 ps and 100 ps (plan: 150 ps in the lane) | 150.7 ps and 24.5 ps | lane-signoff |
| `clk_core` insertion and skew at the top | 350 ps and 80 ps | 376.2 ps mean over the top's registers; flat, 478.7 ps at the latest register and 311.6 ps of skew (open) | top-spine, `make targets` |
| Lane-clock insertion from the top's pins | 600 ps | 426.0 ps (lane 5, SONET) | top-spine, `make targets` |
| Flat timing across both levels | 1.0 GHz | setup -20.0 ps, hold -34.9 ps (open) | top-spine, `make targets` |
| Clock-pin slew | 60 ps (ASAP7) | lane 52.4 ps, top 97.3 ps (open) | lane-signoff, top-spine |
| Port registers from the mean clock arrival | 30 ps (sign-off), 40 ps (own check, flat) | sign-off: lane 11.2 ps, top 21.5 ps; flat: lane 12.5 ps, top 188.2 ps (`clk_sonet`, open) | lane-signoff, top-spine, `make targets` |
| SLVT share | at most 35% of cells | lane 12.5%, top 5.8% | `make targets` on lane-signoff and top-spine |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.39%, top 1.72%, together 2.07% (VDD) and 2.04% (VSS) | lane-signoff, top-spine, `make targets` |
| Utilization | lane 52%, top 54% | lane 51.4% at floorplan and 55.9% routed, top strip 50.9% at floorplan and 56.3% routed | `make targets` on lane-signoff and top-spine |
| Die | square | 274.32 x 274.32 um | top-spine |
| Channels between strips | at most 10 um | 3.78 um | top-spine |
| Switch test | 100 changes, no phase under 500 ps, no counter or mark error | pass, shortest phase 500 ps | `make check-switch` on the routed netlists of top-spine and lane-signoff |
| Coverage | 90% of lines and branches | 99.7% and 99.6% | `signoff` coverage, top-spine |

The SRAM figures rest on the kit's typical-only Liberty of the register files, with a 10%
derate, so every top figure that includes an SRAM path is an estimate.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (the plan, with clocking, resets and floorplan), interface, floorplan, pin order, design review |
| `rtl/` | SystemVerilog: `pmon_pkg`, `lane/`, `top/`, `common/` wrappers, `models/` of the SRAMs |
| `model/`, `tests/cases/` | reference model and the test cases it generates |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC per level and mode (`fab`, `sonet`, `shift`) and the flow SDCs |
| `flow/` | ORFS configuration and Tcl hooks per level, scan scripts, CI and sign-off make files |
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
| `make ci` | the test command: model tests, lock, design and bench at both levels, the lane through placement with its checks, the top's early sign-off |
| `make place-lane`, `make place-top` | each level through placement |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on the lane and the top, and the project's own checks |
| `bash .ci/run` | what CI runs: installs what is missing and calls `make ci` |
| `make views` | the hand-off views of both levels into `build/views` |

`make views` builds the lane's LEF and Liberty with `make abstract-lane` and then collects GDS,
netlist, SPEF, mode SDCs and a generated pin order of the lane, and GDS, netlist, SPEF and mode
SDCs of the top. Both levels must be routed to GDS first. The run fails if any input or view is
missing or empty, and a failed run leaves no `build/views` behind. A README in the folder lists
what each level hands off. To collect the views of other runs, give `LANE_RESULTS`, `LANE_VIEWS`
and `TOP_RESULTS` on the command line with `-o abstract-lane`.
