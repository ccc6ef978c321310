RTL freeze
==========

The RTL of both levels is frozen at commit ``ae11881``. Its last change was
commit ``d09668d``, which dropped an update command whose request falls
before its reserved slot. From the freeze on, an RTL change needs a reason
from a report, a review or a failing test, and coverage runs in CI.

At the freeze the testbench's eleven runs pass on the RTL and on both
netlists of the bank, and the sign-off checks coverage and mutants pass at
both levels. The figures below come from the whole sign-off run of the bank
that gave SIGNOFF PASS (``signoff/reports/rdr_bank/summary.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard-cell area of the bank (no fill, decap or tap)
     - 4,402.3 um2
   * - macro area of the bank (four 256x128 and four 256x64 SRAMs)
     - 8,426.9 um2
   * - placed cells of the bank, SRAMs included
     - 18,456
   * - utilization (cells, taps and macros over the core)
     - 52.4%
   * - bank outline (die), core
     - 159.30 x 159.30 um, 157.14 x 157.14 um

The outline follows from the placed cells, taps and estimated hold buffers
(4,659.7 um2) and the SRAMs (8,426.9 um2), 13,086.6 um2 in all, at 53%
utilization, which gives a core of 24,692 um2, 157.14 um on a side, with
1.08 um to the die edge (runs/bank_floorplan.rst). The routed bank, with
the hold buffers that it really needed, comes to 52.4%.
