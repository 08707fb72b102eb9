Closure: trial layouts
=====================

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
   * - T4
     - ``1f3e972``
     - the flow of ``487dde7``: lockup latch beside its launching flop, port
       registers clocked late moved up the tree (up to two levels), routed
       repair with the platform's via resistances, the scan enable tree
       repaired on extracted wires with the pin free
   * - T5
     - ``1f3e972``
     - port registers moved up one level, and back where the estimated clock
       slew would exceed the tree's 45 ps target
   * - T6
     - ``1f3e972``
     - port registers moved up one level, no guard (``08a9348``)
   * - T7
     - ``1f3e972``
     - one level, and back where the estimated clock slew would exceed twice
       the sink limit (``df6133a``); the layout of the third whole run
   * - T8
     - ``1f3e972``
     - the outline fixed at the freeze (``9f3eb36``); clock buffers whose
       loads all belong to one placement region join it and stand at their
       loads' centre, the leaf buffers and the buffers above them
   * - T9
     - ``1f3e972``
     - leaf buffers only; a moved port register more than 30 um from its new
       driver goes back
   * - T10
     - ``1f3e972``
     - a late port register behind a leaf clock gate has its gate moved up,
       under the same slew guard
   * - T11
     - ``1f3e972``
     - a gate that moved up stays (``5042905``), and a gate that is itself on
       a port path is taken as a gate (``618fce8``); the layout of the fourth
       whole run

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
   * - T4
     - +26.0 / +21.2
     - +2.6 / +10.0
     - +15.0
     - +20.8 / +8.0
     - +26.3 / +3.7
     - 202,601
   * - T5
     - +26.0 / +21.2
     - +16.6 / +10.0
     - +15.0
     - +19.6 / +4.9
     - +27.0 / +11.5
     - 199,463
   * - T6
     - +26.0 / +21.2
     - not kept
     - not kept
     - not kept
     - +27.2 / +9.0
     - 198,680
   * - T7
     - +26.0 / +21.2
     - +22.2 / +10.0
     - +15.0
     - +22.9 / +5.9
     - +25.7 / +8.0
     - 199,219
   * - T8
     - +40.0 / +21.2
     - +16.5 / +10.0
     - +15.0
     - +34.0 / -3.1
     - +31.4 / +3.5
     - 199,241
   * - T9
     - +40.0 / +21.2
     - +29.8 / +10.0
     - +15.0
     - +24.9 / +8.3
     - +28.2 / +9.8
     - 204,065
   * - T10
     - +40.0 / +21.2
     - +29.8 / +10.0
     - +15.0
     - +10.6 / +4.7
     - +9.7 / +3.6
     - 202,505
   * - T11
     - +40.0 / +21.2
     - +32.0 / +10.0
     - +15.0
     - +20.4 / +6.1
     - +21.2 / +11.3
     - 201,026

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
   * - T4
     - 133.3 / 75.2
     - 2,457, 1,283, 5,185, 8,925
     - not run on the trial (see the third whole run)
   * - T5, T6
     - not run
     - not run
     - not run
   * - T7
     - 115.7 / 72.1
     - 2,465, 1,221, 4,691, 8,377
     - see the third whole run
   * - T8 to T10
     - not run
     - not run
     - not run
   * - T11
     - 96.0 / 58.1
     - 2,561, 1,460, 5,361, 9,382
     - see the fourth whole run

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

T4
--

T4 was built in a checkout of ``cd3b763`` with the three flow files of
``487dde7`` copied in, the scan enable step last: its route stage was run
again from the same global route once that step was added.

Two misses of the second whole run were left: 35 slews of the scan enable
tree over the slow library's 0.32 ns after extraction, and six LLR port
registers up to 48.5 ps after the mean clock arrival (limit 47.1 ps, 5% of
the period), beside the lockup latch's clock slew that ``dd2e9c3`` had already
moved.

Port registers. After the gate balance, each register on a port path whose
estimated clock arrival lies more than half the port window (23.5 ps) after
the mean of all flops is moved onto the input net of the clock buffer that
drives it, at most twice. 127 of 367 registers moved (``4_cts.log``, line
``port registers``). The tree's setup slack fell from +17.4 to +2.6 ps, since
the input ports now capture earlier, and came back to +26.3 ps after routing.

