// Request arbitration, tag lookup, victim choice and the miss table.
module tag_pipe (
    input  logic        clk,
    input  logic        clk_macro,
    input  logic        rst_n,

    // REQUESTS
    input  logic        cl_req_valid,
    input  logic        cl_req_write,
    input  logic [39:5] cl_req_addr,
    input  logic [5:0]  cl_req_id,
    input  logic        request_ready,

    // STATUS FOR CREDITS AND CLOCK GATES
    output logic        pipe_busy,
    output logic        macro_active,
    output logic        next_slot_blocked,
    output logic        next_reinject_possible,
    output logic        next_install_pending,
    output logic        next_replay_pending,
    output logic [3:0]  table_used,
    output logic [3:0]  next_table_used,
    output logic [1:0]  next_entryless,
    output logic [1:0]  next_responders,
    output logic        pipeline_empty,
    output logic        staging_release,
    input  logic        victims_full,
    input  logic        response_full,

    // DATA PATH CONTROL
    output logic        install_next,
    output logic        load_request,
    output logic        load_reinject,
    output logic        load_replay,
    output logic [2:0]  replay_entry,
    output logic        array_read,
    output logic        array_install,
    output logic [1:0]  install_way,
    output logic [7:0]  array_set,
    output logic        l_valid,
    output logic [3:0]  l_select,
    output logic        c_valid,
    output logic [7:0]  c_set,
    output logic [1:0]  c_way,
    output logic        c_half,
    output logic        c_write,
    input  logic        c_half_single,
    input  logic        c_half_double,
    input  logic        c_write_refused,
    input  logic        c_write_empty,
    output logic        c_write_back,
    output logic        c_log_capture,
    output logic        c_victim_capture,
    output logic [33:0] c_victim_line,
    output logic        c_victim_written,
    output logic        c_park,
    output logic [2:0]  c_park_entry,
    output logic        c_respond,
    output logic        c_respond_error,
    output logic [5:0]  c_respond_id,
    output logic        w_write_back,
    output logic [7:0]  w_set,
    output logic [1:0]  w_way,
    output logic        w_half,
    output logic [7:0]  l_set,
    output logic [1:0]  l_way_select,
    output logic        log_push,
    output logic [33:0] log_line_address,

    // LINE STATE
    output logic [7:0]  epoch_read_set,
    input  logic [3:0]  epoch_read_valid,
    input  logic [3:0]  epoch_read_written,
    input  logic [3:0]  epoch_read_checkpointed,
    output logic        epoch_write,
    output logic [7:0]  epoch_write_set,
    output logic [1:0]  epoch_write_way,
    output logic        epoch_write_valid,
    output logic        epoch_write_written,
    output logic        epoch_write_checkpointed,

    // MISS UNIT AND BUFFERS
    output logic        mu_miss_valid,
    input  logic        mu_miss_ready,
    output logic [33:0] mu_miss_addr,
    output logic [2:0]  mu_miss_id,
    output logic [7:0]  fill_expect,
    input  logic        fill_full,
    input  logic [2:0]  fill_entry,
    input  logic        fill_last_taken,
    input  logic        fill_error,
    input  logic        victim_busy,
    input  logic [33:0] victim_line,
    input  logic        victim_last_taken,
    input  logic        vict_done,
    input  logic        response_pop,

    // ERROR INJECTION AND COUNTS
    input  logic [1:0]  inject_target,
    input  logic        inject_double,
    input  logic        inject_armed,
    input  logic [7:0]  inject_bit,
    output logic        inject_used,
    output logic        tag_ce_pulse,
    output logic        tag_ue_pulse,
    output logic        lost_dirty_pulse,
    output logic        fill_err_pulse,
    output logic        data_ce_pulse,
    output logic        read_ue_pulse
);

    localparam logic [2:0] STATE_ISSUED = 3'd0;   // replay or re-injection in flight
    localparam logic [2:0] STATE_LINE   = 3'd1;   // behind an older entry of the same line
    localparam logic [2:0] STATE_WAIT   = 3'd2;   // waits for a victim, a way or a response slot
    localparam logic [2:0] STATE_MISS   = 3'd3;   // way reserved, fill outstanding
    localparam logic [2:0] STATE_FILLED = 3'd4;   // installed or failed, replay due

    localparam logic [1:0] TARGET_TAG = 2'd1;

    // Three back-to-back requests are accepted before the first one's tag
    // syndrome can lower the ready, so each of them may need its own scrub.
    localparam int TRACKS = 3;

    // VICTIM CHOICE
    // Lowest invalid free way, else the first free way at or after the pointer.
    function automatic logic [2:0] choose_victim(input logic [3:0] valid,
                                                 input logic [3:0] reserved,
                                                 input logic [1:0] pointer);
        logic [3:0] free;
        logic [3:0] empty;
        logic [1:0] way;
        logic [2:0] choice;
        free = ~reserved;
        empty = free & ~valid;
        choice = 3'b000;
        if (|empty) begin
            for (int w = 3; w >= 0; w--) begin
                if (empty[w]) begin
                    choice = {1'b1, 2'(w)};
                end
            end
        end else begin
            for (int i = 3; i >= 0; i--) begin
                way = pointer + 2'(i);
                if (free[way]) begin
                    choice = {1'b1, way};
                end
            end
        end
        return choice;
    endfunction

    // A table, not a divider: the bit index comes straight from a register
    // and feeds the tag write data in the same cycle.
    function automatic logic [5:0] modulo_row(input logic [7:0] bit_index);
        logic [5:0] row_bit;
        row_bit = '0;
        for (int v = 0; v < 256; v++) begin
            if (bit_index == 8'(v)) begin
                row_bit = 6'(v % 34);
            end
        end
        return row_bit;
    endfunction

    logic slot_blocked;
    logic install_pending;
    logic replay_pending;

    // MISS TABLE STORAGE
    logic [7:0]            entry_valid;
    logic [7:0][2:0]       entry_state;
    logic [7:0][25:0]      entry_tag;
    logic [7:0][7:0]       entry_set;
    logic [7:0]            entry_half;
    logic [7:0]            entry_write;
    logic [7:0][5:0]       entry_id;
    logic [7:0]            entry_reserved;
    logic [7:0][1:0]       entry_way;
    logic [7:0]            entry_sent;
    logic [7:0]            entry_error;
    logic [7:0]            entry_wake;
    logic [7:0]            entry_for_response;  // waits for a response slot, not a victim or a way
    logic [7:0]            entry_logger;        // a write hit that will push a log entry
    logic [7:0][7:0]       entry_older;         // [e][f]: entry f is older than entry e
    logic [7:0][7:0]       entry_same_line;

    logic [7:0] entry_issued;
    logic [7:0] entry_parked;

    always_comb begin
        for (int e = 0; e < 8; e++) begin
            entry_issued[e] = entry_valid[e] && entry_state[e] == STATE_ISSUED;
            entry_parked[e] = entry_valid[e] && entry_state[e] != STATE_ISSUED;
        end
    end

    // SCRUB TRACKING
    // A corrected tag row stays here until its rewrite lands, and every lookup
    // of that set in between compares against it instead of the raw row.
    logic [TRACKS-1:0]        track_valid;
    logic [TRACKS-1:0][7:0]   track_set;
    logic [TRACKS-1:0][1:0]   track_way;
    logic [TRACKS-1:0][26:0]  track_row;
    logic [TRACKS-1:0]        free_track;            // one-hot, lowest free tracker
    logic [TRACKS-1:0]        a_track;               // one-hot, the tracker of a scrub replay
    logic [TRACKS-1:0]        l_track;
    logic [TRACKS-1:0]        c_track;
    logic [TRACKS-1:0]        w_track;
    logic [26:0]              scrub_row;
    logic [1:0]               scrub_way;

    always_comb begin
        free_track = '0;
        for (int t = TRACKS - 1; t >= 0; t--) begin
            if (!track_valid[t]) begin
                free_track = TRACKS'(1) << t;
            end
        end
    end

    always_comb begin
        scrub_row = '0;
        scrub_way = '0;
        for (int t = 0; t < TRACKS; t++) begin
            scrub_row = scrub_row | ({27{w_track[t]}} & track_row[t]);
            scrub_way = scrub_way | ({2{w_track[t]}} & track_way[t]);
        end
    end

    // PIPELINE REGISTERS
    logic        a_lookup;
    logic        a_install;
    logic        a_write;
    logic        a_scrub;
    logic        a_has_entry;
    logic [2:0]  a_entry;
    logic [25:0] a_tag;
    logic [7:0]  a_set;
    logic        a_half;
    logic [5:0]  a_id;
    logic [1:0]  a_way;

    logic        l_lookup;
    logic        l_install;
    logic        l_write;
    logic        l_scrub;
    logic        l_has_entry;
    logic [2:0]  l_entry;
    logic [25:0] l_tag;
    logic        l_half;
    logic [5:0]  l_id;
    logic [1:0]  l_way;

    logic        c_lookup;
    logic        c_install;
    logic        c_scrub;
    logic        c_has_entry;
    logic [2:0]  c_entry;
    logic [25:0] c_tag;
    logic [5:0]  c_id;
    logic [1:0]  c_install_way;
    logic [3:0]  c_match;
    logic [3:0]  c_state_valid;
    logic [3:0]  c_state_written;
    logic [3:0]  c_state_checkpointed;
    logic        c_hit_lookup;
    logic [1:0]  c_select;
    logic        c_victim_found;
    logic        c_victim_was_valid;
    logic [25:0] c_select_tag;
    logic [3:0]  c_single;
    logic [3:0]  c_double;
    logic [1:0]  c_fix_way;
    logic [26:0] c_fix_row;

    logic        w_valid;
    logic        w_scrub;
    logic        w_log;
    logic [33:0] w_line;
    logic        w_epoch_write;
    logic [1:0]  w_epoch_way;
    logic        w_epoch_valid;
    logic        w_epoch_written;
    logic        w_epoch_checkpointed;

    logic [1:0]  victim_pointer;

    // TAG ARRAYS
    logic [3:0]        tag_enable;
    logic [3:0]        tag_write;
    logic [33:0]       tag_wdata;
    logic [3:0][33:0]  tag_rdata;
    logic [26:0]       tag_row;
    logic [6:0]        tag_row_check;
    logic              scrub_write;
    logic [33:0]       tag_flip;
    logic              inject_tag;

    assign scrub_write = w_scrub && |(w_track & track_valid);
    assign inject_tag = inject_armed && inject_target == TARGET_TAG;
    assign tag_row = a_install ? {1'b1, a_tag} : scrub_row;

    secded27_enc u_tag_encoder (
        .data  (tag_row),
        .check (tag_row_check)
    );

    always_comb begin
        tag_flip = '0;
        if (inject_tag) begin
            tag_flip[modulo_row(inject_bit)] = 1'b1;
            tag_flip[modulo_row(inject_bit ^ 8'd1)] = inject_double;
        end
    end

    assign tag_wdata = {tag_row_check, tag_row} ^ tag_flip;
    assign inject_used = inject_tag && (a_install || scrub_write);

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            tag_write[w] = (a_install && a_way == 2'(w)) || (scrub_write && scrub_way == 2'(w));
            tag_enable[w] = a_lookup || tag_write[w];
        end
    end

    // Lookups and installs address the arrays from A; a write-back or scrub
    // uses the slot kept free for it, so W then owns the address.
    assign array_set = (a_lookup || a_install) ? a_set : w_set;
    assign array_read = a_lookup;
    assign array_install = a_install;
    assign install_way = a_way;
    assign macro_active = a_lookup || a_install || w_write_back || scrub_write;

    sram_tag u_tag_ram_w0 (
        .clk   (clk_macro),
        .ce    (tag_enable[0]),
        .we    (tag_write[0]),
        .addr  (array_set),
        .wdata (tag_wdata),
        .rdata (tag_rdata[0])
    );

    sram_tag u_tag_ram_w1 (
        .clk   (clk_macro),
        .ce    (tag_enable[1]),
        .we    (tag_write[1]),
        .addr  (array_set),
        .wdata (tag_wdata),
        .rdata (tag_rdata[1])
    );

    sram_tag u_tag_ram_w2 (
        .clk   (clk_macro),
        .ce    (tag_enable[2]),
        .we    (tag_write[2]),
        .addr  (array_set),
        .wdata (tag_wdata),
        .rdata (tag_rdata[2])
    );

    sram_tag u_tag_ram_w3 (
        .clk   (clk_macro),
        .ce    (tag_enable[3]),
        .we    (tag_write[3]),
        .addr  (array_set),
        .wdata (tag_wdata),
        .rdata (tag_rdata[3])
    );

    // L STAGE
    logic [3:0][26:0] corrected_row;
    logic [3:0]       row_single;
    logic [3:0]       row_double;
    logic [3:0]       row_override;
    logic [3:0][26:0] effective_row;
    logic [3:0]       way_match;
    logic [3:0]       way_valid;
    logic [3:0]       way_hit;
    logic [3:0]       way_reserved;
    logic [1:0]       pointer_guess;
    logic [2:0]       victim_guess;
    logic [1:0]       hit_way;
    logic [1:0]       select_way;
    logic [3:0]       fix_candidates;
    logic [1:0]       fix_way;

    for (genvar w = 0; w < 4; w++) begin : g_tag_check
        secded27_dec u_decoder (
            .data         (tag_rdata[w][26:0]),
            .check        (tag_rdata[w][33:27]),
            .corrected    (corrected_row[w]),
            .single_error (row_single[w]),
            .double_error (row_double[w])
        );
    end

    // The line state is read in the tag-read cycle. The state write one op
    // behind that read lands during L, so it is laid over here, and the one
    // after it is laid over in C.
    logic [3:0] l_state_valid;
    logic [3:0] l_state_written;
    logic [3:0] l_state_checkpointed;
    logic [3:0] lookup_valid;
    logic [3:0] lookup_written;
    logic [3:0] lookup_checkpointed;

    assign epoch_read_set = a_set;

    always_ff @(posedge clk) begin
        if (a_lookup) begin
            l_state_valid <= epoch_read_valid;
            l_state_written <= epoch_read_written;
            l_state_checkpointed <= epoch_read_checkpointed;
        end
    end

    always_comb begin
        lookup_valid = l_state_valid;
        lookup_written = l_state_written;
        lookup_checkpointed = l_state_checkpointed;
        if (w_epoch_write && w_set == l_set) begin
            lookup_valid[w_epoch_way] = w_epoch_valid;
            lookup_written[w_epoch_way] = w_epoch_written;
            lookup_checkpointed[w_epoch_way] = w_epoch_checkpointed;
        end
    end

    // The op one ahead may hold a corrected row of this set that is not yet
    // tracked, and an install one ahead is not yet in the line state.
    logic [3:0][26:0] override_row;

    // The override is chosen from flops only, so the late macro output passes
    // a single mux on its way to the compare.
    always_comb begin
        for (int w = 0; w < 4; w++) begin
            row_override[w] = c_lookup && |c_single && c_set == l_set && c_fix_way == 2'(w);
            override_row[w] = c_fix_row;
            for (int t = 0; t < TRACKS; t++) begin
                if (track_valid[t] && track_set[t] == l_set && track_way[t] == 2'(w)) begin
                    row_override[w] = 1'b1;
                    override_row[w] = track_row[t];
                end
            end
            effective_row[w] = row_override[w] ? override_row[w] : tag_rdata[w][26:0];
            way_match[w] = effective_row[w][25:0] == l_tag;
            way_valid[w] = lookup_valid[w] || (c_install && c_set == l_set && c_install_way == 2'(w));
            way_hit[w] = way_match[w] && way_valid[w];
        end
    end

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            way_reserved[w] = c_lookup && !c_hit_lookup && c_victim_found && c_set == l_set && c_select == 2'(w);
            for (int e = 0; e < 8; e++) begin
                way_reserved[w] = way_reserved[w]
                               || (entry_valid[e] && entry_reserved[e] && entry_set[e] == l_set && entry_way[e] == 2'(w));
            end
        end
    end

    assign pointer_guess = victim_pointer + 2'(c_lookup && !c_hit_lookup && c_victim_found && c_victim_was_valid);
    assign victim_guess = choose_victim(way_valid, way_reserved, pointer_guess);

    always_comb begin
        hit_way = 2'd0;
        for (int w = 3; w >= 0; w--) begin
            if (way_hit[w]) begin
                hit_way = 2'(w);
            end
        end
    end

    assign select_way = (|way_hit) ? hit_way : victim_guess[1:0];
    assign l_way_select = select_way;
    assign l_valid = l_lookup;

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            l_select[w] = select_way == 2'(w);
        end
    end

    // Rows of invalid ways hold whatever the array powered up with, so their
    // syndromes are dropped before a way is picked for the scrub.
    assign fix_candidates = row_single & ~row_override & way_valid;

    always_comb begin
        fix_way = 2'd0;
        for (int w = 3; w >= 0; w--) begin
            if (fix_candidates[w]) begin
                fix_way = 2'(w);
            end
        end
    end

    // C STAGE STATE FORWARDING
    // The op one ahead writes the line state at this very edge.
    logic [3:0] state_valid;
    logic [3:0] state_written;
    logic [3:0] state_checkpointed;

    always_comb begin
        state_valid = c_state_valid;
        state_written = c_state_written;
        state_checkpointed = c_state_checkpointed;
        if (w_epoch_write && w_set == c_set) begin
            state_valid[w_epoch_way] = w_epoch_valid;
            state_written[w_epoch_way] = w_epoch_written;
            state_checkpointed[w_epoch_way] = w_epoch_checkpointed;
        end
    end

    // C STAGE CHECKS
    logic [33:0] c_line;
    logic [3:0]  hit_now;
    logic        hit;
    logic [3:0]  single_now;
    logic [3:0]  double_now;
    logic [1:0]  double_way;
    logic [3:0]  reserved_now;
    logic [2:0]  victim_now;
    logic        victim_dirty;
    logic        consistent;
    logic        line_in_victim;
    logic [7:0]  same_line;
    logic [7:0]  older;
    logic        older_parked;
    logic        older_issued;
    logic        entry_failed;
    logic        would_log;
    logic        may_log;
    logic        older_logger;
    logic        can_reinject;
    logic [7:0]  free_entries;
    logic [2:0]  free_entry;
    logic [2:0]  own_entry;

    assign c_line = {c_tag, c_set};
    assign hit_now = c_match & state_valid;
    assign hit = |hit_now;
    assign single_now = c_single & state_valid;
    assign double_now = c_double & state_valid;

    always_comb begin
        double_way = 2'd0;
        for (int w = 3; w >= 0; w--) begin
            if (double_now[w]) begin
                double_way = 2'(w);
            end
        end
    end

    always_comb begin
        for (int w = 0; w < 4; w++) begin
            reserved_now[w] = 1'b0;
            for (int e = 0; e < 8; e++) begin
                reserved_now[w] = reserved_now[w]
                               || (entry_valid[e] && entry_reserved[e] && entry_set[e] == c_set && entry_way[e] == 2'(w));
            end
        end
    end

    assign victim_now = choose_victim(state_valid, reserved_now, victim_pointer);
    assign victim_dirty = state_valid[c_select] && (state_written[c_select] || state_checkpointed[c_select]);
    assign line_in_victim = victim_busy && victim_line == c_line;

    // The way picked in L must still be the right one; if not, the lookup is
    // retried rather than patched.
    always_comb begin
        if (hit) begin
            consistent = c_hit_lookup && hit_now[c_select];
        end else begin
            consistent = !c_hit_lookup && c_victim_found && victim_now == {1'b1, c_select};
        end
    end

    always_comb begin
        for (int e = 0; e < 8; e++) begin
            same_line[e] = entry_valid[e] && entry_tag[e] == c_tag && entry_set[e] == c_set;
        end
    end

    assign older = c_has_entry ? (entry_older[c_entry] & entry_valid) : entry_valid;
    assign older_parked = |(older & same_line & entry_parked);
    assign older_issued = |(older & same_line & entry_issued);
    assign entry_failed = c_has_entry && entry_error[c_entry];

    // Log entries leave in the order of their writes, so a write that would
    // log waits behind every older one that has not logged yet.
    assign would_log = c_write && !c_write_empty && |(hit_now & state_checkpointed & ~state_written);

    // A single tag error can hide the hit of a write that will log on its
    // replay, so a write held back while one is seen counts as a logger.
    assign may_log = would_log || (c_write && !c_write_empty && |single_now);
    assign older_logger = |(older & entry_logger & entry_valid);
    assign can_reinject = !c_scrub;

    assign free_entries = ~entry_valid;

    always_comb begin
        free_entry = 3'd0;
        for (int e = 7; e >= 0; e--) begin
            if (free_entries[e]) begin
                free_entry = 3'(e);
            end
        end
    end

    assign own_entry = c_has_entry ? c_entry : free_entry;

    // C STAGE DECISION
    logic decide_respond;
    logic decide_error;
    logic decide_write_back;
    logic decide_log;
    logic decide_free;
    logic decide_park;
    logic [2:0] decide_park_state;
    logic decide_park_wake;
    logic decide_park_response;
    logic decide_reinject;
    logic decide_scrub;
    logic decide_miss;
    logic decide_victim;
    logic decide_tag_ue;
    logic decide_epoch_write;
    logic [1:0] decide_epoch_way;
    logic decide_epoch_valid;
    logic decide_epoch_written;
    logic decide_epoch_checkpointed;
    logic decide_read_data;

    always_comb begin
        decide_respond = 1'b0;
        decide_error = 1'b0;
        decide_write_back = 1'b0;
        decide_log = 1'b0;
        decide_free = 1'b0;
        decide_park = 1'b0;
        decide_park_state = STATE_WAIT;
        decide_park_wake = 1'b0;
        decide_park_response = 1'b0;
        decide_reinject = 1'b0;
        decide_scrub = 1'b0;
        decide_miss = 1'b0;
        decide_victim = 1'b0;
        decide_tag_ue = 1'b0;
        decide_epoch_write = 1'b0;
        decide_epoch_way = c_select;
        decide_epoch_valid = 1'b0;
        decide_epoch_written = 1'b0;
        decide_epoch_checkpointed = 1'b0;
        decide_read_data = 1'b0;

        if (c_install) begin
            decide_epoch_write = 1'b1;
            decide_epoch_way = c_install_way;
            decide_epoch_valid = 1'b1;
        end else if (c_lookup) begin
            // failed fill
            if (entry_failed) begin
                if (response_full) begin
                    decide_park = 1'b1;
                    decide_park_state = STATE_FILLED;
                end else begin
                    decide_respond = 1'b1;
                    decide_error = 1'b1;
                    decide_free = 1'b1;
                end

            // same-line order
            end else if (older_parked) begin
                decide_park = 1'b1;
                decide_park_state = STATE_LINE;
            end else if (older_issued) begin
                if (can_reinject) begin
                    decide_reinject = 1'b1;
                end else begin
                    decide_park = 1'b1;
                    decide_park_state = STATE_LINE;
                end

            // uncorrectable tag
            end else if (|double_now) begin
                if (response_full) begin
                    decide_park = 1'b1;
                    decide_park_response = 1'b1;
                end else begin
                    decide_respond = 1'b1;
                    decide_error = 1'b1;
                    decide_free = c_has_entry;
                    decide_tag_ue = 1'b1;
                    decide_epoch_write = 1'b1;
                    decide_epoch_way = double_way;
                end

            // correctable tag
            end else if (|single_now) begin
                if (can_reinject && !(&track_valid)) begin
                    decide_reinject = 1'b1;
                    decide_scrub = 1'b1;
                end else begin
                    decide_park = 1'b1;
                    decide_park_wake = 1'b1;
                end

            end else if (!consistent && (hit || victim_now[2])) begin
                decide_park = 1'b1;
                decide_park_wake = 1'b1;

            // hit
            end else if (hit) begin
                if (response_full) begin
                    decide_park = 1'b1;
                    decide_park_response = 1'b1;
                end else if (would_log && older_logger) begin
                    decide_park = 1'b1;
                    decide_park_state = STATE_LINE;
                end else begin
                    decide_respond = 1'b1;
                    decide_free = c_has_entry;
                    if (!c_write) begin
                        decide_read_data = 1'b1;
                        decide_error = c_half_double;
                    end else if (c_write_refused) begin
                        decide_error = 1'b1;
                    end else if (!c_write_empty) begin
                        decide_write_back = 1'b1;
                        decide_log = state_checkpointed[c_select] && !state_written[c_select];
                        decide_epoch_write = 1'b1;
                        decide_epoch_valid = 1'b1;
                        decide_epoch_written = 1'b1;
                        decide_epoch_checkpointed = state_checkpointed[c_select];
                    end
                end

            // miss
            end else if (line_in_victim || !victim_now[2] || (victim_dirty && (victim_busy || victims_full))) begin
                decide_park = 1'b1;
            end else begin
                decide_park = 1'b1;
                decide_park_state = STATE_MISS;
                decide_miss = 1'b1;
                decide_victim = victim_dirty;
                decide_epoch_write = 1'b1;
            end
        end
    end

    assign slot_blocked = c_lookup && (c_write || c_scrub);

    assign c_valid = c_lookup;
    assign c_way = c_select;
    assign c_respond = decide_respond;
    assign c_respond_error = decide_error;
    assign c_respond_id = c_id;
    assign c_write_back = decide_write_back;
    // The capture does not wait for the refusal, which comes late; only the
    // push in W does.
    assign c_log_capture = c_lookup && c_write && hit && state_checkpointed[c_select] && !state_written[c_select];
    assign c_victim_capture = decide_victim;
    assign c_victim_line = {c_select_tag, c_set};
    assign c_victim_written = state_written[c_select] && !state_checkpointed[c_select];
    assign c_park = decide_park;
    assign c_park_entry = own_entry;

    assign staging_release = decide_respond && c_write && !decide_log;
    assign tag_ue_pulse = decide_tag_ue;
    assign lost_dirty_pulse = decide_tag_ue && (state_written[double_way] || state_checkpointed[double_way]);
    assign tag_ce_pulse = decide_scrub;
    assign data_ce_pulse = decide_read_data && c_half_single && !c_half_double;
    assign read_ue_pulse = decide_read_data && c_half_double;

    // ELIGIBILITY AND REPLAY CHOICE
    function automatic logic [7:0] find_eligible(input logic [7:0]      valid,
                                                 input logic [7:0][2:0] state,
                                                 input logic [7:0]      wake,
                                                 input logic [7:0][7:0] age,
                                                 input logic [7:0][7:0] same,
                                                 input logic [7:0]      logger);
        logic [7:0] parked;
        logic [7:0] ready;
        for (int e = 0; e < 8; e++) begin
            parked[e] = valid[e] && state[e] != STATE_ISSUED;
        end
        for (int e = 0; e < 8; e++) begin
            case (state[e])
                STATE_FILLED: ready[e] = valid[e];
                STATE_WAIT:   ready[e] = valid[e] && wake[e];
                STATE_LINE:   ready[e] = valid[e] && !(|(age[e] & same[e] & parked))
                                             && !(logger[e] && |(age[e] & logger & valid));
                default:      ready[e] = 1'b0;
            endcase
        end
        return ready;
    endfunction

    logic [7:0] eligible;
    logic [7:0] oldest_eligible;
    logic [2:0] replay_choice;

    assign eligible = find_eligible(entry_valid, entry_state, entry_wake, entry_older, entry_same_line, entry_logger);

    always_comb begin
        for (int e = 0; e < 8; e++) begin
            oldest_eligible[e] = eligible[e] && !(|(entry_older[e] & eligible));
        end
        replay_choice = 3'd0;
        for (int e = 7; e >= 0; e--) begin
            if (oldest_eligible[e]) begin
                replay_choice = 3'(e);
            end
        end
    end

    assign install_pending = fill_full && !a_install;
    assign replay_pending = |eligible;

    // A STAGE ARBITRATION
    logic accept;
    logic take_reinject;
    logic take_install;
    logic take_replay;

    assign accept = cl_req_valid && request_ready;
    assign take_reinject = decide_reinject;
    assign take_install = !take_reinject && !slot_blocked && install_pending;
    assign take_replay = !take_reinject && !slot_blocked && !install_pending && replay_pending;

    assign load_request = accept;
    assign load_reinject = take_reinject;
    assign load_replay = take_replay;
    assign replay_entry = replay_choice;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            a_lookup <= 1'b0;
            a_install <= 1'b0;
        end else begin
            a_lookup <= take_reinject || take_replay || accept;
            a_install <= take_install;
        end
    end

    always_ff @(posedge clk) begin
        if (take_reinject) begin
            a_write <= c_write;
            a_scrub <= decide_scrub;
            a_track <= free_track;
            a_has_entry <= 1'b1;
            a_entry <= own_entry;
            a_tag <= c_tag;
            a_set <= c_set;
            a_half <= c_half;
            a_id <= c_id;
        end else if (take_install) begin
            a_write <= 1'b0;
            a_scrub <= 1'b0;
            a_has_entry <= 1'b1;
            a_entry <= fill_entry;
            a_tag <= entry_tag[fill_entry];
            a_set <= entry_set[fill_entry];
            a_way <= entry_way[fill_entry];
        end else if (take_replay) begin
            a_write <= entry_write[replay_choice];
            a_scrub <= 1'b0;
            a_has_entry <= 1'b1;
            a_entry <= replay_choice;
            a_tag <= entry_tag[replay_choice];
            a_set <= entry_set[replay_choice];
            a_half <= entry_half[replay_choice];
            a_id <= entry_id[replay_choice];
        end else if (accept) begin
            a_write <= cl_req_write;
            a_scrub <= 1'b0;
            a_has_entry <= 1'b0;
            a_tag <= cl_req_addr[39:14];
            a_set <= cl_req_addr[13:6];
            a_half <= cl_req_addr[5];
            a_id <= cl_req_id;
        end
    end

    // L AND C STAGE REGISTERS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l_lookup <= 1'b0;
            l_install <= 1'b0;
            c_lookup <= 1'b0;
            c_install <= 1'b0;
        end else begin
            l_lookup <= a_lookup;
            l_install <= a_install;
            c_lookup <= l_lookup;
            c_install <= l_install;
        end
    end

    always_ff @(posedge clk) begin
        if (a_lookup || a_install) begin
            l_write <= a_write;
            l_scrub <= a_scrub;
            l_track <= a_track;
            l_has_entry <= a_has_entry;
            l_entry <= a_entry;
            l_tag <= a_tag;
            l_set <= a_set;
            l_half <= a_half;
            l_id <= a_id;
            l_way <= a_way;
        end

        if (l_install) begin
            c_set <= l_set;
            c_install_way <= l_way;
        end

        if (l_lookup) begin
            c_write <= l_write;
            c_scrub <= l_scrub;
            c_track <= l_track;
            c_has_entry <= l_has_entry;
            c_entry <= l_entry;
            c_tag <= l_tag;
            c_set <= l_set;
            c_half <= l_half;
            c_id <= l_id;
            c_match <= way_match;
            c_state_valid <= way_valid;
            c_state_written <= lookup_written;
            c_state_checkpointed <= lookup_checkpointed;
            c_hit_lookup <= |way_hit;
            c_select <= select_way;
            c_victim_found <= victim_guess[2];
            c_victim_was_valid <= way_valid[victim_guess[1:0]];
            c_select_tag <= effective_row[select_way][25:0];
            c_single <= fix_candidates;
            c_double <= row_double & ~row_override & way_valid;
            c_fix_way <= fix_way;
            c_fix_row <= corrected_row[fix_way];
        end
    end

    // W AND RETIRE STAGE REGISTERS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            w_valid <= 1'b0;
            w_write_back <= 1'b0;
            w_scrub <= 1'b0;
            w_log <= 1'b0;
            w_epoch_write <= 1'b0;
        end else begin
            w_valid <= c_lookup || c_install;
            w_write_back <= decide_write_back;
            w_scrub <= c_lookup && c_scrub;
            w_log <= decide_log;
            w_epoch_write <= decide_epoch_write;
        end
    end

    always_ff @(posedge clk) begin
        if (c_lookup || c_install) begin
            w_set <= c_set;
            w_way <= c_select;
            w_half <= c_half;
            w_track <= c_track;
            w_line <= c_line;
            w_epoch_way <= decide_epoch_way;
            w_epoch_valid <= decide_epoch_valid;
            w_epoch_written <= decide_epoch_written;
            w_epoch_checkpointed <= decide_epoch_checkpointed;
        end
    end

    assign epoch_write = w_epoch_write;
    assign epoch_write_set = w_set;
    assign epoch_write_way = w_epoch_way;
    assign epoch_write_valid = w_epoch_valid;
    assign epoch_write_written = w_epoch_written;
    assign epoch_write_checkpointed = w_epoch_checkpointed;

    assign log_push = w_log;
    assign log_line_address = w_line;

    // SCRUB TRACKING AND VICTIM POINTER
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            track_valid <= '0;
            victim_pointer <= 2'd0;
        end else begin
            for (int t = 0; t < TRACKS; t++) begin
                if (decide_scrub && free_track[t]) begin
                    track_valid[t] <= 1'b1;
                end else if (w_scrub && w_track[t]) begin
                    track_valid[t] <= 1'b0;
                end else if (a_install && track_set[t] == a_set && track_way[t] == a_way) begin
                    track_valid[t] <= 1'b0;
                end
            end

            if (decide_miss && state_valid[c_select]) begin
                victim_pointer <= victim_pointer + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int t = 0; t < TRACKS; t++) begin
            if (decide_scrub && free_track[t]) begin
                track_set[t] <= c_set;
                track_way[t] <= c_fix_way;
                track_row[t] <= c_fix_row;
            end
        end
    end

    // MISS REQUESTS
    logic       miss_valid;
    logic [7:0] miss_candidates;
    logic [2:0] miss_choice;
    logic       miss_load;

    always_comb begin
        for (int e = 0; e < 8; e++) begin
            miss_candidates[e] = entry_valid[e] && entry_state[e] == STATE_MISS && !entry_sent[e];
            fill_expect[e] = entry_valid[e] && entry_state[e] == STATE_MISS && entry_sent[e];
        end
        miss_choice = 3'd0;
        for (int e = 7; e >= 0; e--) begin
            if (miss_candidates[e]) begin
                miss_choice = 3'(e);
            end
        end
    end

    assign miss_load = !miss_valid && |miss_candidates;
    assign mu_miss_valid = miss_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            miss_valid <= 1'b0;
        end else if (miss_load) begin
            miss_valid <= 1'b1;
        end else if (mu_miss_ready) begin
            miss_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (miss_load) begin
            mu_miss_addr <= {entry_tag[miss_choice], entry_set[miss_choice]};
            mu_miss_id <= miss_choice;
        end
    end

    // MISS TABLE UPDATE
    // Events that come from ports are laid over the rest last, so that the
    // ready prediction can use the table update without them.
    logic buffer_wake;
    logic [7:0] for_response;
    logic fill_failed;

    logic [7:0]      inner_valid;
    logic [7:0][2:0] inner_state;
    logic [7:0]      inner_wake;
    logic [7:0]      next_logger;
    logic [7:0]      next_valid;
    logic [7:0][2:0] next_state;
    logic [7:0]      next_wake;
    logic [7:0][7:0] next_older;
    logic [7:0][7:0] next_same_line;

    assign buffer_wake = victim_last_taken || vict_done;

    // An entry parked at this edge already waits for what it parked on.
    always_comb begin
        for_response = entry_for_response;
        if (decide_park || decide_reinject) begin
            for_response[own_entry] = decide_park_response;
        end
    end
    assign fill_failed = fill_last_taken && fill_error;
    assign fill_err_pulse = fill_failed;

    always_comb begin
        inner_valid = entry_valid;
        inner_state = entry_state;
        inner_wake = entry_wake;
        next_logger = entry_logger;
        next_older = entry_older;
        next_same_line = entry_same_line;

        if (scrub_write || decide_free) begin
            inner_wake = '1;
        end

        if (take_install) begin
            inner_state[fill_entry] = STATE_FILLED;
        end

        if (take_replay) begin
            inner_state[replay_choice] = STATE_ISSUED;
        end

        if (decide_free) begin
            inner_valid[c_entry] = 1'b0;
        end

        if (decide_park || decide_reinject) begin
            inner_valid[own_entry] = 1'b1;
            inner_state[own_entry] = decide_reinject ? STATE_ISSUED : decide_park_state;
            next_logger[own_entry] = may_log;
            inner_wake[own_entry] = decide_park_wake || scrub_write || decide_free;
            if (!c_has_entry) begin
                for (int f = 0; f < 8; f++) begin
                    next_older[own_entry][f] = entry_valid[f];
                    next_older[f][own_entry] = 1'b0;
                    next_same_line[own_entry][f] = same_line[f];
                    next_same_line[f][own_entry] = same_line[f];
                end
            end
        end

        if (!rst_n) begin
            inner_valid = '0;
        end
    end

    // A failed fill also releases every request parked behind it on the line.
    always_comb begin
        next_valid = inner_valid;
        next_state = inner_state;
        next_wake = inner_wake;
        for (int e = 0; e < 8; e++) begin
            if (for_response[e] ? response_pop : buffer_wake) begin
                next_wake[e] = 1'b1;
            end
            if (fill_failed && entry_valid[e] && entry_same_line[fill_entry][e] && entry_state[e] == STATE_LINE
                && !(take_replay && replay_choice == 3'(e))) begin
                next_state[e] = STATE_FILLED;
            end
        end
        if (fill_failed) begin
            next_state[fill_entry] = STATE_FILLED;
        end
    end

    always_ff @(posedge clk) begin
        entry_valid <= next_valid;
        entry_state <= next_state;
        entry_wake <= next_wake;
        entry_older <= next_older;
        entry_same_line <= next_same_line;
        entry_logger <= next_logger;
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < 8; e++) begin
            if (fill_failed && entry_valid[e] && entry_same_line[fill_entry][e] && entry_state[e] == STATE_LINE) begin
                entry_error[e] <= 1'b1;
            end
        end

        if (miss_load) begin
            entry_sent[miss_choice] <= 1'b1;
        end

        if (fill_failed) begin
            entry_error[fill_entry] <= 1'b1;
        end

        if (decide_park || decide_reinject) begin
            entry_for_response[own_entry] <= decide_park_response;
            entry_tag[own_entry] <= c_tag;
            entry_set[own_entry] <= c_set;
            entry_half[own_entry] <= c_half;
            entry_write[own_entry] <= c_write;
            entry_id[own_entry] <= c_id;
            if (!c_has_entry) begin
                entry_error[own_entry] <= 1'b0;
                entry_reserved[own_entry] <= 1'b0;
            end
            if (decide_miss) begin
                entry_reserved[own_entry] <= 1'b1;
                entry_way[own_entry] <= c_select;
                entry_sent[own_entry] <= 1'b0;
            end
        end
    end

    // COUNTS AND READY PREDICTION
    // The ready leaves a register, so everything that can take the slot at the
    // next edge is worked out here from the state that edge will load.
    logic [3:0] valid_count;
    logic [3:0] next_valid_count;
    logic       next_a_lookup;
    logic [7:0] next_eligible;
    logic [7:0] waiting;
    logic [7:0] lookup_same_line;
    logic       next_fill_full;

    always_comb begin
        valid_count = '0;
        next_valid_count = '0;
        for (int e = 0; e < 8; e++) begin
            valid_count = valid_count + 4'(entry_valid[e]);
            next_valid_count = next_valid_count + 4'(next_valid[e]);
            lookup_same_line[e] = entry_valid[e] && entry_tag[e] == l_tag && entry_set[e] == l_set;
            waiting[e] = inner_valid[e] && inner_state[e] == STATE_WAIT && !inner_wake[e]
                      && (for_response[e] ? response_pop : buffer_wake);
        end
    end

    assign next_eligible = find_eligible(inner_valid, inner_state, inner_wake, next_older, next_same_line, next_logger);
    assign next_a_lookup = take_reinject || take_replay || accept;
    assign next_fill_full = (fill_last_taken && !fill_error) || (fill_full && !a_install);

    assign table_used = valid_count;
    assign next_table_used = next_valid_count;
    assign next_entryless = 2'(accept) + 2'(a_lookup && !a_has_entry) + 2'(l_lookup && !l_has_entry);
    assign next_responders = 2'(next_a_lookup) + 2'(a_lookup) + 2'(l_lookup);
    assign next_slot_blocked = l_lookup && (l_write || l_scrub);
    assign next_install_pending = next_fill_full && !take_install;
    assign next_replay_pending = |next_eligible || fill_failed || |waiting;
    assign next_reinject_possible = l_lookup && (|fix_candidates || |lookup_same_line
                                              || (decide_reinject && l_tag == c_tag && l_set == c_set));
    assign install_next = take_install;

    assign pipeline_empty = !a_lookup && !a_install && !l_lookup && !l_install && !c_lookup && !c_install && !w_valid;
    assign pipe_busy = !pipeline_empty || |entry_valid || miss_valid || fill_full || |track_valid;

    // LOG ORDER CHECK
    // Every request takes a number at acceptance and carries it through the
    // stages and the table. Only the assertion reads these registers.
    logic [15:0]      request_number;
    logic [15:0]      a_number;
    logic [15:0]      l_number;
    logic [15:0]      c_number;
    logic [15:0]      w_number;
    logic [7:0][15:0] entry_number;
    logic [15:0]      logged_number;
    logic             logged_any;
    logic [15:0]      number_step;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_number <= '0;
            logged_any <= 1'b0;
        end else begin
            if (accept) begin
                request_number <= request_number + 16'd1;
            end
            if (w_log) begin
                logged_any <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take_reinject) begin
            a_number <= c_number;
        end else if (take_replay) begin
            a_number <= entry_number[replay_choice];
        end else if (accept) begin
            a_number <= request_number;
        end

        if (a_lookup) begin
            l_number <= a_number;
        end

        if (l_lookup) begin
            c_number <= l_number;
        end

        if (c_lookup) begin
            w_number <= c_number;
        end

        if (decide_park || decide_reinject) begin
            entry_number[own_entry] <= c_number;
        end

        if (w_log) begin
            logged_number <= w_number;
        end
    end

    // The numbers wrap, so a push counts as in order when it lies less than
    // 32,768 requests after the one before.
    assign number_step = w_number - logged_number;

    // ASSERTIONS
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(w_log && logged_any && (number_step == 16'd0 || number_step[15])));
            assert (!(c_lookup && !c_has_entry && (decide_park || decide_reinject) && entry_valid[free_entry]));
            assert (!(take_install && take_replay));
            assert (!(accept && (take_reinject || install_pending || replay_pending || slot_blocked)));
            assert (!(a_install && w_write_back));
        end
    end

endmodule
