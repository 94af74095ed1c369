// Scan shift through every chain of a gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;

`include "ports.svh"

    // A chain up to MAX_LENGTH flops long is measured, and WINDOW bits at
    // least are compared at its length
    localparam int MAX_LENGTH = 2048;
    localparam int WINDOW = 256;
    localparam int CYCLES = MAX_LENGTH + WINDOW;

    logic [CHAINS-1:0] sent [CYCLES];
    logic [CHAINS-1:0] seen [CYCLES];
    logic [31:0] state [CHAINS];

    // Does scan_out show the bits sent into scan_in, delay cycles earlier and
    // inverted when invert is set
    function automatic bit shows_stream(int chain, int delay, bit invert);
        for (int cycle = delay; cycle < CYCLES; cycle++) begin
            if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ invert)) begin
                return 0;
            end
        end
        return 1;
    endfunction

    int length;
    bit inverted;
    int failures = 0;

    initial begin
        // Shift mode, both clocks at 100 MHz
        scan_mode = 1'b1;
        scan_en = 1'b1;

        // Each chain gets its own pseudo-random bit stream (xorshift32)
        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain] = 32'h2545_F491 ^ (32'h9E37_79B9 * (chain + 1));
            if (state[chain] == 0) begin
                state[chain] = 32'h1;
            end
        end

        // Each cycle: new input bits, sample the outputs, rising edge
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            #1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                state[chain] = state[chain] ^ (state[chain] << 13);
                state[chain] = state[chain] ^ (state[chain] >> 17);
                state[chain] = state[chain] ^ (state[chain] << 5);
                scan_in[chain] = state[chain][0];
            end
            sent[cycle] = scan_in;
            #3;
            seen[cycle] = scan_out;
            #1;
            sclk = 1'b1;
            hclk = 1'b1;
            #5;
            sclk = 1'b0;
            hclk = 1'b0;
        end

        // A chain of N flops shows at scan_out the bit sent N cycles earlier,
        // inverted once per flop (SDFH cells have QN only)
        for (int chain = 0; chain < CHAINS; chain++) begin
            length = 0;
            for (int delay = 1; delay <= MAX_LENGTH && length == 0; delay++) begin
                for (int invert = 0; invert < 2 && length == 0; invert++) begin
                    if (shows_stream(chain, delay, invert[0])) begin
                        length = delay;
                        inverted = invert[0];
                    end
                end
            end
            if (length == 0) begin
                $display("chain %0d: FAIL, scan_out[%0d] never shows the bits sent into scan_in[%0d] within %0d cycles",
                    chain, chain, chain, MAX_LENGTH);
                failures++;
            end else if (inverted != length[0]) begin
                $display("chain %0d: FAIL, scan_out[%0d] shows scan_in[%0d] after %0d cycles, %0s",
                    chain, chain, chain, length, inverted ? "inverted" : "not inverted");
                failures++;
            end else begin
                $display("chain %0d: length %0d", chain, length);
            end
        end

        if (failures == 0) begin
            $display("PASS: %0d chains shift", CHAINS);
        end else begin
            $display("FAIL: %0d of %0d chains do not shift", failures, CHAINS);
        end
        $finish;
    end

endmodule
