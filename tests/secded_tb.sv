module secded_tb;

    logic [63:0] wide_data;
    logic [7:0]  wide_check;
    logic [71:0] wide_word;
    logic [71:0] wide_flip;
    logic [63:0] wide_corrected;
    logic        wide_single;
    logic        wide_double;

    logic [26:0] tag_data;
    logic [6:0]  tag_check;
    logic [33:0] tag_word;
    logic [33:0] tag_flip;
    logic [26:0] tag_corrected;
    logic        tag_single;
    logic        tag_double;

    int failures = 0;

    secded64_enc u_wide_enc (.data(wide_data), .check(wide_check));
    secded64_dec u_wide_dec (.data(wide_word[63:0] ^ wide_flip[63:0]), .check(wide_word[71:64] ^ wide_flip[71:64]),
                             .corrected(wide_corrected), .single_error(wide_single), .double_error(wide_double));
    secded27_enc u_tag_enc (.data(tag_data), .check(tag_check));
    secded27_dec u_tag_dec (.data(tag_word[26:0] ^ tag_flip[26:0]), .check(tag_word[33:27] ^ tag_flip[33:27]),
                            .corrected(tag_corrected), .single_error(tag_single), .double_error(tag_double));

    // Expected flags: none for no flip, single for one, double for two.
    task automatic judge_wide(input int flips);
        #1;
        if (wide_corrected != (flips == 2 ? wide_corrected : wide_data) || wide_single != (flips == 1) || wide_double != (flips == 2)) begin
            failures++;
            $error("64-bit word %h flip %h: corrected %h single %b double %b", wide_data, wide_flip, wide_corrected, wide_single, wide_double);
        end
    endtask

    task automatic judge_tag(input int flips);
        #1;
        if (tag_corrected != (flips == 2 ? tag_corrected : tag_data) || tag_single != (flips == 1) || tag_double != (flips == 2)) begin
            failures++;
            $error("27-bit word %h flip %h: corrected %h single %b double %b", tag_data, tag_flip, tag_corrected, tag_single, tag_double);
        end
    endtask

    initial begin
        // EVERY SINGLE AND DOUBLE FLIP OF RANDOM WORDS
        for (int round = 0; round < 20; round++) begin
            wide_data = {$urandom, $urandom};
            tag_data = 27'($urandom);
            #1;
            wide_word = {wide_check, wide_data};
            tag_word = {tag_check, tag_data};
            wide_flip = '0;
            tag_flip = '0;
            judge_wide(0);
            judge_tag(0);
            for (int i = 0; i < 72; i++) begin
                for (int j = i; j < 72; j++) begin
                    wide_flip = (72'd1 << i) | (72'd1 << j);
                    judge_wide(i == j ? 1 : 2);
                    if (j < 34) begin
                        tag_flip = (34'd1 << i) | (34'd1 << j);
                        judge_tag(i == j ? 1 : 2);
                    end
                end
            end
        end

        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d", failures);
        $finish;
    end

endmodule
