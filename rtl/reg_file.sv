// Register file

module reg_file (
    input  logic         pclk,
    input  logic         prst,

    input  logic         access_valid,
    input  logic         access_write,
    input  logic [15:0]  access_address,
    input  logic [31:0]  access_wdata,
    output logic         access_done,
    output logic [31:0]  access_rdata,

    output logic         enable,
    output logic [575:0] hash_seed,
    output logic [7:0]   credit_limit,

    output logic         table_request,
    output logic         table_write,
    output logic [17:0]  table_address,
    output logic [63:0]  table_wdata,
    input  logic         table_done,
    input  logic         probe_bit,

    input  logic         count_beat,
    input  logic         count_packet,
    input  logic [4:0]   count_lookups,
    input  logic         count_written,
    input  logic         count_sent,
    input  logic [15:0]  count_dropped,
    input  logic         count_stall,

    input  logic         accepting,
    input  logic         packet_open,
    input  logic         reader_busy,
    input  logic         window_empty,
    input  logic         output_empty
);

    // Word indices of the register map
    localparam logic [13:0] ID_INDEX = 14'h00;
    localparam logic [13:0] CONTROL_INDEX = 14'h01;
    localparam logic [13:0] STATUS_INDEX = 14'h02;
    localparam logic [13:0] CREDITS_INDEX = 14'h03;
    localparam logic [13:0] TABLE_ADDR_INDEX = 14'h04;
    localparam logic [13:0] TABLE_DATA_LO_INDEX = 14'h05;
    localparam logic [13:0] TABLE_DATA_HI_INDEX = 14'h06;
    localparam logic [13:0] PROBE_INDEX = 14'h07;
    localparam logic [13:0] SEED_INDEX = 14'h08;
    localparam logic [13:0] COUNTER_INDEX = 14'h20;

    localparam int SEEDS = 18;
    localparam int COUNTERS = 7;
    localparam logic [31:0] ID_VALUE = 32'h5046_4531;

    // Take one access at a time
    // An access stays valid until the cycle after its done pulse, and a
    // table access waits for the window, so both block a second take.
    logic [13:0] index;
    logic        accept;
    logic        write_accept;
    logic        table_start;
    logic        probe_start;

    assign index = access_address[15:2];
    assign accept = access_valid & ~access_done & ~table_request;
    assign write_accept = accept & access_write;
    assign table_start = write_accept & (index == TABLE_DATA_HI_INDEX);
    assign probe_start = write_accept & (index == PROBE_INDEX);

    // Control and table registers
    logic [31:0] table_data_low;
    logic [31:0] table_data_high;
    logic        probe_value;

    always_ff @(posedge pclk) begin
        if (prst) begin
            enable <= 1'b0;
            credit_limit <= 8'd8;
            table_address <= '0;
            table_data_low <= '0;
            table_data_high <= '0;
        end else if (write_accept) begin
            case (index)
                CONTROL_INDEX: enable <= access_wdata[0];
                CREDITS_INDEX: if (!enable) credit_limit <= access_wdata[7:0];
                TABLE_ADDR_INDEX: table_address <= access_wdata[17:0];
                TABLE_DATA_LO_INDEX: table_data_low <= access_wdata;
                TABLE_DATA_HI_INDEX: table_data_high <= access_wdata;
                default: ;
            endcase
        end
    end

    assign table_wdata = {table_data_high, table_data_low};

    // Hold a table write or probe until the window answers
    always_ff @(posedge pclk) begin
        if (prst) begin
            table_request <= 1'b0;
            probe_value <= 1'b0;
        end else if (table_request) begin
            if (table_done) begin
                table_request <= 1'b0;
                if (!table_write) probe_value <= probe_bit;
            end
        end else if (table_start | probe_start) begin
            table_request <= 1'b1;
        end
    end

    always_ff @(posedge pclk) begin
        if (table_start | probe_start) begin
            table_write <= table_start;
        end
    end

    // Hash seeds
    always_ff @(posedge pclk) begin
        for (int seed = 0; seed < SEEDS; seed++) begin
            if (prst) begin
                hash_seed[32 * seed +: 32] <= '0;
            end else if (write_accept && index == SEED_INDEX + 14'(seed)) begin
                hash_seed[32 * seed +: 32] <= access_wdata;
            end
        end
    end

    // Event counters
    // A write clears the counter, and an event in the same cycle is lost.
    // Each counter is a register of its own name, so that the netlist keeps
    // the RTL's register names for the equivalence check.
    logic [31:0] beat_count;
    logic [31:0] packet_count;
    logic [31:0] lookup_count;
    logic [31:0] written_count;
    logic [31:0] sent_count;
    logic [31:0] dropped_count;
    logic [31:0] stall_count;
    logic [COUNTERS-1:0] clear_count;

    for (genvar number = 0; number < COUNTERS; number++) begin : g_clear
        assign clear_count[number] = prst
            | (write_accept & (index == COUNTER_INDEX + 14'(number)));
    end

    always_ff @(posedge pclk) begin
        beat_count <= clear_count[0] ? '0 : beat_count + {31'd0, count_beat};
        packet_count <= clear_count[1] ? '0 : packet_count + {31'd0, count_packet};
        lookup_count <= clear_count[2] ? '0 : lookup_count + {27'd0, count_lookups};
        written_count <= clear_count[3] ? '0 : written_count + {31'd0, count_written};
        sent_count <= clear_count[4] ? '0 : sent_count + {31'd0, count_sent};
        dropped_count <= clear_count[5] ? '0 : dropped_count + {16'd0, count_dropped};
        stall_count <= clear_count[6] ? '0 : stall_count + {31'd0, count_stall};
    end

    // Select the read value
    logic        idle;
    logic [31:0] read_value;

    assign idle = ~packet_open & ~reader_busy & window_empty & output_empty;

    always_comb begin
        read_value = '0;
        case (index)
            ID_INDEX: read_value = ID_VALUE;
            CONTROL_INDEX: read_value = {31'd0, enable};
            STATUS_INDEX: read_value = {29'd0, packet_open, idle, accepting};
            CREDITS_INDEX: read_value = {24'd0, credit_limit};
            TABLE_ADDR_INDEX: read_value = {14'd0, table_address};
            TABLE_DATA_LO_INDEX: read_value = table_data_low;
            TABLE_DATA_HI_INDEX: read_value = table_data_high;
            PROBE_INDEX: read_value = {31'd0, probe_value};
            default: ;
        endcase
        for (int seed = 0; seed < SEEDS; seed++) begin
            if (index == SEED_INDEX + 14'(seed)) read_value = hash_seed[32 * seed +: 32];
        end
        case (index)
            COUNTER_INDEX + 14'd0: read_value = beat_count;
            COUNTER_INDEX + 14'd1: read_value = packet_count;
            COUNTER_INDEX + 14'd2: read_value = lookup_count;
            COUNTER_INDEX + 14'd3: read_value = written_count;
            COUNTER_INDEX + 14'd4: read_value = sent_count;
            COUNTER_INDEX + 14'd5: read_value = dropped_count;
            COUNTER_INDEX + 14'd6: read_value = stall_count;
            default: ;
        endcase
    end

    // Answer the access
    always_ff @(posedge pclk) begin
        if (prst) begin
            access_done <= 1'b0;
        end else begin
            access_done <= (accept & ~table_start & ~probe_start) | (table_request & table_done);
        end
    end

    always_ff @(posedge pclk) begin
        if (accept) begin
            access_rdata <= read_value;
        end
    end

endmodule
