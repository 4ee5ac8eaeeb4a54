// Configuration requests from the fabric: top registers, partition register buses and responses.
module config_unit (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // REQUESTS
  input  logic              request_valid,
  input  logic [47:0]       request_source,
  input  logic [15:0]       request_sequence,
  input  logic [7:0]        request_opcode,
  input  logic [7:0]        request_target,
  input  logic [7:0]        request_address,
  input  logic [31:0]       request_data,

  // RESPONSES
  output logic              response_valid,
  output logic [47:0]       response_destination,
  output logic [15:0]       response_sequence,
  output logic [7:0]        response_opcode,
  output logic [7:0]        response_target,
  output logic [7:0]        response_address,
  output logic [31:0]       response_data,
  output logic [7:0]        response_status,
  input  logic              response_grant,      // the head leaves when the response starts
  input  logic              response_started,    // a response frame enters the egress stream

  // PARTITION REGISTER BUSES
  output logic [3:0]        cfg_valid,
  output logic [3:0]        cfg_write,
  output logic [3:0][7:0]   cfg_addr,
  output logic [3:0][31:0]  cfg_wdata,
  input  logic [3:0]        cfg_ready,
  input  logic [3:0][31:0]  cfg_rdata,
  input  logic [3:0]        cfg_rvalid,

  // TOP REGISTERS
  output logic [47:0]       adapter_mac,
  output logic [7:0]        xoff_cells,
  output logic [7:0]        xon_cells,
  output logic [15:0]       pause_quanta,
  output logic [10:0]       pause_quantum,       // core cycles, 8 fraction bits
  output logic [7:0]        shared_xoff,
  output logic [7:0]        pfc_enable,

  // COUNTER EVENTS
  input  logic              count_fab_frame,
  input  logic              count_fab_fcs_error,
  input  logic              count_fab_length_error,
  input  logic              count_fab_dropped,
  input  logic              count_pfc_rx,
  input  logic              count_pfc_tx,
  input  logic [3:0]        count_enc_bad,       // one bit per port
  input  logic [3:0]        count_enc_excess,    // one bit per port
  input  logic              count_dec_dropped
);

  import fcoe_pkg::*;

  localparam int QUEUE_DEPTH = 4;
  localparam int ENTRY_BITS  = 120;
  localparam int TIMEOUT     = 63;

  localparam logic [7:0] XOFF_CELLS_DEFAULT  = 8'd18;
  localparam logic [7:0] XON_CELLS_DEFAULT   = 8'd9;
  localparam logic [7:0] SHARED_XOFF_DEFAULT = 8'd88;

  // REQUEST QUEUE
  logic [ENTRY_BITS-1:0] entry [QUEUE_DEPTH];
  logic [1:0]            write_index;
  logic [1:0]            read_index;
  logic [2:0]            waiting;        // from acceptance until the response starts on egress
  logic                  push;
  logic                  pop;
  logic                  count_request;
  logic                  count_dropped;

  assign push = request_valid && waiting != 3'(QUEUE_DEPTH);

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (push && write_index == 2'(e)),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    logic [ENTRY_BITS-1:0] fields;

    always_ff @(posedge entry_clk)
      fields <= {request_source, request_sequence, request_opcode, request_target,
                 request_address, request_data};

    assign entry[e] = fields;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index   <= '0;
      read_index    <= '0;
      waiting       <= '0;
      count_request <= 1'b0;
      count_dropped <= 1'b0;
    end else begin
      if (push)
        write_index <= write_index + 2'd1;
      if (pop)
        read_index <= read_index + 2'd1;
      waiting       <= waiting + 3'(push) - 3'(response_started);
      count_request <= push;
      count_dropped <= request_valid && !push;
    end
  end

  logic [47:0] head_source;
  logic [15:0] head_sequence;
  logic [7:0]  head_opcode;
  logic [7:0]  head_target;
  logic [7:0]  head_address;
  logic [31:0] head_data;

  assign {head_source, head_sequence, head_opcode, head_target, head_address, head_data} =
         entry[read_index];

  // ADDRESS MAPS
  logic head_read;
  logic head_write;
  logic port_readable;
  logic port_writable;
  logic top_readable;
  logic top_writable;

  assign head_read  = head_opcode == CFG_OP_READ;
  assign head_write = head_opcode == CFG_OP_WRITE;

  always_comb begin
    case (head_address)
      PREG_FC_MAP, PREG_FCF_MAC_HI, PREG_FCF_MAC_LO, PREG_VLAN, PREG_PORT_ID, PREG_TX_CREDIT:
        port_writable = 1'b1;
      default:
        port_writable = 1'b0;
    endcase
    case (head_address)
      PREG_STATUS, PREG_RX_FRAMES, PREG_RX_CRC_ERR, PREG_RX_LEN_ERR, PREG_RX_DROPPED,
      PREG_TX_FRAMES, PREG_TX_FCS_ERR:
        port_readable = 1'b1;
      default:
        port_readable = port_writable;
    endcase
    case (head_address)
      TREG_MAC_HI, TREG_MAC_LO, TREG_XOFF_CELLS, TREG_XON_CELLS, TREG_PAUSE_QUANTA,
      TREG_SHARED_XOFF, TREG_PFC_ENABLE, TREG_PAUSE_QUANTUM:
        top_writable = 1'b1;
      default:
        top_writable = 1'b0;
    endcase
  end

  // COUNTERS
  localparam int COUNTERS = 11;

  logic [2:0]  counter_add [COUNTERS];
  logic [2:0]  counter_add_q [COUNTERS];
  logic [31:0] counter [COUNTERS];

  assign counter_add[0]  = 3'(count_fab_frame);
  assign counter_add[1]  = 3'(count_fab_fcs_error);
  assign counter_add[2]  = 3'(count_fab_length_error);
  assign counter_add[3]  = 3'(count_fab_dropped);
  assign counter_add[4]  = 3'(count_pfc_rx);
  assign counter_add[5]  = 3'(count_pfc_tx);
  assign counter_add[6]  = 3'(count_enc_bad[0]) + 3'(count_enc_bad[1]) +
                           3'(count_enc_bad[2]) + 3'(count_enc_bad[3]);
  assign counter_add[7]  = 3'(count_enc_excess[0]) + 3'(count_enc_excess[1]) +
                           3'(count_enc_excess[2]) + 3'(count_enc_excess[3]);
  assign counter_add[8]  = 3'(count_request);
  assign counter_add[9]  = 3'(count_dec_dropped);
  assign counter_add[10] = 3'(count_dropped);

  // Events are registered first, because several of them come from logic in other units. Only
  // the two counters fed by all four ports add more than one.
  for (genvar k = 0; k < COUNTERS; k++) begin : g_event
    if (k == 6 || k == 7) begin : g_ports
      always_ff @(posedge clk)
        counter_add_q[k] <= rst_n ? counter_add[k] : 3'd0;
    end else begin : g_single
      logic event_q;

      always_ff @(posedge clk)
        event_q <= rst_n && counter_add[k][0];

      assign counter_add_q[k] = 3'(event_q);
    end
  end

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic counter_clk;

    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (counter_add_q[k] != 3'd0 || !rst_n),
      .test_enable (scan_en),
      .clk_out     (counter_clk)
    );

    logic [31:0] value;
    logic [16:0] low_sum;
    logic [15:0] high_next;

    // Carry select: the upper half is incremented beside the lower sum, which picks it
    assign low_sum   = {1'b0, value[15:0]} + 17'(counter_add_q[k]);
    assign high_next = low_sum[16] ? value[31:16] + 16'd1 : value[31:16];

    always_ff @(posedge counter_clk) begin
      if (!rst_n)
        value <= '0;
      else
        value <= {high_next, low_sum[15:0]};
    end

    assign counter[k] = value;
  end

  // TOP REGISTER READ
  logic [31:0] top_read_data;

  always_comb begin
    top_readable  = 1'b1;
    top_read_data = '0;
    case (head_address)
      TREG_ID:           top_read_data = ADAPTER_ID;
      TREG_MAC_HI:       top_read_data = {16'd0, adapter_mac[47:32]};
      TREG_MAC_LO:       top_read_data = adapter_mac[31:0];
      TREG_XOFF_CELLS:   top_read_data = {24'd0, xoff_cells};
      TREG_XON_CELLS:    top_read_data = {24'd0, xon_cells};
      TREG_PAUSE_QUANTA: top_read_data = {16'd0, pause_quanta};
      TREG_SHARED_XOFF:  top_read_data = {24'd0, shared_xoff};
      TREG_PFC_ENABLE:   top_read_data = {24'd0, pfc_enable};
      TREG_FAB_FRAMES:   top_read_data = counter[0];
      TREG_FAB_FCS_ERR:  top_read_data = counter[1];
      TREG_FAB_LEN_ERR:  top_read_data = counter[2];
      TREG_FAB_DROPPED:  top_read_data = counter[3];
      TREG_PFC_RX:       top_read_data = counter[4];
      TREG_PFC_TX:       top_read_data = counter[5];
      TREG_ENC_BAD:      top_read_data = counter[6];
      TREG_ENC_EXCESS:   top_read_data = counter[7];
      TREG_CFG_REQUESTS: top_read_data = counter[8];
      TREG_DEC_DROPPED:  top_read_data = counter[9];
      TREG_CFG_DROPPED:  top_read_data = counter[10];
      TREG_PAUSE_QUANTUM: top_read_data = {21'd0, pause_quantum};
      default:           top_readable  = 1'b0;
    endcase
  end

  // PARTITION BUS INPUTS
  logic [3:0]       ready_q;
  logic [3:0]       rvalid_q;
  logic [31:0]      rdata_q;           // from the port of the request in progress

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q  <= '0;
      rvalid_q <= '0;
    end else begin
      ready_q  <= cfg_ready;
      rvalid_q <= cfg_rvalid;
    end
  end

  // REQUEST SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    RESPOND
  } step_t;

  step_t       step;
  logic [1:0]  port;
  logic [5:0]  timer;
  logic        timed_out;
  logic [31:0] result_data;
  logic        result_error;
  logic        top_write;

  assign port       = head_target[1:0];
  assign timed_out  = timer == 6'(TIMEOUT);
  assign top_write  = step == IDLE && waiting != '0 && head_target == CFG_TARGET_TOP &&
                      head_write && top_writable;
  assign pop        = step == RESPOND && response_started;

  // Only the port of the request in progress answers
  always_ff @(posedge clk)
    rdata_q <= cfg_rdata[port];

  // A partition that is in reset never answers, so a request gives up after 63 cycles and
  // answers with an error; the partition answers in a few cycles otherwise.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step         <= IDLE;
      timer        <= '0;
      result_error <= 1'b0;
    end else begin
      case (step)
        IDLE: begin
          timer <= '0;
          if (waiting != '0) begin
            result_error <= 1'b1;
            step         <= RESPOND;
            if (head_target == CFG_TARGET_TOP) begin
              if (head_read && top_readable)
                result_error <= 1'b0;
              if (head_write && top_writable)
                result_error <= 1'b0;
            end else if (head_target < CFG_TARGET_TOP) begin
              if ((head_read && port_readable) || (head_write && port_writable))
                step <= ISSUE;
            end
          end
        end
        ISSUE: begin
          timer <= timer + 6'd1;
          if (ready_q[port])
            step <= WAIT;
          else if (timed_out)
            step <= RESPOND;
        end
        WAIT: begin
          timer <= timer + 6'd1;
          if (rvalid_q[port]) begin
            result_error <= 1'b0;
            step         <= RESPOND;
          end else if (timed_out) begin
            step <= RESPOND;
          end
        end
        default: begin
          if (response_started)
            step <= IDLE;
        end
      endcase
    end
  end

  // RESULT DATA
  logic result_load;
  logic result_clk;

  assign result_load = !rst_n || (step == IDLE && waiting != '0) ||
                       (step == WAIT && rvalid_q[port] && head_read);

  clock_gate u_result_gate (
    .clk_in      (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .clk_out     (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n)
      result_data <= '0;
    else if (step == WAIT)
      result_data <= rdata_q;
    else if (head_target == CFG_TARGET_TOP && head_read && top_readable)
      result_data <= top_read_data;
    else
      result_data <= head_write ? head_data : 32'd0;
  end

  // PARTITION BUS OUTPUTS
  // The request is a single-cycle pulse raised only while the registered ready is high, so a
  // late ready can never take it twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      for (int n = 0; n < PORTS; n++)
        cfg_valid[n] <= step == ISSUE && port == 2'(n) && ready_q[n];
    end
  end

  // Each partition keeps its own copy, for the wire to it. The copies hold the complement, so
  // that they load from the inverted outputs of the request queue and drive the partition pins
  // from their own inverted outputs, with no inverter per bit on either side.
  logic             bus_clk;
  logic [3:0]       cfg_write_n;
  logic [3:0][7:0]  cfg_addr_n;
  logic [3:0][31:0] cfg_wdata_n;

  clock_gate u_bus_gate (
    .clk_in      (clk),
    .enable      (step == IDLE),
    .test_enable (scan_en),
    .clk_out     (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    for (int n = 0; n < PORTS; n++) begin
      cfg_write_n[n] <= !head_write;
      cfg_addr_n[n]  <= ~head_address;
      cfg_wdata_n[n] <= ~head_data;
    end
  end

  assign cfg_write = ~cfg_write_n;
  assign cfg_addr  = ~cfg_addr_n;
  assign cfg_wdata = ~cfg_wdata_n;

  // TOP REGISTERS
  // Each register has its own clock gate, opened in reset for its default
  logic [7:0] top_load;
  logic [7:0] top_clk;

  assign top_load[0] = top_write && head_address == TREG_MAC_HI;
  assign top_load[1] = top_write && head_address == TREG_MAC_LO;
  assign top_load[2] = top_write && head_address == TREG_XOFF_CELLS;
  assign top_load[3] = top_write && head_address == TREG_XON_CELLS;
  assign top_load[4] = top_write && head_address == TREG_PAUSE_QUANTA;
  assign top_load[5] = top_write && head_address == TREG_SHARED_XOFF;
  assign top_load[6] = top_write && head_address == TREG_PFC_ENABLE;
  assign top_load[7] = top_write && head_address == TREG_PAUSE_QUANTUM;

  for (genvar r = 0; r < 8; r++) begin : g_top_gate
    clock_gate u_gate (
      .clk_in      (clk),
      .enable      (top_load[r] || !rst_n),
      .test_enable (scan_en),
      .clk_out     (top_clk[r])
    );
  end

  always_ff @(posedge top_clk[0])
    adapter_mac[47:32] <= rst_n ? head_data[15:0] : 16'd0;

  always_ff @(posedge top_clk[1])
    adapter_mac[31:0] <= rst_n ? head_data : 32'd0;

  always_ff @(posedge top_clk[2])
    xoff_cells <= rst_n ? head_data[7:0] : XOFF_CELLS_DEFAULT;

  always_ff @(posedge top_clk[3])
    xon_cells <= rst_n ? head_data[7:0] : XON_CELLS_DEFAULT;

  always_ff @(posedge top_clk[4])
    pause_quanta <= rst_n ? head_data[15:0] : 16'hFFFF;

  always_ff @(posedge top_clk[5])
    shared_xoff <= rst_n ? head_data[7:0] : SHARED_XOFF_DEFAULT;

  always_ff @(posedge top_clk[6])
    pfc_enable <= rst_n ? head_data[7:0] : 8'hFF;

  always_ff @(posedge top_clk[7])
    pause_quantum <= rst_n ? head_data[10:0] : 11'h200;

  // RESPONSE
  assign response_valid       = step == RESPOND;
  assign response_destination = head_source;
  assign response_sequence    = head_sequence;
  assign response_opcode      = head_opcode | CFG_OP_RESPONSE;
  assign response_target      = head_target;
  assign response_address     = head_address;
  assign response_data        = result_data;
  assign response_status      = result_error ? CFG_STATUS_ERROR : CFG_STATUS_OK;

endmodule
