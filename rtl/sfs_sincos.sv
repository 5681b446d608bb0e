// Sine and cosine of a six-bit phase, amplitude 63.
module sfs_sincos (
  input  logic [5:0]        phase,
  output logic signed [7:0] cos_out,
  output logic signed [7:0] sin_out
);

  always_comb begin
    case (phase)
      6'd0 : begin cos_out =  8'sd63; sin_out =  8'sd0 ; end
      6'd1 : begin cos_out =  8'sd63; sin_out =  8'sd6 ; end
      6'd2 : begin cos_out =  8'sd62; sin_out =  8'sd12; end
      6'd3 : begin cos_out =  8'sd60; sin_out =  8'sd18; end
      6'd4 : begin cos_out =  8'sd58; sin_out =  8'sd24; end
      6'd5 : begin cos_out =  8'sd56; sin_out =  8'sd30; end
      6'd6 : begin cos_out =  8'sd52; sin_out =  8'sd35; end
      6'd7 : begin cos_out =  8'sd49; sin_out =  8'sd40; end
      6'd8 : begin cos_out =  8'sd45; sin_out =  8'sd45; end
      6'd9 : begin cos_out =  8'sd40; sin_out =  8'sd49; end
      6'd10: begin cos_out =  8'sd35; sin_out =  8'sd52; end
      6'd11: begin cos_out =  8'sd30; sin_out =  8'sd56; end
      6'd12: begin cos_out =  8'sd24; sin_out =  8'sd58; end
      6'd13: begin cos_out =  8'sd18; sin_out =  8'sd60; end
      6'd14: begin cos_out =  8'sd12; sin_out =  8'sd62; end
      6'd15: begin cos_out =  8'sd6 ; sin_out =  8'sd63; end
      6'd16: begin cos_out =  8'sd0 ; sin_out =  8'sd63; end
      6'd17: begin cos_out = -8'sd6 ; sin_out =  8'sd63; end
      6'd18: begin cos_out = -8'sd12; sin_out =  8'sd62; end
      6'd19: begin cos_out = -8'sd18; sin_out =  8'sd60; end
      6'd20: begin cos_out = -8'sd24; sin_out =  8'sd58; end
      6'd21: begin cos_out = -8'sd30; sin_out =  8'sd56; end
      6'd22: begin cos_out = -8'sd35; sin_out =  8'sd52; end
      6'd23: begin cos_out = -8'sd40; sin_out =  8'sd49; end
      6'd24: begin cos_out = -8'sd45; sin_out =  8'sd45; end
      6'd25: begin cos_out = -8'sd49; sin_out =  8'sd40; end
      6'd26: begin cos_out = -8'sd52; sin_out =  8'sd35; end
      6'd27: begin cos_out = -8'sd56; sin_out =  8'sd30; end
      6'd28: begin cos_out = -8'sd58; sin_out =  8'sd24; end
      6'd29: begin cos_out = -8'sd60; sin_out =  8'sd18; end
      6'd30: begin cos_out = -8'sd62; sin_out =  8'sd12; end
      6'd31: begin cos_out = -8'sd63; sin_out =  8'sd6 ; end
      6'd32: begin cos_out = -8'sd63; sin_out =  8'sd0 ; end
      6'd33: begin cos_out = -8'sd63; sin_out = -8'sd6 ; end
      6'd34: begin cos_out = -8'sd62; sin_out = -8'sd12; end
      6'd35: begin cos_out = -8'sd60; sin_out = -8'sd18; end
      6'd36: begin cos_out = -8'sd58; sin_out = -8'sd24; end
      6'd37: begin cos_out = -8'sd56; sin_out = -8'sd30; end
      6'd38: begin cos_out = -8'sd52; sin_out = -8'sd35; end
      6'd39: begin cos_out = -8'sd49; sin_out = -8'sd40; end
      6'd40: begin cos_out = -8'sd45; sin_out = -8'sd45; end
      6'd41: begin cos_out = -8'sd40; sin_out = -8'sd49; end
      6'd42: begin cos_out = -8'sd35; sin_out = -8'sd52; end
      6'd43: begin cos_out = -8'sd30; sin_out = -8'sd56; end
      6'd44: begin cos_out = -8'sd24; sin_out = -8'sd58; end
      6'd45: begin cos_out = -8'sd18; sin_out = -8'sd60; end
      6'd46: begin cos_out = -8'sd12; sin_out = -8'sd62; end
      6'd47: begin cos_out = -8'sd6 ; sin_out = -8'sd63; end
      6'd48: begin cos_out =  8'sd0 ; sin_out = -8'sd63; end
      6'd49: begin cos_out =  8'sd6 ; sin_out = -8'sd63; end
      6'd50: begin cos_out =  8'sd12; sin_out = -8'sd62; end
      6'd51: begin cos_out =  8'sd18; sin_out = -8'sd60; end
      6'd52: begin cos_out =  8'sd24; sin_out = -8'sd58; end
      6'd53: begin cos_out =  8'sd30; sin_out = -8'sd56; end
      6'd54: begin cos_out =  8'sd35; sin_out = -8'sd52; end
      6'd55: begin cos_out =  8'sd40; sin_out = -8'sd49; end
      6'd56: begin cos_out =  8'sd45; sin_out = -8'sd45; end
      6'd57: begin cos_out =  8'sd49; sin_out = -8'sd40; end
      6'd58: begin cos_out =  8'sd52; sin_out = -8'sd35; end
      6'd59: begin cos_out =  8'sd56; sin_out = -8'sd30; end
      6'd60: begin cos_out =  8'sd58; sin_out = -8'sd24; end
      6'd61: begin cos_out =  8'sd60; sin_out = -8'sd18; end
      6'd62: begin cos_out =  8'sd62; sin_out = -8'sd12; end
      6'd63: begin cos_out =  8'sd63; sin_out = -8'sd6 ; end
    endcase
  end

endmodule
