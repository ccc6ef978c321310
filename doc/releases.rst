Viseite-RDR releases
====================

Each release of Viseite-RDR makes one change to the release before it.
Each is signed off from one run of its own ``make`` target from a clean
checkout of the commit below, and the targets build releases 1.1 to 1.6
and 1.8 from the current checkout, and release 1.7's from its commit. The run
records named in each section give the
runs, and ``runs/runs.csv`` is the table of all runs.

.. list-table::
   :header-rows: 1
   :widths: 8 34 14 26 18

   * - release
     - change
     - commit of the release run
     - targets
     - status
   * - 1.8
     - the APB unit's crossing mended, both tops laid out again over
       release 1.6's bank
     - faf5040
     - ``make signoff-1.8``, ``make handoff-1.8`` (``make signoff`` and
       ``make handoff`` build it), ``make crossing-TARGET``, ``make
       tall-TARGET``
     - see the README
   * - 1.7
     - the tall outline of release 1.6's top
     - ff62d61, stopped; layout t14 at 5022607
     - ``make signoff-1.7`` at that commit; from release 1.8 the tall top
       takes the mended crossing
     - not signed off
   * - 1.6
     - gated SRAM clocks and stage registers gated on their valid, both
       levels laid out again
     - 922f3d8
     - ``make signoff-1.6``, ``make handoff-1.6``, ``make gated-TARGET``
     - signed off
   * - 1.5
     - reason code 13 (``MARKET_ORDER_SIZE``) in the metal layers of
       release 1.4's bank
     - 8d15f4b
     - ``make signoff-1.5``, ``make handoff-1.5``
     - signed off
   * - 1.4
     - the 1.125 GHz grade with spare cells
     - 36ad15b
     - ``make signoff-1.4``, ``make handoff-1.4``, ``make
       signoff-bank-spare``, ``make signoff-top-spare``, ``make
       spare-TARGET``
     - signed off
   * - 1.3
     - the 1.125 GHz grade (889 ps), without spares
     - df9e536
     - ``make signoff-1.3``, ``make handoff-1.3``, ``make
       signoff-bank-1125``, ``make signoff-top-1125``, ``make grade-TARGET``
     - signed off
   * - 1.2
     - reason code 12 (``ZERO_QUANTITY``) by an ECO on release 1.1's
       layouts, 1.0625 GHz
     - 4083f68
     - ``make signoff-1.2``, ``make handoff-1.2``
     - signed off
   * - 1.1
     - release 1.0 with the clock trunk, the spine on its planned layers, the
       denser supply grid and the views from sign-off's extraction
     - f5bc53c, whose layouts are those of commit a66de54
     - ``make signoff-1.1``, ``make handoff-1.1``
     - signed off
   * - 1.0
     - the first release
     - 5cfab3b
     - buildable from that commit
     -

Releases 1.1 and 1.2 run at 1.0625 GHz (941 ps) and releases 1.3 to 1.6 at
1.125 GHz (889 ps), with the same outline and pins.

Release 1.8
-----------

Release 1.8 mends the clk to pclk crossing of the APB unit. In release 1.6
a core reset during a command's crossing could let ``STATUS`` read ``BUSY``
0 with ``CORE_READY`` 0 through the reset and the clear, where the core's
acknowledge was seen to fall a ``pclk`` edge ahead of core-ready. The core
now sends a third bit, the hold (the acknowledge or a core that is not
ready, in one register), and the APB unit ends a command's wait on it
(Viseite-RDR plan, section Clocks, resets and modes). The patch stands in
``eco/crossing``. ``make crossing-src`` applies it to a fifth copy,
release 1.6's plus the patch, under ``build/crossing/src``, and the tall
top's copy takes it after ``eco/tall``. Both tops are laid out again from
synthesis over release 1.6's bank, the strip under ``build/crossing`` with
release 1.6's settings and signed off on ``signoff/rdr_crossing.toml``, the
tall top under ``build/tall`` on ``signoff/rdr_tall.toml``. After the route
repair, a scripted stage sizes up the scan enable's tree on the routed
wires (``flow/top/scan_enable_repair.tcl``). The run record is Release
1.8.

