module pirita_demod #(
  parameter int WORKERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] smp_data,
  input  logic        smp_sob,
  input  logic        smp_eob,
  input  logic        smp_valid,
  output logic        smp_ready,

  input  logic [31:0] desc_data,
  input  logic        desc_valid,
  output logic        desc_ready,

  output logic [31:0] out_tdata,
  output logic        out_tvalid,
  output logic        out_tlast,
  input  logic        out_tready,

  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int STEPS      = 1024 / WORKERS;
  localparam int LOCAL_BITS = $clog2(STEPS);
  localparam int PORT_BITS  = $clog2(WORKERS);
  localparam int LANES      = 4 / WORKERS;

  // resets
  logic core_rst_n;
  logic apb_sync_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_sync_rst_n)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // front end
  logic [3:0]           cfg_iter;
  logic                 cfg_freq_en;
  logic                 cfg_phase_en;
  logic                 wr_valid;
  logic [PORT_BITS-1:0] wr_worker;
  logic [LOCAL_BITS:0]  wr_address;
  logic [63:0]          wr_data;
  logic                 wr_done;
  logic                 ctx_valid;
  logic                 ctx_buffer;
  logic [15:0]          ctx_tag;
  logic [3:0]           ctx_iter;
  logic                 ctx_short;
  logic                 ctx_freq_en;
  logic                 ctx_phase_en;
  logic [7:0]           ctx_phase;
  logic                 ctx_no_preamble;
  logic [9:0]           ctx_words;
  logic                 ctx_release;
  logic [15:0]          dropped_count;

  frontend #(
    .WORKERS (WORKERS)
  ) u_frontend (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .smp_data      (smp_data),
    .smp_sob       (smp_sob),
    .smp_eob       (smp_eob),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .desc_data     (desc_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .cfg_iter      (cfg_iter),
    .cfg_freq_en   (cfg_freq_en),
    .cfg_phase_en  (cfg_phase_en),
    .wr_valid      (wr_valid),
    .wr_worker     (wr_worker),
    .wr_address    (wr_address),
    .wr_data       (wr_data),
    .wr_done       (wr_done),
    .ctx_valid     (ctx_valid),
    .ctx_buffer    (ctx_buffer),
    .ctx_tag       (ctx_tag),
    .ctx_iter      (ctx_iter),
    .ctx_short     (ctx_short),
    .ctx_freq_en   (ctx_freq_en),
    .ctx_phase_en  (ctx_phase_en),
    .ctx_phase     (ctx_phase),
    .ctx_no_preamble (ctx_no_preamble),
    .ctx_words     (ctx_words),
    .ctx_release   (ctx_release),
    .dropped_count (dropped_count)
  );

  // burst control
  logic                      output_busy;
  logic                      pkt_start;
  logic [31:0]               pkt_status;
  logic [WORKERS-1:0]        worker_stall;
  logic                      network_stall;
  logic [WORKERS-1:0]        sample_write;
  logic                      start;
  logic                      start_cpm;
  logic                      start_first;
  logic                      start_last;
  logic                      start_buffer;
  logic [9:0]                start_words;

  burst_control #(
    .WORKERS (WORKERS)
  ) u_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ctx_valid     (ctx_valid),
    .ctx_buffer    (ctx_buffer),
    .ctx_tag       (ctx_tag),
    .ctx_iter      (ctx_iter),
    .ctx_short     (ctx_short),
    .ctx_freq_en   (ctx_freq_en),
    .ctx_phase_en  (ctx_phase_en),
    .ctx_phase     (ctx_phase),
    .ctx_no_preamble (ctx_no_preamble),
    .ctx_words     (ctx_words),
    .ctx_release   (ctx_release),
    .wr_valid      (wr_valid),
    .wr_worker     (wr_worker),
    .wr_done       (wr_done),
    .output_busy   (output_busy),
    .pkt_start     (pkt_start),
    .pkt_status    (pkt_status),
    .worker_stall  (worker_stall),
    .network_stall (network_stall),
    .sample_write  (sample_write),
    .start         (start),
    .start_cpm     (start_cpm),
    .start_first   (start_first),
    .start_last    (start_last),
    .start_buffer  (start_buffer),
    .start_words   (start_words)
  );

  // workers in a chain 0, 1, 2, 3
  logic [WORKERS-1:0]                 request_valid;
  logic [WORKERS-1:0]                 request_write;
  logic [WORKERS-1:0]                 request_interleaved;
  logic [WORKERS-1:0][LOCAL_BITS-1:0] request_index;
  logic [WORKERS-1:0][7:0]            request_llr;
  logic [WORKERS-1:0][7:0]            apriori;
  logic [WORKERS-1:0]                 apriori_valid;
  logic [WORKERS:0][23:0]             forward_edge;
  logic [WORKERS:0][23:0]             backward_edge;
  logic [3:0]                         dec_shift;
  logic [3:0]                         dec_bit;

  assign forward_edge[0]        = '0;
  assign backward_edge[WORKERS] = '0;

  for (genvar i = 0; i < WORKERS; i++) begin : g_worker
    siso_worker #(
      .WORKERS (WORKERS),
      .INDEX   (i)
    ) u_worker (
      .clk                 (clk),
      .rst_n               (core_rst_n),
      .scan_en             (scan_en),
      .stall               (worker_stall[i]),
      .sample_write        (sample_write[i]),
      .sample_address      (wr_address),
      .sample_data         (wr_data),
      .start               (start),
      .start_cpm           (start_cpm),
      .start_first         (start_first),
      .start_last          (start_last),
      .start_buffer        (start_buffer),
      .start_words         (start_words),
      .request_valid       (request_valid[i]),
      .request_write       (request_write[i]),
      .request_interleaved (request_interleaved[i]),
      .request_index       (request_index[i]),
      .request_llr         (request_llr[i]),
      .apriori             (apriori[i]),
      .apriori_valid       (apriori_valid[i]),
      .forward_edge_in     (forward_edge[i]),
      .backward_edge_in    (backward_edge[i + 1]),
      .forward_edge_out    (forward_edge[i + 1]),
      .backward_edge_out   (backward_edge[i]),
      .decision_shift      (dec_shift[LANES * i +: LANES]),
      .decision_bit        (dec_bit[LANES * i])
    );

    if (LANES == 2) begin : g_lane
      assign dec_bit[LANES * i + 1] = dec_bit[LANES * i];
    end
  end

  // interleaver network and extrinsic banks
  interleaver_network #(
    .WORKERS (WORKERS)
  ) u_network (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .stall               (network_stall),
    .request_valid       (request_valid),
    .request_write       (request_write),
    .request_interleaved (request_interleaved),
    .request_index       (request_index),
    .request_llr         (request_llr),
    .apriori             (apriori),
    .apriori_valid       (apriori_valid)
  );

  // registers and status
  logic [15:0] packet_count;
  logic [15:0] short_count;
  logic [31:0] last_status;

  apb_regs u_apb (
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_sync_rst_n),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .cfg_iter      (cfg_iter),
    .cfg_freq_en   (cfg_freq_en),
    .cfg_phase_en  (cfg_phase_en),
    .packet_count  (packet_count),
    .short_count   (short_count),
    .dropped_count (dropped_count),
    .last_status   (last_status)
  );

  output_unit u_output (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .dec_shift    (dec_shift),
    .dec_bit      (dec_bit),
    .pkt_start    (pkt_start),
    .pkt_status   (pkt_status),
    .busy         (output_busy),
    .out_tdata    (out_tdata),
    .out_tvalid   (out_tvalid),
    .out_tlast    (out_tlast),
    .out_tready   (out_tready),
    .packet_count (packet_count),
    .short_count  (short_count),
    .last_status  (last_status)
  );

endmodule
