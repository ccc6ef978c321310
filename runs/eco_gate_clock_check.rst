Clock gate check for the surviving mutant
=========================================

At both levels one mutant of sign-off's draw survives the release 1.2
bench. It inverts the clock pin of one phase-entry clock gate (bank: mutant
4, ``u_phase.g_segment[13].g_version[1].u_gate.u_icg``; top: mutant 22, the
same gate at ``g_segment[11]`` of ``u_bank_n2``). The gate then opens on the
falling edge of ``clk``, and the entry is written half a cycle early. That
half cycle lies in the reserved slot, in which no message reads the phase
table, so every verdict is unchanged.

Cause
-----

No test at the ports can catch the mutant within the interface
specification. The only read that sees the early value is the one of the
reserved slot itself, and ``scan_en``, which also opens every gate, is
static and held low in function. A check inside the design is needed.

Sign-off's mutant run flattens the mutated bank into one module and renames
its registers, so the phase entries have no name there. The clock gate cells
keep theirs, and the bench can bind a checker into the cell
``ICGx1_ASAP7_75t_R``. The checker fails when a gated clock rises in a time
step in which neither ``clk`` nor ``pclk`` rose. The clock generators record
each rise time before they raise the clock, so a gate that follows either
clock always finds its rise time set and no race is left.

Two earlier forms of the checker were dropped because they slowed the
Verilator runs: one that judged each rise when the gated clock fell (``phase``
9.0 s against 5.5 s) and one that sampled every gate in the middle of each low
phase of both clocks (``phase`` 12.5 s against 5.6 s). The form above ran
``phase`` in 5.25 s against 5.38 s without the check.

Results
-------

The patched bench passes every run in both simulators, with ``FIGURE
verdicts_per_us 1029.5`` and ``FIGURE latency_cycles 17`` as before. Each run
prints a line of the following kind::

   clock gates: 998 checked, 4762 gated edges, 0 off the clock edges

In a copy of the patched RTL, the clock of the gate of segment 13, version 1
was inverted by hand in every bank
(``(segment == 13 && version == 1) ? ~clk : clk``). The run ``phase`` then
fails in the default simulator, and all twelve runs fail in Verilator,
already at the clear after the first reset::

   error: rdr_tb.dut.u_bank_n0.u_phase.g_segment[13].g_version[1].u_gate.u_icg.u_clock_check: gated clock rose at 138.327 ns, on no rising edge of clk or pclk
   clock gates: 998 checked, 4754 gated edges, 24 off the clock edges
   BENCH FAIL phase: 1 errors

Sign-off's mutant runs (``signoff run signoff/rdr_bank_eco.toml --only
mutants -j 8`` and the same with ``signoff/rdr_eco.toml``) caught the bank's
mutant 4 and the top's mutant 22 by the same message, each in the run
``test=apb``::

   error: rdr_tb.dut.u_bank_n2.u_phase.g_segment[11].g_version[1].u_gate.u_icg.u_clock_check: gated clock rose at 136.445 ns, on no rising edge of clk or pclk

The twelve Verilator runs took 24.8 s with the check and 23.6 s without it,
one after the other on the same loaded machine.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2 bench
     - with the clock gate check
   * - bank mutants, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - top mutants, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - bank, ``--only lock,design,bench,coverage,mutants``
     - 5 of 5 pass
     - ``design`` fails, the other 4 pass
   * - top, ``--only lock,design,bench,coverage,mutants``
     - 5 of 5 pass
     - ``design`` fails, the other 4 pass

Open points
-----------

Sign-off's ``design`` check bars a bench from reaching inside the design,
and it counts the ``bind`` as such a place::

   fail bench/inside: 1 places where the bench reaches inside the design: .../tb/rdr_tb.sv:140 bind ICGx1_ASAP7_75t_R

The check therefore stays out of ``eco/tb.patch``, and the survivor stays at
both levels. It is caught only by breaking a rule of sign-off, which is not
the project's to waive. The gate-level runs (``gatesim``) were not made with
the checker, so it was not tried on a netlist. A gate of ``clk`` that
rose in the same time step as ``pclk`` would not be flagged, which the
0.337 ns offset of ``pclk`` makes rare.
