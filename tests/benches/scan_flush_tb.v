// Scan flush through every chain of one level in shift mode
`timescale 1ns/1ps

module scan_flush_tb;

    parameter CHAINS = 4;
    parameter STREAM_BITS = 835;
    parameter CHAIN_FILE = "chains.hex";

    reg scan_clk;
    reg [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    scan_flush_dut u_dut (
        .scan_clk  (scan_clk),
        .test_mode (1'b1),
        .scan_en   (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // Expected chains: parity in bit 31, length below
    reg [31:0] chain_word [0:CHAINS-1];
    reg [STREAM_BITS-1:0] stream [0:CHAINS-1];
    integer length [0:CHAINS-1];
    reg parity [0:CHAINS-1];
    integer errors [0:CHAINS-1];
    integer first_error [0:CHAINS-1];

    integer chain;
    integer step;
    integer position;
    integer longest;
    integer failed;
    reg [15:0] lfsr;
    reg [7:0] header;

    // Streams
    // Every chain gets 0011 0101, a walking one at its own offset and then
    // LFSR bits from its own seed, so that a crossed chain shows.
    task build_streams;
        begin
            header = 8'b1010_1100;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                lfsr = 16'hace1 ^ (chain * 16'h2f1b) | 16'h0001;
                for (step = 0; step < STREAM_BITS; step = step + 1) begin
                    if (step < 8) begin
                        stream[chain][step] = header[step];
                    end else if (step < 8 + CHAINS + 4) begin
                        stream[chain][step] = (step == 10 + chain);
                    end else begin
                        stream[chain][step] = lfsr[0];
                        lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
                    end
                end
            end
        end
    endtask

    initial begin
        scan_clk = 1'b0;
        scan_in = {CHAINS{1'b0}};
        $readmemh(CHAIN_FILE, chain_word);
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = chain_word[chain][30:0];
            parity[chain] = chain_word[chain][31];
            errors[chain] = 0;
            first_error[chain] = -1;
            if (length[chain] > longest)
                longest = length[chain];
        end
        if (longest + 16 > STREAM_BITS) begin
            $display("SCAN FAIL: STREAM_BITS %0d too short for a chain of %0d", STREAM_BITS, longest);
            $finish;
        end
        build_streams;
        #5;

        // Shift
        // After step + 1 rising edges, scan_out shows the bit that went in
        // length edges earlier, inverted when the parity is odd.
        for (step = 0; step < STREAM_BITS + longest; step = step + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                scan_in[chain] = (step < STREAM_BITS) ? stream[chain][step] : 1'b0;
            #5 scan_clk = 1'b1;
            #5 scan_clk = 1'b0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                position = step + 1 - length[chain];
                if (length[chain] > 0 && position >= 0 && position < STREAM_BITS) begin
                    if (scan_out[chain] !== (stream[chain][position] ^ parity[chain])) begin
                        if (errors[chain] == 0)
                            first_error[chain] = position;
                        errors[chain] = errors[chain] + 1;
                    end
                end
            end
        end

        // Report
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] == 0) begin
                failed = failed + 1;
                $display("CHAIN %0d flops 0 parity %0d FAIL no chain", chain, parity[chain]);
            end else if (errors[chain] != 0) begin
                failed = failed + 1;
                $display("CHAIN %0d flops %0d parity %0d FAIL %0d of %0d bits wrong, first at bit %0d",
                         chain, length[chain], parity[chain], errors[chain], STREAM_BITS, first_error[chain]);
            end else begin
                $display("CHAIN %0d flops %0d parity %0d PASS %0d bits", chain, length[chain], parity[chain], STREAM_BITS);
            end
        end
        if (failed == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        $finish;
    end

endmodule
