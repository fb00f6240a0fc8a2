// Round assembler matching stream words into three tagged round slots.
module ufd_round_assembler (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [11:0] deadline,
  input  logic clear_status,
  input  logic [3:0] word_valid,
  input  logic [3:0][27:0] word,
  input  logic [3:0][7:0] word_offset,                         // tag minus base_tag
  input  logic first_valid,
  input  logic [7:0] first_tag,
  output logic [3:0] hold,
  output logic base_valid,
  output logic [7:0] base_tag,
  output logic advance,                                        // the base tag steps up by one at this edge
  output logic pass_over,                                      // the base tag takes pass_tag at this edge
  output logic [7:0] pass_tag,
  output logic det_valid,                                      // round closed in the previous cycle
  output logic [3:0][19:0] det,
  output logic [7:0] det_tag,
  output logic [3:0][27:0] previous,                           // words as used by the last round
  output logic missing_word,
  output logic late_word,
  output logic forced_close
);

  // SLOT STATE
  // The slot marked by the one-hot head holds tag base_tag, and the next two in circular order hold
  // the following tags.
  logic [2:0] head;
  logic passing;                                               // an advance passes tags over
  logic [7:0] target;                                          // base tag at the advance's end
  logic passing_now;
  logic [2:0][3:0] present;
  logic [2:0][3:0][19:0] slot_word;
  logic [2:0][11:0] remaining;
  logic [2:0] past;                                            // remaining is 0
  logic [2:0] last;                                            // remaining is 0 or 1
  logic [2:0] doomed;                                          // closed by a word further on
  logic [2:0] open;

  for (genvar p = 0; p < 3; p++) begin : g_open
    assign open[p] = |present[p];
  end

  // Slot order counts from the head, and physical order from slot 0
  function automatic logic [2:0] to_order(input logic [2:0] physical, input logic [2:0] base);
    return ({3{base[0]}} & physical)
         | ({3{base[1]}} & {physical[0], physical[2], physical[1]})
         | ({3{base[2]}} & {physical[1], physical[0], physical[2]});
  endfunction

  function automatic logic [2:0] to_physical(input logic [2:0] order, input logic [2:0] base);
    return ({3{base[0]}} & order)
         | ({3{base[1]}} & {order[1], order[0], order[2]})
         | ({3{base[2]}} & {order[0], order[2], order[1]});
  endfunction

  // HEAD SLOT
  logic [3:0] head_present;
  logic head_open;
  logic head_doomed;
  logic head_last;
  logic [3:0][19:0] head_word;

  always_comb begin
    head_present = '0;
    head_word = '0;
    for (int p = 0; p < 3; p++) begin
      head_present = head_present | ({4{head[p]}} & present[p]);
      head_word = head_word | ({80{head[p]}} & slot_word[p]);
    end
  end

  assign head_open = |head_present;
  assign head_doomed = |(head & doomed);
  assign head_last = |(head & last);

  // CLOSED PREFIX
  // A slot past its deadline, complete, or passed by a word further on is closed at once as far as new
  // words are concerned, even while it waits its turn for the detector register. Its words are late
  // from then on.
  logic [2:0] done;
  logic [2:0] done_order;
  logic [2:0] closed_prefix;                                   // thermometer, from the head

  for (genvar p = 0; p < 3; p++) begin : g_done
    assign done[p] = doomed[p] | (open[p] & (past[p] | (&present[p])));
  end

  assign done_order = to_order(done, head);
  assign closed_prefix[0] = done_order[0];
  assign closed_prefix[1] = closed_prefix[0] & done_order[1];
  assign closed_prefix[2] = closed_prefix[1] & done_order[2];

  // WORD PLACES
  // Words wait while the base tag is set from the first of them.
  logic [3:0] valid;
  logic [3:0] late;
  logic [3:0] placeable;                                       // offsets 0 to 2, not late
  logic [3:0] forcing;                                         // three or more beyond the closed prefix
  logic [3:0][2:0] offset_slot;
  logic [3:0] repeated;
  logic [3:0] at_head;
  logic [3:0] at_three;
  logic [3:0] fill_head;

  assign valid = word_valid & {4{base_valid}};

  // While an advance closes all three slots and passes tags over, every word below its target is late
  // and the others wait until the base tag reaches it.
  assign passing_now = passing & (|doomed | (base_tag != target));

  for (genvar b = 0; b < 4; b++) begin : g_offset
    logic [7:0] offset;
    logic [7:0] beyond_target;
    logic behind_prefix;
    logic beyond_window;
    logic judged;

    assign offset = word_offset[b];
    assign beyond_target = word[b][27:20] - target;
    assign judged = valid[b] & ~passing_now;
    assign behind_prefix = ((offset == 8'd0) & closed_prefix[0])
                         | ((offset == 8'd1) & closed_prefix[1])
                         | ((offset == 8'd2) & closed_prefix[2]);
    assign beyond_window = closed_prefix[2] ? (offset[6:0] >= 7'd6)
                         : closed_prefix[1] ? (offset[6:0] >= 7'd5)
                         : closed_prefix[0] ? (offset[6:0] >= 7'd4)
                         : (offset[6:0] >= 7'd3);
    assign late[b] = passing_now ? (valid[b] & beyond_target[7]) : (valid[b] & (offset[7] | behind_prefix));
    assign placeable[b] = judged & ~late[b] & (offset < 8'd3);
    assign forcing[b] = judged & ~offset[7] & beyond_window;
    assign at_head[b] = placeable[b] & (offset == 8'd0);
    assign at_three[b] = judged & (offset == 8'd3);
    assign offset_slot[b] = placeable[b] ? to_physical(3'b001 << offset[1:0], head) : 3'b000;
    assign repeated[b] = |(offset_slot[b] & {present[2][b], present[1][b], present[0][b]});
    assign fill_head[b] = at_head[b] & ~head_present[b];
  end

  // CLOSE DECISION
  // A word three or more rounds beyond the open slots starts an advance. It closes the head at once and
  // marks every slot before the furthest word's new place, and the marked slots close one a cycle. Any
  // tags left below the target are then passed over together in the next cycle. A word further ahead
  // waits until the advance ends, so an advance closes at most the three slots.
  logic complete;
  logic expiring;
  logic in_advance;
  logic start;
  logic skip;
  logic force_close;
  logic close;

  assign complete = &(head_present | fill_head);
  assign expiring = head_open & head_last;
  assign in_advance = |doomed | passing_now;
  assign start = |forcing & ~in_advance;
  assign skip = passing_now & ~|doomed;
  assign force_close = start;
  assign close = complete | expiring | head_doomed | force_close;
  assign advance = close;
  assign pass_over = skip;
  assign pass_tag = target;

  logic [2:0] doom_order;
  logic [2:0] doom_slot;

  always_comb begin
    doom_order = 3'b000;
    for (int b = 0; b < 4; b++) begin
      if (forcing[b] && !in_advance) begin
        doom_order[0] = 1'b1;
        doom_order[1] = doom_order[1] | (word_offset[b][6:0] >= 7'd4);
        doom_order[2] = doom_order[2] | (word_offset[b][6:0] >= 7'd5);
      end
    end
  end

  assign doom_slot = to_physical(doom_order, head);

  // Where all three slots close, the advance ends with the base tag two below the furthest word
  logic [3:0] furthest;
  logic [7:0] furthest_tag;

  for (genvar b = 0; b < 4; b++) begin : g_furthest
    logic [3:0] beaten;

    for (genvar o = 0; o < 4; o++) begin : g_other
      if (o < b) begin : g_before
        assign beaten[o] = forcing[o] & (word_offset[o][6:0] >= word_offset[b][6:0]);
      end else if (o > b) begin : g_after
        assign beaten[o] = forcing[o] & (word_offset[o][6:0] > word_offset[b][6:0]);
      end else begin : g_self
        assign beaten[o] = 1'b0;
      end
    end

    assign furthest[b] = forcing[b] & ~|beaten;
  end

  always_comb begin
    furthest_tag = '0;
    for (int b = 0; b < 4; b++) begin
      furthest_tag = furthest_tag | ({8{furthest[b]}} & word[b][27:20]);
    end
  end

  // A word at offset 3 takes the head slot freed by this cycle's close, unless an advance starting now
  // passes its tag over. A word further on waits in its input register until its slot is free.
  logic [3:0] store_three;

  logic passes_three;

  always_comb begin
    passes_three = 1'b0;
    for (int b = 0; b < 4; b++) begin
      passes_three = passes_three | (forcing[b] & (word_offset[b][6:0] >= 7'd6));
    end
  end

  assign store_three = at_three & {4{close & ~(start & passes_three)}};
  assign hold = word_valid & ~late & ~placeable & ~store_three;

  // ROUND AS USED
  logic [3:0][27:0] used;
  logic [3:0] missing;

  for (genvar b = 0; b < 4; b++) begin : g_used
    assign missing[b] = ~head_present[b] & ~fill_head[b];

    always_comb begin
      if (head_present[b]) begin
        used[b] = {base_tag, head_word[b]};
      end else if (fill_head[b]) begin
        used[b] = word[b];
      end else begin
        used[b] = previous[b];
      end
    end
  end

  // WAITING WORDS
  // A slot's deadline runs from the arrival of its first word, so a word that waited for its slot
  // starts the count short by the cycles it waited.
  logic [3:0][1:0] waited;
  logic [3:0][11:0] deadline_start;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst || !hold[b]) begin
        waited[b] <= 2'd0;
      end else if (waited[b] != 2'd3) begin
        waited[b] <= waited[b] + 2'd1;
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      deadline_start[w] = (deadline > 12'(w)) ? deadline - 12'(w) - 12'd1 : 12'd0;
    end
  end

  // SLOTS
  logic [2:0][3:0] write;
  logic [2:0][3:0] take;

  for (genvar p = 0; p < 3; p++) begin : g_slot
    logic head_closing;

    assign head_closing = close & head[p];

    for (genvar b = 0; b < 4; b++) begin : g_place
      logic word_clk;
      logic [19:0] word_held;

      // Offset 0 goes into the round when the head closes, and offset 3 into the freed head. The word
      // register loads without waiting for the close decision, because a word it should not keep
      // goes into a slot that is empty or closing.
      assign write[p][b] = (offset_slot[b][p] & ~repeated[b] & ~(head_closing & at_head[b]))
                         | (head_closing & store_three[b]);
      assign take[p][b] = (offset_slot[b][p] & ~repeated[b]) | (head[p] & at_three[b]);

      ufd_clock_gate u_word_gate (
        .clk(clk),
        .enable(take[p][b]),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_held <= word[b][19:0];
      end

      assign slot_word[p][b] = word_held;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        present[p] <= 4'b0000;
      end else if (head_closing) begin
        present[p] <= write[p];
      end else begin
        present[p] <= present[p] | write[p];
      end
    end

    always_ff @(posedge clk) begin
      if (rst || head_closing) begin
        doomed[p] <= 1'b0;
      end else if (doom_slot[p]) begin
        doomed[p] <= 1'b1;
      end
    end

    // A slot that is not open keeps its count preset, so the count starts with the first word
    logic [1:0] slot_wait;
    logic [11:0] preset;

    always_comb begin
      slot_wait = 2'd0;
      for (int b = 0; b < 4; b++) begin
        if (take[p][b] && waited[b] > slot_wait) begin
          slot_wait = waited[b];
        end
      end
    end

    assign preset = deadline_start[slot_wait];

    always_ff @(posedge clk) begin
      if (!open[p] || head_closing) begin
        remaining[p] <= preset;
        past[p] <= preset == 12'd0;
        last[p] <= preset <= 12'd1;
      end else begin
        if (!past[p]) begin
          remaining[p] <= remaining[p] - 12'd1;
        end
        past[p] <= last[p];
        last[p] <= remaining[p] <= 12'd2;
      end
    end
  end

  // BASE TAG
  always_ff @(posedge clk) begin
    if (rst) begin
      base_valid <= 1'b0;
      head <= 3'b001;
      passing <= 1'b0;
    end else begin
      base_valid <= base_valid | first_valid;
      if (close) begin
        head <= {head[1:0], head[2]};
      end
      if (start) begin
        passing <= doom_order[2];
      end else if (!passing_now) begin
        passing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      target <= 8'd0;
    end else if (start) begin
      target <= furthest_tag - 8'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      base_tag <= first_tag;
    end else if (skip) begin
      base_tag <= target;
    end else if (close) begin
      base_tag <= base_tag + 8'd1;
    end
  end

  // DETECTOR REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      det_valid <= 1'b0;
    end else begin
      det_valid <= close;
    end
  end

  always_ff @(posedge clk) begin
    det_tag <= base_tag;
    for (int b = 0; b < 4; b++) begin
      det[b] <= used[b][19:0] ^ previous[b][19:0];
    end
  end

  // PREVIOUS RAW WORD
  // Reset gives the reference word, so the first round's detectors are its raw bits.
  logic previous_clk;

  ufd_clock_gate u_previous_gate (
    .clk(clk),
    .enable(close | rst),
    .test_enable(scan_en),
    .gated_clk(previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    for (int b = 0; b < 4; b++) begin
      previous[b] <= rst ? 28'd0 : used[b];
    end
  end

  // STICKY FLAGS
  logic set_missing;
  logic set_late;
  logic set_forced;

  assign set_missing = close & |missing;
  assign set_late = |late | |repeated;
  assign set_forced = (force_close | head_doomed) & ~complete & ~expiring;

  always_ff @(posedge clk) begin
    if (rst) begin
      missing_word <= 1'b0;
      late_word <= 1'b0;
      forced_close <= 1'b0;
    end else begin
      missing_word <= (missing_word & ~clear_status) | set_missing;
      late_word <= (late_word & ~clear_status) | set_late;
      forced_close <= (forced_close & ~clear_status) | set_forced;
    end
  end

endmodule
