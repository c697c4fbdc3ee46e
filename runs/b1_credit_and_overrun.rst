B1: credit pool, burst peak and overrun
=======================================

The first bench run against the whole RTL passed six of twelve runs.

- The credit pool went negative in five runs (``dtu_credit`` assertion, for
  example ``overrun`` at 1,211 ns, -38 bytes). Records issued in cycle t
  reached the C4 lanes in t+2, and the allowance only took off what was
  already in C4, so two allowances in a row spent the same credit. The window
  now reports its issued count one cycle after issue, and the pool is charged
  from it.
- The workload's window peaked at 252 slots against 248. The C6 refund goes
  through a register and the packer's release was registered too, which held
  about 68 bytes of pool for an extra cycle at the burst rate. We rewrote
  ``model/burst_model.py`` to follow the RTL register by register; it then
  matched the RTL's pool, charge, refund and backlogs in every cycle of the
  burst. Releasing in the leaving cycle alone was not enough without missing
  timing on the refund path, so the packet buffer and pool grew from 32 words
  and 512 bytes to 40 words and 640 bytes.
- After a 1,000-cycle ATB stall the ``overrun`` run lost 801 accesses a core.
  Every drop made an overflow record that took the issue slot ahead of the
  held records, and the head then stayed at a key that looked 102 keys ahead.
  An overrun window now drops every access, passes empty slots while records
  are held, holds its overflow record back, and resynchronizes to the key
  after the newest one seen.

.. list-table::
   :header-rows: 1

   * - figure (bench)
     - before
     - after
   * - runs passing
     - 6 of 12
     - 12 of 12
   * - ``window_peak_slots``
     - 252
     - 240
   * - ``drain_bytes_per_cycle``
     - 16.00
     - 16.00
   * - ``burst_overflow_records``
     - 0
     - 0
   * - synthesis cells
     - 61,841
     - 66,134

The Murphi and reference models later showed a livelock that the bench had
not: with a drop or a late access in every cycle, overflow or late records
took every issue slot. A late or overflow record now yields to a held record
at the head in the next cycle.

The mutant check then caught 22 of 30. New directed tests (disabled ranges,
unaligned register addresses, short and zero timeouts, single lost slots,
sync before overflow, flush completion, long stalls) brought it to 26 of 30
and 20 of 20 in control logic. The four survivors change no port behaviour:
a bit of a distance that the compare ignores, a clock-gate test enable and a
write-gate enable that only cost power, and a redundant pass condition.
