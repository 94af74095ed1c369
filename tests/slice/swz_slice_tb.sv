// Smoke testbench of swz_slice
`timescale 1ns/1ps

module swz_slice_tb #(
    parameter MISS_SLOTS = 12
);

    // Clock and reset
    logic sclk = 1'b0;
    logic srst_n = 1'b0;

    always #0.5 sclk = ~sclk;

    // Ports
    logic req_valid = 1'b0;
    logic req_ready;
    logic [72:0] req_data = '0;
    logic out_valid;
    logic out_ready = 1'b0;
    logic [62:0] out_data;
    logic miss_valid;
    logic miss_ready = 1'b0;
    logic [3:0] miss_mshr;
    logic [31:0] miss_vpn;
    logic fill_valid = 1'b0;
    logic [3:0] fill_mshr = '0;
    logic [23:0] fill_ppn = '0;
    logic fill_resident = 1'b0;
    logic fill_error = 1'b0;
    logic cfg_desc_we = 1'b0;
    logic [4:0] cfg_desc_idx = '0;
    logic [45:0] cfg_desc_a = '0;
    logic [45:0] cfg_desc_b = '0;
    logic cfg_inval = 1'b0;
    logic flt_valid;
    logic [31:0] flt_vpn;
    logic flt_error;
    logic [3:0] scan_out;

    swz_slice #(
        .MISS_SLOTS(MISS_SLOTS)
    ) dut (
        .sclk(sclk),
        .srst_n(srst_n),
        .req_valid(req_valid),
        .req_ready(req_ready),
        .req_data(req_data),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_data(out_data),
        .miss_valid(miss_valid),
        .miss_ready(miss_ready),
        .miss_mshr(miss_mshr),
        .miss_vpn(miss_vpn),
        .fill_valid(fill_valid),
        .fill_mshr(fill_mshr),
        .fill_ppn(fill_ppn),
        .fill_resident(fill_resident),
        .fill_error(fill_error),
        .cfg_desc_we(cfg_desc_we),
        .cfg_desc_idx(cfg_desc_idx),
        .cfg_desc_a(cfg_desc_a),
        .cfg_desc_b(cfg_desc_b),
        .cfg_inval(cfg_inval),
        .flt_valid(flt_valid),
        .flt_vpn(flt_vpn),
        .flt_error(flt_error),
        .scan_en(1'b0),
        .scan_in(4'd0),
        .scan_out(scan_out)
    );

    // Descriptors and page table
    logic [45:0] desc_a [0:31];
    logic [45:0] desc_b [0:31];
    int page_version [int unsigned];
    int errors = 0;

    function automatic logic [45:0] word_a(input [31:0] base, input [2:0] bpp, input [3:0] wl, input [3:0] hl);
        return {2'b00, 1'b1, hl, wl, bpp, base};
    endfunction

    function automatic logic [45:0] word_b(input [10:0] last_layer, input [3:0] last_mip, input [3:0] tail_mip, input [19:0] pitch);
        return {7'd0, pitch, tail_mip, last_mip, last_layer};
    endfunction

    function automatic int version_of(input [31:0] vpn);
        if (page_version.exists(vpn)) begin
            return page_version[vpn];
        end
        return 0;
    endfunction

    function automatic logic [23:0] mapped_ppn(input [31:0] vpn, input int version);
        return 24'((vpn * 3) + 32'h1234 + version * 32'h10_0000);
    endfunction

    function automatic bit page_error(input [31:0] vpn);
        return (vpn % 13) == 5;
    endfunction

    function automatic bit page_resident(input [31:0] vpn);
        return (vpn % 7) != 3;
    endfunction

    // Reference address generation
    function automatic logic [15:0] morton(input [15:0] x, input [15:0] y, input int tw, input int th);
        logic [15:0] m = '0;
        for (int j = 0; j < th; j++) begin
            m[2*j] = x[j];
            m[2*j+1] = y[j];
        end
        if (tw == th + 1) begin
            m[2*th] = x[th];
        end
        return m;
    endfunction

    function automatic void generate_address(input [72:0] r, output bit range_error, output logic [31:0] vpn, output logic [15:0] offset);
        logic [15:0] x = r[15:0];
        logic [15:0] y = r[31:16];
        int layer = r[42:32];
        int mip = r[46:43];
        logic [45:0] a = desc_a[r[51:47]];
        logic [45:0] b = desc_b[r[51:47]];
        int bpp = a[34:32];
        int wl = a[38:35];
        int hl = a[42:39];
        int tail = b[18:15];
        int tw = (17 - bpp) / 2;
        int th = (16 - bpp) / 2;
        int wm = (wl > mip) ? wl - mip : 0;
        int hm = (hl > mip) ? hl - mip : 0;
        longint page;
        longint mip_base = 0;
        int levels = (mip < tail) ? mip : tail;
        range_error = !a[43] || bpp > 4 || layer > b[10:0] || mip > b[14:11] || x >= (1 << wm) || y >= (1 << hm);
        for (int i = 0; i < levels; i++) begin
            int wi = (wl > i) ? wl - i : 0;
            int hi = (hl > i) ? hl - i : 0;
            int txi = (wi > tw) ? wi - tw : 0;
            int tyi = (hi > th) ? hi - th : 0;
            mip_base += (1 << (txi + tyi));
        end
        page = longint'(layer) * b[38:19] + mip_base;
        if (mip < tail) begin
            int txl = (wm > tw) ? wm - tw : 0;
            page += (longint'(y >> th) << txl) + (x >> tw);
            offset = 16'(morton(x & 16'((1 << tw) - 1), y & 16'((1 << th) - 1), tw, th) << bpp);
        end else begin
            int k = mip - tail;
            int tail_base = 0;
            for (int j = 0; j < k; j++) begin
                tail_base += ((14 - 2 * j) > 4) ? (1 << (14 - 2 * j)) : 16;
            end
            offset = 16'(tail_base + (int'(morton(x, y, tw, th)) << bpp));
        end
        vpn = 32'(longint'(a[31:0]) + page);
    endfunction

    // Expected words, in order
    logic [62:0] expected [$];
    int accepted = 0;
    int delivered = 0;

    function automatic logic [62:0] expected_word(input [72:0] r);
        bit range_error;
        logic [31:0] vpn;
        logic [15:0] offset;
        logic [20:0] tag_opcode = {r[72:55], r[54:52]};
        generate_address(r, range_error, vpn, offset);
        if (range_error) begin
            return {tag_opcode, 2'd3, 40'd0};
        end
        if (page_error(vpn)) begin
            return {tag_opcode, 2'd2, 40'd0};
        end
        if (!page_resident(vpn)) begin
            return {tag_opcode, 2'd1, 40'd0};
        end
        return {tag_opcode, 2'd0, mapped_ppn(vpn, version_of(vpn)), offset};
    endfunction

    function automatic logic [72:0] request(input [4:0] desc, input [10:0] layer, input [3:0] mip, input [15:0] x, input [15:0] y);
        logic [17:0] tag = 18'($urandom);
        logic [2:0] opcode = 3'($urandom);
        return {tag, opcode, desc, mip, layer, y, x};
    endfunction

    // Request driver
    logic [72:0] send_queue [$];

    int accept_cycle [$];
    int latency_max = 0;
    int latency_min = 1000;
    bit latency_window = 1'b0;
    bit send_full_rate = 1'b0;

    always @(posedge sclk) begin
        if (req_valid && req_ready) begin
            expected.push_back(expected_word(req_data));
            accept_cycle.push_back(int'($time));
            accepted++;
        end
    end

    always @(negedge sclk) begin
        if (!(req_valid && !req_ready_sampled)) begin
            if (send_queue.size() > 0 && (send_full_rate || $urandom_range(0, 9) < 9)) begin
                req_valid <= 1'b1;
                req_data <= send_queue.pop_front();
            end else begin
                req_valid <= 1'b0;
            end
        end
    end

    logic req_ready_sampled;

    always @(posedge sclk) begin
        req_ready_sampled <= req_ready;
    end

    // Output checker
    localparam int SLICE_LATENCY = 8;

    bit out_stall_random = 1'b1;
    bit out_alternate = 1'b0;
    int check_latency_from = -1;
    int slow_hits = 0;

    always @(negedge sclk) begin
        if (out_alternate) begin
            out_ready <= ~out_ready;
        end else begin
            out_ready <= out_stall_random ? ($urandom_range(0, 9) < 8) : 1'b1;
        end
    end

    always @(posedge sclk) begin
        if (out_valid && out_ready) begin
            delivered++;
            if (accept_cycle.size() > 0) begin
                int latency;
                int accepted_at;
                accepted_at = accept_cycle.pop_front();
                latency = int'($time) - accepted_at;
                if (check_latency_from >= 0 && accepted_at >= check_latency_from && latency != SLICE_LATENCY) begin
                    slow_hits++;
                end
                if (latency_window && latency > latency_max) begin
                    latency_max = latency;
                end
                if (latency < latency_min) begin
                    latency_min = latency;
                end
            end
            if (expected.size() == 0) begin
                $display("BENCH FAIL: unexpected word %h", out_data);
                errors++;
            end else begin
                logic [62:0] want;
                want = expected.pop_front();
                if (out_data !== want) begin
                    $display("mismatch at word %0d: got %h want %h", delivered, out_data, want);
                    errors++;
                end
            end
        end
    end

    // Page-table model
    typedef struct {
        logic [3:0] mshr;
        logic [31:0] vpn;
        int version;
        int due;
    } miss_t;

    miss_t outstanding [$];
    int cycle = 0;
    bit fill_pause = 1'b0;
    int misses_seen = 0;
    int highest_mshr = 0;
    logic [32:0] fault_expected [$];
    int faults_seen = 0;

    always @(posedge sclk) begin
        cycle++;
        if (miss_valid && miss_ready) begin
            miss_t m;
            if (miss_mshr >= MISS_SLOTS) begin
                $display("page request from MSHR %0d with %0d miss slots", miss_mshr, MISS_SLOTS);
                errors++;
            end
            if (miss_mshr > highest_mshr) begin
                highest_mshr = miss_mshr;
            end
            m.mshr = miss_mshr;
            m.vpn = miss_vpn;
            m.version = version_of(miss_vpn);
            m.due = cycle + $urandom_range(4, 40);
            outstanding.push_back(m);
            misses_seen++;
        end
    end

    always @(negedge sclk) begin
        miss_ready <= ($urandom_range(0, 3) != 0);
        fill_valid <= 1'b0;
        if (!fill_pause) begin
            for (int i = 0; i < outstanding.size(); i++) begin
                if (outstanding[i].due <= cycle) begin
                    fill_valid <= 1'b1;
                    fill_mshr <= outstanding[i].mshr;
                    fill_ppn <= mapped_ppn(outstanding[i].vpn, outstanding[i].version);
                    fill_resident <= page_resident(outstanding[i].vpn);
                    fill_error <= page_error(outstanding[i].vpn);
                    if (page_error(outstanding[i].vpn) || !page_resident(outstanding[i].vpn)) begin
                        fault_expected.push_back({page_error(outstanding[i].vpn), outstanding[i].vpn});
                    end
                    outstanding.delete(i);
                    break;
                end
            end
        end
    end

    always @(posedge sclk) begin
        if (flt_valid) begin
            faults_seen++;
            if (fault_expected.size() == 0) begin
                $display("unexpected fault record %h", flt_vpn);
                errors++;
            end else begin
                logic [32:0] want;
                want = fault_expected.pop_front();
                if ({flt_error, flt_vpn} !== want) begin
                    $display("fault record mismatch: got %h want %h", {flt_error, flt_vpn}, want);
                    errors++;
                end
            end
        end
    end

    // Descriptor writes
    task automatic write_descriptor(input [4:0] index, input [45:0] a, input [45:0] b);
        @(negedge sclk);
        cfg_desc_we <= 1'b1;
        cfg_desc_idx <= index;
        cfg_desc_a <= a;
        cfg_desc_b <= b;
        @(negedge sclk);
        cfg_desc_we <= 1'b0;
    endtask

    task automatic set_descriptor(input [4:0] index, input [45:0] a, input [45:0] b);
        desc_a[index] = a;
        desc_b[index] = b;
        write_descriptor(index, a, b);
    endtask

    task automatic wait_idle(input int limit);
        int waited = 0;
        while ((send_queue.size() > 0 || expected.size() > 0 || req_valid) && waited < limit) begin
            @(posedge sclk);
            waited++;
        end
        if (waited >= limit) begin
            $display("timeout with %0d words outstanding", expected.size());
            errors++;
        end
        repeat (4) @(posedge sclk);
    endtask

    // Worked examples of the specification
    task automatic check_example(input [72:0] r, input [31:0] vpn_want, input [15:0] offset_want);
        bit range_error;
        logic [31:0] vpn;
        logic [15:0] offset;
        generate_address(r, range_error, vpn, offset);
        if (range_error || vpn !== vpn_want || offset !== offset_want) begin
            $display("reference model disagrees with a worked example: vpn %h offset %h", vpn, offset);
            errors++;
        end
        send_queue.push_back(r);
    endtask

    localparam int INVALIDATE_PAGES = (MISS_SLOTS < 6) ? MISS_SLOTS : 6;
    localparam int ALTERNATE_CYCLES = 1000;
    localparam int DRAIN_LIMIT = 40;
    localparam int DRAIN_WINDOW = 300;

    int hits_before;
    logic [72:0] hit_pool [$];
    int delivered_before;
    int window_words;

    initial begin
        for (int i = 0; i < 32; i++) begin
            desc_a[i] = '0;
            desc_b[i] = '0;
        end
        repeat (20) @(posedge sclk);
        @(negedge sclk);
        srst_n <= 1'b1;
        repeat (4) @(posedge sclk);

        set_descriptor(5'd1, word_a(32'h1000, 3'd0, 4'd10, 4'd10), word_b(11'd0, 4'd10, 4'd3, 20'd0));
        set_descriptor(5'd2, word_a(32'h1000, 3'd1, 4'd9, 4'd9), word_b(11'd0, 4'd9, 4'd3, 20'd0));
        set_descriptor(5'd3, word_a(32'h1000, 3'd2, 4'd9, 4'd9), word_b(11'd0, 4'd9, 4'd3, 20'd0));
        set_descriptor(5'd4, word_a(32'h1000, 3'd3, 4'd8, 4'd7), word_b(11'd3, 4'd7, 4'd2, 20'd6));
        set_descriptor(5'd5, word_a(32'h1000, 3'd4, 4'd6, 4'd6), word_b(11'd0, 4'd6, 4'd1, 20'd0));
        set_descriptor(5'd0, word_a(32'h0004_0000, 3'd2, 4'd9, 4'd9), word_b(11'd7, 4'd9, 4'd3, 20'd300));

        // Worked examples: first misses, then hits on the same pages
        for (int pass = 0; pass < 2; pass++) begin
            check_example(request(5'd1, 11'd0, 4'd0, 16'd300, 16'd5), 32'h1001, 16'h0472);
            check_example(request(5'd2, 11'd0, 4'd0, 16'd3, 16'd130), 32'h1002, 16'h001a);
            check_example(request(5'd3, 11'd0, 4'd1, 16'd129, 16'd0), 32'h1011, 16'h0004);
            check_example(request(5'd4, 11'd2, 4'd0, 16'd130, 16'd70), 32'h100f, 16'h0160);
            check_example(request(5'd5, 11'd0, 4'd2, 16'd1, 16'd1), 32'h1001, 16'h4030);
            wait_idle(2000);
        end
        $display("worked examples done, %0d page requests", misses_seen);

        // Random traffic over a few pages: hits, misses, non-resident and
        // error fills, range errors and descriptor writes under traffic
        for (int n = 0; n < 3000; n++) begin
            int mip;
            int dim;
            int x;
            int y;
            mip = $urandom_range(0, 5);
            dim = 512 >> mip;
            x = $urandom_range(0, dim - 1);
            y = $urandom_range(0, (n % 50 == 7) ? dim * 2 : dim - 1);
            send_queue.push_back(request(5'd0, 11'($urandom_range(0, 7)), 4'(mip), 16'(x), 16'(y)));
        end
        fork
            wait_idle(60000);
            begin
                for (int w = 0; w < 20; w++) begin
                    repeat ($urandom_range(20, 120)) @(posedge sclk);
                    write_descriptor(5'd0, desc_a[0], desc_b[0]);
                    repeat ($urandom_range(1, 5)) @(posedge sclk);
                    write_descriptor(5'd9, 46'($urandom), 46'($urandom));
                end
            end
        join
        $display("random traffic done, %0d words, %0d page requests", delivered, misses_seen);

        // Invalidate with misses outstanding, then remap the pages. A miss
        // beyond the MSHR count would wait at S5 past the invalidate and read
        // the remapped page, so the case takes at most one page per MSHR.
        set_descriptor(5'd6, word_a(32'h0080_0000, 3'd2, 4'd9, 4'd9), word_b(11'd0, 4'd9, 4'd3, 20'd0));
        fill_pause = 1'b1;
        hits_before = misses_seen;
        for (int n = 0; n < INVALIDATE_PAGES; n++) begin
            send_queue.push_back(request(5'd6, 11'd0, 4'd0, 16'((n % 4) * 128), 16'((n / 4) * 128)));
        end
        repeat (300) @(posedge sclk);
        if (misses_seen != hits_before + INVALIDATE_PAGES) begin
            $display("expected %0d page requests before the invalidate, saw %0d", INVALIDATE_PAGES, misses_seen - hits_before);
            errors++;
        end
        @(negedge sclk);
        cfg_inval <= 1'b1;
        @(negedge sclk);
        cfg_inval <= 1'b0;
        for (int n = 0; n < INVALIDATE_PAGES; n++) begin
            bit range_error;
            logic [31:0] vpn;
            logic [15:0] offset;
            generate_address(request(5'd6, 11'd0, 4'd0, 16'((n % 4) * 128), 16'((n / 4) * 128)), range_error, vpn, offset);
            page_version[vpn] = 1;
        end
        repeat (4) @(posedge sclk);
        for (int n = 0; n < INVALIDATE_PAGES; n++) begin
            send_queue.push_back(request(5'd6, 11'd0, 4'd0, 16'((n % 4) * 128 + 1), 16'((n / 4) * 128 + 1)));
        end
        repeat (100) @(posedge sclk);
        fill_pause = 1'b0;
        wait_idle(5000);
        if (misses_seen != hits_before + 2 * INVALIDATE_PAGES) begin
            $display("expected %0d page requests around the invalidate, saw %0d", 2 * INVALIDATE_PAGES, misses_seen - hits_before);
            errors++;
        end
        for (int n = 0; n < INVALIDATE_PAGES; n++) begin
            send_queue.push_back(request(5'd6, 11'd0, 4'd0, 16'((n % 4) * 128 + 2), 16'((n / 4) * 128 + 2)));
        end
        hits_before = misses_seen;
        wait_idle(5000);
        if (misses_seen != hits_before) begin
            $display("requests after the refill missed again");
            errors++;
        end
        $display("invalidate case done, %0d page requests", misses_seen);

        // Full-rate hits after one cold miss: the backlog must drain
        out_stall_random = 1'b0;
        send_full_rate = 1'b1;
        for (int n = 0; n < 300; n++) begin
            send_queue.push_back(request(5'd0, 11'd0, 4'd0, 16'($urandom_range(0, 127)), 16'($urandom_range(0, 127))));
        end
        wait_idle(5000);
        send_queue.push_back(request(5'd6, 11'd0, 4'd0, 16'd5, 16'd400));
        for (int n = 0; n < 400; n++) begin
            send_queue.push_back(request(5'd0, 11'd0, 4'd0, 16'($urandom_range(0, 127)), 16'($urandom_range(0, 127))));
        end
        repeat (300) @(posedge sclk);
        latency_window = 1'b1;
        wait_idle(5000);
        $display("latency at the end of the full-rate run: %0d cycles, shortest seen %0d", latency_max, latency_min);
        if (latency_max != latency_min) begin
            $display("hit latency did not return to the direct-path figure");
            errors++;
        end

        // Full-rate hits to 64 pages, one per set, while out_ready is low at
        // every second edge, then high. The backlog must drain within tens of
        // cycles, after which the slice moves a word every cycle and every hit
        // takes 8 cycles. Pages whose read fails are left out, because they
        // are never cached.
        hit_pool.delete();
        for (int page = 0; page < 64; page++) begin
            logic [72:0] r;
            bit range_error;
            logic [31:0] vpn;
            logic [15:0] offset;
            r = request(5'd0, 11'(page / 16), 4'd0, 16'((page % 4) * 128), 16'((page / 4 % 4) * 128));
            generate_address(r, range_error, vpn, offset);
            if (!page_error(vpn)) begin
                hit_pool.push_back(r);
                send_queue.push_back(r);
            end
        end
        wait_idle(5000);
        hits_before = misses_seen;
        for (int n = 0; n < ALTERNATE_CYCLES + 2 * DRAIN_LIMIT + 2 * DRAIN_WINDOW; n++) begin
            logic [72:0] r;
            r = hit_pool[$urandom_range(0, hit_pool.size() - 1)];
            r[15:0] = r[15:0] + 16'($urandom_range(0, 127));
            r[31:16] = r[31:16] + 16'($urandom_range(0, 127));
            r[72:52] = 21'($urandom);
            send_queue.push_back(r);
        end
        @(negedge sclk);
        out_alternate = 1'b1;
        repeat (ALTERNATE_CYCLES) @(negedge sclk);
        out_alternate = 1'b0;
        check_latency_from = int'($time) + DRAIN_LIMIT;
        repeat (DRAIN_LIMIT) @(negedge sclk);
        delivered_before = delivered;
        repeat (DRAIN_WINDOW) @(negedge sclk);
        window_words = delivered - delivered_before;
        wait_idle(5000);
        check_latency_from = -1;
        $display("after alternate refusals: %0d words in %0d cycles, %0d hits off %0d cycles, %0d page requests",
                 window_words, DRAIN_WINDOW, slow_hits, SLICE_LATENCY, misses_seen - hits_before);
        if (window_words != DRAIN_WINDOW || slow_hits != 0 || misses_seen != hits_before) begin
            $display("the backlog of the alternate refusals did not drain in %0d cycles", DRAIN_LIMIT);
            errors++;
        end

        if (fault_expected.size() != 0) begin
            $display("%0d fault records missing", fault_expected.size());
            errors++;
        end
        $display("accepted %0d delivered %0d page requests %0d fault records %0d, MSHRs 0 to %0d of %0d used",
                 accepted, delivered, misses_seen, faults_seen, highest_mshr, MISS_SLOTS);
        if (errors == 0 && accepted == delivered && accepted > 3000) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #200000;
        $display("watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
