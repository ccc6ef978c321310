Release 1.5 ECO: market order size in the metal layers
=======================================================

Reason code 13 (Viseite-RDR plan, section Release 1.5) was made on release
1.4's routed bank by ``make stage-bank-metal``: ``flow/metal/bank_metal.tcl``
takes the 16 spares that ``flow/metal/eco_map.tcl`` names into use, routes
the nets whose pins changed, and the stage then times the bank on the
flow's extraction, compares every instance and the GDS layers with release
1.4's, and runs the spare-cell check with ``flow/metal/spares_used.txt``.
The attempts below ran in a development build whose release 1.4 layouts
were rebuilt by make from the commits of this record and have the bytes of
release 1.4's release run (bank DEF MD5 5ef2fa41..., top DEF equal by
``cmp``). The release run repeats the stage from a clean checkout (run
record Release 1.5).

Trial netlist and the pairing of the spare flop
-----------------------------------------------

Before any routing, the stage was run with ``METAL_TRIAL_NETLIST`` set, which
writes the changed netlist and stops (``make trial-bank-metal``). The
project's equivalence proof of that netlist against the patched RTL, with
the patched RTL's synthesis as its guide, ended without an answer::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
   diagnosis: registers without partner (none found): candidate spare_c00_sdfhx1_0, ... and 42 more

Release 1.4's own proof leaves the 47 spare flops unpaired, which holds
while they feed scan alone. ``spare_e0_sdfhx1_0`` now feeds the reject of
code 13, and the checker found no partner for it. With the release 1.4
synthesis as the guide the result was the same. The flop keeps its name in
the layout, since a rename counts as a cell removed and one added, so the
proof's copy of the netlist gives it the RTL register's name
(``metal_registers`` in the map, applied by ``flow/metal/write_netlist.tcl``
and by the trial). The trial netlist was then proved equal::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free

and so was the routed netlist of every later attempt (``make
equivalence-bank-metal``). Sign-off's own equiv and rtl checks pair the
flop without help.

Routing the changed nets
------------------------

The incremental global route is opened before the pins move, and the wires
of the 42 changed nets are destroyed before it is closed. The detailed
router then routed them on M2 to M6 in two passes, with two M2 spacing
violations after the first and none after the second::

   metal nets: 42 with changed pins, 15 of them new
   metal route: 42 nets routed, 0 other nets rerouted, 0 cells changed, 0 changed nets without wires, 0 routing violations, 0 antenna violations

The stage keeps a print of every other net's wire (length, segment count
and box) and every special net's shapes from before the change, and fails
where one differs. None did, so the router left every neighbour as it was,
which the integration notes had not known. Sign-off's frozen check read the
same: ``nets_rerouted`` 42, every cell in place. The changed nets add
362.2 um of wire (M2 +75.4 um, M3 +113.9 um, M4 +110.7 um, M5 +44.0 um,
M6 +18.1 um, against release 1.4's sign-off run).

Timing and checks of the stage
------------------------------

The first timing session at the fast corner stopped at the flow's SDC,
whose ``set_driving_cell`` names the slow library (``STA-0115``). The
timing script now reads the patched constraints after the parasitics, as
the project's other one-corner checks do. On the flow's extraction:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup, slow (ps)
     - hold, fast (ps)
   * - whole bank
     - +63.9
     - +11.1
   * - ``spare_e0_sdfhx1_0/D``
     - +523.4
     - +57.9
   * - ``response_accept/D``
     - +248.5
     - +42.1
   * - ``response_code[3]/D``
     - +202.7
     - +42.3
   * - ``response_code[2]/D``
     - +192.7
     - +51.3
   * - ``response_code[0]/D``
     - +197.3
     - +65.6

No slew, load or fanout limit was missed on the changed nets, so no repair
was needed. The paths through the order-type registers' ``QN`` nets lost 40
ps to 55 ps of setup to the added wire and kept at least 214 ps.

The instance comparison (``flow/metal/compare_cells.py``) found 74,019
instances in both DEFs and none added, removed, of another master, moved or
turned. On a copy of the result with one cell moved by a site it failed
(``make test-compare-cells``)::

   cells fail: _2780_ at 130680 32130 S, was at 130626 32130 S
   cells: 74019 in the start, 74019 in the result, 0 added, 0 removed, 0 of another master, 1 moved or turned

The GDS comparison (``flow/metal/mask_layers.py``) found every layer below
M1 unchanged, M1 unchanged in area (15 more shapes, each within existing
M1: the new V1 landings lie on cell pins), and changes on V1, M2, V2, M3,
V3, M4, V4, M5, V5 and M6, the ten masks to make again.

The first run of the project's own checks on the ECO layouts failed the
top's spare-cell check on 32 names of the bank's used spares, because the
list reached both levels' checks. It now reaches the bank's alone.

Review of the detailed plan
---------------------------

The review of the detailed plan (design review, rows R15-6 to R15-9) was
held after the first version of the stage had run, not before it. It found
the testbench and model not yet patched for code 13, the top not held to
release 1.4's routed top in ``make signoff``, the trial proof inconclusive
without the pairing, and a wrong inverter named in the plan. Each was fixed
before the release run.

Not run
-------

No hold or setup repair was needed, so the rule that a repair takes spares
and wires alone was not exercised. The stage's wire print compares length,
segment count and box, which a rerouted net of the same length and box in
the same number of segments would pass; sign-off's frozen check compares
the wires themselves.
