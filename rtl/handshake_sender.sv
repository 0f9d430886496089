module handshake_sender #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             alive,
  input  logic             partner_alive,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] held,
  output logic             toggle,
  input  logic             ack
);

  logic ack_sync;
  logic partner_alive_delayed;
  logic resend;
  logic idle;
  logic send;

  sync_2ff u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ack),
    .data_out (ack_sync)
  );

  // held only changes once the receiver has returned the toggle
  assign idle = alive & (toggle == ack_sync);
  assign send = idle & (resend | (data_in != held));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= RESET_VALUE;
      toggle <= 1'b0;
      resend <= 1'b1;
      partner_alive_delayed <= 1'b0;
    end else begin
      partner_alive_delayed <= partner_alive;
      if (send) begin
        held <= data_in;
        toggle <= !toggle;
      end
      resend <= (partner_alive & !partner_alive_delayed) | (resend & !send);
    end
  end

endmodule
