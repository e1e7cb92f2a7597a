module cirt_chip (
  input  wire win_clk,
  input  wire win_valid,
  input  wire [15:0] win_data,
  output wire rpt_clk,
  output wire rpt_valid,
  output wire [7:0] rpt_data,
  input  wire clk_core,
  input  wire rst_n,
  input  wire ring_clk,
  input  wire ring_din,
  input  wire test_mode,
  input  wire scan_en,
  output wire ring_dout
);

  logic core_clk_core;
  logic core_win_clk;
  logic core_ring_clk;
  logic core_rst_n;
  logic core_test_mode;
  logic core_scan_en;
  logic core_win_valid;
  logic [15:0] core_win_data;
  logic core_ring_din;
  logic core_rpt_clk;
  logic core_rpt_valid;
  logic [7:0] core_rpt_data;
  logic core_ring_dout;

  // input pads
  (* keep *) sg13g2_IOPadIn u_pad_win_clk (
    .pad (win_clk),
    .p2c (core_win_clk)
  );

  (* keep *) sg13g2_IOPadIn u_pad_win_valid (
    .pad (win_valid),
    .p2c (core_win_valid)
  );

  for (genvar i = 0; i < 16; i++) begin : gen_win_data
    (* keep *) sg13g2_IOPadIn u_pad (
      .pad (win_data[i]),
      .p2c (core_win_data[i])
    );
  end

  (* keep *) sg13g2_IOPadIn u_pad_clk_core (
    .pad (clk_core),
    .p2c (core_clk_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (core_rst_n)
  );

  (* keep *) sg13g2_IOPadIn u_pad_ring_clk (
    .pad (ring_clk),
    .p2c (core_ring_clk)
  );

  (* keep *) sg13g2_IOPadIn u_pad_ring_din (
    .pad (ring_din),
    .p2c (core_ring_din)
  );

  (* keep *) sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (core_test_mode)
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (core_scan_en)
  );

  // output pads
  (* keep *) sg13g2_IOPadOut30mA u_pad_rpt_clk (
    .c2p (core_rpt_clk),
    .pad (rpt_clk)
  );

  (* keep *) sg13g2_IOPadOut30mA u_pad_rpt_valid (
    .c2p (core_rpt_valid),
    .pad (rpt_valid)
  );

  for (genvar i = 0; i < 8; i++) begin : gen_rpt_data
    (* keep *) sg13g2_IOPadOut30mA u_pad (
      .c2p (core_rpt_data[i]),
      .pad (rpt_data[i])
    );
  end

  (* keep *) sg13g2_IOPadOut30mA u_pad_ring_dout (
    .c2p (core_ring_dout),
    .pad (ring_dout)
  );

  // core supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();

  // i/o supply pads
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();

  cirt_core u_core (
    .clk_core  (core_clk_core),
    .win_clk   (core_win_clk),
    .ring_clk  (core_ring_clk),
    .rst_n     (core_rst_n),
    .test_mode (core_test_mode),
    .scan_en   (core_scan_en),
    .win_valid (core_win_valid),
    .win_data  (core_win_data),
    .ring_din  (core_ring_din),
    .scan_in   (core_win_data[7:0]),
    .rpt_clk   (core_rpt_clk),
    .rpt_valid (core_rpt_valid),
    .rpt_data  (core_rpt_data),
    .ring_dout (core_ring_dout)
  );

endmodule
