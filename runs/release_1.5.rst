Release 1.5
===========

Release 1.5, reason code 13 for a market order of 65,536 or more made on
release 1.4's routed bank in the metal layers alone, was built by one run
from a clean checkout of commit 8d15f4b, with its own build folder, in a
checkout inside the project's home so that the lock check compares the
locked limits::

   git clone REPOSITORY rel15 && cd rel15 && ln -s BUILD build
   make -k signoff METAL_SIGNOFF_ARGS=--record
   make -k handoff

``make signoff`` made release 1.2's sources and the second copy with
release 1.5's patches (``make metal-src``), synthesized and laid out release
1.4's two levels with their spare cells in ``build/spare``, synthesized the
patched bank, ran the ECO stage on the routed bank with its timing,
instance, mask and spare-cell checks (``make stage-bank-metal``), ran the
bank's whole sign-off, wrote the ECO bank's views, read the top again over
them and compared it with release 1.4's byte for byte, wrote release 1.4's
top floorplan as the top's [frozen] start, ran the top's whole sign-off,
then the project's own checks, the equivalence proofs of both routed
netlists and the top's views with their read-back. It exited 0 after
4,182 s, and ``make handoff`` exited 0 with every view and the list of
changed mask layers in its manifest. The commits after 8d15f4b add the
excerpt and picture targets, a pattern of the excerpt script, the DRC
coverage script, documents and run records, and change nothing that ``make
signoff`` runs.

Sign-off
--------

From ``signoff/reports/rdr_bank_metal/summary.txt`` and
``signoff/reports/rdr_metal/summary.txt``::

   SIGNOFF PASS rdr_bank_metal: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rdr_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

Both runs recorded their figures in ``runs/signoff.csv``. The bank's
[frozen] check against release 1.4's final bank passes all six items
(``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``pin_order``,
``outline``), and its goals read 0 cells added, removed, resized and moved
and 42 nets rerouted, at the maximum that the plan derives. The bank's
three planted faults (the detect without quantity bit 18, without
order-type bit 3, and code 13 ahead of the chain) each failed the bench.
Sign-off's equiv and rtl checks pair the spare flop with the RTL's
``check_market_order_size`` by themselves. The top's [frozen] check holds
its ports, pins, pin order and outline to release 1.4's floorplan, and its
levels check passes over the ECO bank's run and views.

The ECO stage
-------------

From the make output of the run (``signoff/reports/own_checks_1.5.txt``)::

   metal nets: 42 with changed pins, 15 of them new
   metal route: 42 nets routed, 0 other nets rerouted, 0 cells changed, 0 changed nets without wires, 0 routing violations, 0 antenna violations
   metal timing slow setup: worst 63.9 ps, total negative 0.0 ps
   metal timing fast hold: worst 11.1 ps, total negative 0.0 ps
   cells: 74019 in the start, 74019 in the result, 0 added, 0 removed, 0 of another master, 0 moved or turned
   mask layers below M1: unchanged
   mask M1: unchanged
   mask layers to make again: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6
   metal top: DEF and netlist equal to release 1.4

