// Shared-memory request register of one engine, owned by one job at a time
module md_mem_port (
    input             clk,
    input             clear,

    input             control_want,
    input             control_load,
    input      [8:0]  control_address,
    input             control_write,
    input             control_last,
    input      [63:0] control_data,

    input             context_want,
    input             context_load,
    input      [8:0]  context_address,
    input             context_write,
    input             context_last,
    input      [63:0] context_data,

    output            control_own,
    output            context_own,
    output            free,

    output reg        mem_req,
    output reg        mem_we,
    output reg        mem_snap,
    output reg        mem_last,
    output reg [8:0]  mem_addr,
    output reg [63:0] mem_wdata,
    input             mem_gnt
);

    reg [1:0] owner;

    assign control_own = (owner == 2'd1);
    assign context_own = (owner == 2'd2);
    assign free        = !mem_req || mem_gnt;

    always @(posedge clk) begin
        if (clear)
            owner <= 2'd0;
        else if (owner == 2'd0)
            owner <= control_want ? 2'd1 : (context_want ? 2'd2 : 2'd0);
        else if ((control_own && !control_want) || (context_own && !context_want))
            owner <= 2'd0;
    end

    wire load = (control_own && control_load) || (context_own && context_load);

    always @(posedge clk) begin
        if (clear)
            mem_req <= 1'b0;
        else if (load)
            mem_req <= 1'b1;
        else if (mem_gnt)
            mem_req <= 1'b0;
    end

    always @(posedge clk) begin
        if (load) begin
            mem_we    <= control_own ? control_write : context_write;
            mem_snap  <= context_own;
            mem_last  <= control_own ? control_last : context_last;
            mem_addr  <= control_own ? control_address : context_address;
            mem_wdata <= control_own ? control_data : context_data;
        end
    end

endmodule
