Viseite-RDR integration
=======================

Viseite-RDR is placed in the chip as one hard block, the top ``rdr`` with its
eight banks ``rdr_bank`` inside. It stands between the session parser and the
order sequencer, which both lie to its west, and the ingress and verdict ports
are on its west edge. It takes one clock for its pipeline, one for its APB
registers and a single supply pair fed from above on M9.

Outline and orientation
-----------------------

The block is a strip about twice as long east-west as it is tall. Its
outline follows from the bank's routed outline of 159.30 um by 159.30 um
(run record RTL freeze) and the top's floorplan settings.

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
   * - core margin, each side
     - 1.08
     - 2.16
   * - hub column
     - 30.24
     -
   * - four banks and three channels
     - 4 × 159.30 + 3 × 10.0
     -
   * - two bank rows and the spine
     -
     - 2 × 159.30 + 30.24
   * - die
     - 699.60
     - 353.16

The final DEF of the top (``6_final.def``) gives the die as 699.60 um by
353.16 um. The banks stand on the M5 track grid, so the channels come to
9.996 um and the hub column to the 30.216 um that is left at the west end.
The block is to be placed in R0, with its west edge facing the parser and
the sequencer. The block uses every metal layer up to M9, and its supply pins
are the M9 straps over the whole die, so the chip should route no signal over
it.

.. list-table:: Banks in the final layout
   :header-rows: 1

   * - instances
     - orientation
     - origin x (um)
     - origin y (um)
   * - ``u_bank_n0`` to ``u_bank_n3``
     - R0
     - 31.296, 200.592, 369.888, 539.184
     - 191.700
   * - ``u_bank_s0`` to ``u_bank_s3``
     - MX
     - 31.296, 200.592, 369.888, 539.184
     - 2.160

The spine runs east from the hub between y = 161.46 um and 191.70 um. The
hub column holds the ingress and verdict registers against the west pins and
the APB logic at its north end. Viseite-RDR plan, section Floorplan, gives
the reasons for this arrangement.

Pins and neighbours
-------------------

The pins are placed by ``flow/top/pins.tcl``. The positions below are those
of the final DEF.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - placement
   * - west, at the spine
     - ``clk``, ``rst_n``
     - 2
     - M4
     - ``clk`` at y = 177.564 um, ``rst_n`` at y = 175.644 um
   * - west, above the spine
     - ``hdr_valid``, ``hdr_ready``, ``hdr_data[159:0]``
     - 162
     - M4
     - 0.48 um apart from y = 180.924 um to 258.204 um, ``hdr_ready``
       nearest the spine, then ``hdr_valid`` and ``hdr_data`` from bit 0
       upward
   * - west, below the spine
     - ``verdict_valid``, ``verdict_data[95:0]``
     - 97
     - M4
     - 0.48 um apart from y = 172.764 um down to 126.684 um,
       ``verdict_valid`` nearest the spine, then ``verdict_data`` from
       bit 95 down to bit 0
   * - north, over the hub column
     - ``pclk``, ``presetn``, APB, ``scan_en``, ``scan_in[32:0]``,
       ``scan_out[32:0]``
     - 150
     - M5
     - from x = 0.492 um to 29.532 um in that order, 0.192 um or 0.240 um
       apart on the M5 tracks

The north banks block M1 to M6 east of the hub, which is why the APB and
scan pins stay over the hub column. Every input is timed as driven by a
``BUFx4_ASAP7_75t_R`` and every output as loaded with 5 fF.

The parser drives ``hdr_valid`` and ``hdr_data`` and samples ``hdr_ready``.
The sequencer receives ``verdict_valid`` and ``verdict_data``, which carry no
ready, in the order in which the headers were accepted. The transfer rules
are those of the interface specification, sections Order header and Verdict.
The budgets of the neighbours are set against the mean clock arrival at the
block's registers.

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - input delay
     - output delay
   * - ``func``
     - ``hdr_valid``, ``hdr_data``
     - 0 ps to 612 ps (578 ps in the 1.125 GHz grade)
     -
   * - ``func``
     - ``hdr_ready``
     -
     - 0 ps to 612 ps (578 ps in the 1.125 GHz grade)
   * - ``func``
     - ``verdict_valid``, ``verdict_data``
     -
     - 0 ps to 470 ps
   * - ``func``
     - APB
     - 0 ns to 4.5 ns
     - 0 ns to 4.5 ns
   * - ``shift``
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 0 ns to 5 ns
     - 0 ns to 5 ns

Clocks and scan
---------------

``clk`` enters on the west edge at the spine's height and drives a trunk of
BUFx24 stages, at most 85 um apart, east along the spine
(``flow/top/clock_trunk.tcl``). The trunk has one tap at each bank position,
which clocks that position's station and the ``clk`` pins of its two banks,
so the positions see the edge later from west to east. Each bank pin is
driven early by the bank's own insertion delay, so that a station and the
port registers of its banks see the same edge. The hub's registers are fed
back from the trunk at x = 275 um through four BUFx2 delay cells, which puts
them near the mean arrival of the banks' registers at every corner. The port
budgets count from the mean arrival of the top's registers, and flat timing
from that of every register, so the hub must lie near both. The ingress
registers are built 45 ps ahead of the others to open the hold window of
``hdr_data``. The spine hops take the skew between positions (run record
Clock trunk of the top and the ingress window). ``pclk`` enters on the north
edge over the hub and drives a small tree for the APB registers at the north
end of the hub column. The two clocks are asynchronous, and they meet only in
the crossings of Viseite-RDR plan, section Clocks, resets and modes.

.. list-table:: Insertion delays (ps)
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - bank view, longest clock tree path from ``clk``
     - 254.5
     - 191.1
     - 155.7
   * - bank view, shortest clock tree path from ``clk``
     - 188.9
     - 145.1
     - 119.4
   * - bank, ``clk`` pin to the bank's 8,763 registers
     - 236.5 to 255.8
     - 177.9 to 191.6
     - 144.0 to 156.2
   * - top, ``clk`` to the top's 3,606 registers
     - 416.7 to 631.6
     - 315.3 to 488.2
     - 257.6 to 405.8
   * - top, mean of those registers
     - 519.6
     - 398.0
     - 327.9
   * - top, stations at positions 0 to 3
     - 418.9, 496.6, 577.1, 630.0
     - 317.8, 377.7, 445.2, 487.0
     - 260.1, 309.5, 369.5, 404.7
   * - top, ``clk`` to the eight bank ``clk`` pins
     - 152.0 to 379.5
     - 116.3 to 299.5
     - 96.3 to 253.2
   * - bank registers against their station
     - -7.3 to +8.8
     - -6.8 to +7.0
     - -5.7 to +6.6
   * - worst slew at the pins of the top's clock trees, limit 60
     - 54.7
     - 45.6
     - 42.0
   * - worst slew at the pins of the bank's clock tree, limit 60
     - 52.6
     - 47.1
     - 45.9
   * - top, mean ``pclk`` arrival at the APB port registers
     - 138.2
     - 99.0
     - 77.4

Every figure of the table comes from the release run (run record Release
1.1). The bank view figures are the rising-edge clock tree paths of the
bank's Liberty views at 0 ps of input slew. The bank's register arrivals and
tree slew come from the bank's clock checks on its final layout
(``make check-bank``). The top's figures for ``clk`` come from the clock
checks on the final layout of the top (``flow/top/clock_skew.tcl`` and
``flow/top/clock_slew.tcl``, ``make clock-check-top``), which time that
layout with the flow's extraction and print the figures in
``build/top/checks/skew_CORNER_func.log`` and ``slew_CORNER_func.log``, as the
run record Checks of the top beside sign-off lists. Both modes give the same
figures. The ``pclk`` arrivals are the ``clock_arrival_pclk`` figures of the
top's sign-off clock check on the same layout. The top's own timing views
give the block's clock tree paths at ``clk`` and ``pclk`` for each corner on
the sign-off extraction (run record Top views against sign-off).

The chip's clocks must meet what the constraints assume at the pins.

.. list-table::
   :header-rows: 1

   * - pin
     - period
     - uncertainty, setup / hold
     - slew at the pin
     - reference of the port budgets
   * - ``clk``
     - 941 ps in ``func`` (889 ps in the 1.125 GHz grade), 10 ns in ``shift``
     - 28 ps / 8 ps
     - at most 60 ps, timed as driven by ``BUFx4_ASAP7_75t_R``
     - mean arrival at the top's ``clk`` registers
   * - ``pclk``
     - 10 ns
     - 28 ps / 8 ps
     - at most 60 ps, timed as driven by ``BUFx4_ASAP7_75t_R``
     - mean arrival at the ``pclk`` registers

