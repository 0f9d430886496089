module link_reset_follower (
  input  logic clk,
  input  logic rst_n,
  input  logic either_rst_n,
  input  logic test_mode,
  input  logic ask_n,
  output logic answer_n,
  output logic request_rst_n,
  output logic link_rst_n
);

  logic front_n;
  logic request_n;
  logic ask_sync_n;
  logic link_n;

  // catches either reset, however short, until this clock releases it
  reset_sync u_front (
    .clk       (clk),
    .rst_in_n  (either_rst_n),
    .test_mode (test_mode),
    .rst_out_n (front_n)
  );

  // The other side's reset reaches this end through a synchronizer on its assertion as well,
  // so that the handshake flops here change only on an edge of this clock.
  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (front_n),
    .data_out (request_n)
  );

  sync_2ff u_ask_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ask_n),
    .data_out (ask_sync_n)
  );

  // in reset while the leader asks; the answer falls only once this end is in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_n <= 1'b0;
      answer_n <= 1'b1;
    end else begin
      link_n <= request_n & ask_sync_n;
      answer_n <= ask_sync_n | link_n;
    end
  end

  // the receiver here stops taking copies on the request, one edge before the link reset
  assign request_rst_n = test_mode ? either_rst_n : request_n;

  // scan shift drives the link reset straight from the pins
  assign link_rst_n = test_mode ? either_rst_n : link_n;

endmodule
