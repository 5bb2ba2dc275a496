`ifndef DESIGN_TOP
`define DESIGN_TOP crb
`endif

module crb_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 0.941;
  localparam real FAB_PERIOD_NS = 2.5;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int FAB_RESET_CYCLES = 4;
  localparam int FAB_CYCLES_TO_HEADER = 400;   // settings transfer, request and header, with margin
  localparam int REPORTS = 10;

  // PORTS
  // Data inputs stay unknown while their valid is low, so no control output may depend on them.
  logic         clk_core = 0;
  logic         clk_fab = 0;
  logic         rst_core_n = 0;
  logic         rst_fab_n = 0;
  logic [511:0] cpl_tdata = 'x;
  logic [1:0]   cpl_sop = 'x;
  logic [1:0]   cpl_eop = 'x;
  logic [3:0]   cpl_eop_dw0 = 'x;
  logic [3:0]   cpl_eop_dw1 = 'x;
  logic         cpl_tvalid = 0;
  wire          cpl_tready;
  wire  [127:0] hdr_data;
  wire          hdr_valid;
  logic         hdr_ready = 1;
  logic [63:0]  req_addr = 'x;
  logic [8:0]   req_len = 'x;
  logic [3:0]   req_queue = 'x;
  logic         req_valid = 0;
  wire          req_ready;
  wire  [511:0] rel_tdata;
  wire  [63:0]  rel_tkeep;
  wire          rel_tlast;
  wire  [4:0]   rel_tuser;
  wire          rel_tvalid;
  logic         rel_tready = 1;
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 0;
  logic         ahb_hwrite = 'x;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready = 1;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire  [15:0]  scan_out;

  `DESIGN_TOP dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .cpl_tdata     (cpl_tdata),
    .cpl_sop       (cpl_sop),
    .cpl_eop       (cpl_eop),
    .cpl_eop_dw0   (cpl_eop_dw0),
    .cpl_eop_dw1   (cpl_eop_dw1),
    .cpl_tvalid    (cpl_tvalid),
    .cpl_tready    (cpl_tready),
    .hdr_data      (hdr_data),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .req_addr      (req_addr),
    .req_len       (req_len),
    .req_queue     (req_queue),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .rel_tdata     (rel_tdata),
    .rel_tkeep     (rel_tkeep),
    .rel_tlast     (rel_tlast),
    .rel_tuser     (rel_tuser),
    .rel_tvalid    (rel_tvalid),
    .rel_tready    (rel_tready),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .clk_scan      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD_NS / 2) clk_core = !clk_core;
  always #(FAB_PERIOD_NS / 2) clk_fab = !clk_fab;

  // RESETS
  // Both are asserted from the start, with every flop unknown, and each is released after its minimum.
  bit core_released = 0;
  bit fab_released = 0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1;
    core_released = 1;
    $display("reset: rst_core_n released at %0.3f ns", $realtime);
  end

  initial begin
    repeat (FAB_RESET_CYCLES) @(posedge clk_fab);
    @(negedge clk_fab);
    rst_fab_n = 1;
    fab_released = 1;
    $display("reset: rst_fab_n released at %0.3f ns", $realtime);
  end

  // CONTROL OUTPUTS
  int unknown = 0;
  int samples = 0;

  task automatic judge(string name, logic [127:0] value, bit known);
    if (!known) begin
      unknown++;
      if (unknown <= REPORTS)
        $display("reset: %s unknown at %0.3f ns (%h)", name, $realtime, value);
    end
  endtask

  always @(negedge clk_core) begin
    if (core_released) begin
      samples++;
      judge("cpl_tready", 128'(cpl_tready), !$isunknown(cpl_tready));
      judge("req_ready", 128'(req_ready), !$isunknown(req_ready));
      judge("hdr_valid", 128'(hdr_valid), !$isunknown(hdr_valid));
      judge("rel_tvalid", 128'(rel_tvalid), !$isunknown(rel_tvalid));
      judge("rel_tlast", 128'(rel_tlast), !$isunknown(rel_tlast));
      judge("rel_tuser", 128'(rel_tuser), !$isunknown(rel_tuser));
    end
  end

  always @(negedge clk_fab) begin
    if (fab_released) begin
      samples++;
      judge("ahb_hreadyout", 128'(ahb_hreadyout), !$isunknown(ahb_hreadyout));
      judge("ahb_hresp", 128'(ahb_hresp), !$isunknown(ahb_hresp));
    end
  end

  // ONE REQUEST
  bit header_seen = 0;

  initial begin
    wait (core_released);
    while (req_ready !== 1'b1)
      @(negedge clk_core);
    $display("reset: req_ready rose at %0.3f ns", $realtime);
    req_addr = 64'h0000_0001_2345_6040;
    req_len = 9'd63;
    req_queue = 4'd5;
    req_valid = 1;
    @(posedge clk_core);
    @(negedge clk_core);
    req_valid = 0;
    req_addr = 'x;
    req_len = 'x;
    req_queue = 'x;
  end

  always @(negedge clk_core) begin
    if (core_released && hdr_valid === 1'b1 && !header_seen) begin
      header_seen = 1;
      $display("reset: first header at %0.3f ns, tag %h", $realtime, hdr_data[95:82]);
      judge("hdr_data tag", 128'(hdr_data[95:82]), !$isunknown(hdr_data[95:82]));
      judge("hdr_data", hdr_data, !$isunknown(hdr_data));
    end
  end

  // END
  initial begin
    fork
      wait (header_seen);
      repeat (FAB_CYCLES_TO_HEADER) @(posedge clk_fab);
    join_any
    repeat (50) @(posedge clk_core);
    if (!header_seen)
      $display("reset: no header within %0d clk_fab cycles", FAB_CYCLES_TO_HEADER);
    $display("reset: %0d samples, %0d unknown, header %0s", samples, unknown, header_seen ? "seen" : "missing");
    $display("reset done");
    $finish;
  end

endmodule
