// Divider alignment of carpo_md against a neighbour divider after sync pulses at every phase
`timescale 1ns/1ps

module divider_align_tb;

    localparam [1:0] NEIGHBOUR_START = 2'd1;

`include "bench_peers.vh"

    localparam integer MODE_RESET = 0;
    localparam integer MODE_CORE  = 1;
    localparam integer MODE_IDLE  = 2;
    localparam integer MODE_TRAFFIC = 3;
    localparam integer NONE = -1;

    // Levels at the falling core edge
    wire block_half = dut.clk_half;
    wire block_qtr  = clk_qtr_out;
    wire [1:0] block_count = {~block_qtr, ~block_half};

    reg  last_block_half;
    reg  last_block_qtr;
    reg  last_neighbour_half;
    reg  last_neighbour_qtr;
    reg  [1:0] last_block_count;
    reg  levels_known;

    // Pulse records
    integer pulse_count;
    integer pulse_mode [0:31];
    integer pulse_phase [0:31];
    integer pulse_neighbour_phase [0:31];
    integer pulse_edge [0:31];
    integer pulse_restarted [0:31];
    integer rise_block_half [0:31];
    integer rise_neighbour_half [0:31];
    integer rise_block_qtr [0:31];
    integer rise_neighbour_qtr [0:31];
    integer last_differ [0:31];
    reg     window_open;

    integer align_from;
    integer hold_until;
    integer load_edge;
    integer shortened;
    integer misaligned;
    integer stalled;
    integer glitches;
    integer p;

    initial begin
        pulse_count = 0;
        align_from = 1 << 30;
        hold_until = NONE;
        load_edge = NONE;
        shortened = 0;
        misaligned = 0;
        stalled = 0;
        glitches = 0;
        levels_known = 1'b0;
        window_open = 1'b0;
    end

    // More than one rise of a divided clock between two core edges is a glitch
    integer half_rises_in_cycle;
    integer qtr_rises_in_cycle;

    initial begin
        half_rises_in_cycle = 0;
        qtr_rises_in_cycle = 0;
    end

    always @(posedge block_half)
        half_rises_in_cycle = half_rises_in_cycle + 1;

    always @(posedge block_qtr)
        qtr_rises_in_cycle = qtr_rises_in_cycle + 1;

    always @(negedge clk_core) begin
        if (half_rises_in_cycle > 1 || qtr_rises_in_cycle > 1) begin
            glitches = glitches + 1;
            fail("divided clock rose twice in one core cycle");
        end
        half_rises_in_cycle = 0;
        qtr_rises_in_cycle = 0;

        // First rises at or after each pulse's sync edge, from X as well as from 0
        for (p = 0; p < pulse_count; p = p + 1) begin
            if (edge_index >= pulse_edge[p]) begin
                if (rise_block_half[p] == NONE && block_half === 1'b1 && last_block_half !== 1'b1)
                    rise_block_half[p] = edge_index;
                if (rise_block_qtr[p] == NONE && block_qtr === 1'b1 && last_block_qtr !== 1'b1)
                    rise_block_qtr[p] = edge_index;
                if (rise_neighbour_half[p] == NONE && neighbour_half && !last_neighbour_half)
                    rise_neighbour_half[p] = edge_index;
                if (rise_neighbour_qtr[p] == NONE && neighbour_qtr && !last_neighbour_qtr)
                    rise_neighbour_qtr[p] = edge_index;
            end
        end

        // Last edge on which the block's levels differ from the neighbour's,
        // from the sync edge until the next pulse or slip
        if (window_open && edge_index >= pulse_edge[pulse_count - 1]) begin
            if (block_half !== neighbour_half || block_qtr !== neighbour_qtr)
                last_differ[pulse_count - 1] = edge_index;
        end

        if (levels_known) begin
            // The count may hold only inside a realignment and may jump only at a load in reset
            if (^block_count === 1'bx) begin
                fail("divided clock unknown");
                stalled = stalled + 1;
            end else if (block_count == last_block_count) begin
                if (edge_index > hold_until) begin
                    fail("divided clocks held outside a realignment");
                    stalled = stalled + 1;
                end
            end else if (block_count != last_block_count + 2'd1) begin
                if (!(edge_index == load_edge && block_count == 2'd0)) begin
                    fail("divided cycle shortened");
                    shortened = shortened + 1;
                end
            end

            // Same edges as the neighbour once realigned
            if (edge_index >= align_from) begin
                if (block_half !== neighbour_half || block_qtr !== neighbour_qtr) begin
                    misaligned = misaligned + 1;
                    if (misaligned <= 4)
                        fail("divided clocks differ from the neighbour's");
                end
            end
        end

        if (pulse_count > 0 && edge_index > pulse_edge[0] && ^block_count !== 1'bx)
            levels_known = 1'b1;
        last_block_half = block_half;
        last_block_qtr = block_qtr;
        last_block_count = block_count;
        last_neighbour_half = neighbour_half;
        last_neighbour_qtr = neighbour_qtr;
    end

    // Sync pulse whose sync edge finds the block's count at the given phase;
    // phase -1 sends at once
    task pulse_at_phase;
        input integer phase;
        input integer mode;
        begin
            @(negedge clk_core);
            if (phase >= 0) begin
                while (!(^block_count !== 1'bx && block_count == (phase + 3) % 4 && edge_index > hold_until + 1))
                    @(negedge clk_core);
            end
            sync_pulse = 1'b1;
            @(negedge clk_core);
            sync_pulse = 1'b0;
            record_pulse(mode);
        end
    endtask

    // A second pulse one cycle after the first, inside its hold
    task pulse_in_hold;
        input integer mode;
        begin
            pulse_at_phase(1, mode);
            sync_pulse = 1'b1;
            @(negedge clk_core);
            sync_pulse = 1'b0;
            pulse_restarted[pulse_count - 1] = 1;
            record_pulse(mode);
        end
    endtask

    // Called on the falling edge between the edge that sampled the pulse and the sync edge
    task record_pulse;
        input integer mode;
        begin
            pulse_mode[pulse_count] = mode;
            pulse_phase[pulse_count] = (^block_count === 1'bx) ? NONE : block_count;
            pulse_neighbour_phase[pulse_count] = neighbour_count;
            pulse_edge[pulse_count] = edge_index + 1;
            pulse_restarted[pulse_count] = 0;
            rise_block_half[pulse_count] = NONE;
            rise_neighbour_half[pulse_count] = NONE;
            rise_block_qtr[pulse_count] = NONE;
            rise_neighbour_qtr[pulse_count] = NONE;
            last_differ[pulse_count] = NONE;
            window_open = 1'b1;
            align_from = edge_index + 5;
            // A load in reset may also leave the count at 0
            if (mode == MODE_RESET) begin
                load_edge = edge_index + 1;
                hold_until = edge_index + 1;
            end else begin
                hold_until = edge_index + 4;
            end
            pulse_count = pulse_count + 1;
        end
    endtask

    task slip_neighbour;
        begin
            @(negedge clk_core);
            neighbour_slip = 1'b1;
            align_from = 1 << 30;
            window_open = 1'b0;
            @(negedge clk_core);
            neighbour_slip = 1'b0;
        end
    endtask

    // Background traffic: beats as fast as the block takes them
    reg traffic_on;
    integer next_beat;

    initial begin
        traffic_on = 1'b0;
        next_beat = 0;
    end

    always @(posedge clk_core) begin
        if (half_edge_next === 1'b1 && cand_valid === 1'b1 && cand_ready === 1'b1)
            next_beat = next_beat + 1;
    end

    always @(negedge clk_core) begin
        if (traffic_on && next_beat < 64) begin
            cand_valid = 1'b1;
            cand_data  = case_beats[next_beat];
        end else begin
            cand_valid = 1'b0;
        end
    end

    // Expected first rises at or after the sync edge, for a count c there. In
    // phase (c = 3) both clocks rise at the sync edge. Otherwise the count holds
    // and wraps four edges later, with clk_half rising on the way at 2. With all
    // resets asserted the count loads 0 at the sync edge instead.
    function integer expected_half;
        input integer mode;
        input integer phase;
        input integer sync_edge;
        begin
            if (mode == MODE_RESET)
                expected_half = (phase == NONE || phase == 1 || phase == 3) ? sync_edge : sync_edge + 2;
            else if (phase == 3)
                expected_half = sync_edge;
            else if (phase == 2)
                expected_half = sync_edge + 4;
            else
                expected_half = sync_edge + 2;
        end
    endfunction

    function integer expected_qtr;
        input integer mode;
        input integer phase;
        input integer sync_edge;
        begin
            if (phase == 3 || (mode == MODE_RESET && (phase == 2 || phase == NONE)))
                expected_qtr = sync_edge;
            else
                expected_qtr = sync_edge + 4;
        end
    endfunction

    function [8*8-1:0] mode_name;
        input integer mode;
        begin
            case (mode)
                MODE_RESET: mode_name = "reset";
                MODE_CORE:  mode_name = "core rst";
                MODE_IDLE:  mode_name = "idle";
                default:    mode_name = "traffic";
            endcase
        end
    endfunction

    // Watchdog
    initial begin
        #40000;
        fail("time-out of the whole run");
        $display("DIVIDER FAIL");
        $finish_and_return(1);
    end

    integer beats_before;
    integer beats_during;
    integer same_from;
    integer row_ok;
    integer bad_rows;
    integer phase;
    integer table_file;
    string  table_path;
    string  phase_text;
    reg [31:0] status;
    reg [8*8-1:0] result;

    task table_line;
        input string line;
        begin
            $display("%s", line);
            if (table_file != 0)
                $fdisplay(table_file, "%s", line);
        end
    endtask

    initial begin
        drive_idle;
        load_case;
        bad_rows = 0;

        // All resets asserted: the first pulse loads the count, then every phase
        core_cycles(8);
        pulse_at_phase(NONE, MODE_RESET);
        core_cycles(12);
        for (phase = 0; phase < 4; phase = phase + 1) begin
            if (phase == 1)
                slip_neighbour;
            core_cycles(8);
            pulse_at_phase(phase, MODE_RESET);
            core_cycles(12);
        end

        // rst_core_n alone asserted: the pulse stretches
        rst_half_n = 1'b1;
        rst_qtr_n  = 1'b1;
        core_cycles(16);
        for (phase = 0; phase < 4; phase = phase + 1) begin
            pulse_at_phase(phase, MODE_CORE);
            core_cycles(12);
        end

        // Idle
        rst_core_n = 1'b1;
        dec_ready  = 1'b1;
        core_cycles(16);
        for (phase = 0; phase < 4; phase = phase + 1) begin
            if (phase == 2)
                slip_neighbour;
            core_cycles(8);
            pulse_at_phase(phase, MODE_IDLE);
            core_cycles(12);
        end
        pulse_in_hold(MODE_IDLE);
        core_cycles(12);

        // Traffic
        start_picture;
        traffic_on = 1'b1;
        core_cycles(60);
        beats_before = next_beat;
        for (phase = 3; phase < 7; phase = phase + 1) begin
            pulse_at_phase(phase % 4, MODE_TRAFFIC);
            core_cycles(24);
        end
        pulse_in_hold(MODE_TRAFFIC);
        core_cycles(24);
        beats_during = next_beat - beats_before;
        axi_read(8'h04, status);
        traffic_on = 1'b0;
        core_cycles(16);

        // Table
        // Rows go to the log and, with +table=FILE, are appended to that file.
        table_file = 0;
        if ($value$plusargs("table=%s", table_path))
            table_file = $fopen(table_path, "a");
        table_line("Phase is the divider count at the sync edge, the clk_core edge at which the registered pulse is high");
        table_line("(nb: the neighbour's). Edges count rising clk_core edges from the start of the run. Each rise column");
        table_line("gives the first rise at or after the sync edge, and same from is the first edge from which both");
        table_line("divided clocks match the neighbour's until the next pulse.");
        table_line("");
        table_line("pulse  condition  phase  nb phase  sync edge  block half  block qtr  nb half  nb qtr  same from  result");
        for (p = 0; p < pulse_count; p = p + 1) begin
            same_from = (last_differ[p] == NONE) ? pulse_edge[p] : last_differ[p] + 1;
            if (pulse_restarted[p]) begin
                result = "restart";
            end else begin
                row_ok = rise_block_half[p] == expected_half(pulse_mode[p], pulse_phase[p], pulse_edge[p])
                      && rise_block_qtr[p] == expected_qtr(pulse_mode[p], pulse_phase[p], pulse_edge[p])
                      && rise_neighbour_half[p] == expected_half(pulse_mode[p], pulse_neighbour_phase[p], pulse_edge[p])
                      && rise_neighbour_qtr[p] == expected_qtr(pulse_mode[p], pulse_neighbour_phase[p], pulse_edge[p])
                      && same_from <= pulse_edge[p] + 4;
                result = row_ok ? "ok" : "WRONG";
                if (!row_ok) begin
                    bad_rows = bad_rows + 1;
                    $display("FAIL pulse %0d expects block half %0d qtr %0d, neighbour half %0d qtr %0d, same from at most %0d",
                             p + 1, expected_half(pulse_mode[p], pulse_phase[p], pulse_edge[p]),
                             expected_qtr(pulse_mode[p], pulse_phase[p], pulse_edge[p]),
                             expected_half(pulse_mode[p], pulse_neighbour_phase[p], pulse_edge[p]),
                             expected_qtr(pulse_mode[p], pulse_neighbour_phase[p], pulse_edge[p]), pulse_edge[p] + 4);
                end
            end
            if (pulse_phase[p] == NONE)
                phase_text = "x";
            else
                phase_text = $sformatf("%0d", pulse_phase[p]);
            table_line($sformatf("%5d  %-9s  %5s  %8d  %9d  %10d  %9d  %7d  %6d  %9d  %0s", p + 1, mode_name(pulse_mode[p]),
                                 phase_text, pulse_neighbour_phase[p], pulse_edge[p], rise_block_half[p], rise_block_qtr[p],
                                 rise_neighbour_half[p], rise_neighbour_qtr[p], same_from, result));
        end
        table_line("");
        table_line($sformatf("beats taken: %0d before the traffic pulses, %0d during them, STATUS 0x%h",
                             beats_before, beats_during, status));
        table_line($sformatf("shortened cycles %0d, holds outside a realignment %0d, misaligned cycles %0d, glitches %0d",
                             shortened, stalled, misaligned, glitches));
        if (table_file != 0)
            $fclose(table_file);

        if (bad_rows != 0)
            fail("a divided clock rose on the wrong edge after a pulse");
        if (beats_during == 0)
            fail("no beat was taken during the traffic pulses");

        if (error_count == 0) begin
            $display("DIVIDER PASS");
            $finish_and_return(0);
        end else begin
            $display("DIVIDER FAIL (%0d errors)", error_count);
            $finish_and_return(1);
        end
    end

endmodule
