// Two-flop synchronizer
module cm_sync (
    input  clk,
    input  d,
    output q
);

    reg sync_meta;
    reg sync_out;

    always @(posedge clk) begin
        sync_meta <= d;
        sync_out  <= sync_meta;
    end

    assign q = sync_out;

endmodule
