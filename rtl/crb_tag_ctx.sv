// Tag contexts in four banks by tag bits [1:0], with lookups ahead of the allocator write and the prefetch.
module crb_tag_ctx #(
  parameter int TAG_WINDOW = 1024
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [1:0]                         lookup_valid,
  input  logic [1:0][$clog2(TAG_WINDOW)-1:0] lookup_index,
  output logic [1:0]                         lookup_grant,
  output logic [1:0][31:0]                   lookup_data,      // the cycle after the grant
  input  logic                               write_valid,
  input  logic [$clog2(TAG_WINDOW)-1:0]      write_index,
  input  logic [31:0]                        write_data,
  output logic                               write_grant,
  input  logic                               prefetch_valid,
  input  logic [$clog2(TAG_WINDOW)-1:0]      prefetch_index,
  output logic                               prefetch_grant,
  output logic [31:0]                        prefetch_data     // the cycle after the grant
);

  localparam int TAG_BITS = $clog2(TAG_WINDOW);

  logic [1:0][1:0] lookup_bank;
  logic [1:0] write_bank;
  logic [1:0] prefetch_bank;
  logic [3:0] lookup_busy;
  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic [3:0][7:0] bank_address;
  logic [3:0][31:0] bank_read_data;

  // ARBITRATION
  // Two lookups of one tag share a read, and a second lookup into a taken bank waits a
  // cycle. The allocator write takes any bank the lookups leave, and the prefetch comes last.
  assign lookup_bank[0] = lookup_index[0][1:0];
  assign lookup_bank[1] = lookup_index[1][1:0];
  assign write_bank = write_index[1:0];
  assign prefetch_bank = prefetch_index[1:0];

  assign lookup_grant[0] = lookup_valid[0];
  assign lookup_grant[1] = lookup_valid[1] && (!lookup_valid[0] || lookup_index[0] == lookup_index[1] || lookup_bank[0] != lookup_bank[1]);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      lookup_busy[bank] = (lookup_valid[0] && lookup_bank[0] == 2'(bank)) || (lookup_valid[1] && lookup_bank[1] == 2'(bank));
    end
  end

  assign write_grant = write_valid && !lookup_busy[write_bank];
  assign prefetch_grant = prefetch_valid && !lookup_busy[prefetch_bank] && !(write_grant && write_bank == prefetch_bank);

  // MACRO PINS
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_enable[bank] = 1'b0;
      bank_write[bank] = 1'b0;
      bank_address[bank] = 8'(prefetch_index[TAG_BITS-1:2]);
      if (prefetch_grant && prefetch_bank == 2'(bank)) begin
        bank_enable[bank] = 1'b1;
      end
      if (write_grant && write_bank == 2'(bank)) begin
        bank_enable[bank] = 1'b1;
        bank_write[bank] = 1'b1;
        bank_address[bank] = 8'(write_index[TAG_BITS-1:2]);
      end
      if (lookup_grant[1] && lookup_bank[1] == 2'(bank)) begin
        bank_enable[bank] = 1'b1;
        bank_address[bank] = 8'(lookup_index[1][TAG_BITS-1:2]);
      end
      if (lookup_grant[0] && lookup_bank[0] == 2'(bank)) begin
        bank_enable[bank] = 1'b1;
        bank_address[bank] = 8'(lookup_index[0][TAG_BITS-1:2]);
      end
    end
  end

  crb_sram_256x32 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data),
    .read_data  (bank_read_data[0])
  );

  crb_sram_256x32 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data),
    .read_data  (bank_read_data[1])
  );

  crb_sram_256x32 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (write_data),
    .read_data  (bank_read_data[2])
  );

  crb_sram_256x32 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (write_data),
    .read_data  (bank_read_data[3])
  );

  // READ DATA ROUTING
  logic [1:0][1:0] lookup_bank_last;
  logic [1:0] prefetch_bank_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_bank_last <= '0;
      prefetch_bank_last <= 2'd0;
    end else begin
      lookup_bank_last <= lookup_bank;
      prefetch_bank_last <= prefetch_bank;
    end
  end

  assign lookup_data[0] = bank_read_data[lookup_bank_last[0]];
  assign lookup_data[1] = bank_read_data[lookup_bank_last[1]];
  assign prefetch_data = bank_read_data[prefetch_bank_last];

endmodule
