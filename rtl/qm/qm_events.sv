// QM event pulses

module qm_events (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [1:0] drop_admission,
  input  logic [1:0] drop_bad_queue,
  input  logic [1:0] refuse_bad_queue,
  input  logic       drop_pushout,
  output logic [1:0] ev_drop_admission,
  output logic [1:0] ev_drop_bad_queue,
  output logic [1:0] ev_refuse_bad_queue,
  output logic       ev_drop_pushout
);

  // Register the pulses for the pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ev_drop_admission <= '0;
      ev_drop_bad_queue <= '0;
      ev_refuse_bad_queue <= '0;
      ev_drop_pushout <= 1'b0;
    end else begin
      ev_drop_admission <= drop_admission;
      ev_drop_bad_queue <= drop_bad_queue;
      ev_refuse_bad_queue <= refuse_bad_queue;
      ev_drop_pushout <= drop_pushout;
    end
  end

endmodule
