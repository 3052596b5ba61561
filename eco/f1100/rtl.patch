--- a/rtl/fib_dispatch.sv
+++ b/rtl/fib_dispatch.sv
@@ -157,11 +157,39 @@
   logic [3:0][1:0]                         probe_slot;
   logic [3:0][31:0]                        probe_result;
 
+  // 1.1 GHz grade: rst_n is registered at the pin and spread through one replicated
+  // reset flop a region, so no path runs from the pin through the whole reset fan-out.
+  // The two stages delay the dispatch's entry into reset and its release alike by two
+  // cycles; the top's port logic leaves reset two cycles after the partitions' reset,
+  // so no port accepts a transfer while the dispatch is still in reset.
+  localparam int RESET_PORTS = 0;    // input registers, permissions and status
+  localparam int RESET_LOOKUP = 1;   // lookup buffer
+  localparam int RESET_WINDOW = 2;   // issue window
+  localparam int RESET_UPDATE = 3;   // update merge
+  localparam int RESET_CROSSBAR = 4; // crossbar
+  localparam int RESET_CREDIT = 5;   // credit counters
+  localparam int RESET_REORDER = 6;  // reorder buffer
+  localparam int RESET_REGIONS = 7;
+
+  logic                     pin_rst_n;
+  logic [RESET_REGIONS-1:0] region_rst_n;
+
+  always_ff @(posedge core_clk) begin
+    pin_rst_n <= rst_n;
+  end
+
+  // keep stops synthesis from merging the replicas back into one flop
+  for (genvar region = 0; region < RESET_REGIONS; region++) begin : g_reset
+    (* keep *) always_ff @(posedge core_clk) begin
+      region_rst_n[region] <= pin_rst_n;
+    end
+  end
+
   assign scan_out = 2'b00;
 
   // input registers
   always_ff @(posedge core_clk) begin
-    if (!rst_n) begin
+    if (!region_rst_n[RESET_PORTS]) begin
       req_valid_q <= 1'b0;
       upd_valid_q <= 1'b0;
       resp_valid_q <= '0;
