First hand-off views
====================

We wrote the hand-off views from the final database that the flow wrote at
12:02 UTC on 20 December, from the frozen RTL (scan netlist of 26,697.7 um2,
as at the freeze) with the working tree at ``0dceb8a``, whose scan-order and
clock-tree scripts were not yet committed. The database has 201,809 cells, and
the flow's routed timing on its own extraction read +22.2 ps of setup and
+6.7 ps of hold. We
copied ``final.odb`` (sha256 ``86deb4ca``), ``final.def`` (``6d434b31``),
``final.gds``, ``final.v`` and the chain reports into a folder of our own and
ran the hand-off scripts of ``ae979c2`` on the copy::

    make handoff handoff-check handoff-check-bad BUILD=COPY -o COPY/flow/final.odb \
      -o COPY/flow/final.gds LAYOUT_THREADS=1 -j3

Views, read-back and bad inputs took 7.5 minutes with three sessions at a
time, and 14.3 minutes one at a time. The two extractions take 3 minutes each.

Constraints
-----------

The project's constraints source a helper of the sign-off installation and
count every port budget from the clock arrival at a register near the mean of
the tree. The hand-off constraints are written in a session that holds the
final database, its parasitics and the project's constraints. The session
replays the project's SDC line by line with each command printed instead of
run, so comments and order stay and every variable and expression becomes a
number. Each port delay becomes the budget plus the reference register's late
clock arrival (maximum input delay, minimum output delay) or less its early
arrival (the other two), at the session's corner. Each mode and corner
therefore has its own file.

The timer wrote back what it had read from the project's constraints in the
database session and from the hand-off constraints in the read-back session.
The two agree line for line but for the port delays: 359 constraints in the
functional mode and 356 in shift, with the clocks, the inter-clock
uncertainty, the case analysis of each mode, the derates on cells and
memories, the driving cell, the loads and the reset exceptions.

Slacks
------

The read-back is a fresh session of the layout tool's timer that reads only
the views: the cells' abstracts and Liberty, ``slrx.v``, the corner's SPEF and
the hand-off constraints. The reference is the database session with the
project's constraints and the same SPEF.

.. list-table:: Worst slack (ps), reference against read-back
   :header-rows: 1

   * - mode, corner
     - setup, reference
     - setup, read back
     - hold, reference
     - hold, read back
   * - func, slow
     - +29.73
     - +29.73
     - +28.69
     - +28.69
   * - func, fast
     - +264.76
     - +255.71
     - +5.19
     - +5.19
   * - shift, slow
     - +2,038.32
     - +2,038.32
     - +23.10
     - +23.10
   * - shift, fast
     - +2,284.66
     - +2,284.66
     - +4.83
     - +4.83

Setup and hold agree exactly in seven of the eight figures. The worst setup
path of the functional mode at the fast corner is a port path
(``scan_out[6]``), and it reads 9.05 ps worse with the hand-off constraints.
Inputs agree within 0.5 ps everywhere. Outputs read worse, never better: by up
to 47.7 ps on the AXI4-Lite outputs, 31.8 ps on ``scan_out`` and 15.2 ps on
the stream outputs at the slow corner, and 28.7, 19.0 and 9.1 ps at the fast
one. A port delay against a reference pin earns back the clock path that the
pin shares with the output's registers, which a number cannot. The gap stays
under the early-to-late spread of the reference pins' arrival (61.4 ps slow,
34.8 ps fast), which the check allows for outputs and not for inputs.

Timing views
------------

Each Liberty view was written in a session with one corner loaded, from the
functional hand-off constraints without the driving cell. The check
instantiates the view in a wrapper with the block's ports, reads the same
constraints and compares every port's slack with the flat block's.

.. list-table:: Port slacks through the timing views against the flat block
   :header-rows: 1

   * - corner
     - ports
     - widest gap, resets aside
     - ``core_rst_n`` setup, flat and view (ps)
     - ``cfg_rst_n`` setup, flat and view (ps)
   * - slow
     - 321
     - 4.52 ps worse (``s_axil_bready`` setup)
     - +777.87, +1,110.49
     - +1,789.45, +2,145.14
   * - fast
     - 321
     - 2.43 ps worse (``s_axil_awvalid`` setup)
     - +852.55, +1,061.55
     - +1,830.08, +2,055.51

The views read up to 4.52 ps worse than the flat block and at most 0.48 ps
better, except at the two resets. Their bound of one period ignores clock
latency, which the view holds inside its arcs, so through the view it reads
looser by about the insertion delay. Both keep over 770 ps of slack flat, and
the integration notes state the point.

Parasitics
----------

The kit has one set of extraction rules with one corner, which sign-off uses at
every corner, with the platform's via resistances on the cuts. The layout
tool's own extraction gave 8% more wire capacitance in all (513.3 against
475.1 pF, 9.5% on the median net), so the hand-off SPEF is extracted by
OpenROAD from the final DEF with the via resistances set as sign-off sets
them. It equals the SPEF of the sparse drop run below line for line, its
header aside. The slow and fast files hold the same values.

