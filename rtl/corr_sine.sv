module corr_sine (
  input  logic [5:0]        index,
  output logic signed [7:0] cosine,
  output logic signed [7:0] sine
);

  // round(127 * cos(2 pi i / 64)), from i = 16 down to i = 0
  localparam logic [16:0][6:0] QUARTER = {
    7'd0,
    7'd12,  7'd25,  7'd37,  7'd49,  7'd60,  7'd71,  7'd81,  7'd90,
    7'd98,  7'd106, 7'd112, 7'd117, 7'd122, 7'd125, 7'd126, 7'd127
  };

  logic [1:0] quadrant;
  logic [4:0] offset;
  logic [4:0] mirror;
  logic [6:0] near;
  logic [6:0] far;
  logic [6:0] cosine_size;
  logic [6:0] sine_size;
  logic signed [7:0] cosine_magnitude;
  logic signed [7:0] sine_magnitude;
  logic       cosine_negative;
  logic       sine_negative;

  // both values come from the quarter wave, at the offset or its mirror
  assign quadrant = index[5:4];
  assign offset   = {1'b0, index[3:0]};
  assign mirror   = 5'd16 - offset;
  assign near     = QUARTER[offset];
  assign far      = QUARTER[mirror];

  assign cosine_size     = quadrant[0] ? far : near;
  assign sine_size       = quadrant[0] ? near : far;
  assign cosine_negative = quadrant[1] ^ quadrant[0];
  assign sine_negative   = quadrant[1];

  assign cosine_magnitude = {1'b0, cosine_size};
  assign sine_magnitude   = {1'b0, sine_size};
  assign cosine = cosine_negative ? -cosine_magnitude : cosine_magnitude;
  assign sine   = sine_negative ? -sine_magnitude : sine_magnitude;

endmodule
