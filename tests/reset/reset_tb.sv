`timescale 1ns/1ps

module reset_tb;

  localparam realtime DSP_PERIOD = 8.333;
  localparam realtime FAB_PERIOD = 10.0;
  localparam realtime REF_PERIOD = 100.0;
  localparam realtime ASSERTED = 1000.0;
  localparam realtime SETTLE = 3000.0;
  localparam realtime WINDOW = 2000.0;
  localparam int CHECKS = 14;

  // bridged registers refuse accesses for about these times after a release, and an access they take
  // is acknowledged within 64 (clk_dsp) or 256 (clk_ref) clk_fab cycles
  localparam realtime DSP_REFUSAL = 100.0;
  localparam realtime DSP_ACKNOWLEDGE = 64 * FAB_PERIOD;
  localparam realtime REF_REFUSAL = 500.0;
  localparam realtime REF_ACKNOWLEDGE = 256 * FAB_PERIOD;
  localparam logic [31:0] SECONDS = 32'h5EC0_0017;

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
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire  [15:0] if_data;

  // a bus with this block as its only slave
  assign ahb_hready = ahb_hreadyout;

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

  // clk_fab edges since the last release
  int fab_edges = 0;
  int release_edge = 0;
  realtime release_time = 0.0;

  always @(posedge clk_fab) fab_edges++;

  function automatic int edges_since_release();
    return fab_edges - release_edge;
  endfunction

  // one single-word AHB transfer, given up at the deadline
  logic [31:0] bus_rdata;
  bit          bus_okay;
  bit          bus_hung;
  int          bus_taken_edge;

  task automatic bus_transfer(bit write, logic [15:0] address, logic [31:0] wdata, realtime deadline);
    bus_okay = 1'b0;
    bus_hung = 1'b0;
    bus_rdata = 'x;
    @(posedge clk_fab);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    while (!ahb_hreadyout && $realtime < deadline) begin
      @(posedge clk_fab);
      #1;
    end
    if (!ahb_hreadyout) begin
      bus_hung = 1'b1;
    end else begin
      @(posedge clk_fab);
      #1;
      bus_taken_edge = edges_since_release();
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hwdata = wdata;
      while (!ahb_hreadyout && $realtime < deadline) begin
        @(posedge clk_fab);
        #1;
      end
      if (!ahb_hreadyout) begin
        bus_hung = 1'b1;
      end else begin
        bus_okay = !ahb_hresp;
        bus_rdata = ahb_hrdata;
      end
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  // a bridged access refused at once is retried until the deadline
  task automatic bridged_transfer(bit write, logic [15:0] address, logic [31:0] wdata, realtime deadline);
    do begin
      bus_transfer(write, address, wdata, deadline);
    end while (!bus_okay && !bus_hung && $realtime < deadline);
  endtask

  task automatic release_result(string phase, string domain, string problem);
    if (problem == "") begin
      $display("reset %s %s release: pass", phase, domain);
    end else begin
      $display("reset %s %s release: FAIL, %s", phase, domain, problem);
      failures++;
    end
  endtask

  // s_axis_tready low after the first two clk_fab edges and high after the third. with no transfer on the bus
  // the AHB port answers OKAY with no wait state through the reset and its release, so ahb_hreadyout stays high.
  task automatic check_fabric_release(string phase);
    string problem = "";
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge clk_fab);
      #1;
      if (problem == "" && (ahb_hreadyout !== 1'b1 || s_axis_tready !== (edge_count == 3)))
        problem = $sformatf("ahb_hreadyout %b and s_axis_tready %b after clk_fab edge %0d",
                            ahb_hreadyout, s_axis_tready, edge_count);
    end
    release_result(phase, "fabric", problem);
  endtask

  // the in-reset bit clears two clk_fab edges after the pin rises, so the first read, taken at the third
  // edge or later, shows it clear
  task automatic check_status_bit(int bit_index, string name, realtime deadline, inout string problem);
    if (edges_since_release() < 1) @(posedge clk_fab);
    bus_transfer(1'b0, 16'h0004, '0, deadline);
    if (bus_hung || !bus_okay)
      problem = $sformatf("no OKAY read of STATUS by %0.1f ns", $realtime - release_time);
    else if (bus_rdata[bit_index] !== 1'b0)
      problem = $sformatf("STATUS.%s reads %b at clk_fab edge %0d", name, bus_rdata[bit_index], bus_taken_edge);
  endtask

  // a bridged access ends with OKAY by the end of the refusal window plus one acknowledge limit
  task automatic check_dsp_release(string phase);
    string problem = "";
    realtime deadline = release_time + DSP_REFUSAL + DSP_ACKNOWLEDGE;
    check_status_bit(2, "dsp_in_reset", deadline, problem);
    if (problem == "") begin
      bridged_transfer(1'b0, 16'h0200, '0, deadline);
      if (!bus_okay)
        problem = $sformatf("no OKAY read of TIME_INC_LO within %0.1f ns", deadline - release_time);
      else if (bus_rdata !== 32'h08D5_5555)
        problem = $sformatf("TIME_INC_LO reads %h", bus_rdata);
      else
        $display("reset %s: TIME_INC_LO read OKAY %0.1f ns after the release", phase, $realtime - release_time);
    end
    release_result(phase, "clk_dsp", problem);
  endtask

  task automatic check_ref_release(string phase);
    string problem = "";
    realtime deadline = release_time + REF_REFUSAL + REF_ACKNOWLEDGE;
    check_status_bit(3, "ref_in_reset", deadline, problem);
    if (problem == "") begin
      bridged_transfer(1'b1, 16'h0300, SECONDS, deadline);
      if (!bus_okay) problem = $sformatf("no OKAY write of REF_SEC_LOAD within %0.1f ns", deadline - release_time);
    end
    if (problem == "") begin
      bridged_transfer(1'b0, 16'h0300, '0, $realtime + REF_ACKNOWLEDGE);
      if (!bus_okay)
        problem = $sformatf("no OKAY read of REF_SEC_LOAD within %0.1f ns of the write", REF_ACKNOWLEDGE);
      else if (bus_rdata !== SECONDS)
        problem = $sformatf("REF_SEC_LOAD reads %h after a write of %h", bus_rdata, SECONDS);
      else
        $display("reset %s: REF_SEC_LOAD read back %0.1f ns after the release", phase, $realtime - release_time);
    end
    release_result(phase, "clk_ref", problem);
  endtask

  // apply and release one or more resets with the clocks running
  task automatic cycle_reset(string phase, bit fab, bit dsp, bit ref_domain);
    if (fab) rst_fab_n = 1'b0;
    if (dsp) rst_dsp_n = 1'b0;
    if (ref_domain) rst_ref_n = 1'b0;
    #(ASSERTED / 2);
    check_outputs({phase, " asserted"}, ASSERTED / 2);

    // released mid-cycle of clk_fab, so the edge count after the release is exact
    @(negedge clk_fab);
    release_edge = fab_edges;
    release_time = $realtime;
    if (fab) rst_fab_n = 1'b1;
    if (dsp) rst_dsp_n = 1'b1;
    if (ref_domain) rst_ref_n = 1'b1;
    fork
      #(SETTLE);
      begin
        if (fab) check_fabric_release(phase);
        if (dsp) check_dsp_release(phase);
        if (ref_domain) check_ref_release(phase);
      end
    join
    check_outputs({phase, " released"}, WINDOW);
  endtask

  initial begin
    cycle_reset("all", 1, 1, 1);
    cycle_reset("rst_fab_n", 1, 0, 0);
    cycle_reset("rst_dsp_n", 0, 1, 0);
    cycle_reset("rst_ref_n", 0, 0, 1);
    $display("reset sim: %0d of %0d checks passed", CHECKS - failures, CHECKS);
    if (failures != 0) $fatal(1, "reset sim failed");
    $finish;
  end

endmodule
