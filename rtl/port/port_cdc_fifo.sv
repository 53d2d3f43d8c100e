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
  logic       wr_alive_rd;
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

  sync_2ff u_wr_reset_sync (
    .clk   (rd_clk),
    .rst_n (rst_wr_n),
    .d     (1'b1),
    .q     (wr_alive_rd)
  );

  // Read side
  assign rd_hold = rd_rst || !wr_alive_rd;
  assign rd_bin_next = rd_bin + 4'd1;
  assign empty = (rd_gray == wr_gray_rd);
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
