// Replay queue: a two-entry flop head stage in front of the 64-entry register file.
// New entries go straight to the head stage while the register-file part is
// empty, or beside the read data register's entry when that entry is the only
// one in the register-file part and the head stage empties; else they go to
// the register file. The register file is read one cycle ahead and its read
// data register holds the next entry until the head stage has room. So the
// head stage holds an entry in every cycle in which the queue holds one. The
// slice keeps the occupancy count, at most 64 entries in all.
module swz_replay_queue (
    input clk,
    input rst,
    input scan_en,
    input write,
    input [63:0] write_entry,
    input release_head,
    output head_valid,
    output [63:0] head_entry
);

    reg [63:0] head0;
    reg [63:0] head1;
    reg [1:0] head_count;
    reg read_valid;
    reg [5:0] read_pointer;
    reg [5:0] write_pointer;
    reg [6:0] file_count;

    wire [63:0] read_entry;

    // Placement of the incoming entry
    wire file_part_empty = ~read_valid & (file_count == 7'd0);
    wire [1:0] head_after = head_count - {1'b0, release_head};
    wire head_room = (head_after != 2'd2);
    wire write_head = write & file_part_empty & head_room;
    wire write_pair = write & read_valid & (file_count == 7'd0) & (head_after == 2'd0);
    wire write_file = write & ~write_head & ~write_pair;
    wire read_to_head = read_valid & head_room;
    wire incoming_valid = write_head | read_to_head;
    wire [63:0] incoming = read_valid ? read_entry : write_entry;
    wire read_file = (file_count != 7'd0) & (~read_valid | read_to_head);

    swz_regfile_64x64 u_file (
        .clk(clk),
        .write(write_file),
        .waddr(write_pointer),
        .wdata(write_entry),
        .read(read_file),
        .raddr(read_pointer),
        .rdata(read_entry)
    );

    // Head stage
    wire shift = release_head & (head_count == 2'd2);
    wire head0_load = shift | (incoming_valid & (head_after == 2'd0));
    wire head1_load = (incoming_valid & (head_after == 2'd1)) | write_pair;
    wire head0_clock;
    wire head1_clock;

    swz_clock_gate u_head0_gate (
        .clk(clk),
        .enable(head0_load),
        .test_enable(scan_en),
        .gated_clk(head0_clock)
    );

    swz_clock_gate u_head1_gate (
        .clk(clk),
        .enable(head1_load),
        .test_enable(scan_en),
        .gated_clk(head1_clock)
    );

    always @(posedge head0_clock) begin
        head0 <= shift ? head1 : incoming;
    end

    always @(posedge head1_clock) begin
        head1 <= write_pair ? write_entry : incoming;
    end

    // Pointers and counts
    always @(posedge clk) begin
        if (rst) begin
            head_count <= 2'd0;
            read_valid <= 1'b0;
            read_pointer <= 6'd0;
            write_pointer <= 6'd0;
            file_count <= 7'd0;
        end else begin
            head_count <= head_after + {1'b0, incoming_valid} + {1'b0, write_pair};
            read_valid <= read_file | (read_valid & ~read_to_head);
            read_pointer <= read_pointer + {5'd0, read_file};
            write_pointer <= write_pointer + {5'd0, write_file};
            file_count <= file_count + {6'd0, write_file} - {6'd0, read_file};
        end
    end

    assign head_valid = (head_count != 2'd0);
    assign head_entry = head0;

endmodule
