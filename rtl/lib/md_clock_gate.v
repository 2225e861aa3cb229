// Integrated clock gate of the kit
module md_clock_gate (
    input  clk,
    input  enable,
    input  test_mode,
    output gated_clk
);

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_mode),
        .GCLK (gated_clk)
    );

endmodule
