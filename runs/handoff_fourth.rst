Hand-off views of the release run
=================================

The views were written from the final database of the fifth whole sign-off
run (``runs/signoff_fifth.rst``), the run from a clean checkout of
``cdf5328`` with ``build/`` linked to an empty folder that release 1.0 rests
on. Once that checkout's flow had reached the GDS, and while the sign-off
command ran beside it, the README's commands were run in the same checkout::

    make handoff handoff-check handoff-check-bad LAYOUT_THREADS=4

Views, read-backs and bad inputs took 10 minutes (06:44 to 06:54 UTC on
2026-12-21) and the make ended with status 0. The scripts are those of
``runs/handoff_first.rst``, which says how each view is written and read
back; each timing view and each mode's constraints come from a session of
their own with one corner loaded.

Every view was built: ``slrx.gds``, ``slrx.lef``, ``slrx.v``,
``slrx_supplies.v``, ``slrx_slow.lib``, ``slrx_fast.lib``,
``slrx_slow.spef``, ``slrx_fast.spef`` and the four constraint files
``slrx_func_slow.sdc``, ``slrx_func_fast.sdc``, ``slrx_shift_slow.sdc`` and
``slrx_shift_fast.sdc``. The check printed::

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

and both bad inputs of ``make handoff-check-bad`` failed as they must.

Against the third hand-off views
--------------------------------

The release run's layout is the fourth whole run's byte for byte
(``runs/signoff_fifth.rst``), so its views were compared, file by file, with
those of ``runs/handoff_third.rst``, written from the fourth whole run's
database:

* the LEF, both netlists, both timing views and the four constraint files
  are the same files byte for byte;
* the two SPEF files differ only in their ``*DATE`` line;
* the GDS has the same 37,127,664 records, and differs only in the dates of
  the library record and of the 218 structure records;
* every report of the read-backs (``build/handoff/work/*.rpt``), of the bad
  inputs (``build/handoff/work/bad/*.rpt``) and the insertion delays
  (``build/handoff/work/func_*_clocks.txt``) is the same file.

The figures of ``runs/handoff_third.rst`` therefore stand for the release
views unchanged: worst slacks read back as the reference in seven of eight
mode and corner figures, the functional setup at the fast corner 4.16 ps
worse through an output port (+246.17 against +250.33 ps), every port
within 0.75 ps through the timing views at the slow corner and 0.49 ps at
the fast one (the two resets aside), and a mean ``core_clk`` insertion of
381.0 ps slow and 236.1 ps fast.

Not run
-------

* The views were not read in a second timer (the first record did so once).
* The bump plan twice as sparse is recorded in ``runs/signoff_fifth.rst``,
  not here.
