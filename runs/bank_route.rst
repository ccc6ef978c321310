Routing of the bank
===================

The bank routes on M2 to M6 with its supply on the M5 and M6 straps and its
pins on M6. The flow judges the global route before it starts the detailed
one: ``make route-bank`` stops unless the router reports no overflow of the
tracks and the slow corner's setup is within 20 ps of the clock. Fill and
decap cells go in before the detailed route, so that the router sees their
metal. The bank has no antenna rules to repair.

Overflow against the router's reserve
-------------------------------------

The global router keeps a quarter of each layer back for the detailed route
and also reports the gcell edges that eat into that reserve, each marked as
having free tracks left. ``make grt-bank`` prints both counts. Only an
overflow of the tracks themselves stops the flow. The final bank has neither.

Buffers across the SRAMs
------------------------

With the regions of the phase table and the port band kept through the
placement repair, the global route ended 48 tracks into its reserve, along the
pin edges of SRAM columns 1 and 2::

   [INFO GRT-9010] 48 gcell edges exceed the adjusted capacity by 48 tracks; all have free tracks.
   bbox = (36.4800, 58.1400) - (37.0500, 58.7100)

The nets there ran from repair buffers in logic channel A to the phase table,
across column 1::

   net1398: u_update/rebuffer1398/Y(34,58) u_phase/g_segment[61].g_version[1].entry[34]$_DFF_P_/D(59,56) ...
   net3124: rebuffer3124/Y(35,37) u_phase/g_segment[19].g_version[1].entry[19]$_DFF_P_/SE(58,45) ...

Legalization keeps every cell out of a region that it is no member of, so the
buffers that the repair added for the phase table's write data and scan
enable stood outside it. The regions are now released after global placement,
and the route ended with no overflow of either kind.

Stacked SRAMs
-------------

The first detailed route left four markers that the router does not count
as its own, one at the joint of each SRAM column::

   violation type: Metal Spacing
   srcs: net:_0757_ inst:u_perm.g_way\[0\].u_sram.u_macro
   bbox = (17.7760, 74.2080) - (17.8000, 74.2560) on Layer M4

The lowest pin of each 256x128 (``rd_out[0]``, 0.048 um above its edge) lay
0.048 um from the M4 blockage of the 256x64 below it, which as wide metal
needs 0.072 um. One M4 pitch between the macros moved the marker to the two
blockages, 0.048 um apart. The 256x64 now stands two M4 pitches (0.096 um)
below the 256x128, and every pin stays on its track.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - overflow (tracks, into the reserve)
     - router markers
     - WNS slow at global route (ps)
   * - SRAMs abutted
     - 0, 0
     - 4
     - 27.5
   * - one pitch apart
     - 0, 0
     - 4
     - 57.7
   * - two pitches apart, regions kept through repair
     - 0, 48
     - not routed
     - 75.8
   * - two pitches apart, regions released
     - 0, 0
     - 0
     - 90.6

The final detailed route took 5 s on 6 threads and left no marker, with
307,419 um of signal wire. After extraction the slow corner has 124 ps of
setup slack and the worst hold is 11 ps, at the fast corner. Placement,
clock tree, routing, fill, extraction and the GDS take about two minutes
from the netlist.

Note that small changes upstream move the placement and the count of repair
buffers by several hundred cells, and with them the overflow into the reserve
at the SRAM pin edges. The runs with the SRAMs abutted or one pitch apart
ended with none.
