// ===================================================================
// sbm_reset_local.v : unit copy of a domain reset
// ===================================================================
module sbm_reset_local (
    input  wire clk,
    input  wire rst_in,
    output reg  rst
);

    // Every copy asserts with the domain reset and releases one clock
    // after it, so units still leave reset on the same edge. The flow
    // marks these registers keep, because merging the copies would
    // bring back the single net that crosses the die.
    initial rst = 1'b1;

    always @(posedge clk or posedge rst_in) begin
        if (rst_in)
            rst <= 1'b1;
        else
            rst <= 1'b0;
    end

endmodule
