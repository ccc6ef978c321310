Release 1.2 model and bench for the zero quantity
=================================================

Release 1.2 rejects an order whose quantity is 0 with reason code 12
(``ZERO_QUANTITY``) when no code from 1 to 11 applies (Viseite-RDR interface
specification, section Reason codes). The frozen model and bench of release
1.1 accept such an order. Their release 1.2 versions are patches in
``eco/`` that ``make eco-src`` applies to the copy under ``build/eco/src``,
beside the RTL change, and the repository's ``model/`` and ``tb/`` are
unchanged.

Model and bench
---------------

``eco/model.patch`` adds code 12 to the reference model after the permission
checks. Its tests cover the priority over every set of failing checks with
and without a zero quantity, a zero quantity under codes 1 to 6 and 8 to 10,
maxima of 0 (a zero quantity gives 12, a quantity of 1 gives 7 or 11),
quantities of 1 and of each maximum, and code 12 at the 17-cycle latency of
the cycle model. The hash listing test now also finds ``doc/`` in the
working folder, because the copy has none.

``eco/tb.patch`` adds code 12 to the bench's model, to the ``reasons`` run
(directed probes and the count of every code from 0 to 12) and to the
workload, and adds the run ``zero_quantity``:

* ``workload``: one header in 12 carries a quantity of 0, half of them to an
  open instrument and permission that is loaded in every bank. The run fails
  unless every bank gives code 12 on its instrument leg and on its permission
  leg.
* ``zero_quantity``: at each of the eight banks, with both legs on that bank,
  a zero quantity under codes 1 to 6 and 8 to 10, code 12 where every other
  check passes (also with the permission on the mirrored bank), maxima of 0,
  and quantities of 1, of the phase entry's maximum, of the permission's
  maximum and of every single bit up to bit 18, which are accepted. Codes 7
  and 11 can't be reached with a zero quantity, because 0 is above no
  maximum. The run expects exactly 24 code-12 verdicts on each leg of each
  bank.

The ``core_reset`` run also loads an instrument and a permission at
addresses below 32 in every bank, and the phase entry of segment 3, and checks
that the reset clears them. Before, every record of that run lay at a random
address, so in Verilator, whose SRAM words start at 0, a clear that skipped
its first words went unseen. With the reset value of the bank's clear
counter changed by hand from 0 to 32, the run now fails in Verilator.

``tb/run.sh`` of the copy takes the simulator scripts from the project's
``tools/`` when the copy has none, so ``build/eco/src/tb/run.sh`` runs from
the project's root.

Frozen RTL
----------

``make test-eco-bench`` runs the patched bench on the frozen RTL in
``build/eco/frozen_bench``. It passes only when the bench fails, every error
of ``zero_quantity`` is a zero-quantity verdict that the RTL accepted where
code 12 was expected, and every other failing run shows such a verdict. The
run gave::

   workload       0.73 s  BENCH FAIL workload: stopped after 30 errors
   positions      0.29 s  BENCH FAIL positions: 2 errors
   reasons        0.46 s  BENCH FAIL reasons: 6 errors
   writes         0.35 s  BENCH FAIL writes: 1 errors
   flip           0.39 s  BENCH FAIL flip: 3 errors
   core_reset     0.79 s  BENCH FAIL core_reset: 3 errors
   apb_reset      0.40 s  BENCH FAIL apb_reset: 1 errors
   resets         1.14 s  BENCH PASS
   apb            0.26 s  BENCH PASS
   phase          0.78 s  BENCH PASS
   ways           0.86 s  BENCH PASS
   zero_quantity   0.37 s  BENCH FAIL zero_quantity: stopped after 30 errors
   zero_quantity: 30 verdicts expected code 12 and were accepted, 0 other errors