Release 1.7
-----------

Release 1.7 added the tall outline of release 1.6's top (Viseite-RDR plan,
section Tall outline). Its release run of commit ff62d61 stopped before
sign-off ended, and its layout t14 failed the electrical check on the scan
enable's slew (run records Release 1.7 and Release 1.7 layouts). From
release 1.8 the tall top is built with the mended crossing; commit 5022607
builds layout t14.

Release 1.6
-----------

Release 1.6 is release 1.5 at lower power. Each SRAM is clocked only in a
cycle in which it is read, written or cleared, and the bank's input,
compare, select-field, check, phase-read and update-input stages and the
spine stations' request and update registers load only behind their
valid. Function, code 13 included, latency, throughput, ports, pins, pin
order and outline are release 1.5's, and both levels are laid out again
from synthesis with release 1.4's spare plans and settings (Viseite-RDR
plan, section Release 1.6).

* The RTL change is a patch in ``eco/gated`` that ``make gated-src``
  applies to a third copy, release 1.5's copy plus the patch, under
  ``build/gated/src``. The layouts are built under ``build/gated``
  (``flow/gated.mk``, ``make gated-TARGET``), and release 1.5 stays as it
  was.
* Every new gate goes through the clock-gate wrapper with ``scan_en`` as
  its test enable. Registers whose output is ORed with another bank's or
  position's, the ingress registers, the context lines, registers with a
  reset and the valids keep loading in every cycle, and the bank asserts
  that every response port is 0 while its valid is low.
* Each SRAM is clocked through its gate and then the driver that the
  tree's hook tunes, with the gate placed beside that driver
  (``flow/gated/cts_pre.tcl``, ``cts_post.tcl``, ``sram_clock.tcl``). At
  the top, each spine station's gated registers are kept on the station's
  tap for the tree and each leaf's share is gated by a copy of the
  station's gate (``flow/gated/top_cts_pre.tcl``, ``top_cts_post.tcl``).
  After the top's global route, hold buffers that keep 30 ps of hold
  without them are taken out (``flow/gated/hold_trim.tcl``), and the spine
  repair there sizes cells only (``flow/gated/top_grt_post.tcl``).
* The project's proof of the routed top joins each station gate's copies
  into one gate in its netlist, after checking that they share its
  enables and are fed from ``clk`` through buffers alone
  (``flow/gated/eq_gate_merge.tcl``, tested by ``make
  test-eq-gate-merge``).
