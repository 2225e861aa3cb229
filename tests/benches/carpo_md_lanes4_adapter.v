// The testbench instantiates carpo_md, so the speed grade's top stands in
// it through this adapter, as dut.u_lanes4.
module carpo_md (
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

    carpo_md_lanes4 u_lanes4 (.*);

endmodule
