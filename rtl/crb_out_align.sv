// Output realigner: turns ring lines into packet beats that start at byte 0.
module crb_out_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         line_valid,
  input  logic [511:0] line_data,
  input  logic         line_merge,      // closes the beat begun by the previous line
  input  logic         line_own,        // opens a beat of its own
  input  logic         line_last,
  input  logic [5:0]   line_keep,       // last valid byte of the packet's last beat
  input  logic         line_error,
  input  logic [3:0]   line_queue,
  input  logic [5:0]   line_offset,
  output logic         line_taken,
  output logic [511:0] rel_tdata,
  output logic [63:0]  rel_tkeep,
  output logic         rel_tlast,
  output logic [4:0]   rel_tuser,
  output logic         rel_tvalid,
  input  logic         rel_tready,
  output logic         empty
);

  // COARSE ROTATE
  // Eight-byte steps on the way into the line queue, the rest after it.
  logic [511:0] coarse;

  always_comb begin
    for (int chunk = 0; chunk < 8; chunk++) begin
      coarse[chunk*64 +: 64] = line_data[((chunk + 32'(line_offset[5:3])) % 8)*64 +: 64];
    end
  end

  // LINE QUEUE
  // Three lines cover the read latency, so the release keeps one read a cycle with
  // rel_tready at 1. The release counts them as credits.
  logic [1:0] count;
  logic [2:0][511:0] entry_data;
  logic [2:0] entry_merge;
  logic [2:0] entry_own;
  logic [2:0] entry_last;
  logic [2:0][5:0] entry_keep;
  logic [2:0] entry_error;
  logic [2:0][3:0] entry_queue;
  logic [2:0][5:0] entry_offset;
  logic pop;
  logic [1:0] kept;
  logic [2:0] shift;
  logic [2:0] fill;
  logic [2:0] clock_entry;

  assign kept = count - {1'b0, pop};

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      shift[entry] = pop && entry < 2 && count > 2'(entry + 1);
      fill[entry] = line_valid && kept == 2'(entry);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= kept + {1'b0, line_valid};
    end
  end

  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    crb_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift[entry] || fill[entry]),
      .test_enable (scan_en),
      .clk_gated   (clock_entry[entry])
    );

    logic [511:0] data_q;

    always_ff @(posedge clock_entry[entry]) begin
      if (fill[entry]) begin
        data_q <= coarse;
      end else begin
        data_q <= entry_data[(entry+1) % 3];
      end
    end

    assign entry_data[entry] = data_q;
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (fill[entry]) begin
        entry_merge[entry] <= line_merge;
        entry_own[entry] <= line_own;
        entry_last[entry] <= line_last;
        entry_keep[entry] <= line_keep;
        entry_error[entry] <= line_error;
        entry_queue[entry] <= line_queue;
        entry_offset[entry] <= line_offset;
      end else if (shift[entry]) begin
        entry_merge[entry] <= entry_merge[(entry+1) % 3];
        entry_own[entry] <= entry_own[(entry+1) % 3];
        entry_last[entry] <= entry_last[(entry+1) % 3];
        entry_keep[entry] <= entry_keep[(entry+1) % 3];
        entry_error[entry] <= entry_error[(entry+1) % 3];
        entry_queue[entry] <= entry_queue[(entry+1) % 3];
        entry_offset[entry] <= entry_offset[(entry+1) % 3];
      end
    end
  end

  // FINE ROTATE
  logic [511:0] fine;

  always_comb begin
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      fine[byte_index*8 +: 8] = entry_data[0][((byte_index + 32'(entry_offset[0][2:0])) % 64)*8 +: 8];
    end
  end

  // BEAT BUILD
  // A line can close the beat begun by the line before it and open one of its own. When it
  // does both, it stays at the head for a second cycle.
  logic [511:0] previous;         // rotated previous line
  logic previous_error;
  logic second_beat;
  logic sticky_error;
  logic head_valid;
  logic out_free;
  logic load_out;
  logic merge_now;
  logic beat_last;
  logic beat_error;
  logic [63:0] from_previous;
  logic [63:0] keep_mask;
  logic [511:0] beat_data;

  assign head_valid = count != 2'd0;
  assign out_free = !rel_tvalid || rel_tready;
  assign merge_now = entry_merge[0] && !second_beat;
  assign load_out = head_valid && (entry_merge[0] || entry_own[0]) && out_free;
  assign pop = head_valid && (!(entry_merge[0] || entry_own[0]) || (out_free && !(merge_now && entry_own[0])));
  assign line_taken = pop;
  assign beat_last = entry_last[0] && (entry_own[0] ? !merge_now : 1'b1);
  assign beat_error = sticky_error || entry_error[0] || (merge_now && previous_error);

  always_comb begin
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      from_previous[byte_index] = merge_now && 7'(byte_index) + {1'b0, entry_offset[0]} < 7'd64;
      keep_mask[byte_index] = !beat_last || 6'(byte_index) <= entry_keep[0];
      beat_data[byte_index*8 +: 8] = from_previous[byte_index] ? previous[byte_index*8 +: 8] : fine[byte_index*8 +: 8];
    end
  end

  // PREVIOUS LINE
  logic clock_previous;

  crb_clock_gate u_gate_previous (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .clk_gated   (clock_previous)
  );

  always_ff @(posedge clock_previous) begin
    previous <= fine;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
      sticky_error <= 1'b0;
      previous_error <= 1'b0;
    end else begin
      if (load_out) begin
        second_beat <= merge_now && entry_own[0];
        sticky_error <= beat_error && !beat_last;
      end
      if (pop) begin
        previous_error <= entry_error[0];
      end
    end
  end

  // OUTPUT REGISTER
  logic clock_out;

  crb_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (load_out),
    .test_enable (scan_en),
    .clk_gated   (clock_out)
  );

  always_ff @(posedge clock_out) begin
    rel_tdata <= beat_data;
    rel_tkeep <= keep_mask;
    rel_tlast <= beat_last;
    rel_tuser <= {beat_error, entry_queue[0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_tvalid <= 1'b0;
    end else if (load_out) begin
      rel_tvalid <= 1'b1;
    end else if (rel_tready) begin
      rel_tvalid <= 1'b0;
    end
  end

  assign empty = count == 2'd0 && !rel_tvalid && !line_valid;

endmodule
