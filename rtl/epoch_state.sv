// Valid, written and checkpointed bits of every line, held in flops.
module epoch_state (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [7:0] rd_set,
    output logic [3:0] rd_valid,
    output logic [3:0] rd_written,
    output logic [3:0] rd_checkpointed,
    input  logic       wr_en,
    input  logic [7:0] wr_set,
    input  logic [1:0] wr_way,
    input  logic       wr_valid,
    input  logic       wr_written,
    input  logic       wr_checkpointed,
    input  logic       close,
    input  logic       rollback
);

    logic [255:0][3:0] valid;
    logic [255:0][3:0] written;
    logic [255:0][3:0] checkpointed;

    logic [255:0][3:0] next_valid;
    logic [255:0][3:0] next_written;
    logic [255:0][3:0] next_checkpointed;
    logic [255:0]      set_enable;         // one enable for the 12 flops of a set

    // NEXT STATE
    // Reset, close and rollback go through the same path as a write, so each
    // set keeps a single enable and synthesis can gate its flops as a group.
    always_comb begin
        for (int s = 0; s < 256; s++) begin
            set_enable[s] = !rst_n || close || rollback || (wr_en && wr_set == 8'(s));
            for (int w = 0; w < 4; w++) begin
                if (!rst_n) begin
                    next_valid[s][w] = 1'b0;
                    next_written[s][w] = 1'b0;
                    next_checkpointed[s][w] = 1'b0;
                end else if (close) begin
                    next_valid[s][w] = valid[s][w];
                    next_written[s][w] = 1'b0;
                    next_checkpointed[s][w] = checkpointed[s][w] || written[s][w];
                end else if (rollback) begin
                    next_valid[s][w] = valid[s][w] && checkpointed[s][w] && !written[s][w];
                    next_written[s][w] = 1'b0;
                    next_checkpointed[s][w] = checkpointed[s][w] && !written[s][w];
                end else if (wr_way == 2'(w)) begin
                    next_valid[s][w] = wr_valid;
                    next_written[s][w] = wr_written;
                    next_checkpointed[s][w] = wr_checkpointed;
                end else begin
                    next_valid[s][w] = valid[s][w];
                    next_written[s][w] = written[s][w];
                    next_checkpointed[s][w] = checkpointed[s][w];
                end
            end
        end
    end

    // STATE FLOPS
    always_ff @(posedge clk) begin
        for (int s = 0; s < 256; s++) begin
            if (set_enable[s]) begin
                valid[s] <= next_valid[s];
                written[s] <= next_written[s];
                checkpointed[s] <= next_checkpointed[s];
            end
        end
    end

    // READ WITH WRITE BYPASS
    // A write presented in the same cycle lands at the coming edge, but the
    // reader must already see it.
    always_comb begin
        rd_valid = valid[rd_set];
        rd_written = written[rd_set];
        rd_checkpointed = checkpointed[rd_set];
        if (wr_en && wr_set == rd_set) begin
            rd_valid[wr_way] = wr_valid;
            rd_written[wr_way] = wr_written;
            rd_checkpointed[wr_way] = wr_checkpointed;
        end
    end

endmodule
