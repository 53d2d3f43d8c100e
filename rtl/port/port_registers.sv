// Partition register decode

module port_registers #(
  parameter int CHANNELS = 32,
  parameter int CHAN_BITS = $clog2(CHANNELS)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 armed,
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [15:0]          reg_addr,
  // Only the entry bits of the write data are decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 reg_ack,
  output logic                 reg_refused,
  output logic [31:0]          reg_rdata,
  output logic [7:0]           cal_slot,
  output logic                 cal_standby,
  input  logic                 rx_cal_ready,
  input  logic [CHAN_BITS:0]   rx_cal_entry,
  input  logic                 tx_cal_ready,
  input  logic [CHAN_BITS:0]   tx_cal_entry,
  output logic                 rx_cal_write,
  output logic                 tx_cal_write,
  output logic [CHAN_BITS:0]   cal_new,
  output logic [CHAN_BITS:0]   cal_old,
  input  logic [15:0]          rx_dropped_gray,
  input  logic [15:0]          rx_overflow_gray,
  input  logic [15:0]          rx_badchan,
  input  logic [15:0]          tx_align_errors
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    FETCH_OLD,
    WRITE
  } state_t;

  state_t state;
  logic   calendar_access;
  logic   calendar_tx;
  logic   calendar_active;
  logic   entry_in_range;
  logic   cal_ready;
  logic [CHAN_BITS:0] cal_entry;
  logic [15:0] dropped;
  logic [15:0] overflow;
  logic [31:0] plain_rdata;

  // Decode the address
  assign cal_slot = reg_addr[7:0];
  assign cal_standby = !reg_addr[8];
  assign calendar_tx = reg_addr[9];
  assign calendar_active = reg_addr[8];
  assign calendar_access = (reg_addr[15:10] == 6'd0) && (reg_addr[7:0] < 8'(oduxc_pkg::CELL_SLOTS));
  assign entry_in_range = !reg_wdata[6] || (reg_wdata[5:0] < 6'(CHANNELS));
  assign cal_ready = calendar_tx ? tx_cal_ready : rx_cal_ready;
  assign cal_entry = calendar_tx ? tx_cal_entry : rx_cal_entry;
  assign cal_new = {reg_wdata[6], reg_wdata[CHAN_BITS-1:0]};

  // Convert the synchronized Gray counts
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      dropped[b] = ^(rx_dropped_gray >> b);
      overflow[b] = ^(rx_overflow_gray >> b);
    end
  end

  always_comb begin
    case (reg_addr)
      16'h0400: plain_rdata = {16'd0, dropped};
      16'h0401: plain_rdata = {16'd0, overflow};
      16'h0402: plain_rdata = {16'd0, rx_badchan};
      16'h0403: plain_rdata = {16'd0, tx_align_errors};
      16'h0404: plain_rdata = 32'(CHANNELS);
      default: plain_rdata = 32'd0;
    endcase
  end

  // Run the access
  // A new request restarts the state, so an access dropped by a ring reset
  // never blocks the next one.
  always_ff @(posedge clk) begin
    rx_cal_write <= 1'b0;
    tx_cal_write <= 1'b0;
    reg_ack <= 1'b0;
    if (rst) begin
      state <= IDLE;
    end else if (reg_req) begin
      if (!calendar_access) begin
        state <= IDLE;
        reg_ack <= 1'b1;
        reg_refused <= reg_write;
        reg_rdata <= reg_write ? 32'd0 : plain_rdata;
      end else if (!reg_write) begin
        state <= READ;
      end else if (calendar_active || armed || !entry_in_range) begin
        state <= IDLE;
        reg_ack <= 1'b1;
        reg_refused <= 1'b1;
        reg_rdata <= 32'd0;
      end else begin
        state <= FETCH_OLD;
      end
    end else begin
      case (state)
        READ: begin
          if (cal_ready) begin
            state <= IDLE;
            reg_ack <= 1'b1;
            reg_refused <= 1'b0;
            reg_rdata <= {25'd0, cal_entry[CHAN_BITS], 6'(cal_entry[CHAN_BITS-1:0])};
          end
        end
        FETCH_OLD: begin
          if (cal_ready) begin
            state <= WRITE;
            cal_old <= cal_entry;
            rx_cal_write <= !calendar_tx;
            tx_cal_write <= calendar_tx;
          end
        end
        WRITE: begin
          state <= IDLE;
          reg_ack <= 1'b1;
          reg_refused <= 1'b0;
          reg_rdata <= 32'd0;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
