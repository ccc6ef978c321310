Viseite-RDR design review
=========================

The plan of Viseite-RDR was reviewed before design work by working concrete
cases through it, and it was changed as each row states. Rows DR-1 to DR-6
come from that review. Rows SR-1 to SR-3 are later cases, found by working
table updates through the plan, and they changed the architecture in the same
way. Sections cited are those of Viseite-RDR interface (the interface
specification) and of Viseite-RDR plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - An instrument replaced by a copy in a higher free way still matches in
       its lower way after the flip, so the old collar is used for the whole
       epoch, and a bucket with four live records has no free way at all.
     - high
     - A record live in the current version may be rewritten with its shadow
       live bit changed and nothing else, which retires the old copy at the
       flip. The first bucket limit was later replaced by SR-2 and SR-3.
     - testbench run flip (old copy in a lower way, and a replacement beside
       other live records) and the model's tests
   * - DR-2
     - A core reset alone after a flip set the core's version to 0 while an
       APB-side epoch register still read 1, so software staged records into
       the current version and the next flip left nothing live.
     - medium
     - The version register at ingress is the only epoch state, ``STATUS``
       reads it through a synchronizer, and a flip crosses as a command. A core
       reset sets version 0 and clears the tables, and an APB reset changes
       neither.
     - testbench runs core_reset and apb_reset
   * - DR-3
     - A synchronously reset ready register stayed high through the first edge
       after ``rst_n`` fell, so a header was taken and then lost without a
       verdict.
     - medium
     - ``hdr_ready`` is the ready register ANDed with the reset synchronizer's
       output, and ``apb_pready`` likewise with the APB reset.
     - testbench run core_reset (``rst_n`` asserted at several points of a
       cycle with ``hdr_valid`` high) and testbench run resets
   * - DR-4
     - Banks of 157 um at a pitch of 170 um left channels of 13 um, over the
       12 um limit, and the die length did not fit the bank row.
     - medium
     - Banks of 160 um at a pitch of 170 um with 10 um channels, a die of about
       702 um by 355 um and a 53 um phase-table slot in each bank (plan,
       section Floorplan).
     - floorplan check in CI
   * - DR-5
     - The response hop from position 3 with the OR as extra stages took
       571 ps on M6 and 624 ps on M4, and a single OR4 at the hub needed four
       response buses and 91% of the spine's M6 tracks.
     - medium
     - One response bus a leg, with an OR2 at each tap in place of a repeater,
       planned at about 55% on M6. A hop above 65% adds a mid-spine station to
       both response legs at every position, for a latency of 19.
     - spine report at placement, and flat timing across both levels
   * - DR-6
     - The 848 SRAM inputs need 63 ps of hold at the fast corner where a flop
       gives 29 ps to 37 ps, and the repair this takes put the bank at 20,800
       to 26,000 cells with no line for it in the estimate.
     - medium
     - The SRAM clock pins are scheduled about 40 ps ahead of the bank's
       registers, hold repair has its own line in the size estimate, and
       ``NUM_SEGMENTS`` is set from the first placed count.
     - bank sign-off run, hold at the fast corner, and the cell-count run
       record
   * - SR-1
     - After a record was replaced and the epoch flipped, the new copy was live
       in the current version only, and the one write allowed to it cleared its
       shadow bit, so it could not be carried into the following epoch and was
       lost at the next flip.
     - high
     - The rewrite of a current record may set or clear its shadow live bit
       (interface specification, section Software rules, rule 1).
     - testbench run flip and the model's tests
   * - SR-2
     - With at most three live records in a bucket, its one free way could
       stage one replacement, so an epoch that changed several records of one
       bucket could not be staged.
     - medium
     - Per-way indices give the records of a bucket different candidate slots
       in ways 1 to 3, with the capacity of rule 5 (interface specification,
       section Software rules).
     - testbench run flip and the model's tests
   * - SR-3
     - With all four ways at one fixed bucket, 2,048 symbols, a third of the
       stated capacity, already put more than three records into about 39
       buckets, so valid instruments had no place.
     - high
     - Each way is indexed by its own hash of the key, computed in the bank,
       so the ports are unchanged. The capacity is taken from the placement
       trials of the reference model (interface specification, sections Hashes
       and ways and Software rules).
     - placement trials record and testbench run reasons

