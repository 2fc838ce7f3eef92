// Mistle-EGE top-level testbench
`timescale 1ns/1ps

module ege_tb;
  import ege_tb_pkg::*;

  // clocks
  real  period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd phase so that its edges walk across the core cycle
  initial begin
    ring_clk = 0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // design ports
  logic          idx_valid;
  logic          idx_ready;
  logic [127:0]  idx_data;
  logic [7:0]    axi_arvalid;
  logic [7:0]    axi_arready;
  logic [47:0]   axi_arid;
  logic [319:0]  axi_araddr;
  logic [63:0]   axi_arlen;
  logic [23:0]   axi_arsize;
  logic [15:0]   axi_arburst;
  logic [7:0]    axi_rvalid;
  logic [7:0]    axi_rready;
  logic [47:0]   axi_rid;
  logic [1023:0] axi_rdata;
  logic [15:0]   axi_rresp;
  logic [7:0]    axi_rlast;
  logic [7:0]    tile_valid;
  logic [7:0]    tile_ready;
  logic [1023:0] tile_data;
  logic [127:0]  tile_scale;
  logic [7:0]    tile_poison;
  logic [7:0]    tile_last;
  logic          ring_in_valid;
  logic [31:0]   ring_in_data;
  logic          ring_out_valid;
  logic [31:0]   ring_out_data;
  logic          scan_en;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  ege_top dut (.*);

  // bench side
  ege_tb_index_driver u_index (
    .clk,
    .rst_n,
    .idx_valid,
    .idx_ready,
    .idx_data
  );

  ege_tb_scoreboard u_scoreboard (.*);

  ege_tb_ring_host u_ring (
    .ring_clk,
    .ring_rst_n,
    .ring_in_valid,
    .ring_in_data,
    .ring_out_valid,
    .ring_out_data
  );

  for (genvar k = 0; k < SLICES; k++) begin : gen_memory
    ege_tb_axi_mem #(
      .SLICE(k)
    ) u_memory (
      .clk,
      .rst_n,
      .arvalid(axi_arvalid[k]),
      .arready(axi_arready[k]),
      .arid(axi_arid[6 * k +: 6]),
      .araddr(axi_araddr[40 * k +: 40]),
      .arlen(axi_arlen[8 * k +: 8]),
      .arsize(axi_arsize[3 * k +: 3]),
      .arburst(axi_arburst[2 * k +: 2]),
      .rvalid(axi_rvalid[k]),
      .rready(axi_rready[k]),
      .rid(axi_rid[6 * k +: 6]),
      .rdata(axi_rdata[128 * k +: 128]),
      .rresp(axi_rresp[2 * k +: 2]),
      .rlast(axi_rlast[k])
    );
  end

  // cycle count and watchdog
  int unsigned cycles;
  int unsigned watchdog_cycles;

  // A nonzero tile_ready_period raises every tile_ready for one cycle in that many
  int tile_ready_period;

  always @(posedge clk)
    for (int k = 0; k < SLICES; k++)
      if (tile_ready_period > 0)
        tile_ready[k] <= cycles % tile_ready_period == 0;
      else
        tile_ready[k] <= $urandom_range(99) < tile_ready_pct[k];

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycles);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", fail_count);
    $finish;
  endtask

  always @(posedge clk) begin
    cycles++;
    if (cycles == watchdog_cycles) begin
      fail($sformatf("watchdog: the run took more than %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // No port may take a transfer while the logic behind it is in reset. The outputs
  // must be low by the second edge of the reset, since the clock gates take one
  // cycle to open, so the check starts at the third.
  int core_reset_edges;
  int ring_reset_edges;
  logic [7:0] rready_up;
  int unsigned release_cycle;
  int unsigned first_ready_cycles;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges++;
      rready_up = '0;
      release_cycle = cycles;
      first_ready_cycles = 0;
      if (core_reset_edges >= 3 && (idx_ready || axi_arvalid != '0 || axi_rready != '0 || tile_valid != '0))
        fail($sformatf("core reset: idx_ready %b arvalid %b rready %b tile_valid %b", idx_ready, axi_arvalid,
                       axi_rready, tile_valid));
    end else begin
      core_reset_edges = 0;
      if ((rready_up & ~axi_rready) != '0)
        fail($sformatf("axi_rready fell to %b after reset", axi_rready));
      rready_up |= axi_rready;
      if (idx_ready && first_ready_cycles == 0)
        first_ready_cycles = cycles - release_cycle;
    end
  end

  // Edges since rst_n rose, numbered as the specification counts them (the first
  // rising edge with rst_n high is 1), with the edge of each beat taken and of
  // each slice's first tile beat since the last mark
  int unsigned release_edges;
  int unsigned taken_edges [$];
  int unsigned first_tile_edges [SLICES];

  function automatic void mark_edges();
    taken_edges.delete();
    for (int k = 0; k < SLICES; k++)
      first_tile_edges[k] = 0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      release_edges = 0;
      mark_edges();
    end else begin
      release_edges++;
      if (idx_valid && idx_ready)
        taken_edges.push_back(release_edges);
      for (int k = 0; k < SLICES; k++)
        if (tile_valid[k] && first_tile_edges[k] == 0)
          first_tile_edges[k] = release_edges;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_edges++;
      if (ring_reset_edges >= 3 && ring_out_valid)
        fail("ring reset: ring_out_valid is high");
    end else begin
      ring_reset_edges = 0;
    end
  end

  // ------------------------------------------------------------------
  // helpers

  int phase_fails;

  function automatic void phase_start();
    phase_fails = fail_count;
  endfunction

  function automatic void report_check(string name, bit condition, string why);
    if (fail_count != phase_fails)
      check_fail(name, $sformatf("%0d failures in its phase", fail_count - phase_fails));
    else if (!condition)
      check_fail(name, why);
    else
      check_pass(name);
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic void set_memory(int latency_min, int latency_max, int arready_pct, bit reorder,
                                     bit interleave);
    for (int k = 0; k < SLICES; k++) begin
      axi_cfg[k].latency_min = latency_min;
      axi_cfg[k].latency_max = latency_max;
      axi_cfg[k].arready_pct = arready_pct;
      axi_cfg[k].reorder = reorder;
      axi_cfg[k].interleave = interleave;
      axi_cfg[k].pause = 0;
    end
  endfunction

  function automatic void set_tile_ready(int pct);
    for (int k = 0; k < SLICES; k++)
      tile_ready_pct[k] = pct;
  endfunction

  function automatic string pending_text();
    string text = "";
    for (int k = 0; k < SLICES; k++)
      text = {text, $sformatf(" %0d", u_scoreboard.expected[k].size())};
    return text;
  endfunction

  task automatic drain_tiles(int timeout = 20000);
    int waited = 0;
    while (!u_index.idle() || u_scoreboard.pending() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%0d tiles still missing after %0d cycles, per slice:%s", u_scoreboard.pending(),
                       timeout, pending_text()));
        return;
      end
    end
    core_cycles(4);
  endtask

  // table builders
  function automatic table_t make_table(logic [39:0] dir_base, logic [39:0] row_base, int rows);
    table_t tab;
    tab.enable = 1;
    tab.dir_base = dir_base;
    tab.row_base = row_base;
    tab.row_count = rows;
    return tab;
  endfunction

  function automatic table_t build_packed(logic [39:0] dir_base, logic [39:0] row_base, int rows,
                                          int sum_low, int sum_high);
    logic [31:0] offset = 0;
    for (int r = 0; r < rows; r++) begin
      mem_set_word(dir_base + 40'(4 * r), offset);
      offset += 32'(write_row(row_base + 40'(offset), 16'($urandom), random_widths(sum_low, sum_high), 1));
    end
    mem_set_word(dir_base + 40'(4 * rows), offset);
    return make_table(dir_base, row_base, rows);
  endfunction

  function automatic logic [3:0][3:0] header_widths(logic [39:0] addr);
    logic [3:0][3:0] widths;
    widths[0] = 4'(mem_byte(addr + 2) & 8'h7) + 4'd1;
    widths[1] = 4'((mem_byte(addr + 2) >> 4) & 8'h7) + 4'd1;
    widths[2] = 4'(mem_byte(addr + 3) & 8'h7) + 4'd1;
    widths[3] = 4'((mem_byte(addr + 3) >> 4) & 8'h7) + 4'd1;
    return widths;
  endfunction

  // New rows of the same widths at the same offsets from another base
  function automatic void clone_rows(logic [39:0] dir_base, int rows, logic [39:0] from_base,
                                     logic [39:0] to_base);
    for (int r = 0; r < rows; r++) begin
      logic [39:0] offset = {8'b0, mem_word(dir_base + 40'(4 * r))};
      void'(write_row(to_base + offset, 16'($urandom), header_widths(from_base + offset), 1));
    end
  endfunction

  function automatic void copy_entries(logic [39:0] to_dir, logic [39:0] from_dir, int first, int rows);
    for (int r = 0; r <= rows; r++)
      mem_set_word(to_dir + 40'(4 * r), mem_word(from_dir + 40'(4 * (first + r))));
  endfunction

  // Entries 2i and 2i+1 give row 2i its start and length, and the odd rows are gaps
  function automatic void set_pair(logic [39:0] dir_base, int pair, logic [31:0] start, logic [31:0] length);
    mem_set_word(dir_base + 40'(8 * pair), start);
    mem_set_word(dir_base + 40'(8 * pair + 4), start + length);
  endfunction

  // ring
  table_t staged [TABLES];
  bit     staged_valid [TABLES];

  task automatic settle_node(int hop);
    logic [31:0] status;
    bit ok;
    for (int i = 0; i < 8; i++) begin
      u_ring.read_status(hop, status, ok);
      if (ok && !status[0]) begin
        if (status[1])
          fail($sformatf("ring node %0d reports an overrun", hop));
        return;
      end
    end
    fail($sformatf("ring node %0d stayed busy", hop));
  endtask

  function automatic void stage_field(int table_id, int field, logic [31:0] value);
    void'(u_ring.write(0, table_register(table_id, field), value, RING_WRITE_SPACING));
  endfunction

  // Unused bits of field 3 get random values, since the design must ignore them. A
  // field left out of the mask is not written.
  function automatic void stage_table(int table_id, table_t tab, logic [3:0] fields = 4'b1111);
    for (int field = 0; field < 3; field++)
      if (fields[field])
        stage_field(table_id, field, table_field(tab, field));
    if (fields[3])
      stage_field(table_id, 3, table_field(tab, 3) | {1'b0, 15'($urandom), 16'b0});
    staged[table_id] = tab;
    staged_valid[table_id] = 1;
  endfunction

  task automatic commit_tables();
    u_ring.drain();
    settle_node(0);
    for (int t = 0; t < TABLES; t++)
      if (staged_valid[t]) begin
        shadow[t] = staged[t];
        shadow_two[t] = 0;
        staged_valid[t] = 0;
      end
  endtask

  task automatic program_table(int table_id, table_t tab);
    stage_table(table_id, tab);
    commit_tables();
  endtask

  // traffic
  function automatic void random_traffic(int table_id, int count, int row_limit);
    while (count > 0) begin
      int pattern = $urandom_range(9);
      if (pattern == 0) begin
        void'(u_index.push(0, 0, 0, 0, 0, 0));
      end else if (pattern <= 2) begin
        u_index.push_one(table_id, $urandom_range(row_limit - 1));
        count--;
      end else if (pattern == 3) begin
        void'(u_index.push(0, 0, 0, 1, table_id, $urandom_range(row_limit - 1)));
        count--;
      end else begin
        u_index.push_pair(table_id, $urandom_range(row_limit - 1), table_id, $urandom_range(row_limit - 1));
        count -= 2;
      end
    end
  endfunction

  // One index to each slice in turn, starting at slice 0
  function automatic void push_round(int table_id, logic [31:0] rows [SLICES]);
    u_index.pad_to_slice(0);
    for (int k = 0; k < SLICES; k += 2)
      u_index.push_pair(table_id, rows[k], table_id, rows[k + 1]);
  endfunction

  // resets
  task automatic power_on();
    rst_n = 0;
    ring_rst_n = 0;
    core_cycles(40);
    rst_n = 1;
    ring_rst_n = 1;
    core_cycles(40);
  endtask

  // Both resets at their minimum lengths. A positive ring_lag_ns asserts the ring
  // reset that much after the core reset, and a negative one before it.
  task automatic apply_resets(bit core, bit ring, real ring_lag_ns = 0.0);
    #($urandom_range(999) * period_ns / 1000.0);
    fork
      if (core) begin
        if (ring && ring_lag_ns < 0.0)
          #(-ring_lag_ns);
        rst_n = 0;
        clear_tables();
        #(CORE_RESET_CYCLES * period_ns);
        rst_n = 1;
      end
      if (ring) begin
        if (core && ring_lag_ns > 0.0)
          #(ring_lag_ns);
        ring_rst_n = 0;
        #(RING_RESET_CYCLES * RING_PERIOD_NS);
        ring_rst_n = 1;
      end
    join
  endtask

  // A core reset released mid-cycle, so that the edges after it count exactly
  task automatic core_reset_mid_cycle();
    @(posedge clk);
    #($urandom_range(700, 300) * period_ns / 1000.0);
    rst_n = 0;
    clear_tables();
    #(CORE_RESET_CYCLES * period_ns);
    rst_n = 1;
  endtask

  // The ring gives no backpressure, so the host waits for the node's reset
  // synchronizer to release before the first frame.
  task automatic first_ring_access();
    logic [31:0] status;
    bit ok;
    ring_cycles(RING_FIRST_FRAME);
    u_ring.read_status(0, status, ok);
    if (!ok)
      fail("first ring frame after the ring reset did not come back");
    else if (status[1:0] != 2'b00)
      fail($sformatf("ring node 0 status %h right after the ring reset", status));
  endtask

  // A ring reset released mid-cycle and a write to table 13's field 0 whose header
  // the master node samples at the third ring_clk edge after it, the first at which
  // the node takes words. The host drives a word one edge ahead of its sampling.
  task automatic first_ring_write(logic [31:0] value);
    @(posedge ring_clk);
    #(1.0 + $urandom_range(200) / 100.0);
    ring_rst_n = 0;
    #(RING_RESET_CYCLES * RING_PERIOD_NS);
    ring_rst_n = 1;
    u_ring.idle_cycles(RING_FIRST_FRAME - 1);
    void'(u_ring.write(0, table_register(13, 0), value, 2));
  endtask

  // The first index is offered in the first cycle after the core reset ends
  task automatic first_index_access(int table_id);
    int waited = 0;
    u_index.push_one(table_id, $urandom_range(63));
    while (!u_index.idle()) begin
      @(posedge clk);
      waited++;
      if (waited > 200) begin
        fail("index port did not accept an index within 200 cycles of the core reset");
        return;
      end
    end
  endtask

  // background ring reads while traffic flows
  bit ring_chatter;

  task automatic chatter();
    logic [31:0] status;
    bit ok;
    while (ring_chatter) begin
      u_ring.read_status($urandom_range(RING_NODES - 1), status, ok);
      ring_cycles($urandom_range(6));
    end
  endtask

  // Ring writes that change nothing the traffic sees: table 12's fields 0 to 2 written
  // with the values they hold, which a core reset then clears anyway, and
  // invalidates of slices whose directories are never rewritten
  function automatic void harmless_write(int hop);
    if (hop == 0) begin
      int field = $urandom_range(2);
      void'(u_ring.write(0, table_register(12, field), table_field(shadow[12], field), RING_WRITE_SPACING));
    end else begin
      void'(u_ring.write(hop, 8'h00, 32'h1, RING_WRITE_SPACING));
    end
  endfunction

  task automatic write_chatter();
    while (ring_chatter) begin
      harmless_write($urandom_range(RING_NODES - 1));
      ring_cycles($urandom_range(12, 4));
    end
  endtask

  // A write to table 13's directory base is hit by the resets in ring cycle `offset`
  // of the write, counted from the cycle that drives its header. Traffic then shows
  // whether the old or the new base holds.
  logic [31:0] dir_zero;
  logic [31:0] dir_one;
  logic [31:0] dir_two;
  table_t      crossing_table;

  localparam int CROSSING_CORE_CYCLES = 44;

  task automatic crossing(int offset, bit core, bit ring, output int outcome);
    crossing_at(offset * RING_PERIOD_NS + $urandom_range(400, 10) / 100.0, core, ring, outcome);
  endtask

  // As above, with the resets asserted delay_ns after the edge that drives the header,
  // plus up to one core cycle
  task automatic crossing_at(real delay_ns, bit core, bit ring, output int outcome);
    table_t old_table = shadow[13];
    table_t new_table;
    logic [31:0] rows [SLICES];
    real header_ns;
    int old_hits;
    int new_hits;

    if (core || old_table.dir_base[31:0] != dir_one)
      new_table = table_with_field(crossing_table, 0, dir_one);
    else
      new_table = table_with_field(crossing_table, 0, dir_two);
    @(posedge ring_clk);
    #1;
    header_ns = $realtime + RING_PERIOD_NS - 1;
    void'(u_ring.write(0, table_register(13, 0), new_table.dir_base[31:0], 2));
    #(header_ns - $realtime + delay_ns);
    apply_resets(core, ring);

    if (ring)
      first_ring_access();
    if (core)
      first_index_access(12);
    settle_node(0);

    // After a core reset every table is clear, so the old base is zero
    if (core) begin
      old_table = table_with_field(crossing_table, 0, 32'b0);
      for (int field = 1; field < 4; field++)
        stage_field(13, field, table_field(crossing_table, field));
      stage_table(0, crossing_table_general);
      stage_table(12, crossing_table_general);
      commit_tables();
    end
    drain_tiles();
    shadow[13] = old_table;
    shadow_alt[13] = new_table;
    shadow_two[13] = 1;
    u_scoreboard.clear_alternatives(13);
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < SLICES; k++)
        rows[k] = $urandom_range(63);
      push_round(13, rows);
      for (int k = 0; k < SLICES; k++)
        rows[k] = $urandom_range(1023);
      push_round(12, rows);
      for (int k = 0; k < SLICES; k++)
        rows[k] = $urandom_range(1023);
      push_round(0, rows);
    end
    drain_tiles();

    old_hits = u_scoreboard.alt_a[13];
    new_hits = u_scoreboard.alt_b[13];
    shadow_two[13] = 0;
    if (old_hits > 0 && new_hits == 0) begin
      outcome = 0;
      shadow[13] = old_table;
    end else if (new_hits > 0 && old_hits == 0) begin
      outcome = 1;
      shadow[13] = new_table;
    end else begin
      outcome = 2;
      fail($sformatf("table 13 after a reset %0.2f ns into its write: %0d tiles fit the old base, %0d the new",
                     delay_ns, old_hits, new_hits));
    end
  endtask

  table_t crossing_table_general;

  // A write that reaches the master node during a core reset crosses when the reset ends
  task automatic write_during_core_reset();
    logic [31:0] rows [SLICES];
    #($urandom_range(999) * period_ns / 1000.0);
    rst_n = 0;
    clear_tables();
    ring_cycles(1);
    void'(u_ring.write(0, table_register(13, 0), dir_one, 2));
    ring_cycles(4);
    rst_n = 1;
    first_index_access(12);
    settle_node(0);
    for (int field = 1; field < 4; field++)
      stage_field(13, field, table_field(crossing_table, field));
    stage_table(12, crossing_table_general);
    commit_tables();
    drain_tiles();
    shadow[13] = table_with_field(crossing_table, 0, dir_one);
    for (int k = 0; k < SLICES; k++)
      rows[k] = $urandom_range(63);
    push_round(13, rows);
    drain_tiles();
  endtask

  // Table 13 reads one of three directories. The one at 0 is what a core reset
  // leaves. The ring reset sweep switches between 0x800 and 0x5a5f4000 (aliased to
  // 0xf4000), which share no set bit, so a register that mixes them or was
  // cleared reads a line that no waiting index needs. Tables 0 and 12 share one
  // directory, so a write that lands at the wrong address shows too.
  function automatic void build_crossing_tables();
    crossing_table_general = build_packed(40'h0a000, 40'h70000, 1024, 4, 32);
    void'(build_packed(40'h0f000, 40'h7c000, 128, 4, 32));
    dir_zero = 32'h0000_0000;
    dir_one = 32'h5a5f_4000;
    dir_two = 32'h0000_0800;
    copy_entries({8'b0, dir_zero}, 40'h0f000, 0, 64);
    copy_entries({8'b0, dir_one}, 40'h0f000, 64, 64);
    copy_entries({8'b0, dir_two}, 40'h0f000, 32, 64);
    crossing_table = make_table({8'b0, dir_zero}, 40'h7c000, 64);
  endfunction

  // ------------------------------------------------------------------
  // run 1: sustained workload on directory hits

  localparam int WINDOW_CYCLES = 2048;
  localparam int REGION_ROWS = 512;

  task automatic test_workload();
    logic [3:0][3:0] full_sets [$];
    logic [3:0][3:0] other_sets [$];
    table_t tab;
    int share;
    int unsigned first;
    int start_tiles [SLICES];
    int start_fills [SLICES];
    int window_tiles;
    int stalls = 0;
    int short_slices = 0;
    int figure;
    int latency;
    real start_ns;
    real end_ns;
    bit misses = 0;

    // every width set with w0+w1+w2+w3 = 14..28
    for (int set = 0; set < 4096; set++) begin
      logic [3:0][3:0] widths;
      int sum = 0;
      for (int j = 0; j < 4; j++) begin
        widths[j] = 4'((set >> (3 * j)) & 7) + 4'd1;
        sum += widths[j];
      end
      if (sum == 28)
        full_sets.push_back(widths);
      else if (sum >= 14 && sum < 28)
        other_sets.push_back(widths);
    end
    share = (other_sets.size() + SLICES - 1) / SLICES;

    // Slice k streams its own 512 rows, 64-byte aligned, the 35 sets of 64-byte rows first
    for (int k = 0; k < SLICES; k++)
      for (int j = 0; j < REGION_ROWS; j++) begin
        int r = REGION_ROWS * k + j;
        logic [3:0][3:0] widths;
        if (j < full_sets.size())
          widths = full_sets[j];
        else if (j - full_sets.size() < share && k * share + j - full_sets.size() < other_sets.size())
          widths = other_sets[k * share + j - full_sets.size()];
        else
          widths = random_widths(14, 28);
        mem_set_word(40'h10000 + 40'(4 * r), 32'(64 * r));
        void'(write_row(40'h20000 + 40'(64 * r), 16'($urandom), widths, 1));
      end
    mem_set_word(40'h10000 + 40'(4 * SLICES * REGION_ROWS), 32'(64 * SLICES * REGION_ROWS));
    tab = make_table(40'h10000, 40'h20000, SLICES * REGION_ROWS);
    program_table(0, tab);
    set_memory(32, 32, 100, 0, 0);
    set_tile_ready(100);

    // warm-up, row 16j+15 of each region reads directory lines j and j+1
    u_index.pad_to_slice(0);
    first = u_index.issued;
    for (int i = 0; i < 32 * SLICES; i += 2) begin
      int n = int'(first) + i;
      u_index.push_pair(0, REGION_ROWS * (n % 8) + 16 * ((i / 8) % 32) + 15,
                        0, REGION_ROWS * ((n + 1) % 8) + 16 * ((i / 8) % 32) + 15);
    end
    drain_tiles();

    // stream at two indices a cycle
    u_scoreboard.clear_statistics();
    first = u_index.issued;
    for (int i = 0; i < 2 * (400 + WINDOW_CYCLES + 300); i += 2) begin
      int n = int'(first) + i;
      u_index.push_pair(0, REGION_ROWS * (n % 8) + (i / 8) % REGION_ROWS,
                        0, REGION_ROWS * ((n + 1) % 8) + ((i + 1) / 8) % REGION_ROWS);
    end
    core_cycles(400);

    // steady window
    for (int k = 0; k < SLICES; k++) begin
      start_tiles[k] = u_scoreboard.tiles_done[k];
      start_fills[k] = u_scoreboard.fills[k];
    end
    start_ns = $realtime;
    for (int c = 0; c < WINDOW_CYCLES; c++) begin
      @(posedge clk);
      if (!(idx_valid && idx_ready))
        stalls++;
    end
    end_ns = $realtime;
    window_tiles = 0;
    for (int k = 0; k < SLICES; k++) begin
      int rows = u_scoreboard.tiles_done[k] - start_tiles[k];
      window_tiles += rows;
      if (rows < WINDOW_CYCLES / 4) begin
        short_slices++;
        $display("slice %0d sent %0d tiles in the window, %0d expected", k, rows, WINDOW_CYCLES / 4);
      end
      if (u_scoreboard.fills[k] != start_fills[k])
        misses = 1;
    end
    figure = window_tiles * 1000 / WINDOW_CYCLES;
    $display("FIGURE rows_per_kcycle %0d", figure);
    $display("FIGURE workload_start_ns %0d", int'(start_ns));
    $display("FIGURE workload_end_ns %0d", int'(end_ns));
    if (misses)
      fail("directory fills during the steady window, so the workload did not run on hits");
    drain_tiles();

    // index to tile_last on a hit, fewest cycles per slice
    latency = 0;
    for (int k = 0; k < SLICES; k++)
      if (u_scoreboard.least_latency[k] > latency)
        latency = u_scoreboard.least_latency[k];
    $display("hit latency per slice: %0d %0d %0d %0d %0d %0d %0d %0d", u_scoreboard.least_latency[0],
             u_scoreboard.least_latency[1], u_scoreboard.least_latency[2], u_scoreboard.least_latency[3],
             u_scoreboard.least_latency[4], u_scoreboard.least_latency[5], u_scoreboard.least_latency[6],
             u_scoreboard.least_latency[7]);
    $display("FIGURE hit_latency_cycles %0d", latency);

    phase_start();
    report_check("R1", short_slices == 0, $sformatf("%0d slices fell below one row per 4 cycles", short_slices));
    phase_start();
    report_check("R4", stalls == 0, $sformatf("the index port stalled in %0d window cycles", stalls));
  endtask

  // Invalidate every slice's directory cache and wait until each one reports it done
  task automatic invalidate_caches();
    logic [31:0] status;
    bit ok;
    for (int k = 0; k < SLICES; k++)
      void'(u_ring.write(k + 1, 8'h00, 32'h1, 2));
    u_ring.drain();
    for (int k = 0; k < SLICES; k++) begin
      int tries = 0;
      do begin
        u_ring.read_status(k + 1, status, ok);
        tries++;
      end while (ok && status[2] && tries < 20);
      if (!ok || status[2])
        fail($sformatf("slice %0d invalidate still pending after %0d status reads", k, tries));
      settle_node(k + 1);
    end
  endtask

  // Each step is one lookup of line s + 32 * step for every set s in every slice, then a drain
  localparam int CACHE_SETS = 32;

  int set_fills [SLICES][5 * CACHE_SETS];

  task automatic set_steps(int steps [$]);
    logic [31:0] rows [SLICES];
    foreach (steps[j]) begin
      for (int i = 0; i < CACHE_SETS * SLICES; i++) begin
        rows[i % SLICES] = 16 * (i / SLICES + CACHE_SETS * steps[j]) + $urandom_range(14);
        if (i % SLICES == SLICES - 1)
          push_round(1, rows);
      end
      drain_tiles();
    end
  endtask

  // Fills of lines A to E of every set since the phase began. The loop runs over slices and
  // lines as one index, because Verilator unrolls short nested loops into far more code.
  // Mismatches are printed but not failed one by one, so that the check's own line is
  // reached before the bench's failure limit.
  function automatic bit set_fills_added(logic [39:0] dir_base, int want [5]);
    int wrong = 0;
    for (int i = 0; i < SLICES * 5 * CACHE_SETS; i++) begin
      int k = i / (5 * CACHE_SETS);
      int line = i % (5 * CACHE_SETS);
      int added = u_scoreboard.line_fills(k, dir_base + 40'(64 * line)) - set_fills[k][line];
      if (added != want[line / CACHE_SETS]) begin
        wrong++;
        if (wrong <= 8)
          $display("slice %0d set %0d: line %c fetched %0d times, expected %0d", k, line % CACHE_SETS,
                   8'(65 + line / CACHE_SETS), added, want[line / CACHE_SETS]);
      end
    end
    if (wrong > 0)
      $display("%0d of %0d lines fetched a wrong number of times", wrong, SLICES * 5 * CACHE_SETS);
    return wrong == 0;
  endfunction

  // ------------------------------------------------------------------
  // run 2: misses, fills and replay

  task automatic test_misses();
    localparam logic [39:0] DIR = 40'h15000;
    table_t tab;
    logic [31:0] rows [SLICES];
    int fills_before [SLICES];
    int line_fills [SLICES];
    int flagged_before;
    bit refilled = 1;
    bit hits_only = 1;

    tab = build_packed(DIR, 40'h80000, 2560, 4, 32);
    program_table(1, tab);
    set_memory(20, 80, 80, 1, 1);

    // three misses in one set of every slice: lines k, k+32, k+64
    phase_start();
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < SLICES; k++)
        rows[k] = 16 * (k + 32 * round) + $urandom_range(14);
      push_round(1, rows);
    end
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < SLICES; k++)
        rows[k] = 16 * (k + 32 * $urandom_range(2)) + $urandom_range(14);
      push_round(1, rows);
    end
    drain_tiles();
    report_check("three_misses", 1, "");

    // victim refill: lines A and B fill set 8+k, then C and D replace them
    phase_start();
    for (int pass = 0; pass < 2; pass++) begin
      for (int line = 0; line < 2; line++) begin
        for (int k = 0; k < SLICES; k++)
          rows[k] = 16 * (8 + k + 32 * (2 * pass + line)) + $urandom_range(14);
        push_round(1, rows);
      end
      drain_tiles();
    end
    for (int k = 0; k < SLICES; k++)
      fills_before[k] = u_scoreboard.fills[k];
    for (int line = 0; line < 2; line++) begin
      for (int k = 0; k < SLICES; k++)
        rows[k] = 16 * (8 + k + 32 * (2 + line)) + $urandom_range(14);
      push_round(1, rows);
    end
    drain_tiles();
    for (int k = 0; k < SLICES; k++)
      if (u_scoreboard.fills[k] != fills_before[k])
        hits_only = 0;
    report_check("R10", hits_only, "the refilled lines were fetched again instead of hitting");

    // Two lookups wait on a fill that fails, and a later lookup fetches the line again
    phase_start();
    for (int k = 0; k < SLICES; k++)
      beat_resp[beat_key(36'((DIR + 40'(64 * (16 + k))) >> 4) + 36'd1)] = k % 2 ? 2'b11 : 2'b10;
    flagged_before = u_scoreboard.flagged_tiles;
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < SLICES; k++)
        rows[k] = 16 * (16 + k) + 2 + 3 * round;
      push_round(1, rows);
    end
    drain_tiles();
    for (int k = 0; k < SLICES; k++) begin
      line_fills[k] = u_scoreboard.line_fills(k, DIR + 40'(64 * (16 + k)));
      if (line_fills[k] != 1)
        fail($sformatf("slice %0d filled a failing line %0d times for two lookups that waited on one fill", k,
                       line_fills[k]));
      beat_resp.delete(beat_key(36'((DIR + 40'(64 * (16 + k))) >> 4) + 36'd1));
      rows[k] = 16 * (16 + k) + 7;
    end
    push_round(1, rows);
    drain_tiles();
    for (int k = 0; k < SLICES; k++)
      if (u_scoreboard.line_fills(k, DIR + 40'(64 * (16 + k))) != line_fills[k] + 1)
        refilled = 0;
    report_check("R8", refilled && u_scoreboard.flagged_tiles - flagged_before == 2 * SLICES,
                 "the failed line was not fetched again exactly once, or the waiting lookups were not poisoned");

    // last entry of a line, which needs the next line too
    phase_start();
    for (int k = 0; k < SLICES; k++)
      rows[k] = 16 * 24 + 15;
    push_round(1, rows);
    for (int k = 0; k < SLICES; k++)
      rows[k] = 16 * 26 + 3;
    push_round(1, rows);
    for (int k = 0; k < SLICES; k++)
      rows[k] = 16 * 29 + 3;
    push_round(1, rows);
    drain_tiles();
    for (int k = 0; k < SLICES; k++)
      rows[k] = 16 * 26 + 15;
    push_round(1, rows);
    for (int k = 0; k < SLICES; k++)
      rows[k] = 16 * 28 + 15;
    push_round(1, rows);
    for (int k = 0; k < SLICES; k++)
      rows[k] = 16 * 30 + 15;
    push_round(1, rows);
    for (int k = 0; k < SLICES; k++)
      rows[k] = 16 * 31 + 15;
    push_round(1, rows);
    for (int k = 0; k < SLICES; k++)
      rows[k] = 2559;
    push_round(1, rows);
    drain_tiles();
    report_check("last_entry", 1, "");

    // mixed traffic over the whole directory
    phase_start();
    u_index.gap_pct = 10;
    random_traffic(1, 600, 2560);
    drain_tiles();
    u_index.gap_pct = 0;
    report_check("replay", 1, "");

    // Replacement in every set of every slice, from a cleared cache. Lines A to E of set s
    // are lines s, s+32, s+64, s+96 and s+128 of the table. Each step is one lookup per set
    // and drains before the next, so no way is held when a victim is chosen.
    phase_start();
    invalidate_caches();
    for (int i = 0; i < SLICES * 5 * CACHE_SETS; i++)
      set_fills[i / (5 * CACHE_SETS)][i % (5 * CACHE_SETS)] =
        u_scoreboard.line_fills(i / (5 * CACHE_SETS), DIR + 40'(64 * (i % (5 * CACHE_SETS))));

    // A and B take ways 0 and 1 as invalid ways, the hit on A leaves B less recently
    // used, so C replaces B, D replaces A, and C then hits
    set_steps('{0, 1, 0, 2, 3, 2});
    report_check("lru_victim", set_fills_added(DIR, '{1, 1, 1, 1, 0}),
                 "lines A to D were not each fetched exactly once for A, B, A, C, D, C");

    // E's fill fails after it has taken D's way, so that way must be invalid and not
    // keep E's tag. The next lookup of E fetches the line again into the same way.
    phase_start();
    for (int set = 0; set < CACHE_SETS; set++)
      beat_resp[beat_key(36'((DIR + 40'(64 * (set + 128))) >> 4) + 36'd2)] = set % 2 ? 2'b11 : 2'b10;
    flagged_before = u_scoreboard.flagged_tiles;
    set_steps('{4});
    for (int set = 0; set < CACHE_SETS; set++)
      beat_resp.delete(beat_key(36'((DIR + 40'(64 * (set + 128))) >> 4) + 36'd2));
    set_steps('{4, 2});
    report_check("failed_fill_victim",
                 set_fills_added(DIR, '{1, 1, 1, 1, 2}) &&
                 u_scoreboard.flagged_tiles - flagged_before == SLICES * CACHE_SETS,
                 "a line whose fill failed over a valid way was not fetched again, or C did not hit");
  endtask

  // ------------------------------------------------------------------
  // run 3: response order, interleaving, 4 KiB splits and arready backpressure

  task automatic test_axi_order();
    localparam logic [39:0] DIR = 40'h18000;
    localparam logic [39:0] BASE = 40'ha0000;
    int interleaves = 0;
    int reorders = 0;
    int stalls = 0;

    // Rows 0..31 straddle a 4 KiB boundary each, and the others sit inside the pages
    for (int i = 0; i < 256; i++) begin
      logic [3:0][3:0] widths = random_widths(4, 32);
      int length = row_length(widths);
      logic [31:0] start;
      if (i < 32)
        start = 32'(4096 * (i + 1) - $urandom_range(length - 1, 1));
      else
        start = 32'(4096 * ((i - 32) % 32) + 256 + 96 * ((i - 32) / 32) + $urandom_range(15));
      void'(write_row(BASE + 40'(start), 16'($urandom), widths, 1));
      set_pair(DIR, i, start, 32'(length));

      // Some beats answer SLVERR or DECERR, and some EXOKAY, which is not an error
      if ($urandom_range(99) < 6)
        beat_resp[beat_key(36'((BASE + 40'(start) + 40'($urandom_range(length - 1))) >> 4))] =
          2'($urandom_range(3, 1));
    end
    program_table(2, make_table(DIR, BASE, 512));
    set_memory(5, 100, 40, 1, 1);
    set_tile_ready(90);

    phase_start();
    u_index.gap_pct = 20;
    for (int i = 0; i < 700; i++) begin
      int pattern = $urandom_range(9);
      if (pattern == 0)
        void'(u_index.push(0, 0, 0, 0, 0, 0));
      else if (pattern < 3)
        void'(u_index.push(0, 0, 0, 1, 2, 2 * $urandom_range(255)));
      else
        u_index.push_pair(2, 2 * $urandom_range(255), 2, 2 * $urandom_range(31));
    end
    drain_tiles();
    u_index.gap_pct = 0;
    for (int k = 0; k < SLICES; k++) begin
      interleaves += axi_interleaves[k];
      reorders += axi_reorders[k];
      stalls += axi_ar_stalls[k];
    end
    $display("axi_order: %0d row reads, %0d split at 4 KiB, %0d interleaved beats, %0d reordered bursts, %0d arready stalls, %0d poisoned tiles",
             u_scoreboard.row_reads, u_scoreboard.split_reads, interleaves, reorders, stalls,
             u_scoreboard.poisoned_tiles);
    report_check("split_4k", u_scoreboard.split_reads > 0, "no row was split at a 4 KiB boundary");
    report_check("axi_order", interleaves > 0 && reorders > 0 && stalls > 0,
                 "responses were not interleaved and reordered under backpressure");
  endtask

  // ------------------------------------------------------------------
  // run 4: poison

  task automatic test_poison();
    localparam logic [39:0] DIR = 40'h19000;
    localparam logic [39:0] BASE = 40'hc0000;
    localparam logic [39:0] AWAY = 40'hcf000;
    localparam int PAIRS = 128;
    localparam int ERROR_LINE = 15;
    int kinds [PAIRS];
    int late_poison = 0;
    int unsigned rows [$];
    table_t disabled;

    // Pair i is row 2i. Lengths that are flagged point into a forbidden region.
    for (int i = 0; i < PAIRS; i++) begin
      logic [31:0] start = 32'(128 * i + $urandom_range(15));
      logic [3:0][3:0] widths = random_widths(4, 32);
      int kind = i < 96 ? i % 12 : 0;
      kinds[i] = kind;
      case (kind)
        1: set_pair(DIR, i, 32'(AWAY - BASE) + 32'(64 * i), 32'hffff_ffe0);
        2: set_pair(DIR, i, 32'(AWAY - BASE) + 32'(64 * i), 32'd0);
        3: set_pair(DIR, i, 32'(AWAY - BASE) + 32'(64 * i), 32'd14);
        4: set_pair(DIR, i, 32'(AWAY - BASE) + 32'(64 * i), 32'd74);
        5: set_pair(DIR, i, 32'(AWAY - BASE) + 32'(64 * i), 32'd15);
        6: set_pair(DIR, i, 32'(AWAY - BASE) + 32'(64 * i), 32'd73);
        7: begin
          widths = {4'd3, 4'd4, 4'd3, 4'd4};
          void'(write_row(BASE + 40'(start), 16'($urandom), widths, 1));
          set_pair(DIR, i, start, 32'd40);
        end
        8: begin
          widths = {4'd3, 4'd4, 4'd3, 4'd4};
          void'(write_row(BASE + 40'(start), 16'($urandom), widths, 1));
          set_pair(DIR, i, start, 32'd37);
        end
        9: begin
          widths = {4'd6, 4'd6, 4'd6, 4'd6};
          void'(write_row(BASE + 40'(start), 16'($urandom), widths, 0));
          set_pair(DIR, i, start, 32'd56);
          late_poison++;
        end
        10: begin
          int length = write_row(BASE + 40'(start), 16'($urandom), widths, 1);
          set_pair(DIR, i, start, 32'(length));
          beat_resp[beat_key(36'((BASE + 40'(start) + 40'(length) - 40'd1) >> 4))] = 2'b10;
          late_poison++;
        end
        11: begin
          int length = write_row(BASE + 40'(start), 16'($urandom), widths, 1);
          set_pair(DIR, i, start, 32'(length));
          beat_resp[beat_key(36'((BASE + 40'(start)) >> 4))] = 2'b11;
        end
        default: begin
          int length = write_row(BASE + 40'(start), 16'($urandom), widths, 1);
          set_pair(DIR, i, start, 32'(length));
        end
      endcase
    end
    mem_set_word(DIR + 40'(8 * PAIRS), mem_word(DIR + 40'(8 * PAIRS - 4)));
    forbid(AWAY, 4096);

    // A directory line that always fails, rows 240 to 255
    beat_resp[beat_key(36'((DIR + 40'(64 * ERROR_LINE)) >> 4) + 36'd2)] = 2'b10;

    // Lines past the table's end and the whole disabled table
    forbid(DIR + 40'(4 * (2 * PAIRS + 16)), 4096);
    forbid(DIR + 40'h3_ffff_fffc, 4);
    disabled = build_packed(40'h1a000, 40'hc8000, 64, 4, 32);
    disabled.enable = 0;
    forbid(40'h1a000, 64 * 5);
    forbid(40'hc8000, 4096);

    program_table(3, make_table(DIR, BASE, 2 * PAIRS));
    program_table(4, disabled);
    set_memory(10, 60, 90, 1, 1);

    // requests: every case and many good rows, shuffled
    for (int i = 0; i < PAIRS; i++)
      rows.push_back(2 * i);
    for (int i = 0; i < 200; i++)
      rows.push_back(2 * (96 + $urandom_range(PAIRS - 97)));
    rows.push_back(2 * PAIRS);
    rows.push_back(2 * PAIRS + 1000);
    rows.push_back(32'hffff_ffff);
    for (int i = 0; i < 8; i++)
      rows.push_back(32'h8000_0000 | 32'(i));
    rows.shuffle();

    phase_start();
    u_index.gap_pct = 15;
    foreach (rows[i]) begin
      if (i % 9 == 0)
        u_index.push_one(4, $urandom_range(63));
      u_index.push_one(3, rows[i]);
    end
    drain_tiles();
    u_index.gap_pct = 0;
    $display("poison: %0d tiles, %0d poisoned, %0d of them unfetched", u_scoreboard.tiles_total,
             u_scoreboard.poisoned_tiles, u_scoreboard.flagged_tiles);
    report_check("R2", u_scoreboard.flagged_tiles > 0, "no unfetched poisoned tile was seen");
    report_check("R6", late_poison > 0, "no late poison case ran");
    report_check("no_read_flagged", 1, "");
  endtask

  // ------------------------------------------------------------------
  // run 5: every length 16..72 at every start 0..15

  task automatic test_formats();
    localparam logic [39:0] DIR = 40'h1b000;
    localparam logic [39:0] BASE = 40'hd0000;
    int unsigned rows [$];
    int odd = 0;

    for (int i = 0; i < 16 * 57; i++) begin
      int start = 96 * i + i % 16;
      int length = 16 + i / 16;
      int sum = (length - 8) / 2;
      logic [3:0][3:0] widths = random_widths(sum, sum);
      void'(write_row(BASE + 40'(start), 16'($urandom), widths, 1));
      set_pair(DIR, i, 32'(start), 32'(length));
      if (length % 2)
        odd++;
      rows.push_back(2 * i);
    end
    program_table(5, make_table(DIR, BASE, 2 * 16 * 57));
    set_memory(10, 60, 100, 1, 0);
    rows.shuffle();

    phase_start();
    for (int i = 0; i + 1 < rows.size(); i += 2)
      u_index.push_pair(5, rows[i], 5, rows[i + 1]);
    drain_tiles();
    report_check("formats", u_scoreboard.tiles_total == 16 * 57 && u_scoreboard.poisoned_tiles == odd,
                 $sformatf("%0d tiles with %0d poisoned, expected %0d with %0d", u_scoreboard.tiles_total,
                           u_scoreboard.poisoned_tiles, 16 * 57, odd));

    phase_start();
    wide_rows();
  endtask

  // Rows with high bits set. The row count has bits 31 and 27 set, and the rows below
  // it carry random high bits. The bench memory repeats every 1 MiB, so rows that
  // differ only above bit 17 share their directory entries and data, and a lost high
  // bit shows only in the addresses, which the scoreboard checks in full. The entry
  // address also carries out of its low 20 bits, and the row addresses out of bit 31.
  task automatic wide_rows();
    localparam logic [39:0] DIR = 40'h96_5a3e_0000;
    localparam logic [39:0] BASE = 40'h3c_ffff_f800;
    localparam logic [13:0] COUNT_HIGH = 14'h2297;
    localparam logic [17:0] FIRST = 18'h10000;
    localparam logic [31:0] COUNT = {COUNT_HIGH, FIRST + 18'h20};
    logic [31:0] rows [$];
    logic [31:0] offset = 0;
    int tiles_before = u_scoreboard.tiles_total;
    int poisoned_before = u_scoreboard.poisoned_tiles;
    int bad = 0;

    for (int j = 0; j < 64; j++) begin
      mem_set_word(DIR + 40'(4 * (FIRST + 18'(j))), offset);
      offset += 32'(write_row(BASE + 40'(offset), 16'($urandom), random_widths(14, 32), 1));
    end
    mem_set_word(DIR + 40'(4 * (FIRST + 18'd64)), offset);
    program_table(6, make_table(DIR, BASE, int'(COUNT)));
    set_memory(5, 40, 90, 1, 1);

    // random high bits below the count, the count itself, and each bit of it flipped
    for (int i = 0; i < 160; i++)
      rows.push_back({14'($urandom_range(COUNT_HIGH - 1)), FIRST + 18'($urandom_range(63))});
    rows.push_back({COUNT_HIGH, FIRST + 18'h1f});
    rows.push_back({COUNT_HIGH, FIRST});
    rows.push_back(COUNT);
    rows.push_back({COUNT_HIGH, FIRST + 18'h3f});
    rows.push_back({COUNT_HIGH + 14'd1, FIRST});
    rows.push_back(32'hffff_ffff);
    for (int b = 0; b < 14; b++)
      for (int i = 0; i < 2; i++)
        rows.push_back({COUNT_HIGH ^ 14'(1 << b), FIRST + 18'($urandom_range(63))});
    rows.shuffle();
    foreach (rows[i])
      if (rows[i] >= COUNT)
        bad++;
    for (int i = 0; i + 1 < rows.size(); i += 2)
      u_index.push_pair(6, rows[i], 6, rows[i + 1]);
    drain_tiles();
    report_check("wide_rows", u_scoreboard.tiles_total - tiles_before == rows.size() &&
                 u_scoreboard.poisoned_tiles - poisoned_before == bad,
                 $sformatf("%0d tiles with %0d poisoned, %0d rows at or above the count",
                           u_scoreboard.tiles_total - tiles_before, u_scoreboard.poisoned_tiles - poisoned_before, bad));
  endtask

  // ------------------------------------------------------------------
  // run 6: tile backpressure

  bit backpressure_running;

  task automatic vary_tile_ready();
    while (backpressure_running) begin
      for (int k = 0; k < SLICES; k++)
        tile_ready_pct[k] = $urandom_range(90, 10);
      core_cycles(150);
    end
  endtask

  task automatic test_tile_backpressure();
    bit all_stalled = 1;
    program_table(12, build_packed(40'h0a000, 40'h70000, 1024, 4, 32));
    set_memory(10, 60, 100, 1, 0);

    phase_start();
    backpressure_running = 1;
    fork
      vary_tile_ready();
    join_none
    random_traffic(12, 1000, 1024);
    drain_tiles();
    backpressure_running = 0;
    core_cycles(160);

    // one link held long enough to stop the index stream
    set_tile_ready(100);
    tile_ready_pct[3] = 0;
    for (int i = 0; i < 300; i++)
      u_index.push_pair(12, $urandom_range(1023), 12, $urandom_range(1023));
    core_cycles(600);
    tile_ready_pct[3] = 100;
    drain_tiles();
    for (int k = 0; k < SLICES; k++)
      if (u_scoreboard.stall_cycles[k] == 0)
        all_stalled = 0;
    report_check("tile_backpressure", all_stalled, "some tile link never waited for tile_ready");

    phase_start();
    staging_error_hold();
    phase_start();
    header_mismatch_stream();
  endtask

  // Holds every tile link for long enough that all reads of the queued rows land in
  // staging, then lets the links run
  task automatic stall_links(int cycles);
    int waited = 0;
    set_tile_ready(0);
    while (!u_index.idle() && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!u_index.idle())
      fail("the index stream stopped while the tile links were held");
    core_cycles(cycles);
    set_tile_ready(100);
  endtask

  // A beat that waits at the head of staging must keep its written and error flags.
  // With tile_ready high one cycle in six the decompressor reads at most one beat per
  // tile beat sent, so every staging beat in turn waits at the head for several
  // cycles. Each slice runs 48 rows of four beats, which wraps the staging ring, and
  // every second row has an error response on one of its beats.
  task automatic staging_error_hold();
    localparam logic [39:0] DIR = 40'h1c000;
    localparam logic [39:0] BASE = 40'h40000;
    localparam int ROUNDS = 48;
    localparam int ROWS = ROUNDS * SLICES;
    logic [31:0] rows [SLICES];
    int poisoned_before;

    for (int r = 0; r < ROWS; r++) begin
      mem_set_word(DIR + 40'(4 * r), 32'(64 * r));
      void'(write_row(BASE + 40'(64 * r), 16'($urandom), random_widths(28, 28), 1));
      if (r % 2 == 1)
        beat_resp[beat_key(36'((BASE + 40'(64 * r)) >> 4) + 36'((r / 2) % 4))] = r % 4 == 1 ? 2'b10 : 2'b11;
    end
    mem_set_word(DIR + 40'(4 * ROWS), 32'(64 * ROWS));
    program_table(14, make_table(DIR, BASE, ROWS));
    set_memory(4, 30, 100, 1, 1);
    tile_ready_period = 6;
    poisoned_before = u_scoreboard.poisoned_tiles;

    for (int round = 0; round < ROUNDS; round++) begin
      for (int k = 0; k < SLICES; k++)
        rows[k] = 32'(SLICES * round + k);
      push_round(14, rows);
    end
    drain_tiles();
    tile_ready_period = 0;
    report_check("staging_error_hold", u_scoreboard.poisoned_tiles - poisoned_before == ROWS / 2,
                 $sformatf("%0d of %0d rows with an error response were poisoned",
                           u_scoreboard.poisoned_tiles - poisoned_before, ROWS / 2));
  endtask

  // Rows whose header widths disagree with their directory length, each followed by a
  // good row of five or six beats. A short row whose header claims up to 72 bytes, or
  // a long one whose header claims about 16, must still take exactly its own beats,
  // and the row after it must come out whole. In the first passes the rows queue up in
  // staging behind held links, and in the others the responses come back out of order
  // at full rate, which lets the decompressor read far into the long row while it
  // still unpacks the short one.
  task automatic header_mismatch_stream();
    localparam logic [39:0] DIR = 40'h1e000;
    localparam logic [39:0] BASE = 40'h50000;
    localparam int ROUNDS = 8;
    localparam int PASSES = 6;
    localparam int PAIRS = PASSES * ROUNDS * SLICES;
    logic [31:0] rows [SLICES];
    int poisoned_before;
    int mismatched = 0;

    // Odd rounds hold the good rows. Half of the short rows are one beat at byte 0, and
    // the others start at a byte that changes from round to round and slice to slice,
    // since a header that spans two beats delays the first block by a cycle.
    for (int i = 0; i < PAIRS; i++) begin
      logic [31:0] start = 32'(128 * i + (7 * (i / (2 * SLICES)) + 3 * (i % SLICES)) % 16);
      int length;
      if ((i / SLICES) % 2 == 1) begin
        start = 32'(128 * i + $urandom_range(15, 1));
        length = write_row(BASE + 40'(start), 16'($urandom), random_widths(28, 32), 1);
      end else if ((i / (2 * SLICES)) % 4 == 3) begin
        void'(write_row(BASE + 40'(start), 16'($urandom), random_widths(4, 6), 1));
        length = 2 * $urandom_range(36, 24);
        mismatched++;
      end else if ((i / (2 * SLICES)) % 2 == 0) begin
        start = 32'(128 * i);
        void'(write_row(BASE + 40'(start), 16'($urandom), random_widths(24, 32), 1));
        length = 16;
        mismatched++;
      end else begin
        void'(write_row(BASE + 40'(start), 16'($urandom), random_widths(24, 32), 1));
        length = $urandom_range(32, 16);
        mismatched++;
      end
      set_pair(DIR, i, start, 32'(length));
    end
    mem_set_word(DIR + 40'(8 * PAIRS), mem_word(DIR + 40'(8 * PAIRS - 4)));
    program_table(13, make_table(DIR, BASE, 2 * PAIRS));
    poisoned_before = u_scoreboard.poisoned_tiles;

    for (int pass = 0; pass < PASSES; pass++) begin
      if (pass < 2)
        set_memory(4, 12, 100, 0, 0);
      else
        set_memory(4, 20 * pass, 100, 1, pass % 2);
      for (int round = 0; round < ROUNDS; round++) begin
        for (int k = 0; k < SLICES; k++)
          rows[k] = 32'(2 * (SLICES * (ROUNDS * pass + round) + k));
        push_round(13, rows);
      end
      if (pass < 2)
        stall_links(150 + 50 * pass);
      drain_tiles();
    end
    report_check("header_mismatch", u_scoreboard.poisoned_tiles - poisoned_before == mismatched,
                 $sformatf("%0d tiles poisoned, %0d rows disagree with their headers",
                           u_scoreboard.poisoned_tiles - poisoned_before, mismatched));
  endtask

  // ------------------------------------------------------------------
  // run 7: the register ring

  task automatic test_ring();
    table_t general;
    table_t tab;
    logic [31:0] status;
    logic [31:0] rows [SLICES];
    logic [31:0] first_base;
    logic [31:0] second_base;
    int spacing;
    bit ok;
    bit seen_pending = 1;
    bit cleared = 1;
    int unsigned tag;

    general = build_packed(40'h0a000, 40'h70000, 1024, 4, 32);
    program_table(12, general);
    set_memory(10, 60, 100, 1, 0);

    // status of every node, and frames that no node takes
    phase_start();
    for (int hop = 0; hop < RING_NODES; hop++) begin
      u_ring.read_status(hop, status, ok);
      if (!ok || status != 32'b0)
        fail($sformatf("ring node %0d status %h at rest", hop, status));
    end
    void'(u_ring.write(9, table_register(12, 0), 32'h0, 2));
    void'(u_ring.write(15, table_register(12, 1), 32'h0, 2));
    void'(u_ring.send(ring_header(4'd1, 4'd0, table_register(12, 2)) | 32'h0080_0000, 32'h0, 2));
    void'(u_ring.send(ring_header(4'd2, 4'd12, 8'h00), 32'h1234_5678, 2));
    void'(u_ring.send(ring_header(4'd0, 4'd0, table_register(12, 0)), 32'h0, 2));
    void'(u_ring.send(ring_header(4'd7, 4'd0, table_register(12, 1)), 32'h0, 2));
    u_ring.send_lone_header(ring_header(4'd1, 4'd0, table_register(12, 0)));
    u_ring.idle_cycles(RING_WRITE_SPACING);
    for (int address = 8'h40; address <= 8'hff; address += 13)
      void'(u_ring.write(0, 8'(address), $urandom, RING_WRITE_SPACING));
    u_ring.drain();
    settle_node(0);
    random_traffic(12, 64, 1024);
    drain_tiles();
    report_check("ring_forward", 1, "");

    // R7 finds the smallest spacing at which two writes to one node both land,
    // then writes a whole table at that spacing
    phase_start();
    first_base = 32'h0a000 + 4 * 37;
    second_base = 32'h0a000 + 4 * 5;
    program_table(7, make_table(40'h0a000, 40'h70000, 900));
    spacing = 0;
    for (int closer = RING_WRITE_SPACING + 2; closer >= 3 && spacing == 0; closer--)
      for (int trial = 0; trial < 3 && spacing == 0; trial++) begin
        void'(u_ring.write(0, table_register(7, 0), first_base, closer));
        void'(u_ring.write(0, table_register(7, 0), second_base, 2));
        u_ring.drain();
        ring_cycles(RING_WRITE_SPACING);
        u_ring.read_status(0, status, ok);
        if (!ok)
          fail("status read of node 0 was lost");
        shadow[7].dir_base = {8'b0, status[1] ? first_base : second_base};
        if (status[1])
          spacing = closer + 1;
      end
    $display("FIGURE ring_write_spacing %0d", spacing);
    if (spacing == 0) begin
      fail("no write spacing set the overrun flag");
      spacing = RING_WRITE_SPACING;
    end
    u_ring.read_status(0, status, ok);
    if (!ok || status[1])
      fail($sformatf("node 0 status %h: overrun not cleared by the previous read", status));
    random_traffic(7, 64, 900);
    drain_tiles();
    tab = make_table({8'b0, second_base}, 40'h70000, 850);
    for (int field = 0; field < 4; field++)
      void'(u_ring.write(0, table_register(7, field), table_field(tab, field), spacing));
    u_ring.drain();
    settle_node(0);
    shadow[7] = tab;
    random_traffic(7, 64, 900);
    drain_tiles();

    // a slice node and the master node may take writes back to back
    void'(u_ring.write(0, table_register(7, 2), 32'd800, 2));
    void'(u_ring.write(3, 8'h00, 32'h0, 2));
    u_ring.drain();
    settle_node(0);
    settle_node(3);
    shadow[7].row_count = 800;
    random_traffic(7, 64, 900);
    drain_tiles();
    report_check("R7", spacing == RING_WRITE_SPACING,
                 $sformatf("the specification's spacing is %0d ring cycles, measured %0d", RING_WRITE_SPACING,
                           spacing));

    // R14 rewrites a directory in place and invalidates while a fill is held
    phase_start();
    copy_entries(40'h0c000, 40'h0a000, 0, 256);
    copy_entries(40'h0d000, 40'h0a000, 600, 256);
    program_table(8, make_table(40'h0c000, 40'h70000, 256));
    program_table(9, make_table(40'h0d000, 40'h70000, 256));
    for (int round = 0; round < 8; round++) begin
      for (int k = 0; k < SLICES; k++)
        rows[k] = 32 * round + 4 * k + $urandom_range(3);
      push_round(8, rows);
    end
    drain_tiles();
    copy_entries(40'h0c000, 40'h0a000, 300, 256);
    for (int k = 0; k < SLICES; k++) begin
      axi_cfg[k].pause = 1;
      rows[k] = 16 * k + 3;
    end
    begin
      int fills_before [SLICES];
      int waited = 0;
      bit all_issued = 0;
      for (int k = 0; k < SLICES; k++)
        fills_before[k] = u_scoreboard.fills[k];
      push_round(9, rows);
      while (!all_issued && waited < 400) begin
        @(posedge clk);
        waited++;
        all_issued = 1;
        for (int k = 0; k < SLICES; k++)
          if (u_scoreboard.fills[k] == fills_before[k])
            all_issued = 0;
      end
      if (!all_issued)
        fail("directory fills for table 9 were not issued");
    end
    for (int k = 0; k < SLICES; k++)
      void'(u_ring.write(k + 1, 8'h00, 32'h1, 2));
    u_ring.idle_cycles(RING_WRITE_SPACING);
    void'(u_ring.write(1, 8'h00, 32'h1, 2));
    void'(u_ring.write(6, 8'h00, 32'h1, 2));
    u_ring.drain();
    for (int k = 0; k < SLICES; k++) begin
      u_ring.read_status(k + 1, status, ok);
      if (!ok || !status[2]) begin
        seen_pending = 0;
        fail($sformatf("slice %0d status %h: invalidate pending not shown while a fill is held", k, status));
      end
    end
    for (int k = 0; k < SLICES; k++)
      axi_cfg[k].pause = 0;
    for (int k = 0; k < SLICES; k++) begin
      int tries = 0;
      do begin
        u_ring.read_status(k + 1, status, ok);
        tries++;
      end while (ok && status[2] && tries < 20);
      if (!ok || status[2]) begin
        cleared = 0;
        fail($sformatf("slice %0d invalidate still pending after %0d status reads", k, tries));
      end
      settle_node(k + 1);
    end
    drain_tiles();
    report_check("invalidate_status", seen_pending && cleared, "");
    phase_start();
    for (int round = 0; round < 8; round++) begin
      for (int k = 0; k < SLICES; k++)
        rows[k] = 32 * round + 4 * k + $urandom_range(3);
      push_round(8, rows);
    end
    drain_tiles();
    report_check("R14", 1, "");

    // a table write while indices for that table flow
    phase_start();
    tab = build_packed(40'h0e000, 40'h7c000, 64, 4, 32);
    clone_rows(40'h0e000, 64, 40'h7c000, 40'h7d000);
    program_table(10, tab);
    for (int i = 0; i < 500; i++)
      u_index.push_pair(10, $urandom_range(63), 10, $urandom_range(63));
    while (u_index.beats.size() > 350)
      @(posedge clk);
    u_scoreboard.clear_alternatives(10);
    shadow_alt[10] = tab;
    shadow_alt[10].row_base = 40'h7d000;
    shadow_two[10] = 1;
    void'(u_ring.write(0, table_register(10, 1), 32'h7d000, 2));
    u_ring.drain();
    settle_node(0);
    core_cycles(10);
    shadow[10] = shadow_alt[10];
    shadow_two[10] = 0;
    drain_tiles();
    $display("live table write: %0d tiles used the old row base, %0d the new; last old index %0d, first new %0d",
             u_scoreboard.alt_a[10], u_scoreboard.alt_b[10], u_scoreboard.last_a_n[10], u_scoreboard.first_b_n[10]);
    report_check("table_write_live", u_scoreboard.alt_a[10] > 0 && u_scoreboard.alt_b[10] > 0 &&
                 u_scoreboard.last_a_n[10] < u_scoreboard.first_b_n[10],
                 "indices did not switch once from the old row base to the new one");
  endtask

  // ------------------------------------------------------------------
  // run 8: read latency at the staging cover

  // Full-rate stream at a fixed read latency, full when every slice kept one row per 4 cycles
  task automatic latency_point(int latency, output bit full);
    localparam int WINDOW = 256;
    int start_tiles [SLICES];
    int least = WINDOW;
    int stalls = 0;
    int settle = 2 * latency + 100;
    set_memory(latency, latency, 100, 0, 0);
    u_index.pad_to_slice(0);
    for (int i = 0; i < 2 * (settle + WINDOW + 100); i += 2)
      u_index.push_pair(11, 128 * (i % 8) + (i / 8) % 128, 11, 128 * ((i + 1) % 8) + ((i + 1) / 8) % 128);
    core_cycles(settle);
    for (int k = 0; k < SLICES; k++)
      start_tiles[k] = u_scoreboard.tiles_done[k];
    for (int c = 0; c < WINDOW; c++) begin
      @(posedge clk);
      if (!(idx_valid && idx_ready))
        stalls++;
    end
    for (int k = 0; k < SLICES; k++)
      if (u_scoreboard.tiles_done[k] - start_tiles[k] < least)
        least = u_scoreboard.tiles_done[k] - start_tiles[k];
    full = least >= WINDOW / 4 && stalls == 0;
    $display("read latency %0d: fewest rows per slice %0d of %0d, %0d stalled index cycles", latency, least,
             WINDOW / 4, stalls);
    drain_tiles();
  endtask

  // The bench measures the largest read latency that keeps full rate by bisection
  // between a latency far inside and one far outside any cover that the sizes allow.
  task automatic test_latency();
    int good = 16;
    int outside = 160;
    bit full;
    // Only 64-byte rows, which fill the staging ring exactly, set the bound
    for (int r = 0; r < 1024; r++) begin
      mem_set_word(40'h08000 + 40'(4 * r), 32'(64 * r));
      void'(write_row(40'h60000 + 40'(64 * r), 16'($urandom), random_widths(28, 28), 1));
    end
    mem_set_word(40'h08000 + 40'(4 * 1024), 32'(64 * 1024));
    program_table(11, make_table(40'h08000, 40'h60000, 1024));
    set_memory(20, 40, 100, 1, 0);

    // warm every slice's nine lines
    u_index.pad_to_slice(0);
    for (int i = 0; i < 64; i += 2)
      u_index.push_pair(11, 128 * (i % 8) + 16 * (i / 8) + 15, 11, 128 * ((i + 1) % 8) + 16 * (i / 8) + 15);
    drain_tiles();

    phase_start();
    latency_point(good, full);
    if (!full)
      fail($sformatf("full rate not held at a read latency of %0d cycles", good));
    latency_point(outside, full);
    if (full)
      fail($sformatf("full rate still held at a read latency of %0d cycles", outside));
    while (outside - good > 1) begin
      int middle = (good + outside) / 2;
      latency_point(middle, full);
      if (full)
        good = middle;
      else
        outside = middle;
    end
    $display("FIGURE staging_cover_cycles %0d", good);
    report_check("R13", good == STAGING_COVER,
                 $sformatf("the specification's bound is %0d cycles, measured %0d", STAGING_COVER, good));
  endtask

  // ------------------------------------------------------------------
  // runs 9 to 11: resets

  // Traffic and ring frames from a random state, then the resets at a random moment.
  // The resets come while a table write and an invalidate of one of the first three
  // slices are in their handshakes, both sent 5 to 9 ring cycles before.
  int busy_resets;

  task automatic random_start(bit core, bit ring, real ring_lag_ns = 0.0);
    set_memory($urandom_range(20, 1), $urandom_range(120, 20), $urandom_range(100, 30), 1'($urandom), 1'($urandom));
    for (int k = 0; k < SLICES; k++)
      tile_ready_pct[k] = $urandom_range(100, 20);
    u_index.gap_pct = $urandom_range(50);
    random_traffic(12, 400, 1024);
    ring_chatter = 1;
    fork
      chatter();
      write_chatter();
    join_none
    core_cycles($urandom_range(600, 30));
    ring_chatter = 0;
    while (u_ring.words.size() > 0)
      @(posedge ring_clk);
    ring_cycles(RING_WRITE_SPACING);
    void'(u_ring.write($urandom_range(3, 1), 8'h00, 32'h1, 2));
    harmless_write(0);
    ring_cycles($urandom_range(9, 5));
    if (u_scoreboard.pending() > 0)
      busy_resets++;
    apply_resets(core, ring, ring_lag_ns);
    u_index.gap_pct = 0;
    set_tile_ready(100);
  endtask

  // Initial credits. After a core reset the beats below wait in the index port until
  // the credits they need are counted, slice k's first at edge 8 + k. A beat is then
  // steered as if the port had taken it at the edge that counts the first credit of
  // the highest slice it needs, or one edge after the beat ahead of it, and its tiles
  // leave as long after that edge as they leave after a beat taken by an idle strip.
  // The same beats sent again once the credits are back give that idle latency.
  // Pattern 0 sends slice 0 alone, the pairs (1,2), (3,4) and (5,6), then slice 7
  // alone, and pattern 1 the pairs (0,1) to (6,7). Between them every slice's credit
  // is the last that some beat waits for, so a slice whose credits come a cycle early
  // or late moves a tile.
  function automatic int credit_beat(int pattern, int slice);
    return pattern == 0 ? (slice + 1) / 2 : slice / 2;
  endfunction

  function automatic int credit_beat_last(int pattern, int beat);
    if (pattern == 1)
      return 2 * beat + 1;
    return 2 * beat < SLICES ? 2 * beat : SLICES - 1;
  endfunction

  function automatic int credit_beats(int pattern);
    return pattern == 0 ? SLICES / 2 + 1 : SLICES / 2;
  endfunction

  function automatic void push_credit_beats(int pattern);
    for (int beat = 0; beat < credit_beats(pattern); beat++) begin
      int last = credit_beat_last(pattern, beat);
      if (pattern == 0 && (beat == 0 || last == SLICES - 1))
        u_index.push_one(FILLER_TABLE, $urandom);
      else
        u_index.push_pair(FILLER_TABLE, $urandom, FILLER_TABLE, $urandom);
    end
  endfunction

  task automatic wait_first_tiles(string what);
    bit all_seen = 0;
    for (int waited = 0; waited < 400 && !all_seen; waited++) begin
      @(posedge clk);
      all_seen = 1;
      for (int k = 0; k < SLICES; k++)
        if (first_tile_edges[k] == 0)
          all_seen = 0;
    end
    if (!all_seen)
      fail($sformatf("%s: not every slice sent a tile within 400 cycles", what));
  endtask

  task automatic credit_start(int pattern);
    int unsigned reset_tiles [SLICES];
    int unsigned reset_taken [$];
    int unsigned steered [SLICES];
    string text = "";

    drain_tiles();
    set_tile_ready(100);
    core_reset_mid_cycle();
    push_credit_beats(pattern);
    wait_first_tiles("initial credits after the reset");
    reset_tiles = first_tile_edges;
    reset_taken = taken_edges;
    drain_tiles();

    // idle reference
    u_index.pad_to_slice(0);
    drain_tiles();
    mark_edges();
    push_credit_beats(pattern);
    wait_first_tiles("initial credits, idle reference");
    drain_tiles();
    if (reset_taken.size() != credit_beats(pattern) || taken_edges.size() != credit_beats(pattern)) begin
      fail($sformatf("credit pattern %0d: %0d and %0d beats taken, %0d sent", pattern, reset_taken.size(),
                     taken_edges.size(), credit_beats(pattern)));
      return;
    end
    if (reset_taken[0] != 4)
      fail($sformatf("the first index beat after the reset was taken at edge %0d, expected 4 since idx_ready rises at the 3rd",
                     reset_taken[0]));

    for (int beat = 0; beat < credit_beats(pattern); beat++) begin
      steered[beat] = 8 + credit_beat_last(pattern, beat);
      if (beat > 0 && steered[beat - 1] + 1 > steered[beat])
        steered[beat] = steered[beat - 1] + 1;
    end
    for (int k = 0; k < SLICES; k++) begin
      int beat = credit_beat(pattern, k);
      int idle_latency = int'(first_tile_edges[k]) - int'(taken_edges[beat]);
      int counted = int'(reset_tiles[k]) - idle_latency;
      text = {text, $sformatf(" %0d", counted)};
      if (counted != int'(steered[beat]))
        fail($sformatf("slice %0d: first tile after the reset at edge %0d, %0d cycles after the edge at which its beat counts as taken, so at edge %0d and not %0d",
                       k, reset_tiles[k], idle_latency, counted, steered[beat]));
    end
    $display("initial credits, pattern %0d: beats steered as if taken at edges%s (slices 0 to 7)", pattern, text);
  endtask

  task automatic test_reset_core();
    int outcomes [3];
    int accepted [SLICES];
    bit enough = 1;
    int outcome;

    build_crossing_tables();
    program_table(12, crossing_table_general);

    // mid-traffic from random states, first access right after
    phase_start();
    busy_resets = 0;
    for (int run = 0; run < 3; run++) begin
      random_start(1, 0);
      first_index_access(12);
      drain_tiles();
      ring_chatter = 0;
      u_ring.drain();
      program_table(12, crossing_table_general);
      for (int hop = 1; hop < RING_NODES; hop++)
        settle_node(hop);
      random_traffic(12, 100, 1024);
      drain_tiles();
    end
    report_check("reset_core_traffic", busy_resets == 3,
                 $sformatf("only %0d of 3 resets came with tiles outstanding", busy_resets));

    // the first index and the initial credits, to the edge
    phase_start();
    credit_start(0);
    credit_start(1);
    report_check("credit_start", 1, "");

    // Credits: a held invalidate stops every lookup, so each slice takes its FIFO's worth
    // and what its pipeline holds. The stream stops at the first full slice, so later
    // slices in the round may show one index fewer.
    phase_start();
    apply_resets(1, 0);
    first_index_access(12);
    drain_tiles();
    program_table(12, crossing_table_general);
    set_memory(10, 40, 0, 1, 0);
    for (int k = 0; k < SLICES; k++)
      accepted[k] = 0;
    begin
      logic [31:0] rows [SLICES];
      int last_count;
      int quiet = 0;
      for (int k = 0; k < SLICES; k++)
        rows[k] = 16 * k + 5;
      push_round(12, rows);
      core_cycles(100);
      for (int k = 0; k < SLICES; k++)
        void'(u_ring.write(k + 1, 8'h00, 32'h1, 2));
      u_ring.drain();
      ring_cycles(4);
      for (int i = 0; i < 3 * SLICES; i++) begin
        for (int k = 0; k < SLICES; k++)
          rows[k] = 16 * (8 + i) + k;
        push_round(12, rows);
      end
      last_count = u_scoreboard.index_count;
      while (quiet < 300) begin
        @(posedge clk);
        quiet = u_scoreboard.index_count == last_count ? quiet + 1 : 0;
        last_count = u_scoreboard.index_count;
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      accepted[k] = u_scoreboard.expected[k].size() - 1;
      if (accepted[k] < CREDITS)
        enough = 0;
    end
    $display("credits: indices taken per slice behind a held lookup: %0d %0d %0d %0d %0d %0d %0d %0d", accepted[0],
             accepted[1], accepted[2], accepted[3], accepted[4], accepted[5], accepted[6], accepted[7]);
    set_memory(10, 40, 100, 1, 0);
    drain_tiles();
    report_check("credits", enough, "a slice took fewer than eight indices");

    // core reset in each ring cycle of a table write
    phase_start();
    program_table(13, crossing_table);
    outcomes = '{0, 0, 0};
    for (int offset = 0; offset < 14; offset++) begin
      crossing(offset, 1, 0, outcome);
      outcomes[outcome]++;
    end
    $display("core reset across a table write: %0d old, %0d new", outcomes[0], outcomes[1]);
    report_check("reset_core_crossing", outcomes[0] > 0 && outcomes[1] > 0,
                 "the sweep did not reach both sides of the write");

    // The core reset in each core cycle of a table write, from the edge that drives
    // its header until the node's busy flag has cleared, about 35 ns later
    phase_start();
    outcomes = '{0, 0, 0};
    begin
      string text = "";
      for (int cycle = 0; cycle < CROSSING_CORE_CYCLES; cycle++) begin
        crossing_at(cycle * period_ns, 1, 0, outcome);
        outcomes[outcome]++;
        text = {text, outcome == 0 ? "o" : outcome == 1 ? "n" : "x"};
      end
      $display("core reset in each core cycle of a table write (n new, o old): %s", text);
    end
    report_check("reset_core_each_cycle", outcomes[0] > 0 && outcomes[1] > 0,
                 "the sweep did not reach both sides of the write");
    phase_start();
    write_during_core_reset();
    report_check("reset_core_write_waits", 1, "");
    $display("FIGURE first_ready_cycles %0d", first_ready_cycles);

    phase_start();
    tables_after_reset();
    report_check("reset_clears_tables", 1, "");
  endtask

  // Eight indices to every table, rows below the limit
  function automatic void every_table(int row_limit);
    for (int t = 0; t < TABLES; t++)
      for (int i = 0; i < 4; i++)
        u_index.push_pair(t, $urandom_range(row_limit - 1), t, $urandom_range(row_limit - 1));
  endfunction

  // A core reset clears every field of every table. The sixteen tables are first used
  // with all four fields set. After each reset below, indices go to every table before
  // any write and must find it disabled. The tables are then written again with one
  // field left at its reset value, and traffic shows that this field reads 0.
  task automatic tables_after_reset();
    localparam logic [39:0] ZERO_BASE_DIR = 40'h0c000;

    // the directory at 0 again, with offsets from row base 0
    for (int r = 0; r <= 64; r++)
      mem_set_word(ZERO_BASE_DIR + 40'(4 * r), mem_word(40'(4 * r)) + 32'h7c000);

    for (int t = 0; t < TABLES; t++)
      stage_table(t, make_table({8'(8'h30 + t), 32'h0a000}, {8'(8'h50 + t), 32'h70000}, 1024 - t));
    commit_tables();
    every_table(1009);
    drain_tiles();

    for (int field = 0; field < 3; field++) begin
      apply_resets(1, 0);
      every_table(1024);
      drain_tiles();
      for (int t = 0; t < TABLES; t++) begin
        case (field)
          0: stage_table(t, make_table({8'(8'h40 + t), 32'h0}, {8'(8'h60 + t), 32'h7c000}, 64), 4'b1110);
          1: stage_table(t, make_table({8'(8'h40 + t), 32'h0c000}, {8'(8'h60 + t), 32'h0}, 64), 4'b1101);
          default: stage_table(t, make_table({8'(8'h40 + t), 32'h0}, {8'(8'h60 + t), 32'h0}, 0), 4'b1000);
        endcase
      end
      commit_tables();
      every_table(64);
      drain_tiles();
    end
  endtask

  task automatic test_reset_ring();
    int outcomes [3];
    int outcome;

    build_crossing_tables();
    stage_table(0, crossing_table_general);
    stage_table(12, crossing_table_general);
    stage_table(13, table_with_field(crossing_table, 0, dir_two));
    commit_tables();

    // ring reset alone with traffic flowing: the tables keep their values
    phase_start();
    busy_resets = 0;
    for (int run = 0; run < 3; run++) begin
      random_start(0, 1);
      first_ring_access();
      random_traffic(12, 100, 1024);
      random_traffic(13, 40, 64);
      drain_tiles();
      for (int hop = 0; hop < RING_NODES; hop++)
        settle_node(hop);
    end
    report_check("reset_ring_traffic", busy_resets == 3,
                 $sformatf("only %0d of 3 resets came with tiles outstanding", busy_resets));

    // a table write taken at the first ring edge after the reset
    phase_start();
    for (int run = 0; run < 2; run++) begin
      logic [31:0] rows [SLICES];
      table_t next_table;
      next_table = table_with_field(shadow[13], 0, shadow[13].dir_base[31:0] == dir_one ? dir_two : dir_one);
      first_ring_write(next_table.dir_base[31:0]);
      u_ring.drain();
      settle_node(0);
      shadow[13] = next_table;
      for (int k = 0; k < SLICES; k++)
        rows[k] = $urandom_range(63);
      push_round(13, rows);
      drain_tiles();
    end
    report_check("ring_first_write", 1, "");

    // R3 puts a ring reset in each ring cycle of a table write
    phase_start();
    outcomes = '{0, 0, 0};
    for (int offset = 0; offset < 14; offset++) begin
      crossing(offset, 0, 1, outcome);
      outcomes[outcome]++;
    end
    $display("ring reset across a table write: %0d old, %0d new", outcomes[0], outcomes[1]);
    report_check("R3", outcomes[0] > 0 && outcomes[1] > 0, "the sweep did not reach both sides of the write");
  endtask

  task automatic test_reset_both();
    int outcomes [3];
    int outcome;

    build_crossing_tables();
    program_table(12, crossing_table_general);

    // Together, then the ring reset 5 ns after the core's and 10 ns before it, so
    // that each domain leaves reset while the other is still in it
    phase_start();
    busy_resets = 0;
    for (int run = 0; run < 3; run++) begin
      random_start(1, 1, run == 0 ? 0.0 : run == 1 ? 5.0 : -10.0);
      fork
        first_ring_access();
        first_index_access(12);
      join
      drain_tiles();
      u_ring.drain();
      program_table(12, crossing_table_general);
      for (int hop = 1; hop < RING_NODES; hop++)
        settle_node(hop);
      random_traffic(12, 100, 1024);
      drain_tiles();
    end
    report_check("reset_both_traffic", busy_resets == 3,
                 $sformatf("only %0d of 3 resets came with tiles outstanding", busy_resets));

    phase_start();
    program_table(13, crossing_table);
    outcomes = '{0, 0, 0};
    for (int offset = 0; offset < 14; offset++) begin
      crossing(offset, 1, 1, outcome);
      outcomes[outcome]++;
    end
    $display("both resets across a table write: %0d old, %0d new", outcomes[0], outcomes[1]);
    report_check("reset_both_crossing", 1, "");
  endtask

  // ------------------------------------------------------------------
  // run 12: reference-model case

  logic [31:0]  case_counts [2];
  logic [31:0]  case_registers [64];
  logic [127:0] case_beats [16384];

  task automatic replay_case(string name);
    string folder = {"tests/cases/", name};
    int file;

    foreach (case_counts[i])
      case_counts[i] = '0;
    file = $fopen({folder, "/count.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("reference-model case %s is missing", folder));
      return;
    end
    $fclose(file);
    $readmemh({folder, "/count.hex"}, case_counts);
    if (case_counts[0] == 0 || case_counts[0] > 16384 || case_counts[1] > 16384) begin
      fail($sformatf("case %s: %0d beats and %0d indices do not fit the bench", name, case_counts[0],
                     case_counts[1]));
      return;
    end
    for (int i = 0; i < MEM_BEATS; i++)
      mem[i] = '0;
    $readmemh({folder, "/mem.hex"}, mem);
    $readmemh({folder, "/tables.hex"}, case_registers);
    $readmemh({folder, "/index.hex"}, case_beats, 0, case_counts[0] - 1);
    $readmemh({folder, "/expect.hex"}, case_expect, 0, case_counts[1] - 1);

    // Each case counts its indices from reset
    apply_resets(1, 0);
    core_cycles(8);
    for (int t = 0; t < TABLES; t++) begin
      table_t tab = '0;
      for (int field = 0; field < 4; field++)
        tab = table_with_field(tab, field, case_registers[4 * t + field]);
      if (tab != '0)
        stage_table(t, tab);
    end
    commit_tables();
    case_mode = 1;
    case_indices = case_counts[1];
    u_scoreboard.clear_statistics();

    phase_start();
    for (int i = 0; i < case_counts[0]; i++)
      void'(u_index.push(case_beats[i][36], case_beats[i][35:32], case_beats[i][31:0], case_beats[i][100],
                         case_beats[i][99:96], case_beats[i][95:64]));
    drain_tiles(100000);
    case_mode = 0;
    $display("case %s: %0d indices, %0d tiles, %0d poisoned", name, case_counts[1], u_scoreboard.tiles_total,
             u_scoreboard.poisoned_tiles);
    report_check({"case_", name}, u_scoreboard.tiles_total == case_counts[1], "tile count differs from the case's");
  endtask

  // +case= names one case or a comma-separated list
  task automatic test_case_file();
    string names;
    string name = "";
    if (!$value$plusargs("case=%s", names))
      names = "mixed";
    set_memory(5, 100, 70, 1, 1);
    set_tile_ready(80);
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        replay_case(name);
        name = "";
      end else begin
        name = {name, names[i]};
      end
  endtask

  // ------------------------------------------------------------------

  initial begin
    string test;
    int seed;

    cycles = 0;
    watchdog_cycles = 40000;
    fail_count = 0;
    fail_limit = 40;
    case_mode = 0;
    case_indices = 0;
    core_reset_edges = 0;
    ring_reset_edges = 0;
    ring_chatter = 0;
    backpressure_running = 0;
    tile_ready_period = 0;
    scan_en = 0;
    scan_in = '0;
    // Both resets fall just after time 0, ahead of the first clock edge, so
    // that every asynchronous reset sees an edge whatever a gate-level run's
    // random initial state is. Starting low, a synchronizer that powered up
    // released kept its state until the first clock edge.
    rst_n = 1;
    ring_rst_n = 1;
    #0.01;
    rst_n = 0;
    ring_rst_n = 0;
    for (int t = 0; t < TABLES; t++)
      staged_valid[t] = 0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int k = 0; k < SLICES; k++) begin
      axi_interleaves[k] = 0;
      axi_reorders[k] = 0;
      axi_ar_stalls[k] = 0;
    end
    set_memory(8, 30, 100, 1, 0);
    set_tile_ready(100);
    clear_tables();
    mem_clear();
    if (!$value$plusargs("test=%s", test))
      test = "workload";

    power_on();
    u_scoreboard.clear_statistics();
    case (test)
      "workload": test_workload();
      "misses": test_misses();
      "axi_order": test_axi_order();
      "poison": test_poison();
      "formats": test_formats();
      "tile_backpressure": test_tile_backpressure();
      "ring": test_ring();
      "latency": test_latency();
      "reset_core": begin
        watchdog_cycles = 100000;
        test_reset_core();
      end
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "case_file": test_case_file();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
