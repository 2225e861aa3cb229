// Context-state SRAM, two halves of 32 words
module md_ctx_ram (
    input         clk,
    input         read_enable,
    input  [5:0]  read_address,
    output [63:0] read_data,
    input         write_enable,
    input  [5:0]  write_address,
    input  [63:0] write_data,
    input  [63:0] write_mask
);

    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule
