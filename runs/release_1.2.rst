Release 1.2
===========

Release 1.2 was built by one run from a clean checkout of commit 01b369c,
with its own build folder, in a checkout inside the project's home so that
the lock check compares the locked limits::

   git clone REPOSITORY rel12 && cd rel12 && ln -s BUILD build
   make -k signoff ECO_SIGNOFF_ARGS=--record
   make -k handoff

``make signoff`` synthesized both levels of release 1.1 from the frozen RTL
and laid them out with the frozen scripts, applied the ECO to the routed
bank (run record "Release 1.2 ECO: zero quantity"), read the top again over
the changed bank, ran the whole sign-off of both ECO configurations and then
the project's own checks on the ECO layouts. It exited 0 after 57
minutes, and ``make handoff`` exited 0. The rebuilt 1.1 layouts are those of
the release 1.1 run: the bank's final DEF and netlist and the top's final
DEF have the same bytes. Both sign-off runs wrote their figures to
``runs/signoff.csv``, and the lock check passed at both levels. The commits
after 01b369c add the picture and excerpt targets, the failing test of the
top's byte comparison and documents, and change nothing that ``make
signoff`` runs.

Sign-off
--------

From ``signoff/reports/rdr_bank_eco/summary.txt`` and
``signoff/reports/rdr_eco/summary.txt``::

   SIGNOFF PASS rdr_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rdr_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

The top's run was OPEN on its [frozen] table alone, which sign-off refuses
by design because the start was the final layout itself. The table has since
been taken out of the configuration (section Sign-off again below), and
``make check-top-eco`` compares the top's DEF and netlist with release 1.1
byte for byte::

   eco top: DEF and netlist equal to release 1.1

.. list-table::
   :header-rows: 1

   * - figure
     - bank, 1.1
     - bank, 1.2
     - top, 1.1
     - top, 1.2
   * - setup slack, slow corner
     - +119.0 ps
     - +119.0 ps
     - +30.2 ps (``hdr_data[78]``)
     - +30.2 ps (``hdr_data[78]``)
   * - hold slack, fast corner
     - +9.9 ps
     - +9.9 ps
     - +11.2 ps
     - +11.2 ps
   * - static IR drop, VDD and VSS
     - 0.57%, 0.51%
     - 0.57%, 0.51%
     - 0.90%, 0.88%
     - 0.90%, 0.89%
   * - power at the workload
     - 40.96 mW
     - 41.01 mW
     - 343.3 mW (banks 8 x 41.0 mW)
     - 344.2 mW (banks 8 x 41.1 mW)
   * - testbench, workload
     - 1,029.5 verdicts/us, latency 17
     - 1,029.5 verdicts/us, latency 17, code 12 at every bank
     - 1,029.5 verdicts/us, latency 17
     - 1,029.5 verdicts/us, latency 17, code 12 at every bank
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - frozen figures against release 1.1
     - none
     - 17 cells added, 0 removed, 0 resized, 0 moved, 55 nets rerouted
     - none
     - not judged (tool); DEF and netlist equal
   * - placed cells (sign-off)
     - 18,305
     - 18,322
     - 16,070
     - 16,070
   * - registers
     - 8,763
     - 8,764
     - 3,793
     - 3,793
   * - signal wire
     - 303.6 mm
     - 303.8 mm
     - 410.4 mm
     - 410.4 mm
   * - DRC windows checked
     - 52 of 256
     - 52 of 256
     - 504 of 2,520
     - 504 of 2,520

