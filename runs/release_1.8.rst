Release 1.8
===========

Release 1.8 mends the APB unit's clk to pclk crossing and lays out both tops
again over release 1.6's bank. The function, ports, pins, clocks, modes,
latency and throughput of release 1.7 are kept.

The defect
----------

A core reset drops ``command_ack`` and ``core_ready`` at one ``clk`` edge.
In release 1.6 the two passed separate synchronizer flops into ``pclk``,
and the APB unit cleared ``command_waiting`` on acknowledge low and
core-ready high. Where the acknowledge was captured a ``pclk`` edge ahead
of core-ready (the two wires differ in delay within the one-period bound of
the constraints, or one first stage resolves late), the wait ended while
core-ready still read 1, and ``STATUS`` then read ``BUSY`` 0 with
``CORE_READY`` 0 through the reset and the clear. The interface
specification, section Resets alone and together, asks for ``BUSY`` 1
until ``STATUS`` reads ``CORE_READY`` 1. Zero-delay simulation captures
both bits at one edge, so no earlier simulation showed it.

The mend (``eco/crossing/rtl.patch``) adds one register to ``rdr_update``,
``command_hold``, the acknowledge or a core that is not ready. It resets
to 1, stays 1 through every core reset and the clear, and falls a ``clk``
edge after ``core_ready`` rises. It passes a synchronizer of its own. The
APB unit drops the request and starts the wait once the acknowledge and
the hold both read 1, and ends the wait on the hold with core-ready. The
acknowledge still holds ``BUSY`` at 1 while it reads 1. The SDC comments on
the crossing and the sign-off configurations' crossing entries of every
release state the structure that release has.

Tests
-----

