// Configuration registers, ring reset straight from its synchronizer (bad case)

module scx_config #(
    parameter NUM_LANES = 8
) (
    input          ring_clk,
    input          ring_rst_n,
    input          clk,
    input          rst_n,
    input          key_write,
    input          bucket_write,
    input  [5:0]   bucket_index,
    input  [4:0]   write_data,
    output [4:0]   ring_key_offset,
    output [319:0] ring_bucket_map,
    output         ring_clk_in_reset,
    output         ring_cfg_loaded,
    output [4:0]   key_offset,
    output [319:0] bucket_map,
    output         cfg_loaded
);

    // Reset map, bucket b to lane b mod NUM_LANES
    // Consecutive buckets go to different lanes, so no lane gets more than
    // one bucket above an even share.
    wire [319:0] default_map;

    genvar bucket;
    generate
        for (bucket = 0; bucket < 64; bucket = bucket + 1) begin : g_default
            localparam integer DEST = 4 * (bucket % NUM_LANES) + (bucket / NUM_LANES) % 4;
            assign default_map[5 * bucket +: 5] = DEST[4:0];
        end
    endgenerate

    reg [4:0]   key_offset_ring;
    reg [319:0] bucket_map_ring;
    reg         ring_ready;
    reg         flip_due;
    reg         cfg_toggle;
    reg [1:0]   retry_count;
    wire        clk_ready_sync;
    wire        loaded_sync;

    reg         clk_ready;
    reg         toggle_seen;
    reg         capture_due;
    reg [4:0]   key_offset_q;
    reg [319:0] bucket_map_q;
    reg         cfg_loaded_q;
    wire        toggle_sync;
    wire        ring_ready_sync;

    wire any_write = key_write | bucket_write;

    // Write the key offset
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            key_offset_ring <= 5'd0;
        end else if (key_write) begin
            key_offset_ring <= write_data;
        end
    end

    // Write the bucket map
    // One enable a bucket, because a variable part-select write is read
    // wrongly by some simulators after Yosys rewrites it.
    genvar entry;
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : gen_entry
            always @(posedge ring_clk) begin
                if (!ring_rst_n) begin
                    bucket_map_ring[5 * entry +: 5] <= default_map[5 * entry +: 5];
                end else if (bucket_write && bucket_index == entry) begin
                    bucket_map_ring[5 * entry +: 5] <= write_data;
                end
            end
        end
    endgenerate

    // Announce the registers to clk
    // The toggle flips one cycle after a write, once after reset and every
    // fourth cycle while the clk copy is not loaded. It never flips in a
    // cycle that writes, so the copy, taken at most five clk cycles after a
    // flip, always sees settled data.
    wire retry_due = !loaded_sync && (retry_count == 2'd0);
    wire flip_now = ring_ready && !any_write && (flip_due || retry_due);

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_ready <= 1'b0;
            flip_due <= 1'b1;
            cfg_toggle <= 1'b0;
            retry_count <= 2'd0;
        end else begin
            ring_ready <= 1'b1;
            if (flip_now) begin
                cfg_toggle <= ~cfg_toggle;
                flip_due <= 1'b0;
                retry_count <= 2'd3;
            end else begin
                if (any_write) begin
                    flip_due <= 1'b1;
                end
                if (retry_count != 2'd0) begin
                    retry_count <= retry_count - 2'd1;
                end
            end
        end
    end

    // Bring clk state into ring_clk
    // Synchronizers run without a clear, so their second stage can be a scan
    // flop and each output follows its source through this side's reset.
    scx_sync u_clk_ready_sync (
        .clk   (ring_clk),
        .rst_n (1'b1),
        .d     (clk_ready),
        .q     (clk_ready_sync)
    );

    scx_sync u_loaded_sync (
        .clk   (ring_clk),
        .rst_n (1'b1),
        .d     (cfg_loaded_q),
        .q     (loaded_sync)
    );

    assign ring_key_offset = key_offset_ring;
    assign ring_bucket_map = bucket_map_ring;
    assign ring_clk_in_reset = !clk_ready_sync;
    assign ring_cfg_loaded = loaded_sync;

    // Bring the toggle and ring state into clk
    // toggle_seen follows the synchronizer through rst_n, so a toggle level
    // left from before the reset is not taken as a flip.
    scx_sync u_toggle_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (cfg_toggle),
        .q     (toggle_sync)
    );

    scx_sync u_ring_ready_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (ring_ready),
        .q     (ring_ready_sync)
    );

    always @(posedge clk) begin
        toggle_seen <= toggle_sync;
    end

    // Mark the domain out of reset
    always @(posedge clk) begin
        if (!rst_n) begin
            clk_ready <= 1'b0;
        end else begin
            clk_ready <= 1'b1;
        end
    end

    // Take the copy a cycle after the flip is seen
    // The extra cycle lets ring_ready_sync catch up when a ring reset
    // clears the toggle, so that flip is not taken.
    wire capture = capture_due && ring_ready_sync;

    always @(posedge clk) begin
        if (!rst_n) begin
            capture_due <= 1'b0;
        end else begin
            capture_due <= (toggle_sync != toggle_seen);
        end
    end

    // Load the copy
    // While the ring is in reset its registers hold the reset values, as an
    // unloaded copy does, so the copy then counts as loaded without a flip.
    always @(posedge clk) begin
        if (!rst_n) begin
            key_offset_q <= 5'd0;
            bucket_map_q <= default_map;
            cfg_loaded_q <= 1'b0;
        end else if (capture) begin
            key_offset_q <= key_offset_ring;
            bucket_map_q <= bucket_map_ring;
            cfg_loaded_q <= 1'b1;
        end else if (!ring_ready_sync) begin
            cfg_loaded_q <= 1'b1;
        end
    end

    assign key_offset = key_offset_q;
    assign bucket_map = bucket_map_q;
    assign cfg_loaded = cfg_loaded_q;

endmodule
