// Candidate binarization in two stages. The first stage resolves the merge
// and AMVP predictors, the motion difference and the MPM match; the second
// lists the context-coded bins, packed so that the rate lanes take LANES bins
// a cycle, and adds the bypass bins and residual bits into a base rate.
module md_binarizer #(
    parameter LANES = 4
) (
    input              clk,
    input              clear,

    input              load,
    input      [127:0] candidate,
    input              first,
    output             ready,

    input      [1:0]   depth,
    input      [1:0]   split_inc,
    input      [1:0]   skip_inc,
    input      [101:0] motion_list,
    input      [1:0]   motion_count,
    input      [17:0]  mpm_list,

    output             out_valid,
    input              out_take,
    output reg [111:0] out_bins,
    output reg [3:0]   out_groups,
    output     [21:0]  out_base,
    output     [79:0]  out_info,
    output             out_first,
    output             out_last
);

    localparam SPLIT      = 5'd0;
    localparam SKIP       = 5'd3;
    localparam MERGE_FLAG = 5'd6;
    localparam MERGE_IDX  = 5'd7;
    localparam PRED_MODE  = 5'd8;
    localparam PART_MODE  = 5'd9;
    localparam PREV_INTRA = 5'd10;
    localparam CHROMA     = 5'd11;
    localparam ROOT_CBF   = 5'd12;
    localparam REF0       = 5'd13;
    localparam REF1       = 5'd14;
    localparam MVP        = 5'd15;
    localparam MVD_GR0    = 5'd16;
    localparam MVD_GR1    = 5'd17;
    localparam GROUPS_MAX = (16 + LANES - 1) / LANES;

    // candidate fields
    wire [1:0]  cand_type  = candidate[12:11];
    wire [2:0]  cand_merge = candidate[15:13];
    wire [5:0]  cand_intra = candidate[21:16];
    wire [1:0]  cand_ref   = candidate[23:22];
    wire        cand_mvp   = candidate[24];
    wire [15:0] cand_mv_x  = candidate[40:25];
    wire [15:0] cand_mv_y  = candidate[56:41];
    wire [27:0] cand_dist  = candidate[84:57];
    wire [15:0] cand_resid = candidate[100:85];
    wire        cand_last  = candidate[10];

    wire is_skip  = (cand_type == 2'd0);
    wire is_merge = (cand_type == 2'd1);
    wire is_amvp  = (cand_type == 2'd2);
    wire is_intra = (cand_type == 2'd3);

    // merge and AMVP predictors
    reg [33:0] merge_entry;
    reg [31:0] predictor;

    always @(*) begin
        merge_entry = 34'd0;
        if ({1'b0, cand_merge} < {2'b00, motion_count}) begin
            case (cand_merge[1:0])
                2'd0:    merge_entry = motion_list[33:0];
                2'd1:    merge_entry = motion_list[67:34];
                default: merge_entry = motion_list[101:68];
            endcase
        end
    end

    always @(*) begin
        predictor = 32'd0;
        if ({1'b0, cand_mvp} < motion_count) begin
            if (cand_mvp)
                predictor = motion_list[65:34];
            else
                predictor = motion_list[31:0];
        end
    end

    // motion difference magnitude
    wire [16:0] diff_x     = {cand_mv_x[15], cand_mv_x} - {predictor[15], predictor[15:0]};
    wire [15:0] diff_x_neg = predictor[15:0] - cand_mv_x;
    wire [16:0] diff_y     = {cand_mv_y[15], cand_mv_y} - {predictor[31], predictor[31:16]};
    wire [15:0] diff_y_neg = predictor[31:16] - cand_mv_y;
    wire [15:0] abs_x      = diff_x[16] ? diff_x_neg : diff_x[15:0];
    wire [15:0] abs_y      = diff_y[16] ? diff_y_neg : diff_y[15:0];
    wire        gr0_x      = (abs_x != 16'd0);
    wire        gr0_y      = (abs_y != 16'd0);
    wire        gr1_x      = (abs_x[15:1] != 15'd0);
    wire        gr1_y      = (abs_y[15:1] != 15'd0);

    // MPM match
    wire       mpm_hit0 = (cand_intra == mpm_list[5:0]);
    wire       mpm_hit1 = (cand_intra == mpm_list[11:6]);
    wire       mpm_hit2 = (cand_intra == mpm_list[17:12]);
    wire       in_mpm   = mpm_hit0 | mpm_hit1 | mpm_hit2;
    wire [2:0] mpm_bypass = mpm_hit0 ? 3'd1 : ((mpm_hit1 | mpm_hit2) ? 3'd2 : 3'd5);

    // unit fields of the candidate
    wire [33:0] motion = is_amvp ? {cand_ref, cand_mv_y, cand_mv_x} :
                         (is_intra ? 34'd0 : merge_entry);
    wire [79:0] info;

    assign info[1:0]   = cand_type;
    assign info[7:2]   = is_intra ? cand_intra : 6'd0;
    assign info[41:8]  = motion;
    assign info[44:42] = (is_skip | is_merge) ? cand_merge : 3'd0;
    assign info[45]    = is_amvp & cand_mvp;
    assign info[46]    = (cand_resid != 16'd0);
    assign info[50:47] = is_amvp ? {gr1_y, gr1_x, gr0_y, gr0_x} : 4'd0;
    assign info[51]    = is_intra & in_mpm;
    assign info[79:52] = cand_dist;

    // first stage
    reg        stage_valid;
    reg [79:0] stage_info;
    reg [15:0] stage_abs_x;
    reg [15:0] stage_abs_y;
    reg [2:0]  stage_mpm_bypass;
    reg [15:0] stage_resid;
    reg        stage_first;
    reg        stage_last;
    reg [1:0]  stage_depth;
    reg [1:0]  stage_split_inc;
    reg [1:0]  stage_skip_inc;

    assign ready = !stage_valid || out_take;

    always @(posedge clk) begin
        if (clear)
            stage_valid <= 1'b0;
        else if (load)
            stage_valid <= 1'b1;
        else if (out_take)
            stage_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (load) begin
            stage_info       <= info;
            stage_abs_x      <= abs_x;
            stage_abs_y      <= abs_y;
            stage_mpm_bypass <= mpm_bypass;
            stage_resid      <= cand_resid;
            stage_first      <= first;
            stage_last       <= cand_last;
            stage_depth      <= depth;
            stage_split_inc  <= split_inc;
            stage_skip_inc   <= skip_inc;
        end
    end

    // second stage: bypass bins and base rate
    function [3:0] top_bit;
        input [15:0] value;
        integer i;
        begin
            top_bit = 4'd0;
            for (i = 0; i < 16; i = i + 1)
                if (value[i])
                    top_bit = i[3:0];
        end
    endfunction

    wire [1:0] type_q  = stage_info[1:0];
    wire [2:0] merge_q = stage_info[44:42];
    wire [1:0] ref_q   = stage_info[41:40];
    wire       mvp_q   = stage_info[45];
    wire       cbf_q   = stage_info[46];
    wire       g0x     = stage_info[47];
    wire       g0y     = stage_info[48];
    wire       g1x     = stage_info[49];
    wire       g1y     = stage_info[50];
    wire       prev_q  = stage_info[51];
    wire       split_present = (stage_depth != 2'd3);

    wire [5:0] bypass_x = g0x ? {1'b0, top_bit(stage_abs_x), 1'b1} : 6'd0;
    wire [5:0] bypass_y = g0y ? {1'b0, top_bit(stage_abs_y), 1'b1} : 6'd0;
    reg  [6:0] bypass;

    always @(*) begin
        case (type_q)
            2'd0, 2'd1: bypass = (merge_q > 3'd3) ? 7'd3 : {4'd0, merge_q};
            2'd2:       bypass = {1'b0, bypass_x} + {1'b0, bypass_y} + {6'd0, ref_q[1]};
            default:    bypass = {4'd0, stage_mpm_bypass};
        endcase
    end

    assign out_base = {({10'd0, bypass} + {1'b0, stage_resid}), 5'd0};

    // second stage: context-coded bins
    wire [6:0] bin_split = {1'b1, SPLIT + {3'd0, stage_split_inc}, 1'b0};
    wire [6:0] bin_skip  = {1'b1, SKIP + {3'd0, stage_skip_inc}, (type_q == 2'd0)};
    wire [6:0] bin_merge = {1'b1, MERGE_IDX, (merge_q != 3'd0)};
    wire [6:0] bin_pred  = {1'b1, PRED_MODE, (type_q == 2'd3)};
    wire [6:0] bin_part  = {1'b1, PART_MODE, 1'b1};

    reg [6:0] optional_bin [0:3];
    reg [3:0] optional_present;
    reg [6:0] packed_bin [0:3];
    reg [2:0] packed_count;
    reg [4:0] bin_count;
    integer   i;

    always @(*) begin
        optional_bin[0]  = {1'b1, REF1, ref_q[1]};
        optional_bin[1]  = {1'b1, MVD_GR1, g1x};
        optional_bin[2]  = {1'b1, MVD_GR1, g1y};
        optional_bin[3]  = bin_split;
        optional_present = {split_present, g0y, g0x, (ref_q != 2'd0)};
        packed_count     = 3'd0;
        for (i = 0; i < 4; i = i + 1)
            packed_bin[i] = 7'd0;
        for (i = 0; i < 4; i = i + 1) begin
            if (optional_present[i]) begin
                packed_bin[packed_count[1:0]] = optional_bin[i];
                packed_count = packed_count + 3'd1;
            end
        end
    end

    always @(*) begin
        out_bins  = 112'd0;
        bin_count = 5'd0;
        case (type_q)
            2'd0: begin
                out_bins[6:0]   = bin_skip;
                out_bins[13:7]  = bin_merge;
                out_bins[20:14] = split_present ? bin_split : 7'd0;
                bin_count       = split_present ? 5'd3 : 5'd2;
            end
            2'd1: begin
                out_bins[6:0]   = bin_skip;
                out_bins[13:7]  = bin_pred;
                out_bins[20:14] = bin_part;
                out_bins[27:21] = {1'b1, MERGE_FLAG, 1'b1};
                out_bins[34:28] = bin_merge;
                out_bins[41:35] = split_present ? bin_split : 7'd0;
                bin_count       = split_present ? 5'd6 : 5'd5;
            end
            2'd2: begin
                out_bins[6:0]   = bin_skip;
                out_bins[13:7]  = bin_pred;
                out_bins[20:14] = bin_part;
                out_bins[27:21] = {1'b1, MERGE_FLAG, 1'b0};
                out_bins[34:28] = {1'b1, REF0, (ref_q != 2'd0)};
                out_bins[41:35] = {1'b1, MVD_GR0, g0x};
                out_bins[48:42] = {1'b1, MVD_GR0, g0y};
                out_bins[55:49] = {1'b1, MVP, mvp_q};
                out_bins[62:56] = {1'b1, ROOT_CBF, cbf_q};
                out_bins[69:63] = packed_bin[0];
                out_bins[76:70] = packed_bin[1];
                out_bins[83:77] = packed_bin[2];
                out_bins[90:84] = packed_bin[3];
                bin_count       = 5'd9 + {2'd0, packed_count};
            end
            default: begin
                out_bins[6:0]   = bin_skip;
                out_bins[13:7]  = bin_pred;
                out_bins[20:14] = {1'b1, PREV_INTRA, prev_q};
                out_bins[27:21] = {1'b1, CHROMA, 1'b0};
                out_bins[34:28] = split_present ? bin_split : bin_part;
                bin_count       = 5'd5;
            end
        endcase
    end

    // lane cycles, at least one
    integer g;

    always @(*) begin
        out_groups = 4'd1;
        for (g = 1; g < GROUPS_MAX; g = g + 1)
            if ({27'd0, bin_count} > g * LANES)
                out_groups = out_groups + 4'd1;
    end

    assign out_valid = stage_valid;
    assign out_info  = stage_info;
    assign out_first = stage_first;
    assign out_last  = stage_last;

endmodule
