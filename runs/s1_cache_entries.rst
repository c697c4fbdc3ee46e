S1: value-cache size against the cell count
===========================================

``VALUE_CACHE_ENTRIES`` moves the area most, and 4 to 12 entries are
accepted. We synthesized the full design at SS with each value and took the
one nearest 50,000 cells (``make synth VALUE_CACHE_ENTRIES=N``, counts from
``scripts/cell_counts.py``).

.. list-table::
   :header-rows: 1

   * - RTL
     - entries
     - cells
     - flip-flops
   * - first synthesis, 32-word packet buffer
     - 8
     - 63,705
     - 12,595
   * - 40-word packet buffer
     - 4
     - 62,447
     - 13,101
   * - 40-word packet buffer
     - 8
     - 66,124
     - 13,615
   * - 40-word packet buffer
     - 12
     - 67,884
     - 14,129
   * - with the overrun fix
     - 8
     - 67,259
     - 13,615
   * - frozen RTL (commit 8feeedb)
     - 4
     - 62,743
     - 13,103

Four entries come nearest, so the RTL's default is 4. The count stays about
25 % over 50,000 with the parameter set. The packer and its 40-word packet
buffer (26,888 cells) and the two windows (7,400 cells each) are larger than
the plan's estimates. About 11,000 cells are inverters, because the only scan
flip-flop of the kit has an inverted output and synthesis keeps register
polarity, and about 13,500 are two-way multiplexers. Nothing was padded or
cut.

With four entries more data leaves as literals. The bench's figures did not
move (burst peak 240 slots, drain 16 bytes a cycle, latency 13 cycles), but
the random runs drop more under load (seed 1, phase 1: 305 accesses against
159 with eight entries), and one release in ``out_of_order`` takes 49 cycles
to drain, so that run's wait limit was set from the drain of about 60 records
at 16 bytes a cycle.
