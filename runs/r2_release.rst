R2: release run of all three revisions
======================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit eb8fbd9
with an empty build folder and an empty ``HOME`` in a bare environment,
without ``--record``, so that the ``record`` check compared each revision's
figures with ``signoff.csv``. It synthesized the frozen RTL, built revision 1
to GDS, derived revision 2 by ECO round 1, applied the patches of ``eco/rev3``
to a copy of the sources, synthesized the fixed RTL and its patch logic,
derived revision 3 from revision 2's routed database by the functional ECO and
its timing round, wrote and gathered the hand-off views of all three, and then
ran the whole sign-off command with the release bars and the own checks on
each revision in turn.

::

    SIGNOFF PASS binnacle_dtu: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS binnacle_dtu_rev2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS binnacle_dtu_rev3: 31 passed; not applicable: antenna, levels, faults

The release bars were judged in all three runs: ``rebuilt`` (3 of 3 views
each), ``record`` (34, 35 and 35 figures within 2 % of ``signoff.csv``), ``goals``
with the die area and, for revision 3, the changed-cell goal (0.36 % against
1 %), and for revision 1 ``faults`` (9 of 9). ``signoff/pending`` was empty.
The sign-off command's output for each revision is in
``r2_signoff_excerpt.txt``.

Steps
-----

Wall times from the run's log, stamped as it was written, with 4 threads for
synthesis and 8 for layout.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - minutes
   * - synthesis
     - 19:06
     - 1
   * - revision 1 layout to GDS, picture and views
     - 19:07
     - 5
   * - ECO round 1, revision 2 GDS and views
     - 19:12
     - 2
   * - revision 3 sources, synthesis of the fixed RTL and the patch logic
     - 19:14
     - 1
   * - revision 3 functional ECO, timing round, GDS and views
     - 19:15
     - 2
   * - sign-off of revision 1
     - 19:17
     - 54
   * - own checks on revision 1
     - 20:11
     - 3
   * - sign-off of revision 2
     - 20:14
     - 48
   * - own checks on revision 2
     - 21:02
     - 3
   * - sign-off of revision 3
     - 21:04
     - 49
   * - own checks on revision 3
     - 21:54
     - 3
   * - whole run
     - 19:06
     - 171

Figures against the previous runs
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - R1 rev 1
     - R2 rev 1
     - R1 rev 2
     - R2 rev 2
     - E2 (rev 3)
     - R2 rev 3
   * - ``SIGNOFF`` verdict
     - PASS, release bars
     - PASS, release bars
     - PASS, release bars
     - PASS, release bars
     - PASS
     - PASS, release bars
   * - setup slack, ``func`` at SS
     - +18.2 ps
     - +18.2 ps
     - +7.2 ps
     - +7.2 ps
     - +7.2 ps
     - +7.2 ps
   * - hold slack, FF
     - +6.5 ps
     - +6.5 ps
     - +6.5 ps
     - +6.5 ps
     - +5.9 ps
     - +5.9 ps
   * - static IR drop
     - 0.87 %
     - 0.87 %
     - 0.89 %
     - 0.89 %
     - 0.89 %
     - 0.89 % (6.2 mV)
   * - power, workload
     - 65.1 mW
     - 65.1 mW
     - 66.6 mW
     - 66.6 mW
     - 66.6 mW
     - 66.6 mW
   * - clock skew, port skew, clock-pin slew
     - 34.0, 12.9, 33.0 ps
     - 34.0, 12.9, 33.0 ps
     - 34.0, 12.9, 33.0 ps
     - 34.0, 12.9, 33.0 ps
     - 33.9, 12.8, 33.0 ps
     - 33.9, 12.8, 33.0 ps
   * - coverage, lines and branches
     - 99.18, 97.63 %
     - 99.18, 97.63 %
     - 99.18, 97.63 %
     - 99.18, 97.63 %
     - 99.18, 97.67 %
     - 99.18, 97.67 %
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 26 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - faults (planted)
     - 9 of 9
     - 9 of 9
     - none listed
     - none listed
     - none listed
     - none listed
   * - ``rebuilt``, ``record``
     - 3 of 3, 34 of 34
     - 3 of 3, 34 of 34
     - 3 of 3, 35 of 35
     - 3 of 3, 35 of 35
     - 3 of 3, written
     - 3 of 3, 35 of 35
   * - cells added, removed, moved (``frozen``)
     - not applicable
     - not applicable
     - 0, 0, 0
     - 0, 0, 0
     - 280, 0, 0
     - 280, 0, 0
   * - idle power (own check)
     - 13.74 %
     - 13.74 %
     - 13.82 %
     - 13.82 %
     - 13.80 %
     - 13.80 %
   * - SLVT share (own check)
     - 3.5 %
     - 3.5 %
     - 3.8 %
     - 3.8 %
     - 4.1 %
     - 4.1 %

Every layout and timing figure of revisions 1 and 2 equals run R1's, and every
figure of revision 3 equals run E2's, since the flow gives the same database at
a fixed thread count. The functional ECO gave the same 280 cells, 380 routed
nets and no router violation, and the timing round the same 82 swaps. The
mutant counts differ a little from R1 because the draw depends on which proofs
finish in time: revision 1 left the ``state_ahead`` gate mutant (24) standing
beside 2, 15 and 18, and revision 2 set two macro idle-pin mutants aside and
left 15 and 18. The gate mutants are caught by the own gate checks, and 24 is
one of revision 1's planted faults. Revision 3's clock skew and port skew read 0.1
ps below revision 2's, with the clock tree unchanged (``frozen``).

Own checks
----------

On each revision: four-state simulation with no unknown control output, the
gate checks (12 runs, with 18,645, 19,361 and 21,547 idle cycles), scan shift
through all eight chains (13,097 flip-flops) with no mismatch, idle power
(13.74 %, 13.82 % and 13.80 % of full load), the clock report at SS, TT and FF,
the SLVT share (3.5 %, 3.8 % and 4.1 %) and the floorplan check, all PASS.
Revision 3's own checks read its design description, so the four-state and
gate-check benches ran the fixed RTL and the revision 3 bench.

Not checked
-----------

- The three gate mutants are caught only by the own gate checks, which
  sign-off's mutants check does not count.
- Power and IR drop rest on the typical-only macro views and are estimates.
- The DRC deck ran on 56 of the 280 windows that sign-off draws, and the
  markers in the 13 rules that stock blocks break too are not judged.
- LVS traced the GDS's metal and vias to the cells' pins, since ASAP7 has no
  LVS deck, and the macros are black boxes.
- Revision 3's ``[frozen]`` holds M8 and M9 only (``e2_functional_eco.rst``).
- The Murphi models (``make model``, ``make rev3-model``) run outside this
  run and outside CI.
