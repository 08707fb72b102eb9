Channel estimation and OS-CFAR
------------------------------

The owner of ``slrx_chest`` and ``slrx_cfar`` completes this section: the LS
products, the cyclic-shift test, the delay profile, the order-statistic test
(a linear insertion sorter of the kind described in the thesis Hardware
Architecture for Order Statistic CFAR Algorithms, chapter on the sorter), its
registers (order index and scale factor), and the estimate writes.
