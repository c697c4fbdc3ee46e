Model checking of the reorder window
====================================

The reorder window decides the order in which records leave the unit, so its
rules were checked in Murphi before the window RTL is relied on. There are two
models, both run with Rumur. ``model/window_messages.m`` treats accesses as
messages that reach C2 in any order, with the head, release, flush, enable and
the register handshake around them. ``model/window_pipeline.m`` follows C1 to
C4 of one core cycle by cycle, with every table that the stages share. A Python
reference model, ``model/dtu_model.py``, covers the packet format and the
window ordering at full size.

Sizes
-----

Keys are scaled from 1024 to 16 with the window's proportions, which is the
smallest size at which a same-bank pair meets in the bank buffer and a key can
lap the window.

.. list-table::
   :header-rows: 1

   * - quantity
     - design
     - models
   * - keys
     - 1024
     - 16
   * - window (offsets in the window)
     - 0 to 255
     - 0 to 3
   * - too far ahead
     - 256 to 511
     - 4 to 7
   * - late (behind the head)
     - 1 to 512
     - 1 to 8
   * - slots a bank, banks a core
     - 128, 2
     - 2, 2
   * - ``TIMEOUT``, quarter tick
     - 1024, 256 cycles
     - 8, 2 cycles
   * - cores, pipes a core
     - 2, 2
     - 1, 2

One core is modelled. The other core is seen only through the credit, which
gives the modelled core 0, 1 or 2 records in any cycle. Each access carries a
ghost program-order number modulo 32, so that a key one lap ahead can be told
from its alias. States are stored with every number shifted by the same
multiple of four, which moves no slot or bank.

Properties
----------

- Ownership: a non-empty slot belongs to a key between the head and the head
  plus 3, and a buffered record belongs to its bank.
- Data: a counter of accepted records equals the records held, buffered or in
  the late register, so a record that vanishes uncounted or leaves twice fails.
  In the pipeline model the record read into C4 must be the one written for
  its key, which catches a read of a slot in its write cycle.
- Order: a window record leaves only when its program-order number equals the
  head's. The head moves back only at resynchronization or enable, which mark
  the next record full-key.
- Release never passes a key beyond the newest written key.
- Bounded wait: one record, chosen when it is written, must leave within 12
  cycles in which the credit gives the core two records (``TIMEOUT`` of 8,
  plus 2 cycles to walk the window, plus 2).
- Flush: ``atb_afready`` is never given while a record accepted before the
  request is held, and a flush started must finish within 16 full-credit
  cycles.
- Overrun: an overrun window must resynchronize within 4 full-credit cycles.
  At least one window record leaves in each such cycle and the window holds 4
  at most. The cycle of the resynchronization clears overrun before it would
  be counted.
- Register port: a transfer is carried out only for a raised request and only
  once between resets of ``clk``, and an acknowledge seen by the requester
  belongs to a request that was carried out.

A message that a state does not expect stops the run (a read of an undefined
field, or an assertion in the handler).

Runs
----

``make model`` builds each run with ``--threads 4`` and compiles the verifier
with ``-O2 -mcx16``. A run passes only when the whole state space was explored
with no error within five minutes. The message model runs in seven
configurations, because no single one fits in five minutes.

.. list-table::
   :header-rows: 1

   * - run
     - core freedom
     - other parts
     - states
     - rules fired
     - time
     - result
   * - ``messages_lap``
     - in order, up to 17 keys ahead of the head
     - enable once
     - 9,532,400
     - 50,797,076
     - 96 s
     - pass
   * - ``messages_reorder``
     - 2 in flight, 3 keys of reordering, 1 key never sent, 3 ahead
     - enable once, bounded wait
     - 4,715,760
     - 23,821,944
     - 37 s
     - pass
   * - ``messages_flush``
     - 1 in flight, 2 keys of reordering, 1 key never sent, 3 ahead
     - one flush
     - 7,035,960
     - 39,721,708
     - 59 s
     - pass
   * - ``messages_port``
     - 1 in flight, 1 ahead
     - three register requests, one reset of each domain, one flush
     - 4,438,904
     - 28,222,544
     - 35 s
     - pass
   * - ``messages_overrun``
     - 1 in flight, 2 keys of reordering, 1 key never sent, 6 ahead
     - enable once
     - 11,663,680
     - 64,209,320
     - 117 s
     - pass
   * - ``messages_no_release``
     - 1 in flight, 2 keys of reordering, 2 keys never sent, 17 ahead
     - ``TIMEOUT`` = 0, enable once
     - 9,501,180
     - 53,817,520
     - 80 s
     - pass
   * - ``messages_no_release_flush``
     - 1 in flight, 2 keys of reordering, 1 key never sent, 5 ahead
     - ``TIMEOUT`` = 0, one flush
     - 16,412,360
     - 102,112,332
     - 135 s
     - pass
   * - ``pipeline``
     - 2 in flight, 2 keys of reordering, 1 key never sent, 3 ahead
     - bounded wait
     - 2,234,025
     - 16,856,564
     - 61 s
     - pass

