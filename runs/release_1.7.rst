Release 1.7
===========

Release 1.7 adds the tall outline, a second top level over release 1.6's
bank with release 1.6's function, ports, clocks and modes (Viseite-RDR
plan, section Tall outline). Its layouts come from two runs, neither of
them the one clean ``make signoff`` that the release asks for.

Release run of commit ff62d61
-----------------------------

The run started from a clean checkout of commit ff62d61 inside the
project's home, with its own build folder::

   git clone REPOSITORY rel17 && cd rel17 && ln -s BUILD build
   make -k signoff GATED_SIGNOFF_ARGS=--record TALL_SIGNOFF_ARGS=--record

``make signoff`` made the four source copies, laid out release 1.6's bank
and strip top and then the tall top, built release 1.4's [frozen] starts
and ran the bank's whole sign-off, and then started the strip's and the
tall top's sign-off runs side by side. Its first part ended as planned:

- The bank's run gave ``SIGNOFF PASS rdr_bank_power: 30 passed`` with
  +95.1/+12.1 ps and 19.58 mW, release 1.6's figures.
- The bank's final DEF, netlist and LEF and the strip top's final DEF and
  netlist have the bytes of release 1.6's release run (``cmp``).
- The tall top's final DEF and netlist have the bytes of layout t14 (run
  record Release 1.7 layouts), built in the project's own build from the
  same commit.

After 50 minutes the machine's disk filled up, with the build folders of
the layout trials beside the run's, and the run was stopped with every
other job before the two tops' sign-off runs ended. By then both had passed
24 of their checks: lock, size, structure, parasitics, placement, slack,
equiv, corners, crossings, frozen, design, clocks, exceptions,
constrained, sdc, rtl, grid, coverage, macros, bench, gatesim, power and
lvs, and for the strip electrical too. The tall top's electrical check
failed::

   FAIL  electrical   11 of 13 items passed, 96 s
           fail slew/func/SS: 18 pins over; worst u_tap0/north_perm_req_valid$_SDFF_PP0_/SE 0.3299 ns (at most 0.32), u_tap0/perm_valid$_DFF_P_/SE 0.3299 ns (at most 0.32)

The quick runs between layouts had checked slack, clocks and the drop on
t14, not electrical. The leaf of the scan enable's tree into position 0's
stations had stayed at 330 ps after the tree's repair with a fifth of the
slew limit in hand, which had cured position 3's leaf (362 ps on t10).
Neither the DRC, the drop, the mutants, the goals nor the project's own
checks ran in this run, and ``make handoff`` did not run.

Commit 52b93a5 made every buffer of the scan enable's tree under BUFx6f
a BUFx6f after that repair. Its layout (t17) lost 8.5 ps of setup, and a
repair of the tree with 35% of the slew limit in hand (t18) 11.9 ps, so
commit 5022607 takes both back, and the tall top stays at layout t14 with
its electrical miss. Neither a second release run nor a whole sign-off run
of another tall layout fitted in the time left.

Checks on layout t14
--------------------

After the run, the project's own checks ran on its build, with the
extraction that the stopped sign-off run had written
(``make -k checks-tall-own clock-arrivals-tall test-spare-check-tall
checks-tall-equivalence``):

.. list-table::
   :header-rows: 1

   * - check
     - result on t14
   * - scan shift, reset four-state
     - pass; 0 unknown samples
   * - flat timing on the sign-off extraction
     - miss: func +20.2 ps setup (slow), -10.7 ps hold (fast, 432 ps in
       all); shift -0.4 ps hold (slow), +6.4 ps (fast); every bank port
       passes (Viseite-RDR bank budgets, section The tall outline)
   * - ingress window
     - miss: setup +15.2 ps (slow), hold +6.2 ps (fast), aim 15 ps each
       side
   * - clock slew
     - pass; worst 55.6 ps (slow) at ``u_update.u_capture_gate.u_icg/CLK``
   * - spine
     - every hop at most 55% of the period (489 ps, update to position 3);
       miss: 14 request and response spine hops keep 44 to 69% of their
       wire on M6 and M7, against two thirds; the update and bank hops 98
       to 100% on their layers
   * - size and channels
     - pass; 16,288 cells without spares (plan 16,000, +1.8%), 160,400 in
       all, SLVT 0%, no cell of a barred master; column channels 9.996 um,
       middle channel 7.560 um, spines 30.240 um
   * - spare cells
     - pass; 816 to plan in 68 groups, every one of 9,591 hub cells within
       20 um, the farthest 17.79 um; ``make test-spare-check-tall`` fails
       the check on a copy with two clusters moved 20.52 um north
   * - equivalence of the routed netlist
     - not run: ``eq gate merge: u_tap1/u_inst_gate.u_icg_leaf5 has
       another enable or test enable than u_tap1/u_inst_gate.u_icg_leaf0``
       (the repairs put the copies' enable on different nets)
   * - enable timing, views and read-back, hand-off
     - not run

Clock arrivals of layout t14, each group's mean midway between early and
late (``make clock-arrivals-tall``), in ps:

.. list-table::
   :header-rows: 1

   * - group
     - slow
     - fast
   * - hub (1,977 registers)
     - 584.0
     - 369.0
   * - ingress registers (177)
     - 550.2
     - 349.3
   * - stations of position 0 / 1 (363 each)
     - 526.1 / 601.6
     - 327.5 / 383.1
   * - stations of position 2 / 3
     - 528.5 / 614.3
     - 331.1 / 388.8
   * - registers of ``u_bank_n0`` / ``n1`` (pin plus the bank's insertion)
     - 516.3 / 599.2
     - 332.3 / 388.7
   * - registers of ``u_bank_n2`` / ``n3``
     - 517.9 / 606.2
     - 333.9 / 392.9
   * - stations' common arrival, hub from it, ingress from the hub
     - 567.6, +16.3, -33.8
     - 357.6, +11.4, -19.8

The south banks of each position lie within 1 ps of the north ones. The two
spines mirror each other to within 12.7 ps (position 3 against 1 at the
slow corner).

Power of layout t14
-------------------

The stopped run's power check passed and wrote its instance table
(``build/signoff/rdr_tall/power/instances.tsv``), but not its figures. The
sum of the table's cells without the banks' rows gives 16.56 mW over the
steady window for the tall top's own cells; the same sum over the strip's
table of that run gives 15.20 mW, the figure that release 1.6's run
reported for the same layout. The banks draw 156.62 mW, eight times their
own run's 19.58 mW. The goal of 17 mW was not judged. The plan's rule for a
copy of the hub's request registers for each spine, owed below 0.5 mW of
room, is not met (Viseite-RDR plan, section Tall outline).

What was not run
----------------

Neither top's DRC, drop or mutants ran in the release run, nor the goals,
the strip's own checks and views, the tall top's enable timing and views,
or ``make handoff``. The strip's layouts have the bytes of release 1.6's
release run, where all of them passed. The tall top's drop, 1.17% on the
worse rail, and its clock checks come from a run of ``--only
slack,clocks,ir`` on t14 in the project's own build before the release run.
