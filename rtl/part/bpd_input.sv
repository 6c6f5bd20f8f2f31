// Sample port registers and the 8-entry buffer that spaces offsets four cycles apart.
module bpd_input (
  input               clk,
  input               rst_n,
  input               smp_valid,
  input        [26:0] smp_data,
  input        [7:0]  cfg_carrier_en,
  output logic        start,
  output logic [7:0]  sample_i,
  output logic [7:0]  sample_q,
  output logic [2:0]  carrier,
  output logic [7:0]  tag
);

  localparam int DEPTH = 8;

  // PORT REGISTERS
  logic        port_valid;
  logic [26:0] port_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= smp_data;
  end

  // BUFFER
  logic [26:0] entry [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [1:0]  spacing;
  logic        push;
  logic        pop;

  assign push = port_valid && cfg_carrier_en[port_data[18:16]] && (count != 4'(DEPTH));
  assign pop = (count != 4'd0) && (spacing == 2'd0);

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= port_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      spacing <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(push) - 4'(pop);
      if (pop) begin
        spacing <= 2'd3;
      end else if (spacing != 2'd0) begin
        spacing <= spacing - 2'd1;
      end
    end
  end

  // OFFSET START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      sample_i <= entry[read_pointer][7:0];
      sample_q <= entry[read_pointer][15:8];
      carrier <= entry[read_pointer][18:16];
      tag <= entry[read_pointer][26:19];
    end
  end

endmodule
