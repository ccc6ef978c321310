Spare cells of the bank
=======================

The bank of release 1.1 carries no spare cells, so the zero-quantity change
of release 1.2 was made as an ECO on all layers. It placed 17 cells in sites
that fill and decap cells held, put the fill back and rerouted 55 nets. The
integration notes, section Spare cells, now recommend a
set of spares for a derivative of the bank, so that a change of that size
can be made in the metal layers alone. No layout was changed or built.

Runs
----

``flow/bank/spare_survey.tcl`` was run in OpenROAD on the two final DEFs,
once each, and once on a bad input. No layout stage and no sign-off run was
made. The spare set is the one of the integration notes::

   SET="NAND2x1_ASAP7_75t_R 88 NOR2x1_ASAP7_75t_R 88 AND4x1_ASAP7_75t_R 54
        OR4x1_ASAP7_75t_R 4 AND2x2_ASAP7_75t_R 3 OR2x2_ASAP7_75t_R 3
        AO21x1_ASAP7_75t_R 45 AO22x1_ASAP7_75t_R 45 XNOR2x2_ASAP7_75t_R 44
        INVx1_ASAP7_75t_R 46 BUFx2_ASAP7_75t_R 45 SDFHx1_ASAP7_75t_R 45
        ICGx1_ASAP7_75t_L 3 TIELOx1_ASAP7_75t_R 44"
   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 DEF_FILE=build/bank/final/rdr_bank.def \
       SPARE_PITCH=20 SPARE_SET="$SET" openroad -exit -no_init flow/bank/spare_survey.tcl
   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 DEF_FILE=build/eco/bank/final/rdr_bank.def \
       SPARE_PITCH=20 ECO_LOG=build/eco/bank/reports/route.log \
       openroad -exit -no_init flow/bank/spare_survey.tcl

Each run takes about a minute. Given the release 1.1 DEF with the ECO's log,
the script stops with ``[ERROR FLW-0993] no instance
u_entitle/zero_quantity_and_0`` and exit code 1. The fill and decap cells
that the ECO changed were counted by comparing the component lines of the
two DEFs by name, master and place (``comm`` on the sorted lines).

Report lines
------------

Release 1.1 bank::

   spare_survey cells without srams, taps, fill and decap: 18305, 4348.06 um2
   spare_survey core 24692.98 um2, rows 15333.79 um2, utilization 52.16% with the srams, rows 29.05% taken
   spare_survey free rows 10880.02 um2, of which fill 264.61 and decap 10615.41
   spare_survey entitlement check to a free run for SDFHx1: median 0.27 um, 90% 0.54 um, worst 1.08 um
   spare_survey 20 um bins with rows over half their area: 39, free share lowest 37.7% (bin at 90 90 um), median 82.9%
   spare_survey spare set: 557 cells, 63.15 um2, 3.04% of the cells and 1.45% of the cell area, utilization 52.42% with the srams, 0.59% of the decap area

Release 1.2 ECO bank::

   spare_survey entitlement check, slice 4: 368 cells, x 60.8 to 97.4, y 2.8 to 31.2 um, middle half x 74.1 to 84.5, y 20.4 to 27.4 um
   spare_survey permission compare, slice 2: 79 cells, x 29.1 to 35.3, y 31.7 to 40.1 um, middle half x 31.5 to 33.8, y 33.3 to 37.1 um
   spare_survey permission compare, slice 6: 106 cells, x 124.3 to 132.2, y 33.1 to 75.2 um, middle half x 126.1 to 129.6, y 35.2 to 39.6 um
   spare_survey eco cell u_entitle/zero_quantity_and_2 AND4x1_ASAP7_75t_R at 74.22 25.52, farthest pin 47.95 um
   spare_survey eco nets: 54 signal nets, 515.8 um routed, median 8.5 um, longest 48.5 um
   spare_survey clock leaves: 503 nets, flops a leaf least 3, median 15, most 35

Findings
--------

Room is not what a metal ECO of this bank lacks. Every free site holds fill
or decap, 71% of the row area, and even the densest 20 um bin (in the
phase-table slot) is 37.7% free. From every cell of the entitlement check a
free run wide enough for a scan flop lies within 1.08 um. The spares
therefore take decap area only, 0.59% of it, and the outline stays.

The release 1.2 change reached up to 48 um from one of its cells, because the
32 quantity registers that its zero detect reads are spread over 17 um by
25 um of the port band. Its endpoints kept 239.5 ps of setup slack or more at
the slow corner. A grid pitch of 20 um adds at most about 3.5 fF of wire, or
about 24 ps on an ``AND4x1`` at the slow corner, which such paths can take.

The bank holds 980 cells of masters that the flow's dont-use list names
(``*xp*``, ``*x1p*``), among them 356 ``XOR2xp5`` and 287 ``HB1xp67``. The
synthesized netlist has none (``build/bank/synth/cell_usage.txt``), so the
layout flow's sizing and input buffering put them in. This is outside the
spare cells and is listed here as a weakness of the flow. The recommended
spares keep to the list.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 ECO
     - derivative with spares (estimate)
   * - cells without SRAMs, taps, fill and decap
     - 18,305
     - 18,322
     - 18,862
   * - cell area (um²)
     - 4,348.06
     - 4,349.93
     - 4,411.21
   * - utilization with the SRAMs
     - 52.16%
     - 52.17%
     - 52.42%
   * - decap area (um²)
     - 10,615.41
     - 10,613.28
     - about 10,552
   * - spare cells
     - 0
     - 0
     - 557
   * - cells a change like release 1.2 adds
     - 
     - 17, with fill and decap moved
     - 0

Not checked
-----------

No layout with the spares was built, so the figures of the last column are
computed from the masters' areas and not measured. Not checked for that
reason: how the clock tree builder handles spare flops and spare clock gates
with open outputs, the scan stitching and the project's scan shift check with
longer chains, the equivalence check with spare flops in the chains, the
hold and slew of the spare nets, and sign-off. The wire and gate delays of
the pitch are taken from the flow's RC figures and the kit's Liberty tables,
not timed. The leakage of the spares was not computed. The chain lengths of
the ECO bank were traced with a scratch script that broke on one chain, so
only the release 1.1 lengths of the run record Scan, reset and flat timing checks
are used.
