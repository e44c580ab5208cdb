// ===========================================================================
// probe.sv : decoder events of each frame's result latency
// ===========================================================================

`timescale 1ns/1ps

// A second top beside ctcdec_tb. The testbench may not reach into the
// design, so the events are read here and printed with the time of their
// clk or rx_clk edge and the clk edge count for check_latency_path.py.
module latency_path_probe;

    `define PROBE_RX    ctcdec_tb.dut.u_core.u_rx
    `define PROBE_TX    ctcdec_tb.dut.u_core.u_tx
    `define PROBE_SCHED ctcdec_tb.dut.u_core.u_decoder.u_sched
    `define PROBE_WB    ctcdec_tb.dut.u_core.u_decoder.u_writeback

    string  state_name;
    string  previous_state;
    longint clock_edge;

    initial begin
        previous_state = "";
        clock_edge = 0;
    end

    // last byte sampled at the west pads
    always @(posedge ctcdec_tb.rx_clk) begin
        if (`PROBE_RX.frame_done) begin
            $display("PATH %0.3f %0d frame_done", $realtime, clock_edge);
        end
    end

    // Every event is sampled at the clk edge that ends its cycle. Whole
    // cycles are counted in edges, because the testbench's half period of
    // 4.8075 ns is rounded to the 1 ps time precision (9.616 ns a cycle).
    always @(posedge ctcdec_tb.clk) begin
        clock_edge++;

        // intake and epochs
        if (`PROBE_SCHED.front.name() == "FR_LOAD" && `PROBE_SCHED.beam_read
            && `PROBE_SCHED.load_index == 5'd0) begin
            $display("PATH %0.3f %0d beam_load", $realtime, clock_edge);
        end
        if (`PROBE_SCHED.fill_read && `PROBE_SCHED.load_grant) begin
            $display("PATH %0.3f %0d fill", $realtime, clock_edge);
        end
        if (`PROBE_SCHED.frame_taken) begin
            $display("PATH %0.3f %0d take live=%0d", $realtime, clock_edge, $countones(`PROBE_SCHED.take_live));
        end
        if (`PROBE_SCHED.core.name() == "CO_PREP" && `PROBE_SCHED.step == 4'd1) begin
            $display("PATH %0.3f %0d prep short=%0d", $realtime, clock_edge, `PROBE_SCHED.short_prep);
        end
        if (`PROBE_SCHED.last_fetch) begin
            $display("PATH %0.3f %0d last_fetch", $realtime, clock_edge);
        end

        // write-back
        state_name = `PROBE_WB.state.name();
        if (state_name != previous_state) begin
            $display("PATH %0.3f %0d state %s count=%0d", $realtime, clock_edge, state_name,
                     `PROBE_WB.count);
        end
        previous_state = state_name;
        if (`PROBE_WB.restart) begin
            $display("PATH %0.3f %0d restart place=%0d resume=%0d", $realtime, clock_edge,
                     `PROBE_WB.disturb_place, `PROBE_WB.resume);
        end
        if (state_name == "ST_MERGE" && `PROBE_WB.merge_step) begin
            $display("PATH %0.3f %0d merge", $realtime, clock_edge);
        end
        if (state_name == "ST_RELEASE" && `PROBE_WB.release_ok) begin
            $display("PATH %0.3f %0d release", $realtime, clock_edge);
        end
        if ((state_name == "ST_RECORD" || state_name == "ST_EOU" && `PROBE_WB.eou_step)
            && (`PROBE_WB.record_hold || `PROBE_WB.record_full)) begin
            $display("PATH %0.3f %0d hold", $realtime, clock_edge);
        end
        if (`PROBE_WB.record_load) begin
            $display("PATH %0.3f %0d record_load words=%0d", $realtime, clock_edge, `PROBE_WB.record_words);
        end

        // The launch register loads on the clk edge that raises tx_clk.
        if (`PROBE_TX.launch && `PROBE_TX.pop
            && (`PROBE_TX.remaining == 3'd1
                || (`PROBE_TX.remaining == 3'd0 && `PROBE_TX.head_is_header
                    && `PROBE_TX.record_tail == 3'd0))) begin
            $display("PATH %0.3f %0d last_byte", $realtime, clock_edge);
        end
    end

    `undef PROBE_RX
    `undef PROBE_TX
    `undef PROBE_SCHED
    `undef PROBE_WB

endmodule
