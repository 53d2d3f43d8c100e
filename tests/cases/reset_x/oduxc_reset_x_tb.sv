// Four-state reset check of the slice

`timescale 1ns/1ps

module oduxc_reset_x_tb;

  localparam int PORTS = 8;
  localparam int RESET_CYCLES = 4;
  localparam real CHECK_NS = 3000.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [PORTS-1:0] rx_clk = '0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [PORTS-1:0] rst_rx_n = '0;
  logic scan_en = 1'b0;
  logic [oduxc_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [oduxc_pkg::SCAN_CHAINS-1:0] scan_out;
  logic ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [63:0] ring_out_data;
  logic [PORTS-1:0] tx_valid;
  logic [PORTS-1:0] tx_sof;
  logic [5:0] tx_chan [PORTS];
  logic [255:0] tx_data [PORTS];
  logic [11:0] tx_cm [PORTS];
  logic [15:0] tx_cn [PORTS];

  always #0.4706 core_clk = !core_clk;
  always #4.0 ring_clk = !ring_clk;
  always #1.0 rx_clk = ~rx_clk;

  oduxc dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .rx0_clk        (rx_clk[0]),
    .rst_rx0_n      (rst_rx_n[0]),
    .rx0_valid      (1'b0),
    .rx0_sof        (1'b0),
    .rx0_chan       (6'd0),
    .rx0_data       (256'd0),
    .tx0_valid      (tx_valid[0]),
    .tx0_sof        (tx_sof[0]),
    .tx0_chan       (tx_chan[0]),
    .tx0_data       (tx_data[0]),
    .tx0_cm         (tx_cm[0]),
    .tx0_cn         (tx_cn[0]),
    .rx1_clk        (rx_clk[1]),
    .rst_rx1_n      (rst_rx_n[1]),
    .rx1_valid      (1'b0),
    .rx1_sof        (1'b0),
    .rx1_chan       (6'd0),
    .rx1_data       (256'd0),
    .tx1_valid      (tx_valid[1]),
    .tx1_sof        (tx_sof[1]),
    .tx1_chan       (tx_chan[1]),
    .tx1_data       (tx_data[1]),
    .tx1_cm         (tx_cm[1]),
    .tx1_cn         (tx_cn[1]),
    .rx2_clk        (rx_clk[2]),
    .rst_rx2_n      (rst_rx_n[2]),
    .rx2_valid      (1'b0),
    .rx2_sof        (1'b0),
    .rx2_chan       (6'd0),
    .rx2_data       (256'd0),
    .tx2_valid      (tx_valid[2]),
    .tx2_sof        (tx_sof[2]),
    .tx2_chan       (tx_chan[2]),
    .tx2_data       (tx_data[2]),
    .tx2_cm         (tx_cm[2]),
    .tx2_cn         (tx_cn[2]),
    .rx3_clk        (rx_clk[3]),
    .rst_rx3_n      (rst_rx_n[3]),
    .rx3_valid      (1'b0),
    .rx3_sof        (1'b0),
    .rx3_chan       (6'd0),
    .rx3_data       (256'd0),
    .tx3_valid      (tx_valid[3]),
    .tx3_sof        (tx_sof[3]),
    .tx3_chan       (tx_chan[3]),
    .tx3_data       (tx_data[3]),
    .tx3_cm         (tx_cm[3]),
    .tx3_cn         (tx_cn[3]),
    .rx4_clk        (rx_clk[4]),
    .rst_rx4_n      (rst_rx_n[4]),
    .rx4_valid      (1'b0),
    .rx4_sof        (1'b0),
    .rx4_chan       (6'd0),
    .rx4_data       (256'd0),
    .tx4_valid      (tx_valid[4]),
    .tx4_sof        (tx_sof[4]),
    .tx4_chan       (tx_chan[4]),
    .tx4_data       (tx_data[4]),
    .tx4_cm         (tx_cm[4]),
    .tx4_cn         (tx_cn[4]),
    .rx5_clk        (rx_clk[5]),
    .rst_rx5_n      (rst_rx_n[5]),
    .rx5_valid      (1'b0),
    .rx5_sof        (1'b0),
    .rx5_chan       (6'd0),
    .rx5_data       (256'd0),
    .tx5_valid      (tx_valid[5]),
    .tx5_sof        (tx_sof[5]),
    .tx5_chan       (tx_chan[5]),
    .tx5_data       (tx_data[5]),
    .tx5_cm         (tx_cm[5]),
    .tx5_cn         (tx_cn[5]),
    .rx6_clk        (rx_clk[6]),
    .rst_rx6_n      (rst_rx_n[6]),
    .rx6_valid      (1'b0),
    .rx6_sof        (1'b0),
    .rx6_chan       (6'd0),
    .rx6_data       (256'd0),
    .tx6_valid      (tx_valid[6]),
    .tx6_sof        (tx_sof[6]),
    .tx6_chan       (tx_chan[6]),
    .tx6_data       (tx_data[6]),
    .tx6_cm         (tx_cm[6]),
    .tx6_cn         (tx_cn[6]),
    .rx7_clk        (rx_clk[7]),
    .rst_rx7_n      (rst_rx_n[7]),
    .rx7_valid      (1'b0),
    .rx7_sof        (1'b0),
    .rx7_chan       (6'd0),
    .rx7_data       (256'd0),
    .tx7_valid      (tx_valid[7]),
    .tx7_sof        (tx_sof[7]),
    .tx7_chan       (tx_chan[7]),
    .tx7_data       (tx_data[7]),
    .tx7_cm         (tx_cm[7]),
    .tx7_cn         (tx_cn[7]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int unknown = 0;
  int words = 0;
  logic ring_checking = 1'b0;
  logic core_checking = 1'b0;

  // Count unknown control outputs, and any ring word, since no command is sent
  always @(posedge ring_clk) begin
    if (ring_checking) begin
      if ($isunknown(ring_out_valid)) begin
        unknown++;
        if (unknown <= 10) $display("%0t unknown ring_out_valid", $time);
      end else if (ring_out_valid) begin
        words++;
        if (words <= 10) $display("%0t ring word %h on ring_out, but no command was sent", $time, ring_out_data);
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_checking && $isunknown(tx_valid)) begin
      unknown++;
      if (unknown <= 10) $display("%0t unknown tx_valid %b", $time, tx_valid);
    end
  end

  // A bad input for the self-test: one ring word, or an unknown ring_in_valid, once the checks run
  initial begin
    wait (ring_checking);
    repeat (8) @(posedge ring_clk);
    if ($test$plusargs("ring_word")) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= {2'd0, 4'd15, 58'd0};
      @(posedge ring_clk);
      ring_in_valid <= 1'b0;
    end
    if ($test$plusargs("unknown_ring_in")) begin
      ring_in_valid <= 1'bx;
      @(posedge ring_clk);
      ring_in_valid <= 1'b0;
    end
  end

  // Power-up: every reset low for four ring cycles with the clocks running and ring_in idle,
  // then released together. Ring words count from the first one sent after the ring reset ends,
  // at the third ring_clk edge, and tx_valid from the value sent at the fourth core_clk edge, at
  // which the core reset ends.
  initial begin
    $display("reset_x: every reset low for %0d ring cycles, then released together", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #2.0;
    rst_ring_n = 1'b1;
    rst_rx_n = '1;
    rst_core_n = 1'b1;
    fork
      begin
        repeat (4) @(posedge core_clk);
        @(negedge core_clk);
        core_checking = 1'b1;
      end
      begin
        repeat (3) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_checking = 1'b1;
      end
    join
    $display("reset_x: checking control outputs and ring_out for %0.0f ns", CHECK_NS);
    #(CHECK_NS);
    if (unknown == 0 && words == 0) begin
      $display("reset_x: PASS, no control output unknown and no ring word after reset");
    end else begin
      $display("reset_x: FAIL, %0d unknown control output samples, %0d ring words", unknown, words);
    end
    $finish;
  end

endmodule
