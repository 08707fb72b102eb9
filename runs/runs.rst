Runs
====

One line a run. Records of the runs that decided something are beside this
table.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, ``LANES`` = 2
     - synthesis
     - -243 (estimate)
     - -324
     - not timed
     - not routed
     - not routed
     - 57,679 with macros
     - ``synth_first.rst``
   * - first placement after the size rework
     - detailed placement
     - -0.1
     - -0.0001
     - +8.2
     - not routed
     - not routed
     - 109,043 core, 48.6% used
     - ``place_first.rst``
   * - placement with memory pins on M4 tracks
     - detailed placement
     - +5.6
     - 0
     - +8.9
     - not routed
     - not routed
     - 109,675 core, 48.0% used
     - ``place_second.rst``
