Release 1.6 layouts
===================

Release 1.6 lays out release 1.5's design with its clock gates again at both
levels, in ``build/gated`` (``flow/gated.mk``), from the third copy of the
sources under ``build/gated/src``, with release 1.4's floorplans, spare
plans and settings. This record gives every layout attempt that decided
something, in order. The layouts were built with ``make gated-final-bank``
and ``make gated-final-top`` in the project's own build, with a second
checkout for the trials of the top's gates, so each attempt replaced the
one before it. Figures marked "flow" are the flow's own timing on its
extraction, the others sign-off's.

Bank
----

.. list-table::
   :header-rows: 1

   * - attempt
     - result
     - cause
     - change
   * - b1, release 1.4's tree hooks
     - stopped after the tree: the SRAM clock had no driver of its own
     - the gate in the wrapper stands between the tree and the pin, where
       the hook expects the tree's own driver
     - hooks of release 1.6 (``flow/gated/cts_pre.tcl``, ``cts_post.tcl``,
       ``sram_clock.tcl``), which find the gate and tune the driver behind
       it
   * - b2, gate as a sink of the tree, placeholders ahead of it
     - four SRAMs kept the tree's driver, their gates' clock pins at 60 to
       63 ps at the slow corner
     - the tree clusters a gate's clock pin with registers, so one leaf
       drove six loads over 60 um, two gates among them
     - the gate steps aside while the tree is built, with the placeholders
       ahead of the SRAM pin as in release 1.4, and goes back between the
       branch and the driver
   * - b3, three placeholders
     - SRAMs 12.3 to 20.4 ps ahead of the mean (flow)
     - the gate's delay comes on top of the driver's
     - four placeholders
   * - b4, four placeholders
     - SRAMs 41.8 to 49.1 ps ahead, setup +77.6 ps, hold +12.9 ps (flow),
       bank power 19.53 mW over the window, but one leaf's input at 65.7 ps
       and two gates' clock pins at 60.3 and 61.1 ps once routed
     - the early branches, built for a placeholder's small pin, are too
       weak for a gate and a long wire
     - tree buffers whose loads see over 48 ps on the placement's wires are
       sized up (``CLOCK_SLEW_AIM``), and a driver at the largest size hands
       the SRAM gates among its loads to a buffer of their own, after which
       those SRAMs are tuned again
   * - b5, stage gates fed up the tree
     - the stage registers within -29 to +21 ps of the mean, the request
       ports' hold needs 1 to 8 ps higher than release 1.4's
     - feeding a gate one level higher moves its registers by 20 to 40 ps,
       too coarse, and the changed bank moved the top's tree by 20 to
       40 ps
     - taken out: the stage gates stay on their leaves, -13 to +15 ps from
       the mean
   * - b6, released
     - setup +86.6 ps, hold +12.0 ps (flow); clock slew 47.1 ps at the slow
       corner, SRAMs 37.1 ps ahead on average
     -
     -

The spare-cell check failed b6 with 13 spare flops "on no scan chain",
although the scan shift check passed every chain at its length. Its trace
of the chains followed buffers and inverters by master name and stopped at
a ``CKINVDCx20`` that the timing repair had used as a buffer on a chain.
The trace now follows ``CKINV`` cells too.

Top
---

.. list-table::
   :header-rows: 1

   * - attempt
     - result
     - cause
     - change
   * - t1, release 1.4's settings
     - setup +11.3 ps, hold +11.5 ps, 20,336 cells (flow), top's own cells
       15.37 mW
     - the top builds a tree of its own below each clock gate, and below a
       station's gate it put the gated registers 100 to 150 ps behind the
       station's others, so hold buffers rose from 2,961 to 6,904 cells
     - gates moved up the tree
   * - t2, each station gate moved up the tree to its registers' arrival
     - registers 20 to 100 ps off the station's, global route -22.7 ps,
       22,437 cells
     - a level of the tree is 20 to 40 ps, and the higher nets lie far from
       the gate, which their slew limit bars
     - a lead on each gate's clock pin before the tree
   * - t3, a lead of 105 to 140 ps on each gate's clock pin
     - the tree did not take it, and the lead stayed as an ideal latency on
       the gated registers
     - the tree builder takes a lead at registers only
     - taken out
   * - t4, station gates copied to the leaves
     - registers within -12.6 to +10.5 ps of where the tree put them, 109
       copies, setup +13.3 ps, hold +11.9 ps, 19,421 cells (flow)
     - the registers go on the station's tap for the tree, and each leaf's
       share, at most 16 registers, gets a copy of the gate fed one level
       above the leaf and sized ``ICGx1`` to ``ICGx3``
     - kept (``flow/gated/top_cts_pre.tcl``, ``top_cts_post.tcl``)
   * - t5, t4 over bank b6
     - setup +19.1 ps, hold +5.5 ps (flow); sign-off setup +11.1 ps, hold
       +7.0 ps, power 172.69 mW with the banks at 19.58 mW each, own cells
       16.07 mW, but port skew 53.4 ps (at most 44.45 ps), ingress
       registers 53.4 ps ahead of the mean at the slow corner
     - bank b6's registers lie 19 ps later in its tree than release 1.4's,
       so the top brings each bank's clk pin earlier and the stations and
       the top's mean arrival later, 550 ps against release 1.5's 540 ps
     - a smaller ingress lead
   * - t6, ingress lead 16 ps in place of 30
     - the ingress registers moved 3 ps, port skew 45.1 ps, and sign-off
       setup fell to -17.6 ps at ``hdr_data``
     - the hub's tap and delay line, not the lead, set the hub's arrival
     - lead back to 30 ps, and two more cells in the hub's delay line
       (``CLOCK_HUB_DELAY`` 6)
   * - t7, released
     - setup +25.2 ps, hold +8.7 ps, 19,064 cells (flow); sign-off setup
       +16.5 ps, hold +9.6 ps, port skew 38.0 ps
     -
     -

