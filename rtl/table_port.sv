// ===========================================================================
// table_port.sv : ring access to the trie and language-model tables
// ===========================================================================

module table_port (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              flush,
    input  logic              hold,
    input  logic              idle,

    // ring requests
    input  logic              tbl_req,
    input  logic              tbl_we,
    input  logic [1:0]        tbl_sel,
    input  logic [11:0]       tbl_addr,
    input  logic [31:0]       tbl_wdata,
    output logic              tbl_ack,
    output logic              tbl_reject,
    output logic              tbl_taken,
    output logic [31:0]       tbl_rdata,

    // to the memory owners
    output logic              access_valid,
    output logic              access_we,
    output logic [1:0]        access_sel,
    output logic [11:0]       access_addr,
    output logic [31:0]       access_wdata,
    output logic              clear_valid,
    output logic [9:0]        clear_row,
    output logic              busy,

    input  logic [3:0][31:0]  trie_rdata,
    input  logic [1:0][31:0]  bigram_rdata,
    input  logic [15:0]       unigram_rdata
);

    typedef enum logic [1:0] {
        TP_IDLE,
        TP_ACCESS,
        TP_WAIT,
        TP_CLEAR
    } state_t;

    state_t     state;
    logic [2:0] wait_count;
    logic       accept;

    assign accept = tbl_req && state == TP_IDLE && hold && idle && !flush
        && !(tbl_sel == 2'd3 && !tbl_we);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= TP_IDLE;
            wait_count <= '0;
            access_we <= 1'b0;
            access_sel <= '0;
            access_addr <= '0;
            access_wdata <= '0;
            clear_row <= '0;
            tbl_ack <= 1'b0;
            tbl_reject <= 1'b0;
            tbl_taken <= 1'b0;
            tbl_rdata <= '0;
        end else if (flush) begin
            // an access cut short by a reset or BIST is answered as rejected
            tbl_ack <= 1'b0;
            tbl_reject <= tbl_req || state != TP_IDLE;
            tbl_taken <= 1'b0;
            state <= TP_IDLE;
        end else begin
            tbl_ack <= 1'b0;
            tbl_reject <= tbl_req && !accept;
            // a request is either taken or refused in the cycle after it
            tbl_taken <= accept;

            case (state)
                TP_IDLE: begin
                    if (accept) begin
                        access_we <= tbl_we;
                        access_sel <= tbl_sel;
                        access_addr <= tbl_addr;
                        access_wdata <= tbl_wdata;
                        clear_row <= '0;
                        if (tbl_sel == 2'd3) begin
                            state <= TP_CLEAR;
                        end else begin
                            state <= TP_ACCESS;
                        end
                    end
                end

                TP_ACCESS: begin
                    wait_count <= 3'd2;
                    state <= TP_WAIT;
                end

                TP_WAIT: begin
                    wait_count <= wait_count - 3'd1;
                    if (wait_count == 3'd0) begin
                        tbl_ack <= 1'b1;
                        case (access_sel)
                            2'd0:    tbl_rdata <= access_we ? 32'd0 : trie_rdata[access_addr[1:0]];
                            2'd1:    tbl_rdata <= access_we ? 32'd0 : bigram_rdata[access_addr[10]];
                            default: tbl_rdata <= access_we ? 32'd0 : {16'd0, unigram_rdata};
                        endcase
                        state <= TP_IDLE;
                    end
                end

                TP_CLEAR: begin
                    clear_row <= clear_row + 10'd1;
                    if (clear_row == 10'd1023) begin
                        tbl_ack <= 1'b1;
                        tbl_rdata <= '0;
                        state <= TP_IDLE;
                    end
                end

                default: begin
                    state <= TP_IDLE;
                end
            endcase
        end
    end

    assign access_valid = state == TP_ACCESS && !flush;
    assign clear_valid = state == TP_CLEAR && !flush;
    assign busy = state != TP_IDLE;

endmodule
