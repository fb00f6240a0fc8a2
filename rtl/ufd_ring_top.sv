// Top ring segment with the configuration and status transfers and the ring's SRAM reads.
module ufd_ring_top (
  input  logic clk,
  input  logic clk_ring,
  input  logic rst,                                            // core reset
  input  logic ring_rst,
  input  logic scan_en,
  input  logic ring_sdi,
  output logic ring_sdo,
  input  logic ring_capture,
  input  logic ring_update,
  output logic core_ready,
  output logic [11:0] deadline,
  output logic clear_status,
  input  logic overrun,
  input  logic missing_word,
  input  logic late_word,
  input  logic forced_close,
  input  logic [11:0] round_cycles_max,
  input  logic [12:0] volume,
  input  logic [15:0] drop_count,
  input  logic [80:0] frame_x,
  input  logic [80:0] frame_z,
  input  logic hist_write,
  input  logic [7:0] hist_write_addr,
  output logic hist_ce,
  output logic hist_we,
  output logic [7:0] hist_addr,
  input  logic [127:0] hist_rd,
  input  logic log_write,
  input  logic [7:0] log_write_addr,
  output logic log_ce,
  output logic log_we,
  output logic [7:0] log_addr,
  input  logic [127:0] log_rd
);

  localparam int SEGMENT = 363;
  localparam int CONFIG = 23;
  localparam int STATUS = SEGMENT - CONFIG;
  localparam logic [CONFIG-1:0] CONFIG_DEFAULT = 23'd2000;

  // Configuration fields, also those of the transfer register
  localparam int READ_SELECT = 12;
  localparam int READ_ADDRESS = 13;
  localparam int READ_GO = 21;
  localparam int CLEAR_STATUS = 22;

  // RING SHIFT REGISTER
  logic [SEGMENT-1:0] segment;
  logic [CONFIG-1:0] config_ring;
  logic [STATUS-1:0] status_ring;
  logic segment_clk;

  ufd_clock_gate u_segment_gate (
    .clk(clk_ring),
    .enable(ring_rst | ring_capture | ~ring_update),
    .test_enable(scan_en),
    .gated_clk(segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    if (ring_rst) begin
      segment <= '0;
    end else if (ring_capture) begin
      segment <= {status_ring, config_ring};
    end else begin
      segment <= {ring_sdi, segment[SEGMENT-1:1]};
    end
  end

  assign ring_sdo = segment[0];

  // RING CONFIGURATION
  logic take_update;

  assign take_update = ring_update & ~ring_capture;

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      config_ring <= CONFIG_DEFAULT;
    end else if (take_update) begin
      config_ring <= segment[CONFIG-1:0];
    end
  end

  // CONFIGURATION TRANSFER
  // Four-phase handshake: the ring raises the request with the transfer register loaded, lowers it once
  // the synchronized acknowledge is high, and starts again only when both are low. A core without a
  // configuration gets one unasked, and only updates made while the core is ready carry the actions.
  logic config_request;
  logic config_ack;
  logic config_ack_ring;
  logic core_ready_ring;
  logic [CONFIG-1:0] transfer;
  logic pending_settings;
  logic pending_action;
  logic transfer_start;

  ufd_sync u_config_ack_sync (
    .clk(clk_ring),
    .rst(1'b0),
    .data_in(config_ack),
    .data_out(config_ack_ring)
  );

  ufd_sync u_core_ready_sync (
    .clk(clk_ring),
    .rst(1'b0),
    .data_in(core_ready),
    .data_out(core_ready_ring)
  );

  // The start depends on registers alone, because ring_rst asserts asynchronously. The transfer
  // register loads only while the request is low, at least one clk_ring cycle after its last rise, by
  // which time the core has taken it.
  assign transfer_start = ~config_request & ~config_ack_ring & (pending_settings | ~core_ready_ring);

  always_ff @(posedge clk_ring) begin
    if (transfer_start) begin
      transfer <= {config_ring[CLEAR_STATUS:READ_GO] & {2{pending_action}}, config_ring[READ_GO-1:0]};
    end
  end

  // A ring reset lowers the request and leaves the default to be sent after release.
  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      config_request <= 1'b0;
      pending_settings <= 1'b1;
      pending_action <= 1'b0;
    end else begin
      if (transfer_start) begin
        config_request <= 1'b1;
      end else if (config_ack_ring) begin
        config_request <= 1'b0;
      end
      pending_settings <= take_update | (pending_settings & ~transfer_start);
      pending_action <= core_ready_ring & (take_update | (pending_action & ~transfer_start));
    end
  end

  // CORE CONFIGURATION
  // The acknowledge copies the synchronized request in both states of the core reset, so a request
  // that rises during the reset is answered and not taken. The first take after a reset does no action.
  logic config_request_core;
  logic config_take;
  logic read_select;
  logic [7:0] read_address;
  logic read_pending;

  ufd_sync u_config_request_sync (
    .clk(clk),
    .rst(1'b0),
    .data_in(config_request),
    .data_out(config_request_core)
  );

  assign config_take = ~rst & config_request_core & ~config_ack;

  always_ff @(posedge clk) begin
    config_ack <= config_request_core;
    if (config_take) begin
      deadline <= transfer[11:0];
      read_select <= transfer[READ_SELECT];
      read_address <= transfer[READ_GO-1:READ_ADDRESS];
    end
  end

  logic read_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
      clear_status <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      clear_status <= config_take & core_ready & transfer[CLEAR_STATUS];
      if (config_take) begin
        core_ready <= 1'b1;
      end
      if (config_take && core_ready && transfer[READ_GO]) begin
        read_pending <= 1'b1;
      end else if (read_issue) begin
        read_pending <= 1'b0;
      end
    end
  end

  // RING READS
  // A read waits for a cycle in which the core does not write the chosen SRAM.
  logic read_done;
  logic read_from_log;
  logic [3:0] read_count;
  logic [127:0] read_data;
  logic read_clk;

  assign read_issue = read_pending & ~(read_select ? log_write : hist_write);

  assign hist_ce = hist_write | (read_issue & ~read_select);
  assign hist_we = hist_write;
  assign hist_addr = hist_write ? hist_write_addr : read_address;
  assign log_ce = log_write | (read_issue & read_select);
  assign log_we = log_write;
  assign log_addr = log_write ? log_write_addr : read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
      read_count <= 4'd0;
    end else begin
      read_done <= read_issue;
      if (read_done) begin
        read_count <= read_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_from_log <= read_select;
    end
  end

  ufd_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_done | rst),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_data <= 128'd0;
    end else begin
      read_data <= read_from_log ? log_rd : hist_rd;
    end
  end

  // STATUS SNAPSHOT
  // The snapshot loads only when the ring has taken the last one. The request follows the acknowledge
  // without a reset, so the transfer runs on through a core reset and carries the reset values.
  logic [STATUS-1:0] status_core;
  logic [STATUS-1:0] snapshot;
  logic status_request;
  logic status_ack;
  logic status_ack_core;
  logic snapshot_load;
  logic snapshot_clk;

  assign status_core = {frame_z, frame_x, read_data, drop_count, volume, round_cycles_max, read_count,
                        core_ready, forced_close, late_word, missing_word, overrun};

  ufd_sync u_status_ack_sync (
    .clk(clk),
    .rst(1'b0),
    .data_in(status_ack),
    .data_out(status_ack_core)
  );

  assign snapshot_load = status_ack_core == status_request;

  always_ff @(posedge clk) begin
    status_request <= ~status_ack_core;
  end

  ufd_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot_load),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= status_core;
  end

  // RING STATUS
  // A ring reset holds the acknowledge at 0. The core answers that with one more snapshot and then
  // holds it until the ring acknowledges again.
  logic status_request_ring;
  logic status_take;
  logic status_clk;

  ufd_sync u_status_request_sync (
    .clk(clk_ring),
    .rst(1'b0),
    .data_in(status_request),
    .data_out(status_request_ring)
  );

  assign status_take = status_request_ring != status_ack;

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_request_ring;
    end
  end

  ufd_clock_gate u_status_gate (
    .clk(clk_ring),
    .enable(status_take),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_ring <= snapshot;
  end

endmodule
