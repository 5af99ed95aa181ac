// Formal clock and cell models

// Core clock, one phase per solver step
module itp_formal_clock (
    output reg clk
);

    initial clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

endmodule

// Clock gate of the cell library
// The latch is open while the clock is low, as in the platform's model.
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    always @* begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
