Top views against sign-off
==========================

In the release run the top's Liberty views were written from the flow's
extraction (``6_final.spef``) and read back against a layout session on the
same extraction without the input driving cell. The read-back passed within
1.12 ps, but that session was not sign-off. Sign-off gives the ``hdr_*``
inputs 13.76 ps of setup at the slow corner, the view 28.75 ps, so a chip
timed with the views would have seen 15 ps that the layout does not have
(run record Top views and hand-off).

Every run below was made on the release layout, whose ``6_final.def`` has
the checksum that the release's sign-off report records, with the sign-off
run's extraction and timing facts in ``build/signoff/rdr``. No new sign-off
run was made.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - folder
   * - release read-back
     - ``make check-views-top`` with the release scripts
     - ``build/top/views_check_before``
   * - new views
     - ``make views-top``
     - ``build/top/views``
   * - new read-back
     - ``make check-views-top``
     - ``build/top/views_check``
   * - release views, new read-back
     - ``make check-views-top TOP_VIEW_INPUT=DIR
       TOP_VIEW_CHECK=build/top/views_check_release``, with ``DIR`` a copy of
       the release views
     - ``build/top/views_check_release``
   * - bad inputs
     - ``make test-check-views-top``
     - ``build/top/views_bad``
   * - hand-off
     - ``make handoff BANK_PARASITICS=DIR``
     - ``build/handoff``

Cause
-----

Three things set the views apart from sign-off:

* The views and the read-back used the flow's extraction, which takes no via
  resistance. On the sign-off extraction the slow view's shortest clock
  tree path at ``clk`` is 510.2 ps, against 490.1 ps.
* The read-back timed the ports without the constraints' driving cell. The
  ``BUFx4_ASAP7_75t_R`` at each input adds about 1.3 ps at a data port and
  4 to 6 ps at ``clk``.
* The layout session picked the reference registers of the port budgets
  before the SPEF was read, and sign-off picks them with the SPEF loaded.

There is also a difference of method at the outputs. Sign-off's timer takes
the reference register's arrival on the side of the launch, late for setup
and early for hold, with no reconvergence adjustment. The layout tool takes
it on the other side and credits only the shared clock path. Timed by
``flow/port_window.tcl``, which runs in the layout tool, ``hdr_ready`` gets
111.0 ps of setup at the slow corner, where sign-off's own timing facts
(``build/signoff/rdr/timing/func/SS/sta.tsv``) give 129.25 ps. The
difference is the reference register's spread from early to late
(612.53 ps less 533.05 ps) less the shared-path credit (61.26 ps). At the
inputs both timers agree.

Fix
---

``make views-top`` now writes each view from the sign-off extraction of its
corner, in sign-off's order: SPEF, constraints without the driving cell,
SPEF again. It first checks that ``build/signoff/rdr/report.json`` records
the checksum of the current ``6_final.def`` among the run's inputs, and it
makes that check on every call.

``make check-views-top`` now times the routed top on the sign-off
extraction with the constraints as the sign-off run read them
(``effective.sdc`` of its timing folder, written in ns), which carry the
driving cell, the loads and sign-off's reference registers, and it reads
the view in a wrapper with the constraints' driving cell and load. At an input
the view is held to the layout's slack, which it must not exceed and may
undercut by 2 ps. At an output it is held to the layout's slack without the
shared-path credit, within 2 ps either way and never above sign-off's
figure, which is that slack plus the reference register's spread. The
layout session compares its figures with sign-off's own timing facts and
fails beyond 0.25 ps. The largest difference was 0.17 ps, at the setup of
the ``apb_*`` inputs at the slow corner, where the facts give only the worst
path of each endpoint.

From ``build/top/views_check/layout_slow.log``::

   reference slow clk: u_context.order_line[219]$_DFF_P_/CLK, early 533.052 late 612.533 ps
   layout slow hdr input setup: 13.760 ps, sign-off's report 13.759 ps, credit 0.000 ps, bound 13.760 ps
   layout slow hdr output setup: 129.194 ps, sign-off's report 129.249 ps, credit 79.482 ps, bound 49.712 ps

Read from ``constraints/rdr_func.sdc``, the layout tool picks the same
reference registers as sign-off at the slow corner, but at the fast corner
it picks ``u_apb/gen_data[3].value[17]`` for ``pclk`` where sign-off picked
``value[11]``, and at the typical corner another ``clk`` register, which
moved the typical figures by up to 0.3 ps. The constraints as sign-off read
them take that choice out of the comparison.

Results
-------

Slack in ps. The bound is sign-off's slack at the inputs and sign-off's less
the credit at the outputs. The release views appear twice, as the release
run's check read them and as the new check reads them, against the same
bound as the new views.

