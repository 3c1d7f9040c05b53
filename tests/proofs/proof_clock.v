// Core clock of the miters: a rising edge every second solver step
module proof_clock (
    output reg clk
);

    initial clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

endmodule
