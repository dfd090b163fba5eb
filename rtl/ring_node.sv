// Register-ring node and the slice's control and status registers.
module ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [63:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [63:0] ring_out_data,

    input  logic        clk,
    input  logic        rst_n,
    output logic [19:0] log_base,
    output logic [1:0]  inject_target,
    output logic        inject_double,
    output logic        inject_armed,
    output logic [7:0]  inject_bit,
    input  logic        inject_used,
    input  logic        tag_ce_pulse,
    input  logic        tag_ue_pulse,
    input  logic        data_ce_pulse,
    input  logic        data_ue_pulse,
    input  logic        lost_dirty_pulse,
    input  logic        log_err_pulse,
    input  logic        fill_err_pulse,
    input  logic        stop_pending,
    input  logic        restore_wait,
    input  logic [6:0]  staging_used,
    input  logic [3:0]  miss_used,
    input  logic [15:0] epoch
);

    localparam logic [7:0]  STATUS_DONE = 8'd0;
    localparam logic [7:0]  STATUS_BUSY = 8'd1;
    localparam logic [7:0]  STATUS_UNKNOWN = 8'd2;
    localparam logic [7:0]  STATUS_IN_RESET = 8'd3;
    localparam logic [31:0] ID_VALUE = 32'h4C32_5401;

    // RING DOMAIN
    logic        ring_running;             // ring_rst_n at the last ring_clk edge
    logic        out_valid;
    logic [63:0] out_data;
    logic        starting;                 // taken, waiting for the last acknowledge to fall
    logic        request;                  // handshake request to the clk domain
    logic        request_write;
    logic [7:0]  request_address;
    logic [19:0] request_data;             // no register holds more bits
    logic        acknowledge_seen;
    logic        clk_reset_seen;
    logic        response_pending;
    logic [1:0]  response_code;            // low bits of the status, which never exceeds 3
    logic [31:0] response_data;
    logic        busy;
    logic        for_this_node;
    logic [63:0] response_packet;

    // CLK DOMAIN
    logic        request_seen;
    logic        acknowledge;
    logic        clk_reset;                // high while the clk domain is in reset
    logic        access;
    logic        reply_unknown;
    logic [31:0] reply_data;
    logic [31:0] read_value;
    logic        known_address;
    logic [19:0] base;
    logic [1:0]  target;
    logic        double_error;
    logic        armed;
    logic [7:0]  bit_select;
    logic [6:0]  events;
    logic [6:0][15:0] counters;

    // CROSSINGS
    // The ring-side synchronizers are reset from a flop rather than from the
    // port, so their first stages see flops only. The port arrives late in
    // the ring_clk cycle and cannot meet the crossing's max delay.
    always_ff @(posedge ring_clk) begin
        ring_running <= ring_rst_n;
    end

    sync_cell u_sync_request (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_seen)
    );

    sync_cell u_sync_acknowledge (
        .clk   (ring_clk),
        .rst_n (ring_running),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    sync_cell u_sync_clk_reset (
        .clk   (ring_clk),
        .rst_n (ring_running),
        .d     (clk_reset),
        .q     (clk_reset_seen)
    );

    // RING FORWARDING
    // A new request may be taken while the previous acknowledge is still
    // high, but it is raised only once that acknowledge has fallen, so the
    // clk domain always sees the request drop between two accesses.
    assign busy = starting || request || response_pending;
    assign for_this_node = !ring_in_data[63] && ring_in_data[61:56] == 6'd0;
    assign response_packet = {1'b1, request_write, 6'd0, request_address, 6'd0, response_code, 8'd0, response_data};

    always_ff @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            out_valid <= 1'b0;
            starting <= 1'b0;
            request <= 1'b0;
            response_pending <= 1'b0;
        end else begin
            if (!ring_in_valid) begin
                out_valid <= response_pending;
                response_pending <= 1'b0;
            end else if (for_this_node && !clk_reset_seen && !busy) begin
                out_valid <= 1'b0;
                starting <= 1'b1;
            end else begin
                out_valid <= 1'b1;
            end

            if ((starting || request) && clk_reset_seen) begin
                starting <= 1'b0;
                request <= 1'b0;
                response_pending <= 1'b1;
            end else if (starting && !acknowledge_seen) begin
                starting <= 1'b0;
                request <= 1'b1;
            end else if (request && acknowledge_seen) begin
                request <= 1'b0;
                response_pending <= 1'b1;
            end
        end
    end

    always_ff @(posedge ring_clk) begin
        if (!ring_in_valid) begin
            if (response_pending) begin
                out_data <= response_packet;
            end
        end else if (ring_in_data[63]) begin
            out_data <= ring_in_data;
        end else if (!for_this_node) begin
            out_data <= {ring_in_data[63:62], ring_in_data[61:56] - 6'd1, ring_in_data[55:0]};
        end else if (clk_reset_seen) begin
            out_data <= {1'b1, ring_in_data[62:48], STATUS_IN_RESET, ring_in_data[39:0]};
        end else if (busy) begin
            out_data <= {1'b1, ring_in_data[62:48], STATUS_BUSY, ring_in_data[39:0]};
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_in_valid && for_this_node && !clk_reset_seen && !busy) begin
            request_write <= ring_in_data[62];
            request_address <= ring_in_data[55:48];
            request_data <= ring_in_data[19:0];
        end
    end

    // Reply fields are held by the acknowledge and taken while it is seen high.
    always_ff @(posedge ring_clk) begin
        if ((starting || request) && clk_reset_seen) begin
            response_code <= STATUS_IN_RESET[1:0];
        end else if (request && acknowledge_seen) begin
            response_code <= reply_unknown ? STATUS_UNKNOWN[1:0] : STATUS_DONE[1:0];
            response_data <= reply_data;
        end
    end

    assign ring_out_valid = out_valid;
    assign ring_out_data = out_data;

    // CLK-DOMAIN HANDSHAKE
    assign access = request_seen && !acknowledge;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clk_reset <= 1'b1;
            acknowledge <= 1'b0;
        end else begin
            clk_reset <= 1'b0;
            acknowledge <= request_seen;
        end
    end

    always_ff @(posedge clk) begin
        if (access) begin
            reply_unknown <= !known_address;
            reply_data <= read_value;
        end
    end

    // REGISTER READ
    always_comb begin
        known_address = 1'b1;
        read_value = 32'd0;
        case (request_address)
            8'h00: read_value = ID_VALUE;
            8'h01: read_value = {19'd0, miss_used, staging_used, restore_wait, stop_pending};
            8'h02: read_value = {16'd0, epoch};
            8'h03: read_value = {12'd0, base};
            8'h04: read_value = {16'd0, bit_select, 4'd0, armed, double_error, target};
            8'h08, 8'h09, 8'h0a, 8'h0b, 8'h0c, 8'h0d, 8'h0e: read_value = {16'd0, counters[request_address[2:0]]};
            default: known_address = 1'b0;
        endcase
    end

    // CONTROL REGISTERS
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            base <= 20'd0;
            target <= 2'd0;
            double_error <= 1'b0;
            armed <= 1'b0;
            bit_select <= 8'd0;
        end else if (access && request_write && request_address == 8'h03) begin
            base <= request_data[19:0];
        end else if (access && request_write && request_address == 8'h04) begin
            target <= request_data[1:0];
            double_error <= request_data[2];
            armed <= request_data[3];
            bit_select <= request_data[15:8];
        end else if (inject_used) begin
            armed <= 1'b0;
        end
    end

    assign log_base = base;
    assign inject_target = target;
    assign inject_double = double_error;
    assign inject_armed = armed;
    assign inject_bit = bit_select;

    // ERROR COUNTERS
    // A write clears a counter but still counts an event of the same cycle.
    assign events = {fill_err_pulse, log_err_pulse, lost_dirty_pulse, data_ue_pulse, data_ce_pulse, tag_ue_pulse, tag_ce_pulse};

    always_ff @(posedge clk) begin
        for (int i = 0; i < 7; i++) begin
            if (!rst_n) begin
                counters[i] <= 16'd0;
            end else if (access && request_write && request_address == 8'(8 + i)) begin
                counters[i] <= 16'(events[i]);
            end else if (events[i] && counters[i] != 16'hffff) begin
                counters[i] <= counters[i] + 16'd1;
            end
        end
    end

endmodule
