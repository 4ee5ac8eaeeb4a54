// Unit testbench of cdc_count: bursts of events, continuity and resets of each side.
module cdc_count_tb #(
  parameter int SRC_PS = 2353,
  parameter int DST_PS = 2353
);

  localparam int WIDTH = 8;

  logic             src_clk;
  logic             src_rst_n;
  logic [2:0]       src_add;
  logic             src_link_up;
  logic             dst_clk;
  logic             dst_rst_n;
  logic [WIDTH-1:0] dst_count;
  logic             dst_link_up;

  cdc_count #(.WIDTH(WIDTH)) dut (.*);

  int jitter_percent;

  initial begin
    src_clk = 1'b0;
    forever #(real'(SRC_PS) / 2000.0 * (1.0 + real'($urandom_range(jitter_percent)) / 100.0)) src_clk = ~src_clk;
  end

  initial begin
    dst_clk = 1'b0;
    #0.41;
    forever #(real'(DST_PS) / 2000.0 * (1.0 + real'($urandom_range(jitter_percent)) / 100.0)) dst_clk = ~dst_clk;
  end

  // SOURCE MODEL
  int errors;
  int accepted;       // events taken since the source link came up
  int add_percent;    // cycles with events

  always @(posedge src_clk) begin
    if (src_link_up)
      accepted <= accepted + int'(src_add);
    else
      accepted <= 0;
    if ($urandom_range(99) < add_percent)
      src_add <= 3'($urandom_range(1, 4));
    else
      src_add <= '0;
  end

  // DESTINATION MODEL
  int   max_step;
  int   last_count;
  logic dst_before;

  always @(posedge dst_clk) begin
    if (dst_link_up && dst_before) begin
      int step;
      step = (int'(dst_count) - last_count + 256) % 256;
      if (step > max_step) begin
        $display("FAIL: count stepped from %0d to %0d", last_count, dst_count);
        errors++;
      end
    end
    if (dst_link_up && !dst_before && dst_count != 0) begin
      $display("FAIL: count %0d at link-up", dst_count);
      errors++;
    end
    last_count = int'(dst_count);
    dst_before <= dst_link_up;
  end

  task automatic wait_link(input int limit_ns);
    realtime start;
    start = $realtime;
    while (!(src_link_up && dst_link_up)) begin
      #1;
      if ($realtime - start > limit_ns) begin
        $display("FAIL: link not up %0d ns after the resets", limit_ns);
        errors++;
        return;
      end
    end
  endtask

  task automatic reset_source(input int cycles);
    @(posedge src_clk);
    #0.05;
    src_rst_n = 1'b0;
    repeat (cycles) @(posedge src_clk);
    #0.05;
    src_rst_n = 1'b1;
  endtask

  task automatic reset_destination(input int cycles);
    @(posedge dst_clk);
    #0.05;
    dst_rst_n = 1'b0;
    repeat (cycles) @(posedge dst_clk);
    #0.05;
    dst_rst_n = 1'b1;
  endtask

  task automatic settle_and_compare();
    add_percent = 0;
    #(real'(SRC_PS + DST_PS) * 80.0 / 1000.0);
    if (!(src_link_up && dst_link_up) || int'(dst_count) != accepted % 256) begin
      $display("FAIL: destination count %0d, source took %0d", dst_count, accepted);
      errors++;
    end
  endtask

  int slow_ps;

  initial begin
    errors         = 0;
    jitter_percent = 0;
    accepted       = 0;
    add_percent    = 0;
    src_add        = '0;
    last_count     = 0;
    dst_before     = 1'b0;
    src_rst_n      = 1'b0;
    dst_rst_n      = 1'b0;
    slow_ps        = (SRC_PS > DST_PS) ? SRC_PS : DST_PS;
    max_step       = (DST_PS + SRC_PS - 1) / SRC_PS + 1;

    #(real'(slow_ps) * 8.0 / 1000.0);
    src_rst_n = 1'b1;
    dst_rst_n = 1'b1;
    wait_link(200);

    // bursts of up to four events a cycle
    add_percent = 20;
    #(real'(slow_ps) * 3000.0 / 1000.0);
    settle_and_compare();

    // resets of each side and of both during events
    jitter_percent = 8;
    for (int n = 0; n < 200; n++) begin
      int which;
      which = n % 3;
      add_percent = 20;
      #(real'($urandom_range(1, 40 * slow_ps)) / 1000.0);
      fork
        if (which != 1)
          reset_source($urandom_range(1, (n % 5 == 0) ? 30 : 4));
        if (which != 0)
          reset_destination($urandom_range(1, (n % 7 == 0) ? 30 : 4));
      join
      wait_link(600);
      #(real'($urandom_range(1, 40 * slow_ps)) / 1000.0);
      if (n % 10 == 0)
        settle_and_compare();
    end
    settle_and_compare();

    $display("cdc_count source %0d ps destination %0d ps: %0d errors", SRC_PS, DST_PS, errors);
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
