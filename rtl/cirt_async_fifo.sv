module cirt_async_fifo #(
  parameter int WIDTH = 17
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  logic [WIDTH-1:0] storage_q [8];
  logic [3:0]       write_binary_q;
  logic [3:0]       write_gray_q;
  logic [3:0]       write_binary_next;
  logic [3:0]       read_binary_q;
  logic [3:0]       read_gray_q;
  logic [3:0]       read_binary_next;
  logic [3:0]       write_gray_at_read;
  logic [3:0]       read_gray_at_write;
  logic             write_enable;
  logic             read_enable;

  // write side
  assign write_enable = write && !full;
  assign write_binary_next = write_binary_q + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary_q <= 4'd0;
      write_gray_q <= 4'd0;
    end else if (write_enable) begin
      write_binary_q <= write_binary_next;
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      storage_q[write_binary_q[2:0]] <= write_data;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_read_pointer_sync
    cirt_sync u_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray_q[i]),
      .q     (read_gray_at_write[i])
    );
  end

  assign full = write_gray_q == {~read_gray_at_write[3:2], read_gray_at_write[1:0]};

  // read side
  assign read_enable = read && !empty;
  assign read_binary_next = read_binary_q + 4'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary_q <= 4'd0;
      read_gray_q <= 4'd0;
    end else if (read_enable) begin
      read_binary_q <= read_binary_next;
      read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_write_pointer_sync
    cirt_sync u_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray_q[i]),
      .q     (write_gray_at_read[i])
    );
  end

  assign empty = read_gray_q == write_gray_at_read;
  assign read_data = storage_q[read_binary_q[2:0]];

endmodule
