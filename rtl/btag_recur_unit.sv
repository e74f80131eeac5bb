// Recurrent sums

module btag_recur_unit #(
  parameter int LANES = 8,
  localparam int PHASES = 16 / LANES,
  localparam int PHASE_BITS = (PHASES > 2) ? 2 : 1
) (
  input  logic                  clk,
  input  logic                  test_en,
  // Each unit reads only its own fields of the configuration
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3719:0]         cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0]          state_rd_data,
  input  logic                  state_load,
  input  logic                  state_zero,
  input  logic [PHASE_BITS-1:0] phase_next,
  input  logic                  sum_en,
  input  logic [LANES*12-1:0]   in_z,
  input  logic [LANES*12-1:0]   in_r,
  output logic [LANES*13-1:0]   sum_z,
  output logic [LANES*13-1:0]   sum_r,
  output logic [LANES*13-1:0]   sum_v,
  output logic [LANES*8-1:0]    lane_state
);


  // Row constant: eight terms of offset 256 each, so -2048 plus the count of negated terms
  localparam logic [12:0] TERM_OFFSET = 13'h1800;

  // Decode one pair of ternary codes into a term select
  // Select bits: 0 first value, 1 second value, 2 sum, 3 difference, 4 negate. A zero pair may come
  // out negated, which is exact because every negate bit is also counted into the row constant.
  function automatic logic [4:0] pair_select(input logic [1:0] first, input logic [1:0] second);
    logic first_on;
    logic second_on;
    first_on = first[0];
    second_on = second[0];
    pair_select[0] = first_on & ~second_on;
    pair_select[1] = ~first_on & second_on;
    pair_select[2] = first_on & second_on & (first[1] ~^ second[1]);
    pair_select[3] = first_on & second_on & (first[1] ^ second[1]);
    pair_select[4] = first_on ? first[1] : second[1];
  endfunction

  // Add eight offset terms and a constant modulo 2^13
  function automatic logic [12:0] add_terms(input logic [71:0] terms, input logic [12:0] constant);
    add_terms = constant;
    for (int m = 0; m < 8; m++) begin
      add_terms = add_terms + 13'(terms[9*m+:9]);
    end
  endfunction

  // Gate clocks of the state and sum registers
  logic state_clk;
  logic sum_clk;

  btag_clk_gate u_state_gate (
    .clk     (clk),
    .en      (state_load),
    .test_en (test_en),
    .gclk    (state_clk)
  );

  btag_clk_gate u_sum_gate (
    .clk     (clk),
    .en      (sum_en),
    .test_en (test_en),
    .gclk    (sum_clk)
  );

  // Form pair sums and differences of the read data, and zero the state at rank 0
  logic [71:0]  pair_sum_read;
  logic [71:0]  pair_diff_read;
  logic [127:0] state_next;
  logic [71:0]  pair_sum_next;
  logic [71:0]  pair_diff_next;

  for (genvar m = 0; m < 8; m++) begin : g_pair
    logic [8:0] first;
    logic [8:0] second;
    assign first = {state_rd_data[16*m+7], state_rd_data[16*m+:8]};
    assign second = {state_rd_data[16*m+15], state_rd_data[16*m+8+:8]};
    assign pair_sum_read[9*m+:9] = first + second;
    assign pair_diff_read[9*m+:9] = first - second;
  end

  assign state_next = state_zero ? 128'b0 : state_rd_data;
  assign pair_sum_next = state_zero ? 72'b0 : pair_sum_read;
  assign pair_diff_next = state_zero ? 72'b0 : pair_diff_read;

  // State register, held for every phase of a step
  logic [127:0] state_q;
  logic [71:0]  pair_sum_q;
  logic [71:0]  pair_diff_q;

  always_ff @(posedge state_clk) begin
    state_q <= state_next;
    pair_sum_q <= pair_sum_next;
    pair_diff_q <= pair_diff_next;
  end

  // Phase select of every recurrent weight mux
  logic [PHASE_BITS-1:0] phase_q;

  always_ff @(posedge clk) begin
    phase_q <= phase_next;
  end

  // Register the selected pair value, the negate bit of each term and the negated count of each row of
  // the next phase, so that the phase select, the decode and the term select sit in the state read
  // stage, ahead of the sum stage. They load on every edge, like phase_q, from the state that the state
  // register holds after the edge, so they always hold the terms of phase_q. The values take the read
  // data before the rank-0 zero; a load of a zero state clears the four value selects instead, which
  // leaves every value 0 (a negated zero is exact, as above).
  logic [127:0] state_after;
  logic [71:0]  pair_sum_after;
  logic [71:0]  pair_diff_after;
  logic         clear_values;

  assign state_after = state_load ? state_rd_data : state_q;
  assign pair_sum_after = state_load ? pair_sum_read : pair_sum_q;
  assign pair_diff_after = state_load ? pair_diff_read : pair_diff_q;
  assign clear_values = state_load & state_zero;

  // Sum each lane's three rows
  // The sums stay on 13 bits, which hold every sum exactly, and the gate unit saturates them to 12 bits.
  logic [LANES*13-1:0] sum_z_next;
  logic [LANES*13-1:0] sum_r_next;
  logic [LANES*13-1:0] sum_v_next;
  logic [LANES*8-1:0]  lane_state_next;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [12:0] row_total [3];

    for (genvar g = 0; g < 3; g++) begin : g_row
      logic [31:0] row_codes [PHASES];
      logic [31:0] codes;
      logic [71:0] values_next;
      logic [7:0]  negate_next;
      logic [71:0] values_q;
      logic [7:0]  negate_q;
      logic [3:0]  negated_q;
      logic [71:0] terms;
      logic [12:0] input_term;

      for (genvar p = 0; p < PHASES; p++) begin : g_phase
        assign row_codes[p] = cfg[48*(3*(LANES*p+l)+g)+16+:32];
      end

      assign codes = row_codes[phase_next];

      // Decode each pair of codes and select its value from the state after the edge
      for (genvar m = 0; m < 8; m++) begin : g_pair_value
        logic [4:0] term_select;
        logic [3:0] value_select;
        logic [8:0] first;
        logic [8:0] second;
        assign term_select = pair_select(codes[4*m+:2], codes[4*m+2+:2]);
        assign first = {state_after[16*m+7], state_after[16*m+:8]};
        assign second = {state_after[16*m+15], state_after[16*m+8+:8]};
        assign value_select = term_select[3:0] & {4{~clear_values}};
        assign values_next[9*m+:9] = ({9{value_select[0]}} & first) | ({9{value_select[1]}} & second) | ({9{value_select[2]}} & pair_sum_after[9*m+:9]) | ({9{value_select[3]}} & pair_diff_after[9*m+:9]);
        assign negate_next[m] = term_select[4];
      end

      always_ff @(posedge clk) begin
        values_q <= values_next;
        negate_q <= negate_next;
        negated_q <= 4'(negate_next[0]) + 4'(negate_next[1]) + 4'(negate_next[2]) + 4'(negate_next[3]) + 4'(negate_next[4]) + 4'(negate_next[5]) + 4'(negate_next[6]) + 4'(negate_next[7]);
      end

      // Sign each pair term, offset by 256 to drop sign extension
      for (genvar m = 0; m < 8; m++) begin : g_term
        logic [8:0] signed_value;
        assign signed_value = values_q[9*m+:9] ^ {9{negate_q[m]}};
        assign terms[9*m+:9] = {~signed_value[8], signed_value[7:0]};
      end

      if (g == 0) begin : g_input_z
        assign input_term = {in_z[12*l+11], in_z[12*l+:12]};
      end else if (g == 1) begin : g_input_r
        assign input_term = {in_r[12*l+11], in_r[12*l+:12]};
      end else begin : g_input_none
        assign input_term = 13'b0;
      end

      assign row_total[g] = add_terms(terms, (TERM_OFFSET | 13'(negated_q)) + input_term);
    end

    assign sum_z_next[13*l+:13] = row_total[0];
    assign sum_r_next[13*l+:13] = row_total[1];
    assign sum_v_next[13*l+:13] = row_total[2];
    assign lane_state_next[8*l+:8] = state_q[8*(LANES*phase_q+l)+:8];
  end

  // Store the sums inverted, because the kit's flops have only QN and these drive the unit's outputs
  logic [LANES*13-1:0] sum_z_inv_q;
  logic [LANES*13-1:0] sum_r_inv_q;
  logic [LANES*13-1:0] sum_v_inv_q;
  logic [LANES*8-1:0]  lane_state_inv_q;

  always_ff @(posedge sum_clk) begin
    sum_z_inv_q <= ~sum_z_next;
    sum_r_inv_q <= ~sum_r_next;
    sum_v_inv_q <= ~sum_v_next;
    lane_state_inv_q <= ~lane_state_next;
  end

  assign sum_z = ~sum_z_inv_q;
  assign sum_r = ~sum_r_inv_q;
  assign sum_v = ~sum_v_inv_q;
  assign lane_state = ~lane_state_inv_q;

endmodule
