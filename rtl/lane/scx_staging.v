// Lane staging buffer

module scx_staging (
    input clk,
    input rst_n,
    input scan_en,
    input hold,

    input head_valid,
    input [1:0] head_dest,
    input [255:0] head_data,
    input head_close,
    input [3:0] region_room,
    output row_written,
    output write_request,
    output write_active,

    input read_valid,
    input [1:0] read_dest,
    input [5:0] read_slot,
    output [127:0] c2_word,

    input [3:0] close_staged,
    output [127:0] close_marks,

    input sp_bist_en,
    input sp_bist_ce,
    input sp_bist_we,
    input [7:0] sp_bist_addr,
    input [127:0] sp_bist_wdata,
    output [127:0] sram_rdata
);

    // Write the head row's two words in cycles without a read
    // The scheduler holds its read back while few words are staged, so a row
    // then leaves the row buffer in two consecutive cycles. Otherwise it reads
    // at most every other cycle, and the writes get the cycles between.
    reg upper_word;

    assign write_request = head_valid && !hold && (upper_word || region_room[head_dest]);
    assign write_active = write_request && !read_valid;
    assign row_written = write_active && upper_word;

    always @(posedge clk) begin
        if (!rst_n)
            upper_word <= 1'b0;
        else if (write_active)
            upper_word <= !upper_word;
    end

    // Advance the write row
    reg [4:0] write_row [0:3];
    integer n;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (n = 0; n < 4; n = n + 1)
                write_row[n] <= 5'd0;
        end else if (row_written) begin
            write_row[head_dest] <= write_row[head_dest] + 5'd1;
        end
    end

    // Give the port to reads first
    wire [7:0] write_addr = {head_dest, write_row[head_dest], upper_word};
    wire [127:0] write_data = upper_word ? head_data[255:128] : head_data[127:0];
    wire sram_ce = write_active || read_valid;
    wire [7:0] sram_addr = read_valid ? {read_dest, read_slot} : write_addr;

    scx_sram_sp256x128 u_sram (
        .clk(clk),
        .ce(sram_ce),
        .we(write_active),
        .addr(sram_addr),
        .wdata(write_data),
        .rdata(sram_rdata),
        .bist_en(sp_bist_en),
        .bist_ce(sp_bist_ce),
        .bist_we(sp_bist_we),
        .bist_addr(sp_bist_addr),
        .bist_wdata(sp_bist_wdata)
    );

    // Keep a close mark for each staged row.
    // A batch-end mark only goes to a destination with no row in the buffer,
    // so it never meets the mark of the row being written.
    reg [127:0] marks;
    integer m;

    always @(posedge clk) begin
        if (row_written)
            marks[{head_dest, write_row[head_dest]}] <= head_close;
        for (m = 0; m < 4; m = m + 1) begin
            if (close_staged[m])
                marks[{m[1:0], write_row[m] - 5'd1}] <= 1'b1;
        end
    end

    assign close_marks = marks;

    // Register the read word for C2
    reg read_done;
    reg [127:0] word;
    wire word_clk;

    always @(posedge clk) begin
        if (!rst_n)
            read_done <= 1'b0;
        else
            read_done <= read_valid;
    end

    scx_clock_gate u_word_gate (
        .clk(clk),
        .enable(read_done),
        .test_enable(scan_en),
        .gated_clk(word_clk)
    );

    always @(posedge word_clk) begin
        word <= sram_rdata;
    end

    assign c2_word = word;

endmodule
