diff -ruN a/rtl/pilica_prs.sv b/rtl/pilica_prs.sv
--- a/rtl/pilica_prs.sv	2026-12-23 09:03:42.695564330 +0000
+++ b/rtl/pilica_prs.sv	2026-12-23 09:04:12.161171574 +0000
@@ -141,6 +141,8 @@
   logic [1:0]  double_event;
   logic [5:0]  event_peer_cfg;
   logic [5:0]  event_peer_track;
+  logic        reports_due;
+  logic [11:0] started_occasion;
 
   // return sink
   logic        wb_valid;
@@ -154,6 +156,12 @@
   logic        report_event;
   logic        profile_event;
   logic [31:0] profile_status;
+  logic        report_empty;
+
+  // occasion drain
+  logic        drained;
+  logic [11:0] complete_occasion;
+  logic        complete_valid;
 
   // register access
   logic        request;
@@ -166,7 +174,7 @@
   logic        core_ack;
   logic        core_error;
   logic [31:0] core_data;
-  logic [6:0]  causes;
+  logic [7:0]  causes;
   logic        ctx_read_request;
   logic        ctx_write_request;
   logic        ctx_file;
@@ -296,6 +304,8 @@
     .report_ready      (assign_report_ready),
     .mismatch_event    (mismatch_event),
     .drop_event        (drop_event),
+    .reports_due       (reports_due),
+    .started_occasion  (started_occasion),
     .lanes_loaded      (lanes_loaded),
     .lanes_busy        (lanes_busy)
   );
@@ -651,7 +661,8 @@
     .m_rpt_tready (m_rpt_tready),
     .m_rpt_tdata  (m_rpt_tdata),
     .m_rpt_tlast  (m_rpt_tlast),
-    .report_event (report_event)
+    .report_event (report_event),
+    .empty        (report_empty)
   );
 
   prs_profile u_profile (
@@ -676,6 +687,21 @@
     .profile_event(profile_event)
   );
 
+  // COMPLETE once every started occasion has drained
+  prs_complete u_complete (
+    .clk              (core_clk),
+    .rst              (core_rst),
+    .occasion_start   (symbol_started),
+    .start_occasion   (started_occasion),
+    .lanes_busy       (lanes_busy),
+    .reports_due      (reports_due),
+    .report_empty     (report_empty),
+    .profile_busy     (profile_status[25]),
+    .drained          (drained),
+    .complete_occasion(complete_occasion),
+    .complete_valid   (complete_valid)
+  );
+
   // registers
   prs_csr u_csr (
     .clk           (config_clk),
@@ -763,6 +789,9 @@
     .drop_event       (drop_event),
     .report_event     (report_event),
     .profile_event    (profile_event),
+    .complete_event   (drained),
+    .complete_occasion(complete_occasion),
+    .complete_valid   (complete_valid),
     .causes           (causes)
   );
 
diff -ruN a/rtl/prs_assigner.sv b/rtl/prs_assigner.sv
--- a/rtl/prs_assigner.sv	2026-12-23 09:03:42.695704613 +0000
+++ b/rtl/prs_assigner.sv	2026-12-23 09:04:12.158992874 +0000
@@ -64,6 +64,8 @@
   // events and status
   output logic                mismatch_event,
   output logic                drop_event,
+  output logic                reports_due,
+  output logic [11:0]         started_occasion,
   output logic [LANES-1:0]    lanes_loaded,
   output logic [LANES-1:0]    lanes_busy
 );
@@ -362,6 +364,8 @@
   assign report_word = {report_error_held ? STATUS_CONTEXT_ERROR : STATUS_DROPPED,
                         44'd0, start_occasion, report_peer_held};
   assign drop_event = report_fire & ~report_error_held;
+  assign reports_due = report_pending;
+  assign started_occasion = start_occasion;
 
   // read the context words of the scanned peer
   always_comb begin
diff -ruN a/rtl/prs_complete.sv b/rtl/prs_complete.sv
--- a/rtl/prs_complete.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/prs_complete.sv	2026-12-23 09:03:59.342695500 +0000
@@ -0,0 +1,46 @@
+// Occasion drain for the COMPLETE interrupt
+module prs_complete
+  import prs_pkg::*;
+(
+  input  logic             clk,
+  input  logic             rst,
+
+  // occasion starts and what may still produce a report or a profile
+  input  logic             occasion_start,
+  input  logic [11:0]      start_occasion,
+  input  logic [LANES-1:0] lanes_busy,
+  input  logic             reports_due,
+  input  logic             report_empty,
+  input  logic             profile_busy,
+
+  output logic             drained,
+  output logic [11:0]      complete_occasion,
+  output logic             complete_valid
+);
+
+  logic waiting;
+
+  // drain once every started occasion's reports and profile are out
+  assign drained = waiting & ~|lanes_busy & ~reports_due & report_empty & ~profile_busy;
+
+  // An occasion that starts in the drain cycle belongs to the next drain.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      waiting <= 1'b0;
+    end else begin
+      waiting <= occasion_start | (waiting & ~drained);
+    end
+  end
+
+  // keep the latest started occasion of each drain
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      complete_occasion <= 12'd0;
+      complete_valid <= 1'b0;
+    end else if (drained) begin
+      complete_occasion <= start_occasion;
+      complete_valid <= 1'b1;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/prs_csr.sv b/rtl/prs_csr.sv
--- a/rtl/prs_csr.sv	2026-12-23 09:03:42.696284458 +0000
+++ b/rtl/prs_csr.sv	2026-12-23 09:03:59.494933229 +0000
@@ -37,7 +37,7 @@
   input  logic        core_ack,
   input  logic        core_error,
   input  logic [31:0] core_data,
-  input  logic [6:0]  causes,
+  input  logic [7:0]  causes,
 
   output logic        enable
 );
