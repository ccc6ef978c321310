Dont-use cells
==============

The layout flow bars the masters ``*x1p*_ASAP7*``, ``*xp*_ASAP7*``,
``ICG*`` and ``DFFHQx4*`` to its repairs (``FLOW_DONT_USE`` in the
``Makefile``; the top adds SLVT and the RVT buffers and inverters). Synthesis
runs under a list of its own and put none of them into the bank, yet the
routed release 1.1 bank held 980 cells of them (348 ``XOR2xp5``, 292
``HB1xp67``, 185 ``INVxp33`` among them).

Where they came from
--------------------

Each stage's database of the release 1.2 build of the 1.1 bank was read and
its cells of listed masters counted (fill, decap and tap cells aside):

.. list-table::
   :header-rows: 1

   * - stage
     - cells of listed masters
   * - synthesis (``1_synth``)
     - 0
   * - floorplan (``2_1_floorplan`` to ``2_floorplan``)
     - 268
   * - global placement (``3_3_place_gp``)
     - 88
   * - resize (``3_4_place_resized``)
     - 84
   * - detailed placement (``3_5_place_dp``)
     - 1,595
   * - clock tree (``4_cts``) and after
     - 980

The flow sets the list in its global placement, resize, clock tree and
global route steps, but not in its floorplan step, whose setup repair
(unbuffer, size up, pin swap and Vt swap) runs without it, nor in its
detailed placement step, in which the bank's own hook
(``flow/bank/place_repair.tcl``) runs setup repair and ``repair_design``.
Those two put the cells in; the later steps, which set the list, took some
out again where they resized them. The layout tool honours the list where it
is set. The top's hooks run in steps that set it, and its layout holds none.

The change
----------

The 1.125 GHz grade sets the level's list in a hook ahead of both steps
(``flow/dont_use.tcl`` as ``PRE_FLOORPLAN_TCL`` and
``PRE_DETAIL_PLACE_TCL``). Its bank holds no cell of a listed master at any
stage. Releases 1.1 and 1.2 are built without the hook, so that their
layouts keep their bytes.

The count is now a size check at both levels: for each listed master, the
cells over the synthesized netlist's count. The clock tree's hook swaps every
synthesized clock gate to the tree's flavour (``ICGx1_ASAP7_75t_L``), which
the list bars to the tool's own repairs, so the check counts that master
against all synthesized ``ICG*`` cells. A level fails on one cell; release
1.1's bank is allowed its 980 (``signoff/pending``, row dont-use-1.1). The
check fails on bad inputs: on release 1.1's placed bank (``make
test-size-dont-use``, in CI)::

   size dont-use: 88 cells of the flow's dont-use masters put in by the layout (INVxp33_ASAP7_75t_R 56, NOR2xp67_ASAP7_75t_R 31, INVxp67_ASAP7_75t_R 1)
   size fail: 88 cells of the flow's dont-use masters, over 0

and on the grade's placed bank it finds none (``make
test-size-dont-use-1125``)::

   size dont-use: 0 cells of the flow's dont-use masters put in by the layout
