// Clock mux: scan_clk when test_mode is high, built from kit cells
module cm_clock_mux (
    input  clk_func,
    input  clk_scan,
    input  select_scan,
    output clk_out
);

    wire select_func;

    // The kit has no mux cell, so an AND-OR takes its place. select_scan is
    // static in every mode, so the gate cannot glitch.
    INVx2_ASAP7_75t_R u_select_inv (
        .A (select_scan),
        .Y (select_func)
    );

    AO22x2_ASAP7_75t_R u_cell (
        .A1 (clk_func),
        .A2 (select_func),
        .B1 (clk_scan),
        .B2 (select_scan),
        .Y  (clk_out)
    );

endmodule
