// Context state after one coded bin
module md_state_next (
    input      [7:0] state,
    input            bin,
    output     [7:0] next_state
);

    reg  [5:0] lps_state;
    wire [5:0] index;
    wire       mps;
    wire       hit;

    assign index = state[6:1];
    assign mps   = state[0];
    assign hit   = (bin == mps);

    always @(*) begin
        case (index)
            6'd0: lps_state = 6'd0;
            6'd1: lps_state = 6'd0;
            6'd2: lps_state = 6'd1;
            6'd3: lps_state = 6'd2;
            6'd4: lps_state = 6'd2;
            6'd5: lps_state = 6'd4;
            6'd6: lps_state = 6'd4;
            6'd7: lps_state = 6'd5;
            6'd8: lps_state = 6'd6;
            6'd9: lps_state = 6'd7;
            6'd10: lps_state = 6'd8;
            6'd11: lps_state = 6'd9;
            6'd12: lps_state = 6'd9;
            6'd13: lps_state = 6'd11;
            6'd14: lps_state = 6'd11;
            6'd15: lps_state = 6'd12;
            6'd16: lps_state = 6'd13;
            6'd17: lps_state = 6'd13;
            6'd18: lps_state = 6'd15;
            6'd19: lps_state = 6'd15;
            6'd20: lps_state = 6'd16;
            6'd21: lps_state = 6'd16;
            6'd22: lps_state = 6'd18;
            6'd23: lps_state = 6'd18;
            6'd24: lps_state = 6'd19;
            6'd25: lps_state = 6'd19;
            6'd26: lps_state = 6'd21;
            6'd27: lps_state = 6'd21;
            6'd28: lps_state = 6'd22;
            6'd29: lps_state = 6'd22;
            6'd30: lps_state = 6'd23;
            6'd31: lps_state = 6'd24;
            6'd32: lps_state = 6'd24;
            6'd33: lps_state = 6'd25;
            6'd34: lps_state = 6'd26;
            6'd35: lps_state = 6'd26;
            6'd36: lps_state = 6'd27;
            6'd37: lps_state = 6'd27;
            6'd38: lps_state = 6'd28;
            6'd39: lps_state = 6'd29;
            6'd40: lps_state = 6'd29;
            6'd41: lps_state = 6'd30;
            6'd42: lps_state = 6'd30;
            6'd43: lps_state = 6'd30;
            6'd44: lps_state = 6'd31;
            6'd45: lps_state = 6'd32;
            6'd46: lps_state = 6'd32;
            6'd47: lps_state = 6'd33;
            6'd48: lps_state = 6'd33;
            6'd49: lps_state = 6'd33;
            6'd50: lps_state = 6'd34;
            6'd51: lps_state = 6'd34;
            6'd52: lps_state = 6'd35;
            6'd53: lps_state = 6'd35;
            6'd54: lps_state = 6'd35;
            6'd55: lps_state = 6'd36;
            6'd56: lps_state = 6'd36;
            6'd57: lps_state = 6'd36;
            6'd58: lps_state = 6'd37;
            6'd59: lps_state = 6'd37;
            6'd60: lps_state = 6'd37;
            6'd61: lps_state = 6'd38;
            6'd62: lps_state = 6'd38;
            6'd63: lps_state = 6'd63;
        endcase
    end

    assign next_state[7]   = 1'b0;
    assign next_state[6:1] = hit ? ((index >= 6'd62) ? 6'd62 : index + 6'd1) : lps_state;
    assign next_state[0]   = (!hit && index == 6'd0) ? !mps : mps;

endmodule
