`timescale 1ns/1ps
module scan_shift_tb;

    localparam int CHAINS = 19;
    localparam real PERIOD_NS = 10.0;   // shift mode, 100 MHz

    logic              clk = 1'b0;
    wire               ring_clk;
    logic              scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    string       lengths_file;
    logic [15:0] length [CHAINS];
    logic [31:0] lfsr [CHAINS];
    bit          sent [CHAINS][$];
    int          checked [CHAINS];
    int          failures [CHAINS];
    int          longest = 0;
    int          errors = 0;

    // Only the clocks and the scan ports matter while scan_en is high.
    l2_slice dut (
        .clk      (clk),
        .ring_clk (ring_clk),
        .rst_n    (1'b0),
        .ring_rst_n (1'b0),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Both clocks shift at the same rate and phase. No chain mixes the two.
    always #(PERIOD_NS / 2.0) clk = ~clk;
    assign ring_clk = clk;

    function automatic logic [31:0] next_lfsr(logic [31:0] value);
        return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    endfunction

    initial begin
        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $display("SCAN ERROR no +lengths=FILE");
            $finish;
        end
        $readmemh(lengths_file, length);
        for (int k = 0; k < CHAINS; k++) begin
            if ($isunknown(length[k]) || length[k] == 0) begin
                $display("SCAN ERROR no length for chain %0d", k);
                $finish;
            end
            if (length[k] > longest) longest = length[k];
            lfsr[k] = 32'h1234_5678 ^ (32'(k + 1) * 32'h9E37_79B9);
        end

        // Bit i enters before rising edge i. After that edge the last flop of a chain of length L holds bit i - L + 1,
        // inverted once per flop.
        for (int i = 0; i < longest + 256; i++) begin
            @(negedge clk);
            for (int k = 0; k < CHAINS; k++) begin
                automatic int first = sent[k].size() - length[k];
                if (first >= 0) begin
                    automatic logic expected = sent[k][first] ^ length[k][0];
                    checked[k]++;
                    if (scan_out[k] !== expected) begin
                        failures[k]++;
                        if (failures[k] <= 3)
                            $display("chain %0d bit %0d: scan_out %b, expected %b", k, first, scan_out[k], expected);
                    end
                end
                lfsr[k] = next_lfsr(lfsr[k]);
                scan_in[k] = lfsr[k][0];
                sent[k].push_back(lfsr[k][0]);
            end
        end

        for (int k = 0; k < CHAINS; k++) begin
            $display("CHAIN %0d length %0d checked %0d failures %0d", k, length[k], checked[k], failures[k]);
            if (failures[k] != 0 || checked[k] < 256) errors++;
        end
        if (errors == 0) $display("SCAN PASS");
        else $display("SCAN FAIL %0d chains", errors);
        $finish;
    end

endmodule
