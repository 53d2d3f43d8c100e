// Band control and top ring node

module oduxc_band_ctrl (
  input  logic              clk,
  input  logic              reset_in,
  input  logic              ring_clk,
  input  logic              rst_ring_n,
  input  logic              ring_in_valid,
  input  logic [63:0]       ring_in_data,
  output logic              ring_out_valid,
  output logic [63:0]       ring_out_data,
  output logic              ring_pending,
  output logic              map_read_enable,
  output logic [7:0]        map_read_slot,
  output logic              active_page,
  output logic              map_ring_enable,
  output logic              map_ring_write,
  output logic [7:0]        map_ring_slot,
  output logic [127:0]      map_ring_wdata,
  input  logic [127:0]      map_ring_rdata,
  output logic [7:0]        egress_on,
  output logic [7:0]        page_valid,
  output logic              read_parity,
  input  logic [7:0]        loser,
  input  logic [7:0]        invalid,
  output logic [7:0][7:0]   cal_slot,
  output logic [7:0]        cal_parity,
  output logic [7:0]        cal_on,
  output logic [7:0]        cal_armed,
  output logic [7:0]        cal_swap_rx,
  output logic [7:0]        cal_swap_tx,
  output logic [7:0]        partition_open,
  output logic [7:0]        pair_open,
  output logic [1:0]        map_open,
  output logic              band_open
);

  localparam int CAL_LEAD = 5;
  localparam logic [5:0] ARM_DELAY = 6'd62;

  localparam logic [15:0] ADDR_PORT_ENABLE = 16'h0000;
  localparam logic [15:0] ADDR_ARM = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_MAP_CONFLICTS = 16'h0003;
  localparam logic [15:0] ADDR_XBAR_INVALID = 16'h0004;
  localparam logic [5:0]  ADDR_MAP_STANDBY = 6'b000100;

  typedef enum logic [2:0] {
    SWAP_IDLE,
    SWAP_DELAY,
    SWAP_WAIT,
    SWAP_RX,
    SWAP_TX
  } swap_state_t;

  function automatic logic [3:0] count_ones(logic [7:0] bits);
    count_ones = 4'd0;
    for (int index = 0; index < 8; index++) begin
      count_ones = count_ones + {3'd0, bits[index]};
    end
  endfunction

  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // Slot counter and its delay line to cal_
  logic [7:0]                 slot_count;
  logic                       parity;
  logic [CAL_LEAD:1][7:0]     slot_delay;
  logic [CAL_LEAD-1:1]        parity_delay;
  logic [CAL_LEAD:1][7:0]     on_delay;
  logic [7:0]                 on_top;
  logic                       top_wrap;
  logic                       cal_wrap;

  assign top_wrap = (slot_count == 8'd255);
  assign cal_wrap = (slot_delay[CAL_LEAD] == 8'd255);

  // Reset the delay line as if the counter had run, so cal_slot never repeats
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_count <= 8'd0;
      parity <= 1'b0;
      for (int stage = 1; stage <= CAL_LEAD; stage++) begin
        slot_delay[stage] <= 8'(256 - stage);
        on_delay[stage] <= 8'd0;
      end
      for (int stage = 1; stage < CAL_LEAD; stage++) begin
        parity_delay[stage] <= 1'b1;
      end
    end else begin
      slot_count <= slot_count + 8'd1;
      parity <= parity ^ top_wrap;
      slot_delay[1] <= slot_count;
      parity_delay[1] <= parity;
      on_delay[1] <= on_top;
      for (int stage = 2; stage <= CAL_LEAD; stage++) begin
        slot_delay[stage] <= slot_delay[stage-1];
        on_delay[stage] <= on_delay[stage-1];
      end
      for (int stage = 2; stage < CAL_LEAD; stage++) begin
        parity_delay[stage] <= parity_delay[stage-1];
      end
    end
  end

  assign map_read_enable = (slot_count < 8'(oduxc_pkg::CELL_SLOTS)) && (on_top != 8'd0);
  assign map_read_slot = slot_count;
  assign read_parity = parity_delay[2];

  // Top node
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic        reg_refused;
  logic [31:0] reg_rdata;

  ring_node u_node (
    .node_id        (4'(oduxc_pkg::TOP_NODE)),
    .ring_clk       (ring_clk),
    .rst_ring_n     (rst_ring_n),
    .core_clk       (clk),
    .core_rst       (reset),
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

  // Capture the access
  logic        request_q;
  logic        request_write_q;
  logic [15:0] request_addr_q;
  logic [31:0] request_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      request_write_q <= reg_write;
      request_addr_q <= reg_addr;
      request_data_q <= reg_wdata;
    end
  end

  // Decode the address
  swap_state_t  swap_state;
  logic         armed;
  logic [7:0]   port_enable;
  logic [15:0]  conflict_count;
  logic [15:0]  invalid_count;
  logic [95:0]  staging;
  logic         is_map;
  logic [1:0]   map_word;
  logic         refuse_write;
  logic         accept_write;
  logic         arm_accept;
  logic [31:0]  read_value;

  assign is_map = (request_addr_q[15:10] == ADDR_MAP_STANDBY);
  assign map_word = request_addr_q[1:0];

  always_comb begin
    refuse_write = 1'b1;
    read_value = 32'd0;
    if (is_map) begin
      refuse_write = armed;
    end else begin
      case (request_addr_q)
        ADDR_PORT_ENABLE: begin
          refuse_write = (request_data_q[31:8] != 24'd0);
          read_value = {24'd0, port_enable};
        end
        ADDR_ARM: begin
          refuse_write = (swap_state != SWAP_IDLE);
        end
        ADDR_STATUS: begin
          read_value = {30'd0, active_page, armed};
        end
        ADDR_MAP_CONFLICTS: begin
          read_value = {16'd0, conflict_count};
        end
        ADDR_XBAR_INVALID: begin
          read_value = {16'd0, invalid_count};
        end
        default: begin
        end
      endcase
    end
  end

  assign accept_write = request_q && request_write_q && !refuse_write;
  assign arm_accept = accept_write && (request_addr_q == ADDR_ARM);

  // Access the standby map page
  assign map_ring_enable = request_q && is_map && (!request_write_q || (map_word == 2'd3 && !armed));
  assign map_ring_write = request_q && is_map && request_write_q && map_word == 2'd3 && !armed;
  assign map_ring_slot = request_addr_q[9:2];
  assign map_ring_wdata = {request_data_q, staging};

  // Write each staging word through a constant index. Yosys turns a variable part-select
  // into a shift by a negative offset, which Verilator reads as zero.
  always_ff @(posedge clk) begin
    for (int word = 0; word < 3; word++) begin
      if (accept_write && is_map && map_word == 2'(word)) begin
        staging[32*word +: 32] <= request_data_q;
      end
    end
  end

  // Acknowledge one cycle later, with the map word read in that cycle
  logic        ack_q;
  logic        refused_q;
  logic        map_read_q;
  logic [1:0]  map_word_q;
  logic [31:0] read_value_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= request_q;
    end
  end

  always_ff @(posedge clk) begin
    refused_q <= request_write_q && refuse_write;
    map_read_q <= is_map && !request_write_q;
    map_word_q <= map_word;
    read_value_q <= request_write_q ? 32'd0 : read_value;
  end

  assign reg_ack = ack_q;
  assign reg_refused = refused_q;
  assign reg_rdata = map_read_q ? map_ring_rdata[32*map_word_q +: 32] : read_value_q;

  // Switch ports on and off at period boundaries
  logic [7:0] enable_sampled;
  logic [7:0] on_previous;
  logic [7:0] cal_previous;
  logic [7:0] cal_previous2;

  // Sample the enables 16 cycles before the boundary, so a port goes on at least 16 cycles
  // after its write; a port written off goes off at the next boundary
  always_ff @(posedge clk) begin
    if (reset) begin
      port_enable <= 8'd0;
      enable_sampled <= 8'd0;
      on_top <= 8'd0;
      on_previous <= 8'd0;
    end else begin
      if (accept_write && request_addr_q == ADDR_PORT_ENABLE) begin
        port_enable <= request_data_q[7:0];
      end
      if (slot_count == 8'(oduxc_pkg::CELL_SLOTS - 1)) begin
        enable_sampled <= port_enable;
      end
      if (top_wrap) begin
        on_top <= port_enable & enable_sampled;
        on_previous <= on_top;
      end
    end
  end

  // Trust a page only when its port was on through the last period and this one; slots
  // 254 and 255 reach stage 2 after the boundary but carry no cells
  assign page_valid = on_top & on_previous;
  assign egress_on = on_top;

  // Follow each port through its clear period and the pair's period after that
  always_ff @(posedge clk) begin
    if (reset) begin
      cal_previous <= 8'd0;
      cal_previous2 <= 8'd0;
    end else if (cal_wrap) begin
      cal_previous <= on_delay[CAL_LEAD];
      cal_previous2 <= cal_previous;
    end
  end

  // Sequence an armed change
  swap_state_t swap_next;
  logic        armed_next;
  logic        active_next;
  logic [5:0]  delay_count;

  always_comb begin
    swap_next = swap_state;
    armed_next = armed;
    active_next = active_page;
    case (swap_state)
      SWAP_IDLE: begin
        if (arm_accept) begin
          swap_next = SWAP_DELAY;
        end
      end
      SWAP_DELAY: begin
        if (delay_count == 6'd0) begin
          swap_next = SWAP_WAIT;
          armed_next = 1'b1;
        end
      end
      SWAP_WAIT: begin
        if (cal_wrap) begin
          swap_next = SWAP_RX;
        end
      end
      SWAP_RX: begin
        if (cal_wrap) begin
          swap_next = SWAP_TX;
        end
      end
      SWAP_TX: begin
        if (top_wrap) begin
          active_next = !active_page;
        end
        if (cal_wrap) begin
          swap_next = SWAP_IDLE;
          armed_next = 1'b0;
        end
      end
      default: begin
        swap_next = SWAP_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      swap_state <= SWAP_IDLE;
      armed <= 1'b0;
      active_page <= 1'b0;
      delay_count <= ARM_DELAY;
    end else begin
      swap_state <= swap_next;
      armed <= armed_next;
      active_page <= active_next;
      if (swap_state == SWAP_DELAY) begin
        delay_count <= delay_count - 6'd1;
      end else begin
        delay_count <= ARM_DELAY;
      end
    end
  end

  // Load every partition's cal_ register from the same stage
  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (reset) begin
        cal_slot[port] <= 8'(256 - CAL_LEAD);
        cal_parity[port] <= 1'b1;
        cal_on[port] <= 1'b0;
        cal_armed[port] <= 1'b0;
        cal_swap_rx[port] <= 1'b0;
        cal_swap_tx[port] <= 1'b0;
      end else begin
        cal_slot[port] <= slot_delay[CAL_LEAD-1];
        cal_parity[port] <= parity_delay[CAL_LEAD-1];
        cal_on[port] <= on_delay[CAL_LEAD-1][port];
        cal_armed[port] <= armed_next;
        cal_swap_rx[port] <= (swap_next == SWAP_RX);
        cal_swap_tx[port] <= (swap_next == SWAP_TX);
      end
    end
  end

  // Count conflicts and invalid words, adding up each slot's count a cycle later
  logic [3:0] conflict_step;
  logic [3:0] invalid_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      conflict_step <= 4'd0;
      invalid_step <= 4'd0;
      conflict_count <= 16'd0;
      invalid_count <= 16'd0;
    end else begin
      conflict_step <= count_ones(loser);
      invalid_step <= count_ones(invalid);
      conflict_count <= conflict_count + {12'd0, conflict_step};
      invalid_count <= invalid_count + {12'd0, invalid_step};
    end
  end

  // Open the gates
  logic [7:0] port_active;
  logic       change_active;
  logic       band_runs;

  assign port_active = port_enable | on_top | on_delay[CAL_LEAD] | cal_previous;
  assign change_active = (swap_state != SWAP_IDLE);
  assign band_runs = (port_enable != 8'd0) || (on_top != 8'd0);

  assign partition_open = port_active | {8{change_active}};
  assign pair_open = port_active | cal_previous2;
  assign map_open[0] = (!active_page && band_runs) || change_active;
  assign map_open[1] = (active_page && band_runs) || change_active;
  assign band_open = (pair_open != 8'd0) || change_active;

endmodule
