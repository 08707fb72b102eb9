Placement with memory pins on the M4 tracks
===========================================

The floorplan of commit ``2cdc70b`` steps the core height by 2.16 um and puts
the survivor memory on the M4 pitch, so that every memory pin lies on an M4
track. The RTL is that of ``7dbc812``, after the fix of the slot writes that
Yosys read as shifts by a negative amount. The stages and settings are as in
``place_first.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - this run
   * - core
     - 390.6 x 279.2 um, 46.0%
     - 390.6 x 280.8 um, 45.7%
   * - standard cells placed
     - 185,387
     - 184,953
   * - buffers inserted by repair
     - 7,665
     - 6,661
   * - instances resized (by Vt)
     - 104,455 (59,327)
     - 88,436 (48,051)
   * - utilization after repair
     - 48.6%
     - 48.0%
   * - setup WNS and TNS
     - -0.1 ps, -0.1 ps
     - +5.6 ps, 0
   * - hold WNS
     - +8.2 ps
     - +8.9 ps
   * - SLVT share
     - 22.1%
     - 20.8%

Placement meets the slow corner with ideal clocks. Nothing after placement
was run: no clock tree, routing, extraction, fast corner or shift mode.
