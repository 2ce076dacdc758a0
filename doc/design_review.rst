Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it and reported the faults that they could show. A second reading of the plan
brought four more cases (S1 to S4), which changed the reset synchronizers, the
SONET reset, clock switching and the configuration copy. That change was
reviewed the same way (rows C1 onwards), and so was the floorplan change after the
first routed top, which spread the lane's north pins, moved the clock trunks onto
a spine and emptied the rows on the lane edges (rows F1 onwards), and the change that came with
the freeze outline, which gave the SRAMs their own clock buffers, balanced ``clk_sonet`` at the
fast corner and added the ECO stage (rows G1 onwards). Rows G13 to G16 are failing cases that
the runs on the lane-band lane showed, and the change that answered them (the lane's hold margin
and M6 edge bands, the SRAM grid, clock routes held through the ECO and the threshold-voltage
stage) was reviewed the same way (rows H1 onwards), and so were the split of clock leaves that
straddle a lane and the ECO's extraction read after each repair pass (rows I1 onwards), and the
second ECO round that followed (rows J1 onwards), and the pairing of the lane's ring pins with
the pin limits in the lane's views and the ECO changes that came with them (rows K1 onwards), and
the third ECO round that top-ring's router short called for (rows L1 onwards), and the change of
the top's clock tree and ECO rounds that followed (SRAM clock twins, root buffers beside their
trunks, a route allowance in the balance, the take-over and warning of the last round), whose
fresh review gave rows M1 to M9. Row M10 came from the trials of that change. The flow-only
hold requirements at the lane's record FIFO first stages and the top's ring inputs, the lane
view's M6 obstruction clipped to the lane's own routes and the pin limits of the top's views were
reviewed the same way (rows N1 to N7), and so was the balance of the SONET clock mux flops to the
lanes' registers that followed release 1.2 (rows P1 to P5). After release 1.3 the core side's mux
flops were padded towards the other ``clk_core`` registers. The first form of that change was
reviewed (rows Q1 to Q4), and the form that answered it was reviewed again (rows Q5 onwards).
Row V1 traces the difference between the top timed with the lane's views and flat timing.
After top-coreflops the vt stage began to slow the leaf buffers of the top's earliest ``clk_core``
registers, and the flow's ring input allowance grew. A fresh review of that change gave rows W1
to W9. The straight guides for the clock trunk nets that followed run top-leafvt-1 were reviewed
the same way on the first detailed route of run top-leafvt (rows T1 to T9). After release 1.4
the trunk rules were rewritten so that they would take effect, each trunk got an M7 column of its
own, and the ECO's ``clk_sonet`` pad step was moved after the extraction. A fresh review of that
change (rows U1 to U6) showed that the kit allows no double width, and the rules were taken out.
The capacity cut below M6 that the global route applied over the whole die was then asked for
over the lanes alone, and a fresh review of that change gave rows X1 to X4.
After release 1.5 the first ECO round began to take the pads off a lane's ``clk_core`` gate
branch when the routed branch lies behind the latest unpadded one, and a fresh review of that
change gave rows Y1 to Y7. The straight route for lane crossings without M7 that followed
release 1.6 was reviewed the same way (rows Z1 to Z7), and so were the fixes of rows Z1 to Z4 that
followed (rows D1 to D4) and the fixes of those (rows D5 to D9). A reading of the Targets table,
``make targets`` and the own checks against the requirements gave rows A1 to A5.
The table keeps the failing case, the
fix or the reason for none, and the test or run that covers it. A run named
``test=...`` is a run of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An idle channel sends sixteen flags a word. With runts defined as under 16 octets, every flag pair counted as a zero-octet runt.
     - serious
     - A runt has 1 to 15 octets. An empty frame is fill and counts nowhere.
     - ``test=cases``: all-flag stream, flag-octet-flag and double flags between frames, exact runt counts
   * - R2
     - Ten channels with back-to-back 16-octet frames give 16 x ``CHANNELS`` records in a row, so a counter read could wait without bound and return a stale or torn value.
     - serious
     - Ready bit on the snapshot, the worst case stated in the specification, the read sent through the record forwarding path.
     - ``test=counter_reads``: reads during the longest record run, checked against the scoreboard, latency against the bound
   * - R3
     - With both FIFO pointers at 5, ``rst_lane_n`` alone reset the write pointer and the reader saw 11 entries. A stopped ``clk_core`` let the writer lap the FIFO.
     - serious
     - The FIFO is reset as one unit, each side waits for the other's release, and the writer drops and counts records while full.
     - ``test=core_reset`` and ``test=lane_reset``: each FIFO-side reset alone and both together in mid-traffic, exact counters after
   * - R4
     - ``rst_ring_n`` alone returned every clock select to its default and switched running SONET lanes to ``clk_core``.
     - serious
     - ``rst_ring_n`` clears only the ring and its handshakes. Defaults come only at power-on.
     - ``test=ring_reset``: ``rst_ring_n`` in mid-traffic with lanes 0 to 3 on SONET and 4 to 7 on FAB
   * - R5
     - Nine stations left ring reset at different cycles, so the first ring access could be lost in one of them.
     - serious
     - One synchronizer at the top's station. The reset travels down the ring as a registered field.
     - ``test=ring_reset``: a ring access in the first cycle after ``rst_ring_n`` ends, at each release phase
   * - R6
     - ICGs in the clock mux pass no rising edge in OpenSTA with the enable held at 1, so every lane register was unclocked.
     - serious
     - AND2 and OR2 gating cells, case analysis only on the dead branch's enable.
     - the floorplan check in CI: every ``clk_lane`` pin carries its clock in each mode
   * - R7
     - A lane on a stopped ``clk_sonet`` could never leave it, since its enable falls only on a ``clk_sonet`` edge.
     - minor
     - The SONET branch enable is cleared asynchronously once ``clk_sonet`` is seen stopped (changed by S1).
     - ``test=sonet_stop``: stop ``clk_sonet`` on a SONET lane, assert ``rst_sonet_n``, switch to FAB, resume traffic
   * - R8
     - The top strip sized from cells at 0.13 um2 held 65% with scan flops and hold buffers, and 19 um of the die was unassigned.
     - serious
     - The top is sized from flops, gates, hold buffers and SRAMs, and utilization is stated over its strip.
     - the floorplan derivation from the first synthesis, and the floorplan check in CI
   * - R9
     - Read as values to match, the insertion targets put lane and top registers 250 ps apart, which broke the top's port reference.
     - serious
     - Every register of a clock is balanced to one insertion. The targets were read as limits until row A3, which reads them as values to match again, so the lane clocks miss them.
     - the insertion and skew script on the routed design, every mode and level
   * - R10
     - Sign-off holds port registers within 50 ps of the mean at 1 ns, which a tree meeting 100 ps of skew could miss.
     - minor
     - Port registers within 40 ps of the mean.
     - the sign-off ``clocks`` check at both levels
   * - R11
     - Comparing the closing residue in L5 added three gate levels after the loop's XOR.
     - minor
     - The closing residue is registered and compared in L6.
     - placed timing of the residue loop
   * - R12
     - A 12-octet frame with a bad FCS was marked or not depending on whether it straddled two words.
     - minor
     - The mark is set only on closes of 16 octets or more.
     - ``test=cases``: the same short bad frame at every offset, never marked
   * - S1
     - ``rst_sonet_n`` falling 50 ps after a rising edge cut a lane clock pulse to about 100 ps, so some lane flops clocked and others did not, and ``out_valid`` stayed high for the whole reset.
     - serious
     - ``rst_sonet_n`` resets SONET lanes through their own reset with the clock running. The SONET enable is cleared asynchronously only after a detector on ``clk_core`` finds ``clk_sonet`` stopped.
     - ``test=lane_reset``: ``rst_sonet_n`` on a running SONET lane under traffic
   * - S2
     - Changing a lane's clock under traffic stopped the clock for 5 to 8 ns. Words were lost, an intact frame was counted as an FCS error, and a frozen ``out_valid`` duplicated a word at the ingress.
     - serious
     - A lane changes clock only with its input idle for 10 lane cycles before and until the status shows the new branch. Frames continue across the change.
     - ``test=clock_switch``: clock changes at random phase with the rule followed, no word lost and no false FCS error
   * - S3
     - A reset synchronizer that asserts asynchronously could change ``rec_valid``'s D input inside its setup window while the top kept running, and the three counter pipelines could disagree.
     - serious
     - Both edges of every reset pass two flops of the destination clock. The reset lengths include that delay.
     - ``test=reset_min``: each reset at its minimum length from a random start, in each cycle of a transfer between clocks
   * - S4
     - A configuration update pulse lost to ``rst_ring_n`` or to a stopped lane clock left the lane using a value that the ring no longer showed.
     - serious
     - The copy is refreshed without end by a four-phase handshake and sent again after every reset. The lane does not analyse until it holds a copy.
     - ``test=config``: a configuration write followed by ``rst_ring_n`` before the copy reached the lane
   * - C1
     - Lane k's reset pin was ``rst_lane_n`` gated by ``rst_sonet_n`` and the select bit. A select write landing 0.5 ns before ``rst_sonet_n`` ended gave a 0.5 ns pulse, which one FIFO side could catch and the other miss.
     - serious
     - A flop on ``clk_ring`` per lane holds the SONET reset for at least 30 ring cycles. The lane pin is ``rst_lane_n`` and the inverse of that flop.
     - ``test=lane_reset``: select writes at the edges of ``rst_sonet_n``
   * - C2
     - ``rst_sonet_n`` reset the clock-stop detector's toggle flop, so the detector saw ``clk_sonet`` stopped during every SONET reset and cleared the enables while the clock ran, cutting a pulse.
     - serious
     - ``rst_sonet_n`` reaches no mux flop, toggle flop or detector. The toggle flop is reset only at power-on.
     - ``test=lane_reset``: ``rst_sonet_n`` on running SONET lanes, ``CLOCK_STATUS`` bit 16 stays low
   * - C3
     - During a lane reset the ring side of the copy waited with an old transfer register. After release the lane took that old copy and began to analyse with it.
     - serious
     - The lane side leaves reset in the acknowledged state, so the first copy is loaded after the release.
     - ``test=lane_reset``: a write during a held lane reset, then frames right after the release
   * - C4
     - A reset of the transfer register by ``rst_ring_n`` could be copied by a SONET lane that had already seen the request, leaving zero thresholds for the whole ring reset.
     - serious
     - The transfer register has no reset and loads only while the request and acknowledge are low. The copy's ring side is reset only at power-on.
     - ``test=config``: a write followed by ``rst_ring_n`` before the copy reached the lane
   * - C5
     - Built literally, each FIFO side holding on the other's held reset could latch both in reset for good.
     - serious
     - Each side holds on the other's own synchronized reset.
     - ``test=lane_reset``: records flow after every FIFO reset
   * - C6
     - ``rst_ring_n`` held for 10 us suspended the copy rounds, so a write acked just before it reached the lane 10 us late.
     - minor
     - The copy never waits on the host, so ``rst_ring_n`` leaves it running.
     - ``test=config``
   * - C7
     - Under ``rst_core_n`` the read side cleared its pointer a few SONET cycles before the write side entered reset, which could see the FIFO full and count a drop.
     - minor
     - No change to the logic. The specification makes drops for records closing within four lane cycles of a FIFO reset free.
     - ``test=core_reset`` checks drops outside that window exactly
   * - C8
     - A counter read requested just before ``rst_ring_n`` could be answered just after the station left reset and be taken as the answer to a new request. The 200 ns reset did not cover it.
     - minor
     - Ring-side handshake controllers leave reset waiting for the far acknowledge to be low. The minimum reset is 300 ns.
     - ``test=ring_reset``: a counter read in the first cycle after ``rst_ring_n``
   * - C9
     - The clock-stop detector reports the past, so a restart inside its latency gives one short pulse, and the clear is released while ``clk_sonet`` runs.
     - minor
     - Both falling-edge flops of each SONET branch are cleared, so only the first can go metastable. The specification states that a long stop may give one short pulse and that SONET lanes must then be reset.
     - ``test=sonet_stop``: stop and restart of ``clk_sonet``
   * - C10
     - On a board with ``clk_sonet`` idle at power-on, a SONET enable that powered up at 1 held the lane clock high, so the lane reset never acted.
     - minor
     - The detector powers up in the stopped state, from power-on alone, with the clear asserted.
     - ``make check-xprop``, runs ``top_sonet_low`` and ``top_sonet_high``: ``clk_sonet`` held at each level from time 0, detector stopped, SONET enables clear and lane outputs reset at the end of power-on, lanes parked on the idle clock and brought back
   * - C11
     - The port rules were stated at the pins, but the resets are synchronized, so a ring word at the first edge after release was lost while the interface said it was handled.
     - minor
     - The specification gives, for each port, the first cycle that is handled after a release.
     - ``test=core_reset``, ``test=ring_reset`` and ``test=reset_min``: accesses in exactly that cycle
   * - C12
     - The rule that no lane clock phase is shorter than its source's cannot hold with real cell delays, which shift the edges by about 2 ps.
     - minor
     - The switch test checks for pulses under 500 ps in a netlist simulation. The steady distortion is reported from static timing.
     - the switch test on the routed netlist, and the switch timing test with routed delays, where the steady distortion is 17.0 ps at the slow corner on top-spine (most of it in the trunk, spine and tap, not in the gates), so the 500 ps figure is met only as the steady phase
   * - F1
     - ``clk_core`` insertion exceeds 350 ps. The lane tree from ``clk_lane`` takes 131 ps, so the top's share must stay within 219 ps, but the spine, taps and mux gates gave 229 to 249 ps at placement, and padding to the latest branch raised the top's own registers and the lane ``clk_core`` pins to about 380 ps. That leaves 90 ps of the FAB output budget for clock-to-output and the path.
     - major
     - Not fixed in this pass. Balance the top, lane pin and mux flop branches to a fixed target under 350 ps, the lane clock branches against their own limits, and drive the spines from a stronger buffer at the pin in place of the trunk stage.
     - closed on top-gatepad, the run of release 1.6, where the first ECO round takes lane 4's gate pad off (rows Y1 to Y7), and on top-clearance, the run of release 1.7, where every ``clk_core`` register lies within 346.0 ps flat (lane 1, 4.0 ps under the limit; the top's own within 344.8 ps) and the spread is 39.9 ps. Every ``clk_core`` register lies within 346.6 ps flat (lane 1's latest, 3.4 ps under the limit; lane 4's latest 334.9 ps, the top's own 345.9 ps), and the spread over every register is 39.8 ps. The history follows. Open after three attempts: the double-width lane trunks (top-outline, whose rule never took effect, row T2, so that attempt did not test wider trunks), the SRAM clock twins with the root buffers beside their trunks (top-twins), and a lane tree whose root drives the eight trunk buffers (lane-root-trial, not adopted, no gain at the latest register). On top-sonetflops, the release run of release 1.3, the latest ``clk_core`` register lies at 406.9 ps flat, in counter unit 7 (406.7 ps in lane 3 on top-flathold, 408.7 ps on top-twins, 488.4 ps on top-ring, 398.0 on top-eco2), and the spread over every register is 246.2 ps. The spread comes from the 16 core-side clock mux flops, which are clocked at their gate at 160.6 to 176.8 ps (row F2). Over the other registers it is 72.5 ps. The lane registers (up to 397.7 ps) lie behind the port, trunk, spine, tap, mux gates and the lane's own tree of about 146 ps (the floorplan note, section Clock insertion), and the top's own registers are balanced to them, so 350 ps cannot be met with this structure. The limit stays unmet. The project's pending list cannot carry it, because only 'tool:' rows may be added to that list. The flow since commit b825c28 pads the core-side flops into the other registers' window (rows Q1 to Q10). On its run, top-coreflops, the flops lie at 361.2 to 383.3 ps slow and 229.4 to 241.4 ps fast, and the spread over every register is 80.8 ps slow and 79.8 ps fast, now set by the top's own tree (324.0 to 404.8 ps at the slow corner, 334.4 to 406.9 ps on top-sonetflops). The latest register lies at 404.8 ps. On top-leafvt, the run of release 1.4, the spread over every register is 72.6 ps at the slow corner, within the limit, and the latest register, in counter unit 7, lies at 415.8 ps. The top's own registers came out about 30 ps later in the west than on top-coreflops (353.6 to 415.8 ps), and we did not trace why (run record of top-leafvt). Run top-columns-2 showed a cause of that kind at a larger scale, which may also explain top-leafvt's 30 ps: the global route's capacity cut below M6 pushed the top strip's signal nets onto M6 and M7, and CUGR ran the top tree's upper nets, which route on M6 and M7 only, round them (the top's registers 150 ps behind the tree stage). With the cut gone (commits 0e80dc6 and 6819ab4, rows X1 and X2), on top-region, the run of release 1.5, the top's own registers lie within 348.4 ps, the spread over every register is 46.4 ps, and the latest register, in lane 4, lies at 357.9 ps, 7.9 ps over the limit. Lane 4's gate branch carries the one pad that the tree stage added to it, which routed leaves its clock pin 16.6 to 18.0 ps behind its neighbours'. That pad is LVT, and SLVT would take only 3.6 ps, so the fix is an ECO step that takes it off and routes the net again. A trial of that on the routed database moved lane 4's clock pin 22.7 ps earlier on the flow's extraction, which would leave the latest register at about 349 ps, but the step is not in the flow, and sign-off and flat timing were not run on the trial (run record of top-region).
   * - F2
     - The mux flops were padded to the lane registers, about 166 ps behind their gate (the gate pair and the lane tree), which took about 80 pads and moved the enable change 220 ps into the low phase, leaving 0.04 ps of gating setup at lane 7 on the first global route.
     - minor
     - The mux flops are balanced to the clock at their gate, so the lane's tree and the gate delay are added to their measured latency. After release 1.2 this holds for the core side's flops only. The SONET side's are padded to the lanes' registers, since half a ``clk_sonet`` period leaves their enable 1.1 ns of setup at the gate (rows P1 to P5). Since commit b825c28 the core side's flops are padded too, at the fast corner to 25 ps ahead of the lanes, and they are SLVT. At sign-off of release 1.3 their enable had 267.5 ps of gating setup or more at their gate. We did not trace why the first global route of this row left only 0.04 ps. On the tree stage of b825c28 the enable keeps 137.0 ps or more (rows Q1 to Q10).
     - the clock balance report of the top's tree stage and global route
   * - F3
     - Pads were placed by a search that ignored placement blockages, so the first pad of every lane pin branch landed in the blocked row on the lane edge and later pads could be stacked on moved ones.
     - minor
     - Rows under a placement blockage count as taken in the pad search.
     - ``check_placement`` in the top's tree stage
   * - F4
     - The pins that cross every lane (``lane_id`` to ``scan_out``, 38 a lane) sit in 25 um at the centre, so 266 nets share about 390 M7 tracks over lane 0 (69%), while the ring flanks carry 106 nets in about 1000 tracks.
     - minor
     - Not changed in this pass. Spread the crossing group on every 24th track and the ring pins on every 6th if the top's global route overflows there.
     - ``m7_crossings.py`` on the final global route of top-outline: 480 nets cross the middle of lane 0 on M7, 275 of them within 20 um of its centre, against 625 M7 tracks there (44%, supply straps included). The router's shorts on top-spine and top-outline lie at the lanes' east edge, away from the centre
   * - F5
     - Each lane's ``rst_lane_n`` is the pin ANDed with a ``clk_ring`` flop of the station, so it can glitch when both change together. The crossings check does not judge pulse width.
     - minor
     - No change. Both inputs are reset requests, the lane synchronizes the result and a short release inside a reset is followed by the reset again.
     - ``make check-reset-glitch`` (zero-delay RTL in Icarus): the pin and the flop move in opposite directions at skews of -5 to 5 ps on both edges. A SONET lane's input is high for exactly the skew when the releasing input moves first, and a lane clock edge inside that pulse releases the lane's synchronizer for one lane cycle. The lane is then held again, its FIFO pointers stay cleared and it passes records after the clean release. The width in silicon is not measured
   * - G1
     - Balanced at the fast corner, the padded ``clk_sonet`` top registers sit far behind the lanes at the slow corner, and the lane outputs' SONET hold counts from their mean arrival, so every lane output can miss hold there.
     - blocking
     - Confirmed on the first route of top-outline: -22.9 ps at ``lane1_out_data[84]`` in SONET at the slow corner, with the top 188.6 ps behind the latest lane branch. The ECO swaps the top branch's pads to SLVT, which gain about 9 ps each at the slow corner and 3 ps at the fast one, until the top is at most 90 ps behind at the slow corner and at most 20 ps ahead at the fast one (9 pads: 88.0 ps and -12.6 ps).
     - ECO of top-outline (hold on the first route's extraction -5.9 ps before repair), and the top's sign-off of top-outline: the lane outputs meet hold in SONET at every corner, and the 66 remaining hold misses are scan links, the same in every mode
   * - G2
     - The top's ``clk_sonet`` registers exceed the 600 ps insertion at the slow corner (631.5 ps at global routing).
     - major
     - The SLVT swap of G1 takes about 100 ps off the top branch at the slow corner.
     - ``make targets`` on top-outline: every ``clk_sonet`` register in SONET at most 513.1 ps flat at the slow corner
   * - G3
     - The SRAMs, clocked ahead of the registers that write them, lose that lead from the setup of their 1,712 inputs at the slow corner.
     - major
     - Accepted. The lead is the aim, since the register files ask for 50 ps of hold. Setup into them is checked by sign-off at every corner, on the typical-only SRAM view with its 10% derate, so it is an estimate.
     - the top's sign-off of top-outline: setup met in every mode and corner (estimate, typical-only SRAM view)
   * - G4
     - The min-only SONET bound on the lane ports may never be timed if the flow SDC fixes the mux on ``clk_core``.
     - major
     - Both mux branches stay live in the flow SDC. The ECO's hold repair reported the lane outputs against ``clk_sonet`` (``lane1_out_data[84]``, -23.1 ps before the pads were swapped), so the bound is timed.
     - ECO log of top-outline
   * - G5
     - The ECO repairs on the parasitics of a route that it then replaces, and nothing is repaired after the final route.
     - major
     - The nets keep the first route's guides through the ECO, so the clock arrivals and wires that the ECO repairs against stay (top-band-1 showed what happens without: a trunk detour put every lane's ``clk_sonet`` pin 50 ps later). After the final route, threshold-voltage rounds swap same-footprint twins for the last hold and slew misses without touching a wire. A second full ECO round was tried on top-outline and did not converge.
     - top-band-3 (every net the ECO leaves alone keeps its guides, row H1): sign-off hold +11.6 ps in every mode, setup +62.6 ps. Still open: 6 slew misses at the slow corner that no threshold-voltage twin mends, since nothing resizes after the final route
   * - G6
     - The die is 282.528 x 282.42 um, not square.
     - minor
     - The width steps on the lane grid of 0.432 um and the height on rows of 0.27 um, so the sides can be equal only on multiples of 2.16 um. The nearest, 282.96 um, gives 80,066 um2, over the 79,900 um2 limit. The sides differ by 0.108 um, less than one row.
     - the floorplan note, section Channels and edge columns
   * - G7
     - At the same cell area the lane's utilization falls from 52% to 48.7% of its die.
     - minor
     - Utilization counts cells over the core, not the die. The lane's cells of lane-outline fill 52.0% of its core.
     - lane-outline, ``make targets``
   * - G8
     - With 85 rows the lane's outer rails differ (VSS south, VDD north), which holds against the channel rows only for lanes in R0 on an even row grid.
     - minor
     - Every lane is placed in R0 on a grid of 8 rows by the top's floorplan script, which checks the row count but not the orientation afterwards.
     - open: no check reads the lane orientation back; sign-off's drc and lvs would see a short between the rails
   * - G9
     - A scan chain from a lane into a top ``clk_sonet`` flop would miss shift hold by the gap of G1.
     - minor
     - Chains are stitched per clock, and no top chain runs on ``clk_sonet``.
     - the top's sign-off in shift mode, and the scan flush of every chain
   * - G10
     - The channels shrink from 14 to 11 rows, and a buffer placed beside an SRAM could land off a row.
     - minor
     - The SRAM clock buffers are placed on free sites by the same search as the pads, and the tree stage legalizes and checks the placement.
     - ``check_placement`` in the top's tree stage and ECO, and sign-off's placement check of top-outline (pass)
   * - G11
     - Two spreads in the change note do not match their own figures.
     - minor
     - The note took the latest lane branch of each corner, not the lane 7 figures quoted beside it.
     - none needed
   * - G12
     - 10,659 hold buffers went in at the tree stage with a 20 ps margin.
     - minor
     - Counted by kind in the run records. The lane's own margin is now 10 ps, as measured sufficient: the lane went from 3,261 to 586 hold buffers (lane-band). The top keeps 20 ps at the tree stage and 15 ps in the ECO, and carries 11,076 hold buffers on top-band-2.
     - lane-band and top-band-2 run records
   * - G13
     - The top's global route is run again in the ECO, and nothing keeps a long clock net on the route that the ECO's extraction saw.
     - blocking
     - Found on top-band-1: ``clk_sonet``'s trunk took a 126 um detour, every lane's ``clk_sonet`` pin moved 50 ps later at the fast corner, and 954 lane inputs missed SONET hold by up to 25.5 ps. The 503 clock nets now keep the first route's guides (``held_nets.tcl``) unless a violation or an ECO cell touches them.
     - top-band-2 and top-band-3: every mode meets hold at sign-off
   * - G14
     - A smaller hold margin in the lane moves hold repair of the lane's input paths to the top.
     - minor
     - Accepted. The lane's hold constraint at ``in_data`` rose from 24.9 to 42.5 ps (lane-outline) to 33.4 to 48.1 ps at the fast corner (lane-band). The top's hold repair covers it; the flat check of lane-internal hold is unchanged.
     - lane-band views, top-band-2 sign-off
   * - G15
     - The top's routes in the 2.59 um edge columns took M7 tracks just inside the lanes and landed V6 cuts on the lanes' M6 obstruction and supply straps (19 shorts on top-outline).
     - blocking
     - The lane keeps its own M6 wiring 1 um off its west and east edges, and its view opens the M6 obstruction there, so the top can land V6 cuts beside the lane. The supply straps still cross the bands as pins.
     - top-band-1, top-band-2 and top-band-3: no short, LVS and DRC pass
   * - G16
     - A clock-tree leaf cluster of 24 sinks within 40 um can straddle a lane, with sinks in a channel and in the top strip.
     - major
     - After the tree builder, each leaf whose registers lie on both sides of a lane keeps those on its driver's side, and a new buffer of the same kind, fed from the same net, drives the others (review rows I2 to I4). On top-band-2 one ``clk_ring`` leaf drove 15 flops in the channel below lane 0 and 9 in the strip above, and the 24 pins saw 90.4 ps of clock slew at the typical corner against 60 ps (71.6 ps on 22 pins on top-band-3).
     - top-split: the tree stage split 8 leaves, and sign-off's clock-pin slew is 50.9 ps
   * - H1
     - Data nets lose their repair in the ECO's full route. ``ring_addr[135]`` (lane 7's ``ring_out_addr[7]`` to ``place6630``) is 81.9 um on the first route and 327.4 um after the ECO's route, with 515 ps of slew at the slow corner against 320 ps.
     - blocking
     - Every net that the ECO does not change now keeps the first route's guides, as the clock nets did, and only the changed nets take the new global route.
     - top-band-3: ``_04614_`` is 84.6 um on the final route (84.1 um on the first, 199.2 um on top-band-2), and the slew misses at the slow corner fell from 41 pins (0.515 ns) to 6 (0.357 ns), still open
   * - H2
     - A ``clk_ring`` leaf crosses lane 0, and four other ``clk_ring`` leaves also have sinks on both sides of a lane (one spans three lanes with 180 um of wire). A cluster of 24 sinks within 40 um can straddle a lane, whose pitch is 25.92 um.
     - blocking
     - Leaves that straddle a lane are split at the tree stage (row G16).
     - top-split: 8 leaves split, clock-pin slew 50.9 ps at sign-off
   * - H3
     - The threshold-voltage stage's setup bound of 40 ps was set from the fast corner. At the slow corner an L to R swap of an SDFHx1 adds up to 52 ps with the late derate, and two cells of one setup path can be slowed in one round.
     - minor
     - The bound is now 110 ps, which covers two such steps. No hold swap was made on top-band-2, so the fault was latent.
     - ``eco_vt.tcl``; top-band-3 needed no hold swap either, so the new bound has not been exercised
   * - H4
     - The SRAM grid was sized for the SRAM power of the kit's register-file Liberty (7.01 and 6.51 mW a macro, 164 mW in all), five times the requirements' 1.5 and 1.0 mW. The denser M5 takes 29.5% of M5 over the SRAMs, against 14.4%.
     - minor
     - Accepted. Sign-off's drop analysis takes that Liberty's power, and the top's VSS drop failed its 2% share with the sparser grid (2.04% on top-outline). The caveat on the typical-only register-file view in the integration notes covers the figure.
     - top-outline and top-band-2 sign-off
   * - H5
     - The top puts 25 M6 segments of 13 nets into the lanes' edge bands, beside the lanes' M5 pin escapes. Neither level's extraction sees the coupling between them (reasoning only, not measured).
     - minor
     - Accepted for this pass. The segments are short jogs to V6 cuts. A flat extraction over both levels would measure it.
     - open: no run extracts both levels together
   * - I1
     - The ECO's extraction read after each design repair pass dropped every net outside the filtered file, because ``read_spef`` replaces a corner's parasitics as a whole. Net ``_00812_`` read 0.00 fF of wire and 45.0 ps of slew in place of 127.4 ps estimated or 411.8 ps extracted, and 844 changed nets reached the timing repair without wire (worst hold 4.73 ps in the flow's view against 14.65 ps with them estimated).
     - blocking
     - The nets outside the file are estimated one by one after the read (``est::estimate_parasitic_net``), and the delays are invalidated. A trial on top-band-3's first route gave 127.4 ps for ``_00812_`` estimated and 433.7 ps on the 4.6 times model.
     - the ECO log of the next top run (nets read and estimated per pass)
   * - I2
     - The leaf split hangs every new buffer on the leaf driver's parent net, which then runs across several lanes. On the tree stage's trial all eight ``clk_ring`` splits sit on one parent net, whose loads now span y = 26.6 to 218.6 um, and the spread of the top's ``clk_ring`` registers on estimates grew from 39.6 to 56.5 ps at the slow corner. The worst clock-pin slew fell from 54.9 to 27.7 ps.
     - minor
     - Accepted. ``clk_ring`` runs at 10 ns and its hold is repaired after the split. The parent nets are upper clock nets, which route on M6 and M7.
     - the tree stage's log and the clock balance report of the next top run
   * - I3
     - A leaf whose driver lies on a side of the lanes with none of its registers would keep its driver with nothing to drive but its dummy load, still on the parent net (reasoning only).
     - minor
     - Not fixed. No leaf of the current placement is in that state (the tree stage reports every split).
     - the tree stage's log
   * - I4
     - A register in an edge column beside a lane counts as the channel below the lane. If a group's middle falls beside the lane, no free site lies within the search and the tree stage stops (FLW 75 or FLW 94) rather than placing a buffer (reasoning only).
     - minor
     - Not fixed. No top register lies in an edge column beside a lane on the current placement, and the stage would stop rather than go on with a wrong tree.
     - the tree stage's log
   * - I5
     - The ECO read the signal wire model from the platform's file by path, not from ``SET_RC_TCL``, which the flow loads.
     - minor
     - It now reads ``SET_RC_TCL``.
     - ``eco.tcl``
   * - J1
     - The test_mode input net was not held in the first ECO round, as the record of top-split first said. The round's setup repair swapped one of its loads (``_36689_``) from RVT to SLVT in place, ``held_nets.tcl`` counts every resized cell as touched, and the net took the round's new global route, whose guides run east to x = 247.95 um and back along the die's north edge. Seven of the round's 24 resized cells were such swaps in place (``_36689_`` and six ``clk_sonet`` pads).
     - major
     - Fixed in commit 84e63bd. A cell that was only swapped to another threshold voltage counts as unchanged: it stays locked in legalization, and its nets keep their guides.
     - top-ring (no slew miss at sign-off). Before: top-eco2 (21 cells changed by the second round, no slew miss at sign-off). A trial of the first round with cells swapped in place kept where they were and counted as unchanged held 46,401 nets in place of 46,399, and its route left no slew miss in the flow's view (setup -18.2 ps under the flow's constraints, hold +11.4 ps), so the second round may not be needed once this is adopted
   * - J2
     - The second ECO round routes every net again inside the same guides, and held nets still move. ``net6656`` went from 98.8 to 195.8 ps of slew, 37 held nets rose by 20 ps or more, and sign-off's worst pin ``_37115_/B2`` rose from 260.4 to 302.4 ps, 17.6 ps under the limit. No stage before sign-off stops on a slew miss.
     - minor
     - Partly fixed. A slew-only round with nothing to mend after a clean route now keeps that route (not exercised on top-ring, rows L2 to L4). Held nets still move in every full route, and no stage stops on a slew miss before sign-off.
     - top-eco2 sign-off (no slew miss)
   * - J3
     - The threshold-voltage stage's count of slew drivers over 310 ps is made of lane instances. The seven drivers of top-eco2 are ``u_lane0`` to ``u_lane6``, whose ring outputs reach the next lane's ring inputs at 331 to 3,022 ps (row J5).
     - minor
     - Fixed in commit 84e63bd. The stage counts the slew drivers without a faster twin apart and names them in its report.
     - ``eco_vt.tcl`` log of top-eco2
   * - J4
     - The second ECO round runs no timing repair. Its buffers on the test_mode input net put the path from ``test_mode`` to ``u_station.chain_out_data[30]`` at -25.3 ps under the flow's constraints (the first round had closed it at +15.1 ps), and the threshold-voltage stage mends no setup.
     - minor
     - Not fixed in this pass. Sign-off holds ``test_mode`` constant in every mode, so the path is not timed there. The round should run a setup repair after its slew passes.
     - ``5_4_eco_2_route.log`` of top-eco2 (worst setup -25.31 ps, 5 endpoints)
   * - J5
     - The ring nets from one lane's ring outputs to the next lane's ring inputs cross that lane on M7 in the lanes' pin column, and the router takes some of them about 1 mm round (``ring_addr[83]`` has 181 fF). In the top's timing at the slow corner 96 lane ring inputs see more than 320 ps of slew, up to 3,022 ps at ``u_lane5/ring_in_addr[3]``. The lane's written Liberty gives its pins no ``max_transition`` or ``max_capacitance``, so neither the flow's repair nor sign-off sees a limit there.
     - blocking
     - Fixed in commit 84e63bd. Each ring output sits one north slot east of the ring input of the same bit, so the ring net to the next lane drops over the lane on M7 with no run along the channel, and the lane's views carry ``max_transition`` and ``max_capacitance`` at its pins (rows K1 to K3).
     - top-ring: ``make check-lane-slew`` finds 0 of 1,600 lane inputs over 320 ps, and sign-off's electrical check passes with the lane pin limits. The ring nets' global route fell from 74,802 to 15,682 um. Before: 96 of 1,600 over on top-eco2, 3,022.5 ps worst
   * - K1
     - Each lane input took the tightest limit of the lane cells on its net (320 ps), with no allowance for the lane's own wire from the pin to them. On lane-band, with 320 ps set at the pin at the slow corner, ``input169/A`` behind ``ring_in_data[12]`` (14.9 fF of wire, the buffer about 69 um from the pin) saw 355.1 ps, and three more pins gave 326.2 to 351.9 ps.
     - major
     - Each input now takes the largest slew at the pin, found by bisection in the view's own session with the lane's extraction, that keeps every lane cell on its net within its own limit. On the lane of this pass the slow view gives 294 to 320 ps.
     - ``abstract_*.log`` of the lane views (FLW-0053, limits on 415 pins per corner) and the top's sign-off of top-ring
   * - K2
     - The clock pins took the 320 ps limit of the lane's clock root buffer, but the view's clock latency is a constant from an ideal edge. The root buffer (BUFx16f) takes 22.0 ps in rise at 20 ps of input slew and 40.5 ps at 320 ps at the slow corner, so the top could drive a slow clock edge that adds insertion no view shows.
     - major
     - The clock pins take 100 ps, at which the root buffer is about 5 ps slower than at 20 ps. On top-eco2 the lane clock pins saw 17.5 to 74.1 ps at the slow corner (measured here with sign-off's parasitics).
     - the top's sign-off of top-ring (slew at the lane clock pins)
   * - K3
     - The view's script stopped on a lane database from before placement, where ``scan_in[0:2]`` drive no cell yet, and the output limits did not allow for lane loads on the output net (``rec_valid`` has 7 of them, 4.0 fF, before buffering).
     - minor
     - An input that drives no cell gets no limit and a warning. An output's limit is its driver's less the lane's own wire and pins, read with the SDC's port load set to zero.
     - ``abstract_*.log`` of the lane views
   * - K4
     - Checked with no fault found. Every ring pair sits 0.576 um apart, and three (``ring_data[17]``, ``[26]`` and ``[30]``) straddle a supply strap pair at 1.152 um. Over lane 0 the M7 column still carries 106 ring and 287 crossing nets, with the ring nets now split 54 west and 52 east of the crossing group and none on the crossing columns. The west pairs share the M7 column of the ``clk_core`` trunk (x = 123.984 um on top-eco2), which has its own spacing rule.
     - none
     - No change. The coupling beside the trunk is to be read on the first route.
     - the global and detailed route of top-ring (ring net lengths and slews)
   * - K5
     - ``held_nets.tcl`` judged a net by its cells, not by its pins. A buffer removed or pins swapped by the timing repair would leave the merged net held with guides that miss its new pins. Neither happened on top-eco2.
     - minor
     - A net whose pin set changed in the round is freed too.
     - ``eco.tcl`` (FLW-0083, nets that keep their guides)
   * - K6
     - When the second ECO round takes the first round's database over, the antenna log, the router's maze log and the placed database of an earlier second round stayed beside it.
     - minor
     - The antenna log is copied with the database, extraction and violation report, and the other two files are deleted.
     - ``eco_route.tcl``
   * - K7
     - Checked with no fault found. The threshold-voltage stage's count of slew drivers without a faster twin is right, and it includes drivers already at SLVT as well as the lanes.
     - none
     - The stage's report now names those drivers.
     - ``5_5_vt_*.txt`` of top-ring
   * - K8
     - Several new comments carried run histories and review row numbers over six or seven lines.
     - minor
     - They were cut to the action and its reason.
     - the flow scripts
   * - L1
     - The second ECO round of top-ring ended with one router violation, an M6 short of ``lane5_in_data[25]`` 35 nm into ``u_lane5``'s M6 obstruction at x = 3.592 um, where the lane's 1 um edge band ends. Sign-off's routing check failed on it. The first round had ended with two shorts of the same kind at lane 3's west edge.
     - blocking
     - A third round of the same kind frees the nets in the second round's report and routes again. On top-ring it added one buffer, freed 3 of 51,025 nets, and its route ended with no violation. The lane's own M6 routes on lane-ring lie no nearer than 3.132 um to its west edge and 4.308 um to its east edge (route points in its final DEF), so the view's M6 obstruction from 1.0 um on was bloat. Since commit 5110382 the view's M6 obstruction ends 0.5 um beyond the lane's outermost M6 route point (2.632 to 273.536 um on lane-flathold). On top-flathold the first and second ECO rounds' routes ended with no violation, and the third round took the second over. One clean run does not show that the short cannot come back.
     - ``5_4_eco_3_drc.rpt`` of top-ring (empty), the router logs of top-flathold's ECO rounds, and sign-off's routing check on top-flathold
   * - L2
     - A violation left by the third round's route would go on through the threshold-voltage and final stages to sign-off, because ``eco_route.tcl`` stops only on unrouted nets.
     - major
     - Fixed in the flow of commit 5e387ef. The last round names the nets of any violation in its router report in warning FLW-0098 and still writes its database, so that the threshold-voltage stage, the final stage and sign-off run, and sign-off's routing check fails on the violation. A stop, as first proposed, left no database for those stages (row M9).
     - the warning run by hand on top-ring-r2's second-round report (one short, warning naming ``lane5_in_data[25]``) and on an empty report (no warning)
   * - L3
     - The third round changes timing that no stage repairs after it. In the flow's view, worst setup went from -19.3 to -21.8 ps, total negative slack from -410.4 to -624.0 ps and hold from 9.65 to 8.70 ps, and the threshold-voltage stage found nothing to swap.
     - minor
     - Not fixed (as row J4). Sign-off times the design, and the flow's worst setup path starts at ``test_mode``, which sign-off holds constant.
     - top-ring's sign-off (slack)
   * - L4
     - After a clean second round the third round rarely takes that round over, because the 10% slew margin of its repair usually finds a buffer to add. On top-ring the report before repair listed no violator, and ``repair_design`` still inserted one buffer.
     - minor
     - Fixed in the flow of commit e83cfe4. A slew-only round decides before any repair, on the earlier round's router report and its slew and capacitance counts on the extraction, whether it takes the earlier route over.
     - ``5_4_eco_3.log`` of the release run
   * - L5
     - Some comments and messages still assume two rounds (``eco.tcl``'s opening comment, ``held_nets.tcl`` and message FLW-0084, which say "first route").
     - minor
     - Fixed in the flow of commit e83cfe4.
     - the flow scripts
   * - M1
     - The top's root buffers did not stay where the trunk stage put them. After ``cts.tcl`` placed ``clk_core_top`` beside its trunk driver at (140.994, 233.550) um, the tree builder moved it to (143.126, 203.309) um next to its own root buffer, and legalization left it exactly where top-ring had it. The port nets stayed at 74.8 um (``clk_core``), 65.9 um (``clk_sonet``) and 152.6 um (``clk_ring``).
     - major
     - Fixed. ``post_cts.tcl`` puts each root buffer back on the nearest free site to its trunk driver after the tree is built. At global route the ``clk_core`` port and its net took 24.1 to 28.3 ps late at the slow corner, against 34.6 to 38.1 ps without the move.
     - trial runs top-twins-trial (g and h)
   * - M2
     - Placed amid their SRAM buffers, the twins all hang on ``clknet_0_clk_core_top_net``, which went from 4 to 8 loads and from 199.9 to 252.8 um of bounding box. With the twins removed in memory, the level-2 inputs arrived at 205.6 to 209.2 ps, against 224.1 to 242.7 ps with them, and the top's registers 16 to 27 ps earlier.
     - major
     - Fixed. Each twin sits beside the level-2 driver that it copies and drives the long wire to its SRAM buffers itself. At global route the top's own registers span 292.5 to 373.2 ps (81 ps), against 357.1 to 455.4 ps with the twins amid the SRAMs and 321.0 to 505.4 ps on top-ring's tree.
     - trial runs top-twins-trial (e and h)
   * - M3
     - A register that hangs on a level-5 net makes its leaf's feed the root net, so an SRAM nearest to that leaf would get a twin on ``clk_core_top_net``, one level early (``u_counter_unit6.launch_address_octets[0]`` on ``clknet_5_26__leaf``).
     - minor
     - Fixed. The stage stops with FLW-0077 when an SRAM feed is not two levels below ``clk_core_top_net``. No trial hit the case.
     - the tree stage's log
   * - M4
     - The 30 ps route allowance was fitted on a trial that ran without it.
     - minor
     - Withdrawn in commit 8bb3755. With the allowance in (trial f) the top's registers sat at a mean of 377.8 ps against lane branches of 333.4 to 372.4 ps at global route. Once the root buffers moved back and the twins moved beside their drivers (trial h) the lane branches came out 43 ps later at global route than at the tree stage and the top's registers 19 ps later, so the top sat 33 to 72 ps ahead of the lanes. The first ECO round of the release run (top-twins-r1) then found 1,295 hold misses, most of them at lane inputs, inserted 2,553 hold buffers (610 on top-ring), legalization moved cells by 22,588 um in all (1,411 um on top-ring), and the ECO's route began with 413,199 violations, so the run was stopped. The growth from the tree stage to global route depends on the trunk's route (row M10), so a fixed allowance cannot stand for it.
     - trial runs top-twins-trial (f and h), top-twins-r1
   * - M5
     - The new comment in ``eco.tcl`` called top-ring's second round clean, but its router report holds the M6 short of row L1.
     - minor
     - Fixed. The comment now says only that the repair added a buffer although no violator was listed.
     - the flow scripts
   * - M6
     - Message FLW-0058 was already used by ``lane_abstract.tcl``.
     - minor
     - Fixed. The warning is FLW-0098.
     - the flow scripts
   * - M7
     - The CI fault case for the last round's check tested a build script, and its fixture was a router report copied from a build. Both are outside the requirements.
     - minor
     - Fixed. Both were removed. The warning was run once by hand on that report and on an empty one (row L2).
     - row L2
   * - M8
     - ``ECO_ROUNDS`` in the top's settings repeated a fact that the make file holds, and, as a setting of every stage, reran synthesis, floorplan and placement.
     - minor
     - Fixed. The make file passes ``ECO_LAST=1`` on the third round's command line.
     - the make file
   * - M9
     - A stop on the last round's router violation left no database, so the threshold-voltage stage, the final stage and sign-off could not run on the best routed top.
     - minor
     - Fixed. The round writes its database and names the violation in a warning (row L2).
     - the flow scripts
   * - M10
     - The ``clk_core`` trunk net's global route changes between trials that do not touch it. Its load at the trunk driver was 27.9 to 43.8 fF, and the spine stage took 52.7 to 90.4 ps, which moved every lane branch by up to 30 ps at global route.
     - minor
     - Fixed in commit a5cdc9a, after run top-leafvt-1, where CUGR took the ``clk_sonet`` trunk 422 um round the die's west edge (straight about 158 um), with 377 ps of slew at its spine buffers and lane input hold at -70.6 ps on 1,367 endpoints. After CUGR the three trunk nets' M6 and M7 guides are replaced by the straight route, five GCells wide, which the detailed router follows. On top-leafvt the first ECO round then read -28.3 ps of flow hold before repair (-30.5 ps on top-coreflops) and no slew miss at a spine buffer.
     - trial runs top-twins-trial (e to h), top-leafvt-1, top-leafvt
   * - N1
     - The derivation of the 80 ps path at the lane's record FIFO first stages did not hold at the slow corner. Flat timing on top-twins asked for 88.9 ps from the clock pin at lane 7's write reset stage (83.2 ps of skew, 18.3 ps of hold time and 10 ps of uncertainty, less 22.6 ps of reconvergence credit), more than 80 ps. OpenSTA adds the stage's hold time to ``set_min_delay``, so the constraint asks for about 86 to 98 ps.
     - minor
     - Fixed in commit abf3055. The comment gives the requirement as 80 ps plus the hold time, against the 88.9 ps that flat timing asked for.
     - the lane's flow constraints timed on lane-ring's database (``80.00 min_delay``, ``6.74 library hold time``), and ``make targets`` on top-flathold
   * - N2
     - ``-from [get_clocks clk_core]`` also takes the inputs timed on ``clk_core``, so ``test_mode`` gained a hold check at the core reset synchronizer's first stage (+3.25 ps at the fast corner), where the clock-level exemption had none.
     - minor
     - Fixed in commit abf3055. The inputs timed on the other clock are exempt at the first stages. Exempting them from every register of the other clock, as first proposed, took the ``scan_en`` and ``test_mode`` hold arcs out of the lane's Liberty views, so the exemption stops at the first stages. The views written from lane-ring's database are byte-identical to lane-ring's.
     - OpenSTA on lane-ring's database at the fast corner (no path from ``test_mode``), and ``cmp`` of the written views
   * - N3
     - Floorplan and placement read the constraints that synthesis wrote, when the registers had only D pins. The per-pin exemptions then miss the scan pins, and 3,110 scan enable pins fed from ``scan_en`` are hold-checked from ``clk_core`` up to the tree stage.
     - minor
     - Not changed. No hold repair runs before the tree stage, and the tree stage reads the flow constraints again on the scan-inserted netlist, so from there on only the 12 first stages are checked. Only placement-stage hold figures differ.
     - OpenSTA on lane-ring's placed and final databases
   * - N4
     - The DEF parse for the lane's M6 obstruction skipped ``NEW M6 TAPER`` segments. On lane-ring 27 M6 route points of two trunk nets were skipped, all inside the outermost points.
     - minor
     - Fixed in commit abf3055. The parse takes ``TAPER``, ``TAPERRULE``, ``STYLE`` and ``MASK`` before the first point and stops with FLW-0100 on an M5 to M7 route that it cannot read. On lane-ring it reads 2,795 points, with the same outermost points (3.132 and 273.036 um).
     - the abstract run on lane-ring's database, and the pattern run on five sample lines, of which one (``NEW M6 VIRTUAL``) stops
   * - N5
     - The comment on the top's clock-pin limit said that the top's clock ports drive BUFx16f buffers. Each also drives a BUFx2 pad of the top's own tree, whose rise delay grows by 20.4 ps at the slow corner from 20 to 100 ps of slew, against 8.6 ps for BUFx16f, so at 100 ps the top's registers move against the lanes by up to 12 ps that the views do not show.
     - minor
     - Fixed in commit abf3055. The top's clock pins take 40 ps.
     - the top's written Liberty (``max_transition : 40.00`` on ``clk_core``)
   * - N6
     - The figures in the top's flow constraints did not match the reports. Sign-off gave +11.1 ps on ``ring_in_data[18]`` to ``u_station.chain_out_data[18]``, not +10.5 ps, so the difference from flat timing is 20.3 ps.
     - minor
     - Fixed in commit abf3055.
     - top-twins' sign-off hold reports
   * - N7
     - The integration notes still said that the top's own Liberty views carry no pin limits.
     - minor
     - Fixed. The caveat now gives the limits of both levels and the clock pins' figures.
     - the integration notes
   * - P1
     - The change does not move the register that the SONET lane port budgets count from. ``at_mean_arrival`` takes the register nearest the mean that the clock reaches on a rising edge, and the mux flops take an inverted clock, so the reference stays with ``u_sonet_watch`` (at the tree stage 464.5 ps slow and 240.3 ps fast, 146.9 ps and 57.6 ps after the mean of 317.6 ps and 182.7 ps). The comments and the floorplan note said that the flops set the mean the ports count from.
     - major
     - The floorplan note and the comments now say that the flops set the mean against which the port registers are held, while the budgets count from the nearest rising-edge register, one of the three ``u_sonet_watch`` registers, which the ECO keeps at most 90 ps behind the lanes at the slow corner. The integration notes give that register's offset from the mean on the final run. The reference itself is not changed.
     - OpenSTA on the trial tree stage (a review session), and the integration notes' figures from the release run
   * - P2
     - The flops' pass padded to the latest unpadded branch. Lanes 4 and 5's gate branches had one pad each from the fast-corner pass and are the latest at the slow corner, so they set no target, and their flops ended 31.1 and 36.1 ps ahead of the lanes' registers.
     - major
     - Fixed in commit 682ceab. The flops' pass takes the latest gate branch, padded or not, as its target.
     - the tree stage log of release 1.3's run, top-sonetflops (``clk_sonet  target 347.8 ps (max), set by lane4_gate``, the flops then at 334.6 to 350.6 ps at the slow corner against lanes at 326.6 to 347.4 ps), and ``make targets`` on it (the top's port registers on ``clk_sonet`` 25.8 ps from the mean at SS, 44.3 ps at FF)
   * - P3
     - The target that the flops' pass logged (309.7 ps) could not be reproduced on the tree stage's database (336.2 ps). Every branch read about 25 ps lower at the slow corner in the flow than afterwards.
     - minor
     - The cause was the trim step. A swapped master drops the estimated wires of the pad's nets, and the top branch's first pad sits on the port net, so after the fast-corner pass every branch read 26 to 33 ps early until the next estimate (lane 0's gate branch 335.5 ps, and 308.9 ps once that pad was swapped to the master it already had). Fixed in commit cad7411. The trim now tries each flavour on every branch of the pass at once and estimates the wires before it measures, which also corrects the flavour choices of the ``clk_core`` and ``clk_ring`` passes (``clk_core`` spread 26.9 ps at the slow corner on the trial tree stage, 34.6 ps before). An estimate after each single swap was still in the ``clk_core`` pass after 5 minutes, where the whole tree stage had taken 3.5 minutes, and that trial was stopped. Every pass logs each branch and the one that sets its target.
     - an OpenROAD session on the trial tree stage's database, and the tree stage log of the release run
   * - P4
     - The floorplan note still said that every mux flop is balanced to the clock at its gate, and no row covered the new balance.
     - minor
     - Fixed. The floorplan note, section Clock trunks, gives the two rules and the SONET enable's setup (half a period).
     - the floorplan note
   * - P5
     - The specification's Targets table held port registers within 40 ps, while the check used 128 ps at 3.215 ns.
     - minor
     - Fixed in commit 09b7602, before the review, which gives 80% of sign-off's window of 5% of the period as the plan does. The review read the table as it stood at release 1.2.
     - the specification, section Targets
   * - Q1
     - Padded to 50 ps ahead of the latest branch mean at the slow corner, the core-side mux flops lay at 283.4 to 296.8 ps on the trial tree stage. From the tree stage to the routed top, release 1.3's own registers came 3.4 to 59.7 ps later and the flops' pad chains 5.6 to 7.5 ps, so the routed spread over every ``clk_core`` register would be about 117.0 ps at the slow corner and 97.4 ps at the fast one. The balance report's 62.7 ps was a spread of branch means, not of registers.
     - blocking
     - Fixed in commit 672d996. The flops are padded after the rest of ``clk_core``, at the fast corner, to 15 ps ahead of the latest gate branch. On the trial tree stage they lie at 369.5 to 395.4 ps slow and 202.4 to 213.2 ps fast, inside the window that release 1.3's other registers leave routed (about 327 to 407 ps and 194 to 283 ps). The balance report still gives branch means, and ``make targets`` gives the figure over registers.
     - OpenSTA on the trial tree stage and on release 1.3's (a review session), the tree stage log of commit 672d996's trial, and ``make targets`` on the release run of that commit
   * - Q2
     - A BUFx2 pad chain balanced at the slow corner keeps only 0.42 of its delay at the fast corner, against 0.64 to 0.67 for the rest of the tree, so the flops would stay early at the fast corner.
     - major
     - Fixed in commit 672d996 by balancing the chain at the fast corner. The SLVT pads that it uses keep 0.42 of their slow delay at the fast corner and the RVT pads 0.36 on the trials, so the pad kind alone does not mend this. Balanced at the fast corner with RVT pads, the flops reached 403.9 to 422.6 ps at the slow corner, later than every other register, and with SLVT pads 369.5 to 395.4 ps.
     - the tree stage logs of the trials with RVT and SLVT pads
   * - Q3
     - The flops no longer set the ``clk_core`` target (354.3 ps on release 1.3, 344.4 ps now), and lanes 3 to 5's gate branches lost the pad that they had, ending up to 25.7 ps under the latest branch, because only the padded branches were measured again after each round.
     - major
     - Fixed in commit 672d996. Every branch is measured again after each round. Lane 4's gate branch takes its pad again. Lanes 3 and 5 stay 16.6 and 18.6 ps under the target at the slow corner, less than half a pad, which the balance rounds away. The target itself is still taken once, before any pad.
     - the tree stage log of commit 672d996's trial (``clk_core`` spread of branch means 69.5 ps slow with the flops, 18.1 ps without)
   * - Q4
     - The change's comment gave the enable about 77 ps of gating setup where the trial had 136.7 ps, and kept 30 ps of the spread limit for routing where the other registers already took 72.5 ps of it.
     - minor
     - Fixed in commit 672d996. The comment gives the routed window and the pads' corner ratios, and the floorplan note, section Clock trunks, the gating setup.
     - the comment in clock_balance.tcl and the floorplan note
   * - Q5
     - Balanced at the fast corner to 15 ps ahead of the latest gate branch (commit 672d996), the flops lay at 369.5 to 395.4 ps slow on the trial tree stage, predicted at 375.9 to 402.7 ps routed from release 1.3's shifts. That left 11.7 ps before the spread limit and 4.2 ps before lane 4's flops became the latest register, while release 1.3's padded SONET flops had moved 6.3 to 16.6 ps from the tree stage to the routed top. A chain balanced at the fast corner lies 2 ps late at the slow corner for every picosecond that it lies late at the fast one.
     - major
     - Fixed in commit b825c28. The lead is 25 ps and the pass rounds towards early (row Q6). On the trial tree stage the flops lie at 347.4 to 360.8 ps slow and 189.1 to 195.3 ps fast (early), so 16.6 ps of routing shift would put them at 377.4 ps at most, inside the window at both ends.
     - the tree stage log of commit b825c28's trial, and ``make targets`` on the release run of that commit
   * - Q6
     - The flops' pass rounded pad counts to the nearest pad and trimmed the last pad to the nearest figure on either side, so six of the eight branches ended past the target, by up to 9.7 ps at the fast corner (lanes 3 and 4), about 19 ps at the slow corner.
     - major
     - Fixed in commit b825c28. With rounding early the pass counts pads down and the trim keeps only flavours that leave the branch at or before the target. On the trial the flops end 4.4 ps before to 1.8 ps past the target of 193.5 ps (fast), the last after the final legalization and estimate.
     - the tree stage log of commit b825c28's trial
   * - Q7
     - The target is taken once, before any pad. Pads on the other branches change the load on the taps, and the branch that set the first pass's target (lane 0's gate, 344.5 ps) read 335.9 ps afterwards.
     - minor
     - Not changed. Pads are never taken off, so a target measured again could fall below branches already padded to it. The first pass's branch means end 18.1 ps apart at the slow corner on the trial.
     - the tree stage log of commit b825c28's trial
   * - Q8
     - The trim tries RVT, LVT and SLVT on the last pad of each branch, so the flops' SLVT chains ended with 2 LVT pads on the trial of commit 672d996.
     - minor
     - Accepted. Only the last pad of a chain of 9 to 11 can change flavour, which moves the chain's corner ratio little, and the pass then balances at the fast corner on the figure that the chain gives.
     - the tree stage log of commit b825c28's trial (flops within 6.2 ps of each other at the fast corner)
   * - Q9
     - The comment in the balance script gave the flops' routing shift as that of pad chains (release 1.3 had none on the core side), the SLVT chain's corner ratio as 0.42 where the trial gave 0.49 to 0.50, and the slow window's end as 407 ps, which is where a flop would set the insertion figure, while the spread limit allows 414.4 ps.
     - minor
     - Fixed in commit b825c28.
     - the comment in clock_balance.tcl
   * - Q10
     - The 16 flops, at 160.6 to 176.8 ps before, now lie over the 350 ps insertion limit, which any later fix of row F1 must bring down with the rest.
     - minor
     - Accepted. The insertion limit was already missed at 406.9 ps, and row F1 names the flops with the other registers.
     - row F1
   * - V1
     - On top-sonetflops, sign-off (the top with the lane's Liberty views) gave the path from ``scan_in[18]`` into lane 6 25.3 ps more setup slack than flat timing (153.7 against 128.4 ps, FAB, slow). The views' setup arcs leave out the 5% OCV derate inside the lane (14.1 ps on this path) and assume ideal edges at the lane's pins (17.7 ps), and the view gives ``clk_lane`` its late load only (1.4 ps). Flat timing also launches the port from another reference register, because it averages the lanes' registers into the mean arrival (8.0 ps the other way).
     - major
     - Not changed. Flat timing, which ``make signoff`` runs in every mode and corner, times these paths with the derate and the real slews, and it meets setup and hold. Kept on the data ports in the abstract's constraints, the driving cells would put the slew part into the arc (20.25 ps in place of 2.55 ps on this arc). ``write_timing_model`` drops the derate with or without them. The hold arcs, the other lane pins and the fast corner were not traced.
     - OpenSTA sessions of the lane alone, of the flat design and of the top with the lane's view (a review session): a copy of the view with the derate, the slews and the clock pin's early load put in gives 120.41 ps, against 120.40 ps flat with sign-off's reference register
   * - W1
     - The leaf step's fast-corner test read the fast corner's early arrivals, because with both corners in one session the early side of ``pin_latency`` is the fast corner's, while flat timing takes the late arrival at each corner. On top-coreflops the same registers spread 65.9 ps early and 79.8 ps late at the fast corner, so the test never fired (earliest 171.7 ps against 241.5 - 70 = 171.5 ps).
     - major
     - Fixed in commit 4d72d7b. The step takes each corner's late arrival from the tags of the paths at the pin. It then reads 278.0 ps as the latest at the fast corner, as flat timing does.
     - top-leafvt-trial (second version), top-leafvt
   * - W2
     - The lanes entered the latest register as pin plus view mean plus 15.3 ps (half the lane skew, typed in). Flat, every lane's latest register lay 19.6 to 19.8 ps later than that, since the view's mean is 14.7 ps under the flat mean (row V1) and the latest lies 20.3 ps after the flat mean. Where a lane is latest, the step would have worked against a latest about 20 ps too early.
     - minor
     - Fixed in commit 4d72d7b. The lanes enter at pin plus view mean only, so the latest can only be underestimated, and a low estimate only slows fewer leaves. On top-coreflops a top register is the latest at both corners (404.8 and 278.0 ps against 390.9 and 272.5 ps for lane 4).
     - top-leafvt-trial
   * - W3
     - The 45 ps ring allowance was not derived from the data. Flat timing takes the ring inputs' reference from a lane ring register 46.6 ps ahead of the top register that the flow takes (140.9 against 187.5 ps, fast), and the data path is the same 96.4 ps in both, so flat hold there is the flow's minus 46.6 ps plus the allowance. This predicts all five flat misses of top-coreflops. With 45 ps the vt stage's 3 ps hold target would leave 1.4 ps flat. The gap between flat and sign-off there moved by 23.2 ps from top-twins to top-coreflops.
     - major
     - Fixed in commit 4d72d7b. The allowance is 60 ps, which leaves about 16 ps flat at the 3 ps target. A move of the reference like the 23.2 ps above would still take most of that.
     - flat hold of ``make targets`` on top-leafvt
   * - W4
     - The trial ran with top-coreflops' flow constraints (30 ps), so it says nothing about the new allowance. The flow constraints are a synthesis input, so the top is rebuilt from synthesis and the detour, the leaf set and the figures will differ from the trial's.
     - minor
     - Accepted. The full run top-leafvt is the test of both.
     - top-leafvt
   * - W5
     - The step slows the leaves that routing left on time, not the late ones. The 18 slowed leaves routed within -2.2 to +3.9 ps of their tree-stage estimate, and the eastern leaves came out 53.5 to 55.5 ps late. The latest register, and so the 404.8 ps insertion of row F1, stays where it is.
     - minor
     - Accepted. The step is aimed at the spread. The late side comes from the router's detour on ``clknet_2_3_0_clk_core_top_net``, which we did not find a cause for, and row F1 stays open. The script's comment said the western leaves were early, and it now says the eastern ones are late (commit 4d72d7b).
     - row F1
   * - W6
     - Hold through the slowed registers: 346 endpoints captured by them lose up to 5.88 ps (worst of them 18.97 to 14.07 ps) and setup falls by up to 15.26 ps at 1,336 endpoints launched from them (least 141.1 ps). No hold path from a slowed register into an unslowed one loses slack, and worst hold stays +3.61 ps.
     - fine
     - No change.
     - the review's sessions in FAB and shift with sign-off's constraints and extraction
   * - W7
     - Swapping a clock buffer on the routed database: the BUFx24 SLVT, LVT and RVT cells differ only in the implant layer of their obstruction, so footprint, pins and wires stay and the extraction holds. The worst clock-pin slew behind a slowed leaf rises from 25.9 to 28.6 ps (worst of the top 39.5 ps, limit 60 ps at the typical corner), and 18 SLVT cells fewer.
     - fine
     - No change.
     - the review's reading of the LEF and sessions, top-leafvt-trial
   * - W8
     - The extra hold buffers on the ring inputs cannot hurt their setup: the least ring-input setup slack is 4,803 ps in the flow and 4,808 ps at sign-off (4,000 ps input delay on a 10 ns clock), against about 30 ps per BUFx2.
     - fine
     - No change.
     - the review's session with the flow constraints
   * - W9
     - The message number FLW 91 of the leaf step was already used by three other flow scripts and is quoted in run records, and its comment gave one step as 5 to 15 ps where the trial gave 4.9 to 5.5 ps and 8.6 to 9.4 ps at the slow corner.
     - minor
     - Fixed in commit 4d72d7b (FLW 101 and 102, and the measured steps in the comment).
     - the leaf step's script
   * - T1
     - The three trunk guides share one M7 column, and the router put the trunks of three asynchronous clocks on adjacent M7 tracks (x = 112.720, 112.784 and 112.848 um) for about 125 um. The ``clk_sonet`` trunk has 19.6 fF of its 32.1 fF as coupling to the other two. Beside it the ``clk_ring`` trunk takes 53.0 ps with 161.7 ps of slew, where CUGR's own straight route on top-leafvt-1 gave 27.2 ps and 85.2 ps, so every lane's ring pin comes 31 ps later at the slow corner and 25 ps later at the fast one, and the ``clk_sonet`` lanes 14 to 16 ps later than on top-coreflops. The timer grounds the coupling, so crosstalk between these clocks is in no figure.
     - major
     - Fixed in commit 4e22725. Each trunk takes an M7 column of three GCells between the straps at 109.09 and 119.17 um, clear of the spines' column by a GCell and of each other by at least one (109.44 to 111.15, 115.14 to 116.85 and 117.42 to 119.13 um on top-leafvt's global route). The first form of the fix cut the gap in three and put ``clk_sonet`` on the spines (row U3). The M6 runs along the driver row and the spines' row stay shared (row U4). Run top-columns is the first with the fix.
     - the review's extraction of top-leafvt's first detailed route
   * - T2
     - The ``clock_spine`` rule of the top's trunk and spine nets (and the lane's ``lane_trunk`` rule) does not exist as written: ``create_ndr -width {M6:0.064 M7:0.064}`` reads each entry as a layer range, the tree stage logs ODB-1009 ten times, and every routed trunk segment is 32 nm wide with default spacing. The floorplan note said double width and spacing.
     - major
     - Closed by removal in commit 4e22725. Commit a29bf1d wrote the rules as layer and value pairs and read them back (the read-back stopped the stage on the old form), but the kit's width table allows no double width (row U1), and the tree stage's estimates would not see a wider rule (row U2). The trunks keep the default width that every run has had, and the comments and the floorplan note say so. A trial of the lane with trunks at the next allowed widths (120 nm on M5, 160 nm on M6) is recorded as run lane-widetrunk-trial.
     - 4_1_cts.log of the top and the lane
   * - T3
     - The ``clk_core`` and ``clk_ring`` trunk drivers' pins lie under the M6 strap pair at y = 233.60 to 234.27 um, so the router left them on M2, M4 and M5 outside every guide (11.8, 7.3 and 18.7 um of off-guide wire for the three trunks, against 1.3 to 2.3 um on top-coreflops), and the ``clk_ring`` trunk's resistance rose from 2,228 to 2,606 ohm.
     - minor
     - Open. A driver row clear of the straps, or the guide's M6 run moved off the strap pair, would remove the escape.
     - the review's database queries
   * - T4
     - The trunk guides are laid after the global route's slack report and clock balance report, so ``5_1_grt.log`` describes CUGR's discarded detour (hold -83.90 ps, ``clk_sonet`` lanes at 486.6 ps slow on top-leafvt).
     - minor
     - Open. Run records take the trunk figures from the detailed route's extraction, as this table and the run record do.
     - 5_1_grt.log of top-leafvt
   * - T5
     - A trunk net that an ECO round frees (a violation on it, or a resized trunk or spine buffer) is routed again by plain CUGR in ``eco_route.tcl``, which does not lay the straight guides, so the detour could return without a message.
     - minor
     - Open. On top-leafvt no trunk or spine net was named in a violation in the first round, and every trunk kept its 18 guides into the first round's placed database.
     - the review's query of 5_4_eco_1_placed.odb
   * - T6
     - The ECO's ``clk_sonet`` pad step runs before the extraction is read, and it printed the same 151.6 ps and swapped the same seven pads on top-coreflops, top-leafvt-1 and top-leafvt, whose ``clk_sonet`` lanes differ by up to 100 ps.
     - minor
     - Fixed in commit a29bf1d. The round reads its extraction before the step. On top-leafvt's first route the step then reads 132.6 ps slow and -4.4 ps fast and swaps five pads, where it read 151.6 and 28.1 ps without parasitics and swapped seven (row U6 for the warning that followed).
     - the first ECO round's logs of the three runs
   * - T7
     - The comment and commit message gave the trunks as 230 and 422 um (213.9 and 402.4 um of M6 and M7, 215.2 and 408.9 um in all) and the straight route as 158 um (163.2 to 167.6 um routed), said that the tree stage balances on the straight route (routed, the ``clk_sonet`` lanes land 33 ps slow and 24 ps fast after the tree stage, ``clk_ring`` 28 and 22 ps, mostly from row T1), and the message prints the column's GCell edge (111.15 um) where the trunks run at 112.72 to 112.85 um. The script also opened with run history.
     - minor
     - Fixed in commit a29bf1d. The script's comment gives the hazard and its action without run history or figures, and the run record of top-leafvt keeps the measured figures.
     - the trunk guide script
   * - T8
     - Hold at the first ECO round before repair: -28.30 ps on 453 endpoints (``u_station.hold_cycles[22]/SI``), against -30.51 ps on 446 on top-coreflops and -70.61 ps on 1,367 on top-leafvt-1. Hold TNS at the start of repair is 42% above top-coreflops' (-221.3 against -155.8 ps), which we did not trace.
     - fine
     - No change.
     - 5_4_eco_1.log of the three runs
   * - T9
     - The guides are connected, contain CUGR's pin stacks and keep the column between the M7 straps (about 44 tracks), and the detailed route ends at 489 violations on M3 to M5 with a report identical to top-leafvt-1's, none on a trunk or spine net (482 on top-coreflops).
     - fine
     - No change.
     - 5_2_route.log and 5_route_drc.rpt of top-leafvt
   * - U1
     - The kit's technology LEF restricts wire width by a width table: 24, 120, 216 nm and so on for M5, and 32, 160, 288 nm and so on for M6 and M7. The rewritten rules asked for 48 nm on M5 and 64 nm on M6 and M7. The detailed router does not check the table, but the flow's DRC deck does (M5.W.3, M6.W.3, M7.W.3), and those rules fail sign-off's DRC. Redrawn at the rules' widths, the trunk nets of release 1.4 gave 60 M5.W.3 and 8 M6.W.3 markers in the lane and 94 M6.W.3 and 6 M7.W.3 at the top, none at the drawn width. Long runs pass. The markers lie on pieces shorter than the check window (the spines' stubs to the taps, the trunks' jogs).
     - major
     - Fixed in commit 4e22725 by taking both rules out. The first start of ``make signoff`` of a29bf1d was stopped in the lane's detailed route.
     - the review's DRC deck runs on redrawn copies of release 1.4's trunk nets and on test shapes
   * - U2
     - The tree stage balances on ``estimate_parasitics -placement``, which takes R and C per layer and ignores a net's rule. On the tree-stage database of top-leafvt a double-width rule on the ``clk_sonet`` trunk and north spine left their wire capacitance (27.91 and 18.34 fF) and every branch latency unchanged. Routed wide, those nets would make the lanes earlier than the balance assumed, while the top's own tree stays the same, against 7.4 ps of margin in the ``clk_core`` spread.
     - major
     - Fixed by the removal in row U1. Any later wide-trunk rule needs the balance to take the trunk and spine delays from an extraction or from R and C scaled to the rule.
     - the review's estimate on 4_cts.odb of top-leafvt
   * - U3
     - The first form of the column fix cut the strap gap in three. The middle third (113.43 to 115.14 um) lay on the three north spines, which run on M7 at x = 113.81 to 114.06 um from y = 105 to 207.5 um because every tap sits at x = 113.78 to 113.99 um. The ``clk_sonet`` trunk would have run about 100 um beside the ``clk_core`` and ``clk_ring`` spines, which moves row T1's hazard to other nets.
     - major
     - Fixed in commit 4e22725. The columns keep a GCell clear of the taps' column and of each other, and the stage stops (FLW 109) when three such columns do not fit. FLW 109 was seen to stop the script on a gap narrowed by 5 um.
     - the review's queries of top-leafvt's routed database and the trunk guide log
   * - U4
     - Only the M7 run has a column of its own. The three trunks' M6 guides along the driver row overlap for about 25 um and along the spines' row for up to 8 um, so asynchronous trunks can still take adjacent M6 tracks there.
     - minor
     - Accepted. The driver row lies under the pins and the spines' row holds all six spine buffers, and the shared runs are about a fifth of each trunk. The script's comment says that only the M7 runs are separate.
     - the review's reading of the guides on top-leafvt's global route
   * - U5
     - The rules' spacing (48 nm on M5, 64 nm on M6 and M7) lay under the kit's spacing beside a wide wire (72 nm), so the router would have used the table and the read-back checked a value that had no effect.
     - minor
     - Closed by the removal in row U1.
     - the kit's spacing tables
   * - U6
     - Two checks passed without proving the result. The rule read-back proved the rule's contents but not that the routed trunks were wide. The ``clk_sonet`` pad step stops on its fast bound with only a report line, so a route that starts more than about 150 ps behind at the slow corner ends over the 90 ps bound without a warning.
     - minor
     - Fixed in commit 4e22725 for the pad step, which now warns (FLW 110) when it ends over its slow bound. The read-back went with the rules.
     - the review's replay of the pad step on top-leafvt's first route
   * - X1
     - The global route's capacity cut on M2 to M5 was asked for by ``set_global_routing_region_adjustment`` over the lanes and channels only. CUGR reads no region adjustment. With the region over the lanes, over the whole die, over the top strip alone, or with no region, the guide files on top-columns-2's tree-stage database are byte-identical (overflow 104, 311,515 um). The change therefore removed the cut everywhere, and its comment and commit message described a cut that did not exist. Nothing in the stage checked that the cut took effect.
     - major
     - Fixed in commit 6819ab4. The region call is gone and the comment says that M2 to M5 carry no cut. The global route of the same database then writes a byte-identical ``5_1_grt.odb`` and guide file. The ECO rounds read the same script through CUGR, and we did not run them at 6819ab4.
     - the review's global routes of the tree-stage database with five settings, and a route with the corrected script
   * - X2
     - Without the cut three lane crossings lost their M7 runs. ``net6749`` to ``net6751`` (drivers ``place6750`` to ``place6752`` in the channel between lanes 1 and 2, loads in counter unit 2 at about (100, 232) um) run about 316 um on M4 and M3, down the die's west edge column, where the old cut gave them 119 to 170 um on M7. Their loads are the ten worst slew pins of the global route (627 to 636 ps against 320 ps), and the worst path through them takes 387.8 ps from the lane pin to ``_33068_/Y`` against 124.2 ps. They are the only such nets among 564 signal nets that cross a lane.
     - major
     - Fixed in commit f01c005, after release 1.6. A lane crossing without an M7 guide after the global route or an ECO round's route gets a straight route with an M7 column at its driver, as the trunks do. On the first route the three nets' load slew fell from 306 to 417 ps to 173 to 235 ps, and run top-crossings passed the top's sign-off and the own targets from the global route on. Release 1.7 (commit 3e7c5e3, run top-clearance) carries the change with the fixes of rows Z1 to Z4 and D1 to D7, from one clean ``make signoff``. A fresh review of the change gave rows Z1 to Z7, whose two major rows are latent on top-crossings. Before that fix the ECO's repair took these nets' slew. A die-wide cut of 0.5 (five detours, setup -175.4 ps) and M3 and M5 blocked in the edge columns (overflow 982, hold -132.5 ps) did worse.
     - the review's guide analysis of the tree-stage database's global routes
   * - X3
     - The commit message gave overflow as 104 against 211. The 211 is counted against the capacity that the cut left, and the 104 against the full one. Counted against the full capacity on both, the tracks over capacity fall from 152.5 to 117.7.
     - minor
     - Fixed in the run record of top-region, which gives both counts.
     - the review's reading of the GCell capacity and usage stored in the database
   * - X4
     - The region call left 726 ``GRT-0113`` warnings in every global route and ECO round, which buried the other warnings of those logs.
     - minor
     - Fixed in commit 6819ab4 with the call.
     - 5_1_grt.log of top-region
   * - Y1
     - The first form of the gate pad step (commit 771397e) took the pad off before the round recorded its nets' pin sets. The tap net of lane 4's gate (``clk_core_tap4_net``) then counted as unchanged, so it kept its guides, which covered the gate's input gcell on M6 only, and its extraction from before the edit, which ends at the removed pad's input and leaves ``u_clock_mux4.u_gate_core/A`` without a wire for the round's repair and hold repair.
     - major
     - Fixed in commit d418d9d. The pin sets are taken before the step, and after a removal the round reads the kept extraction, which estimates the changed nets. On top-gatepad the round reads the extraction of 48,266 nets and estimates one, the tap net, which loses its guides and is routed again. The first start of ``make signoff`` of 771397e and its incremental start were stopped before the ECO's route.
     - the review's reading of the step against the first route's guides and SPEF of top-region, and 5_4_eco_1.log of top-gatepad
   * - Y2
     - The step compares a padded gate branch with the latest unpadded gate branch, not with the limit on the latest register (350 ps) or with the spread over every register. With the global route's branch figures of top-region (where the balance's figures for the mux flops and lane pins lie later than the gates), it would take lane 4's pad off without moving the latest register and make lane 4 the earliest branch.
     - minor
     - Accepted for this form. In flat timing of top-region the latest register (``u_lane4/u_analysis.u_crc_terms.open_residue[20]``, 357.9 ps) lies behind lane 4's gate, and the balance's flop figures carry a 25 ps lead that flat timing does not see. The flat targets check both limits after the step, and their result on top-gatepad is in the run record. A form that tests the limit itself would need flat figures in the ECO round.
     - the review's case on 5_1_grt.log of top-region, and flat_fab_slow of top-region
   * - Y3
     - Pads come off until the branch is at or below the reference, with no rounding to the nearest, so a branch can end almost one pad early.
     - minor
     - Accepted. On top-gatepad lane 4's branch lay 8.5 ps behind the reference, and its pad's share was 21.8 ps, so rounding to the nearest would have kept the pad and with it the miss of the 350 ps limit. The spread over every register, which an early branch widens, is checked by the flat targets. On top-gatepad lane 4's earliest register became the earliest of all (306.8 ps, 1.9 ps before the top's own), and the spread fell from 46.4 to 39.8 ps.
     - the review's case, and 5_4_eco_1.log of top-gatepad
   * - Y4
     - With every gate branch padded there is no reference, and the step did nothing without a warning. It also gives no warning when the reference itself lies over 350 ps.
     - minor
     - The first case warns (FLW 113) since commit d418d9d. The second stays open, because the branch figure uses the lane view's mean register latency and not the latest register, so it cannot be held to 350 ps.
     - the review's reading of the step
   * - Y5
     - The step decides at the slow corner only. Taking a pad off also makes the lane's clock earlier at the fast corner (roughly 10 to 15 ps for a 23.6 ps pad), so the lane's east outputs and ``scan_out`` lose hold margin.
     - minor
     - The round's own hold repair runs after the step on the new extraction (65 endpoints before repair, 3 hold buffers, as on top-region). On top-gatepad hold is met by 14.3 ps at sign-off and by 7.3 ps flat at the fast corner, as on top-region (14.4 and 7.3 ps). We did not list the slack at lane 4's east outputs.
     - the review's reading of the step, and 5_4_eco_1.log of top-gatepad
   * - Y6
     - Each pad's share is measured with every pad in place, so for the second pad of a chain and later ones the share is an estimate, and the figure that the report line gives after the removal is not measured again. The step's comment says that the tree stage pads gate branches towards the latest one, while it pads the top, lane pin and gate branches towards the latest of those three kinds.
     - minor
     - Accepted. Only single pads occur on the gate branches in our runs. The comment stays as it is in the release commit, so that the ECO stage's inputs do not change after the release run.
     - the review's reading of the step and of post_cts.tcl
   * - Y7
     - The kept extraction still carries the coupling capacitors of other nets to the removed pad's output net, and each read of it gives one ``STA-1650`` warning per such capacitor (144 in the first round of top-gatepad). Those couplings are dropped until the round's new route.
     - minor
     - Accepted. The capacitors are a few of the neighbours' coupling, and the new route extracts every net again.
     - 5_4_eco_1.log of top-gatepad
   * - Z1
     - The crossing test takes a net as crossing lane k only with pins below the lane's lower edge and above its upper edge. Lane pins on a lane's north face lie 0.096 um inside the lane, so a net from below lane k to a pin on its north face is never examined (``ring_ack[2]``, from lane 1's ``ring_out_ack`` at y = 180.53 um to lane 2's ``ring_in_ack`` at y = 154.61 um). Of 379 such nets the test finds 8, and the whole ring daisy chain is missed. All 371 have M7 guides on release 1.6 and on top-crossings.
     - major
     - Fixed in commit ba6913d. A pin within one GCell of a lane's edge counts as outside that lane. With ports (row Z4) the test examines 935 lane crossings on top-crossings' tree-stage database and still finds the same three without M7. A lane pin's run then needs a row clear of the lane (row D1).
     - the review's queries of the 5_1_grt.odb of top-crossings and top-gatepad, the review's check of every lane pin (no pin on a south face, and the west and east pins at least 1.818 um from a lane's top and bottom edges)
   * - Z2
     - The M7 column is one GCell wide at the driver's column and ignores the power straps. Six GCell columns (65.55, 119.13, 129.96, 140.79, 226.86 and 280.44 um) have no free M7 track under a VDD and VSS strap pair, and nine crossing drivers lie in one of them (``place6744`` at (140.87, 155.39) um among them). A net straightened there would get a column with no track.
     - major
     - Fixed in commit ba6913d. The column moves to the nearest one that has an M7 track clear of the straps, each strap widened by the spacing that the spacing table asks beside its width (0.072 um beside a 0.288 um strap) and by half a wire. The six columns above have no such track, and eight more (33.06, 43.89, 54.72, 151.62, 194.37, 205.20, 216.03 and 269.61 um) have none either. Commit 38335a1 counts the other nets' guides row by row (row D3). A first form of the rule, not committed, called a column full when straps covered half of it or any clock guide lay in it, and moved ``net6750`` from 143.07 to 142.50 um.
     - the review's strap and track count on the trial's database, the review's independent count, equal on all 495 columns
   * - Z3
     - A driver's column can fall in a clock trunk or spine column (14 crossing drivers lie there, ``ring_addr[137]`` to ``[141]`` among them), which would put a data net beside a trunk, the case of row T1.
     - minor
     - Fixed in commits 38335a1 and 3e7c5e3 after a first form in ba6913d (rows D2, D3 and D5). A clock guide of over 10 um in a column or beside it rules the column out. On top-crossings' tree-stage database this moves the three straightened nets from beside the top's ``clk_core`` root nets (``clk_core_top_net``, 26.8 um at 141.93 um, and ``clknet_0_clk_core_top_net``, 21.1 um at 144.21 um) to 143.07 and 145.35 um.
     - the review's query of the trial's database, the global route of that database with commit 38335a1
   * - Z4
     - Nets with a top-level port are never examined, because the test reads instance pins only (59 crossings, the scan ports).
     - minor
     - Fixed in commit ba6913d. Ports count as pins, and an input port drives its net. None of the 59 has a port inside a lane's rows, and every one has an M7 guide today.
     - the review's query of the global route of commit ba6913d
   * - Z5
     - Each row of loads gets its own M6 run back to the driver's column, so ``net6749`` and ``net6751`` each carry two parallel M6 runs of about 40 um in the final DEF where one would do.
     - minor
     - Accepted for now. The slew of those nets is met with margin (173 to 235 ps on the first route).
     - 6_final.def of top-crossings
   * - Z6
     - A lane pin that is a load outside the driver's column gets an M6 run inside the lane's M6 blockage. The pin stack itself matches what CUGR builds.
     - minor
     - Open. No such net was straightened on top-crossings.
     - the review's reading of the script
   * - Z7
     - The global route's own slew report still shows the detour (633 to 636 ps on the three nets' loads), because its parasitics are estimated before the guides change. The script's GCell procedure copies the one in the trunk guide script.
     - minor
     - Accepted. The first route's extraction gives the figures of the run record.
     - 5_1_grt.log of top-crossings
   * - D1
     - A lane pin on a lane's north face lies on M5 just inside the lane, and its GCell row lies mostly or wholly inside the lane, where the lane blocks M6 from 5.752 to 276.128 um. The straight route put the pin's M6 run in that row. In a CUGR rerun in memory on top-crossings' tree-stage database, ``net10055`` (``u_lane3/scan_in[2]`` to ``hold10056/Y``) went round the west edge and got an M6 guide whose nine tracks all lie at or under lane 3's top edge. Per lane 55 to 138 crossings have such a pin, and the part of the pin's row outside the lane is 0 to 360 nm.
     - major
     - Fixed in commit 38335a1. A lane pin on a north or south face takes a stack up to M5 in its own GCell, an M5 guide to the first row clear of the lane, and its M6 run there. A pin on a west or east face keeps the net's CUGR guides, with warning FLW-0116. In the rerun ``net10055``'s run lies in the row from 128.82 to 129.39 um, above lane 3's edge at 128.79 um. No net straightened on the flow's own global route has a lane pin, so the flow's guides do not change for this row.
     - the review's probes and in-memory CUGR rerun (not the flow's global route, 479 overflow against 104)
   * - D2
     - The clock rule of commit ba6913d rejected only a column that a clock guide overlaps, so a column right beside a trunk passed. On a route of the same trunk guides the ``clk_core`` trunk's wire lies on its guide's last track at 111.104 um, one pitch from the first track of the column at 111.15 um, along up to 128 um.
     - major
     - Fixed in commit 38335a1. A clock guide of over 10 um rules out its column and the neighbouring ones.
     - the review's query of a first detailed route with the same trunk guides
   * - D3
     - The clock rule of commit ba6913d fired on every M7 guide of a clock net, which the top's tree has all over its area as stubs of two to twelve GCells, and other nets' guides were counted over the whole span instead of per row. In the rerun ``net7010``'s driver column at 134.52 um had nine clear tracks and three users and was rejected for six stubs, and the net went 12 GCells east. A sweep on top-crossings' database moved one driver 19 GCells.
     - major
     - Fixed in commit 38335a1. Users are counted row by row, and a clock guide of 10 um or less counts as one user. In the rerun ``net7010`` and ``net10055`` keep their drivers' columns.
     - the review's in-memory rerun and sweep, the same rerun with commit 38335a1
   * - D4
     - The strap test ignores a strap's extent in y, and a net without a driver is skipped without being counted. The column search has no distance limit, though its log line names the chosen and the driver's column.
     - minor
     - Accepted. Every M7 strap runs from 2.151 to 282.159 um, and no crossing net lacks a driver.
     - the review's query of the global route of commit ba6913d
   * - D5
     - The 10 um clock rule of commit 38335a1 measured each guide, but CUGR splits a clock's run at its branch points. ``clknet_1_1__leaf_clk_ring_top_net`` runs 12.54 um unbroken in the column at 135.09 um as guides of 7.98, 2.85 and 2.85 um, so that column and its west neighbour passed. There are 15 such runs over 10 um made only of shorter guides, up to 24 um.
     - major
     - Fixed in commit 3e7c5e3. A clock net's guides that touch in one column are joined before the rule measures them. The columns at 134.52 to 135.66 um are now ruled out over rows 226 to 400. No net straightened today spans those rows, and the global route's guides did not change.
     - the review's probes of the global route of commit 38335a1, our probe of the same database with commit 3e7c5e3
   * - D6
     - Any block counted as a lane in the run row rule, so a crossing to one of the 24 SRAMs would have warned that a pin lies on a lane's west or east face and kept its detour (4,376 SRAM pins), or moved the run row of 120 SRAM pins.
     - minor
     - Fixed in commit 3e7c5e3. Only a pin of a ``pmon_lane`` instance takes a row outside its block. No crossing has an SRAM pin today.
     - the review's query of the global route of commit 38335a1
   * - D7
     - The column search sorted its two candidates as text, so from column 100 it tried 101 before 99, against its comment.
     - minor
     - Fixed in commit 3e7c5e3. The candidates are sorted as integers.
     - the review's reading and probe
   * - D8
     - A lane pin still gets guides from M1 to M4 in its own GCell, 92 to 95% of which lies under the lane's blockage.
     - minor
     - Accepted. The guides are unused but harmless, and ``net10055``'s 16 guides form one connected group in the rerun.
     - the review's connectivity check of the in-memory rerun
   * - D9
     - The M6 runs are not checked for capacity. The three straightened nets' runs are 44 um long, because the column sits at the driver's x and the loads lie near x = 100 um. In the M6 rows 406 and 408, which have 9 tracks each, other nets' guides reach at most 8 and 9 nets per GCell, and with the runs 11, so 20 GCells in each row exceed the track count where none did.
     - major
     - Open. The fault predates the fixes of rows Z1 to Z4 and D1 to D7. A column chosen between the driver and the loads, or runs moved to rows with free M6 tracks, would answer it. The detailed routes of top-crossings and of the release run were made with these runs.
     - the review's M6 guide count on the global route of commit 38335a1
   * - A1
     - The requirements give utilization as a design point, 52% in the lane and 54% at the top. The Targets table read it as a ceiling, so ``make targets`` passed the strips at 48.1% and 43.9% at the floorplan, and a strip at 30% would also have passed.
     - serious
     - ``make targets`` holds each strip at the floorplan at its figure or at most one point under it and fails on the release. The miss stands in the pending list (``targets-utilization``), because the outline was fixed at RTL freeze from the routed areas of lane-signoff and top-spine, which held more cells than the release.
     - ``make targets`` on the databases of release 1.7, rebuilt in a clean clone at 9d0e147
   * - A2
     - The switch test allows no lane clock high or low time under 500 ps. ``make signoff`` ran the switch test with routed delays only with each limit lowered to the steady phase, and the pending list was empty.
     - serious
     - ``make signoff`` also runs ``make check-switch-timing-500``, which fails on the steady low phase (484.4 ps at the slow corner, 490.3 ps at the fast one, lane 1) and stands in the pending list. The lowered run stays as the check that a change makes no phase shorter than the steady one.
     - ``make signoff`` of 00b2a80 in a clean clone (runs lane-recheck and top-recheck)
   * - A3
     - The requirements give the insertion as 350 ps on ``clk_core`` and 600 ps on the lane clocks in both modes, to match the neighbours. Row R9 read both as ceilings, so an insertion of 0 ps would have passed, and the lane clocks at 332.8 to 346.0 ps in FAB and 354.4 to 372.7 ps in SONET (slow corner) were reported as met.
     - serious
     - At the slow corner ``make targets`` holds each tree's insertion at its figure or at most one skew figure under it. ``clk_core`` meets it (344.8 ps at the slow corner). The lane clocks miss it and stand in the pending list (``targets-insertion``). They are built to the ``clk_core`` insertion, because in FAB a lane clock is ``clk_core`` and every register of a clock is balanced to one insertion for the top's port reference (row R9), so 500 to 600 ps in FAB would put the lane registers 150 to 250 ps behind the top's ``clk_core`` registers.
     - ``make targets`` on the databases of release 1.7, rebuilt in a clean clone at 9d0e147
   * - A4
     - The floorplan check in CI held the placed lane to at most 60% of its core and nothing else, so it passed the lane far under its design point.
     - minor
     - The check also holds the lane's utilization at the floorplan to 51% to 52%. Outside that band it fails unless the pending list carries ``targets-utilization``, and then it reports the miss. The 60% ceiling stays as the placed density that leaves room for the clock tree and hold buffers. The top's floorplan is not built in CI, so only ``make targets`` checks its strip.
     - ``make ci`` (the lane's layout check), and the fault case of ``make check-lane-faults`` with a floorplan database that lost every fifth cell and an empty pending list
   * - A5
     - The top's floorplan script stops only when a square die would hold the top strip's first synthesis at over 55%.
     - minor
     - Accepted. The guard checks that the die's derivation leaves room, and it does not judge the design point, which ``make targets`` checks on the floorplan database.
     - reading of the floorplan script
