// Lookup issue and address merge

module lookup_issue (
    input  logic         pclk,
    input  logic         hashed_valid,
    input  logic [287:0] hashed_address,
    input  logic [15:0]  hashed_lane_mask,
    output logic [48:0]  leader_lanes,
    output logic [255:0] bank_lanes,
    output logic         beat_issued,
    output logic [4:0]   count_lookups
);

    logic [15:0][17:0] address;
    logic [15:0]       lookup_lanes;
    logic [15:0][15:0] same_address;
    logic [15:1][3:0]  leader;
    logic [15:0]       issued_lanes;
    logic [4:0]        issued_count;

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

    assign address = hashed_address;

    // Pack each lane's leader in as many bits as lanes below it need.
    // Lane 0 always leads, so it has no field.
    for (genvar lane = 1; lane < 16; lane++) begin : g_leader
        assign leader_lanes[leader_offset(lane) +: leader_width(lane)] = leader[lane][leader_width(lane)-1:0];
    end

    // Compare each lane with the unmasked lanes below it
    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            for (int other = 0; other < 16; other++) begin
                same_address[lane][other] = (other < lane) && hashed_lane_mask[other]
                                            && (address[other] == address[lane]);
            end
        end
    end

    // Keep the lowest lane of each address and point duplicates at it
    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            logic       lower;
            logic [3:0] first;

            lower = 1'b0;
            first = 4'd0;
            for (int other = 0; other < 16; other++) begin
                if (same_address[lane][other] && !lower) begin
                    first = first | 4'(other);
                end
                lower = lower | same_address[lane][other];
            end

            lookup_lanes[lane] = hashed_lane_mask[lane] && !lower;
            if (lane != 0) begin
                leader[lane] = lower ? first : 4'(lane);
            end
        end
    end

    // Route every lookup to its bank
    always_comb begin
        for (int bank = 0; bank < 16; bank++) begin
            for (int lane = 0; lane < 16; lane++) begin
                bank_lanes[16*bank + lane] = lookup_lanes[lane] && (address[lane][17:14] == 4'(bank));
            end
        end
    end

    // Count the lookups of the previous beat
    always_comb begin
        issued_count = 5'd0;
        for (int lane = 0; lane < 16; lane++) begin
            issued_count = issued_count + 5'(issued_lanes[lane]);
        end
    end

    // Report the count one cycle after the beat because the merge leaves no time for the sum
    always_ff @(posedge pclk) begin
        beat_issued <= hashed_valid;
        issued_lanes <= lookup_lanes;
        count_lookups <= beat_issued ? issued_count : 5'd0;
    end

endmodule
