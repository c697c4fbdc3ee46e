N2: revision 6, metal-only ECO of the early pass enable
=======================================================

Revision 6 is revision 5's routed database with the early pass enable of each
window (``pass_possible``) changed in metal alone, on revision 5's spare cells
(specification, "Revision 6 clock gating"). This run planned the change,
proved it, wired and routed it in one round, and judged the result.

What was run
------------

All at commit 55cf2d9 for the layout and c072afc for the checks, on 4 to 6
threads of the router, 13:05 to 13:20 UTC for the layout steps.

- ``make rev6-synth`` (revision 6's RTL with ``state_here``, ``state_ahead``
  and ``force_here`` kept by name), then ``make rev6-plan``: the plan of
  ``rev6/eco/idle_fix_plan.py`` and its proof by ``rev6/eco/patch_proof.py``.
- ``make rev6`` (round 1 of ``rev6/eco/metal_eco.tcl``, GDS) and
  ``make rev6-handoff``.
- ``signoff run signoff/binnacle_dtu_rev6.toml --only frozen,goals,slack
  --out build/signoff/rev6_round1`` on round 1, the trial of the ECO.
- ``signoff run signoff/binnacle_dtu_rev6.toml --only
  lock,design,bench,gatesim --out build/signoff/rev6_m1`` at commit 9a7d08a,
  which passed all four checks with the twelve runs of revision 4 (24
  gate-level runs on both netlists).
- ``signoff run signoff/binnacle_dtu_rev6.toml --record`` and
  ``make rev6-checks``. A first start of the sign-off run at 13:51 was stopped
  after ``size`` and ``equiv`` found no ``build/rev6/spares`` netlist, which no
  target built then; ``make rev6-handoff`` builds it since commit 33b22e4.

The change
----------

Synthesis builds the released enable from the slot states of both banks at the
head, so no net of revision 5 carries the ``state_here`` term alone. The plan
finds the cells that start the enable in each window (its roots: one AO21 in
window 0, one OA21 and one OAI21 in window 1) and rewires their inputs. The
bank term of each root takes ``state_here != EMPTY`` instead, built from
revision 5's own nets of the head's slot state, and the forced-pass input
moves where the root's function needs it. The roots keep their drive and their
loads (7, 6 and 10 pins).

.. list-table::
   :header-rows: 1

   * - window
     - spare cell
     - function
     - root pins rewired
   * - 0
     - ``spare_c00_AND2x2_0``
     - head slot empty
     - AO21 ``u_slots._3707_``: A1, A2
   * - 1
     - ``spare_c06_INVx2_0``, ``spare_c04_OR2x2_1``
     - head slot not empty, or forced pass
     - OA21 ``u_slots._3681_``: A1, A2; OAI21 ``remap9425``: A1, A2

``patch_proof.py check`` proves the patched netlist equal to revision 6's
synthesis at all 28,224 compare points (ABC's SAT sweep, 26 s), and finds the
unpatched netlist different at 32, the two windows' 16 slot-state gate
enables each.

ECO round
---------

The round reads revision 5's ``8_finish.odb`` and its SPEF, wires the plan
into free spare cells by name and place (``rev6/eco/apply_patch.tcl``),
destroys the wires of the changed nets, routes them incrementally and in
detail, and extracts the whole block anew. No cell is added, removed, moved or
resized, the fill stays, and nothing is legalized. Slack is the round's own
figure (setup at SS, hold at FF).

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - spare cells used
     - nets changed
     - other nets moved
     - layers changed
   * - revision 5
     - +9.8
     - 0
     - +6.9
     - none
     - none
     - none
     - none
   * - round 1
     - +9.2
     - 0
     - +6.9
     - 3
     - 15
     - none
     - M1 to M7, V1 to V6, on the changed nets only

The 15 changed nets are the three new ones (``eco6_w0_n1``, ``eco6_w1_n1``,
``eco6_w1_n2``), the nine nets that gained or lost a pin of the roots or of the
spares (the head's slot-state bits and forced-pass nets, and the released bank
terms ``u_slots._0924_``, ``u_slots._1131_`` and ``_4353_``), and the three tie
nets that the spares' inputs left (``spare_c00_hi``, ``spare_c04_lo``,
``spare_c06_lo``). ``rev6/eco/wire_diff.py`` compared every net's wires before
and after: no other net moved. The router reported no violation. The worst
path through a changed net ends at the enable of a window 0 slot-state gate
with +19.4 ps, where revision 5 had +56.3 ps
(``build/rev6/eco/reports/round_1_changed_nets.txt``).

