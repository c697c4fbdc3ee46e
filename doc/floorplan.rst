Binnacle-DTU floorplan
======================

The floorplan follows the data flow from the access pins on the west edge to
ATB on the east edge. Core 0's window macros stand in a row along the north
edge and core 1's along the south edge, and the trace FIFO macros stand in the
east third. The compressor is meant to fill the middle band between the rows,
and the packer the space east of them. The reasons for the rules are given in
the specification (sections "Floorplan" and "Power grid and static IR drop").
This note gives the rules as the layout scripts apply them and the figures
that they produced.

The figures of the built layout below are taken from the final routed DEF
(``build/layout/binnacle_dtu.def``, built at commit fb813b5, whose layout
inputs are those of run L5) by ``scripts/floorplan_report.py``, which
also reads the floorplan DEF for the outline arithmetic:

.. code-block:: sh

   python3 scripts/floorplan_report.py build/layout/binnacle_dtu.def \
       --floorplan build/layout/1_floorplan.def

The allowed pin spans follow from the rules of the pin script. Coordinates are
in um from the lower-left corner of the core, except for the pins, which are
given from the lower-left corner of the die.

Outline
-------

The core area is the synthesized cell area plus the macro area, divided by the
starting utilization of 0.53. Flip-flops are counted at the size of their scan
replacements. The height is the square root of that area over 1.5, rounded up
to a multiple of 2.16 um (where rows and M4 tracks line up). The width follows
from the area and is rounded up to a multiple of 0.432 um (sites and M5
tracks). The die has a margin of 2.16 um around the core.

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - standard cells at the floorplan, scan flip-flops
     - 10,335.4 um2
   * - macros (eight 128x64, two 64x64)
     - 2,715.3 um2
   * - core area needed at 53%
     - 13,050.7 / 0.53 = 24,624.1 um2
   * - height
     - sqrt(24,624.1 / 1.5) = 128.125 um, rounded up to 60 x 2.16 = 129.600 um
   * - width
     - 24,624.1 / 129.600 = 190.001 um, rounded up to 440 x 0.432 = 190.080 um
   * - core
     - 190.080 x 129.600 um (24,634.4 um2), width over height 1.467
   * - die
     - 194.400 x 133.920 um (26,034.0 um2)
   * - utilization at the floorplan
     - 52.98%
   * - utilization routed
     - 58.01% (11,575.6 um2 of standard cells without taps, fill and decaps)

Before the first synthesis, the specification's estimate of 11,379 um2 of cells
and macros gave a core of about 180 x 120 um. Synthesis gives 13,050.7 um2, and
the layout is built at the larger outline above.

Macros
------

The macro script places the macros from the outline alone:

- Each window row starts at 0.2 of the core width and is flush with the top
  (core 0) or bottom (core 1) of the core, so no narrow rows are left beside
  it.
- The two macros of a bank abut. The gap between a core's even bank
  (``g_bank[0]``) and odd bank (``g_bank[1]``) is 28 um.
- The two FIFO macros abut, start at 0.78 of the core width and are centred
  vertically on the 2.16 um grid.
- Each pair is then moved east by less than 50 nm, so that no M5 track crosses
  a pin edge. The built row starts at 38.044 um instead of 38.016 um for that
  reason.
- The ``fakeregfile`` pins lie on its west edge, so R0 faces the pins west and
  MY faces them east. The outer macro of each bank faces the open rows outside
  the window row, and the inner macro faces the gap.
- Every macro keeps a halo of 2 um, and M5 is blocked over a 0.1 um band along
  each pin edge.

