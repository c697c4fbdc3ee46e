L5: make signoff from a clean checkout
======================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 85484c9
with an empty build folder and an empty ``HOME``. It synthesized the frozen
RTL (commit 8feeedb), built the layout to GDS, the picture and the hand-off
views, ran the whole sign-off command and then the own checks, in 72 minutes
of wall time, 60 of them in the sign-off command. Two things changed since run
L4: global placement is routability-driven, and the bench has directed tests
for the second reading of the plan (design review rows R16 to R20).

::

    PASS  slack        42 of 42 items passed, 672 s
    PASS  gatesim      24 of 24 items passed, 1117 s
    PASS  mutants      2 of 2 items passed, 1142 s
    PASS  drc          3 of 3 items passed, 1165 s
    PASS  ir           2 of 2 items passed, 1656 s
    PASS  clocks       16 of 16 items passed, 3443 s
    PASS  faults       6 of 6 items passed, 333 s
    SIGNOFF PASS binnacle_dtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The whole log is ``l5_signoff_excerpt.txt``, the recorded figures
``signoff.csv``. The own checks passed on the same build: four-state
simulation with no unknown control output, scan shift through all eight
chains with no mismatch, idle power 13.74 % of full load, SLVT 3.5 % of 77,866
cells, the floorplan check and the clock report.

Placement
---------

Global routing of run L4 ended 19 gcell edges over the adjusted capacity, at
the packer's 40-word read select (about 500 AO32 cells in a 10 x 20 um patch)
and at the macro edges that carry the window macros' pins. Routability-driven
global placement spreads cells where its own routing estimate runs over (top
1 % of the estimate at 1.093 of the target before, 0.956 after). The same
layout came out of an earlier trial and of this clean build.

.. list-table::
   :header-rows: 1

   * - figure
     - L4
     - L5
   * - gcell edges over adjusted capacity, after placement
     - 50
     - 44
   * - the same, after repair, before detailed routing
     - 19
     - 10
   * - router violations
     - 0
     - 0
   * - setup slack, ``func`` at SS (sign-off)
     - +19.3 ps
     - +18.2 ps
   * - hold slack, FF (sign-off)
     - +3.4 ps
     - +6.5 ps
   * - clock skew, mean latency at SS (sign-off)
     - 19.5 ps, 425.5 ps
     - 34.0 ps, 408.7 ps
   * - clock-pin slew at TT (sign-off)
     - not recorded
     - 33.0 ps
   * - power, workload at 925.9 ps
     - 65.1 mW
     - 65.1 mW
   * - routed cells, utilization (sign-off)
     - 77,186, 58.2 %
     - 77,866, 58.4 %

The ten edges left are each one track over. Seven, vertical, lie over the
packer's read select (x 125 to 128 um), two at the west edge of a south window
macro, where its pins are, and one at the west edge of the FIFO macros. None is
over the real capacity. No further change was tried.

Clock report
------------

The clock report now runs one corner a session and groups every register and
macro clock pin by the nearest clock gate above it. At SS, with derates off,
171 groups, of which the widest are the ungated root group and the packer's
word gates:

::

    group                                          sinks    min ps    max ps  skew ps
    clk                                              535    412.53    433.96    21.44
    u_packer.g_word\[37\].u_word_gate.u_cell         128    420.62    436.22    15.60
    u_packer.g_word\[21\].u_word_gate.u_cell         128    422.03    436.83    14.80
    u_packer.g_word\[20\].u_word_gate.u_cell         128    425.38    439.89    14.51

The widest group skew is 21.4 ps at SS, 17.1 ps at TT and 16.1 ps at FF.
Across the whole of ``clk`` the insertion delay spans 386 to 454 ps at SS.

Not checked
-----------

The hand-off views are rebuilt by ``make layout-handoff`` and not committed,
so no ``[[rebuilt]]`` entry compares them. Revision 2 was not timed.
