// Connection plans for the testbench

package oduxc_config_pkg;

  import oduxc_pkg::*;
  import oduxc_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  // one ingress channel and where it goes
  class channel_plan;
    int in_port;
    int in_chan;
    real gbps;
    int slots;
    int frame_length;
    int out_port[$];
    int out_chan[$];
    int fixed_slots[$];
    int given_slots[$];
  endclass

  // a set of channels that becomes one slice configuration
  class slice_plan;
    channel_plan channels[$];
    slice_config cfg;
    bit reserved_rx[PORTS][CELL_SLOTS];
    bit reserved_tx[PORTS][CELL_SLOTS];
    bit read_taken[PORTS][CELL_SLOTS];
    int demand[PORTS][PORTS];
    int order[PORTS][PORTS];
    bit usable[PORTS];
    bit visited[PORTS];
    int owner[PORTS];

    // Loops over ports stay rolled: unrolled, they make the C++ build take minutes
    function new();
      cfg = new();
      for (int p = 0; p < PORTS; p++) begin
        /*verilator unroll_disable*/
        for (int s = 0; s < CELL_SLOTS; s++) begin
          reserved_rx[p][s] = 0;
          reserved_tx[p][s] = 0;
          read_taken[p][s] = 0;
        end
      end
    endfunction

    function channel_plan add(int in_port, int in_chan, real gbps, int slots, int frame_length, int out_port, int out_chan);
      channel_plan channel;
      channel = new();
      channel.in_port = in_port;
      channel.in_chan = in_chan;
      channel.gbps = gbps;
      channel.slots = slots;
      channel.frame_length = frame_length;
      if (out_port >= 0) begin
        channel.out_port.push_back(out_port);
        channel.out_chan.push_back(out_chan);
      end
      channels.push_back(channel);
      return channel;
    endfunction

    // an ODU of a standard size with the slots that the provisioning rule asks for
    function channel_plan add_odu(int in_port, int in_chan, odu_kind kind, int flex_units, int extra_slots,
                                  int frame_length, int out_port, int out_chan);
      real gbps;
      gbps = odu_gbps(kind, flex_units);
      return add(in_port, in_chan, gbps, slots_needed(gbps) + extra_slots, frame_length, out_port, out_chan);
    endfunction

    // an entry that a test places by hand
    function void fixed_read(int egress_port, int slot, int source_port, int source_slot, int out_chan, int spare);
      cfg.map[slot][egress_port] = map_entry(source_port, source_slot, spare);
      cfg.tx_cal[egress_port][slot] = {1'b1, 6'(out_chan)};
      reserved_tx[egress_port][slot] = 1;
      read_taken[source_port][slot] = 1;
    endfunction

    function channel_plan find(int in_port, int in_chan);
      foreach (channels[i]) begin
        if (channels[i].in_port == in_port && channels[i].in_chan == in_chan) begin
          return channels[i];
        end
      end
      return null;
    endfunction

    // Spread each port's channels evenly over the free ingress slots
    function void place_ingress();
      for (int q = 0; q < PORTS; q++) begin
        int free_slots[$];
        channel_plan spread[$];
        int wanted[$];
        int given[$];
        int total;
        channel_plan channel;
        /*verilator unroll_disable*/
        foreach (channels[i]) begin
          if (channels[i].in_port != q) begin
            continue;
          end
          channel = channels[i];
          channel.given_slots.delete();
          foreach (channels[i].fixed_slots[k]) begin
            int s;
            s = channels[i].fixed_slots[k];
            cfg.rx_cal[q][s] = {1'b1, 6'(channels[i].in_chan)};
            reserved_rx[q][s] = 1;
          end
        end
        for (int s = 0; s < CELL_SLOTS; s++) begin
          if (!reserved_rx[q][s] && !cfg.rx_cal[q][s][6]) begin
            free_slots.push_back(s);
          end
        end
        total = 0;
        foreach (channels[i]) begin
          if (channels[i].in_port == q && channels[i].fixed_slots.size() == 0) begin
            spread.push_back(channels[i]);
            wanted.push_back(channels[i].slots);
            given.push_back(0);
            total += channels[i].slots;
          end
        end
        if (total > free_slots.size()) begin
          fail($sformatf("bench: port %0d asks for %0d slots, %0d are free", q, total, free_slots.size()));
          continue;
        end

        // weighted round robin, with the unused slots as one more share
        wanted.push_back(free_slots.size() - total);
        given.push_back(0);
        foreach (free_slots[k]) begin
          int best;
          real best_lag;
          best = -1;
          best_lag = -1.0e9;
          foreach (wanted[i]) begin
            real lag;
            if (given[i] >= wanted[i]) begin
              continue;
            end
            lag = real'(wanted[i]) * real'(k + 1) / real'(free_slots.size()) - real'(given[i]);
            if (lag > best_lag) begin
              best_lag = lag;
              best = i;
            end
          end
          given[best]++;
          if (best < spread.size()) begin
            cfg.rx_cal[q][free_slots[k]] = {1'b1, 6'(spread[best].in_chan)};
          end
        end
      end

      // record each channel's slots in slot order
      foreach (channels[i]) begin
        channel_plan channel;
        channel = channels[i];
        for (int s = 0; s < CELL_SLOTS; s++) begin
          if (cfg.rx_cal[channel.in_port][s] == {1'b1, 6'(channel.in_chan)}) begin
            channel.given_slots.push_back(s);
          end
        end
      end
    endfunction

    // Kuhn's augmenting path on the per-slot read graph
    function bit augment(int e);
      for (int k = 0; k < PORTS; k++) begin
        int q;
        q = order[e][k];
        if (demand[e][q] == 0 || !usable[q] || visited[q]) begin
          continue;
        end
        visited[q] = 1;
        if (owner[q] < 0 || augment(owner[q])) begin
          owner[q] = e;
          return 1;
        end
      end
      return 0;
    endfunction

    // Give every egress read a slot so that no two reads of one bank pair meet in a slot
    function bit place_egress();
      int source_slot[PORTS][PORTS][$];
      int source_chan[PORTS][PORTS][$];
      int taken_slots[PORTS][PORTS][$];
      int left[PORTS];
      int total[PORTS];
      int available[PORTS];
      int free_left[PORTS];
      int index_of[PORTS][CHANNEL_IDS];
      bit covered[PORTS][PORTS][CELL_SLOTS];

      for (int e = 0; e < PORTS; e++) begin
        /*verilator unroll_disable*/
        for (int q = 0; q < PORTS; q++) begin
          /*verilator unroll_disable*/
          demand[e][q] = 0;
          for (int s = 0; s < CELL_SLOTS; s++) begin
            covered[e][q][s] = 0;
          end
        end
        for (int c = 0; c < CHANNEL_IDS; c++) begin
          /*verilator unroll_disable*/
          index_of[e][c] = -1;
        end
      end
      foreach (channels[i]) begin
        index_of[channels[i].in_port][channels[i].in_chan] = i;
      end

      // reads placed by hand
      for (int e = 0; e < PORTS; e++) begin
        /*verilator unroll_disable*/
        for (int t = 0; t < CELL_SLOTS; t++) begin
          if (reserved_tx[e][t] && cfg.map[t][e][15]) begin
            covered[e][int'(cfg.map[t][e][14:12])][int'(cfg.map[t][e][11:4])] = 1;
          end
        end
      end

      // reads that each egress port needs, sorted by source slot
      for (int q = 0; q < PORTS; q++) begin
        /*verilator unroll_disable*/
        for (int s = 0; s < CELL_SLOTS; s++) begin
          int i;
          if (!cfg.rx_cal[q][s][6]) begin
            continue;
          end
          i = index_of[q][int'(cfg.rx_cal[q][s][5:0])];
          if (i < 0) begin
            continue;
          end
          foreach (channels[i].out_port[k]) begin
            int e;
            e = channels[i].out_port[k];
            if (!covered[e][q][s]) begin
              demand[e][q]++;
              source_slot[e][q].push_back(s);
              source_chan[e][q].push_back(channels[i].out_chan[k]);
            end
          end
        end
      end

      // Spread each egress port's reads over its free slots: a port takes part in a slot while
      // it is behind its even share, or when its remaining reads need every remaining slot.
      for (int e = 0; e < PORTS; e++) begin
        /*verilator unroll_disable*/
        total[e] = 0;
        for (int q = 0; q < PORTS; q++) begin
          /*verilator unroll_disable*/
          total[e] += demand[e][q];
        end
        available[e] = 0;
        for (int t = 0; t < CELL_SLOTS; t++) begin
          if (!reserved_tx[e][t]) begin
            available[e]++;
          end
        end
      end

      // slot by slot, a maximum matching with the most urgent egress ports first
      for (int t = 0; t < CELL_SLOTS; t++) begin
        int egress_order[$];
        for (int q = 0; q < PORTS; q++) begin
          /*verilator unroll_disable*/
          usable[q] = !read_taken[q][t];
          owner[q] = -1;
        end
        for (int e = 0; e < PORTS; e++) begin
          /*verilator unroll_disable*/
          left[e] = 0;
          for (int q = 0; q < PORTS; q++) begin
            /*verilator unroll_disable*/
            left[e] += demand[e][q];
          end
          free_left[e] = 0;
          for (int u = t; u < CELL_SLOTS; u++) begin
            if (!reserved_tx[e][u]) begin
              free_left[e]++;
            end
          end
          if (left[e] > 0 && !reserved_tx[e][t]
              && (left[e] >= free_left[e] || (total[e] - left[e]) * available[e] < total[e] * (available[e] - free_left[e] + 1))) begin
            egress_order.push_back(e);
          end
          for (int k = 0; k < PORTS; k++) begin
            /*verilator unroll_disable*/
            order[e][k] = k;
          end
          for (int a = 0; a < PORTS; a++) begin
            /*verilator unroll_disable*/
            for (int b = a + 1; b < PORTS; b++) begin
              if (demand[e][order[e][b]] > demand[e][order[e][a]]) begin
                int swap_value;
                swap_value = order[e][a];
                order[e][a] = order[e][b];
                order[e][b] = swap_value;
              end
            end
          end
        end
        egress_order.sort() with (-(left[item] * 1000) / (free_left[item] + 1));
        foreach (egress_order[i]) begin
          for (int q = 0; q < PORTS; q++) begin
            /*verilator unroll_disable*/
            visited[q] = 0;
          end
          void'(augment(egress_order[i]));
        end
        for (int q = 0; q < PORTS; q++) begin
          /*verilator unroll_disable*/
          if (owner[q] >= 0) begin
            demand[owner[q]][q]--;
            taken_slots[owner[q]][q].push_back(t);
          end
        end
      end

      // pair the slots with the reads in order
      for (int e = 0; e < PORTS; e++) begin
        /*verilator unroll_disable*/
        for (int q = 0; q < PORTS; q++) begin
          /*verilator unroll_disable*/
          if (demand[e][q] != 0) begin
            fail($sformatf("bench: %0d reads of egress %0d from port %0d found no slot", demand[e][q], e, q));
            return 0;
          end
          foreach (taken_slots[e][q][k]) begin
            int t;
            t = taken_slots[e][q][k];
            cfg.map[t][e] = map_entry(q, source_slot[e][q][k], (e + t) & 15);
            cfg.tx_cal[e][t] = {1'b1, 6'(source_chan[e][q][k])};
          end
        end
      end
      return 1;
    endfunction

    function bit build();
      place_ingress();
      return place_egress();
    endfunction

    // the routes that the plan means, against those the model derives
    function bit check_routes(logic [7:0] on);
      route_table routes;
      bit good;
      int fed[PORTS][CHANNEL_IDS];
      routes = route_table::derive(cfg, on);
      good = 1;
      for (int e = 0; e < PORTS; e++) begin
        /*verilator unroll_disable*/
        for (int c = 0; c < CHANNEL_IDS; c++) begin
          /*verilator unroll_disable*/
          fed[e][c] = -1;
        end
      end
      foreach (channels[i]) begin
        foreach (channels[i].out_port[k]) begin
          int e;
          int c;
          e = channels[i].out_port[k];
          c = channels[i].out_chan[k];
          if (!on[e]) begin
            continue;
          end
          fed[e][c] = i;
          if (routes.source_port[e][c] != channels[i].in_port || routes.source_chan[e][c] != channels[i].in_chan) begin
            fail($sformatf("bench: plan sends port %0d channel %0d to egress %0d channel %0d, the model derives %0d/%0d",
                           channels[i].in_port, channels[i].in_chan, e, c, routes.source_port[e][c], routes.source_chan[e][c]));
            good = 0;
          end
        end
      end
      return good;
    endfunction
  endclass

endpackage