.. list-table:: Macros as built
   :header-rows: 1

   * - instance
     - role
     - lower-left
     - upper-right
     - orientation
     - pins face
   * - ``g_window[0].u_window.g_bank[0].u_high.u_macro``
     - core 0, even bank, outer
     - 38.044, 96.000
     - 46.404, 129.600
     - R0
     - west
   * - ``g_window[0].u_window.g_bank[0].u_low.u_macro``
     - core 0, even bank, inner
     - 46.404, 96.000
     - 54.764, 129.600
     - MY
     - east (gap)
   * - ``g_window[0].u_window.g_bank[1].u_high.u_macro``
     - core 0, odd bank, inner
     - 82.780, 96.000
     - 91.140, 129.600
     - R0
     - west (gap)
   * - ``g_window[0].u_window.g_bank[1].u_low.u_macro``
     - core 0, odd bank, outer
     - 91.140, 96.000
     - 99.500, 129.600
     - MY
     - east
   * - ``g_window[1].u_window.g_bank[0].u_high.u_macro``
     - core 1, even bank, outer
     - 38.044, 0.000
     - 46.404, 33.600
     - R0
     - west
   * - ``g_window[1].u_window.g_bank[0].u_low.u_macro``
     - core 1, even bank, inner
     - 46.404, 0.000
     - 54.764, 33.600
     - MY
     - east (gap)
   * - ``g_window[1].u_window.g_bank[1].u_high.u_macro``
     - core 1, odd bank, inner
     - 82.780, 0.000
     - 91.140, 33.600
     - R0
     - west (gap)
   * - ``g_window[1].u_window.g_bank[1].u_low.u_macro``
     - core 1, odd bank, outer
     - 91.140, 0.000
     - 99.500, 33.600
     - MY
     - east
   * - ``u_trace_fifo.u_ram_high.u_macro``
     - trace FIFO, west
     - 148.300, 51.840
     - 156.660, 79.840
     - R0
     - west (packer)
   * - ``u_trace_fifo.u_ram_low.u_macro``
     - trace FIFO, east
     - 156.660, 51.840
     - 165.020, 79.840
     - MY
     - east (output stage)

The window rows span 0.200 to 0.523 of the core width and the FIFO starts at
0.780. The macro script fails, before anything else is placed, on a macro whose
pins face less than 6 um of free core and on a row strip beside, above or below
a macro that is narrower than 14 um, because such rows get no tap cells. The
narrowest strips as built are 25.06 um east of the FIFO and 38.04 um west of
the window rows. The floorplan check also holds the macros to R0 and MY.

Gaps and strips
---------------

The table gives each space between the macros and how full it is after
routing. "Full" is the standard-cell area inside the window (cells clipped to
its edges, without taps, fill and decaps) over the row area inside it. The rows
stop 2 um short of every macro, so a gap of 28.02 um holds 803.8 um2 of rows.

.. list-table:: Windows between the macros, routed
   :header-rows: 1

   * - window
     - x
     - y
     - size, um
     - rows, um2
     - cells, um2
     - full
   * - gap, core 0
     - 54.76 to 82.78
     - 96.00 to 129.60
     - 28.02 x 33.60
     - 803.8
     - 452.5
     - 56.3%
   * - gap, core 1
     - 54.76 to 82.78
     - 0.00 to 33.60
     - 28.02 x 33.60
     - 803.8
     - 476.8
     - 59.3%
   * - middle band
     - 0.00 to 190.08
     - 33.60 to 96.00
     - 190.08 x 62.40
     - 11,019.5
     - 6,407.5
     - 58.1%
   * - middle band under the rows
     - 38.04 to 99.50
     - 33.60 to 96.00
     - 61.46 x 62.40
     - 3,681.7
     - 1,997.8
     - 54.3%
   * - west of the rows
     - 0.00 to 38.04
     - 0.00 to 129.60
     - 38.04 x 129.60
     - 4,786.1
     - 2,729.8
     - 57.0%
   * - east of the rows, west of the FIFO
     - 99.50 to 148.30
     - 0.00 to 129.60
     - 48.80 x 129.60
     - 6,115.2
     - 3,577.1
     - 58.5%
   * - strip east of the FIFO
     - 165.02 to 190.08
     - 51.84 to 79.84
     - 25.06 x 28.00
     - 645.6
     - 430.5
     - 66.7%
   * - east of the FIFO, whole height
     - 165.02 to 190.08
     - 0.00 to 129.60
     - 25.06 x 129.60
     - 3,182.9
     - 1,407.9
     - 44.2%

