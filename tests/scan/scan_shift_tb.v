// Scan shift testbench

`timescale 1ns / 10ps

module scan_shift_tb;

  localparam MAX_CYCLES = 16384;

  reg          core_clk;
  reg          ring_clk;
  reg          core_rst_n;
  reg          ring_rst_n;
  reg          trk_valid;
  reg  [79:0]  trk_data;
  reg  [511:0] bus_in;
  wire [511:0] bus_out;
  wire         score_valid;
  wire [31:0]  score_data;
  wire [2:0]   score_err;
  reg          ring_shift;
  reg  [7:0]   ring_din;
  wire [7:0]   ring_dout;
  reg          scan_en;
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;

  sora_btag dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .trk_valid(trk_valid),
    .trk_data(trk_data),
    .bus_in(bus_in),
    .bus_out(bus_out),
    .score_valid(score_valid),
    .score_data(score_data),
    .score_err(score_err),
    .ring_shift(ring_shift),
    .ring_din(ring_din),
    .ring_dout(ring_dout),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  reg [7:0] pattern [0:MAX_CYCLES-1];
  reg [8*256-1:0] pattern_file;
  integer cycles;
  integer cycle;

  // Both clock ports carry the 10 ns shift clock
  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    forever begin
      #5.0;
      core_clk = ~core_clk;
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR plusargs +patterns and +cycles are required");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR cycles %0d out of range", cycles);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);

    // Hold shift mode, resets released and functional inputs quiet
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trk_valid = 1'b0;
    trk_data = 80'd0;
    bus_in = 512'd0;
    ring_shift = 1'b0;
    ring_din = 8'd0;
    scan_in = 8'd0;

    // Sample before driving, so the value read in cycle c left scan_in in an earlier cycle. The memory
    // enables (scan_memory_enables, written by scan_shift.py from the database's macros) are the ones
    // that the macros take at the next rising edge.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge core_clk);
      $display("SHIFT %0d %b %b", cycle, scan_out, scan_memory_enables.enables);
      $fflush;
      scan_in = pattern[cycle];
    end
    $display("SHIFT DONE %0d", cycles);
    $finish;
  end

endmodule
