Hold cells of the top
=====================

With the LVT bank tree (run 4 of the run record of the trees' depth) the top
held 17,132 cells, 2,368 of them hold cells. Each hold cell was followed
forward through other hold and port buffers to the first pin that is no
buffer, and counted by the register group of that pin. The pins were 1,789
data inputs, 565 scan inputs and 14 others.

.. list-table::
   :header-rows: 1

   * - endpoint group
     - run 4
     - run 6
   * - ``u_ingress.ingress_data`` (the ``hdr_*`` ports)
     - 887
     - 820
   * - ``u_context.header_line``
     - 495
     - 202
   * - ``u_context.order_line``
     - 201
     - 174
   * - ``u_hash.inst_key``
     - 107
     - 98
   * - ``u_context.result_line``
     - 102
     - 59
   * - spine stations ``u_tap*``
     - 422
     - 423
   * - APB registers ``u_apb``
     - 71
     - 68
   * - all, of which on scan inputs
     - 2,368, 565
     - 1,907, 70

The spine stations, whose response registers alone held about 1,800 hold
cells before the bank's tree went to LVT, are no longer a large group.

Context lines
-------------

The context lines in ``rdr_context`` are shift registers of 8 and 16 stages.
Counted by pin in run 4, 448 hold cells stand at their data inputs and 408
at their scan inputs. Of the 448, 304 are on the first hop from the ingress
registers, which are clocked 45 ps ahead of the others, and only 144 on the
hops between stages. A circular buffer behind clock gates was tried as an
RTL alternative outside the repository: the same ports and cycle behaviour,
one entry written a cycle under its own clock gate, read through a mux.
Synthesized alone it had 613 fewer cells than the shift lines, since the
lines' inverters go. Laid out in the whole top by the same flow it gave
20,552 cells and 6,884 hold cells against 17,132 and 2,369, because the
gated entries were clocked about 33 ps after the other registers, and its
read mux cut the slack to the verdict registers from +322 to +93 ps at the
slow corner. A second variant, with a pointer that no reset clears, gave
22,063 cells. The context lines therefore stay as they are, and their hold
cells were taken at their cause in the flow instead.

Scan chains
-----------

The top's chains were stitched by location after the first global
placement, so neighbours in a chain could hang on different leaves of the
tree, and 565 hold cells padded scan inputs. The hook after the tree now
stitches each chain again as the bank's does: the flops of one leaf net
follow each other and the leaf nets follow in the order of their arrival at
the fast corner, latest first. Each chain keeps its flops, the clk chains
still end at their bank's scan input, and the pclk chain still ends on the
command request. Run 5 changed 3,700 chain positions and the hold cells on
scan inputs fell to 74, the top to 16,825 cells. Its ingress had +10.3 ps of
setup and +18.4 ps of hold, so run 6 aims the ingress hold 3 ps above the
rest instead of 6.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - hold cells, on scan inputs
     - ingress setup, slow (ps)
     - ingress hold, fast (ps)
     - worst hold, fast (ps)
   * - 4, chains by location, ingress aim +6 ps
     - 17,132
     - 2,368, 565
     - +17.4
     - +17.7
     - +10.9
   * - 5, chains by leaf, ingress aim +6 ps
     - 16,825
     - 1,958, 74
     - +10.3
     - +18.4
     - +9.7
   * - 6, chains by leaf, ingress aim +3 ps
     - 15,213
     - 1,907, 70
     - +23.9
     - +15.4
     - +5.2 (shift)

The ingress figures come from ``flow/port_window.tcl`` and the worst hold
from sign-off runs with ``--only slack,clocks,electrical``, all on the
sign-off extraction of each layout. In run 6 the worst hold is the head of
chain 0 in shift (``scan_in[0]`` to ``u_context.header_line[32]``, +5.2 ps),
whose first flop now lies further from its port; in function the worst hold
is +10.6 ps. Run 6 also needed 1,500 fewer repair buffers after global
routing than run 4, so the cell count moves from layout to layout by more
than the hold cells alone. Flat timing of run 6 passes at both corners in
both modes (func setup +26.0 ps at the slow corner and hold +10.4 ps at the
fast one, shift hold +8.8 ps), on the flow's extraction.

Chain ends and the release candidate
------------------------------------

The first release run, from a clean checkout of commit 10db973 with run 6's
settings, failed the equivalence, rtl, gate-level, power and ir checks::

   FAIL  equiv        3 of 6 items passed, 79 s
           fail registers: 18 of 3793 registers' next states differ from the synthesised netlist: u_context.header_line[157], ...
           fail macros: 2 of 2376 macro inputs differ from the synthesised netlist: u_bank_s0/perm_req_side[1], u_bank_n0/perm_req_side[1]

The reorder had moved each chain's end by the input of the buffer ahead of
the bank's scan input, and that buffer can also drive function, since the
last flop of a segment is often a station register that feeds a bank port.
Moving its input rewired the function of 20 endpoints. The runs 5 and 6
above were judged by slack, clocks and electrical alone, which cannot see
it. The reorder now moves the chain's end at its own pin (commit acfc769).
The bank's reorder keeps the older form, because its chain ends are
``scan_out`` ports whose buffers drive nothing else, which its equivalence
check confirms.

That release run also showed the top's clock slew at 64.4 ps on the inputs
of seven leaf buffers at the slow corner, over the 60 ps clock-path limit
(``make clock-check-top``). One BUFx4 drove them over 64 um. The hook after
the tree now takes a tree buffer one size up while its loads see over
``CLOCK_SLEW_AIM`` (50 ps) on the placement's wires, since routing added up
to 6 ps on that net.

Each change of the repairs moves the ingress hold padding, and the window
split moved by up to 13 ps between layouts of the same settings. With the
sum of the two sides near 30 ps, the runs below did not reach 15 ps on both
sides at once. Run 11, which aims the ingress hold at 15 ps, goes to the
release.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - cells
     - ingress setup, slow (ps)
     - ingress hold, fast (ps)
     - worst clock slew, slow (ps)
   * - 7
     - chain ends at their pins, ingress aim +3 ps
     - 15,396
     - +14.7
     - +15.8
     - 60.9
   * - 8
     - as 7, ingress aim +2.5 ps
     - 16,599
     - +28.1
     - +14.5
     - not read
   * - 10
     - as 7, drivers sized for 50 ps
     - 16,873
     - +21.2
     - +13.0
     - 51.1
   * - 11
     - as 10, ingress aim +5 ps
     - 16,427
     - +13.8
     - +15.9
     - 52.8

Run 9 sized the drivers for 54 ps and left 59.6 ps after routing. Runs 7 to
11 pass the equivalence, rtl and gate-level checks of sign-off. Run 11 has
1,796 hold cells, 66 of them on scan inputs and 843 at the ingress, and its
flat timing passes with func setup +13.3 ps at the slow corner and hold
+10.4 ps at the fast one in both modes.
