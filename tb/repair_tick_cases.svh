  // clk_dsp stops that begin and end within one rst_fab_n, which the clock monitor does not report
  localparam int RESET_STOPS = 32;

  // sixteen lengths over 0.2 to 0.8 us, then eight each over 0.31 to 0.36 us and 0.72 to 0.76 us
  function automatic real reset_stop_length(input int i);
    if (i < 16) return 200.0 + 40.0 * real'(i);
    if (i < 24) return 312.0 + 46.0 * real'(i - 16) / 7.0;
    return 722.0 + 36.0 * real'(i - 24) / 7.0;
  endfunction

  // the stop planned 5 to 90 ns before a clk_ref edge, spread by steps of the golden ratio
  function automatic real reset_stop_lead(input int i);
    real step;
    step = real'(i) * 0.618034;
    return 5.0 + 85.0 * (step - $floor(step));
  endfunction

  task automatic repair_lost_tick_reset();
    logic [31:0] status;
    int          first;
    int          count;
    int          misses;
    int          edges;
    real         edge_ns;
    real         reset_lead_ns;
    real         release_ns;
    real         reset_ns;
    real         last_rise;
    real         stop_ns;
    real         restart_ns;
    string       what;
    string       missed;

    rt_start(32'd1000);
    wait_us(20.0);
    misses = 0;
    missed = "";
    for (int i = 0; i < RESET_STOPS; i++) begin
      poll_reg(DSP_STATUS, 32'h7, 32'h1, 10.0, "DSP time tracking, not in holdover, before a clk_dsp stop within rst_fab_n");
      write_reg(DSP_STATUS, STICKY);
      read_step_count(first);
      reset_lead_ns = 30.0 + 36.0 * real'(i % 4);
      release_ns = 60.0 + 80.0 * real'((i / 4) % 4);

      // rst_fab_n, then the stop, timed against the clk_ref edge three periods on
      @(posedge clk_ref);
      edge_ns = $realtime + 3.0 * ref_period_ns;
      #(edge_ns - reset_stop_lead(i) - reset_lead_ns - $realtime);
      rst_fab_n = 1'b0;
      reset_ns = $realtime;
      #(reset_lead_ns);
      dsp_on = 1'b0;
      last_rise = last_rise_ns;
      stop_ns = last_rise + dsp_period_ns;

      // the clock restarts at the half-period slot nearest the planned length
      #(stop_ns + reset_stop_length(i) - dsp_period_ns / 4.0 - $realtime);
      dsp_on = 1'b1;
      @(posedge clk_dsp);
      restart_ns = $realtime;
      #(release_ns);
      rst_fab_n = 1'b1;

      edges = int'($floor((restart_ns - edge_ns) / ref_period_ns)) + 1;
      what = $sformatf("clk_dsp stop %0d of %0.1f ns across %0d clk_ref edges (last clk_dsp edge %0.1f ns before the first), rst_fab_n low from %0.1f ns before the stop to %0.0f ns after the restart",
                       i, restart_ns - stop_ns, edges, edge_ns - last_rise, stop_ns - reset_ns, release_ns);

      wait_us(2.0);
      await_bridge(DSP_STATUS, 3.0, what);
      poll_reg(DSP_STATUS, 32'h1, 32'h1, 6.0, what);
      read_reg(DSP_STATUS, status);
      read_step_count(count);
      note($sformatf("%s: DSP_STATUS 0x%0h, STEP_COUNT %0d to %0d", what, status, first, count));
      if (count != first + 1 || !(status & STEPPED) || (status & (SLEWING | SLEWED | REF_PAUSE))) begin
        misses++;
        missed = {missed, $sformatf(" %0d (%0.1f ns, %0d edges, 0x%0h, %0d to %0d)", i, restart_ns - stop_ns, edges, status, first,
                                    count)};

        // a seconds load and a PPS step the time back to the reference for the next stop
        anchor_reference(32'd1001 + 32'(i));
        await_tracking("DSP time after a seconds load");
      end else begin
        check_time_agrees(what);
      end
    end

    // the sweep runs to its end, so that its one failure lists every stop that missed
    note($sformatf("%0d of %0d clk_dsp stops within rst_fab_n missed the expected step", misses, RESET_STOPS));
    if (misses > 0)
      fail($sformatf("%0d of %0d clk_dsp stops within rst_fab_n left DSP_STATUS and STEP_COUNT other than expected (time invalidated and stepped once, STEP_COUNT +1, stepped set, no slew, no clk_ref pause recorded); stop (length, clk_ref edges, DSP_STATUS, STEP_COUNT):%s",
                     misses, RESET_STOPS, missed));
  endtask
