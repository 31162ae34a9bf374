// ----------------------------------------------------------------------------
// four_state_gates_tb.sv  defined power-up state around a netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// FOUR_STATE_REQUEST names the flop of u_apb_if.req in the netlist, whose
// name carries the register kind that synthesis chose. The run script finds
// it in the netlist and defines it in four_state_names.svh.
`include "four_state_names.svh"

module four_state_gates_tb;

    vouzela_fw_tb bench ();

    localparam int TABLE_WORDS = 9 * 256 + 8 * 128;

    int  table_seed = 7;
    int  written    = 0;
    real released_ns;

    // Same pattern and call order as the RTL start state, so that every
    // table word gets the same value from the same seed
    function automatic bit [127:0] pattern();
        bit [127:0] value;
        for (int i = 0; i < 4; i++)
            value[32*i +: 32] = $urandom;
        return value;
    endfunction

    // ========================================================================
    // APB request register
    // ========================================================================

    // The flop's state cannot be written, so its QN output is forced high
    // (req at 0) until its first clock edge has passed. The release comes
    // 20 ps after that edge, past the 10 ps output delay of the netlist copy,
    // and the flop then holds what it took in at the edge, as the RTL register
    // does after its own assignment at time 0.
    initial begin
        force `FOUR_STATE_REQUEST .QN = 1'b1;
        @(posedge `FOUR_STATE_REQUEST .CLK);
        #0.02;
        release `FOUR_STATE_REQUEST .QN;
        released_ns = $realtime;
        #0.001;
        $display("START request register released at %0.3f ns, req=%b", released_ns,
                 ~`FOUR_STATE_REQUEST .QN);
    end

    // ========================================================================
    // Table words
    // ========================================================================

    initial begin
        void'($value$plusargs("table_seed=%d", table_seed));
        void'($urandom(table_seed));

        for (int word = 0; word < 256; word++) begin
            bench.dut.\u_lookup.u_disp_ram.g_macro.u_macro .memory[word]                 = pattern();
            bench.dut.\u_lookup.g_key_bank[0].u_key_ram.g_macro.u_macro .memory[word]       = pattern();
            bench.dut.\u_lookup.g_key_bank[1].u_key_ram.g_macro.u_macro .memory[word]       = pattern();
            bench.dut.\u_lookup.g_key_bank[2].u_key_ram.g_macro.u_macro .memory[word]       = pattern();
            bench.dut.\u_lookup.g_key_bank[3].u_key_ram.g_macro.u_macro .memory[word]       = pattern();
            bench.dut.\u_lookup.g_policy_bank[0].u_policy_ram.g_macro.u_macro .memory[word] = pattern();
            bench.dut.\u_lookup.g_policy_bank[1].u_policy_ram.g_macro.u_macro .memory[word] = pattern();
            bench.dut.\u_lookup.g_policy_bank[2].u_policy_ram.g_macro.u_macro .memory[word] = pattern();
            bench.dut.\u_lookup.g_policy_bank[3].u_policy_ram.g_macro.u_macro .memory[word] = pattern();
            written += 9;
        end

        for (int word = 0; word < 128; word++) begin
            bench.dut.\u_flow_state.g_state_bank[0].u_state_ram.g_macro.u_macro .memory[word] = pattern();
            bench.dut.\u_flow_state.g_state_bank[1].u_state_ram.g_macro.u_macro .memory[word] = pattern();
            bench.dut.\u_flow_state.g_state_bank[2].u_state_ram.g_macro.u_macro .memory[word] = pattern();
            bench.dut.\u_flow_state.g_state_bank[3].u_state_ram.g_macro.u_macro .memory[word] = pattern();
            bench.dut.\u_flow_state.g_state_bank[4].u_state_ram.g_macro.u_macro .memory[word] = pattern();
            bench.dut.\u_flow_state.g_state_bank[5].u_state_ram.g_macro.u_macro .memory[word] = pattern();
            bench.dut.\u_flow_state.g_state_bank[6].u_state_ram.g_macro.u_macro .memory[word] = pattern();
            bench.dut.\u_flow_state.g_state_bank[7].u_state_ram.g_macro.u_macro .memory[word] = pattern();
            written += 8;
        end

        $display("START table words %0d of %0d, seed %0d", written, TABLE_WORDS, table_seed);
    end

endmodule
