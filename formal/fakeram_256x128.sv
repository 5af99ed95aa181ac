// Formal model of fakeram_256x128

module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    // Tracked word
    // The model keeps only the word at this address, which the solver picks at
    // the start. Reads elsewhere, and cycles without an access, return a free
    // word that the proof bounds itself.
    reg  [7:0]   tracked_address;
    reg  [127:0] tracked_word;

    // free word, undriven until setundef makes it free in every step
    wire [127:0] free_word;

    // hold the address, write and read the tracked word
    always @(posedge clk) begin
        tracked_address <= tracked_address;
        if (ce_in && we_in && addr_in == tracked_address) begin
            tracked_word <= wd_in;
        end
        rd_out <= (ce_in && addr_in == tracked_address) ? tracked_word : free_word;
    end

endmodule
