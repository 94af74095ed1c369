`timescale 1ns/1ps

// Self-checking testbench of swz_top against the reference model
module swz_tb;
  import swz_model_pkg::*;

  // Clock and reset figures
  localparam real HCLK_PERIOD = 2.0;
  localparam real HCLK_PHASE = 0.737;
  localparam int SRST_SCLK_CYCLES = 16;
  localparam int SRST_HCLK_CYCLES = 6;
  localparam int HRST_HCLK_CYCLES = 6;

  // The bridge answers ERROR to every address phase up to the sixth hclk edge
  // after hrst_n rises. An access in its wait states when hrst_n falls ends
  // with OKAY by the fourth hclk edge after the fall, or with an ERROR that
  // ends at the sixth.
  localparam int HRST_REFUSE_EDGES = 6;
  localparam int HRST_OKAY_EDGES = 4;
  localparam int HRST_ERROR_EDGE = 6;

  // The port reset is set from the third hclk edge after hrst_n falls, so an
  // address phase from the fourth edge is refused and raises no request
  localparam int HRST_FORCE_EDGES = 3;

  // At the functional clocks the synchronized sclk reset refuses every
  // address phase up to the fourth hclk edge after srst_n rises, and the
  // bridge serves every one from the sixth
  localparam int SRST_REFUSE_EDGES = 4;
  localparam int SRST_SERVE_EDGE = 6;

  // Two synchronizer stages, the port reset flop and the cycle it forces the
  // outputs low in: from the fifth edge after a reset pin falls no port may
  // complete a transfer and irq is low. On release the two stages and the
  // core reset come before the port reset, so the first three edges after
  // the pin rises complete no transfer either.
  localparam int QUIET_AFTER_EDGES = 4;

  // Shift mode bypasses the two synchronizer stages
  localparam int SHIFT_QUIET_AFTER_EDGES = QUIET_AFTER_EDGES - 2;

  // An AHB OKAY has reached every slice within this many sclk cycles
  localparam int EFFECT_MARGIN = 12;

  // The bridge has seen an sclk reset edge within this time of the pin
  localparam real BRIDGE_SEES_RESET_NS = 12.0;

  localparam longint unsigned NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam logic [39:0] PT_BASE = 40'hA5_1234_5000;
  localparam int NO_PROGRESS_LIMIT = 4000;

  // Stream modes of the request drivers
  localparam int STREAM_OFF = 0;
  localparam int STREAM_PERMUTATION = 1;
  localparam int STREAM_RANDOM_LANE = 2;
  localparam int STREAM_MIXED = 3;
  localparam int STREAM_FIXED_LANE = 4;

  // Clocks and resets
  real period_ns = 1.0;
  logic sclk = 1'b0;
  logic hclk = 1'b0;
  logic srst_n = 1'b0;
  logic hrst_n = 1'b0;
  longint unsigned cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0) sclk = ~sclk;
    end
  end

  initial begin
    #(HCLK_PHASE);
    forever begin
      #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end
  end

  always @(posedge sclk) begin
    cycle <= cycle + 1;
  end

  // Design ports
  logic req_valid [0:7];
  logic req_ready [0:7];
  logic [95:0] req_data [0:7];
  logic l2_valid [0:7];
  logic l2_ready [0:7];
  logic [79:0] l2_data [0:7];

  logic axi_arvalid;
  logic axi_arready;
  logic [39:0] axi_araddr;
  logic [6:0] axi_arid;
  logic axi_rvalid;
  logic axi_rready;
  logic [127:0] axi_rdata;
  logic [6:0] axi_rid;
  logic [1:0] axi_rresp;

  logic ahb_hsel;
  logic ahb_hready;
  logic ahb_hwrite;
  logic [1:0] ahb_htrans;
  logic [2:0] ahb_hsize;
  logic [11:0] ahb_haddr;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic irq;

  logic scan_en;
  logic scan_mode;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  // AHB segment. By default the design is its only slave, so hready is the
  // bridge's hreadyout. With bus_multiplexed set, hready comes from the slave
  // of the data phase, as in the usual AHB-Lite multiplexor: the bridge after
  // a cycle that selected it, else a default slave that is always ready.
  bit bus_multiplexed = 0;
  logic bridge_selected = 1'b0;

  always @(posedge hclk) begin
    if (ahb_hready) begin
      bridge_selected <= ahb_hsel;
    end
  end

  assign ahb_hready = (bus_multiplexed && !bridge_selected) ? 1'b1 : ahb_hreadyout;

  initial begin
    for (int i = 0; i < 8; i++) begin
      req_valid[i] = 1'b0;
      req_data[i] = '0;
      l2_ready[i] = 1'b0;
    end
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rid = '0;
    axi_rresp = '0;
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hsize = 3'b010;
    ahb_haddr = '0;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  swz_top dut (
    .sclk(sclk),
    .hclk(hclk),
    .srst_n(srst_n),
    .hrst_n(hrst_n),
    .req0_valid(req_valid[0]), .req0_ready(req_ready[0]), .req0_data(req_data[0]),
    .req1_valid(req_valid[1]), .req1_ready(req_ready[1]), .req1_data(req_data[1]),
    .req2_valid(req_valid[2]), .req2_ready(req_ready[2]), .req2_data(req_data[2]),
    .req3_valid(req_valid[3]), .req3_ready(req_ready[3]), .req3_data(req_data[3]),
    .req4_valid(req_valid[4]), .req4_ready(req_ready[4]), .req4_data(req_data[4]),
    .req5_valid(req_valid[5]), .req5_ready(req_ready[5]), .req5_data(req_data[5]),
    .req6_valid(req_valid[6]), .req6_ready(req_ready[6]), .req6_data(req_data[6]),
    .req7_valid(req_valid[7]), .req7_ready(req_ready[7]), .req7_data(req_data[7]),
    .l20_valid(l2_valid[0]), .l20_ready(l2_ready[0]), .l20_data(l2_data[0]),
    .l21_valid(l2_valid[1]), .l21_ready(l2_ready[1]), .l21_data(l2_data[1]),
    .l22_valid(l2_valid[2]), .l22_ready(l2_ready[2]), .l22_data(l2_data[2]),
    .l23_valid(l2_valid[3]), .l23_ready(l2_ready[3]), .l23_data(l2_data[3]),
    .l24_valid(l2_valid[4]), .l24_ready(l2_ready[4]), .l24_data(l2_data[4]),
    .l25_valid(l2_valid[5]), .l25_ready(l2_ready[5]), .l25_data(l2_data[5]),
    .l26_valid(l2_valid[6]), .l26_ready(l2_ready[6]), .l26_data(l2_data[6]),
    .l27_valid(l2_valid[7]), .l27_ready(l2_ready[7]), .l27_data(l2_data[7]),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .ahb_hsel(ahb_hsel),
    .ahb_hready(ahb_hready),
    .ahb_hwrite(ahb_hwrite),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(ahb_hsize),
    .ahb_haddr(ahb_haddr),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Reference model and bench state
  swz_reference reference = new();

  string test_name;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : random32() % limit;
  endfunction

  bit failed = 0;

  task automatic fail(string message);
    if (!failed) begin
      $display("BENCH FAIL %s (test %s, cycle %0d, %0t)", message, test_name, cycle, $realtime);
    end
    failed = 1;
    $finish;
  endtask

  // Request drivers
  logic [95:0] send_queue [0:7][$];
  int stream_mode [0:7];
  int stream_gap_percent [0:7];
  int stream_lane_offset [0:7];
  int unsigned tag_counter [0:7];
  longint unsigned accepted [0:7];
  longint unsigned accepted_total = 0;
  longint unsigned first_accept_after_reset [0:7];
  logic [95:0] lane_pool [0:7][$];
  int mixed_descriptors [$];
  int range_error_percent = 0;
  longint unsigned conflict_cycle = NEVER;

  // L2 sinks
  int l2_ready_percent [0:7];
  bit l2_hold [0:7];
  bit l2_last_valid [0:7];
  bit l2_last_ready [0:7];
  logic [79:0] l2_last_data [0:7];
  longint unsigned delivered_total = 0;
  longint unsigned last_progress_cycle = 0;
  int status_count [0:3];

  typedef struct {
    int unsigned source;
    longint unsigned accept_cycle;
    longint latency;
    logic [79:0] word;
  } delivery_t;

  bit log_deliveries = 0;
  delivery_t delivery_log [$];

  // Results pinned by a case: {status, ppn} keyed by {source, tag}
  logic [25:0] exact_result [longint unsigned];

  // Watched requests: accept cycle and {status, ppn} on leaving, same keys
  longint unsigned watch_accept [longint unsigned];
  logic [25:0] watch_result [longint unsigned];

  // Page-table memory
  typedef struct {
    logic [6:0] id;
    logic [39:0] address;
    logic [31:0] vpn;
    logic [63:0] entry;
    bit read_error;
    longint unsigned due_cycle;
  } axi_read_t;

  axi_read_t axi_reads [$];
  axi_read_t axi_current;
  bit axi_presenting = 0;
  bit axi_busy [0:127];
  bit axi_hold [logic [31:0]];
  int ar_count [longint unsigned];
  int axi_latency_min = 4;
  int axi_latency_max = 40;
  int axi_arready_percent = 100;
  bit axi_ar_waiting = 0;
  logic [39:0] axi_last_araddr;
  logic [6:0] axi_last_arid;
  longint unsigned beats_total = 0;
  longint unsigned beat_cycle [logic [31:0]];

  // Register state as the bench wrote it
  logic [31:0] ctrl_model = '0;

  // sclk reset tracking, in posedges seen with the pin low and high
  int srst_low_edges = 0;
  int srst_high_edges = 0;
  bit srst_was_low = 1;
  longint unsigned srst_fall_cycle = 0;
  int hrst_low_edges = 0;
  int hrst_high_edges = 0;

  // Set at the first sclk edge with both reset pins high, and kept
  bit resets_released = 0;

  event ahb_address_taken;

  function automatic longint unsigned ar_key(int unsigned source, logic [31:0] vpn);
    return (longint'(source) << 32) | longint'(vpn);
  endfunction

  function automatic int ars(int unsigned source, logic [31:0] vpn);
    longint unsigned key;
    key = ar_key(source, vpn);
    return ar_count.exists(key) ? ar_count[key] : 0;
  endfunction

  function automatic longint unsigned result_key(int unsigned source, logic [17:0] tag);
    return (longint'(source) << 18) | longint'(tag);
  endfunction

  // Ports that must be quiet while the logic behind them is in reset
  task automatic check_quiet_ports();
    bit quiet;
    string where;
    quiet = (!srst_n && srst_low_edges >= QUIET_AFTER_EDGES) || (srst_n && srst_was_low && srst_high_edges <= 2);
    if (!quiet) begin
      return;
    end
    where = srst_n ? $sformatf(" at edge %0d after srst_n rose", srst_high_edges + 1)
                   : $sformatf(" at edge %0d after srst_n fell", srst_low_edges + 1);
    for (int i = 0; i < 8; i++) begin
      if (req_ready[i]) begin
        fail($sformatf("req%0d_ready high while the sclk domain is in reset%s", i, where));
      end
      if (l2_valid[i]) begin
        fail($sformatf("l2%0d_valid high while the sclk domain is in reset%s", i, where));
      end
    end
    if (axi_arvalid) begin
      fail({"axi_arvalid high while the sclk domain is in reset", where});
    end
    if (axi_rready) begin
      fail({"axi_rready high while the sclk domain is in reset", where});
    end
  endtask

  // sclk reset bookkeeping
  task automatic reset_step();
    if (!srst_n) begin
      if (srst_low_edges == 0) begin
        srst_fall_cycle = cycle;
      end
      if (srst_low_edges == QUIET_AFTER_EDGES) begin
        reference.flush();
        reference.reset_faults();
        reference.pt_base = '0;
        ctrl_model = '0;
        for (int i = 0; i < 8; i++) begin
          first_accept_after_reset[i] = NEVER;
        end
      end
      srst_low_edges++;
      srst_high_edges = 0;
      srst_was_low = 1;
    end else begin
      if (srst_was_low && srst_high_edges == 0) begin
        reference.add_epoch(srst_fall_cycle, cycle + EFFECT_MARGIN);
      end
      if (srst_high_edges == 2) begin
        srst_was_low = 0;
      end
      if (srst_high_edges < 1000000) begin
        srst_high_edges++;
      end
      srst_low_edges = 0;
    end
  endtask

  // Page-table memory on the AXI read port
  task automatic axi_step();
    axi_read_t r;
    int due [$];
    logic [39:0] table_base;
    logic [39:0] distance;
    page_entry_t e;
    int pick;

    if (!srst_n) begin
      axi_reads.delete();
      axi_presenting = 0;
      axi_ar_waiting = 0;
      for (int i = 0; i < 128; i++) begin
        axi_busy[i] = 0;
      end
      axi_rvalid <= 1'b0;
      axi_arready <= 1'b0;
      return;
    end

    if (srst_high_edges > 8 && !axi_rready) begin
      fail("axi_rready low while the sclk domain is out of reset");
    end

    // Read data handshake
    if (axi_rvalid && axi_rready && axi_presenting) begin
      e = decode_page_entry(axi_current.entry);
      reference.fill(axi_current.id[6:4], axi_current.vpn, e.resident, axi_current.read_error);
      axi_busy[axi_current.id] = 0;
      axi_presenting = 0;
      beats_total++;
      beat_cycle[axi_current.vpn] = cycle;
    end

    // Read address handshake
    if (srst_high_edges > 4 && axi_ar_waiting) begin
      if (!axi_arvalid || axi_araddr != axi_last_araddr || axi_arid != axi_last_arid) begin
        fail("axi_arvalid, axi_araddr or axi_arid changed before axi_arready");
      end
    end
    if (axi_arvalid && axi_arready) begin
      table_base = {reference.pt_base[39:12], 12'h000};
      distance = axi_araddr - table_base;
      if (distance[39:35] != 0 || distance[2:0] != 0) begin
        fail($sformatf("axi_araddr %h is no entry of the page table at %h", axi_araddr, table_base));
      end
      if (axi_arid[3:0] >= 12) begin
        fail($sformatf("axi_arid %h names an MSHR beyond twelve", axi_arid));
      end
      if (axi_busy[axi_arid]) begin
        fail($sformatf("axi_arid %h issued again while its read is outstanding", axi_arid));
      end
      r.id = axi_arid;
      r.address = axi_araddr;
      r.vpn = distance[34:3];
      r.entry = reference.current_page(r.vpn).entry;
      r.read_error = reference.current_page(r.vpn).read_error;
      r.due_cycle = cycle + axi_latency_min + random_below(axi_latency_max - axi_latency_min + 1);
      axi_reads.push_back(r);
      axi_busy[axi_arid] = 1;
      ar_count[ar_key(axi_arid[6:4], r.vpn)] = ars(axi_arid[6:4], r.vpn) + 1;
    end
    axi_ar_waiting = axi_arvalid && !axi_arready;
    axi_last_araddr = axi_araddr;
    axi_last_arid = axi_arid;

    // Next beat, in any order, at most one a cycle
    if (!axi_presenting) begin
      foreach (axi_reads[i]) begin
        if (axi_reads[i].due_cycle <= cycle && !axi_hold.exists(axi_reads[i].vpn)) begin
          due.push_back(i);
        end
      end
      if (due.size() != 0) begin
        pick = due[random_below(due.size())];
        axi_current = axi_reads[pick];
        axi_reads.delete(pick);
        axi_presenting = 1;
        axi_rvalid <= 1'b1;
        axi_rid <= axi_current.id;
        axi_rdata <= axi_current.address[3] ? {axi_current.entry, random32(), random32()}
                                            : {random32(), random32(), axi_current.entry};
        axi_rresp <= axi_current.read_error ? {1'b1, random32() % 2 == 1} : {1'b0, random32() % 2 == 1};
      end else begin
        axi_rvalid <= 1'b0;
      end
    end
    axi_arready <= random_below(100) < axi_arready_percent;
  endtask

  // Request words
  function automatic logic [95:0] make_request(int unsigned desc, int unsigned layer, int unsigned mip,
                                               int unsigned x, int unsigned y);
    request_t r;
    r.x = x;
    r.y = y;
    r.layer = layer;
    r.mip = mip;
    r.desc = desc;
    r.opcode = 3'd0;
    r.tag = 18'd0;
    return encode_request(r);
  endfunction

  // Tag, opcode and the reserved bits that the design must ignore
  function automatic logic [95:0] stamp(int unsigned source, logic [95:0] word);
    logic [95:0] stamped;
    stamped = word;
    stamped[54:52] = random32();
    stamped[72:55] = tag_counter[source];
    stamped[95:73] = random32();
    tag_counter[source]++;
    return stamped;
  endfunction

  function automatic logic [17:0] send(int unsigned source, logic [95:0] word);
    logic [95:0] stamped;
    stamped = stamp(source, word);
    send_queue[source].push_back(stamped);
    return stamped[72:55];
  endfunction

  function automatic logic [95:0] random_request(int unsigned desc);
    descriptor_t d;
    int unsigned layer;
    int unsigned mip;
    int unsigned x;
    int unsigned y;
    d = reference.current_descriptor(desc);
    layer = random_below(d.last_layer + 1);
    mip = random_below(d.last_mip + 1);
    x = random_below(1 << mip_width_log2(d, mip));
    y = random_below(1 << mip_height_log2(d, mip));
    if (random_below(100) < range_error_percent) begin
      case (random_below(4))
        0: x = (1 << mip_width_log2(d, mip)) + random_below(4);
        1: y = (1 << mip_height_log2(d, mip)) + random_below(4);
        2: layer = d.last_layer + 1;
        default: mip = d.last_mip + 1;
      endcase
    end
    return make_request(desc, layer, mip, x, y);
  endfunction

  function automatic logic [95:0] stream_word(int unsigned source);
    int unsigned lane;
    case (stream_mode[source])
      STREAM_PERMUTATION: begin
        lane = (source + cycle + stream_lane_offset[source]) % 8;
        if (cycle == conflict_cycle && source == 1) begin
          lane = (cycle + stream_lane_offset[0]) % 8;
        end
        return lane_pool[lane][random_below(lane_pool[lane].size())];
      end
      STREAM_FIXED_LANE: begin
        lane = (source + stream_lane_offset[source]) % 8;
        if (cycle == conflict_cycle && source == 1) begin
          lane = stream_lane_offset[0] % 8;
        end
        return lane_pool[lane][random_below(lane_pool[lane].size())];
      end
      STREAM_RANDOM_LANE: begin
        lane = random_below(8);
        return lane_pool[lane][random_below(lane_pool[lane].size())];
      end
      default: begin
        return random_request(mixed_descriptors[random_below(mixed_descriptors.size())]);
      end
    endcase
  endfunction

  task automatic drivers_step();
    bit load;
    for (int s = 0; s < 8; s++) begin
      load = !req_valid[s];
      if (req_valid[s] && req_ready[s]) begin
        reference.accept(s, req_data[s], cycle);
        if (watch_accept.exists(result_key(s, req_data[s][72:55]))) begin
          watch_accept[result_key(s, req_data[s][72:55])] = cycle;
        end
        accepted[s]++;
        accepted_total++;
        if (first_accept_after_reset[s] == NEVER) begin
          first_accept_after_reset[s] = cycle;
        end
        load = 1;
      end
      if (load) begin
        if (send_queue[s].size() != 0) begin
          req_valid[s] <= 1'b1;
          req_data[s] <= send_queue[s].pop_front();
        end else if (stream_mode[s] != STREAM_OFF && random_below(100) >= stream_gap_percent[s]) begin
          req_valid[s] <= 1'b1;
          req_data[s] <= stamp(s, stream_word(s));
        end else begin
          req_valid[s] <= 1'b0;
        end
      end
    end
  endtask

  task automatic sinks_step();
    string message;
    longint latency;
    logic [79:0] word;
    longint unsigned key;
    delivery_t d;
    for (int l = 0; l < 8; l++) begin
      // The lane flops start random, so a handshake before the first release of both
      // resets is ignored. The quiet-port check covers that reset from its fifth edge.
      if (resets_released && l2_valid[l] && l2_ready[l]) begin
        word = l2_data[l];
        message = reference.leave(l, word, cycle, latency);
        if (message != "") begin
          fail(message);
        end
        key = result_key(word[65:63], word[62:45]);
        if (exact_result.exists(key)) begin
          if (exact_result[key][25:24] != word[41:40] || exact_result[key][23:0] != word[39:16]) begin
            fail($sformatf("slice %0d tag %h left with status %0d page %h, the case requires status %0d page %h",
                           word[65:63], word[62:45], word[41:40], word[39:16],
                           exact_result[key][25:24], exact_result[key][23:0]));
          end
          exact_result.delete(key);
        end
        if (watch_accept.exists(key)) begin
          watch_result[key] = {word[41:40], word[39:16]};
        end
        status_count[word[41:40]]++;
        delivered_total++;
        last_progress_cycle = cycle;
        if (log_deliveries) begin
          d.source = word[65:63];
          d.accept_cycle = cycle - latency;
          d.latency = latency;
          d.word = word;
          delivery_log.push_back(d);
        end
      end

      // A valid word waits for its ready unchanged
      if (srst_n && srst_high_edges > 4 && l2_last_valid[l] && !l2_last_ready[l]) begin
        if (!l2_valid[l] || l2_data[l] != l2_last_data[l]) begin
          fail($sformatf("l2%0d_valid or l2%0d_data changed before l2%0d_ready", l, l, l));
        end
      end
      l2_last_valid[l] = l2_valid[l];
      l2_last_ready[l] = l2_ready[l];
      l2_last_data[l] = l2_data[l];

      l2_ready[l] <= !l2_hold[l] && random_below(100) < l2_ready_percent[l];
    end
  endtask

  // Ready edges and words of each L2 lane
  longint unsigned l2_ready_edges [0:7];
  longint unsigned l2_words [0:7];

  always @(posedge sclk) begin
    for (int l = 0; l < 8; l++) begin
      if (l2_ready[l]) begin
        l2_ready_edges[l]++;
      end
      if (l2_valid[l] && l2_ready[l]) begin
        l2_words[l]++;
      end
    end
  end

  task automatic progress_step();
    if (reference.outstanding_count() == 0 || !srst_n) begin
      last_progress_cycle = cycle;
    end else if (cycle - last_progress_cycle > NO_PROGRESS_LIMIT) begin
      fail($sformatf("no L2 word for %0d cycles with %0d requests outstanding",
                     NO_PROGRESS_LIMIT, reference.outstanding_count()));
    end
  endtask

  always @(posedge sclk) begin
    if (srst_n && hrst_n) begin
      resets_released = 1;
    end

    check_quiet_ports();
    axi_step();
    drivers_step();
    sinks_step();
    progress_step();
    reset_step();
  end

  // Outside a data phase of the bridge, ahb_hreadyout is high and ahb_hresp
  // low at every hclk edge, in either reset too. The check starts once the
  // first reset has lasted its minimum length, which clears any start state.
  bit bridge_data_phase = 0;
  int hclk_edges = 0;

  function automatic string hrst_edge_name();
    return hrst_n ? $sformatf("hclk edge %0d after hrst_n rose", hrst_high_edges + 1)
                  : $sformatf("hclk edge %0d after hrst_n fell", hrst_low_edges + 1);
  endfunction

  // hclk reset tracking, the interrupt during hrst_n and the bridge's response
  always @(posedge hclk) begin
    if (hclk_edges >= HRST_HCLK_CYCLES && !bridge_data_phase && (!ahb_hreadyout || ahb_hresp)) begin
      fail($sformatf("ahb_hreadyout %b ahb_hresp %b outside a data phase of the bridge at %s",
                     ahb_hreadyout, ahb_hresp, hrst_edge_name()));
    end
    if (ahb_hreadyout) begin
      bridge_data_phase = 0;
    end
    if (ahb_hready && ahb_hsel && ahb_htrans[1]) begin
      bridge_data_phase = 1;
    end
    if (hclk_edges < 1000000) begin
      hclk_edges++;
    end

    if (!hrst_n) begin
      if (hrst_low_edges >= QUIET_AFTER_EDGES && irq) begin
        fail($sformatf("irq high at hclk edge %0d after hrst_n fell", hrst_low_edges + 1));
      end
      hrst_low_edges++;
      hrst_high_edges = 0;
    end else begin
      if (hrst_high_edges < 1000000) begin
        hrst_high_edges++;
      end
      hrst_low_edges = 0;
    end
  end

  // Run time limit
  real deadline_ns = 200000.0;

  initial begin
    forever begin
      #1000;
      if ($realtime > deadline_ns) begin
        fail("watchdog: the run took too long");
      end
    end
  end

  // Waits, in sclk cycles from a falling edge so that the drivers see changes at the next rising edge
  task automatic wait_cycles(int n);
    repeat (n) @(negedge sclk);
  endtask

  task automatic wait_hclk(int n);
    repeat (n) @(posedge hclk);
  endtask

  // AHB-Lite master, word accesses, no pipelining. Its outputs change 100 ps after
  // an hclk edge, because nonblocking assignments in a task are not scheduled as such.
  // hrst_n does not reset the master, so every access runs on to its response.
  localparam real AHB_DRIVE_DELAY = 0.1;

  task automatic ahb_idle();
    #(AHB_DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // One process performs every access, so that each call site stays small once
  // the simulator has inlined the tasks below
  bit agent_request = 0;
  bit agent_write;
  logic [11:0] agent_address;
  logic [31:0] agent_data;
  logic [2:0] agent_size;
  bit agent_immediate;
  logic [31:0] agent_rdata;
  bit agent_error;
  realtime agent_end_time;

  task automatic agent_transfer();
    int waits;
    bit last_resp;
    bit last_ready;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0] size;
    bit immediate;

    write = agent_write;
    address = agent_address;
    data = agent_data;
    size = agent_size;
    immediate = agent_immediate;
    agent_error = 0;
    agent_rdata = '0;

    // Address phase
    if (immediate) begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = address;
      ahb_hwrite = write;
      ahb_hsize = size;
    end else begin
      @(posedge hclk);
      #(AHB_DRIVE_DELAY);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = address;
      ahb_hwrite = write;
      ahb_hsize = size;
    end
    waits = 0;
    forever begin
      @(posedge hclk);
      if (ahb_hready) begin
        break;
      end
      waits++;
      if (waits > 200) begin
        fail("AHB address phase held for 200 hclk cycles");
      end
    end
    ->ahb_address_taken;
    ahb_idle();
    ahb_hwdata = data;

    // Data phase
    last_resp = 1'b0;
    last_ready = 1'b1;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (ahb_hready) begin
        agent_end_time = $realtime;
        agent_error = ahb_hresp;
        agent_rdata = ahb_hrdata;
        if (agent_error != (last_resp && !last_ready)) begin
          fail($sformatf("AHB response to %h is not OKAY or the two-cycle ERROR", address));
        end
        break;
      end
      if (last_resp && !last_ready) begin
        fail("AHB ERROR first cycle not followed by its second");
      end
      last_resp = ahb_hresp;
      last_ready = ahb_hready;
      waits++;
      if (waits > 400) begin
        fail($sformatf("AHB access to %h did not complete in 400 hclk cycles", address));
      end
    end
  endtask

  initial begin
    forever begin
      wait (agent_request);
      agent_transfer();
      agent_request = 0;
    end
  end

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, input bit immediate,
                              output logic [31:0] rdata, output bit error);
    agent_write = write;
    agent_address = address;
    agent_data = data;
    agent_size = size;
    agent_immediate = immediate;
    agent_request = 1;
    wait (!agent_request);
    rdata = agent_rdata;
    error = agent_error;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ahb_transfer(1'b1, address, data, 3'b010, 1'b0, rdata, error);
    if (error) begin
      fail($sformatf("AHB write of %h to %h gave ERROR", data, address));
    end
    if (address == REG_CTRL) begin
      ctrl_model = data;
    end
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, '0, 3'b010, 1'b0, data, error);
    if (error) begin
      fail($sformatf("AHB read of %h gave ERROR", address));
    end
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
    end
  endtask

  // Retries reads of ID until the bridge answers OKAY after a reset
  task automatic ahb_wait_ready(int limit);
    logic [31:0] data;
    bit error;
    for (int i = 0; i < limit; i++) begin
      ahb_transfer(1'b0, REG_ID, '0, 3'b010, 1'b0, data, error);
      if (!error) begin
        if (data !== ID_VALUE) begin
          fail($sformatf("ID reads %h", data));
        end
        return;
      end
    end
    fail("the AHB bridge still answers ERROR after the reset ended");
  endtask

  // Message words
  function automatic string access_name(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string response_name(bit error);
    if (error) begin
      return "ERROR";
    end
    return "OKAY";
  endfunction

  // Pipelined word accesses, as an AHB-Lite master may issue them: each address
  // phase is driven during the data phase of the access before it, so it is taken
  // at the edge that completes that access. Every access must end with OKAY.
  localparam int BURST_LIMIT = 16;
  bit burst_write [0:BURST_LIMIT-1];
  logic [11:0] burst_address [0:BURST_LIMIT-1];
  logic [31:0] burst_wdata [0:BURST_LIMIT-1];
  logic [31:0] burst_rdata [0:BURST_LIMIT-1];

  task automatic ahb_burst(int count);
    int on_bus;
    int in_data;
    int waits;
    @(posedge hclk);
    #(AHB_DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hsize = 3'b010;
    ahb_haddr = burst_address[0];
    ahb_hwrite = burst_write[0];
    on_bus = 0;
    in_data = -1;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (!ahb_hready) begin
        waits++;
        if (waits > 400) begin
          fail("pipelined AHB access did not complete in 400 hclk cycles");
        end
        continue;
      end
      waits = 0;

      // Data phase of the access before ends here
      if (in_data >= 0) begin
        if (ahb_hresp) begin
          fail($sformatf("pipelined AHB access %0d to %h gave ERROR", in_data, burst_address[in_data]));
        end
        burst_rdata[in_data] = ahb_hrdata;
      end
      if (on_bus == count) begin
        break;
      end

      // Address phase on the bus is taken here
      in_data = on_bus;
      on_bus++;
      #(AHB_DRIVE_DELAY);
      ahb_hwdata = burst_wdata[in_data];
      if (on_bus < count) begin
        ahb_haddr = burst_address[on_bus];
        ahb_hwrite = burst_write[on_bus];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
    end
  endtask

  function automatic void burst_entry(int index, bit write, logic [11:0] address, logic [31:0] data);
    burst_write[index] = write;
    burst_address[index] = address;
    burst_wdata[index] = data;
  endfunction

  // Register programming
  task automatic set_pt_base(logic [39:0] base);
    ahb_write(REG_PT_BASE_LO, {base[31:12], 12'h000});
    ahb_write(REG_PT_BASE_HI, {24'd0, base[39:32]});
    reference.pt_base = base;
  endtask

  task automatic stage_descriptor(descriptor_t d);
    logic [45:0] word_a;
    logic [45:0] word_b;
    word_a = descriptor_word_a(d);
    word_b = descriptor_word_b(d);
    ahb_write(REG_DESC_A_LO, word_a[31:0]);
    ahb_write(REG_DESC_A_HI, {18'd0, word_a[45:32]});
    ahb_write(REG_DESC_B_LO, word_b[31:0]);
    ahb_write(REG_DESC_B_HI, {18'd0, word_b[45:32]});
  endtask

  task automatic commit_descriptor(int unsigned index, descriptor_t d);
    stage_descriptor(d);
    reference.set_descriptor(index, descriptor_word_a(d), descriptor_word_b(d), cycle, NEVER);
    ahb_write(REG_DESC_COMMIT, index);
    reference.confirm_descriptor(index, cycle + EFFECT_MARGIN);
  endtask

  task automatic invalidate_all();
    reference.add_epoch(cycle, NEVER);
    ahb_write(REG_INVALIDATE, 32'h1);
    reference.confirm_epoch(cycle + EFFECT_MARGIN);
  endtask

  task automatic map_page(logic [31:0] vpn, bit resident, logic [23:0] ppn, bit read_error);
    reference.set_page(vpn, encode_page_entry(resident, ppn, {random32(), random32()}), read_error, cycle);
  endtask

  // A descriptor whose slice pitch covers every page of a layer
  function automatic descriptor_t texture(logic [31:0] base_vpn, int unsigned bpp, int unsigned width_log2,
                                          int unsigned height_log2, int unsigned last_layer);
    descriptor_t d;
    d.base_vpn = base_vpn;
    d.bpp = bpp;
    d.width_log2 = width_log2;
    d.height_log2 = height_log2;
    d.valid = 1;
    d.last_layer = last_layer;
    d.last_mip = (width_log2 > height_log2) ? width_log2 : height_log2;
    d.tail_mip = tail_rule(bpp, width_log2, height_log2);
    d.slice_pitch = 0;
    d.slice_pitch = mip_base(d, d.tail_mip) + 1;
    return d;
  endfunction

  function automatic logic [31:0] request_vpn(logic [95:0] word);
    address_t a;
    a = generate_address(reference.current_descriptor(decode_request(word).desc), decode_request(word));
    return a.vpn;
  endfunction

  function automatic int unsigned request_lane(logic [95:0] word);
    logic [79:0] expected;
    address_t a;
    request_t r;
    r = decode_request(word);
    a = generate_address(reference.current_descriptor(r.desc), r);
    expected = expected_word(reference.current_descriptor(r.desc), word, reference.current_page(a.vpn).entry,
                             reference.current_page(a.vpn).read_error, 0);
    return l2_lane(expected);
  endfunction

  task automatic setup_standard();
    set_pt_base(PT_BASE);
    ahb_expect(REG_PT_BASE_LO, {PT_BASE[31:12], 12'h000});
    ahb_expect(REG_PT_BASE_HI, {24'd0, PT_BASE[39:32]});
    ahb_write(REG_CTRL, 32'h1);
    commit_descriptor(0, texture(32'h0002_0000, 2, 10, 10, 3));
    commit_descriptor(1, texture(32'h0004_0000, 0, 12, 9, 0));
    commit_descriptor(2, texture(32'h0008_0000, 4, 9, 8, 7));
    commit_descriptor(3, texture(32'h000C_0000, 3, 8, 7, 5));
    commit_descriptor(4, texture(32'hFFFF_FF00, 1, 9, 9, 2));
    for (int s = 0; s < 8; s++) begin
      l2_ready_percent[s] = 100;
      l2_hold[s] = 0;
      stream_mode[s] = STREAM_OFF;
      stream_gap_percent[s] = 0;
      stream_lane_offset[s] = 0;
    end
  endtask

  // Requests to a few pages of descriptor 0, sorted by the L2 lane each goes to
  task automatic build_pool(int unsigned x_limit, int unsigned y_limit);
    logic [95:0] word;
    int unsigned lane;
    int full;
    for (int l = 0; l < 8; l++) begin
      lane_pool[l].delete();
    end
    full = 0;
    while (full < 8) begin
      word = make_request(0, 0, 0, random_below(x_limit), random_below(y_limit));
      lane = request_lane(word);
      if (lane_pool[lane].size() < 48) begin
        lane_pool[lane].push_back(word);
        if (lane_pool[lane].size() == 48) begin
          full++;
        end
      end
    end
  endtask

  task automatic warm_pool();
    for (int s = 0; s < 8; s++) begin
      for (int l = 0; l < 8; l++) begin
        foreach (lane_pool[l][i]) begin
          void'(send(s, lane_pool[l][i]));
        end
      end
    end
    wait_drain(20000);
  endtask

  task automatic stop_streams();
    for (int s = 0; s < 8; s++) begin
      stream_mode[s] = STREAM_OFF;
    end
  endtask

  task automatic wait_drain(int limit);
    int waited;
    bit busy;
    waited = 0;
    forever begin
      @(negedge sclk);
      busy = reference.outstanding_count() != 0;
      for (int s = 0; s < 8; s++) begin
        if (send_queue[s].size() != 0 || req_valid[s] || stream_mode[s] != STREAM_OFF) begin
          busy = 1;
        end
      end
      if (axi_reads.size() != 0 || axi_presenting) begin
        busy = 1;
      end
      if (!busy) begin
        break;
      end
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles, %0d requests outstanding",
                       limit, reference.outstanding_count()));
      end
    end
    wait_cycles(20);
  endtask

  task automatic wait_ars(int unsigned source, logic [31:0] vpn, int count, int limit);
    for (int i = 0; i < limit; i++) begin
      if (ars(source, vpn) >= count) begin
        return;
      end
      @(negedge sclk);
    end
    fail($sformatf("slice %0d read page %h %0d times, expected %0d", source, vpn, ars(source, vpn), count));
  endtask

  task automatic expect_ars(int unsigned source, logic [31:0] vpn, int count);
    if (ars(source, vpn) != count) begin
      fail($sformatf("slice %0d read page %h %0d times, expected %0d", source, vpn, ars(source, vpn), count));
    end
  endtask

  task automatic expect_result(int unsigned source, logic [17:0] tag, logic [1:0] status, logic [23:0] ppn);
    exact_result[result_key(source, tag)] = {status, ppn};
  endtask

  task automatic watch(int unsigned source, logic [17:0] tag);
    watch_accept[result_key(source, tag)] = NEVER;
  endtask

  task automatic wait_accepted(int unsigned source, logic [17:0] tag, int limit, output longint unsigned accept_cycle);
    for (int i = 0; i < limit; i++) begin
      @(negedge sclk);
      if (watch_accept[result_key(source, tag)] != NEVER) begin
        accept_cycle = watch_accept[result_key(source, tag)];
        return;
      end
    end
    fail($sformatf("slice %0d request %h was not accepted in %0d cycles", source, tag, limit));
  endtask

  function automatic logic [25:0] watched_result(int unsigned source, logic [17:0] tag);
    if (!watch_result.exists(result_key(source, tag))) begin
      return '1;
    end
    return watch_result[result_key(source, tag)];
  endfunction

  task automatic hold_l2(bit hold);
    for (int l = 0; l < 8; l++) begin
      l2_hold[l] = hold;
    end
  endtask

  task automatic expect_irq(bit level);
    wait_hclk(8);
    if (irq !== level) begin
      fail($sformatf("irq is %b, expected %b", irq, level));
    end
  endtask

  // Fault queue, read out and compared with the records of every faulting fill
  task automatic check_fault_queue();
    fault_record_t f;
    logic [31:0] info;
    ahb_expect(REG_STATUS, reference.status_word());
    ahb_expect(REG_FAULT_DROP, {reference.overflow, 15'd0, 16'(reference.dropped)});
    expect_irq(ctrl_model[0] && (reference.faults.size() != 0 || reference.overflow));
    while (reference.faults.size() != 0) begin
      f = reference.faults.pop_front();
      info = '0;
      info[0] = 1'b1;
      info[1] = f.read_error;
      info[6:4] = f.source;
      ahb_expect(REG_FAULT_VPN, f.vpn);
      ahb_expect(REG_FAULT_INFO, info);
      ahb_write(REG_FAULT_POP, 32'h1);
    end
    ahb_expect(REG_FAULT_VPN, 32'h0);
    ahb_expect(REG_FAULT_INFO, 32'h0);
    ahb_expect(REG_STATUS, reference.status_word());
    ahb_write(REG_FAULT_DROP, 32'h8000_0000);
    reference.overflow = 0;
    reference.dropped = 0;
    ahb_expect(REG_FAULT_DROP, 32'h0);
    ahb_expect(REG_STATUS, 32'h0);
    expect_irq(1'b0);
  endtask

  // Resets at their minimum lengths; edges fall and rise away from both clocks' edges
  task automatic assert_srst();
    #(0.3 * period_ns);
    srst_n = 1'b0;
  endtask

  function automatic real srst_minimum();
    real hold;
    hold = SRST_SCLK_CYCLES * period_ns;
    if (SRST_HCLK_CYCLES * HCLK_PERIOD > hold) begin
      hold = SRST_HCLK_CYCLES * HCLK_PERIOD;
    end
    return hold;
  endfunction

  task automatic pulse_srst_for(real hold);
    srst_n = 1'b0;
    #(hold);
    srst_n = 1'b1;
  endtask

  task automatic pulse_srst();
    pulse_srst_for(srst_minimum());
  endtask

  task automatic pulse_hrst();
    hrst_n = 1'b0;
    #(HRST_HCLK_CYCLES * HCLK_PERIOD);
    hrst_n = 1'b1;
  endtask

  task automatic pulse_both();
    fork
      pulse_srst();
      pulse_hrst();
    join
  endtask

  // Registers of the sclk domain after its reset
  task automatic check_registers_reset();
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_CTRL, 32'h0);
    ahb_expect(REG_STATUS, reference.status_word());
    ahb_expect(REG_PT_BASE_LO, 32'h0);
    ahb_expect(REG_PT_BASE_HI, 32'h0);
    ahb_expect(REG_DESC_A_LO, 32'h0);
    ahb_expect(REG_DESC_A_HI, 32'h0);
    ahb_expect(REG_DESC_B_LO, 32'h0);
    ahb_expect(REG_DESC_B_HI, 32'h0);
    ahb_expect(REG_FAULT_DROP, {reference.overflow, 15'd0, 16'(reference.dropped)});
    expect_irq(1'b0);
  endtask

  // Ports come back after an sclk reset; requests held valid through it go first
  task automatic check_ports_return(longint unsigned release_cycle);
    wait_cycles(60);
    for (int s = 0; s < 8; s++) begin
      if ((send_queue[s].size() != 0 || req_valid[s]) && first_accept_after_reset[s] > release_cycle + 40) begin
        fail($sformatf("req%0d took nothing in the 40 cycles after the sclk reset ended", s));
      end
    end
  endtask

  task automatic traffic_setup_mixed();
    mixed_descriptors.delete();
    for (int i = 0; i < 5; i++) begin
      mixed_descriptors.push_back(i);
    end
  endtask

  task automatic random_traffic(int percent_ready, int arready_percent);
    axi_latency_min = 2;
    axi_latency_max = 40;
    axi_arready_percent = arready_percent;
    for (int s = 0; s < 8; s++) begin
      stream_mode[s] = STREAM_MIXED;
      stream_gap_percent[s] = 20;
      l2_ready_percent[s] = percent_ready;
    end
  endtask

  task automatic calm_traffic();
    axi_arready_percent = 100;
    for (int s = 0; s < 8; s++) begin
      stream_mode[s] = STREAM_OFF;
      l2_ready_percent[s] = 100;
      l2_hold[s] = 0;
    end
  endtask

  // Throughput over an all-hit window
  task automatic measure_window(int mode, int length, output real gbps, output int off_latency);
    longint unsigned start_count;
    longint unsigned start_cycle;
    longint unsigned end_cycle;
    for (int s = 0; s < 8; s++) begin
      stream_mode[s] = mode;
    end
    wait_cycles(200);
    delivery_log.delete();
    log_deliveries = 1;
    start_count = accepted_total;
    start_cycle = cycle;
    wait_cycles(length);
    gbps = 64.0 * real'(accepted_total - start_count) / real'(length);
    end_cycle = cycle;
    stop_streams();
    wait_drain(20000);
    log_deliveries = 0;
    off_latency = 0;
    foreach (delivery_log[i]) begin
      if (delivery_log[i].accept_cycle >= start_cycle && delivery_log[i].accept_cycle < end_cycle &&
          delivery_log[i].latency != HIT_LATENCY) begin
        off_latency++;
      end
    end
  endtask

  // Tests
  task automatic test_workload();
    real gbps;
    int off_latency;
    setup_standard();
    build_pool(512, 256);
    warm_pool();
    measure_window(STREAM_PERMUTATION, 2000, gbps, off_latency);
    $display("FIGURE throughput_gbps %0.1f", gbps);
    $display("FIGURE cycles %0d", 2000);
    if (gbps < 512.0) begin
      fail($sformatf("lane-permutation hits moved %0.1f GB/s, the specification states 512", gbps));
    end
    if (off_latency != 0) begin
      fail($sformatf("%0d hits of the window left after other than %0d cycles", off_latency, HIT_LATENCY));
    end
  endtask

  // The band allows for the X1 skid depth and the round-robin start, which move
  // the head-of-line figure of the specification by a few percent either way
  task automatic test_random_lanes();
    real gbps;
    int off_latency;
    setup_standard();
    build_pool(512, 256);
    warm_pool();
    measure_window(STREAM_RANDOM_LANE, 2000, gbps, off_latency);
    $display("FIGURE random_lanes_gbps %0.1f", gbps);
    if (gbps < 280.0 || gbps > 380.0) begin
      fail($sformatf("random lanes moved %0.1f GB/s, outside 280 to 380 around the specification's 317", gbps));
    end
    random_then_fixed();
  endtask

  task automatic check_latency_returns(int unsigned source_mask, longint unsigned after, int minimum, string what);
    int count;
    longint unsigned last_slow;
    last_slow = 0;
    count = 0;
    foreach (delivery_log[i]) begin
      if (source_mask[delivery_log[i].source] && delivery_log[i].accept_cycle >= after) begin
        count++;
        if (delivery_log[i].latency != HIT_LATENCY) begin
          fail($sformatf("%s: slice %0d hit accepted at cycle %0d took %0d cycles, expected %0d", what,
                         delivery_log[i].source, delivery_log[i].accept_cycle, delivery_log[i].latency, HIT_LATENCY));
        end
      end
    end
    if (count < minimum) begin
      fail($sformatf("%s: only %0d hits were measured after the backlog", what, count));
    end
  endtask

  function automatic longint unsigned last_slow_accept(int unsigned source_mask);
    longint unsigned last;
    last = 0;
    foreach (delivery_log[i]) begin
      if (source_mask[delivery_log[i].source] && delivery_log[i].latency != HIT_LATENCY &&
          delivery_log[i].accept_cycle > last) begin
        last = delivery_log[i].accept_cycle;
      end
    end
    return last;
  endfunction

  // One refused L2 edge blocks S8 once, so the hit in S7 and those behind it go
  // to the queue. The head stage passes one entry a cycle, so the backlog stays
  // at one entry, which stops S1 for one slot while S1 to S7 are full. That
  // bubble empties the queue seven cycles later, so a period loses only the
  // refused slot: 31 words in 32 cycles. Stopping S1 while the queue holds any
  // entry costs eight slots, or 24 words. The bound lies halfway between one
  // and two lost slots a period.
  localparam int STALL_E_LANE = 5;
  localparam int STALL_E_PERIOD = 32;
  localparam int STALL_E_SETTLE_PERIODS = 4;
  localparam int STALL_E_WINDOW_PERIODS = 40;
  localparam real STALL_E_MINIMUM = 30.5;

  task automatic stall_e_throughput();
    longint unsigned window_start;
    longint unsigned window_end;
    longint unsigned left_cycle;
    int unsigned words [0:7];
    real words_per_period;

    delivery_log.delete();
    for (int s = 0; s < 8; s++) begin
      stream_mode[s] = STREAM_FIXED_LANE;
      words[s] = 0;
    end
    wait_cycles(100);

    // One refused edge per period
    window_start = NEVER;
    for (int period = 0; period < STALL_E_SETTLE_PERIODS + STALL_E_WINDOW_PERIODS; period++) begin
      if (period == STALL_E_SETTLE_PERIODS) begin
        window_start = cycle;
      end
      l2_hold[STALL_E_LANE] = 1;
      wait_cycles(1);
      l2_hold[STALL_E_LANE] = 0;
      wait_cycles(STALL_E_PERIOD - 1);
    end
    window_end = cycle;
    stop_streams();
    wait_drain(5000);

    // Words left per slice inside the window
    foreach (delivery_log[i]) begin
      left_cycle = delivery_log[i].accept_cycle + delivery_log[i].latency;
      if (left_cycle >= window_start && left_cycle < window_end) begin
        words[delivery_log[i].source]++;
      end
    end
    words_per_period = real'(words[STALL_E_LANE]) * STALL_E_PERIOD / real'(window_end - window_start);
    $display("FIGURE stall_e_words_per_32 %0.2f", words_per_period);

    if (words_per_period < STALL_E_MINIMUM || words_per_period > real'(STALL_E_PERIOD - 1)) begin
      fail($sformatf("slice %0d moved %0.2f words per %0d cycles with one refused edge per period, expected 31",
                     STALL_E_LANE, words_per_period, STALL_E_PERIOD));
    end
    for (int s = 0; s < 8; s++) begin
      if (s != STALL_E_LANE && words[s] != window_end - window_start) begin
        fail($sformatf("slice %0d moved %0d words in %0d cycles beside a refusing lane, expected one a cycle",
                       s, words[s], window_end - window_start));
      end
    end
  endtask

  // Lane REFUSAL_LANE refuses ready edges, every second one or at random,
  // while its slice sends hits to it at full rate. A refused edge costs one
  // slot and no more, so the lane has a word at every edge at which it is
  // ready. Once it is ready throughout, the backlog drains within
  // REFUSAL_DRAIN_LIMIT cycles, and from then on the lane moves a word every
  // cycle and every hit takes 12 cycles.
  localparam int REFUSAL_LANE = 3;
  localparam int REFUSAL_ALTERNATE_CYCLES = 600;
  localparam int REFUSAL_RANDOM_CYCLES = 1500;
  localparam int REFUSAL_READY_PERCENT = 70;
  localparam int REFUSAL_SETTLE = 100;
  localparam int REFUSAL_DRAIN_LIMIT = 40;
  localparam int REFUSAL_WINDOW = 300;

  task automatic refusal_backlog(bit alternate, string what, int refusal_cycles);
    longint unsigned edges_start;
    longint unsigned words_start;
    longint unsigned idle_edges;
    longint unsigned release_cycle;
    longint unsigned window_words;
    longint unsigned recovery;

    delivery_log.delete();
    for (int s = 0; s < 8; s++) begin
      stream_mode[s] = STREAM_FIXED_LANE;
    end
    wait_cycles(100);

    // Refused edges
    if (!alternate) begin
      l2_ready_percent[REFUSAL_LANE] = REFUSAL_READY_PERCENT;
    end
    edges_start = 0;
    words_start = 0;
    for (int i = 0; i < refusal_cycles; i++) begin
      if (i == REFUSAL_SETTLE) begin
        edges_start = l2_ready_edges[REFUSAL_LANE];
        words_start = l2_words[REFUSAL_LANE];
      end
      if (alternate) begin
        l2_hold[REFUSAL_LANE] = (i % 2 == 0);
      end
      wait_cycles(1);
    end
    idle_edges = (l2_ready_edges[REFUSAL_LANE] - edges_start) - (l2_words[REFUSAL_LANE] - words_start);
    l2_hold[REFUSAL_LANE] = 0;
    l2_ready_percent[REFUSAL_LANE] = 100;

    // Ready throughout
    release_cycle = cycle;
    wait_cycles(REFUSAL_DRAIN_LIMIT);
    words_start = l2_words[REFUSAL_LANE];
    wait_cycles(REFUSAL_WINDOW);
    window_words = l2_words[REFUSAL_LANE] - words_start;
    stop_streams();
    wait_drain(5000);

    recovery = last_slow_accept(8'hFF) > release_cycle ? last_slow_accept(8'hFF) - release_cycle : 0;
    $display("FIGURE refusal_%s_idle_edges %0d", what, idle_edges);
    $display("FIGURE refusal_%s_recovery_cycles %0d", what, recovery);
    if (idle_edges != 0) begin
      fail($sformatf("lane %0d had no word at %0d of its ready edges while refusing %s edges, expected none",
                     REFUSAL_LANE, idle_edges, what));
    end
    if (window_words != REFUSAL_WINDOW) begin
      fail($sformatf("lane %0d moved %0d words in %0d cycles from %0d cycles after %s refusals ended, expected one a cycle",
                     REFUSAL_LANE, window_words, REFUSAL_WINDOW, REFUSAL_DRAIN_LIMIT, what));
    end
    check_latency_returns(8'hFF, release_cycle + REFUSAL_DRAIN_LIMIT, 8 * REFUSAL_WINDOW,
                          $sformatf("after %s refusals", what));
  endtask

  // Random lanes, then a lane of its own for every slice. Contention leaves a
  // longer backlog than a refused edge does, so the drain limit is wider.
  localparam int LANE_ROUNDS = 2;
  localparam int LANE_ROUND_CYCLES = 600;
  localparam int LANE_DRAIN_LIMIT = 60;

  task automatic random_then_fixed();
    longint unsigned switch_cycle;
    longint unsigned words_start [0:7];
    longint unsigned window_words;
    longint unsigned recovery;
    longint unsigned worst;

    worst = 0;
    log_deliveries = 1;
    for (int round = 0; round < LANE_ROUNDS; round++) begin
      delivery_log.delete();
      for (int s = 0; s < 8; s++) begin
        stream_mode[s] = STREAM_RANDOM_LANE;
      end
      wait_cycles(LANE_ROUND_CYCLES);

      // A lane of its own
      for (int s = 0; s < 8; s++) begin
        stream_mode[s] = STREAM_FIXED_LANE;
      end
      switch_cycle = cycle;
      wait_cycles(LANE_DRAIN_LIMIT);
      for (int l = 0; l < 8; l++) begin
        words_start[l] = l2_words[l];
      end
      wait_cycles(REFUSAL_WINDOW);
      for (int l = 0; l < 8; l++) begin
        window_words = l2_words[l] - words_start[l];
        if (window_words != REFUSAL_WINDOW) begin
          fail($sformatf("lane %0d moved %0d words in %0d cycles from %0d cycles after random lanes ended, expected one a cycle",
                         l, window_words, REFUSAL_WINDOW, LANE_DRAIN_LIMIT));
        end
      end
      stop_streams();
      wait_drain(5000);
      check_latency_returns(8'hFF, switch_cycle + LANE_DRAIN_LIMIT, 8 * REFUSAL_WINDOW, "after random lanes");
      recovery = last_slow_accept(8'hFF) > switch_cycle ? last_slow_accept(8'hFF) - switch_cycle : 0;
      if (recovery > worst) begin
        worst = recovery;
      end
    end
    log_deliveries = 0;
    $display("FIGURE random_lanes_recovery_cycles %0d", worst);
  endtask

  task automatic test_latency();
    longint unsigned event_cycle;
    logic [95:0] cold;
    setup_standard();
    build_pool(512, 256);

    // A fixed lane for each slice keeps every phase free of contention, so a
    // delay cannot pass from slice to slice as it does under rotating lanes
    // Cold start at full rate
    delivery_log.delete();
    log_deliveries = 1;
    event_cycle = cycle;
    for (int s = 0; s < 8; s++) begin
      stream_mode[s] = STREAM_FIXED_LANE;
    end
    wait_cycles(2500);
    stop_streams();
    wait_drain(20000);
    $display("FIGURE latency_recovery_cold_cycles %0d", last_slow_accept(8'hFF) - event_cycle);
    check_latency_returns(8'hFF, event_cycle + 1500, 4000, "after a cold start");

    // Uncontended hits
    delivery_log.delete();
    for (int s = 0; s < 8; s++) begin
      stream_mode[s] = STREAM_FIXED_LANE;
    end
    wait_cycles(300);
    stop_streams();
    wait_drain(5000);
    check_latency_returns(8'hFF, 0, 2000, "uncontended");
    $display("FIGURE hit_latency_cycles %0d", delivery_log[0].latency);

    // One cold miss inside a full-rate stream of slice 0
    axi_latency_min = 30;
    axi_latency_max = 30;
    delivery_log.delete();
    for (int s = 0; s < 8; s++) begin
      stream_mode[s] = STREAM_FIXED_LANE;
    end
    wait_cycles(100);
    cold = make_request(0, 1, 0, 7, 9);
    event_cycle = cycle;
    void'(send(0, cold));
    wait_cycles(1500);
    stop_streams();
    wait_drain(5000);
    $display("FIGURE latency_recovery_miss_cycles %0d", last_slow_accept(8'hFF) - event_cycle);
    check_latency_returns(8'hFF, event_cycle + 800, 2000, "after one cold miss");

    // One cycle in which slices 0 and 1 send to one lane
    delivery_log.delete();
    for (int s = 0; s < 8; s++) begin
      stream_mode[s] = STREAM_FIXED_LANE;
    end
    wait_cycles(100);
    event_cycle = cycle + 1;
    conflict_cycle = event_cycle;
    wait_cycles(1500);
    stop_streams();
    wait_drain(5000);
    conflict_cycle = NEVER;
    $display("FIGURE latency_recovery_conflict_cycles %0d", last_slow_accept(8'hFF) - event_cycle);
    check_latency_returns(8'hFF, event_cycle + 800, 2000, "after a lane conflict");

    // One refused L2 edge in every 32 cycles
    stall_e_throughput();

    // A backlog built by refused L2 edges
    refusal_backlog(1, "alternate", REFUSAL_ALTERNATE_CYCLES);
    refusal_backlog(0, "random", REFUSAL_RANDOM_CYCLES);
    log_deliveries = 0;
  endtask

  // Waits for a transfer phase of one port, then asserts srst_n before or after its edge
  task automatic reset_in_phase(int port, bit after_edge);
    int waited;
    bit hit;
    waited = 0;
    forever begin
      @(negedge sclk);
      case (port)
        0: hit = req_valid[0] && req_ready[0];
        1: hit = req_valid[0] && !req_ready[0];
        2: hit = l2_valid[0] && l2_ready[0];
        3: hit = l2_valid[0] && !l2_ready[0];
        4: hit = axi_arvalid && axi_arready;
        5: hit = axi_arvalid && !axi_arready;
        default: hit = axi_rvalid && axi_rready;
      endcase
      if (hit) begin
        break;
      end
      waited++;
      if (waited > 3000) begin
        fail($sformatf("transfer phase %0d of the reset case never came", port));
      end
    end
    if (after_edge) begin
      @(posedge sclk);
      #(0.2 * period_ns);
    end
    pulse_srst();
  endtask

  task automatic after_srst_checks();
    longint unsigned release_cycle;
    release_cycle = cycle;
    check_ports_return(release_cycle);
    calm_traffic();
    wait_drain(20000);
    ahb_wait_ready(20);
    check_registers_reset();
  endtask

  // AHB accesses while srst_n is low get ERROR and change nothing
  task automatic ahb_during_srst(int start_offset);
    logic [31:0] data;
    bit error;
    real fall_time;
    bit write;
    // A longer reset than the minimum, so that accesses start in several of its cycles
    fork
      pulse_srst_for(srst_minimum() + 20.0);
      begin
        fall_time = $realtime;
        #(BRIDGE_SEES_RESET_NS);
        wait_hclk(start_offset);
        while (!srst_n) begin
          write = random32() % 2;
          ahb_transfer(write, write ? REG_PT_BASE_LO : REG_ID, 32'hFFFF_F000, 3'b010, 1'b0, data, error);
          if (!error && $realtime - fall_time < srst_minimum() + 20.0) begin
            fail("an AHB access during srst_n alone did not get ERROR");
          end
        end
      end
    join

    // First hclk cycle after the release, then until the bridge answers OKAY
    ahb_transfer(1'b0, REG_ID, '0, 3'b010, 1'b0, data, error);
    if (!error && data !== ID_VALUE) begin
      fail($sformatf("ID reads %h in the first cycle after srst_n", data));
    end
    ahb_wait_ready(12);
    ahb_expect(REG_PT_BASE_LO, 32'h0);
    ahb_write(REG_PT_BASE_LO, 32'h1234_5000);
    ahb_expect(REG_PT_BASE_LO, 32'h1234_5000);
    ahb_write(REG_PT_BASE_LO, 32'h0);
  endtask

  // srst_n falls lead_ns before the hclk edge that takes an AHB address phase, so
  // the bridge sees the reset before, at or after that edge. The access ends with
  // OKAY or ERROR, a read with OKAY returns its register, and a write leaves the
  // register at its reset value either way.
  task automatic srst_before_address(real lead_ns, bit write);
    logic [31:0] data;
    bit error;
    @(posedge hclk);
    fork
      begin
        #(8 * HCLK_PERIOD - lead_ns);
        pulse_srst();
      end
      begin
        wait_hclk(7);
        #(AHB_DRIVE_DELAY);
        ahb_transfer(write, write ? REG_PT_BASE_LO : REG_ID, 32'hBEEF_0000, 3'b010, 1'b1, data, error);
      end
    join
    if (!write && !error && data !== ID_VALUE) begin
      fail($sformatf("ID reads %h with srst_n falling %0.1f ns before the address phase", data, lead_ns));
    end
    ahb_wait_ready(20);
    ahb_expect(REG_PT_BASE_LO, 32'h0);
  endtask

  // An access whose address phase is at hclk edge edge_number after srst_n
  // rises lead_ns after an hclk edge. A refused write leaves its register at
  // the reset value.
  task automatic access_after_srst(real lead_ns, int edge_number, bit write);
    logic [31:0] data;
    bit error;
    @(posedge hclk);
    #(lead_ns);
    pulse_srst();
    if (edge_number > 1) begin
      wait_hclk(edge_number - 1);
      #(AHB_DRIVE_DELAY);
    end
    ahb_transfer(write, write ? REG_PT_BASE_LO : REG_ID, 32'h5A5A_5000, 3'b010, 1'b1, data, error);
    if ((edge_number <= SRST_REFUSE_EDGES && !error) || (edge_number >= SRST_SERVE_EDGE && error)) begin
      fail($sformatf("an AHB %s with its address phase at hclk edge %0d after srst_n rose got %s",
                     access_name(write), edge_number, response_name(error)));
    end
    if (!write && !error && data !== ID_VALUE) begin
      fail($sformatf("ID reads %h at hclk edge %0d after srst_n rose", data, edge_number));
    end
    ahb_wait_ready(20);
    ahb_expect(REG_PT_BASE_LO, (write && !error) ? 32'h5A5A_5000 : 32'h0);
    if (write && !error) begin
      ahb_write(REG_PT_BASE_LO, 32'h0);
    end
  endtask

  // Page-table base and descriptor 0 written again after srst_n
  task automatic reprogram_after_srst();
    ahb_wait_ready(20);
    set_pt_base(PT_BASE);
    commit_descriptor(0, reference.current_descriptor(0));
  endtask

  // srst_n clears every slice's valid flops, MSHRs and replay queue. A page
  // cached before the reset and remapped after it must be read again and leave
  // with its new physical page. A miss whose read is held at the reset, with a
  // second request queued behind it, is lost, and the next request to that
  // page takes a new MSHR and reads the page again.
  task automatic srst_clears_slices();
    logic [95:0] cached_word;
    logic [95:0] held_word;
    logic [31:0] cached_vpn;
    logic [31:0] held_vpn;
    logic [17:0] tag;

    cached_word = make_request(0, 0, 0, 128 * 5 + 7, 128 * 4 + 3);
    held_word = make_request(0, 0, 0, 128 * 6 + 1, 128 * 5 + 2);
    cached_vpn = request_vpn(cached_word);
    held_vpn = request_vpn(held_word);

    // A miss and then a hit on the cached page in every slice
    map_page(cached_vpn, 1, 24'hA0_0A0A, 0);
    for (int s = 0; s < 8; s++) begin
      tag = send(s, cached_word);
      expect_result(s, tag, STATUS_TRANSLATED, 24'hA0_0A0A);
    end
    wait_drain(2000);
    for (int s = 0; s < 8; s++) begin
      tag = send(s, cached_word);
      expect_result(s, tag, STATUS_TRANSLATED, 24'hA0_0A0A);
    end
    wait_drain(2000);
    for (int s = 0; s < 8; s++) begin
      expect_ars(s, cached_vpn, 1);
    end

    pulse_srst();
    reprogram_after_srst();
    map_page(cached_vpn, 1, 24'h5F_F5F5, 0);
    for (int s = 0; s < 8; s++) begin
      tag = send(s, cached_word);
      expect_result(s, tag, STATUS_TRANSLATED, 24'h5F_F5F5);
    end
    wait_drain(2000);
    for (int s = 0; s < 8; s++) begin
      expect_ars(s, cached_vpn, 2);
    end

    // Held miss and a queued request behind it in every slice
    axi_hold[held_vpn] = 1;
    for (int s = 0; s < 8; s++) begin
      void'(send(s, held_word));
      void'(send(s, held_word));
    end
    for (int s = 0; s < 8; s++) begin
      wait_ars(s, held_vpn, 1, 200);
    end
    wait_cycles(20);

    pulse_srst();
    axi_hold.delete(held_vpn);
    reprogram_after_srst();
    map_page(held_vpn, 1, 24'h3C_C3C3, 0);
    for (int s = 0; s < 8; s++) begin
      tag = send(s, held_word);
      expect_result(s, tag, STATUS_TRANSLATED, 24'h3C_C3C3);
    end
    for (int s = 0; s < 8; s++) begin
      wait_ars(s, held_vpn, 2, 200);
    end
    wait_drain(2000);
    for (int s = 0; s < 8; s++) begin
      expect_ars(s, held_vpn, 2);
    end
  endtask

  task automatic test_reset_sclk();
    logic [31:0] data;
    bit error;
    setup_standard();
    srst_clears_slices();
    traffic_setup_mixed();
    build_pool(512, 256);
    warm_pool();

    // Every port, reset before and after the edge of a transfer
    for (int port = 0; port < 7; port++) begin
      for (int after_edge = 0; after_edge < 2; after_edge++) begin
        random_traffic(70, 50);
        if (port == 1 || port == 3) begin
          for (int s = 0; s < 8; s++) begin
            l2_hold[s] = 1;
          end
        end
        if (port >= 4) begin
          range_error_percent = 0;
        end
        wait_cycles(50 + random_below(50));
        reset_in_phase(port, after_edge);
        for (int s = 0; s < 8; s++) begin
          l2_hold[s] = 0;
        end
        wait_cycles(2);
        for (int s = 0; s < 8; s++) begin
          l2_ready_percent[s] = 70;
        end
        after_srst_checks();
      end
    end

    // AHB accesses in each hclk cycle of the bridge handshake when srst_n falls
    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          ahb_transfer(1'b1, REG_PT_BASE_LO, 32'hCAFE_B000, 3'b010, 1'b0, data, error);
        end
        begin
          @(ahb_address_taken);
          wait_hclk(offset);
          #0.3;
          pulse_srst();
        end
      join
      ahb_wait_ready(20);
      ahb_expect(REG_PT_BASE_LO, 32'h0);
    end

    // Accesses starting in each cycle of a reset, and the first cycle after it
    for (int offset = 0; offset < 4; offset++) begin
      ahb_during_srst(offset);
    end

    // srst_n falling in each half sclk cycle of the 16 ns before an address phase
    for (int step = 0; step < 32; step++) begin
      srst_before_address(16.0 - 0.5 * step, 1'b1);
      srst_before_address(16.0 - 0.5 * step, 1'b0);
    end

    // Address phases at each hclk edge after srst_n rises, with the release
    // in each quarter of an hclk cycle
    for (int step = 0; step < 8; step++) begin
      for (int edge_number = 1; edge_number <= SRST_SERVE_EDGE + 1; edge_number++) begin
        access_after_srst(0.05 + 0.25 * step, edge_number, edge_number % 2);
        access_after_srst(0.05 + 0.25 * step, edge_number, !(edge_number % 2));
      end
    end

    // Traffic with the reset values: page table at zero
    random_traffic(80, 80);
    wait_cycles(300);
    calm_traffic();
    wait_drain(20000);
  endtask

  // hrst_n at its minimum length with the bus idle. The response check in
  // the hclk process judges every edge.
  task automatic hrst_idle_bus(bit select);
    @(posedge hclk);
    #(AHB_DRIVE_DELAY);
    ahb_hsel = select;
    ahb_htrans = 2'b00;
    #0.2;
    pulse_hrst();
    wait_hclk(HRST_REFUSE_EDGES + 2);
    ahb_idle();
  endtask

  // An access whose address phase is at hclk edge edge_number after hrst_n
  // rises, on the multiplexed bus so that the address phase completes
  // whatever the bridge drives. Up to HRST_REFUSE_EDGES it must end with
  // ERROR and write nothing, and from the edge after it is served.
  task automatic access_after_hrst(int edge_number, bit write, logic [11:0] address,
                                   logic [31:0] old_value, logic [31:0] new_value);
    logic [31:0] data;
    bit error;
    ahb_write(address, old_value);
    bus_multiplexed = 1;
    @(posedge hclk);
    #0.3;
    pulse_hrst();
    if (edge_number > 1) begin
      wait_hclk(edge_number - 1);
      #(AHB_DRIVE_DELAY);
    end
    if (hrst_high_edges != edge_number - 1) begin
      fail($sformatf("bench: address phase at hclk edge %0d after hrst_n rose, not %0d",
                     hrst_high_edges + 1, edge_number));
    end
    ahb_transfer(write, write ? address : REG_ID, new_value, 3'b010, 1'b1, data, error);
    if (error != (edge_number <= HRST_REFUSE_EDGES)) begin
      fail($sformatf("an AHB %s with its address phase at hclk edge %0d after hrst_n rose got %s",
                     access_name(write), edge_number, response_name(error)));
    end
    if (!write && !error && data !== ID_VALUE) begin
      fail($sformatf("ID reads %h at hclk edge %0d after hrst_n rose", data, edge_number));
    end
    bus_multiplexed = 0;
    ahb_wait_ready(20);
    ahb_expect(address, (write && !error) ? new_value : old_value);
  endtask

  // An access whose address phase is at hclk edge edge_number after hrst_n
  // falls. It ends with ERROR. Taken before the port reset is set, a write
  // may still reach the sclk half, and after that it writes nothing.
  task automatic access_during_hrst(int edge_number, bit write);
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit error;
    old_value = random32();
    new_value = ~old_value;
    ahb_write(REG_DESC_A_LO, old_value);
    @(posedge hclk);
    #0.3;
    fork
      pulse_hrst();
      begin
        if (edge_number > 1) begin
          wait_hclk(edge_number - 1);
          #(AHB_DRIVE_DELAY);
        end
        ahb_transfer(write, write ? REG_DESC_A_LO : REG_ID, new_value, 3'b010, 1'b1, data, error);
      end
    join
    if (!error) begin
      fail($sformatf("an AHB %s with its address phase at hclk edge %0d after hrst_n fell got OKAY",
                     access_name(write), edge_number));
    end
    ahb_wait_ready(20);
    ahb_read(REG_DESC_A_LO, data);
    if (data !== old_value && (data !== new_value || !write || edge_number > HRST_FORCE_EDGES)) begin
      fail($sformatf("register %h reads %h after an AHB %s at hclk edge %0d after hrst_n fell",
                     REG_DESC_A_LO, data, access_name(write), edge_number));
    end
  endtask

  task automatic test_reset_hclk();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [11:0] address;
    bit error;
    bit write_error;
    realtime fall_edge_time;
    int end_edge;
    int open_at_fall;
    int error_at_fall;
    logic [31:0] fault_vpn;
    setup_standard();
    build_pool(512, 256);
    warm_pool();

    // A pending fault keeps irq high outside the resets
    fault_vpn = request_vpn(make_request(0, 0, 0, 128 * 6 + 3, 128 * 4 + 1));
    map_page(fault_vpn, 0, 24'h0, 0);
    void'(send(3, make_request(0, 0, 0, 128 * 6 + 3, 128 * 4 + 1)));
    wait_drain(2000);
    expect_irq(1'b1);

    for (int s = 0; s < 8; s++) begin
      stream_mode[s] = STREAM_PERMUTATION;
      stream_gap_percent[s] = 10;
    end

    // The bus idle through hrst_n, with ahb_hsel low and with it high
    hrst_idle_bus(1'b0);
    hrst_idle_bus(1'b1);

    // A write in each hclk cycle of its handshake when hrst_n falls, then a
    // read in the first cycle after the release
    open_at_fall = 0;
    error_at_fall = 0;
    for (int offset = 0; offset < 14; offset++) begin
      for (int which = 0; which < 2; which++) begin
        address = which ? REG_DESC_A_LO : REG_PT_BASE_LO;
        old_value = which ? random32() : random32() & 32'hFFFF_F000;
        new_value = which ? ~old_value : ~old_value & 32'hFFFF_F000;
        ahb_write(address, old_value);
        fork
          begin
            ahb_transfer(1'b1, address, new_value, 3'b010, 1'b0, data, write_error);
          end
          begin
            @(ahb_address_taken);
            wait_hclk(offset);
            fall_edge_time = $realtime;
            #0.3;
            pulse_hrst();
          end
        join
        end_edge = $rtoi((agent_end_time - fall_edge_time) / HCLK_PERIOD + 0.5);
        if (end_edge > 0) begin
          open_at_fall++;
          error_at_fall += write_error;
          if (write_error ? (end_edge != HRST_ERROR_EDGE) : (end_edge > HRST_OKAY_EDGES)) begin
            fail($sformatf("a write open when hrst_n fell ended with %s at hclk edge %0d after the fall",
                           response_name(write_error), end_edge));
          end
        end

        ahb_transfer(1'b0, address, '0, 3'b010, 1'b1, data, error);
        if (!error) begin
          fail("an AHB read in the first cycle after hrst_n got OKAY");
        end
        ahb_wait_ready(20);
        ahb_read(address, data);
        if (write_error ? (data !== old_value && data !== new_value) : (data !== new_value)) begin
          fail($sformatf("register %h reads %h after hrst_n and a write of %h with %s", address, data, new_value,
                         response_name(write_error)));
        end
        expect_irq(1'b1);
      end
    end
    if (error_at_fall == 0 || error_at_fall == open_at_fall) begin
      fail($sformatf("bench: %0d of %0d writes open when hrst_n fell got ERROR", error_at_fall, open_at_fall));
    end

    // Address phases at each hclk edge of hrst_n
    for (int edge_number = 1; edge_number <= HRST_HCLK_CYCLES; edge_number++) begin
      access_during_hrst(edge_number, 1'b1);
      access_during_hrst(edge_number, 1'b0);
    end

    // Address phases at each hclk edge after the release, on the multiplexed
    // bus, the first of them the write of CTRL that a bus tied to the
    // bridge's hreadyout would have held back
    access_after_hrst(1, 1'b1, REG_CTRL, 32'h0, 32'h1);
    ahb_write(REG_CTRL, 32'h1);
    for (int edge_number = 1; edge_number <= HRST_REFUSE_EDGES + 2; edge_number++) begin
      access_after_hrst(edge_number, 1'b1, REG_DESC_A_LO, random32(), random32());
      access_after_hrst(edge_number, 1'b0, REG_DESC_A_LO, random32(), '0);
    end
    expect_irq(1'b1);

    ahb_expect(REG_CTRL, 32'h1);
    set_pt_base(PT_BASE);
    stop_streams();
    wait_drain(20000);
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    logic [31:0] staged;
    bit error;
    string reset_name;
    setup_standard();
    traffic_setup_mixed();
    range_error_percent = 5;

    // From a random start state: sclk alone, hclk alone, both
    for (int kind = 0; kind < 3; kind++) begin
      random_traffic(60, 60);
      for (int i = 0; i < 20; i++) begin
        map_page(32'h0002_0000 + random_below(200), random_below(4) != 0, random32(), random_below(8) == 0);
      end
      staged = random32();
      fork
        wait_cycles(200 + random_below(200));
        begin
          ahb_write(REG_DESC_B_LO, staged);
          ahb_write(REG_CTRL, 32'h1);
        end
      join
      @(negedge sclk);
      #0.1;
      case (kind)
        0: begin
          reset_name = "srst_n";
          pulse_srst();
        end
        1: begin
          reset_name = "hrst_n";
          pulse_hrst();
        end
        default: begin
          reset_name = "both resets";
          pulse_both();
        end
      endcase

      // First cycle after the release, while the port reset or the
      // synchronized sclk reset still refuses
      ahb_transfer(1'b1, REG_DESC_B_LO, ~staged, 3'b010, 1'b1, data, error);
      if (!error) begin
        fail($sformatf("an AHB write in the first cycle after %s got OKAY", reset_name));
      end
      if (kind != 1) begin
        after_srst_checks();
        set_pt_base(PT_BASE);
        ahb_write(REG_CTRL, 32'h1);
      end else begin
        ahb_wait_ready(20);
        calm_traffic();
        wait_drain(20000);
        ahb_expect(REG_CTRL, 32'h1);
        ahb_expect(REG_PT_BASE_LO, {PT_BASE[31:12], 12'h000});
        ahb_expect(REG_DESC_B_LO, error ? staged : ~staged);
      end
      check_fault_queue();
    end

    // Both resets in each hclk cycle of a transfer between the clocks
    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          ahb_transfer(1'b1, REG_DESC_B_LO, 32'h1357_9BDF, 3'b010, 1'b0, data, error);
        end
        begin
          @(ahb_address_taken);
          wait_hclk(offset);
          #0.3;
          pulse_both();
        end
      join
      ahb_wait_ready(20);
      ahb_expect(REG_DESC_B_LO, 32'h0);
      expect_irq(1'b0);
    end

    shift_mode_resets();

    // Requests after the last reset
    random_traffic(90, 90);
    wait_cycles(300);
    calm_traffic();
    wait_drain(20000);
  endtask

  // With scan_mode high each reset pin drives its domain's reset directly. scan_en
  // stays low, so everything else works as in functional mode.
  task automatic shift_mode_resets();
    logic [31:0] fault_vpn;
    logic [17:0] tag;

    set_pt_base(PT_BASE);
    ahb_write(REG_CTRL, 32'h1);
    fault_vpn = request_vpn(make_request(1, 0, 0, 256 * 5 + 7, 256 + 3));
    map_page(fault_vpn, 0, 24'h0, 0);
    calm_traffic();
    wait_drain(20000);
    @(negedge sclk);
    scan_mode = 1'b1;

    // Both domains run
    ahb_write(REG_PT_BASE_LO, 32'h0BAD_C000);
    ahb_expect(REG_PT_BASE_LO, 32'h0BAD_C000);
    ahb_write(REG_PT_BASE_LO, {PT_BASE[31:12], 12'h000});
    tag = send(2, make_request(1, 0, 0, 256 * 5 + 7, 256 + 3));
    expect_result(2, tag, STATUS_NOT_RESIDENT, 24'h0);
    wait_drain(2000);
    expect_irq(1'b1);

    // hrst_n alone
    @(posedge hclk);
    #0.3;
    hrst_n = 1'b0;
    for (int edge_index = 0; edge_index < HRST_HCLK_CYCLES; edge_index++) begin
      @(posedge hclk);
      if (edge_index >= SHIFT_QUIET_AFTER_EDGES && irq) begin
        fail($sformatf("irq high at hclk edge %0d after hrst_n fell in shift mode", edge_index + 1));
      end
    end
    #0.3;
    hrst_n = 1'b1;
    ahb_wait_ready(20);
    expect_irq(1'b1);

    // srst_n alone
    for (int i = 0; i < 8; i++) begin
      if (!req_ready[i]) begin
        fail($sformatf("req%0d_ready low on an idle lane before srst_n in shift mode", i));
      end
    end
    @(posedge sclk);
    #(0.3 * period_ns);
    srst_n = 1'b0;
    for (int edge_index = 0; edge_index < SRST_SCLK_CYCLES; edge_index++) begin
      @(posedge sclk);
      if (edge_index >= SHIFT_QUIET_AFTER_EDGES) begin
        for (int i = 0; i < 8; i++) begin
          if (req_ready[i]) begin
            fail($sformatf("req%0d_ready high at sclk edge %0d after srst_n fell in shift mode", i, edge_index + 1));
          end
        end
      end
    end
    #(srst_minimum() - SRST_SCLK_CYCLES * period_ns);
    #(0.3 * period_ns);
    srst_n = 1'b1;
    ahb_wait_ready(20);
    check_registers_reset();

    // Functional mode again
    @(negedge sclk);
    scan_mode = 1'b0;
    wait_cycles(4);
    pulse_both();
    after_srst_checks();
    set_pt_base(PT_BASE);
    ahb_write(REG_CTRL, 32'h1);
    for (int s = 0; s < 8; s++) begin
      tag = send(s, make_request(1, 0, 0, 256 * 5 + 7, 256 + 3));
      expect_result(s, tag, STATUS_NOT_RESIDENT, 24'h0);
    end
    wait_drain(2000);
    check_fault_queue();
  endtask

  // Fourteen error pages in every slice with their beats held, so a slice reads as
  // many as it has free MSHRs. After the drain every page must be read again,
  // because a read error is not cached and no MSHR may stay busy.
  task automatic mshr_probe(int unsigned first_row, output int free_count [0:7]);
    logic [95:0] word;
    logic [31:0] pages [0:13];
    int reads_before [0:7][0:13];
    logic [17:0] tag;

    axi_latency_min = 2;
    axi_latency_max = 60;
    for (int i = 0; i < 14; i++) begin
      word = make_request(0, 2, 0, 128 * (i % 8), 128 * (first_row + i / 8));
      pages[i] = request_vpn(word);
      map_page(pages[i], 1, 24'h0, 1);
      axi_hold[pages[i]] = 1;
      for (int s = 0; s < 8; s++) begin
        reads_before[s][i] = ars(s, pages[i]);
      end
    end

    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i < 14; i++) begin
          tag = send(s, make_request(0, 2, 0, 128 * (i % 8) + s, 128 * (first_row + i / 8) + round));
          expect_result(s, tag, STATUS_READ_ERROR, 24'h0);
        end
      end
      if (round == 0) begin
        for (int s = 0; s < 8; s++) begin
          wait_ars(s, pages[3], reads_before[s][3] + 1, 2000);
        end
        wait_cycles(200);
        for (int s = 0; s < 8; s++) begin
          free_count[s] = 0;
          for (int i = 0; i < 14; i++) begin
            free_count[s] += ars(s, pages[i]) - reads_before[s][i];
          end
          if (free_count[s] < 4 || free_count[s] > 12) begin
            fail($sformatf("slice %0d read %0d pages with every beat held, outside 4 to 12 MSHRs", s, free_count[s]));
          end
        end
        axi_hold.delete();
      end
      wait_drain(10000);
    end

    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 14; i++) begin
        expect_ars(s, pages[i], reads_before[s][i] + 2);
      end
    end
  endtask

  // Six remapped pages per slice wait on held reads when invalidate-all comes. In the
  // second round we hold six reads of other pages first, so the remapped pages sit on
  // MSHRs 6 to 11, and we let those six go after the invalidate to free MSHRs 0 to 5.
  // Every MSHR of a remapped page is stale then, so a miss after the invalidate must
  // take a new MSHR and read the new entry while the old read is still held.
  task automatic invalidate_busy_mshrs();
    logic [95:0] targets [0:5];
    logic [31:0] target_pages [0:5];
    logic [95:0] fillers [0:5];
    logic [31:0] filler_pages [0:5];
    logic [23:0] old_ppn [0:5];
    logic [23:0] new_ppn [0:5];
    int reads_before [0:7][0:5];
    logic [17:0] tag;

    axi_latency_min = 2;
    axi_latency_max = 20;
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 6; i++) begin
        targets[i] = make_request(0, 1, 0, 128 * i + 17, 128 * (2 * round) + 9);
        target_pages[i] = request_vpn(targets[i]);
        old_ppn[i] = 24'h0C_1000 + 24'h100 * round + i;
        new_ppn[i] = 24'h0D_2000 + 24'h100 * round + i;
        map_page(target_pages[i], 1, old_ppn[i], 0);
        axi_hold[target_pages[i]] = 1;
        fillers[i] = make_request(0, 1, 0, 128 * i + 3, 128 * (2 * round + 1) + 5);
        filler_pages[i] = request_vpn(fillers[i]);
        if (round == 1) begin
          axi_hold[filler_pages[i]] = 1;
        end
        for (int s = 0; s < 8; s++) begin
          reads_before[s][i] = ars(s, target_pages[i]);
        end
      end
      wait_cycles(2);

      // Back-to-back misses, one MSHR each
      for (int s = 0; s < 8; s++) begin
        if (round == 1) begin
          for (int i = 0; i < 6; i++) begin
            void'(send(s, fillers[i]));
          end
        end
        for (int i = 0; i < 6; i++) begin
          tag = send(s, targets[i]);
          expect_result(s, tag, STATUS_TRANSLATED, old_ppn[i]);
        end
      end
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i < 6; i++) begin
          wait_ars(s, target_pages[i], reads_before[s][i] + 1, 500);
        end
      end

      // Remap, invalidate, free the fillers' MSHRs, miss again
      for (int i = 0; i < 6; i++) begin
        map_page(target_pages[i], 1, new_ppn[i], 0);
      end
      invalidate_all();
      wait_cycles(EFFECT_MARGIN);
      for (int i = 0; i < 6; i++) begin
        axi_hold.delete(filler_pages[i]);
      end
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i < 6; i++) begin
          tag = send(s, targets[i]);
          expect_result(s, tag, STATUS_TRANSLATED, new_ppn[i]);
        end
      end
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i < 6; i++) begin
          wait_ars(s, target_pages[i], reads_before[s][i] + 2, 500);
        end
      end
      axi_hold.delete();
      wait_drain(5000);

      // Only the new entries were cached
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i < 6; i++) begin
          tag = send(s, targets[i]);
          expect_result(s, tag, STATUS_TRANSLATED, new_ppn[i]);
        end
      end
      wait_drain(5000);
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i < 6; i++) begin
          expect_ars(s, target_pages[i], reads_before[s][i] + 2);
        end
      end
    end
  endtask

  task automatic test_invalidate();
    logic [95:0] word;
    logic [31:0] page;
    logic [31:0] warm_page;
    logic [23:0] old_ppn;
    logic [23:0] new_ppn;
    logic [17:0] tag;
    logic [31:0] bad [0:13];
    int first_count [0:7];
    int later_count [0:7];
    setup_standard();
    mshr_probe(2, first_count);
    build_pool(512, 256);
    warm_pool();

    // Misses outstanding on page 0x20020 when it is remapped and invalidated
    word = make_request(0, 0, 0, 5, 4 * 128 + 3);
    page = request_vpn(word);
    warm_page = request_vpn(lane_pool[0][0]);
    old_ppn = 24'h00AB_C0;
    new_ppn = 24'h00DE_F1;
    map_page(page, 1, old_ppn, 0);
    wait_cycles(2);
    axi_hold[page] = 1;
    for (int s = 0; s < 8; s++) begin
      tag = send(s, word);
      expect_result(s, tag, STATUS_TRANSLATED, old_ppn);
    end
    for (int s = 0; s < 8; s++) begin
      wait_ars(s, page, 1, 500);
    end
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 4; i++) begin
        tag = send(s, make_request(0, 0, 0, random_below(128), 4 * 128 + random_below(128)));
        expect_result(s, tag, STATUS_TRANSLATED, old_ppn);
      end
    end
    wait_cycles(40);
    map_page(page, 1, new_ppn, 0);
    invalidate_all();
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 4; i++) begin
        tag = send(s, make_request(0, 0, 0, random_below(128), 4 * 128 + random_below(128)));
        expect_result(s, tag, STATUS_TRANSLATED, new_ppn);
      end
      void'(send(s, lane_pool[0][0]));
    end
    for (int s = 0; s < 8; s++) begin
      wait_ars(s, page, 2, 500);
      wait_ars(s, warm_page, 2, 500);
    end
    axi_hold.delete();
    wait_drain(5000);

    // The new page is cached; the stale fill was not
    for (int s = 0; s < 8; s++) begin
      tag = send(s, word);
      expect_result(s, tag, STATUS_TRANSLATED, new_ppn);
    end
    wait_drain(5000);
    for (int s = 0; s < 8; s++) begin
      expect_ars(s, page, 2);
    end

    // Six or more MSHRs busy at the invalidate, on MSHRs 0 to 5 and then 6 to 11
    invalidate_busy_mshrs();

    // Fourteen read errors in a row in every slice, then hits
    axi_latency_min = 2;
    axi_latency_max = 60;
    for (int i = 0; i < 14; i++) begin
      word = make_request(0, 2, 0, 128 * (i % 8), 128 * (i / 8));
      bad[i] = request_vpn(word);
      map_page(bad[i], 1, 24'h0, 1);
      for (int s = 0; s < 8; s++) begin
        tag = send(s, word);
        expect_result(s, tag, STATUS_READ_ERROR, 24'h0);
      end
    end
    for (int s = 0; s < 8; s++) begin
      tag = send(s, make_request(0, 2, 0, 0, 0));
      expect_result(s, tag, STATUS_READ_ERROR, 24'h0);
      for (int i = 0; i < 64; i++) begin
        void'(send(s, lane_pool[i % 8][i / 8]));
      end
    end
    wait_drain(10000);
    for (int s = 0; s < 8; s++) begin
      if (ars(s, bad[0]) < 2) begin
        fail("a page that gave a read error was cached");
      end
    end

    // The same count of MSHRs is free once the misses have drained
    mshr_probe(4, later_count);
    for (int s = 0; s < 8; s++) begin
      if (later_count[s] != first_count[s]) begin
        fail($sformatf("slice %0d had %0d free MSHRs at the start and %0d after the error fills",
                       s, first_count[s], later_count[s]));
      end
    end

    // Invalidate while error fills and misses are outstanding
    for (int s = 0; s < 8; s++) begin
      stream_mode[s] = STREAM_PERMUTATION;
      for (int i = 0; i < 14; i++) begin
        void'(send(s, make_request(0, 2, 0, 128 * (i % 8), 128 * (i / 8))));
      end
    end
    wait_cycles(30);
    invalidate_all();
    wait_cycles(200);
    invalidate_all();
    wait_cycles(200);
    stop_streams();
    wait_drain(10000);
  endtask

  task automatic test_faults();
    logic [95:0] word;
    logic [31:0] page;
    logic [17:0] tag;
    int records;
    setup_standard();

    // Every slice samples one non-resident tile
    word = make_request(0, 1, 0, 130, 260);
    page = request_vpn(word);
    map_page(page, 0, 24'h0, 0);
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 24; i++) begin
        tag = send(s, make_request(0, 1, 0, 128 + random_below(128), 256 + random_below(128)));
        expect_result(s, tag, STATUS_NOT_RESIDENT, 24'h0);
      end
    end
    wait_drain(5000);
    for (int s = 0; s < 8; s++) begin
      expect_ars(s, page, 1);
    end
    if (reference.faults.size() != 8) begin
      fail($sformatf("bench: %0d fault records expected from one page in eight slices", reference.faults.size()));
    end
    ahb_expect(REG_STATUS, 32'h0000_0081);
    expect_irq(1'b1);
    ahb_write(REG_CTRL, 32'h0);
    expect_irq(1'b0);
    ahb_write(REG_CTRL, 32'h1);
    check_fault_queue();

    // Later hits on the cached non-resident entry make no record
    for (int s = 0; s < 8; s++) begin
      tag = send(s, word);
      expect_result(s, tag, STATUS_NOT_RESIDENT, 24'h0);
    end
    wait_drain(5000);
    ahb_expect(REG_STATUS, 32'h0);

    // Overflow: 24 faulting fills, half of them read errors
    records = 0;
    for (int i = 0; i < 24; i++) begin
      word = make_request(2, i % 8, 0, 64 * (i % 8), 64 * (i / 8));
      page = request_vpn(word);
      map_page(page, 0, 24'h0, i % 2);
      tag = send(i % 8, word);
      expect_result(i % 8, tag, (i % 2) ? STATUS_READ_ERROR : STATUS_NOT_RESIDENT, 24'h0);
    end
    wait_drain(5000);
    if (reference.faults.size() != 16 || reference.dropped != 8) begin
      fail("bench: the overflow case did not give 24 faulting fills");
    end
    ahb_expect(REG_STATUS, 32'h0000_0103);
    ahb_expect(REG_FAULT_DROP, 32'h8000_0008);
    expect_irq(1'b1);
    check_fault_queue();

    fault_queue_patterns();
  endtask

  // Two full rounds of records, one fill at a time so that each record lands in a
  // known entry. The second round gives every entry the complement of its first
  // record in page, error and slice, so each stored bit is read back as 0 and as 1.
  task automatic fault_queue_patterns();
    logic [31:0] pattern;
    descriptor_t d;
    logic [95:0] word;
    logic [17:0] tag;
    int unsigned s;
    int unsigned expected;

    pattern = 32'hA5C3_3C5A;
    d = texture(pattern, 2, 8, 7, 0);
    commit_descriptor(20, d);
    d.base_vpn = ~pattern - 32'd1;
    commit_descriptor(21, d);
    map_page(pattern, 0, 24'h0, 0);
    map_page(pattern + 32'd1, 0, 24'h0, 0);
    map_page(~pattern, 1, 24'h0, 1);
    map_page(~pattern - 32'd1, 1, 24'h0, 1);
    axi_latency_min = 2;
    axi_latency_max = 20;

    for (int round = 0; round < 2; round++) begin
      for (int j = 0; j < 16; j++) begin
        if (round == 0) begin
          s = j % 8;
          word = make_request(20, 0, 0, (j < 8) ? 0 : 128, 0);
        end else begin
          s = 7 - j % 8;
          word = make_request(21, 0, 0, (j < 8) ? 128 : 0, 0);
        end
        expected = reference.faults.size() + 1;
        tag = send(s, word);
        expect_result(s, tag, round ? STATUS_READ_ERROR : STATUS_NOT_RESIDENT, 24'h0);
        wait_faults(expected, 500);
      end
      wait_drain(2000);
      ahb_expect(REG_STATUS, 32'h0000_0101);
      check_fault_queue();
    end
  endtask

  task automatic wait_faults(int unsigned count, int limit);
    for (int i = 0; i < limit; i++) begin
      if (reference.faults.size() >= count) begin
        return;
      end
      @(negedge sclk);
    end
    fail($sformatf("bench: fault record %0d did not come in %0d cycles", count, limit));
  endtask

  task automatic test_rebind();
    descriptor_t first;
    descriptor_t second;
    descriptor_t junk;
    logic [45:0] word_a;
    logic [45:0] word_b;
    setup_standard();
    first = texture(32'h0003_0000, 2, 10, 10, 3);
    first.slice_pitch = 100;
    second = texture(32'h0007_0000, 3, 9, 9, 3);
    second.slice_pitch = 44;
    junk = texture(32'h0BAD_0000, 0, 4, 4, 0);
    commit_descriptor(9, first);
    mixed_descriptors.delete();
    mixed_descriptors.push_back(9);
    for (int s = 0; s < 8; s++) begin
      stream_mode[s] = STREAM_MIXED;
    end
    wait_cycles(300);

    for (int i = 0; i < 8; i++) begin
      commit_descriptor(9, (i % 2) ? first : second);
      wait_cycles(20 + random_below(60));
    end

    // Staged words read back and change nothing until committed
    stage_descriptor(junk);
    word_a = descriptor_word_a(junk);
    word_b = descriptor_word_b(junk);
    ahb_expect(REG_DESC_A_LO, word_a[31:0]);
    ahb_expect(REG_DESC_A_HI, {18'd0, word_a[45:32]});
    ahb_expect(REG_DESC_B_LO, word_b[31:0]);
    ahb_expect(REG_DESC_B_HI, {18'd0, word_b[45:32]});
    wait_cycles(200);
    commit_descriptor(9, second);
    wait_cycles(200);
    stop_streams();
    wait_drain(10000);

    descriptor_write_sweep();
    pipelined_staging();
    page_table_moves();
  endtask

  // Staging, read-back and commit of descriptor 11 as one pipelined sequence. Each
  // access is taken as the one before completes, while that one's acknowledge is
  // still high, so the bridge must hold it until the acknowledge falls.
  task automatic pipelined_staging();
    descriptor_t d;
    logic [45:0] word_a;
    logic [45:0] word_b;
    logic [31:0] expected [0:BURST_LIMIT-1];
    d = texture(32'h0009_4000, 1, 9, 8, 1);
    word_a = descriptor_word_a(d);
    word_b = descriptor_word_b(d);
    burst_entry(0, 1'b1, REG_DESC_A_LO, word_a[31:0]);
    burst_entry(1, 1'b0, REG_DESC_A_LO, '0);
    burst_entry(2, 1'b1, REG_DESC_A_HI, {18'd0, word_a[45:32]});
    burst_entry(3, 1'b0, REG_DESC_A_HI, '0);
    burst_entry(4, 1'b1, REG_DESC_B_LO, word_b[31:0]);
    burst_entry(5, 1'b0, REG_DESC_B_LO, '0);
    burst_entry(6, 1'b1, REG_DESC_B_HI, {18'd0, word_b[45:32]});
    burst_entry(7, 1'b0, REG_DESC_B_HI, '0);
    burst_entry(8, 1'b0, REG_ID, '0);
    burst_entry(9, 1'b1, REG_DESC_COMMIT, 32'd11);
    burst_entry(10, 1'b0, REG_CTRL, '0);
    expected[1] = word_a[31:0];
    expected[3] = {18'd0, word_a[45:32]};
    expected[5] = word_b[31:0];
    expected[7] = {18'd0, word_b[45:32]};
    expected[8] = ID_VALUE;
    expected[10] = ctrl_model;
    reference.set_descriptor(11, word_a, word_b, cycle, NEVER);
    ahb_burst(11);
    reference.confirm_descriptor(11, cycle + EFFECT_MARGIN);
    for (int i = 1; i <= 10; i++) begin
      if (!burst_write[i] && burst_rdata[i] !== expected[i]) begin
        fail($sformatf("pipelined read of %h gave %h, expected %h", burst_address[i], burst_rdata[i], expected[i]));
      end
    end

    // Requests on the committed descriptor, compared by the model
    wait_cycles(EFFECT_MARGIN);
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < 6; i++) begin
        void'(send(s, random_request(11)));
      end
    end
    wait_drain(5000);
  endtask

  // Stall D: a request reads descriptor 10 in the cycle its commit is written. The commit
  // lands a fixed number of cycles after its AHB address phase, which the ports do not
  // show, so each slice sends one request k cycles after that phase, k = 0 to 23. The two
  // versions differ in word A and word B, and layer 2 makes a mixed read give a page of neither.
  task automatic descriptor_write_sweep();
    descriptor_t versions [0:1];
    descriptor_t d;
    versions[0] = texture(32'h0003_0000, 2, 10, 10, 3);
    versions[0].slice_pitch = 100;
    versions[1] = texture(32'h0007_0000, 2, 10, 10, 3);
    versions[1].slice_pitch = 44;
    commit_descriptor(10, versions[1]);
    for (int k = 0; k < 24; k++) begin
      d = versions[k % 2];
      stage_descriptor(d);
      reference.set_descriptor(10, descriptor_word_a(d), descriptor_word_b(d), cycle, NEVER);
      fork
        ahb_write(REG_DESC_COMMIT, 10);
        begin
          @(ahb_address_taken);
          wait_cycles(k);
          for (int s = 0; s < 8; s++) begin
            void'(send(s, make_request(10, 2, 0, random_below(1024), random_below(1024))));
          end
        end
      join
      reference.confirm_descriptor(10, cycle + EFFECT_MARGIN);
      wait_drain(2000);
    end
  endtask

  // Bursts of misses with the page table moved between them; the first move changes
  // PT_BASE_HI, so a read formed from the old base falls outside the table
  task automatic page_table_moves();
    logic [39:0] bases [0:2];
    bases[0] = 40'h3C_0000_1000;
    bases[1] = 40'h3C_8765_4000;
    bases[2] = PT_BASE;
    traffic_setup_mixed();
    foreach (bases[i]) begin
      set_pt_base(bases[i]);
      ahb_expect(REG_PT_BASE_LO, {bases[i][31:12], 12'h000});
      ahb_expect(REG_PT_BASE_HI, {24'd0, bases[i][39:32]});
      invalidate_all();
      random_traffic(90, 80);
      wait_cycles(300);
      calm_traffic();
      wait_drain(10000);
    end
  endtask

  task automatic tail_requests(int unsigned index, descriptor_t d, int unsigned source);
    int unsigned wm;
    int unsigned hm;
    int unsigned last_x;
    int unsigned last_y;
    for (int unsigned m = 0; m <= d.last_mip; m++) begin
      wm = mip_width_log2(d, m);
      hm = mip_height_log2(d, m);
      last_x = (1 << wm) - 1;
      last_y = (1 << hm) - 1;
      void'(send(source, make_request(index, 0, m, 0, 0)));
      void'(send(source, make_request(index, d.last_layer, m, last_x, 0)));
      void'(send(source, make_request(index, 0, m, 0, last_y)));
      void'(send(source, make_request(index, d.last_layer, m, last_x, last_y)));
      void'(send(source, make_request(index, 0, m, last_x / 2, last_y / 3)));
      void'(send(source, make_request(index, 0, m, last_x + 1, 0)));
      void'(send(source, make_request(index, 0, m, 0, last_y + 1)));
    end
    void'(send(source, make_request(index, d.last_layer + 1, 0, 0, 0)));
    if (d.last_mip < 15) begin
      void'(send(source, make_request(index, 0, d.last_mip + 1, 0, 0)));
    end
  endtask

  task automatic test_miptail();
    descriptor_t d;
    int unsigned index;
    int unsigned tw;
    int unsigned th;
    setup_standard();
    index = 8;
    for (int unsigned b = 0; b <= 4; b++) begin
      tw = tile_width_log2(b);
      th = tile_height_log2(b);

      // Whole texture in the tail, every tail level
      d = texture(32'h0010_0000 + 32'h1000 * index, b, tw - 1, th - 1, 1);
      d.last_mip = 15;
      commit_descriptor(index, d);
      tail_requests(index, d, index % 8);
      index++;

      // One tile per mip down to the packing boundary
      d = texture(32'h0010_0000 + 32'h1000 * index, b, tw + 1, th + 1, 2);
      commit_descriptor(index, d);
      tail_requests(index, d, index % 8);
      index++;

      // Rectangular, the tail chosen by its short side
      d = texture(32'h0010_0000 + 32'h1000 * index, b, tw + 3, th - 2, 0);
      commit_descriptor(index, d);
      tail_requests(index, d, index % 8);
      index++;

      // A tail_mip below the rule wraps the offsets
      d = texture(32'h0010_0000 + 32'h1000 * index, b, tw, th, 0);
      d.tail_mip = 0;
      commit_descriptor(index, d);
      tail_requests(index, d, index % 8);
      index++;
      wait_drain(10000);
    end

    // Mips below the tail that are narrower than a tile and several tiles high
    for (int unsigned b = 0; b <= 4; b++) begin
      tw = tile_width_log2(b);
      th = tile_height_log2(b);
      d = texture(32'h0030_0000 + 32'h100 * b, b, tw - 2, th + 4, 1);
      commit_descriptor(8 + b, d);
    end
    wait_cycles(EFFECT_MARGIN);
    for (int unsigned b = 0; b <= 4; b++) begin
      d = reference.current_descriptor(8 + b);
      tail_requests(8 + b, d, b);
      for (int unsigned m = 0; m < d.tail_mip; m++) begin
        for (int i = 0; i < 4; i++) begin
          void'(send(b, make_request(8 + b, 1, m, random_below(1 << mip_width_log2(d, m)),
                                     random_below(1 << mip_height_log2(d, m)))));
        end
      end
    end
    wait_drain(10000);

    tall_mips();

    // Invalid descriptors and texel sizes
    d = texture(32'h0020_0000, 2, 6, 6, 0);
    d.valid = 0;
    commit_descriptor(28, d);
    void'(send(0, make_request(28, 0, 0, 1, 1)));
    for (int unsigned b = 5; b <= 7; b++) begin
      d = texture(32'h0020_0000, 4, 6, 6, 0);
      d.bpp = b;
      commit_descriptor(24 + b, d);
      void'(send(b, make_request(24 + b, 0, 0, 1, 1)));
    end
    wait_drain(10000);
    if (status_count[STATUS_RANGE_ERROR] < 100) begin
      fail("bench: the tail case made too few range errors");
    end
  endtask

  // Mips below a mip 0 of 256 or 512 tiles high, one tile across and many.
  // No texture at 8 bits per texel is that high.
  task automatic tall_mips();
    descriptor_t d;
    int unsigned index;
    int unsigned shapes [10][3] = '{'{1, 0, 15}, '{1, 12, 15}, '{2, 3, 15}, '{2, 15, 15}, '{3, 5, 14},
                                    '{3, 10, 15}, '{4, 6, 14}, '{4, 6, 15}, '{4, 11, 14}, '{4, 15, 15}};

    // At 128 bpp, 64 by 16384 texels is 1 by 256 tiles and 64 by 32768 is 1 by 512
    d = texture(32'h0, 4, 6, 14, 0);
    if (mip_base(d, 1) != 256 || mip_base(d, 2) != 384) begin
      fail($sformatf("bench: model gives mips 1 and 2 of 64 x 16384 at pages %0d and %0d",
                     mip_base(d, 1), mip_base(d, 2)));
    end
    d = texture(32'h0, 4, 6, 15, 0);
    if (mip_base(d, 1) != 512 || mip_base(d, 2) != 768) begin
      fail($sformatf("bench: model gives mips 1 and 2 of 64 x 32768 at pages %0d and %0d",
                     mip_base(d, 1), mip_base(d, 2)));
    end

    foreach (shapes[i]) begin
      d = texture(32'h0100_0000 + 32'h0020_0000 * i, shapes[i][0], shapes[i][1], shapes[i][2], 1);
      commit_descriptor(16 + i, d);
    end
    wait_cycles(EFFECT_MARGIN);

    foreach (shapes[i]) begin
      index = 16 + i;
      d = reference.current_descriptor(index);
      tail_requests(index, d, i % 8);
      for (int unsigned m = 1; m < d.tail_mip; m++) begin
        for (int j = 0; j < 4; j++) begin
          void'(send(i % 8, make_request(index, 1, m, random_below(1 << mip_width_log2(d, m)),
                                         random_below(1 << mip_height_log2(d, m)))));
        end
      end
    end
    wait_drain(20000);
  endtask

  // Fresh pages for the race cases: descriptor 15 is 32 by 32 tiles of 128 by 128 texels
  function automatic logic [95:0] race_request(int unsigned tile, int unsigned x, int unsigned y);
    return make_request(15, 0, 0, 128 * (tile % 32) + x, 128 * (tile / 32) + y);
  endfunction

  // A second miss to an error page either joined the first MSHR or read the page again
  task automatic check_join_or_reread(int unsigned source, logic [17:0] tag, logic [31:0] page,
                                      logic [23:0] reread_ppn, bit must_join, string what);
    logic [25:0] result;
    result = watched_result(source, tag);
    if (result == {STATUS_READ_ERROR, 24'h0} && ars(source, page) == 1) begin
      return;
    end
    if (!must_join && result == {STATUS_TRANSLATED, reread_ppn} && ars(source, page) == 2) begin
      return;
    end
    fail($sformatf("%s: slice %0d second miss on page %h left with status %0d page %h after %0d page-table reads",
                   what, source, page, result[25:24], result[23:0], ars(source, page)));
  endtask

  // Counterexample of the pipeline model with the first rule 9, with L2 ready low. R1's
  // page-table read leaves the ports several cycles after its S7, so R2 cannot trail R1 by
  // two cycles with the error fill between them. R2 is sent after R1's read instead, and
  // A's beat is released j cycles after R2 is accepted. The fill reaches the slice at least
  // a cycle after the beat, so for every j of 4 or more R2 is at S7 by the cycle after R1
  // leaves the queue and must join.
  task automatic race_counterexample();
    logic [95:0] first;
    logic [95:0] second;
    logic [95:0] third;
    logic [31:0] page;
    logic [31:0] other;
    logic [17:0] tag;
    logic [17:0] third_tag;
    longint unsigned accept_cycle;
    longint gap;
    bit covered [0:15];
    int unsigned s;

    for (int g = 0; g < 16; g++) begin
      covered[g] = 0;
    end
    axi_latency_min = 1;
    axi_latency_max = 1;
    for (int j = 0; j <= 12; j++) begin
      s = j % 8;
      first = race_request(2 * j, 1, 2);
      second = race_request(2 * j, 77, 101);
      third = race_request(2 * j + 1, 3, 4);
      page = request_vpn(first);
      other = request_vpn(third);
      map_page(page, 1, 24'h0, 1);
      map_page(other, 1, 24'h00B0_00 + j, 0);
      hold_l2(1);
      axi_hold[page] = 1;
      tag = send(s, first);
      expect_result(s, tag, STATUS_READ_ERROR, 24'h0);
      wait_ars(s, page, 1, 500);

      // A reads as resident from now on, so a second read shows in R2's status
      map_page(page, 1, 24'h00A0_00 + j, 0);
      tag = send(s, second);
      watch(s, tag);
      wait_accepted(s, tag, 100, accept_cycle);
      wait_cycles(j);
      beat_cycle.delete(page);
      axi_hold.delete(page);
      for (int i = 0; i < 100 && !beat_cycle.exists(page); i++) begin
        @(negedge sclk);
      end
      if (!beat_cycle.exists(page)) begin
        fail($sformatf("the beat of page %h did not return", page));
      end
      gap = beat_cycle[page] - accept_cycle;
      if (gap >= 0 && gap < 16) begin
        covered[gap] = 1;
      end

      // R3 takes the lowest free MSHR, which is R2's if it was freed under it
      wait_cycles(12);
      third_tag = send(s, third);
      expect_result(s, third_tag, STATUS_TRANSLATED, 24'h00B0_00 + j);
      wait_ars(s, other, 1, 500);
      wait_cycles(30);
      hold_l2(0);
      wait_drain(3000);
      check_join_or_reread(s, tag, page, 24'h00A0_00 + j, gap >= 4,
                           $sformatf("beat %0d cycles after R2", gap));
      expect_ars(s, other, 1);
    end
    for (int g = 3; g <= 6; g++) begin
      if (!covered[g]) begin
        fail($sformatf("bench: the counterexample sweep never released the beat %0d cycles after R2", g));
      end
    end
  endtask

  // Review case: R1 waits on an error fill at the queue head behind a blocked S8, and R2,
  // a new miss to the same page, is at S7 in the cycle S8 frees. Eight hits to lane 0 fill
  // the output path while L2 ready is low. The ports do not show when R1 leaves, so L2
  // ready is released k cycles after R2 is sent, k = 0 to 20.
  task automatic race_blocked_output();
    logic [95:0] first;
    logic [95:0] second;
    logic [95:0] third;
    logic [31:0] page;
    logic [31:0] other;
    logic [17:0] tag;
    logic [17:0] third_tag;
    int unsigned s;

    axi_latency_min = 1;
    axi_latency_max = 1;
    for (int k = 0; k <= 20; k++) begin
      s = k % 8;
      first = race_request(40 + 2 * k, 9, 9);
      second = race_request(40 + 2 * k, 100, 50);
      third = race_request(41 + 2 * k, 8, 8);
      page = request_vpn(first);
      other = request_vpn(third);
      map_page(page, 1, 24'h0, 1);
      map_page(other, 1, 24'h00D0_00 + k, 0);
      hold_l2(1);
      for (int i = 0; i < 8; i++) begin
        void'(send(s, lane_pool[0][i]));
      end
      tag = send(s, first);
      expect_result(s, tag, STATUS_READ_ERROR, 24'h0);
      wait_ars(s, page, 1, 500);
      map_page(page, 1, 24'h00C0_00 + k, 0);
      wait_cycles(10);

      tag = send(s, second);
      watch(s, tag);
      wait_cycles(k);
      hold_l2(0);
      wait_cycles(12);
      third_tag = send(s, third);
      expect_result(s, third_tag, STATUS_TRANSLATED, 24'h00D0_00 + k);
      wait_drain(3000);
      check_join_or_reread(s, tag, page, 24'h00C0_00 + k, 0, $sformatf("S8 released %0d cycles after R2", k));
      expect_ars(s, other, 1);
    end
  endtask

  // A range error does not look up the cache, so it must not touch LRU even when its
  // fields give a cached page. Two pages fill a set and hit oldest first, then a range
  // error aliases the older one, and a third page of the set must evict that older
  // page. The alias comes from an invalid descriptor, a layer above last_layer and an
  // x beyond the mip width, each on a set of its own.
  task automatic range_error_lru();
    descriptor_t d;
    logic [95:0] older [0:2];
    logic [95:0] newer [0:2];
    logic [95:0] third [0:2];
    logic [95:0] alias_word [0:2];
    logic [17:0] tag;

    d = texture(32'h0070_0037, 2, 7, 7, 3);
    d.slice_pitch = 256;
    commit_descriptor(13, d);
    d.valid = 0;
    commit_descriptor(14, d);
    d = texture(32'h0071_0055, 2, 7, 7, 3);
    d.slice_pitch = 256;
    commit_descriptor(18, d);
    d.last_layer = 1;
    commit_descriptor(19, d);

    older[0] = make_request(13, 0, 0, 10, 20);
    newer[0] = make_request(13, 1, 0, 10, 20);
    third[0] = make_request(13, 2, 0, 10, 20);
    alias_word[0] = make_request(14, 0, 0, 30, 40);

    older[1] = make_request(18, 2, 0, 10, 20);
    newer[1] = make_request(18, 3, 0, 10, 20);
    third[1] = make_request(18, 0, 0, 10, 20);
    alias_word[1] = make_request(19, 2, 0, 30, 40);

    older[2] = make_request(13, 0, 1, 1, 2);
    newer[2] = make_request(13, 1, 1, 1, 2);
    third[2] = make_request(13, 2, 1, 1, 2);
    alias_word[2] = make_request(13, 0, 0, 128, 5);

    axi_latency_min = 4;
    axi_latency_max = 12;
    for (int v = 0; v < 3; v++) begin
      for (int s = 0; s < 8; s++) begin
        void'(send(s, older[v]));
      end
      wait_drain(2000);
      for (int s = 0; s < 8; s++) begin
        void'(send(s, newer[v]));
      end
      wait_drain(2000);
      for (int s = 0; s < 8; s++) begin
        void'(send(s, older[v]));
        void'(send(s, newer[v]));
      end
      wait_drain(2000);
      for (int s = 0; s < 8; s++) begin
        tag = send(s, alias_word[v]);
        expect_result(s, tag, STATUS_RANGE_ERROR, 24'h0);
      end
      wait_drain(2000);
      for (int s = 0; s < 8; s++) begin
        void'(send(s, third[v]));
      end
      wait_drain(2000);
      for (int s = 0; s < 8; s++) begin
        void'(send(s, newer[v]));
      end
      wait_drain(2000);
      for (int s = 0; s < 8; s++) begin
        void'(send(s, older[v]));
      end
      wait_drain(2000);
      for (int s = 0; s < 8; s++) begin
        expect_ars(s, request_vpn(newer[v]), 1);
        expect_ars(s, request_vpn(third[v]), 1);
        expect_ars(s, request_vpn(older[v]), 2);
      end
    end
  endtask

  task automatic test_races();
    logic [95:0] word;
    logic [95:0] second_word;
    logic [31:0] page;
    logic [31:0] other;
    logic [31:0] third;
    logic [17:0] tag;
    int unsigned s;
    descriptor_t set_conflict;
    setup_standard();
    commit_descriptor(15, texture(32'h0050_0000, 2, 12, 12, 0));
    race_counterexample();
    build_pool(512, 256);
    warm_pool();
    race_blocked_output();

    // A miss joins an MSHR in the cycle its last waiter leaves after an error fill;
    // the second request is sent from 12 cycles before the fill to 11 after it
    axi_latency_min = 1;
    axi_latency_max = 1;
    for (int offset = 0; offset < 24; offset++) begin
      s = offset % 8;
      word = make_request(0, 3, 0, 128 * (offset % 8), 128 * (1 + offset / 8));
      page = request_vpn(word);
      map_page(page, 1, 24'h0, 1);
      axi_hold[page] = 1;
      tag = send(s, word);
      expect_result(s, tag, STATUS_READ_ERROR, 24'h0);
      wait_ars(s, page, 1, 500);
      wait_cycles(5);
      if (offset < 12) begin
        tag = send(s, word);
        expect_result(s, tag, STATUS_READ_ERROR, 24'h0);
        wait_cycles(12 - offset);
        axi_hold.delete(page);
      end else begin
        axi_hold.delete(page);
        wait_cycles(offset - 12);
        tag = send(s, word);
        expect_result(s, tag, STATUS_READ_ERROR, 24'h0);
      end
      tag = send(s, word);
      expect_result(s, tag, STATUS_READ_ERROR, 24'h0);
      wait_drain(3000);
      if (ars(s, page) > 3) begin
        fail($sformatf("slice %0d read an error page %0d times for three requests", s, ars(s, page)));
      end
    end

    // A fill races hits on the same set: layers of descriptor 12 are one set apart,
    // and the fill of layer 2 must replace layer 1, the least recently used way
    set_conflict = texture(32'h0060_0000, 2, 7, 7, 3);
    set_conflict.slice_pitch = 256;
    commit_descriptor(12, set_conflict);
    page = 32'h0060_0000;
    other = page + 32'h100;
    third = page + 32'h200;
    for (int s2 = 0; s2 < 8; s2++) begin
      axi_latency_min = 3 + s2;
      axi_latency_max = 3 + s2;
      void'(send(s2, make_request(12, 1, 0, 1, 1)));
      wait_drain(2000);
      void'(send(s2, make_request(12, 0, 0, 1, 1)));
      wait_drain(2000);
      for (int i = 0; i < 40; i++) begin
        void'(send(s2, make_request(12, 0, 0, random_below(128), random_below(128))));
        if (i == 5) begin
          void'(send(s2, make_request(12, 2, 0, 3, 3)));
        end
      end
      wait_drain(2000);
      expect_ars(s2, page, 1);
      expect_ars(s2, third, 1);
      void'(send(s2, make_request(12, 2, 0, 5, 5)));
      void'(send(s2, make_request(12, 1, 0, 5, 5)));
      wait_drain(2000);
      expect_ars(s2, page, 1);
      expect_ars(s2, third, 1);
      expect_ars(s2, other, 2);
    end

    range_error_lru();

    // Three misses to one page in consecutive cycles, then with one to three idle cycles between
    axi_latency_min = 10;
    axi_latency_max = 30;
    for (int gap = 0; gap < 5; gap++) begin
      for (int i = 0; i < 3; i++) begin
        for (int s2 = 0; s2 < 8; s2++) begin
          void'(send(s2, make_request(2, gap, 2, 3 * s2 + i, 5)));
        end
        wait_cycles(gap);
      end
      wait_drain(3000);
      for (int s2 = 0; s2 < 8; s2++) begin
        expect_ars(s2, request_vpn(make_request(2, gap, 2, 3 * s2, 5)), 1);
      end
    end

    // A miss to a page whose MSHR is filled but not freed: the waiter cannot leave
    for (int s2 = 0; s2 < 8; s2++) begin
      word = make_request(4, 1, 0, 17, 200 + 40 * s2);
      page = request_vpn(word);
      map_page(page, 1, 24'h0, 1);
    end
    for (int l = 0; l < 8; l++) begin
      l2_hold[l] = 1;
    end
    axi_latency_min = 5;
    axi_latency_max = 5;
    for (int s2 = 0; s2 < 8; s2++) begin
      for (int i = 0; i < 12; i++) begin
        word = make_request(4, 1, 0, 17 + i, 200 + 40 * s2);
        tag = send(s2, word);
        expect_result(s2, tag, STATUS_READ_ERROR, 24'h0);
      end
    end
    wait_cycles(100);
    for (int s2 = 0; s2 < 8; s2++) begin
      word = make_request(4, 1, 0, 40, 200 + 40 * s2);
      tag = send(s2, word);
      expect_result(s2, tag, STATUS_READ_ERROR, 24'h0);
    end
    wait_cycles(100);
    for (int l = 0; l < 8; l++) begin
      l2_hold[l] = 0;
    end
    wait_drain(3000);
    for (int s2 = 0; s2 < 8; s2++) begin
      expect_ars(s2, request_vpn(make_request(4, 1, 0, 17, 200 + 40 * s2)), 1);
    end

    // A resident page: a second miss around its fill never reads it twice
    axi_latency_min = 20;
    axi_latency_max = 20;
    for (int offset = 0; offset < 16; offset++) begin
      s = offset % 8;
      word = make_request(4, 2, 0, 33, 20 * offset);
      second_word = make_request(4, 2, 0, 34, 20 * offset + 1);
      page = request_vpn(word);
      void'(send(s, word));
      wait_cycles(12 + offset);
      void'(send(s, second_word));
      wait_drain(3000);
      expect_ars(s, page, 1);
    end
  endtask

  task automatic test_random();
    int unsigned seed;
    logic [31:0] data;
    bit error;
    descriptor_t d;
    int unsigned index;
    longint unsigned end_cycle;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = seed * 32'h2545_F491 + 1;
    end
    setup_standard();
    traffic_setup_mixed();
    range_error_percent = 4;
    for (int i = 0; i < 200; i++) begin
      map_page(32'h0002_0000 + random_below(400), random_below(3) != 0, random32(), random_below(4) == 0);
    end
    random_traffic(75, 60);
    axi_latency_max = 80;
    end_cycle = cycle + 6000;
    while (cycle < end_cycle) begin
      case (random_below(8))
        0: begin
          index = random_below(5);
          d = reference.current_descriptor(index);
          d.base_vpn = d.base_vpn ^ (random32() & 32'h0000_0700);
          commit_descriptor(index, d);
        end
        1: invalidate_all();
        2: map_page(32'h0002_0000 + random_below(400), random_below(4) != 0, random32(), random_below(10) == 0);
        3: begin
          ahb_transfer(1'b1, REG_PT_BASE_LO, 32'h0, 3'b000, 1'b0, data, error);
          if (!error) begin
            fail("a byte write did not get ERROR");
          end
          ahb_transfer(1'b0, REG_ID, 32'h0, 3'b001, 1'b0, data, error);
          if (!error) begin
            fail("a halfword read did not get ERROR");
          end
        end
        4: begin
          for (int l = 0; l < 8; l++) begin
            l2_hold[l] = random_below(4) == 0;
          end
          wait_cycles(random_below(100));
          for (int l = 0; l < 8; l++) begin
            l2_hold[l] = 0;
          end
        end
        5: ahb_expect(REG_ID, ID_VALUE);
        6: begin
          for (int s = 0; s < 8; s++) begin
            stream_gap_percent[s] = random_below(60);
          end
        end
        default: wait_cycles(random_below(200));
      endcase
    end
    ahb_expect(REG_PT_BASE_LO, {PT_BASE[31:12], 12'h000});
    calm_traffic();
    wait_drain(20000);
    $display("FIGURE random_translated %0d", status_count[0]);
    $display("FIGURE random_not_resident %0d", status_count[1]);
    $display("FIGURE random_read_errors %0d", status_count[2]);
    $display("FIGURE random_range_errors %0d", status_count[3]);
    if (status_count[1] == 0 || status_count[2] == 0 || status_count[3] == 0) begin
      fail("bench: the random mix missed a status");
    end
  endtask

  // Run
  bit test_started = 0;

  initial begin
    string message;
    for (int s = 0; s < 8; s++) begin
      stream_mode[s] = STREAM_OFF;
      stream_gap_percent[s] = 0;
      stream_lane_offset[s] = 0;
      tag_counter[s] = 0;
      accepted[s] = 0;
      first_accept_after_reset[s] = NEVER;
      l2_ready_percent[s] = 100;
      l2_hold[s] = 0;
      l2_last_valid[s] = 0;
      l2_last_ready[s] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      status_count[i] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    message = self_test();
    if (message != "") begin
      fail(message);
    end

    // Both resets from time zero, released at their minimum lengths
    #(SRST_SCLK_CYCLES * period_ns + 0.3);
    hrst_n = 1'b1;
    srst_n = 1'b1;
    wait_hclk(4);
    ahb_wait_ready(20);

    if (!(test_name inside {"workload", "random_lanes", "latency", "reset_sclk", "reset_hclk", "reset_both",
                            "invalidate", "faults", "rebind", "miptail", "races", "random"})) begin
      fail($sformatf("unknown test %s", test_name));
    end
    test_started = 1;
  end

  task automatic finish_run();
    stop_streams();
    wait_drain(20000);
    if (exact_result.size() != 0) begin
      fail($sformatf("%0d pinned requests never left", exact_result.size()));
    end
    check_fault_queue();
    ahb_expect(REG_ID, ID_VALUE);

    // A failure stops the run at the end of its time step, which can be this one
    if (!failed) begin
      $display("requests %0d, words %0d, page-table reads %0d", accepted_total, delivered_total, beats_total);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // One process per test keeps each generated function small
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random_lanes") begin
      test_random_lanes();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_sclk") begin
      test_reset_sclk();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_hclk") begin
      test_reset_hclk();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_both") begin
      test_reset_both();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "invalidate") begin
      test_invalidate();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "faults") begin
      test_faults();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "rebind") begin
      test_rebind();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "miptail") begin
      test_miptail();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "races") begin
      test_races();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

endmodule
