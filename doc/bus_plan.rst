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
     - M6
     - M4 38%, M2 32%, M6 21%
     - M5
     - M3 54%, M5 26%
     - M5
   * - instrument and permission response
     - M6
     - M6 48%, M4 44%
     - M5
     - M5 72%, M2 17%
     - M5
   * - update
     - M4
     - M4 35%, M6 30%, M2 23%
     - M5
     - M3 49%, M5 25%, M2 11%, M4 11%
     - M5

The planned layers are those of Viseite-RDR plan, section Bus plan. The top
is routed on M2 to M7 (``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER`` in
``flow/top/config.mk``) and the bus nets have no layer range of their own,
so the router chooses the layer of every segment. The delays below are
measured on the routed wires, whatever their layers.

The routed shares come from the spine report on the final layout of the top
in the release run (run record Release 1.0). The run made
``make spine-check-top``, which printed them in the lines ``spine layers:``
of ``build/top/checks/spine_6_final.txt``. For each hop the report takes the
worst path to every endpoint, collects the nets along those paths and adds
up the routed length of their wire segments on each layer, with vias and
patches left out. A net that serves several positions, such as a trunk
from the hub, counts at each of them with all of its branches. The table
above sums all four positions by length. The table below gives each leg at
each position in percent of the hop's routed length, with both banks of a
position taken together. M1, M8 and M9 carry less than 0.5% of every hop.

===================  ========  ========  ========  ========  ========  ========  ========  =======  =======  =======  =======  =======  =======
leg                  position  spine M2  spine M3  spine M4  spine M5  spine M6  spine M7  bank M2  bank M3  bank M4  bank M5  bank M6  bank M7
===================  ========  ========  ========  ========  ========  ========  ========  =======  =======  =======  =======  =======  =======
instrument request   0         30        7         37        5         20        1         6        68       2        21       0        2
instrument request   1         34        6         33        4         22        1         4        66       7        19       0        4
instrument request   2         35        5         35        4         21        1         5        69       2        24       0        1
instrument request   3         36        5         35        3         21        1         14       34       16       31       3        0
instrument response  0         23        3         54        1         19        0         3        5        1        91       0        1
instrument response  1         10        1         48        0         40        0         3        9        0        87       0        1
instrument response  2         6         1         44        0         49        0         7        11       1        81       0        1
instrument response  3         6         0         43        0         51        0         38       3        11       48       0        0
permission request   0         31        6         37        5         20        2         5        65       3        23       1        2
permission request   1         29        4         40        4         21        1         6        64       4        23       0        1
permission request   2         29        4         41        4         22        1         5        65       3        22       1        2
permission request   3         29        3         41        3         22        1         17       20       20       38       3        1
permission response  0         20        2         33        1         44        0         5        8        0        87       0        0
permission response  1         9         2         29        1         59        0         5        19       0        75       0        0
permission response  2         7         1         34        0         58        0         10       12       0        69       0        9
permission response  3         7         0         35        0         57        0         24       3        3        71       0        0
update               0         22        6         32        6         31        2         6        66       5        22       0        1
update               1         24        5         34        5         29        2         5        62       5        25       0        2
update               2         24        5         35        5         29        2         6        61       4        28       1        0
update               3         23        4         37        4         30        1         19       27       21       24       8        1
===================  ========  ========  ========  ========  ========  ========  ========  =======  =======  =======  =======  =======  =======

The routing departs from the plan in these places:

- Request spine hops are planned on M6, which carries only 20% to 22% at
  every position. Most of their length is on M4 (33% to 41%) and M2 (29% to
  36%).
- Update spine hops are planned on M4. M4 carries the largest share, but
  only 32% to 37%, and M6 carries 29% to 31% and M2 22% to 24%.
- Request and update bank hops are planned on M5, and at positions 0 to 2
  they run 61% to 69% on M3 and 19% to 28% on M5. At position 3 their
  length is split between M2, M3, M4 and M5, with 24% to 38% on M5.
