// AHB-Lite slave, hclk half of the register bridge, and the interrupt
module swz_ahb_bridge (
    input hclk,
    input bridge_clear,
    input port_clear,
    input port_force,
    input sclk_in_reset,
    input scan_en,
    input ahb_hsel,
    input ahb_hready,
    input ahb_hwrite,
    input [1:0] ahb_htrans,
    input [2:0] ahb_hsize,
    input [11:0] ahb_haddr,
    input [31:0] ahb_hwdata,
    output [31:0] ahb_hrdata,
    output ahb_hreadyout,
    output ahb_hresp,
    output bridge_request,
    output [11:2] bridge_address,
    output bridge_write,
    output [31:0] bridge_wdata,
    input bridge_ack,
    input [31:0] bridge_rdata,
    input irq_level,
    output irq
);

    // An access is taken in its address phase and held in wait states while
    // it crosses to sclk by a four-phase request and acknowledge. A new
    // request is raised only while the synchronized acknowledge is low, and
    // that is also the only time the crossing flops are loaded. A non-word
    // access, an access while either domain shows reset, and an access in
    // its wait states when either domain enters reset end with the two-cycle
    // ERROR response. The error flop has no reset and is not held by one, so
    // that every access the bus hands over is answered, in reset as well;
    // it follows the state register within a cycle of its reset. Outside a
    // data phase of the bridge, ahb_hreadyout is high, in reset as well.

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_WAIT = 2'd1;
    localparam [1:0] STATE_REQUEST = 2'd2;

    reg [1:0] state;
    reg [1:0] state_next;
    reg request;
    reg error_first;
    reg hreadyout_q;
    reg hresp_q;
    reg [31:0] hrdata_q;
    reg phase_write;
    reg [11:2] phase_address;
    reg [11:2] cross_address;
    reg cross_write;
    reg [31:0] cross_wdata;

    wire phase_clock;
    wire cross_clock;
    wire read_clock;
    wire ack_seen;
    wire sclk_reset_seen;
    wire response_phase;
    wire take;
    wire refuse;
    wire abort;
    wire open_next;
    wire error_start;
    wire start;
    wire done;

    // Crossing synchronizers. Both read as set in reset, so that after an
    // hclk reset alone no access starts before the real sclk state is seen.
    swz_sync2 #(
        .RESET_VALUE(1'b1)
    ) u_ack_sync (
        .clk(hclk),
        .rst(bridge_clear),
        .d(bridge_ack),
        .q(ack_seen)
    );

    swz_sync2 #(
        .RESET_VALUE(1'b1)
    ) u_reset_sync (
        .clk(hclk),
        .rst(bridge_clear),
        .d(sclk_in_reset),
        .q(sclk_reset_seen)
    );

    // Address phase
    assign response_phase = (state == STATE_IDLE) & ~error_first;
    assign take = response_phase & ahb_hsel & ahb_hready & ahb_htrans[1];
    assign abort = port_force | sclk_reset_seen;
    assign refuse = abort | (ahb_hsize != 3'b010);

    swz_clock_gate u_phase_gate (
        .clk(hclk),
        .enable(take),
        .test_enable(scan_en),
        .gated_clk(phase_clock)
    );

    always @(posedge phase_clock) begin
        phase_write <= ahb_hwrite;
        phase_address <= ahb_haddr[11:2];
    end

    // Data phase
    assign start = (state == STATE_WAIT) & ~abort & ~ack_seen;
    assign done = (state == STATE_REQUEST) & ~abort & ack_seen;
    assign error_start = (take & refuse) | (((state == STATE_WAIT) | (state == STATE_REQUEST)) & abort);

    always @(*) begin
        state_next = state;
        case (state)
            STATE_IDLE: begin
                if (take & ~refuse) begin
                    state_next = STATE_WAIT;
                end
            end
            STATE_WAIT: begin
                if (abort) begin
                    state_next = STATE_IDLE;
                end else if (~ack_seen) begin
                    state_next = STATE_REQUEST;
                end
            end
            STATE_REQUEST: begin
                if (abort | ack_seen) begin
                    state_next = STATE_IDLE;
                end
            end
            default: begin
                state_next = STATE_IDLE;
            end
        endcase
    end

    assign open_next = ~bridge_clear & ((state_next == STATE_WAIT) | (state_next == STATE_REQUEST));

    always @(posedge hclk) begin
        if (bridge_clear) begin
            state <= STATE_IDLE;
            request <= 1'b0;
        end else begin
            state <= state_next;
            request <= (state_next == STATE_REQUEST);
        end
    end

    always @(posedge hclk) begin
        error_first <= error_start;
    end

    // Crossing flops, without reset so that an hclk reset cannot change a
    // write that the sclk half is already performing
    swz_clock_gate u_cross_gate (
        .clk(hclk),
        .enable(start),
        .test_enable(scan_en),
        .gated_clk(cross_clock)
    );

    always @(posedge cross_clock) begin
        cross_address <= phase_address;
        cross_write <= phase_write;
        cross_wdata <= ahb_hwdata;
    end

    // Response: low ready in wait states and in the first ERROR cycle, and
    // the ERROR response in both of its cycles
    always @(posedge hclk) begin
        hreadyout_q <= ~open_next & ~error_start;
        hresp_q <= error_start | error_first;
    end

    swz_clock_gate u_read_gate (
        .clk(hclk),
        .enable(port_clear | (done & ~cross_write)),
        .test_enable(scan_en),
        .gated_clk(read_clock)
    );

    always @(posedge read_clock) begin
        if (port_clear) begin
            hrdata_q <= 32'd0;
        end else begin
            hrdata_q <= bridge_rdata;
        end
    end

    // Interrupt
    swz_sync2 u_irq_sync (
        .clk(hclk),
        .rst(port_force),
        .d(irq_level),
        .q(irq)
    );

    assign ahb_hrdata = hrdata_q;
    assign ahb_hreadyout = hreadyout_q;
    assign ahb_hresp = hresp_q;
    assign bridge_request = request;
    assign bridge_address = cross_address;
    assign bridge_write = cross_write;
    assign bridge_wdata = cross_wdata;

endmodule
