Inverse DFT
-----------

The inverse DFT section is being written. Its sine and cosine generator is
complete and is described below.

Sine and cosine generator
~~~~~~~~~~~~~~~~~~~~~~~~~

``slrx_sincos`` turns a 16-bit angle ``a``, an unsigned fraction ``a / 65536``
of a full turn, into ``cos`` and ``sin`` in Q1.15. It accepts a new angle every
cycle and presents the result five cycles later, from registers. The inverse
DFT uses it for every twiddle and the DMRS generator for its phases. The model
function is ``sincos(angle)`` in ``model/slrx_model/sincos.py``, which returns
``(cos, sin)``.

.. list-table:: Ports of slrx_sincos
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and synchronous reset
   * - ``angle``
     - in
     - 16
     - fraction of a turn, sampled every cycle
   * - ``cosine``
     - out
     - 16
     - Q1.15 cosine of the angle of five cycles before
   * - ``sine``
     - out
     - 16
     - Q1.15 sine of the angle of five cycles before

We fold the angle into the first octant and work there with a table and a
second-order correction.

#. The top three bits select the octant. In odd octants the 13-bit residue
   ``r`` becomes ``8192 - r``, so the folded angle ``f`` runs from 0 to 8192
   (0 to pi/4).
#. The nearest table point is ``i = (f + 256) >> 9`` (0 to 16) and the offset
   ``d = f - 512 i`` lies in -256 to 255. The offset in radians is
   ``delta = (6434 d + 64) >> 7`` in units of 2^-19, where 6434 is
   ``2 pi 2^10`` rounded.
#. The table holds ``S_i`` and ``C_i``, the sine and cosine of ``i pi / 64``
   in Q1.17, rounded half up.
#. In units of 2^-19 the folded sine is
   ``4 S_i + ((C_i >> 4)(delta >> 1) >> 12) - ((S_i >> 9) h >> 10)`` and the
   folded cosine is
   ``4 C_i - ((S_i >> 4)(delta >> 1) >> 12) - ((C_i >> 9) h >> 10)``, with
   ``h = ((|delta| >> 5)^2) >> 8`` standing for ``delta^2 / 2``. Every shift is
   arithmetic and truncates.
#. The octant swaps the two values and sets their signs. The result is then
   rounded half up by four bits and saturated to 16 bits.

Only +1 leaves the range, so ``cos(0)`` and ``sin(pi/2)`` give 32767, while
``cos(pi)`` and ``sin(3 pi / 2)`` give -32768. Over all 65,536 angles the
largest error against the exact value is 0.75 LSB, and 91.9% of the results
are the exactly rounded value. The model prints these figures with
``python3 -m slrx_model.sincos`` and fails if the error reaches one LSB.

The pipeline registers are the folded index and offset, the table entries with
``delta``, the two slopes with ``h``, the two partial sums with their
corrections, and the outputs. Every multiplier thus has a cycle of its own.
