// Gray-pointer CDC FIFO

module port_cdc_fifo #(
  parameter int WIDTH = 263
) (
  input  logic             wr_clk,
  input  logic             wr_hold,
  input  logic             rst_wr_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_word,
  output logic             full,
  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_waiting,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] pop_word
);

  logic [7:0][WIDTH-1:0] entry;
  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] wr_bin_next;
  logic [3:0] rd_bin;
  logic [3:0] rd_gray;
  logic [3:0] rd_bin_next;
  logic [3:0] rd_gray_wr;
  logic [3:0] wr_gray_rd;
  logic       wr_running;
  logic       wr_running_rd;
  logic [2:0] hold_seen;
  logic       wr_clear;
  logic       restart_wait;
  logic [2:0] wr_base;
  logic       rd_restart;
  logic       rd_hold;

  // Clear the write pointer two edges into a hold
  // The read side learns of the hold through wr_running and stops comparing
  // pointers before this one jumps to zero. A push can meet the clear only at
  // the end of a short hold, and then takes entry 0.
  always_ff @(posedge wr_clk) begin
    hold_seen <= {hold_seen[1:0], wr_hold};
  end

  assign wr_clear = hold_seen[1] && (wr_hold || !hold_seen[2]);

  // Restart only once the read side's cleared pointer has arrived
  // Until then the copy of the read pointer may hold a mix of its old and new
  // bits, so it is not compared, and the few words pushed meanwhile can't fill
  // the FIFO.
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      restart_wait <= 1'b1;
    end else if (rd_gray_wr == '0) begin
      restart_wait <= 1'b0;
    end
  end

  // Write side
  assign wr_base = wr_clear ? 3'd0 : wr_bin[2:0];
  assign wr_bin_next = (wr_clear ? 4'd0 : wr_bin) + 4'd1;
  assign full = !restart_wait && (wr_gray == {~rd_gray_wr[3:2], rd_gray_wr[1:0]});

  always_ff @(posedge wr_clk) begin
    if (push) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end else if (wr_clear) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end
  end

  always_ff @(posedge wr_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (push && wr_base == 3'(i)) begin
        entry[i] <= push_word;
      end
    end
  end

  // Carry each pointer into the other domain
  // Only the write side's copy takes the write reset. The read side's
  // synchronizers take no reset, because their outputs drive core_clk logic.
  for (genvar b = 0; b < 4; b++) begin : g_pointer_sync
    sync_2ff u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (rst_wr_n),
      .d     (rd_gray[b]),
      .q     (rd_gray_wr[b])
    );

    sync_2ff u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (1'b1),
      .d     (wr_gray[b]),
      .q     (wr_gray_rd[b])
    );
  end

  // Tell the read side that the write side runs with its pointer released
  always_ff @(posedge wr_clk) begin
    wr_running <= !(wr_hold || hold_seen[0] || hold_seen[1] || restart_wait);
  end

  sync_2ff u_wr_running_sync (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (wr_running),
    .q     (wr_running_rd)
  );

  // Hold the read pointer after a read-side reset until the write side has
  // held its own pointer at zero and released it again, so that a write
  // pointer from before the reset is never compared with the cleared one.
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_restart <= 1'b1;
    end else if (!wr_running_rd) begin
      rd_restart <= 1'b0;
    end
  end

  // Read side
  // Show empty throughout the hold, because the copy of the write pointer
  // jumps to zero during it.
  assign rd_hold = rd_rst || rd_restart || !wr_running_rd;
  assign rd_waiting = rd_restart;
  assign rd_bin_next = rd_bin + 4'd1;
  assign empty = rd_hold || (rd_gray == wr_gray_rd);
  assign pop_word = entry[rd_bin[2:0]];

  // Clear the read pointer only while the write side is stopped, so the write
  // side never compares a jumping read pointer
  always_ff @(posedge rd_clk) begin
    if (!wr_running_rd) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (pop && !empty) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
