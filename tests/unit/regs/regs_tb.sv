// Unit bench of crb_regs: register map, status snapshot and settings transfer under resets.
module regs_tb #(
  parameter int TAG_WINDOW = 1024,
  parameter int BASE_BITS = 4
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_PERIOD = 941;
  localparam int FAB_PERIOD = 2500;
  localparam int FAB_RESET_CYCLES = 4;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AGE_LIMIT_CYCLES = 20;
  localparam int BUSY_LIMIT_CYCLES = 16;
  localparam int SETTINGS_LIMIT_CYCLES = 40;
  localparam int OFFER_WINDOW = 100 * FAB_PERIOD;
  localparam int BASE_VALUES = 1 << BASE_BITS;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_WINDOW_BASE = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_COUNTS = 12'h010;

  // A value and the time from which it held
  typedef struct {
    longint start;
    int     value;
  } dated_value_t;

  // CHECKS

  // Signed time, so that differences near the start stay negative
  function automatic longint now();
    return longint'($time);
  endfunction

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
  // Each clock announces its rising edge 1 ps ahead, where the monitors sample.

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  event core_before_edge;
  event fab_before_edge;
  int   core_start;
  int   fab_start;

  initial begin
    core_start = $urandom_range(CORE_PERIOD - 1, 0);
    #(core_start);
    forever begin
      #(CORE_PERIOD - CORE_PERIOD / 2 - 1);
      ->core_before_edge;
      #1;
      clk_core = 1'b1;
      #(CORE_PERIOD / 2);
      clk_core = 1'b0;
    end
  end

  initial begin
    fab_start = $urandom_range(FAB_PERIOD - 1, 0);
    #(fab_start);
    forever begin
      #(FAB_PERIOD - FAB_PERIOD / 2 - 1);
      ->fab_before_edge;
      #1;
      clk_fab = 1'b1;
      #(FAB_PERIOD / 2);
      clk_fab = 1'b0;
    end
  end

  // DEVICE

  logic                 rst_fab_n = 1'b1;
  logic                 rst_core_n = 1'b1;
  logic                 fab_rst_n;
  logic                 core_rst_n;
  logic                 ahb_hsel = 1'b0;
  logic [11:0]          ahb_haddr = '0;
  logic [1:0]           ahb_htrans = '0;
  logic                 ahb_hwrite = 1'b0;
  logic [2:0]           ahb_hsize = 3'd2;
  logic [31:0]          ahb_hwdata = '0;
  logic                 ahb_hready = 1'b1;
  logic                 ahb_hreadyout;
  logic [31:0]          ahb_hrdata;
  logic                 ahb_hresp;
  logic [BASE_BITS-1:0] settings_base;
  logic                 settings_new;
  logic [3:0][1:0]      counts_in = '0;
  logic                 core_idle = 1'b1;
  logic                 windows_exhausted = 1'b0;
  logic [BASE_BITS-1:0] active_window = '0;

  crb_reset_sync u_fab_reset (
    .clk       (clk_fab),
    .rst_n_in  (rst_fab_n),
    .scan_mode (1'b0),
    .rst_n_out (fab_rst_n)
  );

  crb_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  crb_regs #(
    .TAG_WINDOW (TAG_WINDOW),
    .BASE_BITS  (BASE_BITS)
  ) dut (
    .clk_fab           (clk_fab),
    .fab_rst_n         (fab_rst_n),
    .clk_core          (clk_core),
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
    .count_drop_tag    (counts_in[0]),
    .count_drop_length (counts_in[1]),
    .count_error       (counts_in[2]),
    .count_timeout     (counts_in[3]),
    .core_idle         (core_idle),
    .windows_exhausted (windows_exhausted),
    .active_window     (active_window)
  );

  // CORE STIMULUS
  // Event mode 0 gives 0 to 2 events a cycle at random, 1 gives 2 every cycle, 2 gives none.

  int event_mode = 0;

  always @(posedge clk_core) begin
    #50;
    for (int i = 0; i < 4; i++) begin
      case (event_mode)
        0:       counts_in[i] = 2'($urandom_range(2, 0));
        1:       counts_in[i] = 2'd2;
        default: counts_in[i] = 2'd0;
      endcase
    end
    if ($urandom_range(7, 0) == 0) begin
      core_idle = 1'($urandom);
      windows_exhausted = 1'($urandom);
      active_window = BASE_BITS'($urandom);
    end
  end

  // CORE MONITOR
  // Models the counters cycle by cycle and keeps a short history of them and of the status inputs, so that a
  // value read over AHB can be dated.

  int                   model_base = 0;
  logic                 monitor_write = 1'b0;
  longint               fab_release_time = 0;
  logic                 fab_reset_last_edge = 1'b1;
  longint               last_write_time = 0;
  int                   core_edges = 0;
  int                   model_events [4];
  int                   model_counts [4];
  dated_value_t         count_history [4][$];
  dated_value_t         status_history [$];
  logic                 core_reset_last_edge = 1'b1;
  logic                 core_reset_unsure = 1'b0;
  longint               core_reset_assert_time = -1;
  longint               core_sample_time = 0;
  logic [BASE_BITS-1:0] last_settings_base = '0;
  int                   loads = 0;
  int                   core_resets = 0;
  longint               core_release_time = 0;
  logic                 core_wanting = 1'b1;
  longint               first_load_after_release = -1;
  dated_value_t         offers [$];

  function automatic int status_value();
    return (int'(active_window) << 2) | (int'(windows_exhausted) << 1) | int'(core_idle);
  endfunction

  function automatic void add_history(ref dated_value_t history [$], input int value);
    if (history.size() == 0 || history[$].value != value) begin
      history.push_back('{start: now(), value: value});
    end
    while (history.size() > 2 && history[1].start < now() - 400 * FAB_PERIOD) begin
      void'(history.pop_front());
    end
  endfunction

  function automatic void add_offer(input int value);
    offers.push_back('{start: now(), value: value});
    while (offers.size() > 1 && offers[0].start < now() - 4 * OFFER_WINDOW) begin
      void'(offers.pop_front());
    end
  endfunction

  function automatic logic offered(input int value);
    foreach (offers[i]) begin
      if (offers[i].value == value && offers[i].start >= now() - OFFER_WINDOW) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(core_before_edge) begin
    // Settings as left by the previous edge. A reset asserted between the previous sample and its edge may or
    // may not have been seen at that edge.
    core_reset_unsure = !core_reset_last_edge && core_reset_assert_time >= core_sample_time
                        && core_reset_assert_time <= core_sample_time + 1;
    core_sample_time = now();
    if (core_edges == 0) begin
      last_settings_base = settings_base;
    end else if (core_reset_unsure) begin
      check(!settings_new, "no settings_new as the core reset asserts");
      check(settings_base == '0 || settings_base == last_settings_base, "settings_base holds or clears as the reset asserts");
    end else if (core_reset_last_edge) begin
      check(settings_base == '0, "settings_base is 0 in core reset");
      check(!settings_new, "no settings_new in core reset");
    end else if (settings_new) begin
      loads++;
      check(offered(int'(settings_base)), $sformatf("settings_base loaded %0d, a value never offered whole", settings_base));
      if (core_wanting) begin
        core_wanting = 1'b0;
        first_load_after_release = now();
      end
    end else begin
      check(settings_base == last_settings_base, "settings_base changed without settings_new");
    end
    last_settings_base = settings_base;

    // Counters and status for the coming edge
    if (!core_rst_n) begin
      if (!core_reset_last_edge) begin
        core_resets++;
      end
      if (!core_wanting) begin
        add_offer(model_base);
      end
      core_wanting = 1'b1;
      first_load_after_release = -1;
    end else if (core_reset_last_edge) begin
      core_release_time = now();
    end
    core_reset_last_edge = !core_rst_n;
    core_edges++;

    for (int i = 0; i < 4; i++) begin
      if (!core_rst_n) begin
        model_counts[i] = 0;
        model_events[i] = 0;
      end else begin
        model_counts[i] = (model_counts[i] + model_events[i] > 65535) ? 65535 : model_counts[i] + model_events[i];
        model_events[i] = int'(counts_in[i]);
      end
      add_history(count_history[i], model_counts[i]);
    end
    add_history(status_history, status_value());
  end

  // FABRIC MONITOR
  // Models WINDOW_BASE from the bus, and checks the slave outputs on every edge and as a reset asserts.

  always @(fab_before_edge) begin
    check(ahb_hreadyout == 1'b1, "hreadyout is 1");
    check(ahb_hresp == 1'b0, "hresp is OKAY");
    if (!fab_rst_n) begin
      check(ahb_hrdata == '0, "hrdata is 0 in fabric reset");
      if (model_base != 0 && core_wanting) begin
        add_offer(0);
      end
      model_base = 0;
      monitor_write = 1'b0;
    end else begin
      if (fab_reset_last_edge) begin
        fab_release_time = now();
      end
      if (monitor_write) begin
        model_base = int'(ahb_hwdata[BASE_BITS-1:0]);
        last_write_time = now();
        add_offer(model_base);
      end
      monitor_write = ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hwrite && (ahb_hsize == 3'd2)
                    && (ahb_haddr[11:2] == ADDRESS_WINDOW_BASE[11:2]);
    end
    fab_reset_last_edge = !fab_rst_n;
  end

  always @(negedge core_rst_n) begin
    core_reset_assert_time = now();
  end

  always @(negedge fab_rst_n) begin
    #1;
    check(ahb_hrdata == '0, "hrdata falls to 0 as the fabric reset asserts");
  end

  // AHB MASTER
  // One call drives one address phase (or none) and the write data of the previous one, samples the read data
  // of the previous one late in the cycle, and returns 200 ps after the next edge.

  logic [31:0] next_write_data = '0;
  logic [31:0] data_phase_read;
  longint      data_phase_time;

  task automatic bus_cycle(input logic select, input logic [1:0] trans, input logic write, input logic [11:0] address,
                           input logic [2:0] size, input logic [31:0] data, input logic ready = 1'b1);
    ahb_hwdata = next_write_data;
    ahb_hsel = select;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;
    ahb_hready = ready;
    next_write_data = data;
    #(FAB_PERIOD - 400);
    data_phase_read = ahb_hrdata;
    data_phase_time = now();
    @(posedge clk_fab);
    #200;
  endtask

  task automatic bus_idle(input int cycles = 1);
    repeat (cycles) begin
      bus_cycle(1'b0, 2'b00, 1'b0, '0, 3'd2, '0);
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    bus_cycle(1'b1, 2'b10, 1'b1, address, size, data);
    bus_idle();
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, input logic [2:0] size = 3'd2);
    bus_cycle(1'b1, 2'b10, 1'b0, address, size, '0);
    bus_idle();
    data = data_phase_read;
  endtask

  task automatic wait_fab_edge_after(input int delay);
    #(delay);
    @(posedge clk_fab);
    #200;
  endtask

  // STATUS DATING

  real max_count_age = 0.0;
  real max_status_age = 0.0;

  // Age in ps of a value against a history, -1 when it was never held
  function automatic longint age_of(ref dated_value_t history [$], input int value, input longint at);
    for (int i = history.size() - 1; i >= 0; i--) begin
      if (history[i].start <= at && history[i].value == value) begin
        return (i == history.size() - 1 || history[i + 1].start > at) ? 0 : at - history[i + 1].start;
      end
    end
    return -1;
  endfunction

  task automatic check_count(input int index);
    logic [31:0] data;
    longint      age;
    logic        after_fab_reset;
    ahb_read(ADDRESS_COUNTS + 12'(4 * index), data);
    after_fab_reset = (data_phase_time - fab_release_time) < AGE_LIMIT_CYCLES * FAB_PERIOD;
    check(data[31:16] == '0, "counter upper bits are 0");
    age = age_of(count_history[index], int'(data[15:0]), data_phase_time);
    if (data == '0 && after_fab_reset) begin
      age = 0;
    end
    check(age >= 0 && age <= AGE_LIMIT_CYCLES * FAB_PERIOD,
          $sformatf("counter %0d read %0d, age %0d ps", index, data, age));
    if (real'(age) / FAB_PERIOD > max_count_age) begin
      max_count_age = real'(age) / FAB_PERIOD;
    end
  endtask

  task automatic check_status(output logic busy);
    logic [31:0] data;
    longint      age;
    int          value;
    ahb_read(ADDRESS_STATUS, data);
    busy = data[0];
    check((data & ~32'h0000_1F07) == '0, "STATUS reserved bits are 0");
    check(int'(data[12:8]) < BASE_VALUES, "ACTIVE_WINDOW upper bits are 0");
    value = (int'(data[12:8]) << 2) | int'(data[2:1]);
    age = age_of(status_history, value, data_phase_time);
    if (value == 0 && (data_phase_time - fab_release_time) < AGE_LIMIT_CYCLES * FAB_PERIOD) begin
      age = 0;
    end
    check(age >= 0 && age <= AGE_LIMIT_CYCLES * FAB_PERIOD, $sformatf("STATUS read %h, age %0d ps", data, age));
    if (real'(age) / FAB_PERIOD > max_status_age) begin
      max_status_age = real'(age) / FAB_PERIOD;
    end
  endtask

  task automatic check_snapshot();
    logic busy;
    for (int i = 0; i < 4; i++) begin
      check_count(i);
    end
    check_status(busy);
  endtask

  // SETTINGS

  int max_busy_cycles = 0;
  int max_settings_cycles = 0;

  // Polls STATUS back to back and returns the cycles from the write's data phase until SETTINGS_BUSY reads 0.
  task automatic wait_not_busy(output int cycles);
    logic [31:0] data;
    cycles = -1;
    bus_cycle(1'b1, 2'b10, 1'b0, ADDRESS_STATUS, 3'd2, '0);
    for (int i = 0; i < 200; i++) begin
      bus_cycle(1'b1, 2'b10, 1'b0, ADDRESS_STATUS, 3'd2, '0);
      if (!data_phase_read[0]) begin
        cycles = int'((data_phase_time - last_write_time) / FAB_PERIOD);
        break;
      end
    end
    bus_idle();
    check(cycles >= 0, "SETTINGS_BUSY falls");
  endtask

  task automatic settled_write(input int value);
    int cycles;
    int loads_before;
    loads_before = loads;
    ahb_write(ADDRESS_WINDOW_BASE, 32'(value));
    wait_not_busy(cycles);
    check(cycles <= BUSY_LIMIT_CYCLES, $sformatf("SETTINGS_BUSY fell after %0d cycles", cycles));
    if (cycles > max_busy_cycles) begin
      max_busy_cycles = cycles;
    end
    check(int'(settings_base) == value, $sformatf("core holds %0d after the write of %0d", settings_base, value));
    check(loads == loads_before + 1, "one load for one write");
  endtask

  function automatic int random_base(input int other);
    int value;
    do begin
      value = $urandom_range(BASE_VALUES - 1, 1);
    end while (value == other);
    return value;
  endfunction

  // RESETS

  task automatic fab_reset_pulse(input int cycles);
    rst_fab_n = 1'b0;
    #(cycles * FAB_PERIOD);
    rst_fab_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int cycles);
    rst_core_n = 1'b0;
    #(cycles * CORE_PERIOD);
    rst_core_n = 1'b1;
  endtask

  task automatic wait_fab_release();
    while (!fab_rst_n) begin
      bus_idle();
    end
  endtask

  // Waits for the core's first load after its reset and checks its delay from the later release.
  task automatic check_core_settings(input int expected_low, input int expected_high);
    int     cycles;
    longint released;
    for (int i = 0; i < 4 * SETTINGS_LIMIT_CYCLES && first_load_after_release < 0; i++) begin
      bus_idle();
    end
    check(first_load_after_release >= 0, "core takes its settings after its reset");
    released = (core_release_time > fab_release_time) ? core_release_time : fab_release_time;
    cycles = int'((first_load_after_release - released + FAB_PERIOD - 1) / FAB_PERIOD);
    check(cycles <= SETTINGS_LIMIT_CYCLES, $sformatf("settings arrived %0d cycles after release", cycles));
    if (cycles > max_settings_cycles) begin
      max_settings_cycles = cycles;
    end
    check(int'(settings_base) == expected_low || int'(settings_base) == expected_high,
          $sformatf("core holds %0d after its reset, expected %0d or %0d", settings_base, expected_low, expected_high));
  endtask

  // SEQUENCE

  logic [31:0] data;
  int          previous;
  int          value;
  int          loads_before;
  int          resets_before;
  int          cycles;
  int          delay;
  logic        busy;

  initial begin
    $display("regs_tb: clk_core starts at %0d ps and clk_fab at %0d ps", core_start, fab_start);

    // Power-on: both resets, then window 0 reaches the core once
    add_offer(0);
    #1;
    rst_fab_n = 1'b0;
    rst_core_n = 1'b0;
    #($urandom_range(3 * FAB_PERIOD, 0));
    fork
      begin
        #(FAB_RESET_CYCLES * FAB_PERIOD + $urandom_range(FAB_PERIOD, 0));
        rst_fab_n = 1'b1;
      end
      begin
        #(CORE_RESET_CYCLES * CORE_PERIOD + $urandom_range(4 * FAB_PERIOD, 0));
        rst_core_n = 1'b1;
      end
    join
    wait_fab_edge_after(0);
    check_core_settings(0, 0);
    check(loads == 1, "one load after power-on");

    // Register map
    ahb_read(ADDRESS_ID, data);
    check(data == 32'h4352_4201, $sformatf("ID reads %h", data));
    ahb_read(ADDRESS_CONFIG, data);
    check(data == ((32'(BASE_BITS) << 16) | 32'(TAG_WINDOW)), $sformatf("CONFIG reads %h", data));
    ahb_read(ADDRESS_WINDOW_BASE, data);
    check(data == '0, "WINDOW_BASE resets to 0");
    ahb_read(ADDRESS_ID + 12'd1, data, 3'd0);
    check(data == 32'h4352_4201, "a byte read returns the whole word");
    ahb_read(ADDRESS_CONFIG + 12'd2, data, 3'd1);
    check(data == ((32'(BASE_BITS) << 16) | 32'(TAG_WINDOW)), "a halfword read returns the whole word");
    for (int address = 'h020; address < 'h1000; address += 'h0FC) begin
      ahb_read(12'(address & 12'hFFC), data);
      check(data == '0, $sformatf("unmapped %h reads 0", address & 12'hFFC));
    end
    ahb_read(12'hFFC, data);
    check(data == '0, "unmapped FFC reads 0");

    previous = 0;
    value = random_base(previous);
    settled_write(value);
    ahb_read(ADDRESS_WINDOW_BASE, data);
    check(data == 32'(value), "WINDOW_BASE reads back");
    ahb_write(ADDRESS_WINDOW_BASE, ~32'(BASE_VALUES - 1) | 32'(value));
    ahb_read(ADDRESS_WINDOW_BASE, data);
    check(data == 32'(value) && data < 32'(BASE_VALUES), "WINDOW_BASE keeps only its field");
    bus_idle(20);

    // Narrow writes, writes elsewhere and skipped address phases leave it alone
    ahb_write(ADDRESS_WINDOW_BASE, 32'(value ^ 1), 3'd0);
    ahb_write(ADDRESS_WINDOW_BASE, 32'(value ^ 1), 3'd1);
    ahb_write(ADDRESS_WINDOW_BASE + 12'h800, 32'(value ^ 1));
    ahb_write(ADDRESS_WINDOW_BASE + 12'h020, 32'(value ^ 1));
    ahb_write(ADDRESS_ID, 32'h0);
    ahb_write(ADDRESS_CONFIG, 32'h0);
    ahb_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    bus_cycle(1'b1, 2'b00, 1'b1, ADDRESS_WINDOW_BASE, 3'd2, 32'(value ^ 1));
    bus_cycle(1'b1, 2'b01, 1'b1, ADDRESS_WINDOW_BASE, 3'd2, 32'(value ^ 1));
    bus_cycle(1'b0, 2'b10, 1'b1, ADDRESS_WINDOW_BASE, 3'd2, 32'(value ^ 1));
    bus_cycle(1'b1, 2'b10, 1'b1, ADDRESS_WINDOW_BASE, 3'd2, 32'(value ^ 1), 1'b0);
    bus_idle();
    ahb_read(ADDRESS_WINDOW_BASE, data);
    check(data == 32'(value), "ignored writes leave WINDOW_BASE alone");
    ahb_read(ADDRESS_ID, data);
    check(data == 32'h4352_4201, "ID ignores writes");
    ahb_read(ADDRESS_CONFIG, data);
    check(data == ((32'(BASE_BITS) << 16) | 32'(TAG_WINDOW)), "CONFIG ignores writes");
    check(int'(settings_base) == value, "ignored writes start no transfer");

    // A read right after a write returns the new value, and a sequential transfer is taken
    previous = value;
    value = random_base(previous);
    bus_cycle(1'b1, 2'b10, 1'b1, ADDRESS_WINDOW_BASE, 3'd2, 32'(value));
    bus_cycle(1'b1, 2'b11, 1'b0, ADDRESS_WINDOW_BASE, 3'd2, '0);
    bus_cycle(1'b1, 2'b11, 1'b0, ADDRESS_STATUS, 3'd2, '0);
    check(data_phase_read == 32'(value), "a read in the cycle after a write returns the new value");
    bus_idle();
    check(data_phase_read[0] == 1'b1, "SETTINGS_BUSY is 1 right after the write");
    wait_not_busy(cycles);
    check(int'(settings_base) == value, "back-to-back write reaches the core");

    // Status snapshot: dated reads at random
    for (int i = 0; i < 300; i++) begin
      if ($urandom_range(1, 0) == 0) begin
        check_count($urandom_range(3, 0));
      end else begin
        check_status(busy);
      end
      bus_idle($urandom_range(3, 0));
    end

    // Saturation at 0xFFFF
    event_mode = 1;
    #(33_000 * CORE_PERIOD);
    wait_fab_edge_after(0);
    bus_idle(20);
    for (int i = 0; i < 4; i++) begin
      ahb_read(ADDRESS_COUNTS + 12'(4 * i), data);
      check(data == 32'h0000_FFFF, $sformatf("counter %0d saturates, reads %h", i, data));
    end
    event_mode = 0;
    bus_idle(20);
    check_snapshot();

    // SETTINGS_BUSY with a transfer already running
    for (int i = 0; i < 20; i++) begin
      previous = value;
      value = random_base(previous);
      ahb_write(ADDRESS_WINDOW_BASE, 32'(previous ^ (BASE_VALUES - 1)));
      bus_idle(i % 8);
      loads_before = loads;
      ahb_write(ADDRESS_WINDOW_BASE, 32'(value));
      wait_not_busy(cycles);
      check(cycles <= BUSY_LIMIT_CYCLES, $sformatf("SETTINGS_BUSY after a second write fell after %0d cycles", cycles));
      if (cycles > max_busy_cycles) begin
        max_busy_cycles = cycles;
      end
      check(int'(settings_base) == value, "the second write reaches the core");
    end

    // Fabric reset in every cycle of a transfer, at random phases
    for (int offset = 0; offset < 20; offset++) begin
      for (int phase = 0; phase < 12; phase++) begin
        previous = value;
        value = random_base(previous);
        if ($urandom_range(1, 0) == 0) begin
          value = previous ^ (BASE_VALUES - 1);
        end
        loads_before = loads;
        resets_before = core_resets;
        bus_cycle(1'b1, 2'b10, 1'b1, ADDRESS_WINDOW_BASE, 3'd2, 32'(value));
        delay = offset * FAB_PERIOD + int'($urandom_range(FAB_PERIOD - 1, 0));
        fork
          begin
            #(delay);
            fab_reset_pulse(FAB_RESET_CYCLES);
          end
          begin
            // Reads of ID until the reset, whose data must fall with it, then writes that must be ignored
            bus_idle();
            for (int i = 0; i < offset + FAB_RESET_CYCLES + 2; i++) begin
              if (!rst_fab_n || !fab_rst_n) begin
                bus_cycle(1'b1, 2'b10, 1'b1, ADDRESS_WINDOW_BASE, 3'd2, 32'(value ^ 1));
              end else begin
                bus_cycle(1'b1, 2'b10, 1'b0, ADDRESS_ID, 3'd2, '0);
              end
            end
          end
        join
        bus_idle();
        wait_fab_release();

        // First cycle after release: a read, then wait long enough for any transfer to end
        ahb_read(ADDRESS_WINDOW_BASE, data);
        check(data == '0, "WINDOW_BASE is 0 after a fabric reset");
        bus_idle(60);
        check(int'(settings_base) == previous || int'(settings_base) == value,
              $sformatf("core holds %0d after a fabric reset, expected %0d or %0d", settings_base, previous, value));
        check(loads <= loads_before + 1, "at most one load around a fabric reset");
        check_status(busy);
        check(!busy, "SETTINGS_BUSY is 0 after a fabric reset");
        check(core_resets == resets_before, "no core reset here");
        check_snapshot();

        previous = int'(settings_base);
        value = random_base(previous);
        settled_write(value);
      end
    end

    // Core reset in every cycle of a transfer, at random phases
    for (int offset = 0; offset < 40; offset++) begin
      for (int phase = 0; phase < 3; phase++) begin
        previous = value;
        value = random_base(previous);
        if ($urandom_range(1, 0) == 0) begin
          value = previous ^ (BASE_VALUES - 1);
        end
        resets_before = core_resets;
        bus_cycle(1'b1, 2'b10, 1'b1, ADDRESS_WINDOW_BASE, 3'd2, 32'(value));
        delay = offset * CORE_PERIOD + int'($urandom_range(CORE_PERIOD - 1, 0));
        fork
          begin
            #(delay);
            core_reset_pulse(CORE_RESET_CYCLES);
          end
          begin
            bus_idle(1 + (delay + CORE_RESET_CYCLES * CORE_PERIOD) / FAB_PERIOD);
          end
        join
        bus_idle(4);
        check(core_resets == resets_before + 1, "the core reset was seen");
        check_core_settings(value, value);
        loads_before = loads;
        bus_idle(40);
        check(loads == loads_before, "one load after a core reset");
        check_status(busy);
        check(!busy, "SETTINGS_BUSY is 0 after a core reset");
        check_snapshot();
      end
    end

    // Both resets, each at a random cycle and phase of a transfer
    for (int step = 0; step < 60; step++) begin
      previous = value;
      value = random_base(previous);
      bus_cycle(1'b1, 2'b10, 1'b1, ADDRESS_WINDOW_BASE, 3'd2, 32'(value));
      fork
        begin
          #($urandom_range(20 * FAB_PERIOD, 0));
          fab_reset_pulse(FAB_RESET_CYCLES);
        end
        begin
          #($urandom_range(20 * FAB_PERIOD, 0));
          core_reset_pulse(CORE_RESET_CYCLES);
        end
        begin
          bus_idle(24 + FAB_RESET_CYCLES);
        end
      join
      wait_fab_release();
      bus_idle(4);
      check_core_settings(0, value);
      bus_idle(40);
      check_snapshot();
      previous = int'(settings_base);
      value = random_base(previous);
      settled_write(value);
    end

    $display("regs_tb: snapshot age at most %.1f clk_fab cycles (counters) and %.1f (status)", max_count_age,
             max_status_age);
    $display("regs_tb: SETTINGS_BUSY fell within %0d clk_fab cycles of a write", max_busy_cycles);
    $display("regs_tb: the core took its settings within %0d clk_fab cycles of the later release", max_settings_cycles);
    $display("regs_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "regs_tb failed");
    end
    $finish;
  end

  initial begin
    #2_000_000_000;
    $fatal(1, "regs_tb watchdog");
  end

endmodule
