// Lane ring node

module scx_lane_ring (
    input        ring_clk,
    input        ring_rst_n,
    input        clk,
    input        rst_n,
    input        rst_in_n,
    input        ring_rst_in_n,
    input        test_mode,
    input  [2:0] lane_id,
    input  [7:0] ring_in_data,
    input        ring_in_valid,
    output [7:0] ring_out_data,
    output       ring_out_valid,
    input        lane_idle,
    output       bist_start,
    input  [6:0] bist_status
);

    localparam [7:0] ID_VALUE = 8'h4C;

    localparam [1:0] STATUS_DONE = 2'd1;
    localparam [1:0] STATUS_REFUSED = 2'd2;
    localparam [1:0] STATUS_NO_REGISTER = 2'd3;

    wire [7:0] address;
    wire       access;
    wire       access_write;
    wire [6:0] write_data_unused;
    wire       write_start_bit;
    reg  [7:0] read_data;
    reg  [1:0] access_status;

    reg        start_request;
    reg        report_ack;
    reg  [8:0] report_ring;
    wire       clk_ready_sync;
    wire       clk_reset_ring_n;
    wire       report_toggle_sync;

    reg        local_rst_n;
    reg        clk_ready;
    reg        lane_idle_q;
    reg        start_ack;
    reg        report_toggle;
    reg  [8:0] report_clk;
    wire       start_request_sync;
    wire       report_ack_sync;

    // Fields of the status report
    wire [6:0] ring_bist_status = report_ring[6:0];
    wire       ring_start_ack = report_ring[7];
    wire       ring_lane_idle = report_ring[8];
    wire       ring_clk_in_reset = !clk_reset_ring_n || !clk_ready_sync;
    wire       ring_bist_running = report_ring[0];

    scx_ring_frame u_frame (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .node_id        ({1'b0, lane_id} + 4'd1),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .address        (address),
        .access         (access),
        .access_write   (access_write),
        .write_data     ({write_data_unused, write_start_bit}),
        .read_data      (read_data),
        .access_status  (access_status)
    );

    // Decode the register address
    wire is_id = (address == 8'h00);
    wire is_lane = (address == 8'h01);
    wire is_bist_ctrl = (address == 8'h02);
    wire is_bist_status = (address == 8'h03);
    wire is_status = (address == 8'h04);

    // Pick the read data
    always @(*) begin
        read_data = 8'd0;
        if (is_id) begin
            read_data = ID_VALUE;
        end else if (is_lane) begin
            read_data = {5'd0, lane_id};
        end else if (is_bist_status) begin
            read_data = {1'b0, ring_bist_status};
        end else if (is_status) begin
            read_data = {6'd0, ring_lane_idle, ring_clk_in_reset};
        end
    end

    // Decide the frame status
    // A start counts as busy from its acceptance until its acknowledge has
    // cleared again. The report that first carries the acknowledge also
    // carries the running bit, so no second start slips in between.
    wire start_busy = start_request || ring_start_ack || ring_bist_running;
    wire start_allowed = !ring_clk_in_reset && ring_lane_idle && !start_busy;

    always @(*) begin
        if (!(is_id || is_lane || is_bist_ctrl || is_bist_status || is_status)) begin
            access_status = STATUS_NO_REGISTER;
        end else if (!access_write) begin
            access_status = STATUS_DONE;
        end else if (is_bist_ctrl && start_allowed) begin
            access_status = STATUS_DONE;
        end else begin
            access_status = STATUS_REFUSED;
        end
    end

    wire start_write = access && access_write && is_bist_ctrl && start_allowed && write_start_bit;

    // Hold the start request until the clk side acknowledges it
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            start_request <= 1'b0;
        end else if (start_write) begin
            start_request <= 1'b1;
        end else if (ring_start_ack) begin
            start_request <= 1'b0;
        end
    end

    // Take each report as its toggle arrives
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            report_ack <= 1'b0;
            report_ring <= 9'd0;
        end else if (report_toggle_sync != report_ack) begin
            report_ack <= report_toggle_sync;
            report_ring <= report_clk;
        end
    end

    // Follow the clk reset pin in ring_clk
    // The rst_n pin clears this synchronizer so that a start is refused from
    // the moment rst_n asserts, and ring_rst_n clears it in test_mode so that
    // the clear stays in the ring_clk domain.
    wire clk_reset_clear_n = test_mode ? ring_rst_in_n : rst_in_n;

    scx_reset_sync u_clk_reset_sync (
        .clk       (ring_clk),
        .rst_in_n  (clk_reset_clear_n),
        .test_mode (test_mode),
        .rst_out_n (clk_reset_ring_n)
    );

    // Synchronizers run without a clear, so their second stage can be a scan
    // flop and each output follows its source through the other domain's
    // reset.
    scx_sync u_clk_ready_sync (
        .clk   (ring_clk),
        .rst_n (1'b1),
        .d     (clk_ready),
        .q     (clk_ready_sync)
    );

    scx_sync u_report_toggle_sync (
        .clk   (ring_clk),
        .rst_n (1'b1),
        .d     (report_toggle),
        .q     (report_toggle_sync)
    );

    scx_sync u_start_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (start_request),
        .q     (start_request_sync)
    );

    scx_sync u_report_ack_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (report_ack),
        .q     (report_ack_sync)
    );

    // Copy the clk reset for the registers that ring_clk samples
    // The synchronizer output falls asynchronously and can reach these
    // registers on different edges, so they take it from this register
    // instead and enter reset on one edge.
    always @(posedge clk) begin
        local_rst_n <= rst_n;
    end

    // Mark the domain out of reset and register idle
    always @(posedge clk) begin
        if (!local_rst_n) begin
            clk_ready <= 1'b0;
            lane_idle_q <= 1'b0;
        end else begin
            clk_ready <= 1'b1;
            lane_idle_q <= lane_idle;
        end
    end

    // Pulse the start once per request
    // The acknowledge resets to 1, so a request still standing from before
    // rst_n is dropped rather than started after the reset.
    always @(posedge clk) begin
        if (!rst_n) begin
            start_ack <= 1'b1;
        end else begin
            start_ack <= start_request_sync;
        end
    end

    assign bist_start = start_request_sync && !start_ack;

    // Send a fresh report whenever the last one has been taken
    // The report is sent continuously rather than on change, so each side
    // recovers the current status after its own reset without a request.
    wire report_free = (report_ack_sync == report_toggle);

    always @(posedge clk) begin
        if (!local_rst_n) begin
            report_toggle <= 1'b0;
            report_clk <= {1'b0, 1'b1, 7'd0};
        end else if (report_free) begin
            report_toggle <= ~report_toggle;
            report_clk <= {lane_idle_q, start_ack, bist_status};
        end
    end

endmodule
