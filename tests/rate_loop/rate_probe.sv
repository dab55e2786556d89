`define BRANCH(c) sirtaki_duc_tb.dut.g_carrier[c].u_branch

// a second top beside the bench, recording what the replay of the rate loop needs
module rate_probe;
  integer      log;
  longint      cycle = 0;
  logic [11:0] commit_seen [2] = '{12'd0, 12'd0};
  logic [16:0] step_seen [2] = '{17'd0, 17'd0};
  logic [15:0] underflow_seen [2] = '{16'd0, 16'd0};
  logic [15:0] late_seen [2] = '{16'd0, 16'd0};
  logic [15:0] read_address = '0;
  logic        read_pending = 1'b0;

  initial begin
    string name;
    if (!$value$plusargs("probe=%s", name)) name = "rate_probe.log";
    log = $fopen(name, "w");
  end

  // every signal is taken at the falling edge, as it is during the cycle
  always @(negedge sirtaki_duc_tb.dut.clk_dsp) begin
    cycle++;
    $fwrite(log, "D %0d %0d %0d\n", cycle, sirtaki_duc_tb.dut.dsp_time[71:40], sirtaki_duc_tb.dut.dsp_time[39:0]);
    `define CARRIER(c) \
      if (`BRANCH(c).u_scheduler.start_go) \
        $fwrite(log, "S %0d %0d %0d %0d %0d\n", c, cycle, `BRANCH(c).u_scheduler.remainder, \
                `BRANCH(c).u_scheduler.initial_position, `BRANCH(c).step_now); \
      if (`BRANCH(c).u_scheduler.check_go) \
        $fwrite(log, "P %0d %0d %0d %0d\n", c, cycle, `BRANCH(c).u_scheduler.pterr_far, `BRANCH(c).u_scheduler.read_index); \
      if (`BRANCH(c).measured) \
        $fwrite(log, "M %0d %0d %0d\n", c, cycle, $signed(`BRANCH(c).time_error)); \
      if (`BRANCH(c).u_rate_loop.valid_sum) \
        $fwrite(log, "E %0d %0d %0d %0d\n", c, cycle, `BRANCH(c).u_rate_loop.fill, $signed(`BRANCH(c).u_rate_loop.error_sum)); \
      if (`BRANCH(c).u_rate_loop.valid_terms) \
        $fwrite(log, "I %0d %0d %0d\n", c, cycle, $signed(`BRANCH(c).u_rate_loop.integrator)); \
      if (`BRANCH(c).step_now != step_seen[c]) begin \
        $fwrite(log, "T %0d %0d %0d\n", c, cycle, `BRANCH(c).step_now); \
        step_seen[c] = `BRANCH(c).step_now; \
      end \
      if (`BRANCH(c).commit_index != commit_seen[c]) begin \
        $fwrite(log, "C %0d %0d %0d\n", c, cycle, `BRANCH(c).commit_index); \
        commit_seen[c] = `BRANCH(c).commit_index; \
      end \
      if (`BRANCH(c).underflow_count != underflow_seen[c]) begin \
        $fwrite(log, "U %0d %0d %0d\n", c, cycle, `BRANCH(c).underflow_count); \
        underflow_seen[c] = `BRANCH(c).underflow_count; \
      end \
      if (`BRANCH(c).late_skip_count != late_seen[c]) begin \
        $fwrite(log, "L %0d %0d %0d\n", c, cycle, `BRANCH(c).late_skip_count); \
        late_seen[c] = `BRANCH(c).late_skip_count; \
      end
    `CARRIER(0)
    `CARRIER(1)
  end

  // register reads, with the clk_dsp cycle in which their data returns
  always @(posedge sirtaki_duc_tb.dut.clk_fab) begin
    if (read_pending && sirtaki_duc_tb.dut.ahb_hreadyout) begin
      $fwrite(log, "R %0d %0d %0d\n", cycle, read_address, sirtaki_duc_tb.dut.ahb_hrdata);
      read_pending <= 1'b0;
    end
    if (sirtaki_duc_tb.dut.ahb_hsel && sirtaki_duc_tb.dut.ahb_htrans[1] && sirtaki_duc_tb.dut.ahb_hready
        && !sirtaki_duc_tb.dut.ahb_hwrite) begin
      read_address <= sirtaki_duc_tb.dut.ahb_haddr;
      read_pending <= 1'b1;
    end
  end
endmodule
