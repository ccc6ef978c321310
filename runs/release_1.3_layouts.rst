Release 1.3 layouts
===================

Release 1.3 is the 1.125 GHz grade (889 ps) of release 1.2's design, laid
out anew at both levels by release 1.1's flow from release 1.2's sources and
the grade's constraints (``constraints/1125``), in ``build/1125``
(``flow/grade.mk``). This record gives every layout that decided something,
and the cause of each setting that the grade adds to the flow.

How the layouts were judged
---------------------------

The bank was judged by its whole sign-off run. Each top layout was judged
on the flow's own extraction of its final database with ``make
port-window`` (the ingress window, ``hdr_*`` inputs), ``make
spine-check-top`` (every spine hop at most 65% of the period, 578 ps),
``make clock-check-top`` (clock slew at most 60 ps at every corner) and,
from the layouts on, ``make flat-timing`` on the flow's extraction of both
levels. The window on the flow's extraction is read with one SPEF for both
corners, which puts the fast corner's hold 4 to 6 ps above a reading with
one SPEF a corner, as sign-off reads it. Layouts under ``build/dev/NAME``
were made with ``make`` in a build folder of their own, reading the
grade's bank, with the settings given (the folders are not kept).

Bank
----

The first layout of the bank at 889 ps, with release 1.1's scripts and the
dont-use list set before the floorplan's and the detailed placement's
repairs (run record "Dont-use cells"), met timing at every stage: +60.3 ps
of setup after global route, +77.2 ps in the flow's final report, no
overflow, no router violation, 17,935 cells and none of a dont-use master.
Its whole sign-off run gives SIGNOFF PASS (29 passed): setup +85.0 ps (slow),
hold +11.5 ps (fast), static drop 0.63%, 43.61 mW at the workload,
1,089.7 verdicts/us and 17 cycles at every bank, ``[frozen]`` ports, pins,
pin order and outline equal to release 1.2's. It was kept; the bank needed
no setting of its own.

Top
---

Run 1 took release 1.1's top scripts unchanged at 889 ps. Its sign-off
groups (``signoff run --only clocks,slack,electrical,parasitics``) passed
with setup +14.1 ps and hold +10.0 ps; the window on sign-off's extraction
was +14.1 ps of setup and +15.8 ps of hold, flat timing passed (func
+28.9/+11.7 ps, shift hold +8.9 ps), but six spine hops were over 65%: the
update and request hops to position 3 (600 to 645 ps, 593 um of wire) and
the response hops from position 0 (594 and 629 ps on 59 to 154 um), and one
clock pin had 62.7 ps of slew at the slow corner.

Spine hops from position 0
   The hops from position 0 are short; their delay was hold cells. The
   trunk clocks position 0's stations 54 ps (slow) to about 100 ps (fast)
   ahead of the hub's return registers, and the return register of each
   response bit is shared by the positions behind a NAND, so that hold cells
   on both sides of it (16 on ``inst_collar_low[5]``, 480 ps at the slow
   corner) served position 0. ``CLOCK_TAP_DELAYS=4,0,0,0`` puts four delay
   cells between the trunk and position 0's tap (``flow/top/clock_trunk.tcl``).
   From run x1 on, no response hop from position 0 is among the worst.

Spine hops to position 3
   A hop to position 3 is 14 to 16 inverters on 560 to 610 um and, for the
   update leg, the station's decode (``AO32`` or ``OAI22``, ``AND3`` and two
   inverters, about 70 ps). Before routing, the flow's spine repair aims
   requests at 45% and responses at 48% of the period with the clock latency
   counted, which at 889 ps lies 150 to 330 ps beyond reach, so the repair
   takes fewer steps (the layout tool says so in its log). The routed hops came out 20
   to 90 ps slower than the repair left them. Three kinds of change were
   tried, each over several layouts:

   * the repair's aims and prices before routing: data path aims of 58%, 60%
     and 62% without latency, 60% and 74% with it, and a higher price of
     period against area (runs x2, x4, x5, x6): one to six hops over 65%,
     none better than the repair as it was (run x1);
   * faster wire for the update leg: its spine hops on M6 and M7 (run y1)
     and at twice the width and spacing on M4 and M5 (run y2) made the hop
     fast (472 ps in y1) but left 54,000 to 66,000 router violations, so the
     buses do not fit; a range of M4 to M7 (run c3) gave five hops over 65%;
   * a repair on the routed wires (``flow/top/route_repair.tcl``): the hops
     whose worst path takes over 60% get a maximum delay of 63% on their data
     path for three rounds of the router's repair on extracted wires, which
     routes again and undoes rounds that lose. On run x1 it took the worst
     hop from 599 to 553 ps and left none over 65%; on the release layout it
     takes the update hop from 646 ps (its own reading) to 592 ps.

   Layouts with the repair keep zero to two hops at 65% to 67%; the release
   layout (c10) has none over 65%, its worst at 556 ps (63%). The margin is
   small against the spread between layouts: the bus plan's answer to a hop
   over 65%, a mid-spine station, is an RTL change that this release does
   not make.

