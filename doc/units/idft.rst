Inverse DFT
-----------

The owner of ``slrx_idft`` completes this section: the supported sizes (24 and
``12 N`` for every ``N = 2^a 3^b 5^c`` up to 48), the stage order and radices,
the scaling of each stage, the twiddle generation, the use of the working plane
and the rate of ``2 LANES`` samples a cycle in every stage.
