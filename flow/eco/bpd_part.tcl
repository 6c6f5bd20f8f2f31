# ECO on the routed partition: cell swaps that finish.tcl makes before its
# antenna rounds, in place and never wider than the cell they replace, so
# that no neighbour moves and a detailed route mends the touched nets.
#
# Run 018 swapped one hold delay cell of its layout (u_input/hold8615) for a
# shorter one. The partition was placed again for its new core (run 022), so
# that cell is gone, and the timing ECO of finish.tcl repairs such paths on
# the routed layout instead.
set eco_swaps {}
