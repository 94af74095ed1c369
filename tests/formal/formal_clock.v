// Clock that toggles at every solver step, and a flag for the first step
module formal_clock (
    output reg clk,
    output reg first_step
);

    // Start high, just after a rising edge, so that the first falling edge
    // of a cycle lies inside the trace.
    initial clk = 1'b1;
    initial first_step = 1'b1;

    always @($global_clock) begin
        clk <= !clk;
        first_step <= 1'b0;
    end

endmodule
