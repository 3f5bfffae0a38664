diff -ruN a/rtl/trg_merge.sv b/rtl/trg_merge.sv
--- a/rtl/trg_merge.sv	2026-12-21 10:38:57.231448155 +0000
+++ b/rtl/trg_merge.sv	2026-12-21 10:39:28.568643161 +0000
@@ -121,6 +121,8 @@
   logic [31:0] pattern_max;
   logic        continuous;
   logic        order_apply;
+  logic        event_apply;
+  logic [31:0] holdoff_cycles;
 
   trg_merge_config u_config (
     .clk_acq        (clk_acq),
@@ -131,11 +133,13 @@
     .cfg_data       (cfg_data),
     .apply_table    (north_apply),
     .apply_limits   (order_apply),
+    .apply_holdoff  (event_apply),
     .pattern_table  (pattern_table),
     .pattern_enable (pattern_enable),
     .pattern_min    (pattern_min),
     .pattern_max    (pattern_max),
-    .continuous     (continuous)
+    .continuous     (continuous),
+    .holdoff_cycles (holdoff_cycles)
   );
 
   // ==========================================================================
@@ -394,6 +398,7 @@
   logic [15:0]      scan_first_carried;
   logic [15:0]      scan_second_measured;
   logic [32:0]      scan_carried_duration;
+  logic             scan_apply;
   logic             scan_arm;
   logic             scan_stop;
   logic             scan_continuous;
@@ -415,6 +420,7 @@
       scan_first_carried    <= '0;
       scan_second_measured  <= '0;
       scan_carried_duration <= '0;
+      scan_apply            <= 1'b0;
       scan_arm              <= 1'b0;
       scan_stop             <= 1'b0;
       scan_continuous       <= 1'b0;
@@ -434,6 +440,7 @@
       scan_first_carried    <= first_carried;
       scan_second_measured  <= order_fall_second;
       scan_carried_duration <= carried_duration;
+      scan_apply            <= order_apply;
       scan_arm              <= order_arm;
       scan_stop             <= order_stop;
       scan_continuous       <= order_continuous;
@@ -486,6 +493,7 @@
 
   logic [15:0]      compare_event;
   logic [15:0][4:0] compare_event_frac;
+  logic             compare_apply;
   logic             compare_arm;
   logic             compare_stop;
   logic             compare_continuous;
@@ -501,6 +509,7 @@
     if (!rst_acq_n) begin
       compare_event        <= '0;
       compare_event_frac   <= '0;
+      compare_apply        <= 1'b0;
       compare_arm          <= 1'b0;
       compare_stop         <= 1'b0;
       compare_continuous   <= 1'b0;
@@ -514,6 +523,7 @@
     end else begin
       compare_event        <= lane_event;
       compare_event_frac   <= lane_event_frac;
+      compare_apply        <= scan_apply;
       compare_arm          <= scan_arm;
       compare_stop         <= scan_stop;
       compare_continuous   <= scan_continuous;
@@ -563,6 +573,7 @@
     if (!rst_acq_n) begin
       event_valid        <= 1'b0;
       event_offset       <= '0;
+      event_apply        <= 1'b0;
       event_arm          <= 1'b0;
       event_stop         <= 1'b0;
       event_continuous   <= 1'b0;
@@ -576,6 +587,7 @@
     end else begin
       event_valid        <= pattern_valid;
       event_offset       <= pattern_offset;
+      event_apply        <= compare_apply;
       event_arm          <= compare_arm;
       event_stop         <= compare_stop;
       event_continuous   <= compare_continuous;
@@ -639,10 +651,11 @@
   logic engine_armed;
   logic armed_start;
   logic trigger;
+  logic holdoff_busy;
 
-  // ARM on the same cycle as STOP wins
+  // ARM on the same cycle as STOP wins. Events are held off after a trigger.
   assign armed_start = select_arm | (~select_stop & engine_armed);
-  assign trigger     = armed_start & select_valid;
+  assign trigger     = armed_start & select_valid & ~holdoff_busy;
 
   always_ff @(posedge clk_acq or negedge rst_acq_n) begin
     if (!rst_acq_n) begin
@@ -668,4 +681,46 @@
 
   assign armed = engine_armed;
 
