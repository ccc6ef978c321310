Release 1.6 directed test of the APB reset
==========================================

Sign-off's mutant check of release 1.6's top left one mutant in the APB unit
that the locked bench does not catch:

* survivor 31, ``u_apb.rst_n`` stuck at 0 in ``if (!rst_n) begin``
  (``rdr_apb.sv``, line 132), in the logic of ``u_apb.command_waiting``.

In the mutated model that sign-off builds, the register's next value is
``rst_n & (...)`` with ``rst_n`` forced to 0, so ``command_waiting`` is held
at 0. It is not a lost reset. ``command_waiting`` keeps ``BUSY`` at 1 from
the acknowledge of a command until ``STATUS`` reads ``CORE_READY`` 1. With
the register at 0, ``BUSY`` follows the request and the acknowledge alone.
It falls one ``pclk`` cycle earlier at the end of every command, and after
a core reset that comes between the acknowledge and its fall, it falls with
``CORE_READY`` instead of holding until the clear ends.

The design, the draw and the locked bench stay as they are. A bench of the
project's own at the top's ports, ``tests/apb_reset``, was written from the
Viseite-RDR interface specification (sections APB registers, Table writes
and epochs, Clocks and resets, Resets alone and together). Its first
version, recorded below, did not catch survivor 31; the strict window of
section Survivor 31 does. From release 1.8 its make targets run on release
1.8's copy (run record Release 1.8); the figures here are from release
1.6's.

Test
----

The bench ``apb_reset_tb`` holds one ``rdr`` on ``build/gated/src`` with
``hdr_valid`` low, and drives ``clk``, ``pclk``, both resets and the APB
port. Both resets are held at their minimum length (4 cycles of ``clk``, 3
of ``pclk``). In every step a flip is accepted first, and the reset then
falls after a delay of 0 to 66.3 ns in steps of 1.7 ns. This covers every
``pclk`` cycle of the crossing and many phases of ``clk``.

.. list-table::
   :header-rows: 1

   * - step
     - stimulus
     - expected
   * - ``apb_alone``
     - ``presetn`` alone during the flip's crossing
     - ``BUSY`` 0 and ``CORE_READY`` 1 in the first transfer after the
       release, ``VERSION`` the same 300 ns later, and a new flip accepted,
       ``BUSY`` 1 after it and then 0, with ``VERSION`` inverted
   * - ``core_alone``
     - ``rst_n`` alone during the flip's crossing
     - ``CORE_READY`` reads 0 and then 1, ``BUSY`` stays 1 until then where
       a read that starts more than 40 ns after the reset gives ``BUSY``
       1, ``STATUS`` 4 afterwards, and a new flip that takes effect
   * - ``apb_in_clear``
     - ``rst_n`` during the flip's crossing, then ``presetn`` 20 ns and one
       step after ``rst_n`` rises, while the banks clear
     - ``BUSY`` 0 with ``CORE_READY`` 0 and ``VERSION`` 0 in the first
       transfer after the release, a ``TARGET`` write accepted and read
       back, a flip refused, ``BUSY`` 0 in every read until ``CORE_READY``
       reads 1, ``STATUS`` 4 then, and a new flip that takes effect
   * - ``both_together``
     - ``rst_n`` and ``presetn`` falling together during the flip's
       crossing
     - as ``apb_in_clear``

Monitors check that ``apb_pready`` is low at the fall of ``presetn``,
``hdr_ready`` low at the fall of ``rst_n``, that no verdict comes, and that
the APB response is never unknown while the APB side is out of reset.
``+points=N`` and ``+step_ps=N`` give a shorter sweep, and ``+period_ns``
sets the period of ``clk``.

The first version ran on ``build/gated/src`` in 4.0 s::

   check apb_alone: 40 points, flip carried out at 35, dropped at 5
   check core_alone: 40 points, core reset in the crossing at 30
   check apb_in_clear: 40 points
   check both_together: 40 points

A lost reset of ``command_waiting``
-----------------------------------

