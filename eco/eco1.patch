diff --git a/rtl/crb.sv b/rtl/crb.sv
index 9a17caa..819620f 100644
--- a/rtl/crb.sv
+++ b/rtl/crb.sv
@@ -126,6 +126,7 @@ module crb #(
   logic error_valid;
   logic [TAG_BITS-1:0] error_index;
   logic error_space;
+  logic error_pending;
 
   logic [511:0] beat_data;
   logic [1:0] lane_active;
@@ -291,6 +292,7 @@ module crb #(
     .error_valid       (error_valid),
     .error_index       (error_index),
     .error_space       (error_space),
+    .error_pending     (error_pending),
     .timeout           (timeout),
     .count_drop_tag    (count_drop_tag),
     .count_drop_length (count_drop_length),
@@ -360,6 +362,8 @@ module crb #(
     .error_valid      (error_valid),
     .error_index      (error_index),
     .error_space      (error_space),
+    .error_pending    (error_pending),
+    .lines_clear      (lines_clear),
     .land             (land),
     .land_address     (land_address),
     .queue_count_next (queue_count_next),
diff --git a/rtl/crb_cpl_parse.sv b/rtl/crb_cpl_parse.sv
index 4d6e12b..e625098 100644
--- a/rtl/crb_cpl_parse.sv
+++ b/rtl/crb_cpl_parse.sv
@@ -44,6 +44,7 @@ module crb_cpl_parse #(
   output logic                                  error_valid,
   output logic [$clog2(TAG_WINDOW)-1:0]         error_index,
   input  logic                                  error_space,
+  output logic                                  error_pending,
   output logic                                  timeout,
   output logic [1:0]                            count_drop_tag,
   output logic [1:0]                            count_drop_length,
@@ -190,6 +191,7 @@ module crb_cpl_parse #(
   logic [1:0] lane_port_next;
   logic [1:0][13:0] lane_tag_next;
   logic [1:0][2:0] lane_status_next;
+  logic [1:0] lane_poisoned_next;
   logic [1:0][12:0] lane_count_next;
   logic [1:0][6:0] lane_lower_next;
   logic [1:0][9:0] lane_length_next;
@@ -208,6 +210,7 @@ module crb_cpl_parse #(
       lane_port_next[lane] = !is_first;
       lane_tag_next[lane] = header_word0[!is_first][13:0];
       lane_status_next[lane] = header_word0[!is_first][18:16];
+      lane_poisoned_next[lane] = header_word0[!is_first][19];
       lane_count_next[lane] = header_word1[!is_first][12:0];
       lane_lower_next[lane] = header_word1[!is_first][22:16];
       lane_length_next[lane] = header_word2[!is_first][9:0];
@@ -265,6 +268,7 @@ module crb_cpl_parse #(
 
   // STAGE A
   logic [1:0][2:0] a_status;
+  logic [1:0] a_poisoned;
   logic [1:0][12:0] a_count;
   logic [1:0][1:0] a_lower;
   logic [1:0][9:0] a_length;
@@ -283,6 +287,7 @@ module crb_cpl_parse #(
     lane_shift <= lane_shift_next;
     a_tag <= lane_tag_next;
     a_status <= lane_status_next;
+    a_poisoned <= lane_poisoned_next;
     a_count <= lane_count_next;
     for (int lane = 0; lane < 2; lane++) begin
       a_lower[lane] <= lane_lower_next[lane][1:0];
@@ -373,6 +378,7 @@ module crb_cpl_parse #(
   logic [1:0] b_check;
   logic [1:0] b_carries_last;
   logic [1:0][2:0] b_status;
+  logic [1:0] b_poisoned;
   logic [1:0][12:0] b_count;
   logic [1:0][25:0] b_context;
   logic b_first;
@@ -390,6 +396,7 @@ module crb_cpl_parse #(
     b_check <= check_next;
     b_carries_last <= carries_last_next;
     b_status <= a_status;
+    b_poisoned <= a_poisoned;
     b_count <= a_count;
     for (int lane = 0; lane < 2; lane++) begin
       b_context[lane] <= a_held[lane] ? a_context[lane] : lookup_data[a_port[lane]][25:0];
