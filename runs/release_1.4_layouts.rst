Release 1.4 layouts
===================

Release 1.4 is the 1.125 GHz grade of release 1.3 laid out again with spare
cells at both levels, in ``build/spare`` (``flow/spare.mk``), from release
1.3's sources, constraints (``constraints/1125``), floorplans, macro places,
grid, clock trunk, spine layers and settings. The spares are made after the
first global placement by ``flow/spare_create.tcl`` from the plans in
``flow/bank/spare_plan.tcl`` and ``flow/top/spare_plan.tcl`` (integration
notes, section Spare cells). This record gives every layout attempt that
decided something, in order, with what each changed and why. The layouts
were built with ``make bank-spare`` and ``make top-spare`` in the project's
own build, so each attempt replaced the one before it.

How the layouts were judged
---------------------------

The bank was judged by its whole sign-off run and the project's spare-cell
check (``flow/spare_check.tcl``, in the bank's size checks). Each top
layout was judged by sign-off's timing groups
(``signoff run signoff/rdr_spare.toml --only slack,parasitics`` with an
``--out`` of its own), the ingress window on that run's extraction
(``make spare-port-window``), the spine report and the spare-cell check.
The last top was also run through every sign-off group but drc, bench,
coverage and mutants, and through the project's own checks.

Bank
----

The first five attempts stopped in the flow and each showed a step that had
to leave the spares alone.

.. list-table::
   :header-rows: 1

   * - attempt
     - stopped at
     - cause
     - change
   * - b1
     - global placement hook
     - the plan's procedure could not see the group list, because the
       flow sources a hook inside a procedure
     - the plan passes its lists by ``upvar``
   * - b2
     - hook after detailed placement
     - the database names the DEF's ``FIXED`` status ``FIRM``
     - ``flow/spare_fix.tcl`` sets ``FIRM``
   * - b3
     - hook after the tree
     - the removal of idle buffers after the SRAM clocks are tuned
       (``flow/bank/sram_clock.tcl``) took the spare ``INVx1`` of cluster
       c00 for an idle buffer, and a spare is ``dont_touch``
     - the removals of idle buffers in ``sram_clock.tcl`` and in both
       levels' ``scan_reorder.tcl`` pass over ``dont_touch`` cells
   * - b4
     - hook after the tree
     - the walk that keeps the tree's buffers (``flow/bank/cts_post.tcl``)
       followed a spare clock gate into its open ``GCLK``
     - the walk skips an output without a net
   * - b5
     - sign-off
     - the flow ran to the end and the spare-cell check passed, but 14
       sign-off checks stopped in the netlist reader, since the tie cell and
       its net had one name (``spare_c00_tie``)
     - tie nets are named ``spare_GROUP_low``

Attempt b6 is release 1.4's bank. The flow's final report gives +64.1 ps of
setup and +10.5 ps of hold (release 1.3: +77.2 and +11.9), 18,372 cells
with the 581 spares and 52.5% utilization. The spare-cell check passes with
the plan's 581 cells in 46 groups, no floating input, no input on a rail,
no output connected, the 47 spare flops on the tree and in the chains, no
fill or decap on a spare's site, the farthest cell 21.42 um from a cluster
(in the phase-table slot, whose reach is 23 um) and the entitlement group
within 10 um of 265 of the check's 424 cells (62.5%). Its whole sign-off
run passed every check but ``record``, which needs a run with ``--record``:
setup +73.3 ps (slow), hold +11.1 ps (fast), 43.80 mW at the workload,
1,089.7 verdicts/us and 17 cycles at every bank. The chains are 2,202 and
2,203 flops long (2,190 and 2,191 before).

The grid of the integration notes put the slot's rows 21.2 um apart, and
on release 1.3's bank a cell of the slot lay 23.01 um from the nearest
cluster's point, over the slot's reach of 23 um. The plan gives the slot
seven rows 18.5 um apart and the channels six rows 20 um apart from the
north edge, and on the same DEF every cell then lies at least 1.33 um
within its reach (``python3 flow/bank/spare_grid_reach.py`` on
``build/1125/bank/final/rdr_bank.def`` of the release 1.3 run). That takes
two clusters more: 44 grid clusters, 581 spare cells where the notes had
557.

Top
---

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - setup / hold (ps)
     - window (ps)
     - worst hop
   * - t1
     - release 1.3's settings, spares from the plan
     - +9.9 / +7.7
     - +10.0 / +12.6
     - 558 ps, 63%
   * - t2
     - the window repair, aims 16 and 16 ps, two rounds
     - +14.5 / +7.8
     - +14.6 / +15.5
     - 
   * - t3
     - aims 18 and 17 ps, four rounds
     - +17.6 / +7.8
     - +17.7 / +16.8
     - 558 ps, 63%

Setup and hold are sign-off's (slow and fast corners), the window that of
``make spare-port-window`` on the same run's extraction. Release 1.3 had
+16.3/+6.8 ps and a window of +16.4/+18.2 ps.

Attempt t1 took release 1.3's settings unchanged. Its setup was set by the
ingress (``hdr_data[102]`` into ``u_ingress``), and the window lost 6 ps on
each side. Each ingress bit was timed apart on sign-off's extraction: the
narrowest bit's window (setup plus hold) was 36.3 ps against 42.6 ps in
release 1.3, the median 42.4 against 47.3 ps. The bits with the least
setup (``hdr_data[100]`` to ``[111]``, about 10 ps) had 26 ps of hold and
five hold buffers, and those with the least hold (``hdr_data[128]`` to
``[155]``, 12.6 to 14.8 ps) had 34 to 38 ps of setup and three. The hub's
registers came out 17.6 ps later than in release 1.3 at the slow corner, on
one more level of its tree, and the mean arrival with them, so the ingress
lead stayed at 31.5 ps. The flow's window trim (``flow/top/window_trim.tcl``)
saw setup 9.4 ps and hold 8.3 ps and could take out no hold buffer above
its floor of 16 ps. Each bit had room for 15 ps on both sides, so the fix
is per bit: after the trim, the router's own repair on the routed wires
runs for the ingress paths alone, with their registers' clock uncertainty
raised by the aims so that no other path counts as short
(``WINDOW_REPAIR`` in ``flow/spare.mk``, ``tools/top_window_repair.tcl``).

Attempt t2 aimed at 16 ps on both sides for two rounds. The repair found 43
ingress endpoints short of hold, put in 22 hold buffers and ended 0.8 ps
short of its setup aim. Sign-off's extraction read setup 0.6 ps lower than
the flow's, so t3 aimed at 18 ps of setup and 17 ps of hold for four
rounds, and it is release 1.4's top.

Attempt t3 on sign-off's extraction: flat timing func +22.1/+10.4 ps, shift
hold +6.4 ps; spine hops at most 558 ps (63%, the update hop to position 3)
and every hop at least 97% on its planned layers; clock slew at most
52.3 ps; IR drop 0.96% (VDD) and 0.95% (VSS); 367.9 mW; 16,171 cells
without the 264 spares; the spare-cell check passes with the farthest hub
cell 18.30 um from a cluster. Every sign-off group that was run passed but
``levels``, which failed because the bank had been written again after its
sign-off run (attempt b6 was rebuilt with the same DEF, netlist and
extraction, but a new GDS).

Not tried
---------

The spare flops of the hub hang on the hub's tree with its other
registers. A tree of their own, hung ahead of the hub's tap as the hub's
clock gates are, might have kept the hub's tree as release 1.3 built it,
but would clock a spare flop apart from the registers that a change joins
it to. The window repair was used instead, and the window is set per bit.
