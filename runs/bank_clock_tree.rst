Clock tree of the bank
======================

The bank's tree serves 8,763 scan flops, 124 clock gates of the phase table
(62 segments, two versions, 64 flops behind each gate) and the clock pins of
the eight SRAMs. It is built of buffers alone to the slew that the constraints
allow on clock paths (60 ps). The hook after the tree then schedules the SRAM
clocks, stitches the scan chains again by clock, reads the constraints again
so that the port budgets count from the tree's mean arrival, and repairs
setup and hold at the slow and the fast corner with a margin of 10 ps each.
The trials below ran on the placed bank of 62 segments with wires estimated
from the placement, the last one on the final placement.

Tree and fences
---------------

The first tree, built with the phase table and the port band still fenced,
took 1,602 buffers and left 72 ps of skew at latencies of 485 to 558 ps. The
buffers of each gated branch could not stand inside the exclusive phase-table
region, so a branch left its clock gate for the port band and came back up a
logic channel::

   <- clkbuf_leaf_5_u_phase__08053_ (BUFx6f f9 35,147 @467.1)
   <- clkbuf_3_0__f_u_phase__08053_ (BUFx6f f7 35,131 @410.7)
   <- clkbuf_2_0_0_u_phase__08053_ (BUFx8 f1 69,32 @313.4)
   <- clkbuf_0_u_phase__08053_ (BUFx2 f1 84,32 @259.3)
   <- u_phase/g_segment[7].g_version[1].u_gate.u_icg (ICGx1 83,65 @198.1)

The regions only steer global placement, so they are now released before
the repair that follows it, as the top does. The tree then took 570 buffers
for 15 ps of skew at latencies of 324 to 339 ps.

Scan chains
-----------

The chains were stitched by location after global placement, so neighbours
in a chain could hang on different branches of the tree. A link from ``QN`` to
``SI`` has about 25 ps of hold slack at the fast corner with a common clock,
and the derates took most of that wherever the branches split early. With the
10 ps margin, 1,879 ``SI`` pins were short at the fast corner, and the repair
put in 2,654 hold buffers, which would have taken the bank over 20,000 cells.

Each chain keeps its flops but is now stitched again after the tree: the
flops of one leaf net follow each other, and the leaf nets follow in the order
of their arrival at the fast corner, latest first, within steps of 4 ps walked
by location. A first attempt ordered single flops by their arrival at the slow
corner. It left 1,688 pins short, because the gated flops arrive late at the
slow corner and early at the fast one.

SRAM clocks
-----------

The tree balances the SRAM pins with the registers. To clock them about 40 ps
ahead, each SRAM clock pin gets two BUFx2 placeholders before the tree is
built, so that the tree brings an early branch to each SRAM, ending in a
driver of its own. After the tree the placeholders are taken out, and each
driver is tried from its own feed or the level above, at the SRAM or beside
the feed, and in six sizes. The trial nearest 36 ps ahead by the placement's
wires is kept among those that hold every pin of its nets under 54 ps at the
slow corner. The drivers are then held, with the rest of the tree, so that the
timing repair cannot lend their skew to data paths. Hanging the SRAMs from
higher tree nets without placeholders failed: near the SRAM pins no tree net
arrives early enough, and the long wires to earlier nets broke the slew limit.

Clock slew
----------

Aimed at 60 ps on the register pins alone, the tree kept its leaves under
that but left 56 inner pins over 60 ps at the typical corner, the worst
76.7 ps. The constraints now set 60 ps on all clock paths, which the
tree builder takes as its aim. The limit also binds at the slow corner.

Results
-------

Figures are after the repair that follows the tree. The hold column is the
worst over both corners.

.. list-table::
   :header-rows: 1

   * - tree
     - buffers
     - skew (ps)
     - hold buffers
     - WNS slow (ps)
     - hold (ps)
   * - regions kept, chains by location
     - 1,021
     - 61
     - 4,425, at the repair's cap
     - 30.2
     - -19.1
   * - regions released, chains by location
     - 570
     - 15
     - 2,654
     - 38.1
     - 9.8
   * - regions released, chains by leaf net
     - 558
     - 13
     - 363
     - 66.1
     - 10.0
   * - final bank, after the tree
     - 571
     - 19
     - 259
     - 35.6
     - 10.0

The final bank's tree, measured by ``make check-bank`` on the routed and
extracted layout:

.. list-table::
   :header-rows: 1

   * - corner
     - register insertion (ps)
     - port registers from the mean (ps)
     - SRAMs ahead of the mean (ps)
     - worst slew, all tree pins (ps)
   * - slow
     - 300.4 to 323.9, mean 311.4
     - 12.5
     - 43.0 to 52.5, mean 46.4
     - 55.6
   * - typical
     - 216.1 to 233.9, mean 223.5
     - 10.3
     - 30.8
     - 40.0
   * - fast
     - 165.6 to 183.0, mean 174.0
     - 8.9
     - 22.1
     - 36.4

The SRAM offset scales with the corner, so at the fast corner, where their
hold binds, the SRAMs are 22 ps ahead and hold buffers make up the rest.
The extracted wires put the SRAM pins 3 to 8 ps further ahead than the
placement's estimate that the trials use.
