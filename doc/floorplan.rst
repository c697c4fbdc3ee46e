Binnacle-DTU floorplan
======================

The floorplan follows the data flow from the access pins on the west edge to
ATB on the east edge. The rules and the outline arithmetic are in the
specification ("Floorplan", "Power grid and static IR drop"). This note gives
the placement rules in the form the layout scripts use, so that every position
follows from the outline, and the values they give at the estimated outline
of 180 x 120 um. Coordinates are in um from the lower-left corner of the core.

Outline
-------

The core area is the synthesized cell area (flip-flops counted at the size of
their scan replacements) plus the macro area, divided by 0.53. The height is
the square root of that area over 1.5, rounded up to a multiple of 2.16 um
(where rows and M4 tracks line up), and the width follows, rounded up to a
multiple of 0.432 um (sites and M5 tracks). The die has a margin of 2.16 um
around the core. A change in the cell count moves every coordinate below in
proportion, except the fixed gaps.

Synthesis of the current RTL gives about 10,770 um2 of standard cells with the
flip-flops at their scan size, plus 2,715 um2 of macros. At 53% that is about
25,400 um2, a core of about 193 x 132 um. The positions below are still given
at the 180 x 120 um estimate and scale with the outline.

Macros
------

Every macro keeps a placement halo of 2 um. The ``fakeregfile`` pins lie on
the west edge in R0 and on the east edge in MY.

.. list-table::
   :header-rows: 1

   * - macros
     - position
     - orientation, pins facing
     - at the estimate
   * - core 0 window row
     - flush with the top of the core, starting at 0.2 of the core width
     - even bank outer R0 (west, ingress rows), even bank inner MY (east,
       gap), odd bank inner R0 (west, gap), odd bank outer MY (east, packer
       rows)
     - x 36.0 to 97.4, y 86.4 to 120
   * - core 1 window row
     - flush with the bottom of the core, same x
     - as core 0
     - x 36.0 to 97.4, y 0 to 33.6
   * - trace FIFO
     - two macros back to back, starting at 0.78 of the core width, centred
       vertically
     - west macro R0 (west, packer), east macro MY (east, output stage)
     - x 140.4 to 157.1, y 46 to 74

The two macros of a bank abut. The gap between a core's banks is 28 um (x 52.7
to 80.7 at the estimate). The strip between the FIFO macros and the east edge
(about 23 um) holds the skid, byte counts and ATB output register.

The macro script fails, before anything else is placed, on a macro whose pins
face less than 6 um of free core and on a row strip beside or above a macro
that is narrower than 14 um, because such rows get no tap cells. The
floorplan check also holds the macros to R0 and MY.

Pins
----

West and east pins are on M4, south pins on M5. The north edge has no pins,
and no pin stands under a window row. Pins keep 3 um from the corners.

.. list-table::
   :header-rows: 1

   * - edge
     - span
     - pins
     - count
   * - west
     - north half
     - ``acc0_*``, ``acc1_*``
     - 268
   * - west
     - south half
     - ``acc2_*``, ``acc3_*``
     - 268
   * - east
     - whole edge
     - ``atb_*``
     - 144
   * - south
     - from the west corner to 4 um short of core 1's window row
     - ``reg_*``
     - 85
   * - south
     - 0.6 to 0.95 of the die width
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - 20

On the west edge that is about one pin every 0.2 um, four M4 tracks.

Placement regions
-----------------

The placer is given no fences. Its wire-length and timing drive put the units
where the pins and macros pull them, which at the estimate should be:

.. list-table::
   :header-rows: 1

   * - unit
     - expected region
   * - ingress and filter
     - x 0 to 36, core 0 ports north, core 1 ports south
   * - registers and register port
     - south-west corner, beside the ``reg_*`` pins
   * - slot state, C4 registers and head of each core
     - that core's gap, with the bank buffer, late register and
       classification just inside the middle band
   * - compressor
     - middle band between the window rows, lanes 0 and 1 north, 2 and 3
       south
   * - packer and 40-word packet buffer
     - east of the window rows, up to the FIFO macros
   * - FIFO control, skid, byte counts, ATB output
     - east of the FIFO macros, beside the ATB pins

One core's window logic is about 1,100 um2 in synthesis (1,229 flip-flops at
their scan size and about 6,300 other cells), against 941 um2 in its gap (28 x
33.6 um). At the starting utilization about half of it fits in the gap, and
the rest lies in the middle band beside it, which is why the classification
and the buffers are expected there. The packer with its packet buffer is the
largest unit, about 4,700 um2 with 5,892 flip-flops.

The first placement's run record shows where they landed, with the
utilization of the gaps.

Routing
-------

Signals use M1 to M7. Over a window row only M6 crosses west to east (525
tracks over 33.6 um). The outer macro of each bank reaches the gap over the
inner macro on M6. Its 64 mask pins are tied high beside it, so about 150
signals cross, or 28% of those tracks. The gap exchanges its other buses with
the middle band through its open side on M3, M5 and M7 (about 1,800 tracks
across 28 um).
