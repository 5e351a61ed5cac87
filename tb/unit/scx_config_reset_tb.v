// scx_config ring reset testbench

`timescale 1ns/1ps

module scx_config_reset_tb;

    localparam integer NUM_LANES = 6;
    localparam integer CFG_BITS = 325;

    // Asynchronous clocks, ring_clk drifting against clk
    localparam real CLK_PERIOD = 1.0;
    localparam real RING_PERIOD = 10.0137;

    integer trials = 300;
    integer first_seed = 1;
    integer seed = 1;
    real skew_ns = 0.3;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;
    reg key_write = 1'b0;
    reg bucket_write = 1'b0;
    reg [5:0] bucket_index = 6'd0;
    reg [4:0] write_data = 5'd0;

    wire [4:0] ring_key_offset;
    wire [319:0] ring_bucket_map;
    wire ring_clk_in_reset;
    wire ring_cfg_loaded;
    wire [4:0] key_offset;
    wire [319:0] bucket_map;
    wire cfg_loaded;

    // The netlist is synthesized with NUM_LANES of 6
    scx_config dut (
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_rst_n),
        .clk               (clk),
        .rst_n             (rst_n),
        .key_write         (key_write),
        .bucket_write      (bucket_write),
        .bucket_index      (bucket_index),
        .write_data        (write_data),
        .ring_key_offset   (ring_key_offset),
        .ring_bucket_map   (ring_bucket_map),
        .ring_clk_in_reset (ring_clk_in_reset),
        .ring_cfg_loaded   (ring_cfg_loaded),
        .key_offset        (key_offset),
        .bucket_map        (bucket_map),
        .cfg_loaded        (cfg_loaded)
    );

    // Random numbers for the bench and the flop models
    function real cell_delay(input integer kind);
        reg [31:0] value;
        begin
            value = $random(seed);
            if (kind == 0)
                cell_delay = skew_ns * (value % 10001) / 10000.0;
            else
                cell_delay = (value % 10001) / 10000.0;
        end
    endfunction

    function integer pick(input integer count);
        reg [31:0] value;
        begin
            value = $random(seed);
            pick = value % count;
        end
    endfunction

    initial begin
        if ($value$plusargs("trials=%d", trials)) ;
        if ($value$plusargs("seed=%d", first_seed)) ;
        seed = first_seed;
        if ($value$plusargs("skew_ns=%f", skew_ns)) ;
    end

    // Clocks
    realtime next_ring_edge;

    initial
        forever #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        next_ring_edge = 3.37;
        #3.37;
        forever begin
            ring_clk = 1'b1;
            next_ring_edge = $realtime + RING_PERIOD;
            #(RING_PERIOD / 2.0) ring_clk = 1'b0;
            #(RING_PERIOD / 2.0);
        end
    end

    // Configurations
    reg [CFG_BITS-1:0] reset_cfg;
    reg [CFG_BITS-1:0] ring_cfg;
    reg [CFG_BITS-1:0] old_cfg;
    wire [CFG_BITS-1:0] copy = {key_offset, bucket_map};

    integer bucket;

    initial begin
        reset_cfg[324:320] = 5'd0;
        for (bucket = 0; bucket < 64; bucket = bucket + 1)
            reset_cfg[5 * bucket +: 5] = 4 * (bucket % NUM_LANES) + (bucket / NUM_LANES) % 4;
        ring_cfg = reset_cfg;
    end

    task fail(input [8 * 200 - 1:0] reason);
        begin
            $display("CONFIG RESET FAIL: %0s (at %0.3f ns)", reason, $realtime);
            $finish;
        end
    endtask

    // Ring writes, one ring cycle each
    task ring_write(input is_key, input [5:0] index, input [4:0] value);
        begin
            @(posedge ring_clk);
            #1.0;
            key_write = is_key;
            bucket_write = !is_key;
            bucket_index = index;
            write_data = value;
            @(posedge ring_clk);
            #1.0;
            key_write = 1'b0;
            bucket_write = 1'b0;
            repeat (4)
                @(posedge ring_clk);
            if (is_key)
                ring_cfg[324:320] = value;
            else
                ring_cfg[5 * index +: 5] = value;
        end
    endtask

    task wait_copy(input [CFG_BITS-1:0] want, input realtime limit, input [8 * 40 - 1:0] what);
        realtime start;
        begin
            start = $realtime;
            while (copy !== want) begin
                @(negedge clk);
                if ($realtime - start > limit)
                    fail({"the clk copy never took ", what});
            end
        end
    endtask

    // New flop delays for every trial
    event redraw;

    // Check the clk copy in every clk cycle of a ring reset
    integer trial = 0;
    reg watching = 1'b0;
    reg seen_reset = 1'b0;
    integer mixed_bits;
    integer mixed_entry;
    integer entry;

    always @(negedge clk)
        if (watching) begin
            if (copy === reset_cfg) begin
                seen_reset = 1'b1;
            end else if (copy === old_cfg) begin
                if (seen_reset)
                    fail("the clk copy went back from the reset values to the old configuration");
            end else begin
                mixed_bits = 0;
                mixed_entry = -1;
                for (entry = 0; entry < 65; entry = entry + 1)
                    if (copy[5 * entry +: 5] !== old_cfg[5 * entry +: 5]
                        && copy[5 * entry +: 5] !== reset_cfg[5 * entry +: 5]) begin
                        mixed_bits = mixed_bits + 1;
                        if (mixed_entry < 0)
                            mixed_entry = entry;
                    end
                $display("trial %0d: clk copy is neither the old configuration nor the reset values", trial);
                if (mixed_entry >= 0)
                    $display("trial %0d: %0d entries hold neither value, first BUCKET_MAP[%0d] = %0d (old %0d, reset %0d)", trial,
                             mixed_bits, mixed_entry, copy[5 * mixed_entry +: 5], old_cfg[5 * mixed_entry +: 5],
                             reset_cfg[5 * mixed_entry +: 5]);
                else
                    $display("trial %0d: every entry holds one of the two, but from both", trial);
                fail("mixed clk copy during a ring reset");
            end
        end

    // Trials
    integer writes;
    integer count;
    integer hold;
    real lead;

    initial begin
        #0.01;
        $display("config reset: %0d trials, flop data skew up to %0.3f ns, seed %0d", trials, skew_ns, first_seed);

        // Start both domains from reset
        repeat (4)
            @(posedge ring_clk);
        #0.05 ring_rst_n = 1'b1;
        repeat (3)
            @(posedge clk);
        #0.05 rst_n = 1'b1;
        fork
            wait (cfg_loaded === 1'b1);
            begin
                #2000.0;
                if (cfg_loaded !== 1'b1)
                    fail("cfg_loaded is low 2 us after start-up");
            end
        join_any
        disable fork;
        if (copy !== reset_cfg)
            fail("the clk copy does not hold the reset values after start-up");

        for (trial = 0; trial < trials; trial = trial + 1) begin
            // Program a few entries and end with BUCKET_MAP[3] = 16 (lane 4)
            writes = 1 + pick(4);
            for (count = 1; count < writes; count = count + 1)
                if (pick(4) == 0)
                    ring_write(1'b1, 6'd0, pick(25));
                else
                    ring_write(1'b0, 4 + pick(60), pick(4 * NUM_LANES));
            ring_write(1'b0, 6'd3, 5'd16);
            old_cfg = ring_cfg;
            wait_copy(old_cfg, 200.0, "the written configuration");
            -> redraw;

            // Assert the synchronizer output within the skew before a ring edge
            repeat (pick(3))
                @(posedge ring_clk);
            #1.0;
            lead = skew_ns * pick(10001) / 10000.0;
            #(next_ring_edge - lead - $realtime);
            seen_reset = 1'b0;
            watching = 1'b1;
            ring_rst_n = 1'b0;

            // Release just after an edge, then wait for the reset values
            hold = 3 + pick(6);
            repeat (hold)
                @(posedge ring_clk);
            #0.05 ring_rst_n = 1'b1;
            wait_copy(reset_cfg, 1000.0, "the reset values after ring_rst_n");
            repeat (100)
                @(negedge clk);
            watching = 1'b0;
            if (seen_reset && copy !== reset_cfg)
                fail("the clk copy left the reset values");
            if (cfg_loaded !== 1'b1)
                fail("cfg_loaded is low after a ring reset");
            ring_cfg = reset_cfg;
            if ((trial + 1) % 50 == 0)
                $display("config reset: %0d trials passed at %0.1f us", trial + 1, $realtime / 1000.0);
        end
        $display("config reset: %0d ring resets, the clk copy held only the old configuration or the reset values", trials);
        $display("CONFIG RESET PASS");
        $finish;
    end

    // Watchdog
    initial begin
        #(trials * 2000.0 + 10000.0);
        fail("watchdog");
    end

endmodule
