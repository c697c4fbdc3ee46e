L1: first routed layout
=======================

The first run took the synthesized netlist (8 cache entries, 32-word packet
buffer) to a routed GDS in about 7 minutes on 8 threads.

Two faults showed on the way:

- The detailed router left 1,570 violations at the macro pin edges. M5 tracks
  crossed the pins on the macros' left edge. We shift each macro pair by less
  than 50 nm so that no M5 track crosses a pin edge, and block M5 over a 0.1 um
  band along each pin edge. The router then finished with 0 violations.
- The first power grid dropped 5.8 % in the flow's own analysis with every
  macro charged 8 mW. The grid now has M5, M6 and M7 straps 5.4 um apart, an M8
  and M9 mesh at 10.8 um and M5 straps every 1.08 um over the macros, with cut
  pitches of 0.34 by 0.08 um between M6 and M7 and 0.114 um between M8 and M9.
  The drop fell to 1.74 % on VDD and 1.65 % on VSS.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 192.672 x 131.760 um (25,386.5 um2)
   * - die
     - 196.992 x 136.080 um (26,806.7 um2)
   * - utilization
     - 53.0 % at the floorplan, 58.0 % routed
   * - placed setup at SS, ideal clocks
     - +26.3 ps
   * - tree latency and skew
     - 394 to 415 ps, 21 ps
   * - routed setup at SS, hold at FF
     - +11.2 ps, +5.7 ps
   * - static drop, flow's analysis
     - 1.74 % VDD, 1.65 % VSS

Not checked in this run: sign-off timing, DRC and LVS.
