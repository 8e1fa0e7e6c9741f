--- a/rtl/axi_skid_buffer.sv
+++ b/rtl/axi_skid_buffer.sv
@@ -10,7 +10,9 @@
   input  logic [WIDTH-1:0] in_data,
   output logic             out_valid,
   input  logic             out_ready,
-  output logic [WIDTH-1:0] out_data
+  output logic [WIDTH-1:0] out_data,
+  input  logic             flush,        // drops the skid entry
+  output logic             dropped
 );
 
   logic skid_valid;
@@ -26,8 +28,11 @@
   assign out_free = !out_valid | out_ready;
   assign load_out = out_free & (skid_valid | in_fire);
   assign load_skid = !out_free & in_fire;
+  assign dropped = flush & skid_valid;
 
   // CONTROL
+  // A flush takes the skid entry back before it reaches the output, and the
+  // sender holds in_valid low while it flushes.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       out_valid <= 1'b0;
@@ -35,14 +40,15 @@
       in_ready <= 1'b0;
     end else begin
       if (out_free) begin
-        out_valid <= skid_valid | in_fire;
+        out_valid <= (skid_valid & !flush) | in_fire;
         skid_valid <= 1'b0;
         in_ready <= 1'b1;
       end else if (in_fire) begin
         skid_valid <= 1'b1;
         in_ready <= 1'b0;
       end else begin
-        in_ready <= !skid_valid;
+        skid_valid <= skid_valid & !flush;
+        in_ready <= !skid_valid | flush;
       end
     end
   end
--- a/rtl/candidate_filter.sv
+++ b/rtl/candidate_filter.sv
@@ -27,6 +27,7 @@
   output logic [5:0]    abandoned_add,
   output logic          list_valid,
   output logic [5:0]    list_count,
+  output logic          list_pending,         // frame done, list not yet handed over
   output logic          candidate_busy
 );
 
@@ -429,4 +430,8 @@
 
   assign candidate_busy = in_process | remaining;
 
+  // A frame's list is on its way from frame_done until the handover, and
+  // the candidate path takes it over from the cycle after.
+  assign list_pending = done1 | done2 | done3 | done4 | done5;
+
 endmodule
--- a/rtl/edge_unit.sv
+++ b/rtl/edge_unit.sv
@@ -24,6 +24,7 @@
   input  frame_config_t frame_config,
   input  logic [31:0]   frame_count,
   output logic          frame_start,
+  output logic          frame_entering,
   output logic          frame_active,
   output frame_t        frame_copy,
   output frame_config_t config_copy,
@@ -82,11 +83,16 @@
   logic        in_eol;
   logic        in_eof;
 
+  logic        start_open;               // no start blocked when pix_ready was decided
+  logic        in_start_open;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       in_valid <= 1'b0;
+      in_start_open <= 1'b0;
     end else begin
       in_valid <= pix_valid & pix_ready;
+      in_start_open <= start_open;
     end
   end
 
@@ -99,7 +105,9 @@
 
   // FRAME CONTROL
   // Disable and BIST act at a frame boundary: a frame in progress runs to its
-  // last pair, because the labeler needs every row to finish the frame.
+  // last pair, because the labeler needs every row to finish the frame. A
+  // pix_sof pair starts a frame by the state in which pix_ready was decided,
+  // so that a pair accepted as the enable falls or BIST starts is not lost.
   logic        start_blocked;
   logic        take_pair;
   logic        take_sof;
@@ -111,7 +119,7 @@
   logic [12:0] last_row;
 
   assign start_blocked = ~enable | bist_active;
-  assign take_sof = in_valid & in_sof & ~in_frame & ~start_blocked;
+  assign take_sof = in_valid & in_sof & ~in_frame & in_start_open;
   assign take_pair = in_valid & (in_frame | take_sof);
   assign pair_column = in_sof ? 11'd0 : column;
   assign pair_row = in_sof ? 12'd0 : row;
@@ -144,6 +152,10 @@
 
   assign frame_active = in_frame;
 
