// Index stream input stage
//
// Both lanes of idx_data are captured in a plain port register every cycle, and a beat is
// taken from it when it was offered while idx_ready was high. Beats that the steering stage
// cannot take at once move into a two-entry queue. idx_ready comes straight from a flop and
// counts the beat that may already be in the port register, so the queue never overflows
// and a stream without stalls passes at one beat a cycle.
module ege_index_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic [127:0] idx_data,
  output logic         head_valid,
  output logic [1:0]   head_lane_valid,
  output logic [7:0]   head_table,
  output logic [63:0]  head_row,
  input  logic         head_take
);

  // lane fields {valid1, table1, row1, valid0, table0, row0}
  localparam int ENTRY_W = 74;

  logic [ENTRY_W-1:0] lanes;

  assign lanes = {idx_data[100:64], idx_data[36:0]};

  // port register
  logic               port_valid_q;
  logic               offered_q;
  logic [ENTRY_W-1:0] port_entry_q;
  logic               arrived;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      offered_q <= 1'b0;
      port_entry_q <= '0;
    end else begin
      port_valid_q <= idx_valid;
      offered_q <= idx_ready;
      port_entry_q <= lanes;
    end
  end

  assign arrived = port_valid_q & offered_q;

  // two-entry queue
  logic [ENTRY_W-1:0] entry_q [2];
  logic               write_ptr_q;
  logic               read_ptr_q;
  logic [1:0]         count_q;
  logic               queued;
  logic               push;
  logic               pop;
  logic [1:0]         count_next;

  assign queued = count_q != 2'd0;
  assign push = arrived & (queued | ~head_take);
  assign pop = head_take & queued;

  always_comb begin
    count_next = count_q;
    if (push & ~pop) begin
      count_next = count_q + 2'd1;
    end else if (pop & ~push) begin
      count_next = count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_q[0] <= '0;
      entry_q[1] <= '0;
      write_ptr_q <= 1'b0;
      read_ptr_q <= 1'b0;
      count_q <= 2'd0;
    end else begin
      if (push) begin
        entry_q[write_ptr_q] <= port_entry_q;
        write_ptr_q <= ~write_ptr_q;
      end
      if (pop) begin
        read_ptr_q <= ~read_ptr_q;
      end
      count_q <= count_next;
    end
  end

  // Ready assumes that a beat arrives whenever ready was high, because the port
  // register is loaded before we know whether idx_valid was set.
  logic ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (count_next == 2'd0) | ((count_next == 2'd1) & ~ready_q);
    end
  end

  assign idx_ready = ready_q;

  // head of the stream
  logic [ENTRY_W-1:0] head;

  assign head = queued ? entry_q[read_ptr_q] : port_entry_q;
  assign head_valid = queued | arrived;
  assign head_lane_valid = {head[73], head[36]};
  assign head_row = {head[68:37], head[31:0]};

  // The head's table fields come from a register of their own, loaded with the
  // next head's fields, so that the table read in the resolve stage starts at a
  // flop and not behind the head select. head_take comes late from the credit
  // check, and idx_data late from the port, so both enter at the last gate.
  logic [7:0] lanes_table;
  logic [7:0] port_table;
  logic [7:0] other_table;
  logic [7:0] take_table;
  logic [7:0] kept_table;
  logic       take_from_lanes;
  logic       next_from_lanes;
  logic [7:0] head_table_q;

  assign lanes_table = {lanes[72:69], lanes[35:32]};
  assign port_table = {port_entry_q[72:69], port_entry_q[35:32]};
  assign other_table = {entry_q[~read_ptr_q][72:69], entry_q[~read_ptr_q][35:32]};

  // With a take the second queue entry is next, or the beat that arrives behind
  // a single one. Without a take the head stays. idx_data is next otherwise.
  assign take_table = count_q[1] ? other_table : port_table;
  assign take_from_lanes = ~count_q[1] & ~(count_q[0] & arrived);
  assign kept_table = head_take ? take_table : head_table_q;
  assign next_from_lanes = head_take ? take_from_lanes : ~head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_table_q <= '0;
    end else begin
      head_table_q <= next_from_lanes ? lanes_table : kept_table;
    end
  end

  assign head_table = head_table_q;

endmodule
