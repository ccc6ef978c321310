Viseite-RDR bus plan
====================

Every message of Viseite-RDR crosses the spine four times, out and back for
the instrument lookup and again for the permission lookup. A table write
takes a fifth leg, the update bus, which runs like a request. Each leg runs
in two registered hops of one cycle, from a hub register to a station in the
tap of the bank's position and from that station to the bank's input
register, or the reverse on a response leg. Because a hop takes one cycle at
any position, every bank sees the same edges, and the verdict leaves at edge
E17 whatever banks the message used. Edges count as in Viseite-RDR plan,
section Pipeline, with edge E0 at the transfer of the header.

Positions
---------

Position ``P`` (0 at the west) holds one tap and two banks, which share the
tap's stations. The four taps are instances of ``rdr_spine_tap`` that differ
only in the parameter ``POSITION``, so the stations, registers and cycles
below are the same at every position. Bank numbers are those of the
interface specification, section Tables and records, and the bank origins
are those of the top's final DEF.

.. list-table::
   :header-rows: 1

   * - position
     - tap
     - north bank (R0)
     - south bank (MX)
     - bank origin x (um)
   * - 0
     - ``u_tap0``
     - ``u_bank_n0`` (bank 0)
     - ``u_bank_s0`` (bank 4)
     - 31.296
   * - 1
     - ``u_tap1``
     - ``u_bank_n1`` (bank 1)
     - ``u_bank_s1`` (bank 5)
     - 200.592
   * - 2
     - ``u_tap2``
     - ``u_bank_n2`` (bank 2)
     - ``u_bank_s2`` (bank 6)
     - 369.888
   * - 3
     - ``u_tap3``
     - ``u_bank_n3`` (bank 3)
     - ``u_bank_s3`` (bank 7)
     - 539.184

The bank's signal pins are on M5 along the edge that faces the spine, grouped
by leg in the order of the data flow. The MX copy keeps every pin at the same
x, so both banks of a position present a leg at the same place. The ranges
below are those of the bank's LEF view, from the bank's west edge.

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - x (um)
   * - instrument request
     - 74
     - 3.024 to 31.056
   * - instrument response
     - 61
     - 32.592 to 55.632
   * - permission request
     - 75
     - 57.168 to 85.584
   * - permission response
     - 7
     - 87.120 to 89.424
   * - update
     - 141
     - 90.960 to 144.720
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 11
     - 146.256 to 150.096

Stations
--------

Every register below is named as in the RTL. ``P`` is the position and
``u_bank_*`` either bank of it. A request or update station holds one copy
of the fields for both banks and a separate valid for each, qualified by the
bank number, so the field registers of a station drive the pins of two banks.

