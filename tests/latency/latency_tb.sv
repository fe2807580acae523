// Conflict-free latency bench

`timescale 1ns/1ps

module latency_tb;

    localparam realtime PCLK_PERIOD = 0.853333;
    localparam realtime LCLK_PERIOD = 1.28;
    localparam realtime RCLK_PERIOD = 10.0;
    localparam int TABLE_ROWS_USED = 8;
    localparam int LINE_RATE_BEATS = 400;
    localparam int ISOLATED_BEATS = 24;

    // Register map
    localparam logic [15:0] CONTROL = 16'h0004;
    localparam logic [15:0] TABLE_ADDR = 16'h0010;
    localparam logic [15:0] TABLE_DATA_LO = 16'h0014;
    localparam logic [15:0] TABLE_DATA_HI = 16'h0018;
    localparam logic [15:0] HASH_SEED = 16'h0020;

    logic         lclk = 1'b0;
    logic         lrst_n = 1'b0;
    logic         in_valid = 1'b0;
    logic         in_sop = 1'b0;
    logic         in_eop = 1'b0;
    logic [3:0]   in_empty = '0;
    logic [23:0]  in_flow = '0;
    logic [127:0] in_data = '0;
    logic         pclk = 1'b0;
    logic         prst_n = 1'b0;
    logic         ho_valid;
    logic [63:0]  ho_data;
    logic         ho_credit = 1'b0;
    logic         rclk = 1'b0;
    logic         rrst_n = 1'b0;
    logic         reg_req = 1'b0;
    logic         reg_we = 1'b0;
    logic [15:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic [7:0]   scan_out;

    pollock_pfe dut (
        .lclk             (lclk),
        .lrst_n           (lrst_n),
        .in_valid         (in_valid),
        .in_sop           (in_sop),
        .in_eop           (in_eop),
        .in_empty         (in_empty),
        .in_flow          (in_flow),
        .in_data          (in_data),
        .pclk             (pclk),
        .prst_n           (prst_n),
        .ho_valid         (ho_valid),
        .ho_data          (ho_data),
        .ho_credit        (ho_credit),
        .rclk             (rclk),
        .rrst_n           (rrst_n),
        .reg_req          (reg_req),
        .reg_we           (reg_we),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack),
        .reg_rdata        (reg_rdata),
        .tclk             (1'b0),
        .test_mode        (1'b0),
        .scan_en          (1'b0),
        .test_capture_sel (1'b0),
        .scan_in          (8'd0),
        .scan_out         (scan_out)
    );

    // Clocks with unrelated phases
    initial begin
        #0.37;
        forever #(PCLK_PERIOD / 2) pclk = ~pclk;
    end

    initial begin
        #0.11;
        forever #(LCLK_PERIOD / 2) lclk = ~lclk;
    end

    initial begin
        #1.9;
        forever #(RCLK_PERIOD / 2) rclk = ~rclk;
    end

    // Table contents and expected beats
    logic [63:0] table_word [16][256];

    typedef struct {
        logic [127:0] data;
        logic         sop;
        logic         eop;
        logic [3:0]   empty;
        logic [23:0]  flow;
        logic [15:0]  offset;
        logic [15:0]  hits;
        int           number;
    } beat_t;

    beat_t sent [$];
    beat_t expected [$];
    int    read_cycles [$];
    int    limit = 18;
    int    errors = 0;
    int    cycle = 0;
    int    phase_worst = 0;
    int    phase_best = 1 << 30;
    int    phase_count = 0;
    int    worst = 0;
    int    best = 1 << 30;
    int    measured = 0;
    int    phase_start = 0;
    int    phase_reads = 0;
    string phase = "setup";

    // Return every credit in the next cycle
    always @(posedge pclk) begin
        ho_credit <= ho_valid;
    end

    // Time FIFO reads and candidates. Sampling on the falling edge sees the
    // read enable that the next rising edge takes, and the output that the
    // last rising edge set. The read edge opens cycle 1, so a candidate set
    // at edge m after a read at edge r counts m - r + 1 cycles.
    always @(negedge pclk) begin
        if (dut.u_beat_input.u_beat_reader.fifo_read === 1'b1) begin
            check_read();
            read_cycles.push_back(cycle + 1);
        end

        if (ho_valid === 1'b1) begin
            check_candidate(cycle);
        end
    end

    always @(posedge pclk) begin
        cycle <= cycle + 1;
    end

    // Match each FIFO read to the next beat sent
    task automatic check_read();
        logic [127:0] data;

        data = dut.u_beat_input.u_beat_reader.fifo_entry[127:0];
        if (read_cycles.size() >= sent.size()) begin
            $display("ERROR FIFO read with no beat sent");
            errors++;
        end else if (data !== sent[read_cycles.size()].data) begin
            $display("ERROR FIFO read of %h, expected beat %0d", data, read_cycles.size());
            errors++;
        end
    endtask

    task automatic check_candidate(input int arrival);
        beat_t beat;
        int    latency;
        logic [63:0] word;

        if (expected.size() == 0) begin
            $display("ERROR unexpected candidate %h in cycle %0d", ho_data, arrival);
            errors++;
            return;
        end
        beat = expected.pop_front();
        word = {beat.flow, beat.offset, beat.hits, 6'd0, beat.eop, beat.sop};
        if (ho_data !== word) begin
            $display("ERROR candidate %h, expected %h", ho_data, word);
            errors++;
        end

        if (beat.number >= read_cycles.size()) begin
            $display("ERROR candidate of beat %0d before its FIFO read", beat.number);
            errors++;
            return;
        end
        latency = arrival - read_cycles[beat.number] + 1;
        phase_count++;
        measured++;
        if (latency > phase_worst) phase_worst = latency;
        if (latency < phase_best) phase_best = latency;
        if (latency > worst) worst = latency;
        if (latency < best) best = latency;
        if (latency > limit) begin
            $display("ERROR beat at offset %0d of flow %h took %0d cycles", beat.offset, beat.flow, latency);
            errors++;
        end
    endtask

    // Write one register, four-phase
    task automatic register_write(input logic [15:0] address, input logic [31:0] data);
        @(posedge rclk);
        reg_req <= 1'b1;
        reg_we <= 1'b1;
        reg_addr <= address;
        reg_wdata <= data;
        do @(posedge rclk); while (reg_ack !== 1'b1);
        reg_req <= 1'b0;
        do @(posedge rclk); while (reg_ack !== 1'b0);
    endtask

    // Look up the table bit of the n-gram ending at a byte
    function automatic logic hit_of(input logic [7:0] byte_now, input logic [7:0] byte_previous);
        return table_word[byte_now[3:0]][byte_previous][byte_now[7:4]];
    endfunction

    // Make a beat whose byte i has low nibble i, so that its 16 lookups
    // reach 16 banks
    function automatic beat_t make_beat(input logic sop, input logic eop, input logic [3:0] empty,
                                        input logic [23:0] flow, input logic [15:0] offset,
                                        input logic [7:0] last_byte);
        beat_t beat;
        logic [7:0] previous_byte;
        logic [15:0] lanes;

        beat.sop = sop;
        beat.eop = eop;
        beat.empty = eop ? empty : 4'd0;
        beat.flow = flow;
        beat.offset = offset;
        for (int i = 0; i < 16; i++) begin
            beat.data[8*i +: 8] = {4'($urandom_range(TABLE_ROWS_USED - 1)), 4'(i)};
        end
        lanes = eop ? 16'hffff >> beat.empty : 16'hffff;
        if (sop) lanes = lanes & 16'hfff8;
        beat.hits = '0;
        for (int i = 0; i < 16; i++) begin
            previous_byte = (i == 0) ? last_byte : beat.data[8*(i-1) +: 8];
            if (lanes[i]) beat.hits[i] = hit_of(beat.data[8*i +: 8], previous_byte);
        end
        return beat;
    endfunction

    // Send one packet at one beat per lclk cycle, then idle for a gap
    task automatic send_packet(input int beats, input int gap);
        logic [23:0] flow;
        logic [7:0]  last_byte;
        logic [3:0]  empty;
        beat_t beat;

        flow = 24'($urandom);
        last_byte = 8'd0;
        empty = 4'($urandom_range(12));
        for (int number = 0; number < beats; number++) begin
            beat = make_beat(number == 0, number == beats - 1, empty, flow, 16'(16 * number), last_byte);
            last_byte = beat.data[127:120];
            beat.number = sent.size();
            sent.push_back(beat);
            if (beat.hits != 16'd0) expected.push_back(beat);
            @(posedge lclk);
            in_valid <= 1'b1;
            in_sop <= beat.sop;
            in_eop <= beat.eop;
            in_empty <= beat.empty;
            in_flow <= beat.flow;
            in_data <= beat.data;
        end
        if (gap > 0) begin
            @(posedge lclk);
            in_valid <= 1'b0;
            repeat (gap - 1) @(posedge lclk);
        end
    endtask

    // Wait for the outstanding candidates and print the phase
    task automatic finish_phase();
        @(posedge lclk);
        in_valid <= 1'b0;
        repeat (200) @(posedge pclk);
        if (expected.size() != 0) begin
            $display("ERROR %0d candidates missing in phase %s", expected.size(), phase);
            errors++;
            expected.delete();
        end
        if (phase_count == 0) begin
            $display("ERROR no candidate measured in phase %s", phase);
            errors++;
        end else begin
            $display("phase %s: %0d beats read in %0d pclk cycles, %0d candidates, worst %0d, best %0d pclk cycles",
                     phase, read_cycles.size() - phase_reads, read_cycles[$] - phase_start,
                     phase_count, phase_worst, phase_best);
        end
        phase_worst = 0;
        phase_best = 1 << 30;
        phase_count = 0;
    endtask

    task automatic start_phase(input string name);
        phase = name;
        phase_start = cycle;
        phase_reads = read_cycles.size();
        $display("phase %s", phase);
    endtask

    initial begin
        void'($value$plusargs("limit=%d", limit));

        // Reset all three domains together, longer than each minimum
        $display("phase reset");
        repeat (6) @(posedge rclk);
        rrst_n <= 1'b1;
        prst_n <= 1'b1;
        lrst_n <= 1'b1;
        repeat (8) @(posedge rclk);

        // Take the bank from the low nibble of byte i, the bit from its
        // high nibble and the row from byte i-1
        $display("phase seeds");
        for (int k = 0; k < 4; k++) begin
            register_write(HASH_SEED + 16'(4 * k), 32'd1 << (28 + k));
        end
        for (int k = 6; k < 14; k++) begin
            register_write(HASH_SEED + 16'(4 * k), 32'd1 << (16 + k - 6));
        end
        for (int k = 14; k < 18; k++) begin
            register_write(HASH_SEED + 16'(4 * k), 32'd1 << (24 + k - 14));
        end

        // Load every word that the payload reaches, a quarter of its bits set
        $display("phase table");
        for (int bank = 0; bank < 16; bank++) begin
            for (int row = 0; row < 256; row++) begin
                table_word[bank][row] = '0;
            end
        end
        for (int bank = 0; bank < 16; bank++) begin
            for (int high = 0; high < TABLE_ROWS_USED; high++) begin
                for (int low = 0; low < 16; low++) begin
                    int row;
                    row = 16 * high + low;
                    table_word[bank][row] = {48'd0, 16'($urandom) & 16'($urandom)};
                    register_write(TABLE_ADDR, {14'd0, 4'(bank), 8'(row), 6'd0});
                    register_write(TABLE_DATA_LO, table_word[bank][row][31:0]);
                    register_write(TABLE_DATA_HI, table_word[bank][row][63:32]);
                end
            end
        end
        register_write(CONTROL, 32'd1);

        // One-beat packets into an empty pipeline
        start_phase("isolated");
        for (int number = 0; number < ISOLATED_BEATS; number++) begin
            send_packet(1, 40);
        end
        finish_phase();

        // Packets back to back at one beat per lclk cycle
        start_phase("line rate");
        for (int beats = 0; beats < LINE_RATE_BEATS; ) begin
            int length;
            length = $urandom_range(1, 12);
            send_packet(length, 0);
            beats += length;
        end
        finish_phase();

        if (read_cycles.size() != sent.size()) begin
            $display("ERROR %0d beats sent, %0d read from the FIFO", sent.size(), read_cycles.size());
            errors++;
        end

        $display("latency over %0d candidates: worst %0d, best %0d pclk cycles", measured, worst, best);
        if (errors == 0 && measured != 0) begin
            $display("LATENCY PASS worst %0d", worst);
            $finish;
        end else begin
            $display("LATENCY FAIL worst %0d, limit %0d, %0d errors", worst, limit, errors);
            $fatal(1, "latency check failed");
        end
    end

    // Stop a hung run
    initial begin
        #2ms;
        $display("LATENCY FAIL time-out in phase %s", phase);
        $fatal(1, "time-out");
    end

endmodule
