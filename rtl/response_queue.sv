// Four-entry queue of cluster responses.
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

    logic [3:0][255:0] entry_data;
    logic [3:0][5:0]   entry_id;
    logic [3:0]        entry_write;
    logic [3:0]        entry_error;
    logic [1:0]        head;
    logic [1:0]        tail;

    assign cl_rsp_valid = rst_n && used != 3'd0;
    assign pop = cl_rsp_valid && cl_rsp_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head <= '0;
            tail <= '0;
            used <= '0;
        end else begin
            if (push) begin
                tail <= tail + 2'd1;
            end
            if (pop) begin
                head <= head + 2'd1;
            end
            used <= used + 3'(push) - 3'(pop);
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            entry_data[tail] <= push_data;
            entry_id[tail] <= push_id;
            entry_write[tail] <= push_write;
            entry_error[tail] <= push_error;
        end
    end

    assign cl_rsp_data = entry_data[head];
    assign cl_rsp_id = entry_id[head];
    assign cl_rsp_write = entry_write[head];
    assign cl_rsp_err = entry_error[head];

    // ASSERTIONS
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(push && used == 3'd4));
        end
    end

endmodule
