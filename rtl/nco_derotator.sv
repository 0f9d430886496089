module nco_derotator #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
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
  always_ff @(posedge clk or negedge rst_n) begin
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

  // table lookup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_i <= '0;
      lookup_q <= '0;
      lookup_cos <= '0;
      lookup_sin <= '0;
      lookup_tag <= '0;
    end else begin
      lookup_valid <= in_valid;
      lookup_i <= in_sample[15:8];
      lookup_q <= in_sample[7:0];
      lookup_cos <= demod_tables_pkg::nco_cos(table_index);
      lookup_sin <= demod_tables_pkg::nco_sin(table_index);
      lookup_tag <= in_tag;
    end
  end

  // products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_ic <= '0;
      product_qs <= '0;
      product_is <= '0;
      product_qc <= '0;
      product_tag <= '0;
    end else begin
      product_valid <= lookup_valid;
      product_ic <= lookup_i * lookup_cos;
      product_qs <= lookup_q * lookup_sin;
      product_is <= lookup_i * lookup_sin;
      product_qc <= lookup_q * lookup_cos;
      product_tag <= lookup_tag;
    end
  end

  // rotate, scale and saturate
  assign scaled_i = 10'((17'(product_ic) - 17'(product_qs)) >>> 7);
  assign scaled_q = 10'((17'(product_is) + 17'(product_qc)) >>> 7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sample <= '0;
      out_tag <= '0;
    end else begin
      out_valid <= product_valid;
      out_sample[15:8] <= saturate(scaled_i);
      out_sample[7:0] <= saturate(scaled_q);
      out_tag <= product_tag;
    end
  end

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
