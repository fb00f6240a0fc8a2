// Unit testbench of eight chained tiles against vectors from the reference model.
module ufd_tile_tb;

  import ufd_pkg::*;

  localparam int TILES = 8;
  localparam int MAX_LINES = 40000;
  localparam int FLAG_LATENCY = 3;                 // port cycles from a command to its flags
  localparam int DROP_LATENCY = 2;                 // and to its drop report
  localparam int RING_BITS = TILES * TILE_RING_WIDTH;

  // CLOCKS
  // The ring clock is eight core periods plus a little, so the two drift against each other.
  logic clk = 1'b0;
  logic clk_ring = 1'b0;

  always #5 clk = ~clk;

  initial begin
    #3;
    forever #41 clk_ring = ~clk_ring;
  end

  // VECTORS
  logic line_rst [MAX_LINES];
  logic [2:0] line_cmd [MAX_LINES];
  logic line_push [MAX_LINES];
  logic [39:0] line_x [MAX_LINES];
  logic [39:0] line_z [MAX_LINES];
  logic line_flags_checked [MAX_LINES];
  logic line_changed [MAX_LINES];
  logic line_active [MAX_LINES];
  logic line_dropped [MAX_LINES];
  logic line_volume_checked [MAX_LINES];
  logic line_overflow [MAX_LINES];
  logic [FLIP_WIDTH-1:0] line_flips [MAX_LINES][TILES];
  logic [VOLUME_WIDTH-1:0] line_volume [MAX_LINES][TILES];
  int lines;

  // DEVICES
  logic spine_rst;
  logic ring_rst;
  logic [COMMAND_WIDTH-1:0] spine_cmd;
  logic spine_det_valid;
  logic [TILES-1:0][STRIP_CELLS-1:0] spine_det;
  logic [TILES-1:0] spine_changed;
  logic [TILES-1:0] spine_active;
  logic [TILES-1:0] spine_flip_valid;
  logic [TILES-1:0][FLIP_WIDTH-1:0] spine_flips;
  logic [TILES-1:0][VOLUME_WIDTH-1:0] spine_volume;
  logic [TILES-1:0][LINK_WIDTH-1:0] link_l_out;
  logic [TILES-1:0][LINK_WIDTH-1:0] link_r_out;
  logic [TILES-1:0][LINK_WIDTH-1:0] link_l_in;
  logic [TILES-1:0][LINK_WIDTH-1:0] link_r_in;
  logic [TILES-1:0] ring_in;
  logic [TILES-1:0] ring_out;
  logic [TILES-1:0] queue_overflow;
  logic [TILES-1:0][TILE_SCAN_CHAINS-1:0] scan_out;
  logic [LINK_WIDTH-1:0] outer_noise [2];
  logic ring_sdi;
  logic ring_sdo;
  logic ring_capture;
  logic ring_update;

  // Ring order: x0, x1, x2, x3, z3, z2, z1, z0.
  function automatic int ring_position(input int tile);
    return tile < 4 ? tile : 11 - tile;
  endfunction

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    localparam int STRIP = tile % 4;
    localparam int POSITION = tile < 4 ? tile : 11 - tile;
    localparam int BEFORE = POSITION == 0 ? -1 : (POSITION - 1 < 4 ? POSITION - 1 : 11 - (POSITION - 1));

    if (STRIP == 0) begin : g_left_end
      assign link_l_in[tile] = outer_noise[0];
    end else begin : g_left_link
      assign link_l_in[tile] = link_r_out[tile - 1];
    end

    if (STRIP == 3) begin : g_right_end
      assign link_r_in[tile] = outer_noise[1];
    end else begin : g_right_link
      assign link_r_in[tile] = link_l_out[tile + 1];
    end

    if (BEFORE < 0) begin : g_ring_first
      assign ring_in[tile] = ring_sdi;
    end else begin : g_ring_next
      assign ring_in[tile] = ring_out[BEFORE];
    end

    ufd_tile u_tile (
      .clk(clk),
      .clk_ring(clk_ring),
      .spine_rst(spine_rst),
      .ring_rst(ring_rst),
      .spine_strip(2'(STRIP)),
      .spine_cmd(spine_cmd),
      .spine_det_valid(spine_det_valid),
      .spine_det(spine_det[tile]),
      .spine_changed(spine_changed[tile]),
      .spine_active(spine_active[tile]),
      .spine_flip_valid(spine_flip_valid[tile]),
      .spine_flips(spine_flips[tile]),
      .spine_volume(spine_volume[tile]),
      .link_l_boundary(STRIP == 0),
      .link_r_boundary(STRIP == 3),
      .link_l_out(link_l_out[tile]),
      .link_r_out(link_r_out[tile]),
      .link_l_in(link_l_in[tile]),
      .link_r_in(link_r_in[tile]),
      .ring_sdi(ring_in[tile]),
      .ring_sdo(ring_out[tile]),
      .ring_capture(ring_capture),
      .ring_update(ring_update),
      .scan_en(1'b0),
      .scan_in('0),
      .scan_out(scan_out[tile])
    );

    assign queue_overflow[tile] = u_tile.queue_overflow;
  end

  assign ring_sdo = ring_out[TILES - 4];

  // READ VECTORS
  task automatic read_vectors();
    string path;
    int file;
    int fields;
    logic [31:0] value [11];

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit/tile/tile_vectors.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "ufd_tile_tb: cannot open %s", path);
    end
    lines = 0;
    while (!$feof(file) && lines < MAX_LINES) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h",
                       value[0], value[1], value[2], line_x[lines], line_z[lines], value[5], value[6],
                       value[7], value[8], value[9], value[10]);
      if (fields != 11) begin
        break;
      end
      for (int tile = 0; tile < TILES; tile++) begin
        fields += $fscanf(file, "%h", line_flips[lines][tile]);
      end
      for (int tile = 0; tile < TILES; tile++) begin
        fields += $fscanf(file, "%h", line_volume[lines][tile]);
      end
      if (fields != 11 + 2 * TILES) begin
        $fatal(1, "ufd_tile_tb: short line %0d in %s", lines + 1, path);
      end
      line_rst[lines] = value[0][0];
      line_cmd[lines] = value[1][2:0];
      line_push[lines] = value[2][0];
      line_flags_checked[lines] = value[5][0];
      line_changed[lines] = value[6][0];
      line_active[lines] = value[7][0];
      line_dropped[lines] = value[8][0];
      line_volume_checked[lines] = value[9][0];
      line_overflow[lines] = value[10][0];
      lines++;
    end
    $fclose(file);
    if (lines < 100) begin
      $fatal(1, "ufd_tile_tb: only %0d lines in %s", lines, path);
    end
  endtask

  // CHECKS
  int errors = 0;
  int flag_checks = 0;
  int drop_checks = 0;
  int volume_checks = 0;
  int ring_checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ufd_tile_tb: %s", message);
    end
  endtask

  // The OR and report registers clear on spine_rst at once, so reports due after a reset has begun are not kept.
  function automatic bit near_reset(input int line, input int latency);
    for (int ahead = 1; ahead < latency; ahead++) begin
      if (line + ahead < lines && line_rst[line + ahead]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_flags(input int line);
    if (near_reset(line, FLAG_LATENCY) || !line_flags_checked[line]) begin
      return;
    end
    flag_checks++;
    if ((|spine_changed) !== line_changed[line] || (|spine_active) !== line_active[line]) begin
      fail($sformatf("line %0d cmd %0d: flags changed %b active %b, model %b %b", line + 1, line_cmd[line],
                     |spine_changed, |spine_active, line_changed[line], line_active[line]));
    end
  endtask

  task automatic check_drop(input int line);
    if (near_reset(line, DROP_LATENCY)) begin
      return;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      if (spine_flip_valid[tile] !== line_dropped[line]) begin
        fail($sformatf("line %0d tile %0d: flip_valid %b, model %b", line + 1, tile, spine_flip_valid[tile],
                       line_dropped[line]));
      end
      if (queue_overflow[tile] !== line_overflow[line]) begin
        fail($sformatf("line %0d tile %0d: queue_overflow %b, model %b", line + 1, tile, queue_overflow[tile],
                       line_overflow[line]));
      end
      if (line_dropped[line]) begin
        drop_checks++;
        if (spine_flips[tile] !== line_flips[line][tile]) begin
          fail($sformatf("line %0d tile %0d: flips %h, model %h", line + 1, tile, spine_flips[tile],
                         line_flips[line][tile]));
        end
        if (line_volume_checked[line]) begin
          volume_checks++;
          if (spine_volume[tile] !== line_volume[line][tile]) begin
            fail($sformatf("line %0d tile %0d: volume %0d, model %0d", line + 1, tile, spine_volume[tile],
                           line_volume[line][tile]));
          end
        end
      end
    end
  endtask

  // DRIVE
  task automatic drive_line(input int line);
    spine_rst = line_rst[line];
    spine_cmd = line_cmd[line];
    spine_det_valid = line_push[line];
    for (int tile = 0; tile < TILES; tile++) begin
      spine_det[tile] = tile < 4 ? line_x[line][10 * tile +: 10] : line_z[line][10 * (tile - 4) +: 10];
    end
    outer_noise[0] = {LINK_WIDTH / 32{$urandom}};
    outer_noise[1] = {LINK_WIDTH / 32{$urandom}};
  endtask

  task automatic drive_idle();
    spine_rst = 1'b0;
    spine_cmd = CMD_NOP;
    spine_det_valid = 1'b0;
    spine_det = '0;
  endtask

  // RING
  // Capture, then shift every segment out, with one update strobe in the middle that must only hold the ring.
  task automatic check_ring();
    logic [RING_BITS-1:0] expected;
    logic [RING_BITS-1:0] seen;
    logic [15:0] pattern;

    for (int tile = 0; tile < TILES; tile++) begin
      expected[TILE_RING_WIDTH * (TILES - 1 - ring_position(tile)) +: TILE_RING_WIDTH] =
        {spine_active[tile], queue_overflow[tile], spine_volume[tile]};
    end
    repeat (16) @(posedge clk_ring);
    #1;
    ring_capture = 1'b1;
    @(posedge clk_ring);
    #1;
    ring_capture = 1'b0;
    pattern = 16'($urandom) | 16'h8001;
    for (int shift = 0; shift < RING_BITS + 16; shift++) begin
      if (shift < RING_BITS) begin
        seen[shift] = ring_sdo;
      end else if (ring_sdo !== pattern[shift - RING_BITS]) begin
        fail($sformatf("ring pass-through bit %0d: %b", shift - RING_BITS, ring_sdo));
      end
      ring_sdi = shift < 16 ? pattern[shift] : 1'b0;
      if (shift == 40) begin
        ring_update = 1'b1;
        @(posedge clk_ring);
        #1;
        ring_update = 1'b0;
      end
      @(posedge clk_ring);
      #1;
    end
    ring_checks++;
    if (seen !== expected) begin
      fail($sformatf("ring read %h, tiles hold %h", seen, expected));
    end
  endtask

  // MAIN
  initial begin
    read_vectors();
    drive_idle();
    ring_rst = 1'b1;
    ring_sdi = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    outer_noise[0] = '0;
    outer_noise[1] = '0;

    spine_rst = 1'b1;
    repeat (4) @(posedge clk);
    @(posedge clk_ring);
    #1;
    if (ring_sdo !== 1'b0) begin
      fail("ring_sdo is not 0 in ring reset");
    end
    @(posedge clk_ring);
    #1;
    ring_rst = 1'b0;

    @(posedge clk);
    #1;
    for (int cycle = 0; cycle < lines + FLAG_LATENCY; cycle++) begin
      if (cycle >= FLAG_LATENCY) begin
        check_flags(cycle - FLAG_LATENCY);
      end
      if (cycle >= DROP_LATENCY && cycle - DROP_LATENCY < lines) begin
        check_drop(cycle - DROP_LATENCY);
      end
      if (cycle < lines) begin
        drive_line(cycle);
      end else begin
        drive_idle();
      end

      // ring reset alone in mid-traffic
      if (cycle == lines / 2) begin
        ring_rst = 1'b1;
      end
      if (cycle == lines / 2 + 40) begin
        ring_rst = 1'b0;
      end
      @(posedge clk);
      #1;
    end

    drive_idle();
    repeat (40) @(posedge clk);
    check_ring();

    if (errors != 0) begin
      $error("ufd_tile_tb FAIL: %0d mismatches (%0d flag, %0d drop, %0d volume, %0d ring checks)", errors,
             flag_checks, drop_checks, volume_checks, ring_checks);
    end else if (flag_checks < lines / 2 || drop_checks == 0 || volume_checks == 0) begin
      $error("ufd_tile_tb FAIL: too few checks (%0d flag, %0d drop, %0d volume)", flag_checks, drop_checks,
             volume_checks);
    end else begin
      $display("ufd_tile_tb PASS: %0d lines, %0d flag, %0d drop, %0d volume, %0d ring checks", lines,
               flag_checks, drop_checks, volume_checks, ring_checks);
    end
    $finish;
  end

endmodule
