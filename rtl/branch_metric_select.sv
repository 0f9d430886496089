module branch_metric_select (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 capture,
  input  logic                 cpm,
  input  logic                 backward,
  input  logic                 apriori_from_read,
  input  logic                 apriori_from_word,
  input  logic [3:0][4:0]      channel,
  input  logic [7:0]           apriori,
  input  logic [7:0]           first_held,
  input  logic [7:0]           read_llr,
  input  logic [7:0]           word_first,
  input  logic [7:0]           word_second,
  output logic [3:0][1:0][5:0] branch,
  output logic [7:0]           llr_first,
  output logic [7:0]           llr_second
);

  // a-priori inputs of this step
  logic [7:0] first;
  logic [7:0] second;

  always_comb begin
    if (cpm) begin
      first = apriori_from_read ? read_llr : (apriori_from_word ? word_first : apriori);
    end else begin
      first = apriori_from_word ? word_first : first_held;
    end
    second = apriori_from_word ? word_second : apriori;
  end

  // branch metrics g(s, u) in trellis order
  logic signed [4:0] prior_first;
  logic signed [4:0] prior_second;
  logic signed [4:0] correlation;
  logic signed [5:0] metric [4][2];

  assign prior_first  = 5'(signed'(first) >>> 3);
  assign prior_second = 5'(signed'(second) >>> 3);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int u = 0; u < 2; u++) begin
        correlation = signed'(channel[2 * (s % 2) + u]);
        if (cpm) begin
          metric[s][u] = (s >= 2 ? -6'(correlation) : 6'(correlation)) + (u == 1 ? 6'(prior_first) : 6'sd0);
        end else begin
          metric[s][u] = ((u % 2) != (s % 2) ? 6'(prior_first) : 6'sd0)
                       + ((u + s / 2 + s % 2) % 2 == 1 ? 6'(prior_second) : 6'sd0);
        end
      end
    end
  end

  // order them by the slots of the recursion
  logic [3:0][1:0][5:0] ordered;

  always_comb begin
    case ({cpm, backward})
      2'b10: begin
        ordered[0] = {metric[3][0], metric[0][0]};
        ordered[1] = {metric[2][1], metric[1][1]};
        ordered[2] = {metric[3][1], metric[0][1]};
        ordered[3] = {metric[2][0], metric[1][0]};
      end
      2'b11: begin
        ordered[0] = {metric[0][1], metric[0][0]};
        ordered[1] = {metric[1][0], metric[1][1]};
        ordered[2] = {metric[3][1], metric[3][0]};
        ordered[3] = {metric[2][0], metric[2][1]};
      end
      2'b01: begin
        ordered[0] = {metric[0][1], metric[0][0]};
        ordered[1] = {metric[2][1], metric[2][0]};
        ordered[2] = {metric[1][1], metric[1][0]};
        ordered[3] = {metric[3][1], metric[3][0]};
      end
      default: begin
        ordered[0] = {metric[1][0], metric[0][0]};
        ordered[1] = {metric[3][0], metric[2][0]};
        ordered[2] = {metric[1][1], metric[0][1]};
        ordered[3] = {metric[3][1], metric[2][1]};
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch     <= '0;
      llr_first  <= '0;
      llr_second <= '0;
    end else if (capture) begin
      branch     <= ordered;
      llr_first  <= first;
      llr_second <= second;
    end
  end

endmodule
