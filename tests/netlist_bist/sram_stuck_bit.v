// ===========================================================================
// sram_stuck_bit.v : single-port SRAM wrappers with one stuck cell
// ===========================================================================

`timescale 1ns / 100fs

// The script renames the kit's model of each single-port macro to NAME_kit
// in a run-time copy, and these wrappers take the kit's names in its place.
// The instance named by +stuck_macro keeps the cell at +stuck_address and
// +stuck_bit at +stuck_value. The value is written back just after every
// clock edge, so every write to the cell is undone before the next read.

package sram_fault;

    function automatic string instance_of(input integer index);
        case (index)
            0:       instance_of = "u_core.u_beam_store.u_macro";
            1:       instance_of = "u_core.u_trie_0.u_macro";
            2:       instance_of = "u_core.u_trie_1.u_macro";
            3:       instance_of = "u_core.u_trie_2.u_macro";
            4:       instance_of = "u_core.u_trie_3.u_macro";
            5:       instance_of = "u_core.u_bigram_0.u_macro";
            6:       instance_of = "u_core.u_bigram_1.u_macro";
            7:       instance_of = "u_core.u_unigram.u_macro";
            8:       instance_of = "u_core.u_history.u_macro";
            default: instance_of = "";
        endcase
    endfunction

    function automatic bit ends_with(input string path, input string tail);
        if (tail.len() == 0 || tail.len() > path.len()) begin
            ends_with = 1'b0;
        end else if (tail.len() == path.len()) begin
            ends_with = path == tail;
        end else begin
            ends_with = path.substr(path.len() - tail.len() - 1, path.len() - 1) == {".", tail};
        end
    endfunction

endpackage

`define SRAM_STUCK_BIT_WRAPPER(NAME, KIT, ADDR_BITS, DATA_BITS) \
module NAME ( \
    A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM, \
    A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, \
    A_BIST_ADDR, A_BIST_DIN, A_BIST_BM \
); \
    input                  A_CLK; \
    input                  A_MEN; \
    input                  A_WEN; \
    input                  A_REN; \
    input  [ADDR_BITS-1:0] A_ADDR; \
    input  [DATA_BITS-1:0] A_DIN; \
    input                  A_DLY; \
    output [DATA_BITS-1:0] A_DOUT; \
    input  [DATA_BITS-1:0] A_BM; \
    input                  A_BIST_CLK; \
    input                  A_BIST_EN; \
    input                  A_BIST_MEN; \
    input                  A_BIST_WEN; \
    input                  A_BIST_REN; \
    input  [ADDR_BITS-1:0] A_BIST_ADDR; \
    input  [DATA_BITS-1:0] A_BIST_DIN; \
    input  [DATA_BITS-1:0] A_BIST_BM; \
 \
    KIT u_kit ( \
        .A_CLK       (A_CLK), \
        .A_MEN       (A_MEN), \
        .A_WEN       (A_WEN), \
        .A_REN       (A_REN), \
        .A_ADDR      (A_ADDR), \
        .A_DIN       (A_DIN), \
        .A_DLY       (A_DLY), \
        .A_DOUT      (A_DOUT), \
        .A_BM        (A_BM), \
        .A_BIST_CLK  (A_BIST_CLK), \
        .A_BIST_EN   (A_BIST_EN), \
        .A_BIST_MEN  (A_BIST_MEN), \
        .A_BIST_WEN  (A_BIST_WEN), \
        .A_BIST_REN  (A_BIST_REN), \
        .A_BIST_ADDR (A_BIST_ADDR), \
        .A_BIST_DIN  (A_BIST_DIN), \
        .A_BIST_BM   (A_BIST_BM) \
    ); \
 \
    reg     stuck; \
    integer macro; \
    integer address; \
    integer bit_index; \
    integer value; \
 \
    initial begin \
        stuck     = 1'b0; \
        address   = 0; \
        bit_index = 0; \
        value     = 0; \
        if ($value$plusargs("stuck_macro=%d", macro) \
            && sram_fault::ends_with($sformatf("%m"), sram_fault::instance_of(macro))) begin \
            if (!$value$plusargs("stuck_address=%h", address) \
                || !$value$plusargs("stuck_bit=%d", bit_index) \
                || !$value$plusargs("stuck_value=%d", value) \
                || address < 0 || address >= (1 << ADDR_BITS) \
                || bit_index < 0 || bit_index >= DATA_BITS) begin \
                $display("NETLIST_BIST FAULT_ERROR bad stuck cell settings in %m"); \
            end else begin \
                stuck = 1'b1; \
                $display("NETLIST_BIST FAULT macro=%0d instance=%m address=0x%03h bit=%0d value=%0d", \
                         macro, address[ADDR_BITS-1:0], bit_index, value); \
                u_kit.i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value[0]; \
            end \
        end \
    end \
 \
    always @(posedge A_CLK or posedge A_BIST_CLK) begin \
        if (stuck) begin \
            #0.05; \
            u_kit.i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value[0]; \
        end \
    end \
endmodule

`SRAM_STUCK_BIT_WRAPPER(RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist_kit, 9, 64)
`SRAM_STUCK_BIT_WRAPPER(RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_1024x32_c2_bm_bist_kit, 10, 32)
`SRAM_STUCK_BIT_WRAPPER(RM_IHPSG13_1P_1024x16_c2_bm_bist, RM_IHPSG13_1P_1024x16_c2_bm_bist_kit, 10, 16)
