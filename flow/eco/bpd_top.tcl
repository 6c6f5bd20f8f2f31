# ECO on the routed top: cell swaps that finish.tcl makes before its antenna
# rounds (see flow/eco/bpd_part.tcl). None.
set eco_swaps {}
