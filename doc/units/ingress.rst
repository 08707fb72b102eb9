Ingress and symbol-0 gain
-------------------------

Beat ``n`` of a symbol carries subcarrier ``n`` of both antennas: antenna 0 in
``tdata[31:0]`` and antenna 1 in ``tdata[63:32]``, each in the sample format
above. ``tuser`` marks the first beat of a subframe and ``tlast`` the last beat
(subcarrier 599) of every symbol. The ingress packs eight subcarriers of each
antenna into one word and writes both words of a group as soon as the group is
complete. ``tready`` is high whenever the core is out of reset.

The ingress sums ``I^2 + Q^2`` of every subcarrier of symbols 0 and 1 per
antenna, ``P0`` and ``P1``. After symbol 1 the symbol-0 gain of antenna ``a``
is ``g = sqrt(P1 / P0)`` in unsigned Q2.14, rounded half up and saturated to
16 bits, and 1.0 when ``P0`` is zero. Combining multiplies every symbol-0
sample by ``g`` as it reads it.

Interface of ``slrx_ingress`` and ``slrx_agc_scale``: to be completed by the
owner of these units (ports, framing errors, exact rounding of the gain).
