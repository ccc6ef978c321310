Release 1.4
===========

Release 1.4, the 1.125 GHz grade (889 ps) with spare cells at both levels,
was built by one run from a clean checkout of commit 36ad15b, with its own
build folder, in a checkout inside the project's home so that the lock
check compares the locked limits::

   git clone REPOSITORY rel14 && cd rel14 && ln -s BUILD build
   make -k signoff SPARE_SIGNOFF_ARGS=--record
   make -k handoff

``make signoff`` made release 1.2's sources (``make eco-src``), synthesized
and laid out both levels with their spare cells in ``build/spare``
(``flow/spare.mk``), wrote release 1.3's floorplans as the [frozen] starts
(which builds release 1.3's bank and the top's floorplan in ``build/1125``),
ran the whole sign-off of both configurations, then the project's own
checks, the top's views with their read-back and the copy of the routed
databases. It exited 0 after 4,625 s, and ``make handoff`` exited
0 with every view in its manifest. The run's layouts have the bytes of
attempts b6 and t3 of the run record "Release 1.4 layouts" (the bank's final DEF and netlist and the top's final DEF compared with ``cmp``). The
commits after 36ad15b change the excerpt script, documents and run
records, and nothing that ``make signoff`` runs.

Sign-off
--------

From ``signoff/reports/rdr_bank_spare/summary.txt`` and
``signoff/reports/rdr_spare/summary.txt``::

   SIGNOFF PASS rdr_bank_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rdr_spare: 30 passed; not applicable: antenna, rebuilt, faults, record

Both runs recorded their figures in ``runs/signoff.csv`` (``--record``,
under which the record check has nothing to compare). The [frozen] tables
pass at both levels: the bank's and the top's ports, pins, pin order and
outline equal those of release 1.3's floorplans. The top's rtl check leaves
the same 11 compare points to random cycles as release 1.3 (the symbol hash
registers, ``signoff/pending`` row hash-proof). No equivalence setting was
needed for the spare flops: sign-off's equiv and rtl checks pass at both
levels, and the project's checker, which leaves registers unpaired, drops
them with ``scan_en`` held at 0, since their outputs reach scan inputs
alone.

Own checks
----------

From the make output of the run (``signoff/reports/own_checks_1.4.txt``):

* Spare cells, bank: the plan's 581 cells in 46 groups, no floating input,
  no input on a rail, no output connected, 47 spare flops on the tree and
  in the chains, no fill or decap on a spare's site, every spare ``FIXED``;
  44 grid clusters spanning 2.5 um (x plus y) at the median and 3.5 um at
  the most; 17,791 cells within the reach, the farthest 21.42 um from a
  cluster (in the slot, reach 23 um); the entitlement group within 10 um of
  265 of the check's 424 cells (62.5%).
* Spare cells, top: the plan's 264 cells in 22 groups, the same pin checks
  passing, 22 spare flops on the tree (two on ``pclk``) and in the chains;
  7,268 hub cells within the reach, the farthest 18.30 um from a cluster.
* Flat timing of both levels on the sign-off extraction: func setup
  +22.1 ps (slow), hold +10.4 ps (fast); shift setup +3,571.6 ps, hold
  +6.4 ps (fast). Every position closes (``doc/budgets.rst``, section The
  1.125 GHz grade).
* Ingress window on the sign-off extraction: ``hdr_*`` setup +17.7 ps
  (slow), hold +16.8 ps (fast), the aim of 15 ps met on both sides; outputs
  ``hdr_ready`` +109.5/+43.7 ps and ``verdict_*`` +126.6/+71.6 ps.
* Scan shift through every chain at its new length: the bank's 4 chains of
  2,202 and 2,203 flops, the top's 33 chains (8 of 2,315, 24 of 2,316 and
  the ``pclk`` chain of 187, each of the 32 counting its bank chain) pass.
  Reset four-state check: 0 unknown samples after the resets.
* Clock checks: slew at most 52.3 ps in the bank and in the top at the slow
  corner, under 60 ps at every corner and mode; every bank's registers
  within 7.4 ps of their station at every corner; the top's mean insertion
  531.4 ps (slow), 406.2 ps (typical), 334.0 ps (fast).
