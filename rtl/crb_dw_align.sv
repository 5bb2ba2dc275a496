// Doubleword realigner that rotates completion payload into whole ring lines in two lanes.
module crb_dw_align (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [511:0]          beat_data,
  input  logic [1:0]            lane_active,
  input  logic [1:0]            lane_new,
  input  logic [1:0]            lane_end,
  input  logic [1:0][15:0]      lane_mask,         // payload doublewords of the beat
  input  logic [1:0][3:0]       lane_shift,
  input  logic                  first_lane,        // lane of the beat's first completion
  input  logic                  a_move,
  input  logic [1:0]            lane_write,
  input  logic [1:0][9:0]       lane_first_line,   // line of a new completion's first byte
  input  logic [1:0][9:0]       lane_second_line,
  input  logic                  b_send,
  input  logic                  b_finish,
  output logic                  lines_fit,
  output logic [1:0]            line_valid,
  output logic [1:0][9:0]       line_index,
  output logic [1:0][511:0]     line_data,
  input  logic [1:0]            line_accept,
  output logic                  lines_clear
);

  // ROTATE
  // Doubleword p of the beat goes to line position p + shift, modulo 16. Positions at or
  // above the shift continue the lane's open line, those below it start the next one.
  logic [1:0][511:0] rotated_next;
  logic [1:0][15:0] mask_next;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int position = 0; position < 16; position++) begin
        rotated_next[lane][position*32 +: 32] = beat_data[((position - 32'(lane_shift[lane])) & 15)*32 +: 32];
        mask_next[lane][position] = lane_mask[lane][(position - 32'(lane_shift[lane])) & 15];
      end
    end
  end

  // STAGE B
  logic [1:0][511:0] rotated;
  logic [1:0][15:0] mask;
  logic [1:0][3:0] shift;
  logic [1:0] active;
  logic [1:0] new_completion;
  logic [1:0] ends;
  logic first;
  logic [3:0] sent;
  logic [1:0] clock_rotated;

  for (genvar lane = 0; lane < 2; lane++) begin : g_rotated
    crb_clock_gate u_gate (
      .clk         (clk),
      .enable      (a_move && lane_active[lane]),
      .test_enable (scan_en),
      .clk_gated   (clock_rotated[lane])
    );

    logic [511:0] rotated_q;
    logic [15:0] mask_q;
    logic [3:0] shift_q;

    always_ff @(posedge clock_rotated[lane]) begin
      rotated_q <= rotated_next[lane];
      mask_q <= mask_next[lane];
      shift_q <= lane_shift[lane];
    end

    assign rotated[lane] = rotated_q;
    assign mask[lane] = mask_q;
    assign shift[lane] = shift_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 2'd0;
      new_completion <= 2'd0;
      ends <= 2'd0;
      first <= 1'b0;
    end else if (a_move) begin
      active <= lane_active;
      new_completion <= lane_new;
      ends <= lane_end;
      first <= first_lane;
    end else if (b_finish) begin
      active <= 2'd0;
    end
  end

  // LINE ASSEMBLY
  logic [1:0][511:0] accumulated;
  logic [1:0] open_line;
  logic [1:0][9:0] open_index;

  logic [1:0][15:0] current_part;
  logic [1:0] has_current;
  logic [1:0] has_next;
  logic [1:0] open_now;
  logic [1:0] current_emit;
  logic [1:0] next_emit;
  logic [1:0][9:0] current_index;
  logic [1:0][9:0] next_index;
  logic [1:0][511:0] current_line;
  logic [1:0][511:0] accumulated_next;
  logic [1:0] open_after;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int position = 0; position < 16; position++) begin
        current_part[lane][position] = 4'(position) >= shift[lane];
      end
      has_current[lane] = |(mask[lane] & current_part[lane]);
      has_next[lane] = |(mask[lane] & ~current_part[lane]);
      open_now[lane] = !new_completion[lane] && open_line[lane];
      current_emit[lane] = active[lane] && (has_current[lane] || open_now[lane]) && (mask[lane][15] || ends[lane]);
      next_emit[lane] = active[lane] && ends[lane] && has_next[lane];
      open_after[lane] = !ends[lane] && (has_next[lane] || ((has_current[lane] || open_now[lane]) && !mask[lane][15]));
      if (new_completion[lane]) begin
        current_index[lane] = lane_first_line[lane];
        next_index[lane] = has_current[lane] ? lane_second_line[lane] : lane_first_line[lane];
      end else begin
        current_index[lane] = open_index[lane];
        next_index[lane] = open_index[lane] + 10'd1;
      end
      for (int position = 0; position < 16; position++) begin
        if (mask[lane][position] && current_part[lane][position]) begin
          current_line[lane][position*32 +: 32] = rotated[lane][position*32 +: 32];
        end else begin
          current_line[lane][position*32 +: 32] = accumulated[lane][position*32 +: 32];
        end
        if (mask[lane][position]) begin
          accumulated_next[lane][position*32 +: 32] = rotated[lane][position*32 +: 32];
        end else begin
          accumulated_next[lane][position*32 +: 32] = accumulated[lane][position*32 +: 32];
        end
      end
    end
  end

  logic [1:0] clock_accumulated;

  for (genvar lane = 0; lane < 2; lane++) begin : g_accumulated
    crb_clock_gate u_gate (
      .clk         (clk),
      .enable      (b_finish && active[lane]),
      .test_enable (scan_en),
      .clk_gated   (clock_accumulated[lane])
    );

    logic [511:0] accumulated_q;

    always_ff @(posedge clock_accumulated[lane]) begin
      accumulated_q <= accumulated_next[lane];
    end

    assign accumulated[lane] = accumulated_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_line <= 2'd0;
      open_index <= '0;
    end else if (b_finish) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (active[lane]) begin
          open_line[lane] <= open_after[lane];
          if (current_emit[lane] || !(has_current[lane] || open_now[lane])) begin
            open_index[lane] <= next_index[lane];
          end else begin
            open_index[lane] <= current_index[lane];
          end
        end
      end
    end
  end

  // LINE CHOICE
  // Candidates in beat order: first lane's open and next line, then the second lane's. Two
  // go a cycle, so a beat with more holds stage B for a second cycle.
  logic second;
  logic [3:0] candidate;
  logic [3:0] unsent;
  logic [1:0] pick_valid;
  logic [1:0][1:0] pick;
  logic [3:0] picked;

  assign second = !first;
  assign candidate = {next_emit[second], current_emit[second], next_emit[first], current_emit[first]};
  assign unsent = candidate & ~sent;

  always_comb begin
    pick_valid = 2'd0;
    pick = '0;
    for (int index = 3; index >= 0; index--) begin
      if (unsent[index]) begin
        pick_valid[1] = pick_valid[0];
        pick[1] = pick[0];
        pick_valid[0] = 1'b1;
        pick[0] = 2'(index);
      end
    end
    picked = 4'd0;
    for (int slot = 0; slot < 2; slot++) begin
      if (pick_valid[slot]) begin
        picked[pick[slot]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 4'd0;
    end else if (b_finish) begin
      sent <= 4'd0;
    end else if (b_send) begin
      sent <= sent | picked;
    end
  end

  // LINE COUNT AHEAD
  // Whether a beat fits in one cycle is judged while it is still in stage A, against the
  // lane state it will meet, so the hold of stage B starts from a flop. A beat that does
  // not fit has at most two lines left after its first cycle.
  logic [1:0] ahead_open;
  logic [1:0][15:0] ahead_part;
  logic [1:0] ahead_current;
  logic [1:0] ahead_next;
  logic [2:0] ahead_count;

  always_comb begin
    ahead_count = 3'd0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int position = 0; position < 16; position++) begin
        ahead_part[lane][position] = 4'(position) >= lane_shift[lane];
      end
      ahead_open[lane] = !lane_new[lane] && (active[lane] ? open_after[lane] : open_line[lane]);
      ahead_current[lane] = lane_active[lane] && (|(mask_next[lane] & ahead_part[lane]) || ahead_open[lane]) && (mask_next[lane][15] || lane_end[lane]);
      ahead_next[lane] = lane_active[lane] && lane_end[lane] && |(mask_next[lane] & ~ahead_part[lane]);
      ahead_count = ahead_count + 3'(ahead_current[lane]) + 3'(ahead_next[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_fit <= 1'b1;
    end else if (a_move) begin
      lines_fit <= ahead_count <= 3'd2;
    end else if (b_send) begin
      lines_fit <= 1'b1;
    end
  end

  // STAGE C
  logic [1:0] owner;
  logic [1:0] slot_valid;
  logic [1:0][9:0] slot_index;
  logic [1:0][511:0] slot_data;
  logic [1:0] clock_slot;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      owner[slot] = pick[slot][1] ? second : first;
      slot_valid[slot] = pick_valid[slot] && lane_write[owner[slot]];
      slot_index[slot] = pick[slot][0] ? next_index[owner[slot]] : current_index[owner[slot]];
      slot_data[slot] = pick[slot][0] ? rotated[owner[slot]] : current_line[owner[slot]];
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    crb_clock_gate u_gate (
      .clk         (clk),
      .enable      (b_send && slot_valid[slot]),
      .test_enable (scan_en),
      .clk_gated   (clock_slot[slot])
    );

    logic [9:0] index_q;
    logic [511:0] data_q;

    always_ff @(posedge clock_slot[slot]) begin
      index_q <= slot_index[slot];
      data_q <= slot_data[slot];
    end

    assign line_index[slot] = index_q;
    assign line_data[slot] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 2'd0;
    end else if (b_send) begin
      line_valid <= slot_valid;
    end else begin
      line_valid <= line_valid & ~line_accept;
    end
  end

  assign lines_clear = (!line_valid[0] || line_accept[0]) && (!line_valid[1] || line_accept[1]);

  // CHECKS
  // A beat finishes with at most two lines in its last cycle.
  always_ff @(posedge clk) begin
    if (rst_n && b_finish) begin
      assert (3'(unsent[0]) + 3'(unsent[1]) + 3'(unsent[2]) + 3'(unsent[3]) <= 3'd2);
    end
  end

endmodule
