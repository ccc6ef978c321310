Release 1.7 layouts
===================

Release 1.7 lays out release 1.6's top again in the tall outline
(Viseite-RDR plan, section Tall outline), under ``build/tall`` by
``make tall-final-top``, over release 1.6's bank. This record gives every
layout of the tall top that decided something, in order, and the trials of
the detailed router on one global route. The layouts t1 to t14 were built in
the project's own build, each replacing the one before, and the trials x1
to x3 in second checkouts of the same commits with one setting changed.
Figures marked "flow" are the flow's own timing on its extraction; the
others are sign-off's (``signoff run signoff/rdr_tall.toml --only
slack,electrical`` or ``--only slack,clocks,ir``) or the project's checks.
The bank's files are release 1.6's in every layout.

Floorplan, placement and clock
------------------------------

.. list-table::
   :header-rows: 1

   * - layout
     - result
     - cause
     - change
   * - t1, the plan's outline, leg registers in 40 um at mid-height, the
       hub fed back from a stage 265 um along the north branch, six hub
       delay cells and four ahead of positions 0 and 2
     - global route: setup +1.4 ps, hold +0.2 ps (flow); the update hop
       from position 3's station into ``u_bank_s3`` 41% of the period
       against the bank's 40%
     - an INVx1 behind the station register, whose output also drives its
       scan neighbour, and 325 ps of setup slack, so no repair touched it
     - request stations' hops into their banks repaired towards 33% after
       the tree (``BANK_HOP_AIM``); leg registers in a band of the strip's
       mouth height
   * - t2
     - after the tree: setup -26.8 ps (flow), the hub 49.9 ps behind the
       stations' common arrival (slow), position 1 38 ps behind position 3
     - the return stage stood 21 um beyond position 0's stop and was not
       merged with it, so the north branch had one stage more than the
       south one, and the hub came a stage later
     - the return leg hangs on position 0's stage
   * - t3
     - hub -1.1 ps (slow) and -4.5 ps (fast) from the stations' common
       arrival; spine A still 10 to 17 ps behind spine B
     - the leg's first wire, up to a stage pitch long, loaded position 0's
       stage
     - a tap cell at the start of the return leg, five hub delay cells
   * - t4, t5
     - hub +4.3/-0.8 ps; global route setup -1.0 ps, hold +1.0 ps (flow),
       47 gcell edges over the router's adjusted capacity
     - all 47 kept free tracks, as the strip's 65 do
     -
   * - t6, hub column 36 um
     - 55 gcell edges over the adjusted capacity, global route setup
       -56.1 ps (flow) at the verdict outputs
     - no fewer edges; the verdict outputs took nine hold buffers
     - hub column back at 30.24 um
   * - t7, spare rows spread evenly (68 clusters)
     - global route setup +0.8 ps, hold +0.6 ps (flow), 23 edges with free
       tracks, every spine hop at most 42%
     -
     - detailed route (next table)

Detailed route
--------------

On t7's global route the detailed router stopped: with the spine nets held
to their planned layers its first iteration left 173,668 violations, 41,010
after two rounds, and it rested (``DRT-9976``), on 17,639 nets. The trials
ran one iteration from the same global route with only the ranges changed:

