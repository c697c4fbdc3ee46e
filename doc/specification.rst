Binnacle-DTU specification
==========================

Binnacle-DTU takes the load and store accesses of two out-of-order cores, keeps
those that fall in programmed address ranges, puts each core's accesses back
into program order, compresses them into variable-length packets and sends the
packets out over a 128-bit ATB master. It is one hardened block, ``binnacle_dtu``,
in ASAP7. Revision 1 is signed off at 1.08 GHz (925.9 ps) at SS, 0.63 V, 100 C.
Revision 2 runs at 1.125 GHz (888.9 ps) and is derived from the routed revision 1
database by timing ECO.

The unit takes four accesses and emits up to four records a cycle, and drains
16 bytes a cycle on ATB. Ports and registers are listed in ``interface.rst``.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (``func``)
     - period (``shift``)
     - drives
   * - ``clk``
     - 925.9 ps
     - 10 ns
     - every unit except the register-port requester side, and the ATB port
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - the register-port requester side

The register port is specified for a ``reg_clk`` period of 2 to 21 ``clk``
periods (10.8 at revision 1 and 11.25 at revision 2). The range follows from
the 63-cycle guard after a core-domain reset (below), together with the three
``reg_clk`` cycles for which the requester side stays in reset after
``reg_rst_n`` rises.

``rst_n`` and ``reg_rst_n`` are active low and asserted asynchronously at the
pin. Each passes through its own ``reset_synchronizer`` (three stages) and is
synchronous inside its domain. ``test_mode`` takes the synchronizer out of the
path so that scan controls the reset. Data registers have no reset. Valid bits
and control state have one, including ``c1_traced``.

A reset of ``clk`` alone (``rst_n`` low, ``reg_rst_n`` high):

- clears every control register of the core domain. ``CTRL.ENABLE`` returns to
  0, range enables return to 0, the timeout and ATB ID return to their reset
  values, and ``DROPS0``, ``DROPS1`` and ``PEAK`` clear. The range base and
  limit words keep whatever they held.
- clears the window state (slot states, bank buffer, late register, heads),
  the compressor histories (as a synchronization packet does), the credit pool
  (to full), the packet buffer, the trace FIFO pointers and the ATB output
  stage. ``atb_valid`` and ``atb_afready`` fall at the first ``clk`` edge
  after ``rst_n`` falls, and stay low during reset and in the first cycle
  after it. A beat taken at that edge belongs to the stream before the reset,
  and a beat not taken then is withdrawn.
- holds the clock side of the register handshake in reset. A register request
  waits, unacknowledged, and is carried out on the reset values once the reset
  has ended and 63 further ``clk`` cycles have passed. The clock side starts
  no access during those 63 cycles, because an acknowledge that the reset cut
  short can still reach the requester within three ``reg_clk`` periods, and
  the request it answered must not be carried out a second time.
- Accesses are not accepted during reset, nor after it until software sets
  ``CTRL.ENABLE``.

A reset of ``reg_clk`` alone (``reg_rst_n`` low, ``rst_n`` high) clears the
requester side of the register handshake. ``reg_ack`` falls at the first
``reg_clk`` edge of the reset, and ``reg_rdata`` is not reset. After the reset
the requester side takes no request for two ``reg_clk`` cycles, until its
acknowledge synchronizer has been refilled. A request that the core domain had
already carried out stays carried out, and its acknowledge is discarded,
because the clock side raises an acknowledge only while it still sees the
request. The core-domain registers keep their values, and tracing goes on.

Data path
---------

Accesses flow through twelve stages. Ports 0 and 1 are core 0 pipes 0 and 1,
ports 2 and 3 are core 1 pipes 0 and 1.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
   * - C0
     - ingress
     - port registers, loaded when ``accN_valid`` and ``CTRL.ENABLE`` are high
       through a leaf clock gate beside them
   * - C1
     - ingress
     - eight range compares on every port, result registered
   * - C2
     - window
     - key classified against the live head, bank by key bit 0, slot by key
       bits 7:1, SRAM write or bank buffer, slot state set with the write
   * - C3
     - window
     - head: state at head and head+1, credit, advance and next read address
   * - C4
     - window
     - SRAM read data registered into the lanes
   * - C5
     - compressor
     - address delta, value-cache match, key step, history update
   * - C6
     - compressor
     - delta size, header, packet bytes and length
   * - C7
     - packer
     - pairwise merge of the four packets
   * - C8
     - packer
     - merged packets shifted to the write position and written into the
       packet buffer with byte enables
   * - C9
     - packer
     - packet buffer (40 words of 16 bytes in flip-flops), from which a word
       leaves into the packer's output register
   * - C10
     - trace FIFO
     - one word a cycle from the packer's output register into the FIFO
       macros, or past them to the skid and output register
   * - C11
     - ATB
     - output register drives the beat

An in-order access into an empty window must reach ATB (the beat carrying its
last byte) within 14 cycles of its valid cycle, counted as in "Latency".

Record
------

A window slot holds one 128-bit record. The slot number gives the low eight key
bits, so the record stores only the two high ones.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - address
   * - 111:48
     - data
   * - 119:112
     - byte strobes
   * - 122:120
     - type
   * - 124:123
     - key bits 9:8
   * - 125
     - pipe
   * - 127:126
     - zero

Reorder window
--------------

Each core has a window of 256 slots in two banks, even keys and odd keys, each
bank two ``ram_128x64`` macros side by side (bits 63:0 and 127:64). Key ``k``
lives in bank ``k[0]`` at row ``k[7:1]``. Each slot has a two-bit state in
flip-flops: empty, held, skip or lost.

Classification (C2)
~~~~~~~~~~~~~~~~~~~

Keys are compared with the core's head modulo 1024. With ``offset = (key -
head) mod 1024``:

- 0 to 255: in the window. A traced access takes its slot (held) and is
  written. A filtered access marks its slot skip and writes no SRAM.
- 256 to 511: too far ahead. The access is dropped and counted, traced or
  filtered, and the core's window is overrun from the next cycle. The other
  access of its cycle is classified as usual.
- 512 to 1023 (1 to 512 behind the head): late. A traced late access goes to
  the core's one-record late register, or is dropped and counted if that is
  full. A filtered late access is ignored. While the window is overrun, every
  access of the core that reaches C2 is dropped and counted as too far ahead,
  traced or filtered and whatever its offset, because a key of a later lap
  cannot be told from one in the window.

Classification uses the head as it stands in C2, not as it stood when the
access entered C1.

The accesses of one cycle are taken in the order bank buffer, pipe 0, pipe 1.
An access whose slot is not empty, or is written or marked by an older access
of the same cycle, repeats a key. A traced one is dropped and counted, a
filtered one is ignored, and neither changes the slot, so the slot keeps its
first record or mark. A skip or lost mark is only ever made on an empty slot.

Bank write port (C2)
~~~~~~~~~~~~~~~~~~~~

Each bank writes one record a cycle. A record that cannot be written waits in
a one-record bank buffer, which has priority on its bank's write port, so the
older record is written first. A record waits there for one cycle.
The buffers of both banks could be full together only if one cycle brought two
records of each parity, which two pipes cannot do, so the two banks of a core
share one buffer register that also holds the record's bank. It behaves as a
buffer a bank.

Incoming in-window records of a bank are taken in port order (pipe 0 first):

- buffer empty, or holding a record of the other bank: the first writes, the
  second waits in the buffer.
- buffer holding a record of this bank: the buffer writes, the first incoming
  record takes the buffer, and the second is dropped and counted. This second
  record marks its slot lost if the slot is empty, so the head passes it at
  once instead of waiting for release. No other drop marks a slot.

The state of the buffered record's slot is sampled when the record enters the
buffer. While it waits only the head can change that slot, which a second
classification covers. In the cycle the buffered record is written it is
classified again against the live head:

- still in the window: it is written, or dropped and counted if its slot was
  not free when it entered the buffer.
