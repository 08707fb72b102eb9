Floorplan and clocking
======================

The block is one flat rectangle about 1.4 times as wide as it is tall. Its
eight buffer banks stand in facing pairs at the four corners, the crossbar
centre and the lanes fill the column between the pairs, and the band between
the upper and lower pairs carries the ingress from the west and the demapper
and SCI decoder to the east. Every size below is computed by the floorplan
script from the netlist and the macros' LEF, and each target is checked on the
placed design by ``scripts/check_floorplan.py``.

.. code-block:: text

               north: s_axil_*, cfg_irq
     +------------+--------------------+------------+
     | B4 | ch | B5|                   | B6 | ch | B7|
     +------------+                    +------------+
   west: FFT      crossbar centre,       ACS | survivor   east: LLR, SCI
     +------------+ lanes              +------------+
     | B0 | ch | B1|                   | B2 | ch | B3|
     +------------+--------------------+------------+
               south: clocks, resets, scan

Outline
-------

The core area is the area of the scan netlist's standard cells plus the nine
macros, divided by the starting utilization of 46%. Scan cells are counted
before they are inserted: each flop counts at the area of its SDFH twin, which
is a quarter larger than the DFFHQN that synthesis writes. Tap cells, the
clock tree and repair buffers come on top of the 46%.

With core area ``A`` the core width is ``sqrt(1.4 A)`` rounded up to whole
sites (0.054 um) and the height is ``A`` over the width rounded up to a
multiple of 2.16 um. That step is a common multiple of the row height (0.27 um)
and the M4 pitch (0.048 um), and the bank height of 84 um is a multiple of the
M4 pitch, so the banks flush with the north edge keep their M4 pins on the
tracks as those flush with the south edge do. The survivor memory's place is
rounded down to the M4 pitch for the same reason. The die adds a margin of 2.16 um on every side (40 sites, 8
rows), so that pins on the die edge reach their first via before the macros,
which stand flush with the core edge.

The plan's estimate of 10,500 um2 of cells beside 23,046 um2 of macros gives a
core of about 319 x 228 um. The outline is computed again from every scan
netlist until RTL freeze and fixed then.

Macros
------

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - place
     - orientation
   * - banks 0 and 1
     - 33.25 x 84
     - south-west corner, flush with the west and south core edges
     - bank 0 MY, bank 1 R0
   * - banks 2 and 3
     - 33.25 x 84
     - south-east corner, flush with the east and south core edges
     - bank 2 MY, bank 3 R0
   * - banks 4 and 5
     - 33.25 x 84
     - north-west corner, flush with the west and north core edges
     - bank 4 MY, bank 5 R0
   * - banks 6 and 7
     - 33.25 x 84
     - north-east corner, flush with the east and north core edges
     - bank 6 MY, bank 7 R0
   * - survivor memory
     - 16.72 x 42
     - east band, centred between the east pairs, 20 um in from the east edge
     - R0

The script finds the banks by their master and numbers them in the order of
their instance names, so bank ``b`` is the one behind crossbar channel ``b``.
All pins of a memory lie on its left edge on M4. Mirroring the left bank of
each pair turns its pins to the right, so both pin edges of a pair face the
channel between them.

Channel width
~~~~~~~~~~~~~

Each bank has a channel of 522 registers beside its pins: 256 read bits, 256
write-assembly bits, the row, the write flag and the access flag, with the
channel and bank clock gates. Both banks of a pair, as SDFHx1 cells of 0.365
um2, take about 380 um2. A channel of 36 um by 84 um holds them at about 13%
before buffers, which leaves room for the hold buffers at the 266 inputs of
each bank and for the turns of 1,050 pin wires from M4 into the vertical
layers. A pair is then ``2 x 33.25 + 36 = 102.5`` um wide.

