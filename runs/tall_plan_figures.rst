Tall outline plan figures
=========================

The plan's section Tall outline and the bus plan's section Tall outline
were written from the tall top's settings and scripts (``flow/tall.mk``,
``flow/tall/``), its sign-off configuration and the RTL of the fourth copy,
before any layout of the tall top. The copy was made with ``make
tall-src``, which exited 0 and applied the patch without rejects::

   patch -s -p1 -d build/tall/src < eco/tall/rtl.patch && true
   printf '%s\n' eco/tall/rtl.patch > build/tall/src/patched

No synthesis, layout or sign-off run was made for this record.

Track shares
------------

The first plan gave the request and response trunks 53% of the clear M7
tracks of the hub column and the update trunk about 25% of the clear M5
tracks. Both were derived again from the platform's technology LEF (M5
pitch 48 nm, M7 pitch 64 nm, both vertical) and the core grid of
``flow/top/pdn.tcl``, which the tall grid sources unchanged. A pair of
straps is counted as blocked across its width and its gap, with a track's
spacing on either side, as the strip's spine was.

* M7: 30.24 um gives 472 tracks. The M7 straps (0.544 um wide, 0.544 um
  apart, a pair every 21.6 um) put two pairs in the column, with their VDD
  straps centred at x = 6.48 um and 28.08 um, each pair taking 27 tracks,
  so 418 are clear. The wires are the hub's buses as they leave
  its registers, with valid and bank number: 77 for the instrument request,
  78 for the permission request, and the responses 61 and 7, 223 in all,
  which is 53%.
* M5: 630 tracks. The M5 straps (0.12 um wide, 0.072 um apart, a pair
  every 5.4 um) put five pairs in the column, with their VDD straps centred
  at x = 3.78 um to 25.38 um, each pair taking 8 tracks, so 590 are
  clear. The update bus holds 144 wires (valid 1, bank
  3, table 2, way 2, address 8, data 128), which is 24%, not 25%.

Counting the 8 tracks in the gap of each M7 pair as free would give 51%.

The strap positions were read from the placed strip top of release 1.6's
build (``build/gated/top/place.def``), whose hub column spans the same x
as the tall outline's and whose grid is the same. Its M5 and M7 straps at
those x run over the whole height of the hub column. The next M5 pair, at
x = 30.78 um, stands in the spine only, because the banks' halo starts at
x = 30.216 um.

Other figures
-------------

The outline's sums, the rows' y, the mid-height of 354.78 um and the
356.4 um between the spines (66 pitches of 5.4 um) follow from the bank's
159.30 um and the settings of ``flow/tall/config.mk``. The sources of
``signoff/rdr_tall.toml`` hold 432 VDD points (nine straps, 16 joins, 3
points) and 384 VSS points (eight straps). The spare plan's loop gives 32
rows from y = 697.40 um to 15.40 um and 64 clusters, 768 cells with the
ties.

.. list-table::
   :header-rows: 1

   * - figure
     - first plan
     - derived
   * - request and response trunks, share of clear M7 tracks
     - 53%
     - 53% (223 of 418)
   * - update trunk, share of clear M5 tracks
     - about 25%
     - 24% (144 of 590)
   * - die
     - 361.0 x 709.56 um, 256,151 um²
     - the same
   * - supply points, VDD and VSS
     - 432, 384
     - 432, 384
   * - spare grid
     - 32 rows, 64 clusters
     - 32 rows, 64 clusters, 768 cells
   * - farthest hub cell from a cluster
     - within 20 um
     - up to about 20.4 um in the bottom rows

Weaknesses found
----------------

The spare grid's last row stands 13.24 um above the core's south edge,
and the clusters stand about 7.3 um from the column's edges and from its
middle. A logic cell in the bottom rows of the hub column at x below about
1.46 um, between about 15.26 um and 16.03 um, or above about 29.83 um lies
beyond the 20 um reach. Rows started 11.6 um under the north edge would
keep every cell within about 18.9 um. The spare-cell check judges the
reach on the final layout, so a layout that places logic there fails it.

``flow/tall/config.mk`` set ``CLOCK_HUB_DELAY = 4``, and ``flow/tall.mk``
passed ``CLOCK_HUB_DELAY=6`` on the flow's command line, which takes
precedence. The layouts that followed set the count in ``flow/tall.mk``
alone (three cells in the release layout, run record Release 1.7 layouts).

Both weaknesses were taken up: the spare rows are now spread evenly over
the core's height at most 21 um apart (34 rows, 68 clusters, 816 cells),
and the release layout's farthest hub cell lies 17.79 um from a cluster.

The middle channel of 7.56 um is the second width at which the spines
stand a whole number of M8 pitches apart. The first is 2.16 um, two
halos and no rows, and the plan does not say why it was not taken.

Not checked
-----------

The trunk hop estimate of 490 to 520 ps, the power estimate of +1.4 mW
and the clock arrivals rest on the strip's runs, not on a layout of the
tall top. The track shares leave out the clock trunk, the pins and the
hub's own wiring in the column.
