L4: frozen RTL, whole sign-off run
==================================

The netlist came from the frozen RTL (commit 8feeedb: four cache entries and the
issue turn after a late or overflow record), and the layout from the flow with
port buffers (commit 90db4b4). ``make synth`` and the layout flow took about 12
minutes together. The whole sign-off run (``signoff run
signoff/binnacle_dtu.toml --record``, both modes, SS, TT and FF) ended in 79
minutes, most of it in the timing of every port and crossing:

::

    PASS  slack        42 of 42 items passed, 1093 s
    PASS  electrical   13 of 13 items passed, 1079 s
    PASS  rtl          6 of 6 items passed, 602 s
    PASS  mutants      2 of 2 items passed, 1768 s
    PASS  drc          3 of 3 items passed, 1782 s
    PASS  ir           2 of 2 items passed, 2160 s
    PASS  clocks       16 of 16 items passed, 4742 s
    PASS  faults       4 of 4 items passed, 443 s
    SIGNOFF PASS binnacle_dtu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The whole log is ``l4_signoff_excerpt.txt``, the recorded figures
``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - flow's own report
     - sign-off
   * - setup slack, ``func`` at SS
     - +11.4 ps
     - +19.3 ps
   * - hold slack, FF
     - +10.6 ps
     - +3.4 ps
   * - clock skew, mean latency at SS
     - not reported
     - 19.5 ps, 425.5 ps
   * - static drop
     - not reported
     - 0.87 % (6.1 mV)
   * - power on the workload, typical corner
     - not reported
     - 65.1 mW, of which 49.5 mW macros
   * - router violations, DRC markers beyond the stock rules
     - 0
     - 0, 0

The own checks on the same layout: idle power 13.58 % of full load (2.14
against 15.79 mW, ``make idle-power``), SLVT 4.8 % of 77,186 cells
(``make vt-mix``), scan shift through all eight chains with no mismatch, the
four-state simulation with no unknown control output, and the floorplan check
(starting utilization 52.98 %, aspect 1.467).

Not run: revision 2 at 888.9 ps, and ``make signoff`` from a clean checkout in
one go (the synthesis and layout targets and the sign-off command were run one
after another on the same build folder).
