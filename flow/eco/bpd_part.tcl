# ECO on the routed partition: cell swaps that finish.tcl makes before its
# antenna rounds, in place and never wider than the cell they replace, so
# that no neighbour moves and a detailed route mends the touched nets.
#
# u_input/hold8615: hold repair put a 4-stage delay cell (0.77 ns at the slow
# corner) on cfg_carrier_en[0] ahead of the carrier decode, and sign-off
# found that path 0.038 ns short of setup (run 017). Its hold slack at the
# fast corner was 0.37 ns. The 2-stage cell reads 0.32 ns more setup slack
# and 0.25 ns of hold slack with the finished partition's parasitics.
set eco_swaps {
  u_input/hold8615 sg13g2_dlygate4sd2_1
}