+  // --------------------------------------------------------------------------
+  // Trigger holdoff
+  // --------------------------------------------------------------------------
+
+  // The count is loaded with the applied holdoff at a trigger and counts the
+  // held-off cycles down. One clock gate per byte keeps every gated clock
+  // within the tree's fanout limit of eight.
+  logic [31:0] holdoff_count;
+  logic [31:0] holdoff_next;
+  logic        holdoff_step;
+  logic [3:0]  clk_holdoff;
+
+  assign holdoff_step = trigger | holdoff_busy;
+  assign holdoff_next = holdoff_busy ? holdoff_count - 32'd1 : holdoff_cycles;
+
+  for (genvar part = 0; part < 4; part++) begin : g_holdoff
+    trg_clock_gate u_gate_holdoff (
+      .clk         (clk_acq),
+      .enable      (holdoff_step),
+      .test_enable (scan_mode),
+      .gated_clk   (clk_holdoff[part])
+    );
+
+    always_ff @(posedge clk_holdoff[part] or negedge rst_acq_n) begin
+      if (!rst_acq_n) begin
+        holdoff_count[8*part +: 8] <= '0;
+      end else begin
+        holdoff_count[8*part +: 8] <= holdoff_next[8*part +: 8];
+      end
+    end
+  end
+
+  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
+    if (!rst_acq_n) begin
+      holdoff_busy <= 1'b0;
+    end else if (holdoff_busy) begin
+      holdoff_busy <= holdoff_count != 32'd1;
+    end else begin
+      holdoff_busy <= trigger & (holdoff_cycles != '0);
+    end
+  end
+
 endmodule
diff -ruN a/rtl/trg_merge_config.sv b/rtl/trg_merge_config.sv
--- a/rtl/trg_merge_config.sv	2026-12-21 10:38:57.231542692 +0000
+++ b/rtl/trg_merge_config.sv	2026-12-21 10:39:09.884613149 +0000
@@ -11,11 +11,13 @@
   input  logic [31:0] cfg_data,
   input  logic        apply_table,
   input  logic        apply_limits,
+  input  logic        apply_holdoff,
   output logic [15:0] pattern_table,
   output logic        pattern_enable,
   output logic [31:0] pattern_min,
   output logic [31:0] pattern_max,
-  output logic        continuous
+  output logic        continuous,
+  output logic [31:0] holdoff_cycles
 );
 
   // --------------------------------------------------------------------------
@@ -26,13 +28,14 @@
   localparam logic [7:0] ADDR_PATTERN_TABLE = 8'h06;
   localparam logic [7:0] ADDR_PATTERN_MIN   = 8'h07;
   localparam logic [7:0] ADDR_PATTERN_MAX   = 8'h08;
+  localparam logic [7:0] ADDR_HOLDOFF       = 8'h0D;
 
-  logic [3:0]  write;
-  logic [3:0]  held;
-  logic [3:0]  held_count;
+  logic [4:0]  write;
+  logic [4:0]  held;
+  logic [4:0]  held_count;
   logic [31:0] held_data;
   logic        held_due;
-  logic [3:0]  shadow_write;
+  logic [4:0]  shadow_write;
   logic        clk_held;
   logic        clk_mode;
   logic        clk_table;
@@ -47,17 +50,20 @@
   assign write[1] = cfg_valid & (cfg_addr == ADDR_PATTERN_TABLE);
   assign write[2] = cfg_valid & (cfg_addr == ADDR_PATTERN_MIN);
   assign write[3] = cfg_valid & (cfg_addr == ADDR_PATTERN_MAX);
+  assign write[4] = cfg_valid & (cfg_addr == ADDR_HOLDOFF);
 
   // Tile 0 takes a write into the apply of cycle c when it arrives by edge
   // c - 1, and the banks below sample the shadows 13 and 15 edges after
