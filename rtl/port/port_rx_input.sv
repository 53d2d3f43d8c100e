// Port ingress input registers

module port_rx_input (
  input  logic         rx_clk,
  input  logic         rst_rx_n,
  input  logic         core_rst,
  input  logic         core_on,
  input  logic         rx_valid,
  input  logic         rx_sof,
  input  logic [5:0]   rx_chan,
  input  logic [255:0] rx_data,
  input  logic         fifo_full,
  output logic         pointer_hold,
  output logic         push,
  output logic [262:0] push_word,
  output logic [15:0]  dropped_gray,
  output logic [15:0]  overflow_gray
);

  logic        rx_alive;
  logic        rx_reset;
  logic        core_alive;
  logic        port_on;
  logic        valid_q;
  logic        sof_q;
  logic [5:0]  chan_q;
  logic [255:0] data_q;
  logic        accept;
  logic        drop;
  logic        overflow;
  logic [15:0] dropped_count;
  logic [15:0] overflow_count;
  logic [15:0] dropped_next;
  logic [15:0] overflow_next;

  // Synchronize resets and the port enable
  sync_2ff u_rx_reset_sync (
    .clk   (rx_clk),
    .rst_n (rst_rx_n),
    .d     (1'b1),
    .q     (rx_alive)
  );

  // Take the core reset as data, so rx_clk logic moves only on its own edge
  sync_2ff u_core_reset_sync (
    .clk   (rx_clk),
    .rst_n (rst_rx_n),
    .d     (!core_rst),
    .q     (core_alive)
  );

  sync_2ff u_on_sync (
    .clk   (rx_clk),
    .rst_n (rst_rx_n),
    .d     (core_on),
    .q     (port_on)
  );

  assign rx_reset = !rx_alive;
  assign pointer_hold = !rx_alive || !core_alive;

  // Register the framer word
  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= rx_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_valid) begin
      sof_q <= rx_sof;
      chan_q <= rx_chan;
      data_q <= rx_data;
    end
  end

  // Sort the word into push, drop or overflow
  assign accept = port_on && core_alive;
  assign push = valid_q && accept && !fifo_full;
  assign drop = valid_q && !accept;
  assign overflow = valid_q && accept && fifo_full;
  assign push_word = {sof_q, chan_q, data_q};

  // Count drops and overflows in Gray code for the core side
  assign dropped_next = dropped_count + 16'd1;
  assign overflow_next = overflow_count + 16'd1;

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      dropped_count <= '0;
      dropped_gray <= '0;
    end else if (drop) begin
      dropped_count <= dropped_next;
      dropped_gray <= dropped_next ^ (dropped_next >> 1);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_reset) begin
      overflow_count <= '0;
      overflow_gray <= '0;
    end else if (overflow) begin
      overflow_count <= overflow_next;
      overflow_gray <= overflow_next ^ (overflow_next >> 1);
    end
  end

endmodule
