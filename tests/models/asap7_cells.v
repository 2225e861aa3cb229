// Behavioural models of the ASAP7 cells that the RTL instantiates, for simulation only
`timescale 1ns/1ps

// The kit's clock buffer sits only after the divider flops. It is given the
// 70 ps by which the divided trees trail clk_core, because with no delay the
// simulator can clock a divided-domain flop halfway through the updates of the
// core edge that raised it.
module BUFx4_ASAP7_75t_R (
    input  A,
    output Y
);

    assign #0.070 Y = A;

endmodule

module INVx2_ASAP7_75t_R (
    input  A,
    output Y
);

    assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_R (
    input  A1,
    input  A2,
    input  B1,
    input  B2,
    output Y
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule

// Latch open while CLK is low, so the enable cannot change during the high phase
module ICGx1_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
