// Mistle-EGE subsystem top
//
// The west end takes the index stream, resolves each index against its table and sends
// it on the request bus to slice n mod 8, holding eight credits per slice so that no
// request waits inside the strip. Read ports enter at the west edge and tile links leave
// at the east edge through register stations, so that every slice sees the same three
// cycles from read port to tile link. Buses that pass a slice run either over it on the
// reserved M6 tracks or through one of its feedthrough lanes.
module ege_top
  import ege_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  input  logic          idx_valid,
  output logic          idx_ready,
  input  logic [127:0]  idx_data,

  output logic [7:0]    axi_arvalid,
  input  logic [7:0]    axi_arready,
  output logic [47:0]   axi_arid,
  output logic [319:0]  axi_araddr,
  output logic [63:0]   axi_arlen,
  output logic [23:0]   axi_arsize,
  output logic [15:0]   axi_arburst,
  input  logic [7:0]    axi_rvalid,
  output logic [7:0]    axi_rready,
  input  logic [47:0]   axi_rid,
  input  logic [1023:0] axi_rdata,
  input  logic [15:0]   axi_rresp,
  input  logic [7:0]    axi_rlast,

  output logic [7:0]    tile_valid,
  input  logic [7:0]    tile_ready,
  output logic [1023:0] tile_data,
  output logic [127:0]  tile_scale,
  output logic [7:0]    tile_poison,
  output logic [7:0]    tile_last,

  input  logic          ring_in_valid,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [31:0]   ring_out_data,

  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // bundles that pass over or through slices, with the bit position of each field
  localparam int R_BITS = 139;
  localparam int R_DATA = 0;
  localparam int R_ID = 128;
  localparam int R_RESP = 134;
  localparam int R_LAST = 136;
  localparam int R_VALID = 137;
  localparam int R_ARREADY = 138;

  localparam int AR_BITS = 56;
  localparam int AR_ID = 0;
  localparam int AR_ADDR = 6;
  localparam int AR_LEN = 46;
  localparam int AR_VALID = 54;
  localparam int AR_RREADY = 55;

  localparam int TILE_BITS = 147;
  localparam int TILE_DATA = 0;
  localparam int TILE_SCALE = 128;
  localparam int TILE_POISON = 144;
  localparam int TILE_LAST = 145;
  localparam int TILE_VALID = 146;

  localparam int R_BEAT_W = R_BITS - 2;
  localparam int AR_PAYLOAD_W = AR_BITS - 2;
  localparam int TILE_PAYLOAD_W = TILE_BITS - 1;

  // first slice east of each pair of channel stations
  localparam int R_MID = 4;
  localparam int TILE_MID = 5;

  // Lane order. East-bound, the R bundle of slice j (over slices 0 to j-1) and the tile
  // bundle of slice j-1 (over slices j to 7) never share a slice, so we give each such
  // pair one set of lanes, slice 7's pair first, bit 0 first. A signal then keeps its lane
  // number along the strip and lane pins line up across every channel. The tile bits past
  // the width of an R bundle always go over. West-bound, the AR bundles come first,
  // farthest slice first, then tile_ready of slice 6 down to slice 0.
  function automatic int r_lane(int slice);
    return (SLICES - 1 - slice) * R_BITS;
  endfunction

  function automatic int tile_lane(int slice);
    return (SLICES - 2 - slice) * R_BITS;
  endfunction

  function automatic int ar_lane(int slice);
    return (SLICES - 1 - slice) * AR_BITS;
  endfunction

  function automatic int ready_lane(int slice, int position);
    return (SLICES - 1 - position) * AR_BITS + position - 1 - slice;
  endfunction

  function automatic int lanes_taken(int lanes, int first, int width);
    if (first >= lanes) begin
      return 0;
    end
    if (lanes - first < width) begin
      return lanes - first;
    end
    return width;
  endfunction

  // Each station area has its own core reset synchronizer, so that no synchronous reset
  // net runs the length of the strip. The areas may leave reset a cycle apart, which is
  // harmless because nothing reaches a station before the first credits have come back.
  logic core_rst_n;
  logic ch34_rst_n;
  logic ch45_rst_n;
  logic east_rst_n;
  logic ring_sync_rst_n;

  ege_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_async(rst_n),
    .rst_n(core_rst_n)
  );

  ege_reset_sync u_ch34_reset (
    .clk(clk),
    .rst_n_async(rst_n),
    .rst_n(ch34_rst_n)
  );

  ege_reset_sync u_ch45_reset (
    .clk(clk),
    .rst_n_async(rst_n),
    .rst_n(ch45_rst_n)
  );

  ege_reset_sync u_east_reset (
    .clk(clk),
    .rst_n_async(rst_n),
    .rst_n(east_rst_n)
  );

  ege_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_async(ring_rst_n),
    .rst_n(ring_sync_rst_n)
  );

  // ring master node and table registers
  logic                  ring_valid [0:SLICES];
  logic [31:0]           ring_data [0:SLICES];
  logic                  table_wr_valid;
  logic [7:0]            table_wr_addr;
  logic [31:0]           table_wr_data;

  ege_ring_node u_ring_master (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .clk(clk),
    .rst_n(core_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data(ring_data[0]),
    .core_wr_valid(table_wr_valid),
    .core_wr_addr(table_wr_addr),
    .core_wr_data(table_wr_data),
    .core_flag(1'b0)
  );

  assign ring_out_valid = ring_valid[SLICES];
  assign ring_out_data = ring_data[SLICES];

  logic [TABLES-1:0][ADDR_W-1:0] dir_base;
  logic [TABLES-1:0][ADDR_W-1:0] row_base;
  logic [TABLES-1:0][31:0]       row_count;
  logic [TABLES-1:0]             table_enable;

  ege_table_regs u_tables (
    .clk(clk),
    .rst_n(core_rst_n),
    .wr_valid(table_wr_valid),
    .wr_addr(table_wr_addr),
    .wr_data(table_wr_data),
    .dir_base(dir_base),
    .row_base(row_base),
    .row_count(row_count),
    .table_enable(table_enable)
  );

  // index port, steering and resolution
  logic        head_valid;
  logic [1:0]  head_lane_valid;
  logic [7:0]  head_table;
  logic [63:0] head_row;
  logic        head_take;

  ege_index_port u_index_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .idx_valid(idx_valid),
    .idx_ready(idx_ready),
    .idx_data(idx_data),
    .head_valid(head_valid),
    .head_lane_valid(head_lane_valid),
    .head_table(head_table),
    .head_row(head_row),
    .head_take(head_take)
  );

  logic [7:0]  credit [0:SLICES-1];
  logic [1:0]  steer_valid;
  logic [5:0]  steer_hop;

  ege_steer u_steer (
    .clk(clk),
    .rst_n(core_rst_n),
    .head_valid(head_valid),
    .head_lane_valid(head_lane_valid),
    .head_take(head_take),
    .credit_return(credit[0]),
    .steer_valid(steer_valid),
    .steer_hop(steer_hop)
  );

  logic [1:0]          req_valid    [0:SLICES-1];
  logic [5:0]          req_hop      [0:SLICES-1];
  logic [1:0]          req_bad      [0:SLICES-1];
  logic [2*ADDR_W-1:0] req_dir_addr [0:SLICES-1];
  logic [2*ADDR_W-1:0] req_row_base [0:SLICES-1];

  ege_resolve u_resolve (
    .clk(clk),
    .rst_n(core_rst_n),
    .head_table(head_table),
    .head_row(head_row),
    .steer_valid(steer_valid),
    .steer_hop(steer_hop),
    .dir_base(dir_base),
    .row_base(row_base),
    .row_count(row_count),
    .table_enable(table_enable),
    .req_valid(req_valid[0]),
    .req_hop(req_hop[0]),
    .req_bad(req_bad[0]),
    .req_dir_addr(req_dir_addr[0]),
    .req_row_base(req_row_base[0])
  );

  // scan chains run through the slices in order
  logic [7:0] scan_chain [0:SLICES];

  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[SLICES];

  // fixed AXI fields
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_axi_fixed
    assign axi_arsize[3*slice +: 3] = AXI_SIZE_16B;
    assign axi_arburst[2*slice +: 2] = AXI_BURST_INCR;
  end

  // bundles at the slice pins, the ports and the channel stations
  wire [R_BITS-1:0]    r_at_port       [0:SLICES-1];
  wire [R_BITS-1:0]    r_at_slice      [0:SLICES-1];
  wire [R_BITS-1:0]    r_at_mid_w      [R_MID:SLICES-1];
  wire [R_BITS-1:0]    r_at_mid_e      [R_MID:SLICES-1];
  wire [AR_BITS-1:0]   ar_at_slice     [0:SLICES-1];
  wire [AR_BITS-1:0]   ar_at_port      [0:SLICES-1];
  wire [AR_BITS-1:0]   ar_at_mid_e     [R_MID:SLICES-1];
  wire [AR_BITS-1:0]   ar_at_mid_w     [R_MID:SLICES-1];
  wire [TILE_BITS-1:0] tile_at_slice   [0:SLICES-1];
  wire [TILE_BITS-1:0] tile_at_port    [0:SLICES-1];
  wire [TILE_BITS-1:0] tile_at_mid_w   [0:TILE_MID-2];
  wire [TILE_BITS-1:0] tile_at_mid_e   [0:TILE_MID-2];
  wire                 tready_at_port  [0:SLICES-1];
  wire                 tready_at_slice [0:SLICES-1];
  wire                 tready_at_mid_e [0:TILE_MID-2];
  wire                 tready_at_mid_w [0:TILE_MID-2];

  // feedthrough lanes of each slice
  wire [LANES_E-1:0] lane_e_in  [0:SLICES-1];
  wire [LANES_E-1:0] lane_e_out [0:SLICES-1];
  wire [LANES_W-1:0] lane_w_in  [0:SLICES-1];
  wire [LANES_W-1:0] lane_w_out [0:SLICES-1];

  // east-bound R bundle of slice j, over slices 0 to j-1
  for (genvar j = 0; j < SLICES; j++) begin : g_r_bus
    localparam int FIRST = r_lane(j);
    localparam int COUNT = lanes_taken(LANES_E, FIRST, R_BITS);

    wire [R_BITS-1:0] at_west [0:j];

    assign at_west[0] = r_at_port[j];
    assign r_at_slice[j] = at_west[j];

    for (genvar k = 0; k < j; k++) begin : g_pass
      wire [R_BITS-1:0] at_east;

      if (COUNT == R_BITS) begin : g_lanes
        assign lane_e_in[k][FIRST +: COUNT] = at_west[k];
        assign at_east = lane_e_out[k][FIRST +: COUNT];
      end else if (COUNT > 0) begin : g_split
        assign lane_e_in[k][FIRST +: COUNT] = at_west[k][COUNT-1:0];
        assign at_east = {at_west[k][R_BITS-1:COUNT], lane_e_out[k][FIRST +: COUNT]};
      end else begin : g_over
        assign at_east = at_west[k];
      end

      if (k + 1 == R_MID) begin : g_station
        assign r_at_mid_w[j] = at_east;
        assign at_west[k + 1] = r_at_mid_e[j];
      end else begin : g_channel
        assign at_west[k + 1] = at_east;
      end
    end
  end

  // east-bound tile bundle of slice m, over slices m+1 to 7
  for (genvar m = 0; m < SLICES; m++) begin : g_tile_bus
    localparam int FIRST = tile_lane(m);
    localparam int COUNT = lanes_taken(LANES_E, FIRST, R_BITS);

    wire [TILE_BITS-1:0] at_east [m:SLICES-1];

    assign at_east[m] = tile_at_slice[m];
    assign tile_at_port[m] = at_east[SLICES-1];

    for (genvar k = m + 1; k < SLICES; k++) begin : g_pass
      wire [TILE_BITS-1:0] at_west;

      if (k == TILE_MID && m < TILE_MID - 1) begin : g_station
        assign tile_at_mid_w[m] = at_east[k - 1];
        assign at_west = tile_at_mid_e[m];
      end else begin : g_channel
        assign at_west = at_east[k - 1];
      end

      if (COUNT > 0) begin : g_split
        assign lane_e_in[k][FIRST +: COUNT] = at_west[COUNT-1:0];
        assign at_east[k] = {at_west[TILE_BITS-1:COUNT], lane_e_out[k][FIRST +: COUNT]};
      end else begin : g_over
        assign at_east[k] = at_west;
      end
    end
  end

  // west-bound AR bundle of slice j, over slices j-1 down to 0
  for (genvar j = 0; j < SLICES; j++) begin : g_ar_bus
    localparam int FIRST = ar_lane(j);
    localparam int COUNT = lanes_taken(LANES_W, FIRST, AR_BITS);

    wire [AR_BITS-1:0] at_west [0:j];

    assign at_west[j] = ar_at_slice[j];
    assign ar_at_port[j] = at_west[0];

    for (genvar k = 0; k < j; k++) begin : g_pass
      wire [AR_BITS-1:0] at_east;

      if (k + 1 == R_MID) begin : g_station
        assign ar_at_mid_e[j] = at_west[k + 1];
        assign at_east = ar_at_mid_w[j];
      end else begin : g_channel
        assign at_east = at_west[k + 1];
      end

      if (COUNT == AR_BITS) begin : g_lanes
        assign lane_w_in[k][FIRST +: COUNT] = at_east;
        assign at_west[k] = lane_w_out[k][FIRST +: COUNT];
      end else if (COUNT > 0) begin : g_split
        assign lane_w_in[k][FIRST +: COUNT] = at_east[COUNT-1:0];
        assign at_west[k] = {at_east[AR_BITS-1:COUNT], lane_w_out[k][FIRST +: COUNT]};
      end else begin : g_over
        assign at_west[k] = at_east;
      end
    end
  end

  // west-bound tile_ready of slice m, over slices 7 down to m+1
  for (genvar m = 0; m < SLICES; m++) begin : g_ready_bus
    wire at_east [m:SLICES-1];

    assign at_east[SLICES-1] = tready_at_port[m];
    assign tready_at_slice[m] = at_east[m];

    for (genvar k = m + 1; k < SLICES; k++) begin : g_pass
      localparam int LANE = ready_lane(m, k);

      wire at_west;

      if (LANE < LANES_W) begin : g_lane
        assign lane_w_in[k][LANE] = at_east[k];
        assign at_west = lane_w_out[k][LANE];
      end else begin : g_over
        assign at_west = at_east[k];
      end

      if (k == TILE_MID && m < TILE_MID - 1) begin : g_station
        assign tready_at_mid_e[m] = at_west;
        assign at_east[k - 1] = tready_at_mid_w[m];
      end else begin : g_channel
        assign at_east[k - 1] = at_west;
      end
    end
  end

  // lanes that no signal takes at this position
  for (genvar k = 0; k < SLICES; k++) begin : g_idle_lanes
    localparam int EAST_USED = lanes_taken(LANES_E, 0, (SLICES - 1) * R_BITS);
    localparam int WEST_USED = lanes_taken(LANES_W, 0, (SLICES - 1 - k) * AR_BITS + k);

    if (EAST_USED < LANES_E) begin : g_east
      assign lane_e_in[k][LANES_E-1:EAST_USED] = '0;
    end

    if (WEST_USED < LANES_W) begin : g_west
      assign lane_w_in[k][LANES_W-1:WEST_USED] = '0;
    end
  end

  // west port stations
  ege_r_stage u_r_west_0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(axi_rvalid[0]),
    .in_beat({axi_rlast[0], axi_rresp[1:0], axi_rid[5:0], axi_rdata[127:0]}),
    .in_ready(axi_rready[0]),
    .out_valid(r_at_port[0][R_VALID]),
    .out_beat(r_at_port[0][R_BEAT_W-1:0]),
    .out_ready(ar_at_port[0][AR_RREADY])
  );

  ege_skid_stage #(.WIDTH(AR_PAYLOAD_W)) u_ar_west_0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(ar_at_port[0][AR_VALID]),
    .in_ready(r_at_port[0][R_ARREADY]),
    .in_data(ar_at_port[0][AR_PAYLOAD_W-1:0]),
    .out_valid(axi_arvalid[0]),
    .out_ready(axi_arready[0]),
    .out_data({axi_arlen[7:0], axi_araddr[39:0], axi_arid[5:0]})
  );

  ege_r_stage u_r_west_1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(axi_rvalid[1]),
    .in_beat({axi_rlast[1], axi_rresp[3:2], axi_rid[11:6], axi_rdata[255:128]}),
    .in_ready(axi_rready[1]),
    .out_valid(r_at_port[1][R_VALID]),
    .out_beat(r_at_port[1][R_BEAT_W-1:0]),
    .out_ready(ar_at_port[1][AR_RREADY])
  );

  ege_skid_stage #(.WIDTH(AR_PAYLOAD_W)) u_ar_west_1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(ar_at_port[1][AR_VALID]),
    .in_ready(r_at_port[1][R_ARREADY]),
    .in_data(ar_at_port[1][AR_PAYLOAD_W-1:0]),
    .out_valid(axi_arvalid[1]),
    .out_ready(axi_arready[1]),
    .out_data({axi_arlen[15:8], axi_araddr[79:40], axi_arid[11:6]})
  );

  ege_r_stage u_r_west_2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(axi_rvalid[2]),
    .in_beat({axi_rlast[2], axi_rresp[5:4], axi_rid[17:12], axi_rdata[383:256]}),
    .in_ready(axi_rready[2]),
    .out_valid(r_at_port[2][R_VALID]),
    .out_beat(r_at_port[2][R_BEAT_W-1:0]),
    .out_ready(ar_at_port[2][AR_RREADY])
  );

  ege_skid_stage #(.WIDTH(AR_PAYLOAD_W)) u_ar_west_2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(ar_at_port[2][AR_VALID]),
    .in_ready(r_at_port[2][R_ARREADY]),
    .in_data(ar_at_port[2][AR_PAYLOAD_W-1:0]),
    .out_valid(axi_arvalid[2]),
    .out_ready(axi_arready[2]),
    .out_data({axi_arlen[23:16], axi_araddr[119:80], axi_arid[17:12]})
  );

  ege_r_stage u_r_west_3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(axi_rvalid[3]),
    .in_beat({axi_rlast[3], axi_rresp[7:6], axi_rid[23:18], axi_rdata[511:384]}),
    .in_ready(axi_rready[3]),
    .out_valid(r_at_port[3][R_VALID]),
    .out_beat(r_at_port[3][R_BEAT_W-1:0]),
    .out_ready(ar_at_port[3][AR_RREADY])
  );

  ege_skid_stage #(.WIDTH(AR_PAYLOAD_W)) u_ar_west_3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(ar_at_port[3][AR_VALID]),
    .in_ready(r_at_port[3][R_ARREADY]),
    .in_data(ar_at_port[3][AR_PAYLOAD_W-1:0]),
    .out_valid(axi_arvalid[3]),
    .out_ready(axi_arready[3]),
    .out_data({axi_arlen[31:24], axi_araddr[159:120], axi_arid[23:18]})
  );

  ege_r_stage u_r_west_4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(axi_rvalid[4]),
    .in_beat({axi_rlast[4], axi_rresp[9:8], axi_rid[29:24], axi_rdata[639:512]}),
    .in_ready(axi_rready[4]),
    .out_valid(r_at_port[4][R_VALID]),
    .out_beat(r_at_port[4][R_BEAT_W-1:0]),
    .out_ready(ar_at_port[4][AR_RREADY])
  );

  ege_skid_stage #(.WIDTH(AR_PAYLOAD_W)) u_ar_west_4 (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(ar_at_port[4][AR_VALID]),
    .in_ready(r_at_port[4][R_ARREADY]),
    .in_data(ar_at_port[4][AR_PAYLOAD_W-1:0]),
    .out_valid(axi_arvalid[4]),
    .out_ready(axi_arready[4]),
    .out_data({axi_arlen[39:32], axi_araddr[199:160], axi_arid[29:24]})
  );

  ege_r_stage u_r_west_5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(axi_rvalid[5]),
    .in_beat({axi_rlast[5], axi_rresp[11:10], axi_rid[35:30], axi_rdata[767:640]}),
    .in_ready(axi_rready[5]),
    .out_valid(r_at_port[5][R_VALID]),
    .out_beat(r_at_port[5][R_BEAT_W-1:0]),
    .out_ready(ar_at_port[5][AR_RREADY])
  );

  ege_skid_stage #(.WIDTH(AR_PAYLOAD_W)) u_ar_west_5 (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(ar_at_port[5][AR_VALID]),
    .in_ready(r_at_port[5][R_ARREADY]),
    .in_data(ar_at_port[5][AR_PAYLOAD_W-1:0]),
    .out_valid(axi_arvalid[5]),
    .out_ready(axi_arready[5]),
    .out_data({axi_arlen[47:40], axi_araddr[239:200], axi_arid[35:30]})
  );

  ege_r_stage u_r_west_6 (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(axi_rvalid[6]),
    .in_beat({axi_rlast[6], axi_rresp[13:12], axi_rid[41:36], axi_rdata[895:768]}),
    .in_ready(axi_rready[6]),
    .out_valid(r_at_port[6][R_VALID]),
    .out_beat(r_at_port[6][R_BEAT_W-1:0]),
    .out_ready(ar_at_port[6][AR_RREADY])
  );

  ege_skid_stage #(.WIDTH(AR_PAYLOAD_W)) u_ar_west_6 (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(ar_at_port[6][AR_VALID]),
    .in_ready(r_at_port[6][R_ARREADY]),
    .in_data(ar_at_port[6][AR_PAYLOAD_W-1:0]),
    .out_valid(axi_arvalid[6]),
    .out_ready(axi_arready[6]),
    .out_data({axi_arlen[55:48], axi_araddr[279:240], axi_arid[41:36]})
  );

  ege_r_stage u_r_west_7 (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(axi_rvalid[7]),
    .in_beat({axi_rlast[7], axi_rresp[15:14], axi_rid[47:42], axi_rdata[1023:896]}),
    .in_ready(axi_rready[7]),
    .out_valid(r_at_port[7][R_VALID]),
    .out_beat(r_at_port[7][R_BEAT_W-1:0]),
    .out_ready(ar_at_port[7][AR_RREADY])
  );

  ege_skid_stage #(.WIDTH(AR_PAYLOAD_W)) u_ar_west_7 (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(ar_at_port[7][AR_VALID]),
    .in_ready(r_at_port[7][R_ARREADY]),
    .in_data(ar_at_port[7][AR_PAYLOAD_W-1:0]),
    .out_valid(axi_arvalid[7]),
    .out_ready(axi_arready[7]),
    .out_data({axi_arlen[63:56], axi_araddr[319:280], axi_arid[47:42]})
  );

  // channel 3|4 stations
  ege_r_stage u_r_mid_4 (
    .clk(clk),
    .rst_n(ch34_rst_n),
    .in_valid(r_at_mid_w[4][R_VALID]),
    .in_beat(r_at_mid_w[4][R_BEAT_W-1:0]),
    .in_ready(ar_at_mid_w[4][AR_RREADY]),
    .out_valid(r_at_mid_e[4][R_VALID]),
    .out_beat(r_at_mid_e[4][R_BEAT_W-1:0]),
    .out_ready(ar_at_mid_e[4][AR_RREADY])
  );

  ege_skid_stage #(.WIDTH(AR_PAYLOAD_W)) u_ar_mid_4 (
    .clk(clk),
    .rst_n(ch34_rst_n),
    .in_valid(ar_at_mid_e[4][AR_VALID]),
    .in_ready(r_at_mid_e[4][R_ARREADY]),
    .in_data(ar_at_mid_e[4][AR_PAYLOAD_W-1:0]),
    .out_valid(ar_at_mid_w[4][AR_VALID]),
    .out_ready(r_at_mid_w[4][R_ARREADY]),
    .out_data(ar_at_mid_w[4][AR_PAYLOAD_W-1:0])
  );

  ege_r_stage u_r_mid_5 (
    .clk(clk),
    .rst_n(ch34_rst_n),
    .in_valid(r_at_mid_w[5][R_VALID]),
    .in_beat(r_at_mid_w[5][R_BEAT_W-1:0]),
    .in_ready(ar_at_mid_w[5][AR_RREADY]),
    .out_valid(r_at_mid_e[5][R_VALID]),
    .out_beat(r_at_mid_e[5][R_BEAT_W-1:0]),
    .out_ready(ar_at_mid_e[5][AR_RREADY])
  );

  ege_skid_stage #(.WIDTH(AR_PAYLOAD_W)) u_ar_mid_5 (
    .clk(clk),
    .rst_n(ch34_rst_n),
    .in_valid(ar_at_mid_e[5][AR_VALID]),
    .in_ready(r_at_mid_e[5][R_ARREADY]),
    .in_data(ar_at_mid_e[5][AR_PAYLOAD_W-1:0]),
    .out_valid(ar_at_mid_w[5][AR_VALID]),
    .out_ready(r_at_mid_w[5][R_ARREADY]),
    .out_data(ar_at_mid_w[5][AR_PAYLOAD_W-1:0])
  );

  ege_r_stage u_r_mid_6 (
    .clk(clk),
    .rst_n(ch34_rst_n),
    .in_valid(r_at_mid_w[6][R_VALID]),
    .in_beat(r_at_mid_w[6][R_BEAT_W-1:0]),
    .in_ready(ar_at_mid_w[6][AR_RREADY]),
    .out_valid(r_at_mid_e[6][R_VALID]),
    .out_beat(r_at_mid_e[6][R_BEAT_W-1:0]),
    .out_ready(ar_at_mid_e[6][AR_RREADY])
  );

  ege_skid_stage #(.WIDTH(AR_PAYLOAD_W)) u_ar_mid_6 (
    .clk(clk),
    .rst_n(ch34_rst_n),
    .in_valid(ar_at_mid_e[6][AR_VALID]),
    .in_ready(r_at_mid_e[6][R_ARREADY]),
    .in_data(ar_at_mid_e[6][AR_PAYLOAD_W-1:0]),
    .out_valid(ar_at_mid_w[6][AR_VALID]),
    .out_ready(r_at_mid_w[6][R_ARREADY]),
    .out_data(ar_at_mid_w[6][AR_PAYLOAD_W-1:0])
  );

  ege_r_stage u_r_mid_7 (
    .clk(clk),
    .rst_n(ch34_rst_n),
    .in_valid(r_at_mid_w[7][R_VALID]),
    .in_beat(r_at_mid_w[7][R_BEAT_W-1:0]),
    .in_ready(ar_at_mid_w[7][AR_RREADY]),
    .out_valid(r_at_mid_e[7][R_VALID]),
    .out_beat(r_at_mid_e[7][R_BEAT_W-1:0]),
    .out_ready(ar_at_mid_e[7][AR_RREADY])
  );

  ege_skid_stage #(.WIDTH(AR_PAYLOAD_W)) u_ar_mid_7 (
    .clk(clk),
    .rst_n(ch34_rst_n),
    .in_valid(ar_at_mid_e[7][AR_VALID]),
    .in_ready(r_at_mid_e[7][R_ARREADY]),
    .in_data(ar_at_mid_e[7][AR_PAYLOAD_W-1:0]),
    .out_valid(ar_at_mid_w[7][AR_VALID]),
    .out_ready(r_at_mid_w[7][R_ARREADY]),
    .out_data(ar_at_mid_w[7][AR_PAYLOAD_W-1:0])
  );

  // channel 4|5 stations
  ege_skid_stage #(.WIDTH(TILE_PAYLOAD_W)) u_tile_mid_0 (
    .clk(clk),
    .rst_n(ch45_rst_n),
    .in_valid(tile_at_mid_w[0][TILE_VALID]),
    .in_ready(tready_at_mid_w[0]),
    .in_data(tile_at_mid_w[0][TILE_PAYLOAD_W-1:0]),
    .out_valid(tile_at_mid_e[0][TILE_VALID]),
    .out_ready(tready_at_mid_e[0]),
    .out_data(tile_at_mid_e[0][TILE_PAYLOAD_W-1:0])
  );

  ege_skid_stage #(.WIDTH(TILE_PAYLOAD_W)) u_tile_mid_1 (
    .clk(clk),
    .rst_n(ch45_rst_n),
    .in_valid(tile_at_mid_w[1][TILE_VALID]),
    .in_ready(tready_at_mid_w[1]),
    .in_data(tile_at_mid_w[1][TILE_PAYLOAD_W-1:0]),
    .out_valid(tile_at_mid_e[1][TILE_VALID]),
    .out_ready(tready_at_mid_e[1]),
    .out_data(tile_at_mid_e[1][TILE_PAYLOAD_W-1:0])
  );

  ege_skid_stage #(.WIDTH(TILE_PAYLOAD_W)) u_tile_mid_2 (
    .clk(clk),
    .rst_n(ch45_rst_n),
    .in_valid(tile_at_mid_w[2][TILE_VALID]),
    .in_ready(tready_at_mid_w[2]),
    .in_data(tile_at_mid_w[2][TILE_PAYLOAD_W-1:0]),
    .out_valid(tile_at_mid_e[2][TILE_VALID]),
    .out_ready(tready_at_mid_e[2]),
    .out_data(tile_at_mid_e[2][TILE_PAYLOAD_W-1:0])
  );

  ege_skid_stage #(.WIDTH(TILE_PAYLOAD_W)) u_tile_mid_3 (
    .clk(clk),
    .rst_n(ch45_rst_n),
    .in_valid(tile_at_mid_w[3][TILE_VALID]),
    .in_ready(tready_at_mid_w[3]),
    .in_data(tile_at_mid_w[3][TILE_PAYLOAD_W-1:0]),
    .out_valid(tile_at_mid_e[3][TILE_VALID]),
    .out_ready(tready_at_mid_e[3]),
    .out_data(tile_at_mid_e[3][TILE_PAYLOAD_W-1:0])
  );

  // east port stations
  ege_skid_stage #(.WIDTH(TILE_PAYLOAD_W)) u_tile_east_0 (
    .clk(clk),
    .rst_n(east_rst_n),
    .in_valid(tile_at_port[0][TILE_VALID]),
    .in_ready(tready_at_port[0]),
    .in_data(tile_at_port[0][TILE_PAYLOAD_W-1:0]),
    .out_valid(tile_valid[0]),
    .out_ready(tile_ready[0]),
    .out_data({tile_last[0], tile_poison[0], tile_scale[15:0], tile_data[127:0]})
  );

  ege_skid_stage #(.WIDTH(TILE_PAYLOAD_W)) u_tile_east_1 (
    .clk(clk),
    .rst_n(east_rst_n),
    .in_valid(tile_at_port[1][TILE_VALID]),
    .in_ready(tready_at_port[1]),
    .in_data(tile_at_port[1][TILE_PAYLOAD_W-1:0]),
    .out_valid(tile_valid[1]),
    .out_ready(tile_ready[1]),
    .out_data({tile_last[1], tile_poison[1], tile_scale[31:16], tile_data[255:128]})
  );

  ege_skid_stage #(.WIDTH(TILE_PAYLOAD_W)) u_tile_east_2 (
    .clk(clk),
    .rst_n(east_rst_n),
    .in_valid(tile_at_port[2][TILE_VALID]),
    .in_ready(tready_at_port[2]),
    .in_data(tile_at_port[2][TILE_PAYLOAD_W-1:0]),
    .out_valid(tile_valid[2]),
    .out_ready(tile_ready[2]),
    .out_data({tile_last[2], tile_poison[2], tile_scale[47:32], tile_data[383:256]})
  );

  ege_skid_stage #(.WIDTH(TILE_PAYLOAD_W)) u_tile_east_3 (
    .clk(clk),
    .rst_n(east_rst_n),
    .in_valid(tile_at_port[3][TILE_VALID]),
    .in_ready(tready_at_port[3]),
    .in_data(tile_at_port[3][TILE_PAYLOAD_W-1:0]),
    .out_valid(tile_valid[3]),
    .out_ready(tile_ready[3]),
    .out_data({tile_last[3], tile_poison[3], tile_scale[63:48], tile_data[511:384]})
  );

  ege_skid_stage #(.WIDTH(TILE_PAYLOAD_W)) u_tile_east_4 (
    .clk(clk),
    .rst_n(east_rst_n),
    .in_valid(tile_at_port[4][TILE_VALID]),
    .in_ready(tready_at_port[4]),
    .in_data(tile_at_port[4][TILE_PAYLOAD_W-1:0]),
    .out_valid(tile_valid[4]),
    .out_ready(tile_ready[4]),
    .out_data({tile_last[4], tile_poison[4], tile_scale[79:64], tile_data[639:512]})
  );

  ege_skid_stage #(.WIDTH(TILE_PAYLOAD_W)) u_tile_east_5 (
    .clk(clk),
    .rst_n(east_rst_n),
    .in_valid(tile_at_port[5][TILE_VALID]),
    .in_ready(tready_at_port[5]),
    .in_data(tile_at_port[5][TILE_PAYLOAD_W-1:0]),
    .out_valid(tile_valid[5]),
    .out_ready(tile_ready[5]),
    .out_data({tile_last[5], tile_poison[5], tile_scale[95:80], tile_data[767:640]})
  );

  ege_skid_stage #(.WIDTH(TILE_PAYLOAD_W)) u_tile_east_6 (
    .clk(clk),
    .rst_n(east_rst_n),
    .in_valid(tile_at_port[6][TILE_VALID]),
    .in_ready(tready_at_port[6]),
    .in_data(tile_at_port[6][TILE_PAYLOAD_W-1:0]),
    .out_valid(tile_valid[6]),
    .out_ready(tile_ready[6]),
    .out_data({tile_last[6], tile_poison[6], tile_scale[111:96], tile_data[895:768]})
  );

  ege_skid_stage #(.WIDTH(TILE_PAYLOAD_W)) u_tile_east_7 (
    .clk(clk),
    .rst_n(east_rst_n),
    .in_valid(tile_at_port[7][TILE_VALID]),
    .in_ready(tready_at_port[7]),
    .in_data(tile_at_port[7][TILE_PAYLOAD_W-1:0]),
    .out_valid(tile_valid[7]),
    .out_ready(tile_ready[7]),
    .out_data({tile_last[7], tile_poison[7], tile_scale[127:112], tile_data[1023:896]})
  );

  // slices
  ege_slice u_slice_0 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1]),
    .req_in_valid(req_valid[0]),
    .req_in_hop(req_hop[0]),
    .req_in_bad(req_bad[0]),
    .req_in_dir_addr(req_dir_addr[0]),
    .req_in_row_base(req_row_base[0]),
    .req_out_valid(req_valid[1]),
    .req_out_hop(req_hop[1]),
    .req_out_bad(req_bad[1]),
    .req_out_dir_addr(req_dir_addr[1]),
    .req_out_row_base(req_row_base[1]),
    .crd_in(credit[1][6:0]),
    .crd_out(credit[0]),
    .axi_arvalid(ar_at_slice[0][AR_VALID]),
    .axi_arready(r_at_slice[0][R_ARREADY]),
    .axi_arid(ar_at_slice[0][AR_ID +: 6]),
    .axi_araddr(ar_at_slice[0][AR_ADDR +: 40]),
    .axi_arlen(ar_at_slice[0][AR_LEN +: 8]),
    .axi_rvalid(r_at_slice[0][R_VALID]),
    .axi_rready(ar_at_slice[0][AR_RREADY]),
    .axi_rid(r_at_slice[0][R_ID +: 6]),
    .axi_rdata(r_at_slice[0][R_DATA +: 128]),
    .axi_rresp(r_at_slice[0][R_RESP +: 2]),
    .axi_rlast(r_at_slice[0][R_LAST]),
    .tile_valid(tile_at_slice[0][TILE_VALID]),
    .tile_ready(tready_at_slice[0]),
    .tile_data(tile_at_slice[0][TILE_DATA +: 128]),
    .tile_scale(tile_at_slice[0][TILE_SCALE +: 16]),
    .tile_poison(tile_at_slice[0][TILE_POISON]),
    .tile_last(tile_at_slice[0][TILE_LAST]),
    .ring_in_valid(ring_valid[0]),
    .ring_in_data(ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data(ring_data[1]),
    .thru_e_in(lane_e_in[0]),
    .thru_e_out(lane_e_out[0]),
    .thru_w_in(lane_w_in[0]),
    .thru_w_out(lane_w_out[0])
  );

  ege_slice u_slice_1 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2]),
    .req_in_valid(req_valid[1]),
    .req_in_hop(req_hop[1]),
    .req_in_bad(req_bad[1]),
    .req_in_dir_addr(req_dir_addr[1]),
    .req_in_row_base(req_row_base[1]),
    .req_out_valid(req_valid[2]),
    .req_out_hop(req_hop[2]),
    .req_out_bad(req_bad[2]),
    .req_out_dir_addr(req_dir_addr[2]),
    .req_out_row_base(req_row_base[2]),
    .crd_in(credit[2][6:0]),
    .crd_out(credit[1]),
    .axi_arvalid(ar_at_slice[1][AR_VALID]),
    .axi_arready(r_at_slice[1][R_ARREADY]),
    .axi_arid(ar_at_slice[1][AR_ID +: 6]),
    .axi_araddr(ar_at_slice[1][AR_ADDR +: 40]),
    .axi_arlen(ar_at_slice[1][AR_LEN +: 8]),
    .axi_rvalid(r_at_slice[1][R_VALID]),
    .axi_rready(ar_at_slice[1][AR_RREADY]),
    .axi_rid(r_at_slice[1][R_ID +: 6]),
    .axi_rdata(r_at_slice[1][R_DATA +: 128]),
    .axi_rresp(r_at_slice[1][R_RESP +: 2]),
    .axi_rlast(r_at_slice[1][R_LAST]),
    .tile_valid(tile_at_slice[1][TILE_VALID]),
    .tile_ready(tready_at_slice[1]),
    .tile_data(tile_at_slice[1][TILE_DATA +: 128]),
    .tile_scale(tile_at_slice[1][TILE_SCALE +: 16]),
    .tile_poison(tile_at_slice[1][TILE_POISON]),
    .tile_last(tile_at_slice[1][TILE_LAST]),
    .ring_in_valid(ring_valid[1]),
    .ring_in_data(ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data(ring_data[2]),
    .thru_e_in(lane_e_in[1]),
    .thru_e_out(lane_e_out[1]),
    .thru_w_in(lane_w_in[1]),
    .thru_w_out(lane_w_out[1])
  );

  ege_slice u_slice_2 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3]),
    .req_in_valid(req_valid[2]),
    .req_in_hop(req_hop[2]),
    .req_in_bad(req_bad[2]),
    .req_in_dir_addr(req_dir_addr[2]),
    .req_in_row_base(req_row_base[2]),
    .req_out_valid(req_valid[3]),
    .req_out_hop(req_hop[3]),
    .req_out_bad(req_bad[3]),
    .req_out_dir_addr(req_dir_addr[3]),
    .req_out_row_base(req_row_base[3]),
    .crd_in(credit[3][6:0]),
    .crd_out(credit[2]),
    .axi_arvalid(ar_at_slice[2][AR_VALID]),
    .axi_arready(r_at_slice[2][R_ARREADY]),
    .axi_arid(ar_at_slice[2][AR_ID +: 6]),
    .axi_araddr(ar_at_slice[2][AR_ADDR +: 40]),
    .axi_arlen(ar_at_slice[2][AR_LEN +: 8]),
    .axi_rvalid(r_at_slice[2][R_VALID]),
    .axi_rready(ar_at_slice[2][AR_RREADY]),
    .axi_rid(r_at_slice[2][R_ID +: 6]),
    .axi_rdata(r_at_slice[2][R_DATA +: 128]),
    .axi_rresp(r_at_slice[2][R_RESP +: 2]),
    .axi_rlast(r_at_slice[2][R_LAST]),
    .tile_valid(tile_at_slice[2][TILE_VALID]),
    .tile_ready(tready_at_slice[2]),
    .tile_data(tile_at_slice[2][TILE_DATA +: 128]),
    .tile_scale(tile_at_slice[2][TILE_SCALE +: 16]),
    .tile_poison(tile_at_slice[2][TILE_POISON]),
    .tile_last(tile_at_slice[2][TILE_LAST]),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3]),
    .thru_e_in(lane_e_in[2]),
    .thru_e_out(lane_e_out[2]),
    .thru_w_in(lane_w_in[2]),
    .thru_w_out(lane_w_out[2])
  );

  ege_slice u_slice_3 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4]),
    .req_in_valid(req_valid[3]),
    .req_in_hop(req_hop[3]),
    .req_in_bad(req_bad[3]),
    .req_in_dir_addr(req_dir_addr[3]),
    .req_in_row_base(req_row_base[3]),
    .req_out_valid(req_valid[4]),
    .req_out_hop(req_hop[4]),
    .req_out_bad(req_bad[4]),
    .req_out_dir_addr(req_dir_addr[4]),
    .req_out_row_base(req_row_base[4]),
    .crd_in(credit[4][6:0]),
    .crd_out(credit[3]),
    .axi_arvalid(ar_at_slice[3][AR_VALID]),
    .axi_arready(r_at_slice[3][R_ARREADY]),
    .axi_arid(ar_at_slice[3][AR_ID +: 6]),
    .axi_araddr(ar_at_slice[3][AR_ADDR +: 40]),
    .axi_arlen(ar_at_slice[3][AR_LEN +: 8]),
    .axi_rvalid(r_at_slice[3][R_VALID]),
    .axi_rready(ar_at_slice[3][AR_RREADY]),
    .axi_rid(r_at_slice[3][R_ID +: 6]),
    .axi_rdata(r_at_slice[3][R_DATA +: 128]),
    .axi_rresp(r_at_slice[3][R_RESP +: 2]),
    .axi_rlast(r_at_slice[3][R_LAST]),
    .tile_valid(tile_at_slice[3][TILE_VALID]),
    .tile_ready(tready_at_slice[3]),
    .tile_data(tile_at_slice[3][TILE_DATA +: 128]),
    .tile_scale(tile_at_slice[3][TILE_SCALE +: 16]),
    .tile_poison(tile_at_slice[3][TILE_POISON]),
    .tile_last(tile_at_slice[3][TILE_LAST]),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data(ring_data[4]),
    .thru_e_in(lane_e_in[3]),
    .thru_e_out(lane_e_out[3]),
    .thru_w_in(lane_w_in[3]),
    .thru_w_out(lane_w_out[3])
  );

  ege_slice u_slice_4 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[4]),
    .scan_out(scan_chain[5]),
    .req_in_valid(req_valid[4]),
    .req_in_hop(req_hop[4]),
    .req_in_bad(req_bad[4]),
    .req_in_dir_addr(req_dir_addr[4]),
    .req_in_row_base(req_row_base[4]),
    .req_out_valid(req_valid[5]),
    .req_out_hop(req_hop[5]),
    .req_out_bad(req_bad[5]),
    .req_out_dir_addr(req_dir_addr[5]),
    .req_out_row_base(req_row_base[5]),
    .crd_in(credit[5][6:0]),
    .crd_out(credit[4]),
    .axi_arvalid(ar_at_slice[4][AR_VALID]),
    .axi_arready(r_at_slice[4][R_ARREADY]),
    .axi_arid(ar_at_slice[4][AR_ID +: 6]),
    .axi_araddr(ar_at_slice[4][AR_ADDR +: 40]),
    .axi_arlen(ar_at_slice[4][AR_LEN +: 8]),
    .axi_rvalid(r_at_slice[4][R_VALID]),
    .axi_rready(ar_at_slice[4][AR_RREADY]),
    .axi_rid(r_at_slice[4][R_ID +: 6]),
    .axi_rdata(r_at_slice[4][R_DATA +: 128]),
    .axi_rresp(r_at_slice[4][R_RESP +: 2]),
    .axi_rlast(r_at_slice[4][R_LAST]),
    .tile_valid(tile_at_slice[4][TILE_VALID]),
    .tile_ready(tready_at_slice[4]),
    .tile_data(tile_at_slice[4][TILE_DATA +: 128]),
    .tile_scale(tile_at_slice[4][TILE_SCALE +: 16]),
    .tile_poison(tile_at_slice[4][TILE_POISON]),
    .tile_last(tile_at_slice[4][TILE_LAST]),
    .ring_in_valid(ring_valid[4]),
    .ring_in_data(ring_data[4]),
    .ring_out_valid(ring_valid[5]),
    .ring_out_data(ring_data[5]),
    .thru_e_in(lane_e_in[4]),
    .thru_e_out(lane_e_out[4]),
    .thru_w_in(lane_w_in[4]),
    .thru_w_out(lane_w_out[4])
  );

  ege_slice u_slice_5 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[5]),
    .scan_out(scan_chain[6]),
    .req_in_valid(req_valid[5]),
    .req_in_hop(req_hop[5]),
    .req_in_bad(req_bad[5]),
    .req_in_dir_addr(req_dir_addr[5]),
    .req_in_row_base(req_row_base[5]),
    .req_out_valid(req_valid[6]),
    .req_out_hop(req_hop[6]),
    .req_out_bad(req_bad[6]),
    .req_out_dir_addr(req_dir_addr[6]),
    .req_out_row_base(req_row_base[6]),
    .crd_in(credit[6][6:0]),
    .crd_out(credit[5]),
    .axi_arvalid(ar_at_slice[5][AR_VALID]),
    .axi_arready(r_at_slice[5][R_ARREADY]),
    .axi_arid(ar_at_slice[5][AR_ID +: 6]),
    .axi_araddr(ar_at_slice[5][AR_ADDR +: 40]),
    .axi_arlen(ar_at_slice[5][AR_LEN +: 8]),
    .axi_rvalid(r_at_slice[5][R_VALID]),
    .axi_rready(ar_at_slice[5][AR_RREADY]),
    .axi_rid(r_at_slice[5][R_ID +: 6]),
    .axi_rdata(r_at_slice[5][R_DATA +: 128]),
    .axi_rresp(r_at_slice[5][R_RESP +: 2]),
    .axi_rlast(r_at_slice[5][R_LAST]),
    .tile_valid(tile_at_slice[5][TILE_VALID]),
    .tile_ready(tready_at_slice[5]),
    .tile_data(tile_at_slice[5][TILE_DATA +: 128]),
    .tile_scale(tile_at_slice[5][TILE_SCALE +: 16]),
    .tile_poison(tile_at_slice[5][TILE_POISON]),
    .tile_last(tile_at_slice[5][TILE_LAST]),
    .ring_in_valid(ring_valid[5]),
    .ring_in_data(ring_data[5]),
    .ring_out_valid(ring_valid[6]),
    .ring_out_data(ring_data[6]),
    .thru_e_in(lane_e_in[5]),
    .thru_e_out(lane_e_out[5]),
    .thru_w_in(lane_w_in[5]),
    .thru_w_out(lane_w_out[5])
  );

  ege_slice u_slice_6 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[6]),
    .scan_out(scan_chain[7]),
    .req_in_valid(req_valid[6]),
    .req_in_hop(req_hop[6]),
    .req_in_bad(req_bad[6]),
    .req_in_dir_addr(req_dir_addr[6]),
    .req_in_row_base(req_row_base[6]),
    .req_out_valid(req_valid[7]),
    .req_out_hop(req_hop[7]),
    .req_out_bad(req_bad[7]),
    .req_out_dir_addr(req_dir_addr[7]),
    .req_out_row_base(req_row_base[7]),
    .crd_in(credit[7][6:0]),
    .crd_out(credit[6]),
    .axi_arvalid(ar_at_slice[6][AR_VALID]),
    .axi_arready(r_at_slice[6][R_ARREADY]),
    .axi_arid(ar_at_slice[6][AR_ID +: 6]),
    .axi_araddr(ar_at_slice[6][AR_ADDR +: 40]),
    .axi_arlen(ar_at_slice[6][AR_LEN +: 8]),
    .axi_rvalid(r_at_slice[6][R_VALID]),
    .axi_rready(ar_at_slice[6][AR_RREADY]),
    .axi_rid(r_at_slice[6][R_ID +: 6]),
    .axi_rdata(r_at_slice[6][R_DATA +: 128]),
    .axi_rresp(r_at_slice[6][R_RESP +: 2]),
    .axi_rlast(r_at_slice[6][R_LAST]),
    .tile_valid(tile_at_slice[6][TILE_VALID]),
    .tile_ready(tready_at_slice[6]),
    .tile_data(tile_at_slice[6][TILE_DATA +: 128]),
    .tile_scale(tile_at_slice[6][TILE_SCALE +: 16]),
    .tile_poison(tile_at_slice[6][TILE_POISON]),
    .tile_last(tile_at_slice[6][TILE_LAST]),
    .ring_in_valid(ring_valid[6]),
    .ring_in_data(ring_data[6]),
    .ring_out_valid(ring_valid[7]),
    .ring_out_data(ring_data[7]),
    .thru_e_in(lane_e_in[6]),
    .thru_e_out(lane_e_out[6]),
    .thru_w_in(lane_w_in[6]),
    .thru_w_out(lane_w_out[6])
  );

  ege_slice u_slice_7 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_chain[7]),
    .scan_out(scan_chain[8]),
    .req_in_valid(req_valid[7]),
    .req_in_hop(req_hop[7]),
    .req_in_bad(req_bad[7]),
    .req_in_dir_addr(req_dir_addr[7]),
    .req_in_row_base(req_row_base[7]),
    .req_out_valid(),
    .req_out_hop(),
    .req_out_bad(),
    .req_out_dir_addr(),
    .req_out_row_base(),
    .crd_in(7'd0),
    .crd_out(credit[7]),
    .axi_arvalid(ar_at_slice[7][AR_VALID]),
    .axi_arready(r_at_slice[7][R_ARREADY]),
    .axi_arid(ar_at_slice[7][AR_ID +: 6]),
    .axi_araddr(ar_at_slice[7][AR_ADDR +: 40]),
    .axi_arlen(ar_at_slice[7][AR_LEN +: 8]),
    .axi_rvalid(r_at_slice[7][R_VALID]),
    .axi_rready(ar_at_slice[7][AR_RREADY]),
    .axi_rid(r_at_slice[7][R_ID +: 6]),
    .axi_rdata(r_at_slice[7][R_DATA +: 128]),
    .axi_rresp(r_at_slice[7][R_RESP +: 2]),
    .axi_rlast(r_at_slice[7][R_LAST]),
    .tile_valid(tile_at_slice[7][TILE_VALID]),
    .tile_ready(tready_at_slice[7]),
    .tile_data(tile_at_slice[7][TILE_DATA +: 128]),
    .tile_scale(tile_at_slice[7][TILE_SCALE +: 16]),
    .tile_poison(tile_at_slice[7][TILE_POISON]),
    .tile_last(tile_at_slice[7][TILE_LAST]),
    .ring_in_valid(ring_valid[7]),
    .ring_in_data(ring_data[7]),
    .ring_out_valid(ring_valid[8]),
    .ring_out_data(ring_data[8]),
    .thru_e_in(lane_e_in[7]),
    .thru_e_out(lane_e_out[7]),
    .thru_w_in(lane_w_in[7]),
    .thru_w_out(lane_w_out[7])
  );
endmodule
