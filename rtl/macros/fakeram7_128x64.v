// Behavioural model of the kit's fakeram7_128x64 single-port SRAM
module fakeram7_128x64 (
    input             clk,
    input             ce_in,
    input             we_in,
    input      [6:0]  addr_in,
    input      [63:0] wd_in,
    output reg [63:0] rd_out
);

    reg [63:0] memory [0:127];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            else
                rd_out <= memory[addr_in];
        end
    end

endmodule
