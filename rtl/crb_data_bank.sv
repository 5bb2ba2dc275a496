// One ring bank of two half-line macros behind a write queue two lines deep.
module crb_data_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_valid,          // accepted by the buffer this cycle
  input  logic [7:0]   write_address,
  input  logic [511:0] write_data,
  input  logic         read_valid,
  input  logic [7:0]   read_address,
  output logic [511:0] read_data,            // the cycle after the read
  output logic [1:0]   queue_count,
  output logic [1:0]   queue_count_next,
  output logic         land,                 // a line is written at the coming edge
  output logic [7:0]   land_address
);

  logic [1:0][7:0] entry_address;
  logic [1:0][511:0] entry_data;
  logic queue_valid;
  logic dequeue;
  logic enqueue;
  logic [1:0] kept;
  logic [511:0] land_data;
  logic [1:0] load;

  // BANK ARBITRATION
  // The read always wins, and the queue drains before a new line may go straight in.
  assign queue_valid = queue_count != 2'd0;
  assign land = !read_valid && (queue_valid || write_valid);
  assign dequeue = land && queue_valid;
  assign enqueue = write_valid && (queue_valid || read_valid);
  assign land_address = queue_valid ? entry_address[0] : write_address;
  assign land_data = queue_valid ? entry_data[0] : write_data;

  // WRITE QUEUE
  assign kept = queue_count - {1'b0, dequeue};
  assign queue_count_next = kept + {1'b0, enqueue};
  assign load[0] = (dequeue && queue_count == 2'd2) || (enqueue && kept == 2'd0);
  assign load[1] = enqueue && kept == 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic clock_entry;
    logic [7:0] address_q;
    logic [511:0] data_q;

    crb_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[entry]),
      .test_enable (scan_en),
      .clk_gated   (clock_entry)
    );

    // Entry 0 takes entry 1 when the queue moves up, else the new line. A full queue takes
    // no line, so its count alone picks the source.
    always_ff @(posedge clock_entry) begin
      if (entry == 0 && queue_count == 2'd2) begin
        address_q <= entry_address[1];
        data_q <= entry_data[1];
      end else begin
        address_q <= write_address;
        data_q <= write_data;
      end
    end

    assign entry_address[entry] = address_q;
    assign entry_data[entry] = data_q;
  end

  // MACROS
  logic macro_enable;
  logic [7:0] macro_address;

  assign macro_enable = read_valid || land;
  assign macro_address = read_valid ? read_address : land_address;

  crb_sram_256x256 u_low (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (land),
    .address    (macro_address),
    .write_data (land_data[255:0]),
    .read_data  (read_data[255:0])
  );

  crb_sram_256x256 u_high (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (land),
    .address    (macro_address),
    .write_data (land_data[511:256]),
    .read_data  (read_data[511:256])
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(enqueue && queue_count == 2'd2));
    end
  end

endmodule
