First clock trees and routes
============================

These runs took the flow from placement to a routed and filled database and a
GDS for the first time. All are at the slow corner for setup and at both
corners for hold, with the functional constraints, 5% OCV and the 28 ps and
8 ps uncertainties. Timing is the flow's own, on estimated, global-route or
extracted wires as the stage gives. The stages are those of ``flow/flow.mk``
(clock tree, shift hold, global route, detailed route, decap and fill, GDS).

Trial on the placement of ``2cdc70b``
-------------------------------------

The first clock tree hung each bank's clock gate deep in the tree with a
buffer in front of the memory pin. Each bank was then clocked about 100 ps
after its channel registers at the fast corner, and with the memories' 50 ps
hold time every write input needed a chain of about eight buffers. cfg_clk,
with 160 registers, had a tree 150 ps shorter than core_clk's, and every
crossing between the two missed hold by that much.

.. list-table::
   :header-rows: 1

   * - clock tree
     - hold ends before repair
     - hold TNS before repair
     - hold buffers
     - setup WNS after repair
   * - as built by the tree builder
     - 12,548
     - -79.0 ns
     - 24,393
     - -33.0 ps
   * - bank gates fed from their channel gate's clock, cfg_clk delay chain
     - 11,409
     - -18.8 ns
     - 16,493
     - -31.5 ps

With the bank gates moved, the banks lead their channel registers by 20 to
47 ps at both corners, and the cfg_clk chain of six buffers brings the mean
arrival of its registers within 10 ps of core_clk's. Most of the remaining
hold buffers sit on scan inputs, where a flop's neighbour on the chain is
clocked from another leaf.

That database routed in 6 minutes with no wiring fault. The router left no
violation after five passes. Setup was -22.5 ps and TNS -4.1 ns at the end,
all of it on one path of the inverse DFT's write port (about 880 ps of logic,
40 gates), and hold +3.7 ps. The sign-off command's timing of the functional
mode at the slow corner read -14.3 ps on the same layout, and found the slew
of the scan_en net over the library's limit at the crossbar's flops, since
both modes hold scan_en constant and no repair had looked at it. The scan_en
tree is now repaired for slew with the pin free.

Tree settings
-------------

On the placement of ``b554d62``, with the bank and cfg_clk fixes:

.. list-table::
   :header-rows: 1

   * - setting
     - setup WNS after the tree
     - hold buffers
     - cells
   * - 24-sink clusters, normal repair effort
     - -43.7 ps
     - 15,881
     - 208,229
   * - 16-sink clusters of 25 um, 40 ps of useful skew
     - -47.0 ps
     - 19,712
     - 222,472
   * - 24-sink clusters of 40 um
     - -48.6 ps
     - 20,214
     - 221,065
   * - 24-sink clusters, high repair effort
     - +16.4 ps
     - 15,837
     - 205,764

High effort took 16 minutes on four threads against 4, and gave a better
netlist with fewer cells, so it is the flow's setting after the tree and on
global routes. The same run then reached +15.8 ps on global routes and
+20.8 ps, TNS 0 and hold +5.3 ps routed, with 217,496 cells and no wiring
fault.

From a clean checkout
---------------------

``make gds`` in a clean checkout of ``b554d62`` took 18 minutes on eight
threads, from synthesis to the GDS, at normal repair effort: placement
+7.8 ps, global route -47.1 ps, routed -29.6 ps with TNS -7.1 ns. With high
effort, ``529cbfd`` (the overlap rule and the inverse DFT's new write port)
took 19 minutes: placement +17.3 ps, clock tree +32.7 ps, global route
+17.6 ps, routed +24.9 ps, TNS 0, hold +4.9 ps, 219,713 cells and no wiring
fault.

A whole sign-off run on the layout of ``b554d62`` passed design, size, equiv
and lvs, and showed three faults that later commits mend: constant and unread
ports of the interface not yet listed, the raw core reset reaching the clock
gates' enables through the scan bypass of its synchronizer, and two bench runs
that the register file's one-cycle later readies had broken. It was stopped
after two hours, before its timing, power and drc results, to free the machine
for the run of the frozen RTL.