The block was closed with that uncertainty, and the jitter of the chip's
clocks must fit within it. Because the port budgets count from the mean
register arrival, the chip's tree must clock the parser's and the
sequencer's port registers later than the block's ``clk`` pin by that mean
arrival, at every corner, as the top does for its banks. Any skew between those
registers and the mean comes out of the neighbours' budgets. The same holds
for the APB requester on ``pclk``, where the budgets leave more room.

In the ``shift`` mode both clocks run at 100 MHz with ``scan_en`` high, which
also opens every clock gate. The block exposes 33 chains. Chain ``4b + c``
(0 to 31) runs through a segment of top flops and then chain ``c`` of bank
``b`` on ``clk``, and chain 32 holds the ``pclk`` flops. The ASAP7 scan flop
has only an inverted output, so the value inverts at every flop, and the run
record Scan, reset and flat timing checks gives the length and inversions of
each chain. ``scan_en`` must be held low in ``func``, where the constraints
fix it at 0.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - synchronizers
     - while asserted
   * - ``rst_n``
     - ``clk``
     - ``u_core_reset`` in the hub, and ``u_tapP.u_reset_station`` in each
       tap, which also resets the two banks of its position
     - ``hdr_ready`` is low from the fall of ``rst_n``, and stays low until
       the banks have cleared their tables
   * - ``presetn``
     - ``pclk``
     - ``u_apb.u_reset_sync``
     - ``apb_pready`` is low

Each reset must be held for its minimum length with its clock running, as the
interface specification gives in section Clocks and resets. Either reset may
be asserted at any time, alone or with the other, and the interface
specification, section Resets alone and together, states what each does to
the other domain. The constraints bound the wire from ``rst_n`` to its
synchronizers to one period of ``clk``, so that every station leaves reset
within one edge of the hub, and the wire from ``presetn`` to one period of
``pclk``.

Power
-----

The block has one supply pair, VDD and VSS, at the nominal 0.7 V. Its pins
are the M9 straps of the top's grid, which cover the whole die. The chip's
own grid above M9 must join them from above.

.. list-table:: Top grid
   :header-rows: 1

   * - layer
     - width (um)
     - pitch of each rail (um)
     - use
   * - M1, M2
     - 0.018
     - row pitch
     - standard-cell rails of the hub and spine
   * - M5
     - 0.12
     - 5.4
     - straps over the hub and spine rows
   * - M6
     - 0.288
     - 5.4
     - straps over the hub and spine rows
   * - M7
     - 0.544
     - 21.6, and 2.7 over each bank
     - straps joining the M6 grid and the bank's M6 supply pins to M8
   * - M8
     - 1.6
     - 5.4
     - mesh over the whole die, VSS straps over the banks' VSS pins
   * - M9
     - 1.6
     - 10.8
     - mesh over the whole die, supply pins of the block

Inside each bank, M1 and M2 carry the cell rails, M5 and M6 the straps at a
pitch of 5.4 um, and M5 straps at 2.4 um pick up the SRAMs' M4 rails. The
bank's supply pins are on M6. Over each bank one pair of M7 straps is
centred on the bank's middle, 79.65 um from its west edge, with VSS to the
west.

Feed from the chip
~~~~~~~~~~~~~~~~~~

The static drop of each level is computed with the supply held ideal at
the points where the grid of the level above joins the level's top supply
straps. These points are the supply sources of the two sign-off
configurations. The chip must join the block's M9 straps at least as
densely as the top's sources, on both rails.

.. list-table:: Feed of the supply model
   :header-rows: 1

   * - item
     - top
     - bank
   * - straps fed
     - every fourth M9 strap of each rail, 43.2 um apart, VSS 18.4 um east
       of VDD
     - every M6 supply strap
   * - joined by
     - the chip's grid above M9
     - the top's M7 straps over the bank
   * - pitch along each strap
     - 43.2 um, VSS half a pitch from VDD
     - 10.8 um, at every fourth M7 strap of the rail
   * - points of one join
     - three, 6 um apart along the strap
     - one
   * - joins on VDD and VSS
     - 128 and 112
     - 435 and 420
   * - points on VDD and VSS
     - 384 and 336
     - 435 and 420

At the top this is one join a rail in every 43.2 um by 43.2 um, with the
rails staggered. The first VDD join is centred at x = 9.68 um, y = 21.6 um,
and the first VSS join at x = 28.08 um, y = 43.2 um. A join stands for a via
array about 12 um long on the 1.6 um strap. Only joins that lie wholly
inside the core are kept, so VSS has seven rows of joins and VDD eight.
A sparser feed, or joins placed otherwise, must have the drop of the top
computed again.

Both lists are generated from the grid settings of the two levels and the
feed pitch by ``flow/power_sources.py`` (``make power-sources``), and
``make check-power-sources`` fails where a committed list differs from what
the script generates. ``make ir-feed-top`` computes the drop of the routed
top at the committed feed and at another pitch along the straps
(``OTHER_FEED_PITCH``, 21.6 um by default), and ``make drop-map-top`` draws
the drop of each rail from the voltages of a sign-off run.

Static drop
~~~~~~~~~~~

The static drop is limited to 3% of the supply on each rail. Because the
drops of the two levels add, 1.5% (10.5 mV) is given to the bank, from its
M6 supply pins to its cells, and 1.5% to the top, from its sources to the
bank pins and its own cells (Viseite-RDR bank budgets, section IR drop).

The drop analysis draws each bank's current at the middle of each of its
M6 supply pins, 1.95 mA a pin on each rail. The top's drop is therefore
worst at a bank's middle, and it grows with the distance from that middle
to the nearest fed M9 strap of the rail, which differs from bank to bank.

.. list-table:: Static drop (estimates)
   :header-rows: 1

   * - level
     - grid and feed
     - VDD
     - VSS
     - run record
   * - bank
     - fed at its M6 straps every 10.8 um
     - 0.57% (3.96 mV)
     - 0.51% (3.59 mV)
     - Supply feed of the top
   * - top
     - first grid, fed every 43.2 um along the straps
     - 1.92%
     - 2.17%
     - Routing of the top
   * - top
     - release 1.0 grid, fed every 21.6 um along the straps
     - 1.21% (8.5 mV)
     - 1.42% (9.92 mV)
     - Release 1.0
   * - top
     - release 1.0 grid, fed every 43.2 um along the straps
     - 1.41% (9.89 mV)
     - 1.68% (11.8 mV)
     - Supply feed of the top
   * - top
     - final grid, fed every 43.2 um along the straps
     - 0.90% (6.29 mV)
     - 0.88% (6.18 mV)
     - Supply feed of the top
   * - top
     - final grid, fed every 21.6 um along the straps
     - 0.81% (5.70 mV)
     - 0.73% (5.11 mV)
     - Supply feed of the top
   * - top
     - final grid, fed every 43.2 um along the straps, release layout
     - 0.90% (6.29 mV, at ``u_bank_n0``)
     - 0.88% (6.19 mV, at ``u_bank_n3``)
     - Release 1.1

Each bank counts with the 41.0 mW of its own sign-off run on the workload,
36.8 mW of it in the SRAMs (run record Release 1.0). In release 1.2 the
changed bank draws 41.01 mW on its workload, and the top counts 41.1 mW a
bank, which gives 0.90% on VDD and 0.89% on VSS (run record Release 1.2). On the same workload
the top's own cells draw 15.0 mW in the final layout, and the whole block
343 mW at the typical corner. The SRAMs have a typical view only, and the
top's drop sees each bank only through that figure, so every drop above is
an estimate. The bank's model takes one of every four joins that the top's
M7 straps give it, so the bank's figure errs on the safe side.

.. figure:: images/top_drop.png
   :width: 100%

   Static drop of the final grid at the committed feed, VDD above and VSS
   below, each cell drawn at its supply pin and each bank as a square at the
   point that the drop analysis reports for it. Drawn by
   ``flow/drop_map.py`` from the voltages of the top's sign-off ir run in
   the release run (run record Release 1.1). The scale ends at the top's
   share of 1.5%.

