Release 1.7 function of the tall top
====================================

The tall top must do exactly what release 1.6's top does: the locked
testbench must pass on its RTL and netlists from random and all-ones starts
of the registers, and its RTL (``build/tall/src``) must equal release 1.6's
(``build/gated/src``) at the ports, the banks kept as boxes with the same
pins. The only RTL change is the split response chain: position 1 closes
spine A's chain into position 0, position 3 spine B's into position 2, and
the hub ORs both chains ahead of its return register.

Sign-off's bench
----------------

``signoff run signoff/rdr_tall.toml --only lock,design,bench -j 4 --out
build/signoff/rdr_tall.fn`` passes after ``make tall-src``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 25 s
   figures: bench_verdicts_per_us=1089.7 bench_window_start_ns=11725 bench_window_end_ns=14456 bench_latency_cycles=17

The bench check covers neither start. It builds the bench with unique
initial values and runs each of the twelve runs with only a seed and
``+period_ns`` added (``bench/run.test=workload.log.cmd``), so every
register and memory starts at 0. Random and all-ones starts are the
``gatesim`` check's, on the synthesized and the final netlist, which runs in
a whole sign-off run. Earlier releases showed the starts that way alone
(``PASS  gatesim      24 of 24 items passed, 349 s`` in release 1.6's top
run, ``signoff/reports/rdr_power/summary.txt``), and no earlier run ran the
RTL from such starts.

Bench from random and all-ones starts
-------------------------------------

``flow/tall_checks.mk`` runs the thirteen runs of ``tb/run.sh`` at
0.889 ns from random starts with seeds 1, 2 and 3 and from all ones. On RTL
the design, with its SRAM models, runs in two states from the start. In a
netlist every flop and latch of the cells starts there and the SRAM models'
arrays start unknown, because the simulator takes only one of the two. The
netlist runs read their own copy of the cell models with 0.2 ps from clock
to output. The scan and reset checks' copy gives 10 ps, which misses the
bench's look at ``hdr_ready`` and ``apb_pready`` 1 ps after a reset falls.
On release 1.6's routed netlist that copy failed the ``apb`` run (``error:
apb_pready still high after presetn fell (1.111 ns, clk edge 1)``, 3 errors)
and the 0.2 ps copy passed it.

.. list-table::
   :header-rows: 1

   * - target and input
     - result
     - time
   * - ``make bench-starts-tall-rtl``, ``build/tall/src``
     - 13 of 13 runs from each of random1, random2, random3 and ones
     - 139 s
   * - ``make bench-starts-tall-netlist``, the tall top's synthesized
       netlist (``1_2_yosys.v``) with release 1.6's routed bank
     - 13 of 13 from each start
     - 59 s
   * - the same, a netlist written from the tall top's globally routed
       database (``5_1_grt.odb``), scan chains and clock tree in
     - 13 of 13 from each start
     - 87 s

Both netlists came from the tall top's layout in progress in another build
folder, read and not written. ``build/tall/top/orfs/results/asap7/rdr/base/6_final.v``
did not exist yet, and without it the target stops with ``no netlist``.

A copy with ``tests/cases/tall/version_reset_lost.patch`` (the version
register without its reset) passes the workload run from zeros and fails it
from all ones, where the register starts at 1 (``make
test-bench-starts-tall-rtl``, 19 s)::

   workload      19.28 s  BENCH PASS
   workload       2.07 s  BENCH FAIL workload: stopped after 30 errors
   error: register 004 reads 00000006, expected 00000004 under mask ffffffff (315.337 ns, clk edge 355)

From random seed 3 it failed as well. Note that the bench's ``apb`` run
catches this fault from zeros too, through a reset after a flip. A copy of
the globally routed netlist with ``verdict_data[95]`` left undriven fails
the ``apb`` run from all four starts (``make test-bench-starts-tall-netlist
TALL_NETLIST=...``, 4 s).

RTL proof against release 1.6
-----------------------------

``make equivalence-tall-rtl`` proves each text against the other. The
reference of one is compared with the other in generic gates, registers
paired by name, with ``rdr_bank`` a box on both sides (``tools/README.rst``
gives the tool's part). Both directions end with::

   rtl proof: equivalent

The checker's certificate is for the strict mode, register by register, with
the eight banks compared at their pins. Each direction took under 2 s, with
3,811 registers paired and 2,595 points compared. No structural limit showed. The proof reads the flat design, in
which the zeros on position 1's and position 3's east inputs fold away, so
each of the hub's return register bits is the OR of the same eight return
stations in both texts, only grouped otherwise.

``make test-equivalence-tall-rtl`` applies
``tests/cases/tall/hub_hit_spine_b_lost.patch`` (the hub's hit from spine
A alone) and requires exit 1::

   rtl proof: not equivalent

The checker gives a trace of 22 frames, from any power-up state, that
reaches ``u_bank_s0.perm_req_valid``. The
return station hit registers of positions 2 and 3 have no readers left in
the copy, which is why two registers stay unpaired.

Power record script
-------------------

``make test-power-record`` runs ``flow/gated/power_record.py`` on
``tests/cases/power_record``, a bank run of eleven instances written for the
test, and on three copies of it, in 1 s. It needs no sign-off run.

.. list-table::
   :header-rows: 1

   * - input
     - script's message
   * - the case
     - ``11 instances, groups 4.763 mW, report 4.763 mW, 0.000 % ok``
   * - 0.3 mW added to one flop's internal power and total
     - ``groups 5.063 mW, report 4.763 mW, 6.298 % FAIL``
   * - that flop's total written as ``nan?``
     - ``unparsed line``
   * - that flop left out of the list
     - ``1 netlist instances missing, e.g. u_inst.valid_q$_DFF_P_``

A total written as ``nan`` passes (exit 0, ``0.000 % ok``). The line check
compares the total with the sum of its kinds, and a comparison with NaN is
false, while the groups add the kinds alone. The test does not hold that
case, since the script is release 1.6's and stays as it is.

CI
--

The steps were run once with the step function of ``tests/ci.sh``, the
sign-off step at ``-j 4`` in place of CI's ``-j 12``:

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - ``power-record-fails``
     - 1 s
   * - ``tall-src``
     - 0 s (copies present)
   * - ``function-top-tall``
     - 29 s
   * - ``bench-starts-tall``
     - 140 s
   * - ``bench-starts-tall-fails``
     - 19 s
   * - ``equivalence-tall-rtl``
     - 3 s
   * - ``equivalence-tall-rtl-fails``
     - 3 s

Together 195 s, which takes CI from 696 s to about 891 s. The whole of
``tests/ci.sh`` was not run.

Not run or not shown
--------------------

* The routed tall top's netlist does not exist yet, so neither the netlist
  starts nor sign-off's ``gatesim`` check have run on it.
* The netlist runs' start was seen to take effect only on a scratch bench
  of eight kit flops, whose outputs read 00000000, 11111111 and 11001001
  from zeros, ones and the first random seed. The netlist failing case is a driver cut, not a start
  fault.
* The simulator marks the start states of RTL runs as a trial feature in
  this release.