Neither gap is close to full. The core 0 gap holds 298.0 um2 of compressor
cells (66% of the cells in it) and 146.5 um2 of window cells (32%). The core 1
gap holds 305.5 um2 (64%) and 162.4 um2 (34%). Most of the compressor cells in
a gap belong to that core's value cache, of which 54% lies in the gap. The strip east of the FIFO is the fullest window. It
holds the skid and the ATB output register, and 52% of its cells are the
packer's.

Pins
----

West and east pins are on M4 and south pins on M5. The north edge has no
pins, and no pin stands under a window row. Pins keep 3 um from the corners and
at least two tracks from each other. ``VDD`` and ``VSS`` are the M9 straps of
the grid.

.. list-table:: Pins as built (die coordinates)
   :header-rows: 1

   * - edge
     - layer
     - pins
     - count
     - allowed span, um
     - built span, um
   * - west
     - M4
     - ``acc0_*``, ``acc1_*``
     - 268
     - 67.96 to 130.92
     - 68.028 to 128.796
   * - west
     - M4
     - ``acc2_*``, ``acc3_*``
     - 268
     - 3.00 to 65.96
     - 5.436 to 65.916
   * - east
     - M4
     - ``atb_*``
     - 144
     - 3.00 to 130.92
     - 50.268 to 71.196
   * - south
     - M5
     - ``reg_*``, ``scan_in[0]``, ``scan_out[0]``
     - 87
     - 3.00 to 36.18
     - 3.036 to 36.156
   * - south
     - M5
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, scan chains 1 to 7
     - 18
     - 116.64 to 184.68
     - 116.700 to 184.572

The west spans are the halves of the edge, 1 um clear of the middle. The
register pins end 4 um short of core 1's window row, and the clock, reset and
test pins take 0.6 to 0.95 of the die width. Scan chain 0 holds the ``reg_clk``
flip-flops, so its pins stand with the register port. On the west edge each
half holds 268 pins in about 61 um, one every 0.23 um on average, and the
closest pins on every edge are 0.096 um (two M4 or M5 tracks) apart. The ATB
pins may use the whole east edge, but the pin placer gathered them into 21 um
level with the FIFO macros (die y 54.00 to 82.00).

Where each unit landed
----------------------

The placer is given no fences. Its wire-length and timing drive put the units
where the pins and macros pull them. The expected regions below follow the
specification's floorplan section at the built outline. A cell counts with its
RTL unit by its hierarchical name. Cells that the flow adds or restructures
(hold and repair buffers, remapped logic) carry no hierarchy and count with the
unit that most of their neighbours belong to. The clock tree (304.9 um2) and
the port buffers (48.3 um2) are left out of the units.

.. list-table:: Expected regions, core coordinates
   :header-rows: 1

   * - unit
     - expected region
     - x
     - y
   * - ingress, ports 0 and 1 (core 0)
     - west of the rows, north half
     - 0 to 38.04
     - 64.80 to 129.60
   * - ingress, ports 2 and 3 (core 1)
     - west of the rows, south half
     - 0 to 38.04
     - 0 to 64.80
   * - registers and register port
     - south-west corner beside the ``reg_*`` pins
     - 0 to 38.04
     - 0 to 33.60
   * - window of core 0 with its slot state
     - the gap and the middle band below the row
     - 38.04 to 99.50
     - 64.80 to 129.60
   * - window of core 1 with its slot state
     - the gap and the middle band above the row
     - 38.04 to 99.50
     - 0 to 64.80
   * - slot state alone
     - that core's gap
     - 54.76 to 82.78
     - as the gap
   * - compressor
     - middle band under the rows, lanes 0 and 1 in its north half, 2 and 3
       in its south half
     - 38.04 to 99.50
     - 33.60 to 96.00
   * - packer and packet buffer
     - east of the rows, up to the FIFO
     - 99.50 to 148.30
     - 0 to 129.60
   * - trace FIFO control and ATB output
     - the FIFO column and east of it
     - 148.30 to 190.08
     - 0 to 129.60

