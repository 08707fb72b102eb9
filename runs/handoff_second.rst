Second hand-off views
=====================

The views were written from the final database of the third whole sign-off
run (``runs/signoff_third.rst``), in the same checkout and build folder, while
the sign-off command ran beside it::

    make handoff handoff-check handoff-check-bad LAYOUT_THREADS=4

The flow's stages were up to date, so make went straight to the views. Views,
read-back and bad inputs took 10 minutes, one session at a time. The scripts
are those of ``runs/handoff_first.rst``, which says how each view is written
and read back; this record gives the figures.

Constraints and slacks
----------------------

Each mode's constraints were written for each corner with every value a
number, and read back in a fresh session of the layout tool's timer with only
the netlist, the corner's SPEF and those constraints. The reference is the
database session with the project's constraints and the same SPEF
(``build/handoff/work/MODE_CORNER_slack.rpt``).

.. list-table:: Worst slack (ps), reference against read-back
   :header-rows: 1

   * - mode, corner
     - setup, reference
     - setup, read back
     - hold, reference
     - hold, read back
   * - func, slow
     - +34.40
     - +34.40
     - +28.74
     - +28.74
   * - func, fast
     - +266.50
     - +266.50
     - +5.77
     - +5.77
   * - shift, slow
     - +1,948.27
     - +1,948.27
     - +28.74
     - +28.74
   * - shift, fast
     - +2,161.56
     - +2,161.56
     - +5.77
     - +5.77

All eight figures agree. Each of the 321 ports agrees on inputs; outputs
read worse, never better, by up to 51.57 ps at the slow corner
(``s_axil_rdata[26]`` setup) and 30.92 ps at the fast one (``cfg_irq``
setup), within the early-to-late spread of the reference registers' clock
arrival that the check allows for outputs (61.10 and 38.13 ps). The
integration notes give the reason.

The layout tool's timer read the functional hold at the fast corner as
+5.77 ps here, with the hand-off SPEF; sign-off's own session is the figure
that counts (``runs/signoff_third.rst``).

Timing views
------------

.. list-table:: Port slacks through the timing views against the flat block
   :header-rows: 1

   * - corner
     - ports
     - widest gap, resets aside
     - ``core_rst_n`` setup, flat and view (ps)
     - ``cfg_rst_n`` setup, flat and view (ps)
   * - slow
     - 321
     - 0.90 ps worse (``m_axis_llr_tdata[13]`` setup)
     - +683.19, +1,085.94
     - +1,637.31, +2,052.63
   * - fast
     - 321
     - 0.53 ps worse (``m_axis_llr_tuser[5]`` setup)
     - +804.61, +1,057.96
     - +1,751.85, +2,010.12

The two resets are bounded to one period without clock latency, which the
view holds inside its arcs, so through the view they read looser by about the
insertion delay; flat, both keep over 680 ps. Five outputs have no timing
group in the views, the outputs that the design holds constant, which the
sign-off design check lists.

Insertion delay
---------------

From the constraint sessions (``build/handoff/work/func_CORNER_clocks.txt``),
clock pin to register clock pin, with the constraints' 5% derates:

.. list-table:: Insertion delay (ps)
   :header-rows: 1

   * - sinks
     - slow, early
     - slow, late
     - slow, mean
     - fast, early
     - fast, late
     - fast, mean
   * - ``core_clk``, 32,692 flops
     - 319.2 to 432.3
     - 364.7 to 498.8
     - 396.5
     - 188.3 to 264.9
     - 215.9 to 310.2
     - 244.5
   * - ``core_clk``, 9 memories
     - 319.2 to 344.2
     - 364.7 to 393.2
     - 351.4
     - 188.3 to 214.7
     - 215.9 to 244.7
     - 213.9
   * - ``cfg_clk``, 160 flops
     - 384.4 to 391.3
     - 435.0 to 441.0
     - 411.0
     - 239.8 to 246.8
     - 270.4 to 277.5
     - 257.0

Bad inputs
----------

``make handoff-check-bad`` passed: both checks failed on their bad inputs.

* The slow functional constraints without their case analysis and with the
  FFT inputs' maximum delay 30 ps later: the read-back reported both
  ``set_case_analysis`` lines missing, setup at -1,202.88 ps against +34.40,
  and 74 differing figures, 67 of them the FFT inputs 30 ps worse.
* The slow timing view read against the fast corner's flat slacks failed on
  572 figures; ``cfg_irq`` read 205.62 ps of hold against 14.39 flat.

Not run
-------

* The views were not read in a second timer this time (the first record did
  so once).
* The bump plan twice as sparse was not run again on this database: its
  figures (``VSS`` 4.30%, over the limit) rest on the first hand-off's
  database (``runs/handoff_first.rst``).
