# Cannock-PMON

Cannock-PMON is an eight-lane packet-over-SONET performance monitor for an OTN switch. Each lane
passes its 16-octet words from the framers to the fabric unchanged at a fixed latency of 8 lane
cycles, finds the PPP frames in them, checks each frame's FCS-32, classifies it, and marks the
word that closes a bad frame. One record per frame goes to the top level, which keeps 64-bit
frame counters and 46-bit octet counters per channel in 24 SRAMs and serves them, with the
configuration, over a daisy-chained register ring. The block is built in ASAP7 with
OpenROAD-flow-scripts as a top level (`pmon_top`) holding one hardened lane (`pmon_lane`)
placed eight times, at 1.0 GHz at the slow corner.

![Placed top level with its eight lanes](runs/top_place.png)

## Status

Figures come from the commits of the runs named beside them (the lane and top placement runs at 3fa9292) and the runs named beside them (records in `runs/`). The RTL
has not changed since f8224a9. Nothing is signed off yet, and the RTL is not frozen.

- **Closed.** Specification, interface, design review (R1 to R12, S1 to S4, C1 to C12), reference
  model, full RTL of both levels, the twelve-run testbench (all pass; coverage and mutants pass
  at both levels), constraints per mode, and both levels placed on a square die. The lane is
  routed and its sign-off run is OPEN with 25 checks passed and one pending row.
- **Open.** `pmon_lane:rtl:registers` (synthesis names unpacked-array bits by a flat index, so 236
  registers pair with the wrong RTL bit; every output is proved equal). The top is routed to GDS
  (run top-route-first) with no router violation and `drc` passing, but its clocks are not
  balanced on the routed trunk: `clk_core` reaches lane 7 186 ps after lane 0, setup misses by
  835.6 ps and hold by 138.5 ps. Eight top checks stand in `signoff/pending` (slack, clocks,
  electrical, routing shorts, ir, crossings, levels, record). Flat timing, the top's clock
  targets and the combined IR drop wait for a balanced top.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lane timing, slow corner | 1.0 GHz | setup +39.8 ps, hold +13.3 ps, every mode and corner | lane-routed, `signoff run` |
| Top timing, slow corner | 1.0 GHz | +56.1 ps at placement with ideal clocks; routed: setup -835.6 ps, hold -138.5 ps (open) | top-place-square, top-route-first |
| Throughput | 16 bytes per lane cycle per lane | 16.00 | `test=workload`, RTL |
| Lane latency | at most 10 lane cycles, equal in both modes | 8 in FAB and SONET | `make targets` on lane-routed |
| Lane cells | about 21,000 | 18,754 synthesized, 21,828 routed | lane-routed |
| Top cells | about 17,000 | 27,586 synthesized, 30,296 placed (lanes and SRAMs apart) | top-place-square |
| `clk_lane` insertion and skew in the lane | 600 ps and 100 ps (plan: 150 ps in the lane) | 139.8 ps and 27.9 ps | lane-routed |
| `clk_core` skew and insertion at the top | 80 ps and 350 ps | routed: 261 ps skew, 345.6 ps mean insertion (581.1 ps max), open | top-route-first |
| Lane-clock insertion from the top's pins | 600 ps | open | |
| SLVT share | at most 35% of cells | lane 15.4% | lane-routed |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.39% VDD, 0.29% VSS; top open | lane-routed |
| Utilization | lane 52%, top 54% | lane 51.3% at placement, 56.0% routed | lane-routed |
| Die | square | 274.32 x 274.32 um | top-place-square |
| Channels between strips | at most 10 um | 3.78 um | top-place-square |
| Switch test | 100 changes, no phase under 500 ps, no counter or mark error | pass, shortest phase 500 ps | `make check-switch` on the placed top and routed lane netlists |
| Coverage | 90% of lines and branches | 99.7% and 99.6% | `signoff --only coverage`, top |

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
