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
        adapter_pause_to[i] = core_cycle + 2 * longint'(item.pause_times[i]);
      end
  endfunction

  function automatic void fabric_accepted(fabric_item item);
    expected_frame entry;
    int key;
    trace($sformatf("ingress: %0d bytes taken, kind %0d port %0d id %0d", item.data.size(), item.kind, item.port,
                    item.id));
    fabric_frames_accepted++;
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
    if (offered && fabric_in_ready) begin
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
  logic [263:0] held_beat;
  bit     held = 0;

  class pfc_record;
    longint      cycle;
    logic [15:0] times [8];
  endclass

  pfc_record pfc_log [$];
  pfc_record pfc_effects [$];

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
      fail($sformatf("egress: frame %0d of paused priority %0d started", id, priority_value));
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
      if (times[i] != 16'h0 && times[i] != pause_quanta)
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
        pause_end[i] = core_cycle + 2 * longint'(record.times[i]);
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
    config_check(CFG_TARGET_TOP, TREG_SHARED_XOFF, 32'd80, "shared XOFF threshold");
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
    config_expect first_access;
    logic [31:0]  value;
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
    model_reset_registers();
    for (int p = 0; p < 4; p++)
      sender_on[p] = 0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    expect_reset_pfc = 1;
    first_access = config_post(CFG_OP_READ, CFG_TARGET_TOP, TREG_ID, ADAPTER_ID, CFG_STATUS_OK, 1);
    config_wait(first_access, value);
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

    // One-cycle resets a few cycles after a burst of one-beat frames, whose counts are still
    // on their way when the reset acts. The counters must restart from zero all the same.
    for (int delay = 0; delay < 6; delay++) begin
      for (int k = 0; k < 24; k++)
        fabric_send(fabric_raw(ethernet_frame(16'h0800, 14)));
      wait (fabric_queue.size() == 0 && fabric_current == null);
      core_wait(delay);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      @(negedge core_clk);
      core_rst_n = 1'b1;
      model_reset_registers();
      expect_reset_pfc = 1;
      counter_check(CFG_TARGET_TOP, TREG_FAB_LEN_ERR, 0, $sformatf("length errors after a short reset (%0d)", delay));
    end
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

  // WATCHDOG
  initial begin
    real limit_ns;
    limit_ns = 30000.0;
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
                            "reset_fc_tx", "backpressure", "min_frames"})) begin
      fail($sformatf("no run named %s", test_name));
      finish_run();
    end
  end

endmodule
