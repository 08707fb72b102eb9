Third hand-off views
====================

The views were written from the final database of the fourth whole sign-off
run (``runs/signoff_fourth.rst``, layout T11 of ``runs/closure_layouts.rst``,
the outline fixed at the freeze), in the same checkout and build folder, while
the sign-off command ran beside it::

    make handoff handoff-check handoff-check-bad LAYOUT_THREADS=4

The flow's stages were up to date, so make went straight to the views. Views,
read-back and bad inputs took 17 minutes (02:13 to 02:30 UTC), one session at
a time. The scripts are those of ``runs/handoff_first.rst``, which says how
each view is written and read back. Each timing view and each mode's
constraints come from a session of their own with one corner loaded.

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
     - +29.83
     - +29.83
     - +22.06
     - +22.06
   * - func, fast
     - +250.33
     - +246.17
     - +8.58
     - +8.58
   * - shift, slow
     - +1,998.31
     - +1,998.31
     - +22.06
     - +22.06
   * - shift, fast
     - +2,205.76
     - +2,205.76
     - +8.58
     - +8.58

Seven of the eight figures agree. The functional setup at the fast corner
reads 4.16 ps worse in the read-back. Each of the 321 ports agrees on inputs,
and outputs read worse, never better, by up to 49.12 ps at the slow corner
(``s_axil_rdata[18]`` setup) and 27.33 ps at the fast one
(``s_axil_awready`` setup), within the early-to-late spread of the reference
registers' clock arrival that the check allows for outputs (60.03 and 34.13
ps). The fast corner's worst setup path ends at an output port, so it reads
worse for the same reason; the integration notes give it. The check passed
in every mode and corner.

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
     - 0.75 ps worse (``m_axis_llr_tdata[22]`` setup)
     - +745.65, +1,130.46
     - +1,646.82, +2,047.29
   * - fast
     - 321
     - 0.49 ps worse (``m_axis_llr_tdata[22]`` setup)
     - +834.50, +1,069.78
     - +1,756.41, +2,002.88

The two resets are bounded to one period without clock latency, which the
view holds inside its arcs, so through the view they read looser by about the
insertion delay; flat, both keep over 740 ps.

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
     - 318.0 to 409.7
     - 362.6 to 467.1
     - 381.0
     - 190.2 to 248.0
     - 214.9 to 285.6
     - 236.1
   * - ``core_clk``, 9 memories
     - 318.0 to 353.6
     - 362.6 to 403.0
     - 358.7
     - 190.2 to 215.5
     - 214.9 to 246.0
     - 213.3
   * - ``cfg_clk``, 160 flops
     - 373.1 to 376.0
     - 421.4 to 424.1
     - 398.4
     - 231.3 to 235.2
     - 260.6 to 264.1
     - 246.6

Against the views of the third whole run (``runs/handoff_second.rst``) the
mean ``core_clk`` insertion is 15.5 ps shorter at the slow corner and 8.4 ps
at the fast one.

Bad inputs
----------

``make handoff-check-bad`` passed: both checks failed on their bad inputs.

* The slow functional constraints without their case analysis and with the
  FFT inputs' maximum delay 30 ps later: the read-back reported both
  ``set_case_analysis`` lines missing, setup at -975.10 ps against +29.83,
  and 75 differing figures, 67 of them at the FFT inputs.
* The slow timing view read against the fast corner's flat slacks failed on
  587 figures; ``cfg_irq`` read 230.75 ps of hold against 27.97 flat.

From a clean checkout
---------------------

``make handoff handoff-check handoff-check-bad LAYOUT_THREADS=4`` ran again
in a clean clone of ``d4906c9`` whose ``build/`` began empty and held only
that clone's own ``make gds`` (``runs/signoff_fourth.rst``, Clean checkout),
from 05:42 to 05:58 UTC. Every view was built, and every check and both bad
inputs passed. The LEF, both netlists, both timing views and the four
constraint files are the same files byte for byte as those above, the two
SPEF files differ only in their date line, and the slack and view reports of
all six read-backs are the same.

Not run
-------

* The views were not read in a second timer this time (the first record did
  so once).
* The bump plan twice as sparse was not run again on this database: its
  figures (``VSS`` 4.30%, over the limit) rest on the first hand-off's
  database (``runs/handoff_first.rst``).