* The own checks add the SRAM clock activity check
  (``flow/gated/sram_activity.py``, failing on release 1.5's bank), the
  timing of every new gate's enable (``flow/gated/gate_enable.tcl``), the
  SRAM wrapper tests (``tests/sram_gate``) and the phase-table test at the
  bank's ports (``tests/phase_table``), each with a failing case.
* ``flow/gated/power_record.py`` sums a sign-off power run by group, and
  ``signoff/rdr_bank_metal_window.toml`` and ``signoff/rdr_metal_window.toml``
  measure release 1.5 over the same steady window (run record Power of
  release 1.6 against release 1.5).
* ``make signoff`` builds release 1.6: both levels with their clock gates
  from the RTL to GDS, both of its sign-off runs, the project's own checks
  with the SRAM clock activity check and the enable timing of the new
  gates, and the top's views. ``make handoff`` gives its hand-off views.

One ``make signoff`` from a clean checkout of commit 922f3d8, inside the
project's home so that the lock was compared, laid out both levels from
synthesis, ran both sign-off configurations and the project's own checks
and exited 0 in 4,220 s, and ``make handoff`` gave its views (run record
Release 1.6). It was release 1.6's third release run. The first, from
commit d257c82, left three own checks failing, and the top was laid out
again. The second, from commit 565d1c4, built the same layouts and failed
one comparison of the views' read-back, whose allowance was then grown
with the path's data arrival.

* The bank (``signoff/rdr_bank_power.toml``) and the top
  (``signoff/rdr_power.toml``) give SIGNOFF PASS (30 passed each), with the
  locked power goals met over the bench's steady window. Of the 24.29 mW
  saved in each bank, 20.92 mW is SRAM clock energy of the kit's abstract
  SRAM model, an estimate.
* Every SRAM clock pulses exactly as often as its ``ce_in`` is set, the
  enables of all 30 new gates meet setup, the spine hops to position 3
  take at most 60% of the period, the top holds 14,854 cells against the
  plan's 16,000, the project's own proofs of both routed netlists are
  equivalent, and flat timing, the ingress window, scan, reset, size and
  spare checks pass.
* The views' read-back passes at slow and fast. Its comparison of the
  layout session's timing with sign-off's report allows 0.25 ps and 1e-4
  of the path's data arrival, since the two timers were measured 0.2 to
  0.6 ps apart at the apb inputs, whose data arrive 5.2 ns after the edge
  (run record Release 1.6, section Views read-back).
* The testbench at 0.889 ns gives 1,089.7 verdicts/us and 17 cycles at
  every bank. Release 1.5's layouts rebuild with the bytes of its release
  run.

Release 1.6's figures come from its release run (commit 922f3d8, run record
Release 1.6), release 1.5's from its release run (commit 8d15f4b, run
record Release 1.5). The power of release 1.5 over the steady window comes
from the run record Power of release 1.6 against release 1.5.

.. list-table:: Targets and results of releases 1.6 and 1.5
   :header-rows: 1

   * - target
     - limit at 1.125 GHz (889 ps)
     - release 1.6, gated clocks
     - release 1.5, code 13 in the metal layers
   * - bank power over the steady window
     - at most 25 mW
     - 19.58 mW
     - 43.87 mW
   * - top power over the steady window, banks included
     - at most 217 mW
     - 171.82 mW
     - 368.4 mW, computed from its runs
   * - top's own cells over the steady window
     - at most 17 mW
     - 15.20 mW
     - 17.44 mW
   * - SRAM clock pulses
     - no more than the cycles with ``ce_in`` set
     - equal at every SRAM
     - every cycle
   * - throughput
     - at least 1,080 verdicts/us
     - 1,089.7 verdicts/us
     - 1,089.7 verdicts/us
   * - latency, the same at every bank
     - 17 cycles (at most 20)
     - 17 cycles at all eight banks
     - 17 cycles at all eight banks
   * - bank setup and hold slack
     - at least 0
     - +95.1 ps (slow), +12.1 ps (fast)
     - +73.2 ps, +10.8 ps
   * - top setup and hold slack
     - at least 0
     - +14.9 ps (slow), +9.8 ps (fast)
     - +17.6 ps, +7.8 ps
   * - flat timing of both levels, func and shift, sign-off extraction
     - at least 0
     - func +18.6/+10.6 ps, shift hold +9.8 ps
     - func +22.0/+10.4 ps, shift hold +6.5 ps
   * - ingress window, ``hdr_*`` inputs
     - aim of 15 ps each side
     - setup +15.0 ps, hold +15.2 ps
     - setup +17.7 ps, hold +16.8 ps
   * - worst spine hop
     - at most 65% of the period (578 ps)
     - 60% (531 ps, instrument response from position 3)
     - 63% (558 ps)
   * - new clock gates' enables
     - setup met at the slow corner
     - at least +191.0 ps
     - (no gates)
   * - clock slew
     - at most 60 ps at every corner and mode
     - bank 47.1 ps, top 51.9 ps (slow)
     - bank 52.3 ps, top 52.3 ps
   * - static IR drop per rail
     - 1.5% at each level
     - bank 0.26%/0.26%, top 0.78%/0.86%
     - bank 0.56%/0.54%, top 0.96%/0.95%
   * - cells, bank and top (plan 18,300 and 16,000)
     - within 10% of the plan, spares apart
     - 18,014 and 14,854 (158,966 in all)
     - 17,799 and 16,171
   * - spare cells
     - the plan of the integration notes, section Spare cells
     - 581 a bank, 264 at the top
     - 581 a bank, 16 of them in use, 264 at the top
   * - SLVT share
     - at most 28% at each level
     - bank 2.6%, top 0%
     - bank 5.9%, top 0%
   * - outline, pins and pin order
     - release 1.4's, bank 25,377 um2 and top 247,071 um2
     - release 1.4's at both levels (sign-off [frozen])
     - release 1.4's
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - bank 29 of 30 and 20 of 20, top 28 of 30 and 19 of 20; faults 4 of 4
     - bank 29 of 30 and 20 of 20, top 29 of 30 and 20 of 20
   * - equivalence of the routed netlists with the RTL
     - proved
     - both proved (the top's with the station gates' copies joined)
     - both proved
   * - DRC coverage of the sign-off deck
     - the windows that sign-off draws
     - bank 52 of 256, top 504 of 2,520, no marker
     - bank 123 of 256 over seven draws, top 504 of 2,520

