// Egress monitor of one port

module oduxc_monitor #(
  parameter int PORT = 0
) (
  input  logic         core_clk,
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
  string        data_change;

  initial begin
    held = 0;
    last_sof = 1'b0;
    last_chan = '0;
    last_data = '0;
    last_cm = '0;
    last_cn = '0;
  end

  // the fields hold whenever tx_valid is low, through a core reset too
  always @(posedge core_clk) begin
    if (!enable) begin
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
        data_change = "changed";
        if (tx_data === last_data) begin
          data_change = "unchanged";
        end
        fail($sformatf("tx%0d outputs changed while tx%0d_valid is low: sof %0d to %0d, chan %0d to %0d, cm %0d to %0d, cn %0d to %0d, data %s",
                       PORT, PORT, last_sof, tx_sof, last_chan, tx_chan, last_cm, tx_cm, last_cn, tx_cn, data_change));
        held = 0;
      end
    end
  end

endmodule