.. list-table:: Units as placed and routed
   :header-rows: 1

   * - unit
     - cell area, um2 (own + flow)
     - centroid
     - central 90% of cells
     - area in expected region
   * - ingress, ports 0 and 1
     - 426.5 + 119.2
     - 23.9, 83.0
     - x 1.9 to 50.8, y 58.7 to 123.5
     - 58.3%
   * - ingress, ports 2 and 3
     - 440.0 + 98.6
     - 24.0, 48.6
     - x 2.4 to 50.4, y 7.2 to 78.7
     - 58.2%
   * - registers and register port
     - 524.0 + 29.2
     - 36.9, 56.6
     - x 12.4 to 62.0, y 3.9 to 81.1
     - 9.2%
   * - register port alone
     - 76.2
     - 29.5, 23.8
     - x 11.9 to 60.2, y 1.2 to 49.3
     - 61.1%
   * - window, core 0
     - 1,085.6 + 106.4
     - 35.6, 99.7
     - x 6.4 to 76.4, y 84.1 to 120.6
     - 35.0%
   * - slot state, core 0
     - 418.1
     - 17.4, 103.9
     - x 4.8 to 28.1, y 89.0 to 119.8
     - 0.0%
   * - window, core 1
     - 1,091.4 + 113.5
     - 35.1, 30.2
     - x 5.1 to 74.9, y 9.3 to 46.6
     - 36.1%
   * - slot state, core 1
     - 437.1
     - 17.0, 29.5
     - x 2.7 to 30.9, y 15.5 to 42.5
     - 0.0%
   * - compressor
     - 1,522.0 + 90.9
     - 82.9, 65.2
     - x 64.5 to 103.1, y 10.9 to 120.3
     - 47.0%
   * - compressor lanes 0 and 1
     - 233.4
     - 100.3, 84.2
     - x 90.1 to 107.1, y 73.6 to 99.0
     - 43.7%
   * - compressor lanes 2 and 3
     - 228.8
     - 97.4, 46.1
     - x 87.1 to 105.0, y 29.0 to 57.1
     - 60.8%
   * - value cache, core 0
     - 512.1
     - 75.8, 101.3
     - x 64.0 to 88.1, y 79.3 to 124.3
     - 54.2% in the core 0 gap
   * - value cache, core 1
     - 512.2
     - 75.6, 29.3
     - x 63.2 to 86.1, y 5.8 to 51.4
     - 54.6% in the core 1 gap
   * - packer and packet buffer
     - 4,521.7 + 541.2
     - 141.2, 63.6
     - x 107.2 to 176.7, y 11.2 to 117.3
     - 62.9%
   * - trace FIFO control and ATB output
     - 402.7 + 34.4
     - 177.6, 78.6
     - x 145.8 to 188.0, y 47.7 to 114.3
     - 94.2%
   * - skid and ATB output register alone
     - 150.4
     - 182.3, 56.7
     - x 174.8 to 189.0, y 44.4 to 69.5
     - 97.8% east of the FIFO

The credit pool and release timer (34.8 um2) sit at 67.3, 66.4 in the middle
of the band, and the top-level logic with the core reset synchronizer takes
38.0 um2. 33 hold buffers (2.4 um2) that connect only to input port buffers
and to nets of more than 64 cells count with no unit.

Where the units spread beyond their regions:

- The slot state of each core is not in its gap. It lies west of the window
  row, beside its core's ingress, and makes up about half of the 760 um2 of
  window cells there. About a third of each window's area lies inside its
  expected region.
- The gaps hold the compressor's value caches instead. Each cache lies in the
  east part of its gap (centroid x 75.8, against a gap from 54.76 to 82.78),
  with 54% of its area inside, and reaches about 17 um into the middle band.
- The compressor lanes sit at the east end of the window rows (x 87 to 107),
  across the row's east edge, rather than along the band. Lanes 0 and 1 are
  north of lanes 2 and 3, as planned.
