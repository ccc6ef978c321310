Viseite-RDR bank budgets
========================

Every bank of Viseite-RDR is the same hardened block, ``rdr_bank``, closed once
and placed at eight positions, four north of the spine and four mirrored south
of it. Its port budgets are therefore one set, which must hold at every
position. Each bank input goes straight into a register in the bank's port
band, and each output comes straight from one, so every port path runs from a
register in a spine tap to a register in the bank or back (Viseite-RDR plan,
sections Pipeline and Bus plan).

The set
-------

Budgets count from the mean clock arrival at the registers. The top drives each
bank's ``clk`` pin early by the bank's insertion delay, so the taps and the
bank's port registers see one arrival, and the two sides of a port path share
one period of 941 ps. The first set gives the top 40% of the period on every
port in ``func``, 376 ps as input arrival and 376 ps as output delay. The bank
keeps the rest less the setup uncertainty of 28 ps, which is 537 ps.

On the hold side the top is given no credit. Inputs arrive at 0 ps at the
earliest and outputs have a minimum output delay of 0 ps, so hold inside the
bank closes at any position without help from a tap's clock-to-output.

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - input arrival
     - output delay
   * - ``func``
     - every port but ``clk`` and ``scan_en``
     - 0 ps to 376 ps
     - 0 ps to 376 ps
   * - ``func``
     - ``scan_en``
     - held at 0 by case analysis
     -
   * - ``shift``
     - every port but ``clk``
     - 0 ns to 5 ns
     - 0 ns to 5 ns

In ``shift`` the clock runs at 10 ns and every port gets half of it, like the
top's scan ports. The bank's own run drives every input from a
``BUFx4_ASAP7_75t_R`` and loads every output with 5 fF.

Instrument request
------------------

Ports ``inst_req_valid``, ``inst_req_bucket[7:0]``, ``inst_req_key[63:0]`` and
``inst_req_version``, into the bank input register at E3.

.. list-table::
   :header-rows: 1

   * - side
     - path
     - time
     - use (estimate)
   * - top
     - tap station register (E2), clock-to-output, up to 110 um of wire on M5
       to the pins of two banks
     - 376 ps
     - about 150 ps
   * - bank
     - pin to the input register in the port band, with its setup
     - 537 ps
     - about 80 ps

Permission request
------------------

Ports ``perm_req_valid``, ``perm_req_bucket[7:0]``, ``perm_req_firm[15:0]``,
``perm_req_segment[6:0]``, ``perm_req_version``, ``perm_req_order_type[3:0]``,
``perm_req_side[1:0]``, ``perm_req_quantity[31:0]`` and
``perm_req_lot_class[3:0]``, into the bank input register at E11.

.. list-table::
   :header-rows: 1

   * - side
     - path
     - time
     - use (estimate)
   * - top
     - tap station register (E10), clock-to-output, up to 110 um of wire on M5
       to the pins of two banks
     - 376 ps
     - about 150 ps
   * - bank
     - pin to the input register in the port band, with its setup
     - 537 ps
     - about 80 ps

Update
------

Ports ``upd_valid``, ``upd_table[1:0]``, ``upd_way[1:0]``,
``upd_address[7:0]`` and ``upd_data[127:0]``, into the update receiver's input
register at E3 or E11.

.. list-table::
   :header-rows: 1

   * - side
     - path
     - time
     - use (estimate)
   * - top
     - tap update station, clock-to-output, up to 110 um of wire on M5 to the
       pins of two banks
     - 376 ps
     - about 150 ps
   * - bank
     - pin to the update receiver's input register, with its setup
     - 537 ps
     - about 80 ps

Instrument response
-------------------

Ports ``inst_rsp_valid``, ``inst_rsp_hit``, ``inst_rsp_index[15:0]``,
``inst_rsp_segment[6:0]``, ``inst_rsp_lot_class[3:0]``,
``inst_rsp_collar_low[15:0]`` and ``inst_rsp_collar_high[15:0]``, from the
bank output register at E6.

