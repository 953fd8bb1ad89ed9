// Registers of one hunt slot: owner, window position and search state.
module frm_hunt_slot #(
    parameter int STATE_BITS = 39
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  clear,
    input  logic                  tick,           // idle prescaler

    // STAGE I
    input  logic [8:0]            i_chan,
    output logic                  match,
    input  logic                  advance,
    input  logic [9:0]            next_position,

    // STAGE U
    input  logic                  grant,          // taken alone or as the first slot of a pair
    input  logic                  grant_partner,  // taken as the second slot of a pair
    input  logic [8:0]            grant_chan,
    input  logic [1:0]            grant_fmt,
    input  logic                  release_slot,
    input  logic                  state_write,
    input  logic [STATE_BITS-1:0] state_next,

    output logic                  busy,
    output logic                  partner,
    output logic                  fresh,          // granted, no byte has passed stage I since
    output logic                  idle,           // three ticks without a byte of the owner
    output logic [8:0]            owner,
    output logic [1:0]            fmt,
    output logic [9:0]            position,
    output logic [STATE_BITS-1:0] state
);

    // OCCUPANCY
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy    <= 1'b0;
            partner <= 1'b0;
            fresh   <= 1'b0;
        end else if (clear) begin
            busy    <= 1'b0;
            partner <= 1'b0;
            fresh   <= 1'b0;
        end else begin
            if (grant || grant_partner) begin
                busy    <= 1'b1;
                partner <= grant_partner;
            end else if (release_slot) begin
                busy    <= 1'b0;
                partner <= 1'b0;
            end

            if (grant) begin
                fresh <= 1'b1;
            end else if (advance) begin
                fresh <= 1'b0;
            end
        end
    end

    assign match = busy && !partner && owner == i_chan;

    // IDLE AGE
    logic [1:0] age;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            age <= '0;
        end else if (clear || grant || grant_partner || advance) begin
            age <= '0;
        end else if (tick && !idle) begin
            age <= age + 2'd1;
        end
    end

    assign idle = age == 2'd3;

    // OWNER BANK
    logic owner_clk;

    frm_clock_gate u_owner_gate (
        .clk       (clk),
        .enable    (grant),
        .scan_en   (scan_en),
        .gated_clk (owner_clk)
    );

    always_ff @(posedge owner_clk or negedge rst_n) begin
        if (!rst_n) begin
            owner <= '0;
            fmt   <= '0;
        end else begin
            owner <= grant_chan;
            fmt   <= grant_fmt;
        end
    end

    // POSITION BANK
    logic position_clk;

    frm_clock_gate u_position_gate (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (position_clk)
    );

    always_ff @(posedge position_clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= '0;
        end else begin
            position <= next_position;
        end
    end

    // STATE BANK
    logic state_clk;

    frm_clock_gate u_state_gate (
        .clk       (clk),
        .enable    (state_write),
        .scan_en   (scan_en),
        .gated_clk (state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= '0;
        end else begin
            state <= state_next;
        end
    end

endmodule
