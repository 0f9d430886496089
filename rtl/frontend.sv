module frontend #(
  parameter  int WORKERS      = 4,
  localparam int PORT_BITS    = $clog2(WORKERS),
  localparam int ADDRESS_BITS = $clog2(2048 / WORKERS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [15:0]             smp_data,
  input  logic                    smp_sob,
  input  logic                    smp_eob,
  input  logic                    smp_valid,
  output logic                    smp_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    desc_valid,
  output logic                    desc_ready,
  input  logic [3:0]              cfg_iter,
  input  logic                    cfg_freq_en,
  input  logic                    cfg_phase_en,
  output logic                    wr_valid,
  output logic [PORT_BITS-1:0]    wr_worker,
  output logic [ADDRESS_BITS-1:0] wr_address,
  output logic [63:0]             wr_data,
  input  logic                    wr_done,
  output logic                    ctx_valid,
  output logic                    ctx_buffer,
  output logic [15:0]             ctx_tag,
  output logic [3:0]              ctx_iter,
  output logic                    ctx_short,
  output logic                    ctx_freq_en,
  output logic                    ctx_phase_en,
  output logic [7:0]              ctx_phase,
  output logic                    ctx_no_preamble,
  output logic [9:0]              ctx_words,
  input  logic                    ctx_release,
  output logic [15:0]             dropped_count
);

  localparam int TAG_WIDTH = 15;

  logic               descriptor_available;
  logic [15:0]        descriptor_tag;
  logic [3:0]         descriptor_iter;
  logic [1:0]         buffer_free;

  logic               start;
  logic               start_buffer;
  logic               current_buffer;
  logic               finish;
  logic               finish_buffer;
  logic [11:0]        finish_length;

  logic               item_valid;
  logic [15:0]        item_sample;
  logic               item_preamble;
  logic [10:0]        item_index;
  logic               item_buffer;
  logic               item_preamble_end;
  logic               item_burst_end;

  logic               derotated_valid;
  logic [15:0]        derotated_sample;
  logic [TAG_WIDTH-1:0] derotated_tag;
  logic               derotated_preamble;
  logic [10:0]        derotated_index;
  logic               derotated_buffer;
  logic               derotated_preamble_end;
  logic               derotated_burst_end;

  logic               correlation_done;
  logic signed [17:0] ca_re;
  logic signed [17:0] ca_im;
  logic signed [17:0] cb_re;
  logic signed [17:0] cb_im;

  logic               estimate_freq_en;
  logic               estimate_phase_en;
  logic               load;
  logic [23:0]        load_phase;
  logic [23:0]        load_step;
  logic [7:0]         estimate_phase;
  logic               estimate_no_preamble;
  logic [1:0]         written;

  // descriptor bits 31:20 are reserved
  descriptor_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .desc_data  (desc_data[19:0]),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .pop        (start),
    .available  (descriptor_available),
    .head_tag   (descriptor_tag),
    .head_iter  (descriptor_iter)
  );

  burst_framer u_framer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .smp_data             (smp_data),
    .smp_sob              (smp_sob),
    .smp_eob              (smp_eob),
    .smp_valid            (smp_valid),
    .smp_ready            (smp_ready),
    .descriptor_available (descriptor_available),
    .buffer_free          (buffer_free),
    .estimate_done        (load),
    .start                (start),
    .start_buffer         (start_buffer),
    .current_buffer       (current_buffer),
    .finish               (finish),
    .finish_buffer        (finish_buffer),
    .finish_length        (finish_length),
    .item_valid           (item_valid),
    .item_sample          (item_sample),
    .item_preamble        (item_preamble),
    .item_index           (item_index),
    .item_buffer          (item_buffer),
    .item_preamble_end    (item_preamble_end),
    .item_burst_end       (item_burst_end),
    .dropped_count        (dropped_count)
  );

  nco_derotator #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_derotator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (item_valid),
    .in_sample     (item_sample),
    .in_tilt       (item_preamble),
    .in_tilt_index (item_index[2:0]),
    .in_tag        ({item_preamble, item_index, item_buffer, item_preamble_end, item_burst_end}),
    .load          (load),
    .load_phase    (load_phase),
    .load_step     (load_step),
    .out_valid     (derotated_valid),
    .out_sample    (derotated_sample),
    .out_tag       (derotated_tag)
  );

  assign {derotated_preamble, derotated_index, derotated_buffer, derotated_preamble_end, derotated_burst_end} = derotated_tag;

  preamble_correlator u_correlator (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (derotated_valid),
    .in_sample   (derotated_sample),
    .in_preamble (derotated_preamble),
    .in_index    (derotated_index[5:0]),
    .in_end      (derotated_preamble_end),
    .done        (correlation_done),
    .ca_re       (ca_re),
    .ca_im       (ca_im),
    .cb_re       (cb_re),
    .cb_im       (cb_im)
  );

  phase_estimator u_estimator (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .correlation_done (correlation_done),
    .ca_re            (ca_re),
    .ca_im            (ca_im),
    .cb_re            (cb_re),
    .cb_im            (cb_im),
    .freq_enable      (estimate_freq_en),
    .phase_enable     (estimate_phase_en),
    .load             (load),
    .load_phase       (load_phase),
    .load_step        (load_step),
    .phase            (estimate_phase),
    .no_preamble      (estimate_no_preamble)
  );

  sample_packer #(
    .WORKERS (WORKERS)
  ) u_packer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (derotated_valid),
    .in_sample  (derotated_sample),
    .in_data    (!derotated_preamble),
    .in_index   (derotated_index),
    .in_buffer  (derotated_buffer),
    .in_end     (derotated_burst_end),
    .wr_valid   (wr_valid),
    .wr_worker  (wr_worker),
    .wr_address (wr_address),
    .wr_data    (wr_data),
    .wr_done    (wr_done),
    .written    (written)
  );

  burst_context u_context (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_iter          (cfg_iter),
    .cfg_freq_en       (cfg_freq_en),
    .cfg_phase_en      (cfg_phase_en),
    .start             (start),
    .start_buffer      (start_buffer),
    .start_tag         (descriptor_tag),
    .start_iter        (descriptor_iter),
    .finish            (finish),
    .finish_buffer     (finish_buffer),
    .finish_length     (finish_length),
    .estimate          (load),
    .estimate_buffer   (current_buffer),
    .estimate_phase    (estimate_phase),
    .estimate_no_preamble (estimate_no_preamble),
    .written           (written),
    .free              (buffer_free),
    .estimate_freq_en  (estimate_freq_en),
    .estimate_phase_en (estimate_phase_en),
    .ctx_valid         (ctx_valid),
    .ctx_buffer        (ctx_buffer),
    .ctx_tag           (ctx_tag),
    .ctx_iter          (ctx_iter),
    .ctx_short         (ctx_short),
    .ctx_freq_en       (ctx_freq_en),
    .ctx_phase_en      (ctx_phase_en),
    .ctx_phase         (ctx_phase),
    .ctx_no_preamble   (ctx_no_preamble),
    .ctx_words         (ctx_words),
    .ctx_release       (ctx_release)
  );

endmodule