- passed by the head: it is treated as late and goes to the late register (or
  is dropped and counted if that is full). The head never passes an empty slot
  that the buffer holds, so this happens only to a repeated key whose slot was
  already taken.
- passed by the head while the window is overrun: dropped and counted.

A slot is marked held in the same cycle as its SRAM write, and never earlier,
because a read of a slot during its write returns old data.

Head (C3)
~~~~~~~~~

The head is the next key that the core's in-order stream expects. It is
undefined after reset and after ``CTRL.ENABLE`` rises, and takes the key of
the first access of the core that reaches C2 (traced or not). When both pipes
of the core reach C2 in that cycle, the head takes the older of the two keys
(modulo 1024), or either one for keys 512 apart (free), and the other access
is classified against it. Each cycle the
head looks at the slots at head and head+1, which lie in different banks, and
passes up to two:

- held: emitted as a record, if the core has credit for it.
- skip or lost: passed without emitting.
- empty: the head waits, except in release (see below) and while the window
  is overrun with slots held, where an empty slot is passed as lost.

An empty slot is never passed while a valid access at C2 (traced or not, and
whatever its class) has the slot's low eight key bits, or while the bank
buffer holds its record. This can hold the head one cycle longer than needed
when that access is then dropped or ignored.

Slot head+1 is passed only if slot head is passed in the same cycle. Passing
sets a slot back to empty. Records leave in lanes, older first: core 0 in
lanes 0 and 1, core 1 in lanes 2 and 3. In a cycle in which a
synchronization, late or overflow record is due, the head emits no window
record, but it may still pass skip, lost and forced empty slots.

A window record carries its full key when it is the first emitted after the
head took its first key, after a resynchronization, or after a slot passed as
lost or as empty. Late records always carry it. A record in a core's second
lane directly follows the record in the first lane and never carries it.

A bank is read whenever its candidate slot (head or head+1) is held and the
core's allowance is not zero, whether or not the record is issued. This keeps
the credit decision off the enable of the macros' read clock gates. The read
addresses are the registered head rows, chosen at the end of each cycle from
the candidates for advances of 0, 1 and 2. Revision 4 reads a bank again only
when its row or its slot has changed since the last read ("Revision 4 clock
gating").

Release
~~~~~~~

A shared timer gives a tick every ``TIMEOUT[15:2]`` cycles, a quarter of
``TIMEOUT``, and starts again when ``CTRL.ENABLE`` rises. At each tick each
core pushes into a four-entry checkpoint queue, which shifts, the newest key
held in its window at the start of the tick's cycle (the written key furthest
ahead of the live head). A key written in that cycle waits for the next tick.
A key that the head has already passed is pushed as invalid. The entry pushed three
ticks earlier is the release target. While it is valid and the head has not
passed it, the head is in release and passes empty slots as lost, but only
those strictly before the target. The target was written, so its slot stays
held until the head emits it. Every record therefore leaves within
``TIMEOUT + ceil(G / 2) + 1`` cycles of its write, ``G`` being the empty slots
before it (at most 255), credit permitting, and release never passes a key
that has not been written.

An entry of the queue is dropped as soon as the head passes it, so that a key
met again after the head wraps does not start a release. ``TIMEOUT = 0``
disables release, including the use of a target already queued. With
``TIMEOUT`` from 1 to 3 the quarter is zero and no tick comes. While the
quarter is zero the count stays at zero, so the first tick comes a full
quarter after a nonzero quarter is written.

Late register, overflow and synchronization records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The head issues, in each cycle and per core, one of the following, in this
priority: a synchronization record, the late record, an overflow record, or up
to two window records. The first three go alone in the core's first lane. Each
uses credit as a record does. In the cycle after a late or overflow record, a
held record at the head goes before the next late or overflow record, so that a
drop or a late access in every cycle cannot starve the window. The priority
lasts that cycle only, also when credit holds the record back.

- The late register takes at most one access a cycle, in the order bank
  buffer, pipe 0, pipe 1, and the others are dropped and counted. It counts as
  full until the end of the cycle in which its record issues, so a late access
  that arrives in that cycle is dropped. The late record carries its full key.
- An overflow record carries the number of accesses of the core dropped since
  the last overflow record (16 bits, saturating), as the count stands when the
  record issues. Drops in the issue cycle start the next count. It is issued
  in the first cycle with credit after a drop, but waits while the window is
  overrun, so that the held records can leave.
- A synchronization record is issued for each core after ``atb_syncreq`` and
  after ``CTRL.ENABLE`` rises. It resets the core's compressor history when it
  passes C5.

Overflow and synchronization records carry zero in every field except the
kind and, for an overflow record, the count in ``data[15:0]``.

Overrun and resynchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A too-far-ahead drop makes the window overrun. The records held before it
still leave in key order. When the head reaches an empty slot with no slot
held in the core's window and the bank buffer empty, it moves to the key after
the newest key seen, even when that key lies behind the head. The slot states
and checkpoints are cleared and overrun clears, and so do the newest held key
and the flush target. The first record after that carries its full key.

The newest key seen is a running key in program order (``last_key`` in each
window). While the head is valid, each access at C2 is compared with it,
including one dropped in that cycle, and a key 1 to 511 ahead of it replaces
it. Of two such keys in one cycle the one further ahead counts. A key equal to
it, or 512 to 1,023 ahead of it (which is the same as behind it), leaves it as
it is, so a straggler never moves it back. While the head is not valid, every
access loads it with the newer key of its cycle and no compare, so no value
from before a reset, restart or scan is kept. The jump takes the accesses of
its own cycle into account by the same rule.

The guarantee is relative to the newest key seen, not to the head: the head
jumps to the key after the newest access in program order, provided every
access lies less than 512 keys ahead of, and at most 512 behind, the newest
key seen as it stood at the start of its cycle. A stream that ran 768 to 1,023
keys on during the overrun aliases to a key up to 256 behind the head, and the
head moves back to it, as it must. The cores keep their keys in flight far
within that span.

Revisions 1 and 2 take the key of the last access that reached C2 instead,
which is the erratum described under "Revisions".

Restart
~~~~~~~

A write that takes ``CTRL.ENABLE`` from 0 to 1 gives a restart pulse in the
first cycle with ``CTRL.ENABLE`` set. The restart clears the window state
(head, slot states, bank buffer, late register, overflow count, overrun,
checkpoints and flush target), restarts the release timer, clears ``DROPS0``,
``DROPS1`` and ``PEAK``, and queues a synchronization record for each core.
Accesses at C2 in the restart cycle are discarded, and nothing issues in that
cycle. Records issued before it still reach the lanes and leave, and records
still held in the window are lost uncounted.

Flush
~~~~~

``atb_afvalid`` is registered at the port, and a flush starts two cycles after
it rises. Three cycles after the start each core latches as its flush target
the newest key held after the writes of the second cycle after the start, if
any, and the head uses it from the fourth cycle after the start. This covers
every access at the ports up to the cycle after ``atb_afvalid`` rises. The
head then passes empty slots as lost strictly before the target, as in
release, and the target is dropped once the head has passed it.

A window is done once its head has passed its target and its late register
and bank buffer are empty. From the fourth cycle after the start, each window
is watched until it has been done in one cycle, and the cycle by which both
have been fixes the flush point. Every record issued up to that cycle has
reached the packer four cycles later, and the byte position
in the packet stream after those records is the mark. ``atb_afready`` is
asserted for one cycle once ATB has taken every byte before the mark, so that
every record accepted before the request has left, whatever follows it in the
stream. Positions are counted modulo 4096 at the packer's input and at ATB,
and fewer than 2,048 bytes lie between the two. A pending overflow or
synchronization record is not waited for and may leave after ``atb_afready``.
A new flush starts only after ``atb_afvalid`` has been seen low.