.. list-table:: The change
   :header-rows: 1

   * - figure
     - value
   * - spares taken into use
     - 16: 13 of e0 (six ``AND4x1``, two ``INVx1``, two ``AND2x2``, two
       ``OR2x2``, one ``SDFHx1``) and 3 of e1 (``INVx1``, ``AND2x2``,
       ``OR2x2``), none of the grid
   * - nets rerouted
     - 42, 15 of them new, every other net's wires unchanged
   * - wire added
     - 362.2 um: M2 +75.4, M3 +113.9, M4 +110.7, M5 +44.0, M6 +18.1
   * - new endpoints, setup at the slow corner (flow's extraction)
     - at least +192.7 ps (``response_code[2]``)
   * - new endpoints, hold at the fast corner (flow's extraction)
     - at least +42.1 ps (``response_accept``)
   * - mask layers changed
     - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6; every layer below M1 and
       M1 unchanged
   * - cells
     - none added, removed, resized, moved or turned (74,019 instances)

Own checks
----------

* Spare cells, bank: the plan's 581 cells in 46 groups, 16 of them in use
  as ``flow/metal/spares_used.txt`` lists (e0 13, e1 3), no other input off
  its tie, no other output connected, 47 spare flops on the tree and in
  the chains, no fill or decap on a spare's site, every cell within the
  reach (farthest 21.42 um), the entitlement group within 10 um of 62.5% of
  the check. Top: the plan's 264 cells, unchanged.
* Flat timing of both levels on the sign-off extraction: func setup
  +22.0 ps (slow), hold +10.4 ps (fast); shift hold +6.5 ps (fast).
* Ingress window on the sign-off extraction: ``hdr_*`` setup +17.7 ps
  (slow), hold +16.8 ps (fast).
* Scan shift through every chain, of unchanged length and order: the
  bank's four chains of 2,202 and 2,203 flops and the top's 33 chains (2,315
  and 2,316 flops with their bank chains, and the ``pclk`` chain of 187).
  Reset four-state check: 0 unknown samples.
* Clock: slew at most 52.3 ps at the slow corner in both levels; every
  bank's registers within 7.4 ps of their station.
* Spine: worst hop 558 ps (63%, the update hop to position 3), every bank
  hop at most 37%, every hop at least 97% on its planned layers.
* Size: bank 17,799 cells without its spares and 18,380 with them, top
  16,171 and 16,435, SLVT 5.9% and 0%, no dont-use cell.
* Equivalence: the project's checker proves the ECO bank's routed netlist
  equal to the patched RTL (the spare flop paired with the RTL register by
  name in the proof's copy) and the top's routed netlist equal to its RTL,
  scan off.
* The top's views, written from its sign-off extraction over the ECO bank,
  read back within the tolerance at the slow and the fast corner.

Testbench
---------

The sign-off bench runs at 0.889 ns on the patched RTL. The workload gives
1,089.7 verdicts/us and a latency of 17 cycles at every bank on both legs,
with code 13 on every bank (from 9 to 32 verdicts a bank and leg, with
market orders on both sides of the bound). The run
``zero_quantity+market_order_size`` gives exactly 18 code-13 verdicts on
each leg of each bank. The bench fails on release 1.4's RTL with 90
verdicts that expected code 13 and no other error (``make
test-metal-bench``, run record Release 1.5 model and bench).

Release 1.4 against release 1.5
-------------------------------

.. list-table:: Sign-off runs of the release runs of commits 36ad15b and 8d15f4b
   :header-rows: 1

   * - figure
     - bank, 1.4
     - bank, 1.5
     - top, 1.4
     - top, 1.5
   * - setup, hold (ps)
     - +73.3, +11.1
     - +73.2, +10.8
     - +17.6, +7.8
     - +17.6, +7.8
   * - flat timing, func setup and hold, shift hold (ps)
     - +22.1, +10.4, +6.4
     - +22.0, +10.4, +6.5
     -
     -
   * - ingress window, setup and hold (ps)
     -
     -
     - +17.7, +16.8
     - +17.7, +16.8
   * - IR drop, VDD and VSS
     - 0.56%, 0.54%
     - 0.56%, 0.54%
     - 0.96%, 0.95%
     - 0.96%, 0.95%
   * - power at the workload (mW)
     - 43.80
     - 43.81
     - 367.9
     - 368.0
   * - cells without spares, with them
     - 17,799, 18,380
     - 17,799, 18,380
     - 16,171, 16,435
     - 16,171, 16,435
   * - spares left
     - 581
     - 565
     - 264
     - 264

The bank's hold fell 0.3 ps at its worst path, from ``perm_req_quantity[16]``
to its input register, which the ECO did not touch: the input delay, which
counts from the mean clock arrival of the bank's registers, moved from
154.2 ps to 153.9 ps. No clock cell or clock wire changed, so the mean must
have moved with the set of registers that it counts, and the spare flop,
whose ``D`` no longer comes from a tie, is the likely one. Sign-off's list
of the registers that it averages was not read, so this is not shown. The top's power is 0.1 mW higher, on a workload that now holds
market orders; the cause was not analysed.

DRC coverage
------------

The run's drc checks passed on their default draws, 52 of the bank's 256
windows and 504 of the top's 2,520, with no judged marker. The ECO's
changed shapes lie around the entitlement check, and
``flow/metal/drc_cover.py`` counts those that fall in the drawn windows
(a window taken as the box of its via cuts). Six further draws of the bank
(``signoff run signoff/rdr_bank_metal.toml --only drc --seed N --out
build/signoff/drc_metal_bank_sN`` for N = 1 to 6) ran on the development
build's ECO bank, whose DEF, netlist and mask comparison have the bytes of
the release run's::

   drc windows: rdr_bank_metal: 52 windows, status pass, 0 markers judged, 28434 stock markers not judged
   drc windows: drc_metal_bank_s1: 52 windows, status pass, 0 markers judged, 28634 stock markers not judged
   drc windows: drc_metal_bank_s2: 52 windows, status pass, 0 markers judged, 29318 stock markers not judged
   drc windows: drc_metal_bank_s3: 52 windows, status pass, 0 markers judged, 31468 stock markers not judged
   drc windows: drc_metal_bank_s4: 52 windows, status pass, 0 markers judged, 30991 stock markers not judged
   drc windows: drc_metal_bank_s5: 52 windows, status pass, 0 markers judged, 30609 stock markers not judged
   drc windows: drc_metal_bank_s6: 52 windows, status pass, 0 markers judged, 28894 stock markers not judged
   drc windows: union of 7 runs: 123 windows
   drc cover: 58 of 65 changed shapes in the windows of 7 runs

The default draw held 11 of the 65 changed shapes (merged, V1 to M6). The
seven draws cover 123 of the bank's 256 windows and 58 of the changed
shapes, and no draw found a marker that the deck judges. The other seven
changed shapes and 133 windows were not checked by the deck. The top's
draws were not repeated, since its layout has the bytes of release 1.4's,
whose four draws covered 1,202 of its windows (run record Release 1.4).

Earlier releases rebuilt
------------------------

The release run's own build of release 1.4's layouts has the bytes of
release 1.4's release run (``cmp`` of each file): the bank's final DEF
(MD5 5ef2fa41...), netlist (721ddb49...) and LEF (381e9d30...), and the
top's final DEF (58cc49c0...) and netlist (2a1ce385...). The synthesis and
layout stamps of release 1.4 are unchanged, since no file that they hash
changed.

A clean checkout of commit d098136 ran ``make eco-src final-top
final-bank-eco final-top-eco`` (release 1.1's bank and top, release 1.2's
ECO bank and top) at the default thread counts in 290 s. A clean checkout
of commit 01b369c, from which the release 1.2 run was made (run record
"Release 1.2"), ran the same targets beside it and stands for that run,
since the flow repeats exactly at those thread counts. Every compared file
has the same bytes in both builds:

.. list-table::
   :header-rows: 1

   * - file
     - MD5
   * - ``build/bank/final/rdr_bank.def``
     - bb332eae...
   * - ``build/bank/final/rdr_bank.v``
     - d1211b9f...
   * - ``build/bank/views/rdr_bank.lef``
     - 381e9d30...
   * - ``build/top/orfs/results/asap7/rdr/base/6_final.def``
     - 138e22a7...
   * - ``build/top/orfs/results/asap7/rdr/base/6_final.v``
     - 4b66037d...
   * - ``build/eco/bank/final/rdr_bank.def``
     - 7be3ccaa...
   * - ``build/eco/bank/final/rdr_bank.v``
     - 2d413e97...
   * - ``build/eco/bank/views/rdr_bank.lef``
     - 381e9d30...
   * - ``build/top/orfs/results/asap7/rdr/eco/6_final.def``
     - 138e22a7...
   * - ``build/top/orfs/results/asap7/rdr/eco/6_final.v``
     - 4b66037d...

The databases of every stage, the synthesized netlists and the bank's
Liberty views are also equal. The four GDS files differ only in the dates
of their library and structure records, and a comparison of every cell and
of each layer's region in KLayout finds no difference. The idle-buffer
removals that pass over ``dont_touch`` cells took out the same counts as in
the reference (238 at the top, none in the bank). The commits after d098136
change no script that those layouts run (``git diff --stat d098136``: the
Makefile's spare-cell check call, ``flow/spare_check.tcl``, ``flow/metal``
and ``flow/metal.mk``), so the result stands for the release commit.

Not run
-------

The sign-off DRC deck ran on the drawn windows above, and the other windows
and seven of the ECO's 65 changed shapes were not checked. The typical corner's views of the top are written but not
read back. No hold or setup repair was needed, so the rule that a repair
takes spares and wires alone was not exercised. Neither rebuild of releases
1.1 and 1.2 ran their sign-off or own checks. The top was not given a goal
of its own, since its layout is release 1.4's and ``make signoff`` compares
its DEF and netlist with release 1.4's byte for byte.