The directed APB test (``tests/apb_reset``) is written from the interface
specification and runs on the fifth copy, ``build/crossing/src``. Every figure below is from its make targets
on commit faf5040, but for the skew test's several-bit settings and its
bound, which came after the release run and change no design file.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - target
     - case
     - result
   * - ``make test-apb-reset``
     - the resets' test, with 80 core resets in ``core_alone``, half of them
       placed around the first ``pclk`` edge after the deciding edge, each
       before the later of the table edge and the second ``pclk`` edge after
       the deciding edge checked with no grace
     - pass: 47 resets inside the crossing, 26 cut short after it
   * - ``make test-apb-reset-fails``
     - ``command_waiting`` without its reset
     - fails as it must, at 19 of 40 points with the APB reset in the clear
       and 7 with both resets together
   * - ``make test-apb-reset-waiting-held``
     - ``command_waiting`` held at 0 (release 1.6's top mutant 31)
     - fails as it must, on the strict check at 25 of 80 points
   * - ``make test-apb-skew``
     - each synchronized input (hold, acknowledge, version, core-ready) and
       the request into ``clk`` late by 0.3, 5.0, 9.7 and 10.0 ns, and seven
       settings with several late together (the request by up to 1.778 ns,
       the bits into ``pclk`` by up to 20 ns), core resets through the
       acknowledge's window and commands across the slot pattern
     - pass: 0 of 1,936 resets and 17,768 commands fail
   * - ``make test-apb-skew-fails``
     - the same on release 1.6's copy
     - fails as it must: ``BUSY`` 0 with ``CORE_READY`` 0 at 25 of 208
       resets with core-ready late, none with the acknowledge or the
       version late

The skew test also measures how long ``BUSY`` stays 1, with clk at 889 ps
and pclk at 10 ns, the accept swept across the slot pattern and both
clocks' phase, and ``busy`` recorded at every ``pclk`` edge. The first edge
with ``BUSY`` 0 after the accepting edge:

.. list-table::
   :header-rows: 1

   * - late bits
     - first edge with ``BUSY`` 0
     - first read of ``BUSY`` 0
   * - none
     - 10
     - 11
   * - the hold or the request alone, 10 ns
     - 12
     - 13
   * - the request 1.778 ns (its bound and an extra ``clk`` edge) with the
       hold, the acknowledge or both 10 ns
     - 13
     - 13
   * - the same with the hold and the acknowledge 20 ns (their 10 ns bound
       and an extra ``pclk`` edge)
     - 15
     - 15

The worst case is a permission or phase write accepted 3.778 ns ahead of a
slot edge, which passes that slot over. Back-to-back reads start at odd
cycles, so a read lands on the edge figure or one cycle after it. After a
core reset during a crossing, the first read of ``BUSY`` 0 comes at most 10
cycles after the first read of ``CORE_READY`` 1 (20 ns model). The interface
specification, section STATUS, gives 15 cycles for both, the worst case
with every crossing wire at its bound and every synchronizer taking its
extra edge.

A search of the other own tests for checks eased after a failing trial
found one: the power record script's case of an unparsed total wrote
``nan?`` because a total of ``nan`` passed. The script now refuses
non-finite figures and the case writes ``nan`` (``make
test-power-record``). The netlist runs of the tall top's bench use cell
models with 0.2 ps flop delays, which suits a zero-delay run and stays.

The locked bench passes on the fifth copy (16 of 16 runs), and the tall
top's RTL is proved equal to the fifth copy's at the ports, both ways
(``make equivalence-tall-rtl``).

Layouts
-------

The first layouts of both tops from the mended RTL passed sign-off's slack
in a quick run (``--only slack,electrical,clocks,ir``), +15.3/+7.4 ps at the
strip and +1.8/+11.3 ps at the tall top, and failed electrical on the scan
enable::

   fail slew/shift/SS: 45 pins over; worst u_tap1/perm_req_order_type[1]$_DFF_P_/SE 0.3483 ns (at most 0.32)
   fail slew/shift/SS: 25 pins over; worst rebuffer616/A 0.3624 ns (at most 0.32)

A BUFx2 leaf of the tree (``rebuffer505``) fed 44 scan flops of position 1
at the strip, 356 ps on the flow's extraction. The constraints hold
``scan_en`` at 0 in func, so none of the flow's repairs sees its tree, and
release 1.6's layout had passed by its placement alone. Two mends of the
tree before routing had cost the tall top 8.5 and 11.9 ps of setup in
release 1.7, so the mend is a scripted stage on the routed database
(``flow/top/scan_enable_repair.tcl``, after the route repair): with the
case taken off, every cell of the tree whose loads see more than 290 ps is
made the smallest buffer of its kind that brings them under it, the fill is
taken out for the legalizer and put back, and the touched nets are routed
again.

.. list-table::
   :header-rows: 1

   * - top
     - cells sized
     - nets routed again
     - worst slew on the flow's extraction
     - flow's setup and hold after it
   * - strip
     - 3, BUFx2 to BUFx3
     - 6
     - 356.0 to 278.2 ps
     - +21.5 / +6.4 ps, as before
   * - tall
     - 1, BUFx2 to BUFx3
     - 2
     - 366.6 to 287.9 ps
     - -2.8 / +10.1 ps, as before

Up to the detailed route, the layouts are the first ones byte for byte,
since the stage's setting changes nothing before it.

The routed proofs of both tops stopped in the gate merge, because the route
repair had put a buffer on a station gate's enable (``u_tap1/u_upd_gate``:
leaf 0 on the buffered net, leaf 9 on the gate's own). The merge now takes a
copy's enable and test enable as the gate's where they reach the same net
through buffers alone (``make test-eq-gate-merge`` adds a buffered copy,
joined, and a copy through an inverter, stopped), and both routed netlists
are proved.

Release run
-----------

The run started from a clean checkout of commit faf5040 inside the
project's home, with its own build folder::

   git clone REPOSITORY rel18 && cd rel18 && ln -s BUILD build
   make -k signoff GATED_SIGNOFF_ARGS=--record CROSSING_SIGNOFF_ARGS=--record TALL_SIGNOFF_ARGS=--record
   make -k handoff

``make signoff`` ran for 5,945 s and exited 2: the strip's side exited 0
and the tall top's 2, on its spine layer check alone. ``make handoff`` exited
0 and wrote 24 files with their checksums under each of
``build/crossing/handoff`` and ``build/tall/handoff``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ps)
     - power (mW)
     - static drop VDD / VSS
     - mutants all / control
   * - bank (``rdr_bank_power``)
     - SIGNOFF PASS, 30 passed
     - +95.1 / +12.1
     - 19.58
     - 0.26% / 0.26%
     - 29 of 30 / 20 of 20, 4 of 4 faults
   * - strip top (``rdr_crossing``)
     - SIGNOFF PASS, 30 passed
     - +15.3 / +7.4
     - 171.15, own cells 14.53
     - 0.83% / 0.84%
     - 29 of 30 / 19 of 20
   * - tall top (``rdr_tall``)
     - SIGNOFF PASS, 30 passed
     - +1.8 / +11.3
     - 172.03, own cells 15.41
     - 1.05% / 1.02%
     - 29 of 30 / 19 of 20

Each top's run ends::

   SIGNOFF PASS rdr_crossing: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS rdr_tall: 30 passed; not applicable: antenna, rebuilt, faults, record

The bank's figures are release 1.6's. Its files of this run have these
checksums (md5), for a later run to compare: ``rdr_bank.def``
d91c0272dde3a622d318175bd05187f1, ``rdr_bank.v``
0740044801a4eda3533c85e4f823c5e5, ``rdr_bank.gds``
7cc27db3b38739e6891f8db82144e271, ``rdr_bank.lef``
381e9d300c101a55e0d8448bb3dcd111. Release 1.6's release build is no longer
on the machine, so they were not compared with it. The final DEF and
netlist of the bank, of release 1.6's strip top and of both new tops have
the bytes of the same layouts built in the project's own build before the
run.

