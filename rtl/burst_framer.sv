module burst_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] smp_data,
  input  logic        smp_sob,
  input  logic        smp_eob,
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        descriptor_available,
  input  logic [1:0]  buffer_free,
  input  logic        estimate_done,
  output logic        start,
  output logic        start_buffer,
  output logic        current_buffer,
  output logic        finish,
  output logic        finish_buffer,
  output logic [11:0] finish_length,
  output logic        item_valid,
  output logic [15:0] item_sample,
  output logic        item_preamble,
  output logic [10:0] item_index,
  output logic        item_buffer,
  output logic        item_preamble_end,
  output logic        item_burst_end,
  output logic [15:0] dropped_count
);

  localparam logic [11:0] LAST_SAMPLE = 12'd2111;

  logic [15:0] port_data;
  logic        port_sob;
  logic        port_eob;
  logic        port_taken;

  logic        in_burst;
  logic [11:0] count;
  logic        next_buffer;
  logic        estimating;
  logic        hold_valid;
  logic [15:0] hold_data;
  logic        hold_eob;

  logic        can_start;
  logic        start_held;
  logic        start_port;
  logic        drop;
  logic        cut;
  logic        advance;
  logic        sample_valid;
  logic        first_eob;
  logic [15:0] sample;
  logic [11:0] index;
  logic        in_preamble;
  logic        last;
  logic        preamble_end;
  logic        in_burst_next;
  logic        hold_next;
  logic        estimating_next;

  // port registers. the sample pins are taken only while ready is high, and read only after
  // a transfer, so their registers hold while ready is low
  logic port_clk;
  logic count_clk;
  logic item_clk;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (!rst_n || smp_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
      port_sob <= 1'b0;
      port_eob <= 1'b0;
    end else begin
      port_data <= smp_data;
      port_sob <= smp_sob;
      port_eob <= smp_eob;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_taken <= 1'b0;
    end else begin
      port_taken <= smp_valid & smp_ready;
    end
  end

  // after a transfer the port registers hold what registers loading in every cycle would hold
  a_port_held: assert property (@(posedge clk) disable iff (!rst_n) port_taken |->
    port_data == $past(smp_data) && port_sob == $past(smp_sob) && port_eob == $past(smp_eob));

  // classify the sample
  assign can_start = descriptor_available & buffer_free[next_buffer] & !estimating;
  assign start_held = hold_valid & can_start;
  assign start_port = port_taken & !in_burst & port_sob;
  assign drop = port_taken & !in_burst & !port_sob;
  assign cut = port_taken & in_burst & port_sob;
  assign advance = port_taken & in_burst & !port_sob;
  assign start = start_port | start_held;
  assign sample_valid = start | advance;

  assign first_eob = hold_valid ? hold_eob : port_eob;
  assign sample = hold_valid ? hold_data : port_data;
  assign index = start ? 12'd0 : count;
  assign in_preamble = index[11:6] == 6'd0;
  assign last = start ? first_eob : (port_eob | (count == LAST_SAMPLE));

  // a burst cut short inside its preamble still needs its estimates, so the
  // cut sends an empty item that closes the correlation
  assign preamble_end = (sample_valid & ((index == 12'd63) | (last & in_preamble)))
                      | (cut & (count[11:6] == 6'd0));

  assign finish = (sample_valid & last) | cut;
  assign finish_length = cut ? count : index + 12'd1;
  assign start_buffer = next_buffer;
  assign current_buffer = !next_buffer;
  assign finish_buffer = start ? next_buffer : !next_buffer;

  // next state
  always_comb begin
    in_burst_next = in_burst;
    if (start) begin
      in_burst_next = !first_eob;
    end else if (cut | (advance & last)) begin
      in_burst_next = 1'b0;
    end
  end

  assign hold_next = cut | (hold_valid & !start_held);
  assign estimating_next = preamble_end | (estimating & !estimate_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_burst <= 1'b0;
      estimating <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      in_burst <= in_burst_next;
      estimating <= estimating_next;
      hold_valid <= hold_next;
    end
  end

  // count, held sample and drops change only on a transfer or a held sample's start
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (!rst_n || port_taken || hold_valid),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      next_buffer <= 1'b0;
      hold_data <= '0;
      hold_eob <= 1'b0;
      dropped_count <= '0;
    end else begin
      if (start) begin
        count <= 12'd1;
        next_buffer <= !next_buffer;
      end else if (advance) begin
        count <= count + 12'd1;
      end
      if (cut) begin
        hold_data <= port_data;
        hold_eob <= port_eob;
      end
      if (drop) begin
        dropped_count <= dropped_count + 16'd1;
      end
    end
  end

  // ready is low after every transfer, while a sample is held and during the estimates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= !smp_ready & !hold_next & !estimating_next
                 & (in_burst_next | (descriptor_available & buffer_free[next_buffer]));
    end
  end

  // item to the derotator. its fields are read with item_valid, and the buffer also with
  // the end of a cut burst, so they hold in the cycles between
  clock_gate u_item_gate (
    .clk         (clk),
    .enable      (!rst_n || sample_valid || cut),
    .test_enable (scan_en),
    .gated_clk   (item_clk)
  );

  always_ff @(posedge item_clk or negedge rst_n) begin
    if (!rst_n) begin
      item_sample <= '0;
      item_preamble <= 1'b0;
      item_index <= '0;
      item_buffer <= 1'b0;
    end else begin
      item_sample <= sample;
      item_preamble <= in_preamble;
      item_index <= {index[10:6] - {4'd0, !in_preamble}, index[5:0]};
      item_buffer <= finish_buffer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      item_preamble_end <= 1'b0;
      item_burst_end <= 1'b0;
    end else begin
      item_valid <= sample_valid;
      item_preamble_end <= preamble_end;
      item_burst_end <= finish;
    end
  end

  a_item_held: assert property (@(posedge clk) disable iff (!rst_n)
    (item_valid | item_burst_end | item_preamble_end) |->
    item_sample == $past(sample) && item_preamble == $past(in_preamble) && item_buffer == $past(finish_buffer)
    && item_index == $past({index[10:6] - {4'd0, !in_preamble}, index[5:0]}));

  assert property (@(posedge clk) disable iff (!rst_n) !start_port | (can_start & !hold_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !preamble_end | !estimating);
  assert property (@(posedge clk) disable iff (!rst_n) !estimate_done | estimating);

endmodule