.. list-table::
   :header-rows: 1

   * - corner, ports, check
     - sign-off
     - bound
     - release views, release read-back
     - release views, new read-back
     - new views
   * - slow, ``hdr_*`` in, setup
     - 13.76
     - 13.76
     - 28.75
     - 3.03
     - 13.93 (+0.17)
   * - slow, ``hdr_*`` in, hold
     - 53.60
     - 53.60
     - 50.81
     - 67.35
     - 53.36
   * - slow, ``hdr_ready``, setup
     - 129.19
     - 49.71
     - 47.51
     - 59.28
     - 48.98
   * - slow, ``hdr_ready``, hold
     - 115.46
     - 35.98
     - 46.56
     - 26.72
     - 35.55
   * - slow, ``verdict_*``, setup
     - 229.92
     - 150.44
     - 150.06
     - 161.83
     - 150.11
   * - slow, ``verdict_*``, hold
     - 107.32
     - 27.84
     - 38.73
     - 18.89
     - 27.88
   * - slow, ``apb_*`` in, setup
     - 4852.29
     - 4852.29
     - 4853.64
     - 4843.17
     - 4851.99
   * - slow, ``apb_*`` in, hold
     - 30.79
     - 30.79
     - 27.68
     - 32.10
     - 29.79
   * - slow, ``apb_*`` out, setup
     - 5263.38
     - 5238.59
     - 5233.99
     - 5233.15
     - 5237.00
   * - slow, ``apb_*`` out, hold
     - 112.91
     - 88.12
     - 92.39
     - 87.83
     - 88.13
   * - fast, ``hdr_*`` in, setup
     - 147.08
     - 147.08
     - 151.79
     - 137.34
     - 147.18 (+0.10)
   * - fast, ``hdr_*`` in, hold
     - 15.92
     - 15.92
     - 13.07
     - 27.47
     - 15.78
   * - fast, ``hdr_ready``, setup
     - 210.82
     - 165.42
     - 164.01
     - 175.02
     - 165.04
   * - fast, ``hdr_ready``, hold
     - 49.50
     - 4.09
     - 7.19
     - -4.82
     - 4.10
   * - fast, ``verdict_*``, setup
     - 341.89
     - 296.49
     - 295.93
     - 306.94
     - 296.31
   * - fast, ``verdict_*``, hold
     - 48.44
     - 3.04
     - 6.08
     - -5.92
     - 3.04
   * - fast, ``apb_*`` in, setup
     - 5173.14
     - 5173.14
     - 5172.60
     - 5169.51
     - 5173.28 (+0.15)
   * - fast, ``apb_*`` in, hold
     - 14.56
     - 14.56
     - 14.77
     - 14.68
     - 13.60
   * - fast, ``apb_*`` out, setup
     - 5373.70
     - 5360.42
     - 5360.63
     - 5358.16
     - 5359.39
   * - fast, ``apb_*`` out, hold
     - 52.57
     - 39.29
     - 39.84
     - 39.41
     - 39.59

The release views differ from the bound by up to 13.75 ps (``hdr_*`` input
hold, slow, optimistic), because their clock tree paths come from the flow's
extraction while the bound counts from a reference register timed on the
sign-off extraction. The new views give ``clk`` clock tree paths of 510.2 to
592.7 ps at the slow corner and 331.2 to 382.5 ps at the fast one, against
490.1 to 577.3 ps and 320.9 to 366.3 ps before. The typical view went from
385.1 to 443.3 ps to 398.5 to 459.1 ps.

Input setup guard
-----------------

Written as above and nothing more, the views failed ``make
check-views-top`` on three figures::

   view fail: slow hdr input setup: view 13.933 ps, optimistic against sign-off's 13.760 ps
   view fail: fast hdr input setup: view 147.177 ps, optimistic against sign-off's 147.078 ps
   view fail: fast apb input setup: view 5173.284 ps, optimistic against sign-off's 5173.137 ps

In both sessions the data of ``hdr_data[9]`` reaches the port at the same
time (1225.812 ps in the layout, 1225.816 ps in the view). The capture clock
differs at the port. The layout's ``clk`` net has 117 ohm between the port
and the first tree buffer, which shields part of its 2.6 fF from the
driver, and the view gives the driver the whole pin capacitance as one
load:

.. code-block:: text

   layout, early   2.013   17.752    3.893  944.893 ^ clk (in)
   view, early     2.013   18.124    3.936  944.936 ^ clk (in)

The driver gives the view's clock pin 0.04 ps more delay and 0.37 ps more
slew. The view's setup arc of ``hdr_data[9]`` (a table over the clock's and
the data's slew, with points at 10 ps and 20 ps) puts the required time
322.81 ps after the clock pin at the view's slews, 322.72 ps at the layout's
slews, and the layout itself 322.68 ps. Of the 0.17 ps, 0.04 ps is thus the
driver's delay, 0.09 ps its slew and 0.04 ps the table's interpolation.
The same effect makes the view's output holds up to 0.30 ps larger than the
bound (``apb_pready`` at the fast corner, where ``pclk`` carries 8 fF),
which the rule at the outputs allows. The view session gives the same
figures in the open timer as in the layout tool, so the difference lies in
the view and not in the timer.

