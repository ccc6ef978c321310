Top equivalence with the RTL
============================

The sign-off rtl check of the top proves 13,876 of its 13,887 compare points
and leaves 11 to 64 random runs of 20,000 cycles, which find no difference.
The eleven are the registers of the symbol hash (``u_hash.inst_bank[2:0]``
and ``u_hash.inst_bucket[7:0]``). Each is the parity of the symbol bits that
one row of ``SYMBOL_ROWS`` selects, 28 to 36 bits a row. The check passes
with a note:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 365 s
           note: not a full proof: 11 of 13887 compare points rest on 20000 random cycles (u_hash.inst_bank[0], u_hash.inst_bank[1], u_hash.inst_bank[2] and 8 more)

Cause
-----

The check compares the netlist of the final layout (``files.def``) with the
RTL. To judge a synthesis setting without a layout, each synthesized netlist
was written to an unplaced DEF by the layout tool and put at that path in a
build folder of its own, and the check was run alone::

   make synth-top TOP_THREADS=4
   signoff run signoff/rdr.toml --only rtl --out build/equiv_dev/rtl_base -j 4

The routed top and the unplaced DEF of the synthesized netlist that it was
built from leave the same eleven points, so the cause lies in synthesis. The
netlist builds the eleven hash trees as one network, in which 106 of the 175
gates serve two rows or more and three-input XORs are full adders (FAx1).
The RTL reads as eleven separate trees, each balanced over the bit order.
No inner node of a netlist tree then equals one of the RTL, and the check's
solver reaches its conflict limit (3,000) on each point. The permission hash
is built the same way, but its rows take only 10 to 13 bits, and all its
registers are proved.

Attempts
--------

Three settings were tried, each with a synthesis and the rtl check alone.
The slack is the worst slack of the synthesis timing report at an ideal
clock, with the synthesis estimate of the layout in parentheses.

.. list-table::
   :header-rows: 1

   * - setting
     - points proved
     - on random cycles
     - worst slack (ps)
     - cells
     - out folder
   * - base settings
     - 13,876
     - 11
     - 129.5 (6)
     - 8,534
     - ``build/equiv_dev/rtl_base``
   * - base settings, routed top
     - 13,876
     - 11
     -
     -
     - ``build/equiv_dev/rtl_routed``
   * - rewrites that are hardest to prove left out (the synthesis
       script's own option)
     - 13,877
     - 10
     - 140.0 (13)
     - 8,574
     - ``build/equiv_dev/rtl_provable``
   * - ``rdr_hash`` kept as its own level (``TOP_KEEP``)
     - 13,876
     - 11
     - 112.9 (1)
     - 8,539
     - ``build/equiv_dev/rtl_keep_hash``
   * - full adder barred at the top (``FAx1_ASAP7*`` among the barred
       cells of synthesis)
     - 13,876
     - 11
     - 144.9 (15)
     - 8,600
     - ``build/equiv_dev/rtl_no_full_adder``

Leaving out the hardest rewrites proves ``u_hash.inst_bank[0]``, the
shortest row at 28 bits, but the trees still share 122 of their 225 gates.
Keeping ``rdr_hash`` puts a border only at the hash registers, so the
trees inside are built as before, and the slack falls by about 17 ps.
Without the full adder the trees are built of two-input XORs alone, which
still share 106 of their 227 gates. No setting closes the proof, and the
base settings stay as they are.

Equivalence checker
-------------------

The equivalence checker proves the base netlist equal to the RTL with scan
held off: all 2,526 of its compare points, among them the 132 outputs and
the 2,376 bank inputs, which the hash registers reach through the spine. It
took 2 s with the synthesis stages as hints and 1 s without them.
The equivalence script in ``tools/`` refuses this netlist as it stands,
because the netlist keeps the ``scan_out`` port that the script takes off
the reference only. The job was therefore written by hand as the script
writes it, with ``scan_out`` made internal in a copy of the netlist and both
clocks (``clk``, ``pclk``) listed, which leaves glitches on clocks and
resets unchecked.

Not run
-------

The attempts were not laid out, so their timing after layout is unknown.
Their rtl checks ran on unplaced DEFs without the scan chains, which the
layout adds. The equivalence checker was not run on the routed netlist, and
no whole sign-off run was made on any attempt.
