diff -ruN a/rtl/config_unit.sv b/rtl/config_unit.sv
--- a/rtl/config_unit.sv
+++ b/rtl/config_unit.sv
@@ -39,6 +39,7 @@
   output logic [7:0]        xoff_cells,
   output logic [7:0]        xon_cells,
   output logic [15:0]       pause_quanta,
+  output logic [10:0]       pause_quantum,       // core cycles, 8 fraction bits
   output logic [7:0]        shared_xoff,
   output logic [7:0]        pfc_enable,
 
@@ -153,7 +154,7 @@
     endcase
     case (head_address)
       TREG_MAC_HI, TREG_MAC_LO, TREG_XOFF_CELLS, TREG_XON_CELLS, TREG_PAUSE_QUANTA,
-      TREG_SHARED_XOFF, TREG_PFC_ENABLE:
+      TREG_SHARED_XOFF, TREG_PFC_ENABLE, TREG_PAUSE_QUANTUM:
         top_writable = 1'b1;
       default:
         top_writable = 1'b0;
@@ -245,6 +246,7 @@
       TREG_CFG_REQUESTS: top_read_data = counter[8];
       TREG_DEC_DROPPED:  top_read_data = counter[9];
       TREG_CFG_DROPPED:  top_read_data = counter[10];
+      TREG_PAUSE_QUANTUM: top_read_data = {21'd0, pause_quantum};
       default:           top_readable  = 1'b0;
     endcase
   end
@@ -404,8 +406,8 @@
 
   // TOP REGISTERS
   // Each register has its own clock gate, opened in reset for its default
-  logic [6:0] top_load;
-  logic [6:0] top_clk;
+  logic [7:0] top_load;
+  logic [7:0] top_clk;
 
   assign top_load[0] = top_write && head_address == TREG_MAC_HI;
   assign top_load[1] = top_write && head_address == TREG_MAC_LO;
@@ -414,8 +416,9 @@
   assign top_load[4] = top_write && head_address == TREG_PAUSE_QUANTA;
   assign top_load[5] = top_write && head_address == TREG_SHARED_XOFF;
   assign top_load[6] = top_write && head_address == TREG_PFC_ENABLE;
+  assign top_load[7] = top_write && head_address == TREG_PAUSE_QUANTUM;
 
-  for (genvar r = 0; r < 7; r++) begin : g_top_gate
+  for (genvar r = 0; r < 8; r++) begin : g_top_gate
     clock_gate u_gate (
       .clk_in      (clk),
       .enable      (top_load[r] || !rst_n),
@@ -445,6 +448,9 @@
   always_ff @(posedge top_clk[6])
     pfc_enable <= rst_n ? head_data[7:0] : 8'hFF;
 
+  always_ff @(posedge top_clk[7])
+    pause_quantum <= rst_n ? head_data[10:0] : 11'h200;
+
   // RESPONSE
   assign response_valid       = step == RESPOND;
   assign response_destination = head_source;
diff -ruN a/rtl/fcoe_adapter.sv b/rtl/fcoe_adapter.sv
--- a/rtl/fcoe_adapter.sv
+++ b/rtl/fcoe_adapter.sv
@@ -436,6 +436,7 @@
 
   // PRIORITY FLOW CONTROL
   logic [15:0]  pause_quanta;
+  logic [10:0]  pause_quantum;
   logic         pfc_request;
   logic [127:0] pfc_times;
   logic         pfc_grant;
@@ -452,6 +453,7 @@
     .queue_xoff      (queue_xoff),
     .shared_xoff     (shared_xoff),
     .pause_quanta    (pause_quanta),
+    .pause_quantum   (pause_quantum),
     .pfc_enable      (pfc_enable),
     .pfc_request     (pfc_request),
     .pfc_times       (pfc_times),
@@ -504,6 +506,7 @@
     .xoff_cells             (xoff_cells),
     .xon_cells              (xon_cells),
     .pause_quanta           (pause_quanta),
+    .pause_quantum          (pause_quantum),
     .shared_xoff            (shared_xoff_cells),
     .pfc_enable             (pfc_enable),
     .count_fab_frame        (count_fab_frame),
diff -ruN a/rtl/fcoe_pkg.sv b/rtl/fcoe_pkg.sv
--- a/rtl/fcoe_pkg.sv
+++ b/rtl/fcoe_pkg.sv
@@ -98,7 +98,8 @@
   localparam logic [7:0] TREG_CFG_REQUESTS = 8'h40;
   localparam logic [7:0] TREG_DEC_DROPPED  = 8'h44;
   localparam logic [7:0] TREG_CFG_DROPPED  = 8'h48;
+  localparam logic [7:0] TREG_PAUSE_QUANTUM = 8'h4C;
 
-  localparam logic [31:0] ADAPTER_ID       = 32'hFC0E0001;
+  localparam logic [31:0] ADAPTER_ID       = 32'hFC0E0002;
 
 endpackage
diff -ruN a/rtl/pfc.sv b/rtl/pfc.sv
--- a/rtl/pfc.sv
+++ b/rtl/pfc.sv
@@ -18,6 +18,7 @@
 
   // REGISTERS
   input  logic [15:0]   pause_quanta,
+  input  logic [10:0]   pause_quantum,       // core cycles, 8 fraction bits
   input  logic [7:0]    pfc_enable,
 
   // PFC FRAMES TO SEND
@@ -30,31 +31,59 @@
   import fcoe_pkg::*;
 
   // PAUSE TIMERS
-  // One quantum is 512 bit times, two core cycles, so the timers count down every other cycle
-  logic        tick;
+  // Each timer keeps the time left in its current quantum, in 1/256 core cycles, so that a pause
+  // of n quanta ends exactly ceil(n * quantum) cycles after its load. A quantum below one cycle
+  // counts as one cycle, because a timer takes at most one quantum a cycle.
+  localparam logic [10:0] CYCLE = 11'h100;
+
+  logic [10:0] quantum;
+  logic [10:0] step;
   logic [15:0] timer [PRIORITIES];
 
-  always_ff @(posedge clk) begin
-    if (!rst_n)
-      tick <= 1'b0;
-    else
-      tick <= !tick;
-  end
+  assign quantum = pause_quantum[10:8] == 3'd0 ? CYCLE : pause_quantum;
 
-  for (genvar p = 0; p < PRIORITIES; p++) begin : g_timer
-    logic load;
-    logic timer_clk;
+  // The end of a quantum adds the next one less the cycle that ends it. Timers take the
+  // registered step alone, so that every quantum has one length.
+  always_ff @(posedge clk)
+    step <= quantum - CYCLE;
 
-    assign load = rx_valid && rx_class_enable[p];
+  for (genvar p = 0; p < PRIORITIES; p++) begin : g_timer
+    logic        load;
+    logic        timer_clk;
+    logic        quantum_clk;
+    logic [15:0] count;
+    logic [2:0]  remaining;       // whole cycles left in the current quantum
+    logic        remaining_whole; // the time left is a whole number of cycles
+    logic [10:0] following;     // time left after the next quantum end
+    logic        quantum_end;
+    logic [7:0]  following_low;
+    logic        carry;
+
+    assign load        = rx_valid && rx_class_enable[p];
+    assign quantum_end = remaining == 3'd0 || (remaining == 3'd1 && remaining_whole);
+
+    // The time left after an end is the time left at it plus the step, worked out a quantum
+    // ahead. At the end the time left is at most one cycle, and exactly one cycle (bit 8 set)
+    // only with a low byte of zero, so the low byte's carry and that cycle never meet. The time
+    // left in the current quantum keeps its whole cycles and whether it is whole: its fraction
+    // decides nothing before the quantum ends.
+    assign {carry, following_low} = {1'b0, following[7:0]} + {1'b0, step[7:0]};
 
+    // The count's clock opens at the end of each quantum, and the time left runs on its own
+    // gate while the count is not zero
     clock_gate u_gate (
       .clk_in      (clk),
-      .enable      (load || (tick && timer[p] != 16'd0) || !rst_n),
+      .enable      (load || (quantum_end && count != 16'd0) || !rst_n),
       .test_enable (scan_en),
       .clk_out     (timer_clk)
     );
 
-    logic [15:0] count;
+    clock_gate u_quantum_gate (
+      .clk_in      (clk),
+      .enable      (load || count != 16'd0 || !rst_n),
+      .test_enable (scan_en),
+      .clk_out     (quantum_clk)
+    );
 
     always_ff @(posedge timer_clk) begin
       if (!rst_n)
@@ -65,6 +94,23 @@
         count <= count - 16'd1;
     end
 
+    // No reset: a load sets both before the count leaves zero. A load takes one quantum
+    // (step + 1 cycle), and the time left after its end is twice the step's low byte over the
+    // step's integer part, with bit 8 set where that byte is zero.
+    always_ff @(posedge quantum_clk) begin
+      if (load) begin
+        remaining       <= step[10:8] + 3'd1;
+        remaining_whole <= step[7:0] == 8'd0;
+        following <= {step[10:8] + {2'd0, step[7]} + {2'd0, step[7:0] == 8'd0}, step[6:0], 1'b0};
+      end else if (quantum_end) begin
+        remaining       <= following[10:8];
+        remaining_whole <= following[7:0] == 8'd0;
+        following <= {step[10:8] + {2'd0, carry} + {2'd0, following[7:0] == 8'd0}, following_low};
+      end else begin
+        remaining <= remaining - 3'd1;
+      end
+    end
+
     assign timer[p] = count;
 
     always_ff @(posedge clk) begin