Hand-off views
--------------

``make handoff`` gathers the views of both levels into ``build/handoff``, the
top's in ``rdr/`` and the bank's in ``rdr_bank/``, with a note on reading them
(``README.txt``, written by ``flow/handoff_note.sh``) and the checksum and
source of every file (``manifest.txt``). It builds ``views-bank``,
``views-top`` and ``final-top`` first, and it stops at the first source that
is missing or empty. In the release run it exited 0 and wrote every file of
the table below.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rdr/rdr.gds``
     - the whole block, with the bank's GDS merged in at the eight instances
   * - ``rdr/rdr.lef``
     - abstract of the block, with the die's outline and its 413 pins, and
       every layer in use blocked over the block
   * - ``rdr/rdr_slow.lib``, ``rdr_typical.lib``, ``rdr_fast.lib``
     - timing views of the block, each written in a session with that corner
       alone, the bank's view of the same corner and the top's sign-off
       extraction of that corner
   * - ``rdr/rdr.v``
     - the top's final netlist, with the banks as instances of ``rdr_bank``
   * - ``rdr/rdr_flat.v``
     - the flat netlist, the bank's final netlist followed by the top's, so
       that every bank instance resolves to it
   * - ``rdr/rdr_SS.spef``, ``rdr_TT.spef``, ``rdr_FF.spef``
     - the sign-off extraction of the top, one file a corner
   * - ``rdr/rdr_func.sdc``, ``rdr_shift.sdc``
     - the top's constraints, one file a mode
   * - ``rdr_bank/rdr_bank.gds``
     - the bank alone
   * - ``rdr_bank/rdr_bank.lef``
     - abstract of 159.30 um by 159.30 um, signal pins on M5 along one edge,
       supply pins on M6, M1 to M6 blocked over the whole outline
   * - ``rdr_bank/rdr_bank_slow.lib``, ``rdr_bank_typical.lib``,
       ``rdr_bank_fast.lib``
     - timing views of the bank, each written in a session with that corner
       alone
   * - ``rdr_bank/rdr_bank.v``
     - the bank's final netlist
   * - ``rdr_bank/rdr_bank_SS.spef``, ``rdr_bank_TT.spef``,
       ``rdr_bank_FF.spef``
     - the sign-off extraction of the bank, one file a corner
   * - ``rdr_bank/rdr_bank.sdc``
     - the bank's constraints, both modes in one file

Both levels' timing views are written from their constraints without the
driving cell (Viseite-RDR bank budgets, section How the set is checked).
Their clock-to-output arcs and clock tree paths carry no on-chip
variation, while their setup and hold arcs carry it, so timing with the
views must apply the constraints' ``set_timing_derate`` (run record Top
views and hand-off).

The top's views are written from the extraction of the top's sign-off run
on the same layout, ``SS.spef`` for the slow view, ``TT.spef`` for the
typical and ``FF.spef`` for the fast one. ``make signoff`` runs the
sign-off first, and ``make handoff`` then takes the views and the SPEF from
the same build. ``make views-top`` stops when a file of that extraction is
missing, or when the run's report (``build/signoff/rdr/report.json``) does
not record the checksum of the current ``6_final.def`` among its inputs. It
makes that check on every call, also when the views are up to date.

After writing, the setup tables of the ``hdr_*`` inputs (against ``clk``)
and of the ``apb_*`` inputs (against ``pclk``) are moved up by a guard,
because a view reads input setup optimistic (section Known limits). The
guard of a port group at a corner is the Elmore delay of its clock port's
net on the sign-off extraction of that corner, from the port to the load pin
that it reaches last. That delay is the sum over the nodes of the net of each
node's capacitance times the resistance that the node's path from the port
shares with the path to the load pin. The node capacitances are the SPEF's
ground and coupling capacitances, and at each load pin the largest input
capacitance that the corner's Liberty gives for that pin. A net with a loop
is solved as a network of conductances, which gives the same figure. The
guard carries no factor, for this reason. A view's clock pin is one lumped
capacitance, so the input driver charges the whole net at the port, and
the view then adds the net's own delay in its clock tree paths. In the
layout the driver sees the port charge ahead of the rest of the net, so it
charges the net no faster than it would charge the lumped capacitance, and
the load pin switches no earlier than the view's port. The view's clock is
therefore late by at most the net's own delay, and the Elmore delay bounds
the 50% delay of an RC tree. That bound holds for the arrival at the load
pin. The larger slew that the lumped load passes into the clock tree is not
bounded by it and rests on the margin below.

``flow/top/port_net_delay.py`` computes the guard and ``make views-top``
applies it with ``flow/top/scale_arc.py --offset``. The guard is taken from
the extraction that ``TOP_SIGNOFF`` names, the same files as the views, and
``make views-top`` writes no view when it can't be computed, for a missing
net on the clock port, a line of that net that it can't parse, a load that
no resistance reaches or a load cell that no library holds. The figures of
each run stand in ``build/top/views/setup_guard.txt``. On the release 1.1
layout the ``clk`` net has 124.9 ohm and 0.21 fF of wire from the port to
the first trunk buffer (a ``BUFx24_ASAP7_75t_L``), and the ``pclk`` net
562.2 ohm and 4.54 fF to the root buffer of its tree (a
``BUFx12_ASAP7_75t_L``). The SS, TT and FF files of that extraction are
identical, so the guard differs between corners only through the load pin's
capacitance. The read-back gives the view's input setup slack less
sign-off's, and a positive figure is optimistic (run record Views' setup
guard from the port net).

.. list-table::
   :header-rows: 1

   * - corner
     - inputs
     - load pin (fF)
     - guard (ps)
     - read-back without guard (ps)
     - read-back with guard (ps)
   * - slow
     - ``hdr_*``
     - 2.265
     - 0.298
     - -0.103
     - -0.401
   * - slow
     - ``apb_*``
     - 1.162
     - 1.796
     - +0.544
     - -1.251
   * - typical
     - ``hdr_*``
     - 2.446
     - 0.320
     - -0.023
     - -0.343
   * - typical
     - ``apb_*``
     - 1.252
     - 1.847
     - +0.488
     - -1.359
   * - fast
     - ``hdr_*``
     - 2.725
     - 0.355
     - -0.018
     - -0.373
   * - fast
     - ``apb_*``
     - 1.392
     - 1.925
     - +0.474
     - -1.451

The guard exceeds the optimism of the ``apb_*`` inputs by 1.25 ps to
1.45 ps. The ``hdr_*`` inputs read no optimism on this layout, and their
guard of 0.30 ps to 0.36 ps stays as margin. The read-back allows a view to
undercut sign-off by 2 ps, so a clock port net whose Elmore delay exceeds
2 ps plus the view's own optimism would fail it as pessimistic. The ``pclk``
net leaves 0.55 ps of that room at the fast corner.

``make check-views-top`` times the slow and the fast view, each in a wrapper
with the constraints' driving cell and load, and holds the worst setup and
hold slack of each port group to the top's sign-off figure at the same
corner. The sign-off figures come from a session that times the routed top
on the same extraction with the constraints as the sign-off run read them,
reference registers included, and that session must agree with the
sign-off run's own timing facts within 0.25 ps. The rule is:

.. list-table::
   :header-rows: 1

   * - ports
     - the view's slack is held to
     - allowed difference
   * - ``hdr_*`` and ``apb_*`` inputs
     - sign-off's slack
     - up to 2 ps below it, never above it
   * - ``hdr_ready``, ``verdict_*``, ``apb_*`` outputs
     - sign-off's slack less the credit of the reference register
     - up to 2 ps either way, and never above sign-off's slack

At an output, sign-off takes the clock arrival of the reference register of
the port budgets on the side of the launch, late for setup and early for
hold. It thereby credits the output with the reference register's whole
spread from early to late arrival, which no view can carry, because that
register lies inside the block. A chip timed with the views therefore sees
less slack at every output than the block's sign-off, by that spread. The
check measures it on the final layout at each corner. The figures below are
those of the release layout (run record Top views against sign-off).

.. list-table::
   :header-rows: 1

   * - clock
     - reference register
     - credit, slow (ps)
     - credit, fast (ps)
   * - ``clk``
     - ``u_context.header_line[64]`` slow, ``u_context.order_line[193]``
       fast
     - 76.1
     - 46.4
   * - ``pclk``
     - ``u_apb/gen_data[0].value[16]``
     - 24.5
     - 12.2

