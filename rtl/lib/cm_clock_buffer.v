// Clock buffer cell after a divider flop, where the generated clock is declared
module cm_clock_buffer (
    input  clk_in,
    output clk_out
);

    BUFx4_ASAP7_75t_R u_cell (
        .A (clk_in),
        .Y (clk_out)
    );

endmodule
