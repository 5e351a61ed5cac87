// Lane compressor

module scx_compressor (
  input clk,
  input rst_n,
  input scan_en,

  input c2_valid,
  input c2_half,
  input [1:0] c2_dest,
  input [9:0] c2_pos,
  input c2_first,
  input c2_close,
  input c2_flush,
  input [127:0] c2_word,

  input issue_valid,
  input [1:0] issue_dest,
  output [3:0] queue_room,

  output reg idle,

  input bist_clear,
  input rf_bist_en,
  input rf_bist_ren,
  input [6:0] rf_bist_raddr,
  input rf_bist_wen,
  input [6:0] rf_bist_waddr,
  input [63:0] rf_bist_wdata,
  output [319:0] rf_rdata,

  output [63:0] tok_data,
  output [1:0] tok_dest,
  output tok_end,
  output tok_valid,
  input tok_credit
);

  // Hold item control, C3 to C10
  wire [2:0] unused_byte_pos = c2_pos[2:0];

  reg [10:3] stage_valid;
  reg [10:3] stage_flush;
  reg c3_first;
  reg [10:3] stage_close;
  reg [1:0] stage_dest [3:10];
  reg [6:0] stage_word [3:10];

  // Hold chunk bytes, C2 to C10
  wire [63:0] stage_chunk [2:10];

  // Select the chunk and find its anchor
  assign stage_chunk[2] = c2_half ? c2_word[127:64] : c2_word[63:0];

  wire [1:0] c2_offset;
  wire [31:0] c2_tag;
  wire [4:0] c2_index;

  scx_anchor u_anchor (
    .chunk (stage_chunk[2][55:0]),
    .offset (c2_offset),
    .tag (c2_tag),
    .index (c2_index)
  );

  reg [1:0] c3_offset;
  reg [31:0] c3_tag;
  reg [4:0] c3_index;

  always @(posedge clk) begin
    c3_offset <= c2_offset;
    c3_tag <= c2_tag;
    c3_index <= c2_index;
  end

  // Advance the item control
  integer stage;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 8'd0;
      stage_flush <= 8'd0;
      c3_first <= 1'b0;
      stage_close <= 8'd0;
    end else begin
      stage_valid <= {stage_valid[9:3], c2_valid};
      stage_flush <= {stage_flush[9:3], c2_valid && c2_flush};
      c3_first <= c2_valid && c2_first;
      stage_close <= {stage_close[9:3], c2_valid && c2_close};
    end
  end

  always @(posedge clk) begin
    stage_dest[3] <= c2_dest;
    stage_word[3] <= c2_pos[9:3];
    for (stage = 4; stage <= 10; stage = stage + 1) begin
      stage_dest[stage] <= stage_dest[stage - 1];
      stage_word[stage] <= stage_word[stage - 1];
    end
  end

  // Advance the chunk bytes on gated clocks
  wire [9:2] stage_chunk_valid = {stage_valid[9:3] & ~stage_flush[9:3], c2_valid && !c2_flush};

  genvar chunk_stage;
  generate
    for (chunk_stage = 3; chunk_stage <= 10; chunk_stage = chunk_stage + 1) begin : g_chunk
      wire chunk_clk;
      reg [63:0] chunk;

      scx_clock_gate u_chunk_gate (
        .clk (clk),
        .enable (stage_chunk_valid[chunk_stage - 1]),
        .test_enable (scan_en),
        .gated_clk (chunk_clk)
      );

      always @(posedge chunk_clk) begin
        chunk <= stage_chunk[chunk_stage - 1];
      end

      assign stage_chunk[chunk_stage] = chunk;
    end
  endgenerate

  // Look up and insert the anchor
  wire c6_candidate;
  wire [9:0] c6_distance;
  wire [2:0] c6_shift;
  wire c6_low_odd;
  wire [5:0] c6_even_addr;
  wire [5:0] c6_odd_addr;

  scx_hash_table u_hash_table (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .bist_clear (bist_clear),
    .c3_lookup (stage_valid[3] && !stage_flush[3]),
    .c3_first (c3_first),
    .c3_dest (stage_dest[3]),
    .c3_word (stage_word[3]),
    .c3_offset (c3_offset),
    .c3_tag (c3_tag),
    .c3_index (c3_index),
    .c6_candidate (c6_candidate),
    .c6_distance (c6_distance),
    .c6_shift (c6_shift),
    .c6_low_odd (c6_low_odd),
    .c6_even_addr (c6_even_addr),
    .c6_odd_addr (c6_odd_addr),
    .rf_bist_en (rf_bist_en),
    .rf_bist_ren (rf_bist_ren),
    .rf_bist_raddr (rf_bist_raddr),
    .rf_bist_wen (rf_bist_wen),
    .rf_bist_waddr (rf_bist_waddr),
    .rf_bist_wdata (rf_bist_wdata),
    .table_rdata (rf_rdata[63:0])
  );

  // Write the chunk and read the candidate in one cycle
  // Writing as late as the read keeps a following block's chunks from
  // overwriting words that an earlier chunk has yet to read.
  wire [63:0] c8_pair0_even;
  wire [63:0] c8_pair0_odd;
  wire [63:0] c8_pair1_even;
  wire [63:0] c8_pair1_odd;

  scx_history u_history (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .c6_write (stage_chunk_valid[6]),
    .c6_dest (stage_dest[6]),
    .c6_word (stage_word[6]),
    .c6_chunk (stage_chunk[6]),
    .c6_read (c6_candidate),
    .c6_even_addr (c6_even_addr),
    .c6_odd_addr (c6_odd_addr),
    .c8_pair0_even (c8_pair0_even),
    .c8_pair0_odd (c8_pair0_odd),
    .c8_pair1_even (c8_pair1_even),
    .c8_pair1_odd (c8_pair1_odd),
    .rf_bist_en (rf_bist_en),
    .rf_bist_ren (rf_bist_ren),
    .rf_bist_raddr (rf_bist_raddr),
    .rf_bist_wen (rf_bist_wen),
    .rf_bist_waddr (rf_bist_waddr),
    .rf_bist_wdata (rf_bist_wdata),
    .bank_rdata (rf_rdata[319:64])
  );

  // Rotate and compare the candidate
  wire c10_match;
  wire [9:0] c10_distance;

  scx_match u_match (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .c6_candidate (c6_candidate),
    .c6_pair (stage_dest[6][1]),
    .c6_distance (c6_distance),
    .c6_shift (c6_shift),
    .c6_low_odd (c6_low_odd),
    .c8_pair0_even (c8_pair0_even),
    .c8_pair0_odd (c8_pair0_odd),
    .c8_pair1_even (c8_pair1_even),
    .c8_pair1_odd (c8_pair1_odd),
    .c9_chunk (stage_chunk[9]),
    .c10_match (c10_match),
    .c10_distance (c10_distance)
  );

  // Carry the candidate distance to C9 for the encoder
  // These repeat the match's own distance registers, and synthesis merges them.
  reg [9:0] c7_distance;
  reg [9:0] c8_distance;
  reg [9:0] c9_distance;

  always @(posedge clk) begin
    c7_distance <= c6_distance;
    c8_distance <= c7_distance;
    c9_distance <= c8_distance;
  end

  // Encode into the token queues
  wire send_valid;
  wire [1:0] send_dest;
  wire [5:0] send_index;
  wire [63:0] command_entry;
  wire [21:0] command_word;
  wire [63:0] literal_entry;
  wire end_write;
  wire [5:0] end_index;
  wire [19:0] tail_pointers;
  wire [19:0] slot_pointers;
  wire [3:0] run_open;
  wire quiet;

  scx_encoder u_encoder (
    .clk (clk),
    .rst_n (rst_n),
    .c10_valid (stage_valid[10]),
    .c10_flush (stage_flush[10]),
    .c10_close (stage_close[10]),
    .c10_half (stage_word[10][0]),
    .c10_dest (stage_dest[10]),
    .c10_match (c10_match),
    .c10_distance (c10_distance),
    .c9_valid (stage_valid[9]),
    .c9_flush (stage_flush[9]),
    .c9_dest (stage_dest[9]),
    .c9_distance (c9_distance),
    .issue_valid (issue_valid),
    .issue_dest (issue_dest),
    .c2_valid (c2_valid),
    .c2_flush (c2_flush),
    .send_valid (send_valid),
    .send_dest (send_dest),
    .command_entry (command_entry),
    .command_word (command_word),
    .literal_entry (literal_entry),
    .end_write (end_write),
    .end_index (end_index),
    .tail_pointers (tail_pointers),
    .slot_pointers (slot_pointers),
    .run_open (run_open),
    .queue_room (queue_room),
    .quiet (quiet)
  );

  wire [5:0] read_index;
  wire [63:0] read_word;
  wire [63:0] end_flags;

  scx_token_queue u_token_queue (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .command_entry (command_entry),
    .command_word (command_word),
    .literal_entry (literal_entry),
    .literal_word (stage_chunk[10]),
    .end_write (end_write),
    .end_index (end_index),
    .end_clear (send_valid),
    .clear_index (send_index),
    .read_index (read_index),
    .read_word (read_word),
    .end_flags (end_flags)
  );

  // Send groups on the token link
  wire tx_busy;

  scx_token_tx u_token_tx (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .tail_pointers (tail_pointers),
    .slot_pointers (slot_pointers),
    .run_open (run_open),
    .end_flags (end_flags),
    .send_valid (send_valid),
    .send_dest (send_dest),
    .send_index (send_index),
    .read_index (read_index),
    .read_word (read_word),
    .busy (tx_busy),
    .tok_data (tok_data),
    .tok_dest (tok_dest),
    .tok_end (tok_end),
    .tok_valid (tok_valid),
    .tok_credit (tok_credit)
  );

  // Report idle
  always @(posedge clk) begin
    if (!rst_n)
      idle <= 1'b0;
    else
      idle <= !c2_valid && (stage_valid == 8'd0) && quiet && !tx_busy;
  end

endmodule
