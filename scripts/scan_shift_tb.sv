// Scan shift of every chain through a stitched netlist, against the traced chain table
`timescale 1ns/1ps

module scan_shift_tb;

    parameter int CHAINS = 4;
    localparam int PERIOD_NS = 10;
    localparam int WALK = 64;
    localparam int ALTERNATE = 64;

    logic clk = 0;
    logic apb_clk = 0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    scan_dut u_dut (
        .clk      (clk),
        .apb_clk  (apb_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // chain table: length and inversion of each chain, from the netlist
    int unsigned table_words [2*CHAINS];
    int unsigned chain_length [CHAINS];
    bit          chain_inverts [CHAINS];

    // A walking one, placed differently in each chain, then an alternating
    // pattern and a hash of chain and cycle.
    function automatic bit pattern(int unsigned chain, int unsigned cycle);
        int unsigned hash;
        if (cycle < WALK)
            return cycle == chain % WALK;
        if (cycle < WALK + ALTERNATE)
            return (cycle + chain) % 2;
        hash = cycle * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA77;
        hash = hash ^ (hash >> 15);
        hash = hash * 32'h2C1B3C6D;
        return hash[16];
    endfunction

    string table_file;
    int unsigned longest;
    int unsigned cycles;
    int unsigned failed;
    int unsigned mismatches [CHAINS];
    int unsigned unknown [CHAINS];
    int unsigned checked [CHAINS];
    int unsigned first_bad [CHAINS];

    initial begin
        longest = 0;
        failed = 0;

        if (!$value$plusargs("chains=%s", table_file))
            $fatal(1, "SCAN FAIL: no +chains=FILE");
        foreach (table_words[i])
            table_words[i] = 32'hFFFF_FFFF;
        $readmemh(table_file, table_words);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (table_words[2*chain] == 32'hFFFF_FFFF || table_words[2*chain+1] > 1)
                $fatal(1, "SCAN FAIL: chain table %s has no entry for chain %0d", table_file, chain);
            chain_length[chain] = table_words[2*chain];
            chain_inverts[chain] = table_words[2*chain+1];
            if (chain_length[chain] == 0)
                $fatal(1, "SCAN FAIL: chain %0d has no flops", chain);
            if (chain_length[chain] > longest)
                longest = chain_length[chain];
            mismatches[chain] = 0;
            unknown[chain] = 0;
            checked[chain] = 0;
            first_bad[chain] = 0;
        end

        // Shifting twice the longest chain brings the walk, the alternating
        // bits and a whole chain's worth of hashed bits out of every chain.
        cycles = 2 * longest + WALK + ALTERNATE;
        $display("scan shift: %0d chains, longest %0d flops, %0d cycles at %0d ns", CHAINS, longest, cycles, PERIOD_NS);

        for (int unsigned edge_count = 1; edge_count <= cycles; edge_count++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = pattern(chain, edge_count - 1);
            #(PERIOD_NS / 2);
            clk = 1;
            apb_clk = 1;
            #(PERIOD_NS / 2 - 1);

            // After n edges scan_out shows the bit shifted in L edges earlier.
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (edge_count >= chain_length[chain]) begin
                    logic expected;
                    expected = pattern(chain, edge_count - chain_length[chain]) ^ chain_inverts[chain];
                    checked[chain]++;
                    if ($isunknown(scan_out[chain]))
                        unknown[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] == 0)
                            first_bad[chain] = edge_count;
                        mismatches[chain]++;
                    end
                end
            end
            #1;
            clk = 0;
            apb_clk = 0;
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("FIGURE scan_chain_%0d length %0d inverts %0d checked %0d mismatches %0d unknown %0d",
                     chain, chain_length[chain], chain_inverts[chain], checked[chain], mismatches[chain], unknown[chain]);
            if (mismatches[chain] != 0) begin
                $display("SCAN FAIL chain %0d: %0d of %0d bits wrong, first after edge %0d", chain,
                         mismatches[chain], checked[chain], first_bad[chain]);
                failed++;
            end
        end
        if (failed != 0)
            $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        $display("SCAN PASS: %0d chains shifted %0d cycles", CHAINS, cycles);
        $finish;
    end

endmodule
