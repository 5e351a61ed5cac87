// Lane row input

module scx_lane_input (
    input clk,
    input rst_n,
    input scan_en,

    input [255:0] row_data,
    input [1:0] row_dest,
    input row_last,
    input row_valid,
    output row_credit,

    output head_valid,
    output [1:0] head_dest,
    output [255:0] head_data,
    output head_close,
    input row_written,

    input [3:0] word_staged,
    output [3:0] close_staged,
    output [3:0] flush_request,
    output input_idle
);

    // Register the row bus at the lane edge
    reg edge_valid;
    reg edge_last;
    reg [1:0] edge_dest;
    reg [255:0] edge_data;
    wire edge_clk;

    scx_clock_gate u_edge_gate (
        .clk(clk),
        .enable(row_valid),
        .test_enable(scan_en),
        .gated_clk(edge_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            edge_valid <= 1'b0;
            edge_last <= 1'b0;
        end else begin
            edge_valid <= row_valid;
            edge_last <= row_last;
        end
    end

    always @(posedge edge_clk) begin
        edge_dest <= row_dest;
        edge_data <= row_data;
    end

    // Track the row buffer
    reg [1:0] write_ptr;
    reg [1:0] read_ptr;
    reg [2:0] used;

    // Offer a row from the edge register while the buffer is empty
    wire head_from_edge = (used == 3'd0);

    assign head_valid = !head_from_edge || edge_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 2'd0;
            read_ptr <= 2'd0;
            used <= 3'd0;
        end else begin
            if (edge_valid)
                write_ptr <= write_ptr + 2'd1;
            if (row_written)
                read_ptr <= read_ptr + 2'd1;
            if (edge_valid && !row_written)
                used <= used + 3'd1;
            else if (!edge_valid && row_written)
                used <= used - 3'd1;
        end
    end

    // Count block rows and find each destination's newest buffered row
    reg [4:0] block_rows [0:3];
    reg [3:0] buffered;
    reg [1:0] newest_entry [0:3];
    wire [3:0] incoming;
    wire [3:0] open_block;
    wire [3:0] batch_close;
    wire [3:0] close_buffered;

    genvar dest;
    generate
        for (dest = 0; dest < 4; dest = dest + 1) begin : g_dest
            assign incoming[dest] = edge_valid && (edge_dest == dest);
            assign open_block[dest] = (block_rows[dest] != 5'd0);

            // Route a batch end to the newest row of each other open block
            assign batch_close[dest] = edge_last && open_block[dest] && !incoming[dest];
            assign close_buffered[dest] = batch_close[dest] && buffered[dest];
            assign close_staged[dest] = batch_close[dest] && !buffered[dest] && word_staged[dest];
            assign flush_request[dest] = batch_close[dest] && !buffered[dest] && !word_staged[dest];

            always @(posedge clk) begin
                if (!rst_n) begin
                    block_rows[dest] <= 5'd0;
                    buffered[dest] <= 1'b0;
                    newest_entry[dest] <= 2'd0;
                end else begin
                    // The 32nd row wraps the count back to 0
                    if (edge_last)
                        block_rows[dest] <= 5'd0;
                    else if (incoming[dest])
                        block_rows[dest] <= block_rows[dest] + 5'd1;

                    // Rows leave in order, so the newest row of a destination leaves last
                    if (incoming[dest]) begin
                        buffered[dest] <= 1'b1;
                        newest_entry[dest] <= write_ptr;
                    end else if (row_written && (newest_entry[dest] == read_ptr)) begin
                        buffered[dest] <= 1'b0;
                    end
                end
            end
        end
    endgenerate

    // Close on the 32nd row or with the batch end
    wire incoming_close = edge_last || (block_rows[edge_dest] == 5'd31);

    // Hold four rows, one a credit
    wire [255:0] entry_data [0:3];
    wire [1:0] entry_dest [0:3];
    reg [3:0] entry_close;
    wire [3:0] entry_load;
    wire [3:0] entry_mark;

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
            wire entry_clk;
            reg [255:0] held_data;
            reg [1:0] held_dest;

            assign entry_load[entry] = edge_valid && (write_ptr == entry);

            assign entry_mark[entry] = (close_buffered[0] && (newest_entry[0] == entry))
                                    || (close_buffered[1] && (newest_entry[1] == entry))
                                    || (close_buffered[2] && (newest_entry[2] == entry))
                                    || (close_buffered[3] && (newest_entry[3] == entry));

            scx_clock_gate u_entry_gate (
                .clk(clk),
                .enable(entry_load[entry]),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                held_data <= edge_data;
                held_dest <= edge_dest;
            end

            assign entry_data[entry] = held_data;
            assign entry_dest[entry] = held_dest;

            always @(posedge clk) begin
                if (!rst_n)
                    entry_close[entry] <= 1'b0;
                else if (entry_load[entry])
                    entry_close[entry] <= incoming_close;
                else if (entry_mark[entry])
                    entry_close[entry] <= 1'b1;
            end
        end
    endgenerate

    // Offer the oldest row to staging.
    // A row in the edge register can take its first write there, so its
    // credit returns a cycle sooner. Its second write comes from its entry.
    assign head_data = head_from_edge ? edge_data : entry_data[read_ptr];
    assign head_dest = head_from_edge ? edge_dest : entry_dest[read_ptr];

    // Pass a mark made in the cycle of the second write straight to staging,
    // because the entry is freed at the end of that cycle.
    assign head_close = entry_close[read_ptr] || entry_mark[read_ptr];

    // Return a credit per row written.
    // Four credits are owed out of reset, so the lane grants them one a cycle after release.
    reg [2:0] credits_owed;
    reg credit_out;

    always @(posedge clk) begin
        if (!rst_n) begin
            credits_owed <= 3'd4;
            credit_out <= 1'b0;
        end else begin
            credit_out <= row_written || (credits_owed != 3'd0);
            if (!row_written && (credits_owed != 3'd0))
                credits_owed <= credits_owed - 3'd1;
        end
    end

    assign row_credit = credit_out && rst_n;

    // Report idle for a BIST start
    assign input_idle = !edge_valid && (used == 3'd0) && (open_block == 4'd0);

endmodule
