Viseite-RDR plan
================

Viseite-RDR resolves each decoded order header from the session parser into a
verdict for the order sequencer. The symbol selects an instrument bucket in one
of eight banks, and the instrument record that matches gives the segment. A
hash of firm and segment then selects a permission bucket, again in one of the
eight banks, where the order is checked against the permission record and the
bank's copy of the trading-phase table. Both lookups go out along the spine and
back, so every message crosses it four times, and every message takes the same
path and the same number of cycles whatever its banks. The design is built in
ASAP7 at 1.0625 GHz, with about 172,000 cells and 64 SRAMs. Ports, registers,
record layouts, reason codes, hashes and the software rules are specified in
Viseite-RDR interface, cited below as the interface specification.

Levels and units
----------------

The design has two levels. The bank is hardened once and placed eight times.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
   * - top
     - ``rdr``
     - one
     - hub column, spine with four taps, table update and APB logic
   * - bank
     - ``rdr_bank``
     - ``u_bank_n0`` to ``u_bank_n3``, ``u_bank_s0`` to ``u_bank_s3``
     - four instrument ways, four permission ways, phase table, entitlement
       check, update receiver

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
   * - ``rdr_ingress``
     - top
     - ingress register at the west pins, 32-cycle slot counter, registered
       ``hdr_ready``
   * - ``rdr_hash``
     - top
     - symbol hash (bank and bucket) and permission hash of segment and firm
   * - ``rdr_context``
     - top
     - fixed delay lines that carry header and instrument fields to the
       permission launch and to the verdict
   * - ``rdr_spine_tap``
     - top, four copies (``u_tap0`` to ``u_tap3``)
     - request and update stations of one position, response OR and return
       station
   * - ``rdr_verdict``
     - top
     - reason merge and verdict register at the west pins
   * - ``rdr_apb``
     - top, ``pclk``
     - APB slave, staging registers, command, status synchronizers
   * - ``rdr_update``
     - top, ``clk``
     - command crossing, placement of writes and flips in reserved slots,
       version register, count of the bank clear after reset
   * - ``rdr_bank_inst``
     - bank
     - four 256x128 ways, way-1 to way-3 index hashes of the symbol, key
       compare, way select
   * - ``rdr_bank_perm``
     - bank
     - four 256x64 ways, way-1 to way-3 index hashes of segment and firm, key
       compare, per-way checks, way select
   * - ``rdr_phase_table``
     - bank
     - flop table of ``NUM_SEGMENTS`` segments in two versions of 64 bits,
       one read and one write port, a clock gate for each entry
   * - ``rdr_entitle``
     - bank
     - phase checks, segment range and the reason priority
   * - ``rdr_bank_update``
     - bank
     - update receiver and the clear sequence after reset

The SRAMs (``fakeram_256x128`` and ``fakeram_256x64`` of the ASAP7 platform),
the clock gates (``ICGx1_ASAP7_75t_R``) and the synchronizers stand behind the
wrappers ``rdr_sram_256x128``, ``rdr_sram_256x64``, ``rdr_clock_gate``,
``rdr_sync`` and ``rdr_reset_sync``. The hash masks are generated into
``rdr_hash_pkg`` from the masks that the interface specification lists.

Pipeline
--------

Edge E0 is the edge at which ``hdr_valid`` and ``hdr_ready`` are both high.
Bank edges count from the bank input register, as in the interface
specification, section Bank ports.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - place
     - bank edge
   * - E0
     - ingress register
     - hub, west pins
     -
   * - E1
     - symbol hash registered, version stamped
     - hub
     -
   * - E2
     - instrument request station
     - spine, tap of the bank's position
     -
   * - E3
     - bank input register
     - bank, port band
     - 0
   * - E4
     - SRAMs sample the way addresses (way hashes computed from E3)
     - bank, SRAM columns
     - 1
   * - E5
     - key compare, match and way fields registered
     - bank, logic channels
     - 2
   * - E6
     - way select into the bank output register
     - bank, port band
     - 3
   * - E7
     - return station (north OR south response)
     - spine, tap
     -
   * - E8
     - hub return register, at the end of the OR chain
     - hub
     -
   * - E9
     - permission hash registered
     - hub
     -
   * - E10
     - permission request station
     - spine, tap of the bank's position
     -
   * - E11
     - bank input register
     - bank, port band
     - 0
   * - E12
     - SRAMs sample the way addresses, phase entry read and registered
     - bank
     - 1
   * - E13
     - per-way match and checks, phase checks, segment range, registered
     - bank
     - 2
   * - E14
     - way select and reason priority into the bank output register
     - bank, port band
     - 3
   * - E15
     - return station
     - spine, tap
     -
   * - E16
     - hub return register
     - hub
     -
   * - E17
     - verdict register
     - hub, west pins
     -

A message whose instrument misses still occupies its permission slot, with the
request's valid low, so the timing of later messages never depends on a hit.
The latency limit of 20 cycles leaves three spare cycles. A station added on
one leg is taken from another leg so that the total stays at 17, or the latency
changes once for every bank alike.

Bus plan
--------

Each leg runs in registered hops of one cycle, from the hub to a station at the
bank's position and from the station to the bank, or back. A hop is one cycle
at any position, so every bank has the same latency. No leg passes through a
bank, and no bank carries a feedthrough.

.. list-table::
   :header-rows: 1

   * - leg
     - stations
     - cycles
     - layers
   * - instrument request
     - hub register (E1), tap station (E2), bank input register (E3)
     - 2
     - M6 along the spine with turns on M7, M5 down to the bank pins with
       jogs on M4
   * - instrument response
     - bank output register (E6), tap return station (E7), hub register (E8)
     - 2
     - M5 from the bank pins with jogs on M4, M6 along the spine with turns
       on M7
   * - permission request
     - E9, E10, E11
     - 2
     - as the instrument request
   * - permission response
     - E14, E15, E16
     - 2
     - as the instrument response
   * - update
     - hub register (E1 or E9), tap station, bank input register
     - 2
     - M4 along the spine with turns on M5, M5 down to the bank pins with
       jogs on M4

A request leg is one bus from the hub register, passing the four taps. Each tap
registers it and qualifies the valid of each of its two banks by the bank
number. A response leg is one bus as well. Each tap registers the OR of its
north and south banks (a bank drives zeros while its valid is low), and the
return hop runs west through the taps, where each tap ORs its own register
into the bus with an OR2 that stands in place of a repeater.

The taps stand at the middle of their positions along the spine, at x of about
111, 281, 451 and 621 um in die coordinates. The spine hop is thus about
100 um long at position 0 and 620 um at position 3. The hop from a station to
a bank pin is under 110 um at every position, because the pins are spread
along the 160 um edge that faces the spine.

