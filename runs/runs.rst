Runs
====

One row a layout run that decided something, oldest first. Slack is the flow's
own figure after extraction (setup at SS, hold at FF) unless the row says
sign-off. Overflow counts global-route gcell edges over the adjusted capacity
after repair; none was over the real capacity. DRC is the router's count after
detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - core area (um2), utilization
     - record
   * - L1
     - 8 entries, 32-word buffer
     - routed, GDS
     - +11.2
     - 0
     - +5.7
     - 19
     - 0
     - 25,386, 53.0 % start, 58.0 % final
     - ``l1_first_route.rst``
   * - L2
     - as L1
     - routed, GDS
     - +11.9
     - 0
     - +5.5
     - 66
     - 0
     - 25,386, 58.0 % final
     - ``l2_idle_power.rst``
   * - L3
     - 8 entries, 40-word buffer, overrun fix
     - routed, whole sign-off
     - sign-off slack passed
     - 0
     - sign-off slack passed
     - 19
     - 0
     - 25,386
     - ``l3_first_signoff.rst``
   * - L4
     - 4 entries, livelock fix, port buffers
     - routed, whole sign-off, SIGNOFF PASS
     - +19.3 (sign-off)
     - 0
     - +3.4 (sign-off)
     - 19
     - 0
     - 24,634, 53.0 % start, 58.2 % final
     - ``l4_rtl_freeze.rst``
   * - L5
     - as L4, from a clean checkout
     - routed, whole sign-off, SIGNOFF PASS
     - +18.2 (sign-off)
     - 0
     - +6.5 (sign-off)
     - 10
     - 0
     - 24,634, 53.0 % start, 58.4 % final
     - ``l5_clean_checkout.rst``
   * - E1
     - L5 layout, revision 2 ECO round 1 at 888.9 ps
     - 244 threshold swaps in place, whole sign-off, SIGNOFF PASS
     - +7.2 (sign-off)
     - 0
     - +6.5 (sign-off)
     - no routing change
     - 0
     - 24,634, 58.4 % final
     - ``e1_first_eco_round.rst``
   * - R1
     - as L5 and E1, release run from a clean checkout
     - both revisions routed, ECO round 1, whole sign-off with the release
       bars, SIGNOFF PASS for each
     - +18.2 and +7.2 (sign-off)
     - 0
     - +6.5 and +6.5 (sign-off)
     - 10
     - 0
     - 24,634, 53.0 % start, 58.4 % final
     - ``r1_release.rst``
   * - E2
     - E1 layout, revision 3 functional ECO and timing round 1 at 888.9 ps
     - 280 cells added, 380 nets routed, 82 threshold swaps, whole sign-off,
       SIGNOFF PASS
     - +7.2 (sign-off)
     - 0
     - +5.9 (sign-off)
     - incremental route
     - 0
     - 24,634
     - ``e2_functional_eco.rst``
   * - R2
     - as L5, E1 and E2, release run from a clean checkout
     - all three revisions built, whole sign-off with the release bars,
       SIGNOFF PASS for each
     - +18.2, +7.2 and +7.2 (sign-off)
     - 0
     - +6.5, +6.5 and +5.9 (sign-off)
     - 10
     - 0
     - 24,634, 53.0 % start, 58.4 % final
     - ``r2_release.rst``
   * - P2
     - revision 4, own synthesis at 888.9 ps (64,307 cells)
     - routed, GDS, whole sign-off, SIGNOFF PASS
     - +21.5 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 97
     - 0
     - 24,634, 56.7 % final
     - ``p2_revision4.rst``
   * - P3
     - as P2, from a fresh clone of e0a825a
     - all layouts rebuilt, revision 4's sign-off with the release bars,
       SIGNOFF PASS
     - +21.5 (sign-off)
     - 0
     - +6.3 (sign-off)
     - 97
     - 0
     - 24,634, 56.7 % final
     - ``p2_revision4.rst``
   * - R3
     - as R2 and P2, release run from a clean checkout of a9cf9f0
     - all four revisions built, whole sign-off with the release bars,
       SIGNOFF PASS for each
     - +18.2, +7.2, +7.2 and +21.5 (sign-off)
     - 0
     - +6.5, +6.5, +5.9 and +6.3 (sign-off)
     - 10, and 97 for revision 4
     - 0
     - 24,634, 58.4 % and 56.7 % final
     - ``r3_release.rst``
   * - N1
     - revision 4's netlist with 444 spare cells (64,751 cells)
     - routed, GDS, whole sign-off, SIGNOFF PASS
     - +16.2 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 116
     - 0
     - 24,634, 56.9 % final
     - ``n1_revision5.rst``
   * - N2
     - revision 6, revision 5's routed database with 3 spare gates wired in
     - metal-only ECO round, GDS, whole sign-off, SIGNOFF PASS
     - +9.2 (round), +15.5 (sign-off)
     - 0
     - +6.9 (round), +5.7 (sign-off)
     - as N1
     - 0
     - as N1
     - ``n2_revision6.rst``
   * - Q2
     - revision 7, the repairs with revision 5's spare cells (65,366 cells in
       synthesis)
     - four layouts to GDS, trial sign-off on the third
     - +18.2 (final layout)
     - 0
     - +8.1 (final layout)
     - 108, 49, 92 and 17
     - 0
     - 24,634
     - ``q2_revision7.rst``
   * - Q3
     - revision 7's final layout of run Q2, release run in the working
       checkout at 2d1c5d5
     - whole sign-off with the release bars at 925.9 and 888.9 ps, SIGNOFF
       PASS for each
     - +47.8 and +25.6 (sign-off)
     - 0
     - +6.5 and +6.5 (sign-off)
     - 17
     - 0
     - 24,634, 57.2 % final
     - ``q3_release.rst``
