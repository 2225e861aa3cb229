`ifdef CARPO_LANES4  // CARPO-MD top level; CARPO_LANES4 names the speed grade and its engines
`define CARPO_ENGINE md_engine_lanes4
module carpo_md_lanes4 (
`else `define CARPO_ENGINE md_engine
module carpo_md ( `endif
    input          clk_core,
    input          scan_clk,
    input          rst_core_n,
    input          rst_half_n,
    input          rst_qtr_n,
    input          sync_pulse,
    input          test_mode,
    input          scan_en,
    input  [19:0]  scan_in,
    output [19:0]  scan_out,

    input          cand_valid,
    input  [255:0] cand_data,
    output         cand_ready,

    input          axi_awvalid,
    output         axi_awready,
    input  [7:0]   axi_awaddr,
    input          axi_wvalid,
    output         axi_wready,
    input  [31:0]  axi_wdata,
    input  [3:0]   axi_wstrb,
    output         axi_bvalid,
    input          axi_bready,
    output [1:0]   axi_bresp,
    input          axi_arvalid,
    output         axi_arready,
    input  [7:0]   axi_araddr,
    output         axi_rvalid,
    input          axi_rready,
    output [31:0]  axi_rdata,
    output [1:0]   axi_rresp,

    output         dec_valid,
    output [127:0] dec_data,
    input          dec_ready,
    output         clk_qtr_out
);

    wire core_clock;
    wire clk_half;
    wire clk_qtr;
    wire half_launch;
    wire qtr_launch;
    wire phase_half_q;
    wire phase_qtr_q;

    wire core_rst_n;
    wire half_rst_n;
    wire qtr_rst_n;
    wire half_rst_early_n;
    wire qtr_rst_early_n;
    wire core_in_reset_half;
    wire core_reset_export;
    wire half_in_reset_core;
    wire qtr_in_reset_core;

    // Clocks
    cm_clock_gen u_clocks (
        .clk_core       (clk_core),
        .scan_clk       (scan_clk),
        .test_mode      (test_mode),
        .sync_pulse     (sync_pulse),
        .all_in_reset   (!core_rst_n && half_in_reset_core && qtr_in_reset_core),
        .core_clock     (core_clock),
        .half_clock     (clk_half),
        .qtr_clock      (clk_qtr),
        .half_launch    (half_launch),
        .qtr_launch     (qtr_launch),
        .phase_half_q   (phase_half_q),
        .phase_qtr_q    (phase_qtr_q)
    );

    assign clk_qtr_out = clk_qtr;

    // Resets
    cm_reset_sync u_rst_sync_core (
        .clk         (core_clock),
        .rst_n       (rst_core_n),
        .rst_n_sync  (),
        .rst_n_timed (core_rst_n)
    );

    cm_reset_sync u_rst_sync_half (
        .clk         (clk_half),
        .rst_n       (rst_half_n),
        .rst_n_sync  (half_rst_early_n),
        .rst_n_timed (half_rst_n)
    );

    cm_reset_sync u_rst_sync_qtr (
        .clk         (clk_qtr),
        .rst_n       (rst_qtr_n),
        .rst_n_sync  (qtr_rst_early_n),
        .rst_n_timed (qtr_rst_n)
    );

    // Each domain's reset as seen by the others
    // The clk_half and clk_qtr resets are taken ahead of their timed stage,
    // because the divided clocks do not run before the first sync pulse and
    // the divider must see all three resets to take that pulse.
    cm_sync u_core_in_reset_half (
        .clk (clk_half),
        .d   (core_reset_export),
        .q   (core_in_reset_half)
    );

    cm_sync u_half_in_reset_core (
        .clk (core_clock),
        .d   (!half_rst_early_n),
        .q   (half_in_reset_core)
    );

    cm_sync u_qtr_in_reset_core (
        .clk (core_clock),
        .d   (!qtr_rst_early_n),
        .q   (qtr_in_reset_core)
    );

    // Candidate receive
    wire         rx_room;
    wire         rx_valid;
    wire         rx_ready;
    wire [255:0] rx_data;

    cm_cand_rx u_cand_rx (
        .clk           (clk_half),
        .rst_n         (half_rst_n),
        .core_in_reset (core_in_reset_half),
        .cand_valid    (cand_valid),
        .cand_data     (cand_data),
        .cand_ready    (cand_ready),
        .room          (rx_room),
        .in_valid      (rx_valid),
        .in_ready      (rx_ready),
        .in_data       (rx_data)
    );

    // AXI4-Lite registers
    wire [3:0]  status_export;
    wire [31:0] cand_count_export;
    wire [31:0] rec_count_export;
    wire [31:0] err_count_export;
    wire [15:0] lambda;
    wire [5:0]  qp_used;
    wire [8:0]  width8;
    wire [9:0]  height8;
    wire        start_req;
    wire        start_ok;

    cm_axi_regs u_axi_regs (
        .clk               (clk_half),
        .rst_n             (half_rst_n),
        .core_in_reset     (core_in_reset_half),
        .axi_awvalid       (axi_awvalid),
        .axi_awready       (axi_awready),
        .axi_awaddr        (axi_awaddr),
        .axi_wvalid        (axi_wvalid),
        .axi_wready        (axi_wready),
        .axi_wdata         (axi_wdata),
        .axi_wstrb         (axi_wstrb),
        .axi_bvalid        (axi_bvalid),
        .axi_bready        (axi_bready),
        .axi_bresp         (axi_bresp),
        .axi_arvalid       (axi_arvalid),
        .axi_arready       (axi_arready),
        .axi_araddr        (axi_araddr),
        .axi_rvalid        (axi_rvalid),
        .axi_rready        (axi_rready),
        .axi_rdata         (axi_rdata),
        .axi_rresp         (axi_rresp),
        .status_export     (status_export),
        .cand_count_export (cand_count_export),
        .rec_count_export  (rec_count_export),
        .err_count_export  (err_count_export),
        .lambda            (lambda),
        .qp_used           (qp_used),
        .width8            (width8),
        .height8           (height8),
        .start_req         (start_req),
        .start_ok          (start_ok)
    );

    // Engine buses
    wire [3:0]   engine_clk_en;
    wire [3:0]   engine_gate_ok;
    wire [3:0]   engine_wait_go;
    wire [3:0]   engine_cand_valid;
    wire [127:0] engine_cand_data;
    wire [3:0]   engine_cand_pop;
    wire [3:0]   engine_drop;
    wire [23:0]  engine_row_idx;
    wire [3:0]   engine_row_valid;
    wire [23:0]  engine_ctu_next;
    wire [23:0]  engine_ctu_done;
    wire [3:0]   engine_snap_done;
    wire [3:0]   engine_go;
    wire [3:0]   engine_snap_avail;
    wire [3:0]   engine_mem_req;
    wire [3:0]   engine_mem_we;
    wire [3:0]   engine_mem_snap;
    wire [3:0]   engine_mem_last;
    wire [35:0]  engine_mem_addr;
    wire [255:0] engine_mem_wdata;
    wire [3:0]   engine_mem_gnt;
    wire [3:0]   engine_mem_rvalid;
    wire [63:0]  engine_mem_rdata;
    wire [3:0]   engine_rec_valid;
    wire [511:0] engine_rec_data;
    wire [3:0]   engine_rec_ready;

    // Picture control
    wire        busy;
    wire        settle;
    wire        pic_start;
    wire        pic_abort;
    wire [15:0] cfg_lambda;
    wire [5:0]  cfg_qp;
    wire [8:0]  cfg_w8;
    wire [9:0]  cfg_h8;
    wire        sent;
    wire        dist_dropped;
    wire        record_left;
    wire        distributor_idle;
    wire        engines_idle;
    wire        collector_idle;
    wire [3:0]  fifo_empty;

    cm_picture u_picture (
        .clk               (core_clock),
        .rst_n             (core_rst_n),
        .half_in_reset     (half_in_reset_core),
        .phase_half_q      (phase_half_q),
        .half_launch       (half_launch),
        .start_req         (start_req),
        .start_ok          (start_ok),
        .lambda            (lambda),
        .qp_used           (qp_used),
        .width8            (width8),
        .height8           (height8),
        .sent              (sent),
        .dist_dropped      (dist_dropped),
        .engine_drop       (engine_drop),
        .record_left       (record_left),
        .distributor_idle  (distributor_idle),
        .engines_idle      (engines_idle),
        .collector_idle    (collector_idle),
        .busy              (busy),
        .settle            (settle),
        .pic_start         (pic_start),
        .pic_abort         (pic_abort),
        .cfg_lambda        (cfg_lambda),
        .cfg_qp            (cfg_qp),
        .cfg_w8            (cfg_w8),
        .cfg_h8            (cfg_h8),
        .status_export     (status_export),
        .cand_count_export (cand_count_export),
        .rec_count_export  (rec_count_export),
        .err_count_export  (err_count_export),
        .reset_export      (core_reset_export)
    );

    // Distributor
    cm_distributor u_distributor (
        .clk            (core_clock),
        .rst_n          (core_rst_n),
        .clear          (half_in_reset_core),
        .pic_active     (busy),
        .phase_half_q   (phase_half_q),
        .half_launch    (half_launch),
        .in_valid       (rx_valid),
        .in_ready       (rx_ready),
        .in_data        (rx_data),
        .room           (rx_room),
        .engine_pop     (engine_cand_pop),
        .bus_valid      (engine_cand_valid),
        .bus_data       (engine_cand_data),
        .fifo_empty     (fifo_empty),
        .idle           (distributor_idle),
        .sent           (sent),
        .dropped        (dist_dropped)
    );

    // Scheduler
    cm_scheduler u_scheduler (
        .clk          (core_clock),
        .rst_n        (core_rst_n),
        .clear        (half_in_reset_core),
        .busy         (busy),
        .settle       (settle),
        .pic_start    (pic_start),
        .cfg_w8       (cfg_w8),
        .row_idx      (engine_row_idx),
        .row_valid    (engine_row_valid),
        .ctu_next     (engine_ctu_next),
        .ctu_done     (engine_ctu_done),
        .snap_done    (engine_snap_done),
        .gate_ok      (engine_gate_ok),
        .wait_go      (engine_wait_go),
        .fifo_empty   (fifo_empty),
        .go           (engine_go),
        .snap_avail   (engine_snap_avail),
        .clk_en       (engine_clk_en),
        .engines_idle (engines_idle)
    );

    // Shared memories
    cm_mem_arbiter u_mem_arbiter (
        .clk        (core_clock),
        .rst_n      (core_rst_n),
        .clear      (half_in_reset_core),
        .mem_req    (engine_mem_req),
        .mem_we     (engine_mem_we),
        .mem_snap   (engine_mem_snap),
        .mem_last   (engine_mem_last),
        .mem_addr   (engine_mem_addr),
        .mem_wdata  (engine_mem_wdata),
        .mem_gnt    (engine_mem_gnt),
        .mem_rvalid (engine_mem_rvalid),
        .mem_rdata  (engine_mem_rdata)
    );

    // Decisions
    wire         hand_valid;
    wire [127:0] hand_data;
    wire         out_loaded;
    wire         out_left;

    cm_collector u_collector (
        .clk            (core_clock),
        .rst_n          (core_rst_n),
        .clear          (half_in_reset_core),
        .qtr_in_reset   (qtr_in_reset_core),
        .phase_qtr_q    (phase_qtr_q),
        .qtr_launch     (qtr_launch),
        .rec_valid      (engine_rec_valid),
        .rec_data       (engine_rec_data),
        .rec_ready      (engine_rec_ready),
        .hand_valid     (hand_valid),
        .hand_data      (hand_data),
        .out_loaded     (out_loaded),
        .out_left       (out_left),
        .out_valid      (dec_valid),
        .record_left    (record_left),
        .collector_idle (collector_idle)
    );

    cm_dec_out u_dec_out (
        .clk        (clk_qtr),
        .rst_n      (qtr_rst_n),
        .hand_valid (hand_valid),
        .hand_data  (hand_data),
        .dec_valid  (dec_valid),
        .dec_data   (dec_data),
        .dec_ready  (dec_ready),
        .out_loaded (out_loaded),
        .out_left   (out_left)
    );

    // The top's own chains are stitched in the flow.
    assign scan_out[3:0] = 4'd0;

    // CTU engines
    `CARPO_ENGINE u_engine0 (
        .clk_core   (core_clock),
        .rst_core_n (core_rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[7:4]),
        .scan_out   (scan_out[7:4]),
        .engine_id  (2'd0),
        .clk_en     (engine_clk_en[0]),
        .gate_ok    (engine_gate_ok[0]),
        .wait_go    (engine_wait_go[0]),
        .pic_start  (pic_start),
        .pic_abort  (pic_abort),
        .cfg_w8     (cfg_w8),
        .cfg_h8     (cfg_h8),
        .cfg_lambda (cfg_lambda),
        .cfg_qp     (cfg_qp),
        .cand_valid (engine_cand_valid[0]),
        .cand_data  (engine_cand_data),
        .cand_pop   (engine_cand_pop[0]),
        .drop       (engine_drop[0]),
        .row_idx    (engine_row_idx[5:0]),
        .row_valid  (engine_row_valid[0]),
        .ctu_next   (engine_ctu_next[5:0]),
        .ctu_done   (engine_ctu_done[5:0]),
        .snap_done  (engine_snap_done[0]),
        .go         (engine_go[0]),
        .snap_avail (engine_snap_avail[0]),
        .mem_req    (engine_mem_req[0]),
        .mem_we     (engine_mem_we[0]),
        .mem_snap   (engine_mem_snap[0]),
        .mem_last   (engine_mem_last[0]),
        .mem_addr   (engine_mem_addr[8:0]),
        .mem_wdata  (engine_mem_wdata[63:0]),
        .mem_gnt    (engine_mem_gnt[0]),
        .mem_rvalid (engine_mem_rvalid[0]),
        .mem_rdata  (engine_mem_rdata),
        .rec_valid  (engine_rec_valid[0]),
        .rec_data   (engine_rec_data[127:0]),
        .rec_ready  (engine_rec_ready[0])
    );

    `CARPO_ENGINE u_engine1 (
        .clk_core   (core_clock),
        .rst_core_n (core_rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[11:8]),
        .scan_out   (scan_out[11:8]),
        .engine_id  (2'd1),
        .clk_en     (engine_clk_en[1]),
        .gate_ok    (engine_gate_ok[1]),
        .wait_go    (engine_wait_go[1]),
        .pic_start  (pic_start),
        .pic_abort  (pic_abort),
        .cfg_w8     (cfg_w8),
        .cfg_h8     (cfg_h8),
        .cfg_lambda (cfg_lambda),
        .cfg_qp     (cfg_qp),
        .cand_valid (engine_cand_valid[1]),
        .cand_data  (engine_cand_data),
        .cand_pop   (engine_cand_pop[1]),
        .drop       (engine_drop[1]),
        .row_idx    (engine_row_idx[11:6]),
        .row_valid  (engine_row_valid[1]),
        .ctu_next   (engine_ctu_next[11:6]),
        .ctu_done   (engine_ctu_done[11:6]),
        .snap_done  (engine_snap_done[1]),
        .go         (engine_go[1]),
        .snap_avail (engine_snap_avail[1]),
        .mem_req    (engine_mem_req[1]),
        .mem_we     (engine_mem_we[1]),
        .mem_snap   (engine_mem_snap[1]),
        .mem_last   (engine_mem_last[1]),
        .mem_addr   (engine_mem_addr[17:9]),
        .mem_wdata  (engine_mem_wdata[127:64]),
        .mem_gnt    (engine_mem_gnt[1]),
        .mem_rvalid (engine_mem_rvalid[1]),
        .mem_rdata  (engine_mem_rdata),
        .rec_valid  (engine_rec_valid[1]),
        .rec_data   (engine_rec_data[255:128]),
        .rec_ready  (engine_rec_ready[1])
    );

    `CARPO_ENGINE u_engine2 (
        .clk_core   (core_clock),
        .rst_core_n (core_rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[15:12]),
        .scan_out   (scan_out[15:12]),
        .engine_id  (2'd2),
        .clk_en     (engine_clk_en[2]),
        .gate_ok    (engine_gate_ok[2]),
        .wait_go    (engine_wait_go[2]),
        .pic_start  (pic_start),
        .pic_abort  (pic_abort),
        .cfg_w8     (cfg_w8),
        .cfg_h8     (cfg_h8),
        .cfg_lambda (cfg_lambda),
        .cfg_qp     (cfg_qp),
        .cand_valid (engine_cand_valid[2]),
        .cand_data  (engine_cand_data),
        .cand_pop   (engine_cand_pop[2]),
        .drop       (engine_drop[2]),
        .row_idx    (engine_row_idx[17:12]),
        .row_valid  (engine_row_valid[2]),
        .ctu_next   (engine_ctu_next[17:12]),
        .ctu_done   (engine_ctu_done[17:12]),
        .snap_done  (engine_snap_done[2]),
        .go         (engine_go[2]),
        .snap_avail (engine_snap_avail[2]),
        .mem_req    (engine_mem_req[2]),
        .mem_we     (engine_mem_we[2]),
        .mem_snap   (engine_mem_snap[2]),
        .mem_last   (engine_mem_last[2]),
        .mem_addr   (engine_mem_addr[26:18]),
        .mem_wdata  (engine_mem_wdata[191:128]),
        .mem_gnt    (engine_mem_gnt[2]),
        .mem_rvalid (engine_mem_rvalid[2]),
        .mem_rdata  (engine_mem_rdata),
        .rec_valid  (engine_rec_valid[2]),
        .rec_data   (engine_rec_data[383:256]),
        .rec_ready  (engine_rec_ready[2])
    );

    `CARPO_ENGINE u_engine3 (
        .clk_core   (core_clock),
        .rst_core_n (core_rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in[19:16]),
        .scan_out   (scan_out[19:16]),
        .engine_id  (2'd3),
        .clk_en     (engine_clk_en[3]),
        .gate_ok    (engine_gate_ok[3]),
        .wait_go    (engine_wait_go[3]),
        .pic_start  (pic_start),
        .pic_abort  (pic_abort),
        .cfg_w8     (cfg_w8),
        .cfg_h8     (cfg_h8),
        .cfg_lambda (cfg_lambda),
        .cfg_qp     (cfg_qp),
        .cand_valid (engine_cand_valid[3]),
        .cand_data  (engine_cand_data),
        .cand_pop   (engine_cand_pop[3]),
        .drop       (engine_drop[3]),
        .row_idx    (engine_row_idx[23:18]),
        .row_valid  (engine_row_valid[3]),
        .ctu_next   (engine_ctu_next[23:18]),
        .ctu_done   (engine_ctu_done[23:18]),
        .snap_done  (engine_snap_done[3]),
        .go         (engine_go[3]),
        .snap_avail (engine_snap_avail[3]),
        .mem_req    (engine_mem_req[3]),
        .mem_we     (engine_mem_we[3]),
        .mem_snap   (engine_mem_snap[3]),
        .mem_last   (engine_mem_last[3]),
        .mem_addr   (engine_mem_addr[35:27]),
        .mem_wdata  (engine_mem_wdata[255:192]),
        .mem_gnt    (engine_mem_gnt[3]),
        .mem_rvalid (engine_mem_rvalid[3]),
        .mem_rdata  (engine_mem_rdata),
        .rec_valid  (engine_rec_valid[3]),
        .rec_data   (engine_rec_data[511:384]),
        .rec_ready  (engine_rec_ready[3])
    );

endmodule
