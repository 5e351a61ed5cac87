// Flop models with late data

`timescale 1ns/1ps

// Take D through a transport delay of the instance's own, so that a signal
// changing just before an edge reaches some flops in time and others not.
module scx_unit_dff (
    input      C,
    input      D,
    output reg Q
);

    realtime delay;
    reg late_d;

    // Draw after the bench has read its plusargs, and take a D that never changes
    initial begin
        #0.001;
        delay = scx_config_reset_tb.cell_delay(0);
        Q = scx_config_reset_tb.cell_delay(1) > 0.5;
        late_d = D;
    end

    always @(D)
        late_d <= #(delay) D;

    always @(scx_config_reset_tb.redraw)
        delay = scx_config_reset_tb.cell_delay(0);

    always @(posedge C)
        Q <= late_d;

endmodule

module scx_unit_dff_clear (
    input      C,
    input      D,
    input      R,
    output reg Q
);

    realtime delay;
    reg late_d;

    initial begin
        #0.001;
        delay = scx_config_reset_tb.cell_delay(0);
        late_d = D;
    end

    always @(D)
        late_d <= #(delay) D;

    always @(scx_config_reset_tb.redraw)
        delay = scx_config_reset_tb.cell_delay(0);

    always @(posedge C or negedge R)
        if (!R)
            Q <= 1'b0;
        else
            Q <= late_d;

endmodule

module scx_unit_dff_set (
    input      C,
    input      D,
    input      R,
    output reg Q
);

    realtime delay;
    reg late_d;

    initial begin
        #0.001;
        delay = scx_config_reset_tb.cell_delay(0);
        late_d = D;
    end

    always @(D)
        late_d <= #(delay) D;

    always @(scx_config_reset_tb.redraw)
        delay = scx_config_reset_tb.cell_delay(0);

    always @(posedge C or negedge R)
        if (!R)
            Q <= 1'b1;
        else
            Q <= late_d;

endmodule
