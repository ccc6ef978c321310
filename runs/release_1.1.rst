Release 1.1
===========

Release 1.1 was built by one run from a clean checkout of commit a66de54,
with its own build folder, in a checkout inside the project's home so that
the lock check compares the locked limits::

   git clone REPOSITORY rel11 && cd rel11 && ln -s BUILD build
   make -k signoff TOP_SIGNOFF_ARGS=--record
   make -k handoff

``make signoff`` synthesized both levels from the RTL, laid out the bank and
then the top over the bank's views, ran each level's whole ``signoff`` run
and then the project's own checks, 65 minutes in all with the hand-off.
Both levels gave SIGNOFF PASS and every own check passed but one: the
read-back of the top's views failed on one of its 20 figures, so ``make
signoff`` exited 2, and ``make handoff`` exited 0 (section Read-back of the
views). The bank's layout is the same as in release 1.0
(its DEF and netlist have the same checksums), and only its supply sources
changed. The run wrote the top's figures to ``runs/signoff.csv``, and the
bank's run compared its figures with the file (record, 18 of 18). The lock
check passed at both levels.

Sign-off
--------

From ``signoff/reports/rdr_bank/summary.txt`` and
``signoff/reports/rdr/summary.txt``::

   SIGNOFF PASS rdr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rdr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - bank, 1.0
     - bank, 1.1
     - top, 1.0
     - top, 1.1
   * - setup slack, slow corner
     - +119.0 ps
     - +119.0 ps
     - +13.8 ps (``hdr_data[9]``)
     - +30.2 ps (``hdr_data[78]``)
   * - hold slack, fast corner
     - +9.9 ps
     - +9.9 ps
     - +11.8 ps
     - +11.2 ps
   * - static IR drop, VDD and VSS
     - 0.57%, 0.51%
     - 0.57%, 0.51%
     - 1.21%, 1.42% (feed every 21.6 um)
     - 0.90%, 0.88% (feed every 43.2 um)
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - DRC windows checked
     - 52 of 256
     - 52 of 256
     - 504 of 2,520
     - 504 of 2,520
   * - cells (own size check)
     - 18,313
     - 18,313
     - 16,427
     - 16,070
   * - signal wire
     - 303.6 mm
     - 303.6 mm
     - 383.2 mm, 10.8 mm on M7, 83.2 mm on M2
     - 410.4 mm, 33.1 mm on M7, 20.6 mm on M2
   * - power at the workload
     - 40.96 mW
     - 40.96 mW
     - 341.9 mW
     - 343.3 mW

The survivor among the mutants at both levels inverts the clock of a
phase-entry clock gate, as in release 1.0.

Own checks
----------

From ``signoff/reports/own_checks.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1
   * - scan shift through every chain, both levels
     - pass, 4 bank chains and 33 top chains
     - pass, 4 bank chains and 33 top chains
   * - reset four-state check on the final netlists
     - pass, 0 unknown samples
     - pass, 0 unknown samples, ``scan_out`` known
   * - flat timing of both levels on the sign-off extraction
     - pass: func setup +9.2 ps (slow), hold +10.0 ps (fast); shift hold
       +10.0 ps (fast)
     - pass: func setup +44.0 ps (slow), hold +10.0 ps (fast); shift hold
       +9.8 ps (fast)
   * - ingress window, ``hdr_*`` inputs on the sign-off extraction
     - setup +13.8 ps (slow), hold +15.9 ps (fast), aim missed
     - setup +30.2 ps (slow), hold +21.4 ps (fast), aim met
   * - clock trees of the top
     - pass, registers 520.9 to 576.6 ps (slow), worst slew 52.8 ps, bank
       registers +4.9 to +27.4 ps behind their stations
     - pass, registers 416.7 to 631.6 ps (slow) on the trunk, worst slew
       54.7 ps, bank registers -7.3 to +8.8 ps against their stations
   * - spine
     - pass on delay, worst spine hop 56% of the period measured from the
       register's output; the layers were not checked, and the new check
       fails 50 hops on that layout
     - pass, worst spine hop 62% of the period measured from the clock
       pin, every hop at least 98% on its planned layers
   * - sizes and channels
     - pass, bank 18,313, top 16,427
     - pass, bank 18,313, top 16,070 against 16,000 planned, total
       162,574 against 162,400, SLVT 1.3% and 0%, channels 9.996 um
   * - read-back of the top's views
     - pass within 1.12 ps of the layout on the flow's extraction, without
       the input driver
     - failed at commit a66de54 on one of 20 figures (``apb_*`` input
       setup at the slow corner, 0.04 ps optimistic), passed after the fix
       below

Read-back of the views
----------------------

At commit a66de54 the views carried a guard of 0.5 ps on their input setup
tables, sized on the release 1.0 layout, where the largest optimism had
been 0.17 ps at ``hdr_*``. On the release 1.1 layout the slow view read the
``apb_*`` inputs' setup 0.54 ps above sign-off before the guard, because the
``pclk`` pin carries more load behind its port net than ``clk``, and the
check failed::

   view fail: slow apb input setup: view 4790.835 ps, optimistic against sign-off's 4790.791 ps

Commit f5bc53c raised the guard to 1.0 ps and changed nothing else. In the
same build, ``make views-top check-views-top`` then wrote the views again
from the same sign-off extraction and passed at both corners, ``make
test-check-views-top`` failed the scaled views as it should, and ``make
handoff`` rebuilt the hand-off folder with them, all four exiting 0::

   view check fast: 0 failures
   view check slow: 0 failures

Every port group lies within 2 ps of the top's sign-off on the safe side,
the largest difference -1.10 ps (``hdr_*`` input setup at the slow corner,
which carries the guard). At the outputs the views give the sign-off figure
less the reference register's spread (76.1 ps on ``clk`` at the slow corner,
46.4 ps at the fast one), so the fast view reads the output hold of
``hdr_ready`` at -10.9 ps and of ``verdict_*`` at -0.5 ps, against +35.9 ps
and +45.7 ps in sign-off (Viseite-RDR integration, section Hand-off views). The
layout, the sign-off runs and every other check are those of commit
a66de54, since the guard bears only on the views.

Hand-off views
--------------

``make handoff`` wrote ``build/handoff`` from the same build with a
manifest of each file's checksum and source, as in release 1.0. The top's
Liberty views now come from the top's sign-off extraction of the final
layout, which ``make views-top`` confirms by the DEF checksum that the
sign-off report records.

What changed
------------

The run records give each change with its runs: the clock trunk and the
ingress window (run record Clock trunk of the top and the ingress window),
the spine layers (run record Spine layers), the supply feed (run record
Supply feed of the top) and the views (run record Top views against
sign-off). The excerpts under ``signoff/reports`` are written by
``flow/excerpts.py`` (``make excerpts``), which names build paths relative
to the project and refuses an excerpt that still names a path of the build
machine. Given the release 1.0 report with the wrong project root, it
stopped with ``excerpt fail: ... would name a path of the build machine``.
The excerpts of this run were written by it from the release checkout, the
own checks from the make output of ``make signoff`` followed by that of the
views' second read-back.

Not run
-------

The sign-off DRC deck ran on a share of each die's windows, as the table
gives, and the other windows were not checked. The typical corner's view of
the top is written but not read back.
