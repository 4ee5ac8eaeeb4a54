// Event count carried to another clock as a Gray code, with the reset handshake of cdc_fifo.
module cdc_count #(
  parameter int WIDTH = 8
) (
  // SOURCE SIDE
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [2:0]       src_add,       // 0 to 4 events this cycle
  output logic             src_link_up,

  // DESTINATION SIDE
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_count,     // events since the link came up, wrapping
  output logic             dst_link_up
);

  // Side states, coded so that every step changes one bit
  localparam logic [1:0] SRC_DOWN    = 2'b00;
  localparam logic [1:0] SRC_OFFER   = 2'b01;
  localparam logic [1:0] SRC_UP      = 2'b11;
  localparam logic [1:0] SRC_LEAVING = 2'b10;
  localparam logic [1:0] DST_DOWN    = 2'b00;
  localparam logic [1:0] DST_ACKED   = 2'b01;
  localparam logic [1:0] DST_UP      = 2'b11;
  localparam logic [1:0] DST_LEAVING = 2'b10;

  logic [1:0]       src_status;
  logic [WIDTH-1:0] src_binary;
  logic [WIDTH-1:0] src_gray;
  logic [WIDTH-1:0] pending;
  logic [1:0]       dst_status;
  logic [1:0]       dst_status_sync;
  logic [1:0]       src_status_sync;
  logic [WIDTH-1:0] src_gray_sync;

  // SYNCHRONIZERS
  // None is reset: each side must keep watching the other while it is in reset itself.
  for (genvar b = 0; b < 2; b++) begin : g_status_sync
    sync_cell u_sync_src_status (.clk(dst_clk), .rst_n(1'b1), .d(src_status[b]), .q(src_status_sync[b]));
    sync_cell u_sync_dst_status (.clk(src_clk), .rst_n(1'b1), .d(dst_status[b]), .q(dst_status_sync[b]));
  end

  for (genvar b = 0; b < WIDTH; b++) begin : g_count_sync
    sync_cell u_sync_src_gray (.clk(dst_clk), .rst_n(1'b1), .d(src_gray[b]), .q(src_gray_sync[b]));
  end

  // SOURCE HANDSHAKE
  // The source holds its count while the destination may read it. Once down, it offers
  // the link again only after the destination has acknowledged the fall.
  always_ff @(posedge src_clk) begin
    if (!src_rst_n)
      src_status <= (src_status == SRC_UP) ? SRC_LEAVING : SRC_DOWN;
    else begin
      case (src_status)
        SRC_DOWN:
          if (dst_status_sync == DST_ACKED)
            src_status <= SRC_OFFER;
        SRC_OFFER:
          if (dst_status_sync == DST_UP)
            src_status <= SRC_UP;
          else if (!dst_status_sync[0])
            src_status <= SRC_DOWN;
        SRC_UP:
          if (dst_status_sync != DST_UP)
            src_status <= SRC_LEAVING;
        default:
          src_status <= SRC_DOWN;
      endcase
    end
  end

  assign src_link_up = src_rst_n && src_status == SRC_UP && dst_status_sync == DST_UP;

  // PENDING EVENTS AND GRAY COUNT
  // Several events can arrive in one cycle, but the code may step by one only, so the
  // rest wait here. The sum saturates rather than wraps, to avoid a false count.
  logic [WIDTH:0]   total;
  logic             step;
  logic [WIDTH-1:0] src_binary_next;
  logic [WIDTH-1:0] src_gray_next;

  assign total           = {1'b0, pending} + (WIDTH+1)'(src_add);
  assign step            = src_link_up && (pending != '0 || src_add != '0);
  assign src_binary_next = src_binary + 1'b1;
  assign src_gray_next   = src_binary_next ^ (src_binary_next >> 1);

  always_ff @(posedge src_clk) begin
    if (!src_link_up)
      pending <= '0;
    else if (total - (WIDTH+1)'(step) > (WIDTH+1)'({WIDTH{1'b1}}))
      pending <= '1;
    else
      pending <= WIDTH'(total - (WIDTH+1)'(step));
  end

  always_ff @(posedge src_clk) begin
    if (dst_status_sync != DST_UP) begin
      src_binary <= '0;
      src_gray   <= '0;
    end else if (step) begin
      src_binary <= src_binary_next;
      src_gray   <= src_gray_next;
    end
  end

  // DESTINATION HANDSHAKE
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n)
      dst_status <= (dst_status == DST_UP) ? DST_LEAVING : DST_DOWN;
    else begin
      case (dst_status)
        DST_DOWN:
          if (!src_status_sync[0])
            dst_status <= DST_ACKED;
        DST_ACKED:
          if (src_status_sync == SRC_OFFER && src_gray_sync == '0)
            dst_status <= DST_UP;
        DST_UP:
          if (!src_status_sync[0])
            dst_status <= DST_ACKED;
        default:
          dst_status <= DST_DOWN;
      endcase
    end
  end

  assign dst_link_up = dst_rst_n && dst_status == DST_UP && src_status_sync[0];

  // DESTINATION COUNT
  // Decoded straight from the last synchronizer stage with no register behind it, to
  // save a destination cycle on the R_RDY return. A consumer registers what it needs.
  logic [WIDTH-1:0] decoded;

  always_comb begin
    decoded = src_gray_sync;
    for (int shift = 1; shift < WIDTH; shift = shift * 2)
      decoded = decoded ^ (decoded >> shift);
  end

  assign dst_count = dst_link_up ? decoded : '0;

  // CHECKS
  logic [WIDTH-1:0] gray_step;

  assign gray_step = src_gray ^ src_gray_next;

  always_ff @(posedge src_clk) begin
    if (step)
      assert (gray_step != '0 && (gray_step & (gray_step - 1'b1)) == '0);
  end

endmodule