Release 1.5
-----------

Release 1.5 gives reason code 13 (``MARKET_ORDER_SIZE``) to a market order
(order type 1) whose quantity is 65,536 or more, where release 1.4 accepted
it. The code is the last in the bank's priority chain, after code 12, so an
order that fails any other check keeps that check's code (Viseite-RDR
interface specification, section Reason codes). Latency, throughput, ports,
pins and the top's layout are unchanged. It is signed off from its release
run of commit 8d15f4b (run record Release 1.5), and its figures stand in
the table of release 1.6 above.

* The RTL, model, testbench and constraint changes are patches in
  ``eco/metal`` that ``make metal-src`` applies to a second copy of release
  1.2's sources under ``build/metal/src``, so that the copy from which
  releases 1.3 and 1.4 are synthesized stays as it is. Release 1.4's
  sources, scripts, settings and spare plan are unchanged.
* The ECO stage (``make stage-bank-metal``, ``flow/metal.mk``) runs on
  release 1.4's routed bank, which make rebuilds with the bytes of its
  release run. ``flow/metal/bank_metal.tcl`` takes the 16 spares that
  ``flow/metal/eco_map.tcl`` names into use and routes the 42 changed nets
  again, and fails where any other net's wires or any cell changed. The
  stage then times the bank at each corner on the flow's extraction,
  compares every instance with release 1.4's DEF and the two GDS files
  layer by layer, and runs the spare-cell check with the used spares of
  ``flow/metal/spares_used.txt`` (Viseite-RDR plan, section Release 1.5,
  and run record Release 1.5 ECO: market order size in the metal layers).
* The spare flop that holds the new check register keeps its spare name,
  and the project's equivalence proof is given its pairing with the RTL's
  register.
* The top's routed database is read again with the ECO bank's views and
  merged with its GDS, and its DEF and netlist are compared with release
  1.4's byte for byte.
* The testbench has the run ``market_order_size`` and market orders in the
  workload (run record Release 1.5 model and bench for the market order
  size), and ``make test-metal-bench`` shows it failing on release 1.4's
  RTL. Three planted faults of the detect and the chain must each fail it
  in sign-off.
* ``make signoff-1.5`` builds release 1.5 and ``make handoff-1.5`` gives
  its views, with the list of the bank's changed mask layers.

Release 1.4
-----------

Release 1.4 is release 1.3 with spare cells for a later metal-only change.
It is signed off from its release run of commit 36ad15b (run record
Release 1.4).

