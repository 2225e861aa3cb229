// Best-candidate keep and quad-tree settle. Each CU keeps its cheapest
// candidate; at its last candidate it settles against the sum of its
// children's costs plus the split penalty and the record is built in the same
// cycle. The child sums are kept per depth and updated a cycle later. The
// settling CU's depth and index come from the engine control's closing CU, a
// crossing CU's from its current CU.
module md_settle (
    input              clk,
    input              clear,

    input              in_valid,
    input      [29:0]  in_cost,
    input      [21:0]  in_rate,
    input      [51:0]  in_info,
    input              in_first,
    input              in_last,

    input      [1:0]   depth,
    input      [1:0]   skip_inc,
    input      [6:0]   cu,
    input      [1:0]   rule_depth,
    input      [6:0]   rule_cu,
    input      [1:0]   engine,
    input      [5:0]   ctu_x,
    input      [6:0]   ctu_y,
    input      [14:0]  penalty,
    input              rule_settle,

    output reg         settled,
    output reg         settled_write,
    output     [63:0]  unit,

    output reg         rec_valid,
    output reg [127:0] rec_data,
    input              rec_ready
);

    function [31:0] add_saturated;
        input [31:0] a;
        input [31:0] b;
        reg   [32:0] sum;
        begin
            sum = {1'b0, a} + {1'b0, b};
            add_saturated = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
        end
    endfunction

    // child sums per depth
    reg [31:0] child_sum [0:2];
    reg [31:0] split_cost;
    wire [31:0] child_current = (depth == 2'd3) ? 32'd0 : child_sum[depth];
    wire [31:0] rule_current  = (rule_depth == 2'd3) ? 32'd0 : child_sum[rule_depth];

    always @(posedge clk) begin
        split_cost <= add_saturated(child_current, {17'd0, penalty});
    end

    // best candidate
    reg [29:0] best_cost;
    reg [21:0] best_rate;
    reg [51:0] best_info;

    wire new_best = in_first || (in_cost < best_cost);

    always @(posedge clk) begin
        if (in_valid && new_best) begin
            best_cost <= in_cost;
            best_rate <= in_rate;
            best_info <= in_info;
        end
    end

    assign unit = {8'd0, best_info[51:42], skip_inc, best_info[41:8], best_info[7:2], depth, best_info[1:0]};

    // settle
    wire        settle       = in_valid && in_last;
    wire [29:0] chosen_cost  = new_best ? in_cost : best_cost;
    wire [21:0] chosen_rate  = new_best ? in_rate : best_rate;
    wire [51:0] chosen_info  = new_best ? in_info : best_info;
    wire        split_new    = (split_cost < {2'd0, in_cost});
    wire        split_old    = (split_cost < {2'd0, best_cost});
    wire        split        = (depth != 2'd3) && (new_best ? split_new : split_old);
    wire [31:0] settle_cost  = split ? split_cost : {2'd0, chosen_cost};

    reg         done_valid;
    reg [31:0]  done_cost;
    reg [1:0]   done_depth;

    always @(posedge clk) begin
        if (clear)
            done_valid <= 1'b0;
        else
            done_valid <= settle || rule_settle;
    end

    always @(posedge clk) begin
        done_cost  <= rule_settle ? rule_current : settle_cost;
        done_depth <= rule_settle ? rule_depth : depth;
    end

    always @(posedge clk) begin
        if (clear)
            settled <= 1'b0;
        else
            settled <= settle;
    end

    always @(posedge clk) begin
        settled_write <= !split;
    end

    always @(posedge clk) begin
        if (clear) begin
            child_sum[0] <= 32'd0;
            child_sum[1] <= 32'd0;
            child_sum[2] <= 32'd0;
        end else if (done_valid) begin
            if (done_depth != 2'd0)
                child_sum[done_depth - 2'd1] <= add_saturated(child_sum[done_depth - 2'd1], done_cost);
            if (done_depth != 2'd3)
                child_sum[done_depth] <= 32'd0;
        end
    end

    // record
    always @(posedge clk) begin
        if (clear)
            rec_valid <= 1'b0;
        else if (settle || rule_settle)
            rec_valid <= 1'b1;
        else if (rec_ready)
            rec_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (settle) begin
            rec_data <= {4'd0, chosen_rate, settle_cost, chosen_info[39:24], chosen_info[23:8],
                         chosen_info[45], chosen_info[41:40], chosen_info[7:2], chosen_info[44:42],
                         chosen_info[1:0], 1'b0, split, ctu_y, ctu_x, engine, cu};
        end else if (rule_settle) begin
            rec_data <= {4'd0, 22'd0, rule_current, 32'd0, 1'b0, 2'd0, 6'd0, 3'd0,
                         2'd0, 1'b1, 1'b1, ctu_y, ctu_x, engine, rule_cu};
        end
    end

endmodule
