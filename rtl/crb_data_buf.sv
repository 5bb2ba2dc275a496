// Ring of 1,024 lines in four banks, with two line writes and one line read a cycle.
module crb_data_buf (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [1:0]            line_valid,
  input  logic [1:0][9:0]       line_index,
  input  logic [1:0][511:0]     line_data,
  output logic [1:0]            line_accept,
  input  logic                  read_valid,
  input  logic [9:0]            read_line,
  output logic [511:0]          read_data,          // the cycle after the read
  output logic [3:0]            land,
  output logic [3:0][7:0]       land_address,
  output logic [3:0][1:0]       queue_count_next
);

  logic [3:0][1:0] queue_count;
  logic [1:0][1:0] line_bank;
  logic [3:0][511:0] bank_read_data;
  logic [1:0] read_bank;

  // LINE ACCEPTANCE
  // A bank takes one line a cycle while its queue has room, so two lines of one beat that
  // meet in a bank go in over two cycles.
  assign line_bank[0] = line_index[0][1:0];
  assign line_bank[1] = line_index[1][1:0];
  assign line_accept[0] = line_valid[0] && queue_count[line_bank[0]] != 2'd2;
  assign line_accept[1] = line_valid[1] && queue_count[line_bank[1]] != 2'd2 && !(line_valid[0] && line_bank[0] == line_bank[1]);

  // BANKS
  logic [3:0] bank_write_valid;
  logic [3:0][7:0] bank_write_address;
  logic [3:0][511:0] bank_write_data;
  logic [3:0] bank_read_valid;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write_valid[bank] = 1'b0;
      bank_write_address[bank] = line_index[0][9:2];
      bank_write_data[bank] = line_data[0];
      if (line_accept[0] && line_bank[0] == 2'(bank)) begin
        bank_write_valid[bank] = 1'b1;
      end
      if (line_accept[1] && line_bank[1] == 2'(bank)) begin
        bank_write_valid[bank] = 1'b1;
        bank_write_address[bank] = line_index[1][9:2];
        bank_write_data[bank] = line_data[1];
      end
      bank_read_valid[bank] = read_valid && read_line[1:0] == 2'(bank);
    end
  end

  crb_data_bank u_bank0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .write_valid      (bank_write_valid[0]),
    .write_address    (bank_write_address[0]),
    .write_data       (bank_write_data[0]),
    .read_valid       (bank_read_valid[0]),
    .read_address     (read_line[9:2]),
    .read_data        (bank_read_data[0]),
    .queue_count      (queue_count[0]),
    .queue_count_next (queue_count_next[0]),
    .land             (land[0]),
    .land_address     (land_address[0])
  );

  crb_data_bank u_bank1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .write_valid      (bank_write_valid[1]),
    .write_address    (bank_write_address[1]),
    .write_data       (bank_write_data[1]),
    .read_valid       (bank_read_valid[1]),
    .read_address     (read_line[9:2]),
    .read_data        (bank_read_data[1]),
    .queue_count      (queue_count[1]),
    .queue_count_next (queue_count_next[1]),
    .land             (land[1]),
    .land_address     (land_address[1])
  );

  crb_data_bank u_bank2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .write_valid      (bank_write_valid[2]),
    .write_address    (bank_write_address[2]),
    .write_data       (bank_write_data[2]),
    .read_valid       (bank_read_valid[2]),
    .read_address     (read_line[9:2]),
    .read_data        (bank_read_data[2]),
    .queue_count      (queue_count[2]),
    .queue_count_next (queue_count_next[2]),
    .land             (land[2]),
    .land_address     (land_address[2])
  );

  crb_data_bank u_bank3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .write_valid      (bank_write_valid[3]),
    .write_address    (bank_write_address[3]),
    .write_data       (bank_write_data[3]),
    .read_valid       (bank_read_valid[3]),
    .read_address     (read_line[9:2]),
    .read_data        (bank_read_data[3]),
    .queue_count      (queue_count[3]),
    .queue_count_next (queue_count_next[3]),
    .land             (land[3]),
    .land_address     (land_address[3])
  );

  // READ MUX
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= 2'd0;
    end else if (read_valid) begin
      read_bank <= read_line[1:0];
    end
  end

  assign read_data = bank_read_data[read_bank];

  // CHECKS
  // Never more than two line writes a beat reach the buffer.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(line_accept[1] && line_accept[0] && line_bank[0] == line_bank[1]));
    end
  end

endmodule
