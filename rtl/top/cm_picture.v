// Picture control on clk_core: START, BUSY and DONE, the configuration held
// for the picture, the counters, and the export registers read by clk_half.
// The configuration is copied from the clk_half registers on every core edge
// after a clk_half edge while no picture runs, so it is already in place when
// START is seen, and it is frozen from then on. Export registers, the core
// reset included, change only on the core edge at which clk_half falls.
module cm_picture (
    input             clk,
    input             rst_n,
    input             half_in_reset,

    input             phase_half_q,
    input             half_launch,

    input             start_req,
    input             start_ok,
    input      [15:0] lambda,
    input      [5:0]  qp_used,
    input      [8:0]  width8,
    input      [9:0]  height8,

    input             sent,
    input             dist_dropped,
    input      [3:0]  engine_drop,
    input             record_left,
    input             distributor_idle,
    input             engines_idle,
    input             collector_idle,

    output reg        busy,
    output            settle,
    output reg        pic_start,
    output reg        pic_abort,
    output reg [15:0] cfg_lambda,
    output reg [5:0]  cfg_qp,
    output reg [8:0]  cfg_w8,
    output reg [9:0]  cfg_h8,

    output reg [3:0]  status_export,
    output reg [31:0] cand_count_export,
    output reg [31:0] rec_count_export,
    output reg [31:0] err_count_export,
    output reg        reset_export
);

    reg        start_seen;
    reg        start_seen_ok;
    reg        start_phase;
    reg        half_in_reset_q;
    reg        done;
    reg        err;
    reg        cfg_err;
    reg [2:0]  settle_count;
    reg        finish_pending;
    reg [3:0]  drop_q;
    reg [31:0] cand_count;
    reg [31:0] rec_count;
    reg [31:0] err_count;

    // START from clk_half
    always @(posedge clk) begin
        if (phase_half_q) begin
            start_seen    <= start_req;
            start_seen_ok <= start_ok;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            start_phase <= 1'b0;
        else
            start_phase <= phase_half_q;
    end

    wire start_event = start_seen && start_phase && !half_in_reset;
    wire start_accept = start_event && !busy && start_seen_ok;

    // Configuration
    always @(posedge clk) begin
        if (phase_half_q && !busy) begin
            cfg_lambda <= lambda;
            cfg_qp     <= qp_used;
            cfg_w8     <= width8;
            cfg_h8     <= height8;
        end
    end

    // Abort on a clk_half reset
    always @(posedge clk) begin
        if (!rst_n) begin
            half_in_reset_q <= 1'b0;
            pic_abort       <= 1'b0;
        end else begin
            half_in_reset_q <= half_in_reset;
            pic_abort       <= half_in_reset && !half_in_reset_q;
        end
    end

    // Picture state
    assign settle = (settle_count != 3'd0);

    wire finish_ready = busy && !settle && distributor_idle && engines_idle && collector_idle;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy           <= 1'b0;
            done           <= 1'b0;
            err            <= 1'b0;
            cfg_err        <= 1'b0;
            pic_start      <= 1'b0;
            settle_count   <= 3'd0;
            finish_pending <= 1'b0;
        end else begin
            pic_start      <= start_accept;
            finish_pending <= finish_ready;
            if (half_in_reset) begin
                busy         <= 1'b0;
                settle_count <= 3'd0;
            end else if (start_event && !busy) begin
                busy    <= start_seen_ok;
                done    <= 1'b0;
                err     <= 1'b0;
                cfg_err <= !start_seen_ok;
                if (start_seen_ok)
                    settle_count <= 3'd7;
            end else begin
                if (settle)
                    settle_count <= settle_count - 3'd1;
                if (finish_ready && finish_pending) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
                if (busy && (dist_dropped || (|drop_q)))
                    err <= 1'b1;
            end
        end
    end

    // Counters
    always @(posedge clk) begin
        if (!rst_n)
            drop_q <= 4'd0;
        else
            drop_q <= engine_drop;
    end

    wire [2:0] drop_total = {2'd0, dist_dropped} + {2'd0, drop_q[0]} + {2'd0, drop_q[1]}
                          + {2'd0, drop_q[2]} + {2'd0, drop_q[3]};

    wire [32:0] cand_sum = {1'b0, cand_count} + {32'd0, sent};
    wire [32:0] rec_sum  = {1'b0, rec_count} + {32'd0, record_left};
    wire [32:0] err_sum  = {1'b0, err_count} + {30'd0, drop_total};

    always @(posedge clk) begin
        if (!rst_n || start_accept) begin
            cand_count <= 32'd0;
            rec_count  <= 32'd0;
            err_count  <= 32'd0;
        end else begin
            cand_count <= cand_sum[32] ? 32'hFFFFFFFF : cand_sum[31:0];
            rec_count  <= rec_sum[32] ? 32'hFFFFFFFF : rec_sum[31:0];
            if (busy)
                err_count <= err_sum[32] ? 32'hFFFFFFFF : err_sum[31:0];
        end
    end

    // Export towards clk_half
    always @(posedge clk) begin
        if (half_launch) begin
            reset_export <= !rst_n;
            if (!rst_n) begin
                status_export     <= 4'd0;
                cand_count_export <= 32'd0;
                rec_count_export  <= 32'd0;
                err_count_export  <= 32'd0;
            end else begin
                status_export     <= {cfg_err, err, done, busy};
                cand_count_export <= cand_count;
                rec_count_export  <= rec_count;
                err_count_export  <= err_count;
            end
        end
    end

endmodule
