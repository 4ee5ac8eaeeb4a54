// Unit testbench of cdc_fifo: line rate, order and resets of each side during traffic.
module cdc_fifo_tb #(
  parameter int DEPTH = 4,
  parameter int WR_PS = 2353,
  parameter int RD_PS = 889
);

  localparam int WIDTH = 40;

  logic             wr_clk;
  logic             wr_rst_n;
  logic             wr_valid;
  logic [WIDTH-1:0] wr_data;
  logic             wr_ready;
  logic             wr_link_up;
  logic             rd_clk;
  logic             rd_rst_n;
  logic             rd_valid;
  logic [WIDTH-1:0] rd_data;
  logic             rd_ready;
  logic             rd_link_up;

  cdc_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) dut (
    .wr_clk, .wr_rst_n, .wr_scan_en(1'b0), .wr_valid, .wr_data, .wr_ready, .wr_link_up,
    .rd_clk, .rd_rst_n, .rd_scan_en(1'b0), .rd_valid, .rd_data, .rd_ready, .rd_link_up
  );

  // CLOCKS WITH JITTER
  int jitter_percent;

  initial begin
    wr_clk = 1'b0;
    forever #(real'(WR_PS) / 2000.0 * (1.0 + real'($urandom_range(jitter_percent)) / 100.0)) wr_clk = ~wr_clk;
  end

  initial begin
    rd_clk = 1'b0;
    #0.37;
    forever #(real'(RD_PS) / 2000.0 * (1.0 + real'($urandom_range(jitter_percent)) / 100.0)) rd_clk = ~rd_clk;
  end

  logic released;   // power-on reset has ended

  // WRITER MODEL
  // Data carry the link period (epoch) and a sequence number within it.
  int        errors;
  int        wr_epoch;
  int        wr_seq;
  logic      wr_link_before;
  int        wr_every;          // offer a word every N writer cycles
  int        wr_random;         // percent of cycles with no offer
  int        wr_phase;
  int        wr_stalls;
  int        wr_writes;
  logic      count_stalls;

  assign wr_data = {8'(wr_epoch), 32'(wr_seq)};

  always @(posedge wr_clk) begin
    if (!wr_rst_n && wr_ready) begin
      $display("FAIL: wr_ready high in writer reset");
      errors++;
    end
    if (released && $isunknown({wr_ready, wr_link_up})) begin
      $display("FAIL: unknown writer control output");
      errors++;
    end
    if (wr_valid && wr_ready) begin
      wr_seq    <= wr_seq + 1;
      wr_writes <= wr_writes + 1;
    end
    if (wr_valid && !wr_ready && wr_link_up && count_stalls)
      wr_stalls <= wr_stalls + 1;
    if (!wr_link_up) begin
      wr_seq <= 0;
      if (wr_link_before)
        wr_epoch <= wr_epoch + 1;
    end
    wr_link_before <= wr_link_up;

    // next offer: a word that was not taken stays offered
    if (!(wr_valid && !wr_ready)) begin
      wr_phase <= (wr_phase + 1) % wr_every;
      wr_valid <= wr_rst_n && ((wr_phase + 1) % wr_every == 0) && $urandom_range(99) >= wr_random;
    end
  end

  // READER MODEL
  int   rd_epoch;
  int   rd_seq;
  logic rd_fresh;
  int   rd_every;
  int   rd_random;
  int   rd_phase;
  int   rd_starved;
  int   rd_reads;
  logic count_starved;

  always @(posedge rd_clk) begin
    if (!rd_rst_n && rd_valid) begin
      $display("FAIL: rd_valid high in reader reset");
      errors++;
    end
    if (released && $isunknown({rd_valid, rd_link_up})) begin
      $display("FAIL: unknown reader control output");
      errors++;
    end
    if (rd_valid && !rd_link_up) begin
      $display("FAIL: rd_valid without link");
      errors++;
    end
    if (!rd_link_up)
      rd_fresh <= 1'b1;
    if (rd_valid && rd_ready) begin
      int epoch;
      int seq;
      epoch = int'(rd_data[39:32]);
      seq   = int'(rd_data[31:0]);
      if (rd_fresh) begin
        if (seq != 0 || epoch == rd_epoch) begin
          $display("FAIL: first word after link-up is epoch %0d seq %0d (last epoch %0d)", epoch, seq, rd_epoch);
          errors++;
        end
      end else if (epoch != rd_epoch || seq != rd_seq + 1) begin
        $display("FAIL: word epoch %0d seq %0d after epoch %0d seq %0d", epoch, seq, rd_epoch, rd_seq);
        errors++;
      end
      rd_epoch <= epoch;
      rd_seq   <= seq;
      rd_fresh <= 1'b0;
      rd_reads <= rd_reads + 1;
    end
    if (rd_ready && !rd_valid && rd_link_up && count_starved)
      rd_starved <= rd_starved + 1;
    if (!(rd_ready && !rd_valid) || !count_starved) begin
      rd_phase <= (rd_phase + 1) % rd_every;
      rd_ready <= ((rd_phase + 1) % rd_every == 0) && $urandom_range(99) >= rd_random;
    end
  end

  // LINK-DOWN LATENCY
  // Each side must see the link fall within one cycle of the side in reset plus its own
  // synchronizer and one more cycle.
  realtime wr_reset_at;
  realtime rd_reset_at;
  realtime worst_rd_fall;
  realtime worst_wr_fall;
  logic    rd_fall_due;
  logic    wr_fall_due;
  int      extra_falls;

  always @(negedge wr_rst_n) begin
    wr_reset_at = $realtime;
    rd_fall_due = rd_link_up;
  end

  always @(negedge rd_rst_n) begin
    rd_reset_at = $realtime;
    wr_fall_due = wr_link_up;
  end

  always @(negedge rd_link_up) begin
    if (rd_fall_due) begin
      if ($realtime - wr_reset_at > worst_rd_fall)
        worst_rd_fall = $realtime - wr_reset_at;
      rd_fall_due = 1'b0;
    end else if (rd_rst_n && $realtime - rd_reset_at > 200.0 && $realtime - wr_reset_at > 200.0)
      extra_falls++;
  end

  always @(negedge wr_link_up) begin
    if (wr_fall_due) begin
      if ($realtime - rd_reset_at > worst_wr_fall)
        worst_wr_fall = $realtime - rd_reset_at;
      wr_fall_due = 1'b0;
    end else if (wr_rst_n && $realtime - rd_reset_at > 200.0 && $realtime - wr_reset_at > 200.0)
      extra_falls++;
  end

  // SEQUENCES
  task automatic wait_link(input int limit_ns);
    realtime start;
    start = $realtime;
    while (!(wr_link_up && rd_link_up)) begin
      #1;
      if ($realtime - start > limit_ns) begin
        $display("FAIL: link not up %0d ns after the resets", limit_ns);
        errors++;
        return;
      end
    end
  endtask

  task automatic reset_writer(input int cycles);
    @(posedge wr_clk);
    #0.05;
    wr_rst_n = 1'b0;
    repeat (cycles) @(posedge wr_clk);
    #0.05;
    wr_rst_n = 1'b1;
  endtask

  task automatic reset_reader(input int cycles);
    @(posedge rd_clk);
    #0.05;
    rd_rst_n = 1'b0;
    repeat (cycles) @(posedge rd_clk);
    #0.05;
    rd_rst_n = 1'b1;
  endtask

  int line_writes;
  int slow_ps;

  initial begin
    errors         = 0;
    released       = 1'b0;
    jitter_percent = 0;
    wr_epoch       = 0;
    wr_seq         = 0;
    wr_link_before = 1'b0;
    wr_every       = 1;
    wr_random      = 0;
    wr_phase       = 0;
    wr_stalls      = 0;
    wr_writes      = 0;
    wr_valid       = 1'b0;
    count_stalls   = 1'b0;
    rd_epoch       = -1;
    rd_seq         = 0;
    rd_fresh       = 1'b1;
    rd_every       = 1;
    rd_random      = 0;
    rd_phase       = 0;
    rd_starved     = 0;
    rd_reads       = 0;
    rd_ready       = 1'b0;
    count_starved  = 1'b0;
    worst_rd_fall  = 0.0;
    worst_wr_fall  = 0.0;
    rd_fall_due    = 1'b0;
    wr_fall_due    = 1'b0;
    extra_falls    = 0;
    wr_reset_at    = -1000.0;
    rd_reset_at    = -1000.0;
    wr_rst_n       = 1'b0;
    rd_rst_n       = 1'b0;
    slow_ps        = (WR_PS > RD_PS) ? WR_PS : RD_PS;

    // power-on reset of both sides
    #(real'(slow_ps) * 8.0 / 1000.0);
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    released = 1'b1;
    wait_link(200);

    // LINE RATE: the slower side moves one entry every two of its cycles
    if (WR_PS > RD_PS) begin
      wr_every = 2;
      rd_every = 1;
    end else begin
      wr_every = 1;
      rd_every = 2;
    end
    #(real'(slow_ps) * 40.0 / 1000.0);
    count_stalls  = 1'b1;
    count_starved = 1'b1;
    #(real'(slow_ps) * 4000.0 / 1000.0);
    count_stalls  = 1'b0;
    count_starved = 1'b0;
    if (WR_PS > RD_PS && wr_stalls != 0) begin
      $display("FAIL: writer at line rate stalled %0d times", wr_stalls);
      errors++;
    end
    if (WR_PS < RD_PS && rd_starved != 0) begin
      $display("FAIL: reader at line rate found no entry %0d times", rd_starved);
      errors++;
    end

    // FULL SPEED: both sides every cycle, entries per cycle of the slower side
    wr_every = 1;
    rd_every = 1;
    #(real'(slow_ps) * 20.0 / 1000.0);
    line_writes = wr_writes;
    #(real'(slow_ps) * 2000.0 / 1000.0);
    $display("DEPTH %0d write %0d ps read %0d ps: %0.3f entries per slower-side cycle at full speed",
             DEPTH, WR_PS, RD_PS, real'(wr_writes - line_writes) / 2000.0);

    // RESETS DURING TRAFFIC
    jitter_percent = 8;
    wr_random      = 20;
    rd_random      = 30;
    for (int n = 0; n < 300; n++) begin
      int which;
      which = n % 3;
      #(real'($urandom_range(1, 60 * slow_ps)) / 1000.0);
      fork
        if (which != 1)
          reset_writer($urandom_range(1, (n % 5 == 0) ? 40 : 4));
        if (which != 0)
          reset_reader($urandom_range(1, (n % 7 == 0) ? 40 : 4));
      join
      wait_link(600);
    end

    // DRAIN AND COMPLETENESS
    jitter_percent = 0;
    wr_random      = 0;
    rd_random      = 0;
    #(real'(slow_ps) * 100.0 / 1000.0);
    @(posedge wr_clk);
    wr_random = 100;
    #(real'(slow_ps) * 40.0 / 1000.0);
    if (rd_epoch != wr_epoch % 256 || rd_seq != wr_seq - 1) begin
      $display("FAIL: reader ends at epoch %0d seq %0d, writer at epoch %0d seq %0d",
               rd_epoch, rd_seq, wr_epoch, wr_seq);
      errors++;
    end
    if (worst_rd_fall > real'(WR_PS + 5 * RD_PS) / 1000.0 || worst_wr_fall > real'(RD_PS + 5 * WR_PS) / 1000.0) begin
      $display("FAIL: link fell late: reader %0.2f ns, writer %0.2f ns", worst_rd_fall, worst_wr_fall);
      errors++;
    end
    if (extra_falls != 0) begin
      $display("FAIL: %0d link falls without a reset", extra_falls);
      errors++;
    end
    $display("cdc_fifo DEPTH %0d: %0d reads over %0d link periods, link fall %0.2f / %0.2f ns, %0d errors",
             DEPTH, rd_reads, wr_epoch, worst_rd_fall, worst_wr_fall, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #5000000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
