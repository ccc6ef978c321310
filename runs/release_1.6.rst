Release 1.6
===========

Release 1.6, release 1.5's design with gated SRAM clocks and the
request-side stage registers gated on their valid, laid out again at both
levels, was built by one run from a clean checkout of commit 922f3d8, with
its own build folder, in a checkout inside the project's home so that the
lock check compares the locked limits::

   git clone REPOSITORY rel16c && cd rel16c && ln -s BUILD build
   make -k signoff GATED_SIGNOFF_ARGS=--record
   make -k handoff

``make signoff`` made release 1.2's sources, release 1.5's copy and the
third copy with ``eco/gated`` (``make gated-src``), synthesized and laid out
the bank and the top in ``build/gated``, built release 1.4's final bank and
top floorplan as the [frozen] starts, ran the bank's whole sign-off and then
the top's, the project's own checks, the proofs of both routed netlists and
the top's views with their read-back. Both sign-off runs gave SIGNOFF PASS.
``make signoff`` exited 0 after 4,220 s, and ``make handoff``
exited 0 with every view in its manifest.

This is release 1.6's third release run:

- The first, from commit d257c82, gave SIGNOFF PASS at both levels but
  left three own checks failing: the spine hops to position 3 at 67 to 70%
  of the period, the top's 18,800 cells against the plan's 16,000, and the
  project's own proof of the routed top undecided (section First release
  run). The top was then laid out again with a hold trim on the global
  routes and a spine repair there that sizes cells only, and the proof's
  netlist joins the station gates' copies (run record Release 1.6 layouts,
  section Second round of the top).
- The second, from commit 565d1c4, built the same layouts as this run,
  byte for byte, and every check of this run passed there but one
  comparison of the views read-back (section Views read-back), which
  commit 922f3d8 changed; its ``make signoff`` exited 2 after 4,515 s.

The bank's and the top's final DEF and netlist of this run have the bytes
of the second run's, and the top's GDS differs from it only in the date
records of its library and structures; the bank's DEF and netlist have the
bytes of the first run's too.

Sign-off
--------

From ``signoff/reports/rdr_bank_power/summary.txt`` and
``signoff/reports/rdr_power/summary.txt``::

   SIGNOFF PASS rdr_bank_power: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rdr_power: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - bank (``rdr_bank_power``)
     - top (``rdr_power``)
   * - setup, hold
     - +95.1 ps (slow), +12.1 ps (fast)
     - +14.9 ps (slow, ``hdr_data[47]`` to its ingress register), +9.8 ps
       (fast, shift, at a chain head)
   * - static drop VDD, VSS
     - 0.258%, 0.255%
     - 0.779%, 0.858%
   * - power over the steady window
     - 19.58 mW (goal at most 25)
     - 171.82 mW (goal at most 217), the banks 156.62 mW, own cells
       15.20 mW (goal at most 17)
   * - macro power
     - 17.97 mW (goal at most 20)
     - eight banks at 19.58 mW
   * - cells placed
     - 18,587
     - 15,118
   * - clock slew, port skew
     - 33.7 ps, 13.1 ps
     - 33.7 ps, 38.3 ps of the port registers from the mean at the slow
       corner (at most 44.45 ps)
   * - bench
     - 1,089.7 verdicts/us, 17 cycles at every bank
     - 1,089.7 verdicts/us, 17 cycles
   * - mutants, all and control
     - 29 of 30, 20 of 20 (28 of 30 by the locked bench alone)
     - 28 of 30, 19 of 20
   * - faults
     - 4 of 4
     - none listed
   * - [frozen] against release 1.4
     - ports, pins, pin order, outline unchanged
     - ports, pins, pin order, outline unchanged
   * - DRC
     - 52 of 256 windows, no marker judged
     - 504 of 2,520 windows, no marker judged

The top's ``macro_power_mw`` is the eight banks: the power check notes
``each rdr_bank counts with the 19.58 mW of its own run``, so the goal on
``power_mw - macro_power_mw`` bounds the top's own cells, and no script of
the project's own stands in for it. Release 1.5's bank drew 43.87 mW and its
top's own cells 17.44 mW over the same window (run record Power of release
1.6 against release 1.5).