.. list-table::
   :header-rows: 1
   :widths: 14 28 30 28

   * - leg
     - launch
     - station in ``u_tapP``
     - capture
   * - instrument request
     - E1, ``u_hash.inst_valid``, ``inst_bank``, ``inst_bucket``,
       ``inst_key``, ``inst_version``
     - E2, ``north_inst_req_valid``, ``south_inst_req_valid``,
       ``inst_req_bucket``, ``inst_req_key``, ``inst_req_version``
     - E3, ``u_bank_*.u_inst.input_valid``, ``input_bucket``,
       ``input_key``, ``input_version``
   * - instrument response
     - E6, ``u_bank_*.u_inst.response_valid``, ``response_hit``,
       ``response_index``, ``response_segment``, ``response_lot_class``,
       ``response_collar_low``, ``response_collar_high``
     - E7, ``inst_valid``, ``inst_hit``, ``inst_index``, ``inst_segment``,
       ``inst_lot_class``, ``inst_collar_low``, ``inst_collar_high``
     - E8, ``u_return.valid_e8``, ``hit_e8``, ``index_e8``,
       ``segment_e8``, ``lot_class_e8``, ``collar_low_e8``,
       ``collar_high_e8``
   * - permission request
     - E9, ``u_hash.perm_valid``, ``perm_bank``, ``perm_bucket``,
       ``perm_firm``, ``perm_segment``, ``perm_version``,
       ``perm_order_type``, ``perm_side``, ``perm_quantity``,
       ``perm_lot_class``
     - E10, ``north_perm_req_valid``, ``south_perm_req_valid``,
       ``perm_req_bucket``, ``perm_req_firm``, ``perm_req_segment``,
       ``perm_req_version``, ``perm_req_order_type``, ``perm_req_side``,
       ``perm_req_quantity``, ``perm_req_lot_class``
     - E11, ``u_bank_*.u_perm.input_valid``, ``input_bucket``,
       ``input_firm``, ``input_segment``, ``input_version``, and
       ``u_bank_*.u_entitle.input_order_type``, ``input_side``,
       ``input_quantity``, ``input_lot_class``
   * - permission response
     - E14, ``u_bank_*.u_entitle.response_valid``, ``response_accept``,
       ``response_code``
     - E15, ``perm_valid``, ``perm_accept``, ``perm_reason``
     - E16, ``u_return.perm_valid_e16``, ``perm_accept_e16``,
       ``perm_reason_e16``
   * - update
     - E1 for an instrument write or E9 for a permission or phase write,
       ``u_update.upd_valid``, with ``upd_bank``, ``upd_table``,
       ``upd_way``, ``upd_address``, ``upd_data``
     - E2 or E10, ``north_upd_valid``, ``south_upd_valid``,
       ``upd_table``, ``upd_way``, ``upd_address``, ``upd_data``
     - E3 or E11, ``u_bank_*.u_update.input_valid``, ``input_table``,
       ``input_way``, ``input_address``, ``input_data``, written at E4 or
       E12

.. list-table:: Hops at every position
   :header-rows: 1

   * - leg
     - station bits
     - bank pins
     - cycles
     - feedthroughs
   * - instrument request
     - 75
     - 74 on each bank
     - 2
     - none
   * - instrument response
     - 61
     - 61 from each bank
     - 2
     - none
   * - permission request
     - 76
     - 75 on each bank
     - 2
     - none
   * - permission response
     - 7
     - 7 from each bank
     - 2
     - none
   * - update
     - 142
     - 141 on each bank
     - 2
     - none

Each leg takes two cycles at every position, so the four legs of a message
take 8 of its 17 cycles whatever its banks. The testbench measures 17 cycles
(``bench_latency_cycles`` of the top's sign-off run in the release run,
``signoff/reports/rdr/summary.txt``).

A request station raises ``north_*_req_valid`` when the hub's bank number is
``P`` and ``south_*_req_valid`` when it is ``P + 4``. An update station
does the same for the bank that an instrument or permission write names, and
raises both valids at every position on a phase write.

The update fields in the hub are the capture register of ``rdr_update``. It
is loaded through its own clock gate (``u_update.u_capture_gate``) when a
command is taken from the APB crossing, and it holds its value until the
write has been launched, so only ``u_update.upd_valid`` changes at the launch
edge. The hop from the capture register is still timed as a single-cycle
path.

On a response leg the station of position ``P`` drives the hub register
through one OR2 in each of the taps ``u_tapP`` down to ``u_tap0``. Each OR2
merges that tap's station into the bus from the east, and the east input of
``u_tap3`` is tied to zero. This works because a bank drives zeros on its
response ports while its valid is low, so a station holds zeros in every
cycle in which neither of its banks responds. ``perm_rsp_reason[4]``, which
every bank ties low, passes through the same registers.

The banks' ``rst_n`` follows the spine without a hub register. Each tap
releases the core reset through its own two-stage synchronizer
(``u_tapP.u_reset_station``), whose output is the ``rst_n`` of both banks of
its position and is timed as data into them.

Layers and feedthroughs
-----------------------

.. list-table::
   :header-rows: 1

   * - leg
     - spine hop, planned
     - spine hop, routed
     - station to bank, planned
     - station to bank, routed
     - bank pins
   * - instrument and permission request
     - M6, turns on M7
     - M6 77%, M7 22%
     - M5, jogs on M4
     - M5 82%, M4 17%
     - M5
   * - instrument and permission response
     - M6, turns on M7
     - M6 94%, M7 5%
     - M5, jogs on M4
     - M5 75%, M4 24%
     - M5
   * - update
     - M4, turns on M5
     - M4 81%, M5 19%
     - M5, jogs on M4
     - M5 76%, M4 24%
     - M5

The planned layers are those of Viseite-RDR plan, section Bus plan, one for
the main run of each hop and one for its turns. The top is routed on M2 to M7
(``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER`` in ``flow/top/config.mk``),
and before global routing every net of a hop is given the range of the hop's
two layers. ``flow/top/spine_nets.tcl`` states the planned layers of each
hop, which the routing step and the spine report both read, and finds the
nets of each hop. These are the nets on any path from the hop's launching
registers or bank pins to its capturing registers or bank pins through
combinational cells, at all four positions. A net that a later repair splits
keeps the range behind the new buffer. In the run record Spine layers the
620 hop nets that the repairs of the global routing step added carried
99.5% of their wire in range, against 99.7% for the nets chosen before
global routing. The rest lies on M2 to M5 in pieces of at most 2.7 um, 95%
of them under 0.11 um, where the wires meet vias and pins.

The global router spreads the nets over the spine's rows before it chooses
their layers, as if every layer could take them. With the ranges alone, the
update bus filled M4 in the rows along the north banks while M4 in the rest
of the spine stayed nearly empty, and 316 of the 700 nets of the instrument
request spine hop had global routes off their range, most of them on M2 in
those rows and up to 47 um long. The router's M2 capacity between the bank
rows is therefore cut by 90% (``flow/top/grt_pre.tcl``), which leaves M2 to
the stations' short connections and spreads the buses over the whole height
of the spine.

The routed shares come from the spine report on the final layout of the
release run (run record Release 1.1). ``make spine-check-top`` prints them in the lines
``spine layers:`` of ``build/top/checks/spine_6_final.txt``. For each hop the
report takes the worst path to every endpoint, collects the nets along those
paths and adds up the routed length of their wire segments on each layer,
with vias and patches left out. A net that serves several positions, such as
a trunk from the hub, counts at each of them with all of its branches. The
report fails a hop with less than two thirds of its routed wire on its two
planned layers. The table above sums all four positions by length. The table
below gives each leg at each position in percent of the hop's routed length,
with both banks of a position taken together. M1, M8 and M9 carry less than
0.5% of every hop.

===================  ========  ========  ========  ========  ========  ========  ========  =======  =======  =======  =======  =======  =======
leg                  position  spine M2  spine M3  spine M4  spine M5  spine M6  spine M7  bank M2  bank M3  bank M4  bank M5  bank M6  bank M7
===================  ========  ========  ========  ========  ========  ========  ========  =======  =======  =======  =======  =======  =======
instrument request   0         0         0         0         0         74        25        0        0        9        91       0        0
instrument request   1         0         0         0         0         75        25        0        0        9        91       0        0
instrument request   2         0         0         0         0         75        24        0        0        9        91       0        0
instrument request   3         0         0         0         0         75        24        0        0        30       69       0        0
instrument response  0         1         1         1         1         82        13        0        1        13       85       0        0
instrument response  1         0         0         0         0         93        6         0        1        11       88       0        0
instrument response  2         0         0         0         0         95        4         0        1        12       87       0        0
instrument response  3         0         0         0         0         96        4         0        0        49       51       0        0
permission request   0         0         0         0         0         76        23        0        0        9        91       0        0
permission request   1         0         0         0         0         78        22        0        0        11       88       0        0
permission request   2         0         0         0         0         80        20        0        0        10       90       0        0
permission request   3         0         0         0         0         81        19        0        0        36       64       0        0
permission response  0         1         1         0         1         85        13        1        1        14       84       0        0
permission response  1         0         0         0         0         92        7         1        1        13       84       0        0
permission response  2         0         0         0         0         94        5         1        1        18       81       0        0
permission response  3         0         0         0         0         95        4         0        0        25       75       0        0
update               0         0         0         78        22        0         0         0        0        10       90       0        0
update               1         0         0         80        20        0         0         0        0        9        90       0        0
update               2         0         0         81        18        0         0         0        0        9        91       0        0
update               3         0         0         82        18        0         0         0        0        47       53       0        0
===================  ========  ========  ========  ========  ========  ========  ========  =======  =======  =======  =======  =======  =======

