// Pollock-PFE testbench package

package pfe_tb_pkg;

    // Register map
    localparam logic [15:0] REG_ID                 = 16'h0000;
    localparam logic [15:0] REG_CONTROL            = 16'h0004;
    localparam logic [15:0] REG_STATUS             = 16'h0008;
    localparam logic [15:0] REG_HANDOFF_CREDITS    = 16'h000C;
    localparam logic [15:0] REG_TABLE_ADDR         = 16'h0010;
    localparam logic [15:0] REG_TABLE_DATA_LO      = 16'h0014;
    localparam logic [15:0] REG_TABLE_DATA_HI      = 16'h0018;
    localparam logic [15:0] REG_PROBE              = 16'h001C;
    localparam logic [15:0] REG_HASH_SEED          = 16'h0020;
    localparam logic [15:0] REG_BEATS              = 16'h0080;
    localparam logic [15:0] REG_PACKETS            = 16'h0084;
    localparam logic [15:0] REG_LOOKUPS            = 16'h0088;
    localparam logic [15:0] REG_CANDIDATES_WRITTEN = 16'h008C;
    localparam logic [15:0] REG_CANDIDATES_SENT    = 16'h0090;
    localparam logic [15:0] REG_BEATS_DROPPED      = 16'h0094;
    localparam logic [15:0] REG_STALL_CYCLES       = 16'h0098;

    localparam logic [31:0] ID_VALUE = 32'h50464531;

    // Candidate flags
    localparam logic [7:0] FLAG_START = 8'h01;
    localparam logic [7:0] FLAG_END   = 8'h02;
    localparam logic [7:0] FLAG_LOSS  = 8'h04;
    localparam logic [7:0] FLAG_TRUNC = 8'h08;

    // Counter indices
    localparam int COUNT_BEATS   = 0;
    localparam int COUNT_PACKETS = 1;
    localparam int COUNT_LOOKUPS = 2;
    localparam int COUNT_WRITTEN = 3;
    localparam int COUNT_SENT    = 4;
    localparam int COUNT_DROPPED = 5;
    localparam int COUNT_STALL   = 6;
    localparam int COUNTERS      = 7;

    function automatic logic [15:0] counter_address(int index);
        return REG_BEATS + 16'(4 * index);
    endfunction

    function automatic string counter_name(int index);
        case (index)
            COUNT_BEATS:   return "BEATS";
            COUNT_PACKETS: return "PACKETS";
            COUNT_LOOKUPS: return "LOOKUPS";
            COUNT_WRITTEN: return "CANDIDATES_WRITTEN";
            COUNT_SENT:    return "CANDIDATES_SENT";
            COUNT_DROPPED: return "BEATS_DROPPED";
            default:       return "STALL_CYCLES";
        endcase
    endfunction

    // Verdict
    function automatic void bench_fail(string reason);
        $display("[%0t] BENCH FAIL %s", $time, reason);
        $finish;
    endfunction

    function automatic void note(string text);
        $display("[%12.3f ns] %s", $realtime, text);
    endfunction

    // Pseudo-random source, independent of the simulator's own
    class random_source;
        bit [63:0] state;

        function new(bit [63:0] seed);
            state = seed ^ 64'h9E37_79B9_7F4A_7C15;
            if (state == 0)
                state = 64'h1;
            repeat (8)
                void'(next());
        endfunction

        function bit [63:0] next();
            bit [63:0] value;
            state = state ^ (state >> 12);
            state = state ^ (state << 25);
            state = state ^ (state >> 27);
            value = state * 64'h2545_F491_4F6C_DD1D;
            return value;
        endfunction

        function bit [31:0] word();
            bit [63:0] value;
            value = next();
            return value[63:32];
        endfunction

        function int below(int limit);
            if (limit <= 1)
                return 0;
            return int'(word() % 32'(limit));
        endfunction

        function int between(int low, int high);
            return low + below(high - low + 1);
        endfunction

        function bit chance(int percent);
            return below(100) < percent;
        endfunction

        function bit [127:0] beat_data();
            return {word(), word(), word(), word()};
        endfunction
    endclass

    // H3 table address of one n-gram
    function automatic logic [17:0] table_address(logic [31:0] ngram, logic [17:0][31:0] seeds);
        logic [17:0] address;
        for (int k = 0; k < 18; k++)
            address[k] = ^(ngram & seeds[k]);
        return address;
    endfunction

    // N-gram ending at byte offset i, bytes below 0 from the previous beat
    function automatic logic [31:0] ngram_at(logic [127:0] data, logic [23:0] previous, int i);
        logic [7:0] bytes [19];
        for (int b = 0; b < 3; b++)
            bytes[b] = previous[8*b +: 8];
        for (int b = 0; b < 16; b++)
            bytes[b + 3] = data[8*b +: 8];
        return {bytes[i + 3], bytes[i + 2], bytes[i + 1], bytes[i]};
    endfunction

    // Expected outcome of one packet as the core should see it
    class packet_record;
        int          id;
        logic [23:0] flow;
        logic [15:0] must [$];
        logic [15:0] may [$];
        logic [7:0]  flags [$];
        int          lookups [$];
        logic [287:0] addresses [$];
        realtime     sampled [$];
        int          sequence_number [$];
        bit          closed;
        bit          optional;
        int          cut_low;
        bit          may_cut;
        bit          end_optional;
        bit          loss_window;
        logic [7:0]  closing_must;
        logic [7:0]  closing_may;
        logic [7:0]  closing_flags;
        int          next_beat;
        bit          seen;

        function new(int number, logic [23:0] flow_tag);
            id = number;
            flow = flow_tag;
            closed = 0;
            optional = 0;
            cut_low = 0;
            may_cut = 0;
            end_optional = 0;
            loss_window = 0;
            closing_must = 0;
            closing_may = 0;
            closing_flags = 0;
            next_beat = 0;
            seen = 0;
        endfunction

        function int beats();
            return must.size();
        endfunction

        function string name();
            return $sformatf("packet %0d (flow %06h, %0d beats)", id, flow, must.size());
        endfunction
    endclass

    // Ordered candidate checker with counter bookkeeping
    class candidate_scoreboard;
        packet_record queue [$];
        longint       low [COUNTERS];
        longint       high [COUNTERS];
        int           matched_words;
        int           closings;
        int           words_before_first_loss;
        string        error;

        function new();
            clear_all();
            matched_words = 0;
            closings = 0;
            words_before_first_loss = -1;
        endfunction

        function void clear_all();
            for (int c = 0; c < COUNTERS; c++) begin
                low[c] = 0;
                high[c] = 0;
            end
        endfunction

        function void clear_counter(int index);
            low[index] = 0;
            high[index] = 0;
        endfunction

        function void add(int index, longint at_least, longint at_most);
            low[index] += at_least;
            high[index] += at_most;
        endfunction

        // Beats j >= from and < to that must have given a candidate
        function int first_required(packet_record p, int from, int to);
            for (int j = from; j < to; j++)
                if (p.must[j] != 0)
                    return j;
            return -1;
        endfunction

        // Account for a packet whose accepted beat count lies in [accepted_low, accepted_high]
        function void account(packet_record p, int accepted_low, int accepted_high);
            longint lookups_low;
            longint lookups_high;
            lookups_low = 0;
            lookups_high = 0;
            for (int j = 0; j < accepted_high; j++) begin
                if (j < accepted_low)
                    lookups_low += p.lookups[j];
                lookups_high += p.lookups[j];
            end
            add(COUNT_BEATS, accepted_low, accepted_high);
            add(COUNT_PACKETS, (accepted_low > 0) ? 1 : 0, (accepted_high > 0) ? 1 : 0);
            add(COUNT_LOOKUPS, lookups_low, lookups_high);
            if (p.loss_window)
                add(COUNT_DROPPED, p.beats() - accepted_high, p.beats() - accepted_low);
        endfunction

        // Retire the oldest packet when it can give no further candidate
        function bit retire_front();
            packet_record p;
            int required;
            p = queue[0];
            required = first_required(p, p.next_beat, p.beats());
            if (p.seen) begin
                if (!p.closed) begin
                    error = $sformatf("%s was cut after beat %0d but no closing candidate came", p.name(), p.next_beat - 1);
                    return 0;
                end
                if (required >= 0) begin
                    error = $sformatf("%s beat %0d (byte offset %0d) gave no candidate, expected hit mask %04h",
                                      p.name(), required, 16 * required, p.must[required]);
                    if (p.may_cut)
                        error = {error, ", nor a closing candidate"};
                    return 0;
                end
                account(p, p.beats(), p.beats());
            end else begin
                if (required >= 0 && !(p.optional || (p.may_cut && p.cut_low == 0))) begin
                    error = $sformatf("%s beat %0d (byte offset %0d) gave no candidate, expected hit mask %04h",
                                      p.name(), required, 16 * required, p.must[required]);
                    return 0;
                end
                if (required >= 0)
                    account(p, 0, 0);
                else if (p.optional || (p.may_cut && p.cut_low == 0))
                    account(p, 0, p.beats());
                else if (!p.closed) begin
                    error = $sformatf("%s was cut but no closing candidate came", p.name());
                    return 0;
                end else
                    account(p, p.beats(), p.beats());
            end
            void'(queue.pop_front());
            return 1;
        endfunction

        // Beat index j >= from whose byte offset modulo 65536 is offset
        function int beat_of(logic [15:0] offset, int from);
            int j;
            j = int'(offset[15:4]);
            while (j < from)
                j += 4096;
            return j;
        endfunction

        function bit try_beat(packet_record p, logic [15:0] offset, logic [15:0] mask, logic [7:0] flags,
                              output int beat);
            int j;
            beat = -1;
            if (offset[3:0] != 0)
                return 0;
            j = beat_of(offset, p.next_beat);
            if (j >= p.beats())
                return 0;
            if (first_required(p, p.next_beat, j) >= 0)
                return 0;
            if ((mask & p.must[j]) != p.must[j] || (mask & ~(p.must[j] | p.may[j])) != 0)
                return 0;
            if (flags != p.flags[j])
                return 0;
            p.next_beat = j + 1;
            p.seen = 1;
            beat = j;
            return 1;
        endfunction

        function bit try_closing(packet_record p, logic [15:0] offset, logic [7:0] flags);
            int j;
            if (!p.may_cut || offset[3:0] != 0)
                return 0;
            if ((flags & p.closing_must) != p.closing_must || (flags & ~(p.closing_must | p.closing_may)) != 0)
                return 0;
            j = beat_of(offset, (p.next_beat > 1) ? p.next_beat : 1);
            if (j < p.cut_low || j > p.beats())
                return 0;
            if (j == p.beats() && p.closed && !p.end_optional)
                return 0;
            if (first_required(p, p.next_beat, j) >= 0)
                return 0;
            p.closing_flags = flags;
            account(p, j, j);
            void'(queue.pop_front());
            return 1;
        endfunction

        // Lanes whose hit differs from the reference, with their table addresses
        function string describe_lanes(packet_record p, logic [15:0] offset, logic [15:0] mask);
            string text;
            int j;
            text = "";
            if (p.flow != word_flow || offset[3:0] != 0)
                return text;
            j = beat_of(offset, p.next_beat);
            if (j >= p.beats())
                return text;
            for (int i = 0; i < 16; i++)
                if (mask[i] != p.must[j][i] && !p.may[j][i])
                    text = {text, $sformatf(", lane %0d address %05h expected %0d", i, p.addresses[j][18*i +: 18], p.must[j][i])};
            return text;
        endfunction

        logic [23:0] word_flow;

        // Match one word from the hand-off link; returns the packet and beat, or beat -1 for a closing
        function bit observe(logic [63:0] word, output packet_record matched, output int beat);
            logic [23:0] flow;
            logic [15:0] offset;
            logic [15:0] mask;
            logic [7:0]  flags;
            bit closing;
            flow = word[63:40];
            word_flow = flow;
            offset = word[39:24];
            mask = word[23:8];
            flags = word[7:0];
            matched = null;
            beat = -1;
            closing = (flags & (FLAG_LOSS | FLAG_TRUNC)) != 0;
            if (flags[7:4] != 0) begin
                error = $sformatf("candidate %016h has flag bits 7:4 set", word);
                return 0;
            end
            if (closing && (mask != 0 || (flags & (FLAG_START | FLAG_END)) != 0)) begin
                error = $sformatf("closing candidate %016h must have a zero hit mask and no start or end flag", word);
                return 0;
            end
            if (!closing && mask == 0) begin
                error = $sformatf("candidate %016h has neither hits nor a loss or truncation flag", word);
                return 0;
            end
            while (queue.size() > 0) begin
                packet_record p;
                p = queue[0];
                if (p.flow == flow) begin
                    if (closing) begin
                        if (try_closing(p, offset, flags)) begin
                            if ((flags & FLAG_LOSS) != 0 && words_before_first_loss < 0)
                                words_before_first_loss = matched_words;
                            matched_words++;
                            closings++;
                            matched = p;
                            return 1;
                        end
                    end else if (try_beat(p, offset, mask, flags, beat)) begin
                        matched_words++;
                        matched = p;
                        return 1;
                    end
                end
                if (!retire_front()) begin
                    error = $sformatf("%s; instead came candidate %016h (flow %06h, byte offset %0d, hits %04h, flags %02h)%s",
                                      error, word, flow, offset, mask, flags, describe_lanes(p, offset, mask));
                    return 0;
                end
            end
            error = $sformatf("unexpected candidate %016h (flow %06h, byte offset %0d, hits %04h, flags %02h)",
                              word, flow, offset, mask, flags);
            return 0;
        endfunction

        // Retire every packet at a quiet point; none may owe a candidate
        function bit settle();
            while (queue.size() > 0)
                if (!retire_front())
                    return 0;
            return 1;
        endfunction

        // Forget every expectation, as a core reset does
        function void flush();
            queue.delete();
            clear_all();
        endfunction
    endclass

endpackage
