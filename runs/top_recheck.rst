Release 1.7 against the targets as the requirements state them
===============================================================

Three targets were checked against something weaker than the requirements state (design review,
rows A1 to A3). ``make targets`` read the utilization of 52% and 54% and the insertion of 350 ps
and 600 ps as ceilings, and ``make signoff`` ran the switch test with routed delays only with each
phase limit lowered to its steady width. Commit 00b2a80 holds the utilization at the floorplan
and, at the slow corner, each tree's insertion to their figures within one point or one skew
figure under them, and ``make signoff`` now also runs ``make check-switch-timing-500``. Nothing of
the design or the flow changed.

Before the change
-----------------

The build folders of release 1.7 were gone with the machine, so ``make signoff`` of 9d0e147 (the
release's design and flow, with later changes to the records only) ran in a clean clone with an
empty build folder. Both levels gave SIGNOFF PASS with their record checks, so their figures
equal lane-clearance's and top-clearance's, and ``make targets`` of that commit met all 27 of its
figures::

    SIGNOFF PASS pmon_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pmon_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    TARGETS PASSED: 0 of 27 figures missed

``make targets`` of 00b2a80, pointed at the same databases, then failed::

    MISS lane clock insertion, FAB and SONET, slow corner  332.8 ps (lane 4, fab, slow)  [600 ps, 500 to 600 ps]
    MISS utilization at floorplan, lane strip              48.1 %  [52.0 % (51.0 to 52.0)]
    MISS utilization at floorplan, top strip               43.9 %  [54.0 % (53.0 to 54.0)]
    TARGETS FAILED: 3 of 29 figures missed

The two insertion figures split into a matched one at the slow corner and a ceiling elsewhere, so
the table has 29 figures. ``make targets-faults`` still failed every spoiled input for its reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - Check at 9d0e147
     - Check at 00b2a80
     - Value
   * - Utilization at the floorplan, lane strip
     - at most 52%, pass
     - 51% to 52%, missed
     - 48.1%
   * - Utilization at the floorplan, top strip
     - at most 54%, pass
     - 53% to 54%, missed
     - 43.9%
   * - ``clk_core`` insertion, slow corner
     - at most 350 ps, pass
     - 270 to 350 ps, pass
     - 344.8 ps
   * - Lane clock insertion, slow corner, FAB
     - at most 600 ps, pass
     - 500 to 600 ps, missed
     - 332.8 to 346.0 ps
   * - Lane clock insertion, slow corner, SONET
     - at most 600 ps, pass
     - 500 to 600 ps, missed
     - 354.4 to 372.7 ps
   * - Switch test with routed delays in ``make signoff``
     - limits lowered to the steady phase, pass
     - 500 ps as well, missed
     - 484.4 ps low at the slow corner, 490.3 ps at the fast one

The three misses stand in ``signoff/pending`` with their figures and causes.

The lane's CI floorplan check now also holds the utilization at the floorplan to 51% to 52%. On
the placed lane of the same build it reported the miss as listed (``miss utilization at the
floorplan 48.1%``) and passed. With a floorplan database that lost every fifth cell and an empty
pending list it failed (``FAIL utilization at the floorplan 38.5%, design point 52% (51.0 to
52.0%), and no 'targets-utilization' row in the pending list``).

The run
-------

``make signoff`` of 00b2a80 then ran in a clean clone with an empty build folder (runs lane-recheck
and top-recheck, 2 h 48 min, from 21:52 to 00:40, partly beside CI). Both final databases are
byte-identical to those of the rebuild at 9d0e147, and the layout picture is byte-identical to
top-clearance's (``top_clearance.png``), so it is not committed again. The run ended with status
1, on the three misses alone::

    SIGNOFF PASS pmon_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pmon_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    TARGETS FAILED: 3 of 29 figures missed
    FATAL: tests/switch_timing/switch_timing_tb.sv:247: SWITCH_TIMING FAIL: 10655 violations
    FATAL: tests/switch_timing/switch_timing_tb.sv:247: SWITCH_TIMING FAIL: 10650 violations
    check-switch-timing: failed at slow fast

The second pair of lines is ``make check-switch-timing-500`` at the slow and fast corners. The
scan flush (3 lane and 26 top chains) and the switch test passed on the final netlists, the
switch test with routed delays passed with each limit lowered to the steady phase (shortest low
phase 484.4 ps at lane 1, the steady one), the lane input slew check passed (0 of 1,600 inputs
over 320 ps), and the four-state runs and the reset glitch test passed on the RTL.

CI (``bash .ci/run``) passed at 69e1156 in a clean clone with an empty HOME in 17 minutes. The
lane's floorplan check reported the utilization miss as listed, and its new fault case failed as
it should.

What failed or was not done
---------------------------

- The three targets above are missed. The utilization needs a new outline and a new layout of
  both levels. The lane clocks' insertion would need at least 127 ps more delay on every lane clock
  path in SONET and 154 ps in FAB, which in FAB would put the lane registers that far behind the
  top's ``clk_core`` registers, against the balance that the top's port reference rests on (row
  R9). The steady low phase
  needs a clock path that delays both edges alike.
- The top's floorplan is not built in CI, so only ``make targets`` checks the top strip's
  utilization (row A4).
