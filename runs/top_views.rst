Top views and hand-off
======================

``make views-top`` writes the top's abstract (``rdr.lef``) and one timing
view for each corner (``rdr_slow.lib``, ``rdr_typical.lib``,
``rdr_fast.lib``) into ``build/top/views``. Each corner runs in a session of
its own on ``6_final.odb``, with the bank's view of that corner and the
flow's final extraction (``6_final.spef``), which always matches the final
database. The constraints are ``rdr_func.sdc`` without its
``set_driving_cell`` line. The abstract is written in the slow session, with
every layer in use blocked over the block, as for the bank. The figures
below come from ``make views-top`` and ``make check-views-top`` on the final
layout of the top in the release run (run record Release 1.0), where
``make signoff`` ran both targets. Each session took 5 s to 7 s.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - ``rdr.lef``
     - 699.6 x 353.16 um, as the DEF's die, and 413 pins (411 signal pins,
       ``VDD`` and ``VSS``), as the DEF's
   * - ``rdr_slow.lib``
     - clock tree path 490.1 to 577.3 ps at ``clk``, 126.7 to 139.5 ps at
       ``pclk``
   * - ``rdr_typical.lib``
     - 385.1 to 443.3 ps at ``clk``, 93.7 to 104.9 ps at ``pclk``
   * - ``rdr_fast.lib``
     - 320.9 to 366.3 ps at ``clk``, 75.3 to 84.9 ps at ``pclk``

The clock tree paths are given at zero input slew. Every ``apb_*`` arc is
related to ``pclk`` and every ``hdr_*`` and ``verdict_*`` arc to ``clk``.
The writer warns that it leaves out exceptions with ``-through`` or ``-to``.
In ``rdr_func.sdc`` these are the bounds on ``scan_out`` and on the two
clock crossings, and none of them lies on a port path compared below. It
also warns of bank pins that share a net and of the banks' ``scan_en``,
which the case analysis holds.

Read-back
---------

``make check-views-top`` times the slow and the fast view, each in a session
of its own, and holds them to the routed top at the same corner. The layout
session reads ``6_final.odb``, the same SPEF and the constraints that the
views were written from. The view session instantiates the view in a
wrapper netlist with every port straight through, and reads the same
constraints less the case analysis on the banks' pins, which the wrapper
lacks and the view has taken in. Both report the worst setup and hold slack
from the inputs of each port group (``hdr_*``, ``verdict_*``, ``apb_*``)
and to its outputs.

The port delays of ``rdr_func.sdc`` count from the clock arrival at a
reference register near the mean, which ``at_mean_arrival`` picks. The
wrapper has no registers, so there the call gives the clock alone. The
layout session therefore writes the reference register's early and late
arrival, and the view session moves each port delay by it. An input delay
is moved later and an output delay earlier, by the late arrival where the
port launches for setup or captures for hold, and by the early one
otherwise. These are the arrivals that the timer takes from the reference
pin.

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - reference register
     - early (ps)
     - late (ps)
   * - slow
     - ``clk``
     - ``u_context.order_line[429]$_DFF_P_``
     - 509.5
     - 583.6
   * - slow
     - ``pclk``
     - ``u_apb/target_address[0]$_DFF_P_``
     - 120.5
     - 143.8
   * - fast
     - ``clk``
     - ``u_tap0/inst_req_bucket[3]$_DFF_P_``
     - 321.9
     - 367.5
   * - fast
     - ``pclk``
     - ``u_apb/gen_data[2].value[18]$_DFF_P_``
     - 75.0
     - 87.0

In the layout, the timer credits the reconvergence of the output register's
clock path with the reference register's (44.4 ps at the setup and 51.9 ps
at the hold of ``verdict_*``, slow).
A view cannot carry that credit, because its reference lies inside the
block, so the layout's slack is also taken with the credit turned off, and
that figure is the one that the view must give.