With ``atb_ready`` high, nothing held ahead of the gaps that the flush
passes and no backlog for ATB up to the flush point (no record waiting for
credit, in the packet buffer or in the FIFO), ``atb_afready`` comes at most 17
cycles after the later of the last covered access's valid cycle and the second
cycle after ``atb_afvalid`` rises, counted as in "Latency", both cycles
included, also while the cores go on sending. A backlog adds the cycles that
ATB needs to drain it, 16 bytes a cycle. An access that arrives after the
target is latched and finds its slot passed leaves as a late record within the
same bound.

Credit
------

The credit pool counts bytes between C3 and the packet buffer. It holds 640
bytes when empty, the size of the packet buffer. Every record issued at C3 is
charged 19 bytes, the longest packet. C6 registers the difference between 19
and the packet's length, and the pool adds it at the end of the next cycle
(C7). The packet buffer returns the bytes of a word in the cycle that the word
leaves for the packer's output register. A record therefore holds 19 bytes of
credit from C4 to C7 and its own length from C8 until its last word leaves the
packet buffer.

The window reports the records it issued one cycle later, so they reach the
pool register at the end of C4. The allowance is taken from registers alone:
the registered pool less 19 bytes for each record issued in the previous cycle.
With ``n = min(4, (pool - 19 r) / 19)`` records allowed (``r`` records issued in
the previous cycle, ``n`` zero when the difference is negative), each core may
issue two when ``n`` is 4, one each when ``n`` is 2, and the core with the
larger backlog (held slots) gets the odd one when ``n`` is 3 or 1 (core 0 on a
tie). A separate count of free FIFO words stops the packet buffer only while
ATB stalls.

The pool is held as whole records of 19 bytes and a remainder (640 bytes are
33 records and 13 bytes). Charges come in whole records, so only returned
bytes carry into the record count, and the allowance needs no divider in the
head's cycle. The pool counts as full, for ``STATUS.idle`` (and in revisions 1
to 6 for the flush), when it holds 640 bytes and no record is in C4.

Packet format
-------------

Packets are a stream of bytes, little-endian, with no padding between them.
Byte 0 is the header.

.. list-table:: Header byte
   :header-rows: 1

   * - bits
     - field
   * - 0
     - core
   * - 1
     - pipe (access packets, else 0)
   * - 4:2
     - type (access packets, else 0)
   * - 7:5
     - kind

.. list-table:: Kinds
   :header-rows: 1

   * - kind
     - packet
     - body after byte 0
   * - 0
     - access, key is the core's previous key plus 1
     - descriptor, strobes, delta, data
   * - 1
     - access, key is the previous key plus a step of 2 to 255
     - descriptor, step, strobes, delta, data
   * - 2
     - access with its full key
     - descriptor, key bits 7:0, key bits 9:8 (in bits 1:0), strobes, delta, data
   * - 3
     - overflow
     - count bits 7:0, count bits 15:8
   * - 4
     - synchronization
     - none

Kinds 5 to 7 are never sent. The descriptor byte of an access packet holds the
size ``N`` of the address delta in bytes (bits 2:0, 0 to 6), a literal flag
(bit 3) and the value-cache index (bits 7:4, zero when literal). The delta is
``address - previous address`` of the same core, modulo 2^48, sent as the
smallest ``N`` whose sign-extension gives it back (``N = 0`` when the delta is
zero). The data is the access data with every byte whose strobe is low set to
zero. With the literal flag set, its eight bytes follow the delta. An access
packet is 3 to 19 bytes long.

Each core keeps a history: the previous key (valid or not), the previous
address and a value cache of ``VALUE_CACHE_ENTRIES`` 64-bit entries with a
replacement pointer. The design has four entries, the value from 4 to 12 that
comes nearest 50,000 cells in synthesis (``runs/s1_cache_entries.rst``). A synchronization packet sets the previous address and
every entry to zero, the pointer to entry 0, and the previous key to not
valid. An access packet is encoded against the history as it stands after
every earlier packet of the same core, lane by lane:

- a data value equal to some entry is sent as the lowest such index, and the
  cache is unchanged.
- any other value is sent as a literal, written into the entry at the pointer,
  and the pointer advances (wrapping at ``VALUE_CACHE_ENTRIES``).
- the previous address becomes this address, and the previous key this key.
- kind 2 is used when the previous key is not valid, when the record is marked
  full-key, or when the step is 0 or over 255.
- an overflow packet leaves the history unchanged.

These rules hold lane by lane for any mix of packet kinds in the lanes of a
core.

A decoder that applies packets in stream order rebuilds every record. The
hardware meets this for the two lanes of a core in one cycle: lane 1 never
matches the entry that lane 0 replaces, a lane 1 value equal to lane 0's is
sent as the index lane 0 wrote, and a lane 1 miss is written one entry after
lane 0's.

Packet buffer and trace FIFO
----------------------------

The packer writes the packet stream, with byte enables, into a packet buffer of
40 words of 16 bytes. The buffer is banked by word index modulo 8, so each
bank selects one of the six words that a cycle can touch. A word leaves the
packet buffer, into the packer's output register, when it is full, or when it
already held bytes at the start of the previous cycle. A partial word that is
due leaves only when the output register can take it, and keeps filling until
then, so at most one word is ever partial and the whole credit pool always
fits in the buffer. A word that leaves partly filled carries its byte count,
and the stream resumes at the next word. The packer counts as empty only when
its output register is empty too.

One word a cycle moves from the packer's output register into the trace FIFO
(two ``ram_64x64`` macros, 64 words). It goes past the FIFO instead when the
FIFO is empty, no read is in flight and the skid register holds at most one
word. ``word_ready`` is a register that is high while the FIFO is not full. A
byte count of four bits a word is kept in flip-flops beside the FIFO and
drives ``atb_bytes``. A two-word skid register between the FIFO read and the
output register lets a read be issued before ``atb_ready`` is known. A read is
issued only when the words in the skid and the reads in flight number at most
one. ``atb_ready`` reaches only the output register's load, the skid count and
the skid head, never the macro pins.

Latency
-------

Latency is counted from the cycle in which ``accN_valid`` is high (cycle 0) to
the cycle in which the beat carrying the record's last byte is taken, both
included. A lone in-order access into an empty window, with ``atb_ready`` high
and the FIFO empty, moves as follows.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - at the end of the cycle
   * - 0
     - C0
     - access loaded into the port register
   * - 1
     - C1
     - range result registered
   * - 2
     - C2
     - record written into the bank macro, slot marked held
   * - 3
     - C3
     - head issues the record, and the macro reads its row
   * - 4
     - C4
     - read data registered in the lane
   * - 5
     - C5
     - delta and cache match registered
   * - 6
     - C6
     - packet bytes, length and credit refund registered
   * - 7
     - C7
     - packets merged, refund added to the pool
   * - 8
     - C8
     - packet written into the packet buffer
   * - 9
     - C9
     - word waits, partly filled
   * - 10
     - C9
     - word leaves for the packer's output register, its bytes return to the
       credit pool
   * - 11
     - C10
     - word passes the empty FIFO into the ATB output register
   * - 12
     - C11
     - beat taken on ATB

