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
    logic   error_first;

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

        // data phase, sampled at mid-cycle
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
      end
    join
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

  // Power-up on the bench's bus, where ahb_hready is the block's own ahb_hreadyout. The master drives ahb_hsel 1
  // with IDLE throughout, the three resets are low from power-on and rise together power_up_ns after the clocks
  // start (+power_up_ns, 650 by default), 4 ns after a clk_fab edge. The run starts the AHB register block's flops
  // at 1 or at random (see the repair runs in the Makefile), as a power-up may. Every clk_fab edge must see
  // ahb_hresp 0, and ahb_hreadyout is 1 from the third edge after rst_fab_n rises. The port then serves a read and
  // a write, and LATE_GUARD holds its reset value until that write.
  localparam int RP_WATCH_EDGES = 24;

  task automatic repair_ahb_power_up();
    real         release_ns;
    longint      rise_edge;
    longint      edge_no;
    real         rise_ns;

    release_ns = 650.0;
    void'($value$plusargs("power_up_ns=%f", release_ns));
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
    fork
      begin
        #(release_ns - $realtime);
        @(posedge clk_fab);
        #4.0;
        rise_edge = rf_fab_edges;
        rise_ns = $realtime;
        rst_fab_n = 1'b1;
        rst_dsp_n = 1'b1;
        rst_ref_n = 1'b1;
      end
      begin
        // values before each rising clk_fab edge, from the first edge after power-on
        forever begin
          @(negedge clk_fab);
          if (rst_fab_n === 1'b1 && rf_fab_edges >= rise_edge + RP_WATCH_EDGES) break;
          if (ahb_hresp !== 1'b0)
            fail($sformatf("power-up: ahb_hresp %b before clk_fab edge %0d (%s)", ahb_hresp, rf_fab_edges + 1,
                           rst_fab_n === 1'b1 ? $sformatf("edge %0d after rst_fab_n rises", rf_fab_edges + 1 - rise_edge)
                                              : "rst_fab_n low"));
          if (rst_fab_n === 1'b1) begin
            edge_no = rf_fab_edges - rise_edge;
            if (edge_no >= 3 && ahb_hreadyout !== 1'b1)
              fail($sformatf("power-up: ahb_hreadyout %b after edge %0d after rst_fab_n rises, expected 1 from the third",
                             ahb_hreadyout, edge_no));
            if (edge_no < 3 && ahb_hreadyout !== 1'b0)
              fail($sformatf("power-up: ahb_hreadyout %b after edge %0d after rst_fab_n rises, expected 0 until the third",
                             ahb_hreadyout, edge_no));
          end else if (ahb_hreadyout !== 1'b0) begin
            fail($sformatf("power-up: ahb_hreadyout %b while rst_fab_n is low", ahb_hreadyout));
          end
        end
      end
    join
    note($sformatf("power-up: resets released at %0.1f ns, ahb_hresp 0 at every clk_fab edge to %0d edges after it",
                   rise_ns, RP_WATCH_EDGES));
    u_ahb.hsel = 1'b0;
    fab_check_on = 1'b1;
    check_reg(ID, 32'hFFFF_FFFF, 32'h5D0C_0002, "ID after power-up");
    check_reg(LATE_GUARD, 32'hFFFF_FFFF, RF_LATE_GUARD_RESET, "LATE_GUARD after power-up");
    write_reg(LATE_GUARD, RR_GUARD_WORD);
    check_reg(LATE_GUARD, 32'hFFFF_FFFF, RR_GUARD_WORD, "LATE_GUARD after a write");
  endtask
