// Candidate port registers on clk_half and the registered cand_ready. The
// distributor copies every accepted beat from these registers on the core edge
// after the clk_half edge, so the beat queue lives on the core side and
// cand_ready follows the room it reports.
module cm_cand_rx (
    input              clk,
    input              rst_n,
    input              core_in_reset,

    input              cand_valid,
    input      [255:0] cand_data,
    output reg         cand_ready,

    input              room,
    output reg         in_valid,
    output reg         in_ready,
    output reg [255:0] in_data
);

    // Port registers
    always @(posedge clk) begin
        in_valid <= cand_valid;
        in_data  <= cand_data;
        in_ready <= cand_ready;
    end

    // Ready
    always @(posedge clk) begin
        if (!rst_n || core_in_reset)
            cand_ready <= 1'b0;
        else
            cand_ready <= room;
    end

endmodule
