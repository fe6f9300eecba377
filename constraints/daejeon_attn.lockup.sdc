# daejeon_attn, functional mode of both grades: the scan lockup latches

# The lockup latches pass a chain's bit from one clock tree to the next, and
# each one's output reaches scan inputs alone (the scan trace of the sim
# checks fails otherwise), which scan_en, held low in this mode, leaves
# unselected. So their D pins' setup, which the 667 ps period left 3.9 ps
# short on the hop from the east tile into the pclk flops (run r20), is not
# checked in this mode. Hold stays, and the shift mode times the same hops at
# its own rate.
set_false_path -setup -to [get_pins scan_lockup_*/D]
