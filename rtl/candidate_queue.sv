// Candidate queue

module candidate_queue (
    input  logic        pclk,
    input  logic        prst,
    input  logic        build_valid,
    input  logic [63:0] build_word,
    input  logic        fetch_allowed,
    output logic        fetch,
    output logic [9:0]  queue_used,
    output logic        queue_idle,
    output logic        stage_valid,
    output logic [63:0] stage_word
);

    // Queue state. Entry n is in SRAM n[0] at address n[8:1]. The write
    // buffer holds the oldest entries not yet written, in the slot of their
    // parity.
    logic [8:0]  head;
    logic [9:0]  sram_count;
    logic [1:0]  buffer_count;
    logic        written_parity;
    logic [7:0]  write_address [2];
    logic [63:0] slot [2];
    logic        read_pending;
    logic        read_bank;

    logic stored;
    logic buffered;

    assign stored     = sram_count != 10'd0;
    assign buffered   = buffer_count != 2'd0;
    assign queue_used = sram_count + 10'(buffer_count);
    assign queue_idle = ~stored & ~buffered & ~read_pending & ~stage_valid;

    // Pick the source of the next word
    logic fetch_sram;
    logic fetch_buffer;
    logic bypass;
    logic enqueue;

    assign fetch_sram   = fetch_allowed & stored;
    assign fetch_buffer = fetch_allowed & ~stored & buffered & ~read_pending;
    assign bypass       = fetch_allowed & ~stored & ~buffered & ~read_pending & build_valid;
    assign fetch        = fetch_sram | fetch_buffer | bypass;
    assign enqueue      = build_valid & ~bypass;

    // Write the oldest buffered entries to banks that are not being read
    logic [1:0] remaining;
    logic       first_parity;
    logic       write_first;
    logic       write_second;
    logic [1:0] bank_write;
    logic [1:0] bank_read;

    assign remaining    = buffer_count - 2'(fetch_buffer);
    assign first_parity = written_parity ^ fetch_buffer;
    assign write_first  = (remaining != 2'd0) & ~(fetch_sram & (head[0] == first_parity));
    assign write_second = write_first & (remaining == 2'd2) & ~fetch_sram;

    // Drive the two SRAMs
    logic [63:0] rdata [2];

    for (genvar bank = 0; bank < 2; bank++) begin : g_ram
        assign bank_read[bank]  = fetch_sram & (head[0] == 1'(bank));
        assign bank_write[bank] = (first_parity == 1'(bank)) ? write_first : write_second;

        sram_256x64 u_sram (
            .clk     (pclk),
            .enable  (bank_read[bank] | bank_write[bank]),
            .write   (bank_write[bank]),
            .address (bank_read[bank] ? head[8:1] : write_address[bank]),
            .wdata   (slot[bank]),
            .rdata   (rdata[bank])
        );

        always_ff @(posedge pclk) begin
            if (prst) begin
                write_address[bank] <= '0;
            end else if (bank_write[bank] | (fetch_buffer & (written_parity == 1'(bank)))) begin
                write_address[bank] <= write_address[bank] + 8'd1;
            end
        end

        // Place a new entry in the slot of its parity
        always_ff @(posedge pclk) begin
            if (enqueue & ((written_parity ^ buffer_count[0]) == 1'(bank))) begin
                slot[bank] <= build_word;
            end
        end
    end

    // Update the counts
    always_ff @(posedge pclk) begin
        if (prst) begin
            head           <= '0;
            sram_count     <= '0;
            buffer_count   <= '0;
            written_parity <= 1'b0;
        end else begin
            head           <= head + 9'(fetch_sram | fetch_buffer);
            sram_count     <= sram_count + 10'(write_first) + 10'(write_second) - 10'(fetch_sram);
            buffer_count   <= remaining + 2'(enqueue) - 2'(write_first) - 2'(write_second);
            written_parity <= first_parity ^ write_first ^ write_second;
        end
    end

    // Read-data stage
    always_ff @(posedge pclk) begin
        if (prst) begin
            read_pending <= 1'b0;
            stage_valid  <= 1'b0;
        end else begin
            read_pending <= fetch_sram;
            stage_valid  <= read_pending | fetch_buffer | bypass;
        end
    end

    always_ff @(posedge pclk) begin
        read_bank <= head[0];
    end

    always_ff @(posedge pclk) begin
        if (read_pending) begin
            stage_word <= rdata[read_bank];
        end else if (fetch_buffer) begin
            stage_word <= slot[written_parity];
        end else begin
            stage_word <= build_word;
        end
    end

endmodule
