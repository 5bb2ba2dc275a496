// Completion parser that splits beats into completions, checks their tags and looks up their contexts.
module crb_cpl_parse #(
  parameter int TAG_WINDOW = 1024
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic [511:0]                          cpl_tdata,
  input  logic [1:0]                            cpl_sop,
  input  logic [1:0]                            cpl_eop,
  input  logic [3:0]                            cpl_eop_dw0,
  input  logic [3:0]                            cpl_eop_dw1,
  input  logic                                  cpl_tvalid,
  output logic                                  cpl_tready,
  input  logic [13-$clog2(TAG_WINDOW):0]        active_window,
  input  logic                                  windows_exhausted,
  input  logic [$clog2(TAG_WINDOW):0]           head,
  input  logic [$clog2(TAG_WINDOW):0]           tail,
  output logic [1:0]                            lookup_valid,
  output logic [1:0][$clog2(TAG_WINDOW)-1:0]    lookup_index,
  input  logic [1:0]                            lookup_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  // Queue, continuation and split serve the release engine only.
  input  logic [1:0][31:0]                      lookup_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0][$clog2(TAG_WINDOW)-1:0]    done_index,
  input  logic [1:0]                            done_lookup,
  output logic [511:0]                          beat_data,
  output logic [1:0]                            lane_active,
  output logic [1:0]                            lane_new,
  output logic [1:0]                            lane_end,
  output logic [1:0][15:0]                      lane_mask,
  output logic [1:0][3:0]                       lane_shift,
  output logic                                  first_lane,
  output logic                                  a_move,
  output logic [1:0]                            lane_write,
  output logic [1:0][9:0]                       lane_first_line,
  output logic [1:0][9:0]                       lane_second_line,
  output logic                                  b_send,
  output logic                                  b_finish,
  input  logic                                  lines_fit,
  input  logic                                  lines_clear,
  output logic [1:0]                            end_valid,
  output logic [1:0][$clog2(TAG_WINDOW)-1:0]    end_index,
  output logic                                  error_valid,
  output logic [$clog2(TAG_WINDOW)-1:0]         error_index,
  input  logic                                  error_space,
  output logic                                  timeout,
  output logic [1:0]                            count_drop_tag,
  output logic [1:0]                            count_drop_length,
  output logic [1:0]                            count_error,
  output logic [1:0]                            count_timeout
);

  localparam int TAG_BITS = $clog2(TAG_WINDOW);

  // PIPELINE CONTROL
  logic skid_valid;
  logic pop;
  logic a_valid;
  logic a_ready;
  logic a_free;
  logic b_valid;
  logic b_free;
  logic c_free;
  logic events_clear;

  // INPUT SKID
  // cpl_tready is a flop that falls once a beat waits behind the head, so the beat that
  // arrives in the cycle it falls still has a place.
  logic [1:0] skid_count;
  logic [1:0] skid_kept;
  logic push;
  logic [1:0] skid_load;
  logic [511:0] skid_data;
  logic [1:0] skid_sop;
  logic [1:0] skid_eop;
  logic [3:0] skid_eop_dw0;
  logic [3:0] skid_eop_dw1;

  assign push = cpl_tvalid && cpl_tready;
  assign skid_valid = skid_count != 2'd0;
  assign pop = skid_valid && a_free;
  assign skid_kept = skid_count - {1'b0, pop};
  assign skid_load[0] = (pop && skid_count == 2'd2) || (push && skid_kept == 2'd0);
  assign skid_load[1] = push && skid_kept == 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      cpl_tready <= 1'b0;
    end else begin
      skid_count <= skid_kept + {1'b0, push};
      cpl_tready <= skid_kept + {1'b0, push} <= 2'd1;
    end
  end

  logic [523:0] port_word;
  logic [1:0][523:0] skid_word;

  assign port_word = {cpl_eop_dw1, cpl_eop_dw0, cpl_eop, cpl_sop, cpl_tdata};

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic clock_entry;
    logic [523:0] word_q;

    crb_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_load[entry]),
      .test_enable (scan_en),
      .clk_gated   (clock_entry)
    );

    // Entry 0 is the head. It takes entry 1 when the skid moves up, else the port. A full
    // skid takes no beat, so its count alone picks the source.
    always_ff @(posedge clock_entry) begin
      if (entry == 0 && skid_count == 2'd2) begin
        word_q <= skid_word[1];
      end else begin
        word_q <= port_word;
      end
    end

    assign skid_word[entry] = word_q;
  end

  assign {skid_eop_dw1, skid_eop_dw0, skid_eop, skid_sop, skid_data} = skid_word[0];

  // BEAT SPLIT
  // The first completion of a beat continues the open one or starts at doubleword 0, the
  // second starts at doubleword 8. Lanes alternate from one completion to the next.
  logic open_completion;
  logic next_lane;
  logic [1:0][3:0] stored_shift;

  logic first_continues;
  logic first_new;
  logic first_exists;
  logic first_owner;
  logic first_ends;
  logic [3:0] first_last_dw;
  logic [3:0] first_first_dw;
  logic second_new;
  logic second_owner;
  logic second_ends;
  logic [3:0] second_last_dw;
  logic [15:0] first_mask;
  logic [15:0] second_mask;

  assign first_continues = open_completion;
  assign first_new = !open_completion && skid_sop[0];
  assign first_exists = first_continues || first_new;
  assign first_owner = first_continues ? !next_lane : next_lane;
  assign first_ends = first_exists && skid_eop[0];
  assign first_last_dw = skid_eop[0] ? skid_eop_dw0 : 4'd15;
  assign first_first_dw = first_new ? 4'd4 : 4'd0;
  assign second_new = skid_sop[1];
  assign second_owner = first_new ? !next_lane : next_lane;
  assign second_ends = first_exists ? skid_eop[1] : skid_eop[0];

  always_comb begin
    if (first_exists) begin
      second_last_dw = skid_eop[1] ? skid_eop_dw1 : 4'd15;
    end else begin
      second_last_dw = skid_eop[0] ? skid_eop_dw0 : 4'd15;
    end
    for (int position = 0; position < 16; position++) begin
      first_mask[position] = first_exists && 4'(position) >= first_first_dw && 4'(position) <= first_last_dw;
      second_mask[position] = second_new && 4'(position) >= 4'd12 && 4'(position) <= second_last_dw;
    end
  end

  // HEADER FIELDS
  logic [1:0][31:0] header_word0;
  logic [1:0][31:0] header_word1;
  logic [1:0][31:0] header_word2;

  assign header_word0[0] = skid_data[31:0];
  assign header_word1[0] = skid_data[63:32];
  assign header_word2[0] = skid_data[95:64];
  assign header_word0[1] = skid_data[287:256];
  assign header_word1[1] = skid_data[319:288];
  assign header_word2[1] = skid_data[351:320];

  // LANE FIELDS
  logic [1:0] lane_active_next;
  logic [1:0] lane_new_next;
  logic [1:0] lane_end_next;
  logic [1:0][15:0] lane_mask_next;
  logic [1:0][3:0] lane_shift_next;
  logic [1:0] lane_port_next;
  logic [1:0][13:0] lane_tag_next;
  logic [1:0][2:0] lane_status_next;
  logic [1:0][12:0] lane_count_next;
  logic [1:0][6:0] lane_lower_next;
  logic [1:0][9:0] lane_length_next;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic is_first;
      logic is_second;
      logic [3:0] lower_dw;
      is_first = first_exists && first_owner == 1'(lane);
      is_second = second_new && second_owner == 1'(lane);
      lane_active_next[lane] = is_first || is_second;
      lane_new_next[lane] = (is_first && first_new) || is_second;
      lane_end_next[lane] = (is_first && first_ends) || (is_second && second_ends);
      lane_mask_next[lane] = is_first ? first_mask : (is_second ? second_mask : 16'd0);
      lane_port_next[lane] = !is_first;
      lane_tag_next[lane] = header_word0[!is_first][13:0];
      lane_status_next[lane] = header_word0[!is_first][18:16];
      lane_count_next[lane] = header_word1[!is_first][12:0];
      lane_lower_next[lane] = header_word1[!is_first][22:16];
      lane_length_next[lane] = header_word2[!is_first][9:0];
      lower_dw = lane_lower_next[lane][5:2];
      if (lane_new_next[lane]) begin
        lane_shift_next[lane] = is_first ? lower_dw + 4'd12 : lower_dw + 4'd4;
      end else begin
        lane_shift_next[lane] = stored_shift[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_completion <= 1'b0;
      next_lane <= 1'b0;
      stored_shift <= '0;
    end else if (pop) begin
      open_completion <= second_new ? !second_ends : (first_exists && !first_ends);
      next_lane <= next_lane ^ first_new ^ second_new;
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_new_next[lane]) begin
          stored_shift[lane] <= lane_shift_next[lane];
        end
      end
    end
  end

  // CONTEXT LOOKUPS
  // The head of the skid looks its tags up every cycle until the beat moves on, so the
  // data meets the beat in stage A. A second tag that loses its bank is looked up from
  // stage A a cycle later.
  logic [1:0] a_pending;
  logic [1:0] a_arriving;
  logic [1:0] a_held;
  logic [1:0] a_port;
  logic [1:0][13:0] a_tag;
  logic [1:0][25:0] a_context;
  logic head_lookup;

  assign head_lookup = skid_valid && a_pending == 2'd0;

  always_comb begin
    lookup_valid = 2'd0;
    lookup_index[0] = header_word0[0][TAG_BITS-1:0];
    lookup_index[1] = header_word0[1][TAG_BITS-1:0];
    if (a_pending != 2'd0) begin
      lookup_valid[1] = 1'b1;
      lookup_index[1] = a_pending[0] ? a_tag[0][TAG_BITS-1:0] : a_tag[1][TAG_BITS-1:0];
    end else if (head_lookup) begin
      lookup_valid[0] = first_new;
      lookup_valid[1] = second_new;
    end
  end

  // STAGE A
  logic [1:0][2:0] a_status;
  logic [1:0][12:0] a_count;
  logic [1:0][1:0] a_lower;
  logic [1:0][9:0] a_length;
  logic clock_a;

  crb_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .clk_gated   (clock_a)
  );

  always_ff @(posedge clock_a) begin
    beat_data <= skid_data;
    lane_mask <= lane_mask_next;
    lane_shift <= lane_shift_next;
    a_tag <= lane_tag_next;
    a_status <= lane_status_next;
    a_count <= lane_count_next;
    for (int lane = 0; lane < 2; lane++) begin
      a_lower[lane] <= lane_lower_next[lane][1:0];
    end
    a_length <= lane_length_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      lane_active <= 2'd0;
      lane_new <= 2'd0;
      lane_end <= 2'd0;
      first_lane <= 1'b0;
      a_port <= 2'd0;
      a_pending <= 2'd0;
      a_arriving <= 2'd0;
      a_held <= 2'd0;
    end else if (pop) begin
      a_valid <= 1'b1;
      lane_active <= lane_active_next;
      lane_new <= lane_new_next;
      lane_end <= lane_end_next;
      first_lane <= first_exists ? first_owner : second_owner;
      a_port <= lane_port_next;
      for (int lane = 0; lane < 2; lane++) begin
        a_arriving[lane] <= lane_new_next[lane] && lookup_grant[lane_port_next[lane]];
        a_pending[lane] <= lane_new_next[lane] && !lookup_grant[lane_port_next[lane]];
      end
      a_held <= 2'd0;
    end else if (a_move) begin
      a_valid <= 1'b0;
      a_arriving <= 2'd0;
      a_held <= 2'd0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (a_pending[lane]) begin
          a_port[lane] <= 1'b1;
        end
        a_held[lane] <= a_held[lane] || a_arriving[lane];
      end
      a_arriving <= a_pending;
      a_pending <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (a_arriving[lane] && !a_move) begin
        a_context[lane] <= lookup_data[a_port[lane]][25:0];
      end
    end
  end

  assign a_ready = a_pending == 2'd0;
  assign a_move = a_valid && a_ready && b_free;
  assign a_free = !a_valid || a_move;

  // TAG CHECK
  // Done bits hold every part ended by a completion that has left stage B, and the
  // comparison with stage B covers the rest, so a check needs nothing older. With every
  // window left, the active window has been left too and no completion passes, so the
  // parts sent without a header then take no late completion of its tags.
  logic [1:0] b_new;
  logic [1:0][13:0] b_tag;
  logic [1:0] b_ends;
  logic [TAG_BITS:0] in_use;
  logic [1:0] check_next;
  logic [1:0] carries_last_next;

  assign in_use = tail - head;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [TAG_BITS-1:0] distance;
      logic window_ok;
      logic range_ok;
      logic ended_ahead;
      done_index[lane] = a_tag[lane][TAG_BITS-1:0];
      distance = a_tag[lane][TAG_BITS-1:0] - head[TAG_BITS-1:0];
      window_ok = a_tag[lane][13:TAG_BITS] == active_window && !windows_exhausted;
      range_ok = {1'b0, distance} < in_use;
      ended_ahead = (b_ends[0] && b_tag[0] == a_tag[lane]) || (b_ends[1] && b_tag[1] == a_tag[lane]);
      check_next[lane] = window_ok && range_ok && !done_lookup[lane] && !ended_ahead;
      carries_last_next[lane] = {1'b0, a_count[lane]} + {12'd0, a_lower[lane]} <= {2'b0, a_length[lane], 2'b0};
    end
  end

  // STAGE B
  logic [1:0] b_check;
  logic [1:0] b_carries_last;
  logic [1:0][2:0] b_status;
  logic [1:0][12:0] b_count;
  logic [1:0][25:0] b_context;
  logic b_first;
  logic clock_b;

  crb_clock_gate u_gate_b (
    .clk         (clk),
    .enable      (a_move),
    .test_enable (scan_en),
    .clk_gated   (clock_b)
  );

  always_ff @(posedge clock_b) begin
    b_tag <= a_tag;
    b_check <= check_next;
    b_carries_last <= carries_last_next;
    b_status <= a_status;
    b_count <= a_count;
    for (int lane = 0; lane < 2; lane++) begin
      b_context[lane] <= a_held[lane] ? a_context[lane] : lookup_data[a_port[lane]][25:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_new <= 2'd0;
      b_first <= 1'b0;
    end else if (a_move) begin
      b_valid <= 1'b1;
      b_new <= lane_new;
      b_first <= first_lane;
    end else if (b_finish) begin
      b_valid <= 1'b0;
      b_new <= 2'd0;
    end
  end

  // COMPLETION OUTCOME
  logic b_second;
  logic [1:0] accept;
  logic [1:0] is_error;
  logic [1:0] is_timeout;
  logic [1:0] length_ok;
  logic [1:0] check_final;
  logic [1:0] keep_lines;
  logic leading_accept;
  logic leading_ends;
  logic trailing_check;
  logic trailing_accept;
  logic trailing_ends;

  assign b_second = !b_first;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [15:0] part_end;
      part_end = {b_context[lane][9:0], b_context[lane][15:10]} + {6'd0, b_context[lane][25:16]};
      lane_first_line[lane] = 10'((part_end - {3'd0, b_count[lane]}) >> 6);
      lane_second_line[lane] = 10'((part_end + 16'd64 - {3'd0, b_count[lane]}) >> 6);
      is_error[lane] = b_status[lane] != 3'b000;
      is_timeout[lane] = b_status[lane] == 3'b111;
      length_ok[lane] = b_count[lane] != 13'd0 && b_count[lane] <= {3'd0, b_context[lane][25:16]};
    end
  end

  // Two completions of one tag in one beat go in beat order.
  assign leading_accept = b_new[b_first] && b_check[b_first] && (is_error[b_first] || length_ok[b_first]);
  assign leading_ends = leading_accept && (is_error[b_first] || b_carries_last[b_first]);
  assign trailing_check = b_check[b_second] && !(leading_ends && b_tag[b_first] == b_tag[b_second]);
  assign trailing_accept = b_new[b_second] && trailing_check && (is_error[b_second] || length_ok[b_second]);
  assign trailing_ends = trailing_accept && (is_error[b_second] || b_carries_last[b_second]);

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (b_first == 1'(lane)) begin
        check_final[lane] = b_check[lane];
        accept[lane] = leading_accept;
        b_ends[lane] = leading_ends;
      end else begin
        check_final[lane] = trailing_check;
        accept[lane] = trailing_accept;
        b_ends[lane] = trailing_ends;
      end
      lane_write[lane] = b_new[lane] ? accept[lane] && !is_error[lane] : keep_lines[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_lines <= 2'd0;
    end else if (b_finish) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (b_new[lane]) begin
          keep_lines[lane] <= accept[lane] && !is_error[lane];
        end
      end
    end
  end

  assign b_send = b_valid && c_free;
  assign b_finish = b_send && lines_fit;
  assign b_free = !b_valid || b_finish;

  assign end_valid[0] = b_finish && b_ends[0];
  assign end_valid[1] = b_finish && b_ends[1];
  assign end_index[0] = b_tag[0][TAG_BITS-1:0];
  assign end_index[1] = b_tag[1][TAG_BITS-1:0];

  // STAGE C EVENTS
  // An error waits here until the lines of its beat have been taken by the buffer, so the
  // release engine counts them among the writes ahead of it.
  logic [1:0] event_valid;
  logic [1:0][TAG_BITS-1:0] event_index;
  logic event_push;

  assign event_push = event_valid != 2'd0 && lines_clear && error_space;
  assign events_clear = event_valid == 2'd0 || (event_push && event_valid != 2'd3);
  assign c_free = lines_clear && events_clear;
  assign error_valid = event_push;
  assign error_index = event_valid[0] ? event_index[0] : event_index[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 2'd0;
    end else if (b_finish) begin
      event_valid <= b_ends & is_error;
    end else if (event_push) begin
      if (event_valid[0]) begin
        event_valid[0] <= 1'b0;
      end else begin
        event_valid[1] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_finish) begin
      event_index[0] <= b_tag[0][TAG_BITS-1:0];
      event_index[1] <= b_tag[1][TAG_BITS-1:0];
    end
  end

  // COUNTS
  logic [1:0] drop_tag;
  logic [1:0] drop_length;
  logic [1:0] error_seen;
  logic [1:0] timeout_seen;

  assign drop_tag = b_new & ~check_final;
  assign drop_length = b_new & check_final & ~is_error & ~length_ok;
  assign error_seen = accept & is_error & ~is_timeout;
  assign timeout_seen = accept & is_timeout;

  always_ff @(posedge clk) begin
    if (!rst_n || !b_finish) begin
      count_drop_tag <= 2'd0;
      count_drop_length <= 2'd0;
      count_error <= 2'd0;
      count_timeout <= 2'd0;
      timeout <= 1'b0;
    end else begin
      count_drop_tag <= 2'(drop_tag[0]) + 2'(drop_tag[1]);
      count_drop_length <= 2'(drop_length[0]) + 2'(drop_length[1]);
      count_error <= 2'(error_seen[0]) + 2'(error_seen[1]);
      count_timeout <= 2'(timeout_seen[0]) + 2'(timeout_seen[1]);
      timeout <= timeout_seen != 2'd0;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && skid_count == 2'd2));
    end
  end

endmodule
