// Original miss table against the copy whose MSHR 1 VPN gate has the inverted clock
module vpn_clock_miter (
    input rst_in,
    input lookup_miss_in,
    input [31:0] lookup_vpn_in,
    input head_release_in,
    input [3:0] head_mshr_in,
    input fill_valid_in,
    input [3:0] fill_mshr_in,
    input [23:0] fill_ppn_in,
    input fill_resident_in,
    input fill_error_in,
    input invalidate_in,
    input miss_ready_in
);

    localparam MISS_SLOTS = 12;

    integer k;

    wire clk;
    wire first_step;

    formal_clock u_clock (
        .clk(clk),
        .first_step(first_step)
    );

    // Slice-side inputs
    // The slice drives every input of the miss table from sclk flops, so they
    // change only at a rising edge.
    reg rst;
    reg lookup_miss;
    reg [31:0] lookup_vpn;
    reg head_release;
    reg [3:0] head_mshr;
    reg fill_valid;
    reg [3:0] fill_mshr;
    reg [23:0] fill_ppn;
    reg fill_resident;
    reg fill_error;
    reg invalidate;
    reg miss_ready;

    always @(posedge clk) begin
        rst <= rst_in;
        lookup_miss <= lookup_miss_in;
        lookup_vpn <= lookup_vpn_in;
        head_release <= head_release_in;
        head_mshr <= head_mshr_in;
        fill_valid <= fill_valid_in;
        fill_mshr <= fill_mshr_in;
        fill_ppn <= fill_ppn_in;
        fill_resident <= fill_resident_in;
        fill_error <= fill_error_in;
        invalidate <= invalidate_in;
        miss_ready <= miss_ready_in;
    end

    // Both copies
    wire [3:0] lookup_mshr [0:1];
    wire [3:0] free_count [0:1];
    wire head_filled [0:1];
    wire [23:0] head_ppn [0:1];
    wire head_resident [0:1];
    wire head_error [0:1];
    wire fill_live [0:1];
    wire [31:0] fill_vpn [0:1];
    wire miss_valid [0:1];
    wire [3:0] miss_mshr [0:1];
    wire [31:0] miss_vpn [0:1];

    swz_miss_table #(
        .MISS_SLOTS(MISS_SLOTS)
    ) u_original (
        .clk(clk),
        .rst(rst),
        .scan_en(1'b0),
        .lookup_miss(lookup_miss),
        .lookup_vpn(lookup_vpn),
        .lookup_mshr(lookup_mshr[0]),
        .free_count(free_count[0]),
        .head_release(head_release),
        .head_mshr(head_mshr),
        .head_filled(head_filled[0]),
        .head_ppn(head_ppn[0]),
        .head_resident(head_resident[0]),
        .head_error(head_error[0]),
        .fill_valid(fill_valid),
        .fill_mshr(fill_mshr),
        .fill_ppn(fill_ppn),
        .fill_resident(fill_resident),
        .fill_error(fill_error),
        .fill_live(fill_live[0]),
        .fill_vpn(fill_vpn[0]),
        .invalidate(invalidate),
        .miss_ready(miss_ready),
        .miss_valid(miss_valid[0]),
        .miss_mshr(miss_mshr[0]),
        .miss_vpn(miss_vpn[0])
    );

    swz_miss_table_mutant #(
        .MISS_SLOTS(MISS_SLOTS)
    ) u_mutant (
        .clk(clk),
        .rst(rst),
        .scan_en(1'b0),
        .lookup_miss(lookup_miss),
        .lookup_vpn(lookup_vpn),
        .lookup_mshr(lookup_mshr[1]),
        .free_count(free_count[1]),
        .head_release(head_release),
        .head_mshr(head_mshr),
        .head_filled(head_filled[1]),
        .head_ppn(head_ppn[1]),
        .head_resident(head_resident[1]),
        .head_error(head_error[1]),
        .fill_valid(fill_valid),
        .fill_mshr(fill_mshr),
        .fill_ppn(fill_ppn),
        .fill_resident(fill_resident),
        .fill_error(fill_error),
        .fill_live(fill_live[1]),
        .fill_vpn(fill_vpn[1]),
        .invalidate(invalidate),
        .miss_ready(miss_ready),
        .miss_valid(miss_valid[1]),
        .miss_mshr(miss_mshr[1]),
        .miss_vpn(miss_vpn[1])
    );

    // Page-table side
    // A fill answers one page request that the miss port handed over, as
    // the AXI read channel does.
    reg [MISS_SLOTS-1:0] outstanding = {MISS_SLOTS{1'b0}};
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            outstanding <= {MISS_SLOTS{1'b0}};
            reset_seen <= 1'b1;
        end else begin
            for (k = 0; k < MISS_SLOTS; k = k + 1) begin
                if (fill_valid & (fill_mshr == k)) outstanding[k] <= 1'b0;
                if (miss_valid[0] & miss_ready & (miss_mshr[0] == k)) outstanding[k] <= 1'b1;
            end
        end
    end

    always @(*) begin
        for (k = 0; k < 16; k = k + 1) begin
            if (fill_valid & (fill_mshr == k)) assume ((k < MISS_SLOTS) && outstanding[k % MISS_SLOTS]);
        end
    end

    // Stall A leaves a free MSHR for every miss that joins none
    always @(*) begin
        if (lookup_miss) assume ((|u_original.match) | ~(&u_original.busy));
    end

    // Outputs as the slice uses them
    always @(*) begin
        if (reset_seen) begin
            assert (lookup_mshr[0] == lookup_mshr[1]);
            assert (free_count[0] == free_count[1]);
            assert (head_filled[0] == head_filled[1]);
            assert (fill_live[0] == fill_live[1]);
            assert (miss_valid[0] == miss_valid[1]);
            if (head_filled[0]) assert ({head_ppn[0], head_resident[0], head_error[0]} == {head_ppn[1], head_resident[1], head_error[1]});
            if (fill_valid) assert (fill_vpn[0] == fill_vpn[1]);
            if (miss_valid[0]) assert ({miss_mshr[0], miss_vpn[0]} == {miss_mshr[1], miss_vpn[1]});
        end
        cover (reset_seen & fill_valid & (fill_mshr == 4'd1));
        cover (reset_seen & (u_original.g_entry[1].vpn_q != u_mutant.g_entry[1].vpn_q));
    end

    // Entry state
    // These make the output checks inductive. The VPNs agree while an entry
    // is busy, and the mutant's early load happens only while MSHR 1 is free.
    wire [MISS_SLOTS-1:0] busy = u_original.busy;
    wire [MISS_SLOTS-1:0] filled = u_original.filled;
    wire [MISS_SLOTS-1:0] due = u_original.request_due;

    always @(*) begin
        if (reset_seen) begin
            assert (u_original.busy == u_mutant.busy);
            assert (u_original.stale == u_mutant.stale);
            assert (u_original.filled == u_mutant.filled);
            assert (u_original.request_due == u_mutant.request_due);
            assert (u_original.no_waiters == u_mutant.no_waiters);
            for (k = 0; k < MISS_SLOTS; k = k + 1) begin
                if (~busy[k]) assert (~due[k] & ~outstanding[k]);
                if (outstanding[k]) assert (~filled[k] & ~due[k]);
                if (filled[k]) assert (~due[k]);
                if (miss_valid[0] & (miss_mshr[0] == k)) assert (busy[k] & ~filled[k] & ~due[k] & ~outstanding[k]);
            end
        end
    end

    // Both copies start in the same state with their VPN gates shut, as one
    // slice would with or without the fault, so that they part only where
    // the mutant's gate fires.
    always @(*) begin
        if (first_step) begin
            assume (u_original.busy == u_mutant.busy);
            assume (u_original.stale == u_mutant.stale);
            assume (u_original.filled == u_mutant.filled);
            assume (u_original.request_due == u_mutant.request_due);
            assume (free_count[0] == free_count[1]);
            assume (miss_valid[0] == miss_valid[1]);
            assume ({miss_mshr[0], miss_vpn[0]} == {miss_mshr[1], miss_vpn[1]});
            assume (u_original.u_miss_gate.u_icg.enable_q == u_mutant.u_miss_gate.u_icg.enable_q);
        end
    end

    generate
        genvar i;
        for (i = 0; i < MISS_SLOTS; i = i + 1) begin : g_entry
            always @(*) begin
                if (first_step) begin
                    assume (u_original.g_entry[i].waiters == u_mutant.g_entry[i].waiters);
                    assume (u_original.g_entry[i].vpn_q == u_mutant.g_entry[i].vpn_q);
                    assume ({u_original.g_entry[i].ppn_q, u_original.g_entry[i].resident_q, u_original.g_entry[i].error_q}
                        == {u_mutant.g_entry[i].ppn_q, u_mutant.g_entry[i].resident_q, u_mutant.g_entry[i].error_q});
                    assume (u_original.g_entry[i].u_result_gate.u_icg.enable_q == u_mutant.g_entry[i].u_result_gate.u_icg.enable_q);
                    assume (~u_original.g_entry[i].u_vpn_gate.u_icg.enable_q);
                    assume (~u_mutant.g_entry[i].u_vpn_gate.u_icg.enable_q);
                end
                if (reset_seen) begin
                    assert (u_original.g_entry[i].waiters == u_mutant.g_entry[i].waiters);
                    if (busy[i]) assert (u_original.g_entry[i].vpn_q == u_mutant.g_entry[i].vpn_q);
                    if (filled[i]) assert ({u_original.g_entry[i].ppn_q, u_original.g_entry[i].resident_q, u_original.g_entry[i].error_q}
                        == {u_mutant.g_entry[i].ppn_q, u_mutant.g_entry[i].resident_q, u_mutant.g_entry[i].error_q});
                end
            end
        end
    endgenerate

endmodule
