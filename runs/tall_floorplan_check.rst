Floorplan check of the tall top
===============================

The tall top had no check of its own on its floorplan. Its bank placement
script stops on a channel over 12 um or a spine off its plan, and its
channel check reads the final DEF outside CI, but nothing in CI read the
floorplan back. The bank's floorplan check
(``flow/check_floorplan.tcl``) knows one row of SRAM columns, not four rows
of banks. ``flow/tall/check_floorplan.tcl`` now reads the tall top's
floorplan DEF and holds it to the outline, rows, channels, macros, pins,
layers and chains below. ``make ci-tall`` builds the tall top's synthesis
and floorplan over release 1.6's bank, writes the floorplan as
``build/tall/top/floorplan.def`` and runs the check. CI then runs the early
sign-off on that DEF and ``make test-check-floorplan-tall``.

Every run was made from commit 67b10de with the files of this change, over
release 1.6's bank views in ``build/gated/bank/views``. No layout stage past
the floorplan was run.

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - outline
     - height over width 1.8 to 2.2
   * - rows
     - Rows are found from the banks' y. From north to south they hold
       u_bank_n0 and u_bank_n1 in R0, u_bank_s0 and u_bank_s1 in MX,
       u_bank_n2 and u_bank_n3 in R0, and u_bank_s2 and u_bank_s3 in MX, in
       that order from the west, with each bank's pins toward its spine.
   * - columns
     - positions 0 and 2 at one x, west of positions 1 and 3 at one x
   * - channels
     - 0 to 12 um between the columns in each row and between rows A-south
       and B-north
   * - macros
     - inside the core, no bank on another or on a placed cell, x on the M5
       pitch from the origin as the placement script puts them, FIXED
   * - pins
     - ``hdr_*``, ``verdict_*``, ``clk`` and ``rst_n`` are on the west edge
       on M4, between the two spines' centre lines. ``pclk``, ``presetn``,
       ``apb_*`` and ``scan_*`` are on the north edge on M5, west of every
       bank.
   * - layers
     - the flow's ``MAX_ROUTING_LAYER`` is M7, no signal pin above M7, no
       supply wire above M9
   * - chains
     - There are 33 ``scan_in`` and 33 ``scan_out`` ports. Chain 4b + k
       enters and leaves bank b (u_bank_n0 to u_bank_s3 in the RTL's order)
       at its port k through the port buffers alone, as release 1.6's RTL
       connects them. Chain 32, the top's own, touches no bank.

The read-back found one surprise. The DEF reader gives a FIXED component the
status FIRM, so the check takes either as fixed.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - folder
     - time
   * - first floorplan
     - ``make tall-floorplan-top``
     - ``build/tall/top``
     - 38 s
   * - the CI steps from an empty ``build/tall``
     - ``tests/ci.sh``'s steps tall-src, flow-tall, early-tall and
       floorplan-check-tall-fails, run alone
     - ``build/tall``, ``build/signoff/rdr_tall.early``, ``build/ci``
     - 0, 35, 28 and 1 s (0, 43, 30 and 0 s on a first try)
   * - early sign-off
     - ``signoff run signoff/rdr_tall.toml --early
       build/tall/top/floorplan.def --out build/signoff_early_tall -j 4``
     - ``build/signoff_early_tall``
     - 35 s
   * - one bad input for each item
     - a scratch script over copies of the floorplan DEF
     - ``build/fp_items``
     - under 1 s each

The check on the tall floorplan::

   outline 361.00 x 709.56 um, aspect 1.966
   row A-north at y 548.10 um: u_bank_n0 R0, u_bank_n1 R0
   row A-south at y 358.56 um: u_bank_s0 MX, u_bank_s1 MX
   row B-north at y 191.70 um: u_bank_n2 R0, u_bank_n3 R0
   row B-south at y 2.16 um: u_bank_s2 MX, u_bank_s3 MX
   channel u_bank_n0 to u_bank_n1: 10.00 um
   channel A-south to B-north: 7.56 um
   spine A-north to A-south: 30.24 um at y 532.98 um
   spine B-north to B-south: 30.24 um at y 176.58 um
   pins north: 150, from 0.50 to 29.54 um
   pins west: 261, from 304.86 to 436.38 um
   layers: signals up to M7, supply up to M9
   chain 0: u_bank_n0/scan_in[0] to u_bank_n0/scan_out[0]
   chain 32: the top's own
   check_floorplan: 0 failures

The early sign-off run::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    2 of 2 items passed, 4 s
   PASS  constrained  19 of 19 items passed, 34 s
   PASS  sdc          21 of 21 items passed, 35 s
   PASS  exceptions   3 of 3 items passed, 35 s
   SIGNOFF PARTIAL rdr_tall (not signed off): 5 passed; not run: design, ...

It notes that 3,781 scan pins have no driver yet, which an early run allows
before the chains are stitched, and that ``presetn`` and ``rst_n`` are timed
by their ``set_max_delay`` alone.

Bad inputs
----------

The two cases of ``make test-check-floorplan-tall`` are made by
``tests/cases/floorplan_tall_bad.tcl``. Column 0 is moved west by 63 M5
pitches (3.024 um) rather than column 1 east, because column 1 ends within
one pitch of the core's east edge and would leave the core. Each further
item was seen failing once on a copy of the DEF or with a changed setting.
Those copies are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - input
     - lines of the check
   * - column 0 moved west, in CI
     - ``channel u_bank_n0 to u_bank_n1 of 13.02 um, expected 0 to 12 um``
       and the same for the other three rows, ``597 placed cells lie on
       u_bank_n0`` and the like for the three other moved banks, and seven
       north pins not west of the banks
   * - u_bank_s2 turned R0, in CI
     - ``u_bank_s2 in row B-south is R0, expected MX`` and ``u_bank_s2 in
       row B-south has its pins to the south, expected north toward its
       spine``
   * - row A-south 5.44 um north
     - ``channel A-south to B-north of 13.00 um``, and row cells of spine A
       under u_bank_s0 and u_bank_s1
   * - aspect bar at 2.0 to 2.2
     - ``aspect 1.966 outside 2.0 to 2.2``
   * - hdr_valid on M3, hdr_ready at y 600 um
     - ``port hdr_valid is on M3, not M4``, ``port hdr_ready at y 599.988
       um is not between the spines``
   * - hdr_valid on the north edge
     - ``port hdr_valid is not on the west edge``
   * - u_bank_n1 half a pitch west
     - ``u_bank_n1 at x 200.568 um is off the M5 grid of 0.048 um``
   * - u_bank_n1 one pitch east
     - ``u_bank_n1 is not inside the core``
   * - u_bank_n3 PLACED
     - ``u_bank_n3 is PLACED, not FIXED``
   * - u_bank_s3 100 um north
     - ``u_bank_n3 overlaps u_bank_s3``, ``5 bank rows, expected 4``
   * - ``MAX_ROUTING_LAYER`` of M8
     - ``the flow routes up to M8, expected M7``
   * - hdr_ready on M8
     - ``port hdr_ready has a pin on M8``
   * - scan inputs 0 and 1 of u_bank_n0 swapped
     - ``scan_in[0] drives u_bank_n0/scan_in[1], expected
       u_bank_n0/scan_in[0]`` and the reverse
   * - 34 chains planned
     - ``33 scan_in ports, expected 34``
   * - a setting left empty
     - the script stops with an error and exits 1

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - tall floorplan checked in CI
     - no
     - 0 failures
   * - early sign-off of the tall top in CI
     - no
     - SIGNOFF PARTIAL, 5 of 5 groups passed
   * - bad floorplans that CI sees fail
     - none
     - 2
   * - time of the new CI steps
     - none
     - 64 s (73 s on a first try)

Not checked
-----------

- The whole test command was not run, because its other steps take more
  threads than this run had. It took 696 s before these steps (an earlier
  figure, not measured again here), so with them it should take about 760
  to 770 s, within the 20 minutes.
- The supply layer item was not seen failing: no copy with a supply wire
  above M9 was made, as the kit has no routing layer above M9.
- The order of the pins along each edge is not checked here. The tall
  top's sign-off configuration holds it to release 1.6's routed top
  (``[frozen]`` with ``pin_order``), which only the whole run judges.
- The hub's place on the west edge is taken as the band between the two
  spines' centre lines. The ``hub`` region runs the full height, so it gives
  no tighter bound.
- The chains are checked as the floorplan has them, before stitching. The
  stitched chains of the tall top are left to the scan shift check on the
  final layout.
- ``make ci-tall`` needs release 1.6's bank views in ``build/gated``, which
  CI does not build. Without them it stops and says so.
- ``flow/tall/check_floorplan.tcl`` falls under the tall flow's list of
  scripts (``TALL_SCRIPTS``, every ``flow/tall/*.tcl``), which the floorplan
  stamp of the tall top holds, so a change to the check redoes the tall
  layout from its floorplan. The release 1.6 targets are not affected:
  ``make -n`` of gated-final-top, bank-gated, top-gated, signoff-gated,
  handoff-gated, ci-bank-gated, equivalence-bank-gated-ci, ci-bank,
  test-check-floorplan and signoff-1.1 to signoff-1.5 prints the same
  commands with and without this change.
