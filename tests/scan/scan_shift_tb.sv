`timescale 1ns/1ps

module scan_shift_tb;

  import scan_chains::*;

  localparam realtime PERIOD = 40.0;
  localparam int MARKER_BITS = 5;
  localparam logic [MARKER_BITS-1:0] MARKER = 5'b10111;
  localparam int PATTERN_BITS = MARKER_BITS + 32;

  logic        clk_dsp = 1'b0;
  logic        clk_fab = 1'b0;
  logic        clk_ref = 1'b0;
  logic        rst_dsp_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic        rst_ref_n = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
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
  logic [2:0]  ahb_hsize = '0;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire  [15:0] if_data;

  sirtaki_duc dut (.*);

  // marker first, then 0011 repeated
  function automatic logic pattern(int bit_index);
    if (bit_index < 0 || bit_index >= PATTERN_BITS) return 1'b0;
    if (bit_index < MARKER_BITS) return MARKER[MARKER_BITS - 1 - bit_index];
    return ((bit_index - MARKER_BITS) % 4) >= 2;
  endfunction

  function automatic int longest();
    int length = 0;
    foreach (LENGTH[i]) if (LENGTH[i] > length) length = LENGTH[i];
    return length;
  endfunction

  // all three clock ports at the shift period, in phase
  always #(PERIOD / 2) begin
    clk_dsp = ~clk_dsp;
    clk_fab = ~clk_fab;
    clk_ref = ~clk_ref;
  end

  int errors [COUNT];

  // scan_out is sampled and scan_in changed at the falling edge, after `shifts` rising edges
  initial begin
    int shifts;
    int passed;
    logic expected;
    logic seen;

    foreach (errors[i]) errors[i] = 0;
    for (int i = 0; i < COUNT; i++) scan_in[INDEX[i]] = pattern(0);
    for (shifts = 1; shifts <= longest() + PATTERN_BITS; shifts++) begin
      @(negedge clk_dsp);
      for (int i = 0; i < COUNT; i++) begin
        seen = scan_out[INDEX[i]];
        if (shifts < LENGTH[i]) begin
          // the chain still holds its unknown start state, so a known value means a shorter chain or a stuck flop
          if (!$isunknown(seen)) begin
            if (errors[i] < 4)
              $display("scan chain %0d: known value %b after %0d of %0d shifts", INDEX[i], seen, shifts, LENGTH[i]);
            errors[i]++;
          end
        end else if (shifts < LENGTH[i] + PATTERN_BITS) begin
          expected = pattern(shifts - LENGTH[i]) ^ INVERTED[i];
          if (seen !== expected) begin
            if (errors[i] < 4)
              $display("scan chain %0d: %b after %0d shifts, expected %b", INDEX[i], seen, shifts, expected);
            errors[i]++;
          end
        end
      end
      for (int i = 0; i < COUNT; i++) scan_in[INDEX[i]] = pattern(shifts);
    end

    passed = 0;
    for (int i = 0; i < COUNT; i++) begin
      $display("scan chain %0d on %s, %0d flops: %s", INDEX[i], CLOCK[i], LENGTH[i], errors[i] ? "FAIL" : "pass");
      if (errors[i] == 0) passed++;
    end
    $display("scan shift: %0d of %0d chains passed", passed, COUNT);
    if (passed != COUNT) $fatal(1, "scan shift failed");
    $finish;
  end

endmodule
