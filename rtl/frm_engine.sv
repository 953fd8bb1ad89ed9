// One framer engine: context pipeline, hunt, CRC, realignment, signaling and egress for one lane.
module frm_engine #(
    parameter int HUNT_SLOTS = 16
) (
    input  logic        clk,
    input  logic        async_rst_n,    // core reset from the port, asserted asynchronously
    input  logic        scan_mode,
    input  logic        scan_en,

    // INGRESS
    input  logic        in_valid,
    input  logic [8:0]  in_chan,
    input  logic [7:0]  in_data,

    // EGRESS
    output logic        out_valid,
    output logic [8:0]  out_chan,
    output logic [4:0]  out_timeslot,
    output logic [7:0]  out_data,
    output logic        out_frame,
    output logic        out_mframe,

    // EVENTS
    output logic        ev_valid,
    output logic [25:0] ev_word,

    // RING ACCESS
    input  logic        acc_valid,
    input  logic [1:0]  acc_op,
    input  logic [8:0]  acc_chan,
    input  logic [2:0]  acc_data,
    output logic        acc_done,
    output logic [1:0]  acc_status,
    output logic [47:0] acc_rdata,
    input  logic        reg_rd,
    input  logic [1:0]  reg_addr,
    output logic [15:0] reg_rdata,
    output logic        avail,

    // BIST
    input  logic        bist_mode,
    input  logic        bist_en,
    input  logic        bist_wr,
    input  logic        bist_rd,
    input  logic [9:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_clear,
    output logic [3:0]  bist_fail
);

    // RESET
    // Each engine releases its own reset, so the synchronized reset only has to cross one engine's quarter of the
    // die in a cycle.
    logic rst_n;

    frm_reset_sync u_reset_sync (
        .clk         (clk),
        .async_rst_n (async_rst_n),
        .scan_mode   (scan_mode),
        .rst_n       (rst_n)
    );

    // BIST BUS REGISTER
    logic       bus_en;
    logic       bus_wr;
    logic       bus_rd;
    logic [9:0] bus_addr;
    logic       bus_data;
    logic       bus_clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_en    <= 1'b0;
            bus_wr    <= 1'b0;
            bus_rd    <= 1'b0;
            bus_addr  <= '0;
            bus_data  <= 1'b0;
            bus_clear <= 1'b0;
        end else begin
            bus_en    <= bist_en;
            bus_wr    <= bist_wr;
            bus_rd    <= bist_rd;
            bus_addr  <= bist_addr;
            bus_data  <= bist_data;
            bus_clear <= bist_clear;
        end
    end

    // CONTROL
    logic        ready;
    logic        sweep;
    logic [9:0]  sweep_addr;
    logic        acc_pending;
    logic        acc_write;
    logic        acc_take;
    logic        acc_result;
    logic [83:0] group_type;
    logic        group_write;
    logic        drop_unready;
    logic        drop_illegal;
    logic [4:0]  slots_used;
    logic        esf_reserved;

    frm_engine_ctrl u_ctrl (
        .clk          (clk),
        .rst_n        (rst_n),
        .bist_mode    (bist_mode),
        .ready        (ready),
        .sweep        (sweep),
        .sweep_addr   (sweep_addr),
        .acc_valid    (acc_valid),
        .acc_op       (acc_op),
        .acc_chan     (acc_chan),
        .acc_data     (acc_data),
        .acc_done     (acc_done),
        .acc_status   (acc_status),
        .acc_pending  (acc_pending),
        .acc_write    (acc_write),
        .acc_take     (acc_take),
        .acc_result   (acc_result),
        .group_type   (group_type),
        .group_write  (group_write),
        .drop_unready (drop_unready),
        .drop_illegal (drop_illegal),
        .slots_used   (slots_used),
        .esf_reserved (esf_reserved),
        .reg_rd       (reg_rd),
        .reg_addr     (reg_addr),
        .reg_rdata    (reg_rdata)
    );

    assign avail = ready;

    // CONTEXT PIPELINE
    logic        ctx_rd_en;
    logic [8:0]  ctx_rd_addr;
    logic [47:0] ctx_rd_data;
    logic        ctx_wr_en;
    logic [8:0]  ctx_wr_addr;
    logic [47:0] ctx_wr_data;
    logic        hunt_i_valid;
    logic [8:0]  hunt_i_chan;
    logic        hunt_valid;
    logic        hunt_oof;
    logic [1:0]  hunt_fmt;
    logic        hunt_backoff;
    logic        hunt_free;
    logic        hunt_found;
    logic [4:0]  hunt_frame;
    logic [7:0]  hunt_bitpos;
    logic        hunt_grant;
    logic        hunt_release;
    logic [8:0]  visit_chan;
    logic [7:0]  visit_byte;
    logic        frame_valid;
    logic [47:0] frame_ctx;
    logic [47:0] frame_next;

    frm_ctx_pipe u_ctx_pipe (
        .clk          (clk),
        .rst_n        (rst_n),
        .in_valid     (in_valid),
        .in_chan      (in_chan),
        .in_data      (in_data),
        .ready        (ready),
        .group_type   (group_type),
        .drop_unready (drop_unready),
        .drop_illegal (drop_illegal),
        .acc_pending  (acc_pending),
        .acc_write    (acc_write),
        .acc_chan     (acc_chan),
        .acc_mode     (acc_data),
        .acc_take     (acc_take),
        .acc_result   (acc_result),
        .ctx_rd_en    (ctx_rd_en),
        .ctx_rd_addr  (ctx_rd_addr),
        .ctx_rd_data  (ctx_rd_data),
        .ctx_wr_en    (ctx_wr_en),
        .ctx_wr_addr  (ctx_wr_addr),
        .ctx_wr_data  (ctx_wr_data),
        .ctx_older    (acc_rdata),
        .hunt_i_valid (hunt_i_valid),
        .hunt_i_chan  (hunt_i_chan),
        .hunt_valid   (hunt_valid),
        .hunt_oof     (hunt_oof),
        .hunt_fmt     (hunt_fmt),
        .hunt_backoff (hunt_backoff),
        .hunt_free    (hunt_free),
        .hunt_found   (hunt_found),
        .hunt_frame   (hunt_frame),
        .hunt_bitpos  (hunt_bitpos),
        .hunt_grant   (hunt_grant),
        .hunt_release (hunt_release),
        .visit_chan   (visit_chan),
        .visit_byte   (visit_byte),
        .frame_valid  (frame_valid),
        .frame_ctx    (frame_ctx),
        .frame_next   (frame_next)
    );

    // CONTEXT RAMS
    // The initialization sweep owns the write port, because no item enters before it ends.
    logic        ram_wr_en;
    logic [8:0]  ram_wr_addr;
    logic [47:0] ram_wr_data;

    assign ram_wr_en   = sweep ? !sweep_addr[9] : ctx_wr_en;
    assign ram_wr_addr = sweep ? sweep_addr[8:0] : ctx_wr_addr;
    assign ram_wr_data = sweep ? 48'd0 : ctx_wr_data;

    frm_sram_2p_512x32 u_ctx_ram_a (
        .clk        (clk),
        .rst_n      (rst_n),
        .wr_en      (ram_wr_en),
        .wr_addr    (ram_wr_addr),
        .wr_data    (ram_wr_data[31:0]),
        .rd_en      (ctx_rd_en),
        .rd_addr    (ctx_rd_addr),
        .rd_data    (ctx_rd_data[31:0]),
        .bist_en    (bus_en),
        .bist_wr    (bus_wr),
        .bist_rd    (bus_rd),
        .bist_addr  (bus_addr),
        .bist_data  (bus_data),
        .bist_clear (bus_clear),
        .bist_fail  (bist_fail[0])
    );

    frm_sram_2p_512x16 u_ctx_ram_b (
        .clk        (clk),
        .rst_n      (rst_n),
        .wr_en      (ram_wr_en),
        .wr_addr    (ram_wr_addr),
        .wr_data    (ram_wr_data[47:32]),
        .rd_en      (ctx_rd_en),
        .rd_addr    (ctx_rd_addr),
        .rd_data    (ctx_rd_data[47:32]),
        .bist_en    (bus_en),
        .bist_wr    (bus_wr),
        .bist_rd    (bus_rd),
        .bist_addr  (bus_addr),
        .bist_data  (bus_data),
        .bist_clear (bus_clear),
        .bist_fail  (bist_fail[1])
    );

    // HUNT
    logic        hunt_rd_en;
    logic [8:0]  hunt_rd_addr;
    logic [31:0] hunt_rd_data;
    logic        hunt_wr_en;
    logic [8:0]  hunt_wr_addr;
    logic [31:0] hunt_wr_data;

    frm_hunt #(
        .HUNT_SLOTS (HUNT_SLOTS)
    ) u_hunt (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .clear        (!ready),
        .group_write  (group_write),
        .group        (acc_chan[6:0]),
        .i_valid      (hunt_i_valid),
        .i_chan       (hunt_i_chan),
        .ram_rd_en    (hunt_rd_en),
        .ram_rd_addr  (hunt_rd_addr),
        .ram_rd_data  (hunt_rd_data),
        .u_valid      (hunt_valid),
        .u_chan       (visit_chan),
        .u_byte       (visit_byte),
        .u_oof        (hunt_oof),
        .u_fmt        (hunt_fmt),
        .u_backoff    (hunt_backoff),
        .u_free       (hunt_free),
        .h_found      (hunt_found),
        .h_frame      (hunt_frame),
        .h_bitpos     (hunt_bitpos),
        .h_grant      (hunt_grant),
        .h_release    (hunt_release),
        .ram_wr_en    (hunt_wr_en),
        .ram_wr_addr  (hunt_wr_addr),
        .ram_wr_data  (hunt_wr_data),
        .slots_used   (slots_used),
        .esf_reserved (esf_reserved)
    );

    frm_sram_2p_512x32 u_hunt_ram (
        .clk        (clk),
        .rst_n      (rst_n),
        .wr_en      (hunt_wr_en),
        .wr_addr    (hunt_wr_addr),
        .wr_data    (hunt_wr_data),
        .rd_en      (hunt_rd_en),
        .rd_addr    (hunt_rd_addr),
        .rd_data    (hunt_rd_data),
        .bist_en    (bus_en),
        .bist_wr    (bus_wr),
        .bist_rd    (bus_rd),
        .bist_addr  (bus_addr),
        .bist_data  (bus_data),
        .bist_clear (bus_clear),
        .bist_fail  (bist_fail[2])
    );

    // REALIGNMENT AND CRC
    logic [4:0]  next_frame;
    logic [7:0]  next_bitpos;
    logic [3:0]  next_cas_pos;
    logic [6:0]  next_resid;
    logic        ts_valid;
    logic [4:0]  ts_num;
    logic [7:0]  ts_data;
    logic [4:0]  ts_frame;
    logic [3:0]  ts_cas_pos;
    logic        lof;
    logic        crc_err;
    logic        align_chg;
    logic        fwd;
    logic        mframe;
    logic        sig_req;
    logic [4:0]  sig_ts;
    logic [7:0]  sig_mask;
    logic [7:0]  sig_bits;
    logic        sig_primed;

    frm_realign u_realign (
        .ctx          (frame_ctx),
        .data         (visit_byte),
        .next_frame   (next_frame),
        .next_bitpos  (next_bitpos),
        .next_cas_pos (next_cas_pos),
        .next_resid   (next_resid),
        .ts_valid     (ts_valid),
        .ts_num       (ts_num),
        .ts_data      (ts_data),
        .ts_frame     (ts_frame),
        .ts_cas_pos   (ts_cas_pos)
    );

    frm_crc_mf u_crc_mf (
        .ctx          (frame_ctx),
        .data         (visit_byte),
        .next_frame   (next_frame),
        .next_bitpos  (next_bitpos),
        .next_cas_pos (next_cas_pos),
        .next_resid   (next_resid),
        .ts_valid     (ts_valid),
        .ts_num       (ts_num),
        .ts_data      (ts_data),
        .ts_frame     (ts_frame),
        .ts_cas_pos   (ts_cas_pos),
        .next_ctx     (frame_next),
        .lof          (lof),
        .crc_err      (crc_err),
        .align_chg    (align_chg),
        .fwd          (fwd),
        .mframe       (mframe),
        .sig_req      (sig_req),
        .sig_ts       (sig_ts),
        .sig_mask     (sig_mask),
        .sig_bits     (sig_bits),
        .sig_primed   (sig_primed)
    );

    // STAGE F
    logic        f_valid;
    logic [8:0]  f_chan;
    logic        f_type;
    logic        f_sig_req;
    logic [4:0]  f_sig_ts;
    logic [7:0]  f_sig_mask;
    logic [7:0]  f_sig_bits;
    logic        f_sig_primed;
    logic        f_lof;
    logic        f_crc_err;
    logic        f_align_chg;
    logic        f_out_valid;
    logic [4:0]  f_out_timeslot;
    logic [7:0]  f_out_data;
    logic        f_out_mframe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f_valid        <= 1'b0;
            f_chan         <= '0;
            f_type         <= 1'b0;
            f_sig_req      <= 1'b0;
            f_sig_ts       <= '0;
            f_sig_mask     <= '0;
            f_sig_bits     <= '0;
            f_sig_primed   <= 1'b0;
            f_lof          <= 1'b0;
            f_crc_err      <= 1'b0;
            f_align_chg    <= 1'b0;
            f_out_valid    <= 1'b0;
            f_out_timeslot <= '0;
            f_out_data     <= '0;
            f_out_mframe   <= 1'b0;
        end else begin
            f_valid        <= frame_valid;
            f_chan         <= visit_chan;
            f_type         <= frame_ctx[46];
            f_sig_req      <= frame_valid && sig_req;
            f_sig_ts       <= sig_ts;
            f_sig_mask     <= sig_mask;
            f_sig_bits     <= sig_bits;
            f_sig_primed   <= sig_primed;
            f_lof          <= frame_valid && lof;
            f_crc_err      <= frame_valid && crc_err;
            f_align_chg    <= frame_valid && align_chg;
            f_out_valid    <= frame_valid && ts_valid && fwd;
            f_out_timeslot <= ts_num;
            f_out_data     <= ts_data;
            f_out_mframe   <= mframe;
        end
    end

    // SIGNALING AND EVENTS
    logic        sig_rd_en;
    logic [9:0]  sig_rd_addr;
    logic [31:0] sig_rd_data;
    logic        sig_wr_en;
    logic [9:0]  sig_wr_addr;
    logic [31:0] sig_wr_data;

    frm_sig u_sig (
        .clk          (clk),
        .rst_n        (rst_n),
        .init         (sweep),
        .init_addr    (sweep_addr),
        .f_valid      (f_valid),
        .f_chan       (f_chan),
        .f_type       (f_type),
        .f_sig_req    (f_sig_req),
        .f_sig_ts     (f_sig_ts),
        .f_sig_mask   (f_sig_mask),
        .f_sig_bits   (f_sig_bits),
        .f_sig_primed (f_sig_primed),
        .f_lof        (f_lof),
        .f_crc_err    (f_crc_err),
        .f_align_chg  (f_align_chg),
        .rd_en        (sig_rd_en),
        .rd_addr      (sig_rd_addr),
        .rd_data      (sig_rd_data),
        .wr_en        (sig_wr_en),
        .wr_addr      (sig_wr_addr),
        .wr_data      (sig_wr_data),
        .ev_valid     (ev_valid),
        .ev_word      (ev_word)
    );

    frm_sram_2p_1024x32 u_sig_ram (
        .clk        (clk),
        .rst_n      (rst_n),
        .wr_en      (sig_wr_en),
        .wr_addr    (sig_wr_addr),
        .wr_data    (sig_wr_data),
        .rd_en      (sig_rd_en),
        .rd_addr    (sig_rd_addr),
        .rd_data    (sig_rd_data),
        .bist_en    (bus_en),
        .bist_wr    (bus_wr),
        .bist_rd    (bus_rd),
        .bist_addr  (bus_addr),
        .bist_data  (bus_data),
        .bist_clear (bus_clear),
        .bist_fail  (bist_fail[3])
    );

    // STAGE E
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid    <= 1'b0;
            out_chan     <= '0;
            out_timeslot <= '0;
            out_data     <= '0;
            out_frame    <= 1'b0;
            out_mframe   <= 1'b0;
        end else begin
            out_valid    <= f_out_valid;
            out_chan     <= f_chan;
            out_timeslot <= f_out_timeslot;
            out_data     <= f_out_data;
            out_frame    <= f_out_valid && f_out_timeslot == 5'd0;
            out_mframe   <= f_out_valid && f_out_mframe;
        end
    end

endmodule