Other views
-----------

* The abstract holds every signal pin on its edge and layer and the 18 M9
  straps of each rail as ``VDD`` and ``VSS`` pins, as ``write_abstract_lef``
  wrote them, and blocks M1 to M9 over the outline.
* Linking ``slrx.v`` reports one inverter with no net on its input,
  ``rebuffer12546``, whose output drives nothing. It is a leftover of timing
  repair in this database and floats in the layout.
* The GDS is a copy of the flow's, with empty memory cells, since the kit has
  no memory layouts.

A second timer
--------------

We also read the views once in OpenSTA's own ``sta``, with the same scripts
(``HANDOFF_TIMER``).

* Worst setup and hold of the functional mode agree with the layout tool's
  timer within 0.52 ps at both corners (+30.25 and +28.65 ps slow, +255.78
  and +5.13 ps fast).
* 22 port figures at the slow corner and 23 at the fast one differ by more
  than 1 ps, all of them better in ``sta``, the largest the hold of
  ``m_axis_sci_tready`` (+97.65 against +82.65 ps slow). We have not traced
  the cause.
* ``sta`` gives a port without any timing path a slack of minus its delay,
  where the layout tool's timer gives none. 38 figures differ so.
* ``sta`` writes the 1,882.353 ps period back as 1,882.3529, which the line
  comparison counts as a difference.
* In the shift mode ``sta`` leaves every register behind a clock gate untimed,
  since it passes no edge through a gate whose test enable is held high. The
  worst setup reads +2,074.27 ps and ``scan_out`` has no path. Shift timing is
  therefore read back in the layout tool's timer.
* The slow timing view reads the same in ``sta`` as in the layout tool's timer,
  ``scan_en`` and ``scan_mode`` aside, which have no path.

Bad inputs
----------

``make handoff-check-bad`` must see both checks fail:

* The slow functional constraints without their case analysis and with the
  FFT inputs' maximum delay 30 ps later. The read-back reports both
  ``set_case_analysis`` lines missing, the setup slack at -1,051.58 ps
  against +29.73, and every FFT input 30 ps worse.
* The slow timing view read against the fast corner's flat slacks. It fails
  on 589 figures. ``cfg_irq`` reads 183.73 ps of hold against 9.31 flat,
  because the slow clock-to-output hides hold at the fast corner.

Bump plan twice as sparse
-------------------------

The integration notes asked that a sparser bump plan be checked again, so we
took one twice as sparse both ways. The feed points of the sign-off plan lie
in ``signoff/slrx_sources.toml``, which ``signoff/slrx.toml`` now includes
through the var ``power_sources``, so a run can name another file.
``scripts/handoff_sparse_sources.py`` writes the sparse plan from the final
DEF with the rules of ``scripts/power_sources.py``, every fourth strap of a
rail and 100.8 um along it, three points a pad::

    python3 scripts/handoff_sparse_sources.py COPY/flow/final.def --out SPARSE.toml
    signoff run signoff/slrx.toml --only ir --out OUT -j 4 -D layout=COPY/flow \
      -D power_sources=SPARSE.toml

The same database with the sign-off plan (``-j 3``, no ``power_sources``) is
the reference. Each run took 45 to 47 minutes, most of it the workload on the
final netlist::

    sparse:   fail drop/VSS: 4.2984 % (at most 3), 30.1 mV at clkbuf_0_core_clk (209.628, 2.16)
              pass drop/VDD: 2.1831 % (at most 3), 15.3 mV at clkbuf_0_core_clk (209.628, 2.43)
    sign-off: pass drop/VDD: 0.96029 % (at most 3), 6.72 mV at u_xbar.g_channel[7].u_channel.u_bank.u_macro
              pass drop/VSS: 1.0574 % (at most 3), 7.4 mV at clkbuf_0_core_clk (209.628, 2.16)

.. list-table:: Static drop at full load (estimates, the memories' stated power)
   :header-rows: 1

   * - bump plan
     - bumps, ``VDD`` and ``VSS``
     - ``VDD``
     - ``VSS``
   * - sign-off, 43.2 x 50.4 um
     - 45 and 45
     - 0.96%
     - 1.06%
   * - twice as sparse, 86.4 x 100.8 um
     - 15 and 10
     - 2.18%
     - 4.30%

The sparse plan fits only 10 ``VSS`` bumps, since its rows start half a step,
50.4 um, further north than the ``VDD`` rows. Its worst point on both rails is
the ``core_clk`` root buffer at the middle of the south edge, about 95 um from
the nearest ``VSS`` pad. The sparse plan alone breaks the 3% limit on ``VSS``,
so it leaves the SoC no share. The sign-off plan leaves the SoC's grid 2.04%
on ``VDD`` and 1.94% on ``VSS``.

Not checked
-----------

* No tool but OpenROAD's timers read the views. LVS with ``slrx_supplies.v``
  was not run.
* The shift mode has no timing view.
* Timing through the memories rests on their one typical view with a 10%
  derate, and the drop on their stated power, so both are estimates.
