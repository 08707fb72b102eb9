Combining
---------

The owner of ``slrx_mrc`` completes this section: interpolation weights,
symbol-0 gain, the MRC product and its shift, the channel-gain sum passed to
the demapper, and the partial-word merges.
