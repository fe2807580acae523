// Bank request pick

module bank_pick #(
    parameter int SLOTS = 10
) (
    input  logic                   pclk,
    input  logic [SLOTS-1:0]       issue_select,
    input  logic [SLOTS-1:0]       slot_used,
    input  logic [15:0]            request_lanes,
    input  logic [SLOTS*SLOTS-1:0] slot_older,
    input  logic                   hold,
    output logic [SLOTS-1:0]       slot_pending,
    output logic                   pick_valid,
    output logic [SLOTS-1:0]       pick_slot,
    output logic [15:0]            pick_lane
);

    logic [SLOTS-1:0][15:0] requests;
    logic [SLOTS-1:0][15:0] first_lane;
    logic [SLOTS-1:0][15:0] granted;
    logic [SLOTS-1:0]       older_pending;

    // Find each slot's lowest pending lane. The slot's pending flag is a reduction of its own,
    // because it leads the pick loop and must not wait for the lane chain.
    always_comb begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            logic lower;

            lower = 1'b0;
            for (int lane = 0; lane < 16; lane++) begin
                first_lane[slot][lane] = requests[slot][lane] && !lower;
                lower = lower || requests[slot][lane];
            end
            slot_pending[slot] = (|requests[slot]) && slot_used[slot];
        end
    end

    // Pick the oldest slot with a pending lane
    always_comb begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            older_pending[slot] = 1'b0;
            for (int other = 0; other < SLOTS; other++) begin
                older_pending[slot] = older_pending[slot]
                                      || (slot_pending[other] && slot_older[SLOTS*other + slot]);
            end
            pick_slot[slot] = slot_pending[slot] && !older_pending[slot];
        end
    end

    // Take the chosen slot's lane unless a table access holds the bank
    always_comb begin
        pick_lane = 16'd0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            granted[slot] = {16{pick_slot[slot] && !hold}} & first_lane[slot];
            pick_lane = pick_lane | ({16{pick_slot[slot]}} & first_lane[slot]);
        end
        pick_valid = (|slot_pending) && !hold;
    end

    // Set the issued beat's lanes and clear the granted one.
    // A free slot's row is ignored and is rewritten at issue, so the row needs no reset.
    always_ff @(posedge pclk) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (issue_select[slot]) begin
                requests[slot] <= request_lanes;
            end else begin
                requests[slot] <= requests[slot] & ~granted[slot];
            end
        end
    end

endmodule
