E1: revision 2, first timing ECO round
======================================

Revision 2 runs the core clock at 888.9 ps. It is derived from the routed
revision 1 database of run L5 by ``make eco`` (``eco/timing_round.tcl``).
Round 1 allows only swaps to another threshold flavour of the same footprint,
with no cell moves: ASAP7's RVT, LVT and SLVT cells share their outline and
pin shapes, so every cell and wire stays where it was and revision 1's
extracted wires still hold. The round took about one minute.

The flow's own timing at SS, with the wires of revision 1:

.. list-table::
   :header-rows: 1

   * - round
     - WNS (ps)
     - TNS (ps)
     - hold at FF (ps)
     - instances touched
   * - before, at 888.9 ps
     - -33.6
     - -295.1
     - +7.5
     - none
   * - 1
     - -0.1
     - -0.1
     - +7.5
     - 244 swapped, none added, moved or removed

Of the 244 swaps, 184 went from LVT to SLVT, 57 from RVT to LVT, two from RVT
to SLVT and one from LVT back to RVT. Most lie on the range compare into the
C1 registers of the four ingress units, whose worst path after the round runs
from a range limit register to ``g_ingress[2].u_ingress.c1_traced`` and missed
by 0.07 ps in the flow's estimate:

::

    Startpoint: u_registers.g_range[5].limit_low[2]$_DFF_P_
    Endpoint: g_ingress[2].u_ingress.c1_traced$_SDFF_PP0_
      1221.83   data required time
     -1221.90   data arrival time
        -0.07   slack (VIOLATED)

Sign-off
--------

The first whole sign-off run of ``signoff/binnacle_dtu_rev2.toml`` passed
every check up to power, with setup met at 888.9 ps, and then failed:

::

    FAIL  power        3 of 4 items passed, 1263 s
            fail period/clk: the workload test=workload runs clk at 0.926 ns, and the
            mode func signs it off at 0.8889 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed, 1263 s

The power table now runs the workload with ``+period_ns=0.8889`` in revision
2's configuration, and the idle-power check takes the same period. The run was
stopped there and started again (commit 56760df), on the same round 1
database:

::

    PASS  slack        42 of 42 items passed, 807 s
    PASS  frozen       16 of 16 items passed, 852 s
    PASS  power        4 of 4 items passed, 1761 s
    PASS  ir           2 of 2 items passed, 2000 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS binnacle_dtu_rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The whole log is ``e1_signoff_excerpt.txt``, the figures are the
``binnacle_dtu_rev2`` rows of ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - revision 1 (L5, 925.9 ps)
     - revision 2 (E1, 888.9 ps)
   * - setup slack, ``func`` at SS, TT, FF
     - +18.2, +186.2, +265.1 ps
     - +7.2, +188.9, +246.6 ps
   * - hold slack, FF
     - +6.5 ps
     - +6.5 ps
   * - cells added, moved, removed, resized (``frozen``)
     - none
     - 0, 0, 0, 244 of 77,866
   * - nets rerouted (``frozen``)
     - none
     - 0
   * - power, workload at the revision's clock
     - 65.1 mW
     - 66.6 mW
   * - static IR drop
     - 0.87 % (6.1 mV)
     - 0.89 % (6.2 mV)
   * - SLVT share (``make vt-mix``)
     - 3.5 %
     - 3.8 %
   * - idle power (``make idle-power``)
     - 13.74 %
     - 13.82 % (2.26 against 16.38 mW)

The own checks passed on revision 2 (``make own-checks LAYOUT_DIR=build/eco
CLOCK_PERIOD_NS=0.8889``): four-state simulation, scan shift through all eight
chains, idle power, SLVT share, the floorplan check and the clock report. The
flow's estimate at SS was about 7 ps below sign-off's, against about 15 ps at
925.9 ps.

Not checked
-----------

The steps of ``make signoff`` for revision 2 (``make eco``, ``make
eco-handoff``, the sign-off run and the own checks) ran one after another in
the run L5 build folder, not in one ``make signoff`` from a clean checkout.
The revision 2 views were written but not compared with anything.
