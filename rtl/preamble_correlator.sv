module preamble_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [15:0]        in_sample,
  input  logic               in_preamble,
  input  logic [5:0]         in_index,
  input  logic               in_end,
  output logic               done,
  output logic signed [17:0] ca_re,
  output logic signed [17:0] ca_im,
  output logic signed [17:0] cb_re,
  output logic signed [17:0] cb_im
);

  // tilted reference of each preamble sample, {TI, TQ}
  function automatic logic [511:0] tilted_reference();
    logic       phase_state;
    logic       previous;
    logic       bit_value;
    logic [3:0] value_i;
    logic [3:0] value_q;
    tilted_reference = '0;
    phase_state = 1'b0;
    previous = 1'b0;
    for (int symbol = 0; symbol < 32; symbol++) begin
      bit_value = demod_tables_pkg::preamble_bit(5'(symbol));
      for (int k = 0; k < 2; k++) begin
        value_i = demod_tables_pkg::ref_i(previous, bit_value, k[0]);
        value_q = demod_tables_pkg::ref_q(previous, bit_value, k[0]);
        if (phase_state) begin
          value_i = -value_i;
          value_q = -value_q;
        end
        tilted_reference[16 * symbol + 8 * k +: 8] = {value_i, value_q};
      end
      phase_state = phase_state ^ previous;
      previous = bit_value;
    end
  endfunction

  localparam logic [511:0] REFERENCE = tilted_reference();

  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic signed [3:0]  reference_i;
  logic signed [3:0]  reference_q;
  logic signed [11:0] product_ii;
  logic signed [11:0] product_qq;
  logic signed [11:0] product_qi;
  logic signed [11:0] product_iq;

  logic               term_valid;
  logic               term_second;
  logic               term_first;
  logic               term_end;
  logic signed [12:0] term_re;
  logic signed [12:0] term_im;

  assign sample_i = in_sample[15:8];
  assign sample_q = in_sample[7:0];
  assign reference_i = REFERENCE[8 * in_index + 4 +: 4];
  assign reference_q = REFERENCE[8 * in_index +: 4];
  assign product_ii = sample_i * reference_i;
  assign product_qq = sample_q * reference_q;
  assign product_qi = sample_q * reference_i;
  assign product_iq = sample_i * reference_q;

  // z * conj(T), loaded for preamble samples only and read with term_valid
  logic term_clk;
  logic sum_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_end <= 1'b0;
      done <= 1'b0;
    end else begin
      term_valid <= in_valid & in_preamble;
      term_end <= in_end;
      done <= term_end;
    end
  end

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (!rst_n || (in_valid & in_preamble)),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_second <= 1'b0;
      term_first <= 1'b0;
      term_re <= '0;
      term_im <= '0;
    end else begin
      term_second <= in_index[5];
      term_first <= in_index[4:0] == 5'd0;
      term_re <= 13'(product_ii) + 13'(product_qq);
      term_im <= 13'(product_qi) - 13'(product_iq);
    end
  end

  a_term_held: assert property (@(posedge clk) disable iff (!rst_n) term_valid |->
    term_second == $past(in_index[5]) && term_first == $past(in_index[4:0] == 5'd0)
    && term_re == $past(13'(product_ii) + 13'(product_qq)) && term_im == $past(13'(product_qi) - 13'(product_iq)));

  // half sums, both cleared by sample 0
  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (!rst_n || term_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      ca_re <= '0;
      ca_im <= '0;
      cb_re <= '0;
      cb_im <= '0;
    end else begin
      if (term_valid & !term_second) begin
        ca_re <= (term_first ? 18'sd0 : ca_re) + 18'(term_re);
        ca_im <= (term_first ? 18'sd0 : ca_im) + 18'(term_im);
        if (term_first) begin
          cb_re <= '0;
          cb_im <= '0;
        end
      end
      if (term_valid & term_second) begin
        cb_re <= (term_first ? 18'sd0 : cb_re) + 18'(term_re);
        cb_im <= (term_first ? 18'sd0 : cb_im) + 18'(term_im);
      end
    end
  end

endmodule
