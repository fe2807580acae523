// Request store

module request_store #(
    parameter int SLOTS = 10
) (
    input  logic                 pclk,
    input  logic                 test_enable,
    input  logic [SLOTS-1:0]     issue_select,
    input  logic [287:0]         hashed_address,
    input  logic [15:0]          hashed_lane_mask,
    input  logic [47:0]          hashed_meta,
    input  logic [48:0]          leader_lanes,
    output logic [SLOTS*224-1:0] request_entries,
    output logic [SLOTS*48-1:0]  slot_meta,
    output logic [SLOTS*16-1:0]  slot_mask,
    output logic [SLOTS*49-1:0]  slot_leader
);

    // Gate each slot's clock, since it is written only at issue
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        logic                slot_clock;
        logic [15:0][13:0]   entries;
        logic [47:0]         meta;
        logic [15:0]         mask;
        logic [48:0]         leader;

        clock_gate u_clock_gate (
            .clk         (pclk),
            .enable      (issue_select[slot]),
            .test_enable (test_enable),
            .gated_clk   (slot_clock)
        );

        // Keep row and bit of every lane, and the beat's descriptor
        always_ff @(posedge slot_clock) begin
            for (int lane = 0; lane < 16; lane++) begin
                entries[lane] <= hashed_address[18*lane +: 14];
            end
            meta <= hashed_meta;
            mask <= hashed_lane_mask;
            leader <= leader_lanes;
        end

        assign request_entries[224*slot +: 224] = entries;
        assign slot_meta[48*slot +: 48] = meta;
        assign slot_mask[16*slot +: 16] = mask;
        assign slot_leader[49*slot +: 49] = leader;
    end

endmodule
