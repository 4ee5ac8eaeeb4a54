module fcoe_adapter_tb;
  import fcoe_pkg::*;
  import fcoe_model_pkg::*;

  // SETTINGS
  localparam real FC_PERIOD_NS    = 2.35294;
  localparam int  RX_GAP          = 6;       // ordered sets the far end sends between frames at line rate
  localparam int  TX_MIN_GAP      = 6;       // fewest the adapter may send between frames
  localparam int  TX_FREE_WORDS   = 2;       // whole words between EOF and SOF that the gap figure allows
  localparam real STORED_NS       = 20.0;    // fabric ingress last beat to a frame stored in the buffer
  localparam real RRDY_TRANSIT_NS = 25.0;    // far-end R_RDY to transmit credit inside the adapter
  localparam int  PAUSE_RESPONSE  = 64;      // core cycles the fabric takes to act on a PFC frame
  localparam int  PAUSE_ACT       = 24;      // core cycles the adapter may take to act on a PFC frame
  localparam int  EGRESS_GAP      = 7;       // most idle cycles between frames on egress
  localparam int  FAR_END_CREDIT  = 3;       // BB_Credit the adapter advertises
  localparam int  CORE_RESET_MIN  = 4;       // shortest core_rst_n pulse, and the cycles until ready falls
  localparam int  READY_RETURN    = 32;      // bound on the few cycles ready stays low after a core reset
  localparam int  FAILURE_LIMIT   = 20;

  localparam int DELIVER  = 0;
  localparam int MAY_LOSE = 1;
  localparam int NEVER    = 2;

  localparam int KIND_FCOE   = 0;
  localparam int KIND_CONFIG = 1;
  localparam int KIND_OTHER  = 2;

  localparam logic [47:0] FABRIC_MAC = 48'h02_FA_B0_00_00_01;
  localparam logic [47:0] TEST_MAC   = 48'h02_00_5E_10_20_30;

  // CLOCKS
  real  core_period_ns;
  logic core_clk = 1'b0;
  wire  [3:0] fc_rx_clk;
  wire  [3:0] fc_tx_clk;
  logic scan_clk = 1'b0;

  initial begin
    core_period_ns = 0.88888;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // Receive and transmit of one port run up to 95 ppm apart
  localparam real RX_PPM [4] = '{ 40.0, -35.0,  75.0, -60.0};
  localparam real TX_PPM [4] = '{-30.0,  50.0, -20.0,  35.0};

  for (genvar p = 0; p < 4; p++) begin : g_clock
    logic rx_clock = 1'b0;
    logic tx_clock = 1'b0;

    initial begin
      #(0.31 + 0.53 * p);
      forever #(FC_PERIOD_NS * (1.0 + RX_PPM[p] * 1.0e-6) / 2.0) rx_clock = ~rx_clock;
    end

    initial begin
      #(0.97 + 0.41 * p);
      forever #(FC_PERIOD_NS * (1.0 + TX_PPM[p] * 1.0e-6) / 2.0) tx_clock = ~tx_clock;
    end

    assign fc_rx_clk[p] = rx_clock;
    assign fc_tx_clk[p] = tx_clock;
  end

  // DESIGN
  logic         core_rst_n = 1'b0;
  logic [3:0]   fc_rx_rst_n = '0;
  logic [3:0]   fc_tx_rst_n = '0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  wire  [39:0]  scan_out;

  wire  [127:0] fc_rx_data  [4];
  wire  [3:0]   fc_rx_ctrl  [4];
  wire          fc_rx_valid [4];
  wire  [127:0] fc_tx_data  [4];
  wire  [3:0]   fc_tx_ctrl  [4];

  logic [255:0] fabric_in_data = '0;
  logic         fabric_in_valid = 1'b0;
  logic         fabric_in_sop = 1'b0;
  logic         fabric_in_eop = 1'b0;
  logic [4:0]   fabric_in_empty = '0;
  wire          fabric_in_ready;
  wire  [255:0] fabric_out_data;
  wire          fabric_out_valid;
  wire          fabric_out_sop;
  wire          fabric_out_eop;
  wire  [4:0]   fabric_out_empty;
  logic         fabric_out_ready = 1'b1;

  fcoe_adapter dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fc_rx_clk        (fc_rx_clk),
    .fc_rx_rst_n      (fc_rx_rst_n),
    .fc_tx_clk        (fc_tx_clk),
    .fc_tx_rst_n      (fc_tx_rst_n),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .fc0_rx_data      (fc_rx_data[0]),
    .fc0_rx_ctrl      (fc_rx_ctrl[0]),
    .fc0_rx_valid     (fc_rx_valid[0]),
    .fc0_tx_data      (fc_tx_data[0]),
    .fc0_tx_ctrl      (fc_tx_ctrl[0]),
    .fc1_rx_data      (fc_rx_data[1]),
    .fc1_rx_ctrl      (fc_rx_ctrl[1]),
    .fc1_rx_valid     (fc_rx_valid[1]),
    .fc1_tx_data      (fc_tx_data[1]),
    .fc1_tx_ctrl      (fc_tx_ctrl[1]),
    .fc2_rx_data      (fc_rx_data[2]),
    .fc2_rx_ctrl      (fc_rx_ctrl[2]),
    .fc2_rx_valid     (fc_rx_valid[2]),
    .fc2_tx_data      (fc_tx_data[2]),
    .fc2_tx_ctrl      (fc_tx_ctrl[2]),
    .fc3_rx_data      (fc_rx_data[3]),
    .fc3_rx_ctrl      (fc_rx_ctrl[3]),
    .fc3_rx_valid     (fc_rx_valid[3]),
    .fc3_tx_data      (fc_tx_data[3]),
    .fc3_tx_ctrl      (fc_tx_ctrl[3]),
    .fabric_in_data   (fabric_in_data),
    .fabric_in_valid  (fabric_in_valid),
    .fabric_in_sop    (fabric_in_sop),
    .fabric_in_eop    (fabric_in_eop),
    .fabric_in_empty  (fabric_in_empty),
    .fabric_in_ready  (fabric_in_ready),
    .fabric_out_data  (fabric_out_data),
    .fabric_out_valid (fabric_out_valid),
    .fabric_out_sop   (fabric_out_sop),
    .fabric_out_eop   (fabric_out_eop),
    .fabric_out_empty (fabric_out_empty),
    .fabric_out_ready (fabric_out_ready)
  );

  // FAILURES
  int    failures = 0;
  string test_name = "workload";

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, text);
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL %0d failures, stopping", failures);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns %s", $realtime, text);
  endfunction

  bit verbose = $test$plusargs("verbose");

  function automatic void trace(string text);
    if (verbose)
      note(text);
  endfunction

  longint core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // REGISTER MODEL
  port_config  port_settings [4];
  logic [47:0] adapter_mac;
  logic [15:0] pause_quanta;
  logic [7:0]  pfc_enable;
  logic [10:0] pause_quantum;

  initial
    for (int p = 0; p < 4; p++)
      port_settings[p] = new();

  // SCOREBOARD
  // Expected frames wait on one queue per direction, port and priority and are found by the
  // id in the FC header's parameter field. A frame caught by a reset may be lost but never
  // altered, so a frame that leaves must match its entry byte for byte.
  class expected_frame;
    int         id;
    bytes_t     data;           // FCoE frame, or FC content on the transmit side
    logic [7:0] sof_code;
    logic [7:0] eof_code;
    int         delivery;
    int         port;
  endclass

  expected_frame encap_expected [32][$];
  expected_frame decap_expected [32][$];
  int            encap_key [int];
  int            decap_key [int];
  int            next_frame_id = 1;
  longint        encap_delivered = 0;
  longint        decap_delivered = 0;
  int            encap_lost [4];
  int            decap_lost [4];

  function automatic int new_frame_id();
    next_frame_id++;
    return next_frame_id;
  endfunction

  function automatic void expect_encap(int port, fc_frame frame, int delivery);
    expected_frame entry;
    int key;
    entry = new();
    entry.id = frame.id;
    entry.data = encapsulate(port_settings[port], frame);
    entry.delivery = delivery;
    entry.port = port;
    key = port * 8 + int'(frame.priority_field());
    encap_expected[key].push_back(entry);
    encap_key[frame.id] = key;
  endfunction

  // Drops the entries ahead of the one seen, which only frames that may be lost can be
  function automatic expected_frame take_expected(bit decap_side, int key, int id, string where);
    expected_frame entry;
    forever begin
      if (decap_side) begin
        if (decap_expected[key].size() == 0)
          return null;
        entry = decap_expected[key].pop_front();
      end
      else begin
        if (encap_expected[key].size() == 0)
          return null;
        entry = encap_expected[key].pop_front();
      end
      if (entry.id == id)
        return entry;
      if (entry.delivery == DELIVER)
        fail($sformatf("%s: frame %0d is missing, frame %0d came in its place", where, entry.id, id));
      else if (decap_side)
        decap_lost[key / 8]++;
      else
        encap_lost[key / 8]++;
      if (decap_side)
        decap_key.delete(entry.id);
      else
        encap_key.delete(entry.id);
    end
  endfunction

  // Frames that may be lost and never came are counted lost once the traffic has drained
  function automatic void settle_lost();
    expected_frame kept [$];
    for (int key = 0; key < 32; key++) begin
      kept.delete();
      foreach (encap_expected[key][i])
        if (encap_expected[key][i].delivery == MAY_LOSE) begin
          encap_lost[key / 8]++;
          encap_key.delete(encap_expected[key][i].id);
        end
        else
          kept.push_back(encap_expected[key][i]);
      encap_expected[key] = kept;
      kept.delete();
      foreach (decap_expected[key][i])
        if (decap_expected[key][i].delivery == MAY_LOSE) begin
          decap_lost[key / 8]++;
          decap_key.delete(decap_expected[key][i].id);
        end
        else
          kept.push_back(decap_expected[key][i]);
      decap_expected[key] = kept;
    end
  endfunction

  function automatic int count_pending(bit decap_side, int first_key, int keys);
    int total = 0;
    for (int key = first_key; key < first_key + keys; key++)
      if (decap_side) begin
        foreach (decap_expected[key][i])
          if (decap_expected[key][i].delivery == DELIVER)
            total++;
      end
      else
        foreach (encap_expected[key][i])
          if (encap_expected[key][i].delivery == DELIVER)
            total++;
    return total;
  endfunction

  // Every frame now waiting in one direction of one port may be lost
  function automatic void may_lose(bit decap_side, int port);
    for (int key = port * 8; key < port * 8 + 8; key++)
      if (decap_side) begin
        foreach (decap_expected[key][i])
          if (decap_expected[key][i].delivery == DELIVER)
            decap_expected[key][i].delivery = MAY_LOSE;
      end
      else
        foreach (encap_expected[key][i])
          if (encap_expected[key][i].delivery == DELIVER)
            encap_expected[key][i].delivery = MAY_LOSE;
  endfunction

  // LINK STATE OF EACH PORT
  // A reset of either FC domain is a link reset. The far end treats the port as down from
  // the reset's start until STATUS shows the link up. The adapter's own link starts earlier,
  // at its first R_RDY or SOF after the reset, and its credit counts restart there.
  bit  link_down [4];
  bit  before_start [4];       // the reset has ended and the adapter's link has not started
  int  quiet_rule [4];         // 1: only Idles leave, 2: no SOF and no R_RDY leave, 3: a cut frame is dropped
  bit  rrdy_forbidden [4];
  int  epoch [4];              // frames answered with R_RDY only within the epoch they started in

  // FC FAR ENDS, SENDING TO THE ADAPTER
  class send_item;
    fc_frame     frame;
    logic [32:0] raw [$];        // {ordered set flag, word} in place of a frame
    int          frames = 1;     // frames it holds, each taking a credit
    bit          ignore_credit = 0;
    int          delivery = DELIVER;
    int          gap = RX_GAP;
    fc_frame     carried [$];    // good frames within the raw words
  endclass

  send_item     send_queue [4][$];
  logic [32:0]  word_queue [4][$];
  logic [131:0] special_words [4][$];   // {flags, data} sent whole between frames
  send_item     first_cycle_item [4];   // sent from lane 0 in the next cycle, whatever else is going on
  int           far_credit [4];
  int           rrdy_due [4];
  real          rrdy_release [4][$];    // when the far end may answer each frame it received
  real          rrdy_delay_ns [4];
  bit           rrdy_hold [4];
  int           gap_left [4];
  int           since_rrdy [4];
  bit           sender_on [4];
  int           valid_skip_percent [4];
  longint       credit_wait_cycles [4];
  longint       far_frames_sent [4];
  longint       far_rrdy_sent [4];
  real          rrdy_times [4][$];
  bit           measure_credit_wait = 0;
  bit           rx_dead [4];            // frames sent now cannot arrive
  bit           rx_lossy [4];           // frames sent now may be dropped
  longint       line_frames [4];
  longint       line_skip = 0;          // frames left out of the rate while credit settles
  real          line_start_ns [4];
  real          line_end_ns [4];

  initial
    for (int p = 0; p < 4; p++) begin
      far_credit[p] = FAR_END_CREDIT;
      sender_on[p] = 1;
    end

  function automatic void start_item(int p, send_item item);
    trace($sformatf("port %0d receive: frame %0d starts, %0d words, gap %0d, far-end credit %0d", p,
                    item.frame != null ? item.frame.id : -1, item.frame != null ? item.frame.words() : item.raw.size(),
                    item.gap, far_credit[p]));
    if (!item.ignore_credit || !link_down[p])
      far_credit[p] -= item.frames;
    far_frames_sent[p] += item.frames;
    if (line_frames[p] == line_skip)
      line_start_ns[p] = $realtime;
    line_frames[p] += item.frames;
    if (item.frame != null) begin
      word_queue[p].push_back({1'b1, sof_set(item.frame.sof_code)});
      for (int i = 0; i < item.frame.content.size(); i += 4)
        word_queue[p].push_back({1'b0, get32(item.frame.content, i)});
      word_queue[p].push_back({1'b1, eof_set(item.frame.eof_code)});
      if (rx_dead[p])
        item.delivery = NEVER;
      else if (rx_lossy[p] && item.delivery == DELIVER)
        item.delivery = MAY_LOSE;
      if (item.delivery != NEVER)
        expect_encap(p, item.frame, item.delivery);
    end
    else begin
      foreach (item.raw[i])
        word_queue[p].push_back(item.raw[i]);
      foreach (item.carried[i])
        if (!rx_dead[p])
          expect_encap(p, item.carried[i], rx_lossy[p] ? MAY_LOSE : DELIVER);
    end
    gap_left[p] = item.gap;
  endfunction

  function automatic logic [32:0] primitive_word(int p);
    if (rrdy_due[p] > 0 && since_rrdy[p] >= 2) begin
      rrdy_due[p]--;
      far_rrdy_sent[p]++;
      rrdy_times[p].push_back($realtime);
      since_rrdy[p] = 0;
      return {1'b1, OS_R_RDY};
    end
    since_rrdy[p]++;
    return {1'b1, OS_IDLE};
  endfunction

  function automatic logic [32:0] next_word(int p, ref bit waited);
    send_item item;
    if (word_queue[p].size() != 0) begin
      if (word_queue[p].size() == 1)
        line_end_ns[p] = $realtime;
      return word_queue[p].pop_front();
    end
    if (gap_left[p] > 0) begin
      gap_left[p]--;
      return primitive_word(p);
    end
    if (send_queue[p].size() != 0 && sender_on[p]) begin
      item = send_queue[p][0];
      if (far_credit[p] > 0 || item.ignore_credit) begin
        void'(send_queue[p].pop_front());
        start_item(p, item);
        return word_queue[p].pop_front();
      end
      waited = 1;
    end
    return primitive_word(p);
  endfunction

  for (genvar p = 0; p < 4; p++) begin : g_sender
    logic [127:0] rx_data;
    logic [3:0]   rx_ctrl;
    logic         rx_valid = 1'b0;

    assign fc_rx_data[p] = rx_data;
    assign fc_rx_ctrl[p] = rx_ctrl;
    assign fc_rx_valid[p] = rx_valid;

    always @(posedge fc_rx_clk[p]) begin
      logic [127:0] data;
      logic [3:0]   ctrl;
      logic [32:0]  word;
      bit           waited;
      waited = 0;
      while (!rrdy_hold[p] && rrdy_release[p].size() != 0 && rrdy_release[p][0] <= $realtime) begin
        void'(rrdy_release[p].pop_front());
        rrdy_due[p]++;
      end
      if (first_cycle_item[p] != null) begin
        word_queue[p].delete();
        start_item(p, first_cycle_item[p]);
        first_cycle_item[p] = null;
      end
      if (valid_skip_percent[p] != 0 && $urandom_range(99) < valid_skip_percent[p]) begin
        rx_valid <= 1'b0;
        rx_data <= {$urandom, $urandom, $urandom, $urandom};
        rx_ctrl <= 4'($urandom);
      end
      else if (special_words[p].size() != 0 && word_queue[p].size() == 0 && gap_left[p] == 0) begin
        {ctrl, data} = special_words[p].pop_front();
        for (int lane = 0; lane < 4; lane++)
          if (ctrl[3 - lane] && data[127 - 32*lane -: 32] == OS_R_RDY) begin
            far_rrdy_sent[p]++;
            rrdy_times[p].push_back($realtime);
          end
        rx_valid <= 1'b1;
        rx_data <= data;
        rx_ctrl <= ctrl;
      end
      else begin
        for (int lane = 0; lane < 4; lane++) begin
          word = next_word(p, waited);
          data[127 - 32*lane -: 32] = word[31:0];
          ctrl[3 - lane] = word[32];
        end
        rx_valid <= 1'b1;
        rx_data <= data;
        rx_ctrl <= ctrl;
      end
      if (waited && measure_credit_wait)
        credit_wait_cycles[p]++;
    end
  end

  // FC FAR ENDS, RECEIVING FROM THE ADAPTER
  bit         receiving [4];
  int         frame_epoch [4];
  bytes_t     receive_bytes [4];
  logic [7:0] receive_sof [4];
  longint     adapter_frames [4];        // frames the adapter started since its link started
  longint     link_start_cycle [4];      // core cycle in which the adapter's link last started
  longint     rrdy_settled [4];
  int         tx_credit_limit [4];       // TX_CREDIT as the link took it at its start
  int         gap_words [4];             // ordered sets since the last EOF
  bit         after_eof [4];
  int         whole_words [4];           // words after the EOF word in this gap
  bit         measure_gaps = 0;
  bit         outputs_live = 0;          // the first reset has acted on the transmit outputs
  longint     tx_gap_excess_cycles = 0;
  longint     tx_started [4];
  real        decap_stored [4][$];
  int         decap_stored_id [4][$];

  initial
    for (int p = 0; p < 4; p++) begin
      tx_credit_limit[p] = int'(TX_CREDIT_DEFAULT);
      gap_words[p] = 1 << 20;
    end

  function automatic void decap_stored_remove(int p, int id);
    foreach (decap_stored_id[p][i])
      if (decap_stored_id[p][i] == id) begin
        decap_stored_id[p].delete(i);
        decap_stored[p].delete(i);
        return;
      end
  endfunction

  function automatic void adapter_link_start(int p);
    before_start[p] = 0;
    epoch[p]++;
    adapter_frames[p] = 0;
    link_start_cycle[p] = core_cycle;
    far_rrdy_sent[p] = 0;
    rrdy_settled[p] = 0;
    rrdy_times[p].delete();
    tx_credit_limit[p] = int'(port_settings[p].tx_credit);
    quiet_rule[p] = 0;
  endfunction

  function automatic void check_tx_frame(int p, logic [7:0] sof_code, logic [7:0] eof_code);
    expected_frame entry;
    int id;
    int key;
    int difference;
    bytes_t content;
    content = receive_bytes[p];
    if (content.size() < 28 || !crc_good(content, 0, content.size())) begin
      if (eof_code != EOF_NI_CODE)
        fail($sformatf("port %0d transmit: frame of %0d bytes with a bad FC CRC ended %02x", p, content.size(),
                       eof_code));
      return;
    end
    id = frame_id_of_content(content, 0);
    if (!decap_key.exists(id)) begin
      fail($sformatf("port %0d transmit: frame id %0d was not expected (%s)", p, id, hex_bytes(content, 0, 24)));
      return;
    end
    key = decap_key[id];
    decap_key.delete(id);
    if (key / 8 != p) begin
      fail($sformatf("frame %0d for port %0d left on port %0d", id, key / 8, p));
      return;
    end
    entry = take_expected(1, key, id, $sformatf("port %0d transmit", p));
    if (entry == null)
      return;
    decap_stored_remove(p, id);
    difference = first_difference(content, entry.data);
    if (difference >= 0)
      fail($sformatf("port %0d transmit: frame %0d differs at content byte %0d (%0d bytes seen, %0d expected)",
                     p, id, difference, content.size(), entry.data.size()));
    else if (sof_code != entry.sof_code || eof_code != entry.eof_code)
      fail($sformatf("port %0d transmit: frame %0d ordered sets %02x/%02x, expected %02x/%02x",
                     p, id, sof_code, eof_code, entry.sof_code, entry.eof_code));
    else
      decap_delivered++;
  endfunction

  function automatic void received_rrdy(int p);
    if (link_down[p]) begin
      if (rrdy_forbidden[p])
        fail($sformatf("port %0d: R_RDY before the far end sent a frame on the restarted link", p));
      return;
    end
    far_credit[p]++;
    if (far_credit[p] > FAR_END_CREDIT)
      fail($sformatf("port %0d: R_RDY beyond the credit in use (far-end credit %0d)", p, far_credit[p]));
    else if (far_credit[p] > FAR_END_CREDIT - count_pending(0, p * 8, 8))
      fail($sformatf("port %0d: R_RDY while %0d frames of the port are still stored", p, count_pending(0, p * 8, 8)));
  endfunction

  for (genvar p = 0; p < 4; p++) begin : g_receiver
    always @(posedge fc_tx_clk[p]) if (outputs_live) begin
      logic [31:0] word;
      bit          flag;
      bit          available;
      bit          idle_word;
      bit          rrdy_word;
      while (rrdy_times[p].size() != 0 && rrdy_times[p][0] + RRDY_TRANSIT_NS <= $realtime) begin
        void'(rrdy_times[p].pop_front());
        rrdy_settled[p]++;
      end

      // Gap figure: a whole word after the EOF word with no frame content
      idle_word = fc_tx_ctrl[p] == 4'hF;
      rrdy_word = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (!(fc_tx_data[p][127 - 32*lane -: 32] inside {OS_IDLE, OS_R_RDY}))
          idle_word = 0;
        if (fc_tx_data[p][127 - 32*lane -: 32] == OS_R_RDY)
          rrdy_word = 1;
      end
      available = decap_stored[p].size() != 0 && decap_stored[p][0] + STORED_NS <= $realtime &&
                  adapter_frames[p] - rrdy_settled[p] < tx_credit_limit[p];
      if (after_eof[p] && idle_word) begin
        whole_words[p]++;
        if (measure_gaps && available && !rrdy_word && whole_words[p] > TX_FREE_WORDS)
          tx_gap_excess_cycles++;
      end

      for (int lane = 0; lane < 4; lane++) begin
        word = fc_tx_data[p][127 - 32*lane -: 32];
        flag = fc_tx_ctrl[p][3 - lane];
        if ($isunknown({word, flag})) begin
          fail($sformatf("port %0d transmit: unknown lane %0d: %08x flag %b", p, lane, word, flag));
          continue;
        end
        if (flag && before_start[p] && (word == OS_R_RDY || sof_code_of(word) != 0))
          adapter_link_start(p);
        if (quiet_rule[p] == 3) begin
          receiving[p] = 0;
          continue;
        end
        if (quiet_rule[p] == 1) begin
          if (!flag || word != OS_IDLE)
            fail($sformatf("port %0d transmit: %08x flag %b while only Idles may leave", p, word, flag));
          receiving[p] = 0;
          continue;
        end
        if (flag) begin
          if (word == OS_IDLE) begin
            if (receiving[p])
              fail($sformatf("port %0d transmit: Idle inside a frame", p));
            gap_words[p]++;
          end
          else if (word == OS_R_RDY) begin
            if (receiving[p])
              fail($sformatf("port %0d transmit: R_RDY inside a frame", p));
            gap_words[p]++;
            received_rrdy(p);
          end
          else if (sof_code_of(word) != 0) begin
            if (quiet_rule[p] == 2)
              fail($sformatf("port %0d transmit: SOF while its link is reset", p));
            if (receiving[p])
              fail($sformatf("port %0d transmit: SOF inside a frame", p));
            if (gap_words[p] < TX_MIN_GAP)
              fail($sformatf("port %0d transmit: %0d ordered sets between frames", p, gap_words[p]));
            if (adapter_frames[p] - far_rrdy_sent[p] >= tx_credit_limit[p])
              fail($sformatf("port %0d transmit: frame started with %0d frames unanswered and credit %0d",
                             p, adapter_frames[p] - far_rrdy_sent[p], tx_credit_limit[p]));
            adapter_frames[p]++;
            tx_started[p]++;
            receiving[p] = 1;
            frame_epoch[p] = epoch[p];
            after_eof[p] = 0;
            receive_sof[p] = sof_code_of(word);
            receive_bytes[p].delete();
          end
          else if (eof_code_of(word) != 0) begin
            if (!receiving[p])
              fail($sformatf("port %0d transmit: EOF outside a frame", p));
            else begin
              check_tx_frame(p, receive_sof[p], eof_code_of(word));
              if (frame_epoch[p] == epoch[p])
                rrdy_release[p].push_back($realtime + rrdy_delay_ns[p]);
            end
            receiving[p] = 0;
            gap_words[p] = 0;
            after_eof[p] = 1;
            whole_words[p] = 0;
          end
          else
            fail($sformatf("port %0d transmit: unknown ordered set %08x", p, word));
        end
        else if (!receiving[p])
          fail($sformatf("port %0d transmit: data word %08x outside a frame", p, word));
        else begin
          receive_bytes[p].push_back(word[31:24]);
          receive_bytes[p].push_back(word[23:16]);
          receive_bytes[p].push_back(word[15:8]);
          receive_bytes[p].push_back(word[7:0]);
          if (receive_bytes[p].size() > 4 * FC_MAX_CONTENT_WORDS)
            fail($sformatf("port %0d transmit: frame longer than %0d words", p, FC_MAX_CONTENT_WORDS));
        end
      end
    end
  end

  // FABRIC INGRESS
  class fabric_item;
    bytes_t       data;
    int           kind = KIND_OTHER;
    int           port = -1;
    int           priority_value = 0;
    int           id = 0;
    bit           pausable = 0;
    int           delivery = NEVER;
    fc_frame      frame;
    bit           is_pfc = 0;
    logic [15:0]  class_enable;
    pause_times_t pause_times;
  endclass

  fabric_item fabric_queue [$];
  fabric_item fabric_current;
  int         fabric_beat = 0;
  int         fabric_gap_percent = 0;
  bit         fabric_hold = 0;
  longint     pause_end [8];
  longint     fabric_frames_accepted = 0;
  longint     decap_sent [4];
  longint     adapter_pause_from [8];
  longint     adapter_pause_to [8];
  longint     pause_loaded [8];
  real        fabric_quantum_cycles = 2.0;   // the fabric's pause quantum in core cycles
  longint     config_taken [int];           // last beat of each configuration request, by sequence number

  // A timer loaded with n quanta at edge 0 reaches zero at edge ceil(n x Q), Q below 1.0 taken as
  // 1.0. A quantum that starts at or before the edge of a PAUSE_QUANTUM write has the old length.
  function automatic longint received_pause_cycles(int quanta, logic [10:0] quantum, logic [10:0] written = '0,
                                                   longint write_edge = 64'h7FFF_FFFF_FFFF_FFFF);
    longint elapsed = 0;
    longint start;
    logic [10:0] length;
    for (int i = 0; i < quanta; i++) begin
      start = (elapsed + 255) / 256;
      length = start <= write_edge ? quantum : written;
      elapsed += length[10:8] == 3'd0 ? 256 : longint'(length);
    end
    return (elapsed + 255) / 256;
  endfunction

  function automatic bit fabric_eligible(fabric_item item);
    if (item.kind == KIND_FCOE && fabric_hold)
      return 0;
    return !item.pausable || pause_end[item.priority_value] <= core_cycle;
  endfunction

  // The adapter must start no frame of a priority it was told to pause, from PAUSE_ACT
  // cycles after the PFC frame's last beat until the pause time runs out
  function automatic void pause_accepted(fabric_item item);
    for (int i = 0; i < 8; i++)
      if (item.class_enable[i]) begin
        adapter_pause_from[i] = core_cycle + PAUSE_ACT;
        adapter_pause_to[i] = core_cycle + received_pause_cycles(int'(item.pause_times[i]), pause_quantum);
        pause_loaded[i] = core_cycle;
      end
  endfunction

  function automatic void fabric_accepted(fabric_item item);
    expected_frame entry;
    int key;
    bytes_t request;
    int sequence_at;
    trace($sformatf("ingress: %0d bytes taken, kind %0d port %0d id %0d", item.data.size(), item.kind, item.port,
                    item.id));
    fabric_frames_accepted++;
    if (item.kind == KIND_CONFIG) begin
      request = item.data;
      sequence_at = ethertype_offset(request) + 2;
      config_taken[int'(get16(request, sequence_at))] = core_cycle;
    end
    if (item.is_pfc)
      pause_accepted(item);
    if (item.kind != KIND_FCOE || item.delivery == NEVER)
      return;
    entry = new();
    entry.id = item.id;
    entry.data = item.frame.content;
    entry.sof_code = item.frame.sof_code;
    entry.eof_code = item.frame.eof_code;
    entry.delivery = item.delivery;
    entry.port = item.port;
    key = item.port * 8 + item.priority_value;
    decap_expected[key].push_back(entry);
    decap_key[item.id] = key;
    if (item.delivery == DELIVER) begin
      decap_stored[item.port].push_back($realtime);
      decap_stored_id[item.port].push_back(item.id);
    end
  endfunction

  // Beats are held steady until taken, and gaps come only between taken beats
  always @(posedge core_clk) begin
    int  last;
    bit  offered;
    offered = fabric_in_valid && fabric_current != null;
    if (offered && fabric_in_ready && !core_rst_n) begin
      // A beat taken before ready falls is discarded by the reset with its frame, which goes again whole
      fabric_queue.push_front(fabric_current);
      fabric_current = null;
      offered = 0;
    end
    else if (offered && fabric_in_ready) begin
      last = beats_of(fabric_current.data.size()) - 1;
      if (fabric_beat == last) begin
        fabric_accepted(fabric_current);
        fabric_current = null;
      end
      fabric_beat++;
      offered = 0;
    end
    if (fabric_current == null)
      foreach (fabric_queue[i])
        if (fabric_eligible(fabric_queue[i])) begin
          fabric_current = fabric_queue[i];
          fabric_queue.delete(i);
          fabric_beat = 0;
          break;
        end
    if (fabric_current != null && (offered || !(fabric_gap_percent != 0 && $urandom_range(99) < fabric_gap_percent))) begin
      last = beats_of(fabric_current.data.size()) - 1;
      fabric_in_valid <= 1'b1;
      fabric_in_data <= beat_of(fabric_current.data, fabric_beat);
      fabric_in_sop <= fabric_beat == 0;
      fabric_in_eop <= fabric_beat == last;
      fabric_in_empty <= (fabric_beat == last) ? 5'((last + 1) * BEAT_BYTES - fabric_current.data.size()) : 5'd0;
    end
    else begin
      fabric_in_valid <= 1'b0;
      fabric_in_data <= {8{$urandom}};
      fabric_in_sop <= 1'($urandom);
      fabric_in_eop <= 1'($urandom);
      fabric_in_empty <= 5'($urandom);
    end
  end

  // INGRESS READY AROUND A CORE RESET
  // Ready is high from the first low cycle of core_rst_n for CORE_RESET_MIN cycles, low from then
  // on while the top is in reset, and high again a few cycles after the release. Before the
  // first reset has reached ready it is not checked, since registers start in any state.
  int  reset_entry_age = -1;           // cycles since the first low cycle of core_rst_n
  bit  top_in_reset = 0;
  bit  ready_armed = 0;
  bit  core_rst_n_before = 1'b0;
  int  release_age = 0;

  always @(posedge core_clk) begin
    release_age = core_rst_n ? release_age + 1 : 0;
    if (!core_rst_n && !top_in_reset && reset_entry_age < 0)
      reset_entry_age = 0;
    else if (reset_entry_age >= 0)
      reset_entry_age++;

    if (reset_entry_age == CORE_RESET_MIN) begin
      reset_entry_age = -1;
      top_in_reset = 1;
      ready_armed = 1;
      if (fabric_in_ready !== 1'b0)
        fail($sformatf("fabric_in_ready is %b in cycle %0d after the first low cycle of core_rst_n",
                       fabric_in_ready, CORE_RESET_MIN));
    end
    else if (top_in_reset) begin
      if (fabric_in_ready !== 1'b0 && !(core_rst_n && core_rst_n_before))
        fail($sformatf("fabric_in_ready is %b while the top is in reset (%s)", fabric_in_ready,
                       core_rst_n ? "first cycle after core_rst_n rose" : "core_rst_n low"));
      else if (fabric_in_ready === 1'b1)
        top_in_reset = 0;
      else if (release_age > READY_RETURN) begin
        fail($sformatf("fabric_in_ready still low %0d cycles after core_rst_n rose", release_age));
        top_in_reset = 0;
      end
    end
    else if (ready_armed && fabric_in_ready !== 1'b1)
      fail($sformatf("fabric_in_ready is %b outside a core reset%s", fabric_in_ready,
                     reset_entry_age >= 0 ? $sformatf(", %0d cycles after core_rst_n fell", reset_entry_age) : ""));
    core_rst_n_before = core_rst_n;
  end

  function automatic fabric_item fcoe_item(int port, int priority_value, int payload_bytes, bit with_tag = 1,
                                           logic [7:0] sof_code = SOF_N3_CODE, logic [7:0] eof_code = EOF_T_CODE);
    fabric_item item;
    logic [23:0] d_id;
    item = new();
    item.kind = KIND_FCOE;
    item.port = port;
    item.priority_value = with_tag ? priority_value : 0;
    item.id = new_frame_id();
    item.pausable = 1;
    item.delivery = DELIVER;
    d_id = {port_settings[port].port_id, 8'h01};
    item.frame = make_fc_frame(d_id, 24'h0A0B0C, 3'(priority_value), payload_bytes, item.id, sof_code, eof_code);
    item.data = fabric_fcoe(48'h0E_FC_00_FF_FF_FE, FABRIC_MAC, with_tag, 3'(priority_value), 12'h064, item.frame);
    return item;
  endfunction

  function automatic void fabric_send(fabric_item item);
    if (item.kind == KIND_FCOE && item.delivery != NEVER)
      decap_sent[item.port]++;
    fabric_queue.push_back(item);
  endfunction

  function automatic fabric_item fabric_raw(bytes_t data);
    fabric_item item;
    item = new();
    item.data = data;
    return item;
  endfunction

  function automatic void fabric_pfc(logic [15:0] class_enable, pause_times_t times, bit corrupt = 0);
    fabric_item item;
    item = new();
    item.data = pfc_frame(FABRIC_MAC, class_enable, times);
    if (corrupt)
      item.data[21] = item.data[21] ^ 8'h40;
    item.is_pfc = !corrupt;
    item.class_enable = class_enable;
    item.pause_times = times;
    fabric_send(item);
  endfunction

  // FABRIC EGRESS
  bytes_t egress_bytes;
  bit     egress_open = 0;
  longint egress_first_cycle;
  int     egress_beats;
  int     ready_low_percent = 0;
  int     frame_beats_max = 0;
  longint egress_fcoe_frames = 0;
  longint egress_fcoe_bytes = 0;
  bit     expect_reset_pfc = 0;        // the first frame after a core reset is a PFC frame with every time 0
  int     pause_quanta_writing = -1;   // a PAUSE_QUANTA value being written, which PFC frames may carry
  logic [263:0] held_beat;
  bit     held = 0;

  class pfc_record;
    longint      cycle;
    logic [15:0] times [8];
  endclass

  pfc_record pfc_log [$];
  pfc_record pfc_effects [$];
  longint    fcoe_starts [8][$];       // first beat of each FCoE frame on egress, by priority

  class config_expect;
    logic [15:0] sequence_number;
    logic [7:0]  opcode;
    logic [7:0]  target;
    logic [7:0]  address;
    logic [31:0] data_value;
    logic [7:0]  status;
    bit          check_data;
    bit          optional;             // may be dropped while four requests wait
  endclass

  config_expect config_waiting [$];
  logic [31:0]  config_result [int];

  function automatic void egress_fcoe(bytes_t data, int cycles);
    int id;
    int key;
    int difference;
    int priority_value;
    expected_frame entry;
    id = frame_id_of_content(data, FCOE_HEADER_BYTES);
    if (!encap_key.exists(id)) begin
      fail($sformatf("egress: FCoE frame id %0d of %0d bytes was not expected (%s)", id, data.size(),
                     hex_bytes(data, 0, 32)));
      return;
    end
    key = encap_key[id];
    encap_key.delete(id);
    entry = take_expected(0, key, id, "egress");
    if (entry == null)
      return;
    difference = first_difference(data, entry.data);
    if (difference >= 0) begin
      fail($sformatf("egress: frame %0d from port %0d differs at byte %0d (%0d bytes seen, %0d expected)",
                     id, entry.port, difference, data.size(), entry.data.size()));
      return;
    end
    priority_value = int'(data[14][7:5]);
    if (egress_first_cycle >= adapter_pause_from[priority_value] && egress_first_cycle < adapter_pause_to[priority_value])
      fail($sformatf("egress: frame %0d of paused priority %0d started in cycle %0d, %0d cycles after the PFC frame's last beat in cycle %0d",
                     id, priority_value, egress_first_cycle, egress_first_cycle - pause_loaded[priority_value],
                     pause_loaded[priority_value]));
    fcoe_starts[priority_value].push_back(egress_first_cycle);
    encap_delivered++;
    egress_fcoe_frames++;
    egress_fcoe_bytes += data.size();
    if (data.size() == FCOE_HEADER_BYTES + 4 * FC_MAX_CONTENT_WORDS + FCOE_TRAILER && cycles > frame_beats_max)
      frame_beats_max = cycles;
  endfunction

  function automatic void egress_pfc(bytes_t data);
    pfc_record record;
    bytes_t expected;
    logic [15:0] times [8];
    if (data.size() != ETH_MIN_BYTES) begin
      fail($sformatf("egress: PFC frame of %0d bytes", data.size()));
      return;
    end
    record = new();
    record.cycle = core_cycle;
    for (int i = 0; i < 8; i++) begin
      times[i] = get16(data, 18 + 2*i);
      record.times[i] = times[i];
      if (times[i] != 16'h0 && times[i] != pause_quanta && int'(times[i]) != pause_quanta_writing)
        fail($sformatf("egress: PFC time %04x for priority %0d, pause quanta %04x", times[i], i, pause_quanta));
      if (times[i] != 16'h0 && !pfc_enable[i])
        fail($sformatf("egress: PFC pauses lossy priority %0d", i));
    end
    expected = pfc_frame(adapter_mac, 16'h00FF, times);
    if (first_difference(data, expected) >= 0)
      fail($sformatf("egress: PFC frame %s, expected %s", hex_bytes(data, 0, 34), hex_bytes(expected, 0, 34)));
    pfc_log.push_back(record);
    pfc_effects.push_back(record);
  endfunction

  function automatic void egress_config(bytes_t data);
    config_expect waiting;
    bytes_t expected;
    int difference;
    waiting = null;
    foreach (config_waiting[i])
      if (config_waiting[i].sequence_number == get16(data, 14)) begin
        waiting = config_waiting[i];
        break;
      end
    if (waiting == null) begin
      fail($sformatf("egress: configuration response nobody waits for: %s", hex_bytes(data, 0, 28)));
      return;
    end

    // Responses come in request order, and only a request sent beyond four waiting may go unanswered
    while (config_waiting[0] != waiting) begin
      if (!config_waiting[0].optional)
        fail($sformatf("egress: request %04x got no response before request %04x",
                       config_waiting[0].sequence_number, waiting.sequence_number));
      void'(config_waiting.pop_front());
    end
    void'(config_waiting.pop_front());
    if (!waiting.check_data)
      waiting.data_value = get32(data, 19);
    expected = config_response(TEST_MAC, adapter_mac, waiting.sequence_number, waiting.opcode, waiting.target,
                               waiting.address, waiting.data_value, waiting.status);
    difference = first_difference(data, expected);
    if (difference >= 0)
      fail($sformatf("egress: configuration response %s, expected %s (byte %0d)",
                     hex_bytes(data, 0, 24), hex_bytes(expected, 0, 24), difference));
    config_result[int'(waiting.sequence_number)] = get32(data, 19);
  endfunction

  function automatic void egress_frame(bytes_t data, int cycles);
    logic [15:0] ethertype;
    trace($sformatf("egress: %0d bytes in %0d cycles, id %0d: %s", data.size(), cycles,
                    data.size() >= 56 ? frame_id_of_content(data, FCOE_HEADER_BYTES) : -1, hex_bytes(data, 0, 34)));
    if (data.size() < ETH_MIN_BYTES || data.size() > ETH_MAX_BYTES || data.size() % 4 != 0) begin
      fail($sformatf("egress: frame of %0d bytes", data.size()));
      return;
    end
    if (!crc_good(data, 0, data.size())) begin
      fail($sformatf("egress: frame of %0d bytes with a bad FCS (%s)", data.size(), hex_bytes(data, 0, 24)));
      return;
    end
    ethertype = get16(data, ethertype_offset(data));
    if (expect_reset_pfc) begin
      expect_reset_pfc = 0;
      if (ethertype != ETHERTYPE_PAUSE || get32(data, 18) != 0 || get32(data, 30) != 0)
        fail($sformatf("egress: first frame after reset is %s, not a PFC frame with every time 0",
                       hex_bytes(data, 0, 34)));
    end
    case (ethertype)
      ETHERTYPE_FCOE:   egress_fcoe(data, cycles);
      ETHERTYPE_PAUSE:  egress_pfc(data);
      ETHERTYPE_CONFIG: egress_config(data);
      default:          fail($sformatf("egress: frame with EtherType %04x", ethertype));
    endcase
  endfunction

  always @(posedge core_clk) begin
    int empty_bytes;
    if (!core_rst_n)
      egress_open = 0;
    else if (fabric_out_valid) begin
      if (held && held_beat != {fabric_out_data, fabric_out_sop, fabric_out_eop, fabric_out_empty})
        fail("egress: beat changed while ready was low");
      held = !fabric_out_ready;
      held_beat = {fabric_out_data, fabric_out_sop, fabric_out_eop, fabric_out_empty};
    end
    else
      held = 0;
    if (core_rst_n && fabric_out_valid && fabric_out_ready) begin
      if ($isunknown({fabric_out_data, fabric_out_sop, fabric_out_eop, fabric_out_empty}))
        fail("egress: unknown bits in a beat");
      if (fabric_out_sop) begin
        if (egress_open)
          fail($sformatf("egress: sop inside a frame after %0d beats", egress_beats));
        egress_open = 1;
        egress_bytes.delete();
        egress_beats = 0;
        egress_first_cycle = core_cycle;
      end
      if (!egress_open)
        fail("egress: beat outside a frame");
      else begin
        egress_beats++;
        if (!fabric_out_eop && fabric_out_empty != 0)
          fail("egress: empty set on a beat that is not the last");
        empty_bytes = fabric_out_eop ? int'(fabric_out_empty) : 0;
        for (int i = 0; i < BEAT_BYTES - empty_bytes; i++)
          egress_bytes.push_back(fabric_out_data[255 - 8*i -: 8]);
        if (fabric_out_eop) begin
          egress_open = 0;
          egress_frame(egress_bytes, int'(core_cycle - egress_first_cycle) + 1);
        end
      end
    end
    fabric_out_ready <= !(ready_low_percent != 0 && $urandom_range(99) < ready_low_percent);
  end

  // Pause state received from the adapter takes effect after the fabric's response time
  always @(posedge core_clk) begin
    pfc_record record;
    while (pfc_effects.size() != 0 && pfc_effects[0].cycle + PAUSE_RESPONSE <= core_cycle) begin
      record = pfc_effects.pop_front();
      for (int i = 0; i < 8; i++)
        pause_end[i] = core_cycle + longint'($ceil(fabric_quantum_cycles * real'(record.times[i])));
    end
  end

  // CONFIGURATION ACCESS
  logic [15:0] config_sequence = 16'h0100;

  function automatic config_expect config_post(logic [7:0] opcode, logic [7:0] target, logic [7:0] address,
                                               logic [31:0] data_value, logic [7:0] status, bit check_data,
                                               bit optional = 0, bit with_tag = 0);
    config_expect waiting;
    fabric_item item;
    waiting = new();
    waiting.sequence_number = config_sequence;
    config_sequence++;
    waiting.opcode = opcode;
    waiting.target = target;
    waiting.address = address;
    waiting.data_value = data_value;
    waiting.status = status;
    waiting.check_data = check_data;
    waiting.optional = optional;
    config_waiting.push_back(waiting);
    item = new();
    item.kind = KIND_CONFIG;
    item.data = config_request(adapter_mac, TEST_MAC, waiting.sequence_number, opcode, target, address,
                               (opcode == CFG_OP_WRITE) ? data_value : 32'h0, with_tag);
    trace($sformatf("request %04x: opcode %0d target %0d address %02x data %08x", waiting.sequence_number, opcode,
                    target, address, data_value));
    fabric_send(item);
    return waiting;
  endfunction

  task automatic config_wait(config_expect waiting, output logic [31:0] result);
    longint start;
    start = core_cycle;
    while (!config_result.exists(int'(waiting.sequence_number)) && core_cycle < start + 4000)
      @(posedge core_clk);
    if (!config_result.exists(int'(waiting.sequence_number))) begin
      fail($sformatf("no configuration response to request %04x (target %0d address %02x)",
                     waiting.sequence_number, waiting.target, waiting.address));
      result = 'x;
    end
    else
      result = config_result[int'(waiting.sequence_number)];
  endtask

  task automatic config_access(input logic [7:0] opcode, input logic [7:0] target, input logic [7:0] address,
                               input logic [31:0] data_value, input logic [7:0] status, input bit check_data,
                               output logic [31:0] result);
    config_expect waiting;
    waiting = config_post(opcode, target, address, data_value, status, check_data);
    config_wait(waiting, result);
  endtask

  // A write is in effect before its response leaves, so the model takes it first
  task automatic config_write(input logic [7:0] target, input logic [7:0] address, input logic [31:0] data_value,
                              input logic [7:0] status = CFG_STATUS_OK);
    logic [31:0] result;
    if (status == CFG_STATUS_OK)
      model_write(target, address, data_value);
    config_access(CFG_OP_WRITE, target, address, data_value, status, 1, result);
  endtask

  task automatic config_read(input logic [7:0] target, input logic [7:0] address, output logic [31:0] result);
    config_access(CFG_OP_READ, target, address, 32'h0, CFG_STATUS_OK, 0, result);
  endtask

  task automatic config_check(input logic [7:0] target, input logic [7:0] address, input logic [31:0] expected,
                              input string what);
    logic [31:0] result;
    config_read(target, address, result);
    if (result !== expected)
      fail($sformatf("%s: read %08x, expected %08x", what, result, expected));
  endtask

  function automatic void model_write(logic [7:0] target, logic [7:0] address, logic [31:0] data_value);
    if (target == CFG_TARGET_TOP)
      case (address)
        TREG_MAC_HI:       adapter_mac[47:32] = data_value[15:0];
        TREG_MAC_LO:       adapter_mac[31:0] = data_value;
        TREG_PAUSE_QUANTA: pause_quanta = data_value[15:0];
        TREG_PFC_ENABLE:   pfc_enable = data_value[7:0];
        TREG_PAUSE_QUANTUM: pause_quantum = data_value[10:0];
        default: ;
      endcase
    else if (target < 4)
      case (address)
        PREG_FC_MAP:     port_settings[int'(target)].fc_map = data_value[23:0];
        PREG_FCF_MAC_HI: port_settings[int'(target)].fcf_mac[47:32] = data_value[15:0];
        PREG_FCF_MAC_LO: port_settings[int'(target)].fcf_mac[31:0] = data_value;
        PREG_VLAN:       port_settings[int'(target)].vlan = data_value[11:0];
        PREG_PORT_ID:    port_settings[int'(target)].port_id = data_value[15:0];
        PREG_TX_CREDIT:  port_settings[int'(target)].tx_credit = data_value[3:0];
        default: ;
      endcase
  endfunction

  function automatic void model_reset_registers();
    adapter_mac = 48'h0;
    pause_quanta = 16'hFFFF;
    pfc_enable = 8'hFF;
    pause_quantum = 11'h200;
    for (int p = 0; p < 4; p++)
      port_settings[p] = new();
  endfunction

  // BRING-UP
  task automatic wait_links_up();
    logic [31:0] status;
    for (int p = 0; p < 4; p++) begin
      for (int attempt = 0; attempt < 60; attempt++) begin
        config_read(8'(p), PREG_STATUS, status);
        if (status[3:0] == 4'b0111)
          break;
        core_wait(20);
      end
      if (status[3:0] != 4'b0111)
        fail($sformatf("port %0d status %08x after reset", p, status));
    end
  endtask

  // Routing needs distinct port identifiers, which are all 0 after reset
  task automatic configure_ports();
    for (int p = 0; p < 4; p++)
      config_write(8'(p), PREG_PORT_ID, {16'h0, 8'h40 + 8'(p), 8'h10 + 8'(p)});
  endtask

  // Registers start in any state, so the design's assertions are armed only once the
  // first reset has passed every synchronizer
  task automatic bring_up();
    model_reset_registers();
    #(20.0);
    $asserton;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    fc_rx_rst_n = '1;
    fc_tx_rst_n = '1;
    outputs_live = 1;
    expect_reset_pfc = 1;
    wait_links_up();
    configure_ports();
  endtask

  // SEQUENCES
  function automatic logic [23:0] port_s_id(int p);
    return {8'h0E, 8'hF0 + 8'(p), 8'h01};
  endfunction

  function automatic send_item fc_item(int p, int priority_value, int payload_bytes,
                                       logic [7:0] sof_code = SOF_N3_CODE, logic [7:0] eof_code = EOF_T_CODE);
    send_item item;
    item = new();
    item.frame = make_fc_frame(24'h0B0C0D, port_s_id(p), 3'(priority_value), payload_bytes, new_frame_id(),
                               sof_code, eof_code);
    return item;
  endfunction

  function automatic void send_fc(int p, send_item item);
    send_queue[p].push_back(item);
  endfunction

  function automatic bit all_sent();
    for (int p = 0; p < 4; p++)
      if (send_queue[p].size() != 0 || word_queue[p].size() != 0)
        return 0;
    return fabric_queue.size() == 0 && fabric_current == null;
  endfunction

  function automatic int pending_frames();
    return count_pending(0, 0, 32) + count_pending(1, 0, 32);
  endfunction

  // Waits until every frame is out and every credit is home
  task automatic drain(int limit_cycles);
    longint start;
    bit credit_home;
    start = core_cycle;
    forever begin
      credit_home = 1;
      for (int p = 0; p < 4; p++)
        if (far_credit[p] != FAR_END_CREDIT || rrdy_release[p].size() != 0 || rrdy_due[p] != 0 ||
            adapter_frames[p] != far_rrdy_sent[p])
          credit_home = 0;
      if (all_sent() && pending_frames() == 0 && credit_home && config_waiting.size() == 0)
        break;
      if (core_cycle > start + longint'(limit_cycles)) begin
        fail($sformatf("not drained after %0d cycles: %0d frames and %0d configuration answers pending",
                       limit_cycles, pending_frames(), config_waiting.size()));
        for (int p = 0; p < 4; p++)
          note($sformatf("port %0d: far-end credit %0d, adapter frames %0d, R_RDYs sent %0d, to send %0d, decap %0d, encap %0d",
                         p, far_credit[p], adapter_frames[p], far_rrdy_sent[p], send_queue[p].size(),
                         count_pending(1, p * 8, 8), count_pending(0, p * 8, 8)));
        break;
      end
      core_wait(16);
    end
  endtask

  task automatic counter_check(input logic [7:0] target, input logic [7:0] address, input longint expected,
                               input string what);
    config_check(target, address, 32'(expected), what);
  endtask

  function automatic int random_payload();
    case ($urandom_range(5))
      0:       return 0;
      1:       return FC_MAX_PAYLOAD;
      2:       return 4 * $urandom_range(1, 16);
      default: return 4 * $urandom_range(0, FC_MAX_PAYLOAD / 4);
    endcase
  endfunction

  function automatic logic [7:0] random_sof();
    logic [7:0] codes [5] = '{SOF_F_CODE, SOF_I2_CODE, SOF_N2_CODE, SOF_I3_CODE, SOF_N3_CODE};
    return codes[$urandom_range(4)];
  endfunction

  function automatic logic [7:0] random_eof();
    logic [7:0] codes [4] = '{EOF_N_CODE, EOF_T_CODE, EOF_NI_CODE, EOF_A_CODE};
    return codes[$urandom_range(3)];
  endfunction

  // Keeps at most `window` frames of one port in the adapter ahead of its transmitter
  int pacers_running = 0;

  task automatic pace_fabric(int p, int frames, int window, bit mixed, real start_ns);
    fabric_item item;
    #(start_ns);
    for (int k = 0; k < frames; k++) begin
      while (decap_sent[p] - tx_started[p] >= longint'(window) || link_down[p])
        @(posedge core_clk);
      if (mixed)
        item = fcoe_item(p, $urandom_range(7), random_payload(), 1'($urandom_range(1)), random_sof(), random_eof());
      else
        item = fcoe_item(p, p + 4, FC_MAX_PAYLOAD);
      fabric_send(item);
    end
  endtask

  task automatic fabric_streams(int frames, int window, bit mixed);
    for (int p = 0; p < 4; p++) begin
      automatic int port = p;
      pacers_running++;
      fork
        begin
          pace_fabric(port, frames, window, mixed, 80.0 * port);
          pacers_running--;
        end
      join_none
    end
  endtask

  function automatic real rate_gbps(longint bytes, real nanoseconds);
    return nanoseconds > 0.0 ? 8.0 * real'(bytes) / nanoseconds : 0.0;
  endfunction

  // WORKLOAD
  task automatic test_workload();
    int     frames;
    real    start_ns;
    longint start_bytes;
    frames = 8;
    bring_up();
    measure_credit_wait = 1;
    measure_gaps = 1;
    start_ns = $realtime;
    start_bytes = egress_fcoe_bytes;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < frames; k++)
        send_fc(p, fc_item(p, p, FC_MAX_PAYLOAD));
    fabric_streams(frames, 1, 0);
    wait (pacers_running == 0);
    drain(16000);
    measure_credit_wait = 0;
    measure_gaps = 0;
    note($sformatf("egress: %0d FCoE frames, %0.1f Gb/s over the run", egress_fcoe_frames,
                   rate_gbps(egress_fcoe_bytes - start_bytes, $realtime - start_ns)));
    $display("FIGURE credit_wait_cycles %0d", credit_wait_cycles[0] + credit_wait_cycles[1] +
                                               credit_wait_cycles[2] + credit_wait_cycles[3]);
    $display("FIGURE frame_beats %0d", frame_beats_max);
    $display("FIGURE tx_gap_excess_cycles %0d", tx_gap_excess_cycles);
    for (int p = 0; p < 4; p++) begin
      counter_check(8'(p), PREG_RX_FRAMES, frames, $sformatf("port %0d frames received", p));
      counter_check(8'(p), PREG_TX_FRAMES, frames, $sformatf("port %0d frames transmitted", p));
    end
    counter_check(CFG_TARGET_TOP, TREG_ENC_BAD, 0, "bad frames freed");
    counter_check(CFG_TARGET_TOP, TREG_DEC_DROPPED, 0, "frames dropped at decapsulation");
    counter_check(CFG_TARGET_TOP, TREG_PFC_TX, pfc_log.size(), "PFC frames sent");
  endtask

  // MIXED SIZES
  // Each payload size runs alone on all four ports, one queue a port. A port keeps line rate
  // unless egress carries less, at the frame's beats plus the longest start gap shared by four
  // ports, and the bench asks for 95% of that bound.
  task automatic test_mixed_sizes();
    int  payloads [8] = '{0, 16, 64, 128, 256, 512, 1024, 2112};
    int  counts [8] = '{24, 20, 16, 14, 10, 6, 4, 3};
    real line_ns;
    real egress_ns;
    real bound;
    real achieved;
    bring_up();
    for (int s = 0; s < 8; s++) begin
      line_skip = counts[s] / 4;
      for (int p = 0; p < 4; p++) begin
        line_frames[p] = 0;
        for (int k = 0; k < counts[s]; k++)
          send_fc(p, fc_item(p, p, payloads[s], random_sof(), random_eof()));
      end
      drain(16000);
      line_ns = (real'(payloads[s] + 28) / 4.0 + 8.0) / 4.0 * FC_PERIOD_NS;
      egress_ns = 4.0 * real'(beats_of(payloads[s] + 28 + 40) + EGRESS_GAP) * core_period_ns;
      bound = egress_ns > line_ns ? 100.0 * line_ns / egress_ns : 100.0;
      for (int p = 0; p < 4; p++) begin
        achieved = 100.0 * real'(line_frames[p] - line_skip) * line_ns /
                   (line_end_ns[p] - line_start_ns[p] + real'(RX_GAP + 4) / 4.0 * FC_PERIOD_NS);
        note($sformatf("RATE payload %0d port %0d: %0.1f%% of line rate, bound %0.1f%%", payloads[s], p, achieved,
                       bound));
        if (achieved < 0.95 * bound)
          fail($sformatf("payload %0d: port %0d received at %0.1f%% of line rate, bound %0.1f%%", payloads[s], p,
                         achieved, bound));
      end
    end

    // EOF and SOF in one word on port 0. An odd number of payload words puts the CRC word of
    // many frames in lane 0 with the next SOF two lanes later, where the CRC check finishes
    // from the engine's state.
    for (int k = 0; k < 40; k++) begin
      send_item item;
      item = fc_item(0, 1, 16 * $urandom_range(15) + ($urandom_range(1) ? 4 : 12));
      item.gap = 0;
      send_fc(0, item);
    end
    drain(8000);
    counter_check(8'd0, PREG_RX_CRC_ERR, 0, "port 0 CRC errors with EOF and SOF in one word");

    // Any spacing, skipped receive cycles, gaps in ingress frames, every code
    fabric_gap_percent = 20;
    for (int p = 0; p < 4; p++) begin
      valid_skip_percent[p] = 5;
      for (int k = 0; k < 8; k++) begin
        send_item item;
        item = fc_item(p, $urandom_range(7), random_payload(), random_sof(), random_eof());
        item.gap = $urandom_range(RX_GAP);
        send_fc(p, item);
      end
    end
    fabric_streams(8, 2, 1);
    wait (pacers_running == 0);
    drain(16000);
  endtask

  // ERRORS
  function automatic send_item raw_item(int frames);
    send_item item;
    item = new();
    item.frames = frames;
    item.delivery = NEVER;
    return item;
  endfunction

  function automatic void raw_frame(send_item item, int words, logic [31:0] sof, logic [31:0] eof, bit with_eof = 1);
    item.raw.push_back({1'b1, sof});
    for (int i = 0; i < words; i++)
      item.raw.push_back({1'b0, $urandom});
    if (with_eof)
      item.raw.push_back({1'b1, eof});
  endfunction

  function automatic void raw_content(send_item item, fc_frame frame, logic [31:0] eof);
    item.raw.push_back({1'b1, sof_set(frame.sof_code)});
    for (int i = 0; i < frame.content.size(); i += 4)
      item.raw.push_back({1'b0, get32(frame.content, i)});
    item.raw.push_back({1'b1, eof});
  endfunction

  function automatic bytes_t ethernet_frame(logic [15:0] ethertype, int body_bytes);
    bytes_t data;
    push_field(data, 64'h0E_FC_00_00_0A_01, 6);
    push_field(data, 64'(FABRIC_MAC), 6);
    push_field(data, 64'(ethertype), 2);
    for (int i = 0; i < body_bytes; i++)
      data.push_back(8'(i * 7 + 3));
    append_crc(data);
    return data;
  endfunction

  task automatic test_errors();
    send_item    item;
    fabric_item  fabric;
    fc_frame     frame;
    bytes_t      data;
    logic [31:0] value;
    longint      accepted;
    pause_times_t times;
    bring_up();

    // FC CRC error, then a good frame
    item = fc_item(0, 1, 400);
    item.frame.corrupt_crc();
    item.delivery = NEVER;
    send_fc(0, item);
    send_fc(0, fc_item(0, 1, 200));

    // Content too short, too long, and ended by another ordered set
    item = raw_item(1);
    raw_frame(item, FC_MIN_CONTENT_WORDS - 2, OS_SOF_N3, OS_EOF_T);
    send_fc(1, item);
    item = raw_item(1);
    raw_frame(item, FC_MAX_CONTENT_WORDS + 9, OS_SOF_N3, OS_EOF_T);
    send_fc(1, item);
    item = raw_item(1);
    raw_frame(item, 20, OS_SOF_I3, OS_IDLE);
    send_fc(1, item);
    send_fc(1, fc_item(1, 2, 0));

    // A SOF inside a frame: the first is bad and the one it starts is good
    item = raw_item(2);
    raw_frame(item, 12, OS_SOF_I3, OS_EOF_T, 0);
    frame = make_fc_frame(24'h0B0C0D, port_s_id(2), 3'd3, 96, new_frame_id());
    raw_content(item, frame, OS_EOF_T);
    item.carried.push_back(frame);
    send_fc(2, item);

    // Unflagged words between frames are ignored
    frame = make_fc_frame(24'h0B0C0D, port_s_id(2), 3'd4, 48, new_frame_id());
    item = raw_item(1);
    raw_content(item, frame, eof_set(frame.eof_code));
    for (int i = 0; i < 10; i++)
      item.raw.push_back({1'b0, $urandom});
    item.carried.push_back(frame);
    send_fc(2, item);

    // An unknown SOF
    item = raw_item(1);
    raw_frame(item, 10, 32'hBCB5_7777, OS_EOF_N);
    send_fc(2, item);

    // An EOF outside a frame is ignored and earns no R_RDY
    item = raw_item(0);
    item.raw.push_back({1'b1, OS_EOF_N});
    send_fc(3, item);

    // EOFs in the other running disparity are good
    frame = make_fc_frame(24'h0B0C0D, port_s_id(3), 3'd0, 64, new_frame_id(), SOF_N3_CODE, EOF_N_CODE);
    item = raw_item(1);
    raw_content(item, frame, eof_set_other_disparity(EOF_N_CODE));
    item.carried.push_back(frame);
    send_fc(3, item);
    frame = make_fc_frame(24'h0B0C0D, port_s_id(3), 3'd0, 12, new_frame_id(), SOF_I3_CODE, EOF_NI_CODE);
    item = raw_item(1);
    raw_content(item, frame, eof_set_other_disparity(EOF_NI_CODE));
    item.carried.push_back(frame);
    send_fc(3, item);
    send_fc(3, fc_item(3, 0, 128));

    // A set in lane 1 that is not an EOF (byte 2 0xDD) ends the frame as a length error.
    // The words go out whole so that the set lands in lane 1, and the frame's credit is
    // taken here.
    far_credit[3]--;
    far_frames_sent[3]++;
    special_words[3].push_back({4'b1000, OS_SOF_N3, $urandom, $urandom, $urandom});
    for (int i = 0; i < 2; i++)
      special_words[3].push_back({4'b0000, $urandom, $urandom, $urandom, $urandom});
    special_words[3].push_back({4'b0111, $urandom, 32'hBC95_DDDD, OS_IDLE, OS_IDLE});

    // Fabric FCS error
    fabric = fcoe_item(0, 2, 300);
    fabric.delivery = NEVER;
    fabric.data[100] = fabric.data[100] ^ 8'h01;
    fabric_send(fabric);

    // Fabric length errors
    data = fcoe_item(1, 2, 64).data;
    data = data[0 : data.size() - 5];
    data.push_back(8'h00);
    data.push_back(8'h00);
    append_crc(data);
    fabric_send(fabric_raw(data));
    fabric_send(fabric_raw(ethernet_frame(ETHERTYPE_FCOE, 42)));
    frame = make_fc_frame({port_settings[2].port_id, 8'h01}, 24'h0A0B0C, 3'd0, FC_MAX_PAYLOAD + 8, new_frame_id());
    fabric_send(fabric_raw(fabric_fcoe(48'h0E_FC_00_FF_FF_FE, FABRIC_MAC, 1, 3'd0, 12'h064, frame)));
    frame = make_fc_frame({port_settings[2].port_id, 8'h01}, 24'h0A0B0C, 3'd0, FC_MAX_PAYLOAD + 4, new_frame_id());
    fabric_send(fabric_raw(fabric_fcoe(48'h0E_FC_00_FF_FF_FE, FABRIC_MAC, 1, 3'd0, 12'h064, frame)));
    frame = make_fc_frame({port_settings[2].port_id, 8'h01}, 24'h0A0B0C, 3'd0, 0, new_frame_id());
    frame.content = frame.content[0 : 23];
    fabric_send(fabric_raw(fabric_fcoe(48'h0E_FC_00_FF_FF_FE, FABRIC_MAC, 1, 3'd0, 12'h064, frame)));

    // A truncated PFC frame and a PFC frame with a bad FCS pause nothing
    for (int i = 0; i < 8; i++)
      times[i] = 16'hFFFF;
    fabric_pfc(16'h00FF, times, 1);
    data = pfc_frame(FABRIC_MAC, 16'h00FF, times);
    data = data[0 : 39];
    append_crc(data);
    fabric_send(fabric_raw(data));

    // Fabric frames that are not used
    fabric_send(fabric_raw(ethernet_frame(16'h0800, 46)));
    data = ethernet_frame(ETHERTYPE_PAUSE, 46);
    fabric_send(fabric_raw(data));
    frame = make_fc_frame(24'h7E7E01, 24'h0A0B0C, 3'd0, 64, new_frame_id());
    fabric_send(fabric_raw(fabric_fcoe(48'h0E_FC_00_FF_FF_FE, FABRIC_MAC, 1, 3'd0, 12'h064, frame)));
    fabric = fcoe_item(3, 1, 64, 1, 8'h99, EOF_T_CODE);
    fabric.delivery = NEVER;
    fabric_send(fabric);
    fabric = fcoe_item(3, 1, 64, 1, SOF_N3_CODE, 8'h77);
    fabric.delivery = NEVER;
    fabric_send(fabric);

    // Good frames on every port behind the bad ones, on priorities the bad PFC frames named
    for (int p = 0; p < 4; p++) begin
      fabric_send(fcoe_item(p, 5, 256));
      fabric_send(fcoe_item(p, 5, 0, 0));
      send_fc(p, fc_item(p, 6, 1000));
    end
    drain(30000);

    counter_check(8'd0, PREG_RX_FRAMES, 3, "port 0 frames received");
    counter_check(8'd0, PREG_RX_CRC_ERR, 1, "port 0 CRC errors");
    counter_check(8'd0, PREG_RX_LEN_ERR, 0, "port 0 length errors");
    counter_check(8'd1, PREG_RX_FRAMES, 5, "port 1 frames received");
    counter_check(8'd1, PREG_RX_LEN_ERR, 3, "port 1 length errors");
    counter_check(8'd1, PREG_RX_CRC_ERR, 0, "port 1 CRC errors");
    counter_check(8'd2, PREG_RX_FRAMES, 5, "port 2 frames received");
    counter_check(8'd2, PREG_RX_LEN_ERR, 2, "port 2 length errors");
    counter_check(8'd2, PREG_RX_CRC_ERR, 0, "port 2 CRC errors");
    counter_check(8'd3, PREG_RX_FRAMES, 5, "port 3 frames received");
    counter_check(8'd3, PREG_RX_LEN_ERR, 1, "port 3 length errors");
    counter_check(8'd3, PREG_RX_CRC_ERR, 0, "port 3 CRC errors");
    for (int p = 0; p < 4; p++) begin
      counter_check(8'(p), PREG_RX_DROPPED, 0, $sformatf("port %0d frames dropped", p));
      counter_check(8'(p), PREG_TX_FCS_ERR, 0, $sformatf("port %0d transmit FCS errors", p));
    end
    counter_check(8'd0, PREG_TX_FRAMES, 2, "port 0 frames transmitted");
    counter_check(CFG_TARGET_TOP, TREG_ENC_BAD, 7, "bad frames freed");
    counter_check(CFG_TARGET_TOP, TREG_FAB_FCS_ERR, 2, "fabric FCS errors");
    counter_check(CFG_TARGET_TOP, TREG_FAB_LEN_ERR, 6, "fabric length errors");
    counter_check(CFG_TARGET_TOP, TREG_FAB_DROPPED, 5, "fabric frames not used");
    counter_check(CFG_TARGET_TOP, TREG_PFC_RX, 0, "PFC frames taken");
    counter_check(CFG_TARGET_TOP, TREG_DEC_DROPPED, 0, "frames dropped at decapsulation");
    counter_check(CFG_TARGET_TOP, TREG_ENC_EXCESS, 0, "excess frames");
    accepted = fabric_frames_accepted;
    config_read(CFG_TARGET_TOP, TREG_FAB_FRAMES, value);
    if (longint'(value) < accepted || longint'(value) > accepted + 1)
      fail($sformatf("fabric frames %0d, the bench sent %0d before the read", value, accepted));
  endtask

  // PRIORITY FLOW CONTROL
  function automatic int pfc_count(int first, int priority_value, bit paused);
    int total = 0;
    for (int i = first; i < pfc_log.size(); i++)
      if ((pfc_log[i].times[priority_value] != 0) == paused)
        total++;
    return total;
  endfunction

  // A held pause is repeated every PAUSE_QUANTA cycles, waiting at most for a frame in progress
  function automatic void check_refresh(int first, int priority_value, longint end_cycle);
    longint last = -1;
    longint limit;
    limit = longint'(pause_quanta) + 80;
    for (int i = first; i < pfc_log.size(); i++)
      if (pfc_log[i].times[priority_value] != 0) begin
        if (last >= 0 && pfc_log[i].cycle - last > limit)
          fail($sformatf("XOFF for priority %0d repeated after %0d cycles, pause quanta %0d",
                         priority_value, pfc_log[i].cycle - last, pause_quanta));
        last = pfc_log[i].cycle;
      end
    if (last >= 0 && end_cycle - last > limit)
      fail($sformatf("XOFF for priority %0d not repeated for %0d cycles", priority_value, end_cycle - last));
  endfunction

  task automatic wait_pfc(int first, int priority_value, bit paused, int limit_cycles, string what);
    longint start;
    start = core_cycle;
    while (pfc_count(first, priority_value, paused) == 0 && core_cycle < start + longint'(limit_cycles))
      @(posedge core_clk);
    if (pfc_count(first, priority_value, paused) == 0)
      fail(what);
  endtask

  task automatic test_pfc();
    pause_times_t times;
    logic [31:0]  value;
    int  first;
    bring_up();

    // Received pause holds priority 2 while priority 3 flows
    for (int i = 0; i < 8; i++)
      times[i] = 16'h0;
    times[2] = 16'd1500;
    fabric_pfc(16'h0004, times);
    core_wait(40);
    for (int k = 0; k < 3; k++) begin
      send_fc(0, fc_item(0, 2, 512));
      send_fc(1, fc_item(1, 3, 512));
    end
    core_wait(1200);
    if (count_pending(0, 8 + 3, 1) != 0)
      fail("priority 3 frames did not pass while priority 2 was paused");
    if (count_pending(0, 2, 1) != 3)
      fail($sformatf("%0d priority 2 frames left during the pause", 3 - count_pending(0, 2, 1)));
    times[2] = 16'h0;
    fabric_pfc(16'h0004, times);
    drain(8000);

    // Ports 0 and 1 congested on priority 3. Small frames on priority 2 use up their
    // transmit credit first, so that every priority 3 frame stays in the buffer.
    config_write(CFG_TARGET_TOP, TREG_PAUSE_QUANTA, 32'd400);
    rrdy_hold[0] = 1;
    rrdy_hold[1] = 1;
    for (int k = 0; k < 3; k++) begin
      fabric_send(fcoe_item(0, 2, 256));
      fabric_send(fcoe_item(1, 2, 256));
    end
    wait (adapter_frames[0] == 3 && adapter_frames[1] == 3);
    first = pfc_log.size();
    for (int k = 0; k < 7; k++) begin
      fabric_send(fcoe_item(0, 3, FC_MAX_PAYLOAD));
      fabric_send(fcoe_item(1, 3, FC_MAX_PAYLOAD));
    end
    wait_pfc(first, 3, 1, 4000, "no XOFF for priority 3 with two queues above the threshold");
    core_wait(600);
    if (pfc_log[pfc_log.size()-1].times[3] == 0)
      fail("priority 3 not paused with both queues full");

    // Port 0 drains while port 1 stays above XON, so priority 3 stays paused and is refreshed
    first = pfc_log.size();
    rrdy_hold[0] = 0;
    core_wait(2400);
    if (pfc_count(first, 3, 0) != 0)
      fail("XON for priority 3 while queue (1,3) is still above its threshold");
    check_refresh(first - 1, 3, core_cycle);
    if (adapter_frames[0] < 5)
      fail($sformatf("port 0 sent %0d frames while priority 3 was paused", adapter_frames[0]));

    // Clearing and setting the enable bit of the held priority changes its pause state, and
    // each change is sent at once rather than at the next refresh. The model takes the cleared
    // bit only after the response, because a refresh may still pause priority 3 until then.
    first = pfc_log.size();
    config_access(CFG_OP_WRITE, CFG_TARGET_TOP, TREG_PFC_ENABLE, 32'hF7, CFG_STATUS_OK, 1, value);
    model_write(CFG_TARGET_TOP, TREG_PFC_ENABLE, 32'hF7);
    wait_pfc(first, 3, 0, 200, "no PFC frame for priority 3 after its enable bit was cleared");
    first = pfc_log.size();
    config_write(CFG_TARGET_TOP, TREG_PFC_ENABLE, 32'hFF);
    wait_pfc(first, 3, 1, 200, "no PFC frame for priority 3 after its enable bit was set again");

    // Port 1 drains, XON follows and nothing is lost
    rrdy_hold[1] = 0;
    drain(20000);
    if (pfc_count(first, 3, 0) == 0)
      fail("no XON for priority 3 after both queues drained");

    // Shared threshold with one frame on every queue and every transmitter stopped
    for (int p = 0; p < 4; p++)
      rrdy_hold[p] = 1;
    first = pfc_log.size();
    for (int q = 0; q < 32; q++)
      fabric_send(fcoe_item(q % 4, q / 4, FC_MAX_PAYLOAD));
    for (int i = 0; i < 8; i++)
      wait_pfc(first, i, 1, 6000, $sformatf("priority %0d not paused as the shared buffer filled", i));
    core_wait(1000);
    for (int p = 0; p < 4; p++)
      rrdy_hold[p] = 0;
    drain(16000);
    if (pfc_log[pfc_log.size()-1].times[0] != 0)
      fail("pause not lifted after the buffer drained");
    counter_check(CFG_TARGET_TOP, TREG_PFC_RX, 2, "PFC frames taken");

    // A lossy priority is dropped, not paused, once its queue is full
    config_write(CFG_TARGET_TOP, TREG_PFC_ENABLE, 32'hBF);
    rrdy_hold[2] = 1;
    first = pfc_log.size();
    for (int k = 0; k < 7; k++) begin
      fabric_item item;
      item = fcoe_item(2, 6, FC_MAX_PAYLOAD);
      item.delivery = k < 3 ? DELIVER : MAY_LOSE;
      fabric_send(item);
    end
    core_wait(1500);
    if (pfc_count(first, 6, 1) != 0)
      fail("XOFF sent for lossy priority 6");
    rrdy_hold[2] = 0;
    drain(20000);
    settle_lost();
    config_read(CFG_TARGET_TOP, TREG_DEC_DROPPED, value);
    if (longint'(value) != longint'(decap_lost[2]))
      fail($sformatf("%0d frames dropped at decapsulation, %0d missing at port 2", value, decap_lost[2]));
    if (decap_lost[2] == 0)
      fail("no lossy frame dropped with its queue full");
    counter_check(CFG_TARGET_TOP, TREG_PFC_TX, pfc_log.size(), "PFC frames sent");
  endtask

  // CREDIT
  function automatic logic [131:0] two_rrdy_word();
    return {4'hF, OS_R_RDY, OS_IDLE, OS_IDLE, OS_R_RDY};
  endfunction

  task automatic test_credit();
    pause_times_t times;
    longint seen;
    bring_up();

    // Two R_RDYs in one word give two frames, no more
    rrdy_hold[3] = 1;
    for (int k = 0; k < 6; k++)
      fabric_send(fcoe_item(3, 1, 200));
    core_wait(900);
    if (adapter_frames[3] != 3)
      fail($sformatf("port 3 sent %0d frames on three credits", adapter_frames[3]));
    seen = adapter_frames[3];
    rrdy_release[3].delete();
    special_words[3].push_back(two_rrdy_word());
    core_wait(900);
    if (adapter_frames[3] != seen + 2)
      fail($sformatf("port 3 sent %0d frames after two R_RDYs in one word", adapter_frames[3] - seen));
    special_words[3].push_back(two_rrdy_word());
    core_wait(900);
    if (adapter_frames[3] != 6)
      fail($sformatf("port 3 sent %0d of 6 frames", adapter_frames[3]));

    // Six frames in and four R_RDYs out: the far end owes two
    rrdy_release[3].delete();
    for (int k = 0; k < 2; k++)
      rrdy_release[3].push_back($realtime);
    rrdy_hold[3] = 0;
    drain(10000);

    // TX_CREDIT is taken when the link starts
    config_write(8'd2, PREG_TX_CREDIT, 32'd1);
    config_check(8'd2, PREG_TX_CREDIT, 32'd1, "port 2 transmit credit");
    rrdy_hold[2] = 1;
    for (int k = 0; k < 4; k++)
      fabric_send(fcoe_item(2, 0, 800));
    core_wait(1200);
    if (adapter_frames[2] != 3)
      fail($sformatf("port 2 sent %0d frames before its link restarted, credit 3", adapter_frames[2]));
    rrdy_hold[2] = 0;
    drain(10000);
    link_reset(2, 0, 300.0, 0);
    rrdy_hold[2] = 1;
    for (int k = 0; k < 3; k++)
      fabric_send(fcoe_item(2, 0, 800));
    core_wait(1200);
    if (adapter_frames[2] != 1)
      fail($sformatf("port 2 sent %0d frames on a credit of one", adapter_frames[2]));
    rrdy_hold[2] = 0;
    drain(10000);

    // A sender beyond its credit loses its own excess frames only
    for (int i = 0; i < 8; i++)
      times[i] = 16'h0;
    times[1] = 16'hFFFF;
    fabric_pfc(16'h0002, times);
    core_wait(60);
    for (int k = 0; k < 5; k++) begin
      send_item item;
      item = fc_item(0, 1, FC_MAX_PAYLOAD);
      item.ignore_credit = 1;
      item.delivery = (k < 3) ? DELIVER : NEVER;
      send_fc(0, item);
    end
    for (int p = 1; p < 4; p++)
      for (int k = 0; k < 4; k++)
        send_fc(p, fc_item(p, 0, FC_MAX_PAYLOAD));
    core_wait(2200);
    if (far_credit[0] != FAR_END_CREDIT - 3)
      fail($sformatf("port 0 far end holds %0d credits, expected %0d with three frames stored",
                     far_credit[0], FAR_END_CREDIT - 3));
    counter_check(CFG_TARGET_TOP, TREG_ENC_EXCESS, 2, "excess frames");
    times[1] = 16'h0;
    fabric_pfc(16'h0002, times);
    drain(20000);
  endtask

  // CONFIGURATION
  task automatic test_config();
    config_expect waiting [$];
    fabric_item   item;
    bytes_t       data;
    logic [31:0]  value;
    int           answered;
    bring_up();

    // Top registers after reset
    config_check(CFG_TARGET_TOP, TREG_ID, ADAPTER_ID, "identifier");
    config_check(CFG_TARGET_TOP, TREG_MAC_HI, 32'h0, "adapter address, high");
    config_check(CFG_TARGET_TOP, TREG_XOFF_CELLS, 32'd18, "XOFF threshold");
    config_check(CFG_TARGET_TOP, TREG_XON_CELLS, 32'd9, "XON threshold");
    config_check(CFG_TARGET_TOP, TREG_PAUSE_QUANTA, 32'hFFFF, "pause quanta");
    config_check(CFG_TARGET_TOP, TREG_SHARED_XOFF, 32'd88, "shared XOFF threshold");
    config_check(CFG_TARGET_TOP, TREG_PFC_ENABLE, 32'hFF, "PFC enable");

    // Written, read back, and bits above each width dropped
    config_write(CFG_TARGET_TOP, TREG_XOFF_CELLS, 32'hFFFF_FF24);
    config_write(CFG_TARGET_TOP, TREG_XON_CELLS, 32'd7);
    config_write(CFG_TARGET_TOP, TREG_PAUSE_QUANTA, 32'hABCD_1234);
    config_write(CFG_TARGET_TOP, TREG_SHARED_XOFF, 32'd90);
    config_check(CFG_TARGET_TOP, TREG_XOFF_CELLS, 32'h24, "XOFF threshold");
    config_check(CFG_TARGET_TOP, TREG_XON_CELLS, 32'd7, "XON threshold");
    config_check(CFG_TARGET_TOP, TREG_PAUSE_QUANTA, 32'h1234, "pause quanta");
    config_check(CFG_TARGET_TOP, TREG_SHARED_XOFF, 32'd90, "shared XOFF threshold");

    // The adapter address is in the write's own response
    config_write(CFG_TARGET_TOP, TREG_MAC_HI, 32'h5555_02AB);
    config_write(CFG_TARGET_TOP, TREG_MAC_LO, 32'hCDEF_0042);
    config_check(CFG_TARGET_TOP, TREG_MAC_HI, 32'h0000_02AB, "adapter address, high");
    config_check(CFG_TARGET_TOP, TREG_MAC_LO, 32'hCDEF_0042, "adapter address, low");

    // Port registers
    for (int p = 0; p < 4; p++) begin
      config_check(8'(p), PREG_FC_MAP, 32'(FC_MAP_DEFAULT), "FC-MAP after reset");
      config_check(8'(p), PREG_TX_CREDIT, 32'(TX_CREDIT_DEFAULT), "transmit credit after reset");
      config_check(8'(p), PREG_STATUS, 32'h7, "status");
      config_write(8'(p), PREG_FC_MAP, 32'hFF0E_FC10 + 32'(p));
      config_write(8'(p), PREG_FCF_MAC_HI, 32'h7770_0E00 + 32'(p));
      config_write(8'(p), PREG_FCF_MAC_LO, 32'h1122_3300 + 32'(p));
      config_write(8'(p), PREG_VLAN, 32'hFFFF_F0A0 + 32'(p));
      config_check(8'(p), PREG_FC_MAP, 32'h0EFC10 + 32'(p), "FC-MAP");
      config_check(8'(p), PREG_FCF_MAC_HI, 32'h0000_0E00 + 32'(p), "FCF address, high");
      config_check(8'(p), PREG_FCF_MAC_LO, 32'h1122_3300 + 32'(p), "FCF address, low");
      config_check(8'(p), PREG_VLAN, 32'h0A0 + 32'(p), "VLAN");
      config_check(8'(p), PREG_PORT_ID, 32'(port_settings[p].port_id), "port identifier");
    end

    // The new values shape the headers
    for (int p = 0; p < 4; p++) begin
      send_fc(p, fc_item(p, 5, 100));
      fabric_send(fcoe_item(p, 5, 100));
    end
    drain(8000);

    // A new port identifier moves routing at once, and equal identifiers go to the lower port
    begin
      logic [15:0] old_id;
      old_id = port_settings[2].port_id;
      config_write(8'd2, PREG_PORT_ID, 32'h5A5B);
      fabric_send(fcoe_item(2, 1, 64));
      port_settings[2].port_id = old_id;
      item = fcoe_item(2, 1, 64);
      item.delivery = NEVER;
      fabric_send(item);
      port_settings[2].port_id = 16'h5A5B;
      config_write(8'd3, PREG_PORT_ID, 32'h5A5B);
      fabric_send(fcoe_item(2, 1, 64));
      drain(4000);
      counter_check(CFG_TARGET_TOP, TREG_FAB_DROPPED, 1, "frames with no matching port");
      config_write(8'd3, PREG_PORT_ID, 32'h4313);
    end

    // Read-only, unmapped, unknown targets and opcodes answer with an error and change nothing
    config_write(CFG_TARGET_TOP, TREG_ID, 32'h1234_5678, CFG_STATUS_ERROR);
    config_write(CFG_TARGET_TOP, TREG_PFC_TX, 32'h0, CFG_STATUS_ERROR);
    config_write(8'd0, PREG_STATUS, 32'h0, CFG_STATUS_ERROR);
    config_write(8'd1, PREG_RX_FRAMES, 32'h55, CFG_STATUS_ERROR);
    config_write(8'd1, 8'hF8, 32'h55, CFG_STATUS_ERROR);
    config_access(CFG_OP_READ, CFG_TARGET_TOP, 8'hF0, 32'h0, CFG_STATUS_ERROR, 1, value);
    config_access(CFG_OP_READ, 8'd1, 8'hF8, 32'h0, CFG_STATUS_ERROR, 1, value);
    config_access(CFG_OP_READ, 8'd5, 8'h00, 32'h0, CFG_STATUS_ERROR, 1, value);
    config_access(CFG_OP_WRITE, 8'd9, PREG_VLAN, 32'h77, CFG_STATUS_ERROR, 1, value);
    config_access(8'h03, CFG_TARGET_TOP, TREG_XON_CELLS, 32'h0, CFG_STATUS_ERROR, 1, value);
    config_check(CFG_TARGET_TOP, TREG_ID, ADAPTER_ID, "identifier after a write");
    config_check(8'd1, PREG_RX_FRAMES, 32'h1, "port 1 frames after a write");
    config_check(8'd1, PREG_VLAN, 32'h0A1, "port 1 VLAN after requests to other targets");

    // Four back-to-back requests: a read after a write to the same register sees the write
    model_write(8'd0, PREG_VLAN, 32'h0321);
    waiting.push_back(config_post(CFG_OP_WRITE, 8'd0, PREG_VLAN, 32'h0321, CFG_STATUS_OK, 1));
    waiting.push_back(config_post(CFG_OP_READ, 8'd0, PREG_VLAN, 32'h0321, CFG_STATUS_OK, 1));
    for (int p = 1; p < 3; p++)
      waiting.push_back(config_post(CFG_OP_READ, 8'(p), PREG_VLAN, 32'h0A0 + 32'(p), CFG_STATUS_OK, 1));
    foreach (waiting[i])
      config_wait(waiting[i], value);
    waiting.delete();

    // A tagged request is answered like an untagged one
    config_wait(config_post(CFG_OP_READ, CFG_TARGET_TOP, TREG_ID, ADAPTER_ID, CFG_STATUS_OK, 1, 0, 1), value);

    // Damaged and truncated requests are ignored
    item = new();
    item.data = config_request(adapter_mac, TEST_MAC, 16'hBAD0, CFG_OP_WRITE, 8'd0, PREG_VLAN, 32'h0FFF);
    item.data[25] = item.data[25] ^ 8'h08;
    fabric_send(item);
    item = new();
    data = config_request(adapter_mac, TEST_MAC, 16'hBAD1, CFG_OP_WRITE, 8'd0, PREG_VLAN, 32'h0EEE);
    item.data = data[0 : 39];
    append_crc(item.data);
    fabric_send(item);
    config_check(8'd0, PREG_VLAN, 32'h321, "VLAN after damaged requests");

    // With egress blocked four requests wait and later ones are dropped
    ready_low_percent = 100;
    for (int k = 0; k < 6; k++)
      waiting.push_back(config_post(CFG_OP_READ, CFG_TARGET_TOP, TREG_ID, ADAPTER_ID, CFG_STATUS_OK, 1, k >= 4));
    core_wait(600);
    ready_low_percent = 0;
    core_wait(600);
    answered = 0;
    foreach (waiting[i])
      if (config_result.exists(int'(waiting[i].sequence_number)))
        answered++;
    for (int k = 0; k < 4; k++)
      if (!config_result.exists(int'(waiting[k].sequence_number)))
        fail($sformatf("waiting request %0d of 4 not answered", k + 1));
    config_waiting.delete();
    counter_check(CFG_TARGET_TOP, TREG_CFG_DROPPED, 6 - answered, "configuration requests dropped");
    answered = config_result.num();
    config_read(CFG_TARGET_TOP, TREG_CFG_REQUESTS, value);
    if (value != 32'(answered) && value != 32'(answered + 1))
      fail($sformatf("configuration requests %0d, %0d answered before the read", value, answered));
    drain(4000);
  endtask

  // FABRIC BACKPRESSURE
  task automatic test_backpressure();
    bring_up();
    ready_low_percent = 35;
    fabric_gap_percent = 25;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 8; k++)
        send_fc(p, fc_item(p, $urandom_range(7), random_payload(), random_sof(), random_eof()));
    fabric_streams(8, 2, 1);
    wait (pacers_running == 0);
    drain(16000);
    ready_low_percent = 0;
    fabric_gap_percent = 0;
  endtask

  // SMALLEST FRAMES TO A SLOW PORT
  task automatic test_min_frames();
    int first;
    bring_up();
    rrdy_delay_ns[0] = 120.0;
    first = pfc_log.size();
    for (int k = 0; k < 100; k++)
      fabric_send(fcoe_item(0, 4, 0, 0));
    for (int p = 1; p < 4; p++)
      for (int k = 0; k < 10; k++)
        fabric_send(fcoe_item(p, 0, 0, 0));
    drain(16000);
    if (pfc_count(first, 0, 1) == 0)
      fail("no XOFF for priority 0 while port 0 fell behind");
    counter_check(CFG_TARGET_TOP, TREG_DEC_DROPPED, 0, "frames dropped at decapsulation");

    // Smallest frames with EOF and SOF adjacent from every far end, sent beyond credit so that
    // encapsulation queues entries while the FCS generator waits for its slots. A burst of 25
    // one-cell frames fits in a port's 27 cells, so none of them may be lost.
    for (int burst = 0; burst < 4; burst++) begin
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 25; k++) begin
          send_item item;
          item = fc_item(p, 1, 0);
          item.gap = 0;
          item.ignore_credit = 1;
          send_fc(p, item);
        end
      drain(8000);
    end
    for (int p = 0; p < 4; p++) begin
      counter_check(8'(p), PREG_RX_FRAMES, 100, $sformatf("port %0d frames received back to back", p));
      counter_check(8'(p), PREG_RX_DROPPED, 0, $sformatf("port %0d frames dropped back to back", p));
    end
    counter_check(CFG_TARGET_TOP, TREG_ENC_EXCESS, 0, "excess frames");
  endtask

  // RESETS
  function automatic void resync_pacing(int p);
    int queued = 0;
    foreach (fabric_queue[i])
      if (fabric_queue[i].kind == KIND_FCOE && fabric_queue[i].port == p && fabric_queue[i].delivery != NEVER)
        queued++;
    if (fabric_current != null && fabric_current.kind == KIND_FCOE && fabric_current.port == p)
      queued++;
    decap_sent[p] = tx_started[p] + longint'(queued) + longint'(count_pending(1, p * 8, 8));
  endfunction

  // Frames of a port still waiting for egress after its flush must never leave
  function automatic void forget_encap(int p);
    for (int key = p * 8; key < p * 8 + 8; key++) begin
      foreach (encap_expected[key][i])
        encap_key.delete(encap_expected[key][i].id);
      encap_expected[key].delete();
    end
  endfunction

  function automatic void link_goes_down(int p);
    link_down[p] = 1;
    epoch[p]++;
    rrdy_release[p].delete();
    rrdy_due[p] = 0;
    special_words[p].delete();
  endfunction

  task automatic port_status_up(int p);
    logic [31:0] status;
    for (int attempt = 0; attempt < 100; attempt++) begin
      config_read(8'(p), PREG_STATUS, status);
      if (status[3:0] == 4'b0111)
        return;
      core_wait(10);
    end
    fail($sformatf("port %0d status %08x long after its reset", p, status));
  endtask

  // The far end starts afresh with three credits once STATUS shows the link up
  function automatic void far_end_restart(int p);
    if (before_start[p])
      adapter_link_start(p);
    far_credit[p] = FAR_END_CREDIT;
    link_down[p] = 0;
    rrdy_forbidden[p] = 0;
    sender_on[p] = 1;
    rx_dead[p] = 0;
    rx_lossy[p] = 0;
  endfunction

  task automatic fc_edge(int p, bit receive, bit falling);
    if (receive && falling)
      @(negedge fc_rx_clk[p]);
    else if (receive)
      @(posedge fc_rx_clk[p]);
    else if (falling)
      @(negedge fc_tx_clk[p]);
    else
      @(posedge fc_tx_clk[p]);
  endtask

  // One FC reset. Frames the far end sends meanwhile are lost uncredited, a frame in the first
  // cycle after it is dropped unanswered, and the port's old frames leave the buffer uncredited.
  task automatic link_reset(int p, bit receive, real hold_ns, int frames_meanwhile);
    send_item item;
    real hold_end;
    fc_edge(p, receive, 1);
    if (receive)
      fc_rx_rst_n[p] = 1'b0;
    else begin
      fc_tx_rst_n[p] = 1'b0;
      quiet_rule[p] = 3;
    end
    link_goes_down(p);
    note($sformatf("port %0d: %s reset starts", p, receive ? "receive" : "transmit"));
    rx_dead[p] = 1;
    may_lose(0, p);
    may_lose(1, p);
    for (int k = 0; k < frames_meanwhile; k++) begin
      item = fc_item(p, 0, 512);
      item.ignore_credit = 1;
      send_queue[p].push_front(item);
    end
    repeat (receive ? 16 : 8)
      fc_edge(p, 0, 0);
    quiet_rule[p] = receive ? 2 : 1;
    rrdy_forbidden[p] = 1;
    core_wait(200);
    forget_encap(p);
    hold_end = $realtime + hold_ns;
    while ($realtime < hold_end)
      @(posedge core_clk);

    item = fc_item(p, 0, 256);
    item.ignore_credit = 1;
    item.delivery = NEVER;
    sender_on[p] = 0;
    fc_edge(p, receive, 1);
    before_start[p] = 1;
    if (receive)
      fc_rx_rst_n[p] = 1'b1;
    else begin
      fc_tx_rst_n[p] = 1'b1;
      fc_edge(p, 1, 1);
    end
    first_cycle_item[p] = item;
    note($sformatf("port %0d: reset ends", p));
    port_status_up(p);
    note($sformatf("port %0d: STATUS shows the link up", p));
    far_end_restart(p);
    resync_pacing(p);
  endtask

  task automatic start_traffic(int frames, int quiet_port = -1);
    for (int p = 0; p < 4; p++)
      if (p != quiet_port)
        for (int k = 0; k < frames; k++)
          send_fc(p, fc_item(p, $urandom_range(6), (k % 3 == 0) ? FC_MAX_PAYLOAD : random_payload()));
    fabric_streams(frames, 2, 1);
  endtask

  task automatic test_reset_core();
    real hold_end;
    bit credit_home;
    bring_up();
    start_traffic(12);
    core_wait(1500);

    @(negedge core_clk);
    core_rst_n = 1'b0;
    fabric_hold = 1;
    if (fabric_current != null) begin
      fabric_queue.push_front(fabric_current);
      fabric_current = null;
    end
    for (int p = 0; p < 4; p++) begin
      rx_dead[p] = 1;
      may_lose(0, p);
      may_lose(1, p);
      resync_pacing(p);
    end
    config_waiting.delete();
    core_wait(6);
    hold_end = $realtime + 2000.0;
    while ($realtime < hold_end) begin
      @(posedge core_clk);
      if (fabric_in_ready)
        fail("fabric ingress ready while the core is in reset");
      if (fabric_out_valid)
        fail("fabric egress valid while the core is in reset");
    end

    // A request is offered in the first cycle after the reset
    for (int p = 0; p < 4; p++)
      sender_on[p] = 0;
    @(negedge core_clk);
    core_release_read(TREG_ID, ADAPTER_ID, "identifier read in the first cycle after the core reset");
    wait_links_up();
    configure_ports();

    // Every frame the far ends sent is repaid before they send again
    for (int p = 0; p < 4; p++) begin
      longint start;
      start = core_cycle;
      while ((far_credit[p] != FAR_END_CREDIT || word_queue[p].size() != 0) && core_cycle < start + 4000)
        core_wait(8);
      if (far_credit[p] != FAR_END_CREDIT)
        fail($sformatf("port %0d far end holds %0d credits after the core reset", p, far_credit[p]));
    end
    for (int p = 0; p < 4; p++) begin
      rx_dead[p] = 0;
      rx_lossy[p] = 1;
      sender_on[p] = 1;
      resync_pacing(p);
    end
    fabric_hold = 0;
    core_wait(200);
    for (int p = 0; p < 4; p++)
      rx_lossy[p] = 0;
    wait (pacers_running == 0);
    drain(16000);
    counter_check(CFG_TARGET_TOP, TREG_ENC_EXCESS, 0, "excess frames");
    counter_check(CFG_TARGET_TOP, TREG_DEC_DROPPED, 0, "frames dropped at decapsulation");
    counter_check(CFG_TARGET_TOP, TREG_CFG_DROPPED, 0, "configuration requests dropped");

    // Shortest resets a few cycles after a burst of one-beat frames, whose counts are still
    // on their way when the reset acts. The counters must restart from zero all the same.
    for (int delay = 0; delay < 6; delay++) begin
      for (int k = 0; k < 24; k++)
        fabric_send(fabric_raw(ethernet_frame(16'h0800, 14)));
      wait (fabric_queue.size() == 0 && fabric_current == null);
      core_wait(delay);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      repeat (CORE_RESET_MIN - 1)
        @(negedge core_clk);
      core_release_read(TREG_FAB_LEN_ERR, 0, $sformatf("length errors after a shortest reset (%0d)", delay));
    end
  endtask

  // Called at a falling clock edge once core_rst_n has been low for at least CORE_RESET_MIN - 1
  // cycles. The read is queued before the last low cycle ends, so that the driver raises valid
  // at the same edge that first samples core_rst_n high.
  task automatic core_release_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    config_expect access;
    logic [31:0]  value;
    model_reset_registers();
    expect_reset_pfc = 1;
    access = config_post(CFG_OP_READ, CFG_TARGET_TOP, address, 32'h0, CFG_STATUS_OK, 0);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    if (fabric_in_valid !== 1'b1 || fabric_in_sop !== 1'b1)
      fail($sformatf("%s: no beat offered in the first cycle after the release", what));
    config_wait(access, value);
    if (value !== expected)
      fail($sformatf("%s: read %08x, expected %08x", what, value, expected));
  endtask

  // With its priority paused the port holds 27 cells when its link is reset. Afterwards the far
  // end's three fresh credits fit again, and the old frames never leave.
  task automatic fc_reset(int p, bit receive);
    pause_times_t times;
    bring_up();
    for (int i = 0; i < 8; i++)
      times[i] = 16'h0;
    times[7] = 16'hFFFF;
    fabric_pfc(16'h0080, times);
    core_wait(60);
    for (int k = 0; k < 3; k++)
      send_fc(p, fc_item(p, 7, FC_MAX_PAYLOAD));
    start_traffic(10, p);
    core_wait(1500);
    if (far_credit[p] != 0)
      fail($sformatf("port %0d far end holds %0d credits before the reset, three frames stored", p, far_credit[p]));
    link_reset(p, receive, 2000.0, 2);
    for (int k = 0; k < 3; k++)
      send_fc(p, fc_item(p, 7, FC_MAX_PAYLOAD));
    core_wait(1500);
    if (far_credit[p] != 0)
      fail($sformatf("port %0d far end holds %0d credits after the reset, three frames stored", p, far_credit[p]));
    times[7] = 16'h0;
    fabric_pfc(16'h0080, times);
    for (int k = 0; k < 4; k++)
      send_fc(p, fc_item(p, k, random_payload()));
    wait (pacers_running == 0);
    drain(16000);
    settle_lost();
    for (int q = 0; q < 4; q++)
      if (q != p && encap_lost[q] + decap_lost[q] != 0)
        fail($sformatf("port %0d lost frames in the link reset of port %0d", q, p));
    if (decap_lost[p] > FAR_END_CREDIT)
      fail($sformatf("port %0d lost %0d frames for transmit in its link reset", p, decap_lost[p]));
    counter_check(CFG_TARGET_TOP, TREG_ENC_EXCESS, 0, "excess frames");

    // The receive crossing stays up through a transmit reset, so the frame in the first cycle
    // after it, and any the far end sent meanwhile, are dropped whole and counted
    if (!receive) begin
      logic [31:0] dropped;
      config_read(8'(p), PREG_RX_DROPPED, dropped);
      if (dropped < 1 || dropped > 3)
        fail($sformatf("port %0d dropped %0d frames in its transmit reset, expected 1 to 3", p, dropped));
    end
  endtask

  // RECEIVE RESET AROUND A FRAME
  // A full-size frame is cut late by a receive reset, or the reset follows right after its EOF.
  // Either way the flush must end, the three frames sent after STATUS shows the link up must
  // reach egress, and a cut frame counts once, as a length error.
  task automatic rx_reset_around_frame(int p, bit after_eof);
    logic [31:0] frames_before;
    logic [31:0] length_before;
    logic [31:0] crc_before;
    logic [31:0] frames_after;
    logic [31:0] length_after;
    logic [31:0] crc_after;
    logic [31:0] status;
    config_read(8'(p), PREG_RX_FRAMES, frames_before);
    config_read(8'(p), PREG_RX_LEN_ERR, length_before);
    config_read(8'(p), PREG_RX_CRC_ERR, crc_before);

    send_fc(p, fc_item(p, 2, FC_MAX_PAYLOAD));
    while (send_queue[p].size() != 0 || word_queue[p].size() > (after_eof ? 0 : 60))
      fc_edge(p, 1, 1);
    note($sformatf("port %0d: receive reset with %0d words of the frame still to send", p, word_queue[p].size()));
    link_reset(p, 1, 300.0, 0);

    for (int k = 0; k < 3; k++)
      send_fc(p, fc_item(p, 2, 512));
    drain(8000);
    settle_lost();

    config_read(8'(p), PREG_STATUS, status);
    if (status[3:0] != 4'b0111)
      fail($sformatf("port %0d status %08x after its traffic drained", p, status));
    config_read(8'(p), PREG_RX_FRAMES, frames_after);
    config_read(8'(p), PREG_RX_LEN_ERR, length_after);
    config_read(8'(p), PREG_RX_CRC_ERR, crc_after);
    frames_after -= frames_before;
    length_after -= length_before;
    crc_after -= crc_before;
    note($sformatf("port %0d: %0d frames, %0d length errors, %0d CRC errors since the frame was sent", p,
                   frames_after, length_after, crc_after));
    if (crc_after != 0)
      fail($sformatf("port %0d: %0d CRC errors counted around the reset", p, crc_after));

    // A frame whose EOF was sent may still be cut in the adapter, or discarded by the drain, in
    // which case it counts nowhere. A length error is one of the frames received.
    if (!after_eof && length_after != 1)
      fail($sformatf("port %0d: %0d length errors for one cut frame", p, length_after));
    if (after_eof && length_after > 1)
      fail($sformatf("port %0d: %0d length errors for a frame ended before the reset", p, length_after));
    if (frames_after < 3 + length_after || frames_after > 4)
      fail($sformatf("port %0d: %0d frames received for three sent after the reset and %0d length errors", p,
                     frames_after, length_after));
  endtask

  // RECEIVED PAUSE AT THE PORT RATES
  // Each pause is timed from its PFC frame's last beat on ingress to the first frame of its
  // priority on egress. Frames of that priority wait in the buffer, and nothing else is on egress.
  localparam int PAUSE_SEEN  = 8;      // last beat of a PFC frame to the scheduler's pause state
  localparam int PAUSE_LOAD  = 6;      // last beat of a PFC frame to the timer load
  localparam int CHOICE_LATE = 10;     // a chosen frame's first beat on egress, nothing merged ahead

  longint pause_delay_min = 1 << 30;
  longint pause_delay_max = -1;

  function automatic pause_times_t pause_of(int priority_value, int quanta);
    pause_times_t times;
    for (int i = 0; i < 8; i++)
      times[i] = 16'h0;
    times[priority_value] = 16'(quanta);
    return times;
  endfunction

  task automatic ingress_idle();
    wait (fabric_queue.size() == 0 && fabric_current == null);
  endtask

  // Two frames of the priority from port 0 wait in the buffer behind a long pause
  task automatic pause_backlog(int priority_value);
    fabric_pfc(16'(1 << priority_value), pause_of(priority_value, 16'hFFFF));
    ingress_idle();
    core_wait(PAUSE_ACT);
    for (int k = 0; k < 2; k++)
      send_fc(0, fc_item(0, priority_value, 64));
    wait (send_queue[0].size() == 0 && word_queue[0].size() == 0);
    core_wait(300);
  endtask

  task automatic send_pause(int priority_value, int quanta, output longint last_beat);
    fabric_pfc(16'(1 << priority_value), pause_of(priority_value, quanta));
    ingress_idle();
    last_beat = pause_loaded[priority_value];
  endtask

  task automatic egress_after(int priority_value, longint from, longint limit_cycles, output longint start);
    start = -1;
    while (start < 0 && core_cycle < from + limit_cycles) begin
      @(posedge core_clk);
      foreach (fcoe_starts[priority_value][i])
        if (start < 0 && fcoe_starts[priority_value][i] > from)
          start = fcoe_starts[priority_value][i];
    end
  endtask

  // The scheduler sees the pause end between CHOICE_LATE cycles before the frame's first beat
  // and that beat, and the rule puts the end between `shortest` and `longest` cycles
  function automatic void check_rule(string what, longint last_beat, longint start, longint shortest,
                                     longint longest);
    longint seen;
    seen = start - last_beat - PAUSE_SEEN;
    note($sformatf("pause %s: first frame %0d cycles after the last beat, rule %0d to %0d cycles", what,
                   start - last_beat, shortest, longest));
    if (seen < shortest || seen - CHOICE_LATE > longest)
      fail($sformatf("pause %s: the priority's first frame left %0d cycles after the pause was seen, the rule gives %0d to %0d",
                     what, seen, shortest, longest));
    if (shortest == longest && seen - shortest < pause_delay_min)
      pause_delay_min = seen - shortest;
    if (shortest == longest && seen - shortest > pause_delay_max)
      pause_delay_max = seen - shortest;
  endfunction

  // Never shorter than asked, and at most 0.2% and one quantum longer
  function automatic void check_asked(string what, longint last_beat, longint start, int quanta,
                                      real quantum_cycles);
    longint seen;
    real    asked;
    seen = start - last_beat - PAUSE_SEEN;
    asked = real'(quanta) * quantum_cycles;
    if (real'(seen) < asked)
      fail($sformatf("pause %s: the priority's first frame left %0d cycles after the pause was seen, %0.1f asked",
                     what, seen, asked));
    if (real'(seen - CHOICE_LATE) > asked * 1.002 + quantum_cycles)
      fail($sformatf("pause %s: at least %0d cycles, %0.1f asked", what, seen - CHOICE_LATE, asked));
  endfunction

  task automatic timed_pause(string what, int priority_value, int quanta, real quantum_cycles);
    longint last_beat;
    longint start;
    longint cycles;
    pause_backlog(priority_value);
    send_pause(priority_value, quanta, last_beat);
    cycles = received_pause_cycles(quanta, pause_quantum);
    egress_after(priority_value, last_beat, cycles + 400, start);
    if (start < 0)
      fail($sformatf("pause %s: no frame of priority %0d on egress", what, priority_value));
    else begin
      check_rule(what, last_beat, start, cycles, cycles);
      check_asked(what, last_beat, start, quanta, quantum_cycles);
    end
    drain(4000);
  endtask

  function automatic real port_quantum(real rate_gbps);
    return 512.0 / rate_gbps / core_period_ns;
  endfunction

  task automatic write_quantum(logic [31:0] value, logic [31:0] read_back);
    config_write(CFG_TARGET_TOP, TREG_PAUSE_QUANTUM, value);
    config_check(CFG_TARGET_TOP, TREG_PAUSE_QUANTUM, read_back, "pause quantum");
  endtask

  task automatic test_pause_rates();
    longint last_beat;
    longint start;
    longint write_low;
    longint write_high;
    longint shortest;
    longint longest;
    longint reset_cycle;
    longint refresh_gap = 0;
    int     first;
    pause_times_t times;
    bring_up();
    config_check(CFG_TARGET_TOP, TREG_ID, 32'hFC0E0002, "identifier");
    config_check(CFG_TARGET_TOP, TREG_PAUSE_QUANTUM, 32'h200, "pause quantum after reset");

    // Reset value and the three port rates
    timed_pause("at the reset value", 0, 300, 2.0);
    write_quantum(32'h5C3, 32'h5C3);
    timed_pause("of 1 quantum at 100 Gb/s", 1, 1, port_quantum(100.0));
    timed_pause("at 100 Gb/s", 1, 300, port_quantum(100.0));
    write_quantum(32'h2E2, 32'h2E2);
    timed_pause("of 1 quantum at 200 Gb/s", 2, 1, port_quantum(200.0));
    timed_pause("at 200 Gb/s", 2, 600, port_quantum(200.0));
    write_quantum(32'h171, 32'h171);
    timed_pause("of 1 quantum at 400 Gb/s", 3, 1, port_quantum(400.0));
    timed_pause("at 400 Gb/s", 3, 1200, port_quantum(400.0));

    // Every timer at 400 Gb/s, loaded by one frame. The times are far enough apart that each
    // priority's frame is alone on egress when its pause ends.
    for (int i = 0; i < 8; i++)
      times[i] = 16'hFFFF;
    fabric_pfc(16'h00FF, times);
    ingress_idle();
    core_wait(PAUSE_ACT);
    for (int i = 0; i < 8; i++)
      send_fc(i % 4, fc_item(i % 4, i, 64));
    for (int p = 0; p < 4; p++)
      wait (send_queue[p].size() == 0 && word_queue[p].size() == 0);
    core_wait(300);
    for (int i = 0; i < 8; i++)
      times[i] = 16'(600 + 60 * i);
    fabric_pfc(16'h00FF, times);
    ingress_idle();
    last_beat = pause_loaded[0];
    for (int i = 0; i < 8; i++) begin
      string what;
      what = $sformatf("of priority %0d at 400 Gb/s", i);
      egress_after(i, last_beat, received_pause_cycles(600 + 60 * i, 11'h171) + 400, start);
      if (start < 0)
        fail($sformatf("pause %s: no frame on egress", what));
      else begin
        check_rule(what, last_beat, start, received_pause_cycles(600 + 60 * i, 11'h171),
                   received_pause_cycles(600 + 60 * i, 11'h171));
        check_asked(what, last_beat, start, 600 + 60 * i, port_quantum(400.0));
      end
    end
    drain(4000);

    // Bits 10:0 are kept, a value below 1.0 reads back as written and a quantum takes one cycle
    write_quantum(32'h900, 32'h100);
    write_quantum(32'hFFFF_F8A5, 32'h0A5);
    timed_pause("below 1.0", 4, 500, 1.0);

    // A write in mid-pause takes effect at each timer's next quantum. The write lands between
    // the request and its response, and a quantum that starts about then may have either length,
    // so the rule gives a range.
    write_quantum(32'h5C3, 32'h5C3);
    pause_backlog(6);
    send_pause(6, 300, last_beat);
    core_wait(600);
    write_low = core_cycle - last_beat - PAUSE_LOAD;
    config_write(CFG_TARGET_TOP, TREG_PAUSE_QUANTUM, 32'h171);
    write_high = core_cycle - last_beat - PAUSE_LOAD;
    shortest = received_pause_cycles(300, 11'h5C3, 11'h171, write_low - 1);
    longest = received_pause_cycles(300, 11'h5C3, 11'h171, write_high + 1);
    adapter_pause_to[6] = last_beat + shortest;
    egress_after(6, last_beat, longest + 400, start);
    if (start < 0)
      fail("pause with a write in mid-pause: no frame of priority 6 on egress");
    else
      check_rule("with a write in mid-pause", last_beat, start, shortest, longest);
    drain(4000);

    // Refresh at the smallest PAUSE_QUANTA for 100 Gb/s with full-size frames on egress. Port 1
    // uses up its transmit credit, so that its priority 5 queue fills and stays above XOFF.
    config_write(CFG_TARGET_TOP, TREG_PAUSE_QUANTA, 32'd20);
    rrdy_hold[1] = 1;
    for (int k = 0; k < 3; k++)
      fabric_send(fcoe_item(1, 2, 256));
    wait (adapter_frames[1] == 3);
    first = pfc_log.size();
    for (int k = 0; k < 3; k++)
      fabric_send(fcoe_item(1, 5, FC_MAX_PAYLOAD));
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 4 && p != 1; k++)
        send_fc(p, fc_item(p, 0, FC_MAX_PAYLOAD));
    wait_pfc(first, 5, 1, 4000, "no XOFF for priority 5 with its queue full");
    first = pfc_log.size() - 1;
    core_wait(1500);
    check_refresh(first, 5, core_cycle);
    for (int i = first + 1; i < pfc_log.size(); i++)
      if (pfc_log[i].cycle - pfc_log[i - 1].cycle > refresh_gap)
        refresh_gap = pfc_log[i].cycle - pfc_log[i - 1].cycle;
    if (real'(refresh_gap) > 20.0 * port_quantum(100.0))
      fail($sformatf("refresh after %0d cycles, the far end's pause of 20 quanta at 100 Gb/s is %0.1f", refresh_gap,
                     20.0 * port_quantum(100.0)));
    rrdy_hold[1] = 0;
    drain(8000);
    if (pfc_log[pfc_log.size() - 1].times[5] != 0)
      fail("no XON for priority 5 after its queue drained");
    config_write(CFG_TARGET_TOP, TREG_PAUSE_QUANTA, 32'hFFFF);

    // A core reset ends a pause, and PAUSE_QUANTUM returns to its reset value
    pause_backlog(7);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    reset_cycle = core_cycle;
    fabric_hold = 1;
    for (int p = 0; p < 4; p++) begin
      rx_dead[p] = 1;
      sender_on[p] = 0;
      may_lose(0, p);
      may_lose(1, p);
      resync_pacing(p);
    end
    for (int i = 0; i < 8; i++)
      adapter_pause_to[i] = core_cycle;
    config_waiting.delete();
    repeat (CORE_RESET_MIN + 4)
      @(negedge core_clk);
    core_release_read(TREG_PAUSE_QUANTUM, 32'h200, "pause quantum read in the first cycle after the core reset");
    wait_links_up();
    configure_ports();
    while (far_credit[0] != FAR_END_CREDIT && core_cycle < reset_cycle + 4000)
      core_wait(8);
    if (far_credit[0] != FAR_END_CREDIT)
      fail($sformatf("port 0 far end holds %0d credits after the core reset", far_credit[0]));
    for (int p = 0; p < 4; p++) begin
      rx_dead[p] = 0;
      sender_on[p] = 1;
      resync_pacing(p);
    end
    fabric_hold = 0;
    send_fc(0, fc_item(0, 7, 64));
    egress_after(7, reset_cycle, 6000, start);
    if (start < 0)
      fail("priority 7 still paused after the core reset");
    else
      note($sformatf("pause ended by the core reset: a new frame of priority 7 left %0d cycles after it",
                     start - reset_cycle));
    drain(4000);
    settle_lost();
    if (encap_lost[0] > 2)
      fail($sformatf("%0d frames of port 0 lost in the core reset, 2 were stored", encap_lost[0]));
    $display("FIGURE pause_egress_delay_min %0d", pause_delay_min);
    $display("FIGURE pause_egress_delay_max %0d", pause_delay_max);
    $display("FIGURE refresh_gap_max %0d", refresh_gap);
  endtask

  // EGRESS STARTS AND SHARED FILL
  localparam int START_DATA     = 0;
  localparam int START_PFC      = 1;
  localparam int START_RESPONSE = 2;
  localparam int REFRESH_LATE   = 80;      // most cycles a refresh frame may start after it falls due
  localparam int REFRESH_BUILD  = 8;       // most cycles a refresh frame may start after it falls due on quiet egress

  int     start_kind [$];                  // every frame's first beat on egress, in order
  longint start_cycle [$];
  int     start_pfc_entry [$];             // the pfc_log entry a PFC frame gets at its last beat
  longint response_start [int];            // first beat of each response on egress, by sequence number

  always @(posedge core_clk)
    if (core_rst_n && fabric_out_valid && fabric_out_ready && fabric_out_sop) begin
      start_cycle.push_back(core_cycle);
      start_pfc_entry.push_back(pfc_log.size());
      case (fabric_out_data[159:144])
        ETHERTYPE_PAUSE:  start_kind.push_back(START_PFC);
        ETHERTYPE_CONFIG: begin
          start_kind.push_back(START_RESPONSE);
          response_start[int'(fabric_out_data[143:128])] = core_cycle;
        end
        default:          start_kind.push_back(START_DATA);
      endcase
    end

  function automatic string start_name(int kind);
    case (kind)
      START_PFC:      return "PFC frame";
      START_RESPONSE: return "response";
      default:        return "data frame";
    endcase
  endfunction

  // Frames that started on egress after entry `from`, with their start relative to `origin`
  function automatic string starts_after(int from, longint origin, int count);
    string text;
    text = "";
    for (int i = from + 1; i < start_kind.size() && i <= from + count; i++)
      text = {text, i > from + 1 ? ", " : "", $sformatf("%s at %0d", start_name(start_kind[i]),
                                                       start_cycle[i] - origin)};
    return text;
  endfunction

  function automatic int last_start(int kind);
    for (int i = start_kind.size() - 1; i >= 0; i--)
      if (start_kind[i] == kind)
        return i;
    return -1;
  endfunction

  function automatic bit pfc_all(int entry, bit paused);
    for (int i = 0; i < 8; i++)
      if ((pfc_log[entry].times[i] != 0) != paused)
        return 0;
    return 1;
  endfunction

  function automatic int pfc_all_after(int first, bit paused);
    for (int i = first; i < pfc_log.size(); i++)
      if (pfc_all(i, paused))
        return i;
    return -1;
  endfunction

  // A data frame's first beat on the pins with ready high, seen at a falling edge, so that
  // it transfers at the next rising edge, in cycle `start`
  task automatic await_data_start(output longint start, input int limit_cycles);
    longint give_up;
    give_up = core_cycle + longint'(limit_cycles);
    start = -1;
    while (core_cycle < give_up) begin
      @(negedge core_clk);
      if (fabric_out_valid && fabric_out_ready && fabric_out_sop && fabric_out_data[159:144] == ETHERTYPE_VLAN) begin
        start = core_cycle;
        return;
      end
    end
    fail($sformatf("no data frame started on egress within %0d cycles", limit_cycles));
  endtask

  function automatic int start_index(longint cycle);
    for (int i = start_kind.size() - 1; i >= 0; i--)
      if (start_cycle[i] == cycle)
        return i;
    return -1;
  endfunction

  task automatic wait_tx_started(int p, longint count, int limit_cycles);
    longint give_up;
    give_up = core_cycle + longint'(limit_cycles);
    while (tx_started[p] < count && core_cycle < give_up)
      @(posedge core_clk);
    if (tx_started[p] < count)
      fail($sformatf("port %0d sent %0d frames, %0d expected", p, tx_started[p], count));
  endtask

  // Every far end holds back R_RDY once its credit is used, and the fabric fills the buffer
  // with one-cell frames of priorities 1 to 7 until the shared state pauses every priority.
  // One frame then leaves, so that free cells are one above SHARED_XOFF. Egress carries only
  // control frames meanwhile, so that each PFC frame leaves within a few cycles.
  task automatic shared_fill();
    logic [31:0] threshold;
    longint      sent_before [4];
    int          first;
    int          entry;
    int          quick;
    int          count;
    longint      give_up;
    config_read(CFG_TARGET_TOP, TREG_SHARED_XOFF, threshold);
    for (int p = 0; p < 4; p++) begin
      rrdy_hold[p] = 1;
      sent_before[p] = tx_started[p];
      for (int k = 0; k < 3; k++)
        fabric_send(fcoe_item(p, 1 + k, 0));
    end
    for (int p = 0; p < 4; p++)
      wait_tx_started(p, sent_before[p] + 3, 2000);
    first = pfc_log.size();

    // Frames the partitions take beyond their credit only leave more cells free
    quick = 128 - int'(threshold) - 2;
    count = 0;
    for (int k = 0; k < quick; k++, count++)
      fabric_send(fcoe_item(count % 4, 1 + (count / 4) % 7, 0));
    ingress_idle();
    core_wait(60);
    if (pfc_all_after(first, 1) >= 0)
      fail($sformatf("every priority paused after %0d frames, SHARED_XOFF %0d", quick, threshold));
    entry = -1;
    for (int k = 0; k < 100 && entry < 0; k++, count++) begin
      fabric_send(fcoe_item(count % 4, 1 + (count / 4) % 7, 0));
      ingress_idle();
      core_wait(50);
      entry = pfc_all_after(first, 1);
    end
    if (entry < 0) begin
      fail("the shared state never paused every priority");
      return;
    end
    note($sformatf("shared state set by frame %0d of the fill", count));

    // One R_RDY on port 0, taken out of the far end's ledger
    if (rrdy_release[0].size() != 0)
      void'(rrdy_release[0].pop_front());
    special_words[0].push_back({4'hF, OS_R_RDY, OS_IDLE, OS_IDLE, OS_IDLE});
    give_up = core_cycle + 2000;
    while (pfc_all_after(entry + 1, 0) < 0 && core_cycle < give_up)
      @(posedge core_clk);
    if (pfc_all_after(entry + 1, 0) < 0)
      fail("no PFC frame released the shared state after one frame left");
  endtask

  // Full-size frames from every far end, held on egress for a while, so that several wait in
  // the encapsulation buffer and leave back to back. Returns the first data frame's start.
  task automatic egress_backlog(int frames, output longint first_data);
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < frames; k++)
        send_fc(p, fc_item(p, 0, FC_MAX_PAYLOAD));
    await_data_start(first_data, 3000);
    ready_low_percent = 100;
    core_wait(400);
    ready_low_percent = 0;
    await_data_start(first_data, 400);
  endtask

  // Back-to-back 64-byte untagged frames of priority 0, the first starting in cycle
  // `first_start`, until the fabric's pause response ends 64 cycles after the last beat of the
  // PFC frame that pauses priority 0. With `large_last` the last frame is a full-size one,
  // started 62 or 63 cycles after that beat. With `request` a configuration read goes first.
  // A frame is queued at the falling edge before the cycle in which its first beat is taken.
  task automatic flood(longint first_start, bit large_last, bit request, output longint pfc_end,
                       output longint last_start_cycle, output int frames);
    fabric_item item;
    int         first;
    longint     start;
    longint     give_up;
    pfc_end = -1;
    last_start_cycle = -1;
    frames = 0;
    first = pfc_log.size();
    if (core_cycle >= first_start - 1) begin
      fail($sformatf("flood start %0d already passed at %0d", first_start, core_cycle));
      return;
    end
    while (core_cycle < first_start - 1)
      @(negedge core_clk);
    give_up = first_start + 600;
    if (request)
      void'(config_post(CFG_OP_READ, CFG_TARGET_TOP, TREG_ID, ADAPTER_ID, CFG_STATUS_OK, 1));
    forever begin
      for (int i = first; i < pfc_log.size() && pfc_end < 0; i++)
        if (pfc_log[i].times[0] != 0)
          pfc_end = pfc_log[i].cycle;
      if (fabric_queue.size() == 0 &&
          (fabric_current == null || fabric_beat == beats_of(fabric_current.data.size()) - 1)) begin
        start = core_cycle + 1;
        if (pfc_end >= 0 && start > pfc_end + PAUSE_RESPONSE)
          break;
        if (start > give_up) begin
          fail("no PFC frame paused priority 0 during the flood");
          break;
        end
        if (large_last && pfc_end >= 0 && start >= pfc_end + PAUSE_RESPONSE - 2) begin
          item = fcoe_item(frames % 4, 0, FC_MAX_PAYLOAD);
          item.pausable = 0;
          item.delivery = MAY_LOSE;
          fabric_send(item);
          last_start_cycle = start;
          frames++;
          break;
        end
        item = fcoe_item(frames % 4, 0, 0, 0);
        item.pausable = 0;
        item.delivery = MAY_LOSE;
        fabric_send(item);
        last_start_cycle = start;
        frames++;
      end
      @(negedge core_clk);
    end
    ingress_idle();
  endtask

  // Fill, backlog and flood, starting the flood `lead` cycles before a data frame's last beat;
  // then every far end returns its R_RDYs. No lossless frame may be lost.
  task automatic headroom_case(string what, int lead, bit large_last, bit request);
    longint first_data;
    longint pfc_end;
    longint final_start;
    longint first_start;
    int     frames;
    int     lost_before;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    config_read(CFG_TARGET_TOP, TREG_DEC_DROPPED, dropped_before);
    shared_fill();
    egress_backlog(6, first_data);
    first_start = first_data + 68 - lead;
    flood(first_start, large_last, request, pfc_end, final_start, frames);
    if (pfc_end >= 0) begin
      note($sformatf("%s: %0d frames from cycle %0d (data frame ends at %0d), PFC frame ended at +%0d, last frame started %0d after it",
                     what, frames, first_start, first_data + 68 - first_start, pfc_end - first_start,
                     final_start - pfc_end));
      if (final_start > pfc_end + PAUSE_RESPONSE)
        fail($sformatf("%s: the flood broke the pause response", what));
    end
    core_wait(300);
    config_read(CFG_TARGET_TOP, TREG_DEC_DROPPED, dropped_after);
    if (dropped_after != dropped_before)
      fail($sformatf("%s: DEC_DROPPED rose by %0d while the fabric kept its pause response (PFC frame ended %0d cycles after the flood began)",
                     what, dropped_after - dropped_before, pfc_end - first_start));
    for (int p = 0; p < 4; p++)
      rrdy_hold[p] = 0;
    lost_before = decap_lost[0] + decap_lost[1] + decap_lost[2] + decap_lost[3];
    drain(20000);
    settle_quiet(20000);
    settle_lost();
    if (decap_lost[0] + decap_lost[1] + decap_lost[2] + decap_lost[3] != lost_before)
      fail($sformatf("%s: %0d lossless frames never reached their port", what,
                     decap_lost[0] + decap_lost[1] + decap_lost[2] + decap_lost[3] - lost_before));
  endtask

  // Frames that may be lost are counted lost once no frame has left on any port for 800 cycles
  task automatic settle_quiet(int limit_cycles);
    longint seen;
    longint give_up;
    give_up = core_cycle + longint'(limit_cycles);
    do begin
      seen = tx_started[0] + tx_started[1] + tx_started[2] + tx_started[3];
      core_wait(800);
    end while (seen != tx_started[0] + tx_started[1] + tx_started[2] + tx_started[3] && core_cycle < give_up);
  endtask

  // SHARED HEADROOM
  // The worst mix for the headroom at reset values: smallest frames up to the fabric's
  // deadline, then a full-size frame started at it, with the PFC frame behind a full-size
  // data frame.
  task automatic test_shared_headroom();
    bring_up();
    for (int lead = 5; lead <= 8; lead++)
      headroom_case($sformatf("flood %0d cycles before a data frame ends", lead), lead, 1, 0);
  endtask

  // MERGE ORDER
  // The data frame whose first beat transfers in cycle `data_start` is followed by a PFC frame
  // and then the response. Returns the PFC frame's entry in the start list.
  task automatic check_merge(string what, longint data_start, output int pfc_index);
    int     data_index;
    longint give_up;
    bit     complete;
    pfc_index = -1;
    @(negedge core_clk);
    data_index = start_index(data_start);
    if (data_index < 0) begin
      fail($sformatf("%s: the data frame from cycle %0d is not on record", what, data_start));
      return;
    end
    give_up = core_cycle + 600;
    complete = 0;
    while (!complete && core_cycle < give_up) begin
      bit pfc_seen;
      bit response_seen;
      @(posedge core_clk);
      pfc_seen = 0;
      response_seen = 0;
      for (int i = data_index + 1; i < start_kind.size(); i++) begin
        pfc_seen |= start_kind[i] == START_PFC;
        response_seen |= start_kind[i] == START_RESPONSE;
      end
      complete = pfc_seen && response_seen;
    end
    if (!complete) begin
      fail($sformatf("%s: after the data frame: %s", what, starts_after(data_index, data_start, 4)));
      return;
    end
    if (start_kind[data_index + 1] != START_PFC || start_kind[data_index + 2] != START_RESPONSE)
      fail($sformatf("%s: after the data frame from cycle 0: %s; expected the PFC frame, then the response",
                     what, starts_after(data_index, data_start, 3)));
    else
      note($sformatf("%s: after the data frame from cycle 0: %s", what, starts_after(data_index, data_start, 3)));
    for (int i = data_index + 1; i < start_kind.size() && pfc_index < 0; i++)
      if (start_kind[i] == START_PFC)
        pfc_index = i;
  endtask

  // A data frame starts, a configuration read of a top register ends two cycles later, and a
  // queue of port 2 reaches XOFF_CELLS about 30 cycles into the data frame
  task automatic merge_with_xoff(int priority_value);
    longint data_start;
    int     pfc_index;
    string  what;
    what = $sformatf("queue (2, %0d) reaching XOFF_CELLS", priority_value);
    config_waiting_empty();
    await_data_start(data_start, 3000);
    if (data_start < 0)
      return;
    void'(config_post(CFG_OP_READ, CFG_TARGET_TOP, TREG_ID, ADAPTER_ID, CFG_STATUS_OK, 1));
    fabric_send(fcoe_item(2, priority_value, 640));
    check_merge(what, data_start, pfc_index);
    if (pfc_index >= 0) begin
      wait (pfc_log.size() > start_pfc_entry[pfc_index]);
      if (pfc_log[start_pfc_entry[pfc_index]].times[priority_value] == 0)
        fail($sformatf("%s: the first PFC frame after the data frame does not pause it", what));
    end
  endtask

  // As above with a refresh falling due 12 to 46 cycles into the data frame. A refresh falls due
  // PAUSE_QUANTA cycles after the last PFC frame started, which is about 2 cycles before its
  // first beat transfers.
  task automatic merge_with_refresh(int quanta);
    longint data_start;
    longint due;
    longint give_up;
    int     previous;
    int     pfc_index;
    int     refreshes;
    string  what;
    what = $sformatf("refresh at PAUSE_QUANTA %0d", quanta);
    write_quanta(32'(quanta));
    refreshes = start_kind.size();
    give_up = core_cycle + 3 * quanta;
    while (count_kind_after(refreshes, START_PFC) == 0 && core_cycle < give_up)
      @(posedge core_clk);
    data_start = -1;
    give_up = core_cycle + 12 * quanta;
    while (data_start < 0 && core_cycle < give_up) begin
      @(negedge core_clk);
      previous = last_start(START_PFC);
      due = start_cycle[previous] + longint'(quanta) - 1;
      if (fabric_out_valid && fabric_out_ready && fabric_out_sop && fabric_out_data[159:144] == ETHERTYPE_VLAN &&
          due - core_cycle >= 12 && due - core_cycle <= 46 && config_waiting.size() == 0) begin
        data_start = core_cycle;
        void'(config_post(CFG_OP_READ, CFG_TARGET_TOP, TREG_ID, ADAPTER_ID, CFG_STATUS_OK, 1));
      end
    end
    if (data_start < 0) begin
      fail($sformatf("%s: no data frame started 12 to 46 cycles before a refresh fell due", what));
      return;
    end
    note($sformatf("%s: data frame from cycle %0d, request ends at 2, refresh due at about %0d", what, data_start,
                   due - data_start));
    check_merge(what, data_start, pfc_index);
    if (pfc_index >= 0 && start_cycle[pfc_index] - start_cycle[previous] - quanta > REFRESH_LATE)
      fail($sformatf("%s: the refresh started %0d cycles after it fell due, at most %0d allowed", what,
                     start_cycle[pfc_index] - start_cycle[previous] - quanta, REFRESH_LATE));
  endtask

  // A refresh built before the write may leave after it with the old time, so the model takes
  // the write once its response is in
  task automatic write_quanta(logic [31:0] value);
    logic [31:0] result;
    config_access(CFG_OP_WRITE, CFG_TARGET_TOP, TREG_PAUSE_QUANTA, value, CFG_STATUS_OK, 1, result);
    model_write(CFG_TARGET_TOP, TREG_PAUSE_QUANTA, value);
  endtask

  function automatic int count_kind_after(int from, int kind);
    int total = 0;
    for (int i = from; i < start_kind.size(); i++)
      if (start_kind[i] == kind)
        total++;
    return total;
  endfunction

  // Full-size frames from every far end while `data_feed` is set. Random gaps keep the data
  // frames from locking to the refresh interval.
  bit data_feed = 0;

  task automatic feed_data();
    send_item item;
    while (data_feed) begin
      for (int p = 0; p < 4; p++)
        if (send_queue[p].size() < 2) begin
          item = fc_item(p, 0, FC_MAX_PAYLOAD);
          item.gap = RX_GAP + $urandom_range(0, 160);
          send_fc(p, item);
        end
      core_wait(50);
    end
  endtask

  task automatic config_waiting_empty();
    while (config_waiting.size() != 0)
      @(posedge core_clk);
  endtask

  task automatic test_merge_order();
    int first;
    int xoff_priorities [4] = '{1, 3, 4, 6};
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    bring_up();

    // Input C: the headroom case with 64-byte frames only and a read as the flood starts
    headroom_case("flood of 64-byte frames behind a read", 6, 0, 1);

    // Input B. Ports 2 and 3 use up their credit, and a full-size frame then stops each
    // partition, so that every queue of theirs keeps its cells.
    config_read(CFG_TARGET_TOP, TREG_DEC_DROPPED, dropped_before);
    config_write(CFG_TARGET_TOP, TREG_XOFF_CELLS, 32'd3);
    config_write(CFG_TARGET_TOP, TREG_XON_CELLS, 32'd2);
    for (int p = 2; p < 4; p++) begin
      longint sent_before;
      rrdy_hold[p] = 1;
      sent_before = tx_started[p];
      for (int k = 0; k < 3; k++)
        fabric_send(fcoe_item(p, 2, 0));
      wait_tx_started(p, sent_before + 3, 2000);
    end
    first = pfc_log.size();
    fabric_send(fcoe_item(2, 7, FC_MAX_PAYLOAD));
    wait_pfc(first, 7, 1, 2000, "no XOFF for priority 7 with a full-size frame in queue (2, 7)");
    data_feed = 1;
    fork
      feed_data();
    join_none
    foreach (xoff_priorities[i]) begin
      core_wait(200);
      merge_with_xoff(xoff_priorities[i]);
    end

    // Input A, with priority 5 held paused by queue (3, 5). Its XOFF starts a PFC frame, from
    // which the refresh interval counts. Data frames mostly leave back to back, about 75.5
    // cycles apart and starting about 8 cycles after a refresh, so each PAUSE_QUANTA below
    // puts the next refresh due about 29 cycles into a data frame.
    write_quanta(32'd300);
    first = pfc_log.size();
    fabric_send(fcoe_item(3, 5, FC_MAX_PAYLOAD));
    wait_pfc(first, 5, 1, 2000, "no XOFF for priority 5 with a full-size frame in queue (3, 5)");
    merge_with_refresh(340);
    merge_with_refresh(490);
    merge_with_refresh(640);

    data_feed = 0;
    for (int p = 0; p < 4; p++)
      rrdy_hold[p] = 0;
    write_quanta(32'hFFFF);
    drain(20000);
    config_read(CFG_TARGET_TOP, TREG_DEC_DROPPED, dropped_after);
    if (dropped_after != dropped_before)
      fail($sformatf("DEC_DROPPED rose by %0d with queues held in XOFF", dropped_after - dropped_before));
  endtask

  // DROP COUNTS
  // Sends one frame and checks that it counts once, in `counter` alone
  task automatic count_once(string what, fabric_item item, logic [7:0] counter);
    logic [7:0]  counters [4] = '{TREG_FAB_FCS_ERR, TREG_FAB_LEN_ERR, TREG_FAB_DROPPED, TREG_DEC_DROPPED};
    string       names [4] = '{"FAB_FCS_ERR", "FAB_LEN_ERR", "FAB_DROPPED", "DEC_DROPPED"};
    logic [31:0] counts_before [4];
    logic [31:0] counts_after [4];
    string       text;
    string       expected_name;
    bit          wrong;
    for (int i = 0; i < 4; i++) begin
      config_read(CFG_TARGET_TOP, counters[i], counts_before[i]);
      if (counters[i] == counter)
        expected_name = names[i];
    end
    fabric_send(item);
    ingress_idle();
    core_wait(100);
    for (int i = 0; i < 4; i++)
      config_read(CFG_TARGET_TOP, counters[i], counts_after[i]);
    text = "";
    wrong = 0;
    for (int i = 0; i < 4; i++) begin
      text = {text, i > 0 ? ", " : "", $sformatf("%s +%0d", names[i], counts_after[i] - counts_before[i])};
      if (counts_after[i] - counts_before[i] != ((counters[i] == counter) ? 1 : 0))
        wrong = 1;
    end
    if (wrong)
      fail($sformatf("%s: %s; expected +1 in %s alone", what, text, expected_name));
    else
      note($sformatf("%s: %s", what, text));
  endtask

  task automatic test_drop_counts();
    fabric_item  item;
    fc_frame     frame;
    bytes_t      data;
    logic [31:0] threshold;
    logic [31:0] dropped;
    logic [31:0] dropped_before;
    longint      sent_before [4];
    bit          full;
    bring_up();

    // Every lossy frame is refused at its first beat
    config_read(CFG_TARGET_TOP, TREG_SHARED_XOFF, threshold);
    config_write(CFG_TARGET_TOP, TREG_PFC_ENABLE, 32'h0);
    config_write(CFG_TARGET_TOP, TREG_SHARED_XOFF, 32'd255);
    item = fcoe_item(0, 2, 300);
    item.delivery = NEVER;
    count_once("good lossy frame refused", item, TREG_DEC_DROPPED);
    item = fcoe_item(0, 2, 300);
    item.delivery = NEVER;
    item.data[100] = item.data[100] ^ 8'h01;
    count_once("lossy frame with a bad FCS", item, TREG_FAB_FCS_ERR);
    data = fcoe_item(1, 2, 64).data;
    data = data[0 : data.size() - 5];
    data.push_back(8'h00);
    data.push_back(8'h00);
    append_crc(data);
    count_once("lossy frame of a length not a multiple of 4", fabric_raw(data), TREG_FAB_LEN_ERR);
    item = fcoe_item(3, 1, 64, 1, SOF_N3_CODE, 8'h77);
    item.delivery = NEVER;
    count_once("lossy frame with an unknown EOF code", item, TREG_FAB_DROPPED);
    frame = make_fc_frame({port_settings[2].port_id, 8'h01}, 24'h0A0B0C, 3'd0, FC_MAX_PAYLOAD + 4, new_frame_id());
    count_once("lossy frame of 536 content words",
               fabric_raw(fabric_fcoe(48'h0E_FC_00_FF_FF_FE, FABRIC_MAC, 1, 3'd0, 12'h064, frame)), TREG_FAB_LEN_ERR);
    config_write(CFG_TARGET_TOP, TREG_SHARED_XOFF, threshold);
    config_write(CFG_TARGET_TOP, TREG_PFC_ENABLE, 32'hFF);

    // Lossless full-size frames with nothing draining, until one finds no cell. The fabric
    // ignores the pause, and the frame lost leaves fewer free cells than a full-size frame needs.
    for (int p = 0; p < 4; p++) begin
      rrdy_hold[p] = 1;
      sent_before[p] = tx_started[p];
      for (int k = 0; k < 3; k++)
        fabric_send(fcoe_item(p, 1, 0));
    end
    for (int p = 0; p < 4; p++)
      wait_tx_started(p, sent_before[p] + 3, 2000);
    config_read(CFG_TARGET_TOP, TREG_DEC_DROPPED, dropped_before);
    full = 0;
    for (int round = 0; round < 8 && !full; round++) begin
      for (int p = 0; p < 4; p++) begin
        item = fcoe_item(p, 3, FC_MAX_PAYLOAD);
        item.pausable = 0;
        item.delivery = MAY_LOSE;
        fabric_send(item);
      end
      ingress_idle();
      core_wait(100);
      config_read(CFG_TARGET_TOP, TREG_DEC_DROPPED, dropped);
      full = dropped != dropped_before;
    end
    if (!full)
      fail("the buffer never ran out of cells");
    item = fcoe_item(0, 3, FC_MAX_PAYLOAD);
    item.pausable = 0;
    item.delivery = NEVER;
    item.data[1000] = item.data[1000] ^ 8'h01;
    count_once("lossless frame out of cells with a bad FCS", item, TREG_FAB_FCS_ERR);
    for (int p = 0; p < 4; p++)
      rrdy_hold[p] = 0;
    drain(20000);
    settle_lost();
  endtask

  // PFC FRAME REBUILT BEHIND A STALLED EGRESS
  // Port 1 uses up its transmit credit and its far end holds back R_RDY
  task automatic rebuild_credit();
    longint sent_before;
    sent_before = tx_started[1];
    rrdy_hold[1] = 1;
    for (int k = 0; k < 3; k++)
      fabric_send(fcoe_item(1, 2, 0));
    wait_tx_started(1, sent_before + 3, 2000);
    core_wait(100);
  endtask

  // A 3-beat data frame fills the pin, skid and merge stages with fabric_out_ready low. Queue
  // (1, 4) reaches XOFF_CELLS and drains below XON_CELLS before ready rises, so that no PFC
  // frame may pause priority 4 afterwards. The same frames without the stall show that they
  // take the queue to XOFF_CELLS.
  task automatic test_pfc_rebuild();
    longint give_up;
    int     first;
    int     stalled_from;
    send_item stalled;
    bring_up();
    config_write(CFG_TARGET_TOP, TREG_XOFF_CELLS, 32'd3);
    config_write(CFG_TARGET_TOP, TREG_XON_CELLS, 32'd3);
    rebuild_credit();
    first = pfc_log.size();
    for (int k = 0; k < 14; k++) begin
      fabric_send(fcoe_item(1, 4, 0));
      core_wait(150);
    end
    if (pfc_count(first, 4, 1) == 0)
      fail("14 frames in queue (1, 4) with egress running paused no priority 4");
    rrdy_hold[1] = 0;
    drain(8000);
    if (pfc_log[pfc_log.size() - 1].times[4] != 0)
      fail("priority 4 still paused after its queue drained");

    rebuild_credit();
    ready_low_percent = 100;
    core_wait(4);
    first = pfc_log.size();
    stalled_from = start_kind.size();

    // Its credit returns once its cells are read, before ready rises, so the far end's ledger
    // must not count it as stored
    stalled = fc_item(0, 0, 0);
    stalled.delivery = MAY_LOSE;
    send_fc(0, stalled);
    give_up = core_cycle + 2000;
    while (!(fabric_out_valid && fabric_out_sop) && core_cycle < give_up)
      @(negedge core_clk);
    if (!(fabric_out_valid && fabric_out_sop))
      fail("the data frame never reached the egress pins");
    core_wait(20);
    for (int k = 0; k < 14; k++) begin
      fabric_send(fcoe_item(1, 4, 0));
      core_wait(150);
    end
    rrdy_hold[1] = 0;
    give_up = core_cycle + 4000;
    while (count_pending(1, 8, 8) != 0 && core_cycle < give_up)
      @(posedge core_clk);
    core_wait(100);
    ready_low_percent = 0;
    core_wait(200);
    drain(8000);
    settle_lost();
    if (encap_lost[0] != 0)
      fail("the stalled data frame never left on egress");
    if (start_kind.size() <= stalled_from || start_kind[stalled_from] != START_DATA)
      fail("the stalled data frame was not the first frame after the stall");
    note($sformatf("after the stall: %s", starts_after(stalled_from - 1, start_cycle[stalled_from], 4)));
    if (pfc_count(first, 4, 1) != 0)
      fail($sformatf("%0d PFC frames paused priority 4 after the stall, whose queue had fallen below XON_CELLS (%0d PFC frames in all)",
                     pfc_count(first, 4, 1), pfc_log.size() - first));
  endtask

  // FRAMES WAITING FOR TRANSMIT CREDIT
  // Port 1 has used its credit and its far end holds back R_RDY. A one-cell frame of priority 5
  // follows every 600 cycles. The first must wait in the buffer, where with XOFF_CELLS 1 it
  // holds its priority paused. A frame that the port takes at once pauses it only briefly.
  task automatic test_credit_pause();
    int     first;
    int     paused_after;
    longint start;
    bring_up();
    config_write(CFG_TARGET_TOP, TREG_XOFF_CELLS, 32'd1);
    config_write(CFG_TARGET_TOP, TREG_XON_CELLS, 32'd1);
    rrdy_hold[1] = 1;
    for (int k = 0; k < 3; k++)
      fabric_send(fcoe_item(1, 0, 256));
    start = core_cycle;
    while (adapter_frames[1] < 3 && core_cycle < start + 4000)
      @(posedge core_clk);
    if (adapter_frames[1] != 3)
      fail($sformatf("port 1 sent %0d of the three frames that use its credit", adapter_frames[1]));
    core_wait(300);

    first = pfc_log.size();
    paused_after = 0;
    for (int k = 1; k <= 10 && paused_after == 0; k++) begin
      fabric_send(fcoe_item(1, 5, 0));
      core_wait(600);
      if (pfc_log.size() > first && pfc_log[pfc_log.size() - 1].times[5] != 0)
        paused_after = k;
      else if (pfc_count(first, 5, 1) != 0)
        note($sformatf("priority 5 paused and released again by frame %0d", k));
    end
    if (paused_after == 0)
      fail("priority 5 not held paused after ten one-cell frames waiting for credit on port 1");
    else if (paused_after != 1)
      fail($sformatf("priority 5 held paused only from one-cell frame %0d waiting for credit on port 1, expected from the first",
                     paused_after));
    else
      note("priority 5 held paused from the first frame waiting for credit");

    rrdy_hold[1] = 0;
    drain(16000);
    if (pfc_log[pfc_log.size() - 1].times[5] != 0)
      fail("no XON for priority 5 after port 1 drained");
    counter_check(CFG_TARGET_TOP, TREG_DEC_DROPPED, 0, "frames dropped at decapsulation");
  endtask

  // Transmit reset of 5 to 40 FC cycles, with a receive reset in the same cycles if asked
  task automatic short_link_reset(int p, bit with_receive, int hold_cycles);
    fc_edge(p, 0, 1);
    fc_tx_rst_n[p] = 1'b0;
    if (with_receive)
      fc_rx_rst_n[p] = 1'b0;
    quiet_rule[p] = 3;
    link_goes_down(p);
    rrdy_forbidden[p] = 1;
    sender_on[p] = 0;
    repeat (hold_cycles)
      fc_edge(p, 0, 0);
    fc_edge(p, 0, 1);
    before_start[p] = 1;
    fc_tx_rst_n[p] = 1'b1;
    fc_rx_rst_n[p] = 1'b1;
    repeat (8)
      fc_edge(p, 0, 0);
    if (before_start[p])
      quiet_rule[p] = 1;
    note($sformatf("port %0d: reset of %0d FC cycles ends", p, hold_cycles));
  endtask

  // Ten frames for a port wait for credit through a short link reset, and all of them must
  // leave after it
  task automatic test_credit_reset();
    int     waiting_ids [$];
    int     lost_before;
    int     lost;
    longint start;
    longint last_start;
    longint started;
    bit     left;
    bring_up();
    for (int round = 0; round < 4; round++) begin
      int    p;
      string reset_kind;
      p = round;
      reset_kind = (round % 2) ? "transmit and receive" : "transmit";
      rrdy_hold[p] = 1;
      start = core_cycle;
      for (int k = 0; k < 3; k++)
        fabric_send(fcoe_item(p, $urandom_range(7), 4 * $urandom_range(0, 39)));
      while (adapter_frames[p] < 3 && core_cycle < start + 4000)
        @(posedge core_clk);
      if (adapter_frames[p] != 3)
        fail($sformatf("round %0d: port %0d sent %0d of the three frames that use its credit", round, p,
                       adapter_frames[p]));

      // Frames of 3 to 7 beats that wait for credit. They may not be lost, but are marked so
      // that the bench counts them here rather than failing on each one.
      waiting_ids.delete();
      for (int k = 0; k < 10; k++) begin
        fabric_item item;
        item = fcoe_item(p, $urandom_range(7), 4 * $urandom_range(0, 39));
        item.delivery = MAY_LOSE;
        waiting_ids.push_back(item.id);
        fabric_send(item);
      end
      ingress_idle();
      core_wait(400);
      if (adapter_frames[p] != 3)
        fail($sformatf("round %0d: port %0d sent %0d frames on a credit of 3", round, p, adapter_frames[p]));

      lost_before = decap_lost[p];
      short_link_reset(p, round % 2, $urandom_range(5, 40));
      port_status_up(p);
      far_end_restart(p);
      rrdy_hold[p] = 0;

      // Done when all ten have left, or once the port has started nothing for 2000 cycles
      start = core_cycle;
      last_start = core_cycle;
      started = tx_started[p];
      left = 0;
      while (!left && core_cycle < last_start + 2000) begin
        core_wait(16);
        if (tx_started[p] != started) begin
          started = tx_started[p];
          last_start = core_cycle;
        end
        left = 1;
        foreach (waiting_ids[i])
          if (decap_key.exists(waiting_ids[i]))
            left = 0;
      end
      settle_lost();
      lost = decap_lost[p] - lost_before;
      if (lost != 0)
        fail($sformatf("round %0d: %0d of the ten frames waiting for credit never left port %0d after its %s reset",
                       round, lost, p, reset_kind));
      else
        note($sformatf("round %0d: all ten frames waiting for credit left port %0d after its reset", round, p));
      drain(8000);
    end
    counter_check(CFG_TARGET_TOP, TREG_DEC_DROPPED, 0, "frames dropped at decapsulation");
  endtask

  // TRANSMIT GAP AT LINE RATE
  // Four ports at line rate with full-size frames both ways, and up to three frames a port
  // waiting in the buffer. Each far end returns an R_RDY 2 to 6 FC cycles after the EOF. No gap
  // may exceed the minimum while the port has its next frame stored and credit for it.
  localparam int GAP_RUN_CYCLES = 36000;

  task automatic test_tx_gap();
    longint start;
    longint gap_before;
    longint seen;
    bring_up();
    config_write(CFG_TARGET_TOP, TREG_XOFF_CELLS, 32'd36);
    config_write(CFG_TARGET_TOP, TREG_XON_CELLS, 32'd27);
    config_write(CFG_TARGET_TOP, TREG_SHARED_XOFF, 32'd12);
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 30; k++)
        send_fc(p, fc_item(p, p, FC_MAX_PAYLOAD));
    fabric_streams(30, 3, 0);
    gap_before = tx_gap_excess_cycles;
    measure_gaps = 1;
    start = core_cycle;
    seen = gap_before;
    while (core_cycle < start + GAP_RUN_CYCLES) begin
      @(posedge core_clk);
      for (int p = 0; p < 4; p++)
        rrdy_delay_ns[p] = FC_PERIOD_NS * real'($urandom_range(2, 6));
      if (tx_gap_excess_cycles != seen) begin
        note($sformatf("transmit gap beyond the minimum in core cycle %0d of the run", core_cycle - start));
        seen = tx_gap_excess_cycles;
      end
    end
    measure_gaps = 0;
    note($sformatf("transmit gap beyond the minimum: %0d words over %0d core cycles, %0d frames sent",
                   tx_gap_excess_cycles - gap_before, GAP_RUN_CYCLES,
                   tx_started[0] + tx_started[1] + tx_started[2] + tx_started[3]));
    if (tx_gap_excess_cycles != gap_before)
      fail($sformatf("transmit links idled %0d words beyond the minimum gap with a frame stored and credit in hand",
                     tx_gap_excess_cycles - gap_before));
    wait (pacers_running == 0);
    drain(30000);
    counter_check(CFG_TARGET_TOP, TREG_DEC_DROPPED, 0, "frames dropped at decapsulation");
  endtask

  // STATUS AFTER A CORE RESET WITHIN A TRANSMIT RESET
  // A core reset comes 5 to 60 cycles into a transmit reset of one port, which ends 300 to 1,500
  // cycles after it. The far end sends one frame as soon as STATUS reads 0x7, and the frame must
  // be delivered.
  task automatic test_status_after_core_reset();
    logic [31:0] status;
    logic [31:0] dropped;
    int          reads;
    longint      start;
    bring_up();
    for (int round = 0; round < 3; round++) begin
      int p;
      p = round + 1;
      fc_edge(p, 0, 1);
      fc_tx_rst_n[p] = 1'b0;
      quiet_rule[p] = 3;
      link_goes_down(p);
      rrdy_forbidden[p] = 1;
      sender_on[p] = 0;
      core_wait($urandom_range(5, 60));

      @(negedge core_clk);
      core_rst_n = 1'b0;
      config_waiting.delete();
      repeat ($urandom_range(4, 60))
        @(negedge core_clk);
      model_reset_registers();
      expect_reset_pfc = 1;
      core_rst_n = 1'b1;
      core_wait($urandom_range(300, 1500));

      fc_edge(p, 0, 1);
      before_start[p] = 1;
      fc_tx_rst_n[p] = 1'b1;
      repeat (8)
        fc_edge(p, 0, 0);
      if (before_start[p])
        quiet_rule[p] = 1;

      status = '0;
      reads = 0;
      while (status[3:0] != 4'h7 && reads < 400) begin
        config_read(8'(p), PREG_STATUS, status);
        reads++;
      end
      if (status[3:0] != 4'h7) begin
        fail($sformatf("round %0d: port %0d STATUS %08x after %0d reads", round, p, status, reads));
        continue;
      end
      far_end_restart(p);
      send_fc(p, fc_item(p, 3, 256));
      note($sformatf("round %0d: port %0d STATUS reads 0x7 at read %0d, the far end sends a frame", round, p, reads));

      start = core_cycle;
      while ((send_queue[p].size() != 0 || word_queue[p].size() != 0) && core_cycle < start + 1000)
        @(posedge core_clk);
      while (count_pending(0, p * 8, 8) != 0 && core_cycle < start + 3000)
        @(posedge core_clk);
      config_read(8'(p), PREG_RX_DROPPED, dropped);
      if (count_pending(0, p * 8, 8) != 0) begin
        fail($sformatf("round %0d: the frame port %0d received once STATUS read 0x7 never reached egress (RX_DROPPED %0d)",
                       round, p, dropped));
        may_lose(0, p);
        settle_lost();
      end
      else if (dropped != 0)
        fail($sformatf("round %0d: port %0d RX_DROPPED %0d after its frame was delivered", round, p, dropped));
      configure_ports();
      drain(8000);
    end
  endtask

  // A BAD FRAME BETWEEN GOOD ONES
  // Each port sends two good frames of five cells, one with a CRC error and four more good
  // ones. The good frames before the bad one are already linked when it is freed, so the
  // drop must free its own cells only and leave the port's cell count as it was.
  task automatic test_bad_between_good();
    send_item item;
    bring_up();
    for (int p = 0; p < 4; p++) begin
      repeat (2) send_fc(p, fc_item(p, 1, 1000));
      item = fc_item(p, 1, 400);
      item.frame.corrupt_crc();
      item.delivery = NEVER;
      send_fc(p, item);
      repeat (4) send_fc(p, fc_item(p, 1, 1000));
    end
    drain(20000);
    for (int p = 0; p < 4; p++) begin
      counter_check(8'(p), PREG_RX_FRAMES, 7, $sformatf("port %0d frames received", p));
      counter_check(8'(p), PREG_RX_CRC_ERR, 1, $sformatf("port %0d CRC errors", p));
    end
    counter_check(CFG_TARGET_TOP, TREG_ENC_BAD, 4, "bad frames freed");
    counter_check(CFG_TARGET_TOP, TREG_ENC_EXCESS, 0, "excess frames");
  endtask

  // TRANSMIT CREDIT TAKEN AT LINK START
  // Software writes TX_CREDIT while the port's FC resets are held, at power-up, after a core
  // reset or during a link reset. Once STATUS of every port reads 0x7 the far end holds back
  // R_RDY, TX_CREDIT + 3 frames wait for the port, and exactly TX_CREDIT of them must leave.
  localparam int CREDIT_SETTLE = 2000;

  task automatic hold_fc_resets(int p, bit with_receive);
    fc_edge(p, 0, 1);
    fc_tx_rst_n[p] = 1'b0;
    if (with_receive)
      fc_rx_rst_n[p] = 1'b0;
    quiet_rule[p] = 3;
    link_goes_down(p);
    rrdy_forbidden[p] = 1;
    sender_on[p] = 0;
  endtask

  task automatic release_fc_resets(int p);
    fc_edge(p, 0, 1);
    before_start[p] = 1;
    fc_tx_rst_n[p] = 1'b1;
    fc_rx_rst_n[p] = 1'b1;
    repeat (8)
      fc_edge(p, 0, 0);
    if (before_start[p])
      quiet_rule[p] = 1;
  endtask

  function automatic string reset_name(bit with_receive);
    if (with_receive)
      return "transmit and receive";
    return "transmit";
  endfunction

  task automatic write_credit(int p, int credit);
    config_write(8'(p), PREG_TX_CREDIT, 32'(credit));
    config_check(8'(p), PREG_TX_CREDIT, 32'(credit), $sformatf("port %0d TX_CREDIT", p));
  endtask

  // The frames bypass the fabric's pause, so that all of them reach the buffer whatever PFC
  // the waiting frames cause
  task automatic credit_count_check(int p, int credit, string what);
    fabric_item item;
    rrdy_hold[p] = 1;
    for (int k = 0; k < credit + 3; k++) begin
      item = fcoe_item(p, 3, 4 * $urandom_range(0, 39));
      item.pausable = 0;
      fabric_send(item);
    end
    ingress_idle();
    core_wait(CREDIT_SETTLE);
    if (adapter_frames[p] != credit)
      fail($sformatf("%s: port %0d sent %0d of %0d frames with TX_CREDIT %0d and no R_RDY returned",
                     what, p, adapter_frames[p], credit + 3, credit));
    else
      note($sformatf("%s: port %0d sent %0d frames, its TX_CREDIT", what, p, credit));
    rrdy_hold[p] = 0;
    drain(8000);
  endtask

  task automatic credit_at_power_up(int p, int credit);
    string what;
    what = $sformatf("power-up, TX_CREDIT %0d", credit);
    model_reset_registers();
    #(20.0);
    $asserton;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    expect_reset_pfc = 1;
    while (fabric_in_ready !== 1'b1)
      @(posedge core_clk);
    configure_ports();
    write_credit(p, credit);
    core_wait($urandom_range(100, 1500));
    for (int q = 0; q < 4; q++)
      before_start[q] = 1;
    @(negedge core_clk);
    fc_rx_rst_n = '1;
    fc_tx_rst_n = '1;
    outputs_live = 1;
    wait_links_up();
    for (int q = 0; q < 4; q++)
      far_end_restart(q);
    credit_count_check(p, credit, what);
  endtask

  task automatic credit_after_core_reset(int p, int credit, bit with_receive);
    string what;
    what = $sformatf("core reset within a %s reset, TX_CREDIT %0d", reset_name(with_receive), credit);
    hold_fc_resets(p, with_receive);
    core_wait($urandom_range(5, 60));
    @(negedge core_clk);
    core_rst_n = 1'b0;
    config_waiting.delete();
    repeat ($urandom_range(4, 60))
      @(negedge core_clk);
    model_reset_registers();
    expect_reset_pfc = 1;
    core_rst_n = 1'b1;
    while (fabric_in_ready !== 1'b1)
      @(posedge core_clk);
    configure_ports();
    write_credit(p, credit);
    core_wait($urandom_range(100, 1500));
    release_fc_resets(p);
    wait_links_up();
    far_end_restart(p);
    credit_count_check(p, credit, what);
  endtask

  task automatic credit_in_link_reset(int p, int credit, bit with_receive);
    string what;
    what = $sformatf("%s reset with the core up, TX_CREDIT %0d", reset_name(with_receive), credit);
    hold_fc_resets(p, with_receive);
    core_wait($urandom_range(5, 60));
    write_credit(p, credit);
    core_wait($urandom_range(100, 1500));
    release_fc_resets(p);
    wait_links_up();
    far_end_restart(p);
    credit_count_check(p, credit, what);
  endtask

  // TRANSMIT CREDIT WRITTEN AFTER THE RESETS END
  // TX_CREDIT is written up to LATE_WRITE_MAX core cycles after the FC resets of port p end, with
  // or without a core reset within them, and STATUS is read behind the write. While bit 1 still
  // reads 0 the link has not started, so the write must be taken. A case in which bit 1 already
  // reads 1 does not count and another is drawn, and the run fails if a quarter of the cases
  // do not count.
  localparam int LATE_WRITE_MAX = 50;
  localparam int LATE_CASES = 12;
  int late_counted = 0;
  int late_missed = 0;

  task automatic credit_written_late(int p, int credit, bit with_core, bit with_receive);
    string what;
    logic [31:0] status;
    int delay;
    bit counted;
    counted = 0;
    while (!counted && late_missed < LATE_CASES / 4) begin
      delay = $urandom_range(0, LATE_WRITE_MAX);
      what = $sformatf("TX_CREDIT %0d written %0d cycles after a %s reset", credit, delay, reset_name(with_receive));
      if (with_core)
        what = {what, " with a core reset within it"};
      hold_fc_resets(p, with_receive);
      core_wait($urandom_range(5, 60));
      if (with_core) begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        config_waiting.delete();
        repeat ($urandom_range(4, 60))
          @(negedge core_clk);
        model_reset_registers();
        expect_reset_pfc = 1;
        core_rst_n = 1'b1;
        while (fabric_in_ready !== 1'b1)
          @(posedge core_clk);
        configure_ports();
      end
      else
        write_credit(p, (credit == 6) ? 2 : 6);
      core_wait($urandom_range(100, 1500));
      release_fc_resets(p);
      core_wait(delay);
      config_write(8'(p), PREG_TX_CREDIT, 32'(credit));
      config_read(8'(p), PREG_STATUS, status);
      wait_links_up();
      far_end_restart(p);
      if (status[1]) begin
        note($sformatf("%s: STATUS read %08x behind the write, case not counted", what, status));
        late_missed++;
        continue;
      end
      counted = 1;
      late_counted++;
      tx_credit_limit[p] = credit;
      credit_count_check(p, credit, what);
    end
  endtask

  task automatic test_credit_core_reset();
    int credits [3] = '{6, 8, 1};
    credit_at_power_up($urandom_range(3), credits[$urandom_range(2)]);
    for (int round = 0; round < 6; round++)
      credit_after_core_reset($urandom_range(3), credits[round % 3], round >= 3);
    for (int round = 0; round < 2; round++)
      credit_in_link_reset($urandom_range(3), credits[$urandom_range(2)], round);
    for (int round = 0; round < LATE_CASES; round++)
      credit_written_late(round % 4, credits[$urandom_range(2)], round >= 4, 1'($urandom_range(1)));
    if (late_counted < LATE_CASES)
      fail($sformatf("%0d of %0d late TX_CREDIT writes came before STATUS showed the link", late_counted,
                     LATE_CASES));
    counter_check(CFG_TARGET_TOP, TREG_DEC_DROPPED, 0, "frames dropped at decapsulation");
  endtask

  // FRAMES WAITING FOR CREDIT AFTER TX_CREDIT IS LOWERED
  // Port p runs with a TX_CREDIT of 10 to 15, then TX_CREDIT is lowered to 3 and a receive reset
  // restarts the link. Once the three fresh credits are used and the far end holds back R_RDY,
  // every one-cell frame of lossless priority q must wait in the buffer, where with XOFF_CELLS 1
  // it holds q paused. A transmit reset follows, and all ten frames must leave after it.
  task automatic receive_reset(int p, int hold_cycles);
    fc_edge(p, 1, 1);
    fc_rx_rst_n[p] = 1'b0;
    link_goes_down(p);
    rrdy_forbidden[p] = 1;
    sender_on[p] = 0;
    repeat (hold_cycles)
      fc_edge(p, 1, 0);
    fc_edge(p, 1, 1);
    before_start[p] = 1;
    fc_rx_rst_n[p] = 1'b1;
    repeat (8)
      fc_edge(p, 0, 0);
    if (before_start[p])
      quiet_rule[p] = 2;
    note($sformatf("port %0d: receive reset of %0d FC cycles ends", p, hold_cycles));
  endtask

  task automatic credit_lowered_round(int round);
    int       p;
    int       q;
    int       high;
    int       first;
    int       lost_before;
    int       lost;
    int       paused_from;
    int       releases;
    longint   first_release;
    longint   arrival [10];
    longint   start;
    longint   last_start;
    longint   started;
    bit       left;
    int       waiting_ids [$];
    fabric_item item;
    p = $urandom_range(3);
    q = $urandom_range(7);
    high = $urandom_range(10, 15);
    note($sformatf("round %0d: port %0d, priority %0d, TX_CREDIT %0d lowered to 3", round, p, q, high));
    config_write(8'(p), PREG_TX_CREDIT, 32'(high));
    short_link_reset(p, 1'($urandom_range(1)), $urandom_range(5, 40));
    port_status_up(p);
    far_end_restart(p);
    core_wait($urandom_range(1000, 3000));

    config_write(8'(p), PREG_TX_CREDIT, 32'd3);
    receive_reset(p, $urandom_range(5, 40));
    port_status_up(p);
    far_end_restart(p);
    config_write(CFG_TARGET_TOP, TREG_XOFF_CELLS, 32'd1);
    config_write(CFG_TARGET_TOP, TREG_XON_CELLS, 32'd1);
    config_write(CFG_TARGET_TOP, TREG_PFC_ENABLE, 32'(1 << q));

    rrdy_hold[p] = 1;
    for (int k = 0; k < 3; k++) begin
      item = fcoe_item(p, q, 0);
      item.pausable = 0;
      fabric_send(item);
    end
    start = core_cycle;
    while (adapter_frames[p] < 3 && core_cycle < start + 4000)
      @(posedge core_clk);
    if (adapter_frames[p] != 3)
      fail($sformatf("round %0d: port %0d sent %0d of the three frames that use its fresh credit", round, p,
                     adapter_frames[p]));
    core_wait(300);

    // The fabric sends them in spite of the pause, so that each one meets the pause state
    first = pfc_log.size();
    paused_from = 0;
    waiting_ids.delete();
    for (int k = 0; k < 10; k++) begin
      item = fcoe_item(p, q, 0);
      item.pausable = 0;
      item.delivery = MAY_LOSE;
      waiting_ids.push_back(item.id);
      fabric_send(item);
      ingress_idle();
      arrival[k] = core_cycle;
      core_wait(600);
      if (pfc_log.size() > first && pfc_log[pfc_log.size() - 1].times[q] != 0) begin
        if (paused_from == 0)
          paused_from = k + 1;
      end
      else
        paused_from = 0;
    end
    if (adapter_frames[p] != 3)
      fail($sformatf("round %0d: port %0d sent %0d frames on a credit of 3", round, p, adapter_frames[p]));

    lost_before = decap_lost[p];
    short_link_reset(p, 0, $urandom_range(5, 40));
    port_status_up(p);
    far_end_restart(p);
    rrdy_hold[p] = 0;

    // Done when all ten have left, or once the port has started nothing for 2000 cycles
    last_start = core_cycle;
    started = tx_started[p];
    left = 0;
    while (!left && core_cycle < last_start + 2000) begin
      core_wait(16);
      if (tx_started[p] != started) begin
        started = tx_started[p];
        last_start = core_cycle;
      end
      left = 1;
      foreach (waiting_ids[i])
        if (decap_key.exists(waiting_ids[i]))
          left = 0;
    end
    settle_lost();
    lost = decap_lost[p] - lost_before;

    // Every frame of q waits with no credit from its arrival until the link restarts
    releases = 0;
    first_release = -1;
    for (int i = first; i < pfc_log.size(); i++)
      if (pfc_log[i].times[q] == 0 && pfc_log[i].cycle > arrival[0] && pfc_log[i].cycle < link_start_cycle[p]) begin
        releases++;
        if (first_release < 0)
          first_release = pfc_log[i].cycle;
      end
    if (paused_from == 0)
      fail($sformatf("round %0d: priority %0d not held paused with ten frames waiting for credit on port %0d",
                     round, q, p));
    else if (paused_from != 1)
      fail($sformatf("round %0d: priority %0d held paused only from frame %0d waiting for credit on port %0d, expected from the first",
                     round, q, paused_from, p));
    if (releases != 0) begin
      int after;
      after = 0;
      while (after < 10 && arrival[after] < first_release)
        after++;
      fail($sformatf("round %0d: %0d PFC frames released priority %0d while its frames waited with no credit on port %0d, the first %0d cycles after frame %0d",
                     round, releases, q, p, first_release - arrival[after - 1], after));
    end
    if (lost != 0)
      fail($sformatf("round %0d: %0d of the ten frames waiting for credit never left port %0d after its transmit reset",
                     round, lost, p));
    else
      note($sformatf("round %0d: all ten frames waiting for credit left port %0d in order after its transmit reset",
                     round, p));
    drain(8000);
  endtask

  task automatic test_credit_rx_reset_lower();
    bring_up();
    for (int round = 0; round < 3; round++)
      credit_lowered_round(round);
    counter_check(CFG_TARGET_TOP, TREG_DEC_DROPPED, 0, "frames dropped at decapsulation");
  endtask

  // PAUSE_QUANTA WRITTEN WHILE A PRIORITY IS HELD
  // Only the held priority is lossless, and port 2's far end holds back R_RDY, so that three
  // one-cell frames keep queue (2, 6) in XOFF and only refreshes send PFC frames. The fabric
  // keeps each pause for its time at 100 Gb/s and holds 160 lossless one-cell frames for the
  // queue until the pause runs out.
  localparam int HELD_PORT     = 2;
  localparam int HELD_PRIORITY = 6;
  localparam int HELD_FRAMES   = 160;
  localparam int QUIET_LIMIT   = 25000;   // cycles after a refresh that a missing one is waited for

  // Egress carries only PFC frames and the few responses, so each PFC frame reaches the pins a
  // fixed number of cycles after it starts. A refresh then starts up to REFRESH_BUILD cycles
  // after it falls due, and up to 2 more behind a response's two beats.
  localparam int REFRESH_SLACK = 2;

  longint write_cycles = 0;               // a write posted to its response on quiet egress
  longint refresh_after_write_max = 0;
  longint interval_excess_max = 0;
  int     writes_checked = 0;
  bit     refresh_lost = 0;

  // Waits for the first PFC frame on egress after start entry `after`, until cycle `limit`
  task automatic next_pfc(int after, longint limit, output int index);
    index = -1;
    forever begin
      for (int i = after + 1; i < start_kind.size() && index < 0; i++)
        if (start_kind[i] == START_PFC)
          index = i;
      if (index >= 0 || core_cycle >= limit)
        return;
      @(posedge core_clk);
    end
  endtask

  task automatic pfc_time(int index, output logic [15:0] time_value);
    wait (pfc_log.size() > start_pfc_entry[index]);
    time_value = pfc_log[start_pfc_entry[index]].times[HELD_PRIORITY];
  endtask

  // `count` refreshes follow start entry `index` every `quanta` cycles
  task automatic check_intervals(string what, int index, int quanta, int count);
    int          next;
    longint      gap;
    logic [15:0] time_value;
    for (int k = 0; k < count; k++) begin
      next_pfc(index, start_cycle[index] + quanta + REFRESH_LATE, next);
      if (next < 0) begin
        fail($sformatf("%s: no PFC frame within %0d cycles of the one before, PAUSE_QUANTA %0d", what,
                       quanta + REFRESH_LATE, quanta));
        refresh_lost = 1;
        return;
      end
      gap = start_cycle[next] - start_cycle[index];
      if ((gap > quanta ? gap - quanta : quanta - gap) > interval_excess_max)
        interval_excess_max = gap > quanta ? gap - quanta : quanta - gap;
      if (gap < quanta || gap > quanta + REFRESH_BUILD + REFRESH_SLACK)
        fail($sformatf("%s: PFC frame %0d cycles after the one before, PAUSE_QUANTA %0d", what, gap, quanta));
      pfc_time(next, time_value);
      if (time_value != 16'(quanta))
        fail($sformatf("%s: refresh carries %0d quanta, PAUSE_QUANTA %0d", what, time_value, quanta));
      index = next;
    end
  endtask

  // Writes `value` so that its response starts about `offset` cycles after a refresh starts on
  // egress, then checks the next refresh and `intervals` more. The write takes effect between its
  // request's last beat and its response. Where the count had passed the new value by the request's
  // last beat, a refresh is due at once, and where the response starts before the count reaches it,
  // the refresh is due when it does.
  task automatic quanta_write(string what, int value, int offset, int intervals);
    int           old_value;
    int           last_index;
    int           first_index;
    longint       refresh;
    longint       taken;
    longint       response;
    longint       due;
    longint       deadline;
    longint       seen;
    string        rule;
    config_expect waiting;
    logic [31:0]  result;
    logic [15:0]  time_value;
    if (refresh_lost)
      return;
    old_value = int'(pause_quanta);
    next_pfc(start_kind.size() - 1, core_cycle + old_value + REFRESH_LATE, last_index);
    if (last_index < 0) begin
      fail($sformatf("%s: no refresh within %0d cycles", what, old_value + REFRESH_LATE));
      refresh_lost = 1;
      return;
    end
    refresh = start_cycle[last_index];
    while (core_cycle < refresh + longint'(offset) - write_cycles)
      @(negedge core_clk);
    pause_quanta_writing = value;
    waiting = config_post(CFG_OP_WRITE, CFG_TARGET_TOP, TREG_PAUSE_QUANTA, 32'(value), CFG_STATUS_OK, 1);
    config_wait(waiting, result);
    model_write(CFG_TARGET_TOP, TREG_PAUSE_QUANTA, 32'(value));
    pause_quanta_writing = -1;
    taken = config_taken[int'(waiting.sequence_number)] - refresh;
    response = response_start[int'(waiting.sequence_number)] - refresh;
    if (taken >= longint'(value)) begin
      due = response;
      deadline = response + REFRESH_LATE;
      rule = "the count had passed it, so a refresh is due at once";
    end
    else if (response < longint'(value)) begin
      due = value;
      deadline = value + REFRESH_LATE;
      rule = "the count had not reached it";
    end
    else begin
      due = response;
      deadline = response + REFRESH_LATE;
      rule = "the count reached it during the write";
    end
    writes_checked++;
    next_pfc(last_index, refresh + QUIET_LIMIT, first_index);
    if (first_index < 0) begin
      fail($sformatf("%s: PAUSE_QUANTA %0d to %0d, request taken %0d and response %0d cycles after a refresh (%s): no PFC frame up to %0d cycles after the refresh, expected by %0d",
                     what, old_value, value, taken, response, rule, QUIET_LIMIT, deadline));
      refresh_lost = 1;
      return;
    end
    seen = start_cycle[first_index] - refresh;
    note($sformatf("%s: PAUSE_QUANTA %0d to %0d, request taken %0d and response %0d cycles after a refresh (%s), next PFC frame at %0d",
                   what, old_value, value, taken, response, rule, seen));
    if (seen > deadline)
      fail($sformatf("%s: next PFC frame %0d cycles after the refresh, expected by %0d (%s)", what, seen, deadline,
                     rule));
    else if (due == value && seen < value)
      fail($sformatf("%s: next PFC frame %0d cycles after the refresh, before PAUSE_QUANTA %0d", what, seen, value));
    if (seen - due > refresh_after_write_max)
      refresh_after_write_max = seen - due;
    pfc_time(first_index, time_value);
    if (time_value != 16'(value))
      fail($sformatf("%s: the first PFC frame after the write carries %0d quanta, %0d written", what, time_value,
                     value));
    check_intervals(what, first_index, value, intervals);
  endtask

  task automatic test_pause_quanta_lower();
    int           lower;
    int           higher;
    int           held_sent;
    longint       posted;
    longint       give_up;
    int           first;
    fabric_item   item;
    config_expect waiting;
    logic [31:0]  result;
    logic [31:0]  dropped_before;
    logic [31:0]  dropped_after;
    bring_up();
    fabric_quantum_cycles = port_quantum(100.0);

    // Port 2 uses up its transmit credit
    rrdy_hold[HELD_PORT] = 1;
    for (int k = 0; k < 3; k++)
      fabric_send(fcoe_item(HELD_PORT, 0, 256));
    give_up = core_cycle + 4000;
    while (adapter_frames[HELD_PORT] < 3 && core_cycle < give_up)
      @(posedge core_clk);
    if (adapter_frames[HELD_PORT] != 3)
      fail($sformatf("port %0d sent %0d of the three frames that use its credit", HELD_PORT,
                     adapter_frames[HELD_PORT]));
    core_wait(300);
    config_write(CFG_TARGET_TOP, TREG_PFC_ENABLE, 32'(1 << HELD_PRIORITY));
    config_write(CFG_TARGET_TOP, TREG_XOFF_CELLS, 32'd2);
    config_write(CFG_TARGET_TOP, TREG_XON_CELLS, 32'd1);
    config_read(CFG_TARGET_TOP, TREG_DEC_DROPPED, dropped_before);

    // Write latency on quiet egress
    higher = $urandom_range(2500, 4000);
    @(negedge core_clk);
    posted = core_cycle;
    model_write(CFG_TARGET_TOP, TREG_PAUSE_QUANTA, 32'(higher));
    waiting = config_post(CFG_OP_WRITE, CFG_TARGET_TOP, TREG_PAUSE_QUANTA, 32'(higher), CFG_STATUS_OK, 1);
    config_wait(waiting, result);
    write_cycles = response_start[int'(waiting.sequence_number)] - posted;
    note($sformatf("a write's response starts %0d cycles after its request is posted", write_cycles));

    // The held queue reaches XOFF_CELLS
    first = pfc_log.size();
    for (int k = 0; k < 3; k++)
      fabric_send(fcoe_item(HELD_PORT, HELD_PRIORITY, 0));
    wait_pfc(first, HELD_PRIORITY, 1, 2000, "no XOFF for the held priority with three frames in its queue");
    core_wait(PAUSE_RESPONSE + 4);
    for (int k = 0; k < HELD_FRAMES; k++) begin
      item = fcoe_item(HELD_PORT, HELD_PRIORITY, 0);
      item.delivery = MAY_LOSE;
      fabric_send(item);
    end
    check_intervals("refresh", last_start(START_PFC), higher, 2);

    // Lowered before the count reaches the new value, raised, then lowered after the count
    // has passed it, twice
    lower = $urandom_range(600, 1200);
    quanta_write("lowered ahead of the count", lower, $urandom_range(200, lower - 200), 3);
    higher = $urandom_range(2500, 4000);
    quanta_write("raised", higher, $urandom_range(150, lower - 250), 1);
    for (int round = 0; round < 2; round++) begin
      lower = $urandom_range(600, 1200);
      quanta_write("lowered behind the count", lower, lower + $urandom_range(200, 800), 3);
      higher = $urandom_range(2500, 4000);
      quanta_write("raised", higher, $urandom_range(150, lower - 250), 1);
    end
    if (refresh_lost)
      note("the remaining writes are not made");

    // No lossless frame may be lost while the pause holds
    config_read(CFG_TARGET_TOP, TREG_DEC_DROPPED, dropped_after);
    held_sent = HELD_FRAMES;
    foreach (fabric_queue[i])
      if (fabric_queue[i].kind == KIND_FCOE)
        held_sent--;
    note($sformatf("the fabric sent %0d of its %0d held frames while the priority was held", held_sent, HELD_FRAMES));
    if (dropped_after != dropped_before)
      fail($sformatf("DEC_DROPPED rose by %0d while queue (%0d, %0d) was held in XOFF", dropped_after - dropped_before,
                     HELD_PORT, HELD_PRIORITY));
    rrdy_hold[HELD_PORT] = 0;
    drain(40000);
    settle_quiet(30000);
    settle_lost();
    if (decap_lost[HELD_PORT] != 0)
      fail($sformatf("%0d of the %0d lossless frames never reached port %0d", decap_lost[HELD_PORT], HELD_FRAMES,
                     HELD_PORT));
    $display("FIGURE pause_quanta_writes %0d", writes_checked);
    $display("FIGURE refresh_after_write_max %0d", refresh_after_write_max);
    $display("FIGURE refresh_interval_excess_max %0d", interval_excess_max);
    $display("FIGURE held_frames_sent_while_held %0d", held_sent);
  endtask

  // RESPONSE AND REFRESH AT ONE BOUNDARY
  // Priority 5 is held paused while full-size data frames keep egress busy, and reads of a top
  // register are timed so that their responses become ready about when a refresh falls due.
  // A response counts as ready a fixed latency after its request's last beat, the latency seen on
  // quiet egress, and a response queued behind another no earlier than it follows that one on
  // quiet egress. Both are as late as the response can be ready inside the adapter. A data frame
  // whose first beat reaches the pins more than CHOICE_LATE cycles with ready high after that,
  // was chosen after the response was ready and must not come before it.
  localparam int MERGE_TRIALS = 72;
  localparam int STALL_FROM   = 48;       // trials from here on see short egress stalls
  localparam int MEET_JITTER  = 6;        // response ready this many cycles either side of the refresh
  localparam int SAME_CYCLE   = 2;        // ready and due this close count as one cycle

  bit     merge_watch = 0;
  longint request_cycles = 0;             // a request posted to its last beat taken
  longint response_latency = 0;           // request taken to response on quiet egress
  longint response_follow = 0;            // one response's first beat to the next one's, queued
  int     watched [$];
  int     watched_behind [int];           // the request each one queued behind, or -1
  longint ready_high_total = 0;
  longint ready_high_at [longint];
  longint data_sop [$];
  longint data_eop [$];
  longint refresh_due [$];                // when each refresh would reach the pins on quiet egress
  int     merge_violations = 0;
  bit     violation_seen [int];

  function automatic longint response_ready(int sequence_number);
    longint ready;
    int     behind;
    if (!config_taken.exists(sequence_number))
      return -1;
    ready = config_taken[sequence_number] + response_latency;
    behind = watched_behind[sequence_number];
    if (behind >= 0) begin
      if (!response_start.exists(behind))
        return -1;
      if (response_start[behind] + response_follow > ready)
        ready = response_start[behind] + response_follow;
    end
    return ready;
  endfunction

  function automatic longint last_due_before(longint cycle);
    longint due = -1;
    foreach (refresh_due[i])
      if (refresh_due[i] <= cycle)
        due = refresh_due[i];
    return due;
  endfunction

  function automatic void data_before_response(int sequence_number, longint ready);
    longint origin;
    longint due;
    origin = data_sop.size() != 0 ? data_sop[data_sop.size() - 1] : 0;
    due = last_due_before(core_cycle);
    merge_violations++;
    violation_seen[sequence_number] = 1;
    if (merge_violations <= 10)
      fail($sformatf("data frame at %0d came before response %04x, ready by %0d (request taken at %0d), refresh due at %0d, last PFC frame at %0d (cycles from the data frame before it)",
                     core_cycle - origin, sequence_number, ready - origin, config_taken[sequence_number] - origin,
                     due - origin, start_cycle[last_start(START_PFC)] - origin));
  endfunction

  always @(posedge core_clk)
    if (merge_watch) begin
      longint ready;
      if (core_rst_n && fabric_out_valid && fabric_out_ready && fabric_out_sop &&
          fabric_out_data[159:144] != ETHERTYPE_PAUSE && fabric_out_data[159:144] != ETHERTYPE_CONFIG) begin
        foreach (watched[i]) begin
          ready = response_ready(watched[i]);
          if (ready >= 0 && ready < core_cycle && !response_start.exists(watched[i]) &&
              !violation_seen.exists(watched[i]) && ready_high_total - ready_high_at[ready] > CHOICE_LATE)
            data_before_response(watched[i], ready);
        end
        data_sop.push_back(core_cycle);
      end
      if (core_rst_n && fabric_out_valid && fabric_out_ready && fabric_out_sop &&
          fabric_out_data[159:144] == ETHERTYPE_PAUSE)
        refresh_due.push_back(core_cycle + longint'(pause_quanta) + REFRESH_BUILD);
      if (core_rst_n && fabric_out_valid && fabric_out_ready && fabric_out_eop && data_eop.size() < data_sop.size())
        data_eop.push_back(core_cycle);
      ready_high_at[core_cycle] = ready_high_total;
      if (fabric_out_ready)
        ready_high_total++;
    end

  // Reads posted so that the response is ready `jitter` cycles after the next refresh falls due,
  // with a second read queued behind the first if asked
  task automatic merge_trial(int jitter, bit queued);
    int           index;
    longint       due;
    config_expect first_read;
    config_expect second_read;
    logic [31:0]  result;
    next_pfc(start_kind.size() - 1, core_cycle + 3000, index);
    if (index < 0) begin
      fail("no refresh of the held priority within 3000 cycles");
      return;
    end
    due = start_cycle[index] + longint'(pause_quanta) + REFRESH_BUILD;
    while (core_cycle < due + longint'(jitter) - response_latency - request_cycles)
      @(negedge core_clk);
    first_read = config_post(CFG_OP_READ, CFG_TARGET_TOP, TREG_ID, ADAPTER_ID, CFG_STATUS_OK, 1);
    watched.push_back(int'(first_read.sequence_number));
    watched_behind[int'(first_read.sequence_number)] = -1;
    second_read = first_read;
    if (queued) begin
      second_read = config_post(CFG_OP_READ, CFG_TARGET_TOP, TREG_PAUSE_QUANTA, 32'(pause_quanta), CFG_STATUS_OK, 1);
      watched.push_back(int'(second_read.sequence_number));
      watched_behind[int'(second_read.sequence_number)] = int'(first_read.sequence_number);
    end
    config_wait(second_read, result);
  endtask

  // Request and response latencies on quiet egress, with XOFF_CELLS at its reset value
  task automatic response_timing();
    longint       posted;
    config_expect first_read;
    config_expect second_read;
    logic [31:0]  result;
    for (int k = 0; k < 4; k++) begin
      @(negedge core_clk);
      posted = core_cycle;
      first_read = config_post(CFG_OP_READ, CFG_TARGET_TOP, TREG_ID, ADAPTER_ID, CFG_STATUS_OK, 1);
      second_read = config_post(CFG_OP_READ, CFG_TARGET_TOP, TREG_XOFF_CELLS, 32'd18, CFG_STATUS_OK, 1);
      config_wait(second_read, result);
      if (config_taken[int'(first_read.sequence_number)] - posted > request_cycles)
        request_cycles = config_taken[int'(first_read.sequence_number)] - posted;
      if (response_start[int'(first_read.sequence_number)] - config_taken[int'(first_read.sequence_number)] >
          response_latency)
        response_latency = response_start[int'(first_read.sequence_number)] -
                           config_taken[int'(first_read.sequence_number)];
      if (response_start[int'(second_read.sequence_number)] - response_start[int'(first_read.sequence_number)] >
          response_follow)
        response_follow = response_start[int'(second_read.sequence_number)] -
                          response_start[int'(first_read.sequence_number)];
      core_wait(100);
    end
    note($sformatf("quiet egress: request taken %0d cycles after it is posted, response %0d cycles after that, a queued response %0d cycles after the one before",
                   request_cycles, response_latency, response_follow));
  endtask

  task automatic test_merge_response_pfc();
    int           first;
    int           quanta;
    int           met;
    int           same_cycle;
    longint       ready;
    longint       due;
    longint       nearest;
    bring_up();
    response_timing();

    // Priority 5 held paused by queue (3, 5), as in the merge order run
    config_write(CFG_TARGET_TOP, TREG_XOFF_CELLS, 32'd3);
    config_write(CFG_TARGET_TOP, TREG_XON_CELLS, 32'd2);
    rrdy_hold[3] = 1;
    for (int k = 0; k < 3; k++)
      fabric_send(fcoe_item(3, 2, 0));
    wait_tx_started(3, 3, 2000);
    quanta = $urandom_range(300, 700);
    write_quanta(32'(quanta));
    first = pfc_log.size();
    fabric_send(fcoe_item(3, 5, FC_MAX_PAYLOAD));
    wait_pfc(first, 5, 1, 2000, "no XOFF for priority 5 with a full-size frame in queue (3, 5)");
    data_feed = 1;
    fork
      feed_data();
    join_none
    core_wait(600);
    merge_watch = 1;

    for (int trial = 0; trial < MERGE_TRIALS; trial++) begin
      if (trial % 24 == 0 && trial != 0) begin
        quanta = $urandom_range(300, 700);
        write_quanta(32'(quanta));
        next_pfc(start_kind.size() - 1, core_cycle + 3000, first);
      end
      if (trial == STALL_FROM)
        ready_low_percent = 15;
      merge_trial(int'($urandom_range(0, 2 * MEET_JITTER)) - MEET_JITTER, trial % 4 == 3);
    end
    ready_low_percent = 0;
    core_wait(200);
    merge_watch = 0;

    // Boundaries where a refresh and a response were both waiting: both fell due inside one data frame
    met = 0;
    same_cycle = 0;
    foreach (watched[i]) begin
      ready = response_ready(watched[i]);
      nearest = -1;
      foreach (refresh_due[k])
        if (nearest < 0 || (refresh_due[k] > ready ? refresh_due[k] - ready : ready - refresh_due[k]) <
                           (nearest > ready ? nearest - ready : ready - nearest))
          nearest = refresh_due[k];
      foreach (data_eop[k])
        if (data_sop[k] < (ready < nearest ? ready : nearest) && data_eop[k] > (ready > nearest ? ready : nearest)) begin
          met++;
          if ((nearest > ready ? nearest - ready : ready - nearest) <= SAME_CYCLE)
            same_cycle++;
        end
    end
    data_feed = 0;
    rrdy_hold[3] = 0;
    write_quanta(32'hFFFF);
    drain(30000);
    if (merge_violations > 10)
      fail($sformatf("%0d data frames in all came before a ready response", merge_violations));
    $display("FIGURE merge_responses %0d", watched.size());
    $display("FIGURE merge_boundaries_met %0d", met);
    $display("FIGURE merge_boundaries_met_same_cycle %0d", same_cycle);
    $display("FIGURE merge_data_before_response %0d", merge_violations);
  endtask

  // PAUSE WITH CONTROL FRAMES AT THE BOUNDARY
  // Every far end sends short frames of one priority, so that the egress scheduler chooses one of
  // its frames every few cycles once a pause ends. The fabric pauses that priority again and again,
  // and the last beat of a read of a top register comes at most 12 cycles before or after each PFC
  // frame's, so that its response is built about when the pause is seen. In the second phase
  // priority 7 is held paused by XOFF_CELLS 0, and the adapter's refreshes fall due at times
  // unrelated to the traffic. The bench's egress check fails a frame of the paused priority that
  // starts PAUSE_ACT cycles or more after the PFC frame's last beat.
  localparam int BOUNDARY_TRIALS = 300;     // trials in each phase
  localparam int BOUNDARY_SPREAD = 12;      // most cycles between the two frames' last beats

  bit     short_feed = 0;
  int     boundary_priority;
  longint boundary_start_max = -1;         // latest start of a paused frame after the last beat
  int     boundary_late_frames = 0;        // paused frames started after the scheduler saw the pause
  longint boundary_spread_max = 0;         // most cycles seen between the two last beats

  task automatic feed_short();
    send_item item;
    while (short_feed) begin
      for (int p = 0; p < 4; p++)
        if (send_queue[p].size() < 2) begin
          item = fc_item(p, boundary_priority, 4 * $urandom_range(0, 47));
          send_fc(p, item);
        end
      core_wait(8);
    end
  endtask

  // One PFC frame of 40 to 120 quanta and one read, sent after the last pause has run out
  task automatic boundary_trial();
    int           quanta;
    bit           read_first;
    int           spread;
    longint       last_beat;
    longint       pause_to;
    config_expect waiting;
    logic [31:0]  result;
    while (core_cycle < adapter_pause_to[boundary_priority])
      @(posedge core_clk);
    core_wait($urandom_range(0, 40));
    quanta = $urandom_range(40, 120);
    read_first = $urandom_range(1);
    spread = $urandom_range(0, BOUNDARY_SPREAD - 3);
    if (read_first) begin
      waiting = config_post(CFG_OP_READ, CFG_TARGET_TOP, TREG_ID, ADAPTER_ID, CFG_STATUS_OK, 1);
      ingress_idle();
      core_wait(spread);
      send_pause(boundary_priority, quanta, last_beat);
    end
    else begin
      send_pause(boundary_priority, quanta, last_beat);
      core_wait(spread);
      waiting = config_post(CFG_OP_READ, CFG_TARGET_TOP, TREG_ID, ADAPTER_ID, CFG_STATUS_OK, 1);
    end
    watched.push_back(int'(waiting.sequence_number));
    watched_behind[int'(waiting.sequence_number)] = -1;
    config_wait(waiting, result);
    spread = int'(config_taken[int'(waiting.sequence_number)] - last_beat);
    if (spread < 0)
      spread = -spread;
    if (spread > boundary_spread_max)
      boundary_spread_max = spread;
    pause_to = adapter_pause_to[boundary_priority];
    while (core_cycle < pause_to)
      @(posedge core_clk);
    foreach (fcoe_starts[boundary_priority][i])
      if (fcoe_starts[boundary_priority][i] >= last_beat && fcoe_starts[boundary_priority][i] < pause_to) begin
        if (fcoe_starts[boundary_priority][i] - last_beat > boundary_start_max)
          boundary_start_max = fcoe_starts[boundary_priority][i] - last_beat;
        if (fcoe_starts[boundary_priority][i] - last_beat >= PAUSE_SEEN)
          boundary_late_frames++;
      end
  endtask

  task automatic test_pause_behind_controls();
    int first;
    int quanta;
    bring_up();
    response_timing();
    config_write(CFG_TARGET_TOP, TREG_PFC_ENABLE, 32'h0);
    boundary_priority = $urandom_range(0, 6);
    note($sformatf("all traffic on priority %0d", boundary_priority));
    short_feed = 1;
    fork
      feed_short();
    join_none
    core_wait(400);
    merge_watch = 1;

    // Phase A: no PFC frame of the adapter's own
    for (int trial = 0; trial < BOUNDARY_TRIALS; trial++)
      boundary_trial();
    note($sformatf("PFC_ENABLE 0: latest start of a paused frame %0d cycles after the last beat, %0d frames after the pause was seen",
                   boundary_start_max, boundary_late_frames));

    // Phase B: priority 7 held paused, refreshed at three PAUSE_QUANTA values
    merge_watch = 0;
    config_write(CFG_TARGET_TOP, TREG_PFC_ENABLE, 32'h80);
    config_write(CFG_TARGET_TOP, TREG_XOFF_CELLS, 32'h0);
    for (int round = 0; round < 3; round++) begin
      quanta = $urandom_range(150, 400);
      pause_quanta_writing = quanta;
      write_quanta(32'(quanta));
      pause_quanta_writing = -1;
      first = pfc_log.size();
      wait_pfc(first, 7, 1, quanta + REFRESH_LATE, "no refresh of priority 7 after a PAUSE_QUANTA write");
      first = pfc_log.size() - 1;
      merge_watch = 1;
      for (int trial = 0; trial < BOUNDARY_TRIALS / 3; trial++)
        boundary_trial();
      merge_watch = 0;
      check_refresh(first, 7, core_cycle);
      note($sformatf("PAUSE_QUANTA %0d: %0d refreshes of priority 7", quanta, pfc_count(first, 7, 1)));
    end
    first = pfc_log.size();
    config_write(CFG_TARGET_TOP, TREG_XOFF_CELLS, 32'd18);
    wait_pfc(first, 7, 0, 400, "no XON for priority 7 after XOFF_CELLS returned to 18");

    short_feed = 0;
    drain(20000);
    settle_lost();
    for (int p = 0; p < 4; p++)
      if (encap_lost[p] != 0)
        fail($sformatf("%0d frames of port %0d never left on egress", encap_lost[p], p));
    if (fcoe_starts[boundary_priority].size() < 4 * BOUNDARY_TRIALS)
      fail($sformatf("only %0d frames of priority %0d on egress", fcoe_starts[boundary_priority].size(),
                     boundary_priority));
    if (merge_violations > 10)
      fail($sformatf("%0d data frames in all came before a ready response", merge_violations));
    $display("FIGURE boundary_trials %0d", 2 * BOUNDARY_TRIALS);
    $display("FIGURE boundary_spread_max %0d", boundary_spread_max);
    $display("FIGURE boundary_data_frames %0d", fcoe_starts[boundary_priority].size());
    $display("FIGURE boundary_paused_start_max %0d", boundary_start_max);
    $display("FIGURE boundary_frames_after_seen %0d", boundary_late_frames);
    $display("FIGURE boundary_data_before_response %0d", merge_violations);
  endtask

  // RUNS
  // Each run has its own process, so that the simulator compiles the runs apart.
  function automatic bit selected(string name);
    string chosen;
    if (!$value$plusargs("test=%s", chosen))
      chosen = "workload";
    return chosen == name;
  endfunction

  function automatic void finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures in %s", failures, test_name);
    $finish;
  endfunction

  initial if (selected("workload")) begin test_workload(); finish_run(); end
  initial if (selected("mixed_sizes")) begin test_mixed_sizes(); finish_run(); end
  initial if (selected("errors")) begin test_errors(); finish_run(); end
  initial if (selected("pfc")) begin test_pfc(); finish_run(); end
  initial if (selected("credit")) begin test_credit(); finish_run(); end
  initial if (selected("config")) begin test_config(); finish_run(); end
  initial if (selected("reset_core")) begin test_reset_core(); finish_run(); end
  initial if (selected("reset_fc_rx")) begin
    fc_reset(1, 1);
    rx_reset_around_frame(1, 0);
    rx_reset_around_frame(1, 1);
    finish_run();
  end
  initial if (selected("reset_fc_tx")) begin fc_reset(2, 0); finish_run(); end
  initial if (selected("backpressure")) begin test_backpressure(); finish_run(); end
  initial if (selected("min_frames")) begin test_min_frames(); finish_run(); end
  initial if (selected("pause_rates")) begin test_pause_rates(); finish_run(); end
  initial if (selected("shared_headroom")) begin test_shared_headroom(); finish_run(); end
  initial if (selected("merge_order")) begin test_merge_order(); finish_run(); end
  initial if (selected("drop_counts")) begin test_drop_counts(); finish_run(); end
  initial if (selected("pfc_rebuild")) begin test_pfc_rebuild(); finish_run(); end
  initial if (selected("credit_pause")) begin test_credit_pause(); finish_run(); end
  initial if (selected("credit_reset")) begin test_credit_reset(); finish_run(); end
  initial if (selected("tx_gap")) begin test_tx_gap(); finish_run(); end
  initial if (selected("status_core_reset")) begin test_status_after_core_reset(); finish_run(); end
  initial if (selected("bad_between_good")) begin test_bad_between_good(); finish_run(); end
  initial if (selected("credit_core_reset")) begin test_credit_core_reset(); finish_run(); end
  initial if (selected("credit_rx_reset_lower")) begin test_credit_rx_reset_lower(); finish_run(); end
  initial if (selected("pause_quanta_lower")) begin test_pause_quanta_lower(); finish_run(); end
  initial if (selected("merge_response_pfc")) begin test_merge_response_pfc(); finish_run(); end
  initial if (selected("pause_behind_controls")) begin test_pause_behind_controls(); finish_run(); end

  // WATCHDOG
  initial begin
    real limit_ns;
    if (selected("credit_core_reset"))
      limit_ns = 110000.0;
    else if (selected("credit_rx_reset_lower"))
      limit_ns = 60000.0;
    else
      limit_ns = selected("tx_gap") ? 45000.0 : 30000.0;
    if (selected("pause_quanta_lower") || selected("merge_response_pfc"))
      limit_ns = 150000.0;
    if (selected("pause_behind_controls"))
      limit_ns = 200000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    $display("BENCH FAIL watchdog at %0.1f ns in %s", $realtime, test_name);
    $finish;
  end

  initial begin
    int seed;
    $assertoff;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    if (!(test_name inside {"workload", "mixed_sizes", "errors", "pfc", "credit", "config", "reset_core", "reset_fc_rx",
                            "reset_fc_tx", "backpressure", "min_frames", "pause_rates", "shared_headroom",
                            "merge_order", "drop_counts", "pfc_rebuild", "credit_pause", "credit_reset", "tx_gap",
                            "status_core_reset", "bad_between_good", "credit_core_reset",
                            "credit_rx_reset_lower", "pause_quanta_lower",
                            "merge_response_pfc", "pause_behind_controls"})) begin
      fail($sformatf("no run named %s", test_name));
      finish_run();
    end
  end

endmodule