The other failing runs meet zero quantities in their random traffic. Errors
are of this kind::

   error: verdict mismatch for symbol f89eee048e91e9cb firm a7cb type 0 side 0 quantity 0 tag 0000000a (version 0, accepted at edge 4085)
     got      tag 0000000a accept 1 reason 0 index e005 collar 36ca..29b1 session 112
     expected tag 0000000a accept 0 reason 12 index e005 collar 36ca..29b1 session 112 (3860.453 ns, clk edge 4103)

The same target with ``ECO_BENCH_RTL=build/eco/src/rtl`` failed, as it must,
with ``the ECO bench passed the frozen RTL``. The patched model tests, run
against the frozen model in a scratch copy, failed 5 of 41 tests, all on
code 12.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1 bench and model
     - release 1.2 patches
   * - model tests (``python3 -m pytest -q build/eco/src/model``)
     - 35 passed
     - 41 passed
   * - bench runs, default simulator and Verilator
     - 11, all pass
     - 12, all pass on the patched RTL
   * - workload, ``FIGURE verdicts_per_us`` and ``latency_cycles``
     - 1029.5, 17
     - 1029.5, 17, with 16 to 49 code-12 verdicts on each leg of every bank
   * - Verilator time of the 12 runs
     -
     - 23.3 s
   * - bank, ``--only lock,design,bench,coverage,mutants``
     -
     - 5 of 5 pass, one survivor
   * - top, ``--only lock,design,bench,coverage,mutants``
     -
     - 5 of 5 pass, one survivor

The sign-off runs were ``signoff run signoff/rdr_bank_eco.toml --only
lock,design,bench,coverage,mutants -j 8 --out build/signoff/rdr_bank_eco.ci``
and the same with ``signoff/rdr_eco.toml`` and ``build/signoff/rdr_eco.ci``.
The survivor at each level is the mutant of release 1.1, the inverted clock
of a phase-entry clock gate (bank: mutant 4 at
``u_phase.g_segment[13].g_version[1].u_gate.u_icg``, top: mutant 22 at
``u_bank_n2.u_phase.g_segment[11].g_version[1].u_gate.u_icg``). It writes the
entry half a cycle early, inside the reserved slot, so no port shows it while
``scan_en`` is held low. A checker bound into every clock gate cell of the
bench catches it, but sign-off's ``design`` check refuses a bench that
reaches inside the design, so the survivor stays (run record Clock gate
check for the surviving mutant).

Open points
-----------

No mutant of the default draw lies in the new logic at either level. Two
more draws of the bank's mutants (``--only mutants --seed 1``, before the
``core_reset`` change, and ``--seed 2``, after it) both passed. The second held ``u_entitle.zero_quantity`` stuck at 0,
which ``writes`` caught. It also had one more survivor, bit 5 of the next
value of the bank's clear counter inverted (``rdr_bank_update.sv``, line 52).
That mutant only permutes the order in which the clear writes the 256 words.
It still writes every word within the same 256 edges and stops, so no port
can show it. Fifteen mutations of the zero detect, of ``check_zero_quantity``,
of the code-12 condition and of the code's four bits were also made by hand in
a scratch copy and run through the bench. Thirteen fail at least one run. Two
survive, with bit 19 or bit 31 of the quantity dropped from the zero detect.
They are equivalent at the outputs, because a quantity with any bit from 19
up is above every permission maximum and is rejected with code 11 or a lower
code first. Bit 18 is caught only by the single-bit quantities of
``zero_quantity``.

Gate-level simulation of the ECO netlists was not run, because no ECO
netlist was built here. The CI steps were timed one at a time (``make
eco-src`` 0.04 s from an empty copy, the model tests 0.7 s, the bank's
function checks with ``-j 12`` 78 s, ``make test-eco-bench`` 7 s), about
1.5 minutes together, and CI as a whole was not run. The sign-off runs above
were made before three comments of the bench were reworded, and after that
only the model tests, ``tb/run.sh all`` and ``make test-eco-bench`` were run
again.
