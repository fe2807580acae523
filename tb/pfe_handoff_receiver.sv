// Hand-off link receiver

module pfe_handoff_receiver (
    input  logic        pclk,
    input  logic        prst_n,
    input  logic        ho_valid,
    input  logic [63:0] ho_data,
    output logic        ho_credit
);

    import pfe_tb_pkg::*;

    // Credit policy
    int    limit = 8;
    int    delay = 1;
    int    stall_percent = 0;
    bit    hold = 1'b0;
    bit    credit_after_reset = 1'b0;
    int    spurious = 0;
    bit    armed = 1'b0;

    // Candidates that the block is known to hold. The specification gives no delay from a
    // returned credit to the next word, so the link may stay idle below the limit for four
    // cycles, one for the credit to reach the count and three to bring a queued word out.
    int    backlog = 0;
    int    send_slack = 4;
    int    longest_wait = 0;

    // Link state as the block must count it
    int     outstanding = 0;
    longint cycle = 0;
    longint due [$];
    int     edges_in_reset = 0;
    bit     reset_seen = 1'b0;
    int     idle_cycles = 0;
    int     streak = 0;
    int     open_cycles = 0;
    bit     word_sent = 1'b0;
    logic [63:0] last_word = '0;

    // Words for the scoreboard, with the time of the edge that launched each
    logic [63:0] words [$];
    realtime     launched [$];
    longint      received = 0;
    realtime     last_rise = 0.0;

    random_source random = new(64'h5EED_0000_0000_0003);

    initial
        ho_credit = 1'b0;

    always @(posedge pclk) begin
        last_rise = $realtime;
        if (!prst_n)
            edges_in_reset++;
        else
            edges_in_reset = 0;
    end

    always @(negedge pclk) begin
        bit credit;
        cycle++;
        credit = 1'b0;
        if (!prst_n) begin
            // Reset the receiver with the link. A word launched on the first three edges of the
            // reset is still a word, and the edge of an output is the edge that launches it.
            reset_seen = 1'b1;
            outstanding = 0;
            open_cycles = 0;
            backlog = 0;
            word_sent = 1'b0;
            due.delete();
            if (armed && edges_in_reset > 3 && ho_valid)
                bench_fail($sformatf("ho_valid launched on pclk edge %0d after prst_n fell", edges_in_reset));
            if (armed && ho_valid) begin
                words.push_back(ho_data);
                launched.push_back(last_rise);
            end
            ho_credit <= 1'b0;
        end else begin
            if (armed && ho_valid) begin
                if (outstanding >= limit)
                    bench_fail($sformatf("word %016h sent with %0d words uncredited, HANDOFF_CREDITS %0d",
                                         ho_data, outstanding, limit));
                words.push_back(ho_data);
                launched.push_back(last_rise);
                received++;
                due.push_back(cycle + longint'(delay));
                last_word = ho_data;
                word_sent = 1'b1;
                if (backlog > 0)
                    backlog--;
            end

            // Check the idle link
            if (armed && !ho_valid && word_sent && ho_data !== last_word)
                bench_fail($sformatf("ho_data changed from %016h to %016h while ho_valid was low", last_word, ho_data));
            if (armed && !ho_valid && outstanding < limit)
                open_cycles++;
            else
                open_cycles = 0;
            if (backlog > 0 && open_cycles > longest_wait)
                longest_wait = open_cycles;
            if (backlog > 0 && open_cycles > send_slack)
                bench_fail($sformatf("link idle for %0d cycles with %0d words uncredited, HANDOFF_CREDITS %0d and %0d candidates held",
                                     open_cycles, outstanding, limit, backlog));
            idle_cycles = (armed && ho_valid) ? 0 : idle_cycles + 1;
            streak = (armed && ho_valid) ? streak + 1 : 0;

            // Pick this cycle's credit
            if (reset_seen && credit_after_reset) begin
                credit = 1'b1;
                credit_after_reset = 1'b0;
            end else if (spurious > 0 && outstanding == 0 && due.size() == 0 && !(armed && ho_valid)) begin
                credit = 1'b1;
                spurious--;
            end else if (!hold && due.size() > 0 && due[0] <= cycle && !random.chance(stall_percent)) begin
                credit = 1'b1;
                void'(due.pop_front());
            end
            reset_seen = 1'b0;

            if (armed) begin
                if (credit && (outstanding + ((ho_valid) ? 1 : 0)) > 0)
                    outstanding = outstanding + ((ho_valid) ? 1 : 0) - 1;
                else
                    outstanding = outstanding + ((ho_valid) ? 1 : 0);
            end
            ho_credit <= credit;
        end
    end

    // Wait until no word has arrived for a number of cycles and every credit is back
    task automatic wait_quiet(int cycles);
        while (idle_cycles < cycles || (!hold && due.size() > 0))
            @(negedge pclk);
    endtask

endmodule
