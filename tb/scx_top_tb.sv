// Brucite-SCX top testbench

`timescale 1ns/1ps

module scx_top_tb;
    import scx_tb_pkg::*;

    localparam int SCAN_CHAINS = 3 * NUM_LANES + 3;
    localparam real RING_PERIOD = 10.0;
    localparam int MAX_ROWS = 1024;

    real period = 1.0;
    string test = "workload";
    longint unsigned seed = 64'd1;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b1;
    logic ring_rst_n = 1'b1;

    logic [255:0] s_axis_tdata = '0;
    logic s_axis_tvalid = 1'b0;
    logic s_axis_tlast = 1'b0;
    logic s_axis_tready;
    logic s_row_case = 1'b0;

    logic [255:0] m_axis_tdata;
    logic [31:0] m_axis_tkeep;
    logic [4:0] m_axis_tdest;
    logic m_axis_tlast;
    logic m_axis_tvalid;
    logic m_axis_tready = 1'b1;

    logic [7:0] ring_in_data;
    logic ring_in_valid;
    logic [7:0] ring_out_data;
    logic ring_out_valid;

    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [SCAN_CHAINS-1:0] scan_in = '0;
    logic [SCAN_CHAINS-1:0] scan_out;

    scx_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tlast   (s_axis_tlast),
        .s_axis_tready  (s_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tkeep   (m_axis_tkeep),
        .m_axis_tdest   (m_axis_tdest),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    scx_out_checker scoreboard (
        .clk           (clk),
        .rst_n         (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .s_axis_tlast  (s_axis_tlast),
        .s_row_case    (s_row_case),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tdest  (m_axis_tdest),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready)
    );

    scx_ring_host ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid)
    );

    // Clocks
    initial begin
        void'($value$plusargs("period_ns=%f", period));
        drive_delay = 0.2 * period;
        forever #(period / 2.0) clk = ~clk;
    end

    // Start ring_clk off the clk grid, since the two are asynchronous
    initial begin
        #3.37;
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    // Bench random numbers
    function automatic logic [63:0] next_random();
        seed ^= seed << 13;
        seed ^= seed >> 7;
        seed ^= seed << 17;
        return seed;
    endfunction

    function automatic row_t random_row();
        return {next_random(), next_random(), next_random(), next_random()};
    endfunction

    // Configuration the bench has programmed
    int key_offset = 0;
    logic [4:0] bucket_map [BUCKETS];
    logic [4:0] default_map [BUCKETS];

    initial
        for (int bucket = 0; bucket < BUCKETS; bucket++) begin
            bucket_map[bucket] = default_dest(bucket);
            default_map[bucket] = default_dest(bucket);
        end

    function automatic bit same_map(input logic [4:0] one [BUCKETS], input logic [4:0] other [BUCKETS]);
        for (int bucket = 0; bucket < BUCKETS; bucket++)
            if (one[bucket] != other[bucket])
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic logic [4:0] dest_under(input row_t row, input int offset, input logic [4:0] map [BUCKETS]);
        return map[bucket_of(row, offset)];
    endfunction

    // Rows driven by the bench
    int row_mode = 0;
    int filter_offset = 0;
    logic [4:0] filter_map [BUCKETS];
    int target_offset = 0;
    logic [4:0] target_map [BUCKETS];
    int row_lane = 0;
    logic [63:0] column_one = 64'h0;
    logic [63:0] column_three = 64'h0;

    function automatic row_t make_row();
        row_t row;
        case (row_mode)
            1: begin
                // Keep rows whose destination is the same under the old and the new configuration
                do
                    row = random_row();
                while (dest_under(row, filter_offset, filter_map) != dest_under(row, target_offset, target_map));
            end
            2: begin
                row = random_row();
                row[127:64] = column_one;
                row[255:192] = column_three;
            end
            3: begin
                do
                    row = random_row();
                while (int'(dest_under(row, key_offset, bucket_map)) / 4 != row_lane);
            end
            4: row = {192'd0, next_random()};
            default: row = random_row();
        endcase
        return row;
    endfunction

    // Drive inputs a little after the edge and sample ready at the edge, so that no
    // input changes in the time step in which the design samples it.
    real drive_delay = 0.2;

    task automatic cycles(input int count);
        repeat (count)
            @(posedge clk);
        #(drive_delay);
    endtask

    task automatic send_row(input row_t data, input logic last, input logic from_case);
        bit taken;
        s_axis_tdata = data;
        s_axis_tlast = last;
        s_row_case = from_case;
        s_axis_tvalid = 1'b1;
        do begin
            @(posedge clk);
            taken = s_axis_tready === 1'b1;
            #(drive_delay);
        end while (!taken);
    endtask

    task automatic stop_rows();
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
        s_row_case = 1'b0;
    endtask

    bit traffic_stop = 1'b0;
    bit traffic_gaps = 1'b0;
    bit traffic_running = 1'b0;
    longint unsigned traffic_rows = 0;

    task automatic traffic();
        traffic_running = 1'b1;
        while (!traffic_stop) begin
            if (traffic_gaps && next_random() % 5 == 0) begin
                stop_rows();
                cycles(1 + int'(next_random() % 4));
            end
            send_row(make_row(), 1'b0, 1'b0);
            traffic_rows++;
        end
        stop_rows();
        traffic_running = 1'b0;
    endtask

    task automatic wait_rows(input int count);
        longint unsigned mark;
        mark = traffic_rows;
        wait (traffic_rows >= mark + count);
    endtask

    task automatic stop_traffic();
        traffic_stop = 1'b1;
        wait (!traffic_running);
    endtask

    // Close every open block and wait for all of them
    task automatic end_batch_and_drain(input string what);
        send_row(make_row(), 1'b1, 1'b0);
        stop_rows();
        wait_drained(what);
    endtask

    task automatic wait_drained(input string what);
        int waited;
        waited = 0;
        while (!scoreboard.drained()) begin
            cycles(1);
            waited++;
            if (waited > 20000)
                bench_fail($sformatf("%s: blocks still missing after %0d cycles:%s", what, waited, scoreboard.pending_text()));
        end
        $display("%s: drained, %0d blocks checked so far", what, scoreboard.blocks_checked);
    endtask

    // Resets
    task automatic start_up();
        // Return the bench's own state to the reset values, for a test that follows another in one run
        key_offset = 0;
        bucket_map = default_map;
        scoreboard.set_config(key_offset, bucket_map);
        row_mode = 0;
        traffic_stop = 1'b0;
        traffic_gaps = 1'b0;
        m_axis_tready = 1'b1;
        #0.1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (3)
            @(posedge ring_clk);
        #1.0 ring_rst_n = 1'b1;
        repeat (3)
            @(posedge ring_clk);
        @(posedge clk);
        #(0.3 * period) rst_n = 1'b1;
        wait_ready("start-up");
        $display("start-up: out of reset at %0.1f ns", $realtime);
    endtask

    task automatic wait_ready(input string what);
        int waited;
        waited = 0;
        @(posedge clk);
        while (s_axis_tready !== 1'b1) begin
            @(posedge clk);
            waited++;
            if (waited > 2000)
                bench_fail($sformatf("%s: s_axis_tready stayed low for %0d cycles after rst_n", what, waited));
        end
        #(drive_delay);
    endtask

    // Ring access helpers
    task automatic expect_read(input int node, input logic [7:0] address, input logic [7:0] value, input string what);
        ring.expect_access(OP_READ, node, address, 8'h00, STATUS_DONE, value, what);
    endtask

    task automatic expect_write(input int node, input logic [7:0] address, input logic [7:0] value, input logic [7:0] status,
                                input string what);
        ring.expect_access(OP_WRITE, node, address, value, status, value, what);
    endtask

    task automatic read_register(input int node, input logic [7:0] address, output logic [7:0] value);
        logic [7:0] status;
        ring.access(OP_READ, node, address, 8'h00, value, status);
        if (status !== STATUS_DONE)
            bench_fail($sformatf("read of node %0d address %h returned status %0d", node, address, status));
    endtask

    task automatic program_config(input int offset, input logic [4:0] map [BUCKETS], input string what);
        int unsigned first;
        int unsigned id;
        int writes;
        writes = 0;
        ring.send(OP_WRITE, 0, TOP_KEY_OFFSET, 8'(offset), first);
        for (int bucket = 0; bucket < BUCKETS; bucket++)
            if (map[bucket] != bucket_map[bucket]) begin
                ring.send(OP_WRITE, 0, TOP_BUCKET_MAP + 8'(bucket), {3'b000, map[bucket]}, id);
                writes++;
            end
        for (int unsigned number = first; number < ring.sent; number++)
            ring.expect_result(number, STATUS_DONE, ring.sent_bytes[number][7:0], what);
        key_offset = offset;
        for (int bucket = 0; bucket < BUCKETS; bucket++)
            bucket_map[bucket] = map[bucket];
        check_config(what);

        // Let the clk copy settle before rows rely on it
        #100.0;
        scoreboard.set_config(key_offset, bucket_map);
        $display("%s: key offset %0d and %0d map entries written and read back", what, offset, writes);
    endtask

    task automatic check_config(input string what);
        int unsigned first;
        int unsigned id;
        ring.send(OP_READ, 0, TOP_KEY_OFFSET, 8'h00, first);
        for (int bucket = 0; bucket < BUCKETS; bucket++)
            ring.send(OP_READ, 0, TOP_BUCKET_MAP + 8'(bucket), 8'h00, id);
        ring.expect_result(first, STATUS_DONE, 8'(key_offset), {what, ": KEY_OFFSET read back"});
        for (int bucket = 0; bucket < BUCKETS; bucket++)
            ring.expect_result(first + 1 + bucket, STATUS_DONE, {3'b000, bucket_map[bucket]},
                               $sformatf("%s: BUCKET_MAP[%0d] read back", what, bucket));
    endtask

    // Cases from the model
    logic [267:0] case_rows [MAX_ROWS];
    logic [31:0] case_info [68];
    int case_offset;
    logic [4:0] case_map [BUCKETS];

    task automatic load_case(input string name);
        $readmemh({"tests/cases/", name, ".rows.hex"}, case_rows);
        $readmemh({"tests/cases/", name, ".info.hex"}, case_info);
        if (case_info[0] == 0 || case_info[0] > MAX_ROWS)
            bench_fail($sformatf("case %s holds %0d rows", name, case_info[0]));
        case_offset = int'(case_info[3]);
        for (int bucket = 0; bucket < BUCKETS; bucket++)
            case_map[bucket] = case_info[4 + bucket][4:0];
    endtask

    task automatic send_case(input string name);
        for (int index = 0; index < int'(case_info[0]); index++) begin
            if (case_rows[index][267:260] != 0) begin
                stop_rows();
                cycles(int'(case_rows[index][267:260]));
            end
            send_row(case_rows[index][255:0], case_rows[index][256], 1'b1);
        end
        stop_rows();
        $display("case %s: %0d rows sent", name, case_info[0]);
    endtask

    task automatic finish_case(input string name);
        wait_drained({"case ", name});
        if (scoreboard.case_left() != 0)
            bench_fail($sformatf("case %s: %0d of the model's blocks never came out", name, scoreboard.case_left()));
        $display("case %s: %0d blocks equal the model word for word", name, scoreboard.case_block_count);
    endtask

    task automatic run_case(input string name);
        load_case(name);
        if (case_offset != key_offset || !same_map(case_map, bucket_map))
            program_config(case_offset, case_map, {"case ", name});
        scoreboard.begin_case(name);
        send_case(name);
        finish_case(name);
    endtask

    // Lane checks
    task automatic expect_lanes_idle(input string what);
        logic [7:0] value;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            read_register(lane + 1, LANE_STATUS, value);
            if (value !== 8'h02)
                bench_fail($sformatf("%s: lane %0d STATUS is %h, expected idle and out of reset (02)", what, lane, value));
        end
    endtask

    task automatic wait_bist_done(input int lane, output logic [7:0] value);
        int polls;
        polls = 0;
        do begin
            read_register(lane + 1, LANE_BIST_STATUS, value);
            polls++;
            if (polls > 400)
                bench_fail($sformatf("lane %0d BIST still running after %0d polls (BIST_STATUS %h)", lane, polls, value));
        end while (value[1] !== 1'b1);
    endtask

    // Throughput
    real window_rows;
    real window_ns;

    task automatic measure(input int warm_cycles, input int window_cycles);
        longint unsigned first_rows;
        real first_time;
        cycles(warm_cycles);
        first_rows = scoreboard.accepted_rows;
        first_time = $realtime;
        cycles(window_cycles);
        window_rows = real'(scoreboard.accepted_rows - first_rows);
        window_ns = $realtime - first_time;
        traffic_stop = 1'b1;
    endtask

    function automatic real gbps();
        return window_rows * 256.0 / window_ns;
    endfunction

    // Runs

    task automatic run_workload();
        start_up();
        fork
            traffic();
            measure(1500, 6000);
        join
        end_batch_and_drain("workload");
        $display("FIGURE row_gbps %0.1f", gbps());
        $display("FIGURE rows_per_cycle %0.3f", window_rows * period / window_ns);
        $display("FIGURE tokens_per_row %0.3f", real'(scoreboard.token_words) / real'(scoreboard.accepted_rows));
        $display("workload: %0d rows, %0d blocks, %0d token words, %0d beats", scoreboard.accepted_rows, scoreboard.blocks_checked,
                 scoreboard.token_words, scoreboard.beats);
    endtask

    task automatic run_mixed();
        start_up();
        column_one = next_random();
        column_three = next_random();
        row_mode = 2;
        fork
            traffic();
            measure(1500, 4000);
        join
        end_batch_and_drain("mixed");
        $display("FIGURE mixed_gbps %0.1f", gbps());
        $display("mixed: %0d literal and %0d matching chunks", scoreboard.literal_chunks, scoreboard.match_chunks);
        if (scoreboard.match_chunks < scoreboard.accepted_rows)
            bench_fail($sformatf("mixed: only %0d matching chunks in %0d rows", scoreboard.match_chunks, scoreboard.accepted_rows));
        if (gbps() < 200.0)
            bench_fail($sformatf("mixed: %0.1f Gb/s is below the 200 Gb/s target", gbps()));
    endtask

    task automatic run_backpressure();
        bit done;
        done = 1'b0;
        start_up();
        load_case("spread");
        scoreboard.begin_case("spread");
        fork
            begin
                while (!done) begin
                    cycles(1);
                    if (next_random() % 97 == 0)
                        m_axis_tready = 1'b0;
                    else if (next_random() % 3 == 0)
                        m_axis_tready = ~m_axis_tready;
                end
                m_axis_tready = 1'b1;
            end
            begin
                send_case("spread");
                finish_case("spread");
                done = 1'b1;
            end
        join
        traffic_gaps = 1'b1;
        traffic_stop = 1'b0;
        fork
            traffic();
            begin
                cycles(3000);
                traffic_stop = 1'b1;
            end
            begin
                while (!traffic_stop) begin
                    cycles(1);
                    m_axis_tready = next_random() % 4 != 0;
                end
                m_axis_tready = 1'b1;
            end
        join
        end_batch_and_drain("backpressure, random rows");
    endtask

    task automatic run_reset();
        logic [7:0] value;
        start_up();
        load_case("reset");

        // Program the case map with bucket 7 pointing elsewhere
        begin
            logic [4:0] first_map [BUCKETS];
            first_map = case_map;
            first_map[7] = 5'((int'(case_map[7]) + 12) % NUM_DESTS);
            program_config(case_offset, first_map, "reset: before rst_n");
        end

        // Assert rst_n in mid-traffic with a row offered
        fork
            traffic();
        join_none
        cycles(1200);
        if (s_axis_tvalid !== 1'b1)
            bench_fail("reset: no row offered at the reset edge");
        #(0.6 * period) rst_n = 1'b0;
        traffic_stop = 1'b1;
        $display("reset: rst_n asserted at %0.1f ns with %0d rows accepted", $realtime, scoreboard.accepted_rows);

        // Reach the registers while rst_n is low
        cycles(40);
        read_register(0, TOP_STATUS, value);
        if (value !== 8'h01)
            bench_fail($sformatf("reset: top STATUS is %h during rst_n, expected 01", value));
        read_register(1, LANE_STATUS, value);
        if (value[0] !== 1'b1)
            bench_fail($sformatf("reset: lane 0 STATUS is %h during rst_n, expected bit 0 set", value));
        expect_write(1, LANE_BIST_CTRL, 8'h01, STATUS_REFUSED, "reset: BIST start during rst_n");
        expect_write(0, TOP_BUCKET_MAP + 8'd7, {3'b000, case_map[7]}, STATUS_DONE, "reset: map write during rst_n");
        bucket_map[7] = case_map[7];
        scoreboard.set_config(key_offset, bucket_map);
        expect_read(0, TOP_BUCKET_MAP + 8'd7, {3'b000, case_map[7]}, "reset: map read during rst_n");
        if (s_axis_tvalid !== 1'b1)
            bench_fail("reset: the row offered at the reset edge was dropped by the bench");

        // Release with the same row still offered
        @(posedge clk);
        #(0.3 * period) rst_n = 1'b1;
        begin
            longint unsigned taken_before;
            taken_before = scoreboard.accepted_rows;
            wait_ready("reset");
            wait (!traffic_running);
            cycles(1);
            if (scoreboard.accepted_rows != taken_before + 1)
                bench_fail($sformatf("reset: %0d rows taken when s_axis_tready rose, expected 1", scoreboard.accepted_rows - taken_before));
        end
        end_batch_and_drain("reset: first row after release");

        // Check the configuration survived and drive the case under it
        check_config("reset: after release");
        read_register(0, TOP_STATUS, value);
        if (value !== 8'h02)
            bench_fail($sformatf("reset: top STATUS is %h after release, expected 02", value));
        scoreboard.begin_case("reset");
        send_case("reset");
        finish_case("reset");
        expect_lanes_idle("reset");
    endtask

    task automatic run_ring_reset();
        int unsigned lost_frame;
        logic [7:0] value;
        start_up();
        load_case("config");
        program_config(case_offset, case_map, "ring reset: before");
        traffic_stop = 1'b0;
        fork
            traffic();
        join_none
        cycles(800);

        // Assert ring_rst_n in the middle of a frame
        fork
            ring.send(OP_READ, 0, TOP_ID, 8'h00, lost_frame);
        join_none
        @(posedge ring_clk);
        @(posedge ring_clk);
        #2.0 ring_rst_n = 1'b0;
        ring.forget_outstanding();
        $display("ring reset: ring_rst_n asserted at %0.1f ns in mid-frame", $realtime);
        begin
            longint unsigned taken_before;
            taken_before = scoreboard.accepted_rows;
            repeat (3)
                @(posedge ring_clk);
            @(posedge ring_clk);
            ring.send_ignored(OP_WRITE, 0, TOP_KEY_OFFSET, 8'd3);
            repeat (12)
                @(posedge ring_clk);
            if (scoreboard.accepted_rows < taken_before + 100)
                bench_fail($sformatf("ring reset: only %0d rows taken during ring_rst_n", scoreboard.accepted_rows - taken_before));
        end

        // Near the release, send only rows that both configurations steer alike
        filter_offset = key_offset;
        filter_map = bucket_map;
        target_offset = 0;
        target_map = default_map;
        row_mode = 1;
        wait_rows(2);
        repeat (3)
            @(posedge ring_clk);
        #1.0 ring_rst_n = 1'b1;
        key_offset = 0;
        bucket_map = default_map;
        scoreboard.set_config(key_offset, bucket_map);

        // Send a frame in the first ring cycle after the synchronizer lets go
        @(posedge ring_clk);
        expect_read(0, TOP_ID, 8'h53, "ring reset: first frame after release");
        check_config("ring reset: reset values");
        #1000.0;
        read_register(0, TOP_STATUS, value);
        if (value !== 8'h02)
            bench_fail($sformatf("ring reset: top STATUS is %h, expected 02", value));
        row_mode = 0;
        cycles(500);
        stop_traffic();
        end_batch_and_drain("ring reset");
        expect_lanes_idle("ring reset");
    endtask

    task automatic run_config();
        logic [7:0] value;
        logic [4:0] map [BUCKETS];
        start_up();

        // Read every register at its reset value
        expect_read(0, TOP_ID, 8'h53, "config: top ID");
        expect_read(0, TOP_LANES, 8'(NUM_LANES), "config: LANES");
        expect_read(0, TOP_STATUS, 8'h02, "config: top STATUS");
        check_config("config: reset values");
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            expect_read(lane + 1, LANE_ID, 8'h4C, "config: lane ID");
            expect_read(lane + 1, LANE_INDEX, 8'(lane), "config: LANE");
            expect_read(lane + 1, LANE_BIST_CTRL, 8'h00, "config: BIST_CTRL");
            expect_read(lane + 1, LANE_BIST_STATUS, 8'h00, "config: BIST_STATUS");
            expect_read(lane + 1, LANE_STATUS, 8'h02, "config: lane STATUS");
        end

        // Refuse bad values and read-only registers
        expect_write(0, TOP_KEY_OFFSET, 8'd25, STATUS_REFUSED, "config: KEY_OFFSET 25");
        expect_write(0, TOP_BUCKET_MAP + 8'd10, 8'(4 * NUM_LANES), STATUS_REFUSED, "config: lane index NUM_LANES");
        expect_write(0, TOP_ID, 8'h11, STATUS_REFUSED, "config: write ID");
        expect_write(0, TOP_LANES, 8'h04, STATUS_REFUSED, "config: write LANES");
        expect_write(0, TOP_STATUS, 8'h00, STATUS_REFUSED, "config: write top STATUS");
        expect_write(3, LANE_INDEX, 8'h05, STATUS_REFUSED, "config: write LANE");
        expect_write(3, LANE_BIST_STATUS, 8'h01, STATUS_REFUSED, "config: write BIST_STATUS");
        expect_write(3, LANE_STATUS, 8'h00, STATUS_REFUSED, "config: write lane STATUS");
        check_config("config: after refused writes");

        // Take a BIST_CTRL write of 0 and a node byte with bits 5:4 set
        expect_write(3, LANE_BIST_CTRL, 8'h00, STATUS_DONE, "config: BIST_CTRL 0");
        expect_read(3, LANE_BIST_STATUS, 8'h00, "config: BIST_STATUS after BIST_CTRL 0");
        ring.expect_access(OP_READ, 'h30, TOP_ID, 8'h00, STATUS_DONE, 8'h53, "config: node byte bits 5:4");

        // Answer frames that nobody takes
        ring.expect_access(OP_READ, 0, 8'h10, 8'h5A, STATUS_NO_REGISTER, 8'h5A, "config: top address 10");
        ring.expect_access(OP_WRITE, 0, 8'h3F, 8'h01, STATUS_NO_REGISTER, 8'h01, "config: top address 3F");
        ring.expect_access(OP_READ, 0, 8'h80, 8'h00, STATUS_NO_REGISTER, 8'h00, "config: top address 80");
        ring.expect_access(OP_READ, 5, 8'h05, 8'hA5, STATUS_NO_REGISTER, 8'hA5, "config: lane address 05");
        ring.expect_access(OP_READ, NUM_LANES + 1, 8'h00, 8'h77, STATUS_NOBODY, 8'h77, "config: node past the lanes");
        ring.expect_access(OP_READ, 15, 8'h00, 8'h66, STATUS_NOBODY, 8'h66, "config: node 15");
        ring.expect_access(OP_NONE, 0, TOP_KEY_OFFSET, 8'h09, STATUS_NOBODY, 8'h09, "config: op 0");
        ring.expect_access(2'd3, 0, TOP_KEY_OFFSET, 8'h09, STATUS_NOBODY, 8'h09, "config: op 3");
        check_config("config: after frames nobody takes");

        // Pass the bytes of a valid run beyond its fourth unchanged
        begin
            int unsigned first;
            ring.send_run({OP_READ, 6'd0, TOP_ID, 8'h00, 8'h00}, {OP_WRITE, 6'd0, TOP_KEY_OFFSET, 8'd9, 8'h00}, first);
            ring.expect_result(first, STATUS_DONE, 8'h53, "config: frame at the head of a long run");
            ring.expect_result(first + 1, STATUS_NOBODY, 8'd9, "config: write past the fourth byte of a run");
            check_config("config: after a long run");
        end

        // Accept the largest key offset
        map = bucket_map;
        program_config(MAX_KEY_OFFSET, map, "config: key offset 24");

        // Program the case and drive rows under it
        run_case("config");

        // Change the key offset and then one bucket while rows flow
        traffic_stop = 1'b0;
        fork
            traffic();
        join_none
        cycles(300);
        change_in_traffic(7, bucket_map, "config: key offset in traffic");
        cycles(300);
        map = bucket_map;
        map[20] = 5'((int'(map[20]) + 13) % NUM_DESTS);
        change_in_traffic(key_offset, map, "config: bucket 20 in traffic");
        cycles(300);
        stop_traffic();
        end_batch_and_drain("config: changes in traffic");
        check_config("config: after changes in traffic");
        expect_lanes_idle("config");
    endtask

    // Only rows that both configurations steer alike may meet the change
    task automatic change_in_traffic(input int offset, input logic [4:0] map [BUCKETS], input string what);
        int unsigned first;
        int unsigned id;
        filter_offset = key_offset;
        filter_map = bucket_map;
        target_offset = offset;
        target_map = map;
        row_mode = 1;
        wait_rows(2);
        ring.send(OP_WRITE, 0, TOP_KEY_OFFSET, 8'(offset), first);
        for (int bucket = 0; bucket < BUCKETS; bucket++)
            if (map[bucket] != bucket_map[bucket])
                ring.send(OP_WRITE, 0, TOP_BUCKET_MAP + 8'(bucket), {3'b000, map[bucket]}, id);
        for (int unsigned number = first; number < ring.sent; number++)
            ring.expect_result(number, STATUS_DONE, ring.sent_bytes[number][7:0], what);
        key_offset = offset;
        bucket_map = map;
        scoreboard.set_config(key_offset, bucket_map);
        wait_rows(2);
        row_mode = 0;
        $display("%s: changed at %0.1f ns with %0d rows accepted", what, $realtime, scoreboard.accepted_rows);
    endtask

    task automatic run_bist(input bit fault);
        logic [7:0] value;
        start_up();

        // Start BIST on every lane once it reports idle
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            int polls;
            polls = 0;
            do begin
                read_register(lane + 1, LANE_STATUS, value);
                polls++;
                if (polls == 1 && value !== 8'h02)
                    $display("bist: lane %0d STATUS %h at %0.1f ns", lane, value, $realtime);
                if (polls > 20)
                    bench_fail($sformatf("bist: lane %0d STATUS %h never showed idle", lane, value));
            end while (value !== 8'h02);
            if (polls > 1)
                $display("bist: lane %0d showed idle after %0d STATUS reads", lane, polls);
            expect_write(lane + 1, LANE_BIST_CTRL, 8'h01, STATUS_DONE, $sformatf("bist: start lane %0d", lane));
        end
        read_register(NUM_LANES, LANE_BIST_STATUS, value);
        if (value[0] !== 1'b1)
            bench_fail($sformatf("bist: lane %0d BIST_STATUS %h does not show it running", NUM_LANES - 1, value));
        expect_write(NUM_LANES, LANE_BIST_CTRL, 8'h01, STATUS_REFUSED, "bist: start while running");

        if (fault) begin
            for (int lane = 0; lane < NUM_LANES; lane++) begin
                wait_bist_done(lane, value);
                $display("bist: lane %0d BIST_STATUS %h", lane, value);
                if (value[2] !== 1'b1 || value[0] !== 1'b0 || value[6:4] < 3'd1 || value[6:4] > 3'd5)
                    bench_fail($sformatf("bist: lane %0d BIST_STATUS %h, expected a failure in a 128x64 macro (1 to 5)", lane, value));
            end
            return;
        end

        // Hold one closed row in every lane and read STATUS while BIST runs
        hold_row_per_lane();
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            int unsigned status_frame;
            int unsigned running_frame;
            ring.send(OP_READ, lane + 1, LANE_STATUS, 8'h00, status_frame);
            ring.send(OP_READ, lane + 1, LANE_BIST_STATUS, 8'h00, running_frame);
            ring.wait_for(running_frame);
            if (ring.result_data[running_frame][0] !== 1'b1)
                bench_fail($sformatf("bist: lane %0d BIST ended before its held row was seen (BIST_STATUS %h)", lane,
                                     ring.result_data[running_frame]));
            ring.expect_result(status_frame, STATUS_DONE, 8'h00, $sformatf("bist: lane %0d STATUS with a row held in its buffer", lane));
        end
        $display("bist: every lane shows busy with one row of a closed block held");

        // Offer rows that the lanes hold during BIST
        load_case("spread");
        scoreboard.begin_case("spread");
        fork
            send_case("spread");
        join_none
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            wait_bist_done(lane, value);
            if (value !== 8'h02)
                bench_fail($sformatf("bist: lane %0d BIST_STATUS %h, expected done and passing (02)", lane, value));
        end
        $display("bist: every lane passed");
        finish_case("spread");

        // Refuse a start while a lane holds traffic
        m_axis_tready = 1'b0;
        row_mode = 3;
        row_lane = 3;
        traffic_stop = 1'b0;
        fork
            traffic();
        join_none
        cycles(1500);
        expect_write(row_lane + 1, LANE_BIST_CTRL, 8'h01, STATUS_REFUSED, "bist: start while busy");
        read_register(row_lane + 1, LANE_BIST_STATUS, value);
        if (value[0] !== 1'b0 || value[3] !== 1'b0)
            bench_fail($sformatf("bist: lane %0d BIST_STATUS %h after a refused start", row_lane, value));
        read_register(row_lane + 1, LANE_STATUS, value);
        if (value[1] !== 1'b0)
            bench_fail($sformatf("bist: lane %0d STATUS %h shows idle with traffic held", row_lane, value));
        m_axis_tready = 1'b1;
        stop_traffic();
        end_batch_and_drain("bist: busy lane");
        expect_lanes_idle("bist");
    endtask

    // Lane rate with every bucket on one lane
    localparam int ROWS_WARM_CYCLES = 1000;
    localparam int ROWS_WINDOW_CYCLES = 3000;

    // Average the token rate over many more cycles, since random keys load the four destinations unevenly
    localparam int WORDS_WARM_CYCLES = 3000;
    localparam int WORDS_WINDOW_CYCLES = 20000;

    task automatic run_lane_rate(input bit compressible);
        string what;
        logic [4:0] map [BUCKETS];
        longint unsigned first_rows;
        longint unsigned first_words;
        real rows;
        real words;
        real rate;
        real least;
        string slow;
        string unit;
        string bound;
        int warm;
        int window;
        if (compressible) begin
            what = "lane rate, compressible rows";
            unit = "rows";
            bound = "0.25 rows";
            warm = ROWS_WARM_CYCLES;
            window = ROWS_WINDOW_CYCLES;
        end else begin
            what = "lane rate, random rows";
            unit = "token words";
            bound = "0.82 token words";
            warm = WORDS_WARM_CYCLES;
            window = WORDS_WINDOW_CYCLES;
        end
        least = 1.0e9;
        slow = "";
        start_up();
        row_mode = compressible ? 4 : 0;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            for (int bucket = 0; bucket < BUCKETS; bucket++)
                map[bucket] = 5'(4 * lane + bucket % 4);
            write_map(map, $sformatf("%s: lane %0d", what, lane));

            // Measure with a new row offered in every cycle
            traffic_stop = 1'b0;
            fork
                traffic();
            join_none
            cycles(warm);
            first_rows = scoreboard.accepted_rows;
            first_words = scoreboard.beat_token_words;
            cycles(window);
            rows = real'(scoreboard.accepted_rows - first_rows);
            words = real'(scoreboard.beat_token_words - first_words);
            stop_traffic();
            end_batch_and_drain($sformatf("%s: lane %0d", what, lane));
            $display("%s: lane %0d took %0.0f rows and sent %0.0f token words in %0d cycles, %0.3f rows and %0.3f words a cycle",
                     what, lane, rows, words, window, rows / window, words / window);

            // Allow one row or one beat for the window's ends
            rate = (compressible ? rows : words) / window;
            if (compressible ? rows + 1.0 < 0.25 * window : words + 4.0 < 0.82 * window)
                slow = {slow, $sformatf(" lane %0d at %0.3f", lane, rate)};
            if (rate < least)
                least = rate;
        end
        row_mode = 0;
        $display("%s: lowest lane %0.3f %s a cycle", what, least, unit);
        if (slow != "")
            bench_fail($sformatf("%s: below %s a cycle:%s", what, bound, slow));
        expect_lanes_idle(what);
    endtask

    // Dispatch rate with the reset map
    localparam int DISPATCH_WARM_CYCLES = 4000;
    localparam int DISPATCH_WINDOW_CYCLES = 20000;

    task automatic run_dispatch_rate();
        longint unsigned first_rows;
        real rows;
        real rate;
        start_up();
        row_mode = 4;

        // Measure with a new row offered in every cycle
        traffic_stop = 1'b0;
        fork
            traffic();
        join_none
        cycles(DISPATCH_WARM_CYCLES);
        first_rows = scoreboard.accepted_rows;
        cycles(DISPATCH_WINDOW_CYCLES);
        rows = real'(scoreboard.accepted_rows - first_rows);
        rate = rows / DISPATCH_WINDOW_CYCLES;
        $display("dispatch rate: %0.0f rows in %0d cycles, %0.3f rows a cycle", rows, DISPATCH_WINDOW_CYCLES, rate);
        $display("FIGURE dispatch_rows_per_cycle %0.3f", rate);

        // Close the batch and check the output
        stop_traffic();
        end_batch_and_drain("dispatch rate");
        row_mode = 0;
        if (rate < 0.97)
            bench_fail($sformatf("dispatch rate: %0.3f rows a cycle is below 0.97", rate));

        // Wait out the 10 ring cycles a lane's idle state may take to reach the ring.
        // Lane 0 is read first, and right after the last beat it can still read busy.
        cycles(10 + int'(10.0 * RING_PERIOD / period));
        expect_lanes_idle("dispatch rate");
    endtask

    // Lane rate from varied starts
    localparam int START_STREAMS = 8;
    localparam int LEAD_MIN_CYCLES = 1500;
    localparam int LEAD_MAX_CYCLES = 3000;

    function automatic string start_name(input int kind);
        case (kind)
            0: return "plain";
            1: return "gaps";
            default: return "tready low";
        endcase
    endfunction

    task automatic run_lane_rate_starts();
        string what;
        logic [4:0] map [BUCKETS];
        longint unsigned first_words;
        real words;
        real rate;
        real least;
        string slow;
        longint unsigned stream_seed;
        what = "lane rate, varied starts";
        least = 1.0e9;
        slow = "";

        // Restart the random numbers from +stream_seed when it is given, so that
        // the streams do not depend on the tests that ran before in the same run
        if ($value$plusargs("stream_seed=%d", stream_seed)) begin
            seed = stream_seed == 0 ? 64'd1 : stream_seed;
            $display("%s: random numbers restarted from seed %0d", what, seed);
        end
        start_up();
        for (int stream = 0; stream < START_STREAMS; stream++) begin
            int lane;
            int kind;
            int lead;
            string name;
            lane = int'(next_random() % NUM_LANES);
            kind = int'(next_random() % 3);
            lead = LEAD_MIN_CYCLES + int'(next_random() % (LEAD_MAX_CYCLES - LEAD_MIN_CYCLES + 1));
            name = $sformatf("%s: stream %0d, lane %0d", what, stream, lane);
            for (int bucket = 0; bucket < BUCKETS; bucket++)
                map[bucket] = 5'(4 * lane + bucket % 4);
            write_map(map, name);

            // Lead in with gaps or with the output held
            traffic_stop = 1'b0;
            traffic_gaps = kind == 1;
            m_axis_tready = kind != 2;
            fork
                traffic();
            join_none
            if (kind != 0)
                cycles(lead);

            // Measure with a new row offered in every cycle
            traffic_gaps = 1'b0;
            m_axis_tready = 1'b1;
            cycles(WORDS_WARM_CYCLES);
            first_words = scoreboard.beat_token_words;
            cycles(WORDS_WINDOW_CYCLES);
            words = real'(scoreboard.beat_token_words - first_words);
            stop_traffic();
            end_batch_and_drain(name);
            rate = words / WORDS_WINDOW_CYCLES;
            $display("%s, %s start: %0.0f token words in %0d cycles, %0.3f a cycle",
                     name, start_name(kind), words, WORDS_WINDOW_CYCLES, rate);

            // Allow one beat for the window's ends
            if (words + 4.0 < 0.82 * WORDS_WINDOW_CYCLES)
                slow = {slow, $sformatf(" stream %0d (lane %0d, %s) at %0.3f", stream, lane, start_name(kind), rate)};
            if (rate < least)
                least = rate;
        end
        $display("%s: lowest stream %0.3f token words a cycle", what, least);
        if (slow != "")
            bench_fail($sformatf("%s: below 0.82 token words a cycle:%s", what, slow));

        // Wait out the 10 ring cycles a lane's idle state may take to reach the ring
        cycles(10 + int'(10.0 * RING_PERIOD / period));
        expect_lanes_idle(what);
    endtask

    // Write the bucket map without a read back
    task automatic write_map(input logic [4:0] map [BUCKETS], input string what);
        int unsigned first;
        int unsigned id;
        first = ring.sent;
        for (int bucket = 0; bucket < BUCKETS; bucket++)
            if (map[bucket] != bucket_map[bucket])
                ring.send(OP_WRITE, 0, TOP_BUCKET_MAP + 8'(bucket), {3'b000, map[bucket]}, id);
        for (int unsigned number = first; number < ring.sent; number++)
            ring.expect_result(number, STATUS_DONE, ring.sent_bytes[number][7:0], what);
        bucket_map = map;
        #100.0;
        scoreboard.set_config(key_offset, bucket_map);
    endtask

    // BIST start met by rst_n
    localparam int BIST_RESET_TRIALS = 16;
    localparam int BIST_RUN_CYCLES = 2566;

    task automatic run_bist_reset();
        logic [7:0] value;
        int refused;
        start_up();
        refused = 0;
        for (int trial = 0; trial < BIST_RESET_TRIALS; trial++) begin
            int lane;
            int unsigned id;
            realtime byte_edge;
            realtime lead;
            realtime hold;
            realtime answered;
            lane = trial % NUM_LANES;
            lead = 1.0 + real'(next_random() % 241) / 10.0;
            hold = 1.0 + real'(next_random() % 391) / 10.0;

            // Wait for the lane to show idle and out of reset
            for (int polls = 0; ; polls++) begin
                read_register(lane + 1, LANE_STATUS, value);
                if (value === 8'h02)
                    break;
                if (polls > 20)
                    bench_fail($sformatf("bist reset: trial %0d lane %0d STATUS %h never showed idle", trial, lane, value));
            end

            // Pulse rst_n around the edge at which the lane's node takes byte 2
            fork
                ring.send(OP_WRITE, lane + 1, LANE_BIST_CTRL, 8'h01, id);
                begin
                    @(ring.frame_started);
                    byte_edge = ring.frame_edge + (3 + lane + 1) * RING_PERIOD;
                    #(byte_edge - lead - $realtime) rst_n = 1'b0;
                    #(lead + hold) rst_n = 1'b1;
                end
            join
            ring.wait_for(id);
            answered = $realtime;
            $display("bist reset: trial %0d lane %0d, rst_n low %0.1f ns before the byte 2 edge at %0.1f ns to %0.1f ns after, status %0d",
                     trial, lane, lead, byte_edge, hold, ring.result_status[id]);
            if (ring.result_data[id] !== 8'h01)
                bench_fail($sformatf("bist reset: trial %0d lane %0d BIST start returned data %h", trial, lane, ring.result_data[id]));
            if (ring.result_status[id] === STATUS_REFUSED)
                refused++;

            // Nothing may run, now or a run's time later
            wait_ready($sformatf("bist reset: trial %0d", trial));
            read_register(lane + 1, LANE_BIST_STATUS, value);
            if (value !== 8'h00)
                bench_fail($sformatf("bist reset: trial %0d lane %0d BIST_STATUS %h after release, expected 00", trial, lane, value));
            row_mode = 3;
            row_lane = lane;
            for (int count = 0; count < 8; count++)
                send_row(make_row(), count == 7, 1'b0);
            stop_rows();
            row_mode = 0;
            wait_drained($sformatf("bist reset: trial %0d lane %0d rows", trial, lane));
            while ($realtime < answered + BIST_RUN_CYCLES * period + 200.0)
                cycles(50);
            read_register(lane + 1, LANE_BIST_STATUS, value);
            if (value !== 8'h00)
                bench_fail($sformatf("bist reset: trial %0d lane %0d BIST_STATUS %h a run's time later, expected 00", trial, lane, value));
        end
        $display("bist reset: %0d of %0d starts refused, none ran", refused, BIST_RESET_TRIALS);
        if (refused != BIST_RESET_TRIALS)
            bench_fail($sformatf("bist reset: %0d of %0d starts were not refused", BIST_RESET_TRIALS - refused, BIST_RESET_TRIALS));
        expect_lanes_idle("bist reset");
    endtask

    // Send one row to each lane and end the batch on the last, so no block stays open
    task automatic hold_row_per_lane();
        row_mode = 3;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
            row_lane = lane;
            send_row(make_row(), lane == NUM_LANES - 1, 1'b0);
        end
        stop_rows();
        row_mode = 0;

        // Wait out the 10 ring cycles that a lane's idle state may take to reach the ring
        cycles(10 + int'(10.0 * RING_PERIOD / period));
    endtask

    // Watchdog and run selection
    // A run may name several tests, separated by commas, which run one after the other.
    string tests [$];

    initial begin
        real limit_ns;
        string name;
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("seed=%d", seed));
        if (seed == 0)
            seed = 64'd1;
        name = "";
        for (int index = 0; index <= test.len(); index++)
            if (index == test.len() || test.getc(index) == ",") begin
                tests.push_back(name);
                name = "";
            end else begin
                name = {name, test.substr(index, index)};
            end
        limit_ns = 200000.0 * tests.size();
        foreach (tests[number])
            if (tests[number] == "lane_rate_starts")
                limit_ns += 40000.0 * START_STREAMS;
        fork
            begin
                #(limit_ns);
                bench_fail($sformatf("watchdog: test %s still running after %0.0f ns", test, limit_ns));
            end
        join_none
        $display("test %s, clk period %0.3f ns, seed %0d", test, period, seed);
        foreach (tests[number])
            run_test(tests[number]);
        cycles(20);
        $display("test %s: %0d rows, %0d blocks checked, %0.1f ns", test, scoreboard.accepted_rows, scoreboard.blocks_checked, $realtime);
        $display("BENCH PASS");
        $finish;
    end

    task automatic run_test(input string name);
        $display("%s: starting at %0.1f ns", name, $realtime);
        case (name)
            "workload": run_workload();
            "mixed": run_mixed();
            "burst": run_case_alone("burst");
            "lane": run_case_alone("lane");
            "records": begin
                run_case_alone("records");
                run_case("repeat");
                expect_lanes_idle("repeat");
            end
            "batch": run_case_alone("batch");
            "backpressure": run_backpressure();
            "reset": run_reset();
            "ring_reset": run_ring_reset();
            "config": run_config();
            "bist": run_bist(1'b0);
            "bist_fault": run_bist(1'b1);
            "lane_rate_compressible": run_lane_rate(1'b1);
            "lane_rate_random": run_lane_rate(1'b0);
            "bist_reset": run_bist_reset();
            "dispatch_rate": run_dispatch_rate();
            "lane_rate_starts": run_lane_rate_starts();
            default: bench_fail($sformatf("unknown test %s", name));
        endcase
    endtask

    task automatic run_case_alone(input string name);
        start_up();
        run_case(name);
        expect_lanes_idle(name);
    endtask

endmodule
