Q2: revision 7, layout and trial sign-off
=========================================

Revision 7 is revision 6's function with three repairs (the flush during
traffic, the register request raised while ``reg_ack`` is high and the stale
newest key), synthesized and laid out anew at 888.9 ps with revision 5's spare
cells, and signed off at 888.9 and 925.9 ps from the one layout
(specification, "Revisions"). This run made four layouts, of which the last
is revision 7, and judged them by the own checks and one whole sign-off run.

What was run
------------

On a build folder rebuilt from empty at commit 8a3746d, with 8 threads of the
router and 4 for synthesis and the checks:

- ``make rev7-synth``, ``make rev7`` and ``make rev7-handoff`` at commits
  e4fcbb5 (first layout), cd2e319 (second), 6c03dac (third) and 0ee84c1
  (fourth). The fourth layout was made under ``build/rev7/layout_new`` with
  revision 7's layout variables while the trial sign-off read the third, and
  moved into ``build/rev7/layout`` once the trial ended. Its stamps matched,
  and ``make rev7-handoff`` redid only the views.
- ``make rev7-checks`` and ``make rev7-slow-checks`` on the third and fourth
  layouts, and ``make power-breakdown`` on the first two.
- ``signoff run signoff/binnacle_dtu_rev7.toml --record`` on the third layout
  (the trial), ``signoff run ... --only crossings`` with the fourth layout's
  DEF in a scratch copy of the configuration, and ``--only faults`` at the
  configuration with the two gate mutants added.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - flow slack (setup SS, hold FF)
     - edges over adjusted capacity
     - ``clk`` buffers above the gates (single-load)
     - idle, parked
   * - 1, e4fcbb5
     - the repairs
     - +9.0, +8.8 ps
     - 108
     - 171
     - 10.84 %, not run
   * - 2, cd2e319
     - the 43 flush and stream registers behind two root gates
     - +11.0, +9.0 ps
     - 49
     - 254 (168)
     - 12.00 %, 16.55 %
   * - 3, 6c03dac
     - the tree's skew bound at 56 ps
     - +7.0, +3.5 ps
     - 92
     - 102 (36)
     - 8.14 %, 12.77 %
   * - 4, 0ee84c1
     - the reset bypass from two kept legs
     - +18.2, +8.1 ps
     - 17
     - 101 (43)
     - 8.76 %, see run Q3

The first layout put the 43 registers of the flush mark on the free clock, 200
free flip-flops against revision 5's 157, and idle rose over the 10 % limit.
On the second, with them gated, the trunk fed 157 free flip-flops again, but
the tree builder padded every gate with a short group behind it with a delay
chain above the gate (floorplan note, "Revision 7"). Its parked state, 16.55 %
of full load, missed the 15 % limit. The third layout took the tree builder's
own suggestion of a 56 ps bound.

Trial sign-off
--------------

The trial on the third layout passed 30 checks and failed ``crossings``:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 346 s
           fail reset/reg_rst_n: reg_rst_n to u_reg_port.reg_ack: stage 1 of 2
           (u_reg_port.reg_ack) must feed one flip-flop of its own clock and
           nothing else, ...
   PASS  faults       12 of 12 items passed, 345 s
   SIGNOFF FAIL binnacle_dtu_rev7 (not signed off): 30 passed; failed: crossings

Synthesis had mapped the register side's reset bypass
(``test_mode ? rst_n_in : stage[2]``) as an OA222 with the consensus term
``rst_n_in | stage[2]``. With ``test_mode`` held low that term is redundant,
but it leaves a structural path from ``reg_rst_n`` to the register port's
flip-flops that case analysis does not cut. Revision 6's synthesis had mapped
the same bypass as an AO22. ``rev7/3_reset_bypass.patch`` builds the bypass
from two kept legs (``test_mode & rst_n_in`` and ``~test_mode & stage[2]``),
which synthesis maps as an AND2, a NOR2 and an OR2, and ``crossings`` passed
(9 of 9) on the fourth layout.

The other figures of the trial (third layout): setup and hold passed at both
modes, mutants 26 of 30 and 20 of 20, 12 of 12 faults, the goals 7 of 7. The
trial's recorded rows were dropped. The fourth layout's rows come from runs of
bench, size, placement, routing, power, slack, constrained and exceptions
(and crossings at 888.9 ps) with ``--record`` at both clocks, committed in
8bab303, against which run Q3's ``record`` judged.

Own checks
----------

On the third layout all own checks passed at 888.9 ps (idle 8.14 %, parked
12.77 % against 15 %, the hand-off constraints at 888.9 ps) and at 925.9 ps
(idle 8.12 %). On the second, idle power (12.00 %) and the parked window
(16.55 %) failed.

What was not run
----------------

- A whole sign-off of the first, second and fourth layouts. The fourth is
  judged whole in run Q3.
- A tree-stage trial of other skew bounds than 30 and 56 ps.
