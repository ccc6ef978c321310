Power of release 1.6 against release 1.5
========================================

Release 1.6 must bring the bank to at most 25 mW and the top to at most
217 mW over the bench's steady window, the top's own cells to 17 mW or
less, and saves power by gating the SRAM clocks and the request-side stage
registers (Viseite-RDR plan, section Release 1.6). Both releases were
measured over the same window, from 11724.6 to 14455.6 ns of the workload
run (2731.008 ns, 3072 cycles of 889 ps), by sign-off's power check:

- release 1.5 by ``signoff/rdr_bank_metal_window.toml`` and
  ``signoff/rdr_metal_window.toml``, release 1.5's configurations under
  release 1.6's limits, on the layouts of release 1.5's release run, each
  with ``--only power`` and a folder of its own (build/signoff/rdr_bank_metal_window,
  build/signoff/rdr_metal_window);
- release 1.6 by the whole sign-off runs of its release run from commit
  922f3d8 (build/signoff/rdr_bank_power, build/signoff/rdr_power, run
  record Release 1.6). The bank is the first release run's, byte for byte,
  and draws the same 19.58 mW; the top was laid out again, and the first
  run's top figures are given beside it where they differ.

``flow/gated/power_record.py`` sums each run's ``power/instances.tsv`` by
group and holds the sum to the report's ``power_mw`` within 0.5%; all four
runs agree to 0.000%. ``make power-record`` wrote every table of both
levels to ``runs/power_1.6_groups.rst`` (generated, with the runs named in
its title). Every SRAM figure rests on the kit's fakeram Liberty and the
``macro_mw`` adder of the limits, and is an estimate.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (mW)
     - release 1.6 (mW)
     - goal
   * - bank
     - 43.87
     - 19.58
     - at most 25
   * - top's own cells
     - 17.44
     - 15.20 (first run 16.07)
     - at most 17
   * - top with its eight banks
     - 368.4, computed, since the partial run counts the banks at 0
     - 171.82 (banks 156.62, eight times 19.58; first run 172.69)
     - at most 217

In the release run the top's ``macro_power_mw`` is the eight banks at the
19.58 mW of the bank's own run (``each rdr_bank counts with the 19.58 mW of
its own run``), so the goal on ``power_mw - macro_power_mw`` bounds the
top's own cells. The window runs of release 1.5 are partial and count the
banks at 0, which is why the baseline's total is computed.

.. list-table:: Bank by group (from runs/power_1.6_groups.rst)
   :header-rows: 1

   * - group
     - release 1.5 (mW)
     - release 1.6 (mW)
     - change (mW)
   * - SRAM clock pins
     - 24.235
     - 3.314
     - -20.921
   * - SRAM data pins and leakage
     - 1.187
     - 1.054
     - -0.133
   * - ``macro_mw`` adder
     - 13.600
     - 13.600
     - 0
   * - clock tree buffers and SRAM drivers
     - 1.258
     - 0.824
     - -0.434
   * - new clock gates
     - 0
     - 0.016
     - +0.016
   * - gated stage registers
     - 1.550
     - 0.206
     - -1.344
   * - response, clear and phase entry registers
     - 0.122
     - 0.123
     - 0
   * - logic (flattened, phase table, entitlement)
     - 1.000
     - 0.155
     - -0.845
   * - hold, repair and port buffers
     - 0.785
     - 0.163
     - -0.622
   * - spares and phase-entry gates
     - 0.127
     - 0.122
     - -0.005
   * - all
     - 43.866
     - 19.578
     - -24.288

.. list-table:: Top's own cells by group
   :header-rows: 1

   * - group
     - release 1.5 (mW)
     - release 1.6 (mW)
     - change (mW)
   * - station request and update registers
     - 2.081
     - 0.447
     - -1.634
   * - stations' logic (OR chain, steering)
     - 0.714
     - 0.227
     - -0.487
   * - clock tree buffers and delay cells
     - 3.349
     - 3.116
     - -0.233
   * - station gate copies
     - 0
     - 0.125
     - +0.125
   * - hold buffers
     - 0.789
     - 0.683
     - -0.106
   * - repair and port buffers
     - 4.840
     - 4.887
     - +0.047
   * - return stations, context lines, hash, ingress and the other
       registers
     - 4.909
     - 4.936
     - +0.027
   * - hub logic, spares
     - 0.757
     - 0.781
     - +0.024
   * - all
     - 17.442
     - 15.202
     - -2.240