- The register map, whose eight filter ranges go to all four ports, spreads
  along the west side between the two ingress halves (centroid 36.9, 56.6).
  The register port itself stays in the south-west corner.
- The packer reaches past the FIFO to x 176.7. It is 67% of the cell area east
  of the FIFO and 52% of the strip beside it.
- Each ingress half reaches about 13 um east of the rows' west edge (to
  x 50.8) in the middle band, and the core 1 half reaches 14 um north of the
  middle of the core.

Routing
-------

The router is set to M2 to M7 for signals and M4 to M7 for clock nets. No
signal wire runs on M1, which carries the cell pins and the rails, and M8 and
M9 carry power only.

.. list-table:: Signal wires by layer, routed
   :header-rows: 1

   * - layer
     - length, um
     - nets
   * - M2
     - 93,486.6
     - 76,898
   * - M3
     - 146,468.4
     - 74,452
   * - M4
     - 125,711.7
     - 30,174
   * - M5
     - 82,162.9
     - 13,110
   * - M6
     - 88,625.4
     - 7,062
   * - M7
     - 42,276.4
     - 3,459

The macros block M1 to M4, and no signal wire crosses a macro on those layers
beyond its pin band. M5 and M7 run north to south, so over a window row only
M6 crosses west to east. The M6 track count over a row (33.6 um at 0.064 um) is
525, and the power straps on M6 take part of it.

.. list-table:: Nets over the window rows, routed
   :header-rows: 1

   * - window row
     - M5 nets
     - M6 nets
     - M7 nets
     - M6 tracks used
     - M6 nets over both banks
   * - core 0
     - 82
     - 412
     - 79
     - 331 of 525
     - 14
   * - core 1
     - 182
     - 526
     - 116
     - 406 of 525
     - 18

Over a single window macro M6 carries 149 to 275 nets. The even bank of core 1
is the busiest, with 309 of 525 tracks in use over its outer macro. Over the
FIFO macros M6 carries 263 and 237 nets on 302 and 273 of 438 tracks. Only 14
and 18 nets pass over both banks of a row, so few signals cross a whole row
from west to east.

Each gap exchanges its buses with the middle band through its open side. At
the gap's edge with the middle band (y 96.00 for core 0, y 33.60 for core 1),
188 and 167 nets cross on M3, 153 and 151 on M5, and 68 and 75 on M7.

Revision 4
----------

Revision 4 is laid out anew from its own synthesis at 888.9 ps by the stages
above, with four scripts of its own in ``rev4/flow``. It replaces revision 3 in
the chip, so the die and every signal pin are read from revision 3's routed
layout (``rev4/flow/floorplan.tcl`` and ``rev4/flow/pins.tcl``). The pin placer
would have moved 760 of the 785 pins for the new netlist, and the cell area of
the new gates would have widened the core by 1.7 um. The macro script places
the ten macros where revision 3 has them, since no line of the power breakdown
calls for a move (run P1). The routed layout keeps the outline, pins, pin
shapes and pin order of revision 3, which sign-off's ``frozen`` check compares.

.. image:: images/rev4_layout.png
   :width: 600

Clock structure
~~~~~~~~~~~~~~~

Revision 3's clock reached its registers 408.7 ps after the clock pin at SS,
44 % of the period, and 6,155 of its 8,038 hold buffers protected scan inputs
(run P1). Both had a cause in the layout.

- The chains were stitched by location only, so that neighbours on a chain sat
  behind different clock gates whose arrivals differ by 30 to 40 ps at FF. In
  shift mode every gate is open, and nearly every shift hop needed a hold
  buffer. ``rev4/flow/scan_order.tcl`` stitches the seven ``clk`` chains again
  before the tree: the flip-flops of one clock group follow each other, the
  groups follow in 20 um stripes by their centres, and each group is walked in
  5 um rows. Chain lengths stay within one flip-flop of each other.
