// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

    localparam real PCLK_PERIOD = 0.853333;
    localparam real LCLK_PERIOD = 1.28;
    localparam real RCLK_PERIOD = 10.0;
    localparam int LRST_CYCLES = 16;
    localparam int PRST_CYCLES = 48;
    localparam int RRST_CYCLES = 4;
    localparam int SETTLE_CYCLES = 64;

    // Register map
    localparam logic [15:0] ID = 16'h0000;
    localparam logic [15:0] CONTROL = 16'h0004;
    localparam logic [15:0] STATUS = 16'h0008;
    localparam logic [15:0] TABLE_ADDR = 16'h0010;
    localparam logic [15:0] TABLE_DATA_LO = 16'h0014;
    localparam logic [15:0] TABLE_DATA_HI = 16'h0018;

    logic         lclk = 1'b0;
    logic         lrst_n = 1'b0;
    logic         in_valid = 1'b0;
    logic         in_sop = 1'b0;
    logic         in_eop = 1'b0;
    logic [3:0]   in_empty = 4'd0;
    logic [23:0]  in_flow = 24'd0;
    logic [127:0] in_data = 128'd0;
    logic         pclk = 1'b0;
    logic         prst_n = 1'b0;
    wire          ho_valid;
    wire  [63:0]  ho_data;
    logic         ho_credit = 1'b0;
    logic         rclk = 1'b0;
    logic         rrst_n = 1'b0;
    logic         reg_req = 1'b0;
    logic         reg_we = 1'b0;
    logic [15:0]  reg_addr = 16'd0;
    logic [31:0]  reg_wdata = 32'd0;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;
    logic         tclk = 1'b0;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic         test_capture_sel = 1'b0;
    logic [7:0]   scan_in = 8'd0;
    wire  [7:0]   scan_out;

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
        .tclk             (tclk),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .test_capture_sel (test_capture_sel),
        .scan_in          (scan_in),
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

    // Check the control outputs once the first joint reset has been held
    // for its minimum lengths
    logic  checking = 1'b0;
    int    errors = 0;
    string phase = "start";

    always @(negedge pclk) begin
        if (checking && $isunknown(ho_valid)) begin
            if (errors < 10) $display("ERROR ho_valid is %b at %0.2f ns in phase %s", ho_valid, $realtime, phase);
            errors++;
        end
        if (checking && $isunknown(scan_out)) begin
            if (errors < 10) $display("ERROR scan_out is %b at %0.2f ns in phase %s", scan_out, $realtime, phase);
            errors++;
        end
    end

    always @(negedge rclk) begin
        if (checking && $isunknown(reg_ack)) begin
            if (errors < 10) $display("ERROR reg_ack is %b at %0.2f ns in phase %s", reg_ack, $realtime, phase);
            errors++;
        end
    end

    // Return every credit in the next cycle, and count the candidates
    int candidates = 0;

    always @(posedge pclk) begin
        ho_credit <= (ho_valid === 1'b1);
        if (ho_valid === 1'b1) candidates++;
    end

    // Report the data outputs without judging them
    task report_data;
        begin
            $display("  %0s: ho_valid %b, reg_ack %b, scan_out %h, %0d candidates, ho_data %0s, reg_rdata %0s",
                     phase, ho_valid, reg_ack, scan_out, candidates,
                     $isunknown(ho_data) ? "unknown" : "known",
                     $isunknown(reg_rdata) ? "unknown" : "known");
        end
    endtask

    // Perform one register access, four-phase
    task register_access(input logic write, input logic [15:0] address, input logic [31:0] data);
        int waited;
        begin
            @(posedge rclk);
            reg_req <= 1'b1;
            reg_we <= write;
            reg_addr <= address;
            reg_wdata <= data;
            waited = 0;
            do begin
                @(posedge rclk);
                waited++;
            end while (reg_ack !== 1'b1 && waited < 40);
            if (reg_ack !== 1'b1) begin
                $display("ERROR no acknowledge for an access to %h in phase %s", address, phase);
                errors++;
            end
            if (!write) $display("  read %h: %h", address, reg_rdata);
            reg_req <= 1'b0;
            waited = 0;
            do begin
                @(posedge rclk);
                waited++;
            end while (reg_ack !== 1'b0 && waited < 40);
        end
    endtask

    // Send packets of five beats at one beat per lclk cycle
    logic traffic = 1'b0;
    int   beat_number = 0;

    always @(posedge lclk) begin
        if (traffic) begin
            in_valid <= 1'b1;
            in_sop <= (beat_number % 5) == 0;
            in_eop <= (beat_number % 5) == 4;
            in_empty <= 4'(beat_number);
            in_flow <= 24'(beat_number);
            in_data <= {4{32'(beat_number * 32'h9e3779b9)}};
            beat_number++;
        end else begin
            in_valid <= 1'b0;
        end
    end

    // Hold the reset pins low for their minimum lengths in their own clocks
    task hold_lrst;
        begin
            @(posedge lclk);
            lrst_n <= 1'b0;
            repeat (LRST_CYCLES) @(posedge lclk);
            lrst_n <= 1'b1;
        end
    endtask

    task hold_prst;
        begin
            @(posedge pclk);
            prst_n <= 1'b0;
            repeat (PRST_CYCLES) @(posedge pclk);
            prst_n <= 1'b1;
        end
    endtask

    task hold_rrst;
        begin
            @(posedge rclk);
            rrst_n <= 1'b0;
            repeat (RRST_CYCLES) @(posedge rclk);
            rrst_n <= 1'b1;
        end
    endtask

    task settle;
        begin
            repeat (SETTLE_CYCLES) @(posedge pclk);
            repeat (4) @(posedge rclk);
        end
    endtask

    initial begin
        // All three together from the unknown start. The pins are low from
        // time zero, so each length counts from the first edge of its clock.
        phase = "all resets";
        $display("phase %s", phase);
        fork
            begin
                repeat (LRST_CYCLES) @(posedge lclk);
                lrst_n <= 1'b1;
            end
            begin
                repeat (PRST_CYCLES) @(posedge pclk);
                prst_n <= 1'b1;
            end
            begin
                repeat (RRST_CYCLES) @(posedge rclk);
                rrst_n <= 1'b1;
            end
        join
        checking = 1'b1;
        settle;
        report_data;
        register_access(1'b0, ID, 32'd0);
        register_access(1'b0, STATUS, 32'd0);

        // With every seed at zero, every n-gram reads bit 0 of word 0 in
        // bank 0, so setting that bit alone makes every beat a candidate.
        register_access(1'b1, TABLE_ADDR, 32'd0);
        register_access(1'b1, TABLE_DATA_LO, 32'd1);
        register_access(1'b1, TABLE_DATA_HI, 32'd0);
        register_access(1'b1, CONTROL, 32'd1);
        report_data;

        // Each reset alone, in mid-traffic
        phase = "traffic";
        $display("phase %s", phase);
        traffic = 1'b1;
        repeat (100) @(posedge lclk);
        report_data;

        phase = "lrst_n alone";
        $display("phase %s", phase);
        hold_lrst;
        settle;
        register_access(1'b0, STATUS, 32'd0);
        repeat (100) @(posedge lclk);
        report_data;

        phase = "prst_n alone";
        $display("phase %s", phase);
        hold_prst;
        settle;
        register_access(1'b0, STATUS, 32'd0);
        register_access(1'b1, CONTROL, 32'd1);
        repeat (100) @(posedge lclk);
        report_data;

        phase = "rrst_n alone";
        $display("phase %s", phase);
        hold_rrst;
        settle;
        register_access(1'b0, STATUS, 32'd0);
        repeat (100) @(posedge lclk);
        report_data;

        // All three again, overlapping in mid-traffic
        phase = "all resets again";
        $display("phase %s", phase);
        fork
            hold_lrst;
            hold_prst;
            hold_rrst;
        join
        traffic = 1'b0;
        settle;
        register_access(1'b0, STATUS, 32'd0);
        report_data;

        if (candidates == 0) begin
            $display("ERROR no candidate was sent");
            errors++;
        end

        if (errors == 0) begin
            $display("XCHECK PASS");
            $finish;
        end else begin
            $display("XCHECK FAIL %0d unknown control outputs or lost accesses", errors);
            $fatal(1);
        end
    end

    // Stop a hung run
    initial begin
        #200000;
        $display("XCHECK FAIL time-out in phase %s", phase);
        $fatal(1);
    end

endmodule