In the first release run the top's hold buffers had risen from 2,961 to
3,608 cells and its repair buffers from 4,809 to 6,703, which took back
0.72 mW of the stations' saving. The second layout of the top trims the
hold buffers that keep 30 ps of hold without them after the global route,
and its spine repair there sizes cells only (run record Release 1.6
layouts, section Second round of the top): it holds 2,069 hold buffers and
4,306 repair and port buffers, fewer than release 1.5.

Groups of release 1.5 above 1 mW a bank or 3 mW at the top
---------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - group
     - release 1.5
     - cause
     - fix, or the reason for none
     - release 1.6
   * - bank SRAM clock pins
     - 24.24 mW
     - the Liberty's 1.345 pJ on every clock edge, ungated
     - gated on the access enable
     - 3.31 mW
   * - bank ``macro_mw`` adder
     - 13.60 mW
     - added to each SRAM by the limits, whatever its activity
     - none: a figure of the specification, not of the design
     - 13.60 mW
   * - bank SRAM data pins and leakage
     - 1.19 mW
     - 1.03 mW of it the macros' own leakage in the kit's model
     - none: the kit has no lower-leakage view of the macro
     - 1.05 mW
   * - bank clock tree buffers
     - 1.09 mW
     - the tree toggles in every cycle
     - the buffers below the new gates stop with them; the rest feed
       ungated registers and the phase-entry gates, and a gate of the whole
       phase table on its write valid, which would stop the entry gates'
       clock pins, is left to a later release
     - 0.80 mW
   * - top repair and port buffers
     - 4.84 mW
     - data toggling on the spine nets, 3.80 mW of it switching
     - the stations load only for their own position, so the request
       nets to the banks change less; in the first run the buffers added
       for hold on the spine took the saving back (5.18 mW), and the
       second layout's hold trim and sizing-only spine repair brought them
       to about release 1.5's
     - 4.89 mW
   * - top clock tree buffers
     - 3.33 mW
     - the trunk, the taps and the hub's tree toggle in every cycle
     - none beyond the station gates: the taps also drive the banks' clk
       pins and the ungated stations, the context lines and the hub
     - 3.10 mW

The context lines of ``u_context`` (2.81 mW, 1,503 flops) carry a valid in
31 of 32 cycles and stay ungated.

Estimate against measurement
----------------------------

.. list-table::
   :header-rows: 1

   * - group
     - expected saving (mW)
     - measured saving (mW)
   * - bank SRAM clock pins
     - 20.9 (clocked in one cycle in 7.3)
     - 20.92
   * - bank gated stage registers
     - 1.3
     - 1.34
   * - bank logic and buffers behind the gated stages
     - not estimated
     - 1.47
   * - bank
     - 22.2, to 21.7 mW
     - 24.29, to 19.58 mW
   * - station registers and their logic
     - 2.1
     - 2.10
   * - top's own cells
     - 2.0, to 15.4 mW
     - 2.24, to 15.20 mW (first run 1.37, to 16.07 mW)

The bank saves more than estimated because the logic and buffers after the
gated stages no longer toggle between valids. The top's stations and their
logic save 2.12 mW, as estimated; in the first run its hold and repair
buffers took back 0.72 mW, and in the second they take nothing back.

The part that rests on the abstract SRAM model
----------------------------------------------

Of the bank's 24.29 mW saved, 20.92 mW (86%) is SRAM clock-pin energy that
the kit's fakeram Liberty charges on every edge. At the top, eight banks
give 167.4 mW of the 196.6 mW saved against the computed 368.4 mW. Those
figures hold only as far as the real macro spends on an edge without
``ce_in`` what the model charges. The rest of the saving (3.37 mW a bank,
2.24 mW at the top) comes from standard cells.

