// Candidate distributor on clk_core. A beat is copied from the clk_half head
// register on the core edge after a clk_half edge, and its two slots go out on
// consecutive core cycles over one bus with a valid bit per engine. Each engine
// has four credits, one per FIFO entry; a slot for an engine without credit
// holds the whole stream. The pop to clk_half changes only on the core edge
// just before a clk_half edge, so that edge sees it exactly once.
module cm_distributor (
    input              clk,
    input              rst_n,
    input              clear,
    input              pic_active,

    input              phase_half_q,
    input              half_rise_next,

    input              head_valid,
    input      [255:0] head_data,
    input      [1:0]   head_good,
    input      [1:0]   head_bad,
    output reg         head_pop,

    input      [3:0]   engine_pop,
    output reg [3:0]   bus_valid,
    output reg [127:0] bus_data,

    output     [3:0]   fifo_empty,
    output reg         sent,
    output reg         dropped
);

    reg         beat_valid;
    reg         beat_slot;
    reg [255:0] beat_data;
    reg [1:0]   beat_good;
    reg [1:0]   beat_bad;
    reg         took;
    reg [3:0]   pop_q;
    reg [2:0]   credit [0:3];

    // Current slot
    wire [127:0] candidate = beat_slot ? beat_data[255:128] : beat_data[127:0];
    wire [1:0]   target    = candidate[2:1];
    wire         good      = beat_slot ? beat_good[1] : beat_good[0];
    wire         bad       = beat_slot ? beat_bad[1] : beat_bad[0];
    wire         has_credit = (credit[target] != 3'd0);

    wire send      = beat_valid && pic_active && good && has_credit;
    wire drop      = beat_valid && pic_active && bad;
    wire slot_done = beat_valid && (!pic_active || !good || has_credit);
    wire beat_done = slot_done && beat_slot;

    wire take = phase_half_q && head_valid && !took && (!beat_valid || beat_done);

    // Beat register
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            beat_valid <= 1'b0;
            beat_slot  <= 1'b0;
        end else if (take) begin
            beat_valid <= 1'b1;
            beat_slot  <= 1'b0;
        end else if (beat_done) begin
            beat_valid <= 1'b0;
            beat_slot  <= 1'b0;
        end else if (slot_done) begin
            beat_slot  <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            beat_data <= head_data;
            beat_good <= head_good;
            beat_bad  <= head_bad;
        end
    end

    // Pop towards clk_half
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            took     <= 1'b0;
            head_pop <= 1'b0;
        end else if (half_rise_next) begin
            took     <= 1'b0;
            head_pop <= took || take;
        end else if (take) begin
            took     <= 1'b1;
        end
    end

    // Engine bus
    always @(posedge clk) begin
        if (!rst_n || clear)
            bus_valid <= 4'd0;
        else
            bus_valid <= send ? (4'd1 << target) : 4'd0;
    end

    always @(posedge clk) begin
        bus_data <= candidate;
    end

    // Credits
    always @(posedge clk) begin
        if (!rst_n || clear)
            pop_q <= 4'd0;
        else
            pop_q <= engine_pop;
    end

    genvar engine;
    generate
        for (engine = 0; engine < 4; engine = engine + 1) begin : g_credit
            wire spend = send && (target == engine);

            always @(posedge clk) begin
                if (!rst_n || clear)
                    credit[engine] <= 3'd4;
                else if (pop_q[engine] && !spend)
                    credit[engine] <= credit[engine] + 3'd1;
                else if (spend && !pop_q[engine])
                    credit[engine] <= credit[engine] - 3'd1;
            end

            assign fifo_empty[engine] = (credit[engine] == 3'd4);
        end
    endgenerate

    // Events for the counters
    always @(posedge clk) begin
        if (!rst_n) begin
            sent    <= 1'b0;
            dropped <= 1'b0;
        end else begin
            sent    <= send;
            dropped <= drop;
        end
    end

endmodule
