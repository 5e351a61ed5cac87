// Lane chunk scheduler

module scx_chunk_sched (
    input clk,
    input rst_n,
    input hold,

    input write_request,
    input write_active,
    input [1:0] write_dest,
    output [3:0] region_room,
    output [3:0] word_staged,

    input [127:0] close_marks,
    input [3:0] close_staged,
    input [3:0] flush_request,

    input [3:0] queue_room,
    output issue_valid,
    output [1:0] issue_dest,
    output read_valid,
    output [1:0] read_dest,
    output [5:0] read_slot,

    output c2_valid,
    output c2_half,
    output [1:0] c2_dest,
    output [9:0] c2_pos,
    output c2_first,
    output c2_close,
    output c2_flush,
    output sched_idle
);

    // Destination contexts
    reg [5:0] slot [0:3];
    reg [6:0] staged [0:3];
    reg [5:0] block_word [0:3];
    reg [3:0] flush_pending;
    reg [1:0] last_grant;
    reg issued;

    wire [3:0] request;
    wire [3:0] last_word;

    genvar dest;
    generate
        for (dest = 0; dest < 4; dest = dest + 1) begin : g_dest
            assign word_staged[dest] = (staged[dest] != 7'd0);
            assign last_word[dest] = (staged[dest] == 7'd1);

            // Leave room for both words of a row in the 64-word region
            assign region_room[dest] = !staged[dest][6] && (staged[dest][5:0] != 6'd63);

            assign request[dest] = flush_pending[dest] || (word_staged[dest] && queue_room[dest]);
        end
    endgenerate

    // Pick round-robin after the last grant
    wire [2:0] first_choice = {1'b0, last_grant} + 3'd1;
    wire [7:0] request_twice = {request, request};
    wire [3:0] rotated = request_twice[first_choice +: 4];
    wire [1:0] offset = rotated[0] ? 2'd0 : (rotated[1] ? 2'd1 : (rotated[2] ? 2'd2 : 2'd3));
    wire [1:0] grant = last_grant + 2'd1 + offset;
    wire grant_flush = flush_pending[grant];

    // Count the staged words of every destination
    reg [8:0] staged_total;
    wire write_first = (staged_total < 9'd32);

    // Issue at most every other cycle, so a word's two chunks never meet the next item.
    // While fewer than 32 words are staged, a row write takes the staging port first,
    // so rows leave the row buffer at the dispatch rate. With more staged, the
    // compressor binds, and this read takes the port ahead of any write.
    wire take = (rotated != 4'd0) && !issued && !hold && (grant_flush || !(write_first && write_request));
    wire take_word = take && !grant_flush;
    wire take_flush = take && grant_flush;

    assign issue_valid = take_word;
    assign issue_dest = grant;
    assign read_valid = take_word;
    assign read_dest = grant;
    assign read_slot = slot[grant];

    // Close after the second word of a marked row.
    // A batch end in the cycle of the issue is taken here, since its mark is written too late.
    wire [5:0] grant_slot = slot[grant];
    wire grant_mark = close_marks[{grant, grant_slot[5:1]}];
    wire grant_close = grant_slot[0] && (grant_mark || (close_staged[grant] && last_word[grant]));
    wire grant_first = (block_word[grant] == 6'd0);

    // Advance the select state
    always @(posedge clk) begin
        if (!rst_n) begin
            last_grant <= 2'd3;
            issued <= 1'b0;
            staged_total <= 9'd0;
        end else begin
            issued <= take;
            if (take)
                last_grant <= grant;

            // A write and a read never share a cycle
            if (write_active)
                staged_total <= staged_total + 9'd1;
            else if (take_word)
                staged_total <= staged_total - 9'd1;
        end
    end

    // Advance each destination context
    generate
        for (dest = 0; dest < 4; dest = dest + 1) begin : g_context
            wire written = write_active && (write_dest == dest);
            wire word_taken = take_word && (grant == dest);
            wire flush_taken = take_flush && (grant == dest);

            always @(posedge clk) begin
                if (!rst_n) begin
                    slot[dest] <= 6'd0;
                    staged[dest] <= 7'd0;
                    block_word[dest] <= 6'd0;
                    flush_pending[dest] <= 1'b0;
                end else begin
                    if (written)
                        staged[dest] <= staged[dest] + 7'd1;
                    else if (word_taken)
                        staged[dest] <= staged[dest] - 7'd1;

                    if (word_taken)
                        slot[dest] <= slot[dest] + 6'd1;

                    if (flush_taken || (word_taken && grant_close))
                        block_word[dest] <= 6'd0;
                    else if (word_taken)
                        block_word[dest] <= block_word[dest] + 6'd1;

                    if (flush_request[dest])
                        flush_pending[dest] <= 1'b1;
                    else if (flush_taken)
                        flush_pending[dest] <= 1'b0;
                end
            end
        end
    endgenerate

    // Hold the item through C1
    reg item_valid;
    reg item_flush;
    reg item_first;
    reg item_close;
    reg [1:0] item_dest;
    reg [5:0] item_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            item_valid <= 1'b0;
            item_flush <= 1'b0;
            item_first <= 1'b0;
            item_close <= 1'b0;
            item_dest <= 2'd0;
            item_word <= 6'd0;
        end else begin
            item_valid <= take;
            if (take) begin
                item_flush <= grant_flush;
                item_first <= grant_first && !grant_flush;
                item_close <= grant_flush || grant_close;
                item_dest <= grant;
                item_word <= block_word[grant];
            end
        end
    end

    // Present a word as two chunks in C2
    reg chunk_valid;
    reg chunk_half;
    reg chunk_flush;
    reg chunk_first;
    reg chunk_close;
    reg word_close;
    reg [1:0] chunk_dest;
    reg [5:0] chunk_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            chunk_valid <= 1'b0;
            chunk_half <= 1'b0;
            chunk_flush <= 1'b0;
            chunk_first <= 1'b0;
            chunk_close <= 1'b0;
            word_close <= 1'b0;
            chunk_dest <= 2'd0;
            chunk_word <= 6'd0;
        end else if (item_valid) begin
            chunk_valid <= 1'b1;
            chunk_half <= 1'b0;
            chunk_flush <= item_flush;
            chunk_first <= item_first;
            chunk_close <= item_flush;
            word_close <= item_close;
            chunk_dest <= item_dest;
            chunk_word <= item_word;
        end else if (chunk_valid && !chunk_half && !chunk_flush) begin
            chunk_half <= 1'b1;
            chunk_first <= 1'b0;
            chunk_close <= word_close;
        end else begin
            chunk_valid <= 1'b0;
            chunk_half <= 1'b0;
            chunk_flush <= 1'b0;
            chunk_first <= 1'b0;
            chunk_close <= 1'b0;
        end
    end

    assign c2_valid = chunk_valid;
    assign c2_half = chunk_half;
    assign c2_dest = chunk_dest;
    assign c2_pos = {chunk_word, chunk_half, 3'b000};
    assign c2_first = chunk_first;
    assign c2_close = chunk_close;
    assign c2_flush = chunk_flush;

    assign sched_idle = (word_staged == 4'd0) && (flush_pending == 4'd0) && !item_valid && !chunk_valid;

endmodule
