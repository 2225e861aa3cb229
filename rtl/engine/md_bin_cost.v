// Cost of one context-coded bin in 1/32 bit
module md_bin_cost (
    input      [7:0] state,
    input            bin,
    output     [7:0] cost
);

    reg [7:0] lps_cost;
    reg [5:0] mps_cost;

    always @(*) begin
        case (state[6:1])
            6'd0: lps_cost = 8'd32;
            6'd1: lps_cost = 8'd34;
            6'd2: lps_cost = 8'd37;
            6'd3: lps_cost = 8'd39;
            6'd4: lps_cost = 8'd42;
            6'd5: lps_cost = 8'd44;
            6'd6: lps_cost = 8'd46;
            6'd7: lps_cost = 8'd49;
            6'd8: lps_cost = 8'd51;
            6'd9: lps_cost = 8'd54;
            6'd10: lps_cost = 8'd56;
            6'd11: lps_cost = 8'd58;
            6'd12: lps_cost = 8'd61;
            6'd13: lps_cost = 8'd63;
            6'd14: lps_cost = 8'd66;
            6'd15: lps_cost = 8'd68;
            6'd16: lps_cost = 8'd70;
            6'd17: lps_cost = 8'd73;
            6'd18: lps_cost = 8'd75;
            6'd19: lps_cost = 8'd78;
            6'd20: lps_cost = 8'd80;
            6'd21: lps_cost = 8'd83;
            6'd22: lps_cost = 8'd85;
            6'd23: lps_cost = 8'd87;
            6'd24: lps_cost = 8'd90;
            6'd25: lps_cost = 8'd92;
            6'd26: lps_cost = 8'd95;
            6'd27: lps_cost = 8'd97;
            6'd28: lps_cost = 8'd99;
            6'd29: lps_cost = 8'd102;
            6'd30: lps_cost = 8'd104;
            6'd31: lps_cost = 8'd107;
            6'd32: lps_cost = 8'd109;
            6'd33: lps_cost = 8'd111;
            6'd34: lps_cost = 8'd114;
            6'd35: lps_cost = 8'd116;
            6'd36: lps_cost = 8'd119;
            6'd37: lps_cost = 8'd121;
            6'd38: lps_cost = 8'd123;
            6'd39: lps_cost = 8'd126;
            6'd40: lps_cost = 8'd128;
            6'd41: lps_cost = 8'd131;
            6'd42: lps_cost = 8'd133;
            6'd43: lps_cost = 8'd135;
            6'd44: lps_cost = 8'd138;
            6'd45: lps_cost = 8'd140;
            6'd46: lps_cost = 8'd143;
            6'd47: lps_cost = 8'd145;
            6'd48: lps_cost = 8'd147;
            6'd49: lps_cost = 8'd150;
            6'd50: lps_cost = 8'd152;
            6'd51: lps_cost = 8'd155;
            6'd52: lps_cost = 8'd157;
            6'd53: lps_cost = 8'd160;
            6'd54: lps_cost = 8'd162;
            6'd55: lps_cost = 8'd164;
            6'd56: lps_cost = 8'd167;
            6'd57: lps_cost = 8'd169;
            6'd58: lps_cost = 8'd172;
            6'd59: lps_cost = 8'd174;
            6'd60: lps_cost = 8'd176;
            6'd61: lps_cost = 8'd179;
            6'd62: lps_cost = 8'd181;
            6'd63: lps_cost = 8'd184;
        endcase
    end

    always @(*) begin
        case (state[6:1])
            6'd0: mps_cost = 6'd32;
            6'd1: mps_cost = 6'd30;
            6'd2: mps_cost = 6'd28;
            6'd3: mps_cost = 6'd26;
            6'd4: mps_cost = 6'd24;
            6'd5: mps_cost = 6'd22;
            6'd6: mps_cost = 6'd21;
            6'd7: mps_cost = 6'd20;
            6'd8: mps_cost = 6'd18;
            6'd9: mps_cost = 6'd17;
            6'd10: mps_cost = 6'd16;
            6'd11: mps_cost = 6'd15;
            6'd12: mps_cost = 6'd14;
            6'd13: mps_cost = 6'd14;
            6'd14: mps_cost = 6'd13;
            6'd15: mps_cost = 6'd12;
            6'd16: mps_cost = 6'd11;
            6'd17: mps_cost = 6'd11;
            6'd18: mps_cost = 6'd10;
            6'd19: mps_cost = 6'd9;
            6'd20: mps_cost = 6'd9;
            6'd21: mps_cost = 6'd8;
            6'd22: mps_cost = 6'd8;
            6'd23: mps_cost = 6'd8;
            6'd24: mps_cost = 6'd7;
            6'd25: mps_cost = 6'd7;
            6'd26: mps_cost = 6'd6;
            6'd27: mps_cost = 6'd6;
            6'd28: mps_cost = 6'd6;
            6'd29: mps_cost = 6'd5;
            6'd30: mps_cost = 6'd5;
            6'd31: mps_cost = 6'd5;
            6'd32: mps_cost = 6'd5;
            6'd33: mps_cost = 6'd4;
            6'd34: mps_cost = 6'd4;
            6'd35: mps_cost = 6'd4;
            6'd36: mps_cost = 6'd4;
            6'd37: mps_cost = 6'd3;
            6'd38: mps_cost = 6'd3;
            6'd39: mps_cost = 6'd3;
            6'd40: mps_cost = 6'd3;
            6'd41: mps_cost = 6'd3;
            6'd42: mps_cost = 6'd3;
            6'd43: mps_cost = 6'd3;
            6'd44: mps_cost = 6'd2;
            6'd45: mps_cost = 6'd2;
            6'd46: mps_cost = 6'd2;
            6'd47: mps_cost = 6'd2;
            6'd48: mps_cost = 6'd2;
            6'd49: mps_cost = 6'd2;
            6'd50: mps_cost = 6'd2;
            6'd51: mps_cost = 6'd2;
            6'd52: mps_cost = 6'd2;
            6'd53: mps_cost = 6'd1;
            6'd54: mps_cost = 6'd1;
            6'd55: mps_cost = 6'd1;
            6'd56: mps_cost = 6'd1;
            6'd57: mps_cost = 6'd1;
            6'd58: mps_cost = 6'd1;
            6'd59: mps_cost = 6'd1;
            6'd60: mps_cost = 6'd1;
            6'd61: mps_cost = 6'd1;
            6'd62: mps_cost = 6'd1;
            6'd63: mps_cost = 6'd1;
        endcase
    end

    assign cost = (bin == state[0]) ? {2'b00, mps_cost} : lps_cost;

endmodule
