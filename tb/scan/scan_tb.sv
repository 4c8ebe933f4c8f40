// Shifts a pseudo-random pattern through every scan chain of a netlist and checks it at each scan output.
`timescale 1ns/1ps
module scan_tb;

    `include "scan_chains.svh"

    localparam real HALF_PERIOD = 5.0;   // shift mode, 100 MHz

    function automatic int longest(input int domain);
        int result = 0;
        for (int chain = 0; chain < CHAINS; chain++)
            if ((domain < 0 || DOMAIN[chain] == domain) && LENGTH[chain] > result)
                result = LENGTH[chain];
        return result;
    endfunction

    localparam int PATTERN = longest(-1) + 64;
    localparam int CYCLES = PATTERN + longest(-1);

    reg [CLOCKS-1:0] clock = 'x;
    reg scan_en = 1'b0;
    reg [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    `include "scan_dut.svh"

    // PATTERNS
    // Each chain gets its own sequence from a 16-bit LFSR, so that crossed or merged chains are told apart.
    bit pattern [CHAINS][CYCLES];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            automatic bit [15:0] lfsr = 16'hACE1 ^ (16'(chain) * 16'h1F35);
            for (int cycle = 0; cycle < CYCLES; cycle++) begin
                pattern[chain][cycle] = lfsr[0];
                lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
            end
            mismatches[chain] = 0;
            first_mismatch[chain] = -1;
        end
    end

    // SHIFT
    // One clock at a time runs while the others stand still. Inputs change and outputs are read at the
    // falling edge, half a period after each shift.
    task automatic shift(input int domain);
        int cycles = PATTERN + longest(domain);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                if (DOMAIN[chain] == domain)
                    scan_in[chain] = pattern[chain][cycle];
            #HALF_PERIOD clock[domain] = 1'b1;
            #HALF_PERIOD clock[domain] = 1'b0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                int index = cycle + 1 - LENGTH[chain];
                if (DOMAIN[chain] == domain && index >= 0 && index < PATTERN
                        && scan_out[chain] !== (pattern[chain][index] ^ PARITY[chain][0])) begin
                    if (mismatches[chain] == 0)
                        first_mismatch[chain] = cycle + 1;
                    mismatches[chain]++;
                end
            end
        end
    endtask

    initial begin
        automatic int failed = 0;
        // The clocks fall from unknown to 0 as shift mode starts, so that every flop sees a known level before
        // its first rising edge.
        #1 scan_en = 1'b1;
        clock = '0;
        for (int domain = 0; domain < CLOCKS; domain++)
            shift(domain);

        // RESULTS
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d clock %s length %0d parity %0d: %0d of %0d bits wrong%s", chain,
                     CLOCK_NAME[DOMAIN[chain]], LENGTH[chain], PARITY[chain], mismatches[chain], PATTERN,
                     mismatches[chain] ? $sformatf(", first after shift %0d", first_mismatch[chain]) : "");
            if (mismatches[chain])
                failed++;
        end
        if (failed) begin
            $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
            $error("scan shift failed");
        end else
            $display("SCAN PASS %0d chains", CHAINS);
        $finish;
    end

endmodule
