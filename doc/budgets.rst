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

Budgets count from the mean clock arrival at the bank's registers. The top
drives each bank's ``clk`` pin early by the bank's insertion delay, so the taps
and the bank's port registers see one arrival, and the two sides of a port
path share one period. The set gives the top 40% of the period on every port,
as input delay and as output delay, and only the scan ports in ``shift`` get
more. In ``func`` that is 376.4 ps, and the bank keeps the rest of the 941 ps
period less the setup uncertainty of 28 ps, which is 536.6 ps.

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - input delay
     - output delay
   * - ``func``
     - requests, update, ``rst_n``, ``scan_in``
     - 20 ps to 376.4 ps
     -
   * - ``func``
     - responses, ``scan_out``
     -
     - 0 ps to 376.4 ps
   * - ``shift``
     - requests, update, ``rst_n``
     - 20 ps to 4,000 ps
     -
   * - ``shift``
     - responses
     -
     - 0 ps to 4,000 ps
   * - ``shift``
     - ``scan_in``
     - 20 ps to 5,000 ps
     -
   * - ``shift``
     - ``scan_out``
     -
     - 0 ps to 5,000 ps

The set is written once, in ``constraints/rdr_bank.sdc``, and the bank's
sign-off configuration (``signoff/rdr_bank.toml``) states the same figures as
its port limits. The earliest input, 20 ps after the mean arrival, is the
fast clock-to-output of a spine station, so hold inside the bank closes
without help from the wire. Every input is driven by a ``BUFx4_ASAP7_75t_R``
and every output is loaded with 5 fF. In ``shift`` the clock runs at 10 ns,
and the scan ports get half of it, like the top's scan ports.

The set is the same for all eight positions. The constraint file names no
instance or position, the bank has one LEF view and one Liberty view for each
corner, and the top's constraints add nothing for a single bank (their only
line on the bank pins, the case analysis on ``perm_rsp_reason[4]``, names all
eight instances alike). An MX copy keeps every pin at the same x, so both rows
present the same pin plan to their stations.

Ports by leg
------------

The top's use is the bank hop of the spine report on the final layout of the
release run at the slow corner, the worst of the eight banks (Viseite-RDR bus
plan, section Measured delays). It runs from the station's clock pin to the
bank pin, or from the bank pin to the station's data pin, and must stay
within 40%.

.. list-table::
   :header-rows: 1

   * - leg
     - ports
     - bank register
     - top's use, worst bank
   * - instrument request
     - ``inst_req_valid``, ``inst_req_bucket[7:0]``, ``inst_req_key[63:0]``,
       ``inst_req_version``
     - ``u_inst`` input register, E3
     - 278 ps (30%), ``u_bank_s3``
   * - permission request
     - ``perm_req_valid``, ``perm_req_bucket[7:0]``, ``perm_req_firm[15:0]``,
       ``perm_req_segment[6:0]``, ``perm_req_version``,
       ``perm_req_order_type[3:0]``, ``perm_req_side[1:0]``,
       ``perm_req_quantity[31:0]``, ``perm_req_lot_class[3:0]``
     - ``u_perm`` and ``u_entitle`` input registers, E11
     - 301 ps (32%), ``u_bank_s3``
   * - update
     - ``upd_valid``, ``upd_table[1:0]``, ``upd_way[1:0]``,
       ``upd_address[7:0]``, ``upd_data[127:0]``
     - ``u_update`` input register, E3 or E11
     - 317 ps (34%), ``u_bank_s3``
   * - instrument response
     - ``inst_rsp_valid``, ``inst_rsp_hit``, ``inst_rsp_index[15:0]``,
       ``inst_rsp_segment[6:0]``, ``inst_rsp_lot_class[3:0]``,
       ``inst_rsp_collar_low[15:0]``, ``inst_rsp_collar_high[15:0]``
     - ``u_inst`` output register, E6
     - 156 ps (17%), ``u_bank_s1``
   * - permission response
     - ``perm_rsp_valid``, ``perm_rsp_accept``, ``perm_rsp_reason[4:0]``
     - ``u_entitle`` output register, E14
     - 185 ps (20%), ``u_bank_n0``

The requests and the update use more of the top's share than the
responses. The longest are the permission request and update hops into
``u_bank_s3``, whose station registers stand up to 55 um west of the bank's
pins, at 301 ps and 317 ps, measured from the station's clock pin so that
its clock-to-output counts in. The banks' port registers lie -7.3 ps to
+8.8 ps from their stations at every corner (Viseite-RDR integration,
section Clocks and scan).

