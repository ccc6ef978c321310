Spine layers
============

In the release layout the bus nets had no layer range of their own, and the
router chose the layer of every segment by its own costs. The request spine
hops ran 20% to 22% on M6, their planned layer, and 29% to 36% on M2. The
update spine hops, planned on M4, were spread over M4, M6 and M2, and the
request and update bank hops, planned on M5, ran mostly on M3. Sign-off
counted 83.2 mm of the top's 383.2 mm of signal wire on M2 and 10.8 mm on
M7. Two runs of the top followed, from the release's clock tree database
(the stages before global routing were not redone).

The check
---------

The spine report now holds every hop to its planned layers and fails a hop
with less than two thirds of its routed wire on them. Each hop is planned
on two layers, one for its main run and the adjacent one for its turns
(Viseite-RDR plan, section Bus plan), and ``flow/top/spine_nets.tcl``
states them once for the report and the routing step. The new report was
first run on the release's final database, copied to ``build/release_1.0``
before the layout was made again::

   make spine-check-top TOP_WORK=build/release_1.0/orfs TOP_CHECKS=build/release_1.0/checks

It failed 49 of the 60 hops on their layers, and one on its delay
(``build/release_1.0/checks/spine_6_final.txt``, make's log in
``build/release_1.0/checks/spine_check.log``)::

   spine fail: inst_req spine at position 3 (hub) takes 65.1% of the period, at most 65%
   spine fail: inst_req spine at position 3 (hub) has 21% of its wire on M6 and M7, at least 67%
   spine fail: inst_req bank at position 3 (u_bank_n3) has 52% of its wire on M5 and M4, at least 67%
   spine fail: upd spine at position 3 (hub) has 41% of its wire on M4 and M5, at least 67%
   spine fail: upd bank at position 3 (u_bank_n3) has 47% of its wire on M5 and M4, at least 67%
   spine fail: inst_rsp spine at position 0 (hub) has 19% of its wire on M6 and M7, at least 67%
   spine: 50 failures

The 11 hops that passed on their layers are response bank hops, which
already ran mostly on M5. The failure on delay is new as well. The report
used to time a hop from the output of its launching register, although the
bus plan defines it from the clock pin, and it compared the share rounded to
a whole percent. It now takes the clock pin's arrival and the exact share,
and so finds the release's instrument request to position 3 at 613 ps, just
above the 612 ps at which the plan adds a mid-spine station. The figures of
the earlier spine records leave out the clock-to-output of the launching
register, 61 to 171 ps on the release layout.

Run 1, layer ranges alone
-------------------------

Before global routing, ``flow/top/grt_pre.tcl`` now finds the nets of every
hop (those on a path from its launching registers or bank pins to its
capturing ones through combinational cells) and gives each net the range of
its hop's two layers. The global route ended with no overflow of the tracks
and 145 gcell edges in the router's reserve. Setup was met in the flow's own
estimate, while the stage report found -28.8 ps on a scan path from
``u_context`` into ``u_bank_n2`` (``make grt-top`` output in
``build/scratch/grt1.log``)::

   after global route, slow: setup 0.2 hold 33.7 tns 0.0
   after global route, fast: setup 132.0 hold 1.8 tns 0.0

The route guides showed that the ranges were not kept everywhere. 316 of the
700 nets of the instrument request spine hop and 341 of the 865 of the
permission request had guides off their range, most of them on M2 and up to
47 um long. The guides were counted row by row across the spine at x =
250 um. In the 17 rows of 0.57 um along the north banks the update bus took
4 to 15 M4 tracks a row, and up to 7 request wires a row ran on M2 beside
it, while M4 in the other 36 rows carried almost no bus wire. The global
router places nets in rows by the capacity of all layers together and
chooses their layers afterwards, so a row that is full on a bus net's own
layer sends the net to M2. This run was not routed in full.

Run 2, M2 kept for the stations
-------------------------------

The router's M2 capacity between the bank rows is cut by 90%
(``set_global_routing_region_adjustment``), so that the buses spread over
the whole height of the spine. Cuts of 75% and 50% were also tried at
global route. They left 180 and 384 request nets off their range, against
122 at 90%, and 480 and 350 edges in the reserve at the end of the step.
The cut of 90% was kept. Its first global route ended 22 edges into the
reserve, and after the spine and hold repairs of the step 700 edges took 702
tracks from it, none of them short of tracks::

   after global route, slow: setup 0.2 hold 34.4 tns 0.0
   after global route, fast: setup 132.2 hold 1.3 tns 0.0

At those edges the bus nets take about 7.1 M6 tracks for each 0.57 um row,
against 6.7 in the router's budget and 8.9 on the layer, and M2 carries
about 1.3 nets against the one track left by the cut. The stage report
found -1.1 ps at ``hdr_data[148]``, on the ingress window, which the
extraction of the routed layout closes. The detailed route ended with no
violation, and the spine report passed::

   spine layers: inst_req  spine  3        hub        ... M6 76% M7 24% ... wire 50574 um nets 557 planned M6+M7 100%
   spine layers: upd       spine  3        hub        ... M4 81% M5 19% ... wire 103594 um nets 1479 planned M4+M5 100%
   spine layers: upd       bank   3        u_bank_n3  ... M4 48% M5 52% ... wire 8340 um nets 373 planned M5+M4 100%
   spine: 0 failures