The credit is pessimistic and stays. On the release layout, the output hold
at the fast corner through the views is -10.9 ps at ``hdr_ready`` and
-0.5 ps at ``verdict_*``, against +35.9 ps and +45.7 ps in sign-off (run
record Release 1.1). A chip timed with the views therefore sees a hold
miss at those outputs that the layout does not have, and must either take
the block's own figures or give the receiving registers that much more
hold margin.

Each SPEF holds its own level's nets. Timing across both levels reads the
top's file of a corner and then the bank's file of the same corner once under
each instance, with the flat netlist, as ``flow/flat_timing.tcl`` does::

   read_spef rdr/rdr_SS.spef
   read_spef -path u_bank_n0 rdr_bank/rdr_bank_SS.spef
   read_spef -path u_bank_n1 rdr_bank/rdr_bank_SS.spef

and so on for ``u_bank_n2`` to ``u_bank_s3``. The top's SDC of the mode is
then read alone, since the bank's ports are internal nets there. The sign-off
extraction sets a resistance for each via layer. In the release run its SS,
TT and FF files of each level are identical, because one set of RC rules
serves every corner. The flow's own extraction (``6_final.spef``) takes no
via resistance. The figures of the bus plan and the top's clock figures of
section Clocks and scan were measured with it. The flat timing figures of Viseite-RDR bank budgets are on
the sign-off extraction of both levels (``make flat-timing-signoff``).

Every constraint file sources the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which sets the port
delays against the registers' mean clock arrival. On a layout with its clock
tree, the Tcl variable ``clock_tree_built`` must be 1 before an SDC is read,
or the delays count from the ideal clock edge. ``rdr_bank.sdc`` selects its
mode from the Tcl variable ``SIGNOFF_MODE`` (``func`` or ``shift``). Without
that variable it gives the layout flow's ``func`` constraints, in which
``scan_en`` is left free and timed over ten cycles.

Speed grades
------------

The block comes in two grades with the same function (release 1.2's, with
reason code 12), latency, outline, pins and pin order, routing layers and
supply pins, so that either drops into the same chip floorplan. Sign-off's
[frozen] check holds each level of the 1.125 GHz grade to release 1.2's
ports, pins, pin order and outline. What differs:

.. list-table::
   :header-rows: 1

   * - item
     - 1.0625 GHz (release 1.2)
     - 1.125 GHz (release 1.3)
   * - ``clk`` period in ``func``
     - 941 ps
     - 889 ps
   * - ``hdr_*`` budgets from the mean arrival
     - 612 ps
     - 578 ps
   * - verdict, APB, scan budgets
     - 470 ps, 4.5 ns, 5.0 ns
     - the same
   * - throughput at the workload
     - 1,029.5 verdicts/us
     - 1,089.7 verdicts/us
   * - mean clock arrival at the top's ``clk`` registers, slow, typical and
       fast corners
     - 519.6, 398.0 and 327.9 ps
     - 518.6, 397.2 and 327.1 ps
   * - a bank's power at the workload (sign-off run)
     - 41.01 mW
     - 43.61 mW
   * - the top's power at the workload, banks included
     - 344.2 mW
     - 366.6 mW
   * - SRAM power in the analysis, 256x128 and 256x64
     - 2.0 and 1.2 mW
     - 2.12 and 1.28 mW (scaled by 941/889)
   * - static drop, bank and top, VDD and VSS
     - 0.57%/0.51% and 0.90%/0.89%
     - 0.54%/0.63% and 0.96%/0.94%
   * - supply feed
     - a join every 43.2 um along every fourth M9 strap of each rail
     - the same
   * - timing, abstract and layout views
     - ``make handoff-1.2``
     - ``make handoff-1.3``; with spare cells (release 1.4) ``make handoff``
   * - bank cells of the flow's dont-use masters
     - 980 (allowed for this grade)
     - none
   * - spare cells
     - none
     - none in release 1.3; 581 a bank and 264 at the top in release 1.4
       (section Spare cells), with a bank power of 43.80 mW and a top power
       of 367.9 mW

The views of one grade do not time the other: each grade's Liberty views
carry its own clock-to-output arcs and setup and hold tables, and its SDC its
own period and budgets. The chip's tree must clock the parser's and the
sequencer's port registers later than the block's ``clk`` pin by the mean
arrival of the grade in use (section Clocks and scan), which the two grades
put within a few picoseconds of each other.

Spare cells
-----------

The layouts of release 1.4 carry spare cells at both levels, so that a
later change of function of the size of release 1.2's can be made in the
metal layers alone. Releases 1.1 to 1.3 carry none, and release 1.2's change
(reason code 12 for a zero quantity) was made as an ECO on all layers
(``flow/eco/bank_eco.tcl``): 17 new cells were placed beside the logic that
they join, the fill and decap cells there were taken out and put back, and
55 nets were rerouted. ``make handoff-1.4`` saves the routed databases from
which a metal-only ECO starts (``build/spare/eco_start/rdr_bank.odb`` and
``rdr.odb``, with their checksums). Release 1.5 takes 16 of the bank's
spares into use for reason code 13 (section The ECO of release 1.5).

The bank's set was sized on release 1.1's and 1.2's banks with
``flow/bank/spare_survey.tcl`` (run record Spare cells of the bank) and
measured again on release 1.3's, and the top's set on release 1.3's top
with ``flow/top/spare_survey.tcl`` (``make hub-survey-1125``). The figures
of release 1.4 come from the release run (run record Release 1.4).

The bank without spares
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Cells of the bank, final DEF
   :header-rows: 1

   * - kind
     - release 1.1 cells
     - release 1.1 area (um²)
     - release 1.2 ECO cells
   * - SRAMs
     - 8
     - 8,426.88
     - 8
   * - scan flops (SDFH)
     - 8,763
     - 3,197.22
     - 8,764
   * - clock gates
     - 124
     - 32.54
     - 124
   * - clock tree buffers and inverters
     - 661
     - 107.85
     - 661
   * - other buffers
     - 2,095
     - 189.99
     - 2,095
   * - other inverters
     - 1,470
     - 86.08
     - 1,471
   * - full and half adders
     - 142
     - 28.99
     - 142
   * - other logic gates
     - 5,049
     - 705.35
     - 5,064
   * - tie cells
     - 1
     - 0.04
     - 1
   * - tap cells
     - 3,625
     - 105.70
     - 3,625
   * - fill cells
     - 12,678
     - 264.61
     - 12,693
   * - decap cells
     - 40,416
     - 10,615.41
     - 40,417

Without SRAMs, taps, fill and decap the release 1.1 bank has 18,305 cells of
4,348.06 um², 12,361 of them in the phase table. With the SRAMs and taps
they fill 52.16% of the core of 24,692.98 um². The standard-cell rows cover
15,333.79 um², and the cells take 29.05% of them. Every other site holds a
fill or decap cell, 10,880.02 um² in all. In square bins of 20 um that lie
more than half over rows, the free share is 37.7% at the least (a bin of the
phase-table slot) and 82.9% at the median. Room for spare cells is therefore
found everywhere, and their cost is decap area.

From every cell of the entitlement check (``u_entitle/``) a run of free sites
that can take an ``SDFHx1`` is at most 1.08 um away, at the median 0.27 um
(one row). For the 209 cells of the permission compare (the cone from the
``u_perm.compare_*`` registers and the permission SRAMs to the next register)
it is at most 1.89 um, at the median 0.54 um. The entitlement check lies in
the port band, 368 of its 427 cells (release 1.2) under the phase-table slot
with their middle half in x = 74.1 um to 84.5 um, y = 20.4 um to 27.4 um.
The permission compare lies at the foot of the two logic channels, 79 cells
at x = 29.1 um to 35.3 um and 106 cells at x = 124.3 um to 132.2 um, with
their middle half between y = 33.3 um and 39.6 um.

The 17 cells of the release 1.2 ECO stand at x = 71.3 um to 87.9 um,
y = 5.8 um to 26.6 um. The farthest pin that one of them joins is 48.0 um
away (``zero_quantity_and_2``), because the 32 ``compare_quantity`` registers
are spread over x = 64.3 um to 81.3 um, y = 3.8 um to 28.9 um. The 54 signal
nets on the new cells have 515.8 um of routed wire, 8.5 um at the median.
At the ECO's placement the endpoints that it changed kept at least 239.5 ps
of setup slack at the slow corner and 27.0 ps of hold slack at the fast one
(``build/eco/bank/reports/route.log``).

