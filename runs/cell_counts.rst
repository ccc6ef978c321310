Cell counts and the phase-table size
====================================

``NUM_SEGMENTS`` sets the size of the phase table, and with it most of the
bank. It is chosen so that the placed bank, with scan flops and hold repair,
comes nearest 20,000 cells. Cells are counted without taps, and include the
eight SRAMs, the port buffers, the ``scan_en`` tree and the repair buffers.

First synthesis
---------------

At 64 segments the first synthesis of ``rdr_bank`` (slow corner, three Vt
flavours, registers kept as written) gave 15,138 cells and 9,019 registers.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - registers
   * - ``rdr_phase_table``
     - 12,666
     - 8,256 (8,192 entry bits, 64 read bits)
   * - rest of the bank, with the eight SRAMs
     - 2,472
     - 763
   * - bank
     - 15,138
     - 9,019

The phase table takes about 198 cells a segment at synthesis. Each segment
adds 128 flops and one clock gate for each of its two versions.

Placed counts
-------------

The flow was run to detailed placement at three sizes, with the same scripts
and outline (159.732 x 159.840 um). Runs with identical inputs give identical
counts, but a change of size moves the repair by up to 200 cells either way.

.. list-table::
   :header-rows: 1

   * - segments
     - synthesized
     - placed
     - flops
     - hold estimate
     - estimated total
   * - 62
     - 14,516
     - 17,535
     - 8,763
     - 2,418
     - 19,953
   * - 63
     - 14,713
     - 17,461
     - 8,891
     - 2,453
     - 19,914
   * - 64
     - 15,132
     - 18,246
     - 9,019
     - 2,488
     - 20,734

Hold repair estimate
--------------------

Hold repair is known only after the clock tree, so the figures above are
estimates. Shift paths are taken at the plan's figure of 800 buffers for every
2,900 flops (the design review, DR-6), that is 0.276 a flop. The SRAM inputs
are taken at none: after placement, with ideal clocks, the worst hold slack
of the 848 SRAM input pins at the fast corner is +40 ps, because every input
reaches its pin through a write or clear multiplexer or a hash tree, and the
SRAM clock scheduled 40 ps early adds to that margin. Port inputs (20 ps
minimum arrival) showed at least +9 ps.

Choice
------

``NUM_SEGMENTS`` is 62. Its estimate of 19,953 cells is 47 under 20,000, and
63 comes out 86 under. The two lie within the repair's spread of each other,
and the two parts of hold repair that the estimate leaves at zero can only add
cells, which favours the smaller table. At 62 the final outline gave 17,472
placed cells, so 19,890 with the estimate. The plan expected a figure in the
low fifties at 270 cells a segment; the phase table as written needs about
200 before repair.
