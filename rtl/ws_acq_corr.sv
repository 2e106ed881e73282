// ------------------------------------------------------------------
// ws_acq_corr.sv  sign correlator against the long training symbol
// ------------------------------------------------------------------

module ws_acq_corr (
  input  logic        clk,
  input  logic [47:0] rotated,
  output logic [8:0]  score
);

  // bit k is 1 where the reference's I or Q of sample k is negative
  localparam logic [63:0] REF_I = 64'h862467d937cc48c2;
  localparam logic [63:0] REF_Q = 64'h3084fc1e0f81bde6;

  // ------------------------------------------------------------------
  // Sign windows, bit 63 newest
  // ------------------------------------------------------------------

  logic [63:0] sign_i [0:1];
  logic [63:0] sign_q [0:1];

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      sign_i[a] <= {rotated[24*a + 11], sign_i[a][63:1]};
      sign_q[a] <= {rotated[24*a + 23], sign_q[a][63:1]};
    end
  end

  // ------------------------------------------------------------------
  // Stage 1: partial counts of sign mismatches
  // ------------------------------------------------------------------

  // Re R = 128 - 2*real_count and Im R = 2*imag_count - 128
  logic [127:0] real_bits [0:1];
  logic [127:0] imag_bits [0:1];
  logic [39:0]  real_part [0:1];
  logic [39:0]  imag_part [0:1];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      real_bits[a] = {sign_q[a] ^ REF_Q, sign_i[a] ^ REF_I};
      imag_bits[a] = {~(sign_q[a] ^ REF_I), sign_i[a] ^ REF_Q};
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      for (int g = 0; g < 8; g++) begin
        real_part[a][5*g +: 5] <= count16(real_bits[a][16*g +: 16]);
        imag_part[a][5*g +: 5] <= count16(imag_bits[a][16*g +: 16]);
      end
    end
  end

  // ------------------------------------------------------------------
  // Stage 2: full counts
  // ------------------------------------------------------------------

  logic [7:0] real_count [0:1];
  logic [7:0] imag_count [0:1];

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      real_count[a] <= sum8(real_part[a]);
      imag_count[a] <= sum8(imag_part[a]);
    end
  end

  // ------------------------------------------------------------------
  // Stage 3: T = sum over antennas of |Re R| + |Im R|
  // ------------------------------------------------------------------

  logic [6:0] real_size [0:1];
  logic [6:0] imag_size [0:1];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      real_size[a] = distance64(real_count[a]);
      imag_size[a] = distance64(imag_count[a]);
    end
  end

  always_ff @(posedge clk) begin
    score <= {(8'(real_size[0]) + 8'(imag_size[0]) + 8'(real_size[1]) + 8'(imag_size[1])), 1'b0};
  end

  // ------------------------------------------------------------------
  // Functions
  // ------------------------------------------------------------------

  function automatic logic [6:0] distance64(input logic [7:0] count);
    if (count >= 8'd64) begin
      distance64 = 7'(count - 8'd64);
    end else begin
      distance64 = 7'(8'd64 - count);
    end
  endfunction

  // adder tree, four levels
  function automatic logic [4:0] count16(input logic [15:0] bits);
    logic [1:0] level1 [0:7];
    logic [2:0] level2 [0:3];
    logic [3:0] level3 [0:1];
    for (int i = 0; i < 8; i++) begin
      level1[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      level3[i] = {1'b0, level2[2*i]} + {1'b0, level2[2*i+1]};
    end
    count16 = {1'b0, level3[0]} + {1'b0, level3[1]};
  endfunction

  function automatic logic [7:0] sum8(input logic [39:0] parts);
    logic [5:0] level1 [0:3];
    logic [6:0] level2 [0:1];
    for (int i = 0; i < 4; i++) begin
      level1[i] = {1'b0, parts[10*i +: 5]} + {1'b0, parts[10*i + 5 +: 5]};
    end
    for (int i = 0; i < 2; i++) begin
      level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
    end
    sum8 = {1'b0, level2[0]} + {1'b0, level2[1]};
  endfunction

endmodule