The registers of both channels of a pair are held in the channel by an
inclusive placement region, so that no path from a bank's pins reaches past
its own channel. Although the region is inclusive, the legalizer keeps every
other cell out of it: the third whole run's final layout had no cell but the
region's own in any channel or in the ACS region, each about 15% full (24% in
the ACS region), so the hold buffers at the banks' inputs stand outside the
channel. The clock buffers of a channel's registers are made members of its
region after the tree is built (see Clocks).

Bands
~~~~~

* The centre column is the core width less two pairs, about 114 um at the
  planned outline. It holds the crossbar's request and return stages, the
  sequencer and the lanes.
* The band between the upper and lower pairs is the core height less two bank
  heights, about 60 um at the planned outline.
* The survivor memory sits 20 um in from the east edge. That strip holds the
  LLR and SCI output registers and keeps the whole band free for the east
  pins. The ACS region, 40 um wide and as tall as the memory, lies west of
  the memory's pins. It holds the path metrics and decisions, and their
  add-compare-select logic follows them there, so the one-step-per-cycle loop
  closes over short wires.

Keep-outs
~~~~~~~~~

Rows stop 2.16 um (40 sites) beside and 1.08 um (4 rows) above and below each
macro. The margin keeps cells off the pin edge, where the router needs room
to reach 525 pins on an 84 um edge.

Pins
----

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - layer
     - span
   * - FFT stream
     - ``s_axis_fft_*``
     - west
     - M4
     - the band between the west pairs
   * - LLR and SCI streams
     - ``m_axis_llr_*``, ``m_axis_sci_*``
     - east
     - M4
     - the band between the east pairs
   * - AXI4-Lite and interrupt
     - ``s_axil_*``, ``cfg_irq``
     - north
     - M5
     - between the north pairs
   * - clocks and resets
     - ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``
     - south
     - M5
     - 8 um about the centre
   * - scan inputs
     - ``scan_in[7:0]``
     - south
     - M5
     - 40 um west of the clocks
   * - scan outputs and controls
     - ``scan_out[7:0]``, ``scan_en``, ``scan_mode``
     - south
     - M5
     - 40 um east of the clocks

Within its span the placer orders the pins for short wires.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - role
   * - M1
     - 0.018
     - 0.54 (rows)
     - rails along the rows
   * - M5
     - 0.12
     - 5.4
     - straps, also over the memories, where they meet the memories' M4 supply bars
   * - M6
     - 0.288
     - 5.4
     - straps over the whole core
   * - M7
     - 0.544
     - 10.8
     - straps
   * - M8
     - 1.6
     - 21.6
     - mesh
   * - M9
     - 1.6
     - 21.6
     - mesh, the block's supply pins

The memories block M1 to M4 only, so M5 and above pass over them. The vias
between M6 and M7 have a cut pitch of 0.078 um and those between M8 and M9 of
0.114 um, because the grid builder's own arrays break the kit's cut spacing on
both. Taps stand in a checkerboard 25 um apart with one at each row end, so
every cell is within the kit's distance of a tap along both wells.

Signals route on M1 to M7 and clocks without register pins on M4 to M7. M8
and M9 carry power only.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period (ps)
     - source
     - drives
   * - ``core_clk``
     - 941.176
     - south centre pin
     - datapath, sequencer, crossbar and banks
   * - ``cfg_clk``
     - 1,882.353
     - south centre pin
     - register file and AXI4-Lite port

``cfg_clk`` is ``core_clk`` divided by two in the SoC with rising edges
aligned, so both are timed as related clocks. Both pins enter at the south
centre, so the roots of both trees start at the middle of the core.

Behind each root the RTL places one clock gate per processing unit, one for
the job side of the sequencer and the unit side of the crossbar, one per bank
channel and one per bank, and synthesis adds leaf gates. The seven top-level
gates stand beside the ``core_clk`` pin, so that each gated branch starts at
the root and stops whole when its gate is closed. Only the ingress, its write
path into the banks, the sequencer's subframe tracking and the LLR port hang
on the free-running tree. Each bank has a
gate of its own so that the clock tree can run the bank ahead of its channel
registers, which meets the bank's 50 ps of hold on its typical-only view
without a hold buffer at each of its inputs.

