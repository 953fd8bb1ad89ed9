// Pool of hunt slots that search the bit offsets of out-of-frame channels for their framing pattern.
module frm_hunt #(
    parameter int HUNT_SLOTS = 16
) (
    input  logic        clk,
    // The assertions sample the reset, which lint reads as a synchronous use.
    // verilator lint_off SYNCASYNCNET
    input  logic        rst_n,
    // verilator lint_on SYNCASYNCNET
    input  logic        scan_en,
    input  logic        clear,

    // GROUP WRITE
    input  logic        group_write,
    input  logic [6:0]  group,

    // STAGE I
    input  logic        i_valid,
    input  logic [8:0]  i_chan,
    output logic        ram_rd_en,
    output logic [8:0]  ram_rd_addr,
    input  logic [31:0] ram_rd_data,

    // STAGE U
    input  logic        u_valid,
    input  logic [8:0]  u_chan,
    input  logic [7:0]  u_byte,
    input  logic        u_oof,
    input  logic [1:0]  u_fmt,
    input  logic        u_backoff,
    input  logic        u_free,
    output logic        h_found,
    output logic [4:0]  h_frame,
    output logic [7:0]  h_bitpos,
    output logic        h_grant,
    output logic        h_release,

    // HUNT RAM WRITE
    output logic        ram_wr_en,
    output logic [8:0]  ram_wr_addr,
    output logic [31:0] ram_wr_data,

    // STATUS
    output logic [4:0]  slots_used,
    output logic        esf_reserved
);

    localparam int PAIRS = HUNT_SLOTS / 2;

    localparam logic [1:0] FMT_SF  = 2'd0;
    localparam logic [1:0] FMT_ESF = 2'd1;
    localparam logic [1:0] FMT_E1  = 2'd2;

    localparam logic [4:0] LAST_PASS = 5'd31;   // the pass that reaches the hold limit of 32
    localparam logic [4:0] ESF_FIRST_FOUND = 5'd16;
    localparam int IDLE_TICK_BITS = 14;   // a tick every 16,384 cycles, four of them free an idle slot

    typedef struct packed {
        logic        half;      // ESF: second half of the 772-bit period
        logic        run;       // passes are being counted
        logic [4:0]  pass;
        logic        pend;      // the tail of the last byte is still to be checked in the next word
        logic [6:0]  last;      // last byte of the channel without its first bit
        logic [3:0]  tail384;   // offsets 384 and 385 (SF uses bits 1:0)
        logic [3:0]  tail385;
        logic        some;      // this pass has at least one survivor
        logic        many;      // and at least two
        logic        found;
        logic [12:0] record;    // last survivor {offset, history}, then {frame, bitpos} once found
    } slot_state_t;

    localparam int STATE_BITS = $bits(slot_state_t);

    typedef struct packed {
        logic       ram;            // some lane falls in a RAM word
        logic [2:0] first_lane;     // first lane in a RAM word
        logic [8:0] first_offset;   // its offset in the active window
        logic       tail;           // two lanes hold offsets 384 and 385
        logic [2:0] tail_lane;      // lane of offset 384
    } lanes_t;

    typedef struct packed {
        logic              ram;         // the byte reads a RAM word
        logic signed [5:0] origin;      // word position of lane 0
        logic              spill;       // the byte runs on into the next word
        logic              tail;
        logic [2:0]        tail_lane;
    } geometry_t;

    // Lanes of a byte against the search window. The SF byte at 384 ends a window and starts the next, and an
    // ESF byte may straddle the edge of the active half, where its lanes outside the half are ignored.
    function automatic lanes_t lanes_of(input logic [1:0] fmt, input logic half, input logic [9:0] position);
        lanes_t     lanes;
        logic [9:0] window;

        lanes  = '0;
        window = position;
        if (fmt == FMT_ESF && half) begin
            window = position >= 10'd386 ? position - 10'd386 : position + 10'd386;
        end

        if (fmt == FMT_E1 || window < 10'd384) begin
            lanes.ram          = 1'b1;
            lanes.first_offset = window[8:0];
        end else if (fmt == FMT_SF) begin
            lanes.ram        = 1'b1;
            lanes.first_lane = 3'(10'd386 - window);
        end else if (window >= 10'd765) begin
            lanes.ram        = 1'b1;
            lanes.first_lane = 3'(10'd772 - window);
        end

        if (fmt != FMT_E1 && window >= 10'd377 && window <= 10'd384) begin
            lanes.tail      = 1'b1;
            lanes.tail_lane = 3'(10'd384 - window);
        end
        return lanes;
    endfunction

    // ESF history windows that fit the repeating FPS pattern 001011
    function automatic logic fps_window(input logic [3:0] bits);
        return bits == 4'b0010 || bits == 4'b0101 || bits == 4'b1011
            || bits == 4'b0110 || bits == 4'b1100 || bits == 4'b1001;
    endfunction

    // Survivor count of a vector, saturated at two: {many, some}
    function automatic logic [1:0] count_of(input logic [15:0] hits);
        logic [7:0] some1;
        logic [7:0] many1;
        logic [3:0] some2;
        logic [3:0] many2;
        logic [1:0] some3;
        logic [1:0] many3;

        for (int i = 0; i < 8; i++) begin
            some1[i] = hits[2*i] | hits[2*i+1];
            many1[i] = hits[2*i] & hits[2*i+1];
        end
        for (int i = 0; i < 4; i++) begin
            some2[i] = some1[2*i] | some1[2*i+1];
            many2[i] = many1[2*i] | many1[2*i+1] | (some1[2*i] & some1[2*i+1]);
        end
        for (int i = 0; i < 2; i++) begin
            some3[i] = some2[2*i] | some2[2*i+1];
            many3[i] = many2[2*i] | many2[2*i+1] | (some2[2*i] & some2[2*i+1]);
        end
        return {many3[0] | many3[1] | (some3[0] & some3[1]), some3[0] | some3[1]};
    endfunction

    // SLOTS
    logic [HUNT_SLOTS-1:0] slot_match;
    logic [HUNT_SLOTS-1:0] slot_advance;
    logic [HUNT_SLOTS-1:0] slot_grant;
    logic [HUNT_SLOTS-1:0] slot_grant_partner;
    logic [HUNT_SLOTS-1:0] slot_release;
    logic [HUNT_SLOTS-1:0] slot_write;
    logic [HUNT_SLOTS-1:0] slot_busy;
    logic [HUNT_SLOTS-1:0] slot_partner;
    logic [HUNT_SLOTS-1:0] slot_fresh;
    logic [HUNT_SLOTS-1:0] slot_idle;
    logic [8:0]            slot_owner    [HUNT_SLOTS];
    logic [1:0]            slot_fmt      [HUNT_SLOTS];
    logic [9:0]            slot_position [HUNT_SLOTS];
    logic [STATE_BITS-1:0] slot_state    [16];

    logic [9:0]            i_next_position;
    slot_state_t           state_next;    // written into a slot at stage U
    slot_state_t           searched;      // after a byte of the owner
    slot_state_t           granted;       // after a grant

    // IDLE PRESCALER
    logic [IDLE_TICK_BITS-1:0] prescale;
    logic                      tick;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prescale <= '0;
        end else begin
            prescale <= prescale + 1'b1;
        end
    end

    assign tick = &prescale;

    for (genvar s = 0; s < HUNT_SLOTS; s++) begin : g_slot
        frm_hunt_slot #(
            .STATE_BITS (STATE_BITS)
        ) u_slot (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .clear         (clear),
            .tick          (tick),
            .i_chan        (i_chan),
            .match         (slot_match[s]),
            .advance       (slot_advance[s]),
            .next_position (i_next_position),
            .grant         (slot_grant[s]),
            .grant_partner (slot_grant_partner[s]),
            .grant_chan    (u_chan),
            .grant_fmt     (u_fmt),
            .release_slot  (slot_release[s]),
            .state_write   (slot_write[s]),
            .state_next    (state_next),
            .busy          (slot_busy[s]),
            .partner       (slot_partner[s]),
            .fresh         (slot_fresh[s]),
            .idle          (slot_idle[s]),
            .owner         (slot_owner[s]),
            .fmt           (slot_fmt[s]),
            .position      (slot_position[s]),
            .state         (slot_state[s])
        );
    end

    for (genvar s = HUNT_SLOTS; s < 16; s++) begin : g_no_slot
        assign slot_state[s] = '0;
    end

    // STAGE I
    logic       i_hit;
    logic [3:0] i_slot;
    logic [1:0] i_fmt;
    logic       i_half;
    logic       i_fresh;
    logic [9:0] i_stored_position;
    logic [9:0] i_position;
    lanes_t     i_lanes;
    logic [5:0] i_word;
    logic [8:0] i_addr;
    logic [9:0] i_period;
    logic       i_wrap;

    always_comb begin
        i_hit             = 1'b0;
        i_slot            = '0;
        i_fmt             = '0;
        i_half            = 1'b0;
        i_fresh           = 1'b0;
        i_stored_position = '0;
        for (int s = 0; s < HUNT_SLOTS; s++) begin
            if (slot_match[s]) begin
                i_hit             = 1'b1;
                i_slot            = 4'(s);
                i_fmt             = slot_fmt[s];
                i_half            = slot_state[s][STATE_BITS-1];
                i_fresh           = slot_fresh[s];
                i_stored_position = slot_position[s];
            end
        end
    end

    // A newly granted slot starts its window at the first byte that reaches this stage.
    assign i_position = i_fresh ? 10'd0 : i_stored_position;
    assign i_lanes    = lanes_of(i_fmt, i_half, i_position);
    assign i_word     = i_fmt == FMT_ESF ? i_lanes.first_offset[8:3] : {1'b0, i_lanes.first_offset[8:4]};
    assign i_addr     = i_fmt == FMT_ESF ? {i_slot[3:1], i_word} : {i_slot, i_word[4:0]};

    // Geometry of the byte in its word. The byte runs past its word when the rest of the word is shorter than
    // the byte. Past the last word come offsets 384 and 385 and then, for SF, word 0 again. An ESF byte that
    // ends its half is followed by bytes outside the half, which take nothing from the word that the flag names.
    logic [3:0] i_first_in_word;
    geometry_t  i_geometry;

    assign i_first_in_word = i_fmt == FMT_ESF ? {1'b0, i_lanes.first_offset[2:0]} : i_lanes.first_offset[3:0];

    always_comb begin
        i_geometry.ram       = i_lanes.ram;
        i_geometry.origin    = $signed({2'b00, i_first_in_word}) - $signed({3'b000, i_lanes.first_lane});
        i_geometry.tail      = i_lanes.tail;
        i_geometry.tail_lane = i_lanes.tail_lane;
        if (i_fmt == FMT_ESF) begin
            i_geometry.spill = i_lanes.ram && i_first_in_word > {1'b0, i_lanes.first_lane};
        end else begin
            i_geometry.spill = i_first_in_word >= 4'd9;
        end
    end

    always_comb begin
        case (i_fmt)
            FMT_ESF: i_period = 10'd772;
            FMT_E1:  i_period = 10'd512;
            default: i_period = 10'd386;
        endcase
    end

    assign i_wrap          = i_position >= i_period - 10'd8;
    assign i_next_position = i_wrap ? i_position + 10'd8 - i_period : i_position + 10'd8;

    // Next byte counted in the active half, as the handover needs it. An ESF pass in the second half ends with
    // a byte before 772, so that byte needs no wrap.
    logic [9:0] i_next_local;

    assign i_next_local = i_fmt == FMT_ESF && i_half ? i_position - 10'd378 : i_next_position;

    for (genvar s = 0; s < HUNT_SLOTS; s++) begin : g_advance
        assign slot_advance[s] = i_valid && slot_match[s] && !clear;
    end

    assign ram_rd_en   = i_valid && i_hit && i_lanes.ram;
    assign ram_rd_addr = i_addr;

    // SLOT EVENTS AT STAGE U
    // A grant or a release at stage U changes the slot of the same channel's items that have already passed
    // stage I. Those items are corrected on their way down: after a grant they own the slot but take no part in
    // the search, and after a release they own nothing. An ESF half switch needs no correction. It comes with
    // the byte at offset 0 of the first half, so the two bytes behind it lie outside the second half, and what
    // they write with first-half geometry is overwritten by the three fill passes of the second half.
    logic       event_take;
    logic       event_drop;
    logic [3:0] grant_slot;
    logic       i_same;

    assign i_same = i_chan == u_chan;

    // SLOTS FREED WITHOUT AN ITEM OF THEIR OWNER
    // A slot is freed at the fourth tick after its owner's last byte, and the slots of a group's members in the
    // three cycles after a write of the group. Items of the group that passed stage I before the write carry the
    // old type, and the last of them can still be granted a slot two cycles later, so one cycle is not enough.
    // Items of the owner already past stage I are corrected as after a release.
    logic [1:0]            group_left;
    logic [6:0]            group_freed;
    logic                  group_active;
    logic [HUNT_SLOTS-1:0] slot_expire;
    logic [HUNT_SLOTS-1:0] slot_drop;
    logic [15:0]           slot_drop_wide;
    logic                  i_dropped;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_left  <= '0;
            group_freed <= '0;
        end else if (group_write) begin
            group_left  <= 2'd3;
            group_freed <= group;
        end else if (group_active) begin
            group_left <= group_left - 2'd1;
        end
    end

    assign group_active = group_left != 2'd0;

    for (genvar s = 0; s < HUNT_SLOTS; s++) begin : g_drop
        assign slot_expire[s] = tick && slot_idle[s] && !slot_advance[s];
        assign slot_drop[s]   = slot_busy[s] && !slot_partner[s]
                             && (slot_expire[s] || (group_active && slot_owner[s][8:2] == group_freed));
    end

    assign slot_drop_wide = 16'(slot_drop);
    assign i_dropped      = |(slot_match & slot_drop);

    // STAGE A
    logic       a_item;
    logic [8:0] a_chan;
    logic       a_owned;
    logic       a_active;
    logic [3:0] a_slot;
    logic [1:0] a_fmt;
    logic [9:0] a_next_local;
    geometry_t  a_geometry;
    logic       a_read;
    logic [8:0] a_addr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_item       <= 1'b0;
            a_chan       <= '0;
            a_owned      <= 1'b0;
            a_active     <= 1'b0;
            a_slot       <= '0;
            a_fmt        <= '0;
            a_next_local <= '0;
            a_geometry   <= '0;
            a_read       <= 1'b0;
            a_addr       <= '0;
        end else begin
            a_item       <= i_valid && !clear;
            a_chan       <= i_chan;
            a_owned      <= !clear && ((i_hit && !(i_same && event_drop) && !i_dropped) || (i_same && event_take));
            a_active     <= !clear && i_valid && i_hit && !(i_same && event_drop) && !i_dropped;
            a_slot       <= i_same && event_take ? grant_slot : i_slot;
            a_fmt        <= i_fmt;
            a_next_local <= i_next_local;
            a_geometry   <= i_geometry;
            a_read       <= ram_rd_en;
            a_addr       <= i_addr;
        end
    end

    logic       a_same;
    logic [5:0] a_word;

    assign a_same = a_chan == u_chan;
    assign a_word = a_fmt == FMT_ESF ? a_addr[5:0] : {1'b0, a_addr[4:0]};

    // Word positions that the byte covers, and those before it, which the last byte may have left
    logic [15:0] a_own_mask;
    logic [15:0] a_below_mask;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            a_own_mask[i]   = $signed(6'(i)) >= a_geometry.origin && $signed(6'(i)) <= a_geometry.origin + 6'sd7;
            a_below_mask[i] = $signed(6'(i)) < a_geometry.origin;
        end
        if (a_fmt == FMT_ESF) begin
            a_own_mask[15:8]   = '0;
            a_below_mask[15:8] = '0;
        end
    end

    // STAGE R
    logic        r_item;
    logic        r_owned;
    logic        r_active;
    logic [3:0]  r_slot;
    logic [1:0]  r_fmt;
    logic [9:0]  r_next_local;
    geometry_t   r_geometry;
    logic        r_read;
    logic [8:0]  r_addr;
    slot_state_t now;
    logic [15:0] own_mask;
    logic [15:0] below_mask;
    logic        start_own;       // offset 0 lies in this byte
    logic        start_left;      // or among the positions that the last byte left to it
    logic        hit_next;        // bypass compares, one cycle ahead of their use
    logic        select_older;
    logic        select_oldest;

    // Slot state for stage U, read one cycle early. When the item ahead writes the same slot at this edge, its
    // result is taken instead, so consecutive items of one slot see each other's updates. The grant arrives
    // late in the cycle, so both outcomes are prepared and the grant picks one at the end.
    slot_state_t a_stored;
    slot_state_t a_if_granted;
    slot_state_t a_if_not;
    slot_state_t a_state;
    logic        writing;
    logic [3:0]  write_slot;

    assign writing      = h_grant || (!clear && r_item && r_owned);
    assign write_slot   = h_grant ? grant_slot : r_slot;
    assign a_stored     = slot_state_t'(slot_state[a_slot]);
    assign a_if_granted = a_same || grant_slot == a_slot ? granted : a_stored;
    assign a_if_not     = !clear && r_item && r_owned && r_slot == a_slot ? searched : a_stored;
    assign a_state      = h_grant ? a_if_granted : a_if_not;

    // RAM result register and the two writes that a read may have missed
    logic        result_write;
    logic [8:0]  result_addr;
    logic [31:0] result_word;
    logic        older_write;
    logic [8:0]  older_addr;
    logic [31:0] older_word;
    logic [31:0] oldest_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r_item        <= 1'b0;
            r_owned       <= 1'b0;
            r_active      <= 1'b0;
            r_slot        <= '0;
            r_fmt         <= '0;
            r_next_local  <= '0;
            r_geometry    <= '0;
            r_read        <= 1'b0;
            r_addr        <= '0;
            now           <= '0;
            own_mask      <= '0;
            below_mask    <= '0;
            start_own     <= 1'b0;
            start_left    <= 1'b0;
            hit_next      <= 1'b0;
            select_older  <= 1'b0;
            select_oldest <= 1'b0;
        end else begin
            r_item        <= a_item && !clear;
            r_owned       <= !clear && ((a_owned && !(a_same && event_drop) && !slot_drop_wide[a_slot])
                                        || (a_same && event_take));
            r_active      <= !clear && a_active && !(a_same && event_drop) && !slot_drop_wide[a_slot];
            r_slot        <= a_same && event_take ? grant_slot : a_slot;
            r_fmt         <= a_fmt;
            r_next_local  <= a_next_local;
            r_geometry    <= a_geometry;
            r_read        <= a_read;
            r_addr        <= a_addr;
            now           <= a_state;
            own_mask      <= a_own_mask;
            below_mask    <= a_below_mask;
            start_own     <= a_geometry.ram && a_word == 6'd0 && a_own_mask[0];
            start_left    <= a_geometry.ram && a_word == 6'd0 && a_below_mask[0];
            hit_next      <= a_addr == r_addr;
            select_older  <= a_addr == result_addr && result_write;
            select_oldest <= a_addr == older_addr && older_write;
        end
    end

    // STAGE U: SLOT AND WORD
    logic [31:0] word_now;
    logic        use_result;
    logic        use_older;
    logic        use_oldest;
    logic        searching;
    logic        handover;

    assign use_result = hit_next && result_write;
    assign use_older  = !use_result && select_older;
    assign use_oldest = !use_result && !select_older && select_oldest;

    always_comb begin
        if (use_result) begin
            word_now = result_word;
        end else if (use_older) begin
            word_now = older_word;
        end else if (use_oldest) begin
            word_now = oldest_word;
        end else begin
            word_now = ram_rd_data;
        end
    end

    assign handover  = r_item && r_owned && now.found;
    assign searching = r_item && r_owned && r_active && !now.found;

    // STAGE U: LANES
    logic [5:0]         u_word;
    logic signed [5:0]  origin;
    logic [14:0]        stream;
    logic [63:0]        stream_wide;
    logic [15:0]        word_bits;
    logic [15:0]        carry_mask;
    logic [15:0]        active_mask;
    logic [7:0]         lane_fas;
    logic [15:0]        word_fas;

    assign u_word = r_fmt == FMT_ESF ? r_addr[5:0] : {1'b0, r_addr[4:0]};
    assign origin = r_geometry.origin;

    // Bits in stream order: the last byte's lanes 1 to 7, then this byte's lanes 0 to 7
    always_comb begin
        for (int k = 0; k < 7; k++) begin
            stream[k] = now.last[6-k];
        end
        for (int k = 0; k < 8; k++) begin
            stream[7+k] = u_byte[7-k];
        end
    end

    // Word position i holds the stream bit 7 + i - origin. The zero padding covers every index of the 6-bit
    // select, so no read falls outside the vector.
    assign stream_wide = {41'd0, stream, 8'd0};
    assign word_bits   = stream_wide[6'(6'sd15 - origin) +: 16];

    assign carry_mask = now.pend ? below_mask : 16'd0;

    assign active_mask = searching && r_geometry.ram ? own_mask | carry_mask : 16'd0;

    // E1: the seven bits that end at each lane against the FAS
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            lane_fas[k] = {stream[k+1], stream[k+2], stream[k+3], stream[k+4], stream[k+5], stream[k+6], stream[k+7]}
                          == 7'b0011011;
        end
        for (int i = 0; i < 16; i++) begin
            word_fas[i] = i >= 8 ? lane_fas[i%8] : lane_fas[i];
        end
    end

    // STAGE U: PASS BOUNDARY
    logic pass_end;
    logic fill_now;
    logic fill_ram;
    logic fill_tail;

    // The pass ends with the update of offset 0. Words of that byte already belong to the next pass, while
    // offsets 384 and 385 in the same byte still belong to the ending one.
    assign pass_end  = searching && (start_own || (now.pend && start_left));
    assign fill_now  = r_fmt == FMT_ESF ? now.pass < 5'd3 : now.pass == 5'd0;
    assign fill_ram  = !now.run || (pass_end ? (r_fmt == FMT_ESF && now.pass < 5'd2) : fill_now);
    assign fill_tail = !now.run || fill_now;

    // STAGE U: WORD UPDATE
    logic [31:0] word_next;
    logic [15:0] candidate;
    logic [15:0] survivors;
    logic [2:0]  history  [16];

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            if (r_fmt == FMT_ESF && i < 8) begin
                candidate[i] = fill_ram || (word_now[4*i+3] && fps_window({word_now[4*i +: 3], word_bits[i]}));
                history[i]   = {word_now[4*i +: 2], word_bits[i]};
            end else if (r_fmt == FMT_E1) begin
                candidate[i] = word_fas[i] && (fill_ram || word_now[2*i+1]);
                history[i]   = 3'd0;
            end else begin
                candidate[i] = fill_ram || (word_now[2*i+1] && (word_bits[i] ^ word_now[2*i]));
                history[i]   = {2'b00, word_bits[i]};
            end
        end
    end

    assign survivors = candidate & active_mask;

    always_comb begin
        word_next = word_now;
        for (int i = 0; i < 16; i++) begin
            if (r_fmt == FMT_ESF) begin
                if (i < 8 && active_mask[i]) begin
                    word_next[4*i +: 4] = {candidate[i], history[i]};
                end
            end else if (active_mask[i]) begin
                word_next[2*i +: 2] = {candidate[i], history[i][0]};
            end
        end
    end

    // STAGE U: OFFSETS 384 AND 385
    logic       tail_process;
    logic       bit384;
    logic       bit385;
    logic [3:0] tail384_next;
    logic [3:0] tail385_next;
    logic       survive384;
    logic       survive385;
    logic [2:0] history384;
    logic [2:0] history385;

    assign tail_process = searching && r_geometry.tail;
    assign bit384       = u_byte[3'd7 - r_geometry.tail_lane];
    assign bit385       = u_byte[3'd6 - r_geometry.tail_lane];

    always_comb begin
        if (r_fmt == FMT_ESF) begin
            history384   = {now.tail384[1:0], bit384};
            history385   = {now.tail385[1:0], bit385};
            survive384   = fill_tail || (now.tail384[3] && fps_window({now.tail384[2:0], bit384}));
            survive385   = fill_tail || (now.tail385[3] && fps_window({now.tail385[2:0], bit385}));
            tail384_next = {survive384, history384};
            tail385_next = {survive385, history385};
        end else begin
            history384   = {2'b00, bit384};
            history385   = {2'b00, bit385};
            survive384   = fill_tail || (now.tail384[1] && (bit384 ^ now.tail384[0]));
            survive385   = fill_tail || (now.tail385[1] && (bit385 ^ now.tail385[0]));
            tail384_next = {2'b00, survive384, bit384};
            tail385_next = {2'b00, survive385, bit385};
        end
    end

    // STAGE U: SURVIVORS
    logic [1:0]  ram_count;
    logic        tail_some;
    logic        tail_many;
    logic [3:0]  top;
    logic [11:0] ram_record;
    logic [11:0] tail_record;
    logic        end_some;
    logic        end_many;
    logic        sum_some;
    logic        sum_many;

    assign ram_count = count_of(survivors);
    assign tail_some = tail_process && (survive384 || survive385);
    assign tail_many = tail_process && survive384 && survive385;

    always_comb begin
        top = '0;
        for (int i = 0; i < 16; i++) begin
            if (survivors[i]) begin
                top = 4'(i);
            end
        end
    end

    assign ram_record  = r_fmt == FMT_ESF ? {u_word, top[2:0], history[top]} : {u_word[4:0], top, history[top]};
    assign tail_record = survive385 ? {9'd385, history385} : {9'd384, history384};

    assign sum_some = now.some || tail_some || ram_count[0];
    assign sum_many = now.many || tail_many || ram_count[1] || ((now.some || tail_some) && ram_count[0])
                   || (now.some && tail_some);

    // Survivors of the ending pass. Offsets 384 and 385 share a byte with offset 0 only in SF, so the decision
    // takes the short SF check of them.
    logic tail_some_sf;
    logic tail_many_sf;

    assign tail_some_sf = tail_process && r_fmt == FMT_SF
                       && (fill_tail || (now.tail384[1] && (bit384 ^ now.tail384[0]))
                        || (now.tail385[1] && (bit385 ^ now.tail385[0])));
    assign tail_many_sf = tail_process && r_fmt == FMT_SF
                       && (fill_tail || (now.tail384[1] && (bit384 ^ now.tail384[0])
                                         && now.tail385[1] && (bit385 ^ now.tail385[0])));
    assign end_some     = now.some || tail_some_sf;
    assign end_many     = now.many || tail_many_sf || (now.some && tail_some_sf);

    // STAGE U: PASS DECISIONS
    logic decide;
    logic enough_passes;
    logic found_now;
    logic empty_now;
    logic switch_now;
    logic release_now;
    logic [4:0] found_frame;
    logic [7:0] found_bitpos;

    // The fill passes leave every SF and ESF offset a candidate, so only an E1 pass 0 can end with a single
    // survivor, and a pass count above 0 gives the minimum of one pass for SF and E1. An ESF half without the
    // FPS bit thins its false survivors down through one, so ESF waits for pass 16, by which a false offset
    // has survived 13 checks with odds of about 1 in 8,000.
    assign decide        = pass_end && now.run;
    assign enough_passes = r_fmt == FMT_ESF ? now.pass >= ESF_FIRST_FOUND : now.pass != 5'd0;
    assign found_now     = decide && end_some && !end_many && enough_passes;
    assign empty_now     = decide && !end_some;
    assign switch_now    = empty_now && r_fmt == FMT_ESF && !now.half;
    assign release_now   = !found_now && ((empty_now && !switch_now) || (decide && end_some && now.pass == LAST_PASS));

    // A pass can end on a survivor at 384 or 385 only in the SF byte at 384, whose next byte starts 7 or 8 bits
    // after it. The recorded survivor goes through the full calculation, which starts from registers.
    logic [4:0] record_frame;
    logic [7:0] record_bitpos;

    assign found_frame  = tail_some_sf ? {3'd0, !tail_record[0], 1'b0} : record_frame;
    assign found_bitpos = tail_some_sf ? r_next_local[7:0] + (survive385 ? 8'd1 : 8'd2) : record_bitpos;

    frm_hunt_handover u_handover (
        .fmt           (r_fmt),
        .next_position (r_next_local),
        .offset        (now.record[11:3]),
        .history       (now.record[2:0]),
        .frame         (record_frame),
        .bitpos        (record_bitpos)
    );

    // STAGE U: NEXT SLOT STATE
    always_comb begin
        searched      = now;
        searched.last = u_byte[6:0];
        if (searching) begin
            searched.pend = r_geometry.spill;
            if (tail_process) begin
                searched.tail384 = tail384_next;
                searched.tail385 = tail385_next;
            end
            if (pass_end) begin
                searched.run  = 1'b1;
                searched.pass = now.run ? now.pass + 5'd1 : 5'd0;
                searched.some = ram_count[0];
                searched.many = ram_count[1];
                if (ram_count[0]) begin
                    searched.record = {1'b0, ram_record};
                end
            end else begin
                searched.some = sum_some;
                searched.many = sum_many;
                if (tail_some) begin
                    searched.record = {1'b0, tail_record};
                end else if (ram_count[0]) begin
                    searched.record = {1'b0, ram_record};
                end
            end
            if (found_now) begin
                searched.found  = 1'b1;
                searched.record = {found_frame, found_bitpos};
            end
            if (switch_now) begin
                searched.half = 1'b1;
                searched.run  = 1'b0;
                searched.pass = '0;
                searched.pend = 1'b0;
                searched.some = 1'b0;
                searched.many = 1'b0;
            end
        end
    end

    always_comb begin
        granted      = '0;
        granted.last = u_byte[6:0];
    end

    // STAGE U: GRANT
    logic [HUNT_SLOTS-1:0] slot_free;
    logic [15:0]           slot_busy_wide;   // slots that do not exist count as busy
    logic [PAIRS-1:0]      pair_free;
    logic                  any_free;
    logic                  any_pair;
    logic [3:0]            first_free;
    logic [3:0]            first_pair;
    logic                  request;
    logic                  request_esf;
    logic                  backoff_ok;
    logic                  reserved_here;
    logic                  grant_single;
    logic                  grant_pair;
    logic                  reserve_now;
    logic                  reserve_active;
    logic [8:0]            reserve_chan;
    logic [19:0]           reserve_age;
    logic                  reserve_end;
    logic                  reserve_seen;
    logic [1:0]            reserve_idle;
    logic [10:0]           free_age;
    logic                  free_age_ok;

    assign slot_free      = ~slot_busy;
    assign slot_busy_wide = 16'(slot_busy) | ~16'((1 << HUNT_SLOTS) - 1);
    assign any_free       = |slot_free;

    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
        assign pair_free[p] = slot_free[2*p] && slot_free[2*p+1];
    end

    assign any_pair = |pair_free;

    always_comb begin
        first_free = '0;
        for (int s = HUNT_SLOTS - 1; s >= 0; s--) begin
            if (slot_free[s]) begin
                first_free = 4'(s);
            end
        end
        first_pair = '0;
        for (int p = PAIRS - 1; p >= 0; p--) begin
            if (pair_free[p]) begin
                first_pair = 4'(2 * p);
            end
        end
    end

    assign free_age_ok   = free_age[10];
    assign request       = !clear && r_item && u_valid && u_oof && !u_free && !r_owned && u_fmt != 2'd3;
    assign request_esf   = u_fmt == FMT_ESF;
    assign backoff_ok    = !u_backoff || free_age_ok;
    assign reserved_here = reserve_active && reserve_chan == u_chan;
    assign grant_single  = request && !request_esf && any_free && !reserve_active && backoff_ok;
    assign grant_pair    = request && request_esf && any_pair && (reserved_here || (!reserve_active && backoff_ok));
    assign reserve_now   = request && request_esf && !any_pair && !reserve_active && !u_backoff;
    assign grant_slot    = request_esf ? first_pair : first_free;

    assign h_grant = grant_single || grant_pair;

    // The reservation ends when its channel takes a pair, is seen in any other state than an ESF hunt, sends no
    // byte for four ticks, belongs to a group just written, or waits for 2^20 cycles.
    assign reserve_seen = reserve_chan == u_chan && r_item;
    assign reserve_end  = reserve_active
                       && ((grant_pair && reserved_here)
                        || (reserve_chan == u_chan && (r_item || u_free)
                            && !(u_valid && u_oof && request_esf && !u_free))
                        || (tick && reserve_idle == 2'd3 && !reserve_seen)
                        || (group_active && reserve_chan[8:2] == group_freed)
                        || &reserve_age);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserve_active <= 1'b0;
            reserve_chan   <= '0;
            reserve_age    <= '0;
        end else if (clear) begin
            reserve_active <= 1'b0;
            reserve_age    <= '0;
        end else if (reserve_now) begin
            reserve_active <= 1'b1;
            reserve_chan   <= u_chan;
            reserve_age    <= '0;
        end else if (reserve_end) begin
            reserve_active <= 1'b0;
        end else if (reserve_active) begin
            reserve_age <= reserve_age + 20'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserve_idle <= '0;
        end else if (clear || reserve_now || reserve_seen) begin
            reserve_idle <= '0;
        end else if (tick && reserve_idle != 2'd3) begin
            reserve_idle <= reserve_idle + 2'd1;
        end
    end

    // Age of the free slots: counts while any slot is free and no slot is taken, and stops at 1024.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_age <= '0;
        end else if (clear || !any_free || h_grant) begin
            free_age <= '0;
        end else if (!free_age_ok) begin
            free_age <= free_age + 11'd1;
        end
    end

    // STAGE U: SLOT WRITES
    logic give_up;

    assign give_up   = r_owned && (u_free || handover || (searching && release_now));
    assign h_found   = handover;
    assign h_frame   = now.record[12:8];
    assign h_bitpos  = now.record[7:0];
    assign h_release = searching && release_now;

    assign event_take = h_grant;
    assign event_drop = give_up;

    assign state_next = h_grant ? granted : searched;

    for (genvar s = 0; s < HUNT_SLOTS; s++) begin : g_write
        assign slot_grant[s] = h_grant && grant_slot == 4'(s);
        assign slot_write[s] = writing && write_slot == 4'(s);

        if (s % 2 == 0) begin : g_first
            assign slot_grant_partner[s] = 1'b0;
            assign slot_release[s]       = (give_up && r_slot == 4'(s)) || slot_drop[s];
        end else begin : g_second
            assign slot_grant_partner[s] = grant_pair && grant_slot == 4'(s - 1);
            assign slot_release[s]       = (give_up && (r_slot == 4'(s) || (slot_partner[s] && r_slot == 4'(s - 1))))
                                        || slot_drop[s] || (slot_partner[s] && slot_drop[s-1]);
        end
    end

    // RAM WRITE AND WRITE SHADOW
    logic result_take;
    logic result_clk;
    logic older_clk;
    logic oldest_clk;

    assign result_take = searching && r_read;

    frm_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (result_take),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    frm_clock_gate u_older_gate (
        .clk       (clk),
        .enable    (result_write),
        .scan_en   (scan_en),
        .gated_clk (older_clk)
    );

    frm_clock_gate u_oldest_gate (
        .clk       (clk),
        .enable    (older_write),
        .scan_en   (scan_en),
        .gated_clk (oldest_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_write <= 1'b0;
            older_write  <= 1'b0;
        end else begin
            result_write <= result_take;
            older_write  <= result_write;
        end
    end

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_addr <= '0;
            result_word <= '0;
        end else begin
            result_addr <= r_addr;
            result_word <= word_next;
        end
    end

    always_ff @(posedge older_clk or negedge rst_n) begin
        if (!rst_n) begin
            older_addr <= '0;
            older_word <= '0;
        end else begin
            older_addr <= result_addr;
            older_word <= result_word;
        end
    end

    always_ff @(posedge oldest_clk or negedge rst_n) begin
        if (!rst_n) begin
            oldest_word <= '0;
        end else begin
            oldest_word <= older_word;
        end
    end

    assign ram_wr_en   = result_write;
    assign ram_wr_addr = result_addr;
    assign ram_wr_data = result_word;

    // STATUS
    always_comb begin
        slots_used = '0;
        for (int s = 0; s < HUNT_SLOTS; s++) begin
            slots_used = slots_used + 5'(slot_busy[s]);
        end
    end

    assign esf_reserved = reserve_active;

    // ASSERTIONS
    // Stage I reads at most one word, and only for a byte of a channel that holds a slot.
    assert property (@(posedge clk) disable iff (!rst_n) !ram_rd_en || (i_valid && i_hit));

    // Stage U sees the item that stage I saw two cycles before.
    assert property (@(posedge clk) disable iff (!rst_n) !(u_valid || u_free) || u_chan == $past(i_chan, 2));

    // A channel holds at most one slot, and a grant takes free slots only.
    assert property (@(posedge clk) disable iff (!rst_n) (slot_match & (slot_match - 1'b1)) == '0);

    assert property (@(posedge clk) disable iff (!rst_n) !h_grant || (!r_owned && !slot_busy_wide[grant_slot]));

    assert property (@(posedge clk) disable iff (!rst_n) !grant_pair || !slot_busy_wide[grant_slot + 4'd1]);

    // A slot freed by its idle age has no byte of its owner in stages A and U, since each byte clears the age.
    for (genvar s = 0; s < HUNT_SLOTS; s++) begin : g_expire_check
        assert property (@(posedge clk) disable iff (!rst_n)
            !(slot_busy[s] && slot_expire[s])
            || !((a_item && a_owned && a_slot == 4'(s)) || (r_item && r_owned && r_slot == 4'(s))));
    end

    for (genvar s = 0; s < HUNT_SLOTS; s++) begin : g_check
        for (genvar t = s + 1; t < HUNT_SLOTS; t++) begin : g_other
            assert property (@(posedge clk) disable iff (!rst_n)
                !(slot_busy[s] && !slot_partner[s] && slot_busy[t] && !slot_partner[t]
                  && slot_owner[s] == slot_owner[t]));
        end

        // An ESF search holds an aligned pair: the first slot even, its partner the next one.
        if (s % 2 == 0) begin : g_even
            assert property (@(posedge clk) disable iff (!rst_n) !slot_partner[s]);

            assert property (@(posedge clk) disable iff (!rst_n)
                !(slot_busy[s] && slot_fmt[s] == FMT_ESF) || (slot_busy[s+1] && slot_partner[s+1]));
        end else begin : g_odd
            assert property (@(posedge clk) disable iff (!rst_n)
                !slot_partner[s] || (slot_busy[s] && slot_busy[s-1] && !slot_partner[s-1]
                                     && slot_fmt[s-1] == FMT_ESF));

            assert property (@(posedge clk) disable iff (!rst_n)
                !(slot_busy[s] && !slot_partner[s]) || slot_fmt[s] != FMT_ESF);
        end
    end

endmodule
