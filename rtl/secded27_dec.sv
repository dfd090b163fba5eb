// Hsiao SEC-DED correction of one tag row.
module secded27_dec (
    input  logic [26:0] data,
    input  logic [6:0]  check,
    output logic [26:0] corrected,
    output logic        single_error,
    output logic        double_error
);

    // H-MATRIX
    // Must match the encoder column for column.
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

    logic [6:0]  expected;
    logic [6:0]  syndrome;
    logic [26:0] flip;
    logic        check_bit_error;

    // SYNDROME
    secded27_enc u_encoder (
        .data  (data),
        .check (expected)
    );

    assign syndrome = check ^ expected;

    // CORRECTION
    always_comb begin
        for (int i = 0; i < 27; i++) begin
            flip[i] = syndrome == COLUMN[i];
        end
    end

    assign check_bit_error = (syndrome != 7'h00) && ((syndrome & (syndrome - 7'd1)) == 7'h00);
    assign corrected = data ^ flip;

    // An odd syndrome that matches no column is three or more flipped bits and
    // is reported as uncorrectable.
    assign single_error = (|flip) || check_bit_error;
    assign double_error = (syndrome != 7'h00) && !single_error;

endmodule
