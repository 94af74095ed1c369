// Two-state models of the kit's flops and clock gates for Verilator. The
// kit's models change a flop output in the same time step as its clock, which
// in a zero-delay simulation races the flops on deeper clock branches. Here
// the outputs change by nonblocking assignment, so every flop samples first.
// tests/gates/cells.sh copies these under the L and SL names.

module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(posedge CLK) begin
        QN <= ~D;
    end
endmodule

module DFFLQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(negedge CLK) begin
        QN <= ~D;
    end
endmodule

module DFFHQNx2_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(posedge CLK) begin
        QN <= ~D;
    end
endmodule

module DFFLQNx2_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(negedge CLK) begin
        QN <= ~D;
    end
endmodule

module DFFHQNx3_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(posedge CLK) begin
        QN <= ~D;
    end
endmodule

module DFFLQNx3_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(negedge CLK) begin
        QN <= ~D;
    end
endmodule

module SDFHx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end
endmodule

module SDFLx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(negedge CLK) begin
        QN <= ~(SE ? SI : D);
    end
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end
endmodule

module SDFLx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(negedge CLK) begin
        QN <= ~(SE ? SI : D);
    end
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end
endmodule

module SDFLx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(negedge CLK) begin
        QN <= ~(SE ? SI : D);
    end
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK) begin
        QN <= ~(SE ? SI : D);
    end
endmodule

module SDFLx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(negedge CLK) begin
        QN <= ~(SE ? SI : D);
    end
endmodule

// Clock gates latch their enable while the clock is low

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg enable;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg enable;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx2p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg enable;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg enable;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx4DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg enable;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg enable;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg enable;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx5p33DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg enable;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx6p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg enable;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx8DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    reg enable;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable = ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule
