// -----------------------------------------------------------------------------
// lane_polar.sv: vectoring CORDIC to magnitude and angle
// -----------------------------------------------------------------------------

module lane_polar
  import cpr_pkg::*;
(
  input  logic [6:1]                                     stage_clk,
  input  logic                                           reset_n,
  input  logic [LANE_DATA_WIDTH-1:0]                     symbols,
  output logic [LANE_SYMBOLS-1:0][ANGLE_WIDTH-1:0]       angle,
  output logic [LANE_SYMBOLS-1:0][MAGNITUDE_WIDTH-1:0]   magnitude
);

  typedef struct packed {
    logic signed [CORDIC_WIDTH-1:0] x;
    logic signed [CORDIC_WIDTH-1:0] y;
    logic        [ANGLE_WIDTH-1:0]  z;
  } vector_t;

  function automatic vector_t vectoring_step(vector_t current, int i);
    vector_t next;
    if (!current.y[CORDIC_WIDTH-1]) begin
      next.x = current.x + (current.y >>> i);
      next.y = current.y - (current.x >>> i);
      next.z = current.z + ANGLE_WIDTH'(CORDIC_ANGLE[i]);
    end else begin
      next.x = current.x - (current.y >>> i);
      next.y = current.y + (current.x >>> i);
      next.z = current.z - ANGLE_WIDTH'(CORDIC_ANGLE[i]);
    end
    return next;
  endfunction

  // ---------------------------------------------------------------------------
  // Fold into the right half plane
  // ---------------------------------------------------------------------------

  vector_t [LANE_SYMBOLS-1:0] folded;

  always_comb begin
    for (int i = 0; i < LANE_SYMBOLS; i++) begin
      logic                           negative;
      logic signed [CORDIC_WIDTH-1:0] in_phase;
      logic signed [CORDIC_WIDTH-1:0] quadrature;

      negative   = symbols[SYMBOL_WIDTH*i+15];
      in_phase   = {{2{symbols[SYMBOL_WIDTH*i+15]}}, symbols[SYMBOL_WIDTH*i+8  +: 8], 4'b0000};
      quadrature = {{2{symbols[SYMBOL_WIDTH*i+7]}},  symbols[SYMBOL_WIDTH*i    +: 8], 4'b0000};

      folded[i].x = negative ? -in_phase   : in_phase;
      folded[i].y = negative ? -quadrature : quadrature;
      folded[i].z = negative ? ANGLE_WIDTH'(2048) : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Iterations, two per stage (cycles 1 to 5)
  // ---------------------------------------------------------------------------

  // Register widths follow the ranges over all input symbols: x stays within
  // 0 to 4770, and |y| within 2048, 487, 143, 35 and 11 after iterations 1, 3,
  // 5, 7 and 9.
  localparam int X_BITS = 13;

  function automatic int y_bits(int s);
    case (s)
      1:       return 12;
      2:       return 10;
      3:       return 9;
      default: return 7;
    endcase
  endfunction

  vector_t [LANE_SYMBOLS-1:0] stage_vector [6];

  assign stage_vector[0] = folded;

  for (genvar s = 1; s <= 5; s++) begin : g_stage
    localparam int Y_BITS = y_bits(s);

    vector_t [LANE_SYMBOLS-1:0]                  vector_next;
    logic    [LANE_SYMBOLS-1:0][X_BITS-1:0]      x_q;
    logic    [LANE_SYMBOLS-1:0][Y_BITS-1:0]      y_q;
    logic    [LANE_SYMBOLS-1:0][ANGLE_WIDTH-1:0] z_q;

    always_comb begin
      for (int i = 0; i < LANE_SYMBOLS; i++) begin
        vector_next[i] = vectoring_step(vectoring_step(stage_vector[s-1][i], 2 * s - 2), 2 * s - 1);
      end
    end

    always_ff @(posedge stage_clk[s]) begin
      for (int i = 0; i < LANE_SYMBOLS; i++) begin
        if (!reset_n) begin
          x_q[i] <= '0;
          y_q[i] <= '0;
          z_q[i] <= '0;
        end else begin
          x_q[i] <= X_BITS'(vector_next[i].x);
          y_q[i] <= Y_BITS'(vector_next[i].y);
          z_q[i] <= vector_next[i].z;
        end
      end
    end

    always_comb begin
      for (int i = 0; i < LANE_SYMBOLS; i++) begin
        stage_vector[s][i].x = CORDIC_WIDTH'(x_q[i]);
        stage_vector[s][i].y = CORDIC_WIDTH'(signed'(y_q[i]));
        stage_vector[s][i].z = z_q[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Polar form (cycle 6)
  // ---------------------------------------------------------------------------

  // x stays within 0 to 4770 for every input symbol, so x >>> 3 reaches the
  // clamp at 511 only when bit 12 is set, and below it is bits 11:3.
  always_ff @(posedge stage_clk[6]) begin
    for (int i = 0; i < LANE_SYMBOLS; i++) begin
      if (!reset_n) begin
        angle[i]     <= '0;
        magnitude[i] <= '0;
      end else begin
        angle[i]     <= stage_vector[5][i].z;
        magnitude[i] <= stage_vector[5][i].x[12] ? MAGNITUDE_WIDTH'(511)
                                                 : stage_vector[5][i].x[11:3];
      end
    end
  end

endmodule
