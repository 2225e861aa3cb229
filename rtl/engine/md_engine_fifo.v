// Engine candidate FIFO, written on the free-running clock, read on the gated one
module md_engine_fifo (
    input          write_clk,
    input          write_clear,
    input          write_enable,
    input  [100:3] write_data,

    input          read_clk,
    input          read_clear,
    input          pop,
    output         empty,
    output [100:3] head,
    output [2:0]   read_pointer
);

    reg [100:3] entry [0:3];
    reg [2:0]   write_pointer;
    reg [2:0]   read_position;

    always @(posedge write_clk) begin
        if (write_clear)
            write_pointer <= 3'd0;
        else if (write_enable)
            write_pointer <= write_pointer + 3'd1;
    end

    always @(posedge write_clk) begin
        if (write_enable)
            entry[write_pointer[1:0]] <= write_data;
    end

    always @(posedge read_clk) begin
        if (read_clear)
            read_position <= 3'd0;
        else if (pop)
            read_position <= read_position + 3'd1;
    end

    assign empty        = (write_pointer == read_position);
    assign head         = entry[read_position[1:0]];
    assign read_pointer = read_position;

endmodule
