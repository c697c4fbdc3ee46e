N1: revision 5, spare cells in the base layers
==============================================

Revision 5 is revision 4's synthesized netlist laid out anew at 888.9 ps with
444 spare cells in 22 clusters (``doc/floorplan.rst``, "Revision 5: spare
cells"). This run built it, judged it by the whole sign-off command and by the
own checks, and recorded its row of ``runs/signoff.csv``.

What was run
------------

- ``make rev5-layout`` and ``make rev5-handoff`` from an empty build folder
  at the layout inputs of commit a57513e (the same as commit 5f2f809's), on 6
  threads of the router, 12:11 to 12:39 UTC including revision 4's synthesis
  and layout that revision 5 reads. The committed views of ``views/rev5``
  were rebuilt equal.
- ``signoff run signoff/binnacle_dtu_rev5.toml --record``, 12:40 to 13:49
  UTC. 30 checks passed, and ``frozen`` failed at once because its start,
  revision 4's routed DEF, had not been built: ``make rev5-layout`` reads
  revision 3's routed DEF for the outline and never builds revision 4's
  layout. ``make rev4-layout`` then built it, ``--only frozen`` passed its 4
  items on it, and ``make rev5-handoff`` builds it since commit 80be5ca.
- ``signoff run signoff/binnacle_dtu_rev5.toml --record`` again at commit
  80be5ca, 14:41 to 15:33 UTC, gave ``SIGNOFF PASS`` with 31 checks passed and
  ``antenna``, ``levels`` and ``record`` not applicable. It wrote revision 5's row of
  ``runs/signoff.csv`` (excerpt in ``n1_signoff_excerpt.txt``).
- ``make rev5-checks CHECK_OUT=build/checks/rev5`` and ``make
  power-breakdown`` on its folder at commit 55cf2d9, and ``make
  rev5-spare-report`` at commit 0040b5c, on the layout above.

An earlier session built the same layout from commit 5f2f809 and ran the
whole sign-off command on it (30 checks passed). Its report was lost with
that machine, and the figures below are from this session's runs; those that
both sessions printed are equal.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - revision 4 (run P2)
     - revision 5
   * - setup slack, SS, 3 % uncertainty
     - 0
     - +21.5 ps
     - +16.2 ps
   * - hold slack, FF
     - 0
     - +6.3 ps
     - +5.7 ps
   * - ``clocks`` mean insertion of ``clk``, SS
     - 300 ps
     - 272.4 ps
     - 280.8 ps
   * - ``power_mw`` (goal)
     - 65.0
     - 60.95
     - 61.59
   * - static IR drop
     - 3 %
     - 0.89 %
     - 0.89 %
   * - idle against full load, own check
     - 10 %
     - 7.68 % (1.206 of 15.690 mW)
     - 9.51 % (1.554 of 16.348 mW)
   * - clock tree above the gates, idle
     - none
     - 0.808 mW, 104 buffers
     - 1.158 mW, 188 buffers
   * - SLVT share of routed cells (``make vt-mix``)
     - 35 %
     - 6.1 % of 72,126
     - 5.2 % of 72,552
   * - clock buffers on ``clk``
     - none
     - 1,254
     - 1,388
   * - gcell edges over adjusted capacity after repair
     - none (target)
     - 97 (run R3)
     - 116
   * - router violations
     - 0
     - 0
     - 0

Every own check passed: four-state (no unknown control output), gate checks
(12 runs), scan shift (13,127 flip-flops in eight chains, the 24 spares among
them, no mismatch), idle power, clock report at three corners, SLVT share and
the floorplan check with the spare audit.

The spare plan itself (spare audit of the floorplan check and its ``--tracks``
option): 444 cells, 42.3 um2 or
0.38 % of the cell area, 374 logic cells, 44 tie cells, 12 clock gates, 24
scan flip-flops and 12 gate-holding inverters. The farthest flip-flop or clock
gate of a window lies 26.6 um from a cluster, of the compressor 34.8 um and of
the packer 41.4 um. Over the clusters, 29 % to 100 % of the tracks of each
signal layer stay free after routing.

Idle power
----------

Idle rose from 7.68 % to 9.51 %, inside the limit but with a margin of 0.08
mW. ``make power-breakdown`` puts almost all of it in the clock tree above the
gates, 1.158 against 0.808 mW. That trunk feeds the same sinks as revision
4's: 180 clock gates, 145 free-running ``clk`` flip-flops and the 3 reset
synchronizer stages, none of them spare cells. Every spare clock gate hangs
behind its unit's root gate (a trace of each one's clock input from the DEF
ends at that gate), so in idle the spares draw leakage only. The tree builder
made a deeper trunk on this placement, 188 buffers against 104, with the
latest sinks eleven levels down against ten. The root gates stand in the same
square and the sinks are the same, so the placement of the logic around them
is what changed. We did not pursue it further in this run.

What was not checked
--------------------

- The global-route target: every placement tried left gcell edges over the
  adjusted capacity (``doc/floorplan.rst``, "Routing"), none over the real
  capacity, and detailed routing is clean. It stays open.
- The idle margin of 0.08 mW leaves little room for a change that adds a sink
  to the free trunk.
