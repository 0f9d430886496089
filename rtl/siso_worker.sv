module siso_worker #(
  parameter  int WORKERS    = 4,
  parameter  int INDEX      = 0,
  localparam int STEPS      = 1024 / WORKERS,
  localparam int LOCAL_BITS = $clog2(STEPS),
  localparam int LANES      = 4 / WORKERS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  stall,
  input  logic                  sample_write,
  input  logic [LOCAL_BITS:0]   sample_address,
  input  logic [63:0]           sample_data,

  input  logic                  start,
  input  logic                  start_cpm,
  input  logic                  start_first,
  input  logic                  start_last,
  input  logic                  start_buffer,
  input  logic [9:0]            start_words,

  output logic                  request_valid,
  output logic                  request_write,
  output logic                  request_interleaved,
  output logic [LOCAL_BITS-1:0] request_index,
  output logic [7:0]            request_llr,
  input  logic [7:0]            apriori,
  input  logic                  apriori_valid,

  input  logic [23:0]           forward_edge_in,
  input  logic [23:0]           backward_edge_in,
  output logic [23:0]           forward_edge_out,
  output logic [23:0]           backward_edge_out,

  output logic [LANES-1:0]      decision_shift,
  output logic                  decision_bit
);

  // sequencer
  logic       running;
  logic       cpm;
  logic       first_iteration;
  logic       decision_valid;
  logic       memory_access;
  logic       memory_write;
  logic       memory_high;
  logic [8:0] memory_address;
  logic       sample_capture;
  logic       sample_zero;
  logic       metric_capture;
  logic       symbol_high;
  logic       branch_capture;
  logic       apriori_from_read;
  logic       apriori_from_word;
  logic       first_llr_capture;
  logic       staging_capture;
  logic       metric_load;
  logic       metric_step;
  logic       backward;
  logic       save_forward_edge;
  logic       save_backward_edge;
  logic       llr_capture;
  logic       llr_word_high;
  logic       llr_second;

  // the worker holds in a stall and idles between half-iterations. it runs in reset, because a
  // reset held from power-up has no falling edge and a closed gate would leave its registers
  // (memory_write among them) at their start state in simulation
  logic worker_clk;

  clock_gate u_logic_gate (
    .clk         (clk),
    .enable      (!rst_n || (!stall && (running || start))),
    .test_enable (scan_en),
    .gated_clk   (worker_clk)
  );

  worker_sequencer #(
    .WORKERS (WORKERS),
    .INDEX   (INDEX)
  ) u_sequencer (
    .clk                (worker_clk),
    .rst_n              (rst_n),
    .start              (start),
    .start_cpm          (start_cpm),
    .start_first        (start_first),
    .start_last         (start_last),
    .start_buffer       (start_buffer),
    .start_words        (start_words),
    .running            (running),
    .cpm                (cpm),
    .first_iteration    (first_iteration),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_index      (request_index),
    .decision_valid     (decision_valid),
    .memory_access      (memory_access),
    .memory_write       (memory_write),
    .memory_high        (memory_high),
    .memory_address     (memory_address),
    .sample_capture     (sample_capture),
    .sample_zero        (sample_zero),
    .metric_capture     (metric_capture),
    .symbol_high        (symbol_high),
    .branch_capture     (branch_capture),
    .apriori_from_read  (apriori_from_read),
    .apriori_from_word  (apriori_from_word),
    .first_llr_capture  (first_llr_capture),
    .staging_capture    (staging_capture),
    .metric_load        (metric_load),
    .metric_step        (metric_step),
    .backward           (backward),
    .save_forward_edge  (save_forward_edge),
    .save_backward_edge (save_backward_edge),
    .llr_capture        (llr_capture),
    .llr_word_high      (llr_word_high),
    .llr_second         (llr_second)
  );

  assign request_interleaved = cpm;

  // memory ports
  // a sample write takes the port from the worker and leaves A_DOUT as it was
  logic [23:0] metric;
  logic [7:0]  llr_first;
  logic [7:0]  llr_second_value;
  logic [31:0] staging;
  logic [7:0]  first_held;
  logic [63:0] write_data;
  logic        memory_enable;
  logic        memory_clk;
  logic [63:0] read_data;
  logic [63:0] read_data_held;

  assign write_data    = cpm ? {llr_first, metric, staging} : {24'd0, apriori, first_held, metric};
  assign memory_enable = (memory_access && !stall) || sample_write;

  clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (memory_enable),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  // both arms are named alike, so the macro has one path at either worker count
  if (WORKERS == 2) begin : g_memory
    sram_1024x64 u_sram (
      .clk        (memory_clk),
      .enable     (memory_enable),
      .write      (sample_write || memory_write),
      .read       (!sample_write && !memory_write),
      .address    (sample_write ? sample_address : {memory_address[8:7], memory_high, memory_address[6:0]}),
      .write_data (sample_write ? sample_data : write_data),
      .read_data  (read_data)
    );
  end else begin : g_memory
    sram_512x64 u_sram (
      .clk        (memory_clk),
      .enable     (memory_enable),
      .write      (sample_write || memory_write),
      .read       (!sample_write && !memory_write),
      .address    (sample_write ? sample_address : memory_address),
      .write_data (sample_write ? sample_data : write_data),
      .read_data  (read_data)
    );
  end

  // read data registers at the macro pins
  always_ff @(posedge worker_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_held <= '0;
    end else begin
      read_data_held <= read_data;
    end
  end

  // symbol samples and metric words; a sample word holds two symbols, the first one
  // goes to the branch metrics at once and the other waits a cycle
  logic [31:0] first_symbol;
  logic [31:0] second_symbol;
  logic [31:0] symbol;
  logic [31:0] held_symbol;
  logic [55:0] metric_word;

  assign first_symbol  = sample_zero ? 32'd0 : (symbol_high ? read_data_held[63:32] : read_data_held[31:0]);
  assign second_symbol = sample_zero ? 32'd0 : (symbol_high ? read_data_held[31:0] : read_data_held[63:32]);

  always_ff @(posedge worker_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol <= '0;
    end else begin
      symbol <= sample_capture ? first_symbol : held_symbol;
    end
  end

  // words taken from the memory and the network, behind a gate that opens on their captures
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (worker_clk),
    .enable      (!rst_n || sample_capture || metric_capture || staging_capture || first_llr_capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_symbol      <= '0;
      metric_word      <= '0;
      staging          <= '0;
      first_held       <= '0;
    end else begin
      if (sample_capture) begin
        held_symbol <= second_symbol;
      end
      if (metric_capture) begin
        metric_word <= read_data_held[55:0];
      end
      if (staging_capture) begin
        staging <= {llr_first, metric};
      end
      if (first_llr_capture) begin
        first_held <= apriori;
      end
    end
  end

  // branch metrics
  logic [3:0][4:0]      channel;
  logic [3:0][1:0][5:0] branch;

  branch_metric_cpm u_channel (
    .clk     (worker_clk),
    .rst_n   (rst_n),
    .symbol  (symbol),
    .channel (channel)
  );

  branch_metric_select u_branch (
    .clk               (worker_clk),
    .rst_n             (rst_n),
    .capture           (branch_capture),
    .cpm               (cpm),
    .backward          (backward),
    .apriori_from_read (apriori_from_read),
    .apriori_from_word (apriori_from_word),
    .channel           (channel),
    .apriori           (apriori),
    .first_held        (first_held),
    .read_llr          (read_data_held[63:56]),
    .word_first        (metric_word[31:24]),
    .word_second       (metric_word[39:32]),
    .branch            (branch),
    .llr_first         (llr_first),
    .llr_second        (llr_second_value)
  );

  // sub-block edges
  localparam logic [5:0]  FLOOR      = 6'b100000;
  localparam logic [23:0] CPM_START  = {FLOOR, FLOOR, 6'd0, FLOOR};
  localparam logic [23:0] CODE_STATE = {FLOOR, FLOOR, FLOOR, 6'd0};

  logic [23:0] forward_start;
  logic [23:0] backward_end;

  if (INDEX == 0) begin : g_first_edge
    assign forward_start = cpm ? CPM_START : CODE_STATE;
  end else begin : g_forward_edge
    assign forward_start = first_iteration ? 24'd0 : forward_edge_in;
  end

  if (INDEX == WORKERS - 1) begin : g_last_edge
    assign backward_end = cpm ? 24'd0 : CODE_STATE;
  end else begin : g_backward_edge
    assign backward_end = first_iteration ? 24'd0 : backward_edge_in;
  end

  // each edge is saved once a half-iteration
  if (INDEX < WORKERS - 1) begin : g_forward_out
    logic [23:0] cpm_forward;
    logic [23:0] code_forward;
    logic        edge_clk;

    clock_gate u_gate (
      .clk         (worker_clk),
      .enable      (!rst_n || save_forward_edge),
      .test_enable (scan_en),
      .gated_clk   (edge_clk)
    );

    always_ff @(posedge edge_clk or negedge rst_n) begin
      if (!rst_n) begin
        cpm_forward  <= '0;
        code_forward <= '0;
      end else if (save_forward_edge) begin
        if (cpm) begin
          cpm_forward <= metric;
        end else begin
          code_forward <= metric;
        end
      end
    end

    assign forward_edge_out = cpm ? cpm_forward : code_forward;
  end else begin : g_forward_none
    assign forward_edge_out = '0;
  end

  if (INDEX > 0) begin : g_backward_out
    logic [23:0] cpm_backward;
    logic [23:0] code_backward;
    logic        edge_clk;

    clock_gate u_gate (
      .clk         (worker_clk),
      .enable      (!rst_n || save_backward_edge),
      .test_enable (scan_en),
      .gated_clk   (edge_clk)
    );

    always_ff @(posedge edge_clk or negedge rst_n) begin
      if (!rst_n) begin
        cpm_backward  <= '0;
        code_backward <= '0;
      end else if (save_backward_edge) begin
        if (cpm) begin
          cpm_backward <= metric;
        end else begin
          code_backward <= metric;
        end
      end
    end

    assign backward_edge_out = cpm ? cpm_backward : code_backward;
  end else begin : g_backward_none
    assign backward_edge_out = '0;
  end

  // state metric recursion
  acs_unit u_acs (
    .clk            (worker_clk),
    .rst_n          (rst_n),
    .cpm            (cpm),
    .backward       (backward),
    .load           (metric_load),
    .step           (metric_step),
    .initial_metric (backward ? backward_end : forward_start),
    .branch         (branch),
    .metric         (metric)
  );

  // extrinsic values and decisions
  logic decision;

  llr_unit u_llr (
    .clk             (worker_clk),
    .rst_n           (rst_n),
    .cpm             (cpm),
    .capture         (llr_capture),
    .word_high       (llr_word_high),
    .second          (llr_second),
    .word_metrics    ({metric_word[55:32], metric_word[23:0]}),
    .branch          (branch),
    .backward_metric (metric),
    .llr_first       (llr_first),
    .llr_second      (llr_second_value),
    .extrinsic       (request_llr),
    .decision        (decision)
  );

  // with two workers the first 128 decisions of a pass belong to the upper lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      decision_shift[lane] = decision_valid && (LANES == 1 || request_index[LOCAL_BITS-1] == lane[0]);
    end
  end

  assign decision_bit = decision;

  // every a-priori value taken from the network has arrived
  a_apriori_arrived: assert property (@(posedge clk) disable iff (!rst_n)
    !(branch_capture && !apriori_from_read && !apriori_from_word && !(cpm && first_iteration)) || apriori_valid);

  a_first_arrived: assert property (@(posedge clk) disable iff (!rst_n)
    !first_llr_capture || apriori_valid);

  // a sample write never meets an access of the worker without a stall
  a_write_stalls: assert property (@(posedge clk) disable iff (!rst_n)
    !(sample_write && memory_access && !stall));

endmodule
