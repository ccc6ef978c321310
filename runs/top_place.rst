Placement of the top
====================

The top ``rdr`` was placed with the eight banks as macros, the scan flops
swapped in after the floorplan and the 33 chains stitched after global
placement. Figures are taken after detailed placement at the slow corner,
with ideal clocks and wires estimated from the placement. The hold column is
the worst hold slack over both corners, before any hold repair. The first
trials ran on a stand-in for the bank (a 160 x 160 um outline with its pins
in port order on one edge, supply pins on M6, and a Liberty file that asked
60% of the period on every input and gave 60% on every output), kept
outside the repository. The last runs read the bank's placed views at 62
segments.

Regions kept through legalization
---------------------------------

The hub, the apb logic and the four spine stations were first placed in
regions that stayed on until the end. The stand-in top missed by 565 ps, on
the verdict outputs::

   Startpoint: u_verdict.verdict_data[61]$_DFF_P_
   Endpoint: verdict_data[61] (output port clocked by clk)
      148.8 v rebuffer5462/Y (BUFx12f_ASAP7_75t_SL)
      340.2 ^ rebuffer5465/Y (INVx2_ASAP7_75t_SL)
     1008.3 ^ verdict_data[61] (out)
   -565.3   slack (VIOLATED)

``rebuffer5465`` stood at x = 192 um, in the channel between ``u_bank_n0`` and
``u_bank_n1``, 190 um east of the pin. The legalizer keeps every cell that
belongs to no region out of all regions, and the repairs place their own
buffers the same way, so buffers on hub nets were carried to the nearest
free rows, in the channels. Adding each new cell to the region that held it
before legalization made it worse (-912 ps), because the repair's buffers
were already placed outside the regions when they were made. On a copy of
the database, 3,338 of 6,675 cells outside the regions moved more than
20 um in one legalization.

The regions now steer global placement only and are dropped before repair
and legalization. Ports get their buffers before global placement, and the
buffers and inverters between a port and its register join the ingress or
verdict region against the pins, with the core reset synchronizer that
``hdr_ready`` reads. The stand-in top then met the clock by 80 ps.

Spine hops
----------

With its whole period to spare, a spine hop is left slow by a repair that
stops at zero slack: on the stand-in, the request and response hops to
position 3 took 77% to 83% of the period, over the 65% at which the bus
plan adds a mid-spine station. The placement repair therefore aims the
spine hops at the plan's 52% (request and update) and 55% (response) with
``set_max_delay`` for that step only. On the legalized placement the repair
took those targets, 425 ps off at the start, to be out of reach, and
stopped after a few sizing steps with the hops at 60% to 64%.

Moved ahead of legalization, the same repair reached 51% on the first bank
views and 61% on the next. Closing the targets in over three rounds left
the reset input ``rst_n`` 116 ps over its 941 ps bound to the synchronizer
at position 3, because the repair stopped before it reached that path. The repair now runs
first on the constraints alone and then on the targets, with the router's
own setting that closes every end within reach (``tools/top_repair.tcl``).
That reached 50% on every spine hop, but the update station at position 3
took 47% of the period to its bank pins over 144 um of wire, against the
bank's budget of 40%: the station registers sat where the long spine wire
pulled them. Station registers are now placed under the bank pins of their
leg, and the hub's spine registers at the spine's mouth.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cells
     - worst hop (%)
   * - stand-in, regions to the end
     - -565.3
     - -26,623.0
     - -7.6
     - 13,858
     -
   * - stand-in, regions for global placement only
     - 80.3
     - 0.0
     - -8.6
     - 11,872
     -
   * - bank views, targets after legalization
     - 69.1
     - 0.0
     - -7.1
     - 13,510
     - 64 spine
   * - bank views, targets in three rounds
     - -115.9
     - -231.7
     - -8.5
     - 12,874
     - 62 spine
   * - constraints, then targets with every end closed
     - 131.3
     - 0.0
     - -8.6
     - 13,065
     - 50 spine, 47 bank
   * - stations under their pins, spine registers at the mouth
     - 125.2
     - 0.0
     - -8.5
     - 13,138
     - 53 spine, 35 bank

The last run is the top's placement: 13,138 cells and 2,361 um2 of cells
beside the banks, no SLVT cell (synthesis chose three, and the repair is
barred from SLVT), 29.8% LVT. Its worst path is the scan hop from
``u_verdict.verdict_data[17]`` into the chain of ``u_bank_n2`` (125.2 ps),
then the ingress register into the symbol hash (135.6 ps) and ``hdr_ready``
from the core reset synchronizer through its AND (139.1 ps).
Global placement ended at an overflow of 0.22. The legs are listed in the
spine record.

Failed or not checked
---------------------

* Hold: the ingress inputs miss hold by up to 8.5 ps at the fast corner
  (``hdr_data[6]`` into ``u_ingress.ingress_data[6]``). Hold repair waits for
  the clock tree.
* Slew: all 64 slew violations lie on the nets of the banks' ``scan_out``
  pins. The bank's view gives those pins 35 to 43 fF of their own and 318
  to 452 ps of transition at the smallest load, against a limit of 320 ps,
  so the bank must drive its scan outputs from a buffer at the pin.
* The flow's ``check_setup`` lists the 33 scan flops at the heads of the
  chains as unconstrained in function, where ``scan_in`` is bounded by
  ``set_max_delay`` alone. The sign-off tool's early run, from a
  configuration kept outside the repository, passed constrained and
  exceptions in both modes on this placement, and failed sdc on the derate
  of the banks only because that configuration used the slow view as the
  typical one: sign-off needs a typical view of the bank as well.
* Not run: the clock tree, global and detailed routing, the power grid's
  drop, shift-mode timing on the layout and equivalence of the placed
  netlist.
