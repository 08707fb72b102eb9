Ingress and symbol-0 gain
-------------------------

Beat ``n`` of a symbol carries subcarrier ``n`` of both antennas: antenna 0 in
``tdata[31:0]`` and antenna 1 in ``tdata[63:32]``, each in the sample format
above. ``tuser`` marks the first beat of a subframe and ``tlast`` the last beat
(subcarrier 599) of every symbol. ``slrx_ingress`` packs eight subcarriers of
each antenna into one word and writes both words of a group as soon as the
group is complete. Subcarrier ``n`` of symbol ``k`` goes to slot ``n mod 8`` of
word ``(2k + a) 75 + n div 8`` for antenna ``a``. The ingress is never clock
gated. ``tready`` is a register that the synchronized core reset clears and
that is set in the first cycle after the release, so no logic lies between
the reset synchronizer and the port. A beat is taken only when ``tready`` is
high.

The ingress also sums ``I^2 + Q^2`` of symbols 0 and 1 per antenna, ``P0`` and
``P1``. After symbol 1, ``slrx_agc_scale`` turns them into the symbol-0 gain of
each antenna, and combining multiplies every symbol-0 sample by it as it reads
it.

.. list-table:: Ports of ``slrx_ingress``
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and synchronized core reset
   * - ``s_axis_tdata``, ``_tvalid``, ``_tlast``, ``_tuser``
     - in
     - 64, 1, 1, 1
     - FFT stream
   * - ``s_axis_tready``
     - out
     - 1
     - register, ``rst_n`` one cycle late
   * - ``mem_req``, ``mem_we``, ``mem_addr``, ``mem_wdata``
     - out
     - 1, 1, 11, 256
     - crossbar port 0, ``mem_we`` equal to ``mem_req``
   * - ``mem_gnt``
     - in
     - 1
     - not used, port 0 is always granted
   * - ``subframe_start``
     - out
     - 1
     - pulse, a ``tuser`` beat was taken
   * - ``symbol_done``, ``symbol_index``
     - out
     - 1, 4
     - pulse and the symbol it closes (0 to 12), index held
   * - ``framing_error``
     - out
     - 1
     - pulse, one framing error
   * - ``power_valid``
     - out
     - 1
     - pulse with ``symbol_done`` of symbol 1
   * - ``power0_ant0``, ``power0_ant1``, ``power1_ant0``, ``power1_ant1``
     - out
     - 48 each
     - ``P0`` and ``P1`` of each antenna, held

Timing
~~~~~~

Every output comes from a register. For a beat taken at the end of cycle
``A``, the outputs that it causes come in these cycles.

.. list-table:: Output cycles of a beat taken in cycle ``A``
   :header-rows: 1

   * - cycle
     - output
   * - ``A+1``
     - ``subframe_start`` of a ``tuser`` beat
   * - ``A+2``
     - ``framing_error``, and the antenna-0 write of a group that the beat
       completes
   * - ``A+3``
     - the antenna-1 write of that group
   * - ``A+4``
     - ``symbol_done`` of a ``tlast`` beat, ``power_valid``, final powers

The sequencer sees a subframe start in cycle ``A+1``, one cycle after its beat
was taken.

Ingress asks for one bank a cycle at most, and at most two cycles in a row.
A ``symbol_done`` is reported four cycles after the closing beat in every case,
so it always follows the grant of the symbol's last word.

Framing
~~~~~~~

The ingress counts beats within a symbol and symbols within a subframe. A
``tuser`` beat is subcarrier 0 of symbol 0 whatever came before, and beats
before the first ``tuser`` after a reset are dropped. A ``tlast`` closes the
symbol, and the next beat is subcarrier 0 of the next symbol.

.. list-table:: Framing errors (one ``framing_error`` pulse each)
   :header-rows: 1

   * - case
     - error
     - beats stored
   * - ``tlast`` before subcarrier 599
     - at the ``tlast`` beat
     - the complete groups before it. A group still open is dropped, and the
       words not written keep their old contents.
   * - more than 600 beats in a symbol
     - at beat 601 (subcarrier 600)
     - the first 600. Later beats are dropped until ``tlast``.
   * - a symbol after symbol 12, also one that is longer than 600 beats or
       ends with an early ``tlast``
     - at its first beat, and no other
     - none

A ``tlast`` at subcarrier 599 or later closes the symbol normally, and only
symbols 0 to 12 report ``symbol_done``. A symbol that a new ``tuser`` cuts
short reports nothing. The sequencer counts every pulse in
``FRAMING_ERRORS``. Two errors can come in consecutive cycles (two early
``tlast`` beats in a row).

