// Candidate binarization of the bins that do not depend on the neighbours,
// from the head of the engine FIFO into the rate lanes. The candidate's own
// context-coded bins are listed, packed so that the lanes take LANES bins a
// cycle, and its residual bits and own bypass bins form the base rate. The
// bins that follow from the neighbours are priced later, in
// md_neighbour_rate.
module md_binarizer #(
    parameter LANES = 4
) (
    input      [127:0] candidate,
    input      [1:0]   depth,

    output reg [48:0]  out_bins,
    output reg [2:0]   out_groups,
    output     [21:0]  out_base,
    output     [74:0]  out_fields
);

    localparam MERGE_FLAG = 5'd6;
    localparam MERGE_IDX  = 5'd7;
    localparam PRED_MODE  = 5'd8;
    localparam PART_MODE  = 5'd9;
    localparam CHROMA     = 5'd11;
    localparam ROOT_CBF   = 5'd12;
    localparam REF0       = 5'd13;
    localparam REF1       = 5'd14;
    localparam MVP        = 5'd15;
    localparam GROUPS_MAX = (7 + LANES - 1) / LANES;

    // candidate fields, in the order md_neighbour_rate reads them
    wire [74:0] fields;

    assign fields[1:0]   = candidate[12:11];
    assign fields[4:2]   = candidate[15:13];
    assign fields[10:5]  = candidate[21:16];
    assign fields[12:11] = candidate[23:22];
    assign fields[13]    = candidate[24];
    assign fields[29:14] = candidate[40:25];
    assign fields[45:30] = candidate[56:41];
    assign fields[46]    = (candidate[100:85] != 16'd0);
    assign fields[74:47] = candidate[84:57];

    wire [15:0] resid = candidate[100:85];
    wire        leaf  = (depth == 2'd3);

    // own bypass bins and base rate
    wire [1:0] type_q  = fields[1:0];
    wire [2:0] merge_q = fields[4:2];
    wire [1:0] ref_q   = fields[12:11];
    wire       mvp_q   = fields[13];
    wire       cbf_q   = fields[46];
    reg  [1:0] bypass;

    always @(*) begin
        case (type_q)
            2'd0, 2'd1: bypass = (merge_q > 3'd3) ? 2'd3 : merge_q[1:0];
            2'd2:       bypass = {1'b0, ref_q[1]};
            default:    bypass = 2'd0;
        endcase
    end

    assign out_base = {({15'd0, bypass} + {1'b0, resid}), 5'd0};

    // own context-coded bins
    wire [6:0] bin_merge = {1'b1, MERGE_IDX, (merge_q != 3'd0)};
    wire [6:0] bin_pred  = {1'b1, PRED_MODE, (type_q == 2'd3)};
    wire [6:0] bin_part  = {1'b1, PART_MODE, 1'b1};
    reg  [2:0] bin_count;

    always @(*) begin
        out_bins  = 49'd0;
        bin_count = 3'd0;
        case (type_q)
            2'd0: begin
                out_bins[6:0] = bin_merge;
                bin_count     = 3'd1;
            end
            2'd1: begin
                out_bins[6:0]   = bin_pred;
                out_bins[13:7]  = bin_part;
                out_bins[20:14] = {1'b1, MERGE_FLAG, 1'b1};
                out_bins[27:21] = bin_merge;
                bin_count       = 3'd4;
            end
            2'd2: begin
                out_bins[6:0]   = bin_pred;
                out_bins[13:7]  = bin_part;
                out_bins[20:14] = {1'b1, MERGE_FLAG, 1'b0};
                out_bins[27:21] = {1'b1, REF0, (ref_q != 2'd0)};
                out_bins[34:28] = {1'b1, MVP, mvp_q};
                out_bins[41:35] = {1'b1, ROOT_CBF, cbf_q};
                out_bins[48:42] = (ref_q != 2'd0) ? {1'b1, REF1, ref_q[1]} : 7'd0;
                bin_count       = (ref_q != 2'd0) ? 3'd7 : 3'd6;
            end
            default: begin
                out_bins[6:0]   = bin_pred;
                out_bins[13:7]  = {1'b1, CHROMA, 1'b0};
                out_bins[20:14] = leaf ? bin_part : 7'd0;
                bin_count       = leaf ? 3'd3 : 3'd2;
            end
        endcase
    end

    // lane cycles, at least one
    integer g;

    always @(*) begin
        out_groups = 3'd1;
        for (g = 1; g < GROUPS_MAX; g = g + 1)
            if ({29'd0, bin_count} > g * LANES)
                out_groups = out_groups + 3'd1;
    end

    assign out_fields = fields;

endmodule
