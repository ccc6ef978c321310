Views' setup guard from the port net
====================================

Up to release 1.1 the top's Liberty views carried a fixed guard on their
input setup tables, ``TOP_VIEW_SETUP_GUARD``. It was sized at 0.5 ps on the
release 1.0 layout, where the read-back had found 0.17 ps of optimism at
``hdr_*``, and raised to 1.0 ps when the release 1.1 layout read 0.54 ps at
``apb_*`` (run record Release 1.1). A fixed figure has no link to the
layout that it guards, so the guard is now derived from its cause on each
extraction.

Every run below was made on the release 1.1 layout in one build, whose
``6_final.def`` has the checksum that the sign-off report in
``build/signoff/rdr`` records. No layout stage and no sign-off run was
made.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - folder
   * - release views, 1.0 ps guard
     - the release build's ``make views-top`` and ``make check-views-top``,
       and ``make check-views-top TOP_VIEW_INPUT=build/top/views_release
       TOP_VIEW_CHECK=build/top/views_check_release_typical
       TOP_VIEW_PREREQUISITE= TOP_VIEW_CHECK_CORNERS=typical``
     - ``build/top/views_release``, ``build/top/views_check_release``,
       ``build/top/views_check_release_typical``
   * - views without a guard
     - ``make views-top TOP_VIEW_SETUP_GUARD=0`` with the release scripts,
       then ``make check-views-top TOP_VIEW_INPUT=build/top/views_noguard
       TOP_VIEW_CHECK=build/top/views_check_noguard TOP_VIEW_PREREQUISITE=
       TOP_VIEW_CHECK_CORNERS="slow typical fast"``
     - ``build/top/views_noguard``, ``build/top/views_check_noguard``
   * - derived guard
     - ``make views-top``, ``make check-views-top``, and ``make
       check-views-top TOP_VIEW_CHECK_CORNERS=typical
       TOP_VIEW_CHECK=build/top/views_check_typical``
     - ``build/top/views``, ``build/top/views_check``,
       ``build/top/views_check_typical``
   * - bad inputs
     - ``make test-check-views-top``, ``make test-views-guard``, and ``make
       views-top TOP_SIGNOFF=build/top/views_bad_signoff``
     - ``build/top/views_bad``, ``build/top/views_guard_test``,
       ``build/top/views_bad_signoff``

Cause
-----

A view's clock pin is one lumped capacitance. The input driver charges the
whole port net at the port, and the view's clock tree paths then add the
net's own delay, so the view clocks its registers late. In the layout the
driver sees only the part of the net ahead of its resistance. The lumped
view can therefore be late by no more than the net's own delay, for which
the Elmore delay from the port to the farthest load pin is an upper bound.
The sign-off extraction gives these nets::

   *D_NET *84 0.000212222
   *P clk I
   *I *158644:A I *D BUFx24_ASAP7_75t_L
   1 clk *84:10 45.0958
   2 *84:10 *84:12 62.5745
   3 *84:12 *158644:A 17.2

   *D_NET *247 0.00454239
   *P pclk I
   *I *158356:A I *D BUFx12_ASAP7_75t_L

The ``pclk`` net runs 562.2 ohm and 4.54 fF of wire from the port to the
root buffer of its tree, against 124.9 ohm and 0.21 fF on ``clk``, which is
why ``apb_*`` reads more optimism than ``hdr_*``.

Fix
---

``flow/top/port_net_delay.py`` reads the net on the clock port from the
sign-off SPEF of the view's corner, adds each load pin's capacitance from
that corner's Liberty and solves the net's conductances for the Elmore
delay of every load pin. ``make views-top`` moves the setup tables of
``hdr_*`` (``clk``) and ``apb_*`` (``pclk``) up by the largest of them, with
no factor, and lists the figures in ``build/top/views/setup_guard.txt``.
The SPEF comes from ``top_signoff_spef``, so a call with another
``TOP_SIGNOFF`` gets the guard of that extraction. Integration notes,
section Hand-off views, gives the formula and the argument for the bound.
From ``make views-top``::

   port_net_delay: clk net clk: 0.2976 ps to clock_trunk11198:A (BUFx24_ASAP7_75t_L, 2.265 fF), 1 loads, 0.212 fF of wire
   port_net_delay: pclk net pclk: 1.7959 ps to clkbuf_0_pclk:A (BUFx12_ASAP7_75t_L, 1.162 fF), 1 loads, 4.542 fF of wire
   port_net_delay: pclk net pclk: 1.9252 ps to clkbuf_0_pclk:A (BUFx12_ASAP7_75t_L, 1.392 fF), 1 loads, 4.542 fF of wire

