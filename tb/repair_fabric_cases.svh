  // edge counts of the bench clocks
  longint rf_fab_edges = 0;
  longint rf_ref_edges = 0;
  longint rf_dsp_edges = 0;

  always @(posedge clk_fab) rf_fab_edges++;
  always @(posedge clk_ref) rf_ref_edges++;
  always @(posedge clk_dsp) rf_dsp_edges++;

  // 1 ns after rising clk_fab edge number count
  task automatic rf_after_fab_edge(input longint count);
    wait (rf_fab_edges >= count);
    #1;
  endtask

  // transfers met by rst_fab_n
  localparam int RF_LOW_EDGES = 3;
  localparam logic [31:0] RF_LATE_GUARD_RESET = 32'd1_000_000;
  localparam logic [31:0] RF_GUARD_WORD = 32'h0000_1005;

  // one word transfer to LATE_GUARD with its address phase at edge at, counted from the first edge after
  // rst_fab_n rises, so edges 0 and below find the pin low. Another slave's data phase ends at that edge, so the
  // bench's hready net is forced to 1 for the address phase only. In Verilator the force also reaches the block's
  // own ahb_hreadyout flop, so this case runs in the event simulator only.
  task automatic rf_reset_transfer(input logic write, input int at, input real release_ns, output logic error,
                                   output logic [31:0] rdata, output int waits, output logic resp_seen,
                                   output logic error_first);
    longint first;

    @(posedge clk_fab);
    #(release_ns);
    rst_fab_n = 1'b0;

    // the first edge after the release
    first = rf_fab_edges + longint'(RF_LOW_EDGES) + 1;
    fork
      begin
        rf_after_fab_edge(first - 1);
        #(release_ns - 1.0);
        rst_fab_n = 1'b1;
      end
      begin
        rf_after_fab_edge(first + longint'(at) - 2);
        u_ahb.hsel = 1'b1;
        u_ahb.haddr = LATE_GUARD;
        u_ahb.htrans = 2'b10;
        u_ahb.hwrite = write;
        u_ahb.hsize = 3'b010;
        force ahb_hreadyout = 1'b1;
        rf_after_fab_edge(first + longint'(at) - 1);
        u_ahb.hsel = 1'b0;
        u_ahb.htrans = 2'b00;
        u_ahb.hwrite = 1'b0;
        u_ahb.haddr = 16'h0000;
        u_ahb.hwdata = write ? RF_GUARD_WORD : 32'd0;
        release ahb_hreadyout;

        // data phase, where only an ERROR's first cycle may carry ahb_hresp 1
        waits = 0;
        resp_seen = 1'b0;
        error_first = 1'b0;
        forever begin
          @(negedge clk_fab);
          if (ahb_hreadyout === 1'b1) break;
          if (error_first) resp_seen = 1'b1;
          error_first = ahb_hresp !== 1'b0;
          waits++;
          if (waits > 64) break;
        end
        error = ahb_hresp;
        rdata = ahb_hrdata;
        if (error_first && error !== 1'b1) resp_seen = 1'b1;
        @(posedge clk_fab);
        #1;
        u_ahb.hwdata = 32'd0;
      end
    join
  endtask

  task automatic repair_ahb_reset();
    logic        error;
    logic        resp_seen;
    logic        error_first;
    logic [31:0] rdata;
    logic [31:0] value;
    int          waits;
    real         release_ns;
    string       what;
    string       pattern;
    int          first_at;

    // +ahb_first_edge=N starts the sweep at edge N
    first_at = 2 - RF_LOW_EDGES;
    void'($value$plusargs("ahb_first_edge=%d", first_at));

    bring_up_clocks_only();
    check_reg(LATE_GUARD, 32'hFFFF_FFFF, RF_LATE_GUARD_RESET, "LATE_GUARD after reset");
    for (int write = 0; write < 2; write++) begin
      pattern = "";
      for (int at = first_at; at <= 5; at++) begin
        for (int phase = 0; phase < 2; phase++) begin
          release_ns = phase == 0 ? 3.0 : 7.0;
          rf_reset_transfer(write[0], at, release_ns, error, rdata, waits, resp_seen, error_first);
          what = $sformatf("%s of LATE_GUARD with its address phase at clk_fab edge %0d after rst_fab_n rises (pin moved %0.0f ns after an edge)",
                           write ? "write" : "read", at, release_ns);
          if (waits > 64) fail($sformatf("%s: ahb_hreadyout still 0 after 64 wait states", what));
          if (resp_seen) fail($sformatf("%s: ahb_hresp 1 during the wait states other than an ERROR's first cycle", what));

          // before the last edge of the reset an ERROR without effect is a correct outcome as well
          if (error && at >= 0) fail($sformatf("%s: ended with ERROR after %0d wait states, expected OKAY", what, waits));
          if (error && !error_first)
            fail($sformatf("%s: ended with ERROR after %0d wait states without its first cycle", what, waits));
          if (write) begin
            read_reg(LATE_GUARD, value);
            if (!error && value !== RF_GUARD_WORD)
              fail($sformatf("%s: OKAY after %0d wait states, yet LATE_GUARD reads %0d, expected the written %0d",
                             what, waits, value, RF_GUARD_WORD));
            if (error && value !== RF_LATE_GUARD_RESET)
              fail($sformatf("%s: ERROR after %0d wait states, yet LATE_GUARD reads %0d, expected its reset value %0d",
                             what, waits, value, RF_LATE_GUARD_RESET));
          end else begin
            value = rdata;
            if (!error && rdata !== RF_LATE_GUARD_RESET)
              fail($sformatf("%s: OKAY after %0d wait states with %0d, expected its reset value %0d",
                             what, waits, rdata, RF_LATE_GUARD_RESET));
          end
          pattern = {pattern, error ? $sformatf(" %0d:%0d/error", at, waits) : $sformatf(" %0d:%0d/%0d", at, waits, value)};
        end
      end
      note($sformatf("%s of LATE_GUARD by address edge, wait states and value:%s", write ? "write" : "read", pattern));
    end
  endtask

  // bridged accesses after a short reset pulse of the far domain
  localparam int RF_FAR_REF = 0;
  localparam int RF_FAR_DSP = 1;
  localparam real RF_SERIES_NS = 2500.0;
  localparam int RF_SERIES_WRITES = 4;
  localparam real RF_STATUS_WAIT_NS = 3000.0;
  localparam real RF_RETRY_NS = 3000.0;
  localparam real RF_SETTLED_NS = 1500.0;
  localparam real RF_EARLY_WRITE_NS = 160.0;
  localparam int RF_READ_EDGES = 12;
  localparam logic [31:0] RF_OTHER_WORD = 32'h0000_2A5A;

  function automatic string rf_domain_name(input int domain);
    return domain == RF_FAR_REF ? "rst_ref_n" : "rst_dsp_n";
  endfunction

  function automatic logic [15:0] rf_load_reg(input int domain);
    return domain == RF_FAR_REF ? REF_SEC_LOAD : carrier_reg(0, NCO_FREQ);
  endfunction

  function automatic longint rf_far_edges(input int domain);
    return domain == RF_FAR_REF ? rf_ref_edges : rf_dsp_edges;
  endfunction

  // one access, retried while it ends with ERROR. A clk_ref access that ends OKAY must span a clk_ref edge,
  // since the register block acts only at such an edge.
  task automatic rf_far_access(input int domain, input logic write, input logic [15:0] addr, input logic [31:0] data,
                               input string what, output logic [31:0] value, output int refused);
    logic   error;
    longint edges;
    real    give_up;

    give_up = $realtime + RF_RETRY_NS;
    refused = 0;
    forever begin
      edges = rf_far_edges(domain);
      if (write) u_ahb.write(addr, data, error);
      else u_ahb.read(addr, value, error);
      if (!error) break;
      refused++;
      if ($realtime > give_up) begin
        fail($sformatf("%s: still refused with ERROR after %0.1f us (%0d tries)", what, RF_RETRY_NS / 1000.0, refused));
        return;
      end
    end
    if (domain == RF_FAR_REF && rf_ref_edges == edges)
      fail($sformatf("%s: ended OKAY %0.1f ns after its address phase with no clk_ref edge in between, before clk_ref can have made it",
                     what, u_ahb.last_end_time - u_ahb.last_start_time));
  endtask

  // the bridge cleared on both sides by a reset that the far clock takes, then known register values
  task automatic rf_bridge_start(input int domain, input int trial, input logic [31:0] kept);
    logic [31:0] value;
    int          refused;

    if (domain == RF_FAR_REF) begin
      pulse_ref_reset();
      await_bridge(REF_STATUS, 3.0, "after a rst_ref_n pulse of three clk_ref edges");
      write_reg(REF_SEC_LOAD, kept);
      pps_pulse();
      poll_reg(REF_STATUS, 32'h7, 32'h1, 2.0, "REF_STATUS valid after a seconds load and a PPS");
    end else begin
      @(posedge clk_dsp);
      #1;
      rst_dsp_n = 1'b0;
      repeat (6) @(posedge clk_dsp);
      #1;
      rst_dsp_n = 1'b1;
      await_bridge(STEP, 3.0, "after a rst_dsp_n pulse of six clk_dsp edges");
      write_reg(carrier_reg(0, NCO_FREQ), kept);
      write_reg(carrier_reg(1, GAIN), RF_OTHER_WORD);
    end
    for (int i = 0; i < (trial / 2) % 2; i++) read_reg(domain == RF_FAR_REF ? REF_STATUS : carrier_reg(1, GAIN), value);
  endtask

  // far reset pulse, then a read of the load register 12 clk_fab edges later (even trials) or a write of it
  // 0.16 us later (odd trials), writes with STATUS reads between them, a readback and a second register
  task automatic rf_bridge_trial(input int domain, input int trial, input real width_ns, input real phase_ns);
    logic [15:0] load;
    logic [31:0] kept;
    logic [31:0] value;
    logic [31:0] last_written;
    logic [31:0] expected;
    logic        report_after;
    real         pulse_end;
    real         written_at;
    int          refused;
    int          writes;
    string       what;

    load = rf_load_reg(domain);
    kept = 32'h0000_1000 + 32'(trial * 16);
    rf_bridge_start(domain, trial, kept);
    what = $sformatf("%s low %0.1f ns from %0.1f ns after a %s edge (trial %0d)", rf_domain_name(domain), width_ns, phase_ns,
                     domain == RF_FAR_REF ? "clk_ref" : "clk_dsp", trial);

    if (domain == RF_FAR_REF) @(posedge clk_ref);
    else @(posedge clk_dsp);
    #(phase_ns);
    if (domain == RF_FAR_REF) rst_ref_n = 1'b0;
    else rst_dsp_n = 1'b0;
    #(width_ns);
    if (domain == RF_FAR_REF) rst_ref_n = 1'b1;
    else rst_dsp_n = 1'b1;
    pulse_end = $realtime;

    // the first access after the pulse
    last_written = domain == RF_FAR_REF ? 32'd0 : kept;
    if (trial % 2 == 0) begin
      repeat (RF_READ_EDGES) @(posedge clk_fab);
      rf_far_access(domain, 1'b0, load, 32'd0, $sformatf("%s: read of 0x%04h %0d clk_fab edges later", what, load, RF_READ_EDGES),
                    value, refused);
      if (value !== last_written)
        fail($sformatf("%s: read of 0x%04h %0d clk_fab edges later ended OKAY with 0x%08h, expected the register's 0x%08h",
                       what, load, RF_READ_EDGES, value, last_written));
    end else begin
      #(pulse_end + RF_EARLY_WRITE_NS - $realtime);
      last_written = kept + 32'd1;
      rf_far_access(domain, 1'b1, load, last_written, $sformatf("%s: write of 0x%04h 0.16 us later", what, load), value, refused);
      written_at = u_ahb.last_end_time;
      if (domain == RF_FAR_REF) begin
        // a stop report raised after the write ended OKAY is taken in clk_ref after the write, and cancels the load
        report_after = 1'b0;
        while ($realtime < written_at + 1000.0) begin
          read_reg(STATUS, value);
          if (!value[1]) report_after = 1'b1;
        end
        rf_far_access(domain, 1'b0, REF_STATUS, 32'd0, $sformatf("%s: read of REF_STATUS after the early write", what), value,
                      refused);
        note($sformatf("%s: REF_SEC_LOAD write ended OKAY %0.1f ns after the pulse, clk_ref %s reported stopped after it, REF_STATUS 0x%08h",
                       what, written_at - pulse_end, report_after ? "was" : "was not", value));
        if (report_after && value !== LOAD_CANCELLED)
          fail($sformatf("%s: REF_STATUS 0x%08h after a REF_SEC_LOAD write that ended OKAY %0.1f ns after the pulse, before clk_ref was reported stopped, expected the load cancelled (0x%08h)",
                         what, value, written_at - pulse_end, LOAD_CANCELLED));
        if (!report_after && value !== 32'h2 && value !== LOAD_CANCELLED)
          fail($sformatf("%s: REF_STATUS 0x%08h after a REF_SEC_LOAD write, expected the load pending (0x2) or cancelled (0x4)",
                         what, value));
      end
      rf_far_access(domain, 1'b0, load, 32'd0, $sformatf("%s: read of 0x%04h after the early write", what, load), value, refused);
      if (value !== last_written)
        fail($sformatf("%s: read of 0x%04h after a write of 0x%08h that ended OKAY returned 0x%08h", what, load, last_written, value));
    end

    // writes of distinct values for 2.5 us after the pulse, at least four
    writes = 0;
    while (writes < RF_SERIES_WRITES || $realtime < pulse_end + RF_SERIES_NS) begin
      value = kept + 32'h100 + 32'(writes);
      rf_far_access(domain, 1'b1, load, value, $sformatf("%s: write %0d of 0x%04h", what, writes, load), expected, refused);
      last_written = value;
      written_at = u_ahb.last_end_time;
      writes++;
      read_reg(STATUS, value);
    end
    rf_far_access(domain, 1'b0, load, 32'd0, $sformatf("%s: read of 0x%04h after the writes", what, load), value, refused);
    if (value !== last_written)
      fail($sformatf("%s: read of 0x%04h after %0d writes, the last 0x%08h ended OKAY %0.1f ns after the pulse, returned 0x%08h",
                     what, load, writes, last_written, written_at - pulse_end, value));

    // the second register 3 us later
    wait_us(RF_STATUS_WAIT_NS / 1000.0);
    if (domain == RF_FAR_REF) begin
      rf_far_access(domain, 1'b0, REF_STATUS, 32'd0, $sformatf("%s: read of REF_STATUS", what), value, refused);
      if (value[31:3] !== 29'd0)
        fail($sformatf("%s: REF_STATUS read ended OKAY with 0x%08h, expected a value of 0 to 7", what, value));
      else if (written_at > pulse_end + RF_SETTLED_NS && value !== 32'h2)
        fail($sformatf("%s: REF_STATUS 0x%08h with the last seconds load written %0.1f us after the pulse, expected invalid with the load pending (0x2)",
                       what, value, (written_at - pulse_end) / 1000.0));
    end else begin
      rf_far_access(domain, 1'b0, carrier_reg(1, GAIN), 32'd0, $sformatf("%s: read of GAIN 1", what), value, refused);
      if (value !== RF_OTHER_WORD)
        fail($sformatf("%s: GAIN 1 read ended OKAY with 0x%08h, expected the register's 0x%08h", what, value, RF_OTHER_WORD));
    end
    note($sformatf("%s: %0d writes in the 2.5 us after it, last one OKAY %0.1f ns after the pulse", what, writes,
                   written_at - pulse_end));
  endtask

  task automatic repair_ref_bridge();
    real widths [7];
    int  trial;

    bring_up_clocks_only();
    widths = '{40.0, 60.0, 107.0, 128.0, 160.0, 200.0, 240.0};
    trial = 0;
    foreach (widths[i]) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int first = 0; first < 2; first++) begin
          rf_bridge_trial(RF_FAR_REF, trial, widths[i], phase == 0 ? 5.0 : 55.0);
          trial++;
        end
      end
    end
  endtask

  task automatic repair_dsp_bridge();
    real periods [6];
    int  trial;

    bring_up_clocks_only();
    periods = '{0.4, 1.3, 2.4, 4.8, 15.4, 28.8};
    trial = 0;
    foreach (periods[i]) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int first = 0; first < 2; first++) begin
          rf_bridge_trial(RF_FAR_DSP, trial, periods[i] * dsp_period_ns, phase == 0 ? 0.5 : 0.5 + dsp_period_ns / 2.0);
          trial++;
        end
      end
    end
  endtask

  // clock stops that rst_fab_n meets before the monitor has reported them
  localparam int RF_RESET_IN_STOP = 0;
  localparam int RF_STOP_AFTER_RESET = 1;
  localparam int RF_DSP_PHASES = 8;
  localparam int RF_DSP_OTHER = 8;
  localparam int RF_REF_STOPS = 9;

  function automatic string rf_stop_text(input string clock, input int kind, input real offset_ns, input real reset_ns,
                                         input real stop_us);
    if (kind == RF_RESET_IN_STOP)
      return $sformatf("%s stopped for %0.1f us, rst_fab_n low %0.0f ns from %0.0f ns after its last rising edge", clock,
                       stop_us, reset_ns, offset_ns);
    return $sformatf("rst_fab_n low %0.0f ns, %s stopped %0.0f ns after the release for %0.1f us", reset_ns, clock, offset_ns,
                     stop_us);
  endfunction

  // the clock gated just after a rising edge ref_phase_ns past a clk_ref edge (reset in the stop) or offset_ns
  // after the rst_fab_n release (stop after the reset)
  task automatic rf_stop_with_reset(input logic dsp, input int kind, input real ref_phase_ns, input real offset_ns,
                                    input real reset_ns, input real stop_us, output real stop_ns, output real release_ns);
    logic [31:0] value;
    real         restart_ns;
    real         quiet_ns;
    logic        running_seen;

    if (kind == RF_RESET_IN_STOP) begin
      @(posedge clk_ref);
      #(ref_phase_ns);
      if (dsp) @(posedge clk_dsp);
      else @(posedge clk_ref);
    end else begin
      @(posedge clk_fab);
      #3;
      rst_fab_n = 1'b0;
      #(reset_ns);
      rst_fab_n = 1'b1;
      release_ns = $realtime;
      #(offset_ns);
    end
    #1;
    if (dsp) begin
      dsp_on = 1'b0;
      stop_ns = last_rise_ns;
    end else begin
      ref_on = 1'b0;
      stop_ns = ref_rise_ns;
    end
    restart_ns = stop_ns + stop_us * 1000.0;
    if (kind == RF_RESET_IN_STOP) begin
      if (stop_ns + offset_ns > $realtime) #(stop_ns + offset_ns - $realtime);
      rst_fab_n = 1'b0;
      #(reset_ns);
      rst_fab_n = 1'b1;
      release_ns = $realtime;
    end

    // the clock reads as stopped once the monitor's window has passed
    quiet_ns = stop_ns + (dsp ? 250.0 : 400.0);
    if (release_ns > quiet_ns) quiet_ns = release_ns;
    if (quiet_ns > $realtime) #(quiet_ns - $realtime);
    running_seen = 1'b0;
    while ($realtime < restart_ns - 100.0) begin
      read_reg(STATUS, value);
      if (dsp ? value[0] : value[1]) running_seen = 1'b1;
    end
    if (running_seen)
      fail($sformatf("%s: STATUS.%s reads 1 during the stop", rf_stop_text(dsp ? "clk_dsp" : "clk_ref", kind, offset_ns, reset_ns, stop_us),
                     dsp ? "dsp_running" : "ref_running"));
    if (restart_ns > $realtime) #(restart_ns - $realtime);
    if (dsp) dsp_on = 1'b1;
    else restart_ref_on_grid();
  endtask

  // tracking DSP time, then a clk_dsp stop with rst_fab_n before its report
  task automatic rf_dsp_stop_trial(input int trial, input int kind, input real ref_phase_ns, input real offset_ns,
                                   input real reset_ns, input real stop_us);
    logic [31:0] value;
    int          first;
    real         stop_ns;
    real         release_ns;
    string       what;

    what = rf_stop_text("clk_dsp", kind, offset_ns, reset_ns, stop_us);
    anchor_reference(32'd7000 + 32'(10 * trial));
    await_tracking($sformatf("DSP time tracking before trial %0d", trial));
    read_step_count(first);
    write_reg(DSP_STATUS, STICKY);

    rf_stop_with_reset(1'b1, kind, ref_phase_ns, offset_ns, reset_ns, stop_us, stop_ns, release_ns);
    wait_us(2.0);
    await_tracking($sformatf("%s: DSP time after the restart", what));
    read_reg(DSP_STATUS, value);
    note($sformatf("%s: DSP_STATUS 0x%0h after the restart", what, value));
    check_steps(first, 1, what);
    if ((value & (SLEWING | STEPPED | SLEWED)) != STEPPED)
      fail($sformatf("%s: DSP_STATUS 0x%0h after the restart, expected the time stepped (bit 8) and neither slewing nor slewed (bits 2 and 9)",
                     what, value));
    check_time_agrees(what);
  endtask

  // a lost report shows only where the tick interval across the stop reads as a clk_ref pause, so the stops
  // step through their phase against clk_ref and their length
  localparam real RF_PAUSE_STOP_US = 1.6084;

  task automatic repair_dsp_stop_report();
    real phases [RF_DSP_OTHER];
    real offsets [RF_DSP_OTHER];
    real resets [RF_DSP_OTHER];
    real stops [RF_DSP_OTHER];
    int  kinds [RF_DSP_OTHER];
    int  trial;

    bring_up_clocks_only();
    for (trial = 0; trial < RF_DSP_PHASES; trial++)
      rf_dsp_stop_trial(trial, RF_RESET_IN_STOP, 45.3 + 7.8 * real'(trial), 100.0, 120.0, RF_PAUSE_STOP_US);
    kinds = '{RF_RESET_IN_STOP, RF_RESET_IN_STOP, RF_RESET_IN_STOP, RF_RESET_IN_STOP, RF_STOP_AFTER_RESET,
              RF_STOP_AFTER_RESET, RF_STOP_AFTER_RESET, RF_STOP_AFTER_RESET};
    phases = '{20.0, 45.0, 70.0, 95.0, 0.0, 0.0, 0.0, 0.0};
    offsets = '{40.0, 170.0, 100.0, 60.0, 0.0, 20.0, 40.0, 60.0};
    resets = '{500.0, 50.0, 200.0, 300.0, 50.0, 500.0, 200.0, 100.0};
    stops = '{1.4, 5.5, 2.2, 3.5, 1.4, 5.0, RF_PAUSE_STOP_US, RF_PAUSE_STOP_US};
    for (int i = 0; i < RF_DSP_OTHER; i++)
      rf_dsp_stop_trial(trial + i, kinds[i], phases[i], offsets[i], resets[i], stops[i]);
  endtask

  // reference valid with a seconds load pending, then a clk_ref stop with rst_fab_n before its report
  task automatic rf_ref_stop_trial(input int trial, input int kind, input real offset_ns, input real reset_ns,
                                   input real stop_us);
    logic [31:0] value;
    real         stop_ns;
    real         release_ns;
    string       what;

    what = rf_stop_text("clk_ref", kind, offset_ns, reset_ns, stop_us);
    anchor_reference(32'd8000 + 32'(10 * trial));
    write_reg(REF_SEC_LOAD, 32'd9000 + 32'(trial));
    check_reg(REF_STATUS, 32'h7, 32'h3, $sformatf("REF_STATUS before trial %0d (valid, load pending)", trial));

    rf_stop_with_reset(1'b0, kind, 0.0, offset_ns, reset_ns, stop_us, stop_ns, release_ns);
    wait_us(1.0);
    await_bridge(REF_STATUS, 3.0, $sformatf("%s, after the return", what));
    read_reg(REF_STATUS, value);
    note($sformatf("%s: REF_STATUS 0x%0h after the return", what, value));
    if (value[2:0] !== 3'b100)
      fail($sformatf("%s: REF_STATUS 0x%0h after the return, expected the reference invalid and the pending load cancelled (0x4)",
                     what, value));
    check_reg(STATUS, 32'h20, 32'h00, $sformatf("%s: STATUS.ref_time_valid after the return", what));

    // valid again from the next PPS, which takes its seconds from the DSP time
    pps_pulse();
    wait_us(0.3);
    check_reg(REF_STATUS, 32'h3, 32'h1, $sformatf("%s: REF_STATUS at the first PPS after the return", what));
  endtask

  task automatic repair_ref_stop_report();
    int  kinds [RF_REF_STOPS];
    real offsets [RF_REF_STOPS];
    real resets [RF_REF_STOPS];
    real stops [RF_REF_STOPS];

    kinds = '{RF_RESET_IN_STOP, RF_RESET_IN_STOP, RF_RESET_IN_STOP, RF_RESET_IN_STOP, RF_RESET_IN_STOP, RF_RESET_IN_STOP,
              RF_STOP_AFTER_RESET, RF_STOP_AFTER_RESET, RF_STOP_AFTER_RESET};
    offsets = '{20.0, 20.0, 120.0, 120.0, 260.0, 200.0, 0.0, 60.0, 120.0};
    resets = '{40.0, 400.0, 100.0, 400.0, 40.0, 200.0, 50.0, 300.0, 100.0};
    stops = '{1.0, 3.0, 2.0, 1.0, 3.0, 1.5, 1.0, 3.0, 2.0};
    bring_up_clocks_only();
    for (int trial = 0; trial < RF_REF_STOPS; trial++)
      rf_ref_stop_trial(trial, kinds[trial], offsets[trial], resets[trial], stops[trial]);
  endtask
