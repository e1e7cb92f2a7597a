module cirt_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_din,
  output logic        ring_dout,
  output logic        request_toggle,
  output logic [39:0] request_frame,
  input  logic        response_toggle,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAITING,
    SENDING
  } stage_t;

  stage_t      stage_q;
  logic [40:0] shift_q;
  logic [5:0]  send_count_q;
  logic        request_toggle_q;
  logic [39:0] frame_q;
  logic        response_toggle_sync;
  logic        capture;
  logic        respond;

  cirt_sync u_response_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (response_toggle),
    .q     (response_toggle_sync)
  );

  assign capture = stage_q == IDLE && shift_q[40];
  assign respond = stage_q == WAITING && response_toggle_sync == request_toggle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= IDLE;
      send_count_q <= 6'd0;
    end else begin
      case (stage_q)
        IDLE: begin
          if (capture) begin
            stage_q <= WAITING;
          end
        end
        WAITING: begin
          if (respond) begin
            stage_q <= SENDING;
            send_count_q <= 6'd40;
          end
        end
        default: begin
          if (send_count_q == 6'd0) begin
            stage_q <= IDLE;
          end else begin
            send_count_q <= send_count_q - 6'd1;
          end
        end
      endcase
    end
  end

  // shift stage, a write answers with its own data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q <= '0;
    end else if (capture) begin
      shift_q <= {40'd0, ring_din};
    end else if (respond) begin
      shift_q <= {1'b1, frame_q[39:32], frame_q[39] ? frame_q[31:0] : response_data};
    end else begin
      shift_q <= {shift_q[39:0], ring_din};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q <= '0;
      request_toggle_q <= 1'b0;
    end else if (capture) begin
      frame_q <= shift_q[39:0];
      request_toggle_q <= !request_toggle_q;
    end
  end

  // a captured frame ends here, so nothing leaves the stage while it is idle
  assign ring_dout = stage_q != IDLE && shift_q[40];
  assign request_toggle = request_toggle_q;
  assign request_frame = frame_q;

endmodule
