Hand-off views of the repaired block
====================================

The views were written from the final database of the sixth whole sign-off
run (``runs/signoff_sixth.rst``), in its checkout, a clean clone of
``66ee3d8`` with ``build/`` linked to an empty folder. Once the flow had
reached the GDS, and while the sign-off command ran beside it, the README's
commands were run in the same checkout::

    make handoff handoff-check handoff-check-bad LAYOUT_THREADS=4

Views, read-backs and bad inputs took from 23:19 to 23:27 UTC on 2026-12-21,
and the make ended with status 0. The scripts are those of
``runs/handoff_first.rst``, which says how each view is written and read
back; each timing view and each mode's constraints come from a session of
their own with one corner loaded.

Every view was built: ``slrx.gds``, ``slrx.lef``, ``slrx.v``,
``slrx_supplies.v``, ``slrx_slow.lib``, ``slrx_fast.lib``,
``slrx_slow.spef``, ``slrx_fast.spef`` and the four constraint files. The
check printed::

    HANDOFF CONSTRAINTS func fast PASS
    HANDOFF READBACK func fast PASS
    HANDOFF CONSTRAINTS func slow PASS
    HANDOFF READBACK func slow PASS
    HANDOFF MODEL fast PASS
    HANDOFF MODEL slow PASS
    HANDOFF CONSTRAINTS shift fast PASS
    HANDOFF READBACK shift fast PASS
    HANDOFF CONSTRAINTS shift slow PASS
    HANDOFF READBACK shift slow PASS

and the three lines of the bad inputs (``HANDOFF CONSTRAINTS func slow``,
``HANDOFF READBACK func slow`` and ``HANDOFF MODEL fast``) read FAIL, as they
must.

Figures
-------

Each ``func`` file holds 359 constraints and each ``shift`` file 355, one
for one with the project's.

.. list-table:: Worst slack, reference against the hand-off constraints (ps)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, slow
     - +35.41, read back +35.41
     - +27.67, read back +27.67
   * - func, fast
     - +240.13, read back +236.75
     - +9.61, read back +9.61
   * - shift, slow
     - +1,435.68, read back +1,435.68
     - +27.67, read back +27.67
   * - shift, fast
     - +1,963.09, read back +1,963.09
     - +9.61, read back +9.61

The fast corner's worst functional setup path ends at an output port, whose
delay the hand-off file gives as a number, so it reads 3.38 ps worse. The
widest gap at a port is 45.07 ps at the slow corner (``s_axil_wready``) and
24.69 ps at the fast one (``s_axil_rdata[5]``), within the allowance for
outputs (54.68 and 32.79 ps). Through the timing views every port but the
two resets lies within 0.95 ps of the flat block at the slow corner and
0.65 ps at the fast one (``scan_out[2]`` hold at both).

.. list-table:: Insertion delay from the reads of the clock pins (ps)
   :header-rows: 1

   * - sinks
     - slow, mean
     - slow, earliest to latest
     - fast, mean
     - fast, earliest to latest
   * - ``core_clk``, 32,707 flop pins
     - 365.4
     - 270.1 to 431.7
     - 226.6
     - 161.2 to 282.0
   * - ``core_clk``, 9 memories
     - 337.2
     - 270.1 to 395.5
     - 208.8
     - 161.2 to 250.4
   * - ``cfg_clk``, 160 flops
     - 355.9
     - 332.6 to 382.8
     - 224.0
     - 209.4 to 239.9

Not run
-------

* The views were not read in a second timer.
* LVS of ``slrx_supplies.v`` was not run.
* The bump plan twice as sparse was not run on this layout; its figures in
  ``runs/signoff_fifth.rst`` are from release 1.0's layout.
