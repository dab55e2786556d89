`timescale 1ns/1ps

module capture_tb;

  import capture_plan::*;

  localparam realtime PERIOD = 40.0;
  localparam realtime EDGE = 10.0;
  localparam realtime STROBE = 5.0;
  localparam realtime DRIVE = 15.0;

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

  // per-flop records of one capture
  logic [0:FLOPS-1] clock_before;
  logic [0:FLOPS-1] loaded;
  logic [0:FLOPS-1] data_before;
  logic [0:FLOPS-1] data_after;
  logic [0:FLOPS-1] captured;
  byte unsigned     rises [FLOPS];
  bit               window = 1'b0;
  realtime          first_rise;
  realtime          last_rise;

  logic [1:SHIFTS] load_bits [CHAINS];
  logic [1:SHIFTS] next_bits [CHAINS];
  logic [1:SHIFTS] unload_bits [CHAINS];

  int unsigned state = SEED;

  // xorshift draw, so the patterns do not depend on the simulator's generator
  function automatic logic [31:0] draw_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic rose(int index);
    if (rises[index] < 255) rises[index]++;
    if ($realtime < first_rise) first_rise = $realtime;
    if ($realtime > last_rise) last_rise = $realtime;
  endtask

  `include "capture_probes.svh"

  // clock pins
  // each pin rises EDGE ns into a tester cycle plus its own offset and stays high half a period
  realtime offset [3] = '{0.0, 0.0, 0.0};
  event cycle;

  always @(cycle) begin
    #(EDGE + offset[0]) clk_dsp = 1'b1;
    #(PERIOD / 2) clk_dsp = 1'b0;
  end

  always @(cycle) begin
    #(EDGE + offset[1]) clk_fab = 1'b1;
    #(PERIOD / 2) clk_fab = 1'b0;
  end

  always @(cycle) begin
    #(EDGE + offset[2]) clk_ref = 1'b1;
    #(PERIOD / 2) clk_ref = 1'b0;
  end

  function automatic realtime earliest();
    realtime first = offset[0];
    foreach (offset[i]) if (offset[i] < first) first = offset[i];
    return first;
  endfunction

  task automatic draw_load(output logic [1:SHIFTS] bits [CHAINS]);
    logic [31:0] word;
    for (int c = 0; c < CHAINS; c++)
      for (int s = 1; s <= SHIFTS; s++) begin
        word = draw_word();
        bits[c][s] = word[16];
      end
  endtask

  task automatic drive_scan_in(logic [1:SHIFTS] bits [CHAINS], int shift);
    for (int c = 0; c < CHAINS; c++) scan_in[PORT[c]] = bits[c][shift];
  endtask

  // shift phase
  // scan_out is read 5 ns before each shift edge and scan_in changes 5 ns after it, as scan_en does after the
  // last one, 35 ns before the capture edge
  task automatic shift_phase();
    for (int s = 1; s <= SHIFTS; s++) begin
      -> cycle;
      #(STROBE);
      for (int c = 0; c < CHAINS; c++) unload_bits[c][s] = scan_out[PORT[c]];
      #(DRIVE - STROBE);
      if (s < SHIFTS) drive_scan_in(load_bits, s + 1);
      else scan_en = 1'b0;
      #(PERIOD - DRIVE);
    end
  endtask

  // capture cycle
  // every record is taken just before the first clock pin rises, and the pulse's rises are counted until the
  // cycle ends
  task automatic capture_cycle();
    realtime sample_at = EDGE + earliest() - 0.001;
    foreach (rises[i]) rises[i] = 0;
    first_rise = 1.0e12;
    last_rise = 0.0;
    -> cycle;
    #(sample_at);
    sample_before();
    window = 1'b1;
    #(DRIVE - sample_at);
    scan_en = 1'b1;
    drive_scan_in(next_bits, 1);
    #(PERIOD - DRIVE - 1.0);
    sample_after();
    window = 1'b0;
    #1.0;
  endtask

  task automatic write_capture(int fd, int pattern, realtime edge_at);
    $fwrite(fd, "pattern %0d %0d %0d %0d %0d %0d %0d\n", pattern, $rtoi(offset[0] * 1000.0),
            $rtoi(offset[1] * 1000.0), $rtoi(offset[2] * 1000.0), $rtoi(edge_at * 1000.0),
            $rtoi((first_rise - edge_at) * 1000.0), $rtoi((last_rise - edge_at) * 1000.0));
    $fwrite(fd, "clock %b\n", clock_before);
    $fwrite(fd, "loaded %b\n", loaded);
    $fwrite(fd, "data %b\n", data_before);
    $fwrite(fd, "after %b\n", data_after);
    $fwrite(fd, "captured %b\n", captured);
    $fwrite(fd, "rises ");
    foreach (rises[i]) $fwrite(fd, "%0d", rises[i] > 9 ? 9 : rises[i]);
    $fwrite(fd, "\n");
  endtask

  task automatic write_bits(int fd, string kind, logic [1:SHIFTS] bits [CHAINS]);
    for (int c = 0; c < CHAINS; c++) $fwrite(fd, "%s %0d %b\n", kind, PORT[c], bits[c]);
  endtask

  initial begin
    int fd;
    realtime edge_at;

    fd = $fopen("capture_results.txt", "w");
    $display("capture tb: seed %0d, %0d flops on %0d chains, %0d shifts a load, %0d captures", SEED, FLOPS, CHAINS,
             SHIFTS, PATTERNS);
    preload_memories();

    draw_load(load_bits);
    drive_scan_in(load_bits, 1);
    foreach (offset[i]) offset[i] = OFFSET[0][i];
    shift_phase();
    for (int p = 0; p < PATTERNS; p++) begin
      draw_load(next_bits);
      edge_at = $realtime + EDGE + earliest();
      capture_cycle();
      write_capture(fd, p, edge_at);
      write_bits(fd, "load", load_bits);
      load_bits = next_bits;
      if (p + 1 < PATTERNS) foreach (offset[i]) offset[i] = OFFSET[p + 1][i];
      shift_phase();
      write_bits(fd, "unload", unload_bits);
      $fwrite(fd, "end %0d\n", p);
    end
    $fclose(fd);
    $display("capture tb: done at %0.3f us", $realtime / 1000.0);
    $finish;
  end

endmodule
