// Holds one partition's readout request unknown, as a floating pin would.
module xprop_forced_x;

  initial force xprop_tb.dut.u_part2.rd_req = 1'bx;

endmodule
