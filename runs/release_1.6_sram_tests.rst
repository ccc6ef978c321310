Release 1.6 tests of the gated SRAM clocks
==========================================

In release 1.6 each SRAM wrapper (``rdr_sram_256x128``, ``rdr_sram_256x64``)
clocks its macro through its own clock gate, which is opened by the access
enable and by ``scan_en``. The tests in ``tests/sram_gate/`` were written
from the ports of the wrappers and the bank, the macro model in
``tb/models/``, the plan (Viseite-RDR plan, sections Levels and units and
Clocks, resets and modes) and the bank's clear rules (Viseite-RDR interface
specification, section Bank ports). Of the wrapper RTL only the ports and the
macro's instance name ``u_macro`` were used. The interface specification has
no section on the wrappers, so the tests hold them to this behaviour: an edge
with ``enable`` high is an access, a read gives the stored word after that
edge, a write at edge n is read back at edge n+1, and ``u_macro.clk`` rises
exactly once in each cycle that starts with ``enable`` or ``scan_en`` high
and never in any other.

Tests
-----

A monitor is bound into both wrapper modules. At every rising edge of
``clk`` it samples ``enable`` and ``scan_en``, it counts the rises of
``u_macro.clk`` up to the falling edge, and it reports every cycle with a
pulse that should not be there, a missing pulse or two pulses. Cycles in
which ``enable`` is unknown (before the bank's reset) are not judged.

.. list-table::
   :header-rows: 1

   * - test
     - what it does
   * - ``idle_read``
     - four writes, 200 cycles with ``enable`` low and the other inputs
       random, then one read
   * - ``back_to_back_reads``
     - eight reads of different addresses on consecutive edges
   * - ``write_then_read``
     - two writes of one address at edges n-1 and n, and a read at edge n+1,
       for eight random addresses
   * - ``shift_clocks``
     - 44 cycles with ``scan_en`` high, two reads among them, then a read
       after shift of a word written before it
   * - ``lookup_at_last_clear_edge``
     - at the bank, an instrument and a permission lookup taken at the 256th
       clear edge, an instrument write at the next edge and a lookup of it at
       the edge after
   * - ``lookup_after_last_clear_edge``
     - after a second reset, an instrument write at the 256th clear edge and
       both lookups at the next edge, then a lookup of the first case's record,
       which the clear must have removed
   * - ``lookup_before_last_clear_edge``
     - an instrument lookup at the 255th clear edge, which the specification
       bars: the run must fail on ``idle_while_clearing``
   * - ``top_workload``, ``top_resets``
     - the release bench's ``workload`` and ``resets`` runs at 0.889 ns, with
       the monitor in all 64 wrappers

The wrapper tests drive both widths from one stimulus. The specification
allows a lookup or write at the last clear edge and at every later one, so
both bank cases are allowed and only the edge before the last is barred.
Every bank response is checked at bank edge 3, and every response port must
be 0 in the other cycles.

Results
-------

``make test-sram-gate`` (build folder ``build/gated/sram_gate``) gave::

   PASS idle_read: 207 edges, 5 with enable or scan_en, macro clock pulses 5 (256x128) 5 (256x64), 0 errors
   PASS back_to_back_reads: 19 edges, 16 with enable or scan_en, macro clock pulses 16 (256x128) 16 (256x64), 0 errors
   PASS write_then_read: 61 edges, 24 with enable or scan_en, macro clock pulses 24 (256x128) 24 (256x64), 0 errors
   PASS shift_clocks: 48 edges, 45 with enable or scan_en, macro clock pulses 45 (256x128) 45 (256x64), 0 errors
   PASS lookup_at_last_clear_edge: 2 instrument and 2 permission responses, macro clock pulses 2121 on 2121 enabled edges of the eight SRAMs, 0 errors
   PASS lookup_after_last_clear_edge: 2 instrument and 2 permission responses, macro clock pulses 2105 on 2105 enabled edges of the eight SRAMs, 0 errors
   PASS lookup_before_last_clear_edge: barred, idle_while_clearing fired
   PASS top_workload: BENCH PASS, 1044416 edges, 130552 with enable or scan_en, 130552 macro clock pulses, 0 errors
   PASS top_resets: BENCH PASS, 1479936 edges, 553191 with enable or scan_en, 553191 macro clock pulses, 0 errors

In ``workload`` the SRAM clocks run in 12.5% of the SRAM edges, the clear
after reset included. The wrapper and bank benches also pass in Verilator
(``tests/sram_gate/run.sh --simulator verilator``), where the barred case
stops on the same assertion.

The bank's enables are high during its reset, since the clear counter is
held at its first address, so every SRAM is clocked in each reset cycle (56
of the pulses of the first case are seven reset cycles of eight SRAMs).
The specification leaves the tables free during reset, so this is not an
error, but the clocks of a long reset are not saved.

Planted wrapper faults
----------------------

``make test-sram-gate-fails`` applies each patch of ``tests/cases/sram_gate/``
to a copy of ``build/gated/src`` under ``build/gated/sram_gate_faults`` and
passes only when the tests fail there, the named test among them, with the
monitor's message. It passed::

   CAUGHT clock_ungated: idle_read failed with "macro clock pulsed with enable and scan_en low"
   CAUGHT enable_late: idle_read failed with "enable or scan_en high without a macro clock pulse"
   CAUGHT scan_en_ignored: shift_clocks failed with "enable or scan_en high without a macro clock pulse"

.. list-table::
   :header-rows: 1

   * - wrapper
     - wrapper tests
     - bank cases
     - top runs
     - release bench alone (13 runs)
   * - as patched (``build/gated/src``)
     - 4 pass
     - 3 pass
     - 2 pass
     - 13 pass
   * - macro clocked ahead of the gate (``clock_ungated``)
     - 4 fail
     - 2 fail
     - 2 fail
     - 13 pass
   * - gate enable one cycle late (``enable_late``)
     - 4 fail
     - 2 fail
     - 2 fail
     - 13 fail
   * - test enable tied low (``scan_en_ignored``)
     - ``shift_clocks`` fails
     - 3 pass
     - 2 pass
     - 13 pass

The last column is the release bench on each copy, without the monitor
(``RDR_BENCH_BUILD=build/gated/sram_gate_faults/NAME/bench
build/gated/sram_gate_faults/NAME/src/tb/run.sh --period 0.889 all``). Two of
the three faults change no verdict, so only the monitor finds them. The
barred case passes in every copy, because it judges only the assertion.

Response fault for the bank's sign-off
--------------------------------------

``tests/cases/faults/response_gated.patch`` puts the bank's instrument
response fields (``response_hit``, ``response_index`` and the others in
``rdr_bank_inst``) behind a clock gate enabled by the select stage's valid,
so that they keep the last response while ``inst_rsp_valid`` is low. The
release bench was run at 0.889 ns on copies of ``build/gated/src`` with and
without the patch, under ``build/gated/response_gated``, as
``RDR_BENCH_BUILD=build/gated/response_gated/LOGS build/gated/response_gated/COPY/tb/run.sh --period 0.889 all``
from the worktree root, with and without ``--simulator verilator``.

.. list-table::
   :header-rows: 1

   * - copy
     - default simulator
     - Verilator
   * - without the patch
     - 13 pass
     - 13 pass
   * - with the patch
     - 13 fail, each stopped after 30 errors
     - 13 fail, each stopped by ``instrument_response_zero``
   * - with the patch and without the two response assertions
     -
     - 13 fail, each stopped after 30 errors

In the default simulator the gated fields stay unknown until a bank's first
response, and since the top ORs all banks' ports, most verdicts come out
unknown. ``instrument_response_zero`` failed 2,437 to 152,136 times a run and
``permission_response_zero`` never, because the permission fields are not
touched. In Verilator the fields start at 0 and hold real stale records. With
the assertions taken out of the copy, every run failed on the bench's own
checks, for example::

   error: verdict mismatch for symbol e38ee1cdc95c9cd6 firm 0635 type 1 side 1 quantity 11095 tag 00000510 (version 0, accepted at edge 1693)
     got      tag 00000510 accept 0 reason 8 index 9544 collar af12..9384 session 249
     expected tag 00000510 accept 0 reason 1 index 0000 collar 0000..0000 session 249 (1520.635 ns, clk edge 1711)

The errors were verdict mismatches in every run, and in ``workload``,
``writes``, ``flip``, ``core_reset``, ``apb_reset``, ``resets`` and ``apb``
also verdicts that matched neither side of a write or a flip. The bank clear
cases of ``tests/sram_gate`` fail on the patched copy as well, with 529
cycles of ``instrument response not zero while its valid is low``.

Not tested
----------

In the release run sign-off's faults check of ``rdr_bank_power`` caught the
response fault in the workload run by the assertion
``instrument_response_zero`` (run record Release 1.6). The tests run in zero-delay RTL simulation, so glitches and the gate's
enable-to-clock timing are not seen, and no netlist was simulated. The
monitor is not bound into the phase table's gates or the stage gates of the
bank and spine. CI runs ``make test-sram-gate`` and ``make
test-sram-gate-fails``. Read data after
an edge with ``enable`` low is left unchecked, because nothing specifies it.