@@ -72,10 +72,10 @@
   logic [31:0] local_data;
   logic        staging_write;
   logic        inject_clear;
-  logic [6:0]  irq_status;
-  logic [6:0]  irq_enable;
-  logic [6:0]  irq_status_next;
-  logic [6:0]  irq_enable_next;
+  logic [7:0]  irq_status;
+  logic [7:0]  irq_enable;
+  logic [7:0]  irq_status_next;
+  logic [7:0]  irq_enable_next;
   logic        address_clk;
   logic        data_clk;
   logic        op_clk;
@@ -167,12 +167,14 @@
       case (address[5:2])
         4'd0: local_data = ID_VALUE;
         4'd1: local_data = {31'd0, enable};
-        4'd4: local_data = {25'd0, irq_status};
-        4'd5: local_data = {25'd0, irq_enable};
+        4'd4: local_data = {24'd0, irq_status};
+        4'd5: local_data = {24'd0, irq_enable};
         4'd6: local_data = inject[31:0];
         4'd7: local_data = inject[63:32];
         default: local_access = 1'b0;
       endcase
+    end else if (address[12:2] == 11'h010) begin
+      local_access = 1'b0;
     end else if ((address[12:10] == 3'b010) & write_start & ~address[2]) begin
       local_error = ~core_ready | (w_strobe != 4'hF);
       staging_write = ~local_error;
@@ -202,18 +204,18 @@
     irq_status_next = irq_status | causes;
     irq_enable_next = irq_enable;
     if (write_start & (address[15:6] == 10'd0) & (address[5:2] == 4'd4) & w_strobe[0]) begin
-      irq_status_next = (irq_status & ~w_data[6:0]) | causes;
+      irq_status_next = (irq_status & ~w_data[7:0]) | causes;
     end
     if (write_start & (address[15:6] == 10'd0) & (address[5:2] == 4'd5) & w_strobe[0]) begin
-      irq_enable_next = w_data[6:0];
+      irq_enable_next = w_data[7:0];
     end
   end
 
   always_ff @(posedge clk) begin
     if (rst) begin
       enable <= 1'b0;
-      irq_status <= 7'd0;
-      irq_enable <= 7'd0;
+      irq_status <= 8'd0;
+      irq_enable <= 8'd0;
       inject <= 64'd0;
       irq <= 1'b0;
     end else begin
diff -ruN a/rtl/prs_csr_core.sv b/rtl/prs_csr_core.sv
--- a/rtl/prs_csr_core.sv	2026-12-23 09:03:42.696341215 +0000
+++ b/rtl/prs_csr_core.sv	2026-12-23 09:03:59.492892437 +0000
@@ -61,7 +61,10 @@
   input  logic        drop_event,
   input  logic        report_event,
   input  logic        profile_event,
-  output logic [6:0]  causes
+  input  logic        complete_event,
+  input  logic [11:0] complete_occasion,
+  input  logic        complete_valid,
+  output logic [7:0]  causes
 );
 
   typedef enum logic [2:0] {
@@ -81,11 +84,12 @@
   logic [15:0] format_count;
   logic [15:0] drop_count;
   logic [31:0] report_count;
-  logic [6:0]  cause_now;
-  logic [6:0]  cause_held;
-  logic [6:0]  cause_previous;
+  logic [7:0]  cause_now;
+  logic [7:0]  cause_held;
+  logic [7:0]  cause_previous;
 
   logic        is_register;
+  logic        is_complete;
   logic        is_context;
   logic        is_table;
   logic        is_profile;
@@ -105,6 +109,7 @@
 
   // decode the access
   assign is_register = (op_address[12:6] == 7'd0);
+  assign is_complete = (op_address[12:2] == 11'h010);
   assign is_context = (op_address[12:10] == 3'b010);
   assign is_table = (op_address[12:9] == 4'b0110);
   assign is_profile = (op_address[12:11] == 2'b10);
@@ -213,6 +218,9 @@
               if (is_register) begin
                 resp_error <= register_error;
                 resp_data <= op_write ? 32'd0 : register_data;
+              end else if (is_complete) begin
+                resp_error <= 1'b0;
+                resp_data <= op_write ? 32'd0 : {15'd0, complete_valid, 4'd0, complete_occasion};
               end else if (capture_hit) begin
                 resp_error <= capture_error;
                 resp_data <= capture_data;
@@ -305,12 +313,12 @@
 
   // Hold each cause for two core cycles so that the configuration domain
   // samples it on one of its edges.
-  assign cause_now = {profile_event, |single_event, drop_event, mismatch_event, format_event, |double_event, report_event};
+  assign cause_now = {complete_event, profile_event, |single_event, drop_event, mismatch_event, format_event, |double_event, report_event};
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      cause_held <= 7'd0;
-      cause_previous <= 7'd0;
+      cause_held <= 8'd0;
+      cause_previous <= 8'd0;
     end else begin
       cause_held <= cause_now;
       cause_previous <= cause_held;
diff -ruN a/rtl/prs_report.sv b/rtl/prs_report.sv
--- a/rtl/prs_report.sv	2026-12-23 09:03:42.697278811 +0000
+++ b/rtl/prs_report.sv	2026-12-23 09:03:59.490653044 +0000
@@ -42,7 +42,8 @@
   output logic [63:0] m_rpt_tdata,
   output logic        m_rpt_tlast,
 
-  output logic        report_event
+  output logic        report_event,
+  output logic        empty
 );
 
   localparam int DEPTH = 16;
@@ -173,5 +174,6 @@
   end
 
   assign m_rpt_tlast = m_rpt_tvalid;
+  assign empty = (count == 5'd0) & ~m_rpt_tvalid;
 
 endmodule
