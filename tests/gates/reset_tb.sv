// Four-state reset of a gate-level netlist: after reset and with idle inputs,
// no control output may be unknown
`timescale 1ns/1ps

module reset_tb;

`include "ports.svh"

    localparam int IDLE_CYCLES = 300;

    // Clocks at the functional periods, hclk at an unrelated phase
    always #0.5 sclk = ~sclk;

    initial begin
        #0.737;
        forever begin
            #1.0 hclk = ~hclk;
        end
    end

`ifdef GATES_TOP

    // Valids, readies, the AHB response and the interrupt. Data, address,
    // ID and read data ports are qualified by these and are not checked.
    localparam int CONTROLS = 21;
    wire [CONTROLS-1:0] control = {
        irq, ahb_hresp, ahb_hreadyout, axi_rready, axi_arvalid,
        l27_valid, l26_valid, l25_valid, l24_valid, l23_valid, l22_valid, l21_valid, l20_valid,
        req7_ready, req6_ready, req5_ready, req4_ready, req3_ready, req2_ready, req1_ready, req0_ready
    };

    function automatic string control_name(int index);
        if (index < 8) begin
            return $sformatf("req%0d_ready", index);
        end else if (index < 16) begin
            return $sformatf("l2%0d_valid", index - 8);
        end
        case (index)
            16: return "axi_arvalid";
            17: return "axi_rready";
            18: return "ahb_hreadyout";
            19: return "ahb_hresp";
            default: return "irq";
        endcase
    endfunction

    // Minimum lengths of the interface specification: srst_n for 16 sclk
    // edges (which span 8 hclk edges, more than the 6 it needs), hrst_n for
    // 6 hclk edges
    task automatic apply_reset;
        fork
            begin
                repeat (16) @(posedge sclk);
                #0.3 srst_n = 1'b1;
            end
            begin
                repeat (6) @(posedge hclk);
                #0.3 hrst_n = 1'b1;
            end
        join
    endtask

`else

    localparam int CONTROLS = 4;
    wire [CONTROLS-1:0] control = {flt_valid, miss_valid, out_valid, req_ready};

    function automatic string control_name(int index);
        case (index)
            0: return "req_ready";
            1: return "out_valid";
            2: return "miss_valid";
            default: return "flt_valid";
        endcase
    endfunction

    // The top's minimum srst_n of 16 sclk edges holds the slice's srst_n
    // low for 14 edges: the core reset rises at the fifth edge after the
    // pin falls and falls at the third edge after it rises.
    task automatic apply_reset;
        repeat (14) @(posedge sclk);
        #0.3 srst_n = 1'b1;
    endtask

`endif

    // Time at which each control output was last sampled unknown, in the
    // middle of each cycle of either clock
    realtime last_unknown [CONTROLS];
    realtime reset_fall;
    realtime check_start;
    int failures = 0;

    initial begin
        for (int index = 0; index < CONTROLS; index++) begin
            last_unknown[index] = -1.0;
        end
    end

    always @(negedge sclk or negedge hclk) begin
        for (int index = 0; index < CONTROLS; index++) begin
            if ($isunknown(control[index])) begin
                last_unknown[index] = $realtime;
            end
        end
    end

    initial begin
        // Four cycles from power-up with every flop unknown, then both resets
        // at their minimum length from the same instant
        repeat (4) @(posedge sclk);
        #0.3;
        srst_n = 1'b0;
        hrst_n = 1'b0;
        reset_fall = $realtime;
        apply_reset();

        // The check begins at the first sclk edge after the last release
        @(posedge sclk);
        check_start = $realtime;
        repeat (IDLE_CYCLES) @(posedge sclk);

        $display("reset pins fell at %.3f ns, check from %.3f ns (first sclk edge after release) for %0d sclk cycles",
            reset_fall, check_start, IDLE_CYCLES);
        for (int index = 0; index < CONTROLS; index++) begin
            if (last_unknown[index] >= check_start) begin
                $display("%s: FAIL, unknown at %.3f ns", control_name(index), last_unknown[index]);
                failures++;
            end else if (last_unknown[index] < 0.0) begin
                $display("%s: known from the first sample", control_name(index));
            end else begin
                $display("%s: last unknown at %.3f ns", control_name(index), last_unknown[index]);
            end
        end

        if (failures == 0) begin
            $display("PASS: %0d control outputs known after reset", CONTROLS);
        end else begin
            $display("FAIL: %0d of %0d control outputs unknown after reset", failures, CONTROLS);
        end
        $finish;
    end

endmodule