Every hop keeps at least 96% of its wire on its planned layers, and the
spine hops keep 74% to 96% on their main layer. The station to bank hops at
position 3 are the exception on the main layer. They run 51% to 75% on M5
and the rest on M4, because the station registers of tap 3 stand up to 55 um
west of their bank pins. The placement of the taps, not the routing, sets
these jogs.

No leg has a feedthrough. The bank has no feedthrough port, because no path
runs from one of its inputs to one of its outputs without a register, and
its abstract blocks M1 to M6 over its whole outline, so a top wire reaches a
bank only at its pins. Every station stands in the spine, the 30.24 um strip
between the two bank rows, and the hub registers that launch or capture a
leg stand in the hub column at the spine's west end. The channels between
banks hold no station.

Planned delays
--------------

The plan sets the spine hop at position 3, the longest, at the slow corner.
The repairs after placement, after the clock tree and after global routing
aim every spine hop at the same share at every position, and the station to
bank hop is covered by the top's share of the bank port budgets (Viseite-RDR
bank budgets, section The set).

.. list-table::
   :header-rows: 1

   * - leg
     - spine hop at position 3, plan
     - spine hop, repair target
     - station to bank hop
   * - instrument and permission request
     - 489 ps (52%) on M6
     - 45%
     - at most 40%
   * - instrument and permission response, with the OR chain
     - 518 ps (55%) on M6
     - 48%
     - at most 40%
   * - update
     - about 540 ps (58%) on M4 (estimate)
     - 45%
     - at most 40%

The repair targets lie below the plan's figures, because with the clock
trunk the routed hops came out up to 17% of the period slower than the
repair had left them on the global routes (run record Clock trunk of the top
and the ingress window). The repair counts the clock latency at both ends,
so a hop to a later station gets that much more.

A spine hop above 65% of the period (612 ps) would need a mid-spine station.
On a response leg it is added to both response legs at every position, and
the latency becomes 19 for every bank. On a request leg it is added to both
request legs and to the update leg together, because a write must stay in
step with its reserved slot.

Measured delays
---------------

The table gives every leg at every position on the final layout of the top
in the release run (run record Release 1.1), over the bank's routed views,
with the flow's extraction of the layout (``6_final.spef``) and propagated
clocks, at the slow corner. It is written by ``flow/top/spine_report.tcl``
(``make spine-check-top``) into ``build/top/checks/spine_6_final.txt``. The
run record Spine layers gives the figures of the layout before the clock
trunk beside those of release 1.0. A spine hop runs
from the clock pin of the launching register to the data pin of the
station, or on a response leg from the station's clock pin through the OR
chain to the data pin of the hub return register. A bank hop runs from the
station's clock pin to the bank pin, or on a response leg from the bank pin
to the station's data pin, so the bank's own clock-to-output is not part of
it. The wire column is the sum of the straight distances between the pins
along the worst path, not the routed length. The north and south columns
are the bank hops of ``u_bank_nP`` and ``u_bank_sP``.

===================  ========  ==========  =========  =========  ==========  =========  ==========  =========
leg                  position  spine (ps)  spine (%)  wire (um)  north (ps)  north (%)  south (ps)  south (%)
===================  ========  ==========  =========  =========  ==========  =========  ==========  =========
instrument request   0         233         25         67         168         18         206         22
instrument request   1         327         35         224        259         28         260         28
instrument request   2         479         51         390        216         23         272         29
instrument request   3         570         61         520        225         24         278         30
instrument response  0         577         61         58         86          9          134         14
instrument response  1         480         51         331        81          9          156         17
instrument response  2         564         60         384        127         14         147         16
instrument response  3         565         60         547        57          6          50          5
permission request   0         253         27         99         255         27         256         27
permission request   1         354         38         270        213         23         268         28
permission request   2         474         50         438        241         26         266         28
permission request   3         570         61         581        299         32         301         32
permission response  0         559         59         145        185         20         184         20
permission response  1         438         47         307        160         17         138         15
permission response  2         535         57         447        172         18         155         16
permission response  3         581         62         609        80          8          65          7
update               0         320         34         175        250         27         251         27
update               1         424         45         342        239         25         314         33
update               2         568         60         489        237         25         292         31
update               3         585         62         597        314         33         317         34
===================  ========  ==========  =========  =========  ==========  =========  ==========  =========

