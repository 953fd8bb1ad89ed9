// Engine state, initialization sweep, ring accesses and engine registers.
module frm_engine_ctrl (
    input  logic        clk,
    input  logic        rst_n,

    // STATE
    input  logic        bist_mode,
    output logic        ready,
    output logic        sweep,
    output logic [9:0]  sweep_addr,

    // ACCESS
    input  logic        acc_valid,
    input  logic [1:0]  acc_op,
    input  logic [8:0]  acc_chan,
    input  logic [2:0]  acc_data,
    output logic        acc_done,
    output logic [1:0]  acc_status,
    output logic        acc_pending,
    output logic        acc_write,
    input  logic        acc_take,
    input  logic        acc_result,
    output logic [83:0] group_type,
    output logic        group_write,    // the group of acc_chan[6:0] takes its new type at this edge

    // REGISTERS
    input  logic        drop_unready,
    input  logic        drop_illegal,
    input  logic [4:0]  slots_used,
    input  logic        esf_reserved,
    input  logic        reg_rd,
    input  logic [1:0]  reg_addr,
    output logic [15:0] reg_rdata
);

    localparam logic [1:0] OP_READ  = 2'd0;
    localparam logic [1:0] OP_MODE  = 2'd1;
    localparam logic [1:0] OP_GROUP = 2'd2;

    localparam logic [1:0] STATUS_DONE  = 2'd0;
    localparam logic [1:0] STATUS_BUSY  = 2'd1;
    localparam logic [1:0] STATUS_ERROR = 2'd2;

    localparam logic [6:0]  GROUPS     = 7'd84;
    localparam logic [11:0] WAIT_LAST  = 12'd4095;   // last of the 4096 cycles an access may wait

    // ENGINE STATE
    // One flop per state, so that the ready flop feeds the ring's synchronizer without logic.
    logic       state_init;
    logic       state_bist;
    logic [9:0] sweep_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_init  <= 1'b1;
            ready       <= 1'b0;
            state_bist  <= 1'b0;
            sweep_count <= '0;
        end else begin
            if (bist_mode) begin
                state_init <= 1'b0;
                ready      <= 1'b0;
                state_bist <= 1'b1;
            end else if (state_bist) begin
                state_init <= 1'b1;
                state_bist <= 1'b0;
            end else if (state_init && sweep_count == 10'd1023) begin
                state_init <= 1'b0;
                ready      <= 1'b1;
            end

            if (state_init && !bist_mode) begin
                sweep_count <= sweep_count + 10'd1;
            end else begin
                sweep_count <= '0;
            end
        end
    end

    assign sweep      = state_init;
    assign sweep_addr = sweep_count;

    // ACCESS CHECKS
    logic [127:0] group_type_wide;
    logic         chan_group_type;
    logic         chan_legal;
    logic         mode_legal;
    logic         group_legal;

    assign group_type_wide = {44'd0, group_type};
    assign chan_group_type = group_type_wide[acc_chan[8:2]];
    assign chan_legal      = acc_chan[8:2] < GROUPS && !(chan_group_type && acc_chan[1:0] == 2'd3);
    assign mode_legal      = chan_legal && !(acc_data[2] && acc_data[1] != chan_group_type);
    assign group_legal     = acc_chan[6:0] < GROUPS;

    // ACCESS SEQUENCE
    typedef enum logic [1:0] {
        ACCESS_IDLE,
        ACCESS_WAIT,
        ACCESS_RUN,
        ACCESS_HOLD
    } access_state_t;

    access_state_t access_state;
    logic [11:0]   wait_count;
    logic          reject;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_state <= ACCESS_IDLE;
            wait_count   <= '0;
            acc_done     <= 1'b0;
            acc_status   <= STATUS_DONE;
            group_type   <= '0;
        end else begin
            acc_done <= 1'b0;
            case (access_state)
                ACCESS_IDLE: begin
                    wait_count <= '0;
                    if (acc_valid) begin
                        if (!ready) begin
                            acc_done     <= 1'b1;
                            acc_status   <= STATUS_BUSY;
                            access_state <= ACCESS_HOLD;
                        end else if (acc_op == OP_GROUP) begin
                            acc_done     <= 1'b1;
                            acc_status   <= group_legal ? STATUS_DONE : STATUS_ERROR;
                            access_state <= ACCESS_HOLD;
                            if (group_legal) begin
                                group_type[acc_chan[6:0]] <= acc_data[0];
                            end
                        end else if ((acc_op == OP_READ && chan_legal) || (acc_op == OP_MODE && mode_legal)) begin
                            access_state <= ACCESS_WAIT;
                        end else begin
                            acc_done     <= 1'b1;
                            acc_status   <= STATUS_ERROR;
                            access_state <= ACCESS_HOLD;
                        end
                    end
                end
                ACCESS_WAIT: begin
                    wait_count <= wait_count + 12'd1;
                    if (!acc_valid) begin
                        access_state <= ACCESS_IDLE;
                    end else if (acc_take) begin
                        access_state <= ACCESS_RUN;
                    end else if (!ready || wait_count == WAIT_LAST) begin
                        acc_done     <= 1'b1;
                        acc_status   <= STATUS_BUSY;
                        access_state <= ACCESS_HOLD;
                    end
                end
                ACCESS_RUN: begin
                    if (acc_result) begin
                        acc_done     <= 1'b1;
                        acc_status   <= STATUS_DONE;
                        access_state <= ACCESS_HOLD;
                    end
                end
                default: begin
                    if (!acc_valid) begin
                        access_state <= ACCESS_IDLE;
                    end
                end
            endcase
        end
    end

    // The node withdraws a request that has not started when its ring side is reset.
    assign acc_pending = access_state == ACCESS_WAIT && acc_valid;
    assign group_write = access_state == ACCESS_IDLE && acc_valid && ready && acc_op == OP_GROUP && group_legal;
    assign acc_write   = acc_op == OP_MODE;
    assign reject      = access_state == ACCESS_IDLE && acc_valid && ready && acc_op == OP_MODE && !mode_legal;

    // COUNTERS
    logic [15:0] drop_count;
    logic [15:0] illegal_count;
    logic [15:0] reject_count;
    logic        read_drop;
    logic        read_illegal;
    logic        read_reject;

    assign read_drop    = reg_rd && reg_addr == 2'd1;
    assign read_illegal = reg_rd && reg_addr == 2'd2;
    assign read_reject  = reg_rd && reg_addr == 2'd3;

    // A counter read in the same cycle as a new count restarts from that count.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_count    <= '0;
            illegal_count <= '0;
            reject_count  <= '0;
        end else begin
            if (read_drop) begin
                drop_count <= {15'd0, drop_unready};
            end else if (drop_unready && drop_count != 16'hFFFF) begin
                drop_count <= drop_count + 16'd1;
            end

            if (read_illegal) begin
                illegal_count <= {15'd0, drop_illegal};
            end else if (drop_illegal && illegal_count != 16'hFFFF) begin
                illegal_count <= illegal_count + 16'd1;
            end

            if (read_reject) begin
                reject_count <= {15'd0, reject};
            end else if (reject && reject_count != 16'hFFFF) begin
                reject_count <= reject_count + 16'd1;
            end
        end
    end

    // REGISTER READ
    logic [15:0] status;

    assign status = {2'b00, esf_reserved, slots_used, 5'b00000, state_bist, state_init, ready};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_rdata <= '0;
        end else if (reg_rd) begin
            case (reg_addr)
                2'd0:    reg_rdata <= status;
                2'd1:    reg_rdata <= drop_count;
                2'd2:    reg_rdata <= illegal_count;
                default: reg_rdata <= reject_count;
            endcase
        end
    end

endmodule
