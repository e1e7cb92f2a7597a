module cirt_clocks (
  input  logic clk_core,
  input  logic win_clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic port_reset,
  input  logic engine_reset,
  input  logic mbist_running,
  output logic win_clk_int,
  output logic ring_clk_int,
  output logic clk_rpt,
  output logic rpt_clk_out,
  output logic rst_core_n,
  output logic rst_win_n,
  output logic rst_ring_n,
  output logic rst_rpt_n,
  output logic rst_port_core_n,
  output logic rst_port_win_n,
  output logic rst_engine_n,
  output logic engine_in_reset,
  output logic port_busy,
  output logic port_held
);

  logic rpt_divider_q;
  logic core_sync_n;
  logic win_sync_n;
  logic ring_sync_n;
  logic rpt_sync_n;
  logic port_request_q;
  logic port_core_hold_q;
  logic port_request_win;
  logic port_win_hold_q;
  logic port_win_ack_q;
  logic port_ack_core;
  logic engine_hold_q;

  // test clock muxes
  cirt_clock_mux u_win_clock_mux (
    .clk0    (win_clk),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (win_clk_int)
  );

  cirt_clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (ring_clk_int)
  );

  // report clock divider
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rpt_divider_q <= 1'b0;
    end else begin
      rpt_divider_q <= !rpt_divider_q;
    end
  end

  cirt_clock_mux u_rpt_clock_mux (
    .clk0    (rpt_divider_q),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_rpt)
  );

  assign rpt_clk_out = !clk_rpt;

  // chip reset release per domain
  cirt_sync u_core_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  cirt_sync u_win_reset_sync (
    .clk   (win_clk_int),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (win_sync_n)
  );

  cirt_sync u_ring_reset_sync (
    .clk   (ring_clk_int),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (ring_sync_n)
  );

  cirt_sync u_rpt_reset_sync (
    .clk   (clk_rpt),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (rpt_sync_n)
  );

  assign rst_core_n = test_mode ? rst_n : core_sync_n;
  assign rst_win_n = test_mode ? rst_n : win_sync_n;
  assign rst_ring_n = test_mode ? rst_n : ring_sync_n;
  assign rst_rpt_n = test_mode ? rst_n : rpt_sync_n;

  // port reset, core side
  // the request changes only after the previous acknowledge has arrived, so both sides always pass through
  // reset together and the fifo pointers restart from zero on both sides
  // the core side leaves reset first, so every word written after a release reaches the writer
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      port_request_q <= 1'b0;
    end else if (!port_request_q && !port_ack_core && port_reset) begin
      port_request_q <= 1'b1;
    end else if (port_request_q && port_ack_core && !port_reset && !mbist_running) begin
      port_request_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      port_core_hold_q <= 1'b1;
    end else begin
      port_core_hold_q <= port_reset || mbist_running || (port_request_q && !port_ack_core);
    end
  end

  // port reset, win side
  cirt_sync u_port_request_sync (
    .clk   (win_clk_int),
    .rst_n (rst_win_n),
    .d     (port_request_q),
    .q     (port_request_win)
  );

  always_ff @(posedge win_clk_int or negedge rst_win_n) begin
    if (!rst_win_n) begin
      port_win_hold_q <= 1'b1;
      port_win_ack_q <= 1'b0;
    end else begin
      port_win_hold_q <= port_request_win;
      port_win_ack_q <= port_request_win;
    end
  end

  cirt_sync u_port_ack_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (port_win_ack_q),
    .q     (port_ack_core)
  );

  assign rst_port_core_n = test_mode ? rst_n : !port_core_hold_q;
  assign rst_port_win_n = test_mode ? rst_n : !port_win_hold_q;
  assign port_busy = port_reset || port_request_q || port_ack_core;
  assign port_held = port_request_q && port_ack_core;

  // engine reset
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      engine_hold_q <= 1'b1;
    end else begin
      engine_hold_q <= engine_reset || mbist_running;
    end
  end

  assign rst_engine_n = test_mode ? rst_n : !engine_hold_q;
  assign engine_in_reset = engine_hold_q;

endmodule
