// Candidate receive path on clk_half: port registers, the head register that
// clk_core reads, and a two-beat skid buffer behind the registered cand_ready.
// The core pops the head at most once per clk_half edge, and only learns of a
// beat one core edge after the head is loaded, so cand_ready must leave room
// for the beat taken at the next edge as well as the one in the port register.
// Each slot's range check is done here, where there is time, and travels with it.
module cm_cand_rx (
    input              clk,
    input              rst_n,
    input              core_in_reset,

    input              cand_valid,
    input      [255:0] cand_data,
    output reg         cand_ready,

    input              head_pop,
    output reg         head_valid,
    output reg [255:0] head_data,
    output reg [1:0]   head_good,
    output reg [1:0]   head_bad
);

    reg         in_valid;
    reg         in_ready;
    reg [255:0] in_data;

    reg         skid0_valid;
    reg         skid1_valid;
    reg [255:0] skid0_data;
    reg [255:0] skid1_data;
    reg [1:0]   skid0_good;
    reg [1:0]   skid1_good;
    reg [1:0]   skid0_bad;
    reg [1:0]   skid1_bad;

    wire clear = !rst_n || core_in_reset;

    // Port registers
    always @(posedge clk) begin
        in_valid <= cand_valid;
        in_data  <= cand_data;
        in_ready <= cand_ready;
    end

    wire in_beat = in_valid && in_ready;

    // Slot checks
    wire [1:0] in_present;
    wire [1:0] in_malformed;

    genvar slot;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : g_check
            wire         present   = in_data[128 * slot];
            wire [6:0]   cu        = in_data[128 * slot + 3 +: 7];
            wire [1:0]   kind      = in_data[128 * slot + 11 +: 2];
            wire [2:0]   merge_idx = in_data[128 * slot + 13 +: 3];
            wire [5:0]   intra_dir = in_data[128 * slot + 16 +: 6];
            wire [26:0]  reserved  = in_data[128 * slot + 101 +: 27];

            assign in_present[slot]   = present;
            assign in_malformed[slot] = (cu > 7'd84)
                                     || (|reserved)
                                     || (!kind[1] && merge_idx > 3'd4)
                                     || (kind == 2'd3 && intra_dir > 6'd34);
        end
    endgenerate

    wire [1:0] in_good = in_present & ~in_malformed;
    wire [1:0] in_bad  = in_present & in_malformed;

    // Queue: head, skid0, skid1 in arrival order
    wire       do_pop = head_pop && head_valid;
    wire [1:0] count  = {1'b0, head_valid} + {1'b0, skid0_valid} + {1'b0, skid1_valid};
    wire [1:0] kept   = count - {1'b0, do_pop};

    wire head_next_valid  = (kept != 2'd0) || in_beat;
    wire skid0_next_valid = (kept >= 2'd2) || (kept == 2'd1 && in_beat);
    wire skid1_next_valid = (kept == 2'd3) || (kept == 2'd2 && in_beat);

    always @(posedge clk) begin
        if (clear) begin
            head_valid  <= 1'b0;
            skid0_valid <= 1'b0;
            skid1_valid <= 1'b0;
        end else begin
            head_valid  <= head_next_valid;
            skid0_valid <= skid0_next_valid;
            skid1_valid <= skid1_next_valid;
        end
    end

    always @(posedge clk) begin
        if (kept == 2'd0) begin
            head_data <= in_data;
            head_good <= in_good;
            head_bad  <= in_bad;
        end else if (do_pop) begin
            head_data <= skid0_data;
            head_good <= skid0_good;
            head_bad  <= skid0_bad;
        end
    end

    always @(posedge clk) begin
        if (kept == 2'd1) begin
            skid0_data <= in_data;
            skid0_good <= in_good;
            skid0_bad  <= in_bad;
        end else if (do_pop) begin
            skid0_data <= skid1_data;
            skid0_good <= skid1_good;
            skid0_bad  <= skid1_bad;
        end
    end

    always @(posedge clk) begin
        if (kept == 2'd2) begin
            skid1_data <= in_data;
            skid1_good <= in_good;
            skid1_bad  <= in_bad;
        end
    end

    // Ready: room for the port register's beat and one more
    wire [1:0] next_count = {1'b0, head_next_valid} + {1'b0, skid0_next_valid} + {1'b0, skid1_next_valid};

    always @(posedge clk) begin
        if (clear)
            cand_ready <= 1'b0;
        else
            cand_ready <= ({1'b0, next_count} + {2'b0, cand_ready}) <= 3'd2;
    end

endmodule
