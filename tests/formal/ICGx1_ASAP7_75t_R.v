// Clock gate cell for the proofs
// The enable is taken at the rising clock edge, which gives the same gated
// clock as the cell's latch that is open while the clock is low. Under
// multiclock the latch form leaves a false loop from a gated flop back
// through its own enable when the clock pin is inverted.
module ICGx1_ASAP7_75t_R (
    output GCLK,
    input ENA,
    input SE,
    input CLK
);

    reg enable_q;

    always @(posedge CLK) begin
        enable_q <= ENA | SE;
    end

    assign GCLK = CLK & enable_q;

endmodule
