// AXI4-Lite slave and register file on clk_half. Every request input is
// registered first; a ready rises for one cycle after its valid has been seen,
// and the transfer then completes at the next edge because the manager holds
// valid until ready. A captured valid that belonged to the transfer just taken
// is marked stale, so it cannot raise ready a second time. Values kept in
// clk_core are read from shadow registers that copy the core's export registers.
module cm_axi_regs (
    input             clk,
    input             rst_n,
    input             core_in_reset,

    input             axi_awvalid,
    output reg        axi_awready,
    input      [7:0]  axi_awaddr,
    input             axi_wvalid,
    output reg        axi_wready,
    input      [31:0] axi_wdata,
    input      [3:0]  axi_wstrb,
    output reg        axi_bvalid,
    input             axi_bready,
    output     [1:0]  axi_bresp,
    input             axi_arvalid,
    output reg        axi_arready,
    input      [7:0]  axi_araddr,
    output reg        axi_rvalid,
    input             axi_rready,
    output reg [31:0] axi_rdata,
    output     [1:0]  axi_rresp,

    input      [3:0]  status_export,
    input      [31:0] cand_count_export,
    input      [31:0] rec_count_export,
    input      [31:0] err_count_export,

    output reg [15:0] lambda,
    output reg [5:0]  qp_used,
    output reg [8:0]  width8,
    output reg [9:0]  height8,
    output reg        start_req,
    output reg        start_ok
);

    localparam [7:0] ADDR_CTRL       = 8'h00;
    localparam [7:0] ADDR_STATUS     = 8'h04;
    localparam [7:0] ADDR_LAMBDA     = 8'h08;
    localparam [7:0] ADDR_QP         = 8'h0C;
    localparam [7:0] ADDR_WIDTH      = 8'h10;
    localparam [7:0] ADDR_HEIGHT     = 8'h14;
    localparam [7:0] ADDR_CAND_COUNT = 8'h18;
    localparam [7:0] ADDR_REC_COUNT  = 8'h1C;
    localparam [7:0] ADDR_ERR_COUNT  = 8'h20;
    localparam [7:0] ADDR_ID         = 8'h24;
    localparam [31:0] BLOCK_ID       = 32'h434D4401;

    reg        awvalid_q;
    reg        wvalid_q;
    reg        arvalid_q;
    reg [7:0]  awaddr_q;
    reg [15:0] wdata_q;
    reg [1:0]  wstrb_q;
    reg [7:0]  araddr_q;
    reg        write_stale;
    reg        read_stale;
    reg [5:0]  qp;

    reg [3:0]  status_shadow;
    reg [31:0] cand_count_shadow;
    reg [31:0] rec_count_shadow;
    reg [31:0] err_count_shadow;

    assign axi_bresp = 2'b00;
    assign axi_rresp = 2'b00;

    // Request registers; no register has bits above 15
    always @(posedge clk) begin
        awvalid_q <= axi_awvalid;
        wvalid_q  <= axi_wvalid;
        arvalid_q <= axi_arvalid;
        awaddr_q  <= axi_awaddr;
        wdata_q   <= axi_wdata[15:0];
        wstrb_q   <= axi_wstrb[1:0];
        araddr_q  <= axi_araddr;
    end

    // Shadows of the core values
    always @(posedge clk) begin
        status_shadow     <= status_export;
        cand_count_shadow <= cand_count_export;
        rec_count_shadow  <= rec_count_export;
        err_count_shadow  <= err_count_export;
    end

    wire accept_enable = rst_n && !core_in_reset;
    wire write_taken   = axi_awready;
    wire read_taken    = axi_arready;
    wire write_pending = awvalid_q && wvalid_q && !write_stale;
    wire read_pending  = arvalid_q && !read_stale;

    // Write channel
    always @(posedge clk) begin
        if (!rst_n) begin
            axi_awready <= 1'b0;
            axi_wready  <= 1'b0;
            axi_bvalid  <= 1'b0;
            write_stale <= 1'b0;
        end else begin
            axi_awready <= accept_enable && write_pending && !axi_awready && !axi_bvalid;
            axi_wready  <= accept_enable && write_pending && !axi_awready && !axi_bvalid;
            write_stale <= write_taken;
            if (write_taken)
                axi_bvalid <= 1'b1;
            else if (axi_bready)
                axi_bvalid <= 1'b0;
        end
    end

    // Read channel
    always @(posedge clk) begin
        if (!rst_n) begin
            axi_arready <= 1'b0;
            axi_rvalid  <= 1'b0;
            read_stale  <= 1'b0;
        end else begin
            axi_arready <= accept_enable && read_pending && !axi_arready && !axi_rvalid;
            read_stale  <= read_taken;
            if (read_taken)
                axi_rvalid <= 1'b1;
            else if (axi_rready)
                axi_rvalid <= 1'b0;
        end
    end

    reg [31:0] read_value;

    always @(*) begin
        case (araddr_q)
            ADDR_STATUS:     read_value = {28'd0, status_shadow};
            ADDR_LAMBDA:     read_value = {16'd0, lambda};
            ADDR_QP:         read_value = {26'd0, qp};
            ADDR_WIDTH:      read_value = {20'd0, width8, 3'd0};
            ADDR_HEIGHT:     read_value = {19'd0, height8, 3'd0};
            ADDR_CAND_COUNT: read_value = cand_count_shadow;
            ADDR_REC_COUNT:  read_value = rec_count_shadow;
            ADDR_ERR_COUNT:  read_value = err_count_shadow;
            ADDR_ID:         read_value = BLOCK_ID;
            default:         read_value = 32'd0;
        endcase
    end

    always @(posedge clk) begin
        if (read_taken)
            axi_rdata <= read_value;
    end

    // Register writes with byte strobes
    wire [15:0] byte_mask = {{8{wstrb_q[1]}}, {8{wstrb_q[0]}}};

    wire [15:0] lambda_written = (lambda & ~byte_mask[15:0]) | (wdata_q[15:0] & byte_mask[15:0]);
    wire [5:0]  qp_written     = (qp & ~byte_mask[5:0]) | (wdata_q[5:0] & byte_mask[5:0]);
    wire [11:3] width_written  = (width8 & ~byte_mask[11:3]) | (wdata_q[11:3] & byte_mask[11:3]);
    wire [12:3] height_written = (height8 & ~byte_mask[12:3]) | (wdata_q[12:3] & byte_mask[12:3]);

    wire write_lambda = write_taken && (awaddr_q == ADDR_LAMBDA);
    wire write_qp     = write_taken && (awaddr_q == ADDR_QP);
    wire write_width  = write_taken && (awaddr_q == ADDR_WIDTH);
    wire write_height = write_taken && (awaddr_q == ADDR_HEIGHT);
    wire write_start  = write_taken && (awaddr_q == ADDR_CTRL) && wstrb_q[0] && wdata_q[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            lambda  <= 16'h0100;
            qp      <= 6'd32;
            qp_used <= 6'd32;
            width8  <= 9'd480;
            height8 <= 10'd270;
        end else begin
            if (write_lambda)
                lambda <= lambda_written;
            if (write_qp) begin
                qp      <= qp_written;
                qp_used <= (qp_written > 6'd51) ? 6'd51 : qp_written;
            end
            if (write_width)
                width8 <= width_written;
            if (write_height)
                height8 <= height_written;
        end
    end

    // START, held for one clk_half cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            start_req <= 1'b0;
            start_ok  <= 1'b0;
        end else begin
            start_req <= write_start;
            start_ok  <= (width8 != 9'd0) && (width8 <= 9'd480) && (height8 != 10'd0) && (height8 <= 10'd512);
        end
    end

endmodule
