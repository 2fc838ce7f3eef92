// Two-entry handshake station with registered ready and a registered output
module ege_skid_stage #(
  parameter int WIDTH = 54
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic spare_valid_q;
  logic in_fire;
  logic out_free;
  logic main_load;
  logic spare_load;

  assign in_fire = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;
  assign main_load = out_free & (spare_valid_q | in_fire);
  assign spare_load = ~out_free & in_fire;

  // handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid_q <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= spare_valid_q | in_fire;
        spare_valid_q <= 1'b0;
        in_ready <= 1'b1;
      end else if (in_fire) begin
        spare_valid_q <= 1'b1;
        in_ready <= 1'b0;
      end else begin
        in_ready <= ~spare_valid_q;
      end
    end
  end

  // data registers
  // The selects below each carry the reset and the hold, so that a data bit
  // maps to one and-or cell in front of its flop. Written as a plain enable,
  // a tile stage came out about 80% larger.
  logic [WIDTH-1:0] spare_q;
  logic             main_from_in;
  logic             main_from_spare;
  logic             main_hold;
  logic             spare_from_in;
  logic             spare_hold;

  assign main_from_in = rst_n & main_load & ~spare_valid_q;
  assign main_from_spare = rst_n & main_load & spare_valid_q;
  assign main_hold = rst_n & ~main_load;
  assign spare_from_in = rst_n & spare_load;
  assign spare_hold = rst_n & ~spare_load;

  always_ff @(posedge clk) begin
    out_data <= ({WIDTH{main_from_in}} & in_data)
              | ({WIDTH{main_from_spare}} & spare_q)
              | ({WIDTH{main_hold}} & out_data);
    spare_q <= ({WIDTH{spare_from_in}} & in_data)
             | ({WIDTH{spare_hold}} & spare_q);
  end

endmodule
