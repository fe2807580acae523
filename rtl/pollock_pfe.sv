// Pollock-PFE top

module pollock_pfe #(
    parameter int REORDER_DEPTH = 2
) (
    input  logic         lclk,
    input  logic         lrst_n,
    input  logic         in_valid,
    input  logic         in_sop,
    input  logic         in_eop,
    input  logic [3:0]   in_empty,
    input  logic [23:0]  in_flow,
    input  logic [127:0] in_data,

    input  logic         pclk,
    input  logic         prst_n,
    output logic         ho_valid,
    output logic [63:0]  ho_data,
    input  logic         ho_credit,

    input  logic         rclk,
    input  logic         rrst_n,
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [15:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    input  logic         tclk,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic         test_capture_sel,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Clocks through the OCCs and the scan clock multiplexer
    logic lclk_core;
    logic pclk_core;
    logic rclk_core;

    occ u_lclk_occ (
        .func_clk     (lclk),
        .tclk         (tclk),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .capture_this (~test_capture_sel),
        .clk_out      (lclk_core)
    );

    occ u_pclk_occ (
        .func_clk     (pclk),
        .tclk         (tclk),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .capture_this (test_capture_sel),
        .clk_out      (pclk_core)
    );

    clock_mux u_rclk_mux (
        .clk0   (rclk),
        .clk1   (tclk),
        .select (test_mode),
        .clk_out(rclk_core)
    );

    // Clock gates pass every edge while scan shifts
    logic scan_enable;

    assign scan_enable = test_mode & scan_en;

    // Reset synchronizers
    logic lrst;
    logic prst;
    logic rrst;

    reset_sync u_lrst_sync (
        .clk       (lclk_core),
        .rst_n     (lrst_n),
        .test_mode (test_mode),
        .rst       (lrst)
    );

    reset_sync u_prst_sync (
        .clk       (pclk_core),
        .rst_n     (prst_n),
        .test_mode (test_mode),
        .rst       (prst)
    );

    reset_sync u_rrst_sync (
        .clk       (rclk_core),
        .rst_n     (rrst_n),
        .test_mode (test_mode),
        .rst       (rrst)
    );

    // Register port
    logic        access_valid;
    logic        access_write;
    logic [15:0] access_address;
    logic [31:0] access_wdata;
    logic        access_done;
    logic [31:0] access_rdata;

    reg_bridge u_reg_bridge (
        .rclk           (rclk_core),
        .rrst           (rrst),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .pclk           (pclk_core),
        .prst           (prst),
        .access_valid   (access_valid),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_done    (access_done),
        .access_rdata   (access_rdata)
    );

    logic          enable;
    logic [575:0]  hash_seed;
    logic [7:0]    credit_limit;
    logic          table_request;
    logic          table_write;
    logic [17:0]   table_address;
    logic [63:0]   table_wdata;
    logic          table_done;
    logic          probe_bit;

    logic          count_beat;
    logic          count_packet;
    logic [4:0]    count_lookups;
    logic          count_written;
    logic          count_sent;
    logic [15:0]   count_dropped;
    logic          count_stall;
    logic          accepting;
    logic          packet_open;
    logic          reader_busy;
    logic          window_empty;
    logic          output_empty;

    reg_file u_reg_file (
        .pclk           (pclk_core),
        .prst           (prst),
        .access_valid   (access_valid),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_done    (access_done),
        .access_rdata   (access_rdata),
        .enable         (enable),
        .hash_seed      (hash_seed),
        .credit_limit   (credit_limit),
        .table_request  (table_request),
        .table_write    (table_write),
        .table_address  (table_address),
        .table_wdata    (table_wdata),
        .table_done     (table_done),
        .probe_bit      (probe_bit),
        .count_beat     (count_beat),
        .count_packet   (count_packet),
        .count_lookups  (count_lookups),
        .count_written  (count_written),
        .count_sent     (count_sent),
        .count_dropped  (count_dropped),
        .count_stall    (count_stall),
        .accepting      (accepting),
        .packet_open    (packet_open),
        .reader_busy    (reader_busy),
        .window_empty   (window_empty),
        .output_empty   (output_empty)
    );

    // Ingress, beat FIFO and beat reader
    logic          read_valid;
    logic [127:0]  read_data;
    logic [23:0]   read_previous;
    logic [15:0]   read_lane_mask;
    logic [47:0]   read_meta;
    logic          hash_ready;

    beat_input u_beat_input (
        .lclk           (lclk_core),
        .lrst           (lrst),
        .test_enable    (scan_enable),
        .in_valid       (in_valid),
        .in_sop         (in_sop),
        .in_eop         (in_eop),
        .in_empty       (in_empty),
        .in_flow        (in_flow),
        .in_data        (in_data),
        .pclk           (pclk_core),
        .prst           (prst),
        .enable         (enable),
        .hash_ready     (hash_ready),
        .read_valid     (read_valid),
        .read_data      (read_data),
        .read_previous  (read_previous),
        .read_lane_mask (read_lane_mask),
        .read_meta      (read_meta),
        .count_beat     (count_beat),
        .count_packet   (count_packet),
        .count_dropped  (count_dropped),
        .count_stall    (count_stall),
        .accepting      (accepting),
        .packet_open    (packet_open),
        .reader_busy    (reader_busy)
    );

    // N-gram hash
    logic [4:0]    slots_free;
    logic          hashed_valid;
    logic [287:0]  hashed_address;
    logic [15:0]   hashed_lane_mask;
    logic [47:0]   hashed_meta;

    ngram_hash u_ngram_hash (
        .pclk             (pclk_core),
        .prst             (prst),
        .hash_seed        (hash_seed),
        .read_valid       (read_valid),
        .read_data        (read_data),
        .read_previous    (read_previous),
        .read_lane_mask   (read_lane_mask),
        .read_meta        (read_meta),
        .hash_ready       (hash_ready),
        .slots_free       (slots_free),
        .hashed_valid     (hashed_valid),
        .hashed_address   (hashed_address),
        .hashed_lane_mask (hashed_lane_mask),
        .hashed_meta      (hashed_meta)
    );

    // Conflict window and table banks
    logic          retire_valid;
    logic [15:0]   retire_hits;
    logic [47:0]   retire_meta;
    logic          retire_ready;

    conflict_window #(
        .REORDER_DEPTH (REORDER_DEPTH)
    ) u_conflict_window (
        .pclk             (pclk_core),
        .prst             (prst),
        .test_enable      (scan_enable),
        .hashed_valid     (hashed_valid),
        .hashed_address   (hashed_address),
        .hashed_lane_mask (hashed_lane_mask),
        .hashed_meta      (hashed_meta),
        .slots_free       (slots_free),
        .count_lookups    (count_lookups),
        .retire_valid     (retire_valid),
        .retire_hits      (retire_hits),
        .retire_meta      (retire_meta),
        .retire_ready     (retire_ready),
        .table_request    (table_request),
        .table_write      (table_write),
        .table_address    (table_address),
        .table_wdata      (table_wdata),
        .table_done       (table_done),
        .probe_bit        (probe_bit),
        .window_empty     (window_empty)
    );

    // Candidate builder, queue and hand-off
    candidate_output u_candidate_output (
        .pclk          (pclk_core),
        .prst          (prst),
        .retire_valid  (retire_valid),
        .retire_hits   (retire_hits),
        .retire_meta   (retire_meta),
        .retire_ready  (retire_ready),
        .credit_limit  (credit_limit),
        .ho_credit     (ho_credit),
        .ho_valid      (ho_valid),
        .ho_data       (ho_data),
        .count_written (count_written),
        .count_sent    (count_sent),
        .output_empty  (output_empty)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = '0;

endmodule