- The tree used RVT buffers, with the clock wires estimated on M5. The gated
  subtrees start at the root gates in the middle cluster and span the die, so
  their depth sets the insertion delay. SLVT buffers of the same sizes take
  about 60 ps off it, and leaf clusters of 60 um in place of 40 um take about a
  tenth of the buffers away.

We kept the middle cluster of root gates. Placing each root gate beside its own
sinks saved about 14 % of the tree's wire but added about 30 ps of insertion
and more buffers, and it would have moved the trunk that toggles in idle out
to 161 gate sites. These are tree-stage trials on one placement, measured at
the register clock pins at SS with derates off:

.. list-table::
   :header-rows: 1

   * - tree
     - mean, ps
     - min to max, ps
     - clock buffers
     - tree wire, um
   * - LVT, gates in the middle cluster
     - 372.2
     - 360.9 to 388.2
     - 1,422
     - 56,353
   * - LVT, root gates beside their sinks
     - 402.2
     - 392.7 to 410.1
     - 1,453
     - 46,582
   * - SLVT, middle cluster
     - 309.9
     - 293.5 to 324.4
     - 1,345
     - 55,369
   * - SLVT, middle cluster, 60 um leaf clusters
     - 304.0
     - 290.8 to 315.7
     - 1,206
     - 53,850
   * - SLVT, beside their sinks, 60 um leaf clusters
     - 334.6
     - 326.2 to 344.1
     - 1,340
     - 46,343

The hold repair at global route padded every endpoint that met hold by less
than the 10 ps margin, which added about 1,000 buffers to the tree stage's.
The tree stage already repairs to that margin, and the extracted hold slack at
FF came out no worse than the estimate on the global routes, so the
route-stage margin is set just below zero. That step then adds a handful of
buffers and still mends every real miss.

Two further trials were taken out again: clocking the C0 port registers one
buffer early moved the hold buffers from the port paths to the C0 to C1 paths
(1,062 in all at the tree stage), and hanging each macro write clock on the
first buffer after its gate still left 509 buffers on the write data pins,
which need about 50 ps of hold.

Revision 5: spare cells
-----------------------

Revisions 1 to 4 carry no spare cells, so any change after the base layers
are made needs new base masks. Revision 5 is revision 4's synthesized netlist
laid out anew with spare cells in the base layers, so that a late fix can be
made in metal alone. It keeps revision 4's outline, pins, macros and clock
structure scripts, and swaps in for revision 4 in the chip.

Mix and count
~~~~~~~~~~~~~

We sized the plan from three fixes that the block has needed or is likely to
need.

- Revision 3's patch of the newest key seen took 118 gates and 22 register
  taps a window (236 and 44 in all), mostly AO and OA gates of three to six
  inputs (37 inverters, 12 AO32, 10 AO222, 10 AO22, 7 OA22). Mapped onto two-
  and three-input gates it grows to about 200 gates a window. No spare plan of
  sensible size carries it, and a fix of that kind still needs new base layers.
- The idle case of the window (see the specification, "Known weaknesses")
  narrows two enables in each window: the early pass enable of the slot-state
  groups and the slot term of the window gate enable. In gates this is a
  multiplexer of the two banks' empty flags by the head key, an AND with the
  valid head, an OR with the forced pass and a three-input AND-OR into the
  window term, about 6 to 10 gates a window. The plan carries the gates, but
  revision 6 showed that only the pass enable can be made so (three spare
  gates in all). The window term must settle at the window gate by about
  900 ps at SS, and the slot states at the head arrive at 750 to 820 ps, so
  two or three spare gates after them miss the gate's setup check (revision
  6's run record, ``runs/n2_revision6.rst``).
- A narrower or wider enable of one clock gate is one or two gates between
  the enable logic and the gate's ENA pin. The plan carries it, and a gate
  that needs a register of its own takes a spare flip-flop behind a spare
  clock gate.