That is 13 cycles against the limit of 14. A full word skips the wait in C9.
The burst model below replays the same pipeline and gives 13 cycles for a lone
access and at most 13 for trickles of eight accesses at spacings of 1 to 8
cycles. The testbench's latency run measures 13 for its lone accesses and its
trickles (``empty_window_latency_cycles`` in the table at the end of "Sizes and
margins"). A stage added anywhere from C0 to C11 adds one cycle to every
figure here.

A record that waits for release leaves the window within ``TIMEOUT +
ceil(G / 2) + 1`` cycles of its write ("Release"), credit permitting, and then
waits behind the records released with it while ATB drains them. With
``atb_ready`` high it therefore reaches ATB within ``TIMEOUT + ceil(G / 2) +
PIPELINE_CYCLES + ceil(B / BEAT_BYTES)`` cycles of its valid cycle. ``PIPELINE_CYCLES`` is the 13 cycles of the table above,
``BEAT_BYTES`` the 16 bytes of a beat, and ``B`` the bytes of the records
released together with it. These are the records of both cores written in one
quarter of ``TIMEOUT``, and the late records that leave between them. The
testbench's out-of-order run takes ``B`` from its traffic at the longest
packets (864 bytes at ``TIMEOUT`` 128, with one empty slot before a record, a
bound of 196 cycles, which the testbench holds to 195) and measures 189
(``out_of_order_max_wait_cycles``).

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - size
     - value
     - derivation
   * - window
     - 256 slots a core, 512 in all
     - two banks of 128 rows (two ``ram_128x64`` side by side). Offsets 0 to
       255 are in the window, so key head+256 never lands in the head's slot.
   * - record charge
     - 19 bytes
     - longest access packet: header, descriptor, two key bytes, strobes, a
       6-byte delta and 8 literal bytes
   * - credit pool
     - 640 bytes
     - the packet buffer's size. If every packet is 19 bytes long, the whole
       pool can arrive in the packet buffer, so the buffer must hold it.
   * - packet buffer
     - 40 words of 16 bytes
     - set by the burst below, and a multiple of 8 because the buffer is
       banked by word index modulo 8
   * - trace FIFO
     - 64 words
     - two ``ram_64x64``. It fills only while ATB stalls, and holds 64 cycles
       of drain before the packet buffer stops.

The sizing case is a 400-cycle burst of in-order accesses, four a cycle (two a
core), each compressing to a 6-byte packet, with both heads already at the
first keys of the burst, as in the testbench's workload run. That is 1,600
records and 9,600 bytes, arriving at 24 bytes a cycle against 16 drained, so
the stream needs 600 beats of ATB. At the last access 1,037 records have left
and 563 are still inside the unit. The windows can hold 512 of them, and the
rest must wait compressed in C3 to C8 and the packet buffer.

The pool, not the packet buffer, sets the window peak. A record leaves the
window only when the pool has 19 bytes for it, and the pool holds more than the
bytes in the packet buffer: every record ties up 13 bytes beyond its length
from C4 to C7, and the records in C7 and C8 tie up theirs. At about 2.7
records a cycle that is some 140 bytes of charges in flight. Every 6 bytes of
pool tied up this way, or taken away, keeps one more record in a window, so
each cycle cut from the credit loop and each word added to the pool lowers the
peak.

``model/burst_model.py`` replays this burst cycle by cycle with the pipeline of
the RTL: classification at C2 against the registered head, the head passing up
to two slots a cycle per core, the allowance of "Credit", the refund from the
C6 register, the packer's C7 and C8 stages with the partial-word rule, the
packer's output register and the return of a leaving word's bytes, the trace
FIFO's bypass and skid register, release with ``TIMEOUT`` at 1024, and overflow
and full-key packets at their real lengths. It leaves out what the burst never
reaches (bank buffers, late registers, filtered accesses, ATB stalls). It
checks that no byte is lost, that the pool and packet buffer stay in range and
that every core's records leave in key order, and it exits 1 when the chosen
pool drops a record or a window peak exceeds 248 slots. With ``--trace`` it
prints the pool, charge, refund, bytes returned and held slots of every cycle.
We compared these with the same signals of the RTL in the workload run, over
the 607 cycles from the first charge. They agree in every cycle for the RTL,
for the earlier RTL (32 words, ``--pool-words 32 --late-release``) and for a
trial RTL without the refund register (``--early-return``).

``python3 model/burst_model.py`` gives:

.. list-table::
   :header-rows: 1

   * - pool and packet buffer
     - accesses dropped
     - overflow records
     - window peak, core 0 and 1
     - packet buffer peak
     - last beat
   * - 24 words
     - 31
     - 17
     - 255, 255
     - 7 words
     - cycle 1289
   * - 32 words
     - 0
     - 0
     - 250, 250
     - 15 words
     - cycle 610
   * - 40 words
     - 0
     - 0
     - 239, 240
     - 23 words
     - cycle 610

With drops, the head stops at the empty slots of the dropped keys and waits
for release, which is why that run ends near cycle 1289. The credit loop was
tried in three forms (window peak, core 0 and 1):

.. list-table::
   :header-rows: 1

   * - credit loop
     - model option
     - 32 words
     - 40 words
   * - a word's bytes returned one cycle after it leaves
     - ``--late-release``
     - 251, 252
     - 240, 241
   * - a word's bytes returned in the cycle it leaves (the RTL)
     -
     - 250, 250
     - 239, 240
   * - as above, and the refund taken from C6 without its register
     - ``--early-return``
     - 247, 247
     - 236, 236

- Returning a word's bytes from a register held 16 bytes for one more cycle.
  The packer now drives ``released`` combinationally, from its registers, in
  the cycle the word leaves, which gains up to two slots.
- Without the refund register the path runs from the C5 registers through the
  delta size, the packet length and the carry of the pool, and synthesis put it
  297 ps over the 925.9 ps period, the worst path of the block. It gains only
  three or four slots, so we keep the register.
- With the refund register, a 32-word buffer gives 250 slots, over the limit.
  We moved to 40 words and 640 bytes, which gives 240 with 8 slots of margin.
  Synthesis counts 1,022 more flip-flops and about 4,300 more cells (61,841 to
  66,134 for the block).

With 40 words ``--cycles 410`` gives a peak of 246, ``--cycles 420`` gives 253
and ``--cycles 425`` drops 4 accesses. The testbench's workload run reads the
peak from the ``PEAK`` register:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``window_peak_slots``
     - ``drain_bytes_per_cycle``
     - ``burst_overflow_records``
     - ``empty_window_latency_cycles``
   * - 32 words, bytes returned one cycle after the word leaves
     - 252
     - 16.00
     - 0
     - 13
   * - 40 words, bytes returned in the cycle the word leaves
     - 240
     - 16.00
     - 0
     - 13

These come from ``signoff run signoff/binnacle_dtu.toml --only bench``. The
second row is also the result on the current RTL, on which all twelve runs of
the testbench pass.

RTL units
---------

One module a file in ``rtl/``. Buses of several lanes or ranges are flattened,
lane or range 0 in the low bits. ``rst_n`` inside the core domain is the
synchronized, active-low reset and acts at the clock edge.

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - contents
   * - ``binnacle_dtu``
     - top
     - reset synchronizers, units below, scan ports (``scan_out`` tied low until
       the chains are stitched)
   * - ``dtu_ingress``
     - 4
     - C0 port register behind a leaf ``clock_gate``, C1 range compares
   * - ``dtu_window``
     - 2 (``CORE`` 0, 1)
     - C2 to C4: classification, bank buffers, late register, slot state,
       four ``ram_128x64``, head, checkpoint queue, overflow count, lanes
   * - ``dtu_credit``
     - 1
     - byte pool, per-core allowance
   * - ``dtu_release_timer``
     - 1
     - quarter-timeout tick
   * - ``dtu_compressor``
     - 1
     - C5 and C6, two histories of ``VALUE_CACHE_ENTRIES``
   * - ``dtu_packer``
     - 1
     - C7 to C9, packet buffer
   * - ``dtu_trace_fifo``
     - 1
     - C10 and C11: two ``ram_64x64``, byte counts, skid register, ATB output
       register
   * - ``dtu_atb_control``
     - 1
     - flush handshake and synchronization request
   * - ``dtu_registers``
     - 1
     - register map in the core domain, drop counters, enable edge
   * - ``dtu_reg_port``
     - 1
     - four-phase handshake between ``reg_clk`` and ``clk``
   * - ``ram_128x64``, ``ram_64x64``
     - 8, 2
     - wrappers of ``fakeregfile_128x64`` and ``fakeregfile_64x64``, each clock
       pin behind its own ``clock_gate``
   * - ``clock_gate``, ``synchronizer``, ``reset_synchronizer``
     -
     - wrappers of the kit's ``ICGx1_ASAP7_75t_R`` and of flip-flop chains

Interfaces between units (``clk`` domain, every signal registered at its
source unless marked combinational):

.. list-table::
   :header-rows: 1

   * - from, to
     - signals
   * - ingress to window (C1)
     - ``c1_valid``, ``c1_traced``, ``c1_addr[47:0]``, ``c1_data[63:0]``,
       ``c1_strb[7:0]``, ``c1_type[2:0]``, ``c1_key[9:0]``
   * - registers to ingress
     - ``enable``, ``range_enable[7:0]``, ``range_base[383:0]``,
       ``range_limit[383:0]`` (a range matches ``base <= addr <= limit``)
   * - window to compressor (C4)
     - per lane: ``valid``, ``kind[1:0]`` (0 record, 1 overflow, 2
       synchronization), ``full_key``, ``key[9:0]``, ``pipe``, ``type[2:0]``,
       ``strb[7:0]``, ``addr[47:0]``, ``data[63:0]`` (overflow count in
       ``data[15:0]``). Lane 1 of a core is valid only with lane 0, carries a
       window record only, and has ``full_key`` at 0.
   * - credit to window
     - ``allowance[1:0]`` (0 to 2 records this cycle, combinational from
       registers)
   * - window to credit
     - ``issued[1:0]`` (records issued in the previous cycle, the C4 valid
       bits), ``backlog[8:0]`` (held slots)
   * - window to registers
     - ``dropped[1:0]`` (accesses dropped in the previous cycle), ``backlog``,
       ``overrun``, ``head_valid``, ``busy``
   * - credit to registers (and ATB control in revisions 1 to 6)
     - ``pool_full`` (640 bytes and no record in C4, combinational)
   * - packer input and ATB to ATB control (revision 7)
     - the packet valid bits and lengths at the packer's input, and the ATB
       handshake ``atb_valid``, ``atb_ready``, ``atb_bytes``
   * - compressor to packer (C6)
     - per lane: ``valid``, ``length[4:0]``, ``bytes[151:0]`` (packet byte 0 in
       bits 7:0); ``credit_return[6:0]``, the sum of ``19 - length`` over valid
       lanes
   * - packer to credit
     - ``released[4:0]`` (combinational, bytes of the word leaving the packet
       buffer this cycle)
   * - packer to trace FIFO
     - ``word_valid``, ``word_data[127:0]``, ``word_bytes[3:0]`` (valid bytes
       minus one), from the packer's output register; ``word_ready`` back (FIFO
       not full)
   * - release timer to window
     - ``quarter_tick``
   * - ATB control to window
     - ``sync_request``, ``flush_start`` (pulses); ``flush_done`` back
   * - registers to all
     - ``restart`` (pulse in the first cycle with ``CTRL.ENABLE`` set, after a
       write that takes it from 0 to 1), ``timeout[15:0]``, ``atb_id[6:0]``
   * - register port to registers
     - ``cfg_valid`` (pulse), ``cfg_write``, ``cfg_addr[15:0]``,
       ``cfg_wdata[31:0]``, loaded by the port when it starts an access;
       ``cfg_rdata[31:0]`` back, registered, valid the cycle after
       ``cfg_valid``, 0 for a write

