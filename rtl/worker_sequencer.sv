module worker_sequencer #(
  parameter  int WORKERS       = 4,
  parameter  int INDEX         = 0,
  localparam int STEPS         = 1024 / WORKERS,
  localparam int LOCAL_BITS    = $clog2(STEPS),
  localparam int WORD_BITS     = LOCAL_BITS - 1,
  localparam int HALF_CYCLES   = 2 * STEPS + 15,
  localparam int COUNTER_BITS  = $clog2(HALF_CYCLES)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start,
  input  logic                  start_cpm,
  input  logic                  start_first,
  input  logic                  start_last,
  input  logic                  start_buffer,
  input  logic [9:0]            start_words,

  output logic                  running,
  output logic                  cpm,
  output logic                  first_iteration,

  output logic                  request_valid,
  output logic                  request_write,
  output logic [LOCAL_BITS-1:0] request_index,
  output logic                  decision_valid,

  output logic                  memory_access,
  output logic                  memory_write,
  output logic                  memory_high,
  output logic [8:0]            memory_address,
  output logic                  sample_capture,
  output logic                  sample_zero,
  output logic                  metric_capture,

  output logic                  symbol_high,
  output logic                  branch_capture,
  output logic                  apriori_from_read,
  output logic                  apriori_from_word,
  output logic                  first_llr_capture,
  output logic                  staging_capture,

  output logic                  metric_load,
  output logic                  metric_step,
  output logic                  backward,
  output logic                  save_forward_edge,
  output logic                  save_backward_edge,

  output logic                  llr_capture,
  output logic                  llr_word_high,
  output logic                  llr_second
);

  // the half-iteration counter runs one cycle ahead, so the controls of the next cycle
  // need no incrementer
  logic                    last_iteration;
  logic                    buffer;
  logic [9:0]              words;
  logic [COUNTER_BITS-1:0] ahead;
  logic                    active;
  logic                    next_running;
  logic                    odd;

  // a half-iteration starts only in the last cycle of the one before or when idle, so the
  // controls of its first cycle come from the start values alone
  assign active       = running && ahead != COUNTER_BITS'(HALF_CYCLES);
  assign next_running = start || active;
  assign odd          = ahead[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running         <= 1'b0;
      ahead           <= '0;
      cpm             <= 1'b0;
      first_iteration <= 1'b0;
      last_iteration  <= 1'b0;
      buffer          <= 1'b0;
      words           <= '0;
    end else begin
      running         <= next_running;
      ahead           <= start ? COUNTER_BITS'(1) : (active ? ahead + 1'b1 : ahead);
      if (start) begin
        cpm             <= start_cpm;
        first_iteration <= start_first;
        last_iteration  <= start_last;
        buffer          <= start_buffer;
        words           <= start_words;
      end
    end
  end

  function automatic logic between(input logic [COUNTER_BITS-1:0] value, input int low, input int high);
    between = int'(value) >= low && int'(value) <= high;
  endfunction

  // windows of the next cycle
  logic forward_reads;
  logic extrinsic_writes;
  logic cpm_sample_forward;
  logic cpm_sample_backward;
  logic cpm_metric_write;
  logic cpm_metric_read;
  logic code_metric_write;
  logic code_metric_read;
  logic cpm_sample_capture;
  logic cpm_metric_capture;
  logic code_metric_capture;
  logic next_backward;
  logic cpm_step;
  logic code_step;

  assign forward_reads       = between(ahead, 0, STEPS - 1);
  assign extrinsic_writes    = between(ahead, STEPS + 15, 2 * STEPS + 14);
  assign cpm_sample_forward  = odd && between(ahead, 1, STEPS - 1);
  assign cpm_sample_backward = odd && between(ahead, STEPS + 5, 2 * STEPS + 3);
  assign cpm_metric_write    = !odd && between(ahead, 8, STEPS + 6);
  assign cpm_metric_read     = !odd && between(ahead, STEPS + 8, 2 * STEPS + 6);
  assign code_metric_write   = odd && between(ahead, 7, STEPS + 5);
  assign code_metric_read    = odd && between(ahead, STEPS + 7, 2 * STEPS + 5);
  assign cpm_sample_capture  = odd && (between(ahead, 3, STEPS + 1) || between(ahead, STEPS + 7, 2 * STEPS + 5));
  assign cpm_metric_capture  = !odd && between(ahead, STEPS + 10, 2 * STEPS + 8);
  assign code_metric_capture = odd && between(ahead, STEPS + 9, 2 * STEPS + 7);
  assign next_backward       = ahead >= COUNTER_BITS'(STEPS + 8);
  assign cpm_step            = between(ahead, 7, STEPS + 6) || between(ahead, STEPS + 11, 2 * STEPS + 10);
  assign code_step           = (!odd && between(ahead, 8, STEPS + 6)) || (odd && between(ahead, STEPS + 11, 2 * STEPS + 9));

  // word indices: half the cycle count minus an offset, modulo the word count
  logic [COUNTER_BITS-1:0] half;
  logic [WORD_BITS-1:0]    access_word;
  logic [LOCAL_BITS-1:0]   write_index;
  logic                    access_sample;

  assign half = ahead >> 1;

  always_comb begin
    if (cpm) begin
      if (cpm_metric_write) begin
        access_word = WORD_BITS'(half - 4);
      end else if (cpm_metric_read) begin
        access_word = WORD_BITS'(STEPS + 3 - half);
      end else if (cpm_sample_forward) begin
        access_word = WORD_BITS'(half);
      end else begin
        access_word = WORD_BITS'(STEPS + 1 - half);
      end
    end else begin
      access_word = code_metric_write ? WORD_BITS'(half - 3) : WORD_BITS'(STEPS + 2 - half);
    end
  end

  always_comb begin
    if (cpm) begin
      write_index = LOCAL_BITS'(2 * STEPS + 14 - ahead);
    end else if (odd) begin
      write_index = LOCAL_BITS'(2 * STEPS + 13 - ahead);
    end else begin
      write_index = LOCAL_BITS'(2 * STEPS + 15 - ahead);
    end
  end

  assign access_sample  = cpm && (cpm_sample_forward || cpm_sample_backward);

  // registered controls, valid in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid      <= 1'b0;
      request_write      <= 1'b0;
      request_index      <= '0;
      decision_valid     <= 1'b0;
      memory_access      <= 1'b0;
      memory_write       <= 1'b0;
      memory_high        <= 1'b0;
      memory_address     <= '0;
      sample_capture     <= 1'b0;
      metric_capture     <= 1'b0;
      symbol_high        <= 1'b0;
      branch_capture     <= 1'b0;
      apriori_from_read  <= 1'b0;
      apriori_from_word  <= 1'b0;
      first_llr_capture  <= 1'b0;
      staging_capture    <= 1'b0;
      metric_load        <= 1'b0;
      metric_step        <= 1'b0;
      backward           <= 1'b0;
      save_forward_edge  <= 1'b0;
      save_backward_edge <= 1'b0;
      llr_capture        <= 1'b0;
      llr_word_high      <= 1'b0;
      llr_second         <= 1'b0;
    end else begin
      // network requests
      if (start) begin
        request_valid <= !(start_cpm && start_first);
      end else begin
        request_valid <= active && ((forward_reads && !(cpm && first_iteration)) || extrinsic_writes);
      end
      request_write  <= active && extrinsic_writes;
      request_index  <= start ? '0 : (forward_reads ? LOCAL_BITS'(ahead) : write_index);
      decision_valid <= active && !cpm && last_iteration && odd && extrinsic_writes;

      // worker memory
      if (cpm) begin
        memory_access <= active && (cpm_sample_forward || cpm_sample_backward || cpm_metric_write || cpm_metric_read);
        memory_write  <= active && cpm_metric_write;
      end else begin
        memory_access <= active && (code_metric_write || code_metric_read);
        memory_write  <= active && code_metric_write;
      end
      // a buffer of two workers has 256 words, and memory_high is the top bit of the word
      memory_high    <= WORKERS == 2 && access_word[WORD_BITS-1];
      memory_address <= access_sample ? {1'b0, buffer, access_word[6:0]} : {2'b10, access_word[6:0]};
      sample_capture <= active && cpm && cpm_sample_capture;
      metric_capture <= active && (cpm ? cpm_metric_capture : code_metric_capture);

      // branch metrics
      symbol_high       <= ahead >= COUNTER_BITS'(STEPS + 4);
      if (cpm) begin
        branch_capture <= active && (between(ahead, 6, STEPS + 5) || between(ahead, STEPS + 10, 2 * STEPS + 9));
      end else begin
        branch_capture <= active && ((odd && between(ahead, 7, STEPS + 5)) || (!odd && between(ahead, STEPS + 10, 2 * STEPS + 8)));
      end
      apriori_from_read <= cpm && next_backward && !odd;
      apriori_from_word <= next_backward && (!cpm || odd);
      first_llr_capture <= active && !cpm && !odd && between(ahead, 6, STEPS + 4);
      staging_capture   <= active && cpm && odd && between(ahead, 7, STEPS + 5);

      // state metrics
      metric_load        <= active && (ahead == 6 || ahead == COUNTER_BITS'(STEPS + 10));
      metric_step        <= active && (cpm ? cpm_step : code_step);
      backward           <= next_backward;
      save_forward_edge  <= active && ahead == COUNTER_BITS'(STEPS + 7);
      save_backward_edge <= active && ahead == (cpm ? COUNTER_BITS'(2 * STEPS + 11) : COUNTER_BITS'(2 * STEPS + 10));

      // output pipeline
      llr_capture   <= active && next_backward && (cpm ? cpm_step : code_step);
      llr_word_high <= cpm && odd;
      llr_second    <= !cpm && odd;
    end
  end

  // read data reaches its register two cycles after the address
  // words past the end of a short burst read as zero samples
  logic [9:0] global_word;
  logic       zero_read;
  logic       zero_delayed;

  assign global_word = 10'(INDEX * (STEPS / 2)) + 10'({memory_high, memory_address[6:0]});
  assign zero_read   = global_word >= words;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_delayed <= 1'b0;
      sample_zero  <= 1'b0;
    end else begin
      zero_delayed <= zero_read;
      sample_zero  <= zero_delayed;
    end
  end

  a_start_at_end: assert property (@(posedge clk) disable iff (!rst_n) !(start && active));

endmodule
