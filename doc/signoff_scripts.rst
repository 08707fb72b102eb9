Sign-off scripts
================

The sign-off command does not trace scan chains, measures clock insertion and
skew only as bare figures, and gives power for one window of the workload. We
cover these with three scripts of our own. Each prints one closing line that
starts with ``SCAN FLUSH``, ``CLOCK REPORT`` or ``IDLE POWER`` followed by
``PASS`` or ``FAIL``, and exits non-zero on a fault. A script that cannot run
(a missing or unreadable file, a crash, a time-out) prints ``FAIL: cannot run``
and exits with 2, never with a pass. Each is seen to fail on a bad input of
its own, listed in its section.

All three read the final netlist or database by default
(``build/flow/final.v``, ``build/flow/final.odb``) and take another with
``--netlist`` or ``--db``. They write only under ``build/scripts/``. The
simulator and the layout tool come from the make variables ``VERILATE`` and
``LAYOUT`` (``tools/``), so the scripts run through make.

Gate-level simulation uses the kit's behavioural cell models where they lie.
The kit ships them for RVT cells only, so ``scripts/gate_netlist.py`` writes a
run-time copy under the LVT and SLVT names into the build folder. The memories
and the clock gate take the project's own models from ``sim/``.

Scan flush
----------

``scripts/scan_flush.py`` checks that every chain of the chain report shifts
in the netlist exactly as listed.

#. It follows each chain in the netlist from ``scan_out[k]`` back to
   ``scan_in[k]`` through buffers, inverters, scan flops (``SI`` to ``QN``) and
   lockup latches (``D`` to ``Q``), and compares the cells met with the
   report's list in order.
#. It simulates the netlist with ``scan_mode`` and ``scan_en`` high and both
   clocks driven by one 200 MHz tester clock. Every chain gets its own
   pseudo-random sequence of twice the longest chain plus 128 bits. The inputs
   change at the falling edge and the outputs are sampled there too.
#. For every chain it finds the delay and polarity at which ``scan_out[k]``
   repeats the sequence of ``scan_in[k]`` over the whole rest of the run,
   which is longer than the chain. The delay must equal the report's flop
   count, and the polarity must match the count of inversions on the traced
   path (every SDFH inverts, and repair adds inverters on scan nets).

.. code-block:: text

   python3 scripts/scan_flush.py [--netlist build/flow/final.v] [--chains build/flow/scan_chains.rpt]
   python3 scripts/scan_flush.py --break-chain 3     # must fail

With ``--break-chain K`` the script writes a copy of the netlist into the
build folder in which one flop in the middle of chain ``K`` takes its ``SI``
from the net ahead of the flop before it, so the chain skips one flop. That
copy must fail, both in the trace and in the simulation.

.. list-table:: Placed netlist (``3_place.v``, 185,721 cells)
   :header-rows: 1

   * - run
     - result
     - time
   * - as placed
     - ``SCAN FLUSH PASS``, chains of 4,105 flops (0 to 5) and 4,104 flops
       (6 and 7), output inverted on chains 0 to 5 and direct on 6 and 7 as
       their inversion counts give, 8,338 shift cycles
     - 49 s on two threads (build 35 s, run 2 s), 1.8 GB
   * - chain 3 broken
     - ``SCAN FLUSH FAIL``, chain 3 shifts through 4,104 flops and parts from
       the report at cell 2,051
     - 54 s

A trial routed netlist with its clock tree and hold buffers passed the same
way, in 43 s.

The simulation holds ``scan_en`` at a constant, so the simulator folds away
the functional logic behind every ``D`` pin. The flush therefore proves the
shift path and the clock gates' test pins, not capture.

Clock report
------------

``flow/report_clocks.tcl`` runs in the layout tool, once for the slow corner
and once for the fast corner, each in a session of its own with that corner's
Liberty alone. ``scripts/report_clocks.py`` starts both sessions side by side,
reads their reports and judges them. The report gives, at each corner, the
late arrival of the rising edge at the clock pins, in ps from the source:

* per clock, the count, minimum, mean and maximum over the registers, and
  their spread, which is the skew we hold to ``clock_max_skew`` of the flow
  settings
* per port group of the functional constraints (FFT stream west, LLR and SCI
  streams east, AXI4-Lite north, scan south), the mean and spread of the
  registers that capture the group's inputs or launch its outputs, found by a
  walk through the logic between them and the ports
* for each memory, its clock pin against the mean of its own registers (the
  crossbar channel ``u_xbar.g_channel[i].u_channel.*`` for a bank, the
  traceback for the survivor memory), and the lead between them, which must
  not be negative because hold into the memories rests on it
* for each memory, the buffers on its input nets, counted back from each pin
  to the first cell that is not a buffer, with those named by hold repair
  counted apart

Parasitics are read from ``--spef`` (``CORNER`` in the path stands for
``slow`` or ``fast``), else extracted from the routed wires, else estimated
from placement. Clocks are propagated.

.. code-block:: text

   python3 scripts/report_clocks.py [--db build/flow/final.odb] [--spef PATH]
   python3 scripts/report_clocks.py --sdc constraints/slrx_func.sdc tests/cases/clocks_bad/late_bank.sdc   # must fail

The bad input ``tests/cases/clocks_bad/late_bank.sdc`` is read after the
functional constraints and stretches the late delay of bank 3's clock gate
forty times, so that bank 3 is clocked after its channel.