Clocking and clock gating
-------------------------

About 90% of the flip-flops sit in wide data registers and slot state that
need the clock only when traffic or a register write reaches them. Each such
group is clocked through a ``clock_gate`` (``ICGx1_ASAP7_75t_R`` with its test
enable on ``scan_en``). Where the gate stands depends on where its enable comes
from.

.. list-table::
   :header-rows: 1

   * - group
     - enable
     - gate
   * - head, credit pool, release timer, checkpoint queues, flush and sync
       control, register-port crossing, ``CTRL``, ``TIMEOUT``, ``ATB_ID`` and
       the range ``EN`` bits
     - none
     - ungated (about 10% of the flip-flops)
   * - C1 registers, lanes C4 to C8, compressor histories, packer staging
     - valid of the stage before, registered
     - root gate
   * - slot state, 16 slots a group
     - the group written at C2 (from the C1 key) and the groups of head and
       head+1 (from the registered head)
     - root gate
   * - packet buffer words, one gate a word
     - a merged pair in C8 and the word among the seven from the write
       position, registered
     - root gate
   * - value-cache entries, one gate an entry
     - a record in C5 and the entry at the pointer or the one after it, or any
       synchronization packet
     - root gate
   * - range base and limit words, one gate a 32-bit word
     - register write to that word
     - root gate
   * - ``DROPS0``, ``DROPS1``, ``PEAK``
     - a drop, a new peak or a restart
     - root gate
   * - FIFO byte counts, one gate for all 64
     - FIFO write
     - root gate
   * - skid register, one gate an entry
     - a word arriving from the FIFO read or the bypass, from registers
     - root gate
   * - C0 port registers
     - ``accN_valid`` and ``CTRL.ENABLE``
     - leaf gate beside the registers
   * - ATB output register, nine gates (eight of 16 data flip-flops, one for
       ``atb_bytes`` and ``atb_id``)
     - ``atb_ready`` and the skid or an arriving word
     - leaf gates beside the registers
   * - each macro clock pin (``rclk``, ``wclk``)
     - read or write in this cycle
     - leaf gate beside the macro

A root gate stands close to the clock root and drives its own subtree, so the
tree above the gates stays small. Its enable must arrive about 150 to 250 ps
before the registers see the clock, which a registered enable meets easily. An
enable that comes from a port (45% or 40% of the period used outside) or from
the head loop does not, so those gates are leaf gates. The macro clock pins are
balanced with the C3 and C4 registers, because the head loop ends at the macro
address pins and the read data start at them. ``reg_clk`` has its own small
ungated tree.

The gate of a macro clock pin takes the same signal as the macro's enable pin
(``ren_in`` or ``wen_in``). Outside scan shift the clock pin therefore pulses
at the edge that ends a cycle in which the enable pin is high, and at no other
edge.

The unit is idle once ``STATUS.idle`` reads 1, and stays idle while no access
is valid, ``atb_ready`` stays high, ``atb_afvalid`` and ``atb_syncreq`` stay
low, neither reset is asserted and no register is written. In idle every gate
is closed, except that a register read opens the gates of the register port and
of the read data register while the access is in progress. Only the ungated
flip-flops, the tree above the gates and the branches to the leaf gates toggle.

In revisions 1 to 5 one case keeps two gates open in idle. When a window's
head waits at an empty slot and the next slot holds a skip or lost mark, the
slot-state groups of the head and head+1 are clocked every cycle until an
access fills the head slot, the unit restarts or ``rst_n`` is asserted. Their
enable is formed early from the two slot states alone, and ``STATUS.idle``
does not count marks. From revision 4 on, the window gate is open in that
state as well. Revision 6 closes the slot-state gates and leaves the window
gate open ("Revision 6 clock gating").

Idle standard-cell power, with the unit enabled, must be at most 15% of
the full-load standard-cell power, both taken at the same corner and clock,
full load being the activity of the sustained workload run.

Revision 4 clock gating
~~~~~~~~~~~~~~~~~~~~~~~

Revision 4 keeps revision 3's function and moves most of the free-running
flip-flops behind gates, because in revision 3 they and the tree that feeds
them drew 1.38 mW of the 2.27 mW that the unit takes in idle (run P1,
``runs/p1_power_breakdown.rst``).

.. list-table::
   :header-rows: 1

   * - group
     - enable
     - gate
   * - each window's head, keys, C4 lane fields, counters, flush and
       synchronization state, bank buffer and late flags, checkpoint queue
       (180 flip-flops a window, 178 of them free-running in revision 3)
     - activity of the window, registered, and one cycle after it
     - ``u_window_gate``, root gate
   * - ``CTRL.ENABLE``, the restart pulse, ``TIMEOUT``, ``ATB_ID``, the range
       ``EN`` bits
     - ``rst_n`` low, a register write or a restart
     - ``u_control_gate``, root gate

