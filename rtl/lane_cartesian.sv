// -----------------------------------------------------------------------------
// lane_cartesian.sv: rotation CORDIC back to I and Q
// -----------------------------------------------------------------------------

module lane_cartesian
  import cpr_pkg::*;
(
  input  logic                                         clk_dsp,
  input  logic [26:19]                                 stage_clk,
  input  logic                                         reset_n,
  input  logic [1:0]                                   quad_in,
  input  logic [LANE_SYMBOLS-1:0][MAGNITUDE_WIDTH-1:0] magnitude,
  input  logic [LANE_SYMBOLS-1:0][ANGLE_WIDTH-1:0]     angle,
  output logic [LANE_DATA_WIDTH-1:0]                   out_data
);

  typedef struct packed {
    logic signed [CORDIC_WIDTH-1:0] x;
    logic signed [CORDIC_WIDTH-1:0] y;
    logic signed [ANGLE_WIDTH-1:0]  z;
  } vector_t;

  function automatic vector_t rotation_step(vector_t current, int i);
    vector_t next;
    if (!current.z[ANGLE_WIDTH-1]) begin
      next.x = current.x - (current.y >>> i);
      next.y = current.y + (current.x >>> i);
      next.z = current.z - ANGLE_WIDTH'(CORDIC_ANGLE[i]);
    end else begin
      next.x = current.x + (current.y >>> i);
      next.y = current.y - (current.x >>> i);
      next.z = current.z + ANGLE_WIDTH'(CORDIC_ANGLE[i]);
    end
    return next;
  endfunction

  function automatic logic [7:0] round_clamp(logic signed [CORDIC_WIDTH-1:0] value);
    logic signed [CORDIC_WIDTH-1:0] rounded;
    rounded = (value + 8) >>> 4;
    if (rounded > 127) begin
      return 8'd127;
    end else if (rounded < -127) begin
      return 8'h81;
    end else begin
      return rounded[7:0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Register widths
  // ---------------------------------------------------------------------------

  // Ranges over every magnitude (0 to 511) and every angle: the start
  // magnitude within 3014, x and y within 4966, and |z| within 1024, 302, 81,
  // 21, 6 and 2 after the fold and iterations 1, 3, 5, 7 and 9.
  localparam int START_BITS = 12;
  localparam int XY_BITS    = 14;

  function automatic int z_bits(int s);
    case (s)
      20:      return 11;
      21:      return 10;
      22:      return 8;
      23:      return 6;
      default: return 4;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Quadrant input register and start magnitude (cycle 19)
  // ---------------------------------------------------------------------------

  logic [1:0]                              quadrant_q;
  logic [LANE_SYMBOLS-1:0][START_BITS-1:0] start_q;

  always_ff @(posedge clk_dsp) begin
    if (!reset_n) begin
      quadrant_q <= '0;
    end else begin
      quadrant_q <= quad_in;
    end
  end

  // m * 1510 is formed as 3m * 504 - 2m, three adders where the seven ones
  // of 1510 would need six.
  logic [LANE_SYMBOLS-1:0][START_BITS-1:0] start_next;

  always_comb begin
    logic [19:0] single;
    logic [19:0] triple;
    logic [19:0] product;

    for (int i = 0; i < LANE_SYMBOLS; i++) begin
      single        = 20'(magnitude[i]);
      triple        = single + (single << 1);
      product       = (triple << 9) - (triple << 3) - (single << 1);
      start_next[i] = START_BITS'(product >> 8);
    end
  end

  always_ff @(posedge stage_clk[19]) begin
    if (!reset_n) begin
      start_q <= '0;
    end else begin
      start_q <= start_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Output angle and fold (cycle 20)
  // ---------------------------------------------------------------------------

  // theta_out = angle - 1024 q touches only bits 11:10, and the fold applies
  // where those bits differ. The folded z lies in [-1024, 1024), which bits
  // 10:0 of theta_out hold in every case.
  logic [LANE_SYMBOLS-1:0][START_BITS:0]   start_x_q;
  logic [LANE_SYMBOLS-1:0][z_bits(20)-1:0] start_z_q;

  always_ff @(posedge stage_clk[20]) begin
    for (int i = 0; i < LANE_SYMBOLS; i++) begin
      logic [ANGLE_WIDTH-1:0] theta;
      logic [START_BITS:0]    start;

      theta = {angle[i][ANGLE_WIDTH-1:10] - quadrant_q, angle[i][9:0]};
      start = {1'b0, start_q[i]};

      if (!reset_n) begin
        start_x_q[i] <= '0;
        start_z_q[i] <= '0;
      end else begin
        start_x_q[i] <= (theta[ANGLE_WIDTH-1] ^ theta[ANGLE_WIDTH-2]) ? -start : start;
        start_z_q[i] <= theta[10:0];
      end
    end
  end

  vector_t [LANE_SYMBOLS-1:0] stage_vector [20:25];

  always_comb begin
    for (int i = 0; i < LANE_SYMBOLS; i++) begin
      stage_vector[20][i].x = CORDIC_WIDTH'(signed'(start_x_q[i]));
      stage_vector[20][i].y = '0;
      stage_vector[20][i].z = ANGLE_WIDTH'(signed'(start_z_q[i]));
    end
  end

  // ---------------------------------------------------------------------------
  // Iterations, two per stage (cycles 21 to 25)
  // ---------------------------------------------------------------------------

  for (genvar s = 21; s <= 25; s++) begin : g_stage
    localparam int Z_BITS = z_bits(s);

    vector_t [LANE_SYMBOLS-1:0]              vector_next;
    logic    [LANE_SYMBOLS-1:0][XY_BITS-1:0] x_q;
    logic    [LANE_SYMBOLS-1:0][XY_BITS-1:0] y_q;
    logic    [LANE_SYMBOLS-1:0][Z_BITS-1:0]  z_q;

    always_comb begin
      for (int i = 0; i < LANE_SYMBOLS; i++) begin
        vector_next[i] = rotation_step(rotation_step(stage_vector[s-1][i], 2 * s - 42), 2 * s - 41);
      end
    end

    always_ff @(posedge stage_clk[s]) begin
      for (int i = 0; i < LANE_SYMBOLS; i++) begin
        if (!reset_n) begin
          x_q[i] <= '0;
          y_q[i] <= '0;
          z_q[i] <= '0;
        end else begin
          x_q[i] <= XY_BITS'(vector_next[i].x);
          y_q[i] <= XY_BITS'(vector_next[i].y);
          z_q[i] <= Z_BITS'(vector_next[i].z);
        end
      end
    end

    always_comb begin
      for (int i = 0; i < LANE_SYMBOLS; i++) begin
        stage_vector[s][i].x = CORDIC_WIDTH'(signed'(x_q[i]));
        stage_vector[s][i].y = CORDIC_WIDTH'(signed'(y_q[i]));
        stage_vector[s][i].z = ANGLE_WIDTH'(signed'(z_q[i]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register (cycle 26)
  // ---------------------------------------------------------------------------

  always_ff @(posedge stage_clk[26]) begin
    for (int i = 0; i < LANE_SYMBOLS; i++) begin
      if (!reset_n) begin
        out_data[SYMBOL_WIDTH*i +: SYMBOL_WIDTH] <= '0;
      end else begin
        out_data[SYMBOL_WIDTH*i +: SYMBOL_WIDTH] <= {round_clamp(stage_vector[25][i].x),
                                                     round_clamp(stage_vector[25][i].y)};
      end
    end
  end

endmodule