The survivors are the bank's 4 and the tops' 21 (22 at the tall top), a
phase-entry gate clocked on the inverted clock, and 112, a phase entry's
write enable that the bank's phase-table test catches. The draw moved with
the APB unit's text: release 1.6's top mutant 31 is no longer drawn, and
the directed test catches it (section Tests). Excerpts are in
``signoff/reports/rdr_bank_power``, ``signoff/reports/rdr_crossing`` and
``signoff/reports/rdr_tall``; the pictures are
``doc/images/top_routed_crossing.png`` and ``doc/images/tall_routed.png``
(``make image-crossing image-tall`` on the run's build).

Own checks
----------

From the make output of the run (``signoff/reports/own_checks_1.8_strip.txt``
and ``own_checks_1.8_tall.txt``):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - strip top
     - tall top
   * - scan shift, reset four-state
     - pass, pass
     - pass, pass
   * - flat timing, func slow/fast, shift hold
     - +37.2 / +8.6 ps, +3.2 ps
     - +26.3 / +5.7 ps, +2.5 ps
   * - ingress window at ``hdr_*``, aim 15 ps each side
     - setup +15.3, hold +12.9 ps: missed
     - setup +1.9, hold +13.5 ps: missed
   * - clock slew, at most 60 ps
     - 58.7 ps (slow)
     - 55.8 ps (slow)
   * - skew at the port registers
     - pass
     - pass
   * - spine hops, at most 65% and two thirds on their layers
     - pass, worst 64% (573 ps, update to position 3)
     - worst 55% (490 ps, instrument response from position 1); 14 of
       the 16 request and response hops keep 47 to 65% of their wire on
       M6 and M7: failed
   * - size, plan 16,000 top cells
     - 15,647 (-2.2%)
     - 16,171 (+1.1%)
   * - spare cells
     - 264, farthest cell 18.47 um
     - 816, farthest cell 17.62 um; the check fails on the copy with two
       clusters moved, as it must
   * - new gates' enable timing
     - 30 gates, worst station +157.7 ps
     - 30 gates, worst station +228.2 ps
   * - routed netlist against the RTL
     - proved, 98 copies joined into 12 gates
     - proved, 92 copies joined into 12 gates
   * - views and read-back
     - pass
     - pass
   * - bank: floorplan, scan, SRAM clock activity, proof
     - pass
     -

The tall top's clock arrivals (``make clock-arrivals-tall``) pass, with
the hub within 3.3 ps of the stations' common arrival at both corners.

Clock arrivals of the tall top
------------------------------

``make clock-arrivals-tall CHECK_STAGE=6_final`` on the release layout,
mean arrival of each group (ps):

.. list-table::
   :header-rows: 1

   * - group
     - slow
     - fast
   * - hub (1,978 registers)
     - 563.1
     - 356.1
   * - ingress (177 registers)
     - 531.0 (530.0 to 566.5)
     - 337.2 (334.3 to 359.8)
   * - station 0 / 1 / 2 / 3
     - 522.2 / 604.5 / 527.7 / 599.7
     - 324.3 / 381.1 / 326.1 / 379.4
   * - bank registers at positions 0 / 1 / 2 / 3
     - 518.6 / 601.4 / 518.1 / 599.5
     - 334.0 / 390.2 / 333.8 / 388.9
   * - stations' common arrival
     - 563.5 (hub -0.5, ingress -32.0 from the hub)
     - 352.7 (hub +3.3, ingress -18.9 from the hub)

Not run or not met
------------------

- The ingress window misses its aim of 15 ps on each side at both tops.
  The windows are 28.2 ps (strip) and 15.4 ps (tall) wide, narrower than
  the 30 ps that both aims need, at the trims of releases 1.6 and 1.7.
  Sign-off's setup and hold at the ``hdr_*`` inputs pass.
- The tall top's spine hops miss their layer shares as in release 1.7 (run
  record Release 1.7 layouts).
- The crossing's order depends on the core: the hold falls a ``clk`` edge
  after core-ready rises and the clear lasts about 250 ns. Sign-off's
  crossing check does not judge reconvergence, and the directed test
  delays each bit by up to one ``pclk`` period, one bit at a time.
- The directed APB test passes in the project's simulator. Under
  Verilator it fails at ``core_alone[24]`` (``BUSY reads 0 with CORE_READY
  0 after a core reset inside the crossing``), and its skew mode does not
  take effect there (the forced late copies are not applied). In that run
  the bench's clk edge times lost their fraction of a nanosecond, so its
  plan put the flip in the slot after the one the core took, and judged
  strictly a reset that fell 8.5 ns after the core had dropped the
  acknowledge; the design's signals in that run show the crossing finished
  before the reset. The bench has not been made to run in Verilator.
- The sign-off DRC deck ran on its default windows only; the typical
  views are written but not read back.
