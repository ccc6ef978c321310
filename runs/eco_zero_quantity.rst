Release 1.2 ECO: zero quantity
==============================

Release 1.2 rejects an order whose quantity is 0 with reason code 12
(Viseite-RDR plan, section Release 1.2). The bank's routed and signed-off
1.1 layout has no spare cells, so the change is an all-layer functional ECO
on that database, written as the stage ``flow/eco/bank_eco.tcl`` that make
runs after the frozen scripts have rebuilt the 1.1 bank. The RTL change is
``eco/rtl.patch``, applied with the other patches to the copy under
``build/eco/src``. The model and testbench are the run record "Release 1.2
model and bench for the zero quantity".

Netlist change
--------------

The change was derived by hand from the RTL patch, not by taking the
difference of two syntheses. The compare-stage registers of the quantity
hold its complement (the scan flops have only QN), so the zero detect is an
AND of their 32 outputs. The old next state of ``response_accept`` is the
accept of release 1.1, and it is kept as the input of the new gates:

.. list-table::
   :header-rows: 1

   * - new cell
     - master
     - function
   * - ``zero_quantity_and_0`` to ``_7``
     - ``AND4x1_ASAP7_75t_R``
     - four quantity bits each, all 0
   * - ``zero_quantity_and_8``, ``_9``
     - ``AND4x1_ASAP7_75t_R``
     - four groups each
   * - ``zero_quantity_and_10``
     - ``AND2x2_ASAP7_75t_R``
     - ``zero_quantity``, the D input of the check register
   * - ``check_zero_quantity$_DFF_P_``
     - ``SDFHx1_ASAP7_75t_R``
     - check register, on ``check_range``'s clock leaf (``clknet_leaf_32_clk``)
       and scan enable, placed in chain 2 between ``check_range`` and
       ``response_code[3]``
   * - ``check_zero_quantity_inverter``
     - ``INVx1_ASAP7_75t_R``
     - ``check_zero_quantity`` from the register's QN
   * - ``zero_quantity_reject_and``
     - ``AND2x2_ASAP7_75t_R``
     - old accept and zero quantity
   * - ``accept_next_and``
     - ``AND2x2_ASAP7_75t_R``
     - new accept, old accept and not zero quantity
   * - ``code_next_or_3``, ``_2``
     - ``OR2x2_ASAP7_75t_R``
     - bits 3 and 2 of the code, which make 12 with the reject

Every name is under ``u_entitle/``. The register has the name that
synthesis gives the patched RTL's register, so that sign-off's equiv check
pairs it. The stage connects the cells by name and stops if a register that
it joins is missing or if the chain does not run from ``check_range`` to
``response_code[3]``.

The 38 nets whose pins changed are the 32 quantity bits, the clock leaf,
the scan enable, the chain net from ``check_range`` and the three old
next-state nets, and 17 nets are new. Their wires are taken off and routed
again, 55 nets in all.

Stage
-----

The stage reads the bank's final 1.1 database, starts an incremental global
route, takes out the fill and decap cells and adds the cells and nets. Each
new cell starts at the mean place of the cells that it joins and is
legalized with every other cell locked, so that no start cell moves. Setup
and hold of the six changed endpoints are then timed at both corners on the
placement, and an endpoint short of the flow's hold margin (10 ps) gets a
buffer. The slew, load and fanout limits are checked on every changed net.
The fill goes in again, the changed nets are routed by the incremental global
route and the detailed router, and antennas are checked. The flow's own final
steps then give the ECO variant's DEF, netlist, SPEF and GDS, and its views
are written one corner a session as for the 1.1 bank.

First run of the stage, on the release 1.1 build::

   eco endpoint u_entitle/check_zero_quantity$_DFF_P_/SI fast: setup 849.2 hold 27.0
   eco endpoint u_entitle/response_code\[3\]$_DFF_P_/SI fast: setup 847.3 hold 28.8
   eco endpoint u_entitle/response_accept$_DFF_P_/D slow: setup 268.4 hold 116.3
   eco endpoint u_entitle/response_code\[3\]$_DFF_P_/D slow: setup 239.5 hold 153.6
   eco limits: 0 misses on the changed nets
   eco nets: 55 to route, 17 cells added
   [INFO DRT-0199]   Number of violations = 0.

The worst changed endpoint keeps 27.0 ps of hold, so no hold cell was
needed.

.. figure:: ../doc/images/rdr_bank_eco.png
   :width: 100%

   The changed bank from x = 60 um to 95 um and y = 2 um to 32 um, with the
   ECO's cells and nets highlighted, written by ``make image-bank-eco`` from
   the release 1.2 run's DEF.

The cells lie within 0.3 um of their starting places, the zero
detect between the quantity registers (x = 65 um) and the check registers
(x = 88 um). The whole stage takes under 20 seconds.

The repair path was run once with the hold margin raised to 30 ps, which
the two scan inputs miss. It placed a buffer before each
(``eco_hold5906``, ``eco_hold5907``), which took them to 40.2 and 42.4 ps,
and routed 57 nets with no violation. That run was a test of the stage and
is not part of the release.