On the placed database there is no clock tree yet, so the clocks reach the
registers over unbuffered nets and the report fails on skew (18.5 ns for
``core_clk`` at the slow corner). Every memory is already clocked ahead of its
registers there, and the bad input turns bank 3 to 23.5 ns after its channel
at the slow corner and 4.7 ns at the fast one. Both corners take 16 s side by
side from placement estimates.

On a trial routed database the report read the figures below, in about
140 s for each corner including extraction. It fails on ``core_clk`` skew.

.. list-table:: Trial routed database, extracted wires
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - ``core_clk`` insertion, min, mean and max (ps)
     - 348, 395, 435
     - 212, 246, 292
   * - ``core_clk`` skew (ps), limit 70
     - 87.5
     - 80.3
   * - ``cfg_clk`` insertion mean and skew (ps)
     - 383, 8.1
     - 238, 6.9
   * - port groups, largest spread (ps)
     - 41.5 (scan), 33.9 (east), 33.0 (west), 3.5 (north)
     - 50.5 (scan), 28.3 (west), 16.6 (east), 3.0 (north)
   * - banks ahead of their channel registers (ps)
     - 24 to 47
     - 20 to 46
   * - survivor memory ahead of the traceback (ps)
     - 26
     - 16
   * - buffers on the memories' 2,202 inputs
     - 2,568, of which 2,523 from hold repair
     - the same

Idle power
----------

The idle ratio is the standard-cell power with samples arriving and no
processing unit at work, over the full-load standard-cell power. The
workload case first sends a subframe with no candidate enabled and then the
full workload subframe. Its run prints the two windows.

.. list-table::
   :header-rows: 1

   * - window
     - from
     - to
   * - idle
     - ``idle_from_ns``, first beat of symbol 2 of the first subframe
     - ``idle_to_ns``, first beat of symbol 12 of that subframe
   * - full load
     - ``load_from_ns``, last beat of symbol 12 of the second subframe
     - ``load_to_ns``, last output beat of that subframe

``scripts/idle_power.py`` builds the testbench on the netlist, runs the
workload once to read the windows and see it pass, then runs it twice more
side by side, each time writing the SAIF activity of the design's own nets
over one window. ``flow/report_power.tcl`` reads each window's activity in a
session of its own at the typical corner, as the sign-off power check does,
and writes ``report_power``. Standard-cell power is the total less the
memories (and pads, of which there are none). The script fails when the ratio
exceeds 15%, when fewer than 95% of the pins have simulated activity, or when
the idle window is not idle.

The idle window is checked from its own activity: ``s_axis_fft_tvalid`` must
rise and fall at least twice (two bursts of samples), and the gated clocks of the processing units (symbol-0
gain, channel estimation, combining, inverse DFT, demapper and SCI decoder)
must not toggle. The script also prints the share of the window in which the
sequencer holds a subframe in process. It is about 100%, because the first
subframe is tracked from its first beat to its end even with no candidate
enabled, so ``STATUS`` bit 1 is set throughout. We take the requirement's
"no subframe in process" as no processing at work, which is what the gated
clocks show.

Two conversions stand between the simulation and the power session.

* The simulator's SAIF counts the time before the dump starts as time at zero
  and gives the whole run as the duration. The script takes both off, so that
  toggle rates are those of the window.
* The simulation records the nets between the cells (three levels of
  hierarchy, none inside a cell model), while the power session takes activity
  by cell pin. The script writes each net's activity onto every pin on it,
  memory pins included, into a second SAIF that the session reads. Every pin
  of the design is then annotated.

.. code-block:: text

   python3 scripts/idle_power.py [--netlist build/flow/final.v] [--db build/flow/final.odb]
   python3 scripts/idle_power.py --idle-saif build/scripts/idle_power/load.saif \
       --load-saif build/scripts/idle_power/load.saif    # must fail

The bad input takes the full-load activity for the idle window as well. The
processing units then run in the idle window, only one beat of samples
arrives, and the ratio is 100%.

On the placed netlist the clocks have no tree yet. Their nets carry slews of
several nanoseconds, which put the clock pins' internal power far above what
a built tree gives, so the placed figure shows only that the script runs. It
read 57.5 mW idle over 131.9 mW at full load (43.6%), 33.7 mW of the idle
power in the clock group.

On a trial routed database, with extracted wires, the ratio was 15.5%, just
over the limit. Every pin was annotated, the idle window had samples on 50% of
its cycles, and no processing clock toggled in it. The testbench sends symbols
1,200 cycles apart, so its samples arrive on half the cycles where the FFT's
real rate fills under 1% of them, and the idle figure is on the safe side.

.. list-table:: Trial routed netlist, typical corner
   :header-rows: 1

   * - window
     - sequential (mW)
     - combinational (mW)
     - clock (mW)
     - standard cells (mW)
     - memories (mW)
   * - idle, 11,304 ns
     - 1.04
     - 2.31
     - 1.60
     - 4.95
     - 1.52
   * - full load, 13,482 ns
     - 8.63
     - 17.30
     - 5.99
     - 31.93
     - 4.48

Of the 4.95 mW in idle, the leaf buffers of the ungated ``core_clk`` tree take
1.0 mW, the flops that stay clocked 1.0 mW, repair and hold buffers 1.0 mW,
and logic whose first register downstream lies in the eight bank channels
0.7 mW. These are where the last points of the ratio can be found.

A run takes 24 minutes and 2.3 GB on three threads: a minute to build, 3.5
minutes for the whole workload, 13 and 18 minutes for the two windows side by
side (the activity trace slows the simulation about fivefold), and the two
power sessions, 40 s from placement estimates or about 3 minutes with
extraction. The memories' typical-only views give the memory column, which
the ratio leaves out.