The spine hops to position 3
----------------------------

In t5 and t7 the hops to position 3 take 67 to 71% of the period at the
slow corner, against the plan's limit of 65% and release 1.5's worst of
63% (558 ps). In t7, from the spine report on the sign-off extraction:

.. list-table::
   :header-rows: 1

   * - hop, position 3
     - t7 (ps)
     - release 1.5 (ps)
   * - ``inst_req``, hub to station
     - 617 (69%)
     - 518 (58%)
   * - ``perm_req``
     - 601 (68%)
     - 517 (58%)
   * - ``upd``
     - 613 (69%)
     - 558 (63%)
   * - ``inst_rsp``, station to hub
     - 598 (67%)
     - 531 (60%)
   * - ``perm_rsp``
     - 618 (70%)
     - 543 (61%)

The first release record put this down, without a run of its own, to the
station gates' copies making the derated hold check at the stations
stricter. The trials below read the paths and show another cause.

Second round of the top
-----------------------

These trials read t7 (the first release run's top) stage by stage and were
built each in a checkout and build of its own, with release 1.6's bank as
released (its DEF has the bytes of the release run's), at the top's four
threads. Their figures are the flow's, and the spine report's and size
check's on the flow's extraction; sign-off figures are from ``signoff run
signoff/rdr_power.toml --only slack,electrical`` on each.

What t7 shows:

- **Hold buffers with hold to spare.** On t7's global routes, 2,301 of its
  3,590 hold buffers had over 60 ps of hold slack beyond their own delay on
  the worst path through them at the fast corner, and 406 more 30 to 60 ps;
  the hold slack of the worst request path to position 3, through five hold
  buffers, was 105 to 159 ps at each. The hold repairs after the tree and
  the global route pad every end as it stands then, and the setup repairs
  that follow them (the spine hops' aims among them) slow many of those
  paths again. By the worst path through them the buffers stood on the
  ingress paths (677), the verdict outputs (401), the response paths from
  position 0 to the hub's return registers (about 700) and the paths from
  the banks into the stations. Position 0's station is clocked 116 ps
  ahead of the hub's return registers at the fast corner, and its response
  paths took hold buffers where the responses of all four positions join
  ahead of those registers, so that the hops from position 3 carried them
  too.
- **A dense chain on the update bus.** The update bus's worst path to
  position 3 had six buffers (``BUFx12f``, ``BUFx6f``) about 90 um apart
  after the tree; the spine hops' repair on the global routes replaced them
  by 19 ``INVx8`` 28.5 um apart, which the global route's estimate gave
  447 ps. Routed, the chain's nets took 1,013 um of wire for 604 um between
  their pins (more jogs between ``M4`` and the cells' pins), the hop took
  654 ps, and the routed repair, which only resized cells on the crowded
  wires, brought it to 606 to 613 ps.
- The top gains 4,750 cells between the tree and the global route (14,297
  to 19,046 with the spares): the flow's hold repair after the global
  route put in 1,687 hold buffers, the spine hops' repair a net 1,871
  buffers and its own and the hook's hold repairs 1,161 more.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
     - cause
     - change
   * - t8, hold trim on the global routes
     - 1,543 of 3,590 hold buffers taken out, hold met everywhere after it
       with no buffer added; setup +25.8 ps, hold +8.7 ps, 17,239 cells
       (flow); sign-off setup +17.5 ps, hold +10.0 ps; hops to position 3
       531 to 568 ps, but the update hop 606 ps (68%)
     - the dense chain on the update bus (above)
     - first, the spine aims on the data path alone
   * - t9, t8 with the spine aims on the data path alone
       (``SPINE_AIM_LATENCY=0``)
     - the tree's step put 1,176 buffers on the hops, the global route's
       setup fell to -38.9 ps, the update hop stayed at 608 ps (68%), hold
       +5.0 ps (flow)
     - the aims change which hops are repaired, not the chain
     - back to t8's aims, and no buffering in the spine repair on the
       global routes
   * - t10, t8 with the spine repair on the global routes sizing cells only
     - 1,257 hold buffers taken out; setup +25.9 ps, hold +6.0 ps, 14,854
       cells (flow); sign-off setup +17.1 ps, hold +9.8 ps; every hop to
       position 3 at 496 to 531 ps (56 to 60%), spine check 0 failures,
       size check 0 failures; the routed proof, with the gates' copies
       joined, equivalent; but the ingress window setup +17.2 ps, hold
       +13.0 ps on sign-off's extraction
     - the window is 30.2 ps wide, and the routed window repair kept setup
       at its aim of 18 ps and hold 2.8 ps short of its aim of 17
     - both window aims at 16 ps
   * - t11, t10 with both window aims at 16 ps
     - window setup +15.0 ps, hold +15.2 ps on sign-off's extraction;
       setup +24.0 ps, hold +8.2 ps, 14,854 cells (flow); sign-off setup
       +14.9 ps, hold +9.8 ps; hops as in t10
     -
     - released; the second and third release runs rebuilt its final DEF
       and netlist byte for byte (run record Release 1.6)
