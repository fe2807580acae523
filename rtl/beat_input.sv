// Ingress, beat FIFO and beat reader

module beat_input #(
    parameter int FIFO_DEPTH = 16
) (
    input  logic         lclk,
    input  logic         lrst,
    input  logic         test_enable,
    input  logic         in_valid,
    input  logic         in_sop,
    input  logic         in_eop,
    input  logic [3:0]   in_empty,
    input  logic [23:0]  in_flow,
    input  logic [127:0] in_data,

    input  logic         pclk,
    input  logic         prst,
    input  logic         enable,
    input  logic         hash_ready,
    output logic         read_valid,
    output logic [127:0] read_data,
    output logic [23:0]  read_previous,
    output logic [15:0]  read_lane_mask,
    output logic [47:0]  read_meta,

    output logic         count_beat,
    output logic         count_packet,
    output logic [15:0]  count_dropped,
    output logic         count_stall,
    output logic         accepting,
    output logic         packet_open,
    output logic         reader_busy
);

    logic         fifo_full;
    logic         fifo_zeroing;
    logic         fifo_write;
    logic [159:0] write_entry;
    logic         drop;
    logic         fifo_read;
    logic         fifo_ready;
    logic [159:0] fifo_entry;
    logic         fifo_flushing;

    ingress u_ingress (
        .lclk         (lclk),
        .lrst         (lrst),
        .in_valid     (in_valid),
        .in_sop       (in_sop),
        .in_eop       (in_eop),
        .in_empty     (in_empty),
        .in_flow      (in_flow),
        .in_data      (in_data),
        .fifo_full    (fifo_full),
        .fifo_zeroing (fifo_zeroing),
        .fifo_write   (fifo_write),
        .write_entry  (write_entry),
        .drop         (drop)
    );

    beat_fifo #(
        .DEPTH (FIFO_DEPTH)
    ) u_beat_fifo (
        .lclk        (lclk),
        .lrst        (lrst),
        .test_enable (test_enable),
        .write       (fifo_write),
        .write_entry (write_entry),
        .full        (fifo_full),
        .zeroing     (fifo_zeroing),
        .pclk        (pclk),
        .prst        (prst),
        .read        (fifo_read),
        .read_ready  (fifo_ready),
        .read_entry  (fifo_entry),
        .flushing    (fifo_flushing)
    );

    drop_counter u_drop_counter (
        .lclk          (lclk),
        .drop          (drop),
        .clear         (fifo_zeroing),
        .pclk          (pclk),
        .prst          (prst),
        .hold          (fifo_flushing),
        .count_dropped (count_dropped)
    );

    beat_reader u_beat_reader (
        .pclk           (pclk),
        .prst           (prst),
        .enable         (enable),
        .hash_ready     (hash_ready),
        .fifo_ready     (fifo_ready),
        .fifo_entry     (fifo_entry),
        .fifo_read      (fifo_read),
        .read_valid     (read_valid),
        .read_data      (read_data),
        .read_previous  (read_previous),
        .read_lane_mask (read_lane_mask),
        .read_meta      (read_meta),
        .count_beat     (count_beat),
        .count_packet   (count_packet),
        .count_stall    (count_stall),
        .accepting      (accepting),
        .packet_open    (packet_open),
        .reader_busy    (reader_busy)
    );

endmodule
