// ------------------------------------------------------------------
// ws_acq_phase.sv  ROT coefficients for the coarse offset
// ------------------------------------------------------------------

module ws_acq_phase (
  input  logic               clk,
  input  logic signed [16:0] coarse,
  input  logic [8:0]         offset,
  output logic signed [13:0] rot_cos,
  output logic signed [13:0] rot_sin
);

  // ------------------------------------------------------------------
  // Stage 1: (coarse * offset) mod 2^20
  // ------------------------------------------------------------------

  logic signed [19:0] phase;

  // only the low 20 bits of the product are kept, which is the modulo
  always_ff @(posedge clk) begin
    phase <= coarse * $signed({1'b0, offset});
  end

  // ------------------------------------------------------------------
  // Stage 2: quarter-wave table and quadrant
  // ------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  quadrant;
  logic [7:0]  entry;

  assign rounded  = phase + 20'd512;
  assign quadrant = rounded[19:18];
  assign entry    = rounded[17:10];

  logic signed [13:0] table_sin;
  logic signed [13:0] table_cos;

  ws_sincos u_table (
    .k     (entry),
    .sin_k (table_sin),
    .cos_k (table_cos)
  );

  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        rot_cos <= table_cos;
        rot_sin <= table_sin;
      end
      2'd1: begin
        rot_cos <= -table_sin;
        rot_sin <= table_cos;
      end
      2'd2: begin
        rot_cos <= -table_cos;
        rot_sin <= -table_sin;
      end
      default: begin
        rot_cos <= table_sin;
        rot_sin <= -table_cos;
      end
    endcase
  end

endmodule
