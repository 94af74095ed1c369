// Proof behind the release select mutants
module miss_table_checks #(
    parameter MISS_SLOTS = 12
) (
    input clk,
    input rst,
    input head_release,
    input [3:0] head_mshr,
    input head_filled,
    input [MISS_SLOTS-1:0] busy,
    input [MISS_SLOTS-1:0] filled,
    input [MISS_SLOTS-1:0] match,
    input [MISS_SLOTS-1:0] no_waiters,
    input [MISS_SLOTS-1:0] releasable,
    input [MISS_SLOTS-1:0] release_select,
    input [MISS_SLOTS*7-1:0] waiters
);

    integer k;

    // Checked from the first reset on
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst) reset_seen <= 1'b1;
    end

    // Slice side of the interface
    // A pending queue head leaves only once its MSHR holds the fill, and it
    // is one of that MSHR's waiters. The 64-entry replay queue bounds the
    // waiters of any one MSHR.
    always @(*) begin
        if (head_release) assume (head_filled);
        for (k = 0; k < MISS_SLOTS; k = k + 1) begin
            if (head_release & (head_mshr == k)) assume (waiters[7*k +: 7] != 7'd0);
            if (match[k]) assume (waiters[7*k +: 7] < 7'd64);
        end
    end

    // Properties
    // Only the one head that leaves in a cycle can take an MSHR to no waiters,
    // so at most one filled MSHR is left without waiters. That count and the
    // waiter bounds make the first two properties inductive.
    wire [MISS_SLOTS-1:0] unused = busy & filled & no_waiters;

    always @(*) begin
        if (reset_seen) begin
            assert ($countones(releasable) <= 1);
            assert (release_select == releasable);
            assert ($countones(unused) <= 1);
            for (k = 0; k < MISS_SLOTS; k = k + 1) begin
                assert (waiters[7*k +: 7] <= 7'd64);
                assert (busy[k] | no_waiters[k]);
                assert (~busy[k] | filled[k] | ~no_waiters[k]);
            end
        end
        cover (reset_seen & ~rst & (|releasable) & ($countones(busy & filled) >= 2));
    end

endmodule

bind swz_miss_table miss_table_checks #(
    .MISS_SLOTS(MISS_SLOTS)
) u_checks (
    .clk(clk),
    .rst(rst),
    .head_release(head_release),
    .head_mshr(head_mshr),
    .head_filled(head_filled),
    .busy(busy),
    .filled(filled),
    .match(match),
    .no_waiters(no_waiters),
    .releasable(releasable),
    .release_select(release_select),
    .waiters({
        g_entry[11].waiters, g_entry[10].waiters, g_entry[9].waiters, g_entry[8].waiters,
        g_entry[7].waiters, g_entry[6].waiters, g_entry[5].waiters, g_entry[4].waiters,
        g_entry[3].waiters, g_entry[2].waiters, g_entry[1].waiters, g_entry[0].waiters
    })
);
