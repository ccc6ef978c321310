Scan, reset and flat timing checks
==================================

Three checks of the project's own run on the final netlists: a scan shift
through every chain, a four-state simulation of the resets, and flat timing
of the top with its eight banks. They ran on the routed bank
(``build/bank/final/rdr_bank.v``) and on the first routed top
(``6_final.v`` of ``make final-top``), with the SRAMs simulated by the
models in ``tb/models``. The make targets are in ``flow/checks.mk``.

.. list-table::
   :header-rows: 1

   * - target
     - check
     - result
   * - ``scan-check-bank``
     - scan shift, bank
     - pass
   * - ``scan-check-top``
     - scan shift, top and banks
     - pass
   * - ``reset-x-check``
     - outputs known after reset, top and banks
     - fail, ``scan_out[32]``
   * - ``flat-timing``
     - setup and hold, both modes, slow and fast
     - fail, hold at the fast corner in ``func``
   * - ``test-scan-check``, ``test-reset-x-check``, ``test-flat-timing``
     - each check on a bad input
     - every bad input fails

Scan shift
----------

``flow/check_scan_shift.py`` traces each chain in the netlist from
``scan_out[k]`` back to ``scan_in[k]``, through buffers, inverters, the
``SI`` to ``QN`` path of each scan flop and, at the top, the bank chain
behind each bank's ``scan_out`` pin. A chain fails when it meets any other
cell, a constant or an undriven net, or starts at another ``scan_in``. Every
scan flop and every bank chain must lie on exactly one chain, and no chain
may take two clocks. The inversions are counted on the way, since SDFH
flops have only ``QN``.

From the traced lengths and inversions the script writes a testbench into
the build folder. It holds ``scan_en`` high, runs ``clk`` and ``pclk`` at
100 MHz a quarter period apart, drives a 32-bit LFSR sequence into every
``scan_in`` and compares each ``scan_out`` bit, from the chain's length on,
with the bit driven that many cycles earlier, inverted where the count is
odd. Each chain is shifted for its length plus at least 96 cycles. The
project's simulator ran every case (``tools/simulate_netlist.sh``), in four
states, on the kit's cell models with the timing checks off.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops per chain
     - cycles
     - result
   * - bank
     - 4
     - 2,190 to 2,191 (8,763)
     - 2,287
     - every bit as expected
   * - top
     - 32 on ``clk``
     - 112 or 113 top flops, then one bank chain: 2,302 to 2,304
     - 2,400
     - every bit as expected
   * - top
     - 1 on ``pclk``
     - 185
     - 2,400
     - every bit as expected

Each bank chain appears once at the top, chain ``4b + c`` holding chain
``c`` of bank ``b`` in the order ``u_bank_n0`` to ``u_bank_s3``. A run takes
3 s for the bank and 6 s for the top.

Four-state reset
----------------

``tests/reset_x/reset_x_tb.sv`` starts the top from unknown state, with
``rst_n`` and ``presetn`` unknown, every other input at 0 and both clocks
running (941 ps and 10 ns). It then holds each reset low for its minimum
length (4 ``clk`` and 3 ``pclk`` cycles) and checks each output a quarter
cycle after every rising edge of its clock, from the point below on, until
64 cycles past the first ready edge. The points follow the interface
specification, sections Clocks and resets, Order header, APB registers and
Resets alone and together.

.. list-table::
   :header-rows: 1

   * - output
     - known from
   * - ``hdr_ready``
     - the fall of ``rst_n``
   * - ``verdict_valid``
     - the first rising edge of ``clk`` with ``rst_n`` low
   * - ``apb_pready``
     - the fall of ``presetn``
   * - ``apb_pslverr``
     - the first rising edge of ``pclk`` with ``presetn`` low, the bus idle
   * - ``scan_out[32:0]``
     - edge 277 of ``clk`` after ``rst_n`` rises, the latest first ready
       edge, when every bank has cleared its tables

Every control output was known from its point on. ``scan_out[31:0]`` became
known between edges 20 and 164 after ``rst_n`` rose, as the banks cleared
the phase-table entries that end their chains. ``scan_out[32]`` stayed
unknown to the end::

   270.000 ns: scan_out[32] is x
   reset x: 6 unknown samples, hdr_ready 1, verdict_valid 0, apb_pready 1,
   apb_pslverr 0, scan_out x11111111111111111111111111111111
   ERROR: tests/reset_x/reset_x_tb.sv:148: RESET X FAIL

Chain 32 ends on ``u_apb/gen_data[2].value[8]``, a bit of ``DATA2``, which
by the specification is not reset and reads as unknown until written. The
check stays failed until that output is known after reset. Either the top's
stitching ends chain 32 on a register that the APB reset clears (the
command or response registers), or the scan outputs are gated by
``scan_en`` in the RTL. Both are for the top's owners to choose.

The same bench on the RTL showed no unknown output, but the bank's
assertions that a lookup and a write never meet fired from the first edge
of ``clk``, while the bank's ``rst_n`` (a register at its spine station)
was still unknown, because ``disable iff`` does not act on an unknown
reset. The netlists hold no assertions, and the target runs the netlists.

