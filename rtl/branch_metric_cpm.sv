module branch_metric_cpm (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [31:0]     symbol,
  output logic [3:0][4:0] channel
);

  // two samples of the symbol, {I, Q} each
  logic signed [7:0] in_phase [2];
  logic signed [7:0] quadrature [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      in_phase[k]   = signed'(symbol[16 * k + 8 +: 8]);
      quadrature[k] = signed'(symbol[16 * k +: 8]);
    end
  end

  // correlation with the reference, index 2p + u
  logic signed [12:0] raw_next [4];
  logic signed [12:0] raw [4];

  always_comb begin
    for (int branch = 0; branch < 4; branch++) begin
      raw_next[branch] = '0;
      for (int k = 0; k < 2; k++) begin
        raw_next[branch] = raw_next[branch]
          + 13'(in_phase[k] * demod_tables_pkg::ref_i(branch[1], branch[0], k[0]))
          + 13'(quadrature[k] * demod_tables_pkg::ref_q(branch[1], branch[0], k[0]));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int branch = 0; branch < 4; branch++) begin
        raw[branch] <= '0;
      end
    end else begin
      for (int branch = 0; branch < 4; branch++) begin
        raw[branch] <= raw_next[branch];
      end
    end
  end

  // scale and limit to +/-15
  logic signed [6:0] scaled [4];
  logic [3:0][4:0]   channel_next;

  always_comb begin
    for (int branch = 0; branch < 4; branch++) begin
      scaled[branch] = 7'(raw[branch] >>> 6);
      if (scaled[branch] > 7'sd15) begin
        channel_next[branch] = 5'd15;
      end else if (scaled[branch] < -7'sd15) begin
        channel_next[branch] = 5'(-15);
      end else begin
        channel_next[branch] = 5'(scaled[branch]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel <= '0;
    end else begin
      channel <= channel_next;
    end
  end

endmodule
