`timescale 1ns/1ps
module xprop_tb;

    localparam int CONTROLS = 15;
    localparam int CHECKED_CYCLES = 200;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ring_clk = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         scan_en = 1'b0;
    logic [18:0]  scan_in = 'x;
    wire  [18:0]  scan_out;

    logic         cl_req_valid = 1'b0;
    wire          cl_req_ready;
    logic         cl_req_write = 'x;
    logic [39:0]  cl_req_addr = 'x;
    logic [255:0] cl_req_data = 'x;
    logic [31:0]  cl_req_strb = 'x;
    logic [5:0]   cl_req_id = 'x;
    wire          cl_rsp_valid;
    logic         cl_rsp_ready = 1'b1;
    wire  [255:0] cl_rsp_data;
    wire  [5:0]   cl_rsp_id;
    wire          cl_rsp_write;
    wire          cl_rsp_err;

    wire          mu_miss_valid;
    logic         mu_miss_ready = 1'b1;
    wire  [33:0]  mu_miss_addr;
    wire  [2:0]   mu_miss_id;
    logic         mu_fill_valid = 1'b0;
    wire          mu_fill_ready;
    logic [255:0] mu_fill_data = 'x;
    logic [2:0]   mu_fill_id = 'x;
    logic         mu_fill_last = 'x;
    logic         mu_fill_err = 'x;
    wire          mu_vict_valid;
    logic         mu_vict_ready = 1'b1;
    wire  [33:0]  mu_vict_addr;
    wire  [255:0] mu_vict_data;
    wire          mu_vict_last;
    wire          mu_vict_written;
    logic         mu_vict_done = 1'b0;

    wire          log_awvalid;
    logic         log_awready = 1'b1;
    wire  [3:0]   log_awid;
    wire  [39:0]  log_awaddr;
    wire  [7:0]   log_awlen;
    wire  [2:0]   log_awsize;
    wire  [1:0]   log_awburst;
    wire          log_awlock;
    wire  [3:0]   log_awcache;
    wire  [2:0]   log_awprot;
    wire          log_wvalid;
    logic         log_wready = 1'b1;
    wire  [255:0] log_wdata;
    wire  [31:0]  log_wstrb;
    wire          log_wlast;
    logic         log_bvalid = 1'b0;
    wire          log_bready;
    logic [3:0]   log_bid = 'x;
    logic [1:0]   log_bresp = 'x;

    logic         ep_req_valid = 1'b0;
    wire          ep_req_ready;
    logic         ep_req_rollback = 'x;
    wire  [15:0]  ep_epoch;
    logic         ep_restore_done = 1'b0;

    logic         ring_in_valid = 1'b0;
    logic [63:0]  ring_in_data = 'x;
    wire          ring_out_valid;
    wire  [63:0]  ring_out_data;

    l2_slice dut (.*);

    // Bit i of the vector is names[i].
    wire [CONTROLS-1:0] controls = {
        ring_out_valid, ep_req_ready, log_bready, log_wlast, log_wvalid,
        log_awvalid, mu_vict_written, mu_vict_last, mu_vict_valid, mu_fill_ready,
        mu_miss_valid, cl_rsp_err, cl_rsp_write, cl_rsp_valid, cl_req_ready
    };
    string names [CONTROLS] = '{
        "cl_req_ready", "cl_rsp_valid", "cl_rsp_write", "cl_rsp_err", "mu_miss_valid",
        "mu_fill_ready", "mu_vict_valid", "mu_vict_last", "mu_vict_written", "log_awvalid",
        "log_wvalid", "log_wlast", "log_bready", "ep_req_ready", "ring_out_valid"
    };

    int rst_cycles = 40;
    int ring_rst_cycles = 4;
    int unknown [CONTROLS];
    int failures = 0;

    always #0.625 clk = ~clk;

    // The ring clock starts at an odd offset, so its edges never meet clk's.
    initial begin
        #3.1;
        forever #5 ring_clk = ~ring_clk;
    end

    initial begin
        void'($value$plusargs("rst_cycles=%d", rst_cycles));
        repeat (rst_cycles) @(posedge clk);
        #0.1 rst_n = 1'b1;
    end

    initial begin
        void'($value$plusargs("ring_rst_cycles=%d", ring_rst_cycles));
        repeat (ring_rst_cycles) @(posedge ring_clk);
        #0.1 ring_rst_n = 1'b1;
    end

    initial begin
        wait (rst_n && ring_rst_n);
        repeat (CHECKED_CYCLES) begin
            @(negedge clk);
            for (int i = 0; i < CONTROLS; i++)
                if ($isunknown(controls[i])) unknown[i]++;
        end
        for (int i = 0; i < CONTROLS; i++) begin
            $display("OUTPUT %s unknown %0d of %0d", names[i], unknown[i], CHECKED_CYCLES);
            if (unknown[i] != 0) failures++;
        end
        if (failures == 0) $display("XPROP PASS");
        else $display("XPROP FAIL %0d outputs", failures);
        $finish;
    end

endmodule
