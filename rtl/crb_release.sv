// Release engine that reads the ring in request order, line by line as the lines land.
module crb_release #(
  parameter int TAG_WINDOW = 1024
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [$clog2(TAG_WINDOW):0]        tail,
  input  logic                               exhausted,       // every window left: parts from the head on have no header
  output logic [$clog2(TAG_WINDOW):0]        head,
  output logic [10:0]                        read_pointer,
  output logic                               prefetch_valid,
  output logic [$clog2(TAG_WINDOW)-1:0]      prefetch_index,
  input  logic                               prefetch_grant,
  /* verilator lint_off UNUSEDSIGNAL */
  // The start line is not needed: parts follow each other in the ring without a gap.
  input  logic [31:0]                        prefetch_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][$clog2(TAG_WINDOW)-1:0] done_index,
  output logic [1:0]                         done_lookup,
  input  logic [1:0]                         end_valid,
  input  logic [1:0][$clog2(TAG_WINDOW)-1:0] end_index,
  input  logic                               error_valid,
  input  logic [$clog2(TAG_WINDOW)-1:0]      error_index,
  output logic                               error_space,
  input  logic [3:0]                         land,
  input  logic [3:0][7:0]                    land_address,
  input  logic [3:0][1:0]                    queue_count_next,
  output logic                               read_valid,
  output logic [9:0]                         read_line,
  output logic                               line_valid,      // read data arrives this cycle
  output logic                               line_merge,
  output logic                               line_own,
  output logic                               line_last,
  output logic [5:0]                         line_keep,
  output logic                               line_error,
  output logic [3:0]                         line_queue,
  output logic [5:0]                         line_offset,
  input  logic                               line_taken,
  output logic                               idle
);

  localparam int TAG_BITS = $clog2(TAG_WINDOW);
  localparam int SLOT_BITS = TAG_BITS - 2;
  localparam int SLOTS = TAG_WINDOW / 4;

  // STATE
  logic [TAG_BITS:0] head_pointer;
  logic [TAG_BITS:0] prefetch_pointer;
  logic [10:0] line_pointer;
  logic [3:0][7:0] bank_pointer;             // next line to read in each bank
  logic [3:0][SLOT_BITS-1:0] error_pointer;  // next tag from the head in each tag bank
  logic [3:0] line_in_part;
  logic [1:0] credit;
  logic [5:0] packet_offset;
  logic written_current;                     // the line at the read pointer has landed
  logic error_current;                       // the head part has ended in error

  // CONTEXT QUEUE
  logic [3:0][3:0] context_lines;            // lines less one
  logic [3:0][5:0] context_offset;
  logic [3:0][5:0] context_end;              // position of the last byte in the last line
  logic [3:0][3:0] context_queue;
  logic [3:0] context_continuation;
  logic [3:0] context_split;
  logic [2:0] context_count;
  logic prefetch_arriving;

  // RELEASE DECISION
  // Every term is a flop or a registered lookup, so the cycle that moves the head only
  // selects among stored values. With every window left, the parts from the head on were
  // sent without a header and go without their lines, flagged.
  logic [1:0] line_bank;
  logic [1:0] head_bank;
  logic context_valid;
  logic line_ready;
  logic read;
  logic last_in_part;
  logic advance;

  assign line_bank = line_pointer[1:0];
  assign head_bank = head_pointer[1:0];
  assign context_valid = context_count != 3'd0;
  assign line_ready = written_current || error_current || exhausted;
  assign read = context_valid && credit != 2'd0 && line_ready;
  assign last_in_part = line_in_part == context_lines[0];
  assign advance = read && last_in_part;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_pointer <= 11'd0;
      bank_pointer <= '0;
      line_in_part <= 4'd0;
      head_pointer <= '0;
      error_pointer <= '0;
    end else begin
      if (read) begin
        line_pointer <= line_pointer + 11'd1;
        bank_pointer[line_bank] <= bank_pointer[line_bank] + 8'd1;
        line_in_part <= last_in_part ? 4'd0 : line_in_part + 4'd1;
      end
      if (advance) begin
        head_pointer <= head_pointer + 1'b1;
        error_pointer[head_bank] <= error_pointer[head_bank] + 1'b1;
      end
    end
  end

  assign head = head_pointer;
  assign read_pointer = line_pointer;
  assign read_valid = read;
  assign read_line = line_pointer[9:0];

  // PREFETCH
  // Only tags below the allocator's tail are read, and the tail moves only when the context
  // write has landed.
  logic [2:0] context_kept;
  logic [9:0] part_end;

  assign prefetch_valid = prefetch_pointer != tail && context_count + {2'b0, prefetch_arriving} < 3'd4;
  assign prefetch_index = prefetch_pointer[TAG_BITS-1:0];
  assign context_kept = context_count - {2'b0, advance};
  assign part_end = {4'd0, prefetch_data[15:10]} + prefetch_data[25:16] - 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_pointer <= '0;
      prefetch_arriving <= 1'b0;
      context_count <= 3'd0;
    end else begin
      if (prefetch_grant) begin
        prefetch_pointer <= prefetch_pointer + 1'b1;
      end
      prefetch_arriving <= prefetch_grant;
      context_count <= context_kept + {2'b0, prefetch_arriving};
    end
  end

  logic clock_context;

  crb_clock_gate u_gate_context (
    .clk         (clk),
    .enable      (prefetch_arriving || advance),
    .test_enable (scan_en),
    .clk_gated   (clock_context)
  );

  always_ff @(posedge clock_context) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (prefetch_arriving && context_kept == 3'(entry)) begin
        context_lines[entry] <= part_end[9:6];
        context_offset[entry] <= prefetch_data[15:10];
        context_end[entry] <= part_end[5:0];
        context_queue[entry] <= prefetch_data[29:26];
        context_continuation[entry] <= prefetch_data[30];
        context_split[entry] <= prefetch_data[31];
      end else if (advance && entry < 3) begin
        context_lines[entry] <= context_lines[entry+1];
        context_offset[entry] <= context_offset[entry+1];
        context_end[entry] <= context_end[entry+1];
        context_queue[entry] <= context_queue[entry+1];
        context_continuation[entry] <= context_continuation[entry+1];
        context_split[entry] <= context_split[entry+1];
      end
    end
  end

  // WRITTEN BITS
  // Set from a register a cycle after the bank write, which keeps the bank arbitration off
  // the clock gate enables of the flag groups. A read of the line comes two cycles later at
  // the earliest, even for a part that ended in error.
  logic [3:0][255:0] written;
  logic [3:0] landed;
  logic [3:0][7:0] landed_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed <= 4'd0;
    end else begin
      landed <= land;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (land[bank]) begin
        landed_address[bank] <= land_address[bank];
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_written
    crb_flag_bank #(
      .DEPTH (256),
      .SETS  (1)
    ) u_flags (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .set_valid     (landed[bank]),
      .set_address   (landed_address[bank]),
      .clear_valid   (read && line_bank == 2'(bank)),
      .clear_address (line_pointer[9:2]),
      .flags         (written[bank])
    );
  end

  // DONE AND ERROR BITS
  // Done marks a part that has ended, for the completion checks. Error lets the rest of a
  // part go without its lines, so it is set only after the part's earlier writes landed.
  logic [3:0][SLOTS-1:0] done;
  logic [3:0][SLOTS-1:0] error;
  logic error_fire;
  logic [1:0][TAG_BITS-1:0] error_entry_index;

  for (genvar bank = 0; bank < 4; bank++) begin : g_tag_flags
    logic [1:0] end_here;
    logic [1:0][SLOT_BITS-1:0] end_slot;

    assign end_here[0] = end_valid[0] && end_index[0][1:0] == 2'(bank);
    assign end_here[1] = end_valid[1] && end_index[1][1:0] == 2'(bank);
    assign end_slot[0] = end_index[0][TAG_BITS-1:2];
    assign end_slot[1] = end_index[1][TAG_BITS-1:2];

    crb_flag_bank #(
      .DEPTH (SLOTS),
      .SETS  (2)
    ) u_done (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .set_valid     (end_here),
      .set_address   (end_slot),
      .clear_valid   (advance && head_bank == 2'(bank)),
      .clear_address (head_pointer[TAG_BITS-1:2]),
      .flags         (done[bank])
    );

    crb_flag_bank #(
      .DEPTH (SLOTS),
      .SETS  (1)
    ) u_error (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .set_valid     (error_fire && error_entry_index[0][1:0] == 2'(bank)),
      .set_address   (error_entry_index[0][TAG_BITS-1:2]),
      .clear_valid   (advance && head_bank == 2'(bank)),
      .clear_address (head_pointer[TAG_BITS-1:2]),
      .flags         (error[bank])
    );
  end

  assign done_lookup[0] = done[done_index[0][1:0]][done_index[0][TAG_BITS-1:2]];
  assign done_lookup[1] = done[done_index[1][1:0]][done_index[1][TAG_BITS-1:2]];

  // REGISTERED LOOKUPS
  // The bits for the next cycle are looked up for both outcomes of this cycle's decision,
  // from pointers that are flops, and the decision only picks one. A bank pointer moves
  // only when its own bank is read, so the neighbour's pointer is already in place.
  logic [1:0] next_line_bank;
  logic [1:0] next_head_bank;
  logic written_here;
  logic written_after;
  logic error_here;
  logic error_after;

  assign next_line_bank = line_bank + 2'd1;
  assign next_head_bank = head_bank + 2'd1;
  assign written_here = written[line_bank][bank_pointer[line_bank]];
  assign written_after = written[next_line_bank][bank_pointer[next_line_bank]];
  assign error_here = error[head_bank][error_pointer[head_bank]];
  assign error_after = error[next_head_bank][error_pointer[next_head_bank]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_current <= 1'b0;
      error_current <= 1'b0;
    end else begin
      written_current <= read ? written_after : written_here;
      error_current <= advance ? error_after : error_here;
    end
  end

  // ERROR WAIT
  // Each waiting error holds, per bank, the number of queued writes ahead of it. Writes of
  // its tag accepted before it are among them, and the bit is set when all have landed.
  logic [1:0] error_count;
  logic [1:0][3:0][1:0] error_entry_pending;
  logic [1:0][3:0][1:0] pending_left;
  logic [1:0] error_kept;

  assign error_space = error_count != 2'd2;
  assign error_fire = error_count != 2'd0 && error_entry_pending[0] == '0;
  assign error_kept = error_count - {1'b0, error_fire};

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      for (int bank = 0; bank < 4; bank++) begin
        pending_left[entry][bank] = error_entry_pending[entry][bank];
        if (land[bank] && error_entry_pending[entry][bank] != 2'd0) begin
          pending_left[entry][bank] = error_entry_pending[entry][bank] - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count <= 2'd0;
      error_entry_pending <= '0;
    end else begin
      error_count <= error_kept + {1'b0, error_valid};
      error_entry_pending[0] <= error_fire ? pending_left[1] : pending_left[0];
      error_entry_pending[1] <= pending_left[1];
      if (error_valid) begin
        error_entry_pending[error_kept[0]] <= queue_count_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (error_fire) begin
      error_entry_index[0] <= error_entry_index[1];
    end
    if (error_valid) begin
      error_entry_index[error_kept[0]] <= error_index;
    end
  end

  // LINE DESCRIPTION
  // Travels beside the read, so it meets the read data at the output realigner.
  logic first_of_packet;
  logic [5:0] offset_of_line;
  logic last_of_packet;

  assign first_of_packet = line_in_part == 4'd0 && !context_continuation[0];
  assign offset_of_line = first_of_packet ? context_offset[0] : packet_offset;
  assign last_of_packet = last_in_part && !context_split[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      credit <= 2'd3;
    end else begin
      line_valid <= read;
      credit <= credit - {1'b0, read} + {1'b0, line_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      line_merge <= offset_of_line != 6'd0 && !first_of_packet;
      line_own <= offset_of_line == 6'd0 || (last_of_packet && context_end[0] >= offset_of_line);
      line_last <= last_of_packet;
      line_keep <= context_end[0] - offset_of_line;
      line_error <= error_current || exhausted;
      line_queue <= context_queue[0];
      line_offset <= offset_of_line;
      packet_offset <= offset_of_line;
    end
  end

  assign idle = head_pointer == tail;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(error_valid && error_count == 2'd2));
      assert (!(error_fire && advance && error_entry_index[0] == head_pointer[TAG_BITS-1:0]));
      assert (!(end_valid[0] && advance && end_index[0] == head_pointer[TAG_BITS-1:0]));
      assert (!(end_valid[1] && advance && end_index[1] == head_pointer[TAG_BITS-1:0]));
    end
  end

endmodule