@@ -416,6 +423,7 @@ module crb_cpl_parse #(
   logic [1:0] accept;
   logic [1:0] is_error;
   logic [1:0] is_timeout;
+  logic [1:0] is_poisoned;
   logic [1:0] length_ok;
   logic [1:0] check_final;
   logic [1:0] keep_lines;
@@ -435,6 +443,9 @@ module crb_cpl_parse #(
       lane_second_line[lane] = 10'((part_end + 16'd64 - {3'd0, b_count[lane]}) >> 6);
       is_error[lane] = b_status[lane] != 3'b000;
       is_timeout[lane] = b_status[lane] == 3'b111;
+      // The poisoned bit counts only beside a successful status. A poisoned completion is
+      // checked and written like a good one and ends its part only with its last byte.
+      is_poisoned[lane] = b_poisoned[lane] && b_status[lane] == 3'b000;
       length_ok[lane] = b_count[lane] != 13'd0 && b_count[lane] <= {3'd0, b_context[lane][25:16]};
     end
   end
@@ -484,7 +495,8 @@ module crb_cpl_parse #(
 
   // STAGE C EVENTS
   // An error waits here until the lines of its beat have been taken by the buffer, so the
-  // release engine counts them among the writes ahead of it.
+  // release engine counts them among the writes ahead of it. An accepted poisoned
+  // completion sends its tag the same way, to set the error bit without ending the part.
   logic [1:0] event_valid;
   logic [1:0][TAG_BITS-1:0] event_index;
   logic event_push;
@@ -494,12 +506,13 @@ module crb_cpl_parse #(
   assign c_free = lines_clear && events_clear;
   assign error_valid = event_push;
   assign error_index = event_valid[0] ? event_index[0] : event_index[1];
+  assign error_pending = event_valid != 2'd0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       event_valid <= 2'd0;
     end else if (b_finish) begin
-      event_valid <= b_ends & is_error;
+      event_valid <= (b_ends & is_error) | (accept & is_poisoned);
     end else if (event_push) begin
       if (event_valid[0]) begin
         event_valid[0] <= 1'b0;
@@ -524,7 +537,7 @@ module crb_cpl_parse #(
 
   assign drop_tag = b_new & ~check_final;
   assign drop_length = b_new & check_final & ~is_error & ~length_ok;
-  assign error_seen = accept & is_error & ~is_timeout;
+  assign error_seen = accept & ((is_error & ~is_timeout) | is_poisoned);
   assign timeout_seen = accept & is_timeout;
 
   always_ff @(posedge clk) begin
diff --git a/rtl/crb_release.sv b/rtl/crb_release.sv
index 6a3a4ca..565c2ee 100644
--- a/rtl/crb_release.sv
+++ b/rtl/crb_release.sv
@@ -22,6 +22,8 @@ module crb_release #(
   input  logic                               error_valid,
   input  logic [$clog2(TAG_WINDOW)-1:0]      error_index,
   output logic                               error_space,
+  input  logic                               error_pending,   // an error waits in the parser
+  input  logic                               lines_clear,     // no line write waits for the buffer
   input  logic [3:0]                         land,
   input  logic [3:0][7:0]                    land_address,
   input  logic [3:0][1:0]                    queue_count_next,
@@ -53,7 +55,10 @@ module crb_release #(
   logic [1:0] credit;
   logic [5:0] packet_offset;
   logic written_current;                     // the line at the read pointer has landed
-  logic error_current;                       // the head part has ended in error
+  logic error_current;                       // the head part has its error bit
+  logic done_current;                        // the head part has ended
+  logic skip_current;                        // the head part may go without its lines
+  logic error_busy;                          // an error is on its way to its bit
 
   // CONTEXT QUEUE
   logic [3:0][3:0] context_lines;            // lines less one
@@ -67,7 +72,8 @@ module crb_release #(
 
   // RELEASE DECISION
   // Every term is a flop or a registered lookup, so the cycle that moves the head only
-  // selects among stored values.
+  // selects among stored values. No line is read while an error is on its way to its bit,
+  // so the bit is in place when the last line of its part is read.
   logic [1:0] line_bank;
   logic [1:0] head_bank;
   logic context_valid;