Scan enable. The routed repair's extraction gave every cut zero resistance,
since the technology LEF gives none, while sign-off's extraction gives each
cut the platform's via resistance; the routed stage now sets the same
resistances first, and passes ``-case_ports`` and a 5% slew margin to its
design repair. With only that (and the port registers), the sign-off
electrical check run alone (``signoff run signoff/slrx.toml --only
electrical,clocks -j 5``, 43 minutes to the electrical verdict) found 3 pins
over, worst ``load_slew112522/A`` at 0.3428 ns, on a net that a 1x delay cell
drove over about 110 um. Read in the layout tool, the same net showed 0.027
ns: both modes hold ``scan_en`` by case analysis, so the timer gives its nets
no slew at all, and no repair on the routed design had ever seen them. With
the pin free, the layout tool's own extraction read 0.364 ns there (4 pins
over), and the sign-off extraction 0.342. The routed stage now frees the pin,
extracts, repairs slew and load with the 5% margin (2 cells resized), routes
the changes incrementally (no router violation) and holds the pin again
(``5_3_scan_enable.rpt``, ``5_3_scan_enable_repaired.rpt``, empty after the
repair). On that final layout the sign-off extraction, written by the
hand-off's parasitics script and read with ``scan_en`` free, showed no slew or
load over its limit; the worst scan enable pin was 0.297 ns.

