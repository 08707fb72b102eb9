First synthesis of the full RTL
===============================

The first synthesis took the whole RTL at ``LANES`` = 2 through
``tools/synth.tcl`` (LVT and SLVT at SS, inferred clock gates, kept
registers) with the functional constraints, on 4 threads in about 9 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 228,302
   * - registers
     - 43,932
   * - area with macros
     - 57,679 um2
   * - standard-cell area
     - about 34,960 um2
   * - worst slack by the synthesis estimate
     - -243 ps
   * - total negative slack
     - -324 ns

The registers split by unit as follows.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
   * - inverse DFT
     - 11,670
   * - crossbar
     - 8,125
   * - combining
     - 8,069
   * - demapper
     - 5,149
   * - channel estimation
     - 4,852
   * - SCI decoder
     - 3,778
   * - ingress
     - 1,346
   * - sequencer
     - 1,115
   * - symbol-0 gain and register file
     - 344

Cause
-----

The design is 4.4 times the planned 52,000 cells, and beyond what sign-off
can hold in 48 GB (about 113,000 cells on ASAP7). Every unit met its function
and rate, but each one kept the 256-bit words that the crossbar returns in
buffers of its own, and every data register carried a synchronous reset and a
hold multiplexer. About 5.2 cells stand behind each register.

We first concluded here that ``LANES`` could not go down, reading the bound
of 17,000 cycles as holding at every value. That was wrong. The bound is
stated for each value, and at ``LANES`` = 1 it is about 28,000 cycles, which
the model's budget of about 20,000 meets. The frozen RTL's workload and cell
counts at ``LANES`` = 1, 2 and 3, and the reasons for keeping 2, are in
``synth_lanes.rst`` and in the specification's Subframe bound section.

Fix
---

Each unit is reworked for size with its function, results and rate kept:
data registers lose their reset, read words are used from the read-return
registers instead of being copied, and storage and multipliers are shared
where the schedule allows. The next synthesis record gives the figures after
the rework and the counts at ``LANES`` = 1, 2 and 3.

The worst path by the estimate ran from the core reset synchronizer through
the scan bypass to ``s_axis_fft_tready`` (-38 ps). The ingress will drive
``tready`` from a register of its own.
