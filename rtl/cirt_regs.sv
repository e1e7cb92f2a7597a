module cirt_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_request_toggle,
  input  logic [39:0] ring_request_frame,
  output logic        ring_response_toggle,
  output logic [31:0] ring_response_data,
  output logic        engine_enable,
  output logic        port_reset,
  output logic        engine_reset,
  output logic [2:0]  leak_shift,
  output logic [7:0]  edge_ratio,
  output logic [15:0] filter_r,
  output logic [15:0] filter_q0,
  output logic [15:0] filter_q1,
  input  logic        engine_idle,
  input  logic [4:0]  pool_count,
  input  logic        port_busy,
  input  logic        port_held,
  input  logic        engine_in_reset,
  output logic        mbist_start,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic        mbist_refused,
  input  logic [10:0] mbist_fail,
  input  logic        drop_pulse,
  input  logic        sync_error_pulse,
  input  logic        window_pulse,
  input  logic        report_pulse,
  output logic        mem_request,
  output logic        mem_write,
  output logic [3:0]  mem_select,
  output logic [8:0]  mem_row,
  output logic [63:0] mem_wdata,
  input  logic        mem_done,
  input  logic [63:0] mem_rdata
);

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_MBIST_CTRL = 7'h03;
  localparam logic [6:0] ADDR_DROP_COUNT = 7'h04;
  localparam logic [6:0] ADDR_SYNC_ERRORS = 7'h05;
  localparam logic [6:0] ADDR_WINDOW_COUNT = 7'h06;
  localparam logic [6:0] ADDR_REPORT_COUNT = 7'h07;
  localparam logic [6:0] ADDR_LEAK_SHIFT = 7'h08;
  localparam logic [6:0] ADDR_EDGE_RATIO = 7'h09;
  localparam logic [6:0] ADDR_FILTER_R = 7'h0A;
  localparam logic [6:0] ADDR_FILTER_Q0 = 7'h0B;
  localparam logic [6:0] ADDR_FILTER_Q1 = 7'h0C;
  localparam logic [6:0] ADDR_MEM_ADDR = 7'h10;
  localparam logic [6:0] ADDR_MEM_DATA_LO = 7'h11;
  localparam logic [6:0] ADDR_MEM_DATA_HI = 7'h12;
  localparam logic [6:0] ADDR_MEM_CMD = 7'h13;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    SETTLE
  } access_t;

  access_t     access_q;
  logic        request_sync;
  logic        request_seen_q;
  logic        response_toggle_q;
  logic [31:0] response_q;
  logic        write_q;
  logic [6:0]  addr_q;
  logic [31:0] data_q;
  logic        control_write_q;
  logic        mem_command_q;
  logic        engine_enable_q;
  logic        port_reset_q;
  logic        engine_reset_q;
  logic [2:0]  leak_shift_q;
  logic [7:0]  edge_ratio_q;
  logic [15:0] filter_r_q;
  logic [15:0] filter_q0_q;
  logic [15:0] filter_q1_q;
  logic [12:0] mem_addr_q;
  logic [63:0] mem_data_q;
  logic        mem_request_q;
  logic        mem_write_q;
  logic        mem_refused_q;
  logic        mbist_start_q;
  logic [15:0] drop_count_q;
  logic [15:0] sync_errors_q;
  logic [15:0] window_count_q;
  logic [15:0] report_count_q;
  logic        new_request;
  logic        do_write;
  logic        mem_allowed;
  logic        mem_command;
  logic        settled;
  logic [31:0] read_value;

  cirt_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_request_toggle),
    .q     (request_sync)
  );

  // access sequence: take the held frame, apply it, wait for its effect, then acknowledge
  assign new_request = access_q == IDLE && request_sync != request_seen_q;
  assign do_write = access_q == ACCESS && write_q;
  assign mem_allowed = !mbist_running && ((!engine_enable_q && engine_idle) || engine_in_reset);
  assign mem_command = do_write && addr_q == ADDR_MEM_CMD && (data_q[1:0] == 2'd1 || data_q[1:0] == 2'd2);

  always_comb begin
    settled = 1'b1;
    if (control_write_q) begin
      settled = (port_reset_q ? port_held : !port_busy) && engine_in_reset == engine_reset_q;
    end
    if (mem_command_q) begin
      settled = !mem_request_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= IDLE;
      request_seen_q <= 1'b0;
      response_toggle_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= 7'd0;
      data_q <= 32'd0;
      control_write_q <= 1'b0;
      mem_command_q <= 1'b0;
    end else begin
      case (access_q)
        IDLE: begin
          if (new_request) begin
            access_q <= ACCESS;
            request_seen_q <= request_sync;
            write_q <= ring_request_frame[39];
            addr_q <= ring_request_frame[38:32];
            data_q <= ring_request_frame[31:0];
          end
        end
        ACCESS: begin
          access_q <= SETTLE;
          control_write_q <= do_write && addr_q == ADDR_CONTROL;
          mem_command_q <= mem_command && mem_allowed;
        end
        default: begin
          if (settled) begin
            access_q <= IDLE;
            response_toggle_q <= request_seen_q;
            control_write_q <= 1'b0;
            mem_command_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // read data are taken in the access cycle, a read of MEM_DATA after a command sees the memory word
  always_comb begin
    read_value = 32'd0;
    case (addr_q)
      ADDR_ID: read_value = 32'h43495254;
      ADDR_CONTROL: read_value = {29'd0, engine_reset_q, port_reset_q, engine_enable_q};
      ADDR_STATUS: read_value = {21'd0, pool_count, mem_refused_q, mbist_refused, mbist_done, mbist_running, port_busy, engine_idle};
      ADDR_MBIST_CTRL: read_value = {21'd0, mbist_fail};
      ADDR_DROP_COUNT: read_value = {16'd0, drop_count_q};
      ADDR_SYNC_ERRORS: read_value = {16'd0, sync_errors_q};
      ADDR_WINDOW_COUNT: read_value = {16'd0, window_count_q};
      ADDR_REPORT_COUNT: read_value = {16'd0, report_count_q};
      ADDR_LEAK_SHIFT: read_value = {29'd0, leak_shift_q};
      ADDR_EDGE_RATIO: read_value = {24'd0, edge_ratio_q};
      ADDR_FILTER_R: read_value = {16'd0, filter_r_q};
      ADDR_FILTER_Q0: read_value = {16'd0, filter_q0_q};
      ADDR_FILTER_Q1: read_value = {16'd0, filter_q1_q};
      ADDR_MEM_ADDR: read_value = {19'd0, mem_addr_q};
      ADDR_MEM_DATA_LO: read_value = mem_data_q[31:0];
      ADDR_MEM_DATA_HI: read_value = mem_data_q[63:32];
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_q <= 32'd0;
    end else if (access_q == ACCESS) begin
      response_q <= write_q ? data_q : read_value;
    end
  end

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_enable_q <= 1'b1;
      port_reset_q <= 1'b0;
      engine_reset_q <= 1'b0;
      leak_shift_q <= 3'd3;
      edge_ratio_q <= 8'd64;
      filter_r_q <= 16'd4096;
      filter_q0_q <= 16'd16;
      filter_q1_q <= 16'd16;
      mem_addr_q <= 13'd0;
    end else if (do_write) begin
      case (addr_q)
        ADDR_CONTROL: begin
          engine_enable_q <= data_q[0];
          port_reset_q <= data_q[1];
          engine_reset_q <= data_q[2];
        end
        ADDR_LEAK_SHIFT: leak_shift_q <= data_q[2:0];
        ADDR_EDGE_RATIO: edge_ratio_q <= data_q[7:0];
        ADDR_FILTER_R: filter_r_q <= data_q[15:0];
        ADDR_FILTER_Q0: filter_q0_q <= data_q[15:0];
        ADDR_FILTER_Q1: filter_q1_q <= data_q[15:0];
        ADDR_MEM_ADDR: mem_addr_q <= data_q[12:0];
        default: ;
      endcase
    end
  end

  // memory access port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_data_q <= 64'd0;
    end else if (mem_request_q && mem_done && !mem_write_q) begin
      mem_data_q <= mem_rdata;
    end else if (do_write && addr_q == ADDR_MEM_DATA_LO) begin
      mem_data_q[31:0] <= data_q;
    end else if (do_write && addr_q == ADDR_MEM_DATA_HI) begin
      mem_data_q[63:32] <= data_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_request_q <= 1'b0;
      mem_write_q <= 1'b0;
      mem_refused_q <= 1'b0;
    end else if (mem_command) begin
      mem_request_q <= mem_allowed;
      mem_write_q <= data_q[1];
      mem_refused_q <= !mem_allowed;
    end else if (mem_done) begin
      mem_request_q <= 1'b0;
    end
  end

  assign mem_request = mem_request_q;
  assign mem_write = mem_write_q;
  assign mem_select = mem_addr_q[12:9];
  assign mem_row = mem_addr_q[8:0];
  assign mem_wdata = mem_data_q;

  // mbist start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start_q <= 1'b0;
    end else begin
      mbist_start_q <= do_write && addr_q == ADDR_MBIST_CTRL && data_q[0];
    end
  end

  // event counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count_q <= 16'd0;
      sync_errors_q <= 16'd0;
      window_count_q <= 16'd0;
      report_count_q <= 16'd0;
    end else begin
      if (drop_pulse && drop_count_q != 16'hFFFF) begin
        drop_count_q <= drop_count_q + 16'd1;
      end
      if (sync_error_pulse && sync_errors_q != 16'hFFFF) begin
        sync_errors_q <= sync_errors_q + 16'd1;
      end
      if (window_pulse) begin
        window_count_q <= window_count_q + 16'd1;
      end
      if (report_pulse) begin
        report_count_q <= report_count_q + 16'd1;
      end
    end
  end

  assign ring_response_toggle = response_toggle_q;
  assign ring_response_data = response_q;
  assign engine_enable = engine_enable_q;
  assign port_reset = port_reset_q;
  assign engine_reset = engine_reset_q;
  assign leak_shift = leak_shift_q;
  assign edge_ratio = edge_ratio_q;
  assign filter_r = filter_r_q;
  assign filter_q0 = filter_q0_q;
  assign filter_q1 = filter_q1_q;
  assign mbist_start = mbist_start_q;

endmodule
