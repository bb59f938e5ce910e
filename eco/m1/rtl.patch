diff -ru a/rtl/prx.sv b/rtl/prx.sv
--- a/rtl/prx.sv
+++ b/rtl/prx.sv
@@ -69,6 +69,7 @@
   logic        event_drop;
   logic        event_overrun;
   logic        event_malformed;
+  logic        event_double;
   logic [10:0] burst_base;
   logic [10:0] burst_length;
   logic [1:0]  pass_index;
@@ -280,6 +281,7 @@
     .sample_dropped       (event_drop),
     .burst_overrun        (event_overrun),
     .burst_malformed      (event_malformed),
+    .burst_double         (event_double),
     .burst_base           (burst_base),
     .burst_length         (burst_length),
     .pass_index           (pass_index),
@@ -339,7 +341,8 @@
     .burst_open      (burst_open),
     .event_drop      (event_drop),
     .event_malformed (event_malformed),
-    .event_overrun   (event_overrun)
+    .event_overrun   (event_overrun),
+    .event_double    (event_double)
   );
 
   prx_estimator u_estimator (
diff -ru a/rtl/prx_apb_regs.sv b/rtl/prx_apb_regs.sv
--- a/rtl/prx_apb_regs.sv
+++ b/rtl/prx_apb_regs.sv
@@ -35,7 +35,8 @@
   input  logic [3:0]  snap_events
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5052_0001;
+  // bits [7:4] count metal revisions: revision 1 reads 0x5052_0011
+  localparam logic [31:0] ID_VALUE = 32'h5052_0011;
 
   localparam logic [9:0] INDEX_CTRL        = 10'd0;
   localparam logic [9:0] INDEX_STATUS      = 10'd1;
diff -ru a/rtl/prx_ingest.sv b/rtl/prx_ingest.sv
--- a/rtl/prx_ingest.sv
+++ b/rtl/prx_ingest.sv
@@ -25,7 +25,8 @@
   output logic        burst_open,
   output logic        event_drop,
   output logic        event_malformed,
-  output logic        event_overrun
+  output logic        event_overrun,
+  output logic        event_double
 );
 
   localparam int QueueDepth = 4;
@@ -247,4 +248,21 @@
     end
   end
 
+  // Metal revision 1: a one-sample burst (sob and eob on one sample) that starts while a burst
+  // is open, with the core enabled, discards two bursts in one cycle, the open one and itself,
+  // and malformed or overrun above flag both at once. A one-sample burst never completes, since
+  // the sequencer's burst length is 0 before it is derived and at least 32 after, so the second
+  // discard needs no term of its own. Its own register, in the form that the spare gates take.
+  logic double_discard;
+
+  assign double_discard = in_valid && in_sob && in_eob && open && enable;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      event_double <= 1'b0;
+    end else begin
+      event_double <= double_discard;
+    end
+  end
+
 endmodule
diff -ru a/rtl/prx_sequencer.sv b/rtl/prx_sequencer.sv
--- a/rtl/prx_sequencer.sv
+++ b/rtl/prx_sequencer.sv
@@ -36,6 +36,7 @@
   input  logic        sample_dropped,
   input  logic        burst_overrun,
   input  logic        burst_malformed,
+  input  logic        burst_double,
 
   output logic [10:0] burst_base,
   output logic [10:0] burst_length,
@@ -118,6 +119,9 @@
   logic [15:0] last_status;
   logic [3:0]  events_pending;
   logic [3:0]  events_new;
+  logic        burst_discard;
+  logic        drop_pending;
+  logic        drop_increment;
 
   state_t     state;
   logic [1:0] half_index;
@@ -271,6 +275,23 @@
   // counters, cleared by the command
   assign events_new = {pay_delivered && !pay_delivered_status[0], burst_malformed, burst_overrun, pay_delivered};
 
+  // Metal revision 1: the second discard of a double discard is owed to DROP_COUNT[31:16] and
+  // added a cycle later through drop_pending. A pending count that meets another discard stays
+  // pending. A double discard needs an open burst, and none is open in the sample after a
+  // discard that leaves one owed, so at most one is ever owed. burst_double always comes with
+  // burst_discard, so the pending bit is set under that flag, as the spare gates form it. The
+  // increment is one signal, used in the clear arm and the count arm alike.
+  assign burst_discard  = burst_overrun || burst_malformed;
+  assign drop_increment = burst_discard || drop_pending;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drop_pending <= 1'b0;
+    end else begin
+      drop_pending <= burst_discard && (burst_double || drop_pending);
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       burst_count  <= 16'd0;
@@ -281,11 +302,11 @@
       if (cmd_edge) begin
         burst_count  <= {15'd0, pay_delivered};
         drop_samples <= {15'd0, sample_dropped};
-        drop_bursts  <= {15'd0, burst_overrun || burst_malformed};
+        drop_bursts  <= {15'd0, drop_increment};
       end else begin
         burst_count  <= burst_count + {15'd0, pay_delivered};
         drop_samples <= drop_samples + {15'd0, sample_dropped};
-        drop_bursts  <= drop_bursts + {15'd0, burst_overrun || burst_malformed};
+        drop_bursts  <= drop_bursts + {15'd0, drop_increment};
       end
       if (pay_delivered) begin
         last_status <= pay_delivered_status;
