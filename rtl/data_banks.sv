// Data and check arrays with the correction, merge, fill and victim paths.
module data_banks (
    input  logic         clk,
    input  logic         clk_buf,
    input  logic         clk_macro,
    input  logic         rst_n,

    // REQUEST PAYLOAD
    input  logic [255:0] cl_req_data,
    input  logic [31:0]  cl_req_strb,
    input  logic         load_request,
    input  logic         load_reinject,
    input  logic         load_replay,
    input  logic [2:0]   replay_entry,

    // ARRAY ACCESS
    input  logic         array_read,
    input  logic         array_install,
    input  logic         install_next,
    input  logic [1:0]   install_way,
    input  logic [7:0]   array_set,

    // LOOKUP AND COMBINE
    input  logic         l_valid,
    input  logic [3:0]   l_select,
    input  logic         c_valid,
    input  logic         c_half,
    input  logic         c_write,
    input  logic [2:0]   forward_half0,     // one-hot: array, one ahead, two ahead
    input  logic [2:0]   forward_half1,
    input  logic [2:0]   forward_check,
    output logic         c_half_single,
    output logic         c_half_double,
    output logic         c_write_refused,
    output logic         c_write_empty,
    input  logic         c_log_capture,
    input  logic         c_victim_capture,
    input  logic [33:0]  c_victim_line,
    input  logic         c_victim_written,
    input  logic         c_park,
    input  logic [2:0]   c_park_entry,
    output logic [255:0] c_response_data,

    // WRITE-BACK AND LOG
    input  logic         w_write_back,
    input  logic [1:0]   w_way,
    input  logic         w_half,
    output logic [511:0] log_line,
    output logic [63:0]  log_check,

    // FILL BUFFER
    output logic         buffer_active,
    input  logic         mu_fill_valid,
    output logic         mu_fill_ready,
    input  logic [255:0] mu_fill_data,
    input  logic [2:0]   mu_fill_id,
    input  logic         mu_fill_last,
    input  logic         mu_fill_err,
    input  logic [7:0]   fill_expect,
    output logic         fill_full,
    output logic [2:0]   fill_entry,
    output logic         fill_last_taken,
    output logic         fill_error,
    output logic         fill_idle,

    // VICTIM BUFFER
    output logic         mu_vict_valid,
    input  logic         mu_vict_ready,
    output logic [33:0]  mu_vict_addr,
    output logic [255:0] mu_vict_data,
    output logic         mu_vict_last,
    output logic         mu_vict_written,
    output logic         victim_busy,
    output logic         victim_last_taken,

    // ERROR INJECTION AND COUNTS
    input  logic [1:0]   inject_target,
    input  logic         inject_double,
    input  logic         inject_armed,
    input  logic [7:0]   inject_bit,
    output logic         inject_used,
    output logic         victim_ue_pulse
);

    localparam logic [1:0] TARGET_DATA  = 2'd2;
    localparam logic [1:0] TARGET_CHECK = 2'd3;

    // REQUEST PAYLOAD PIPELINE
    logic [7:0][255:0] park_data;
    logic [7:0][31:0]  park_strobe;

    logic [255:0] a_data;
    logic [31:0]  a_strobe;
    logic [255:0] l_data;
    logic [31:0]  l_strobe;
    logic [255:0] c_data;
    logic [31:0]  c_strobe;

    always_ff @(posedge clk) begin
        if (load_request) begin
            a_data <= cl_req_data;
            a_strobe <= cl_req_strb;
        end else if (load_reinject) begin
            a_data <= c_data;
            a_strobe <= c_strobe;
        end else if (load_replay) begin
            a_data <= park_data[replay_entry];
            a_strobe <= park_strobe[replay_entry];
        end

        if (array_read) begin
            l_data <= a_data;
            l_strobe <= a_strobe;
        end

        if (l_valid) begin
            c_data <= l_data;
            c_strobe <= l_strobe;
        end

        if (c_park) begin
            park_data[c_park_entry] <= c_data;
            park_strobe[c_park_entry] <= c_strobe;
        end
    end

    // ERROR INJECTION
    logic         inject_data;
    logic         inject_check;
    logic [255:0] data_flip;
    logic [63:0]  check_flip;

    assign inject_data = inject_armed && inject_target == TARGET_DATA;
    assign inject_check = inject_armed && inject_target == TARGET_CHECK;

    always_comb begin
        data_flip = '0;
        check_flip = '0;
        if (inject_data) begin
            data_flip[inject_bit] = 1'b1;
            data_flip[inject_bit ^ 8'd1] = inject_double;
        end
        if (inject_check) begin
            check_flip[inject_bit[5:0]] = 1'b1;
            check_flip[inject_bit[5:0] ^ 6'd1] = inject_double;
        end
    end

    assign inject_used = (inject_data || inject_check) && (array_install || w_write_back);

    // FILL BUFFER
    logic [255:0] fill_half0;
    logic [255:0] fill_half1;
    logic [63:0]  fill_check;
    logic [31:0]  beat_check;
    logic         fill_have_first;
    logic         fill_taken;
    logic         fill_expected;

    for (genvar k = 0; k < 4; k++) begin : g_fill_encode
        secded64_enc u_encoder (
            .data  (mu_fill_data[64*k +: 64]),
            .check (beat_check[8*k +: 8])
        );
    end

    assign fill_taken = mu_fill_valid && mu_fill_ready;
    assign fill_expected = fill_expect[mu_fill_id];
    assign fill_last_taken = fill_taken && mu_fill_last && fill_expected && fill_have_first && mu_fill_id == fill_entry;
    assign fill_error = mu_fill_err;
    assign fill_idle = !fill_have_first && !fill_full;

    // The ready for the next edge follows the buffer state that edge loads.
    logic next_fill_full;

    assign next_fill_full = (fill_last_taken && !mu_fill_err) || (fill_full && !array_install);

    always_ff @(posedge clk_buf) begin
        if (!rst_n) begin
            fill_have_first <= 1'b0;
            fill_full <= 1'b0;
            mu_fill_ready <= 1'b0;
        end else begin
            mu_fill_ready <= !next_fill_full || install_next;

            if (fill_taken && !mu_fill_last && fill_expected) begin
                fill_have_first <= 1'b1;
            end else if (fill_last_taken) begin
                fill_have_first <= 1'b0;
            end

            fill_full <= next_fill_full;
        end
    end

    always_ff @(posedge clk_buf) begin
        if (fill_taken && !mu_fill_last && fill_expected) begin
            fill_half0 <= mu_fill_data;
            fill_check[31:0] <= beat_check;
            fill_entry <= mu_fill_id;
        end
        if (fill_last_taken) begin
            fill_half1 <= mu_fill_data;
            fill_check[63:32] <= beat_check;
        end
    end

    // DATA AND CHECK ARRAYS
    logic [255:0] merged_half;
    logic [63:0]  merged_check;
    logic [255:0] w_merged;
    logic [63:0]  w_check;
    logic [255:0] retire_merged;
    logic [63:0]  retire_check;

    logic [3:0][1:0]        data_enable;
    logic [3:0][1:0]        data_write;
    logic [3:0][1:0][255:0] data_wdata;
    logic [3:0][1:0][255:0] data_rdata;
    logic [3:0]             check_enable;
    logic [3:0]             check_write;
    logic [63:0]            check_wdata;
    logic [3:0][63:0]       check_rdata;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            for (int h = 0; h < 2; h++) begin
                data_write[w][h] = (array_install && install_way == 2'(w))
                                || (w_write_back && w_way == 2'(w) && w_half == 1'(h));
                data_enable[w][h] = array_read || data_write[w][h];
            end
            check_write[w] = (array_install && install_way == 2'(w)) || (w_write_back && w_way == 2'(w));
            check_enable[w] = array_read || check_write[w];
        end
    end

    // Injection hits half 0 of an install, and the written half of a write-back.
    always_comb begin
        for (int w = 0; w < 4; w++) begin
            if (array_install) begin
                data_wdata[w][0] = fill_half0 ^ data_flip;
                data_wdata[w][1] = fill_half1;
            end else begin
                data_wdata[w][0] = w_merged ^ data_flip;
                data_wdata[w][1] = w_merged ^ data_flip;
            end
        end
    end

    assign check_wdata = (array_install ? fill_check : w_check) ^ check_flip;

    sram_data u_data_ram_w0_h0 (
        .clk   (clk_macro),
        .ce    (data_enable[0][0]),
        .we    (data_write[0][0]),
        .addr  (array_set),
        .wdata (data_wdata[0][0]),
        .rdata (data_rdata[0][0])
    );

    sram_data u_data_ram_w0_h1 (
        .clk   (clk_macro),
        .ce    (data_enable[0][1]),
        .we    (data_write[0][1]),
        .addr  (array_set),
        .wdata (data_wdata[0][1]),
        .rdata (data_rdata[0][1])
    );

    sram_data u_data_ram_w1_h0 (
        .clk   (clk_macro),
        .ce    (data_enable[1][0]),
        .we    (data_write[1][0]),
        .addr  (array_set),
        .wdata (data_wdata[1][0]),
        .rdata (data_rdata[1][0])
    );

    sram_data u_data_ram_w1_h1 (
        .clk   (clk_macro),
        .ce    (data_enable[1][1]),
        .we    (data_write[1][1]),
        .addr  (array_set),
        .wdata (data_wdata[1][1]),
        .rdata (data_rdata[1][1])
    );

    sram_data u_data_ram_w2_h0 (
        .clk   (clk_macro),
        .ce    (data_enable[2][0]),
        .we    (data_write[2][0]),
        .addr  (array_set),
        .wdata (data_wdata[2][0]),
        .rdata (data_rdata[2][0])
    );

    sram_data u_data_ram_w2_h1 (
        .clk   (clk_macro),
        .ce    (data_enable[2][1]),
        .we    (data_write[2][1]),
        .addr  (array_set),
        .wdata (data_wdata[2][1]),
        .rdata (data_rdata[2][1])
    );

    sram_data u_data_ram_w3_h0 (
        .clk   (clk_macro),
        .ce    (data_enable[3][0]),
        .we    (data_write[3][0]),
        .addr  (array_set),
        .wdata (data_wdata[3][0]),
        .rdata (data_rdata[3][0])
    );

    sram_data u_data_ram_w3_h1 (
        .clk   (clk_macro),
        .ce    (data_enable[3][1]),
        .we    (data_write[3][1]),
        .addr  (array_set),
        .wdata (data_wdata[3][1]),
        .rdata (data_rdata[3][1])
    );

    sram_check u_check_ram_w0 (
        .clk   (clk_macro),
        .ce    (check_enable[0]),
        .we    (check_write[0]),
        .addr  (array_set),
        .wdata (check_wdata),
        .rdata (check_rdata[0])
    );

    sram_check u_check_ram_w1 (
        .clk   (clk_macro),
        .ce    (check_enable[1]),
        .we    (check_write[1]),
        .addr  (array_set),
        .wdata (check_wdata),
        .rdata (check_rdata[1])
    );

    sram_check u_check_ram_w2 (
        .clk   (clk_macro),
        .ce    (check_enable[2]),
        .we    (check_write[2]),
        .addr  (array_set),
        .wdata (check_wdata),
        .rdata (check_rdata[2])
    );

    sram_check u_check_ram_w3 (
        .clk   (clk_macro),
        .ce    (check_enable[3]),
        .we    (check_write[3]),
        .addr  (array_set),
        .wdata (check_wdata),
        .rdata (check_rdata[3])
    );

    // WAY MUX
    logic [255:0] way_half0;
    logic [255:0] way_half1;
    logic [63:0]  way_check;
    logic [255:0] c_raw_half0;
    logic [255:0] c_raw_half1;
    logic [63:0]  c_raw_check;

    always_comb begin
        way_half0 = '0;
        way_half1 = '0;
        way_check = '0;
        for (int w = 0; w < 4; w++) begin
            way_half0 = way_half0 | ({256{l_select[w]}} & data_rdata[w][0]);
            way_half1 = way_half1 | ({256{l_select[w]}} & data_rdata[w][1]);
            way_check = way_check | ({64{l_select[w]}} & check_rdata[w]);
        end
    end

    always_ff @(posedge clk) begin
        if (l_valid) begin
            c_raw_half0 <= way_half0;
            c_raw_half1 <= way_half1;
            c_raw_check <= way_check;
        end
    end

    // FORWARDING
    // A write-back lands two edges after a younger lookup read the arrays, so
    // that lookup takes the half-lines and check row of the older writes here.
    logic [255:0] line_half0;
    logic [255:0] line_half1;
    logic [63:0]  line_check;

    always_comb begin
        line_half0 = ({256{forward_half0[0]}} & c_raw_half0) | ({256{forward_half0[1]}} & w_merged)
                   | ({256{forward_half0[2]}} & retire_merged);
        line_half1 = ({256{forward_half1[0]}} & c_raw_half1) | ({256{forward_half1[1]}} & w_merged)
                   | ({256{forward_half1[2]}} & retire_merged);
        line_check = ({64{forward_check[0]}} & c_raw_check) | ({64{forward_check[1]}} & w_check)
                   | ({64{forward_check[2]}} & retire_check);
    end

    // CORRECTION
    logic [511:0] raw_line;
    logic [511:0] corrected_line;
    logic [7:0]   word_single;
    logic [7:0]   word_double;

    assign raw_line = {line_half1, line_half0};

    for (genvar k = 0; k < 8; k++) begin : g_correct
        secded64_dec u_decoder (
            .data         (raw_line[64*k +: 64]),
            .check        (line_check[8*k +: 8]),
            .corrected    (corrected_line[64*k +: 64]),
            .single_error (word_single[k]),
            .double_error (word_double[k])
        );
    end

    logic [255:0] raw_half;
    logic [255:0] corrected_half;
    logic [31:0]  raw_half_check;
    logic [3:0]   half_single;
    logic [3:0]   half_double;

    assign raw_half = c_half ? raw_line[511:256] : raw_line[255:0];
    assign corrected_half = c_half ? corrected_line[511:256] : corrected_line[255:0];
    assign raw_half_check = c_half ? line_check[63:32] : line_check[31:0];
    assign half_single = c_half ? word_single[7:4] : word_single[3:0];
    assign half_double = c_half ? word_double[7:4] : word_double[3:0];

    assign c_half_single = |half_single;
    assign c_half_double = |half_double;
    assign c_response_data = c_write ? '0 : corrected_half;

    // MERGE AND RE-ENCODE
    // Words the write leaves alone keep their raw data and check byte, so an
    // uncorrectable word stays detectable after the write-back.
    logic [3:0]   word_touched;
    logic [3:0]   word_partial;
    logic [255:0] merged_words;
    logic [31:0]  merged_words_check;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            word_touched[k] = |c_strobe[8*k +: 8];
            word_partial[k] = word_touched[k] && !(&c_strobe[8*k +: 8]);
            for (int b = 0; b < 8; b++) begin
                merged_words[64*k + 8*b +: 8] = c_strobe[8*k + b] ? c_data[64*k + 8*b +: 8]
                                                                  : corrected_half[64*k + 8*b +: 8];
            end
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_merge_encode
        secded64_enc u_encoder (
            .data  (merged_words[64*k +: 64]),
            .check (merged_words_check[8*k +: 8])
        );
    end

    assign c_write_refused = c_valid && c_write && |(word_partial & half_double);
    assign c_write_empty = !(|c_strobe);

    always_comb begin
        merged_check = line_check;
        for (int k = 0; k < 4; k++) begin
            merged_half[64*k +: 64] = word_touched[k] ? merged_words[64*k +: 64] : raw_half[64*k +: 64];
            if (c_half) begin
                merged_check[32 + 8*k +: 8] = word_touched[k] ? merged_words_check[8*k +: 8]
                                                              : raw_half_check[8*k +: 8];
            end else begin
                merged_check[8*k +: 8] = word_touched[k] ? merged_words_check[8*k +: 8]
                                                         : raw_half_check[8*k +: 8];
            end
        end
    end

    // WRITE-BACK STAGES
    // Loaded for every write in C rather than only for a write-back, which
    // keeps the late refusal out of the enable; W uses them only with a
    // write-back.
    always_ff @(posedge clk) begin
        if (c_valid && c_write) begin
            w_merged <= merged_half;
            w_check <= merged_check;
        end
        if (w_write_back) begin
            retire_merged <= w_merged;
            retire_check <= w_check;
        end
        if (c_log_capture) begin
            log_line <= raw_line;
            log_check <= line_check;
        end
    end

    // VICTIM BUFFER
    // Half 0 goes straight into the output register, and half 1 waits behind it.
    logic         victim_valid;
    logic         victim_second;
    logic [255:0] victim_upper;
    logic         victim_taken;

    assign victim_taken = victim_valid && mu_vict_ready;
    assign victim_last_taken = victim_taken && victim_second;
    assign victim_busy = victim_valid;
    assign victim_ue_pulse = c_victim_capture && |word_double;

    always_ff @(posedge clk_buf) begin
        if (!rst_n) begin
            victim_valid <= 1'b0;
            victim_second <= 1'b0;
        end else begin
            if (c_victim_capture) begin
                victim_valid <= 1'b1;
            end else if (victim_last_taken) begin
                victim_valid <= 1'b0;
            end

            if (victim_taken) begin
                victim_second <= !victim_second;
            end
        end
    end

    always_ff @(posedge clk_buf) begin
        if (c_victim_capture) begin
            mu_vict_data <= corrected_line[255:0];
            victim_upper <= corrected_line[511:256];
            mu_vict_addr <= c_victim_line;
        end else if (victim_taken && !victim_second) begin
            mu_vict_data <= victim_upper;
        end
    end

    always_ff @(posedge clk_buf) begin
        if (!rst_n) begin
            mu_vict_written <= 1'b0;
        end else if (c_victim_capture) begin
            mu_vict_written <= c_victim_written;
        end
    end

    assign mu_vict_valid = victim_valid;
    assign mu_vict_last = victim_second;

    assign buffer_active = fill_have_first || fill_full || victim_valid || c_victim_capture;

    // ASSERTIONS
    always_ff @(posedge clk) begin
        if (rst_n && l_valid) begin
            assert (l_select != 4'd0 && (l_select & (l_select - 4'd1)) == 4'd0);
        end
        if (rst_n) begin
            assert (!(c_victim_capture && victim_valid));
            assert (!(array_install && w_write_back));
            assert ($countones(forward_half0) == 1 && $countones(forward_half1) == 1 && $countones(forward_check) == 1);
        end
    end

endmodule
