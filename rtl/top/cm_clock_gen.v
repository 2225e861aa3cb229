// Clock generation: clk_core mux, divide-by-2 and divide-by-4 with sync_pulse
// alignment, and the scan muxes after each divided clock.
// The divider is a two-bit count with no reset. When sync_q is high and the
// count is not 3, the count is held for (count + 1) mod 4 edges, so a divided
// cycle is only ever stretched; with all three resets asserted it loads 0 at once.
// The core logic gets the phase: half_launch and qtr_launch mark the core edges
// at which it may launch towards clk_half and clk_qtr, and phase_half_q and
// phase_qtr_q say that the last core edge raised that clock.
module cm_clock_gen (
    input  clk_core,
    input  scan_clk,
    input  test_mode,
    input  sync_pulse,
    input  all_in_reset,

    output core_clock,
    output half_clock,
    output qtr_clock,

    output half_launch,
    output qtr_launch,
    output reg phase_half_q,
    output reg phase_qtr_q
);

    reg       sync_q;
    reg [1:0] div_count;
    reg [1:0] div_hold;
    reg       div_half;
    reg       div_qtr;
    reg [1:0] div_count_next;
    reg [1:0] div_hold_next;

    wire half_raw;
    wire qtr_raw;

    // Root mux
    cm_clock_mux u_core_clock_mux (
        .clk_func    (clk_core),
        .clk_scan    (scan_clk),
        .select_scan (test_mode),
        .clk_out     (core_clock)
    );

    // Sync pulse port register
    always @(posedge core_clock) begin
        sync_q <= sync_pulse;
    end

    // Count and hold
    always @(*) begin
        if (sync_q && all_in_reset) begin
            div_count_next = 2'd0;
            div_hold_next  = 2'd0;
        end else if (sync_q && div_count != 2'd3) begin
            div_count_next = div_count;
            div_hold_next  = div_count;
        end else if (div_hold != 2'd0) begin
            div_count_next = div_count;
            div_hold_next  = div_hold - 2'd1;
        end else begin
            div_count_next = div_count + 2'd1;
            div_hold_next  = 2'd0;
        end
    end

    always @(posedge core_clock) begin
        div_count <= div_count_next;
        div_hold  <= div_hold_next;
        div_half  <= ~div_count_next[0];
        div_qtr   <= ~div_count_next[1];
    end

    // Phase for the core logic
    wire half_rise_next = ~div_half & ~div_count_next[0];
    wire qtr_rise_next  = ~div_qtr & ~div_count_next[1];

    // A launch at a rising edge of the divided clock would be captured at that
    // edge in zero-delay simulation but one divided cycle later in silicon. So
    // clk_half data changes only where clk_half falls, which leaves at least one
    // core cycle before the next rise even through a hold, and clk_qtr data only
    // at count 3, which never holds and is always followed by the rise.
    assign half_launch = div_half & div_count_next[0];
    assign qtr_launch  = (div_count_next == 2'd3);

    always @(posedge core_clock) begin
        phase_half_q <= half_rise_next;
        phase_qtr_q  <= qtr_rise_next;
    end

    // Divided clocks
    cm_clock_buffer u_half_clock_buffer (
        .clk_in  (div_half),
        .clk_out (half_raw)
    );

    cm_clock_buffer u_qtr_clock_buffer (
        .clk_in  (div_qtr),
        .clk_out (qtr_raw)
    );

    cm_clock_mux u_half_clock_mux (
        .clk_func    (half_raw),
        .clk_scan    (scan_clk),
        .select_scan (test_mode),
        .clk_out     (half_clock)
    );

    cm_clock_mux u_qtr_clock_mux (
        .clk_func    (qtr_raw),
        .clk_scan    (scan_clk),
        .select_scan (test_mode),
        .clk_out     (qtr_clock)
    );

endmodule
