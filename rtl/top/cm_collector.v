// Decision collector on clk_core. One engine at a time has rec_ready, chosen
// round robin among those with a record and left in place when no other engine
// waits, so a lone engine's record is taken on the cycle it appears. Records go
// through a two-entry FIFO into the hand-off register that the clk_qtr output
// register reads; an empty FIFO is bypassed. The hand-off changes only on the
// core edge just before a clk_qtr edge (qtr_launch), and is freed when the
// output register reports that it loaded. While clk_qtr is in reset the
// hand-off takes no new record, and the output register reports no load.
module cm_collector (
    input              clk,
    input              rst_n,
    input              clear,
    input              qtr_in_reset,

    input              phase_qtr_q,
    input              qtr_launch,

    input      [3:0]   rec_valid,
    input      [511:0] rec_data,
    output reg [3:0]   rec_ready,

    output reg         hand_valid,
    output reg [127:0] hand_data,

    input              out_loaded,
    input              out_left,
    input              out_valid,

    output             record_left,
    output             collector_idle
);

    reg         fifo0_valid;
    reg         fifo1_valid;
    reg [127:0] fifo0_data;
    reg [127:0] fifo1_data;
    reg [1:0]   selected;
    reg         qtr_phase_late;
    reg         loaded_seen;
    reg         left_seen;
    reg         out_valid_seen;
    reg         flush_pending;
    reg [3:0]   rec_valid_q;

    // Take from the engine holding rec_ready
    wire         take        = |(rec_ready & rec_valid);
    wire [127:0] take_data   = rec_data[128 * selected +: 128];

    // Output side
    always @(posedge clk) begin
        if (phase_qtr_q) begin
            loaded_seen    <= out_loaded;
            left_seen      <= out_left;
            out_valid_seen <= out_valid;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            qtr_phase_late <= 1'b0;
        else
            qtr_phase_late <= phase_qtr_q;
    end

    assign record_left = left_seen && qtr_phase_late;

    // Hand-off flush
    // Reset and clear empty the hand-off only at qtr_launch, so the output
    // register never sees hand_valid change at its own edge. A reset or clear
    // that ends before the next qtr_launch is remembered until then.
    always @(posedge clk) begin
        if (!rst_n || clear)
            flush_pending <= 1'b1;
        else if (qtr_launch)
            flush_pending <= 1'b0;
    end

    wire flush     = flush_pending || !rst_n || clear;
    wire hand_free = !hand_valid || loaded_seen;
    wire hand_hold = flush || qtr_in_reset;
    wire hand_load = qtr_launch && hand_free && !hand_hold;
    wire from_fifo = hand_load && fifo0_valid;
    wire bypass    = hand_load && !fifo0_valid && take;
    wire enqueue   = take && !bypass;

    // A record that the output register loaded just before its reset is
    // still freed, or it would be delivered again after the reset.
    always @(posedge clk) begin
        if (qtr_launch && (flush || (hand_free && qtr_in_reset)))
            hand_valid <= 1'b0;
        else if (hand_load)
            hand_valid <= fifo0_valid || take;
    end

    always @(posedge clk) begin
        if (from_fifo)
            hand_data <= fifo0_data;
        else if (bypass)
            hand_data <= take_data;
    end

    // FIFO, entry 0 is the head
    wire fifo0_next_valid = (fifo0_valid && !from_fifo) || fifo1_valid || enqueue;
    wire fifo1_next_valid = (fifo1_valid && !from_fifo) || (enqueue && fifo0_valid && !(from_fifo && !fifo1_valid));

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            fifo0_valid <= 1'b0;
            fifo1_valid <= 1'b0;
        end else begin
            fifo0_valid <= fifo0_next_valid;
            fifo1_valid <= fifo1_next_valid;
        end
    end

    always @(posedge clk) begin
        if (from_fifo) begin
            fifo0_data <= fifo1_valid ? fifo1_data : take_data;
        end else if (enqueue && !fifo0_valid) begin
            fifo0_data <= take_data;
        end
    end

    always @(posedge clk) begin
        if (enqueue && fifo0_valid && (fifo1_valid ? from_fifo : !from_fifo))
            fifo1_data <= take_data;
    end

    // Engine selection and rec_ready
    wire [1:0] first = selected + 2'd1;
    wire [3:0] rotated = (rec_valid >> first) | (rec_valid << (3'd4 - {1'b0, first}));

    reg [1:0] next_selected;

    always @(*) begin
        if (rotated[0])
            next_selected = selected + 2'd1;
        else if (rotated[1])
            next_selected = selected + 2'd2;
        else if (rotated[2])
            next_selected = selected + 2'd3;
        else if (rotated[3])
            next_selected = selected;
        else
            next_selected = selected;
    end

    wire stay = rec_valid[selected] && !take;
    wire room = !fifo1_next_valid;

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            selected  <= 2'd0;
            rec_ready <= 4'd0;
        end else begin
            selected  <= stay ? selected : next_selected;
            rec_ready <= room ? (4'd1 << (stay ? selected : next_selected)) : 4'd0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            rec_valid_q <= 4'd0;
        else
            rec_valid_q <= rec_valid;
    end

    assign collector_idle = !hand_valid && !fifo0_valid && !out_valid_seen && (rec_valid_q == 4'd0);

endmodule
