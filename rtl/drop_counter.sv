// Dropped beat counter

module drop_counter (
    input  logic        lclk,
    input  logic        drop,
    input  logic        clear,

    input  logic        pclk,
    input  logic        prst,
    input  logic        hold,
    output logic [15:0] count_dropped
);

    // Count in Gray code, one step per lclk cycle at most, so that every
    // synchronized value is one that the counter held
    logic [15:0] drop_binary;
    logic [15:0] drop_gray;
    logic [15:0] drop_next;

    assign drop_next = drop_binary + 16'd1;

    always_ff @(posedge lclk) begin
        if (clear) begin
            drop_binary <= '0;
            drop_gray   <= '0;
        end else if (drop) begin
            drop_binary <= drop_next;
            drop_gray   <= drop_next ^ (drop_next >> 1);
        end
    end

    // Carry the count to pclk
    logic [15:0] seen_gray;

    for (genvar index = 0; index < 16; index++) begin : g_sync
        sync_2ff u_sync (
            .clk (pclk),
            .rst (1'b0),
            .d   (drop_gray[index]),
            .q   (seen_gray[index])
        );
    end

    // Convert to binary
    logic [15:0] seen_binary;

    always_ff @(posedge pclk) begin
        for (int index = 0; index < 16; index++) begin
            seen_binary[index] <= ^(seen_gray >> index);
        end
    end

    // Add each new difference. The clear at lclk falls inside the FIFO
    // flush, so holding the output through prst and the flush makes the
    // first value after them the reference.
    logic [15:0] reference;

    always_ff @(posedge pclk) begin
        reference <= seen_binary;
    end

    always_ff @(posedge pclk) begin
        if (prst | hold) begin
            count_dropped <= '0;
        end else begin
            count_dropped <= seen_binary - reference;
        end
    end

endmodule
