module phase_estimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               correlation_done,
  input  logic signed [17:0] ca_re,
  input  logic signed [17:0] ca_im,
  input  logic signed [17:0] cb_re,
  input  logic signed [17:0] cb_im,
  input  logic               freq_enable,
  input  logic               phase_enable,
  output logic               load,
  output logic [23:0]        load_phase,
  output logic [23:0]        load_step,
  output logic [7:0]         phase,
  output logic               no_preamble
);

  logic               cordic_start;
  logic               cordic_done;
  logic [15:0]        cordic_angle;
  logic [19:0]        cordic_magnitude;
  logic               half_weak;
  logic               ca_weak;
  logic               second;
  logic [15:0]        angle_a;
  logic               difference_valid;
  logic signed [15:0] difference;
  logic [23:0]        difference_wide;
  logic [23:0]        phase_zero;

  // angle of CA, then of CB
  assign cordic_start = correlation_done | (cordic_done & !second);

  cordic_vectoring u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .start (cordic_start),
    .x_in  (correlation_done ? ca_re : cb_re),
    .y_in  (correlation_done ? ca_im : cb_im),
    .done  (cordic_done),
    .angle     (cordic_angle),
    .magnitude (cordic_magnitude)
  );

  // results move only on a CORDIC done and on the difference
  logic estimate_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || cordic_done || difference_valid),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
      angle_a <= '0;
    end else begin
      if (cordic_done & !second) begin
        angle_a <= cordic_angle;
        second <= 1'b1;
      end else if (cordic_done) begin
        second <= 1'b0;
      end
    end
  end

  // A half is weak below 2^13 in x, its magnitude times the CORDIC gain, so the test is a
  // NOR of the top bits. CA's result is taken in the cycle of its done, because the next
  // start loads CB into the CORDIC.
  assign half_weak = ~|cordic_magnitude[19:13];

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      ca_weak <= 1'b0;
      no_preamble <= 1'b0;
    end else if (cordic_done) begin
      if (!second) begin
        ca_weak <= half_weak;
      end else begin
        no_preamble <= ca_weak & half_weak;
      end
    end
  end

  // dA, then P0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      load <= 1'b0;
    end else begin
      difference_valid <= cordic_done & second;
      load <= difference_valid;
    end
  end

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
      phase_zero <= '0;
    end else begin
      if (cordic_done & second) begin
        difference <= freq_enable ? cordic_angle - angle_a : 16'd0;
      end
      if (difference_valid) begin
        phase_zero <= phase_enable ? {angle_a, 8'd0} - 24'(124 * difference_wide) : 24'd0;
      end
    end
  end

  assign difference_wide = 24'(difference);

  // PHI(64) = 64 * (2^21 - F) - P0 with F = 8 * dA
  assign load_phase = 24'd0 - phase_zero - {difference_wide[14:0], 9'd0};
  assign load_step = 24'h200000 - {difference_wide[20:0], 3'd0};
  assign phase = phase_zero[23:16];

endmodule
