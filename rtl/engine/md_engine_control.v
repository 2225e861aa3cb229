// Row, CTU and CU sequencing of one engine. It follows the rows given to the
// engine, waits for the scheduler before each CTU, fetches the line-buffer
// units above a CTU, steps through the 85 CUs in post-order (fetching the
// neighbours of each inside CU, settling crossing CUs by rule and skipping
// outside ones), writes the mode map as CUs settle and writes the bottom units
// back to the line buffer while the next CTU starts. A CU's candidates are
// taken as soon as its neighbours are being fetched, while the CU before may
// still be in the pipeline; the one neighbour unit that CU can still change is
// taken from its settle when the CU's neighbour values are loaded.
module md_engine_control (
    input              clk,
    input              clear,
    input              start,

    input      [1:0]   engine_id,
    input      [8:0]   cfg_w8,
    input      [9:0]   cfg_h8,
    input      [15:0]  cfg_lambda,

    output     [5:0]   row_idx,
    output reg         row_valid,
    output reg [5:0]   ctu_next,
    output reg [5:0]   ctu_done,
    output reg         wait_go,
    output reg         gate_ok,
    input              go,
    input              snap_avail,

    input              head_valid,
    input      [100:3] head,
    output             pop,
    output reg         drop_toggle,

    input              bin_ready,
    input              lane_room,
    output             bin_load,
    output             bin_first,
    output reg [1:0]   depth,

    output reg         set_valid,
    output reg [1:0]   split_inc,
    output reg [1:0]   skip_inc,
    output reg [101:0] motion_list,
    output reg [1:0]   motion_count,
    output reg [17:0]  mpm_list,
    input              set_take_last,
    output             hold_last,

    output reg [5:0]   ctu_x,
    output     [6:0]   ctu_y,
    output reg [14:0]  penalty,
    output             rule_settle,
    output     [1:0]   rule_depth,
    output     [6:0]   rule_cu,
    output reg [5:0]   settle_ctu_x,
    input              all_priced,
    output reg [1:0]   closing_depth,
    output reg [6:0]   closing_cu,
    input              settled,
    input              settled_write,
    input      [63:0]  unit,
    input              rec_valid,

    input      [191:0] pricing,

    output reg         cmd_valid,
    output reg         cmd_row,
    output reg         cmd_init,
    output reg         cmd_copy,
    output reg         cmd_walk,
    output reg         cmd_snap,
    output reg [2:0]   cmd_slot,
    output reg         cmd_parity,
    output reg [3:0]   cmd_width,
    output reg [3:0]   cmd_height,
    output reg         last_row,
    input              cmd_ack,
    output             copy_near,
    input              context_busy,
    input              pricing_ready,

    output             split_write,
    output             split_parity,
    output     [4:0]   split_node,
    output     [1:0]   split_value,

    input              walk_map_request,
    input      [6:0]   walk_map_address,
    output             walk_map_grant,
    output     [63:0]  map_data,

    output             mem_want,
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

    localparam S_IDLE    = 4'd0;
    localparam S_ROW     = 4'd1;
    localparam S_ROWWAIT = 4'd2;
    localparam S_CTUWAIT = 4'd3;
    localparam S_PRE     = 4'd4;
    localparam S_CU      = 4'd5;
    localparam S_FETCH   = 4'd6;
    localparam S_OPEN    = 4'd7;
    localparam S_DRAIN   = 4'd8;
    localparam S_WB      = 4'd9;
    localparam S_WBDONE  = 4'd10;
    localparam S_ROWEND  = 4'd11;
    localparam S_DONE    = 4'd12;
    localparam S_FLUSH   = 4'd13;

    reg [3:0] state;
    reg [6:0] row;
    reg [5:0] cols;
    reg [6:0] rows;
    reg [1:0] stable;
    reg [3:0] width;
    reg [3:0] height;
    reg [6:0] cu_index;
    reg [5:0] cu_z;
    reg       cu_open;
    reg [5:0] step;
    reg [3:0] issued;
    reg [3:0] received;
    reg       prefetch_permit;
    reg       prefetch_ninth;

    assign row_idx = row[5:0];
    assign ctu_y   = row;

    wire [6:0] picture_rows = cfg_h8[9:3] + {6'd0, (cfg_h8[2:0] != 3'd0)};

    wire half      = ctu_x[0];
    wire last_ctu  = (ctu_x == cols - 6'd1);
    wire use_init  = (row == 7'd0) || (cols == 6'd1);

    // CU geometry
    wire [2:0] unit_x = {cu_z[4], cu_z[2], cu_z[0]};
    wire [2:0] unit_y = {cu_z[5], cu_z[3], cu_z[1]};
    wire [3:0] size   = 4'd8 >> depth;
    wire [3:0] right  = {1'b0, unit_x} + size;
    wire       corner_in = ({1'b0, unit_x} < width) && ({1'b0, unit_y} < height);
    wire       whole_in  = (right <= width) && ({1'b0, unit_y} + size <= height);

    // next CTU size in units
    wire [8:0] width_left  = cfg_w8 - {ctu_next, 3'd0};
    wire [9:0] height_left = cfg_h8 - {row, 3'd0};
    wire [3:0] next_width  = (width_left[8:3] != 6'd0) ? 4'd8 : width_left[3:0];
    wire [3:0] row_height  = (height_left[9:3] != 7'd0) ? 4'd8 : height_left[3:0];

    // scheduler inputs are trusted two cycles after row_idx or ctu_next move
    wire trusted   = (stable == 2'd2);
    wire row_ready = use_init || (trusted && snap_avail);
    wire ctu_ready = trusted && go && !cmd_valid;

    // line-buffer prefetch
    // The units above the next CTU are read as soon as the scheduler lets that
    // CTU start and the last fetch of this CTU that reads the units above it
    // is over, so that the next CTU's first CU need not wait for the reads.
    // Once begun, the prefetch runs until its last unit is in.
    function [6:0] last_top_cu;
        input [3:0] cu_width;
        input [3:0] cu_height;
        begin
            case (cu_width)
                4'd8:    last_top_cu = (cu_height == 4'd8) ? 7'd84 : ((cu_height >= 4'd4) ? 7'd41 : ((cu_height >= 4'd2) ? 7'd30 : 7'd27));
                4'd7:    last_top_cu = 7'd26;
                4'd6:    last_top_cu = (cu_height >= 4'd2) ? 7'd25 : 7'd22;
                4'd5:    last_top_cu = 7'd21;
                4'd4:    last_top_cu = (cu_height >= 4'd4) ? 7'd20 : ((cu_height >= 4'd2) ? 7'd9 : 7'd6);
                4'd3:    last_top_cu = 7'd5;
                4'd2:    last_top_cu = (cu_height >= 4'd2) ? 7'd4 : 7'd1;
                default: last_top_cu = 7'd0;
            endcase
        end
    endfunction

    wire [6:0] last_top    = last_top_cu(width, height);
    wire       cu_walk_end = (state == S_DRAIN) || (state == S_FLUSH);
    wire       in_cu_walk  = (state == S_CU) || (state == S_FETCH) || (state == S_OPEN) || cu_walk_end;
    wire       top_fetched = in_cu_walk && ((cu_index > last_top) ||
                             ((cu_index == last_top) && ((state == S_OPEN) || cu_walk_end)));
    wire       prefetch_window = top_fetched || (state == S_WB) || (state == S_CTUWAIT);
    wire       prefetch_early  = prefetch_window && (row != 7'd0) && (ctu_next != cols) && trusted && go;
    wire [5:0] prefetch_ctu    = (state == S_PRE) ? ctu_x : ctu_next;

    // The ninth unit, right of the CTU, is read only inside the picture.
    wire [3:0] prefetch_total = prefetch_ninth ? 4'd9 : 4'd8;
    wire       prefetch_done  = (received == prefetch_total);
    wire       prefetch_run   = ((state == S_PRE) || prefetch_permit || (issued != 4'd0)) && !prefetch_done;

    // CUs closed by their last candidate and not yet settled, at most three,
    // and the places of the last two
    reg [1:0]  outstanding;
    reg [6:0]  closed_origin;
    reg [1:0]  closed_depth;
    reg [6:0]  prior_origin;
    reg [1:0]  prior_depth;
    reg        intake_done;
    reg        wait_valid;
    reg        job_pending;
    reg        back_busy;
    wire       advance;

    // candidate intake
    // An inside CU takes candidates from the cycle the walk reaches it, also
    // while its neighbours are still to be fetched.
    wire cu_inside  = corner_in && whole_in;
    wire intake     = ((state == S_CU) && cu_inside) || (state == S_FETCH) || (state == S_OPEN);
    wire head_match = head_valid && (head[9:3] == cu_index);
    wire accept     = intake && !intake_done && head_match && bin_ready && lane_room && pricing_ready;
    wire close_now  = accept && head[10];
    wire drop_now   = head_valid && (((state == S_OPEN) && !head_match) || (state == S_IDLE) || (state == S_DONE));

    assign pop       = accept || drop_now;
    assign bin_load  = accept;
    assign bin_first = !cu_open;

    // neighbour sources
    wire [2:0] left_x     = unit_x - 3'd1;
    wire [2:0] above_y    = unit_y - 3'd1;
    wire [2:0] ar_x       = right[2:0];
    wire [5:0] ar_z       = {above_y[2], ar_x[2], above_y[1], ar_x[1], above_y[0], ar_x[0]};
    wire [8:0] ar_column  = {ctu_x, 3'd0} + {5'd0, right};

    wire left_in_map   = (unit_x != 3'd0) || (ctu_x != 6'd0);
    wire above_in_map  = (unit_y != 3'd0);
    wire above_in_line = (unit_y == 3'd0) && (row != 7'd0);
    wire ar_in_map     = (unit_y != 3'd0) && !right[3] && (right < width) && (ar_z < cu_z);
    wire ar_in_line    = (unit_y == 3'd0) && (row != 7'd0) && (ar_column < cfg_w8);

    wire [6:0] left_address  = (unit_x != 3'd0) ? {half, unit_y, left_x} : {!half, unit_y, 3'd7};
    wire [6:0] above_address = {half, above_y, unit_x};
    wire [6:0] ar_address    = {half, above_y, ar_x};

    // line-buffer units above the CTU: type, depth and motion
    reg [37:0] above_unit [0:8];

    always @(posedge clk) begin
        if (prefetch_run && mem_rvalid)
            above_unit[received] <= {mem_rdata[43:10], mem_rdata[3:0]};
    end

    // line-buffer write-back state
    reg        write_back_active;
    reg        write_back_half;
    reg [5:0]  write_back_column;
    reg [3:0]  write_back_step;
    reg        write_back_phase;
    reg        write_back_forward;

    wire write_back_yield    = prefetch_run && !write_back_step[0];
    wire walk_map_ready;
    wire write_back_map_read = !write_back_phase && !write_back_step[3] && mem_own && !write_back_yield && !walk_map_ready;

    // mode-map write job
    // A settled CU that wins writes its units in the background, so that the
    // next fetch need not wait. Fetch reads go first and see the job's unit
    // wherever the job covers them. Later reads only see a CU's bottom row
    // and right column (neighbour fetches, write-back) and its first unit
    // (update walk), so the job writes those alone, bottom row first.
    // A CU that settles while a job runs waits in a second entry, which
    // fetches also see, so the next CU's neighbour load need not wait for it.
    // Only a CU that settles while both entries are taken holds the next load.
    reg        job_active;
    reg [63:0] job_unit;
    reg [6:0]  job_origin;
    reg [1:0]  job_depth;
    reg [3:0]  job_count;
    reg [6:0]  job_address;
    reg [55:0] wait_unit;
    reg [6:0]  wait_origin;
    reg [1:0]  wait_depth;

    wire [2:0] job_mask  = 3'b111 << (2'd3 - job_depth);
    wire [2:0] wait_mask = 3'b111 << (2'd3 - wait_depth);
    wire [3:0] job_last = (job_depth == 2'd3) ? 4'd0 : ((job_depth == 2'd2) ? 4'd3 : ((job_depth == 2'd1) ? 4'd7 : 4'd15));

    function [6:0] job_place;
        input [6:0] origin;
        input [1:0] level;
        input [3:0] count;
        reg   [4:0] size;
        reg   [2:0] x;
        reg   [2:0] y;
        begin
            size = 5'd8 >> level;
            if ({1'b0, count} < size) begin
                x = count[2:0];
                y = size[2:0] - 3'd1;
            end else if ({1'b0, count} < {size[3:0], 1'b0} - 5'd1) begin
                x = size[2:0] - 3'd1;
                y = count[2:0] - size[2:0];
            end else begin
                x = 3'd0;
                y = 3'd0;
            end
            job_place = {origin[6], origin[5:3] + y, origin[2:0] + x};
        end
    endfunction

    function covered;
        input [6:0] address;
        input       active;
        input [6:0] origin;
        input [2:0] mask;
        begin
            covered = active && (address[6] == origin[6]) &&
                      (((address[5:3] ^ origin[5:3]) & mask) == 3'd0) &&
                      (((address[2:0] ^ origin[2:0]) & mask) == 3'd0);
        end
    endfunction

    // mode map
    // A fetch begins once the neighbour values of the CU before have been
    // loaded and no mode-map job is pending, so every unit it reads has
    // settled or is held by one of the two job entries, except those of the
    // last closed CU, which are taken from its settle.
    reg         fetch_held;
    wire        fetch_free = !fetch_held && !job_pending;
    // An inside CU's fetch reads from its second cycle in S_CU, once the CU
    // has been seen to be inside, so that outside and crossing CUs leave the
    // map to the update walk and the jobs. The walk may also read in the last
    // cycle of a fetch, which reads nothing.
    reg         cu_checked;
    wire        fetch_go  = (state == S_CU) && cu_checked && fetch_free;
    wire        map_block = fetch_go || ((state == S_FETCH) && (step != 6'd3)) || (state == S_WB) || (state == S_WBDONE);
    // Fetch reads are issued whether or not the unit is available or the
    // fetch follows at all, to keep the CU geometry off the map address path.
    wire        fetch_read = fetch_go || ((state == S_FETCH) && ((step == 6'd1) || (step == 6'd2)));
    wire        job_write = job_active && !fetch_read && !walk_map_grant;
    reg         map_enable;
    reg         map_write;
    reg  [6:0]  map_address;

    // The update walk may read between the write-back's reads and goes
    // first. It may also read while a unit read by the write-back is passed
    // to the shared memory, since that unit is taken from the map output in
    // the same cycle.
    wire write_back_map_busy = write_back_active && (write_back_phase || write_back_map_read);

    assign walk_map_ready = walk_map_request && !map_block && !(job_active && (job_origin[6] == walk_map_address[6]));

    always @(posedge clk) begin
        cu_checked <= (state == S_CU) && cu_inside && !fetch_go;
    end

    assign walk_map_grant = walk_map_ready;

    always @(*) begin
        map_enable  = 1'b0;
        map_write   = 1'b0;
        map_address = walk_map_address;
        if (fetch_read) begin
            map_enable  = 1'b1;
            map_address = (state == S_CU) ? left_address : ((step == 6'd1) ? above_address : ar_address);
        end else if (walk_map_grant) begin
            map_enable  = 1'b1;
        end else if (job_active) begin
            map_enable  = 1'b1;
            map_write   = 1'b1;
            map_address = job_address;
        end else if (write_back_map_busy) begin
            map_enable  = write_back_map_read;
            map_address = {write_back_half, 3'd7, write_back_step[2:0]};
        end
    end

    md_map_ram u_map (
        .clk        (clk),
        .enable     (map_enable),
        .write      (map_write),
        .address    (map_address),
        .write_data (job_unit),
        .read_data  (map_data)
    );

    // CU order of the neighbour stage
    // The walk queues a token for each fetched CU, each crossing CU and the
    // end of each CTU but the row's last, and the tokens are served in order:
    // a fetched CU's neighbour values are loaded once the CU before has
    // settled, a crossing CU settles by rule once the CU before has settled
    // and its record has left, and a CTU's end starts its line-buffer
    // write-back and update walk once its last CU has settled. So the walk
    // waits neither at a crossing CU nor for a CTU to settle.
    localparam T_CU   = 2'd0;
    localparam T_RULE = 2'd1;
    localparam T_END  = 2'd2;

    reg [10:0] token [0:7];
    reg [2:0]  token_write;
    reg [2:0]  token_read;
    reg [3:0]  token_count;
    reg        end_queued;

    wire        token_empty = (token_count == 4'd0);
    wire        token_room  = (token_count != 4'd8);
    wire [10:0] token_head  = token[token_read];
    wire        head_cu     = !token_empty && (token_head[10:9] == T_CU);
    wire        back_idle   = !set_valid && !back_busy;
    wire        push_rule   = (state == S_CU) && corner_in && !whole_in && token_room;
    wire        push_cu     = (state == S_FETCH) && (step == 6'd3);
    wire        push_end;
    wire        end_fire;
    wire        set_load;

    assign rule_settle = !token_empty && (token_head[10:9] == T_RULE) && back_idle && !rec_valid;
    assign rule_depth  = token_head[8:7];
    assign rule_cu     = token_head[6:0];

    wire token_push = push_rule || push_cu || push_end;
    wire token_pop  = rule_settle || set_load || end_fire;

    always @(posedge clk) begin
        if (token_push)
            token[token_write] <= {(push_end ? T_END : (push_rule ? T_RULE : T_CU)), depth, cu_index};
    end

    always @(posedge clk) begin
        if (clear || start) begin
            token_write <= 3'd0;
            token_read  <= 3'd0;
            token_count <= 4'd0;
            end_queued  <= 1'b0;
        end else begin
            if (token_push)
                token_write <= token_write + 3'd1;
            if (token_pop)
                token_read <= token_read + 3'd1;
            token_count <= token_count + {3'd0, token_push} - {3'd0, token_pop};
            if (push_end)
                end_queued <= 1'b1;
            else if (end_fire)
                end_queued <= 1'b0;
        end
    end

    // neighbour units: available, type, depth, intra_dir, motion
    reg  [44:0] neighbour [0:2];

    function [44:0] from_unit;
        input [63:0] value;
        begin
            from_unit = {1'b1, value[43:10], value[9:4], value[3:0]};
        end
    endfunction

    function [44:0] from_line;
        input [37:0] value;
        begin
            from_line = {1'b1, value[37:4], 6'd0, value[3:0]};
        end
    endfunction

    // forward selects, one-hot, the waiting entry before the running job
    reg fetch_from_wait;
    reg fetch_from_job;
    reg fetch_from_map;

    always @(posedge clk) begin
        fetch_from_wait <= covered(map_address, wait_valid, wait_origin, wait_mask);
        fetch_from_job  <= !covered(map_address, wait_valid, wait_origin, wait_mask) &&
                           covered(map_address, job_active, job_origin, job_mask);
        fetch_from_map  <= !covered(map_address, wait_valid, wait_origin, wait_mask) &&
                           !covered(map_address, job_active, job_origin, job_mask);
    end

    wire [63:0] fetched = ({64{fetch_from_wait}} & {8'd0, wait_unit}) |
                          ({64{fetch_from_job}} & job_unit) |
                          ({64{fetch_from_map}} & map_data);

    always @(posedge clk) begin
        if (state == S_FETCH) begin
            if (step == 6'd1)
                neighbour[0] <= left_in_map ? from_unit(fetched) : 45'd0;
            if (step == 6'd2)
                neighbour[1] <= above_in_map ? from_unit(fetched) : (above_in_line ? from_line(above_unit[{1'b0, unit_x}]) : 45'd0);
            if (step == 6'd3)
                neighbour[2] <= ar_in_map ? from_unit(fetched) : (ar_in_line ? from_line(above_unit[right]) : 45'd0);
        end
    end

    // fetched CU, waiting for its neighbour values to be loaded
    reg [2:0] patch;
    reg [1:0] fetched_depth;
    reg       fetched_top;
    reg [5:0] fetched_z;
    reg [6:0] fetched_cu;
    reg [6:0] fetched_origin;
    reg [5:0] fetched_ctu_x;
    reg       last_write;
    reg [6:0] set_origin;

    // the CU closed before this one
    wire [6:0] before_origin = intake_done ? prior_origin : closed_origin;
    wire [1:0] before_depth  = intake_done ? prior_depth : closed_depth;
    wire [2:0] before_mask   = 3'b111 << (2'd3 - before_depth);

    always @(posedge clk) begin
        if ((state == S_FETCH) && (step == 6'd3)) begin
            patch[0]       <= left_in_map && covered(left_address, 1'b1, before_origin, before_mask);
            patch[1]       <= above_in_map && covered(above_address, 1'b1, before_origin, before_mask);
            patch[2]       <= ar_in_map && covered(ar_address, 1'b1, before_origin, before_mask);
            fetched_depth  <= depth;
            fetched_top    <= (unit_y == 3'd0);
            fetched_z      <= cu_z;
            fetched_cu     <= cu_index;
            fetched_origin <= {half, unit_y, unit_x};
            fetched_ctu_x  <= ctu_x;
        end
    end

    // A unit inside the last closed CU is replaced by that CU's unit if it
    // won; when it was split, the map holds its children's units. The settle
    // keeps that unit until the next CU's first candidate is costed, which is
    // after this load.
    wire        unit_written = settled ? settled_write : last_write;
    wire [44:0] near [0:2];

    genvar v;
    generate
        for (v = 0; v < 3; v = v + 1) begin : g_near
            assign near[v] = (patch[v] && unit_written) ? from_unit(unit) : neighbour[v];
        end
    endgenerate

    // A load waits while a mode-map job is pending, because that job takes
    // its unit from the settle and its place from these values.
    assign set_load = head_cu && !set_valid && (!back_busy || settled) && !job_pending &&
                      !(settled && settled_write && job_active && wait_valid);

    // neighbour-derived values
    wire        left_ok   = near[0][44];
    wire        above_ok  = near[1][44];
    wire [1:0]  left_type  = near[0][1:0];
    wire [1:0]  above_type = near[1][1:0];
    wire [1:0]  new_split_inc = {1'b0, left_ok && (near[0][3:2] > fetched_depth)} +
                                {1'b0, above_ok && (near[1][3:2] > fetched_depth)};
    wire [1:0]  new_skip_inc  = {1'b0, left_ok && (left_type == 2'd0)} +
                                {1'b0, above_ok && (above_type == 2'd0)};

    reg [101:0] new_list;
    reg [1:0]   new_count;
    integer     n;

    always @(*) begin
        new_list  = 102'd0;
        new_count = 2'd0;
        for (n = 0; n < 2; n = n + 1) begin
            if (near[n][44] && near[n][1:0] != 2'd3) begin
                case (new_count)
                    2'd0:    new_list[33:0]   = near[n][43:10];
                    default: new_list[67:34]  = near[n][43:10];
                endcase
                new_count = new_count + 2'd1;
            end
        end
        if (near[2][44] && near[2][1:0] != 2'd3) begin
            case (new_count)
                2'd0:    new_list[33:0]   = near[2][43:10];
                2'd1:    new_list[67:34]  = near[2][43:10];
                default: new_list[101:68] = near[2][43:10];
            endcase
            new_count = new_count + 2'd1;
        end
    end

    wire [5:0] cand_a = (left_ok && left_type == 2'd3) ? near[0][9:4] : 6'd1;
    wire [5:0] cand_b = (above_ok && above_type == 2'd3 && !fetched_top) ? near[1][9:4] : 6'd1;
    wire [5:0] cand_a_down = 6'd2 + ((cand_a + 6'd29) & 6'd31);
    wire [5:0] cand_a_up   = 6'd2 + ((cand_a - 6'd1) & 6'd31);
    reg  [17:0] new_mpm;

    always @(*) begin
        if (cand_a == cand_b) begin
            if (cand_a < 6'd2)
                new_mpm = {6'd26, 6'd1, 6'd0};
            else
                new_mpm = {cand_a_up, cand_a_down, cand_a};
        end else begin
            if (cand_a != 6'd0 && cand_b != 6'd0)
                new_mpm = {6'd0, cand_b, cand_a};
            else if (cand_a != 6'd1 && cand_b != 6'd1)
                new_mpm = {6'd1, cand_b, cand_a};
            else
                new_mpm = {6'd26, cand_b, cand_a};
        end
    end

    always @(posedge clk) begin
        if (set_load) begin
            split_inc     <= new_split_inc;
            skip_inc      <= new_skip_inc;
            motion_list   <= new_list;
            motion_count  <= new_count;
            mpm_list      <= new_mpm;
            closing_depth <= fetched_depth;
            closing_cu    <= fetched_cu;
            set_origin    <= fetched_origin;
            settle_ctu_x  <= fetched_ctu_x;
        end
    end

    // CU in the neighbour stage
    always @(posedge clk) begin
        if (clear || start) begin
            fetch_held <= 1'b0;
            set_valid  <= 1'b0;
            back_busy  <= 1'b0;
        end else begin
            if ((state == S_FETCH) && (step == 6'd3))
                fetch_held <= 1'b1;
            else if (set_load)
                fetch_held <= 1'b0;
            if (set_load)
                set_valid <= 1'b1;
            else if (set_take_last)
                set_valid <= 1'b0;
            if (set_take_last)
                back_busy <= 1'b1;
            else if (settled)
                back_busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (settled)
            last_write <= settled_write;
    end

    always @(posedge clk) begin
        if (clear || start)
            outstanding <= 2'd0;
        else
            outstanding <= outstanding + {1'b0, close_now} - {1'b0, settled};
    end

    always @(posedge clk) begin
        if (close_now) begin
            closed_origin <= {half, unit_y, unit_x};
            closed_depth  <= depth;
            prior_origin  <= closed_origin;
            prior_depth   <= closed_depth;
        end
    end

    // A CU closed before its fetch has ended is left when the fetch ends.
    always @(posedge clk) begin
        if (clear || start || advance || (state == S_CTUWAIT))
            intake_done <= 1'b0;
        else if (close_now && (state != S_OPEN))
            intake_done <= 1'b1;
    end

    // A last candidate enters the neighbour stage only once the record before
    // has left and no mode-map job is pending, since the settle keeps one
    // record and one pending unit.
    assign hold_last = rec_valid || job_pending;

    // saved split_inc per node with children, for the update walk
    assign split_write  = set_load && (fetched_depth != 2'd3);
    assign split_parity = fetched_origin[6];
    assign split_value = new_split_inc;
    assign split_node  = (fetched_depth == 2'd0) ? 5'd0 :
                         ((fetched_depth == 2'd1) ? 5'd1 + {3'd0, fetched_z[5:4]} : 5'd5 + {1'b0, fetched_z[5:2]});

    // split penalty of the closing CU
    wire [7:0] split_state = pricing[8 * split_inc +: 8];
    wire [7:0] split_rate;
    reg  [7:0] split_rate_q;

    md_bin_cost u_split_cost (
        .state (split_state),
        .bin   (1'b1),
        .cost  (split_rate)
    );

    wire [23:0] penalty_product = cfg_lambda * split_rate_q;

    // Priced right after the load and then held, since the next CTU's copy
    // may replace the pricing set before this CU settles.
    reg [1:0] penalty_step;

    always @(posedge clk) begin
        if (clear)
            penalty_step <= 2'd0;
        else
            penalty_step <= {penalty_step[0], set_load};
    end

    always @(posedge clk) begin
        if (penalty_step[0])
            split_rate_q <= split_rate;
        if (penalty_step[1])
            penalty <= penalty_product[23:9];
    end

    // post-order successor
    reg [1:0] child_position;

    always @(*) begin
        case (depth)
            2'd3:    child_position = cu_z[1:0];
            2'd2:    child_position = cu_z[3:2];
            default: child_position = cu_z[5:4];
        endcase
    end

    // successor of an outside subtree
    // An outside CU is only entered as the first 8x8 of a sibling subtree,
    // because an outside parent shares its corner with its first child. Every
    // CU of that subtree is outside, so the step goes straight to the CU after
    // the subtree's root, in the same cycle.
    wire       outside_32       = (cu_z[3:0] == 4'd0);
    wire       outside_16       = (cu_z[1:0] == 2'd0);
    wire [6:0] outside_index    = cu_index + (outside_32 ? 7'd21 : (outside_16 ? 7'd5 : 7'd1));
    wire [1:0] outside_depth    = outside_32 ? 2'd1 : (outside_16 ? 2'd2 : 2'd3);
    wire [1:0] outside_position = outside_32 ? cu_z[5:4] : (outside_16 ? cu_z[3:2] : cu_z[1:0]);
    wire [5:0] outside_sibling  = cu_z + (outside_32 ? 6'd16 : (outside_16 ? 6'd4 : 6'd1));
    wire [5:0] outside_parent   = outside_32 ? 6'd0 : (outside_16 ? {cu_z[5:4], 4'd0} : {cu_z[5:2], 2'd0});

    wire [5:0] sibling_z = cu_z + ((depth == 2'd3) ? 6'd1 : ((depth == 2'd2) ? 6'd4 : 6'd16));
    wire [5:0] parent_z  = (depth == 2'd3) ? {cu_z[5:2], 2'd0} : ((depth == 2'd2) ? {cu_z[5:4], 4'd0} : 6'd0);

    // end of a CTU that is not the row's last
    // The next CTU's copy is asked for once this CTU's candidates are priced,
    // and after the update walk of the CTU before was asked for, so the copy
    // still takes the state after the walks of the CTUs before that one.
    reg       end_half;
    reg [5:0] end_ctu_x;
    reg [3:0] end_width;
    reg [3:0] end_height;

    wire flush_ok = (state == S_FLUSH) && all_priced && !cmd_valid && !end_queued && token_room;

    assign push_end = flush_ok;

    // The snapshot holds its next burst while a copy is about to be asked for,
    // so that the copy need not wait behind a whole burst. In the last row,
    // where no row loads the snapshot, it also holds while the walk steps over
    // CUs that take no candidates, because the copy can follow the last of
    // them by one cycle.
    assign copy_near = ((state == S_FLUSH) && !cmd_valid) || (last_row && (state == S_CU) && !cu_inside);

    assign end_fire = !token_empty && (token_head[10:9] == T_END) && back_idle && !cmd_valid && !job_pending && !wait_valid &&
                      !write_back_active;

    always @(posedge clk) begin
        if (push_end) begin
            end_half   <= half;
            end_ctu_x  <= ctu_x;
            end_width  <= width;
            end_height <= height;
        end
    end

    // line-buffer write-back
    // The bottom units of a settled CTU are written back while the next CTU
    // starts, so ctu_done counts the CTU only when the last one has gone. A
    // unit comes from the job while the job covers it, and no new line-buffer
    // entry is begun while the prefetch has reads to issue.
    wire write_back_start  = ((state == S_WB) || end_fire) && !write_back_active;
    wire write_back_covered = covered({write_back_half, 3'd7, write_back_step[2:0]}, job_active, job_origin, job_mask);
    wire write_back_read   = write_back_active && write_back_map_read && !fetch_read && (!job_active || write_back_covered);
    wire write_back_load   = write_back_active && write_back_phase && mem_free;
    wire write_back_finish = write_back_active && write_back_step[3] && mem_free;
    wire prefetch_load     = prefetch_run && mem_own && mem_free && (issued != prefetch_total) &&
                             !(write_back_active && (write_back_step[0] || write_back_phase));

    always @(posedge clk) begin
        if (clear || start) begin
            write_back_active <= 1'b0;
            write_back_phase  <= 1'b0;
        end else if (write_back_start) begin
            write_back_active <= 1'b1;
            write_back_half   <= (state == S_WB) ? half : end_half;
            write_back_column <= (state == S_WB) ? ctu_x : end_ctu_x;
            write_back_step   <= 4'd0;
            write_back_phase  <= 1'b0;
        end else if (write_back_finish) begin
            write_back_active <= 1'b0;
        end else if (write_back_read) begin
            write_back_phase   <= 1'b1;
            write_back_forward <= job_active;
        end else if (write_back_phase) begin
            write_back_phase <= 1'b0;
            if (mem_free)
                write_back_step <= write_back_step + 4'd1;
        end
    end

    // The count of the next CTU is held from the edge that starts it, since
    // ctu_next then moves on.
    wire prefetch_hold = (state == S_PRE) || ((state == S_CTUWAIT) && ctu_ready);

    always @(posedge clk) begin
        if (!prefetch_hold)
            prefetch_ninth <= ({ctu_next, 3'd0} + 9'd8 < cfg_w8);
    end

    // prefetch counts, cleared when the CTU takes the units into use
    // The last unit can come in at the edge that enters S_PRE.
    wire prefetch_last    = (state == S_PRE) && (prefetch_done || (mem_rvalid && (received == prefetch_total - 4'd1)));
    wire prefetch_consume = ((state == S_CTUWAIT) && ctu_ready && prefetch_done) || prefetch_last;

    always @(posedge clk) begin
        if (clear || start || prefetch_consume) begin
            issued          <= 4'd0;
            received        <= 4'd0;
            prefetch_permit <= 1'b0;
        end else begin
            prefetch_permit <= prefetch_early;
            if (prefetch_load)
                issued <= issued + 4'd1;
            if (prefetch_run && mem_rvalid)
                received <= received + 4'd1;
        end
    end

    // shared-memory jobs: prefetch reads and write-back
    assign mem_want         = prefetch_run || write_back_active;
    assign mem_load         = prefetch_load || write_back_load;
    assign mem_load_address = write_back_phase ? {write_back_column, write_back_step[2:0]} : {prefetch_ctu, 3'd0} + {5'd0, issued};
    assign mem_load_write   = write_back_phase;
    assign mem_load_last    = !write_back_phase || write_back_step[0];
    assign mem_load_data    = write_back_forward ? job_unit : map_data;

    // gating: only with nothing in flight and nothing started at this edge
    reg waiting;

    always @(*) begin
        case (state)
            S_IDLE:    waiting = !start;
            S_DONE:    waiting = 1'b1;
            S_ROW:     waiting = !row_ready;
            S_CTUWAIT: waiting = !ctu_ready;
            S_OPEN:    waiting = !cu_open && !head_valid;
            default:   waiting = 1'b0;
        endcase
    end

    always @(posedge clk) begin
        if (clear)
            gate_ok <= 1'b0;
        else
            gate_ok <= waiting && !rec_valid && !context_busy && !cmd_valid && !job_active && !wait_valid && !job_pending && !write_back_active &&
                       (outstanding == 2'd0) && token_empty && !prefetch_run && !(prefetch_early && !prefetch_done);
    end

    // mode-map jobs
    // A winning CU whose settle meets a job still writing is kept in the
    // waiting entry until that one has finished. When that entry is taken
    // too, the CU holds its own in the settle until the entry frees. The
    // next CU's neighbour values are not loaded meanwhile, so no candidate
    // can change the settled unit.
    wire job_settle = settled && settled_write;
    wire job_resume = wait_valid && !job_active;
    wire job_start  = job_settle && !job_active && !wait_valid;
    wire job_queue  = (job_settle || job_pending) && (job_active != wait_valid);

    always @(posedge clk) begin
        if (clear || start)
            job_pending <= 1'b0;
        else if (job_settle && job_active && wait_valid)
            job_pending <= 1'b1;
        else if (job_queue)
            job_pending <= 1'b0;
    end

    // The walk moves on at a CU's last candidate, but the CTU ends only once
    // its last CU has settled and its job has started.
    wire fetch_end  = push_cu && (intake_done || close_now);
    wire leave      = ((close_now && (state == S_OPEN)) || fetch_end || push_rule) && (cu_index != 7'd84);
    wire drain_done = (state == S_DRAIN) && token_empty && (outstanding == 2'd0) && !job_pending && !wait_valid && !cmd_valid;

    assign advance = drain_done || leave;

    always @(posedge clk) begin
        if (clear || start) begin
            job_active <= 1'b0;
        end else if (job_resume) begin
            job_active  <= 1'b1;
            job_unit    <= {8'd0, wait_unit};
            job_origin  <= wait_origin;
            job_depth   <= wait_depth;
            job_count   <= 4'd0;
            job_address <= job_place(wait_origin, wait_depth, 4'd0);
        end else if (job_start) begin
            job_active  <= 1'b1;
            job_unit    <= unit;
            job_origin  <= set_origin;
            job_depth   <= closing_depth;
            job_count   <= 4'd0;
            job_address <= job_place(set_origin, closing_depth, 4'd0);
        end else if (job_write) begin
            job_count   <= job_count + 4'd1;
            job_address <= job_place(job_origin, job_depth, job_count + 4'd1);
            if (job_count == job_last)
                job_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (clear || start)
            wait_valid <= 1'b0;
        else if (job_queue)
            wait_valid <= 1'b1;
        else if (job_resume)
            wait_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (job_queue) begin
            wait_unit   <= unit[55:0];
            wait_origin <= set_origin;
            wait_depth  <= closing_depth;
        end
    end

    // sequencing
    always @(posedge clk) begin
        if (clear) begin
            state       <= S_IDLE;
            row_valid   <= 1'b0;
            row         <= 7'd0;
            ctu_next    <= 6'd0;
            ctu_done    <= 6'd0;
            ctu_x       <= 6'd0;
            stable      <= 2'd0;
            wait_go     <= 1'b0;
            cmd_valid   <= 1'b0;
            cu_open     <= 1'b0;
            drop_toggle <= 1'b0;
        end else if (start) begin
            cols      <= cfg_w8[8:3] + {5'd0, (cfg_w8[2:0] != 3'd0)};
            rows      <= picture_rows;
            row       <= {5'd0, engine_id};
            row_valid <= ({5'd0, engine_id} < picture_rows);
            last_row  <= ({5'd0, engine_id} + 7'd1 == picture_rows);
            ctu_next  <= 6'd0;
            ctu_done  <= 6'd0;
            stable    <= 2'd0;
            wait_go   <= 1'b0;
            cmd_valid <= 1'b0;
            cu_open   <= 1'b0;
            state     <= S_ROW;
        end else begin
            if (stable != 2'd2)
                stable <= stable + 2'd1;
            if (drop_now)
                drop_toggle <= !drop_toggle;
            if (accept)
                cu_open <= !head[10];
            if (write_back_finish)
                ctu_done <= ctu_done + 6'd1;
            if (cmd_ack)
                cmd_valid <= 1'b0;
            if (end_fire) begin
                cmd_valid  <= 1'b1;
                cmd_row    <= 1'b0;
                cmd_init   <= 1'b0;
                cmd_copy   <= 1'b0;
                cmd_walk   <= 1'b1;
                cmd_snap   <= (end_ctu_x == 6'd1);
                cmd_slot   <= row[2:0];
                cmd_parity <= end_half;
                cmd_width  <= end_width;
                cmd_height <= end_height;
            end

            case (state)
                S_ROW: begin
                    if (!row_valid) begin
                        state <= S_DONE;
                    end else if (row_ready) begin
                        cmd_valid  <= 1'b1;
                        cmd_row    <= 1'b1;
                        cmd_init   <= use_init;
                        cmd_copy   <= 1'b1;
                        cmd_walk   <= 1'b0;
                        cmd_snap   <= 1'b0;
                        cmd_slot   <= row[2:0] - 3'd1;
                        state      <= S_ROWWAIT;
                    end
                end

                S_ROWWAIT: begin
                    if (!cmd_valid && pricing_ready) begin
                        wait_go <= 1'b1;
                        state   <= S_CTUWAIT;
                    end
                end

                S_CTUWAIT: begin
                    if (ctu_ready) begin
                        wait_go  <= 1'b0;
                        ctu_x    <= ctu_next;
                        ctu_next <= ctu_next + 6'd1;
                        stable   <= 2'd0;
                        width    <= next_width;
                        height   <= row_height;
                        cu_index <= 7'd0;
                        cu_z     <= 6'd0;
                        depth    <= 2'd3;
                        step     <= 6'd0;
                        state    <= ((row != 7'd0) && !prefetch_done) ? S_PRE : S_CU;
                    end
                end

                S_PRE: begin
                    if (prefetch_last)
                        state <= S_CU;
                end

                S_CU: begin
                    step <= 6'd1;
                    if (!corner_in) begin
                        step     <= 6'd0;
                        cu_index <= outside_index;
                        if (outside_position != 2'd3) begin
                            cu_z  <= outside_sibling;
                            depth <= 2'd3;
                        end else begin
                            cu_z  <= outside_parent;
                            depth <= outside_depth - 2'd1;
                        end
                    end else if (!whole_in) begin
                        if (push_rule && (cu_index == 7'd84))
                            state <= last_ctu ? S_DRAIN : S_FLUSH;
                    end else if (fetch_go) begin
                        state <= S_FETCH;
                    end
                end

                S_FETCH: begin
                    step <= step + 6'd1;
                    if (step == 6'd3) begin
                        if (!(intake_done || close_now))
                            state <= S_OPEN;
                        else if (cu_index == 7'd84)
                            state <= last_ctu ? S_DRAIN : S_FLUSH;
                    end
                end

                S_OPEN: begin
                    if (close_now && (cu_index == 7'd84))
                        state <= last_ctu ? S_DRAIN : S_FLUSH;
                end

                S_FLUSH: begin
                    if (flush_ok) begin
                        cmd_valid <= 1'b1;
                        cmd_row   <= 1'b0;
                        cmd_init  <= 1'b0;
                        cmd_copy  <= 1'b1;
                        cmd_walk  <= 1'b0;
                        cmd_snap  <= 1'b0;
                        wait_go   <= 1'b1;
                        state     <= S_CTUWAIT;
                    end
                end

                S_WB: begin
                    if (!write_back_active) begin
                        if (last_ctu) begin
                            state <= S_WBDONE;
                        end else begin
                            wait_go <= 1'b1;
                            state   <= S_CTUWAIT;
                        end
                    end
                end

                S_WBDONE: begin
                    if (!write_back_active)
                        state <= S_ROWEND;
                end

                S_ROWEND: begin
                    if (!cmd_valid && !context_busy) begin
                        row       <= row + 7'd4;
                        row_valid <= (row + 7'd4 < rows);
                        last_row  <= (row + 7'd5 == rows);
                        ctu_next  <= 6'd0;
                        ctu_done  <= 6'd0;
                        stable    <= 2'd0;
                        state     <= S_ROW;
                    end
                end

                default: begin
                end
            endcase

            if (advance) begin
                step <= 6'd0;
                if (cu_index == 7'd84) begin
                    cmd_valid  <= 1'b1;
                    cmd_row    <= 1'b0;
                    cmd_init   <= 1'b0;
                    cmd_copy   <= !last_ctu;
                    cmd_walk   <= !last_ctu || (ctu_x == 6'd1);
                    cmd_snap   <= (ctu_x == 6'd1);
                    cmd_slot   <= row[2:0];
                    cmd_parity <= half;
                    cmd_width  <= width;
                    cmd_height <= height;
                    state      <= S_WB;
                end else begin
                    cu_index <= cu_index + 7'd1;
                    if (child_position != 2'd3) begin
                        cu_z  <= sibling_z;
                        depth <= 2'd3;
                    end else begin
                        cu_z  <= parent_z;
                        depth <= depth - 2'd1;
                    end
                    state <= S_CU;
                end
            end
        end
    end

endmodule
