First placement of the bank
===========================

The first placement of ``rdr_bank`` at 64 segments, with the scan flops
swapped in after the floorplan and the chains stitched after global
placement, missed the 941 ps clock by 178.6 ps at the slow corner. Figures
here and in the run table are taken after detailed placement with wires
estimated from the placement and ideal clocks. The hold column is the worst
hold slack over both corners, before any hold repair.

Failing paths
-------------

All five worst paths ran from the permission request's segment register to
the read-data registers of the phase table::

   Startpoint: u_perm.input_segment[6]$_DFF_P_
   Endpoint: u_phase/read_data[51]$_DFF_P_
      116.1  116.1 v u_perm.input_segment[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   ...
       72.9  905.1 v u_phase/rebuffer1719/Y (BUFx3_ASAP7_75t_SL)
       69.7  974.8 v u_phase/_16225_/Y (OA331x1_ASAP7_75t_L)
   -178.6   slack (VIOLATED)

The fast corner listed ``scan_en`` to the ``SE`` pins of the phase table as
its worst setup paths.

Diagnosis
---------

The platform bars ``SDF*`` so that synthesis maps no scan flops, and the flow
had taken that list over. After the swap every register is an SDFH, so the
resizer could size none of the 8,891 flops, and the segment register drove
its decode tree from a SDFHx1 at 116 ps clock-to-output. The flow also timed
``scan_en`` as a one-cycle input into some 9,000 ``SE`` pins, whose setup time
is about 100 ps at the slow corner, so the resizer spent its effort on a net
that changes only between shift and capture. No setup repair ran after
detailed placement.

Fix
---

* ``SDF*`` left the flow's barred list (``DFFHQx4`` and ``ICG*`` stay barred).
  Synthesis still bars it.
* Without a sign-off mode the constraints leave ``scan_en`` free and give it
  ten cycles, with the hold check kept on the launching edge. Sign-off reads
  the same file with ``scan_en`` held by case analysis.
* A setup repair and a second legalization run after detailed placement.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cells
   * - before
     - -178.6
     - -6650.6
     - 17.9
     - 17,806
   * - after
     - 73.8
     - 0.0
     - 16.0
     - 17,800

Not checked here: clock tree, hold repair and routing.
