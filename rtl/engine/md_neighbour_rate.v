// Neighbour-dependent part of a candidate's rate. Candidates leave the rate
// lanes with the rate of their own bins into a short queue, and a CU's
// candidates are taken from it once the engine control has loaded that CU's
// neighbour values. The first stage resolves the merge and AMVP predictors,
// the motion difference and the MPM match and prices the split and skip
// flags; the second prices the motion-difference flags and the MPM flag and
// adds their bypass bins. So only these two stages lie between one CU's
// settle and the next CU's cost, while the lanes work ahead on the next CU.
module md_neighbour_rate #(
    parameter DEPTH = 3
) (
    input              clk,
    input              clear,

    input              in_valid,
    input      [21:0]  in_rate,
    input      [74:0]  in_fields,
    input              in_first,
    input              in_last,

    input              set_valid,
    input      [1:0]   depth,
    input      [1:0]   split_inc,
    input      [1:0]   skip_inc,
    input      [101:0] motion_list,
    input      [1:0]   motion_count,
    input      [17:0]  mpm_list,
    input              hold_last,
    input      [191:0] pricing,

    output             take,
    output             take_last,
    output             busy,

    output reg         out_valid,
    output reg [21:0]  out_rate,
    output reg [79:0]  out_info,
    output reg         out_first,
    output reg         out_last
);

    localparam SPLIT      = 5'd0;
    localparam SKIP       = 5'd3;
    localparam PREV_INTRA = 5'd10;
    localparam MVD_GR0    = 5'd16;
    localparam MVD_GR1    = 5'd17;

    // queue behind the lanes
    reg [21:0]      queue_rate   [0:DEPTH-1];
    reg [74:0]      queue_fields [0:DEPTH-1];
    reg [DEPTH-1:0] queue_first;
    reg [DEPTH-1:0] queue_last;
    reg [1:0]       write_slot;
    reg [1:0]       read_slot;
    reg [2:0]       count;

    wire        head_last = queue_last[read_slot];
    wire [74:0] head      = queue_fields[read_slot];

    assign take      = (count != 3'd0) && set_valid && !(head_last && hold_last);
    assign take_last = take && head_last;

    always @(posedge clk) begin
        if (in_valid) begin
            queue_rate[write_slot]   <= in_rate;
            queue_fields[write_slot] <= in_fields;
            queue_first[write_slot]  <= in_first;
            queue_last[write_slot]   <= in_last;
        end
    end

    always @(posedge clk) begin
        if (clear) begin
            write_slot <= 2'd0;
            read_slot  <= 2'd0;
            count      <= 3'd0;
        end else begin
            if (in_valid)
                write_slot <= (write_slot == DEPTH - 1) ? 2'd0 : write_slot + 2'd1;
            if (take)
                read_slot <= (read_slot == DEPTH - 1) ? 2'd0 : read_slot + 2'd1;
            count <= count + {2'd0, in_valid} - {2'd0, take};
        end
    end

    // candidate fields
    wire [1:0]  cand_type  = head[1:0];
    wire [2:0]  cand_merge = head[4:2];
    wire [5:0]  cand_intra = head[10:5];
    wire [1:0]  cand_ref   = head[12:11];
    wire        cand_mvp   = head[13];
    wire [15:0] cand_mv_x  = head[29:14];
    wire [15:0] cand_mv_y  = head[45:30];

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

    // unit and record fields of the candidate
    wire [33:0] motion = is_amvp ? {cand_ref, cand_mv_y, cand_mv_x} :
                         (is_intra ? 34'd0 : merge_entry);
    wire [79:0] info;

    assign info[1:0]   = cand_type;
    assign info[7:2]   = is_intra ? cand_intra : 6'd0;
    assign info[41:8]  = motion;
    assign info[44:42] = (is_skip | is_merge) ? cand_merge : 3'd0;
    assign info[45]    = is_amvp & cand_mvp;
    assign info[46]    = head[46];
    assign info[50:47] = is_amvp ? {gr1_y, gr1_x, gr0_y, gr0_x} : 4'd0;
    assign info[51]    = is_intra & in_mpm;
    assign info[79:52] = head[74:47];

    // split and skip flags of the CU
    wire [7:0] skip_cost;
    wire [7:0] split_cost;

    md_bin_cost u_skip (
        .state (pricing[8 * (SKIP + {3'd0, skip_inc}) +: 8]),
        .bin   (is_skip),
        .cost  (skip_cost)
    );

    md_bin_cost u_split (
        .state (pricing[8 * (SPLIT + {3'd0, split_inc}) +: 8]),
        .bin   (1'b0),
        .cost  (split_cost)
    );

    // The flags below have one context each, so their costs stay the same
    // through a CTU and are held in registers for the second stage.
    wire [7:0] gr0_cost [0:1];
    wire [7:0] gr1_cost [0:1];
    wire [7:0] prev_cost [0:1];
    reg  [7:0] gr0_cost_q [0:1];
    reg  [7:0] gr1_cost_q [0:1];
    reg  [7:0] prev_cost_q [0:1];

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_flag
            md_bin_cost u_gr0 (
                .state (pricing[8 * MVD_GR0 +: 8]),
                .bin   (b[0]),
                .cost  (gr0_cost[b])
            );

            md_bin_cost u_gr1 (
                .state (pricing[8 * MVD_GR1 +: 8]),
                .bin   (b[0]),
                .cost  (gr1_cost[b])
            );

            md_bin_cost u_prev (
                .state (pricing[8 * PREV_INTRA +: 8]),
                .bin   (b[0]),
                .cost  (prev_cost[b])
            );

            always @(posedge clk) begin
                gr0_cost_q[b]  <= gr0_cost[b];
                gr1_cost_q[b]  <= gr1_cost[b];
                prev_cost_q[b] <= prev_cost[b];
            end
        end
    endgenerate

    // first stage
    reg        stage_valid;
    reg [79:0] stage_info;
    reg [21:0] stage_rate;
    reg [15:0] stage_abs_x;
    reg [15:0] stage_abs_y;
    reg [2:0]  stage_mpm_bypass;
    reg        stage_first;
    reg        stage_last;
    reg [8:0]  stage_flags_cost;

    always @(posedge clk) begin
        if (clear)
            stage_valid <= 1'b0;
        else
            stage_valid <= take;
    end

    assign busy = stage_valid;

    always @(posedge clk) begin
        if (take) begin
            stage_info       <= info;
            stage_rate       <= queue_rate[read_slot];
            stage_abs_x      <= abs_x;
            stage_abs_y      <= abs_y;
            stage_mpm_bypass <= mpm_bypass;
            stage_first      <= queue_first[read_slot];
            stage_last       <= head_last;
            stage_flags_cost <= {1'b0, skip_cost} + ((depth != 2'd3) ? {1'b0, split_cost} : 9'd0);
        end
    end

    // second stage: bypass bins of the motion difference or MPM index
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

    wire [1:0] type_q = stage_info[1:0];
    wire       g0x    = stage_info[47];
    wire       g0y    = stage_info[48];
    wire       g1x    = stage_info[49];
    wire       g1y    = stage_info[50];
    wire       prev_q = stage_info[51];
    wire       amvp_q = (type_q == 2'd2);
    wire       intra_q = (type_q == 2'd3);

    wire [5:0] bypass_x = g0x ? {1'b0, top_bit(stage_abs_x), 1'b1} : 6'd0;
    wire [5:0] bypass_y = g0y ? {1'b0, top_bit(stage_abs_y), 1'b1} : 6'd0;
    reg  [6:0] bypass;

    always @(*) begin
        case (type_q)
            2'd2:    bypass = {1'b0, bypass_x} + {1'b0, bypass_y};
            2'd3:    bypass = {4'd0, stage_mpm_bypass};
            default: bypass = 7'd0;
        endcase
    end

    // second stage: context-coded bins
    wire [7:0] flag_cost  = amvp_q ? gr0_cost_q[g0x] : prev_cost_q[prev_q];
    wire [7:0] gr0_y_cost = gr0_cost_q[g0y];
    wire [7:0] gr1_x_cost = gr1_cost_q[g1x];
    wire [7:0] gr1_y_cost = gr1_cost_q[g1y];

    wire [10:0] bins_cost = {2'd0, stage_flags_cost} +
                            ((amvp_q | intra_q) ? {3'd0, flag_cost} : 11'd0) +
                            (amvp_q ? {3'd0, gr0_y_cost} : 11'd0) +
                            ((amvp_q & g0x) ? {3'd0, gr1_x_cost} : 11'd0) +
                            ((amvp_q & g0y) ? {3'd0, gr1_y_cost} : 11'd0);

    always @(posedge clk) begin
        if (clear)
            out_valid <= 1'b0;
        else
            out_valid <= stage_valid;
    end

    always @(posedge clk) begin
        if (stage_valid) begin
            out_rate  <= stage_rate + {11'd0, bins_cost} + {10'd0, bypass, 5'd0};
            out_info  <= stage_info;
            out_first <= stage_first;
            out_last  <= stage_last;
        end
    end

endmodule
