// Two 128-bit SRAMs used as one 256-bit bank with request and read-tag registers.
module bank_pair #(
  parameter int TAG_BITS = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                request_valid,
  input  logic                request_write,
  input  logic [7:0]          request_row,
  input  logic [255:0]        request_data,
  input  logic [TAG_BITS-1:0] request_tag,
  output logic [255:0]        read_data,     // SRAM outputs, meaningful only with read_valid
  output logic                read_valid,
  output logic [TAG_BITS-1:0] read_tag
);

  // REQUEST REGISTERS
  logic                enable_q;
  logic                write_q;
  logic [7:0]          row_q;
  logic [255:0]        data_q;
  logic [TAG_BITS-1:0] tag_q;
  logic                data_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      enable_q <= request_valid;
      write_q  <= request_write;
    end
  end

  always_ff @(posedge clk) begin
    row_q <= request_row;
    tag_q <= request_tag;
  end

  clock_gate u_data_gate (
    .clk_in      (clk),
    .enable      (request_valid && request_write),
    .test_enable (scan_en),
    .clk_out     (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_q <= request_data;
  end

  // MEMORIES
  sram_256x128 u_high (
    .clk        (clk),
    .enable     (enable_q),
    .write      (write_q),
    .address    (row_q),
    .write_data (data_q[255:128]),
    .read_data  (read_data[255:128])
  );

  sram_256x128 u_low (
    .clk        (clk),
    .enable     (enable_q),
    .write      (write_q),
    .address    (row_q),
    .write_data (data_q[127:0]),
    .read_data  (read_data[127:0])
  );

  // READ QUALIFIER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= enable_q && !write_q;
    end
  end

  always_ff @(posedge clk) begin
    read_tag <= tag_q;
  end

endmodule