Each cluster therefore holds 17 logic cells of the LVT library: one INVx2,
one BUFx4f, two each of NAND2xp5, NOR2xp33, AND2x2 and OR2x2, and one each of
NAND3xp33, NOR3xp33, AOI21xp5, OAI21xp5, AOI22xp5 and XOR2xp5, with a TIELO
and a TIEHI cell of its own. Twelve of the 22 clusters also hold a clock gate
(ICGx1), two scan flip-flops (SDFHx1) and an inverter that keeps the gate
closed. Every spare cell and net is named ``spare_cNN_...``, so that sign-off's
lists and the ECO find them by name.

.. list-table:: Spare cells of revision 5
   :header-rows: 1

   * - cells
     - count
   * - logic, 17 a cluster
     - 374
   * - tie cells, 2 a cluster
     - 44
   * - clock gates, flip-flops and gate-holding inverters, 4 a register cluster
     - 48, in 12 clusters
   * - total
     - 444, 42.3 um2, 0.38 % of the cell area

Clusters
~~~~~~~~

The clusters follow the data flow. A first placement without timing gives
each unit's cells, and a few rounds of k-means split them into the unit's
clusters. The clusters are fixed at those centres before the real placement,
the scan stitch and the tree, in rows of six cells with a site of space on
each side, away from the macros' halos and from the square of root clock
gates in the middle of the core. The window head, slot state and release
logic, the compressor's lanes and the packer get the most:

.. list-table::
   :header-rows: 1

   * - unit
     - clusters
     - with clock gate and flip-flops
   * - each window: head logic, slot state, release logic
     - 2, 1, 1
     - 1, 1, 0
   * - compressor
     - 3
     - 2
   * - packer
     - 3
     - 2
   * - ingress ports
     - 2
     - 2
   * - trace FIFO, register block
     - 1 each
     - 1 each
   * - register port, credit pool, release timer, ATB control
     - 1 each
     - none

No flip-flop or clock gate of a window lies more than 26.6 um from a cluster,
of the compressor 34.8 um and of the packer 41.4 um (``make rev5-spare-report``
on the routed layout).

The spare flip-flops and clock gates take their scan enable from ``scan_en``
and sit on the scan chains, which the released stitch builds from every scan
flip-flop. Only their D inputs and the logic cells' inputs are tied. A spare
clock gate hangs behind one of its unit's root gates, never on the free trunk,
so it receives a clock only while that unit works. Its enable is not tied low,
because the timer then stops the clock at the gate and leaves the spare
flip-flops unclocked. The first spare flip-flop drives the enable through an
inverter instead: at power-up it either holds the gate closed or opens it for
one edge, loads its tied 0 and closes it for good.

The spares enter the netlist ahead of the layout (``rev5/flow/spare_netlist.tcl``)
and are placed at the start of the placement stage (``rev5/flow/spares.tcl``).
With the spares added only in the layout, ten of the 24 spare flip-flops whose
shift output passes a hold buffer were left undecided by sign-off's
equivalence check, which then has no register of that name to compare with.
Entered into the netlist, every spare has its twin in ``files.synth``, and
``structure``, ``equiv`` and ``rtl`` need no allowance for them. Revision 6's
equivalence netlist takes the same spares by the same script.

Idle cost
~~~~~~~~~

Revision 4 idles at 7.68 % of full load (1.206 of 15.690 mW, run P2), about
0.36 mW under the 10 % limit, and each sink on the free trunk costs about
3 uW in idle. The spare clock gates add no sink to the free trunk: each one
loads a gated subtree that is closed in idle, and the spare flip-flops behind
it are clocked only in shift. The spare logic has tied inputs and toggles
never. The budget for the spares in idle is therefore their leakage alone.

Routing
~~~~~~~

Revision 4's global route ended 97 gcell edges over the adjusted capacity
(run R3), all by one to four tracks and none over the real capacity. They lay
in two places: the channel between the two window macro columns on the west
side (x 30 to 55 um, y 45 to 85 um), where the ingress, register and window
head logic exchange their buses with the middle of the core, and east of the
square of root gates, where the gated trees leave it. Both are horizontal
congestion. The detailed route is clean.

We tried three placements on revision 5's netlist, each judged at global route:

.. list-table::
   :header-rows: 1

   * - placement
     - edges over adjusted capacity after repair
   * - as revision 4, density 0.62
     - 76 to 116 (three netlists of the spare plan)
   * - density 0.56
     - 88
   * - soft partial blockage of 45 % over the west channel
     - 54
   * - the same over the west channel, the south pin field and east of the
       gate square
     - 50 and 63
   * - the same at 35 %
     - 108

A lower density spread the logic and lengthened the buses through the same
channel. The partial blockages emptied each hot spot they covered and the
congestion moved to the next one, the mouth of core 0's window gap among them,
where the window's spare clusters stand. None removed it, so revision 5 keeps
revision 4's placement settings, and the target of no gcell edge over the
adjusted capacity stays open (see the README).

Revision 6
~~~~~~~~~~

Revision 6 keeps revision 5's placement, tree and base layers. Its ECO took
three spare gates of clusters ``spare_c00``, ``spare_c04`` and ``spare_c06``,
the window clusters nearest the pass enables' root cells, each 10 to 12 um from
the pins it joins. The router rewired 15 nets on M1 to M7 and moved no other
net, so 441 spares stay free with the tracks over them as in revision 5.

.. image:: images/rev6_layout.png
   :width: 600

Revision 6's routed layout (run N2), which shows revision 5's placement.

Revision 7
----------

Revision 7 is laid out anew from its own synthesis with revision 5's scripts
and spare plan, on revision 3's outline and pins. The floorplan, the square of
root gates and the spare clusters are revision 5's. Two root gates are new
(``u_atb_control.u_count_gate`` and ``u_flush_gate``), and they take two slots
of the square.

Clock tree
~~~~~~~~~~

On the first two placements of revision 7 the tree of ``clk`` above the gates
grew to 171 and 254 buffers, against 96 in revision 4, and idle rose to 10.84 %
and 12.00 % of full load. The second had the flush registers behind gates of their
own, so its trunk fed 157 free flip-flops as revision 5's did, and the growth
lay elsewhere. Of its 254 buffers above the gates, 168 drive one load each,
and those chains end at gates with short groups behind them: 40 at the range
word gates of ``u_registers``, 20 at slot-state groups, and the rest at macro,
lane and stage gates. The tree builder held 47 ps of the 30 ps skew bound
back for later growth (CTS-0911), so it balanced these short groups to the
long ones with delay above their gates, where they toggle in every idle
cycle. It reported 56 ps as a bound that leaves room.

``rev7/flow/settings.tcl`` sets the bound to 56 ps. Trees built on the second
placement:

.. list-table::
   :header-rows: 1

   * - skew bound
     - clock buffers
     - above the gates (single-load)
     - tree skew, latency
     - slack after the tree stage
   * - 30 ps
     - 1,388
     - 254 (168)
     - 19.2 ps, 264.4 to 283.6 ps
     - setup +10.3 ps, hold +10.0 ps
   * - 56 ps
     - 1,249
     - 102 (36)
     - 26.5 ps, 261.1 to 287.7 ps
     - setup +17.3 ps, hold +10.1 ps

The tree's own skew stays under 30 ps. On the final layout, from the
synthesis with the reset synchronizers' kept legs, the tree has 101 buffers
above the gates (43 single-load), a skew of 26.5 ps over latencies of 251.4 to
277.8 ps, and idle is 8.76 % of full load (1.408 of 16.070 mW).

Routing
~~~~~~~

Global routing of the final layout ended 17 gcell edges over the adjusted
capacity after repair (81 after placement), none over the real capacity, and
detailed routing has no violation. Ten lie east of the square of root gates
over the packer and the trace FIFO (x 122 and 150 um, y 53 to 70 um), four at
the west channel (x 41 to 47 um, y 61 to 69 um) and three at a window macro
edge (x 40 to 41 um, y 112 um). The flow's slack after extraction is setup
+18.2 ps at SS and hold +8.1 ps at FF.

.. image:: images/rev7_layout.png
   :width: 600

Revision 7's routed layout.
