// -----------------------------------------------------------------------------
// four_state_tb.sv: control outputs known after reset, with idle inputs
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module four_state_tb;

  localparam int  CYCLES       = 300;
  localparam int  DSP_RESET    = 8;
  localparam int  HRESET_EDGES = 4;
  localparam int  SHOWN        = 10;
  localparam real FIRST_EDGE   = 2.0;
  localparam real DSP_PERIOD   = 0.88889;
  localparam real HCLK_PERIOD  = 4.0;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic         clk_dsp;
  logic         dsp_rst_n;
  logic [511:0] dm_data;
  logic         dm_valid;
  logic         dm_pilot;
  logic         hclk;
  logic         hresetn;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [71:0]  scan_out;

  cpr_top dut (
    .clk_dsp   (clk_dsp),
    .dsp_rst_n (dsp_rst_n),
    .eq_data   (512'd0),
    .eq_valid  (1'b0),
    .eq_pilot  (1'b0),
    .dm_data   (dm_data),
    .dm_valid  (dm_valid),
    .dm_pilot  (dm_pilot),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (1'b0),
    .haddr     (12'd0),
    .htrans    (2'b00),
    .hwrite    (1'b0),
    .hsize     (3'b010),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_clk  (1'b0),
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (72'd0),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  initial begin
    clk_dsp   = 1'b0;
    dsp_rst_n = 1'b0;
    for (int c = 0; c < CYCLES; c++) begin
      #(FIRST_EDGE + c * DSP_PERIOD - $realtime);
      clk_dsp = 1'b1;
      #(FIRST_EDGE + (c + 0.5) * DSP_PERIOD - $realtime);
      clk_dsp = 1'b0;
      dsp_rst_n = c + 1 >= DSP_RESET;
    end
  end

  initial begin
    hclk    = 1'b0;
    hresetn = 1'b0;
    for (int h = 0; ; h++) begin
      #(FIRST_EDGE + h * HCLK_PERIOD - $realtime);
      hclk = 1'b1;
      #(FIRST_EDGE + (h + 0.5) * HCLK_PERIOD - $realtime);
      hclk = 1'b0;
      hresetn = h + 1 >= HRESET_EDGES;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  int errors     = 0;
  int dsp_edge   = 0;
  int hclk_edge  = 0;
  int dsp_known  = -1;
  int hclk_known = -1;
  int scan_known = -1;

  function automatic void unknown(input string text);
    errors++;
    if (errors <= SHOWN)
      $display("unknown %s", text);
  endfunction

  initial begin
    #(FIRST_EDGE / 2);
    $display("before the first edge dm_valid %b dm_pilot %b hreadyout %b hresp %b hrdata %h",
             dm_valid, dm_pilot, hreadyout, hresp, hrdata);
  end

  function automatic int unknown_bits(input logic [71:0] value);
    int count = 0;
    for (int b = 0; b < 72; b++)
      count += $isunknown(value[b]);
    return count;
  endfunction

  // Icarus takes $isunknown of a concatenation as unknown, so each output is
  // tested alone.
  always @(negedge clk_dsp) begin
    if (dsp_edge >= DSP_RESET && ($isunknown(dm_valid) || $isunknown(dm_pilot)))
      unknown($sformatf("cycle %0d dm_valid %b dm_pilot %b", dsp_edge, dm_valid, dm_pilot));
    if (dsp_known < 0 && !$isunknown(dm_valid) && !$isunknown(dm_pilot))
      dsp_known = dsp_edge;

    // In a stitched netlist scan_out is the last flop of each chain, which
    // the function mode resets like any other.
    if (dsp_edge >= DSP_RESET && unknown_bits(scan_out) != 0)
      unknown($sformatf("cycle %0d scan_out %b", dsp_edge, scan_out));
    if (scan_known < 0 && unknown_bits(scan_out) == 0)
      scan_known = dsp_edge;

    dsp_edge++;
    if (dsp_edge == CYCLES) begin
      $display("dm_valid and dm_pilot known from clk_dsp edge %0d, reset released after edge %0d", dsp_known, DSP_RESET - 1);
      $display("scan_out known from clk_dsp edge %0d", scan_known);
      $display("hreadyout, hresp and hrdata known from hclk edge %0d, reset released after edge %0d", hclk_known, HRESET_EDGES - 1);
      $display("%0d clk_dsp cycles, %0d hclk cycles, %0d unknown samples", dsp_edge, hclk_edge, errors);
      if (errors == 0)
        $display("FOUR STATE PASS");
      else
        $display("FOUR STATE FAIL");
      $finish;
    end
  end

  always @(negedge hclk) begin
    if (hclk_edge >= HRESET_EDGES && ($isunknown(hreadyout) || $isunknown(hresp) || $isunknown(hrdata)))
      unknown($sformatf("hclk edge %0d hreadyout %b hresp %b hrdata %h", hclk_edge, hreadyout, hresp, hrdata));
    if (hclk_known < 0 && !$isunknown(hreadyout) && !$isunknown(hresp) && !$isunknown(hrdata))
      hclk_known = hclk_edge;
    hclk_edge++;
  end

endmodule
