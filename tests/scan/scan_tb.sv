// Scan shift testbench

`timescale 1ps / 1ps

module scan_tb;

    logic         lclk = 1'b0;
    logic         pclk = 1'b0;
    logic         rclk = 1'b0;
    logic         tclk = 1'b0;
    logic         lrst_n = 1'b1;
    logic         prst_n = 1'b1;
    logic         rrst_n = 1'b1;
    logic         test_mode = 1'b1;
    logic         scan_en = 1'b1;
    logic         test_capture_sel = 1'b0;
    logic [7:0]   scan_in = 8'h00;
    logic [7:0]   scan_out;
    logic         in_valid = 1'b0;
    logic         in_sop = 1'b0;
    logic         in_eop = 1'b0;
    logic [3:0]   in_empty = 4'h0;
    logic [23:0]  in_flow = 24'h0;
    logic [127:0] in_data = 128'h0;
    logic         ho_credit = 1'b0;
    logic         ho_valid;
    logic [63:0]  ho_data;
    logic         reg_req = 1'b0;
    logic         reg_we = 1'b0;
    logic [15:0]  reg_addr = 16'h0;
    logic [31:0]  reg_wdata = 32'h0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;

    pollock_pfe dut (.*);

    // Run the functional clocks
    // The OCCs take scan_en through synchronizers on lclk and pclk, so both
    // must run for the OCC multiplexers to select tclk.
    always #640 lclk = ~lclk;
    always #427 pclk = ~pclk;
    always #5000 rclk = ~rclk;

    event clock_low;
    event clock_high;
    event shift_done;

    localparam int MAX_CYCLES = 1 << 16;
    logic [7:0] pattern [0:MAX_CYCLES - 1];
    int cycles;
    int result_file;
    int unknown_bits;
    string pattern_path;
    string result_path;

    initial begin
        if (!$value$plusargs("pattern=%s", pattern_path) || !$value$plusargs("result=%s", result_path)
            || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
            $display("SCAN ERROR missing or bad plusargs");
            $finish;
        end
        $readmemh(pattern_path, pattern, 0, cycles - 1);
        result_file = $fopen(result_path, "w");
        if (result_file == 0) begin
            $display("SCAN ERROR cannot write %s", result_path);
            $finish;
        end

        // Hold tclk low while the OCCs switch to it
        #40000;
        $display("shift: %0d cycles from %s", cycles, pattern_path);

        // Shift, driving scan_in and strobing scan_out while tclk is low
        // The clock monitor samples every scan clock net in each phase.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            #2500 scan_in = pattern[cycle];
            #1500 -> clock_low;
            #1000 $fwrite(result_file, "%b\n", scan_out);
            unknown_bits += $countbits(scan_out, 1'bx, 1'bz);
            tclk = 1'b1;
            #2500 -> clock_high;
            #2500 tclk = 1'b0;
            if ((cycle + 1) % 250 == 0 || cycle + 1 == cycles) begin
                $display("shift: %0d of %0d cycles, %0d unknown scan_out bits so far", cycle + 1, cycles, unknown_bits);
            end
        end

        $fclose(result_file);
        -> shift_done;
        #1000 $display("SCAN DONE");
        $finish;
    end

endmodule
