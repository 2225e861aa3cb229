// Cost J = dist + ((lambda * R) >> 9), multiplied in two halves of R
module md_cost (
    input             clk,
    input             clear,
    input      [15:0] lambda,

    input             in_valid,
    input      [21:0] in_rate,
    input      [79:0] in_info,
    input             in_first,
    input             in_last,

    output reg        out_valid,
    output reg [29:0] out_cost,
    output reg [21:0] out_rate,
    output reg [51:0] out_info,
    output reg        out_first,
    output reg        out_last
);

    // partial products
    reg        product_valid;
    reg [26:0] product_low;
    reg [26:0] product_high;
    reg [21:0] product_rate;
    reg [79:0] product_info;
    reg        product_first;
    reg        product_last;

    always @(posedge clk) begin
        if (clear)
            product_valid <= 1'b0;
        else
            product_valid <= in_valid;
    end

    always @(posedge clk) begin
        if (in_valid) begin
            product_low   <= lambda * in_rate[10:0];
            product_high  <= lambda * in_rate[21:11];
            product_rate  <= in_rate;
            product_info  <= in_info;
            product_first <= in_first;
            product_last  <= in_last;
        end
    end

    // sum and distortion
    wire [37:0] product = {11'd0, product_low} + {product_high, 11'd0};

    always @(posedge clk) begin
        if (clear)
            out_valid <= 1'b0;
        else
            out_valid <= product_valid;
    end

    always @(posedge clk) begin
        if (product_valid) begin
            out_cost  <= {2'd0, product_info[79:52]} + product[37:9];
            out_rate  <= product_rate;
            out_info  <= product_info[51:0];
            out_first <= product_first;
            out_last  <= product_last;
        end
    end

endmodule