The tree builder makes the first tree; ``flow/cts.tcl`` then reshapes it in
five steps, each on the estimated wires of the built tree:

#. Each leaf buffer whose registers all belong to one placement region (a
   bank channel or the ACS region) joins that region, is put at its
   registers' centre and is legalized there. The tree builder's buffers
   belong to no region, and the legalizer had put the leaf buffers of bank
   channel 0's gated branch east of bank 1 and above the banks, 50 to 70 um
   from their registers, whose clock slew then reached 65 ps at the typical
   corner against 60 (third whole run). The buffers above the leaves stay
   where the tree builder put them, beside their gate.
#. Each bank gate is fed from its channel gate's clock net and drives the
   memory pin directly.
#. A gated branch of 64 registers or more whose mean arrival lies more than
   two balance steps (20 ps) after the mean of all flops is moved up one
   level, with the gates that share its clock net.
#. Each register on a port path whose arrival lies more than half the port
   skew window (23.5 ps of 47.1) after the mean is moved up one level, onto
   the input net of its leaf buffer, unless its estimated clock slew there
   exceeds twice the sink limit (120 ps) or it stands more than 30 um, about
   a leaf cluster's span, from the new net's driver. A register behind a
   leaf clock gate has its gate moved up instead, and the gate stays there:
   the limit of 60 ps holds the registers' clock pins, and the gate's input
   slew is held by the library's 320 ps.
#. ``cfg_clk``'s root gets a chain of delay buffers that brings its mean
   arrival to ``core_clk``'s at the slow corner, so that the crossings need
   no hold padding.

The scan chains are then ordered by leaf clock net (see Scan).

The functional constraints hold ``scan_mode`` and ``scan_en`` low. In shift
mode both clocks run at 5 ns, ``scan_mode`` is held high, so that the resets
go straight from their pins to the logic, and ``scan_en`` is an input under
the tester budget of 2 ns like the other ports. The shift mode thus times the
``scan_en`` tree to every SE pin and every clock gate's test pin, where the
tester turns shift into capture and back between two shift edges. Since the
functional constraints, under which the flow repairs, hold ``scan_en``
constant, the timer gives its buffer tree no slew there, yet sign-off holds
that tree to the library's slew limit. The flow therefore repairs that tree
three times: after the clock tree with the pin free, on global routes with the
repair's option for ports under case analysis, and on the routed and
extracted design with the pin free, where the changes are routed again
incrementally.

Scan
----

After the floorplan every flop but the four of the reset synchronizers becomes
an SDFH of the same size and threshold. After a first placement the flops are
taken in a serpentine over 16 horizontal strips of the core and cut into eight
runs whose lengths differ by at most one flop. Within a run the flops go
domain by domain, and a DLLx1 lockup latch on the launching flop's clock sits
where the chain changes from ``cfg_clk`` to ``core_clk``. ``scan_in[k]`` feeds
chain ``k``, and its last flop drives ``scan_out[k]``, which the RTL ties low.
After the clock tree each chain is ordered again by leaf clock net, so that
consecutive flops share a leaf and shift paths need few hold buffers; the
lockup latch then stands beside its launching flop.

An SDFH has only the QN output, so each flop inverts the shifted bit. The
chain report ``scan_chains.rpt`` lists every chain in order, and the floorplan
check counts the inversions on the placed netlist, where repair may have added
inverters on scan nets.

Placement
---------

A timing-driven placement at a target density of 0.6 follows the stitch.
Ports, resets and other high fan-out nets get their buffer trees by repair,
the cells are legalized, and timing is repaired on the legal places before a
last legalization. Timing reports at the slow corner with the functional
constraints, the derates and the uncertainty close the stage.
