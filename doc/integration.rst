Viseite-RDR integration
=======================

Viseite-RDR is placed in the chip as one hard block, the top ``rdr`` with its
eight banks ``rdr_bank`` inside. It stands between the session parser and the
order sequencer, which both lie to its west, and the ingress and verdict ports are on
its west edge. It takes one clock for its pipeline, one for its APB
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

The final layout has the die area 699.60 um by 353.16 um
(``build/top/orfs/results/asap7/rdr/base/6_final.def``). The banks stand on
the M5 track grid, so the channels come to 9.996 um and the hub column to
the 30.216 um that is left at the west end. The block is to be placed in
R0, with the west edge facing the parser and the sequencer.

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
     - 0.48 um apart, ``hdr_ready`` nearest the spine, then ``hdr_valid``
       and ``hdr_data`` from bit 0 upward
   * - west, below the spine
     - ``verdict_valid``, ``verdict_data[95:0]``
     - 97
     - M4
     - 0.48 um apart, ``verdict_valid`` nearest the spine, then
       ``verdict_data`` from bit 95 down to bit 0
   * - north, over the hub column
     - ``pclk``, ``presetn``, APB, ``scan_en``, ``scan_in[32:0]``,
       ``scan_out[32:0]``
     - 150
     - M5
     - from x = 0.5 um eastward, 0.195 um apart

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
     - 0 ps to 612 ps
     -
   * - ``func``
     - ``hdr_ready``
     -
     - 0 ps to 612 ps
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

The constraint files take the mean arrival from a helper that the installed
sign-off command provides, so they load only where that command is
installed.

Clocks and scan
---------------

``clk`` enters on the west edge at the spine's height. Its tree runs east
along the spine to the registers of the hub and the taps and to the ``clk``
pins of the eight banks. Each bank pin is driven early by the bank's own
insertion delay, which the bank's routed view gives as 323 ps at the slow
corner and 183 ps at the fast one, so that a station and the port registers
of its banks see the same edge. The ingress registers are clocked 45 ps ahead
of the others to open the hold window of ``hdr_data``. These figures come
from the run record Clock tree of the top.

``pclk`` enters on the north edge over the hub and drives a small tree for
the APB registers at the north end of the hub column. The two clocks are
asynchronous, and they meet only in the crossings of Viseite-RDR plan,
section Clocks, resets and modes.

.. list-table:: Clock trees of the final layout (run record Checks of the top beside sign-off)
   :header-rows: 1

   * - figure
     - slow
     - fast
     - typical
   * - top register arrival (ps)
     - 601 to 659
     - 385 to 420
     - 464 to 507
   * - bank registers against their station (ps)
     - +0.3 to +8.0
     - -11.5 to -7.6
     - -7.9 to -2.8
   * - worst clock-tree slew (ps), limit 60 ps
     - 54.2
     - 40.6
     - 44.8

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

``rst_n`` (core) and ``presetn`` (APB) are active low. Each is asserted
asynchronously and released through a two-stage synchronizer in its own
domain. ``rst_n`` feeds the hub's synchronizer and one in each tap, which
also resets the two banks of its position. ``presetn`` feeds the APB
synchronizer.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - while asserted
   * - ``rst_n``
     - 4 cycles of ``clk``, with the clock running
     - ``hdr_ready`` is low from the fall of ``rst_n``
   * - ``presetn``
     - 3 cycles of ``pclk``, with the clock running
     - ``apb_pready`` is low from the fall of ``presetn``

The lengths are those of the interface specification, section Clocks and
resets. After ``rst_n`` rises, ``hdr_ready`` first rises after the 273rd
edge that follows the release edge, while every bank clears its tables
(the interface specification, section Order header). Either reset may be
asserted at any time, alone or with the other, and the interface
specification, section Resets alone and together, states what each does to
the other domain.

Power
-----

The block has one supply pair, VDD and VSS, at the nominal 0.7 V. Its pins
are the M9 straps of the top's grid, which cover the whole die. The chip's
bumps or straps are to join them from above.

.. list-table:: Top grid
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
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
     - 21.6, and 5.4 over each bank
     - straps joining the M6 grid and the bank's M6 supply pins to M8
   * - M8
     - 1.6
     - 10.8
     - mesh over the whole die
   * - M9
     - 1.6
     - 10.8
     - mesh over the whole die, supply pins of the block

Inside each bank, M1 and M2 carry the cell rails, M5 and M6 the straps at a
pitch of 5.4 um, and M5 straps at 2.4 um pick up the SRAMs' M4 rails. The
bank's supply pins are on M6.

