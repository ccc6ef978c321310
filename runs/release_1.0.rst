Release 1.0
===========

Release 1.0 was built by one run from a clean checkout of commit 5cfab3b,
with its own build folder::

   git clone REPOSITORY src && cd src && ln -s ../build build
   make -k signoff TOP_SIGNOFF_ARGS=--record
   make -k handoff

``make signoff`` synthesized both levels from the RTL, laid out the bank and
then the top over the bank's views, ran each level's whole ``signoff`` run
and then the project's own checks. Both commands exited 0, after 66 minutes
in all. The run wrote the top's figures to ``runs/signoff.csv``; the bank's
run compared its figures with the file and its record check passed, 18 of
18. The lock check is not applicable in a checkout outside the project's
folder, and passed in the runs made in it.

Sign-off
--------

From ``signoff/reports/rdr_bank/summary.txt`` and
``signoff/reports/rdr/summary.txt``::

   SIGNOFF PASS rdr_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rdr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - bank
     - top
   * - setup slack, slow corner
     - +119.0 ps
     - +13.8 ps (``hdr_data[9]``)
   * - hold slack, fast corner
     - +9.9 ps
     - +11.8 ps
   * - static IR drop, VDD and VSS
     - 0.57%, 0.51%
     - 1.21%, 1.42%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - cells (own size check)
     - 18,313
     - 16,427
   * - outline
     - 25,376 um2
     - 247,071 um2
   * - power at the workload
     - 40.96 mW
     - 341.9 mW, the banks' 328 mW included

The survivor among the mutants at both levels inverts the clock of a
phase-entry clock gate, which moves a write by half a cycle inside the
reserved slot, where no message reads. The testbench cannot see it at the
cycle level, and no better test for it was found.

Own checks
----------

From ``signoff/reports/own_checks.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through every chain, both levels
     - pass, 4 bank chains and 33 top chains
   * - reset four-state check on the final netlists
     - pass, 0 unknown samples, ``scan_out`` known
   * - flat timing of both levels on the sign-off extraction
     - pass: func setup +9.2 ps (slow), hold +10.0 ps (fast); shift hold
       +10.0 ps (fast)
   * - ingress window, ``hdr_*`` inputs on the sign-off extraction
     - setup +13.8 ps (slow), hold +15.9 ps (fast)
   * - clock trees of the bank
     - pass, registers 236.5 to 255.8 ps (slow), worst slew 52.6 ps
   * - clock trees of the top
     - pass, registers 520.9 to 576.6 ps (slow), worst slew 52.8 ps, bank
       registers +4.9 to +27.4 ps behind their stations
   * - spine
     - pass, worst spine hop 56% of the period, worst bank hop 16%
   * - sizes and channels
     - pass, bank 18,313, top 16,427 against 16,000 planned, SLVT 1.3% and
       0%, channels 9.996 um
   * - read-back of the top's views
     - pass at both corners, within 1.12 ps of the layout timed on the
       flow's extraction

Hand-off views
--------------

``make handoff`` wrote ``build/handoff`` with a manifest of each file's
checksum and source: for the bank its GDS, LEF, Liberty at the slow,
typical and fast corners, final netlist, the sign-off extraction's SPEF and
its constraints; for the top its GDS with the eight banks merged, LEF,
Liberty at the three corners, final netlist, a flat netlist with the bank's
netlist, the sign-off extraction's SPEF, the constraints of both modes, and
a note on reading the bank's SPEF under each instance.

The views and the top's own sign-off run do not agree at every port. The
top's views are written from the flow's extraction and without the
constraints' input driver, and the read-back compares them with the layout
timed the same way. Sign-off reads the ingress setup 15 ps lower (+13.8 ps
against +28.8 ps in the view) with the driver and its own extraction, and
credits the output ports with the clock path that they share with the
reference register, which no Liberty view can carry (verdict output hold at
the fast corner: +48.4 ps in sign-off, +6.1 ps through the view). This is
listed in ``signoff/pending``.

Earlier run
-----------

The first release run, from commit 10db973, failed at the top on the
equivalence, rtl, gate-level, power and ir checks, because the scan
reorder of the top had rewired 20 endpoints, and the top's clock slew
reached 64.4 ps at the slow corner. Both are described, with their fixes,
in the run record of the top's hold cells. The bank passed in that run as
in this one, with the same figures.
