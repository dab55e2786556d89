  // transfers taken at the earlier edges of a longer rst_fab_n
  localparam logic [31:0] RR_GUARD_WORD = 32'h0000_2000;
  localparam int RR_LAST_AHEAD = 25;
  localparam int RR_WAIT_LIMIT = 64;

  // one word transfer to LATE_GUARD whose address phase is taken ahead edges before the rst_fab_n rise, so
  // ahead 1 is the last edge of the reset. The pin is low for low_edges clk_fab edges and moves phase_ns after an
  // edge at both ends. Another slave's data phase ends at the address phase, so the bench's hready net is forced to
  // 1 for that cycle only. In Verilator the force also reaches the block's own ahb_hreadyout flop, so this case runs
  // in the event simulator only.
  task automatic rr_reset_transfer(input logic write, input int low_edges, input int ahead, input real phase_ns,
                                   output logic error, output logic [31:0] rdata, output int waits, output string fault);
    longint start;
    longint taken;

    @(posedge clk_fab);
    #(phase_ns);
    rst_fab_n = 1'b0;
    start = rf_fab_edges;
    taken = start + longint'(low_edges - ahead + 1);
    fork
      begin
        rf_after_fab_edge(start + longint'(low_edges));
        #(phase_ns - 1.0);
        rst_fab_n = 1'b1;
      end
      begin
        rf_after_fab_edge(taken - 1);
        u_ahb.hsel = 1'b1;
        u_ahb.haddr = LATE_GUARD;
        u_ahb.htrans = 2'b10;
        u_ahb.hwrite = write;
        u_ahb.hsize = 3'b010;
        force ahb_hreadyout = 1'b1;
        rf_after_fab_edge(taken);
        u_ahb.hsel = 1'b0;
        u_ahb.htrans = 2'b00;
        u_ahb.hwrite = 1'b0;
        u_ahb.haddr = 16'h0000;
        u_ahb.hwdata = write ? RR_GUARD_WORD : 32'd0;
        release ahb_hreadyout;
        rr_data_phase(error, rdata, waits, fault);
      end
    join
  endtask

  // data phase, sampled at mid-cycle, to 1 ns after the edge that ends it
  task automatic rr_data_phase(output logic error, output logic [31:0] rdata, output int waits, output string fault);
    logic error_first;

    waits = 0;
    error_first = 1'b0;
    fault = "";
    forever begin
      @(negedge clk_fab);
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fault = $sformatf("ahb_hreadyout %b and ahb_hresp %b after %0d wait states", ahb_hreadyout, ahb_hresp, waits);
        break;
      end
      if (ahb_hreadyout) break;
      if (error_first && fault == "")
        fault = $sformatf("ahb_hresp 1 in wait state %0d, yet ahb_hreadyout still 0 in the cycle after it", waits);
      error_first = ahb_hresp;
      waits++;
      if (waits > RR_WAIT_LIMIT) begin
        fault = $sformatf("ahb_hreadyout still 0 after %0d wait states", RR_WAIT_LIMIT);
        break;
      end
    end
    error = ahb_hresp === 1'b1;
    rdata = ahb_hrdata;
    if (fault == "" && error && !error_first)
      fault = $sformatf("ERROR after %0d wait states without its first cycle (ahb_hreadyout 0 with ahb_hresp 1)", waits);
    if (fault == "" && !error && error_first)
      fault = $sformatf("ahb_hresp 1 in the last of %0d wait states, then OKAY", waits);
    @(posedge clk_fab);
    #1;
    u_ahb.hwdata = 32'd0;
  endtask

  // A correct transfer completes with its effect or ends with ERROR and has none, never OKAY without its effect.
  task automatic repair_ahb_reset_early();
    real         lengths [4];
    int          low_edges;
    int          last;
    real         phase_ns;
    logic        error;
    logic [31:0] rdata;
    logic [31:0] value;
    int          waits;
    string       fault;
    string       what;
    string       pattern;

    bring_up_clocks_only();
    check_reg(LATE_GUARD, 32'hFFFF_FFFF, RF_LATE_GUARD_RESET, "LATE_GUARD after reset");
    lengths = '{100.0, 200.0, 300.0, 500.0};
    foreach (lengths[i]) begin
      low_edges = int'(lengths[i] / fab_period_ns);
      last = low_edges < RR_LAST_AHEAD ? low_edges : RR_LAST_AHEAD;
      for (int write = 0; write < 2; write++) begin
        for (int phase = 0; phase < 2; phase++) begin
          phase_ns = (phase == 0 ? 0.3 : 0.7) * fab_period_ns;
          pattern = "";
          for (int ahead = 2; ahead <= last; ahead++) begin
            rr_reset_transfer(write[0], low_edges, ahead, phase_ns, error, rdata, waits, fault);
            what = $sformatf("%s of LATE_GUARD taken %0d clk_fab edges before rst_fab_n rises (low %0.0f ns, moved %0.1f ns after an edge)",
                             write ? "write" : "read", ahead, lengths[i], phase_ns);
            if (fault != "") fail($sformatf("%s: %s", what, fault));

            if (write) begin
              read_reg(LATE_GUARD, value);
              if (!error && value !== RR_GUARD_WORD)
                fail($sformatf("%s: OKAY after %0d wait states, yet LATE_GUARD reads %0d, expected the written %0d or an ERROR",
                               what, waits, value, RR_GUARD_WORD));
              if (error && value !== RF_LATE_GUARD_RESET)
                fail($sformatf("%s: ERROR after %0d wait states, yet LATE_GUARD reads %0d, expected it unchanged at %0d",
                               what, waits, value, RF_LATE_GUARD_RESET));
              if (value !== RF_LATE_GUARD_RESET) begin
                write_reg(LATE_GUARD, RF_LATE_GUARD_RESET);
                check_reg(LATE_GUARD, 32'hFFFF_FFFF, RF_LATE_GUARD_RESET, $sformatf("%s: LATE_GUARD restored", what));
              end
            end else if (!error && rdata !== RF_LATE_GUARD_RESET) begin
              fail($sformatf("%s: OKAY after %0d wait states with %0d, expected the register's %0d or an ERROR",
                             what, waits, rdata, RF_LATE_GUARD_RESET));
            end
            pattern = {pattern, $sformatf(" %0d:%s/%0d", ahead, error ? "error" : "okay", waits)};
          end
          note($sformatf("%s of LATE_GUARD, rst_fab_n low %0.0f ns, moved %0.1f ns after an edge, by edges before the rise, outcome and wait states:%s",
                         write ? "write" : "read", lengths[i], phase_ns, pattern));
        end
      end
    end
  endtask

  // transfers met by all three resets
  localparam real RA_SETTLE_NS = 100.0;

  // one word transfer to LATE_GUARD presented delay_ns after rst_fab_n falls and taken at the next clk_fab edge.
  // rst_fab_n moves phase_ns after an edge at both ends and rises rise_edges edges after the address phase. With
  // lead_ns 0 the other two resets move with it, otherwise they fall lead_ns ahead and rise far_ns after the
  // transfer ends.
  task automatic ra_reset_transfer(input logic write, input real lead_ns, input real delay_ns, input int rise_edges,
                                   input real phase_ns, input real far_ns, output logic error,
                                   output logic [31:0] rdata, output int waits, output string fault);
    logic   together;
    logic   in_data;
    logic   ended;
    longint taken;
    string  outside;

    together = lead_ns == 0.0;
    @(posedge clk_fab);
    #(phase_ns);
    if (!together) begin
      rst_dsp_n = 1'b0;
      rst_ref_n = 1'b0;
      #(lead_ns);
    end
    rst_fab_n = 1'b0;
    if (together) begin
      rst_dsp_n = 1'b0;
      rst_ref_n = 1'b0;
    end

    in_data = 1'b0;
    ended = 1'b0;
    outside = "";
    fork
      // the port outside the data phase
      begin
        while (!ended) begin
          @(negedge clk_fab);
          if (!in_data && outside == "" && (ahb_hresp !== 1'b0 || $isunknown(ahb_hreadyout)))
            outside = $sformatf("ahb_hreadyout %b and ahb_hresp %b before clk_fab edge %0d, outside the data phase",
                                ahb_hreadyout, ahb_hresp, rf_fab_edges + 1);
        end
      end

      begin
        #(delay_ns);
        u_ahb.hsel = 1'b1;
        u_ahb.haddr = LATE_GUARD;
        u_ahb.htrans = 2'b10;
        u_ahb.hwrite = write;
        u_ahb.hsize = 3'b010;
        force ahb_hreadyout = 1'b1;
        @(posedge clk_fab);
        #1;
        taken = rf_fab_edges;
        in_data = 1'b1;
        u_ahb.hsel = 1'b0;
        u_ahb.htrans = 2'b00;
        u_ahb.hwrite = 1'b0;
        u_ahb.haddr = 16'h0000;
        u_ahb.hwdata = write ? RR_GUARD_WORD : 32'd0;
        release ahb_hreadyout;
        fork
          begin
            rf_after_fab_edge(taken + longint'(rise_edges));
            #(phase_ns - 1.0);
            rst_fab_n = 1'b1;
            if (together) begin
              rst_dsp_n = 1'b1;
              rst_ref_n = 1'b1;
            end
          end
          begin
            rr_data_phase(error, rdata, waits, fault);
            in_data = 1'b0;
            if (!together) begin
              #(far_ns - 1.0);
              rst_dsp_n = 1'b1;
              rst_ref_n = 1'b1;
            end
          end
        join
        #(RA_SETTLE_NS);
        ended = 1'b1;
      end
    join
    if (fault == "") fault = outside;
  endtask

  task automatic repair_ahb_all_reset();
    real         leads [3];
    real         delays [4];
    int          rises [6];
    real         phase_ns;
    real         far_ns;
    logic        error;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] expected;
    int          waits;
    string       fault;
    string       how;
    string       what;
    string       pattern;

    bring_up_clocks_only();
    check_reg(LATE_GUARD, 32'hFFFF_FFFF, RF_LATE_GUARD_RESET, "LATE_GUARD after reset");
    leads = '{0.0, 200.0, 1000.0};
    delays = '{40.0, 90.0, 160.0, 240.0};
    rises = '{2, 3, 4, 5, 8, 25};
    foreach (leads[l]) begin
      how = leads[l] == 0.0 ? "all three resets at once"
                            : $sformatf("rst_dsp_n and rst_ref_n falling %0.1f us ahead", leads[l] / 1000.0);
      for (int write = 0; write < 2; write++) begin
        for (int phase = 0; phase < 2; phase++) begin
          phase_ns = (phase == 0 ? 0.3 : 0.7) * fab_period_ns;
          pattern = "";
          foreach (delays[d]) begin
            foreach (rises[r]) begin
              far_ns = (r + phase) % 2 == 0 ? 100.0 : 500.0;
              ra_reset_transfer(write[0], leads[l], delays[d], rises[r], phase_ns, far_ns, error, rdata, waits, fault);
              what = $sformatf("%s of LATE_GUARD, %s%s, presented %0.0f ns after rst_fab_n falls, rst_fab_n rising %0d edges after the address phase (pins moved %0.1f ns after an edge)",
                               write ? "write" : "read", how,
                               leads[l] == 0.0 ? "" : $sformatf(" and rising %0.1f us after the transfer", far_ns / 1000.0),
                               delays[d], rises[r], phase_ns);
              if (fault != "") fail($sformatf("%s: %s", what, fault));

              // LATE_GUARD once every reset is released
              read_reg(LATE_GUARD, value);
              expected = write && !error ? RR_GUARD_WORD : RF_LATE_GUARD_RESET;
              if (!write && !error && rdata !== RF_LATE_GUARD_RESET)
                fail($sformatf("%s: OKAY after %0d wait states with %0d, expected the register's %0d or an ERROR",
                               what, waits, rdata, RF_LATE_GUARD_RESET));
              if (write && !error && value !== expected)
                fail($sformatf("%s: OKAY after %0d wait states, yet LATE_GUARD reads %0d, expected the written %0d or an ERROR",
                               what, waits, value, RR_GUARD_WORD));
              else if (value !== expected)
                fail($sformatf("%s: %s after %0d wait states, yet LATE_GUARD reads %0d, expected it unchanged at %0d",
                               what, error ? "ERROR" : "OKAY", waits, value, RF_LATE_GUARD_RESET));
              if (value !== RF_LATE_GUARD_RESET) begin
                write_reg(LATE_GUARD, RF_LATE_GUARD_RESET);
                check_reg(LATE_GUARD, 32'hFFFF_FFFF, RF_LATE_GUARD_RESET, $sformatf("%s: LATE_GUARD restored", what));
              end
              pattern = {pattern, $sformatf(" %0.0f/%0d:%s/%0d", delays[d], rises[r], error ? "error" : "okay", waits)};
            end
          end
          note($sformatf("%s of LATE_GUARD, %s%s, pins moved %0.1f ns after an edge, by ns from the fall to the presentation and edges from the address phase to the rise, outcome and wait states:%s",
                         write ? "write" : "read", how, leads[l] == 0.0 ? "" : " and rising 0.1 or 0.5 us after the transfer",
                         phase_ns, pattern));
        end
      end
    end
  endtask

  // power-up on the bench's bus, where ahb_hready is the block's own ahb_hreadyout, with the master idle (ahb_hsel
  // 1, IDLE) throughout. The three resets are low from power-on and rise together power_up_ns after the clocks
  // start (+power_up_ns, 650 by default), 4 ns after a clk_fab edge. With +power_up_order=fab_first rst_fab_n
  // rises there and the other two 0.6 us later, with fab_last the other two rise there and rst_fab_n 0.6 us later.
  // The port's outputs are not defined in the first 8 clk_fab edges, so rst_fab_n must stay low through them.
  // From the 9th edge every edge must see ahb_hreadyout 1 and ahb_hresp 0, through the reset and to 24 edges after
  // the last release. The port then serves a read and a write, and LATE_GUARD holds its reset value until that write.
  localparam int RP_WATCH_EDGES = 24;
  localparam int RP_UNDEFINED_EDGES = 8;
  localparam real RP_STAGGER_NS = 600.0;

  task automatic repair_ahb_power_up();
    real    release_ns;
    string  order;
    real    fab_after_ns;
    real    far_after_ns;
    longint fab_edge;
    longint last_edge;
    real    fab_ns;
    real    far_ns;
    logic   released;
    string  state;

    release_ns = 650.0;
    void'($value$plusargs("power_up_ns=%f", release_ns));
    order = "together";
    void'($value$plusargs("power_up_order=%s", order));
    case (order)
      "together": begin
        fab_after_ns = 0.0;
        far_after_ns = 0.0;
      end
      "fab_first": begin
        fab_after_ns = 0.0;
        far_after_ns = RP_STAGGER_NS;
      end
      "fab_last": begin
        fab_after_ns = RP_STAGGER_NS;
        far_after_ns = 0.0;
      end
      default: begin
        fail($sformatf("power-up: unknown +power_up_order=%s (together, fab_first or fab_last)", order));
        return;
      end
    endcase
    u_ahb.hsel = 1'b1;
    u_ahb.htrans = 2'b00;

    // a short pulse before the first clock edge gives the asynchronous resets an edge, so that a simulator that
    // starts flops in two states, without an edge at time 0, applies them as power-on does
    #0.1;
    rst_fab_n = 1'b1;
    rst_dsp_n = 1'b1;
    rst_ref_n = 1'b1;
    #0.1;
    rst_fab_n = 1'b0;
    rst_dsp_n = 1'b0;
    rst_ref_n = 1'b0;
    released = 1'b0;
    fork
      begin
        #(release_ns - $realtime);
        @(posedge clk_fab);
        #4.0;
        fork
          begin
            #(fab_after_ns);
            fab_edge = rf_fab_edges;
            fab_ns = $realtime;
            rst_fab_n = 1'b1;
          end
          begin
            #(far_after_ns);
            far_ns = $realtime;
            rst_dsp_n = 1'b1;
            rst_ref_n = 1'b1;
          end
        join
        last_edge = rf_fab_edges;
        released = 1'b1;
        if (fab_edge < RP_UNDEFINED_EDGES)
          fail($sformatf("power-up: rst_fab_n released after clk_fab edge %0d, it must stay low through the first %0d (+power_up_ns %0.1f)",
                         fab_edge, RP_UNDEFINED_EDGES, release_ns));
      end
      begin
        // values before each rising clk_fab edge
        forever begin
          @(negedge clk_fab);
          if (released && rf_fab_edges >= last_edge + RP_WATCH_EDGES) break;
          if (rf_fab_edges >= RP_UNDEFINED_EDGES && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
            state = rst_fab_n === 1'b1 ? $sformatf("edge %0d after rst_fab_n rises", rf_fab_edges + 1 - fab_edge)
                                       : "rst_fab_n low";
            state = {state, rst_dsp_n === 1'b1 ? ", rst_dsp_n and rst_ref_n high" : ", rst_dsp_n and rst_ref_n low"};
            fail($sformatf("power-up: ahb_hreadyout %b and ahb_hresp %b before clk_fab edge %0d (%s), expected 1 and 0",
                           ahb_hreadyout, ahb_hresp, rf_fab_edges + 1, state));
          end
        end
      end
    join
    note($sformatf("power-up (%s): rst_fab_n released at %0.1f ns, rst_dsp_n and rst_ref_n at %0.1f ns, ahb_hreadyout 1 and ahb_hresp 0 at every clk_fab edge from edge %0d to %0d edges after the last release",
                   order, fab_ns, far_ns, RP_UNDEFINED_EDGES + 1, RP_WATCH_EDGES));
    u_ahb.hsel = 1'b0;
    fab_check_on = 1'b1;
    check_reg(ID, 32'hFFFF_FFFF, 32'h5D0C_0002, "ID after power-up");
    check_reg(LATE_GUARD, 32'hFFFF_FFFF, RF_LATE_GUARD_RESET, "LATE_GUARD after power-up");
    write_reg(LATE_GUARD, RR_GUARD_WORD);
    check_reg(LATE_GUARD, 32'hFFFF_FFFF, RR_GUARD_WORD, "LATE_GUARD after a write");
  endtask
