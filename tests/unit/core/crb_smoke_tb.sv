// Smoke bench of the core: headers out, completions back out of order, data out in request order.
module crb_smoke_tb #(
  parameter int TAG_WINDOW = 1024
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int WATCHDOG_CYCLES = 40000;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  longint cycle = 0;

  initial begin
    forever begin
      #470 clk_core = 1'b1;
      #471 clk_core = 1'b0;
    end
  end

  initial begin
    forever begin
      #1250 clk_fab = ~clk_fab;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // DEVICE
  logic [511:0] cpl_tdata = '0;
  logic [1:0] cpl_sop = '0;
  logic [1:0] cpl_eop = '0;
  logic [3:0] cpl_eop_dw0 = '0;
  logic [3:0] cpl_eop_dw1 = '0;
  logic cpl_tvalid = 1'b0;
  logic cpl_tready;
  logic [127:0] hdr_data;
  logic hdr_valid;
  logic hdr_ready = 1'b0;
  logic [63:0] req_addr = '0;
  logic [8:0] req_len = '0;
  logic [3:0] req_queue = '0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [511:0] rel_tdata;
  logic [63:0] rel_tkeep;
  logic rel_tlast;
  logic [4:0] rel_tuser;
  logic rel_tvalid;
  logic rel_tready = 1'b0;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [15:0] scan_out;

  crb #(
    .TAG_WINDOW (TAG_WINDOW)
  ) dut (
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
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .clk_scan      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // CHECKS
  int failures = 0;

  task automatic fail(input string what);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, what);
  endtask

  // Host memory: every byte a function of its address
  function automatic logic [7:0] host_byte(input longint unsigned address);
    return 8'((address * 131) ^ (address >> 7) ^ (address >> 15) ^ 8'h5a);
  endfunction

  // REQUESTS
  typedef struct {
    longint unsigned addr;
    int bytes;
    int queue;
    bit error;
  } request_t;

  request_t requests[$];
  request_t expected[$];
  int next_request = 0;

  task automatic add_request(input longint unsigned addr, input int bytes, input int queue, input bit error);
    request_t request;
    request.addr = addr;
    request.bytes = bytes;
    request.queue = queue;
    request.error = error;
    requests.push_back(request);
    expected.push_back(request);
  endtask

  always @(posedge clk_core) begin
    int index;
    index = next_request;
    if (req_valid && req_ready) begin
      index++;
    end
    next_request <= index;
    if (req_valid && !req_ready) begin
      req_valid <= 1'b1;
    end else if (index < requests.size() && $urandom_range(0, 3) != 0) begin
      req_valid <= 1'b1;
      req_addr <= requests[index].addr;
      req_len <= 9'(requests[index].bytes - 1);
      req_queue <= 4'(requests[index].queue);
    end else begin
      req_valid <= 1'b0;
    end
  end

  // HEADERS
  typedef struct {
    longint unsigned addr;
    int bytes;
    int tag;
    bit error;
  } part_t;

  part_t parts[$];
  int headers = 0;

  function automatic logic [3:0] expected_last_be(input longint unsigned addr, input int bytes);
    logic [1:0] last_byte;
    last_byte = 2'(addr[1:0] + 2'(bytes - 1));
    if (((longint'(addr[1:0]) + longint'(bytes) + 3) >> 2) == 1) begin
      return 4'h0;
    end
    return 4'hf >> (2'd3 - last_byte);
  endfunction

  function automatic logic [3:0] expected_first_be(input longint unsigned addr, input int bytes);
    logic [3:0] enables;
    logic [1:0] last_byte;
    enables = 4'hf << addr[1:0];
    last_byte = 2'(addr[1:0] + 2'(bytes - 1));
    if (((longint'(addr[1:0]) + longint'(bytes) + 3) >> 2) == 1) begin
      enables = enables & (4'hf >> (2'd3 - last_byte));
    end
    return enables;
  endfunction

  always @(posedge clk_core) begin
    hdr_ready <= $urandom_range(0, 7) != 0;
    if (hdr_valid && hdr_ready) begin
      part_t part;
      int dwords;
      int first_be;
      int last_be;
      int span;
      part.addr = hdr_data[63:0];
      dwords = int'(hdr_data[73:64]);
      first_be = int'(hdr_data[77:74]);
      last_be = int'(hdr_data[81:78]);
      part.tag = int'(hdr_data[95:82]);
      part.bytes = int'(hdr_data[105:96]);
      part.error = 1'b0;
      span = int'((part.addr[1:0] + longint'(part.bytes) + 3) >> 2);
      if (dwords != span || dwords > 128) begin
        fail($sformatf("header length %0d for %0d bytes at %h", dwords, part.bytes, part.addr));
      end
      if ((part.addr >> 12) != ((part.addr + longint'(part.bytes) - 1) >> 12)) begin
        fail($sformatf("header crosses 4 KB: %0d bytes at %h", part.bytes, part.addr));
      end
      if (hdr_data[127:106] != '0) begin
        fail("header upper bits not zero");
      end
      if (4'(first_be) != expected_first_be(part.addr, part.bytes)) begin
        fail($sformatf("first byte enables %b at %h", first_be[3:0], part.addr));
      end
      if (4'(last_be) != expected_last_be(part.addr, part.bytes)) begin
        fail($sformatf("last byte enables %b at %h", last_be[3:0], part.addr));
      end
      parts.push_back(part);
      headers <= headers + 1;
    end
  end

  // COMPLETIONS
  // Each part is cut at random 64 or 128-byte boundaries, the pieces are interleaved across
  // parts in random order with each part's own order kept, and packed two to a beat where
  // the framing allows.
  typedef struct {
    logic [511:0] data;
    logic [1:0] sop;
    logic [1:0] eop;
    logic [3:0] eop_dw0;
    logic [3:0] eop_dw1;
  } beat_t;

  typedef logic [31:0] dwords_t[$];

  beat_t beats[$];

  function automatic dwords_t build_completion(input part_t part, input longint unsigned start, input longint unsigned stop, input int status);
    dwords_t words;
    longint unsigned first_dword;
    longint unsigned last_dword;
    int count;
    logic [31:0] word;
    first_dword = start >> 2;
    last_dword = (stop - 1) >> 2;
    count = status == 0 ? int'(last_dword - first_dword + 1) : 0;
    words.push_back({13'd0, 3'(status), 2'd0, 14'(part.tag)});
    words.push_back({9'd0, 7'(start), 3'd0, 13'(part.addr + longint'(part.bytes) - start)});
    words.push_back({22'd0, 10'(count)});
    words.push_back(32'd0);
    for (int index = 0; index < count; index++) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        word[byte_index*8 +: 8] = host_byte((first_dword + longint'(index)) * 4 + longint'(byte_index));
      end
      words.push_back(word);
    end
    return words;
  endfunction

  task automatic pack(input dwords_t words[$]);
    beat_t beat;
    int position;
    int ends;
    beat = '{default: '0};
    position = 0;
    ends = 0;
    foreach (words[index]) begin
      // A header starts at doubleword 0, or at 8 behind a completion that ended by 7.
      if (position > 8 || (position > 0 && $urandom_range(0, 3) == 0)) begin
        beats.push_back(beat);
        beat = '{default: '0};
        position = 0;
        ends = 0;
      end
      if (position > 0 || $urandom_range(0, 5) == 0) begin
        position = 8;
      end
      beat.sop[position / 8] = 1'b1;
      for (int word_index = 0; word_index < words[index].size(); word_index++) begin
        beat.data[position*32 +: 32] = words[index][word_index];
        if (word_index == words[index].size() - 1) begin
          if (ends == 0) begin
            beat.eop[0] = 1'b1;
            beat.eop_dw0 = 4'(position);
          end else begin
            beat.eop[1] = 1'b1;
            beat.eop_dw1 = 4'(position);
          end
          ends++;
        end
        position++;
        if (position == 16) begin
          beats.push_back(beat);
          beat = '{default: '0};
          position = 0;
          ends = 0;
        end
      end
    end
    if (position > 0) begin
      beats.push_back(beat);
    end
  endtask

  task automatic make_completions(input part_t chosen[$], input int rcb_mix);
    dwords_t pieces[$][$];
    dwords_t stream[$];
    int remaining;
    foreach (chosen[part_index]) begin
      longint unsigned start;
      longint unsigned stop;
      longint unsigned boundary;
      pieces.push_back('{});
      start = chosen[part_index].addr;
      stop = start + longint'(chosen[part_index].bytes);
      while (start < stop) begin
        boundary = (rcb_mix != 0 && $urandom_range(0, 1) == 1) ? 128 : 64;
        boundary = ((start / boundary) + 1) * boundary;
        if (boundary > stop) begin
          boundary = stop;
        end
        // An error part ends with an error completion for all that is left.
        if (chosen[part_index].error && (boundary == stop || $urandom_range(0, 2) == 0)) begin
          pieces[part_index].push_back(build_completion(chosen[part_index], start, stop, $urandom_range(0, 1) == 0 ? 1 : 4));
          break;
        end
        pieces[part_index].push_back(build_completion(chosen[part_index], start, boundary, 0));
        start = boundary;
      end
    end
    remaining = 0;
    foreach (pieces[part_index]) begin
      remaining += pieces[part_index].size();
    end
    while (remaining > 0) begin
      int pick;
      pick = $urandom_range(0, pieces.size() - 1);
      if (pieces[pick].size() == 0) begin
        continue;
      end
      stream.push_back(pieces[pick].pop_front());
      remaining--;
    end
    pack(stream);
  endtask

  int beats_sent = 0;
  longint last_accept_cycle = 0;
  bit gaps = 1'b1;

  always @(posedge clk_core) begin
    if (cpl_tvalid && cpl_tready) begin
      beats_sent <= beats_sent + 1;
      last_accept_cycle <= cycle;
      void'(beats.pop_front());
    end
    if ((!cpl_tvalid || cpl_tready) && beats.size() > 0 && (!gaps || $urandom_range(0, 4) != 0)) begin
      beat_t beat;
      beat = beats[0];
      cpl_tvalid <= 1'b1;
      cpl_tdata <= beat.data;
      cpl_sop <= beat.sop;
      cpl_eop <= beat.eop;
      cpl_eop_dw0 <= beat.eop_dw0;
      cpl_eop_dw1 <= beat.eop_dw1;
    end else if (cpl_tvalid && cpl_tready) begin
      cpl_tvalid <= 1'b0;
    end
  end

  // RELEASED DATA
  int packets = 0;
  int packet_beat = 0;
  bit packet_error = 1'b0;
  longint last_release_cycle = 0;
  bit stall_output = 1'b1;

  always @(posedge clk_core) begin
    rel_tready <= !stall_output || $urandom_range(0, 4) != 0;
    if (rel_tvalid && rel_tready) begin
      request_t request;
      int beat_count;
      int keep_bytes;
      last_release_cycle <= cycle;
      if (expected.size() == 0) begin
        fail("beat with no request outstanding");
      end else begin
        request = expected[0];
        beat_count = (request.bytes + 63) / 64;
        keep_bytes = packet_beat == beat_count - 1 ? ((request.bytes - 1) % 64) + 1 : 64;
        if (int'(rel_tuser[3:0]) != request.queue) begin
          fail($sformatf("queue %0d, expected %0d", rel_tuser[3:0], request.queue));
        end
        if (rel_tlast != (packet_beat == beat_count - 1)) begin
          fail($sformatf("tlast %0d on beat %0d of %0d, request at %h", rel_tlast, packet_beat, beat_count, request.addr));
        end
        for (int byte_index = 0; byte_index < 64; byte_index++) begin
          if (rel_tkeep[byte_index] != (byte_index < keep_bytes)) begin
            fail($sformatf("tkeep %h on beat %0d, request at %h", rel_tkeep, packet_beat, request.addr));
            break;
          end
        end
        if (packet_error && !rel_tuser[4]) begin
          fail("error flag fell inside a packet");
        end
        if (!rel_tuser[4]) begin
          for (int byte_index = 0; byte_index < keep_bytes; byte_index++) begin
            longint unsigned address;
            address = request.addr + longint'(packet_beat * 64 + byte_index);
            if (rel_tdata[byte_index*8 +: 8] != host_byte(address)) begin
              fail($sformatf("byte %0d of beat %0d: %h, expected %h, request at %h", byte_index, packet_beat, rel_tdata[byte_index*8 +: 8], host_byte(address), request.addr));
              break;
            end
          end
        end
        if (rel_tlast) begin
          if (rel_tuser[4] != request.error) begin
            fail($sformatf("error flag %0d at tlast, expected %0d, request at %h", rel_tuser[4], request.error, request.addr));
          end
          void'(expected.pop_front());
          packets <= packets + 1;
          packet_beat = 0;
          packet_error = 1'b0;
        end else begin
          packet_beat++;
          packet_error = rel_tuser[4];
        end
      end
    end
  end

  // WATCHDOG
  always @(posedge clk_core) begin
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog: %0d packets, %0d still expected", packets, expected.size());
      $finish;
    end
  end

  // SEQUENCE
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_headers(input int count);
    while (headers < count) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_packets(input int count);
    while (packets < count) begin
      @(posedge clk_core);
    end
  endtask

  part_t chosen[$];
  int first_part;

  function automatic int part_total(input longint unsigned addr, input int bytes);
    if ((addr >> 12) != ((addr + longint'(bytes) - 1) >> 12) || longint'(addr[1:0]) + longint'(bytes) > 512) begin
      return 2;
    end
    return 1;
  endfunction
  int latency;

  initial begin
    wait_cycles(10);
    rst_fab_n = 1'b1;
    rst_core_n = 1'b1;
    while (!req_ready) begin
      @(posedge clk_core);
    end
    $display("req_ready after %0d cycles", cycle);

    // Mixed requests, one split at 4 KB, one at 128 doublewords, one error
    add_request(64'h0000_1000, 64, 1, 1'b0);
    add_request(64'h0000_2003, 100, 2, 1'b0);
    add_request(64'h0000_3000, 512, 3, 1'b0);
    add_request(64'h0000_4f02, 512, 4, 1'b0);
    add_request(64'h0000_6002, 512, 5, 1'b0);
    add_request(64'h0000_7010, 16, 6, 1'b1);
    add_request(64'h0000_8040, 64, 7, 1'b0);
    add_request(64'h0000_8080, 1, 8, 1'b0);
    add_request(64'h0000_80c0, 64, 9, 1'b0);
    add_request(64'h0000_9031, 130, 10, 1'b0);
    add_request(64'h0000_a03f, 257, 11, 1'b0);
    add_request(64'h1234_5678_0000_0ffc, 8, 12, 1'b0);
    wait_headers(15);
    wait_cycles(20);
    if (parts.size() != 15) begin
      fail($sformatf("%0d headers for 12 requests, expected 15", parts.size()));
    end
    parts[7].error = 1'b1;
    make_completions(parts, 1);
    wait_packets(12);
    wait_cycles(10);

    // One-line requests back to back, no gaps on either stream
    gaps = 1'b0;
    stall_output = 1'b0;
    first_part = parts.size();
    for (int index = 0; index < 64; index++) begin
      add_request(64'h0010_0000 + 64'(index) * 64, 64, index % 16, 1'b0);
    end
    wait_headers(first_part + 64);
    chosen = '{};
    for (int index = first_part; index < first_part + 64; index++) begin
      chosen.push_back(parts[index]);
    end
    make_completions(chosen, 0);
    wait_packets(76);
    wait_cycles(10);

    // Random batches: any length and offset, errors on some parts, output stalls
    gaps = 1'b1;
    stall_output = 1'b1;
    for (int batch = 0; batch < 10; batch++) begin
      int part_count;
      int packet_target;
      first_part = parts.size();
      part_count = 0;
      packet_target = packets + expected.size();
      for (int index = 0; index < 30; index++) begin
        longint unsigned addr;
        int bytes;
        addr = {$urandom(), $urandom()} & 64'h0000_ffff_ffff_ffff;
        case ($urandom_range(0, 3))
          0: bytes = 512;
          1: bytes = $urandom_range(1, 16);
          2: bytes = 64;
          default: bytes = $urandom_range(1, 512);
        endcase
        if ($urandom_range(0, 3) == 0) begin
          addr = addr & ~64'h3f;
        end
        add_request(addr, bytes, $urandom_range(0, 15), $urandom_range(0, 19) == 0);
        packet_target++;
        part_count += part_total(addr, bytes);
      end
      wait_headers(first_part + part_count);
      chosen = '{};
      begin
        int part_index;
        part_index = first_part;
        for (int request_index = expected.size() - 30; request_index < expected.size(); request_index++) begin
          int count;
          int failing;
          count = part_total(expected[request_index].addr, expected[request_index].bytes);
          failing = expected[request_index].error ? $urandom_range(0, count - 1) : -1;
          for (int part = 0; part < count; part++) begin
            part_t copy;
            copy = parts[part_index + part];
            copy.error = part == failing;
            chosen.push_back(copy);
          end
          part_index += count;
        end
      end
      make_completions(chosen, 1);
      wait_packets(packet_target);
    end
    $display("random batches done at cycle %0d", cycle);
    gaps = 1'b0;
    stall_output = 1'b0;

    // Latency: a request at the head answered by one completion
    first_part = parts.size();
    add_request(64'h0020_0040, 64, 3, 1'b0);
    wait_headers(first_part + 1);
    wait_cycles(5);
    chosen = '{parts[first_part]};
    make_completions(chosen, 0);
    wait_packets(packets + 1);
    latency = int'(last_release_cycle - last_accept_cycle);
    $display("latency, one line: %0d cycles", latency);
    if (latency > 15) begin
      fail("latency over 15 cycles");
    end

    // Latency: eight lines, the last completion held back
    first_part = parts.size();
    add_request(64'h0020_1000, 512, 4, 1'b0);
    wait_headers(first_part + 1);
    wait_cycles(5);
    begin
      dwords_t stream[$];
      for (int line = 0; line < 7; line++) begin
        stream.push_back(build_completion(parts[first_part], parts[first_part].addr + 64'(line) * 64, parts[first_part].addr + 64'(line + 1) * 64, 0));
      end
      pack(stream);
    end
    wait_cycles(40);
    begin
      dwords_t stream[$];
      stream.push_back(build_completion(parts[first_part], parts[first_part].addr + 448, parts[first_part].addr + 512, 0));
      pack(stream);
    end
    wait_packets(packets + 1);
    latency = int'(last_release_cycle - last_accept_cycle);
    $display("latency, eight lines with the last held back: %0d cycles", latency);
    if (latency > 15) begin
      fail("latency over 15 cycles");
    end

    wait_cycles(20);
    if (failures == 0 && expected.size() == 0) begin
      $display("%0d packets, %0d beats in", packets, beats_sent);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures, %0d packets missing", failures, expected.size());
    end
    $finish;
  end

endmodule
