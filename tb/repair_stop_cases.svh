  // clock stops that rst_fab_n meets, with the clock back soon after the release or within the reset
  localparam int  RS_REF_RETURNS = 23;
  localparam int  RS_REF_IN_RESET = 12;
  localparam int  RS_DSP_RETURNS = 30;
  localparam real RS_REF_SHORTEST_NS = 500.0;
  localparam real RS_DSP_SHORTEST_NS = 350.0;

  // clk_ref gated just after its first rising edge at or after after_ns
  task automatic rs_ref_off(input real after_ns, output real stop_ns);
    @(posedge clk_ref);
    while ($realtime < after_ns) @(posedge clk_ref);
    #1;
    ref_on = 1'b0;
    stop_ns = ref_rise_ns;
  endtask

  // A stopped clock rises at whichever generator slot finds it enabled, so the enable goes high after the
  // slot half a period before return_ns and the clock comes back on its old grid.
  task automatic rs_ref_on(input real return_ns);
    real enable_ns;

    enable_ns = return_ns - ref_period_ns / 4.0;
    if (enable_ns > $realtime) #(enable_ns - $realtime);
    ref_on = 1'b1;
    @(posedge clk_ref);
    if (distance($realtime, return_ns) > 0.01)
      fail($sformatf("bench timing: clk_ref back at %0.3f ns, not on its grid at %0.3f ns", $realtime, return_ns));
  endtask

  task automatic rs_ref_pending(input int trial);
    anchor_reference(32'd8500 + 32'(10 * trial));
    write_reg(REF_SEC_LOAD, 32'd9500 + 32'(trial));
    check_reg(REF_STATUS, 32'h7, 32'h3, $sformatf("REF_STATUS before trial %0d (valid, load pending)", trial));
  endtask

  // REF_STATUS retried while refused, then STATUS, then the reference valid again from the next PPS
  task automatic rs_ref_judge(input string what);
    logic [31:0] ref_status;
    logic [31:0] status;
    int          refused;

    wait_us(1.0);
    rf_far_access(RF_FAR_REF, 1'b0, REF_STATUS, 32'd0, $sformatf("%s: REF_STATUS read after the return", what), ref_status,
                  refused);
    read_reg(STATUS, status);
    note($sformatf("%s: REF_STATUS 0x%0h after %0d refused reads, STATUS 0x%02h", what, ref_status, refused, status));
    if (ref_status[2:0] !== 3'b100 || status[5] !== 1'b0)
      fail($sformatf("%s: REF_STATUS 0x%0h and STATUS.ref_time_valid %0b after the return, expected the pending load cancelled (0x4) and the reference invalid until the next PPS",
                     what, ref_status, status[5]));

    pps_pulse();
    wait_us(0.3);
    check_reg(REF_STATUS, 32'h3, 32'h1, $sformatf("%s: REF_STATUS at the first PPS after the return", what));
  endtask

  // rst_fab_n asserted 20 to 199 ns after the last clk_ref edge for 188 to 485 ns, and clk_ref back on its grid
  // 15.5 to 290.5 ns after the release
  task automatic repair_ref_stop_return();
    real   offset_ns;
    real   back_ns;
    real   length_ns;
    real   reset_ns;
    real   stop_ns;
    real   release_ns;
    string what;

    bring_up_clocks_only();
    for (int trial = 0; trial < RS_REF_RETURNS; trial++) begin
      offset_ns = 20.2 + 19.0 * real'((7 * trial + 1) % 10) + 1.3 * real'(trial % 7);
      back_ns = 15.5 + 12.5 * real'(trial);
      length_ns = ref_period_ns * $ceil((offset_ns + back_ns + 100.0 * real'(1 + trial % 4)) / ref_period_ns);
      if (length_ns < RS_REF_SHORTEST_NS) length_ns = RS_REF_SHORTEST_NS;
      reset_ns = length_ns - offset_ns - back_ns;
      rs_ref_pending(trial);

      rs_ref_off($realtime, stop_ns);
      #(stop_ns + offset_ns - $realtime);
      rst_fab_n = 1'b0;
      #(reset_ns);
      rst_fab_n = 1'b1;
      release_ns = $realtime;
      rs_ref_on(stop_ns + length_ns);
      what = $sformatf("clk_ref stopped for %0.1f us, rst_fab_n low %0.1f ns from %0.1f ns after its last rising edge, clk_ref back %0.1f ns after the release (trial %0d)",
                       length_ns / 1000.0, reset_ns, offset_ns, $realtime - release_ns, trial);
      rs_ref_judge(what);
    end
  endtask

  // rst_fab_n first, clk_ref stopped 50.7 to 149.7 ns later for 0.5 to 2 us, and rst_fab_n released 300.4 to
  // 597.4 ns after the return
  task automatic repair_ref_stop_in_reset();
    real   delay_ns;
    real   length_ns;
    real   hold_ns;
    real   asserted_ns;
    real   stop_ns;
    string what;

    bring_up_clocks_only();
    for (int trial = 0; trial < RS_REF_IN_RESET; trial++) begin
      delay_ns = 50.7 + 9.0 * real'(trial);
      length_ns = ref_period_ns * real'(5 + (7 * trial) % 16);
      hold_ns = 300.4 + 27.0 * real'((5 * trial) % 12);
      rs_ref_pending(trial);

      @(posedge clk_ref);
      stop_ns = $realtime + 2.0 * ref_period_ns;
      #(stop_ns - delay_ns - $realtime);
      asserted_ns = $realtime;
      rst_fab_n = 1'b0;
      rs_ref_off(stop_ns - 1.0, stop_ns);
      rs_ref_on(stop_ns + length_ns);
      #(hold_ns);
      rst_fab_n = 1'b1;
      what = $sformatf("rst_fab_n low %0.1f ns, clk_ref stopped %0.1f ns after it for %0.1f us, the release %0.1f ns after the return (trial %0d)",
                       $realtime - asserted_ns, stop_ns - asserted_ns, length_ns / 1000.0, hold_ns, trial);
      rs_ref_judge(what);
    end
  endtask

  // rst_fab_n from 20 to 120 ns after the last clk_dsp edge for 100 to 500 ns, clk_dsp back 10 to 200 ns after
  // the release, each stop at its own phase against clk_ref
  task automatic repair_dsp_stop_return();
    real phase_ns;
    real offset_ns;
    real reset_ns;
    real back_ns;

    bring_up_clocks_only();
    for (int trial = 0; trial < RS_DSP_RETURNS; trial++) begin
      phase_ns = 3.1 + 3.3 * real'(trial);
      offset_ns = 20.0 + 100.0 * real'((11 * trial) % 30) / 29.0;
      reset_ns = 100.0 + 400.0 * real'((7 * trial) % 30) / 29.0;
      back_ns = 10.0 + 190.0 * real'((13 * trial) % 30) / 29.0;
      if (offset_ns + reset_ns + back_ns < RS_DSP_SHORTEST_NS) reset_ns = RS_DSP_SHORTEST_NS - offset_ns - back_ns;
      note($sformatf("trial %0d: clk_dsp stopped %0.1f ns after a clk_ref edge for %0.1f ns, back %0.1f ns after the rst_fab_n release",
                     trial, phase_ns, offset_ns + reset_ns + back_ns, back_ns));
      rf_dsp_stop_trial(trial, RF_RESET_IN_STOP, phase_ns, offset_ns, reset_ns, (offset_ns + reset_ns + back_ns) / 1000.0);
    end
  endtask