A clock source latency of 0.5 ps early and late in the writing session, as
a guard band, left every table of the fast view unchanged, since the model
writer ignores source latency. No other setting of the writing session was
found that carries the port net's resistance into the view.

The views therefore carry a guard: after writing, every setup table of the
``hdr_*`` inputs (against ``clk``) and of the ``apb_*`` inputs (against
``pclk``) is moved up by 0.5 ps with ``flow/top/scale_arc.py --offset``
(``TOP_VIEW_SETUP_GUARD``, 322 and 94 tables a view), about three times the
largest optimism found. ``make views-top`` and ``make check-views-top`` then
passed on the release layout, ``view check slow: 0 failures`` and ``view
check fast: 0 failures``:

.. list-table::
   :header-rows: 1

   * - corner, ports, check
     - bound
     - view, no guard
     - view, 0.5 ps guard
   * - slow, ``hdr_*`` in, setup
     - 13.76
     - 13.93 (+0.17)
     - 13.43 (-0.33)
   * - slow, ``apb_*`` in, setup
     - 4852.29
     - 4851.99 (-0.30)
     - 4851.49 (-0.80)
   * - fast, ``hdr_*`` in, setup
     - 147.08
     - 147.18 (+0.10)
     - 146.68 (-0.40)
   * - fast, ``apb_*`` in, setup
     - 5173.14
     - 5173.28 (+0.15)
     - 5172.78 (-0.35)

Every other figure is that of the table above. The largest difference left
is -1.59 ps (``apb_*`` output setup at the slow corner). ``make
test-check-views-top`` still fails the scaled views and the wrong corner's
facts, with the guard in place.

Bad inputs
----------

``make test-check-views-top`` scales the clock-to-output arcs of every
``verdict_*`` output in the slow view by 1.01 and the hold arcs of every
``hdr_*`` input in the fast view by 0.99 (``flow/top/scale_arc.py``, 388 and
322 tables), and the read-back fails on both::

   view fail: fast hdr input hold: view 18.901 ps, optimistic against sign-off's 15.924 ps
   view fail: slow verdict output setup: view 141.910 ps, pessimistic against 150.438 ps by more than 2 ps

Given the fast corner's sign-off timing facts at the slow corner, the
layout side failed on all ten groups, for example::

   view fail: slow hdr input setup: the layout gives 13.760 ps and sign-off's report 147.025 ps

The test looks for these messages as well as for the exit status, so that
it fails when the read-back stops for another reason.

The scale of ``verdict_data[9]`` alone, as before, no longer fails, since
that output has 207 ps of setup in the new view and the group's worst is
``verdict_data[23]``. With ``TOP_SIGNOFF`` pointed at a copy of the run's
folder whose report records another checksum for the DEF, ``make
views-top`` stopped with ``views: the sign-off run in ... was not made on
the current build/top/orfs/results/asap7/rdr/base/6_final.def``, and at a
folder without the extraction with ``views: no sign-off extraction
.../parasitics/SS.spef; run make signoff-top first``.

Hand-off
--------

``make handoff`` wrote every file, and ``manifest.txt`` lists ``rdr.lef``
and the three Liberty views from ``build/top/views``. The build held no
sign-off run of the bank, so the bank's SPEF in that folder was the bank's
flow extraction, given as ``BANK_PARASITICS``, and that folder was not a
hand-off.

Not checked
-----------

The typical view is not part of the target. Read back once by hand
(``make check-views-top TOP_VIEW_CHECK_CORNERS=typical``), it agreed with
sign-off's facts within 0.09 ps and, before the guard, was optimistic on
the same kind of figure, the setup of the ``hdr_*`` inputs by 0.05 ps and of
the ``apb_*`` inputs by 0.28 ps, which the guard covers. The view was timed at the
constraints' 5 fF output load alone. The sign-off figures at the inputs are
the layout session's, since sign-off's timing facts hold only each
endpoint's worst path. ``make signoff`` was not run, and neither was a
sign-off run of the top.

Release 1.1
-----------

On the release 1.1 layout the 0.5 ps guard left the slow view's ``apb_*``
input setup 0.04 ps over sign-off, 0.54 ps before the guard, because the
``pclk`` pin carries more load behind its port net than ``clk``. The guard
is now 1.0 ps, and the read-back passed at both corners in the same build
(run record Release 1.1).
The fixed guard has since given way to the Elmore delay of each clock
port's net on the extraction of the view's corner (run record Views' setup
guard from the port net).
