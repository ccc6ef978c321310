Bank cells of release 1.3 against release 1.2
=============================================

The release 1.3 bank holds 17,927 cells without SRAMs, taps, fill and decap,
and release 1.2's ECO bank holds 18,322, although code 12 is part of the
release 1.3 netlist. Release 1.2's bank is the release 1.1 layout
(``build/bank``) with the 17 cells of the ECO added after routing, so its
stages are those of ``build/bank``. Every stage database of ``build/bank`` and
``build/1125/bank`` (``orfs/results/asap7/rdr_bank/base/*.odb``) was read and
its cells were counted by kind and Vt flavour with ``flow/bank/bank_stage_cells.tcl``,
which sorts cells as ``flow/bank/spare_survey.tcl`` does. The ECO bank's own
DEF (``build/eco/bank/final/rdr_bank.def``) was not in the build that was
read, so its final row is the release 1.1 final DEF plus the ECO's cells
(one flop, one inverter and 15 gates, all RVT masters in
``flow/eco/bank_eco.tcl``), as the integration notes list them in the table
Cells of the bank, final DEF, of the section Spare cells. The first count by kind, and the clock leaves, are confirmed for the
release 1.1 bank plus those 17 cells and for the release 1.3 bank. The scripts were
run in the layout tool on each database (for example
``RESULTS_DIR=build/1125/bank/orfs/results/asap7/rdr_bank/base STAGE=6_final``
with ``flow/bank/bank_stage_cells.tcl``), and ``flow/bank/bank_cell_summary.py``
reads the cell lists that they write. Below, a
log named alone stands for ``orfs/logs/asap7/rdr_bank/base/NAME`` and a
database for ``orfs/results/asap7/rdr_bank/base/NAME``, under ``build/bank``
and ``build/1125/bank``.

.. list-table:: Cells by kind and stage, from ``build/bank`` (1.2) and ``build/1125/bank`` (1.3), ``orfs/results/asap7/rdr_bank/base/STAGE.odb``
   :header-rows: 1

   * - stage
     - release
     - flops
     - clock gates
     - clock tree
     - other buffers
     - other inverters
     - adders
     - other gates
     - total
   * - synthesis (``1_synth``)
     - 1.2
     - 8,763
     - 124
     - 0
     - 5
     - 461
     - 145
     - 5,009
     - 14,508
   * -
     - 1.3
     - 8,764
     - 124
     - 0
     - 5
     - 477
     - 139
     - 5,061
     - 14,571
   * - floorplan repair (``2_1_floorplan``)
     - 1.2
     - 8,763
     - 124
     - 0
     - 14
     - 461
     - 145
     - 5,011
     - 14,519
   * -
     - 1.3
     - 8,764
     - 124
     - 0
     - 7
     - 477
     - 139
     - 5,062
     - 14,574
   * - global placement (``3_3_place_gp``)
     - 1.2
     - 8,763
     - 124
     - 0
     - 1,734
     - 1,792
     - 145
     - 5,009
     - 17,568
   * -
     - 1.3
     - 8,764
     - 124
     - 0
     - 1,748
     - 1,466
     - 139
     - 5,066
     - 17,308
   * - resize (``3_4_place_resized``)
     - 1.2
     - 8,763
     - 124
     - 0
     - 1,927
     - 1,792
     - 145
     - 5,009
     - 17,761
   * -
     - 1.3
     - 8,764
     - 124
     - 0
     - 1,942
     - 1,466
     - 139
     - 5,066
     - 17,502
   * - placement repair (``3_5_place_dp``)
     - 1.2
     - 8,763
     - 124
     - 0
     - 1,874
     - 1,616
     - 143
     - 5,145
     - 17,666
   * -
     - 1.3
     - 8,764
     - 124
     - 0
     - 1,590
     - 1,422
     - 139
     - 5,066
     - 17,106
   * - clock tree and hold repair after it (``4_1_cts``)
     - 1.2
     - 8,763
     - 124
     - 661
     - 1,718
     - 1,470
     - 142
     - 5,049
     - 17,928
   * -
     - 1.3
     - 8,764
     - 124
     - 456
     - 1,769
     - 1,351
     - 139
     - 5,067
     - 17,671
   * - global route repair (``5_1_grt``), routing and final
     - 1.2
     - 8,763
     - 124
     - 661
     - 2,095
     - 1,470
     - 142
     - 5,049
     - 18,305
   * -
     - 1.3
     - 8,764
     - 124
     - 456
     - 2,025
     - 1,349
     - 139
     - 5,069
     - 17,927
   * - ECO (``build/eco/bank/final/rdr_bank.def``)
     - 1.2
     - 8,764
     - 124
     - 661
     - 2,095
     - 1,471
     - 142
     - 5,064
     - 18,322

Each bank has one tie cell, which the totals include. The routing steps
(``5_2_route`` and ``6_final``) add no cell in either build.

Where the difference arises
---------------------------

Taken stage by stage, the release 1.3 bank gains 63 cells in synthesis and
then loses 315 in global placement, 301 in the placement repair and 121 in
the repair after global route, and gains 303 in the step of the clock tree
and the repair after it (the floorplan repair and the resize differ by -8 and
+1). With the ECO's 17 cells in release 1.2 the difference comes to 395.
The placement repair and the tree's step cancel. In release 1.3 the
placement repair runs under the dont-use list and removes 796 buffers and
adds 410
(``build/1125/bank/orfs/logs/asap7/rdr_bank/base/3_5_place_dp.log``), while in
release 1.1 its buffering step was taken back and the repair after the tree
did that work instead, removing 905 buffers and adding 392
(``build/bank/orfs/logs/asap7/rdr_bank/base/4_1_cts.log``).

.. list-table:: Buffers put in and taken out by the repairs, from ``orfs/logs/asap7/rdr_bank/base/STAGE.log`` of each build
   :header-rows: 1

   * - step
     - release 1.1 and 1.2
     - release 1.3
   * - floorplan repair (``2_1_floorplan``)
     - 2 in, 9 hold buffers in
     - 2 in, 1 hold buffer in
   * - global placement (``3_3_place_gp``)
     - 14 out, 359 port buffers in
     - 7 out, 359 port buffers in
   * - resize (``3_4_place_resized``)
     - 193 in
     - 194 in
   * - placement repair (``3_5_place_dp``)
     - 3 in
     - 796 out, 410 in
   * - clock tree (``4_1_cts``)
     - 661 in
     - 456 in
   * - repair after the tree (``4_1_cts``)
     - 905 out, 392 in, 158 hold buffers in
     - 145 out, 75 in, 186 hold buffers in, 4 for slew
   * - repair after global route (``5_1_grt``)
     - 377 hold buffers in
     - 253 hold buffers in, 3 for slew
   * - repair after detailed route
     - none
     - none

Global placement's own repair also adds cells, which its log gives as area
only. The stage lists give its net additions beside the port buffers as
2,690 and 2,375 cells.

Counted by what the cells are, the difference has three parts: the clock
tree, the hold buffers and the inverters of the repairs' buffer trees. The
groups below follow the instance names that the repairs give their cells.

.. list-table:: Final cells by group, from ``flow/bank/bank_cell_summary.py`` on the stage lists of ``build/bank`` and ``build/1125/bank``
   :header-rows: 1

   * - group
     - release 1.2 ECO
     - release 1.3
     - difference
   * - clock tree buffers
     - 661
     - 456
     - -205
   * - hold buffers
     - 535
     - 439
     - -96
   * - repair inverters
     - 1,110
     - 921
     - -189
   * - repair buffers
     - 1,075
     - 1,078
     - +3
   * - slew buffers
     - 126
     - 149
     - +23
   * - port buffers
     - 359
     - 359
     - 0
   * - synthesized inverters (1.2 with the ECO's)
     - 348
     - 420
     - +72
   * - remapped inverters
     - 13
     - 8
     - -5
   * - flops, clock gates, adders, gates and tie
     - 14,095
     - 14,097
     - +2
   * - total
     - 18,322
     - 17,927
     - -395

The clock tree
--------------

The tree was built with the same command, buffer list (``BUFx2`` to
``BUFx24``, LVT) and hooks in both builds, and both constraints
(``constraints/rdr_bank.sdc`` and ``constraints/1125/rdr_bank.sdc``) set a
clock-path slew limit of 60 ps. The tree builder reports the same bound for
its leaves in both logs, a slew of 46.2 ps at the registers and at most 64
pins, and the largest slew at a register came out 46.8 ps in both
(``orfs/logs/asap7/rdr_bank/base/4_1_cts.log`` of each build). The dont-use
list bars none of the tree's masters. The difference is in the leaves alone.
Both trees have 157 or 158 buffers that drive no flop, and release 1.3 has 204
leaves fewer. ``flow/bank/bank_clock_leaves.tcl`` on ``build/bank`` and
``build/1125/bank`` (``6_final.odb``)::

   leaves 6_final: 503 nets, flops a net least 3, median 15, most 35 (4 nets), span median 25.9 um
   leaf drivers 6_final: BUFx6f_ASAP7_75t_L 351 BUFx12f_ASAP7_75t_L 75 BUFx4_ASAP7_75t_L 65 ...
   leaves 6_final: 299 nets, flops a net least 8, median 32, most 32 (244 nets), span median 37.2 um
   leaf drivers 6_final: BUFx12f_ASAP7_75t_L 235 BUFx4_ASAP7_75t_L 44 BUFx16f_ASAP7_75t_L 15 ...

The phase table's 124 clock gates each drive 64 flops, and the other 827
flops (828 in release 1.3) take the clock directly. The release 1.1 tree
splits each gated group into about four leaves of 15 flops under ``BUFx6f``,
and the release 1.3 tree splits it into two leaves of exactly 32 under
``BUFx12f``. Nothing in the placement shows a cause. Before the tree the
gated groups have the same half-perimeter in both builds, and the flop
masters are almost the same (8,607 against 8,615 ``SDFHx1_ASAP7_75t_R``),
from ``flow/bank/bank_clock_leaves.tcl`` on ``3_5_place_dp.odb``::

   leaves 3_5_place_dp: 125 nets, flops a net least 64, median 64, most 827 (1 nets), span median 64.6 um
   leaves 3_5_place_dp: 125 nets, flops a net least 64, median 64, most 828 (1 nets), span median 64.6 um

The release 1.3 tree has less skew (11.6 ps against 15.3 ps at the slow
corner) and 8% less wire (25,395 um against 27,673 um), as the tree builder
reports in ``4_1_cts.log``.

Hold buffers
------------

After the tree the scan chains are reordered leaf by leaf, so a chain
crosses from one leaf to the next about twice for each leaf. A hop across
leaves sees the skew between them, and nearly every hop that needed a hold
buffer is one of these. With 204 leaves fewer, release 1.3 has 350 hops
across leaves fewer, 82 hold buffers fewer at scan inputs and 33 fewer that
feed other hold buffers. Hold buffers at data inputs are unchanged (273 and
276). From ``flow/bank/bank_clock_leaves.tcl`` on ``6_final.odb`` of ``build/bank`` and
then ``build/1125/bank``::

   scan hops 6_final: 7837 within a clock net, 914 across two, 157 hold buffers on these
   hold buffers 6_final: {flop D} 273 {flop SI} 161 {hold buffer} 98 other 3
   scan hops 6_final: 8192 within a clock net, 564 across two, 74 hold buffers on these
   hold buffers 6_final: {flop D} 276 {flop SI} 79 {hold buffer} 65 other 19

The floorplan repair put in 9 and 1 hold buffers, the repair after the tree
158 and 186, and the repair after global route 377 and 253 (logs
``2_1_floorplan.log``, ``4_1_cts.log`` and ``5_1_grt.log``). Release 1.3's
repair after global route met hold on 212 endpoints with 242 cells resized
and 253 buffers, and release 1.1's met it on 119 with 182 resized and 377
buffers.

Repair inverters
----------------

Global placement's timing-driven repair builds buffer trees of inverter
pairs and buffers on the long and heavily loaded nets (synthesis leaves the
buffers of 64 such nets to layout, ``synth/synth.log``). In release 1.3 it
built 1,019 inverters and 1,389 buffers, against 1,367 and 1,375 in release
1.1 (stage lists of ``3_3_place_gp.odb``). The later repairs of release 1.1 removed more of them,
and 189 inverters fewer remain in the final bank. The input of that step
differs in three ways: the netlist (code 12, and synthesis at 889 ps), the
period, and the floorplan repair. That repair ran under the dont-use list in
release 1.3 and sized 130 cells up and swapped 552 by Vt, while in release 1.1
it sized 451 up and 74 by Vt and left 268 cells of listed masters
(``2_1_floorplan.log``). No layout was run to tell these apart.

Synthesis
---------

The synthesized netlists (``build/bank/synth/cell_usage.txt`` and
``build/1125/bank/synth/cell_usage.txt``, 14,516 and 14,579 cells with the
eight SRAMs) differ by 63 cells: one flop, 16 inverters and 52 gates more,
and six adders fewer in release 1.3. Release 1.2 did not resynthesize, and its
ECO added 17 cells. Both netlists name the same latest path, from
``u_perm.input_segment`` to ``u_phase/read_data``, with ideal clocks at
-23.4 ps (941 ps) and -11.1 ps (889 ps) (``synth/synth.log``).

Vt mix
------

.. list-table:: Vt mix, from ``flow/bank/bank_stage_cells.tcl`` on ``1_synth.odb`` and ``6_final.odb`` (1.2 ECO: release 1.1 final plus the ECO's 17 RVT cells)
   :header-rows: 1

   * - netlist
     - SLVT
     - LVT
     - RVT
   * - synthesized, release 1.1 and 1.2
     - 112 (0.77%)
     - 98 (0.68%)
     - 14,298 (98.55%)
   * - synthesized, release 1.3
     - 168 (1.15%)
     - 194 (1.33%)
     - 14,209 (97.52%)
   * - final, release 1.2 ECO
     - 231 (1.26%)
     - 1,713 (9.35%)
     - 16,378 (89.39%)
   * - final, release 1.3
     - 834 (4.65%)
     - 1,391 (7.76%)
     - 15,702 (87.59%)

Synthesis mixes the flavours itself and gave release 1.3 more LVT and SLVT
cells, but the layout's repairs choose the flavour again, and only 42 of the
final 834 SLVT cells have been SLVT since synthesis. The SLVT count follows
the repairs stage by stage (``flow/bank/bank_stage_cells.tcl`` on each ``STAGE.odb``):

.. list-table:: SLVT cells by stage
   :header-rows: 1

   * - stage
     - release 1.1 and 1.2
     - release 1.3
   * - synthesis
     - 112
     - 168
   * - floorplan repair
     - 72
     - 195
   * - global placement
     - 170
     - 500
   * - resize
     - 297
     - 622
   * - placement repair
     - 780
     - 582
   * - clock tree and repair after it
     - 231
     - 736
   * - global route repair and final
     - 231
     - 834

In release 1.1 the placement repair put in SLVT cells (780), and the repair
after the tree, which sized 7,776 cells (3,543 by Vt) for slack and area,
took most of them out again. In release 1.3 that repair sized 2,464 cells
(1,440 by Vt) and the SLVT count rose. The repair after global route found
nothing to change at 941 ps. At 889 ps it started from 23.1 ps of setup slack
at ``u_phase/read_data[7]`` and sized 1,572 cells, 982 of them by Vt
(``5_1_grt.log``). Of the final SLVT cells, 262 have been SLVT since that
repair, 230 since the tree's, 160 since the placement repair and 130 since
global placement. The repair after global route made many of the phase
table's read-select gates SLVT (``AND5x1_ASAP7_75t_SL`` from 31 to 124 and
``AND4x1_ASAP7_75t_SL`` from 29 to 64, all in ``u_phase``). The most common
SLVT masters in the final bank are ``AND5x1`` 124, ``INVx1`` 117, ``BUFx3``
73, ``AND4x1`` 64 and ``OR2x2`` 38.

``flow/bank/bank_slvt_paths.tcl`` times the final database with its extraction at the
slow corner and takes the worst setup path through the output of each SLVT
cell. ``flow/bank/bank_cell_summary.py`` sorts these paths:

.. list-table:: Final SLVT cells by their worst path, slack at the slow corner (``6_final.odb``, ``6_final.spef``, release 1.1 standing for 1.2)
   :header-rows: 1

   * - path
     - release 1.1 and 1.2
     - release 1.3
     - worst slack, 1.3
   * - phase-table read, ``u_perm.input_segment`` to ``u_phase/read_data``
     - 99
     - 549
     - 90.8 ps
   * - SRAM address pins (``addr_in``), most from ``u_inst.input_key``
     - 46
     - 201
     - 100.3 ps
   * - update to SRAM write data (``wd_in``)
     - 52
     - 42
     - 126.7 ps
   * - update to the phase table
     - 16
     - 27
     - 140.6 ps
   * - from an SRAM read pin
     - 0
     - 4
     - 187.2 ps
   * - other
     - 18
     - 11
     -

The SLVT cells sit on the phase-table read and on the paths into the SRAMs'
address pins. At 889 ps these were the ends with the least slack in every
repair of release 1.3 from placement on (the instrument SRAMs' ``addr_in`` in
the placement repair and after the tree, ``u_phase/read_data`` after global
route). The SRAM read paths are not among them. The worst setup paths of the
release 1.3 bank start at the permission SRAMs' read data and end at
``u_entitle/check_quantity`` (77.2 ps at the slow corner,
``build/1125/bank/reports/final.rpt``), and they are built of RVT cells with
one LVT cell. Only 4 SLVT cells lie on any path from an SRAM read pin. The
share stays far under the bank's limit of 28%.

What was not determined
-----------------------

The reports do not tell why the tree builder filled its leaves to 32 flops in
release 1.3 and to about 15 in release 1.1. The settings, slew limit, buffer
list, flop masters and the spans of the gated groups are the same, and the
tree is built with the data paths timed, so the period and the netlist around
the flops remain as causes that only a layout could separate. Equally, the
share of global placement's 348 fewer inverters that is due to the floorplan
repair under the dont-use list, to the period or to the netlist was not
separated. No layout stage was run. The run record "Cell counts and the
phase-table size" found that a change of the phase table's size moved the
placement repair by up to 200 cells either way, so only the clock tree and
the hold buffers on scan hops have a mechanism shown here. The ECO bank's DEF
was not read, and its Vt mix is computed from the release 1.1 DEF and the
ECO's masters. The paths were timed at the slow corner only, on the flow's
own extraction and not on sign-off's.