The window's activity is the OR of terms that are all flip-flop outputs: the
core reset, a restart, a valid access in C1, any slot not empty, a full bank
buffer or late register, a drop count not zero, overrun, a pending or requested
synchronization record, a flush starting, counting down or holding its key, a
valid checkpoint entry, a release tick with a newer key to push, and a valid
record in C4. In each state outside these no register under the gate changes,
which ``make rev4-gate-proof`` proves for every state reachable from reset
(``verification.rst``, "Formal proofs on the window").
The gate stays open for one more cycle after the activity ends, so that the
registers that only follow a change (the C4 fields, the lane valids and the
drop counts) take their last value. That needs one new flip-flop on the free
clock a window. No term comes from the head loop or from a port, because the
gate stands among the root gates and sees the clock 150 to 250 ps before the
registers.

The checkpoint keys shift at a tick only when the pushed entry or an entry
already queued is valid. Revision 3 also shifted keys into a queue of invalid
entries. A key is only ever read together with its valid bit, and the valid
bits shift as before, so the release target and every port are unchanged.

A window bank is read once for each record. A held slot that waits at the
same row (for credit, for the slot before it, or behind a synchronization,
late or overflow record) is not read again, since a held slot is never written
and the macro's output still holds its record. A flag a bank, registered at
the end of each cycle, marks that the bank's row stays and its slot stays
held, and it masks the read enable, so only one gate with a registered input
lies in front of the macro's read clock gate. In the RTL run of the workload this removes
5,312 of the 13,430 read pulses of the eight window macros.

What stays on the free clock in revision 4: both reset synchronizers, the
register port's handshake synchronizers and its ``clk``-side start, the release
timer, whose ticks would move if it stopped, the credit pool, the packer and
FIFO pointers, the compressor and ATB control flags, and the new activity
flip-flop of each window.

Revision 6 clock gating
~~~~~~~~~~~~~~~~~~~~~~~

Revision 6 has revision 4's function and closes the slot-state gates of a
parked window, one whose head waits at an empty slot while the next slot holds
a skip or lost mark. One enable of each window changes, and nothing else.

.. list-table::
   :header-rows: 1

   * - enable
     - revisions 4 and 5
     - revision 6
   * - early pass enable of the head's slot-state groups (``pass_possible``)
     - head valid, and the head slot or head+1 not empty, or a forced pass due
     - head valid, and the head slot not empty or a forced pass due

A forced pass is due while the window is overrun with records held, in release
before its target, or in a flush before its target (``force_here``).

Slot head+1 is passed only in a cycle in which the head slot is passed, and an
empty head slot is passed only by a forced pass. The state of head+1 therefore
never decides whether a group must be clocked. The dropped term only opened
the head's two groups in every cycle of a parked window.

The window gate keeps revision 4's enable, in which every slot that is not
empty counts as activity (``slots_occupied``). A parked window therefore still
holds its window gate open, and the 180 flip-flops under that gate are clocked
in every cycle of it, as in revisions 4 and 5. With a parked window and the
rest of the unit idle, all 16 slot-state groups of that window are closed, and
the window gate is the only gate open.

The window term stays as it was, because the window gate stands near the clock
root and its enable must settle by about 900 ps at SS, while the slot states
at the head (``state_here``, a 128-to-1 multiplexer) arrive at 750 to 820 ps
in revision 5's layout. A trial that built the parked-head condition and its
gating logic from 44 spare cells missed the window gate's setup check by 210
ps (``runs/n2_revision6.rst``). A registered form would put a new flip-flop
behind the window gate, where revision 4's window gate proof counts 33, and
would give revision 6's synthesized netlist, the reference of the equivalence
check, a register under another name and clock gate than the spare flip-flop
that carries it. It is not made in this release.

``state_here``, ``state_ahead`` and ``force_here`` are kept as nets in
synthesis, so that the ECO finds them by name. The idle power of a parked
window in revision 6 is measured on the routed netlist by ``make idle-case``
(``verification.rst``, "Parked window on a netlist"). In run N2 both windows
parked draw 2.360 mW, 14.43 % of full load, against 2.709 mW (16.57 %) for
revision 5 and 1.554 mW (9.51 %) for the ordinary idle state of either.

Revision 7 clock gating
~~~~~~~~~~~~~~~~~~~~~~~

Revision 7 keeps revision 6's gates and enables and adds two root gates in
``dtu_atb_control`` for the registers of the flush mark, so that none of them
joins the free clock.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable
   * - ``u_count_gate``
     - stream positions at the packer's input and at ATB (24)
     - reset, a packet at the packer's input, or ``atb_valid`` (a root gate's
       enable comes from no input port)
   * - ``u_flush_gate``
     - flush point, done flags and mark (19)
     - reset, a flush in progress, or ``atb_afvalid`` registered high

Scan
----

Every flip-flop except the three of each reset synchronizer is replaced by its
scan twin after the floorplan. Those six keep their asynchronous clear and stay out of the
chains, because they must assert reset without a clock.

- Eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``. Chain 0 holds the
  ``reg_clk`` flip-flops. Chains 1 to 7 hold the ``clk`` flip-flops, balanced
  to within one flip-flop and ordered by location. No chain mixes clocks, so no
  lockup latch is needed.
- The chains are stitched after the first global placement.
- ``scan_en`` high shifts and opens every clock gate through its test enable.
  It fans out to every scan flip-flop and gate, so it gets a buffer tree.
- ``test_mode`` high takes the reset synchronizers out of the path, so
  ``rst_n`` and ``reg_rst_n`` reach the logic directly. It is 0 in functional
  use.
- No chain ends on a synchronizer's first stage, so ``scan_out`` never carries
  the unsettled output of a flip-flop that samples another domain.
- Shift runs at 10 ns on both clocks (mode ``shift``).
- The macro read and write enables are not masked by ``scan_en``, so a shift
  can write the window and FIFO macros. Their contents do not matter after
  scan, because the reset of ``clk`` that must follow empties every slot state
  and FIFO pointer.

Timing budget
-------------

Setup at SS, 0.63 V, 100 C, for a path from one SDFHx1 to another. The
uncertainty is 3% of the period and the derate 5% on cells and nets.

.. list-table::
   :header-rows: 1

   * - item
     - revision 1
     - revision 2
   * - period
     - 925.9 ps
     - 888.9 ps
   * - setup uncertainty
     - 27.8 ps
     - 26.7 ps
   * - derate on a full path
     - about 46 ps
     - about 44 ps
   * - clock-to-Q (SDFHx1)
     - 116 ps
     - 116 ps
   * - setup (SDFHx1)
     - about 36 ps
     - about 36 ps
   * - left for logic and wires
     - about 700 ps
     - about 666 ps

The macros have a typical timing view only, so their arcs carry a 10% derate
and every figure that uses them is an estimate. Read data leave 218 ps after
``rclk`` (240 ps derated) and are registered in C4 beside the pins. Address,
data and enables must arrive 50 ps (55 ps derated) before the macro clock, so
the head loop from the C3 registers to the macro address pins has about 681 ps
in revision 1 and 647 ps in revision 2, against an estimate of 550 ps. The
macros also want 50 ps of hold at every corner, which needs about two hold
buffers on each directly driven macro input. Hold uses an uncertainty of 8 ps
and is met at SS and FF.

