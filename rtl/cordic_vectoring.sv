module cordic_vectoring (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [17:0] x_in,
  input  logic signed [17:0] y_in,
  output logic               done,
  output logic [15:0]        angle,
  output logic [19:0]        magnitude
);

  localparam logic [3:0] LAST_STEP = 4'(demod_tables_pkg::CORDIC_STEPS - 1);

  logic signed [19:0] x;
  logic signed [19:0] y;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic [3:0]         step;
  logic               busy;

  assign magnitude = x;
  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  // done clears in every cycle; the rest moves only from a start to the last step
  logic cordic_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= busy && !start && step == LAST_STEP;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || start || busy),
    .test_enable (scan_en),
    .gated_clk   (cordic_clk)
  );

  always_ff @(posedge cordic_clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      angle <= '0;
      step <= '0;
      busy <= 1'b0;
    end else begin
      if (start) begin
        // left half plane turns by half a cycle first
        if (x_in < 0) begin
          x <= -20'(x_in);
          y <= -20'(y_in);
          angle <= 16'h8000;
        end else begin
          x <= 20'(x_in);
          y <= 20'(y_in);
          angle <= 16'h0000;
        end
        step <= '0;
        busy <= 1'b1;
      end else if (busy) begin
        if (!y[19]) begin
          x <= x + y_shifted;
          y <= y - x_shifted;
          angle <= angle + demod_tables_pkg::cordic_atan(step);
        end else begin
          x <= x - y_shifted;
          y <= y + x_shifted;
          angle <= angle - demod_tables_pkg::cordic_atan(step);
        end
        step <= step + 4'd1;
        if (step == LAST_STEP) begin
          busy <= 1'b0;
        end
      end
    end
  end

endmodule