Inside the bank, the bank's sign-off run on its final layout in the release
run gives the outputs a worst setup slack of 254.6 ps against the set
(``scan_out[0]``) and a worst hold slack of 61.2 ps (``perm_rsp_reason[0]``,
fast corner), in ``signoff/reports/rdr_bank/timing_layout.txt``. Its worst
setup and hold paths overall lie inside the bank (119.0 ps into an SRAM
address pin and 9.9 ps on a scan path at the fast corner), so every input
path has at least that slack against the set.

Clock, reset and scan
---------------------

.. list-table::
   :header-rows: 1

   * - port
     - budget
     - path inside the bank
   * - ``clk``
     - none, driven early by the bank's insertion delay
     - the bank's tree, with the SRAM clock pins scheduled ahead of the
       registers
   * - ``rst_n``
     - as a request
     - a buffer tree to every register that the bank resets (valids, counters,
       the clear sequence)
   * - ``scan_en``
     - as a request in the flow, with ten cycles for setup, and held at 0
       in ``func`` and at 1 in ``shift`` at sign-off
     - a buffer tree to every scan flop and clock gate
   * - ``scan_in[3:0]``
     - as in the table of the set
     - pin to the first flop of each chain
   * - ``scan_out[3:0]``
     - as in the table of the set
     - last flop of each chain to the pin

``rst_n`` comes from the reset station of the bank's tap and is timed as data.
It is the only input that fans out inside the bank, and its buffer tree must
reach the far SRAM columns. ``perm_rsp_reason[4]`` is tied low, since reason
codes end at 11 in release 1.1, at 12 in releases 1.2 to 1.4 and at 13 in
release 1.5, all below 16, and both levels' constraints hold it at 0.

Flat timing at each position
----------------------------

The flat timing script (``flow/flat_timing.tcl``, ``make flat-timing``) links
the top's final netlist with the bank's final netlist at all eight
instances, reads the top's SPEF and the bank's SPEF once under each instance
(``read_spef -path``), and times the whole design with the top's constraints
of each mode, with propagated clocks. For each bank instance it prints the
worst setup and hold slack over every path through the instance's ports, the
clock pin aside, as a line ``flat position: MODE CORNER INSTANCE setup S hold
H (ps)``, and it fails where an instance has no timed path. The figures below
are those lines from the release run, on the sign-off extraction of both
levels (``make flat-timing-signoff``, which reads each level's sign-off SPEF
of the corner). In each run every driver with a load was annotated, and the
1,308 drivers without parasitics have no load. Slacks are in ps.

.. list-table::
   :header-rows: 1

   * - instance
     - ``func`` slow setup / hold
     - ``func`` fast setup / hold
     - ``shift`` slow setup / hold
     - ``shift`` fast setup / hold
   * - ``u_bank_n0``
     - 239.0 / 153.2
     - 563.4 / 68.7
     - 4,422.2 / 153.2
     - 4,665.9 / 68.7
   * - ``u_bank_n1``
     - 230.9 / 146.7
     - 551.4 / 61.8
     - 4,132.1 / 146.7
     - 4,507.5 / 61.8
   * - ``u_bank_n2``
     - 225.6 / 148.3
     - 558.0 / 65.8
     - 3,721.4 / 148.3
     - 4,275.3 / 65.8
   * - ``u_bank_n3``
     - 266.7 / 136.5
     - 587.8 / 59.8
     - 3,369.2 / 136.5
     - 4,077.6 / 59.8
   * - ``u_bank_s0``
     - 236.6 / 161.6
     - 564.6 / 71.5
     - 4,378.0 / 161.6
     - 4,651.2 / 71.5
   * - ``u_bank_s1``
     - 286.9 / 159.4
     - 577.1 / 67.2
     - 4,140.6 / 159.4
     - 4,503.0 / 67.2
   * - ``u_bank_s2``
     - 280.1 / 159.5
     - 591.2 / 68.6
     - 3,704.4 / 159.5
     - 4,260.6 / 68.6
   * - ``u_bank_s3``
     - 265.2 / 132.0
     - 586.5 / 57.8
     - 3,303.9 / 132.0
     - 4,040.0 / 57.8

Every position closes in both modes at both corners. The worst setup on the
port paths is 225.6 ps (``u_bank_n2``, ``func`` at the slow corner) and the
worst hold 57.8 ps (``u_bank_s3``, fast corner), so the one set holds at all
eight positions. No port path passes an SRAM, so these figures do not rest on
the SRAM's typical-only view.

