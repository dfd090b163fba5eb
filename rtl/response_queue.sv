// Four-entry queue of cluster responses, head at the output.
module response_queue (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         push,
    input  logic [255:0] push_data,
    input  logic [5:0]   push_id,
    input  logic         push_write,
    input  logic         push_error,
    output logic [2:0]   used,
    output logic         pop,
    output logic         cl_rsp_valid,
    input  logic         cl_rsp_ready,
    output logic [255:0] cl_rsp_data,
    output logic [5:0]   cl_rsp_id,
    output logic         cl_rsp_write,
    output logic         cl_rsp_err
);

    // Entries shift towards slot 0 so that the ports are driven from flops.
    logic [3:0]          entry_valid;
    logic [3:0][255:0]   entry_data;
    logic [3:0][5:0]     entry_id;
    logic [3:0]          entry_write;
    logic [3:0]          entry_error;
    logic [3:0]          next_valid;
    logic [3:0]          load_push;
    logic [3:0]          load_shift;

    assign pop = entry_valid[0] && cl_rsp_ready;
    assign used = 3'(entry_valid[0]) + 3'(entry_valid[1]) + 3'(entry_valid[2]) + 3'(entry_valid[3]);

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            if (pop) begin
                load_shift[k] = k < 3 && entry_valid[(k + 1) % 4];
                load_push[k] = push && (k == 3 ? entry_valid[3] : entry_valid[k] && !entry_valid[(k + 1) % 4]);
                next_valid[k] = (k < 3 && entry_valid[(k + 1) % 4]) || load_push[k];
            end else begin
                load_shift[k] = 1'b0;
                load_push[k] = push && !entry_valid[k] && (k == 0 || entry_valid[k - 1]);
                next_valid[k] = entry_valid[k] || load_push[k];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= '0;
        end else begin
            entry_valid <= next_valid;
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (load_push[k]) begin
                entry_data[k] <= push_data;
                entry_id[k] <= push_id;
            end else if (load_shift[k]) begin
                entry_data[k] <= entry_data[(k + 1) % 4];
                entry_id[k] <= entry_id[(k + 1) % 4];
            end
        end
    end

    // The response kind bits are reset so that cl_rsp_write and cl_rsp_err are never unknown beside a low valid.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            entry_write <= '0;
            entry_error <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                if (load_push[k]) begin
                    entry_write[k] <= push_write;
                    entry_error[k] <= push_error;
                end else if (load_shift[k]) begin
                    entry_write[k] <= entry_write[(k + 1) % 4];
                    entry_error[k] <= entry_error[(k + 1) % 4];
                end
            end
        end
    end

    assign cl_rsp_valid = entry_valid[0];
    assign cl_rsp_data = entry_data[0];
    assign cl_rsp_id = entry_id[0];
    assign cl_rsp_write = entry_write[0];
    assign cl_rsp_err = entry_error[0];

    // ASSERTIONS
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(push && &entry_valid && !pop));
        end
    end

endmodule
