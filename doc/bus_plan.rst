Viseite-RDR bus plan
====================

Every message of Viseite-RDR crosses the spine four times, out and back for
the instrument lookup and again for the permission lookup, and a table write
follows the same path as a request. Each of the five legs runs in two
registered hops of one cycle, from a hub register to a station in the spine
tap of the bank's position, and from that station to the bank's input
register, or the reverse on a response leg. Because a hop takes one cycle at
any position, every bank sees the same edges and the verdict leaves at edge
17 whatever banks the message used. Edges count as in Viseite-RDR plan,
section Pipeline, with edge E0 at the transfer of the header.

Positions
---------

Position ``p`` (0 at the west) holds one tap and two banks, which share the
tap's request, update and return stations. Bank numbers are those of the
interface specification, section Tables and records.

.. list-table::
   :header-rows: 1

   * - position
     - tap
     - north bank (R0)
     - south bank (MX)
   * - 0
     - ``u_tap0``
     - ``u_bank_n0`` (bank 0)
     - ``u_bank_s0`` (bank 4)
   * - 1
     - ``u_tap1``
     - ``u_bank_n1`` (bank 1)
     - ``u_bank_s1`` (bank 5)
   * - 2
     - ``u_tap2``
     - ``u_bank_n2`` (bank 2)
     - ``u_bank_s2`` (bank 6)
   * - 3
     - ``u_tap3``
     - ``u_bank_n3`` (bank 3)
     - ``u_bank_s3`` (bank 7)

Stations
--------

The registers below are named as in the RTL. ``u_tapP`` is the tap of the
bank's position and ``u_bank_*`` either bank of that position. A request or
update station holds one copy of the fields for both banks of its position
and a separate valid for each, qualified by the bank number (and, on the
update leg, raised for both banks on a phase-table write).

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
       (OR of the north and south bank)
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
       ``response_code`` (``perm_rsp_reason[3:0]``, bit 4 tied low)
     - E15, ``perm_valid``, ``perm_accept``, ``perm_reason`` (OR of the
       north and south bank)
     - E16, ``u_return.perm_valid_e16``, ``perm_accept_e16``,
       ``perm_reason_e16``
   * - update
     - E1 (instrument write) or E9 (permission or phase write),
       ``u_update.upd_valid``, with ``upd_bank``, ``upd_table``,
       ``upd_way``, ``upd_address``, ``upd_data``
     - E2 or E10, ``north_upd_valid``, ``south_upd_valid``,
       ``upd_table``, ``upd_way``, ``upd_address``, ``upd_data``
     - E3 or E11, ``u_bank_*.u_update.input_valid``, ``input_table``,
       ``input_way``, ``input_address``, ``input_data``, written at E4 or
       E12

Every leg takes two cycles at every position, so the four legs of a
message take eight of its 17 cycles whatever its banks.

The update fields in the hub are the capture register of ``rdr_update``.
It is loaded through its own clock gate when a command is taken from the
APB crossing and holds its value until the write has been launched, so only
``u_update.upd_valid`` changes at the launch edge. The hop from the capture
register is still timed as a single-cycle path.

On a response leg the station of position ``p`` drives the hub register
through one OR2 in each of the taps ``u_tapP`` down to ``u_tap0``. Each
OR2 merges that tap's return station into the bus from the east, and the
input from the east of ``u_tap3`` is tied to zero. This works because a
bank drives zeros on its response ports while its valid is low.

The banks' ``rst_n`` follows the same path without a hub register. Each tap
releases the core reset through its own two-stage synchronizer
(``u_tapP.u_reset_station``), whose output is the ``rst_n`` of both banks
of its position and is timed as data into them. The wire from the ``rst_n``
pin to the hub's synchronizer and to the four taps is bounded to one period
of ``clk``, so that every station leaves reset within one edge of the hub.

Layers and feedthroughs
-----------------------

.. list-table::
   :header-rows: 1

   * - leg
     - spine hop, planned
     - station to bank, planned
   * - instrument and permission request
     - M6
     - M5 to the bank pins
   * - instrument and permission response
     - M6
     - M5 from the bank pins
   * - update
     - M4
     - M5 to the bank pins

The layers are those of Viseite-RDR plan, section Bus plan. The bank pins
are on M5 along the edge that faces the spine, in the order of the data flow
(Viseite-RDR plan, section Bank). The flow routes the top's signals on M2 to
M7 and gives the bus nets no layer range of their own, so the router chooses
the layer of each segment. The placed figures below therefore price the
wires at the platform's mean layer values, with a second column that prices
every signal wire as M6.

No leg passes through a bank, and the bank has no feedthrough ports. The
bank abstract blocks M1 to M6 over its whole outline, so a wire can reach a
bank only at its pins. Every station stands in the spine, the 30.24 um strip
between the two bank rows, with its registers placed under the bank pins of
its leg, and the hub registers that launch or capture a leg stand at the
spine's west end. The station to bank hop leaves the spine straight into
the pins of the bank's edge. The channels between banks (9.996 um, as the run
record Checks of the top beside sign-off gives them) hold no station, and in
the final layout only tap, decap and fill cells.

Planned delays
--------------

The plan sets the spine hop at position 3, the longest, at the slow corner.
The placement and routing repairs aim every spine hop at the same shares at
every position, 52% of the period for request and update hops and 55% for
response hops, and the station to bank hop is covered by the top's share of
the bank port budgets.