The SRAM clock activity check
-----------------------------

For each of the eight ``fakeram_256x128`` and ``fakeram_256x64``
instances, the check takes the pulse rate of the ``clk`` pin as half its
transition rate, and the rate of cycles with ``ce_in`` set as the fraction
of time that ``ce_in`` is high times the clock frequency (half the
transition rate of the ``clk`` port). A gated clock may show a few more
pulses than ``ce_in`` cycles, because the window need not begin or end on a
clock edge and each pulse follows the cycle in which ``ce_in`` was set.
The check therefore allows four cycles over the window (1.46e6 /s here)
plus 1e-5 of the clock rate for the six digits of the activity file. An
ungated clock is over by every cycle without an access, so the margin
cannot hide one. A missing file, SRAM or pin, an unparsed activity line, a
count other than eight or a zero clock rate is a failure.

On release 1.5's bank every SRAM fails, seven to eight times over
(``python3 flow/gated/sram_activity.py check
build/signoff/rdr_bank_metal_window``)::

   clock clk 1.12486e+09 Hz, window 2731.01 ns, allowance 1.476e+06 /s
   u_inst.g_way[0].u_sram.u_macro fakeram_256x128 pulses 1.12486e+09 /s ce_in 1.461e+08 /s ratio 7.6992 FAIL
   u_perm.g_way[0].u_sram.u_macro fakeram_256x64 pulses 1.12486e+09 /s ce_in 1.59282e+08 /s ratio 7.0620 FAIL
   sram activity: 8 failures

The lines that the check needs were copied from that run into
``tests/cases/sram_activity_1.5.tcl`` by ``make sram-activity-case``, and
``make test-sram-activity-fails`` passes only when the check fails there
for all eight SRAMs. It does, and it is a CI step.

Scratch copies of the case were also checked, each failing as it should:
one SRAM clock 1% above its ``ce_in`` rate (1 failure), seven SRAMs (``7
SRAMs found, 8 expected``), a missing ``ce_in`` line, a ``clk`` port with
no transitions, a number spelt with the letter O (``unparsed activity
line``) and a missing file. A copy with every SRAM clock at its ``ce_in``
rate plus one cycle over the window passed.


In the release run the check passes every SRAM on the bank's sign-off run
(build/signoff/rdr_bank_power), each clock at its ``ce_in`` rate (run record
Release 1.6).

The power record script
-----------------------

Every instance of ``power/instances.tsv`` goes into exactly one group. An
instance is listed twice, a line that does not parse, a netlist instance
missing from the list or a listed cell other than fill, decap and tap
cells missing from the netlist fails the script. The groups with the adder
must come within 0.5% of ``power_mw``. Both baseline runs agree to 0.000%.
Scratch copies of the bank run failed as they should: 0.3 mW added to one
flop (``groups 44.166 mW, report 43.866 mW, 0.684 % FAIL``), a total
written as ``nan?`` (``unparsed line``) and one instance removed from the
list (``1 netlist instances missing, e.g. _3006_``).

Clock cells are found by connectivity, not by name: every buffer, inverter
or clock gate reached backwards from a clock pin. A buffer that drives an
SRAM ``clk`` pin is an SRAM clock driver, and a delay cell (``HB*``) or a
cell named for a delay is a clock delay cell. Flops are grouped by module
and the first word of the register name, or by station at the spine taps.


Open points
-----------

- The combinational cells of ``u_inst``, ``u_perm`` and the bank top, and
  of the flattened hub units at the top, carry no module name after
  synthesis. They are reported as one group at each level and were not
  traced to their units.
- ``u_phase logic`` holds the phase table's read multiplexer together
  with its write decode, which the script does not separate.
- Glitch power is left out, because the workload runs without cell delays.
- The power record script has no test of its own in CI. It was seen failing
  on scratch copies of a run (0.3 mW added to one flop, a total that does
  not parse, an instance left out).
