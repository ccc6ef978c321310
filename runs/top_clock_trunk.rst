Clock trunk of the top and the ingress window
=============================================

The release layout (run 11 of the run record of the top's hold cells) left
the ``hdr_*`` inputs at +13.8 ps of setup at the slow corner and +15.9 ps of
hold at the fast one, on the sign-off extraction, against an aim of 15 ps
on each side. Runs 12 to 15 below changed the top's clock tree on the
release's routing and supply grid. Runs 16 to 28 then joined the trunk with
the spine's layer ranges and the new supply grid, and run 28 is the layout
that the flow now builds.

Tree of the release
-------------------

One tree carried the 3,606 ``clk`` registers of the top and the eight bank
``clk`` pins, grown from a root near x = 340 um. The bank pins lie on the
spine's edges at x = 178, 347, 516 and 685 um, and the tree balanced all of
them to the farthest. ``u_bank_n3/clk`` was reached through eight levels of
BUFx24, BUFx16f and BUFx12f at about 43 ps for each 110 um, some 10 ps of
that in the wire, and ``u_bank_n0/clk`` went out to x = 340 um first and
came back over five more levels. Every top register then waited for the
bank pins plus the bank's insertion delay. Figures on the sign-off
extraction (slow / fast, ps):

.. list-table::
   :header-rows: 1

   * - group
     - release
     - run 14
   * - bank ``clk`` pins, positions 0 to 3
     - 334, 335, 336, 332 / 219, 217, 224, 226
     - 146, 231, 311, 385 / 93, 152, 208, 260
   * - stations, positions 0 to 3 (mean)
     - 567, 581, 586, 587 / 353, 357, 364, 375
     - 403, 481, 577, 638 / 245, 301, 370, 417
   * - hub registers other than the ports (mean)
     - 570.0 / 361.0
     - 546.8 / 345.1
   * - ingress registers (mean)
     - 535.0 / 343.7
     - 504.7 / 319.7
   * - all top registers (mean)
     - 572.8 / 360.9
     - 535.5 / 338.5

The figures come from a script outside the repository that reads each
register's arrival on the sign-off SPEF of the layout.

Hub ahead of the stations (run 12)
----------------------------------

The hub's 2,154 registers were built 95 ps ahead of the stations
(``set_clock_latency`` before the tree), so that the reference and the
ingress registers see less latency. The top's window opened to +33.7 ps of
setup and +19.3 ps of hold, but the top grew to 18,786 cells with 4,898
hold cells, about 2,200 of them on the 100 um request hops to position 0,
and flat timing failed::

   flat timing: func slow: setup WNS -55.3 TNS -7756.4, hold WNS -17.8 TNS -1156.6 (ps)
   flat timing: func fast: setup WNS 101.3 TNS 0.0, hold WNS -21.0 TNS -1696.0 (ps)

In flat timing the banks' 70,000 registers set the mean arrival and the
reference, so a lead of the hub over the banks comes straight off the
flat ingress setup and the flat output hold. The hub must stay at the
banks' mean arrival. Building position 0 ahead with the hub was judged
after the tree only, on the placement's estimate: the tree builder then
delayed the whole tree by 33 ps, and the idea was dropped.

Trunk along the spine (runs 13 and 14)
--------------------------------------

``flow/top/clock_trunk.tcl`` now builds a trunk of BUFx24 from the
``clk`` port along the spine's centre line, one stage every 85 um at most.
Each position has a tap (BUFx12f) that drives its two banks' ``clk`` pins
and its station's registers, so the tree builder still balances the banks
against their station, and the positions follow the trunk's delay. The hub
has its own tap, and the update block's clock gate is fed just ahead of
that tap, because its own tree, built apart, came 110 ps late when it hung
on the hub's tap. The tree builder builds on the tap nets, on ``pclk`` and
on every gate's output (``-clk_nets``, in ``tools/top_cts.tcl``).

The first build, judged after the tree, left the trunk's nets as signal
nets, which the placement's estimate priced as signal wires: 0.68 ps/um,
and the east bank pins at 520 ps. Marked as clock nets, the trunk runs at
about 0.47 ps/um from the first bank pin to the last on the sign-off
extraction, a little slower than the tree builder's own tree.

The hub must come to the banks' mean arrival at both corners. Run 13 fed
it from the port through 20 BUFx2. The window came to +61.5 ps of setup
and +13.6 ps of hold, but the small buffers slow down by 1.78 from the fast
corner to the slow one and the positions by 1.57, so the hub came about
20 ps late of the stations' mean at the slow corner and 26 ps early at the
fast one. Flat timing failed on the port paths (``hdr_ready`` hold
-23.4 ps at the fast corner, setup -14.3 ps at the slow one, and the chain
heads in shift at -21.5 ps). Run 14 feeds the hub back from the trunk at
x = 275 um through three BUFx24 stages, which scale with the corner as
the trunk does, and six BUFx2 that trim it (``CLOCK_HUB_RETURN``,
``CLOCK_HUB_DELAY`` in ``flow/top/backend.mk``).

Run 14
------

Sign-off ``--only clocks,slack,electrical`` passed, and so did two more
runs with ``--only parasitics,sdc,constrained,exceptions,equiv,placement,routing``
and ``--only structure,crossings,rtl,gatesim,corners,power,ir,record``::

   PASS  slack        42 of 42 items passed, 66 s
   PASS  clocks       16 of 16 items passed, 120 s
   figures: period_ns=0.941 setup_slack_ns=0.027488 hold_slack_ns=0.011331
   port_skew/func/SS/clk 0.031725 ns (at most 0.04705), u_ingress.ingress_data[10]$_DFF_P_/CLK at 0.5038, mean 0.5355

``make port-window`` on that run's extraction::

   port window: slow inputs hdr_* setup 27.5 hold 55.3 (ps)
   port window: fast inputs hdr_* setup 142.1 hold 26.5 (ps)

.. list-table::
   :header-rows: 1

   * - figure
     - release (run 11)
     - run 14
   * - ``hdr_*`` setup, slow / hold, fast (ps)
     - +13.8 / +15.9
     - +27.5 / +26.5
   * - ``hdr_ready`` setup, slow / hold, fast (ps)
     - +111.0 / +19.5
     - +115.8 / +26.7
   * - ``verdict_*`` setup, slow / hold, fast (ps)
     - +198.6 / +18.4
     - +224.5 / +47.1
   * - port registers from the mean, slow / typical / fast (ps)
     - 40.4 / 27.4 / 19.9
     - 31.7 / 24.2 / 20.4
   * - whole top, setup slow / hold fast (ps)
     - +13.8 / +11.8
     - +27.5 / +11.3
   * - flat, func setup slow / hold fast, shift hold fast (ps)
     - +9.2 / +10.0, +10.0
     - +52.1 / +10.0, +8.5
   * - banks against their stations, every corner (ps)
     - +4.9 to +27.4
     - -4.8 to +10.0
   * - worst clock slew, slow (ps)
     - 52.8
     - 49.2
   * - cells, hold cells, repair buffers
     - 16,427, 1,796, 4,648
     - 15,589, 2,199, 2,909
   * - clock buffers of the tree builder, trunk cells
     - 383, none
     - 200, 23

The window figures are from ``make port-window``, the whole top's from
sign-off, flat timing from ``make flat-timing FLAT_EXTRACTION=signoff`` with
the top's SPEF of run 14, and the clock figures from ``make
clock-check-top`` on the flow's extraction. The release's window figures
were read again on its own sign-off SPEF and agree with its record.

The mean arrival fell by 37 ps at the slow corner and 22 ps at the fast
one, which the derates turn into about 3 ps on each side. The reference
is now a register behind the update block's clock gate, and the ingress
registers lie about 27 ps ahead of it at the slow corner and 11 ps at the
fast one, against 35 and 17 ps before, which gives setup about 8 ps and
takes about 6 ps from hold. The remaining 14 ps of hold at the fast corner
come from the input paths themselves (870 hold cells at the ingress
against 843, and fewer repair buffers), which this record has not taken
apart.

Run 15 built the hub one delay cell later (``CLOCK_HUB_DELAY = 7``) to see
how far the window moves between layouts:

.. list-table::
   :header-rows: 1

   * - run
     - ``hdr_*`` setup, slow (ps)
     - ``hdr_*`` hold, fast (ps)
     - flat hold, func / shift, fast (ps)
     - cells
   * - 14, six delay cells
     - +27.5
     - +26.5
     - +10.0 / +8.5
     - 15,589
   * - 15, seven delay cells
     - +25.9
     - +17.2
     - +6.0 / +3.2
     - 16,463

Both meet the aim. The hold side moved by 9 ps for some 20 ps of the hub's
place, more than the derates explain, so much of the spread between
layouts still comes from the repairs' padding.

With the spine layers and the new grid
--------------------------------------

The spine's buses on their planned layers (run record Spine layers) and the
denser M8 and bank M7 straps (run record Supply feed) were joined with run
14's trunk in run 16. The window then closed to +6.6 ps of setup and
+13.1 ps of hold. The tree was the same after it was built, but after
routing every position's station and bank pins came 16 to 43 ps later at
the slow corner. The trunk runs on M6 along the spine, where the request
and response buses now lie, and on the sign-off extraction its nets had
55% more capacitance than in run 14 (114 fF against 74 fF, the hub's return
leg 56 against 34 fF). The port budgets' reference, the mean arrival of
the top's registers, moved later with the stations, so the hold cells put
in after the tree were more than the routed layout needed.

Each later run changed one thing, judged on the sign-off extraction with
``signoff run --only clocks,slack,electrical,parasitics``, ``make
port-window`` and ``make flat-timing FLAT_EXTRACTION=signoff``:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ``hdr_*`` setup / hold (ps)
     - flat hold, func / shift, fast (ps)
     - result
   * - 16
     - run 14's trunk with the spine's layer ranges
     - +6.6 / +13.1
     - not run
     - the trunk's nets slower after routing
   * - 17
     - and the new supply grid
     - +9.1 / +18.0
     - not run
     - as run 16
   * - 18
     - trunk, taps and return leg at three times the layers' spacing
     - +11.2 / +30.7
     - not run
     - mean arrival at the port registers 547 ps, against 590 ps
   * - 19
     - ingress hold aimed 7 ps below the rest
     - +36.3 / +16.8
     - not run
     - not kept
   * - 20
     - aimed 2 ps below the rest
     - +26.0 / +21.2
     - +2.1 / -1.1
     - flat shift hold fails at ``scan_in[0]``
   * - 21
     - and five delay cells before the hub
     - +31.7 / +11.9
     - +2.8 / +7.1
     - hold side under 15 ps
   * - 22
     - four delay cells
     - +42.7 / +13.6
     - +10.0 / +7.1
     - hold side under 15 ps
   * - 23
     - four delay cells, hold aim of the release (5 ps above the rest)
     - +29.6 / +19.4
     - +9.8 / +8.6
     - three spine hops over 65% (65.1% to 67.9%)
   * - 24
     - hold aimed 9 ps above the rest
     - +15.6 / +23.3
     - +10.0 / +7.5
     - not kept
   * - 25
     - run 23 with the spine repair's targets measured without clock
       latency and the ingress registers 35 ps ahead
     - +27.4 / +22.2
     - +10.0 / +10.0
     - four spine hops over 65% (up to 78.0%)
   * - 26
     - run 25 with the ingress registers 45 ps ahead
     - +10.8 / +24.9
     - +10.0 / +8.3
     - not kept
   * - 27
     - run 23 with the spine repair aimed at 48% and 50%
     - +26.3 / +23.7
     - +10.0 / +7.4
     - every check passes, port registers 45.3 ps from their mean
   * - 28
     - run 23 with the spine repair aimed at 45% and 48%
     - +30.2 / +21.4
     - +10.0 / +9.8
     - every check passes, kept
   * - 29
     - the spine's layer ranges and the new grid without the trunk, the
       spine repair at 52% and 55%
     - +26.3 / +7.6
     - +6.7 / +10.0
     - flat setup at the slow corner -12.0 ps

In flat timing the reference is the mean arrival of every register, the
banks' included, so the hub must lie near the banks' mean as well as the
top's. Fewer delay cells before the hub took it earlier against both, which
the flat hold at the ingress and scan inputs needed (runs 20 to 22). The
split between setup and hold then follows the hold cells of the ingress
paths, which the ingress hold aim sets (runs 22 to 24). With the release's
aim the window is +29.6/+19.4 ps.

The spine repair aims the hops at a share of the period through
``set_max_delay``, which counts the clock latency at both ends. With the
trunk the stations at position 3 are clocked about 100 ps after the hub,
and the routed hops came out up to 17% of the period slower than the repair
had left them on the global routes, with hold cells at the far stations and
INVx4 repeaters at 60 to 130 ps of slew. Measured without clock latency
(runs 25 and 26) the targets were out of the repair's reach and the hops
got slower still. Aimed at 45% and 48% of the period with the latency
counted, every hop stays at or under 62% (run 28: request and update hops
to position 3 at 570 to 585 ps).

Run 28 on the sign-off extraction: setup +30.2 ps at ``hdr_data[78]``, hold
+11.2 ps, port registers at most 43.0 ps from their mean at the slow
corner (limit 47.05 ps), worst clock slew 54.7 ps at the slow corner, flat
timing setup +44.0 ps and hold +10.0 ps in ``func`` and +9.8 ps in
``shift``, every spine hop on its layers and at most 62% of the period,
16,070 top cells. Without the trunk (run 29) the hold side fell to 7.6 ps
and flat timing failed at the slow corner, so the trunk stays.

Weaknesses and what was not checked
-----------------------------------

* The stations differ by position, about 400 to 640 ps at the slow
  corner, and the spine hops take that skew. The spine repair's targets of
  45% and 48% were found by layout (runs 27 and 28), not derived.
* ``pclk``'s gated branches are built apart from its other registers, so
  the APB port registers stand 61 ps from ``pclk``'s mean arrival at the
  slow corner, against 4 ps before, inside the 500 ps bound.
* The window moved by up to 17 ps on either side between neighbouring
  layouts (runs 20 to 24), so a small change elsewhere in the top can still
  take one side under 15 ps. Run 28 has 6.4 ps to spare on the hold side.
* The reference register sits on a gated branch, which the trunk's feed of
  the gate placed near the mean. A change to that feed moves the reference.
* Runs 12 to 29 ran only the sign-off groups named above. The whole
  sign-off run of run 28's layout is the release run (run record Release
  1.1).
