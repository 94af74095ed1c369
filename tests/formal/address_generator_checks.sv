// Proof behind the mip page count mutant at level 9
module address_generator_checks (
    input s2_clock,
    input s3_clock,
    input s4_clock,
    input s5_clock,
    input [3:0] s2_width_excess,
    input [3:0] s2_height_excess,
    input s2_limit_error,
    input level9_counted,
    input level9_height_over,
    input s3_range_error,
    input s4_range_error,
    input s5_range_error
);

    // Stage registers that hold a request
    // A stage's gate can open before the stage ahead of it was ever loaded
    // (in scan shift, or before reset), so a stage counts as loaded only once
    // the stage ahead of it had been.
    reg s2_loaded = 1'b0;
    reg s3_loaded = 1'b0;
    reg s4_loaded = 1'b0;
    reg s5_loaded = 1'b0;

    always @(posedge s2_clock) s2_loaded <= 1'b1;
    always @(posedge s3_clock) s3_loaded <= s2_loaded;
    always @(posedge s4_clock) s4_loaded <= s3_loaded;
    always @(posedge s5_clock) s5_loaded <= s4_loaded;

    // Mip 0 more than 2^9 tiles across or down
    wire s2_wide = (s2_width_excess > 4'd9) | (s2_height_excess > 4'd9);
    reg s3_wide;
    reg s4_wide;
    reg s5_wide;

    always @(posedge s3_clock) s3_wide <= s2_wide;
    always @(posedge s4_clock) s4_wide <= s3_wide;
    always @(posedge s5_clock) s5_wide <= s4_wide;

    // Properties
    // The mutant changes the level-9 page count only for a counted mip whose
    // height at that level fits in one tile, which takes a width excess of 10
    // or more.
    always @(*) begin
        if (level9_counted & ~level9_height_over) assert (s2_width_excess > 4'd9);
        if (s2_loaded & s2_wide) assert (s2_limit_error);
        if (s3_loaded & s3_wide) assert (s3_range_error);
        if (s4_loaded & s4_wide) assert (s4_range_error);
        if (s5_loaded & s5_wide) assert (s5_range_error);
        cover (s5_loaded & s5_wide);
    end

endmodule

bind swz_address_generator address_generator_checks u_checks (
    .s2_clock(s2_clock),
    .s3_clock(s3_clock),
    .s4_clock(s4_clock),
    .s5_clock(s5_clock),
    .s2_width_excess(s2_width_excess),
    .s2_height_excess(s2_height_excess),
    .s2_limit_error(s2_limit_error),
    .level9_counted(g_mip_pages[9].counted),
    .level9_height_over(g_mip_pages[9].height_over),
    .s3_range_error(s3_range_error),
    .s4_range_error(s4_range_error),
    .s5_range_error(s5_range_error)
);
