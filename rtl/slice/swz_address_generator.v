// Swizzle address generator, stages S2 to S5.
// S2 decodes the descriptor read in the S1 cycle into mip and tile shapes. S3
// forms the partial products of the page index: the array slice term reduced
// to carry-save form, the mip base as the OR of one-hot page counts, and the
// tile term, beside the swizzled offset. S4 sums them and S5 adds the base page.
// Stages S1 to S5 hold together while hold is high.
module swz_address_generator (
    input clk,
    input rst,
    input scan_en,
    input hold,
    input s1_advance,
    input [67:0] s1_request,
    input [45:0] descriptor_a,
    input [45:0] descriptor_b,
    output reg s5_valid,
    output reg [31:0] s5_vpn,
    output reg [15:0] s5_offset,
    output reg s5_range_error,
    output reg [20:0] s5_tag_opcode
);

    genvar i;

    // Request and descriptor fields
    wire [15:0] request_x = s1_request[15:0];
    wire [15:0] request_y = s1_request[31:16];
    wire [10:0] request_layer = s1_request[42:32];
    wire [3:0] request_mip = s1_request[46:43];
    wire [20:0] request_tag_opcode = s1_request[67:47];

    wire [31:0] base_vpn = descriptor_a[31:0];
    wire [2:0] texel_log2 = descriptor_a[34:32];
    wire [3:0] width_log2 = descriptor_a[38:35];
    wire [3:0] height_log2 = descriptor_a[42:39];
    wire descriptor_valid = descriptor_a[43];
    wire [10:0] last_layer = descriptor_b[10:0];
    wire [3:0] last_mip = descriptor_b[14:11];
    wire [3:0] tail_mip = descriptor_b[18:15];
    wire [19:0] slice_pitch = descriptor_b[38:19];

    // S2: tile shape and mip dimensions
    wire [2:0] texel_half_up = {1'b0, texel_log2[2:1]} + {2'b00, texel_log2[0]};
    wire [3:0] tile_width_log2 = 4'd8 - {2'b00, texel_log2[2:1]};
    wire [3:0] tile_height_log2 = 4'd8 - {1'b0, texel_half_up};
    wire [3:0] mip_width_log2 = (width_log2 > request_mip) ? width_log2 - request_mip : 4'd0;
    wire [3:0] mip_height_log2 = (height_log2 > request_mip) ? height_log2 - request_mip : 4'd0;
    wire [3:0] width_excess = (width_log2 > tile_width_log2) ? width_log2 - tile_width_log2 : 4'd0;
    wire [3:0] height_excess = (height_log2 > tile_height_log2) ? height_log2 - tile_height_log2 : 4'd0;
    wire in_tail = (request_mip >= tail_mip);
    wire [3:0] levels_before = in_tail ? tail_mip : request_mip;
    wire [3:0] tail_level = request_mip - tail_mip;
    wire limit_error = ~descriptor_valid | (texel_log2 > 3'd4) | (request_layer > last_layer) | (request_mip > last_mip);

    reg s2_valid;
    reg [15:0] s2_x;
    reg [15:0] s2_y;
    reg [10:0] s2_layer;
    reg [20:0] s2_tag_opcode;
    reg [31:0] s2_base_vpn;
    reg [19:0] s2_slice_pitch;
    reg [2:0] s2_texel_log2;
    reg [3:0] s2_tile_width_log2;
    reg [3:0] s2_tile_height_log2;
    reg [3:0] s2_mip_width_log2;
    reg [3:0] s2_mip_height_log2;
    reg [3:0] s2_width_excess;
    reg [3:0] s2_height_excess;
    reg s2_in_tail;
    reg [3:0] s2_levels_before;
    reg [3:0] s2_tail_level;
    reg s2_limit_error;

    wire s2_clock;

    swz_clock_gate u_s2_gate (
        .clk(clk),
        .enable(s1_advance),
        .test_enable(scan_en),
        .gated_clk(s2_clock)
    );

    always @(posedge s2_clock) begin
        s2_x <= request_x;
        s2_y <= request_y;
        s2_layer <= request_layer;
        s2_tag_opcode <= request_tag_opcode;
        s2_base_vpn <= base_vpn;
        s2_slice_pitch <= slice_pitch;
        s2_texel_log2 <= texel_log2;
        s2_tile_width_log2 <= tile_width_log2;
        s2_tile_height_log2 <= tile_height_log2;
        s2_mip_width_log2 <= mip_width_log2;
        s2_mip_height_log2 <= mip_height_log2;
        s2_width_excess <= width_excess;
        s2_height_excess <= height_excess;
        s2_in_tail <= in_tail;
        s2_levels_before <= levels_before;
        s2_tail_level <= tail_level;
        s2_limit_error <= limit_error;
    end

    // S3: range check
    wire x_outside = ((s2_x >> s2_mip_width_log2) != 16'd0);
    wire y_outside = ((s2_y >> s2_mip_height_log2) != 16'd0);
    wire range_error = s2_limit_error | x_outside | y_outside;

    // S3: tile term
    wire [3:0] tiles_across_log2 = (s2_mip_width_log2 > s2_tile_width_log2) ? s2_mip_width_log2 - s2_tile_width_log2 : 4'd0;
    wire [9:0] tile_column = s2_x[15:6] >> (s2_tile_width_log2 - 4'd6);
    wire [9:0] tile_row = s2_y[15:6] >> (s2_tile_height_log2 - 4'd6);
    wire [18:0] tile_row_shifted = {9'd0, tile_row} << tiles_across_log2;
    wire [18:0] tile_index = s2_in_tail ? 19'd0 : (tile_row_shifted | {9'd0, tile_column});

    // S3: standard swizzle inside the tile
    wire [7:0] column_mask = ~(8'hff << s2_tile_width_log2);
    wire [7:0] row_mask = ~(8'hff << s2_tile_height_log2);
    wire [7:0] column_bits = s2_x[7:0] & column_mask;
    wire [7:0] row_bits = s2_y[7:0] & row_mask;
    wire [15:0] morton;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_morton
            assign morton[2*i] = column_bits[i];
            assign morton[2*i+1] = row_bits[i];
        end
    endgenerate

    wire [15:0] swizzled = morton << s2_texel_log2;

    // S3: mip tail slot
    reg [15:0] tail_base;

    always @(*) begin
        case (s2_tail_level)
            4'd0: tail_base = 16'd0;
            4'd1: tail_base = 16'd16384;
            4'd2: tail_base = 16'd20480;
            4'd3: tail_base = 16'd21504;
            4'd4: tail_base = 16'd21760;
            4'd5: tail_base = 16'd21824;
            default: tail_base = 16'd21840 + {8'd0, s2_tail_level - 4'd6, 4'd0};
        endcase
    end

    wire [15:0] tail_offset = s2_in_tail ? tail_base : 16'd0;

    // S3: mip base
    // Page counts of the mips before the addressed one are distinct powers of
    // two down to the first one-page mip, so they are ORed, and the one-page
    // mips are counted separately.
    wire [18:0] mip_partial [0:15];

    assign mip_partial[0] = 19'd0;

    generate
        for (i = 0; i < 15; i = i + 1) begin : g_mip_pages
            localparam [3:0] LEVEL = i;
            wire width_over = (s2_width_excess > LEVEL);
            wire height_over = (s2_height_excess > LEVEL);
            wire [3:0] width_tiles_log2 = width_over ? s2_width_excess - LEVEL : 4'd0;
            wire [3:0] height_tiles_log2 = height_over ? s2_height_excess - LEVEL : 4'd0;
            wire [4:0] pages_log2 = {1'b0, width_tiles_log2} + {1'b0, height_tiles_log2};
            wire counted = (s2_levels_before > LEVEL) & (width_over | height_over);
            wire [18:0] pages = counted ? (19'd1 << pages_log2) : 19'd0;
            assign mip_partial[i+1] = mip_partial[i] | pages;
        end
    endgenerate

    wire [3:0] largest_excess = (s2_width_excess > s2_height_excess) ? s2_width_excess : s2_height_excess;
    wire [3:0] single_page_mips = (s2_levels_before > largest_excess) ? s2_levels_before - largest_excess : 4'd0;

    // S3: array slice term
    wire [31:0] layer_rows [0:10];

    generate
        for (i = 0; i < 11; i = i + 1) begin : g_layer_rows
            assign layer_rows[i] = s2_layer[i] ? ({12'd0, s2_slice_pitch} << i) : 32'd0;
        end
    endgenerate

    wire [31:0] level1_sum [0:2];
    wire [31:0] level1_carry [0:2];
    wire [31:0] level2_sum [0:1];
    wire [31:0] level2_carry [0:1];
    wire [31:0] level3_sum [0:1];
    wire [31:0] level3_carry [0:1];
    wire [31:0] level4_sum;
    wire [31:0] level4_carry;
    wire [31:0] product_sum;
    wire [31:0] product_carry;

    generate
        for (i = 0; i < 3; i = i + 1) begin : g_level1
            swz_carry_save_adder u_csa (
                .a(layer_rows[3*i]),
                .b(layer_rows[3*i+1]),
                .c(layer_rows[3*i+2]),
                .sum(level1_sum[i]),
                .carry(level1_carry[i])
            );
        end
    endgenerate

    swz_carry_save_adder u_level2_first (
        .a(level1_sum[0]),
        .b(level1_carry[0]),
        .c(level1_sum[1]),
        .sum(level2_sum[0]),
        .carry(level2_carry[0])
    );

    swz_carry_save_adder u_level2_second (
        .a(level1_carry[1]),
        .b(level1_sum[2]),
        .c(level1_carry[2]),
        .sum(level2_sum[1]),
        .carry(level2_carry[1])
    );

    swz_carry_save_adder u_level3_first (
        .a(level2_sum[0]),
        .b(level2_carry[0]),
        .c(level2_sum[1]),
        .sum(level3_sum[0]),
        .carry(level3_carry[0])
    );

    swz_carry_save_adder u_level3_second (
        .a(level2_carry[1]),
        .b(layer_rows[9]),
        .c(layer_rows[10]),
        .sum(level3_sum[1]),
        .carry(level3_carry[1])
    );

    swz_carry_save_adder u_level4 (
        .a(level3_sum[0]),
        .b(level3_carry[0]),
        .c(level3_sum[1]),
        .sum(level4_sum),
        .carry(level4_carry)
    );

    swz_carry_save_adder u_level5 (
        .a(level4_sum),
        .b(level4_carry),
        .c(level3_carry[1]),
        .sum(product_sum),
        .carry(product_carry)
    );

    reg s3_valid;
    reg [31:0] s3_product_sum;
    reg [31:0] s3_product_carry;
    reg [18:1] s3_mip_pages_upper;
    reg [3:0] s3_single_page_mips;
    reg [18:0] s3_tile_index;
    reg [15:0] s3_swizzled;
    reg [15:10] s3_tail_offset_upper;
    reg [8:0] s3_tail_offset_lower;
    reg s3_range_error;
    reg [20:0] s3_tag_opcode;
    reg [31:0] s3_base_vpn;

    wire s3_clock;

    swz_clock_gate u_s3_gate (
        .clk(clk),
        .enable(s2_valid & ~hold),
        .test_enable(scan_en),
        .gated_clk(s3_clock)
    );

    always @(posedge s3_clock) begin
        s3_product_sum <= product_sum;
        s3_product_carry <= product_carry;
        s3_mip_pages_upper <= mip_partial[15][18:1];
        s3_single_page_mips <= single_page_mips;
        s3_tile_index <= tile_index;
        s3_swizzled <= swizzled;
        s3_tail_offset_upper <= tail_offset[15:10];
        s3_tail_offset_lower <= tail_offset[8:0];
        s3_range_error <= range_error;
        s3_tag_opcode <= s2_tag_opcode;
        s3_base_vpn <= s2_base_vpn;
    end

    // S4: page index and byte offset
    // A counted mip has two pages or more, and no tail slot base has bit 9
    // set, so those bits are not registered. Kept as flops behind the clock
    // gate, they were loaded by one tie cell over a long wire.
    wire [18:0] s3_mip_pages = {s3_mip_pages_upper, 1'b0};
    wire [15:0] s3_tail_offset = {s3_tail_offset_upper, 1'b0, s3_tail_offset_lower};

    wire [31:0] page_index = s3_product_sum + s3_product_carry + {13'd0, s3_mip_pages} + {28'd0, s3_single_page_mips} + {13'd0, s3_tile_index};
    wire [15:0] byte_offset = s3_swizzled + s3_tail_offset;

    reg s4_valid;
    reg [31:0] s4_page_index;
    reg [15:0] s4_offset;
    reg s4_range_error;
    reg [20:0] s4_tag_opcode;
    reg [31:0] s4_base_vpn;

    wire s4_clock;

    swz_clock_gate u_s4_gate (
        .clk(clk),
        .enable(s3_valid & ~hold),
        .test_enable(scan_en),
        .gated_clk(s4_clock)
    );

    always @(posedge s4_clock) begin
        s4_page_index <= page_index;
        s4_offset <= byte_offset;
        s4_range_error <= s3_range_error;
        s4_tag_opcode <= s3_tag_opcode;
        s4_base_vpn <= s3_base_vpn;
    end

    // S5: virtual page
    wire s5_clock;

    swz_clock_gate u_s5_gate (
        .clk(clk),
        .enable(s4_valid & ~hold),
        .test_enable(scan_en),
        .gated_clk(s5_clock)
    );

    always @(posedge s5_clock) begin
        s5_vpn <= s4_base_vpn + s4_page_index;
        s5_offset <= s4_offset;
        s5_range_error <= s4_range_error;
        s5_tag_opcode <= s4_tag_opcode;
    end

    // Stage valids
    always @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
        end else if (~hold) begin
            s2_valid <= s1_advance;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            s5_valid <= s4_valid;
        end
    end

endmodule