Times are the verifier's own, with four threads. The whole ``make model`` took
11 minutes 5 seconds. Larger configurations (the reorder run with 4 keys of
run-ahead, the flush run with resets, the pipeline model with 4 or more, the
overrun run with 17 keys of run-ahead, and the ``TIMEOUT`` = 0 run with 2 in
flight and 3 keys of reordering) ran past five minutes and were cut down to
these.

Overrun and release off
-----------------------

An overrun window that still holds records passes empty slots as lost on its
way to them, as the design does. No access is taken until the
resynchronization, so a passed slot cannot be written afterwards. With
``TIMEOUT`` = 0 no quarter tick comes and no release target is used, so only
this pass or a flush takes the head over a missing key. The ``overrun`` run
has release on, and the two ``no_release`` runs have ``TIMEOUT`` = 0.

The lap run sends keys one at a time and in order, so it never holds a record
behind an empty slot. Only the overrun and ``no_release`` runs have a key that
is never sent while the core is far enough ahead to overrun, and only they
reach the pass. The overrun bound was seen to fail on copies of the model with
the pass changed:

.. list-table::
   :header-rows: 1

   * - change
     - run
     - result
   * - no pass while overrun (the earlier model)
     - ``messages_no_release``
     - overrun bound fails after 164,641 states (1 s). The head waits at the
       missing key for good, because nothing releases it.
   * - no pass while overrun
     - ``messages_overrun``
     - overrun bound fails after 362,079 states (2 s). Release passes the
       missing key, but later than the bound.
   * - no pass while overrun
     - ``messages_lap``
     - passes (9,529,120 states, 90 s)
   * - pass only while nothing is held
     - ``messages_no_release``
     - "head never passes a key the core has not issued" fails after 74,740
       states (1 s)
   * - bound of 3 cycles
     - ``messages_no_release``
     - overrun bound fails after 1,755,148 states (10 s), so 4 is the least
       bound that holds

In the first trace the head stands at key 5 with record 7 held, keys 5 and 6
are never sent, and key 9 overruns the window.

Findings
--------

Every finding below failed a run, or the reference model's directed case, with
the specification read as written. The fix is then a constant in the model,
named in the last column. The final configurations were not run again with each
constant set to ``false``. The stimuli are at full size, with cycles counted at
C2 of core 0.