Clocks. On the layout before the scan enable step (the clock tree is the same
in both), the sign-off timing sessions gave the lockup latch a clock slew of
12.7 ps at the typical corner (268.5 ps in the second whole run), the largest
register clock slew there 28.5 ps, and the port registers' clock arrivals, read
from ``timing/func/CORNER/sta.tsv``, lay within 32.8 ps before and 30.0 ps
after the mean at the slow corner, 25.7 and 24.7 ps at the typical one, and
19.5 and 31.5 ps at the fast one (the reset synchronizers aside). The clocks check
(88 minutes, after the timing sessions' constraint audits) passed the port
skew at every corner and failed on one clock pin: the register
``u_xbar.g_channel[0].u_channel.read_data[13]`` (a chain end, so on a port
path) slewed 98.0 ps at the typical corner against 60. It is the earliest
sink of the tree (0.340 ns against 0.355 for the next), which points to a
second move onto a trunk net (the step's log counts moves, not levels). A session of the layout tool with the typical
libraries and the sign-off extraction read 98.0 ps there too, and serves as a
quick stand-in between layouts (not a sign-off check).

The project's clock report gives ``core_clk`` 133.3 ps of skew at the slow
corner (116.9 in T3) and ``cfg_clk`` 3.2 ps (95.2, the latch). The whole
spread came about 12 ps later (median sink 0.395 ns against 0.384 in the
sign-off sessions of T3); the port registers now load the upper tree nets,
which is the likely cause, but it was not tested.

T5
--

T5 moved each late port register up one level only, and sent it back where
its estimated clock slew at the slow corner would exceed the tree's own 45 ps
target: 124 of 367 moved and 64 of them went back (``4_cts.log``). Read with
the sign-off extraction (the hand-off's parasitics script on the final DEF)
in sessions of the layout tool with each corner's libraries, the port
registers of the ingress came 50.2 ps after the mean at the slow corner,
over the 47.1 ps window, while the scan enable tree showed no slew over its
limit (worst 0.275 ns). The guard was too strict: a slow-corner estimate of 45
ps lies well under the typical corner's limit of 60 ps (the memories' clock
pins read 125 ps slow and 82 ps typical in T4's sign-off sessions). The flow
of ``4c712ec`` kept the single level and dropped the guard.

T6
--

T6 is the layout of ``08a9348`` (the flow of ``4c712ec`` with a stray line
removed), built in the folder of the third whole run before that run was
stopped. One level without the guard did not help the register of T4: the
step moves it once, and the typical-corner session on the sign-off
extraction read its clock slew at 98.6 ps again, while the port registers lay
within 31.8 ps after the mean at the slow corner and 31.6 ps at the typical
one. On the tree's own estimate (``4_cts.odb``, slow corner) that register
read 237.6 ps, the memories' clock pins up to 127 ps, the registers of a bank
channel 117 ps and the moved ingress registers 93 ps, all of which met the
limit once extracted. The flow of ``df6133a`` therefore sends a moved
register back to its leaf net when its estimated clock slew exceeds twice the
sink limit (120 ps): 1 of the 124 moves went back. The third whole run was
started again on that commit; its layout is T7.

T7
--

T7 is the layout of ``df6133a``, built in the folder of the third whole run,
whose sign-off command then ran on it. The step moved 124 port registers and
sent one back (the register of T4 and T6). Read before the whole run in the
same way as T5 and T6, the port registers lay between 34.1 ps before and 32.2 ps
after the mean at the slow corner, 26.3 and 28.8 ps at the typical one, and
19.2 and 37.2 ps at the fast one (the reset synchronizers and clock gates
aside), and
the scan enable tree's worst slew was 0.294 ns. But the clock pins of bank
channel 0's read registers, the leaf that the register went back to, read
65.2 ps at the typical corner, over the 60 ps limit; in T4 they read 56.9 ps
in sign-off's own session. The row ``slrx:clocks:slew/*`` in
``signoff/pending`` holds the miss with the four ways tried.

Read in the final database, the cause lies in the leaves, not in the port
step: ``read_data[79]`` of channel 0 stands at x = 37.9 um in its bank's
channel, on a leaf net of 21 registers that spans x = 37.9 to 107.9 um, and
its leaf buffer (``BUFx12``) stands at x = 107.9 um in the centre column, 50
to 70 um from its registers. The leaf of ``read_data[13]`` is built the same
way (register at x = 57.1 um, buffer at 107.0 um). The channels between facing
banks hold 522 registers for each bank, which is the likely reason that the
leaf buffers stand outside them (the channel's fill was not measured). A next attempt would keep room for the leaf buffers
inside the channels; it was not tried. The project's
clock report gives ``core_clk`` 115.7 ps of skew at the slow corner and 72.1
ps at the fast one, ``cfg_clk`` 2.4 and 4.0 ps, and 8,377 hold cells.

Channel leaves (T8 to T11)
--------------------------

T8 to T11 were built on the outline fixed at the freeze, each from the
placement of ``9f3eb36`` (the same in all four, setup +40.0 ps and hold +21.2
ps at placement), and read in the same way as T5 to T7: the hand-off's
parasitics script on the final DEF, then sessions of the layout tool with
each corner's libraries on that extraction. Those sessions are a stand-in
between layouts, not a sign-off check.

Cause. In T7's database each bank channel's placement region (inclusive) held
its own registers and no other cell, at about 15% fill, while the legalizer
had put the leaf buffers of channel 0's gated branch outside it: the tree
builder's buffers belong to no region, and the legalizer keeps the other
cells out of a region.

T8 made every clock buffer whose loads all lie in one region a member of it,
at its loads' centre, the leaf buffers first and then the buffers above
them. 285 buffers joined. The channel registers' clock slew fell under the
limit, but three LLR port registers that the port step had moved 59 to 86 um
from their new driver read 62.0, 62.0 and 60.3 ps at the typical corner, and
a read register of channel 2 came 54.9 ps after the mean at the slow corner,
over the 47.1 ps window: its branch's first buffer had moved to the centre of
its leaves, 40 um from the gate, and the gate's own cell drove that wire.

T9 moved the leaf buffers only (262 joined) and sent a moved port register
back when it stood more than 30 um from its new driver (4 went back). The
largest register clock slew was 41.8 ps at the typical corner, but the LLR
port's user-bit registers came 59.8 ps after the mean at the slow corner
(40.1 typical, 30.1 fast): they sit behind one leaf clock gate, which the
port step left alone, and that gate hangs on a buffer of its own 68 um from
the upper tree net.

T10 moved such a gate up instead, under the slew guard. The guard sent the
LLR port's gate back (its estimated clock slew at the slow corner exceeded
120 ps), and the registers read 58.4 ps after the mean at the slow corner.

T11 keeps a gate where the step moved it: sign-off's slew limit holds the
registers' clock pins, and a gate's input slew is held by the library's
320 ps. Built first on ``5042905``, it left the LLR port's gate where T10
had: read on the tree's estimate (``4_cts.odb``, slow corner), the gate's own
clock pin is on a port path too, 44.0 ps after the mean, so the step took it
first as a register, and the distance guard then sent it back, undoing its
later move as the user-bit registers' gate. That build was stopped after the
tree. ``618fce8`` takes a gate on a port path as a gate; 38 moves, 3 of them
gates, and the three LLR port registers of T8 went back
(``4_cts.log``).

Read on the sign-off extraction, T11's register clock pins slew at most
42.1 ps at the typical corner (the LLR port's data registers), and the port
registers lie between 30.0 ps before and 39.7 ps after the mean at the slow
corner, 24.7 and 25.8 ps at the typical one, and 22.2 and 19.4 ps at the fast
one (the reset synchronizers and clock gates aside), all within the 47.1 ps
window. The clock gates' own clock pins read up to 170.6 ps at the typical
corner (bank 7's gate), under the library's 320 ps. The project's clock
report (``scripts/report_clocks.py`` on the final database, run beside the
whole run) gives ``core_clk`` 96.0 ps of skew at the slow corner and 58.1 ps
at the fast one (115.7 and 72.1 in T7), so the fast corner now meets the
tree's 70 ps, and 9,382 hold cells (8,377 in T7). The fourth whole run was
made on this layout (``runs/signoff_fourth.rst``).
