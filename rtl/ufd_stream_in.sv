// Input registers of the four syndrome streams with each word's tag offset.
module ufd_stream_in (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic accept,                                         // core holds a configuration
  input  logic [3:0] syn_valid,
  input  logic [3:0][27:0] syn_data,                           // bits 31:28 are ignored
  input  logic [3:0] hold,                                     // word waits for its slot
  input  logic base_valid,
  input  logic [7:0] base_tag,
  input  logic advance,                                        // the base tag steps up by one at this edge
  input  logic pass_over,                                      // the base tag takes pass_tag at this edge
  input  logic [7:0] pass_tag,
  output logic [3:0] word_valid,
  output logic [3:0][27:0] word,
  output logic [3:0][7:0] word_offset,                         // tag minus the base tag
  output logic first_valid,                                    // words wait for a base tag
  output logic [7:0] first_tag
);

  // BASE TAG
  // The first words after a reset wait a cycle in their registers, and the oldest of their tags becomes
  // the base. A tag is the oldest when every other one lies 0 to 127 ahead of it, modulo 256.
  logic [3:0] taken;
  logic [3:0][7:0] port_tag;
  logic [3:0][7:0] held_tag;
  logic [3:0] oldest;

  for (genvar b = 0; b < 4; b++) begin : g_port
    assign taken[b] = syn_valid[b] & accept;
    assign port_tag[b] = syn_data[b][27:20];
    assign held_tag[b] = word[b][27:20];
  end

  for (genvar b = 0; b < 4; b++) begin : g_oldest
    logic [3:0] behind;

    for (genvar o = 0; o < 4; o++) begin : g_other
      logic [7:0] distance;

      assign distance = held_tag[o] - held_tag[b];
      assign behind[o] = word_valid[o] & distance[7];
    end

    assign oldest[b] = word_valid[b] & ~|behind;
  end

  always_comb begin
    first_tag = held_tag[3];
    for (int b = 2; b >= 0; b--) begin
      if (word_valid[b]) begin
        first_tag = held_tag[b];
      end
    end
    for (int b = 3; b >= 0; b--) begin
      if (oldest[b]) begin
        first_tag = held_tag[b];
      end
    end
  end

  assign first_valid = ~base_valid & |word_valid;

  // INPUT REGISTERS
  // The first register holds the word that the assembler sees. A word that comes while it waits goes
  // into the second, and follows it.
  for (genvar b = 0; b < 4; b++) begin : g_stream
    logic free;
    logic load;
    logic queue_valid;
    logic queue_load;
    logic [27:0] queue_word;
    logic [27:0] word_held;
    logic [7:0] offset_held;
    logic word_clk;
    logic queue_clk;

    assign free = ~word_valid[b] | ~hold[b];
    assign load = free & (queue_valid | taken[b]);
    assign queue_load = taken[b] & (free ? queue_valid : ~queue_valid);

    ufd_clock_gate u_word_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    ufd_clock_gate u_queue_gate (
      .clk(clk),
      .enable(queue_load),
      .test_enable(scan_en),
      .gated_clk(queue_clk)
    );

    always_ff @(posedge word_clk) begin
      word_held <= queue_valid ? queue_word : syn_data[b];
    end

    always_ff @(posedge queue_clk) begin
      queue_word <= syn_data[b];
    end

    assign word[b] = word_held;

    always_ff @(posedge clk) begin
      if (rst) begin
        word_valid[b] <= 1'b0;
        queue_valid <= 1'b0;
      end else begin
        word_valid[b] <= load | ~free;
        queue_valid <= free ? (queue_valid & taken[b]) : (queue_valid | taken[b]);
      end
    end

    // Every difference is formed before the choice, which keeps the late choices off the subtractions.
    // The port's and the second register's differences are formed apart, so the port's path to the
    // offset register passes no choice between the two.
    logic [7:0] queue_tag;
    logic [7:0] port_same;
    logic [7:0] port_stepped;
    logic [7:0] port_first;
    logic [7:0] port_passed;
    logic [7:0] queue_same;
    logic [7:0] queue_stepped;
    logic [7:0] queue_first;
    logic [7:0] queue_passed;
    logic [7:0] port_offset;
    logic [7:0] queue_offset;
    logic [7:0] held_first;
    logic [7:0] held_passed;

    assign queue_tag = queue_word[27:20];
    assign port_same = port_tag[b] - base_tag;
    assign port_stepped = port_tag[b] - base_tag - 8'd1;
    assign port_first = port_tag[b] - first_tag;
    assign port_passed = port_tag[b] - pass_tag;
    assign queue_same = queue_tag - base_tag;
    assign queue_stepped = queue_tag - base_tag - 8'd1;
    assign queue_first = queue_tag - first_tag;
    assign queue_passed = queue_tag - pass_tag;
    assign held_first = held_tag[b] - first_tag;
    assign held_passed = held_tag[b] - pass_tag;

    always_comb begin
      if (!base_valid) begin
        port_offset = port_first;
        queue_offset = queue_first;
      end else if (pass_over) begin
        port_offset = port_passed;
        queue_offset = queue_passed;
      end else if (advance) begin
        port_offset = port_stepped;
        queue_offset = queue_stepped;
      end else begin
        port_offset = port_same;
        queue_offset = queue_same;
      end
    end

    always_ff @(posedge clk) begin
      if (load && queue_valid) begin
        offset_held <= queue_offset;
      end else if (load) begin
        offset_held <= port_offset;
      end else if (first_valid) begin
        offset_held <= held_first;
      end else if (pass_over) begin
        offset_held <= held_passed;
      end else begin
        offset_held <= offset_held - {7'd0, advance};
      end
    end

    assign word_offset[b] = offset_held;
  end

endmodule
