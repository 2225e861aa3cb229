// Shared-memory arbiter on clk_core for the line buffer and the snapshot SRAM.
// Engines are served round robin, and the grant stays with an engine for the
// rest of its burst. Write beats are placed into their 64-bit lane of the
// write register, and the SRAM is written once, on the burst's last beat:
// two beats make a line-buffer entry, four a snapshot word. A read is one beat,
// answered two cycles after the edge that takes it.
module cm_mem_arbiter (
    input              clk,
    input              rst_n,
    input              clear,

    input      [3:0]   mem_req,
    input      [3:0]   mem_we,
    input      [3:0]   mem_snap,
    input      [3:0]   mem_last,
    input      [35:0]  mem_addr,
    input      [255:0] mem_wdata,
    output reg [3:0]   mem_gnt,
    output reg [3:0]   mem_rvalid,
    output reg [63:0]  mem_rdata
);

    reg [1:0]   owner;
    reg         burst;
    reg         line_ce;
    reg         snap_ce;
    reg         ram_we;
    reg [7:0]   ram_addr;
    reg [255:0] ram_wd;

    reg         read0_valid;
    reg [1:0]   read0_engine;
    reg [1:0]   read0_lane;
    reg         read0_snap;
    reg         read1_valid;
    reg [1:0]   read1_engine;
    reg [1:0]   read1_lane;
    reg         read1_snap;

    wire [127:0] line_rd;
    wire [255:0] snap_rd;

    // Owner's request
    wire        owner_req   = mem_req[owner];
    wire        owner_we    = mem_we[owner];
    wire        owner_snap  = mem_snap[owner];
    wire        owner_last  = mem_last[owner];
    wire [8:0]  owner_addr  = mem_addr[9 * owner +: 9];
    wire [63:0] owner_wdata = mem_wdata[64 * owner +: 64];

    wire take      = burst && mem_gnt[owner] && owner_req;
    wire burst_end = take && (owner_last || !owner_we);
    wire free      = !burst || burst_end;
    wire [1:0] lane = owner_snap ? owner_addr[1:0] : {1'b0, owner_addr[0]};

    // Round robin after the current owner; the beat being taken does not count
    wire [3:0] waiting = mem_req & ~(take ? (4'd1 << owner) : 4'd0);
    wire [1:0] first = owner + 2'd1;
    wire [3:0] rotated = (waiting >> first) | (waiting << (3'd4 - {1'b0, first}));

    reg        pick_valid;
    reg [1:0]  pick;

    always @(*) begin
        pick_valid = 1'b1;
        if (rotated[0])
            pick = owner + 2'd1;
        else if (rotated[1])
            pick = owner + 2'd2;
        else if (rotated[2])
            pick = owner + 2'd3;
        else if (rotated[3])
            pick = owner;
        else begin
            pick       = owner;
            pick_valid = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            owner   <= 2'd0;
            burst   <= 1'b0;
            mem_gnt <= 4'd0;
        end else if (free && pick_valid) begin
            owner   <= pick;
            burst   <= 1'b1;
            mem_gnt <= 4'd1 << pick;
        end else if (free) begin
            burst   <= 1'b0;
            mem_gnt <= 4'd0;
        end
    end

    // SRAM request registers
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            line_ce <= 1'b0;
            snap_ce <= 1'b0;
        end else begin
            line_ce <= take && !owner_snap && (!owner_we || owner_last);
            snap_ce <= take && owner_snap && (!owner_we || owner_last);
        end
    end

    always @(posedge clk) begin
        if (take) begin
            ram_we   <= owner_we;
            ram_addr <= owner_snap ? {2'd0, owner_addr[7:2]} : owner_addr[8:1];
        end
    end

    genvar word;
    generate
        for (word = 0; word < 4; word = word + 1) begin : g_lane
            always @(posedge clk) begin
                if (take && owner_we && lane == word)
                    ram_wd[64 * word +: 64] <= owner_wdata;
            end
        end
    endgenerate

    // Read return
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            read0_valid <= 1'b0;
            read1_valid <= 1'b0;
        end else begin
            read0_valid <= take && !owner_we;
            read1_valid <= read0_valid;
        end
    end

    always @(posedge clk) begin
        read0_engine <= owner;
        read0_lane   <= lane;
        read0_snap   <= owner_snap;
        read1_engine <= read0_engine;
        read1_lane   <= read0_lane;
        read1_snap   <= read0_snap;
    end

    wire [63:0] line_word = line_rd[64 * read1_lane[0] +: 64];
    wire [63:0] snap_word = snap_rd[64 * read1_lane +: 64];

    always @(posedge clk) begin
        if (!rst_n || clear)
            mem_rvalid <= 4'd0;
        else
            mem_rvalid <= read1_valid ? (4'd1 << read1_engine) : 4'd0;
    end

    always @(posedge clk) begin
        if (read1_valid)
            mem_rdata <= read1_snap ? snap_word : line_word;
    end

    // Memories
    cm_line_ram u_line_ram (
        .clk  (clk),
        .ce   (line_ce),
        .we   (ram_we),
        .addr (ram_addr),
        .wd   (ram_wd[127:0]),
        .rd   (line_rd)
    );

    cm_snap_ram u_snap_ram (
        .clk  (clk),
        .ce   (snap_ce),
        .we   (ram_we),
        .addr (ram_addr[5:0]),
        .wd   (ram_wd),
        .rd   (snap_rd)
    );

endmodule
