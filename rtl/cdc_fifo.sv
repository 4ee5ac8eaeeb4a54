// Clock-crossing FIFO with Gray pointers and a reset handshake between its two sides.
module cdc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  // WRITE SIDE
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_scan_en,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic             wr_link_up,

  // READ SIDE
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_scan_en,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  output logic             rd_link_up
);

  // POINTER CODE
  // A pointer runs over 2*DEPTH positions. Positions are coded from the middle of the
  // reflected Gray sequence, whose two ends differ in the top bit only, so the code
  // steps by one bit at the wrap for any even DEPTH.
  localparam int PTR_BITS   = $clog2(2 * DEPTH);
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int OFFSET     = (1 << (PTR_BITS - 1)) - DEPTH;

  function automatic logic [PTR_BITS-1:0] pointer_code(input logic lap, input logic [INDEX_BITS-1:0] index);
    logic [PTR_BITS-1:0] position;
    position = PTR_BITS'(index) + PTR_BITS'(OFFSET) + (lap ? PTR_BITS'(DEPTH) : PTR_BITS'(0));
    return position ^ (position >> 1);
  endfunction

  localparam logic [PTR_BITS-1:0] ZERO_CODE = pointer_code(1'b0, '0);

  // Side states, coded so that every step changes one bit
  localparam logic [1:0] WR_DOWN    = 2'b00;
  localparam logic [1:0] WR_OFFER   = 2'b01;
  localparam logic [1:0] WR_UP      = 2'b11;
  localparam logic [1:0] WR_LEAVING = 2'b10;
  localparam logic [1:0] RD_DOWN    = 2'b00;
  localparam logic [1:0] RD_ACKED   = 2'b01;
  localparam logic [1:0] RD_UP      = 2'b11;
  localparam logic [1:0] RD_LEAVING = 2'b10;

  // WRITE SIDE STATE
  logic [1:0]            wr_status;
  logic [INDEX_BITS-1:0] wr_index;
  logic                  wr_lap;
  logic [PTR_BITS-1:0]   wr_gray;
  logic [PTR_BITS-1:0]   wr_full_code;   // read pointer code when full
  logic [1:0]            rd_status_sync;
  logic [PTR_BITS-1:0]   rd_gray_sync;
  logic                  write;

  // READ SIDE STATE
  logic [1:0]            rd_status;
  logic [INDEX_BITS-1:0] rd_index;
  logic                  rd_lap;
  logic [PTR_BITS-1:0]   rd_gray;
  logic [1:0]            wr_status_sync;
  logic [PTR_BITS-1:0]   wr_gray_sync;
  logic                  out_full;
  logic                  load;

  // SYNCHRONIZERS
  // None is reset: each side must keep watching the other while it is in reset itself.
  for (genvar b = 0; b < 2; b++) begin : g_status_sync
    sync_cell u_sync_wr_status (.clk(rd_clk), .rst_n(1'b1), .d(wr_status[b]), .q(wr_status_sync[b]));
    sync_cell u_sync_rd_status (.clk(wr_clk), .rst_n(1'b1), .d(rd_status[b]), .q(rd_status_sync[b]));
  end

  for (genvar b = 0; b < PTR_BITS; b++) begin : g_ptr_sync
    sync_cell u_sync_rd_gray (.clk(wr_clk), .rst_n(1'b1), .d(rd_gray[b]), .q(rd_gray_sync[b]));
    sync_cell u_sync_wr_gray (.clk(rd_clk), .rst_n(1'b1), .d(wr_gray[b]), .q(wr_gray_sync[b]));
  end

  // WRITER HANDSHAKE
  // The writer holds its pointer while the reader may use it. Once down, it offers the
  // link again only after the reader has acknowledged the fall and cleared its pointer.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n)
      wr_status <= (wr_status == WR_UP) ? WR_LEAVING : WR_DOWN;
    else begin
      case (wr_status)
        WR_DOWN:
          if (rd_status_sync == RD_ACKED && rd_gray_sync == ZERO_CODE)
            wr_status <= WR_OFFER;
        WR_OFFER:
          if (rd_status_sync == RD_UP)
            wr_status <= WR_UP;
          else if (!rd_status_sync[0])
            wr_status <= WR_DOWN;
        WR_UP:
          if (rd_status_sync != RD_UP)
            wr_status <= WR_LEAVING;
        default:
          wr_status <= WR_DOWN;
      endcase
    end
  end

  assign wr_link_up = wr_rst_n && wr_status == WR_UP && rd_status_sync == RD_UP;
  assign wr_ready   = wr_link_up && rd_gray_sync != wr_full_code;
  assign write      = wr_valid && wr_ready;

  // WRITE POINTER
  logic [INDEX_BITS-1:0] wr_index_next;
  logic                  wr_lap_next;

  always_comb begin
    wr_index_next = wr_index + 1'b1;
    wr_lap_next   = wr_lap;
    if (wr_index == INDEX_BITS'(DEPTH - 1)) begin
      wr_index_next = '0;
      wr_lap_next   = !wr_lap;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (rd_status_sync != RD_UP) begin
      wr_index     <= '0;
      wr_lap       <= 1'b0;
      wr_gray      <= ZERO_CODE;
      wr_full_code <= pointer_code(1'b1, '0);
    end else if (write) begin
      wr_index     <= wr_index_next;
      wr_lap       <= wr_lap_next;
      wr_gray      <= pointer_code(wr_lap_next, wr_index_next);
      wr_full_code <= pointer_code(!wr_lap_next, wr_index_next);
    end
  end

  // ENTRIES
  logic [WIDTH-1:0] stored [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk_in      (wr_clk),
      .enable      (write && wr_index == INDEX_BITS'(i)),
      .test_enable (wr_scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= wr_data;

    assign stored[i] = entry;
  end

  // READER HANDSHAKE
  // The reader acknowledges a writer that went down once it has cleared its own pointer,
  // and takes the link only from a writer that offers it with a cleared pointer.
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n)
      rd_status <= (rd_status == RD_UP) ? RD_LEAVING : RD_DOWN;
    else begin
      case (rd_status)
        RD_DOWN:
          if (!wr_status_sync[0])
            rd_status <= RD_ACKED;
        RD_ACKED:
          if (wr_status_sync == WR_OFFER && wr_gray_sync == ZERO_CODE && rd_gray == ZERO_CODE)
            rd_status <= RD_UP;
        RD_UP:
          if (!wr_status_sync[0])
            rd_status <= RD_ACKED;
        default:
          rd_status <= RD_DOWN;
      endcase
    end
  end

  assign rd_link_up = rd_rst_n && rd_status == RD_UP && wr_status_sync[0];

  // READ POINTER AND OUTPUT REGISTER
  // Words are taken into the output register only when the synchronized write pointer
  // shows them written, which qualifies the crossing of the entries.
  logic [INDEX_BITS-1:0] rd_index_next;
  logic                  rd_lap_next;

  always_comb begin
    rd_index_next = rd_index + 1'b1;
    rd_lap_next   = rd_lap;
    if (rd_index == INDEX_BITS'(DEPTH - 1)) begin
      rd_index_next = '0;
      rd_lap_next   = !rd_lap;
    end
  end

  assign load = rd_link_up && wr_gray_sync != rd_gray && (!out_full || rd_ready);

  always_ff @(posedge rd_clk) begin
    if (!wr_status_sync[0]) begin
      rd_index <= '0;
      rd_lap   <= 1'b0;
      rd_gray  <= ZERO_CODE;
    end else if (load) begin
      rd_index <= rd_index_next;
      rd_lap   <= rd_lap_next;
      rd_gray  <= pointer_code(rd_lap_next, rd_index_next);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_link_up)
      out_full <= 1'b0;
    else if (load)
      out_full <= 1'b1;
    else if (rd_ready)
      out_full <= 1'b0;
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk_in      (rd_clk),
    .enable      (load),
    .test_enable (rd_scan_en),
    .clk_out     (out_clk)
  );

  logic [WIDTH-1:0] selected;

  always_comb begin
    selected = '0;
    for (int i = 0; i < DEPTH; i++)
      selected |= stored[i] & {WIDTH{rd_index == INDEX_BITS'(i)}};
  end

  always_ff @(posedge out_clk)
    rd_data <= selected;

  assign rd_valid = out_full && rd_link_up;

  // CHECKS
  logic [PTR_BITS-1:0] wr_step;

  assign wr_step = wr_gray ^ pointer_code(wr_lap_next, wr_index_next);

  always_ff @(posedge wr_clk) begin
    if (write)
      assert (wr_step != '0 && (wr_step & (wr_step - 1'b1)) == '0);
  end

endmodule
