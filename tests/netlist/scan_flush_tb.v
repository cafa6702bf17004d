// Scan shift testbench

`timescale 1ps/1ps

module scan_flush_tb;

  localparam integer PERIOD = 10000;
  localparam integer MAX_CYCLES = 65536;

  reg clk_pix = 1'b0;
  reg clk_fab = 1'b0;
  reg clk_ring = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  wire [35:0] pix_out_tdata;
  wire pix_out_tvalid;
  wire pix_out_tuser;
  wire pix_out_tlast;
  wire [575:0] fab_out_data;
  wire fab_out_valid;
  wire [7:0] fab_crd_out;
  wire [15:0] ring_out_data;
  wire ring_out_valid;
  wire ring_out_sop;

  reg [15:0] pattern [0:MAX_CYCLES-1];
  reg [8*512-1:0] pattern_file;
  reg [8*512-1:0] result_file;
  integer cycles;
  integer cycle;
  integer results;

  // Resets held inactive, functional inputs idle
  cac_top dut (
    .clk_pix(clk_pix),
    .rst_pix_n(1'b1),
    .pix_in_tdata(36'd0),
    .pix_in_tvalid(1'b0),
    .pix_in_tuser(1'b0),
    .pix_in_tlast(1'b0),
    .pix_out_tdata(pix_out_tdata),
    .pix_out_tvalid(pix_out_tvalid),
    .pix_out_tuser(pix_out_tuser),
    .pix_out_tlast(pix_out_tlast),
    .clk_fab(clk_fab),
    .rst_fab_n(1'b1),
    .fab_in_data(576'd0),
    .fab_in_valid(1'b0),
    .fab_out_data(fab_out_data),
    .fab_out_valid(fab_out_valid),
    .fab_crd_in(8'd0),
    .fab_crd_out(fab_crd_out),
    .clk_ring(clk_ring),
    .rst_ring_n(1'b1),
    .ring_in_data(16'd0),
    .ring_in_valid(1'b0),
    .ring_in_sop(1'b0),
    .ring_node_id(4'd1),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift clocks at 100 MHz
  always #(PERIOD / 2) clk_pix = !clk_pix;
  always #(PERIOD / 2) clk_fab = !clk_fab;
  always #(PERIOD / 2) clk_ring = !clk_ring;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("patterns=%s", pattern_file)
        || !$value$plusargs("results=%s", result_file)) begin
      $display("FAIL: the bench needs +cycles, +patterns and +results");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("FAIL: %0d shift cycles is out of range", cycles);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    results = $fopen(result_file, "w");

    // Sample scan_out, then present the next bit, a quarter period before each rising edge
    #(PERIOD / 4);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      $fdisplay(results, "%b", scan_out);
      scan_in = pattern[cycle];
      if (cycle % 500 == 0)
        $display("shift: cycle %0d of %0d", cycle, cycles);
      #PERIOD;
    end
    $fclose(results);
    $display("shift: done after %0d cycles", cycles);
    $finish;
  end

endmodule
