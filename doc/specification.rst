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

``rst_n`` and ``reg_rst_n`` are active low and asserted asynchronously at the
pin. Each passes through its own ``reset_synchronizer`` (three stages) and is
synchronous inside its domain. ``test_mode`` takes the synchronizer out of the
path so that scan controls the reset. Data registers have no reset.

A reset of ``clk`` alone (``rst_n`` low, ``reg_rst_n`` high):

- clears every control register of the core domain. ``CTRL.ENABLE`` returns to
  0, range enables return to 0, the timeout and ATB ID return to their reset
  values, and the drop counters clear.
- clears the window state (slot states, bank buffers, late registers, heads),
  the compressor histories, the credit pool (to full), the packet buffer, the
  trace FIFO pointers and the ATB output stage. ``atb_valid`` and
  ``atb_afready`` are low during reset and in the first cycle after it.
- holds the clock-side half of the register handshake in reset, so a register
  request waits, unacknowledged, until the reset ends and is then carried out.
- Accesses are not accepted during reset, nor after it until software sets
  ``CTRL.ENABLE``.

A reset of ``reg_clk`` alone (``reg_rst_n`` low, ``rst_n`` high) clears the
requester side of the register handshake. ``reg_ack`` is low during reset. A
request that the core domain had already carried out stays carried out, and
its acknowledge is discarded. The core-domain registers keep their values, and
tracing goes on.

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
     - packet buffer (32 words of 16 bytes in flip-flops)
   * - C10
     - trace FIFO
     - one word a cycle into the FIFO macros, or past them to the output stage
   * - C11
     - ATB
     - output register drives the beat

An in-order access into an empty window must reach ATB (the beat carrying its
last byte) within 14 cycles of its valid cycle. The design target is 12 for a
lone access and 13 for a trickle.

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
- 256 to 511: too far ahead. The access is dropped and counted, and the core's
  window becomes overrun.
- 512 to 1023 (1 to 512 behind the head): late. A traced late access goes to
  the core's one-record late register, or is dropped and counted if that is
  full. A filtered late access is ignored. While the window is overrun no key
  is late, and such an access is dropped and counted as too far ahead.

Classification uses the head as it stands in C2, not as it stood when the
access entered C1.

Bank write port (C2)
~~~~~~~~~~~~~~~~~~~~

Each bank writes one record a cycle. Each bank has a one-record buffer, which
has priority on the write port, so the older record is written first.
Incoming in-window records of a bank are taken in port order (pipe 0 first):

- buffer empty: the first writes, the second waits in the buffer.
- buffer full: the buffer writes, the first incoming record takes the buffer,
  and the second is dropped and counted.

A record that finds its slot not empty when it is written (from the port or
from the buffer) is dropped and counted, and the slot keeps its first record.
So an access whose key repeats one still in the window is dropped. A record
whose key has been passed by the head while it waited in the buffer is
treated as late. A slot is marked held in the same cycle as its SRAM write,
and never earlier, because a read of a slot during its write returns old data.

Head (C3)
~~~~~~~~~

The head is the next key that the core's in-order stream expects. It is
undefined after reset and after ``CTRL.ENABLE`` rises, and takes the key of
the first access of the core that reaches C2 (traced or not). Each cycle the
head looks at the slots at head and head+1, which lie in different banks, and
passes up to two:

- held: emitted as a record, if the core has credit for it.
- skip or lost: passed without emitting.
- empty: the head waits, except in release (see below), where an empty slot
  is passed as lost.
- A slot being written in this cycle, or held in the bank buffer, counts as
  held-to-be and is never passed as empty.

Slot head+1 is passed only if slot head is passed in the same cycle. Passing
sets a slot back to empty. Records leave in lanes, older first: core 0 in
lanes 0 and 1, core 1 in lanes 2 and 3. The first record emitted after a
passed lost slot, or after a slot passed empty in release, carries its full
key.

Release
~~~~~~~

A shared timer gives a tick every quarter of ``TIMEOUT`` cycles. At each tick
each core pushes the newest key written into its window (the written key
furthest ahead of the head, or nothing if none is held) into a four-entry
checkpoint queue, which shifts. The entry pushed three ticks earlier is the
release target. While it is valid and the head has not passed it, the head is
in release and passes empty slots as lost. So every record leaves within
``TIMEOUT`` cycles of its write, credit permitting, however many gaps lie ahead
of it, and release never passes a key that has not been written. ``TIMEOUT = 0``
disables release.