* The spare cells are made by the layout after the first global placement,
  ahead of the scan stitching and the clock tree, from the plans in
  ``flow/bank/spare_plan.tcl`` and ``flow/top/spare_plan.tcl``
  (``flow/spare.mk``, build ``build/spare``). They are not in the RTL.
  Each bank holds 581 in 44 grid clusters and an entitlement group, the top
  264 in 22 clusters over the hub column, and the spine stations none
  (integration notes, section Spare cells, with the rules of a metal-only
  ECO on this database).
* Every spare input is tied by its group's tie cell, every output but a
  spare flop's chain output is open, the spare flops are on the clock tree
  and in the scan chains, and the spares are ``FIXED`` and ``dont_touch``.
  The spare-cell check (``flow/spare_check.tcl``) holds every final layout
  to the plan and fails on a copy with one spare input left floating.
* The top adds one setting to release 1.3's: after the ingress trim, a
  repair of the ingress paths alone on the routed wires, which keeps the
  window's aim (run record Release 1.4 layouts).
* The cause of release 1.3's bank having 395 cells fewer than release 1.2's
  and more SLVT cells is in the run record Bank cells of release 1.3
  against release 1.2.
* ``make handoff-1.4`` also saves the routed databases under
  ``build/spare/eco_start``. ``make signoff-bank-spare`` or ``make
  signoff-top-spare`` runs one level's sign-off, and ``make spare-TARGET``
  any target of the flow in release 1.4's build.

When release 1.4 was signed off, no metal-only ECO had been made on its
database and the rules that the integration notes give for one were not
yet tried. Release 1.5 made the first. The spares' own leakage was not
computed apart from the levels' power.

Release 1.3
-----------

Release 1.3 is a faster grade of release 1.2 for the gateway's 1.125 GHz
bin: the same function with reason code 12, latency, memories, outline,
pins, routing layers and supply feed, at a period of 889 ps. It is signed
off from its release run of commit df9e536 (run record Release 1.3), in one
release run for the bank and the top.

* The grade's constraints are ``constraints/1125`` (``clk`` at 889 ps,
  ``hdr_*`` at 578 ps, the bank's ports at 40% of the period), its
  sign-off configurations ``signoff/rdr_bank_1125.toml`` and
  ``signoff/rdr_1125.toml``, with the locked limits of the same names.
* Both levels are synthesized from release 1.2's sources (the copy under
  ``build/eco/src``, so code 12 is synthesized) and laid out anew by
  release 1.1's flow in ``build/1125`` (``flow/grade.mk``). No RTL change
  was made.
* The flow's dont-use list is set before the floorplan's and the detailed
  placement's repairs, which had put 980 cells of barred masters into
  release 1.1's bank. The size checks count such cells and fail on one
  (run record Dont-use cells).
* The top adds four delay cells ahead of position 0's tap, builds the
  ingress registers 30 ps ahead, asks 50 ps more hold at the verdict
  outputs, repairs the spine hops over 60% on the routed wires and trims the
  ingress paths' hold cells after routing (run record Release 1.3 layouts
  gives the cause and the runs of each).
* The top's routed netlist is proved equal to its RTL by the project's
  equivalence checker, as the bank's is.
* ``make signoff-bank-1125`` or ``make signoff-top-1125`` runs one level's
  sign-off, and ``make grade-TARGET`` any target of the flow in release
  1.3's build.

The spine hops and the ingress window of the grade move by 10 to 40 ps
between layouts that differ in one setting of the clock tree (run record
Release 1.3 layouts). The release layouts meet every hop and the window's
aim with little margin. The update hop to position 3 takes 63% of the
period against 65%, and release 1.4's window holds its aim only with the
repair of the ingress paths on the routed top (run record Release 1.4
layouts). The typical corner's views of the grade's top are written but not
read back, as in earlier releases.

Release 1.2
-----------

