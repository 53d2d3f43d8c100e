// Ingress framer of one port

module oduxc_framer #(
  parameter int PORT = 0
) (
  input  logic         rx_clk,
  output logic         rx_valid,
  output logic         rx_sof,
  output logic [5:0]   rx_chan,
  output logic [255:0] rx_data
);

  import oduxc_pkg::*;
  import oduxc_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint ONE_WORD = 64'd16777216;

  longint credit[CHANNEL_IDS];
  longint duty_credit;
  int bad_seq;
  int run_chan;
  int run_left;
  bit run_ended;

  initial begin
    rx_valid = 1'b0;
    rx_sof = 1'b0;
    rx_chan = '0;
    rx_data = '0;
    duty_credit = 0;
    bad_seq = 0;
    run_chan = 0;
    run_left = 0;
    run_ended = 0;
    for (int c = 0; c < CHANNEL_IDS; c++) begin
      credit[c] = 0;
    end
  end

  always @(posedge rx_clk) begin
    framer_control control;
    bit allowed;
    int pick;
    int owed;
    longint best;
    longint credit_cap;
    control = framers[PORT];
    rx_valid <= 1'b0;
    if (control != null && control.running) begin
      control.cycles++;

      // duty limit
      duty_credit += control.duty;
      allowed = 0;
      if (duty_credit >= ONE_WORD) begin
        allowed = 1;
        duty_credit -= ONE_WORD;
      end
      if (duty_credit > ONE_WORD) begin
        duty_credit = ONE_WORD;
      end

      // Channel credits, capped at two words, or at four runs when the framer offers words in
      // runs. The most owed channel goes next, or in random order any channel owed a run, each
      // with the same chance. A channel whose run has just ended waits a cycle, so that no run is
      // longer than its length.
      pick = -1;
      best = 0;
      owed = 0;
      credit_cap = control.run_words > 1 ? 4 * control.run_words * ONE_WORD : 2 * ONE_WORD;
      for (int c = 0; c < CHANNEL_IDS; c++) begin
        if (!control.active[c]) begin
          credit[c] = 0;
          continue;
        end
        credit[c] += control.rate[c];
        if (credit[c] > credit_cap) begin
          credit[c] = credit_cap;
        end
        if (credit[c] < control.run_words * ONE_WORD || (run_ended && c == run_chan)) begin
          continue;
        end
        owed++;
        if (control.random_order) begin
          if ($urandom_range(owed - 1) == 0) begin
            pick = c;
          end
        end else if (credit[c] > best) begin
          best = credit[c];
          pick = c;
        end
      end

      // end a run whose channel was cleared
      if (run_left > 0 && !control.active[run_chan]) begin
        run_left = 0;
      end

      // forced word, out-of-range channel, the rest of a run, or the most owed channel
      if (control.forced.size() > 0) begin
        pick = control.forced.pop_front();
        credit[pick] -= ONE_WORD;
        offer(pick);
      end else if (allowed && control.bad_words > 0) begin
        control.bad_words--;
        control.offered_bad++;
        control.offered++;
        rx_valid <= 1'b1;
        rx_sof <= 1'b1;
        rx_chan <= 6'(control.bad_channel);
        rx_data <= payload::word_data(PORT, control.bad_channel, bad_seq, 1);
        bad_seq++;
      end else if (allowed && run_left > 0) begin
        run_left--;
        run_ended = run_left == 0;
        credit[run_chan] -= ONE_WORD;
        offer(run_chan);
      end else if (allowed && pick >= 0) begin
        run_chan = pick;
        run_left = control.run_words - 1;
        run_ended = run_left == 0 && control.run_words > 1;
        credit[pick] -= ONE_WORD;
        offer(pick);
      end else begin
        run_ended = 0;
      end
    end
  end

  // next word of one channel
  task automatic offer(int chan);
    int seq;
    int frame_length;
    seq = board.sources[PORT][chan].offered();
    frame_length = board.sources[PORT][chan].frame_length;
    board.offer(PORT, chan, seq, $realtime);
    framers[PORT].offered++;
    rx_valid <= 1'b1;
    rx_sof <= (seq % frame_length) == 0;
    rx_chan <= 6'(chan);
    rx_data <= payload::word_data(PORT, chan, seq, frame_length);
  endtask

endmodule