- The instrument response spine hop at position 0 runs 54% on M4 and 19% on
  M6.

The response legs come closest to the plan. Their spine hops run 40% to 59%
on M6 at positions 1 to 3, and their bank hops 69% to 91% on M5, except the
instrument response at position 3 with 48% on M5 and 38% on M2.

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
     - 52%
     - at most 40%
   * - instrument and permission response, with the OR chain
     - 518 ps (55%) on M6
     - 55%
     - at most 40%
   * - update
     - about 540 ps (58%) on M4 (estimate)
     - 52%
     - at most 40%

A spine hop above 65% of the period (612 ps) would need a mid-spine station.
On a response leg it is added to both response legs at every position, and
the latency becomes 19 for every bank. On a request leg it is added to both
request legs and to the update leg together, because a write must stay in
step with its reserved slot.

Measured delays
---------------

The table gives every leg at every position on the final layout of the top
in the release run, over the bank's routed views, with the flow's extraction
of the layout (``6_final.spef``) and propagated clocks, at the slow corner.
It is written by ``flow/top/spine_report.tcl`` (``make spine-check-top``)
into ``build/top/checks/spine_6_final.txt``. The run record Spine legs after
routing gives the same table for the first routed top. A spine hop runs from
the clock pin of the launching register to the data pin of the station, or
on a response leg from the station's clock pin through the OR chain to the
data pin of the hub return register. A bank hop runs from the station's
clock pin to the bank pin, or on a response leg from the bank pin to the
station's data pin, so the bank's own clock-to-output is not part of it. The
wire column is the sum of the straight distances between the pins along the
worst path, not the routed length. The north and south columns are the bank
hops of ``u_bank_nP`` and ``u_bank_sP``.

===================  ========  ==========  =========  =========  ==========  =========  ==========  =========
leg                  position  spine (ps)  spine (%)  wire (um)  north (ps)  north (%)  south (ps)  south (%)
===================  ========  ==========  =========  =========  ==========  =========  ==========  =========
instrument request   0         197         21         58         84          9          122         13
instrument request   1         272         29         212        79          8          75          8
instrument request   2         358         38         365        75          8          61          7
instrument request   3         529         56         522        102         11         105         11
instrument response  0         88          9          59         52          6          42          4
instrument response  1         254         27         278        52          5          41          4
instrument response  2         339         36         398        53          6          63          7
instrument response  3         422         45         540        55          6          50          5
permission request   0         224         24         101        85          9          134         14
permission request   1         311         33         262        68          7          120         13
permission request   2         419         45         419        100         11         155         16
permission request   3         485         52         572        105         11         143         15
permission response  0         156         17         150        84          9          83          9
permission response  1         203         22         267        87          9          82          9
permission response  2         357         38         440        121         13         108         12
permission response  3         405         43         600        96          10         94          10
update               0         371         39         486        97          10         151         16
update               1         396         42         313        89          9          151         16
update               2         457         49         481        107         11         149         16
update               3         512         54         596        140         15         142         15
===================  ========  ==========  =========  =========  ==========  =========  ==========  =========

The longest spine hops are the instrument request and update legs to
position 3, at 56% and 54% of the period, which is above the repair target
of 52% and leaves 203 ps and 251 ps of setup slack. The permission request
to position 3 takes 52%, the repair target. The update leg to position 0
runs over 486 um of pin-to-pin distance against 313 um to position 1, and
takes 39% of the period against 42%. No hop reaches 65%, so no mid-spine
station is needed and the latency stays at 17 cycles for every bank. Every
bank hop stays within the 40% of the bank port budgets. The longest are the
permission request and update hops into the south banks, at up to 155 ps
(16%), and the response hops take at most 121 ps (13%).

The report fails a spine hop above 65%, a bank hop above 40% of the period
and a hop without routed wire. It does not time the hops at the fast
corner, and it measures the routed layers without holding them to the
planned ones.
