Routing of the top
==================

The top was routed on M2 to M7 around the eight banks, which it sees
through their routed views, with the supply on M8 and M9 and M7 straps over
the banks. Each run below went from the same placement through the clock
tree, global and detailed routing, fill and the GDS merge with the bank's
own GDS. Timing is the flow's own, on global routes or on the extracted
layout, at the slow corner for setup and the fast corner for hold.

Crosstalk buffers
-----------------

The first global route added 2,456 buffers in repair, on nets into the banks
and over them::

   [INFO RSZ-9972] Found 2366 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 2456 buffers in 2440 nets.

No slew, capacitance or timing limit asked for them: the router buffers
nets that neighbours may disturb. The router's cures for crosstalk are now
turned off for the top (``tools/top_route.tcl``), and the same step adds
about 20 buffers, for slew.

Spine hops
----------

The repairs after the tree size every cell together for slack and area.
Where a spine hop had slack left, its cells were sized down, and the
request hop to position 3 took 69% of the period after routing, over the
65% at which the bus plan adds a mid-spine station. The placement's repair
aims the hops at the plan's 52% (request and update) and 55% (response) for
that step only. The same targets are now set again after the tree and after
global routing, for a setup repair of those paths alone, and then removed.
All spine hops then stayed at 50% or less, as the spine record lists.

Port buffers
------------

Sign-off found 21 APB inputs driving logic with no buffer between. The
floorplan gives every port a buffer, but the stock global placement first
takes out every buffer, and the top does not buffer its ports again there,
so that the buffers stay with their registers. The hook after the tree
now puts a buffer back on each port whose net meets other cells, and the
router's own setting (``tools/top_ports.tcl``) keeps port buffers through
the repairs. Buffering the ports again at the start of the placement
repairs instead left ``hdr_ready`` 25 ps short at the slow corner and added
3,800 cells, and was dropped.

Static drop
-----------

The supply bumps are modelled on the M9 straps over the whole die (the
sign-off configuration gives their places), and each bank draws the 41 mW
of its own sign-off run through the top's grid, 328 mW of the 343 mW in
all. With the banks left out, the first grid dropped 1.92% (VDD) and 2.17%
(VSS) under the clock root and the ingress registers at the west end of the
spine::

   fail drop/VDD: 1.9197 % (at most 1.5), 13.4 mV at u_context.header_line[270]$_DFF_P_ (8.883, 191.97)
   fail drop/VSS: 2.1694 % (at most 1.5), 15.2 mV at clkbuf_16_17__f_clk (8.154, 192.24)

Trials of the grid on a copy of the routed top, with the sign-off tool's own
drop script and its power, gave the worst VDD drop below. Fed over the
whole length of every M9 strap, the old grid still dropped 12.2 mV in the
hub, so the loss lay in the straps below M9 there, and about 7 mV of the
banks' 15.9 mV came from spreading out from the bumps.

.. list-table::
   :header-rows: 1

   * - grid
     - hub (mV)
     - banks (mV)
   * - first grid
     - 13.6
     - 15.9
   * - M5 at 5.4 um
     - 10.2
     - 15.9
   * - M5 and M6 at 5.4 um
     - 7.3
     - 15.9
   * - M8 and M9 at 10.8 um
     - 11.9
     - 10.5
   * - M5 and M6 at 5.4 um, M8 and M9 at 10.8 um
     - 5.5
     - 10.5
   * - as above, and M7 at 5.4 um over the banks
     - 5.5
     - 9.8

The last grid went into the flow. Sign-off then passed VDD and found VSS
1.66% at ``u_bank_s3``, with bumps 43.2 um apart along the straps. With a
row of bumps every 21.6 um along them, the worst drop is 9.9 mV (1.42%).
The denser M5 and M6 straps left the routes of the spine clean, with no
overflow.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
   * - stand-in views, first route
     - global route
     - 9.4
     - 0
     - 1.4
     - 16
     -
     - 17,822
   * - stand-in views, no crosstalk cures
     - final
     - 25.7
     - 0
     - 8.7
     - 0
     - 0
     - 15,506
   * - routed views
     - final
     - -3.1
     - -3.1
     - 10.2
     - 0
     - 0
     - 16,858
   * - ingress 45 ps ahead, shift hold at the chain heads
     - final
     - 11.8
     - 0
     - 6.5
     - 0
     - 0
     - 16,873
   * - port buffers back after the tree
     - final
     - 14.9
     - 0
     - 5.8
     - 0
     - 0
     - 17,759
   * - denser grid
     - final
     - 1.5
     - 0
     - 9.3
     - 0
     - 0
     - 16,999
