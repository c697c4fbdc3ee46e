P2: revision 4, power recovery at 888.9 ps
===========================================

Revision 4 has revision 3's function and is laid out anew from its own
synthesis, with clock gates over the window and control registers, one macro
read a record, chains stitched by clock group and an SLVT clock tree. Run P1
(``p1_power_breakdown.rst``) gave the lines that called for each change. This
run signed it off and measured it again by the same scripts.

What was run
------------

- ``make rev4-handoff`` and ``make views`` at commit 1512356 (layout inputs of
  the final run, unchanged since), then ``signoff run
  signoff/binnacle_dtu_rev4.toml --record`` at commit 2dd7f46, 01:00 to 01:44
  UTC (excerpt in ``p2_signoff_excerpt.txt``). ``SIGNOFF PASS`` with 31 checks
  passed, ``antenna`` and ``levels`` not applicable, ``record`` written.
- ``make rev4-checks CHECK_OUT=build/checks/rev4`` at commit 2dd7f46: every own
  check passed (four-state, gate checks, scan shift, idle power, clock report,
  SLVT share, floorplan), with the idle limit then still at 15 %. Its idle
  figure is 7.68 %, under the 10 % limit that the check holds since commit
  f3c1eeb.
- ``make power-breakdown`` on that check's folder, ``make rev4-gating-slack``
  and ``make rev4-equivalence`` (exit 0, 44 s).
- ``signoff run signoff/binnacle_dtu_rev4.toml --only lock,design,bench,mutants``
  at commit 120f2b3, the CI step.

Results
-------

Sign-off's figures of revision 3 are from run E2 (equal in run R2), those of
revision 4 from this run. Idle and full load are the idle-power check's own
(typical corner, standard cells).

.. list-table::
   :header-rows: 1

   * - figure
     - limit for revision 4
     - revision 3
     - revision 4
   * - setup slack at SS, 888.9 ps
     - met, no timing ECO
     - +7.2 ps (after an ECO round)
     - +21.5 ps
   * - hold slack at FF
     - met with 8 ps
     - +5.9 ps
     - +6.3 ps
   * - ``power_mw`` (sign-off, workload)
     - at most 65.0
     - 66.65
     - 60.95
   * - of it macros, with the fixed 22.4 mW
     -
     - 50.46
     - 45.50
   * - of it standard cells
     -
     - 16.19
     - 15.45
   * - mean clock arrival at SS (sign-off ``clocks``)
     - at most 300 ps
     - 408.7 ps
     - 272.4 ps
   * - skew, all registers / port registers
     - 30 ps or 5 % of the mean at the ports
     - 33.9 / 12.8 ps
     - 29.3 / 12.7 ps
   * - clock-pin slew at TT
     - at most 60 ps
     - 33.0 ps
     - 38.2 ps
   * - idle against full load (own check)
     - at most 10 %
     - 13.80 % (2.267 / 16.427 mW)
     - 7.68 % (1.206 / 15.690 mW)
   * - hold buffers
     -
     - 8,038
     - 1,054
   * - clock buffers on ``clk``
     -
     - 1,660
     - 1,254
   * - routed cells, SLVT share
     - at most 35 %
     - 78,146, 4.1 %
     - 72,126, 6.1 %
   * - static IR drop
     - 3 %
     - 0.89 %
     - 0.89 %
   * - coverage, lines and branches
     - 90 %
     - 99.2 %, 97.7 %
     - 99.2 %, 97.6 %
   * - mutants, all and control
     - 26 of 30, 14 of 20
     - 27 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - outline, pins, pin order
     - revision 3's
     - 
     - ``frozen`` passes against revision 3's routed DEF

Power by cause
--------------

Standard cells at the idle-power check's corner and windows, in mW, from
``make power-breakdown`` (revision 3 from run P1).

.. list-table::
   :header-rows: 1

   * - line
     - rev 3 full
     - rev 4 full
     - rev 3 idle
     - rev 4 idle
   * - clock tree above the gates
     - 1.396
     - 0.808
     - 1.396
     - 0.808
   * - clock tree behind the gates
     - 2.929
     - 2.942
     - 0.001
     - 0.054
   * - clock gates
     - 0.183
     - 0.186
     - 0.068
     - 0.069
   * - flip-flops behind a gate
     - 4.825
     - 5.308
     - 0.004
     - 0.004
   * - flip-flops on the free clock
     - 0.795
     - 0.247
     - 0.736
     - 0.207
   * - data path logic
     - 3.755
     - 3.759
     - 0.052
     - 0.054
   * - hold buffers
     - 0.335
     - 0.182
     - 0.001
     - 0.000
   * - other repair buffers
     - 2.209
     - 2.261
     - 0.010
     - 0.010
   * - standard cells
     - 16.427
     - 15.690
     - 2.267
     - 1.206
   * - macros, activity and leakage
     - 28.060
     - 23.104
     - 1.289
     - 1.289