The view's clock-to-output arcs and clock tree paths carry no on-chip
variation, while its setup and hold arcs carry the block's 5%. The wrapper
therefore keeps the constraints' ``set_timing_derate``. On the earlier
layout of the top, a wrapper without it left the inputs unchanged and gave
the outputs 5% fast (``verdict_*`` setup 245.4 ps against 207.4 ps, slow).
That session was not repeated in the release run.

Tolerance
---------

The view must give every figure within 2 ps of the layout's. The largest
difference is 1.12 ps, at the setup of the ``apb_*`` inputs at the slow
corner. No difference is optimistic by as much as 0.005 ps, and every one
over 0.01 ps lies at the outputs, where the view gives delay as a table of
the load, or at the ``apb_*`` input setup. The smallest port slacks that
the view must give are 6.1 ps (``verdict_*`` output hold, fast) and 7.2 ps
(``hdr_ready`` output hold, fast). A tolerance of 1% of the period (9.4 ps)
would pass a view that turns either into a violation.

Results
-------

``make check-views-top`` in the release run, slack in ps. The layout column
has no credit, and the credited column is the layout's own timing.

.. list-table::
   :header-rows: 1

   * - ports
     - check
     - slow layout
     - slow credited
     - slow view
     - fast layout
     - fast credited
     - fast view
   * - ``hdr_*`` in
     - setup
     - 28.75
     - 28.75
     - 28.75
     - 151.80
     - 151.80
     - 151.79
   * - ``hdr_*`` in
     - hold
     - 50.82
     - 50.82
     - 50.81
     - 13.06
     - 13.06
     - 13.07
   * - ``hdr_ready``
     - setup
     - 48.04
     - 98.61
     - 47.51
     - 164.31
     - 197.25
     - 164.01
   * - ``hdr_ready``
     - hold
     - 47.15
     - 91.60
     - 46.56
     - 7.23
     - 36.41
     - 7.19
   * - ``verdict_*``
     - setup
     - 150.18
     - 194.62
     - 150.06
     - 296.03
     - 325.21
     - 295.93
   * - ``verdict_*``
     - hold
     - 38.84
     - 90.76
     - 38.73
     - 6.25
     - 40.09
     - 6.08
   * - ``apb_*`` in
     - setup
     - 4854.76
     - 4854.76
     - 4853.64
     - 5173.15
     - 5173.15
     - 5172.60
   * - ``apb_*`` in
     - hold
     - 27.69
     - 27.69
     - 27.68
     - 14.78
     - 14.78
     - 14.77
   * - ``apb_*`` out
     - setup
     - 5234.52
     - 5242.17
     - 5233.99
     - 5360.66
     - 5363.21
     - 5360.63
   * - ``apb_*`` out
     - hold
     - 93.13
     - 96.96
     - 92.39
     - 40.29
     - 42.84
     - 39.84

Both corners pass (``view check slow: 0 failures``, ``view check fast: 0
failures``). Without the credit the output hold at the fast corner is
7.2 ps at ``hdr_ready`` and 6.1 ps at ``verdict_*`` in the view. A chip
timed with the views sees these figures against a register clocked at the
block's mean arrival with the full 5% on its latency. The layout's own
timing, which credits the shared clock path, gives 36.4 ps and 40.1 ps.
The earlier layout of the top, over the bank's RVT tree, gave the view
negative output hold at the fast corner:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - earlier layout
     - release run
   * - ``hdr_ready`` output hold, fast, view
     - -5.54
     - 7.19
   * - ``verdict_*`` output hold, fast, view
     - -8.65
     - 6.08
   * - ``hdr_ready`` output hold, fast, credited
     - 39.12
     - 36.41
   * - ``verdict_*`` output hold, fast, credited
     - 30.62
     - 40.09
   * - ``hdr_*`` input setup, slow
     - 9.89
     - 28.75
   * - ``hdr_*`` input hold, fast
     - 8.13
     - 13.06
   * - largest difference between view and layout
     - 1.21
     - 1.12

On the earlier layout, ``make test-check-views-top`` scaled the
clock-to-output arc of ``verdict_data[9]`` in the slow view by 1.01
(``flow/top/scale_arc.py``, four delay tables), and the read-back failed:

.. code-block:: text

   verdict output setup         207.37     266.02     199.33      -8.04
   view fail: slow verdict output setup: view 199.33 ps, layout 207.37 ps, beyond 2 ps
   view check slow: 1 failures

A slow view with its clock tree paths renamed also failed, with ``view fail:
slow: rdr_slow.lib gives no clock tree path at clk`` and the same at
``pclk``.

On the same earlier layout, a layout session with the sign-off extraction
(``SS.spef``) in place of the flow's moved the port slack by at most 3.2 ps,
most at the input hold of ``hdr_*`` (43.5 to 40.3 ps slow, 8.1 to 5.8 ps
fast). The views are written from the flow's extraction, so they can be
that much optimistic against sign-off's. ``TOP_VIEW_SPEF`` selects another
SPEF for both targets. In the release run, the port window check
(``make port-window``), which times the routed top on the sign-off
extraction with the constraints' driving cell, gave the ``hdr_*`` inputs
13.8 ps of setup at the slow corner and 15.9 ps of hold at the fast corner,
against 28.75 ps and 13.06 ps in the layout session above. The top's own
sign-off run gives the same 13.8 ps of setup at ``hdr_data[9]``. The two
sessions differ in both the driving cell and the extraction, and the
difference is listed in ``signoff/pending``.

Hand-off folder
---------------

``make handoff`` gathers into ``build/handoff`` the views of both levels.
In the release run it exited 0 and wrote every file below, and
``manifest.txt`` gives the same checksum for the SS, TT and FF files of
each level's SPEF, since one set of RC rules serves every corner.

.. list-table::
   :header-rows: 1

   * - file
     - source
   * - ``rdr_bank/rdr_bank.gds``, ``rdr_bank.v``
     - ``build/bank/final``
   * - ``rdr_bank/rdr_bank.lef``, ``rdr_bank_{slow,typical,fast}.lib``
     - ``build/bank/views``
   * - ``rdr_bank/rdr_bank_{SS,TT,FF}.spef``
     - ``build/signoff/rdr_bank/parasitics``
   * - ``rdr_bank/rdr_bank.sdc``
     - ``constraints/rdr_bank.sdc``, both modes by ``SIGNOFF_MODE``
   * - ``rdr/rdr.gds``
     - the flow's ``6_final.gds``, with the bank's GDS merged in
       (``ADDITIONAL_GDS`` in ``flow/top/backend.mk``), eight instances of
       ``rdr_bank``
   * - ``rdr/rdr.v``
     - the flow's ``6_final.v``
   * - ``rdr/rdr_flat.v``
     - the bank's netlist, then the top's
   * - ``rdr/rdr.lef``, ``rdr_{slow,typical,fast}.lib``
     - ``build/top/views``
   * - ``rdr/rdr_{SS,TT,FF}.spef``
     - ``build/signoff/rdr/parasitics``
   * - ``rdr/rdr_func.sdc``, ``rdr_shift.sdc``
     - ``constraints``
   * - ``README.txt``
     - ``flow/handoff_note.sh``: the bank's SPEF under each of the eight
       instances by ``read_spef -path``, the SDC by mode, ``clock_tree_built``
       and the views' derates
   * - ``manifest.txt``
     - the checksum and source of every file above

The target stops at the first source that is missing or empty, and keeps
the last complete folder. With ``TOP_PARASITICS`` pointed at an absent
folder it stopped with ``handoff: rdr/rdr_SS.spef has no source``. It also
stops where a sign-off extraction is older than the GDS of its level, since
it then belongs to an earlier layout. Given such a file, it stopped with
``handoff: build/signoff/rdr_bank/parasitics/SS.spef is older than
build/bank/final/rdr_bank.gds``.

Not checked
-----------

The typical view was written but not read back. The view was timed at the
constraints' 5 fF output load alone. The abstract was compared with the DEF
in size and pin count only, and no top was placed with it. No make target
reads the hand-off folder back as a whole. In the release run, neither
``make test-check-views-top`` nor the layout session on the sign-off
extraction was run, and no view was written from the sign-off extraction.
