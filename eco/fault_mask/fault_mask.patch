diff --git a/rtl/ring_slave.sv b/rtl/ring_slave.sv
index faaa9b2..b298651 100644
--- a/rtl/ring_slave.sv
+++ b/rtl/ring_slave.sv
@@ -34,6 +34,7 @@ module ring_slave (
   localparam logic [1:0] ADDRESS_STATUS = 2'd1;
   localparam logic [1:0] ADDRESS_COUNT  = 2'd2;
   localparam logic [1:0] ADDRESS_SETS   = 2'd3;
+  localparam logic [3:0] ADDRESS_MASK   = 4'd4;
 
   logic        ring_sample;
   logic        in_frame;
@@ -48,6 +49,7 @@ module ring_slave (
   logic        data_bit;
   logic        frame_end;
   logic        implemented;
+  logic        mask_selected;
   logic        substitute;
   logic        write_commit;
   logic [15:0] write_data;
@@ -56,12 +58,15 @@ module ring_slave (
   logic        status_write;
   logic        count_write;
   logic        sets_write;
+  logic        mask_write;
   logic        start_request;
   logic        start_toggle;
   logic        run_pending;
   logic        run_status;
   logic        overflow_flag;
   logic        underrun_flag;
+  logic        overflow_enable;
+  logic        underrun_enable;
   logic [15:0] count;
   logic [15:0] count_base;
   logic [15:0] sets;
@@ -130,7 +135,8 @@ module ring_slave (
     end
   end
 
-  assign implemented = (address[3:2] == 2'b00);
+  assign implemented   = (address[3:2] == 2'b00);
+  assign mask_selected = (address == ADDRESS_MASK);
 
   // Data field
   // One register serves both directions: it is loaded with the read value at
@@ -145,7 +151,7 @@ module ring_slave (
     end
   end
 
-  assign substitute   = data_bit & ~write_frame & implemented;
+  assign substitute   = data_bit & ~write_frame & (implemented | mask_selected);
   assign write_commit = frame_end & write_frame & implemented;
   assign write_data   = {data_shift[14:0], ring_sample};
 
@@ -168,15 +174,20 @@ module ring_slave (
   assign status_write = write_commit & (address[1:0] == ADDRESS_STATUS);
   assign count_write  = write_commit & (address[1:0] == ADDRESS_COUNT);
   assign sets_write   = write_commit & (address[1:0] == ADDRESS_SETS);
+  assign mask_write   = frame_end & write_frame & mask_selected;
 
   // Read mux
   always_comb begin
-    case (address[1:0])
-      ADDRESS_CTRL:   read_value = {14'd0, soft_reset, run_status};
-      ADDRESS_STATUS: read_value = {13'd0, underrun_flag, ~fifo_filled_ring, overflow_flag};
-      ADDRESS_COUNT:  read_value = count;
-      default:        read_value = sets;
-    endcase
+    if (mask_selected) begin
+      read_value = {13'd0, underrun_enable, 1'b0, overflow_enable};
+    end else begin
+      case (address[1:0])
+        ADDRESS_CTRL:   read_value = {14'd0, soft_reset, run_status};
+        ADDRESS_STATUS: read_value = {13'd0, underrun_flag, ~fifo_filled_ring, overflow_flag};
+        ADDRESS_COUNT:  read_value = count;
+        default:        read_value = sets;
+      endcase
+    end
   end
 
   // CTRL
@@ -204,6 +215,17 @@ module ring_slave (
     end
   end
 
+  // MASK, both enables set by rst_n only
+  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      overflow_enable <= 1'b1;
+      underrun_enable <= 1'b1;
+    end else if (mask_write) begin
+      overflow_enable <= write_data[0];
+      underrun_enable <= write_data[2];
+    end
+  end
+
   // STATUS sticky bits, an event wins over a clear in the same cycle
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
@@ -213,7 +235,7 @@ module ring_slave (
     end else begin
       overflow_flag <= overflow_event | (overflow_flag & ~(status_write & write_data[0]));
       underrun_flag <= underrun_event | (underrun_flag & ~(status_write & write_data[2]));
-      fault         <= overflow_flag | underrun_flag;
+      fault         <= (overflow_flag & overflow_enable) | (underrun_flag & underrun_enable);
     end
   end
 