.. list-table:: Planned hop delays at the slow corner, position 3
   :header-rows: 1

   * - leg
     - spine hop
     - station to bank
   * - instrument and permission request
     - 489 ps (52%) on M6
     - within the bank budgets
   * - instrument and permission response, with the OR chain
     - 518 ps (55%) on M6
     - within the bank budgets
   * - update
     - about 540 ps (58%) on M4, estimate
     - within the bank budgets

The update figure is an estimate. It adds to the request hop the 53 ps by
which the same 620 um hop was slower on M4 than on M6 in Viseite-RDR design
review (row DR-5). The station to bank hops are covered by the bank's port budgets,
given in Viseite-RDR bank budgets. Measured figures for every leg and position
come from the spine report at placement and are kept in the run records.

If placed timing shows any response hop above 65% of the period (612 ps), a
mid-spine station is added to both response legs at every position, and the
latency becomes 19 for every bank. Request and update hops are planned further
below that line. A request hop above it would need the same station on both
request legs and on the update leg together, because a write must stay in step
with the reserved slot.

A spine hop runs east-west on M6 or M4 but also turns north-south, from the
hub register to the spine and from the bus to each station. A station to
bank hop runs north-south on M5 but also jogs east-west wherever a station
stands beside its pins. Since each ASAP7 layer has tracks in one direction
only, every hop is planned on two adjacent layers, the first for its main run
and the second for its turns, and the router is given that range for every
net of the hop. At least two thirds of each hop's routed wire must lie on its
two layers.

Between the bank rows the spine is 30.24 um tall. It has 473 M6 tracks, of
which 413 are clear of the five pairs of M6 supply straps, and 630 M4
tracks. The two request buses (151 wires) and the two response buses (68
wires) take 53% of the clear M6 tracks, and the update bus (142 wires) 23%
of M4. Because the global router first spreads nets over the spine's rows
as if any layer could take them, M2 between the bank rows is kept for the
stations' own wiring, so that a bus net does not fall back to it where its
own layer is full in one row.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - domain
     - tree
   * - ``clk``
     - hub, spine taps, banks
     - enters on the west edge at the spine's height and runs east along the
       spine to the taps and the eight bank ``clk`` pins
   * - ``pclk``
     - APB registers at the north end of the hub
     - a small tree in the hub column

The clock frequencies are those of the interface specification, section Clocks
and resets.

.. list-table:: Timing corners
   :header-rows: 1

   * - corner
     - conditions
     - checks
   * - slow
     - SS, 0.63 V, 100 C
     - setup and hold
   * - fast
     - FF
     - hold and setup

Setup uncertainty is 28 ps and hold uncertainty 8 ps, with 5% on-chip
variation on cells and nets, early and late, and 10% on the SRAMs, whose views
are typical only.

The top's tree drives each bank's ``clk`` pin early by that bank's own
insertion delay, taken from its timing view, so that the spine stations and the
bank's port registers see the same arrival. In each bank the SRAM clock pins
are scheduled about 40 ps ahead of the bank's registers. The SRAM inputs need
50 ps of hold, 55 ps with the 10% derate, which a flop's fast-corner
clock-to-output of about 30 ps cannot give. The early clock covers most of the
difference and moves the SRAM read 40 ps earlier. Hold buffers make up the
rest.

The two clocks meet only in these crossings:

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - command request, with target, data and command held
     - ``pclk``
     - ``clk``
     - four-phase request and acknowledge, the request through a two-stage
       synchronizer, the held data sampled after it
   * - command acknowledge and hold
     - ``clk``
     - ``pclk``
     - two-stage synchronizer on each bit. The hold is one register, the
       acknowledge or a core that is not ready, so it stays 1 through a core
       reset and the clear. The request falls once both read 1, and the
       command's wait ends on the hold with ``CORE_READY`` (release 1.8 on;
       before it, on the acknowledge with ``CORE_READY``, which a core reset
       drops at one edge)
   * - ``VERSION``, ``CORE_READY``
     - ``clk``
     - ``pclk``
     - two-stage synchronizer on each bit

The constraints bound every crossing path with a maximum delay, and none uses
clock groups.

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
two-stage synchronizer in their own domain. Every other register resets
synchronously or not at all, because ASAP7 has no scan flop with an
asynchronous reset. The synchronized core reset reaches each bank through a
register in its tap, so the bank's ``rst_n`` is synchronous and is timed as
data. ``hdr_ready`` is the ready register ANDed with the reset synchronizer's
output, so it falls as soon as ``rst_n`` is asserted, and ``apb_pready`` is
formed likewise with the APB reset. The minimum reset lengths, and what a reset
of one domain does to the other, are those of the interface specification,
sections Clocks and resets and Resets alone and together.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz
with ``scan_en`` high. The clock gates take ``scan_en`` as their test enable,
so every register shifts. No chain mixes clocks, and no chain ends on the first
stage of a synchronizer. The reset synchronizers use flops with an asynchronous
reset, which have no scan version, and stay out of the chains.

.. list-table:: Scan chains
   :header-rows: 1

   * - chain
     - contents
     - clock
   * - bank chains 0 to 3
     - the bank's flops, stitched by location
     - ``clk``
   * - top chain ``4b + c`` (0 to 31)
     - a segment of top flops, then chain ``c`` of bank ``b``
     - ``clk``
   * - top chain 32
     - the ``pclk`` flops
     - ``pclk``

The ASAP7 scan flop has only an inverted output, so the value inverts at every
flop of a chain. At 64 segments a bank holds about 9,100 flops, so a top chain
is about 2,400 flops long (estimate).

Table updates and epochs
------------------------

Software stages a record in the APB registers and commits it. ``rdr_apb``
holds the target and data and raises the request. ``rdr_update`` samples the
held data once the request has crossed, acknowledges, and places the write in
a reserved slot, chosen as the interface specification states. The
reserved slot is the cycle in every 32 in which ``hdr_ready`` is low, and it
travels down the pipeline as an empty message.

A write is launched on the update bus in the cycle in which the reserved slot
leaves the hub on the leg of the table it writes. That is E1 for an instrument
write and E9 for a permission or phase write. The update leg has the same
stations as the request legs, so the bank takes the write at E3 or E11 and
writes it at E4 or E12, the edge at which the empty slot would have read that
table. A lookup and a write therefore never meet on an SRAM or a phase entry,
and the bank asserts this. Each tap raises ``upd_valid`` for the bank that an
instrument or permission write names, and for every bank on a phase write.

An epoch flip crosses like a commit and is taken in a reserved slot that
carries no write. It toggles the version register at ingress, which is the
only epoch state. Each message is stamped at E1 with the version it entered
under and carries that bit to both lookups. A write that follows a flip uses a
later reserved slot, 32 cycles on, and every message has read its last table
at E12, so no write lands while a message of the previous epoch can still
read. ``STATUS`` reads the version through a synchronizer.

After its reset is released, each bank writes zeros to every address of its
eight SRAMs and to every phase entry. The top counts the same cycles, with the
reset distribution delay through the taps and a margin, before ``hdr_ready``
first rises and before a command is taken.