Release 1.5 change plan
-----------------------

The change plan of release 1.5 (reason code 13 as a metal-only ECO on
release 1.4's bank, Viseite-RDR plan, section Release 1.5) was reviewed by
working cases through it against the interface specification, the
entitlement RTL, the integration notes and the sign-off configurations.
Rows R15-1 to R15-5 come from the review of the first plan, before any
script was written. Rows R15-6 to R15-9 come from a review of the detailed
plan (the ECO map, the used spares and the configurations), which was held
after the first version of the ECO stage had been scripted and run on a
development build, and not before it as the review of the first plan was.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R15-1
     - A ``[frozen]`` ``layers`` list holds each listed layer's wires net
       by net, and joining a compare register to a spare adds M2 and M3
       wire and a V1 via whose landing is on M1, so every routing layer of
       the bank would fail.
     - high
     - The bank's table keeps ``base_layers``, ``clock_tree``, ``ports``,
       ``pins``, ``pin_order`` and ``outline`` and no ``layers`` list, and a
       comparison of the two GDS files gives the changed mask layers.
     - frozen check of ``rdr_bank_metal``, and the mask-layer list of the
       release record
   * - R15-2
     - The build applies every ``eco/*.patch`` to the copy from which
       releases 1.3 and 1.4 are synthesized, so a code-13 patch there would
       lay out release 1.4 again with code 13 on all layers.
     - high
     - Release 1.5's patches stand in ``eco/metal``, go into a second copy
       (``make metal-src``) and are read through the release's own design
       files.
     - release 1.4's layouts rebuilt with the same bytes
   * - R15-3
     - ``flow/bank/spare_plan.tcl`` is hashed into release 1.4's floorplan
       stamp, so lowering its counts for the used spares would lay out
       release 1.4 again and lose the cells that the map names.
     - high
     - The used spares stand in ``flow/metal/spares_used.txt``, which only
       the ECO's spare-cell check reads, and no stamped script is changed.
     - the same rebuild, and the stamps unchanged
   * - R15-4
     - Only quantity bits 18 to 16 can decide code 13, because permission
       maxima have 19 bits, and quantities 65,535, 65,536 and 2^32-1 test
       bit 16 alone. Order types 0, 1, 2 and 15 pass a detect that ignores
       type bits 3 and 2.
     - medium
     - The testbench takes quantities 131,072, 262,144 and 524,287, order
       types 3, 5 and 9, and each of codes 2 to 11 ahead of 13, and three
       planted faults must fail it.
     - the planted faults of ``rdr_bank_metal`` failing the bench
   * - R15-5
     - A spare flop keeps its spare name, because a rename counts as a cell
       removed and one added, and the equivalence proof can not pair it
       with the RTL's register by name.
     - medium
     - The flop keeps its name and the RTL register's polarity, and the
       proof's copy of the netlist gives it the register's name.
     - the proof on the trial netlist (inconclusive without the pairing,
       equivalent with it), and the proof of the routed netlist
   * - R15-6
     - The release's testbench and model were release 1.2's, so a market
       order of 84,755 in the workload came back with code 13 where the
       bench expected an accept, and the ``market_order_size`` run named in
       the design files did not exist.
     - high
     - The model and testbench patches of ``eco/metal`` give code 13 after
       code 12, and the run ``market_order_size`` takes the directed cases.
     - sign-off's bench, coverage, mutant and fault checks of
       ``rdr_bank_metal``, and ``make test-metal-bench``
   * - R15-7
     - Nothing in the sign-off of ``rdr_metal`` holds the top to release
       1.4's routed top, whose ``[frozen]`` start is the floorplan, so a
       changed top netlist or placement would pass.
     - low
     - ``make signoff`` compares the top's final DEF and netlist with
       release 1.4's byte for byte ahead of the top's sign-off run.
     - ``make check-top-metal``
   * - R15-8
     - The trial netlist kept the spare flop's name, so its proof ended
       inconclusive with four compare points undecided.
     - low
     - The trial netlist takes the same pairing as the routed one.
     - ``make equivalence-trial-metal``
   * - R15-9
     - The plan gave the check register's true value to "the cluster's"
       inverter, where the map takes an inverter of e1, 14.5 um away, and
       the flop's chain net grows from 0.8 um to 14.3 um of wire.
     - low
     - The plan names the e1 inverter and why.
     - the ECO's timing at both corners and sign-off's hold on the chain

Release 1.6 change plan
-----------------------

The change plan of release 1.6 (power recovery with gated SRAM clocks and
stage registers gated on their valid) names five failing cases, R16-1 to
R16-5, ahead of the design work. Each is answered by the test or run in the
last column.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R16-1
     - A response register, ``select_match`` or a return station gated on
       its valid holds its last value while the valid is low, and the top's
       OR merges it into another bank's or position's response.
     - high
     - These registers load in every cycle as in release 1.5. The bank
       asserts that every response port is 0 while its valid is low
       (``instrument_response_zero``, ``permission_response_zero``).
     - the planted fault ``tests/cases/faults/response_gated.patch`` of
       ``rdr_bank_power``, which fails every run of the bench, and the
       assertions in every RTL run
   * - R16-2
     - A gate placed behind the tuned SRAM driver, or driving the 25 fF
       pin itself, misses the slew limit, and a gate added to a branch that
       the tree scheduled without it makes the SRAM clock late by the
       gate's delay.
     - high
     - Tree branch, gate, tuned driver, macro pin, in that order. The tree
       is built with the gate aside and four placeholders ahead of the pin,
       so the branch covers the gate's delay, and the gate is placed beside
       the driver.
     - the tree hook's SRAM clock lines, the bank's clock skew check
       (SRAM pins ahead of the mean) and clock slew check (60 ps at every
       pin, gates and SRAM pins included, at every corner and mode)
   * - R16-3
     - The top's ``power_mw`` may leave the banks out, so that the 217 mW
       goal would judge the top's own cells alone and the banks' power
       would go unbounded at the top.
     - medium
     - The top's own cells are bounded at 17 mW by a goal on
       ``power_mw - macro_power_mw``, and the top's report is read to
       confirm that ``macro_power_mw`` is the eight banks.
     - the goals of ``rdr_power`` and the release record
   * - R16-4
     - A gated SRAM wrapper loses a read after an idle stretch, a read
       right after another, a read of a word written at the edge before,
       or a lookup at or after the last clear edge.
     - high
     - Each case is tested on both wrappers and at the bank, with a monitor
       that ties every macro clock pulse to ``enable`` or ``scan_en``; the
       bank's assertions stay the check on the barred cases.
     - ``make test-sram-gate`` and ``make test-sram-gate-fails``, in CI
   * - R16-5
     - A gate that never closes, or an SRAM clock taken ahead of its gate,
       passes every functional check and saves nothing.
     - medium
     - A check of the final netlist's workload activity fails where an
       SRAM clock pin pulses more often than its ``ce_in`` is set.
     - ``make check-sram-activity`` on the bank's sign-off run, and
       ``make test-sram-activity-fails`` on release 1.5's bank, in CI

Release 1.7 change plan
-----------------------

The change plan of release 1.7 (the tall outline, Viseite-RDR plan,
section Tall outline) names three failing cases, R17-1 to R17-3, ahead of
the tall top's layout. Each is answered by the test or run in the last
column. The make targets there run in the tall build, through ``make
checks-tall-own``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R17-1
     - Fed at the trunk's entry, the hub's registers see ``clk`` about
       400 ps ahead of the stations and the bank registers, which arrive at
       about 600 ps at the slow corner. A response hop then has about
       489 ps of the 889 ps period, less setup and uncertainty, against a
       hop planned at 490 to 520 ps, and a request or update hop needs hold
       delay wherever its own delay is shorter than the 400 ps.
     - high
     - The hub is fed back from the north branch after the fork, through a
       return leg of the trunk's own cells and a trim of small buffers, and
       aimed at the stations' common arrival at every corner, with the
       ingress registers about 30 ps ahead.
     - ``clock-check-top`` and ``make clock-arrivals-tall``, whose table of
       the measured arrivals of the hub, the ingress registers, the
       stations and each bank's registers at both corners stands in the run
       record Release 1.7. The hub came within 16.3 ps of the stations'
       common arrival; its trim and the ingress lead are held to the
       ingress window (run record Release 1.7 layouts).
   * - R17-2
     - The five legs' trunks run about 180 um north-south in the hub
       column, where M6 and M4, the strip's main spine layers, run across,
       so each trunk must run on its hop's turn layer. On M7 alone their
       367 wires would take 88% of the 418 clear tracks of a 30.24 um
       column, beside the clock trunk.
     - medium
     - The request and response trunks run on M7 with jogs on M6 (223
       wires, 53% of the clear M7 tracks), the update trunk on M5 with
       turns on M4 (144 wires, 24% of the clear M5 tracks). These are the
       strip's planned pairs, so every hop keeps its routing range.
     - ``spine-check-top``, which fails a hop with less than two thirds of
       its routed wire on its two planned layers, at every position. Not
       met: the detailed router can't route the request and response
       spine hops held to M6-M7 beside the hub's cells, and opened for it
       14 of their 16 keep 44 to 69% of their wire there; the update
       and bank hops keep 98 to 100% (run record Release 1.7 layouts).
   * - R17-3
     - The strip's spare plan stands at fixed points from y = 341 um down
       to 121 um. In the 705 um tall hub column it leaves every cell north
       of about 360 um or south of about 100 um, the APB logic among them,
       beyond the 20 um reach, and clocks its ``pclk`` clusters about
       340 um from the APB logic.
     - medium
     - The grid is derived from the floorplan by query, two columns at the
       hub column's quarter points and 34 rows spread evenly at most 21 um
       apart, 68 clusters with the ``pclk`` band at the north end, and the
       reach of 20 um is judged over the whole hub column.
     - the spare-cell check of ``size-check-top``, passing on the tall top
       (farthest cell 17.92 um from a cluster on layout t13), and ``make
       test-spare-check-tall``, which fails it on a copy with the two
       clusters of one row moved 20.52 um north (423 cells beyond the
       reach)

Release 1.8 change plan
-----------------------

Release 1.8 mends a defect of the APB unit's crossing and lays out both
tops again. Its two failing cases are answered by the tests in the last
column.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R18-1
     - A core reset drops the acknowledge and core-ready at one ``clk``
       edge, and they pass separate synchronizers. Where the acknowledge
       is seen to fall a ``pclk`` edge first, the APB unit's wait ends on
       acknowledge low and core-ready high, and ``STATUS`` reads ``BUSY``
       0 with ``CORE_READY`` 0 through the reset and the clear.
     - high
     - One core register, the hold (the acknowledge or a core that is not
       ready), stays 1 through every core reset and clear and falls a
       ``clk`` edge after core-ready rises. The request falls once the
       acknowledge and the hold both read 1, and the wait ends on the hold
       with core-ready.
     - ``make test-apb-skew`` (each synchronized bit late by 0.3 to 10 ns,
       and several together up to their bounds and an extra edge, 1,936
       core resets, none failing) and ``make test-apb-skew-fails`` (release
       1.6's copy, 25 of 208 with core-ready late), and the
       strict core-reset window of ``make test-apb-reset`` with ``make
       test-apb-reset-waiting-held``, in CI
   * - R18-2
     - The constraints hold ``scan_en`` at 0 in func, so the flow's
       repairs don't see its tree, and on the routed wires of a new layout
       a leaf buffer gave 44 scan flops up to 362 ps of slew in shift,
       over their 320 ps.
     - medium
     - After the route repair, the tree's cells are sized up on the routed
       extraction to 290 ps, the fill is taken out and put back, and the
       touched nets are routed again.
     - sign-off's electrical check at both tops (run record Release 1.8)
