`timescale 1ns/10ps

module scan_shift_tb;
  localparam int MAX_CYCLES = 65536;

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  wire         cmp_ready;
  wire         dsp_valid;
  wire  [47:0] dsp_data;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;

  yeovil_tsu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cmp_valid      (1'b0),
    .cmp_ready      (cmp_ready),
    .cmp_data       (32'h0),
    .dsp_valid      (dsp_valid),
    .dsp_ready      (1'b0),
    .dsp_data       (dsp_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ring_clk keeps running at an unrelated period, so a ring segment that
  // still follows it in test mode loses or repeats bits
  initial begin
    ring_clk = 1'b0;
    forever #18.5 ring_clk = ~ring_clk;
  end

  logic [7:0] pattern [0:MAX_CYCLES-1];
  string      pattern_file;
  string      output_file;
  int         cycles;
  int         output_handle;

  // shift at 50 ns; scan_in changes and scan_out is sampled while clk is low
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("outputs=%s", output_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR: +patterns, +outputs and +cycles are required");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("ERROR: %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    output_handle = $fopen(output_file, "w");

    // test mode bypasses the reset synchronizers, so either reset held low
    // would clear the flops under shift
    clk = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 8'h00;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(output_handle, "%b", scan_out);
      scan_in = pattern[cycle];
      #25 clk = 1'b1;
      #25 clk = 1'b0;
    end
    $fdisplay(output_handle, "done %0d", cycles);
    $fclose(output_handle);
    $finish;
  end
endmodule
