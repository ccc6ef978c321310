First sign-off run of the bank
==============================

``make signoff-bank`` ran ``signoff run signoff/rdr_bank.toml`` whole on the
routed bank, with the synthesized netlist, the final DEF and the GDS. It took
14 minutes on 6 cores and ended ``SIGNOFF FAIL`` with 20 checks passed. Timing,
clocks, electrical limits, routing, DRC, LVS, power and IR drop passed at the
first run. Short excerpts are kept in ``signoff/reports/rdr_bank``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, slow corner
     - 134 ps
     - 0
   * - hold slack, fast corner
     - 10.9 ps
     - 0
   * - port registers from the mean arrival
     - 12.6 ps
     - 47 ps
   * - clock pin slew, typical corner
     - 35.4 ps
     - 60 ps
   * - static IR drop, VDD and VSS
     - 0.48% and 0.46%
     - 1.5%
   * - power on the workload
     - 41.0 mW, 36.8 of it in the SRAMs
     -
   * - placed cells, SRAMs and taps left out
     - 18,456
     -
   * - router markers, DRC markers outside the stock rules
     - 0 and 0
     - 0

The IR drop is taken with the supply fed where the top's M7 straps over the
bank, 10.8 um apart, meet the bank's M6 pins (435 points on VDD and 450 on
VSS), as the top's grid joins them.

Name of the tied output
-----------------------

Three checks failed on one port::

   fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": perm_rsp_reason[4]
   fail outputs: 1 of 68 outputs differ from the synthesised netlist: perm_rsp_reason[4]
   fail outputs: 1 of 68 outputs differ from the RTL: perm_rsp_reason[4]

The scan stitching takes the scan outputs off the tie cell that synthesis
shares between them and ``perm_rsp_reason[4]``, but the tie's net kept the
name ``scan_out[0]``::

   - scan_out[0] ( PIN perm_rsp_reason[4] ) ( _3990_ L ) + USE SIGNAL

A reader of the DEF takes that net for the port ``scan_out[0]``, which the
last flop of chain 0 drives too. Before the final DEF is written, a net that
carries another port's name is now named after the port that it drives. The
layout is otherwise the same database. ``--only structure,equiv,rtl`` then
passed all three, the RTL comparison with 24 of 27,213 points on 20,000 random
cycles.

Open items
----------

The bench's ``apb_reset`` test fails on the RTL, so the bench, coverage,
mutants and gate-level checks fail or stop with it::

   fail run/test=apb_reset: BENCH FAIL apb_reset: 1 errors, after: error: flip cut by APB reset 0
   took effect after STATUS.BUSY read 0: tag 0000025d accepted at edge 920 (slot 20) saw the new
   table, BUSY read 0 in slot 19

The failure lies in the APB reset and the update crossing of the top against
the testbench, not in the bank's layout. The record check has no row of the
bank in ``runs/signoff.csv`` yet. These stand in ``signoff/pending``.

Checks of our own
-----------------

``make check-bank`` measures what sign-off does not, one corner a session,
on the extracted layout. All passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bound
   * - SRAM clocks ahead of the register mean, slow corner
     - 43.0 to 52.5 ps
     - 25 to 55 ps
   * - port registers from the mean, every corner
     - 12.5 ps at most
     - 47 ps
   * - slew at every pin of the tree, typical corner
     - 40.0 ps
     - 60 ps
   * - slew at every pin of the tree, slow corner
     - 55.6 ps
     - 60 ps
   * - cells, SRAMs counted, taps and fill not
     - 18,464
     - 20,000
   * - utilization of the core by cells, taps and SRAMs
     - 52.4%
     - 53% within 2 points
   * - SLVT share of the cells
     - 3.0%
     - 28%

``make test-check-bank`` shows each check failing on a bad input: the placed
bank without a tree fails the clock checks (SRAMs 348 to 1,866 ps off the
mean, 9,019 tree pins over 60 ps at the fast corner), and the routed bank with
every cell turned SLVT fails the size check at 100%.