The bank's fault of this release, the instrument response fields gated on
their valid, is caught in the workload run by the assertion
``instrument_response_zero`` (``rdr_bank.sv:173``). Release 1.5's three
faults, written again against the third copy, are caught by the bench's
verdict checks. The surviving mutants are those of the first run (section
First release run): bank 4 and top 21, a phase-entry gate clocked on the
inverted clock, and top 31, the reset of the APB unit's
``command_waiting``.

Own checks
----------

From the make output of the run (``signoff/reports/own_checks_1.6.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bank clock skew and slew, every corner and mode
     - pass; SRAMs 37.1 ps ahead of the register mean on average at the slow
       corner, worst slew 47.1 ps at an SRAM gate's clock pin
   * - top clock check
     - pass; worst slew 51.9 ps (slow)
   * - size and spare cells, bank
     - pass; 18,014 cells without spares (plan 18,300), SLVT 2.6%, 581
       spares to plan
   * - size and spare cells, top
     - pass; 14,854 cells without spares (plan 16,000, -7.2%), 158,966 in
       all (plan 162,400), SLVT 0%, no cell of a barred master, 264 spares
       to plan
   * - spine
     - pass; the worst hop 531 ps (60%, instrument response from position
       3), every hop to position 3 at 496 to 531 ps (56 to 60%), every hop
       97% or more on its planned layers
   * - flat timing on the sign-off extraction
     - func +18.6 ps setup, +10.6 ps hold; shift hold +9.8 ps
   * - ingress window
     - setup +15.0 ps (slow), hold +15.2 ps (fast), aim 15 ps each side
   * - scan shift
     - pass; bank chains 2,203, top chains 2,316 and pclk 187
   * - reset four-state
     - pass, 0 unknown samples
   * - equivalence, bank
     - equivalent
   * - equivalence, top
     - equivalent, with the station gates' 98 copies joined into their 12
       gates in the proof's netlist (``eq gate merge: 98 copies joined into
       12 station gates``)
   * - views read-back
     - pass at slow and fast; every port figure of the layout session within
       its allowance of sign-off's report (the apb inputs' setup 0.28 ps
       apart, 0.77 ps allowed; section Views read-back)
   * - enable timing of the new gates
     - pass; the worst, the bank's ``u_inst.g_way[1]`` SRAM gate, +191.0
       ps; the stations' +267.1 ps at least
   * - SRAM clock activity
     - pass; every SRAM of the bank's sign-off run at a ratio of 1.0000

Views read-back
---------------

In the second release run the views read-back failed one comparison and
passed the rest. Its layout side times the routed top on sign-off's
extraction and constraints and compares each group's port slack with
sign-off's own timing facts, allowing 0.25 ps between the two builds of
the timer; its view side held both views to the layout within the 2 ps
of its rule (``view check slow: 0 failures``, ``view check fast: 0
failures``). The setup of the apb inputs at the slow corner differed by
0.28 ps: the layout session gave 4,781.952 ps from ``apb_paddr[11]`` to
``u_apb/apb_prdata[12]`` and sign-off's facts 4,782.229 ps for the same
endpoint and start. Release 1.5's largest difference had been 0.17 ps at
the same figure (run record Top views against sign-off).