@@ -206,7 +234,7 @@
     .DEPTH (LOOKUP_BUFFER_DEPTH)
   ) u_lookup_buffer (
     .core_clk   (core_clk),
-    .rst_n      (rst_n),
+    .rst_n      (region_rst_n[RESET_LOOKUP]),
     .scan_en    (scan_en),
     .write      (req_valid_q),
     .write_data ({allocate_index, hash_bank, hash_row, req_key_q}),
@@ -218,7 +246,7 @@
   // issue window, updates and crossbar
   fib_issue_window u_issue_window (
     .core_clk         (core_clk),
-    .rst_n            (rst_n),
+    .rst_n            (region_rst_n[RESET_WINDOW]),
     .scan_en          (scan_en),
     .lookup_available (lookup_count != '0),
     .lookup_key       (lookup_key),
@@ -242,7 +270,7 @@
     .DEPTH (UPDATE_BUFFER_DEPTH)
   ) u_update_merge (
     .core_clk         (core_clk),
-    .rst_n            (rst_n),
+    .rst_n            (region_rst_n[RESET_UPDATE]),
     .scan_en          (scan_en),
     .write            (upd_valid_q),
     .write_bank       (upd_bank_q),
@@ -265,7 +293,7 @@
 
   fib_crossbar u_crossbar (
     .core_clk      (core_clk),
-    .rst_n         (rst_n),
+    .rst_n         (region_rst_n[RESET_CROSSBAR]),
     .scan_en       (scan_en),
     .entry_key     (entry_key),
     .entry_index   (entry_index),
@@ -289,7 +317,7 @@
   for (genvar b = 0; b < 4; b++) begin : g_credit
     fib_credit_counter u_credit_counter (
       .core_clk  (core_clk),
-      .rst_n     (rst_n),
+      .rst_n     (region_rst_n[RESET_CREDIT]),
       .take      (bank_send[b]),
       .give      (credit_return_q[b]),
       .available (credit_available[b]),
@@ -300,7 +328,7 @@
   // reorder buffer
   fib_reorder_buffer u_reorder_buffer (
     .core_clk          (core_clk),
-    .rst_n             (rst_n),
+    .rst_n             (region_rst_n[RESET_REORDER]),
     .scan_en           (scan_en),
     .allocate          (req_valid_q),
     .allocate_tag      (req_tag_q),
@@ -322,7 +350,7 @@
 
   // permissions, status and parity event
   always_ff @(posedge core_clk) begin
-    if (!rst_n) begin
+    if (!region_rst_n[RESET_PORTS]) begin
       req_ready <= 1'b0;
       upd_ready <= 1'b0;
       event_parity <= 1'b0;
--- a/rtl/fib_result_buffer.sv
+++ b/rtl/fib_result_buffer.sv
@@ -98,7 +98,8 @@
 
   // output register at the pins
   fib_skid_buffer #(
-    .WIDTH (WIDTH)
+    .WIDTH        (WIDTH),
+    .READY_IS_PIN (1'b1)
   ) u_skid (
     .clk         (clk),
     .rst_n       (rst_n),
--- a/rtl/fib_skid_buffer.sv
+++ b/rtl/fib_skid_buffer.sv
@@ -1,5 +1,6 @@
 module fib_skid_buffer #(
-  parameter int WIDTH = 1
+  parameter int WIDTH = 1,
+  parameter bit READY_IS_PIN = 1'b0
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -17,24 +18,15 @@
   logic             skid_valid_next;
   logic [WIDTH-1:0] skid_data;
   logic             in_fire;
-  logic             main_free;
-  logic             main_load;
-  logic             skid_load;
-  logic             main_clk;
+  logic             fill;
   logic             skid_clk;
 
+  // 1.1 GHz grade: the output register is the port register and has no clock gate.
+  // It loads every cycle through a hold multiplexer, so in_valid reaches only the D
+  // pins of the valid and ready flops.
   assign in_fire = in_valid & in_ready;
-  assign main_free = ~out_valid | out_ready;
-  assign main_load = main_free & (skid_valid | in_fire);
-  assign skid_load = in_fire & ~main_free;
-
-  always_comb begin
-    if (main_free) begin
-      skid_valid_next = 1'b0;
-    end else begin
-      skid_valid_next = skid_valid | in_fire;
-    end
-  end
+  assign fill = skid_valid | in_fire;
+  assign skid_valid_next = out_ready ? 1'b0 : (out_valid & fill);
 
   // handshake state
   always_ff @(posedge clk) begin
@@ -42,9 +34,7 @@
       out_valid <= 1'b0;
       skid_valid <= 1'b0;
     end else begin
-      if (main_free) begin
-        out_valid <= skid_valid | in_fire;
-      end
+      out_valid <= out_ready ? fill : (out_valid | fill);
       skid_valid <= skid_valid_next;
     end
   end
@@ -60,29 +50,52 @@
     end
   end
 
-  // data registers
-  fib_clock_gate u_main_gate (
-    .clk         (clk),
-    .enable      (main_load),
-    .test_enable (scan_en),
-    .gated_clk   (main_clk)
-  );
+  // port register: loads while it is free (empty, or read this cycle), else holds
+  if (READY_IS_PIN) begin : g_ready_pin
+    // out_ready comes from a pin and selects the last level alone
+    logic [WIDTH-1:0] next_data;
+
+    assign next_data = skid_valid ? skid_data : in_data;
 
+    always_ff @(posedge clk) begin
+      out_data <= out_ready ? next_data : (out_valid ? out_data : next_data);
+    end
+  end else begin : g_ready_flop
+    // every select is a flop, so the input data enters at the last level
+    logic             free;
+    logic             take_input;
+    logic             keep_held;
+    logic [WIDTH-1:0] held_data;
+    logic [WIDTH-1:0] next_data;
+
+    assign free = out_ready | ~out_valid;
+    assign take_input = free & ~skid_valid;
+    assign keep_held = ~take_input;
+    assign held_data = free ? skid_data : out_data;
+
+    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_select
+      fib_port_select u_select (
+        .input_bit  (in_data[bit_index]),
+        .take_input (take_input),
+        .held_bit   (held_data[bit_index]),
+        .keep_held  (keep_held),
+        .selected   (next_data[bit_index])
+      );
+    end
+
+    always_ff @(posedge clk) begin
+      out_data <= next_data;
+    end
+  end
+
+  // skid entry: loads whenever it is empty, so its gate's enable is a flop
   fib_clock_gate u_skid_gate (
     .clk         (clk),
-    .enable      (skid_load),
+    .enable      (~skid_valid),
     .test_enable (scan_en),
     .gated_clk   (skid_clk)
   );
 
-  always_ff @(posedge main_clk) begin
-    if (skid_valid) begin
-      out_data <= skid_data;
-    end else begin
-      out_data <= in_data;
-    end
-  end
-
   always_ff @(posedge skid_clk) begin
     skid_data <= in_data;
   end
--- /dev/null
+++ b/rtl/fib_port_select.sv
@@ -0,0 +1,18 @@
+module fib_port_select (
+  input  logic input_bit,
+  input  logic take_input,
+  input  logic held_bit,
+  input  logic keep_held,
+  output logic selected
+);
+
+  // one AND-OR cell, so that a port pin meets a single gate before its register
+  AO22x2_ASAP7_75t_R u_cell (
+    .A1 (input_bit),
+    .A2 (take_input),
+    .B1 (held_bit),
+    .B2 (keep_held),
+    .Y  (selected)
+  );
+
+endmodule