.. list-table::
   :header-rows: 1

   * - case
     - rule and fix
     - bench stimulus
     - constant
   * - After ``reg_rst_n`` alone, a new request is acknowledged by the old
       request's acknowledge, which the ``clk`` side still holds because it
       has not seen the request fall. In a second trace the ``clk`` side
       carries out the abandoned request after the port has sampled the
       acknowledge low.
     - Clocks and reset. ``reg_rst_n`` must also reset the ``clk`` half of the
       handshake. It is asserted at once and released through a synchronizer
       on ``clk``, and no request crosses before that.
     - Run ``clk`` slower than ``reg_clk`` (20 ns and 10 ns). Write
       ``TIMEOUT`` = 0x100 and pulse ``reg_rst_n`` for one ``reg_clk`` cycle
       as ``reg_ack`` rises. Write ``TIMEOUT`` = 0x200 in the first cycle
       after the reset. Its acknowledge must follow the write, and
       ``TIMEOUT`` must read 0x200.
     - ``RESET_BOTH_HALVES``
   * - After ``rst_n`` alone, the ``clk`` side carries out again a request
       that the requester has already seen acknowledged, because ``reg_req``
       is still high. The write lands after the reset (for example
       ``CTRL.ENABLE`` set again).
     - Register handshake. The port forwards a request only until its
       acknowledge is seen.
     - Write ``CTRL`` = 1. In the cycle that ``reg_ack`` rises, assert
       ``rst_n`` for 4 ``clk`` cycles while ``reg_req`` is still high.
       ``CTRL`` must read 0 afterwards and no synchronization packet may
       appear.
     - ``FORWARD_UNTIL_ACK``
   * - While overrun, an access in the window is still accepted. After a long
       ATB stall the core laps the keys, and key ``k`` + 1024 takes the empty
       slot of key ``k``. It leaves without its full key, 1024 accesses out
       of place.
     - Overrun and resynchronization. An overrun window drops and counts every
       access until it resynchronizes, because a key 1024 ahead cannot be told
       from one in the window.
     - Core 0 sends keys 0 to 1499 in order, two a cycle from cycle 0.
       ``atb_ready`` is low until cycle 400, high to 449, low to 899, then
       high. No record without its full key may have a key step that differs
       from its program step (the reference model reports key 256 of access
       1280 after key 255 without the rule).
     - ``DROP_WHILE_OVERRUN``
   * - With a steady stream of drops, an overflow record is due every cycle
       and takes every cycle by priority, so the window never drains and
       never resynchronizes. Late records do the same with a stream of late
       accesses.
     - Late register, overflow and synchronization records. A synchronization,
       late or overflow record takes the first lane and one credit, and the
       window may still issue one record in the second lane.
     - The stimulus above. At least 49 window records must leave between
       cycles 401 and 449 (none leave without the rule).
     - ``SHARE_CYCLE`` (found by the reference model)
   * - Resynchronization jumps the head over slots that still hold skip or
       lost states, so a later key of the same slot is dropped as a repeat or
       passed as skipped.
     - Overrun and resynchronization. Resynchronization empties every slot and
       the checkpoint queue of the core.
     - Key 0 filtered, key 2 filtered, key 300 traced (too far), key 1 never
       sent. After the resynchronization to 301, keys 301 to 520 are sent in
       order. All of them must leave, including 514, which shares the slot of
       key 2.
     - ``CLEAR_AT_RESYNC``
   * - A jump of the head at resynchronization makes an old checkpoint look
       ahead, and release passes keys never written.
     - Release. The same clearing as above. The jump can be backwards, because
       the last access to reach C2 may be a straggler behind the head.
     - Keys 0 to 7 and 12 traced, then 300 (too far), then 8 again as a late
       arrival, with ``TIMEOUT`` = 64 and keys 9 to 11 never sent. Once 12 has
       left with its full key, the head resynchronizes to 9. No key from 9 on
       may be passed before a record is written beyond it.
     - ``CLEAR_AT_RESYNC``
   * - A flush during which ``CTRL.ENABLE`` rises keeps a target that refers to
       cleared slots.
     - Flush. An ``ENABLE`` rise drops the flush target with the records it
       covered, and the flush completes once the late register is empty.
     - Raise ``atb_afvalid`` with records held, write ``CTRL`` = 0 then 1.
       ``atb_afready`` must follow.
     - none (always on)
   * - With the head stopped while ``ENABLE`` is low, a flush never completes.
     - Head. ``ENABLE`` stops C0 only, and the head goes on draining the
       window.
     - Hold records with a missing key, write ``CTRL`` = 0, raise
       ``atb_afvalid``. ``atb_afready`` must follow within ``TIMEOUT`` + 150
       cycles.
     - none (always on)

Revision 3 jump
---------------

``eco/rev3/message_model.patch`` brings the message model to revision 3's
rule, and ``make rev3-model`` runs it from the patched copy. The model keeps
``last_key`` as the design does. Each access of a cycle is compared with
``last_key`` as it stood at the start of the cycle, a key 1 to 7 ahead of it
replaces it, and of two such keys the further one wins. At the model's 16 keys,
7 and 8 stand for 511 and 512. The compare tests the top bit of the modular
distance, which keeps its form at four bits, and 8 is also the model's end of
the too-far range. While the head is not valid, the newer key of the cycle is
loaded with no compare. The register has no value after a reset or restart, so
a read before the next load stops the run. ``JUMP_PAST_NEWEST`` set to false
gives the released rule.

