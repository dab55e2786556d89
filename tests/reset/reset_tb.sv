`timescale 1ns/1ps

module reset_tb;

  localparam realtime DSP_PERIOD = 8.333;
  localparam realtime FAB_PERIOD = 10.0;
  localparam realtime REF_PERIOD = 100.0;
  localparam realtime ASSERTED = 1000.0;
  localparam realtime SETTLE = 3000.0;
  localparam realtime WINDOW = 2000.0;

  logic        clk_dsp = 1'b0;
  logic        clk_fab = 1'b0;
  logic        clk_ref = 1'b0;
  logic        rst_dsp_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic        rst_ref_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        pps = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tkeep = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire  [15:0] if_data;

  sirtaki_duc dut (.*);

  // three asynchronous clocks, started out of phase
  initial #1.7 forever #(DSP_PERIOD / 2) clk_dsp = ~clk_dsp;
  initial #3.1 forever #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
  initial #23.0 forever #(REF_PERIOD / 2) clk_ref = ~clk_ref;

  int failures = 0;
  int reports = 0;

  task automatic report(string phase, string name, logic [31:0] value);
    if (reports < 20) $display("reset %s: %s is %h at %0.1f ns", phase, name, value, $realtime);
    reports++;
  endtask

  // every control output, sampled each clk_fab and clk_dsp edge over the window
  task automatic check_outputs(string phase, realtime length);
    int unknown = 0;
    realtime finish = $realtime + length;
    while ($realtime < finish) begin
      @(clk_fab or clk_dsp);
      #0.5;
      if ($isunknown(s_axis_tready)) begin report(phase, "s_axis_tready", s_axis_tready); unknown++; end
      if ($isunknown(ahb_hreadyout)) begin report(phase, "ahb_hreadyout", ahb_hreadyout); unknown++; end
      if ($isunknown(ahb_hresp)) begin report(phase, "ahb_hresp", ahb_hresp); unknown++; end
      if ($isunknown(ahb_hrdata)) begin report(phase, "ahb_hrdata", ahb_hrdata); unknown++; end
      if ($isunknown(if_data)) begin report(phase, "if_data", 32'(if_data)); unknown++; end
      if ($isunknown(scan_out)) begin report(phase, "scan_out", 32'(scan_out)); unknown++; end
    end
    if (unknown != 0) begin
      $display("reset %s: FAIL, %0d unknown samples", phase, unknown);
      failures++;
    end else begin
      $display("reset %s: pass", phase);
    end
  endtask

  // apply and release one or more resets with the clocks running
  task automatic cycle_reset(string phase, bit fab, bit dsp, bit ref_domain);
    if (fab) rst_fab_n = 1'b0;
    if (dsp) rst_dsp_n = 1'b0;
    if (ref_domain) rst_ref_n = 1'b0;
    #(ASSERTED / 2);
    check_outputs({phase, " asserted"}, ASSERTED / 2);
    if (fab) rst_fab_n = 1'b1;
    if (dsp) rst_dsp_n = 1'b1;
    if (ref_domain) rst_ref_n = 1'b1;
    #(SETTLE);
    check_outputs({phase, " released"}, WINDOW);
  endtask

  initial begin
    cycle_reset("all", 1, 1, 1);
    cycle_reset("rst_fab_n", 1, 0, 0);
    cycle_reset("rst_dsp_n", 0, 1, 0);
    cycle_reset("rst_ref_n", 0, 0, 1);
    $display("reset sim: %0d of 8 checks passed", 8 - failures);
    if (failures != 0) $fatal(1, "reset sim failed");
    $finish;
  end

endmodule
