// Neighbour divider for the benches, written from the Divider rule of the CARPO-MD specification
module divider_model #(
    parameter [1:0] START_COUNT = 2'd0
) (
    input        clk,
    input        sync_pulse,
    input        all_in_reset,
    input        slip,

    output reg [1:0] count,
    output reg       clk_half,
    output reg       clk_qtr,
    output           half_edge_next,
    output           qtr_edge_next
);

    // A realignment counts the edges left until the wrap that is due 4 edges
    // after the expected one, and advances only when the wrap would otherwise
    // come early. This is deliberately not the hold counter of the RTL.
    reg       sync_q;
    reg [2:0] edges_left;
    reg [1:0] count_next;
    reg [2:0] edges_left_next;

    initial begin
        count = START_COUNT;
        edges_left = 3'd0;
        sync_q = 1'b0;
        clk_half = ~START_COUNT[0];
        clk_qtr = ~START_COUNT[1];
    end

    always @(*) begin
        count_next = count + 2'd1;
        edges_left_next = 3'd0;
        if (sync_q && all_in_reset) begin
            count_next = 2'd0;
        end else if (sync_q && count != 2'd3) begin
            count_next = count;
            edges_left_next = 3'd4;
        end else if (edges_left != 3'd0) begin
            edges_left_next = edges_left - 3'd1;
            if ({1'b0, edges_left} > 4'd4 - {2'd0, count})
                count_next = count;
        end else if (slip) begin
            count_next = count;
        end
    end

    always @(posedge clk) begin
        sync_q     <= sync_pulse;
        count      <= count_next;
        edges_left <= edges_left_next;
        clk_half   <= ~count_next[0];
        clk_qtr    <= ~count_next[1];
    end

    assign half_edge_next = ~clk_half & ~count_next[0];
    assign qtr_edge_next  = ~clk_qtr & ~count_next[1];

endmodule