Release 1.3's bank, measured again with the same script on its final DEF,
holds 17,927 cells of 4,357.63 um² and has the same room: the densest 20 um
bin is 37.5% free, and a free run for an ``SDFHx1`` lies within 1.22 um of
every cell of the entitlement check. The check's middle half lies in
x = 72.4 um to 83.8 um, y = 21.7 um to 28.2 um (slice 4, 366 of its 425
cells), and the permission compare's at the channel feet, x = 30.8 um to
33.4 um and 126.2 um to 129.5 um, with y from 34.2 um to 39.0 um. Both
stand where the plan of the groups below puts them, so the groups are
unchanged from the notes' first plan.

The top without spares
~~~~~~~~~~~~~~~~~~~~~~

The hub column runs from x = 1.08 um to 30.22 um, west of the banks, over
the whole height. In release 1.3 its 7,256 cells stand between y = 126.8 um
and 350.9 um, most of them at the spine's mouth (y = 150 um to 230 um) and
in the APB band at the north end, and none in the south half below the
mouth. At the slow corner on sign-off's extraction the hub's 2,145
registers outside the ingress have 99.8 ps of setup slack at the least,
139.9 ps at the first percentile, 581.6 ps at the tenth and 703.1 ps at the
median. The 177 ingress registers take the header pins directly and have
17.5 ps to 23 ps, and no change can be made on their paths
(``make hub-survey-1125``, release 1.3's layout).

Kinds of spare cells
~~~~~~~~~~~~~~~~~~~~

The spares stand in clusters on a grid over the standard-cell area of the
bank and over the hub column of the top, with a larger group at the bank's
entitlement check. A grid cluster holds eleven cells and a tie cell, which
cover one small change with one new register bit.

.. list-table:: Spare cells of each level
   :header-rows: 1

   * - master
     - grid cluster
     - bank entitlement group
     - bank
     - top
     - purpose
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 4
     - 92
     - 44
     - general two-input logic, any function with the inverters
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 4
     - 92
     - 44
     - general two-input logic, a term of an any-bit detect
   * - ``AND4x1_ASAP7_75t_R``
     - 1
     - 12
     - 56
     - 22
     - zero or all-ones detect of four bits (the release 1.2 change took ten)
   * - ``OR4x1_ASAP7_75t_R``
     - 
     - 4
     - 4
     - 
     - any-bit detect of four bits
   * - ``AND2x2_ASAP7_75t_R``
     - 
     - 3
     - 3
     - 
     - forcing a bit of a reason code, as release 1.2 did
   * - ``OR2x2_ASAP7_75t_R``
     - 
     - 3
     - 3
     - 
     - forcing a bit of a reason code, as release 1.2 did twice
   * - ``AO21x1_ASAP7_75t_R``
     - 1
     - 3
     - 47
     - 22
     - an extra term in a priority chain in one cell
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - 3
     - 47
     - 22
     - two-input multiplexer with a spare inverter on the select, or a
       hold path for a new register with an enable
   * - ``XNOR2x2_ASAP7_75t_R``
     - 1
     - 2
     - 46
     - 22
     - one compare bit
   * - ``INVx1``
     - 1
     - 4
     - 48
     - 22
     - polarity, and the true output of a spare flop
   * - ``BUFx2``
     - 1
     - 3
     - 47
     - 22
     - hold delay and fanout
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 3
     - 47
     - 22
     - one new register bit with scan
   * - ``ICGx1_ASAP7_75t_L``
     - 1 in each of the two clusters at the bank's channel feet
     - 1
     - 3
     - 
     - clock gate for a new register of several bits with a common enable
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 2
     - 46
     - 22
     - constant 0 for every spare input of the group but the scan and
       clock pins
   * - all
     - 12
     - 51
     - 581
     - 264
     - 

The inverter and buffer are RVT in the bank and LVT at the top, the
flavour that each level's dont-use list leaves them (the top's bars RVT
buffers and inverters). Every other logic spare is RVT, the flavour of most
of both levels' cells. The threshold voltage is set by base layers, so a
metal ECO can change neither a spare's flavour nor its size. The four-input
NAND and NOR of the kit exist only in the sizes that the flow's dont-use
list bars (``*xp*``), so the wide gates are ``AND4x1`` and ``OR4x1``.
``XNOR2x2`` is used because it is smaller than ``XNOR2x1`` in this kit
(0.594 um against 0.648 um). The kit has no multiplexer, and ``AO22x1``
with an inverter takes its place. The scan flop is the levels' own
``SDFHx1``, which has only ``QN``, so each flop has an inverter in its
cluster. The clock gate is the tree's flavour (``CLOCK_GATE_CELL``), into
which the bank's tree hook turns every clock gate; the dont-use list holds
``ICG*`` to keep the tools' repairs from using it, and the size checks count
the spares' masters apart. The top has no spare clock gate: a change there
is expected to add one or two register bits, for which an ``AO22x1`` hold
multiplexer is better, because it leaves the register's clock as the tree
built it.

Count
~~~~~

The release 1.2 change needed 17 cells, 4.1% of the 410 cells of the
entitlement check: ten ``AND4x1`` and one ``AND2x2`` for the zero detect, a
scan flop and an inverter for the new check register, and two ``AND2x2`` and
two ``OR2x2`` that turn the old accept into code 12. The entitlement group
holds these 17 cell for cell and 32 cells more, so that a second change of
that size can be made there together with the four grid clusters around it.

Elsewhere a metal change is expected to be small, a new term, a polarity or
a hold repair, which one grid cluster covers. The grid places a cluster
within 20 um (Manhattan, from a cell's centre to the cluster's) of every
standard cell, 23 um in the bank's phase-table slot, whose 12,472 cells are
mostly storage that a metal change can not extend.

.. list-table:: Count and cost, release 1.4 run
   :header-rows: 1

   * - item
     - bank
     - top
   * - grid clusters
     - 44, two of them with a clock gate
     - 22, two of them on ``pclk``
   * - other groups
     - the entitlement group, two parts
     - 
   * - spare cells with their tie cells
     - 581
     - 264
   * - share of the level's cells without spares
     - 3.26% of 17,799
     - 1.63% of 16,171
   * - spare flops
     - 47
     - 22
   * - scan chains
     - 2,202 and 2,203 flops
     - 2,315 and 2,316 top and bank flops
   * - spare area
     - 65.86 um², 1.49% of the cell area
     - 29.83 um², 1.14% of the cell area

Placement of the spares
~~~~~~~~~~~~~~~~~~~~~~~

Each group's cells are placed in up to three rows around its point, widest
first, and detailed placement legalizes them there. In the release run a
bank cluster spans 2.5 um (x plus y) at the median and 3.5 um at the most,
a top cluster 2.3 um and 3.2 um.

.. list-table:: Grid of the bank, R0, from the bank's origin
   :header-rows: 1

   * - area
     - groups
     - x (um)
     - y (um)
   * - port band, y = 1.08 um to 31.03 um
     - c00 to c15
     - 10.90 and every 19.64 to 148.38
     - 8.57 (c00 to c07) and 23.54 (c08 to c15)
   * - channel A, x = 18.88 um to 35.75 um
     - c16 to c21
     - 27.31
     - 148.10 and every 20.0 down to 48.10
   * - channel B, x = 123.53 um to 140.40 um
     - c22 to c27
     - 131.97
     - as channel A
   * - phase-table slot, x = 54.63 um to 104.65 um
     - c28 to c34, c35 to c41
     - 67.13, 92.15
     - 149.00 and every 18.5 down to 38.00
   * - feet of the channels, with a clock gate each
     - c42, c43
     - 27.31, 131.97
     - 36.00
   * - entitlement check
     - e0 (25 cells and a tie), e1 (24 cells and a tie)
     - 77.50, 84.50
     - 24.50, 18.50

.. image:: images/spare_map_bank.svg
   :width: 600
   :alt: the bank's spare cells in the release 1.4 run, SRAM columns in grey, each group named at its centre

The map is written by ``flow/spare_map.py`` from the final DEF of the
release run, and the centre of every group in that run is among the
spare-cell check's lines of ``signoff/reports/own_checks_1.4.txt``.

