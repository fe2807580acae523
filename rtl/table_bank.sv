// Table bank with its grant and hit registers

module table_bank #(
    parameter int SLOTS     = 10,
    parameter int SLOT_BITS = 4
) (
    input  logic                   pclk,
    input  logic                   prst,
    input  logic [SLOTS-1:0]       issue_select,
    input  logic [SLOTS-1:0]       slot_used,
    input  logic [15:0]            request_lanes,
    input  logic [SLOTS*SLOTS-1:0] slot_older,
    input  logic [SLOTS*224-1:0]   request_entries,
    input  logic                   table_load,
    input  logic                   table_write,
    input  logic [13:0]            table_address,
    input  logic [63:0]            table_wdata,
    output logic [SLOTS-1:0]       slot_pending,
    output logic                   return_hit,
    output logic                   return_table,
    output logic [SLOT_BITS-1:0]   return_slot,
    output logic [3:0]             return_lane
);

    logic                         table_pending;
    logic                         pick_valid;
    logic [SLOTS-1:0]             pick_slot;
    logic [15:0]                  pick_lane;

    logic                         grant_valid;
    logic                         grant_table;
    logic [SLOTS-1:0]             grant_slot;
    logic [15:0]                  grant_lane;

    logic [SLOTS-1:0][15:0][13:0] entries;
    logic [SLOTS-1:0][13:0]       slot_entry;
    logic [13:0]                  granted_entry;
    logic [SLOT_BITS-1:0]         granted_slot;
    logic [3:0]                   granted_lane;
    logic [7:0]                   sram_address;
    logic [63:0]                  rdata;

    logic                         read_valid;
    logic                         read_table;
    logic [SLOT_BITS-1:0]         read_slot;
    logic [3:0]                   read_lane;
    logic [5:0]                   read_bit;

    logic                         hit_value;
    logic                         hit_table;
    logic [SLOT_BITS-1:0]         hit_slot;
    logic [3:0]                   hit_lane;

    assign entries = request_entries;

    // Hold a table access for one pick cycle
    always_ff @(posedge pclk) begin
        if (prst)
            table_pending <= 1'b0;
        else
            table_pending <= table_load;
    end

    bank_pick #(
        .SLOTS (SLOTS)
    ) u_bank_pick (
        .pclk          (pclk),
        .issue_select  (issue_select),
        .slot_used     (slot_used),
        .request_lanes (request_lanes),
        .slot_older    (slot_older),
        .hold          (table_pending),
        .slot_pending  (slot_pending),
        .pick_valid    (pick_valid),
        .pick_slot     (pick_slot),
        .pick_lane     (pick_lane)
    );

    // Grant registers
    always_ff @(posedge pclk) begin
        grant_valid <= pick_valid;
        if (prst)
            grant_table <= 1'b0;
        else
            grant_table <= table_pending;
        grant_slot <= pick_slot;
        grant_lane <= pick_lane;
    end

    // Select the granted entry from the request store
    always_comb begin
        granted_entry = 14'd0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            slot_entry[slot] = 14'd0;
            for (int lane = 0; lane < 16; lane++) begin
                slot_entry[slot] = slot_entry[slot] | ({14{grant_lane[lane]}} & entries[slot][lane]);
            end
            granted_entry = granted_entry | ({14{grant_slot[slot]}} & slot_entry[slot]);
        end
    end

    // Encode the grant for the return
    always_comb begin
        granted_slot = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            granted_slot = granted_slot | ({SLOT_BITS{grant_slot[slot]}} & SLOT_BITS'(slot));
        end
        granted_lane = 4'd0;
        for (int lane = 0; lane < 16; lane++) begin
            granted_lane = granted_lane | ({4{grant_lane[lane]}} & 4'(lane));
        end
    end

    assign sram_address = grant_table ? table_address[13:6] : granted_entry[13:6];

    sram_256x64 u_sram (
        .clk     (pclk),
        .enable  (grant_valid || grant_table),
        .write   (grant_table && table_write),
        .address (sram_address),
        .wdata   (table_wdata),
        .rdata   (rdata)
    );

    // Read stage beside the bank
    always_ff @(posedge pclk) begin
        read_valid <= grant_valid;
        read_table <= grant_table;
        read_slot <= granted_slot;
        read_lane <= granted_lane;
        read_bit <= grant_table ? table_address[5:0] : granted_entry[5:0];
    end

    // Hit register, with the bit taken only after a read
    always_ff @(posedge pclk) begin
        hit_value <= (read_valid || (read_table && !table_write)) && rdata[read_bit];
        hit_table <= read_table;
        hit_slot <= read_slot;
        hit_lane <= read_lane;
    end

    // Return register toward the reorder buffer
    always_ff @(posedge pclk) begin
        return_hit <= hit_value;
        return_table <= hit_table;
        return_slot <= hit_slot;
        return_lane <= hit_lane;
    end

endmodule