Ingress window
   The window is the worst setup of any ``hdr_*`` input path at the slow
   corner and the worst hold of any at the fast corner. Three things move
   it between layouts:

   * The port budgets count from the mean arrival of the top's registers,
     about 520 ps deep at the slow corner and 327 ps at the fast one. Its
     derates take 5% of both the reference's and the capture register's
     arrival on each side, about 85 ps of the window in all, and the
     reference's path shares nothing with the capture path that the timer
     credits. Any change to the tree moves the mean, and with it both sides.
   * The ingress registers are built ahead of the mean; the lead came out
     43 ps at the slow corner and only 10 ps at the fast one (run 1), since
     the hub's feed and the stations' trees scale differently between the
     corners. The lead costs setup at the slow corner almost in full and
     gives little hold at the fast one. Sign-off holds port registers within
     5% of the period of the mean (44.45 ps); with position 0 later the mean
     moved, run x1's 45 ps lead put them 49.7 ps from it and failed the check,
     so the grade builds them 30 ps ahead (``INGRESS_AHEAD``, below).
   * The hold cells of each path are set on the placement's and the global
     route's wires. On run 1's sign-off extraction the paths with the least
     setup held 28 ps of hold and those with the least hold 35 ps of setup,
     while no path had under 42.5 ps of setup and hold together: the two
     sides of the window came from different paths.

   The hub's feed was tried as a lever: six delay cells from x = 190 um
   (run h1) gave +40.1/+16.0 ps on the flow's extraction, eight (h2)
   +20.3/+21.0 ps, and with a 50 ps lead (c2) +26.7/+28.6 ps; but h1 left six
   spine hops over 65%, h2 failed flat hold at the fast corner (-22.8 ps),
   and c2 failed flat setup at the slow one (-9.1 ps), because flat timing
   counts from the mean of every register, the banks' included. The feed
   stays as in release 1.1. The layout holds the window by a trim after the
   detailed route (``flow/top/window_trim.tcl``): on the extracted wires,
   with the constraints read once the extraction is in, each ingress path
   loses a hold buffer that no other path uses where that raises the lesser
   of its setup and hold and keeps hold at 16 ps or more. The buffers are
   coarse (14 ps at the fast corner, 30 at the slow one), so on most layouts
   it takes out one to thirteen.

hdr_ready
   Built ahead with the other ingress registers, the register behind
   ``hdr_ready`` missed flat hold at ``hdr_ready`` by 3.8 ps at the fast
   corner (run x1), where flat timing's reference lies later than the top's.
   It keeps the tree's arrival (``INGRESS_AHEAD_SKIP``).

Runs
----

