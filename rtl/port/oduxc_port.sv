// ODUXC port partition

module oduxc_port #(
  parameter int CHANNELS = oduxc_pkg::CHANNELS
) (
  input  logic         core_clk,
  input  logic         rx_clk,
  input  logic         ring_clk,
  input  logic         rst_core_n,
  input  logic         rst_rx_n,
  input  logic         rst_ring_n,
  input  logic         rx_valid,
  input  logic         rx_sof,
  input  logic [5:0]   rx_chan,
  input  logic [255:0] rx_data,
  output logic         tx_valid,
  output logic         tx_sof,
  output logic [5:0]   tx_chan,
  output logic [255:0] tx_data,
  output logic [11:0]  tx_cm,
  output logic [15:0]  tx_cn,
  output logic         wr_valid,
  output logic         wr_page,
  output logic [7:0]   wr_slot,
  output logic [127:0] wr_data,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,
  input  logic [7:0]   cal_slot,
  input  logic         cal_parity,
  input  logic         cal_on,
  input  logic         cal_armed,
  input  logic         cal_swap_rx,
  input  logic         cal_swap_tx,
  input  logic [3:0]   ring_node_id,
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,
  output logic         ring_pending,
  // Scan ports are connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [oduxc_pkg::PORT_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [oduxc_pkg::PORT_SCAN_CHAINS-1:0] scan_out
);

  localparam int CHAN_BITS = $clog2(CHANNELS);

  assign scan_out = '0;

  // Register the core reset and the calendar inputs
  logic         rst_core_q;
  logic         on_q;
  logic         clear;
  logic [7:0]   slot_q;
  logic [7:0]   slot_previous;
  logic         slot_moving;
  logic         parity_q;
  logic         armed_q;
  logic         swap_rx_q;
  logic         swap_tx_q;
  logic         rd_valid_q;
  logic [127:0] rd_data_q;

  always_ff @(posedge core_clk) begin
    rst_core_q <= !rst_core_n;
  end

  always_ff @(posedge core_clk) begin
    if (rst_core_q) begin
      on_q <= 1'b0;
      armed_q <= 1'b0;
      swap_rx_q <= 1'b0;
      swap_tx_q <= 1'b0;
      rd_valid_q <= 1'b0;
    end else begin
      on_q <= cal_on;
      armed_q <= cal_armed;
      swap_rx_q <= cal_swap_rx;
      swap_tx_q <= cal_swap_tx;
      rd_valid_q <= rd_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    slot_q <= cal_slot;
    parity_q <= cal_parity;
    slot_previous <= slot_q;
  end

  assign slot_moving = (slot_q != slot_previous);

  always_ff @(posedge core_clk) begin
    rd_data_q <= rd_data;
  end

  // Clear every channel's state while the port is off
  assign clear = rst_core_q || !on_q;

  // Hold the core reset for the ingress side until the FIFO's write side has stopped
  // A core reset shorter than an rx_clk cycle would otherwise pass the
  // ingress side's synchronizer unseen, and the read side would wait for a
  // stop that never comes.
  logic         fifo_waiting;
  logic         ingress_hold_q;

  always_ff @(posedge core_clk) begin
    ingress_hold_q <= rst_core_q || fifo_waiting;
  end

  // Ingress words into core_clk
  logic         pointer_hold;
  logic         fifo_push;
  logic [262:0] fifo_push_word;
  logic         fifo_full;
  logic         fifo_pop;
  logic         fifo_empty;
  logic [262:0] fifo_pop_word;
  logic [15:0]  rx_dropped_gray;
  logic [15:0]  rx_overflow_gray;

  port_rx_input u_rx_input (
    .rx_clk        (rx_clk),
    .rst_rx_n      (rst_rx_n),
    .core_rst      (ingress_hold_q),
    .core_on       (on_q),
    .rx_valid      (rx_valid),
    .rx_sof        (rx_sof),
    .rx_chan       (rx_chan),
    .rx_data       (rx_data),
    .fifo_full     (fifo_full),
    .pointer_hold  (pointer_hold),
    .push          (fifo_push),
    .push_word     (fifo_push_word),
    .dropped_gray  (rx_dropped_gray),
    .overflow_gray (rx_overflow_gray)
  );

  port_cdc_fifo #(
    .WIDTH (263)
  ) u_cdc_fifo (
    .wr_clk     (rx_clk),
    .wr_hold    (pointer_hold),
    .rst_wr_n   (rst_rx_n),
    .push       (fifo_push),
    .push_word  (fifo_push_word),
    .full       (fifo_full),
    .rd_clk     (core_clk),
    .rd_rst     (rst_core_q),
    .rd_waiting (fifo_waiting),
    .pop        (fifo_pop),
    .empty      (fifo_empty),
    .pop_word   (fifo_pop_word)
  );

  // Carry the rx counters into core_clk
  logic [15:0] dropped_gray_core;
  logic [15:0] overflow_gray_core;

  for (genvar b = 0; b < 16; b++) begin : g_counter_sync
    sync_2ff u_dropped_sync (
      .clk   (core_clk),
      .rst_n (1'b1),
      .d     (rx_dropped_gray[b]),
      .q     (dropped_gray_core[b])
    );

    sync_2ff u_overflow_sync (
      .clk   (core_clk),
      .rst_n (1'b1),
      .d     (rx_overflow_gray[b]),
      .q     (overflow_gray_core[b])
    );
  end

  // Hold words ahead of the residues, a list for each channel
  logic                 head_valid;
  logic                 head_sof;
  logic [CHAN_BITS-1:0] head_chan;
  logic [255:0]         head_data;
  logic [CHANNELS-1:0]  waiting;
  logic [CHANNELS-1:0][1:0] residue_count;
  logic [15:0]          rx_badchan;

  port_ingress_buffer #(
    .CHANNELS  (CHANNELS),
    .CHAN_BITS (CHAN_BITS),
    .WORDS     (oduxc_pkg::INGRESS_WORDS)
  ) u_ingress_buffer (
    .clk           (core_clk),
    .rst           (rst_core_q),
    .clear         (clear),
    .fifo_empty    (fifo_empty),
    .fifo_pop      (fifo_pop),
    .fifo_word     (fifo_pop_word),
    .residue_count (residue_count),
    .waiting       (waiting),
    .head_valid    (head_valid),
    .head_sof      (head_sof),
    .head_chan     (head_chan),
    .head_data     (head_data),
    .badchan_count (rx_badchan)
  );

  // Ingress and egress calendars
  logic                 rx_entry_valid;
  logic [CHAN_BITS-1:0] rx_entry_chan;
  logic                 tx_entry_valid;
  logic [CHAN_BITS-1:0] tx_entry_chan;
  logic [CHANNELS-1:0][7:0] next_slots;
  logic [CHANNELS-1:0][7:0] unused_slots;
  logic [7:0]           reg_cal_slot;
  logic                 reg_cal_standby;
  logic                 rx_cal_ready;
  logic [CHAN_BITS:0]   rx_cal_entry;
  logic                 tx_cal_ready;
  logic [CHAN_BITS:0]   tx_cal_entry;
  logic                 rx_cal_write;
  logic                 tx_cal_write;
  logic [CHAN_BITS:0]   cal_new;
  logic [CHAN_BITS:0]   cal_old;

  port_calendar #(
    .CHANNELS    (CHANNELS),
    .CHAN_BITS   (CHAN_BITS),
    .SLOT_COUNTS (1'b1)
  ) u_rx_calendar (
    .clk         (core_clk),
    .rst         (rst_core_q),
    .slot        (slot_q),
    .slot_moving (slot_moving),
    .swap        (swap_rx_q),
    .entry_valid (rx_entry_valid),
    .entry_chan  (rx_entry_chan),
    .next_slots  (next_slots),
    .reg_slot    (reg_cal_slot),
    .reg_standby (reg_cal_standby),
    .reg_ready   (rx_cal_ready),
    .reg_entry   (rx_cal_entry),
    .reg_write   (rx_cal_write),
    .reg_new     (cal_new),
    .reg_old     (cal_old)
  );

  port_calendar #(
    .CHANNELS    (CHANNELS),
    .CHAN_BITS   (CHAN_BITS),
    .SLOT_COUNTS (1'b0)
  ) u_tx_calendar (
    .clk         (core_clk),
    .rst         (rst_core_q),
    .slot        (slot_q),
    .slot_moving (slot_moving),
    .swap        (swap_tx_q),
    .entry_valid (tx_entry_valid),
    .entry_chan  (tx_entry_chan),
    .next_slots  (unused_slots),
    .reg_slot    (reg_cal_slot),
    .reg_standby (reg_cal_standby),
    .reg_ready   (tx_cal_ready),
    .reg_entry   (tx_cal_entry),
    .reg_write   (tx_cal_write),
    .reg_new     (cal_new),
    .reg_old     (cal_old)
  );

  // Schedule and segment the ingress channels
  logic                 sample_valid;
  logic [CHAN_BITS-1:0] sample_chan;
  logic [7:0]           sample_words;
  logic [4:0]           sample_offset;
  logic                 s2_valid;
  logic [CHAN_BITS-1:0] s2_chan;
  logic                 s3_valid;
  logic [CHAN_BITS-1:0] s3_chan;
  logic [7:0]           s3_slot;
  logic                 s3_page;
  logic [3:0]           s3_count;

  port_sigma_delta #(
    .CHANNELS  (CHANNELS),
    .CHAN_BITS (CHAN_BITS)
  ) u_sigma_delta (
    .clk            (core_clk),
    .clear          (clear),
    .s0_slot        (slot_q),
    .s0_page        (parity_q),
    .s1_entry_valid (rx_entry_valid),
    .s1_entry_chan  (rx_entry_chan),
    .next_slots     (next_slots),
    .sample_valid   (sample_valid),
    .sample_chan    (sample_chan),
    .sample_words   (sample_words),
    .sample_offset  (sample_offset),
    .s2_valid       (s2_valid),
    .s2_chan        (s2_chan),
    .s3_valid       (s3_valid),
    .s3_chan        (s3_chan),
    .s3_slot        (s3_slot),
    .s3_page        (s3_page),
    .s3_count       (s3_count)
  );

  port_segmenter #(
    .CHANNELS  (CHANNELS),
    .CHAN_BITS (CHAN_BITS)
  ) u_segmenter (
    .clk           (core_clk),
    .clear         (clear),
    .head_valid    (head_valid),
    .head_sof      (head_sof),
    .head_chan     (head_chan),
    .head_data     (head_data),
    .waiting       (waiting),
    .residue_count (residue_count),
    .sample_valid  (sample_valid),
    .sample_chan   (sample_chan),
    .sample_words  (sample_words),
    .sample_offset (sample_offset),
    .s2_valid      (s2_valid),
    .s2_chan       (s2_chan),
    .s3_valid      (s3_valid),
    .s3_chan       (s3_chan),
    .s3_slot       (s3_slot),
    .s3_page       (s3_page),
    .s3_count      (s3_count),
    .wr_valid      (wr_valid),
    .wr_page       (wr_page),
    .wr_slot       (wr_slot),
    .wr_data       (wr_data)
  );

  // Reassemble the egress channels
  logic [15:0] tx_align_errors;

  port_reassembly #(
    .CHANNELS  (CHANNELS),
    .CHAN_BITS (CHAN_BITS)
  ) u_reassembly (
    .clk            (core_clk),
    .rst            (rst_core_q),
    .clear          (clear),
    .e0_valid       (rd_valid_q),
    .e0_data        (rd_data_q),
    .e0_slot        (slot_q),
    .e1_entry_valid (tx_entry_valid),
    .e1_entry_chan  (tx_entry_chan),
    .tx_valid       (tx_valid),
    .tx_sof         (tx_sof),
    .tx_chan        (tx_chan),
    .tx_data        (tx_data),
    .tx_cm          (tx_cm),
    .tx_cn          (tx_cn),
    .align_errors   (tx_align_errors)
  );

  // Register ring
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic        reg_refused;
  logic [31:0] reg_rdata;

  ring_node u_ring_node (
    .node_id        (ring_node_id),
    .ring_clk       (ring_clk),
    .rst_ring_n     (rst_ring_n),
    .core_clk       (core_clk),
    .core_rst       (rst_core_q),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_pending   (ring_pending),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_refused    (reg_refused),
    .reg_rdata      (reg_rdata)
  );

  port_registers #(
    .CHANNELS  (CHANNELS),
    .CHAN_BITS (CHAN_BITS)
  ) u_registers (
    .clk              (core_clk),
    .rst              (rst_core_q),
    .armed            (armed_q),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_refused      (reg_refused),
    .reg_rdata        (reg_rdata),
    .cal_slot         (reg_cal_slot),
    .cal_standby      (reg_cal_standby),
    .rx_cal_ready     (rx_cal_ready),
    .rx_cal_entry     (rx_cal_entry),
    .tx_cal_ready     (tx_cal_ready),
    .tx_cal_entry     (tx_cal_entry),
    .rx_cal_write     (rx_cal_write),
    .tx_cal_write     (tx_cal_write),
    .cal_new          (cal_new),
    .cal_old          (cal_old),
    .rx_dropped_gray  (dropped_gray_core),
    .rx_overflow_gray (overflow_gray_core),
    .rx_badchan       (rx_badchan),
    .tx_align_errors  (tx_align_errors)
  );

endmodule
