// Conflict window and table banks

module conflict_window #(
    parameter int REORDER_DEPTH = 4
) (
    input  logic         pclk,
    input  logic         prst,
    input  logic         test_enable,
    input  logic         hashed_valid,
    input  logic [287:0] hashed_address,
    input  logic [15:0]  hashed_lane_mask,
    input  logic [47:0]  hashed_meta,
    output logic [4:0]   slots_free,
    output logic [4:0]   count_lookups,
    output logic         retire_valid,
    output logic [15:0]  retire_hits,
    output logic [47:0]  retire_meta,
    input  logic         retire_ready,
    input  logic         table_request,
    input  logic         table_write,
    input  logic [17:0]  table_address,
    input  logic [63:0]  table_wdata,
    output logic         table_done,
    output logic         probe_bit,
    output logic         window_empty
);

    logic beat_issued;

    function automatic int index_bits(int count);
        int bits;

        bits = 1;
        while ((1 << bits) < count) begin
            bits = bits + 1;
        end
        return bits;
    endfunction

    // Issue-to-reuse loop of cycles 3 to 8, and the registers that a lookup passes after its pick
    localparam int LOOP_CYCLES = 6;
    localparam int SLOTS = REORDER_DEPTH + LOOP_CYCLES;
    localparam int SLOT_BITS = index_bits(SLOTS);
    localparam int SETTLE_CYCLES = 3;

    logic [48:0]              leader_lanes;
    logic [255:0]             bank_lanes;
    logic [SLOTS-1:0]         issue_select;
    logic [SLOTS-1:0]         slot_used;
    logic [SLOTS*48-1:0]      slot_meta;
    logic [SLOTS*16-1:0]      slot_mask;
    logic [SLOTS*49-1:0]      slot_leader;
    logic [SLOTS*SLOTS-1:0]   slot_older;
    logic [SLOTS*224-1:0]     request_entries;
    logic [16*SLOTS-1:0]      bank_pending;
    logic [15:0]              return_hit;
    logic [15:0]              return_table;
    logic [16*SLOT_BITS-1:0]  return_slot;
    logic [63:0]              return_lane;
    logic [15:0]              table_load;

    lookup_issue u_lookup_issue (
        .pclk             (pclk),
        .hashed_valid     (hashed_valid),
        .hashed_address   (hashed_address),
        .hashed_lane_mask (hashed_lane_mask),
        .leader_lanes     (leader_lanes),
        .bank_lanes       (bank_lanes),
        .beat_issued      (beat_issued),
        .count_lookups    (count_lookups)
    );

    request_store #(
        .SLOTS (SLOTS)
    ) u_request_store (
        .pclk             (pclk),
        .test_enable      (test_enable),
        .issue_select     (issue_select),
        .hashed_address   (hashed_address),
        .hashed_lane_mask (hashed_lane_mask),
        .hashed_meta      (hashed_meta),
        .leader_lanes     (leader_lanes),
        .request_entries  (request_entries),
        .slot_meta        (slot_meta),
        .slot_mask        (slot_mask),
        .slot_leader      (slot_leader)
    );

    reorder_buffer #(
        .SLOTS         (SLOTS),
        .SLOT_BITS     (SLOT_BITS),
        .SETTLE_CYCLES (SETTLE_CYCLES)
    ) u_reorder_buffer (
        .pclk             (pclk),
        .prst             (prst),
        .hashed_valid     (hashed_valid),
        .hashed_lane_mask (hashed_lane_mask),
        .slot_meta        (slot_meta),
        .slot_mask        (slot_mask),
        .slot_leader      (slot_leader),
        .bank_pending     (bank_pending),
        .return_hit       (return_hit),
        .return_table     (return_table),
        .return_slot      (return_slot),
        .return_lane      (return_lane),
        .table_request    (table_request),
        .retire_ready     (retire_ready),
        .issue_select     (issue_select),
        .slot_used        (slot_used),
        .slot_older       (slot_older),
        .slots_free       (slots_free),
        .retire_valid     (retire_valid),
        .retire_hits      (retire_hits),
        .retire_meta      (retire_meta),
        .window_empty     (window_empty)
    );

    table_access u_table_access (
        .pclk          (pclk),
        .table_request (table_request),
        .table_bank    (table_address[17:14]),
        .return_hit    (return_hit),
        .return_table  (return_table),
        .table_load    (table_load),
        .table_done    (table_done),
        .probe_bit     (probe_bit)
    );

    for (genvar bank = 0; bank < 16; bank++) begin : g_bank
        table_bank #(
            .SLOTS     (SLOTS),
            .SLOT_BITS (SLOT_BITS)
        ) u_table_bank (
            .pclk            (pclk),
            .prst            (prst),
            .issue_select    (issue_select),
            .slot_used       (slot_used),
            .request_lanes   (bank_lanes[16*bank +: 16]),
            .slot_older      (slot_older),
            .request_entries (request_entries),
            .table_load      (table_load[bank]),
            .table_write     (table_write),
            .table_address   (table_address[13:0]),
            .table_wdata     (table_wdata),
            .slot_pending    (bank_pending[SLOTS*bank +: SLOTS]),
            .return_hit      (return_hit[bank]),
            .return_table    (return_table[bank]),
            .return_slot     (return_slot[SLOT_BITS*bank +: SLOT_BITS]),
            .return_lane     (return_lane[4*bank +: 4])
        );
    end

endmodule
