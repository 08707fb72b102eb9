Crossbar
--------

``slrx_xbar`` joins the eight unit ports to the eight banks. It holds the
arbiter, a request stage and a read stage for every port at the unit side, and
eight bank channels (``slrx_xbar_channel``), each with its bank, its address
and write-assembly register, its read register and two clock gates.

.. list-table:: Ports of ``slrx_xbar``
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and synchronized core reset
   * - ``process_clk``
     - in
     - 1
     - processing clock for the stages of ports 1 to 7
   * - ``scan_en``
     - in
     - 1
     - test pin of every clock gate
   * - ``port_req``, ``port_we``
     - in
     - 8
     - one bit a port, from registers of the unit
   * - ``port_addr``
     - in
     - 8 x 11
     - global word address
   * - ``port_wdata``
     - in
     - 8 x 256
     - write word
   * - ``port_gnt``
     - out
     - 8
     - grant, combinational in the request cycle
   * - ``port_rvalid``
     - out
     - 8
     - read data valid, five cycles after the grant cycle
   * - ``port_rdata``
     - out
     - 8 x 256
     - read word, held until the next read of the port returns
   * - ``unit_pending``
     - out
     - 1
     - a unit port asks for a bank, or one of its selects, read stages or
       ``rvalid`` is still set

Port 0 (ingress) always writes and port 6 (demapper) always reads, whatever
their ``we`` says. Port 0 returns no read data and port 6 has no write data
register.

Arbitration
~~~~~~~~~~~

A port is granted in the cycle of its request unless a lower-numbered port
asks for the same bank (``addr[2:0]``) in that cycle. The grant is a 3-bit
compare and an OR over the lower ports, about six gate levels from the
registered requests. Ingress is port 0, so it is never refused. The crossbar
keeps no state between requests, so a refused port simply asks again.

Pipeline
~~~~~~~~

Every access takes the same path, so accesses to one bank take effect in the
order of their grants. A read granted after a write of the same word returns
the written data. The cycle of the grant is ``G``.

.. list-table:: Access pipeline
   :header-rows: 1

   * - cycle
     - where
     - what
   * - ``G``
     - centre
     - grant. The request stage of the port takes row, direction and data, and
       the bank's one-hot port selects are registered.
   * - ``G+1``
     - centre to channel
     - AND-OR of the request stages under the write select, into the
       channel's address and write-assembly register
   * - ``G+2``
     - channel
     - the register drives the bank pins, the bank clock edge ends the cycle
   * - ``G+3``
     - channel
     - the bank output is taken into the read register
   * - ``G+4``
     - channel to centre
     - AND-OR of the eight read registers under registered one-hot read
       selects, into the port's read stage
   * - ``G+5``
     - centre
     - ``rvalid`` and ``rdata`` at the port

Each long wire, centre to corner and back, has a cycle of its own with only
an AND-OR beside it. The read selects (seven reader ports by eight banks)
travel beside the access, so no select is decoded after a register. In
``G+1`` the read select is the write select of the ports whose request stage
holds a read, and three register stages carry it on from there.

Only control state has a reset: the selects, the bank enables and
``rvalid``. The request stages, the channel registers and the read stages
hold data that is read only in the cycle after a load that a select or a
valid bit marks, so they have neither a reset nor a hold multiplexer. Their
clock gates do the enabling. The request stage, the write-assembly register
and the unit-side read stage keep their row and word inverted. Every unit
drives its port from a register, so the inverting output of that register
feeds the request stage straight. The inverting outputs of the flip-flops
then drive the AND-OR into the channel, the bank pins and the ports, and each
AND-OR ends in the inverting gate that the synthesis picks anyway, so no bit
of the data path needs an inverter. Inverting the request stage took 1,022
inverters off the 1,792 write bits and saved 441 cells in the block. ``rdata`` is unknown until the first read of its port
returns.

Clock gates
~~~~~~~~~~~

Each bank channel has two gates, both with ``scan_en`` on the test pin.

* The channel gate clocks the write-assembly and read registers. Its enable
  is the bank's write select (a grant one cycle earlier) or the bank's read
  select two stages later. Both register groups load at every edge of this
  clock, because each is read only in the cycle after its own load.
* The bank gate clocks the macro alone. Its enable is a register of the
  grant two cycles earlier, which also drives the chip enable. The bank clock
  is its own net so that the clock tree can run it ahead of the channel
  registers and meet hold at the macro pins.

The request and read stages of every port sit behind gates opened by the
port's grant and by its returning read. An idle bank is not clocked, and a
write from ingress clocks one request stage, one channel and one bank for one
cycle each.

Ingress writes while no job runs, so its request stage and its write select
bits stay on ``clk``, with the arbiter and the channels. The request and read
stage gates of ports 1 to 7, their write select bits, the read select stages
and ``rvalid`` run on ``process_clk``, which the sequencer stops while it
waits for a symbol. ``unit_pending`` keeps that clock running while a unit
asks for a bank and until its last access has left the crossbar. After an
abort the units are idle within a cycle, but their reads already granted
still travel for five. Nothing in a channel moves without an access, since
its gate opens only on the bank's write select or its read select, and in
the idle window the only accesses are the ingress writes.

Testbench
~~~~~~~~~

The crossbar testbench drives all eight ports with random requests, each held
until its grant, against a reference memory that takes every access in grant
order. It checks in every cycle that each bank grants the lowest-numbered port
asking for it and no other, that ingress is never refused, and that every read
returns exactly five cycles after its grant with the reference word. The runs
cover every port at a high rate, a two-row spread where reads meet writes on
one word, ingress at every cycle, ones overwritten by zeros in every bank, and
a reset in mid-traffic followed by requests from all ports at once. Its
``process_clk`` is gated by ``unit_pending`` and the reset alone, so every
access also checks that the flag covers it. A copy whose flag leaves out
``rvalid`` fails it with 2,617 errors at seed 1. The
runner ``tests/unit/front/run.py`` takes it and the other front-end benches
through the four-state simulator and through Verilator.

Size and timing
~~~~~~~~~~~~~~~

We synthesize the crossbar alone at the slow corner with the LVT and SLVT
cells, the dont-use list and the inferred clock gates of the whole-block
synthesis, with 150 ps of input delay and 300 ps of output delay.

.. list-table:: Crossbar alone at the slow corner
   :header-rows: 1

   * - cells
     - registers
     - standard-cell area (um2)
     - worst slack, ideal clock (ps)
   * - 23,034
     - 8,069
     - 4,426
     - 88

The banks add 22,015 um2. Synthesis meets the 941 ps clock by its layout
estimate, and the latest path runs from a write select through its fan-out
to the enable of a select stage's clock gate. The registers are 1,862 bits of
request stage, 2,120 of address and write assembly, 2,048 of read registers,
1,799 of unit-side read stages and 240 of selects and bank enables. The
2,048-bit AND-OR into the channels takes three cells a bit and the 1,792-bit
AND-OR into the read stages four.

The register count has a floor. Between the grant and the return of a read
there are four register stages beside the bank. The stages before the bank
hold write words and those after it read words, and each stage must take a
word from each of seven ports in one cycle. Any arrangement therefore holds
at least 28 words of 256 bits, 7,168 bits. The present one holds 30, because
the channel registers beside the eight banks are per bank.
