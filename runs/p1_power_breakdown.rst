P1: power of revision 3 by cause
================================

Revision 3 (888.9 ps) is the released layout that revision 4 starts from. We
split its power by cause so that every change of revision 4 can point at the
line below that calls for it, and so that the same script gives the same lines
again for revision 4.

What was run
------------

``scripts/power_breakdown.py`` ran once on the routed revision 3 netlist and
DEF (``build/rev3/eco/binnacle_dtu.v`` and ``.def``) at commit 87284fb, with the
SAIF files and the SPEF that the idle-power check wrote for revision 3 (copied
to ``build/h1/rev3/``, the SPEF is the check's own extraction):

.. code-block:: sh

   python3 scripts/power_breakdown.py \
       --netlist build/rev3/eco/binnacle_dtu.v --def build/rev3/eco/binnacle_dtu.def \
       --spef build/h1/rev3/binnacle_dtu.spef \
       --full-saif build/h1/rev3/full.saif --idle-saif build/h1/rev3/idle.saif \
       --sim-log build/h1/rev3/sim.log --period-ns 0.8889 \
       --signoff-report build/signoff/binnacle_dtu_rev3/report.json \
       --timer laypnr --threads 4 --out build/h1/rev3/breakdown

The run took 28 s. The script takes the corner and the clock period from the
idle-power check's own power script, which it writes and reads back, and it
checks that each SAIF file lasts exactly as long as the check's window in the
simulation log. Every figure below is therefore from the typical corner (TT)
with the idle-power check's windows (full load 2,870.0 ns of the
``+test=workload`` run, idle 1,775.9 ns after it), with 100.0 % of the pins
annotated in both. Each instance is classed from the netlist: clock pins are
followed back through buffers and inverters to a clock gate or a clock port.
The per-instance power adds up to the timer's standard-cell total in each
window, and the script fails if it does not.

Sign-off's ``power_mw`` for revision 3 (66.6 mW, of which 50.5 mW are the
macros, of which 22.4 mW are the fixed ``macro_mw`` addition) is a different
figure. It comes from sign-off's own activity and extraction, and its
standard-cell part is not the 16.43 mW below.

Power by cause
--------------

Standard cells in mW. The macro lines are separate, and the fixed addition is
not in the total.

.. list-table::
   :header-rows: 1

   * - line
     - cells
     - full load
     - idle
   * - clock tree above the gates
     - 214
     - 1.396
     - 1.396
   * - clock tree behind the gates
     - 1,465
     - 2.929
     - 0.001
   * - clock gates, root
     - 146
     - 0.122
     - 0.055
   * - clock gates, leaf (``u_c0_gate``, ``u_output_gate``, ``u_output_side_gate``)
     - 13
     - 0.026
     - 0.005
   * - clock gates of the macros (``u_read_gate``, ``u_write_gate``)
     - 20
     - 0.035
     - 0.008
   * - flip-flops behind a gate
     - 12,559
     - 4.825
     - 0.004
   * - flip-flops on the free clock
     - 544
     - 0.795
     - 0.736
   * - data path logic
     - 49,742
     - 3.755
     - 0.052
   * - hold buffers
     - 8,038
     - 0.335
     - 0.001
   * - other repair buffers
     - 5,405
     - 2.209
     - 0.010
   * - standard cells
     - 78,146
     - 16.427
     - 2.267
   * - macros, activity and leakage
     - 10
     - 28.060
     - 1.289
   * - macros, fixed sign-off addition
     - 10
     - 22.400
     - 22.400
   * - leakage, standard cells and macros
     -
     - 1.340
     - 1.352

Idle is 2.267 mW against 16.427 mW, 13.80 % of full load, which is the idle-power
check's own figure for revision 3. The 90,552 fill, tap and decap cells draw
nothing.

The tree above the gates splits by what each buffer feeds. It draws the same in
both windows, because nothing stops it:

.. list-table::
   :header-rows: 1

   * - buffers above the gates
     - cells
     - mW
   * - feeding only free-clock flip-flops
     - 110
     - 0.639
   * - feeding only clock gates
     - 81
     - 0.575
   * - feeding both
     - 16
     - 0.179
   * - on ``reg_clk``
     - 7
     - 0.004

The free-clock flip-flops that draw most in idle, in mW (all 544 are listed in
``breakdown.txt``):