The notes' first grid put the slot's and the channels' rows 21.2 um apart.
On release 1.3's bank a cell of the slot then lay 23.01 um from the nearest
cluster's point, over the slot's reach, so the slot takes seven rows 18.5 um
apart and the channels six rows 20 um apart, two clusters more than the 42
of the first plan, which leaves every cell of that bank at least 1.33 um
within its reach (``flow/bank/spare_grid_reach.py``). The entitlement group stands between the compare registers and
the response registers of the check, within 10 um of 62.5% of its cells in
the release run.

.. list-table:: Grid of the top, R0, from the top's origin
   :header-rows: 1

   * - area
     - groups
     - x (um)
     - y (um)
     - clock of the flop
   * - APB band, y over 320.76 um
     - h00, h01
     - 8.36, 22.94
     - 341.0
     - ``pclk``
   * - rest of the hub column
     - h02 to h21, in pairs
     - 8.36, 22.94
     - 319.0 and every 22.0 down to 121.0
     - ``clk``

.. image:: images/spare_map_top.svg
   :width: 300
   :alt: the top's spare cells in the hub column in the release 1.4 run, the banks in grey, each group named at its centre

The top's reach follows from the hub's slack. A spare put into a hub path
adds its gate, about 60 ps for an ``AND4x1`` at the slow corner with its own
load, and the wire to the cluster and back, 2.35 ps for each um of reach
(0.173 fF/um in the flow's RC and 6.8 ps/fF in the kit's Liberty table at
small loads). At a reach of 20 um such a change costs about 107 ps, which
every hub register outside the ingress has in hand but one (99.8 ps, which
would allow 16.9 um), and 30 registers have less than the 130 ps of a
30 um reach. The plan takes 20 um, as in the bank. Two columns at the
quarter points of the column and rows 22 um apart keep every hub cell
within 18.3 um of a cluster in the release run. The rows start at
y = 121 um, below the lowest hub cell of release 1.3, and the spare-cell
check fails if a later layout puts a hub cell farther out.

The spine stations hold no spare cells. A station is a bank of pipeline
registers with a decode of a few gates on the update leg, and the latency
of 17 cycles is the specification's, so no station can gain a stage or a
term without a change of every bank's timing. A change of a bus's width
moves the banks' pins, which a metal-only ECO must keep. A station's hold
or setup repair after a metal change would be in its own hop's wire, which
the ECO reroutes, or in the hub's clusters at the spine's mouth.

How the spares are built
~~~~~~~~~~~~~~~~~~~~~~~~

* The spares are made after the first global placement, ahead of the scan
  stitching, in the hook that then stitches the chains
  (``flow/spare_create.tcl``), so that the stitching by location and the
  stitching again by clock after the tree take the spare flops as they take
  every other flop.
* Every input is tied. The group's ``TIELOx1`` drives all spare inputs of
  its group but the scan and clock pins, and its net (``spare_GROUP_low``)
  leaves the group nowhere. No spare input is tied to a rail, and none
  floats.
* Every output is open, but a spare flop's ``QN``, which is in its chain.
* Spare flops and clock gates have ``CLK`` on their group's clock port
  before the tree is built, so that the tree builder balances them with the
  other registers. ``SE`` is on ``scan_en``, ``D`` and ``ENA`` on the tie.
  At the top the hub's spare flops hang on the hub's tap with the hub's
  registers, the two in the APB band on the ``pclk`` tree and in chain 32.
* Every spare gate and tie cell, and every tie net, is ``dont_touch`` from
  its creation. Spare flops and clock gates are ``dont_touch`` once the tree
  is built and the chains are stitched again (``flow/spare_keep.tcl``),
  because a ``dont_touch`` flop can not be moved to a leaf or rewired.
* The spares are ``FIXED`` after detailed placement
  (``flow/spare_fix.tcl``), ahead of the repairs and their legalization.
* Fill and decap go in before detailed routing, after the spares, and take
  no spare's site.
* No spare is of a master of the level's dont-use list but the tree's clock
  gate, as above.

