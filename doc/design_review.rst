Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second review of the plan gave findings 11 to 13
while the block was being laid out. The processing clock gate, a change of
the clock architecture after the RTL freeze, had a review of its own (below
the table). Each finding below was shown with a concrete
failing case, and the plan was changed to carry the fix. The last column names
the test or run that covers the finding. A run named ``test=NAME`` is a run of
the top-level bench (see ``tb/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Adjacent mode with one UE in subchannel 0 and a 48-PRB PSSCH on PRBs 2
       to 49. Candidates 1 to 9 lie inside that PSSCH, and writing their
       estimates and their combined and transformed symbols in place destroyed
       1,728 DMRS and 1,944 data samples of it. A two-UE pool failed the same
       way.
     - high
     - The cyclic-shift and CFAR tests read raw samples and write nothing.
       Only a candidate that passes writes estimates over its own DMRS. PSCCH
       combining and the 24-point IDFT run out of place, and the LLRs go into
       per-candidate sums. PSSCH samples are overwritten only after the SCI
       has passed. A CFAR false alarm inside a PSSCH is a listed limitation.
     - ``test=workload``, ``test=two_ues`` and ``test=false_alarm``, bit-exact
       against the model
   * - 2
     - Unit clock gates closed during reset, so the flops behind them never
       saw their synchronous reset. Stream valids stayed unknown after the
       release, and a core reset in mid-traffic left closed units in their
       old state.
     - high
     - Every unit gate is open while the synchronized core reset is asserted.
       The specification states a minimum reset length of 16 cycles.
     - the four-state reset check, ``test=core_reset``, and gate-level
       simulation from all ones in sign-off
   * - 3
     - With ``m_axis_llr_tready`` held low past the next subframe's first
       symbol, the FFT (which is never stalled) overwrote words that the
       demapper still had to read, and the rest of the packet carried the new
       subframe's samples without any flag.
     - medium
     - A new subframe aborts the old one. Its open LLR packet is closed with
       ``tlast`` and the abort flag of ``tuser``, the status bit and its
       interrupt are set, and the new subframe is processed.
     - ``test=overrun``
   * - 4
     - The host writes one candidate register and then another a few cycles
       later, and a subframe starting between them runs with half of the new
       configuration.
     - medium
     - Configuration is shadowed. The shadows load at the first subframe
       start after a commit, and a pending bit shows a load still to come.
     - ``test=commit``
   * - 5
     - The locked cell ceiling of 104,000 could be read as permission for a
       design twice the planned 52,000 cells.
     - not adopted
     - The 52,000 is an estimate and the ceiling allows for synthesis
       settings, and placed cells are reported against it. ``LANES`` stays at
       the planned 2, although ``LANES`` = 1 comes nearer 52,000 with 129,363
       synthesized cells against 149,811 and meets its own bound. The idle
       ratio is a hard target, already 16.5% against at most 15% in the first
       whole sign-off run, and at ``LANES`` = 1 its full-load denominator
       falls while the idle power does not. We have not measured it at
       ``LANES`` = 1. The layout at ``LANES`` = 2 is closing on the outline
       fixed at the RTL freeze.
     - first synthesis record in ``runs/``, the syntheses and workload runs at
       each ``LANES`` value in the record Synthesis at LANES = 1 and 3, and
       the specification's Subframe bound section
   * - 6
     - The kit's simulation models of both memories OR each write into the
       old word. A second subframe then reads the OR of two subframes, and
       every in-place step and survivor write fails the same way.
     - medium
     - Both macros have the project's own overwrite model in ``sim/``, named
       as the macro model for sign-off and used in every simulation.
     - ``test=zeros_over_ones``, which writes zeros over ones in every bank and in
       the survivor memory
   * - 7
     - The plan's LLR count left out the gap symbol, which V2X rate matching
       counts, so a 48-PRB 64QAM PSSCH is 4,320 beats and not 3,888.
     - medium
     - The specification settles the count from the standard (ten columns,
       the gap punctured and sent as zero LLRs), and the budget counts 4,320
       beats.
     - ``test=workload`` (LLR count against the model and ``FIGURE
       subframe_cycles``)
   * - 8
     - The IDFT budget left out stage drains, the first combining step that
       nothing overlaps, and the rate at ``LANES`` = 3. With one radix-4
       butterfly a cycle there, three radix-4 stages added 1,296 cycles.
     - medium
     - The budget includes drains and the first combining step, and the IDFT
       sustains ``2 LANES`` samples a cycle in every stage.
     - the model's schedule at ``LANES`` = 1, 2 and 3, and ``test=workload``
   * - 9
     - The standard-cell estimate of 7,500 um2 was low, and hold into the
       banks was not planned. About 4,000 hold buffers would be needed on
       2,128 bank inputs.
     - medium
     - The area was derived again (about 319 x 228 um), the floorplan sizes
       follow the outline by script, and each bank is clocked slightly ahead
       of its channel registers.
     - first synthesis and floorplan run in ``runs/``, hold-buffer count at
       the bank inputs in the clock tree run
   * - 10
     - Idle power relied on gating each bank per access, which the plan did
       not state. With bank branches open for a whole symbol, 4,096 channel
       flops toggle every cycle and idle power is about 34% of full load.
     - medium
     - Each bank's gate enable is the arbiter's grant to that bank in that
       cycle.
     - idle-ratio script on the final netlist's idle and full-load windows
   * - 11
     - Two passing SCIs whose PSSCHs overlap (subchannels 0 to 5 and 4 to 9).
       The first PSSCH wrote its estimates and transformed symbols over the
       shared PRBs, so the second read them as samples and sent a
       normal-looking packet of wrong LLRs. Two PSSCHs near full size also ran
       past the subframe bound.
     - high
     - PSSCHs run in order of decreasing PSCCH strength. A PSSCH that overlaps
       one processed before it gets a one-beat packet with the abort flag
       instead of LLRs and counts in ``PSSCH_OVERLAPS``.
     - ``test=overlap``, bit-exact against the model, and the model's order
       tests
   * - 12
     - A 40-PRB PSSCH needs 60 words of the working plane, which holds the
       PSCCH rate-recovery sums. Started before another candidate's SCI was
       decoded, its transform would overwrite those sums and the SCI would
       fail its CRC without notice.
     - medium
     - Already so in the design: every SCI decode ends, with its results in
       registers, before the first PSSCH uses the working plane. The
       specification states the rule.
     - ``test=large_and_small`` (subchannels 0 to 8 and 9)
   * - 13
     - ``core_clk`` and ``cfg_clk`` come from the SoC on separate pins and
       cross without synchronizers. A skew of 25 ps between the pins would
       break hold on crossing paths that the block signed off with 5 ps to
       spare.
     - medium
     - The integration notes limit the skew between the two pins to 20 ps.
       The constraints add it to the setup and hold uncertainty of every path
       between the clocks, in both directions and both modes.
     - sign-off timing of both modes at both corners

Review of the processing clock
------------------------------

The change of commits ``1f3e972`` and ``141c3df`` (the sequencer's job side
and the crossbar's unit-side stages behind ``u_process_gate``) and the
placement of the top-level gates beside the clock root (``cd27fbd``) were
reviewed by a reviewer with no part in them. No failing case was found. The
reviewer worked through the following and ran each against the bench or a
directed probe.

* The gate's enable and the latch of the integrated gate: the first and the
  last edge that the job side needs are taken, and no one-cycle start pulse
  can be frozen, since every start is set in a state where the gate is open.
  In the workload's idle window ``core_clk`` had 12,000 edges and
  ``process_clk`` one.
* A core reset of 16 cycles asserted while the gate was closed, with the
  sequencer waiting for a symbol: after release the state was idle and no
  crossbar request was pending. The bench's own reset run resets only with
  the gate open.
* Abort with a job running and with the gate closed, crossbar reads from
  grant to ``rvalid``, ingress writes with the gate closed, back-pressure on
  the LLR stream, scan (``scan_en`` on every test pin), and the crossings to
  ``cfg_clk``.
* The enable's timing with the gates at the root, after the clock tree at the
  slow corner: the worst path into ``u_process_gate`` starts at a crossbar
  select register clocked 315.6 ps after the gate and meets setup by 70.2 ps;
  the unit gates meet it by 64.5 ps or more.

Two statements of the specification did not hold and were corrected: the
enable settles 139.5 ps before the gate's edge on its worst path, not a whole
cycle, and the crossbar's request and read stages sit behind two gates in a
row, not at the same depth as the other branches.