.. list-table::
   :header-rows: 1

   * - nets released or changed
     - violations after the first iteration
   * - none (release 1.6's ranges)
     - 131,428
   * - every range released
     - 1,776, then 0
   * - bank hops released
     - 128,539
   * - update legs released
     - 164,142
   * - response spine hops released
     - 19,155
   * - request and response spine hops released
     - 2,804
   * - spine nets under 30 um released / under 80 um released
     - 119,991 / 52,451
   * - request and response spine hops on M5-M7 / M4-M7 / M3-M7 / M2-M7
     - 51,809 / 36,577 / 12,445 / 10,241, then 0
   * - the hub column's other nets held off M7
     - 125,981
   * - request and response spine hops held and routed first
     - 159,539

Every range whose lowest layer lies above M3 left the route open, though
the global routes of those nets kept free tracks. The request and response
spine hops therefore open to every routing layer for the detailed route,
and the update and bank hops keep their ranges (``tools/tall_route_release.tcl``).

.. list-table::
   :header-rows: 1

   * - layout
     - routed result
     - cause
     - change
   * - t8, every range released
     - 0 violations; spine hops' share on their planned layers 31 to 64%;
       sign-off +4.6/+10.9 ps; ``electrical`` failed on ``rst_n`` meeting
       logic without a buffer; window 2.5/15.1 ps (flow)
     - the repairs after the tree had put the hub's reset synchronizer on
       ``rst_n``
     - ports buffered again after the repairs
   * - t9, request and response hops opened, the others held
     - update and bank hops 100% on their layers, request and response
       spine hops 39 to 61%; sign-off +17.5/+10.1 ps; ``electrical``
       failed: 41 scan flops of position 3 at 345 ps of slew, limit 320
     - function mode holds ``scan_en`` at 0, and the repairs leave a
       constant net as it is
     - the design repaired once more with that case lifted and a fifth of
       each slew limit in hand
   * - t10, opened hops routed first without timing
     - shares 41 to 63%, the update hop to position 3 at 67%
     - without timing the router gave the update hop slower wire
     - back to t9's route
   * - t11
     - sign-off +13.5/+10.2 ps, ``electrical`` passed; window 13.5/16.4 ps;
       spare check: ``spare_h31``'s flop sized up to SDFHx2
     - the placement's repair sized it for the scan wire behind it before
       the tree, where the strip keeps spares from the tree on
     - spare flops and clock gates kept from the first stitch on
   * - t13
     - sign-off +17.3/+6.5 ps, ``electrical`` passed, window 17.3/18.5 ps,
       spare check 0 failures; ``clocks`` failed, 21 ingress registers up
       to 45.9 ps ahead of the mean arrival (slow), limit 44.45 ps; ``ir``
       failed, 1.5154% on VSS at (29.754, 369.36) um
     - the ingress registers built 45 ps ahead; one row of the band of leg
       registers at the hub column's east edge held 10.6 mV, against
       5.7 mV in the rows beside it
     - ingress registers built 40 ps ahead, the band 30 um beyond the
       spine's rows on either side
   * - t14, the layout of the release run of commit ff62d61
     - sign-off +15.2/+6.1 ps, ``clocks`` and ``ir`` passed; window
       15.2/6.2 ps; in the release run ``electrical`` failed, 18 scan flops
       of position 0 at 329.9 ps of slew
     - the window is about 21 ps wide, against 30 for 15 ps on each side;
       the repair of the scan enable's tree had cured position 3's leaf but
       not position 0's
     - every buffer of the scan enable's tree made a BUFx6f
   * - t17, commit 52b93a5
     - 216 buffers swapped; setup -8.5 ps (tns -109.4 ps), window
       5.7/11.9 ps (flow)
     - the swapped cells' legalization moved their neighbours
     - the swap taken back, the tree's repair with 35% of the slew limit
       in hand

Ingress window
--------------

The ingress window is the sum of the setup and hold slack at the ingress
registers' inputs. The constraints' derates act on the whole clock paths
of the ingress registers and of the reference register of the port
budgets, with no credit for their common path at a port, so the window
loses about a tenth of the hub's latency at the slow and the fast corner
together. The hold buffers on the input paths take it in turn, each about
11 ps (21 ps at the slow corner against 9.5 at the fast one).

.. list-table::
   :header-rows: 1

   * - trial
     - trims (delay cells ahead of positions 0 and 2, hub delay cells,
       ingress lead)
     - window, setup/hold (ps)
   * - t8
     - 4, 5, 30 ps
     - 2.5/15.1 (flow)
   * - x1
     - 4, 5, 45 ps
     - 4.8/16.0 (flow)
   * - x2
     - 2, 4, 45 ps
     - 16.2/8.9 (flow); hub 581.4 ps (slow), 48 ps earlier than t8
   * - t9
     - 2, 4, 45 ps
     - 16.0/16.3 (flow)
   * - x3
     - 0, 3, 45 ps
     - 16.2/17.2 (flow), 17.7/15.4 sign-off; hub 15.7 ps (slow) and
       17.1 ps (fast) ahead of the stations' common arrival
   * - t11
     - 2, 4, 45 ps
     - 13.5/16.4
   * - t13
     - 0, 3, 45 ps
     - 17.3/18.5
   * - t14
     - 0, 3, 40 ps
     - 15.2/6.2
   * - x4, band of 20 um
     - 0, 3, 43 ps
     - 16.3/10.7 (flow)

Between layouts of the same trims the window moved by up to 15 ps, so the
trims give it 21 to 36 ps, and at the lead that the port registers' bound
allows the layouts after t13 missed 15 ps of hold at the fast corner.

What went unchecked
-------------------

The trials of the detailed router ran one iteration each, except the full
routes of t8 to t14. The share of the request and response spine hops on
their planned layers was measured on t8 to t14 only, and never reached two
thirds; the cause in the router is inferred from the trials above, not
shown. Power was measured on x3 alone among the trials (own cells
15.43 mW, ``--only power,goals``).
