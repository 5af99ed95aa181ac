// Cell models for the bench builds of scripts/model_bench.sh
// The RTL instantiates two library cells. These behavioural models follow the platform's
// functions: the clock gate's latch is open while CLK is low and takes ENA or SE.

module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    logic enable_latched;

    always_latch begin
        if (!CLK) enable_latched = ENA | SE;
    end

    assign GCLK = CLK & enable_latched;

endmodule

module TIELOx1_ASAP7_75t_R (
    output wire L
);

    assign L = 1'b0;

endmodule
