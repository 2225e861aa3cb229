// Reset synchronizer: asserted at once, released after two clock edges
module cm_reset_sync (
    input  clk,
    input  rst_n,
    output rst_n_sync
);

    reg rst_sync_meta;
    reg rst_sync_out;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rst_sync_meta <= 1'b0;
            rst_sync_out  <= 1'b0;
        end else begin
            rst_sync_meta <= 1'b1;
            rst_sync_out  <= rst_sync_meta;
        end
    end

    assign rst_n_sync = rst_sync_out;

endmodule