The survivor among the mutants at both levels inverts the clock of a
phase-entry clock gate, as in release 1.1 (run record "Clock gate check for
the surviving phase-gate mutant").

Own checks
----------

From ``signoff/reports/own_checks_1.2.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1
     - release 1.2
   * - equivalence of the changed bank with the patched RTL
     - (no change)
     - pass, the project's equivalence checker, scan off
   * - top's DEF and netlist against release 1.1
     - (no change)
     - equal byte for byte
   * - scan shift through every chain, both levels
     - pass, 4 bank chains and 33 top chains
     - pass, 4 bank chains (chain 2 one flop longer, 2,192) and 33 top chains
   * - reset four-state check on the final netlists
     - pass, 0 unknown samples
     - pass, 0 unknown samples, ``scan_out`` known
   * - flat timing of both levels on the sign-off extraction
     - pass: func setup +44.0 ps (slow), hold +10.0 ps (fast); shift hold
       +9.8 ps (fast)
     - pass: func setup +44.0 ps (slow), hold +10.0 ps (fast); shift hold
       +9.8 ps (fast)
   * - ingress window, ``hdr_*`` inputs on the sign-off extraction
     - setup +30.2 ps (slow), hold +21.4 ps (fast)
     - setup +30.2 ps (slow), hold +21.4 ps (fast)
   * - clock trees of the bank
     - pass, 8,763 registers, worst slew 52.6 ps (slow)
     - pass, 8,764 registers, worst slew 52.6 ps (slow)
   * - clock trees of the top
     - pass, bank registers -7.3 to +8.8 ps against their stations
     - pass, bank registers -7.3 to +8.8 ps against their stations, worst
       slew 54.7 ps
   * - spine
     - pass, worst spine hop 62% of the period, every hop at least 96% on
       its planned layers
     - pass, worst spine hop 62% of the period (update to position 3), every
       hop at least 96% on its planned layers
   * - sizes and channels
     - pass, bank 18,313, top 16,070, total 162,574 against 162,400
     - pass, bank 18,330, top 16,070, total 162,710 against 162,400, SLVT
       1.3% and 0%, channels 9.996 um
   * - read-back of the top's views
     - failed at commit a66de54 on one of 20 figures, passed with the
       1.0 ps guard of commit f5bc53c
     - pass at both corners with the derived guard (0.30 to 0.36 ps on
       ``clk``, 1.80 to 1.93 ps on ``pclk``), every figure within 2 ps and no
       input above sign-off, the largest difference -1.45 ps (``apb_*`` input
       setup, fast)

Views' setup guard
------------------

The release 1.1 run failed the views' read-back once and was completed with
a raised guard in the same build. In release 1.2 every figure comes from
the one ``make signoff`` above, which exited 0. The fixed guard is replaced
by one derived for each clock port and corner from its cause, the Elmore
delay of the clock port's net on the sign-off extraction of that corner
(run record "Views' setup guard from the port net", Viseite-RDR
integration, section Hand-off views). The release run derived the same
figures as on the 1.1 layout, since the top is unchanged::

   slow hdr_* clk 0.2976
   slow apb_* pclk 1.7959
   fast hdr_* clk 0.3550
   fast apb_* pclk 1.9252

Hand-off views
--------------

``make handoff`` wrote ``build/handoff`` from the same build by the release
1.1 rule, from the ECO layouts: the changed bank's GDS, LEF (the same file
as in 1.1), Liberty at each corner, netlist and sign-off SPEF, the top's GDS
with the changed bank merged in, its views written from the ECO run's
extraction with the derived setup guard, its netlist, the flat netlist and
the patched constraints.

Not run
-------

The sign-off DRC deck ran on a share of each die's windows, as the table
gives, and the other windows were not checked. The typical corner's views
of the top are written but not read back by the release run. No whole sign-off run of the release 1.1
configurations was made in this release; their layouts are rebuilt
identically, and CI runs their function checks.

Sign-off again
--------------

The top's configuration lost its [frozen] table (run record "Release 1.2
ECO: zero quantity", section Top over the new bank), and the scripts that
releases 1.1 and 1.2 run took settings that only the 1.125 GHz grade sets.
``make signoff-1.2`` was then run once from a clean checkout of commit
4083f68, in its own build folder inside the project's home::

   make -k signoff-1.2 ECO_SIGNOFF_ARGS=--record TOP_SIGNOFF_THREADS=6
   make -k handoff-1.2

It exited 0 after 3,974 s, and ``make handoff-1.2`` exited 0. Both
configurations give SIGNOFF PASS (``signoff/reports/rdr_bank_eco/summary.txt``
and ``signoff/reports/rdr_eco/summary.txt``, written from that run)::

   SIGNOFF PASS rdr_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rdr_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release 1.2 is signed off by that run. Its layouts have the same bytes as
those of the release run from 01b369c: the 1.1 bank's final DEF and netlist,
the ECO bank's final DEF and netlist, the 1.1 top's final DEF and netlist,
and the ECO top's final DEF, each compared with ``cmp``. The figures that the
run recorded in ``runs/signoff.csv`` are those of the release run. Every own
check passed (``signoff/reports/own_checks_1.2.txt``), with ``make
check-top-eco``::

   eco top: DEF and netlist equal to release 1.1

The size check now also counts the cells of the flow's dont-use masters
that the layout put in; the bank's 980 stand as a listed allowance for the
release 1.1 and 1.2 layouts (``signoff/pending``, row dont-use-1.1)::

   size dont-use: 980 cells of the flow's dont-use masters put in by the layout (XOR2xp5_ASAP7_75t_R 348, HB1xp67_ASAP7_75t_R 292, INVxp33_ASAP7_75t_R 185, NOR2xp33_ASAP7_75t_R 24, NAND5xp2_ASAP7_75t_L 24, XNOR2xp5_ASAP7_75t_R 16)
   size top dont-use: 0 cells of the top's dont-use masters put in by the layout
