module burst_control #(
  parameter  int WORKERS      = 4,
  localparam int STEPS        = 1024 / WORKERS,
  localparam int PORT_BITS    = $clog2(WORKERS),
  localparam int HALF_CYCLES  = 2 * STEPS + 15,
  localparam int COUNTER_BITS = $clog2(HALF_CYCLES)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 ctx_valid,
  input  logic                 ctx_buffer,
  input  logic [15:0]          ctx_tag,
  input  logic [3:0]           ctx_iter,
  input  logic                 ctx_short,
  input  logic                 ctx_freq_en,
  input  logic                 ctx_phase_en,
  input  logic [7:0]           ctx_phase,
  input  logic                 ctx_no_preamble,
  input  logic [9:0]           ctx_words,
  output logic                 ctx_release,

  input  logic                 wr_valid,
  input  logic [PORT_BITS-1:0] wr_worker,
  output logic                 wr_done,

  input  logic                 output_busy,
  output logic                 pkt_start,
  output logic [31:0]          pkt_status,

  output logic [WORKERS-1:0]   worker_stall,
  output logic                 network_stall,
  output logic [WORKERS-1:0]   sample_write,

  output logic                 start,
  output logic                 start_cpm,
  output logic                 start_first,
  output logic                 start_last,
  output logic                 start_buffer,
  output logic [9:0]           start_words
);

  localparam logic [COUNTER_BITS-1:0] LAST_CYCLE = COUNTER_BITS'(HALF_CYCLES - 1);

  // burst context, taken when decoding starts
  logic        decoding;
  logic [15:0] tag;
  logic [3:0]  iterations;
  logic        short_burst;
  logic        freq_en;
  logic        phase_en;
  logic [7:0]  phase;
  logic        no_preamble;

  assign pkt_status = {phase, no_preamble, phase_en, freq_en, short_burst, iterations, tag};

  // half-iteration sequencer, a copy of the workers' counters
  logic                    stall;
  logic                    running;
  logic [COUNTER_BITS-1:0] cycle;
  logic [2:0]              iteration;
  logic                    finishing;
  logic                    final_half;
  logic                    last_code;
  logic                    next_ready;
  logic                    half_ending;
  logic                    next_running;
  logic [COUNTER_BITS-1:0] next_cycle;

  assign last_code   = start_cpm && start_last;
  assign next_ready  = !(last_code && output_busy);
  assign half_ending = running && cycle == COUNTER_BITS'(HALF_CYCLES - 2);
  assign next_running = start || (running && cycle != LAST_CYCLE);
  assign next_cycle   = start ? '0 : cycle + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoding     <= 1'b0;
      tag          <= '0;
      iterations   <= '0;
      short_burst  <= 1'b0;
      freq_en      <= 1'b0;
      phase_en     <= 1'b0;
      phase        <= '0;
      no_preamble  <= 1'b0;
      running      <= 1'b0;
      cycle        <= '0;
      iteration    <= '0;
      finishing    <= 1'b0;
      final_half   <= 1'b0;
      start        <= 1'b0;
      start_cpm    <= 1'b0;
      start_first  <= 1'b0;
      start_last   <= 1'b0;
      start_buffer <= 1'b0;
      start_words  <= '0;
      pkt_start    <= 1'b0;
      ctx_release  <= 1'b0;
    end else if (!stall) begin
      running     <= next_running;
      cycle       <= next_running ? next_cycle : cycle;
      start       <= 1'b0;
      pkt_start   <= 1'b0;
      ctx_release <= 1'b0;
      if (start) begin
        final_half <= start_last && !start_cpm;
      end

      // a new burst: CPM half of the first iteration
      if (!decoding && !finishing && ctx_valid) begin
        decoding     <= 1'b1;
        tag          <= ctx_tag;
        iterations   <= ctx_iter;
        short_burst  <= ctx_short;
        freq_en      <= ctx_freq_en;
        phase_en     <= ctx_phase_en;
        phase        <= ctx_phase;
        no_preamble  <= ctx_no_preamble;
        iteration    <= '0;
        start        <= 1'b1;
        start_cpm    <= 1'b1;
        start_first  <= 1'b1;
        start_last   <= ctx_iter == 4'd1;
        start_buffer <= ctx_buffer;
        start_words  <= ctx_words;
      end

      // the next half starts in the last cycle of this one, and the last code half waits
      // until the output unit has sent the previous packet
      if (decoding && (half_ending || (!running && !start)) && !(start_last && !start_cpm)) begin
        if (next_ready) begin
          start     <= 1'b1;
          start_cpm <= !start_cpm;
          if (!start_cpm) begin
            iteration   <= iteration + 1'b1;
            start_first <= 1'b0;
            start_last  <= 4'(iteration) + 4'd2 == iterations;
          end
        end
      end

      // the packet is complete after the last code half
      if (decoding && final_half && running && cycle == LAST_CYCLE) begin
        decoding    <= 1'b0;
        finishing   <= 1'b1;
        pkt_start   <= 1'b1;
        ctx_release <= 1'b1;
      end

      // one spare cycle lets the front end move to its next context
      if (finishing && !ctx_release) begin
        finishing <= 1'b0;
      end
    end
  end

  // in a CPM half every cycle belongs to the workers, so a sample write stalls everything
  // for one cycle. in a code half it waits for an even cycle, which the workers leave free.
  logic                    next_cpm;
  logic                    next_free;
  logic                    issue;
  logic                    issue_stall;

  assign next_cpm     = next_running && start_cpm;
  assign next_free    = !next_running || (!start_cpm && !next_cycle[0]);
  assign issue        = wr_valid && !wr_done && (next_free || next_cpm);
  assign issue_stall  = issue && !next_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_done       <= 1'b0;
      stall         <= 1'b0;
      worker_stall  <= '0;
      network_stall <= 1'b0;
      sample_write  <= '0;
    end else begin
      wr_done       <= issue;
      stall         <= issue_stall;
      worker_stall  <= {WORKERS{issue_stall}};
      network_stall <= issue_stall;
      for (int w = 0; w < WORKERS; w++) begin
        sample_write[w] <= issue && wr_worker == PORT_BITS'(w);
      end
    end
  end

  // the stall replicas must agree
  a_stall_replicas: assert property (@(posedge clk) disable iff (!rst_n)
    worker_stall == {WORKERS{stall}} && network_stall == stall);

endmodule