Frozen bank
-----------

``signoff/rdr_bank_eco.toml`` holds the layout to the routed 1.1 bank
(``build/bank/final/rdr_bank.def``) in ports, placement, clock tree, pins,
pin order and outline. The new register is a new sink of the tree and is
the one exception. Its goals follow from the change: at most 17 cells added
(the change's count, with no hold cell), none removed, resized or moved,
and at most 55 nets rerouted. From the ECO bank's sign-off run::

   PASS  frozen       7 of 7 items passed
   figures: cells_added=17 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=55

Sign-off's frozen figures do not count fill and decap cells. In the rows
that the new cells entered, 145 of them gave way to 161 others, and the fill
is the same as in 1.1 everywhere else (run record "Spare cells of the
bank"). The bank's LEF is the same file as in 1.1.

Equivalence
-----------

The project's equivalence checker proves the ECO bank's final netlist, with
its scan outputs taken off and scan held off, equal to the patched RTL
(``make equivalence-bank-eco``, exit 0, in 7 seconds).

Sign-off's equiv check compares the final netlist with the synthesis of the
patched copy (``make synth-bank-eco``, 14,568 cells and 8,764 registers
against 14,508 and 8,763 in 1.1), and its rtl check with the patched RTL.
Both pass. The rtl check leaves 24 of 27,216 compare points on random
cycles, the SRAM address inputs, as it left 24 of 27,213 in 1.1.

Top over the new bank
---------------------

The bank's abstract is unchanged, so the top's routed 1.1 database stays.
The flow's final step reads it again with the new bank's timing views,
extracts it and merges its GDS with the new bank's. Its DEF and netlist come
out byte for byte equal to 1.1's, which ``make check-top-eco`` checks.

At release 1.2, ``signoff/rdr_eco.toml`` held a [frozen] table on the
top's 1.1 DEF with every kind and every routing layer. Sign-off refuses a
start whose bytes are the final layout's (``error run: frozen.start is the
final layout itself``), by design: a table compared with the same file
judges nothing. Three ways of making the top's release 1.2 database were
tried, and each gave a DEF with the same bytes as 1.1's: a copy of the
routed 1.1 files, the 1.1 DEF read with the changed bank's LEF and written
anew, and the flow's final step run again in the ECO variant with the
changed bank's views (the stage that make keeps). This record first listed
the refusal as a fault of the sign-off command; it is not one. The ECO lies
inside the bank, which the bank's ECO configuration freezes, and the top
does not change, so the table was taken out of ``signoff/rdr_eco.toml``,
with the reason in a comment there, and its row out of
``signoff/pending``. ``make check-top-eco``, part of ``make signoff-1.2``,
proves the top to be release 1.1's by its DEF and netlist. ``make
test-check-top-eco`` shows that comparison failing on a copy of the top
with one cell moved by a site::

   build/top/orfs/results/asap7/rdr/base/6_final.def build/eco/top/check_bad/6_final.def differ: byte 323610, line 4938

The top's goals are set on its slack: the change reaches the top only
through the bank's views, so setup and hold may move by 1 ps at most from
1.1's +30.2 and +11.2 ps.

Timing before and after
-----------------------

From the whole sign-off runs of release 1.1 (run record "Release 1.1") and
of the release 1.2 run (run record "Release 1.2"), and the flat timing of
both levels on their sign-off extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - bank setup slack, slow corner
     - +119.0 ps
     - +119.0 ps
   * - bank hold slack, fast corner
     - +9.9 ps
     - +9.9 ps
   * - worst setup of the changed endpoints, slow, on the placement
     - (none)
     - +239.5 ps (``response_code[3]``)
   * - worst hold of the changed endpoints, fast, on the placement
     - (none)
     - +27.0 ps (scan input of ``check_zero_quantity``)
   * - top setup slack, slow corner
     - +30.2 ps
     - +30.2 ps
   * - top hold slack, fast corner
     - +11.2 ps
     - +11.2 ps
   * - flat timing, func setup (slow) and hold (fast)
     - +44.0 ps, +10.0 ps
     - +44.0 ps, +10.0 ps
   * - flat timing, shift hold (fast)
     - +9.8 ps
     - +9.8 ps
   * - bank power at the workload
     - 40.96 mW
     - 41.01 mW
   * - bank signal wire, vias
     - 303,607 um, 254,753
     - 303,760 um, 254,972

The worst paths of both levels lie outside the change, so the sign-off
slack does not move. The bank's power rises by 0.05 mW. It is measured on
the release 1.2 workload, in which one header in 12 has a zero quantity,
so the two figures are not of the same activity. The top's configuration
counts each bank at 41.1 mW.

Not run
-------

The typical corner's read-back of the top's views, DRC outside the windows
that sign-off draws, and gate-level simulation other than sign-off's own.
No mutant of sign-off's draw lies in the new logic. Hand mutations of the
new logic, outside the project, left two survivors (bit 19 or bit 31 taken
out of the zero detect), which no test can catch, because a quantity with a
bit from 19 up is above every permission maximum and gets code 11 or a lower
code first.
