// Register ring host

`timescale 1ns/1ps

module scx_ring_host
    import scx_tb_pkg::*;
(
    input  logic       ring_clk,
    input  logic       ring_rst_n,
    output logic [7:0] ring_in_data,
    output logic       ring_in_valid,
    input  logic [7:0] ring_out_data,
    input  logic       ring_out_valid
);

    localparam int RETURN_CYCLES = NUM_LANES + 1;
    localparam int FRAME_TIMEOUT = 64;
    localparam real DRIVE_DELAY = 1.0;

    int unsigned cycle = 0;
    int unsigned sent = 0;
    int unsigned returned = 0;
    logic [23:0] sent_bytes [$];
    int unsigned sent_cycle [$];
    logic [7:0] result_data [$];
    logic [7:0] result_status [$];
    bit checking = 1'b0;

    // Edge after which the latest frame's byte 0 is driven
    realtime frame_edge = 0.0;
    event frame_started;

    logic [7:0] collected [4];
    int collected_count = 0;

    initial begin
        ring_in_data = 8'd0;
        ring_in_valid = 1'b0;
    end

    always @(posedge ring_clk)
        cycle <= cycle + 1;

    // Collect returned frames
    always @(posedge ring_clk) begin
        if (ring_rst_n !== 1'b1) begin
            if (checking && ring_out_valid !== 1'b0)
                bench_fail($sformatf("ring_out_valid is %b during ring_rst_n", ring_out_valid));
            collected_count = 0;
        end else if (checking) begin
            if ($isunknown(ring_out_valid))
                bench_fail("ring_out_valid is unknown");
            if (ring_out_valid) begin
                if ($isunknown(ring_out_data))
                    bench_fail("ring_out_data is unknown while valid");
                collected[collected_count] = ring_out_data;
                collected_count++;
                if (collected_count == 4) begin
                    take_frame();
                    collected_count = 0;
                end
            end else if (collected_count != 0) begin
                bench_fail($sformatf("ring frame returned with %0d bytes", collected_count));
            end
        end
    end

    task automatic take_frame();
        int unsigned expected_cycle;
        logic [23:0] frame_sent;
        if (returned >= sent)
            bench_fail($sformatf("ring frame %h %h %h %h returned with none outstanding",
                                 collected[0], collected[1], collected[2], collected[3]));
        // The fourth byte lands three cycles after the first
        expected_cycle = sent_cycle[returned] + RETURN_CYCLES + 4;
        if (cycle != expected_cycle)
            bench_fail($sformatf("ring frame %0d returned at ring cycle %0d, expected %0d (%0d cycles through the ring)",
                                 returned, cycle, expected_cycle, RETURN_CYCLES));
        // Copy the queue entry before selecting bits, which Icarus cannot do on a queue element
        frame_sent = sent_bytes[returned];
        if ({collected[0], collected[1]} !== frame_sent[23:8])
            bench_fail($sformatf("ring frame %0d returned bytes %h %h, sent %h", returned,
                                 collected[0], collected[1], frame_sent[23:8]));
        result_data.push_back(collected[2]);
        result_status.push_back(collected[3]);
        returned++;
    endtask

    // Send one frame and return its number
    task automatic send(input logic [1:0] op, input int node, input logic [7:0] address, input logic [7:0] data, output int unsigned id);
        logic [7:0] frame [4];
        frame[0] = {op, 6'(node)};
        frame[1] = address;
        frame[2] = data;
        frame[3] = 8'd0;
        checking = 1'b1;
        @(posedge ring_clk);
        frame_edge = $realtime;
        -> frame_started;
        id = sent;
        sent_bytes.push_back({frame[0], frame[1], frame[2]});
        sent_cycle.push_back(cycle);
        sent++;
        for (int i = 0; i < 4; i++) begin
            #(DRIVE_DELAY);
            ring_in_data = frame[i];
            ring_in_valid = 1'b1;
            @(posedge ring_clk);
        end
        #(DRIVE_DELAY);
        ring_in_data = 8'd0;
        ring_in_valid = 1'b0;
    endtask

    // Send a frame and four more bytes in one valid run, logged as two frames
    task automatic send_run(input logic [31:0] frame, input logic [31:0] extra, output int unsigned id);
        logic [63:0] run;
        run = {frame, extra};
        checking = 1'b1;
        @(posedge ring_clk);
        id = sent;
        sent_bytes.push_back(frame[31:8]);
        sent_cycle.push_back(cycle);
        sent_bytes.push_back(extra[31:8]);
        sent_cycle.push_back(cycle + 4);
        sent += 2;
        for (int i = 0; i < 8; i++) begin
            #(DRIVE_DELAY);
            ring_in_data = run[63 - 8 * i -: 8];
            ring_in_valid = 1'b1;
            @(posedge ring_clk);
        end
        #(DRIVE_DELAY);
        ring_in_data = 8'd0;
        ring_in_valid = 1'b0;
    endtask

    // Send a frame that ring_rst_n must swallow
    task automatic send_ignored(input logic [1:0] op, input int node, input logic [7:0] address, input logic [7:0] data);
        logic [7:0] frame [4];
        frame[0] = {op, 6'(node)};
        frame[1] = address;
        frame[2] = data;
        frame[3] = 8'd0;
        for (int i = 0; i < 4; i++) begin
            @(posedge ring_clk);
            #(DRIVE_DELAY);
            ring_in_data = frame[i];
            ring_in_valid = 1'b1;
        end
        @(posedge ring_clk);
        #(DRIVE_DELAY);
        ring_in_data = 8'd0;
        ring_in_valid = 1'b0;
    endtask

    // Drop frames that a ring reset has lost
    task automatic forget_outstanding();
        while (returned < sent) begin
            result_data.push_back(8'h00);
            result_status.push_back(8'hff);
            returned++;
        end
        collected_count = 0;
    endtask

    task automatic wait_for(input int unsigned id);
        int unsigned waited;
        waited = 0;
        while (returned <= id) begin
            @(posedge ring_clk);
            waited++;
            if (waited > FRAME_TIMEOUT)
                bench_fail($sformatf("ring frame %0d did not return within %0d ring cycles", id, FRAME_TIMEOUT));
        end
    endtask

    task automatic access(input logic [1:0] op, input int node, input logic [7:0] address, input logic [7:0] data,
                          output logic [7:0] read_data, output logic [7:0] status);
        int unsigned id;
        send(op, node, address, data, id);
        wait_for(id);
        read_data = result_data[id];
        status = result_status[id];
    endtask

    task automatic expect_access(input logic [1:0] op, input int node, input logic [7:0] address, input logic [7:0] data,
                                 input logic [7:0] want_status, input logic [7:0] want_data, input string what);
        logic [7:0] read_data;
        logic [7:0] status;
        access(op, node, address, data, read_data, status);
        if (status !== want_status)
            bench_fail($sformatf("%s: node %0d address %h returned status %0d, expected %0d", what, node, address, status, want_status));
        if (read_data !== want_data)
            bench_fail($sformatf("%s: node %0d address %h returned data %h, expected %h", what, node, address, read_data, want_data));
    endtask

    task automatic expect_result(input int unsigned id, input logic [7:0] want_status, input logic [7:0] want_data, input string what);
        wait_for(id);
        if (result_status[id] !== want_status || result_data[id] !== want_data)
            bench_fail($sformatf("%s: frame %0d returned status %0d data %h, expected status %0d data %h",
                                 what, id, result_status[id], result_data[id], want_status, want_data));
    endtask

endmodule
