// Hsiao SEC-DED correction of one 64-bit data word.
module secded64_dec (
    input  logic [63:0] data,
    input  logic [7:0]  check,
    output logic [63:0] corrected,
    output logic        single_error,
    output logic        double_error
);

    // H-MATRIX
    // Must match the encoder column for column.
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

    logic [7:0]  expected;
    logic [7:0]  syndrome;
    logic [63:0] flip;
    logic        check_bit_error;

    // SYNDROME
    secded64_enc u_encoder (
        .data  (data),
        .check (expected)
    );

    assign syndrome = check ^ expected;

    // CORRECTION
    always_comb begin
        for (int i = 0; i < 64; i++) begin
            flip[i] = syndrome == COLUMN[i];
        end
    end

    assign check_bit_error = (syndrome != 8'h00) && ((syndrome & (syndrome - 8'd1)) == 8'h00);
    assign corrected = data ^ flip;

    // An odd syndrome that matches no column is three or more flipped bits and
    // is reported as uncorrectable.
    assign single_error = (|flip) || check_bit_error;
    assign double_error = (syndrome != 8'h00) && !single_error;

endmodule
