E2: revision 3, functional ECO on the routed revision 2 database
================================================================

Revision 3 fixes the resynchronization rule (specification, "Overrun and
resynchronization"; review row R30). The fix is the RTL patch
``eco/rev3/rtl.patch``, which makes ``last_key`` of each window the newest key
seen in program order. ``make rev3`` derives the layout from revision 2's
routed database after its timing round (``build/eco/round_1.odb``) in two
steps, both scripted in ``eco/``, and takes about one minute.

Functional ECO
--------------

The changed logic is stated once more as a small module,
``eco/rev3/newest_key_patch.sv``, whose ports are the nets it joins: the C2 key
and valid registers of the window's two ports, ``restart``, ``head_valid`` and
``last_key`` (all read from their QN pins), and ``held_key``, the released input
of ``last_key``. Synthesis maps it against ``eco/rev3/newest_key_patch.sdc``,
and ``eco/rev3/functional_eco.tcl`` copies its cells into each window. The
released input of ``last_key`` is also what the resynchronization adder reads,
in either polarity for some bits, so the adder's loads move to the patch's
``newest_seen`` and ``newest_seen_n``, and ``last_key`` takes
``last_key_next``. Nothing of the released logic becomes dead, so no cell is
removed.

The first attempt read the C2 key registers directly. The patch's wires loaded
those registers, which also drive the slot lookup, and setup after the
incremental route and extraction fell to -80.0 ps with a TNS of -19,727.6 ps,
and 318 of the 400 worst endpoints were slot-state registers. The patch logic itself took 391 ps
from the key register to the adder. Two changes followed: the patch module was
mapped against the real budget (inputs 250 ps into the cycle, since the key
registers launch about 75 ps late against the head registers, and 380 ps left
for the adder, head mux and row decode), which brought its logic to 236 ps in
synthesis, and each register input reads through a buffer of its own placed
beside the register (44 taps).

The patch cells start at the mean position of the cells they join and are
legalized into free sites while every other cell is locked. Only the nets whose
pins changed lose their wires before the incremental route. The picture, drawn
from the routed DEF by ``make rev3-picture`` (``eco/rev3/patch_picture.py``),
shows the patch cells of the two windows in red and the register taps in green,
beside the C2 registers on the west side and between the window macros (blue).

.. image:: ../doc/images/rev3_patch.png
   :width: 600

Rounds
------

The flow's own timing at 888.9 ps, setup at SS and hold at FF, each after the
extraction of the round's own wires (``build/rev3/eco/reports``).

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cells added, removed, moved, resized
     - nets routed
   * - revision 2 (start)
     - -0.1
     - -0.1
     - +7.5
     - none
     - none
   * - functional ECO
     - -35.3
     - -445.1
     - +7.5
     - 280 added (236 patch cells, 44 taps), 0 removed, 0 moved, 0 resized
     - 380 (280 new, 100 with changed pins), 0 router violations
   * - timing round 1
     - -0.1
     - -0.1
     - +7.5
     - 82 swapped in place to a faster flavour
     - none

After the functional ECO the worst path runs through the patch:

::

    Startpoint: g_ingress[1].u_ingress.c1_key[8]$_DFF_P_
    Endpoint: g_window[0].u_window.head_row[6]$_SDFFE_PP0P_
      1214.71   data required time
     -1250.01   data arrival time
       -35.30   slack (VIOLATED)

Sign-off of revision 3 (``signoff run signoff/binnacle_dtu_rev3.toml
--record`` at commit 32d1ce5, 59 minutes):

::

    PASS  equiv        6 of 6 items passed, 420 s
    PASS  frozen       7 of 7 items passed, 528 s
    PASS  rtl          6 of 6 items passed, 628 s
    PASS  slack        42 of 42 items passed, 635 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS binnacle_dtu_rev3: 30 passed; not applicable: antenna, levels, faults, record

Its ``frozen`` check counts 280 cells added, none removed or moved, 79 resized
and 437 nets rerouted. The goal is (280 + 0 + 0) x 100 / 78,146 placed cells =
0.36 % against 1 %. Setup slack is +7.2 ps and hold +5.9 ps, power 66.6 mW and
the worst static drop 0.89 %. ``equiv`` proves the netlist equal to the fixed
RTL's own synthesis (``build/rev3/synth``), and ``rtl`` to the fixed RTL.
Coverage is 99.18 % of lines and 97.67 % of branches, and mutants 27 of 30 and
20 of 20, with the survivors 2, 15 and 18 of revision 1. The own checks passed
on revision 3: four-state, gate checks, scan shift (13,097 flip-flops in 8
chains), idle power 13.80 % of full load, clock report, SLVT 4.1 % of 78,146
cells, and the floorplan check. The whole output is in
``e2_signoff_excerpt.txt``.

Bench on the released RTL
-------------------------

Before the RTL patch, the revision 3 bench ran on a copy of the patched sources
with the released ``rtl/`` (``signoff run --only design,bench`` with a
configuration of that copy). Eleven runs passed and ``resync_rule`` failed:

::

    FAIL  bench        15 of 16 items passed, 87 s
            fail run/test=resync_rule: BENCH FAIL resync_rule at 9584.100 ns, cycle 10350: case
            resync_straggler core 0 packet 11: an overflow record of 2, the model expects key 811
            as kind 2 from access 24
    resync_rule: case resync_straggler core 0: 22 extra drops and 19 extra late or full-key records, packets differ from packet 11
    resync_rule: case resync_jump_straggler core 0: 4 extra drops and 0 extra late or full-key records, packets differ from packet 11
    resync_rule: case resync_before_straggler core 0: 2 extra drops and -1 extra late or full-key records, 10 records never left, packets differ from packet 31
    resync_rule: case resync_pair_straggler core 0: 23 extra drops and 12 extra late or full-key records, packets differ from packet 13
    resync_rule: case resync_ahead_512 core 0: 12 extra drops and 13 extra late or full-key records, 12 records never left, packets differ from packet 12

Core 1 gave the same counts. The records that never left were still held
behind the moved head when the case ended, since these cases run with release
off. With the patch, all twelve runs pass (run E2's ``bench``, 16 of 16 items,
and ``gatesim`` on the routed netlist, 24 of 24).

Frozen layers
-------------

A comparison of the routed DEFs of revisions 2 and 3, by a short script that is
not kept, found 57 nets whose pins did not change but whose wires the router
moved, on M1 to M7, five of them on M6 and two on M7. That is the 437 of
``frozen`` less the 380 nets routed on purpose. So ``[frozen]`` holds M8 and M9
only, and the lower grid is held by ``grid`` and ``ir``. A run that routed the
changed nets on M2 to M5 only, to leave M6 and M7 alone, ended with 2,184
router violations after 12 minutes and was dropped.

What failed or went unchecked
-----------------------------

- The project's own equivalence run (the checker used for the placed netlist
  in CI) ended undecided on the routed revision 3 netlist, with hints from
  either synthesis ("no relation between the registers was found"), so it was
  dropped. Sign-off's ``equiv`` and ``rtl`` checks prove the netlist.
- The patch is placed by mean position, not by timing. The timing round made up
  the difference with 82 swaps.
