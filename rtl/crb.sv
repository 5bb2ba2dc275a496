// Completion reorder buffer between the PCIe controller (west) and the DMA engines (east).
module crb #(
  parameter int TAG_WINDOW = 512
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [511:0] cpl_tdata,
  input  logic [1:0]   cpl_sop,
  input  logic [1:0]   cpl_eop,
  input  logic [3:0]   cpl_eop_dw0,
  input  logic [3:0]   cpl_eop_dw1,
  input  logic         cpl_tvalid,
  output logic         cpl_tready,
  output logic [127:0] hdr_data,
  output logic         hdr_valid,
  input  logic         hdr_ready,
  input  logic [63:0]  req_addr,
  input  logic [8:0]   req_len,
  input  logic [3:0]   req_queue,
  input  logic         req_valid,
  output logic         req_ready,
  output logic [511:0] rel_tdata,
  output logic [63:0]  rel_tkeep,
  output logic         rel_tlast,
  output logic [4:0]   rel_tuser,
  output logic         rel_tvalid,
  input  logic         rel_tready,
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  input  logic         clk_scan,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan inputs reach the flops only once the chains are stitched.
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int TAG_BITS = $clog2(TAG_WINDOW);
  localparam int BASE_BITS = 14 - TAG_BITS;

  // CLOCKS AND RESETS
  logic core_clock;
  logic fab_clock;
  logic core_rst_n;
  logic fab_rst_n;

  crb_clock_mux u_core_clock_mux (
    .clk_func  (clk_core),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  crb_clock_mux u_fab_clock_mux (
    .clk_func  (clk_fab),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (fab_clock)
  );

  crb_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  crb_reset_sync u_fab_reset_sync (
    .clk       (fab_clock),
    .rst_n_in  (rst_fab_n),
    .scan_mode (scan_mode),
    .rst_n_out (fab_rst_n)
  );

  // SCAN
  assign scan_out = 16'd0;

  // CONNECTIONS
  logic [BASE_BITS-1:0] settings_base;
  logic settings_new;
  logic [1:0] count_drop_tag;
  logic [1:0] count_drop_length;
  logic [1:0] count_error;
  logic [1:0] count_timeout;
  logic core_idle;
  logic windows_exhausted;
  logic [BASE_BITS-1:0] active_window;

  logic [TAG_BITS:0] head;
  logic [TAG_BITS:0] tail;
  logic [10:0] read_pointer;
  logic timeout;
  logic allocator_idle;
  logic release_idle;
  logic output_empty;

  logic context_write_valid;
  logic [TAG_BITS-1:0] context_write_index;
  logic [31:0] context_write_data;
  logic context_write_grant;
  logic [1:0] lookup_valid;
  logic [1:0][TAG_BITS-1:0] lookup_index;
  logic [1:0] lookup_grant;
  logic [1:0][31:0] lookup_data;
  logic prefetch_valid;
  logic [TAG_BITS-1:0] prefetch_index;
  logic prefetch_grant;
  logic [31:0] prefetch_data;

  logic [1:0][TAG_BITS-1:0] done_index;
  logic [1:0] done_lookup;
  logic [1:0] end_valid;
  logic [1:0][TAG_BITS-1:0] end_index;
  logic error_valid;
  logic [TAG_BITS-1:0] error_index;
  logic error_space;

  logic [511:0] beat_data;
  logic [1:0] lane_active;
  logic [1:0] lane_new;
  logic [1:0] lane_end;
  logic [1:0][15:0] lane_mask;
  logic [1:0][3:0] lane_shift;
  logic first_lane;
  logic a_move;
  logic [1:0] lane_write;
  logic [1:0][9:0] lane_first_line;
  logic [1:0][9:0] lane_second_line;
  logic b_send;
  logic b_finish;
  logic lines_fit;
  logic lines_clear;

  logic [1:0] line_valid;
  logic [1:0][9:0] line_index;
  logic [1:0][511:0] line_data;
  logic [1:0] line_accept;
  logic read_valid;
  logic [9:0] read_line;
  logic [511:0] read_data;
  logic [3:0] land;
  logic [3:0][7:0] land_address;
  logic [3:0][1:0] queue_count_next;

  logic out_line_valid;
  logic out_line_merge;
  logic out_line_own;
  logic out_line_last;
  logic [5:0] out_line_keep;
  logic out_line_error;
  logic [3:0] out_line_queue;
  logic [5:0] out_line_offset;
  logic out_line_taken;

  logic cpl_ready_flop;
  logic req_ready_flop;
  logic hdr_valid_flop;
  logic rel_valid_flop;

  // REGISTERS
  crb_regs #(
    .TAG_WINDOW (TAG_WINDOW),
    .BASE_BITS  (BASE_BITS)
  ) u_regs (
    .clk_fab           (fab_clock),
    .fab_rst_n         (fab_rst_n),
    .ahb_rst_n         (rst_fab_n),
    .clk_core          (core_clock),
    .core_rst_n        (core_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .settings_base     (settings_base),
    .settings_new      (settings_new),
    .count_drop_tag    (count_drop_tag),
    .count_drop_length (count_drop_length),
    .count_error       (count_error),
    .count_timeout     (count_timeout),
    .core_idle         (core_idle),
    .windows_exhausted (windows_exhausted),
    .active_window     (active_window)
  );

  // REQUEST PATH
  crb_req_alloc #(
    .TAG_WINDOW (TAG_WINDOW)
  ) u_req_alloc (
    .clk               (core_clock),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .req_addr          (req_addr),
    .req_len           (req_len),
    .req_queue         (req_queue),
    .req_valid         (req_valid),
    .req_ready         (req_ready_flop),
    .hdr_data          (hdr_data),
    .hdr_valid         (hdr_valid_flop),
    .hdr_ready         (hdr_ready),
    .settings_base     (settings_base),
    .settings_new      (settings_new),
    .timeout           (timeout),
    .head              (head),
    .read_pointer      (read_pointer),
    .tail              (tail),
    .active_window     (active_window),
    .windows_exhausted (windows_exhausted),
    .idle              (allocator_idle),
    .write_valid       (context_write_valid),
    .write_index       (context_write_index),
    .write_data        (context_write_data),
    .write_grant       (context_write_grant)
  );

  crb_tag_ctx #(
    .TAG_WINDOW (TAG_WINDOW)
  ) u_tag_ctx (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .lookup_valid   (lookup_valid),
    .lookup_index   (lookup_index),
    .lookup_grant   (lookup_grant),
    .lookup_data    (lookup_data),
    .write_valid    (context_write_valid),
    .write_index    (context_write_index),
    .write_data     (context_write_data),
    .write_grant    (context_write_grant),
    .prefetch_valid (prefetch_valid),
    .prefetch_index (prefetch_index),
    .prefetch_grant (prefetch_grant),
    .prefetch_data  (prefetch_data)
  );

  // COMPLETION PATH
  crb_cpl_parse #(
    .TAG_WINDOW (TAG_WINDOW)
  ) u_cpl_parse (
    .clk               (core_clock),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .cpl_tdata         (cpl_tdata),
    .cpl_sop           (cpl_sop),
    .cpl_eop           (cpl_eop),
    .cpl_eop_dw0       (cpl_eop_dw0),
    .cpl_eop_dw1       (cpl_eop_dw1),
    .cpl_tvalid        (cpl_tvalid),
    .cpl_tready        (cpl_ready_flop),
    .active_window     (active_window),
    .windows_exhausted (windows_exhausted),
    .head              (head),
    .tail              (tail),
    .lookup_valid      (lookup_valid),
    .lookup_index      (lookup_index),
    .lookup_grant      (lookup_grant),
    .lookup_data       (lookup_data),
    .done_index        (done_index),
    .done_lookup       (done_lookup),
    .beat_data         (beat_data),
    .lane_active       (lane_active),
    .lane_new          (lane_new),
    .lane_end          (lane_end),
    .lane_mask         (lane_mask),
    .lane_shift        (lane_shift),
    .first_lane        (first_lane),
    .a_move            (a_move),
    .lane_write        (lane_write),
    .lane_first_line   (lane_first_line),
    .lane_second_line  (lane_second_line),
    .b_send            (b_send),
    .b_finish          (b_finish),
    .lines_fit         (lines_fit),
    .lines_clear       (lines_clear),
    .end_valid         (end_valid),
    .end_index         (end_index),
    .error_valid       (error_valid),
    .error_index       (error_index),
    .error_space       (error_space),
    .timeout           (timeout),
    .count_drop_tag    (count_drop_tag),
    .count_drop_length (count_drop_length),
    .count_error       (count_error),
    .count_timeout     (count_timeout)
  );

  crb_dw_align u_dw_align (
    .clk              (core_clock),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .beat_data        (beat_data),
    .lane_active      (lane_active),
    .lane_new         (lane_new),
    .lane_end         (lane_end),
    .lane_mask        (lane_mask),
    .lane_shift       (lane_shift),
    .first_lane       (first_lane),
    .a_move           (a_move),
    .lane_write       (lane_write),
    .lane_first_line  (lane_first_line),
    .lane_second_line (lane_second_line),
    .b_send           (b_send),
    .b_finish         (b_finish),
    .lines_fit        (lines_fit),
    .line_valid       (line_valid),
    .line_index       (line_index),
    .line_data        (line_data),
    .line_accept      (line_accept),
    .lines_clear      (lines_clear)
  );

  crb_data_buf u_data_buf (
    .clk              (core_clock),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .line_valid       (line_valid),
    .line_index       (line_index),
    .line_data        (line_data),
    .line_accept      (line_accept),
    .read_valid       (read_valid),
    .read_line        (read_line),
    .read_data        (read_data),
    .land             (land),
    .land_address     (land_address),
    .queue_count_next (queue_count_next)
  );

  // RELEASE PATH
  crb_release #(
    .TAG_WINDOW (TAG_WINDOW)
  ) u_release (
    .clk              (core_clock),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .tail             (tail),
    .exhausted        (windows_exhausted),
    .head             (head),
    .read_pointer     (read_pointer),
    .prefetch_valid   (prefetch_valid),
    .prefetch_index   (prefetch_index),
    .prefetch_grant   (prefetch_grant),
    .prefetch_data    (prefetch_data),
    .done_index       (done_index),
    .done_lookup      (done_lookup),
    .end_valid        (end_valid),
    .end_index        (end_index),
    .error_valid      (error_valid),
    .error_index      (error_index),
    .error_space      (error_space),
    .land             (land),
    .land_address     (land_address),
    .queue_count_next (queue_count_next),
    .read_valid       (read_valid),
    .read_line        (read_line),
    .line_valid       (out_line_valid),
    .line_merge       (out_line_merge),
    .line_own         (out_line_own),
    .line_last        (out_line_last),
    .line_keep        (out_line_keep),
    .line_error       (out_line_error),
    .line_queue       (out_line_queue),
    .line_offset      (out_line_offset),
    .line_taken       (out_line_taken),
    .idle             (release_idle)
  );

  crb_out_align u_out_align (
    .clk         (core_clock),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .line_valid  (out_line_valid),
    .line_data   (read_data),
    .line_merge  (out_line_merge),
    .line_own    (out_line_own),
    .line_last   (out_line_last),
    .line_keep   (out_line_keep),
    .line_error  (out_line_error),
    .line_queue  (out_line_queue),
    .line_offset (out_line_offset),
    .line_taken  (out_line_taken),
    .rel_tdata   (rel_tdata),
    .rel_tkeep   (rel_tkeep),
    .rel_tlast   (rel_tlast),
    .rel_tuser   (rel_tuser),
    .rel_tvalid  (rel_valid_flop),
    .rel_tready  (rel_tready),
    .empty       (output_empty)
  );

  // STATUS
  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= allocator_idle && release_idle && output_empty;
    end
  end

  // HANDSHAKE OUTPUTS
  // Gated after their flops by the synchronized reset, which asserts at once, so no port
  // takes a transfer after the reset has asserted.
  assign cpl_tready = cpl_ready_flop && core_rst_n;
  assign req_ready = req_ready_flop && core_rst_n;
  assign hdr_valid = hdr_valid_flop && core_rst_n;
  assign rel_tvalid = rel_valid_flop && core_rst_n;

endmodule
