Checks of the top beside sign-off
=================================

Five scripts under ``flow/top`` measure what the sign-off command does not:
the bank clock pins against their stations, the slew at every pin of the
clock trees, the cells of each level with the SLVT share at the top, the
channels between the banks, and the bus legs of the spine. ``make
signoff-top`` runs them after the sign-off run, on the final layout with
its extracted parasitics, and fails if one fails. The clock scripts load one
corner and one mode in each session. Each script was run once on an input
that must fail.

.. list-table::
   :header-rows: 1

   * - script
     - bound
     - bad input
     - what it printed
   * - ``clock_skew.tcl``
     - bank registers (pin arrival plus the view's clock tree path) within
       47.1 ps of the mean arrival at their station
     - the routed top read with the placed bank views
     - ``clock fail: slow: rdr_bank_slow.lib gives no clock tree path for
       clk``, and ``u_bank_n0`` 1,028.9 ps from station 0
   * - ``clock_slew.tcl``
     - 60 ps at every corner (the constraints' clock-path limit)
     - the placed top, before the tree
     - 3,814 pins over 60 ps, the worst 36,268 ps at ``u_bank_s3/clk``
   * - ``size_check.tcl``
     - each level within 10% over its planned cells, SLVT at most 28% of
       the top's cells
     - the bank's DEF given as the top's
     - ``size fail: the top holds 0 banks, not 8``
   * - ``channels.tcl``
     - channels between banks at most 12 um
     - the final DEF with ``u_bank_n2`` moved 6 um east
     - ``channel fail: u_bank_n1 to u_bank_n2 is 15.996 um``
   * - ``spine_report.tcl``
     - spine hops at most 65% of the period, bank hops at most 40%
     - the routed top before the spine targets were repeated after the tree
     - ``spine fail: inst_req spine at position 3 (hub) takes 69% of the
       period``

Results on the final layout
---------------------------

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - fast
     - typical
   * - bank registers against their station (ps)
     - +11.4 to +15.8
     - -9.9 to +1.9
     - -3.1 to +5.8
   * - top register arrival (ps)
     - 586 to 639
     - 385 to 412
     - 459 to 494
   * - worst clock-tree slew (ps)
     - 59.0
     - 46.8
     - 47.6

Both modes give the same clock figures, since the trees do not depend on
``scan_en``. The channels are 9.996 um and the spine 30.24 um. The spine
legs are listed in the spine record.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - plan
     - against the plan
   * - bank
     - 18,464
     - 20,000
     - -7.7%
   * - top
     - 16,999
     - 12,000
     - +41.7%
   * - all levels
     - 164,711
     - 172,000
     - -4.2%

The top fails its count. Of its 16,999 cells, 3,367 are hold buffers and
3,437 repair buffers, for which the plan's figure has no line. The hold
buffers stand mostly before the context lines and the ingress registers,
which the early ingress clock makes hard to hold, and before the station
registers of the response legs. The top has no SLVT cell.
