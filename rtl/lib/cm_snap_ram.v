// Context snapshot memory: eight slots of eight 256-bit words
module cm_snap_ram (
    input          clk,
    input          ce,
    input          we,
    input  [5:0]   addr,
    input  [255:0] wd,
    output [255:0] rd
);

    fakeram7_64x256 u_ram (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wd),
        .rd_out  (rd)
    );

endmodule
