// ===========================================================================
// mbist_mode_ctrl.sv : BIST mode entry and exit for one clock domain
// ===========================================================================

module mbist_mode_ctrl (
    input  logic clk,
    input  logic rst_n,
    input  logic bist_mode,
    input  logic idle,
    output logic mode,
    output logic hold,
    output logic enable,
    output logic arm,
    output logic start,
    output logic run
);

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_HOLD,
        STATE_GUARD,
        STATE_SETTLE,
        STATE_RUN,
        STATE_STOP,
        STATE_RELEASE
    } state_t;

    state_t     state;
    logic [1:0] count;

    // BIST mode arrives raw from the TAP update register. Its synchronized
    // value is an output too, for a hold that must not wait for the state.
    sync_bit #(
        .STAGES (2)
    ) u_mode_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bist_mode),
        .q     (mode)
    );

    // Every step is a registered state, so hold, enable and run come from
    // flops. The macros take no access in the cycle before and after their
    // BIST enable changes, which the guard, settle and stop steps cover.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            count <= '0;
            hold <= 1'b0;
            enable <= 1'b0;
            arm <= 1'b0;
            start <= 1'b0;
            run <= 1'b0;
        end else begin
            arm <= 1'b0;
            start <= 1'b0;
            count <= count + 2'd1;

            case (state)
                STATE_IDLE: begin
                    if (mode) begin
                        state <= STATE_HOLD;
                        hold <= 1'b1;
                        arm <= 1'b1;
                    end
                end

                STATE_HOLD: begin
                    if (!mode) begin
                        state <= STATE_RELEASE;
                        count <= '0;
                    end else if (idle) begin
                        state <= STATE_GUARD;
                    end
                end

                STATE_GUARD: begin
                    state <= STATE_SETTLE;
                    enable <= 1'b1;
                    count <= '0;
                end

                STATE_SETTLE: begin
                    if (!mode) begin
                        state <= STATE_STOP;
                        count <= '0;
                    end else if (count == 2'd2) begin
                        state <= STATE_RUN;
                        start <= 1'b1;
                        run <= 1'b1;
                    end
                end

                STATE_RUN: begin
                    if (!mode) begin
                        state <= STATE_STOP;
                        run <= 1'b0;
                        count <= '0;
                    end
                end

                STATE_STOP: begin
                    if (count == 2'd3) begin
                        state <= STATE_RELEASE;
                        enable <= 1'b0;
                        count <= '0;
                    end
                end

                default: begin
                    if (count == 2'd3) begin
                        state <= STATE_IDLE;
                        hold <= 1'b0;
                    end
                end
            endcase
        end
    end

endmodule
