// One Fibre Channel port partition: receive, encapsulation, decapsulation and transmit.
module fc_port #(
  parameter int CDC_DEPTH = 4
) (
  // CLOCKS, RESETS AND SCAN
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fc_rx_clk,
  input  logic         fc_rx_rst_n,
  input  logic         fc_tx_clk,
  input  logic         fc_tx_rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // FC RECEIVE (fc_rx_clk)
  input  logic [127:0] fc_rx_data,
  input  logic [3:0]   fc_rx_ctrl,
  input  logic         fc_rx_valid,

  // FC TRANSMIT (fc_tx_clk)
  output logic [127:0] fc_tx_data,
  output logic [3:0]   fc_tx_ctrl,

  // ENCAPSULATED FRAMES TO THE TOP (core_clk)
  output logic [255:0] enc_data,
  output logic         enc_valid,
  input  logic         enc_ready,
  output logic         enc_sop,
  output logic         enc_eop,
  output logic [4:0]   enc_empty,
  output logic [2:0]   enc_priority,
  output logic         enc_bad,
  output logic         enc_flush,      // level: drop this port's stored frames uncredited
  input  logic         enc_flushed,    // level: this port holds no cell and no flush is running
  input  logic         enc_slot_sync,  // pulse at cycle 0 of this port's calendar in the top

  // FRAMES FROM THE TOP FOR DECAPSULATION (core_clk)
  input  logic [255:0] dec_data,
  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic         dec_sop,
  input  logic         dec_eop,
  input  logic [4:0]   dec_empty,

  // CREDIT AND ROUTING (core_clk)
  input  logic         credit_return,
  output logic [15:0]  port_id,        // domain and area for fabric ingress routing

  // CONFIGURATION (core_clk)
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ready,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_rvalid
);

  localparam int COUNT_BITS = 8;

  // Chains are stitched after placement
  assign scan_out = '0;

  // CLOCKS
  logic core_root;
  logic rx_root;
  logic tx_root;

  clock_mux u_core_clock_mux (.func_clk(core_clk),  .scan_clk(scan_clk), .scan_mode(scan_mode), .clk_out(core_root));
  clock_mux u_rx_clock_mux   (.func_clk(fc_rx_clk), .scan_clk(scan_clk), .scan_mode(scan_mode), .clk_out(rx_root));
  clock_mux u_tx_clock_mux   (.func_clk(fc_tx_clk), .scan_clk(scan_clk), .scan_mode(scan_mode), .clk_out(tx_root));

  // RESETS
  logic core_rst_sync_n;
  logic rx_rst_sync_n;
  logic tx_rst_sync_n;

  reset_sync u_core_reset_sync (.clk(core_root), .raw_rst_n(core_rst_n),  .rst_n(core_rst_sync_n));
  reset_sync u_rx_reset_sync   (.clk(rx_root),   .raw_rst_n(fc_rx_rst_n), .rst_n(rx_rst_sync_n));
  reset_sync u_tx_reset_sync   (.clk(tx_root),   .raw_rst_n(fc_tx_rst_n), .rst_n(tx_rst_sync_n));

  // BOUNDARY INPUTS (core_clk)
  logic         enc_ready_q;
  logic         enc_flushed_q;
  logic         enc_slot_sync_q;
  logic         credit_return_q;
  logic         cfg_valid_q;
  logic         cfg_write_q;
  logic [7:0]   cfg_addr_q;
  logic [31:0]  cfg_wdata_q;
  logic         dec_valid_q;
  logic [255:0] dec_data_q;
  logic         dec_sop_q;
  logic         dec_eop_q;
  logic [4:0]   dec_empty_q;

  always_ff @(posedge core_root) begin
    if (!core_rst_sync_n) begin
      enc_ready_q     <= 1'b0;
      enc_flushed_q   <= 1'b0;
      enc_slot_sync_q <= 1'b0;
      credit_return_q <= 1'b0;
      cfg_valid_q     <= 1'b0;
      cfg_write_q     <= 1'b0;
      cfg_addr_q      <= '0;
      cfg_wdata_q     <= '0;
      dec_valid_q     <= 1'b0;
      dec_sop_q       <= 1'b0;
      dec_eop_q       <= 1'b0;
      dec_empty_q     <= '0;
    end else begin
      enc_ready_q     <= enc_ready;
      enc_flushed_q   <= enc_flushed;
      enc_slot_sync_q <= enc_slot_sync;
      credit_return_q <= credit_return;
      cfg_valid_q     <= cfg_valid;
      cfg_write_q     <= cfg_write;
      cfg_addr_q      <= cfg_addr;
      cfg_wdata_q     <= cfg_wdata;
      dec_valid_q     <= dec_valid;
      dec_sop_q       <= dec_sop;
      dec_eop_q       <= dec_eop;
      dec_empty_q     <= dec_empty;
    end
  end

  // Not gated: an enable taken straight from a pin would race a testbench that
  // drives the pins on the clock edge.
  always_ff @(posedge core_root)
    dec_data_q <= dec_data;

  // PORT REGISTERS
  logic [23:0] fc_map;
  logic [47:0] fcf_mac;
  logic [11:0] vlan_id;
  logic [3:0]  tx_credit;
  logic [3:0]  status;
  logic        rx_frame_count;
  logic        rx_crc_count;
  logic        rx_length_count;
  logic [2:0]  rx_dropped_add;
  logic        tx_frame_count;
  logic        tx_fcs_count;

  port_regs u_regs (
    .clk             (core_root),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .request         (cfg_valid_q && cfg_ready),
    .write           (cfg_write_q),
    .addr            (cfg_addr_q),
    .wdata           (cfg_wdata_q),
    .ready           (cfg_ready),
    .rdata           (cfg_rdata),
    .rvalid          (cfg_rvalid),
    .fc_map          (fc_map),
    .fcf_mac         (fcf_mac),
    .vlan_id         (vlan_id),
    .port_id         (port_id),
    .tx_credit       (tx_credit),
    .status          (status),
    .rx_frame        (rx_frame_count),
    .rx_crc_error    (rx_crc_count),
    .rx_length_error (rx_length_count),
    .rx_dropped      (rx_dropped_add),
    .tx_frame        (tx_frame_count),
    .tx_fcs_error    (tx_fcs_count)
  );

  // RECEIVE FRONT END
  logic         rx_valid;
  logic         rx_ready;
  logic [255:0] rx_words;
  logic [7:0]   rx_lanes;
  logic         rx_start;
  logic         rx_end;
  logic [7:0]   rx_sof_code;
  logic [7:0]   rx_eof_code;
  logic         rx_bad;
  logic         rx_crc_error;
  logic         rx_length_error;
  logic         rx_core_link_up;
  logic         core_hold;
  logic [2:0]   rx_rrdy_add;
  logic         rx_frame_seen;
  logic         rx_frame_dropped;
  logic         rx_link_up;

  rx_front #(
    .DEPTH (CDC_DEPTH)
  ) u_rx_front (
    .fc_rx_clk        (rx_root),
    .fc_rx_rst_n      (rx_rst_sync_n),
    .core_clk         (core_root),
    .core_rst_n       (core_rst_sync_n),
    .scan_en          (scan_en),
    .fc_rx_data       (fc_rx_data),
    .fc_rx_ctrl       (fc_rx_ctrl),
    .fc_rx_valid      (fc_rx_valid),
    .out_valid        (rx_valid),
    .out_ready        (rx_fifo_ready),
    .out_words        (rx_words),
    .out_lanes        (rx_lanes),
    .out_start        (rx_start),
    .out_end          (rx_end),
    .out_sof_code     (rx_sof_code),
    .out_eof_code     (rx_eof_code),
    .out_bad          (rx_bad),
    .out_crc_error    (rx_crc_error),
    .out_length_error (rx_length_error),
    .out_link_up      (rx_core_link_up),
    .core_hold        (core_hold),
    .rx_rrdy_add      (rx_rrdy_add),
    .rx_frame_seen    (rx_frame_seen),
    .rx_frame_dropped (rx_frame_dropped),
    .rx_link_up       (rx_link_up)
  );

  // RECEIVE DRAIN
  // The top holds enc_ready low while the port flushes, so nothing can leave the
  // encapsulation pipeline then. The pipeline is cleared instead and receive entries
  // are discarded, so that no frame from before a link reset reaches the top after it.
  logic drain;
  logic pipe_rst_n;
  logic encap_valid;
  logic rx_fifo_ready;

  assign pipe_rst_n    = core_rst_sync_n && !drain;
  assign encap_valid   = rx_valid && !drain;
  assign rx_fifo_ready = rx_ready || drain;

  // ENCAPSULATION
  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic         beat_sop;
  logic         beat_eop;
  logic [4:0]   beat_empty;
  logic [2:0]   beat_priority;
  logic         beat_bad;
  logic         encap_busy;
  logic         fcs_gen_busy;

  encap u_encap (
    .clk          (core_root),
    .rst_n        (pipe_rst_n),
    .scan_en      (scan_en),
    .in_valid     (encap_valid),
    .in_ready     (rx_ready),
    .in_words     (rx_words),
    .in_lanes     (rx_lanes),
    .in_start     (rx_start),
    .in_end       (rx_end),
    .in_sof_code  (rx_sof_code),
    .in_eof_code  (rx_eof_code),
    .in_bad       (rx_bad),
    .in_link_up   (rx_core_link_up),
    .fcf_mac      (fcf_mac),
    .fc_map       (fc_map),
    .vlan_id      (vlan_id),
    .out_valid    (beat_valid),
    .out_ready    (beat_ready),
    .out_data     (beat_data),
    .out_sop      (beat_sop),
    .out_eop      (beat_eop),
    .out_empty    (beat_empty),
    .out_priority (beat_priority),
    .out_bad      (beat_bad),
    .frame_done   (),
    .busy         (encap_busy)
  );

  // The output register of the FCS generator is the boundary flop of enc_*
  fcs_gen u_fcs_gen (
    .clk          (core_root),
    .rst_n        (pipe_rst_n),
    .scan_en      (scan_en),
    .in_valid     (beat_valid),
    .in_ready     (beat_ready),
    .in_data      (beat_data),
    .in_sop       (beat_sop),
    .in_eop       (beat_eop),
    .in_empty     (beat_empty),
    .in_priority  (beat_priority),
    .in_bad       (beat_bad),
    .advance      (enc_ready_q),
    .slot_sync    (enc_slot_sync_q),
    .out_valid    (enc_valid),
    .out_data     (enc_data),
    .out_sop      (enc_sop),
    .out_eop      (enc_eop),
    .out_empty    (enc_empty),
    .out_priority (enc_priority),
    .out_bad      (enc_bad),
    .busy         (fcs_gen_busy)
  );

  // RECEIVE COUNTS
  // Each frame counts once, when its last entry leaves the receive FIFO. A frame cut
  // by a receive reset counts here as a length error, because the flush that follows
  // clears encap before its closing beat leaves. Frames discarded by the drain are
  // not counted.
  logic rx_open;
  logic rx_leave;
  logic rx_take;
  logic rx_cut;

  assign rx_leave = rx_valid && rx_fifo_ready;
  assign rx_take  = rx_leave && !drain;
  assign rx_cut   = rx_open && rx_ready && !rx_valid && !rx_core_link_up && !drain;

  always_ff @(posedge core_root) begin
    if (!core_rst_sync_n) begin
      rx_open         <= 1'b0;
      rx_frame_count  <= 1'b0;
      rx_crc_count    <= 1'b0;
      rx_length_count <= 1'b0;
    end else begin
      if (rx_leave && rx_end)
        rx_open <= 1'b0;
      else if (rx_leave && rx_start)
        rx_open <= 1'b1;
      else if (!rx_core_link_up && (rx_cut || drain))
        rx_open <= 1'b0;
      rx_frame_count  <= (rx_take && rx_end) || rx_cut;
      rx_crc_count    <= rx_take && rx_end && rx_crc_error;
      rx_length_count <= (rx_take && rx_end && rx_length_error) || rx_cut;
    end
  end

  // DECAPSULATION
  logic         checked_valid;
  logic         checked_ready;
  logic [255:0] checked_data;
  logic         checked_sop;
  logic         checked_eop;
  logic [4:0]   checked_empty;
  logic         checked_good;

  // A frame in progress on dec is taken to its end. A new one is admitted only while
  // the link runs and a grant of transmit credit is left for it, so frames beyond
  // credit wait in the top's buffer. Ready for the next frame falls in the cycle its
  // last beat arrives here, two cycles after the pins; a frame that starts in those
  // cycles without a grant takes the grant count below zero, so no grant is lost.
  logic dec_open;
  logic dec_open_next;
  logic dec_start;
  logic dec_admit;

  assign dec_start = dec_valid_q && dec_sop_q;

  always_comb begin
    dec_open_next = dec_open;
    if (dec_valid_q && dec_eop_q)
      dec_open_next = 1'b0;
    else if (dec_start)
      dec_open_next = 1'b1;
  end

  always_ff @(posedge core_root) begin
    if (!core_rst_sync_n)
      dec_open <= 1'b0;
    else
      dec_open <= dec_open_next;
  end

  // The buffer's registered ready is the boundary flop of dec_ready
  fcs_check u_fcs_check (
    .clk       (core_root),
    .rst_n     (core_rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (dec_valid_q),
    .in_data   (dec_data_q),
    .in_sop    (dec_sop_q),
    .in_eop    (dec_eop_q),
    .in_empty  (dec_empty_q),
    .in_ready  (dec_ready),
    .admit     (dec_admit),
    .out_valid (checked_valid),
    .out_ready (checked_ready),
    .out_data  (checked_data),
    .out_sop   (checked_sop),
    .out_eop   (checked_eop),
    .out_empty (checked_empty),
    .out_good  (checked_good)
  );

  logic         pair_valid;
  logic         pair_ready;
  logic [255:0] pair_words;
  logic [7:0]   pair_ctrl;
  logic         pair_second;
  logic         pair_start;
  logic         pair_end;
  logic         tx_core_link_up;

  decap u_decap (
    .clk        (core_root),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .in_valid   (checked_valid),
    .in_ready   (checked_ready),
    .in_data    (checked_data),
    .in_sop     (checked_sop),
    .in_eop     (checked_eop),
    .in_empty   (checked_empty),
    .in_good    (checked_good),
    .out_valid  (pair_valid),
    .out_ready  (pair_ready),
    .out_words  (pair_words),
    .out_ctrl   (pair_ctrl),
    .out_second (pair_second),
    .out_start  (pair_start),
    .out_end    (pair_end),
    .link_up    (tx_core_link_up),
    .frame_sent (tx_frame_count),
    .fcs_error  (tx_fcs_count)
  );

  // TRANSMIT FIFO
  logic         send_valid;
  logic         send_ready;
  logic [255:0] send_words;
  logic [7:0]   send_ctrl;
  logic         send_second;
  logic         send_start;
  logic         send_end;
  logic         send_link_up;
  logic [7:0]   permit_count;
  logic         permit_up;

  tx_fifo #(
    .DEPTH (CDC_DEPTH)
  ) u_tx_fifo (
    .core_clk    (core_root),
    .core_rst_n  (core_rst_sync_n),
    .fc_tx_clk   (tx_root),
    .fc_tx_rst_n (tx_rst_sync_n),
    .scan_en     (scan_en),
    .in_valid    (pair_valid),
    .in_ready    (pair_ready),
    .in_words    (pair_words),
    .in_ctrl     (pair_ctrl),
    .in_second   (pair_second),
    .in_start    (pair_start),
    .in_end      (pair_end),
    .in_link_up  (tx_core_link_up),
    .out_valid   (send_valid),
    .out_ready   (send_ready),
    .out_words   (send_words),
    .out_ctrl    (send_ctrl),
    .out_second  (send_second),
    .out_start   (send_start),
    .out_end     (send_end),
    .out_link_up (send_link_up),
    .out_permit_count (permit_count),
    .out_permit_up    (permit_up)
  );

  // LINK STATE
  // After a core reset the receive side keeps dropping frames until the transmit
  // side has repaid the credit of every frame lost with the buffer. A link reset
  // raises enc_flush until both FC domains are up again and the top acknowledges
  // with enc_flushed that the port holds nothing; enc_flush then falls, and the
  // link starts when enc_flushed falls in turn. A transmit reset also restarts the
  // ledger in repayment, which answers frames as they arrive, so the flush waits for
  // repay_done too.
  typedef enum logic [2:0] {
    WAIT_LINK,
    WAIT_SETTLE,
    WAIT_REPAY,
    RUN,
    FLUSH,
    RELEASE
  } link_state_t;

  link_state_t state;
  logic [4:0]  state_time;
  logic        repay_done_sync;
  logic        return_link_up;
  logic        links_up;
  logic        flush_level;

  assign links_up = rx_core_link_up && tx_core_link_up;

  always_ff @(posedge core_root) begin
    if (!core_rst_sync_n) begin
      state      <= WAIT_LINK;
      state_time <= '0;
      enc_flush  <= 1'b0;
    end else begin
      if (state_time != 5'd31)
        state_time <= state_time + 5'd1;

      case (state)
        WAIT_LINK:
          if (return_link_up) begin
            state      <= WAIT_SETTLE;
            state_time <= '0;
          end
        WAIT_SETTLE:
          if (state_time == 5'd15) begin
            state      <= WAIT_REPAY;
            state_time <= '0;
          end
        WAIT_REPAY:
          if (repay_done_sync) begin
            state      <= links_up ? RUN : FLUSH;
            state_time <= '0;
            enc_flush  <= !links_up;
          end
        RUN:
          if (!links_up) begin
            state      <= FLUSH;
            state_time <= '0;
            enc_flush  <= 1'b1;
          end
        FLUSH:
          if (links_up && enc_flushed_q && !rx_open && state_time == 5'd31 && repay_done_sync) begin
            state      <= RELEASE;
            state_time <= '0;
            enc_flush  <= 1'b0;
          end
        default:
          if (!links_up) begin
            state      <= FLUSH;
            state_time <= '0;
            enc_flush  <= 1'b1;
          end else if (!enc_flushed_q) begin
            state      <= RUN;
            state_time <= '0;
          end
      endcase
    end
  end

  // The drain lasts at least 31 cycles, longer than a frame the receive side took just
  // before it saw the hold needs to show its first entry here (about 20 cycles), and
  // then until that frame's last entry has left.
  always_ff @(posedge core_root) begin
    if (!core_rst_sync_n)
      drain <= 1'b0;
    else
      drain <= (state == FLUSH);
  end

  // Hold and flush leave from registers, since each one feeds a synchronizer
  always_ff @(posedge core_root) begin
    if (!core_rst_sync_n) begin
      core_hold   <= 1'b1;
      flush_level <= 1'b0;
    end else begin
      core_hold   <= (state != RUN);
      flush_level <= (state == FLUSH) || (state == RELEASE);
    end
  end

  // STATUS shows the link up only once the receive side has seen the hold fall, which
  // takes the register, its synchronizer and a cycle of phase, under 12 core cycles.
  logic link_shown;

  assign link_shown = (state == RUN) && state_time[4];
  assign status     = {enc_flush, tx_core_link_up && link_shown, rx_core_link_up && link_shown, 1'b1};

  // CREDIT COUNTS
  logic [COUNT_BITS-1:0] passed_count;
  logic                  passed_up;
  logic [COUNT_BITS-1:0] dropped_count;
  logic                  dropped_up;
  logic [COUNT_BITS-1:0] returned_count;
  logic                  returned_up;
  logic [COUNT_BITS-1:0] rrdy_count;
  logic                  rrdy_up;
  logic [COUNT_BITS-1:0] core_dropped_count;
  logic                  core_dropped_up;

  cdc_count #(.WIDTH(COUNT_BITS)) u_passed_count (
    .src_clk     (rx_root),
    .src_rst_n   (rx_rst_sync_n),
    .src_add     (3'(rx_frame_seen && !rx_frame_dropped)),
    .src_link_up (),
    .dst_clk     (tx_root),
    .dst_rst_n   (tx_rst_sync_n),
    .dst_count   (passed_count),
    .dst_link_up (passed_up)
  );

  cdc_count #(.WIDTH(COUNT_BITS)) u_dropped_count (
    .src_clk     (rx_root),
    .src_rst_n   (rx_rst_sync_n),
    .src_add     (3'(rx_frame_dropped)),
    .src_link_up (),
    .dst_clk     (tx_root),
    .dst_rst_n   (tx_rst_sync_n),
    .dst_count   (dropped_count),
    .dst_link_up (dropped_up)
  );

  cdc_count #(.WIDTH(COUNT_BITS)) u_rrdy_count (
    .src_clk     (rx_root),
    .src_rst_n   (rx_rst_sync_n),
    .src_add     (rx_rrdy_add),
    .src_link_up (),
    .dst_clk     (tx_root),
    .dst_rst_n   (tx_rst_sync_n),
    .dst_count   (rrdy_count),
    .dst_link_up (rrdy_up)
  );

  // Returns while the port is flushed belong to the old link and are not passed on
  cdc_count #(.WIDTH(COUNT_BITS)) u_returned_count (
    .src_clk     (core_root),
    .src_rst_n   (core_rst_sync_n),
    .src_add     (3'(credit_return_q && state == RUN)),
    .src_link_up (return_link_up),
    .dst_clk     (tx_root),
    .dst_rst_n   (tx_rst_sync_n),
    .dst_count   (returned_count),
    .dst_link_up (returned_up)
  );

  cdc_count #(.WIDTH(COUNT_BITS)) u_core_dropped_count (
    .src_clk     (rx_root),
    .src_rst_n   (rx_rst_sync_n),
    .src_add     (3'(rx_frame_dropped)),
    .src_link_up (),
    .dst_clk     (core_root),
    .dst_rst_n   (core_rst_sync_n),
    .dst_count   (core_dropped_count),
    .dst_link_up (core_dropped_up)
  );

  // The count comes straight from the synchronizer, so it is registered here, to keep
  // the Gray decode and the counter's add in separate cycles.
  logic [COUNT_BITS-1:0] core_dropped_seen;
  logic                  core_dropped_seen_up;
  logic [COUNT_BITS-1:0] core_dropped_last;
  logic [COUNT_BITS-1:0] core_dropped_delta;

  always_ff @(posedge core_root) begin
    if (!core_rst_sync_n) begin
      core_dropped_seen    <= '0;
      core_dropped_seen_up <= 1'b0;
    end else begin
      core_dropped_seen    <= core_dropped_count;
      core_dropped_seen_up <= core_dropped_up;
    end
  end

  assign core_dropped_delta = core_dropped_seen_up ? core_dropped_seen - core_dropped_last : '0;
  assign rx_dropped_add     = (core_dropped_delta > COUNT_BITS'(7)) ? 3'd7 : 3'(core_dropped_delta);

  always_ff @(posedge core_root) begin
    if (!core_rst_sync_n)
      core_dropped_last <= '0;
    else if (!core_dropped_seen_up)
      core_dropped_last <= '0;
    else
      core_dropped_last <= core_dropped_last + COUNT_BITS'(rx_dropped_add);
  end

  // SYNCHRONIZED LEVELS
  logic       repay_done;
  logic       flush_tx;
  logic [3:0] credit_taken;
  logic [3:0] credit_taken_tx;

  sync_cell u_repay_sync (.clk(core_root), .rst_n(core_rst_sync_n), .d(repay_done), .q(repay_done_sync));
  sync_cell u_flush_sync (.clk(tx_root),   .rst_n(tx_rst_sync_n),   .d(flush_level), .q(flush_tx));

  // TX_CREDIT TAKEN FOR THE TRANSMIT SIDE
  // Copied in every cycle until STATUS shows the link up, whichever way the link starts, and
  // held from then on. credit_hold falls a cycle after the last copy, and the transmit side
  // loads the copy only once it has seen the hold low for three of its cycles, when every bit
  // has settled.
  logic credit_hold;
  logic credit_hold_tx;

  always_ff @(posedge core_root) begin
    if (!core_rst_sync_n) begin
      credit_taken <= fcoe_pkg::TX_CREDIT_DEFAULT;
      credit_hold  <= 1'b1;
    end else begin
      if (!link_shown)
        credit_taken <= tx_credit;
      credit_hold <= !link_shown;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_credit_sync
    sync_cell u_credit_sync (.clk(tx_root), .rst_n(tx_rst_sync_n), .d(credit_taken[b]), .q(credit_taken_tx[b]));
  end

  sync_cell u_credit_hold_sync (.clk(tx_root), .rst_n(tx_rst_sync_n), .d(credit_hold), .q(credit_hold_tx));

  // TRANSMIT CREDIT GRANTS
  // The transmit side hands over one grant for each frame it has credit for beyond
  // those the core side holds or may take. The count is registered here, to keep
  // the Gray decode and the grant count's add in separate cycles. A link reset ends
  // the credit that the grants stood for: while the port flushes, the core side gives
  // back every grant it has not used, one a cycle, and the transmit side takes them
  // off the grants it counts as handed. Grants handed before the transmit side saw the
  // flush arrive within 20 cycles, and the flush lasts at least 32.
  logic       credit_grant;
  logic       grant_up;
  logic [3:0] grant_count;
  logic       grant_count_up;
  logic [3:0] grant_seen;
  logic       grant_seen_up;
  logic [3:0] grant_last;
  logic [3:0] grant_new;
  logic signed [4:0] grants;            // below zero for a frame taken without a grant
  logic       grant_revoke;
  logic [3:0] revoked_count;
  logic       revoked_up;

  cdc_count #(.WIDTH(4)) u_grant_count (
    .src_clk     (tx_root),
    .src_rst_n   (tx_rst_sync_n),
    .src_add     (3'(credit_grant)),
    .src_link_up (grant_up),
    .dst_clk     (core_root),
    .dst_rst_n   (core_rst_sync_n),
    .dst_count   (grant_count),
    .dst_link_up (grant_count_up)
  );

  cdc_count #(.WIDTH(4)) u_revoked_count (
    .src_clk     (core_root),
    .src_rst_n   (core_rst_sync_n),
    .src_add     (3'(grant_revoke)),
    .src_link_up (),
    .dst_clk     (tx_root),
    .dst_rst_n   (tx_rst_sync_n),
    .dst_count   (revoked_count),
    .dst_link_up (revoked_up)
  );

  assign grant_new    = grant_seen - grant_last;
  assign grant_revoke = (state == FLUSH || state == RELEASE) && grants > 5'sd0;

  always_ff @(posedge core_root) begin
    if (!core_rst_sync_n) begin
      grant_seen    <= '0;
      grant_seen_up <= 1'b0;
      grant_last    <= '0;
      grants        <= '0;
    end else begin
      grant_seen    <= grant_count;
      grant_seen_up <= grant_count_up;
      grant_last    <= grant_seen_up ? grant_seen : '0;
      if (!grant_seen_up)
        grants <= '0;
      else
        grants <= grants + 5'(grant_new) - 5'(dec_start) - 5'(grant_revoke);
    end
  end

  assign dec_admit = dec_open_next || (state == RUN && (grants > 5'sd1 || (grants == 5'sd1 && !dec_start)));

  // TRANSMIT
  logic [2:0] rrdy_due;
  logic [2:0] rrdy_sent;
  logic credit_ok;
  logic frame_started;

  credit_ctrl #(
    .COUNT_BITS (COUNT_BITS)
  ) u_credit (
    .clk            (tx_root),
    .rst_n          (tx_rst_sync_n),
    .passed_count   (passed_count),
    .passed_up      (passed_up),
    .dropped_count  (dropped_count),
    .dropped_up     (dropped_up),
    .returned_count (returned_count),
    .core_up        (returned_up),
    .rrdy_count     (rrdy_count),
    .rrdy_up        (rrdy_up),
    .credit_limit   (credit_taken_tx),
    .credit_hold    (credit_hold_tx),
    .flush          (flush_tx),
    .credit_grant   (credit_grant),
    .grant_up       (grant_up),
    .revoked_count  (revoked_count),
    .revoked_up     (revoked_up),
    .rrdy_due       (rrdy_due),
    .rrdy_sent      (rrdy_sent),
    .credit_ok      (credit_ok),
    .frame_started  (frame_started),
    .repay_done     (repay_done)
  );

  tx_framer u_framer (
    .clk           (tx_root),
    .rst_n         (tx_rst_sync_n),
    .in_valid      (send_valid),
    .in_ready      (send_ready),
    .in_words      (send_words),
    .in_ctrl       (send_ctrl),
    .in_second     (send_second),
    .in_start      (send_start),
    .in_end        (send_end),
    .in_link_up    (send_link_up),
    .permit_count  (permit_count),
    .permit_up     (permit_up),
    .rrdy_due      (rrdy_due),
    .rrdy_sent     (rrdy_sent),
    .credit_ok     (credit_ok),
    .frame_started (frame_started),
    .fc_tx_data    (fc_tx_data),
    .fc_tx_ctrl    (fc_tx_ctrl)
  );

endmodule