.. list-table::
   :header-rows: 1

   * - leg
     - spine hop at position 3
     - repair target, every position
     - station to bank
   * - instrument and permission request
     - 489 ps (52%) on M6
     - 52%
     - 376 ps (40%), about 150 ps used (estimate)
   * - instrument and permission response, with the OR chain
     - 518 ps (55%) on M6
     - 55%
     - 376 ps (40%), about 100 ps used (estimate)
   * - update
     - about 540 ps (58%) on M4 (estimate)
     - 52%
     - 376 ps (40%), about 150 ps used (estimate)

The spine hops come from Viseite-RDR plan, section Bus plan, and the station
to bank shares from Viseite-RDR bank budgets, sections Instrument request to
Permission response. A response hop above 65% of the period (612 ps) would
add a mid-spine station to both response legs at every position, and the
latency would become 19 for every bank.

Measured delays
---------------

The table copies the run record Spine legs after placement, made by ``make
spine-report`` on the placed top over the bank's views at 62 segments. It
gives each hop at the slow corner with ideal clocks, and each row gives the
worse of the two banks of the position. A spine hop runs from the clock edge
at the launching register to the data pin of the station register, or on a
response leg to the hub return register through the OR chain. A bank hop
runs from the station register's clock edge to the bank pin, or on a
response leg from the bank pin to the station register, so the bank's own
clock-to-output is left out. Every figure in it rests on placement
estimates of the wires and is an estimate.

.. list-table:: Spine legs after placement (estimates)
   :header-rows: 1

   * - leg
     - position
     - spine (ps)
     - spine (%)
     - spine on M6 (%)
     - spine wire (um)
     - worse bank
     - bank hop (ps)
     - bank hop (%)
     - bank wire (um)
   * - instrument request
     - 0
     - 228
     - 24
     - 24
     - 62
     - ``u_bank_s0``
     - 201
     - 21
     - 28
   * - instrument request
     - 1
     - 320
     - 34
     - 32
     - 222
     - ``u_bank_s1``
     - 225
     - 24
     - 29
   * - instrument request
     - 2
     - 393
     - 42
     - 38
     - 400
     - ``u_bank_n2``
     - 209
     - 22
     - 9
   * - instrument request
     - 3
     - 465
     - 49
     - 43
     - 529
     - ``u_bank_s3``
     - 276
     - 29
     - 54
   * - instrument response
     - 0
     - 201
     - 21
     - 21
     - 54
     - ``u_bank_n0``
     - 79
     - 8
     - 27
   * - instrument response
     - 1
     - 326
     - 35
     - 31
     - 222
     - ``u_bank_n1``
     - 78
     - 8
     - 26
   * - instrument response
     - 2
     - 410
     - 44
     - 38
     - 402
     - ``u_bank_n2``
     - 74
     - 8
     - 25
   * - instrument response
     - 3
     - 473
     - 50
     - 42
     - 541
     - ``u_bank_n3``
     - 84
     - 9
     - 37
   * - permission request
     - 0
     - 292
     - 31
     - 31
     - 101
     - ``u_bank_s0``
     - 251
     - 27
     - 31
   * - permission request
     - 1
     - 344
     - 37
     - 33
     - 266
     - ``u_bank_s1``
     - 249
     - 27
     - 31
   * - permission request
     - 2
     - 423
     - 45
     - 39
     - 422
     - ``u_bank_s2``
     - 248
     - 26
     - 28
   * - permission request
     - 3
     - 481
     - 51
     - 44
     - 565
     - ``u_bank_s3``
     - 332
     - 35
     - 48
   * - permission response
     - 0
     - 285
     - 30
     - 29
     - 154
     - ``u_bank_n0``
     - 55
     - 6
     - 29
   * - permission response
     - 1
     - 340
     - 36
     - 33
     - 264
     - ``u_bank_n1``
     - 56
     - 6
     - 28
   * - permission response
     - 2
     - 439
     - 47
     - 41
     - 430
     - ``u_bank_n2``
     - 57
     - 6
     - 28
   * - permission response
     - 3
     - 500
     - 53
     - 44
     - 598
     - ``u_bank_n3``
     - 60
     - 6
     - 31
   * - update
     - 0
     - 299
     - 32
     - 30
     - 163
     - ``u_bank_s0``
     - 296
     - 32
     - 30
   * - update
     - 1
     - 375
     - 40
     - 35
     - 333
     - ``u_bank_s1``
     - 295
     - 31
     - 25
   * - update
     - 2
     - 480
     - 51
     - 42
     - 484
     - ``u_bank_s2``
     - 252
     - 27
     - 30
   * - update
     - 3
     - 500
     - 53
     - 46
     - 592
     - ``u_bank_s3``
     - 279
     - 30
     - 43

The worst spine hops are the update and permission response legs at
position 3, at 53% of the period, and the worst bank hop is the permission
request into ``u_bank_s3`` at 35%. No hop reaches 65%, so the latency stays
at 17 cycles for every bank. The update leg was planned on M4, so its M6
column is optimistic.

After the clock tree and routing, the run record Routing of the top gives
every spine hop at 50% of the period or less, in the flow's own timing of
the extracted layout at the slow corner. That figure follows the setup
repair of the spine paths that runs again after the tree and after global
routing. Before that repair was added, the request hop to position 3 took
69%. The run records hold no table of the legs by position on the routed
top. ``make spine-check-top`` writes one to
``build/top/checks/spine_6_final.txt`` and fails on a spine hop above 65%
or a bank hop above 40%.