Timing every endpoint of sign-off's facts whose worst path starts at an
``apb_*`` or ``hdr_*`` input again in the layout session gave the spread of
the two timers: 0.04 to 0.09 ps at the 161 ``hdr_*`` endpoints, whose data
arrive about 1.3 ns after the edge, and 0.2 to 0.6 ps at most of the 183
``apb_*`` endpoints, whose data arrive about 5.2 ns after it, the layout
session the more pessimistic (three endpoints differed by 6 to 7 ps, where
the two took different worst paths). A first change, comparing at the
inputs only the endpoints whose own worst path starts at the group, gave
the same 4,781.952 ps and was dropped. Commit 922f3d8 grows the allowance
with the worst path's data arrival, 0.25 ps and 1e-4 of the arrival
(0.77 ps at the apb inputs' setup, 0.38 ps at the hdr inputs' setup), and
the read-back then passed on the second run's layouts
(``signoff/reports/own_checks_1.6_views.txt``). It was seen failing on a
bad input: with sign-off's facts for every ``hdr_*`` setup endpoint moved
1 ps up, the comparison failed (``view fail: slow hdr input setup: the
layout gives 15.020 ps and sign-off's report 15.946 ps``, exit 2).

Release 1.5 rebuilt
-------------------

After the hand-off, the same checkout built release 1.5's layouts with
``make stage-bank-metal views-bank-metal top-metal check-top-metal`` (exit
0). The ten files of release 1.4's and 1.5's bank and top (DEF,
netlist and LEF of release 1.4's bank and release 1.5's ECO bank, DEF and
netlist of the top in both variants) have the bytes of release 1.5's
release run.

Testbench
---------

The sign-off benches run at 0.889 ns on the third copy's RTL: the workload
gives 1,089.7 verdicts/us and 17 cycles at every bank, from the window
11724.6 to 14455.6 ns, which the power goals take. The SRAM wrapper tests,
the phase-table test, the APB reset test, the gate merge's test and their
failing cases run in CI (run records Release 1.6 SRAM tests, Release 1.6
phase-table test and Release 1.6 APB test).

Not run
-------

The sign-off DRC deck ran on its default windows only (52 of the bank's 256
and 504 of the top's 2,520). The typical views are written but not read
back. The power figures rest on a simulation without cell delays, so
glitch power is left out, and every SRAM figure on the kit's abstract SRAM
model. The runs' rows of ``runs/signoff.csv`` were written by
``--record`` in the run's checkout and copied from it.

First release run
-----------------

The first release run, from commit d257c82, built the same bank as this
run, byte for byte, and a top laid out before the hold trim and the
sizing-only spine repair. ``make signoff`` exited 2 after 4,631 s, because
three own checks failed, and ``make handoff`` exited 0. Its records follow.

Sign-off, first run
~~~~~~~~~~~~~~~~~~~

From ``signoff/reports/rdr_bank_power/summary.txt`` and
``signoff/reports/rdr_power/summary.txt``::

   SIGNOFF PASS rdr_bank_power: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rdr_power: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - bank (``rdr_bank_power``)
     - top (``rdr_power``)
   * - setup, hold
     - +95.1 ps (slow), +12.1 ps (fast)
     - +16.5 ps (slow), +9.6 ps (fast)
   * - static drop VDD, VSS
     - 0.258%, 0.255%
     - 0.736%, 0.900%
   * - power over the steady window
     - 19.58 mW (goal at most 25)
     - 172.69 mW (goal at most 217), the banks 156.62 mW, own cells
       16.07 mW (goal at most 17)
   * - macro power
     - 17.97 mW (goal at most 20)
     - eight banks at 19.58 mW
   * - cells placed
     - 18,587
     - 19,064
   * - clock slew, port skew
     - 33.7 ps, 13.1 ps
     - 33.9 ps, 38.0 ps of the port registers from the mean (at most
       44.45 ps)
   * - bench
     - 1,089.7 verdicts/us, 17 cycles at every bank
     - 1,089.7 verdicts/us, 17 cycles
   * - mutants, all and control
     - 29 of 30, 20 of 20 (28 of 30 by the locked bench alone)
     - 28 of 30, 19 of 20
   * - faults
     - 4 of 4
     - none listed
   * - [frozen] against release 1.4
     - ports, pins, pin order, outline unchanged
     - ports, pins, pin order, outline unchanged
   * - DRC
     - 52 of 256 windows, no marker judged
     - 504 of 2,520 windows, no marker judged

The top's ``macro_power_mw`` is the eight banks: the power check notes
``each rdr_bank counts with the 19.58 mW of its own run``, so the goal on
``power_mw - macro_power_mw`` bounds the top's own cells, and no script of
the project's own stands in for it. Release 1.5's bank drew 43.87 mW and its
top's own cells 17.44 mW over the same window (run record Power of release
1.6 against release 1.5).

The bank's fault of this release, the instrument response fields gated on
their valid, is caught in the workload run by the assertion
``instrument_response_zero`` (``rdr_bank.sv:173``). Release 1.5's three
faults, written again against the third copy, are caught by the bench's
verdict checks.

Surviving mutants:

- bank 4 and top 21, a phase-entry gate clocked on the inverted clock.
  No stimulus that the specification allows shows it (run record Release
  1.6 phase-table test).
- top 112, segment 5 version 1's write enable taken without the phase
  table. The update stage now holds its address and record between valids,
  so the locked bench no longer shows it. The phase-table test was given
  instrument and permission writes at every entry's segment and version,
  and fails on it (``make test-phase-table-fails``). Its count at the top
  stays, because that test is a bench of the bank.
- top 31, named for the reset of the APB unit's ``command_waiting``, which
  in sign-off's model holds the register at 0. A core reset that falls
  inside a command's crossing then lets BUSY read 0 with CORE_READY 0. The
  directed APB reset test (``make test-apb-reset``) first passed on it,
  because it read a reset as inside the crossing only 40 ns after it; with
  the window placed from ``hdr_ready`` it fails on the mutant at 25 of 80
  points, and the locked bench alone leaves it a survivor (run record
  Release 1.6 APB test).

Own checks, first run
~~~~~~~~~~~~~~~~~~~~~

From the make output of the run (``signoff/reports/own_checks_1.6.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bank clock skew and slew, every corner and mode
     - pass; SRAMs 37.1 ps ahead of the register mean on average at the slow
       corner, worst slew 47.1 ps at an SRAM gate's clock pin
   * - top clock check
     - pass; worst slew 51.8 ps
   * - size and spare cells, bank
     - pass; 18,014 cells without spares (plan 18,300), SLVT 2.6%, 581
       spares to plan
   * - size, top
     - fail: 18,800 cells without spares, 17.5% over the plan's 16,000 with
       10% allowed (the total, 162,912 against 162,400, passes), and 98
       cells of ICG masters counted as dont-use (see below)
   * - spine
     - fail: the hops to position 3 take 67.3 to 69.5% of the period, over
       65% (run record Release 1.6 layouts, section The spine hops to
       position 3)
   * - flat timing on the sign-off extraction
     - func +19.6 ps setup, +12.1 ps hold; shift hold +8.6 ps
   * - ingress window
     - setup +16.6 ps (slow), hold +15.7 ps (fast), aim 15 ps each side
   * - scan shift
     - pass; bank chains 2,203, top chains 2,316 and pclk 187
   * - reset four-state
     - pass, 0 unknown samples
   * - equivalence, bank
     - equivalent
   * - equivalence, top
     - inconclusive (see below)
   * - views read-back
     - pass at slow and fast
   * - enable timing of the new gates, SRAM clock activity
     - not run in the release run: the recipe stopped after the failed
       checks before them (see below)

Own checks again, first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three of the failures above were in the checks, not in the layouts, and
were mended in later commits, which change no script that the layouts run.
The checkout of the release run was brought to commit 4824537 and ran
``make -k checks-gated-gates checks-gated-activity gated-size-check-top``
on the release layouts and sign-off runs:

- The own checks now run apart, so that one failure leaves the others. The
  enable timing on the flat sign-off extraction passes for all 30 new gates
  (the worst, the bank's ``u_inst.g_way[1]`` SRAM gate, +191.0 ps; the
  stations' +237.9 ps at least). The SRAM clock activity check passes
  every SRAM of the bank's sign-off run at a ratio of 1.0000 (``sram
  activity: 0 failures``).
- The top's size check counted the station gates' 97 copies, which are the
  RTL's gates, as cells of barred masters. It now leaves the ICG masters
  out (``TOP_SIZE_DONT_USE``) and finds no other barred cell. The cell count
  against the plan still fails.
- The top's own proof took the station gates' copies for registers without
  a partner. The checker's setting for copies of clock gates
  (``EQUIV_CLONED_GATES=allow``) was added, and trials with the library's
  clock gates read as enables, and with the resets named and the unset
  registers chosen after them, were run as well; all ran on the development
  build, whose top DEF has the release run's bytes, and all ended
  inconclusive (``no relation between the registers was found``), the
  first ones with the 12 RTL station gates unpaired and the last with no
  simulated run in which the designs part. Sign-off's
  equiv and rtl checks of the top pass, but the project's own proof of the
  routed top stays open.

Release 1.5 rebuilt, first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the hand-off, the same checkout built release 1.5's layouts with
``make stage-bank-metal views-bank-metal top-metal check-top-metal`` (exit
0). The ten files of release 1.4's and 1.5's bank and top (DEF, netlist and
LEF of release 1.4's bank and release 1.5's ECO bank, DEF and netlist of
the top in both variants) have the bytes of release 1.5's release run.

Testbench, first run
~~~~~~~~~~~~~~~~~~~~

The sign-off benches run at 0.889 ns on the third copy's RTL: the workload
gives 1,089.7 verdicts/us and 17 cycles at every bank, from the window
11724.6 to 14455.6 ns, which the power goals take. The SRAM wrapper tests,
the phase-table test and their failing cases run in CI (run records
Release 1.6 SRAM tests and Release 1.6 phase-table test).

