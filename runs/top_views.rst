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
layout of the top, run 4 of the run record Depth of the clock trees, flat
hold and the ingress window. Each session took about 5 s.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - ``rdr.lef``
     - 699.6 x 353.16 um, as the DEF's die, and 413 pins (411 signal pins,
       ``VDD`` and ``VSS``), as the DEF's
   * - ``rdr_slow.lib``
     - clock tree path 482.5 to 572.6 ps at ``clk``, 126.9 to 140.1 ps at
       ``pclk``
   * - ``rdr_typical.lib``
     - 378.6 to 438.9 ps at ``clk``, 93.9 to 105.4 ps at ``pclk``
   * - ``rdr_fast.lib``
     - 316.6 to 362.3 ps at ``clk``, 75.5 to 85.4 ps at ``pclk``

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
     - ``u_tap1/inst_req_key[43]$_DFF_P_``
     - 525.0
     - 599.4
   * - slow
     - ``pclk``
     - ``u_apb/target_address[0]$_DFF_P_``
     - 120.8
     - 144.3
   * - fast
     - ``clk``
     - ``u_context.header_line[593]$_DFF_P_``
     - 321.2
     - 367.4
   * - fast
     - ``pclk``
     - ``u_apb/gen_data[2].value[18]$_DFF_P_``
     - 75.2
     - 87.2

In the layout, the timer credits the reconvergence of the output register's
clock path with the reference register's (40.9 ps at ``verdict_*``, slow).
A view cannot carry that credit, because its reference lies inside the
block, so the layout's slack is also taken with the credit turned off, and
that figure is the one that the view must give.

The view's clock-to-output arcs and clock tree paths carry no on-chip
variation, while its setup and hold arcs carry the block's 5%. The wrapper
therefore keeps the constraints' ``set_timing_derate``. On the earlier
layout of the top, a wrapper without it left the inputs unchanged and gave
the outputs 5% fast (``verdict_*`` setup 245.4 ps against 207.4 ps, slow).
That session was not repeated on the final layout.

Tolerance
---------

The view must give every figure within 2 ps of the layout's. The largest
difference is 1.27 ps, at the setup of the ``apb_*`` inputs at the slow
corner. Every difference lies on the pessimistic side, and every one over
0.01 ps lies at the outputs, where the view gives delay as a table of the
load, or at that ``apb_*`` input setup. The smallest port slacks that the
view must give are 4.1 ps (``hdr_ready`` output hold, fast) and 6.5 ps
(``verdict_*`` output hold, fast). A tolerance of 1% of the period (9.4 ps)
would pass a view that turns either into a violation.

Results
-------

``make check-views-top``, slack in ps. The layout column has no credit, and
the credited column is the layout's own timing.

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
     - 13.81
     - 13.81
     - 13.81
     - 149.42
     - 149.42
     - 149.42
   * - ``hdr_*`` in
     - hold
     - 73.96
     - 73.96
     - 73.96
     - 17.39
     - 17.39
     - 17.39
   * - ``hdr_ready``
     - setup
     - 67.01
     - 107.94
     - 66.40
     - 166.63
     - 195.67
     - 166.11
   * - ``hdr_ready``
     - hold
     - 27.68
     - 68.61
     - 27.61
     - 4.14
     - 42.28
     - 4.10
   * - ``verdict_*``
     - setup
     - 212.54
     - 253.47
     - 212.33
     - 315.71
     - 351.31
     - 315.38
   * - ``verdict_*``
     - hold
     - 23.56
     - 64.49
     - 23.48
     - 6.58
     - 35.61
     - 6.53
   * - ``apb_*`` in
     - setup
     - 4849.85
     - 4849.85
     - 4848.58
     - 5171.41
     - 5171.41
     - 5170.72
   * - ``apb_*`` in
     - hold
     - 32.53
     - 32.53
     - 32.53
     - 16.46
     - 16.46
     - 16.46
   * - ``apb_*`` out
     - setup
     - 5241.04
     - 5244.96
     - 5240.49
     - 5361.98
     - 5364.63
     - 5361.96
   * - ``apb_*`` out
     - hold
     - 94.49
     - 98.41
     - 93.80
     - 41.13
     - 43.78
     - 40.72

Both corners pass (``view check slow: 0 failures``, ``view check fast: 0
failures``). Without the credit the output hold at the fast corner is
4.1 ps at ``hdr_ready`` and 6.5 ps at ``verdict_*`` in the view. A chip
timed with the views sees these figures against a register clocked at the
block's mean arrival with the full 5% on its latency. The layout's own
timing, which credits the shared clock path, gives 42.3 ps and 35.6 ps.
The earlier layout of the top, over the bank's RVT tree, gave the view
negative output hold at the fast corner:

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - earlier layout
     - final layout
   * - ``hdr_ready`` output hold, fast, view
     - -5.54
     - 4.10
   * - ``verdict_*`` output hold, fast, view
     - -8.65
     - 6.53
   * - ``hdr_ready`` output hold, fast, credited
     - 39.12
     - 42.28
   * - ``verdict_*`` output hold, fast, credited
     - 30.62
     - 35.61
   * - ``hdr_*`` input setup, slow
     - 9.89
     - 13.81
   * - ``hdr_*`` input hold, fast
     - 8.13
     - 17.39
   * - largest difference between view and layout
     - 1.21
     - 1.27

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
SPEF for both targets.

Hand-off folder
---------------

``make handoff`` gathers into ``build/handoff`` the views of both levels.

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
reads the hand-off folder back as a whole. On the final layout, neither
``make test-check-views-top`` nor the session on the sign-off extraction was
repeated, and ``make handoff`` was not run.
