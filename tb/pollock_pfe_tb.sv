// Pollock-PFE top-level testbench

module pollock_pfe_tb;

    import pfe_tb_pkg::*;

    // Clocks and resets
    real  pclk_period = 0.853333;
    real  lclk_period = 1.28;
    real  rclk_period = 10.0;
    real  tclk_period = 10.0;

    logic pclk = 1'b0;
    logic lclk = 1'b0;
    logic rclk = 1'b0;
    logic tclk = 1'b0;
    logic lrst_n = 1'b0;
    logic prst_n = 1'b0;
    logic rrst_n = 1'b0;

    // Ports
    logic         in_valid;
    logic         in_sop;
    logic         in_eop;
    logic [3:0]   in_empty;
    logic [23:0]  in_flow;
    logic [127:0] in_data;
    logic         ho_valid;
    logic [63:0]  ho_data;
    logic         ho_credit;
    logic         reg_req;
    logic         reg_we;
    logic [15:0]  reg_addr;
    logic [31:0]  reg_wdata;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic         test_capture_sel = 1'b0;
    logic [7:0]   scan_in = '0;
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
        .tclk             (tclk),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .test_capture_sel (test_capture_sel),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    pfe_ingress_driver u_ingress (
        .lclk     (lclk),
        .in_valid (in_valid),
        .in_sop   (in_sop),
        .in_eop   (in_eop),
        .in_empty (in_empty),
        .in_flow  (in_flow),
        .in_data  (in_data)
    );

    pfe_handoff_receiver u_receiver (
        .pclk      (pclk),
        .prst_n    (prst_n),
        .ho_valid  (ho_valid),
        .ho_data   (ho_data),
        .ho_credit (ho_credit)
    );

    pfe_register_master u_registers (
        .rclk      (rclk),
        .rrst_n    (rrst_n),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata)
    );

    // Run options
    string       test_name = "workload";
    int          seed = 1;
    random_source random = new(64'h1);

    // Clock sources; each edge is placed on the ideal grid so the average period is exact
    realtime pclk_edge = 0.211;
    realtime lclk_edge = 0.377;
    realtime rclk_edge = 2.003;

    initial
        forever begin
            #(pclk_edge - $realtime);
            pclk = ~pclk;
            pclk_edge = pclk_edge + pclk_period / 2.0;
        end

    initial
        forever begin
            #(lclk_edge - $realtime);
            lclk = ~lclk;
            lclk_edge = lclk_edge + lclk_period / 2.0;
        end

    initial
        forever begin
            #(rclk_edge - $realtime);
            rclk = ~rclk;
            rclk_edge = rclk_edge + rclk_period / 2.0;
        end

    // Tester clock, low unless a shift phase runs it
    bit      tclk_running = 1'b0;
    realtime tclk_edge = 0.0;

    initial
        forever begin
            wait (tclk_running);
            tclk_edge = $realtime + tclk_period / 2.0;
            while (tclk_running || tclk) begin
                #(tclk_edge - $realtime);
                tclk = ~tclk;
                tclk_edge = tclk_edge + tclk_period / 2.0;
            end
        end

    longint pclk_cycles = 0;
    longint lclk_cycles = 0;

    always @(posedge pclk)
        pclk_cycles++;

    // Reference state: seeds, table, registers
    logic [17:0][31:0] seeds = '0;
    logic [63:0] table_word [4096];
    bit          table_known [4096];
    bit          table_flux [4096];
    logic [63:0] table_next [4096];
    bit          enable_model = 1'b0;
    bit          enable_flux = 1'b0;
    bit          enable_next = 1'b0;
    int          credit_limit = 8;
    logic [17:0] table_address_model = '0;
    logic [31:0] table_low_model = '0;
    logic [31:0] table_high_model = '0;
    bit          probe_model = 1'b0;
    longint      stall_cleared_at = 0;

    initial
        for (int w = 0; w < 4096; w++) begin
            table_word[w] = '0;
            table_known[w] = 1'b0;
            table_flux[w] = 1'b0;
            table_next[w] = '0;
        end

    // Ingress model
    candidate_scoreboard board = new();
    packet_record current = null;
    bit          ingress_open = 1'b0;
    logic [23:0] previous_bytes = '0;
    int          packets_made = 0;
    int          beats_sampled = 0;
    int          flows_made = 0;
    bit          lrst_discard = 1'b1;
    int          edges_since_release = 100;
    int          edges_since_fall = 3;
    bit          loss_window = 1'b0;
    bit          check_latency = 1'b0;
    int          latency_worst = 0;
    int          latency_checked = 0;
    bit          checks_armed = 1'b0;
    bit          verbose = 1'b0;
    bit          ingress_modelled = 1'b1;
    int          start_edges [$];

    // Workload measurement
    bit          collecting = 1'b0;
    int          collected_sequence [$];
    realtime     collected_time [$];

    function automatic logic [23:0] new_flow();
        flows_made++;
        return {8'(random.word()), 16'(flows_made)};
    endfunction

    function automatic packet_record open_record(logic [23:0] flow);
        packet_record p;
        bit accepted;
        bit optional;
        accepted = enable_model;
        optional = 1'b0;
        if (enable_flux) begin
            accepted = enable_model | enable_next;
            optional = enable_model != enable_next;
        end
        if (!accepted)
            return null;
        p = new(packets_made, flow);
        packets_made++;
        p.optional = optional;
        if (loss_window) begin
            p.may_cut = 1'b1;
            p.cut_low = 0;
            p.loss_window = 1'b1;
            p.closing_must = FLAG_LOSS;
        end
        board.queue.push_back(p);
        return p;
    endfunction

    function automatic void append_beat(packet_record p, logic sop, logic eop, logic [3:0] empty,
                                        logic [127:0] data, realtime sampled);
        logic [15:0] lanes;
        logic [15:0] must;
        logic [15:0] may;
        logic [17:0] addresses [16];
        logic [287:0] packed_addresses;
        int lookups;
        lanes = 16'hFFFF;
        if (sop)
            lanes[2:0] = 3'b000;
        if (eop)
            for (int i = 0; i < 16; i++)
                if (i > 15 - int'(empty))
                    lanes[i] = 1'b0;
        must = '0;
        may = '0;
        lookups = 0;
        packed_addresses = '0;
        for (int i = 0; i < 16; i++) begin
            logic [17:0] address;
            int word;
            bit duplicate;
            if (!lanes[i])
                continue;
            address = table_address(ngram_at(data, previous_bytes, i), seeds);
            addresses[i] = address;
            packed_addresses[18*i +: 18] = address;
            word = int'(address[17:6]);
            if (!table_known[word])
                bench_fail($sformatf("bench error: %s beat %0d lane %0d looks up table word %03h, which was never written",
                                     p.name(), p.beats(), i, word));
            if (table_flux[word]) begin
                must[i] = table_word[word][address[5:0]] & table_next[word][address[5:0]];
                may[i] = table_word[word][address[5:0]] ^ table_next[word][address[5:0]];
            end else
                must[i] = table_word[word][address[5:0]];
            duplicate = 1'b0;
            for (int k = 0; k < i; k++)
                if (lanes[k] && addresses[k] == address)
                    duplicate = 1'b1;
            if (!duplicate)
                lookups++;
        end
        p.must.push_back(must);
        p.may.push_back(may);
        p.flags.push_back((sop ? FLAG_START : 8'h00) | (eop ? FLAG_END : 8'h00));
        p.lookups.push_back(lookups);
        p.addresses.push_back(packed_addresses);
        p.sampled.push_back(sampled);
        p.sequence_number.push_back(beats_sampled);
    endfunction

    // Follow each beat as the block samples it
    always @(posedge lclk) begin
        bit window;
        lclk_cycles++;
        window = 1'b0;
        if (!lrst_n && edges_since_fall < 3) begin
            edges_since_fall++;
            window = 1'b1;
        end

        // Count the edges after a fall too, because the ingress runs until the reset takes
        // effect, so a start there can be the fourth edge after a short release
        if ((lrst_n || window) && edges_since_release < 1000)
            edges_since_release++;
        if (in_valid && ingress_modelled) begin
            beats_sampled++;
            if (verbose)
                note($sformatf("beat %0d sampled: sop %0d eop %0d empty %0d flow %06h lrst_n %0d",
                               beats_sampled, in_sop, in_eop, in_empty, in_flow, lrst_n));
            ingress_beat(in_sop, in_eop, in_empty, in_flow, in_data, $realtime, window);
        end
        if (window && edges_since_fall == 3)
            take_lrst();
    end

    // Mark a packet that lrst_n may cut from beat first onwards
    function automatic void cut_by_lrst(packet_record p, int first);
        if (!p.may_cut) begin
            p.may_cut = 1'b1;
            p.cut_low = first;
            p.closing_must = FLAG_TRUNC;
        end else begin
            if (first < p.cut_low)
                p.cut_low = first;
            p.closing_may = p.closing_may | FLAG_TRUNC;
            if (p.loss_window) begin
                p.closing_may = p.closing_may | FLAG_LOSS;
                p.closing_must = 8'h00;
            end
        end
    endfunction

    // A beat on one of the three edges after lrst_n falls may be taken or refused. The bench
    // takes the beats accepted there to be the first ones of that window, so each beat of it
    // is optional, and a start there may or may not close the packet before it.
    function automatic void ingress_beat(logic sop, logic eop, logic [3:0] empty, logic [23:0] flow,
                                         logic [127:0] data, realtime sampled, bit window);
        if (!lrst_n && !window)
            return;
        if (lrst_discard) begin
            if (sop)
                start_edges.push_back(edges_since_release);
            if (sop && edges_since_release >= 4)
                lrst_discard = 1'b0;
            else
                return;
        end
        if (!sop && !ingress_open)
            return;
        if (sop) begin
            if (ingress_open && current != null) begin
                current.closed = 1'b1;
                if (window)
                    current.end_optional = 1'b1;
            end
            ingress_open = 1'b1;
            previous_bytes = '0;
            current = open_record(flow);
            if (window && current != null)
                cut_by_lrst(current, 0);
        end
        if (current != null)
            append_beat(current, sop, eop, empty, data, sampled);
        previous_bytes = data[127:104];
        if (eop) begin
            ingress_open = 1'b0;
            if (current != null)
                current.closed = 1'b1;
            current = null;
        end
    endfunction

    // The ingress reset takes effect on the third edge after the pin falls
    function automatic void take_lrst();
        if (verbose)
            note($sformatf("lrst_n in effect, %0d beats sampled so far", beats_sampled));
        current = null;
        ingress_open = 1'b0;
        lrst_discard = 1'b1;
    endfunction

    always @(negedge lrst_n) begin
        edges_since_fall = 0;
        if (current != null)
            cut_by_lrst(current, current.beats());
    end

    always @(posedge lrst_n) begin
        if (edges_since_fall < 3) begin
            edges_since_fall = 3;
            take_lrst();
        end
        edges_since_release = 0;
    end

    // Core reset clears the registers at once and the expectations once the link has stopped
    always @(negedge prst_n) begin
        enable_model = 1'b0;
        enable_flux = 1'b0;
        seeds = '0;
        credit_limit = 8;
        u_receiver.limit = 8;
        table_address_model = '0;
        table_low_model = '0;
        table_high_model = '0;
        probe_model = 1'b0;
        current = null;
        repeat (6)
            @(negedge pclk);
        board.flush();
        stall_cleared_at = pclk_cycles;
    end

    // Scoreboard on the hand-off link
    always @(negedge pclk) begin
        while (u_receiver.words.size() > 0) begin
            logic [63:0] word;
            realtime launched;
            packet_record p;
            int beat;
            word = u_receiver.words.pop_front();
            launched = u_receiver.launched.pop_front();
            if (verbose)
                note($sformatf("word %016h (flow %06h, byte offset %0d, hits %04h, flags %02h)",
                               word, word[63:40], word[39:24], word[23:8], word[7:0]));
            if (!board.observe(word, p, beat))
                bench_fail(board.error);
            board.add(COUNT_WRITTEN, 1, 1);
            board.add(COUNT_SENT, 1, 1);
            if (beat >= 0 && check_latency) begin
                int cycles;
                cycles = int'($ceil((launched - p.sampled[beat]) / pclk_period - 0.001));
                latency_checked++;
                if (cycles > latency_worst)
                    latency_worst = cycles;
                if (launched - p.sampled[beat] > 26.0 * pclk_period + 0.001)
                    bench_fail($sformatf("%s beat %0d left %0.3f ns (%0d pclk cycles) after it was sampled, over 26 cycles",
                                         p.name(), beat, launched - p.sampled[beat], cycles));
            end
            if (beat >= 0 && collecting) begin
                collected_sequence.push_back(p.sequence_number[beat]);
                collected_time.push_back(launched);
            end
        end
        if (checks_armed && scan_out !== 8'h00)
            bench_fail($sformatf("scan_out is %02h in functional operation", scan_out));
    end

    // Register access with the reference kept in step
    task automatic read_register(logic [15:0] address, output logic [31:0] data);
        u_registers.read(address, data);
    endtask

    task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what);
        logic [31:0] data;
        u_registers.read(address, data);
        if (data !== expected)
            bench_fail($sformatf("%s: register %04h reads %08h, expected %08h", what, address, data, expected));
    endtask

    task automatic write_seeds(logic [17:0][31:0] values);
        for (int k = 0; k < 18; k++)
            u_registers.write(REG_HASH_SEED + 16'(4 * k), values[k]);
        seeds = values;
    endtask

    task automatic write_credits(int limit);
        if (enable_model)
            bench_fail("bench error: HANDOFF_CREDITS written while enabled");

        // Allow the higher limit while the write is in flight
        if (limit > credit_limit)
            u_receiver.limit = limit;
        u_registers.write(REG_HANDOFF_CREDITS, 32'(limit));
        credit_limit = limit;
        u_receiver.limit = limit;
    endtask

    // Table word write; lookups near it may see either word
    task automatic write_table_word(int word, logic [63:0] data, bit during_traffic);
        logic [17:0] address;
        address = {12'(word), 6'(random.below(64))};
        if (during_traffic) begin
            table_next[word] = data;
            table_flux[word] = 1'b1;
            #200.0;
        end
        u_registers.write(REG_TABLE_ADDR, 32'(address));
        table_address_model = address;
        u_registers.write(REG_TABLE_DATA_LO, data[31:0]);
        table_low_model = data[31:0];
        u_registers.write(REG_TABLE_DATA_HI, data[63:32]);
        table_high_model = data[63:32];
        table_word[word] = data;
        table_known[word] = 1'b1;
        table_flux[word] = 1'b0;
    endtask

    task automatic probe(logic [17:0] address);
        logic [31:0] data;
        int word;
        word = int'(address[17:6]);
        if (!table_known[word] || table_flux[word])
            bench_fail("bench error: probe of a table word that is not settled");
        u_registers.write(REG_TABLE_ADDR, 32'(address));
        table_address_model = address;
        u_registers.write(REG_PROBE, random.word());
        probe_model = table_word[word][address[5:0]];
        u_registers.read(REG_PROBE, data);
        if (data !== {31'b0, probe_model})
            bench_fail($sformatf("PROBE of table bit %05h reads %08h, expected %0d", address, data, probe_model));
    endtask

    // ENABLE write; starts near it may be taken either way
    task automatic set_enable(bit value);
        enable_next = value;
        enable_flux = 1'b1;
        #100.0;
        u_registers.write(REG_CONTROL, (random.word() & 32'hFFFF_FFFE) | 32'(value));
        enable_model = value;
        enable_flux = 1'b0;
    endtask

    // Seeds with random bank and bit fields and rows limited to 0 and row_mask
    function automatic logic [17:0][31:0] choose_seeds(logic [7:0] row_mask, bit nibble_banks);
        logic [17:0][31:0] values;
        logic [31:0] row_seed;
        row_seed = random.word();
        for (int k = 0; k < 6; k++)
            values[k] = random.word();
        for (int r = 0; r < 8; r++)
            values[6 + r] = row_mask[r] ? row_seed : 32'h0;
        for (int m = 0; m < 4; m++)
            values[14 + m] = nibble_banks ? (32'h1 << (24 + m)) : random.word();
        return values;
    endfunction

    function automatic logic [63:0] table_data(int density);
        logic [63:0] a;
        logic [63:0] b;
        a = {random.word(), random.word()};
        b = {random.word(), random.word()};
        case (density)
            25:      return a & b;
            75:      return a | b;
            100:     return '1;
            default: return a;
        endcase
    endfunction

    // Table rows 0 and row_mask of every bank
    function automatic void plan_table(logic [7:0] row_mask, int density, ref logic [63:0] plan [4096], ref bit planned [4096]);
        for (int bank = 0; bank < 16; bank++) begin
            planned[bank * 256] = 1'b1;
            plan[bank * 256] = table_data(density);
            planned[bank * 256 + int'(row_mask)] = 1'b1;
            plan[bank * 256 + int'(row_mask)] = table_data(density);
        end
    endfunction

    task automatic load_table(ref logic [63:0] plan [4096], ref bit planned [4096]);
        int words;
        words = 0;
        for (int w = 0; w < 4096; w++)
            if (planned[w]) begin
                write_table_word(w, plan[w], 1'b0);
                words++;
            end
        note($sformatf("table loaded, %0d words", words));
    endtask

    // Seeds, table and enable for a test
    task automatic set_up(logic [7:0] row_mask, bit nibble_banks, int density);
        logic [63:0] plan [4096];
        bit planned [4096];
        for (int w = 0; w < 4096; w++) begin
            plan[w] = '0;
            planned[w] = 1'b0;
        end
        write_seeds(choose_seeds(row_mask, nibble_banks));
        plan_table(row_mask, density, plan, planned);
        load_table(plan, planned);
        set_enable(1'b1);
    endtask

    // Traffic
    logic [15:0] period_pair = 16'h0000;
    logic [15:0] period_other = 16'h0000;

    function automatic logic [127:0] payload(int kind, int beat);
        logic [127:0] data;
        case (kind)
            1: data = '0;
            2: data = {16{8'hAB}};
            3: begin
                // low nibble of byte i picks the bank, one bank per offset
                int order [16];
                for (int i = 0; i < 16; i++)
                    order[i] = i;
                for (int i = 15; i > 0; i--) begin
                    int j;
                    int swap;
                    j = random.below(i + 1);
                    swap = order[i];
                    order[i] = order[j];
                    order[j] = swap;
                end
                for (int i = 0; i < 16; i++)
                    data[8*i +: 8] = {4'(random.word()), 4'(order[i])};
            end
            4: data = {8{period_pair}};
            6: data = beat[0] ? {8{period_other}} : {8{period_pair}};
            5: data = random.chance(50) ? '0 : random.beat_data();
            default: data = random.beat_data();
        endcase
        return data;
    endfunction

    function automatic void push_packet(int beats, int kind, int gap_percent);
        logic [23:0] flow;
        flow = new_flow();
        for (int j = 0; j < beats; j++) begin
            bit last;
            logic [3:0] empty;
            last = j == beats - 1;
            empty = 4'(random.word());
            u_ingress.push(j == 0, last, empty, (j == 0) ? flow : 24'(random.word()), payload(kind, j));
            if (!last && random.chance(gap_percent))
                u_ingress.push_idle(random.between(1, 3));
        end
    endfunction

    function automatic int push_traffic(int beats, int longest, int kind, int gap_percent, int packet_gap_percent);
        int sent;
        sent = 0;
        while (sent < beats) begin
            int length;
            length = random.between(1, longest);
            push_packet(length, kind, gap_percent);
            sent += length;
            if (random.chance(packet_gap_percent))
                u_ingress.push_idle(random.between(1, 6));
        end
        return sent;
    endfunction

    // Quiet point: traffic sent, link drained, every packet accounted for
    task automatic settle(string what);
        u_ingress.drain();
        repeat (60)
            @(posedge lclk);
        u_receiver.wait_quiet(400);
        if (!board.settle()) begin
            report_state(what);
            bench_fail($sformatf("%s: %s", what, board.error));
        end
    endtask

    // Registers as seen at a failure
    task automatic report_state(string what);
        logic [31:0] value;
        string text;
        u_registers.read(REG_STATUS, value);
        text = $sformatf("%s: %0d beats sampled, STATUS %08h", what, beats_sampled, value);
        for (int c = 0; c < COUNTERS; c++) begin
            u_registers.read(counter_address(c), value);
            text = {text, $sformatf(", %s %0d", counter_name(c), value)};
        end
        #200.0;
        u_registers.read(counter_address(COUNT_STALL), value);
        note($sformatf("%s, STALL_CYCLES %0d 200 ns later", text, value));
    endtask

    task automatic check_counters(string what);
        logic [31:0] value;
        for (int c = 0; c < COUNT_STALL; c++) begin
            u_registers.read(counter_address(c), value);
            if (longint'(value) < board.low[c] || longint'(value) > board.high[c])
                bench_fail($sformatf("%s: %s is %0d, expected %0d to %0d", what, counter_name(c), value,
                                     board.low[c], board.high[c]));
        end
        u_registers.read(counter_address(COUNT_STALL), value);
        if (longint'(value) > pclk_cycles - stall_cleared_at)
            bench_fail($sformatf("%s: STALL_CYCLES is %0d, more than the %0d pclk cycles since it was cleared",
                                 what, value, pclk_cycles - stall_cleared_at));
        note($sformatf("%s: counters agree (beats %0d, packets %0d, lookups %0d, candidates %0d, dropped %0d)",
                       what, board.low[COUNT_BEATS], board.low[COUNT_PACKETS], board.low[COUNT_LOOKUPS],
                       board.low[COUNT_WRITTEN], board.low[COUNT_DROPPED]));
    endtask

    task automatic clear_counter(int index);
        u_registers.write(counter_address(index), random.word());
        board.clear_counter(index);
        if (index == COUNT_STALL)
            stall_cleared_at = pclk_cycles;
    endtask

    task automatic clear_counters();
        for (int c = 0; c < COUNTERS; c++)
            clear_counter(c);
    endtask

    task automatic expect_status(logic [31:0] expected, string what);
        expect_register(REG_STATUS, expected, $sformatf("%s, STATUS", what));
    endtask

    // Power-on reset, all three together
    task automatic power_on();
        lrst_n = 1'b0;
        prst_n = 1'b0;
        rrst_n = 1'b0;
        #12.0;
        checks_armed = 1'b1;
        u_receiver.armed = 1'b1;
        #50.0;
        u_registers.armed = 1'b1;
        #40.0;
        lrst_n = 1'b1;
        #3.1;
        rrst_n = 1'b1;
        #2.3;
        prst_n = 1'b1;
        repeat (4)
            @(posedge rclk);
    endtask

    `include "pfe_tb_tests.svh"

    // Watchdog
    initial begin
        #400_000.0;
        bench_fail("watchdog: the run did not finish in 400 us");
    end

    initial begin
        real period;
        if ($value$plusargs("test=%s", test_name))
            ;
        if ($value$plusargs("seed=%d", seed))
            ;
        if ($test$plusargs("verbose"))
            verbose = 1'b1;
        if ($value$plusargs("period_ns=%f", period))
            pclk_period = period;
        random = new(64'(seed) * 64'h1000_0000_1B3 + 64'h51);
        u_receiver.random = new(64'(seed) + 64'h77);
        note($sformatf("test %s, seed %0d, pclk %0.6f ns, lclk %0.3f ns, rclk %0.3f ns",
                       test_name, seed, pclk_period, lclk_period, rclk_period));
        power_on();
        note("resets released");
        case (test_name)
            "workload":  test_workload();
            "latency":   test_latency();
            "edges":     test_edges();
            "loss":      test_loss();
            "registers": test_registers();
            "queue":     test_queue();
            "resets":    test_resets();
            "sweep":     test_sweep();
            "modes":     test_modes();
            default:     bench_fail($sformatf("unknown test %s", test_name));
        endcase
        note($sformatf("test %s done, %0d words checked, %0d packets made", test_name, board.matched_words, packets_made));
        $display("BENCH PASS");
        $finish;
    end

endmodule