* Spine: every hop at most 63% of the period (worst 558 ps, the update hop
  to position 3) with at least 97% of its wire on its planned layers, every
  bank hop at most 37% (``doc/bus_plan.rst``, section With spare cells).
* Size and channels: bank 17,799 cells without its spares (plan 18,300,
  -2.7%) and 18,380 with them, top 16,171 without (plan 16,000, +1.1%) and
  16,435 with them, 158,563 in all without spares and 163,475 with them;
  SLVT 5.9% in the bank and 0% in the top; no cell of a dont-use master put
  in by the layout at either level; six channels of 9.996 um.
* Equivalence: the project's checker proves the bank's and the top's routed
  netlists equal to release 1.2's RTL with scan off.
* The top's views, written from its sign-off extraction, read back within
  the tolerance at the slow and the fast corner (0 failures each).
* ``make handoff`` copied the routed databases to ``build/spare/eco_start``
  (``rdr_bank.odb`` 6c938d2a..., ``rdr.odb`` 13e0ee5f..., MD5 in its
  manifest).

The spare-cell check was seen failing on a copy of the final bank with the
input ``A`` of ``spare_c00_nand2x1_0`` taken off its tie net
(``make test-spare-check``: ``spare fail: spare_c00_nand2x1_0/A is
floating``), and CI runs the same on the placed bank of its flow.

DRC coverage
------------

The run's sign-off drc check (its default draw) and three further draws of
the same layouts (``signoff run CONFIG --only drc --seed N --out
build/signoff/drc_LEVEL_sN`` for N = 1, 2, 3) were read with
``flow/drc_windows.py``:

   drc windows: rdr_bank_spare: 52 windows, status pass, 0 markers judged, 28434 stock markers not judged
   drc windows: drc_bank_s1: 52 windows, status pass, 0 markers judged, 28633 stock markers not judged
   drc windows: drc_bank_s2: 52 windows, status pass, 0 markers judged, 29318 stock markers not judged
   drc windows: drc_bank_s3: 52 windows, status pass, 0 markers judged, 31468 stock markers not judged
   drc windows: union of 4 runs: 102 windows
   drc windows: rdr_spare: 504 windows, status pass, 0 markers judged, 945690 stock markers not judged
   drc windows: drc_top_s1: 504 windows, status pass, 0 markers judged, 917730 stock markers not judged
   drc windows: drc_top_s2: 504 windows, status pass, 0 markers judged, 938190 stock markers not judged
   drc windows: drc_top_s3: 504 windows, status pass, 0 markers judged, 939946 stock markers not judged
   drc windows: union of 4 runs: 1202 windows

No draw found a marker that the deck judges. The stock markers are those of
the rules that the sign-off deck counts but does not judge, as in every
release. The bank's union covers 102 of its 256 windows and the top's 1,202 of its
2,520. The three further draws ran on layouts of attempts b6 and t3, whose
bank DEF and netlist and top DEF have the bytes of the release run's; the
default draws are the release run's own. A window is identified by its
shapes' bounding boxes, layer by layer, which no two windows of one run
share (the script stops where two do).

Release 1.3 against release 1.4
-------------------------------

