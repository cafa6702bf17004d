// Four-state reset testbench

`timescale 1ps/1fs

module four_state_tb;

  localparam real PIX_HALF = 420.875;
  localparam real FAB_HALF = 500.0;
  localparam real RING_HALF = 5000.0;
  localparam integer PIX_CHECKS = 256;
  localparam integer FAB_CHECKS = 256;
  localparam integer RING_CHECKS = 24;
  localparam integer CONTROL_COUNT = 8;

  reg clk_pix = 1'b0;
  reg clk_fab = 1'b0;
  reg clk_ring = 1'b0;
  reg rst_pix_n = 1'b0;
  reg rst_fab_n = 1'b0;
  reg rst_ring_n = 1'b0;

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
  wire [15:0] scan_out;

  reg [8*16-1:0] control_name [0:CONTROL_COUNT-1];
  integer samples [0:CONTROL_COUNT-1];
  integer unknown [0:CONTROL_COUNT-1];
  real first_unknown [0:CONTROL_COUNT-1];
  real last_unknown [0:CONTROL_COUNT-1];
  integer domains_done = 0;
  integer failures;
  integer index;

  // Functional inputs idle, scan off, node number strapped to 1
  cac_top dut (
    .clk_pix(clk_pix),
    .rst_pix_n(rst_pix_n),
    .pix_in_tdata(36'd0),
    .pix_in_tvalid(1'b0),
    .pix_in_tuser(1'b0),
    .pix_in_tlast(1'b0),
    .pix_out_tdata(pix_out_tdata),
    .pix_out_tvalid(pix_out_tvalid),
    .pix_out_tuser(pix_out_tuser),
    .pix_out_tlast(pix_out_tlast),
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .fab_in_data(576'd0),
    .fab_in_valid(1'b0),
    .fab_out_data(fab_out_data),
    .fab_out_valid(fab_out_valid),
    .fab_crd_in(8'd0),
    .fab_crd_out(fab_crd_out),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_in_data(16'd0),
    .ring_in_valid(1'b0),
    .ring_in_sop(1'b0),
    .ring_node_id(4'd1),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Functional clocks
  always #(PIX_HALF) clk_pix = !clk_pix;
  always #(FAB_HALF) clk_fab = !clk_fab;
  always #(RING_HALF) clk_ring = !clk_ring;

  // Count the samples of one control output in which any bit is X or Z
  task sample(input integer id, input [15:0] value, input integer width);
    reg [15:0] bits;
    begin
      bits = value & ((17'd1 << width) - 1);
      samples[id] = samples[id] + 1;
      if (^bits === 1'bx) begin
        if (unknown[id] == 0)
          first_unknown[id] = $realtime;
        last_unknown[id] = $realtime;
        unknown[id] = unknown[id] + 1;
      end
    end
  endtask

  // Count the X or Z bits of a data output
  function integer unknown_bits(input [575:0] value, input integer width);
    integer bit_index;
    begin
      unknown_bits = 0;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
        if (value[bit_index] === 1'bx || value[bit_index] === 1'bz)
          unknown_bits = unknown_bits + 1;
    end
  endfunction

  initial begin
    control_name[0] = "pix_out_tvalid";
    control_name[1] = "pix_out_tuser";
    control_name[2] = "pix_out_tlast";
    control_name[3] = "scan_out";
    control_name[4] = "fab_out_valid";
    control_name[5] = "fab_crd_out";
    control_name[6] = "ring_out_valid";
    control_name[7] = "ring_out_sop";
    for (index = 0; index < CONTROL_COUNT; index = index + 1) begin
      samples[index] = 0;
      unknown[index] = 0;
    end
  end

  // Hold every reset for its minimum low time from power-up
  // The ring reset is held for seven clk_ring cycles of an idle ring input, as the chip must hold
  // it after power-up until the forwarding stage has drained.
  initial begin
    $display("reset: all three resets low from 0 ns");
    #4000;
    rst_fab_n = 1'b1;
    $display("reset: rst_fab_n released at %0.3f ns", $realtime / 1000.0);
    #36000;
    rst_pix_n = 1'b1;
    $display("reset: rst_pix_n released at %0.3f ns", $realtime / 1000.0);
    #30000;
    rst_ring_n = 1'b1;
    $display("reset: rst_ring_n released at %0.3f ns", $realtime / 1000.0);
  end

  // Sample each domain's outputs mid-cycle from the third rising edge after its release
  initial begin
    @(posedge rst_pix_n);
    repeat (3) @(posedge clk_pix);
    $display("check: pixel domain from %0.3f ns for %0d cycles", $realtime / 1000.0, PIX_CHECKS);
    repeat (PIX_CHECKS) begin
      @(negedge clk_pix);
      sample(0, pix_out_tvalid, 1);
      sample(1, pix_out_tuser, 1);
      sample(2, pix_out_tlast, 1);
      sample(3, scan_out, 16);
    end
    domains_done = domains_done + 1;
  end

  initial begin
    @(posedge rst_fab_n);
    repeat (3) @(posedge clk_fab);
    $display("check: fabric domain from %0.3f ns for %0d cycles", $realtime / 1000.0, FAB_CHECKS);
    repeat (FAB_CHECKS) begin
      @(negedge clk_fab);
      sample(4, fab_out_valid, 1);
      sample(5, fab_crd_out, 8);
    end
    domains_done = domains_done + 1;
  end

  initial begin
    @(posedge rst_ring_n);
    repeat (3) @(posedge clk_ring);
    $display("check: ring domain from %0.3f ns for %0d cycles", $realtime / 1000.0, RING_CHECKS);
    repeat (RING_CHECKS) begin
      @(negedge clk_ring);
      sample(6, ring_out_valid, 1);
      sample(7, ring_out_sop, 1);
    end
    domains_done = domains_done + 1;
  end

  // Report once every domain is checked
  initial begin
    wait (domains_done == 3);
    failures = 0;
    for (index = 0; index < CONTROL_COUNT; index = index + 1) begin
      if (unknown[index] == 0) begin
        $display("output %0s: known in all %0d samples", control_name[index], samples[index]);
      end else begin
        $display("output %0s: X or Z in %0d of %0d samples, from %0.3f ns to %0.3f ns", control_name[index],
          unknown[index], samples[index], first_unknown[index] / 1000.0, last_unknown[index] / 1000.0);
        failures = failures + 1;
      end
    end
    $display("data %0s: %0d of %0d bits X or Z at the end (not checked)", "pix_out_tdata", unknown_bits(pix_out_tdata, 36), 36);
    $display("data %0s: %0d of %0d bits X or Z at the end (not checked)", "fab_out_data", unknown_bits(fab_out_data, 576), 576);
    $display("data %0s: %0d of %0d bits X or Z at the end (not checked)", "ring_out_data", unknown_bits(ring_out_data, 16), 16);
    if (failures == 0)
      $display("bench: every control output known");
    else
      $display("bench: %0d control outputs X or Z after reset", failures);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1000000;
    $display("bench: timeout");
    $finish;
  end

endmodule
