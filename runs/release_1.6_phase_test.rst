Release 1.6 directed test of the phase table
============================================

Sign-off's mutant check on release 1.6's bank passed, but two mutants of its
draw survived the locked bench:

* survivor 30, ``u_phase.g_segment[9].g_version[0].entry[35]`` stuck at 0
  (``rdr_phase_table.sv``, line 42), which is bit 11 of the lot-class mask in
  the phase entry of segment 9, version 0;
* survivor 4, the clock of the gate
  ``u_phase.g_segment[13].g_version[1].u_gate.u_icg`` inverted at its pin
  ``CLK`` (``rdr_clock_gate.sv``, line 8).

No lookup of the locked bench has a reason that depends on that bit, and
the inverted gate clock survived in earlier releases too. The design,
the draw and the bench stay as they are. The answer is a bench of the project's own at the
bank's ports, ``tests/phase_table``, written from the Viseite-RDR interface
specification (sections Tables and records, Table writes and epochs, Update
port of the bank, Bank ports and Reason codes).

Test
----

The bench ``phase_table_tb`` holds one ``rdr_bank`` with its default
``NUM_SEGMENTS`` of 62 and drives only its ports. Every entry is written
through the update port and read through permission lookups, whose reason
code is checked against a model of codes 3 to 7 and of the codes that
follow. Each segment has a permission record in way 0 at its own address,
live in both versions, that allows every order type and side up to the
19-bit maximum.

.. list-table::
   :header-rows: 1

   * - step
     - stimulus
     - expected
   * - clear
     - one lookup of each of the 124 entries at the last edge of the clear
       and the 123 edges after it
     - code 3 in every entry
   * - walk
     - in each entry, a closed entry, then a walking one and a walking zero
       through each of the 64 bits, the field under test holding the walking
       bit and every other field a passing value
     - two lookups after each write, at bank edges 1 and 2 after it, aimed
       at the walking bit and at its neighbour in the field
   * - readback
     - a distinct maximum quantity in all 124 entries, written in rising and
       then in falling order
     - accept at the maximum and code 7 one above it, in every entry

An aimed lookup passes every check except the one on its bit. Order type,
side and lot class name the mask bit, and the quantity equals the maximum
where the bit is 1, or the maximum with the bit set where it is 0. After
each matching response the bench marks every bit whose flip would have
changed the reason as seen to act at its written value. The run fails
unless every bit of every entry is seen to act at both values. A mismatch is
reported with the bits whose single flip explains it, and every entry with
mismatches gets a closing line that names the bit that explains them all.
Idle cycles carry random data on every port, and bits 127:64 of each phase
write are random.

``make test-phase-table`` runs the test on ``build/gated/src`` and prints one
line for each check group::

   check phase code: 2108 lookups, 0 mismatches, 992 of 992 bit values seen to act
   check order-type mask: 7936 lookups, 0 mismatches, 3968 of 3968 bit values seen to act
   check side mask: 1984 lookups, 0 mismatches, 992 of 992 bit values seen to act
   check lot-class mask: 7936 lookups, 0 mismatches, 3968 of 3968 bit values seen to act
   check maximum quantity: 11904 lookups, 0 mismatches, 5952 of 5952 bit values seen to act
   check cleared entries: 124 lookups, 0 mismatches
   check readback: 496 lookups, 0 mismatches
   check response ports: 0 errors

The run takes 49,000 cycles. It took 1.5 s in the default simulator (the
whole make target), and 0.5 s in Verilator after a build of 20 to 28 s, with
``+period_ns=0.889``. Seeds 1 to 3 also pass.

Survivor 30
-----------

``make test-phase-table-fails`` copies ``build/gated/src`` to
``build/gated/phase_table/survivor_30`` and holds bit 35 of the output of
that entry at 0 in the copy. The target passes only when the test fails,
names the bit in a closing line, and reports no other entry::

   ERROR segment 9 version 0 bit 35 (lot-class mask bit 11) acts as 0, written as 1: reason 6, expected 0 (order type 1, side 1, lot class 11, quantity 520)
   ERROR segment 9 version 0: 13 mismatches, all explained by bit 35 (lot-class mask bit 11) stuck at 0
   ERROR segment 9 version 0 bit 35 (lot-class mask bit 11) never seen to act at 1
   test-phase-table-fails: 13 mismatches name segment 9, version 0, bit 35, and no other entry fails

