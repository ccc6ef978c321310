Port band of the bank
=====================

Without a fence the placer put the port registers, the entitlement check and
the update receiver next to the channels and the foot of the phase table, and
left the band along the south edge nearly empty. The bank then met the clock
with 61.6 ps to spare at 63 segments. The band is now an inclusive region that
holds ``rdr_entitle``, ``rdr_bank_update`` and every register whose ``D`` is
fed by an input port or whose ``QN`` drives an output port, directly or
through one inverter. Both modules are kept apart in synthesis so that the
floorplan finds them by module name. Other cells, such as the port buffers,
may stand in the band too.

Failing path
------------

With the band in place one path missed by 10.6 ps, from the instrument key
register in the band to the address of way 2, whose pins lie 78 to 80 um up
the 84 um of the 256x128 macro::

   Startpoint: u_inst.input_key[9]$_DFF_P_
   Endpoint: u_inst.g_way[2].u_sram.u_macro
      122.7  476.6 v _3121_/SN (FAx1_ASAP7_75t_R)
       74.1  550.7 v _3124_/SN (FAx1_ASAP7_75t_L)
      100.7  651.4 ^ rebuffer2277/Y (INVx1_ASAP7_75t_L)
        1.3  873.6 v u_inst.g_way[2].u_sram.u_macro/addr_in[6] (fakeram_256x128)
   -10.6   slack (VIOLATED)

The way hash (parity trees built from full-adder sums) and about 125 um of
wire from the band to the address pins make up the path. The planned columns
fix the orientation of the macros, so the pins stay at the top of each
column.

Fix
---

The setup repair after detailed placement now aims 20 ps past the clock,
and the slew and load repair runs once more after it for the buffers that it
adds. Three slew misses of 13 ps on buffers in the update receiver went with
that second pass.

.. list-table::
   :header-rows: 1

   * - run, 63 segments
     - WNS (ps)
     - TNS (ps)
     - cells
   * - no fence
     - 61.6
     - 0.0
     - 17,744
   * - port band
     - -10.6
     - -10.6
     - 18,002
   * - port band, repair to 20 ps
     - 66.0
     - 0.0
     - 17,461

The worst path of the final bank (62 segments) runs from the permission SRAM
of way 3 through the 19-bit quantity compare of the entitlement check, at
83.0 ps.
