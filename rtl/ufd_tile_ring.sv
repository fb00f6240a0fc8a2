// Tile segment of the configuration ring with its status crossing from clk.
module ufd_tile_ring
  import ufd_pkg::*;
(
  input  logic clk,
  input  logic clk_ring,
  input  logic ring_rst,
  input  logic scan_en,
  input  logic [VOLUME_WIDTH-1:0] status_volume,
  input  logic status_overflow,
  input  logic status_active,
  input  logic ring_sdi,
  input  logic ring_capture,
  input  logic ring_update,
  output logic ring_sdo
);

  // CORE SIDE
  // A new snapshot is taken only when the ring side has acknowledged the last one, so it is stable while
  // crossing. Neither reset touches this side, so the transfer runs on through a core reset and carries
  // the tile's reset values.
  logic [TILE_RING_WIDTH-1:0] snapshot;
  logic request;
  logic acknowledge;
  logic acknowledge_synced;
  logic snapshot_load;

  logic clk_snapshot;

  assign snapshot_load = acknowledge_synced == request;

  ufd_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot_load),
    .test_enable(scan_en),
    .gated_clk(clk_snapshot)
  );

  always_ff @(posedge clk_snapshot) begin
    snapshot <= {status_active, status_overflow, status_volume};
  end

  always_ff @(posedge clk) begin
    request <= ~acknowledge_synced;
  end

  ufd_sync u_acknowledge_sync (
    .clk(clk),
    .rst(1'b0),
    .data_in(acknowledge),
    .data_out(acknowledge_synced)
  );

  // RING SIDE
  // A ring reset holds the acknowledge at 0, which the core side answers with one more snapshot.
  logic request_synced;
  logic [TILE_RING_WIDTH-1:0] status;

  ufd_sync u_request_sync (
    .clk(clk_ring),
    .rst(1'b0),
    .data_in(request),
    .data_out(request_synced)
  );

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      status <= '0;
      acknowledge <= 1'b0;
    end else if (request_synced != acknowledge) begin
      status <= snapshot;
      acknowledge <= request_synced;
    end
  end

  // SHIFT REGISTER
  // The segment is read-only, so an update strobe only holds it.
  logic [TILE_RING_WIDTH-1:0] shift;

  always_ff @(posedge clk_ring) begin
    if (ring_rst) begin
      shift <= '0;
    end else if (ring_capture) begin
      shift <= status;
    end else if (!ring_update) begin
      shift <= {ring_sdi, shift[TILE_RING_WIDTH-1:1]};
    end
  end

  assign ring_sdo = shift[0];

endmodule
