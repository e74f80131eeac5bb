// Sora-BTAG top-level testbench

`timescale 1ns / 1ps

module sora_btag_tb;

  localparam int RECORDS = 65536;
  localparam int RING_ENTRIES = 65536;
  localparam int RING_RESET_LAG = 2;
  localparam int STEPS_PER_EVENT = 96;
  localparam int FIGURE_CYCLES = 200;
  localparam int MAX_REPORTS = 30;
  localparam real RING_PERIOD_NS = 10.0;

  localparam logic [3:0] TRK = 4'd1;
  localparam logic [3:0] SCORE = 4'd2;
  localparam logic [3:0] ERR = 4'd3;
  localparam logic [3:0] CRST = 4'd4;
  localparam logic [3:0] RRST = 4'd5;
  localparam logic [3:0] LOAD = 4'd6;
  localparam logic [3:0] SYNC = 4'd7;
  localparam logic [3:0] END = 4'd8;
  localparam logic [3:0] CLOCK = 4'd9;

  // Ports
  logic         core_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         trk_valid;
  logic [79:0]  trk_data;
  logic [511:0] bus_in;
  logic [511:0] bus_out;
  logic         score_valid;
  logic [31:0]  score_data;
  logic [2:0]   score_err;
  logic         ring_shift;
  logic [7:0]   ring_din;
  logic [7:0]   ring_dout;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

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

  // Vectors
  logic [127:0] records [RECORDS];
  logic [19:0]  ring_entries [RING_ENTRIES];
  string        test_name;
  int           seed;
  real          period_ns;
  real          ring_phase_ns;
  int           ring_fraction;
  real          flag_delay_ns;

  // Progress and results
  int  failures;
  int  reports;
  int  cycle;
  int  vcycle;
  int  stall;
  int  next_record;
  bit  finished;
  int  end_vcycle;
  int  worst_latency;
  int  events_seen;

  // Throughput over the counted events, each measured from the previous event's first score word
  int  paced_steps;
  int  paced_cycles;
  int  previous_first_cycle;

  // Expectations of the cycle in progress
  bit           out_active;
  int           out_vcycle;
  bit           expect_score;
  logic [91:0]  expect_payload;
  bit           expect_err;
  logic [91:0]  err_payload;
  bit           event_good [int];

  // Core reset and bus history
  int           core_reset_left;
  bit           pin_low [8];
  logic [511:0] bus_history [4];

  // Ring side
  int  ring_reset_left;
  bit  ring_garbage;
  int  edges_since_fall;
  int  edges_since_rise;
  bit  rise_seen;
  bit  load_pending;
  bit  load_after_reset;
  bit  load_active;
  bit  load_check;
  bit  load_driving;
  int  load_pointer;
  int  load_left;
  int  load_count;
  int  load_pending_offset;
  int  load_pending_count;
  real load_request_ns;
  int  ring_shifts;
  real ring_reset_lag_ns;
  bit  ring_hold;
  bit  hold_low_seen;
  real last_shift_ns;
  bit  gap_report;
  int  core_reset_end;
  bit  reset_report;

  function automatic void fail(string text);
    failures++;
    if (reports < MAX_REPORTS) begin
      $display("MISMATCH run %s cycle %0d (vector %0d): %s", test_name, cycle, out_vcycle, text);
    end else if (reports == MAX_REPORTS) begin
      $display("further mismatches not listed");
    end
    reports++;
  endfunction

  // Watchdog
  initial begin
    #1;
    wait (end_vcycle > 0);
    #((end_vcycle + 5000) * period_ns * 1.5);
    $display("watchdog: run %s stopped at cycle %0d, vector cycle %0d", test_name, cycle, vcycle);
    $display("BENCH FAIL");
    $finish;
  end

  // Time of the next ring rising edge at or after t
  function automatic real ring_edge_after(real t);
    real n;
    n = $ceil((t - ring_phase_ns) / RING_PERIOD_NS);
    if (n < 0) n = 0;
    return ring_phase_ns + n * RING_PERIOD_NS;
  endfunction

  // Stall cycles that put a ring edge inside the cycle reached after distance more cycles
  function automatic int sync_stall(int distance);
    real start;
    real edge_time;
    for (int d = 0; d < 40; d++) begin
      start = (cycle + 1 + d + distance) * period_ns;
      edge_time = ring_edge_after(start);
      if (edge_time < start + period_ns) return d;
    end
    return -1;
  endfunction

  // Pick the plusargs, read the vectors and start the clocks
  initial begin
    string stem;
    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trk_valid = 1'b0;
    trk_data = '0;
    bus_in = '0;
    ring_shift = 1'b0;
    ring_din = '0;
    scan_en = 1'b0;
    scan_in = '0;
    failures = 0;
    reports = 0;
    cycle = -1;
    vcycle = -1;
    stall = 0;
    next_record = 0;
    finished = 1'b0;
    end_vcycle = 0;
    worst_latency = 0;
    paced_steps = 0;
    paced_cycles = 0;
    previous_first_cycle = -1;
    events_seen = 0;
    out_active = 1'b0;
    expect_score = 1'b0;
    expect_err = 1'b0;
    core_reset_left = 0;
    ring_reset_left = 0;
    ring_garbage = 1'b0;
    load_pending = 1'b0;
    load_active = 1'b0;
    load_driving = 1'b0;
    load_request_ns = 0.0;
    load_count = 0;
    ring_shifts = 0;
    ring_reset_lag_ns = 0.0;
    ring_hold = 1'b0;
    hold_low_seen = 1'b0;
    last_shift_ns = 0.0;
    gap_report = 1'b0;
    core_reset_end = 0;
    reset_report = 1'b0;
    ring_fraction = 0;
    for (int i = 0; i < 8; i++) pin_low[i] = 1'b1;
    for (int i = 0; i < 4; i++) bus_history[i] = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("flag_delay_ns=%f", flag_delay_ns)) flag_delay_ns = 0.0;
    void'($urandom(seed * 7919 + test_name.len()));
    stem = $sformatf("tests/cases/%s_%0d", test_name, seed);
    for (int i = 0; i < RECORDS; i++) records[i] = '0;
    $readmemh({stem, ".hex"}, records);
    $readmemh({stem, "_ring.hex"}, ring_entries);
    for (int i = 0; i < RECORDS; i++) begin
      if (records[i][127:124] == CLOCK) ring_fraction = int'(records[i][31:0]);
      if (records[i][127:124] == END) begin
        end_vcycle = int'(records[i][123:92]);
        break;
      end
    end
    if (end_vcycle == 0) begin
      $display("no vectors for run %s seed %0d", test_name, seed);
      $display("BENCH FAIL");
      $finish;
    end else if (flag_delay_ns < 0.0 || ring_fraction >= 1000) begin
      $display("flag delay %0.3f ns or ring edge fraction %0d out of range", flag_delay_ns, ring_fraction);
      $display("BENCH FAIL");
      $finish;
    end else begin
      start_clocks();
    end
  end

  // Start both clocks, the ring clock at a random phase that keeps its edges off the core edges.
  // A flag delay moves the ring clock, the ring reset pin and each load start that much later than the
  // bench's own ring timeline, which delays the flag at the synchronizer without reaching inside dut.
  task automatic start_clocks();
    int whole;
    int fraction;
    whole = 1 + $urandom_range(8);
    fraction = 150 + $urandom_range(700);
    if (ring_fraction > 0) fraction = ring_fraction;
    ring_phase_ns = whole * period_ns + fraction * period_ns / 1000.0;
    $display("run %s seed %0d: core period %0.3f ns, ring period %0.1f ns, ring phase %0.3f ns, flag delay %0.3f ns",
             test_name, seed, period_ns, RING_PERIOD_NS, ring_phase_ns, flag_delay_ns);
    fork
      begin
        #(period_ns);
        forever begin
          core_clk = 1'b1;
          #(period_ns / 2.0);
          core_clk = 1'b0;
          #(period_ns / 2.0);
        end
      end
      begin
        #(ring_phase_ns + flag_delay_ns);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD_NS / 2.0);
          ring_clk = 1'b0;
          #(RING_PERIOD_NS / 2.0);
        end
      end
    join_none
  endtask

  // Drive the ring reset pin after its lag and the flag delay
  task automatic drive_ring_reset(logic level, real delay);
    if (delay > 0.0) #(delay);
    if (ring_rst_n !== level) $display("ring_rst_n %s at %0.3f ns", level ? "rises" : "falls", $realtime);
    ring_rst_n <= level;
  endtask

  // Check the outputs of the cycle that ends at this edge
  task automatic check_outputs();
    logic [31:0] want;
    int          number;
    bit          undefined;
    bit          counted;
    bit          last;
    int          opened;
    logic [511:0] bus_want;
    bit          bus_zero;

    // Bus pass-through, cleared two cycles behind the reset synchronizer
    if (cycle >= 4) begin
      bus_zero = pin_low[(cycle - 3) % 8] || pin_low[(cycle - 4) % 8];
      bus_want = bus_zero ? '0 : bus_history[(cycle - 2) % 4];
      if (bus_out !== bus_want) begin
        fail($sformatf("bus_out differs from bus_in two cycles earlier%s", bus_zero ? " (reset)" : ""));
      end
    end
    if (cycle < 4) return;

    // Scores
    if (!out_active) begin
      if (score_valid !== 1'b0) fail("score word during a stall cycle");
    end else if (expect_score) begin
      want = expect_payload[31:0];
      number = int'(expect_payload[47:32]);
      undefined = expect_payload[48];
      counted = expect_payload[49];
      last = expect_payload[50];
      opened = int'(expect_payload[91:60]);
      if (!event_good.exists(number)) begin
        event_good[number] = 1'b1;
        events_seen++;
        if (counted && previous_first_cycle >= 0) paced_cycles += cycle - previous_first_cycle;
        previous_first_cycle = cycle;
      end
      if (score_valid !== 1'b1) begin
        fail($sformatf("event %0d: score word %08h expected, no score_valid", number, want));
        event_good[number] = 1'b0;
      end else if (undefined ? (score_data[31:24] !== want[31:24]) : (score_data !== want)) begin
        fail($sformatf("event %0d: score word %08h expected%s, seen %08h", number, want,
                       undefined ? " (scores undefined)" : "", score_data));
        event_good[number] = 1'b0;
      end
      if (last && event_good[number]) begin
        if (out_vcycle - opened > worst_latency) worst_latency = out_vcycle - opened;
        if (counted) paced_steps += STEPS_PER_EVENT;
      end
    end else if (score_valid !== 1'b0) begin
      fail($sformatf("unexpected score word %08h", score_data));
    end
    if (score_valid === 1'b0 && score_data !== '0) begin
      fail($sformatf("score_data %08h while score_valid is low", score_data));
    end

    // Sticky error bits at a checkpoint
    if (out_active && expect_err) begin
      $display("cycle %0d: score_err %03b at a checkpoint, %0d events checked so far", cycle, score_err,
               events_seen);
      if ((score_err & err_payload[6:4]) !== (err_payload[2:0] & err_payload[6:4])) begin
        fail($sformatf("score_err %03b expected (mask %03b), seen %03b", err_payload[2:0], err_payload[6:4],
                       score_err));
      end
    end
  endtask

  // Apply the records of the cycle that starts at this edge
  task automatic apply_records();
    logic [127:0] record;
    logic [91:0]  payload;
    int           distance;
    trk_valid <= 1'b0;
    trk_data <= '0;
    expect_score = 1'b0;
    expect_err = 1'b0;
    while (next_record < RECORDS && int'(records[next_record][123:92]) == vcycle) begin
      record = records[next_record];
      payload = record[91:0];
      next_record++;
      case (record[127:124])
        TRK: begin
          trk_valid <= 1'b1;
          trk_data <= payload[79:0];
          if (payload[71] && gap_report) begin
            $display("cycle %0d (vector %0d): first-of-event word at %0.3f ns, %0.3f ns after the last shifting edge",
                     cycle, vcycle, $realtime, $realtime - last_shift_ns);
            gap_report = 1'b0;
          end
          if (payload[71] && reset_report) begin
            $display("cycle %0d (vector %0d): first-of-event word in cycle b + %0d of the core reset", cycle, vcycle,
                     cycle - core_reset_end);
            reset_report = 1'b0;
          end
        end
        SCORE: begin
          expect_score = 1'b1;
          expect_payload = payload;
        end
        ERR: begin
          expect_err = 1'b1;
          err_payload = payload;
        end
        CRST: begin
          core_reset_left = int'(payload[31:0]);
          core_reset_end = cycle + core_reset_left;
          reset_report = 1'b1;
          $display("cycle %0d (vector %0d): core_rst_n low for %0d cycles from %0.3f ns", cycle, vcycle,
                   core_reset_left, $realtime);
        end
        RRST: begin
          ring_reset_left = $rtoi($ceil(payload[31:0] * 1.0 / period_ns));
          ring_garbage = payload[32];
          ring_hold = payload[33];
          ring_reset_lag_ns = payload[63:48] / 1000.0;
          fork
            drive_ring_reset(1'b0, ring_reset_lag_ns + flag_delay_ns);
          join_none
        end
        LOAD: begin
          if (load_pending) fail("ring load requested while another is waiting");
          load_pending_offset = int'(payload[31:0]);
          load_pending_count = int'(payload[47:32]);
          load_after_reset = payload[48];
          load_check = payload[49];
          rise_seen = 1'b0;
          load_request_ns = $realtime;
          load_pending = 1'b1;
        end
        SYNC: begin
          distance = int'(payload[31:0]) - vcycle;
          stall = sync_stall(distance);
          if (stall < 0) begin
            fail("no ring edge found for a sync");
            stall = 0;
          end
        end
        END: begin
          finished = 1'b1;
        end
        CLOCK: begin
        end
        default: begin
          fail($sformatf("unknown record %032h", record));
        end
      endcase
    end
  endtask

  // Core side
  always @(posedge core_clk) begin
    logic [511:0] traffic;
    if (cycle >= 0) check_outputs();

    if (finished) begin
      if (next_record < RECORDS && records[next_record][127:124] != 4'd0) begin
        fail("vectors left unread");
      end
      if (load_pending || load_active) fail("ring load still under way at the end");
      if (events_seen == 0) fail("no score word checked");
      $display("FIGURE event_latency_cycles %0d", worst_latency);
      if (test_name == "workload") begin
        $display("%0d steps of correct events in %0d cycles of back-to-back events", paced_steps, paced_cycles);
        $display("FIGURE steps_per_200_cycles %0d",
                 paced_cycles == 0 ? 0 : (paced_steps * FIGURE_CYCLES + paced_cycles / 2) / paced_cycles);
      end
      $display("run %s: %0d events, %0d ring shifts, %0d cycles, %0d mismatches", test_name, events_seen,
               ring_shifts, cycle, failures);
      if (failures == 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    end

    cycle++;

    // Drive random bus traffic every cycle
    for (int i = 0; i < 16; i++) traffic[32*i +: 32] = $urandom;
    bus_in <= traffic;
    bus_history[cycle % 4] = traffic;

    // Release the resets
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) core_rst_n <= 1'b1;
    end
    if (ring_reset_left > 0) begin
      ring_reset_left--;
      if (ring_reset_left == 0) begin
        fork
          drive_ring_reset(1'b1, ring_reset_lag_ns + flag_delay_ns);
        join_none
      end
    end

    // Advance the vectors unless the bench is stalling for a sync
    if (stall > 0) begin
      stall--;
      out_active = 1'b0;
      trk_valid <= 1'b0;
      trk_data <= '0;
      expect_score = 1'b0;
      expect_err = 1'b0;
    end else begin
      vcycle++;
      out_active = 1'b1;
      out_vcycle = vcycle;
      apply_records();
      if (core_reset_left > 0) core_rst_n <= 1'b0;
    end
    pin_low[cycle % 8] = (core_reset_left > 0) || (cycle == 0);
  end

  // Stop a load and note its last shifting edge on the bench's ring timeline
  function automatic void end_load();
    load_active = 1'b0;
    gap_report = 1'b1;
    $display("ring load ends after %0d shifts, last shifting edge at %0.3f ns (%0.3f ns at the pins)",
             load_count - load_left, last_shift_ns, last_shift_ns + flag_delay_ns);
  endfunction

  // Count ring edges since the ring reset pin moved
  always @(negedge ring_rst_n) begin
    edges_since_fall = 0;
    if (ring_hold) hold_low_seen = 1'b1;
  end

  always @(posedge ring_rst_n) begin
    edges_since_rise = 0;
    rise_seen = 1'b1;
  end

  // Ring side: check and count each shift
  always @(posedge ring_clk) begin
    if (ring_shift && load_driving) begin
      if (load_check && ring_entries[load_pointer][16] && ring_dout !== ring_entries[load_pointer][15:8]) begin
        fail($sformatf("ring_dout %02h expected before shift %0d of a load, seen %02h",
                       ring_entries[load_pointer][15:8], load_pointer, ring_dout));
      end
      load_pointer++;
      load_left--;
      ring_shifts++;
      last_shift_ns = $realtime - flag_delay_ns;
    end
    if (!ring_rst_n) edges_since_fall++;
    else edges_since_rise++;
  end

  // Ring side: drive the next shift half a ring cycle ahead
  always @(negedge ring_clk) begin
    bit garbage;
    bit hold;

    // Hold ring_shift high through a ring reset until the ring takes shifts again, load or not
    if (ring_hold && hold_low_seen && ring_rst_n && edges_since_rise >= RING_RESET_LAG) begin
      ring_hold = 1'b0;
      hold_low_seen = 1'b0;
      if (load_active) end_load();
    end
    hold = ring_hold && hold_low_seen;

    if (load_active && ((!ring_rst_n && !ring_hold) || load_left == 0)) end_load();
    if (!load_active && load_pending && $realtime >= load_request_ns + flag_delay_ns) begin
      if (!load_after_reset || (rise_seen && ring_rst_n && edges_since_rise >= RING_RESET_LAG)) begin
        load_active = 1'b1;
        load_pending = 1'b0;
        load_pointer = load_pending_offset;
        load_left = load_pending_count;
        load_count = load_pending_count;
      end
    end
    garbage = ring_garbage && !ring_rst_n && (edges_since_fall == 2 || edges_since_fall == 3);
    load_driving = load_active;
    if (load_active) begin
      ring_shift <= 1'b1;
      ring_din <= ring_entries[load_pointer][7:0];
    end else if (garbage || hold) begin
      ring_shift <= 1'b1;
      ring_din <= 8'($urandom);
    end else begin
      ring_shift <= 1'b0;
      ring_din <= 8'($urandom);
    end
  end

endmodule
