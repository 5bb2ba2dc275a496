// Request allocator that splits requests into parts and gives each a tag, ring lines, a context and a header.
module crb_req_alloc #(
  parameter int TAG_WINDOW = 1024
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [63:0]                      req_addr,
  input  logic [8:0]                       req_len,
  input  logic [3:0]                       req_queue,
  input  logic                             req_valid,
  output logic                             req_ready,
  output logic [127:0]                     hdr_data,
  output logic                             hdr_valid,
  input  logic                             hdr_ready,
  input  logic [13-$clog2(TAG_WINDOW):0]   settings_base,
  input  logic                             settings_new,
  input  logic                             timeout,
  input  logic [$clog2(TAG_WINDOW):0]      head,
  input  logic [10:0]                      read_pointer,
  output logic [$clog2(TAG_WINDOW):0]      tail,
  output logic [13-$clog2(TAG_WINDOW):0]   active_window,
  output logic                             windows_exhausted,
  output logic                             idle,
  output logic                             write_valid,
  output logic [$clog2(TAG_WINDOW)-1:0]    write_index,
  output logic [31:0]                      write_data,
  input  logic                             write_grant
);

  localparam int TAG_BITS = $clog2(TAG_WINDOW);
  localparam int BASE_BITS = 14 - TAG_BITS;
  localparam int WINDOWS = 1 << BASE_BITS;

  // REQUEST SKID
  // A full skid takes no request, and a full header output takes no part, so their counts
  // alone pick the source of their first entries.
  logic [1:0] skid_count;
  logic [1:0] skid_kept;
  logic [1:0] skid_count_next;
  logic request_push;
  logic request_pop;
  logic [1:0] skid_load;
  logic [63:0] skid_addr;
  logic [8:0] skid_len;
  logic [3:0] skid_queue;

  assign request_push = req_valid && req_ready;
  assign skid_kept = skid_count - {1'b0, request_pop};
  assign skid_count_next = skid_kept + {1'b0, request_push};
  assign skid_load[0] = (request_pop && skid_count == 2'd2) || (request_push && skid_kept == 2'd0);
  assign skid_load[1] = request_push && skid_kept == 2'd1;

  logic [76:0] port_word;
  logic [1:0][76:0] skid_word;

  assign port_word = {req_queue, req_len, req_addr};

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic clock_entry;
    logic [76:0] word_q;

    crb_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_load[entry]),
      .test_enable (scan_en),
      .clk_gated   (clock_entry)
    );

    always_ff @(posedge clock_entry) begin
      if (entry == 0 && skid_count == 2'd2) begin
        word_q <= skid_word[1];
      end else begin
        word_q <= port_word;
      end
    end

    assign skid_word[entry] = word_q;
  end

  assign {skid_queue, skid_len, skid_addr} = skid_word[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  // SPLIT
  // A request that crosses 4 KB is cut there. One that spans more than 128 doublewords is
  // cut at its first 64-byte boundary. Both parts are sized from the request itself, the
  // second one while the first is being sent.
  logic part_valid;
  logic [63:0] part_addr;
  logic [9:0] part_bytes;
  logic [7:0] part_dwords;
  logic [3:0] part_first_be;
  logic [3:0] part_last_be;
  logic [3:0] part_queue;
  logic part_continuation;
  logic part_split;
  logic second_pending;
  logic emit;
  logic part_free;
  logic load_part;

  logic [63:0] head_addr;
  logic cross_page;
  logic wide;
  logic split;

  assign head_addr = skid_addr;
  assign cross_page = {1'b0, head_addr[11:0]} + {4'd0, skid_len} > 13'd4095;
  assign wide = {8'd0, head_addr[1:0]} + {1'b0, skid_len} > 10'd511;
  assign split = cross_page || wide;

  // Each kind of part is sized on its own, and the choice comes last.
  logic [9:0] whole_dwords;
  logic [9:0] second_end;
  logic [63:0] second_addr;
  logic [63:0] next_addr;
  logic [9:0] next_bytes;
  logic [1:0] next_start_byte;
  logic [3:0] next_lines;
  logic [7:0] next_last_dword;
  logic [1:0] next_last_byte;
  logic next_single;

  assign whole_dwords = {8'd0, head_addr[1:0]} + {1'b0, skid_len};
  assign second_end = cross_page ? {1'b0, skid_len} - 10'd512 + {1'b0, head_addr[8:0]} : {1'b0, skid_len} - 10'd64 + {4'd0, head_addr[5:0]};
  assign second_addr = cross_page ? {head_addr[63:12] + 52'd1, 12'd0} : {head_addr[63:6] + 58'd1, 6'd0};

  always_comb begin
    next_addr = head_addr;
    next_start_byte = head_addr[1:0];
    if (second_pending) begin
      next_addr = second_addr;
      next_bytes = second_end + 10'd1;
      next_start_byte = 2'd0;
      next_lines = second_end[9:6];
      next_last_dword = second_end[9:2];
      next_last_byte = second_end[1:0];
    end else if (cross_page) begin
      next_bytes = 10'd512 - {1'b0, head_addr[8:0]};
      next_lines = 4'd7 - {1'b0, head_addr[8:6]};
      next_last_dword = 8'd127 - {1'b0, head_addr[8:2]};
      next_last_byte = 2'd3;
    end else if (wide) begin
      next_bytes = 10'd64 - {4'd0, head_addr[5:0]};
      next_lines = 4'd0;
      next_last_dword = 8'd15 - {4'd0, head_addr[5:2]};
      next_last_byte = 2'd3;
    end else begin
      next_bytes = {1'b0, skid_len} + 10'd1;
      next_lines = 4'(({4'd0, head_addr[5:0]} + {1'b0, skid_len}) >> 6);
      next_last_dword = whole_dwords[9:2];
      next_last_byte = whole_dwords[1:0];
    end
    next_single = next_last_dword == 8'd0;
  end

  assign part_free = !part_valid || emit;
  assign load_part = skid_count != 2'd0 && part_free;
  assign request_pop = load_part && (second_pending || !split);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      if (load_part) begin
        part_valid <= 1'b1;
        second_pending <= !second_pending && split;
      end else if (emit) begin
        part_valid <= 1'b0;
      end
    end
  end

  logic clock_part;

  crb_clock_gate u_gate_part (
    .clk         (clk),
    .enable      (load_part),
    .test_enable (scan_en),
    .clk_gated   (clock_part)
  );

  always_ff @(posedge clock_part) begin
    part_addr <= next_addr;
    part_bytes <= next_bytes;
    part_dwords <= next_last_dword + 8'd1;
    part_first_be <= (4'hF << next_start_byte) & (next_single ? 4'hF >> (2'd3 - next_last_byte) : 4'hF);
    part_last_be <= next_single ? 4'h0 : 4'hF >> (2'd3 - next_last_byte);
    part_queue <= skid_queue;
    part_continuation <= second_pending;
    part_split <= !second_pending && split;
  end

  // ALLOCATION
  // A part goes out when a tag and its lines are free, the header output has room and its
  // context write wins its bank. The context then lands at the edge that moves the tail.
  // The line tail after the waiting part is kept beside it, so no adder follows the grant.
  // With every window left, the parts still held go out the same way but send no header,
  // and the release flags their packets, so every accepted request still gets its packet.
  logic [TAG_BITS:0] tail_pointer;
  logic [10:0] line_tail;
  logic [10:0] part_line_end;
  logic [TAG_BITS:0] tags_in_use;
  logic [10:0] lines_with_part;
  logic header_room;
  logic timeout_pending;
  logic exhausted;
  logic can_emit;
  logic can_send;
  logic send;

  assign tags_in_use = tail_pointer - head;
  assign lines_with_part = part_line_end - read_pointer;
  assign can_emit = part_valid && !tags_in_use[TAG_BITS] && lines_with_part <= 11'd1024 && header_room && !timeout_pending;
  assign can_send = can_emit && !exhausted;
  assign emit = can_emit && write_grant;
  assign send = can_send && write_grant;

  assign write_valid = can_emit;
  assign write_index = tail_pointer[TAG_BITS-1:0];
  assign write_data = {part_split, part_continuation, part_queue, part_bytes, part_addr[5:0], line_tail[9:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_pointer <= '0;
      line_tail <= 11'd0;
      part_line_end <= 11'd0;
    end else begin
      if (emit) begin
        tail_pointer <= tail_pointer + 1'b1;
        line_tail <= part_line_end;
      end
      if (load_part) begin
        part_line_end <= (part_valid ? part_line_end : line_tail) + {7'd0, next_lines} + 11'd1;
      end
    end
  end

  assign tail = tail_pointer;

  // HEADER OUTPUT
  logic [1:0] header_count;
  logic [1:0] header_kept;
  logic header_pop;
  logic [1:0] header_load;
  logic [1:0][127:0] header_entry;
  logic [127:0] header_new;

  assign header_new = {22'd0, part_bytes, active_window, tail_pointer[TAG_BITS-1:0], part_last_be, part_first_be, {2'd0, part_dwords}, part_addr};
  assign header_room = header_count != 2'd2;
  assign header_pop = hdr_valid && hdr_ready;
  assign header_kept = header_count - {1'b0, header_pop};
  assign header_load[0] = (header_pop && header_count == 2'd2) || (send && header_kept == 2'd0);
  assign header_load[1] = send && header_kept == 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_count <= 2'd0;
      hdr_valid <= 1'b0;
    end else begin
      header_count <= header_kept + {1'b0, send};
      hdr_valid <= header_kept + {1'b0, send} != 2'd0;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_header
    logic clock_entry;
    logic [127:0] header_q;

    crb_clock_gate u_gate (
      .clk         (clk),
      .enable      (header_load[entry]),
      .test_enable (scan_en),
      .clk_gated   (clock_entry)
    );

    always_ff @(posedge clock_entry) begin
      if (entry == 0 && header_count == 2'd2) begin
        header_q <= header_entry[1];
      end else begin
        header_q <= header_new;
      end
    end

    assign header_entry[entry] = header_q;
  end

  assign hdr_data = header_entry[0];

  // WINDOWS AND SETTINGS
  // A timeout freezes the allocator until the head meets the tail, then the window is left
  // for good. A new base waits until nothing is held or outstanding.
  logic settings_seen;
  logic settings_pending;
  logic [BASE_BITS-1:0] held_base;
  logic [WINDOWS-1:0] retired;
  logic drained;
  logic quiet;
  logic timeout_move;
  logic settings_apply;
  logic [WINDOWS-1:0] retired_next;
  logic [BASE_BITS-1:0] search_start;
  logic found;
  logic [BASE_BITS-1:0] choice;

  // Registered, so the window search starts from flops. It can be a cycle late but never
  // early, because a part sent in the cycle clears it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b1;
    end else begin
      drained <= tail_pointer == head && !emit;
    end
  end

  assign quiet = drained && skid_count == 2'd0 && !part_valid;
  assign timeout_move = timeout_pending && drained;
  assign settings_apply = settings_pending && quiet && !timeout_pending;

  always_comb begin
    retired_next = retired;
    if (timeout_move) begin
      retired_next[active_window] = 1'b1;
    end
    search_start = settings_apply ? held_base : active_window + 1'b1;
    found = 1'b0;
    choice = search_start;
    for (int step = WINDOWS - 1; step >= 0; step--) begin
      if (!retired_next[search_start + BASE_BITS'(step)]) begin
        found = 1'b1;
        choice = search_start + BASE_BITS'(step);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_seen <= 1'b0;
      settings_pending <= 1'b0;
      held_base <= '0;
      timeout_pending <= 1'b0;
      exhausted <= 1'b0;
      retired <= '0;
      active_window <= '0;
    end else begin
      if (settings_new) begin
        settings_pending <= 1'b1;
        held_base <= settings_base;
      end else if (settings_apply) begin
        settings_pending <= 1'b0;
      end
      if (settings_apply) begin
        settings_seen <= 1'b1;
      end
      if (timeout) begin
        timeout_pending <= 1'b1;
      end else if (timeout_move) begin
        timeout_pending <= 1'b0;
      end
      if (timeout_move || settings_apply) begin
        retired <= retired_next;
        exhausted <= !found;
        if (found) begin
          active_window <= choice;
        end
      end
    end
  end

  assign windows_exhausted = exhausted;
  assign idle = quiet;

  // READY
  // Judged on the free space alone, so it can come from a flop. Both outcomes of this
  // cycle's grant are sized ahead of it. It stays low in the cycle a window is chosen, so
  // the search does not reach it.
  logic [TAG_BITS:0] tags_now;
  logic [TAG_BITS:0] tags_after;
  logic [10:0] lines_now;
  logic space_now;
  logic space_after;
  logic settings_pending_next;
  logic timeout_pending_next;
  logic settings_seen_next;

  assign tags_now = tags_in_use;
  assign tags_after = tail_pointer + 1'b1 - head;
  assign lines_now = line_tail - read_pointer;
  assign space_now = tags_now <= (TAG_BITS+1)'(TAG_WINDOW - 2) && lines_now <= 11'd1015;
  assign space_after = tags_after <= (TAG_BITS+1)'(TAG_WINDOW - 2) && lines_with_part <= 11'd1015;
  assign settings_pending_next = settings_new || (settings_pending && !settings_apply);
  assign timeout_pending_next = timeout || (timeout_pending && !timeout_move);
  assign settings_seen_next = settings_seen || settings_apply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= settings_seen_next && !settings_pending_next && !timeout_pending_next && !exhausted &&
                   !settings_apply && !timeout_move && skid_count_next <= 2'd1 && (emit ? space_after : space_now);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(request_push && skid_count == 2'd2));
      assert (!(send && header_count == 2'd2));
    end
  end

endmodule
