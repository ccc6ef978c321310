Supply feed of the top
======================

The sign-off sources stand for the chip's grid above M9, which joins the
top's M9 straps, and for the top's M7 straps, which join the bank's M6
straps. ``flow/power_sources.py`` generates both levels' lists from the grid
settings in the two ``pdn.tcl`` scripts, the core areas in the two
``config.mk`` files and the feed of the supply model (``make
power-sources``). Release 1.0 fed every fourth M9 strap of each rail every
21.6 um along it, which no bump array comes near. The feed along the straps
is now 43.2 um, the same as across them, so that each rail has one join in
every 43.2 um by 43.2 um. The grid was changed where the drop concentrates
until both rails met the top's share of 1.5% at that feed.

Drop of the release grid
------------------------

The routed top of release 1.0 was run with the sources written at the new
feed::

   python3 flow/power_sources.py write top signoff/rdr.toml
   signoff run signoff/rdr.toml --only ir --out build/signoff_ir0 -j 4

::

   FAIL  ir           1 of 2 items passed, 326 s
           fail drop/VSS: 1.682 % (at most 1.5), 11.8 mV at u_bank_n3 (618.834, 271.593)
           note: static, with ideal supplies: VDD at the 384 points of power.sources; VSS at the 336 points of power.sources

VDD reached 1.41% (9.89 mV) at ``u_bank_s0``. Both figures equal those that
``make ir-feed-top`` gave on an earlier routed top at this feed.

Where the drop concentrates
---------------------------

The worst point of each rail is a bank, and the currents of
``ir/VSS.current.csv`` show why. The solver draws each bank's 58.6 mA at the
middle of each of its 30 M6 pins of the rail, 1.95 mA a pin, so each bank is
a column of sinks at x = 79.65 um from its west edge. From there the current
runs along the M6 pin to the nearest M7 strap, along M7 to the next M8
strap of its net, across M8 to a fed M9 strap and along that strap to the
join. The drop of each bank follows the distance from its middle to the
nearest fed M9 strap of the rail, which grows from west to east on VSS and
shrinks on VDD.

.. list-table:: Release grid at the 43.2 um feed, north row (build/signoff_ir0)
   :header-rows: 1

   * - bank
     - middle to fed VSS strap
     - VSS drop
     - middle to fed VDD strap
     - VDD drop
   * - ``u_bank_n0``
     - 3.5 um
     - 8.95 mV
     - 14.9 um
     - 9.01 mV
   * - ``u_bank_n1``
     - 7.0 um
     - 10.29 mV
     - 11.4 um
     - 8.22 mV
   * - ``u_bank_n2``
     - 10.5 um
     - 11.07 mV
     - 7.9 um
     - 7.38 mV
   * - ``u_bank_n3``
     - 14.1 um
     - 11.77 mV
     - 4.4 um
     - 5.83 mV

A straight line through the four banks gives 0.26 mV a um across M8 and
8.2 mV at no distance on VSS, and 0.30 mV a um and 4.8 mV on VDD. The M8
straps stood 10.8 um apart on each rail. The part at no distance lies along
the fed strap and at the bank's middle. There the VSS middle was 1.35 um
from the nearest VSS M7 strap and the VDD middle 0.26 um from its own,
because the bank grid started each pair 2.7 um from the bank's edge. The M6
segment next to each VSS middle carried 1.2 mA to 1.8 mA, and the M7 straps
carried up to 2 mA over 1.35 um to 2.5 um to the next M8 strap of their net.

The via arrays were read as well. A V7 array between M7 and M8 has 147 cuts
and a V8 array between M8 and M9 has 196, about 0.056 ohm and 0.032 ohm at
the kit's 8.2 ohm and 6.3 ohm a cut. No array carried more than 4.3 mA, so
none added more than about 0.25 mV. The V6 arrays onto the bank pins have 28
cuts (0.29 ohm) and carried up to 1.6 mA at the banks' middles, about
0.45 mV, and were left as they are.

Fix
---

Two changes in ``flow/top/pdn.tcl``, both below M9:

* M8 has a strap of each rail every 5.4 um instead of 10.8 um, 1.6 um wide
  with 1.1 um between VDD and VSS (the LEF asks for 1.0 um between wide M8
  wires). The offset of 1.62 um places each VSS strap over the VSS pins of
  both bank rows, which lie 1.03 um apart because the south row is mirrored,
  so a VSS pin join needs no M7 run and a VDD join at most 1.0 um of it. M8
  is not a routing layer, and the added V7 arrays land on existing M7
  straps.
* The bank grid has an M7 strap of each rail every 2.7 um instead of 5.4 um,
  with the width and spacing unchanged, and its offset of 0.806 um centres
  one pair on the bank's middle (VSS at 79.106 um, VDD at 80.194 um). Each
  middle is then 0.544 um from a strap of its rail.

