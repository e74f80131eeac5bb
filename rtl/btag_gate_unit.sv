// Gate curves and state update

module btag_gate_unit #(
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
  input  logic [PHASE_BITS-1:0] phase_next,
  input  logic                  curve_en,
  input  logic                  product_en,
  input  logic                  update_en,
  input  logic                  hold_en,
  input  logic [LANES*13-1:0]   sum_z,
  input  logic [LANES*13-1:0]   sum_r,
  input  logic [LANES*13-1:0]   sum_v,
  input  logic [LANES*8-1:0]    lane_state,
  input  logic [LANES*8-1:0]    in_a,
  input  logic                  null_step,
  output logic [63:0]           write_data
);


  // Shift right arithmetically, then saturate to 8 bits
  function automatic logic [7:0] narrow(input logic [11:0] value, input logic [3:0] shift);
    logic [11:0] shifted;
    shifted = $signed(value) >>> shift;
    if (shifted[11:7] == 5'b00000 || shifted[11:7] == 5'b11111) begin
      narrow = shifted[7:0];
    end else begin
      narrow = shifted[11] ? 8'h80 : 8'h7f;
    end
  endfunction

  // Saturate a 13-bit sum to 12 bits, then narrow it
  function automatic logic [7:0] narrow_sum(input logic [12:0] value, input logic [3:0] shift);
    logic [11:0] clamped;
    if (value[12] != value[11]) begin
      clamped = value[12] ? 12'h800 : 12'h7ff;
    end else begin
      clamped = value[11:0];
    end
    narrow_sum = narrow(clamped, shift);
  endfunction

  // Curve magnitude of a 9-bit magnitude (0 to 128)
  // The segment base and the scaled offset never share a bit, so an OR joins them.
  function automatic logic [6:0] curve_magnitude(input logic [8:0] magnitude);
    logic [2:0] segment;
    logic [6:0] offset;
    logic [6:0] base;
    segment = (magnitude[8:7] != 2'b00) ? 3'd7 : magnitude[6:4];
    offset = {magnitude[7], magnitude[3:0], 2'b00};
    base = ~(7'h7f >> segment);
    curve_magnitude = base | (offset >> segment);
  endfunction

  function automatic logic [8:0] magnitude_9(input logic [7:0] value);
    magnitude_9 = value[7] ? 9'(-$signed({value[7], value})) : {1'b0, value};
  endfunction

  // Sigmoid as 128 plus the curve, unsigned, in two halves: the sign and the curve magnitude of the
  // input (curve stage), then 128 minus or plus the magnitude (product stage)
  function automatic logic [7:0] sigmoid_half(input logic [7:0] value);
    sigmoid_half = {value[7], curve_magnitude(magnitude_9(value))};
  endfunction

  function automatic logic [7:0] sigmoid_whole(input logic [7:0] half);
    sigmoid_whole = half[7] ? 8'(8'd128 - {1'b0, half[6:0]}) : {1'b1, half[6:0]};
  endfunction

  // Gate clocks of the stage registers
  logic curve_clk;
  logic product_clk;
  logic update_clk;

  btag_clk_gate u_curve_gate (
    .clk     (clk),
    .en      (curve_en),
    .test_en (test_en),
    .gclk    (curve_clk)
  );

  btag_clk_gate u_product_gate (
    .clk     (clk),
    .en      (product_en),
    .test_en (test_en),
    .gclk    (product_clk)
  );

  btag_clk_gate u_update_gate (
    .clk     (clk),
    .en      (update_en),
    .test_en (test_en),
    .gclk    (update_clk)
  );

  // Register each lane's row shifts of the next phase, so that the phase select lies ahead of the curve
  // stage. Loaded on every edge, they always hold the shifts of the phase in the curve stage.
  logic [11:0] row_shifts [PHASES][LANES];

  for (genvar p = 0; p < PHASES; p++) begin : g_phase
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      localparam int ROW = 3 * (LANES * p + l);
      assign row_shifts[p][l] = cfg[3448+4*ROW+:12];
    end
  end

  // Saturate and narrow the sums, and take the first half of the sigmoid of z and r
  logic [LANES*8-1:0] z_half_next;
  logic [LANES*8-1:0] r_half_next;
  logic [LANES*8-1:0] v_next;

  for (genvar l = 0; l < LANES; l++) begin : g_curve
    logic [11:0] shifts_q;

    always_ff @(posedge clk) begin
      shifts_q <= row_shifts[phase_next][l];
    end

    assign z_half_next[8*l+:8] = sigmoid_half(narrow_sum(sum_z[13*l+:13], shifts_q[3:0]));
    assign r_half_next[8*l+:8] = sigmoid_half(narrow_sum(sum_r[13*l+:13], shifts_q[7:4]));
    assign v_next[8*l+:8] = narrow_sum(sum_v[13*l+:13], shifts_q[11:8]);
  end

  logic [LANES*8-1:0] z_half_q;
  logic [LANES*8-1:0] r_half_q;
  logic [LANES*8-1:0] v_q;
  logic [LANES*8-1:0] state_curve_q;

  always_ff @(posedge curve_clk) begin
    z_half_q <= z_half_next;
    r_half_q <= r_half_next;
    v_q <= v_next;
    state_curve_q <= lane_state;
  end

  // Complete the sigmoid of z and r, and form the candidate input from the reset product and the input
  // part. The input part enters the product sum at weight 256, which equals adding it after the shift. The
  // candidate is registered on 10 bits with its in-range flag (bits 9 to 7 all equal), and saturated to 8
  // bits in the tanh stage by that flag.
  logic [LANES*10-1:0] candidate_wide_next;
  logic [LANES-1:0]    candidate_fits_next;
  logic [LANES*8-1:0]  z_gate_next;

  for (genvar l = 0; l < LANES; l++) begin : g_product
    logic [7:0] r_gate;
    logic signed [16:0] product;
    logic signed [17:0] total;
    assign r_gate = sigmoid_whole(r_half_q[8*l+:8]);
    assign z_gate_next[8*l+:8] = sigmoid_whole(z_half_q[8*l+:8]);
    assign product = $signed({1'b0, r_gate}) * $signed(v_q[8*l+:8]);
    assign total = 18'(product) + 18'sd128 + $signed({in_a[8*l+7], in_a[8*l+7], in_a[8*l+:8], 8'b0});
    assign candidate_wide_next[10*l+:10] = 10'(total >>> 8);
    assign candidate_fits_next[l] = candidate_wide_next[10*l+7+:3] == 3'b000 || candidate_wide_next[10*l+7+:3] == 3'b111;
  end

  logic [LANES*10-1:0] candidate_wide_q;
  logic [LANES-1:0]    candidate_fits_q;
  logic [LANES*8-1:0]  z_gate_product_inv_q;
  logic [LANES*8-1:0]  state_product_inv_q;

  // Carry z and h inverted here, because the kit's flops have only QN and each copy then takes the previous QN directly
  always_ff @(posedge product_clk) begin
    candidate_wide_q <= candidate_wide_next;
    candidate_fits_q <= candidate_fits_next;
    z_gate_product_inv_q <= ~z_gate_next;
    state_product_inv_q <= ~state_curve_q;
  end

  // Saturate the candidate, apply tanh and form the difference h - n on 9 bits. Recode z into radix-4
  // digits for the update product: digit i is -2 z[2i+1] + z[2i] + z[2i-1], one of -2 to 2.
  logic [LANES*8-1:0]  tanh_next;
  logic [LANES*9-1:0]  difference_next;
  logic [LANES*17-1:0] z_digits_next;

  for (genvar l = 0; l < LANES; l++) begin : g_tanh
    logic [7:0] candidate;
    logic [8:0] magnitude;
    logic [8:0] state_9;
    logic [8:0] z_bits;
    // Saturate the wide candidate to 8 bits, with its range test taken from the product stage
    assign candidate = candidate_fits_q[l] ? candidate_wide_q[10*l+:8] : (candidate_wide_q[10*l+9] ? 8'h80 : 8'h7f);
    assign magnitude = {2'b00, curve_magnitude(magnitude_9(candidate))};
    assign state_9 = ~{state_product_inv_q[8*l+7], state_product_inv_q[8*l+:8]};
    assign tanh_next[8*l+:8] = candidate[7] ? 8'(-magnitude) : magnitude[7:0];
    assign difference_next[9*l+:9] = candidate[7] ? state_9 + magnitude : state_9 - magnitude;

    // z with a zero below bit 0
    assign z_bits = {~z_gate_product_inv_q[8*l+:8], 1'b0};
    for (genvar i = 0; i < 4; i++) begin : g_digit
      logic [2:0] window;
      assign window = z_bits[2*i+:3];
      // plus one, plus two, minus one, minus two
      assign z_digits_next[17*l+4*i+0] = (window == 3'b001) || (window == 3'b010);
      assign z_digits_next[17*l+4*i+1] = (window == 3'b011);
      assign z_digits_next[17*l+4*i+2] = (window == 3'b101) || (window == 3'b110);
      assign z_digits_next[17*l+4*i+3] = (window == 3'b100);
    end
    // The top digit is z[7] alone, 0 or plus one
    assign z_digits_next[17*l+16] = z_bits[8];
  end

  logic [LANES*8-1:0]  tanh_q;
  logic [LANES*9-1:0]  difference_q;
  logic [LANES*17-1:0] z_digits_q;
  logic [LANES*8-1:0]  state_update_q;

  always_ff @(posedge update_clk) begin
    tanh_q <= tanh_next;
    difference_q <= difference_next;
    z_digits_q <= z_digits_next;
    state_update_q <= ~state_product_inv_q;
  end

  // Update: n + z(h - n), rounded, or the carried state for a null step
  // The product z(h - n) is the sum of five partial products, one per radix-4 digit of z. A negative
  // digit takes the inverted multiple, and its +1 joins the constant operand, where the bits at 0, 2,
  // 4 and 6 are free; the rounding constant 128 takes bit 7 and the candidate n bits 15 to 8. The
  // result lies between n and h, so it needs no saturation and only bits 15 to 8 of the sum are kept.
  logic [LANES*8-1:0] new_state;

  for (genvar l = 0; l < LANES; l++) begin : g_update
    logic [15:0] difference;
    logic [15:0] partial [5];
    logic [3:0]  negative;
    logic [15:0] constant;
    logic [15:0] total;
    assign difference = 16'($signed(difference_q[9*l+:9]));

    for (genvar i = 0; i < 4; i++) begin : g_partial
      logic [3:0] digit;
      logic [15:0] multiple;
      assign digit = z_digits_q[17*l+4*i+:4];
      assign multiple = ({16{digit[0]}} & difference) | ({16{digit[1]}} & (difference << 1)) | ({16{digit[2]}} & ~difference) | ({16{digit[3]}} & ~(difference << 1));
      assign partial[i] = multiple << (2 * i);
      assign negative[i] = digit[2] | digit[3];
    end
    assign partial[4] = {16{z_digits_q[17*l+16]}} & (difference << 8);

    assign constant = {tanh_q[8*l+:8], 1'b1, negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]};
    assign total = partial[0] + partial[1] + partial[2] + partial[3] + partial[4] + constant;
    assign new_state[8*l+:8] = null_step ? state_update_q[8*l+:8] : total[15:8];
  end

  // Collect a memory word over two phases at four lanes
  if (LANES == 8) begin : g_word_direct
    logic unused_hold_en;
    assign unused_hold_en = hold_en;
    assign write_data = new_state;
  end else begin : g_word_hold
    logic hold_clk;
    logic [31:0] hold_q;

    btag_clk_gate u_hold_gate (
      .clk     (clk),
      .en      (hold_en),
      .test_en (test_en),
      .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_q <= new_state;
    end

    assign write_data = {new_state, hold_q};
  end

endmodule
