// N-gram hash

module ngram_hash (
    input  logic         pclk,
    input  logic         prst,
    input  logic [575:0] hash_seed,

    input  logic         read_valid,
    input  logic [127:0] read_data,
    input  logic [23:0]  read_previous,
    input  logic [15:0]  read_lane_mask,
    input  logic [47:0]  read_meta,
    output logic         hash_ready,

    input  logic [4:0]   slots_free,
    output logic         hashed_valid,
    output logic [287:0] hashed_address,
    output logic [15:0]  hashed_lane_mask,
    output logic [47:0]  hashed_meta
);

    // Join the last three bytes of the previous beat below the beat
    logic [151:0] bytes;

    assign bytes = {read_data, read_previous};

    // Hash every lane with one parity tree per address bit
    logic [287:0] address;

    always_comb begin
        for (int lane = 0; lane < 16; lane++) begin
            for (int bit_index = 0; bit_index < 18; bit_index++) begin
                address[18 * lane + bit_index] = ^(bytes[8 * lane +: 32] & hash_seed[32 * bit_index +: 32]);
            end
        end
    end

    // Hold the beat here while no reorder slot is free
    logic held_valid;
    logic issue_ready;

    assign issue_ready  = slots_free != 5'd0;
    assign hash_ready   = ~held_valid | issue_ready;
    assign hashed_valid = held_valid & issue_ready;

    // Register the addresses with the beat
    always_ff @(posedge pclk) begin
        if (prst) begin
            held_valid <= 1'b0;
        end else if (hash_ready) begin
            held_valid <= read_valid;
        end
    end

    always_ff @(posedge pclk) begin
        if (hash_ready) begin
            hashed_address   <= address;
            hashed_lane_mask <= read_lane_mask;
            hashed_meta      <= read_meta;
        end
    end

endmodule