What is visible at the ports is specified in the interface specification,
sections Table writes and epochs, Software rules, Order header and Resets
alone and together.

Floorplan
---------

Top
~~~

The die is a strip between the parser and the sequencer, which both lie to the
west. A hub column runs the full height at the west end, the spine runs east
from it between two rows of four banks, and the south row is mirrored so that
every bank's ports face the spine.

The die is 1 + 30 + 3 × 170 + 160 + 1 = 702 um wide. That is a core margin of
1 um at each end, the hub column of 30 um, and four banks of 160 um at a pitch
of 170 um, which leaves channels of 10 um between them, within the limit of
12 um. The die is 1 + 160 + 33 + 160 + 1 = 355 um tall, with the two bank rows
on either side of the spine. The request and response buses need 217 M6 tracks,
or 14 um of spine, and the spine is made 33 um tall to hold them with the taps'
cells and room for the mid-spine stations of the fallback in section Bus plan.
The channels carry no cells. The top's 12,000 cells take about 2,400 um² of the
32,700 um² of hub and spine (estimate), so the die size is set by the banks.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - hub column
     - 1 to 31
     - 1 to 354
     - ingress and verdict registers against the west pins, hashes, context
       delay lines, update logic, APB logic at the north end
   * - spine
     - 31 to 701
     - 161 to 194
     - taps ``u_tap0`` to ``u_tap3``, each about the middle of its position
   * - south row
     - 31 to 701
     - 1 to 161
     - ``u_bank_s0`` to ``u_bank_s3``, orientation MX
   * - north row
     - 31 to 701
     - 194 to 354
     - ``u_bank_n0`` to ``u_bank_n3``, orientation R0
   * - bank at position ``p``
     - 31 + 170p to 191 + 170p
     - by row
     -

Bank positions are snapped to the row and track grid and to the manufacturing
grid. As built, the bank is 159.30 um square, the hub column and the spine
are 30.24 um wide, the core margins are 1.08 um east and west and 2.16 um
north and south, and the die is 699.60 um by 353.16 um
(``flow/top/config.mk``). The 30.24 um spine holds the bus tracks with room
to spare (Viseite-RDR bus plan).

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - pitch needed
   * - west
     - ``clk``, ``rst_n``, ``hdr_*``, ``verdict_*``
     - 261
     - M4
     - 12.5 um of edge at the 48 nm pitch, against 353 um
   * - north, over the hub column
     - APB and scan
     - 150
     - M5
     - 7.2 um of edge at the 48 nm pitch, against 30 um

``clk`` and ``rst_n`` stand at the spine's height, with the header and verdict
pins on either side of them. The APB and scan pins stay over the hub column,
because the north banks block M1 to M6 east of it. There they use one M5 track
in four.

Bank
~~~~

The bank's outline follows from its area at a utilization of 53%, with the
SRAMs counted, and its width from the column plan.

.. list-table:: Bank area
   :header-rows: 1

   * - item
     - area (um²)
     - basis
   * - four ``fakeram_256x128``
     - 5,618
     - 16.72 um × 84.0 um each
   * - four ``fakeram_256x64``
     - 2,809
     - 16.72 um × 42.0 um each
   * - standard cells at 20,000 cells
     - 4,460 to 5,100 (estimate)
     - see below

The phase table takes about 58.5 um² a segment (128 scan flops of 0.3645 um²,
about 140 logic cells of about 0.08 um² and two clock gates), which is
3,430 um² at 20,000 cells. Lookups, checks and update add about 460 um², hold
repair about 130 um² and tap cells about 120 um². Cell area grows by 8% to 24%
from the scan netlist to routing, which gives 4,460 to 5,100 um². The outline
is then (8,427 + 4,460) / 0.53 = 24,300 um² to (8,427 + 5,100) / 0.53 =
25,500 um², a square of 156 um to 160 um.

Across the bank, from west to east, the SRAM columns and the logic between
them take 4 × 16.72 + 2 × 20 + 53.12 = 160.0 um. The outline is therefore
160 um by 160 um, and the utilization comes to 50% to 53% with the SRAMs
counted (estimate).

.. list-table:: Bank slices, R0, x from the west edge
   :header-rows: 1

   * - slice
     - x (um)
     - contents
   * - column 0, MY
     - 0 to 16.72
     - way 0, pins facing east
   * - channel A
     - 16.72 to 36.72
     - compares, match registers and SRAM input hold buffers of ways 0 and 1
   * - column 1, R0
     - 36.72 to 53.44
     - way 1, pins facing west
   * - phase-table slot
     - 53.44 to 106.56
     - ``rdr_phase_table``
   * - column 2, MY
     - 106.56 to 123.28
     - way 2, pins facing east
   * - channel B
     - 123.28 to 143.28
     - compares, match registers and SRAM input hold buffers of ways 2 and 3
   * - column 3, R0
     - 143.28 to 160.0
     - way 3, pins facing west

Each column stands against the north edge, away from the spine, with the
256x128 of its way from y = 76 um to 160 um and the 256x64 of the same way
from y = 34 um to 76 um. The 34 um band along the south edge holds the port
registers, the entitlement check and the update receiver, and is the port band.
Every SRAM's pins lie on its west edge in the R0 abstract, so column 0,
mirrored, faces channel A with column 1, and column 2 faces channel B with
column 3. The phase table fills its slot at a local density of 55% to 65%
(estimate) and may reach into the port band below it.

The bank has 369 signal pins, all on the south edge, on M5. They are placed in
the order of the data flow from west to east: instrument request (74),
instrument response (61), permission request (75), permission response (7),
update (141), then clock, reset and scan (11). At the M5 pitch of 48 nm they
need 17.7 um of edge. Spread over 160 um they lie about 0.43 um apart, one pin
in nine tracks. An MX copy keeps the same order from west to east, so the taps
see one pin plan in both rows.

Power
-----

.. list-table::
   :header-rows: 1

   * - level
     - layers
     - use
   * - bank
     - M1, M2
     - standard-cell rails
   * - bank
     - M5, M6
     - straps over the cell area, M5 straps over the SRAMs joining their M4
       rails, supply pins on M6
   * - top
     - M1, M2, M5, M6
     - rails and straps over the hub and spine rows
   * - top
     - M7
     - straps over each bank joining its M6 pins, and over the hub and spine
   * - top
     - M8, M9
     - mesh over the whole die

