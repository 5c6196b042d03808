// -----------------------------------------------------------------------------
// cpr_top.sv: carrier recovery top level with eight lanes
// -----------------------------------------------------------------------------
module cpr_top
  import cpr_pkg::*;
(
  input  logic         clk_dsp,
  input  logic         dsp_rst_n,
  input  logic [511:0] eq_data,
  input  logic         eq_valid,
  input  logic         eq_pilot,
  output logic [511:0] dm_data,
  output logic         dm_valid,
  output logic         dm_pilot,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  // Only word transfers are defined, so the size, byte lane and sequential
  // type bits go unread, as do the top's scan inputs until chain stitching.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [71:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [71:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks and clk_dsp reset
  // ---------------------------------------------------------------------------
  logic       dsp_clock;
  logic       host_clock;
  logic       port_rst_n;
  logic [7:0] lane_rst_n;
  logic [4:0] unit_rst_n;
  logic       top_rst_n;

  cpr_clock_mux u_clock_mux_dsp (
    .clock_in  (clk_dsp),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clock_out (dsp_clock)
  );

  cpr_clock_mux u_clock_mux_hclk (
    .clock_in  (hclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clock_out (host_clock)
  );

  cpr_reset #(
    .LANES (8),
    .UNITS (5)
  ) u_reset (
    .clk        (dsp_clock),
    .dsp_rst_n  (dsp_rst_n),
    .port_rst_n (port_rst_n),
    .lane_rst_n (lane_rst_n),
    .unit_rst_n (unit_rst_n)
  );

  always_ff @(posedge dsp_clock) begin
    top_rst_n <= unit_rst_n[0];
  end

  // ---------------------------------------------------------------------------
  // Ingress, stages 0 and 1
  // ---------------------------------------------------------------------------
  logic         beat_valid;
  logic         beat_pilot;
  logic [511:0] beat_data;

  cpr_ingress u_ingress (
    .clk        (dsp_clock),
    .scan_en    (scan_en),
    .dsp_rst_n  (dsp_rst_n),
    .port_rst_n (port_rst_n),
    .eq_valid   (eq_valid),
    .eq_pilot   (eq_pilot),
    .eq_data    (eq_data),
    .beat_valid (beat_valid),
    .beat_pilot (beat_pilot),
    .beat_data  (beat_data)
  );

  // ---------------------------------------------------------------------------
  // Valid and pilot by stage
  // ---------------------------------------------------------------------------
  logic        valid_2;
  logic        pilot_2;
  logic [28:3] valid_stage;
  logic [28:3] pilot_stage;

  always_ff @(posedge dsp_clock) begin
    if (!unit_rst_n[0]) begin
      valid_2 <= 1'b0;
      pilot_2 <= 1'b0;
    end else begin
      valid_2 <= beat_valid;
      pilot_2 <= beat_valid & beat_pilot;
    end
  end

  always_ff @(posedge dsp_clock) begin
    if (!top_rst_n) begin
      valid_stage <= '0;
      pilot_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[27:3], valid_2};
      pilot_stage <= {pilot_stage[27:3], pilot_2};
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [7:0][63:0]               out_data;
  logic [7:0][19:0]               nco_base;
  logic [19:0]                    nco_freq;
  logic [7:0][12:0]               pd_sum;
  logic [7:0][SUM_BUS_WIDTH-1:0]  sum_left_out;
  logic [7:0][SUM_BUS_WIDTH-1:0]  sum_right_out;
  logic [7:0][SUM_BUS_WIDTH-1:0]  sum_left_in;
  logic [7:0][SUM_BUS_WIDTH-1:0]  sum_right_in;
  logic [7:0][ESTIMATE_WIDTH-1:0] est_left_out;
  logic [7:0][ESTIMATE_WIDTH-1:0] est_right_out;
  logic [7:0][ESTIMATE_WIDTH-1:0] est_left_in;
  logic [7:0][ESTIMATE_WIDTH-1:0] est_right_in;
  logic [7:0][1:0]                quad_step;
  logic [7:0][1:0]                quad;
  logic [7:0][15:0]               record;

  // The top's valid pipeline stands in for the lanes' valid outputs.
  /* verilator lint_off PINCONNECTEMPTY */
  cpr_lane u_lane_0 (
    .clk_dsp       (dsp_clock),
    .rst_n         (lane_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .in_data       (beat_data[63:0]),
    .in_valid      (beat_valid),
    .out_data      (out_data[0]),
    .out_valid     (),
    .nco_base      (nco_base[0]),
    .nco_freq      (nco_freq),
    .pd_sum        (pd_sum[0]),
    .sum_left_out  (sum_left_out[0]),
    .sum_right_out (sum_right_out[0]),
    .sum_left_in   (sum_left_in[0]),
    .sum_right_in  (sum_right_in[0]),
    .est_left_out  (est_left_out[0]),
    .est_right_out (est_right_out[0]),
    .est_left_in   (est_left_in[0]),
    .est_right_in  (est_right_in[0]),
    .quad_step     (quad_step[0]),
    .quad_in       (quad[0]),
    .rec_data      (record[0]),
    .rec_valid     ()
  );

  cpr_lane u_lane_1 (
    .clk_dsp       (dsp_clock),
    .rst_n         (lane_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .in_data       (beat_data[127:64]),
    .in_valid      (beat_valid),
    .out_data      (out_data[1]),
    .out_valid     (),
    .nco_base      (nco_base[1]),
    .nco_freq      (nco_freq),
    .pd_sum        (pd_sum[1]),
    .sum_left_out  (sum_left_out[1]),
    .sum_right_out (sum_right_out[1]),
    .sum_left_in   (sum_left_in[1]),
    .sum_right_in  (sum_right_in[1]),
    .est_left_out  (est_left_out[1]),
    .est_right_out (est_right_out[1]),
    .est_left_in   (est_left_in[1]),
    .est_right_in  (est_right_in[1]),
    .quad_step     (quad_step[1]),
    .quad_in       (quad[1]),
    .rec_data      (record[1]),
    .rec_valid     ()
  );

  cpr_lane u_lane_2 (
    .clk_dsp       (dsp_clock),
    .rst_n         (lane_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .in_data       (beat_data[191:128]),
    .in_valid      (beat_valid),
    .out_data      (out_data[2]),
    .out_valid     (),
    .nco_base      (nco_base[2]),
    .nco_freq      (nco_freq),
    .pd_sum        (pd_sum[2]),
    .sum_left_out  (sum_left_out[2]),
    .sum_right_out (sum_right_out[2]),
    .sum_left_in   (sum_left_in[2]),
    .sum_right_in  (sum_right_in[2]),
    .est_left_out  (est_left_out[2]),
    .est_right_out (est_right_out[2]),
    .est_left_in   (est_left_in[2]),
    .est_right_in  (est_right_in[2]),
    .quad_step     (quad_step[2]),
    .quad_in       (quad[2]),
    .rec_data      (record[2]),
    .rec_valid     ()
  );

  cpr_lane u_lane_3 (
    .clk_dsp       (dsp_clock),
    .rst_n         (lane_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .in_data       (beat_data[255:192]),
    .in_valid      (beat_valid),
    .out_data      (out_data[3]),
    .out_valid     (),
    .nco_base      (nco_base[3]),
    .nco_freq      (nco_freq),
    .pd_sum        (pd_sum[3]),
    .sum_left_out  (sum_left_out[3]),
    .sum_right_out (sum_right_out[3]),
    .sum_left_in   (sum_left_in[3]),
    .sum_right_in  (sum_right_in[3]),
    .est_left_out  (est_left_out[3]),
    .est_right_out (est_right_out[3]),
    .est_left_in   (est_left_in[3]),
    .est_right_in  (est_right_in[3]),
    .quad_step     (quad_step[3]),
    .quad_in       (quad[3]),
    .rec_data      (record[3]),
    .rec_valid     ()
  );

  cpr_lane u_lane_4 (
    .clk_dsp       (dsp_clock),
    .rst_n         (lane_rst_n[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32]),
    .in_data       (beat_data[319:256]),
    .in_valid      (beat_valid),
    .out_data      (out_data[4]),
    .out_valid     (),
    .nco_base      (nco_base[4]),
    .nco_freq      (nco_freq),
    .pd_sum        (pd_sum[4]),
    .sum_left_out  (sum_left_out[4]),
    .sum_right_out (sum_right_out[4]),
    .sum_left_in   (sum_left_in[4]),
    .sum_right_in  (sum_right_in[4]),
    .est_left_out  (est_left_out[4]),
    .est_right_out (est_right_out[4]),
    .est_left_in   (est_left_in[4]),
    .est_right_in  (est_right_in[4]),
    .quad_step     (quad_step[4]),
    .quad_in       (quad[4]),
    .rec_data      (record[4]),
    .rec_valid     ()
  );

  cpr_lane u_lane_5 (
    .clk_dsp       (dsp_clock),
    .rst_n         (lane_rst_n[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:40]),
    .scan_out      (scan_out[47:40]),
    .in_data       (beat_data[383:320]),
    .in_valid      (beat_valid),
    .out_data      (out_data[5]),
    .out_valid     (),
    .nco_base      (nco_base[5]),
    .nco_freq      (nco_freq),
    .pd_sum        (pd_sum[5]),
    .sum_left_out  (sum_left_out[5]),
    .sum_right_out (sum_right_out[5]),
    .sum_left_in   (sum_left_in[5]),
    .sum_right_in  (sum_right_in[5]),
    .est_left_out  (est_left_out[5]),
    .est_right_out (est_right_out[5]),
    .est_left_in   (est_left_in[5]),
    .est_right_in  (est_right_in[5]),
    .quad_step     (quad_step[5]),
    .quad_in       (quad[5]),
    .rec_data      (record[5]),
    .rec_valid     ()
  );

  cpr_lane u_lane_6 (
    .clk_dsp       (dsp_clock),
    .rst_n         (lane_rst_n[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[55:48]),
    .scan_out      (scan_out[55:48]),
    .in_data       (beat_data[447:384]),
    .in_valid      (beat_valid),
    .out_data      (out_data[6]),
    .out_valid     (),
    .nco_base      (nco_base[6]),
    .nco_freq      (nco_freq),
    .pd_sum        (pd_sum[6]),
    .sum_left_out  (sum_left_out[6]),
    .sum_right_out (sum_right_out[6]),
    .sum_left_in   (sum_left_in[6]),
    .sum_right_in  (sum_right_in[6]),
    .est_left_out  (est_left_out[6]),
    .est_right_out (est_right_out[6]),
    .est_left_in   (est_left_in[6]),
    .est_right_in  (est_right_in[6]),
    .quad_step     (quad_step[6]),
    .quad_in       (quad[6]),
    .rec_data      (record[6]),
    .rec_valid     ()
  );

  cpr_lane u_lane_7 (
    .clk_dsp       (dsp_clock),
    .rst_n         (lane_rst_n[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[63:56]),
    .scan_out      (scan_out[63:56]),
    .in_data       (beat_data[511:448]),
    .in_valid      (beat_valid),
    .out_data      (out_data[7]),
    .out_valid     (),
    .nco_base      (nco_base[7]),
    .nco_freq      (nco_freq),
    .pd_sum        (pd_sum[7]),
    .sum_left_out  (sum_left_out[7]),
    .sum_right_out (sum_right_out[7]),
    .sum_left_in   (sum_left_in[7]),
    .sum_right_in  (sum_right_in[7]),
    .est_left_out  (est_left_out[7]),
    .est_right_out (est_right_out[7]),
    .est_left_in   (est_left_in[7]),
    .est_right_in  (est_right_in[7]),
    .quad_step     (quad_step[7]),
    .quad_in       (quad[7]),
    .rec_data      (record[7]),
    .rec_valid     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign scan_out[71:64] = 8'd0;

  cpr_ring #(
    .WIDTH     (SUM_BUS_WIDTH),
    .EST_WIDTH (ESTIMATE_WIDTH)
  ) u_ring (
    .clk           (dsp_clock),
    .rst_n         (top_rst_n),
    .sum_left_out  (sum_left_out),
    .sum_right_out (sum_right_out),
    .sum_left_in   (sum_left_in),
    .sum_right_in  (sum_right_in),
    .est_left_out  (est_left_out),
    .est_right_out (est_right_out),
    .est_left_in   (est_left_in),
    .est_right_in  (est_right_in)
  );

  // ---------------------------------------------------------------------------
  // Frequency loop and quadrant prefix
  // ---------------------------------------------------------------------------
  logic        loop_enable;
  logic        slip_enable;
  logic [1:0]  pilot_symbol;
  logic [4:0]  kp_acq;
  logic [4:0]  ki_acq;
  logic [4:0]  kp_trk;
  logic [4:0]  ki_trk;
  logic [15:0] lock_threshold;
  logic [7:0]  lock_count;
  logic        locked;
  logic        lock_lost;
  logic [31:0] frequency;

  cpr_spine u_spine (
    .clk            (dsp_clock),
    .rst_n          (unit_rst_n[1]),
    .advance        (valid_stage[5]),
    .error_valid    (valid_stage[16]),
    .pd_sum         (pd_sum),
    .quad_step      (quad_step),
    .loop_enable    (loop_enable),
    .kp_acq         (kp_acq),
    .ki_acq         (ki_acq),
    .kp_trk         (kp_trk),
    .ki_trk         (ki_trk),
    .lock_threshold (lock_threshold),
    .lock_count     (lock_count),
    .nco_base       (nco_base),
    .nco_freq       (nco_freq),
    .quad           (quad),
    .locked         (locked),
    .lock_lost      (lock_lost),
    .frequency      (frequency)
  );

  // ---------------------------------------------------------------------------
  // Symbol window and record memories
  // ---------------------------------------------------------------------------
  logic             scan_valid;
  logic [7:0][15:0] scan_record;
  logic             read_enable;
  logic             read_pilot;
  logic [7:0][63:0] read_data;

  cpr_window u_window (
    .clk          (dsp_clock),
    .rst_n        (unit_rst_n[2]),
    .scan_en      (scan_en),
    .record_valid (valid_stage[17]),
    .record       (record),
    .beat_valid   (valid_stage[28]),
    .beat_pilot   (pilot_stage[28]),
    .beat_data    (out_data),
    .scan_valid   (scan_valid),
    .scan_record  (scan_record),
    .read_enable  (read_enable),
    .read_pilot   (read_pilot),
    .read_data    (read_data)
  );

  // ---------------------------------------------------------------------------
  // Cycle slips
  // ---------------------------------------------------------------------------
  logic        push;
  logic [7:0]  push_beat;
  logic [2:0]  push_lane;
  logic [1:0]  push_value;
  logic [1:0]  qc;
  logic        qc_valid;
  logic [15:0] slip_count;
  logic [15:0] pilot_count;

  cpr_slip u_slip (
    .clk          (dsp_clock),
    .rst_n        (unit_rst_n[3]),
    .scan_valid   (scan_valid),
    .scan_pilot   (pilot_stage[20]),
    .scan_record  (scan_record),
    .lock_lost    (lock_lost),
    .pilot_i_sign (out_data[0][15]),
    .pilot_q_sign (out_data[0][7]),
    .slip_enable  (slip_enable),
    .pilot_symbol (pilot_symbol),
    .push         (push),
    .push_beat    (push_beat),
    .push_lane    (push_lane),
    .push_value   (push_value),
    .qc           (qc),
    .qc_valid     (qc_valid),
    .slip_count   (slip_count),
    .pilot_count  (pilot_count)
  );

  // ---------------------------------------------------------------------------
  // Egress, stages 30 to 32
  // ---------------------------------------------------------------------------
  cpr_egress u_egress (
    .clk         (dsp_clock),
    .scan_en     (scan_en),
    .dsp_rst_n   (dsp_rst_n),
    .port_rst_n  (port_rst_n),
    .rst_n       (unit_rst_n[4]),
    .push        (push),
    .push_beat   (push_beat),
    .push_lane   (push_lane),
    .push_value  (push_value),
    .read_enable (read_enable),
    .read_pilot  (read_pilot),
    .read_data   (read_data),
    .dm_valid    (dm_valid),
    .dm_pilot    (dm_pilot),
    .dm_data     (dm_data)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------
  assign hreadyout = 1'b1;
  assign hresp     = 1'b0;

  cpr_regs u_regs (
    .hclk           (host_clock),
    .hresetn        (hresetn),
    .clk_dsp        (dsp_clock),
    .scan_en        (scan_en),
    .hsel           (hsel),
    .word_address   (haddr[11:2]),
    .htrans_active  (htrans[1]),
    .hwrite         (hwrite),
    .hwdata         (hwdata[23:0]),
    .hready         (hready),
    .hrdata         (hrdata),
    .loop_enable    (loop_enable),
    .slip_enable    (slip_enable),
    .pilot_symbol   (pilot_symbol),
    .kp_acq         (kp_acq),
    .ki_acq         (ki_acq),
    .kp_trk         (kp_trk),
    .ki_trk         (ki_trk),
    .lock_threshold (lock_threshold),
    .lock_count     (lock_count),
    .locked         (locked),
    .qc_valid       (qc_valid),
    .qc             (qc),
    .slip_count     (slip_count),
    .frequency      (frequency),
    .pilot_count    (pilot_count)
  );

endmodule
