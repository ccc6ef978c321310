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
   * - command acknowledge
     - ``clk``
     - ``pclk``
     - two-stage synchronizer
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

The workload run of the testbench prints ``FIGURE verdicts_per_us``, the
verdicts per microsecond at the run's clock period, and
``FIGURE latency_cycles``, the one latency seen. The run fails if any message
has a different latency. The top's limits file holds the goals on both.
