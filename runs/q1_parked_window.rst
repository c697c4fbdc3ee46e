Q1: parked window on the routed netlists of revisions 1 to 3
=============================================================

A window whose head waits at an empty slot while the next slot holds a skip or
lost mark (a squashed key followed by a filtered one, then a quiet core) stays
in that state until the core sends again. The idle-power check judges only the
workload's idle window, in which no window is parked, so revisions 1 to 3 had
never been measured in that state against the 15 % limit.

What was run
------------

At commit 4092637, on a build folder rebuilt from empty at commit 8a3746d
(whose layout inputs of revisions 1 to 3 are those of commit a9cf9f0):

- ``make idle-case-early CHECK_OUT=build/checks/parked``, which runs ``make
  idle-case`` on the routed netlists of revision 1 (``build/layout``, 925.9
  ps), revision 2 (``build/eco``, 888.9 ps) and revision 3
  (``build/rev3/eco``, 888.9 ps), each with its own bench for the workload,
  no window gate to find and the parked share held to 15 %.

The parked run is revision 6's case bench (``rev6/bench/idle_case_tb.sv``)
through the ports of the flat netlist, and the power is the standard cells'
at TT with the layout's wires, as the idle-power check takes it.

Results
-------

.. list-table::
   :header-rows: 1

   * - revision
     - slot-state gates open
     - parked
     - idle
     - full load
   * - 1
     - 4 of 32
     - 2.486 mW, 15.72 %
     - 2.173 mW, 13.74 %
     - 15.811 mW
   * - 2
     - 4 of 32
     - 2.589 mW, 15.81 %
     - 2.263 mW, 13.82 %
     - 16.378 mW
   * - 3
     - 4 of 32
     - 2.593 mW, 15.78 %
     - 2.267 mW, 13.80 %
     - 16.427 mW

In each, the open gates are the head and head+1 groups of both windows
(``pass_possible`` opens them while head+1 is not empty), which cost 0.31 to
0.33 mW over the ordinary idle state. Each is over the 15 % limit. The idle
figures equal those of run R3.

Before this run ``scripts/idle_case.py`` required two window gates in the
netlist and judged only the slot-state gates. Commit 4092637 adds
``--window-gates`` (none before revision 4) and ``--limit-pct``. With the
limit at 15 % the same script passes on revision 7 (run Q2) and fails here.

What it changes
---------------

Revisions 1 to 6 are superseded by revision 7 (specification, "Revisions"),
which has revision 6's early pass enable. Their parked figures are listed in
the README against the limit, and ``signoff/pending`` lists the miss of
revisions 1, 2, 3 and 5.

What was not run
----------------

- Revision 4's parked figure is that of the earlier run recorded in
  ``doc/verification.rst`` (14.61 %), which this run did not repeat.
- The parked state with a lost mark behind the head. The case bench reaches a
  skip mark only.
