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
(``bench_latency_cycles`` in the top's sign-off run,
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
     - station to bank, planned
     - bank pins
   * - instrument and permission request
     - M6
     - M5
     - M5
   * - instrument and permission response
     - M6
     - M5
     - M5
   * - update
     - M4
     - M5
     - M5

The planned layers are those of Viseite-RDR plan, section Bus plan. The top
is routed on M2 to M7 (``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER`` in
``flow/top/config.mk``) and the bus nets have no layer range of their own,
so the router chooses the layer of every segment. The delays below are
measured on the routed wires, whatever their layers.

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

The table gives every leg at every position on the final layout of the top,
over the bank's routed views, with the parasitics extracted from the layout
and propagated clocks, at the slow corner. It is written by
``flow/top/spine_report.tcl`` (``make spine-check-top``) into
``build/top/checks/spine_6_final.txt``, and the run record Spine legs after
routing keeps it. A spine hop runs from the clock pin of the launching
register to the data pin of the station, or on a response leg from the
station's clock pin through the OR chain to the data pin of the hub return
register. A bank hop runs from the station's clock pin to the bank pin, or on
a response leg from the bank pin to the station's data pin, so the bank's own
clock-to-output is not part of it. The wire column is the sum of the straight
distances between the pins along the worst path, not the routed length.
The north and south columns are the bank hops of ``u_bank_nP`` and
``u_bank_sP``.

===================  ========  ==========  =========  =========  ==========  =========  ==========  =========
leg                  position  spine (ps)  spine (%)  wire (um)  north (ps)  north (%)  south (ps)  south (%)
===================  ========  ==========  =========  =========  ==========  =========  ==========  =========
instrument request   0         176         19         62         84          9          125         13
instrument request   1         236         25         216        81          9          117         12
instrument request   2         365         39         364        75          8          127         13
instrument request   3         457         49         521        95          10         151         16
instrument response  0         124         13         90         201         21         191         20
instrument response  1         268         28         321        175         19         266         28
instrument response  2         308         33         404        208         22         170         18
instrument response  3         459         49         537        131         14         126         13
permission request   0         188         20         102        85          9          139         15
permission request   1         255         27         253        70          7          124         13
permission request   2         367         39         432        80          9          129         14
permission request   3         449         48         573        136         14         141         15
permission response  0         140         15         137        305         32         291         31
permission response  1         182         19         303        303         32         293         31
permission response  2         266         28         441        233         25         237         25
permission response  3         318         34         603        218         23         217         23
update               0         266         28         215        89          9          156         17
update               1         332         35         346        80          9          149         16
update               2         448         48         485        80          9          151         16
update               3         473         50         594        153         16         156         17
===================  ========  ==========  =========  =========  ==========  =========  ==========  =========

The longest spine hops are the update and instrument request legs to
position 3, at 50% and 49% of the period, and the instrument response from
position 3 at 49%. No hop reaches 65%, so no mid-spine station is needed
and the latency stays at 17 cycles for every bank. Every bank hop stays
within the 40% of the bank port budgets. The longest are the permission
responses of positions 0 and 1, at 32% over 36 um, most of which is hold
buffers before the station registers, because the banks' registers run up to
10 ps ahead of their stations at the fast corner.

The report fails a spine hop above 65% and a bank hop above 40% of the
period. It does not time the hops at the fast corner, and it does not
measure the layers that the router chose for each leg, so the routed layers
are not checked against the planned ones.