+  // A frame counts as entering from its pix_sof handshake until the frame
+  // path counts it, so that no BIST start is accepted in between.
+  assign frame_entering = (pix_valid & pix_ready & pix_sof & start_open) | take_sof | frame_start;
+
   // FRAME COPIES
   logic copy_clock;
 
@@ -517,6 +529,7 @@
       read_pointer <= '0;
       queue_count <= '0;
       pix_ready <= 1'b0;
+      start_open <= 1'b0;
     end else begin
       if (push) begin
         write_pointer <= write_pointer + 5'd1;
@@ -526,6 +539,7 @@
       end
       queue_count <= queue_count + {5'd0, push} - {5'd0, pop};
       pix_ready <= (in_frame | ~start_blocked) & (queue_count <= 6'(QUEUE_LIMIT));
+      start_open <= ~start_blocked;
     end
   end
 
--- a/rtl/fetch_unit.sv
+++ b/rtl/fetch_unit.sv
@@ -66,6 +66,7 @@
   logic take;
   logic aborting;
   logic error_seen;
+  logic error_accepted;                   // at the port, ahead of the R slice
   logic all_received;
   logic drained;
   logic fetch_complete;
@@ -252,6 +253,7 @@
   logic [5:0] first_beats;
   logic [5:0] burst_beats;
   logic ar_ready;
+  logic ar_dropped;
   logic r_take;
   logic r_last;
 
@@ -260,7 +262,7 @@
   assign first_beats = 6'd32 - {1'b0, issue_address[7:3]};
   assign burst_beats = crosses ? first_beats : issue_beats;
 
