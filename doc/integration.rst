Binnacle-DTU integration notes
==============================

``binnacle_dtu`` is one hardened ASAP7 block that traces the load and store
accesses of the two cores of a cluster onto a 128-bit ATB master. Ports and
registers are specified in ``interface.rst``, and behaviour and budgets in
``specification.rst``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - revision 1
     - revisions 2 to 4
     - notes
   * - ``clk``
     - 1.08 GHz (925.9 ps)
     - 1.125 GHz (888.9 ps)
     - the cores' clock, with the same phase at the access and ATB ports.
       Setup uncertainty 3% of the period, hold 8 ps.
   * - ``reg_clk``
     - 100 MHz
     - 100 MHz
     - asynchronous to ``clk``, synchronized inside. Its period must stay
       within the ratio to ``clk`` that the specification gives ("Clocks and
       reset").
   * - shift clock
     - 100 MHz
     - 100 MHz
     - on both clock pins in scan shift

The access ports and ATB must be driven and taken on ``clk`` itself, not on a
divided or shifted copy, because the port budgets assume the same edge on both
sides.

Resets and sequencing
---------------------

``rst_n`` (core domain) and ``reg_rst_n`` (register side) are active low. They
may be asserted at any time, without a clock, and are released synchronously
inside the block three edges of their own clock after they rise. Either may be
asserted alone.

A typical start:

#. Assert both resets, run both clocks for at least three cycles each.
#. Release ``reg_rst_n`` and ``rst_n`` in either order.
#. Program the ranges, ``TIMEOUT`` and ``ATB_ID`` through the register port.
   The first request is acknowledged only after the guard that follows a
   core-domain reset. Write a range's base and low limit words before the
   word that sets its ``EN`` bit, because they have no reset value.
#. Set ``CTRL.ENABLE``. The first ATB packets are the two synchronization
   packets, and accesses are traced from the cycle the write takes effect.

To stop, clear ``CTRL.ENABLE`` and wait for ``STATUS.idle``, or raise
``atb_afvalid`` and wait for ``atb_afready``. With release off (``TIMEOUT``
below 4), records behind a key that never came leave only with a flush, so
stop with the flush. The flush does not wait for an
overflow record that has not yet issued, so software that needs the drop
count of the last accesses waits for ``STATUS.idle`` as well. A reset of
``rst_n`` in mid-traffic withdraws any beat on ATB without it being taken, so
the ATB sink should be reset with the unit or be able to drop a partial
stream. A reset of ``reg_rst_n`` alone leaves tracing running.

Port timing
-----------

Budgets are fractions of the period of the port's clock, used outside the
block.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - outside
     - driver and load assumed
   * - ``acc0_*`` to ``acc3_*``
     - in
     - 45%
     - ``BUFx2_ASAP7_75t_R``, 10 fF
   * - ``atb_valid``, ``atb_data``, ``atb_bytes``, ``atb_id``,
       ``atb_afready``
     - out
     - 40%
     - 10 fF
   * - ``atb_ready``, ``atb_afvalid``, ``atb_syncreq``
     - in
     - 40%
     - ``BUFx2_ASAP7_75t_R``
   * - ``reg_*``
     - in and out
     - 50% of ``reg_clk``
     - ``BUFx2_ASAP7_75t_R``, 10 fF
   * - ``scan_*``, ``test_mode``
     - in and out
     - 50% of the shift clock
     - ``BUFx2_ASAP7_75t_R``, 10 fF

Every access input goes straight into a flip-flop, or into the enable of a
clock gate beside it, and every ATB output comes straight from a flip-flop.
``reg_addr``, ``reg_wdata`` and ``reg_write`` must be held from the rise of
``reg_req`` until ``reg_ack`` rises.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - functional
     - scan shift
   * - ``scan_en``
     - 0
     - 1, opens every clock gate
   * - ``test_mode``
     - 0
     - 1, resets driven from the pins
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - unused (``scan_out`` toggles)
     - eight chains, chain 0 on ``reg_clk``, chains 1 to 7 on ``clk``

The chains are balanced by location. Their lengths and order are written by
the flow with each revision's netlist. The SRAM macros are not in the chains
and have no built-in test.

ATB connection
--------------

The block is an ATB master with a 128-bit data bus, ``atb_bytes`` and
``atb_id``, and the flush (``atb_afvalid``, ``atb_afready``) and
synchronization (``atb_syncreq``) signals. It has no ``ATCLKEN``: connect it to
a funnel or trace buffer running on ``clk``. At 16 bytes a cycle the sink must
take a beat every cycle to sustain the full rate. When it does not, the unit
holds up to 64 words in its FIFO and 40 in its packet buffer before the
windows fill and accesses are dropped and counted. The source ID is set by the
``ATB_ID`` register (reset value 0x10). ``atb_syncreq`` is answered with a
synchronization packet for each core also while ``CTRL.ENABLE`` is 0.

Power
-----

One supply, ``VDD``, and ground, ``VSS``. The block's supply pins are its M9
straps over their whole length, at the width and pitch given in the LEF, and
the chip grid connects to them from above. M8 and M9 are used for
power only, and signals stay on M1 to M7. The block's static IR drop is held to
3% of the supply from its M9 pins down, and the chip's own drop to those pins
adds to it.

Hand-off views
--------------

Each revision is delivered with the same set of views, built by make from the
routed database of that revision. The LEF and the two timing models are also
kept in the repository under ``views/``, and each sign-off run compares them
with the ones it has just built.

.. list-table::
   :header-rows: 1

   * - view
     - revision 1
     - revision 2
     - revision 3
     - revision 4
     - revision 5
     - revision 6
     - revision 7 (888.9 ps)
     - revision 7 (925.9 ps)
   * - LEF abstract
     - ``views/rev1/binnacle_dtu.lef``
     - ``views/rev2/binnacle_dtu.lef``
     - ``views/rev3/binnacle_dtu.lef``
     - ``views/rev4/binnacle_dtu.lef``
     - ``views/rev5/binnacle_dtu.lef``
     - ``views/rev6/binnacle_dtu.lef``
     - ``views/rev7/binnacle_dtu.lef``
     - ``views/rev7_1080/binnacle_dtu.lef``
   * - Liberty, SS (0.63 V, 100 C)
     - ``views/rev1/binnacle_dtu_slow.lib``
     - ``views/rev2/binnacle_dtu_slow.lib``
     - ``views/rev3/binnacle_dtu_slow.lib``
     - ``views/rev4/binnacle_dtu_slow.lib``
     - ``views/rev5/binnacle_dtu_slow.lib``
     - ``views/rev6/binnacle_dtu_slow.lib``
     - ``views/rev7/binnacle_dtu_slow.lib``
     - ``views/rev7_1080/binnacle_dtu_slow.lib``
   * - Liberty, FF
     - ``views/rev1/binnacle_dtu_fast.lib``
     - ``views/rev2/binnacle_dtu_fast.lib``
     - ``views/rev3/binnacle_dtu_fast.lib``
     - ``views/rev4/binnacle_dtu_fast.lib``
     - ``views/rev5/binnacle_dtu_fast.lib``
     - ``views/rev6/binnacle_dtu_fast.lib``
     - ``views/rev7/binnacle_dtu_fast.lib``
     - ``views/rev7_1080/binnacle_dtu_fast.lib``
   * - written from
     - ``build/layout/8_finish.odb``
     - ``build/eco/round_1.odb``
     - ``build/rev3/eco/round_1.odb``
     - ``build/rev4/layout/8_finish.odb``
     - ``build/rev5/layout/8_finish.odb``
     - ``build/rev6/eco/round_1.odb``
     - ``build/rev7/layout/8_finish.odb``
     - ``build/rev7/layout/8_finish.odb``
   * - ``clk`` in the timing models
     - 925.9 ps
     - 888.9 ps
     - 888.9 ps
     - 888.9 ps
     - 888.9 ps
     - 888.9 ps
     - 888.9 ps
     - 925.9 ps
   * - constraints of the timing models
     - ``constraints/func.sdc`` without its ``set_driving_cell`` line
     - the same, read after ``set clk_period 888.9``
     - as revision 2
     - as revision 2
     - as revision 2
     - as revision 2
     - as revision 2
     - as revision 1, read after ``set clk_period 925.9``
   * - make target
     - ``make layout-handoff``
     - ``make eco-handoff``
     - ``make rev3-handoff``
     - ``make rev4-handoff``
     - ``make rev5-handoff``
     - ``make rev6-handoff``
     - ``make rev7-handoff``
     - ``make rev7-handoff``
   * - all views gathered in
     - ``build/handoff/rev1``
     - ``build/handoff/rev2``
     - ``build/handoff/rev3``
     - ``build/handoff/rev4``
     - ``build/handoff/rev5``
     - ``build/handoff/rev6``
     - ``build/handoff/rev7``
     - ``build/handoff/rev7_1080``

``make views`` copies the LEF and Liberty of every revision into ``views/``.
The gathered folders also hold the GDS (kit cells and macros merged), the
routed Verilog netlist with scan stitched, the extracted SPEF, the DEF, the
``func`` and ``shift`` constraints, and the constraints that the timing models
were written with (``binnacle_dtu_views.sdc``).

The functional constraint set of a revision is ``func.sdc`` in its gathered
folder. Its first line sets ``clk_period`` to the revision's own clock, so that
read alone it times ``clk`` and the port budgets at that period: 925.9 ps for
revision 1 and revision 7's 1.08 GHz part, 888.9 ps for the others. The rest
is ``constraints/func.sdc``, which falls back to 925.9 ps without that line.
``shift.sdc`` holds the scan shift mode. ``make handoff-sdc`` reads a gathered
``func.sdc`` alone and checks its period and access budget. GDS, DEF, netlists and SPEF are
built, never kept in the repository.

Each timing model is written from one corner loaded alone, with the extracted
parasitics of the routed block, because a second loaded corner would leak its
delays into the model. The constraints drop the input driving cell, so that no
arc carries the delay of a driver that the chip provides itself. The chip's
own drivers and loads are then applied at the top. Minimum (early) arcs are
the timing groups that carry an ``sdf_cond``. The ``shift`` mode has no timing
model, and its timing at the top follows from the netlist and the SPEF.

Revision 2 keeps revision 1's pins, macros, grid and outline, so its LEF has
the same size, pins and obstructions (the two LEF files differ only in their
first line), and it swaps in for revision 1 without a floorplan change. Its cells differ from revision 1 only in threshold flavour,
in place, so the netlist, the GDS and the timing models differ and the wires
and SPEF do not.

Revision 3 keeps revision 2's ports, pins, outline, macros, grid and clock
tree, and its LEF equals revision 2's apart from the first line, so it swaps in
for revision 2 without a floorplan change. At the ports and registers it
differs only in the ATB stream after an overrun of a core's window: the
resynchronization takes the key after the newest key seen in program order,
so a straggler no longer moves the head back (specification, "Overrun and
resynchronization", and the erratum of revisions 1 and 2 under "Revisions").
The register map, reset values and port timing budgets are unchanged. Its
netlist holds 280 more cells than revision 2's (the patch logic of both
windows and the buffers that read its registers). Its 280 new nets and the 100
nets whose pins changed were routed, and its SPEF and timing models come from
its own extraction.

Revision 4 has revision 3's function, ports, registers and port budgets, and
is laid out anew from its own synthesis for lower power. Its outline, pins,
pin shapes and pin order are read from revision 3's layout, and the macros
stand where they stood, so its LEF equals revision 3's apart from the first
line, and it swaps in for revision 3 without a floorplan change. The grid is
built by the same script and the M8 and M9 straps of the chip meet it as
before. Its clock reaches the registers earlier: the clock-tree paths of the
timing models (``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk``
at the smallest input transition) are 191.0 and 238.0 ps at SS and 122.0 and
148.6 ps at FF, against 311.0 and 374.5 ps and 169.7 and 205.4 ps for revision
3, and those of ``reg_clk`` 91.2 and 103.3 ps at SS against 163.2 and 179.0
ps. The chip's clock tree must balance the block's ``clk`` and ``reg_clk``
pins to these figures, which means about 130 ps more delay in front of the
``clk`` pin at SS than revision 3 took, or the block's registers clock that
much earlier than their neighbours. The clock-to-output arcs are shorter by
about the same amount (``atb_valid`` 348.8 against 521.7 ps at SS).

Revision 5 has revision 4's synthesized netlist, function, registers and port
budgets, laid out anew with 444 spare cells in the base layers (floorplan
note, "Revision 5: spare cells"). Its outline, pins, pin shapes and pin order
are read from revision 4's layout and the macros stand where they stood, so
its LEF equals revision 4's apart from the first line, and it swaps in for
revision 4 without a floorplan change. Its new placement and tree move the
clock-tree paths of the timing models: ``clk`` 202.7 and 243.9 ps at SS and
128.3 and 154.9 ps at FF (revision 4: 191.0, 238.0, 122.0 and 148.6 ps), and
``reg_clk`` 106.5 and 120.1 ps at SS and 65.9 and 79.2 ps at FF (revision 4:
91.2, 103.3, 55.8 and 66.0 ps). The chip's clock tree must be balanced to
these figures again, about 12 ps less in front of ``clk`` and 15 ps less in
front of ``reg_clk`` at SS. ``atb_valid`` leaves 365.8 ps after ``clk`` at SS
at the smallest load and transition.

Revision 6 is revision 5 with its base layers unchanged: the same cells in the
same places and the same clock tree, with three spare gates wired into the
early pass enables of the two windows. Only the masks of M1 to M7 and V1 to V6
change. M8, M9, V7 and V8, the power grid and every cell layer are revision
5's. Its LEF and both timing models equal revision 5's apart from their first
lines, so it swaps in for revision 5 with no change at the top. At the ports
and registers revision 6 behaves as revisions 4 and 5; only the slot-state
clock gates of a parked window stay closed (specification, "Revision 6 clock
gating").

Revision 7 is delivered as two parts from one layout: at 888.9 ps (1.125 GHz)
it replaces revision 6, and at 925.9 ps (1.08 GHz) revision 1. Its outline,
pins, pin shapes and pin order are revision 3's, which are revision 1's, and
the macros stand where they stood, so its LEF equals revision 6's apart from
the first line and it swaps in without a floorplan change. The register map,
reset values and port budgets are unchanged. At the ports it differs from
revision 6 in three places: ``atb_afready`` of a flush raised during traffic
comes once the records covered by the flush have left, however the cores go
on (specification, "Flush"), a register request raised while ``reg_ack`` is
still high is carried out once ``reg_ack`` has fallen, and release no longer
passes the slots of accesses still to come after a long run of filtered or
untraced keys. The two parts share the GDS, netlist, SPEF and LEF, and their
timing models differ only in the clock period they were written at. Its new
layout moves the clock-tree paths of the timing models: ``clk`` 194.5 and
246.4 ps at SS and 122.6 and 156.5 ps at FF (revision 6: 202.7, 243.9, 128.3
and 154.9 ps), and ``reg_clk`` 90.1 and 103.5 ps at SS and 55.3 and 65.6 ps at
FF (revision 6: 106.5, 120.1, 65.9 and 79.2 ps). The chip's clock tree must be
balanced to these figures again. ``atb_valid`` leaves 465.4 ps after ``clk``
at SS at the smallest load and transition (revision 6: 365.8 ps), inside the
ATB output budget of 533.3 ps at 888.9 ps. Its register now also feeds the
stream-position logic and gate, and the layout drives the port with an
HB1xp67 cell where revision 6 has a BUFx2.

Sign-off status
---------------

The sign-off status of each revision, with any open items and their figures,
is kept in the README.