The drop of the top is computed with the supply brought in at modelled
bumps on the M9 straps. Each rail's bumps stand 43.2 um apart across the
straps and 21.6 um along them, with VDD and VSS staggered by 18.4 um and half
a row. A 16 um pad feeds its strap along its width, so each bump is three
points on the strap, 6 um apart. That gives 256 bumps on VDD and 240 on VSS.
A bump plan of the chip that is sparser than this must have the drop of the
top computed again.

The static drop is limited to 3% of the supply on each rail. Because the
drops of the two levels add, 1.5% (10.5 mV) is given to the bank, from its
M6 supply pins to its cells, and 1.5% to the top, from its sources to the
bank pins and its own cells (Viseite-RDR bank budgets, section IR drop).

.. list-table:: Static drop (estimates)
   :header-rows: 1

   * - level
     - grid and sources
     - VDD
     - VSS
     - run record
   * - bank
     - fed at its M6 pins under M7 straps 10.8 um apart
     - 0.48%
     - 0.46%
     - First sign-off run of the bank
   * - top
     - first grid, bumps 43.2 um apart along the straps
     - 1.92%
     - 2.17%
     - Routing of the top
   * - top
     - denser grid, bumps 43.2 um apart along the straps
     - within 1.5%
     - 1.66%
     - Routing of the top
   * - top
     - denser grid, bumps every 21.6 um along the straps
     - 9.9 mV (1.42%), worst of both rails
     -
     - Routing of the top

Each bank counts with the 41.0 mW of its own sign-off run on the workload,
36.8 mW of it in the SRAMs. The SRAMs have a typical view only, and the top's
drop sees each bank only through that figure, so every drop above is an
estimate. The bank was fed under M7 straps 10.8 um apart, and the top's grid
now places them 5.4 um apart over each bank, so the bank's figure errs on
the safe side.

Hand-off views
--------------

``make handoff`` builds the views of both levels and copies them into
``build/handoff``. It depends on ``views-bank`` and ``final-top``, which in
turn run every stage of each level from synthesis on.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - built by
   * - GDS
     - ``build/handoff/rdr/rdr.gds``, with the bank's GDS merged in, and
       ``build/handoff/rdr_bank/rdr_bank.gds``
     - ``final-top`` and ``final-bank`` (also ``gds-bank``)
   * - LEF of the bank
     - ``build/handoff/rdr_bank/rdr_bank.lef``
     - ``views-bank``
   * - Liberty of the bank, per corner
     - ``rdr_bank_slow.lib``, ``rdr_bank_typical.lib``,
       ``rdr_bank_fast.lib`` in ``build/handoff/rdr_bank``
     - ``views-bank``, one session per corner
   * - netlists
     - ``build/handoff/rdr/rdr.v`` with the banks as instances, and
       ``build/handoff/rdr_bank/rdr_bank.v``
     - ``final-top`` and ``final-bank``
   * - SPEF
     - ``build/handoff/rdr/rdr.spef`` and
       ``build/handoff/rdr_bank/rdr_bank.spef``
     - the flow's extraction in ``final-top`` and ``final-bank``
   * - SDC
     - ``rdr_func.sdc`` and ``rdr_shift.sdc`` in ``build/handoff/rdr``,
       ``rdr_bank.sdc`` in ``build/handoff/rdr_bank``
     - copied from the constraints

The stages can also be run one at a time. The bank's are ``synth-bank``,
``floorplan-bank``, ``place-bank``, ``cts-bank``, ``grt-bank``,
``route-bank``, ``final-bank`` and ``views-bank``, and the top's are
``synth-top``, ``floorplan-top``, ``place-top``, ``cts-top``, ``grt-top``,
``route-top`` and ``final-top``.

The bank's Liberty views are written from constraints without a driving cell
on ``clk``, as Viseite-RDR bank budgets, section How the set is checked,
requires. Their arcs through the SRAMs rest on the SRAMs' typical view, so
those arcs are estimates at the slow and fast corners. No target builds a
LEF or Liberty view of the top ``rdr``. The flat netlist is the top's
netlist linked with the bank's netlist at each of the eight instances, as
``make flat-timing`` links them. The SPEF files are the flow's own
extraction, which takes no via resistance from the technology LEF, unlike
the sign-off extraction (run record Scan, reset and flat timing checks).

``make signoff`` rebuilds both levels, runs the sign-off of each
(``signoff-bank``, ``signoff-top``) with the project's own checks of the
layout (``check-bank``, ``clock-check-top``, ``spine-check-top``,
``size-check-top``), and then ``scan-check-bank``, ``scan-check-top``,
``reset-x-check`` and ``flat-timing``.

Sign-off status
---------------

The bank ``rdr_bank`` is signed off. The top ``rdr`` is not signed off, and
its views are built from its routed layout. Its open items stand
in ``signoff/pending`` with their figures.
