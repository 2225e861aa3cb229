// Decision output register on clk_qtr; dec_ready is its load enable
module cm_dec_out (
    input              clk,
    input              rst_n,

    input              hand_valid,
    input      [127:0] hand_data,

    output reg         dec_valid,
    output reg [127:0] dec_data,
    input              dec_ready,

    output reg         out_loaded,
    output reg         out_left
);

    wire load = !dec_valid || dec_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            dec_valid  <= 1'b0;
            out_loaded <= 1'b0;
        end else begin
            out_loaded <= load;
            if (load)
                dec_valid <= hand_valid;
        end
    end

    // A record taken at the edge where the reset clears the register has left
    // all the same.
    always @(posedge clk) begin
        out_left <= dec_valid && dec_ready;
    end

    always @(posedge clk) begin
        if (load)
            dec_data <= hand_data;
    end

endmodule