Setup and hold of the window on the flow's extraction (ps), spine hops over
65%, flat timing on the flow's extraction (func setup/hold, shift hold, ps).
Every run has four delay cells ahead of position 0's tap unless it says
otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - window
     - hops over 65%
     - flat timing
     - result
   * - 1
     - release 1.1's scripts, no tap delay
     - +14.1/+15.8 (sign-off's extraction)
     - 6 (up to 645 ps)
     - +28.9/+11.7, +8.9 (sign-off's extraction)
     - slew 62.7 ps at one clock pin; spine
   * - x1
     - tap delay only
     - +17.6/+21.4
     - 1 (update, 599 ps)
     - not run
     - sign-off's clocks check fails: port registers 49.7 ps from the mean
   * - x1, routed repair
     - repair on the routed wires at 63%, all hops
     - +17.6/+21.4
     - 0 (worst 567 ps)
     - func hold -3.8 at ``hdr_ready``
     - lead and ``hdr_ready`` as above
   * - x2
     - aims 58% without latency, price 20
     - +18.3/+22.7
     - 5
     - not run
     - spine
   * - x3
     - price 20, wide late nets
     - +19.9/+20.0
     - 5
     - not run
     - spine; one clock pin at 61.0 ps
   * - x4
     - aims 62% without latency
     - +11.4/+23.7
     - 6
     - not run
     - spine
   * - x5
     - aims 60% and 74% with latency
     - +8.2/+19.9
     - 5
     - not run
     - spine
   * - x6
     - aims 60% without latency, price 10
     - +6.4/+21.7
     - 1
     - not run
     - window
   * - y1
     - update leg on M6 and M7
     - not routed
     - not routed
     - not run
     - 65,954 router violations
   * - y2
     - update leg at twice width and spacing
     - not routed
     - not routed
     - not run
     - 53,845 router violations, stopped
   * - z1
     - lead 39 ps
     - +12.0/+23.9
     - 3
     - not run
     - spine
   * - z2
     - three tap delay cells, lead 41 ps
     - +12.0/+23.2
     - 8
     - not run
     - spine
   * - h1
     - z1 with six hub delay cells from x = 190 um, routed repair
     - +40.1/+16.0
     - 6
     - +15.7/+12.7, +10.1
     - spine
   * - h2
     - as h1 with eight hub delay cells
     - +20.3/+21.0
     - 8
     - +8.8/-22.8, +10.1
     - spine, flat hold
   * - c2
     - h1 with a 50 ps lead, aims 60% without latency
     - +26.7/+28.6
     - 7
     - -9.1/+3.0, +9.0
     - spine, flat setup
   * - c3
     - c1 with the update leg on M4 to M7
     - +15.4/+23.1
     - 5
     - +14.0/+10.0, +9.3
     - spine
   * - c1
     - lead 39 ps without ``hdr_ready``, routed repair of the hops over 60%
       at 63%, window trim
     - +16.1/+21.3
     - 2 (584 and 592 ps)
     - +13.6/+8.4, +9.1
     - whole sign-off run: every check passes but clocks, port registers
       45.7 ps from the mean (limit 44.45 ps)
   * - lead 35
     - c1 with a 35 ps lead (in ``build/1125``)
     - +9.5/+17.0 (sign-off's extraction)
     - 0 (worst 548 ps)
     - +3.5/-3.5, +10.9 (sign-off's extraction)
     - flat hold at ``verdict_data[23]`` at the fast corner
   * - c5
     - lead 35, 15 ps more hold asked at the outputs
     - +10.7/+22.1
     - 0
     - +2.2/-3.6, +9.8
     - the extra hold too small to pad the verdict outputs; port registers
       45.0 ps from the mean
   * - c6
     - lead 37, as c5
     - +8.9/+21.4
     - 2
     - not run
     - spine
   * - c7
     - lead 35, 50 ps more hold at ``verdict_*`` and ``hdr_ready``
     - +10.8/+21.3
     - 2
     - -7.9/+12.4, +9.6
     - flat setup at ``hdr_ready``, which the hold asked there slowed
   * - c8
     - as c7 with 42 ps
     - +8.2/+22.0
     - 5
     - not run
     - spine
   * - c9
     - lead 30, as c7
     - +14.2/+22.3
     - 0
     - -7.6/+10.0, +8.5
     - flat setup at ``hdr_ready``; port registers 44.55 ps from the mean
   * - c11
     - lead 32, 50 ps more hold at ``verdict_*`` alone
     - +11.8/+21.6
     - 1
     - +2.5/+6.7, +10.2
     - spine
   * - c10
     - lead 30, 50 ps more hold at ``verdict_*`` alone
     - +16.9/+19.7; +16.4/+18.2 on sign-off's extraction
     - 0 (worst 556 ps)
     - +10.8/+11.7, +9.2; +12.0/+11.1, +9.7 on sign-off's extraction
     - kept: sign-off's clocks, slack, electrical and parasitics groups
       pass (setup +16.3 ps, hold +6.8 ps), the window meets 15 ps on
       both sides

Two more causes came out of the whole and partial sign-off runs. The lead
that the tree builds is not the lead that sign-off reads: 39, 35 and 30 ps
asked gave 45.7, 45.0 and 44.55 ps from the mean at the slow corner on
different layouts, against the 44.45 ps allowed, and only the 30 ps of c10
passed. And flat timing counts the outputs from the mean of every register,
the banks' included, which lies about 36 ps later at the fast corner than
the top's own mean; the verdict outputs, which the top's own check holds at
+32 ps, then missed flat hold by 3.5 ps. The grade asks the repairs for
50 ps more hold at the verdict outputs (``OUTPUT_HOLD_EXTRA``), where setup
has 128 ps to spare; asked at ``hdr_ready`` too (c7, c9), it cost flat setup
there.

The spine's hops, the window and the flat figures move by 10 to 40 ps
between layouts that differ in one setting of the tree, so each setting above
was judged by its cause and kept only where the checks passed on the
layout it made. The release layout is c10's.

On c1's placement the routed repair was run three ways: all hops at 63%
with three rounds (one hop over 65%, the update hop at 589 ps), all hops at
60% with six rounds (one, 591 ps), and the hops over 60% at 63% with three
rounds (two, 584 and 592 ps), which is what the grade runs: it times each
hop as the spine report does, so the repair is not held up by paths that the
report does not count. The three differ by less than the hop-to-hop spread
of layouts, and none is under 65% on every hop.

The figures of the release layout on sign-off's extraction are in the run
record "Release 1.3".