Flat timing
-----------

``flow/flat_timing.tcl`` reads both final netlists, links ``rdr`` with each
``rdr_bank`` instance as the bank's netlist, reads the top's SPEF and the
bank's SPEF once for each instance with ``-path``, and applies the
committed constraints of the mode (``rdr_func.sdc``, ``rdr_shift.sdc``) with
propagated clocks. Each mode and corner runs in a session of its own in the
layout tool (``tools/flat_timing_run.sh``), with the SS or FF libraries of
the three threshold voltages and the SRAMs' views. A session takes about
20 s. The SPEF files are the flow's own extraction of each final database
(``6_final.spef``), so they always match the final netlists. The check
also fails when a driver with a load has no parasitics. The 1,313 drivers
without them all drive nothing (``CON`` of full adders, and ``rd_out[127:125]``
of the instrument SRAMs). Left without one bank's SPEF, 19,140 loaded
drivers were found and the check failed.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - func
     - slow
     - 19.5
     - 0
     - 22.2
     - 0
   * - func
     - fast
     - 155.4
     - 0
     - -11.5
     - -719.3
   * - shift
     - slow
     - 3,604.5
     - 0
     - 22.2
     - 0
   * - shift
     - fast
     - 4,225.5
     - 0
     - 1.6
     - 0

All 118 hold violations run from ``hdr_data`` to the ingress registers::

   Startpoint: hdr_data[143] (input port clocked by clk)
   Endpoint: u_ingress.ingress_data[143]$_DFF_P_
    362.3  362.3   clock network delay (propagated)
    415.6  415.6   clock network delay (propagated)
           -11.5   slack (VIOLATED)

The port budgets are set against the clock arrival at the register nearest
the mean of all registers. In the top's own runs the banks are macros and
only the top's 3,606 ``clk`` registers count, whose mean at the fast corner
is 408.9 ps. In the flat design the banks' 70,168 registers count as well,
at a mean of 389.6 ps, so the input delay starts about 19 ps earlier and the
ingress hold margin of the top (5.8 ps in its final report) is lost. With
the reference taken again among the top's own registers (a scratch copy of
the constraints naming ``u_tap3/perm_req_bucket[3]$_DFF_P_``, the register
nearest their mean), the same layouts gave:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - reference
     - setup WNS (ps)
     - hold WNS (ps)
   * - func slow
     - all registers
     - 19.5
     - 22.2
   * - func slow
     - top registers
     - 15.2
     - 22.2
   * - func fast
     - all registers
     - 155.4
     - -11.5
   * - func fast
     - top registers
     - 139.0
     - 8.9
   * - shift fast
     - all registers
     - 4,225.5
     - 1.6
   * - shift fast
     - top registers
     - 4,245.9
     - 10.8

Paths between registers are not moved by the reference. Their worst hold
at the fast corner in ``func`` is 10.8 ps at the top (a scan path in
``u_tap3``) and 11.1 ps inside a bank, as in the bank's own final report.
The failure therefore rests on the choice of reference for the port
budgets in a flat run, together with the narrow ingress window at the top.
Which reference the flat check must use, or how much ingress hold margin
the top keeps, is for the owners of the constraints and the top to decide.
The check reports the committed constraints as they stand.

OpenSTA's ``sta`` gave the same result for ``func`` at both corners, in
about 4.5 minutes a session against 20 s: setup 18.5 ps at the slow corner,
and hold -11.3 ps (TNS -693.4 ps) at the fast one. The 1 ps between the two
tools comes from the reference register, which the constraints' helper
picks by a different method in each.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - failure
   * - ``test-scan-check``
     - bank netlist with a flop in the middle of chain 1 bypassed (the next
       flop's ``SI`` takes its ``SI`` net)
     - ``scan flop u_phase/g_segment[28].g_version[0].entry[51]$_DFF_P_ is
       on 0 chains``
   * - ``test-scan-check``
     - the same flop with ``SE`` tied low
     - ``chain 1: shift 2197 gave 0 for 1``, ``SHIFT FAIL: 1 chains``
   * - ``test-scan-check``
     - the same flop with ``SI`` tied low
     - ``chain 1: tied to 0, behind ...entry[51]$_DFF_P_/SI``
   * - ``test-reset-x-check``
     - resets going from unknown straight to inactive (``+skip_reset``)
     - ``hdr_ready is x`` from 2.876 ns, 436 unknown samples
   * - ``test-flat-timing``
     - ``func`` constraints with ``clk`` at 500 ps, slow corner
     - ``flat fail: func slow setup, WNS -421.5 ps``

Limits
------

The SRAMs have one view, typical, which both corners read, so the figures
of paths through them are estimates. The flow's extraction takes no via
resistance from the technology LEF, while sign-off's extraction sets one
for each cut layer. Sign-off's parasitics can be named instead
(``FLAT_TOP_SPEF``, ``FLAT_BANK_SPEF``) once a whole run of each level
exists for the same layouts. The simulations are zero-delay, with the RVT
cell models standing for all three threshold voltages. Every flop in that
copy of the models has 10 ps from clock to output, so that no data can race
a clock edge through the zero-delay tree. The shifts also passed without
it.
