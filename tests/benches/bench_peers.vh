// Ports, clock, neighbour divider and peer tasks shared by the carpo_md benches

    reg          clk_core;
    reg          scan_clk;
    reg          rst_core_n;
    reg          rst_half_n;
    reg          rst_qtr_n;
    reg          sync_pulse;
    reg          test_mode;
    reg          scan_en;
    reg  [19:0]  scan_in;
    wire [19:0]  scan_out;
    reg          cand_valid;
    reg  [255:0] cand_data;
    wire         cand_ready;
    reg          axi_awvalid;
    wire         axi_awready;
    reg  [7:0]   axi_awaddr;
    reg          axi_wvalid;
    wire         axi_wready;
    reg  [31:0]  axi_wdata;
    reg  [3:0]   axi_wstrb;
    wire         axi_bvalid;
    reg          axi_bready;
    wire [1:0]   axi_bresp;
    reg          axi_arvalid;
    wire         axi_arready;
    reg  [7:0]   axi_araddr;
    wire         axi_rvalid;
    reg          axi_rready;
    wire [31:0]  axi_rdata;
    wire [1:0]   axi_rresp;
    wire         dec_valid;
    wire [127:0] dec_data;
    reg          dec_ready;
    wire         clk_qtr_out;

    // The speed grade's top is compiled under its own name.
