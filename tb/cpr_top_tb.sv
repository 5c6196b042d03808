// -----------------------------------------------------------------------------
// cpr_top_tb.sv: cpr_top against the reference model's vectors
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module cpr_top_tb;

  // ---------------------------------------------------------------------------
  // Run limits
  // ---------------------------------------------------------------------------
  localparam int  MAX_CYCLES   = 131072;
  localparam int  MAX_ACTIONS  = 16384;
  localparam int  SHOWN        = 10;
  localparam int  HRESET_EDGES = 4;
  localparam real FIRST_EDGE   = 2.0;
  localparam real HCLK_PERIOD  = 4.0;

  // Lane reset check, in lane clock edges
  localparam int LANE_LATENCY     = 26;
  localparam int LANE_RESET_EDGES = 3;
  localparam int LANE_BEATS       = 6;
  localparam int LANE_WINDOW      = 40;
  localparam int LANE_OUTPUT_BITS = cpr_pkg::LANE_DATA_WIDTH + 1 + cpr_pkg::PD_SUM_WIDTH
                                    + 2 * cpr_pkg::SUM_BUS_WIDTH + 2 * cpr_pkg::ESTIMATE_WIDTH + 2
                                    + cpr_pkg::RECORD_WIDTH + 1;

  localparam logic [527:0] NO_WORD   = '1;
  localparam logic [79:0]  NO_ACTION = '1;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic         clk_dsp;
  logic         dsp_rst_n;
  logic [511:0] eq_data;
  logic         eq_valid;
  logic         eq_pilot;
  logic [511:0] dm_data;
  logic         dm_valid;
  logic         dm_pilot;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [71:0]  scan_in;
  logic [71:0]  scan_out;

  cpr_top dut (
    .clk_dsp   (clk_dsp),
    .dsp_rst_n (dsp_rst_n),
    .eq_data   (eq_data),
    .eq_valid  (eq_valid),
    .eq_pilot  (eq_pilot),
    .dm_data   (dm_data),
    .dm_valid  (dm_valid),
    .dm_pilot  (dm_pilot),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Single slave on the bus, so its hreadyout is the bus hready.
  assign hready = hreadyout;

  // ---------------------------------------------------------------------------
  // Lane driven alone
  // ---------------------------------------------------------------------------
  // The lanes inside the top show their outputs only through valid beats, so
  // the reset check drives a lane of its own, clocked only while it runs.
  logic                                 lane_running;
  logic                                 lane_clock;
  logic                                 lane_rst_n;
  logic [cpr_pkg::LANE_DATA_WIDTH-1:0]  lane_in_data;
  logic                                 lane_in_valid;
  logic [cpr_pkg::LANE_DATA_WIDTH-1:0]  lane_out_data;
  logic                                 lane_out_valid;
  logic [cpr_pkg::PD_SUM_WIDTH-1:0]     lane_pd_sum;
  logic [cpr_pkg::SUM_BUS_WIDTH-1:0]    lane_sum_left;
  logic [cpr_pkg::SUM_BUS_WIDTH-1:0]    lane_sum_right;
  logic [cpr_pkg::ESTIMATE_WIDTH-1:0]   lane_est_left;
  logic [cpr_pkg::ESTIMATE_WIDTH-1:0]   lane_est_right;
  logic [1:0]                           lane_quad_step;
  logic [cpr_pkg::RECORD_WIDTH-1:0]     lane_record;
  logic                                 lane_record_valid;
  logic [7:0]                           lane_scan_out;
  logic [LANE_OUTPUT_BITS-1:0]          lane_outputs;

  assign lane_clock   = clk_dsp & lane_running;
  assign lane_outputs = {lane_out_data, lane_out_valid, lane_pd_sum, lane_sum_left, lane_sum_right,
                         lane_est_left, lane_est_right, lane_quad_step, lane_record, lane_record_valid};

  cpr_lane u_lane (
    .clk_dsp       (lane_clock),
    .rst_n         (lane_rst_n),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (lane_scan_out),
    .in_data       (lane_in_data),
    .in_valid      (lane_in_valid),
    .out_data      (lane_out_data),
    .out_valid     (lane_out_valid),
    .nco_base      ('0),
    .nco_freq      ('0),
    .pd_sum        (lane_pd_sum),
    .sum_left_out  (lane_sum_left),
    .sum_right_out (lane_sum_right),
    .sum_left_in   ('0),
    .sum_right_in  ('0),
    .est_left_out  (lane_est_left),
    .est_right_out (lane_est_right),
    .est_left_in   ('0),
    .est_right_in  ('0),
    .quad_step     (lane_quad_step),
    .quad_in       (2'd0),
    .rec_data      (lane_record),
    .rec_valid     (lane_record_valid)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------
  string        test;
  string        folder;
  real          dsp_period;

  logic [527:0] stim_words   [MAX_CYCLES];
  logic [527:0] expect_words [MAX_CYCLES];
  logic [79:0]  ahb_words    [MAX_ACTIONS];
  int           cycles;
  int           actions;
  int           settle;

  int           errors;
  int           shown;
  int           compared_cycles;
  int           compared_beats;
  int           compared_reads;
  int           first_beat;
  int           last_beat;
  int           output_beats;
  int           reset_edges;
  logic         sampled_rst_n;

  int           next_action;
  bit           read_open;
  logic [11:0]  read_address;
  logic [31:0]  read_values [$];
  bit           write_open;
  logic [31:0]  write_data;
  longint       hreset_until;

  bit           lane_check_started;
  bit           lane_check_done;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------
  // After $finish the simulation runs on to the end of the time step, so the
  // calling process is parked here.
  task automatic abort(input string reason);
    $display("error: %s", reason);
    $display("BENCH FAIL");
    $finish;
    forever
      #1;
  endtask

  function automatic void mismatch(input string text);
    errors++;
    if (shown < SHOWN)
      $display("mismatch %s", text);
    shown++;
  endfunction

  // ---------------------------------------------------------------------------
  // Vector files
  // ---------------------------------------------------------------------------
  function automatic bit readable(input string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_vectors();
    string names [3] = '{"stim.hex", "expect.hex", "ahb.hex"};
    int    expected_words;

    foreach (stim_words[i]) begin
      stim_words[i]   = NO_WORD;
      expect_words[i] = NO_WORD;
    end
    foreach (ahb_words[i])
      ahb_words[i] = NO_ACTION;

    foreach (names[i])
      if (!readable({folder, "/", names[i]}))
        abort({"cannot read ", folder, "/", names[i]});
    $readmemh({folder, "/stim.hex"}, stim_words);
    $readmemh({folder, "/expect.hex"}, expect_words);
    $readmemh({folder, "/ahb.hex"}, ahb_words);

    cycles = 0;
    while (cycles < MAX_CYCLES && stim_words[cycles] !== NO_WORD)
      cycles++;
    expected_words = 0;
    while (expected_words < MAX_CYCLES && expect_words[expected_words] !== NO_WORD)
      expected_words++;
    actions = 0;
    while (actions < MAX_ACTIONS && ahb_words[actions] !== NO_ACTION)
      actions++;

    if (cycles == 0)
      abort("stim.hex holds no word");
    if (cycles == MAX_CYCLES || actions == MAX_ACTIONS)
      abort("vector file longer than the bench's arrays");
    if (expected_words != cycles)
      abort($sformatf("expect.hex has %0d words, stim.hex %0d", expected_words, cycles));

    settle = 0;
    while (settle < cycles && !stim_words[settle][514])
      settle++;
    if (settle == 0 || settle == cycles)
      abort("stim.hex does not start with a dsp_rst_n pulse");
  endtask

  // Kind 5 words qualify the kind 4 read before them, and one edge takes at
  // most one transfer.
  task automatic check_actions();
    longint previous_edge;
    longint transfer_edge;
    int     previous_kind;

    previous_edge = -1;
    transfer_edge = -1;
    previous_kind = 0;
    for (int a = 0; a < actions; a++) begin
      longint      action_edge;
      int          kind;
      logic [31:0] data;

      action_edge = longint'(ahb_words[a][79:48]);
      kind        = int'(ahb_words[a][47:44]);
      data        = ahb_words[a][31:0];
      if (action_edge < previous_edge)
        abort($sformatf("ahb.hex word %0d: edge %0d after edge %0d", a, action_edge, previous_edge));
      if (kind < 1 || kind > 5)
        abort($sformatf("ahb.hex word %0d: kind %0d", a, kind));
      if (kind == 5 && !(action_edge == previous_edge && previous_kind inside {4, 5}))
        abort($sformatf("ahb.hex word %0d: kind 5 without a kind 4 read", a));
      if (kind == 3 && data == 0)
        abort($sformatf("ahb.hex word %0d: reset of no edges", a));
      if (kind inside {1, 2, 4}) begin
        if (action_edge == transfer_edge)
          abort($sformatf("ahb.hex word %0d: second transfer at edge %0d", a, action_edge));
        transfer_edge = action_edge;
      end
      previous_edge = action_edge;
      previous_kind = kind;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // Edges are placed at absolute times, so the rounding of the period to the
  // time precision does not accumulate.
  task automatic run_dsp_clock();
    for (longint c = 0; ; c++) begin
      #(FIRST_EDGE + c * dsp_period - $realtime);
      clk_dsp = 1'b1;
      #(FIRST_EDGE + (c + 0.5) * dsp_period - $realtime);
      clk_dsp = 1'b0;
    end
  endtask

  task automatic run_hclk();
    for (longint h = 0; ; h++) begin
      #(FIRST_EDGE + h * HCLK_PERIOD - $realtime);
      hclk = 1'b1;
      #(FIRST_EDGE + (h + 0.5) * HCLK_PERIOD - $realtime);
      hclk = 1'b0;
    end
  endtask

  task automatic run_watchdog();
    #(FIRST_EDGE + (cycles + 64) * dsp_period);
    abort("watchdog: the run did not end with its last stimulus word");
  endtask

  // ---------------------------------------------------------------------------
  // Equalizer side and demapper check
  // ---------------------------------------------------------------------------
  function automatic void apply_stim(input int c);
    eq_data   = stim_words[c][511:0];
    eq_valid  = stim_words[c][512];
    eq_pilot  = stim_words[c][513];
    dsp_rst_n = stim_words[c][514];
  endfunction

  function automatic void check_dm(input int c);
    logic [527:0] want;
    int           wrong;
    int           first;

    want = expect_words[c];
    if ($isunknown(dm_valid) || $isunknown(dm_pilot))
      mismatch($sformatf("cycle %0d dm_valid/dm_pilot unknown: %b %b", c, dm_valid, dm_pilot));
    compared_cycles++;

    if (dm_valid) begin
      if (first_beat < 0)
        first_beat = c;
      last_beat = c;
      output_beats++;
    end

    if (want[512])
      compared_beats++;
    if (dm_valid !== want[512]) begin
      mismatch($sformatf("cycle %0d dm_valid expected %b got %b", c, want[512], dm_valid));
      return;
    end
    if (!want[512])
      return;

    if (dm_pilot !== want[513])
      mismatch($sformatf("cycle %0d dm_pilot expected %b got %b", c, want[513], dm_pilot));

    if (dm_data !== want[511:0]) begin
      wrong = 0;
      first = -1;
      for (int s = 0; s < 32; s++) begin
        if (dm_data[16*s +: 16] !== want[16*s +: 16]) begin
          wrong++;
          if (first < 0)
            first = s;
        end
      end
      mismatch($sformatf("cycle %0d dm_data symbol %0d expected %h got %h (%0d of 32 symbols differ)",
                         c, first, want[16*first +: 16], dm_data[16*first +: 16], wrong));
    end
  endfunction

  // dsp_rst_n as each clk_dsp edge samples it at the port
  always @(posedge clk_dsp)
    sampled_rst_n <= dsp_rst_n;

  // Independent of the model: dm_valid is 0 after every edge that samples
  // dsp_rst_n low, the opening pulse included.
  function automatic void check_reset_gate(input int c);
    if (sampled_rst_n !== 1'b0)
      return;
    reset_edges++;
    if (dm_valid !== 1'b0)
      mismatch($sformatf("cycle %0d dm_valid %b after an edge that sampled dsp_rst_n low", c, dm_valid));
  endfunction

  // Each word goes in at the falling edge before its rising edge, and the
  // outputs are judged at the falling edge after it. Outputs before the end
  // of the opening dsp_rst_n pulse are not judged.
  task automatic run_dsp();
    apply_stim(0);
    for (int c = 0; c < cycles; c++) begin
      @(posedge clk_dsp);
      @(negedge clk_dsp);
      check_reset_gate(c);
      if (c >= settle)
        check_dm(c);
      if (c + 1 < cycles)
        apply_stim(c + 1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Lane reset check
  // ---------------------------------------------------------------------------
  // Nominal points of the input grid (unit 8), varied by beat
  function automatic logic [cpr_pkg::LANE_DATA_WIDTH-1:0] lane_beat(input int number);
    logic [7:0]                          coordinate [4] = '{8'd56, 8'd24, -8'sd24, -8'sd56};
    logic [cpr_pkg::LANE_DATA_WIDTH-1:0] beat;

    for (int s = 0; s < 4; s++)
      beat[16*s +: 16] = {coordinate[(number + s) % 4], coordinate[(number + 2 * s + 1) % 4]};
    return beat;
  endfunction

  // Every lane register is reset by rst_n or its delayed copy, so with the same
  // idle inputs the lane must repeat, edge for edge, what it showed after the
  // opening reset. The second reset falls while beats are in flight, and none
  // of them may leave.
  task automatic run_lane_check();
    logic [LANE_OUTPUT_BITS-1:0] opening [LANE_WINDOW];
    int                          first_group;
    int                          second_group;
    int                          second_reset;
    int                          last_edge;
    int                          left;
    bit                          distinct;

    lane_check_started = 1;
    left               = 0;
    distinct           = 0;

    // Edge plan
    first_group  = LANE_RESET_EDGES + LANE_WINDOW;
    second_group = first_group + LANE_BEATS + LANE_LATENCY + 4;
    second_reset = second_group + LANE_BEATS + 8;
    last_edge    = second_reset + LANE_RESET_EDGES + LANE_WINDOW;

    @(negedge clk_dsp);
    lane_running = 1'b1;
    for (int e = 0; e < last_edge; e++) begin
      bit in_reset;
      bit want_valid;

      // Inputs for edge e
      in_reset      = e < LANE_RESET_EDGES || (e >= second_reset && e < second_reset + LANE_RESET_EDGES);
      lane_rst_n    = !in_reset;
      lane_in_valid = (e >= first_group && e < first_group + LANE_BEATS)
                      || (e >= second_group && e < second_group + LANE_BEATS);
      lane_in_data  = lane_in_valid ? lane_beat(e) : '0;

      @(posedge clk_dsp);
      @(negedge clk_dsp);

      // Outputs after edge e
      if (e < LANE_RESET_EDGES)
        continue;
      if ($isunknown(lane_outputs))
        mismatch($sformatf("lane check edge %0d output unknown", e));

      want_valid = e - LANE_LATENCY >= first_group && e - LANE_LATENCY < first_group + LANE_BEATS;
      if (lane_out_valid !== want_valid)
        mismatch($sformatf("lane check edge %0d out_valid expected %b got %b", e, want_valid, lane_out_valid));
      if (lane_out_valid) begin
        left++;
        distinct |= lane_out_data !== opening[LANE_WINDOW - 1][LANE_OUTPUT_BITS-1 -: cpr_pkg::LANE_DATA_WIDTH];
      end

      if (e < LANE_RESET_EDGES + LANE_WINDOW) begin
        opening[e - LANE_RESET_EDGES] = lane_outputs;
      end else if (e >= second_reset + LANE_RESET_EDGES) begin
        int n;

        n = e - second_reset - LANE_RESET_EDGES;
        if (lane_outputs !== opening[n])
          mismatch($sformatf("lane check edge %0d after the second reset differs from the opening reset: out_data %h, was %h",
                             n, lane_out_data, opening[n][LANE_OUTPUT_BITS-1 -: cpr_pkg::LANE_DATA_WIDTH]));
      end
    end
    lane_running = 1'b0;

    if (left != LANE_BEATS)
      mismatch($sformatf("lane check: %0d of %0d beats left the lane", left, LANE_BEATS));
    if (!distinct)
      mismatch("lane check: every beat left with the reset value, so a held output would pass");
    $display("lane check: %0d beats out, %0d edges compared after each reset", left, LANE_WINDOW);
    lane_check_done = 1;
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------
  function automatic void check_read(input longint h);
    bit    hit;
    string others;

    hit    = 0;
    others = "";
    foreach (read_values[i]) begin
      hit |= hrdata === read_values[i];
      if (i > 0)
        others = {others, $sformatf(" or %h", read_values[i])};
    end
    compared_reads++;
    if (!hit)
      mismatch($sformatf("hclk edge %0d hrdata of 0x%03h expected %h%s got %h",
                         h, read_address, read_values[0], others, hrdata));
  endfunction

  function automatic void address_phase(input logic write, input logic [11:0] address);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;
    hsize  = 3'b010;
  endfunction

  // Step h runs at the falling edge before hclk edge h: it judges the data
  // phase that ends at h, then drives the write data for it and the address
  // phase that ends at h.
  task automatic run_ahb();
    for (longint h = 0; ; h++) begin
      if (h > 0) begin
        @(posedge hclk);
        @(negedge hclk);
      end

      if (h >= HRESET_EDGES) begin
        if ($isunknown(hreadyout) || $isunknown(hresp))
          mismatch($sformatf("hclk edge %0d hreadyout/hresp unknown: %b %b", h, hreadyout, hresp));
        else if (hreadyout !== 1'b1 || hresp !== 1'b0)
          mismatch($sformatf("hclk edge %0d hreadyout %b hresp %b, expected 1 0", h, hreadyout, hresp));
      end
      if (read_open)
        check_read(h);

      hwdata     = write_open ? write_data : '0;
      read_open  = 0;
      write_open = 0;
      hsel       = 1'b0;
      htrans     = 2'b00;
      hwrite     = 1'b0;
      haddr      = '0;
      hsize      = 3'b010;

      while (next_action < actions && longint'(ahb_words[next_action][79:48]) == h) begin
        logic [79:0] word;

        word = ahb_words[next_action];
        case (word[47:44])
          4'd1: begin
            address_phase(1'b1, word[43:32]);
            write_open = 1;
            write_data = word[31:0];
          end
          4'd2, 4'd4: begin
            address_phase(1'b0, word[43:32]);
            read_open    = 1;
            read_address = word[43:32];
            read_values.delete();
            read_values.push_back(word[31:0]);
          end
          4'd3:
            if (h + longint'(word[31:0]) - 1 > hreset_until)
              hreset_until = h + longint'(word[31:0]) - 1;
          default:
            read_values.push_back(word[31:0]);
        endcase
        next_action++;
      end

      hresetn = !(h < HRESET_EDGES || h <= hreset_until);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  function automatic void finish_run();
    if (next_action < actions)
      mismatch($sformatf("%0d AHB actions lie beyond the last cycle", actions - next_action));
    if (read_open)
      mismatch("the last read ends after the last cycle");
    if (lane_check_started && !lane_check_done)
      mismatch("the lane check did not end before the last cycle");

    if (test == "workload") begin
      if (output_beats > 0)
        $display("FIGURE symbols_per_cycle %.4f", 32.0 * output_beats / (last_beat - first_beat + 1));
      else
        $display("FIGURE symbols_per_cycle 0");
    end
    $display("reset check: %0d edges sampled dsp_rst_n low, dm_valid judged after each", reset_edges);
    $display("FIGURE cycles %0d", cycles);
    $display("test %s: %0d cycles judged from cycle %0d, %0d beats, %0d reads, %0d errors",
             test, compared_cycles, settle, compared_beats, compared_reads, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  endfunction

  initial begin
    clk_dsp      = 1'b0;
    hclk         = 1'b0;
    dsp_rst_n    = 1'b0;
    eq_data      = '0;
    eq_valid     = 1'b0;
    eq_pilot     = 1'b0;
    hresetn      = 1'b0;
    hsel         = 1'b0;
    haddr        = '0;
    htrans       = 2'b00;
    hwrite       = 1'b0;
    hsize        = 3'b010;
    hwdata       = '0;
    scan_clk     = 1'b0;
    scan_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;

    lane_running  = 1'b0;
    lane_rst_n    = 1'b1;
    lane_in_data  = '0;
    lane_in_valid = 1'b0;

    errors          = 0;
    shown           = 0;
    compared_cycles = 0;
    compared_beats  = 0;
    compared_reads  = 0;
    first_beat      = -1;
    last_beat       = -1;
    output_beats    = 0;
    reset_edges     = 0;
    next_action     = 0;
    read_open       = 0;
    write_open      = 0;
    hreset_until    = -1;

    lane_check_started = 0;
    lane_check_done    = 0;

    if (!$value$plusargs("test=%s", test))
      abort("no +test=NAME");
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    folder = {folder, "/", test};
    if (!$value$plusargs("period_ns=%f", dsp_period))
      dsp_period = 0.88889;
    if (dsp_period <= 0.0)
      abort("+period_ns must be positive");

    load_vectors();
    check_actions();
    $display("test %s: %0d cycles, %0d AHB actions, clk_dsp period %.5f ns", test, cycles, actions, dsp_period);

    fork
      run_dsp_clock();
      run_hclk();
      run_ahb();
      run_watchdog();
    join_none
    if (test == "dsp_reset")
      fork
        run_lane_check();
      join_none
    run_dsp();

    finish_run();
    $finish;
  end

endmodule