@@ -79,7 +85,7 @@ module crb_release #(
   assign line_bank = line_pointer[1:0];
   assign head_bank = head_pointer[1:0];
   assign context_valid = context_count != 3'd0;
-  assign line_ready = written_current || error_current;
+  assign line_ready = (written_current || skip_current) && !error_busy;
   assign read = context_valid && credit != 2'd0 && line_ready;
   assign last_in_part = line_in_part == context_lines[0];
   assign advance = read && last_in_part;
@@ -204,8 +210,9 @@ module crb_release #(
   end
 
   // DONE AND ERROR BITS
-  // Done marks a part that has ended, for the completion checks. Error lets the rest of a
-  // part go without its lines, so it is set only after the part's earlier writes landed.
+  // Done marks a part that has ended, for the completion checks. Error flags the part's
+  // packet, from an error that ended it or from a poisoned completion, and is set only after
+  // the part's earlier writes landed.
   logic [3:0][SLOTS-1:0] done;
   logic [3:0][SLOTS-1:0] error;
   logic error_fire;
@@ -262,6 +269,7 @@ module crb_release #(
   logic written_after;
   logic error_here;
   logic error_after;
+  logic done_here;
 
   assign next_line_bank = line_bank + 2'd1;
   assign next_head_bank = head_bank + 2'd1;
@@ -269,14 +277,73 @@ module crb_release #(
   assign written_after = written[next_line_bank][bank_pointer[next_line_bank]];
   assign error_here = error[head_bank][error_pointer[head_bank]];
   assign error_after = error[next_head_bank][error_pointer[next_head_bank]];
+  assign done_here = done[head_bank][error_pointer[head_bank]];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       written_current <= 1'b0;
       error_current <= 1'b0;
+      done_current <= 1'b0;
     end else begin
       written_current <= read ? written_after : written_here;
       error_current <= advance ? error_after : error_here;
+      done_current <= !advance && done_here;
+    end
+  end
+
+  // ERRORED AND ENDED
+  // A part that is errored and ended goes without the lines it still lacks, once every
+  // line write taken before that has landed. A poisoned part can be errored before it
+  // ends, and its last lines can then still be on their way. A part that ended in error
+  // writes nothing more, so for it this only adds a few cycles, as does looking up the
+  // done bit of a new head a cycle late.
+  typedef enum logic [1:0] {
+    DRAIN_IDLE,
+    DRAIN_CLEAR,
+    DRAIN_COUNT
+  } drain_state_t;
+
+  drain_state_t drain_state;
+  logic [3:0][1:0] drain_pending;
+  logic [3:0][1:0] drain_left;
+
+  always_comb begin
+    for (int bank = 0; bank < 4; bank++) begin
+      drain_left[bank] = drain_pending[bank];
+      if (land[bank] && drain_pending[bank] != 2'd0) begin
+        drain_left[bank] = drain_pending[bank] - 2'd1;
+      end
+    end
+  end
+
+  // The count is judged from its flops, so the last line written lands a cycle before the
+  // first read that goes without waiting, and its written bit is set before that read
+  // clears it.
+  always_ff @(posedge clk) begin
+    if (!rst_n || advance) begin
+      drain_state <= DRAIN_IDLE;
+      drain_pending <= '0;
+      skip_current <= 1'b0;
+    end else begin
+      case (drain_state)
+        DRAIN_IDLE: begin
+          if (error_current && done_current) begin
+            drain_state <= DRAIN_CLEAR;
+          end
+        end
+        DRAIN_CLEAR: begin
+          if (lines_clear) begin
+            drain_pending <= queue_count_next;
+            drain_state <= DRAIN_COUNT;
+          end
+        end
+        default: begin
+          drain_pending <= drain_left;
+          if (drain_pending == '0) begin
+            skip_current <= 1'b1;
+          end
+        end
+      endcase
     end
   end
 
@@ -317,6 +384,16 @@ module crb_release #(
     end
   end
 
+  // An error is on its way while it waits in the parser or here, and for the cycle in
+  // which its bit is set.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      error_busy <= 1'b0;
+    end else begin
+      error_busy <= error_pending || error_count != 2'd0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (error_fire) begin
       error_entry_index[0] <= error_entry_index[1];
