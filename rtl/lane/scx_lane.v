// Brucite-SCX lane

module scx_lane (
    input clk,
    input ring_clk,
    input rst_n,
    input ring_rst_n,
    input test_mode,
    input scan_en,
    // Scan inputs stay open until the chains are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input [3:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [3:0] scan_out,
    input [2:0] lane_id,

    input [255:0] row_data,
    input [1:0] row_dest,
    input row_last,
    input row_valid,
    output row_credit,

    output [63:0] tok_data,
    output [1:0] tok_dest,
    output tok_end,
    output tok_valid,
    input tok_credit,

    input [7:0] ring_in_data,
    input ring_in_valid,
    output [7:0] ring_out_data,
    output ring_out_valid
);

    // Reset synchronizers
    wire clk_rst_n;
    wire ring_domain_rst_n;

    scx_reset_sync u_clk_reset (
        .clk(clk),
        .rst_in_n(rst_n),
        .test_mode(test_mode),
        .rst_out_n(clk_rst_n)
    );

    scx_reset_sync u_ring_reset (
        .clk(ring_clk),
        .rst_in_n(ring_rst_n),
        .test_mode(test_mode),
        .rst_out_n(ring_domain_rst_n)
    );

    // Chains are stitched after placement
    assign scan_out = 4'd0;

    // Row input and row buffer
    wire head_valid;
    wire [1:0] head_dest;
    wire [255:0] head_data;
    wire head_close;
    wire row_written;
    wire [3:0] word_staged;
    wire [3:0] close_staged;
    wire [3:0] flush_request;
    wire input_idle;

    scx_lane_input u_input (
        .clk(clk),
        .rst_n(clk_rst_n),
        .scan_en(scan_en),
        .row_data(row_data),
        .row_dest(row_dest),
        .row_last(row_last),
        .row_valid(row_valid),
        .row_credit(row_credit),
        .head_valid(head_valid),
        .head_dest(head_dest),
        .head_data(head_data),
        .head_close(head_close),
        .row_written(row_written),
        .word_staged(word_staged),
        .close_staged(close_staged),
        .flush_request(flush_request),
        .input_idle(input_idle)
    );

    // Staging buffer
    wire bist_running;
    wire [3:0] region_room;
    wire write_request;
    wire write_active;
    wire read_valid;
    wire [1:0] read_dest;
    wire [5:0] read_slot;
    wire [127:0] c2_word;
    wire [127:0] close_marks;
    wire sp_bist_en;
    wire sp_bist_ce;
    wire sp_bist_we;
    wire [7:0] sp_bist_addr;
    wire [127:0] sp_bist_wdata;
    wire [127:0] sp_rdata;

    scx_staging u_staging (
        .clk(clk),
        .rst_n(clk_rst_n),
        .scan_en(scan_en),
        .hold(bist_running),
        .head_valid(head_valid),
        .head_dest(head_dest),
        .head_data(head_data),
        .head_close(head_close),
        .region_room(region_room),
        .row_written(row_written),
        .write_request(write_request),
        .write_active(write_active),
        .read_valid(read_valid),
        .read_dest(read_dest),
        .read_slot(read_slot),
        .c2_word(c2_word),
        .close_staged(close_staged),
        .close_marks(close_marks),
        .sp_bist_en(sp_bist_en),
        .sp_bist_ce(sp_bist_ce),
        .sp_bist_we(sp_bist_we),
        .sp_bist_addr(sp_bist_addr),
        .sp_bist_wdata(sp_bist_wdata),
        .sram_rdata(sp_rdata)
    );

    // Chunk scheduler
    wire [3:0] queue_room;
    wire issue_valid;
    wire [1:0] issue_dest;
    wire c2_valid;
    wire c2_half;
    wire [1:0] c2_dest;
    wire [9:0] c2_pos;
    wire c2_first;
    wire c2_close;
    wire c2_flush;
    wire sched_idle;

    scx_chunk_sched u_sched (
        .clk(clk),
        .rst_n(clk_rst_n),
        .hold(bist_running),
        .write_request(write_request),
        .write_active(write_active),
        .write_dest(head_dest),
        .region_room(region_room),
        .word_staged(word_staged),
        .close_marks(close_marks),
        .close_staged(close_staged),
        .flush_request(flush_request),
        .queue_room(queue_room),
        .issue_valid(issue_valid),
        .issue_dest(issue_dest),
        .read_valid(read_valid),
        .read_dest(read_dest),
        .read_slot(read_slot),
        .c2_valid(c2_valid),
        .c2_half(c2_half),
        .c2_dest(c2_dest),
        .c2_pos(c2_pos),
        .c2_first(c2_first),
        .c2_close(c2_close),
        .c2_flush(c2_flush),
        .sched_idle(sched_idle)
    );

    // Token credit edge register
    reg tok_credit_in;

    always @(posedge clk) begin
        if (!clk_rst_n)
            tok_credit_in <= 1'b0;
        else
            tok_credit_in <= tok_credit;
    end

    // Compressor
    wire compressor_idle;
    wire bist_clear;
    wire rf_bist_en;
    wire rf_bist_ren;
    wire [6:0] rf_bist_raddr;
    wire rf_bist_wen;
    wire [6:0] rf_bist_waddr;
    wire [63:0] rf_bist_wdata;
    wire [319:0] rf_rdata;
    wire token_valid;

    scx_compressor u_compressor (
        .clk(clk),
        .rst_n(clk_rst_n),
        .scan_en(scan_en),
        .c2_valid(c2_valid),
        .c2_half(c2_half),
        .c2_dest(c2_dest),
        .c2_pos(c2_pos),
        .c2_first(c2_first),
        .c2_close(c2_close),
        .c2_flush(c2_flush),
        .c2_word(c2_word),
        .issue_valid(issue_valid),
        .issue_dest(issue_dest),
        .queue_room(queue_room),
        .idle(compressor_idle),
        .bist_clear(bist_clear),
        .rf_bist_en(rf_bist_en),
        .rf_bist_ren(rf_bist_ren),
        .rf_bist_raddr(rf_bist_raddr),
        .rf_bist_wen(rf_bist_wen),
        .rf_bist_waddr(rf_bist_waddr),
        .rf_bist_wdata(rf_bist_wdata),
        .rf_rdata(rf_rdata),
        .tok_data(tok_data),
        .tok_dest(tok_dest),
        .tok_end(tok_end),
        .tok_valid(token_valid),
        .tok_credit(tok_credit_in)
    );

    // Drop the token valid with the reset pin, not one edge later
    assign tok_valid = token_valid && clk_rst_n;

    // Idle for a BIST start
    wire lane_idle = input_idle && sched_idle && compressor_idle;

    // Memory BIST
    wire bist_start;
    wire [6:0] bist_status;

    scx_mbist u_mbist (
        .clk(clk),
        .rst_n(clk_rst_n),
        .scan_en(scan_en),
        .start(bist_start),
        .lane_idle(lane_idle),
        .running(bist_running),
        .status(bist_status),
        .clear_valid(bist_clear),
        .sp_bist_en(sp_bist_en),
        .sp_bist_ce(sp_bist_ce),
        .sp_bist_we(sp_bist_we),
        .sp_bist_addr(sp_bist_addr),
        .sp_bist_wdata(sp_bist_wdata),
        .sp_rdata(sp_rdata),
        .rf_bist_en(rf_bist_en),
        .rf_bist_ren(rf_bist_ren),
        .rf_bist_raddr(rf_bist_raddr),
        .rf_bist_wen(rf_bist_wen),
        .rf_bist_waddr(rf_bist_waddr),
        .rf_bist_wdata(rf_bist_wdata),
        .rf_rdata(rf_rdata)
    );

    // Ring node
    scx_lane_ring u_ring (
        .ring_clk(ring_clk),
        .ring_rst_n(ring_domain_rst_n),
        .clk(clk),
        .rst_n(clk_rst_n),
        .rst_in_n(rst_n),
        .ring_rst_in_n(ring_rst_n),
        .test_mode(test_mode),
        .lane_id(lane_id),
        .ring_in_data(ring_in_data),
        .ring_in_valid(ring_in_valid),
        .ring_out_data(ring_out_data),
        .ring_out_valid(ring_out_valid),
        .lane_idle(lane_idle),
        .bist_start(bist_start),
        .bist_status(bist_status)
    );

endmodule
