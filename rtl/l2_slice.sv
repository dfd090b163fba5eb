// Checkpoint-epoch L2 tag and data slice of 64 KB.
module l2_slice (
    // CLOCKS, RESETS AND TEST
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [18:0]  scan_in,           // read once the chains are stitched
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [18:0]  scan_out,

    // CLUSTER
    input  logic         cl_req_valid,
    output logic         cl_req_ready,
    input  logic         cl_req_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [39:0]  cl_req_addr,       // bits 4:0 are ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [255:0] cl_req_data,
    input  logic [31:0]  cl_req_strb,
    input  logic [5:0]   cl_req_id,
    output logic         cl_rsp_valid,
    input  logic         cl_rsp_ready,
    output logic [255:0] cl_rsp_data,
    output logic [5:0]   cl_rsp_id,
    output logic         cl_rsp_write,
    output logic         cl_rsp_err,

    // MISS UNIT
    output logic         mu_miss_valid,
    input  logic         mu_miss_ready,
    output logic [33:0]  mu_miss_addr,
    output logic [2:0]   mu_miss_id,
    input  logic         mu_fill_valid,
    output logic         mu_fill_ready,
    input  logic [255:0] mu_fill_data,
    input  logic [2:0]   mu_fill_id,
    input  logic         mu_fill_last,
    input  logic         mu_fill_err,
    output logic         mu_vict_valid,
    input  logic         mu_vict_ready,
    output logic [33:0]  mu_vict_addr,
    output logic [255:0] mu_vict_data,
    output logic         mu_vict_last,
    output logic         mu_vict_written,
    input  logic         mu_vict_done,

    // LOG AXI4 WRITE MASTER
    output logic         log_awvalid,
    input  logic         log_awready,
    output logic [3:0]   log_awid,
    output logic [39:0]  log_awaddr,
    output logic [7:0]   log_awlen,
    output logic [2:0]   log_awsize,
    output logic [1:0]   log_awburst,
    output logic         log_awlock,
    output logic [3:0]   log_awcache,
    output logic [2:0]   log_awprot,
    output logic         log_wvalid,
    input  logic         log_wready,
    output logic [255:0] log_wdata,
    output logic [31:0]  log_wstrb,
    output logic         log_wlast,
    input  logic         log_bvalid,
    output logic         log_bready,
    input  logic [3:0]   log_bid,
    input  logic [1:0]   log_bresp,

    // EPOCH CONTROL
    input  logic         ep_req_valid,
    output logic         ep_req_ready,
    input  logic         ep_req_rollback,
    output logic [15:0]  ep_epoch,
    input  logic         ep_restore_done,

    // REGISTER RING
    input  logic         ring_in_valid,
    input  logic [63:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [63:0]  ring_out_data
);

    assign scan_out = '0;

    // CLOCKS
    logic clk_req;
    logic clk_data;
    logic clk_epoch;
    logic clk_log;
    logic clk_buf;
    logic clk_macro;
    logic clk_free;

    logic pipe_busy;                        // an op in a stage or the miss table
    logic macro_active;
    logic buffer_active;
    logic epoch_write;
    logic epoch_close;
    logic epoch_rollback;
    logic log_push;
    logic log_empty;
    logic log_err_pulse;
    logic reset_tail;                       // rst_n was low at the last edge
    logic gates_forced;

    // The first edge that samples rst_n high loads the non-reset values of
    // the handshake flops, so every gate stays open for that edge as well.
    always_ff @(posedge clk_free) begin
        reset_tail <= !rst_n;
    end

    assign gates_forced = !rst_n || reset_tail;

    clock_gate u_cg_req (
        .clk         (clk),
        .enable      (gates_forced || cl_req_valid || pipe_busy),
        .test_enable (scan_en),
        .gated_clk   (clk_req)
    );

    clock_gate u_cg_data (
        .clk         (clk),
        .enable      (gates_forced || cl_req_valid || pipe_busy),
        .test_enable (scan_en),
        .gated_clk   (clk_data)
    );

    clock_gate u_cg_epoch (
        .clk         (clk),
        .enable      (gates_forced || epoch_write || epoch_close || epoch_rollback),
        .test_enable (scan_en),
        .gated_clk   (clk_epoch)
    );

    // The error pulse of the last write response falls one edge after the
    // queue empties, so that edge is clocked too.
    clock_gate u_cg_log (
        .clk         (clk),
        .enable      (gates_forced || log_push || !log_empty || log_err_pulse),
        .test_enable (scan_en),
        .gated_clk   (clk_log)
    );

    clock_gate u_cg_buf (
        .clk         (clk),
        .enable      (gates_forced || mu_fill_valid || buffer_active),
        .test_enable (scan_en),
        .gated_clk   (clk_buf)
    );

    clock_gate u_cg_macro (
        .clk         (clk),
        .enable      (gates_forced || macro_active),
        .test_enable (scan_en),
        .gated_clk   (clk_macro)
    );

    clock_gate u_cg_free (
        .clk         (clk),
        .enable      (1'b1),
        .test_enable (scan_en),
        .gated_clk   (clk_free)
    );

    // REQUEST AND TAG PIPELINE
    logic         next_slot_blocked;
    logic         next_reinject_possible;
    logic         next_install_pending;
    logic         next_replay_pending;
    logic [3:0]   table_used;
    logic [3:0]   next_table_used;
    logic [1:0]   next_entryless;
    logic [1:0]   next_responders;
    logic         pipeline_empty;
    logic         staging_release;
    logic         victims_full;

    logic         load_request;
    logic         load_reinject;
    logic         load_replay;
    logic [2:0]   replay_entry;
    logic         array_read;
    logic         array_install;
    logic         install_next;
    logic [1:0]   install_way;
    logic [7:0]   array_set;
    logic         l_valid;
    logic [3:0]   l_select;
    logic         c_valid;
    logic [7:0]   c_set;
    logic [1:0]   c_way;
    logic         c_half;
    logic         c_write;
    logic         c_half_single;
    logic         c_half_double;
    logic         c_write_refused;
    logic         c_write_empty;
    logic         c_write_back;
    logic         c_log_capture;
    logic         c_victim_capture;
    logic [33:0]  c_victim_line;
    logic         c_victim_written;
    logic         c_park;
    logic [2:0]   c_park_entry;
    logic         c_respond;
    logic         c_respond_error;
    logic [5:0]   c_respond_id;
    logic         w_write_back;
    logic [7:0]   w_set;
    logic [1:0]   w_way;
    logic         w_half;
    logic [7:0]   l_set;
    logic [1:0]   l_way_select;
    logic [33:0]  log_line_address;

    logic [7:0]   epoch_read_set;
    logic [3:0]   epoch_read_valid;
    logic [3:0]   epoch_read_written;
    logic [3:0]   epoch_read_checkpointed;
    logic [7:0]   epoch_write_set;
    logic [1:0]   epoch_write_way;
    logic         epoch_write_valid;
    logic         epoch_write_written;
    logic         epoch_write_checkpointed;

    logic [7:0]   fill_expect;
    logic         fill_full;
    logic [2:0]   fill_entry;
    logic         fill_last_taken;
    logic         fill_error;
    logic         fill_idle;
    logic         victim_busy;
    logic         victim_last_taken;
    logic         response_pop;
    logic [2:0]   response_used;

    logic [2:0]   forward_half0;
    logic [2:0]   forward_half1;
    logic [2:0]   forward_check;

    logic [19:0]  log_base;
    logic [1:0]   inject_target;
    logic         inject_double;
    logic         inject_armed;
    logic [7:0]   inject_bit;
    logic         inject_used_tag;
    logic         inject_used_data;
    logic         tag_ce_pulse;
    logic         tag_ue_pulse;
    logic         data_ce_pulse;
    logic         data_ue_pulse;
    logic         read_ue_pulse;
    logic         victim_ue_pulse;
    logic         lost_dirty_pulse;
    logic         fill_err_pulse;
    logic         stop_pending;
    logic         restore_wait;
    logic [6:0]   log_used;

    logic [255:0] c_response_data;
    logic [511:0] log_line;
    logic [63:0]  log_check;

    tag_pipe u_tag_pipe (
        .clk                      (clk_req),
        .clk_macro                (clk_macro),
        .rst_n                    (rst_n),
        .cl_req_valid             (cl_req_valid),
        .cl_req_write             (cl_req_write),
        .cl_req_addr              (cl_req_addr[39:5]),
        .cl_req_id                (cl_req_id),
        .request_ready            (cl_req_ready),
        .pipe_busy                (pipe_busy),
        .macro_active             (macro_active),
        .next_slot_blocked        (next_slot_blocked),
        .next_reinject_possible   (next_reinject_possible),
        .next_install_pending     (next_install_pending),
        .next_replay_pending      (next_replay_pending),
        .table_used               (table_used),
        .next_table_used          (next_table_used),
        .next_entryless           (next_entryless),
        .next_responders          (next_responders),
        .pipeline_empty           (pipeline_empty),
        .staging_release          (staging_release),
        .victims_full             (victims_full),
        .response_full            (response_used[2]),
        .install_next             (install_next),
        .load_request             (load_request),
        .load_reinject            (load_reinject),
        .load_replay              (load_replay),
        .replay_entry             (replay_entry),
        .array_read               (array_read),
        .array_install            (array_install),
        .install_way              (install_way),
        .array_set                (array_set),
        .l_valid                  (l_valid),
        .l_select                 (l_select),
        .c_valid                  (c_valid),
        .c_set                    (c_set),
        .c_way                    (c_way),
        .c_half                   (c_half),
        .c_write                  (c_write),
        .c_half_single            (c_half_single),
        .c_half_double            (c_half_double),
        .c_write_refused          (c_write_refused),
        .c_write_empty            (c_write_empty),
        .c_write_back             (c_write_back),
        .c_log_capture            (c_log_capture),
        .c_victim_capture         (c_victim_capture),
        .c_victim_line            (c_victim_line),
        .c_victim_written         (c_victim_written),
        .c_park                   (c_park),
        .c_park_entry             (c_park_entry),
        .c_respond                (c_respond),
        .c_respond_error          (c_respond_error),
        .c_respond_id             (c_respond_id),
        .w_write_back             (w_write_back),
        .w_set                    (w_set),
        .w_way                    (w_way),
        .w_half                   (w_half),
        .l_set                    (l_set),
        .l_way_select             (l_way_select),
        .log_push                 (log_push),
        .log_line_address         (log_line_address),
        .epoch_read_set           (epoch_read_set),
        .epoch_read_valid         (epoch_read_valid),
        .epoch_read_written       (epoch_read_written),
        .epoch_read_checkpointed  (epoch_read_checkpointed),
        .epoch_write              (epoch_write),
        .epoch_write_set          (epoch_write_set),
        .epoch_write_way          (epoch_write_way),
        .epoch_write_valid        (epoch_write_valid),
        .epoch_write_written      (epoch_write_written),
        .epoch_write_checkpointed (epoch_write_checkpointed),
        .mu_miss_valid            (mu_miss_valid),
        .mu_miss_ready            (mu_miss_ready),
        .mu_miss_addr             (mu_miss_addr),
        .mu_miss_id               (mu_miss_id),
        .fill_expect              (fill_expect),
        .fill_full                (fill_full),
        .fill_entry               (fill_entry),
        .fill_last_taken          (fill_last_taken),
        .fill_error               (fill_error),
        .victim_busy              (victim_busy),
        .victim_line              (mu_vict_addr),
        .victim_last_taken        (victim_last_taken),
        .vict_done                (mu_vict_done),
        .response_pop             (response_pop),
        .inject_target            (inject_target),
        .inject_double            (inject_double),
        .inject_armed             (inject_armed),
        .inject_bit               (inject_bit),
        .inject_used              (inject_used_tag),
        .tag_ce_pulse             (tag_ce_pulse),
        .tag_ue_pulse             (tag_ue_pulse),
        .lost_dirty_pulse         (lost_dirty_pulse),
        .fill_err_pulse           (fill_err_pulse),
        .data_ce_pulse            (data_ce_pulse),
        .read_ue_pulse            (read_ue_pulse)
    );

    // DATA PATH
    data_banks u_data_banks (
        .clk                (clk_data),
        .clk_buf            (clk_buf),
        .clk_macro          (clk_macro),
        .rst_n              (rst_n),
        .cl_req_data        (cl_req_data),
        .cl_req_strb        (cl_req_strb),
        .load_request       (load_request),
        .load_reinject      (load_reinject),
        .load_replay        (load_replay),
        .replay_entry       (replay_entry),
        .array_read         (array_read),
        .array_install      (array_install),
        .install_next       (install_next),
        .install_way        (install_way),
        .array_set          (array_set),
        .l_valid            (l_valid),
        .l_select           (l_select),
        .c_valid            (c_valid),
        .c_half             (c_half),
        .c_write            (c_write),
        .forward_half0      (forward_half0),
        .forward_half1      (forward_half1),
        .forward_check      (forward_check),
        .c_half_single      (c_half_single),
        .c_half_double      (c_half_double),
        .c_write_refused    (c_write_refused),
        .c_write_empty      (c_write_empty),
        .c_log_capture      (c_log_capture),
        .c_victim_capture   (c_victim_capture),
        .c_victim_line      (c_victim_line),
        .c_victim_written   (c_victim_written),
        .c_park             (c_park),
        .c_park_entry       (c_park_entry),
        .c_response_data    (c_response_data),
        .w_write_back       (w_write_back),
        .w_way              (w_way),
        .w_half             (w_half),
        .log_line           (log_line),
        .log_check          (log_check),
        .buffer_active      (buffer_active),
        .mu_fill_valid      (mu_fill_valid),
        .mu_fill_ready      (mu_fill_ready),
        .mu_fill_data       (mu_fill_data),
        .mu_fill_id         (mu_fill_id),
        .mu_fill_last       (mu_fill_last),
        .mu_fill_err        (mu_fill_err),
        .fill_expect        (fill_expect),
        .fill_full          (fill_full),
        .fill_entry         (fill_entry),
        .fill_last_taken    (fill_last_taken),
        .fill_error         (fill_error),
        .fill_idle          (fill_idle),
        .mu_vict_valid      (mu_vict_valid),
        .mu_vict_ready      (mu_vict_ready),
        .mu_vict_addr       (mu_vict_addr),
        .mu_vict_data       (mu_vict_data),
        .mu_vict_last       (mu_vict_last),
        .mu_vict_written    (mu_vict_written),
        .victim_busy        (victim_busy),
        .victim_last_taken  (victim_last_taken),
        .inject_target      (inject_target),
        .inject_double      (inject_double),
        .inject_armed       (inject_armed),
        .inject_bit         (inject_bit),
        .inject_used        (inject_used_data),
        .victim_ue_pulse    (victim_ue_pulse)
    );

    // RESPONSES
    response_queue u_response_queue (
        .clk          (clk_free),
        .rst_n        (rst_n),
        .push         (c_respond),
        .push_data    (c_response_data),
        .push_id      (c_respond_id),
        .push_write   (c_write),
        .push_error   (c_respond_error),
        .used         (response_used),
        .pop          (response_pop),
        .cl_rsp_valid (cl_rsp_valid),
        .cl_rsp_ready (cl_rsp_ready),
        .cl_rsp_data  (cl_rsp_data),
        .cl_rsp_id    (cl_rsp_id),
        .cl_rsp_write (cl_rsp_write),
        .cl_rsp_err   (cl_rsp_err)
    );

    // HAZARDS, CREDITS AND EPOCH SEQUENCING
    hazard_ctrl u_hazard_ctrl (
        .clk                  (clk_free),
        .rst_n                (rst_n),
        .cl_req_valid         (cl_req_valid),
        .cl_req_write         (cl_req_write),
        .cl_req_ready           (cl_req_ready),
        .next_slot_blocked      (next_slot_blocked),
        .next_reinject_possible (next_reinject_possible),
        .next_install_pending   (next_install_pending),
        .next_replay_pending    (next_replay_pending),
        .table_used             (table_used),
        .next_table_used        (next_table_used),
        .next_entryless         (next_entryless),
        .next_responders        (next_responders),
        .response_used          (response_used),
        .response_push          (c_respond),
        .response_pop           (response_pop),
        .log_used             (log_used),
        .log_empty            (log_empty),
        .staging_release      (staging_release),
        .log_push             (log_push),
        .pipeline_empty       (pipeline_empty),
        .fill_idle            (fill_idle),
        .victim_busy          (victim_busy),
        .victim_last_taken    (victim_last_taken),
        .vict_done            (mu_vict_done),
        .victims_full         (victims_full),
        .l_valid                (l_valid),
        .l_set                  (l_set),
        .l_way_select           (l_way_select),
        .c_write_back           (c_write_back),
        .c_set                  (c_set),
        .c_way                  (c_way),
        .c_half                 (c_half),
        .w_write_back           (w_write_back),
        .w_set                  (w_set),
        .w_way                  (w_way),
        .w_half                 (w_half),
        .forward_half0        (forward_half0),
        .forward_half1        (forward_half1),
        .forward_check        (forward_check),
        .ep_req_valid         (ep_req_valid),
        .ep_req_rollback      (ep_req_rollback),
        .ep_req_ready         (ep_req_ready),
        .ep_epoch             (ep_epoch),
        .ep_restore_done      (ep_restore_done),
        .epoch_close          (epoch_close),
        .epoch_rollback       (epoch_rollback),
        .stop_pending         (stop_pending),
        .restore_wait         (restore_wait)
    );

    // LINE STATE
    epoch_state u_epoch_state (
        .clk             (clk_epoch),
        .rst_n           (rst_n),
        .rd_set          (epoch_read_set),
        .rd_valid        (epoch_read_valid),
        .rd_written      (epoch_read_written),
        .rd_checkpointed (epoch_read_checkpointed),
        .wr_en           (epoch_write),
        .wr_set          (epoch_write_set),
        .wr_way          (epoch_write_way),
        .wr_valid        (epoch_write_valid),
        .wr_written      (epoch_write_written),
        .wr_checkpointed (epoch_write_checkpointed),
        .close           (epoch_close),
        .rollback        (epoch_rollback)
    );

    // LOG STAGING
    log_queue u_log_queue (
        .clk            (clk_log),
        .rst_n          (rst_n),
        .push           (log_push),
        .push_line      (log_line),
        .push_check     (log_check),
        .push_line_addr (log_line_address),
        .push_epoch     (ep_epoch),
        .used           (log_used),
        .empty          (log_empty),
        .log_base       (log_base),
        .log_err_pulse  (log_err_pulse),
        .log_awvalid    (log_awvalid),
        .log_awready    (log_awready),
        .log_awid       (log_awid),
        .log_awaddr     (log_awaddr),
        .log_awlen      (log_awlen),
        .log_awsize     (log_awsize),
        .log_awburst    (log_awburst),
        .log_awlock     (log_awlock),
        .log_awcache    (log_awcache),
        .log_awprot     (log_awprot),
        .log_wvalid     (log_wvalid),
        .log_wready     (log_wready),
        .log_wdata      (log_wdata),
        .log_wstrb      (log_wstrb),
        .log_wlast      (log_wlast),
        .log_bvalid     (log_bvalid),
        .log_bready     (log_bready),
        .log_bid        (log_bid),
        .log_bresp      (log_bresp)
    );

    // REGISTER RING
    // A read and a victim capture never come from the same lookup, so one
    // pulse line carries both uncorrectable data counts.
    assign data_ue_pulse = read_ue_pulse || victim_ue_pulse;

    ring_node u_ring_node (
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .ring_in_valid    (ring_in_valid),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_out_valid),
        .ring_out_data    (ring_out_data),
        .clk              (clk_free),
        .rst_n            (rst_n),
        .log_base         (log_base),
        .inject_target    (inject_target),
        .inject_double    (inject_double),
        .inject_armed     (inject_armed),
        .inject_bit       (inject_bit),
        .inject_used      (inject_used_tag || inject_used_data),
        .tag_ce_pulse     (tag_ce_pulse),
        .tag_ue_pulse     (tag_ue_pulse),
        .data_ce_pulse    (data_ce_pulse),
        .data_ue_pulse    (data_ue_pulse),
        .lost_dirty_pulse (lost_dirty_pulse),
        .log_err_pulse    (log_err_pulse),
        .fill_err_pulse   (fill_err_pulse),
        .stop_pending     (stop_pending),
        .restore_wait     (restore_wait),
        .staging_used     (log_used),
        .miss_used        (table_used),
        .epoch            (ep_epoch)
    );

endmodule
