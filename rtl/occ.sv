// On-chip clock controller

module occ (
    input  logic func_clk,
    input  logic tclk,
    input  logic test_mode,
    input  logic scan_en,
    input  logic capture_this,
    output logic clk_out
);

    // Retime scan enable to the functional clock
    // The synchronizer needs no reset because it is loaded every cycle
    // and test mode settles it during shift.
    logic scan_en_sync;

    sync_2ff u_scan_en_sync (
        .clk (func_clk),
        .rst (1'b0),
        .d   (scan_en),
        .q   (scan_en_sync)
    );

    // Count cycles since scan enable fell
    // The count stops at 5. Counts 3 and 4 open the gate for the launch
    // and the capture pulse.
    logic [2:0] pulse_count;

    always_ff @(posedge func_clk) begin
        if (scan_en_sync) begin
            pulse_count <= '0;
        end else if (pulse_count != 3'd5) begin
            pulse_count <= pulse_count + 3'd1;
        end
    end

    // Open the gate for the two capture pulses
    logic pulse_window;
    logic gate_enable;
    logic gated_clk;

    assign pulse_window = capture_this & ((pulse_count == 3'd3) | (pulse_count == 3'd4));
    assign gate_enable = ~test_mode | pulse_window;

    clock_gate u_gate (
        .clk         (func_clk),
        .enable      (gate_enable),
        .test_enable (1'b0),
        .gated_clk   (gated_clk)
    );

    // Select tclk in shift
    // The select follows the synchronizer, so it changes just after a
    // functional edge while the gate is shut and the tester holds tclk low.
    logic shift_select;

    assign shift_select = test_mode & scan_en_sync;

    clock_mux u_mux (
        .clk0    (gated_clk),
        .clk1    (tclk),
        .select  (shift_select),
        .clk_out (clk_out)
    );

endmodule
