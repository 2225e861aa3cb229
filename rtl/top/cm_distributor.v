// Candidate distributor on clk_core. Every beat accepted at the candidate port
// is copied from the clk_half port registers into a three-beat queue on the
// core edge after that clk_half edge, and the two slots of the head beat go out
// on consecutive core cycles over one bus with a valid bit per engine. A beat
// belongs to the picture that is active when it is copied, and a beat copied
// while none is active is discarded whole. Each engine has four credits, one
// per FIFO entry; a slot for an engine without credit holds the whole stream.
// The range checks are made here on the slot being sent, so that nothing but
// the queue's load enable sits between the port registers and the queue.
module cm_distributor (
    input              clk,
    input              rst_n,
    input              clear,
    input              pic_active,

    input              phase_half_q,
    input              half_launch,

    input              in_valid,
    input              in_ready,
    input      [255:0] in_data,
    output reg         room,

    input      [3:0]   engine_pop,
    output reg [3:0]   bus_valid,
    output reg [127:0] bus_data,

    output     [3:0]   fifo_empty,
    output             idle,
    output reg         sent,
    output reg         dropped
);

    reg [255:0] queue_data [0:2];
    reg [2:0]   queue_live;
    reg [1:0]   queue_count;
    reg [1:0]   write_index;
    reg [1:0]   read_index;
    reg         beat_slot;
    reg [3:0]   pop_q;
    reg [2:0]   credit [0:3];

    // Current slot
    wire         beat_valid = (queue_count != 2'd0);
    wire         beat_live  = queue_live[read_index];
    wire [255:0] beat_data  = queue_data[read_index];
    wire [127:0] candidate  = beat_slot ? beat_data[255:128] : beat_data[127:0];
    wire [1:0]   target     = candidate[2:1];
    wire         has_credit = (credit[target] != 3'd0);

    // Range checks
    wire [6:0]  cu        = candidate[9:3];
    wire [1:0]  kind      = candidate[12:11];
    wire [2:0]  merge_idx = candidate[15:13];
    wire [5:0]  intra_dir = candidate[21:16];
    wire [26:0] reserved  = candidate[127:101];

    wire malformed = (cu > 7'd84)
                  || (|reserved)
                  || (!kind[1] && merge_idx > 3'd4)
                  || (kind == 2'd3 && intra_dir > 6'd34);
    wire good = candidate[0] && !malformed;
    wire bad  = candidate[0] && malformed;

    wire send      = beat_valid && beat_live && good && has_credit;
    wire drop      = beat_valid && beat_live && bad;
    wire slot_done = beat_valid && (!beat_live || !good || has_credit);
    wire beat_done = slot_done && beat_slot;

    // Queue
    wire       write      = phase_half_q && in_valid && in_ready;
    wire       write_live = write && pic_active;
    wire [1:0] count_next = queue_count + {1'b0, write} - {1'b0, beat_done};

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            queue_count <= 2'd0;
            write_index <= 2'd0;
            read_index  <= 2'd0;
            beat_slot   <= 1'b0;
        end else begin
            queue_count <= count_next;
            if (write)
                write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
            if (beat_done)
                read_index <= (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
            if (beat_done)
                beat_slot <= 1'b0;
            else if (slot_done)
                beat_slot <= 1'b1;
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < 3; entry = entry + 1) begin : g_queue
            always @(posedge clk) begin
                if (write && write_index == entry)
                    queue_data[entry] <= in_data;
            end

            // Picture state, judged once for the whole beat
            always @(posedge clk) begin
                if (!rst_n || clear)
                    queue_live[entry] <= 1'b0;
                else if (write && write_index == entry)
                    queue_live[entry] <= pic_active;
                else if (beat_done && read_index == entry)
                    queue_live[entry] <= 1'b0;
            end
        end
    endgenerate

    // The picture may end only when no beat of it is left here, including one
    // being copied at this edge.
    assign idle = (queue_live == 3'd0) && !write_live;

    // Room towards clk_half
    // Room is set only while the queue has an entry free for one more beat
    // beyond the one that the current room value can still bring. Reset and
    // clear also wait for half_launch, so clk_half never sees room change at
    // its own edge.
    always @(posedge clk) begin
        if (half_launch)
            room <= rst_n && !clear && (({1'b0, count_next} + {2'b0, room}) <= 3'd2);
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