Static IR drop is held within 3% of the supply on each rail. Because the drops
of the two levels add, 1.5% is given to the bank (from its M6 supply pins to
its cells) and 1.5% to the top (from its sources to the bank pins and the
top's own cells). At the nominal 0.7 V each share is 10.5 mV. The drop is
computed with 2.0 mW for each 256x128 and 1.2 mW for each 256x64.

.. list-table:: Power, estimate
   :header-rows: 1

   * - part
     - power
     - basis
   * - 32 SRAMs 256x128
     - 64.0 mW
     - 2.0 mW each
   * - 32 SRAMs 256x64
     - 38.4 mW
     - 1.2 mW each
   * - registers clocked every cycle and clock gates
     - about 12 mW
     - about 12,000 at about 1 µW each at 1.0625 GHz, clock pin and tree share
   * - logic and repair cells
     - about 15 mW
     - about 100,000 cells at about 0.15 µW
   * - total
     - about 130 mW
     - about 190 mA at 0.7 V, of which a bank draws about 22 mA

The phase-table flops are clock gated and change only on phase writes, so they
add little beyond leakage, which this estimate leaves out. The workload run of
the testbench gives the activity from which the sign-off power and drop are
measured.

Threshold voltages
------------------

Synthesis and repair may use LVT, RVT and SLVT cells. SLVT cells stay at or
below 28% of the cells at each level, counted separately for the bank and the
top. LVT is not limited. SLVT is meant for the paths that need it at the slow
corner, which are the compare and way select after the SRAM read and the spine
hops.

Size
----

The first estimate gave the top 12,000 cells and had no line for the repair
buffers on the spine wires or for hold cells. The released top holds 16,427,
of which 4,648 are repair buffers, most of them repeaters on the hops
between stations, and 1,796 hold cells, of which 843 pad the ingress ports
and 425 the context lines. The repairs vary from layout to layout: other
layouts of the same netlist held 15,213 to 17,132 cells, with 2,853 to
4,555 repair buffers. The top's plan is now 16,000 cells.

The bank's plan is now 18,300 cells, its measured count, and the total
162,400. ``NUM_SEGMENTS`` was set with hold repair estimated at 0.276
buffers a flop, about 2,400 cells a bank, which came from scan chains
stitched by location (Viseite-RDR plan, section Value of NUM_SEGMENTS). The
routed bank needs 535 hold cells, because its chains are stitched again
leaf by leaf after the tree and its SRAMs are clocked about 40 ps ahead of
the registers (run record on the bank's clock tree). The 1,900 cells that
the estimate held for hold repair are the difference to 20,000.
``NUM_SEGMENTS`` stays at 62, since it sets neither capacity nor throughput
and the RTL is frozen. The counts of the table are those of the release
1.0 run (run record "Release 1.0"). In release 1.1, with the clock trunk and
the spine on its planned layers, the top holds 16,070 cells against the same
plan (run record "Release 1.1"), and the bank is unchanged.

.. list-table::
   :header-rows: 1

   * - level
     - plan (cells)
     - measured (cells)
     - main contents, measured
   * - bank
     - 18,300
     - 18,305
     - 8,887 registers and clock gates, 6,763 logic cells, 1,100 repair
       buffers, 661 clock tree buffers, 535 hold cells, 359 port buffers
   * - top
     - 16,000
     - 16,427
     - 3,799 registers and clock gates (context lines about 1,500 flops,
       spine stations about 1,500), 5,639 logic cells, 4,648 repair buffers,
       1,796 hold cells, 383 clock tree buffers, 162 port buffers
   * - total
     - 162,400
     - 162,867
     - eight banks and the top, with 64 SRAMs
   * - spares (release 1.4)
     - 4,912
     - 4,912
     - 581 a bank and 264 at the top (integration notes, section Spare
       cells), apart from the rows above

Counts are of logic cells, without tap, end-cap, fill and decap cells. The
rows of the levels hold no spare cells, and their plans are not raised by
them: the size checks count the spares apart. In release 1.4 the bank
holds 17,799 cells without its spares and the top 16,171 (run record
"Release 1.4").

``NUM_SEGMENTS`` is a parameter of ``rdr_bank``, with its default in
``rdr_pkg``. Any value from 32 to 80 is accepted. It changes the size of the
phase table only, and neither capacity nor throughput. After the first
placement with scan, ``NUM_SEGMENTS`` is set within that range so that the
placed bank, with scan and hold repair, comes nearest 20,000 cells. The first
estimate (about 270 cells a segment in the phase table, about 2,400 for the
lookups, checks, update and clear, and 1,000 to 2,500 hold cells) gave 56 to
61 segments, depending on the hold repair. The
cell-count run record gives the counts behind the choice.

Value of NUM_SEGMENTS
~~~~~~~~~~~~~~~~~~~~~

``NUM_SEGMENTS`` is 62. The first synthesis at 64 segments gave 15,138 cells,
about 198 a segment in the phase table. Placed with scan flops, the bank came
to 17,535 cells at 62 segments, 17,461 at 63 and 18,246 at 64. With the hold
repair estimated at 0.276 buffers a flop, these give 19,953, 19,914 and
20,734 cells, so 62 and 63 lie equally near 20,000 within the spread of the
repair, and 62 was taken because the hold cells that the estimate leaves out
can only raise the count. The counts are the run record on cell counts.

Release 1.2
-----------

Release 1.2 rejects an order whose quantity is 0 with reason code 12
(``ZERO_QUANTITY``). Release 1.1 accepts such an order, because 0 is never
above a maximum. The code is the last in the bank's priority chain, so it is
given only where no code from 1 to 11 applies, and the highest code is then
12, which leaves ``perm_rsp_reason[4]`` at 0.

The change is made in ``rdr_entitle`` at stage E13. The compare stage's
quantity gets a zero detect, whose result is registered in the check register
``check_zero_quantity`` beside the other checks, and stage E14 gives code 12
where the chain gave an accept. Latency, throughput, ports and the top are
unchanged.

The bank's layout is signed off in release 1.1 and carries no spare cells, so
the change is made as an all-layer functional ECO on the routed bank. The
frozen RTL, tests and scripts of release 1.1 stay as they are, and the RTL,
model, testbench and constraint changes are patches that the build applies
to a copy. The top's routed database is read again with the changed bank's
views and is not changed. The ECO and its figures are the run record
"Release 1.2 ECO: zero quantity".

Release 1.3
-----------

Release 1.3 is a second speed grade of release 1.2: the same function, with
reason code 12, at 1.125 GHz (889 ps) at the slow corner, with hold at the
fast one. The latency stays 17 cycles at every bank, and the memories, the
outline, the pins and pin order, the routing layers and the supply feed are
those of release 1.2, so that either grade drops into the same chip
floorplan. The throughput goal at 889 ps is 1,080 verdicts per microsecond
(31 of 32 cycles give 1,089.7), and the latency limit stays 20 cycles.

Both levels are laid out anew from release 1.2's sources, with code 12
synthesized, by release 1.1's flow and scripts. The grade's constraints keep
the budgets' shares: ``hdr_*`` at 65% of the period (578 ps), the verdict at
470 ps, the APB at 4.5 ns, the scan ports at 5.0 ns in ``shift``, the bank's
ports at 40% of the period (355.6 ps) from the mean arrival. No RTL change was
made. What the layouts change against release 1.1's, and why, is the run
record "Release 1.3 layouts"; the spine keeps its stations, so two hops to
position 3, at 66.6% and 65.7% of the period, stay over the 65% at which
this plan calls for a mid-spine station (section Bus plan).

The two grades' sign-off configurations:

.. list-table::
   :header-rows: 1

   * - grade
     - bank
     - top
   * - 1.0625 GHz (releases 1.1 and 1.2)
     - ``signoff/rdr_bank.toml``, ``signoff/rdr_bank_eco.toml``
     - ``signoff/rdr.toml``, ``signoff/rdr_eco.toml``
   * - 1.125 GHz (release 1.3)
     - ``signoff/rdr_bank_1125.toml``
     - ``signoff/rdr_1125.toml``
   * - 1.125 GHz with spare cells (release 1.4)
     - ``signoff/rdr_bank_spare.toml``
     - ``signoff/rdr_spare.toml``
   * - 1.125 GHz, reason code 13 in the metal layers (release 1.5)
     - ``signoff/rdr_bank_metal.toml``
     - ``signoff/rdr_metal.toml``

Release 1.4
-----------

Release 1.4 is the 1.125 GHz grade laid out again with spare cells at both
levels, so that a later change of function of the size of release 1.2's can
be made in the metal layers alone (integration notes, section Spare cells).
The function, the RTL, the constraints, the latency, the memories, the
outline, the pins and pin order, the routing layers and the supply feed are
release 1.3's, and sign-off's [frozen] check holds both levels to release
1.3's ports, pins, pin order and outline. The spares are made by the layout
after the first global placement and are not in the RTL. Each bank holds
581 spare cells in 44 grid clusters and an entitlement group, and the top
264 in 22 clusters over the hub column; the spine stations hold none. The
layouts keep release 1.3's settings and add one, a repair of the ingress
paths alone on the routed top (run record "Release 1.4 layouts").

Release 1.5
-----------

Release 1.5 rejects a market order (order type 1) whose quantity is 65,536
or more with reason code 13 (``MARKET_ORDER_SIZE``). The code is the last in
the bank's priority chain, after code 12, so the highest code is 13 and
``perm_rsp_reason[4]`` stays 0. The detect looks at every bit from 31 to 16,
as the interface specification states it, although only quantities up to
524,287 pass check 11.

The change is made in ``rdr_entitle`` as code 12's was. The compare stage's
order type and quantity get a detect at stage E13, whose result is
registered in the check register ``check_market_order_size`` beside
``check_zero_quantity``, and stage E14 gives code 13 where the chain gave an
accept. Latency, throughput, ports, pins and the top's logic are unchanged.

The change is made on release 1.4's routed bank in the metal layers alone,
from spare cells that release 1.4 placed. No cell is added, removed, moved,
resized or swapped, fill and decap included. Release 1.4's sources, scripts,
settings and spare plan stay as they are, so that release 1.4 still builds
with the same bytes. The RTL, model, testbench and constraint changes are
patches of their own, which the build applies to a second copy of release
1.2's sources.

Cells and spares
~~~~~~~~~~~~~~~~

The compare registers are scan flops with ``QN`` alone, so each holds the
complement of its bit. Bits 31 to 16 are zero when the ``QN`` of each is 1,
which four ``AND4x1`` find in groups of four and a fifth joins. An order
type of 1 is ``AND4x1`` of bit 0's true value and the complements of bits 1
to 3. The check register is a spare flop whose ``D`` takes the detect; its
``CLK`` stays on its leaf and its ``QN`` in its chain, and an ``INVx1`` of
the group's other part (e1, beside the response registers, since the detect
takes both of e0's) gives its true value. Where the chain gave an accept, an ``AND2x2``
makes the reject of code 13 (binary 1101), three ``OR2x2`` set bits 3, 2 and
0 of the code, and another ``AND2x2`` clears the accept.

.. list-table:: Cells of the change, from the bank's entitlement group
   :header-rows: 1

   * - function
     - master
     - cells
     - spares
   * - quantity bits 31 to 16 zero
     - ``AND4x1``
     - 5
     - ``spare_e0_and4x1_0`` to ``_4``
   * - any of those bits set
     - ``INVx1``
     - 1
     - ``spare_e0_invx1_1``
   * - order type 1
     - ``INVx1``, ``AND4x1``
     - 2
     - ``spare_e0_invx1_0``, ``spare_e0_and4x1_5``
   * - detect
     - ``AND2x2``
     - 1
     - ``spare_e0_and2x2_0``
   * - check register and its true value
     - ``SDFHx1``, ``INVx1``
     - 2
     - ``spare_e0_sdfhx1_0``, ``spare_e1_invx1_0``
   * - reject of code 13, new accept
     - ``AND2x2``
     - 2
     - ``spare_e0_and2x2_1``, ``spare_e1_and2x2_0``
   * - code bits 3, 2 and 0
     - ``OR2x2``
     - 3
     - ``spare_e1_or2x2_0``, ``spare_e0_or2x2_0``, ``spare_e0_or2x2_1``
   * - all
     -
     - 16
     -

The change takes every ``AND2x2`` and ``OR2x2`` of the bank (the grid
clusters hold none), six of the group's twelve ``AND4x1``, three of its four
``INVx1`` and one of its three scan flops. The map from function to spare is
``flow/metal/eco_map.tcl``.

The pins of 42 nets change: 15 new nets on the spares' outputs, the
``QN`` nets of the 16 quantity registers and the four order-type registers,
the four old next-state nets of ``response_accept`` and of bits 3, 2 and 0
of ``response_code``, the spare flop's chain net and the two tie nets of
the group. These 42 are the only nets that the ECO routes again, so the
bank's sign-off configuration allows at most 42 rerouted nets. The clock
nets, the scan enable and every other net keep their wires.

Release 1.6
-----------

Release 1.6 is release 1.5 at lower power. The function (code 13
included, now synthesized from the RTL), the latency of 17 cycles, the
throughput, the ports, the pins and pin order and the outline stay as they
were, and both levels are laid out again from synthesis with release 1.4's
spare plans and settings. The changes are clock gates through the design's
clock-gate wrapper ``rdr_clock_gate``, each taking ``scan_en`` as its test
enable, so that every register and SRAM behind one is clocked in every
cycle of ``shift``.

The kit's SRAM Liberty charges 1.345 pJ on every edge of ``clk``, whether
``ce_in`` is set or not. At 889 ps that is 3.03 mW a macro, 24.2 mW of the
bank's 43.9 mW over the bench's steady window, and each macro is read or
written in about one cycle in eight. The pipeline's data registers load in
every cycle, and their buses run along the spine to every station.

Gates
~~~~~

.. list-table:: Clock gates of release 1.6
   :header-rows: 1

   * - gate
     - enable
     - registers or macro
   * - ``u_sram.u_clock_gate`` in each SRAM wrapper, 8 a bank
     - the macro's access enable, which also drives ``ce_in``
     - the macro's ``clk``
   * - ``u_inst.u_input_gate``, ``u_perm.u_input_gate``
     - the request's valid
     - bucket, key or firm, segment and version of the input stage
   * - ``u_entitle/u_input_gate``
     - ``perm_req_valid``
     - the order fields of the input stage
   * - ``u_inst.u_compare_gate``, ``u_perm.u_compare_gate``,
       ``u_entitle/u_compare_gate``
     - the input stage's valid
     - the compare stage's key, firm, segment, version and order fields
   * - ``u_inst.u_select_gate``
     - the compare stage's valid
     - the four ways' record fields, 236 flops
   * - ``u_entitle/u_check_gate``
     - the compare stage's valid
     - the check register
   * - ``u_phase/u_read_gate``
     - the permission input stage's valid
     - the phase table's read register
   * - ``u_update/u_input_gate``
     - ``upd_valid``
     - table, way, address and record of the update input stage
   * - ``u_tapN/u_inst_gate``, ``u_perm_gate``, ``u_upd_gate``, 3 a station
     - the hub's valid with a bank of the station's position, or for an
       update also a phase write
     - the station's request and update registers

These keep loading in every cycle, as in release 1.5. The top ORs the
response ports of all banks, and the return stations OR those of both
banks of a position, so every response port must be 0 while its valid is
low (interface specification, section Bank ports): the bank's response
registers, ``select_match``, whose zero masks the selected fields, and the
return stations stay ungated. So do the ingress registers, because a gate
on ``hdr_valid`` at the 578 ps input budget would cost about 60 ps against
a window of +17.7 ps, the hub's context lines, which carry a valid in 31 of
32 cycles, the registers with a reset and the valids. Every gated stage
holds its last value between valids, and the stage after it reads the
value only behind its own valid.

Clock structure
~~~~~~~~~~~~~~~

Each SRAM is clocked from the tree's branch to it, through its gate and the
driver that the tree's hook tunes, to the macro's pin. While the bank's
tree is built, the gate steps aside and four placeholder buffers stand
ahead of the pin, so that the branch comes early enough to cover the gate's
delay as well as the driver's. The hook then takes the placeholders out,
puts the gate back between the branch and the driver, tunes the driver as
before and places the gate beside it by query. A gate can not drive the
25 fF pin within the slew limit itself. The SRAM clock pins land 41.8 to
49.1 ps ahead of the registers' mean at the slow corner, against the aim of
36 ps and release 1.5's 31.5 to 37.1 ps. The bank's stage gates are sinks
of the bank's tree, and their registers lie within -13 to +15 ps of the
bank's mean.

The top builds a tree of its own below each clock gate, and below a
station's gate that tree put the gated registers 100 to 150 ps behind the
station's other registers. The station's gated registers are therefore
kept on the station's tap while the top's tree is built, and each leaf's
share, 16 registers at most, is then gated by a copy of the station's gate
with the same enable and test enable, fed one level above the leaf and
sized ``ICGx1`` to ``ICGx3`` to its loads, which puts its registers within
about 13 ps of where the tree put them.

Timing of the enables
~~~~~~~~~~~~~~~~~~~~~

Every gate latches its enable on the low phase, so the enable must settle
before the rising edge at the gate's clock pin, which comes ahead of its
registers by the gate's delay. The enables come from registers (the valids
and the SRAM access enables) or, at a station and at the bank's input
stages, from the request ports with the station's decode. On the flat
design and the sign-off extraction at the slow corner (run record Release
1.6, the second release run):

.. list-table:: Worst setup slack of each new gate's enable
   :header-rows: 1

   * - gate
     - slack (ps)
   * - SRAM gates, ``u_inst``
     - +191.0 to +282.6
   * - SRAM gates, ``u_perm``
     - +199.0 to +325.6
   * - ``u_inst`` input, compare and select gates
     - +394.4, +508.3, +385.8
   * - ``u_perm`` input and compare gates
     - +312.6, +508.7
   * - ``u_entitle`` input, compare and check gates
     - +348.2, +511.7, +500.6
   * - ``u_phase/u_read_gate``, ``u_update/u_input_gate``
     - +396.2, +408.3
   * - station request gates, over their copies
     - +324.3 to +462.2
   * - station update gates, over their copies
     - +267.1 to +386.4

The bank's figures are the worst over the eight banks.

Expected saving
~~~~~~~~~~~~~~~

The saving was estimated from release 1.5's power by group over the steady
window (run record Power of release 1.5 by group). Every SRAM figure rests
on the kit's abstract SRAM model, which charges a cycle without an access
like one with it, and is an estimate.

.. list-table:: Expected saving by group
   :header-rows: 1

   * - group
     - release 1.5 (mW)
     - expected (mW)
     - cause
   * - bank SRAM clock pins
     - 24.24
     - 3.3
     - clocked in one cycle in 7.3, the measured access rate
   * - bank gated stage registers
     - 1.55
     - 0.3
     - clock pins and data loaded only behind a valid
   * - bank SRAM drivers and the rest
     - 18.07
     - 18.1
     - the ``macro_mw`` adder of 13.60 mW and SRAM leakage of 1.03 mW
       are unchanged
   * - bank
     - 43.87
     - 21.7
     -
   * - station request and update registers
     - 2.08
     - 0.5
     - each station loads for its own position only
   * - spine request nets to the banks
     - part of 4.84
     - 0.5 less
     - a station's outputs change only for its own position
   * - top's own cells
     - 17.44
     - 15.4
     -

The release run measured 19.58 mW a bank and 15.20 mW for the top's own
cells: the bank saved more than expected, because the logic behind the
gated stages stops toggling too, and the top as expected. The first
release run's top drew 16.07 mW, because its hold and repair buffers grew
by 0.72 mW; the second layout of the top trims the hold buffers with hold
to spare after the global route and holds fewer buffers than release 1.5
(run record Power of release 1.6 against release 1.5).

Tall outline
------------

The tall outline is a second top level for a slot about twice as tall as
it is wide, made in release 1.7. It holds release 1.6's bank byte for byte
and keeps release 1.6's function, ports, clocks, modes, port budgets,
latency of 17 cycles and throughput. The module stays ``rdr``, and the
sign-off level is ``rdr_tall``. The one RTL change splits the response
chain in two, one for each spine. Position 1 closes spine A's chain into
position 0, position 3 closes spine B's into position 2, and the hub ORs
the two chains ahead of its return register. The change is a patch that
the build applies to a fourth copy of the sources, release 1.6's copy with
the patch.

Floorplan
~~~~~~~~~

The banks stand in four rows of two. Each pair of rows faces a spine, as
the strip's two rows face its spine, and the south row of each pair is
mirrored so that its ports face the spine. The hub column runs the full
height at the west. Bank ``u_bank_<n|s><p>`` stands at position ``p``:
positions 0 and 1 on spine A, 2 and 3 on spine B, the even position in
column 0 and the odd one in column 1, north of its spine for ``n``. The
columns stand at the strip's x of positions 0 and 1. The y ranges are those
of the rows as placed.

.. list-table::
   :header-rows: 1

   * - region, north to south
     - orientation
     - banks or cells
     - positions
     - y (um)
   * - row A-north
     - R0, pins facing south
     - ``u_bank_n0``, ``u_bank_n1``
     - 0, 1
     - 548.10 to 707.40
   * - spine A
     -
     - ``u_tap0``, ``u_tap1``
     - 0, 1
     - 517.86 to 548.10
   * - row A-south
     - MX, pins facing north
     - ``u_bank_s0``, ``u_bank_s1``
     - 0, 1
     - 358.56 to 517.86
   * - middle channel
     -
     - no planned cells
     -
     - 351.00 to 358.56
   * - row B-north
     - R0, pins facing south
     - ``u_bank_n2``, ``u_bank_n3``
     - 2, 3
     - 191.70 to 351.00
   * - spine B
     -
     - ``u_tap2``, ``u_tap3``
     - 2, 3
     - 161.46 to 191.70
   * - row B-south
     - MX, pins facing north
     - ``u_bank_s2``, ``u_bank_s3``
     - 2, 3
     - 2.16 to 161.46

.. list-table::
   :header-rows: 1

   * - column, west to east
     - x (um)
     - contents
   * - hub column
     - 1.08 to 31.296
     - hub logic, the trunks of every leg and the clock trunk's fork
   * - column 0
     - 31.296 to 190.596
     - positions 0 and 2
   * - column channel
     - 190.596 to 200.592
     - no planned cells
   * - column 1
     - 200.592 to 359.892
     - positions 1 and 3

The outline follows from the bank, 159.30 um square, and the strip's
margins and widths. Across, the core margins of 1.08 um, the hub column of
30.24 um, two banks and the column channel of 10.0 um give 1.08 + 30.24 +
159.30 + 10.0 + 159.30 + 1.08 = 361.0 um. Up, the core margins of 2.16 um,
four banks, two spines of 30.24 um and the middle channel of 7.56 um give
2.16 + 4 × 159.30 + 2 × 30.24 + 7.56 + 2.16 = 709.56 um. The die is
256,151 um², with an aspect of 1.97, against the locked goal of at most
262,000 um². The hub column may widen to 36 um if its trunks need it,
which gives 260,238 um², still within the goal. Every channel stays at
12 um or less. The bank columns are snapped to the M5 track grid, so the
column channel is 9.996 um as placed and the hub column ends at the
banks' west edge at x = 31.296 um.

The middle channel of 7.56 um, 28 rows, puts spine A's rows 356.4 um above
spine B's, 66 pitches of 5.4 um. The strip's M8 straps stand 5.4 um apart
with a VSS strap over the VSS pins of both rows of a spine, and those pins
lie at the same offset from each spine's rows, so the same straps lie over
the supply pins of both spines. The grid script stops where the spines are
not a whole number of M8 pitches apart.

The hub stands at mid-height between the spines, at y = 354.78 um. The
ingress and verdict registers are placed against the west pins there, and
the hub registers that launch and capture the spine legs in a band at
mid-height, where the buses fork, 88 um tall (the spine's rows and 30 um on
either side, where the strip's mouth has 20 um, which at mid-height left
the static drop on VSS at 1.52%). The APB logic and its
synchronizers stand at the north end of the column (the last 30.24 um),
under the APB and scan pins. The ports, their edges and their order are
release 1.6's, placed by the strip's rule: ``clk`` and ``rst_n`` at the
middle of the west edge, message in above them and the verdict below, and
the APB and scan pins eastward over the hub column on the north edge.

Spines and legs
~~~~~~~~~~~~~~~

Each request bus and the update bus leaves its hub register and forks in
the hub column, north to spine A and south to spine B, and runs east along
each spine past the stations of its two positions. The stations are
release 1.6's, with their registers, gates and cycles, and every leg keeps
its two hops of one cycle. Each response leg runs west along its own spine
through the OR chain of its two positions and then along the hub column to
the hub, where the two chains meet in an OR ahead of the return register.
Viseite-RDR bus plan, section Tall outline, gives every leg at every
position.

The longest leg runs from the hub to position 1 or 3, about 180 um of
trunk and 270 um of spine, against 620 um of spine to position 3 in the
strip. Its spine hop is estimated at 490 to 520 ps, 55% to 58% of the
889 ps period, below the 65% at which a mid-spine station would be added.
The estimate rests on the strip's hops to position 2, whose worst paths ran
384 to 489 um in release 1.1 and took 466 to 526 ps in release 1.4
(Viseite-RDR bus plan, sections Measured delays and With spare cells). The
latency stays 17 cycles at every bank.

Trunk layers
~~~~~~~~~~~~

In the hub column the trunks run north-south. The request and response
trunks run on M7 with jogs on M6, and the update trunk on M5 with turns on
M4. These are the planned layer pairs of the spine hops, with the roles of
the two layers exchanged in the column, so every hop keeps its range for
the router and its share in the spine report, at least two thirds of its
routed wire on its two planned layers. The global routes keep every hop on
its pair. The detailed router could not route the request and response
spine hops held to M6 and M7 (or to any range above M3) through the hub
column's cells, so they are opened to every routing layer for it, and
keep 44 to 70% of their routed wire on M6 and M7; the update and bank hops
keep their ranges and all of their wire on their pairs (run record Release
1.7 layouts). The request and response hops therefore miss the plan's two
thirds.

The track shares follow from the platform's technology LEF and the core
grid of the strip. A pair of supply straps is counted as blocked across
its whole width, the gap between the two straps included, with the
spacing to the next track on either side, as the strip's spine was counted
(section Bus plan).

.. list-table:: Trunk tracks in a hub column of 30.24 um
   :header-rows: 1

   * - layer
     - tracks
     - supply straps in the column
     - clear tracks
     - trunk wires
     - share
   * - M7, pitch 64 nm
     - 472
     - two pairs of 0.544 um straps 0.544 um apart, every 21.6 um, 27
       tracks a pair
     - 418
     - 223: instrument request 77 and permission request 78, with the
       hub's valid and bank number, and the responses 61 and 7
     - 53%
   * - M5, pitch 48 nm
     - 630
     - five pairs of 0.12 um straps 0.072 um apart, every 5.4 um, 8 tracks
       a pair
     - 590
     - 144: valid, bank, table, way, address and data
     - 24%

Each half of the column, north and south of the fork, carries one copy of
every request bus and of the update bus and the response chain of its own
spine, so the shares hold over the whole height. Counted with the 8 tracks
in the gap of each M7 pair, the request and response share would be 51%.
All five legs on M7 alone would take 367 of the 418 clear tracks (88%).

Clock
~~~~~

``clk`` enters the west edge at the hub. A trunk of ``BUFx24`` stages, at
most 85 um apart, runs from the port into the hub column and forks there,
north up the column to spine A and south to spine B, and then east along
each spine to one tap a position, at the x of that position's sinks. Each
position's banks and stations share its tap, so that the tree builder
balances the banks' ``clk`` pins against the stations. The two spines
mirror each other about the fork, so the bank clock pins of both spines
are balanced to one insertion delay, position by position. Positions 0 and
2, next to the hub column, take their taps about 150 um of trunk ahead of
positions 1 and 3, and get no delay cells ahead of them.

The hub is fed back from the north branch's stage that feeds position 0's
tap, about 245 um along the branch from the fork, through a tap cell, a
return leg of the trunk's own cells and a trim of small buffers. It is not
fed at the entry, where it would lie about 400 ps ahead of the stations
and the bank registers, which arrive at about 600 ps at the slow corner.
The return leg scales from corner to corner as the positions' branches do,
so the hub follows the stations' common arrival at every corner, and the
ingress registers are built ahead of the hub.

The hub's trim and the ingress registers' lead are set by the ingress
window, which must keep 15 ps on each side at sign-off. The derates of the
constraints (5% early and late) act on the whole clock path of the
ingress registers and of the reference register of the port budgets,
which share no credit for their common path at a port, so the window
narrows by about a tenth of the hub's latency at the slow and the fast
corner together. Aimed exactly at the stations' common arrival, with four
delay cells ahead of positions 0 and 2 and the ingress registers built
30 ps ahead as in release 1.6, the window came out about 18 ps wide, against
30. Without the positions' delay cells the stations' common arrival and
the hub come about 70 ps earlier at the slow corner. With three cells in
the hub's trim the hub lies within 17 ps of that common arrival (16.3 ps
after it at the slow corner and 11.4 ps at the fast one on the release
layout), and the ingress registers are built 40 ps ahead of the hub, which
takes hold buffers off their paths; at 45 ps they left the port registers'
bound of 44.45 ps from the mean arrival. The window still misses its aim
(run record Release 1.7 layouts). The run record of the tall top's
release run gives the arrivals measured at each corner, of the hub, the
ingress registers, the stations of each position and each bank's
registers.

