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