`ifdef CARPO_LANES4
    carpo_md_lanes4 dut (
`else
    carpo_md dut (
`endif
        .clk_core    (clk_core),
        .scan_clk    (scan_clk),
        .rst_core_n  (rst_core_n),
        .rst_half_n  (rst_half_n),
        .rst_qtr_n   (rst_qtr_n),
        .sync_pulse  (sync_pulse),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .cand_valid  (cand_valid),
        .cand_data   (cand_data),
        .cand_ready  (cand_ready),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_awaddr  (axi_awaddr),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .axi_bresp   (axi_bresp),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_araddr  (axi_araddr),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .dec_valid   (dec_valid),
        .dec_data    (dec_data),
        .dec_ready   (dec_ready),
        .clk_qtr_out (clk_qtr_out)
    );

    // Core clock, 1.111 ns
    initial begin
        clk_core = 1'b0;
        forever begin
            #0.556;
            clk_core = 1'b1;
            #0.555;
            clk_core = 1'b0;
        end
    end

    integer edge_index;

    initial edge_index = 0;

    always @(posedge clk_core)
        edge_index = edge_index + 1;

    // Neighbour divider, which also clocks the peers
    wire       resets_all = !rst_core_n && !rst_half_n && !rst_qtr_n;
    reg        neighbour_slip;
    wire [1:0] neighbour_count;
    wire       neighbour_half;
    wire       neighbour_qtr;
    wire       half_edge_next;
    wire       qtr_edge_next;

    divider_model #(
        .START_COUNT (NEIGHBOUR_START)
    ) u_neighbour (
        .clk            (clk_core),
        .sync_pulse     (sync_pulse),
        .all_in_reset   (resets_all),
        .slip           (neighbour_slip),
        .count          (neighbour_count),
        .clk_half       (neighbour_half),
        .clk_qtr        (neighbour_qtr),
        .half_edge_next (half_edge_next),
        .qtr_edge_next  (qtr_edge_next)
    );

    // Errors
    integer error_count;

    initial error_count = 0;

    task fail;
        input [8*80-1:0] message;
        begin
            error_count = error_count + 1;
            $display("FAIL %0s (core edge %0d)", message, edge_index);
        end
    endtask

    // Case data
    reg [31:0]  case_cfg [0:7];
    reg [255:0] case_beats [0:4095];

    task load_case;
        begin
            $readmemh({`CASE_DIR, "/cfg.hex"}, case_cfg);
            $readmemh({`CASE_DIR, "/beats.hex"}, case_beats, 0, 63);
            if (^case_cfg[4] === 1'bx || case_cfg[4] < 32'd64) begin
                fail("case folder unreadable or too short");
                $finish_and_return(2);
            end
        end
    endtask

    // Every peer input changes on the falling core edge, and a handshake is
    // judged at the rising edge itself, before the block's flops update.
    task wait_half_edge;
        begin
            @(posedge clk_core);
            while (half_edge_next !== 1'b1)
                @(posedge clk_core);
        end
    endtask

    task axi_write;
        input [7:0]  address;
        input [31:0] value;
        integer waited;
        begin
            @(negedge clk_core);
            axi_awvalid = 1'b1;
            axi_awaddr  = address;
            axi_wvalid  = 1'b1;
            axi_wdata   = value;
            axi_wstrb   = 4'hf;
            axi_bready  = 1'b1;
            waited = 0;
            wait_half_edge;
            while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && waited < 400) begin
                waited = waited + 1;
                wait_half_edge;
            end
            @(negedge clk_core);
            axi_awvalid = 1'b0;
            axi_wvalid  = 1'b0;
            if (waited >= 400)
                fail("time-out on an AXI write address");
            waited = 0;
            wait_half_edge;
            while (axi_bvalid !== 1'b1 && waited < 400) begin
                waited = waited + 1;
                wait_half_edge;
            end
            @(negedge clk_core);
            axi_bready = 1'b0;
            if (waited >= 400)
                fail("time-out on an AXI write response");
        end
    endtask

    task axi_read;
        input  [7:0]  address;
        output [31:0] value;
        integer waited;
        begin
            @(negedge clk_core);
            axi_arvalid = 1'b1;
            axi_araddr  = address;
            axi_rready  = 1'b1;
            waited = 0;
            wait_half_edge;
            while (axi_arready !== 1'b1 && waited < 400) begin
                waited = waited + 1;
                wait_half_edge;
            end
            @(negedge clk_core);
            axi_arvalid = 1'b0;
            if (waited >= 400)
                fail("time-out on an AXI read address");
            waited = 0;
            wait_half_edge;
            while (axi_rvalid !== 1'b1 && waited < 400) begin
                waited = waited + 1;
                wait_half_edge;
            end
            value = axi_rdata;
            @(negedge clk_core);
            axi_rready = 1'b0;
            if (waited >= 400)
                fail("time-out on AXI read data");
        end
    endtask

    // Configure from the case and start a picture
    task start_picture;
        begin
            axi_write(8'h10, case_cfg[0]);
            axi_write(8'h14, case_cfg[1]);
            axi_write(8'h08, case_cfg[2]);
            axi_write(8'h0c, case_cfg[3]);
            axi_write(8'h00, 32'd1);
        end
    endtask

    // Offer beats first .. first + count - 1 of the case
    integer beats_taken;

    initial beats_taken = 0;

    task send_beats;
        input integer first;
        input integer count;
        integer beat;
        integer waited;
        begin
            for (beat = first; beat < first + count; beat = beat + 1) begin
                @(negedge clk_core);
                cand_valid = 1'b1;
                cand_data  = case_beats[beat];
                waited = 0;
                wait_half_edge;
                while (cand_ready !== 1'b1 && waited < 400) begin
                    waited = waited + 1;
                    wait_half_edge;
                end
                if (waited >= 400) begin
                    fail("time-out on a candidate beat");
                    beat = first + count;
                end else begin
                    beats_taken = beats_taken + 1;
                end
            end
            @(negedge clk_core);
            cand_valid = 1'b0;
        end
    endtask

    // Records taken, dec_ready held high
    integer records_taken;

    initial records_taken = 0;

    always @(posedge clk_core) begin
        if (qtr_edge_next === 1'b1 && dec_valid === 1'b1 && dec_ready === 1'b1)
            records_taken = records_taken + 1;
    end

    // Power-up values of the bench's own drives
    task drive_idle;
        begin
            scan_clk       = 1'b0;
            test_mode      = 1'b0;
            scan_en        = 1'b0;
            scan_in        = 20'd0;
            rst_core_n     = 1'b0;
            rst_half_n     = 1'b0;
            rst_qtr_n      = 1'b0;
            sync_pulse     = 1'b0;
            neighbour_slip = 1'b0;
            cand_valid     = 1'b0;
            cand_data      = 256'd0;
            axi_awvalid    = 1'b0;
            axi_awaddr     = 8'd0;
            axi_wvalid     = 1'b0;
            axi_wdata      = 32'd0;
            axi_wstrb      = 4'd0;
            axi_bready     = 1'b0;
            axi_arvalid    = 1'b0;
            axi_araddr     = 8'd0;
            axi_rready     = 1'b0;
            dec_ready      = 1'b0;
        end
    endtask

    task core_cycles;
        input integer count;
        begin
            repeat (count)
                @(negedge clk_core);
        end
    endtask