The failing case copied ``build/gated/src`` to
``build/gated/apb_reset/waiting_reset_lost`` and applied
a patch (now ``tests/cases/apb_reset/crossing_waiting_reset_lost.patch``
against release 1.8's copy), which moves
``command_waiting`` into a register of its own without the reset. The
target passes only when the test fails with ``BUSY`` reading 1 in both
steps that put the APB reset in the clear, and not in ``apb_alone``::

   FAIL apb_in_clear[12] at 49857.7 ns: BUSY reads 1 in the first transfer after the APB reset, during the clear
   FAIL both_together[13] at 71157.7 ns: BUSY reads 1 in the first transfer after the APB reset, during the clear
   test-apb-reset-fails: command_waiting without its reset caught at 17 of 40 points with the APB reset in the clear and 9 with both resets together, and at none with the APB reset alone

At the same points the ``TARGET`` write is refused, which the
specification forbids during the clear. The default simulator starts in
four states, and it also shows the lost reset at power-up, where ``BUSY`` is
unknown until the first clear ends (28 reads, ``FAIL power_up at 76.7 ns:
unknown APB response``). Verilator starts from zeros and shows only the
reset cases.

Survivor 31
-----------

With ``command_waiting`` held at 0, ``BUSY`` follows the request and the
acknowledge alone. After a core reset that falls between the APB side's
view of the acknowledge and the core's fall of it, ``BUSY`` falls with
``CORE_READY`` instead of holding until ``STATUS`` reads ``CORE_READY`` 1,
against the interface specification, section Resets alone and together.

That window can be placed from the ports. The core acknowledges no earlier
than the command's deciding edge (the slot edge for a flip, edge 1 for an
instrument write, edge 9 for a permission or phase write), the slot edge is
the edge that ends the cycle in which ``hdr_ready`` is low, and ``STATUS``
shows a change in the core only after the second or third ``pclk`` edge
that follows it. A core reset before the later of the edge at which the
write reaches its table and the second ``pclk`` edge after the deciding
edge is therefore inside the crossing, and ``BUSY`` must then stay 1 until
``CORE_READY`` reads 1.

The first version of ``core_alone`` instead counted a command as cut short
only where ``BUSY`` read 1 in a read that started more than 40 ns after the
reset, which covers the whole window, and the mutant passed it. The test
now finds the reserved slots from ``hdr_ready``, places half of its core
resets around the first ``pclk`` edge after the deciding edge, and checks
every reset inside that window strictly (tests/apb_reset). Run on release
1.6's copy, it passes on the design (47 of 80 resets inside the crossing)
and fails on the mutant, planted by hand in a scratch copy, at 25 of 80
points with ``BUSY reads 0 with CORE_READY 0 after a core reset inside the
crossing``. On release 1.8's copy the same case is ``make
test-apb-reset-waiting-held`` (run record Release 1.8).

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - design
     - lost reset
     - survivor 31 (held at 0)
   * - default simulator, 40 points, first version of ``core_alone``
     - pass
     - fail, 132 checks
     - pass
   * - default simulator, 80 points of ``core_alone`` with the strict window
     - pass
     - not run on this copy
     - fail, 25 checks
   * - default simulator, 16 points of 4.3 ns, ``+period_ns=0.889``
     - pass
     - not run
     - pass
   * - Verilator, 40 points, ``+period_ns=0.889``
     - pass
     - not run
     - not run
   * - sign-off mutant check with the bench added, earlier version without
       ``core_alone``
     - bench passes
     - not drawn
     - survived

The sign-off run was ``signoff run signoff/rdr_power.toml --only
design,mutants -j 2`` with the bench added to that configuration for the run as
``[[extra_bench]]`` (plusargs ``+points=16 +step_ps=4300``), 1200 s.
It left survivors 21, 31 and 112 (``mutants/mutants.csv``:
``31,all,survived``), since that version had no strict window. The
configuration was then restored.

Not covered
-----------

The test uses flips only. A commit write cut short by a reset is not looked
up through headers, and no header is sent. A dropped flip is checked for
300 ns, ten reserved slots. The APB reset is not asserted during a transfer,
and the core reset is not swept through the clear. The test ran on the RTL
alone, not on a netlist. The final version of the bench, with ``core_alone``,
was not run through sign-off's mutant check.
