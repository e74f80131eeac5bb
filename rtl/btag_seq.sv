// Engine sequencer

module btag_seq #(
  parameter int LANES = 8,
  parameter int SCORE_DELAY = 196,
  localparam int PHASES = 16 / LANES,
  localparam int PHASE_BITS = (PHASES > 2) ? 2 : 1
) (
  input  logic                  clk,
  input  logic                  rst,

  // Event from the track input
  input  logic                  evt_start,
  input  logic                  evt_buf,
  input  logic [31:0]           evt_counts,

  // Track buffer and valid map reads
  output logic                  buf_rd_en,
  output logic                  buf_rd_sel,
  output logic [6:0]            buf_rd_addr,
  output logic                  buf_data_sel,
  output logic                  vmap_buf,
  output logic [6:0]            vmap_addr,
  input  logic                  vmap_bit,

  // Input unit
  output logic                  feature_load,
  output logic [PHASE_BITS-1:0] input_phase,
  output logic                  input_sum_en,
  output logic                  input_narrow_en,
  output logic                  input_delay_en,

  // Recurrent unit
  output logic                  state_load,
  output logic                  state_zero,
  output logic [PHASE_BITS-1:0] recur_phase,
  output logic                  recur_sum_en,

  // Gate unit
  output logic [PHASE_BITS-1:0] gate_phase,
  output logic                  curve_en,
  output logic                  product_en,
  output logic                  update_en,
  output logic                  hold_en,
  output logic                  null_step,

  // State memory
  output logic                  state_rd_en,
  output logic [5:0]            state_rd_addr,
  output logic                  state_wr_lo_en,
  output logic                  state_wr_hi_en,
  output logic [5:0]            state_wr_addr,
  output logic                  head_rd,
  output logic [5:0]            head_addr,

  // Dense head
  output logic                  hd_valid,
  output logic [2:0]            hd_jet,
  output logic [3:0]            hd_count
);

  localparam int JETS = 8;
  localparam int RANKS = 12;

  // Schedule, in cycles after the step's first-phase state read (T)
  // The lo half is written WRITE_STAGE cycles after T, the hi half P - 1 cycles later.
  localparam int STAGES = 7;
  localparam int WRITE_STAGE = 6;

  // The head reads in the first cycle after the rank-11 hi write that carries no engine read
  localparam int HEAD_GAP = ((WRITE_STAGE % PHASES) == 0) ? 1 : 0;
  localparam int HEAD_OFFSET = WRITE_STAGE + PHASES + HEAD_GAP;
  localparam int HEAD_DELAY = HEAD_OFFSET - (WRITE_STAGE + PHASES - 1);

  // T0 follows the window close c by START_OFFSET: evt_start at c + 1, first fetch at c + 2
  localparam int START_OFFSET = 3;
  localparam int HEAD_LATENCY = PHASES + 6;

  // Score latency D: jet j's score word leaves at c + SCHEDULE_DELAY + P * j
  localparam int SCHEDULE_DELAY = START_OFFSET + (RANKS - 1) * JETS * PHASES + HEAD_OFFSET + HEAD_LATENCY;

  localparam logic [PHASE_BITS-1:0] LAST_PHASE = PHASE_BITS'(PHASES - 1);
  localparam logic [PHASE_BITS-1:0] LO_PHASE = PHASE_BITS'(PHASES / 2 - 1);

  // Step counters of the fetch cycle (T - 1 + phase)
  logic                  fetch_valid;
  logic [PHASE_BITS-1:0] fetch_phase;
  logic [2:0]            fetch_jet;
  logic [3:0]            fetch_rank;
  logic                  fetch_buf;
  logic                  event_parity;
  logic                  last_phase;
  logic                  last_jet;
  logic                  last_rank;

  assign last_phase = fetch_phase == LAST_PHASE;
  assign last_jet = fetch_jet == 3'd7;
  assign last_rank = fetch_rank == 4'(RANKS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_phase <= '0;
      fetch_jet <= 3'd0;
      fetch_rank <= 4'd0;
      fetch_buf <= 1'b0;
      event_parity <= 1'b0;
    end else if (evt_start) begin
      fetch_valid <= 1'b1;
      fetch_phase <= '0;
      fetch_jet <= 3'd0;
      fetch_rank <= 4'd0;
      fetch_buf <= evt_buf;
      event_parity <= ~event_parity;
    end else if (fetch_valid) begin
      fetch_phase <= fetch_phase + 1'b1;
      if (last_phase) begin
        fetch_jet <= fetch_jet + 3'd1;
        if (last_jet) begin
          fetch_rank <= fetch_rank + 4'd1;
        end
      end
      if (last_phase && last_jet && last_rank) begin
        fetch_valid <= 1'b0;
      end
    end
  end

  // Latch each event's track counts by parity
  logic [31:0] counts_q [2];

  always_ff @(posedge clk) begin
    if (evt_start) begin
      counts_q[~event_parity] <= evt_counts;
    end
  end

  // Read the track buffer and valid map once per step
  assign buf_rd_en = fetch_valid && fetch_phase == '0 && !rst;
  assign buf_rd_sel = fetch_buf;
  assign buf_rd_addr = {fetch_jet, fetch_rank};
  assign vmap_buf = fetch_buf;
  assign vmap_addr = {fetch_jet, fetch_rank};

  // Carry each phase down the engine pipeline
  logic [STAGES-1:0]     stage_valid;
  logic [PHASE_BITS-1:0] stage_phase [STAGES];
  logic [2:0]            stage_jet [STAGES];
  logic [STAGES-1:0]     stage_parity;
  logic [STAGES-1:0]     stage_null;
  logic [STAGES-1:0]     stage_last_rank;
  logic [1:0]            stage_first_rank;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_parity <= '0;
      stage_null <= '0;
      stage_last_rank <= '0;
      stage_first_rank <= '0;
      buf_data_sel <= 1'b0;
      for (int i = 0; i < STAGES; i++) begin
        stage_phase[i] <= '0;
        stage_jet[i] <= 3'd0;
      end
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], fetch_valid};
      stage_parity <= {stage_parity[STAGES-2:0], event_parity};
      stage_null <= {stage_null[STAGES-2:0], !vmap_bit};
      stage_last_rank <= {stage_last_rank[STAGES-2:0], last_rank};
      stage_first_rank <= {stage_first_rank[0], fetch_rank == 4'd0};
      buf_data_sel <= fetch_buf;
      stage_phase[0] <= fetch_phase;
      stage_jet[0] <= fetch_jet;
      for (int i = 1; i < STAGES; i++) begin
        stage_phase[i] <= stage_phase[i-1];
        stage_jet[i] <= stage_jet[i-1];
      end
    end
  end

  // Load features and read the state at T
  assign feature_load = stage_valid[0] && stage_phase[0] == '0;
  assign input_phase = stage_phase[0];
  assign state_rd_en = stage_valid[0] && stage_phase[0] == '0 && !stage_first_rank[0] && !rst;
  assign state_rd_addr = {2'b00, stage_parity[0], stage_jet[0]};

  // Load the state register at T + 1, zero at rank 0. The load enable is registered from the stage-0
  // decode, so that it is stage_valid[1] && stage_phase[1] == 0 one cycle on, straight from a flop: as
  // an AND of three flops it led the worst path of the state read stage into the recurrent rows' value
  // registers (stage-slack report of R20, read stage 54.6 ps).
  logic state_load_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_load_q <= 1'b0;
    end else begin
      state_load_q <= stage_valid[0] && stage_phase[0] == '0;
    end
  end

  assign state_load = state_load_q;
  assign state_zero = stage_first_rank[1];
  assign recur_phase = stage_phase[1];
  assign input_sum_en = stage_valid[1];

  // Enable each later stage with its own phase
  assign recur_sum_en = stage_valid[2];
  assign input_narrow_en = stage_valid[2];
  assign gate_phase = stage_phase[2];
  assign curve_en = stage_valid[3];
  assign input_delay_en = stage_valid[3];
  assign product_en = stage_valid[4];
  assign update_en = stage_valid[5];

  // Write back every step, null or not
  assign null_step = stage_null[WRITE_STAGE];
  assign hold_en = stage_valid[WRITE_STAGE] && !stage_phase[WRITE_STAGE][0];
  assign state_wr_lo_en = stage_valid[WRITE_STAGE] && stage_phase[WRITE_STAGE] == LO_PHASE && !rst;
  assign state_wr_hi_en = stage_valid[WRITE_STAGE] && stage_phase[WRITE_STAGE] == LAST_PHASE && !rst;
  assign state_wr_addr = {2'b00, stage_parity[WRITE_STAGE], stage_jet[WRITE_STAGE]};

  // Read each jet's final state for the head
  logic [HEAD_DELAY-1:0] head_pending;
  logic [2:0]            head_jet [HEAD_DELAY];
  logic [HEAD_DELAY-1:0] head_parity;
  logic                  head_trigger;

  assign head_trigger = stage_valid[WRITE_STAGE] && stage_last_rank[WRITE_STAGE] && stage_phase[WRITE_STAGE] == LAST_PHASE;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_pending <= '0;
      head_parity <= '0;
      for (int i = 0; i < HEAD_DELAY; i++) begin
        head_jet[i] <= 3'd0;
      end
    end else begin
      head_pending[0] <= head_trigger;
      head_parity[0] <= stage_parity[WRITE_STAGE];
      head_jet[0] <= stage_jet[WRITE_STAGE];
      for (int i = 1; i < HEAD_DELAY; i++) begin
        head_pending[i] <= head_pending[i-1];
        head_parity[i] <= head_parity[i-1];
        head_jet[i] <= head_jet[i-1];
      end
    end
  end

  assign head_rd = head_pending[HEAD_DELAY-1] && !rst;
  assign head_addr = {2'b00, head_parity[HEAD_DELAY-1], head_jet[HEAD_DELAY-1]};

  // Present the read state to the head in the next cycle
  logic [31:0] head_counts;

  assign head_counts = counts_q[head_parity[HEAD_DELAY-1]];

  always_ff @(posedge clk) begin
    if (rst) begin
      hd_valid <= 1'b0;
      hd_jet <= 3'd0;
      hd_count <= 4'd0;
    end else begin
      hd_valid <= head_rd;
      hd_jet <= head_jet[HEAD_DELAY-1];
      hd_count <= head_counts[4*head_jet[HEAD_DELAY-1]+:4];
    end
  end

  // Check the score delay and the event spacing
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (SCORE_DELAY == SCHEDULE_DELAY);
      assert (!(evt_start && fetch_valid));
    end
  end

endmodule
