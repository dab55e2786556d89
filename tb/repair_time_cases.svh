  // shared set-up
  localparam longint RT_PERIOD_PS = 66_667;
  localparam int     RT_FAB_NS = 10;

  task automatic rt_start(input logic [31:0] second);
    bring_up_clocks_only();
    anchor_reference(second);
    await_tracking("DSP time tracking the anchored reference");
    check_time_agrees("after the first PPS");
  endtask

  // NCO_FREQ 0 reads only the first sine word, so the sine table gets that word alone
  task automatic rt_centre_carrier(input int c);
    set_state(c, 1);
    for (int a = 0; a < 512; a++) write_reg(coef_addr(c, a), centre_coef[a]);
    write_reg(sine_addr(c, 0), centre_sine[0]);
    spot_check_table(c, 1);
    write_reg(carrier_reg(c, NCO_FREQ), 32'd0);
    write_reg(carrier_reg(c, STEP), centre_meta[5]);
    write_reg(carrier_reg(c, GAIN), 32'h4000);
    write_reg(carrier_reg(c, LOOP_KP), 32'd0);
    write_reg(carrier_reg(c, LOOP_KI), 32'd0);
    write_reg(carrier_reg(c, SAMPLE_PERIOD), 32'(RT_PERIOD_PS));
    write_reg(carrier_reg(c, STREAM_ID), TIME_STREAM + 32'(c));
    gain_of[c] = 32'h4000;
    on_from[c] = 0;
    on_to[c] = 0;
    set_state(c, 2);
  endtask

  function automatic void rt_queue(input int c, input int count, input longint rel_ps, input int samples, input int impulse);
    build_packet(header(count, 7 + samples), TIME_STREAM + 32'(c), OUI_WORD, 32'd0, rel_ps, samples, impulse, 32'd0);
    u_source.end_packet(2, 8'h00);
  endfunction

  // largest if_data magnitude in a span of the capture
  function automatic int rt_peak(input longint lo, input longint hi);
    int peak;
    int value;
    peak = 0;
    if (hi > captured) hi = captured;
    for (longint k = lo; k < hi; k++) begin
      value = seen_at(k);
      if (value < 0) value = -value;
      if (value > peak) peak = value;
    end
    return peak;
  endfunction

  task automatic rt_counter(input int c, input logic [15:0] addr, output int value);
    read_counter(carrier_reg(c, addr), value);
  endtask

  // a late skip, then a gap packet that is still ahead
  localparam int RT_SKIP_ROUNDS = 5;
  localparam int RT_B_IMPULSE = 8;
  localparam real RT_A_LEAD_NS = 150.0;

  task automatic repair_late_skip();
    int     a_samples [RT_SKIP_ROUNDS];
    int     b_samples [RT_SKIP_ROUNDS];
    real    b_ahead_ns [RT_SKIP_ROUNDS];
    int     count;
    int     skips_before;
    int     skips;
    int     accepted_before;
    int     accepted;
    int     done_before;
    int     peak;
    real    a_last_ns;
    real    b_last_ns;
    longint a_time;
    longint b_time;
    longint due;
    longint from_k;
    real    beat_end_ns;

    a_samples = '{300, 300, 300, 300, 600};
    b_samples = '{40, 120, 80, 60, 80};
    b_ahead_ns = '{1000.0, 2000.0, 4000.0, 3000.0, 6000.0};

    rt_start(32'd1000);
    load_centre();
    rt_centre_carrier(0);
    write_reg(LATE_GUARD, 32'd0);
    check_reg(carrier_reg(0, OFFSET), 32'hFFFF_FFFF, 32'd374_985, "OFFSET at its reset value");
    count = 0;

    for (int r = 0; r < RT_SKIP_ROUNDS; r++) begin
      rt_counter(0, LATE_SKIP, skips_before);
      rt_counter(0, ACCEPTED, accepted_before);
      wait_extra_sent(5.0);
      @(posedge clk_fab);
      #2;

      // A and B back to back, the source at one beat a cycle but for the buffer's claims during B
      beat_end_ns = $realtime + real'(3 + (a_samples[r] + 8) / 2) * RT_FAB_NS;
      a_time = now_rel() + longint'((beat_end_ns - $realtime + RT_A_LEAD_NS) * 1000.0);
      beat_end_ns += real'(3 + (b_samples[r] + 8) / 2) * RT_FAB_NS * 13.0 / 12.0;
      b_time = now_rel() + longint'((beat_end_ns - $realtime + b_ahead_ns[r]) * 1000.0);
      due = b_time + longint'(RT_B_IMPULSE) * RT_PERIOD_PS;
      from_k = captured;
      done_before = u_source.extra_packets_done;
      rt_queue(0, count, a_time, a_samples[r], -1);
      rt_queue(0, (count + 1) % 16, b_time, b_samples[r], RT_B_IMPULSE);
      count = (count + 2) % 16;
      wait (u_source.extra_packets_done > done_before);
      a_last_ns = $realtime;
      wait (u_source.extra_packets_done > done_before + 1);
      b_last_ns = $realtime;
      note($sformatf("late skip round %0d: A of %0d samples presented %0.0f ns after its last beat, B of %0d samples %0.2f us after its last beat",
                     r, a_samples[r], sim_ns(a_time) - a_last_ns, b_samples[r], (sim_ns(b_time) - b_last_ns) / 1000.0));
      // B played out, and a discard at the refill rate of the sample FIFO over too
      wait_until_rel(b_time + longint'(b_samples[r]) * RT_PERIOD_PS + 1_000_000);
      if ($realtime < a_last_ns + real'(a_samples[r]) * 40.0) #(a_last_ns + real'(a_samples[r]) * 40.0 - $realtime);
      rt_counter(0, LATE_SKIP, skips);
      rt_counter(0, ACCEPTED, accepted);
      peak = rt_peak(from_k, captured);
      note($sformatf("late skip round %0d: LATE_SKIP rose by %0d, ACCEPTED by %0d, largest output %0d", r, skips - skips_before,
                     accepted - accepted_before, peak));
      if (accepted - accepted_before != 2)
        fail($sformatf("late skip round %0d: ACCEPTED rose by %0d for packets A and B, expected 2", r, accepted - accepted_before));
      if (peak < 64)
        fail($sformatf("late skip round %0d: B (%0d samples, %0.2f us ahead of its last beat) never played after A (%0d samples) was skipped as late, and LATE_SKIP rose by %0d; expected B to start at its presentation time and LATE_SKIP to rise by 1 for A alone",
                       r, b_samples[r], (sim_ns(b_time) - b_last_ns) / 1000.0, a_samples[r], skips - skips_before));
      if (skips - skips_before != 1)
        fail($sformatf("late skip round %0d: LATE_SKIP rose by %0d, expected 1 (A late, B ahead)", r, skips - skips_before));
      check_centre(0, from_k, captured, due, $sformatf("late skip round %0d, B after A of %0d samples", r, a_samples[r]), 1'b1);
    end
    check_no_drops(0, "late skip rounds");
  endtask

  // clk_dsp stops in mid-packet with the next descriptor ahead at the restart
  localparam int     RT_STREAM_PACKETS = 10;
  localparam longint RT_STREAM_LEAD_PS = 25_000_000;
  localparam longint RT_CARRIER1_SHIFT_PS = 8_390_000;

  function automatic longint rt_packet_time(input longint start, input int samples, input int k);
    return start + longint'(k) * longint'(samples) * RT_PERIOD_PS;
  endfunction

  task automatic rt_stream_sender(input longint start [2], input int samples [2], input int impulse [2]);
    int     next [2];
    int     c;
    longint at [2];
    next = '{0, 0};
    while (next[0] < RT_STREAM_PACKETS || next[1] < RT_STREAM_PACKETS) begin
      for (int d = 0; d < 2; d++)
        at[d] = (next[d] < RT_STREAM_PACKETS) ? rt_packet_time(start[d], samples[d], next[d]) : FOREVER;
      c = (at[0] <= at[1]) ? 0 : 1;
      wait_until_rel(at[c] - RT_STREAM_LEAD_PS);
      rt_queue(c, next[c] % 16, at[c], samples[c], impulse[c]);
      next[c]++;
    end
  endtask

  task automatic repair_stop_restart();
    longint start [2];
    int     samples [2];
    int     impulse [2];
    int     stop_packet [2];
    real    ahead_us [2];
    real    stop_us [2];
    longint restart;
    longint stopped;
    longint descriptor;
    longint due [2];
    real    next_ahead [2];
    int     expected_skips [2];
    int     skips_before [2];
    int     skips;
    int     peak;
    longint lo;
    longint hi;
    string  what;

    samples = '{300, 240};
    impulse = '{15, 120};
    stop_packet = '{2, 6};
    ahead_us = '{1.41, 3.8};
    stop_us = '{7.0, 40.0};

    rt_start(32'd1000);
    load_centre();
    for (int c = 0; c < 2; c++) rt_centre_carrier(c);
    start[0] = now_rel() + 40_000_000;
    start[1] = start[0] + RT_CARRIER1_SHIFT_PS;

    fork
      rt_stream_sender(start, samples, impulse);
      begin
        // both streams on time before the stops
        wait_until_rel(rt_packet_time(start[0], samples[0], 1) + 3_000_000);
        for (int c = 0; c < 2; c++) begin
          due[c] = rt_packet_time(start[c], samples[c], 1 - c) + longint'(impulse[c]) * RT_PERIOD_PS;
          check_centre(c, capture_at(sim_ns(due[c]) - 1500.0), capture_at(sim_ns(due[c]) + 1500.0), due[c],
                       $sformatf("stop restart, carrier %0d before the stops", c), 1'b1);
        end

        for (int s = 0; s < 2; s++) begin
          restart = rt_packet_time(start[0], samples[0], stop_packet[s]) - longint'(ahead_us[s] * 1.0e6);
          stopped = restart - longint'(stop_us[s] * 1.0e6);
          for (int c = 0; c < 2; c++) begin
            expected_skips[c] = 0;
            due[c] = -1;
            for (int k = 0; k < RT_STREAM_PACKETS; k++) begin
              descriptor = rt_packet_time(start[c], samples[c], k);
              if ((descriptor > stopped - 1_000_000 && descriptor < stopped + 1_000_000) ||
                  (descriptor > restart - 1_000_000 && descriptor < restart + 1_000_000))
                fail($sformatf("bench timing: a descriptor of carrier %0d lies within 1 us of the stop or the restart", c));
              if (descriptor > stopped && descriptor < restart) expected_skips[c]++;
              if (descriptor > restart && due[c] < 0) begin
                due[c] = descriptor + longint'(impulse[c]) * RT_PERIOD_PS;
                next_ahead[c] = real'(descriptor - restart) / 1.0e6;
              end
            end
            read_counter(carrier_reg(c, LATE_SKIP), skips_before[c]);
          end

          wait_until_rel(stopped);
          @(negedge clk_dsp);
          dsp_on = 1'b0;
          wait_until_rel(restart);
          dsp_on = 1'b1;
          what = $sformatf("clk_dsp stop of %0.1f us", stop_us[s]);
          note($sformatf("%s: at the restart the next descriptors are %0.2f us (carrier 0) and %0.2f us (carrier 1) ahead, %0d and %0d became late",
                         what, next_ahead[0], next_ahead[1], expected_skips[0], expected_skips[1]));

          wait_until_rel((due[0] > due[1] ? due[0] : due[1]) + 3_000_000);
          await_bridge(LATE_SKIP, 3.0, what);
          for (int c = 0; c < 2; c++) begin
            read_counter(carrier_reg(c, LATE_SKIP), skips);
            lo = capture_at(sim_ns(due[c]) - 1500.0);
            hi = capture_at(sim_ns(due[c]) + 1500.0);
            peak = rt_peak(lo, hi);
            note($sformatf("%s, carrier %0d: LATE_SKIP rose by %0d, largest output %0d around the restart's impulse", what, c,
                           skips - skips_before[c], peak));
            if (peak < 64)
              fail($sformatf("%s, carrier %0d: no output from the descriptor %0.2f us ahead at the restart, LATE_SKIP rose by %0d; expected the carrier to restart at that descriptor's presentation time with LATE_SKIP up by %0d",
                             what, c, next_ahead[c], skips - skips_before[c], expected_skips[c]));
            if (skips - skips_before[c] != expected_skips[c])
              fail($sformatf("%s, carrier %0d: LATE_SKIP rose by %0d, expected %0d (only the descriptors that became late during the stop)",
                             what, c, skips - skips_before[c], expected_skips[c]));
            check_centre(c, lo, hi, due[c], $sformatf("%s, carrier %0d restart", what, c), 1'b1);
          end
        end
      end
    join
    check_no_drops(0, "stop restart");
    check_no_drops(1, "stop restart");
  endtask

  // short clk_dsp stops that hide two changes of the reference tick toggle
  localparam int  RT_LOST_STOPS = 24;
  localparam real RT_LOST_SHIFT_NS = 8.333 / 24.0;

  task automatic repair_lost_tick();
    logic [31:0] status;
    int          first;
    int          count;
    int          misses;
    real         edge_ns;
    real         stopped_ns;
    real         length_ns;
    string       what;

    rt_start(32'd1000);
    wait_us(20.0);
    misses = 0;
    for (int i = 0; i < RT_LOST_STOPS; i++) begin
      poll_reg(DSP_STATUS, 32'h7, 32'h1, 10.0, "DSP time tracking, not in holdover, before a short clk_dsp stop");
      write_reg(DSP_STATUS, STICKY);
      read_step_count(first);

      // clk_ref moved a 24th of a clk_dsp period against clk_dsp for each stop
      lag_ref_clock(RT_LOST_SHIFT_NS);
      ref_zero_ns += RT_LOST_SHIFT_NS;

      // the stop starts at the last falling clk_dsp edge before a clk_ref rising edge
      length_ns = 105.0 + 25.0 * real'(i % 6) / 5.0;
      @(posedge clk_ref);
      edge_ns = $realtime + ref_period_ns;
      #(ref_period_ns - dsp_period_ns);
      @(negedge clk_dsp);
      stopped_ns = $realtime;
      dsp_on = 1'b0;
      #(length_ns);
      dsp_on = 1'b1;
      what = $sformatf("clk_dsp stop %0d of %0.1f ns from %0.2f ns before a clk_ref edge", i, length_ns, edge_ns - stopped_ns);

      wait_us(3.0);
      await_bridge(DSP_STATUS, 3.0, what);
      poll_reg(DSP_STATUS, 32'h1, 32'h1, 6.0, what);
      read_reg(DSP_STATUS, status);
      read_step_count(count);
      note($sformatf("%s: DSP_STATUS 0x%0h, STEP_COUNT %0d to %0d", what, status, first, count));
      if (count != first + 1 || !(status & STEPPED) || (status & (SLEWING | SLEWED | REF_PAUSE))) begin
        misses++;
        fail($sformatf("%s: DSP_STATUS 0x%0h and STEP_COUNT %0d to %0d, expected the time stepped once (STEP_COUNT +1, stepped set) with no slew and no clk_ref pause recorded",
                       what, status, first, count));

        // a seconds load and a PPS step the time back to the reference for the next stop
        anchor_reference(32'd1001 + 32'(i));
        await_tracking("DSP time after a seconds load");
      end else begin
        check_time_agrees(what);
      end
    end
    note($sformatf("%0d of %0d short clk_dsp stops not stepped", misses, RT_LOST_STOPS));
  endtask

  // the packet after a SAMPLE_PERIOD write, judged with the new period
  localparam int     RT_SHORT_SAMPLES = 12;
  localparam int     RT_WAITING_PACKETS = 10;
  localparam longint RT_WAITING_SPACING_PS = 10_000_000;

  task automatic repair_period_write();
    logic [31:0] periods [2];
    logic [31:0] period;
    longint      last_time;
    longint      test_time;
    int          accepted;
    int          queue_drops;
    int          fill_before;
    int          fill;
    logic        contiguous;
    string       what;

    periods = '{32'd56_000, 32'd80_000};
    rt_start(32'd1000);
    for (int r = 0; r < 4; r++) begin
      period = periods[r / 2];
      contiguous = (r % 2 == 0);
      what = $sformatf("period write round %0d (66,667 to %0d ps, next packet %s)", r, period,
                       string'(contiguous ? "contiguous under the new period" : "12 x 66,667 ps on, a gap under the new period"));

      // ten gap packets, the first a second ahead, fill the branch, the handoff and the queue
      set_state(0, 0);
      write_reg(carrier_reg(0, SAMPLE_PERIOD), 32'(RT_PERIOD_PS));
      write_reg(carrier_reg(0, STREAM_ID), TIME_STREAM);
      set_state(0, 2);
      write_reg(carrier_reg(0, ACCEPTED), 32'd0);
      for (int cause = 0; cause < 7; cause++) write_reg(carrier_reg(0, DROP_BASE + 16'(4 * cause)), 32'd0);
      last_time = now_rel() + PS_PER_SECOND;
      for (int p = 0; p < RT_WAITING_PACKETS; p++) begin
        if (p > 0) last_time += RT_WAITING_SPACING_PS;
        rt_queue(0, p, last_time, RT_SHORT_SAMPLES, -1);
      end
      wait_extra_sent(10.0);
      wait_fab(20);
      check_reg(carrier_reg(0, ACCEPTED), 32'hFFFF, RT_WAITING_PACKETS, $sformatf("%s: ACCEPTED of the waiting packets", what));
      check_no_drops(0, $sformatf("%s, waiting packets", what));

      rt_counter(0, FILL, fill_before);
      write_reg(carrier_reg(0, SAMPLE_PERIOD), period);
      wait_us(2.0);
      test_time = last_time + longint'(RT_SHORT_SAMPLES) * (contiguous ? longint'(period) : RT_PERIOD_PS);
      rt_queue(0, RT_WAITING_PACKETS, test_time, RT_SHORT_SAMPLES, -1);
      wait_extra_sent(5.0);
      wait_fab(20);
      rt_counter(0, ACCEPTED, accepted);
      rt_counter(0, DROP_BASE + 16'(4 * QUEUE), queue_drops);
      rt_counter(0, FILL, fill);
      note($sformatf("%s: ACCEPTED %0d, DROP_QUEUE %0d, FILL %0d to %0d", what, accepted, queue_drops, fill_before, fill));
      if (contiguous && (accepted != RT_WAITING_PACKETS + 1 || queue_drops != 0))
        fail($sformatf("%s: the packet at the last time plus 12 x %0d ps was %s (ACCEPTED %0d, DROP_QUEUE %0d); it is contiguous under the new period and must be accepted without a descriptor",
                       what, period, string'(queue_drops != 0 ? "dropped as queue" : "not accepted"), accepted, queue_drops));
      if (!contiguous && (accepted != RT_WAITING_PACKETS || queue_drops != 1))
        fail($sformatf("%s: the packet at the last time plus 12 x 66,667 ps was %s (ACCEPTED %0d, DROP_QUEUE %0d); under the new period it is a gap packet and must be dropped as queue with the queue full",
                       what, string'(accepted > RT_WAITING_PACKETS ? "accepted" : "not dropped as queue"), accepted, queue_drops));
      if (fill - fill_before != (contiguous ? RT_SHORT_SAMPLES : 0))
        fail($sformatf("%s: FILL rose by %0d, expected %0d", what, fill - fill_before, contiguous ? RT_SHORT_SAMPLES : 0));
    end
  endtask

  // contiguous streams of different packet sizes on the two carriers
  localparam int RT_OTHER_SAMPLES = 20;

  task automatic rt_counts_open(input int c);
    set_state(c, 0);
    write_reg(carrier_reg(c, SAMPLE_PERIOD), 32'(RT_PERIOD_PS));
    write_reg(carrier_reg(c, STREAM_ID), TIME_STREAM + 32'(c));
    set_state(c, 2);
    write_reg(carrier_reg(c, ACCEPTED), 32'd0);
    for (int cause = 0; cause < 7; cause++) write_reg(carrier_reg(c, DROP_BASE + 16'(4 * cause)), 32'd0);
  endtask

  task automatic rt_counts_send(input int c, input int count, input longint rel_ps, input int samples);
    rt_queue(c, count, rel_ps, samples, -1);
    wait_extra_sent(5.0);
    wait_fab(20);
  endtask

  task automatic rt_counts_judge(input int c, input int accepted_expected, input int queue_expected, input string what);
    int accepted;
    int queue_drops;
    int drops [7];
    rt_counter(c, ACCEPTED, accepted);
    rt_counter(c, DROP_BASE + 16'(4 * QUEUE), queue_drops);
    note($sformatf("%s: carrier %0d ACCEPTED %0d, DROP_QUEUE %0d", what, c, accepted, queue_drops));
    if (accepted != accepted_expected || queue_drops != queue_expected)
      fail($sformatf("%s: carrier %0d ACCEPTED %0d and DROP_QUEUE %0d, expected %0d and %0d", what, c, accepted, queue_drops,
                     accepted_expected, queue_expected));
    drops = '{0, 0, 0, 0, 0, 0, 0};
    drops[QUEUE] = queue_drops;
    check_drops(c, drops, what);
  endtask

  task automatic repair_carrier_counts();
    longint last_time;
    int     other;
    string  what;

    rt_start(32'd1000);
    for (int c = 0; c < 2; c++) begin
      other = 1 - c;
      what = $sformatf("carrier counts, carrier %0d of %0d-sample packets after a carrier %0d packet of %0d samples", c,
                       RT_SHORT_SAMPLES, other, RT_OTHER_SAMPLES);
      rt_counts_open(c);
      rt_counts_open(other);

      // ten gap packets, the first a second ahead, fill the branch, the handoff and the queue
      last_time = now_rel() + PS_PER_SECOND;
      for (int p = 0; p < RT_WAITING_PACKETS; p++) begin
        if (p > 0) last_time += RT_WAITING_SPACING_PS;
        rt_queue(c, p, last_time, RT_SHORT_SAMPLES, -1);
      end
      wait_extra_sent(10.0);
      wait_fab(20);
      rt_counts_judge(c, RT_WAITING_PACKETS, 0, $sformatf("%s, waiting packets", what));

      rt_counts_send(other, 0, now_rel() + PS_PER_SECOND, RT_OTHER_SAMPLES);
      rt_counts_judge(other, 1, 0, $sformatf("%s, the other carrier's packet", what));

      // contiguous under the carrier's own count, so accepted without a descriptor
      last_time += longint'(RT_SHORT_SAMPLES) * RT_PERIOD_PS;
      rt_counts_send(c, RT_WAITING_PACKETS, last_time, RT_SHORT_SAMPLES);
      rt_counts_judge(c, RT_WAITING_PACKETS + 1, 0,
                      $sformatf("%s, packet at the last accepted time plus %0d periods (contiguous, to be accepted without a descriptor)",
                                what, RT_SHORT_SAMPLES));

      // contiguous only under the other carrier's count, so a gap packet with the queue full
      rt_counts_send(c, RT_WAITING_PACKETS + 1, last_time + longint'(RT_OTHER_SAMPLES) * RT_PERIOD_PS, RT_SHORT_SAMPLES);
      rt_counts_judge(c, RT_WAITING_PACKETS + 1, 1,
                      $sformatf("%s, packet at the last accepted time plus %0d periods (a gap, to be dropped as queue)",
                                what, RT_OTHER_SAMPLES));
      rt_counts_judge(other, 1, 0, $sformatf("%s, the other carrier at the end", what));
    end
  endtask
