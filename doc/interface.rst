Binnacle-DTU interface
======================

Ports
-----

All ports except the register port are timed on ``clk``. ``N`` is 0 to 3.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core-domain reset, active low, asynchronous assertion
   * - ``accN_valid``
     - in
     - 1
     - access present this cycle, no backpressure
   * - ``accN_addr``
     - in
     - 48
     - byte address
   * - ``accN_data``
     - in
     - 64
     - load or store data
   * - ``accN_strb``
     - in
     - 8
     - byte strobes, bit ``i`` for data bits ``8i+7:8i``
   * - ``accN_type``
     - in
     - 3
     - access kind: 0 load, 1 store, 2 atomic, 3 load-reserved, 4
       store-conditional, 5 prefetch, 6 and 7 reserved; carried through unchanged
   * - ``accN_key``
     - in
     - 10
     - program-order key, counted per core, modulo 1024
   * - ``atb_valid``
     - out
     - 1
     - beat present
   * - ``atb_data``
     - out
     - 128
     - trace bytes, byte 0 of the beat in bits 7:0
   * - ``atb_bytes``
     - out
     - 4
     - valid bytes of the beat minus one; the valid bytes are the low ones
   * - ``atb_id``
     - out
     - 7
     - trace source ID, from ``ATB_ID``
   * - ``atb_ready``
     - in
     - 1
     - the beat is taken in a cycle with ``atb_valid`` and ``atb_ready`` high
   * - ``atb_afvalid``
     - in
     - 1
     - flush request, held until ``atb_afready``
   * - ``atb_afready``
     - out
     - 1
     - flush complete, high for one cycle
   * - ``atb_syncreq``
     - in
     - 1
     - synchronization request, one cycle or longer
   * - ``reg_clk``
     - in
     - 1
     - register-port clock
   * - ``reg_rst_n``
     - in
     - 1
     - register-port reset, active low, asynchronous assertion
   * - ``reg_req``
     - in
     - 1
     - request, held with its address and data until ``reg_ack`` rises, then
       lowered
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - byte address of a 32-bit register
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge; rises once the access is done and falls after ``reg_req``
       falls
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high (0 for a write)
   * - ``scan_en``
     - in
     - 1
     - scan shift; opens every clock gate
   * - ``test_mode``
     - in
     - 1
     - takes the reset synchronizers out of the path; 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

The ATB beat follows the AMBA ATB protocol: ``atb_valid``, ``atb_data``,
``atb_bytes`` and ``atb_id`` hold until the beat is taken.

Register handshake
------------------

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until ``reg_ack`` rises. It then lowers ``reg_req``,
and ``reg_ack`` falls some cycles later. The next request may be raised once
``reg_ack`` is low. A request raised while ``reg_ack`` is still high waits.
A write takes effect in one ``clk`` cycle between the rise of ``reg_req`` and
the rise of ``reg_ack`` (free which). The handshake holds for the range of ``reg_clk`` periods given in the
specification ("Clocks and reset"), which also says what a reset of either
side alone does to it.

Registers
---------