The same runs give the whole design's worst slack as below, and every mode
and corner passes. In ``func`` the worst setup lies at the top's ingress
(``hdr_data[78]`` into ``u_ingress`` at the slow corner), and in ``shift``
on the scan path from ``u_bank_s3`` to ``scan_out[28]``. In ``func`` the
worst hold lies on a scan path in the phase table of ``u_bank_n0`` at the
fast corner and on one in the top's ``u_hash`` at the slow corner, and in
``shift`` at the chain head behind ``scan_in[9]``.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - ``func``
     - slow
     - 44.0
     - 32.3
     - 0
   * - ``func``
     - fast
     - 152.8
     - 10.0
     - 0
   * - ``shift``
     - slow
     - 3,303.9
     - 15.2
     - 0
   * - ``shift``
     - fast
     - 4,040.0
     - 9.8
     - 0

How the set is checked
----------------------

The bank's own sign-off run times the bank in both modes at the slow and the
fast corner against the set, from the mean clock arrival, and holds the spread
of clock arrival at the port registers to the sign-off limit.

The bank's timing views are written for each corner in a session that has that
corner alone loaded, from the bank's constraints without their driving cell.
A driving cell on the clock port would be counted into every arc of the view.

The top's sign-off run times the top with those views at all eight instances.
It checks each position's real outside path against the bank's real inside
arcs, but it neither checks that the two levels' budgets match nor sees paths
inside a bank.

Flat timing across both levels then times every port path at every position
as one register-to-register path, as in the section above. A path that passes
both levels' runs and fails flat is a budget fault. The set may move margin
between the two sides, with the worst of the eight positions deciding the
top's share, and it stays one set for all eight. Each such change is kept in
the run records with its figures before and after.

IR drop
-------

The static drop on each rail is limited to 3% of the supply. The drops of the
two levels add, because a bank's cells see the top's drop at the bank's supply
pins plus the bank's own drop from those pins. The limit is therefore split,
and each level's limits file (``ir_drop_pct``) states its own share.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured from
     - measured to
   * - bank
     - 1.5% (10.5 mV)
     - the feed points on its M6 supply straps
     - its cells and SRAMs
   * - top
     - 1.5% (10.5 mV)
     - the feed points on its M9 straps
     - its own cells and each bank, drawing the bank's power at its pins

Each level's run holds the supply ideal at the points where the level above
feeds it, and Viseite-RDR integration, section Power, gives those points and
the power that each level draws.

.. list-table:: Static drop (estimates)
   :header-rows: 1

   * - rail
     - bank
     - top
     - sum
   * - VDD
     - 0.57% (3.96 mV)
     - 0.90% (6.29 mV, at ``u_bank_n0``)
     - 1.47% (10.3 mV)
   * - VSS
     - 0.51% (3.59 mV)
     - 0.88% (6.19 mV, at ``u_bank_n3``)
     - 1.40% (9.8 mV)

The figures are those of the two levels' whole sign-off runs on their final
layouts in the release run (``signoff/reports/rdr_bank/timing_layout.txt``
and ``signoff/reports/rdr/timing_layout.txt``). Both are at 0.7 V. The sum
adds the two worst drops, which need not lie at one point, so it bounds the
drop at any bank cell. Every figure is an estimate, because the power of the
SRAMs, and so of the banks, rests on their typical-only view and on the
figures that the plan gives for them.

The 1.125 GHz grade
-------------------

Release 1.3 runs the bank at 889 ps and keeps the set's shares, so the set is
derived from the period as before, in ``constraints/1125/rdr_bank.sdc``. The
top gets 40% of the period on every port, 355.6 ps as input delay and as
output delay from the mean arrival, and the bank keeps 889 ps less 355.6 ps
and the 28 ps setup uncertainty, 505.4 ps. The earliest input stays at the
spine station's fast clock-to-output of 20 ps, which is 2.25% of 889 ps, so
the grade's configuration (``signoff/rdr_bank_1125.toml``) states its port
limits as 2.25% to 40% of the period in ``func``; the shift budgets are those
of release 1.1. The set is again the same at all eight positions.

It was checked on the grade's release layouts as above (run record "Release
1.3"):

* the bank's whole sign-off run: setup +85.0 ps at the slow corner, hold
  +11.5 ps at the fast one, in both modes;
* the top's sign-off run, which times every position's outside path with
  the grade bank's views;
* the spine report: the worst bank hop takes 305 ps, 34% of the period
  (update, position 3, ``u_bank_s3``), under the 40% that the set gives the
  top;
* flat timing of both levels on the sign-off extraction, at every position:

.. list-table::
   :header-rows: 1

   * - position
     - func setup, slow (ps)
     - func hold, fast (ps)
   * - ``u_bank_n0``
     - +130.3
     - +54.4
   * - ``u_bank_n1``
     - +217.2
     - +56.8
   * - ``u_bank_n2``
     - +245.6
     - +59.6
   * - ``u_bank_n3``
     - +176.8
     - +59.9
   * - ``u_bank_s0``
     - +129.4
     - +58.6
   * - ``u_bank_s1``
     - +210.3
     - +58.9
   * - ``u_bank_s2``
     - +244.1
     - +60.9
   * - ``u_bank_s3``
     - +175.5
     - +61.6

