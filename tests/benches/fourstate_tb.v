// Four-state power-up of carpo_md: no control output may be unknown after reset
`timescale 1ns/1ps

module fourstate_tb;

    localparam [1:0] NEIGHBOUR_START = 2'd0;

`include "bench_peers.vh"

    // Control outputs under watch
    wire [27:0] controls = {cand_ready, axi_awready, axi_wready, axi_bvalid, axi_arready,
                            axi_rvalid, dec_valid, clk_qtr_out, scan_out};

    task report_unknown;
        input [8*24-1:0] stage;
        begin
            if (cand_ready === 1'bx || cand_ready === 1'bz)
                fail({stage, ": cand_ready unknown"});
            if (axi_awready === 1'bx || axi_awready === 1'bz)
                fail({stage, ": axi_awready unknown"});
            if (axi_wready === 1'bx || axi_wready === 1'bz)
                fail({stage, ": axi_wready unknown"});
            if (axi_bvalid === 1'bx || axi_bvalid === 1'bz)
                fail({stage, ": axi_bvalid unknown"});
            if (axi_arready === 1'bx || axi_arready === 1'bz)
                fail({stage, ": axi_arready unknown"});
            if (axi_rvalid === 1'bx || axi_rvalid === 1'bz)
                fail({stage, ": axi_rvalid unknown"});
            if (dec_valid === 1'bx || dec_valid === 1'bz)
                fail({stage, ": dec_valid unknown"});
            if (clk_qtr_out === 1'bx || clk_qtr_out === 1'bz)
                fail({stage, ": clk_qtr_out unknown"});
            if (^scan_out === 1'bx)
                fail({stage, ": scan_out unknown"});
        end
    endtask

    // Watch every core cycle once reset is over
    reg watching;
    integer unknown_cycles;
    integer qtr_rises;

    initial begin
        watching = 1'b0;
        unknown_cycles = 0;
        qtr_rises = 0;
    end

    always @(negedge clk_core) begin
        if (watching) begin
            if (^controls === 1'bx) begin
                if (unknown_cycles == 0)
                    report_unknown("after reset");
                unknown_cycles = unknown_cycles + 1;
            end
            if (dec_valid === 1'b1 && ^dec_data === 1'bx)
                fail("dec_data unknown while dec_valid is high");
            if (axi_rvalid === 1'b1 && ^axi_rdata === 1'bx)
                fail("axi_rdata unknown while axi_rvalid is high");
        end
    end

    always @(posedge clk_qtr_out) begin
        if (watching)
            qtr_rises = qtr_rises + 1;
    end

    // Watchdog
    initial begin
        #20000;
        fail("time-out of the whole run");
        $display("FOURSTATE FAIL");
        $finish_and_return(1);
    end

    reg [31:0] status;
    reg [31:0] cand_count;

    initial begin
        drive_idle;
        load_case;

        // Power-up with all three resets asserted
        core_cycles(8);
        $display("power-up: controls %b", controls);

        // First sync pulse in reset takes the divider out of X
        sync_pulse = 1'b1;
        core_cycles(1);
        sync_pulse = 1'b0;
        core_cycles(24);
        $display("after the sync pulse, in reset: controls %b", controls);

        // Release, then every control output must be known
        rst_core_n = 1'b1;
        rst_half_n = 1'b1;
        rst_qtr_n  = 1'b1;
        dec_ready  = 1'b1;
        core_cycles(16);
        $display("reset over: controls %b", controls);
        report_unknown("reset over");
        watching = 1'b1;
        core_cycles(32);

        // A few beats of the small case and one read
        start_picture;
        send_beats(0, 16);
        axi_read(8'h18, cand_count);
        axi_read(8'h04, status);
        core_cycles(400);
        report_unknown("after traffic");
        $display("traffic: %0d beats taken, %0d records taken, CAND_COUNT %0d, STATUS 0x%h",
                 beats_taken, records_taken, cand_count, status);
        $display("clk_qtr_out rises after reset: %0d, cycles with an unknown control: %0d",
                 qtr_rises, unknown_cycles);

        if (beats_taken != 16)
            fail("not every beat was taken");
        if (qtr_rises == 0)
            fail("clk_qtr_out never rose");
        if (^cand_count === 1'bx || cand_count == 32'd0)
            fail("CAND_COUNT unknown or zero after traffic");
        if (^status === 1'bx || status[0] !== 1'b1 || status[2] !== 1'b0)
            fail("STATUS unknown, not BUSY or with ERR during the picture");

        if (error_count == 0) begin
            $display("FOURSTATE PASS");
            $finish_and_return(0);
        end else begin
            $display("FOURSTATE FAIL (%0d errors)", error_count);
            $finish_and_return(1);
        end
    end

endmodule
