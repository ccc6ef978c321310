Depth of the clock trees, flat hold and the ingress window
==========================================================

Flat timing of both levels failed hold at the fast corner (func -15.1 ps,
shift -12.0 ps, on ``hdr_data`` and ``scan_in`` into the top's first
registers), and the top's own sign-off run left the ingress window at
+8.2 ps of setup and +3.0 ps of hold. Both come from the depth of the clock
trees. Every port budget counts from a reference register near the mean
clock arrival, and the timer gives an input delay on a reference pin no
credit for the clock path that the reference and the ingress registers
share. The 5% derates therefore act on the whole latency of both: at the
slow corner the reference came 688 ps late and the ingress register 567 ps
early, 121 ps apart, of which about 63 ps are derates::

   0.6884 ^ u_tap2/inst_collar_low[5]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
   0.6120    1.3004 v input external delay
   ...
   1.5081 ^ u_ingress.ingress_data[127]$_DFF_P_/CLK (SDFHx3_ASAP7_75t_R)
   0.0000    1.4801   clock reconvergence pessimism
             0.0082   slack (MET)

The top's registers stood at 586 to 639 ps at the slow corner because the
tree clocks each bank pin ahead of its station by the bank's own insertion
delay, 323 ps at the slow corner, and reached the bank pins at about 315 ps.
The bank's tree was built of RVT buffers and slowed more from the fast
corner to the slow one than the top's LVT tree, so the banks' registers ran
from 10 ps ahead of their stations at the fast corner to 16 ps behind at
the slow one. In flat timing the banks' 70,000 registers set the mean
arrival, and the earlier reference at the fast corner took the ingress
hold below zero.

Bank tree in LVT
----------------

The bank's tree buffers, its SRAM clock drivers and its 124 clock gates are
now LVT (``CTS_BUF_LIST``, ``SRAM_CLOCK_DRIVERS``, ``CLOCK_GATE_CELL``). The
bank's insertion fell to a mean of 245.9 ps at the slow corner and 149.7 ps
at the fast one (``make check-bank``), against 323 and 183 ps at the
longest before, and its slow-to-fast ratio of 1.64 is now close to the top
tree's 1.61. The bank's whole sign-off run passed again
(``signoff/reports/rdr_bank/summary.txt``): setup +119 ps, hold +9.9 ps,
SRAM clocks 38.7 ps ahead at the slow corner, IR drop 0.57% against 0.48%
before, from the faster tree's higher switching current.

Top runs
--------

Each top run below rebuilt the layout from the synthesis on the LVT bank's
views. The first kept the top's settings unchanged. The second freed the
LVT delay cells (HB1 to HB4) for the hold repair, to pad hold with fewer
cells. The repair took 5,455 of them, hold cells rose from 2,192 to 3,935 and
the top to 17,677 cells, so that run was dropped. The third built the
ingress registers 42 ps ahead instead of 45 and aimed their hold 6 ps above
the rest. The tree came out with the ingress registers only 5 ps ahead at
the fast corner, and the repairs ended at -23.1 ps of setup and -9.3 ps of
hold with 20,438 cells, so it was dropped too. The fourth keeps the 45 ps
and the 6 ps hold aim at the ingress (``INGRESS_HOLD_EXTRA``). Runs 5 and 6,
in the run record of the top's hold cells, then stitched the scan chains
again after the tree and eased the ingress aim to 3 ps, and run 6 is the
layout that goes to sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - hold cells
     - setup, slow (ps)
     - hold, fast (ps)
     - flat hold, fast (ps)
     - timed by
   * - before, RVT bank tree
     - 16,999
     - 3,367
     - +8.2
     - +3.0
     - -15.1
     - sign-off run of commit e0da988
   * - 1, LVT bank tree
     - 16,874
     - 2,192
     - +29.6
     - +10.5
     - +10.4
     - sign-off ``--only slack,clocks,electrical``
   * - 2, delay cells free
     - 17,677
     - 3,935
     - +4.9
     - +10.9
     - not run
     - flow's final report
   * - 3, ingress 42 ps ahead, hold aim
     - 20,438
     - not counted
     - -23.1
     - -9.3
     - not run
     - flow's final report
   * - 4, ingress 45 ps ahead, hold aim
     - 17,132
     - 2,368
     - +17.1
     - +10.9
     - +10.4
     - sign-off ``--only slack,clocks,electrical``

Ingress window
--------------

``make port-window`` times each port group on the top's sign-off extraction.
In run 4 the ``hdr_*`` inputs have +17.4 ps of setup at the slow corner and
+17.7 ps of hold at the fast one, against +8.2 and +3.0 ps before. The
ingress registers are 43.0 ps ahead of the mean arrival at the slow corner
and 20.7 ps at the fast one, inside the 47.05 ps that port registers may
stand from it. Run 1 had more setup at the ingress (+29.6 ps) but only the
flow's 10 ps margin of hold.

Trees and banks
---------------

The figures are from ``make clock-check-top`` on the final layout of run 4,
with the flow's extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - slow, before
     - slow, run 4
     - fast, before
     - fast, run 4
   * - top registers (ps)
     - 586 to 639
     - 515 to 573
     - 385 to 412
     - 327 to 355
   * - mean of the top registers (ps)
     - 628.4
     - 558.3
     - 403.5
     - 347.3
   * - bank pins (ps)
     - 315 to 321
     - 304 to 318
     - 208 to 211
     - 203 to 206
   * - bank registers against their station (ps)
     - +11.4 to +15.8
     - +6.7 to +13.1
     - -9.9 to +1.9
     - +13.0 to +19.0
   * - worst clock slew, any pin of the trees (ps)
     - 59.0
     - 57.1
     - 46.8
     - 45.4

Sign-off reads the clock slew at the register pins at the typical corner:
34.3 ps in run 4. The worst inner pin at the slow corner is now
``clkbuf_leaf_161_clk/A`` at 57.1 ps, 2.9 ps under the constraints' 60 ps.

Every bank's registers against its station in run 4, at the slow and fast
corners (the north and south bank of a position share their station and
differ by at most 0.3 ps):

.. list-table::
   :header-rows: 1

   * - position
     - slow (ps)
     - fast (ps)
   * - 0 (``u_bank_n0``, ``u_bank_s0``)
     - +11.3
     - +17.2
   * - 1 (``u_bank_n1``, ``u_bank_s1``)
     - +11.2
     - +17.5
   * - 2 (``u_bank_n2``, ``u_bank_s2``)
     - +13.1
     - +19.0
   * - 3 (``u_bank_n3``, ``u_bank_s3``)
     - +6.7 (north), +6.4 (south)
     - +13.0

Still open
----------

The tree still reaches the bank pins at about 310 ps at the slow corner,
because it grows from a root near the middle of the sinks, 430 um east of
the clock port, and comes back west to the hub and the first banks. A trunk
from the port along the spine would reach them sooner and take another
50 to 100 ps off every register, which was not tried. The banks' registers
now run up to 19 ps behind their stations at the fast corner, since the
tree balances the bank pins at the slow corner. Flat timing passes with
that offset.
