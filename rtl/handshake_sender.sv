module handshake_sender #(
  parameter int WIDTH = 1,
  parameter bit GATED = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] held,
  output logic             toggle,
  input  logic             ack
);

  logic ack_sync;
  logic resend;
  logic idle;
  logic send;

  sync_2ff u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ack),
    .data_out (ack_sync)
  );

  // held only changes once the receiver has returned the toggle, and never in reset, where the
  // receiver may still be taking the last word until its own end is in reset too
  assign idle = toggle == ack_sync;
  assign send = rst_n & idle & (resend | (data_in != held));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle <= 1'b0;
      resend <= 1'b1;
    end else begin
      if (send) begin
        toggle <= !toggle;
      end
      resend <= resend & !send;
    end
  end

  // held has no reset, so a reset of either side never changes it under a copy in progress.
  // the receiver takes it only after a toggle, and the first send follows every reset.
  logic held_clk;

  if (GATED) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || send),
      .test_enable (test_enable),
      .gated_clk   (held_clk)
    );
  end else begin : g_free
    assign held_clk = clk;
  end

  always_ff @(posedge held_clk) begin
    if (send) begin
      held <= data_in;
    end
  end

endmodule
