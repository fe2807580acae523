// Ingress beat driver

module pfe_ingress_driver (
    input  logic         lclk,
    output logic         in_valid,
    output logic         in_sop,
    output logic         in_eop,
    output logic [3:0]   in_empty,
    output logic [23:0]  in_flow,
    output logic [127:0] in_data
);

    typedef struct packed {
        logic         sop;
        logic         eop;
        logic [3:0]   empty;
        logic [23:0]  flow;
        logic [127:0] data;
    } beat_t;

    // Beats waiting for the wire, with an idle entry as a gap of one cycle
    beat_t pending [$];
    bit    gap [$];

    initial begin
        in_valid = 1'b0;
        in_sop = 1'b0;
        in_eop = 1'b0;
        in_empty = '0;
        in_flow = '0;
        in_data = '0;
    end

    function automatic void push(logic sop, logic eop, logic [3:0] empty, logic [23:0] flow, logic [127:0] data);
        beat_t beat;
        beat.sop = sop;
        beat.eop = eop;
        beat.empty = empty;
        beat.flow = flow;
        beat.data = data;
        pending.push_back(beat);
        gap.push_back(1'b0);
    endfunction

    function automatic void push_idle(int cycles);
        beat_t beat;
        beat = '0;
        repeat (cycles) begin
            pending.push_back(beat);
            gap.push_back(1'b1);
        end
    endfunction

    function automatic int backlog();
        return pending.size();
    endfunction

    function automatic void discard();
        pending.delete();
        gap.delete();
    endfunction

    // Drive one entry per cycle, half a cycle ahead of the sampling edge
    always @(negedge lclk) begin
        if (pending.size() > 0 && !gap[0]) begin
            in_valid <= 1'b1;
            in_sop <= pending[0].sop;
            in_eop <= pending[0].eop;
            in_empty <= pending[0].empty;
            in_flow <= pending[0].flow;
            in_data <= pending[0].data;
        end else begin
            in_valid <= 1'b0;
            in_sop <= 1'b0;
            in_eop <= 1'b0;
        end
        if (pending.size() > 0) begin
            void'(pending.pop_front());
            void'(gap.pop_front());
        end
    end

    // Wait until every queued beat has been sampled
    task automatic drain();
        while (pending.size() > 0)
            @(posedge lclk);
        @(posedge lclk);
    endtask

endmodule
