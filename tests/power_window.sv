`timescale 1ns/1ps
module power_window;

    string  file;
    longint from_ns;
    longint to_ns;

    initial begin
        if ($value$plusargs("vcd=%s", file)) begin
            if (!$value$plusargs("from_ns=%d", from_ns) || !$value$plusargs("to_ns=%d", to_ns)) begin
                $display("POWER ERROR +vcd needs +from_ns and +to_ns");
                $finish;
            end
            #(from_ns);
            $dumpfile(file);
            $dumpvars(0, l2_slice_tb.dut);
            #(to_ns - from_ns);
            $dumpflush;
            $display("POWER WINDOW %0d %0d", from_ns, to_ns);
            $finish;
        end
    end

endmodule
