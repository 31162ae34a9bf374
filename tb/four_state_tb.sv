// ----------------------------------------------------------------------------
// four_state_tb.sv  defined power-up state around the testbench
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module four_state_tb;

    vouzela_fw_tb bench ();

    localparam int TABLE_WORDS = 9 * 256 + 8 * 128;

    int table_seed = 7;
    int written    = 0;

    function automatic bit [127:0] pattern();
        bit [127:0] value;
        for (int i = 0; i < 4; i++)
            value[32*i +: 32] = $urandom;
        return value;
    endfunction

    initial begin
        void'($value$plusargs("table_seed=%d", table_seed));
        void'($urandom(table_seed));

        // The APB request powers up unknown and its synchronous reset takes
        // effect only at the third pclk edge, after the core has left reset.
        // The responder settles to idle from either value, but four states
        // cannot resolve it from an unknown request, so it starts at 0.
        bench.dut.u_apb_if.req = 1'b0;

        // The sweep closes every state entry and an unwritten key never
        // matches, whatever the macros hold after power-up. Four states
        // cannot resolve either, so every table word starts from a pattern.
        for (int word = 0; word < 256; word++) begin
            bench.dut.u_lookup.u_disp_ram.g_macro.u_macro.memory[word]                 = pattern();
            bench.dut.u_lookup.g_key_bank[0].u_key_ram.g_macro.u_macro.memory[word]       = pattern();
            bench.dut.u_lookup.g_key_bank[1].u_key_ram.g_macro.u_macro.memory[word]       = pattern();
            bench.dut.u_lookup.g_key_bank[2].u_key_ram.g_macro.u_macro.memory[word]       = pattern();
            bench.dut.u_lookup.g_key_bank[3].u_key_ram.g_macro.u_macro.memory[word]       = pattern();
            bench.dut.u_lookup.g_policy_bank[0].u_policy_ram.g_macro.u_macro.memory[word] = pattern();
            bench.dut.u_lookup.g_policy_bank[1].u_policy_ram.g_macro.u_macro.memory[word] = pattern();
            bench.dut.u_lookup.g_policy_bank[2].u_policy_ram.g_macro.u_macro.memory[word] = pattern();
            bench.dut.u_lookup.g_policy_bank[3].u_policy_ram.g_macro.u_macro.memory[word] = pattern();
            written += 9;
        end

        for (int word = 0; word < 128; word++) begin
            bench.dut.u_flow_state.g_state_bank[0].u_state_ram.g_macro.u_macro.memory[word] = pattern();
            bench.dut.u_flow_state.g_state_bank[1].u_state_ram.g_macro.u_macro.memory[word] = pattern();
            bench.dut.u_flow_state.g_state_bank[2].u_state_ram.g_macro.u_macro.memory[word] = pattern();
            bench.dut.u_flow_state.g_state_bank[3].u_state_ram.g_macro.u_macro.memory[word] = pattern();
            bench.dut.u_flow_state.g_state_bank[4].u_state_ram.g_macro.u_macro.memory[word] = pattern();
            bench.dut.u_flow_state.g_state_bank[5].u_state_ram.g_macro.u_macro.memory[word] = pattern();
            bench.dut.u_flow_state.g_state_bank[6].u_state_ram.g_macro.u_macro.memory[word] = pattern();
            bench.dut.u_flow_state.g_state_bank[7].u_state_ram.g_macro.u_macro.memory[word] = pattern();
            written += 8;
        end

        $display("START table words %0d of %0d, seed %0d", written, TABLE_WORDS, table_seed);
    end

endmodule
