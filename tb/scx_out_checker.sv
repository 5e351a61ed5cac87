// Row scoreboard and output checker

`timescale 1ns/1ps

module scx_out_checker
    import scx_tb_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic [255:0] s_axis_tdata,
    input  logic         s_axis_tvalid,
    input  logic         s_axis_tready,
    input  logic         s_axis_tlast,
    input  logic         s_row_case,
    input  logic [255:0] m_axis_tdata,
    input  logic [31:0]  m_axis_tkeep,
    input  logic [4:0]   m_axis_tdest,
    input  logic         m_axis_tlast,
    input  logic         m_axis_tvalid,
    input  logic         m_axis_tready
);

    localparam int MAX_CASE_BLOCKS = 256;
    localparam int MAX_CASE_WORDS = 8192;

    // Configuration the bench believes is in force
    int key_offset = 0;
    logic [4:0] bucket_map [BUCKETS];

    // Rows sent to each destination and not yet seen back
    row_t dest_rows [DEST_IDS][$];
    int open_rows [DEST_IDS];
    int open_case_rows [DEST_IDS];
    int closed_rows [DEST_IDS][$];
    int closed_case_block [DEST_IDS][$];

    // Model streams of the running case
    logic [63:0] case_blocks [MAX_CASE_BLOCKS];
    logic [63:0] case_words [MAX_CASE_WORDS];
    int case_block_count = 0;
    int case_dest_blocks [DEST_IDS][$];
    int case_closed [DEST_IDS];
    int case_checked = 0;

    // Blocks coming out
    bit in_block [DEST_IDS];
    logic [63:0] tokens [DEST_IDS][$];
    logic [15:0] next_seq [DEST_IDS];

    // Counters
    longint unsigned cycle = 0;
    longint unsigned accepted_rows = 0;
    longint unsigned blocks_checked = 0;
    longint unsigned token_words = 0;
    longint unsigned beat_token_words = 0;
    longint unsigned beats = 0;
    longint unsigned match_chunks = 0;
    longint unsigned literal_chunks = 0;
    bit seen_reset = 1'b0;
    bit released = 1'b0;
    int reset_cycles = 0;

    // Output hold state
    bit stalled = 1'b0;
    logic [255:0] stalled_data;
    logic [31:0] stalled_keep;
    logic [4:0] stalled_dest;
    logic stalled_last;

    initial begin
        for (int bucket = 0; bucket < BUCKETS; bucket++)
            bucket_map[bucket] = default_dest(bucket);
        clear_all();
    end

    function automatic void clear_all();
        for (int dest = 0; dest < NUM_DESTS; dest++) begin
            dest_rows[dest].delete();
            open_rows[dest] = 0;
            open_case_rows[dest] = 0;
            closed_rows[dest].delete();
            closed_case_block[dest].delete();
            in_block[dest] = 1'b0;
            tokens[dest].delete();
            next_seq[dest] = 16'd0;
        end
    endfunction

    function automatic void set_config(input int offset, input logic [4:0] new_map [BUCKETS]);
        key_offset = offset;
        for (int bucket = 0; bucket < BUCKETS; bucket++)
            bucket_map[bucket] = new_map[bucket];
    endfunction

    function automatic logic [4:0] dest_of(input row_t row);
        return bucket_map[bucket_of(row, key_offset)];
    endfunction

    // Load the model's streams of a case
    task automatic begin_case(input string name);
        string path;
        logic [31:0] info [68];
        for (int dest = 0; dest < NUM_DESTS; dest++) begin
            if (open_rows[dest] != 0)
                bench_fail($sformatf("case %s starts while destination %0d has %0d open rows", name, dest, open_rows[dest]));
            case_dest_blocks[dest].delete();
            case_closed[dest] = 0;
        end
        path = {"tests/cases/", name, ".info.hex"};
        $readmemh(path, info);
        case_block_count = int'(info[1]);
        if (case_block_count > MAX_CASE_BLOCKS || info[2] > MAX_CASE_WORDS)
            bench_fail($sformatf("case %s is larger than the bench arrays", name));
        path = {"tests/cases/", name, ".blocks.hex"};
        $readmemh(path, case_blocks);
        path = {"tests/cases/", name, ".words.hex"};
        $readmemh(path, case_words);
        for (int index = 0; index < case_block_count; index++)
            case_dest_blocks[case_blocks[index][60:56]].push_back(index);
        case_checked = 0;
    endtask

    function automatic int case_left();
        return case_block_count - case_checked;
    endfunction

    function automatic bit drained();
        for (int dest = 0; dest < NUM_DESTS; dest++)
            if (open_rows[dest] != 0 || closed_rows[dest].size() != 0 || in_block[dest])
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic int open_destinations();
        int count;
        count = 0;
        for (int dest = 0; dest < NUM_DESTS; dest++)
            if (open_rows[dest] != 0)
                count++;
        return count;
    endfunction

    function automatic string pending_text();
        string text;
        text = "";
        for (int dest = 0; dest < NUM_DESTS; dest++)
            if (open_rows[dest] != 0 || closed_rows[dest].size() != 0 || in_block[dest])
                text = {text, $sformatf(" d%0d:open %0d closed %0d out %0d", dest, open_rows[dest], closed_rows[dest].size(),
                                        tokens[dest].size())};
        return text;
    endfunction

    // Cut blocks as the rows arrive
    function automatic void close_block(input int dest);
        int tag;
        tag = -1;
        if (open_case_rows[dest] != 0) begin
            if (open_case_rows[dest] != open_rows[dest])
                bench_fail($sformatf("bench sent case and other rows into one block of destination %0d", dest));
            tag = case_closed[dest];
            case_closed[dest]++;
        end
        closed_rows[dest].push_back(open_rows[dest]);
        closed_case_block[dest].push_back(tag);
        open_rows[dest] = 0;
        open_case_rows[dest] = 0;
    endfunction

    function automatic void accept_row(input row_t row, input logic last, input logic from_case);
        logic [4:0] dest;
        dest = dest_of(row);
        dest_rows[dest].push_back(row);
        open_rows[dest]++;
        if (from_case)
            open_case_rows[dest]++;
        accepted_rows++;
        if (open_rows[dest] == BLOCK_ROWS)
            close_block(dest);
        if (last)
            for (int other = 0; other < NUM_DESTS; other++)
                if (open_rows[other] != 0)
                    close_block(other);
    endfunction

    // Decode token words and check the run rules
    logic [63:0] words [$];
    logic [7:0] data [$];

    function automatic void decode(input int dest);
        int index;
        int run;
        logic [3:0] literals;
        logic [6:0] length;
        logic [9:0] distance;
        logic [3:0] last_literals;
        logic [6:0] last_length;
        logic [9:0] last_distance;
        logic [63:0] word;
        string where;
        index = 0;
        run = 0;
        last_literals = 0;
        last_length = 0;
        last_distance = 0;
        data.delete();
        while (index < words.size()) begin
            word = words[index];
            where = $sformatf("destination %0d seq %0d token word %0d (%h)", dest, next_seq[dest], index, word);
            if (word[63:22] != 0 || word[11])
                bench_fail($sformatf("%s: reserved command bits set", where));
            literals = word[3:0];
            length = word[10:4];
            distance = word[21:12];
            if (literals > MAX_LITERALS)
                bench_fail($sformatf("%s: %0d literals", where, literals));
            if (literals == 0 && length == 0)
                bench_fail($sformatf("%s: empty command", where));
            if (length == 0 && distance != 0)
                bench_fail($sformatf("%s: distance %0d without a match", where, distance));
            if (length != 0 && (distance < MIN_DISTANCE || distance > MAX_DISTANCE))
                bench_fail($sformatf("%s: distance %0d", where, distance));
            if (run == 0 && literals == 0)
                bench_fail($sformatf("%s: the block starts with a match", where));
            if (run != 0) begin
                if (last_length == 0 && (last_literals != MAX_LITERALS || literals == 0))
                    bench_fail($sformatf("%s: the run before it (%0d literals, no match) should not have closed", where, last_literals));
                if (last_length != 0 && literals == 0 && distance == last_distance && last_length != MAX_MATCH)
                    bench_fail($sformatf("%s: continues the match of the run before it at distance %0d", where, distance));
            end
            if (index + 1 + literals > words.size())
                bench_fail($sformatf("%s: the block ends inside its %0d literals", where, literals));
            for (int number = 1; number <= literals; number++)
                for (int lane = 0; lane < 8; lane++)
                    data.push_back(words[index + number][8 * lane +: 8]);
            if (length != 0 && distance > data.size())
                bench_fail($sformatf("%s: distance %0d reaches before the block at byte %0d", where, distance, data.size()));
            for (int count = 0; count < 8 * length; count++)
                data.push_back(data[data.size() - distance]);
            literal_chunks += literals;
            match_chunks += length;
            index += 1 + literals;
            last_literals = literals;
            last_length = length;
            last_distance = distance;
            run++;
        end
    endfunction

    // Check one whole block against the rows and the model
    task automatic finish_block(input int dest, input logic [15:0] count, input logic [15:0] seq);
        int rows;
        int tag;
        int entry;
        row_t row;
        logic [63:0] expected;
        if (closed_rows[dest].size() == 0)
            bench_fail($sformatf("cycle %0d: block seq %0d of destination %0d came out, but no block of it is closed (%0d open rows)",
                                 cycle, seq, dest, open_rows[dest]));
        rows = closed_rows[dest].pop_front();
        tag = closed_case_block[dest].pop_front();
        if (count != tokens[dest].size())
            bench_fail($sformatf("cycle %0d: destination %0d seq %0d trailer counts %0d token words, the block carried %0d",
                                 cycle, dest, seq, count, tokens[dest].size()));

        // Compare with the model word for word
        if (tag >= 0) begin
            if (tag >= case_dest_blocks[dest].size())
                bench_fail($sformatf("cycle %0d: destination %0d block %0d of the case is beyond the model's %0d",
                                     cycle, dest, tag, case_dest_blocks[dest].size()));
            entry = case_dest_blocks[dest][tag];
            if (case_blocks[entry][55:48] != rows)
                bench_fail($sformatf("cycle %0d: destination %0d case block %0d holds %0d rows, the model %0d",
                                     cycle, dest, tag, rows, case_blocks[entry][55:48]));
            if (case_blocks[entry][47:32] != tokens[dest].size())
                bench_fail($sformatf("cycle %0d: destination %0d seq %0d has %0d token words, the model %0d",
                                     cycle, dest, seq, tokens[dest].size(), case_blocks[entry][47:32]));
            for (int index = 0; index < tokens[dest].size(); index++) begin
                expected = case_words[case_blocks[entry][31:0] + index];
                if (tokens[dest][index] !== expected)
                    bench_fail($sformatf("cycle %0d: destination %0d seq %0d token word %0d is %h, the model %h",
                                         cycle, dest, seq, index, tokens[dest][index], expected));
            end
            case_checked++;
        end

        // Decode and compare with the rows sent
        words = tokens[dest];
        decode(dest);
        if (data.size() != ROW_BYTES * rows)
            bench_fail($sformatf("cycle %0d: destination %0d seq %0d decodes to %0d bytes, the bench closed it with %0d rows",
                                 cycle, dest, seq, data.size(), rows));
        for (int index = 0; index < rows; index++) begin
            row = dest_rows[dest].pop_front();
            for (int lane = 0; lane < ROW_BYTES; lane++)
                if (data[ROW_BYTES * index + lane] !== row[8 * lane +: 8])
                    bench_fail($sformatf("cycle %0d: destination %0d seq %0d row %0d byte %0d decodes to %h, sent %h (row %h)",
                                         cycle, dest, seq, index, lane, data[ROW_BYTES * index + lane], row[8 * lane +: 8], row));
        end
        blocks_checked++;
        token_words += tokens[dest].size();
        tokens[dest].delete();
        in_block[dest] = 1'b0;
        next_seq[dest] = next_seq[dest] + 16'd1;
    endtask

    // Take one output beat
    task automatic take_beat();
        int count;
        int dest;
        logic [63:0] word;
        int first;
        dest = int'(m_axis_tdest);
        count = 0;
        while (count < 4 && m_axis_tkeep[8 * count +: 8] == 8'hFF)
            count++;
        if (count == 0 || m_axis_tkeep !== 32'((64'd1 << (8 * count)) - 1))
            bench_fail($sformatf("cycle %0d: destination %0d beat has tkeep %h", cycle, dest, m_axis_tkeep));
        if (!m_axis_tlast && count != 4)
            bench_fail($sformatf("cycle %0d: destination %0d beat without tlast carries %0d words", cycle, dest, count));
        first = 0;
        if (!in_block[dest]) begin
            word = m_axis_tdata[63:0];
            if (word !== header_word(5'(dest), next_seq[dest]))
                bench_fail($sformatf("cycle %0d: destination %0d block opens with %h, expected header %h",
                                     cycle, dest, word, header_word(5'(dest), next_seq[dest])));
            in_block[dest] = 1'b1;
            first = 1;
        end
        for (int index = first; index < count - (m_axis_tlast ? 1 : 0); index++)
            tokens[dest].push_back(m_axis_tdata[64 * index +: 64]);
        beat_token_words += longint'(count - first - (m_axis_tlast ? 1 : 0));
        if (m_axis_tlast) begin
            if (first == 1 && count == 1)
                bench_fail($sformatf("cycle %0d: destination %0d header beat of one word with tlast", cycle, dest));
            word = m_axis_tdata[64 * (count - 1) +: 64];
            if (word !== trailer_word(5'(dest), next_seq[dest], word[31:16]))
                bench_fail($sformatf("cycle %0d: destination %0d seq %0d ends with %h, expected a trailer", cycle, dest, next_seq[dest], word));
            finish_block(dest, word[31:16], word[15:0]);
        end
        beats++;
    endtask

    // Check both ports at every edge
    always @(posedge clk) begin
        cycle++;
        if (rst_n !== 1'b1) begin
            seen_reset = 1'b1;
            reset_cycles++;
            stalled = 1'b0;
        end

        // Judge the ports in reset once the first reset has had two edges to act
        if (rst_n !== 1'b1 && (released || reset_cycles > 2)) begin
            if (s_axis_tready !== 1'b0)
                bench_fail($sformatf("cycle %0d: s_axis_tready is %b while rst_n is low", cycle, s_axis_tready));
            if (m_axis_tvalid !== 1'b0)
                bench_fail($sformatf("cycle %0d: m_axis_tvalid is %b while rst_n is low", cycle, m_axis_tvalid));
        end else if (rst_n === 1'b1 && seen_reset) begin
            released = 1'b1;
            if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tkeep, m_axis_tdest, m_axis_tlast}))
                bench_fail($sformatf("cycle %0d: unknown control output (tready %b, tvalid %b, tkeep %h, tdest %h, tlast %b)",
                                     cycle, s_axis_tready, m_axis_tvalid, m_axis_tkeep, m_axis_tdest, m_axis_tlast));
            if (stalled) begin
                if (!m_axis_tvalid)
                    bench_fail($sformatf("cycle %0d: m_axis_tvalid fell before the beat was taken", cycle));
                if (m_axis_tdata !== stalled_data || m_axis_tkeep !== stalled_keep || m_axis_tdest !== stalled_dest
                    || m_axis_tlast !== stalled_last)
                    bench_fail($sformatf("cycle %0d: m_axis beat changed while stalled (dest %0d to %0d)", cycle, stalled_dest, m_axis_tdest));
            end
            stalled = m_axis_tvalid && !m_axis_tready;
            stalled_data = m_axis_tdata;
            stalled_keep = m_axis_tkeep;
            stalled_dest = m_axis_tdest;
            stalled_last = m_axis_tlast;
            if (s_axis_tvalid && s_axis_tready)
                accept_row(s_axis_tdata, s_axis_tlast, s_row_case);
            if (m_axis_tvalid && m_axis_tready)
                take_beat();
        end
    end

    // Drop everything when rst_n asserts
    always @(negedge rst_n)
        clear_all();

endmodule
