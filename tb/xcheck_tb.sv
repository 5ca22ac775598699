`timescale 1ns/1ps

module xcheck_tb;
  localparam real CLK_PERIOD = 8.695;
  localparam real RING_PERIOD = 50.0;
  localparam int RESET_RING_CYCLES = 10;
  localparam int IDLE_CYCLES = 600;
  localparam int REPORT_LIMIT = 20;

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        cmp_valid;
  logic        cmp_ready;
  logic [31:0] cmp_data;
  logic        dsp_valid;
  logic        dsp_ready;
  logic [47:0] dsp_data;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  yeovil_tsu dut (.*);

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // sampling
  bit checking;
  int samples;
  int unknown;

  task automatic sample(input string name, input logic [63:0] value, input int width, input string edge_name);
    logic [63:0] mask;
    string bits;
    mask = (64'd1 << width) - 64'd1;
    if ($isunknown(value & mask)) begin
      unknown++;
      if (unknown <= REPORT_LIMIT) begin
        bits = $sformatf("%b", value);
        $display("X %s = %s at the %s edge of %0.3f ns", name, bits.substr(64 - width, 63), edge_name, $realtime);
      end
    end
  endtask

  task automatic sample_all(input string edge_name);
    samples++;
    sample("cmp_ready", 64'(cmp_ready), 1, edge_name);
    sample("dsp_valid", 64'(dsp_valid), 1, edge_name);
    sample("ring_out_valid", 64'(ring_out_valid), 1, edge_name);
    sample("scan_out", 64'(scan_out), 8, edge_name);
    if (dsp_valid === 1'b1) begin
      sample("dsp_data", 64'(dsp_data), 48, edge_name);
    end
    if (ring_out_valid === 1'b1) begin
      sample("ring_out_data", 64'(ring_out_data), 8, edge_name);
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      sample_all("clk");
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      sample_all("ring_clk");
    end
  end

  initial begin
    $display("monitor cmp_ready");
    $display("monitor dsp_valid");
    $display("monitor ring_out_valid");
    $display("monitor scan_out");
    $display("monitor dsp_data when dsp_valid");
    $display("monitor ring_out_data when ring_out_valid");

    // every input defined from the start, with both resets asserted
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    cmp_valid = 1'b0;
    cmp_data = 32'h0;
    dsp_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    checking = 1'b0;

    // release away from either clock's edge
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #3.1 rst_n = 1'b1;
    checking = 1'b1;
    @(posedge ring_clk);
    #7.3 ring_rst_n = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);
    #1;
    $display("final cmp_ready %b dsp_valid %b ring_out_valid %b scan_out %b", cmp_ready, dsp_valid, ring_out_valid,
             scan_out);
    $display("samples %0d unknown %0d", samples, unknown);
    $finish;
  end
endmodule
