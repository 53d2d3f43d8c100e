// Register ring node

module ring_node (
  input  logic [3:0]  node_id,
  input  logic        ring_clk,
  input  logic        rst_ring_n,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  output logic        ring_pending,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        reg_refused,
  input  logic [31:0] reg_rdata
);

  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_DONE = 2'd2;
  localparam logic [1:0] KIND_REFUSED = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  // Ring side
  logic        ring_active;
  logic        core_in_reset;
  logic        ack_sync;
  state_t      state;
  logic        req_toggle;
  logic        hold_write;
  logic [9:0]  hold_tag;
  logic [15:0] hold_addr;
  logic [31:0] hold_data;
  logic        resp_refused_ring;
  logic [31:0] resp_data_ring;
  logic        out_valid;
  logic [63:0] out_data;
  logic        pending_q;

  // Core side
  logic        req_sync;
  logic        core_ring_active;
  logic        drop;
  logic        in_progress;
  logic        ack_toggle;
  logic        resp_refused;
  logic [31:0] resp_data;

  // Decode incoming word
  logic [1:0]  in_kind;
  logic [3:0]  in_node;
  logic        in_command;
  logic        handshake_idle;
  logic        take;
  logic        refuse;
  logic        send;
  logic [1:0]  send_kind;
  logic [31:0] send_data;

  assign in_kind = ring_in_data[63:62];
  assign in_node = ring_in_data[61:58];
  assign in_command = ring_in_valid && !in_kind[1] && (in_node == node_id);

  // Synchronize resets and the acknowledge into ring_clk
  sync_2ff u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (rst_ring_n),
    .d     (1'b1),
    .q     (ring_active)
  );

  sync_2ff u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (rst_ring_n),
    .d     (core_rst),
    .q     (core_in_reset)
  );

  sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (rst_ring_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // Take only when both toggles agree, so a core side left stale by a gated clock is never read
  assign handshake_idle = (state == IDLE) && (ack_sync == req_toggle);
  assign take = in_command && handshake_idle && !core_in_reset;
  assign refuse = in_command && !take;
  assign send = (state == RESPOND) && !ring_in_valid;

  assign send_kind = resp_refused_ring ? KIND_REFUSED : KIND_DONE;
  assign send_data = (resp_refused_ring || hold_write) ? hold_data : resp_data_ring;

  // Delay the ring reset for the request toggle by two ring cycles
  // The core side learns of a ring reset through its own synchronizer, so the
  // toggle must not move before the core side drops the handshake, or a toggle
  // that the reset clears would read there as a new request.
  logic [1:0] active_delayed;

  always_ff @(posedge ring_clk) begin
    active_delayed <= {active_delayed[0], ring_active};
  end

  // Run the access state
  always_ff @(posedge ring_clk) begin
    if (!ring_active) begin
      state <= IDLE;
      if (active_delayed == 2'b00) begin
        req_toggle <= 1'b0;
      end
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= WAIT;
            req_toggle <= ~req_toggle;
          end
        end
        WAIT: begin
          if (ack_sync == req_toggle) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (send) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the command for the core side
  always_ff @(posedge ring_clk) begin
    if (take) begin
      hold_write <= (in_kind == KIND_WRITE);
      hold_tag <= ring_in_data[57:48];
      hold_addr <= ring_in_data[47:32];
      hold_data <= ring_in_data[31:0];
    end
  end

  // Capture the response once the acknowledge is seen
  always_ff @(posedge ring_clk) begin
    if (state == WAIT && ack_sync == req_toggle) begin
      resp_refused_ring <= resp_refused;
      resp_data_ring <= resp_data;
    end
  end

  // Register the outgoing word, dropping every word while the ring reset lasts
  always_ff @(posedge ring_clk) begin
    if (!ring_active) begin
      out_valid <= 1'b0;
    end else if (take) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (refuse) begin
      out_valid <= 1'b1;
      out_data <= {KIND_REFUSED, ring_in_data[61:0]};
    end else if (send) begin
      out_valid <= 1'b1;
      out_data <= {send_kind, node_id, hold_tag, hold_addr, send_data};
    end else begin
      out_valid <= ring_in_valid;
      out_data <= ring_in_data;
    end
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_data;

  // Register the pending flag, so the taps' synchronizers see no glitch
  // It follows the access state one ring cycle late at both ends. The core
  // side waits behind its gate for the request toggle, which stays put.
  always_ff @(posedge ring_clk) begin
    pending_q <= !ring_active || take || (state != IDLE) || (ack_sync != req_toggle);
  end

  assign ring_pending = pending_q;

  // Synchronize the request and the ring reset into core_clk
  // Neither synchronizer takes the ring reset, because their outputs drive
  // core_clk logic. The core side sees the ring reset as data on its own edge.
  sync_2ff u_req_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (req_toggle),
    .q     (req_sync)
  );

  sync_2ff u_ring_active_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (ring_active),
    .q     (core_ring_active)
  );

  // Hold the ring reset two more core cycles on the core side
  // The cleared request toggle and the end of a short ring reset can cross
  // in either order, one core cycle apart.
  logic [1:0] core_active_delayed;

  always_ff @(posedge core_clk) begin
    core_active_delayed <= {core_active_delayed[0], core_ring_active};
  end

  // Either reset drops the access and aligns the acknowledge with the request, so a
  // reset toggle never looks like a new request; the response reads as refused
  assign drop = core_rst || !core_ring_active || !core_active_delayed[0] || !core_active_delayed[1];
  assign reg_req = !drop && !in_progress && (req_sync != ack_toggle);

  always_ff @(posedge core_clk) begin
    if (drop) begin
      in_progress <= 1'b0;
      ack_toggle <= req_sync;
      resp_refused <= 1'b1;
      resp_data <= '0;
    end else if ((reg_req || in_progress) && reg_ack) begin
      in_progress <= 1'b0;
      ack_toggle <= req_sync;
      resp_refused <= reg_refused;
      resp_data <= reg_rdata;
    end else if (reg_req) begin
      in_progress <= 1'b1;
    end
  end

  // Pass the held command across; it is stable from the request until the acknowledge
  assign reg_write = hold_write;
  assign reg_addr = hold_addr;
  assign reg_wdata = hold_data;

endmodule
