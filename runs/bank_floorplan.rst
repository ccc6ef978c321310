Bank floorplan and outline
==========================

The bank is a square of 159.30 um, placed R0 with every port on its south
edge. Its eight SRAMs stand in four columns against the north edge, each a
256x128 above the 256x64 of the same way. Columns 0 and 2 are mirrored (MY)
and columns 1 and 3 are not, so the pins of each pair, on the left edge of
the SRAM as drawn, face the logic channel between them. The phase table fills
the slot between the pairs, and the band along the south edge holds the port
registers, the entitlement check and the update receiver.

Outline
-------

The outline follows from the placed bank at 62 segments, in the run with
the earlier outline of 159.732 x 159.840 um, at 53% utilization of the core
by cells, taps and SRAMs.

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - standard cells and taps, placed
     - 4,483.4
   * - hold buffers, estimated (2,418 of BUFx2, 0.0729 um2)
     - 176.3
   * - SRAMs (4 x 16.72 x 84.0 and 4 x 16.72 x 42.0)
     - 8,426.9
   * - sum
     - 13,086.6
   * - core at 53%
     - 24,691.7

A square core of that area is 157.14 um on a side, which is 2,910 sites of
0.054 um and 582 rows of 0.27 um. Four rows (1.08 um) between core and die on
every side give a die of 159.30 x 159.30 um. At a bank pitch of 170 um the
channels between banks at the top are 10.7 um wide. Placed at this outline
the bank has 4,417.2 um2 of cells and taps, so 52.7% with the hold estimate
and 52.0% without it.

Macros and regions
------------------

SRAM x positions lie on the site grid and y positions on the M4 tracks that
carry the SRAM pins (pitch 0.048 um, offset 0.012 um). The 256x128 tops lie
within 0.012 um of the core's top edge.

.. list-table::
   :header-rows: 1

   * - column
     - x (um)
     - orientation
     - pins face
   * - 0
     - 1.080
     - MY
     - east, channel A
   * - 1
     - 36.828
     - R0
     - west, channel A
   * - 2
     - 105.732
     - MY
     - east, channel B
   * - 3
     - 141.480
     - R0
     - west, channel B

.. list-table::
   :header-rows: 1

   * - space
     - size (um)
   * - logic channels A and B
     - 19.03 wide
   * - between the pairs
     - 52.18 wide
   * - phase table region (exclusive, inside the 1.08 um halos)
     - 50.0 x 126.0
   * - port band region (inclusive, core bottom to the 256x64 halo)
     - 157.1 x 30.0
   * - 256x128 rows of the columns
     - y 74.208 to 158.208
   * - 256x64 rows of the columns
     - y 32.208 to 74.208

The channels were narrowed from 20.1 to 19.0 um so that the pairs stand about
53 um apart, as the plan has them, inside a core that loses 2.16 um of width to
its margins.

Pins and supplies
-----------------

The 369 signal ports lie on M5 tracks along the south edge, every 0.384 um,
in the order of the data flow from west to east: instrument request,
instrument response, permission request, permission response, update, then
``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out``. Each group
is separated by 24 tracks. Signals route on M2 to M6. The grid has follow-pin
rails on M1 and M2, M5 and M6 straps at a 5.4 um pitch, and M5 straps at a
2.4 um pitch over each SRAM, which join its M4 rails and reach the M6 straps.
VDD and VSS are pins on M6.

Checks
------

``make ci-bank`` reads this floorplan back from the DEF of the global
placement and passes: utilization 51.6% before repair, no row in a halo,
ports on the south edge and in order, the column orientations and stacking,
channels of 19.03 um on every pin side, nothing above M6, and four chains of
2,190 or 2,191 flops. With ``LEGAL=1`` on the detailed placement it also finds
no cell in a halo. ``make test-check-floorplan`` mirrors column 1 and shows the
check failing on it.
