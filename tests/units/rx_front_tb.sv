// Unit testbench of rx_front: delineation, CRC, errors, drops, line rate and resets.
module rx_front_tb #(
  parameter int DEPTH = 8,
  parameter int TEST  = 0     // 0 mixed traffic and errors, 1 line rate, 2 resets
);

  import fcoe_pkg::*;

  localparam real FC_NS   = 2.353;
  localparam real CORE_NS = 0.889;

  logic         fc_rx_clk;
  logic         fc_rx_rst_n;
  logic         core_clk;
  logic         core_rst_n;
  logic [127:0] fc_rx_data;
  logic [3:0]   fc_rx_ctrl;
  logic         fc_rx_valid;
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_words;
  logic [7:0]   out_lanes;
  logic         out_start;
  logic         out_end;
  logic [7:0]   out_sof_code;
  logic [7:0]   out_eof_code;
  logic         out_bad;
  logic         out_crc_error;
  logic         out_length_error;
  logic         out_link_up;
  logic         core_hold;
  logic [2:0]   rx_rrdy_add;
  logic         rx_frame_seen;
  logic         rx_frame_dropped;
  logic         rx_link_up;

  rx_front #(.DEPTH(DEPTH)) dut (.*, .scan_en(1'b0));

  initial begin
    fc_rx_clk = 1'b0;
    forever #(FC_NS / 2.0) fc_rx_clk = ~fc_rx_clk;
  end

  initial begin
    core_clk = 1'b0;
    #0.3;
    forever #(CORE_NS / 2.0) core_clk = ~core_clk;
  end

  int errors;

  // REFERENCE CRC
  function automatic logic [31:0] fc_crc(input logic [31:0] words[$]);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (words[n]) begin
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < 8; i++) begin
          logic feedback;
          feedback = crc[0] ^ words[n][31 - 8*b - 7 + i];
          crc = {1'b0, crc[31:1]} ^ (feedback ? 32'hEDB88320 : 32'h0);
        end
      end
    end
    crc = ~crc;
    return {crc[7:0], crc[15:8], crc[23:16], crc[31:24]};
  endfunction

  // LANE STREAM AND EXPECTED FRAMES
  typedef struct {
    int          id;
    logic [31:0] content[$];
    int          min_words;    // a cut frame may deliver fewer words
    logic [7:0]  sof_code;
    logic [7:0]  eof_code;
    logic        bad;
    logic        crc_error;    // bad, with a good length
    logic        ignored;      // starts and ends in one word
    longint      sof_lane;
    longint      last_lane;
    int          hold_state;   // at the SOF: 0 low, 1 high, 2 changing
    longint      sof_cycle;
    logic        disturbed;    // a reset came near
  } frame_t;

  logic [31:0] lane_data[$];
  logic        lane_set[$];
  frame_t      frames[$];
  int          rrdy_sent;
  longint      lane_base;      // lanes already sent and removed from the queue

  function automatic void push_lane(input logic [31:0] data, input logic set);
    lane_data.push_back(data);
    lane_set.push_back(set);
  endfunction

  function automatic longint next_lane();
    return lane_base + longint'(lane_data.size());
  endfunction

  function automatic void push_gap(input int lanes, input int rrdy_percent);
    for (int i = 0; i < lanes; i++) begin
      if ($urandom_range(99) < rrdy_percent) begin
        push_lane(OS_R_RDY, 1'b1);
        rrdy_sent++;
      end else
        push_lane(OS_IDLE, 1'b1);
    end
  endfunction

  logic [31:0] sof_sets[5] = '{OS_SOF_F, OS_SOF_I2, OS_SOF_N2, OS_SOF_I3, OS_SOF_N3};
  logic [7:0]  sof_codes[5] = '{SOF_F_CODE, SOF_I2_CODE, SOF_N2_CODE, SOF_I3_CODE, SOF_N3_CODE};
  logic [31:0] eof_sets[8] = '{32'hBC95D5D5, 32'hBCB5D5D5, 32'hBC957575, 32'hBCB57575,
                               32'hBC8AD5D5, 32'hBCAAD5D5, 32'hBC95F5F5, 32'hBCB5F5F5};
  logic [7:0]  eof_codes[8] = '{EOF_N_CODE, EOF_N_CODE, EOF_T_CODE, EOF_T_CODE,
                                EOF_NI_CODE, EOF_NI_CODE, EOF_A_CODE, EOF_A_CODE};

  typedef enum int {GOOD, CRC_ERROR, SHORT, ZERO, LONG, SOF_INSIDE, UNKNOWN_SOF, UNKNOWN_EOF} kind_t;

  int frame_count;

  function automatic void push_frame(input kind_t kind, input int words);
    frame_t f;
    int     sof_type;
    int     eof_type;
    logic [31:0] body[$];

    f.id        = frame_count++;
    sof_type    = $urandom_range(4);
    eof_type    = $urandom_range(7);
    f.sof_code  = sof_codes[sof_type];
    f.eof_code  = eof_codes[eof_type];
    f.bad       = kind != GOOD;
    f.crc_error = 1'b0;
    f.ignored   = 1'b0;
    f.disturbed = 1'b0;
    f.hold_state = 0;

    // content: an identifier, random words, then the CRC
    body.push_back(32'(f.id));
    for (int i = 1; i < words - 1; i++)
      body.push_back($urandom);
    if (words >= 2)
      body.push_back(fc_crc(body));
    if (kind == CRC_ERROR)
      body[$urandom_range(1, words - 1)] ^= 32'(1) << $urandom_range(31);
    f.content = body;
    f.min_words = words;

    f.sof_lane = next_lane();
    if (kind == UNKNOWN_SOF) begin
      push_lane(32'hBCB55757, 1'b1);
      f.sof_code = SOF_N3_CODE;
    end else
      push_lane(sof_sets[sof_type], 1'b1);

    f.crc_error = f.bad && (kind == GOOD || kind == CRC_ERROR);

    foreach (body[i])
      push_lane(body[i], 1'b0);
    f.last_lane = next_lane() - 1;

    case (kind)
      SOF_INSIDE: begin
        f.eof_code = EOF_A_CODE;
      end
      UNKNOWN_EOF: begin
        f.eof_code = EOF_A_CODE;
        push_lane(OS_IDLE, 1'b1);
        for (int i = 0; i < 3; i++)
          push_lane($urandom, 1'b0);
        push_lane(eof_sets[eof_type], 1'b1);
      end
      LONG: begin
        int cut_word;
        cut_word = int'((f.sof_lane + 1 + FC_MAX_CONTENT_WORDS) / 4);
        f.eof_code = EOF_A_CODE;
        f.content = {};
        foreach (body[i])
          if ((f.sof_lane + 1 + i) / 4 <= cut_word)
            f.content.push_back(body[i]);
        push_lane(eof_sets[eof_type], 1'b1);
      end
      default:
        push_lane(eof_sets[eof_type], 1'b1);
    endcase

    if (kind == ZERO || kind == SHORT)
      f.ignored = (f.sof_lane / 4) == ((next_lane() - 1) / 4);

    if (!f.ignored)
      frames.push_back(f);
  endfunction

  // DRIVER
  int     valid_gap_percent;
  longint fc_cycle;
  logic   hold_level;
  longint hold_changed;
  int     rrdy_seen;
  int     frames_seen;
  int     frames_dropped;
  int     next_sof;           // index into frames of the next SOF to be sent

  logic released;     // the first resets have ended

  always @(posedge fc_rx_clk) begin
    fc_cycle <= fc_cycle + 1;
    if (released && $isunknown({rx_rrdy_add, rx_frame_seen, rx_frame_dropped, rx_link_up})) begin
      $display("FAIL: unknown receive-side output");
      errors++;
    end
    if (fc_rx_rst_n) begin
      rrdy_seen      <= rrdy_seen + int'(rx_rrdy_add);
      frames_seen    <= frames_seen + int'(rx_frame_seen);
      frames_dropped <= frames_dropped + int'(rx_frame_dropped);
    end
    if ($urandom_range(99) < valid_gap_percent) begin
      fc_rx_valid <= 1'b0;
      fc_rx_data  <= {4{OS_IDLE}};
      fc_rx_ctrl  <= '0;
    end else begin
      logic [127:0] data;
      logic [3:0]   ctrl;
      for (int i = 0; i < 4; i++) begin
        if (lane_data.size() == 0)
          push_gap(1, 0);
        data[127 - 32*i -: 32] = lane_data.pop_front();
        ctrl[3 - i]            = lane_set.pop_front();
      end
      // hold level seen by each frame starting in this word
      while (next_sof < frames.size() && frames[next_sof].sof_lane < lane_base + 4) begin
        frames[next_sof].sof_cycle = fc_cycle;
        if (fc_cycle - hold_changed < 12)
          frames[next_sof].hold_state = 2;
        else
          frames[next_sof].hold_state = hold_level ? 1 : 0;
        next_sof++;
      end
      lane_base   = lane_base + 4;
      fc_rx_valid <= 1'b1;
      fc_rx_data  <= data;
      fc_rx_ctrl  <= ctrl;
    end
  end

  function automatic logic same(input logic [31:0] a[$], input logic [31:0] b[$]);
    if (a.size() != b.size())
      return 1'b0;
    foreach (a[i])
      if (a[i] !== b[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // CONSUMER
  int          ready_percent;
  logic        in_frame;
  logic [31:0] got[$];
  logic [7:0]  got_sof;
  int          delivered;
  int          delivered_good;
  int          delivered_bad;
  int          matched;        // index into frames of the next frame to match
  int          skipped;
  longint      core_cycle;

  task automatic finish_frame(input logic bad, input logic crc_error, input logic [7:0] eof_code, input logic cut);
    int id;
    int at;
    delivered++;
    if (bad)
      delivered_bad++;
    else
      delivered_good++;

    // find the frame by its identifier, or take the next one for an empty frame
    at = -1;
    for (int n = matched; n < frames.size() && at < 0; n++) begin
      if (got.size() > 0 && frames[n].content.size() > 0 && frames[n].content[0] == got[0])
        at = n;
      else if (got.size() == 0 && (frames[n].content.size() == 0 || cut || frames[n].disturbed))
        at = n;
    end
    if (at < 0) begin
      $display("FAIL: delivered frame (%0d words, first %h) matches no frame after %0d", got.size(),
               got.size() > 0 ? got[0] : 32'h0, matched);
      errors++;
      return;
    end

    for (int n = matched; n < at; n++) begin
      skipped++;
      if ((TEST != 2 && frames[n].hold_state == 0) || (TEST == 2 && !frames[n].disturbed)) begin
        $display("FAIL: frame %0d was not delivered", frames[n].id);
        errors++;
      end
    end
    matched = at + 1;

    if (frames[at].disturbed || cut) begin
      if (!bad && (!same(got, frames[at].content) || got_sof != frames[at].sof_code || frames[at].bad)) begin
        $display("FAIL: frame %0d near a reset delivered good but differs", frames[at].id);
        errors++;
      end
      return;
    end

    if (TEST != 2 && frames[at].hold_state == 1) begin
      $display("FAIL: frame %0d delivered while hold was high", frames[at].id);
      errors++;
    end
    if (bad !== frames[at].bad || got_sof !== frames[at].sof_code || eof_code !== frames[at].eof_code) begin
      $display("FAIL: frame %0d bad %b sof %h eof %h, expected bad %b sof %h eof %h", frames[at].id,
               bad, got_sof, eof_code, frames[at].bad, frames[at].sof_code, frames[at].eof_code);
      errors++;
    end
    if (crc_error !== frames[at].crc_error) begin
      $display("FAIL: frame %0d CRC error %b, expected %b", frames[at].id, crc_error, frames[at].crc_error);
      errors++;
    end
    if (!same(got, frames[at].content)) begin
      $display("FAIL: frame %0d content differs: %0d words, expected %0d", frames[at].id, got.size(),
               frames[at].content.size());
      errors++;
    end
  endtask

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (released && ($isunknown({out_valid, out_link_up}) ||
                     (out_valid && $isunknown({out_lanes, out_start, out_end, out_bad, out_crc_error, out_length_error})))) begin
      $display("FAIL: unknown core-side output");
      errors++;
    end
    if (core_rst_n && in_frame && !out_link_up) begin
      finish_frame(1'b1, 1'b0, EOF_A_CODE, 1'b1);
      in_frame = 1'b0;
    end
    if (!core_rst_n)
      in_frame = 1'b0;
    if (out_valid && out_ready) begin
      logic [31:0] lane_words[8];
      if (!out_link_up || !core_rst_n) begin
        $display("FAIL: entry taken without link or in reset");
        errors++;
      end
      if (out_start) begin
        if (in_frame) begin
          $display("FAIL: start inside a frame");
          errors++;
        end
        in_frame = 1'b1;
        got      = {};
        got_sof  = out_sof_code;
      end else if (!in_frame) begin
        $display("FAIL: entry outside a frame");
        errors++;
      end
      // lanes form one run, from lane 0 of word a unless the entry starts the frame, and
      // to lane 3 of word b unless it ends the frame
      begin
        int first;
        int last;
        first = -1;
        last  = -1;
        for (int i = 0; i < 8; i++) begin
          lane_words[i] = out_words[255 - 32*i -: 32];
          if (out_lanes[7-i]) begin
            if (first < 0)
              first = i;
            last = i;
            got.push_back(lane_words[i]);
          end
        end
        if ((first >= 0 && out_lanes != 8'(((1 << (last - first + 1)) - 1) << (7 - last))) ||
            (!out_start && first != 0 && !(out_end && first < 0)) ||
            (!out_end && last != 7)) begin
          $display("FAIL: lanes %b with start %b end %b", out_lanes, out_start, out_end);
          errors++;
        end
      end
      if (out_end) begin
        // a bad frame is a CRC error or a length error, never both
        if ({out_crc_error, out_length_error} !== (out_bad ? {out_crc_error, !out_crc_error} : 2'b00)) begin
          $display("FAIL: bad %b with CRC error %b and length error %b", out_bad, out_crc_error, out_length_error);
          errors++;
        end
        if (in_frame)
          finish_frame(out_bad, out_crc_error, out_eof_code, 1'b0);
        in_frame = 1'b0;
      end
    end
    out_ready <= $urandom_range(99) < ready_percent;
  end

  // RESETS
  task automatic reset_fc(input int cycles);
    @(posedge fc_rx_clk);
    #0.05;
    fc_rx_rst_n = 1'b0;
    repeat (cycles) @(posedge fc_rx_clk);
    #0.05;
    fc_rx_rst_n = 1'b1;
  endtask

  task automatic reset_core(input int cycles);
    @(posedge core_clk);
    #0.05;
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #0.05;
    core_rst_n = 1'b1;
  endtask

  // Frames whose lanes are near the lanes in flight at a reset may be cut
  function automatic void mark_disturbed(input longint lane);
    foreach (frames[n])
      if (frames[n].last_lane + 200 >= lane && frames[n].sof_lane <= lane + 400)
        frames[n].disturbed = 1'b1;
  endfunction

  task automatic wait_link(input int limit_ns);
    realtime start;
    start = $realtime;
    while (!(rx_link_up && out_link_up)) begin
      #1;
      if ($realtime - start > limit_ns) begin
        $display("FAIL: link not up %0d ns after reset", limit_ns);
        errors++;
        return;
      end
    end
  endtask

  task automatic wait_drained();
    while (lane_data.size() > 0)
      @(posedge fc_rx_clk);
    push_gap(60, 0);
    repeat (60) @(posedge fc_rx_clk);
  endtask

  // SEQUENCES
  function automatic void random_traffic(input int count, input logic errors_too);
    for (int n = 0; n < count; n++) begin
      int    pick;
      kind_t kind;
      int    words;
      pick = $urandom_range(99);
      kind = GOOD;
      if (errors_too) begin
        if (pick < 8)       kind = CRC_ERROR;
        else if (pick < 12) kind = SHORT;
        else if (pick < 14) kind = ZERO;
        else if (pick < 16) kind = LONG;
        else if (pick < 20) kind = SOF_INSIDE;
        else if (pick < 23) kind = UNKNOWN_SOF;
        else if (pick < 26) kind = UNKNOWN_EOF;
      end
      case (kind)
        SHORT:   words = $urandom_range(1, 6);
        ZERO:    words = 0;
        LONG:    words = $urandom_range(536, 541);
        default: words = ($urandom_range(9) == 0) ? $urandom_range(7, 9) :
                         ($urandom_range(9) == 0) ? 535 : $urandom_range(7, 120);
      endcase
      push_frame(kind, words);
      if (kind != SOF_INSIDE) begin
        if (errors_too && $urandom_range(19) == 0)
          push_gap($urandom_range(0, 1), 0);
        else
          push_gap($urandom_range(2, 12), 30);
      end
      if (errors_too && kind != SOF_INSIDE && $urandom_range(29) == 0) begin
        push_lane(eof_sets[$urandom_range(7)], 1'b1);     // EOF without SOF
        push_gap(2, 0);
      end
    end
  endfunction

  // Every EOF lane followed by a SOF zero to two lanes later, so that most pairs share a
  // word, for short, long and mixed frames
  function automatic void adjacent_sweep(input logic errors_too);
    for (int size = 0; size < 3; size++) begin
      for (int eof_lane = 0; eof_lane < 4; eof_lane++) begin
        for (int gap = 0; gap < 3; gap++) begin
          int    words;
          kind_t kind;
          logic  long_frame;
          long_frame = size == 1 || (size == 2 && $urandom_range(1) == 1);
          words = long_frame ? $urandom_range(520, 531) : $urandom_range(7, 10);
          while ((next_lane() + 1 + longint'(words)) % 4 != longint'(eof_lane))
            words++;
          kind = (errors_too && $urandom_range(3) == 0) ? CRC_ERROR : GOOD;
          push_frame(kind, words);
          push_gap(gap, 50);
        end
      end
    end
  endfunction

  int frames_expected;

  initial begin
    errors            = 0;
    released          = 1'b0;
    frame_count       = 0;
    rrdy_sent         = 0;
    rrdy_seen         = 0;
    frames_seen       = 0;
    frames_dropped    = 0;
    lane_base         = 0;
    next_sof          = 0;
    fc_cycle          = 0;
    core_cycle        = 0;
    hold_level        = 1'b0;
    hold_changed      = -100;
    core_hold         = 1'b0;
    valid_gap_percent = 0;
    ready_percent     = 100;
    in_frame          = 1'b0;
    delivered         = 0;
    delivered_good    = 0;
    delivered_bad     = 0;
    matched           = 0;
    skipped           = 0;
    fc_rx_valid       = 1'b0;
    fc_rx_data        = '0;
    fc_rx_ctrl        = '0;
    out_ready         = 1'b0;
    fc_rx_rst_n       = 1'b0;
    core_rst_n        = 1'b0;
    push_gap(40, 0);
    #30;
    fc_rx_rst_n = 1'b1;
    core_rst_n  = 1'b1;
    released    = 1'b1;
    wait_link(200);

    case (TEST)
      0: begin
        // mixed sizes and every error, PCS gaps, backpressure, hold switched between frames
        valid_gap_percent = 10;
        ready_percent     = 60;
        adjacent_sweep(1'b1);
        random_traffic(300, 1'b1);
        fork
          begin
            while (lane_data.size() > 0) begin
              repeat ($urandom_range(200, 2000)) @(posedge fc_rx_clk);
              core_hold  = !core_hold;
              hold_level = core_hold;
              hold_changed = fc_cycle;
              foreach (frames[n])
                if (n < next_sof && frames[n].sof_cycle + 12 > fc_cycle)
                  frames[n].hold_state = 2;
            end
            core_hold  = 1'b0;
            hold_level = 1'b0;
            hold_changed = fc_cycle;
          end
          wait_drained();
        join
        wait_drained();
      end
      1: begin
        // full-size frames back to back with the fewest idles, no PCS gaps
        for (int n = 0; n < 24; n++) begin
          push_frame(GOOD, (n % 4 == 3) ? 7 : 535);
          push_gap(2, 50);
        end
        wait_drained();

        // then every EOF and SOF lane pair with at most two sets between
        for (int n = 0; n < 3; n++)
          adjacent_sweep(1'b0);
        wait_drained();
      end
      default: begin
        // a reset of either side at every phase of a frame
        valid_gap_percent = 5;
        ready_percent     = 80;
        for (int n = 0; n < 120; n++) begin
          int wait_lanes;
          random_traffic(3, 1'b0);
          wait_lanes = $urandom_range(0, 600);
          repeat (wait_lanes / 4) @(posedge fc_rx_clk);
          mark_disturbed(lane_base);
          if (n % 3 == 0)
            reset_fc($urandom_range(1, 6));
          else if (n % 3 == 1)
            reset_core($urandom_range(1, 12));
          else
            fork
              reset_fc($urandom_range(1, 6));
              reset_core($urandom_range(1, 12));
            join
          mark_disturbed(lane_base);
          wait_link(600);
          mark_disturbed(lane_base);
        end
        wait_drained();
      end
    endcase

    repeat (200) @(posedge core_clk);
    frames_expected = frames.size();
    if (in_frame) begin
      $display("FAIL: a frame is still open at the end");
      errors++;
    end
    if (TEST != 2) begin
      if (rrdy_seen != rrdy_sent) begin
        $display("FAIL: %0d R_RDYs counted, %0d sent", rrdy_seen, rrdy_sent);
        errors++;
      end
      if (frames_seen != frames_expected) begin
        $display("FAIL: %0d frames seen, %0d sent", frames_seen, frames_expected);
        errors++;
      end
      if (delivered + frames_dropped != frames_expected || skipped + (frames_expected - matched) != frames_dropped) begin
        $display("FAIL: %0d delivered and %0d dropped of %0d frames (%0d skipped)", delivered, frames_dropped,
                 frames_expected, skipped);
        errors++;
      end
    end
    if (TEST == 1 && (frames_dropped != 0 || delivered_good != frames_expected)) begin
      $display("FAIL: line rate lost frames");
      errors++;
    end
    $display("rx_front DEPTH %0d test %0d: %0d frames sent, %0d delivered (%0d good, %0d bad), %0d dropped, %0d R_RDYs, %0d errors",
             DEPTH, TEST, frames_expected, delivered, delivered_good, delivered_bad, frames_dropped, rrdy_seen, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #20000000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
