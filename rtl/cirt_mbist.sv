module cirt_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        port_reset,
  input  logic        engine_reset,
  output logic        running,
  output logic        done,
  output logic        refused,
  output logic [10:0] fail,
  output logic        bist_pair_odd,
  output logic        bist_en,
  output logic [10:0] bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic [63:0] bist_din,
  output logic [63:0] bist_bm,
  input  logic [63:0] dout_buf0,
  input  logic [63:0] dout_buf1,
  input  logic [63:0] dout_state,
  input  logic [63:0] dout_pair0,
  input  logic [63:0] dout_pair1,
  input  logic [63:0] dout_pair2,
  input  logic [63:0] dout_pair3
);

  localparam logic [10:0] GROUP_BUFFERS = 11'b100_0000_0011;
  localparam logic [10:0] GROUP_EVEN_REFS = 11'b001_0101_0100;
  localparam logic [10:0] GROUP_ODD_REFS = 11'b010_1010_1000;
  localparam logic [10:0] STATE_MEMORY = 11'b100_0000_0000;

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    ENABLE,
    MARCH,
    GAP,
    DRAIN,
    DISABLE
  } phase_t;

  phase_t      phase_q;
  logic [1:0]  group_q;
  logic [2:0]  element_q;
  logic        second_q;
  logic [8:0]  address_q;
  logic [1:0]  wait_q;
  logic        running_q;
  logic        done_q;
  logic        refused_q;
  logic [10:0] fail_q;
  logic        bist_en_q;
  logic [10:0] men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic        pattern_q;
  logic        check_1_q;
  logic        check_2_q;
  logic        expect_1_q;
  logic        expect_2_q;
  logic [10:0] compare_1_q;
  logic [10:0] compare_2_q;
  logic [10:0] mismatch_q;

  logic        accept;
  logic        abort;
  logic        op_write;
  logic        op_value;
  logic        element_down;
  logic        element_single;
  logic        address_last;
  logic [10:0] group_men;
  logic [6:0]  source_mismatch;
  logic [10:0] memory_mismatch;

  assign accept = start && port_reset && engine_reset && !running_q;
  assign abort = !port_reset || !engine_reset;

  // march c-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign element_single = element_q == 3'd0 || element_q == 3'd5;
  assign element_down = element_q == 3'd3 || element_q == 3'd4;
  assign op_write = element_q == 3'd0 || second_q;
  assign address_last = element_down ? address_q == 9'd0 : address_q == 9'd511;

  always_comb begin
    case (element_q)
      3'd0: op_value = 1'b0;
      3'd1: op_value = second_q;
      3'd2: op_value = !second_q;
      3'd3: op_value = second_q;
      3'd4: op_value = !second_q;
      default: op_value = 1'b0;
    endcase
  end

  // the state memory has 256 rows and takes part only in the lower half of the address range
  always_comb begin
    case (group_q)
      2'd0: group_men = address_q[8] ? GROUP_BUFFERS & ~STATE_MEMORY : GROUP_BUFFERS;
      2'd1: group_men = GROUP_EVEN_REFS;
      default: group_men = GROUP_ODD_REFS;
    endcase
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      group_q <= 2'd0;
      element_q <= 3'd0;
      second_q <= 1'b0;
      address_q <= 9'd0;
      wait_q <= 2'd0;
    end else begin
      case (phase_q)
        IDLE: begin
          if (accept) begin
            phase_q <= PREPARE;
            group_q <= 2'd0;
          end
        end
        PREPARE: begin
          phase_q <= phase_t'(abort ? DRAIN : ENABLE);
          wait_q <= 2'd3;
        end
        ENABLE: begin
          phase_q <= phase_t'(abort ? DRAIN : MARCH);
          element_q <= 3'd0;
          second_q <= 1'b0;
          address_q <= 9'd0;
        end
        MARCH: begin
          if (abort) begin
            phase_q <= DRAIN;
            wait_q <= 2'd3;
          end else if (!element_single && !second_q) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            if (!address_last) begin
              address_q <= element_down ? address_q - 9'd1 : address_q + 9'd1;
            end else if (element_q != 3'd5) begin
              element_q <= element_q + 3'd1;
              address_q <= element_q == 3'd2 || element_q == 3'd3 ? 9'd511 : 9'd0;
            end else begin
              phase_q <= phase_t'(group_q == 2'd2 ? DRAIN : GAP);
              wait_q <= 2'd3;
            end
          end
        end
        GAP: begin
          if (abort) begin
            phase_q <= DRAIN;
            wait_q <= 2'd3;
          end else if (wait_q != 2'd0) begin
            wait_q <= wait_q - 2'd1;
          end else begin
            phase_q <= MARCH;
            group_q <= group_q + 2'd1;
            element_q <= 3'd0;
            second_q <= 1'b0;
            address_q <= 9'd0;
          end
        end
        DRAIN: begin
          if (wait_q != 2'd0) begin
            wait_q <= wait_q - 2'd1;
          end else begin
            phase_q <= DISABLE;
          end
        end
        default: begin
          phase_q <= IDLE;
        end
      endcase
    end
  end

  // registered bist outputs
  // every memory enable stays low for one cycle either side of a bist_en change, as the macro requires
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      men_q <= 11'd0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      addr_q <= 9'd0;
      pattern_q <= 1'b0;
    end else begin
      bist_en_q <= phase_q == ENABLE || phase_q == MARCH || phase_q == GAP || (phase_q == DRAIN && wait_q != 2'd0) || (phase_q == PREPARE && !abort);
      men_q <= phase_q == MARCH && !abort ? group_men : 11'd0;
      wen_q <= op_write;
      ren_q <= !op_write;
      addr_q <= address_q;
      pattern_q <= op_value;
    end
  end

  // read check pipeline, compared at the core's registered dout two cycles after the read is driven
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1_q <= 1'b0;
      check_2_q <= 1'b0;
      expect_1_q <= 1'b0;
      expect_2_q <= 1'b0;
      compare_1_q <= 11'd0;
      compare_2_q <= 11'd0;
    end else begin
      check_1_q <= ren_q && |men_q;
      check_2_q <= check_1_q;
      expect_1_q <= pattern_q;
      expect_2_q <= expect_1_q;
      compare_1_q <= men_q;
      compare_2_q <= compare_1_q;
    end
  end

  assign source_mismatch[0] = dout_buf0 != {64{expect_2_q}};
  assign source_mismatch[1] = dout_buf1 != {64{expect_2_q}};
  assign source_mismatch[2] = dout_pair0 != {64{expect_2_q}};
  assign source_mismatch[3] = dout_pair1 != {64{expect_2_q}};
  assign source_mismatch[4] = dout_pair2 != {64{expect_2_q}};
  assign source_mismatch[5] = dout_pair3 != {64{expect_2_q}};
  assign source_mismatch[6] = dout_state != {64{expect_2_q}};

  assign memory_mismatch = {source_mismatch[6], source_mismatch[5], source_mismatch[5], source_mismatch[4], source_mismatch[4], source_mismatch[3], source_mismatch[3], source_mismatch[2], source_mismatch[2], source_mismatch[1], source_mismatch[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= 11'd0;
    end else begin
      mismatch_q <= check_2_q ? compare_2_q & memory_mismatch : 11'd0;
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      done_q <= 1'b0;
      refused_q <= 1'b0;
      fail_q <= 11'd0;
    end else begin
      if (accept) begin
        running_q <= 1'b1;
        done_q <= 1'b0;
        refused_q <= 1'b0;
        fail_q <= 11'd0;
      end else begin
        if (start) begin
          refused_q <= 1'b1;
        end
        if (phase_q == DISABLE) begin
          running_q <= 1'b0;
          done_q <= 1'b1;
        end
        fail_q <= fail_q | mismatch_q;
      end
    end
  end

  assign running = running_q;
  assign done = done_q;
  assign refused = refused_q;
  assign fail = fail_q;
  assign bist_pair_odd = group_q == 2'd2;
  assign bist_en = bist_en_q;
  assign bist_men = men_q;
  assign bist_wen = wen_q;
  assign bist_ren = ren_q;
  assign bist_addr = addr_q;
  assign bist_din = {64{pattern_q}};
  assign bist_bm = {64{1'b1}};

endmodule
