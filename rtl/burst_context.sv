module burst_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  cfg_iter,
  input  logic        cfg_freq_en,
  input  logic        cfg_phase_en,
  input  logic        start,
  input  logic        start_buffer,
  input  logic [15:0] start_tag,
  input  logic [3:0]  start_iter,
  input  logic        finish,
  input  logic        finish_buffer,
  input  logic [11:0] finish_length,
  input  logic        estimate,
  input  logic        estimate_buffer,
  input  logic [7:0]  estimate_phase,
  input  logic        estimate_no_preamble,
  input  logic [1:0]  written,
  output logic [1:0]  free,
  output logic        estimate_freq_en,
  output logic        estimate_phase_en,
  output logic        ctx_valid,
  output logic        ctx_buffer,
  output logic [15:0] ctx_tag,
  output logic [3:0]  ctx_iter,
  output logic        ctx_short,
  output logic        ctx_freq_en,
  output logic        ctx_phase_en,
  output logic [7:0]  ctx_phase,
  output logic        ctx_no_preamble,
  output logic [9:0]  ctx_words,
  input  logic        ctx_release
);

  localparam logic [11:0] BURST_SAMPLES = 12'd2112;

  logic [1:0]  allocated;
  logic [1:0]  stored;
  logic [1:0]  estimated;
  logic [15:0] tag [2];
  logic [3:0]  iterations [2];
  logic [1:0]  freq_en;
  logic [1:0]  phase_en;
  logic [7:0]  phase [2];
  logic [1:0]  no_preamble;
  logic [1:0]  short;
  logic [9:0]  words [2];

  logic [3:0]  config_iterations;
  logic [3:0]  resolved_iterations;
  logic [9:0]  finish_words;

  // iteration count, 1 to 8
  assign config_iterations = ((cfg_iter == 4'd0) | (cfg_iter > 4'd8)) ? 4'd8 : cfg_iter;

  always_comb begin
    if (start_iter == 4'd0) begin
      resolved_iterations = config_iterations;
    end else if (start_iter > 4'd8) begin
      resolved_iterations = 4'd8;
    end else begin
      resolved_iterations = start_iter;
    end
  end

  // data words, ceil((L - 64) / 4)
  assign finish_words = (finish_length > 12'd64) ? 10'((finish_length - 12'd61) >> 2) : 10'd0;

  // the context moves on a start, a finish, a release, a write or an estimate
  logic context_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (!rst_n || start || finish || ctx_release || (written != 2'b00) || estimate),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated <= '0;
      stored <= '0;
      estimated <= '0;
      freq_en <= '0;
      phase_en <= '0;
      short <= '0;
      no_preamble <= '0;
      for (int b = 0; b < 2; b++) begin
        tag[b] <= '0;
        iterations[b] <= '0;
        phase[b] <= '0;
        words[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (start & (start_buffer == b[0])) begin
          allocated[b] <= 1'b1;
          stored[b] <= 1'b0;
          estimated[b] <= 1'b0;
          tag[b] <= start_tag;
          iterations[b] <= resolved_iterations;
          freq_en[b] <= cfg_freq_en;
          phase_en[b] <= cfg_phase_en;
        end else if (ctx_release & (ctx_buffer == b[0])) begin
          allocated[b] <= 1'b0;
          stored[b] <= 1'b0;
          estimated[b] <= 1'b0;
        end else begin
          if (written[b]) begin
            stored[b] <= 1'b1;
          end
          if (estimate & (estimate_buffer == b[0])) begin
            estimated[b] <= 1'b1;
          end
        end
        if (estimate & (estimate_buffer == b[0])) begin
          phase[b] <= estimate_phase;
          no_preamble[b] <= estimate_no_preamble;
        end
        if (finish & (finish_buffer == b[0])) begin
          short[b] <= finish_length != BURST_SAMPLES;
          words[b] <= finish_words;
        end
      end
    end
  end

  // decode order, A first
  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_buffer <= 1'b0;
    end else if (ctx_release) begin
      ctx_buffer <= !ctx_buffer;
    end
  end

  assign free = ~allocated;
  assign estimate_freq_en = freq_en[estimate_buffer];
  assign estimate_phase_en = phase_en[estimate_buffer];

  assign ctx_valid = allocated[ctx_buffer] & stored[ctx_buffer] & estimated[ctx_buffer];
  assign ctx_tag = tag[ctx_buffer];
  assign ctx_iter = iterations[ctx_buffer];
  assign ctx_short = short[ctx_buffer];
  assign ctx_freq_en = freq_en[ctx_buffer];
  assign ctx_phase_en = phase_en[ctx_buffer];
  assign ctx_phase = phase[ctx_buffer];
  assign ctx_no_preamble = no_preamble[ctx_buffer];
  assign ctx_words = words[ctx_buffer];

  assert property (@(posedge clk) disable iff (!rst_n) !start | !allocated[start_buffer]);
  assert property (@(posedge clk) disable iff (!rst_n) !ctx_release | ctx_valid);

endmodule
