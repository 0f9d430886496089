module llr_unit (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cpm,
  input  logic                 capture,
  input  logic                 word_high,
  input  logic                 second,
  input  logic [47:0]          word_metrics,
  input  logic [3:0][1:0][5:0] branch,
  input  logic [23:0]          backward_metric,
  input  logic [7:0]           llr_first,
  input  logic [7:0]           llr_second,
  output logic [7:0]           extrinsic,
  output logic                 decision
);

  // forward metrics of the step, stored with its a-priori values
  logic [23:0] forward_metric;

  assign forward_metric = word_high ? word_metrics[47:24] : word_metrics[23:0];

  // branch metrics back in state order, from the slot order of the backward recursion
  logic [5:0] metric_of [4][2];

  always_comb begin
    if (cpm) begin
      metric_of[0] = '{branch[0][0], branch[0][1]};
      metric_of[1] = '{branch[1][1], branch[1][0]};
      metric_of[2] = '{branch[3][1], branch[3][0]};
      metric_of[3] = '{branch[2][0], branch[2][1]};
    end else begin
      metric_of[0] = '{branch[0][0], branch[0][1]};
      metric_of[1] = '{branch[2][0], branch[2][1]};
      metric_of[2] = '{branch[1][0], branch[1][1]};
      metric_of[3] = '{branch[3][0], branch[3][1]};
    end
  end

  // stage 1: A(s) + g(s, u) + B(next(s, u))
  logic signed [7:0] total [4][2];
  logic [7:0]        first_held;
  logic [7:0]        second_held;
  logic [5:0]        successor [4][2];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int u = 0; u < 2; u++) begin
        if (cpm) begin
          successor[s][u] = backward_metric[6 * (2 * ((s / 2 + s % 2) % 2) + u) +: 6];
        end else begin
          successor[s][u] = backward_metric[6 * (2 * u + s / 2) +: 6];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        total[s][0] <= '0;
        total[s][1] <= '0;
      end
      first_held  <= '0;
      second_held <= '0;
    end else if (capture) begin
      for (int s = 0; s < 4; s++) begin
        for (int u = 0; u < 2; u++) begin
          total[s][u] <= 8'(signed'(forward_metric[6 * s +: 6])) + 8'(signed'(metric_of[s][u])) + 8'(signed'(successor[s][u]));
        end
      end
      first_held  <= llr_first;
      second_held <= llr_second;
    end
  end

  // stage 2: best branch of each class
  logic signed [7:0] bit_one_low;
  logic signed [7:0] bit_one_high;
  logic signed [7:0] bit_zero_low;
  logic signed [7:0] bit_zero_high;
  logic signed [7:0] code_one_low;
  logic signed [7:0] code_zero_low;
  logic signed [7:0] code_cross;
  logic signed [7:0] code_straight;
  logic signed [7:0] code_one_high;
  logic signed [7:0] code_zero_high;

  function automatic logic signed [7:0] maximum(input logic signed [7:0] a, input logic signed [7:0] b);
    maximum = a > b ? a : b;
  endfunction

  // the information bit u
  assign bit_one_low   = maximum(total[0][1], total[1][1]);
  assign bit_one_high  = maximum(total[2][1], total[3][1]);
  assign bit_zero_low  = maximum(total[0][0], total[1][0]);
  assign bit_zero_high = maximum(total[2][0], total[3][0]);

  // the coded bits share the states 0 and 1 and swap the states 2 and 3
  assign code_one_low   = maximum(total[0][1], total[1][0]);
  assign code_zero_low  = maximum(total[0][0], total[1][1]);
  assign code_cross     = maximum(total[2][1], total[3][0]);
  assign code_straight  = maximum(total[2][0], total[3][1]);
  assign code_one_high  = second ? code_straight : code_cross;
  assign code_zero_high = second ? code_cross : code_straight;

  logic signed [7:0] bit_one;
  logic signed [7:0] bit_zero;
  logic signed [7:0] code_one;
  logic signed [7:0] code_zero;
  logic [7:0]        stage_two_llr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_one       <= '0;
      bit_zero      <= '0;
      code_one      <= '0;
      code_zero     <= '0;
      stage_two_llr <= '0;
    end else begin
      bit_one       <= maximum(bit_one_low, bit_one_high);
      bit_zero      <= maximum(bit_zero_low, bit_zero_high);
      code_one      <= maximum(code_one_low, code_one_high);
      code_zero     <= maximum(code_zero_low, code_zero_high);
      stage_two_llr <= second ? second_held : first_held;
    end
  end

  // stage 3: M1 - M0
  logic signed [8:0] difference;
  logic [7:0]        stage_three_llr;
  logic              stage_three_decision;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference           <= '0;
      stage_three_llr      <= '0;
      stage_three_decision <= 1'b0;
    end else begin
      difference           <= cpm ? 9'(bit_one) - 9'(bit_zero) : 9'(code_one) - 9'(code_zero);
      stage_three_llr      <= stage_two_llr;
      stage_three_decision <= bit_one > bit_zero;
    end
  end

  // stage 4: 3/4 of 8 (M1 - M0) - La, toward zero, within +/-127
  logic signed [11:0] value;
  logic signed [13:0] triple;
  logic signed [13:0] quarter;

  assign value   = 12'(difference) * 12'sd8 - 12'(signed'(stage_three_llr));
  assign triple  = 14'(value) * 14'sd3;
  assign quarter = (triple + (triple < 0 ? 14'sd3 : 14'sd0)) >>> 2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extrinsic <= '0;
      decision  <= 1'b0;
    end else begin
      if (quarter > 14'sd127) begin
        extrinsic <= 8'd127;
      end else if (quarter < -14'sd127) begin
        extrinsic <= 8'(-127);
      end else begin
        extrinsic <= 8'(quarter);
      end
      decision <= stage_three_decision;
    end
  end

endmodule