On the same layout, ``signoff run --only frozen,goals,slack`` (in
``build/signoff/rev6_round1``, before anything else was judged) gave setup
+15.5 ps at SS and hold +5.7 ps, and ``frozen`` passed its 11 items with 0
cells added, removed, moved or resized and 15 nets rerouted. Its ``goals``
check stopped at the five figures that such a partial run does not measure
(bench, die area and ``power_mw``); the six it could judge passed.

The window term
---------------

Revision 6's RTL first also narrowed the slot term of the window gate enable.
A plan that built both changes from 44 spare gates was routed in the same way
and ended at -218.3 ps (a slot-state gate of window 1) and -210.3 ps (window
0's gate), with seven other nets moved. In revision 5's layout the slot states
at the head arrive at 749 to 818 ps, the window gate's enable has 64.0 and
59.6 ps of slack, and the nets where the slot terms meet the other activity
terms are needed by 901 ps (window 0) and 875 ps (window 1). The parked-head
condition needs two or three gates after the slot states and one more into the
enable, which no placement of weak spare gates brings in time. A flip-flop for
the condition would sit behind the window gate, where revision 4's window gate
proof, which must pass unchanged on revision 6, counts exactly 33, so the
window term was taken out of revision 6's RTL. The plan script of that trial was not kept.

Results
-------

``signoff run signoff/binnacle_dtu_rev6.toml --record`` at commit 33b22e4,
14:08 to 15:07 UTC, gave ``SIGNOFF PASS`` with 31 checks passed and ``antenna``,
``levels`` and ``record`` not applicable (excerpt in
``n2_signoff_excerpt.txt``). ``frozen`` passed its 11 items against revision
5's routed DEF, ``goals`` its 12, ``equiv`` against revision 6's synthesis
with the spare cells and ``rtl`` against revision 6's RTL, and ``faults`` its 8
planted faults. It wrote revision 6's row of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - revision 5 (run N1)
     - revision 6
   * - setup slack, SS, 3 % uncertainty
     - 0
     - +16.2 ps
     - +15.5 ps
   * - hold slack, FF
     - 0
     - +5.7 ps
     - +5.7 ps
   * - ``power_mw`` (goal)
     - 65.0
     - 61.59
     - 61.59
   * - ``clocks`` mean insertion of ``clk``, SS
     - 300 ps
     - 280.8 ps
     - 280.8 ps
   * - static IR drop
     - 3 %
     - 0.89 %
     - 0.89 %
   * - mutants, all and control
     - 26 of 30, 14 of 20
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - cells added, removed, moved, resized
     - 0 each
     - none
     - 0, 0, 0, 0
   * - nets rerouted (goal)
     - 15
     - none
     - 15
   * - idle against full load, own check
     - 10 %
     - 9.51 %
     - 9.51 %
   * - parked window against full load, own check
     - slot-state gates closed
     - 16.57 %, 4 of 32 slot-state gates open
     - 14.43 %, none open, both window gates open

``make rev6-checks`` passed: four-state, scan shift (13,127 flip-flops in
eight chains, the 24 spare flip-flops among them, no mismatch), idle power,
the clock report at three corners, the SLVT share (5.2 %), the floorplan check
with the spare audit and free tracks, the gate checks with the parked run, and
the parked run on both routed netlists, which failed on revision 5's as it
must and passed on revision 6's.

What failed or was not checked
------------------------------

- The window gate of a parked window stays open in revision 6, so that state
  idles at 14.43 % of full load, over the 10 % limit (``signoff/pending``,
  ``rev6-eco:parked-window-gate``).
- The sign-off runs were made without the release bars, and the release run
  over all six revisions was not made.
- The 44-gate trial of the window term is described from its run; its plan
  script was replaced before it was committed.
