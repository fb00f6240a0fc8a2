// Top level of the decoding hub with its eight tiles, SRAMs and front end.
module ufd_top
  import ufd_pkg::*;
(
  input  logic clk,
  input  logic clk_ring,
  input  logic rst_n,
  input  logic rst_ring_n,
  input  logic syn0_valid,
  input  logic [31:0] syn0_data,
  input  logic syn1_valid,
  input  logic [31:0] syn1_data,
  input  logic syn2_valid,
  input  logic [31:0] syn2_data,
  input  logic syn3_valid,
  input  logic [31:0] syn3_data,
  output logic corr_valid,
  output logic [63:0] corr_data,
  input  logic corr_ready,
  output logic corr_overrun,
  input  logic ring_sdi,
  output logic ring_sdo,
  input  logic ring_capture,
  input  logic ring_update,
  input  logic scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  // RESETS
  // Each reset asserts at once and releases through its synchronizer. The top and the tiles run from
  // registered copies, so every segment of a domain leaves reset in the same cycle.
  logic core_rst_sync;
  logic ring_rst_sync;
  logic core_rst;
  logic ring_rst;

  ufd_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst(core_rst_sync)
  );

  ufd_reset_sync u_ring_reset_sync (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .rst(ring_rst_sync)
  );

  always_ff @(posedge clk) begin
    core_rst <= core_rst_sync;
  end

  always_ff @(posedge clk_ring) begin
    ring_rst <= ring_rst_sync;
  end

  // STREAM INPUTS AND ROUND ASSEMBLER
  logic core_ready;
  logic [3:0] word_valid;
  logic [3:0][27:0] word;
  logic [3:0][7:0] word_offset;
  logic [3:0] word_hold;
  logic first_valid;
  logic [7:0] first_tag;
  logic base_valid;
  logic [7:0] base_tag;
  logic advance;
  logic pass_over;
  logic [7:0] pass_tag;

  ufd_stream_in u_stream_in (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .accept(core_ready & ~core_rst_sync),
    .syn_valid({syn3_valid, syn2_valid, syn1_valid, syn0_valid}),
    .syn_data({syn3_data[27:0], syn2_data[27:0], syn1_data[27:0], syn0_data[27:0]}),
    .hold(word_hold),
    .base_valid(base_valid),
    .base_tag(base_tag),
    .advance(advance),
    .pass_over(pass_over),
    .pass_tag(pass_tag),
    .word_valid(word_valid),
    .word(word),
    .word_offset(word_offset),
    .first_valid(first_valid),
    .first_tag(first_tag)
  );

  logic [11:0] deadline;
  logic clear_status;
  logic det_valid;
  logic [3:0][19:0] det;
  logic [7:0] det_tag;
  logic [3:0][27:0] previous;
  logic missing_word;
  logic late_word;
  logic forced_close;

  ufd_round_assembler u_assembler (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .deadline(deadline),
    .clear_status(clear_status),
    .word_valid(word_valid),
    .word(word),
    .word_offset(word_offset),
    .first_valid(first_valid),
    .first_tag(first_tag),
    .hold(word_hold),
    .base_valid(base_valid),
    .base_tag(base_tag),
    .advance(advance),
    .pass_over(pass_over),
    .pass_tag(pass_tag),
    .det_valid(det_valid),
    .det(det),
    .det_tag(det_tag),
    .previous(previous),
    .missing_word(missing_word),
    .late_word(late_word),
    .forced_close(forced_close)
  );

  // SEQUENCER
  logic flags_changed;
  logic flags_active;
  logic [COMMAND_WIDTH-1:0] cmd;
  logic drop_forced;
  logic round_taken;
  logic overrun;
  logic [11:0] round_cycles_max;

  ufd_sequencer u_sequencer (
    .clk(clk),
    .rst(core_rst),
    .round_closed(det_valid),
    .changed(flags_changed),
    .active(flags_active),
    .clear_status(clear_status),
    .cmd(cmd),
    .drop_forced(drop_forced),
    .round_taken(round_taken),
    .overrun(overrun),
    .round_cycles_max(round_cycles_max)
  );

  assign corr_overrun = overrun;

  logic [7:0] commit_tag;
  logic commit_valid;
  logic commit_forced;

  ufd_round_tags u_round_tags (
    .clk(clk),
    .rst(core_rst),
    .push(round_taken),
    .push_tag(det_tag),
    .drop(cmd == CMD_DROP),
    .drop_forced(drop_forced),
    .commit_tag(commit_tag),
    .commit_valid(commit_valid),
    .commit_forced(commit_forced)
  );

  // SPINE
  logic [7:0] tile_rst;
  logic [7:0][COMMAND_WIDTH-1:0] tile_cmd;
  logic [7:0] tile_det_valid;
  logic [7:0][STRIP_CELLS-1:0] tile_det;
  logic [7:0] tile_changed;
  logic [7:0] tile_active;
  logic [7:0] tile_flip_valid;
  logic [7:0][FLIP_WIDTH-1:0] tile_flips;
  logic [7:0][VOLUME_WIDTH-1:0] tile_volume;
  logic report_valid;
  logic [80:0] x_word;
  logic [80:0] z_word;
  logic [12:0] volume;

  ufd_spine_top u_spine (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .core_rst_sync(core_rst_sync),
    .cmd(cmd),
    .det_valid(det_valid),
    .det(det),
    .tile_rst(tile_rst),
    .tile_cmd(tile_cmd),
    .tile_det_valid(tile_det_valid),
    .tile_det(tile_det),
    .tile_changed(tile_changed),
    .tile_active(tile_active),
    .tile_flip_valid(tile_flip_valid),
    .tile_flips(tile_flips),
    .tile_volume(tile_volume),
    .changed(flags_changed),
    .active(flags_active),
    .report_valid(report_valid),
    .x_word(x_word),
    .z_word(z_word),
    .volume(volume)
  );

  // PAULI FRAME AND LOG
  logic [80:0] frame_x;
  logic [80:0] frame_z;
  logic [15:0] drop_count;
  logic log_write;
  logic [7:0] log_write_addr;
  logic [127:0] log_wd;

  ufd_frame u_frame (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .report_valid(report_valid),
    .x_word(x_word),
    .z_word(z_word),
    .volume(volume),
    .commit_tag(commit_tag),
    .commit_valid(commit_valid),
    .commit_forced(commit_forced),
    .frame_x(frame_x),
    .frame_z(frame_z),
    .drop_count(drop_count),
    .log_we(log_write),
    .log_addr(log_write_addr),
    .log_wd(log_wd)
  );

  // CORRECTION STREAM
  ufd_corr_out u_corr_out (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .core_rst_sync(core_rst_sync),
    .report_valid(report_valid),
    .x_word(x_word),
    .z_word(z_word),
    .volume(volume),
    .commit_tag(commit_tag),
    .commit_valid(commit_valid),
    .commit_forced(commit_forced),
    .corr_valid(corr_valid),
    .corr_data(corr_data),
    .corr_ready(corr_ready)
  );

  // RING SEGMENT
  // The synchronizer's output also resets the segment, so an update in the edge that meets the
  // reset's assertion takes no effect.
  logic ring_top_sdo;
  logic hist_ce;
  logic hist_we;
  logic [7:0] hist_addr;
  logic [127:0] hist_wd;
  logic [127:0] hist_rd;
  logic log_ce;
  logic log_we;
  logic [7:0] log_addr;
  logic [127:0] log_rd;

  ufd_ring_top u_ring (
    .clk(clk),
    .clk_ring(clk_ring),
    .rst(core_rst),
    .ring_rst(ring_rst | ring_rst_sync),
    .scan_en(scan_en),
    .ring_sdi(ring_sdi),
    .ring_sdo(ring_top_sdo),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .core_ready(core_ready),
    .deadline(deadline),
    .clear_status(clear_status),
    .overrun(overrun),
    .missing_word(missing_word),
    .late_word(late_word),
    .forced_close(forced_close),
    .round_cycles_max(round_cycles_max),
    .volume(volume),
    .drop_count(drop_count),
    .frame_x(frame_x),
    .frame_z(frame_z),
    .hist_write(det_valid),
    .hist_write_addr(det_tag),
    .hist_ce(hist_ce),
    .hist_we(hist_we),
    .hist_addr(hist_addr),
    .hist_rd(hist_rd),
    .log_write(log_write),
    .log_write_addr(log_write_addr),
    .log_ce(log_ce),
    .log_we(log_we),
    .log_addr(log_addr),
    .log_rd(log_rd)
  );

  // SRAMS
  // A history row holds the four words of a round as used, bits 31:28 of each reading 0.
  for (genvar b = 0; b < 4; b++) begin : g_history_word
    assign hist_wd[32 * b +: 32] = {4'd0, previous[b]};
  end

  ufd_sram_256x128 u_hist (
    .clk(clk),
    .ce_in(hist_ce),
    .we_in(hist_we),
    .addr_in(hist_addr),
    .wd_in(hist_wd),
    .rd_out(hist_rd)
  );

  ufd_sram_256x128 u_log (
    .clk(clk),
    .ce_in(log_ce),
    .we_in(log_we),
    .addr_in(log_addr),
    .wd_in(log_wd),
    .rd_out(log_rd)
  );

  // TILES
  // The X row chains x0 to x3 and the Z row z0 to z3, and the outer sides are the patch boundary.
  // The ring runs top, x0 to x3, then z3 back to z0.
  logic [LINK_WIDTH-1:0] link_l_out_x0;
  logic [LINK_WIDTH-1:0] link_r_out_x0;
  logic [LINK_WIDTH-1:0] link_l_out_x1;
  logic [LINK_WIDTH-1:0] link_r_out_x1;
  logic [LINK_WIDTH-1:0] link_l_out_x2;
  logic [LINK_WIDTH-1:0] link_r_out_x2;
  logic [LINK_WIDTH-1:0] link_l_out_x3;
  logic [LINK_WIDTH-1:0] link_r_out_x3;
  logic [LINK_WIDTH-1:0] link_l_out_z0;
  logic [LINK_WIDTH-1:0] link_r_out_z0;
  logic [LINK_WIDTH-1:0] link_l_out_z1;
  logic [LINK_WIDTH-1:0] link_r_out_z1;
  logic [LINK_WIDTH-1:0] link_l_out_z2;
  logic [LINK_WIDTH-1:0] link_r_out_z2;
  logic [LINK_WIDTH-1:0] link_l_out_z3;
  logic [LINK_WIDTH-1:0] link_r_out_z3;
  logic ring_sdo_x0;
  logic ring_sdo_x1;
  logic ring_sdo_x2;
  logic ring_sdo_x3;
  logic ring_sdo_z0;
  logic ring_sdo_z1;
  logic ring_sdo_z2;
  logic ring_sdo_z3;

  ufd_tile u_tile_x0 (
    .clk(clk),
    .clk_ring(clk_ring),
    .spine_rst(tile_rst[0]),
    .ring_rst(ring_rst),
    .spine_strip(2'd0),
    .spine_cmd(tile_cmd[0]),
    .spine_det_valid(tile_det_valid[0]),
    .spine_det(tile_det[0]),
    .spine_changed(tile_changed[0]),
    .spine_active(tile_active[0]),
    .spine_flip_valid(tile_flip_valid[0]),
    .spine_flips(tile_flips[0]),
    .spine_volume(tile_volume[0]),
    .link_l_boundary(1'b1),
    .link_r_boundary(1'b0),
    .link_l_out(link_l_out_x0),
    .link_r_out(link_r_out_x0),
    .link_l_in('0),
    .link_r_in(link_l_out_x1),
    .ring_sdi(ring_top_sdo),
    .ring_sdo(ring_sdo_x0),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );
  ufd_tile u_tile_x1 (
    .clk(clk),
    .clk_ring(clk_ring),
    .spine_rst(tile_rst[1]),
    .ring_rst(ring_rst),
    .spine_strip(2'd1),
    .spine_cmd(tile_cmd[1]),
    .spine_det_valid(tile_det_valid[1]),
    .spine_det(tile_det[1]),
    .spine_changed(tile_changed[1]),
    .spine_active(tile_active[1]),
    .spine_flip_valid(tile_flip_valid[1]),
    .spine_flips(tile_flips[1]),
    .spine_volume(tile_volume[1]),
    .link_l_boundary(1'b0),
    .link_r_boundary(1'b0),
    .link_l_out(link_l_out_x1),
    .link_r_out(link_r_out_x1),
    .link_l_in(link_r_out_x0),
    .link_r_in(link_l_out_x2),
    .ring_sdi(ring_sdo_x0),
    .ring_sdo(ring_sdo_x1),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );
  ufd_tile u_tile_x2 (
    .clk(clk),
    .clk_ring(clk_ring),
    .spine_rst(tile_rst[2]),
    .ring_rst(ring_rst),
    .spine_strip(2'd2),
    .spine_cmd(tile_cmd[2]),
    .spine_det_valid(tile_det_valid[2]),
    .spine_det(tile_det[2]),
    .spine_changed(tile_changed[2]),
    .spine_active(tile_active[2]),
    .spine_flip_valid(tile_flip_valid[2]),
    .spine_flips(tile_flips[2]),
    .spine_volume(tile_volume[2]),
    .link_l_boundary(1'b0),
    .link_r_boundary(1'b0),
    .link_l_out(link_l_out_x2),
    .link_r_out(link_r_out_x2),
    .link_l_in(link_r_out_x1),
    .link_r_in(link_l_out_x3),
    .ring_sdi(ring_sdo_x1),
    .ring_sdo(ring_sdo_x2),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );
  ufd_tile u_tile_x3 (
    .clk(clk),
    .clk_ring(clk_ring),
    .spine_rst(tile_rst[3]),
    .ring_rst(ring_rst),
    .spine_strip(2'd3),
    .spine_cmd(tile_cmd[3]),
    .spine_det_valid(tile_det_valid[3]),
    .spine_det(tile_det[3]),
    .spine_changed(tile_changed[3]),
    .spine_active(tile_active[3]),
    .spine_flip_valid(tile_flip_valid[3]),
    .spine_flips(tile_flips[3]),
    .spine_volume(tile_volume[3]),
    .link_l_boundary(1'b0),
    .link_r_boundary(1'b1),
    .link_l_out(link_l_out_x3),
    .link_r_out(link_r_out_x3),
    .link_l_in(link_r_out_x2),
    .link_r_in('0),
    .ring_sdi(ring_sdo_x2),
    .ring_sdo(ring_sdo_x3),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );
  ufd_tile u_tile_z0 (
    .clk(clk),
    .clk_ring(clk_ring),
    .spine_rst(tile_rst[4]),
    .ring_rst(ring_rst),
    .spine_strip(2'd0),
    .spine_cmd(tile_cmd[4]),
    .spine_det_valid(tile_det_valid[4]),
    .spine_det(tile_det[4]),
    .spine_changed(tile_changed[4]),
    .spine_active(tile_active[4]),
    .spine_flip_valid(tile_flip_valid[4]),
    .spine_flips(tile_flips[4]),
    .spine_volume(tile_volume[4]),
    .link_l_boundary(1'b1),
    .link_r_boundary(1'b0),
    .link_l_out(link_l_out_z0),
    .link_r_out(link_r_out_z0),
    .link_l_in('0),
    .link_r_in(link_l_out_z1),
    .ring_sdi(ring_sdo_z1),
    .ring_sdo(ring_sdo_z0),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );
  ufd_tile u_tile_z1 (
    .clk(clk),
    .clk_ring(clk_ring),
    .spine_rst(tile_rst[5]),
    .ring_rst(ring_rst),
    .spine_strip(2'd1),
    .spine_cmd(tile_cmd[5]),
    .spine_det_valid(tile_det_valid[5]),
    .spine_det(tile_det[5]),
    .spine_changed(tile_changed[5]),
    .spine_active(tile_active[5]),
    .spine_flip_valid(tile_flip_valid[5]),
    .spine_flips(tile_flips[5]),
    .spine_volume(tile_volume[5]),
    .link_l_boundary(1'b0),
    .link_r_boundary(1'b0),
    .link_l_out(link_l_out_z1),
    .link_r_out(link_r_out_z1),
    .link_l_in(link_r_out_z0),
    .link_r_in(link_l_out_z2),
    .ring_sdi(ring_sdo_z2),
    .ring_sdo(ring_sdo_z1),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );
  ufd_tile u_tile_z2 (
    .clk(clk),
    .clk_ring(clk_ring),
    .spine_rst(tile_rst[6]),
    .ring_rst(ring_rst),
    .spine_strip(2'd2),
    .spine_cmd(tile_cmd[6]),
    .spine_det_valid(tile_det_valid[6]),
    .spine_det(tile_det[6]),
    .spine_changed(tile_changed[6]),
    .spine_active(tile_active[6]),
    .spine_flip_valid(tile_flip_valid[6]),
    .spine_flips(tile_flips[6]),
    .spine_volume(tile_volume[6]),
    .link_l_boundary(1'b0),
    .link_r_boundary(1'b0),
    .link_l_out(link_l_out_z2),
    .link_r_out(link_r_out_z2),
    .link_l_in(link_r_out_z1),
    .link_r_in(link_l_out_z3),
    .ring_sdi(ring_sdo_z3),
    .ring_sdo(ring_sdo_z2),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );
  ufd_tile u_tile_z3 (
    .clk(clk),
    .clk_ring(clk_ring),
    .spine_rst(tile_rst[7]),
    .ring_rst(ring_rst),
    .spine_strip(2'd3),
    .spine_cmd(tile_cmd[7]),
    .spine_det_valid(tile_det_valid[7]),
    .spine_det(tile_det[7]),
    .spine_changed(tile_changed[7]),
    .spine_active(tile_active[7]),
    .spine_flip_valid(tile_flip_valid[7]),
    .spine_flips(tile_flips[7]),
    .spine_volume(tile_volume[7]),
    .link_l_boundary(1'b0),
    .link_r_boundary(1'b1),
    .link_l_out(link_l_out_z3),
    .link_r_out(link_r_out_z3),
    .link_l_in(link_r_out_z2),
    .link_r_in('0),
    .ring_sdi(ring_sdo_x3),
    .ring_sdo(ring_sdo_z3),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  // RING OUTPUT AND SCAN
  // The ring output drops with the asynchronous reset, before the segments clear.
  assign ring_sdo = ring_sdo_z0 & ~ring_rst_sync;

  // The top's own chains are stitched after placement
  assign scan_out[35:32] = 4'd0;

endmodule
