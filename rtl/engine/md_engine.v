// CTU engine, hardened once and placed four times. CARPO_LANES4 names the speed grade's.
`ifdef CARPO_LANES4
module md_engine_lanes4 #(
`else
module md_engine #( `endif
    parameter LANES = `ifdef CARPO_LANES `CARPO_LANES `else 2 `endif
) (
    input          clk_core,
    input          rst_core_n,
    input          test_mode,
    input          scan_en,
    input  [3:0]   scan_in,
    output [3:0]   scan_out,

    input  [1:0]   engine_id,
    input          clk_en,
    output         gate_ok,
    output         wait_go,

    input          pic_start,
    input          pic_abort,
    input  [8:0]   cfg_w8,
    input  [9:0]   cfg_h8,
    input  [15:0]  cfg_lambda,
    input  [5:0]   cfg_qp,

    input          cand_valid,
    input  [127:0] cand_data,
    output reg     cand_pop,
    output reg     drop,

    output [5:0]   row_idx,
    output         row_valid,
    output [5:0]   ctu_next,
    output [5:0]   ctu_done,
    output         snap_done,
    input          go,
    input          snap_avail,

    output         mem_req,
    output         mem_we,
    output         mem_snap,
    output         mem_last,
    output [8:0]   mem_addr,
    output [63:0]  mem_wdata,
    input          mem_gnt,
    input          mem_rvalid,
    input  [63:0]  mem_rdata,

    output         rec_valid,
    output [127:0] rec_data,
    input          rec_ready
);

    // scan chains are stitched in the flow
    assign scan_out = 4'd0;

    // free-running side
    reg         reset_n;
    reg         start;
    reg         abort;
    reg         in_valid;
    reg [100:3] in_data;

    wire clear = !reset_n || abort;

    // The picture's configuration is held for the picture, so it is registered
    // here with the start pulse, off the top's port budget.
    reg [8:0]   width8;
    reg [9:0]   height8;
    reg [15:0]  lambda;
    reg [5:0]   qp;

    always @(posedge clk_core) begin
        reset_n <= rst_core_n;
        start   <= pic_start;
        abort   <= pic_abort;
        width8  <= cfg_w8;
        height8 <= cfg_h8;
        lambda  <= cfg_lambda;
        qp      <= cfg_qp;
    end

    always @(posedge clk_core) begin
        if (clear)
            in_valid <= 1'b0;
        else
            in_valid <= cand_valid;
    end

    always @(posedge clk_core) begin
        if (cand_valid)
            in_data <= cand_data[100:3];
    end

    // gated clock
    wire gclk;

    md_clock_gate u_gate (
        .clk       (clk_core),
        .enable    (clk_en || start || clear),
        .test_mode (test_mode),
        .gated_clk (gclk)
    );

    // FIFO
    wire         fifo_empty;
    wire [100:3] fifo_head;
    wire [2:0]   fifo_read_pointer;
    wire         pop;

    md_engine_fifo u_fifo (
        .write_clk    (clk_core),
        .write_clear  (clear),
        .write_enable (in_valid),
        .write_data   (in_data),
        .read_clk     (gclk),
        .read_clear   (clear),
        .pop          (pop),
        .empty        (fifo_empty),
        .head         (fifo_head),
        .read_pointer (fifo_read_pointer)
    );

    // gated-side events seen on clk_core as one-cycle pulses
    reg [2:0] pop_seen;
    reg       drop_seen;
    wire      drop_toggle;

    always @(posedge clk_core) begin
        if (clear) begin
            pop_seen  <= 3'd0;
            drop_seen <= 1'b0;
            cand_pop  <= 1'b0;
            drop      <= 1'b0;
        end else begin
            pop_seen  <= fifo_read_pointer;
            drop_seen <= drop_toggle;
            cand_pop  <= (fifo_read_pointer != pop_seen);
            drop      <= (drop_toggle != drop_seen);
        end
    end

    // control
    wire         bin_ready;
    wire         lane_room;
    wire         bin_load;
    wire         bin_first;
    wire [1:0]   depth;
    wire         set_valid;
    wire         set_take_last;
    wire         hold_last;
    wire [1:0]   split_inc;
    wire [1:0]   skip_inc;
    wire [101:0] motion_list;
    wire [1:0]   motion_count;
    wire [17:0]  mpm_list;
    wire [5:0]   ctu_x;
    wire [6:0]   ctu_y;
    wire [14:0]  penalty;
    wire         rule_settle;
    wire [1:0]   rule_depth;
    wire [6:0]   rule_cu;
    wire [5:0]   settle_ctu_x;
    wire         all_priced;
    wire         split_parity;
    wire [1:0]   closing_depth;
    wire [6:0]   closing_cu;
    wire         settled;
    wire         settled_write;
    wire [63:0]  unit;
    wire [191:0] pricing;
    wire         cmd_valid;
    wire         cmd_row;
    wire         cmd_init;
    wire         cmd_copy;
    wire         cmd_walk;
    wire         copy_near;
    wire         cmd_snap;
    wire [2:0]   cmd_slot;
    wire         cmd_parity;
    wire [3:0]   cmd_width;
    wire [3:0]   cmd_height;
    wire         last_row;
    wire         cmd_ack;
    wire         context_busy;
    wire         pricing_ready;
    wire         split_write;
    wire [4:0]   split_node;
    wire [1:0]   split_value;
    wire         walk_map_request;
    wire [6:0]   walk_map_address;
    wire         walk_map_grant;
    wire [63:0]  map_data;
    wire         control_want;
    wire         control_own;
    wire         control_load;
    wire [8:0]   control_address;
    wire         control_write;
    wire         control_last;
    wire [63:0]  control_data;
    wire         context_want;
    wire         context_own;
    wire         context_load;
    wire [8:0]   context_address;
    wire         context_write;
    wire         context_last;
    wire [63:0]  context_data;
    wire         mem_free;

    md_engine_control u_control (
        .clk              (gclk),
        .clear            (clear),
        .start            (start),
        .engine_id        (engine_id),
        .cfg_w8           (width8),
        .cfg_h8           (height8),
        .cfg_lambda       (lambda),
        .row_idx          (row_idx),
        .row_valid        (row_valid),
        .ctu_next         (ctu_next),
        .ctu_done         (ctu_done),
        .wait_go          (wait_go),
        .gate_ok          (gate_ok),
        .go               (go),
        .snap_avail       (snap_avail),
        .head_valid       (!fifo_empty),
        .head             (fifo_head),
        .pop              (pop),
        .drop_toggle      (drop_toggle),
        .bin_ready        (bin_ready),
        .lane_room        (lane_room),
        .bin_load         (bin_load),
        .bin_first        (bin_first),
        .depth            (depth),
        .set_valid        (set_valid),
        .split_inc        (split_inc),
        .skip_inc         (skip_inc),
        .motion_list      (motion_list),
        .motion_count     (motion_count),
        .mpm_list         (mpm_list),
        .set_take_last    (set_take_last),
        .hold_last        (hold_last),
        .ctu_x            (ctu_x),
        .ctu_y            (ctu_y),
        .penalty          (penalty),
        .rule_settle      (rule_settle),
        .rule_depth       (rule_depth),
        .rule_cu          (rule_cu),
        .settle_ctu_x     (settle_ctu_x),
        .all_priced       (all_priced),
        .closing_depth    (closing_depth),
        .closing_cu       (closing_cu),
        .settled          (settled),
        .settled_write    (settled_write),
        .unit             (unit),
        .rec_valid        (rec_valid),
        .pricing          (pricing),
        .cmd_valid        (cmd_valid),
        .cmd_row          (cmd_row),
        .cmd_init         (cmd_init),
        .cmd_copy         (cmd_copy),
        .cmd_walk         (cmd_walk),
        .copy_near        (copy_near),
        .cmd_snap         (cmd_snap),
        .cmd_slot         (cmd_slot),
        .cmd_parity       (cmd_parity),
        .cmd_width        (cmd_width),
        .cmd_height       (cmd_height),
        .last_row         (last_row),
        .cmd_ack          (cmd_ack),
        .context_busy     (context_busy),
        .pricing_ready    (pricing_ready),
        .split_write      (split_write),
        .split_parity     (split_parity),
        .split_node       (split_node),
        .split_value      (split_value),
        .walk_map_request (walk_map_request),
        .walk_map_address (walk_map_address),
        .walk_map_grant   (walk_map_grant),
        .map_data         (map_data),
        .mem_want         (control_want),
        .mem_own          (control_own),
        .mem_free         (mem_free),
        .mem_load         (control_load),
        .mem_load_address (control_address),
        .mem_load_write   (control_write),
        .mem_load_last    (control_last),
        .mem_load_data    (control_data),
        .mem_rvalid       (mem_rvalid),
        .mem_rdata        (mem_rdata)
    );

    // candidate pipeline
    // No more candidates are between the intake and the neighbour stage than
    // its queue holds while it waits for a CU's neighbours. At two lanes two
    // cover the CU loop; at four the next CU's third candidate must be in it.
    localparam QUEUE = (LANES > 2) ? 3 : 2;

    wire         neighbour_take;
    wire         neighbour_busy;
    reg  [2:0]   in_flight;

    assign lane_room  = (in_flight != QUEUE);
    assign all_priced = (in_flight == 3'd0) && !neighbour_busy;

    always @(posedge gclk) begin
        if (clear)
            in_flight <= 3'd0;
        else
            in_flight <= in_flight + {2'd0, bin_load} - {2'd0, neighbour_take};
    end

    wire [48:0]  bin_slots;
    wire [2:0]   bin_groups;
    wire [21:0]  bin_base;
    wire [74:0]  bin_fields;

    md_binarizer #(
        .LANES (LANES)
    ) u_binarizer (
        .candidate  ({27'd0, fifo_head, 3'd0}),
        .depth      (depth),
        .out_bins   (bin_slots),
        .out_groups (bin_groups),
        .out_base   (bin_base),
        .out_fields (bin_fields)
    );

    wire        lane_valid;
    wire [21:0] lane_rate;
    wire [74:0] lane_fields;
    wire        lane_first;
    wire        lane_last;

    md_rate #(
        .LANES (LANES)
    ) u_rate (
        .clk       (gclk),
        .clear     (clear),
        .in_valid  (bin_load),
        .in_ready  (bin_ready),
        .in_bins   (bin_slots),
        .in_groups (bin_groups),
        .in_base   (bin_base),
        .in_info   (bin_fields),
        .in_first  (bin_first),
        .in_last   (fifo_head[10]),
        .pricing   (pricing),
        .out_valid (lane_valid),
        .out_rate  (lane_rate),
        .out_info  (lane_fields),
        .out_first (lane_first),
        .out_last  (lane_last)
    );

    wire        rate_valid;
    wire [21:0] rate;
    wire [79:0] rate_info;
    wire        rate_first;
    wire        rate_last;

    md_neighbour_rate #(
        .DEPTH (QUEUE)
    ) u_neighbour_rate (
        .clk          (gclk),
        .clear        (clear),
        .in_valid     (lane_valid),
        .in_rate      (lane_rate),
        .in_fields    (lane_fields),
        .in_first     (lane_first),
        .in_last      (lane_last),
        .set_valid    (set_valid),
        .depth        (closing_depth),
        .split_inc    (split_inc),
        .skip_inc     (skip_inc),
        .motion_list  (motion_list),
        .motion_count (motion_count),
        .mpm_list     (mpm_list),
        .hold_last    (hold_last),
        .pricing      (pricing),
        .take         (neighbour_take),
        .take_last    (set_take_last),
        .busy         (neighbour_busy),
        .out_valid    (rate_valid),
        .out_rate     (rate),
        .out_info     (rate_info),
        .out_first    (rate_first),
        .out_last     (rate_last)
    );

    wire        cost_valid;
    wire [29:0] cost;
    wire [21:0] cost_rate;
    wire [51:0] cost_info;
    wire        cost_first;
    wire        cost_last;

    md_cost u_cost (
        .clk       (gclk),
        .clear     (clear),
        .lambda    (lambda),
        .in_valid  (rate_valid),
        .in_rate   (rate),
        .in_info   (rate_info),
        .in_first  (rate_first),
        .in_last   (rate_last),
        .out_valid (cost_valid),
        .out_cost  (cost),
        .out_rate  (cost_rate),
        .out_info  (cost_info),
        .out_first (cost_first),
        .out_last  (cost_last)
    );

    md_settle u_settle (
        .clk           (gclk),
        .clear         (clear),
        .in_valid      (cost_valid),
        .in_cost       (cost),
        .in_rate       (cost_rate),
        .in_info       (cost_info),
        .in_first      (cost_first),
        .in_last       (cost_last),
        .depth         (closing_depth),
        .skip_inc      (skip_inc),
        .cu            (closing_cu),
        .rule_depth    (rule_depth),
        .rule_cu       (rule_cu),
        .engine        (engine_id),
        .ctu_x         (settle_ctu_x),
        .ctu_y         (ctu_y),
        .penalty       (penalty),
        .rule_settle   (rule_settle),
        .settled       (settled),
        .settled_write (settled_write),
        .unit          (unit),
        .rec_valid     (rec_valid),
        .rec_data      (rec_data),
        .rec_ready     (rec_ready)
    );

    // context states
    md_context u_context (
        .clk              (gclk),
        .clear            (clear),
        .qp               (qp),
        .cmd_valid        (cmd_valid),
        .cmd_row          (cmd_row),
        .cmd_init         (cmd_init),
        .cmd_copy         (cmd_copy),
        .cmd_walk         (cmd_walk),
        .copy_near        (copy_near),
        .cmd_snap         (cmd_snap),
        .cmd_slot         (cmd_slot),
        .cmd_parity       (cmd_parity),
        .cmd_width        (cmd_width),
        .cmd_height       (cmd_height),
        .snap_unused      (last_row),
        .cmd_ack          (cmd_ack),
        .busy             (context_busy),
        .pricing_ready    (pricing_ready),
        .pricing          (pricing),
        .snap_done        (snap_done),
        .split_write      (split_write),
        .split_parity     (split_parity),
        .split_node       (split_node),
        .split_value      (split_value),
        .map_request      (walk_map_request),
        .map_address      (walk_map_address),
        .map_grant        (walk_map_grant),
        .map_data         (map_data),
        .mem_want         (context_want),
        .mem_control_want (control_want),
        .mem_own          (context_own),
        .mem_free         (mem_free),
        .mem_load         (context_load),
        .mem_load_address (context_address),
        .mem_load_write   (context_write),
        .mem_load_last    (context_last),
        .mem_load_data    (context_data),
        .mem_rvalid       (mem_rvalid),
        .mem_rdata        (mem_rdata)
    );

    // shared-memory port
    md_mem_port u_mem_port (
        .clk             (gclk),
        .clear           (clear),
        .control_want    (control_want),
        .control_load    (control_load),
        .control_address (control_address),
        .control_write   (control_write),
        .control_last    (control_last),
        .control_data    (control_data),
        .context_want    (context_want),
        .context_load    (context_load),
        .context_address (context_address),
        .context_write   (context_write),
        .context_last    (context_last),
        .context_data    (context_data),
        .control_own     (control_own),
        .context_own     (context_own),
        .free            (mem_free),
        .mem_req         (mem_req),
        .mem_we          (mem_we),
        .mem_snap        (mem_snap),
        .mem_last        (mem_last),
        .mem_addr        (mem_addr),
        .mem_wdata       (mem_wdata),
        .mem_gnt         (mem_gnt)
    );

endmodule
