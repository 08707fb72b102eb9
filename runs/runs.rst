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
   * - trial route of the placement of ``2cdc70b``
     - detailed route, fill
     - -22.5
     - -4.1
     - +3.7
     - none
     - 0 router markers
     - 109,675 core, 228,508 cells
     - ``route_first.rst``
   * - clean checkout of ``b554d62``, normal repair effort
     - GDS
     - -29.6
     - -7.1
     - +5.9
     - none
     - 0 router markers
     - 108,501 core, 221,580 cells
     - ``route_first.rst``
   * - clean checkout of ``529cbfd``, high repair effort
     - GDS
     - +24.9
     - 0
     - +4.9
     - none
     - 0 router markers
     - 108,335 core, 219,713 cells
     - ``route_first.rst``
   * - first whole sign-off run, frozen RTL ``b7bc4ac`` from a clean checkout
     - GDS, sign-off
     - +41.0 (sign-off, SS)
     - 0
     - +2.2 (sign-off, FF)
     - none
     - router 0; kit deck has rules beyond stock
     - 108,424 core, 209,987 standard cells
     - ``signoff_first.rst``
   * - synthesis of the frozen RTL ``b7bc4ac`` at ``LANES`` = 1 and 3, on copies
     - synthesis
     - -279 and -241 (estimate)
     - -337 and -335
     - not timed
     - not routed
     - not routed
     - 43,853 and 49,796 with macros, 129,363 and 168,128 cells
     - ``synth_lanes.rst``
   * - first hand-off views and read-back, final database of the frozen RTL
       with the working tree at ``0dceb8a``, and the drop at a bump plan twice
       as sparse
     - GDS, hand-off views
     - +29.73 (SS, sign-off extraction)
     - 0
     - +4.83 (FF, shift)
     - not read
     - not run
     - 201,809 cells
     - ``handoff_first.rst``