Release 1.3's figures are from its release run (run record "Release 1.3"),
release 1.4's from this run. Slack is sign-off's, at the slow corner for
setup and the fast one for hold; the window and flat timing are on the
sign-off extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - bank, 1.3
     - bank, 1.4
     - top, 1.3
     - top, 1.4
   * - setup slack
     - +85.0 ps
     - +73.3 ps
     - +16.3 ps
     - +17.6 ps
   * - hold slack
     - +11.5 ps
     - +11.1 ps
     - +6.8 ps
     - +7.8 ps
   * - flat timing, func setup / hold, shift hold
     - both levels: +12.0 / +11.1, +9.7 ps
     - both levels: +22.1 / +10.4, +6.4 ps
     -
     -
   * - ingress window, setup / hold
     -
     -
     - +16.4 / +18.2 ps
     - +17.7 / +16.8 ps
   * - worst spine hop
     -
     -
     - 556 ps, 63%
     - 558 ps, 63%
   * - static IR drop, VDD / VSS
     - 0.54% / 0.63%
     - 0.56% / 0.54%
     - 0.96% / 0.94%
     - 0.96% / 0.95%
   * - power at the workload
     - 43.61 mW
     - 43.80 mW
     - 366.6 mW
     - 367.9 mW
   * - cells without spares
     - 17,935
     - 17,799
     - 16,063
     - 16,171
   * - cells with spares
     - 17,935
     - 18,380
     - 16,063
     - 16,435
   * - Vt mix, SLVT / LVT / RVT
     - 4.7% / 7.8% / 87.6%
     - 5.9% / 5.8% / 88.3%
     - 0% / 61.0% / 39.0%
     - 0% / 60.2% / 39.8%
   * - cell area (sign-off)
     - 4,357.6 um2
     - 4,419.3 um2
     - 2,581.0 um2
     - 2,610.2 um2
   * - utilization (flow's final report)
     - 52.2%
     - 52.5%
     -
     -
   * - die area
     - 25,376 um2
     - 25,376 um2
     - 247,071 um2
     - 247,071 um2
   * - throughput, latency
     - 1,089.7 verdicts/us, 17 cycles
     - 1,089.7 verdicts/us, 17 cycles
     - 1,089.7 verdicts/us, 17 cycles
     - 1,089.7 verdicts/us, 17 cycles

Cell counts are those of the size checks, SRAMs included, taps, fill and
decap not. The Vt mix is that of the flow's final stage report, whose count
holds the spares. The bank's utilization counts cells, taps and SRAMs over
the core; the top's report gives none, and its cell area is that of
sign-off's figures.

The bank of release 1.4 has 136 cells fewer than release 1.3's without its
spares and 445 more with them. Its setup slack fell by 11.7 ps and its
SLVT share rose by 1.2 points, on the same synthesized netlist: the
placement around the clusters differs, and the repairs after the tree and
after global route chose again (run record "Bank cells of release 1.3
against release 1.2" gives how those repairs set the cell count and the
Vt mix of a layout).

Bank cells of release 1.3
-------------------------

The review of release 1.3 found that its bank holds 395 cells fewer than
release 1.2's, though code 12 was added, and a higher SLVT share (4.7%
against 1.3%). The run record "Bank cells of release 1.3 against release
1.2" reads every stage database and log of both builds. The tree builder
put 32 flops on a leaf at 889 ps against about 15 at 941 ps, with the same
settings, slew limit and buffer list, which took 205 clock buffers out
(661 to 456). The fewer leaves cut the scan hops that cross from one leaf
to another from 914 to 564, and with them 96 hold buffers (535 to 439). The
repairs' buffer trees kept 189 inverters fewer. Synthesis at 889 ps gave
63 cells more, and the ECO had added 17. The SLVT cells were put in by the
repairs after the tree and after global route, which at 889 ps swapped the
phase-table read (549 cells) and the paths into the SRAMs' address pins
(201) to SLVT, where at 941 ps the repair after the tree had taken most of
its SLVT cells out again. Why the tree builder filled its leaves to 32 at
889 ps is not shown by any report, and only a layout could tell the period
and the netlist apart as its cause.

Release 1.3 rebuilt
-------------------

At commit 17ded2d, whose layout scripts are those of 36ad15b, a clean
checkout ran ``make top-1125`` (release 1.3's bank and top from the sources,
1,068 s), and every compared file has the bytes of the release 1.3 run of
commit df9e536: the bank's final DEF (MD5 4b98fb9c...), netlist (32235e5e...)
and LEF (381e9d30...), and the top's final DEF (aabc3ca1...) and netlist
(9492257c...). The guards that release 1.4 added to the shared scripts (the
tree walk and the idle-buffer removals passing over spares, the spare hooks
that only release 1.4's settings name) leave release 1.3's layouts as they
were. Releases 1.1 and 1.2 run the same shared scripts without those
settings and were not rebuilt in this release.

Not run
-------

The sign-off DRC deck ran on the union of windows above, and the other
windows were not checked. The typical corner's views of the top are written
but not read back. No metal-only ECO was made on the release 1.4 database,
so the rules of the integration notes (section Spare cells) are untried;
the spares' own leakage was not computed apart from each level's power.