Position 0 lies later on the tree at 889 ps, by four delay cells ahead of its
tap (run record "Release 1.3 layouts"), which its banks' setup shows; every
position still closes with over 129 ps of setup and 54 ps of hold. The whole
design's flat worst slack is +12.0 ps of setup (slow) and +11.1 ps of hold
(fast) in ``func``, and +9.7 ps of hold in ``shift``.

Release 1.4, the grade with spare cells, keeps the set and the budgets. On
its release layouts (run record "Release 1.4") the bank's sign-off run
gives +73.3 ps of setup and +11.1 ps of hold, the worst bank hop takes
325 ps (37%, instrument request, position 3, ``u_bank_s3``), and flat timing
of both levels on the sign-off extraction closes at every position:

.. list-table::
   :header-rows: 1

   * - position
     - func setup, slow (ps)
     - func hold, fast (ps)
   * - ``u_bank_n0``
     - +220.7
     - +66.4
   * - ``u_bank_n1``
     - +175.2
     - +63.6
   * - ``u_bank_n2``
     - +124.4
     - +61.1
   * - ``u_bank_n3``
     - +219.7
     - +60.7
   * - ``u_bank_s0``
     - +221.0
     - +69.1
   * - ``u_bank_s1``
     - +82.6
     - +64.9
   * - ``u_bank_s2``
     - +169.2
     - +62.0
   * - ``u_bank_s3``
     - +205.5
     - +58.6

The whole design's flat worst slack is +22.1 ps of setup (slow) and
+10.4 ps of hold (fast) in ``func``, and +6.4 ps of hold in ``shift``.

The tall outline
----------------

The tall outline (Viseite-RDR plan, section Tall outline) keeps the bank
and its port budgets unchanged. Each bank port still meets one station
register of its position in the spine between its row and the other row of
that spine, so the bank hops keep the strip's lengths: on the tall top's
routed layouts every request hop from a station into a bank took at most
37% of the period, against the 40% that the set gives it, after the
stations' hops were repaired towards 33% (run record Release 1.7 layouts).

Flat timing of both levels on the sign-off extraction of layout t14, the
tall top's release layout (``make flat-timing-signoff`` in the tall build,
after the release run of commit ff62d61, whose sign-off run had written
the top's extraction before it stopped), gives every bank instance of the
tall outline its budgets' slack, in ps:

.. list-table::
   :header-rows: 1

   * - instance, position
     - ``func`` slow setup / hold
     - ``func`` fast setup / hold
     - ``shift`` slow setup / hold
     - ``shift`` fast setup / hold
   * - ``u_bank_n0``, 0, spine A
     - 220.1 / 122.2
     - 512.0 / 52.2
     - 4,358.9 / 122.2
     - 4,618.0 / 52.2
   * - ``u_bank_n1``, 1, spine A
     - 159.0 / 102.2
     - 494.3 / 42.6
     - 4,177.3 / 102.2
     - 4,469.1 / 42.6
   * - ``u_bank_n2``, 2, spine B
     - 172.1 / 120.2
     - 470.8 / 49.6
     - 3,802.7 / 120.2
     - 4,310.2 / 49.6
   * - ``u_bank_n3``, 3, spine B
     - 144.3 / 87.6
     - 480.0 / 35.8
     - 3,496.4 / 87.6
     - 4,152.6 / 35.8
   * - ``u_bank_s0``, 0, spine A
     - 204.8 / 108.0
     - 516.0 / 42.8
     - 4,286.1 / 108.0
     - 4,571.5 / 42.8
   * - ``u_bank_s1``, 1, spine A
     - 162.3 / 86.6
     - 517.0 / 35.4
     - 4,011.5 / 86.6
     - 4,400.5 / 35.4
   * - ``u_bank_s2``, 2, spine B
     - 201.3 / 132.2
     - 460.9 / 56.3
     - 3,862.5 / 132.2
     - 4,340.2 / 56.3
   * - ``u_bank_s3``, 3, spine B
     - 138.9 / 101.0
     - 500.4 / 43.6
     - 3,642.1 / 101.0
     - 4,213.8 / 43.6

Every one of the 5,836 drivers without parasitics has no load. The flat
timing of the whole design misses elsewhere, not at the banks' ports: hold
at the fast corner by 10.7 ps in func (432 ps in all) and by 0.4 ps at the
slow corner in shift (run record Release 1.7).