- The 389 registers moved behind the window and control gates took the
  free-clock flip-flops from 0.736 to 0.207 mW in idle and, with them, the
  branches of the tree above the gates that fed them. 148 flip-flops stay on
  ``clk`` (synchronizers, register port start, release timer, credit pool,
  pointers and flags) and 9 on ``reg_clk``.
- The window macros are read once a record: 998 to 1,025 read pulses a macro
  against 1,663 to 1,694 in revision 3, which is 5.0 mW of the macros' Liberty
  power at full load.
- The tree behind the gates draws as before at full load. Its SLVT buffers
  leak 0.054 mW in idle.
- Hold buffers by cause: 530 on functional D pins (496 of them from the access
  ports into the C0 registers, whose minimum input delay is 0) and 518 on
  macro inputs (506 on write pins, which need about 50 ps of hold), against
  6,155 on scan inputs in revision 3. Two remain on scan inputs.

Review findings
---------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - gating check of every clock gate at SS (``make rev4-gating-slack``)
     - 182 gates met. New gates after the tree: window gates +56.9 and +51.8
       ps, control gate +214.8 ps; after routing +59.2, +73.2 and +265.4 ps.
       The worst of all is a window read gate, +30.2 ps after the tree and
       +42.2 ps after routing
   * - ``+test=latency``
     - 13 cycles (``bench_lone_access_latency_cycles`` of the bench on the
       RTL); the run also passes in ``gatesim`` on both netlists
   * - final STATUS reads of ``+test=workload``, ``+test=resets`` and
       ``+test=flush_sync``
     - the runs pass in ``bench`` (RTL) and in ``gatesim`` on the synthesized
       and the routed netlist, from three random starts and from all ones
   * - planted stuck-open window gate enable
     - sign-off's ``faults`` check: the gate checks fail with ``window clock
       gate opened while the unit was idle``. The same gates stuck open in
       the routed netlist give 12.37 % idle and fail the idle-power check at
       10 %. That entry was added after this run, and ``signoff run
       signoff/binnacle_dtu_rev4.toml --only faults`` at commit 1c26fc4
       passed both (2 of 2, 234 s)
   * - ``mutants``
     - 26 of 30 and 20 of 20, at the bar. The survivors are listed in
       ``doc/verification.rst`` ("Mutants of revision 4")

Release bars on revision 4 alone (run P3)
-----------------------------------------

``make rev4-handoff`` and then ``make signoff-rev4 SIGNOFF_ARGS=--release``
ran in a fresh clone of commit e0a825a with an empty build folder, an empty
``HOME`` and a bare environment, from 02:16 to 03:08 UTC. The build of all
four revisions' layouts took 9 minutes, and revision 4's views equalled the
committed ones (``rebuilt`` 3 of 3). Sign-off took 40 minutes:

::

    PASS  faults       2 of 2 items passed, 218 s
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF PASS binnacle_dtu_rev4: 32 passed; not applicable: antenna, levels

The own checks then passed, with idle at 7.68 % against the 10 % limit. The
sign-off output is in ``p3_signoff_excerpt.txt``. This is not the release
run, which must judge all four revisions in one go.

What failed or was not checked
------------------------------

- The release run of all four revisions (Release 1.2) was not completed with
  these runs. Run R3 (``r3_release.rst``) completed it later.
  Revision 4 stands on this run, revisions 1 to 3 on run R2. A try with two
  revisions side by side (``SIGNOFF_JOBS=2``, fresh clone of commit 8270779,
  empty ``HOME``) built all four revisions from 01:51 to 02:06 UTC, but the
  machine's used memory reached 47.3 GB at 02:14 and the kernel ended revision
  1's sign-off at 02:12, so the run was stopped.
- No run builds a late or synchronization record that waits for credit in an
  otherwise empty window, so two terms of the window gate's enable are
  unexercised (specification, "Known weaknesses").
- The idle case in which the head waits at an empty slot before a skip or
  lost mark now also holds the window gate open. No run reads ``STATUS`` in
  that state.
- Global routing ends 97 gcell edges over the adjusted capacity, each with
  free tracks, against 10 in revision 1, and detailed routing has no
  violation.
- Wire length rose from 581 to 618 mm, mostly from the scan chains, whose
  walk by clock group is longer than the walk by location.
