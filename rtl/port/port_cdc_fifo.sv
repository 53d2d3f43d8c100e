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
  logic       rd_restart;
  logic       rd_hold;

  // Write side
  assign wr_bin_next = wr_bin + 4'd1;
  assign full = (wr_gray == {~rd_gray_wr[3:2], rd_gray_wr[1:0]});

  always_ff @(posedge wr_clk) begin
    if (wr_hold) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (push && wr_bin[2:0] == 3'(i)) begin
        entry[i] <= push_word;
      end
    end
  end

  // Carry each pointer into the other domain
  // The read side's copy of the write pointer resets with the write side, so a
  // write-side reset empties the FIFO at once.
  for (genvar b = 0; b < 4; b++) begin : g_pointer_sync
    sync_2ff u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (rst_wr_n),
      .d     (rd_gray[b]),
      .q     (rd_gray_wr[b])
    );

    sync_2ff u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rst_wr_n),
      .d     (wr_gray[b]),
      .q     (wr_gray_rd[b])
    );
  end

  // Tell the read side that the write side runs with its pointer released
  always_ff @(posedge wr_clk) begin
    wr_running <= !wr_hold;
  end

  sync_2ff u_wr_running_sync (
    .clk   (rd_clk),
    .rst_n (rst_wr_n),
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
  // Show empty throughout the hold, because a write reset clears the
  // synchronized write pointer before the read pointer reaches zero.
  assign rd_hold = rd_rst || rd_restart || !wr_running_rd;
  assign rd_bin_next = rd_bin + 4'd1;
  assign empty = rd_hold || (rd_gray == wr_gray_rd);
  assign pop_word = entry[rd_bin[2:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (pop && !empty) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