Release 1.2 gives reason code 12 (``ZERO_QUANTITY``) to an order whose
quantity is 0, where release 1.1 accepted it. The code is the last in the
bank's priority chain, so an order that fails any other check keeps that
check's code (Viseite-RDR interface specification, section Reason codes).
Latency, throughput, ports and the top's layout are unchanged. It is signed
off from commit 4083f68 (run record Release 1.2).

* The RTL, model, testbench and constraint changes are patches in ``eco/``
  that ``make eco-src`` applies to a copy under ``build/eco/src``. The
  repository's ``rtl/``, ``tb/``, ``model/`` and ``constraints/`` stay at
  their release 1.1 freeze.
* ``flow/eco/bank_eco.tcl`` adds 17 cells to the routed 1.1 bank, among them
  the scan check register ``check_zero_quantity`` in chain 2, and reroutes 55
  nets. No start cell moves, the clock tree keeps its cells and places, and
  the bank's LEF is unchanged (run record Release 1.2 ECO: zero quantity,
  picture ``doc/images/rdr_bank_eco.png``).
* The top's routed database is read again with the changed bank's views and
  is merged with its GDS. Its DEF and netlist are those of release 1.1.
* The testbench has the run ``zero_quantity`` at all eight banks and zero
  quantities in the workload (run record Release 1.2 model and bench for
  the zero quantity), and ``make test-eco-bench`` shows it failing on the
  frozen RTL. Its testbench alone runs with ``build/eco/src/tb/run.sh all``
  after ``make eco-src``.
* The top views' input setup guard is the Elmore delay of each clock port's
  net on the sign-off extraction of the view's corner, in place of a fixed
  figure (run record Views' setup guard from the port net).
* The integration notes give the spare cells that a derivative bank should
  carry for a metal-only ECO (run record Spare cells of the bank).
* ``make signoff-1.2`` builds both levels of release 1.1 from the RTL to
  GDS, the ECO on the bank, the top over it, both ECO sign-off runs and the
  own checks, and ``make handoff-1.2`` gives its views.

Release 1.1
-----------

Release 1.1 contains what release 1.0 did (the RTL of both levels, the
routed and signed-off layouts of the bank and of the top with the eight
banks merged into its GDS, the hand-off views of ``make handoff`` and the
documents under ``doc/``), built again with these changes. It is built and
signed off from commit f5bc53c, whose layouts are those of commit a66de54
(run record Release 1.1), and ``make signoff-1.1`` and ``make handoff-1.1``
build it alone.

* The top's clock runs on a trunk along the spine with a tap at each bank
  position, which opens the ingress window to +30.2/+21.4 ps against
  +13.8/+15.9 ps (run record Clock trunk of the top and the ingress window).
* Every spine hop is routed on its planned layers, a main layer and one for
  its turns, and the spine report fails a hop with less than two thirds of
  its wire there (run record Spine layers). The plan names both layers of
  each hop.
* The top's supply grid has M8 straps every 5.4 um and bank M7 straps every
  2.7 um, and meets its 1.5% share at a feed every 43.2 um along the M9
  straps, half the density that release 1.0 needed (run record Supply feed
  of the top).
* The top's views are written from the top's sign-off extraction, with a
  1.0 ps guard on the input setup tables, and the read-back holds them to
  the top's sign-off figures with the constraints' driver and load (run
  record Top views against sign-off).
* The plan's bank size is 18,300 cells and the total 162,400, from the
  measured counts.
* The committed sign-off excerpts are written by ``flow/excerpts.py``
  (``make excerpts``) with paths relative to the project.

Release 1.1's bank, which release 1.2 keeps, holds 980 cells whose masters
the layout flow's dont-use list names (``*xp*``, such as ``HB1xp67`` and
``XOR2xp5``), put in by the floorplan's and the detailed placement's
repairs, which ran without the list (run record Dont-use cells). Those
layouts stay as they were, so the size checks of releases 1.1 and 1.2
allow the 980. Sign-off does not judge the list, and the size checks do.
Releases 1.3 to 1.6 hold none.

