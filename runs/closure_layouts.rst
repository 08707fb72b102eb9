Closure: three trial layouts
============================

Each trial was built from a clean checkout at eight threads, to GDS, and read
with the project's clock report and, where named, the idle-power check or a
sign-off check run alone. ``runs/closure_causes.rst`` gives the causes that
the changes answer. H0 is the first whole run's layout, rebuilt.

.. list-table:: What each trial changed
   :header-rows: 1

   * - trial
     - RTL
     - changes against the one before
   * - H0
     - ``b7bc4ac``
     - none, the flow of ``383887c``
   * - T1
     - ``b7bc4ac``
     - scan chains ordered by leaf net after the tree, delay cells free for
       hold repair, M2 end caps on the grid's M1 to M2 arrays, port buffers
       (the placer's default cell)
   * - T2
     - ``b7bc4ac``
     - unit gates beside the clock root, ``BUFx2`` port buffers
   * - T3
     - ``1f3e972``
     - processing clock gate (RTL), gated branches lifted one level where the
       tree builder hung them late, scan enable repaired again on global
       routes

.. list-table:: Stages (flow's own timing at the slow corner, ps; hold at both corners)
   :header-rows: 1

   * - trial
     - placement WNS / hold
     - tree WNS / hold
     - shift hold
     - global route WNS / hold
     - routed WNS / hold
     - cells routed
   * - H0
     - +30.4 / +9.1
     - +25.2 / +9.2
     -
     - +28.6 / +7.2
     - +33.9 / +3.0
     - 220,717
   * - T1
     - +33.7 / +21.2
     - +14.1 / +10.0
     - +15.0
     - +22.3 / +8.2
     - +30.8 / +9.3
     - 198,801
   * - T2
     - +37.6 / +21.1
     - +28.4 / +10.0
     - +15.0
     - +15.2 / +9.1
     - +28.6 / +9.1
     - 200,348
   * - T3
     - +16.8 / +21.1
     - +17.4 / +10.0
     - +15.0
     - +17.8 / +5.1
     - +24.2 / +8.9
     - 202,952

Every trial routed with no wiring fault.

.. list-table:: Clock report, hold buffers and idle power (clock skew over flops and latches, ps, extracted wires)
   :header-rows: 1

   * - trial
     - ``core_clk`` skew slow / fast
     - hold cells: scan, memory, functional, all
     - idle ratio, typical corner
   * - H0
     - 125.7 / 86.8 (memories counted)
     - 30,244 in all, not split
     - 16.5% (5.137 of 31.159 mW)
   * - T1
     - 115.7 / 85.5
     - 2,388, 839, 5,250, 8,477
     - not run
   * - T2
     - 117.5 / 78.4
     - 2,614, 1,112, 6,423, 10,149
     - 16.2% (4.932 of 30.371 mW)
   * - T3
     - 116.9 / 75.5
     - 2,712, 1,481, 5,480, 9,673
     - 13.5% (4.244 of 31.395 mW), passed

T1
--

Ordering the chains by leaf net after the tree and freeing the delay cells
cut the hold cells from 30,244 to 8,477. The M2 end caps left no V1.S.3
marker on the whole die (the kit's rule run over all of it, against 617 on
the grid without them). Sign-off run alone on T1 (``--only
slack,electrical,clocks -j 4``): slack passed all 45 items. Electrical found
no port without a buffer, but 11 ``SE`` pins of one bank channel's read
registers at 0.3414 ns against the slow library's 0.32 ns limit in both modes:
the scan enable tree is repaired once after the clock tree, on estimated
wires, and the extracted load was 7% heavier. The repair on global routes now
takes that net too, with a 10% slew margin (T3 onward).

The port buffers came out as ``HB1xp67`` delay cells, since with the delay
cells free the smallest buffer is one of them; T2 onward names ``BUFx2``.

T2
--

With the six unit gates beside the clock root, the idle ratio moved only from
16.5% to 16.2%, and most of that came from the hold cells and buffers that T1
removed: the clock group stayed at 1.90 mW (1.88 in H0). The free-running
tree still had to reach every always-on sink of the sequencer and the
crossbar all over the die, so moving the gates did not shorten it. Skew did
not improve (117.5 ps): the extremes are a bank channel's registers, which
no unit gate feeds.

T3
--

The processing clock gate (RTL ``1f3e972``) takes the sequencer's job side and
the crossbar's unit-side stages off the free-running tree. The clock group at
idle fell from 1.90 to 1.19 mW and the sequential group from 1.09 to 0.87 mW,
and the idle ratio passed at 13.5%. In the idle window the processing clock
had one edge.

The gate balance lifted three gated branches one level (two bank channels and
the ingress port's request stage), but skew stayed at 116.9 ps: the latest
registers are now a handful at the end of another channel's leaves, with its
median at 378.6 ps and its last register at 484.8 ps. ``cfg_clk`` read 95.2 ps
because the scan lockup latch was placed beside the ``core_clk`` flop that it
feeds, far from the ``cfg_clk`` leaf that clocks it. Later commits place it
beside its launching flop; the whole run was made before that change.

The clock tree builder reports its own skew as within ``-max_skew`` (70 ps)
while the timer reads the registers up to 155 ps apart after the tree
(``4_cts.log``, CTS-0912 and CTS-0928). The first of the three attempts at
skew, ``repair_clock_tree -max_skew 70 -no_timing -rounds 4`` on T1's tree
right after it was built, moved the estimated skew from 145.7 to 145.4 ps,
and was not kept.
