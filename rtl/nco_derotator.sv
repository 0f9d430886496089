module nco_derotator #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [15:0]          in_sample,
  input  logic                 in_tilt,
  input  logic [2:0]           in_tilt_index,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic                 load,
  input  logic [23:0]          load_phase,
  input  logic [23:0]          load_step,
  output logic                 out_valid,
  output logic [15:0]          out_sample,
  output logic [TAG_WIDTH-1:0] out_tag
);

  logic [23:0]          phase;
  logic [23:0]          step;
  logic [7:0]           table_index;

  logic                 lookup_valid;
  logic signed [7:0]    lookup_i;
  logic signed [7:0]    lookup_q;
  logic signed [7:0]    lookup_cos;
  logic signed [7:0]    lookup_sin;
  logic [TAG_WIDTH-1:0] lookup_tag;

  logic                 product_valid;
  logic signed [15:0]   product_ic;
  logic signed [15:0]   product_qs;
  logic signed [15:0]   product_is;
  logic signed [15:0]   product_qc;
  logic [TAG_WIDTH-1:0] product_tag;

  logic signed [9:0]    scaled_i;
  logic signed [9:0]    scaled_q;

  // preamble samples take the tilt alone, m * 2^21
  assign table_index = in_tilt ? {in_tilt_index, 5'd0} : phase[23:16];

  // phase accumulator
  logic nco_clk;
  logic lookup_clk;
  logic product_clk;
  logic out_clk;

  clock_gate u_nco_gate (
    .clk         (clk),
    .enable      (!rst_n || load || in_valid),
    .test_enable (scan_en),
    .gated_clk   (nco_clk)
  );

  always_ff @(posedge nco_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      step <= '0;
    end else if (load) begin
      phase <= load_phase;
      step <= load_step;
    end else if (in_valid & !in_tilt) begin
      phase <= phase + step;
    end
  end

  // valid and tags move every cycle, since a tag also carries the end of a cut burst
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_tag <= '0;
      product_valid <= 1'b0;
      product_tag <= '0;
      out_valid <= 1'b0;
      out_tag <= '0;
    end else begin
      lookup_valid <= in_valid;
      lookup_tag <= in_tag;
      product_valid <= lookup_valid;
      product_tag <= lookup_tag;
      out_valid <= product_valid;
      out_tag <= product_tag;
    end
  end

  // each data stage loads with its valid and holds otherwise
  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (!rst_n || in_valid),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_i <= '0;
      lookup_q <= '0;
      lookup_cos <= '0;
      lookup_sin <= '0;
    end else begin
      lookup_i <= in_sample[15:8];
      lookup_q <= in_sample[7:0];
      lookup_cos <= demod_tables_pkg::nco_cos(table_index);
      lookup_sin <= demod_tables_pkg::nco_sin(table_index);
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (!rst_n || lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ic <= '0;
      product_qs <= '0;
      product_is <= '0;
      product_qc <= '0;
    end else begin
      product_ic <= lookup_i * lookup_cos;
      product_qs <= lookup_q * lookup_sin;
      product_is <= lookup_i * lookup_sin;
      product_qc <= lookup_q * lookup_cos;
    end
  end

  // rotate, scale and saturate
  assign scaled_i = 10'((17'(product_ic) - 17'(product_qs)) >>> 7);
  assign scaled_q = 10'((17'(product_is) + 17'(product_qc)) >>> 7);

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (!rst_n || product_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sample <= '0;
    end else begin
      out_sample[15:8] <= saturate(scaled_i);
      out_sample[7:0] <= saturate(scaled_q);
    end
  end

  // whenever a stage is valid, it holds what a register loading in every cycle would hold
  a_lookup_held: assert property (@(posedge clk) disable iff (!rst_n) lookup_valid |->
    {lookup_i, lookup_q} == $past(in_sample)
    && lookup_cos == $past(demod_tables_pkg::nco_cos(table_index))
    && lookup_sin == $past(demod_tables_pkg::nco_sin(table_index)));

  a_product_held: assert property (@(posedge clk) disable iff (!rst_n) product_valid |->
    product_ic == $past(16'(lookup_i * lookup_cos)) && product_qs == $past(16'(lookup_q * lookup_sin))
    && product_is == $past(16'(lookup_i * lookup_sin)) && product_qc == $past(16'(lookup_q * lookup_cos)));

  a_out_held: assert property (@(posedge clk) disable iff (!rst_n) out_valid |->
    out_sample == $past({saturate(scaled_i), saturate(scaled_q)}));

  function automatic logic [7:0] saturate(input logic signed [9:0] value);
    if (value > 10'sd127) begin
      saturate = 8'h7F;
    end else if (value < -10'sd128) begin
      saturate = 8'h80;
    end else begin
      saturate = value[7:0];
    end
  endfunction

endmodule
