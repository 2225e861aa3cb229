// Reset synchronizer: asserted at once, released after two clock edges, and a
// plain register stage that gives the domain's logic a timed assertion
module cm_reset_sync (
    input  clk,
    input  rst_n,
    output rst_n_sync,
    output rst_n_timed
);

    reg rst_sync_meta;
    reg rst_sync_out;
    reg rst_sync_timed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rst_sync_meta <= 1'b0;
            rst_sync_out  <= 1'b0;
        end else begin
            rst_sync_meta <= 1'b1;
            rst_sync_out  <= rst_sync_meta;
        end
    end

    // Functional flops reset synchronously, so they must never see the
    // assertion between edges. Only this flop and the other domains' two-flop
    // synchronizers take rst_sync_out.
    always @(posedge clk) begin
        rst_sync_timed <= rst_sync_out;
    end

    assign rst_n_sync  = rst_sync_out;
    assign rst_n_timed = rst_sync_timed;

endmodule
