// Token link sender

module scx_token_tx (
  input clk,
  input rst_n,
  input scan_en,

  input [19:0] tail_pointers,
  input [19:0] slot_pointers,
  input [3:0] run_open,
  input [63:0] end_flags,

  output send_valid,
  output [1:0] send_dest,
  output [5:0] send_index,
  output [5:0] read_index,
  input [63:0] read_word,

  output busy,

  output reg [63:0] tok_data,
  output reg [1:0] tok_dest,
  output reg tok_end,
  output reg tok_valid,
  input tok_credit
);

  reg [4:0] head [0:3];
  reg [4:0] claim [0:3];
  reg [3:0] first_group;

  reg [3:0] ready;
  reg [2:0] length [0:3];
  reg [3:0] ends;

  reg [2:0] credit;
  reg [1:0] group_dest;
  reg [2:0] words_left;
  reg group_ends;
  reg [1:0] last_grant;
  reg selected;
  reg [1:0] selected_dest;

  reg out_valid;
  reg [1:0] out_dest;
  reg [3:0] out_slot;
  reg out_end;

  // Size the next group of every destination
  // A group stops at its block's end word and never reaches into an open run,
  // whose command word may still change.
  reg [3:0] group_ready;
  reg [2:0] group_length [0:3];
  reg [3:0] group_ends_block;
  reg [4:0] limit;
  reg [4:0] available;
  reg [3:0] base;
  reg [3:0] flags;
  integer dest;
  integer step;

  always @(*) begin
    for (dest = 0; dest < 4; dest = dest + 1) begin
      limit = run_open[dest] ? slot_pointers[5 * dest +: 5] : tail_pointers[5 * dest +: 5];
      available = limit - claim[dest];
      base = claim[dest][3:0];
      for (step = 0; step < 4; step = step + 1)
        flags[step] = end_flags[16 * dest + {28'd0, base + step[3:0]}];
      if (flags[0])
        group_length[dest] = 3'd1;
      else if (flags[1])
        group_length[dest] = 3'd2;
      else if (flags[2] || first_group[dest])
        group_length[dest] = 3'd3;
      else
        group_length[dest] = 3'd4;
      group_ends_block[dest] = flags[0] || flags[1] || flags[2] || (flags[3] && !first_group[dest]);
      group_ready[dest] = (available >= {2'd0, group_length[dest]});
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 4'd0;
    end else begin
      ready <= group_ready;
    end
  end

  always @(posedge clk) begin
    for (dest = 0; dest < 4; dest = dest + 1)
      length[dest] <= group_length[dest];
    ends <= group_ends_block;
  end

  // Pick the next group in round-robin order
  // The flags of a destination granted in the last cycle are one group old, so
  // that destination waits a cycle.
  wire [3:0] held = selected ? (4'd1 << selected_dest) : 4'd0;
  wire [3:0] request = ready & ~held;
  wire [2:0] first_choice = {1'b0, last_grant} + 3'd1;
  wire [2:0] rotated;
  wire [4:0] unused_rotated;

  assign {unused_rotated, rotated} = {request, request} >> first_choice;
  wire [1:0] offset = rotated[0] ? 2'd0 : (rotated[1] ? 2'd1 : (rotated[2] ? 2'd2 : 2'd3));
  wire [1:0] grant = last_grant + 2'd1 + offset;

  // Send the word in the read stage when a credit is there
  // A returning credit is spent in the cycle it arrives. The credit is
  // checked here rather than at the pick, which keeps the credit loop at four
  // cycles, so four credits carry a word every cycle.
  wire have_credit = (credit != 3'd0) || tok_credit;
  wire fire = out_valid && have_credit;

  // Pick the next word whenever the read stage frees up
  wire advance = !out_valid || fire;
  wire active = (words_left != 3'd0);
  wire start = advance && !active && (request != 4'd0);
  wire pick = (advance && active) || start;
  wire [1:0] pick_dest = active ? group_dest : grant;

  wire [4:0] pick_head = head[pick_dest];
  wire [2:0] group_words = active ? words_left : length[grant];
  wire [2:0] words_after = group_words - 3'd1;
  wire last_ends = active ? group_ends : ends[grant];

  // Free the queue entry as it is read
  assign send_valid = fire;
  assign send_dest = out_dest;
  assign send_index = {out_dest, out_slot};

  always @(posedge clk) begin
    if (!rst_n) begin
      for (dest = 0; dest < 4; dest = dest + 1) begin
        head[dest] <= 5'd0;
        claim[dest] <= 5'd0;
      end
      first_group <= 4'b1111;
      credit <= 3'd0;
      group_dest <= 2'd0;
      words_left <= 3'd0;
      group_ends <= 1'b0;
      last_grant <= 2'd3;
      selected <= 1'b0;
      selected_dest <= 2'd0;
    end else begin
      selected <= start;
      selected_dest <= grant;

      if (start) begin
        group_dest <= grant;
        group_ends <= ends[grant];
        last_grant <= grant;
        claim[grant] <= claim[grant] + {2'd0, length[grant]};
        first_group[grant] <= ends[grant];
      end

      if (pick) begin
        head[pick_dest] <= pick_head + 5'd1;
        words_left <= words_after;
      end

      // Count credits, four at most
      if (tok_credit && !fire && (credit != 3'd4))
        credit <= credit + 3'd1;
      else if (!tok_credit && fire)
        credit <= credit - 3'd1;
    end
  end

  // Hold the picked word in the read stage until it is sent
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pick || (out_valid && !fire);
    end
  end

  always @(posedge clk) begin
    if (pick) begin
      out_dest <= pick_dest;
      out_slot <= pick_head[3:0];
      out_end <= last_ends && (words_after == 3'd0);
    end
  end

  assign read_index = {out_dest, out_slot};

  // Register the link outputs
  wire data_clk;

  scx_clock_gate u_data_gate (
    .clk (clk),
    .enable (fire),
    .test_enable (scan_en),
    .gated_clk (data_clk)
  );

  always @(posedge data_clk) begin
    tok_data <= read_word;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      tok_valid <= 1'b0;
      tok_dest <= 2'd0;
      tok_end <= 1'b0;
    end else begin
      tok_valid <= fire;
      tok_dest <= out_dest;
      tok_end <= fire && out_end;
    end
  end

  assign busy = active || out_valid || tok_valid;

endmodule
