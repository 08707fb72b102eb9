Integration notes
=================

These notes are for the team that places `slrx` in the modem SoC. The ports
and registers are specified in the interface note (``interface.rst``), and the floorplan and clock
structure in the floorplan note (``floorplan.rst``).

Clocks and resets
-----------------

* ``cfg_clk`` must be ``core_clk`` divided by two in the SoC clock controller,
  with rising edges aligned at the block's pins. The block times the two as
  related clocks and has no synchronizer between them, so a phase error
  between the two pins comes straight out of the slack of every crossing.
  The block's own tree balances both clocks to one insertion delay.
* The skew between the ``core_clk`` and ``cfg_clk`` pins must stay within
  20 ps either way, at every corner and in every mode. The block's
  constraints add these 20 ps to the setup and hold uncertainty of every path
  between the two clocks, in both directions, so a block that signs off holds
  for any skew up to that figure.
* Both resets may be asserted at any time without a clock. Each is released
  through a two-stage synchronizer of its own domain, and must be held for at
  least 16 cycles of its clock.
* ``scan_mode`` must be tied low in functional use. It routes each raw reset
  pin around its synchronizer for scan test.

Port timing
-----------

Every input is sampled by a register and every output is driven by one. The
budgets below are the outside share of a period, counted from the mean clock
arrival at the block's registers. They apply to inputs and outputs alike, with
a hold requirement of zero.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - clock
     - outside share
   * - FFT stream
     - west
     - ``core_clk``
     - 425 ps
   * - LLR and SCI streams
     - east
     - ``core_clk``
     - 375 ps
   * - AXI4-Lite and ``cfg_irq``
     - north
     - ``cfg_clk``
     - 940 ps
   * - scan
     - south
     - shift clock
     - 40% of the period

The block was closed with a ``BUFx2_ASAP7_75t_L`` driving every input and
5 fF on every output. A stronger load needs a buffer outside the block.

Power
-----

* The supply pins are the M9 straps of ``VDD`` and ``VSS``. The SoC's bumps
  connect to them from above.
* Static IR drop inside the block is held to its share of the 3% limit per
  rail, with 4 mW for each 256x256 bank and 1 mW for the survivor memory at
  full load. The sign-off run feeds each rail at points on the M9 straps that
  stand for the SoC's bumps, listed in ``signoff/slrx.toml``. The drop of the
  SoC's grid and bumps comes on top and must fit the remainder.
* The SoC places each rail's bumps on every second M9 strap of that rail, so
  43.2 um apart across the straps, and 50.4 um apart along them, with the
  ``VSS`` rows offset by half a step. Each bump has a 16 um pad on its strap.
  The sign-off run takes three points 6 um apart along the strap under each
  pad (``scripts/power_sources.py`` writes them from the layout's grid). A
  sparser bump plan raises the drop inside the block and must be checked
  again.
* The block is busy for under 3% of a subframe. The idle ratio (standard-cell
  power with samples arriving and no subframe in process, over full-load
  power) is measured on the final netlist, see ``runs/``.

Use
---

#. Release both resets. Every register reads its reset value.
#. Write the pool, candidate, CFAR, scaling and subframe registers, then write
   1 to ``COMMIT``. The values load at the next subframe start.
#. Stream subframes. One SCI beat comes out for every PSCCH that passes its
   CRC, then one LLR packet for its PSSCH.
#. Read the counters and ``IRQ_STATUS`` as needed.
