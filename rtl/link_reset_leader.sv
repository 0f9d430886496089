module link_reset_leader (
  input  logic clk,
  input  logic rst_n,
  input  logic either_rst_n,
  input  logic test_mode,
  input  logic answer_n,
  output logic ask_n,
  output logic request_rst_n,
  output logic link_rst_n
);

  logic front_n;
  logic request_n;
  logic answer_sync_n;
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

  sync_2ff u_answer_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (answer_n),
    .data_out (answer_sync_n)
  );

  // The follower enters its reset on the ask and stays there until the ask is withdrawn, so
  // this end leaves its reset only while the other end is in reset. A new ask waits for the
  // answer to the last withdrawal, so that an old answer is never taken for a new one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_n <= 1'b0;
      ask_n <= 1'b1;
    end else begin
      if (!request_n) begin
        link_n <= 1'b0;
      end else if (!ask_n && !answer_sync_n) begin
        link_n <= 1'b1;
      end
      if (link_n) begin
        ask_n <= 1'b1;
      end else if (answer_sync_n) begin
        ask_n <= 1'b0;
      end
    end
  end

  // The receiver here stops taking copies on the request, one edge before the link reset. A
  // toggle that the other side's reset changes reaches this clock about when the reset does,
  // and loads three edges after it is sampled, so its copy, whose held data that reset may have
  // torn, is stopped unless the reset arrives a whole cycle later.
  assign request_rst_n = test_mode ? either_rst_n : request_n;

  // scan shift drives the link reset straight from the pins
  assign link_rst_n = test_mode ? either_rst_n : link_n;

endmodule