.. list-table::
   :header-rows: 1

   * - register
     - flip-flops
     - idle
   * - ``g_window[*].u_window.u_checkpoints.entry_key``
     - 80
     - 0.109
   * - ``g_window[*].u_window.overflow_count``
     - 32
     - 0.044
   * - ``g_window[*].u_window.c4_count``
     - 32
     - 0.044
   * - ``g_window[*].u_window.head_row``
     - 28
     - 0.039
   * - ``last_key``, ``newest_key``, ``head_key``, ``flush_key`` of both windows
     - 80
     - 0.105
   * - ``g_window[*].u_window.backlog``, ``c4_slot_first``, ``c4_slot_second``
     - 50
     - 0.069
   * - ``u_release_timer.count``, ``u_registers.timeout``, ``range_enable``, ``atb_id``
     - 45
     - 0.066
   * - synchronizers and reset synchronizers
     - 10
     - 0.008

At full load the largest gated groups are ``u_packer.g_pair[*].u_merge.pair_bytes``
(608 flip-flops, 0.697 mW), ``u_compressor.g_lane[*].u_packet.packet_bytes``
(608, 0.323 mW) and ``g_window[*].u_window.first_lane_record`` (252, 0.289 mW).
The tree behind the packer's 40 word gates alone takes 0.871 mW in 772 buffers.
By unit, ``u_packer`` takes 3.39 mW, ``u_compressor`` 1.86 mW and each window
about 0.96 mW, and the cells placed by the layout tools at the top level (clock
tree, repair and hold buffers) take 7.26 mW.

Macro clocks
------------

Each macro clock pin is pulsed about once for each cycle with its enable high
(full window, pulses against cycles with ``wen_in`` or ``ren_in`` high):

.. list-table::
   :header-rows: 1

   * - macros
     - write pulses
     - writes
     - read pulses
     - reads
   * - window, core 0, bank 0 (two macros)
     - 998
     - 997
     - 1,663
     - 1,661
   * - window, core 0, bank 1
     - 1,025
     - 1,024
     - 1,694
     - 1,692
   * - window, core 1, bank 0
     - 1,019
     - 1,018
     - 1,679
     - 1,677
   * - window, core 1, bank 1
     - 1,009
     - 1,008
     - 1,671
     - 1,669
   * - trace FIFO (two macros)
     - 1,715
     - 1,713
     - 1,715
     - 1,713

The macros' activity power is their clock pulses at 1.345 pJ an edge. The
28,376 pulses of the full-load window give 26.6 of the 26.67 mW of macro
internal power, and the gates add no pulse beyond their enables. The window
macros are read about 1.66 times as often as they are written. If every record
is read once, about 5,300 read pulses of the window macros (about 5.0 mW at full
load, an estimate on the typical-only macro model) deliver no new record. We
have not traced which cycles these reads fall in.

Hold buffers by cause
---------------------

Every hold buffer's output was followed through buffers and logic to the
endpoints it feeds:

.. list-table::
   :header-rows: 1

   * - endpoint pin
     - hold buffers
   * - scan input (SI) of a scan flip-flop
     - 6,155
   * - functional D
     - 1,193
   * - macro input
     - 651
   * - D and SI of several flip-flops
     - 27
   * - scan enable (SE)
     - 5
   * - mixed, with a macro input or a gate enable
     - 7

By the clock of the endpoint, 3,874 hold buffers sit before flip-flops of the
packer's word gates, 1,040 before the C0 leaf gates, 554 before the C1 gates,
609 before macro write clocks, 42 before read clocks and 227 before free-clock
flip-flops. The largest pairs of launching and capturing clock are:

- 3,717 scan inputs between flip-flops of ``u_packer.g_word[*].u_word_gate``,
- 855 functional D pins from the input ports into the C0 registers,
- 483 macro write inputs from logic,
- 261 functional D pins from C0 into C1 registers of the ingress,
- 197 scan inputs within the slot-state groups.

Clock insertion by group at SS
------------------------------

