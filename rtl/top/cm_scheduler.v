// Wavefront scheduler on clk_core. Engine status is registered once, and go,
// snap_avail and clk_en are registered from that, so they answer the status of
// two cycles before. Row r is on engine r mod 4, so the row above is always on
// the previous engine: CTU c of row r may start once that engine has finished
// CTU c + 1 of row r - 1 (or the whole row), or has moved past the row.
module cm_scheduler (
    input             clk,
    input             rst_n,
    input             clear,
    input             busy,
    input             settle,
    input             pic_start,
    input      [8:0]  cfg_w8,

    input      [23:0] row_idx,
    input      [3:0]  row_valid,
    input      [23:0] ctu_next,
    input      [23:0] ctu_done,
    input      [3:0]  snap_done,
    input      [3:0]  gate_ok,
    input      [3:0]  wait_go,
    input      [3:0]  fifo_empty,

    output reg [3:0]  go,
    output reg [3:0]  snap_avail,
    output reg [3:0]  clk_en,
    output            engines_idle
);

    reg [5:0] row_q       [0:3];
    reg [5:0] next_q      [0:3];
    reg [5:0] done_q      [0:3];
    reg [3:0] row_valid_q;
    reg [3:0] snap_done_q;
    reg [3:0] gate_ok_q;
    reg [3:0] wait_go_q;
    reg [3:0] snap_valid;
    reg [5:0] snap_row    [0:3];

    // CTU columns of the picture
    wire [6:0] ctu_cols = cfg_w8[8:3] + {6'd0, (cfg_w8[2:0] != 3'd0)};

    // An engine with no row left still drops what its FIFO holds, and each
    // drop must be counted while the picture is busy.
    assign engines_idle = (row_valid_q == 4'd0) && (gate_ok_q == 4'hF) && (fifo_empty == 4'hF);

    genvar engine;
    generate
        for (engine = 0; engine < 4; engine = engine + 1) begin : g_engine
            localparam integer ABOVE = (engine + 3) % 4;

            // Status registers
            always @(posedge clk) begin
                row_q[engine]  <= row_idx[6 * engine +: 6];
                next_q[engine] <= ctu_next[6 * engine +: 6];
                done_q[engine] <= ctu_done[6 * engine +: 6];
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    row_valid_q[engine] <= 1'b0;
                    snap_done_q[engine] <= 1'b0;
                    gate_ok_q[engine]   <= 1'b0;
                    wait_go_q[engine]   <= 1'b0;
                end else begin
                    row_valid_q[engine] <= row_valid[engine];
                    snap_done_q[engine] <= snap_done[engine];
                    gate_ok_q[engine]   <= gate_ok[engine];
                    wait_go_q[engine]   <= wait_go[engine];
                end
            end

            // Snapshot written by this engine, latest row
            always @(posedge clk) begin
                if (!rst_n || clear || pic_start) begin
                    snap_valid[engine] <= 1'b0;
                end else if (snap_done_q[engine]) begin
                    snap_valid[engine] <= 1'b1;
                end
            end

            always @(posedge clk) begin
                if (snap_done_q[engine])
                    snap_row[engine] <= row_q[engine];
            end

            // Dependency on the row above
            wire [5:0] row        = row_q[engine];
            wire [5:0] row_above  = row - 6'd1;
            wire [6:0] ctu_needed = {1'b0, next_q[engine]} + 7'd2;
            wire       above_done = ({1'b0, done_q[ABOVE]} >= ctu_needed)
                                 || ({1'b0, done_q[ABOVE]} >= ctu_cols);
            wire       above_clear = (row == 6'd0)
                                  || !row_valid_q[ABOVE]
                                  || (row_q[ABOVE] > row_above)
                                  || (row_q[ABOVE] == row_above && above_done);
            wire       go_next = busy && !settle && row_valid_q[engine] && above_clear;

            wire snap_next = busy && !settle && row_valid_q[engine] && (row != 6'd0)
                          && snap_valid[ABOVE] && (snap_row[ABOVE] >= row_above);

            // Clock enable
            // A gated engine is woken when its wait ends, even with its FIFO
            // empty, so that its row and CTU setup run ahead of the candidates.
            // At a row start (ctu_next 0, no go wait) it waits for the snapshot.
            wire row_wait_over = (next_q[engine] == 6'd0) && snap_avail[engine];
            wire nothing_to_do = gate_ok_q[engine]
                              && (wait_go_q[engine] ? !go[engine] : (fifo_empty[engine] && !row_wait_over));

            always @(posedge clk) begin
                if (!rst_n || clear) begin
                    go[engine]         <= 1'b0;
                    snap_avail[engine] <= 1'b0;
                    clk_en[engine]     <= 1'b1;
                end else begin
                    go[engine]         <= go_next;
                    snap_avail[engine] <= snap_next;
                    clk_en[engine]     <= !(nothing_to_do && !settle && !pic_start);
                end
            end
        end
    endgenerate

endmodule
