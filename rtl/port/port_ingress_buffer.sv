// Ingress elastic buffer

module port_ingress_buffer #(
  parameter int CHANNELS = 32,
  parameter int CHAN_BITS = $clog2(CHANNELS)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,
  input  logic                 fifo_empty,
  output logic                 fifo_pop,
  input  logic [262:0]         fifo_word,
  output logic                 head_valid,
  output logic                 head_sof,
  output logic [CHAN_BITS-1:0] head_chan,
  output logic [255:0]         head_data,
  input  logic                 head_take,
  output logic [15:0]          badchan_count
);

  localparam int ENTRY_BITS = 1 + CHAN_BITS + 256;

  logic [7:0][ENTRY_BITS-1:0] entry;
  logic [2:0] wr_index;
  logic [2:0] rd_index;
  logic [3:0] fill;
  logic       word_bad;
  logic       push;
  logic       load;

  // Take words from the CDC FIFO, draining it while the port is off
  assign word_bad = fifo_word[261:256] >= 6'(CHANNELS);
  assign fifo_pop = !fifo_empty && (clear || !fill[3]);
  assign push = fifo_pop && !clear && !word_bad;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (push && wr_index == 3'(i)) begin
        entry[i] <= {fifo_word[262], fifo_word[CHAN_BITS+255:0]};
      end
    end
  end

  // Refill the head register
  assign load = (!head_valid || head_take) && fill != 4'd0;

  always_ff @(posedge clk) begin
    if (clear) begin
      wr_index <= '0;
      rd_index <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        wr_index <= wr_index + 3'd1;
      end
      if (load) begin
        rd_index <= rd_index + 3'd1;
      end
      if (push != load) begin
        fill <= push ? fill + 4'd1 : fill - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      head_valid <= 1'b0;
    end else if (!head_valid || head_take) begin
      head_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {head_sof, head_chan, head_data} <= entry[rd_index];
    end
  end

  // Count words with an out-of-range channel
  always_ff @(posedge clk) begin
    if (rst) begin
      badchan_count <= '0;
    end else if (fifo_pop && !clear && word_bad) begin
      badchan_count <= badchan_count + 16'd1;
    end
  end

endmodule
