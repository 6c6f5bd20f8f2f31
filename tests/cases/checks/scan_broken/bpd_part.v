// Partition stand-in with four three-flop chains, chain 2 skipping its middle flop.
module bpd_part (clk_smp, clk_rpt, scan_clk, rst_n, smp_valid, smp_data, cfg_uw, cfg_scale,
  cfg_carrier_en, cfg_clock_en, det_valid, det_first, det_carrier, det_tag, det_hit, det_power,
  rd_req, rd_addr, rd_data, rd_valid, scan_in, scan_out, scan_en, scan_mode);
  input clk_smp, clk_rpt, scan_clk, rst_n, smp_valid, cfg_clock_en, rd_req, scan_en, scan_mode;
  input [26:0] smp_data;
  input [63:0] cfg_uw;
  input [7:0] cfg_scale, cfg_carrier_en;
  input [8:0] rd_addr;
  input [3:0] scan_in;
  output det_valid, det_first, rd_valid;
  output [2:0] det_carrier;
  output [7:0] det_tag;
  output [1:0] det_hit;
  output [31:0] det_power;
  output [63:0] rd_data;
  output [3:0] scan_out;
  wire root;

  sg13g2_mux2_2 root_mux (.A0(clk_smp), .A1(scan_clk), .S(scan_mode), .X(root));

  wire [2:0] chain0_q;
  wire chain0_end;
  sg13g2_sdfrbp_1 chain0_flop0 (.CLK(root), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0_q[0]), .Q_N());
  sg13g2_sdfrbp_1 chain0_flop1 (.CLK(root), .D(1'b0), .RESET_B(rst_n), .SCD(chain0_q[0]), .SCE(scan_en), .Q(chain0_q[1]), .Q_N());
  sg13g2_sdfrbp_1 chain0_flop2 (.CLK(root), .D(1'b0), .RESET_B(rst_n), .SCD(chain0_q[1]), .SCE(scan_en), .Q(chain0_q[2]), .Q_N());
  sg13g2_dllrq_1 chain0_lockup (.D(chain0_q[2]), .GATE_N(root), .RESET_B(1'b1), .Q(chain0_end));
  assign scan_out[0] = chain0_end;

  wire [2:0] chain1_q;
  wire chain1_end;
  sg13g2_sdfrbp_1 chain1_flop0 (.CLK(root), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1_q[0]), .Q_N());
  sg13g2_sdfrbp_1 chain1_flop1 (.CLK(root), .D(1'b0), .RESET_B(rst_n), .SCD(chain1_q[0]), .SCE(scan_en), .Q(chain1_q[1]), .Q_N());
  sg13g2_sdfrbp_1 chain1_flop2 (.CLK(root), .D(1'b0), .RESET_B(rst_n), .SCD(chain1_q[1]), .SCE(scan_en), .Q(chain1_q[2]), .Q_N());
  sg13g2_dllrq_1 chain1_lockup (.D(chain1_q[2]), .GATE_N(root), .RESET_B(1'b1), .Q(chain1_end));
  assign scan_out[1] = chain1_end;

  wire [2:0] chain2_q;
  wire chain2_end;
  sg13g2_sdfrbp_1 chain2_flop0 (.CLK(root), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain2_q[0]), .Q_N());
  sg13g2_sdfrbp_1 chain2_flop1 (.CLK(root), .D(1'b0), .RESET_B(rst_n), .SCD(chain2_q[0]), .SCE(scan_en), .Q(chain2_q[1]), .Q_N());
  sg13g2_sdfrbp_1 chain2_flop2 (.CLK(root), .D(1'b0), .RESET_B(rst_n), .SCD(chain2_q[0]), .SCE(scan_en), .Q(chain2_q[2]), .Q_N());
  sg13g2_dllrq_1 chain2_lockup (.D(chain2_q[2]), .GATE_N(root), .RESET_B(1'b1), .Q(chain2_end));
  assign scan_out[2] = chain2_end;

  wire [2:0] chain3_q;
  wire chain3_end;
  sg13g2_sdfrbp_1 chain3_flop0 (.CLK(root), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(chain3_q[0]), .Q_N());
  sg13g2_sdfrbp_1 chain3_flop1 (.CLK(root), .D(1'b0), .RESET_B(rst_n), .SCD(chain3_q[0]), .SCE(scan_en), .Q(chain3_q[1]), .Q_N());
  sg13g2_sdfrbp_1 chain3_flop2 (.CLK(root), .D(1'b0), .RESET_B(rst_n), .SCD(chain3_q[1]), .SCE(scan_en), .Q(chain3_q[2]), .Q_N());
  sg13g2_dllrq_1 chain3_lockup (.D(chain3_q[2]), .GATE_N(root), .RESET_B(1'b1), .Q(chain3_end));
  assign scan_out[3] = chain3_end;

  assign {det_valid, det_first, rd_valid} = 3'b000;
  assign {det_carrier, det_tag, det_hit, det_power} = 45'd0;
  assign rd_data = 64'd0;

endmodule
