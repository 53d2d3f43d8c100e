// Testbench runs

package oduxc_runs_pkg;

  import oduxc_pkg::*;
  import oduxc_model::*;
  import oduxc_config_pkg::*;
  import oduxc_ring_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ring cycles from ring_in to ring_out of an access that meets no other
  localparam int RING_ACCESS_BOUND = 16;

  // words that a port holds ahead of a channel that has no slot
  localparam int RESIDUE_WORDS = 3;
  localparam int STORE_WORDS = 64;
  localparam int FIFO_WORDS = 8;

  // a channel whose Cm the bench predicts, and the words it is offered each period
  class schedule_channel;
    int port;
    int chan;
    int egress_port;
    int out_chan;
    int first_slot;
    int bursts[$];
  endclass

  class bench_tests;
    virtual oduxc_bench_if bus;
    ring_master ring;
    longint phase_origin;
    ring_command boundary_early[$];
    ring_command boundary_first[$];

    function new(virtual oduxc_bench_if handle, ring_master master);
      bus = handle;
      ring = master;
      phase_origin = 0;
    endfunction

    // waiting
    task core_cycles(int count);
      repeat (count) @(posedge bus.core_clk);
    endtask

    task ring_cycles(int count);
      repeat (count) @(posedge bus.ring_clk);
    endtask

    task periods(real count);
      #(count * board.period_ns());
    endtask

    function real cycles_ns(int count);
      return count * bus.core_period_ns;
    endfunction

    // ring accesses
    function ring_command make(logic [1:0] kind, int node, logic [15:0] address, logic [31:0] data);
      ring_command command;
      command = new(kind, node, address, data);
      return command;
    endfunction

    task access(ring_command command);
      ring.push(command);
      ring.wait_done(command);
    endtask

    task write(int node, logic [15:0] address, logic [31:0] data);
      ring_command command;
      command = make(KIND_WRITE, node, address, data);
      access(command);
    endtask

    // a read checked against the model
    task check(int node, logic [15:0] address);
      ring_command command;
      command = make(KIND_READ, node, address, '0);
      access(command);
    endtask

    task read(int node, logic [15:0] address, output logic [31:0] data);
      ring_command command;
      command = make(KIND_READ, node, address, '0);
      access(command);
      data = command.response_data;
    endtask

    task read_counter(int node, logic [15:0] address, output int value);
      logic [31:0] data;
      read(node, address, data);
      value = int'(data[15:0]);
      if (data[31:16] != 0) begin
        fail($sformatf("node %0d register 0x%04h reads 0x%08h, above 16 bits", node, address, data));
      end
    endtask

    task expect_counter(int node, logic [15:0] address, int expected, string what);
      int value;
      read_counter(node, address, value);
      if (value != (expected & 16'hffff)) begin
        fail($sformatf("%s of node %0d reads %0d, expected %0d", what, node, value, expected & 16'hffff));
      end else begin
        note($sformatf("%s of node %0d reads %0d", what, node, value));
      end
    endtask

    task expect_counter_range(int node, logic [15:0] address, int low, int high, string what);
      int value;
      read_counter(node, address, value);
      if (value < low || value > high) begin
        fail($sformatf("%s of node %0d reads %0d, expected %0d to %0d", what, node, value, low, high));
      end else begin
        note($sformatf("%s of node %0d reads %0d, within %0d to %0d", what, node, value, low, high));
      end
    endtask

    // Write every standby entry that differs from the configuration, all nodes in parallel
    task load_standby(slice_config cfg);
      logic [31:0] staging[3];
      bit staging_known[3];
      int standby;
      int writes;
      writes = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < CELL_SLOTS; s++) begin
          if (calendar_differs(registers.rx_standby[p][s], cfg.rx_cal[p][s])) begin
            ring.push(make(KIND_WRITE, p, ADDR_RX_CAL_STANDBY + 16'(s), 32'(cfg.rx_cal[p][s])));
            writes++;
          end
          if (calendar_differs(registers.tx_standby[p][s], cfg.tx_cal[p][s])) begin
            ring.push(make(KIND_WRITE, p, ADDR_TX_CAL_STANDBY + 16'(s), 32'(cfg.tx_cal[p][s])));
            writes++;
          end
        end
      end

      // map entries go through the staging words; an unchanged staging word is not sent again
      standby = registers.standby_map();
      staging = registers.staging;
      staging_known = registers.staging_known;
      for (int s = 0; s < CELL_SLOTS; s++) begin
        logic [127:0] row;
        bit same;
        row = cfg.map_row(s);
        same = 1;
        for (int w = 0; w < 4; w++) begin
          if (!registers.map_known[standby][s][w] || registers.map_page[standby][s][32*w +: 32] !== row[32*w +: 32]) begin
            same = 0;
          end
        end
        if (same) begin
          continue;
        end
        for (int w = 0; w < 3; w++) begin
          if (!staging_known[w] || staging[w] !== row[32*w +: 32]) begin
            ring.push(make(KIND_WRITE, TOP_NODE, ADDR_MAP_STANDBY + 16'(4 * s + w), row[32*w +: 32]));
            staging[w] = row[32*w +: 32];
            staging_known[w] = 1;
            writes++;
          end
        end
        ring.push(make(KIND_WRITE, TOP_NODE, ADDR_MAP_STANDBY + 16'(4 * s + 3), row[127:96]));
        writes++;
      end
      note($sformatf("programming %0d standby entries", writes));
      ring.wait_idle();
      note("standby pages written");
    endtask

    // read back some standby entries against the model
    task spot_check_standby(int first_slot, int count);
      for (int k = 0; k < count; k++) begin
        int s;
        s = (first_slot + 37 * k) % CELL_SLOTS;
        for (int p = 0; p < PORTS; p++) begin
          ring.push(make(KIND_READ, p, ADDR_RX_CAL_STANDBY + 16'(s), '0));
          ring.push(make(KIND_READ, p, ADDR_TX_CAL_STANDBY + 16'(s), '0));
        end
        for (int w = 0; w < 4; w++) begin
          ring.push(make(KIND_READ, TOP_NODE, ADDR_MAP_STANDBY + 16'(4 * s + w), '0));
        end
      end
      ring.wait_idle();
    endtask

    // Fill every standby calendar entry of every partition and read it back
    task check_calendar_pages(int seed);
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < CELL_SLOTS; s++) begin
          ring.push(make(KIND_WRITE, p, ADDR_RX_CAL_STANDBY + 16'(s), {25'd0, 1'b1, 6'((5 * s + 3 * p + seed) % CHANNELS)}));
          ring.push(make(KIND_WRITE, p, ADDR_TX_CAL_STANDBY + 16'(s), {25'd0, 1'b1, 6'((7 * s + p + seed) % CHANNELS)}));
        end
      end
      ring.wait_idle();
      for (int p = 0; p < PORTS; p++) begin
        for (int s = 0; s < CELL_SLOTS; s++) begin
          ring.push(make(KIND_READ, p, ADDR_RX_CAL_STANDBY + 16'(s), '0));
          ring.push(make(KIND_READ, p, ADDR_TX_CAL_STANDBY + 16'(s), '0));
        end
      end
      ring.wait_idle();
      note("standby calendars of every partition filled and read back");
    endtask

    function void update_routes(bit keep_limits);
      board.set_routes(route_table::derive(registers.active_config(), 8'hff), keep_limits);
    endfunction

    // wait for the swap that an ARM started, then swap the model
    task wait_swap(bit check_armed);
      logic [31:0] status;
      int old_page;
      int polls;
      old_page = registers.active_map;
      if (check_armed) begin
        core_cycles(ARM_DELAY_CYCLES + 32);
      end
      read(TOP_NODE, ADDR_STATUS, status);
      if (check_armed && !status[0]) begin
        fail($sformatf("STATUS reads 0x%0h after ARM, ARMED is not set", status));
      end else if (status[0]) begin
        registers.armed = 2;
      end
      polls = 0;
      while (status[0] && polls < 400) begin
        read(TOP_NODE, ADDR_STATUS, status);
        polls++;
      end
      if (status[0]) begin
        fail("ARMED never cleared");
      end
      if (int'(status[1]) != 1 - old_page) begin
        fail($sformatf("active map page is %0d after the swap, expected %0d", status[1], 1 - old_page));
      end
      registers.swap();
      update_routes(1);
      note($sformatf("swap done, map page %s active", registers.active_map ? "B" : "A"));
    endtask

    task arm_and_swap();
      write(TOP_NODE, ADDR_ARM, 32'h1);
      wait_swap(1);
    endtask

    // Switch ports on and off and tell the scoreboard what each change allows
    task set_ports(logic [7:0] mask);
      logic [7:0] old_mask;
      real issue_ns;
      real answer_ns;
      old_mask = registers.port_enable;
      issue_ns = $realtime;
      board.set_routes(route_table::derive(registers.active_config(), 8'hff), 1);
      for (int p = 0; p < PORTS; p++) begin
        if (old_mask[p] && !mask[p]) begin
          board.source_disturbed(p);
        end
        if (!old_mask[p] && mask[p]) begin
          board.egress_on(p, issue_ns);
          board.source_resumed(p, issue_ns);
        end
      end
      write(TOP_NODE, ADDR_PORT_ENABLE, 32'(mask));
      answer_ns = $realtime;
      for (int p = 0; p < PORTS; p++) begin
        if (old_mask[p] && !mask[p]) begin
          board.egress_off(p, answer_ns + cycles_ns(SLOTS + 32));
        end
        if (!old_mask[p] && mask[p]) begin
          board.egress_on_confirmed(p, answer_ns + cycles_ns(SLOTS + 32));
          board.source_resume_confirmed(p, answer_ns + cycles_ns(SLOTS + 32));
        end
      end
      note($sformatf("ports 0x%02h on", mask));
    endtask

    // frame length from the rate: a few frames a period, at least two words
    function int frame_length_for(real gbps);
      int words;
      words = int'(bytes_per_period(gbps) / WORD_BYTES / 3.0);
      return words < 2 ? 2 : (words > 24 ? 24 : words);
    endfunction

    // start the framers of the plan's channels at the 87% ceiling
    task offer_traffic(slice_plan plan, logic [7:0] ports);
      foreach (plan.channels[i]) begin
        channel_plan channel;
        channel = plan.channels[i];
        if (!ports[channel.in_port]) begin
          continue;
        end
        board.set_frame_length(channel.in_port, channel.in_chan, channel.frame_length);
        framers[channel.in_port].set_channel(channel.in_chan, channel.gbps * bus.rx_period_ns[channel.in_port] / 256.0);
      end
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p]) begin
          framers[p].set_duty(0.87);
          framers[p].running = 1;
        end
      end
    endtask

    task start_traffic(slice_plan plan, logic [7:0] ports);
      offer_traffic(plan, ports);
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p]) begin
          board.open_loss(p, $realtime, 1);
        end
      end
    endtask

    // The first periods of traffic may overflow the FIFO while each channel's Cm catches up with
    // its backlog; such words must be counted in RX_OVERFLOW.
    task settle(logic [7:0] ports);
      periods(4);
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p]) begin
          board.close_loss(p, $realtime);
        end
      end
    endtask

    task stop_traffic();
      for (int p = 0; p < PORTS; p++) begin
        framers[p].running = 0;
      end
    endtask

    // offer words that no stream checks, on a port that drops them or on an out-of-range channel
    task offer_extra(int port, int chan, int count);
      bit was_running;
      longint was_duty;
      was_running = framers[port].running;
      was_duty = framers[port].duty;
      framers[port].bad_channel = chan;
      framers[port].bad_words = count;
      if (!was_running) begin
        framers[port].set_duty(0.5);
        framers[port].running = 1;
      end
      while (framers[port].bad_words > 0) begin
        @(posedge bus.rx_clk[port]);
      end
      @(posedge bus.rx_clk[port]);
      if (!was_running) begin
        framers[port].running = 0;
        framers[port].duty = was_duty;
      end
    endtask

    task drain(int count);
      stop_traffic();
      periods(count);
      for (int p = 0; p < PORTS; p++) begin
        board.check_drained(p);
      end
      note("drain checked");
    endtask

    // RX_OVERFLOW counts exactly the words that went missing inside counted loss windows
    task check_overflow(int port);
      bit complete;
      int lost;
      lost = int'(board.counted_losses(port, complete));
      if (complete) begin
        expect_counter(port, ADDR_RX_OVERFLOW, lost, "RX_OVERFLOW against the words lost at egress");
      end else begin
        expect_counter_range(port, ADDR_RX_OVERFLOW, lost, 65535, "RX_OVERFLOW against the words lost at egress");
      end
    endtask

    task check_port_counters(logic [7:0] ports);
      for (int p = 0; p < PORTS; p++) begin
        int low;
        int high;
        if (!ports[p]) begin
          continue;
        end
        check_overflow(p);
        board.alignment_bounds(p, low, high);
        expect_counter_range(p, ADDR_TX_ALIGN_ERRORS, low, high, "TX_ALIGN_ERRORS");
      end
    endtask

    task reset_slice();
      bus.rst_core_n = 1'b0;
      bus.rst_ring_n = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        bus.rst_rx_n[p] = 1'b0;
      end
      #(bus.ring_period_ns * 4 + 10.0);
      bus.rst_core_n = 1'b1;
      bus.rst_ring_n = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        bus.rst_rx_n[p] = 1'b1;
      end

      // every ring word sent after the ring reset ends must answer a command
      ring_cycles(3);
      @(negedge bus.ring_clk);
      ring.listening = 1;
      core_cycles(32);
      ring_cycles(4);
      phase_origin = bus.core_cycle;
      bus.monitor_enable = 1'b1;
      note("reset done");
    endtask

    // Hold every reset low for four ring edges with the clocks running and ring_in idle, then
    // release them together a quarter into a ring cycle, as the power-up sequence does. The
    // master takes ring words again from the first one sent after the ring reset ends, and any
    // word then fails unless it answers a command. Node 7 gets a read in the first cycle in
    // which it takes commands, which must be carried out.
    task power_up_reset();
      ring_command first;
      longint base;
      real edge_ns;
      real end_ns;

      // at time 0 every reset is low already
      if (bus.rst_ring_n !== 1'b0) begin
        @(posedge bus.ring_clk);
        #(bus.ring_period_ns / 4.0);
        bus.rst_core_n = 1'b0;
        bus.rst_ring_n = 1'b0;
        for (int p = 0; p < PORTS; p++) begin
          bus.rst_rx_n[p] = 1'b0;
        end
      end
      note("every reset asserted for four ring cycles");
      ring.listening = 0;
      ring.paused = 1;
      ring.ring_reset();
      registers.core_reset();
      board.core_reset($realtime + cycles_ns(24));
      for (int p = 0; p < PORTS; p++) begin
        board.source_disturbed(p);
        board.rx_counters_reset(p, $realtime);
      end

      // The core side leaves reset inside ring cycle base, so nodes carry out commands from
      // base + 3, which is also the first cycle after the ring reset ends
      base = ring.cycle + 4;
      first = make(KIND_READ, 7, ADDR_CHANNELS, '0);
      schedule_at_node(first, base + 3);
      ring_edge_of(base, edge_ns);
      #(bus.ring_period_ns / 4.0);
      bus.rst_core_n = 1'b1;
      bus.rst_ring_n = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        bus.rst_rx_n[p] = 1'b1;
      end
      repeat (4) @(posedge bus.core_clk);
      end_ns = $realtime;
      if (end_ns > edge_ns + bus.ring_period_ns - 0.5) begin
        fail($sformatf("bench: the core side leaves reset at %0.3f ns, outside the ring cycle of the release", end_ns));
      end
      ring_cycles(3);
      @(negedge bus.ring_clk);
      ring.listening = 1;
      ring.paused = 0;
      phase_origin = bus.core_cycle;
      bus.monitor_enable = 1'b1;
      note("every reset released; ring words checked from the end of the ring reset");
      ring.wait_done(first);
      note($sformatf("%s in the first cycle after the reset answered %0d", first.name(), first.response));
    endtask
    // channel plans
    // Egress channel numbers differ from the ingress ones by a step coprime with CHANNELS, and
    // start from an offset by egress port, so that the ports between them use every number
    function int next_out(ref int count[PORTS], input int port);
      int step;
      int id;
      step = (CHANNELS % 7 != 0) ? 7 : 11;
      id = (step * count[port] + 3 + port) % CHANNELS;
      count[port]++;
      return id;
    endfunction

    // Every port full: 229 slots of bulk channels, an ODU0 and an ODU1 sent elsewhere
    function slice_plan workload_plan();
      slice_plan plan;
      int out_count[PORTS];
      odu_kind kind[$];
      int units[$];
      int extra[$];
      plan = new();
      for (int e = 0; e < PORTS; e++) begin
        out_count[e] = 0;
      end
      for (int q = 0; q < PORTS; q++) begin
        int id;
        kind.delete();
        units.delete();
        extra.delete();
        case (q)
          0: begin
            kind = '{ODU4};
            units = '{0};
            extra = '{2};
          end
          1: begin
            kind = '{ODU3, ODU3, ODU2, ODU2, ODUFLEX};
            units = '{0, 0, 0, 0, 2};
            extra = '{0, 0, 0, 0, 0};
          end
          2: begin
            kind = '{ODU2, ODU2, ODU2, ODU2, ODU2, ODU2, ODU2, ODU2, ODUFLEX, ODU1, ODU0, ODU0};
            units = '{0, 0, 0, 0, 0, 0, 0, 0, 10, 0, 0, 0};
            extra = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 2, 0};
          end
          3: begin
            kind = '{ODU3, ODU2, ODU2, ODU2, ODU2, ODU2, ODUFLEX, ODU1, ODU0, ODU0};
            units = '{0, 0, 0, 0, 0, 0, 3, 0, 0, 0};
            extra = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 0};
          end
          4: begin
            kind = '{ODU3, ODU2, ODU2, ODUFLEX, ODU1, ODU1, ODU1, ODU1, ODU1, ODU0, ODU0, ODU0, ODU0, ODU0};
            units = '{0, 0, 0, 8, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
            extra = '{0, 0, 0, 17, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
          end
          5: begin
            kind = '{ODU3, ODU3, ODUFLEX, ODUFLEX, ODU1, ODU0};
            units = '{0, 0, 10, 4, 0, 0};
            extra = '{0, 0, 0, 0, 0, 2};
          end
          6: begin
            kind = '{ODU3, ODU3, ODU2, ODU2, ODU1};
            units = '{0, 0, 0, 0, 0};
            extra = '{0, 0, 0, 0, 0};
          end
          default: begin
            kind = '{ODU2, ODU2, ODU2, ODU2, ODU3, ODUFLEX, ODU1, ODU1, ODU1, ODU0, ODU0, ODU0, ODU0};
            units = '{0, 0, 0, 0, 0, 4, 0, 0, 0, 0, 0, 0, 0};
            extra = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
          end
        endcase
        id = 0;
        foreach (kind[k]) begin
          real gbps;
          int e;
          gbps = odu_gbps(kind[k], units[k]);
          e = (q + 3) % PORTS;
          void'(plan.add_odu(q, id, kind[k], units[k], extra[k], frame_length_for(gbps), e, next_out(out_count, e)));
          id++;
        end
        void'(plan.add_odu(q, id, ODU0, 0, 0, frame_length_for(odu_gbps(ODU0, 0)), (q + 5) % PORTS,
                           next_out(out_count, (q + 5) % PORTS)));
        id++;
        void'(plan.add_odu(q, id, ODU1, 0, 0, frame_length_for(odu_gbps(ODU1, 0)), (q + 6) % PORTS,
                           next_out(out_count, (q + 6) % PORTS)));
      end
      return plan;
    endfunction

    // Runs other than the workload give each channel a few slots beyond the provisioning rule,
    // so that a backlog from the start of traffic drains within the settling time.

    // two ports that feed each other, for the reset runs
    function slice_plan crossed_plan();
      slice_plan plan;
      plan = new();
      void'(plan.add_odu(6, 0, ODU2, 0, 3, 4, 7, 4));
      void'(plan.add_odu(6, 1, ODU1, 0, 2, 2, 7, 9));
      void'(plan.add_odu(6, 3, ODUFLEX, 5, 2, 4, 7, 12));
      void'(plan.add_odu(7, 2, ODU3, 0, 10, 12, 6, 3));
      void'(plan.add_odu(7, 3, ODU0, 0, 1, 2, 6, 10));
      return plan;
    endfunction

    // The crossed plan, with ports 0 to 3 feeding egress 4 to 7 as well. Port 0 runs flat out into
    // a channel of 48 slots, so egress 4 carries full cells only, and 14 x 48 bytes are 21 whole
    // words, so egress 4 delivers in the same cycles every period.
    function slice_plan core_reset_plan();
      slice_plan plan;
      plan = crossed_plan();
      void'(plan.add(0, 3, 111.4, 48, 8, 4, 6));
      void'(plan.add_odu(1, 2, ODU2, 0, 3, 4, 5, 1));
      void'(plan.add_odu(2, 4, ODU2, 0, 3, 4, 6, 11));
      void'(plan.add_odu(3, 5, ODU2, 0, 3, 4, 7, 5));
      return plan;
    endfunction

    // An ODU1 on every port, each to another egress port, so that every port carries traffic on few
    // calendar entries
    function slice_plan short_reset_plan();
      slice_plan plan;
      plan = new();
      for (int q = 0; q < PORTS; q++) begin
        void'(plan.add_odu(q, (3 * q + 1) % CHANNELS, ODU1, 0, 2, 2, (q + 3) % PORTS, (5 * q + 2) % CHANNELS));
      end
      return plan;
    endfunction

    // Every channel number on every port in both directions: ingress port q sends channels 2j and 2j+1
    // to egress (q + j + 1) mod 8 as egress channels 2q and 2q+1, with mixed rates and frame lengths
    function slice_plan spread_plan();
      slice_plan plan;
      odu_kind kinds[4];
      int units[4];
      kinds = '{ODU0, ODU1, ODUFLEX, ODU2};
      units = '{0, 0, 3, 0};
      plan = new();
      for (int q = 0; q < PORTS; q++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          void'(plan.add_odu(q, c, kinds[c % 4], units[c % 4], 1, 1 + (c + q) % 6, (q + c / 2 + 1) % PORTS,
                             2 * q + c % 2));
        end
      end
      return plan;
    endfunction

    // sustained workload: every slot of every port
    task test_workload();
      slice_plan plan;
      route_table routes;
      int invalid_start;
      int invalid_end;
      int conflicts_start;
      int conflicts_end;
      real start_ns;
      real end_ns;
      longint words_start[PORTS];
      longint bytes_start[PORTS];
      longint bytes_end[PORTS];
      real window_periods;
      int overflow_start[PORTS];
      real lowest;
      real client_sum;
      int expected_invalid;
      real program_ns;

      bus.ring_period_ns = 8.0;
      reset_slice();
      plan = workload_plan();
      if (!plan.build() || !plan.check_routes(8'hff)) begin
        return;
      end
      routes = route_table::derive(plan.cfg, 8'hff);
      expected_invalid = 0;
      for (int e = 0; e < PORTS; e++) begin
        expected_invalid += routes.reads_per_period[e];
        if (routes.reads_per_period[e] != CELL_SLOTS) begin
          fail($sformatf("bench: egress %0d reads %0d slots a period", e, routes.reads_per_period[e]));
        end
      end
      note($sformatf("workload: %0d channels on 8 ports", plan.channels.size()));

      // program on a fast ring, then run the traffic with the ring at its own rate
      // +ring_program_ns=8 programs at the ring's own rate too, for the power
      // check, which takes no clock faster than its constraint
      if (!$value$plusargs("ring_program_ns=%f", program_ns)) begin
        program_ns = 2.0;
      end
      bus.ring_period_ns = program_ns;
      load_standby(plan.cfg);
      spot_check_standby(3, 4);
      arm_and_swap();
      bus.ring_period_ns = 8.0;
      ring_cycles(2);
      set_ports(8'hff);
      periods(1.5);
      start_traffic(plan, 8'hff);
      $display("FIGURE traffic_start_ns %0.1f", $realtime);
      settle(8'hff);
      periods(2);

      // measurement window
      for (int p = 0; p < PORTS; p++) begin
        read_counter(p, ADDR_RX_OVERFLOW, overflow_start[p]);
      end
      read_counter(TOP_NODE, ADDR_XBAR_INVALID, invalid_start);
      read_counter(TOP_NODE, ADDR_MAP_CONFLICTS, conflicts_start);
      start_ns = $realtime;
      for (int p = 0; p < PORTS; p++) begin
        words_start[p] = board.port_words[p];
        bytes_start[p] = board.port_bytes[p];
      end
      periods(8);
      read_counter(TOP_NODE, ADDR_XBAR_INVALID, invalid_end);
      read_counter(TOP_NODE, ADDR_MAP_CONFLICTS, conflicts_end);
      end_ns = $realtime;
      for (int p = 0; p < PORTS; p++) begin
        bytes_end[p] = board.port_bytes[p];
      end
      $display("FIGURE traffic_end_ns %0.1f", $realtime);
      for (int p = 0; p < PORTS; p++) begin
        expect_counter(p, ADDR_RX_OVERFLOW, overflow_start[p], "RX_OVERFLOW in steady state");
      end
      window_periods = (end_ns - start_ns) / board.period_ns();

      // The egress input registers are not visible. Every valid map entry of an on egress port in
      // slots 0 to 239 gives one valid word there, unless it is delivered invalid, and each such
      // word is counted in XBAR_INVALID or MAP_CONFLICTS. So the valid words a period are the
      // entries that the model derives, less the counted words spread over the window.
      lowest = 1.0e9;
      client_sum = 0.0;
      for (int e = 0; e < PORTS; e++) begin
        real words_per_period;
        real gbps;
        real client;
        words_per_period = routes.reads_per_period[e]
                         - real'(((invalid_end - invalid_start) & 16'hffff) + ((conflicts_end - conflicts_start) & 16'hffff)) / window_periods;
        gbps = words_per_period / real'(SLOTS) * 128.0 * 1.0625;
        client = real'(bytes_end[e] - bytes_start[e]) * 8.0 / (end_ns - start_ns);
        client_sum += client;
        note($sformatf("egress %0d: %0.2f valid words a period, %0.2f Gb/s of cells, %0.2f Gb/s of client data delivered",
                       e, words_per_period, gbps, client));
        if (gbps < lowest) begin
          lowest = gbps;
        end
      end
      $display("FIGURE port_gbps %0.3f", lowest);
      $display("FIGURE client_gbps %0.3f", client_sum / PORTS);
      if (lowest < 127.5) begin
        fail($sformatf("port rate %0.3f Gb/s is below 127.5", lowest));
      end

      drain(6);
      for (int p = 0; p < PORTS; p++) begin
        expect_counter(p, ADDR_RX_DROPPED, 0, "RX_DROPPED");
        expect_counter(p, ADDR_RX_BADCHAN, 0, "RX_BADCHAN");
      end
      check_port_counters(8'hff);
      expect_counter(TOP_NODE, ADDR_MAP_CONFLICTS, 0, "MAP_CONFLICTS");
      expect_counter(TOP_NODE, ADDR_XBAR_INVALID, expected_invalid, "XBAR_INVALID");

      // both calendar pages of every partition, which differ everywhere
      for (int p = 0; p < PORTS; p++) begin
        for (int s = p; s < CELL_SLOTS; s += 23) begin
          ring.push(make(KIND_READ, p, ADDR_RX_CAL_ACTIVE + 16'(s), '0));
          ring.push(make(KIND_READ, p, ADDR_RX_CAL_STANDBY + 16'(s), '0));
          ring.push(make(KIND_READ, p, ADDR_TX_CAL_ACTIVE + 16'(s), '0));
          ring.push(make(KIND_READ, p, ADDR_TX_CAL_STANDBY + 16'(s), '0));
        end
      end
      ring.wait_idle();
      set_ports(8'h00);
      bus.ring_period_ns = 2.0;
      check_calendar_pages(1);
    endtask

    // DR-1: after the power-up sequence every ring access reaches a closed region and answers
    // within 16 ring cycles
    task test_dr1_gates();
      logic [31:0] data;
      longint overflow_from;
      int overflow_words;
      int stale_nodes[6];
      bus.ring_period_ns = 8.0;
      power_up_reset();
      ring.alone = 1;
      ring.bound = 16;

      // reset values, ring otherwise idle
      check(TOP_NODE, ADDR_PORT_ENABLE);
      read(TOP_NODE, ADDR_STATUS, data);
      if (data != 0) begin
        fail($sformatf("STATUS reads 0x%0h after reset", data));
      end
      check(5, ADDR_CHANNELS);
      for (int s = 0; s < CELL_SLOTS; s += 29) begin
        check(5, ADDR_RX_CAL_ACTIVE + 16'(s));
        check(5, ADDR_RX_CAL_STANDBY + 16'(s + 1));
        check(5, ADDR_TX_CAL_ACTIVE + 16'(s + 2));
        check(5, ADDR_TX_CAL_STANDBY + 16'(s));
      end
      expect_counter(5, ADDR_RX_DROPPED, 0, "RX_DROPPED");

      // program partition 5 and read it back
      for (int k = 0; k < 24; k++) begin
        int s;
        s = (11 * k + 3) % CELL_SLOTS;
        write(5, ADDR_RX_CAL_STANDBY + 16'(s), {25'd0, 1'b1, 6'((5 * k) % CHANNELS)});
        write(5, ADDR_TX_CAL_STANDBY + 16'(s), {25'd0, 1'b1, 6'((7 * k + 1) % CHANNELS)});
      end
      for (int k = 0; k < 24; k++) begin
        int s;
        s = (11 * k + 3) % CELL_SLOTS;
        check(5, ADDR_RX_CAL_STANDBY + 16'(s));
        check(5, ADDR_TX_CAL_STANDBY + 16'(s));
      end
      write(5, ADDR_RX_CAL_STANDBY + 16'd7, {25'd0, 1'b1, 6'd40});
      write(5, ADDR_RX_CAL_STANDBY + 16'd240, 32'h41);
      write(5, ADDR_RX_DROPPED, 32'h1);
      check(5, ADDR_RX_CAL_STANDBY + 16'd245);
      check(5, 16'h0500);

      // port 0 off, on, off: words are dropped or taken
      offer_extra(0, 3, 10);
      core_cycles(64);
      expect_counter(0, ADDR_RX_DROPPED, 10, "RX_DROPPED");
      set_ports(8'h01);
      check(TOP_NODE, ADDR_PORT_ENABLE);
      periods(2);
      offer_extra(0, 45, 6);
      core_cycles(64);
      expect_counter(0, ADDR_RX_BADCHAN, 6, "RX_BADCHAN");
      expect_counter(0, ADDR_RX_DROPPED, 10, "RX_DROPPED");
      set_ports(8'h00);
      check(TOP_NODE, ADDR_PORT_ENABLE);
      periods(2);
      offer_extra(0, 3, 4);
      core_cycles(64);
      expect_counter(0, ADDR_RX_DROPPED, 14, "RX_DROPPED");

      // port 3 on after every port was off
      set_ports(8'h08);
      check(TOP_NODE, ADDR_PORT_ENABLE);
      periods(2);
      offer_extra(3, 50, 5);
      core_cycles(64);
      expect_counter(3, ADDR_RX_BADCHAN, 5, "RX_BADCHAN");
      expect_counter(3, ADDR_RX_DROPPED, 0, "RX_DROPPED");

      // partition 5 kept its entries
      for (int k = 0; k < 24; k += 5) begin
        int s;
        s = (11 * k + 3) % CELL_SLOTS;
        check(5, ADDR_RX_CAL_STANDBY + 16'(s));
        check(5, ADDR_TX_CAL_STANDBY + 16'(s));
      end

      // Run port 3 flat out into channel 9, which has no slot, until the overflow count passes
      // 2^14. The store hands the channel a word only while its residue has room for the words in
      // the read and hand-over stages as well, so once the channel stalls those stages are empty,
      // and the port holds exactly the residue's words, the store's and the FIFO's. Every later
      // word must be counted.
      overflow_from = framers[3].offered;
      framers[3].set_channel(9, 1.0);
      framers[3].set_duty(1.0);
      framers[3].running = 1;
      while (framers[3].offered - overflow_from < 16500) begin
        @(posedge bus.rx_clk[3]);
      end
      framers[3].running = 0;
      framers[3].clear_channels();
      core_cycles(64);
      overflow_words = int'(framers[3].offered - overflow_from);
      expect_counter(3, ADDR_RX_OVERFLOW, overflow_words - RESIDUE_WORDS - STORE_WORDS - FIFO_WORDS, "RX_OVERFLOW of a channel without slots");
      read_off_calendars();

      // The power-up sequence again with reads of nodes 0, 1 and 2 still in the chain, as words
      // of random power-up contents would be, timed so that nodes that passed words on in reset
      // would hand the last two to nodes 0 and 1 in the first cycle after the reset ends. No node
      // may carry them out, and no word may leave ring_out after the reset but the answer to the
      // next command.
      ring_cycles(2);
      @(negedge bus.ring_clk);
      stale_nodes = '{2, 1, 0, 2, 0, 1};
      foreach (stale_nodes[i]) begin
        ring_command stale;
        stale = make(KIND_READ, stale_nodes[i], ADDR_CHANNELS, '0);
        stale.expect_outcome(EXPECT_LOST);
        ring.schedule(stale, ring.cycle + 1 + i);
      end
      ring_cycles(6);
      power_up_reset();
      read(TOP_NODE, ADDR_STATUS, data);
      if (data != 0) begin
        fail($sformatf("STATUS reads 0x%0h after the power-up sequence", data));
      end
      check(TOP_NODE, ADDR_PORT_ENABLE);
      check(5, ADDR_RX_CAL_STANDBY + 16'd3);
      check(5, ADDR_TX_CAL_STANDBY + 16'd3);
      note($sformatf("worst ring access %0d cycles over %0d accesses", ring.worst_latency, ring.accesses));
    endtask

    // one read of an active calendar page, measured against the bound
    task measure_off_read(int node, logic [15:0] address, string setting, inout int worst);
      ring_command command;
      command = make(KIND_READ, node, address, '0);

      // Let the master wait longer than the bound, so that a late answer is measured
      command.bound = 8 * RING_ACCESS_BOUND;
      access(command);
      if (command.latency > worst) begin
        worst = command.latency;
      end
      if (command.response != KIND_DONE) begin
        fail($sformatf("%s, %s: not carried out within %0d ring cycles", setting, command.name(), command.bound));
      end else if (command.latency > RING_ACCESS_BOUND) begin
        fail($sformatf("%s, %s: %0d ring cycles, bound %0d", setting, command.name(), command.latency,
                       RING_ACCESS_BOUND));
      end
    endtask

    // Read the active calendar pages of ports that are off, with the ring otherwise idle. With the
    // band stopped, every top node access runs it for a few cycles, so that it stops on another slot,
    // odd ones included.
    task read_off_calendars();
      int worst_running;
      int worst_stopped;
      int nodes[3];
      nodes = '{7, 5, 0};
      worst_running = 0;
      worst_stopped = 0;

      // band running for port 3
      for (int k = 0; k < 12; k++) begin
        core_cycles(7 * k + 1);
        foreach (nodes[i]) begin
          measure_off_read(nodes[i], ADDR_RX_CAL_ACTIVE + 16'((11 * k + 3) % CELL_SLOTS), "band running", worst_running);
          measure_off_read(nodes[i], ADDR_TX_CAL_ACTIVE + 16'((11 * k + 4) % CELL_SLOTS), "band running", worst_running);
        end
      end

      // every port off and every gate closed
      set_ports(8'h00);
      periods(3);
      for (int k = 0; k < 16; k++) begin
        check(TOP_NODE, ADDR_STATUS);
        ring_cycles(k % 3);
        measure_off_read(nodes[k % 3], ADDR_RX_CAL_ACTIVE + 16'((11 * k + 3) % CELL_SLOTS), "band stopped", worst_stopped);
        measure_off_read(nodes[(k + 1) % 3], ADDR_TX_CAL_ACTIVE + 16'((11 * k + 4) % CELL_SLOTS), "band stopped", worst_stopped);
      end
      note($sformatf("active calendar reads of ports that are off: worst %0d ring cycles with the band running, %0d with it stopped, bound %0d",
                     worst_running, worst_stopped, RING_ACCESS_BOUND));
    endtask

    // DR-2: port 4 off while it delivers and its framer runs flat out, then on again
    task test_dr2_port_off();
      slice_plan plan;
      real off_ns;
      real answer_ns;
      longint offered_issue;
      longint offered_settled;
      longint offered_on_issue;
      longint offered_on_settled;
      int waited;
      int overflow_off;
      int overflow_on;

      bus.ring_period_ns = 2.0;
      reset_slice();
      plan = new();
      void'(plan.add_odu(4, 0, ODU2, 0, 3, 4, 4, 9));
      void'(plan.add_odu(4, 1, ODU1, 0, 2, 2, 5, 4));
      void'(plan.add_odu(4, 2, ODUFLEX, 3, 2, 3, 4, 14));
      void'(plan.add_odu(5, 0, ODU2, 0, 3, 5, 5, 2));
      void'(plan.add_odu(5, 5, ODU1, 0, 2, 2, 4, 15));
      if (!plan.build() || !plan.check_routes(8'h30)) begin
        return;
      end
      load_standby(plan.cfg);
      arm_and_swap();
      set_ports(8'h30);
      periods(1.5);
      start_traffic(plan, 8'h30);
      settle(8'h30);
      periods(2);

      // switch off in a cycle in which tx4_valid is high
      waited = 0;
      @(posedge bus.core_clk);
      while (bus.tx_valid[4] !== 1'b1 && waited < 2 * SLOTS) begin
        @(posedge bus.core_clk);
        waited++;
      end
      if (bus.tx_valid[4] !== 1'b1) begin
        fail("tx4_valid never high before port 4 was switched off");
      end
      offered_issue = framers[4].offered;
      read_counter(4, ADDR_RX_OVERFLOW, overflow_off);
      set_ports(8'h20);
      answer_ns = $realtime;
      framers[4].set_duty(1.0);
      for (int c = 0; c < 3; c++) begin
        framers[4].set_channel(c, 0.5);
      end
      #(answer_ns + cycles_ns(SLOTS + 64) - $realtime);
      offered_settled = framers[4].offered;

      // off for 10 us
      off_ns = 10000.0;
      #(off_ns - ($realtime - answer_ns));
      offered_on_issue = framers[4].offered;
      read_counter(4, ADDR_RX_OVERFLOW, overflow_on);
      if (overflow_on != overflow_off) begin
        fail($sformatf("RX_OVERFLOW of port 4 rose from %0d to %0d while the port was off", overflow_off, overflow_on));
      end
      start_traffic(plan, 8'h10);
      set_ports(8'h30);
      periods(1.2);
      offered_on_settled = framers[4].offered;
      settle(8'h10);
      note($sformatf("port 4 was off for %0.0f ns; %0d words offered meanwhile", $realtime - answer_ns, offered_on_issue - offered_issue));
      periods(10);
      drain(6);
      expect_counter_range(4, ADDR_RX_DROPPED, int'(offered_on_issue - offered_settled), int'(offered_on_settled - offered_issue),
                           "RX_DROPPED");
      check_port_counters(8'h30);
    endtask

    // DR-3: egress 6 reads port 3 slots 10 and 200; port 3 off for 1,124 cycles
    task test_dr3_pair_parity();
      slice_plan plan;
      channel_plan channel;
      route_table routes;
      int invalid_start;
      int invalid_end;
      int startup;
      real off_issue_ns;

      bus.ring_period_ns = 2.0;
      reset_slice();
      plan = new();

      // small channel on slots 10 and 200, read at slots 120 and 180
      channel = plan.add(3, 7, 0.4, 2, 1, 6, 11);
      channel.fixed_slots = '{10, 200};
      plan.fixed_read(6, 120, 3, 10, 11, 5);
      plan.fixed_read(6, 180, 3, 200, 11, 6);

      // 40 slots whose reads cross slot 100 in both directions
      channel = plan.add(3, 2, odu_gbps(ODU2, 0), 40, 4, 6, 5);
      for (int k = 0; k < 40; k++) begin
        channel.fixed_slots.push_back(22 + 5 * k);
        plan.fixed_read(6, 83 + 3 * k, 3, 22 + 5 * k, 5, k & 15);
      end
      void'(plan.add_odu(3, 12, ODU1, 0, 2, 2, 6, 14));
      void'(plan.add_odu(6, 3, ODU2, 0, 3, 4, 3, 8));
      void'(plan.add_odu(6, 0, ODU0, 0, 1, 2, 3, 1));
      if (!plan.build() || !plan.check_routes(8'h48)) begin
        return;
      end
      routes = route_table::derive(plan.cfg, 8'h48);
      startup = routes.reads_per_period[3] + routes.reads_per_period[6];

      load_standby(plan.cfg);
      arm_and_swap();
      set_ports(8'h48);
      periods(1.5);
      start_traffic(plan, 8'h48);
      settle(8'h48);
      periods(2);
      expect_counter(TOP_NODE, ADDR_XBAR_INVALID, startup, "XBAR_INVALID");
      read_counter(TOP_NODE, ADDR_XBAR_INVALID, invalid_start);

      // off for 1,124 core cycles from write to write
      off_issue_ns = $realtime;
      set_ports(8'h40);
      #(off_issue_ns + cycles_ns(1124) - $realtime);
      board.open_loss(3, $realtime, 1);
      set_ports(8'h48);
      settle(8'h08);
      periods(6);
      read_counter(TOP_NODE, ADDR_XBAR_INVALID, invalid_end);

      // Reads of pair 3 are invalid from the period after the off until the first period that follows
      // a whole period on, so 5 or 6 periods of egress 6's reads from port 3
      begin
        int delta;
        int per_period;
        delta = (invalid_end - invalid_start) & 16'hffff;
        per_period = routes.reads_from[6][3];
        if (delta != 5 * per_period && delta != 6 * per_period) begin
          fail($sformatf("XBAR_INVALID rose by %0d over the off time, expected 5 or 6 periods of %0d", delta, per_period));
        end else begin
          note($sformatf("XBAR_INVALID rose by %0d, %0d periods of %0d reads", delta, delta / per_period, per_period));
        end
      end
      drain(6);
      check_port_counters(8'h48);
    endtask

    // two maps that differ in slots 0 and 1 only
    function slice_plan swap_plan(bit second, ref schedule_channel schedule[$]);
      slice_plan plan;
      channel_plan channel;
      int low;
      plan = new();
      for (int s = 0; s < 6; s++) begin
        plan.reserved_rx[2][s] = 1;
        plan.reserved_rx[5][s] = 1;
      end
      low = second ? 4 : 0;
      channel = plan.add(2, 4, odu_gbps(ODUFLEX, 4), 13, 4, 6, 13);
      channel.fixed_slots = '{low, low + 1};
      for (int k = 1; k <= 11; k++) begin
        channel.fixed_slots.push_back(20 * k);
      end
      plan.fixed_read(6, 0, 2, low, 13, second ? 9 : 2);
      plan.fixed_read(6, 1, 2, low + 1, 13, second ? 10 : 3);
      low = second ? 2 : 0;
      channel = plan.add(5, 1, odu_gbps(ODU1, 0), 9, 2, 7, 12);
      channel.fixed_slots = '{low, low + 1};
      for (int k = 1; k <= 7; k++) begin
        channel.fixed_slots.push_back(30 * k);
      end
      plan.fixed_read(7, 0, 5, low, 12, second ? 11 : 4);
      plan.fixed_read(7, 1, 5, low + 1, 12, second ? 12 : 5);
      void'(plan.add_odu(2, 9, ODU2, 0, 3, 4, 7, 3));
      void'(plan.add_odu(5, 0, ODU2, 0, 3, 4, 6, 6));
      schedule.delete();
      schedule.push_back(add_schedule_channel(plan, 6, 12, 7, 0, 6, 1, 120, '{3, 1, 3, 1, 2, 1, 3, 1, 0, 1, 3, 1}));
      schedule.push_back(add_schedule_channel(plan, 6, 4, 11, 1, 6, 2, 150, '{3, 1, 5, 1, 4, 1, 3, 1, 2, 4, 1, 3}));
      schedule.push_back(add_schedule_channel(plan, 7, 13, 12, 0, 7, 1, 120, '{3, 1, 3, 1, 2, 1, 3, 1, 0, 1, 3, 1}));
      schedule.push_back(add_schedule_channel(plan, 7, 15, 9, 1, 7, 2, 150, '{3, 1, 5, 1, 4, 1, 3, 1, 2, 4, 1, 3}));
      void'(plan.add(6, 0, 0.3, 4, 1, 6, 4));
      void'(plan.add(7, 0, 0.3, 4, 1, 7, 4));
      if (!plan.build() || !plan.check_routes(8'he4)) begin
        fail("bench: swap plan does not build");
      end
      return plan;
    endfunction

    // DR-4: swap back and forth between maps that differ in slots 0 and 1
    task test_dr4_map_swap();
      slice_plan first;
      slice_plan second;
      int differ;
      schedule_channel schedule[$];
      schedule_channel unused[$];
      int probes[PORTS];
      bit schedule_done;

      bus.ring_period_ns = 2.0;
      reset_slice();
      first = swap_plan(0, schedule);
      second = swap_plan(1, unused);
      differ = 0;
      for (int s = 0; s < CELL_SLOTS; s++) begin
        if (first.cfg.map_row(s) !== second.cfg.map_row(s)) begin
          differ++;
          if (s > 1) begin
            fail($sformatf("bench: swap maps differ in slot %0d", s));
          end
        end
      end
      note($sformatf("the two maps differ in %0d slots", differ));

      load_standby(first.cfg);
      arm_and_swap();
      load_standby(second.cfg);
      set_ports(8'he4);
      periods(1.5);
      start_traffic(first, 8'h24);

      // ports 6 and 7 carry schedule channels and probes, which the swaps leave as they are
      probes = '{-1, -1, -1, -1, -1, -1, 0, 0};
      schedule_done = 0;
      fork
        begin
          run_schedule(schedule, probes, 4);
          schedule_done = 1;
        end
      join_none
      settle(8'h24);
      for (int k = 0; k < 4; k++) begin
        arm_and_swap();
        for (int w = 0; w < 8; w++) begin
          ring.push(make(KIND_READ, TOP_NODE, ADDR_MAP_STANDBY + 16'(w), '0));
        end
        spot_check_standby(10 + k, 2);
        periods(2);
      end
      wait (schedule_done);
      drain(6);
      check_port_counters(8'he4);
      expect_counter(TOP_NODE, ADDR_MAP_CONFLICTS, 0, "MAP_CONFLICTS");
    endtask

    // DR-8: an ODUflex channel grows from 10 to 11 slots and shrinks back, armed at four phases
    task test_dr8_resize();
      slice_plan plan;
      slice_config grown;
      channel_plan flex;
      int egress_slots[$];
      int new_rx;
      int new_tx;

      bus.ring_period_ns = 2.0;
      reset_slice();
      plan = new();
      flex = plan.add_odu(1, 6, ODUFLEX, 3, 0, 4, 6, 11);
      void'(plan.add_odu(1, 0, ODU2, 0, 3, 4, 6, 2));
      void'(plan.add_odu(1, 3, ODU3, 0, 10, 12, 6, 7));
      void'(plan.add_odu(6, 1, ODU2, 0, 3, 4, 7, 5));
      if (flex.slots != 10) begin
        fail($sformatf("bench: ODUflex(3) takes %0d slots", flex.slots));
      end
      if (!plan.build() || !plan.check_routes(8'hc2)) begin
        return;
      end

      // the new ingress and egress slots both go between the channel's fifth and sixth slots
      for (int t = 0; t < CELL_SLOTS; t++) begin
        if (plan.cfg.tx_cal[6][t] == {1'b1, 6'd11}) begin
          egress_slots.push_back(t);
        end
      end
      new_rx = -1;
      for (int s = flex.given_slots[4] + 1; s < flex.given_slots[5]; s++) begin
        if (!plan.cfg.rx_cal[1][s][6] && new_rx < 0) begin
          new_rx = s;
        end
      end
      new_tx = -1;
      for (int t = egress_slots[4] + 1; t < egress_slots[5]; t++) begin
        bit taken;
        taken = plan.cfg.tx_cal[6][t][6];
        for (int e = 0; e < PORTS; e++) begin
          if (plan.cfg.map[t][e][15] && plan.cfg.map[t][e][14:12] == 3'd1) begin
            taken = 1;
          end
        end
        if (!taken && new_tx < 0) begin
          new_tx = t;
        end
      end
      if (new_rx < 0 || new_tx < 0) begin
        fail("bench: no free slot for the resize");
        return;
      end
      grown = plan.cfg.copy();
      grown.rx_cal[1][new_rx] = {1'b1, 6'd6};
      grown.tx_cal[6][new_tx] = {1'b1, 6'd11};
      grown.map[new_tx][6] = map_entry(1, new_rx, 7);
      begin
        route_table routes;
        routes = route_table::derive(grown, 8'hc2);
        if (routes.source_port[6][11] != 1 || routes.source_chan[6][11] != 6 || routes.egress_slots[6][11] != 11) begin
          fail("bench: the grown configuration does not carry the channel");
        end
      end
      note($sformatf("resize adds ingress slot %0d and egress slot %0d", new_rx, new_tx));

      load_standby(plan.cfg);
      arm_and_swap();
      load_standby(grown);
      set_ports(8'hc2);
      periods(1.5);
      start_traffic(plan, 8'h42);
      settle(8'h42);
      for (int k = 0; k < 4; k++) begin
        int phase;
        phase = (64 * k + 17) % SLOTS;
        while (int'((bus.core_cycle - phase_origin) % SLOTS) != phase) begin
          @(posedge bus.core_clk);
        end
        note($sformatf("ARM at phase %0d of the bench's period count", phase));
        arm_and_swap();
        periods(3);
        update_routes(0);
        if (k % 2 == 0) begin
          if (board.egress[6][11].slots != 11) begin
            fail("bench: model does not see 11 slots after growing");
          end
        end
      end
      drain(6);
      check_port_counters(8'hc2);
    endtask

    // A channel whose Cm the bench predicts. Its ingress slots lie between 40 and 183, ahead of
    // every channel's sample, on slots of one phase modulo 3 so that three can share a port, and
    // its reads are consecutive egress slots from first_slot on.
    function schedule_channel add_schedule_channel(slice_plan plan, int port, int chan, int slot_count, int phase,
                                                   int egress_port, int out_chan, int first_slot, int bursts[$]);
      schedule_channel channel;
      int source_slots[$];
      int egress_slots[$];
      for (int k = 0; k < slot_count; k++) begin
        source_slots.push_back(40 + 3 * ((47 * k) / (slot_count - 1)) + phase);
        egress_slots.push_back(first_slot + k);
      end
      void'(fixed_channel(plan, port, chan, 1.0, 2, source_slots, egress_port, out_chan, egress_slots));
      channel = new();
      channel.port = port;
      channel.chan = chan;
      channel.egress_port = egress_port;
      channel.out_chan = out_chan;
      channel.first_slot = first_slot;
      channel.bursts = bursts;
      return channel;
    endfunction

    // Offer each schedule channel one word a period while the phase is found and the residues
    // settle, then its bursts, each after the channel's sample and before its first slot. A burst
    // then reaches the residue ahead of the next period's cells, so the schedule model gives the
    // bytes that every period carries, which tx_cm shows two periods later. The probe channel of
    // each port gets one word after the bursts, while the residues that a burst filled are full.
    task run_schedule(schedule_channel channels[$], int probes[PORTS], int warm_periods);
      egress_stream first;
      longint delivered_cycle;
      longint offer_cycle;
      real burst_ns;
      real end_ns;
      int waited;
      int burst_count;

      burst_count = channels[0].bursts.size();
      foreach (channels[i]) begin
        board.set_frame_length(channels[i].port, channels[i].chan, 2);
        framers[channels[i].port].set_duty(0.0);
        framers[channels[i].port].running = 1;
        framers[channels[i].port].forced.push_back(channels[i].chan);
      end
      for (int p = 0; p < PORTS; p++) begin
        if (probes[p] >= 0) begin
          board.set_frame_length(p, probes[p], 1);
        end
      end

      // find the slot phase from the first delivery, about nine cycles after the channel's first slot
      first = board.egress[channels[0].egress_port][channels[0].out_chan];
      waited = 0;
      while (first.words == 0 && waited < 4 * SLOTS) begin
        @(posedge bus.core_clk);
        waited++;
      end
      if (first.words == 0) begin
        fail($sformatf("%s delivered nothing from its first schedule word", first.name()));
        return;
      end
      delivered_cycle = bus.core_cycle;
      offer_cycle = delivered_cycle + 235 - (channels[0].first_slot + 9);
      note($sformatf("schedule channels: first word delivered at core cycle %0d, bursts go at slot 235", delivered_cycle));

      for (int n = 0; n < warm_periods + burst_count; n++) begin
        offer_cycle += SLOTS;
        while (bus.core_cycle < offer_cycle) begin
          @(posedge bus.core_clk);
        end
        if (n == warm_periods) begin
          burst_ns = $realtime;
        end
        foreach (channels[i]) begin
          int words;
          words = n < warm_periods ? 1 : channels[i].bursts[n - warm_periods];
          repeat (words) framers[channels[i].port].forced.push_back(channels[i].chan);
        end
        for (int p = 0; p < PORTS; p++) begin
          if (probes[p] >= 0 && n >= warm_periods) begin
            framers[p].forced.push_back(probes[p]);
          end
        end
      end
      end_ns = burst_ns + cycles_ns(SLOTS * (burst_count + 3));
      #(end_ns - $realtime);

      // Burst n is carried in the period after it and shows on the words of two periods later
      foreach (channels[i]) begin
        egress_stream stream;
        schedule_model schedule;
        int expected[$];
        int seen;
        int wrong;
        real delay;
        stream = board.egress[channels[i].egress_port][channels[i].out_chan];
        schedule = new(stream.slots, 2 * WORD_BYTES);
        foreach (channels[i].bursts[n]) begin
          expected.push_back(schedule.step(channels[i].bursts[n]));
        end
        delay = real'(3 * SLOTS - 235 + channels[i].first_slot + 8) / SLOTS;
        seen = 0;
        wrong = 0;
        foreach (stream.cm_changes[k]) begin
          int n;
          n = int'($floor((stream.cm_change_ns[k] - burst_ns) / board.period_ns() - delay + 0.5));
          if (stream.cm_change_ns[k] < burst_ns || n < 0 || n >= burst_count) begin
            continue;
          end
          seen++;
          if (stream.cm_changes[k] != expected[n]) begin
            wrong++;
            fail($sformatf("%s (rx%0d channel %0d, %0d slots) shows tx_cm %0d for burst %0d of %0d words, the schedule gives %0d",
                           stream.name(), channels[i].port, channels[i].chan, stream.slots, stream.cm_changes[k], n,
                           channels[i].bursts[n], expected[n]));
          end
        end
        if (seen < burst_count / 2) begin
          fail($sformatf("%s showed %0d values of tx_cm for %0d bursts", stream.name(), seen, burst_count));
        end else if (wrong == 0) begin
          note($sformatf("%s: tx_cm as the schedule gives for %0d of %0d bursts (rx%0d channel %0d, %0d slots)",
                         stream.name(), seen, burst_count, channels[i].port, channels[i].chan, stream.slots));
        end
      end
    endtask

    // DR-9: the framers at the 87% ceiling on one channel of 240 slots
    task test_dr9_ceiling();
      slice_plan plan;
      real start_ns;
      longint bytes_start[PORTS];
      longint offered_start[PORTS];
      longint cycles_start[PORTS];
      longint bytes_end[PORTS];
      longint offered_end[PORTS];
      longint cycles_end[PORTS];
      real end_ns;
      int overflow_start[PORTS];
      route_table routes;
      schedule_channel schedule[$];
      int probes[PORTS];
      bit schedule_done;
      int schedule_chans[6][3];
      int schedule_slots[6][3];
      int schedule_first[3];
      int schedule_bursts[6][12];

      // burst patterns of the first, second and third channel of a port, then port 0's own three
      schedule_bursts = '{'{2, 1, 2, 2, 0, 1, 2, 1, 2, 2, 1, 2},
                          '{3, 1, 3, 1, 2, 1, 3, 1, 0, 1, 3, 1},
                          '{3, 1, 5, 1, 0, 1, 3, 1, 2, 4, 1, 3},
                          '{3, 5, 1, 0, 1, 3, 0, 2, 1, 3, 5, 1},
                          '{4, 0, 1, 2, 1, 1, 3, 2, 2, 4, 0, 2},
                          '{0, 0, 1, 1, 5, 1, 3, 5, 3, 0, 0, 2}};
      schedule_chans = '{'{15, 12, 8}, '{0, 13, 9}, '{1, 14, 10}, '{2, 15, 11}, '{3, 0, 12}, '{1, 4, 13}};
      schedule_slots = '{'{13, 10, 13}, '{13, 6, 12}, '{12, 7, 11}, '{11, 8, 10}, '{10, 9, 9}, '{9, 10, 8}};
      schedule_first = '{180, 120, 150};

      bus.ring_period_ns = 2.0;
      reset_slice();
      plan = new();
      probes = '{-1, -1, -1, -1, -1, -1, -1, -1};
      void'(plan.add(6, 0, 111.4, CELL_SLOTS, 8, 7, 0));
      void'(plan.add(7, 5, 111.4, CELL_SLOTS, 8, 6, 15));

      // Ports 0 to 5 each carry three channels whose Cm the bench predicts and a probe channel.
      // Slot counts give different quotients and remainders, and channel numbers differ from
      // port to port, each egress channel taking its ingress number. On each framer the channel
      // whose bursts never wait for room goes first and the one whose bursts wait goes last, so
      // no burst waits behind another channel's word. Port 0 has patterns of its own. Its first
      // channel gets a burst that fills the residue without waiting and then one above its Cm,
      // and in every period in which one of its channels waits, the channels behind it on the
      // framer get no words.
      for (int p = 0; p < 6; p++) begin
        for (int i = 0; i < 3; i++) begin
          int bursts[$];
          int pattern;
          pattern = p == 0 ? 3 + i : i;
          bursts.delete();
          for (int n = 0; n < 12; n++) begin
            bursts.push_back(schedule_bursts[pattern][n]);
          end
          schedule.push_back(add_schedule_channel(plan, p, schedule_chans[p][i], schedule_slots[p][i], i, p,
                                                  schedule_chans[p][i], schedule_first[i], bursts));
        end
        probes[p] = (p + 4) % CHANNELS;
        void'(plan.add(p, probes[p], 0.3, 4, 1, p, probes[p]));
      end
      if (!plan.build() || !plan.check_routes(8'hff)) begin
        return;
      end
      routes = route_table::derive(plan.cfg, 8'hff);
      load_standby(plan.cfg);
      arm_and_swap();
      set_ports(8'hff);
      periods(1.5);
      schedule_done = 0;
      fork
        begin
          run_schedule(schedule, probes, 4);
          schedule_done = 1;
        end
      join_none
      for (int p = 6; p < 8; p++) begin
        board.set_frame_length(p, p == 6 ? 0 : 5, 8);
        framers[p].set_channel(p == 6 ? 0 : 5, 1.0);
        framers[p].set_duty(0.87);
        framers[p].running = 1;
        board.open_loss(p, $realtime, 1);
      end
      settle(8'hc0);
      periods(1);
      for (int p = 6; p < 8; p++) begin
        read_counter(p, ADDR_RX_OVERFLOW, overflow_start[p]);
      end
      start_ns = $realtime;
      for (int p = 6; p < 8; p++) begin
        bytes_start[p] = board.port_bytes[p];
        offered_start[p] = framers[p].offered;
        cycles_start[p] = framers[p].cycles;
      end
      periods(12);
      end_ns = $realtime;
      for (int p = 6; p < 8; p++) begin
        bytes_end[p] = board.port_bytes[p];
        offered_end[p] = framers[p].offered;
        cycles_end[p] = framers[p].cycles;
      end
      for (int p = 6; p < 8; p++) begin
        expect_counter(p, ADDR_RX_OVERFLOW, overflow_start[p], "RX_OVERFLOW at the ceiling in steady state");
      end
      for (int p = 6; p < 8; p++) begin
        real duty;
        real offered_gbps;
        real client;
        real cells;
        duty = real'(offered_end[p] - offered_start[p]) / real'(cycles_end[p] - cycles_start[p]);
        offered_gbps = real'(offered_end[p] - offered_start[p]) * 256.0 / (end_ns - start_ns);
        client = real'(bytes_end[13 - p] - bytes_start[13 - p]) * 8.0 / (end_ns - start_ns);
        cells = real'(routes.reads_per_period[13 - p]) / real'(SLOTS) * 128.0 * 1.0625;
        note($sformatf("port %0d: rx_valid on %0.1f%% of cycles, %0.2f Gb/s offered", p, 100.0 * duty, offered_gbps));
        note($sformatf("egress %0d: %0d words a period (%0.2f Gb/s of cells), %0.2f Gb/s of client data delivered",
                       13 - p, routes.reads_per_period[13 - p], cells, client));
      end
      wait (schedule_done);
      drain(6);
      check_port_counters(8'hff);

      // ingress slots that are not evenly spread, at rates that must lose no word
      run_placement(block_placement_plan(), "three blocks of 80 slots", 8'hff, 8'h00, 8'h00);
      run_placement(mixed_placement_plan(), "random slots and blocks", 8'hf3, 8'h30, 8'h01);
    endtask

    // gbps of a channel that carries the given bytes a period
    function real bytes_gbps(real bytes);
      return bytes * 8.0 / (real'(SLOTS) * bus.core_period_ns);
    endfunction

    // the lowest channel number of a port that neither the plan nor any earlier word has used
    function int fresh_channel(slice_plan plan, int port);
      for (int c = 0; c < CHANNELS; c++) begin
        if (board.sources[port][c].offered() == 0 && plan.find(port, c) == null) begin
          return c;
        end
      end
      fail($sformatf("bench: port %0d has no unused channel", port));
      return 0;
    endfunction

    // Channel k of a port takes the slots whose owner is k and carries the given bytes a period,
    // and its partner port (0 and 1, 2 and 3, and so on) reads it slot for slot as an egress
    // channel of the same number. The framer can run two words ahead of its rate within a period,
    // and the slots must carry that too.
    function void add_placed(slice_plan plan, int port, int owner[CELL_SLOTS], int count, real bytes);
      for (int k = 0; k < count; k++) begin
        int slots[$];
        int chan;
        int most_words;
        real gbps;
        for (int s = 0; s < CELL_SLOTS; s++) begin
          if (owner[s] == k) begin
            slots.push_back(s);
          end
        end
        most_words = int'($floor(bytes / WORD_BYTES)) + 2;
        if ((most_words * WORD_BYTES + CELL_PAYLOAD - 1) / CELL_PAYLOAD + 1 > slots.size()) begin
          fail($sformatf("bench: %0.0f bytes a period need more than %0d slots", bytes, slots.size()));
        end
        chan = fresh_channel(plan, port);
        gbps = bytes_gbps(bytes);
        void'(fixed_channel(plan, port, chan, gbps, frame_length_for(gbps), slots, port ^ 1, chan, slots));
      end
    endfunction

    // One channel on each block of consecutive slots, the blocks in slot order, at 14 x (S - 1)
    // bytes a period, the most that the provisioning rule allows on S slots. Its partner port reads
    // it slot for slot as an egress channel of the same number. The port has too few channel numbers
    // that no earlier word used, so a channel that earlier words used gets frames as long as the
    // words that it has offered, and its next word then starts a frame.
    function void add_ceiling_blocks(slice_plan plan, int port, int sizes[$]);
      int first;
      first = 0;
      foreach (sizes[k]) begin
        int slots[$];
        int chan;
        int offered;
        int frame_length;
        real gbps;
        for (int s = first; s < first + sizes[k]; s++) begin
          slots.push_back(s);
        end
        first += sizes[k];

        // pick the lowest channel that no word used, else the highest that the plan leaves free
        chan = -1;
        for (int c = CHANNELS - 1; c >= 0; c--) begin
          if (plan.find(port, c) == null && (chan < 0 || board.sources[port][c].offered() == 0)) begin
            chan = c;
          end
        end
        if (chan < 0) begin
          fail($sformatf("bench: port %0d has no channel left for block %0d", port, k));
          return;
        end
        gbps = bytes_gbps(CELL_PAYLOAD * (sizes[k] - 1));
        offered = board.sources[port][chan].offered();
        frame_length = offered > 0 ? offered : frame_length_for(gbps);
        void'(fixed_channel(plan, port, chan, gbps, frame_length, slots, port ^ 1, chan, slots));
      end
      if (first != CELL_SLOTS) begin
        fail($sformatf("bench: the blocks of port %0d cover %0d slots", port, first));
      end
    endfunction

    // three channels a port on slots 0 to 79, 80 to 159 and 160 to 239, at 332 bytes a period each
    function slice_plan block_placement_plan();
      slice_plan plan;
      int owner[CELL_SLOTS];
      plan = new();
      for (int s = 0; s < CELL_SLOTS; s++) begin
        owner[s] = s / 80;
      end
      for (int q = 0; q < PORTS; q++) begin
        add_placed(plan, q, owner, 3, 332.0);
      end
      return plan;
    endfunction

    // Port 4 carries two channels on slots 0 to 119 and 120 to 239 at 95% of 14 x 119 bytes a
    // period, and port 5 six channels on blocks of 40 slots at 90% of 14 x 39. Port 6 carries three
    // channels of 80 slots drawn at random at 95% of 14 x 79, and port 7 four channels on blocks
    // of 60 slots at 90% of 14 x 59. Port 0 carries sixteen channels on blocks of 3 to 35 slots
    // at 14 x (S - 1).
    function slice_plan mixed_placement_plan();
      slice_plan plan;
      int owner[CELL_SLOTS];
      int order[$];
      plan = new();
      for (int s = 0; s < CELL_SLOTS; s++) begin
        owner[s] = s / 120;
      end
      add_placed(plan, 4, owner, 2, 0.95 * CELL_PAYLOAD * 119);
      for (int s = 0; s < CELL_SLOTS; s++) begin
        owner[s] = s / 40;
      end
      add_placed(plan, 5, owner, 6, 0.90 * CELL_PAYLOAD * 39);
      for (int s = 0; s < CELL_SLOTS; s++) begin
        order.push_back(s);
      end
      order.sort() with (payload::mix32(32'(item)));
      foreach (order[i]) begin
        owner[order[i]] = i / 80;
      end
      add_placed(plan, 6, owner, 3, 0.95 * CELL_PAYLOAD * 79);
      for (int s = 0; s < CELL_SLOTS; s++) begin
        owner[s] = s / 60;
      end
      add_placed(plan, 7, owner, 4, 0.90 * CELL_PAYLOAD * 59);
      add_ceiling_blocks(plan, 0, '{4, 3, 5, 9, 6, 11, 35, 27, 31, 21, 7, 33, 10, 13, 17, 8});
      return plan;
    endfunction

    // Run one placement plan with no loss window, so that every word must arrive in order, and
    // RX_OVERFLOW must not move. Ports in random_order offer their words in random order, and
    // ports in runs_of_four each channel's words in runs of four.
    task run_placement(slice_plan plan, string name, logic [7:0] ports, logic [7:0] random_order, logic [7:0] runs_of_four);
      int overflow_start[PORTS];
      longint offered_start[PORTS];
      longint cycles_start[PORTS];

      set_ports(8'h00);
      for (int p = 0; p < PORTS; p++) begin
        framers[p].clear_channels();
        framers[p].random_order = random_order[p];
        framers[p].run_words = runs_of_four[p] ? 4 : 1;
      end
      if (!plan.build() || !plan.check_routes(ports)) begin
        return;
      end
      note($sformatf("placement %s: %0d channels", name, plan.channels.size()));

      // Every map row changes, and the top node writes one word at a time, so the standby pages
      // are written on a 1.25 ns ring
      bus.ring_period_ns = 1.25;
      load_standby(plan.cfg);
      bus.ring_period_ns = 2.0;
      arm_and_swap();
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p]) begin
          read_counter(p, ADDR_RX_OVERFLOW, overflow_start[p]);
        end
      end
      set_ports(ports);
      periods(1.2);
      for (int p = 0; p < PORTS; p++) begin
        offered_start[p] = framers[p].offered;
        cycles_start[p] = framers[p].cycles;
      end
      offer_traffic(plan, ports);
      periods(8);
      for (int p = 0; p < PORTS; p++) begin
        int channels;
        if (!ports[p]) begin
          continue;
        end
        channels = 0;
        foreach (plan.channels[i]) begin
          if (plan.channels[i].in_port == p) begin
            channels++;
          end
        end
        note($sformatf("placement %s, port %0d: %0d channels, rx_valid on %0.1f%% of cycles, %0s order in runs of %0d", name, p,
                       channels, 100.0 * real'(framers[p].offered - offered_start[p]) / real'(framers[p].cycles - cycles_start[p]),
                       random_order[p] ? "random" : "even", framers[p].run_words));
      end
      drain(6);
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p]) begin
          expect_counter(p, ADDR_RX_OVERFLOW, overflow_start[p], $sformatf("RX_OVERFLOW over placement %s", name));
        end
        framers[p].random_order = 0;
        framers[p].run_words = 1;
      end
    endtask

    // start the crossed plan on ports 6 and 7
    task start_crossed(slice_plan plan);
      if (!plan.build() || !plan.check_routes(8'hc0)) begin
        return;
      end
      load_standby(plan.cfg);
      arm_and_swap();
      set_ports(8'hc0);
      periods(1.5);
      start_traffic(plan, 8'hc0);
      settle(8'hc0);
      periods(1);
    endtask

    // A word put on ring_in in ring cycle c reaches the node at this position in cycle c + 1 + position
    function int ring_position(int node);
      if (node == TOP_NODE) begin
        return 4;
      end
      return node >= 4 ? 7 - node : 8 - node;
    endfunction

    // put a command on ring_in so that its node samples it in the given ring cycle
    function void schedule_at_node(ring_command command, longint node_cycle);
      ring.schedule(command, node_cycle - 1 - longint'(ring_position(command.node)));
    endfunction

    // wait for the ring edge that starts the given ring cycle
    task ring_edge_of(longint cycle, output real edge_ns);
      do begin
        @(negedge bus.ring_clk);
      end while (ring.cycle < cycle - 1);
      if (ring.cycle != cycle - 1) begin
        fail($sformatf("bench: ring cycle %0d passed before the release was planned", cycle));
      end
      @(posedge bus.ring_clk);
      edge_ns = $realtime;
    endtask

    // Make one node's boundary pair, a command one edge early with the outcome that the reset
    // gives it and a command in the first cycle
    function void boundary_pair(int node, outcome_kind early_outcome, output ring_command early, output ring_command first);
      if (node == TOP_NODE) begin
        early = make(KIND_READ, TOP_NODE, ADDR_STATUS, 32'h5a5a_0008);
        first = make(KIND_READ, TOP_NODE, ADDR_PORT_ENABLE, '0);
      end else begin
        early = make(KIND_WRITE, node, ADDR_RX_CAL_STANDBY + 16'd6, 32'h42);
        first = make(KIND_WRITE, node, ADDR_RX_CAL_STANDBY + 16'd7, 32'h41);
      end
      early.expect_outcome(early_outcome);
      early.check_unchanged = 1;
      boundary_early.push_back(early);
      boundary_first.push_back(first);
    endfunction

    // Nodes 7, 8 and 0 each get one command one edge before the first cycle after a core reset
    // ends, and one in that first cycle, both timed at the node
    function void plan_boundary(longint first_cycle, outcome_kind early_outcome);
      int nodes[3];
      nodes = '{7, TOP_NODE, 0};
      boundary_early.delete();
      boundary_first.delete();
      foreach (nodes[i]) begin
        ring_command early;
        ring_command first;
        boundary_pair(nodes[i], early_outcome, early, first);
        schedule_at_node(early, first_cycle - 1);
        schedule_at_node(first, first_cycle);
      end
    endfunction

    // The node gets one command on ring_in one edge before the first cycle after a ring reset ends,
    // which node 7 drops, and one in that first cycle. Only one word enters the ring a cycle, so
    // each node needs a reset of its own.
    function void plan_ring_boundary(int node, longint first_cycle);
      ring_command early;
      ring_command first;
      boundary_pair(node, EXPECT_LOST, early, first);
      early.bound = RING_ACCESS_BOUND;
      ring.schedule(early, first_cycle - 1);
      ring.schedule(first, first_cycle);
    endfunction

    // describe how a command ended
    function string answer_text(ring_command command);
      if (ring.lost_tag[command.tag]) begin
        return "had no answer";
      end
      return $sformatf("answered %0d", command.response);
    endfunction

    // the early commands were refused or dropped, the first ones carried out
    task check_boundary(string reset_name);
      foreach (boundary_first[i]) begin
        ring.wait_done(boundary_early[i]);
        ring.wait_done(boundary_first[i]);
      end
      foreach (boundary_first[i]) begin
        note($sformatf("%s: %s one edge early %s, %s in the first cycle %s", reset_name,
                       boundary_early[i].name(), answer_text(boundary_early[i]), boundary_first[i].name(),
                       answer_text(boundary_first[i])));
      end
      check(7, ADDR_RX_CAL_STANDBY + 16'd6);
      check(7, ADDR_RX_CAL_STANDBY + 16'd7);
      check(0, ADDR_RX_CAL_STANDBY + 16'd6);
      check(0, ADDR_RX_CAL_STANDBY + 16'd7);
    endtask

    // rst_core_n alone in mid-traffic at three phases, and ring commands at the end of the reset
    task test_core_reset();
      slice_plan plan;
      ring_command during_partition;
      ring_command during_top;
      ring_command during_none;
      longint offered_assert;
      longint offered_settled;
      longint offered_on_issue;
      longint offered_on_settled;
      longint base;
      real edge_ns;
      real end_ns;
      logic [31:0] data;
      slice_config four_channels;

      bus.ring_period_ns = 2.0;
      reset_slice();
      plan = core_reset_plan();
      start_crossed(plan);
      bus.ring_period_ns = 8.0;
      ring_cycles(4);

      // reset the core side only
      @(negedge bus.ring_clk);
      offered_assert = framers[6].offered;
      bus.rst_core_n = 1'b0;
      note("rst_core_n asserted");
      registers.core_reset();
      board.core_reset($realtime + cycles_ns(24));
      board.source_disturbed(6);
      board.source_disturbed(7);
      ring_cycles(4);
      offered_settled = framers[6].offered;

      // commands are refused by every node while the reset lasts
      during_partition = make(KIND_READ, 6, ADDR_CHANNELS, 32'h0bad_0006);
      during_partition.expect_outcome(EXPECT_REFUSED);
      during_partition.check_unchanged = 1;
      during_top = make(KIND_WRITE, TOP_NODE, ADDR_PORT_ENABLE, 32'hc0);
      during_top.expect_outcome(EXPECT_REFUSED);
      during_top.check_unchanged = 1;
      during_none = make(KIND_READ, 13, ADDR_STATUS, 32'h0bad_000d);
      access(during_partition);
      access(during_top);
      access(during_none);
      ring_cycles(2);

      // Release mid-way through a core cycle early in ring cycle base, so that the fourth core edge
      // falls well inside that ring cycle; commands are then taken from ring cycle base + 3
      base = ring.cycle + 12;
      plan_boundary(base + 3, EXPECT_REFUSED);
      ring_edge_of(base, edge_ns);
      #0.6;
      @(negedge bus.core_clk);
      bus.rst_core_n = 1'b1;
      note("rst_core_n released");
      repeat (4) @(posedge bus.core_clk);
      end_ns = $realtime;
      if (end_ns < edge_ns + 0.5 || end_ns > edge_ns + bus.ring_period_ns - 0.5) begin
        fail($sformatf("bench: the fourth core edge at %0.3f ns is too close to a ring edge", end_ns));
      end
      note($sformatf("core side out of reset at %0.3f ns, %0.3f ns after the ring edge", end_ns, end_ns - edge_ns));
      check_boundary("rst_core_n");

      // everything the core reset clears
      read(TOP_NODE, ADDR_STATUS, data);
      if (data != 0) begin
        fail($sformatf("STATUS reads 0x%0h after rst_core_n, expected page A and not armed", data));
      end
      check(TOP_NODE, ADDR_PORT_ENABLE);
      expect_counter(TOP_NODE, ADDR_MAP_CONFLICTS, 0, "MAP_CONFLICTS");
      expect_counter(TOP_NODE, ADDR_XBAR_INVALID, 0, "XBAR_INVALID");
      expect_counter(6, ADDR_RX_BADCHAN, 0, "RX_BADCHAN");
      expect_counter(7, ADDR_TX_ALIGN_ERRORS, 0, "TX_ALIGN_ERRORS");
      for (int s = 0; s < CELL_SLOTS; s += 31) begin
        check(6, ADDR_RX_CAL_ACTIVE + 16'(s));
        check(7, ADDR_TX_CAL_ACTIVE + 16'(s));
      end

      // the map pages kept their contents, so only the calendars are written again
      bus.ring_period_ns = 2.0;
      load_standby(plan.cfg);
      arm_and_swap();
      offered_on_issue = framers[6].offered;
      board.open_loss(6, $realtime, 1);
      board.open_loss(7, $realtime, 1);
      set_ports(8'hc0);
      periods(1.2);
      offered_on_settled = framers[6].offered;
      settle(8'hc0);
      periods(6);
      drain(6);
      check_port_counters(8'hc0);
      expect_counter_range(6, ADDR_RX_DROPPED, int'(offered_on_issue - offered_settled), int'(offered_on_settled - offered_assert),
                           "RX_DROPPED");

      // rst_core_n at two more phases, with ports 0 to 3 feeding egress 4 to 7; after the first of
      // these resets only the calendars of those four channels are written again
      four_channels = plan.cfg.copy();
      for (int s = 0; s < CELL_SLOTS; s++) begin
        four_channels.rx_cal[6][s] = '0;
        four_channels.rx_cal[7][s] = '0;
        for (int e = 6; e < PORTS; e++) begin
          if (four_channels.map[s][e][15] && four_channels.map[s][e][14:12] >= 3'd6) begin
            four_channels.tx_cal[e][s] = '0;
          end
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (k > 0) begin
          load_standby(four_channels);
          arm_and_swap();
        end
        set_ports(8'hff);
        start_traffic(plan, 8'h0f);
        periods(2.5);
        core_reset_at(20 + 130 * k, 0.15 + 0.5 * k);
      end
      ring_cycles(4);
      read(TOP_NODE, ADDR_STATUS, data);
      if (data != 0) begin
        fail($sformatf("STATUS reads 0x%0h after rst_core_n, expected page A and not armed", data));
      end
      check(TOP_NODE, ADDR_PORT_ENABLE);
      short_core_resets();
    endtask

    // count the words delivered from the channels of one ingress port
    function longint words_from(int port);
      longint total;
      total = 0;
      for (int e = 0; e < PORTS; e++) begin
        for (int c = 0; c < CHANNEL_IDS; c++) begin
          /*verilator unroll_disable*/
          if (board.egress[e][c].source_port == port) begin
            total += board.egress[e][c].words;
          end
        end
      end
      return total;
    endfunction

    // Wait for a core edge E such that a pulse that falls after E and rises before the next edge
    // holds the core side in reset from edge E + 2 to edge E + 4, as the interface gives it, with
    // no rx_clk edge in between
    task wait_short_reset_phase();
      real rx_edge_ns;
      real gap_ns;
      real phase;
      int waited;
      @(posedge bus.rx_clk[0]);
      rx_edge_ns = $realtime;
      gap_ns = bus.rx_period_ns[0] - 2.0 * bus.core_period_ns;
      waited = 0;
      do begin
        @(posedge bus.core_clk);
        phase = $realtime + 2.0 * bus.core_period_ns - rx_edge_ns;
        phase -= bus.rx_period_ns[0] * $floor(phase / bus.rx_period_ns[0]);
        waited++;
      end while ((phase < 0.02 || phase > gap_ns - 0.02) && waited < 4000);
      if (waited >= 4000) begin
        fail("bench: no core edge leaves the short core reset between two rx_clk edges");
      end
    endtask

    // rst_core_n pulses shorter than an rx_clk cycle in mid-traffic, with every port carrying
    // traffic: 1.5 ns from just after a core edge, and 0.6 ns between two core edges, aimed so
    // that the core side's two cycles of reset fall between two rx_clk edges. Both lie below the
    // interface's minimum reset of four ring cycles, so the run checks only that every port's
    // ingress carries traffic again. A FIFO read side that waited for a write-side stop which the
    // ingress side never saw would stay empty, and every word would then overflow.
    task short_core_resets();
      slice_plan plan;
      real lengths[2];
      int overflow_start[PORTS];
      longint words_start[PORTS];

      plan = short_reset_plan();
      if (!plan.build() || !plan.check_routes(8'hff)) begin
        return;
      end
      for (int p = 0; p < PORTS; p++) begin
        framers[p].clear_channels();
      end

      // write the new map rows on a fast ring, since the top node takes one word at a time
      bus.ring_period_ns = 1.25;
      load_standby(plan.cfg);
      bus.ring_period_ns = 2.0;
      arm_and_swap();
      set_ports(8'hff);
      periods(1.5);
      start_traffic(plan, 8'hff);
      settle(8'hff);
      lengths = '{1.5, 0.6};
      foreach (lengths[k]) begin
        // pulse rst_core_n, the second time between rx_clk edges
        if (k == 0) begin
          @(posedge bus.core_clk);
        end else begin
          wait_short_reset_phase();
        end
        #0.1;
        bus.rst_core_n = 1'b0;
        #(lengths[k]);
        bus.rst_core_n = 1'b1;
        stop_traffic();
        registers.core_reset();
        board.core_reset($realtime + cycles_ns(24));
        for (int p = 0; p < PORTS; p++) begin
          board.source_disturbed(p);
        end
        note($sformatf("rst_core_n pulsed low for %0.1f ns with every port carrying traffic", lengths[k]));
        core_cycles(16);
        ring_cycles(4);

        // write the calendars again, which the reset cleared
        load_standby(plan.cfg);
        arm_and_swap();
        set_ports(8'hff);
        periods(1.5);
        start_traffic(plan, 8'hff);
        settle(8'hff);
        for (int p = 0; p < PORTS; p++) begin
          read_counter(p, ADDR_RX_OVERFLOW, overflow_start[p]);
          words_start[p] = words_from(p);
        end
        periods(2);
        for (int p = 0; p < PORTS; p++) begin
          longint delivered;
          expect_counter(p, ADDR_RX_OVERFLOW, overflow_start[p], $sformatf("RX_OVERFLOW after the %0.1f ns core reset", lengths[k]));
          delivered = words_from(p) - words_start[p];
          if (delivered == 0) begin
            fail($sformatf("no word of ingress port %0d was delivered after the %0.1f ns core reset", p, lengths[k]));
          end else begin
            note($sformatf("ingress port %0d: %0d words delivered after the %0.1f ns core reset", p, delivered, lengths[k]));
          end
        end
      end
      drain(6);
      check_port_counters(8'hff);
    endtask

    // Record for one period in which cycles egress 4 delivers, then assert rst_core_n so that the
    // port logic acts on it at the edge at which egress 4's first word from the given cycle of
    // the next period would leave. The reset falls the given share of a core cycle after an edge.
    task core_reset_at(int phase, real share);
      bit delivered[SLOTS];
      longint words_start[PORTS];
      int target;
      int delivering;
      string ports;

      for (int p = 0; p < PORTS; p++) begin
        words_start[p] = board.port_words[p];
      end
      for (int i = 0; i < SLOTS; i++) begin
        @(negedge bus.core_clk);
        delivered[i] = bus.tx_valid[4] === 1'b1;
      end
      target = -1;
      for (int i = phase; i < SLOTS; i++) begin
        if (delivered[i] && target < 0) begin
          target = i;
        end
      end
      delivering = 0;
      ports = "";
      for (int p = 0; p < PORTS; p++) begin
        if (board.port_words[p] > words_start[p]) begin
          delivering++;
          ports = {ports, $sformatf(" %0d", p)};
        end
      end
      if (delivering < 4) begin
        fail($sformatf("bench: only ports%s deliver ahead of the core reset", ports));
      end
      if (target < 3) begin
        fail($sformatf("bench: egress 4 delivers nothing from cycle %0d of the period", phase));
        return;
      end

      // The reset reaches the port logic through two register stages, so after a fall between
      // edges c - 3 and c - 2 the logic acts on it at edge c
      repeat (target - 2) @(posedge bus.core_clk);
      #(share * bus.core_period_ns);
      bus.rst_core_n = 1'b0;
      stop_traffic();
      registers.core_reset();
      board.core_reset($realtime + cycles_ns(24));
      for (int p = 0; p < PORTS; p++) begin
        board.source_disturbed(p);
      end
      note($sformatf("rst_core_n asserted %0.2f core cycles after the edge three ahead of a word of egress 4, with ports%s delivering",
                     share, ports));
      core_cycles(16);
      @(negedge bus.core_clk);
      bus.rst_core_n = 1'b1;
      repeat (4) @(posedge bus.core_clk);
      phase_origin = bus.core_cycle;
      note("rst_core_n released");
      ring_cycles(4);
    endtask

    // CH-16: rst_ring_n while a read of partition 0's active ingress calendar waits for its page, and a
    // read of the same node put on ring_in in the first cycle after the reset. The read spends only a
    // few core cycles on the core side, so the assertion steps through its first ring cycles by less
    // than a core cycle. A late answer to a dropped read fails on its lost tag.
    task drop_calendar_reads();
      ring_command dropped;
      ring_command next;
      longint taken;
      longint base;
      real edge_ns;
      real offset_ns;
      int steps;

      steps = 17;
      for (int k = 0; k < steps; k++) begin
        offset_ns = 0.4 + 0.75 * k;
        dropped = make(KIND_READ, 0, ADDR_RX_CAL_ACTIVE + 16'd20, '0);
        dropped.expect_outcome(EXPECT_LOST);
        taken = ring.cycle + 12;
        schedule_at_node(dropped, taken);
        ring_edge_of(taken, edge_ns);
        #(offset_ns);
        if (dropped.done) begin
          fail($sformatf("bench: %s was answered before rst_ring_n", dropped.name()));
        end
        bus.rst_ring_n = 1'b0;
        ring.paused = 1;
        ring.ring_reset();

        // Alternate between another read of the active page and a plain register, neither of which
        // holds the dropped read's value
        if (k % 2 == 0) begin
          next = make(KIND_READ, 0, ADDR_RX_CAL_ACTIVE + 16'd21, '0);
        end else begin
          next = make(KIND_READ, 0, ADDR_CHANNELS, '0);
        end
        next.bound = 16;

        // release a quarter into ring cycle base, so that the reset ends at the edge of base + 2
        base = ring.cycle + 8;
        ring.schedule(next, base + 2);
        ring_edge_of(base, edge_ns);
        #(bus.ring_period_ns / 4.0);
        bus.rst_ring_n = 1'b1;
        ring.paused = 0;
        ring.wait_done(next);
        note($sformatf("rst_ring_n %0.2f ns after node 0 took the read of 0x%04h; %s in the first cycle answered %0d with 0x%08h, expected 0x%08h",
                       offset_ns, dropped.address, next.name(), next.response, next.response_data, next.expected));
        ring_cycles(2);
      end
      note($sformatf("%0d calendar reads of node 0 dropped by rst_ring_n", steps));
    endtask

    // Release rst_ring_n a quarter into ring cycle base, so that the reset ends at the edge of
    // base + 2, with the boundary pair of one node on ring_in in cycles base + 1 and base + 2
    task release_ring_reset(int node);
      longint base;
      real edge_ns;
      base = ring.cycle + 12;
      plan_ring_boundary(node, base + 2);
      ring_edge_of(base, edge_ns);
      #(bus.ring_period_ns / 4.0);
      bus.rst_ring_n = 1'b1;
      ring.paused = 0;
      note($sformatf("rst_ring_n released, boundary commands for node %0d", node));
      ring.wait_done(boundary_early[boundary_early.size() - 1]);
      ring.wait_done(boundary_first[boundary_first.size() - 1]);
    endtask

    // rst_ring_n alone in mid-traffic, and ring commands at the end of the reset
    task test_ring_reset();
      slice_plan plan;
      channel_plan marked;
      ring_command lost;
      ring_command dropped[$];
      int later_nodes[2];

      bus.ring_period_ns = 2.0;
      reset_slice();
      plan = crossed_plan();

      // Give port 0, which stays off, active ingress entries of two channels, so that reads of its
      // active page return known values that differ between slots 20 and 21
      marked = plan.add(0, 5, 1.0, 2, 2, -1, 0);
      marked.fixed_slots.push_back(20);
      marked.fixed_slots.push_back(22);
      marked = plan.add(0, 11, 1.0, 2, 2, -1, 0);
      marked.fixed_slots.push_back(21);
      marked.fixed_slots.push_back(23);
      start_crossed(plan);
      bus.ring_period_ns = 8.0;
      ring_cycles(4);

      // an access in progress at the top node is lost
      lost = make(KIND_READ, TOP_NODE, ADDR_STATUS, '0);
      lost.expect_outcome(EXPECT_LOST);
      ring.push(lost);
      while (lost.issued_cycle == 0) begin
        @(posedge bus.ring_clk);
      end
      ring_cycles(6);
      @(negedge bus.ring_clk);
      bus.rst_ring_n = 1'b0;
      note("rst_ring_n asserted with a read of STATUS in progress at the top node");
      ring.paused = 1;
      ring.ring_reset();

      // send words during the reset, which every node drops
      dropped.push_back(make(KIND_READ, 3, ADDR_CHANNELS, 32'h5a5a_0003));
      dropped.push_back(make(KIND_WRITE, 5, ADDR_RX_CAL_STANDBY + 16'd8, 32'h44));
      dropped.push_back(make(KIND_READ, TOP_NODE, ADDR_PORT_ENABLE, 32'h5a5a_0008));
      dropped.push_back(make(KIND_WRITE, 0, ADDR_RX_CAL_STANDBY + 16'd8, 32'h45));
      dropped.push_back(make(KIND_READ, 12, ADDR_STATUS, 32'h5a5a_000c));
      foreach (dropped[i]) begin
        dropped[i].expect_outcome(EXPECT_LOST);
        dropped[i].bound = RING_ACCESS_BOUND;
        ring.schedule(dropped[i], ring.cycle + 2 + i);
      end
      foreach (dropped[i]) begin
        ring.wait_done(dropped[i]);
      end
      note($sformatf("%0d ring words sent during rst_ring_n had no answer", dropped.size()));
      ring_cycles(2);

      // reset the ring once for each boundary node
      boundary_early.delete();
      boundary_first.delete();
      release_ring_reset(7);
      later_nodes = '{TOP_NODE, 0};
      foreach (later_nodes[i]) begin
        @(negedge bus.ring_clk);
        bus.rst_ring_n = 1'b0;
        ring.paused = 1;
        ring.ring_reset();
        release_ring_reset(later_nodes[i]);
      end
      check_boundary("rst_ring_n");
      check(5, ADDR_RX_CAL_STANDBY + 16'd8);
      check(0, ADDR_RX_CAL_STANDBY + 16'd8);
      check(TOP_NODE, ADDR_STATUS);
      check(TOP_NODE, ADDR_PORT_ENABLE);
      drop_calendar_reads();
      check(0, ADDR_RX_CAL_ACTIVE + 16'd20);
      check(0, ADDR_RX_CAL_ACTIVE + 16'd23);
      ring_cycles(24);

      bus.ring_period_ns = 2.0;
      periods(4);
      drain(6);
      check_port_counters(8'hc0);
      expect_counter(6, ADDR_RX_DROPPED, 0, "RX_DROPPED");
    endtask

    // Reset the ingress side of one port for a few cycles in mid-traffic. Words in its FIFO may be
    // lost, and every word sampled while the reset lasts must be dropped.
    task reset_ingress(int port, int length);
      real assert_ns;
      real release_ns;
      real half;
      half = bus.rx_period_ns[port] / 2.0;
      @(negedge bus.rx_clk[port]);
      assert_ns = $realtime;
      bus.rst_rx_n[port] = 1'b0;
      board.close_loss(port, assert_ns - 40.0);
      board.open_loss(port, assert_ns - 40.0, 0);
      board.rx_counters_reset(port, assert_ns);
      repeat (length) @(posedge bus.rx_clk[port]);
      @(negedge bus.rx_clk[port]);
      release_ns = $realtime;
      bus.rst_rx_n[port] = 1'b1;
      board.require_drop(port, assert_ns - half - 0.01, release_ns + 1.5 * half);
      board.close_loss(port, release_ns + 1.5 * half);

      // A channel that lost words may fill its residue while its Cm catches up, so later words
      // may overflow the FIFO; RX_OVERFLOW must count them.
      board.open_loss(port, release_ns + 1.5 * half, 1);
      note($sformatf("rst_rx%0d_n pulsed for %0d cycles", port, length));
    endtask

    // rst_rx6_n alone in mid-traffic, and words of channel 0 at the end of the reset
    task test_rx_reset();
      slice_plan plan;
      real assert_ns;
      real release_ns;
      real half;
      int dropped_seq;

      bus.ring_period_ns = 2.0;
      reset_slice();
      plan = spread_plan();
      if (!plan.build() || !plan.check_routes(8'hff)) begin
        return;
      end
      load_standby(plan.cfg);
      arm_and_swap();

      // words offered while off, then out-of-range words while on
      offer_extra(6, 2, 9);
      core_cycles(64);
      expect_counter(6, ADDR_RX_DROPPED, 9, "RX_DROPPED");
      set_ports(8'hff);
      periods(1.5);
      start_traffic(plan, 8'hff);
      offer_extra(6, 44, 5);
      settle(8'hff);
      periods(1);

      // Reset the ingress side of port 6 only. Words that were already in its FIFO may be lost;
      // every word sampled from the edge after the assertion must be dropped.
      half = bus.rx_period_ns[6] / 2.0;
      @(negedge bus.rx_clk[6]);
      assert_ns = $realtime;
      bus.rst_rx_n[6] = 1'b0;
      note("rst_rx6_n asserted");
      board.open_loss(6, assert_ns - 40.0, 0);
      board.rx_counters_reset(6, assert_ns);
      repeat (20) @(posedge bus.rx_clk[6]);

      // Release mid-cycle: the reset ends at the second edge, so the word offered at the first edge
      // is the last one dropped and the word offered at the second edge is taken
      @(negedge bus.rx_clk[6]);
      release_ns = $realtime;
      dropped_seq = board.sources[6][0].offered();
      framers[6].forced = '{0, 0};
      bus.rst_rx_n[6] = 1'b1;
      board.require_drop(6, assert_ns - half - 0.01, release_ns + 1.5 * half);
      board.close_loss(6, release_ns + 1.5 * half);
      board.open_loss(6, release_ns + 1.5 * half, 1);
      note($sformatf("rst_rx6_n released; words %0d and %0d of channel 0 follow at the next two edges",
                     dropped_seq, dropped_seq + 1));

      periods(2);

      // reset the ingress side of every other port in turn, two lengths each
      for (int p = 0; p < PORTS; p++) begin
        if (p == 6) begin
          continue;
        end
        reset_ingress(p, 6 + p);
        periods(0.4);
        reset_ingress(p, 19 - p);
        periods(0.4);
      end
      periods(4);
      for (int p = 0; p < PORTS; p++) begin
        board.close_loss(p, $realtime);
      end

      periods(4);
      drain(6);

      // egress 7 channel 12 carries rx6 channel 0, and its stream checks every word after the reset
      if (board.egress[7][12].state != STATE_SYNC || board.egress[7][12].last_seq <= dropped_seq + 1) begin
        fail($sformatf("egress 7 channel 12 stopped at word %0d of rx6 channel 0", board.egress[7][12].last_seq));
      end else begin
        note($sformatf("word %0d, offered in the first cycle after rst_rx6_n, was delivered and word %0d was not",
                       dropped_seq + 1, dropped_seq));
      end
      check_port_counters(8'hff);
      expect_counter(6, ADDR_RX_BADCHAN, 5, "RX_BADCHAN");
      for (int p = 0; p < PORTS; p++) begin
        expect_counter(p, ADDR_RX_DROPPED, 0, "RX_DROPPED");
      end
    endtask
    // a channel placed wholly by hand
    function channel_plan fixed_channel(slice_plan plan, int port, int in_chan, real gbps, int frame_length,
                                                  int source_slots[$], int egress_port, int out_chan, int egress_slots[$]);
      channel_plan channel;
      channel = plan.add(port, in_chan, gbps, source_slots.size(), frame_length, egress_port, out_chan);
      channel.fixed_slots = source_slots;
      foreach (source_slots[k]) begin
        plan.fixed_read(egress_port, egress_slots[k], port, source_slots[k], out_chan, k);
      end
      return channel;
    endfunction

    // refused and unmapped accesses, and the contention cases of the slot map and the ports
    task test_contention();
      slice_plan plan;
      channel_plan multicast;
      route_table routes;
      logic [31:0] data;
      int conflicts_start;
      int conflicts_end;
      real start_ns;
      real end_ns;
      int overflow_last;
      int overflow_now;
      int polls;
      int startup;
      int shared_slots[$];
      ring_command first;
      ring_command refused;
      ring_command retried;
      ring_command passing;

      bus.ring_period_ns = 2.0;
      reset_slice();

      // ARM while armed, and standby writes while armed
      write(TOP_NODE, ADDR_ARM, 32'h1);
      core_cycles(ARM_DELAY_CYCLES + 32);
      read(TOP_NODE, ADDR_STATUS, data);
      if (!data[0]) begin
        fail("ARMED does not read 1 after ARM");
      end
      registers.armed = 2;
      write(TOP_NODE, ADDR_ARM, 32'h1);
      write(3, ADDR_RX_CAL_STANDBY, 32'h41);
      write(4, ADDR_TX_CAL_STANDBY + 16'd1, 32'h42);
      write(TOP_NODE, ADDR_MAP_STANDBY + 16'd11, 32'h8000_8000);
      check(3, ADDR_RX_CAL_STANDBY);
      wait_swap(0);

      // read-only, unmapped and out-of-range accesses
      write(TOP_NODE, ADDR_STATUS, 32'h0);
      write(TOP_NODE, ADDR_XBAR_INVALID, 32'h0);
      write(2, ADDR_RX_DROPPED, 32'h1);
      write(2, ADDR_CHANNELS, 32'h10);
      write(2, ADDR_RX_CAL_ACTIVE + 16'd3, 32'h41);
      write(2, ADDR_RX_CAL_STANDBY + 16'd240, 32'h41);
      write(2, ADDR_TX_CAL_STANDBY + 16'd5, {25'd0, 1'b1, 6'(CHANNELS)});
      write(2, ADDR_TX_CAL_STANDBY + 16'd6, {25'd0, 1'b1, 6'd63});
      check(2, 16'h0500);
      check(2, ADDR_RX_CAL_STANDBY + 16'd250);
      check(2, ADDR_CHANNELS);
      check(TOP_NODE, 16'h0010);

      // slot 50: egress 1 and 3 name port 0 with different slots, egress 2 and 4 share a read of port 5
      plan = new();
      shared_slots = '{10, 30, 50, 90, 130, 170, 210};
      void'(fixed_channel(plan, 0, 1, odu_gbps(ODU1, 0), 2, '{8, 41, 74, 107, 140, 173, 206}, 1, 5, shared_slots));
      void'(fixed_channel(plan, 0, 2, odu_gbps(ODU1, 0), 2, '{12, 45, 78, 111, 144, 177, 210},
                          0, 6, '{15, 35, 55, 95, 135, 175, 215}));
      plan.fixed_read(3, 50, 0, 78, 9, 1);
      multicast = fixed_channel(plan, 5, 3, odu_gbps(ODU1, 0), 2, '{20, 53, 86, 119, 152, 185, 218}, 2, 7, shared_slots);
      multicast.out_port.push_back(4);
      multicast.out_chan.push_back(8);
      foreach (shared_slots[k]) begin
        plan.fixed_read(4, shared_slots[k], 5, multicast.fixed_slots[k], 8, k + 8);
      end

      // slot 60: egress 4, 5 and 6 name port 2 with three slots
      void'(fixed_channel(plan, 2, 0, odu_gbps(ODU0, 0), 2, '{30, 90, 150, 210}, 4, 13, '{20, 60, 100, 200}));
      void'(fixed_channel(plan, 2, 1, odu_gbps(ODU0, 0), 2, '{31, 91, 151, 211}, 0, 11, '{25, 65, 105, 205}));
      void'(fixed_channel(plan, 2, 4, odu_gbps(ODU0, 0), 2, '{32, 92, 152, 212}, 1, 12, '{26, 66, 106, 206}));
      plan.fixed_read(5, 60, 2, 91, 10, 2);
      plan.fixed_read(6, 60, 2, 92, 14, 3);

      // slot 70: a valid read for egress 6 whose egress calendar entry is invalid
      plan.fixed_read(6, 70, 0, 8, 0, 4);
      plan.cfg.tx_cal[6][70] = '0;

      // a channel to overflow on port 3, and one beside out-of-range words on port 4
      void'(plan.add(3, 0, 46.5, 120, 8, 3, 0));
      void'(plan.add_odu(4, 2, ODU2, 0, 3, 4, 5, 1));
      if (!plan.build() || !plan.check_routes(8'h7f)) begin
        return;
      end
      routes = route_table::derive(plan.cfg, 8'h7f);
      if (routes.losers_per_period != 3) begin
        fail($sformatf("bench: the contention map has %0d losers a period", routes.losers_per_period));
      end
      startup = 0;
      for (int e = 0; e < PORTS; e++) begin
        startup += routes.reads_per_period[e];
      end
      load_standby(plan.cfg);
      arm_and_swap();

      // port 7 stays off: its words are dropped and counted
      offer_extra(7, 3, 11);
      set_ports(8'h7f);
      periods(1.5);
      start_traffic(plan, 8'h7f);
      settle(8'h7f);
      periods(1);
      offer_extra(4, 40, 7);
      offer_extra(4, 63, 5);

      // one loser in slot 50 and two in slot 60 every period
      read_counter(TOP_NODE, ADDR_MAP_CONFLICTS, conflicts_start);
      start_ns = $realtime;
      periods(4);
      read_counter(TOP_NODE, ADDR_MAP_CONFLICTS, conflicts_end);
      end_ns = $realtime;
      begin
        real slack_ns;
        int low;
        int high;
        int delta;
        slack_ns = 2.0 * 16.0 * bus.ring_period_ns;
        low = 3 * int'($floor((end_ns - start_ns - slack_ns) / board.period_ns()));
        high = 3 * int'($ceil((end_ns - start_ns + slack_ns) / board.period_ns()));
        delta = (conflicts_end - conflicts_start) & 16'hffff;
        if (delta < low || delta > high) begin
          fail($sformatf("MAP_CONFLICTS rose by %0d in %0.1f periods, expected %0d to %0d", delta,
                         (end_ns - start_ns) / board.period_ns(), low, high));
        end else begin
          note($sformatf("MAP_CONFLICTS rose by %0d in %0.1f periods", delta, (end_ns - start_ns) / board.period_ns()));
        end
      end

      // a command to a busy node is refused with its data, one to no node comes back whole
      first = make(KIND_READ, 5, ADDR_RX_CAL_ACTIVE + 16'd3, '0);
      first.burst = 1;
      refused = make(KIND_READ, 5, ADDR_CHANNELS, 32'h1234_5678);
      refused.burst = 1;
      refused.expect_outcome(EXPECT_REFUSED);
      refused.check_unchanged = 1;
      passing = make(KIND_READ, 12, 16'h0404, 32'hcafe_0012);
      passing.burst = 1;
      ring.push(first);
      ring.push(refused);
      ring.push(passing);
      ring.wait_idle();

      // the same pair again, with the second retried until it is carried out
      first = make(KIND_READ, 5, ADDR_RX_CAL_ACTIVE + 16'd4, '0);
      first.burst = 1;
      retried = make(KIND_READ, 5, ADDR_CHANNELS, '0);
      retried.burst = 1;
      retried.retry = 1;
      ring.push(first);
      ring.push(retried);
      ring.wait_idle();
      if (retried.retries == 0) begin
        fail("the second command to a busy node was not refused");
      end

      // overflow: port 3 flat out into a channel of 120 slots
      board.open_loss(3, $realtime, 1);
      framers[3].set_duty(1.0);
      framers[3].set_channel(0, 1.0);
      periods(4);
      start_traffic(plan, 8'h08);
      read_counter(3, ADDR_RX_OVERFLOW, overflow_last);
      polls = 0;
      overflow_now = -1;
      while (overflow_now != overflow_last && polls < 20) begin
        if (overflow_now >= 0) begin
          overflow_last = overflow_now;
        end
        periods(1);
        read_counter(3, ADDR_RX_OVERFLOW, overflow_now);
        polls++;
      end
      board.close_loss(3, $realtime);
      note($sformatf("RX_OVERFLOW of port 3 settled at %0d", overflow_now));
      if (overflow_now == 0) begin
        fail("no overflow was counted on port 3");
      end
      periods(4);
      drain(6);

      // counters
      check_overflow(3);
      expect_counter(4, ADDR_RX_BADCHAN, 12, "RX_BADCHAN");
      expect_counter(7, ADDR_RX_DROPPED, 11, "RX_DROPPED");
      for (int p = 0; p < 7; p++) begin
        int low;
        int high;
        expect_counter(p, ADDR_RX_DROPPED, 0, "RX_DROPPED");
        board.alignment_bounds(p, low, high);
        expect_counter_range(p, ADDR_TX_ALIGN_ERRORS, low, high, "TX_ALIGN_ERRORS");
      end
      expect_counter_range(TOP_NODE, ADDR_XBAR_INVALID, startup, startup + 3, "XBAR_INVALID");
    endtask

    // calendar swap while a port is off, an arm with every port off, a write just ahead of ARM
    task test_changes();
      slice_plan first_plan;
      slice_plan second_plan;
      route_table old_routes;
      route_table new_routes;
      ring_command late;
      ring_command arm;

      bus.ring_period_ns = 2.0;
      reset_slice();
      first_plan = new();
      void'(first_plan.add_odu(6, 0, ODU2, 0, 3, 4, 7, 4));
      void'(first_plan.add_odu(6, 1, ODU1, 0, 2, 2, 7, 9));
      void'(first_plan.add_odu(7, 2, ODU3, 0, 10, 12, 6, 3));
      void'(first_plan.add_odu(7, 3, ODU0, 0, 1, 2, 6, 10));
      if (!first_plan.build() || !first_plan.check_routes(8'hc0)) begin
        return;
      end

      // the second setting keeps port 7's channels and re-lays port 6 with new channels
      second_plan = new();
      second_plan.cfg = first_plan.cfg.copy();
      for (int s = 0; s < CELL_SLOTS; s++) begin
        second_plan.cfg.rx_cal[6][s] = '0;
        second_plan.cfg.tx_cal[7][s] = '0;
        second_plan.cfg.map[s][7] = '0;
        second_plan.reserved_rx[7][s] = 1;
        if (second_plan.cfg.map[s][6][15]) begin
          second_plan.reserved_tx[6][s] = 1;
          second_plan.read_taken[7][s] = 1;
        end
      end
      void'(second_plan.add_odu(6, 5, ODU2, 0, 3, 4, 7, 14));
      void'(second_plan.add_odu(6, 6, ODUFLEX, 2, 2, 2, 7, 13));
      if (!second_plan.build() || !second_plan.check_routes(8'hc0)) begin
        return;
      end
      old_routes = route_table::derive(first_plan.cfg, 8'hc0);
      new_routes = route_table::derive(second_plan.cfg, 8'hc0);
      for (int c = 0; c < CHANNEL_IDS; c++) begin
        if (old_routes.source_port[6][c] != new_routes.source_port[6][c]) begin
          fail("bench: egress 6 routes differ between the settings");
        end
      end

      load_standby(first_plan.cfg);
      arm_and_swap();
      set_ports(8'hc0);
      periods(1.5);
      start_traffic(first_plan, 8'hc0);
      settle(8'hc0);

      // swap while port 6 is off; port 6 then runs the new calendars
      set_ports(8'h80);
      framers[6].running = 0;
      framers[6].clear_channels();
      load_standby(second_plan.cfg);
      arm_and_swap();
      for (int s = 0; s < CELL_SLOTS; s += 13) begin
        ring.push(make(KIND_READ, 6, ADDR_RX_CAL_ACTIVE + 16'(s), '0));
        ring.push(make(KIND_READ, 7, ADDR_TX_CAL_ACTIVE + 16'(s), '0));
      end
      ring.wait_idle();
      set_ports(8'hc0);
      periods(1.5);
      start_traffic(second_plan, 8'h40);
      settle(8'h40);
      periods(4);
      drain(6);
      check_port_counters(8'hc0);

      // an arm with every port off still swaps and clears ARMED
      set_ports(8'h00);
      periods(2);
      arm_and_swap();
      for (int s = 0; s < CELL_SLOTS; s += 13) begin
        ring.push(make(KIND_READ, 6, ADDR_RX_CAL_ACTIVE + 16'(s), '0));
        ring.push(make(KIND_READ, 7, ADDR_TX_CAL_ACTIVE + 16'(s), '0));
      end
      ring.wait_idle();

      // a standby write to partition 0 one ring cycle ahead of ARM takes part in the swap
      late = make(KIND_WRITE, 0, ADDR_RX_CAL_STANDBY + 16'd17, {25'd0, 1'b1, 6'd21});
      late.burst = 1;
      arm = make(KIND_WRITE, TOP_NODE, ADDR_ARM, 32'h1);
      arm.burst = 1;
      ring.push(late);
      ring.push(arm);
      ring.wait_done(late);
      ring.wait_done(arm);
      if (late.issued_cycle + 1 != arm.issued_cycle) begin
        fail("bench: the write did not go one ring cycle ahead of ARM");
      end
      wait_swap(1);
      check(0, ADDR_RX_CAL_ACTIVE + 16'd17);
      check(0, ADDR_RX_CAL_STANDBY + 16'd17);

      // every egress channel of every port, in two settings swapped with every port off
      run_block_setting(0);
      run_block_setting(1);
    endtask

    // Ingress port q sends channel k (k + 8 when odd) to egress port (q + k + 1) mod 8 as egress
    // channel 2k (2k + 1). Each channel has 23 ingress slots spread over the period and a block of
    // 23 consecutive egress slots, and the rates differ along each egress port. Cell boundaries
    // then fall on every byte of both word slots, often with the next cell one cycle later, so the
    // bytes that wait in the egress ring for the rest of their word are held for odd and even
    // numbers of cycles.
    function slice_plan block_plan(bit odd);
      slice_plan plan;
      real rates[8];
      plan = new();
      rates = '{3.1, 4.4, 5.0, 6.2, 3.8, 7.0, 4.0, 5.6};
      for (int q = 0; q < PORTS; q++) begin
        for (int k = 0; k < 8; k++) begin
          int source_slots[$];
          int egress_slots[$];
          real gbps;
          for (int i = 0; i < 23; i++) begin
            source_slots.push_back(10 * i + k);
            egress_slots.push_back(30 * k + i);
          end
          gbps = rates[(2 * k + q) % 8];
          void'(fixed_channel(plan, q, k + 8 * int'(odd), gbps, frame_length_for(gbps), source_slots,
                              (q + k + 1) % PORTS, 2 * k + int'(odd), egress_slots));
        end
      end
      return plan;
    endfunction

    // set every framer channel of the plan to a multiple of its rate
    task scale_rates(slice_plan plan, real factor);
      foreach (plan.channels[i]) begin
        channel_plan channel;
        channel = plan.channels[i];
        framers[channel.in_port].set_channel(channel.in_chan, factor * channel.gbps * bus.rx_period_ns[channel.in_port] / 256.0);
      end
    endtask

    // Offer every channel at four times its rate, well above what its slots carry, so that every
    // port's store stays full. Each entry that a read frees is then refilled while all the others
    // are in use, which steers the free-entry encoder to every position in turn.
    task overload_stores(slice_plan plan);
      int overflow_before[PORTS];
      int overflow_after;
      for (int p = 0; p < PORTS; p++) begin
        read_counter(p, ADDR_RX_OVERFLOW, overflow_before[p]);
        board.open_loss(p, $realtime, 1);
      end
      scale_rates(plan, 4.0);
      note("every channel offered at four times its rate");
      periods(4);
      scale_rates(plan, 1.0);
      note("every channel back at its rate");
      periods(2);
      for (int p = 0; p < PORTS; p++) begin
        board.close_loss(p, $realtime);
      end

      // a port whose FIFO never overflowed never had a full store
      for (int p = 0; p < PORTS; p++) begin
        read_counter(p, ADDR_RX_OVERFLOW, overflow_after);
        if (overflow_after == overflow_before[p]) begin
          fail($sformatf("bench: the store of port %0d never filled", p));
        end
      end
      note("RX_OVERFLOW rose on every port, so every store was full");
    endtask

    task run_block_setting(bit odd);
      slice_plan plan;
      plan = block_plan(odd);
      if (!plan.build() || !plan.check_routes(8'hff)) begin
        return;
      end
      load_standby(plan.cfg);
      arm_and_swap();
      set_ports(8'hff);
      periods(1.5);
      start_traffic(plan, 8'hff);
      settle(8'hff);
      periods(10);
      if (odd) begin
        overload_stores(plan);
      end
      drain(6);
      check_port_counters(8'hff);
      set_ports(8'h00);
      for (int p = 0; p < PORTS; p++) begin
        framers[p].clear_channels();
      end
      periods(2);
      if (odd) begin
        note("block setting with odd egress channels done");
      end else begin
        note("block setting with even egress channels done");
      end
    endtask

    // one run by name
    task run(string name);
      case (name)
        "workload": test_workload();
        "dr1_gates": test_dr1_gates();
        "dr2_port_off": test_dr2_port_off();
        "dr3_pair_parity": test_dr3_pair_parity();
        "dr4_map_swap": test_dr4_map_swap();
        "dr8_resize": test_dr8_resize();
        "dr9_ceiling": test_dr9_ceiling();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "rx_reset": test_rx_reset();
        "contention": test_contention();
        "changes": test_changes();
        default: fail($sformatf("unknown test %s", name));
      endcase
      ring.wait_idle();
    endtask
  endclass

endpackage
