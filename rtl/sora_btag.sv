// Sora-BTAG top

module sora_btag #(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  // Track input
  input  logic         trk_valid,
  input  logic [79:0]  trk_data,

  // Bus pass-through
  input  logic [511:0] bus_in,
  output logic [511:0] bus_out,

  // Scores and status
  output logic         score_valid,
  output logic [31:0]  score_data,
  output logic [2:0]   score_err,

  // Configuration ring
  input  logic         ring_shift,
  input  logic [7:0]   ring_din,
  output logic [7:0]   ring_dout,

  // Scan, stitched after synthesis
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int PHASES = 16 / LANES;
  localparam int PHASE_BITS = (PHASES > 2) ? 2 : 1;

  // Cycles from window close to the first score word, set by the engine schedule
  localparam int SCORE_DELAY = (PHASES == 2) ? 196 : 375;

  assign scan_out = 8'b0;

  // Synchronize resets and the ring activity flag
  logic rst;
  logic ring_rst;
  logic ring_active;
  logic ring_flag;

  btag_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst       (rst)
  );

  btag_rst_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .rst       (ring_rst)
  );

  btag_sync u_ring_flag_sync (
    .clk (core_clk),
    .d   (ring_active),
    .q   (ring_flag)
  );

  // Configuration ring
  logic [3719:0] cfg;

  btag_cfg_ring u_cfg_ring (
    .ring_clk    (ring_clk),
    .ring_rst    (ring_rst),
    .test_en     (scan_en),
    .ring_shift  (ring_shift),
    .ring_din    (ring_din),
    .ring_dout   (ring_dout),
    .ring_active (ring_active),
    .cfg         (cfg)
  );

  // Bus pass-through
  btag_bus_pipe u_bus_pipe (
    .clk     (core_clk),
    .rst     (rst),
    .bus_in  (bus_in),
    .bus_out (bus_out)
  );

  // Track input and framing
  logic        buf_wr_en;
  logic        buf_wr_sel;
  logic [6:0]  buf_wr_addr;
  logic [63:0] buf_wr_data;
  logic        evt_start;
  logic        evt_buf;
  logic [31:0] evt_counts;
  logic        vmap_buf;
  logic [6:0]  vmap_addr;
  logic        vmap_bit;

  btag_trk_in #(
    .PHASES      (PHASES),
    .SCORE_DELAY (SCORE_DELAY)
  ) u_trk_in (
    .clk         (core_clk),
    .rst         (rst),
    .test_en     (scan_en),
    .trk_valid   (trk_valid),
    .trk_data    (trk_data),
    .ring_flag   (ring_flag),
    .buf_wr_en   (buf_wr_en),
    .buf_wr_sel  (buf_wr_sel),
    .buf_wr_addr (buf_wr_addr),
    .buf_wr_data (buf_wr_data),
    .evt_start   (evt_start),
    .evt_buf     (evt_buf),
    .evt_counts  (evt_counts),
    .vmap_buf    (vmap_buf),
    .vmap_addr   (vmap_addr),
    .vmap_bit    (vmap_bit),
    .score_err   (score_err)
  );

  // Track buffers, written by the open window and read by the engine
  logic        buf_rd_en;
  logic        buf_rd_sel;
  logic [6:0]  buf_rd_addr;
  logic        buf_data_sel;
  logic [63:0] buf0_rd_data;
  logic [63:0] buf1_rd_data;
  logic [63:0] features;

  btag_trk_buf u_trk_buf0 (
    .clk     (core_clk),
    .rst     (rst),
    .scan_en (scan_en),
    .wr_en   (buf_wr_en & ~buf_wr_sel),
    .wr_addr (buf_wr_addr),
    .wr_data (buf_wr_data),
    .rd_en   (buf_rd_en & ~buf_rd_sel),
    .rd_addr (buf_rd_addr),
    .rd_data (buf0_rd_data)
  );

  btag_trk_buf u_trk_buf1 (
    .clk     (core_clk),
    .rst     (rst),
    .scan_en (scan_en),
    .wr_en   (buf_wr_en & buf_wr_sel),
    .wr_addr (buf_wr_addr),
    .wr_data (buf_wr_data),
    .rd_en   (buf_rd_en & buf_rd_sel),
    .rd_addr (buf_rd_addr),
    .rd_data (buf1_rd_data)
  );

  assign features = buf_data_sel ? buf1_rd_data : buf0_rd_data;

  // Sequencer
  logic                  feature_load;
  logic [PHASE_BITS-1:0] input_phase;
  logic                  input_sum_en;
  logic                  input_narrow_en;
  logic                  input_delay_en;
  logic                  state_load;
  logic                  state_zero;
  logic [PHASE_BITS-1:0] recur_phase;
  logic                  recur_sum_en;
  logic [PHASE_BITS-1:0] gate_phase;
  logic                  curve_en;
  logic                  product_en;
  logic                  update_en;
  logic                  hold_en;
  logic                  null_step;
  logic                  state_rd_en;
  logic [5:0]            state_rd_addr;
  logic                  state_wr_lo_en;
  logic                  state_wr_hi_en;
  logic [5:0]            state_wr_addr;
  logic                  head_rd;
  logic [5:0]            head_addr;
  logic                  hd_valid;
  logic [2:0]            hd_jet;
  logic [3:0]            hd_count;

  btag_seq #(
    .LANES       (LANES),
    .SCORE_DELAY (SCORE_DELAY)
  ) u_seq (
    .clk             (core_clk),
    .rst             (rst),
    .evt_start       (evt_start),
    .evt_buf         (evt_buf),
    .evt_counts      (evt_counts),
    .buf_rd_en       (buf_rd_en),
    .buf_rd_sel      (buf_rd_sel),
    .buf_rd_addr     (buf_rd_addr),
    .buf_data_sel    (buf_data_sel),
    .vmap_buf        (vmap_buf),
    .vmap_addr       (vmap_addr),
    .vmap_bit        (vmap_bit),
    .feature_load    (feature_load),
    .input_phase     (input_phase),
    .input_sum_en    (input_sum_en),
    .input_narrow_en (input_narrow_en),
    .input_delay_en  (input_delay_en),
    .state_load      (state_load),
    .state_zero      (state_zero),
    .recur_phase     (recur_phase),
    .recur_sum_en    (recur_sum_en),
    .gate_phase      (gate_phase),
    .curve_en        (curve_en),
    .product_en      (product_en),
    .update_en       (update_en),
    .hold_en         (hold_en),
    .null_step       (null_step),
    .state_rd_en     (state_rd_en),
    .state_rd_addr   (state_rd_addr),
    .state_wr_lo_en  (state_wr_lo_en),
    .state_wr_hi_en  (state_wr_hi_en),
    .state_wr_addr   (state_wr_addr),
    .head_rd         (head_rd),
    .head_addr       (head_addr),
    .hd_valid        (hd_valid),
    .hd_jet          (hd_jet),
    .hd_count        (hd_count)
  );

  // Input unit
  logic [LANES*12-1:0] in_z;
  logic [LANES*12-1:0] in_r;
  logic [LANES*8-1:0]  in_a;

  btag_input_unit #(
    .LANES (LANES)
  ) u_input (
    .clk          (core_clk),
    .test_en      (scan_en),
    .cfg          (cfg),
    .features     (features),
    .feature_load (feature_load),
    .phase_next   (input_phase),
    .sum_en       (input_sum_en),
    .narrow_en    (input_narrow_en),
    .delay_en     (input_delay_en),
    .in_z         (in_z),
    .in_r         (in_r),
    .in_a         (in_a)
  );

  // State memory
  logic [127:0] state_rd_data;
  logic [63:0]  state_wr_data;

  btag_state_mem u_state_mem (
    .clk       (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .rd_en     (state_rd_en),
    .rd_addr   (state_rd_addr),
    .head_rd   (head_rd),
    .head_addr (head_addr),
    .rd_data   (state_rd_data),
    .wr_lo_en  (state_wr_lo_en),
    .wr_hi_en  (state_wr_hi_en),
    .wr_addr   (state_wr_addr),
    .wr_data   (state_wr_data)
  );

  // Recurrent unit
  logic [LANES*13-1:0] sum_z;
  logic [LANES*13-1:0] sum_r;
  logic [LANES*13-1:0] sum_v;
  logic [LANES*8-1:0]  lane_state;

  btag_recur_unit #(
    .LANES (LANES)
  ) u_recur (
    .clk           (core_clk),
    .test_en       (scan_en),
    .cfg           (cfg),
    .state_rd_data (state_rd_data),
    .state_load    (state_load),
    .state_zero    (state_zero),
    .phase_next    (recur_phase),
    .sum_en        (recur_sum_en),
    .in_z          (in_z),
    .in_r          (in_r),
    .sum_z         (sum_z),
    .sum_r         (sum_r),
    .sum_v         (sum_v),
    .lane_state    (lane_state)
  );

  // Gate unit
  btag_gate_unit #(
    .LANES (LANES)
  ) u_gate (
    .clk        (core_clk),
    .test_en    (scan_en),
    .cfg        (cfg),
    .phase_next (gate_phase),
    .curve_en   (curve_en),
    .product_en (product_en),
    .update_en  (update_en),
    .hold_en    (hold_en),
    .sum_z      (sum_z),
    .sum_r      (sum_r),
    .sum_v      (sum_v),
    .lane_state (lane_state),
    .in_a       (in_a),
    .null_step  (null_step),
    .write_data (state_wr_data)
  );

  // Dense head
  btag_head #(
    .LANES (LANES)
  ) u_head (
    .clk         (core_clk),
    .rst         (rst),
    .test_en     (scan_en),
    .cfg         (cfg),
    .hd_valid    (hd_valid),
    .hd_state    (state_rd_data),
    .hd_jet      (hd_jet),
    .hd_count    (hd_count),
    .score_valid (score_valid),
    .score_data  (score_data)
  );

endmodule
