// Register ring master

package oduxc_ring_pkg;

  import oduxc_pkg::*;
  import oduxc_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUEUES = NODES + 1;
  localparam int TAGS = 1024;

  // commands waiting for one node
  class command_queue;
    ring_command items[$];
  endclass

  class ring_master;
    virtual oduxc_bench_if bus;
    command_queue waiting[QUEUES];
    ring_command bursts[$];
    ring_command scheduled[longint];
    ring_command in_flight[int];
    int busy[QUEUES];
    bit lost_tag[TAGS];
    int next_tag;
    longint cycle;
    int gap;
    int next_queue;

    // settings that a run changes
    bit listening;
    bit paused;
    bit alone;
    int spacing;
    int bound;
    longint accesses;
    int worst_latency;

    function new(virtual oduxc_bench_if handle);
      bus = handle;
      next_tag = 0;
      cycle = 0;
      gap = 0;
      next_queue = 0;
      listening = 0;
      paused = 0;
      alone = 0;
      spacing = 1;
      bound = 48;
      accesses = 0;
      worst_latency = 0;
      for (int q = 0; q < QUEUES; q++) begin
        busy[q] = 0;
        waiting[q] = new();
      end
      for (int t = 0; t < TAGS; t++) begin
        lost_tag[t] = 0;
      end
    endfunction

    function int queue_of(int node);
      return node > TOP_NODE ? NODES : node;
    endfunction

    function int free_tag();
      for (int k = 0; k < TAGS; k++) begin
        int tag;
        tag = (next_tag + k) % TAGS;
        if (!in_flight.exists(tag) && !lost_tag[tag]) begin
          next_tag = (tag + 1) % TAGS;
          return tag;
        end
      end
      fail("bench: no free ring tag");
      return 0;
    endfunction

    // put one command on ring_in for the next ring cycle
    function logic [63:0] issue(ring_command command);
      command.tag = free_tag();
      if (!command.preset_outcome) begin
        registers.predict(command.kind, command.node, command.address, command.data,
                          command.outcome, command.check_data, command.expected, command.mask);
      end
      if (command.bound < 0) begin
        command.bound = command.outcome == EXPECT_PASS ? NODES : bound;
      end
      command.issued_cycle = cycle;
      in_flight[command.tag] = command;
      busy[queue_of(command.node)]++;
      return command.word();
    endfunction

    // finish one command against its expected outcome
    function void complete(ring_command command, logic [1:0] response, logic [31:0] data, int latency);
      command.response = response;
      command.response_data = data;
      command.latency = latency;
      accesses++;
      if (latency > worst_latency && command.outcome != EXPECT_PASS) begin
        worst_latency = latency;
      end
      case (command.outcome)
        EXPECT_DONE: begin
          if (response != KIND_DONE) begin
            fail($sformatf("ring %s answered %0d, expected done", command.name(), response));
          end
        end
        EXPECT_REFUSED: begin
          if (response != KIND_REFUSED) begin
            fail($sformatf("ring %s answered %0d, expected refused", command.name(), response));
          end
        end
        EXPECT_PASS: begin
          if (response != command.kind) begin
            fail($sformatf("ring %s to no node came back as kind %0d", command.name(), response));
          end
        end
        EXPECT_LOST: begin
          fail($sformatf("ring %s came back as kind %0d, expected no answer", command.name(), response));
        end
        default: ;
      endcase
      if (response == KIND_DONE && command.kind == KIND_READ && command.check_data
          && (data & command.mask) !== (command.expected & command.mask)) begin
        fail($sformatf("ring %s read 0x%08h, expected 0x%08h", command.name(), data, command.expected));
      end
      if (response == KIND_REFUSED && command.check_unchanged && data !== command.data) begin
        fail($sformatf("ring %s refused with data 0x%08h, sent 0x%08h", command.name(), data, command.data));
      end
      registers.commit(command.kind, command.node, command.address, command.data, response);
      command.done = 1;
    endfunction

    // one word at ring_out
    function void receive(logic [63:0] word);
      ring_command command;
      command_queue holder;
      int tag;
      int latency;
      tag = int'(word[57:48]);
      if (!in_flight.exists(tag)) begin
        if (lost_tag[tag]) begin
          fail($sformatf("ring answer 0x%016h for an access that was lost or timed out", word));
        end else begin
          fail($sformatf("unexpected ring word 0x%016h", word));
        end
        return;
      end
      command = in_flight[tag];
      latency = int'(cycle - command.issued_cycle) - 1;

      // every word passes all node registers, so an earlier word answers no command
      if (latency < NODES) begin
        fail($sformatf("unexpected ring word 0x%016h, only %0d ring cycles after %s with its tag", word, latency, command.name()));
        return;
      end
      in_flight.delete(tag);
      busy[queue_of(command.node)]--;
      if (latency > command.bound) begin
        fail($sformatf("ring %s took %0d ring cycles, bound %0d", command.name(), latency, command.bound));
      end

      // a word that no node takes passes every node register, one cycle each
      if (command.outcome == EXPECT_PASS && latency != NODES) begin
        fail($sformatf("ring %s passed the ring in %0d ring cycles, expected %0d", command.name(), latency, NODES));
      end

      // untaken commands come back whole; answers keep node, tag and address
      if (word[63:62] == KIND_READ || word[63:62] == KIND_WRITE) begin
        if (word !== command.word()) begin
          fail($sformatf("ring %s came back changed: 0x%016h", command.name(), word));
        end
      end else if (int'(word[61:58]) != command.node || word[47:32] !== command.address) begin
        fail($sformatf("ring %s answered with node %0d address 0x%04h", command.name(), word[61:58], word[47:32]));
      end
      if (word[63:62] == KIND_REFUSED && command.retry && command.outcome != EXPECT_REFUSED) begin
        command.retries++;
        if (command.retries > 400) begin
          fail($sformatf("ring %s refused %0d times", command.name(), command.retries));
          complete(command, word[63:62], word[31:0], latency);
        end else begin
          holder = waiting[queue_of(command.node)];
          holder.items.push_front(command);
        end
        return;
      end
      complete(command, word[63:62], word[31:0], latency);
    endfunction

    // one ring cycle: take ring_out, then choose the word for ring_in
    function void clock(bit out_valid, logic [63:0] out_data, output bit in_valid, output logic [63:0] in_data);
      int expired[$];
      int chosen;
      ring_command next;
      command_queue holder;
      cycle++;
      in_valid = 0;
      in_data = '0;
      if (out_valid && listening) begin
        receive(out_data);
      end

      // time out accesses past their bound, failing all but those that a reset dropped
      foreach (in_flight[tag]) begin
        if (cycle - in_flight[tag].issued_cycle - 1 > in_flight[tag].bound + 1) begin
          expired.push_back(tag);
        end
      end
      foreach (expired[i]) begin
        ring_command command;
        command = in_flight[expired[i]];
        if (command.outcome != EXPECT_LOST) begin
          fail($sformatf("ring %s has no answer after %0d ring cycles", command.name(), command.bound));
        end
        in_flight.delete(expired[i]);
        lost_tag[expired[i]] = 1;
        busy[queue_of(command.node)]--;
        command.done = 1;
        command.response = KIND_READ;
      end

      // a command placed at this exact cycle goes first
      if (scheduled.exists(cycle)) begin
        next = scheduled[cycle];
        scheduled.delete(cycle);
        in_data = issue(next);
        in_valid = 1;
        gap = spacing;
      end else if (!paused) begin

        // one command a cycle, with idle cycles between for the answers
        if (bursts.size() > 0) begin
          next = bursts.pop_front();
          in_data = issue(next);
          in_valid = 1;
          gap = spacing;
        end else if (gap > 0) begin
          gap--;
        end else if (!alone || in_flight.size() == 0) begin
          chosen = -1;
          for (int k = 0; k < QUEUES; k++) begin
            int q;
            q = (next_queue + k) % QUEUES;
            holder = waiting[q];
            if (holder.items.size() > 0 && busy[q] == 0) begin
              chosen = q;
              break;
            end
          end
          if (chosen >= 0) begin
            holder = waiting[chosen];
            next = holder.items.pop_front();
            in_data = issue(next);
            in_valid = 1;
            next_queue = (chosen + 1) % QUEUES;
            gap = spacing;
          end
        end
      end
    endfunction

    // queue a command; nodes work in parallel, one command each
    function void push(ring_command command);
      command_queue holder;
      if (command.burst) begin
        bursts.push_back(command);
      end else begin
        holder = waiting[queue_of(command.node)];
        holder.items.push_back(command);
      end
    endfunction

    // put a command on ring_in in one given ring cycle
    function void schedule(ring_command command, longint at_cycle);
      if (at_cycle <= cycle || scheduled.exists(at_cycle)) begin
        fail($sformatf("bench: ring cycle %0d is not free for %s", at_cycle, command.name()));
      end
      scheduled[at_cycle] = command;
    endfunction

    function bit idle();
      if (bursts.size() > 0 || scheduled.size() > 0 || in_flight.size() > 0) begin
        return 0;
      end
      for (int q = 0; q < QUEUES; q++) begin
        command_queue holder;
        holder = waiting[q];
        if (holder.items.size() > 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    task wait_idle();
      while (!idle()) begin
        @(posedge bus.ring_clk);
      end
    endtask

    task wait_done(ring_command command);
      while (!command.done) begin
        @(posedge bus.ring_clk);
      end
    endtask

    // A ring reset loses every access in flight; none of them may be answered later
    function void ring_reset();
      foreach (in_flight[tag]) begin
        lost_tag[tag] = 1;
        busy[queue_of(in_flight[tag].node)]--;
        in_flight[tag].done = 1;
        in_flight[tag].response = KIND_READ;
      end
      in_flight.delete();
      bursts.delete();
      scheduled.delete();
      gap = 0;
    endfunction
  endclass

  ring_master master;

endpackage
