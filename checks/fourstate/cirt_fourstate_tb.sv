`timescale 1ns/1ps

module cirt_fourstate_tb;

  localparam real CORE_HALF = 4.34;
  localparam real WIN_HALF = 6.51;
  localparam real RING_HALF = 50.0;
  localparam real RESET_NS = 400.0;
  localparam real SETTLE_NS = 1000.0;
  localparam real IDLE_NS = 20000.0;
  localparam real REPORT_WAIT_NS = 10000.0;

  logic clk_core = 1'b0;
  logic win_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic win_valid = 1'b0;
  logic [15:0] win_data = 16'h0000;
  logic ring_din = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  wire rpt_clk;
  wire rpt_valid;
  wire [7:0] rpt_data;
  wire ring_dout;

  cirt_chip dut (
    .win_clk   (win_clk),
    .win_valid (win_valid),
    .win_data  (win_data),
    .rpt_clk   (rpt_clk),
    .rpt_valid (rpt_valid),
    .rpt_data  (rpt_data),
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .ring_clk  (ring_clk),
    .ring_din  (ring_din),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .ring_dout (ring_dout)
  );

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(WIN_HALF) win_clk = ~win_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  logic [15:0] window [0:207];
  logic [63:0] expected [0:1];
  logic checking = 1'b0;
  int errors = 0;
  int unknown_samples = 0;

  // outputs at every core clock edge once reset has acted
  // a reduction finds x and z here because icarus 13 returns 1 for $isunknown of a concatenation of nets
  always @(clk_core) begin
    if (checking && (^{rpt_clk, rpt_valid, rpt_data, ring_dout}) === 1'bx) begin
      unknown_samples++;
      if (unknown_samples <= 10) begin
        $display("%t unknown output rpt_clk=%b rpt_valid=%b rpt_data=%b ring_dout=%b", $realtime, rpt_clk, rpt_valid,
                 rpt_data, ring_dout);
      end
    end
  end

  // rpt_valid between edges too
  always @(rpt_valid) begin
    if (checking && (rpt_valid === 1'bx || rpt_valid === 1'bz)) begin
      unknown_samples++;
      $display("%t rpt_valid went %b", $realtime, rpt_valid);
    end
  end

  // report bytes at the receiver's edge
  int valid_bytes = 0;
  int reports = 0;
  logic valid_last = 1'b0;
  logic [63:0] report_bytes = 64'd0;

  always @(posedge rpt_clk) begin
    if (checking) begin
      if (rpt_valid === 1'b1) begin
        if (valid_last !== 1'b1) begin
          reports++;
        end
        if (valid_bytes < 8) begin
          report_bytes = {report_bytes[55:0], rpt_data};
        end
        valid_bytes++;
      end
      valid_last = rpt_valid;
    end
  end

  initial begin
    $readmemh("tests/cases/latency.win.hex", window);
    $readmemh("tests/cases/latency.rpt.hex", expected);
    if ((^window[0]) === 1'bx || (^window[103]) === 1'bx || (^expected[0]) === 1'bx) begin
      $display("cannot read tests/cases/latency.win.hex or latency.rpt.hex");
      $display("FOURSTATE FAIL");
      $fatal(1);
    end

    // assert reset after time zero, so every asynchronous reset sees its falling edge
    #1;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    #(SETTLE_NS);
    checking = 1'b1;
    $display("%t checking outputs from %0.0f ns after reset release", $realtime, SETTLE_NS);

    #(IDLE_NS - SETTLE_NS);
    if (valid_bytes != 0) begin
      $display("%t report bytes seen with no traffic: %0d", $realtime, valid_bytes);
      errors++;
    end

    // one window, driven on the falling edge
    @(negedge win_clk);
    for (int i = 0; i < 104; i++) begin
      win_valid = 1'b1;
      win_data = window[i];
      @(negedge win_clk);
    end
    win_valid = 1'b0;
    win_data = 16'h0000;

    #(REPORT_WAIT_NS);
    if (reports != 1 || valid_bytes != 8) begin
      $display("expected one 8-byte report, saw %0d reports and %0d valid bytes", reports, valid_bytes);
      errors++;
    end else if (report_bytes !== expected[0]) begin
      $display("report %h, expected %h", report_bytes, expected[0]);
      errors++;
    end else begin
      $display("report %h as expected", report_bytes);
    end

    if (unknown_samples != 0) begin
      $display("unknown output samples: %0d", unknown_samples);
      errors++;
    end

    if (errors == 0) begin
      $display("FOURSTATE PASS");
      $finish;
    end else begin
      $display("FOURSTATE FAIL");
      $fatal(1);
    end
  end

endmodule
