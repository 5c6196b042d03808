// -----------------------------------------------------------------------------
// cpr_egress.sv: quadrant correction and dm port registers
// -----------------------------------------------------------------------------
module cpr_egress (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             dsp_rst_n,
  input  logic             port_rst_n,
  input  logic             rst_n,
  input  logic             push,
  input  logic [7:0]       push_beat,
  input  logic [2:0]       push_lane,
  input  logic [1:0]       push_value,
  input  logic             read_enable,
  input  logic             read_pilot,
  input  logic [7:0][63:0] read_data,
  output logic             dm_valid,
  output logic             dm_pilot,
  output logic [511:0]     dm_data
);

  typedef struct packed {
    logic [7:0] beat;
    logic [2:0] lane;
    logic [1:0] value;
  } change_t;

  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Queue of decided corrections
  // ---------------------------------------------------------------------------
  // Accepted pilots lie at least 16 beats apart and each change is read out
  // within 120 beats of its pilot, so no more than eight changes wait.
  change_t [7:0] queue;
  logic    [2:0] head;
  logic    [2:0] tail;
  logic    [3:0] depth;
  change_t       change_0;
  change_t       change_1;
  logic          hit_0;
  logic          hit_1;
  logic    [7:0] read_beat;
  logic    [1:0] current;
  logic    [1:0] retire;
  logic          queue_clk;

  assign change_0 = queue[head];
  assign change_1 = queue[head + 3'd1];
  assign hit_0    = read_enable & (depth != 4'd0) & (change_0.beat == read_beat);
  assign hit_1    = read_enable & (depth > 4'd1) & (change_1.beat == read_beat);
  assign retire   = {1'b0, hit_0} + {1'b0, hit_1};

  cpr_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (push | ~local_rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!local_rst_n) begin
      queue <= '0;
      tail  <= '0;
    end else begin
      queue[tail] <= '{push_beat, push_lane, push_value};
      tail        <= tail + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      head      <= '0;
      depth     <= '0;
      read_beat <= '0;
      current   <= '0;
    end else begin
      head  <= head + 3'(retire);
      depth <= depth + 4'(push) - 4'(retire);
      if (read_enable) begin
        read_beat <= read_beat + 8'd1;
      end
      if (hit_1) begin
        current <= change_1.value;
      end else if (hit_0) begin
        current <= change_0.value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Correction by lane, stage 30
  // ---------------------------------------------------------------------------
  logic [7:0][1:0] lane_qc;
  logic            valid_30;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      lane_qc  <= '0;
      valid_30 <= 1'b0;
    end else begin
      valid_30 <= read_enable;
      for (int k = 0; k < 8; k++) begin
        if (hit_1 && 3'(k) >= change_1.lane) begin
          lane_qc[k] <= change_1.value;
        end else if (hit_0 && 3'(k) >= change_0.lane) begin
          lane_qc[k] <= change_0.value;
        end else begin
          lane_qc[k] <= current;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Rotation by -90 Qc degrees, stage 31
  // ---------------------------------------------------------------------------
  logic [511:0] rotated;
  logic [511:0] rotated_next;
  logic         valid_31;
  logic         pilot_31;
  logic         rotate_clk;

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      logic [7:0] i_value;
      logic [7:0] q_value;
      i_value = read_data[s/4][16*(s%4)+8 +: 8];
      q_value = read_data[s/4][16*(s%4)   +: 8];
      case (lane_qc[s/4])
        2'd1:    rotated_next[16*s +: 16] = {q_value, 8'(-i_value)};
        2'd2:    rotated_next[16*s +: 16] = {8'(-i_value), 8'(-q_value)};
        2'd3:    rotated_next[16*s +: 16] = {8'(-q_value), i_value};
        default: rotated_next[16*s +: 16] = {i_value, q_value};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      valid_31 <= 1'b0;
      pilot_31 <= 1'b0;
    end else begin
      valid_31 <= valid_30;
      pilot_31 <= read_pilot;
    end
  end

  cpr_clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (valid_30 | ~local_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    if (!local_rst_n) begin
      rotated <= '0;
    end else begin
      rotated <= rotated_next;
    end
  end

  // ---------------------------------------------------------------------------
  // dm port registers, stage 32
  // ---------------------------------------------------------------------------
  // dsp_rst_n from its port clears dm_valid at the edge that samples it low,
  // and the port and distribution copies hold it low through the two edges
  // before the copy of delay 3 has flushed the stages behind it.
  logic port_clk;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      dm_valid <= 1'b0;
      dm_pilot <= 1'b0;
    end else begin
      dm_valid <= valid_31 & dsp_rst_n & port_rst_n & rst_n;
      dm_pilot <= pilot_31;
    end
  end

  cpr_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (valid_31 | ~local_rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!local_rst_n) begin
      dm_data <= '0;
    end else begin
      dm_data <= rotated;
    end
  end

endmodule
