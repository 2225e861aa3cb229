// Rate estimate. A candidate sits in the lane register for one cycle per
// group of LANES bins, shifting down a group each cycle; every lane prices
// one bin from the pricing set, and the adder stage sums the lanes onto the
// base rate. The candidate leaves with the sum of its last group.
module md_rate #(
    parameter LANES = 4
) (
    input              clk,
    input              clear,

    input              in_valid,
    output             in_ready,
    input      [48:0]  in_bins,
    input      [2:0]   in_groups,
    input      [21:0]  in_base,
    input      [74:0]  in_info,
    input              in_first,
    input              in_last,

    input      [191:0] pricing,

    output             out_valid,
    output     [21:0]  out_rate,
    output     [74:0]  out_info,
    output             out_first,
    output             out_last
);

    // lane register
    reg         lane_valid;
    reg [48:0]  lane_bins;
    reg [2:0]   lane_groups;
    reg         lane_start;
    reg [21:0]  lane_base;
    reg [74:0]  lane_info;
    reg         lane_first;
    reg         lane_last;

    wire lane_final = (lane_groups == 3'd1);

    assign in_ready = !lane_valid || lane_final;
    wire   in_take  = in_valid && in_ready;

    always @(posedge clk) begin
        if (clear)
            lane_valid <= 1'b0;
        else if (in_take)
            lane_valid <= 1'b1;
        else if (lane_final)
            lane_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (in_take) begin
            lane_bins   <= in_bins;
            lane_groups <= in_groups;
            lane_start  <= 1'b1;
            lane_base   <= in_base;
            lane_info   <= in_info;
            lane_first  <= in_first;
            lane_last   <= in_last;
        end else begin
            lane_bins   <= lane_bins >> (7 * LANES);
            lane_groups <= lane_groups - 3'd1;
            lane_start  <= 1'b0;
        end
    end

    // lanes
    wire [8*LANES-1:0] lane_cost;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            wire [6:0] slot = lane_bins[7*l +: 7];
            wire [7:0] state = pricing[8*slot[5:1] +: 8];
            wire [7:0] cost;

            md_bin_cost u_cost (
                .state (state),
                .bin   (slot[0]),
                .cost  (cost)
            );

            assign lane_cost[8*l +: 8] = slot[6] ? cost : 8'd0;
        end
    endgenerate

    reg [8*LANES-1:0] sum_cost;
    reg               sum_valid;
    reg               sum_start;
    reg               sum_final;
    reg [21:0]        sum_base;

    always @(posedge clk) begin
        if (clear)
            sum_valid <= 1'b0;
        else
            sum_valid <= lane_valid;
    end

    always @(posedge clk) begin
        sum_cost  <= lane_cost;
        sum_start <= lane_start;
        sum_final <= lane_final;
        sum_base  <= lane_base;
    end

    // adder tree
    reg [10:0] group_sum;
    integer    k;

    always @(*) begin
        group_sum = 11'd0;
        for (k = 0; k < LANES; k = k + 1)
            group_sum = group_sum + {3'd0, sum_cost[8*k +: 8]};
    end

    reg  [21:0] partial;
    wire [21:0] total = (sum_start ? sum_base : partial) + {11'd0, group_sum};

    always @(posedge clk) begin
        if (sum_valid)
            partial <= total;
    end

    // The next candidate can reach the lane register at the edge that takes
    // this one's last group, so its fields move on with the sums.
    reg [74:0] sum_info;
    reg        sum_first;
    reg        sum_last;

    always @(posedge clk) begin
        if (lane_valid && lane_final) begin
            sum_info  <= lane_info;
            sum_first <= lane_first;
            sum_last  <= lane_last;
        end
    end

    assign out_valid = sum_valid && sum_final;
    assign out_rate  = total;
    assign out_info  = sum_info;
    assign out_first = sum_first;
    assign out_last  = sum_last;

endmodule
