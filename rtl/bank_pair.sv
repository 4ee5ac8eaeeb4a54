// Two 128-bit SRAMs used as one 256-bit bank, driven straight from the calendar muxes.
module bank_pair #(
  parameter int TAG_BITS = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                request_valid,
  input  logic                request_write,
  input  logic [7:0]          request_row,
  input  logic [255:0]        request_data,
  input  logic [TAG_BITS-1:0] request_tag,
  output logic [255:0]        read_data_n,   // complement of the row read, meaningful only with read_valid
  output logic                read_valid,
  output logic [TAG_BITS-1:0] read_tag
);

  // MEMORIES
  // The requests come from the boundary and reader registers through the
  // calendar muxes, with no register of their own in front of the SRAMs.
  // Rows hold the complement of the data. The flops on both sides offer only
  // an inverted output, so the data then passes without an inverter per bit.
  sram_256x128 u_high (
    .clk        (clk),
    .enable     (request_valid),
    .write      (request_write),
    .address    (request_row),
    .write_data (~request_data[255:128]),
    .read_data  (read_data_n[255:128])
  );

  sram_256x128 u_low (
    .clk        (clk),
    .enable     (request_valid),
    .write      (request_write),
    .address    (request_row),
    .write_data (~request_data[127:0]),
    .read_data  (read_data_n[127:0])
  );

  // READ QUALIFIER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= request_valid && !request_write;
    end
  end

  always_ff @(posedge clk) begin
    read_tag <= request_tag;
  end

endmodule