-  assign issue = (state == FETCH) & !error_seen & !aborting & (issue_row != cand_info.window_height) & (outstanding != 3'd4) & ar_ready;
+  assign issue = (state == FETCH) & !error_accepted & !aborting & (issue_row != cand_info.window_height) & (outstanding != 3'd4) & ar_ready;
   assign next_row = issue & !crosses;
   assign load_issue = (state == SETUP) | issue;
 
@@ -294,17 +296,15 @@
       end else if (next_row) begin
         issue_row <= issue_row + 7'd1;
       end
-      if (issue & !(r_take & r_last)) begin
-        outstanding <= outstanding + 3'd1;
-      end else if (!issue & r_take & r_last) begin
-        outstanding <= outstanding - 3'd1;
-      end
+      outstanding <= outstanding + {2'd0, issue} - {2'd0, r_take & r_last} - {2'd0, ar_dropped};
     end
   end
 
   assign axi_idle = drained;
 
   // AR SLICE
+  // A burst still in the skid register when an error beat is accepted is
+  // dropped unseen, so no burst is requested after the error.
   axi_skid_buffer #(
     .WIDTH (40)
   ) u_ar_slice (
@@ -316,7 +316,9 @@
     .in_data   ({issue_address, 2'd0, burst_beats - 6'd1}),
     .out_valid (axi_arvalid),
     .out_ready (axi_arready),
-    .out_data  ({axi_araddr, axi_arlen})
+    .out_data  ({axi_araddr, axi_arlen}),
+    .flush     (error_accepted),
+    .dropped   (ar_dropped)
   );
 
   assign axi_arsize = 3'd3;
@@ -344,7 +346,9 @@
     .in_data   ({axi_rdata, axi_rresp, axi_rlast}),
     .out_valid (r_valid),
     .out_ready (r_ready),
-    .out_data  ({r_data, r_resp, r_last})
+    .out_data  ({r_data, r_resp, r_last}),
+    .flush     (1'b0),
+    .dropped   ()
   );
 
   // BEATS
@@ -393,6 +397,7 @@
       receive_row <= '0;
       all_received <= 1'b0;
       error_seen <= 1'b0;
+      error_accepted <= 1'b0;
     end else begin
       if (beat_load) begin
         beat_valid <= 1'b1;
@@ -410,6 +415,7 @@
         receive_row <= '0;
         all_received <= 1'b0;
         error_seen <= 1'b0;
+        error_accepted <= 1'b0;
       end else begin
         if (beat_load) begin
           receive_column <= row_end ? 5'd0 : receive_column + 5'd1;
@@ -423,6 +429,9 @@
         if (r_take & r_error & (state == FETCH)) begin
           error_seen <= 1'b1;
         end
+        if (axi_rvalid & axi_rready & axi_rresp[1] & (state == FETCH)) begin
+          error_accepted <= 1'b1;
+        end
       end
     end
   end
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -76,6 +76,10 @@
   logic [2:0]  sticky_event;
   logic [2:0]  sticky_clear;
   logic [2:0]  irq_enable;
+  logic        plate_status;             // STATUS bit 7
+  logic        plate_irq_enable;         // IRQ_ENABLE bit 7
+  logic        plate_clear;
+  logic        plate_enable_load;
   logic [5:0]  candidate_count;
   logic [31:3] base_high;
   logic [15:3] stride_high;
@@ -182,7 +186,23 @@
       irq_level <= 1'b0;
     end else begin
       sticky <= (sticky & ~sticky_clear) | sticky_event;
-      irq_level <= |(sticky & irq_enable);
+      irq_level <= |(sticky & irq_enable) | (plate_status & plate_irq_enable);
+    end
+  end
+
+  // PLATE SENT STATUS
+  assign plate_clear = write && access_address == ADDRESS_STATUS && access_write_data[7];
+  assign plate_enable_load = write && access_address == ADDRESS_IRQ_ENABLE;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      plate_status <= 1'b0;
+      plate_irq_enable <= 1'b0;
+    end else begin
+      plate_status <= (plate_status & ~plate_clear) | plate_sent;
+      if (plate_enable_load) begin
+        plate_irq_enable <= access_write_data[7];
+      end
     end
   end
 
@@ -236,8 +256,8 @@
     access_read_data = '0;
     case (access_address)
       ADDRESS_CTRL: access_read_data[0] = enable;
-      ADDRESS_STATUS: access_read_data[6:0] = {bist_active, sticky, candidate_busy, frame_active, idle};
-      ADDRESS_IRQ_ENABLE: access_read_data[5:3] = irq_enable;
+      ADDRESS_STATUS: access_read_data[7:0] = {plate_status, bist_active, sticky, candidate_busy, frame_active, idle};
+      ADDRESS_IRQ_ENABLE: access_read_data[7:3] = {plate_irq_enable, 1'b0, irq_enable};
       ADDRESS_FRAME_BASE: access_read_data = frame_base;
       ADDRESS_LINE_STRIDE: access_read_data[15:0] = line_stride;
       ADDRESS_FRAME_SIZE: access_read_data = {3'b000, frame_height, 3'b000, frame_width};
--- a/rtl/spello.sv
+++ b/rtl/spello.sv
@@ -116,6 +116,7 @@
   logic [31:0]         frame_count;
 
   logic                frame_start;
+  logic                frame_entering;
   logic                frame_active;
   logic                label_overflow;
   logic                fetch_error_event;
@@ -125,6 +126,7 @@
   logic                list_valid;
   logic [5:0]          list_count;
   logic                candidate_busy;
+  logic                list_pending;
   logic                axi_idle;
   logic                plate_idle;
   logic                bist_active;
@@ -286,6 +288,7 @@
     .map_row_first    (map_row_first),
     .map_row_last     (map_row_last),
     .frame_start      (frame_start),
+    .frame_entering   (frame_entering),
     .frame_active     (frame_active),
     .frame_copy       (frame_copy),
     .config_copy      (config_copy),
@@ -350,6 +353,7 @@
     .abandoned_add    (abandoned_add),
     .list_valid       (list_valid),
     .list_count       (list_count),
+    .list_pending     (list_pending),
     .candidate_busy   (candidate_busy)
   );
 
@@ -517,8 +521,11 @@
   );
 
   // FRAMES IN FLIGHT
-  // A frame is in the frame path from its accepted pix_sof until the labeler
-  // has completed its last component, which can overlap the next frame's start.
+  // A frame is in the frame path from its accepted pix_sof until its list has
+  // been handed to the candidate path, which can overlap the next frame's
+  // start. The count follows frame_start and the labeler's frame_done;
+  // frame_entering covers the cycles from the pix_sof handshake to the count,
+  // and list_pending those from frame_done to the handover.
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -528,7 +535,8 @@
     end
   end
 
-  assign block_idle = (frames_in_flight == 2'd0) & ~candidate_busy & axi_idle & plate_idle;
+  assign block_idle = (frames_in_flight == 2'd0) & ~frame_entering & ~list_pending & ~candidate_busy & axi_idle
+                      & plate_idle;
 
   // EVENTS FOR THE REGISTER FILE
   assign fetch_error_event = fetch_done & fetch_error;
--- a/rtl/test_register.sv
+++ b/rtl/test_register.sv
@@ -33,6 +33,11 @@
   logic        core_running;
   logic        done_sync;
   logic        refused_sync;
+  logic        request_ending;
+  logic        result_hidden;
+  logic        result_shown;
+  logic        pass_held;
+  logic [23:0] fail_held;
 
   // RESETS
   reset_sync u_test_reset (
@@ -43,7 +48,14 @@
   );
 
   // DATA REGISTER
-  assign capture_word = {5'b10110, fail, pass, refused_sync, done_sync};
+  // From the update that starts a run until its acknowledge has returned,
+  // done and refused may still show the last run, so every result reads 0.
+  // Pass and the fail bits are read from their tck copies, and only with the
+  // synchronized done.
+  assign result_hidden = start_pending | start_request | request_ending;
+  assign result_shown = done_sync & !result_hidden;
+  assign capture_word = {5'b10110, fail_held & {24{result_shown}}, pass_held & result_shown, refused_sync & !result_hidden,
+                         result_shown};
 
   always_ff @(posedge tck or negedge test_rst_n) begin
     if (!test_rst_n) begin
@@ -64,8 +76,22 @@
   assign tdr_tdo = shift_register[0];
 
   // RESULTS
-  // Pass and the fail bits settle before done rises and then hold, so only
-  // done and refused need synchronizers.
+  // Pass and the fail bits change in clk only in the cycle in which done
+  // changes. Their tck copies follow them while the synchronized done is low
+  // and hold while it is high: the copy taken at the edge where it rises had
+  // settled a tck before, and a clear by a start or rst_n reaches the copies
+  // only after the synchronized done has fallen, so a capture shows either
+  // the whole result or none.
+  always_ff @(posedge tck or negedge test_rst_n) begin
+    if (!test_rst_n) begin
+      pass_held <= 1'b0;
+      fail_held <= '0;
+    end else if (!done_sync) begin
+      pass_held <= pass;
+      fail_held <= fail;
+    end
+  end
+
   sync_cell #(.RESET_VALUE(1'b0)) u_done_sync (
     .clk   (tck),
     .rst_n (test_rst_n),
@@ -97,7 +123,10 @@
     .q     (acknowledge_sync)
   );
 
-  // A rising start bit waits until the previous handshake has returned to zero.
+  // A rising start bit waits until the previous handshake has returned to
+  // zero. The results stay hidden for one tck after the request falls,
+  // because done and refused change with the acknowledge in clk but cross
+  // through synchronizers of their own.
   assign start_rise = start_bit & !start_bit_last;
   assign launch = start_pending & !start_request & !acknowledge_sync;
 
@@ -106,14 +135,17 @@
       start_bit_last <= 1'b0;
       start_pending <= 1'b0;
       start_request <= 1'b0;
+      request_ending <= 1'b0;
     end else if (!core_running) begin
       start_bit_last <= start_bit;
       start_pending <= 1'b0;
       start_request <= 1'b0;
+      request_ending <= 1'b0;
     end else begin
       start_bit_last <= start_bit;
       start_pending <= (start_pending & !launch) | start_rise;
       start_request <= launch | (start_request & !acknowledge_sync);
+      request_ending <= start_request & acknowledge_sync;
     end
   end
 
