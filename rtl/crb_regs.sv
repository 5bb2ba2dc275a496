// AHB-Lite registers on clk_fab and their crossings to and from clk_core.
module crb_regs #(
  parameter int TAG_WINDOW = 1024,
  parameter int BASE_BITS = 4
) (
  input  logic                 clk_fab,
  input  logic                 fab_rst_n,
  input  logic                 ahb_rst_n,
  input  logic                 clk_core,
  input  logic                 core_rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  // Byte offsets, htrans[0] and the upper write data bits carry nothing for these registers.
  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 ahb_hreadyout,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hresp,

  output logic [BASE_BITS-1:0] settings_base,
  output logic                 settings_new,

  input  logic [1:0]           count_drop_tag,
  input  logic [1:0]           count_drop_length,
  input  logic [1:0]           count_error,
  input  logic [1:0]           count_timeout,
  input  logic                 core_idle,
  input  logic                 windows_exhausted,
  input  logic [BASE_BITS-1:0] active_window
);

  localparam int COUNTERS = 4;

  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_CONFIG = 3'd1;
  localparam logic [2:0] INDEX_WINDOW_BASE = 3'd2;
  localparam logic [2:0] INDEX_STATUS = 3'd3;

  localparam logic [31:0] ID_VALUE = 32'h4352_4201;
  localparam logic [31:0] CONFIG_VALUE = (32'(BASE_BITS) << 16) | 32'(TAG_WINDOW);

  typedef struct packed {
    logic [COUNTERS-1:0][15:0] counts;
    logic                      core_idle;
    logic                      windows_exhausted;
    logic [BASE_BITS-1:0]      active_window;
  } snapshot_t;

  // SIGNALS

  logic                      access;
  logic                      mapped;
  logic                      data_phase_q;
  logic                      read_q;
  logic [2:0]                read_index_q;           // no reset
  logic                      base_write_q;
  logic [BASE_BITS-1:0]      window_base_q;
  logic                      base_pending_q;
  logic                      carrying_write_q;
  logic                      settings_busy;
  logic                      settings_idle;
  logic                      transfer_start;
  logic                      transfer_loaded_q;
  logic [BASE_BITS-1:0]      transfer_q;             // no reset
  logic                      settings_request_q;
  logic                      settings_request_last_q;
  logic                      settings_ack_sync;
  logic                      core_wants_sync;
  logic                      snapshot_request_sync;
  logic                      snapshot_take;
  logic                      snapshot_ack_q;
  snapshot_t                 copy_q;
  logic [31:0]               status_word;
  logic [31:0]               read_word;

  logic                      settings_request_sync;
  logic                      settings_take;
  logic                      settings_ack_q;
  logic                      core_wants_settings_q;
  logic [BASE_BITS-1:0]      settings_base_q;
  logic                      settings_new_q;
  logic [COUNTERS-1:0][1:0]  events;
  logic [COUNTERS-1:0][1:0]  events_q;
  logic [COUNTERS-1:0][15:0] counts_q;
  logic [COUNTERS-1:0][16:0] sums;
  logic                      snapshot_load;
  logic                      snapshot_request_q;
  logic                      snapshot_ack_sync;
  snapshot_t                 snapshot_q;             // no reset

  // FABRIC SIDE, clk_fab

  // Address phase
  assign access = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign mapped = (ahb_haddr[11:5] == '0);

  // The port takes rst_fab_n itself, which the fabric releases synchronously to clk_fab, so it takes a
  // transfer at the first edge after the release. The rest of the fabric side leaves reset one edge later,
  // through its synchronizer, and that transfer waits in its data phase until then.
  always_ff @(posedge clk_fab or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      data_phase_q <= 1'b0;
      read_q <= 1'b0;
      base_write_q <= 1'b0;
    end else if (ahb_hready) begin
      data_phase_q <= access;
      read_q <= access && !ahb_hwrite && mapped;
      base_write_q <= access && ahb_hwrite && (ahb_hsize == 3'd2) && mapped && (ahb_haddr[4:2] == INDEX_WINDOW_BASE);
    end
  end

  always_ff @(posedge clk_fab) begin
    if (access) begin
      read_index_q <= ahb_haddr[4:2];
    end
  end

  // Data phase
  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      window_base_q <= '0;
    end else if (base_write_q) begin
      window_base_q <= ahb_hwdata[BASE_BITS-1:0];
    end
  end

  assign status_word = (32'(copy_q.active_window) << 8)
                     | (32'(copy_q.windows_exhausted) << 2)
                     | (32'(copy_q.core_idle) << 1)
                     | 32'(settings_busy);

  always_comb begin
    case (read_index_q)
      INDEX_ID:          read_word = ID_VALUE;
      INDEX_CONFIG:      read_word = CONFIG_VALUE;
      INDEX_WINDOW_BASE: read_word = 32'(window_base_q);
      INDEX_STATUS:      read_word = status_word;
      default:           read_word = 32'(copy_q.counts[read_index_q[1:0]]);
    endcase
  end

  // The data is forced to 0 by the reset itself, which asserts between edges.
  assign ahb_hrdata = (read_q && fab_rst_n) ? read_word : '0;
  assign ahb_hreadyout = fab_rst_n || !data_phase_q;
  assign ahb_hresp = 1'b0;

  // Settings request
  // The transfer register changes only while the handshake is idle and the request has been low for two cycles,
  // and one cycle before the request rises. A core synchronizer that still shows an old request, after either
  // reset, therefore always samples one whole value.
  assign settings_idle = !settings_request_q && !settings_request_last_q && !settings_ack_sync && !transfer_loaded_q;
  assign transfer_start = fab_rst_n && settings_idle && (base_pending_q || core_wants_sync);
  assign settings_busy = base_pending_q || carrying_write_q;

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      base_pending_q <= 1'b0;
      carrying_write_q <= 1'b0;
      transfer_loaded_q <= 1'b0;
      settings_request_q <= 1'b0;
      settings_request_last_q <= 1'b0;
    end else begin
      if (base_write_q) begin
        base_pending_q <= 1'b1;
      end else if (transfer_start) begin
        base_pending_q <= 1'b0;
      end

      if (transfer_start) begin
        carrying_write_q <= base_pending_q;
      end else if (settings_request_q && settings_ack_sync) begin
        carrying_write_q <= 1'b0;
      end

      transfer_loaded_q <= transfer_start;

      if (transfer_loaded_q) begin
        settings_request_q <= 1'b1;
      end else if (settings_ack_sync) begin
        settings_request_q <= 1'b0;
      end

      settings_request_last_q <= settings_request_q;
    end
  end

  // Reset must not clear the transfer register, because the core may be sampling it.
  always_ff @(posedge clk_fab) begin
    if (transfer_start) begin
      transfer_q <= window_base_q;
    end
  end

  // Snapshot copy
  assign snapshot_take = snapshot_request_sync && !snapshot_ack_q;

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      snapshot_ack_q <= 1'b0;
      copy_q <= '0;
    end else begin
      if (snapshot_take) begin
        snapshot_ack_q <= 1'b1;
      end else if (!snapshot_request_sync) begin
        snapshot_ack_q <= 1'b0;
      end

      if (snapshot_take) begin
        copy_q <= snapshot_q;
      end
    end
  end

  // Synchronizers into clk_fab
  crb_sync u_settings_ack_sync (
    .clk   (clk_fab),
    .rst_n (fab_rst_n),
    .d     (settings_ack_q),
    .q     (settings_ack_sync)
  );

  crb_sync u_core_wants_sync (
    .clk   (clk_fab),
    .rst_n (fab_rst_n),
    .d     (core_wants_settings_q),
    .q     (core_wants_sync)
  );

  crb_sync u_snapshot_request_sync (
    .clk   (clk_fab),
    .rst_n (fab_rst_n),
    .d     (snapshot_request_q),
    .q     (snapshot_request_sync)
  );

  // CORE SIDE, clk_core

  // Settings take
  assign settings_take = settings_request_sync && !settings_ack_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      settings_ack_q <= 1'b0;
      core_wants_settings_q <= 1'b1;
      settings_base_q <= '0;
      settings_new_q <= 1'b0;
    end else begin
      if (settings_take) begin
        settings_ack_q <= 1'b1;
      end else if (!settings_request_sync) begin
        settings_ack_q <= 1'b0;
      end

      if (settings_take) begin
        core_wants_settings_q <= 1'b0;
      end

      if (settings_take) begin
        settings_base_q <= transfer_q;
      end

      settings_new_q <= settings_take;
    end
  end

  assign settings_base = settings_base_q;
  assign settings_new = settings_new_q;

  // Event counters
  assign events = {count_timeout, count_error, count_drop_length, count_drop_tag};

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      events_q <= '0;
    end else begin
      events_q <= events;
    end
  end

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      sums[i] = {1'b0, counts_q[i]} + 17'(events_q[i]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      counts_q <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        counts_q[i] <= sums[i][16] ? 16'hFFFF : sums[i][15:0];
      end
    end
  end

  // Snapshot request
  // The snapshot register has no reset and holds through a core reset, so a fabric copy already under way takes
  // a whole value. It loads only while its handshake is idle.
  assign snapshot_load = core_rst_n && !snapshot_request_q && !snapshot_ack_sync;

  always_ff @(posedge clk_core) begin
    if (snapshot_load) begin
      snapshot_q.counts <= counts_q;
      snapshot_q.core_idle <= core_idle;
      snapshot_q.windows_exhausted <= windows_exhausted;
      snapshot_q.active_window <= active_window;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      snapshot_request_q <= 1'b0;
    end else if (snapshot_load) begin
      snapshot_request_q <= 1'b1;
    end else if (snapshot_ack_sync) begin
      snapshot_request_q <= 1'b0;
    end
  end

  // Synchronizers into clk_core
  crb_sync u_settings_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (settings_request_q),
    .q     (settings_request_sync)
  );

  crb_sync u_snapshot_ack_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (snapshot_ack_q),
    .q     (snapshot_ack_sync)
  );

endmodule
