// Reciprocal square root seeds and their squares
module hib_lane_seed_rom (
  input  logic [5:0]  index,
  output logic [9:0]  seed,
  output logic [17:0] seed_square
);

  // Indexes below 16 occur only for a zero length, where the mantissa is
  // zero too. Their square 2^18 is stored as 0, which gives the same product.
  always_comb begin
    case (index)
      6'd16: begin seed = 10'd504; seed_square = 18'd254016; end
      6'd17: begin seed = 10'd490; seed_square = 18'd240100; end
      6'd18: begin seed = 10'd476; seed_square = 18'd226576; end
      6'd19: begin seed = 10'd464; seed_square = 18'd215296; end
      6'd20: begin seed = 10'd452; seed_square = 18'd204304; end
      6'd21: begin seed = 10'd442; seed_square = 18'd195364; end
      6'd22: begin seed = 10'd432; seed_square = 18'd186624; end
      6'd23: begin seed = 10'd422; seed_square = 18'd178084; end
      6'd24: begin seed = 10'd414; seed_square = 18'd171396; end
      6'd25: begin seed = 10'd406; seed_square = 18'd164836; end
      6'd26: begin seed = 10'd398; seed_square = 18'd158404; end
      6'd27: begin seed = 10'd391; seed_square = 18'd152881; end
      6'd28: begin seed = 10'd384; seed_square = 18'd147456; end
      6'd29: begin seed = 10'd377; seed_square = 18'd142129; end
      6'd30: begin seed = 10'd371; seed_square = 18'd137641; end
      6'd31: begin seed = 10'd365; seed_square = 18'd133225; end
      6'd32: begin seed = 10'd359; seed_square = 18'd128881; end
      6'd33: begin seed = 10'd354; seed_square = 18'd125316; end
      6'd34: begin seed = 10'd349; seed_square = 18'd121801; end
      6'd35: begin seed = 10'd344; seed_square = 18'd118336; end
      6'd36: begin seed = 10'd339; seed_square = 18'd114921; end
      6'd37: begin seed = 10'd334; seed_square = 18'd111556; end
      6'd38: begin seed = 10'd330; seed_square = 18'd108900; end
      6'd39: begin seed = 10'd326; seed_square = 18'd106276; end
      6'd40: begin seed = 10'd322; seed_square = 18'd103684; end
      6'd41: begin seed = 10'd318; seed_square = 18'd101124; end
      6'd42: begin seed = 10'd314; seed_square = 18'd98596; end
      6'd43: begin seed = 10'd311; seed_square = 18'd96721; end
      6'd44: begin seed = 10'd307; seed_square = 18'd94249; end
      6'd45: begin seed = 10'd304; seed_square = 18'd92416; end
      6'd46: begin seed = 10'd300; seed_square = 18'd90000; end
      6'd47: begin seed = 10'd297; seed_square = 18'd88209; end
      6'd48: begin seed = 10'd294; seed_square = 18'd86436; end
      6'd49: begin seed = 10'd291; seed_square = 18'd84681; end
      6'd50: begin seed = 10'd288; seed_square = 18'd82944; end
      6'd51: begin seed = 10'd285; seed_square = 18'd81225; end
      6'd52: begin seed = 10'd283; seed_square = 18'd80089; end
      6'd53: begin seed = 10'd280; seed_square = 18'd78400; end
      6'd54: begin seed = 10'd277; seed_square = 18'd76729; end
      6'd55: begin seed = 10'd275; seed_square = 18'd75625; end
      6'd56: begin seed = 10'd272; seed_square = 18'd73984; end
      6'd57: begin seed = 10'd270; seed_square = 18'd72900; end
      6'd58: begin seed = 10'd268; seed_square = 18'd71824; end
      6'd59: begin seed = 10'd266; seed_square = 18'd70756; end
      6'd60: begin seed = 10'd263; seed_square = 18'd69169; end
      6'd61: begin seed = 10'd261; seed_square = 18'd68121; end
      6'd62: begin seed = 10'd259; seed_square = 18'd67081; end
      6'd63: begin seed = 10'd257; seed_square = 18'd66049; end
      default: begin seed = 10'd512; seed_square = 18'd0; end
    endcase
  end

endmodule
