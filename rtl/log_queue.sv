// Staging queue of old lines, drained in order as AXI4 write bursts.
module log_queue (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         push,
    input  logic [511:0] push_line,
    input  logic [63:0]  push_check,
    input  logic [33:0]  push_line_addr,
    input  logic [15:0]  push_epoch,
    output logic [6:0]   used,
    output logic         empty,

    input  logic [19:0]  log_base,
    output logic         log_err_pulse,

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
    input  logic [3:0]   log_bid,          // every burst goes out on id 0
    input  logic [1:0]   log_bresp
);

    logic [6:0]   tail;                    // next entry to push, modulo 128
    logic [12:0]  burst_number;            // bursts sent on AW since reset
    logic [6:0]   tail_next;
    logic [12:0]  burst_next;
    logic         address_valid;
    logic [19:0]  address_base;
    logic [6:0]   head;                    // entry whose beats go out on W
    logic [1:0]   beat;
    logic [2:0]   held;                    // macro output holds its beat of the next entry
    logic [2:0]   available;
    logic [2:0]   read_enable;
    logic [2:0][6:0] read_entry;
    logic [2:0][255:0] read_data;
    logic [2:0][5:0] macro_addr;
    logic         wvalid;
    logic [255:0] wdata;
    logic         wlast;
    logic         load_beat;
    logic         beat_taken;
    logic         response;
    logic [6:0]   count;
    logic         bready;
    logic         error_pulse;

    // STAGING MACROS
    // A push writes all three macros and wins the port, so every held read
    // output is lost at that edge and is fetched again.
    always_comb begin
        for (int b = 0; b < 3; b++) begin
            read_entry[b] = head + ((beat > 2'(b)) ? 7'd1 : 7'd0);
            available[b] = read_entry[b] != tail;
            read_enable[b] = !held[b] && available[b] && !push;
            macro_addr[b] = push ? tail[5:0] : read_entry[b][5:0];
        end
    end

    sram_log u_log_ram_0 (
        .clk   (clk),
        .ce    (push || read_enable[0]),
        .we    (push),
        .addr  (macro_addr[0]),
        .wdata (push_line[255:0]),
        .rdata (read_data[0])
    );

    sram_log u_log_ram_1 (
        .clk   (clk),
        .ce    (push || read_enable[1]),
        .we    (push),
        .addr  (macro_addr[1]),
        .wdata (push_line[511:256]),
        .rdata (read_data[1])
    );

    sram_log u_log_ram_2 (
        .clk   (clk),
        .ce    (push || read_enable[2]),
        .we    (push),
        .addr  (macro_addr[2]),
        .wdata ({142'd0, push_epoch, push_line_addr, push_check}),
        .rdata (read_data[2])
    );

    assign tail_next = push ? tail + 7'd1 : tail;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tail <= 7'd0;
        end else begin
            tail <= tail_next;
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 3; b++) begin
            if (!rst_n || push) begin
                held[b] <= 1'b0;
            end else if (read_enable[b]) begin
                held[b] <= 1'b1;
            end else if (load_beat && beat == 2'(b)) begin
                held[b] <= 1'b0;
            end
        end
    end

    // ADDRESS CHANNEL
    // The base is sampled only while no address waits, so it stays stable
    // under a stalled handshake.
    assign log_awvalid = address_valid;
    assign log_awaddr = {address_base, burst_number, 7'd0};
    assign log_awid = 4'd0;
    assign log_awlen = 8'd2;
    assign log_awsize = 3'd5;
    assign log_awburst = 2'd1;
    assign log_awlock = 1'b0;
    assign log_awcache = 4'b0010;
    assign log_awprot = 3'b000;

    assign burst_next = (address_valid && log_awready) ? burst_number + 13'd1 : burst_number;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            burst_number <= 13'd0;
            address_valid <= 1'b0;
        end else begin
            burst_number <= burst_next;
            address_valid <= burst_next[6:0] != tail_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!address_valid || log_awready) begin
            address_base <= log_base;
        end
    end

    // DATA CHANNEL
    assign beat_taken = wvalid && log_wready;
    assign load_beat = (!wvalid || log_wready) && held[beat];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wvalid <= 1'b0;
            head <= 7'd0;
            beat <= 2'd0;
        end else begin
            if (load_beat) begin
                wvalid <= 1'b1;
            end else if (beat_taken) begin
                wvalid <= 1'b0;
            end
            if (load_beat && beat == 2'd2) begin
                head <= head + 7'd1;
                beat <= 2'd0;
            end else if (load_beat) begin
                beat <= beat + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load_beat) begin
            wdata <= read_data[beat];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wlast <= 1'b0;
        end else if (load_beat) begin
            wlast <= beat == 2'd2;
        end
    end

    assign log_wvalid = wvalid;
    assign log_wdata = wdata;
    assign log_wlast = wlast;
    assign log_wstrb = '1;

    // RESPONSE CHANNEL
    assign response = log_bvalid && bready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bready <= 1'b0;
            error_pulse <= 1'b0;
            count <= 7'd0;
        end else begin
            bready <= 1'b1;
            error_pulse <= response && (log_bresp != 2'b00 || log_bid != 4'd0);
            count <= count + 7'(push) - 7'(response);
        end
    end

    assign log_bready = bready;
    assign log_err_pulse = error_pulse;
    assign used = count;
    assign empty = count == 7'd0;

endmodule
