// ===================================================================
// sbm_derive_slice.v : port slice with flop valid and ready
// ===================================================================
module sbm_derive_slice #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,

    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    // A word that arrives while the output is stalled waits in the
    // spare register, and in_ready falls on the next clock. Every port
    // of the slice is a flop, so neither side's logic reaches the other
    // in one clock. in_ready stays low until the clock after reset.
    // The common sbm_skid is not used here, because it decodes valid and
    // ready from its count, which the block's port rule forbids, and it
    // puts its data registers on the reset net.
    reg [WIDTH-1:0] spare;
    reg             spare_full;

    wire take = in_valid & in_ready;
    wire move = ~out_valid | out_ready;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            in_ready   <= 1'b0;
            out_valid  <= 1'b0;
            spare_full <= 1'b0;
        end else begin
            if (move)
                out_valid <= spare_full | take;
            if (move)
                spare_full <= 1'b0;
            else if (take)
                spare_full <= 1'b1;
            in_ready <= move | ~(spare_full | take);
        end
    end

    // The data registers are enabled by move and by the empty spare
    // alone, so out_ready reaches them through one LUT and in_valid not
    // at all. The output takes a word it does not need while out_valid
    // falls, and the spare follows the input while it is empty.
    always @(posedge clk) begin
        if (move)
            out_data <= spare_full ? spare : in_data;
        if (!spare_full)
            spare <= in_data;
    end

endmodule
