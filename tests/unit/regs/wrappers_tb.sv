// Unit bench of the synchronizer, reset, clock and memory wrappers.
module wrappers_tb;

  timeunit 1ps;
  timeprecision 1ps;

  int checks = 0;
  int failures = 0;

  task automatic check(input logic condition, input string what);
    checks++;
    if (condition !== 1'b1) begin
      failures++;
      $display("FAIL at %0t ps: %s", $time, what);
    end
  endtask

  // CLOCKS

  logic clk = 1'b0;
  logic clk_scan = 1'b0;

  initial begin
    forever begin
      #500;
      clk = ~clk;
    end
  end

  initial begin
    #130;
    forever begin
      #1250;
      clk_scan = ~clk_scan;
    end
  end

  // SYNCHRONIZER

  logic       rst_n = 1'b0;
  logic [2:0] sync_d = '0;
  logic [2:0] sync_q;

  crb_sync #(.WIDTH(3)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  // RESET SYNCHRONIZER

  logic rst_n_in = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_n_out;

  crb_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n_out)
  );

  // CLOCK GATE AND MUX

  logic       gate_enable = 1'b0;
  logic       test_enable = 1'b0;
  logic       clk_gated;
  logic [7:0] counter_q = '0;
  logic [7:0] gated_copy_q = '0;
  int         gated_edges = 0;
  logic       clk_muxed;
  int         muxed_edges = 0;

  crb_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .clk_gated   (clk_gated)
  );

  crb_clock_mux u_mux (
    .clk_func  (clk),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (clk_muxed)
  );

  // A gated flop must take the value from before the edge, as the ungated flops do.
  always_ff @(posedge clk) begin
    counter_q <= counter_q + 8'd1;
  end

  always_ff @(posedge clk_gated) begin
    gated_copy_q <= counter_q;
    gated_edges <= gated_edges + 1;
  end

  always @(posedge clk_muxed) begin
    muxed_edges++;
  end

  // MEMORIES

  logic         ram_enable = 1'b0;
  logic         ram_write = 1'b0;
  logic [7:0]   ram_address = '0;
  logic [255:0] wide_write_data = '0;
  logic [255:0] wide_read_data;
  logic [31:0]  narrow_write_data = '0;
  logic [31:0]  narrow_read_data;

  crb_sram_256x256 u_wide (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (wide_write_data),
    .read_data  (wide_read_data)
  );

  crb_sram_256x32 u_narrow (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (narrow_write_data),
    .read_data  (narrow_read_data)
  );

  task automatic ram_access(input logic write, input logic [7:0] address, input logic [31:0] value);
    ram_enable = 1'b1;
    ram_write = write;
    ram_address = address;
    narrow_write_data = value;
    wide_write_data = {8{value}};
    @(posedge clk);
    #100;
    ram_enable = 1'b0;
    ram_write = 1'b0;
  endtask

  // SEQUENCE

  int         start_edges;
  logic [7:0] expected_copy;

  initial begin
    @(posedge clk);
    #100;

    // Synchronizer: two edges of latency, reset to zero
    check(sync_q == 3'b000, "synchronizer clears in reset");
    rst_n = 1'b1;
    sync_d = 3'b101;
    @(posedge clk);
    #100;
    check(sync_q == 3'b000, "synchronizer output after one edge");
    @(posedge clk);
    #100;
    check(sync_q == 3'b101, "synchronizer output after two edges");
    rst_n = 1'b0;
    @(posedge clk);
    #100;
    check(sync_q == 3'b000, "synchronizer reset is synchronous");
    rst_n = 1'b1;

    // Reset synchronizer: asserts between edges, releases on the second edge
    check(rst_n_out == 1'b0, "reset output low while the input is low");
    rst_n_in = 1'b1;
    @(posedge clk);
    #100;
    check(rst_n_out == 1'b0, "reset output low after the first edge");
    @(posedge clk);
    #100;
    check(rst_n_out == 1'b1, "reset output released after the second edge");
    #200;
    rst_n_in = 1'b0;
    #1;
    check(rst_n_out == 1'b0, "reset output asserts without an edge");
    scan_mode = 1'b1;
    #1;
    check(rst_n_out == 1'b1, "scan_mode holds the reset output inactive");
    scan_mode = 1'b0;
    #1;
    check(rst_n_out == 1'b0, "reset output follows again without scan_mode");
    rst_n_in = 1'b1;

    // Clock gate: no edges while disabled, the old value on an enabled edge, SE forces the clock
    @(posedge clk);
    #100;
    start_edges = gated_edges;
    repeat (5) @(posedge clk);
    #100;
    check(gated_edges == start_edges, "gated clock is stopped while disabled");
    gate_enable = 1'b1;
    @(posedge clk);
    #100;
    expected_copy = counter_q - 8'd1;
    check(gated_copy_q == expected_copy, "gated flop takes the value from before the edge");
    check(gated_edges == start_edges + 1, "gated clock runs once enabled");
    @(negedge clk);
    gate_enable = 1'b0;
    #100;
    check(clk_gated == 1'b0, "gated clock low while the clock is low");
    @(posedge clk);
    #1;
    check(clk_gated == 1'b0, "enable taken away while the clock is low stops the next edge");
    #400;
    gate_enable = 1'b1;
    #10;
    check(clk_gated == 1'b0, "enable raised while the clock is high makes no glitch");
    gate_enable = 1'b0;
    test_enable = 1'b1;
    start_edges = gated_edges;
    repeat (3) @(posedge clk);
    #100;
    check(gated_edges == start_edges + 3, "test enable runs the gated clock");
    test_enable = 1'b0;

    // Clock mux: the functional clock, then the scan clock
    start_edges = muxed_edges;
    repeat (10) @(posedge clk);
    #100;
    check(muxed_edges == start_edges + 10, "mux passes the functional clock");
    scan_mode = 1'b1;
    #1;
    start_edges = muxed_edges;
    repeat (4) @(posedge clk_scan);
    #100;
    check(muxed_edges == start_edges + 4, "mux passes the scan clock");
    check(clk_muxed == clk_scan, "mux output follows clk_scan");
    scan_mode = 1'b0;

    // Memories: write replaces, a write reads the old word, data valid only after a read edge
    @(posedge clk);
    #100;
    ram_access(1'b1, 8'd17, 32'hFFFF_0000);
    ram_access(1'b1, 8'd17, 32'h1234_5678);
    check(narrow_read_data == 32'hFFFF_0000, "a write returns the old word");
    ram_access(1'b0, 8'd17, 32'h0);
    check(narrow_read_data == 32'h1234_5678, "a write replaces the whole word");
    check(wide_read_data == {8{32'h1234_5678}}, "wide word written whole");
    ram_access(1'b1, 8'd255, 32'hA5A5_5A5A);
    ram_access(1'b0, 8'd255, 32'h0);
    check(narrow_read_data == 32'hA5A5_5A5A, "last address");
    ram_access(1'b0, 8'd17, 32'h0);
    check(narrow_read_data == 32'h1234_5678, "first word kept");

    $display("wrappers_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "wrappers_tb failed");
    end
    $finish;
  end

  initial begin
    #1_000_000;
    $fatal(1, "wrappers_tb watchdog");
  end

endmodule