Powers
~~~~~~

``P0`` and ``P1`` of antenna ``a`` sum ``I^2 + Q^2`` over the stored beats of
symbol 0 and symbol 1 (subcarriers below 600). A group's energy adds in when
the group is written, so the beats of a group that an early ``tlast`` drops
add nothing. After an early ``tlast`` in symbol 0 or 1 the two sums thus
cover different subcarriers, and the gain compares unequal parts of the two
symbols. A ``tuser`` beat clears all four sums, which then hold from
``power_valid`` to the next ``tuser``. The largest sum is ``600 x 2^31``,
below ``2^41``, so the sums are 41-bit registers, widened with zeros to the
48-bit ports.

A value ``x = 256 h + l`` with a signed high byte ``h`` and an unsigned low
byte ``l`` has the square ``65536 h^2 + 512 h l + l^2``. The first register
stage holds, for each antenna, the sums over I and Q of the three kinds of
8-bit product. The second weights and adds them into the energy of the
antenna's group, which starts afresh at slot 0, and the third adds the
group's energy into ``P0`` or ``P1`` once its last beat is in. The sums are
cleared by the first ``tuser`` beat before any use, so they have no reset.

The write word is packed in place. Slots 1 to 7 of antenna 0 go straight into
the write register, because they arrive after both words of the group
before have gone out. Slot 0 arrives while the antenna-1 word is being
loaded, so it waits in a register of its own, and antenna 1 keeps all eight
slots for the cycle after the antenna-0 write.

The model is ``model/slrx_model/ingress.py``. Its ``Ingress`` class takes beats
one at a time and lists the word writes, the ``symbol_done`` indices, the
beats that raise framing errors and the powers at each ``power_valid``. The
unit testbench checks the RTL against it event for event.

Symbol-0 gain
~~~~~~~~~~~~~

The gain of antenna ``a`` is ``g = sqrt(P1 / P0)`` in unsigned Q2.14, rounded
half up and saturated to 16 bits, and 16384 (1.0) when ``P0`` is zero. We
compute it on integers alone.

#. ``g = 16384`` if ``P0 = 0``.
#. ``g = 65535`` if ``P1 >= 16 P0``, since the quotient below would reach
   ``2^34``.
#. Otherwise ``q = floor(P1 2^30 / P0)``, which is below ``2^34``, and
   ``s = floor(sqrt(q))``, an integer square root of 17 bits.
#. ``g = min((s + 1) div 2, 65535)``.

Because ``floor(sqrt(floor(x))) = floor(sqrt(x))`` for any real ``x >= 0``,
``s`` is ``floor(2^15 sqrt(P1 / P0))`` exactly, and ``(s + 1) div 2`` is the
exact rounding half up of ``2^14 sqrt(P1 / P0)``. A tie occurs when ``P1 / P0``
is the square of an odd multiple of ``2^-15``, and it rounds up. The model
function is ``symbol0_gain(p0, p1)`` in ``model/slrx_model/ingress.py``.

.. list-table:: Ports of ``slrx_agc_scale`` beside the common ones
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``power0_ant0``, ``power0_ant1``, ``power1_ant0``, ``power1_ant1``
     - in
     - 48 each
     - the ingress sums, stable while the unit is busy
   * - ``gain_ant0``, ``gain_ant1``
     - out
     - 16 each
     - gains in Q2.14, reset to 16384, held until the end of the next job

``slrx_agc_scale`` works on one antenna after the other with one datapath. A
restoring divider takes one quotient bit a cycle for 34 cycles, with the
remainder below ``P0`` in a 48-bit register, and the square root takes one
root bit a cycle for 17 cycles on the same registers. With a load and a
rounding cycle for each antenna, ``busy`` falls 107 cycles after ``start``
(5 cycles when both antennas hit a special case). Both gains change
together in the last cycle, so an abort leaves the last complete pair.

The unit reads the powers from the ingress throughout the job, and the
ingress holds them until the next subframe start, which aborts every unit. The
testbench compares both gains with the model over edge cases (zero powers,
the saturation bound, exact ties and their neighbours, full-scale sums) and
random powers, and aborts every fourth job at a random cycle.

.. list-table:: Each unit synthesized alone at the slow corner, LVT and SLVT cells
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
     - 941 ps by the layout estimate
   * - ``slrx_ingress``
     - 4,304
     - 1,004
     - 630
     - met, 2 ps to spare
   * - ``slrx_agc_scale``
     - 941
     - 175
     - 135
     - met, 4 ps to spare
