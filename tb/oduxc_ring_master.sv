// Register ring driver

module oduxc_ring_master (
  input  logic        ring_clk,
  output logic        ring_in_valid,
  output logic [63:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [63:0] ring_out_data
);

  import oduxc_ring_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  always @(posedge ring_clk) begin
    bit valid;
    logic [63:0] data;
    if (master != null) begin
      master.clock(ring_out_valid === 1'b1, ring_out_data, valid, data);
      ring_in_valid <= valid;
      ring_in_data <= data;
    end
  end

endmodule
