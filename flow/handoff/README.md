# Hand-off views

`pmon_top` holds eight placements of the hardened `pmon_lane` and 24 register-file SRAMs. The
lane goes out as a hard macro with its abstract, timing models and pin order, so that it can be
placed and timed on its own. The top goes out the same way, as the block that the chip places,
with its abstract and timing models beside its finished layout, netlist and parasitics.

`make views` writes this folder from the routed results of both levels. It fails when any input
or view is missing or empty.

## Lane

| View | File | Written by |
|---|---|---|
| Layout | `pmon_lane.gds` | the lane flow, final stage |
| Abstract | `pmon_lane.lef` | `make abstract-lane` |
| Timing models | `pmon_lane_slow.lib`, `pmon_lane_typical.lib`, `pmon_lane_fast.lib` | `make abstract-lane`, one session per corner |
| Netlist | `pmon_lane.v` | the lane flow, final stage |
| Parasitics | `pmon_lane.spef` | the lane flow, final stage |
| Constraints | `pmon_lane_fab.sdc`, `pmon_lane_sonet.sdc`, `pmon_lane_shift.sdc` | copied from the lane's mode constraints |
| Pin order | `pmon_lane_pin_order.txt` | `flow/handoff/pin_order.tcl` on the routed lane |

The timing models are written from the lane's flow constraints with `set_driving_cell` removed.

The pin order has one line per signal pin with its edge, its order along that edge, the centre
of the pin shape in um, its layer and its width along the edge. `make pin-order` writes the
lane pin order note from the same list. The order counts placed pins from 0, from the south on the
west and east edges and from the west on the north edge. The two empty west slots are not
counted, so `in_data[64]` has order 69 on the west edge and `out_data[64]` order 71 on the east
edge, at the same height. The supply pins are straps across the lane and appear in the LEF
only.

## Top

| View | File | Written by |
|---|---|---|
| Layout | `pmon_top.gds` | the top flow, final stage, with the lane's layout merged |
| Abstract | `pmon_top.lef` | `make abstract-top` |
| Timing models | `pmon_top_slow.lib`, `pmon_top_typical.lib`, `pmon_top_fast.lib` | `make abstract-top`, one session per corner |
| Netlist | `pmon_top.v` | the top flow, final stage |
| Parasitics | `pmon_top.spef` | the top flow, final stage |
| Constraints | `pmon_top_fab.sdc`, `pmon_top_sonet.sdc`, `pmon_top_shift.sdc` | copied from the top's mode constraints |

The kit has no layout for the register files, so their cells are empty in `pmon_top.gds`.

The top's timing models are written from the final stage's constraints, which carry the port
budgets resolved against their reference registers, with `set_driving_cell` removed. They model
both mux branches of every lane clock live, as the flow does, so each lane data port has arcs to
`clk_core` and to `clk_sonet`. The supply pins are the M7 straps across the die.

## Notes for both levels

- Every level has one SPEF for all corners. The sign-off extraction gives the same parasitics at
  SS, TT and FF as the flow's extraction, because the kit's extraction rules hold one process
  corner.
- The mode constraints source `sdc.tcl` of the installed `signoff` command for the mean clock
  arrivals. They can only be read where that command is installed.
- The netlists name the lane and the register files as cells, so the top is timed with the lane
  netlist or its timing models and with the kit's register-file Liberty.
