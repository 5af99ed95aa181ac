// Table invariant proof

module itp_table_formal #(
    parameter [0:0] BANK = 1'b1
) (
    input wire         reset,
    input wire [1:0]   lookup_valid,
    input wire [1:0]   lookup_bank,
    input wire [1:0]   lookup_fresh,
    input wire [7:0]   lookup0_set,
    input wire [13:0]  lookup0_tag,
    input wire [7:0]   lookup1_set,
    input wire [13:0]  lookup1_tag,
    input wire [1:0]   queue_valid,
    input wire [1:0]   queue_bank,
    input wire [1:0]   queue_half_full,
    input wire [7:0]   queue0_set,
    input wire [13:0]  queue0_tag,
    input wire [45:0]  queue0_target,
    input wire [7:0]   queue1_set,
    input wire [13:0]  queue1_tag,
    input wire [45:0]  queue1_target
);

    // Clock and bank
    // The bank stands alone with free inputs, which covers every use that the
    // top makes of it, and with scan_mode low as in functional mode.
    wire         clk;
    wire [1:0]   lookup_grant;
    wire [1:0]   queue_pop;
    wire         result_valid;
    wire         result_owner;
    wire [200:0] result_data;
    wire         init_done;
    wire         init_done_next;

    itp_formal_clock u_clock (
        .clk(clk)
    );

    itp_bank #(
        .BANK(BANK)
    ) u_bank (
        .clk(clk),
        .reset(reset),
        .test_enable(1'b0),
        .lookup_valid(lookup_valid),
        .lookup_bank(lookup_bank),
        .lookup_fresh(lookup_fresh),
        .lookup0_set(lookup0_set),
        .lookup0_tag(lookup0_tag),
        .lookup1_set(lookup1_set),
        .lookup1_tag(lookup1_tag),
        .lookup_grant(lookup_grant),
        .queue_valid(queue_valid),
        .queue_bank(queue_bank),
        .queue_half_full(queue_half_full),
        .queue0_set(queue0_set),
        .queue0_tag(queue0_tag),
        .queue0_target(queue0_target),
        .queue1_set(queue1_set),
        .queue1_tag(queue1_tag),
        .queue1_target(queue1_target),
        .queue_pop(queue_pop),
        .result_valid(result_valid),
        .result_owner(result_owner),
        .result_data(result_data),
        .init_done(init_done),
        .init_done_next(init_done_next)
    );

    // Invariant of one way's four slots
    // This is the table rule of the specification: the valid slots form a
    // prefix (slot 0, then 1, 2, 3) and an invalid slot is all zero.
    function automatic logic way_well_formed(input logic [199:0] slots);
        way_well_formed = 1'b1;
        for (int k = 0; k < 4; k++) begin
            if (!slots[50 * k + 49] && slots[50 * k +: 50] != 50'd0) begin
                way_well_formed = 1'b0;
            end
            if (k > 0 && slots[50 * k + 49] && !slots[50 * k - 1]) begin
                way_well_formed = 1'b0;
            end
        end
    endfunction

    // A word written by the walker since the last reset
    function automatic logic claimed(input logic [7:0] address);
        claimed = u_bank.init_done_q || address < u_bank.init_set_q;
    endfunction

    // Reset at the first edge
    // The SRAM words and every register without a reset start free.
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @* begin
        if (!started) begin
            reset_first_edge: assume (reset);
        end
    end

    // One tracked address for the four macros
    wire [7:0] tracked_address = u_bank.u_way0_a.u_ram.tracked_address;

    always @* begin
        tracked_way0_b: assume (u_bank.u_way0_b.u_ram.tracked_address == tracked_address);
        tracked_way1_a: assume (u_bank.u_way1_a.u_ram.tracked_address == tracked_address);
        tracked_way1_b: assume (u_bank.u_way1_b.u_ram.tracked_address == tracked_address);
    end

    // Ways at the tracked address
    wire [213:0] tracked_way0 = {u_bank.u_way0_b.u_ram.tracked_word[99:0], u_bank.u_way0_a.u_ram.tracked_word[113:0]};
    wire [213:0] tracked_way1 = {u_bank.u_way1_b.u_ram.tracked_word[99:0], u_bank.u_way1_a.u_ram.tracked_word[113:0]};

    // Bound the reads of other claimed words
    // A read of a claimed word at another address is assumed good. At the first
    // edge at which any claimed word went bad, every earlier read was good, so
    // tracking that word gives a run that meets these assumptions and fails the
    // table assertion below.
    reg way0_free_read_q;
    reg way1_free_read_q;

    always @(posedge clk) begin
        way0_free_read_q <= u_bank.way0_enable && u_bank.sram_address != tracked_address && claimed(u_bank.sram_address);
        way1_free_read_q <= u_bank.way1_enable && u_bank.sram_address != tracked_address && claimed(u_bank.sram_address);
    end

    always @* begin
        if (started && way0_free_read_q) begin
            free_read_way0: assume (way_well_formed(u_bank.read_way0[213:14]));
        end
        if (started && way1_free_read_q) begin
            free_read_way1: assume (way_well_formed(u_bank.read_way1[213:14]));
        end
    end

    // Check every place that holds a way
    // The stages between the table and the result are asserted too, so that
    // the induction needs no long history.
    always @* begin
        if (started) begin
            if (claimed(tracked_address)) begin
                table_way0: assert (way_well_formed(tracked_way0[213:14]));
                table_way1: assert (way_well_formed(tracked_way1[213:14]));
            end
            if (u_bank.read_valid_q || u_bank.probe_valid_q) begin
                read_way0: assert (way_well_formed(u_bank.read_way0[213:14]));
                read_way1: assert (way_well_formed(u_bank.read_way1[213:14]));
            end
            if (u_bank.compute_valid_q) begin
                compute_way0: assert (way_well_formed(u_bank.current_slots0));
                compute_way1: assert (way_well_formed(u_bank.current_slots1));
            end
            if (u_bank.write_valid_q || u_bank.write_held_q) begin
                write_register: assert (way_well_formed(u_bank.write_data_q[213:14]));
            end
        end
    end

    // Check the result that the lookup ports read
    // A hit has slot 0 valid, so the mutant of two_valid1 agrees with the true
    // test. An invalid slot 3 has target zero, so the mutant of slot_second
    // adds nothing to the second target.
    always @* begin
        if (started && result_valid) begin
            result_way: assert (way_well_formed(result_data[199:0]));
            if (result_data[200]) begin
                result_hit_slot0_valid: assert (result_data[49]);
            end
            if (!result_data[199]) begin
                result_invalid_slot3_target_zero: assert (result_data[195:150] == 46'd0);
            end
        end
    end

    // Reach a hit on two valid slots
    // Only the cover task runs this, to show that the assumptions leave room
    // for initialization, two updates and a lookup.
    always @* begin
        two_slot_hit: cover (started && result_valid && result_data[200] && result_data[99]);
    end

endmodule
