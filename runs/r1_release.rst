R1: release run of both revisions
=================================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit 7c8630e
with an empty build folder and an empty ``HOME``, without ``--record``, so that
the ``record`` check compared each revision's figures with ``signoff.csv``. It
synthesized the frozen RTL, built revision 1 to GDS, derived revision 2 by ECO
round 1, wrote and gathered the hand-off views of both, and then ran the whole
sign-off command with the release bars and the own checks, first on revision 1
and then on revision 2. Since runs L5 and E1 the bench has the reference
model's cases and ``filtered_lap``, the own checks have the gate checks, the
locked limits have the outline goal, and each configuration compares the
committed views (``[[rebuilt]]``).

::

    SIGNOFF PASS binnacle_dtu: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS binnacle_dtu_rev2: 31 passed; not applicable: antenna, levels, faults

The release bars were judged in both runs: ``rebuilt`` (3 of 3 views each),
``record`` (34 and 35 figures within 2 % of ``signoff.csv``), ``goals`` with
the die area (26,034 um2 against 25,900 to 26,100) and, for revision 1,
``faults`` (9 of 9). ``signoff/pending`` was empty. The sign-off command's
output for each revision is in ``r1_signoff_excerpt.txt``.

Steps
-----

Wall times from the run's log, stamped as it was written, with 4 threads for
synthesis and layout.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - minutes
   * - synthesis
     - 11:11
     - 1
   * - revision 1 layout to GDS, picture and views
     - 11:12
     - 4
   * - ECO round 1, revision 2 GDS and views
     - 11:16
     - 2
   * - sign-off of revision 1
     - 11:18
     - 62
   * - own checks on revision 1
     - 12:20
     - 3
   * - sign-off of revision 2
     - 12:23
     - 52
   * - own checks on revision 2
     - 13:15
     - 3
   * - whole run
     - 11:11
     - 127

In both sign-off runs the timing audits (``clocks``, ``constrained``,
``exceptions``, ``sdc``) took most of the time, as before.

Figures against the previous runs
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - L5 (rev 1)
     - R1 rev 1
     - E1 (rev 2)
     - R1 rev 2
   * - ``SIGNOFF`` verdict
     - PASS
     - PASS, release bars
     - PASS
     - PASS, release bars
   * - setup slack, ``func`` at SS
     - +18.2 ps
     - +18.2 ps
     - +7.2 ps
     - +7.2 ps
   * - hold slack, FF
     - +6.5 ps
     - +6.5 ps
     - +6.5 ps
     - +6.5 ps
   * - static IR drop
     - 0.87 %
     - 0.87 %
     - 0.89 %
     - 0.89 % (6.2 mV)
   * - power, workload
     - 65.1 mW
     - 65.1 mW
     - 66.6 mW
     - 66.6 mW
   * - clock skew, port skew, clock-pin slew
     - 34.0, 12.9, 33.0 ps
     - 34.0, 12.9, 33.0 ps
     - 34.0, 12.9, 33.0 ps
     - 34.0, 12.9, 33.0 ps
   * - coverage, lines and branches
     - 99.18, 97.63 %
     - 99.18, 97.63 %
     - 99.18, 97.63 %
     - 99.18, 97.63 %
   * - mutants, all and control
     - 26 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 26 of 30
     - 27 of 30, 20 of 20
   * - faults (planted)
     - 6 of 6
     - 9 of 9
     - none listed
     - none listed
   * - ``rebuilt``, ``record``
     - not applicable
     - 3 of 3, 34 of 34
     - not applicable
     - 3 of 3, 35 of 35
   * - idle power (own check)
     - 13.74 %
     - 13.74 %
     - 13.82 %
     - 13.82 %
   * - SLVT share (own check)
     - 3.5 %
     - 3.5 %
     - 3.8 %
     - 3.8 %
   * - global route overflow, router violations
     - 10, 0
     - 10, 0
     - no routing change
     - no routing change

Every layout figure is unchanged, since the layout, ECO and constraint files
did not change. Mutants rose from 26 to 27 of 30, because the test
``filtered_lap`` catches the replacement mutant ``step == 10'd0`` in the packet
kind. The three gate mutants that no port shows are caught by the own gate
checks, each as a planted fault. The ECO round gave the same 244 swaps.

Own checks
----------

On revision 1: four-state simulation with no unknown control output (2,873
cycles), the gate checks (12 runs), scan shift through all eight chains with
no mismatch, idle power 13.74 % of full load, the clock report at SS, TT and
FF, SLVT 3.5 % of 77,866 cells and the floorplan check, all PASS. On revision
2 at 888.9 ps: four-state simulation, the gate checks, scan shift, idle power
13.82 % of full load, the clock report, SLVT 3.8 % and the floorplan check, all
PASS.

After the run, ``make gate-checks`` was made to fail when no run reaches a
known idle state (commit 228fd35). It passes on the same design at both clocks,
with 18,645 idle cycles over the twelve runs at 925.9 ps and 19,361 at 888.9
ps. The release run used the check
without that condition.

Not checked
-----------

- The three gate mutants are caught only by the own gate checks, which
  sign-off's mutants check does not count.
- Power and IR drop rest on the typical-only macro views and are estimates.
- The DRC deck ran on 56 of the 280 windows that sign-off draws, and 40,986
  markers in 13 rules that stock blocks break too are not judged.
- LVS traced the GDS's metal and vias to the cells' pins, since ASAP7 has no
  LVS deck, and the macros are black boxes.