The property is checked with the ghost program-order numbers. At every
resynchronization the new head must be the successor of the newest access sent
since the head was taken. It holds only within the reach of the compare, so the
property applies while every access is at most 7 keys ahead of or 8 behind the
newest key of the cycles before, and the two accesses of the cycle that takes
the head are within 7 of each other. We do not assert that the head never moves
back: in ``rev3_alias`` the stream is 12 to 15 keys on at the jump, and the
right target looks behind the head.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - states
     - time
   * - ``rev3_straggler``
     - ``IN_FLIGHT`` 2, ``REORDER`` 3, ``RUN_AHEAD`` 5, release on
     - 14,632,000
     - 152 s
   * - ``rev3_alias``
     - ``IN_FLIGHT`` 2, ``REORDER`` 2, ``RUN_AHEAD`` 16, ``TIMEOUT`` 0
     - 9,281,820
     - 84 s
   * - ``rev3_reach_gap``
     - ``IN_FLIGHT`` 1, ``GAP`` 3, ``RUN_AHEAD`` 8, ``TIMEOUT`` 0
     - 8,434,320
     - 71 s
   * - ``rev3_reach_reorder``
     - one pipe, ``IN_FLIGHT`` 2, ``REORDER`` 9, ``RUN_AHEAD`` 9, ``TIMEOUT`` 0
     - 7,522,120
     - 72 s
   * - ``rev3_restart``
     - ``IN_FLIGHT`` 2, ``REORDER`` 2, ``RUN_AHEAD`` 5, ``REQUESTS`` 3,
       ``TIMEOUT`` 0
     - 8,200,116
     - 67 s
   * - ``rev3_restart_far``
     - ``IN_FLIGHT`` 1, ``RUN_AHEAD`` 9, ``REQUESTS`` 3, ``TIMEOUT`` 0
     - 6,041,996
     - 49 s
   * - ``rev3_reset``
     - ``IN_FLIGHT`` 1, ``RUN_AHEAD`` 5, ``REQUESTS`` 2, ``RESETS`` 1,
       ``TIMEOUT`` 0
     - 4,436,136
     - 38 s

The figures are those of one run of the patched Makefile's ``rev3`` target on
the final patch. All seven pass, and so did the seven released configurations
and the pipeline model in a whole run of the patched Makefile, made before
``rev3_restart_far`` was added and with the same model file (``no_release`` now takes 19,150,260 states and 164 s,
because the newest key is kept outside overrun too). With the released rule,
``rev3_straggler``, ``rev3_alias``, ``rev3_reach_reorder`` and ``rev3_restart``
fail with "resynchronization: the head is not the key after the newest access".
In the shortest trace, filtered key 0 takes the head after ``ENABLE`` rises, key
4 in the same cycle overruns the window, and the straggler key 3 arrives in
the jump cycle. The released rule jumps to 4, which was already sent and
dropped, so the window overruns again, and the new rule jumps to 5. The other
three runs send one access at a time, so the last key is the newest under
either rule, and they hold the compare's limits, the reset and the far
restart. Wrong forms of the rule fail them: a compare of 1 to 6 fails both
reach runs, 1 to 8 fails ``rev3_reach_reorder``, a jump that ignores the jump
cycle's accesses fails ``rev3_straggler``, and a register kept through reset or
restart fails ``rev3_reset`` and ``rev3_restart_far``.

Three cuts keep each run within five minutes: release is on only in
``rev3_straggler`` (with six keys of run-ahead it ran past 300 s), the far
restart has one access in flight, and ``rev3_reach_reorder`` takes one access a
cycle. No revision 3 run has a flush or the followed record. The reset and
far-restart runs send one access at a time. Reordering of 9 keys (576 at full
size, beyond any real core) and gaps of 3 are used only to reach the 512
boundary. With the reach condition removed the property fails in two shapes:
two accesses of one cycle 256 and 512 ahead of the newest key (the one 512
ahead is compared with the start-of-cycle value and never counts), and a
straggler that takes the head while a key 512 or more ahead of it is in
flight. Both need the cores' span of keys in flight to reach 512, and the
specification states the condition.

Reference model
---------------

``python3 model/dtu_model.py --self-test`` encodes 20,000 random records and
packets for caches of 4, 8 and 12 entries, with two-lane cycles checked against
the lane rule, and decodes the stream back. It also checks six packets worked by
hand from the packet format, two streams that the decoder must reject, eleven
directed window cases, and that the committed bench cases are what the model
writes. The window model keeps slots by slot number, takes the head and the
overrun flag as registers, holds an overflow record back while its window is
overrun, and gives a late or overflow record its cycle alone, after which a
held record at the head goes first. It has no credit pool, flush or restart,
and its release timer does not tick in the design's phase. It printed ``24
passed, 0 failed``, and it failed as expected with a cache that lets lane 1
match the entry lane 0 replaces, with a window that accepts keys while
overrun, with the special record sharing its cycle with the window, and with
an overflow record that ignores the overrun.