Addresses are byte addresses of 32-bit registers and match only in full,
bits 1:0 included. An address not listed, an unaligned one among them, reads 0
and ignores writes, and is acknowledged. Bits not listed read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x0000
     - ``CTRL``
     - 0 ``ENABLE``
     - rw
     - 0
     - accesses are accepted at C0 only while set. A write that takes it from
       0 to 1 restarts the windows (the specification's "Restart"), clears
       ``DROPS0``, ``DROPS1`` and ``PEAK``, and queues a synchronization packet
       for each core
   * - 0x0004
     - ``STATUS``
     - 0 enabled, 1 flush in progress (from the start of the flush until
       ``atb_afready``), 2 core 0 overrun, 3 core 1 overrun, 4 core 0 head
       valid, 5 core 1 head valid, 6 idle (nothing held or pending in the
       windows, credit pool full, packer, FIFO and output stage empty)
     - ro
     - 0x40
     -
   * - 0x0008
     - ``TIMEOUT``
     - 15:0
     - rw
     - 1024
     - release timeout in ``clk`` cycles. The quarter tick comes every
       ``TIMEOUT[15:2]`` cycles, so 1 to 3 give no tick. 0 disables release,
       also for a target already queued
   * - 0x000C
     - ``ATB_ID``
     - 6:0
     - rw
     - 0x10
     - value driven on ``atb_id``
   * - 0x0010
     - ``DROPS0``
     - 31:0
     - ro
     - 0
     - accesses of core 0 dropped since reset or the last rise of
       ``CTRL.ENABLE``, saturating at 0xFFFF_FFFF
   * - 0x0014
     - ``DROPS1``
     - 31:0
     - ro
     - 0
     - the same for core 1
   * - 0x0018
     - ``PEAK``
     - 8:0 core 0, 24:16 core 1
     - ro
     - 0
     - highest number of held slots of each core's window since reset or the
       last rise of ``CTRL.ENABLE``
   * - 0x0100 + 16n
     - ``RANGEn_BASE_LO``
     - 31:0
     - rw
     - none
     - base address bits 31:0 of range n (n = 0 to 7). The base and limit
       words are not reset and read an unknown value until written
   * - 0x0104 + 16n
     - ``RANGEn_BASE_HI``
     - 15:0
     - rw
     - none
     - base address bits 47:32
   * - 0x0108 + 16n
     - ``RANGEn_LIMIT_LO``
     - 31:0
     - rw
     - none
     - limit address bits 31:0 (inclusive)
   * - 0x010C + 16n
     - ``RANGEn_LIMIT_HI``
     - 15:0 limit bits 47:32, 31 ``EN``
     - rw
     - ``EN`` 0
     - an access is traced when it lies in some enabled range

Trace stream
------------

The trace is one byte stream carried on ATB. A decoder reads it as follows:

- Take the beats in the order they are accepted (``atb_valid`` and
  ``atb_ready`` high in the same cycle) and keep the low ``atb_bytes + 1``
  bytes of each, byte 0 first. Every beat of the unit has the same ``atb_id``.
- Join those bytes into one stream. Packets follow each other with no padding
  and may span beats. A beat with fewer than 16 bytes always ends on a packet
  boundary, but a full beat need not.
- Start at the first beat after ``CTRL.ENABLE`` rises or after reset, which
  begins with a synchronization packet for each core. Packet boundaries cannot
  be found from the middle of the stream.
- Decode the packets as described under "Packet format" in the
  specification, keeping a separate history for each core (header bit 0).
  Applying the packets in stream order rebuilds every record, including late
  records, which carry their full key.
- Records of one core arrive in key order, except late records. Records of the
  two cores are interleaved. An overflow packet gives the number of accesses of
  that core lost since the previous one, not which keys they had.

A decoder that joins the stream later can use ``atb_syncreq`` to reset both
histories, but it still needs the packet boundary, so it must read from the
start of the stream.

Requests that meet
------------------

Where two requests reach the same slot, register or port in one cycle, or a
reset cuts into a transfer, the outcome is as below. "Free" means either order
is correct, and the testbench must accept both.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two traced accesses of one core with keys of the same parity in one
       cycle
     - pipe 0 is written first and pipe 1 waits in the bank buffer. If the
       buffer already holds a record of that bank, the buffered record is
       written, pipe 0 takes the buffer and pipe 1 is dropped and counted, its
       slot marked lost if empty.
   * - the same key twice while the first is in the window, in the bank buffer
       or being written
     - the first is kept and the second is dropped and counted. The slot is
       not marked lost. Within one cycle the bank buffer comes first, then
       pipe 0, then pipe 1.
   * - the same key again after the head has passed it
     - the second is late and goes through the late register with its full
       key (or is dropped and counted if the register is full)
   * - a filtered and a traced access with the same key
     - the first to reach its slot sets it (skip or held). A traced second
       access is dropped and counted, and a filtered one is ignored.
   * - the first accesses of a core after reset or enable, on both pipes in
       one cycle
     - the older key (modulo 1024) becomes the head, for keys 512 apart either
       one (free), and the other access is classified against it
   * - an access of a core whose window is overrun
     - dropped and counted, also when its key lies in the window or behind
       the head
   * - a straggler (a key behind the newest key seen) in the cycle of a
       resynchronization or in the cycles before it
     - dropped and counted while overrun. In revisions 3 and 4 it never sets the
       jump target, which is the key after the newest key seen. Revisions 1
       and 2 jump to the key after the last access that reached C2, which may
       be the straggler (an erratum)
   * - a late access and window records of the same core in one cycle
     - the late record goes first, alone in the core's first lane, and the
       window records follow from the next cycle
   * - two late accesses of one core in one cycle, or a late access while the
       late register is full
     - the register takes one, in the order bank buffer, pipe 0, pipe 1, and
       the other is dropped and counted. A late access in the cycle that the
       late record issues is dropped and counted.
   * - an access at C2 with the key of slot head or head+1 in the cycle the
       head looks at an empty slot there
     - the head does not pass the slot in that cycle (also in release, flush
       and overrun). A traced access written there is emitted from the next
       cycle, and a filtered one is passed as skip. A dropped one delays a
       forced pass by one cycle.
   * - an access for key head+256 in the cycle the head passes slot head
     - classified against the head as it stood, so it is too far ahead,
       dropped and counted, and the window is overrun
   * - a record in the bank buffer whose key the head has passed
     - treated as late and sent with its full key. This happens only to a
       repeated key whose slot was already taken.
   * - drops during the cycle an overflow record issues
     - the record carries the count as it stood before that cycle, and these
       drops start the next count
   * - records of both cores in one cycle
     - core 0's packets come first in the stream, lane order 0 to 3. Credit is
       shared as the specification's "Credit" says.
   * - a register write to a range during traffic
     - each access is compared with the range registers as they stand in its
       C1 cycle. An access whose C1 cycle lies between the rise of ``reg_req``
       and the rise of ``reg_ack`` may see the old or the new value (free).
       The four registers of a range change one at a time, so software clears
       ``EN`` before changing a base or limit.
   * - ``TIMEOUT`` written during traffic
     - the new quarter applies from the next tick, and a count already past
       the new quarter ticks at once
   * - ``CTRL.ENABLE`` cleared during traffic
     - accesses are no longer accepted at C0 from the cycle the write takes
       effect. Records already accepted leave as usual (with release off,
       those behind a missing key only with a flush), and ``STATUS.idle``
       shows when they have.
   * - ``CTRL.ENABLE`` set again while records are still in the window
     - the window state is cleared and those records are lost uncounted.
       Software waits for ``STATUS.idle`` before setting it.
   * - a read of ``STATUS``, ``DROPS0``, ``DROPS1`` or ``PEAK`` during traffic
     - the value of one cycle between the rise of ``reg_req`` and the rise of
       ``reg_ack`` (free which)
   * - ``atb_afvalid`` during traffic
     - the record of every access accepted at C0 up to the cycle after
       ``atb_afvalid`` rises leaves before ``atb_afready``. Accesses accepted later are traced
       as usual and may leave before or after it (free), and so may an
       overflow or synchronization record still waiting to issue.
       ``atb_afready`` waits for ATB while ``atb_ready`` is low.
   * - ``atb_syncreq`` during traffic
     - one synchronization packet for each core at the next head issue. A
       rise in cycle R makes the packets due at the head from cycle R + 3.
       Packets issued before it are encoded against the old history and those
       after against the cleared one. A rise of ``atb_syncreq`` while the core's
       synchronization packet is still pending gives no second packet.
   * - ``atb_syncreq`` during a flush
     - both are carried out. The synchronization packets may leave before or
       after ``atb_afready`` (free).
   * - a register request while ``rst_n`` is low
     - not acknowledged. It waits and is carried out on the reset values, 63
       ``clk`` cycles after the core domain leaves reset or later.
   * - ``rst_n`` low during a register transfer
     - ``reg_ack`` rises once. The access is carried out before the reset,
       after it (as in the row above), or both (free which), and never in
       part. It is not carried out again once its acknowledge has reached the
       requester.
   * - a register request while ``reg_rst_n`` is low
     - ignored, with ``reg_ack`` low. A request still high when reset ends is
       taken as a new request, no earlier than two ``reg_clk`` cycles after
       it.
   * - ``reg_rst_n`` low during a transfer
     - the access is carried out completely or not at all (free which), never
       in part. The acknowledge is discarded. If the requester repeats it after
       reset, a write may be done twice, which leaves the same value, because
       no register changes on a read.
   * - ``rst_n`` low alone, in mid-traffic
     - everything in the core domain is cleared and the records inside are
       lost. ``atb_valid`` and ``atb_afready`` fall at the first ``clk`` edge
       after ``rst_n`` falls. A beat taken at that edge belongs to the stream
       before the reset, and a beat not taken then is withdrawn, so the ATB sink
       must be reset with the unit or drop a partial packet. The register port
       keeps working but its requests wait (above).
   * - ``atb_afvalid`` still high when ``rst_n`` ends
     - taken as a new flush, completed once the empty unit has nothing to
       send
   * - ``atb_syncreq`` still high when ``rst_n`` ends
     - taken as one new request. A synchronization packet for each core
       follows, also while ``CTRL.ENABLE`` is 0.
   * - an access in the first cycle after ``rst_n`` ends
     - not accepted, because ``CTRL.ENABLE`` is 0 after reset
   * - an access in the first cycle after ``CTRL.ENABLE`` takes effect
     - accepted, and the core's head takes its key
   * - ``reg_rst_n`` low alone, in mid-traffic
     - tracing goes on unchanged. The core-domain registers keep their values.

The core domain leaves reset three rising edges of ``clk`` after ``rst_n`` rises
(the ``reset_synchronizer`` depth), and the register side three edges of
``reg_clk`` after ``reg_rst_n`` rises. "The first cycle after reset" means the
first cycle after those edges.