With the clock trunk the stations see the edge later from west to east, and
the hops take that skew. The longest spine hops lead to position 3: the
update leg takes 585 ps (62% of the period), the permission response from
position 3 581 ps (62%) and the request legs 570 ps (61%). The response hops
from position 0, short on the spine, take 559 ps and 577 ps, most of it in
hold cells, because their stations are clocked about 100 ps before the hub.
Every spine hop stays below the 65% at which a mid-spine station would be
added, so the latency stays at 17 cycles for every bank. Every bank hop
stays within the 40% of the bank port budgets. The longest are the request
and update hops into the banks of position 3, at up to 317 ps (34%).

Until the run record Spine layers the report measured a hop from the output
of its launching register, so the figures of the earlier run records leave
out that register's clock-to-output, and it compared the rounded share with
65%. Measured from the clock pin, the instrument request to position 3 took
613 ps (65.1%) on the release layout.

The report fails a spine hop above 65%, a bank hop above 40% of the period,
a hop without routed wire and a hop with less than two thirds of its routed
wire on its planned layers. It does not time the hops at the fast corner.

At 889 ps (release 1.3)
-----------------------

The 1.125 GHz grade keeps the legs, stations and planned layers. At 889 ps
the 65% at which a spine hop would need a mid-spine station is 578 ps, and a
bank hop may take 40%, 355.6 ps. The grade's layout adds four delay cells
ahead of position 0's tap, so that position 0's response hops carry no hold
cells, and a repair of the spine hops on the routed wires (run record
"Release 1.3 layouts"). The table gives every spine hop on the grade's
final layout, from ``make spine-check-top``, delay at the slow corner from
the launching register's clock pin, with its share of the period and of its
wire on its planned layers:

.. list-table::
   :header-rows: 1

   * - leg
     - position 0
     - position 1
     - position 2
     - position 3
   * - ``inst_req``
     - 229 ps (26%), 99% on its layers
     - 334 ps (38%), 100% on its layers
     - 466 ps (52%), 100% on its layers
     - 517 ps (58%), 100% on its layers
   * - ``perm_req``
     - 262 ps (30%), 100% on its layers
     - 333 ps (37%), 100% on its layers
     - 433 ps (49%), 100% on its layers
     - 518 ps (58%), 100% on its layers
   * - ``upd``
     - 339 ps (38%), 100% on its layers
     - 409 ps (46%), 100% on its layers
     - 512 ps (58%), 100% on its layers
     - 556 ps (63%), 100% on its layers
   * - ``inst_rsp``
     - 499 ps (56%), 97% on its layers
     - 477 ps (54%), 99% on its layers
     - 498 ps (56%), 99% on its layers
     - 552 ps (62%), 99% on its layers
   * - ``perm_rsp``
     - 407 ps (46%), 98% on its layers
     - 429 ps (48%), 99% on its layers
     - 468 ps (53%), 99% on its layers
     - 521 ps (59%), 100% on its layers

Every spine hop stays under 65% and keeps at least 97% of its wire on its
planned layers; every bank hop stays under 40% (worst 305 ps, 34%, the
update hop to ``u_bank_s3``). The update hop to position 3, 556 ps on
594 um of M4 and M5, has the least room: on other layouts of the grade it
came out at up to 67% (run record "Release 1.3 layouts"), so a derivative
that lengthens the spine or slows the update leg needs the mid-spine
station.

With spare cells (release 1.4)
------------------------------

Release 1.4 keeps the grade's legs, stations, planned layers and repairs.
Its spare cells stand in the hub column and in the banks, none at the
stations (integration notes, section Spare cells). The spine hops of its
final layout, from ``make spine-check-top`` as above:

.. list-table::
   :header-rows: 1

   * - leg
     - position 0
     - position 1
     - position 2
     - position 3
   * - ``inst_req``
     - 227 ps (26%), 99% on its layers
     - 328 ps (37%), 100% on its layers
     - 466 ps (52%), 100% on its layers
     - 518 ps (58%), 100% on its layers
   * - ``perm_req``
     - 276 ps (31%), 99% on its layers
     - 317 ps (36%), 100% on its layers
     - 474 ps (53%), 100% on its layers
     - 517 ps (58%), 100% on its layers
   * - ``upd``
     - 344 ps (39%), 100% on its layers
     - 433 ps (49%), 100% on its layers
     - 526 ps (59%), 100% on its layers
     - 558 ps (63%), 100% on its layers
   * - ``inst_rsp``
     - 437 ps (49%), 97% on its layers
     - 455 ps (51%), 99% on its layers
     - 485 ps (55%), 99% on its layers
     - 531 ps (60%), 99% on its layers
   * - ``perm_rsp``
     - 418 ps (47%), 98% on its layers
     - 387 ps (44%), 99% on its layers
     - 474 ps (53%), 99% on its layers
     - 543 ps (61%), 99% on its layers

Every spine hop stays under 65% with at least 97% of its wire on its
planned layers, and every bank hop under 40% (worst 325 ps, 37%, the
instrument request to ``u_bank_s3``). The update hop to position 3 is again
the tightest, 2 ps slower than in release 1.3.

Tall outline
------------

The tall outline (Viseite-RDR plan, section Tall outline) keeps every
leg's stations, registers, edges, cycles and bank pins of the strip, so the
table of section Stations holds at every position as it stands. The four
taps are the same ``rdr_spine_tap`` instances with the same ``POSITION``.
What changes is the way from the hub to each station. Every request bus
and the update bus leaves its hub register in the band at mid-height of
the hub column and forks there, north to spine A and south to spine B, and
each response chain ends in the hub, where the two chains meet.

.. list-table::
   :header-rows: 1

   * - position
     - tap
     - spine
     - north bank (R0), origin (um)
     - south bank (MX), origin (um)
   * - 0
     - ``u_tap0``
     - A
     - ``u_bank_n0`` (bank 0), (31.296, 548.10)
     - ``u_bank_s0`` (bank 4), (31.296, 358.56)
   * - 1
     - ``u_tap1``
     - A
     - ``u_bank_n1`` (bank 1), (200.592, 548.10)
     - ``u_bank_s1`` (bank 5), (200.592, 358.56)
   * - 2
     - ``u_tap2``
     - B
     - ``u_bank_n2`` (bank 2), (31.296, 191.70)
     - ``u_bank_s2`` (bank 6), (31.296, 2.16)
   * - 3
     - ``u_tap3``
     - B
     - ``u_bank_n3`` (bank 3), (200.592, 191.70)
     - ``u_bank_s3`` (bank 7), (200.592, 2.16)

The origins are those that the floorplan script gives the banks, before
the final DEF. Both banks of a position present each leg at the same x, as
in the strip.

The response chain is split in the RTL. The chain of spine A starts at
``u_tap1``, whose east inputs are tied to zero, and runs through the OR2s
of ``u_tap1`` and ``u_tap0``. The chain of spine B starts at ``u_tap3``,
whose east inputs are tied to zero as in the strip, and runs through the
OR2s of ``u_tap3`` and ``u_tap2``. The hub ORs the west outputs of
``u_tap0`` and ``u_tap2`` ahead of ``u_return``, one OR2 a bit, for the 61
bits of the instrument response and the 7 of the permission response. A
bank still drives zeros while its valid is low, and a cycle carries at most
one message, so the OR of the two chains passes the one response
unchanged.

Each leg takes two cycles at every position, as in the strip, and no leg has
a feedthrough. Every station stands in its spine and the hub registers in
the hub column, and no station stands in the column channel or the middle
channel. In the table, the spine hop runs from the hub register to the
station, or back, and its layers are the planned pair of the strip's hop,
the first on the hub column's trunk and the second along the spine. The
station to bank hop is the strip's at every position, on M5 with jogs on M4
to the bank's M5 pins. The lengths are planned from the floorplan, with the
trunk from the hub's mid-height band to a spine about 180 um and the taps at
about the middle of their positions.

