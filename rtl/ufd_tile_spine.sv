// Command, detector and flag spine of one tile.
module ufd_tile_spine
  import ufd_pkg::*;
#(
  parameter int DEPTH = WINDOW_DEPTH
) (
  input  logic clk,
  input  logic spine_rst,
  input  logic scan_en,
  input  logic [COMMAND_WIDTH-1:0] spine_cmd,
  input  logic spine_det_valid,
  input  logic [STRIP_CELLS-1:0] spine_det,
  input  logic link_l_boundary,
  input  logic link_r_boundary,

  // per-layer controls
  output logic [DEPTH-1:0] layer_rst,
  output logic [DEPTH-1:0] layer_drop,
  output logic [DEPTH-1:0] layer_flood,
  output logic [DEPTH-1:0] layer_sync,
  output logic [DEPTH-1:0] layer_grow_whole,
  output logic [DEPTH-1:0] clk_identity,
  output logic [DEPTH-1:0] clk_parity,
  output logic [DEPTH-1:0] clk_growth,
  output logic [DEPTH-1:0] clk_defect,
  output logic [STRIP_CELLS-1:0] queue_head,

  // cell state
  input  logic [DEPTH-1:0][STRIP_CELLS-1:0] cell_changed,
  input  logic [DEPTH-1:0][STRIP_CELLS-1:0] cell_active,
  input  logic [STRIP_CELLS-1:0] bottom_parity,
  input  logic [STRIP_CELLS-1:0][DIRECTIONS-1:0] bottom_pointer,
  input  logic [LINK_LAYER_WIDTH-1:0] bottom_link_r_in,
  input  logic [DEPTH-1:0][LAYER_OWNED_BITS-1:0] owned_growth,      // {left, right, up, next} edges of a layer

  // flags and reports
  output logic spine_changed,
  output logic spine_active,
  output logic spine_flip_valid,
  output logic [FLIP_WIDTH-1:0] spine_flips,
  output logic [VOLUME_WIDTH-1:0] spine_volume,
  output logic queue_overflow
);

  localparam int LEFT_BITS = 2 * SIDE_EDGES;

  // COMMAND DECODE
  logic is_drop;
  logic is_flood;
  logic is_sync;
  logic is_grow_whole;
  logic is_grow_half;

  assign is_drop = spine_cmd == CMD_DROP;
  assign is_flood = spine_cmd == CMD_FLOOD;
  assign is_sync = spine_cmd == CMD_SYNC;
  assign is_grow_whole = spine_cmd == CMD_GROW_WHOLE;
  assign is_grow_half = spine_cmd == CMD_GROW_HALF;

  // ROUND QUEUE STATE
  // A DROP is kept only if the queue still holds a round after the edge that registers it.
  logic push;
  logic drop;
  logic [STRIP_CELLS-1:0] detector;
  logic [QUEUE_DEPTH-1:0][STRIP_CELLS-1:0] queue_entry;
  logic [QUEUE_INDEX_WIDTH-1:0] head;
  logic [QUEUE_INDEX_WIDTH-1:0] tail;
  logic [QUEUE_INDEX_WIDTH:0] count;
  logic queue_full;
  logic push_taken;
  logic [QUEUE_INDEX_WIDTH:0] count_next;

  assign queue_full = count == (QUEUE_INDEX_WIDTH + 1)'(QUEUE_DEPTH);
  assign push_taken = push & (~queue_full | drop);
  assign count_next = count + (QUEUE_INDEX_WIDTH + 1)'(push_taken) - (QUEUE_INDEX_WIDTH + 1)'(drop);

  // SPINE INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (spine_rst) begin
      push <= 1'b0;
    end else begin
      push <= spine_det_valid;
    end
  end

  // The detector register is clocked only with a valid word, so between words it holds the last one.
  // Only a push reads it, in the cycle after it was loaded.
  logic clk_detector;

  ufd_clock_gate u_detector_gate (
    .clk(clk),
    .enable(spine_det_valid),
    .test_enable(scan_en),
    .gated_clk(clk_detector)
  );

  always_ff @(posedge clk_detector) begin
    detector <= spine_det;
  end

  // LAYER COMMAND REPLICAS
  // One copy a layer keeps each control net to about ten cells. The reset copy lets the cells leave
  // reset in the same cycle as the first command reaches them.
  // The replicas and drop are clocked when a command or reset arrives and in the cycle after, when
  // they clear. In every other cycle they are 0 and stay 0.
  logic command_arrives;
  logic command_held;                                             // a command or reset arrived last cycle
  logic clk_command;

  assign command_arrives = spine_rst | (spine_cmd != CMD_NOP);

  ufd_clock_gate u_command_gate (
    .clk(clk),
    .enable(command_arrives | command_held),
    .test_enable(scan_en),
    .gated_clk(clk_command)
  );

  always_ff @(posedge clk_command) begin
    command_held <= command_arrives;
  end

  always_ff @(posedge clk_command) begin
    layer_rst <= {DEPTH{spine_rst}};
  end

  always_ff @(posedge clk_command) begin
    if (spine_rst) begin
      drop <= 1'b0;
      layer_drop <= '0;
      layer_flood <= '0;
      layer_sync <= '0;
      layer_grow_whole <= '0;
    end else begin
      drop <= is_drop & (count_next != '0);
      layer_drop <= {DEPTH{is_drop & (count_next != '0)}};
      layer_flood <= {DEPTH{is_flood}};
      layer_sync <= {DEPTH{is_sync}};
      layer_grow_whole <= {DEPTH{is_grow_whole}};
    end
  end

  logic [DEPTH-1:0] layer_grow;

  always_ff @(posedge clk_command) begin
    if (spine_rst) begin
      layer_grow <= '0;
    end else begin
      layer_grow <= {DEPTH{is_grow_whole | is_grow_half}};
    end
  end

  // LAYER CLOCK GATES
  for (genvar layer = 0; layer < DEPTH; layer++) begin : g_layer_gate
    ufd_clock_gate u_identity_gate (
      .clk(clk),
      .enable(layer_rst[layer] | layer_drop[layer] | layer_flood[layer]),
      .test_enable(scan_en),
      .gated_clk(clk_identity[layer])
    );

    ufd_clock_gate u_parity_gate (
      .clk(clk),
      .enable(layer_rst[layer] | layer_drop[layer] | layer_sync[layer]),
      .test_enable(scan_en),
      .gated_clk(clk_parity[layer])
    );

    ufd_clock_gate u_growth_gate (
      .clk(clk),
      .enable(layer_rst[layer] | layer_drop[layer] | layer_grow[layer]),
      .test_enable(scan_en),
      .gated_clk(clk_growth[layer])
    );

    ufd_clock_gate u_defect_gate (
      .clk(clk),
      .enable(layer_rst[layer] | layer_drop[layer]),
      .test_enable(scan_en),
      .gated_clk(clk_defect[layer])
    );
  end

  // ROUND QUEUE
  // Entries hold data only, so they take no reset and are clocked one at a time on a push. The
  // pointers, count and overflow flag change only on a reset, push or drop.
  logic clk_queue;

  ufd_clock_gate u_queue_gate (
    .clk(clk),
    .enable(spine_rst | push | drop),
    .test_enable(scan_en),
    .gated_clk(clk_queue)
  );

  always_ff @(posedge clk_queue) begin
    if (spine_rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      queue_overflow <= 1'b0;
    end else begin
      if (drop) begin
        head <= head + 1'b1;
      end
      if (push_taken) begin
        tail <= tail + 1'b1;
      end
      count <= count_next;
      if (push & ~push_taken) begin
        queue_overflow <= 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic clk_entry;

    ufd_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push_taken & (tail == entry)),
      .test_enable(scan_en),
      .gated_clk(clk_entry)
    );

    logic [STRIP_CELLS-1:0] stored;

    always_ff @(posedge clk_entry) begin
      stored <= detector;
    end

    assign queue_entry[entry] = stored;
  end

  assign queue_head = queue_entry[head];

  // FLAGS
  always_ff @(posedge clk) begin
    if (spine_rst) begin
      spine_changed <= 1'b0;
      spine_active <= 1'b0;
    end else begin
      spine_changed <= |cell_changed;
      spine_active <= |cell_active;
    end
  end

  // BOTTOM LAYER FLIPS
  logic [FLIP_WIDTH-1:0] flips;

  for (genvar edge_index = 0; edge_index < SIDE_EDGES; edge_index++) begin : g_flip
    localparam int LEFT_CELL = 2 * (edge_index / 2) + 1;
    localparam int LEFT_SIDE = (edge_index % 2 == 0) ? DIR_SIDE_A : DIR_SIDE_B;
    localparam int RIGHT_CELL = 2 * ((edge_index + 1) / 2);
    localparam int RIGHT_SIDE = (edge_index % 2 == 1 || edge_index == 0) ? DIR_SIDE_A : DIR_SIDE_B;
    localparam int FAR_PARITY = LINK_SIDE_STRIDE * (edge_index / 2) + LINK_PARITY_OFFSET;

    logic far_flip;

    assign flips[edge_index] = link_l_boundary & bottom_pointer[LEFT_CELL][LEFT_SIDE] & bottom_parity[LEFT_CELL];
    assign flips[SIDE_EDGES + edge_index] = (bottom_pointer[edge_index][DIR_NEXT] & bottom_parity[edge_index])
                                          | (bottom_pointer[edge_index + 1][DIR_PREVIOUS] & bottom_parity[edge_index + 1]);
    assign far_flip = ~link_r_boundary & bottom_link_r_in[LINK_POINTS_OFFSET + edge_index] & bottom_link_r_in[FAR_PARITY];
    assign flips[2 * SIDE_EDGES + edge_index] = (bottom_pointer[RIGHT_CELL][RIGHT_SIDE] & bottom_parity[RIGHT_CELL]) | far_flip;
  end

  // VOLUME ADDER
  // Two register stages, so the sum trails the growth by two cycles, well inside the six quiet cycles before a DROP.
  logic [DEPTH-1:0][LAYER_VOLUME_WIDTH-1:0] layer_volume;
  logic [VOLUME_WIDTH-1:0] window_volume;
  logic [LAYER_OWNED_BITS-1:0] owned_mask;

  assign owned_mask = {{LEFT_BITS{link_l_boundary}}, {(LAYER_OWNED_BITS - LEFT_BITS){1'b1}}};

  logic [DEPTH-1:0][LAYER_VOLUME_WIDTH-1:0] layer_sum;
  logic [VOLUME_WIDTH-1:0] window_sum;

  always_comb begin
    for (int layer = 0; layer < DEPTH; layer++) begin
      layer_sum[layer] = '0;
      for (int bit_index = 0; bit_index < LAYER_OWNED_BITS; bit_index++) begin
        layer_sum[layer] = layer_sum[layer] + LAYER_VOLUME_WIDTH'(owned_growth[layer][bit_index] & owned_mask[bit_index]);
      end
    end
  end

  always_comb begin
    window_sum = '0;
    for (int layer = 0; layer < DEPTH; layer++) begin
      window_sum = window_sum + VOLUME_WIDTH'(layer_volume[layer]);
    end
  end

  // The growth registers change only on an edge where the growth gates are open, which all open
  // together. Each adder stage is therefore clocked one cycle after the stage before it could change.
  logic volume_load;                                              // growth gates were open
  logic window_load;
  logic clk_volume;
  logic clk_window;

  always_ff @(posedge clk) begin
    volume_load <= layer_rst[0] | layer_drop[0] | layer_grow[0];
    window_load <= volume_load;
  end

  ufd_clock_gate u_volume_gate (
    .clk(clk),
    .enable(volume_load),
    .test_enable(scan_en),
    .gated_clk(clk_volume)
  );

  ufd_clock_gate u_window_gate (
    .clk(clk),
    .enable(window_load),
    .test_enable(scan_en),
    .gated_clk(clk_window)
  );

  // The newest layer has no up edges, so its sum is one bit narrower.
  for (genvar layer = 0; layer < DEPTH; layer++) begin : g_layer_volume
    localparam int WIDTH = layer == DEPTH - 1 ? LAYER_VOLUME_WIDTH - 1 : LAYER_VOLUME_WIDTH;

    logic [WIDTH-1:0] stored;

    always_ff @(posedge clk_volume) begin
      stored <= layer_sum[layer][WIDTH-1:0];
    end

    assign layer_volume[layer] = LAYER_VOLUME_WIDTH'(stored);
  end

  always_ff @(posedge clk_window) begin
    window_volume <= window_sum;
  end

  // DROP REPORT
  logic clk_report;

  ufd_clock_gate u_report_gate (
    .clk(clk),
    .enable(spine_rst | drop),
    .test_enable(scan_en),
    .gated_clk(clk_report)
  );

  always_ff @(posedge clk) begin
    if (spine_rst) begin
      spine_flip_valid <= 1'b0;
    end else begin
      spine_flip_valid <= drop;
    end
  end

  always_ff @(posedge clk_report) begin
    if (spine_rst) begin
      spine_flips <= '0;
      spine_volume <= '0;
    end else begin
      spine_flips <= flips;
      spine_volume <= window_volume;
    end
  end

endmodule
