// Formal harness of the index port's head table register
module head_table_check (
  input logic         clk,
  input logic         rst_n,
  input logic         idx_valid,
  input logic [127:0] idx_data,
  input logic         head_take
);

  logic        idx_ready;
  logic        head_valid;
  logic [1:0]  head_lane_valid;
  logic [7:0]  head_table;
  logic [63:0] head_row;

  ege_index_port dut (
    .clk(clk),
    .rst_n(rst_n),
    .idx_valid(idx_valid),
    .idx_ready(idx_ready),
    .idx_data(idx_data),
    .head_valid(head_valid),
    .head_lane_valid(head_lane_valid),
    .head_table(head_table),
    .head_row(head_row),
    .head_take(head_take)
  );

  // first cycle in reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The head's table fields are read inside the port, because the head itself is
  // not an output.
  logic [7:0] head_fields;

  assign head_fields = {dut.head[72:69], dut.head[35:32]};

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end

    // steering takes only a valid head
    assume (!head_take || head_valid);

    if (reset_seen && head_valid) begin
      assert (head_table == head_fields);
    end
  end

endmodule