-  // edge c. Each write is held that long, so that both see the same writes.
-  // One write is held at a time, which the spacing of register handshakes
-  // allows, and a second write pushes the first through at once.
-  localparam logic [3:0] HOLD_MODE   = 4'd13;
-  localparam logic [3:0] HOLD_LIMITS = 4'd15;
+  // edge c, and the applied holdoff 18 edges after. Each write is held that
+  // long, so that all see the same writes. One write is held at a time,
+  // which the spacing of register handshakes allows, and a second write
+  // pushes the first through at once.
+  localparam logic [4:0] HOLD_MODE    = 5'd13;
+  localparam logic [4:0] HOLD_LIMITS  = 5'd15;
+  localparam logic [4:0] HOLD_HOLDOFF = 5'd18;
 
   assign held_due     = (held_count == '0) | (|write);
-  assign shadow_write = held & {4{held_due}};
+  assign shadow_write = held & {5{held_due}};
 
   always_ff @(posedge clk_acq or negedge rst_acq_n) begin
     if (!rst_acq_n) begin
@@ -65,9 +71,11 @@
       held_count <= '0;
     end else if (|write) begin
       held       <= write;
-      held_count <= (write[2] | write[3]) ? HOLD_LIMITS - 4'd1 : HOLD_MODE - 4'd1;
+      held_count <= write[4]             ? HOLD_HOLDOFF - 5'd1 :
+                    (write[2] | write[3]) ? HOLD_LIMITS - 5'd1  :
+                                            HOLD_MODE - 5'd1;
     end else if (held_count != '0) begin
-      held_count <= held_count - 4'd1;
+      held_count <= held_count - 5'd1;
     end else begin
       held <= '0;
     end
@@ -148,6 +156,28 @@
     end
   end
 
+  // One clock gate per byte keeps every gated clock within the tree's
+  // fanout limit of eight.
+  logic [31:0] shadow_holdoff;
+  logic [3:0]  clk_holdoff;
+
+  for (genvar part = 0; part < 4; part++) begin : g_holdoff
+    trg_clock_gate u_gate_holdoff (
+      .clk         (clk_acq),
+      .enable      (shadow_write[4]),
+      .test_enable (scan_mode),
+      .gated_clk   (clk_holdoff[part])
+    );
+
+    always_ff @(posedge clk_holdoff[part] or negedge rst_acq_n) begin
+      if (!rst_acq_n) begin
+        shadow_holdoff[8*part +: 8] <= '0;
+      end else begin
+        shadow_holdoff[8*part +: 8] <= held_data[8*part +: 8];
+      end
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Applied registers
   // --------------------------------------------------------------------------
@@ -195,4 +225,25 @@
     end
   end
 
+  // The applied holdoff is loaded as the apply bundle enters the select
+  // registers, so the trigger of each cycle uses the value applied for it.
+  logic [3:0] clk_applied_holdoff;
+
+  for (genvar part = 0; part < 4; part++) begin : g_applied_holdoff
+    trg_clock_gate u_gate_applied_holdoff (
+      .clk         (clk_acq),
+      .enable      (apply_holdoff),
+      .test_enable (scan_mode),
+      .gated_clk   (clk_applied_holdoff[part])
+    );
+
+    always_ff @(posedge clk_applied_holdoff[part] or negedge rst_acq_n) begin
+      if (!rst_acq_n) begin
+        holdoff_cycles[8*part +: 8] <= '0;
+      end else begin
+        holdoff_cycles[8*part +: 8] <= shadow_holdoff[8*part +: 8];
+      end
+    end
+  end
+
 endmodule
diff -ruN a/rtl/trg_regs_file.sv b/rtl/trg_regs_file.sv
--- a/rtl/trg_regs_file.sv	2026-12-21 10:38:57.231892729 +0000
+++ b/rtl/trg_regs_file.sv	2026-12-21 10:39:09.884316653 +0000
@@ -125,7 +125,7 @@
   assign write_strobe = taken && copy_we;
   assign read_strobe  = taken && !copy_we;
 
-  assign is_common_shadow = copy_addr[7:4] == 4'h0 && copy_addr[3:0] >= 4'h5 && copy_addr[3:0] <= 4'h8;
+  assign is_common_shadow = copy_addr[7:4] == 4'h0 && ((copy_addr[3:0] >= 4'h5 && copy_addr[3:0] <= 4'h8) || copy_addr[3:0] == 4'hD);
   assign is_channel       = copy_addr[7:4] >= 4'h1 && copy_addr[7:4] <= 4'h4 && copy_addr[3:0] <= 4'h6;
 
   logic mbist_accept;
@@ -222,6 +222,35 @@
   end
 
   // --------------------------------------------------------------------------
+  // Holdoff shadow
+  // --------------------------------------------------------------------------
+
+  // One clock gate per byte keeps every gated clock within the tree's
+  // fanout limit of eight.
+  logic [31:0] holdoff;
+  logic        holdoff_load;
+  logic [3:0]  holdoff_clk;
+
+  assign holdoff_load = write_strobe && copy_addr == 8'h0D;
+
+  for (genvar part = 0; part < 4; part++) begin : g_holdoff
+    trg_clock_gate u_gate (
+      .clk         (clk_acq),
+      .enable      (holdoff_load),
+      .test_enable (scan_mode),
+      .gated_clk   (holdoff_clk[part])
+    );
+
+    always_ff @(posedge holdoff_clk[part] or negedge rst_acq_n) begin
+      if (!rst_acq_n) begin
+        holdoff[8*part +: 8] <= '0;
+      end else begin
+        holdoff[8*part +: 8] <= copy_wdata[8*part +: 8];
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Channel blocks
   // --------------------------------------------------------------------------
 
@@ -259,6 +288,7 @@
       4'h8:    common_value = pattern_max;
       4'h9:    common_value = {23'd0, log_count};
       4'hC:    common_value = mbist_status;
+      4'hD:    common_value = holdoff;
       default: common_value = '0;
     endcase
   end
diff -ruN a/rtl/trg_regs_host.sv b/rtl/trg_regs_host.sv
--- a/rtl/trg_regs_host.sv	2026-12-21 10:38:57.231960205 +0000
+++ b/rtl/trg_regs_host.sv	2026-12-21 10:39:09.883912926 +0000
@@ -126,7 +126,7 @@
 
   assign is_id          = host_addr == 16'h0000;
   assign is_log         = host_addr[15:9] == 7'b0001_000;
-  assign is_common      = host_addr[15:4] == 12'h000 && host_addr[3:0] != 4'h0 && host_addr[3:0] <= 4'hC;
+  assign is_common      = host_addr[15:4] == 12'h000 && host_addr[3:0] != 4'h0 && host_addr[3:0] <= 4'hD;
   assign is_channel     = host_addr[15:8] == 8'h00 && host_addr[7:4] >= 4'h1 && host_addr[7:4] <= 4'h4 && host_addr[3:0] <= 4'h6;
   assign is_acq         = is_common || is_channel;
   assign is_count_clear = (host_addr == 16'h000A || host_addr == 16'h000B) && host_we;
