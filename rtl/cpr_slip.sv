// -----------------------------------------------------------------------------
// cpr_slip.sv: record scan and pilot slip decisions
// -----------------------------------------------------------------------------
module cpr_slip
  import cpr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_valid,
  input  logic             scan_pilot,
  input  logic [7:0][15:0] scan_record,
  input  logic             lock_lost,
  input  logic             pilot_i_sign,
  input  logic             pilot_q_sign,
  input  logic             slip_enable,
  input  logic [1:0]       pilot_symbol,
  output logic             push,
  output logic [7:0]       push_beat,
  output logic [2:0]       push_lane,
  output logic [1:0]       push_value,
  output logic [1:0]       qc,
  output logic             qc_valid,
  output logic [15:0]      slip_count,
  output logic [15:0]      pilot_count
);

  // A rank is the ambiguity less the weight, the record metric shifted right
  // by METRIC_SHIFT. Ranks are two's complement and compare signed.
  localparam int METRIC_SHIFT = 2;
  localparam int WEIGHT_WIDTH = METRIC_WIDTH - METRIC_SHIFT;

  typedef struct packed {
    logic        present;
    logic [10:0] rank;
    logic [2:0]  lane;
  } lane_pick_t;

  typedef struct packed {
    logic        present;
    logic [10:0] rank;
    logic [7:0]  beat;
    logic [2:0]  lane;
  } candidate_t;

  // The earlier entry wins a tie.
  function automatic lane_pick_t pick_lane(lane_pick_t early, lane_pick_t late);
    if (early.present && (!late.present || $signed(early.rank) <= $signed(late.rank))) begin
      return early;
    end
    return late;
  endfunction

  function automatic candidate_t pick_candidate(candidate_t early, candidate_t late);
    if (early.present && (!late.present || $signed(early.rank) <= $signed(late.rank))) begin
      return early;
    end
    return late;
  endfunction

  // Rotation angles modulo 1024 without the common -512 offset
  function automatic logic [31:0][9:0] rotation_table();
    logic [31:0][9:0] table_value;
    for (int b = 0; b < 32; b++) begin
      table_value[b] = 10'((1024 * b) / TEST_ROTATIONS);
    end
    return table_value;
  endfunction

  localparam logic [31:0][9:0] ROTATION   = rotation_table();
  localparam logic [4:0]       HALF_INDEX = 5'(TEST_ROTATIONS / 2);

  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Transition differences, weights and pilot acceptance, stage 21
  // ---------------------------------------------------------------------------
  logic [7:0][9:0]              difference;
  logic [7:0][WEIGHT_WIDTH-1:0] weight;
  logic                         valid_21;
  logic [7:0]                   beat_21;
  logic [4:0]                   last_best;
  logic [7:0]                   scan_beat;
  logic [6:0]                   distance;
  logic                         seen_pilot;
  logic [2:0]                   lost_stage;
  logic                         lost_lock;
  logic                         lost_now;
  logic                         accept;
  logic                         first;
  logic [7:0]                   pilot_beat;
  logic [7:0][4:0]              best;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      best[k] = scan_record[k][15:11];
    end
  end

  assign lost_now = lost_lock | lost_stage[2];
  assign accept   = scan_valid & scan_pilot & slip_enable & (~seen_pilot | (distance >= 7'd16));

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      difference <= '0;
      weight     <= '0;
      valid_21   <= 1'b0;
      beat_21    <= '0;
      last_best  <= HALF_INDEX;
      scan_beat  <= '0;
    end else begin
      difference[0] <= ROTATION[best[0]] - ROTATION[last_best];
      for (int k = 1; k < 8; k++) begin
        difference[k] <= ROTATION[best[k]] - ROTATION[best[k-1]];
      end
      for (int k = 0; k < 8; k++) begin
        weight[k] <= scan_record[k][METRIC_WIDTH-1:METRIC_SHIFT];
      end
      valid_21 <= scan_valid;
      beat_21  <= scan_beat;
      if (scan_valid) begin
        last_best <= best[7];
        scan_beat <= scan_beat + 8'd1;
      end
    end
  end

  // Loss of lock travels with its beat from stage 17 to the scan.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      lost_stage <= '0;
      lost_lock  <= 1'b0;
      seen_pilot <= 1'b0;
      distance   <= '0;
      first      <= 1'b0;
      pilot_beat <= '0;
    end else begin
      lost_stage <= {lost_stage[1:0], lock_lost};
      lost_lock  <= lost_now & ~accept;
      if (accept) begin
        seen_pilot <= 1'b1;
        distance   <= 7'd1;
        first      <= ~seen_pilot | (distance > 7'd64) | lost_now;
        pilot_beat <= scan_beat;
      end else if (scan_valid) begin
        distance <= distance + 7'(distance != 7'd127);
      end
    end
  end

  logic [29:21] accepted;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      accepted <= '0;
    end else begin
      accepted <= {accepted[28:21], accept};
    end
  end

  // ---------------------------------------------------------------------------
  // Rank, stage 22
  // ---------------------------------------------------------------------------
  logic [7:0][9:0]  ambiguity;
  logic [7:0][10:0] rank;
  logic [7:0]       negative;
  logic             valid_22;
  logic [7:0]       beat_22;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      ambiguity[k] = difference[k][9] ? 10'd512 + difference[k] : 10'd512 - difference[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      rank     <= '0;
      negative <= '0;
      valid_22 <= 1'b0;
      beat_22  <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        rank[k]     <= {1'b0, ambiguity[k]} - 11'(weight[k]);
        negative[k] <= difference[k][9];
      end
      valid_22 <= valid_21;
      beat_22  <= beat_21;
    end
  end

  // ---------------------------------------------------------------------------
  // Least rank of the beat by sign, stages 23 to 25
  // ---------------------------------------------------------------------------
  // On an accepted pilot beat lane 0 closes the old interval and stays out of
  // the tree, which then covers lanes 1 to 7 of the new one.
  lane_pick_t [1:0][7:0] leaf;
  lane_pick_t [1:0]      lane_0_leaf;
  lane_pick_t [1:0][3:0] level_1;
  lane_pick_t [1:0][1:0] level_2;
  lane_pick_t [1:0]      beat_best;
  lane_pick_t [1:0]      lane_0_23;
  lane_pick_t [1:0]      lane_0_24;
  lane_pick_t [1:0]      lane_0_25;
  logic       [25:23]    valid_stage;
  logic [25:23][7:0]     beat_stage;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < 8; k++) begin
        leaf[c][k].present = valid_22 & (negative[k] == c[0]);
        leaf[c][k].rank    = rank[k];
        leaf[c][k].lane    = 3'(k);
      end
      lane_0_leaf[c]     = leaf[c][0];
      leaf[c][0].present = lane_0_leaf[c].present & ~accepted[22];
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      level_1     <= '0;
      level_2     <= '0;
      beat_best   <= '0;
      lane_0_23   <= '0;
      lane_0_24   <= '0;
      lane_0_25   <= '0;
      valid_stage <= '0;
      beat_stage  <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        for (int j = 0; j < 4; j++) begin
          level_1[c][j] <= pick_lane(leaf[c][2*j], leaf[c][2*j+1]);
        end
        for (int j = 0; j < 2; j++) begin
          level_2[c][j] <= pick_lane(level_1[c][2*j], level_1[c][2*j+1]);
        end
        beat_best[c] <= pick_lane(level_2[c][0], level_2[c][1]);
        lane_0_23[c] <= lane_0_leaf[c];
      end
      lane_0_24   <= lane_0_23;
      lane_0_25   <= lane_0_24;
      valid_stage <= {valid_stage[24:23], valid_22};
      beat_stage  <= {beat_stage[24:23], beat_22};
    end
  end

  // ---------------------------------------------------------------------------
  // Interval candidates, stage 26
  // ---------------------------------------------------------------------------
  candidate_t [1:0] running;
  candidate_t [1:0] closed;
  candidate_t [1:0] beat_candidate;
  candidate_t [1:0] lane_0_candidate;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      beat_candidate[c]   = '{beat_best[c].present, beat_best[c].rank, beat_stage[25], beat_best[c].lane};
      lane_0_candidate[c] = '{lane_0_25[c].present, lane_0_25[c].rank, beat_stage[25], 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      running <= '0;
      closed  <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (accepted[25]) begin
          closed[c]  <= pick_candidate(running[c], lane_0_candidate[c]);
          running[c] <= beat_candidate[c];
        end else if (valid_stage[25]) begin
          running[c] <= pick_candidate(running[c], beat_candidate[c]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Candidate for a half-turn slip, stage 27
  // ---------------------------------------------------------------------------
  logic       either;
  logic [7:0] either_beat;
  logic [2:0] either_lane;
  logic [7:0] beat_order;
  logic       rising_first;
  logic       take_rising;

  assign beat_order   = closed[0].beat - closed[1].beat;
  assign rising_first = beat_order[7] | ((beat_order == 8'd0) & (closed[0].lane < closed[1].lane));

  always_comb begin
    if (!closed[1].present) begin
      take_rising = 1'b1;
    end else if (!closed[0].present) begin
      take_rising = 1'b0;
    end else if (closed[0].rank != closed[1].rank) begin
      take_rising = $signed(closed[0].rank) < $signed(closed[1].rank);
    end else begin
      take_rising = rising_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      either      <= 1'b0;
      either_beat <= '0;
      either_lane <= '0;
    end else begin
      either      <= closed[0].present | closed[1].present;
      either_beat <= take_rising ? closed[0].beat : closed[1].beat;
      either_lane <= take_rising ? closed[0].lane : closed[1].lane;
    end
  end

  // ---------------------------------------------------------------------------
  // Received quadrant of the pilot, stage 29
  // ---------------------------------------------------------------------------
  logic [1:0] received;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      received <= '0;
    end else begin
      received <= {pilot_q_sign, pilot_i_sign ^ pilot_q_sign};
    end
  end

  // ---------------------------------------------------------------------------
  // Pilot decision, stage 30
  // ---------------------------------------------------------------------------
  logic [1:0] target;
  logic [1:0] pilot_error;
  logic       chosen;
  logic [7:0] chosen_beat;
  logic [2:0] chosen_lane;
  logic [7:0] start_beat;
  logic [2:0] start_lane;
  logic       slip;

  assign target      = received - pilot_symbol;
  assign pilot_error = target - qc;
  assign slip        = ~first & (pilot_error != 2'd0);

  always_comb begin
    case (pilot_error)
      2'd1: begin
        chosen      = closed[1].present;
        chosen_beat = closed[1].beat;
        chosen_lane = closed[1].lane;
      end
      2'd3: begin
        chosen      = closed[0].present;
        chosen_beat = closed[0].beat;
        chosen_lane = closed[0].lane;
      end
      default: begin
        chosen      = either;
        chosen_beat = either_beat;
        chosen_lane = either_lane;
      end
    endcase
  end

  assign start_beat = (first | ~chosen) ? pilot_beat : chosen_beat;
  assign start_lane = (first | ~chosen) ? 3'd0 : chosen_lane;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      push        <= 1'b0;
      push_beat   <= '0;
      push_lane   <= '0;
      push_value  <= '0;
      qc          <= '0;
      qc_valid    <= 1'b0;
      slip_count  <= '0;
      pilot_count <= '0;
    end else begin
      push <= accepted[29] & (first | slip);
      if (accepted[29]) begin
        push_beat   <= start_beat;
        push_lane   <= start_lane;
        push_value  <= target;
        qc          <= target;
        qc_valid    <= 1'b1;
        pilot_count <= pilot_count + 16'(pilot_count != 16'hffff);
        slip_count  <= slip_count + 16'(slip & (slip_count != 16'hffff));
      end
    end
  end

endmodule