The three lines are the slow ``clk``, slow ``pclk`` and fast ``pclk``
figures. The three SPEF files of the extraction are identical, so the
corners differ only in the load pins' capacitance. Both nets are resistor
chains to one load (``pclk`` with a stub at the port), and the figures
agree with a sum by hand.

Results
-------

Input setup slack of the view less sign-off's, in ps, from ``make
check-views-top``. A positive figure is optimistic and fails.

.. list-table::
   :header-rows: 1

   * - corner, inputs
     - no guard
     - 1.0 ps guard
     - derived guard
     - guard (ps)
   * - slow, ``hdr_*``
     - -0.103
     - -1.103
     - -0.401
     - 0.298
   * - slow, ``apb_*``
     - +0.544
     - -0.456
     - -1.251
     - 1.796
   * - typical, ``hdr_*``
     - -0.023
     - -1.023
     - -0.343
     - 0.320
   * - typical, ``apb_*``
     - +0.488
     - -0.512
     - -1.359
     - 1.847
   * - fast, ``hdr_*``
     - -0.018
     - -1.018
     - -0.373
     - 0.355
   * - fast, ``apb_*``
     - +0.474
     - -0.526
     - -1.451
     - 1.925

Without a guard the read-back failed on the ``apb_*`` inputs at all three
corners, for example::

   view fail: slow apb input setup: view 4791.335 ps, optimistic against sign-off's 4790.791 ps

With the derived guard it passed at the slow and the fast corner, and at the
typical one read by hand::

   view check fast: 0 failures
   view check slow: 0 failures
   view check typical: 0 failures

The guard exceeds the ``apb_*`` optimism by 1.25 ps to 1.45 ps. The
``hdr_*`` inputs read no optimism on this layout, so their guard is all
margin. Every other figure of the read-back is unchanged from the release
views, the largest of them -0.923 ps (``apb_*`` output setup, slow).

Bad inputs
----------

``make test-check-views-top`` still fails the scaled views and the wrong
corner's facts with the derived guard in place::

   view fail: fast hdr input hold: view 24.059 ps, optimistic against sign-off's 21.388 ps
   view fail: slow verdict output setup: view 189.987 ps, pessimistic against 197.615 ps by more than 2 ps
   view fail: slow hdr input setup: the layout gives 30.167 ps and sign-off's report 149.022 ps

``make test-views-guard`` derives 1.5191 ps from a small extraction in
``tests/cases/port_net.spef`` (two loads on a branch and a coupling
capacitance, 1.519 ps by hand), and sees the derivation fail on a copy
without the ``clk`` net, with a resistor line that lacks its value, with a
load that no resistance reaches and without the library of the load cell::

   port_net_delay: build/top/views_guard_test/no_net.spef has no net on port clk
   port_net_delay: build/top/views_guard_test/unparsed.spef line 36: unparsed line in net clk: 3 *1:2 *3:A
   port_net_delay: load spare_buffer:A has no resistance to port clk
   port_net_delay: none of the 14 libraries given holds cell BUFx24_ASAP7_75t_L

With ``TOP_SIGNOFF`` pointed at a copy of the sign-off folder whose
``SS.spef`` lacks the ``clk`` net, ``make views-top`` wrote the three
sessions' views and then stopped before moving them in, leaving
``build/top/views`` as it was::

   port_net_delay: build/top/views_bad_signoff/parasitics/SS.spef has no net on port clk
   make: *** [flow/top/top.mk:217: build/top/views/rdr.lef] Error 1

Not checked
-----------

The bound argues for the arrival at the load pin. The larger slew that the
lumped load also passes into the tree is not bounded by it and rests on the
margin measured here, on one layout. The read-back allows the view to
undercut sign-off by 2 ps, so a clock port net whose Elmore delay exceeds
2 ps plus the view's own optimism would fail it as pessimistic. The
``pclk`` net leaves 0.55 ps of that room at the fast corner. The release
1.0 layout was not read again, since its extraction is not in this build.
``make handoff`` and the sign-off run were not made, and the typical view
is not part of the read-back's target.
