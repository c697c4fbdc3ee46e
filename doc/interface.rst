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

Registers
---------

Addresses are byte addresses of 32-bit registers. An address not listed reads 0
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
     - accesses are accepted at C0 only while set; a rise clears the window
       state and queues a synchronization packet for each core
   * - 0x0004
     - ``STATUS``
     - 0 enabled, 1 flush in progress, 2 core 0 overrun, 3 core 1 overrun,
       4 core 0 head valid, 5 core 1 head valid, 6 idle (nothing held, credit
       pool full, FIFO and output stage empty)
     - ro
     - 0x40
     -
   * - 0x0008
     - ``TIMEOUT``
     - 15:0
     - rw
     - 1024
     - release timeout in ``clk`` cycles; 0 disables release. The quarter tick
       comes every ``TIMEOUT[15:2]`` cycles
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
     - accesses of core 0 dropped since reset or enable, saturating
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
     - highest number of held slots of each core's window since reset or
       enable
   * - 0x0100 + 16n
     - ``RANGEn_BASE_LO``
     - 31:0
     - rw
     - none
     - base address bits 31:0 of range n (n = 0 to 7)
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
