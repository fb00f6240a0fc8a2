// Decoder tile holding one strip of one basis over the whole window.
module ufd_tile
  import ufd_pkg::*;
(
  input  logic clk,
  input  logic clk_ring,
  input  logic spine_rst,
  input  logic ring_rst,
  input  logic [1:0] spine_strip,
  input  logic [COMMAND_WIDTH-1:0] spine_cmd,
  input  logic spine_det_valid,
  input  logic [STRIP_CELLS-1:0] spine_det,
  output logic spine_changed,
  output logic spine_active,
  output logic spine_flip_valid,
  output logic [FLIP_WIDTH-1:0] spine_flips,
  output logic [VOLUME_WIDTH-1:0] spine_volume,
  input  logic link_l_boundary,
  input  logic link_r_boundary,
  output logic [LINK_WIDTH-1:0] link_l_out,
  output logic [LINK_WIDTH-1:0] link_r_out,
  input  logic [LINK_WIDTH-1:0] link_l_in,
  input  logic [LINK_WIDTH-1:0] link_r_in,
  input  logic ring_sdi,
  output logic ring_sdo,
  input  logic ring_capture,
  input  logic ring_update,
  input  logic scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int DEPTH = WINDOW_DEPTH;
  localparam int OWNED_UP = 2 * SIDE_EDGES;                       // layout of owned_growth
  localparam int OWNED_RIGHT = OWNED_UP + 2 * STRIP_CELLS;
  localparam int OWNED_LEFT = OWNED_RIGHT + 2 * SIDE_EDGES;

  // CELL STATE
  logic [DEPTH-1:0][STRIP_CELLS-1:0] defect;
  logic [DEPTH-1:0][STRIP_CELLS-1:0][ID_WIDTH-1:0] id;
  logic [DEPTH-1:0][STRIP_CELLS-1:0][DIRECTIONS-1:0] pointer;
  logic [DEPTH-1:0][STRIP_CELLS-1:0] parity;
  logic [DEPTH-1:0][STRIP_CELLS-1:0] active;
  logic [DEPTH-1:0][STRIP_CELLS-1:0][1:0] growth_next;
  logic [DEPTH-1:0][STRIP_CELLS-1:0][1:0] growth_up;
  logic [DEPTH-1:0][STRIP_CELLS-1:0][1:0] growth_side_a;
  logic [DEPTH-1:0][STRIP_CELLS-1:0][1:0] growth_side_b;
  logic [DEPTH-1:0][STRIP_CELLS-1:0] changed;

  // SPINE
  logic [DEPTH-1:0] layer_rst;
  logic [DEPTH-1:0] layer_drop;
  logic [DEPTH-1:0] layer_flood;
  logic [DEPTH-1:0] layer_sync;
  logic [DEPTH-1:0] layer_grow_whole;
  logic [DEPTH-1:0] clk_identity;
  logic [DEPTH-1:0] clk_parity;
  logic [DEPTH-1:0] clk_growth;
  logic [DEPTH-1:0] clk_defect;
  logic [STRIP_CELLS-1:0] queue_head;
  logic [DEPTH-1:0][LAYER_OWNED_BITS-1:0] owned_growth;
  logic queue_overflow;

  ufd_tile_spine u_spine (
    .clk(clk),
    .spine_rst(spine_rst),
    .scan_en(scan_en),
    .spine_cmd(spine_cmd),
    .spine_det_valid(spine_det_valid),
    .spine_det(spine_det),
    .link_l_boundary(link_l_boundary),
    .link_r_boundary(link_r_boundary),
    .layer_rst(layer_rst),
    .layer_drop(layer_drop),
    .layer_flood(layer_flood),
    .layer_sync(layer_sync),
    .layer_grow_whole(layer_grow_whole),
    .clk_identity(clk_identity),
    .clk_parity(clk_parity),
    .clk_growth(clk_growth),
    .clk_defect(clk_defect),
    .queue_head(queue_head),
    .cell_changed(changed),
    .cell_active(active),
    .bottom_parity(parity[0]),
    .bottom_pointer(pointer[0]),
    .bottom_link_r_in(link_r_in[LINK_LAYER_WIDTH-1:0]),
    .owned_growth(owned_growth),
    .spine_changed(spine_changed),
    .spine_active(spine_active),
    .spine_flip_valid(spine_flip_valid),
    .spine_flips(spine_flips),
    .spine_volume(spine_volume),
    .queue_overflow(queue_overflow)
  );

  // RING SEGMENT
  ufd_tile_ring u_ring (
    .clk(clk),
    .clk_ring(clk_ring),
    .ring_rst(ring_rst),
    .scan_en(scan_en),
    .status_volume(spine_volume),
    .status_overflow(queue_overflow),
    .status_active(spine_active),
    .ring_sdi(ring_sdi),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_sdo(ring_sdo)
  );

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

  // CELL ARRAY
  for (genvar layer = 0; layer < DEPTH; layer++) begin : g_layer
    localparam int BASE = LINK_LAYER_WIDTH * layer;

    for (genvar index = 0; index < STRIP_CELLS; index++) begin : g_cell
      localparam bit LEFT = index % 2 == 1;
      localparam int SIDE_CELL = LEFT ? (index - 1) / 2 : index / 2;
      localparam bit HAS_SIDE_B = index > 0 && index < STRIP_CELLS - 1;
      localparam int SLOT_A = LEFT ? SIDE_CELL : (SIDE_CELL == 0 ? 0 : SIDE_CELL - 1);
      localparam int SLOT_B = LEFT ? SIDE_CELL + 1 : SIDE_CELL;
      localparam int EDGE_A = LEFT ? 2 * SIDE_CELL : (SIDE_CELL == 0 ? 0 : 2 * SIDE_CELL - 1);
      localparam int EDGE_B = LEFT ? 2 * SIDE_CELL + 1 : 2 * SIDE_CELL;
      localparam int FIELD_A = BASE + LINK_SIDE_STRIDE * SLOT_A;
      localparam int FIELD_B = BASE + LINK_SIDE_STRIDE * (HAS_SIDE_B ? SLOT_B : SLOT_A);
      localparam int POINTS_A = BASE + LINK_POINTS_OFFSET + EDGE_A;
      localparam int POINTS_B = BASE + LINK_POINTS_OFFSET + (HAS_SIDE_B ? EDGE_B : EDGE_A);

      logic [LINK_WIDTH-1:0] link_in;
      logic side_boundary;
      logic [DIRECTIONS-1:0][ID_WIDTH-1:0] neighbour_id;
      logic [DIRECTIONS-1:0] neighbour_active;
      logic [DIRECTIONS-1:0] neighbour_parity;
      logic [DIRECTIONS-1:0] neighbour_points;
      logic [1:0] previous_growth;
      logic [1:0] down_growth;
      logic above_defect;
      logic [1:0] above_growth_next;
      logic [1:0] above_growth_up;
      logic [1:0] above_growth_side_a;
      logic [1:0] above_growth_side_b;

      // SIDE NEIGHBOURS
      assign link_in = LEFT ? link_l_in : link_r_in;
      assign side_boundary = LEFT ? link_l_boundary : link_r_boundary;
      assign neighbour_id[DIR_SIDE_A] = link_in[FIELD_A + LINK_ID_OFFSET +: ID_WIDTH];
      assign neighbour_active[DIR_SIDE_A] = link_in[FIELD_A + LINK_ACTIVE_OFFSET];
      assign neighbour_parity[DIR_SIDE_A] = link_in[FIELD_A + LINK_PARITY_OFFSET];
      assign neighbour_points[DIR_SIDE_A] = link_in[POINTS_A];

      if (HAS_SIDE_B) begin : g_side_b
        assign neighbour_id[DIR_SIDE_B] = link_in[FIELD_B + LINK_ID_OFFSET +: ID_WIDTH];
        assign neighbour_active[DIR_SIDE_B] = link_in[FIELD_B + LINK_ACTIVE_OFFSET];
        assign neighbour_parity[DIR_SIDE_B] = link_in[FIELD_B + LINK_PARITY_OFFSET];
        assign neighbour_points[DIR_SIDE_B] = link_in[POINTS_B];
      end else begin : g_no_side_b
        assign neighbour_id[DIR_SIDE_B] = '1;
        assign neighbour_active[DIR_SIDE_B] = 1'b0;
        assign neighbour_parity[DIR_SIDE_B] = 1'b0;
        assign neighbour_points[DIR_SIDE_B] = 1'b0;
      end

      // NEIGHBOURS IN THE LAYER
      if (index > 0) begin : g_previous
        assign neighbour_id[DIR_PREVIOUS] = id[layer][index - 1];
        assign neighbour_active[DIR_PREVIOUS] = active[layer][index - 1];
        assign neighbour_parity[DIR_PREVIOUS] = parity[layer][index - 1];
        assign neighbour_points[DIR_PREVIOUS] = pointer[layer][index - 1][DIR_NEXT];
        assign previous_growth = growth_next[layer][index - 1];
      end else begin : g_no_previous
        assign neighbour_id[DIR_PREVIOUS] = '1;
        assign neighbour_active[DIR_PREVIOUS] = 1'b0;
        assign neighbour_parity[DIR_PREVIOUS] = 1'b0;
        assign neighbour_points[DIR_PREVIOUS] = 1'b0;
        assign previous_growth = GROWTH_EMPTY;
      end

      if (index < STRIP_CELLS - 1) begin : g_next
        assign neighbour_id[DIR_NEXT] = id[layer][index + 1];
        assign neighbour_active[DIR_NEXT] = active[layer][index + 1];
        assign neighbour_parity[DIR_NEXT] = parity[layer][index + 1];
        assign neighbour_points[DIR_NEXT] = pointer[layer][index + 1][DIR_PREVIOUS];
      end else begin : g_no_next
        assign neighbour_id[DIR_NEXT] = '1;
        assign neighbour_active[DIR_NEXT] = 1'b0;
        assign neighbour_parity[DIR_NEXT] = 1'b0;
        assign neighbour_points[DIR_NEXT] = 1'b0;
      end

      // NEIGHBOURS IN TIME
      if (layer > 0) begin : g_down
        assign neighbour_id[DIR_DOWN] = id[layer - 1][index];
        assign neighbour_active[DIR_DOWN] = active[layer - 1][index];
        assign neighbour_parity[DIR_DOWN] = parity[layer - 1][index];
        assign neighbour_points[DIR_DOWN] = pointer[layer - 1][index][DIR_UP];
        assign down_growth = growth_up[layer - 1][index];
      end else begin : g_no_down
        assign neighbour_id[DIR_DOWN] = '1;
        assign neighbour_active[DIR_DOWN] = 1'b0;
        assign neighbour_parity[DIR_DOWN] = 1'b0;
        assign neighbour_points[DIR_DOWN] = 1'b0;
        assign down_growth = GROWTH_EMPTY;
      end

      if (layer < DEPTH - 1) begin : g_up
        assign neighbour_id[DIR_UP] = id[layer + 1][index];
        assign neighbour_active[DIR_UP] = active[layer + 1][index];
        assign neighbour_parity[DIR_UP] = parity[layer + 1][index];
        assign neighbour_points[DIR_UP] = pointer[layer + 1][index][DIR_DOWN];
        assign above_defect = defect[layer + 1][index];
        assign above_growth_next = growth_next[layer + 1][index];
        assign above_growth_up = growth_up[layer + 1][index];
        assign above_growth_side_a = growth_side_a[layer + 1][index];
        assign above_growth_side_b = growth_side_b[layer + 1][index];
      end else begin : g_newest
        assign neighbour_id[DIR_UP] = '1;
        assign neighbour_active[DIR_UP] = 1'b0;
        assign neighbour_parity[DIR_UP] = 1'b0;
        assign neighbour_points[DIR_UP] = 1'b0;
        assign above_defect = queue_head[index];
        assign above_growth_next = GROWTH_EMPTY;
        assign above_growth_up = GROWTH_EMPTY;
        assign above_growth_side_a = GROWTH_EMPTY;
        assign above_growth_side_b = GROWTH_EMPTY;
      end

      ufd_cell #(
        .LAYER(layer),
        .INDEX(index),
        .DEPTH(DEPTH)
      ) u_cell (
        .clk(clk),
        .clk_identity(clk_identity[layer]),
        .clk_parity(clk_parity[layer]),
        .clk_growth(clk_growth[layer]),
        .clk_defect(clk_defect[layer]),
        .rst(layer_rst[layer]),
        .drop(layer_drop[layer]),
        .flood(layer_flood[layer]),
        .sync(layer_sync[layer]),
        .grow_whole(layer_grow_whole[layer]),
        .strip(spine_strip),
        .side_boundary(side_boundary),
        .neighbour_id(neighbour_id),
        .neighbour_active(neighbour_active),
        .neighbour_parity(neighbour_parity),
        .neighbour_points(neighbour_points),
        .previous_growth(previous_growth),
        .down_growth(down_growth),
        .above_defect(above_defect),
        .above_growth_next(above_growth_next),
        .above_growth_up(above_growth_up),
        .above_growth_side_a(above_growth_side_a),
        .above_growth_side_b(above_growth_side_b),
        .defect(defect[layer][index]),
        .id(id[layer][index]),
        .pointer(pointer[layer][index]),
        .parity(parity[layer][index]),
        .active(active[layer][index]),
        .growth_next(growth_next[layer][index]),
        .growth_up(growth_up[layer][index]),
        .growth_side_a(growth_side_a[layer][index]),
        .growth_side_b(growth_side_b[layer][index]),
        .changed(changed[layer][index])
      );
    end

    // LINK OUTPUTS
    // Every bit is a cell register, with no logic between it and the pin.
    for (genvar side_cell = 0; side_cell < SIDE_CELLS; side_cell++) begin : g_link_cell
      localparam int FIELD = BASE + LINK_SIDE_STRIDE * side_cell;

      assign link_l_out[FIELD + LINK_ID_OFFSET +: ID_WIDTH] = id[layer][2 * side_cell + 1];
      assign link_l_out[FIELD + LINK_ACTIVE_OFFSET] = active[layer][2 * side_cell + 1];
      assign link_l_out[FIELD + LINK_PARITY_OFFSET] = parity[layer][2 * side_cell + 1];
      assign link_r_out[FIELD + LINK_ID_OFFSET +: ID_WIDTH] = id[layer][2 * side_cell];
      assign link_r_out[FIELD + LINK_ACTIVE_OFFSET] = active[layer][2 * side_cell];
      assign link_r_out[FIELD + LINK_PARITY_OFFSET] = parity[layer][2 * side_cell];
    end

    for (genvar edge_index = 0; edge_index < SIDE_EDGES; edge_index++) begin : g_link_edge
      localparam int LEFT_CELL = 2 * (edge_index / 2) + 1;
      localparam int LEFT_SIDE = (edge_index % 2 == 0) ? DIR_SIDE_A : DIR_SIDE_B;
      localparam int RIGHT_CELL = 2 * ((edge_index + 1) / 2);
      localparam int RIGHT_SIDE = (edge_index % 2 == 1 || edge_index == 0) ? DIR_SIDE_A : DIR_SIDE_B;

      assign link_l_out[BASE + LINK_POINTS_OFFSET + edge_index] = pointer[layer][LEFT_CELL][LEFT_SIDE];
      assign link_r_out[BASE + LINK_POINTS_OFFSET + edge_index] = pointer[layer][RIGHT_CELL][RIGHT_SIDE];

      // OWNED GROWTH
      assign owned_growth[layer][2 * edge_index +: 2] = growth_next[layer][edge_index];
      assign owned_growth[layer][OWNED_RIGHT + 2 * edge_index +: 2] = RIGHT_SIDE == DIR_SIDE_A
                                                                                      ? growth_side_a[layer][RIGHT_CELL]
                                                                                      : growth_side_b[layer][RIGHT_CELL];
      assign owned_growth[layer][OWNED_LEFT + 2 * edge_index +: 2] = LEFT_SIDE == DIR_SIDE_A
                                                                                      ? growth_side_a[layer][LEFT_CELL]
                                                                                      : growth_side_b[layer][LEFT_CELL];
    end

    for (genvar index = 0; index < STRIP_CELLS; index++) begin : g_owned_up
      assign owned_growth[layer][OWNED_UP + 2 * index +: 2] = growth_up[layer][index];
    end
  end

endmodule