Supply grid
~~~~~~~~~~~

The tall outline takes the strip's grid, M1 to M9 over the hub, spines and
channels and M7 to M9 over the banks, unchanged in the new outline. The
chip feeds it by the strip's rule (Viseite-RDR integration, section Power):
every fourth M9 strap of each rail is fed, the fed straps 43.2 um apart,
with a join every 43.2 um along each, a join being three points 6 um
apart. The sign-off configuration's sources are generated by
``flow/power_sources.py tall`` from the grid settings and the outline, 432
VDD points (nine straps of 16 joins) and 384 VSS points (eight straps of
16 joins). The static drop at the top is held to 1.5% on each rail, the
top's share.

Spare cells
~~~~~~~~~~~

The hub column's spare grid is derived from the floorplan by query, with
the strip's cluster and rule (integration notes, section Spare cells): two
columns of clusters at the quarter points of the hub column (x = 8.36 um
and 22.93 um), and rows spread evenly over the core's height at most 21 um
apart, which gives 34 rows 20.74 um apart from y = 697.03 um down to
12.53 um. That is 68 clusters of eleven cells and a tie each, 816 cells. A
cell is then at most a quarter of the column's width (7.3 um) across and
10.4 um along from a cluster, within the reach of 20 um (Manhattan, from a
cell to the centre of the nearest cluster), which is judged over the whole
hub column, because its logic, the trunks' repeaters and the port
registers reach over its whole height. The two clusters in the APB band at
the north end clock their flop by ``pclk``, the others by ``clk``. The
strip's plan, at fixed points from y = 341 um down to 121 um, would leave
every cell north of about 360 um or south of about 100 um without a
cluster in reach, the APB logic among them, and would clock its ``pclk``
clusters at y = 341 um, about 340 um south of the APB logic.

