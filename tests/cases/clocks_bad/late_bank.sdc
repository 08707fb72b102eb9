# Read after the functional constraints, this stretches the late delay of bank
# 3's clock gate so that the bank is clocked after its channel registers. The
# clock report must fail on it.
set_timing_derate -late -clock -cell_delay 40 [get_cells {u_xbar.g_channel[3].u_channel.u_bank_gate.u_icg}]