.. list-table:: Port budgets (``func``)
   :header-rows: 1

   * - ports
     - outside the block
     - inside, revision 1
     - inside, revision 2
     - first or last element
   * - ``accN_*``
     - 45% input delay
     - 509 ps
     - 489 ps
     - C0 flip-flop; ``accN_valid`` also enables the C0 leaf gate (about 360
       ps left after the port buffer, gate setup, uncertainty and derate)
   * - ``atb_valid``, ``atb_data``, ``atb_bytes``, ``atb_id``,
       ``atb_afready``
     - 40% output delay
     - 556 ps
     - 533 ps
     - output flip-flop straight to the port
   * - ``atb_ready``, ``atb_afvalid``, ``atb_syncreq``
     - 40% input delay
     - 556 ps
     - 533 ps
     - ``atb_ready`` into the skid control and the output leaf gate, the others
       into port flip-flops
   * - ``reg_*``
     - 50% of 10 ns
     - 5 ns
     - 5 ns
     - ``reg_clk`` flip-flops; ``reg_addr`` and ``reg_wdata`` are held and
       taken in ``clk`` only after the synchronized request

Vt mix
------

Flip-flops, clock gates and the clock tree are RVT. Logic starts in RVT and
moves to LVT or SLVT only where a path needs it. SLVT must stay at or below 35%
of the standard cells, counted by instance. We aim to leave revision 1 at 25%
or less, so that the timing ECO of revision 2 has room for swaps under the cap.

Floorplan
---------

The outline is sized from the cell estimate so that cells and macros fill 53%
of the core, with a width to height ratio of 1.5.

.. list-table::
   :header-rows: 1

   * - item
     - count
     - area
   * - scan flip-flops (SDFHx1, 0.3645 um2)
     - 12,150
     - 4,429 um2
   * - other cells (about 0.1 um2)
     - 42,350
     - 4,235 um2
   * - ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 8
     - 2,247 um2
   * - ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - 2
     - 468 um2
   * - total
     -
     - 11,379 um2

11,379 um2 at 53% is 21,470 um2, which at 1.5:1 gives a core of about 180 x
120 um. The hold buffers at the macro inputs (about 2,900 cells) bring the
utilization to about 54%. The core is rebuilt from the first synthesis count
by the same rule. The placement rules, pin spans and the positions they give
at this outline are in ``floorplan.rst``.

Synthesis of the current RTL (``make synth``) counts 67,259 standard cells,
13,615 of them flip-flops, against 54,500 and 12,150 in the estimate. The
packer with its 40-word packet buffer (28,866 cells, 5,892 flip-flops) takes
most of the difference. Each core's window is about 7,300 to 7,600 cells, with
1,229 flip-flops, 28 clock gates and its four macros. The layout scripts size
the core from the synthesized netlist by the rule above, so the outline grows
with the count.

- Data flows west to east. The access ports are on the west edge (core 0 on
  the north half, core 1 on the south half), ATB on the east edge, and the
  register port, clocks, resets and scan on the south edge.
- Core 0's four window macros stand in a row along the north edge and core 1's
  along the south edge, flush with the core edge so that no narrow rows are
  left. In each row the even bank and the odd bank are split by a gap of 28 um
  that holds the core's slot state, C4 registers and head. The two macros of a
  bank stand back to back. The inner one faces the gap and the outer one faces
  open rows outside the window row, so the row spans about 0.20 to 0.54 of the
  width.
- Orientation is R0 or MY only. The ``fakeregfile`` pins are all on its west
  edge in R0, so MY is used wherever the pins must face east.
- No row beside a macro is narrower than 14 um, because such rows get no tap
  cells. There are no channels between macros for that reason, and the macro
  pins face areas with room for hold buffers.
- The compressor fills the middle band east of the ingress (lanes 0 and 1
  north, 2 and 3 south). The packer, packet buffer and FIFO macros sit in the
  east third, with the skid and ATB output registers between the FIFO macros
  and the east edge.
- The macros block M1 to M4. M5 and M7 run north to south, so over a macro only
  M6 runs west to east (525 tracks over 33.6 um). The west-to-east buses
  therefore cross in the middle band on M4 and M6, and each gap exchanges its
  buses with the middle band through its open south (or north) side. Global
  route must show the middle band and the gaps free of overflow.
- Signals route on M1 to M7. M8 and M9 carry power only.

Power grid and static IR drop
-----------------------------

The grid runs from the M1 and M2 rails of every row to M5 straps, and from M5
through stacked vias to an M8 and M9 mesh. Straps on M6 and M7 are kept
narrow, because M6 is the only west-to-east signal layer over the macros, and
the stacks carry the current past them. Over each macro the M5 straps land on
the macro's M4 supply pins. The ``VDD`` and ``VSS`` pins of
the block are the M9 straps over their whole length.

Static IR drop must stay within 3% of the supply on each rail, which sign-off
takes at the typical corner (0.7 V), so 21 mV for ``VDD`` and 21 mV for
``VSS``. Sign-off adds 2.5 mW for each ``fakeregfile_128x64`` and 1.2 mW for
each ``fakeregfile_64x64`` on top of the macros' Liberty power, which is
1.345 pJ on each edge of each clock pin. A 128x64 macro read and written every
cycle at 1.125 GHz therefore draws 2 pins x 2 edges x 1.345 pJ x 1.125 GHz =
6.05 mW plus 2.5 mW, 8.6 mW in all (7.3 mW for a 64x64 macro). We size the
straps and stacks over every macro for 8.6 mW, 12.3 mA a rail at 0.7 V.

.. list-table:: Drop over a 128x64 macro at 12.3 mA, one rail
   :header-rows: 1

   * - element
     - sizing
     - current
     - drop
   * - M9 strap
     - 1.0 um, one strap a net every 5.4 um, block pin
     - fed along its length
     - 0
   * - V8 at the M8 and M9 crossings
     - at least 4 cuts a crossing, 6 crossings a net over the macro
     - 2.1 mA a crossing
     - 3.2 mV
   * - M8 strap
     - 1.0 um, one strap a net every 5.4 um, at most 4.2 um to a stack
     - 2.1 mA
     - 1.7 mV
   * - V7, V6 and V5 stack
     - at least 8 cuts a level, 18 stacks a net over the macro
     - 0.7 mA a stack
     - 2.4 mV
   * - M5 strap
     - 0.504 um, three straps a net over the macro, fed every 5.4 um
     - 4.1 mA a strap
     - 0.4 mV
   * - V4 to the macro pins
     - at least 2 cuts at each of 135 crossings
     - 0.09 mA a crossing
     - 0.5 mV
   * - total
     -
     -
     - about 8.2 mV

The resistances are taken from the platform's RC table (M5 0.46 ohm a square,
V4 and V5 11.8 ohm a cut, V6 and V7 8.2 ohm, V8 6.3 ohm), with M8 and M9 taken
as no better than M7 (0.4 ohm a square). The 13 mV left over the macros covers
the standard-cell current in the same mesh. Over standard cells the M5 straps
are 0.12 um wide, one pair every 2.16 um, so the M1 rails carry current at most
1.1 um. The figure that counts is sign-off's ``ir`` on both revisions, with the
workload's activity. Note that the 3% is the block's own share; the chip's drop
down to the M9 pins adds to it.

Revisions
---------

Revision 1 is signed off at 925.9 ps. Revision 2 runs at 888.9 ps with the same
function, and is derived from the routed revision 1 database by timing ECO
rounds, never by a new synthesis or placement.

- Frozen: pins, macros and their placement, the power grid, the clock gates and
  the structure of the clock tree.
- Allowed: Vt swaps, resizing, buffering and moves of standard cells, with
  incremental legalization and routing.
- At most 3% of the instances may be added or moved across all rounds,
  counted against the standard-cell instances of the routed revision 1
  database (fill and tap cells are not counted).
- The SLVT cap of 35% and the idle limit of 15% still hold after the last
  round.
- Every round records its WNS, TNS, worst hold slack and the instances it
  touched (added, moved, resized or swapped).