The spare-cell check (``flow/spare_check.tcl``, part of ``make check-bank``
and ``make size-check-top`` in release 1.4's build) reads the final DEF and
fails where a group's count or mix differs from the plan, an input floats,
is on a rail or is on another net than its group's tie, an output is
connected, a spare flop is off the tree or off a chain, a spare is not
``FIXED``, a fill or decap cell overlaps a spare, a cell lies beyond the
reach of the grid, or the entitlement group stands within 10 um of less
than half of the check. It was seen failing on a copy of the final bank
with one spare input left floating (``make test-spare-check``).

Rules for a metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only ECO starts from the routed databases of release 1.4, which
``make handoff-1.4`` saves and make rebuilds with the same bytes, and
changes wires and vias alone. The rules below are those that release 1.5's
change followed, corrected where it found them wrong or incomplete.

* Layers. The bank routes signals on M2 to M6 and the top on M2 to M7, and
  every M1 shape of their routing is the landing of a V1 via on a cell pin.
  An ECO changes V1 to M6 in the bank and V1 to M7 at the top. Its new via
  landings lie on the cells' M1 pins, so in release 1.5 the M1 mask kept
  its shapes' area and only V1 and the layers above changed. A comparison
  of the two GDS files, layer by layer (``flow/metal/mask_layers.py``),
  must show every layer below M1 unchanged and say whether M1 changed, and
  its list of changed layers is the list of masks to make again.
* Cells. No cell is added, removed, moved, resized or given another
  threshold voltage, fill and decap included. The ECO's sign-off
  configuration holds ``base_layers`` (every cell in its place, fill too)
  and ``clock_tree`` against release 1.4's final DEF, with goals of 0 on
  every cell figure, and no ``layers`` list, because sign-off holds a listed
  layer's wires net by net and the change reroutes nets on every routing
  layer. The ECO compares every instance by name, master, place and
  orientation (``flow/metal/compare_cells.py``).
* A spare gate is taken into use by taking its ``dont_touch`` and its tie
  net's off, moving its inputs from the tie net to the new signals and
  connecting its output, then setting ``dont_touch`` again. The tie cell
  keeps the inputs that are left. The stage stops where the change needs a
  cell that is no spare, or a spare that is already in use (an input off
  its tie, an output joined, or a second row of the map).
* Routing. The incremental global route is opened before any pin moves, the
  wires of every net whose pins changed are destroyed, and the detailed
  router routes them on the level's signal layers. In release 1.5 it left
  every other net's wires as they were. The stage holds it to that: it
  fails where another net's wire or a special net's shapes differ from the
  start, a cell changed, or a changed net is left without wires, with a
  routing violation or with an antenna violation, since a diode would be a
  new cell.
* A spare flop is taken into use by moving ``D`` from the tie to the new
  data. Its ``CLK`` stays on its leaf and its ``QN`` stays in its chain, so
  the chains keep their order and length. The new register's true value is
  ``QN`` through a spare ``INVx1``, of the next group where its own
  inverters are taken. The flop keeps its spare name, because a rename
  counts as a cell removed and one added. The project's equivalence proof
  can not pair it with the RTL register, so the proof's copy of the netlist
  gives it the register's name (``metal_registers`` in the map). The RTL
  register must then be on the same clock, ungated, and have no reset, as
  every spare flop's ``CLK`` is on an ungated leaf and scan flops have no
  reset.
* A spare clock gate is taken into use by moving ``ENA`` to the enable and
  joining ``GCLK`` to the new register's ``CLK`` pins, which then leave
  their leaf. They arrive later by the gate's delay, so hold into them must
  be timed. A new register of one or two bits is better made with an
  ``AO22x1`` as a hold multiplexer than behind a spare clock gate.
* The spare-cell plan of the level stays as it is, because it is hashed
  into the stamp of the layout that it made. The spares that an ECO takes
  into use are listed apart (``flow/metal/spares_used.txt``), the stage
  stops where its map and the list differ, and the spare-cell check holds
  the listed spares to being in use and every other spare to its tie.
* Timed afterwards: the ECO's own timing on the flow's extraction, setup at
  the slow corner and hold at the fast one, each in a session of its own
  that reads the constraints after the parasitics, on the changed endpoints
  and the slew and load limits of the changed nets, before sign-off; the
  changed level's whole sign-off run; flat timing of both levels on the
  sign-off extraction in both modes; at the top, the ingress window and
  the spine report; the scan shift check; the reset four-state check; the
  project's equivalence proofs of the routed netlists. A changed bank needs
  its views written again (one corner a session), whose abstract must equal
  the old one, and the top is then only read again with them, its DEF and
  netlist compared with the old ones byte for byte, and signed off over
  them.

The ECO of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

Reason code 13 (Viseite-RDR plan, section Release 1.5) takes 16 spares of
the bank's entitlement group, 13 of e0 and 3 of e1, and no grid cluster:
six ``AND4x1``, three ``INVx1``, three ``AND2x2``, three ``OR2x2`` and one
``SDFHx1``. ``make stage-bank-metal`` runs ``flow/metal/bank_metal.tcl`` on
release 1.4's routed bank, in a flow variant of its own, and then the
flow's final steps, the timing, the two comparisons and the spare-cell
check. The pins of 42 nets change, 15 of them new, and those 42 are routed
again. The figures of the release run are those of the run record
"Release 1.5", and the attempts that led to the stage are the run record
"Release 1.5 ECO: market order size in the metal layers".

.. image:: images/rdr_bank_metal.png
   :width: 600
   :alt: the ECO bank of the release 1.5 run around the entitlement check, x = 44 um to 92 um, y = 2 um to 32 um, the 16 used spares and the 42 changed nets highlighted

The picture is written by ``make image-bank-metal`` from the ECO bank's
final DEF, whose bytes are those of the release run's.

Spares left
~~~~~~~~~~~

After release 1.5 every grid cluster keeps its twelve cells. The
entitlement group keeps 33 of its 49 cells and both ties.

.. list-table:: The entitlement group after release 1.5
   :header-rows: 1

   * - master
     - e0, planned
     - e0, left
     - e1, planned
     - e1, left
   * - ``NAND2x1``
     - 2
     - 2
     - 2
     - 2
   * - ``NOR2x1``
     - 2
     - 2
     - 2
     - 2
   * - ``AND4x1``
     - 6
     - 0
     - 6
     - 6
   * - ``OR4x1``
     - 2
     - 2
     - 2
     - 2
   * - ``AND2x2``
     - 2
     - 0
     - 1
     - 0
   * - ``OR2x2``
     - 2
     - 0
     - 1
     - 0
   * - ``AO21x1``
     - 2
     - 2
     - 1
     - 1
   * - ``AO22x1``
     - 1
     - 1
     - 2
     - 2
   * - ``XNOR2x2``
     - 1
     - 1
     - 1
     - 1
   * - ``INVx1``
     - 2
     - 0
     - 2
     - 1
   * - ``BUFx2``
     - 1
     - 1
     - 2
     - 2
   * - ``SDFHx1``
     - 2
     - 1
     - 1
     - 1
   * - ``ICGx1``
     -
     -
     - 1
     - 1
   * - all
     - 25
     - 12
     - 24
     - 21

The bank has no ``AND2x2`` or ``OR2x2`` left. A later change that forces
bits of a reason code again must make its terms from ``AO21x1``, ``NAND2x1``
and ``NOR2x1`` with inverters, or from the grid's ``AO21x1`` and ``AO22x1``.

Cost at 889 ps
~~~~~~~~~~~~~~

.. list-table:: Release 1.3 against release 1.4, sign-off runs of each release
   :header-rows: 1

   * - figure
     - bank, 1.3
     - bank, 1.4
     - top, 1.3
     - top, 1.4
   * - setup, hold (ps)
     - +85.0, +11.5
     - +73.3, +11.1
     - +16.3, +6.8
     - +17.6, +7.8
   * - power at the workload (mW)
     - 43.61
     - 43.80
     - 366.6
     - 367.9
   * - cells without spares, with them
     - 17,935
     - 17,799, 18,380
     - 16,063
     - 16,171, 16,435
   * - SLVT
     - 4.7%
     - 5.9%
     - 0%
     - 0%

The bank's power rose by 0.19 mW (0.4%) and the top's by 1.3 mW (0.4%).
The share that the spares draw themselves, mainly in the clock pins of the
spare flops and clock gates, was not separated from the other differences
between the layouts. The bank lost 11.7 ps of setup slack and took more
SLVT cells, and the top's ingress window held its aim only with the window
repair of the run record Release 1.4 layouts.

Limits
~~~~~~

A metal-only ECO with these spares can not do the following.

* Add SRAM words or bits, widen a record, or change a table's size or
  organization. The SRAMs and their pins are fixed, and the number of
  phase-table segments is a parameter of the design.
* Add a field to the phase table, which needs a register in each of its 124
  entries (62 segments in two versions) for every bit, or a register of more
  than a few bits at one place. The bank's spares hold 47 flops in all, one
  to four at a place, and the top's 22, one at a place.
* Change a path that has little setup slack. A spare ``AND4x1`` put into a
  path adds about 47 ps to 60 ps at the slow corner (the kit's Liberty at
  10 ps to 20 ps of input slew and 1.4 fF to 2.9 fF of load), and up to
  about 24 ps more for 20 um of wire. The bank's setup slack at sign-off is
  73.3 ps, on the paths from the permission SRAMs through the quantity
  compare, so a change on them is one for a new layout. At the top the
  ingress, spine and verdict paths have 17 ps to 130 ps.
* Build a wide function at one place. The entitlement group and its four
  neighbouring clusters hold 16 four-input AND gates and six compare bits,
  so a new 32-bit compare against another field is out of reach.
* Resize a cell, change a cell's threshold voltage or add a delay cell. Only
  the spare ``BUFx2`` cells and the wire can fix hold.
* Change either level's pins. A metal ECO must keep the bank's abstract, so
  that the top is rebuilt unchanged.
* Add a clock, move many flops between leaves, or rebuild part of the clock
  tree.

The spare cells add faults that no test can reach, because their outputs
are open, and a fault list must class them so. The leakage of the spares
was not computed apart from the power totals above, and no metal-only ECO
has been made on this database.

Known limits
------------

The SRAMs (``fakeram_256x128`` and ``fakeram_256x64``) have a typical Liberty
view only, and every corner reads it. The bank's constraints derate the SRAMs'
cell delays by 10% early and late, twice the 5% of the other cells, to cover
the missing corners. What rests on that view is therefore an estimate: every
path from an SRAM read, which sets the bank's worst setup path at sign-off,
the hold at the SRAM inputs, and the power of the SRAMs, which sets each
bank's power and so the static drop of both levels. The flat timing reads the
top's constraints, which derate every cell by 5%, the SRAMs included, so it
times paths through the SRAMs with half the bank's derate, and the bank's own
sign-off run is the check for those paths. No port path of either level
passes an SRAM, so the timing views do not rest on it.

The static drop figures assume that the chip supplies the block as section
Power models it, and a chip supply that differs from that model needs the
top's drop computed again.

Because every constraint file sources those procedures, the files load
only where the sign-off command is installed, and another tool needs
``at_mean_arrival`` or the arrival that it returns at each corner.

The top's views give less slack at the outputs than the top's sign-off, by
the credit of section Hand-off views. A view's clock pin is a lumped load to
the input driver, while sign-off drives the extracted port net, whose
resistance shields part of that load. The driver then gives the view's
clock pin more delay and slew, the view's registers are clocked later than
in sign-off, and without a guard the view's input setup was optimistic by
up to 0.54 ps on the release 1.1 layout (``apb_*`` at the slow corner,
whose ``pclk`` net has 562 ohm). The guard of section Hand-off views takes
that out, and it grows with the port net's resistance and capacitance.

Clock gates of release 1.6
--------------------------

Release 1.6 clocks each SRAM only in a cycle with an access and loads the
bank's and the spine stations' request-side stages only behind their valid
(Viseite-RDR plan, section Release 1.6). Every new gate is an ``ICGx1``
to ``ICGx3`` through the design's clock-gate wrapper, with ``scan_en`` as
its test enable, so that in shift every register and SRAM is clocked in
every cycle and the chains keep their lengths.

.. list-table:: New clock gates
   :header-rows: 1

   * - level
     - gates
     - behind them
   * - bank
     - 8 SRAM gates and 10 stage gates, beside the 124 phase-entry gates
       and 3 spare gates of release 1.5
     - the 8 SRAM clock pins and 742 stage flops
   * - top
     - 12 station gates in the RTL, which the layout copies to the leaves
       of the top's tree as 98 gates of at most 16 flops (the release run)
     - the 1,148 request and update flops of the four stations

A request port of a bank now holds the last request of its position
between requests, where release 1.5 followed the hub in every cycle
(interface specification, section Bank ports). The response ports are 0
while their valid is low, as before.

The hand-off power of release 1.6 is taken over the bench's steady window
at the typical corner (run record Release 1.6): 19.58 mW a bank, 13.60 mW
of it the ``macro_mw`` adder of the SRAMs and 3.31 mW their clock pins, and
171.82 mW for the block, of which the top's own cells draw 15.20 mW.
Release 1.5 drew 43.87 mW a bank over the same window. The SRAM figures are
estimates on the kit's abstract SRAM model. At that power the static drop
is 0.26% on each rail inside a bank and 0.78% (VDD) and 0.86% (VSS) in the
top's grid, within 1.5% at each level.

.. figure:: images/rdr_bank_gated.png
   :width: 80%

   The routed bank of release 1.6, drawn by ``make gated-image-bank`` from
   the release run's final DEF and scaled to half size. The eight SRAMs
   stand in their four columns against the north edge, the phase table
   between the pairs, the port band along the south edge.

Because the bank's registers now lie about 19 ps later in its own tree, the
top brings each bank's clk pin that much earlier, and the hub's delay line
has six cells in place of four (run record Release 1.6 layouts). A
station's gated registers are clocked through copies of its gate at the
leaves of the top's tree.

Two steps of the top's flow are release 1.6's own (run record Release 1.6
layouts, section Second round of the top). After the global route, every
hold buffer that leaves at least 30 ps of hold on the worst path through it
is taken out, in rounds (``flow/gated/hold_trim.tcl``): the repairs before
it had padded paths that later setup repairs slowed again, among them the
joined responses of all positions ahead of the hub's return registers,
which position 0's station, clocked 116 ps ahead of the hub at the fast
corner, needs. And the spine hops' repair on the global routes sizes cells
only, since the dense inverter chains that it built there routed about
200 ps slower than the global route's estimate on the update bus. With
both, every hop to position 3 takes at most 60% of the period and the top
holds 14,854 cells (the plan's 16,000).

.. figure:: images/top_routed_gated.png
   :width: 100%

   The routed top of release 1.6, drawn by ``make gated-image-route-top``
   from the final DEF of its second release run, which the release run
   rebuilt byte for byte. The hub column stands at the west, the spine
   between the bank rows, and position 3's station at its east end.

For the project's own proof of the routed top, the proof's netlist joins
each station gate's copies into one gate again, once a script has checked
that every copy has the gate's enable and test enable and is fed from
``clk`` through buffers alone (``flow/gated/eq_gate_merge.tcl``, tested on
good and bad netlists by ``make test-eq-gate-merge``). The checker reads
clock buffers as wires, so under its clock model the copies are that one
gate; without the join it paired none of them with the RTL's gates and
ended undecided.

Tall outline
------------

The tall top (Viseite-RDR plan, section Tall outline) is a block of
361.0 um by 709.56 um for a slot about twice as tall as wide, with release
1.6's ports, their edges and their order: message in, ready, verdict,
``clk`` and ``rst_n`` on the west edge around its middle (y = 354.78 um),
between the two spines, and the APB and scan pins on the north edge over
the hub column. Its views come from ``make handoff`` under
``build/tall/handoff``, with the bank's of release 1.6 beside them, by the
rule of section Hand-off views. From release 1.8 it has the mended APB
crossing.

The chip's grid feeds it by the strip's rule (section Power): every fourth
M9 strap of each rail, the fed straps 43.2 um apart, with joins every
43.2 um along them. The sign-off configuration's sources for the tall
outline are 432 VDD points and 384 VSS points (``flow/power_sources.py
tall``). Its static drop and power over the steady window stand in the run
record Release 1.7; the drop stays within the top's 1.5% with the band of
leg registers at mid-height 88 um tall, where a band of the strip's 68 um
gave 1.52% on VSS at its east edge.

Sign-off status
---------------

Release 1.8 is built by one ``make signoff`` from a clean checkout of
commit faf5040 (run record Release 1.8). It lays out release 1.6's bank
with its sign-off run, which gives its figures again, and both tops from
the mended RTL over it. The strip top's hand-off is under
``build/crossing/handoff`` and the tall top's under ``build/tall/handoff``,
each with the bank's views, by the rule of section Hand-off views. The
strip top (``signoff/reports/rdr_crossing/summary.txt``) gives +15.3/+7.4 ps
of setup and hold, 171.15 mW (14.53 mW of its own cells) and 0.83%/0.84% of
static drop; the tall top (``signoff/reports/rdr_tall/summary.txt``) gives
+1.8/+11.3 ps, 172.03 mW (15.41 mW) and 1.05%/1.02%. A chip that reads
``STATUS`` after a core reset can rely on ``BUSY`` staying 1 until
``CORE_READY`` reads 1 only from this release on.

Release 1.6 is built by one ``make signoff`` that lays out both levels
with their clock gates from synthesis and runs both of its sign-off
configurations and the project's own checks (run record Release 1.6). The
bank's run (``signoff/reports/rdr_bank_power/summary.txt``) gives SIGNOFF
PASS with +95.1/+12.1 ps of setup and hold, 19.58 mW over the steady window
and a static drop of 0.26%, and the top's run over it
(``signoff/reports/rdr_power/summary.txt``) gives SIGNOFF PASS with
+14.9/+9.8 ps, 171.82 mW (15.20 mW of the top's own cells) and
0.78%/0.86%. Flat timing of both levels passes in both modes (+18.6/+10.6
ps in func, +9.8 ps of hold in shift), the ingress window is +15.0/+15.2
ps, the spine hops to position 3 take at most 60% of the period, the top
holds 14,854 cells, both routed netlists are proved equal to the RTL, and
the SRAM clock activity, the new gates' enable timing and the views'
read-back pass.

Release 1.5 is built by one ``make signoff`` that lays out release 1.4's
two levels, makes reason code 13 in the bank's metal layers, and runs both
of its sign-off configurations and the project's own checks (run record
Release 1.5). The bank's run (``signoff/reports/rdr_bank_metal/summary.txt``)
gives SIGNOFF PASS with +73.2/+10.8 ps of setup and hold, a static drop of
0.56%/0.54%, no cell added, removed, resized or moved and 42 nets rerouted
against release 1.4's bank. The top's run over it
(``signoff/reports/rdr_metal/summary.txt``) gives SIGNOFF PASS with
+17.6/+7.8 ps and 0.96%/0.95%, each bank at 43.9 mW. Flat timing of both
levels passes in both modes (+22.0/+10.4 ps in func, +6.5 ps of hold in
shift), the ingress window is +17.7/+16.8 ps, and the project's other
checks pass, the ECO stage's among them.

Release 1.4 is built by one ``make signoff-1.4``
that lays out both levels of the 1.125 GHz grade with their spare cells and
runs both of its sign-off configurations and the project's own checks (run
record Release 1.4). The
bank's run (``signoff/reports/rdr_bank_spare/summary.txt``) and the top's
run over it (``signoff/reports/rdr_spare/summary.txt``) give SIGNOFF PASS,
with +73.3/+11.1 ps of setup and hold and a static drop of
0.56%/0.54% in the bank, and +17.6/+7.8 ps and 0.96%/0.95% at the top with
each bank at 43.9 mW. Flat timing of both levels on the sign-off extraction
passes in both modes, the ingress window is +17.7/+16.8 ps, and the
project's other checks pass, the spare-cell check of both levels among
them.

Release 1.3 (``make signoff-1.3``) gave SIGNOFF PASS at both levels, with
+85.0/+11.5 ps in the bank and +16.3/+6.8 ps at the top (run record Release
1.3). Release 1.2 (``make signoff-1.2``) gave SIGNOFF PASS at both levels
once its top's [frozen] table was taken out, with +119.0/+9.9 ps in the
bank and +30.2/+11.2 ps at the top (run record Release 1.2, section
Sign-off again). Release 1.1 gave SIGNOFF PASS at both levels (run record
Release 1.1). ``signoff/pending`` keeps the 11 compare points of the symbol
hash that the rtl check covers by random cycles only (run record Top
equivalence with the RTL) and the 980 dont-use cells of the release 1.1
bank, and neither fails a check.
