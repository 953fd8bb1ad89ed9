// Unit test of the hunt slots on framed, AIS and random channels, with models of the hunt RAM and of the slot grants.
`timescale 1ns / 1ps

module frm_hunt_tb;

    parameter int HUNT_SLOTS = 16;

    localparam int CHANNELS = 336;

    localparam int FMT_SF  = 0;
    localparam int FMT_ESF = 1;
    localparam int FMT_E1  = 2;

    // Stream contents
    localparam int FRAMED = 0;   // framing bits, random payload
    localparam int ONES   = 1;   // framing bits, every other bit 1
    localparam int AIS    = 2;   // all ones
    localparam int NOISE  = 3;   // random bits only

    // Second framing-like pattern at one more window offset
    localparam int NO_DECOY = 0;
    localparam int FLEETING = 1;   // SF: alternates for four windows, then stops
    localparam int LASTING  = 2;   // SF: alternates for good; ESF: FPS sequence; E1: FAS

    // Items
    localparam int IDLE     = 0;
    localparam int VISIT    = 1;   // ingress byte
    localparam int MERGED   = 2;   // ingress byte carrying a mode write, byte dropped
    localparam int INJECTED = 3;   // mode write on an idle cycle

    // Framing bits, in frame order
    localparam bit [5:0] SF_FS   = 6'b001110;   // frames 1, 3, 5, 7, 9, 11
    localparam bit [5:0] ESF_FPS = 6'b001011;   // frames 3, 7, 11, 15, 19, 23
    localparam bit [6:0] E1_FAS  = 7'b0011011;  // TS0 bits 2 to 8 of even frames

    // A channel that visits on every cycle from a reset is granted at its first byte, and its bytes 1 and 2
    // are already past stage I then, so its window starts with byte 3.
    localparam longint SOLO_WINDOW = 24;

    localparam longint RESERVE_CYCLES = 64'd1 << 20;

    // A slot whose owner sends no byte is freed at the fourth tick of a prescaler that ticks every 16,384 cycles.
    localparam int IDLE_TICK = 16384;

    // DUT
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        clear = 1'b0;
    logic        group_write = 1'b0;
    logic [6:0]  group = '0;
    logic        i_valid = 1'b0;
    logic [8:0]  i_chan = '0;
    logic        ram_rd_en;
    logic [8:0]  ram_rd_addr;
    logic [31:0] ram_rd_data;
    logic        u_valid = 1'b0;
    logic [8:0]  u_chan = '0;
    logic [7:0]  u_byte = '0;
    logic        u_oof = 1'b0;
    logic [1:0]  u_fmt = '0;
    logic        u_backoff = 1'b0;
    logic        u_free = 1'b0;
    logic        h_found;
    logic [4:0]  h_frame;
    logic [7:0]  h_bitpos;
    logic        h_grant;
    logic        h_release;
    logic        ram_wr_en;
    logic [8:0]  ram_wr_addr;
    logic [31:0] ram_wr_data;
    logic [4:0]  slots_used;
    logic        esf_reserved;

    always #5 clk = ~clk;

    frm_hunt #(
        .HUNT_SLOTS (HUNT_SLOTS)
    ) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .clear        (clear),
        .group_write  (group_write),
        .group        (group),
        .i_valid      (i_valid),
        .i_chan       (i_chan),
        .ram_rd_en    (ram_rd_en),
        .ram_rd_addr  (ram_rd_addr),
        .ram_rd_data  (ram_rd_data),
        .u_valid      (u_valid),
        .u_chan       (u_chan),
        .u_byte       (u_byte),
        .u_oof        (u_oof),
        .u_fmt        (u_fmt),
        .u_backoff    (u_backoff),
        .u_free       (u_free),
        .h_found      (h_found),
        .h_frame      (h_frame),
        .h_bitpos     (h_bitpos),
        .h_grant      (h_grant),
        .h_release    (h_release),
        .ram_wr_en    (ram_wr_en),
        .ram_wr_addr  (ram_wr_addr),
        .ram_wr_data  (ram_wr_data),
        .slots_used   (slots_used),
        .esf_reserved (esf_reserved)
    );

    // RANDOM NUMBERS
    longint unsigned random_state = 64'h9E3779B97F4A7C15;

    function automatic longint unsigned next_random();
        random_state = random_state ^ (random_state >> 12);
        random_state = random_state ^ (random_state << 25);
        random_state = random_state ^ (random_state >> 27);
        return random_state * 64'h2545F4914F6CDD1D;
    endfunction

    function automatic int random_below(input int limit);
        return int'((next_random() >> 33) % longint'(limit));
    endfunction

    function automatic bit random_bit();
        return 1'(next_random() >> 40);
    endfunction

    // HUNT RAM MODEL
    // Port B takes the address at the edge and the capture register holds the word from the next edge on. A
    // read of the word that port A writes at the same edge returns garbage, so the write shadow must cover it.
    logic [31:0] memory [512];
    logic [31:0] macro_out = '0;

    always @(posedge clk) begin
        if (ram_rd_en) begin
            if (ram_wr_en && ram_wr_addr == ram_rd_addr) begin
                macro_out <= 32'(next_random());
            end else begin
                macro_out <= memory[ram_rd_addr];
            end
        end
        if (ram_wr_en) begin
            memory[ram_wr_addr] <= ram_wr_data;
        end
        ram_rd_data <= macro_out;
    end

    // RESULTS
    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20) begin
                $display("FAIL %s", what);
            end
        end
    endtask

    // CHANNELS
    int     fmt_of       [CHANNELS];     // format of the stream sent
    int     ctx_fmt      [CHANNELS];     // format in the channel's context at stage U
    int     pattern_of   [CHANNELS];
    int     decoy_kind   [CHANNELS];
    longint decoy_at     [CHANNELS];     // stream bit of the decoy's first framing bit
    longint start_of     [CHANNELS];     // stream bit sent first, counted in the stream's own framing
    longint sent         [CHANNELS];     // stream bits sent
    bit     live         [CHANNELS];
    bit     oof          [CHANNELS];
    bit     backoff      [CHANNELS];
    int     confirm_left [CHANNELS];     // visits until a handover without framing fails confirmation
    bit     awaiting     [CHANNELS];     // granted, first searched byte not yet sent
    longint grant_cycle  [CHANNELS];
    longint search_start [CHANNELS];     // stream bit of the first searched byte
    longint oof_start    [CHANNELS];     // stream bit at which the channel went out of frame
    int     tenures      [CHANNELS];
    int     releases     [CHANNELS];
    longint release_bits [CHANNELS];     // search start to the byte that released, first release
    bit     framed       [CHANNELS];
    longint found_bits   [CHANNELS];     // search start to the handover byte
    longint wait_bits    [CHANNELS];     // out of frame to the first searched byte of the last tenure
    longint total_bits   [CHANNELS];     // out of frame to the right handover
    int     false_found  [3];            // handovers on an ESF half without the FPS, which the rules allow
    int     noise_found  [3];            // handovers on random bits, which the rules allow
    int     true_found   [3];

    function automatic int period_of(input int fmt);
        return fmt == FMT_ESF ? 772 : (fmt == FMT_E1 ? 512 : 386);
    endfunction

    function automatic bit stream_bit(input int chan, input longint at);
        longint frame;
        longint position;
        longint step;
        longint window;

        if (pattern_of[chan] == AIS) begin
            return 1'b1;
        end
        if (pattern_of[chan] == NOISE) begin
            return random_bit();
        end

        if (decoy_kind[chan] != NO_DECOY && at >= decoy_at[chan]) begin
            step   = at - decoy_at[chan];
            window = step / longint'(period_of(fmt_of[chan]));
            case (fmt_of[chan])
                FMT_SF: begin
                    if (step % 386 == 0) begin
                        return decoy_kind[chan] == FLEETING && window >= 4 ? 1'b0 : 1'(window % 2 == 0);
                    end
                end
                FMT_ESF: begin
                    if (step % 772 == 0) begin
                        return ESF_FPS[5 - window % 6];
                    end
                end
                default: begin
                    if (step % 512 < 7) begin
                        return E1_FAS[6 - step % 512];
                    end
                end
            endcase
        end

        case (fmt_of[chan])
            FMT_SF: begin
                frame    = (at / 193) % 12;
                position = at % 193;
                if (position == 0) begin
                    return frame % 2 == 0 ? 1'((frame / 2) % 2 == 0) : SF_FS[5 - (frame - 1) / 2];
                end
            end
            FMT_ESF: begin
                frame    = (at / 193) % 24;
                position = at % 193;
                if (position == 0 && frame % 4 == 3) begin
                    return ESF_FPS[5 - (frame - 3) / 4];
                end
            end
            default: begin
                frame    = (at / 256) % 2;
                position = at % 256;
                if (frame == 0 && position >= 1 && position <= 7) begin
                    return E1_FAS[7 - position];
                end
                if (frame == 1 && position == 1) begin
                    return 1'b1;
                end
            end
        endcase
        return pattern_of[chan] == ONES ? 1'b1 : random_bit();
    endfunction

    function automatic logic [7:0] next_byte(input int chan);
        logic [7:0] data;

        for (int k = 0; k < 8; k++) begin
            data[7-k] = stream_bit(chan, start_of[chan] + sent[chan] + longint'(k));
        end
        sent[chan] = sent[chan] + 8;
        return data;
    endfunction

    task automatic start_channel(input int chan, input int fmt, input int pattern);
        fmt_of[chan]       = fmt;
        ctx_fmt[chan]      = fmt;
        pattern_of[chan]   = pattern;
        decoy_kind[chan]   = NO_DECOY;
        start_of[chan]     = longint'(random_below(1000000));
        sent[chan]         = 0;
        live[chan]         = 1'b1;
        oof[chan]          = 1'b1;
        backoff[chan]      = 1'b0;
        confirm_left[chan] = 0;
        awaiting[chan]     = 1'b0;
        oof_start[chan]    = 0;
        tenures[chan]      = 0;
        releases[chan]     = 0;
        framed[chan]       = 1'b0;
    endtask

    // Stream start that puts the framing bit at a given offset of a solo channel's first window. Framing bits
    // lie at stream bit 0 (SF Ft), 579 (ESF FPS) and 7 (last E1 FAS bit) of their period.
    function automatic longint start_for_offset(input int fmt, input longint offset);
        longint period;
        longint anchor;

        period = longint'(period_of(fmt));
        anchor = fmt == FMT_ESF ? 579 : (fmt == FMT_E1 ? 7 : 0);
        return ((anchor - offset - SOLO_WINDOW) % period + period) % period + period * longint'(random_below(1000));
    endfunction

    // SLOT AND GRANT MODEL
    // Slots, the ESF reservation and the free-slot age as the specification defines them. Every visit's grant
    // is predicted from them, and the DUT's status ports are compared every cycle.
    int     slot_map [16];               // channel holding each slot, -1 when free
    bit     partner  [16];               // second slot of an ESF pair
    int     slot_age [16];               // ticks since the owner's last byte
    int     held     [CHANNELS];
    int     held_total = 0;
    int     reserve_chan = -1;
    longint reserve_age = 0;
    int     reserve_idle = 0;
    int     free_age = 0;
    int     prescale = 0;                // the idle prescaler in the current cycle
    int     group_left = 0;              // cycles of a group write's window still to come
    int     group_freed = 0;
    int     idle_frees = 0;
    int     group_frees = 0;
    longint last_byte [CHANNELS];        // cycle of the channel's last byte at stage I

    function automatic int first_free_slot();
        for (int s = 0; s < HUNT_SLOTS; s++) begin
            if (slot_map[s] < 0) begin
                return s;
            end
        end
        return -1;
    endfunction

    function automatic int first_free_pair();
        for (int s = 0; s < HUNT_SLOTS; s += 2) begin
            if (slot_map[s] < 0 && slot_map[s+1] < 0) begin
                return s;
            end
        end
        return -1;
    endfunction

    task automatic give_back(input int chan);
        for (int s = 0; s < HUNT_SLOTS; s++) begin
            if (slot_map[s] == chan) begin
                slot_map[s] = -1;
                partner[s]  = 1'b0;
            end
        end
        held_total -= held[chan];
        held[chan] = 0;
    endtask

    task automatic take_slots(input int chan);
        int s;

        s = ctx_fmt[chan] == FMT_ESF ? first_free_pair() : first_free_slot();
        slot_map[s] = chan;
        slot_age[s] = 0;
        held[chan]  = 1;
        if (ctx_fmt[chan] == FMT_ESF) begin
            slot_map[s+1] = chan;
            partner[s+1]  = 1'b1;
            held[chan]    = 2;
        end
        held_total += held[chan];
    endtask

    task automatic forget_slots();
        for (int s = 0; s < 16; s++) begin
            slot_map[s] = -1;
            partner[s]  = 1'b0;
            slot_age[s] = 0;
        end
        for (int c = 0; c < CHANNELS; c++) begin
            held[c] = 0;
        end
        held_total   = 0;
        reserve_chan = -1;
        free_age     = 0;
    endtask

    // PIPELINE
    longint     cycle = 0;
    int         pipe_kind  [3];   // stage I, A, R
    int         pipe_chan  [3];
    logic [7:0] pipe_data  [3];
    longint     pipe_first [3];   // stream bit of the byte's first bit, counted from the channel start
    int         pipe_fmt   [3];   // format written by a mode write
    bit         pipe_live  [3];   // context live with the group type that the item saw at stage I

    // Slots that the coming edge frees without an item of their owner: at the tick that finds three ticks since
    // the owner's last byte, unless a byte of the owner is in stage I, and those of a written group's members.
    function automatic bit [15:0] slots_dropped(input int byte_chan);
        bit [15:0] drop;

        drop = '0;
        for (int s = 0; s < HUNT_SLOTS; s++) begin
            if (slot_map[s] >= 0 && !partner[s]) begin
                drop[s] = (prescale == IDLE_TICK - 1 && slot_age[s] == 3 && slot_map[s] != byte_chan)
                       || (group_left > 0 && slot_map[s] / 4 == group_freed);
            end
        end
        return drop;
    endfunction

    // Ages at the coming edge, taken before its grants, which start a slot's age at 0
    task automatic age_slots(input int byte_chan);
        for (int s = 0; s < HUNT_SLOTS; s++) begin
            if (slot_map[s] == byte_chan && !partner[s]) begin
                slot_age[s] = 0;
            end else if (prescale == IDLE_TICK - 1 && slot_age[s] < 3) begin
                slot_age[s]++;
            end
        end
    endtask

    // Drops at the coming edge, after its grants and releases
    task automatic free_dropped(input bit [15:0] drop);
        for (int s = 0; s < HUNT_SLOTS; s++) begin
            if (drop[s] && slot_map[s] >= 0) begin
                int     c;
                longint quiet;

                c     = slot_map[s];
                quiet = cycle - last_byte[c];
                if (group_left > 0 && c / 4 == group_freed) begin
                    group_frees++;
                end else begin
                    idle_frees++;
                    check(quiet > 3 * IDLE_TICK && quiet <= 4 * IDLE_TICK + 2,
                          $sformatf("cycle %0d: slot %0d of channel %0d freed %0d cycles after its last byte", cycle,
                                    s, c, quiet));
                end
                give_back(c);
            end
        end
    endtask

    // The reservation's end and age at the coming edge, for the item at stage U
    task automatic age_reservation(input bit seen, input bit other_end);
        bit tick;

        tick = prescale == IDLE_TICK - 1;
        if (other_end || (tick && reserve_idle == 3 && !seen) || (group_left > 0 && reserve_chan / 4 == group_freed)
            || reserve_age == RESERVE_CYCLES - 1) begin
            reserve_chan = -1;
        end else begin
            reserve_age++;
        end
        if (seen) begin
            reserve_idle = 0;
        end else if (tick && reserve_idle < 3) begin
            reserve_idle++;
        end
    endtask

    // Messages are formed only for a failure, because this check runs on every cycle.
    task automatic compare_status();
        if (int'(slots_used) == held_total && esf_reserved == (reserve_chan >= 0)) begin
            passed++;
        end else begin
            check(1'b0, $sformatf("cycle %0d: %0d slots used and reservation %0d, the model holds %0d and channel %0d",
                                  cycle, slots_used, esf_reserved, held_total, reserve_chan));
        end
    endtask

    // A cycle with no item in any stage
    task automatic quiet_cycle();
        bit [15:0] drop;

        @(negedge clk);
        prescale = (prescale + 1) % IDLE_TICK;
        cycle++;
        compare_status();
        drop = slots_dropped(-1);
        if (reserve_chan >= 0) begin
            age_reservation(1'b0, 1'b0);
        end
        free_age = first_free_slot() < 0 ? 0 : (free_age < 1024 ? free_age + 1 : 1024);
        age_slots(-1);
        free_dropped(drop);
        group_left = group_left > 0 ? group_left - 1 : 0;
    endtask

    // Handover position against the stream
    task automatic check_handover(input int chan, input longint first);
        longint at;
        string  what;

        at   = start_of[chan] + first;
        what = $sformatf("channel %0d fmt %0d handover frame %0d bitpos %0d at stream bit %0d", chan, ctx_fmt[chan],
                         h_frame, h_bitpos, at);
        case (ctx_fmt[chan])
            FMT_SF: begin
                check(h_frame < 5'd4 && longint'(h_frame) % 4 == (at / 193) % 4 && longint'(h_bitpos) == at % 193, what);
            end
            FMT_ESF: begin
                check(longint'(h_frame) == (at / 193) % 24 && longint'(h_bitpos) == at % 193, what);
            end
            default: begin
                check(h_frame < 5'd2 && longint'(h_frame) == (at / 256) % 2 && longint'(h_bitpos) == at % 256, what);
            end
        endcase
    endtask

    // A handover can only be right where the search covered the framing bits. ESF searches one half of the
    // 772-bit FPS period at a time, and the half without the FPS can end a pass with a single false survivor,
    // which the rules hand over. The half of the handover byte tells which half was searched.
    function automatic bit genuine(input int chan, input longint first);
        longint window_start;
        longint handover_offset;
        longint fps_offset;

        if (pattern_of[chan] != FRAMED && pattern_of[chan] != ONES) begin
            return 1'b0;
        end
        if (ctx_fmt[chan] != FMT_ESF) begin
            return 1'b1;
        end
        window_start    = start_of[chan] + search_start[chan];
        handover_offset = (start_of[chan] + first - window_start) % 772;
        fps_offset      = ((579 - window_start) % 772 + 772) % 772;
        return (handover_offset >= 386) == (fps_offset >= 386);
    endfunction

    task automatic drive_u();
        int c;

        c = pipe_chan[2];
        case (pipe_kind[2])
            VISIT: begin
                u_chan    = 9'(c);
                u_byte    = pipe_data[2];
                u_valid   = pipe_live[2];
                u_oof     = oof[c];
                u_fmt     = 2'(ctx_fmt[c]);
                u_backoff = backoff[c];
                u_free    = !pipe_live[2] || !oof[c];
            end
            MERGED, INJECTED: begin
                u_chan    = 9'(c);
                u_byte    = pipe_data[2];
                u_valid   = 1'b0;
                u_oof     = oof[c];
                u_fmt     = 2'(ctx_fmt[c]);
                u_backoff = backoff[c];
                u_free    = 1'b1;
            end
            default: begin
                u_valid   = 1'b0;
                u_free    = 1'b0;
                u_oof     = 1'b0;
                u_byte    = 8'(next_random());
            end
        endcase
    endtask

    task automatic observe_u();
        int  c;
        int  kind;
        bit  esf;
        bit  full;
        bit  pair_free;
        bit  age_ok;
        bit  reserved;
        bit  request;
        bit  expect_grant;
        bit  expect_reserve;
        bit  hunting;
        bit  is_byte;
        int  byte_chan;
        bit [15:0] drop;

        c              = pipe_chan[2];
        kind           = pipe_kind[2];
        is_byte        = pipe_kind[0] == VISIT || pipe_kind[0] == MERGED;
        byte_chan      = is_byte ? pipe_chan[0] : -1;
        drop           = slots_dropped(byte_chan);
        age_slots(byte_chan);
        esf            = ctx_fmt[c] == FMT_ESF;
        full           = first_free_slot() < 0;
        pair_free      = first_free_pair() >= 0;
        age_ok         = free_age >= 1024;
        reserved       = reserve_chan >= 0;
        hunting        = kind == VISIT && pipe_live[2] && oof[c] && esf;
        request        = kind == VISIT && pipe_live[2] && oof[c] && held[c] == 0;
        expect_grant   = request && (esf ? pair_free && (reserve_chan == c || (!reserved && (!backoff[c] || age_ok)))
                                         : !full && !reserved && (!backoff[c] || age_ok));
        expect_reserve = request && esf && !pair_free && !reserved && !backoff[c];

        if (h_grant == expect_grant) begin
            passed++;
        end else begin
            check(1'b0, $sformatf("cycle %0d: grant %0d to channel %0d, expected %0d (fmt %0d backoff %0d free age %0d reserved by %0d)",
                                  cycle, h_grant, c, expect_grant, ctx_fmt[c], backoff[c], free_age, reserve_chan));
        end
        if (kind != VISIT && kind != MERGED && (h_found || h_release)) begin
            check(1'b0, $sformatf("cycle %0d: hunt output without a byte visit", cycle));
        end

        if (kind == VISIT) begin
            if (h_found) begin
                check(oof[c], $sformatf("cycle %0d: found for channel %0d in frame", cycle, c));
            end
            if (h_found && oof[c]) begin
                check(held[c] > 0, $sformatf("cycle %0d: channel %0d found without a slot", cycle, c));
                give_back(c);
                oof[c] = 1'b0;
                if (genuine(c, pipe_first[2])) begin
                    check_handover(c, pipe_first[2]);
                    framed[c]     = 1'b1;
                    found_bits[c] = pipe_first[2] - search_start[c];
                    total_bits[c] = pipe_first[2] - oof_start[c];
                    true_found[ctx_fmt[c]]++;
                end else begin
                    // Confirmation fails within a multiframe, and the channel hunts again.
                    confirm_left[c] = 100;
                    if (pattern_of[c] == NOISE) begin
                        noise_found[ctx_fmt[c]]++;
                    end else begin
                        false_found[ctx_fmt[c]]++;
                    end
                end
            end else if (!oof[c] && confirm_left[c] > 0) begin
                confirm_left[c]--;
                if (confirm_left[c] == 0) begin
                    oof[c]     = 1'b1;
                    backoff[c] = 1'b0;
                end
            end

            if (h_release) begin
                check(held[c] > 0 && !h_found, $sformatf("cycle %0d: release by channel %0d", cycle, c));
                if (releases[c] == 0) begin
                    release_bits[c] = pipe_first[2] - search_start[c];
                end
                releases[c]++;
                give_back(c);
                backoff[c] = 1'b1;
            end

            if (h_grant) begin
                take_slots(c);
                backoff[c]     = 1'b0;
                awaiting[c]    = 1'b1;
                grant_cycle[c] = cycle;
                tenures[c]++;
            end

            if (!oof[c] || !pipe_live[2]) begin
                give_back(c);
            end
        end

        if (kind == MERGED || kind == INJECTED) begin
            give_back(c);
            ctx_fmt[c]   = pipe_fmt[2];
            tenures[c]   = 0;
            releases[c]  = 0;
            oof[c]       = 1'b1;
            backoff[c]   = 1'b0;
            awaiting[c]  = 1'b0;
            framed[c]    = 1'b0;
            oof_start[c] = sent[c];
        end

        if (reserved) begin
            age_reservation(reserve_chan == c && (kind == VISIT || kind == MERGED),
                            (h_grant && esf && reserve_chan == c) || (reserve_chan == c && kind != IDLE && !hunting));
        end else if (expect_reserve) begin
            reserve_chan = c;
            reserve_age  = 0;
            reserve_idle = 0;
        end

        free_age = full || h_grant ? 0 : (free_age < 1024 ? free_age + 1 : 1024);
        free_dropped(drop);
        group_left = group_write ? 3 : (group_left > 0 ? group_left - 1 : 0);
        if (group_write) begin
            group_freed = int'(group);
        end
    endtask

    // One core cycle: stage I takes the new item, stage U the item from two cycles before.
    task automatic step(input int kind, input int chan, input int new_fmt, input int written_group = -1);
        @(negedge clk);
        prescale = (prescale + 1) % IDLE_TICK;
        cycle++;

        compare_status();

        for (int k = 2; k > 0; k--) begin
            pipe_kind[k]  = pipe_kind[k-1];
            pipe_chan[k]  = pipe_chan[k-1];
            pipe_data[k]  = pipe_data[k-1];
            pipe_first[k] = pipe_first[k-1];
            pipe_fmt[k]   = pipe_fmt[k-1];
            pipe_live[k]  = pipe_live[k-1];
        end
        pipe_kind[0] = kind;
        pipe_chan[0] = chan;
        pipe_fmt[0]  = new_fmt;
        pipe_live[0] = live[chan];
        if (kind == VISIT || kind == MERGED) begin
            if (awaiting[chan] && cycle > grant_cycle[chan]) begin
                awaiting[chan]     = 1'b0;
                search_start[chan] = sent[chan];
                wait_bits[chan]    = sent[chan] - oof_start[chan];
            end
            pipe_first[0]   = sent[chan];
            pipe_data[0]    = next_byte(chan);
            last_byte[chan] = cycle;
        end
        if (kind == MERGED || kind == INJECTED) begin
            // The line keeps its stream, and the new mode reads it from here on, with the group's type.
            fmt_of[chan]   = new_fmt;
            start_of[chan] = start_of[chan] + longint'(random_below(5000));
            live[chan]     = 1'b1;
        end

        i_valid = kind == VISIT || kind == MERGED;
        if (kind != IDLE) begin
            i_chan = 9'(chan);
        end
        group_write = written_group >= 0;
        group       = 7'(written_group);
        drive_u();
        #2;
        observe_u();
    endtask

    // Idle cycles, the pipeline emptied first
    task automatic idle_cycles(input longint count);
        repeat (3) begin
            step(IDLE, 0, 0);
        end
        repeat (count) begin
            quiet_cycle();
        end
    endtask

    task automatic reset_bench();
        @(negedge clk);
        rst_n   = 1'b0;
        i_valid = 1'b0;
        u_valid = 1'b0;
        u_free  = 1'b0;
        for (int c = 0; c < CHANNELS; c++) begin
            live[c]     = 1'b0;
            oof[c]      = 1'b0;
            framed[c]   = 1'b0;
            awaiting[c] = 1'b0;
        end
        forget_slots();
        for (int k = 0; k < 3; k++) begin
            pipe_kind[k] = IDLE;
        end
        for (int w = 0; w < 512; w++) begin
            memory[w] = 32'(next_random());
        end
        repeat (3) @(negedge clk);
        rst_n       = 1'b1;
        prescale    = 0;
        group_left  = 0;
        group_write = 1'b0;
    endtask

    // TRAFFIC
    // Each cycle sends a byte of a random channel of the list, repeats the last channel in 30% of cycles so that
    // one channel often visits on consecutive cycles, and leaves 5% of cycles idle.
    int traffic [$];
    int last_chan = 0;

    task automatic traffic_cycle(input int written_group = -1);
        int pick;

        pick = random_below(100);
        if (traffic.size() == 0 || pick < 5) begin
            step(IDLE, 0, 0, written_group);
        end else begin
            if (pick >= 35 || !live[last_chan]) begin
                last_chan = traffic[random_below(traffic.size())];
            end
            step(VISIT, last_chan, 0, written_group);
        end
    endtask

    function automatic bit all_framed(input int chans [$]);
        foreach (chans[k]) begin
            if (!framed[chans[k]]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // Channels leave the traffic once handed over, so that the rest hunt faster.
    task automatic run_until_framed(input int good [$], input longint limit, input string name);
        longint begin_cycle;

        begin_cycle = cycle;
        while (!all_framed(good) && cycle - begin_cycle < limit) begin
            traffic_cycle();
            for (int k = traffic.size() - 1; k >= 0; k--) begin
                if (framed[traffic[k]]) begin
                    traffic.delete(k);
                end
            end
        end
        check(all_framed(good), $sformatf("%s: every framed channel handed over within %0d cycles", name, limit));
        $display("%s: %0d cycles", name, cycle - begin_cycle);
    endtask

    // A single channel visiting on every cycle
    task automatic run_solo(input int chan, input longint limit, input string name);
        longint begin_cycle;

        begin_cycle = cycle;
        while (!framed[chan] && releases[chan] == 0 && cycle - begin_cycle < limit) begin
            step(VISIT, chan, 0);
        end
        check(tenures[chan] != 1 || search_start[chan] == SOLO_WINDOW,
              $sformatf("%s: channel %0d window starts at bit %0d", name, chan, search_start[chan]));
    endtask

    int channel_pool [$];

    function automatic int fresh_channel();
        int chan;

        chan = channel_pool[0];
        channel_pool.delete(0);
        return chan;
    endfunction

    // REFRAME FIGURES
    int     sample_count [3];
    longint sample_min   [3];
    longint sample_max   [3];
    longint sample_sum   [3];
    longint total_max    [3];
    longint total_sum    [3];

    task automatic take_figures(input int good [$], input string name);
        foreach (good[k]) begin
            int c;
            int f;
            longint bound;

            c = good[k];
            f = ctx_fmt[c];
            if (!framed[c]) begin
                continue;
            end
            // No release, and the last tenure ends in the handover within the hold limit (two halves for ESF)
            bound = f == FMT_ESF ? 64 * 772 + 386 + 16 : 32 * longint'(period_of(f)) + 16;
            check(releases[c] == 0 && found_bits[c] <= bound,
                  $sformatf("%s: channel %0d fmt %0d tenures %0d releases %0d found after %0d bits", name, c, f,
                            tenures[c], releases[c], found_bits[c]));
            if (sample_count[f] == 0 || found_bits[c] < sample_min[f]) begin
                sample_min[f] = found_bits[c];
            end
            if (found_bits[c] > sample_max[f]) begin
                sample_max[f] = found_bits[c];
            end
            if (total_bits[c] > total_max[f]) begin
                total_max[f] = total_bits[c];
            end
            sample_sum[f] += found_bits[c];
            total_sum[f]  += total_bits[c];
            sample_count[f]++;
        end
    endtask

    // SCENARIOS
    task automatic scenario_solo();
        for (int f = 0; f < 3; f++) begin
            int good [$];
            int c;

            reset_bench();
            c = fresh_channel();
            start_channel(c, f, FRAMED);
            good.push_back(c);
            run_solo(c, 40000, "solo");
            check(framed[c], $sformatf("solo: channel %0d fmt %0d handed over on back-to-back visits", c, f));
            take_figures(good, "solo");
        end
    endtask

    // Framing bits at chosen window offsets, around word edges, offsets 384 and 385, the ends of the window and
    // of the ESF halves. With a payload of ones every other offset dies in the first pass that checks, so the
    // handover falls at a known pass.
    task automatic scenario_offsets();
        longint offsets [3][$];

        offsets[FMT_SF]  = '{0, 1, 2, 5, 6, 7, 8, 9, 13, 14, 15, 16, 100, 377, 378, 381, 382, 383, 384, 385};
        offsets[FMT_ESF] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 100, 383, 384, 385, 386, 387, 388, 391, 392, 393, 500,
                             769, 770, 771};
        offsets[FMT_E1]  = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 15, 16, 255, 256, 504, 505, 510, 511};
        for (int f = 0; f < 3; f++) begin
            foreach (offsets[f][k]) begin
                int     c;
                longint period;
                longint low;
                longint high;

                reset_bench();
                c = fresh_channel();
                start_channel(c, f, ONES);
                start_of[c] = start_for_offset(f, offsets[f][k]);
                run_solo(c, 2500, "offsets");
                period = longint'(period_of(f));
                case (f)
                    FMT_SF: begin
                        // The Fs offset can outlive the first check by one pass.
                        low  = 2 * period;
                        high = 3 * period + 16;
                    end
                    FMT_ESF: begin
                        // Pass 16 is the first that may hand over, in the second half only after the first half
                        // died at pass 3.
                        low  = offsets[f][k] < 386 ? 17 * period : 21 * period + 386;
                        high = low + 16;
                    end
                    default: begin
                        low  = 2 * period + 8;
                        high = low;
                    end
                endcase
                check(framed[c] && found_bits[c] >= low && found_bits[c] <= high,
                      $sformatf("offsets: fmt %0d offset %0d framed %0d after %0d bits, expected %0d to %0d", f,
                                offsets[f][k], framed[c], found_bits[c], low, high));
            end
        end
    endtask

    // An SF window whose Ft lies at offset 384 or 385 ends passes 4, 8 and so on with the byte at 384, which
    // checks both register offsets before it touches offset 0. A decoy offset that alternates for four windows
    // keeps two survivors up to pass 3, so the Ft is found in that byte.
    task automatic scenario_found_in_registers();
        for (int offset = 384; offset <= 385; offset++) begin
            int c;

            reset_bench();
            c = fresh_channel();
            start_channel(c, FMT_SF, ONES);
            start_of[c]   = start_for_offset(FMT_SF, offset);
            decoy_kind[c] = FLEETING;
            decoy_at[c]   = start_of[c] + SOLO_WINDOW + 50;
            run_solo(c, 2000, "registers");
            check(framed[c] && found_bits[c] >= 5 * 386 && found_bits[c] <= 5 * 386 + 16,
                  $sformatf("registers: offset %0d framed %0d after %0d bits", offset, framed[c], found_bits[c]));
        end
    endtask

    // A second framing pattern in the searched window keeps two survivors, and the hold limit of 32 passes
    // releases the slot. The last run puts the two SF survivors at offsets 384 and 385.
    task automatic scenario_hold();
        for (int run = 0; run < 4; run++) begin
            int     c;
            int     f;
            longint expected;

            reset_bench();
            f = run % 3;
            c = fresh_channel();
            start_channel(c, f, ONES);
            start_of[c]   = start_for_offset(f, run < 3 ? 200 : 384);
            decoy_kind[c] = LASTING;
            decoy_at[c]   = start_of[c] + SOLO_WINDOW + (run < 3 ? 100 : 385);
            run_solo(c, 6000, "hold");
            expected = 32 * longint'(period_of(f));
            check(!framed[c] && releases[c] == 1 && release_bits[c] >= expected - 8 && release_bits[c] <= expected + 8,
                  $sformatf("hold: fmt %0d framed %0d releases %0d after %0d bits", f, framed[c], releases[c],
                            release_bits[c]));
        end
    endtask

    task automatic scenario_reframe(input int per_format);
        int good [$];

        reset_bench();
        traffic.delete();
        for (int f = 0; f < 3; f++) begin
            for (int k = 0; k < per_format; k++) begin
                int c;

                c = fresh_channel();
                start_channel(c, f, FRAMED);
                good.push_back(c);
                traffic.push_back(c);
            end
        end
        run_until_framed(good, 3000000, "reframe");
        take_figures(good, "reframe");
    endtask

    task automatic scenario_ais();
        int     chans [$];
        longint expected;

        reset_bench();
        traffic.delete();
        for (int f = 0; f < 3; f++) begin
            for (int k = 0; k < 2; k++) begin
                int c;

                c = fresh_channel();
                start_channel(c, f, AIS);
                chans.push_back(c);
                traffic.push_back(c);
            end
        end
        repeat (60000) begin
            traffic_cycle();
        end
        foreach (chans[k]) begin
            int c;

            c = chans[k];
            // Release at the first pass that checks: SF pass 1, E1 pass 0, ESF pass 3 of each half
            case (ctx_fmt[c])
                FMT_SF:  expected = 2 * 386;
                FMT_E1:  expected = 512;
                default: expected = 8 * 772 + 386;
            endcase
            check(releases[c] >= 2 && release_bits[c] >= expected - 8 && release_bits[c] <= expected + 8,
                  $sformatf("ais: channel %0d fmt %0d released %0d times, first after %0d bits", c, ctx_fmt[c],
                            releases[c], release_bits[c]));
            $display("ais: fmt %0d released after %0d bits (%0d passes of %0d), %0d tenures", ctx_fmt[c],
                     release_bits[c], release_bits[c] / period_of(ctx_fmt[c]), period_of(ctx_fmt[c]), tenures[c]);
        end
    endtask

    // Sixteen AIS channels take every slot before the framed channels go out of frame.
    task automatic scenario_ais_crowd();
        int good [$];

        reset_bench();
        traffic.delete();
        for (int k = 0; k < 16; k++) begin
            int c;

            c = fresh_channel();
            start_channel(c, FMT_SF, AIS);
            traffic.push_back(c);
        end
        while (int'(slots_used) < HUNT_SLOTS) begin
            traffic_cycle();
        end
        for (int k = 0; k < 24; k++) begin
            int c;

            c = fresh_channel();
            start_channel(c, k % 3, FRAMED);
            good.push_back(c);
            traffic.push_back(c);
        end
        run_until_framed(good, 3000000, "ais crowd");
        take_figures(good, "ais crowd");
    endtask

    // Every slot is held by SF and E1 channels carrying random bits, with more of them waiting, when one framed
    // ESF channel goes out of frame. It must reserve and get a pair.
    task automatic scenario_esf_starved();
        int     good [$];
        int     esf;
        bit     reserved_seen;
        longint begin_cycle;

        reset_bench();
        traffic.delete();
        for (int k = 0; k < 32; k++) begin
            int c;

            c = fresh_channel();
            start_channel(c, k % 2 == 0 ? FMT_SF : FMT_E1, NOISE);
            traffic.push_back(c);
        end
        while (int'(slots_used) < HUNT_SLOTS) begin
            traffic_cycle();
        end
        esf = fresh_channel();
        start_channel(esf, FMT_ESF, FRAMED);
        good.push_back(esf);
        traffic.push_back(esf);
        reserved_seen = 1'b0;
        begin_cycle   = cycle;
        while (!framed[esf] && cycle - begin_cycle < 2000000) begin
            traffic_cycle();
            reserved_seen |= reserve_chan == esf;
        end
        check(reserved_seen, "esf starved: the ESF channel reserved a pair");
        check(framed[esf], "esf starved: the ESF channel got a pair and was handed over");
        $display("esf starved: waited %0d bits for a pair, found after %0d more", wait_bits[esf], found_bits[esf]);
        take_figures(good, "esf starved");
    endtask

    // Channels hold every slot but one and send a byte every 40,000 cycles or so, which keeps their slots and
    // ends no pass. With no pair free, an ESF channel reserves. Nothing is granted until the reservation runs out
    // after 2^20 cycles, then a waiting SF channel takes the slot.
    task automatic scenario_reservation_timeout();
        int     quiet [$];
        int     ais;
        int     esf;
        int     waiting;
        longint begin_cycle;

        reset_bench();
        traffic.delete();
        for (int k = 0; k < HUNT_SLOTS - 1; k++) begin
            int c;

            c = fresh_channel();
            start_channel(c, FMT_SF, FRAMED);
            quiet.push_back(c);
            traffic.push_back(c);
        end
        while (int'(slots_used) < HUNT_SLOTS - 1) begin
            traffic_cycle();
        end
        traffic.delete();
        ais = fresh_channel();
        start_channel(ais, FMT_SF, AIS);
        while (releases[ais] == 0) begin
            step(VISIT, ais, 0);
        end
        esf     = fresh_channel();
        waiting = fresh_channel();
        start_channel(esf, FMT_ESF, FRAMED);
        start_channel(waiting, FMT_SF, FRAMED);
        begin_cycle = cycle;
        while (reserve_chan != esf && cycle - begin_cycle < 100) begin
            step(VISIT, esf, 0);
        end
        check(reserve_chan == esf, "reservation timeout: the ESF channel reserved");
        while (tenures[waiting] == 0 && cycle - begin_cycle < RESERVE_CYCLES + 1000) begin
            if (reserve_chan < 0) begin
                step(VISIT, waiting, 0);
            end else if (reserve_age < RESERVE_CYCLES - 5000) begin
                idle_cycles(40000 + random_below(5000) < RESERVE_CYCLES - 5000 - reserve_age
                            ? 40000 + random_below(5000) : RESERVE_CYCLES - 5000 - reserve_age);
                foreach (quiet[k]) begin
                    step(VISIT, quiet[k], 0);
                end
                step(VISIT, esf, 0);
                step(VISIT, waiting, 0);
                step(VISIT, ais, 0);
            end else begin
                // Near the end only the waiting channel visits. The AIS channel could take the slot before it,
                // and the ESF channel could reserve again.
                case (random_below(64))
                    0:       step(reserve_age < RESERVE_CYCLES - 64 ? VISIT : IDLE, esf, 0);
                    1:       step(VISIT, waiting, 0);
                    2:       step(reserve_age < RESERVE_CYCLES - 64 ? VISIT : IDLE, ais, 0);
                    default: step(IDLE, 0, 0);
                endcase
            end
        end
        check(tenures[waiting] == 1 && cycle - begin_cycle > RESERVE_CYCLES,
              $sformatf("reservation timeout: waiting channel granted after %0d cycles", cycle - begin_cycle));

        // No pair is free yet, so the ESF channel reserves again, until a mode write takes it out of the hunt.
        step(VISIT, esf, 0);
        step(IDLE, 0, 0);
        step(IDLE, 0, 0);
        check(reserve_chan == esf, "reservation timeout: the ESF channel reserved again");
        step(INJECTED, esf, FMT_SF);
        repeat (3) begin
            step(IDLE, 0, 0);
        end
        check(reserve_chan < 0, "reservation timeout: a mode write ended the reservation");
    endtask

    // Mode writes move hunting channels to another format, merged with a byte or on an idle cycle.
    task automatic scenario_mode_change();
        int good [$];

        reset_bench();
        traffic.delete();
        for (int k = 0; k < 9; k++) begin
            int c;

            c = fresh_channel();
            start_channel(c, k % 3, FRAMED);
            good.push_back(c);
            traffic.push_back(c);
        end
        repeat (4000) begin
            traffic_cycle();
        end
        foreach (good[k]) begin
            int c;

            c = good[k];
            if (framed[c]) begin
                continue;
            end
            step(k % 2 == 0 ? MERGED : INJECTED, c, (fmt_of[c] + 1) % 3);
            repeat (random_below(3)) begin
                step(VISIT, c, 0);
            end
        end
        run_until_framed(good, 3000000, "mode change");
        take_figures(good, "mode change");
    endtask

    // The init sweep clears the slots in mid-traffic, and the channels hunt again.
    task automatic scenario_clear();
        int good [$];

        reset_bench();
        traffic.delete();
        for (int k = 0; k < 12; k++) begin
            int c;

            c = fresh_channel();
            start_channel(c, k % 3, FRAMED);
            good.push_back(c);
            traffic.push_back(c);
        end
        repeat (3000) begin
            traffic_cycle();
        end
        @(negedge clk);
        clear   = 1'b1;
        i_valid = 1'b0;
        u_valid = 1'b0;
        u_free  = 1'b0;
        for (int k = 0; k < 3; k++) begin
            pipe_kind[k] = IDLE;
        end
        repeat (4) @(negedge clk);
        check(slots_used == 5'd0 && !esf_reserved, "clear: every slot free");
        clear = 1'b0;
        forget_slots();
        prescale = (prescale + 5) % IDLE_TICK;
        cycle += 5;
        foreach (good[k]) begin
            tenures[good[k]]  = 0;
            awaiting[good[k]] = 1'b0;
        end
        run_until_framed(good, 3000000, "clear");
        take_figures(good, "clear");
    endtask

    // Idle cycles until the tick that frees the channel's slot falls in the cycle of the ahead-th step from here.
    // The keepers send a byte every 20,000 cycles or so, never just before a tick.
    task automatic wait_for_tick(input int keep [$], input int chan, input int ahead);
        int s;
        int since;

        s = -1;
        for (int k = HUNT_SLOTS - 1; k >= 0; k--) begin
            if (slot_map[k] == chan && !partner[k]) begin
                s = k;
            end
        end
        check(s >= 0, $sformatf("idle: channel %0d holds a slot to wait on", chan));
        since = 0;
        repeat (3) begin
            step(IDLE, 0, 0);
        end
        while (s >= 0 && slot_map[s] == chan && !(slot_age[s] == 3 && prescale == IDLE_TICK - 1 - ahead)) begin
            quiet_cycle();
            since++;
            if (since >= 20000 && prescale < IDLE_TICK - 100) begin
                foreach (keep[k]) begin
                    step(VISIT, keep[k], 0);
                end
                repeat (3) begin
                    step(IDLE, 0, 0);
                end
                since = 0;
            end
        end
        check(s >= 0 && slot_map[s] == chan, $sformatf("idle: channel %0d still holds its slot before the tick", chan));
    endtask

    task automatic wait_until_free(input int keep [$], input int chan);
        int since;

        since = 0;
        while (held[chan] > 0) begin
            quiet_cycle();
            since++;
            if (since == 20000) begin
                foreach (keep[k]) begin
                    step(VISIT, keep[k], 0);
                end
                repeat (3) begin
                    step(IDLE, 0, 0);
                end
                since = 0;
            end
        end
    endtask

    // Owners that stop sending lose their slots at the fourth tick after their last byte, a single slot and an ESF
    // pair, while the keepers send now and then. A mode write of the owner is in stage I in the cycle that frees
    // its slot, and a waiting channel takes the slot before the write reaches stage U, which must then free
    // nothing. A byte of an owner in the cycle of its fourth tick keeps the slot. A reservation ends when the
    // reserving channel stops sending.
    task automatic scenario_idle();
        int keep [$];
        int stop_sf;
        int stop_esf;
        int late;
        int waiting;
        int esf_waiting;
        int reserver;
        int frees;

        reset_bench();
        traffic.delete();
        for (int k = 0; k < HUNT_SLOTS - 4; k++) begin
            int c;

            c = fresh_channel();
            start_channel(c, FMT_SF, FRAMED);
            keep.push_back(c);
        end
        stop_sf     = fresh_channel();
        late        = fresh_channel();
        stop_esf    = fresh_channel();
        waiting     = fresh_channel();
        esf_waiting = fresh_channel();
        reserver    = fresh_channel();
        start_channel(stop_sf, FMT_SF, FRAMED);
        start_channel(late, FMT_SF, FRAMED);
        start_channel(stop_esf, FMT_ESF, FRAMED);
        start_channel(waiting, FMT_SF, FRAMED);
        start_channel(esf_waiting, FMT_ESF, FRAMED);
        start_channel(reserver, FMT_ESF, FRAMED);
        foreach (keep[k]) begin
            step(VISIT, keep[k], 0);
        end
        step(VISIT, stop_sf, 0);
        step(VISIT, late, 0);
        step(VISIT, stop_esf, 0);
        repeat (3) begin
            step(IDLE, 0, 0);
        end
        check(held_total == HUNT_SLOTS && held[stop_esf] == 2, "idle: every slot taken");

        // a later byte puts the late channel's tick one period after the others'
        idle_cycles(longint'(IDLE_TICK) + 1000);
        step(VISIT, late, 0);
        foreach (keep[k]) begin
            step(VISIT, keep[k], 0);
        end

        // the waiting channel at stage I one cycle before the tick, the mode write in the tick's cycle
        frees = idle_frees;
        wait_for_tick(keep, stop_sf, 2);
        step(VISIT, waiting, 0);
        step(INJECTED, stop_sf, FMT_SF);
        repeat (3) begin
            step(IDLE, 0, 0);
        end
        check(idle_frees > frees && tenures[waiting] == 1 && held[waiting] == 1 && held[stop_sf] == 0,
              $sformatf("idle: the waiting channel took the freed slot (tenures %0d)", tenures[waiting]));
        keep.push_back(waiting);

        // the pair goes at its own tick, and an ESF channel takes it
        wait_until_free(keep, stop_esf);
        step(VISIT, esf_waiting, 0);
        repeat (3) begin
            step(IDLE, 0, 0);
        end
        check(held[esf_waiting] == 2, "idle: an ESF channel took the freed pair");
        keep.push_back(esf_waiting);

        // a byte in the cycle of the fourth tick keeps the slot, which goes four ticks after it
        frees = idle_frees;
        wait_for_tick(keep, late, 1);
        step(VISIT, late, 0);
        repeat (3) begin
            step(IDLE, 0, 0);
        end
        check(held[late] == 1 && idle_frees == frees, "idle: a byte at the tick kept the slot");

        // no pair is free, so the ESF channel reserves, then it stops sending
        step(VISIT, reserver, 0);
        repeat (3) begin
            step(IDLE, 0, 0);
        end
        check(reserve_chan == reserver, "idle: the ESF channel reserved");
        while (reserve_chan >= 0 && reserve_age < 5 * IDLE_TICK) begin
            idle_cycles(20000);
            foreach (keep[k]) begin
                step(VISIT, keep[k], 0);
            end
        end
        check(reserve_chan < 0 && reserve_age > 3 * IDLE_TICK && reserve_age <= 4 * IDLE_TICK + 2,
              $sformatf("idle: the reservation ended %0d cycles after the reserving channel's last byte", reserve_age));
        check(held[late] == 0, "idle: the late channel's slot went as well");
    endtask

    // A group write frees the slots of its members, with their items in flight, and a reservation held by one of
    // them. Written with the same type, the members hunt on and take slots again. Written to E1, members 0 to 2
    // turn stale until a mode write makes them E1, and member 3 is illegal and sends nothing more.
    task automatic scenario_group();
        int     members [$];
        int     good [$];
        int     g;
        int     subject;
        int     frees;
        longint begin_cycle;

        reset_bench();
        traffic.delete();
        g = fresh_channel() / 4;
        for (int m = 0; m < 4; m++) begin
            members.push_back(4 * g + m);
            for (int k = channel_pool.size() - 1; k >= 0; k--) begin
                if (channel_pool[k] == 4 * g + m) begin
                    channel_pool.delete(k);
                end
            end
        end
        for (int m = 0; m < 4; m++) begin
            start_channel(members[m], m == 2 ? FMT_ESF : FMT_SF, FRAMED);
            traffic.push_back(members[m]);
        end
        // One channel more than the slots hold, counting a pair for member 2
        for (int k = 0; k < HUNT_SLOTS - 4; k++) begin
            int c;

            c = fresh_channel();
            start_channel(c, k % 2 == 0 ? FMT_SF : FMT_E1, FRAMED);
            good.push_back(c);
            traffic.push_back(c);
        end

        // The same type again, in traffic. A member that holds a slot has a byte in stage I at the write, so it
        // is in stage A when its slot is freed and must ask for a slot again at stage U. One channel at most
        // waits for a slot, so two of the members with single slots hold one.
        repeat (300) begin
            traffic_cycle();
        end
        subject = -1;
        foreach (members[m]) begin
            if (m != 2 && held[members[m]] == 1) begin
                subject = members[m];
            end
        end
        check(subject >= 0, "group: a member holds a slot before the write");
        frees = group_frees;
        step(VISIT, subject, 0, g);
        step(VISIT, subject, 0);
        repeat (300) begin
            traffic_cycle();
        end
        check(group_frees > frees, $sformatf("group: the write freed %0d slots", group_frees - frees));

        // Member 2 restarts, the others take single slots and leave one free, and member 2 reserves.
        step(INJECTED, members[2], FMT_ESF);
        repeat (3) begin
            step(IDLE, 0, 0);
        end
        begin_cycle = cycle;
        foreach (members[m]) begin
            if (m != 2) begin
                step(VISIT, members[m], 0);
            end
        end
        while (held_total < HUNT_SLOTS - 1 && cycle - begin_cycle < 5000) begin
            int c;

            c = traffic[random_below(traffic.size())];
            if (c != members[2]) begin
                step(VISIT, c, 0);
            end
        end
        step(VISIT, members[2], 0);
        repeat (3) begin
            step(IDLE, 0, 0);
        end
        check(reserve_chan == members[2], "group: member 2 reserved");

        // The group becomes E1 with a byte of member 0 in stage I, which carries the old type. It asks for a slot
        // again when the reservation has ended, and that slot goes in the last cycle of the write's window.
        check(held[members[0]] == 1, "group: member 0 holds a slot before the write to E1");
        frees = group_frees;
        step(VISIT, members[0], 0, g);
        for (int m = 0; m < 3; m++) begin
            live[members[m]] = 1'b0;
        end
        step(VISIT, members[1], 0);
        for (int k = traffic.size() - 1; k >= 0; k--) begin
            if (traffic[k] == members[3]) begin
                traffic.delete(k);
            end
        end
        last_chan = good[0];
        repeat (3) begin
            traffic_cycle();
        end
        check(group_frees > frees && held[members[3]] == 0 && reserve_chan != members[2],
              $sformatf("group: the write to E1 freed %0d slots of the members and the reservation (member 3 holds %0d, reservation by %0d)",
                        group_frees - frees, held[members[3]], reserve_chan));
        repeat (300) begin
            traffic_cycle();
        end
        for (int m = 0; m < 3; m++) begin
            step(m == 1 ? MERGED : INJECTED, members[m], FMT_E1);
            good.push_back(members[m]);
        end
        run_until_framed(good, 3000000, "group");
        take_figures(good, "group");
    endtask

    // An ESF member 3 holds the reservation while single slots of other channels break every pair, and its
    // group is written to E1. Its bytes before the write carry the old type. With bytes in stage I two cycles
    // and one cycle before the write, the first ends the reservation inside the window. With bytes one cycle
    // before and in the cycle of the write, the second reserves again two cycles after the write, and the last
    // cycle of the window must end that reservation too. Member 3 sends nothing afterwards, so no reservation
    // may be left after the window, and a waiting channel must take the free slot.
    task automatic scenario_group_reservation();
        for (int late = 0; late < 2; late++) begin
            int  g;
            int  reserver;
            int  waiting;
            bit  reserved_again;

            reset_bench();
            traffic.delete();
            g        = fresh_channel() / 4;
            reserver = 4 * g + 3;
            for (int k = channel_pool.size() - 1; k >= 0; k--) begin
                if (channel_pool[k] / 4 == g) begin
                    channel_pool.delete(k);
                end
            end
            for (int k = 0; k < HUNT_SLOTS - 1; k++) begin
                int c;

                c = fresh_channel();
                start_channel(c, FMT_SF, FRAMED);
                step(VISIT, c, 0);
            end
            waiting = fresh_channel();
            start_channel(waiting, FMT_SF, FRAMED);
            start_channel(reserver, FMT_ESF, FRAMED);
            repeat (3) begin
                step(IDLE, 0, 0);
            end
            check(held_total == HUNT_SLOTS - 1 && first_free_pair() < 0,
                  "group reservation: single slots of other channels break every pair");
            step(VISIT, reserver, 0);
            repeat (3) begin
                step(IDLE, 0, 0);
            end
            check(reserve_chan == reserver && esf_reserved, "group reservation: member 3 reserved");

            // bytes of the old type, then the write
            if (late == 0) begin
                step(VISIT, reserver, 0);
                step(VISIT, reserver, 0);
                step(IDLE, 0, 0, g);
            end else begin
                step(VISIT, reserver, 0);
                step(VISIT, reserver, 0, g);
            end
            live[reserver] = 1'b0;
            step(IDLE, 0, 0);
            step(IDLE, 0, 0);
            reserved_again = reserve_chan == reserver;
            step(IDLE, 0, 0);
            if (late == 1) begin
                check(reserved_again && esf_reserved,
                      "group reservation: the byte of the old type in the write's cycle reserved again");
            end
            step(IDLE, 0, 0);
            check(!esf_reserved && reserve_chan < 0,
                  $sformatf("group reservation: no reservation after the window (bytes %0s the write)",
                            late == 0 ? "two and one cycles before" : "one cycle before and at"));

            step(VISIT, waiting, 0);
            repeat (3) begin
                step(IDLE, 0, 0);
            end
            check(held[waiting] == 1 && int'(slots_used) == HUNT_SLOTS,
                  "group reservation: a waiting channel took the free slot after the window");
        end
    endtask

    // A free slot's age counts ticks as a busy slot's does. A channel is granted a slot that has been free for more
    // than three ticks, and an ESF channel a pair, each at stage U in the cycle of a tick, which must not free
    // what it grants: the grant starts the age at 0, and the tick frees only a slot that was busy frees_before it.
    task automatic scenario_tick_grant();
        int     single;
        int     esf;
        int     frees_before;
        longint begin_cycle;

        reset_bench();
        traffic.delete();
        single = fresh_channel();
        esf    = fresh_channel();
        start_channel(single, FMT_SF, FRAMED);
        start_channel(esf, FMT_ESF, FRAMED);
        begin_cycle = cycle;
        while (cycle - begin_cycle < 3 * IDLE_TICK + 100 || prescale != IDLE_TICK - 4) begin
            quiet_cycle();
        end
        frees_before = idle_frees;
        step(VISIT, single, 0);
        step(IDLE, 0, 0);
        step(IDLE, 0, 0);
        check(prescale == IDLE_TICK - 1 && tenures[single] == 1,
              $sformatf("tick grant: channel %0d granted in the cycle of a tick", single));
        step(IDLE, 0, 0);
        check(int'(slots_used) == 1 && held[single] == 1 && idle_frees == frees_before,
              $sformatf("tick grant: the slot granted at the tick is held after it (%0d slots used)", slots_used));

        while (prescale != IDLE_TICK - 5) begin
            quiet_cycle();
        end
        step(VISIT, single, 0);
        step(VISIT, esf, 0);
        step(IDLE, 0, 0);
        step(IDLE, 0, 0);
        check(prescale == IDLE_TICK - 1 && tenures[esf] == 1,
              $sformatf("tick grant: ESF channel %0d granted a pair in the cycle of a tick", esf));
        step(IDLE, 0, 0);
        check(int'(slots_used) == 3 && held[esf] == 2 && idle_frees == frees_before,
              $sformatf("tick grant: the pair granted at the tick is held after it (%0d slots used)", slots_used));

        // both go at the fourth tick after their last bytes, not before
        while (held_total > 0 && cycle - begin_cycle < 10 * IDLE_TICK) begin
            quiet_cycle();
        end
        check(held_total == 0 && idle_frees == frees_before + 2, "tick grant: both owners' slots freed by the idle bound");
    endtask

    initial begin
        random_state = random_state ^ {32'($urandom), 32'($urandom)};
        for (int c = 0; c < CHANNELS; c++) begin
            channel_pool.push_back(c);
        end
        for (int k = CHANNELS - 1; k > 0; k--) begin
            int other;
            int chan;

            other               = random_below(k + 1);
            chan                = channel_pool[k];
            channel_pool[k]     = channel_pool[other];
            channel_pool[other] = chan;
        end
        for (int f = 0; f < 3; f++) begin
            true_found[f]   = 0;
            false_found[f]  = 0;
            noise_found[f]  = 0;
            sample_count[f] = 0;
            sample_sum[f]   = 0;
            sample_max[f]   = 0;
            total_max[f]    = 0;
            total_sum[f]    = 0;
        end

        scenario_solo();
        scenario_offsets();
        scenario_found_in_registers();
        scenario_hold();
        scenario_reframe(12);
        scenario_ais();
        scenario_ais_crowd();
        scenario_esf_starved();
        scenario_reservation_timeout();
        scenario_mode_change();
        scenario_idle();
        scenario_group();
        scenario_clear();
        scenario_group_reservation();
        scenario_tick_grant();

        for (int f = 0; f < 3; f++) begin
            longint period;

            period = longint'(period_of(f));
            $display("reframe fmt %0d: %0d channels with random payload, window start to handover %0d/%0d/%0d bits (min/mean/max) = %0.1f/%0.1f/%0.1f passes of %0d; out of frame to handover mean %0d max %0d bits",
                     f, sample_count[f], sample_min[f], sample_sum[f] / longint'(sample_count[f]), sample_max[f],
                     real'(sample_min[f]) / real'(period),
                     real'(sample_sum[f]) / real'(sample_count[f]) / real'(period),
                     real'(sample_max[f]) / real'(period), period,
                     total_sum[f] / longint'(sample_count[f]), total_max[f]);
        end
        for (int f = 0; f < 3; f++) begin
            $display("handovers fmt %0d: %0d right, %0d on the ESF half without the FPS, %0d on random bits", f,
                     true_found[f], false_found[f], noise_found[f]);
        end
        $display("slots freed: %0d after their owners stopped, %0d by group writes", idle_frees, group_frees);
        $display("frm_hunt_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "frm_hunt_tb failed");
        end
        $finish;
    end

endmodule
