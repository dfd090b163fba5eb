// Hsiao SEC-DED check byte of one 64-bit data word.
module secded64_enc (
    input  logic [63:0] data,
    output logic [7:0]  check
);

    // H-MATRIX
    // Columns 0 to 55 are the weight-3 codes and 56 to 63 the rotations of
    // 8'h1f, which puts 26 data bits into every check bit.
    function automatic logic [63:0][7:0] column_table();
        logic [63:0][7:0] table_value;
        int index;
        index = 0;
        for (int a = 0; a < 8; a++) begin
            for (int b = a + 1; b < 8; b++) begin
                for (int c = b + 1; c < 8; c++) begin
                    table_value[index] = (8'd1 << a) | (8'd1 << b) | (8'd1 << c);
                    index++;
                end
            end
        end
        for (int k = 0; k < 8; k++) begin
            table_value[56 + k] = (8'h1f << k) | (8'h1f >> (8 - k));
        end
        return table_value;
    endfunction

    localparam logic [63:0][7:0] COLUMN = column_table();

    // CHECK BITS
    always_comb begin
        check = 8'h00;
        for (int i = 0; i < 64; i++) begin
            check ^= COLUMN[i] & {8{data[i]}};
        end
    end

endmodule
