// Request credits, forwarding selects and close or rollback sequencing.
module hazard_ctrl (
    input  logic        clk,
    input  logic        rst_n,

    // ACCEPTANCE
    input  logic        cl_req_valid,
    input  logic        cl_req_write,
    output logic        cl_req_ready,
    input  logic        next_slot_blocked,
    input  logic        next_reinject_possible,
    input  logic        next_install_pending,
    input  logic        next_replay_pending,

    // CREDITS
    input  logic [3:0]  table_used,
    input  logic [3:0]  next_table_used,
    input  logic [1:0]  next_entryless,
    input  logic [1:0]  next_responders,
    input  logic [2:0]  response_used,
    input  logic        response_push,
    input  logic        response_pop,
    input  logic [6:0]  log_used,
    input  logic        log_empty,
    input  logic        staging_release,
    input  logic        log_push,

    // DRAIN
    input  logic        pipeline_empty,
    input  logic        fill_idle,
    input  logic        victim_busy,
    input  logic        victim_last_taken,
    input  logic        vict_done,
    output logic        victims_full,

    // FORWARDING
    input  logic        l_valid,
    input  logic [7:0]  l_set,
    input  logic [1:0]  l_way_select,
    input  logic        c_write_back,
    input  logic [7:0]  c_set,
    input  logic [1:0]  c_way,
    input  logic        c_half,
    input  logic        w_write_back,
    input  logic [7:0]  w_set,
    input  logic [1:0]  w_way,
    input  logic        w_half,
    output logic [2:0]  forward_half0,
    output logic [2:0]  forward_half1,
    output logic [2:0]  forward_check,

    // EPOCH CONTROL
    input  logic        ep_req_valid,
    input  logic        ep_req_rollback,
    output logic        ep_req_ready,
    output logic [15:0] ep_epoch,
    input  logic        ep_restore_done,
    output logic        epoch_close,
    output logic        epoch_rollback,
    output logic        stop_pending,
    output logic        restore_wait
);

    // STAGING RESERVATION
    // Every accepted write holds a staging entry until it completes without
    // a log push, or until its push turns the reservation into a used entry.
    logic [6:0] staging_reserved;
    logic [6:0] next_staging_reserved;
    logic       write_accepted;

    assign write_accepted = cl_req_valid && cl_req_ready && cl_req_write;
    assign next_staging_reserved = staging_reserved + 7'(write_accepted) - 7'(staging_release) - 7'(log_push);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            staging_reserved <= '0;
        end else begin
            staging_reserved <= next_staging_reserved;
        end
    end

    // OUTSTANDING VICTIMS
    logic [3:0] victim_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            victim_count <= '0;
        end else begin
            victim_count <= victim_count + 4'(victim_last_taken) - 4'(vict_done);
        end
    end

    assign victims_full = victim_count == 4'd15;

    // CLOSE AND ROLLBACK
    logic apply_rollback;
    logic drained;
    logic next_stop_pending;
    logic next_apply;
    logic next_restore_wait;

    assign drained = pipeline_empty && table_used == 4'd0 && fill_idle && !victim_busy && victim_count == 4'd0
                  && (!ep_req_rollback || log_empty);

    assign next_stop_pending = ep_req_valid && !ep_req_ready;
    assign next_apply = stop_pending && !ep_req_ready && drained;
    assign next_restore_wait = (restore_wait && !ep_restore_done) || (ep_req_ready && apply_rollback);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stop_pending <= 1'b0;
            ep_req_ready <= 1'b0;
            restore_wait <= 1'b0;
            ep_epoch <= '0;
        end else begin
            stop_pending <= next_stop_pending;
            ep_req_ready <= next_apply;
            restore_wait <= next_restore_wait;
            if (ep_req_ready && !apply_rollback) begin
                ep_epoch <= ep_epoch + 16'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (next_apply) begin
            apply_rollback <= ep_req_rollback;
        end
    end

    assign epoch_close = ep_req_ready && !apply_rollback;
    assign epoch_rollback = ep_req_ready && apply_rollback;

    // READY
    // The ready is a register, loaded from the state that the same edge loads
    // everywhere else, so a request never waits on its own valid or payload.
    // Staging releases are left out of it because they hang on the late write
    // refusal, which costs at most one entry for one cycle.
    logic [4:0] miss_demand;
    logic [3:0] response_demand;
    logic [7:0] staging_demand;
    logic       credits_ok;
    logic [2:0] next_response_used;

    assign next_response_used = response_used + 3'(response_push) - 3'(response_pop);
    assign miss_demand = 5'(next_table_used) + 5'(next_entryless);
    assign response_demand = 4'(next_response_used) + 4'(next_responders);
    assign staging_demand = 8'(log_used) + 8'(log_push) + 8'(staging_reserved) + 8'(write_accepted);
    assign credits_ok = miss_demand < 5'd8 && response_demand <= 4'd4 && staging_demand < 8'd64;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cl_req_ready <= 1'b0;
        end else begin
            cl_req_ready <= credits_ok && !next_slot_blocked && !next_reinject_possible && !next_install_pending
                         && !next_replay_pending && !next_stop_pending && !next_apply && !next_restore_wait;
        end
    end

    // FORWARDING SELECTS
    // Matched while the younger lookup is still in L, against the ops that
    // will then stand one and two ahead of it, so that the C stage gets its
    // mux selects from flops.
    logic one_ahead;
    logic two_ahead;

    assign one_ahead = l_valid && c_write_back && c_set == l_set && c_way == l_way_select;
    assign two_ahead = l_valid && w_write_back && w_set == l_set && w_way == l_way_select;

    // One-hot selects, the nearer write winning, so the mux is a single
    // and-or level.
    logic one_half0;
    logic one_half1;
    logic two_half0;
    logic two_half1;

    assign one_half0 = one_ahead && !c_half;
    assign one_half1 = one_ahead && c_half;
    assign two_half0 = two_ahead && !w_half && !one_half0;
    assign two_half1 = two_ahead && w_half && !one_half1;

    always_ff @(posedge clk) begin
        forward_half0 <= {two_half0, one_half0, !one_half0 && !two_half0};
        forward_half1 <= {two_half1, one_half1, !one_half1 && !two_half1};
        forward_check <= {two_ahead && !one_ahead, one_ahead, !one_ahead && !two_ahead};
    end

    // ASSERTIONS
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(victim_last_taken && victims_full && !vict_done));
            assert (!(log_push && log_used == 7'd64));
            assert (!(ep_req_ready && !pipeline_empty));
        end
    end

endmodule
