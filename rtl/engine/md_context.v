// Context states of one engine. The two-port SRAM keeps a working and a
// staging set. Commands from the engine control copy the header words into
// the pricing registers, walk the final quad tree of a settled CTU (one
// read-modify-write of up to two states of a word a cycle, bypassing the word
// written in the cycle before, while a finder looks up the next final CUs and
// reads their units), write the snapshot, and fill the staging set from a
// snapshot or from the QP initialization before it becomes the working set.
// A walk changes only words 0 to 2, so in the last row, where no row loads
// the snapshot, a later copy and walk may run between its remaining words.
module md_context (
    input              clk,
    input              clear,
    input      [5:0]   qp,

    input              cmd_valid,
    input              cmd_row,
    input              cmd_init,
    input              cmd_copy,
    input              cmd_walk,
    input              cmd_snap,
    input      [2:0]   cmd_slot,
    input              cmd_parity,
    input      [3:0]   cmd_width,
    input      [3:0]   cmd_height,
    input              snap_unused,
    output             cmd_ack,
    input              copy_near,
    output             busy,
    output reg         pricing_ready,
    output reg [191:0] pricing,
    output reg         snap_done,

    input              split_write,
    input              split_parity,
    input      [4:0]   split_node,
    input      [1:0]   split_value,

    output             map_request,
    output     [6:0]   map_address,
    input              map_grant,
    input      [63:0]  map_data,

    output             mem_want,
    input              mem_control_want,
    input              mem_own,
    input              mem_free,
    output             mem_load,
    output     [8:0]   mem_load_address,
    output             mem_load_write,
    output             mem_load_last,
    output     [63:0]  mem_load_data,
    input              mem_rvalid,
    input      [63:0]  mem_rdata
);

    localparam ST_IDLE = 3'd0;
    localparam ST_COPY = 3'd1;
    localparam ST_WALK = 3'd2;
    localparam ST_SNAP = 3'd3;
    localparam ST_LOAD = 3'd4;
    localparam ST_INIT = 3'd5;

    localparam FIND_SEARCH  = 3'd0;
    localparam FIND_READ    = 3'd1;
    localparam FIND_CAPTURE = 3'd2;
    localparam FIND_HAVE    = 3'd3;
    localparam FIND_DONE    = 3'd4;
    localparam FIND_PAST    = 3'd5;

    reg [2:0] state;
    reg [5:0] step;
    reg [5:0] beat;
    reg       work_half;
    reg       flag_walk;
    reg       flag_snap;
    reg [2:0] slot;
    reg       parity;
    reg [3:0] width;
    reg [3:0] height;

    reg        read_enable;
    reg [5:0]  read_address;
    wire [63:0] read_data;
    reg        write_enable;
    reg [5:0]  write_address;
    reg [63:0] write_data;
    reg [63:0] write_mask;

    md_ctx_ram u_ram (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    (write_mask)
    );

    // snapshot beats
    // Each beat is read one cycle before it goes to the port, and the next
    // beat is read in the cycle that it goes, so a burst takes four cycles.
    // Between bursts the snapshot lets the control's line-buffer work have
    // the port and waits while the control is about to ask for a copy, and an
    // unused snapshot gives way to a waiting command from its second burst
    // on. No beat of the next burst is read ahead while any of these waits.
    reg  snap_held;
    wire snap_issue   = (state == ST_SNAP) && snap_held && mem_free;
    wire snap_between = (state == ST_SNAP) && !snap_held && (beat[1:0] == 2'd0) && !beat[5];
    wire snap_give    = cmd_valid && (!cmd_walk || snap_unused);
    wire snap_yield   = snap_between && snap_give && (!cmd_walk || (beat[4:2] != 3'd0));
    wire snap_pause   = snap_between && (mem_control_want || copy_near);
    wire snap_stop    = (beat[1:0] == 2'd3) && (snap_give || mem_control_want || copy_near || (beat[4:2] == 3'd7));
    wire snap_read    = (state == ST_SNAP) && mem_own &&
                        (snap_held ? (mem_free && !snap_stop) : (!beat[5] && !snap_yield && !snap_pause));

    // A walk that ends, or a copy that ends without a walk or snapshot to
    // follow, takes the next command in its last cycle instead of in idle.
    wire walk_end;
    wire walk_finish = walk_end && !flag_snap;
    wire copy_finish = (state == ST_COPY) && (step == 6'd3) && !flag_walk && !flag_snap && !cmd_row && !cmd_copy;

    assign cmd_ack = ((state == ST_IDLE) || snap_yield || walk_finish || copy_finish) && cmd_valid;
    assign busy    = (state != ST_IDLE);

    // saved split_inc of every node with children, one bank per CTU parity
    reg  [1:0] split_store [0:41];
    wire [5:0] split_write_index = split_parity ? {1'b0, split_node} + 6'd21 : {1'b0, split_node};

    always @(posedge clk) begin
        if (split_write)
            split_store[split_write_index] <= split_value;
    end

    // walk finder
    // It steps over outside nodes, descends into crossing ones and reads the
    // first unit of the next inside node, while the bins of the node before
    // are applied. A found node waits in the ready entry and the finder goes
    // on to the one after, so a leaf of few bins need not wait for the search.
    // Synthesis would recode these one-hot under their own names, which the
    // equivalence check then matches bit by bit with the RTL's binary ones.
    (* fsm_encoding = "none" *) reg [2:0] find_state;
    (* fsm_encoding = "none" *) reg [1:0] find_depth;
    reg [5:0]  find_z;
    reg [17:0] find_unit;
    reg        ready_valid;
    reg [1:0]  ready_depth;
    reg [5:0]  ready_z;
    reg [17:0] ready_unit;

    wire [2:0] unit_x = {find_z[4], find_z[2], find_z[0]};
    wire [2:0] unit_y = {find_z[5], find_z[3], find_z[1]};
    wire [3:0] size   = 4'd8 >> find_depth;
    wire       corner_in  = ({1'b0, unit_x} < width) && ({1'b0, unit_y} < height);
    wire       whole_in   = ({1'b0, unit_x} + size <= width) && ({1'b0, unit_y} + size <= height);

    function [6:0] next_z;
        input [5:0] z;
        input [1:0] level;
        begin
            next_z = {1'b0, z} + (7'd1 << {(2'd3 - level), 1'b0});
        end
    endfunction

    function [1:0] aligned_depth;
        input [5:0] z;
        begin
            aligned_depth = (z[3:0] == 4'd0) ? 2'd1 : ((z[1:0] == 2'd0) ? 2'd2 : 2'd3);
        end
    endfunction

    wire [6:0] find_skip = next_z(find_z, find_depth);

    // The finder decides whether the next node's corner is in the picture as
    // it steps there, so that an inside node is read in its first cycle.
    function corner_at;
        input [5:0] z;
        begin
            corner_at = ({1'b0, z[4], z[2], z[0]} < width) && ({1'b0, z[5], z[3], z[1]} < height);
        end
    endfunction

    // shallowest inside node at this corner; an 8x8 at a corner in the
    // picture is always inside
    function whole_at;
        input [1:0] level;
        reg   [3:0] extent;
        begin
            extent   = 4'd8 >> level;
            whole_at = ({1'b0, unit_x} + extent <= width) && ({1'b0, unit_y} + extent <= height);
        end
    endfunction

    wire [1:0] inside_depth = ((find_depth == 2'd0) && whole_at(2'd0)) ? 2'd0 :
                              ((find_depth <= 2'd1) && whole_at(2'd1)) ? 2'd1 :
                              ((find_depth <= 2'd2) && whole_at(2'd2)) ? 2'd2 : 2'd3;
    wire [6:0] find_past = next_z(find_z, find_unit[3:2]);

    // walk position: the node whose bins are applied
    reg        walk_active;
    reg        walk_leaf;
    reg [1:0]  walk_depth;
    reg [5:0]  walk_z;
    reg [17:0] unit;
    reg [15:0] leaf_mask;

    reg  [4:0] node;

    always @(*) begin
        case (walk_depth)
            2'd0:    node = 5'd0;
            2'd1:    node = 5'd1 + {3'd0, walk_z[5:4]};
            default: node = 5'd5 + {1'b0, walk_z[5:2]};
        endcase
    end

    wire [5:0] split_read_index = parity ? {1'b0, node} + 6'd21 : {1'b0, node};
    wire [1:0] node_split_inc   = split_store[split_read_index];
    wire       node_split       = (unit[3:2] > walk_depth);

    // Leaf bins in coding order go two to a cycle where the next one lies in
    // the same word and has a state of its own. The x and y greater flags
    // share a state, so they take a cycle each and no state update is
    // chained. The walk keeps the first bin of each cycle, and the second
    // follows from it.
    function [15:0] leaf_starts;
        input [17:0] value;
        begin
            case (value[1:0])
                2'd0:    leaf_starts = 16'h0001;
                2'd1:    leaf_starts = 16'h0045;
                2'd3:    leaf_starts = (value[3:2] == 2'd3) ? 16'h0015 : 16'h0025;
                default: leaf_starts = 16'h4d45 | {2'b00, value[13] && value[14], 13'd0};
            endcase
        end
    endfunction

    // second bin of the cycle that starts at bin i, with its valid bit
    function [4:0] pair_of;
        input [3:0]  index;
        input [17:0] value;
        reg   [1:0]  kind;
        begin
            kind = value[1:0];
            case (index)
                4'd0:    pair_of = {(kind == 2'd0), 4'd1};
                4'd2:    pair_of = {1'b1, ((kind == 2'd3) && (value[3:2] != 2'd3)) ? 4'd4 : 4'd3};
                4'd4:    pair_of = {1'b1, 4'd5};
                4'd6:    pair_of = {(kind == 2'd1), 4'd7};
                4'd8:    pair_of = {(value[5:4] != 2'd0), 4'd9};
                4'd11:   pair_of = {value[13] || value[14], value[13] ? 4'd12 : 4'd13};
                4'd14:   pair_of = {1'b1, 4'd15};
                default: pair_of = 5'd0;
            endcase
        end
    endfunction

    // context and value of leaf bin i
    function [5:0] leaf_step;
        input [3:0]  index;
        input [17:0] value;
        reg   [1:0]  kind;
        reg   [1:0]  reference;
        reg          merge;
        begin
            kind      = value[1:0];
            reference = value[5:4];
            merge     = (value[10:8] != 3'd0);
            case (index)
                4'd0:    leaf_step = {5'd3 + {3'd0, value[7:6]}, (kind == 2'd0)};
                4'd1:    leaf_step = {5'd7, merge};
                4'd2:    leaf_step = {5'd8, (kind == 2'd3)};
                4'd3:    leaf_step = {5'd9, 1'b1};
                4'd4:    leaf_step = {5'd10, value[17]};
                4'd5:    leaf_step = {5'd11, 1'b0};
                4'd6:    leaf_step = {5'd6, (kind == 2'd1)};
                4'd7:    leaf_step = {5'd7, merge};
                4'd8:    leaf_step = {5'd13, (reference != 2'd0)};
                4'd9:    leaf_step = {5'd14, reference[1]};
                4'd10:   leaf_step = {5'd16, value[13]};
                4'd11:   leaf_step = {5'd16, value[14]};
                4'd12:   leaf_step = {5'd17, value[15]};
                4'd13:   leaf_step = {5'd17, value[16]};
                4'd14:   leaf_step = {5'd15, value[11]};
                default: leaf_step = {5'd12, value[12]};
            endcase
        end
    endfunction

    function [3:0] lowest;
        input [15:0] mask;
        integer      k;
        begin
            lowest = 4'd0;
            for (k = 15; k >= 0; k = k - 1)
                if (mask[k])
                    lowest = k[3:0];
        end
    endfunction

    wire [3:0]  leaf_index     = lowest(leaf_mask);
    wire [5:0]  leaf_first     = leaf_step(leaf_index, unit);
    wire [4:0]  leaf_partner   = pair_of(leaf_index, unit);
    wire [5:0]  leaf_second    = leaf_step(leaf_partner[3:0], unit);
    wire [4:0]  leaf_context   = leaf_first[5:1];
    wire        leaf_bin       = leaf_first[0];
    wire        leaf_pair      = leaf_partner[4];
    wire [15:0] leaf_mask_rest = leaf_mask & (leaf_mask - 16'd1);
    wire        leaf_final     = walk_leaf && (leaf_mask_rest == 16'd0);

    // The next node is taken when none is applied or the last bin of the one
    // before is applied this cycle.
    wire        walk_take      = (state == ST_WALK) && ready_valid && (!walk_active || leaf_final);


    // bins to apply this cycle, one or two states of one word
    reg       emit;
    reg       emit_pair;
    reg [4:0] emit_context;
    reg       emit_bin;

    always @(*) begin
        emit         = 1'b0;
        emit_pair    = 1'b0;
        emit_context = leaf_context;
        emit_bin     = leaf_bin;
        if ((state == ST_WALK) && walk_active) begin
            if (!walk_leaf) begin
                emit         = 1'b1;
                emit_context = {3'd0, node_split_inc};
                emit_bin     = node_split;
            end else begin
                emit      = 1'b1;
                emit_pair = leaf_pair;
            end
        end
    end

    wire [7:0] emit_first  = 8'd1 << emit_context[2:0];
    wire [7:0] emit_second = emit_pair ? (8'd1 << leaf_second[3:1]) : 8'd0;
    wire [7:0] emit_bins   = ({8{emit_bin}} & ~emit_second) | ({8{leaf_second[0]}} & emit_second);

    // read-modify-write of the word
    reg        update_valid;
    reg [1:0]  update_index;
    reg [7:0]  update_lanes;
    reg [7:0]  update_bins;
    reg        update_bypass;

    // the last write lands one cycle after the last bin
    assign walk_end = (state == ST_WALK) && (find_state == FIND_DONE) && !ready_valid && !walk_active && !update_valid;
    reg [63:0] update_word;

    always @(posedge clk) begin
        if (clear)
            update_valid <= 1'b0;
        else
            update_valid <= emit;
    end

    always @(posedge clk) begin
        update_index  <= emit_context[4:3];
        update_lanes  <= emit_first | emit_second;
        update_bins   <= emit_bins;
        update_bypass <= update_valid && (update_index == emit_context[4:3]);
    end

    // Every state of the word has its own next-state table, so no byte is
    // selected ahead of the table on the read-modify-write path.
    wire [63:0] current_word = update_bypass ? update_word : read_data;
    wire [63:0] next_word;
    wire [63:0] update_mask;

    genvar position;
    generate
        for (position = 0; position < 8; position = position + 1) begin : g_next
            md_state_next u_next (
                .state      (current_word[8 * position +: 8]),
                .bin        (update_bins[position]),
                .next_state (next_word[8 * position +: 8])
            );

            assign update_mask[8 * position +: 8] = {8{update_lanes[position]}};
        end
    endgenerate

    always @(posedge clk) begin
        update_word <= (current_word & ~update_mask) | (next_word & update_mask);
    end

    // QP initialization, a word of eight states a cycle
    // Every header initValue has a slope of 9 + k with k in -5..3, so m * QP
    // is k times 5 * QP and the lanes select from a few shared multiples.
    function [7:0] init_value;
        input [4:0] index;
        begin
            case (index)
                5'd0:    init_value = 8'd107;
                5'd1:    init_value = 8'd139;
                5'd2:    init_value = 8'd126;
                5'd3:    init_value = 8'd197;
                5'd4:    init_value = 8'd185;
                5'd5:    init_value = 8'd201;
                5'd6:    init_value = 8'd110;
                5'd7:    init_value = 8'd122;
                5'd8:    init_value = 8'd149;
                5'd10:   init_value = 8'd154;
                5'd11:   init_value = 8'd152;
                5'd12:   init_value = 8'd79;
                5'd13:   init_value = 8'd153;
                5'd14:   init_value = 8'd153;
                5'd15:   init_value = 8'd168;
                5'd16:   init_value = 8'd140;
                5'd17:   init_value = 8'd198;
                default: init_value = 8'd154;
            endcase
        end
    endfunction

    wire signed [12:0] qp_times_5  = $signed({5'd0, qp, 2'b00}) + $signed({7'd0, qp});
    wire signed [12:0] qp_times_10 = qp_times_5 <<< 1;
    wire signed [12:0] qp_times_15 = qp_times_10 + qp_times_5;
    wire signed [12:0] qp_times_25 = (qp_times_5 <<< 2) + qp_times_5;

    reg  [1:0]  init_word;
    reg  [63:0] init_data;

    always @(posedge clk) begin
        init_word <= step[1:0];
    end

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_init
            wire [7:0] first_value  = init_value({step[1:0], 3'd0} + lane);
            wire [3:0] first_slope  = first_value[7:4];
            reg signed [12:0] scaled;

            always @(*) begin
                case (first_slope)
                    4'd4:    scaled = -qp_times_25;
                    4'd6:    scaled = -qp_times_15;
                    4'd7:    scaled = -qp_times_10;
                    4'd8:    scaled = -qp_times_5;
                    4'd10:   scaled = qp_times_5;
                    4'd11:   scaled = qp_times_10;
                    4'd12:   scaled = qp_times_15;
                    default: scaled = 13'sd0;
                endcase
            end

            reg signed [8:0] product;

            always @(posedge clk) begin
                product <= scaled >>> 4;
            end

            wire [7:0]        second_value = init_value({init_word, 3'd0} + lane);
            wire signed [9:0] offset = $signed({3'd0, second_value[3:0], 3'd0}) - 10'sd16;
            wire signed [9:0] sum    = product + offset;
            wire [6:0]        pre    = (sum < 10'sd1) ? 7'd1 : ((sum > 10'sd126) ? 7'd126 : sum[6:0]);
            wire              mps    = pre[6];

            always @(*) begin
                init_data[8 * lane +: 8] = {1'b0, pre[5:0] ^ {6{!mps}}, mps};
            end
        end
    endgenerate

    wire [5:0] init_item = step - 6'd1;

    // SRAM ports
    always @(*) begin
        read_enable   = 1'b0;
        read_address  = {work_half, 5'd0};
        write_enable  = 1'b0;
        write_address = {~work_half, step[4:0]};
        write_data    = mem_rdata;
        write_mask    = {64{1'b1}};
        case (state)
            ST_COPY: begin
                read_enable  = (step < 6'd3);
                read_address = {work_half, 3'd0, step[1:0]};
            end
            ST_WALK: begin
                read_enable   = emit;
                read_address  = {work_half, 3'd0, emit_context[4:3]};
                write_enable  = update_valid;
                write_address = {work_half, 3'd0, update_index};
                write_data    = next_word;
                write_mask    = update_mask;
            end
            ST_SNAP: begin
                read_enable  = snap_read;
                read_address = {work_half, beat[4:0] + {4'd0, snap_held}};
            end
            ST_LOAD: begin
                write_enable = mem_rvalid;
            end
            ST_INIT: begin
                // header words first, then the pricing copy reads them back
                // while the constant words 3 to 31 are written
                write_enable  = (step != 6'd0);
                write_address = {~work_half, init_item[4:0]};
                write_data    = (init_item < 6'd3) ? init_data : 64'h0101_0101_0101_0101;
                read_enable   = (step >= 6'd2) && (step < 6'd5);
                read_address  = {~work_half, 3'd0, init_item[1:0] - 2'd1};
            end
            default: begin
            end
        endcase
    end

    // shared-memory beats
    wire issue_read = (state == ST_LOAD) && mem_own && mem_free && !beat[5];

    assign mem_want         = ((state == ST_SNAP) && !snap_pause) || (state == ST_LOAD);
    assign mem_load         = issue_read || snap_issue;
    assign mem_load_address = {1'b0, slot, beat[4:0]};
    assign mem_load_write   = (state == ST_SNAP);
    assign mem_load_last    = (state == ST_LOAD) || (beat[1:0] == 2'd3);
    assign mem_load_data    = read_data;

    // map reads of the walk
    assign map_request = (state == ST_WALK) && (find_state == FIND_READ);
    assign map_address = {parity, unit_y, unit_x};

    // pricing copy, words 0 to 2 as read back
    wire       pricing_load = ((state == ST_COPY) && (step != 6'd0) && (step < 6'd4)) ||
                              ((state == ST_INIT) && (step >= 6'd3) && (step < 6'd6));
    wire [1:0] pricing_word = (state == ST_COPY) ? step[1:0] - 2'd1 : step[1:0] - 2'd3;

    always @(posedge clk) begin
        if (pricing_load) begin
            case (pricing_word)
                2'd0:    pricing[63:0]    <= read_data;
                2'd1:    pricing[127:64]  <= read_data;
                default: pricing[191:128] <= read_data;
            endcase
        end
    end

    // sequencing
    always @(posedge clk) begin
        if (clear) begin
            state         <= ST_IDLE;
            step          <= 6'd0;
            work_half     <= 1'b0;
            pricing_ready <= 1'b0;
            snap_done     <= 1'b0;
            find_state    <= FIND_DONE;
            ready_valid   <= 1'b0;
            walk_active   <= 1'b0;
        end else begin
            snap_done <= 1'b0;
            case (state)
                ST_IDLE: begin
                    step      <= 6'd0;
                    beat      <= 6'd0;
                    snap_held <= 1'b0;
                end

                ST_COPY: begin
                    step <= step + 6'd1;
                    if (step == 6'd3) begin
                        step          <= 6'd0;
                        pricing_ready <= 1'b1;
                        if (flag_walk)
                            state <= ST_WALK;
                        else if (flag_snap)
                            state <= ST_SNAP;
                        else
                            state <= ST_IDLE;
                    end
                end

                ST_WALK: begin
                    // finder
                    case (find_state)
                        FIND_SEARCH: begin
                            if (!corner_in) begin
                                if (find_skip[6]) begin
                                    find_state <= FIND_DONE;
                                end else begin
                                    find_z     <= find_skip[5:0];
                                    find_depth <= aligned_depth(find_skip[5:0]);
                                    if (corner_at(find_skip[5:0]))
                                        find_state <= FIND_READ;
                                end
                            end else begin
                                find_state <= FIND_READ;
                            end
                        end
                        FIND_READ: begin
                            if (map_grant)
                                find_state <= FIND_CAPTURE;
                        end
                        FIND_CAPTURE: begin
                            find_unit  <= {map_data[55:42], map_data[3:0]};
                            find_state <= ready_valid ? FIND_HAVE : FIND_PAST;
                        end
                        FIND_HAVE: begin
                            if (!ready_valid)
                                find_state <= FIND_PAST;
                        end
                        FIND_PAST: begin
                            // the search goes on after the final CU of this node
                            if (find_past[6]) begin
                                find_state <= FIND_DONE;
                            end else begin
                                find_z     <= find_past[5:0];
                                find_depth <= aligned_depth(find_past[5:0]);
                                find_state <= corner_at(find_past[5:0]) ? FIND_READ : FIND_SEARCH;
                            end
                        end
                        default: begin
                        end
                    endcase

                    // ready entry, filled from the capture when free
                    if ((find_state == FIND_CAPTURE) && !ready_valid) begin
                        ready_valid <= 1'b1;
                        ready_depth <= inside_depth;
                        ready_z     <= find_z;
                        ready_unit  <= {map_data[55:42], map_data[3:0]};
                    end else if ((find_state == FIND_HAVE) && !ready_valid) begin
                        ready_valid <= 1'b1;
                        ready_depth <= inside_depth;
                        ready_z     <= find_z;
                        ready_unit  <= find_unit;
                    end else if (walk_take) begin
                        ready_valid <= 1'b0;
                    end

                    // bins of the node taken: split flags down to its final
                    // CU, then the CU's own bins
                    if (walk_take) begin
                        walk_active <= 1'b1;
                        walk_leaf   <= (ready_depth == 2'd3);
                        walk_depth  <= ready_depth;
                        walk_z      <= ready_z;
                        unit        <= ready_unit;
                        leaf_mask   <= leaf_starts(ready_unit);
                    end else if (walk_active) begin
                        if (!walk_leaf) begin
                            if (node_split)
                                walk_depth <= walk_depth + 2'd1;
                            walk_leaf <= !node_split || (walk_depth == 2'd2);
                        end else begin
                            leaf_mask <= leaf_mask_rest;
                            if (leaf_mask_rest == 16'd0)
                                walk_active <= 1'b0;
                        end
                    end

                    if (walk_end)
                        state <= flag_snap ? ST_SNAP : ST_IDLE;
                end

                ST_SNAP: begin
                    snap_held <= snap_read || (snap_held && !snap_issue);
                    if (snap_issue)
                        beat <= beat + 6'd1;
                    if (beat[5] && mem_free) begin
                        snap_done <= 1'b1;
                        state     <= ST_IDLE;
                    end
                end

                ST_LOAD: begin
                    if (issue_read)
                        beat <= beat + 6'd1;
                    if (mem_rvalid) begin
                        step <= step + 6'd1;
                        if (step == 6'd31) begin
                            work_half <= !work_half;
                            step      <= 6'd0;
                            state     <= ST_COPY;
                        end
                    end
                end

                default: begin
                    step <= step + 6'd1;
                    if (step == 6'd5)
                        pricing_ready <= 1'b1;
                    if (step == 6'd32) begin
                        work_half <= !work_half;
                        step      <= 6'd0;
                        state     <= ST_IDLE;
                    end
                end
            endcase

            // command taken when idle, or between snapshot words
            // A snapshot that gives way resumes after the command's copy and
            // walk, at the word where it stopped.
            if (cmd_ack) begin
                step        <= 6'd0;
                beat        <= (state == ST_SNAP) ? beat : 6'd0;
                snap_held   <= (state == ST_SNAP) && snap_held;
                flag_walk   <= cmd_walk;
                flag_snap   <= cmd_snap || (state == ST_SNAP);
                slot        <= cmd_slot;
                parity      <= cmd_parity;
                width       <= cmd_width;
                height      <= cmd_height;
                find_depth  <= 2'd0;
                find_z      <= 6'd0;
                find_state  <= FIND_READ;
                ready_valid <= 1'b0;
                walk_active <= 1'b0;
                if (cmd_row || cmd_copy)
                    pricing_ready <= 1'b0;
                if (cmd_row)
                    state <= cmd_init ? ST_INIT : ST_LOAD;
                else if (cmd_copy)
                    state <= ST_COPY;
                else if (cmd_walk)
                    state <= ST_WALK;
                else if (cmd_snap)
                    state <= ST_SNAP;
            end
        end
    end

endmodule
