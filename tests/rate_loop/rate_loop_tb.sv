module rate_loop_tb;
  import duc_pkg::*;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [16:0]           step;
  logic [15:0]           loop_kp;
  logic [15:0]           loop_ki;
  logic [11:0]           fill_target;
  logic [INDEX_BITS-1:0] commit_index;
  logic [INDEX_BITS-1:0] read_index;
  logic                  measured;
  logic [15:0]           time_error;
  logic [16:0]           step_now;

  rate_loop dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .step         (step),
    .loop_kp      (loop_kp),
    .loop_ki      (loop_ki),
    .fill_target  (fill_target),
    .commit_index (commit_index),
    .read_index   (read_index),
    .measured     (measured),
    .time_error   (time_error),
    .step_now     (step_now)
  );

  always #5 clk = ~clk;

  // one stimulus line per cycle, applied at the falling edge; step_now is written after each rising edge
  initial begin
    string  stimulus_name;
    string  trace_name;
    integer stimulus;
    integer trace;
    integer fields;
    integer cycles;
    logic   reset;

    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("trace=%s", trace_name)) begin
      $display("rate_loop_tb: FAIL +stimulus and +trace are needed");
      $fatal(1);
    end
    stimulus = $fopen(stimulus_name, "r");
    trace = $fopen(trace_name, "w");
    if (stimulus == 0 || trace == 0) begin
      $display("rate_loop_tb: FAIL cannot open %s or %s", stimulus_name, trace_name);
      $fatal(1);
    end

    {step, loop_kp, loop_ki, fill_target, commit_index, read_index, measured, time_error} = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    cycles = 0;
    while (!$feof(stimulus)) begin
      @(negedge clk);
      fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h\n", reset, step, loop_kp, loop_ki, fill_target,
                       commit_index, read_index, measured, time_error);
      if (fields != 9) break;
      rst_n = ~reset;
      @(posedge clk);
      #1;
      $fwrite(trace, "%05h %0d %08h %03h\n", step_now, dut.clamped_high, dut.integrator, dut.correction);
      cycles++;
    end
    $fclose(trace);
    $display("rate_loop_tb: %0d cycles", cycles);
    $finish;
  end

endmodule
