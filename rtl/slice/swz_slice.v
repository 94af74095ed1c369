// Hardened slice: swizzle, translate and replay the requests of one lane.
// A request is swizzled into a virtual page and offset in S1 to S5, looked up
// in the mapping cache in S6 and S7, and leaves through S8 in order. A miss or
// a hit behind a non-empty queue goes into the replay queue, and the head of
// the queue leaves once it is translated or its MSHR holds the fill.
module swz_slice #(
    parameter MISS_SLOTS = 12
) (
    input sclk,
    input srst_n,
    input req_valid,
    output req_ready,
    input [72:0] req_data,
    output out_valid,
    input out_ready,
    output [62:0] out_data,
    output miss_valid,
    input miss_ready,
    output [3:0] miss_mshr,
    output [31:0] miss_vpn,
    input fill_valid,
    input [3:0] fill_mshr,
    input [23:0] fill_ppn,
    input fill_resident,
    input fill_error,
    input cfg_desc_we,
    input [4:0] cfg_desc_idx,
    input [45:0] cfg_desc_a,
    input [45:0] cfg_desc_b,
    input cfg_inval,
    output flt_valid,
    output [31:0] flt_vpn,
    output flt_error,
    input scan_en,
    input [3:0] scan_in,
    output [3:0] scan_out
);

    // Internal reset
    reg core_reset;

    always @(posedge sclk) begin
        core_reset <= ~srst_n;
    end

    // Configuration pin registers
    reg descriptor_write;
    reg [4:0] descriptor_index;
    reg [45:0] descriptor_word_a;
    reg [45:0] descriptor_word_b;
    reg invalidate;

    wire descriptor_clock;

    swz_clock_gate u_descriptor_gate (
        .clk(sclk),
        .enable(cfg_desc_we),
        .test_enable(scan_en),
        .gated_clk(descriptor_clock)
    );

    always @(posedge descriptor_clock) begin
        descriptor_index <= cfg_desc_idx;
        descriptor_word_a <= cfg_desc_a;
        descriptor_word_b <= cfg_desc_b;
    end

    always @(posedge sclk) begin
        if (core_reset) begin
            descriptor_write <= 1'b0;
            invalidate <= 1'b0;
        end else begin
            descriptor_write <= cfg_desc_we;
            invalidate <= cfg_inval;
        end
    end

    // Fill pin registers
    reg fill_pending;
    reg [3:0] fill_slot;
    reg [23:0] fill_page;
    reg fill_page_resident;
    reg fill_read_error;

    wire fill_clock;

    swz_clock_gate u_fill_gate (
        .clk(sclk),
        .enable(fill_valid),
        .test_enable(scan_en),
        .gated_clk(fill_clock)
    );

    always @(posedge fill_clock) begin
        fill_slot <= fill_mshr;
        fill_page <= fill_ppn;
        fill_page_resident <= fill_resident;
        fill_read_error <= fill_error;
    end

    always @(posedge sclk) begin
        if (core_reset) begin
            fill_pending <= 1'b0;
        end else begin
            fill_pending <= fill_valid;
        end
    end

    // Stage S1 and the descriptor read
    reg ready;

    wire accept = req_valid & req_ready;
    wire hold;
    wire s1_advance;
    wire [1:0] buffer_count_next;
    wire [67:0] s1_request;
    wire [45:0] descriptor_a;
    wire [45:0] descriptor_b;

    swz_request_buffer u_request_buffer (
        .clk(sclk),
        .rst(core_reset),
        .scan_en(scan_en),
        .accept(accept),
        .req_data(req_data),
        .hold(hold),
        .descriptor_write(descriptor_write),
        .descriptor_index(descriptor_index),
        .descriptor_write_a(descriptor_word_a),
        .descriptor_write_b(descriptor_word_b),
        .s1_advance(s1_advance),
        .count_next(buffer_count_next),
        .s1_request(s1_request),
        .descriptor_a(descriptor_a),
        .descriptor_b(descriptor_b)
    );

    // Stages S2 to S5
    wire s5_valid;
    wire [31:0] s5_vpn;
    wire [15:0] s5_offset;
    wire s5_range_error;
    wire [20:0] s5_tag_opcode;

    swz_address_generator u_address_generator (
        .clk(sclk),
        .rst(core_reset),
        .scan_en(scan_en),
        .hold(hold),
        .s1_advance(s1_advance),
        .s1_request(s1_request),
        .descriptor_a(descriptor_a),
        .descriptor_b(descriptor_b),
        .s5_valid(s5_valid),
        .s5_vpn(s5_vpn),
        .s5_offset(s5_offset),
        .s5_range_error(s5_range_error),
        .s5_tag_opcode(s5_tag_opcode)
    );

    // Stages S6 and S7
    wire fill_write;
    wire [31:0] fill_vpn;
    wire s6_valid;
    wire s7_valid;
    wire s7_hit;
    wire s7_range_error;
    wire [23:0] s7_ppn;
    wire s7_resident;
    wire [31:0] s7_vpn;
    wire [15:0] s7_offset;
    wire [20:0] s7_tag_opcode;

    swz_mapping_cache u_mapping_cache (
        .clk(sclk),
        .rst(core_reset),
        .scan_en(scan_en),
        .s5_issue(s5_valid & ~hold),
        .s5_vpn(s5_vpn),
        .s5_offset(s5_offset),
        .s5_range_error(s5_range_error),
        .s5_tag_opcode(s5_tag_opcode),
        .fill_write(fill_write),
        .fill_vpn(fill_vpn),
        .fill_ppn(fill_page),
        .fill_resident(fill_page_resident),
        .invalidate(invalidate),
        .s6_valid(s6_valid),
        .s7_valid(s7_valid),
        .s7_hit(s7_hit),
        .s7_range_error(s7_range_error),
        .s7_ppn(s7_ppn),
        .s7_resident(s7_resident),
        .s7_vpn(s7_vpn),
        .s7_offset(s7_offset),
        .s7_tag_opcode(s7_tag_opcode)
    );

    // MSHRs
    wire s7_translated = s7_hit | s7_range_error;
    wire s7_miss = s7_valid & ~s7_translated;
    wire [3:0] s7_mshr;
    wire [3:0] free_count;
    wire head_valid;
    wire [63:0] head_entry;
    wire head_pending = head_entry[63];
    wire [3:0] head_mshr = head_entry[40:37];
    wire head_release;
    wire head_filled;
    wire [23:0] head_fill_ppn;
    wire head_fill_resident;
    wire head_fill_error;
    wire fill_live;
    wire miss_valid_q;

    swz_miss_table #(
        .MISS_SLOTS(MISS_SLOTS)
    ) u_miss_table (
        .clk(sclk),
        .rst(core_reset),
        .scan_en(scan_en),
        .lookup_miss(s7_miss),
        .lookup_vpn(s7_vpn),
        .lookup_mshr(s7_mshr),
        .free_count(free_count),
        .head_release(head_release & head_pending),
        .head_mshr(head_mshr),
        .head_filled(head_filled),
        .head_ppn(head_fill_ppn),
        .head_resident(head_fill_resident),
        .head_error(head_fill_error),
        .fill_valid(fill_pending),
        .fill_mshr(fill_slot),
        .fill_ppn(fill_page),
        .fill_resident(fill_page_resident),
        .fill_error(fill_read_error),
        .fill_live(fill_live),
        .fill_vpn(fill_vpn),
        .invalidate(invalidate),
        .miss_ready(miss_ready),
        .miss_valid(miss_valid_q),
        .miss_mshr(miss_mshr),
        .miss_vpn(miss_vpn)
    );

    // Stalls A and C
    wire [1:0] lookups_ahead = {1'b0, s6_valid} + {1'b0, s7_valid};
    wire stall_mshr = (free_count <= {2'b00, lookups_ahead});

    assign fill_write = fill_pending & fill_live & ~fill_read_error & ~invalidate;
    assign hold = s5_valid & (stall_mshr | fill_write);

    // S7 result word
    reg queue_empty;

    wire s8_can_take;
    wire [1:0] s7_status = s7_range_error ? 2'd3 : (s7_resident ? 2'd0 : 2'd1);
    wire s7_translated_ok = (s7_status == 2'd0);
    wire [23:0] s7_word_ppn = s7_translated_ok ? s7_ppn : 24'd0;
    wire [15:0] s7_word_offset = s7_translated_ok ? s7_offset : 16'd0;
    wire [62:0] s7_word = {s7_tag_opcode, s7_status, s7_word_ppn, s7_word_offset};
    wire s7_direct = s7_valid & s7_translated & queue_empty & s8_can_take;
    wire s7_to_queue = s7_valid & ~s7_direct;
    wire [63:0] s7_pending_entry = {1'b1, 2'b00, 20'd0, s7_mshr, s7_offset, s7_tag_opcode[2:0], s7_tag_opcode[20:3]};
    wire [63:0] s7_translated_entry = {1'b0, s7_status, s7_word_ppn, s7_word_offset, s7_tag_opcode[2:0], s7_tag_opcode[20:3]};
    wire [63:0] s7_entry = s7_miss ? s7_pending_entry : s7_translated_entry;

    // Replay queue
    swz_replay_queue u_replay_queue (
        .clk(sclk),
        .rst(core_reset),
        .scan_en(scan_en),
        .write(s7_to_queue),
        .write_entry(s7_entry),
        .release_head(head_release),
        .head_valid(head_valid),
        .head_entry(head_entry)
    );

    // Queue head word
    reg [1:0] head_status;

    always @(*) begin
        if (~head_pending) begin
            head_status = head_entry[62:61];
        end else if (head_fill_error) begin
            head_status = 2'd2;
        end else if (~head_fill_resident) begin
            head_status = 2'd1;
        end else begin
            head_status = 2'd0;
        end
    end

    wire head_translated_ok = (head_status == 2'd0);
    wire [23:0] head_page = head_pending ? head_fill_ppn : head_entry[60:37];
    wire [23:0] head_word_ppn = head_translated_ok ? head_page : 24'd0;
    wire [15:0] head_word_offset = head_translated_ok ? head_entry[36:21] : 16'd0;
    wire [62:0] head_word = {head_entry[17:0], head_entry[20:18], head_status, head_word_ppn, head_word_offset};

    assign head_release = head_valid & (~head_pending | head_filled) & s8_can_take;

    // Stage S8
    wire out_valid_q;

    swz_output_register u_output_register (
        .clk(sclk),
        .rst(core_reset),
        .scan_en(scan_en),
        .in_valid(s7_direct | head_release),
        .in_word(s7_direct ? s7_word : head_word),
        .out_ready(out_ready),
        .can_take(s8_can_take),
        .out_valid(out_valid_q),
        .out_word(out_data)
    );

    // Occupancy counters for Stalls B and E
    // in_flight_total counts the queue entries and the requests in S1 to S7,
    // the skid entry of S1 included.
    reg [6:0] in_flight_total;
    reg [6:0] queue_count;
    reg [6:0] pending_count;

    wire leave = s7_direct | head_release;
    wire [6:0] in_flight_total_next = in_flight_total + {6'd0, accept} - {6'd0, leave};
    wire [6:0] queue_count_next = queue_count + {6'd0, s7_to_queue} - {6'd0, head_release};
    wire [6:0] pending_count_next = pending_count + {6'd0, s7_to_queue & s7_miss} - {6'd0, head_release & head_pending};
    wire stall_queue_next = (in_flight_total_next >= 7'd64);
    wire stall_backlog_next = (pending_count_next == 7'd0) & (queue_count_next != 7'd0) & (in_flight_total_next > 7'd7);
    wire ready_next = (buffer_count_next != 2'd2) & ~stall_queue_next & ~stall_backlog_next;

    always @(posedge sclk) begin
        if (core_reset) begin
            in_flight_total <= 7'd0;
            queue_count <= 7'd0;
            pending_count <= 7'd0;
            queue_empty <= 1'b1;
            ready <= 1'b0;
        end else begin
            in_flight_total <= in_flight_total_next;
            queue_count <= queue_count_next;
            pending_count <= pending_count_next;
            queue_empty <= (queue_count_next == 7'd0);
            ready <= ready_next;
        end
    end

    // Fault record
    reg fault_valid;
    reg [31:0] fault_vpn;
    reg fault_error;

    wire fault_found = fill_pending & (fill_read_error | ~fill_page_resident);
    wire fault_clock;

    swz_clock_gate u_fault_gate (
        .clk(sclk),
        .enable(fault_found),
        .test_enable(scan_en),
        .gated_clk(fault_clock)
    );

    always @(posedge fault_clock) begin
        fault_vpn <= fill_vpn;
        fault_error <= fill_read_error;
    end

    always @(posedge sclk) begin
        if (core_reset) begin
            fault_valid <= 1'b0;
        end else begin
            fault_valid <= fault_found;
        end
    end

    // Port gate
    // The valid and ready outputs are gated by a flop of their own, so that
    // the slice-wide reset tree stays off their paths to the top. It holds
    // the complement of the internal reset, which also keeps synthesis from
    // merging the two flops.
    reg ports_enabled;

    always @(posedge sclk) begin
        ports_enabled <= srst_n;
    end

    // Outputs
    // Valid and ready outputs fall with the port gate flop, a cycle before
    // their own flops are cleared.
    assign req_ready = ready & ports_enabled;
    assign out_valid = out_valid_q & ports_enabled;
    assign miss_valid = miss_valid_q & ports_enabled;
    assign flt_valid = fault_valid & ports_enabled;
    assign flt_vpn = fault_vpn;
    assign flt_error = fault_error;
    assign scan_out = 4'd0;

endmodule