Late register, overflow and synchronization records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The head issues, in each cycle and per core, one of the following, in this
priority: a synchronization record, the late record, an overflow record, or up
to two window records. The first three go in the core's first lane. Each uses
credit as a record does.

- The late record carries its full key.
- An overflow record carries the number of accesses of the core dropped since
  the last overflow record (16 bits, saturating). It is issued in the first
  cycle with credit after a drop.
- A synchronization record is issued for each core after ``atb_syncreq`` and
  after ``CTRL.ENABLE`` rises. It resets the core's compressor history when it
  passes C5.

Overrun and resynchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A too-far-ahead drop makes the window overrun. When an overrun head reaches an
empty slot with no slot held or being written in the core's window, it moves to
the key after the newest key seen at C2 (the key of the last access that
reached C2), and overrun clears. The first record after that carries its full
key.

Flush
~~~~~

When ``atb_afvalid`` rises, each core latches as its flush target the newest
key written by an access accepted at C0 up to that cycle (the latch is taken
once those accesses have passed C2). The head then passes empty slots as lost
up to the target, as in release. ``atb_afready`` is asserted for one cycle once
both heads have passed their targets, the late registers and bank buffers are
empty, and every record accepted before the request has left on ATB. A new
flush starts only after ``atb_afvalid`` has been seen low.

Credit
------

The credit pool counts bytes between C3 and the packet buffer, 512 bytes when
empty (the packet buffer's size). C3 charges every issued record 19 bytes (the
longest packet). C6 returns the difference between 19 and the packet's length.
The packet buffer returns the bytes of each word that leaves it. Each cycle the
pool, as registered, is shared between the cores: with ``n = min(4, pool / 19)``
records allowed, each core may issue two when ``n`` is 4, one each when ``n`` is
2, and the core with the larger backlog (held slots) gets the odd one when ``n``
is 3 or 1 (core 0 on a tie). A separate count of free FIFO words stops the
packet buffer only while ATB stalls.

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
replacement pointer. A synchronization packet sets the previous address and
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

A decoder that applies packets in stream order rebuilds every record. The
hardware meets this for the two lanes of a core in one cycle: lane 1 never
matches the entry that lane 0 replaces, a lane 1 value equal to lane 0's is
sent as the index lane 0 wrote, and a lane 1 miss is written one entry after
lane 0's.

Packet buffer and trace FIFO
----------------------------

The packer writes the packet stream, with byte enables, into a packet buffer of
32 words of 16 bytes. A word leaves the packet buffer when it is full, or when
it already held bytes at the start of the previous cycle, so no byte waits
more than one cycle for a partial word. A word that leaves
partly filled carries its byte count, and the stream resumes at the next word.
One word a cycle enters the trace FIFO (two ``ram_64x64`` macros, 64 words),
or goes past it to the output stage when the FIFO is empty. A byte count of four
bits a word is kept in flip-flops beside the FIFO and drives ``atb_bytes``.
A two-word skid register between the FIFO read and the output register lets a
read be issued before ``atb_ready`` is known. A read is issued only when the
skid has room for every read in flight.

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
       ``data[15:0]``); lane 1 of a core is valid only with lane 0
   * - credit to window
     - ``allowance[1:0]`` (0 to 2 records this cycle)
   * - window to credit
     - ``issued[1:0]`` (combinational, records issued this cycle),
       ``backlog[8:0]`` (held slots)
   * - compressor to packer (C6)
     - per lane: ``valid``, ``length[4:0]``, ``bytes[151:0]`` (packet byte 0 in
       bits 7:0); ``credit_return[6:0]``, the sum of ``19 - length`` over valid
       lanes
   * - packer to credit
     - ``released[4:0]`` (bytes of the word leaving this cycle)
   * - packer to trace FIFO
     - ``word_valid``, ``word_data[127:0]``, ``word_bytes[3:0]`` (valid bytes
       minus one); ``word_ready`` back (combinational, from registers)
   * - release timer to window
     - ``quarter_tick``
   * - ATB control to window
     - ``sync_request``, ``flush_start`` (pulses); ``flush_done`` back
   * - registers to all
     - ``restart`` (pulse in the cycle after ``CTRL.ENABLE`` rises),
       ``timeout[15:0]``, ``atb_id[6:0]``
   * - register port to registers
     - ``cfg_valid`` (pulse), ``cfg_write``, ``cfg_addr[15:0]``,
       ``cfg_wdata[31:0]``; ``cfg_rdata[31:0]`` back, registered, valid the
       cycle after ``cfg_valid``