Power
~~~~~

The trunks' switching is budgeted against the top's own-cell goal of
17 mW. A request bit runs from the hub along about 180 um of trunk to each
spine and about 280 um along each, about 920 um of wire against 650 um in
the strip (30 um in the hub column and 620 um of spine). Release 1.6's top
spends 3.39 mW over the steady window in the switching of its repair and
port buffers, most of them the spine's repeaters, which drive its wires
(run record Power of release 1.6 against release 1.5, and its generated
table of the groups, whose switching column gives the figure).
Scaled by the longer wire, that gives an estimated +1.4 mW on release
1.6's 15.20 mW, leaving 0.4 mW, under the 0.5 mW below which the plan
gives each spine its own copy of the hub's request registers, loaded only
for a message to that spine. The estimate scales every one of those
buffers by the wire ratio and counts the update and response wires with
the request bits. The copies were not built: a routed tall layout of the
trials measured the top's own cells at 15.43 mW over the steady window
(trial x3 of run record Release 1.7 layouts, sign-off's power check), and
the copies were held back on that figure. The layout of the release run
(t14) then drew 16.56 mW (the sign-off power check's instance table of
that run, less the banks' rows), 0.44 mW under the goal, as the estimate
had it, so by the plan's rule the copies are owed and stay open (run
record Release 1.7).

Sign-off names
--------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - limits file
     - modes
     - clocks
   * - top
     - ``rdr``
     - ``signoff/rdr.limits.toml``; at 1.125 GHz, with and without spares,
       ``signoff/rdr_1125.limits.toml``; with the power goals of release
       1.6, ``signoff/rdr_power.limits.toml``
     - ``func``, ``shift``
     - ``clk``, ``pclk``
   * - tall top, sign-off level ``rdr_tall``
     - ``rdr``
     - ``signoff/rdr_tall.limits.toml``, with release 1.6's power goal
       of the top and a die area of at most 262,000 um²
     - ``func``, ``shift``
     - ``clk``, ``pclk``
   * - bank
     - ``rdr_bank``
     - ``signoff/rdr_bank.limits.toml``; at 1.125 GHz, with and without
       spares, ``signoff/rdr_bank_1125.limits.toml``; with the power goals
       of release 1.6, ``signoff/rdr_bank_power.limits.toml``
     - ``func``, ``shift``
     - ``clk``

.. list-table:: Bank instances
   :header-rows: 1

   * - bank
     - instance
     - position
     - row
     - orientation
   * - 0 to 3
     - ``u_bank_n0`` to ``u_bank_n3``
     - 0 to 3, west to east
     - 0, north
     - R0
   * - 4 to 7
     - ``u_bank_s0`` to ``u_bank_s3``
     - 0 to 3, west to east
     - 1, south
     - MX

In the tall outline the instances keep their names and bank numbers and
stand as section Tall outline gives.

The workload run of the testbench prints ``FIGURE verdicts_per_us``, the
verdicts per microsecond at the run's clock period, and
``FIGURE latency_cycles``, the one latency seen. The run fails if any message
has a different latency. The top's limits file holds the goals on both.