.. list-table:: Legs of the tall outline
   :header-rows: 1
   :widths: 12 8 38 18 12 12

   * - leg
     - position
     - spine hop
     - layers of the spine hop
     - cycles
     - feedthroughs
   * - ``inst_req``, ``perm_req``
     - 0
     - hub register (E1 for ``inst_req``, E9 for ``perm_req``), north
       trunk, spine A east about 95 um to the station of ``u_tap0`` (E2 or
       E10)
     - M7 in the hub column, M6 along the spine
     - 2
     - none
   * - ``inst_req``, ``perm_req``
     - 1
     - hub register, north trunk, spine A east past ``u_tap0`` about
       270 um to the station of ``u_tap1``
     - M7, M6
     - 2
     - none
   * - ``inst_req``, ``perm_req``
     - 2
     - hub register, south trunk, spine B east about 95 um to the station
       of ``u_tap2``
     - M7, M6
     - 2
     - none
   * - ``inst_req``, ``perm_req``
     - 3
     - hub register, south trunk, spine B east past ``u_tap2`` about
       270 um to the station of ``u_tap3``
     - M7, M6
     - 2
     - none
   * - ``upd``
     - 0
     - ``u_update`` (E1 or E9), north trunk, spine A to the station of
       ``u_tap0`` (E2 or E10)
     - M5 in the hub column, M4 along the spine
     - 2
     - none
   * - ``upd``
     - 1
     - ``u_update``, north trunk, spine A past ``u_tap0`` to ``u_tap1``
     - M5, M4
     - 2
     - none
   * - ``upd``
     - 2
     - ``u_update``, south trunk, spine B to ``u_tap2``
     - M5, M4
     - 2
     - none
   * - ``upd``
     - 3
     - ``u_update``, south trunk, spine B past ``u_tap2`` to ``u_tap3``
     - M5, M4
     - 2
     - none
   * - ``inst_rsp``, ``perm_rsp``
     - 0
     - return station of ``u_tap0`` (E7 for ``inst_rsp``, E15 for
       ``perm_rsp``), its OR2, spine A west, north trunk south to the hub's
       OR2, ``u_return`` (E8 or E16)
     - M7 in the hub column, M6 along the spine
     - 2
     - none
   * - ``inst_rsp``, ``perm_rsp``
     - 1
     - return station of ``u_tap1``, the OR2s of ``u_tap1`` and
       ``u_tap0``, spine A west, north trunk south to the hub's OR2,
       ``u_return``
     - M7, M6
     - 2
     - none
   * - ``inst_rsp``, ``perm_rsp``
     - 2
     - return station of ``u_tap2``, its OR2, south trunk north to the
       hub's OR2, ``u_return``
     - M7, M6
     - 2
     - none
   * - ``inst_rsp``, ``perm_rsp``
     - 3
     - return station of ``u_tap3``, the OR2s of ``u_tap3`` and
       ``u_tap2``, spine B west, south trunk north to the hub's OR2,
       ``u_return``
     - M7, M6
     - 2
     - none

The four legs of a message take 8 of its 17 cycles at every bank, as in
the strip. A response from position 1 or 3 passes three OR2s on its way to
the hub, against four from position 3 in the strip. The longest spine hop,
to position 1 or 3, is planned at about 450 um of wire and 490 to 520 ps
(55% to 58% of the 889 ps period), and the shortest, to position 0 or 2, at
about 275 um. The station to bank hops keep the strip's share of the bank
port budgets, at most 40% of the period.

The spine report runs on the tall top as on the strip (``make
checks-tall-own``, which runs ``spine-check-top`` in the tall build and
prints ``build/tall/top/checks/spine_6_final.txt``). It fails a spine hop
above 65%, a bank hop above 40% and a hop with less than two thirds of its
routed wire on its two planned layers. The measured delays and layer shares
of every leg at every position come from the tall top's release run and
are given in its run record.
