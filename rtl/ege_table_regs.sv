// Per-table directory base, row base, row count and enable
//
// A core-domain write from the ring master node loads one 32-bit field of one table. The
// register address is {2'b00, table, field}, and addresses with a nonzero top pair are
// ignored. Every field loads through its own write enable and clears in reset.
module ege_table_regs
  import ege_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          wr_valid,
  input  logic [7:0]                    wr_addr,
  input  logic [31:0]                   wr_data,
  output logic [TABLES-1:0][ADDR_W-1:0] dir_base,
  output logic [TABLES-1:0][ADDR_W-1:0] row_base,
  output logic [TABLES-1:0][31:0]       row_count,
  output logic [TABLES-1:0]             table_enable
);

  // register fields
  localparam int FIELD_DIR_BASE = 0;
  localparam int FIELD_ROW_BASE = 1;
  localparam int FIELD_ROW_COUNT = 2;
  localparam int FIELD_UPPER = 3;

  for (genvar index = 0; index < TABLES; index++) begin : g_table
    logic [3:0] write;

    for (genvar field = 0; field < 4; field++) begin : g_field
      assign write[field] = wr_valid & (wr_addr == {2'b00, index[3:0], field[1:0]});
    end

    logic [31:0] dir_base_low_q;
    logic [31:0] row_base_low_q;
    logic [31:0] row_count_q;
    logic [7:0]  dir_base_high_q;
    logic [7:0]  row_base_high_q;
    logic        enable_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dir_base_low_q <= '0;
      end else if (write[FIELD_DIR_BASE]) begin
        dir_base_low_q <= wr_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_base_low_q <= '0;
      end else if (write[FIELD_ROW_BASE]) begin
        row_base_low_q <= wr_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_count_q <= '0;
      end else if (write[FIELD_ROW_COUNT]) begin
        row_count_q <= wr_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        row_base_high_q <= '0;
        dir_base_high_q <= '0;
      end else if (write[FIELD_UPPER]) begin
        enable_q <= wr_data[31];
        row_base_high_q <= wr_data[15:8];
        dir_base_high_q <= wr_data[7:0];
      end
    end

    assign dir_base[index] = {dir_base_high_q, dir_base_low_q};
    assign row_base[index] = {row_base_high_q, row_base_low_q};
    assign row_count[index] = row_count_q;
    assign table_enable[index] = enable_q;
  end

endmodule
