// ===================================================================
// sbm_mux4.v : 8-bit four-to-one multiplexer, LUT4 pair and PFUMX
// ===================================================================
module sbm_mux4 (
    input  wire [31:0] d,
    input  wire [1:0]  sel,
    output wire [7:0]  q
);

`ifdef SYNTHESIS
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bit
            wire za, zb;

            LUT4 #(.INIT(16'hCACA)) lut_a (.A(d[b]),    .B(d[8+b]),  .C(sel[0]), .D(1'b0), .Z(za));
            LUT4 #(.INIT(16'hCACA)) lut_b (.A(d[16+b]), .B(d[24+b]), .C(sel[0]), .D(1'b0), .Z(zb));
            PFUMX mux (.ALUT(zb), .BLUT(za), .C0(sel[1]), .Z(q[b]));
        end
    endgenerate
`else
    assign q = d[8*sel +: 8];
`endif

endmodule
