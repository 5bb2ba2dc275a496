// Output realigner that turns ring lines into packet beats starting at byte 0.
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
  localparam int ENTRY_BITS = 512 + 20;

  logic [1:0] count;
  logic [2:0][ENTRY_BITS-1:0] entry;
  logic [ENTRY_BITS-1:0] incoming;
  logic [511:0] head_data;
  logic head_merge;
  logic head_own;
  logic head_last;
  logic [5:0] head_keep;
  logic head_error;
  logic [3:0] head_queue;
  logic [5:0] head_offset;
  logic pop;
  logic [1:0] kept;
  logic [2:0] shift;
  logic [2:0] fill;

  assign kept = count - {1'b0, pop};
  assign incoming = {line_offset, line_queue, line_error, line_keep, line_last, line_own, line_merge, coarse};
  assign {head_offset, head_queue, head_error, head_keep, head_last, head_own, head_merge, head_data} = entry[0];

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      shift[index] = pop && index < 2 && count > 2'(index + 1);
      fill[index] = line_valid && kept == 2'(index);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= kept + {1'b0, line_valid};
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_entry
    logic clock_entry;
    logic [ENTRY_BITS-1:0] entry_q;

    crb_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift[index] || fill[index]),
      .test_enable (scan_en),
      .clk_gated   (clock_entry)
    );

    // An entry takes the line behind it when the queue moves up, else the read data.
    always_ff @(posedge clock_entry) begin
      if (fill[index]) begin
        entry_q <= incoming;
      end else begin
        entry_q <= entry[(index+1) % 3];
      end
    end

    assign entry[index] = entry_q;
  end

  // FINE ROTATE
  logic [511:0] fine;

  always_comb begin
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      fine[byte_index*8 +: 8] = head_data[((byte_index + 32'(head_offset[2:0])) % 64)*8 +: 8];
    end
  end

  // BEAT BUILD
  // A line that closes a beat and opens one leaves the head with the closed beat, and its own
  // beat waits in the previous-line register. A head line that closes no beat can follow it into
  // the register in the cycle that beat goes out, so the head moves in every cycle with the output free.
  logic [511:0] previous;         // rotated previous line
  logic previous_error;
  logic previous_last;
  logic [5:0] previous_keep;
  logic [3:0] previous_queue;
  logic waiting;                  // the previous line's own beat waits to go out
  logic sticky_error;
  logic head_valid;
  logic out_free;
  logic load_out;
  logic beat_last;
  logic beat_error;
  logic [5:0] beat_keep;
  logic [3:0] beat_queue;
  logic [63:0] from_previous;
  logic [63:0] keep_mask;
  logic [511:0] beat_data;

  assign head_valid = count != 2'd0;
  assign out_free = !rel_tvalid || rel_tready;
  assign load_out = out_free && (waiting || (head_valid && (head_merge || head_own)));
  assign pop = head_valid && (waiting || head_merge || head_own ? out_free : 1'b1);
  assign line_taken = pop;
  assign beat_last = waiting ? previous_last : head_last && !(head_merge && head_own);
  assign beat_keep = waiting ? previous_keep : head_keep;
  assign beat_queue = waiting ? previous_queue : head_queue;
  assign beat_error = sticky_error || (waiting ? previous_error : head_error || (head_merge && previous_error));

  always_comb begin
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      from_previous[byte_index] = waiting || (head_merge && 7'(byte_index) + {1'b0, head_offset} < 7'd64);
      keep_mask[byte_index] = !beat_last || 6'(byte_index) <= beat_keep;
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
    previous_last <= head_last;
    previous_keep <= head_keep;
    previous_queue <= head_queue;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      sticky_error <= 1'b0;
      previous_error <= 1'b0;
    end else begin
      if (pop || load_out) begin
        waiting <= pop && head_own && (waiting || head_merge);
      end
      if (load_out) begin
        sticky_error <= beat_error && !beat_last;
      end
      if (pop) begin
        previous_error <= head_error;
      end
    end
  end

  // OUTPUT REGISTER
  logic clock_out;

  // The beat qualifiers are reset so that none is unknown after reset.
  crb_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (load_out || !rst_n),
    .test_enable (scan_en),
    .clk_gated   (clock_out)
  );

  always_ff @(posedge clock_out) begin
    rel_tdata <= beat_data;
    if (!rst_n) begin
      rel_tkeep <= 64'd0;
      rel_tlast <= 1'b0;
      rel_tuser <= 5'd0;
    end else begin
      rel_tkeep <= keep_mask;
      rel_tlast <= beat_last;
      rel_tuser <= {beat_error, beat_queue};
    end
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

  // A beat waits only while the output register holds the one before it.
  assign empty = count == 2'd0 && !rel_tvalid && !line_valid;

  // CHECKS
  // A line that closes a beat follows a line of its packet that gave no beat of its own.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(waiting && head_valid && head_merge));
    end
  end

endmodule
