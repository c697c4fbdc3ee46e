R3: release run of all four revisions
=====================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit a9cf9f0
with an empty build folder and an empty ``HOME`` in a bare environment, from
04:15 to 08:25 UTC on 2026-12-21, without ``--record``, so that the ``record``
check compared each revision's figures with ``signoff.csv``. It synthesized
the frozen RTL, built revision 1 to GDS, derived revision 2 by ECO round 1 and
revision 3 by the functional ECO and its timing round, applied the patches of
``rev4`` to revision 3's copy, synthesized and laid out revision 4, wrote and
gathered the hand-off views of all four, and then ran the whole sign-off
command with the release bars and the own checks on each revision, one
revision at a time.

::

    SIGNOFF PASS binnacle_dtu: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS binnacle_dtu_rev2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS binnacle_dtu_rev3: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS binnacle_dtu_rev4: 32 passed; not applicable: antenna, levels

The release bars were judged in all four runs: ``lock`` with the bench in the
lock (3 of 3 items for revision 1, 2 of 2 for the others), ``rebuilt`` (3 of 3
views each), ``record`` (34, 35, 35 and 34 figures within 2 % of
``signoff.csv``), the goals (5, 7, 7 and 7 items, with revision 3's
changed-cell goal and revision 4's ``period_clk_ns`` and ``power_mw``) and the
planted faults where listed (revision 1, 9 of 9; revision 4, 2 of 2).
Revision 4's ``frozen`` check held its ports, pins, pin order and outline to
revision 3's routed DEF (4 of 4). ``signoff/pending`` was empty. The sign-off
command's output for each revision is in ``r3_signoff_excerpt.txt``. The make
command exited with 0.

Steps
-----

Wall times from the run's log, stamped as it was written, with 4 threads for
synthesis and the checks and 8 for layout (6 for revision 4's layout).

.. list-table::
   :header-rows: 1

   * - step
     - start
     - minutes
   * - synthesis
     - 04:15
     - 1
   * - revision 1 layout to GDS, picture and views
     - 04:16
     - 4
   * - ECO round 1, revision 2 GDS and views
     - 04:20
     - 1
   * - revision 3 sources, synthesis of the fixed RTL and the patch logic
     - 04:21
     - 1
   * - revision 3 functional ECO, timing round, GDS and views
     - 04:22
     - 2
   * - revision 4 sources and synthesis
     - 04:24
     - 1
   * - revision 4 layout to GDS and views
     - 04:25
     - 4
   * - sign-off of revision 1
     - 04:28
     - 64
   * - own checks on revision 1
     - 05:33
     - 3
   * - sign-off of revision 2
     - 05:36
     - 68
   * - own checks on revision 2
     - 06:44
     - 3
   * - sign-off of revision 3
     - 06:48
     - 52
   * - own checks on revision 3
     - 07:40
     - 3
   * - sign-off of revision 4
     - 07:43
     - 40
   * - own checks on revision 4
     - 08:23
     - 3
   * - whole run
     - 04:15
     - 250

Figures against the previous runs
---------------------------------

Revisions 1 to 3 against run R2, revision 4 against run P2 (and P3 where
marked).

.. list-table::
   :header-rows: 1

   * - figure
     - R2 rev 1
     - R3 rev 1
     - R2 rev 2
     - R3 rev 2
     - R2 rev 3
     - R3 rev 3
     - P2 rev 4
     - R3 rev 4
   * - ``SIGNOFF`` verdict
     - PASS, release bars
     - PASS, release bars
     - PASS, release bars
     - PASS, release bars
     - PASS, release bars
     - PASS, release bars
     - PASS (P2), release bars (P3)
     - PASS, release bars
   * - setup slack, ``func`` at SS
     - +18.2 ps
     - +18.2 ps
     - +7.2 ps
     - +7.2 ps
     - +7.2 ps
     - +7.2 ps
     - +21.5 ps
     - +21.5 ps
   * - hold slack, FF
     - +6.5 ps
     - +6.5 ps
     - +6.5 ps
     - +6.5 ps
     - +5.9 ps
     - +5.9 ps
     - +6.3 ps
     - +6.3 ps
   * - static IR drop
     - 0.87 %
     - 0.87 %
     - 0.89 %
     - 0.89 %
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
     - 61.0 mW
     - 61.0 mW (45.5 in the macros)
   * - clock skew, port skew, clock-pin slew
     - 34.0, 12.9, 33.0 ps
     - 34.0, 12.9, 33.0 ps
     - 34.0, 12.9, 33.0 ps
     - 34.0, 12.9, 33.0 ps
     - 33.9, 12.8, 33.0 ps
     - 33.9, 12.8, 33.0 ps
     - 29.3, 12.7, 38.2 ps
     - 29.3, 12.7, 38.2 ps
   * - mean clock insertion at SS
     - 408.7 ps
     - 408.7 ps
     - 408.7 ps
     - 408.7 ps
     - 408.7 ps
     - 408.7 ps
     - 272.4 ps
     - 272.4 ps
   * - coverage, lines and branches
     - 99.18, 97.63 %
     - 99.18, 97.63 %
     - 99.18, 97.63 %
     - 99.18, 97.63 %
     - 99.18, 97.67 %
     - 99.18, 97.67 %
     - 99.2, 97.6 %
     - 99.22, 97.64 %
   * - mutants, all and control
     - 26 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 26 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - faults (planted)
     - 9 of 9
     - 9 of 9
     - none listed
     - none listed
     - none listed
     - none listed
     - 2 of 2 (P3)
     - 2 of 2
   * - ``rebuilt``, ``record``
     - 3 of 3, 34 of 34
     - 3 of 3, 34 of 34
     - 3 of 3, 35 of 35
     - 3 of 3, 35 of 35
     - 3 of 3, 35 of 35
     - 3 of 3, 35 of 35
     - 3 of 3, written (P2); 34 of 34 (P3)
     - 3 of 3, 34 of 34
   * - cells added, removed, moved (``frozen``)
     - not applicable
     - not applicable
     - 0, 0, 0
     - 0, 0, 0
     - 280, 0, 0
     - 280, 0, 0
     - ports, pins, pin order, outline held
     - ports, pins, pin order, outline held
   * - idle power (own check)
     - 13.74 %
     - 13.74 %
     - 13.82 %
     - 13.82 %
     - 13.80 %
     - 13.80 %
     - 7.68 %
     - 7.68 %
   * - SLVT share (own check)
     - 3.5 %
     - 3.5 %
     - 3.8 %
     - 3.8 %
     - 4.1 %
     - 4.1 %
     - 6.1 %
     - 6.1 %

Every layout and timing figure of revisions 1 to 3 equals run R2's, and every
figure of revision 4 equals run P2's, since the flow gives the same database
at a fixed thread count. Only the mutant draw differs, because it depends on
which proofs finish in time. Revision 1 left survivors 2, 15 and 18, revision
2 left those and the ``state_ahead`` gate mutant (24 of revision 1's draw),
revision 3 left 2, 15 and 18, and revision 4 left 2, 15, 18 and its own 24
(bit 3 of ``last_key``'s hold operand). The gate mutants 15 and 18 are caught
by the own gate checks and stand as planted faults of revision 1, 2 cannot
reach an output (``doc/verification.rst``, "Mutants"), and revision 4's 24 is
proved to change no output of the window by ``make rev4-mutant-proof``, which
ran outside this run (``doc/verification.rst``, "Formal proofs on the
window").

The sign-off runs of revisions 1 and 2 took 64 and 68 minutes against 54 and
48 in run R2, most of it in the ``clocks`` check. Other work shared the
machine then: the formal proofs of revision 4's window (two solver processes)
until about 05:35, and a CI run in a fresh clone from 07:10 to 07:24. The used
memory, logged every 20 s from 05:33 on, peaked at 30.0 GB of 47 GB, at
05:46 in revision 2's run.

Own checks
----------

On each revision: four-state simulation with no unknown control output, the
gate checks (12 runs, with 18,645, 19,361, 21,547 and 21,547 idle cycles;
revision 4 with its bound hold checkers), scan shift through all eight chains
(13,097 flip-flops, and 13,103 in revision 4) with no mismatch, idle power
(13.74 %, 13.82 % and 13.80 % of full load against 15 %, and 7.68 % against
10 % for revision 4), the clock report at SS, TT and FF, the SLVT share (3.5
%, 3.8 %, 4.1 % and 6.1 % against 35 %) and the floorplan check, all PASS.
Revision 3's and 4's own checks read their design descriptions, so the
four-state and gate-check benches ran the patched RTL and benches.

Not checked
-----------

- The gate mutants are caught only by the own gate checks, which sign-off's
  mutants check does not count. Revision 4's survivor 24 is decided only by
  the project's own formal proof, outside sign-off.
- Power and IR drop rest on the typical-only macro views and are estimates.
- The DRC deck ran on 56 of the 280 windows that sign-off draws, and the
  markers in the rules that stock blocks break too (13 rules for revisions 1
  to 3, 12 for revision 4) are not judged.
- LVS traced the GDS's metal and vias to the cells' pins, since ASAP7 has no
  LVS deck, and the macros are black boxes.
- Revision 3's ``[frozen]`` holds M8 and M9 only (``e2_functional_eco.rst``).
- Revision 4's global routing ends 97 gcell edges over the adjusted capacity,
  each with free tracks (run P2); detailed routing has no violation.
- The bound hold checkers of revision 4 run only in the own gate checks on the
  RTL, because sign-off's design check refuses a bench that binds into the
  design.
- The Murphi models (``make model``, ``make rev3-model``) and revision 4's
  equivalence and gating-slack targets run outside this run and outside CI.
