// Stream inputs and round assembler against the reference assembler's closed rounds.
module tb_round_assembler;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic rst;
  logic [3:0] syn_valid;
  logic [3:0][27:0] syn_data;
  logic [3:0] hold;
  logic [3:0] word_valid;
  logic [3:0][27:0] word;
  logic [3:0][7:0] word_offset;
  logic first_valid;
  logic [7:0] first_tag;
  logic base_valid;
  logic [7:0] base_tag;
  logic advance;
  logic pass_over;
  logic [7:0] pass_tag;
  logic [11:0] deadline;
  logic det_valid;
  logic [3:0][19:0] det;
  logic [7:0] det_tag;
  logic [3:0][27:0] previous;
  logic missing_word;
  logic late_word;
  logic forced_close;

  ufd_stream_in u_stream_in (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .accept(1'b1),
    .syn_valid(syn_valid),
    .syn_data(syn_data),
    .hold(hold),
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

  ufd_round_assembler u_assembler (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .deadline(deadline),
    .clear_status(1'b0),
    .word_valid(word_valid),
    .word(word),
    .word_offset(word_offset),
    .first_valid(first_valid),
    .first_tag(first_tag),
    .hold(hold),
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

  // CASE FILES
  logic [31:0] header [0:6];
  logic [63:0] stimulus [0:4095];
  logic [175:0] closed [0:1023];
  string directory;

  initial begin
    if (!$value$plusargs("case=%s", directory)) begin
      $fatal(1, "no +case=DIRECTORY");
    end
    $readmemh({directory, "/header.hex"}, header);
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    $readmemh({directory, "/closed.hex"}, closed);
  end

  // STIMULUS AND CHECKS
  int cycle;
  int next_word;
  int next_round;
  int errors;
  logic [3:0][27:0] expected_previous;

  initial begin
    rst = 1'b1;
    syn_valid = '0;
    syn_data = '0;
    errors = 0;
    expected_previous = '0;
    #1;
    deadline = header[2][11:0];
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    next_word = 0;
    next_round = 0;

    // Cycle n is the cycle after the n-th edge following the reset, and words are driven a cycle early
    for (cycle = 0; cycle < int'(header[3]); cycle++) begin
      syn_valid = '0;
      while (next_word < int'(header[0]) && int'(stimulus[next_word][59:36]) == cycle + 1) begin
        syn_valid[stimulus[next_word][33:32]] = 1'b1;
        syn_data[stimulus[next_word][33:32]] = stimulus[next_word][27:0];
        next_word++;
      end
      @(posedge clk);
      @(negedge clk);
      if (det_valid) begin
        check_round();
      end
    end

    if (next_round != int'(header[1])) begin
      $error("closed %0d rounds, expected %0d", next_round, header[1]);
      errors++;
    end
    if ({missing_word, late_word, forced_close} != {header[4][0], header[5][0], header[6][0]}) begin
      $error("flags missing %b late %b forced %b, expected %b %b %b", missing_word, late_word, forced_close,
             header[4][0], header[5][0], header[6][0]);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_round_assembler %s: %0d rounds", directory, next_round);
    end else begin
      $fatal(1, "FAIL tb_round_assembler %s: %0d errors", directory, errors);
    end
    $finish;
  end

  task automatic check_round();
    logic [175:0] entry;
    logic [3:0][27:0] used;
    if (next_round >= int'(header[1])) begin
      $error("cycle %0d: round closed beyond the %0d expected", cycle + 1, header[1]);
      errors++;
      return;
    end
    entry = closed[next_round];
    used = entry[111:0];
    if (int'(entry[175:125]) != cycle + 1 || det_tag != entry[124:117]) begin
      $error("round %0d: closed in cycle %0d with tag %0d, expected cycle %0d tag %0d", next_round, cycle + 1,
             det_tag, entry[175:125], entry[124:117]);
      errors++;
    end
    for (int b = 0; b < 4; b++) begin
      if (det[b] != (used[b][19:0] ^ expected_previous[b][19:0]) || previous[b] != used[b]) begin
        $error("round %0d stream %0d: detectors %h word %h, expected %h %h", next_round, b, det[b], previous[b],
               used[b][19:0] ^ expected_previous[b][19:0], used[b]);
        errors++;
      end
    end
    expected_previous = used;
    next_round++;
  endtask

endmodule
