// CARPO-MD top-level self-checking testbench
`timescale 1ns/1ps

module carpo_md_tb;

  localparam integer MAX_BEATS = 262144;
  localparam integer MAX_RECORDS = 16384;
  localparam integer MAX_CTU_ROWS = 64;
  localparam integer MAX_CTU_COLS = 64;
  localparam integer LATENCY_BOUND = 32;
  localparam integer ROW_PAUSE_CYCLES = 600;

  // Rated input of one engine: a beat of two candidates every
  // 2 * ceil(16 / LANES) core cycles
`ifdef CARPO_LANES
  localparam integer LANES = `CARPO_LANES;
`else
  localparam integer LANES = 2;
`endif
  localparam integer RATED_BEAT_CYCLES = 2 * ((16 + LANES - 1) / LANES);
  localparam [31:0] ARMED = 32'h5a17_c0de;

  // Edge of a reset, counted from its first, from which the ports behind it
  // must stand still: the ready outputs for clk_core and clk_half, dec_valid
  // for clk_qtr
  localparam integer CORE_RESET_READY_EDGE = 5;
  localparam integer HALF_RESET_READY_EDGE = 3;
  localparam integer QTR_RESET_VALID_EDGE = 3;

  localparam [7:0] REG_CTRL = 8'h00;
  localparam [7:0] REG_STATUS = 8'h04;
  localparam [7:0] REG_LAMBDA = 8'h08;
  localparam [7:0] REG_QP = 8'h0c;
  localparam [7:0] REG_WIDTH = 8'h10;
  localparam [7:0] REG_HEIGHT = 8'h14;
  localparam [7:0] REG_CAND_COUNT = 8'h18;
  localparam [7:0] REG_REC_COUNT = 8'h1c;
  localparam [7:0] REG_ERR_COUNT = 8'h20;
  localparam [7:0] REG_ID = 8'h24;
  localparam [31:0] ID_VALUE = 32'h434d_4401;

  localparam [31:0] STATUS_BUSY = 32'h1;
  localparam [31:0] STATUS_DONE = 32'h2;
  localparam [31:0] STATUS_ERR = 32'h4;
  localparam [31:0] STATUS_CFG_ERR = 32'h8;

  // scoreboard modes
  localparam integer SB_IDLE = 0;
  localparam integer SB_PICTURE = 1;
  localparam integer SB_ABANDONED = 2;

  // Ports
  reg clk_core;
  reg scan_clk;
  reg rst_core_n;
  reg rst_half_n;
  reg rst_qtr_n;
  reg sync_pulse;
  reg test_mode;
  reg scan_en;
  reg [19:0] scan_in;
  wire [19:0] scan_out;
  reg cand_valid;
  reg [255:0] cand_data;
  wire cand_ready;
  reg axi_awvalid;
  reg [7:0] axi_awaddr;
  wire axi_awready;
  reg axi_wvalid;
  reg [31:0] axi_wdata;
  reg [3:0] axi_wstrb;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  reg axi_bready;
  reg axi_arvalid;
  reg [7:0] axi_araddr;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  reg axi_rready;
  wire dec_valid;
  wire [127:0] dec_data;
  reg dec_ready;
  wire clk_qtr_out;

  carpo_md dut (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .rst_qtr_n(rst_qtr_n),
    .sync_pulse(sync_pulse),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_ready(cand_ready),
    .axi_awvalid(axi_awvalid),
    .axi_awaddr(axi_awaddr),
    .axi_awready(axi_awready),
    .axi_wvalid(axi_wvalid),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wready(axi_wready),
    .axi_bvalid(axi_bvalid),
    .axi_bresp(axi_bresp),
    .axi_bready(axi_bready),
    .axi_arvalid(axi_arvalid),
    .axi_araddr(axi_araddr),
    .axi_arready(axi_arready),
    .axi_rvalid(axi_rvalid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rready(axi_rready),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .dec_ready(dec_ready),
    .clk_qtr_out(clk_qtr_out)
  );

  // Run control
  string test_name;
  string case_root;
  string case_name;
  integer seed;
  integer max_errors;
  integer error_count;
  integer max_cycles;
  reg trace;
  integer stall_cycles;
  reg finished;
  reg [31:0] armed;
  reg [31:0] rng_state;

  // Core clock
  real period_ns;
  real high_ns;
  real low_ns;
  reg core_stop;
  real scan_period_ns;

  initial begin
    clk_core = 1'b0;
    core_stop = 1'b0;
    period_ns = 1.111;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    high_ns = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk_core = !core_stop;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  // Peer dividers
  // The peers on the candidate and AXI ports divide clk_core by the block's
  // own rule, so the bench knows before every core edge whether it is a
  // clk_half or clk_qtr edge. All drives change at the falling clk_core edge.
  // With test_mode high every divider of the chip runs on scan_clk, which the
  // bench holds low while clk_core runs, so the peers stand still.
  reg [1:0] peer_count;
  reg [1:0] peer_hold;
  reg peer_sync_q;
  wire resets_all = !rst_core_n && !rst_half_n && !rst_qtr_n;
  wire peer_load = peer_sync_q && (resets_all || peer_count == 2'd3);
  wire [1:0] peer_next = test_mode ? peer_count :
                         peer_load ? 2'd0 :
                         peer_sync_q ? peer_count :
                         (peer_hold != 2'd0) ? peer_count :
                         peer_count + 2'd1;
  wire half_edge_next = peer_count[0] && !peer_next[0];
  wire qtr_edge_next = peer_count[1] && !peer_next[1];
  wire peer_qtr = !peer_count[1];

  always @(posedge clk_core) begin
    peer_half_rose <= half_edge_next;
    if (!test_mode) begin
      peer_sync_q <= sync_pulse;
      peer_count <= peer_next;
      if (peer_load) begin
        peer_hold <= 2'd0;
      end else if (peer_sync_q) begin
        peer_hold <= peer_count;
      end else if (peer_hold != 2'd0) begin
        peer_hold <= peer_hold - 2'd1;
      end
    end
  end

  // Case data
  reg [31:0] cfg [0:7];
  reg [255:0] beats [0:MAX_BEATS-1];
  reg [127:0] recs [0:MAX_RECORDS-1];
  integer case_width;
  integer case_height;
  integer case_lambda;
  integer case_qp;
  integer n_beats;
  integer n_records;
  integer n_drops;
  integer n_taken;
  integer ctu_cols;
  integer ctu_rows;

  // Scoreboard
  integer exp_list [0:3][0:MAX_RECORDS-1];
  integer exp_count [0:3];
  integer exp_next [0:3];
  integer sb_mode;
  integer sb_allowance;
  integer sb_loss_allowed;
  integer records_ok;
  integer records_wrong;
  integer records_lost;
  integer records_after_abandon;
  integer records_taken;

  // Latency and CTU timing
  reg latency_on;
  integer last_edge [0:3][0:MAX_RECORDS-1];
  reg [6:0] last_cu [0:3][0:MAX_RECORDS-1];
  integer last_cands [0:3][0:MAX_RECORDS-1];
  integer open_cands [0:3];
  integer last_push [0:3];
  integer last_pop [0:3];
  integer latency_max;
  integer latency_sum;
  integer latency_count;
  integer latency_misses;
  reg     latency_judged;
  integer latency_beyond_worst;
  integer latency_worst;
  integer latency_expected;
  reg [127:0] latency_max_record;
  integer latency_max_cands;
  integer latency_ctu_max [0:MAX_CTU_ROWS-1][0:MAX_CTU_COLS-1];
  reg [6:0] latency_ctu_max_cu [0:MAX_CTU_ROWS-1][0:MAX_CTU_COLS-1];
  integer latency_single_max;
  integer latency_multi_max;
  integer record_taken_edge;
  integer ctu_done_edge [0:MAX_CTU_ROWS-1][0:MAX_CTU_COLS-1];

  // Candidate source
  reg src_on;
  reg src_probe;
  reg src_done;
  reg src_taken;
  integer src_ptr;
  integer src_end;
  integer src_gap;
  integer src_pace;
  integer src_pace_last;
  reg src_gate;
  integer src_gate_from;
  reg src_spaced;
  reg [7:0] beat_spacing [0:MAX_BEATS-1];
  integer src_pause_beat;
  integer src_pause_engine;
  integer src_last_accept;
  integer beats_taken;
  integer src_tail_gap;
  reg stale_on;
  reg [255:0] stale_beat;
  integer start_write_edge;

  // Decision sink
  reg sink_hold;
  reg sink_keep_last;
  integer sink_percent;

  // AXI manager
  integer axi_ready_percent;

  // Monitor state
  integer core_cycle;
  integer progress_edge;
  integer aw_count;
  integer w_count;
  integer b_count;
  integer ar_count;
  integer r_count;
  integer aw_edge;
  integer ar_edge;
  reg b_wait;
  reg [1:0] b_held;
  reg r_wait;
  reg [33:0] r_held;
  reg dec_wait;
  reg [127:0] dec_held;
  reg dec_loadable;
  integer dec_prev_edge;
  integer core_low_edges;
  integer half_low_edges;
  integer qtr_low_edges;
  reg half_port_prev;
  reg qtr_port_prev;
  reg clock_check_on;
  integer rise_after;
  reg x_check_on;
  integer qtr_rise_dut;
  integer qtr_rise_peer;
  reg clk_qtr_out_prev;
  reg peer_qtr_prev;
  reg peer_half_rose;
  reg [41:0] half_outputs_prev;

  // Utility tasks
  function automatic [31:0] random_word;
    reg [31:0] x;
    x = rng_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    rng_state = x;
    random_word = x;
  endfunction

  function automatic bit chance(input integer percent);
    chance = (random_word() % 100) < percent;
  endfunction

  function automatic integer min2(input integer a, input integer b);
    min2 = (a < b) ? a : b;
  endfunction

  function automatic string record_text(input [127:0] r);
    record_text = $sformatf("cu %0d engine %0d ctu (%0d,%0d) split %0d rule %0d type %0d cost %0d rate %0d [%h]",
                            r[6:0], r[8:7], r[14:9], r[21:15], r[22], r[23], r[25:24], r[101:70], r[123:102], r);
  endfunction

  task automatic finish_run;
    if (!finished) begin
      finished = 1'b1;
      if (error_count != 0) begin
        $display("BENCH FAIL: test %s, %0d errors", test_name, error_count);
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    end
  endtask

  task automatic error(input string text);
    if (!finished) begin
      error_count = error_count + 1;
      $display("ERROR at %0.1f ns, core cycle %0d, case %s: %s", $realtime, core_cycle, case_name, text);
      if (error_count >= max_errors) begin
        finish_run();
      end
    end
  endtask

  // Latency misses
  task automatic latency_error(input string text);
    if (!finished) begin
      error_count = error_count + 1;
      $display("ERROR at %0.1f ns, core cycle %0d, case %s: %s", $realtime, core_cycle, case_name, text);
    end
  endtask

  task automatic note(input string text);
    $display("[%0d] %s", core_cycle, text);
  endtask

  task automatic wait_cycles(input integer count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_qtr_pre;
    do begin
      @(negedge clk_core);
    end while (!qtr_edge_next);
  endtask

  // Returns one core cycle before the falling edge that precedes a clk_qtr
  // edge, so that requests posted now reach the ports in time for that edge.
  task automatic wait_before_qtr_pre;
    do begin
      @(negedge clk_core);
    end while (!(peer_count == 2'd2 && peer_hold == 2'd0 && !peer_sync_q && !sync_pulse));
  endtask

  task automatic scoreboard_report;
    integer e;
    for (e = 0; e < 4; e = e + 1) begin
      if (exp_next[e] < exp_count[e]) begin
        note($sformatf("engine %0d: %0d of %0d records taken, next expected %s", e, exp_next[e], exp_count[e],
                       record_text(recs[exp_list[e][exp_next[e]]])));
      end else begin
        note($sformatf("engine %0d: all %0d records taken", e, exp_count[e]));
      end
    end
    note($sformatf("beats taken %0d of %0d, records taken %0d", beats_taken, n_beats, records_taken));
  endtask

  // Case loading
  task automatic load_case(input string name);
    string dir;
    integer i;
    integer e;
    reg [127:0] r;
    case_name = name;
    dir = {case_root, "/", name};
    for (i = 0; i < 8; i = i + 1) begin
      cfg[i] = 32'd0;
    end
    $readmemh({dir, "/cfg.hex"}, cfg);
    case_width = cfg[0];
    case_height = cfg[1];
    case_lambda = cfg[2];
    case_qp = cfg[3];
    n_beats = cfg[4];
    n_records = cfg[5];
    n_drops = cfg[6];
    n_taken = cfg[7];
    if (case_width < 8 || case_width > 3840 || case_height < 8 || case_height > 4096 || n_beats < 1 ||
        n_beats > MAX_BEATS || n_records < 1 || n_records > MAX_RECORDS) begin
      error($sformatf("case %s: configuration out of range (%0d x %0d, %0d beats, %0d records)", name, case_width,
                      case_height, n_beats, n_records));
      finish_run();
    end
    ctu_cols = (case_width + 63) / 64;
    ctu_rows = (case_height + 63) / 64;
    $readmemh({dir, "/beats.hex"}, beats, 0, n_beats - 1);
    $readmemh({dir, "/recs.hex"}, recs, 0, n_records - 1);
    for (e = 0; e < 4; e = e + 1) begin
      exp_count[e] = 0;
      exp_next[e] = 0;
    end
    for (i = 0; i < n_records; i = i + 1) begin
      r = recs[i];
      e = r[8:7];
      exp_list[e][exp_count[e]] = i;
      exp_count[e] = exp_count[e] + 1;
    end
    note($sformatf("case %s: %0d x %0d, lambda 0x%0h, qp %0d, %0d beats, %0d records (%0d %0d %0d %0d), %0d drops",
                   name, case_width, case_height, case_lambda, case_qp, n_beats, n_records, exp_count[0], exp_count[1],
                   exp_count[2], exp_count[3], n_drops));
  endtask

  // Decision records
  task automatic record_taken(input [127:0] rec);
    integer e;
    integer k;
    records_taken = records_taken + 1;
    e = rec[8:7];
    if (sb_mode == SB_IDLE) begin
      error($sformatf("record with no picture active: %s", record_text(rec)));
      return;
    end
    if (sb_mode == SB_ABANDONED) begin
      records_after_abandon = records_after_abandon + 1;
      if (records_after_abandon > sb_allowance) begin
        error($sformatf("record %0d after the picture was abandoned: %s", records_after_abandon, record_text(rec)));
        return;
      end
    end
    k = exp_next[e];
    if (k >= exp_count[e]) begin
      error($sformatf("engine %0d sent more than its %0d records: %s", e, exp_count[e], record_text(rec)));
      return;
    end
    if (rec === recs[exp_list[e][k]]) begin
      exp_next[e] = k + 1;
      records_ok = records_ok + 1;
      return;
    end
    if (sb_loss_allowed > 0 && k + 1 < exp_count[e] && rec === recs[exp_list[e][k + 1]]) begin
      note($sformatf("engine %0d record %0d lost in the clk_qtr reset: %s", e, k, record_text(recs[exp_list[e][k]])));
      sb_loss_allowed = sb_loss_allowed - 1;
      records_lost = records_lost + 1;
      exp_next[e] = k + 2;
      records_ok = records_ok + 1;
      return;
    end
    error($sformatf("engine %0d record %0d of %0d (case record %0d) mismatch\n    expected %s\n    seen     %s", e, k,
                    exp_count[e], exp_list[e][k], record_text(recs[exp_list[e][k]]), record_text(rec)));
    exp_next[e] = k + 1;
    records_wrong = records_wrong + 1;
  endtask

  // A record was raised on the port at the clk_qtr edge numbered at_edge.
  task automatic record_raised(input [127:0] rec, input integer at_edge);
    integer e;
    integer latency;
    integer x;
    integer y;
    e = rec[8:7];
    x = rec[14:9];
    y = rec[21:15];
    if (rec[6:0] == 7'd84 && y < MAX_CTU_ROWS && x < MAX_CTU_COLS) begin
      ctu_done_edge[y][x] = at_edge;
    end
    if (latency_on && !rec[23]) begin
      if (last_pop[e] >= last_push[e]) begin
        error($sformatf("record with no last candidate taken before it: %s", record_text(rec)));
      end else begin
        latency = at_edge - last_edge[e][last_pop[e]];
        if (last_cu[e][last_pop[e]] != rec[6:0]) begin
          error($sformatf("record for cu %0d raised while cu %0d was the oldest closed CU: %s", rec[6:0],
                          last_cu[e][last_pop[e]], record_text(rec)));
        end
        latency_count = latency_count + 1;
        latency_sum = latency_sum + latency;
        if (latency > latency_max) begin
          latency_max = latency;
          latency_max_record = rec;
          latency_max_cands = last_cands[e][last_pop[e]];
        end
        if (y < MAX_CTU_ROWS && x < MAX_CTU_COLS && latency > latency_ctu_max[y][x]) begin
          latency_ctu_max[y][x] = latency;
          latency_ctu_max_cu[y][x] = rec[6:0];
        end
        if (last_cands[e][last_pop[e]] == 1) begin
          latency_single_max = (latency > latency_single_max) ? latency : latency_single_max;
        end else begin
          latency_multi_max = (latency > latency_multi_max) ? latency : latency_multi_max;
        end
        last_pop[e] = last_pop[e] + 1;
        // Only the first miss of a picture is an error, and it does not stop
        // the run at max_errors, so that every input still reports its figure.
        if (latency > LATENCY_BOUND) begin
          latency_misses = latency_misses + 1;
          if (latency_misses == 1 && latency_judged) begin
            latency_error($sformatf("latency %0d core cycles (bound %0d) from the clk_half edge at cycle %0d to %s",
                                    latency, LATENCY_BOUND, at_edge - latency, record_text(rec)));
          end
        end
      end
    end
  endtask

  // Edge monitor
  // Handshakes are judged at the rising core edge itself, where the bench's
  // drives and the block's registered outputs still hold their values from
  // before the edge.
  task automatic on_half_edge(input integer at_edge);
    integer outstanding;
    integer slot;
    reg [127:0] cand;
    reg core_released;
    reg half_released;

    core_released = rst_core_n && core_low_edges > 0;
    half_released = rst_half_n && half_low_edges > 0;
    core_low_edges = rst_core_n ? 0 : core_low_edges + 1;
    half_low_edges = rst_half_n ? 0 : half_low_edges + 1;

    if (x_check_on && $isunknown({cand_ready, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid})) begin
      error("unknown value on a candidate or AXI control output");
    end

    // no port takes a transfer while the logic behind it is in reset
    if (clock_check_on && (core_low_edges >= CORE_RESET_READY_EDGE || half_low_edges >= HALF_RESET_READY_EDGE || core_released || half_released)) begin
      if (cand_ready || axi_awready || axi_wready || axi_arready) begin
        error($sformatf("ready output high in reset (cand %0d aw %0d w %0d ar %0d, core reset for %0d edges, half for %0d)",
                        cand_ready, axi_awready, axi_wready, axi_arready, core_low_edges, half_low_edges));
      end
    end
    if (!rst_half_n) begin
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
    end

    // candidates
    if (cand_valid && cand_ready) begin
      if (trace) begin
        note($sformatf("beat taken at edge %0d: %h", at_edge, cand_data));
      end
      src_taken = 1'b1;
      src_last_accept = at_edge;
      beats_taken = beats_taken + 1;
      progress_edge = at_edge;
      for (slot = 0; slot < 2; slot = slot + 1) begin
        cand = cand_data[128 * slot +: 128];
        if (cand[0]) begin
          open_cands[cand[2:1]] = open_cands[cand[2:1]] + 1;
        end
        if (cand[0] && cand[10] && last_push[cand[2:1]] < MAX_RECORDS) begin
          last_edge[cand[2:1]][last_push[cand[2:1]]] = at_edge;
          last_cu[cand[2:1]][last_push[cand[2:1]]] = cand[9:3];
          last_cands[cand[2:1]][last_push[cand[2:1]]] = open_cands[cand[2:1]];
          open_cands[cand[2:1]] = 0;
          last_push[cand[2:1]] = last_push[cand[2:1]] + 1;
        end
      end
    end

    // AXI channels
    if (half_port_prev && rst_half_n) begin
      if (axi_awready !== axi_wready) begin
        error("axi_awready and axi_wready differ");
      end
      if (axi_awready && axi_bvalid) begin
        error("a write is taken while a write response is waiting");
      end
      if (axi_arready && axi_rvalid) begin
        error("a read is taken while read data is waiting");
      end
      if (b_wait && (!axi_bvalid || axi_bresp !== b_held)) begin
        error("write response withdrawn or changed before axi_bready");
      end
      if (r_wait && (!axi_rvalid || {axi_rresp, axi_rdata} !== r_held)) begin
        error("read data withdrawn or changed before axi_rready");
      end
    end
    outstanding = min2(aw_count, w_count) - b_count;
    if (axi_bvalid && half_port_prev && rst_half_n) begin
      if (outstanding <= 0) begin
        error("axi_bvalid with no write outstanding");
      end
      if (axi_bready) begin
        b_count = b_count + 1;
        if (axi_bresp !== 2'b00) begin
          error($sformatf("write response %0d, not OKAY", axi_bresp));
        end
      end
    end
    outstanding = ar_count - r_count;
    if (axi_rvalid && half_port_prev && rst_half_n) begin
      if (outstanding <= 0) begin
        error("axi_rvalid with no read outstanding");
      end
      if (axi_rready) begin
        r_count = r_count + 1;
        if (axi_rresp !== 2'b00) begin
          error($sformatf("read response %0d, not OKAY", axi_rresp));
        end
      end
    end
    b_wait = axi_bvalid && !axi_bready;
    b_held = axi_bresp;
    r_wait = axi_rvalid && !axi_rready;
    r_held = {axi_rresp, axi_rdata};
    if (axi_awvalid && axi_awready) begin
      aw_count = aw_count + 1;
      aw_edge = at_edge;
      if (axi_awaddr == REG_CTRL && axi_wdata[0] && axi_wstrb[0]) begin
        start_write_edge = at_edge;
      end
    end
    if (axi_wvalid && axi_wready) begin
      w_count = w_count + 1;
    end
    if (axi_arvalid && axi_arready) begin
      ar_count = ar_count + 1;
      ar_edge = at_edge;
    end
    half_port_prev = rst_half_n && x_check_on;
  endtask

  task automatic on_qtr_edge(input integer at_edge);
    reg qtr_released;
    // The output register is cleared from the second edge of a reset, so a
    // reset that saw only one edge clears it at the first edge after release.
    qtr_released = rst_qtr_n && qtr_low_edges > 1;
    qtr_low_edges = rst_qtr_n ? 0 : qtr_low_edges + 1;
    if (x_check_on && $isunknown(dec_valid)) begin
      error("unknown value on dec_valid");
    end
    if (clock_check_on && (qtr_low_edges >= QTR_RESET_VALID_EDGE || qtr_released) && dec_valid) begin
      error($sformatf("dec_valid high while clk_qtr is in reset (%0d edges)", qtr_low_edges));
    end
    if (dec_wait && rst_qtr_n && qtr_port_prev && (!dec_valid || dec_data !== dec_held)) begin
      error($sformatf("record withdrawn or changed before dec_ready: held %s", record_text(dec_held)));
    end
    if (rst_qtr_n && dec_valid && dec_loadable) begin
      record_raised(dec_data, dec_prev_edge);
    end
    if (dec_valid && dec_ready) begin
      if (trace) begin
        note($sformatf("record taken at edge %0d: %s", at_edge, record_text(dec_data)));
      end
      progress_edge = at_edge;
      record_taken_edge = at_edge;
      record_taken(dec_data);
    end
    dec_wait = dec_valid && !dec_ready;
    dec_held = dec_data;
    dec_loadable = !dec_valid || dec_ready || !rst_qtr_n;
    dec_prev_edge = at_edge;
    qtr_port_prev = rst_qtr_n && x_check_on;
  endtask

  always @(posedge clk_core) begin
    if (armed == ARMED && !finished) begin
      core_cycle = core_cycle + 1;
      if (half_edge_next) begin
        on_half_edge(core_cycle);
      end
      if (qtr_edge_next) begin
        on_qtr_edge(core_cycle);
      end
      if (core_cycle >= max_cycles) begin
        scoreboard_report();
        error($sformatf("watchdog: time out after %0d core cycles", core_cycle));
        finish_run();
      end
      if (core_cycle - progress_edge >= stall_cycles) begin
        scoreboard_report();
        error($sformatf("watchdog: no candidate beat or record for %0d core cycles", stall_cycles));
        finish_run();
      end
    end
  end

  // Forwarded clock
  // clk_qtr_out must rise on the same core edge as the peers' own clk_qtr,
  // and follow scan_clk while test_mode is high.
  wire qtr_expected = test_mode ? scan_clk : peer_qtr;

  always @(negedge clk_core) begin
    if (armed == ARMED && !finished) begin
      if (core_cycle >= rise_after && clk_qtr_out && !clk_qtr_out_prev && qtr_rise_dut < 0) begin
        qtr_rise_dut = core_cycle;
      end
      if (core_cycle >= rise_after && peer_qtr && !peer_qtr_prev && qtr_rise_peer < 0) begin
        qtr_rise_peer = core_cycle;
      end
      clk_qtr_out_prev = clk_qtr_out;
      peer_qtr_prev = peer_qtr;
      if (clock_check_on && clk_qtr_out !== qtr_expected) begin
        error($sformatf("clk_qtr_out %0d, expected %0d (test_mode %0d, scan_clk %0d, peer count %0d)", clk_qtr_out,
                        qtr_expected, test_mode, scan_clk, peer_count));
      end
    end
  end

  // clk_half phase at the ports
  // Every clk_half output may change only on a core edge at which the peers'
  // clk_half rises. A clk_half one core cycle off that phase leaves every
  // record intact at four lanes, so only the ports' timing shows it.
  wire [41:0] half_outputs = {cand_ready, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
                              axi_bresp, axi_rresp, axi_rdata};

  always @(negedge clk_core) begin
    if (armed == ARMED && !finished) begin
      if (x_check_on && !peer_half_rose && half_outputs !== half_outputs_prev) begin
        error($sformatf("clk_half output changed off a clk_half edge (cand aw w b ar r %b to %b, resp %b to %b, rdata %h to %h)",
                        half_outputs_prev[41:36], half_outputs[41:36], half_outputs_prev[35:32], half_outputs[35:32],
                        half_outputs_prev[31:0], half_outputs[31:0]));
      end
      half_outputs_prev = half_outputs;
    end
  end

  // Candidate source
  // In the latency run every beat from src_gate_from on waits until each CU
  // closed so far has its record out, and a beat that closes a CU also waits
  // src_pace_last cycles after the one before, so the engine has no queue
  // when a last candidate arrives.
  function automatic bit closes_cu(input [255:0] beat);
    closes_cu = (beat[0] && beat[10]) || (beat[128] && beat[138]);
  endfunction

  function automatic integer beat_pace(input integer index);
    if (index >= n_beats) begin
      beat_pace = src_tail_gap;
    end else if (src_spaced) begin
      beat_pace = src_pace * beat_spacing[index];
    end else if (closes_cu(beats[index])) begin
      beat_pace = src_pace_last;
    end else begin
      beat_pace = src_pace;
    end
  endfunction

  // The beat at src_pause_beat waits until every other engine has sent all
  // of its records and ROW_PAUSE_CYCLES have passed since the last was taken.
  function automatic bit pause_over;
    integer e;
    pause_over = (core_cycle + 1 - record_taken_edge >= ROW_PAUSE_CYCLES);
    for (e = 0; e < 4; e = e + 1) begin
      if (e != src_pause_engine && exp_next[e] < exp_count[e]) begin
        pause_over = 1'b0;
      end
    end
  endfunction

  function automatic bit gate_closed;
    integer e;
    gate_closed = 1'b0;
    for (e = 0; e < 4; e = e + 1) begin
      if (last_pop[e] < last_push[e]) begin
        gate_closed = 1'b1;
      end
    end
  endfunction

  always @(negedge clk_core) begin
    if (armed == ARMED && half_edge_next) begin
      if (src_taken) begin
        src_taken = 1'b0;
        src_ptr = src_ptr + 1;
        cand_valid = 1'b0;
      end
      if (src_probe && !cand_valid && src_ptr < n_beats) begin
        cand_valid = 1'b1;
        cand_data = beats[src_ptr];
        src_probe = 1'b0;
      end
      if (stale_on) begin
        cand_valid = 1'b0;
        if (start_write_edge < 0) begin
          cand_valid = 1'b1;
          cand_data = stale_beat;
        end else begin
          stale_on = 1'b0;
        end
      end
      if (src_on && !cand_valid && src_ptr < src_end) begin
        if (!(src_gap > 0 && chance(src_gap)) &&
            (core_cycle + 1 - src_last_accept >= beat_pace(src_ptr)) &&
            !(src_gate && src_ptr >= src_gate_from && gate_closed()) &&
            !(src_ptr == src_pause_beat && !pause_over())) begin
          cand_valid = 1'b1;
          cand_data = beats[src_ptr];
        end
      end
      if (src_on && !cand_valid && src_ptr >= src_end) begin
        src_done = 1'b1;
      end
    end
  end

  task automatic source_start(input integer gap, input integer pace, input integer pace_last, input bit gate);
    src_ptr = 0;
    src_end = n_beats;
    src_gap = gap;
    src_pace = pace;
    src_pace_last = pace_last;
    src_gate = gate;
    src_gate_from = 0;
    src_spaced = 1'b0;
    src_pause_beat = -1;
    src_pause_engine = -1;
    src_tail_gap = 0;
    src_taken = 1'b0;
    src_done = 1'b0;
    beats_taken = 0;
    src_on = 1'b1;
  endtask

  task automatic source_stop;
    src_on = 1'b0;
    src_taken = 1'b0;
    cand_valid = 1'b0;
  endtask

  // Decision sink
  always @(negedge clk_core) begin
    if (armed == ARMED && qtr_edge_next) begin
      if (sink_hold || (sink_keep_last && records_ok + records_wrong + records_lost + sb_loss_allowed + 1 >= n_records)) begin
        dec_ready = 1'b0;
      end else if (sink_percent >= 100) begin
        dec_ready = 1'b1;
      end else begin
        dec_ready = chance(sink_percent);
      end
    end
  end

  // AXI4-Lite manager
  // One write and one read can be in flight. The sequence posts a request and
  // waits; requests posted together start on the same clk_half edge.
  integer wr_posted;
  integer wr_done;
  integer wr_state;
  reg [7:0] wr_addr;
  reg [31:0] wr_data;
  reg [3:0] wr_strb;
  reg aw_fire;
  reg w_fire;
  integer rd_posted;
  integer rd_done;
  integer rd_state;
  reg [7:0] rd_addr;
  reg [31:0] rd_data;
  reg ar_fire;

  // The picture ends only once its last record has been taken at the port.
  task automatic status_read(input [31:0] value);
    integer pending;
    pending = n_records - (records_ok + records_wrong + records_lost + sb_loss_allowed);
    if (sb_mode == SB_PICTURE && pending > 0 && (!value[0] || value[1])) begin
      error($sformatf("STATUS reads 0x%08h with %0d records of the picture still to come", value, pending));
    end
  endtask

  function automatic bit response_ready;
    response_ready = (axi_ready_percent >= 100) ? 1'b1 : chance(axi_ready_percent);
  endfunction

  always @(negedge clk_core) begin
    if (armed == ARMED && half_edge_next) begin
      // write: address and data, then response
      if (aw_fire) begin
        axi_awvalid = 1'b0;
      end
      if (w_fire) begin
        axi_wvalid = 1'b0;
      end
      if (wr_state == 0 && wr_posted != wr_done) begin
        axi_awaddr = wr_addr;
        axi_wdata = wr_data;
        axi_wstrb = wr_strb;
        axi_awvalid = 1'b1;
        axi_wvalid = 1'b1;
        wr_state = 1;
      end
      if (wr_state == 1 && !axi_awvalid && !axi_wvalid) begin
        wr_state = 2;
      end
      axi_bready = (wr_state == 2) ? response_ready() : 1'b0;
      aw_fire = axi_awvalid && axi_awready;
      w_fire = axi_wvalid && axi_wready;
      if (wr_state == 2 && axi_bvalid && axi_bready) begin
        wr_state = 0;
        wr_done = wr_done + 1;
      end

      // read: address, then data
      if (ar_fire) begin
        axi_arvalid = 1'b0;
        rd_state = 2;
      end
      if (rd_state == 0 && rd_posted != rd_done) begin
        axi_araddr = rd_addr;
        axi_arvalid = 1'b1;
        rd_state = 1;
      end
      axi_rready = (rd_state == 2) ? response_ready() : 1'b0;
      ar_fire = axi_arvalid && axi_arready;
      if (rd_state == 2 && axi_rvalid && axi_rready) begin
        rd_data = axi_rdata;
        if (axi_araddr == REG_STATUS) begin
          status_read(axi_rdata);
        end
        rd_state = 0;
        rd_done = rd_done + 1;
      end
    end
  end

  task automatic post_write(input [7:0] addr, input [31:0] data, input [3:0] strb);
    wr_addr = addr;
    wr_data = data;
    wr_strb = strb;
    wr_posted = wr_posted + 1;
  endtask

  task automatic post_read(input [7:0] addr);
    rd_addr = addr;
    rd_posted = rd_posted + 1;
  endtask

  task automatic axi_wait;
    wait (wr_done == wr_posted && rd_done == rd_posted);
  endtask

  task automatic axi_write_strobed(input [7:0] addr, input [31:0] data, input [3:0] strb);
    post_write(addr, data, strb);
    axi_wait();
  endtask

  task automatic axi_write(input [7:0] addr, input [31:0] data);
    post_write(addr, data, 4'hf);
    axi_wait();
  endtask

  task automatic axi_read(input [7:0] addr, output [31:0] data);
    post_read(addr);
    axi_wait();
    data = rd_data;
  endtask

  task automatic check_reg(input [7:0] addr, input [31:0] mask, input [31:0] expected, input string what);
    reg [31:0] value;
    axi_read(addr, value);
    if ((value & mask) !== expected) begin
      error($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, value, expected,
                      mask));
    end
  endtask

  // Picture control
  task automatic configure_case;
    axi_write(REG_LAMBDA, case_lambda);
    axi_write(REG_QP, case_qp);
    axi_write(REG_WIDTH, case_width);
    axi_write(REG_HEIGHT, case_height);
  endtask

  task automatic scoreboard_start;
    integer e;
    integer y;
    integer x;
    for (e = 0; e < 4; e = e + 1) begin
      exp_next[e] = 0;
      last_push[e] = 0;
      last_pop[e] = 0;
      open_cands[e] = 0;
    end
    for (y = 0; y < ctu_rows && y < MAX_CTU_ROWS; y = y + 1) begin
      for (x = 0; x < ctu_cols && x < MAX_CTU_COLS; x = x + 1) begin
        ctu_done_edge[y][x] = -1;
      end
    end
    records_ok = 0;
    records_wrong = 0;
    records_lost = 0;
    records_after_abandon = 0;
    sb_loss_allowed = 0;
    sb_allowance = 0;
    sb_mode = SB_PICTURE;
  endtask

  // START, then the checks that START restarts the counters and sets BUSY.
  task automatic start_picture;
    axi_write(REG_CTRL, 32'h1);
    scoreboard_start();
    check_reg(REG_STATUS, 32'hffff_ffff, STATUS_BUSY, "STATUS after START");
    check_reg(REG_CAND_COUNT, 32'hffff_ffff, 32'd0, "CAND_COUNT after START");
    check_reg(REG_REC_COUNT, 32'hffff_ffff, 32'd0, "REC_COUNT after START");
    check_reg(REG_ERR_COUNT, 32'hffff_ffff, 32'd0, "ERR_COUNT after START");
  endtask

  // Waits for the stream and for STATUS.BUSY to fall, then checks every count.
  // With hold_end the sink stops once the last beat is taken, so that the
  // last records wait inside the block while STATUS is read. It then takes
  // all but the last record and reads STATUS again while that one waits in
  // the output register.
  task automatic finish_picture(input bit poll_counts, input bit hold_end);
    reg [31:0] status;
    reg [31:0] value;
    reg [31:0] seen;
    integer e;
    integer missing;
    integer polls;
    integer waiting;
    seen = 0;
    while (!src_done) begin
      if (poll_counts) begin
        axi_read(REG_CAND_COUNT, value);
        if (value < seen || value > n_taken) begin
          error($sformatf("CAND_COUNT %0d during the picture (before %0d, at most %0d)", value, seen, n_taken));
        end
        seen = value;
        // Stop waiting at the last beat, so that hold_end finds records inside.
        for (e = 0; e < 100 && !src_done; e = e + 1) begin
          wait_cycles(1);
        end
      end else begin
        wait_cycles(16);
      end
    end
    if (hold_end) begin
      sink_hold = 1'b1;
      wait_cycles(800);
      waiting = n_records - (records_ok + records_wrong + records_lost + sb_loss_allowed);
      if (waiting <= 0) begin
        error("no record waits inside the block at the end of the picture");
      end
      for (polls = 0; polls < 8; polls = polls + 1) begin
        axi_read(REG_STATUS, status);
        if ((status & (STATUS_BUSY | STATUS_DONE)) !== STATUS_BUSY) begin
          error($sformatf("STATUS 0x%08h with %0d records still inside the block", status, waiting));
        end
        wait_cycles(40);
      end
      sink_keep_last = 1'b1;
      sink_hold = 1'b0;
      while (!(records_ok + records_wrong + records_lost + sb_loss_allowed + 1 >= n_records && dec_valid)) begin
        wait_cycles(1);
      end
      wait_cycles(200);
      for (polls = 0; polls < 4; polls = polls + 1) begin
        axi_read(REG_STATUS, status);
        if ((status & (STATUS_BUSY | STATUS_DONE)) !== STATUS_BUSY) begin
          error($sformatf("STATUS 0x%08h with the last record waiting in the output register", status));
        end
        wait_cycles(40);
      end
      note($sformatf("end of the picture held: %0d records waited inside, then the last one alone; STATUS read BUSY",
                     waiting));
      sink_keep_last = 1'b0;
    end else begin
      while (records_ok + records_wrong + records_lost + sb_loss_allowed < n_records) begin
        wait_cycles(16);
      end
    end
    polls = 0;
    status = STATUS_BUSY;
    while (status & STATUS_BUSY) begin
      axi_read(REG_STATUS, status);
      polls = polls + 1;
      if (polls > 1000) begin
        error($sformatf("STATUS.BUSY still set (0x%08h) after %0d reads", status, polls));
        scoreboard_report();
        finish_run();
      end
    end
    missing = 0;
    for (e = 0; e < 4; e = e + 1) begin
      missing = missing + exp_count[e] - exp_next[e];
    end
    if (missing > sb_loss_allowed) begin
      error($sformatf("picture ended with %0d records missing", missing));
      scoreboard_report();
    end else if (missing > 0) begin
      for (e = 0; e < 4; e = e + 1) begin
        if (exp_next[e] < exp_count[e]) begin
          note($sformatf("engine %0d record %0d lost in the clk_qtr reset: %s", e, exp_next[e],
                         record_text(recs[exp_list[e][exp_next[e]]])));
        end
      end
      records_lost = records_lost + missing;
    end
    sb_mode = SB_IDLE;
    if (status !== (STATUS_DONE | ((n_drops != 0) ? STATUS_ERR : 32'h0))) begin
      error($sformatf("STATUS 0x%08h at the end of the picture (%0d drops expected)", status, n_drops));
    end
    check_reg(REG_CAND_COUNT, 32'hffff_ffff, n_taken, "CAND_COUNT at the end");
    check_reg(REG_REC_COUNT, 32'hffff_ffff, n_records - records_lost, "REC_COUNT at the end");
    check_reg(REG_ERR_COUNT, 32'hffff_ffff, n_drops, "ERR_COUNT at the end");
    note($sformatf("case %s done: %0d records checked, %0d lost, %0d beats", case_name, records_ok, records_lost,
                   beats_taken));
  endtask

  // Sync pulses
  // The pulse is sent so that the divider count is phase (0 to 3) at the edge
  // where the registered pulse is high; 3 is in phase.
  task automatic sync_at_phase(input integer phase, input string where);
    integer rule_edge;
    integer expected;
    do begin
      @(negedge clk_core);
    end while (!(peer_count == ((phase + 3) % 4) && peer_hold == 2'd0 && !peer_sync_q && !sync_pulse));
    sync_pulse = 1'b1;
    rule_edge = core_cycle + 2;
    if (phase == 3 || (resets_all && phase == 2)) begin
      expected = rule_edge;
    end else begin
      expected = rule_edge + 4;
    end
    @(negedge clk_core);
    sync_pulse = 1'b0;
    qtr_rise_dut = -1;
    qtr_rise_peer = -1;
    rise_after = rule_edge;
    repeat (8) @(negedge clk_core);
    rise_after = 32'h7fff_ffff;
    note($sformatf("sync %s, count %0d at edge %0d: clk_qtr_out first rose at edge %0d, peer clk_qtr at %0d, rule %0d",
                   where, phase, rule_edge, qtr_rise_dut, qtr_rise_peer, expected));
    if (qtr_rise_dut != expected || qtr_rise_peer != expected) begin
      error($sformatf("after the sync pulse at count %0d, clk_qtr_out rose at edge %0d and the peer clock at %0d, not %0d",
                      phase, qtr_rise_dut, qtr_rise_peer, expected));
    end
  endtask

  // Power-on: first sync pulse with all resets asserted, then release.
  task automatic power_on;
    rst_core_n = 1'b0;
    rst_half_n = 1'b0;
    rst_qtr_n = 1'b0;
    repeat (6) @(negedge clk_core);
    sync_pulse = 1'b1;
    @(negedge clk_core);
    sync_pulse = 1'b0;
    @(negedge clk_core);
    // The block's dividers follow the bench's clocks only from the sync pulse
    // on, and before it clk_qtr can have one edge fewer, so the reset edges
    // are counted from here.
    clock_check_on = 1'b1;
    core_low_edges = 0;
    half_low_edges = 0;
    qtr_low_edges = 0;
    repeat (8) @(negedge clk_core);
    wait_qtr_pre();
    rst_core_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
    repeat (16) @(negedge clk_core);
    x_check_on = 1'b1;
    sink_hold = 1'b0;
  endtask

  // Services
  // Long steps run in this one process, so that each is compiled once however
  // often the runs ask for it.
  localparam integer CMD_CHECK = 1;
  localparam integer CMD_LOAD = 2;
  localparam integer CMD_CONFIGURE = 3;
  localparam integer CMD_START = 4;
  localparam integer CMD_FINISH = 5;
  localparam integer CMD_SYNC = 6;
  integer svc_posted;
  integer svc_done;
  integer svc_cmd;
  integer svc_arg;
  string svc_text;
  reg [7:0] svc_addr;
  reg [31:0] svc_mask;
  reg [31:0] svc_expected;

  initial begin
    forever begin
      wait (armed == ARMED && svc_posted != svc_done);
      case (svc_cmd)
        CMD_CHECK: check_reg(svc_addr, svc_mask, svc_expected, svc_text);
        CMD_LOAD: load_case(svc_text);
        CMD_CONFIGURE: configure_case();
        CMD_START: start_picture();
        CMD_FINISH: finish_picture(svc_arg[0], svc_arg[1]);
        CMD_SYNC: sync_at_phase(svc_arg, svc_text);
        default: error("unknown service request");
      endcase
      svc_done = svc_posted;
    end
  end

  task automatic service(input integer cmd, input integer arg, input string text);
    svc_cmd = cmd;
    svc_arg = arg;
    svc_text = text;
    svc_posted = svc_posted + 1;
    wait (svc_done == svc_posted);
  endtask

  task automatic expect_reg(input [7:0] addr, input [31:0] expected, input string what);
    svc_addr = addr;
    svc_mask = 32'hffff_ffff;
    svc_expected = expected;
    service(CMD_CHECK, 0, what);
  endtask

  task automatic expect_status(input [31:0] mask, input [31:0] expected, input string what);
    svc_addr = REG_STATUS;
    svc_mask = mask;
    svc_expected = expected;
    service(CMD_CHECK, 0, what);
  endtask

  localparam integer END_POLL_COUNTS = 1;
  localparam integer END_HOLD = 2;

  task automatic run_picture(input string name, input integer gap, input integer end_mode);
    service(CMD_LOAD, 0, name);
    service(CMD_CONFIGURE, 0, "");
    service(CMD_START, 0, "");
    source_start(gap, 0, 0, 1'b0);
    service(CMD_FINISH, end_mode, "");
  endtask

  // Runs

  // Mean core cycles per CTU per engine: the time between the records of CU 84
  // of consecutive CTUs of a row, for rows 4 to the last and CTUs 2 to the last.
  task automatic report_ctu_cycles(input string figure, input bit with_window);
    integer y;
    integer x;
    integer samples;
    integer sum;
    integer low;
    integer high;
    integer gap;
    integer first_edge;
    integer last_edge_seen;
    samples = 0;
    sum = 0;
    low = 32'h7fffffff;
    high = 0;
    first_edge = 32'h7fffffff;
    last_edge_seen = 0;
    for (y = 4; y < ctu_rows; y = y + 1) begin
      for (x = 2; x < ctu_cols; x = x + 1) begin
        if (ctu_done_edge[y][x] < 0 || ctu_done_edge[y][x - 1] < 0) begin
          error($sformatf("no CU 84 record seen for CTU (%0d,%0d) or (%0d,%0d)", x, y, x - 1, y));
        end else begin
          gap = ctu_done_edge[y][x] - ctu_done_edge[y][x - 1];
          samples = samples + 1;
          sum = sum + gap;
          low = (gap < low) ? gap : low;
          high = (gap > high) ? gap : high;
          first_edge = (ctu_done_edge[y][x - 1] < first_edge) ? ctu_done_edge[y][x - 1] : first_edge;
          last_edge_seen = (ctu_done_edge[y][x] > last_edge_seen) ? ctu_done_edge[y][x] : last_edge_seen;
        end
      end
    end
    if (samples == 0) begin
      error("no steady-state CTU to measure");
      return;
    end
    $display("%s: mean of %0d gaps between the CU 84 records of consecutive CTUs, rows 4 to %0d, CTUs 2 to %0d; min %0d, max %0d",
             figure, samples, ctu_rows - 1, ctu_cols - 1, low, high);
    $display("FIGURE %s %0d", figure, (sum + samples / 2) / samples);
    if (with_window) begin
      $display("FIGURE steady_from_ns %0.1f", first_edge * period_ns);
      $display("FIGURE steady_to_ns %0.1f", last_edge_seen * period_ns);
    end
  endtask

  // Candidates of the case by their count of context-coded bins, as the
  // reference model priced them (bins.hex). At 2 lanes a candidate holds the
  // rate lanes for ceil(bins / 2) core cycles.
  task automatic report_bin_mix(input bit as_figure);
    reg [31:0] mix [0:16];
    integer bin_count;
    integer total;
    integer weighted;
    integer lane_cycles;
    string shares;
    for (bin_count = 0; bin_count <= 16; bin_count = bin_count + 1) begin
      mix[bin_count] = 32'd0;
    end
    $readmemh({case_root, "/", case_name, "/bins.hex"}, mix);
    total = 0;
    weighted = 0;
    lane_cycles = 0;
    shares = "";
    for (bin_count = 0; bin_count <= 16; bin_count = bin_count + 1) begin
      total = total + mix[bin_count];
      weighted = weighted + bin_count * mix[bin_count];
      lane_cycles = lane_cycles + ((bin_count + 1) / 2) * mix[bin_count];
    end
    if (total != n_taken) begin
      error($sformatf("bins.hex of case %s counts %0d candidates, the case sends %0d", case_name, total, n_taken));
      return;
    end
    for (bin_count = 0; bin_count <= 16; bin_count = bin_count + 1) begin
      if (mix[bin_count] != 0) begin
        shares = {shares, $sformatf(" %0d:%0.1f%%", bin_count, 100.0 * mix[bin_count] / total)};
      end
    end
    $display("bin mix of %s: %0d candidates, share by context-coded bins%s; mean %0.2f bins, %0.2f core cycles at 2 lanes",
             case_name, total, shares, 1.0 * weighted / total, 1.0 * lane_cycles / total);
    if (as_figure) begin
      $display("FIGURE mean_ctx_bins_per_cand %0.2f", 1.0 * weighted / total);
    end
  endtask

  task automatic run_workload;
    integer start_edge;
    service(CMD_LOAD, 0, "workload");
    service(CMD_CONFIGURE, 0, "");
    service(CMD_START, 0, "");
    start_edge = core_cycle;
    source_start(0, 0, 0, 1'b0);
    service(CMD_FINISH, 0, "");
    note($sformatf("workload: %0d core cycles from START to the end of the picture", core_cycle - start_edge));
    $display("FIGURE cycles %0d", core_cycle - start_edge);
    report_ctu_cycles("ctu_cycles", 1'b1);
    report_bin_mix(1'b1);
  endtask

  // The workload's picture with every candidate at the most context-coded
  // bins, so the rate lanes rather than the shared stream set the pace.
  task automatic run_maxbins;
    integer start_edge;
    service(CMD_LOAD, 0, "maxbins");
    service(CMD_CONFIGURE, 0, "");
    service(CMD_START, 0, "");
    start_edge = core_cycle;
    source_start(0, 0, 0, 1'b0);
    service(CMD_FINISH, 0, "");
    note($sformatf("maxbins: %0d core cycles from START to the end of the picture", core_cycle - start_edge));
    report_ctu_cycles("maxbins_ctu_cycles", 1'b0);
    report_bin_mix(1'b0);
  endtask

  // Ways of offering a latency input
  localparam integer OFFER_RATED = 0;
  localparam integer OFFER_GATED = 1;
  localparam integer OFFER_SPACED = 2;
  localparam integer OFFER_ROW_PAUSE = 4;

  // One latency input: the case's picture with dec_ready high, each record's
  // latency measured, its worst printed as a figure. OFFER_GATED offers
  // each beat only once every closed CU has its record out. OFFER_SPACED
  // spaces beat i by pace.hex entry i times pace. OFFER_ROW_PAUSE holds the
  // first beat of the second engine's row until the rows before have ended
  // and ROW_PAUSE_CYCLES have passed, and gates every beat from there.
  task automatic latency_picture(input string name, input string figure, input integer pace, input integer pace_last,
                                 input integer offer);
    integer start_edge;
    integer i;
    integer y;
    integer x;
    integer pause_beat;
    string ctu_text;
    reg [127:0] r;
    service(CMD_LOAD, 0, name);
    service(CMD_CONFIGURE, 0, "");
    service(CMD_START, 0, "");
    latency_judged = !beyond_rates(name);
    latency_expected = 0;
    for (i = 0; i < n_records; i = i + 1) begin
      r = recs[i];
      if (!r[23]) begin
        latency_expected = latency_expected + 1;
      end
    end
    if (offer & OFFER_SPACED) begin
      for (i = 0; i < n_beats; i = i + 1) begin
        beat_spacing[i] = 8'd0;
      end
      $readmemh({case_root, "/", name, "/pace.hex"}, beat_spacing, 0, n_beats - 1);
      for (i = 0; i < n_beats; i = i + 1) begin
        if (beat_spacing[i] == 8'd0) begin
          error($sformatf("pace.hex of case %s gives no spacing for beat %0d", name, i));
          finish_run();
        end
      end
    end
    pause_beat = -1;
    if (offer & OFFER_ROW_PAUSE) begin
      for (i = 1; i < n_beats && pause_beat < 0; i = i + 1) begin
        if (beats[i][0] && beats[i][2:1] != beats[0][2:1]) begin
          pause_beat = i;
        end
      end
      if (pause_beat < 0) begin
        error($sformatf("case %s has no second row to hold back", name));
        finish_run();
      end
    end
    latency_on = 1'b1;
    latency_max = 0;
    latency_sum = 0;
    latency_count = 0;
    latency_misses = 0;
    latency_max_record = 128'h0;
    latency_max_cands = 0;
    latency_single_max = 0;
    latency_multi_max = 0;
    for (y = 0; y < ctu_rows && y < MAX_CTU_ROWS; y = y + 1) begin
      for (x = 0; x < ctu_cols && x < MAX_CTU_COLS; x = x + 1) begin
        latency_ctu_max[y][x] = 0;
        latency_ctu_max_cu[y][x] = 7'd0;
      end
    end
    start_edge = core_cycle;
    source_start(0, pace, pace_last, (offer & (OFFER_GATED | OFFER_ROW_PAUSE)) != 0);
    src_spaced = (offer & OFFER_SPACED) != 0;
    if (pause_beat >= 0) begin
      src_pause_beat = pause_beat;
      src_pause_engine = beats[pause_beat][2:1];
      src_gate_from = (offer & OFFER_GATED) ? 0 : pause_beat;
    end
    service(CMD_FINISH, 0, "");
    latency_on = 1'b0;
    if (latency_count != latency_expected) begin
      error($sformatf("latency measured for %0d of %0d records with candidates", latency_count, latency_expected));
    end
    if (latency_count > 0) begin
      $display("%s: %0d records, mean %0d, max %0d core cycles (cu %0d of ctu (%0d,%0d), %0d candidates), %0d over %0d; candidates one per %0d core cycles on average",
               figure, latency_count, latency_sum / latency_count, latency_max, latency_max_record[6:0],
               latency_max_record[14:9], latency_max_record[21:15], latency_max_cands, latency_misses, LATENCY_BOUND,
               (core_cycle - start_edge) / n_taken);
      if (ctu_rows * ctu_cols > 1) begin
        ctu_text = "";
        for (y = 0; y < ctu_rows && y < MAX_CTU_ROWS; y = y + 1) begin
          for (x = 0; x < ctu_cols && x < MAX_CTU_COLS; x = x + 1) begin
            ctu_text = {ctu_text, $sformatf(" (%0d,%0d) %0d at cu %0d", x, y, latency_ctu_max[y][x],
                                            latency_ctu_max_cu[y][x])};
          end
        end
        $display("%s: worst by CTU%s", figure, ctu_text);
      end
      if (latency_single_max > 0 && latency_multi_max > 0) begin
        $display("%s: worst CU of one candidate %0d, of two or more %0d", figure, latency_single_max,
                 latency_multi_max);
      end
      if (!latency_judged) begin
        $display("%s: beyond the decision port's or the update walk's rate at %0d lanes, so the bound is not judged",
                 figure, LANES);
      end
      $display("FIGURE %s %0d", figure, latency_max);
    end
    if (!latency_judged) begin
      latency_beyond_worst = (latency_max > latency_beyond_worst) ? latency_max : latency_beyond_worst;
    end else if (latency_max > latency_worst) begin
      latency_worst = latency_max;
    end
  endtask

  // Inputs whose records or update walks need more time than their
  // candidates give at this LANES (specification, Latency and throughput).
  // A CTU one unit high (256 x 8 or 3840 x 8) has 15 records, 60 core cycles
  // of the port, and walks up to 96 bins in 64 core cycles.
  function automatic bit beyond_rates(input string name);
    bit port_one_unit;
    port_one_unit = (name == "latency_single_256x8") || (name == "latency_single_mix_256x8") ||
                    (name == "latency_single_mix_3840x8") || (name == "latency_pairs_mix_256x8");
    case (LANES)
      2:       beyond_rates = 1'b0;
      4:       beyond_rates = port_one_unit;
      default: beyond_rates = port_one_unit || (name == "latency_fixed2_256x8") || (name == "latency_spaced1_256x8") ||
                              (name == "latency_single") || (name == "latency_single_mix_256x64");
    endcase
  endfunction

  // The latency case is offered so that the engine has no queue when a last
  // candidate arrives, or with +rated=N at a beat every N core cycles. The
  // other inputs run at the rated input (or N). Their CUs are short or full of
  // most-bins candidates. The CTU start and edge pictures offer each CU only
  // once the record of the CU before has been taken. The two-row picture sends
  // row 0 at the rated input and row 1 alone, CU by CU, well after row 0 has
  // ended. The spaced pictures offer one candidate per beat, one to four
  // candidate times (half the beat pace) after the one before. The fixed
  // pictures hold CUs of 2 to 16 most-bins candidates in whole beats, each
  // beat offered exactly its candidates' rated time after the one before,
  // in a 64 x 64 and a 256 x 8 picture. The next three spaced pictures hold
  // one, two or two to four most-bins candidates per CU in whole beats, each
  // beat one to four times its rated time after the one before. Then one
  // most-bins candidate per CU and per beat of a 256 x 8 picture comes at
  // exactly the rated input, and last a 64 x 64 picture of the ordinary mix
  // with some most-bins CUs, in whole beats spaced as the spaced pictures.
  // New inputs go at the end, so the inputs before them keep their timing.
  task automatic run_latency;
    integer rated_pace;
    integer counts [0:6];
    integer i;
    string name;
    latency_worst = 0;
    latency_beyond_worst = 0;
    if ($value$plusargs("rated=%d", rated_pace)) begin
      latency_picture("latency", "cu_latency_mixed_cycles", rated_pace, rated_pace, OFFER_RATED);
    end else begin
      rated_pace = RATED_BEAT_CYCLES;
      latency_picture("latency", "cu_latency_mixed_cycles", 8, 16, OFFER_GATED);
    end
    note($sformatf("rated input at %0d lanes: a beat every %0d core cycles", LANES, rated_pace));
    latency_picture("latency_maxbins", "cu_latency_maxbins_cycles", rated_pace, rated_pace, OFFER_RATED);
    latency_picture("latency_single", "cu_latency_single_cycles", rated_pace, rated_pace, OFFER_RATED);
    latency_picture("latency_ctu", "cu_latency_ctu_start_cycles", rated_pace, rated_pace, OFFER_GATED);
    latency_picture("latency_bottom8", "cu_latency_bottom8_cycles", rated_pace, rated_pace, OFFER_GATED);
    latency_picture("latency_bottom32", "cu_latency_bottom32_cycles", rated_pace, rated_pace, OFFER_GATED);
    latency_picture("latency_bottom40", "cu_latency_bottom40_cycles", rated_pace, rated_pace, OFFER_GATED);
    latency_picture("latency_right144", "cu_latency_right144_cycles", rated_pace, rated_pace, OFFER_GATED);
    latency_picture("latency_right280", "cu_latency_right280_cycles", rated_pace, rated_pace, OFFER_GATED);
    latency_picture("latency_rows", "cu_latency_rows_cycles", rated_pace, rated_pace, OFFER_ROW_PAUSE);
    latency_picture("latency_spaced_single", "cu_latency_spaced_single_cycles", rated_pace / 2, rated_pace / 2,
                    OFFER_SPACED);
    latency_picture("latency_spaced", "cu_latency_spaced_cycles", rated_pace / 2, rated_pace / 2, OFFER_SPACED);

    // Fixed CU sizes
    counts = '{2, 3, 4, 6, 8, 12, 16};
    for (i = 0; i < 14; i = i + 1) begin
      if (i % 2) begin
        name = $sformatf("fixed%0d_256x8", counts[i / 2]);
      end else begin
        name = $sformatf("fixed%0d_64", counts[i / 2]);
      end
      latency_picture({"latency_", name}, {"cu_latency_", name, "_cycles"}, rated_pace / 2, rated_pace / 2,
                      OFFER_SPACED);
    end

    // Spaced most-bins CUs
    for (i = 0; i < 3; i = i + 1) begin
      case (i)
        0: name = "spaced1_256x8";
        1: name = "spaced2_256x8";
        default: name = "spaced_pairs_64";
      endcase
      latency_picture({"latency_", name}, {"cu_latency_", name, "_cycles"}, rated_pace / 2, rated_pace / 2,
                      OFFER_SPACED);
    end

    // One most-bins candidate per CU at the rated input
    latency_picture("latency_single_256x8", "cu_latency_single_256x8_cycles", rated_pace / 2, rated_pace / 2,
                    OFFER_SPACED);

    // Spaced CUs of the ordinary mix and of most bins
    latency_picture("latency_spaced_mix_64", "cu_latency_spaced_mix_64_cycles", rated_pace / 2, rated_pace / 2,
                    OFFER_SPACED);

    // CUs of one or two candidates of the ordinary mix at exactly the rated
    // input, in rows one unit high and 64 pixels high
    latency_picture("latency_single_mix_256x8", "cu_latency_single_mix_256x8_cycles", rated_pace / 2,
                    rated_pace / 2, OFFER_SPACED);
    latency_picture("latency_single_mix_256x64", "cu_latency_single_mix_256x64_cycles", rated_pace / 2,
                    rated_pace / 2, OFFER_SPACED);
    latency_picture("latency_pairs_mix_256x8", "cu_latency_pairs_mix_256x8_cycles", rated_pace / 2,
                    rated_pace / 2, OFFER_SPACED);

    // The widest row one unit high, 60 CTUs
    latency_picture("latency_single_mix_3840x8", "cu_latency_single_mix_3840x8_cycles", rated_pace / 2,
                    rated_pace / 2, OFFER_SPACED);
    $display("FIGURE cu_latency_cycles %0d", latency_worst);
    $display("FIGURE cu_latency_beyond_rates_cycles %0d", latency_beyond_worst);
  endtask

  // The one row of a picture one unit high is also its last, so the snapshot
  // written after CTU 1 must give way to the walk of CTU 2. If the walk waits
  // instead, the copy for CTU 4 waits behind it, and CU 0 of CTU 4 comes
  // about 30 core cycles late with every record intact, so only the bound
  // catches it. The beats come every 16 core cycles at every LANES, the
  // rated input at 2 lanes, because the walks that set the window take the
  // same time whatever the lanes.
  task automatic run_last_row;
    latency_picture("latency_last_row_320x8", "cu_latency_last_row_cycles", 16, 16, OFFER_RATED);
  endtask

  task automatic run_backpressure;
    sink_percent = 55;
    axi_ready_percent = 40;
    run_picture("small", 30, END_POLL_COUNTS | END_HOLD);
  endtask

  // Reset of one domain in mid-traffic of the small case.
  // which: 0 core, 1 half, 2 qtr.
  task automatic run_reset(input integer which);
    reg [31:0] probe_read;
    reg [31:0] value;
    integer reads_before;
    service(CMD_LOAD, 0, "small");
    service(CMD_CONFIGURE, 0, "");
    service(CMD_START, 0, "");
    source_start(0, 0, 0, 1'b0);
    while (beats_taken < (2 * n_beats) / 5) begin
      @(negedge clk_core);
    end

    if (which == 2) begin
      // Hold the sink so that a record is waiting in the output register.
      sink_hold = 1'b1;
      repeat (96) @(negedge clk_core);
      if (!dec_valid) begin
        error("no record waiting in the output register before the clk_qtr reset");
      end
      sb_loss_allowed = 1;
      rst_qtr_n = 1'b0;
      repeat (32) @(negedge clk_core);
    end else if (which == 0) begin
      // A read taken just before the reset must still be answered.
      reads_before = ar_count;
      post_read(REG_ID);
      while (ar_count == reads_before) begin
        @(negedge clk_core);
      end
      sb_mode = SB_ABANDONED;
      sb_allowance = 2;
      records_after_abandon = 0;
      source_stop();
      rst_core_n = 1'b0;
      axi_wait();
      value = rd_data;
      if (value !== ID_VALUE) begin
        error($sformatf("ID read across the clk_core reset returned 0x%08h", value));
      end
      repeat (16) @(negedge clk_core);
    end else begin
      sb_mode = SB_ABANDONED;
      sb_allowance = 2;
      records_after_abandon = 0;
      source_stop();
      rst_half_n = 1'b0;
      repeat (16) @(negedge clk_core);
    end

    // Release, and try every port in the first cycle after.
    wait_before_qtr_pre();
    sink_hold = 1'b0;
    sink_percent = 100;
    if (which != 2) begin
      src_probe = 1'b1;
    end
    post_write(REG_HEIGHT, case_height + 8, 4'hf);
    post_read((which == 2) ? REG_ID : REG_LAMBDA);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
    note("reset released, every port tried at the next edge");
    axi_wait();
    probe_read = rd_data;
    while (src_probe || cand_valid) begin
      @(negedge clk_core);
    end

    if (which == 2) begin
      if (probe_read !== ID_VALUE) begin
        error($sformatf("ID read after the clk_qtr reset returned 0x%08h", probe_read));
      end
      expect_reg(REG_HEIGHT, case_height + 8, "HEIGHT written after the clk_qtr reset");
      axi_write(REG_HEIGHT, case_height);
      service(CMD_FINISH, 0, "");
      if (records_lost > 1) begin
        error($sformatf("%0d records lost in the clk_qtr reset", records_lost));
      end
      run_qtr_reset_takes();
      run_qtr_reset_end();
      return;
    end

    // The old picture is abandoned: BUSY falls and only records that were
    // already in the output register still come out.
    repeat (200) @(negedge clk_core);
    if (which == 0) begin
      if (probe_read !== case_lambda) begin
        error($sformatf("LAMBDA read after the clk_core reset returned 0x%08h, expected 0x%08h", probe_read, case_lambda));
      end
      expect_reg(REG_QP, case_qp, "QP kept through the clk_core reset");
      expect_reg(REG_WIDTH, case_width, "WIDTH kept through the clk_core reset");
      expect_reg(REG_CAND_COUNT, 32'd0, "CAND_COUNT after the clk_core reset");
    end else begin
      if (probe_read !== 32'h0100) begin
        error($sformatf("LAMBDA read after the clk_half reset returned 0x%08h, expected the reset value", probe_read));
      end
      expect_reg(REG_QP, 32'd32, "QP after the clk_half reset");
      expect_reg(REG_WIDTH, 32'd3840, "WIDTH after the clk_half reset");
      expect_reg(REG_REC_COUNT, records_taken, "REC_COUNT kept through the clk_half reset");
    end
    expect_reg(REG_HEIGHT, case_height + 8, "HEIGHT written in the first cycle after the reset");
    expect_status(STATUS_BUSY, 32'h0, "after the reset");
    note($sformatf("old picture abandoned: %0d records after the reset", records_after_abandon));
    sb_mode = SB_IDLE;

    // A new picture, fully checked.
    run_picture("small", 0, 0);
  endtask

  // Resets of clk_qtr alone, each asserted 0 to 3 core cycles after a record
  // is loaded into the output register and held for 3 or 12. dec_ready stays
  // high, so the record is taken at the next clk_qtr edge, where the reset
  // clears the register. No record may be lost, and REC_COUNT must count
  // every record taken.
  task automatic run_qtr_reset_takes;
    integer resets;
    integer delay;
    integer hold;
    service(CMD_LOAD, 0, "latency_single");
    service(CMD_CONFIGURE, 0, "");
    service(CMD_START, 0, "");
    sink_percent = 100;
    source_start(0, 0, 0, 1'b0);
    resets = 0;
    while (resets < 8 && records_ok < n_records - 4) begin
      wait_qtr_pre();
      @(negedge clk_core);
      if (dec_valid && dec_ready && records_ok >= 4 * resets + 2) begin
        delay = resets % 4;
        hold = (resets < 4) ? 3 : 12;
        repeat (delay) @(negedge clk_core);
        rst_qtr_n = 1'b0;
        repeat (hold) @(negedge clk_core);
        rst_qtr_n = 1'b1;
        resets = resets + 1;
      end
    end
    note($sformatf("%0d clk_qtr resets asserted while a record was taken", resets));
    if (resets < 8) begin
      error($sformatf("only %0d of 8 clk_qtr resets placed", resets));
    end
    service(CMD_FINISH, 0, "");
  endtask

  // A clk_qtr reset across the end of the small picture. The last beat is
  // held back until every other record has been taken, and is sent only once
  // rst_qtr_n is asserted, so the records it closes wait in the collector
  // while the engines finish. A picture ends only when its last record has
  // left the output register, so STATUS must read BUSY until after the
  // release.
  task automatic run_qtr_reset_end;
    integer closing;
    integer slot;
    integer polls;
    service(CMD_LOAD, 0, "small");
    service(CMD_CONFIGURE, 0, "");
    service(CMD_START, 0, "");
    sink_percent = 100;
    closing = 0;
    for (slot = 0; slot < 2; slot = slot + 1) begin
      if (beats[n_beats - 1][128 * slot] && beats[n_beats - 1][128 * slot + 10]) begin
        closing = closing + 1;
      end
    end
    source_start(0, 0, 0, 1'b0);
    src_end = n_beats - 1;
    while (!(src_done && records_ok + records_wrong + closing >= n_records && !dec_valid)) begin
      @(negedge clk_core);
    end

    rst_qtr_n = 1'b0;
    wait_cycles(24);
    src_done = 1'b0;
    src_end = n_beats;
    while (!src_done) begin
      @(negedge clk_core);
    end

    // engines finish their rows and go idle
    wait_cycles(600);
    if (records_ok + records_wrong >= n_records) begin
      error("no record waits in the collector during the clk_qtr reset");
    end
    for (polls = 0; polls < 4; polls = polls + 1) begin
      expect_status(STATUS_BUSY | STATUS_DONE, STATUS_BUSY, "records waiting in the collector in a clk_qtr reset");
      wait_cycles(40);
    end

    wait_qtr_pre();
    rst_qtr_n = 1'b1;
    service(CMD_FINISH, 0, "");
    note($sformatf("clk_qtr reset across the end of the picture: %0d CU records of the last beat waited in the collector",
                   closing));
  endtask

  // Test mode
  // With test_mode high every clock of the block is scan_clk. Given a scan
  // period, clk_core first stops and scan_clk runs eight cycles, which
  // clk_qtr_out must follow; the divider makes two whole turns and keeps its
  // phase. Then clk_core runs six cycles with scan_clk low, and the block must
  // stand still, so the forwarded clock check finds clk_qtr_out still in phase
  // with the peers. test_mode changes only while every clock is low, at
  // divider count 3.
  task automatic run_test_mode;
    integer k;
    real stopped_ns;
    if (scan_period_ns > 0.0) begin
      do begin
        @(negedge clk_core);
      end while (!(peer_count == 2'd3 && peer_hold == 2'd0 && !peer_sync_q && !sync_pulse));
      core_stop = 1'b1;
      test_mode = 1'b1;
      for (k = 0; k < 8; k = k + 1) begin
        #(scan_period_ns * 0.25);
        if (clk_qtr_out !== 1'b0) begin
          error($sformatf("clk_qtr_out %0d in test mode with scan_clk low and clk_core stopped", clk_qtr_out));
        end
        #(scan_period_ns * 0.25);
        scan_clk = 1'b1;
        #(scan_period_ns * 0.25);
        if (clk_qtr_out !== 1'b1) begin
          error($sformatf("clk_qtr_out %0d in test mode with scan_clk high and clk_core stopped", clk_qtr_out));
        end
        #(scan_period_ns * 0.25);
        scan_clk = 1'b0;
      end
      #(scan_period_ns * 0.25);
      test_mode = 1'b0;
      // restart clk_core a quarter period after one of its own falling edges
      stopped_ns = 8.25 * scan_period_ns;
      #($ceil(stopped_ns / period_ns) * period_ns - stopped_ns + 0.25 * period_ns);
      core_stop = 1'b0;
      note("test mode with clk_core stopped: clk_qtr_out followed 8 scan_clk cycles");
    end

    do begin
      @(negedge clk_core);
    end while (!(peer_count == 2'd3 && peer_hold == 2'd0 && !peer_sync_q && !sync_pulse));
    test_mode = 1'b1;
    repeat (6) @(negedge clk_core);
    test_mode = 1'b0;
    repeat (16) @(negedge clk_core);
    note("test mode with scan_clk low for 6 clk_core cycles: divider phase kept");
    expect_reg(REG_ID, ID_VALUE, "ID after test mode");
  endtask

  task automatic run_sync;
    integer phase;
    integer step;
    integer rule_edge;
    run_test_mode();
    // in reset
    rst_core_n = 1'b0;
    rst_half_n = 1'b0;
    rst_qtr_n = 1'b0;
    repeat (8) @(negedge clk_core);
    for (phase = 0; phase < 4; phase = phase + 1) begin
      service(CMD_SYNC, phase, "with all resets asserted");
    end
    wait_qtr_pre();
    rst_core_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n = 1'b1;
    repeat (16) @(negedge clk_core);

    // out of reset, idle
    for (phase = 0; phase < 4; phase = phase + 1) begin
      service(CMD_SYNC, phase, "idle");
    end
    rst_core_n = 1'b0;
    repeat (8) @(negedge clk_core);
    service(CMD_SYNC, 1, "with clk_core alone in reset");
    wait_qtr_pre();
    rst_core_n = 1'b1;
    repeat (16) @(negedge clk_core);
    expect_reg(REG_ID, ID_VALUE, "ID after the sync pulses");

    // during traffic
    service(CMD_LOAD, 0, "small");
    service(CMD_CONFIGURE, 0, "");
    service(CMD_START, 0, "");
    sink_percent = 80;
    source_start(10, 0, 0, 1'b0);
    for (step = 0; step < 8; step = step + 1) begin
      while (beats_taken < ((step + 1) * n_beats) / 10) begin
        @(negedge clk_core);
      end
      service(CMD_SYNC, step % 4, "in traffic");
    end
    // a second pulse while the first one's hold is running
    do begin
      @(negedge clk_core);
    end while (!(peer_count == 2'd1 && peer_hold == 2'd0 && !peer_sync_q));
    sync_pulse = 1'b1;
    @(negedge clk_core);
    sync_pulse = 1'b0;
    @(negedge clk_core);
    sync_pulse = 1'b1;
    rule_edge = core_cycle + 6;
    @(negedge clk_core);
    sync_pulse = 1'b0;
    qtr_rise_dut = -1;
    qtr_rise_peer = -1;
    rise_after = rule_edge - 4;
    repeat (8) @(negedge clk_core);
    rise_after = 32'h7fff_ffff;
    // The second pulse restarts the hold at count 2, so the wrap comes 4 edges
    // after its own rule edge, 2 later than the first pulse alone would give.
    note($sformatf("sync in traffic, second pulse inside the hold: clk_qtr_out first rose at edge %0d, peer clk_qtr at %0d, rule %0d",
                   qtr_rise_dut, qtr_rise_peer, rule_edge));
    if (qtr_rise_dut != rule_edge || qtr_rise_peer != rule_edge) begin
      error("after a sync pulse inside a hold, clk_qtr did not rise 4 edges after the second pulse's rule edge");
    end
    service(CMD_FINISH, 0, "");
  endtask

  // Register model for RW registers: stored bits of each.
  function automatic [31:0] reg_mask(input [7:0] addr);
    case (addr)
      REG_LAMBDA: reg_mask = 32'h0000_ffff;
      REG_QP: reg_mask = 32'h0000_003f;
      REG_WIDTH: reg_mask = 32'h0000_0ff8;
      REG_HEIGHT: reg_mask = 32'h0000_1ff8;
      default: reg_mask = 32'h0;
    endcase
  endfunction

  function automatic [31:0] strobed(input [31:0] old, input [31:0] data, input [3:0] strb, input [31:0] mask);
    reg [31:0] bytes;
    bytes = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    strobed = ((old & ~bytes) | (data & bytes)) & mask;
  endfunction

  task automatic run_axi;
    reg [31:0] model [0:3];
    reg [7:0] rw_addr [0:3];
    reg [7:0] addr;
    reg [31:0] value;
    reg [31:0] data;
    reg [31:0] old;
    reg [3:0] strb;
    integer i;
    integer k;
    integer strobe_writes;
    integer next_lambda;
    integer next_qp;
    integer next_width;
    integer next_height;
    rw_addr[0] = REG_LAMBDA;
    rw_addr[1] = REG_QP;
    rw_addr[2] = REG_WIDTH;
    rw_addr[3] = REG_HEIGHT;
    model[0] = 32'h0100;
    model[1] = 32'd32;
    model[2] = 32'd3840;
    model[3] = 32'd2160;

    // reset values
    expect_reg(REG_CTRL, 32'h0, "CTRL reset value");
    expect_reg(REG_STATUS, 32'h0, "STATUS reset value");
    for (i = 0; i < 4; i = i + 1) begin
      expect_reg(rw_addr[i], model[i], "reset value");
    end
    expect_reg(REG_CAND_COUNT, 32'h0, "CAND_COUNT reset value");
    expect_reg(REG_REC_COUNT, 32'h0, "REC_COUNT reset value");
    expect_reg(REG_ERR_COUNT, 32'h0, "ERR_COUNT reset value");
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(8'h28, 32'h0, "unmapped offset");
    expect_reg(8'h40, 32'h0, "unmapped offset");
    expect_reg(8'hfc, 32'h0, "unmapped offset");

    // stored bits
    for (i = 0; i < 4; i = i + 1) begin
      axi_write(rw_addr[i], 32'hffff_ffff);
      model[i] = reg_mask(rw_addr[i]);
      expect_reg(rw_addr[i], model[i], "all ones written");
      axi_write(rw_addr[i], 32'h0);
      model[i] = 32'h0;
      expect_reg(rw_addr[i], model[i], "zero written");
    end

    // byte strobes
    strobe_writes = 40;
    for (k = 0; k < strobe_writes; k = k + 1) begin
      i = random_word() % 4;
      data = random_word();
      strb = (k < 16) ? k[3:0] : random_word();
      axi_write_strobed(rw_addr[i], data, strb);
      model[i] = strobed(model[i], data, strb, reg_mask(rw_addr[i]));
      expect_reg(rw_addr[i], model[i], $sformatf("write 0x%08h with strobes %b", data, strb));
    end

    // read-only and unmapped offsets ignore writes
    axi_write(REG_STATUS, 32'hffff_ffff);
    axi_write(REG_CAND_COUNT, 32'hffff_ffff);
    axi_write(REG_REC_COUNT, 32'hffff_ffff);
    axi_write(REG_ERR_COUNT, 32'hffff_ffff);
    axi_write(REG_ID, 32'h0);
    axi_write(8'h28, 32'hffff_ffff);
    axi_write(8'hfc, 32'hffff_ffff);
    expect_reg(REG_STATUS, 32'h0, "STATUS after a write");
    expect_reg(REG_CAND_COUNT, 32'h0, "CAND_COUNT after a write");
    expect_reg(REG_REC_COUNT, 32'h0, "REC_COUNT after a write");
    expect_reg(REG_ERR_COUNT, 32'h0, "ERR_COUNT after a write");
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    expect_reg(8'h28, 32'h0, "unmapped offset after a write");
    expect_reg(8'hfc, 32'h0, "unmapped offset after a write");
    for (i = 0; i < 4; i = i + 1) begin
      expect_reg(rw_addr[i], model[i], "after writes elsewhere");
    end

    // read and write of one register at the same edge
    for (i = 0; i < 4; i = i + 1) begin
      old = model[i];
      data = random_word();
      post_write(rw_addr[i], data, 4'hf);
      post_read(rw_addr[i]);
      axi_wait();
      value = rd_data;
      model[i] = data & reg_mask(rw_addr[i]);
      if (aw_edge != ar_edge) begin
        error($sformatf("write and read of 0x%02h issued together were taken at edges %0d and %0d", rw_addr[i], aw_edge,
                        ar_edge));
      end else if (value !== old) begin
        error($sformatf("read taken with a write of 0x%02h returned 0x%08h, expected the old 0x%08h", rw_addr[i], value,
                        old));
      end
      expect_reg(rw_addr[i], model[i], "after the write at the same edge");
    end

    // refused START
    axi_write(REG_HEIGHT, 32'd64);
    axi_write(REG_WIDTH, 32'd0);
    axi_write(REG_CTRL, 32'h1);
    expect_status(STATUS_BUSY | STATUS_CFG_ERR, STATUS_CFG_ERR, "START with WIDTH 0");
    axi_write(REG_WIDTH, 32'd3848);
    axi_write(REG_CTRL, 32'h1);
    expect_status(STATUS_BUSY | STATUS_CFG_ERR, STATUS_CFG_ERR, "START with WIDTH 3848");
    axi_write(REG_WIDTH, 32'hffff_ffff);
    axi_write(REG_CTRL, 32'h1);
    expect_status(STATUS_BUSY | STATUS_CFG_ERR, STATUS_CFG_ERR, "START with WIDTH 4088");
    axi_write(REG_WIDTH, 32'd3840);
    axi_write(REG_HEIGHT, 32'h2000);
    expect_reg(REG_HEIGHT, 32'h0, "HEIGHT 8192 written");
    axi_write(REG_CTRL, 32'h1);
    expect_status(STATUS_BUSY | STATUS_CFG_ERR, STATUS_CFG_ERR, "START with HEIGHT 0");
    axi_write(REG_HEIGHT, 32'd64);
    axi_write_strobed(REG_CTRL, 32'h1, 4'he);
    expect_status(STATUS_BUSY, 32'h0, "START written with byte 0 not strobed");
    axi_write(REG_CTRL, 32'h0);
    expect_status(STATUS_BUSY, 32'h0, "CTRL written with 0");

    // First picture (narrow). Halfway through, the latency case's settings
    // are written and START is written again.
    service(CMD_LOAD, 0, "latency");
    next_lambda = case_lambda;
    next_qp = case_qp;
    next_width = case_width;
    next_height = case_height;
    service(CMD_LOAD, 0, "narrow");
    if (next_lambda == case_lambda || next_qp == case_qp) begin
      note("the narrow and latency cases share LAMBDA or QP, so that part of the check is weaker");
    end
    service(CMD_CONFIGURE, 0, "");
    service(CMD_START, 0, "");
    expect_reg(REG_CTRL, 32'h0, "CTRL during a picture");
    source_start(0, 0, 0, 1'b0);
    while (beats_taken < n_beats / 3) begin
      @(negedge clk_core);
    end
    axi_write(REG_LAMBDA, next_lambda);
    axi_write(REG_QP, next_qp);
    axi_write(REG_WIDTH, next_width);
    axi_write(REG_HEIGHT, next_height);
    expect_reg(REG_LAMBDA, next_lambda, "LAMBDA written during a picture");
    expect_reg(REG_QP, next_qp, "QP written during a picture");
    expect_reg(REG_WIDTH, next_width, "WIDTH written during a picture");
    expect_reg(REG_HEIGHT, next_height, "HEIGHT written during a picture");
    axi_write(REG_CTRL, 32'h1);
    expect_status(32'hf, STATUS_BUSY, "START while BUSY");
    service(CMD_FINISH, 0, "");

    // Second picture: START alone, with the settings written during the first.
    service(CMD_LOAD, 0, "latency");
    service(CMD_START, 0, "");
    source_start(0, 0, 0, 1'b0);
    service(CMD_FINISH, 0, "");

    // Third picture: stale beats back to back up to and including the edge
    // that takes the START write. Each holds a cheap skip candidate for
    // engine 0, CU 0 in both slots, the one in slot 1 closing the CU.
    stale_beat = {128'h401, 128'h1};
    start_write_edge = -1;
    beats_taken = 0;
    stale_on = 1'b1;
    while (beats_taken < 8) begin
      @(negedge clk_core);
    end
    axi_write(REG_CTRL, 32'h1);
    scoreboard_start();
    expect_reg(REG_CAND_COUNT, 32'd0, "CAND_COUNT right after the START write, stale beats taken up to its edge");
    if (stale_on || src_last_accept != start_write_edge) begin
      error($sformatf("START write taken at edge %0d, last stale beat at edge %0d", start_write_edge, src_last_accept));
    end else begin
      note($sformatf("%0d stale beats taken, the last at edge %0d with the START write", beats_taken,
                     start_write_edge));
    end
    source_start(0, 0, 0, 1'b0);
    service(CMD_FINISH, 0, "");
  endtask

  task automatic run_edge_narrow;
    run_picture("intra_qp0", 0, 0);
    run_picture("intra_qp15", 0, 0);
    run_picture("intra_qp30", 0, 0);
    run_picture("intra_qp45", 0, 0);
    run_picture("edge", 0, 0);
    run_picture("narrow", 0, END_HOLD);
    run_picture("twowide", 0, 0);
    run_picture("edge72", 0, END_HOLD);
    run_picture("edge88", 0, 0);
    run_picture("edge104", 0, END_HOLD);
    run_picture("edge120", 0, 0);
    run_picture("edge168", 0, END_HOLD);
    run_picture("wide", 0, 0);
  endtask

  // One more beat after a one-row picture's last, with a skip candidate for
  // engine 0, CU 0, which has no row left and must drop it. It is taken gap
  // core cycles after the last beat, or with gap -1 while the picture's last
  // record waits in the output register.
  task automatic run_tail_beat(input string name, input integer gap);
    service(CMD_LOAD, 0, name);
    service(CMD_CONFIGURE, 0, "");
    service(CMD_START, 0, "");
    beats[n_beats] = {128'h0, 128'h401};
    n_taken = n_taken + 1;
    n_drops = n_drops + 1;
    if (gap >= 0) begin
      source_start(0, 0, 0, 1'b0);
      src_tail_gap = gap;
      src_end = n_beats + 1;
    end else begin
      sink_keep_last = 1'b1;
      source_start(0, 0, 0, 1'b0);
      while (!(records_ok + 1 >= n_records && dec_valid && src_done)) begin
        @(negedge clk_core);
      end
      wait_cycles(40);
      src_done = 1'b0;
      src_end = n_beats + 1;
      while (!src_done) begin
        @(negedge clk_core);
      end
      wait_cycles(40);
      sink_keep_last = 1'b0;
    end
    service(CMD_FINISH, 0, "");
    note($sformatf("case %s with a candidate for engine 0 %s", name,
                   (gap < 0) ? "while the last record waited" : $sformatf("%0d core cycles after the last beat", gap)));
  endtask

  // Every CU of one candidate gets a copy of that candidate in the empty
  // second slot of its beat. The engine then expects the next CU and must
  // drop the copy, also when the walk has just reached the CU and its
  // neighbours are still being fetched as the copy arrives.
  task automatic run_repeated_last(input string name);
    integer i;
    integer repeats;
    reg [127:0] cand;
    service(CMD_LOAD, 0, name);
    service(CMD_CONFIGURE, 0, "");
    service(CMD_START, 0, "");
    repeats = 0;
    for (i = 0; i < n_beats; i = i + 1) begin
      cand = beats[i][127:0];
      if (cand[0] && cand[10] && !beats[i][128]) begin
        beats[i][255:128] = cand;
        repeats = repeats + 1;
      end
    end
    if (repeats == 0) begin
      error($sformatf("case %s has no CU of one candidate with an empty second slot", name));
    end
    n_taken = n_taken + repeats;
    n_drops = n_drops + repeats;
    source_start(0, 0, 0, 1'b0);
    service(CMD_FINISH, 0, "");
    note($sformatf("case %s with %0d last candidates sent twice", name, repeats));
  endtask

  task automatic run_malformed;
    run_picture("malformed", 0, 0);
    if (n_drops == 0) begin
      error("the malformed case expects no drops");
    end
    run_tail_beat("latency", 0);
    run_tail_beat("latency", 24);
    run_tail_beat("latency", 60);
    run_tail_beat("latency", -1);
    run_tail_beat("edge80", 0);
    run_tail_beat("edge80", 24);
    run_tail_beat("edge80", 60);
    run_tail_beat("edge80", -1);
    run_repeated_last("latency_ctu");
  endtask

  // The deep case twice: at full rate, then with gaps in the stream and a
  // slow sink, so that long walks meet stalls between CTUs.
  task automatic run_deep;
    run_picture("deep", 0, 0);
    sink_percent = 60;
    run_picture("deep", 25, END_HOLD);
  endtask

  // Main
  initial begin
    integer e;
    finished = 1'b0;
    armed = 32'h0;
    error_count = 0;
    scan_clk = 1'b0;
    rst_core_n = 1'b0;
    rst_half_n = 1'b0;
    rst_qtr_n = 1'b0;
    sync_pulse = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 20'h0;
    cand_valid = 1'b0;
    cand_data = 256'h0;
    axi_awvalid = 1'b0;
    axi_awaddr = 8'h0;
    axi_wvalid = 1'b0;
    axi_wdata = 32'h0;
    axi_wstrb = 4'h0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = 8'h0;
    axi_rready = 1'b0;
    dec_ready = 1'b0;
    peer_count = 2'd0;
    peer_hold = 2'd0;
    peer_sync_q = 1'b0;

    test_name = "workload";
    case_root = "tests/cases";
    case_name = "-";
    seed = 1;
    max_errors = 5;
    max_cycles = 2000000;
    stall_cycles = 40000;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("cases=%s", case_root)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("max_errors=%d", max_errors)) begin
    end
    if ($value$plusargs("max_cycles=%d", max_cycles)) begin
    end
    scan_period_ns = 0.0;
    if ($value$plusargs("scan_period_ns=%f", scan_period_ns)) begin
    end
    trace = $test$plusargs("trace");
    rng_state = 32'h9e37_79b9 ^ seed;
    if (rng_state == 32'h0) begin
      rng_state = 32'h1;
    end

    core_cycle = 0;
    progress_edge = 0;
    n_beats = 0;
    n_records = 0;
    n_taken = 0;
    n_drops = 0;
    ctu_cols = 0;
    ctu_rows = 0;
    for (e = 0; e < 4; e = e + 1) begin
      exp_count[e] = 0;
      exp_next[e] = 0;
      last_push[e] = 0;
      last_pop[e] = 0;
      open_cands[e] = 0;
    end
    sb_mode = SB_IDLE;
    sb_allowance = 0;
    sb_loss_allowed = 0;
    records_ok = 0;
    records_wrong = 0;
    records_lost = 0;
    records_after_abandon = 0;
    records_taken = 0;
    latency_on = 1'b0;
    latency_max = 0;
    latency_sum = 0;
    latency_count = 0;
    latency_misses = 0;
    latency_worst = 0;
    latency_beyond_worst = 0;
    latency_expected = 0;
    latency_max_record = 128'h0;
    latency_max_cands = 0;
    latency_single_max = 0;
    latency_multi_max = 0;
    record_taken_edge = 0;
    src_on = 1'b0;
    src_probe = 1'b0;
    src_done = 1'b0;
    src_taken = 1'b0;
    src_ptr = 0;
    src_end = 0;
    src_gap = 0;
    src_pace = 0;
    src_pace_last = 0;
    src_gate = 1'b0;
    src_gate_from = 0;
    src_spaced = 1'b0;
    src_pause_beat = -1;
    src_pause_engine = -1;
    src_last_accept = 0;
    beats_taken = 0;
    src_tail_gap = 0;
    stale_on = 1'b0;
    stale_beat = 256'h0;
    start_write_edge = -1;
    sink_hold = 1'b1;
    sink_keep_last = 1'b0;
    sink_percent = 100;
    axi_ready_percent = 100;
    wr_posted = 0;
    wr_done = 0;
    wr_state = 0;
    wr_addr = 8'h0;
    wr_data = 32'h0;
    wr_strb = 4'h0;
    aw_fire = 1'b0;
    w_fire = 1'b0;
    rd_posted = 0;
    rd_done = 0;
    rd_state = 0;
    rd_addr = 8'h0;
    rd_data = 32'h0;
    ar_fire = 1'b0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    aw_edge = -1;
    ar_edge = -1;
    b_wait = 1'b0;
    b_held = 2'b00;
    r_wait = 1'b0;
    r_held = 34'h0;
    dec_wait = 1'b0;
    dec_held = 128'h0;
    dec_loadable = 1'b1;
    dec_prev_edge = 0;
    core_low_edges = 0;
    half_low_edges = 0;
    qtr_low_edges = 0;
    half_port_prev = 1'b0;
    qtr_port_prev = 1'b0;
    clock_check_on = 1'b0;
    rise_after = 32'h7fff_ffff;
    x_check_on = 1'b0;
    qtr_rise_dut = -1;
    qtr_rise_peer = -1;
    clk_qtr_out_prev = 1'b0;
    peer_qtr_prev = 1'b0;
    peer_half_rose = 1'b0;
    half_outputs_prev = 42'h0;
    svc_posted = 0;
    svc_done = 0;
    svc_cmd = 0;
    svc_arg = 0;
    svc_text = "";
    svc_addr = 8'h0;
    svc_mask = 32'h0;
    svc_expected = 32'h0;
    armed = ARMED;

    note($sformatf("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns));
    power_on();

    if (test_name == "workload") begin
      run_workload();
    end else if (test_name == "latency") begin
      run_latency();
    end else if (test_name == "last_row") begin
      run_last_row();
    end else if (test_name == "backpressure") begin
      run_backpressure();
    end else if (test_name == "reset_core") begin
      run_reset(0);
    end else if (test_name == "reset_half") begin
      run_reset(1);
    end else if (test_name == "reset_qtr") begin
      run_reset(2);
    end else if (test_name == "sync") begin
      run_sync();
    end else if (test_name == "edge_narrow") begin
      run_edge_narrow();
    end else if (test_name == "axi") begin
      run_axi();
    end else if (test_name == "malformed") begin
      run_malformed();
    end else if (test_name == "deep") begin
      run_deep();
    end else if (test_name == "maxbins") begin
      run_maxbins();
    end else begin
      error($sformatf("unknown test %s", test_name));
    end

    repeat (32) @(negedge clk_core);
    note($sformatf("test %s: %0d records taken, %0d core cycles", test_name, records_taken, core_cycle));
    finish_run();
  end

endmodule
