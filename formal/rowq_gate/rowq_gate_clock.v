// Core clock for the proof, two steps of the global clock in each phase
module rowq_gate_clock (
  output wire clk
);

  reg [1:0] phase = 2'd0;

  always @($global_clock) begin
    phase <= phase + 2'd1;
  end

  assign clk = phase[1];

endmodule