Every hop has at least 98% of its wire on its planned layers. The 620 hop
nets that the repairs of the global routing step added behind new buffers
kept the range, with 99.5% of their wire on it. The layout was made a second
time from the final scripts, after a rewrite of the net search that changes
no net, and the DEF was the same byte for byte (``build/final_run4.log``).
The figures below are from that build.

Sign-off of the top with
``signoff run signoff/rdr.toml --only slack,clocks,electrical,routing --out build/signoff_4 -j 4``::

   PASS  slack        42 of 42 items passed, 119 s
   PASS  electrical   13 of 13 items passed, 119 s
   PASS  clocks       16 of 16 items passed, 199 s
   PASS  routing      6 of 6 items passed, 227 s
   figures: wire_length_um=4.1307e+05 period_ns=0.941 setup_slack_ns=0.016772 hold_slack_ns=0.011722

The groups equiv and structure (``build/signoff_5``) and placement,
crossings, parasitics, corners, constrained, sdc and exceptions
(``build/signoff_6``) passed as well, and antenna is not applicable to the
kit. ``make spine-check-top``, ``make clock-check-top``, ``make size-check-top``
and ``make flat-timing`` (on the flow's extraction) passed. Flat timing gave
func setup +23.1 ps at the slow corner and hold +10.4 ps at the fast one.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - run 2
   * - sign-off setup slack, slow corner
     - +13.8 ps (``hdr_data[9]``)
     - +16.8 ps (``hdr_data[157]``)
   * - sign-off hold slack, fast corner
     - +11.8 ps
     - +11.7 ps (``hdr_data[130]``)
   * - hops under two thirds on their planned layers
     - 49 of 60
     - 0
   * - global route, edges in the reserve at the end
     - 14
     - 700
   * - router violations
     - 0
     - 0
   * - signal wire, M2 / M3 / M4 / M5 / M6 / M7 (mm)
     - 83.2 / 59.8 / 108.4 / 44.0 / 77.0 / 10.8
     - 21.0 / 27.8 / 112.1 / 83.3 / 135.9 / 32.9
   * - signal wire, all layers
     - 383.2 mm
     - 413.1 mm
   * - vias
     - 161,868
     - 195,554
   * - top cells, cell area
     - 16,427, 2,567 um2
     - 15,144, 2,723 um2

The spine hops at the slow corner, from the spine report, in ps and in
percent of the period:

===================  ========  ============  ==========  ==========  ========
leg                  position  release (ps)  release %   run 2 (ps)  run 2 %
===================  ========  ============  ==========  ==========  ========
instrument request   0         280           30          235         25
instrument request   1         354           38          309         33
instrument request   2         446           47          405         43
instrument request   3         613           65          487         52
instrument response  0         233           25          299         32
instrument response  1         386           41          391         42
instrument response  2         421           45          468         50
instrument response  3         499           53          533         57
permission request   0         306           33          276         29
permission request   1         386           41          320         34
permission request   2         497           53          426         45
permission request   3         563           60          525         56
permission response  0         241           26          260         28
permission response  1         329           35          359         38
permission response  2         431           46          418         44
permission response  3         499           53          489         52
update               0         437           46          320         34
update               1         466           49          420         45
update               2         518           55          513         54
update               3         575           61          549         58
===================  ========  ============  ==========  ==========  ========

The request and update hops are 5 to 126 ps faster, and the instrument
request to position 3 is back at 52%, the plan's figure for M6. The update
hop to position 3 takes 58% and the permission request 56%, above the repair
target of 52% that the repair after global routing could not reach. The
response hops are up to 66 ps slower, most at position 0, where the repair
rebuilt the OR of tap 0 from an INVx1 and a NOR2, and the instrument
response to position 3 takes 57%, against its target of 55%.
No hop comes near 65%. The bank hops stay within 32% of the period (release
34%). The whole table is in the bus plan, section Measured delays.

Open points
-----------

- The station registers of tap 3 stand up to 55 um west of their bank pins,
  against at most 3 um at position 1, so the bank hops at position 3 run 32%
  to 49% of their wire on M4. They pass the check, which counts both planned
  layers together, but only 51% to 75% is on M5. The cause lies in the
  placement of the taps, which this work did not change.
- The check counts a hop's two layers together, so it would not see a main
  run moved onto the layer of the turns.
- 700 edges of the spine end the global route in the router's reserve,
  against 14 in the release. None is short of tracks, and the detailed route
  is clean.
- Wire grew by 7.8% and vias by 21%, and the cell area by 6% with 1,283
  fewer cells.

Not run on this layout: the sign-off groups drc, lvs, grid, macros, ir,
power, gatesim, rtl, bench, coverage, mutants, levels and record, the scan
shift and reset checks, flat timing on the sign-off extraction, the views
of the top and their read-back, and the hand-off. The hops were timed at the
slow corner only. The layer shares of the global routes in runs 1 and 2 were
counted from the route guides by scripts outside the project.
