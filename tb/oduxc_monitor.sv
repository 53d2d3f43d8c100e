// Egress monitor of one port

module oduxc_monitor #(
  parameter int PORT = 0
) (
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         enable,
  input  logic         tx_valid,
  input  logic         tx_sof,
  input  logic [5:0]   tx_chan,
  input  logic [255:0] tx_data,
  input  logic [11:0]  tx_cm,
  input  logic [15:0]  tx_cn
);

  import oduxc_pkg::*;
  import oduxc_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  bit held;
  logic         last_sof;
  logic [5:0]   last_chan;
  logic [255:0] last_data;
  logic [11:0]  last_cm;
  logic [15:0]  last_cn;

  initial begin
    held = 0;
    last_sof = 1'b0;
    last_chan = '0;
    last_data = '0;
    last_cm = '0;
    last_cn = '0;
  end

  always @(posedge core_clk) begin
    if (!rst_core_n || !enable) begin
      held = 0;
    end else if (tx_valid) begin
      board.deliver(PORT, int'(tx_chan), tx_sof, tx_data, int'(tx_cm), int'(tx_cn), $realtime);
      held = 1;
      last_sof = tx_sof;
      last_chan = tx_chan;
      last_data = tx_data;
      last_cm = tx_cm;
      last_cn = tx_cn;
    end else if (held) begin

      // outputs hold their last value while tx_valid is low
      if (tx_sof !== last_sof || tx_chan !== last_chan || tx_data !== last_data || tx_cm !== last_cm || tx_cn !== last_cn) begin
        fail($sformatf("tx%0d outputs changed while tx%0d_valid is low", PORT, PORT));
        held = 0;
      end
    end
  end

endmodule
