// Token encoder

module scx_encoder (
  input clk,
  input rst_n,

  input c10_valid,
  input c10_flush,
  input c10_close,
  input c10_half,
  input [1:0] c10_dest,
  input c10_match,
  input [9:0] c10_distance,

  input c9_valid,
  input c9_flush,
  input [1:0] c9_dest,
  input [9:0] c9_distance,

  input issue_valid,
  input [1:0] issue_dest,
  input c2_valid,
  input c2_flush,
  input send_valid,
  input [1:0] send_dest,

  output [63:0] command_entry,
  output [21:0] command_word,
  output [63:0] literal_entry,
  output end_write,
  output [5:0] end_index,

  output [19:0] tail_pointers,
  output [19:0] slot_pointers,
  output [3:0] run_open,
  output reg [3:0] queue_room,
  output quiet
);

  reg [3:0] open;
  reg [3:0] literal_count [0:3];
  reg [6:0] match_length [0:3];
  reg [9:0] match_distance [0:3];
  reg [4:0] slot [0:3];
  reg [4:0] tail [0:3];
  reg [4:0] committed [0:3];

  reg issue1_valid;
  reg [1:0] issue1_dest;
  reg issue2_valid;
  reg [1:0] issue2_dest;

  // Read the run of this chunk's destination
  wire run_active = open[c10_dest];
  wire [3:0] run_literals = literal_count[c10_dest];
  wire [6:0] run_length = match_length[c10_dest];
  wire [4:0] run_slot = slot[c10_dest];
  wire [4:0] run_tail = tail[c10_dest];

  wire chunk = c10_valid && !c10_flush;
  wire literal = chunk && !c10_match;
  wire matched = chunk && c10_match;

  wire [9:0] next_distance = matched ? c10_distance : 10'd0;

  // Decide for every destination whether the chunk opens a run
  // Each run's distance is compared with the next chunk's in C9, against the
  // value it will hold after this cycle's update.
  wire [3:0] opens_run;

  genvar queue;
  generate
    for (queue = 0; queue < 4; queue = queue + 1) begin : g_run
      wire [9:0] distance_after = !rst_n ? 10'd0 : ((chunk && (c10_dest == queue)) ? next_distance : match_distance[queue]);
      reg distance_same;

      always @(posedge clk) begin
        distance_same <= (c9_distance == distance_after);
      end

      wire has_match = (match_length[queue] != 7'd0);
      wire literal_new = !open[queue] || has_match || (literal_count[queue] == 4'd8);
      wire same_match = has_match && distance_same && (match_length[queue] != 7'd127);
      wire match_new = !open[queue] || (has_match && !same_match);

      assign opens_run[queue] = c10_match ? match_new : literal_new;
    end
  endgenerate

  wire new_run = opens_run[c10_dest];

  // Work out the run after this chunk
  wire [3:0] next_literals = literal ? (new_run ? 4'd1 : run_literals + 4'd1) : (new_run ? 4'd0 : run_literals);
  wire [6:0] next_length = literal ? 7'd0 : (new_run ? 7'd1 : run_length + 7'd1);

  wire [4:0] tail_plus1 = run_tail + 5'd1;
  wire [4:0] tail_plus2 = run_tail + 5'd2;
  wire [3:0] tail_minus1 = run_tail[3:0] - 4'd1;
  wire [4:0] next_slot = new_run ? run_tail : run_slot;
  wire [4:0] next_tail = !chunk ? run_tail : (new_run ? (literal ? tail_plus2 : tail_plus1) : (literal ? tail_plus1 : run_tail));
  wire [1:0] appended = !chunk ? 2'd0 : (new_run ? (literal ? 2'd2 : 2'd1) : (literal ? 2'd1 : 2'd0));

  // Write the command word on every change of its run
  assign command_word = {next_distance, 1'b0, next_length, next_literals};

  // Decode the chunk's destination in C9
  reg [3:0] chunk_here;

  always @(posedge clk) begin
    if (!rst_n)
      chunk_here <= 4'd0;
    else
      chunk_here <= (c9_valid && !c9_flush) ? (4'd1 << c9_dest) : 4'd0;
  end

  // Select the written entries one destination at a time
  // The entry enables drive clock gates, which lose the clock tree latency.
  // Each destination therefore uses its own new-run decision and decodes its
  // slot and tail from their registers, which keeps the destination mux and
  // the index decode off these paths.
  generate
    for (queue = 0; queue < 4; queue = queue + 1) begin : g_entry_select
      wire here = chunk_here[queue];
      wire [15:0] slot_entry = 16'd1 << slot[queue][3:0];
      wire [15:0] tail_entry = 16'd1 << tail[queue][3:0];
      wire [15:0] after_tail_entry = {tail_entry[14:0], tail_entry[15]};

      assign command_entry[16 * queue + 15:16 * queue] = {16{here}} & (opens_run[queue] ? tail_entry : slot_entry);
      assign literal_entry[16 * queue + 15:16 * queue] = {16{here && !c10_match}} & (opens_run[queue] ? after_tail_entry : tail_entry);
    end
  endgenerate

  // Mark the block's last word in stream order
  wire [3:0] last_word = (appended == 2'd2) ? tail_plus1[3:0] : ((appended == 2'd1) ? run_tail[3:0] : tail_minus1);

  assign end_write = c10_valid && c10_close && (chunk || run_active);
  assign end_index = {c10_dest, last_word};

  // Update the run state
  integer dest;

  always @(posedge clk) begin
    if (!rst_n) begin
      open <= 4'd0;
      for (dest = 0; dest < 4; dest = dest + 1) begin
        literal_count[dest] <= 4'd0;
        match_length[dest] <= 7'd0;
        match_distance[dest] <= 10'd0;
        slot[dest] <= 5'd0;
        tail[dest] <= 5'd0;
      end
    end else if (c10_valid) begin
      open[c10_dest] <= !c10_close && (chunk || run_active);
      if (chunk) begin
        literal_count[c10_dest] <= next_literals;
        match_length[c10_dest] <= next_length;
        match_distance[c10_dest] <= next_distance;
        slot[c10_dest] <= next_slot;
        tail[c10_dest] <= next_tail;
      end
    end
  end

  // Delay the issue to the cycle of its first chunk in C2
  always @(posedge clk) begin
    if (!rst_n) begin
      issue1_valid <= 1'b0;
      issue2_valid <= 1'b0;
    end else begin
      issue1_valid <= issue_valid;
      issue2_valid <= issue1_valid;
    end
  end

  always @(posedge clk) begin
    issue1_dest <= issue_dest;
    issue2_dest <= issue1_dest;
  end

  // Count the words held and reserved in each queue.
  // A word's two chunks add at most 3 words, since a literal run opened by
  // one of them holds a single literal. An issue reserves 3, the first chunk
  // returns 2 when it opened a literal run and 1 otherwise, and the second
  // returns the rest, so the count never rises between issues. A flush item
  // that came with an issue returns all 3 in C2, since it writes no word.
  // Room is judged on the count before this cycle's releases, so it lags them by
  // a cycle but always includes an issue of this cycle.
  reg first_returned_two;
  wire [1:0] returned = c10_half ? (first_returned_two ? 2'd1 : 2'd2) : ((appended == 2'd2) ? 2'd2 : 2'd1);
  reg [4:0] delta [0:3];

  always @(posedge clk) begin
    if (!rst_n)
      first_returned_two <= 1'b0;
    else if (chunk)
      first_returned_two <= !c10_half && (appended == 2'd2);
  end

  always @(*) begin
    for (dest = 0; dest < 4; dest = dest + 1) begin
      delta[dest] = 5'd0;
      if (issue_valid && (issue_dest == dest[1:0]))
        delta[dest] = delta[dest] + 5'd3;
      if (c2_valid && c2_flush && issue2_valid && (issue2_dest == dest[1:0]))
        delta[dest] = delta[dest] - 5'd3;
      if (chunk && (c10_dest == dest[1:0]))
        delta[dest] = delta[dest] + {3'd0, appended} - {3'd0, returned};
      if (send_valid && (send_dest == dest[1:0]))
        delta[dest] = delta[dest] - 5'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_room <= 4'b1111;
      for (dest = 0; dest < 4; dest = dest + 1)
        committed[dest] <= 5'd0;
    end else begin
      for (dest = 0; dest < 4; dest = dest + 1) begin
        committed[dest] <= committed[dest] + delta[dest];
        if (issue_valid && (issue_dest == dest[1:0]))
          queue_room[dest] <= (committed[dest] <= 5'd10);
        else
          queue_room[dest] <= (committed[dest] <= 5'd13);
      end
    end
  end

  // Export the pointers to the sender
  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_pointers
      assign tail_pointers[5 * index + 4:5 * index] = tail[index];
      assign slot_pointers[5 * index + 4:5 * index] = slot[index];
    end
  endgenerate

  assign run_open = open;

  assign quiet = (open == 4'd0) && (committed[0] == 5'd0) && (committed[1] == 5'd0) && (committed[2] == 5'd0) && (committed[3] == 5'd0);

endmodule
