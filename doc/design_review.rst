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
