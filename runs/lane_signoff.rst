Lane signed off
===============

This run rebuilt the lane from synthesis after two changes, on 8 threads in 15 minutes, and
``make signoff-lane`` then gave SIGNOFF PASS with 27 checks passed and seven not applicable.

- The pass-through stages, channel contexts and runt counters are packed arrays. Synthesis
  named the bits of the unpacked arrays by a flat index, so ``rtl`` paired 236 registers with
  the wrong RTL bit. It now pairs every register and passes.
- The north pins take every twelfth M5 track in place of every second one, so they span about
  90 um around the centre in place of 20 um. The 383 nets that cross lane 0 at the top needed
  more M7 tracks than the old span holds (floorplan note, lane pins).

An intermediate run with the packed arrays alone (old pins) passed ``rtl`` and ``equiv`` and was
not routed further.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 54 s
   PASS  clocks       33 of 33 items passed, 142 s
   PASS  rtl          6 of 6 items passed, 280 s
   PASS  gatesim      24 of 24 items passed, 342 s
   SIGNOFF PASS pmon_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - lane-routed
     - lane-signoff
   * - Setup WNS, slow, FAB and SONET (ps)
     - +39.8
     - +45.0
   * - Setup WNS, slow, shift (ps)
     - not kept
     - +635.9
   * - Hold WNS, fast (ps)
     - +13.3
     - +15.4
   * - ``clk_lane`` mean insertion, slow (ps)
     - 139.8
     - 150.7
   * - Clock skew (ps)
     - 27.9
     - 24.5
   * - Port registers from the mean (ps)
     - 16.6
     - 11.2
   * - Cells synthesized, final
     - 18,754, 21,828
     - 18,857, 21,763
   * - Utilization, final
     - 56.0%
     - 55.9%
   * - IR drop, worst rail
     - 0.39%
     - 0.39%
   * - Verdict
     - OPEN (``rtl`` pending)
     - PASS

The mean ``clk_lane`` insertion rose by 11 ps because the port registers behind the spread pins
lie further apart. The lane's views for the top give 142.3 ps at the slow corner from the
``clk_lane`` pin without a driving cell.

.. image:: lane_signoff.png

Not checked here: the lane's own target scripts (latency, SLVT share, IR per rail) ran on the
earlier routed lane and were not run again on this one.