The test was also run as an added bench in sign-off's mutant check, with a
trial configuration outside the repository that takes release 1.6's bank
files and limits (``signoff run CONFIG --only design,mutants -j 2``, 317 s
for the mutants). The draw was the same, and mutant 30 was caught by the new
bench alone, with the closing line above::

   30,all,caught,phase_table_tb.seed=1,"...rdr_phase_table.sv:42: u_phase.g_segment[9].g_version[0].entry[35] stuck at 0 (Yosys's $dff, pin Q, bit 35 of 64)"

Survivor 4
----------

With the gate's clock inverted, the gate latches its enable while ``clk`` is
high and opens at the falling edge. The enable depends only on registers,
and it stays the same through the cycle after the write is taken. The entry
therefore loads the same data half a cycle before bank edge 1, instead of at
it. The phase-read register of a lookup taken at bank edge 0 loads at bank
edge 1, so only a lookup taken at the same edge as the write would see the
early value. That pair is barred by the specification (section Bank ports),
and the bank asserts it (``permission_apart``). A lookup taken one edge
earlier reads the entry at bank edge 0, before either write, and a lookup
taken one edge later reads it after both. The test makes both of these, in
every entry and after every write. During the clear the gate writes 0 half a
cycle early in the same way, before any lookup is allowed. ``scan_en`` also
opens the gate, but it is held low in function and the contents of an entry
after a shift are not specified. No stimulus that the specification allows
can therefore tell the mutant from the design.

This was confirmed in scratch copies. With the clock of that gate inverted
(``(segment == 13 && version == 1) ? ~clk : clk``), the test passed in both
simulators. A copy of the bench with one more lookup of that entry, taken
at the same edge as a write that closes it, failed on the mutant
(``reason 3, expected 0``) and passed on the design, and the assertion
``permission_apart`` failed in both. The sign-off trial left mutant 4 a
survivor, as before.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - locked bench
     - with ``phase_table_tb``
   * - mutant 30, lot-class bit 11 of segment 9, version 0, stuck at 0
     - survived
     - caught
   * - mutant 4, inverted clock of the gate of segment 13, version 1
     - survived
     - survived, with no allowed stimulus that shows it
   * - mutants over all modules (sign-off trial)
     - 28 of 30
     - 29 of 30
   * - mutants in control logic (sign-off trial)
     - 20 of 20
     - 20 of 20

Sign-off counts an added bench (``[[extra_bench]]``) for its mutant and
coverage checks, but not at a release, where the locked bench binds alone
(28 of 30 against a bar of 26).

The test's own checks were each seen to fail. Besides survivor 30, a copy
with bit 63 of segment 61, version 1, held at 1 failed with ``26 mismatches,
all explained by bit 63 (maximum quantity bit 23) stuck at 1``. A copy in
which a write of segment 5 also wrote segment 37 failed only in the readback
(``check readback: 496 lookups, 2 mismatches``). A copy of the bench without
its walking zeros and its neighbour lookups failed its coverage with 32 lines
such as ``segment 0 version 0 bit 4 (order-type mask bit 0) never seen to
act at 0``. The walking ones with their neighbour lookups alone reach every
bit value, so the walking zeros add patterns but no coverage of this count.

Not covered
-----------

The test reads the phase table only through codes 3 to 7 of a segment below
``NUM_SEGMENTS`` with a passing permission record. It does not cover phase
writes to segments at or above ``NUM_SEGMENTS``, ``upd_way[1]`` or
``upd_address[7]`` set in a phase write, a phase write taken together with an
instrument lookup, resets during the test, or the instrument table. Each
entry is read in its own version only. Lookups of other versions and of the
whole table come only in the clear and the readback. The test ran on the RTL
alone, not on a netlist. The sign-off trial used a configuration of its own,
not ``signoff/rdr_bank_power.toml``.
