Release 1.3
===========

Release 1.3, the 1.125 GHz grade (889 ps), was built by one run from a
clean checkout of commit df9e536, with its own build folder, in a checkout
inside the project's home so that the lock check compares the locked
limits::

   git clone REPOSITORY rel13 && cd rel13 && ln -s BUILD build
   make -k signoff GRADE_SIGNOFF_ARGS=--record
   make -k handoff

``make signoff`` made release 1.2's sources (``make eco-src``), synthesized
and laid out the grade's bank and top in ``build/1125`` (``flow/grade.mk``),
wrote release 1.2's floorplans as the [frozen] starts (which builds release
1.1's bank and the top's floorplan), ran the whole sign-off of both grade
configurations, then the project's own checks and the top's views with
their read-back. It exited 0 after 3,912 s, and ``make handoff`` exited 0 with
every view in its manifest. The run's top DEF has the same bytes as that of
run c10 of the run record "Release 1.3 layouts", which chose its settings.
The commits after df9e536 change the CI script's lock steps, documents and
run records, and nothing that ``make signoff`` runs.

Sign-off
--------

From ``signoff/reports/rdr_bank_1125/summary.txt`` and
``signoff/reports/rdr_1125/summary.txt``::

   SIGNOFF PASS rdr_bank_1125: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rdr_1125: 30 passed; not applicable: antenna, rebuilt, faults, record

Both runs recorded their figures in ``runs/signoff.csv`` (``--record``,
under which the record check has nothing to compare). The [frozen] tables
pass at both levels: the bank's and the top's ports, pins, pin order and
outline equal those of release 1.2's floorplans. The top's rtl check leaves
the same 11 of 13,887 compare points to random cycles as at 1.0625 GHz (the
symbol hash registers, ``signoff/pending`` row hash-proof). At both levels one
mutant of 30 survives, the inverted phase-entry clock gate's clock, as in
release 1.2, and all 20 control mutants are caught.

Own checks
----------

From the make output of the run (``signoff/reports/own_checks_1.3.txt``):

* Flat timing of both levels on the sign-off extraction: func setup
  +12.0 ps (slow), hold +11.1 ps (fast); shift setup +3,414.1 ps, hold
  +9.7 ps (fast). Every position closes (``doc/budgets.rst``, section The
  1.125 GHz grade).
* Ingress window on the sign-off extraction: ``hdr_*`` setup +16.4 ps
  (slow), hold +18.2 ps (fast), the aim of 15 ps met on both sides; outputs
  ``hdr_ready`` +111.9/+41.1 ps and ``verdict_*`` +128.7/+70.4 ps.
* Scan shift through every chain: the bank's 4 chains of 2,191 flops and the
  top's 33 chains (20 of 2,303, 12 of 2,304 and the ``pclk`` chain of 185)
  pass. Reset four-state check: 0 unknown samples after the resets.
* Clock checks: slew at most 53.3 ps in the bank and 47.4 ps in the top at
  the slow corner, under 60 ps at every corner and mode; every bank's
  registers within 6.4 ps of their station at every corner; the top's mean
  insertion 518.6 ps (slow), 397.2 ps (typical), 327.1 ps (fast).
* Spine: every hop at most 63% of the period (worst 556 ps, the update hop
  to position 3) and every hop with at least 97% of its wire on its planned
  layers; every bank hop at most 34%.
* Size and channels: bank 17,935 cells (plan 18,300, -2.0%), top 16,063
  (plan 16,000, +0.4%), 159,543 in all; SLVT 4.7% in the bank and 0% in the
  top; no cell of a dont-use master at either level; six channels of
  9.996 um.
* Equivalence: the project's checker proves the bank's and the top's routed
  netlists equal to release 1.2's RTL with scan off.
* The top's views, written from its sign-off extraction, read back within
  the tolerance at the slow and the fast corner (0 failures each).

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures are from its release run (run record "Release 1.2"),
release 1.3's from this run. Slack is sign-off's, at the slow corner for
setup and the fast one for hold.

.. list-table::
   :header-rows: 1

   * - figure
     - bank, 1.2
     - bank, 1.3
     - top, 1.2
     - top, 1.3
   * - period
     - 941 ps
     - 889 ps
     - 941 ps
     - 889 ps
   * - setup slack
     - +119.0 ps
     - +85.0 ps
     - +30.2 ps
     - +16.3 ps
   * - hold slack
     - +9.9 ps
     - +11.5 ps
     - +11.2 ps
     - +6.8 ps
   * - flat timing, func setup / hold, shift hold
     - both levels: +44.0 / +10.0, +9.8 ps
     - both levels: +12.0 / +11.1, +9.7 ps
     -
     -
   * - ingress window, setup / hold
     -
     -
     - +30.2 / +21.4 ps
     - +16.4 / +18.2 ps
   * - worst spine hop
     -
     -
     - 585 ps, 62%
     - 556 ps, 63%
   * - static IR drop, VDD / VSS
     - 0.57% / 0.51%
     - 0.54% / 0.63%
     - 0.90% / 0.89%
     - 0.96% / 0.94%
   * - power at the workload
     - 41.01 mW
     - 43.61 mW
     - 344.2 mW
     - 366.6 mW
   * - cells
     - 18,330
     - 17,935
     - 16,070
     - 16,063
   * - Vt mix, SLVT / LVT / RVT
     - 1.3% / 9.4% / 89.4%
     - 4.7% / 7.8% / 87.6%
     - 0% / 59.6% / 40.4%
     - 0% / 61.0% / 39.0%
   * - cell area (sign-off)
     - 4,349.9 um2
     - 4,357.6 um2
     - 2,555.4 um2
     - 2,581.0 um2
   * - die area
     - 25,376 um2
     - 25,376 um2
     - 247,071 um2
     - 247,071 um2
   * - cells of dont-use masters put in by the layout
     - 980
     - 0
     - 0
     - 0
   * - throughput, latency
     - 1,029.5 verdicts/us, 17 cycles
     - 1,089.7 verdicts/us, 17 cycles
     - 1,029.5 verdicts/us, 17 cycles
     - 1,089.7 verdicts/us, 17 cycles

The Vt mix is that of the flow's final stage report; release 1.2's bank is
release 1.1's with the ECO's 17 cells. The 1.3 bank has 395 cells fewer than
release 1.2's and a higher SLVT share; the causes were not analysed.

Releases 1.1 and 1.2 stay buildable
-----------------------------------

The scripts that releases 1.1 and 1.2 run took settings that only the grade
sets, each left at its old behaviour when unset. At commit df9e536 a clean
checkout rebuilt release 1.1's bank and top and release 1.2's ECO bank and
top (``make eco-src final-top final-bank-eco final-top-eco``), and each
final DEF and netlist has the same bytes as in the release 1.2 run: the 1.1
bank's DEF and netlist, the 1.1 top's DEF and netlist, the ECO bank's DEF
and netlist and the ECO top's DEF. ``make signoff-1.2`` ran in full from
commit 4083f68 (run record "Release 1.2", section Sign-off again).

Not run
-------

The sign-off DRC deck ran on a share of each die's windows (bank 52 of 256,
top 504 of 2,520), and the other windows were not checked. The typical
corner's views of the top are written but not read back. The window trim
and the routed repair were judged on the layouts that the record "Release
1.3 layouts" lists, not on other placements.