Clock arrival at every register and macro clock pin, from the SS libraries, the
same SPEF and the SDC's derates (late 1.05, early 0.95), in ps:

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - late mean
     - late min
     - late max
     - early mean
   * - all ``clk`` register and macro clock pins
     - 13,033
     - 451.1
     - 433.6
     - 479.7
     - 378.7
   * - free clock ``clk``
     - 535
     - 443.1
     - 433.6
     - 455.7
     - 381.4
   * - root gates, ``g_window[0]``
     - 1,052
     - 450.3
     - 442.1
     - 460.7
     - 375.5
   * - root gates, ``g_window[1]``
     - 1,052
     - 453.7
     - 436.7
     - 477.2
     - 378.2
   * - root gates, ``g_ingress[0..3]``
     - 532
     - 438.3 to 453.7
     - 434.3
     - 459.0
     - 371.1 to 382.3
   * - root gates, ``u_compressor``
     - 1,828
     - 453.5
     - 444.7
     - 463.9
     - 376.1
   * - root gates, ``u_packer``
     - 5,860
     - 451.7
     - 440.2
     - 462.7
     - 380.7
   * - root gates, ``u_registers``
     - 882
     - 453.4
     - 441.5
     - 470.2
     - 376.6
   * - root gates, ``u_trace_fifo``
     - 520
     - 447.9
     - 441.8
     - 453.4
     - 374.0
   * - root gates, ``u_reg_port`` (``clk`` side)
     - 81
     - 455.5
     - 445.9
     - 468.8
     - 379.7
   * - leaf gates, ``g_ingress[*]``
     - 532
     - 446.2
     - 438.0
     - 455.5
     - 378.2
   * - leaf gates, ``u_trace_fifo``
     - 139
     - 449.9
     - 445.6
     - 456.2
     - 380.1
   * - macro ``rclk``
     - 10
     - 452.6
     - 441.9
     - 476.2
     - 378.6
   * - macro ``wclk``
     - 10
     - 453.5
     - 445.0
     - 479.7
     - 378.6
   * - clock pins of the root gates
     - 144
     - 271.8
     - 197.8
     - 337.1
     - 228.1

Sign-off's mean at SS for revision 3 (``clock_arrival_clk_func_SS_ns``) is
408.7 ps. It lies between our early and late means, and we have not matched it
to a set of pins and derates, so the two are not compared. Revision 4 must be
compared with revision 3 by this script for the groups, and by sign-off's
figure for the target.

What the figures call for
-------------------------

- Idle is 62 % clock tree above the gates and 32 % free-clock flip-flops. The
  110 buffers that feed only free-clock flip-flops (0.64 mW) and the flip-flops
  themselves (0.74 mW) go together: a free-clock register put behind a gate
  that is shut in idle removes its own clock power and its share of those
  buffers. The checkpoint queues, the window's counters and keys and the
  release timer hold most of it. The synchronizers, the reset synchronizers and
  the ``clk``-side start of the register port must stay on the free clock
  (0.008 mW).
- The 81 buffers that only carry the clock to gates (0.58 mW) are the length of
  the tree from the root to the gates, and are paid in both windows. Fewer or
  closer gates, or a parent gate over several of them, shortens that part.
- At full load the window macros' extra reads (about 5.0 mW in the estimate) are
  the largest single line that a change can remove, more than the 1.6 mW by
  which sign-off's ``power_mw`` exceeds 65.0 mW. The read enable sits on the
  head advance loop, so any change to it must be timed at SS.
- The other repair buffers (5,405, 2.21 mW, nearly all switching into their
  wires) and the tree behind the packer's word gates (0.87 mW) are the next
  lines at full load.
- Hold buffers cost little power (0.33 mW at full load, nothing in idle). Three
  quarters of them protect scan inputs, most between neighbouring flip-flops of
  the packer's word groups, so a scan order that follows the clock groups would
  free area and routing rather than power.

Checks and what was not run
---------------------------

- The script failed, as it must, on a SAIF file cut in half (``idle.saif`` cut
  at 12 MB: "is cut off (parentheses do not balance)"), on a missing SAIF file,
  on the full-load SAIF given as the idle one (its length is not the idle
  window's) and on an idle SAIF closed after 30 % of its instances ("only
  30.7 % of pins annotated in the idle window"). Its reader of the timer's
  instance report also stops on a damaged line ("unparsed line"), tried on a
  copy of the report with one line changed.
- The partial idle SAIF passed at first, with 100 % annotated, while both windows were
  read in one timer session: a second ``read_saif`` keeps the first file's
  activity on every pin that it does not list, and the annotation report counts
  those pins. Each window now runs in a session of its own. The idle-power
  check reads both windows in one session, so a short idle SAIF would not be
  caught there either. Its own SAIF files list the same pins in both windows,
  so its figures are not affected.
- The macro figures rest on the typical-only macro model and are estimates.
  Records written and read are counted as cycles with the enable high, from
  the SAIF.
- This note was not put through an RST checker, because none is installed.
- No simulation was run. The activity is the idle-power check's run of revision
  3, and the SPEF is that check's extraction.
