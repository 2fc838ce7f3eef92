// Row queue against a second copy that takes a mutation at one clock gate
module rowq_gate_miter (
  input logic       rst_n_async,
  input logic       scan_en_next,
  input logic       in_valid_next,
  input logic       in_flag_next,
  input logic [3:0] in_start_next,
  input logic [6:0] in_len_next,
  input logic [6:0] in_base_next,
  input logic [2:0] in_beats_next,
  input logic       dq_ready_next
);

  // The reset may fall in any step, so also inside a phase of clk.
  logic clk;

  rowq_gate_clock u_clock (
    .clk(clk)
  );

  // core reset as the slice makes it
  logic rst_n;

  ege_reset_sync u_reset (
    .clk(clk),
    .rst_n_async(rst_n_async),
    .rst_n(rst_n)
  );

  // In the slice every queue input comes from a register on clk (fetch length,
  // staging, fetch and decompressor state), and the decompressor's ready is also
  // gated by the core reset. These registers stand in for them with any values.
  logic       scan_en;
  logic       in_valid;
  logic       in_flag;
  logic [3:0] in_start;
  logic [6:0] in_len;
  logic [6:0] in_base;
  logic [2:0] in_beats;
  logic       ready_q;
  logic       dq_ready;

  always_ff @(posedge clk) begin
    scan_en <= scan_en_next;
    in_valid <= in_valid_next;
    in_flag <= in_flag_next;
    in_start <= in_start_next;
    in_len <= in_len_next;
    in_base <= in_base_next;
    in_beats <= in_beats_next;
    ready_q <= dq_ready_next;
  end

  assign dq_ready = rst_n & ready_q;

  // reference and mutated copies
  logic       ref_in_ready;
  logic       ref_dq_valid;
  logic       ref_dq_flag;
  logic [3:0] ref_dq_start;
  logic [6:0] ref_dq_len;
  logic [6:0] ref_dq_base;
  logic [2:0] ref_dq_beats;
  logic       mut_in_ready;
  logic       mut_dq_valid;
  logic       mut_dq_flag;
  logic [3:0] mut_dq_start;
  logic [6:0] mut_dq_len;
  logic [6:0] mut_dq_base;
  logic [2:0] mut_dq_beats;

  ege_rowq u_ref (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(ref_in_ready),
    .in_flag(in_flag),
    .in_start(in_start),
    .in_len(in_len),
    .in_base(in_base),
    .in_beats(in_beats),
    .dq_valid(ref_dq_valid),
    .dq_ready(dq_ready),
    .dq_flag(ref_dq_flag),
    .dq_start(ref_dq_start),
    .dq_len(ref_dq_len),
    .dq_base(ref_dq_base),
    .dq_beats(ref_dq_beats)
  );

  ege_rowq u_mut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(mut_in_ready),
    .in_flag(in_flag),
    .in_start(in_start),
    .in_len(in_len),
    .in_base(in_base),
    .in_beats(in_beats),
    .dq_valid(mut_dq_valid),
    .dq_ready(dq_ready),
    .dq_flag(mut_dq_flag),
    .dq_start(mut_dq_start),
    .dq_len(mut_dq_len),
    .dq_base(mut_dq_base),
    .dq_beats(mut_dq_beats)
  );

  // first clock edge in reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Queue state of both copies, for the induction. An entry is live from its
  // write until it is read, counted from the read pointer.
  localparam int STORE = ege_pkg::OUTSTANDING - 1;

  logic [STORE-1:0]         ref_rd_sel;
  logic [STORE-1:0]         ref_wr_sel;
  logic [3:0]               ref_count;
  logic [STORE-1:0]         mut_rd_sel;
  logic [STORE-1:0]         mut_wr_sel;
  logic [3:0]               mut_count;
  logic [STORE-1:0][21:0]   ref_store;
  logic [STORE-1:0][21:0]   mut_store;
  logic [21:0]              ref_out_data;
  logic [21:0]              mut_out_data;
  logic [3:0]               read_index;
  logic [3:0]               write_index;
  logic [STORE-1:0]         live;

  assign ref_rd_sel = u_ref.u_queue.rd_sel;
  assign ref_wr_sel = u_ref.u_queue.wr_sel;
  assign ref_count = u_ref.u_queue.count;
  assign mut_rd_sel = u_mut.u_queue.rd_sel;
  assign mut_wr_sel = u_mut.u_queue.wr_sel;
  assign mut_count = u_mut.u_queue.count;
  assign ref_store = u_ref.u_queue.store;
  assign mut_store = u_mut.u_queue.store;
  assign ref_out_data = u_ref.u_queue.out_data;
  assign mut_out_data = u_mut.u_queue.out_data;

  always_comb begin
    read_index = '0;
    write_index = '0;
    for (int i = 0; i < STORE; i++) begin
      if (ref_rd_sel[i]) begin
        read_index = 4'(i);
      end
      if (ref_wr_sel[i]) begin
        write_index = 4'(i);
      end
    end

    for (int i = 0; i < STORE; i++) begin
      live[i] = 32'((i + STORE - int'(read_index)) % STORE) < 32'(ref_count);
    end
  end

  // Outputs are compared at every step of the global clock, so in both phases
  // of clk and whether or not dq_valid is set.
  always_comb begin
`ifndef SCAN_FREE
    assume (!scan_en);
`endif

    if (reset_seen) begin
      in_ready_equal: assert (mut_in_ready == ref_in_ready);
      dq_valid_equal: assert (mut_dq_valid == ref_dq_valid);
      dq_flag_equal: assert (mut_dq_flag == ref_dq_flag);
      dq_start_equal: assert (mut_dq_start == ref_dq_start);
      dq_len_equal: assert (mut_dq_len == ref_dq_len);
      dq_base_equal: assert (mut_dq_base == ref_dq_base);
      dq_beats_equal: assert (mut_dq_beats == ref_dq_beats);

`ifndef PORTS_ONLY
      // induction strengthening
      assert (!rst_n || u_reset.meta);
      assert ($countones(ref_rd_sel) == 1);
      assert ($countones(ref_wr_sel) == 1);
      assert (ref_count <= 4'(STORE));
      assert (32'(write_index) == (32'(read_index) + 32'(ref_count)) % STORE);
      assert (mut_rd_sel == ref_rd_sel);
      assert (mut_wr_sel == ref_wr_sel);
      assert (mut_count == ref_count);
      assert (mut_out_data == ref_out_data);
      for (int i = 0; i < STORE; i++) begin
        if (rst_n && live[i]) begin
          assert (mut_store[i] == ref_store[i]);
        end
      end

      // entry 2 read after a write, which shows that the assertions are reached
      cover (rst_n && u_ref.u_queue.from_store && ref_rd_sel[2]);
`endif
    end
  end

endmodule