Release 1.0 stays buildable from commit 5cfab3b (run record Release 1.0).

Known limits
------------

The limits below hold for release 1.6 and the releases before it.

* The SRAMs have a typical view only, which every corner uses with twice the
  derate (Viseite-RDR integration, section Known limits).
* The static drop assumes that the chip's grid joins every fourth M9 strap
  of each rail every 43.2 um along it (Viseite-RDR integration, section
  Power).
* A Liberty view carries no credit for the reference register's spread, so
  a chip timed with the top's views sees less output slack than the block's
  own sign-off, by up to 79.5 ps at the slow corner (Viseite-RDR
  integration, section Hand-off views).
* The sign-off DRC deck runs on a share of each die's windows, as the table
  of release 1.6 gives.
* One mutant that survives at each level, in every release from 1.1 on,
  inverts the clock of a phase-entry clock gate, which writes the entry
  half a cycle early inside the reserved slot, where no message reads the
  table. A checker bound into
  the clock gate cells catches it, but sign-off's design check does not
  allow a testbench to reach inside the design, so it is not part of the
  testbench (run record Clock gate check for the surviving mutant).
* 11 of the top's compare points in the sign-off rtl check (the symbol hash
  registers) rest on random cycles instead of a proof, at both grades,
  because synthesis builds the eleven hash rows as one shared XOR network
  (run record Top equivalence with the RTL). The project's equivalence
  checker proves the netlists equal to the RTL. The item stands in
  ``signoff/pending``, as do the 980 dont-use cells of release 1.1's
  bank.

Tests
-----

``bash tests/ci.sh`` runs, for each release, these steps. For release
1.1, the reference model's tests, ``signoff`` on release 1.1's bank for
the design, the testbench, coverage and the mutants and on release 1.1's
top for the lock and the design, the bank's flow through global placement
with its floorplan and scan checks, the equivalence of that netlist with
the RTL, the early sign-off of both levels, the bank's views, and the
floorplan check failing on a bank with a column turned the wrong way. For
release 1.2, the copy with its model tests, ``signoff`` on the changed bank
for the lock and the design, the patched testbench failing on the frozen
RTL, and the top views' setup guard on a small extraction, with its
derivation failing on bad ones. For releases 1.3 to 1.5, the lock check of
every configuration, release 1.4's top's design and bench checks at
0.889 ns, release 1.5's model tests and its bench failing on release 1.4's
RTL, release 1.4's bank through global placement with its spares and
checks, its equivalence proof and early sign-off, the spare-cell check on
that placement and failing on a copy with one spare input left floating,
the ECO stage's comparison of every instance failing on a copy of that
placement with one cell moved by a site, and the size check's dont-use
count failing on release 1.1's placed bank and finding none in the
grade's. For release 1.6, the third copy of the sources, ``signoff`` on
both new configurations for the design and the testbench (the bank's with
coverage and mutants), the SRAM wrapper tests and the phase-table test,
each with its failing case, the SRAM clock activity check failing on
release 1.5's bank, the new bank through global placement with its
equivalence proof and early sign-off, the APB reset test with its failing
case, and the top proof's gate merge on a good netlist and bad ones. For
release 1.7, the tall top's copy, its function, the bench from random and
all-ones starts with its failing case, the proof of its RTL against the
strip's, its synthesis, floorplan, floorplan check with two bad inputs and
early sign-off, and the power record script on three bad runs. For release
1.8, the fifth copy, ``signoff`` on the strip's configuration for the lock,
the design and the testbench, the directed APB test with the strict
core-reset window, its failing cases (``command_waiting`` without its reset
and held at 0), and the crossing with one synchronized bit late, which
passes on the fifth copy and fails on release 1.6's.
It also holds the supply sources of the sign-off configurations to the
grid settings and fails the check on bad lists.
