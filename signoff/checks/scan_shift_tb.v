// Shift test of every scan chain of the final netlist

`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS = 16;
    localparam CHECK_CYCLES = 64;
    localparam MAX_CYCLES = 8192;

    reg clock = 1'b0;
    reg [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;

    // Both clocks shift at 10 ns in phase. Functional inputs stay at 0.
    always #5 clock = ~clock;

    tree_verifier dut (
        .clk_core(clock),
        .rst_core_n(1'b1),
        .clk_fabric(clock),
        .rst_fabric_n(1'b1),
        .lookup_valid(1'b0),
        .lookup_ready(),
        .lookup_data(48'd0),
        .fill_valid(1'b0),
        .fill_ready(),
        .fill_data(512'd0),
        .fill_tag(8'd0),
        .fetch_valid(),
        .fetch_ready(1'b0),
        .fetch_data(),
        .response_valid(),
        .response_ready(1'b0),
        .response_data(),
        .ahb_sel(1'b0),
        .ahb_addr(12'd0),
        .ahb_trans(2'd0),
        .ahb_write(1'b0),
        .ahb_size(3'd2),
        .ahb_wdata(32'd0),
        .ahb_ready(1'b1),
        .ahb_rdata(),
        .ahb_readyout(),
        .ahb_resp(),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Chain lengths and inversions
    integer length [0:CHAINS-1];
    integer invert [0:CHAINS-1];
    integer longest = 0;
    integer chain;
    reg [8*24-1:0] name;

    // Pattern
    // Each chain gets its own pseudo-random sequence, so that a chain that is
    // one flop or a whole period longer than traced still fails.
    reg driven [0:CHAINS-1][0:MAX_CYCLES-1];
    reg [31:0] state [0:CHAINS-1];

    integer cycle;
    integer errors = 0;
    integer compared = 0;
    integer first_error_chain = -1;
    reg expected;

    initial begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(name, "chain%0d_length=%%d", chain);
            if (!$value$plusargs(name, length[chain])) begin
                $display("CHECK scan_shift FAIL no-length every-chain (chain %0d has no length)", chain);
                $error("missing chain length");
                $finish;
            end
            $sformat(name, "chain%0d_invert=%%d", chain);
            if (!$value$plusargs(name, invert[chain])) begin
                $display("CHECK scan_shift FAIL no-inversion every-chain (chain %0d has no inversion count)", chain);
                $error("missing chain inversion");
                $finish;
            end
            if (length[chain] > longest) longest = length[chain];
            state[chain] = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);
        end
        if (longest + CHECK_CYCLES > MAX_CYCLES) begin
            $display("CHECK scan_shift FAIL too-long every-chain (longest chain %0d)", longest);
            $error("chain too long");
            $finish;
        end

        for (cycle = 0; cycle < longest + CHECK_CYCLES; cycle = cycle + 1) begin
            @(negedge clock);
            // Compare what left each chain at the last rising edge
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain] && cycle < length[chain] + CHECK_CYCLES) begin
                    expected = driven[chain][cycle - length[chain]] ^ invert[chain][0];
                    compared = compared + 1;
                    if (scan_out[chain] !== expected) begin
                        errors = errors + 1;
                        if (first_error_chain < 0) first_error_chain = chain;
                        if (errors <= 20)
                            $display("chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
                    end
                end
            end
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
                driven[chain][cycle] = state[chain][0];
                scan_in[chain] = state[chain][0];
            end
        end

        if (errors == 0 && compared == CHAINS * CHECK_CYCLES) begin
            $display("CHECK scan_shift PASS 0 0 (%0d chains, longest %0d flops, %0d bits compared)", CHAINS, longest, compared);
        end else begin
            $display("CHECK scan_shift FAIL %0d 0 (%0d of %0d bits wrong, first in chain %0d)", errors, errors, compared, first_error_chain);
            $error("scan shift mismatch");
        end
        $finish;
    end

    initial begin
        #((MAX_CYCLES + 16) * 10);
        $display("CHECK scan_shift FAIL timeout 0 (the shift did not end in %0d cycles)", MAX_CYCLES + 16);
        $error("timeout");
        $finish;
    end

endmodule