``tests/cases/packets.txt`` holds 44 golden packets for the bench, written by
``python3 model/dtu_model.py --golden tests/cases/packets.txt``. The window
cases ``steady_drops`` and ``resync_straggler`` give the bench their accesses
and each core's packets in stream order, written by ``python3
model/dtu_model.py --case NAME tests/cases/NAME.txt``. The bench drives the
accesses and compares every decoded packet with the model's.

Decisions
---------

These are choices the specification leaves open. The models take the first
reading, and the specification should state it.

- Records held when ``CTRL.ENABLE`` rises are counted and reported in the
  overflow record that follows the synchronization record, instead of being
  lost uncounted (``COUNT_AT_ENABLE``).
- ``rst_n`` leaves ``atb_afvalid`` counted as seen low, so a flush request held
  across the reset starts a flush and is answered (``SEEN_LOW_AT_RESET``).
  Otherwise the sink waits for ``atb_afready`` forever.
- A checkpoint entry is dropped once the head passes it
  (``CLEAR_PASSED_CHECKPOINTS``). With ``TIMEOUT`` above about 680 the head can
  move more than 1024 keys in three quarter ticks, and a passed key would look
  ahead again.
- An in-window record dropped at the bank buffer marks its slot lost
  (``MARK_LOST``). The plan has this rule, and the bank write port section
  omits it.
- A skip or lost mark made in C2 also stops the head for that cycle, like a
  write (``BYPASS_ALL_MARKS``).
- The register port's address and data registers have no reset, so a request
  crossing when ``reg_rst_n`` is asserted may still be carried out with its own
  data. A request held through ``reg_rst_n`` is carried out again.
- A filtered access that repeats a key in the window changes nothing, and a
  filtered too-far access is counted as a drop like a traced one.
- Resynchronization keeps the specification's point, the key after the last
  access to reach C2. That access may be a straggler behind the head, and then
  the head moves back and waits one timeout for keys already emitted. We tried
  two alternatives, the furthest key seen and the last key seen ahead of the
  head. Both failed the lap run, because a core more than 512 keys ahead
  looks late, and no rule based on keys alone can see it. The last access is
  always within the core's reordering distance of its newest key.
- An overrun window decides to pass empty slots, and to resynchronize, from
  the slots as they stand at the start of the cycle, as the RTL does with
  ``backlog`` and the slot at the head. So when the first slot of a cycle
  emits the last held record, an empty second slot is still passed as lost,
  and a resynchronization starts only from the first slot of a cycle. The
  resynchronization also drops the flush target.
- The cores never leave 256 or more consecutive keys unsent. Without this, the
  head can wait at an empty slot with nothing held while the core laps it.
- With ``TIMEOUT`` of 8 the models need a bound of ``TIMEOUT`` + 4 cycles. At
  full size a record written just after a quarter tick is released up to
  ``TIMEOUT`` cycles later, and the head then needs up to 128 cycles to reach
  it, so the specification's "within ``TIMEOUT``" should read "within
  ``TIMEOUT`` + 128 cycles of full credit".

What the models leave out
-------------------------

- The second core and the credit pool. The credit is any allowance of 0 to 2
  records a cycle, so sharing by backlog is unchecked.
- The compressor, packer, FIFO and ATB. A record is done when C3 issues it.
  Flush completion does not wait for ATB.
- ``atb_syncreq``. Synchronization records come only from an ``ENABLE`` rise.
- Changes of ``TIMEOUT`` while running, and ``TIMEOUT`` from 1 to 3. A run
  has ``TIMEOUT`` of 8 or 0.
- The bank buffer in the message model. A second same-bank record is dropped
  at once or not at all, so the rule that a buffered record holds the pass of
  its slot and the resynchronization is not checked there.
- A dropped access at C2 with the key of an empty slot at the head holds a
  forced pass for one cycle in the design. The model passes the slot at once,
  which changes only when the pass happens.
- In the message model a synchronization, late or overflow record leaves the
  window one lane and one credit (``SHARE_CYCLE``), as in the reference model.
  The design gives that cycle to the special record alone, lets a held record
  go first in the next cycle, and holds the overflow record back while the
  window is overrun. The overrun bound of 4 cycles therefore belongs to the
  model.
- In the pipeline model, the core stays within the window, so overrun and
  resynchronization are checked only in the message model. ``ENABLE``,
  flush and resets are not in the pipeline model.
- No run has both deep reordering and the register port, and no run has the
  followed record together with a flush or an overrun. No run has an overrun
  together with a flush while release is on. The starvation by overflow records
  needs a core that keeps sending while dropped, which the bounded run-ahead
  of the message model does not allow. It was found by the reference model.
