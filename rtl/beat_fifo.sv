// Asynchronous beat FIFO

module beat_fifo #(
    parameter int DEPTH = 16
) (
    input  logic         lclk,
    input  logic         lrst,
    input  logic         test_enable,
    input  logic         write,
    input  logic [159:0] write_entry,
    output logic         full,
    output logic         zeroing,

    input  logic         pclk,
    input  logic         prst,
    input  logic         read,
    output logic         read_ready,
    output logic [159:0] read_entry,
    output logic         flushing
);

    localparam int INDEX_BITS   = $clog2(DEPTH);
    localparam int POINTER_BITS = INDEX_BITS + 1;

    // Synchronizers between the two sides
    logic [POINTER_BITS-1:0] write_gray;
    logic [POINTER_BITS-1:0] read_gray;
    logic [POINTER_BITS-1:0] write_gray_seen;
    logic [POINTER_BITS-1:0] read_gray_seen;
    logic                    zero_request;
    logic                    request_seen;
    logic                    zero_ack;
    logic                    ack_seen;
    logic                    lrst_seen;

    for (genvar index = 0; index < POINTER_BITS; index++) begin : g_pointer_sync
        sync_2ff u_write_sync (
            .clk (pclk),
            .rst (1'b0),
            .d   (write_gray[index]),
            .q   (write_gray_seen[index])
        );

        sync_2ff u_read_sync (
            .clk (lclk),
            .rst (1'b0),
            .d   (read_gray[index]),
            .q   (read_gray_seen[index])
        );
    end

    sync_2ff u_request_sync (
        .clk (lclk),
        .rst (1'b0),
        .d   (zero_request),
        .q   (request_seen)
    );

    sync_2ff u_ack_sync (
        .clk (pclk),
        .rst (1'b0),
        .d   (zero_ack),
        .q   (ack_seen)
    );

    sync_2ff u_lrst_sync (
        .clk (pclk),
        .rst (1'b0),
        .d   (lrst),
        .q   (lrst_seen)
    );

    // Write pointer
    logic [POINTER_BITS-1:0] write_binary;
    logic [POINTER_BITS-1:0] write_next;

    assign write_next = write_binary + 1'b1;

    always_ff @(posedge lclk) begin
        if (zeroing) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (write) begin
            write_binary <= write_next;
            write_gray   <= write_next ^ (write_next >> 1);
        end
    end

    assign full = write_gray == {~read_gray_seen[POINTER_BITS-1:POINTER_BITS-2], read_gray_seen[POINTER_BITS-3:0]};

    // Acknowledge the zero request one cycle after it is seen. The
    // acknowledge is held low during lrst so that four-state simulation
    // resolves the handshake loop. A request in flight then completes after
    // lrst ends.
    always_ff @(posedge lclk) begin
        if (lrst) begin
            zero_ack <= 1'b0;
        end else begin
            zero_ack <= request_seen;
        end
    end

    // Zero the write pointer until the acknowledge rises
    // The ingress then takes beats again from the first edge after lrst,
    // while the acknowledge is still crossing, and the read side leaves them
    // in the FIFO until the handshake ends. An lrst that returns before the
    // request falls zeroes the pointer again on the same edge that drops the
    // acknowledge, so both changes cross to pclk together.
    assign zeroing = request_seen & (lrst | ~zero_ack);

    // Storage, one clock gate per entry
    logic [159:0] storage [DEPTH];

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic entry_clock;
        logic [159:0] entry_word;

        clock_gate u_clock_gate (
            .clk         (lclk),
            .enable      (write && write_binary[INDEX_BITS-1:0] == INDEX_BITS'(entry)),
            .test_enable (test_enable),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry_word <= write_entry;
        end

        assign storage[entry] = entry_word;
    end

    // Zero both pointers only while both resets are seen at pclk. The
    // request stays up until acknowledged, and the read side reads nothing
    // until the acknowledge has fallen again.
    always_ff @(posedge pclk) begin
        zero_request <= ~ack_seen & (zero_request | (prst & lrst_seen));
    end

    // Hold the flush for three cycles after the acknowledge falls
    // A second zeroing of the write pointer and of the drop count crosses
    // with the falling acknowledge but can resolve one cycle later, and the
    // drop count takes two more registers to reach its output.
    logic [2:0] ack_tail;

    always_ff @(posedge pclk) begin
        ack_tail <= {ack_tail[1:0], ack_seen};
    end

    assign flushing = zero_request | ack_seen | (|ack_tail);

    // Read pointer
    logic [POINTER_BITS-1:0] read_binary;
    logic [POINTER_BITS-1:0] read_next;

    assign read_next = read_binary + 1'b1;

    always_ff @(posedge pclk) begin
        if (zero_request) begin
            read_binary <= '0;
            read_gray   <= '0;
        end else if (read) begin
            read_binary <= read_next;
            read_gray   <= read_next ^ (read_next >> 1);
        end
    end

    assign read_ready = ~flushing & (read_gray != write_gray_seen);
    assign read_entry = storage[read_binary[INDEX_BITS-1:0]];

endmodule