M9 is unchanged, so the sources and the size of each source are those of
the release apart from the pitch along the straps. The bank's sources were
regenerated for the new M7 straps, and now lie at the straps' centres. Before,
the script had placed them 0.8 um (VDD) and 1.4 um (VSS) from the centres.

Note that the second change serves mainly the solver's model of a hardened
block, which draws a pin's whole current at its middle. A real bank draws
its current along the whole pin, and its own sign-off run covers the drop
from the joins to its cells. To see its share, the M8 change alone was laid
out and run as well (``build/signoff_ir_m8``). It gave 0.84% (5.88 mV) on
VDD at a clock buffer in the hub and 1.10% (7.73 mV) on VSS at
``u_bank_n3``. The pair on the bank's middle thus takes 1.55 mV off VSS and
puts 0.43 mV on VDD at the worst banks, which leaves both rails near 0.9%.
That layout had the same placement as the kept one and a different clock
tree, and it missed setup after global route (worst -18.0 ps, total
-231 ps) and in the flow's final report (-2.2 ps), so it was not taken
further.

Results
-------

The top's layout was redone from the floorplan (``make final-top``). It was
built again from the committed scripts after the comments were edited and
after the run with the M8 change alone, and both times gave the same DEF
and database checksums. The runs on it::

   signoff run signoff/rdr.toml --only ir --out build/signoff_ir1 -j 4
   make ir-feed-top
   signoff run signoff/rdr_bank.toml --only ir --out build/signoff_bank_ir1 -j 4

::

   PASS  ir           2 of 2 items passed, 437 s
   drop/VDD: 0.89871 % (at most 1.5), 6.29 mV at u_bank_n0 (110.947, 269.277)
   drop/VSS: 0.88343 % (at most 1.5), 6.18 mV at u_bank_n3 (618.834, 271.593)

.. list-table:: Static drop of the top
   :header-rows: 1

   * - grid
     - feed along the straps
     - VDD
     - VSS
     - run
   * - release 1.0
     - 21.6 um
     - 1.21% (8.5 mV) at ``u_bank_s0``
     - 1.42% (9.92 mV) at ``u_bank_n3``
     - release run
   * - release 1.0
     - 43.2 um
     - 1.41% (9.89 mV) at ``u_bank_s0``
     - 1.68% (11.8 mV) at ``u_bank_n3``
     - ``build/signoff_ir0``
   * - M8 change only
     - 43.2 um
     - 0.84% (5.88 mV) in the hub
     - 1.10% (7.73 mV) at ``u_bank_n3``
     - ``build/signoff_ir_m8``
   * - final
     - 43.2 um
     - 0.90% (6.29 mV) at ``u_bank_n0``
     - 0.88% (6.18 mV) at ``u_bank_n3``
     - ``build/signoff_ir1``
   * - final
     - 21.6 um
     - 0.81% (5.70 mV) at ``u_bank_s0``
     - 0.73% (5.11 mV) at ``u_bank_n3``
     - ``build/supply/ir_other``

.. list-table:: Drop of each bank at the 43.2 um feed (mV)
   :header-rows: 1

   * - bank
     - VDD, release grid
     - VDD, final grid
     - VSS, release grid
     - VSS, final grid
   * - ``u_bank_n0``, ``u_bank_s0``
     - 9.01, 9.89
     - 6.29, 6.27
     - 8.95, 8.62
     - 4.14, 3.98
   * - ``u_bank_n1``, ``u_bank_s1``
     - 8.22, 9.11
     - 5.64, 5.61
     - 10.29, 10.01
     - 5.15, 4.98
   * - ``u_bank_n2``, ``u_bank_s2``
     - 7.38, 8.27
     - 5.23, 5.18
     - 11.07, 10.79
     - 5.86, 5.69
   * - ``u_bank_n3``, ``u_bank_s3``
     - 5.83, 6.90
     - 4.42, 4.36
     - 11.77, 11.52
     - 6.18, 5.99

Through the four north banks, the drop at no distance from a fed strap fell
to 3.6 mV on VSS and 3.7 mV on VDD, and the slope across M8 to 0.20 mV a um
and 0.17 mV a um. The top's own cells see at most 4.84 mV on VDD and 5.34 mV
on VSS, against 6.25 mV and 6.99 mV before, in the hub beside the spine. The
bank's drop with its new sources is 0.565% (3.96 mV) on VDD and 0.513% (3.59
mV) on VSS, as in the release. ``make ir-feed-top`` repeated the committed
feed with the same figures. Halving the pitch along the straps now takes 0.6
mV off VDD and 1.1 mV off VSS, against 1.4 mV and 1.9 mV on the release
grid.

