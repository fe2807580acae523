// Beat reader

module beat_reader (
    input  logic         pclk,
    input  logic         prst,
    input  logic         enable,
    input  logic         hash_ready,

    input  logic         fifo_ready,
    input  logic [159:0] fifo_entry,
    output logic         fifo_read,

    output logic         read_valid,
    output logic [127:0] read_data,
    output logic [23:0]  read_previous,
    output logic [15:0]  read_lane_mask,
    output logic [47:0]  read_meta,

    output logic         count_beat,
    output logic         count_packet,
    output logic         count_stall,
    output logic         accepting,
    output logic         packet_open,
    output logic         reader_busy
);

    // Split the entry
    logic [127:0] entry_data;
    logic [23:0]  entry_flow;
    logic [3:0]   entry_empty;
    logic         entry_sop;
    logic         entry_eop;
    logic         entry_loss;
    logic         entry_truncated;

    assign entry_data      = fifo_entry[127:0];
    assign entry_flow      = fifo_entry[151:128];
    assign entry_empty     = fifo_entry[155:152];
    assign entry_sop       = fifo_entry[156];
    assign entry_eop       = fifo_entry[157];
    assign entry_loss      = fifo_entry[158];
    assign entry_truncated = fifo_entry[159];

    // Read only when the read stage can pass its beat on
    logic room;

    assign room = ~read_valid | hash_ready;

    // Stay busy for the first cycle of a beat in the hash register, because
    // the conflict window registers its empty flag and sees the beat a cycle
    // later.
    logic handed_on;

    always_ff @(posedge pclk) begin
        if (prst) begin
            handed_on <= 1'b0;
        end else begin
            handed_on <= read_valid & hash_ready;
        end
    end

    assign reader_busy = read_valid | handed_on;

    // Decide what the head entry does. A start with a gap mark while a
    // packet is open stays in the FIFO for one cycle, while the closing
    // candidate goes out in its place.
    logic active;
    logic closing;
    logic start;
    logic accept_start;
    logic continue_beat;
    logic emit_beat;
    logic emit;

    logic gap_start;
    logic take;

    assign gap_start     = entry_sop & (entry_loss | entry_truncated) & packet_open;
    assign take          = fifo_ready & room & ~gap_start;
    assign active        = fifo_ready & room & ~prst;
    assign closing       = active & gap_start;
    assign fifo_read     = take & ~prst;
    assign start         = fifo_read & entry_sop;
    assign accept_start  = start & enable;
    assign continue_beat = fifo_read & ~entry_sop & packet_open;
    assign emit_beat     = accept_start | continue_beat;
    assign emit          = emit_beat | closing;

    // Packet state
    logic [23:0] packet_flow;
    logic [11:0] beat_index;

    always_ff @(posedge pclk) begin
        if (prst) begin
            packet_open <= 1'b0;
        end else if (closing) begin
            packet_open <= 1'b0;
        end else if (start) begin
            packet_open <= enable & ~entry_eop;
        end else if (continue_beat & entry_eop) begin
            packet_open <= 1'b0;
        end
    end

    always_ff @(posedge pclk) begin
        if (prst) begin
            accepting <= 1'b0;
        end else if (start) begin
            accepting <= enable;
        end
    end

    always_ff @(posedge pclk) begin
        if (accept_start) begin
            packet_flow <= entry_flow;
            beat_index  <= 12'd1;
        end else if (continue_beat) begin
            beat_index  <= beat_index + 12'd1;
        end
    end

    // Beat data and the last three bytes of the beat before it. The load
    // leaves out the reset, which only read_valid needs, to keep the reset
    // tree off the enable of these 152 flops.
    always_ff @(posedge pclk) begin
        if (take) begin
            read_data     <= entry_data;
            read_previous <= read_data[127:104];
        end
    end

    // Lane mask and descriptor
    logic [15:0] end_mask;

    assign end_mask = entry_eop ? 16'hffff >> entry_empty : 16'hffff;

    always_ff @(posedge pclk) begin
        if (!room) begin
            read_lane_mask <= read_lane_mask;
            read_meta      <= read_meta;
        end else if (closing) begin
            read_lane_mask <= '0;
            read_meta      <= {4'b0, entry_truncated, entry_loss, 2'b0, beat_index, 4'b0, packet_flow};
        end else if (entry_sop) begin
            read_lane_mask <= end_mask & 16'hfff8;
            read_meta      <= {6'b0, entry_eop, 1'b1, 16'd0, entry_flow};
        end else begin
            read_lane_mask <= end_mask;
            read_meta      <= {6'b0, entry_eop, 1'b0, beat_index, 4'b0, packet_flow};
        end
    end

    always_ff @(posedge pclk) begin
        if (prst) begin
            read_valid <= 1'b0;
        end else if (room) begin
            read_valid <= emit;
        end
    end

    // Counter events
    always_ff @(posedge pclk) begin
        if (prst) begin
            count_beat   <= 1'b0;
            count_packet <= 1'b0;
            count_stall  <= 1'b0;
        end else begin
            count_beat   <= emit_beat;
            count_packet <= accept_start;
            count_stall  <= fifo_ready & ~room;
        end
    end

endmodule
