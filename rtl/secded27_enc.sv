// Hsiao SEC-DED check bits of one tag row.
module secded27_enc (
    input  logic [26:0] data,
    output logic [6:0]  check
);

    // H-MATRIX
    // Weight-3 codes taken by rotation class, three whole classes and six of
    // the fourth, so every check bit covers 11 or 12 data bits.
    function automatic logic [26:0][6:0] column_table();
        logic [26:0][6:0] table_value;
        logic [3:0][6:0]  base;
        logic [6:0]       pattern;
        base[0] = 7'b0000111;
        base[1] = 7'b0001011;
        base[2] = 7'b0001101;
        base[3] = 7'b0010011;
        for (int i = 0; i < 27; i++) begin
            pattern = base[i / 7];
            table_value[i] = (pattern << (i % 7)) | (pattern >> (7 - i % 7));
        end
        return table_value;
    endfunction

    localparam logic [26:0][6:0] COLUMN = column_table();

    // CHECK BITS
    always_comb begin
        check = 7'h00;
        for (int i = 0; i < 27; i++) begin
            check ^= COLUMN[i] & {7{data[i]}};
        end
    end

endmodule
