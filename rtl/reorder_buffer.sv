// Reorder buffer and retire

module reorder_buffer #(
    parameter int SLOTS         = 10,
    parameter int SLOT_BITS     = 4,
    parameter int SETTLE_CYCLES = 3
) (
    input  logic                     pclk,
    input  logic                     prst,
    input  logic                     hashed_valid,
    input  logic [15:0]              hashed_lane_mask,
    input  logic [SLOTS*48-1:0]      slot_meta,
    input  logic [SLOTS*16-1:0]      slot_mask,
    input  logic [SLOTS*49-1:0]      slot_leader,
    input  logic [16*SLOTS-1:0]      bank_pending,
    input  logic [15:0]              return_hit,
    input  logic [15:0]              return_table,
    input  logic [16*SLOT_BITS-1:0]  return_slot,
    input  logic [63:0]              return_lane,
    input  logic                     table_request,
    input  logic                     retire_ready,
    output logic [SLOTS-1:0]         issue_select,
    output logic [SLOTS-1:0]         slot_used,
    output logic [SLOTS*SLOTS-1:0]   slot_older,
    output logic [4:0]               slots_free,
    output logic                     retire_valid,
    output logic [15:0]              retire_hits,
    output logic [47:0]              retire_meta,
    output logic                     window_empty
);

    logic [SLOT_BITS-1:0]                head;
    logic [SLOT_BITS-1:0]                tail;

    logic [SLOTS-1:0][47:0]              meta;
    logic [SLOTS-1:0][15:0]              mask;
    logic [SLOTS-1:0][48:0]              leader;
    logic [48:0]                         head_leader;
    logic [15:0][3:0]                    leader_lane;
    logic [SLOTS-1:0][15:0]              slot_hits;
    logic [SLOTS-1:0][SETTLE_CYCLES-1:0] slot_settled;

    logic [15:0][SLOT_BITS-1:0]          bank_slot;
    logic [15:0][3:0]                    bank_lane;
    logic [15:0]                         lookup_hit;
    logic [SLOTS-1:0][15:0]              hits_arrived;
    logic [15:0]                         head_arrived;
    logic [15:0]                         head_hits;
    logic [15:0]                         retire_next;
    logic [SLOTS-1:0]                    slot_idle;
    logic [SLOTS-1:0]                    slot_wrapped;

    logic [SLOTS-1:0]                    slot_ready;
    logic [SLOTS-1:0]                    head_select;
    logic                                vacant;
    logic                                complete;
    logic                                take;

    function automatic int leader_width(int lane);
        return (lane >= 8) ? 4 : (lane >= 4) ? 3 : (lane >= 2) ? 2 : 1;
    endfunction

    function automatic int leader_offset(int lane);
        int offset;

        offset = 0;
        for (int other = 1; other < lane; other++) begin
            offset = offset + leader_width(other);
        end
        return offset;
    endfunction

    assign bank_slot = return_slot;
    assign bank_lane = return_lane;
    assign meta = slot_meta;
    assign mask = slot_mask;
    assign leader = slot_leader;

    // Select the issue slot
    always_comb begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            issue_select[slot] = hashed_valid && (tail == SLOT_BITS'(slot));
        end
    end

    // Order slots by age, counting from the head
    always_comb begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            slot_wrapped[slot] = SLOT_BITS'(slot) < head;
        end
        for (int older = 0; older < SLOTS; older++) begin
            for (int younger = 0; younger < SLOTS; younger++) begin
                if (older < younger) begin
                    slot_older[SLOTS*older + younger] = !slot_wrapped[older] || slot_wrapped[younger];
                end else if (older > younger) begin
                    slot_older[SLOTS*older + younger] = !slot_wrapped[older] && slot_wrapped[younger];
                end else begin
                    slot_older[SLOTS*older + younger] = 1'b0;
                end
            end
        end
    end

    // Find slots with no request left in any bank
    always_comb begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            slot_idle[slot] = 1'b1;
            for (int bank = 0; bank < 16; bank++) begin
                slot_idle[slot] = slot_idle[slot] && !bank_pending[SLOTS*bank + slot];
            end
        end
    end

    // Decode returned hits by slot and lane
    always_comb begin
        hits_arrived = '0;
        head_arrived = 16'd0;
        for (int bank = 0; bank < 16; bank++) begin
            lookup_hit[bank] = return_hit[bank] && !return_table[bank];
            for (int lane = 0; lane < 16; lane++) begin
                for (int slot = 0; slot < SLOTS; slot++) begin
                    hits_arrived[slot][lane] = hits_arrived[slot][lane]
                                               || (lookup_hit[bank] && bank_slot[bank] == SLOT_BITS'(slot)
                                                   && bank_lane[bank] == 4'(lane));
                end
                head_arrived[lane] = head_arrived[lane]
                                     || (lookup_hit[bank] && bank_slot[bank] == head
                                         && bank_lane[bank] == 4'(lane));
            end
        end
    end

    // Retire the head once its last lookup is in the return registers
    always_comb begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            slot_ready[slot] = slot_settled[slot][SETTLE_CYCLES-1] && slot_used[slot];
            head_select[slot] = take && (head == SLOT_BITS'(slot));
        end
    end

    assign vacant = slots_free == 5'(SLOTS);
    assign complete = slot_ready[head];
    assign take = complete && (!retire_valid || retire_ready);

    // Unpack the head's leader lanes
    assign head_leader = leader[head];
    assign leader_lane[0] = 4'd0;

    for (genvar lane = 1; lane < 16; lane++) begin : g_leader
        assign leader_lane[lane] = 4'(head_leader[leader_offset(lane) +: leader_width(lane)]);
    end

    // Give every lane the hit of its leader
    always_comb begin
        head_hits = slot_hits[head] | head_arrived;
        for (int lane = 0; lane < 16; lane++) begin
            retire_next[lane] = mask[head][lane] && head_hits[leader_lane[lane]];
        end
    end

    // Slot pointers, slot use and retire valid
    always_ff @(posedge pclk) begin
        if (prst) begin
            head <= '0;
            tail <= '0;
            slot_used <= '0;
            slots_free <= 5'(SLOTS);
            retire_valid <= 1'b0;
        end else begin
            slot_used <= (slot_used & ~head_select) | issue_select;
            if (hashed_valid) begin
                tail <= (tail == SLOT_BITS'(SLOTS - 1)) ? '0 : tail + 1'b1;
            end
            if (take) begin
                head <= (head == SLOT_BITS'(SLOTS - 1)) ? '0 : head + 1'b1;
            end
            slots_free <= slots_free + 5'(take) - 5'(hashed_valid);
            if (take) begin
                retire_valid <= 1'b1;
            end else if (retire_ready) begin
                retire_valid <= 1'b0;
            end
        end
    end

    // Collect hits, starting from none at issue
    always_ff @(posedge pclk) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (issue_select[slot]) begin
                slot_hits[slot] <= 16'd0;
            end else begin
                slot_hits[slot] <= slot_hits[slot] | hits_arrived[slot];
            end
        end
    end

    // Delay each slot's idle flag by the stages from pick to return, so that a slot is complete
    // once its last lookup is in the return registers. Issue restarts the delay to drop old flags.
    always_ff @(posedge pclk) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (issue_select[slot]) begin
                slot_settled[slot] <= {SETTLE_CYCLES{hashed_lane_mask == 16'd0}};
            end else begin
                slot_settled[slot] <= {slot_settled[slot][SETTLE_CYCLES-2:0], slot_idle[slot]};
            end
        end
    end

    // Retire registers
    always_ff @(posedge pclk) begin
        if (take) begin
            retire_hits <= retire_next;
            retire_meta <= meta[head];
        end
    end

    // Count a beat at issue and a table access as occupancy
    always_ff @(posedge pclk) begin
        window_empty <= vacant && !retire_valid && !hashed_valid && !table_request;
    end

endmodule