.. figure:: ../doc/images/top_drop_release_grid.png
   :width: 100%

   Release grid at the 43.2 um feed, VDD above and VSS below, drawn by
   ``flow/drop_map.py`` from ``build/signoff_ir0`` (``make drop-map-top
   DROP_RUN=build/signoff_ir0``). Each bank is the square at the point that
   the solver reports for it, and magenta is over 1.5%.

.. figure:: ../doc/images/top_drop.png
   :width: 100%

   Final grid at the 43.2 um feed, from ``build/signoff_ir1`` on the same
   scale.

Layout and timing
-----------------

The changed grid moved the placement slightly, and the layout diverged from
the release's after the clock tree. The clock tree's mean register arrival
at the slow corner is 612.4 ps, against 560.2 ps in the release, and the top
has 16,387 cells with 2,834 um2 of cell area, against 16,427 and 2,567 um2.
The flow's lines::

   after the tree, slow: setup 9.8 hold 25.4 tns 0.0
   after the tree, fast: setup 138.0 hold 9.5 tns 0.0
   after global route, slow: setup 0.6 hold 30.6 tns 0.0
   after global route, fast: setup 129.9 hold 10.0 tns 0.0
   stage 6_final wns 4.8 tns 0.0 hold 8.8 cells 16387 area 2834.1 slvt 0.0 lvt 60.1 rvt 39.9 slow 4.8/30.0 fast 147.1/8.8

The router's M7 resource fell from 3.51 M to 2.53 M tracks, with 1.34% of
it in use. The global route left 4 gcell edges over their adjusted capacity
with free tracks, as in the release, and the detailed route ended with 0
violations.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - final grid
     - run
   * - setup slack, sign-off, slow
     - +13.8 ps (``hdr_data[9]``)
     - +27.2 ps (``hdr_data[6]``)
     - ``build/signoff_t1``
   * - hold slack, sign-off, fast
     - +11.8 ps
     - +10.5 ps (scan input of ``u_context.result_line[3]``)
     - ``build/signoff_t1``
   * - clock slew, sign-off, typical
     - 31.7 ps
     - 32.5 ps
     - ``build/signoff_t1``
   * - clock slew, slow (``make clock-check-top``)
     - 52.8 ps
     - 55.1 ps
     - ``build/top/checks``
   * - bank registers against their station, slow
     - +4.9 to +27.4 ps
     - -9.1 to +12.9 ps
     - ``build/top/checks``
   * - router violations
     - 0
     - 0
     - ``build/signoff_r1``

``signoff run signoff/rdr.toml --only slack,clocks,electrical --out
build/signoff_t1 -j 4`` passed 42, 16 and 13 items, ``--only grid,routing
--out build/signoff_r1`` passed 7 and 6, and ``--only
lvs,equiv,structure,placement,parasitics,macros,gatesim --out
build/signoff_l1`` passed every item. Its LVS traced the GDS's metal and
vias, the new ones included, to the cells' pins. ``make clock-check-top
spine-check-top size-check-top`` passed with 0 failures.

What was not run
----------------

The sign-off DRC was not run on the new grid, and the sign-off routing check
leaves the spacing between supply wires to it. The kit's deck (the flow's
``asap7.lydrc``) was run by hand on four windows of the final GDS about 40
um across: at the middle of ``u_bank_n3`` with the bank, and without the
banks at the spine edge of ``u_bank_n3`` and ``u_bank_s3``, between
``u_bank_n2`` and ``u_bank_n3``, and at the north-east corner. It gave no
marker on M7, M8 or M9 and none of spacing or enclosure on V6 to V8. Each
cut of every V6 and V7 array carried the deck's AUX.2 marker, in the via
types of the release as in the one new type (16 by 7 cuts, where a bank's M7
strap ends under an M8 strap), and the other markers lay on shapes cut at
the windows' edges. The window at the bank took about 20 minutes.

The other checks of a whole run (bench, coverage, mutants, rtl, crossings,
sdc, constrained, exceptions, corners) were not run on the new layout
either. The flat timing across both levels, the ingress window check, the
read-back of the top's views and the hand-off views were not run on the new
layout, and the insertion delays in Viseite-RDR integration, section Clocks
and scan, are still the release's. The record check of the next whole run
compares with ``runs/signoff.csv``, which holds the release figures, so that
run must write them again (``--record``).

Only the static drop was computed, not the current density. Pitches along
the straps other than 21.6 um and 43.2 um were not run, and the VSS rows
still number seven against eight on VDD (a stagger that centres them was not
tried). Every bank draws the 41.0 mW of its own sign-off run, which rests on
the SRAMs' typical view, so every drop figure is an estimate.
