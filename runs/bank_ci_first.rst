First CI run of the bank
========================

The first ``make ci-bank`` at 63 segments synthesized, floorplanned and
placed the bank globally, then failed four of its checks. Each fault was in a
script or a check, not in the RTL.

Failures
--------

An output without a path::

   Warning: There is 1 unconstrained endpoint.
     perm_rsp_reason[4]

The power grid check at global placement::

   [WARNING PSM-0038] Unconnected shape on net VDD at (10.681um, 18.014um) - (10.951um, 18.032um), layer: M1.
   ci fail: power grid of VDD: PSM-0069

The floorplan check reported cells in the SRAM halos and broken scan chains
(and stopped once on an error of its own), and the equivalence check refused
the netlist::

   check fail: chain 0 branches or breaks after 1 flops
   Verdict: REJECTED (exit 3): candidate-undriven-net design/rdr_bank.v:18396: scan_out[0] has no source and is compared
   assign perm_rsp_reason[4] = scan_out[0];

Diagnosis and fixes
-------------------

``perm_rsp_reason[4]`` is tied low in the RTL, because reason codes end at 11
(the interface specification, section Bank ports). The constraints now hold
it at 0 by case analysis with that reason, and the early sign-off run accepts
the exception.

Synthesis drove that port and the four scan outputs from one tie cell. The
stitching script removed the tie cell when it moved ``scan_out[0]`` to the end
of chain 0, which left ``perm_rsp_reason[4]`` undriven. The script now
removes a tie cell only once it drives nothing. The equivalence check then
passed.

At global placement the cells are not yet on rows, so their rails meet no
follow-pin strap. ``check_power_grid`` now runs with ``-floorplanning`` before
detailed placement, and every supply pin is still checked for a net. For the
same reason the halo check looks at rows until the cells are legal (``LEGAL=1``
adds the cells).

The chain tracer followed a flop's functional inverter to an output port and
took the port for a second flop. It now stops only at ``SI`` pins and
``scan_out`` ports.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - ``ci_checks.tcl``
     - 4 failures
     - 0 failures
   * - ``check_floorplan.tcl``
     - 6 halo and 5 chain failures
     - 0 failures
   * - equivalence, global placement
     - refused (exit 3)
     - equivalent (exit 0)