.. list-table::
   :header-rows: 1

   * - side
     - path
     - time
     - use (estimate)
   * - bank
     - output register, clock-to-output, wire and buffer to the pin
     - 537 ps
     - about 120 ps
   * - top
     - up to 110 um of wire on M5, the tap's OR of its north and south banks,
       setup of the return station (E7)
     - 376 ps
     - about 100 ps

Permission response
-------------------

Ports ``perm_rsp_valid``, ``perm_rsp_accept`` and ``perm_rsp_reason[4:0]``,
from the bank output register at E14.

.. list-table::
   :header-rows: 1

   * - side
     - path
     - time
     - use (estimate)
   * - bank
     - output register, clock-to-output, wire and buffer to the pin
     - 537 ps
     - about 120 ps
   * - top
     - up to 110 um of wire on M5, the tap's OR of its north and south banks,
       setup of the return station (E15)
     - 376 ps
     - about 100 ps

Clock, reset and scan
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - budget
     - path inside the bank
   * - ``clk``
     - none, driven early by the bank's insertion delay
     - the bank's tree, with the SRAM clock pins about 40 ps ahead of the
       registers
   * - ``rst_n``
     - 376 ps in ``func``
     - a buffer tree to every register that the bank resets (valids, counters,
       the clear sequence), 537 ps with setup, about 150 ps used (estimate)
   * - ``scan_en``
     - held at 0 in ``func``, 5 ns in ``shift``
     - a buffer tree to every scan flop and clock gate
   * - ``scan_in[3:0]``
     - 376 ps in ``func``, 5 ns in ``shift``
     - pin to the first flop of each chain
   * - ``scan_out[3:0]``
     - 376 ps in ``func``, 5 ns in ``shift``
     - last flop of each chain to the pin

``rst_n`` comes from a register in the bank's tap and is timed as data. It is
the only port path that fans out inside the bank, and its buffer tree must
reach the far SRAM columns, so it uses more of its share than the data ports.

Margins of the first set
------------------------

With the estimates above, the first set leaves about 200 ps or more unused on
each side of every data port. The margin is wide on purpose, because neither
level has been placed. A station's wire and OR input load a bank output with
up to about 25 fF (estimate), against the 5 fF of the bank's own run, so a
response pin can be slower in place than in the bank's run. The top's run
covers that difference through the bank's timing view.

How the set is checked
----------------------

The bank's sign-off configuration states the set as its port limits. The
bank's own sign-off run times the bank in both modes at the slow and the fast
corner against those limits, from the mean clock arrival, and holds the spread
of clock arrival at the port registers to the sign-off limit.

The bank's timing views are written for each corner in a session that has that
corner alone loaded, from a constraint file without a driving cell on ``clk``.
A driving cell on the clock port would be counted into every arc of the view.

The top's sign-off run times the top with those views at all eight instances.
It checks each position's real outside path against the bank's real inside
arcs, but it neither checks that the two levels' budgets match nor sees paths
inside a bank.

Flat timing across both levels holds the set. The project's own script reads
the final netlist and the extracted parasitics of each level, those of the bank
once for each instance, and times the whole design in both modes at both
corners. A path that passes both levels' runs and fails flat is a budget fault.

After the first placement of both levels, the inside use of each interface is
taken from the bank's run and the outside use at each position from the spine
report. The set then moves margin to the side that needs it, with the worst of
the eight positions deciding the top's share, and it stays one set for all
eight. Each change is kept in the run records with its figures before and
after.

IR drop
-------

The static drop on each rail is limited to 3% of the supply. The drops of the
two levels add, so the limit is split between them, and each level's limits
file states its own share.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured from
     - measured to
     - at 0.7 V
   * - bank
     - 1.5%
     - the bank's M6 supply pins
     - its cells and SRAMs
     - 10.5 mV
   * - top
     - 1.5%
     - the top's supply sources
     - the bank's M6 pins and the top's own cells
     - 10.5 mV

The bank's drop is computed with 2.0 mW for each 256x128 and 1.2 mW for each
256x64, 12.8 mW for the SRAMs of one bank. A bank draws about 22 mA in all
(estimate), and at the top each bank counts with the power of its own run.