Revision 2 has about 34 ps less per stage than revision 1 (700 to 666 ps of
logic). The first round swaps cells to a faster threshold flavour of the same
footprint and nothing else, so no cell moves and no wire changes. A later
round that needs buffering or resizing must legalize and route incrementally
and stay within the 3% above. The ECO scripts are kept beside the revision 1 flow, so that make
rebuilds revision 1 unchanged and then derives revision 2 from it. Revision 2
has its own sign-off configuration with the same limits, its own clock and a
record of what is frozen.

Revision 3 is revision 2 with the resynchronization rule of "Overrun and
resynchronization", at 888.9 ps. It is derived from the routed revision 2
database, after its timing round, by a functional ECO and then timing ECO
rounds, never by a new synthesis or placement of the design.

- Frozen: ports, pins and their order, the outline, macros, the power grid,
  the clock gates and the clock tree. The wires of the supply layers M8 and M9
  are held as drawn, and the lower grid is held by the grid and drop checks,
  since the router moves signal wires on M1 to M7 beside the patch.
- Allowed: new cells in free sites beside the logic they join, the incremental
  routing of the nets whose pins change, and the timing rounds of revision 2.
- At most 1% of revision 2's instances may be added, removed or moved across
  all rounds, counted against its placed standard cells.
- The SLVT cap of 35% and the idle limit of 15% still hold.
- Every round records its WNS, TNS, worst hold slack, the cells added,
  removed, moved and resized, and the nets rerouted.

The fix uses the existing ``last_key`` registers of both windows, because a new
register would be a new sink of the frozen clock tree. Its logic lies on the
one-cycle head advance, which is extracted anew after the incremental route,
and every timing round, SPEF and hand-off view of revision 3 comes from revision
3's own extraction.

Revision 4 has revision 3's function at 888.9 ps and draws less power. It is
synthesized from its own RTL and laid out anew, and it replaces revision 3 in
the chip without a floorplan change.

- Kept from revision 3: the ports and registers as ``interface.rst`` states
  them, the cycle behaviour at every port, the outline, the pins with their
  shapes and order, the macro places and the power grid's script.
- Changed: clock gates over the window registers and the control registers,
  one macro read a record ("Revision 4 clock gating"), the scan order and the
  clock tree (``floorplan.rst``, "Revision 4").
- Limits: every mission limit as for revision 3, met from placement on without
  a timing ECO, with idle power at most 10 % of full load, sign-off's full-load
  power at most 65.0 mW and a mean clock insertion delay at SS of at most
  300 ps.

Revision 7 has revision 6's function with three repairs: the flush point and
mark of "Flush", the acknowledge of a register request raised while
``reg_ack`` is still high (``interface.rst``, "Register handshake"), and the
newest held key, which is dropped once the head has passed it ("Release"). It
is synthesized from its own RTL and laid out anew at 888.9 ps with revision
5's spare cells, under revision 4's limits, and the same layout is signed off
at 925.9 ps as the 1.08 GHz part. It replaces revision 6, and revision 1 at
925.9 ps, without a floorplan change. Its reset synchronizers build the test
bypass from two kept legs, so that synthesis cannot map it as a multiplexer
with a consensus term, which left a path from the raw reset around the
synchronizer that held ``test_mode`` low does not block. Revisions 1 to 6
complete a flush only
once the whole unit is empty, never fall ``reg_ack`` for a request raised in
the cycles before the requester side sees the acknowledge go, and keep the
newest held key valid after the head has passed it.

Erratum of revisions 1 and 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revisions 1 and 2 resynchronize to the key after the last access that reached
C2, in arrival order, and take the newer of two accesses in one cycle by their
own distance. When the last access before the jump is a straggler behind the
head, the head moves back. The keys that the core sends on are then too far
ahead of the new head, so the window overruns once more and more accesses
drop before the next jump. Where those keys are 512 or more ahead of the new
head they look late, and about every second access drops until the keys come
round.

At ATB the defect shows as a second overflow record of the core shortly after
a record with a full key (the first record after a resynchronization), or as
late records whose keys lie ahead of the full key just sent. Software that sees
either can tell that accesses were lost, but not which ones. With release off
(``TIMEOUT`` = 0), records held behind the moved head can also wait until the
keys come round: in the model case ``resync_before_straggler`` ten records a
core had not left when the bench ended the case.

Model checking
--------------

Ordering is the main job of the block, so the window protocol is
model-checked in Murphi ahead of its RTL: one model of the messages (keys in any
order, head, release, late and overflow records, flush, and the register
handshake with either side reset alone) and one of the C1 to C4 pipeline cycle
by cycle. The models, what they leave out, their results and the decisions they
forced are in ``model_checking.rst``.

RTL freeze
----------

The RTL is frozen at commit 8feeedb. Every later change to ``rtl/`` names, in
its commit, the report, review finding or failing test that calls for it.

Known weaknesses
----------------

- Revision 3 follows the newest key seen only in steps of at most 511 keys.
  A core whose keys restart at a value 1 to 512 behind the newest key seen
  (a core reset alone, with the unit left enabled) leaves it in place until
  its keys pass it, and an overrun in that time jumps ahead of the stream.
  This follows from the rule, and no run has sent it. Enable and ``rst_n`` of
  the unit reload it with the first access, which the reset and restart checks
  of ``+test=resync_rule`` cover.
- The same 10-bit distance makes a straggler more than 511 keys behind the
  newest key seen look ahead of it. After a stream has run more than 512 keys
  on during an overrun, such a straggler replaces the newest key, and in a
  reference-model run the jump that followed cost 20 more drops and 20 late
  records. It needs a straggler older than any core's reordering distance.
- A late access in every cycle while records are held refills the late
  register in each turn of the window, so late and window records alternate
  and the overflow record of the late register's drops waits until the late
  accesses stop. The model case ``steady_drops`` ends 400 such cycles with one
  overflow record of 200. The count saturates at 65,535.
- In revisions 1 to 5, a window whose head waits at an empty slot with a skip
  or lost mark in the next slot keeps two slot-state gates open in idle (see
  "Clocking and clock gating"). Idle power then rises by those groups' clock
  power until an access fills the slot. From revision 4 on the same state
  also holds the window gate open, since a mark makes a slot occupied, so the
  window's 178 formerly free-running registers are clocked there as in
  revision 3. On the routed netlists of revisions 4 and 5 this raises idle
  power over the 10 % limit (``verification.rst``, "Parked window on a
  netlist"). None of the twelve bench runs reads ``STATUS`` in that state.
  Revisions 6 and 7 close the slot-state gates only. Their window gate stays
  open in the parked state, because the window gate's enable cannot take the
  parked-head condition in time at the clock root ("Revision 6 clock
  gating"). ``make idle-case`` measures what the open window gate costs on
  their routed netlists.
- Two terms of revision 4's window gate enable, a full late register and a
  pending synchronization record, are needed only when such a record waits for
  credit in an otherwise empty window. No bench run builds that state, so
  removing either term fails no run. The formal proof of the window gate
  fails four cycles after reset without either term (``verification.rst``,
  "Formal proofs on the window"), but no simulation shows it.
- A buffered record whose key the head has passed is sent as a late record,
  although it can only repeat a key whose slot was taken. Dropping and
  counting it would describe the stream better.
- The message model lets a window record go beside a late or overflow record
  in the second lane of the same cycle (``SHARE_CYCLE``), where the design
  gives the held record the next cycle. Both keep steady drops from starving
  the window, but the message model does not check the design's order. The
  reference model and the model case ``steady_drops`` do.
- The reference model has no credit pool, flush or restart, and its release
  timer does not tick in the design's phase. Its bench cases therefore run with
  ``TIMEOUT = 0`` and with traffic light enough that credit never holds the
  head back, and release and flush rest on the testbench's own checks.
- The wait bound of a released record (see "Latency") counts the bytes of one
  release. Where ATB cannot drain a release within a quarter of ``TIMEOUT`` the
  rest adds to the next one. The out-of-order run writes up to about 670 bytes
  of records in a quarter against 512 bytes of drain, and its bound holds
  because it takes every packet at its longest.
