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
   check other-table writes: 248 writes, 620 lookups, 0 mismatches, 124 of 124 entries with a lookup that the writes would change
   check response ports: 0 errors

The run takes 49,900 cycles. It took 0.9 to 1.3 s in the default simulator (the
whole make target), and 0.6 s in Verilator after a build of 44 s on one
thread, with ``+period_ns=0.889``. Seeds 1 to 3 also pass.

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

Survivor 112
------------

Sign-off's mutant check of release 1.6's top left survivor 112, in which
``write_valid`` is held at 1 in the enable of the entry of segment 5,
version 1, of the bank at position 2 (``u_bank_s2.u_phase``,
``rdr_phase_table.sv``, line 33). That entry then loads ``write_data[63:0]``
at every edge at which the update stage holds address bits 6:0 of 5 and way
bit 0 of 1, whatever the table. The stage holds its fields between writes,
so after a phase write to the entry the mutant only loads the same record
again. An instrument or permission write to address 5 or 133 with way 1 or 3,
however, replaces the entry with bits 63:0 of its record. The locked bench
and the groups above make no such write to that entry.

The test therefore ends with a group of other-table writes. Each of the 124
entries gets a phase write with a nonzero phase code, every mask bit set and
a maximum quantity of 3000 plus twice its slot. An instrument write and then
a permission write follow, at the entry's segment in address bits 6:0 and its
version in way bit 0.

.. list-table::
   :header-rows: 1

   * - write
     - address bit 7 and way bit 1
     - bits 63:0 of the record, read as a phase entry
   * - instrument
     - (0, 0), (1, 0), (0, 1) and (1, 1) for segments 0 to 3 modulo 4
     - the maximum lowered by 1
   * - permission
     - (0, 1) for segments 0 and 1 modulo 4, then (1, 0) and (1, 1)
     - phase code 0, from a firm of ``0x3c50`` that no lookup names

The permission write never uses way 0 at the segment's own address, because
that way holds the record of the test's lookups. After each write come
lookups at the maximum and one above it, and one more lookup is taken at the
edge of the instrument write, which the specification allows. Every one of
them must give the codes of the phase write. The group fails unless every
entry gets at least one lookup whose code the written record would change.
A copy of the bench whose records equal the phase entry failed that check
(``0 of 124 entries``).

``make test-phase-table-fails`` now also runs ``test-phase-table-fails-112``.
It copies ``build/gated/src`` to ``build/gated/phase_table/survivor_112``,
lets the enable of that entry ignore ``write_valid``, and passes only when the
test fails, the other-table writes have mismatches, the entry is named as
written by them, and no other entry fails::

   check other-table writes: 248 writes, 620 lookups, 3 mismatches, 124 of 124 entries with a lookup that the writes would change
   ERROR segment 5 version 1 after the instrument write to address 133 way 1: reason 7, expected 0 (order type 14, side 2, lot class 13, quantity 3022), as if the entry held the write's bits 63:0
   ERROR segment 5 version 1 after the permission write to address 5 way 3: reason 3, expected 0 (order type 14, side 2, lot class 13, quantity 3022), as if the entry held the write's bits 63:0
   ERROR segment 5 version 1 written by instrument or permission writes: 3 lookups read their bits 63:0
   test-phase-table-fails-112: 3 lookups after other-table writes name segment 5, version 1, and no other entry fails

Both planted cases take 1.8 to 2.0 s together. In the default simulator the planted
copy also fails one lookup of the clear (``reason 8, expected 3``), because
the held address is unknown in four states until the first write, so the
entry becomes unknown. Verilator, which sign-off uses, has two states, so
the address starts at a defined value. There the bench without the
other-table writes passed on the planted
copy, as in sign-off, and the extended bench failed in that group alone
with the same three mismatches.

The extended test also runs as the bank's added bench. ``signoff run
signoff/rdr_bank_power.toml --only design,mutants -j 2`` passed both groups
(374 s for the mutants). The bank's draw was the same as before, with 29 of
30 caught over all modules and 20 of 20 in control logic, mutant 30 caught by
``phase_table_tb.seed=1`` and mutant 4 a survivor.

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
   * - top mutant 112, ``write_valid`` at 1 in the enable of segment 5,
       version 1 (planted in a copy)
     - survived (passed in Verilator)
     - caught by the other-table writes in both simulators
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
instrument lookup, resets during the test, or the instrument table. The
other-table writes reach each entry from one address and way of each table,
and only after a phase write to that same entry. Each
entry is read in its own version only. Lookups of other versions and of the
whole table come only in the clear and the readback. The test ran on the RTL
alone, not on a netlist. The sign-off trial used a configuration of its own,
not ``signoff/rdr_bank_power.toml``.

Survivor 112 belongs to the top's draw (``signoff/rdr_power.toml``), whose
benches are those of ``rdr``. The phase-table test is a bench of
``rdr_bank`` and counts only in the bank's draw, so sign-off at the top will
still list the mutant as a survivor. The top's mutant check was not run
again.
