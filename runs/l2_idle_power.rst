L2: idle power and the root clock gates
=======================================

The project's idle-power check (``make idle-power``) measured the routed L1
layout at the typical corner with 100 % of pins annotated in both windows of
the workload. Idle was 18.13 % of full load, against a limit of 15 %.

We split the idle power by place in the clock tree. Every tree buffer was a
``BUFx12f``, and 109 of them only drove one or two clock gates, because the
tree builder gives each gate its own arrival time to match the tree below it.
Another 31 were delay chains.

The fix has two parts. ``flow/clock_gates.tcl`` places the 172 root clock gates
(enables from logic inside the block) in a cluster at the middle of the core
after global placement and fixes them there; the 13 leaf gates (``u_c0_gate``
of the ingress ports and the ATB output gates enabled from ``atb_ready``) stay
beside their registers. The tree builder may now use ``BUFx4f`` to ``BUFx12f``
with a 65 ps transition limit on the clock path.

.. list-table::
   :header-rows: 1

   * - part (idle, typical corner)
     - before
     - after
   * - tree buffers above the gates
     - 227 cells, 2.200 mW
     - 172 cells, 1.228 mW
   * - clock-gate cells
     - 0.069 mW
     - 0.068 mW
   * - ungated flip-flop clock pins (535)
     - 0.707 mW
     - 0.699 mW
   * - standard cells, idle
     - 3.05 mW
     - 2.08 mW
   * - standard cells, full load
     - 16.84 mW
     - 15.95 mW
   * - idle over full load
     - 18.13 %
     - 13.04 %

The cluster alone made little difference in trial builds; most of the gain
came from the smaller tree buffers. The cost is 6,611 hold buffers after the
tree (5,184 before) and 66 gcell edges over the adjusted capacity at global
route (19 before), which detailed routing still cleared. Routed setup at SS was
+11.9 ps and hold at FF +5.5 ps. The breakdown came from scratch scripts with
derates off; only the ratio is the check's figure.
