Q3: Release 1.3, revision 7 at both clocks with the release bars
=================================================================

Release 1.3 delivers revision 7, one layout signed off as the 1.08 GHz part
(925.9 ps) and as the 1.125 GHz part (888.9 ps). This run judged both with
the release bars and their own checks, and revisions 1 to 6 by the lock and
their rebuilt views.

What was run
------------

``make signoff SIGNOFF_ARGS=--release`` at commit 2d1c5d5, from 02:07 to
04:11 UTC, in the working checkout whose build folder had been made from
empty at commits 8a3746d to 0ee84c1 (runs Q1 and Q2). Every layout, netlist
and view it reads was built from the committed sources of those commits,
which commit 2d1c5d5 leaves as they were, and make found each stage up to
date. The run wrote each hand-off folder again (the ``func.sdc`` of revisions
1 to 6 now with their own period), ran ``signoff run --only lock,rebuilt`` on
revisions 1 to 6, then the whole sign-off command with the release bars and
the own checks on revision 7 at 888.9 ps and at 925.9 ps, one after the other.
The recorded rows of revision 7 came from runs of bench, size, placement,
routing, power, slack, constrained and exceptions with ``--record`` on the
same layout, committed in 8bab303, so ``record`` compared this run's figures
with them.

This was not a build from a fresh clone. A fresh clone of commit b9ba95c ran
``.ci/run`` with an empty ``HOME`` and passed all 18 steps in 32 min.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - minutes
   * - revisions 1 to 6, ``--only lock,rebuilt``
     - ``SIGNOFF PARTIAL``, lock and rebuilt passed for each
     - under 1 each
   * - ``binnacle_dtu_rev7`` (888.9 ps)
     - ``SIGNOFF PASS``, 32 passed, antenna and levels not applicable
     - 54
   * - own checks at 888.9 ps (``make rev7-checks``)
     - every check passed
     - 5
   * - ``binnacle_dtu_rev7_1080`` (925.9 ps)
     - ``SIGNOFF PASS``, 32 passed, antenna and levels not applicable
     - 57
   * - own checks at 925.9 ps (``make rev7-slow-checks``)
     - every check passed
     - 4

``signoff/pending`` held six rows of the project's own keys (revisions 1 to
6 and revision 7's global route), none of the form ``NAME:CHECK``, and the
release bars passed with them. The sign-off output of both revision 7 runs is
in ``q3_signoff_excerpt.txt``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 925.9 ps
     - 888.9 ps
   * - setup slack at SS, hold slack at FF
     - +47.8 ps, +6.5 ps
     - +25.6 ps, +6.5 ps
   * - power (``power_mw``), of which macros
     - 60.06 mW, 44.76 mW
     - 61.33 mW, 45.50 mW
   * - static IR drop
     - 0.86 % (6.1 mV)
     - 0.89 % (6.2 mV)
   * - mean clock arrival at SS, skew, port skew, clock slew
     - the same tree
     - 280.2 ps, 32.3 ps, 13.0 ps, 38.0 ps
   * - coverage, lines and branches
     - 99.3 %, 98.0 %
     - 99.3 %, 98.0 %
   * - mutants, all and control logic
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - faults
     - 3 of 3
     - 14 of 14
   * - idle, parked window (own checks)
     - 8.76 %, 13.36 %
     - 8.76 %, 13.40 %

The mutants check left the four survivors of revisions 4 and 6: the
checkpoint bit that reaches no output, a window read gate's test enable
inverted and a window macro's ``wen_in`` stuck at 1 (both caught by the gate
checks as planted faults), and mutant 24, which ``make rev4-mutant-proof``
shows to change no output of revision 4's window.

What was not run
----------------

- A build from a fresh clone. The layouts were made in this checkout by runs
  Q1 and Q2.
- The whole sign-off of revisions 1 to 6, which are superseded.
- ``make rev4-mutant-proof`` on revision 7's window. Its window's
  ``last_key`` logic, where mutant 24 lies, is revision 4's.
