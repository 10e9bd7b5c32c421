// ===================================================================
// channel_pin_top.v : one channel on its pins, for placement checks
// ===================================================================
module channel_pin_top (
    input  wire        clk_sdram,
    input  wire        clk_capture,
    input  wire        clk_core,
    input  wire        rst_in,

    output wire        sdram_a_clk,
    output wire        sdram_a_cke,
    output wire        sdram_a_cs_n,
    output wire        sdram_a_ras_n,
    output wire        sdram_a_cas_n,
    output wire        sdram_a_we_n,
    output wire [1:0]  sdram_a_ba,
    output wire [12:0] sdram_a_a,
    output wire [3:0]  sdram_a_dqm,
    inout  wire [31:0] sdram_a_dq,

    output reg         observe
);

    // ---- resets ---------------------------------------------------
    wire rst_sdram;
    wire rst_core;
    sbm_reset_sync sdram_reset (.clk (clk_sdram), .arst (rst_in), .rst (rst_sdram));
    sbm_reset_sync core_reset  (.clk (clk_core),  .arst (rst_in), .rst (rst_core));

    // ---- core-side traffic from an LFSR ---------------------------
    reg [63:0] lfsr;
    always @(posedge clk_core or posedge rst_core) begin
        if (rst_core)
            lfsr <= 64'h1;
        else
            lfsr <= {lfsr[62:0], lfsr[63] ^ lfsr[62] ^ lfsr[60] ^ lfsr[59]};
    end

    wire        rd_req_ready;
    wire        rd_rsp_valid;
    wire [63:0] rd_rsp_data;
    wire        blk_ready;
    wire        blk_done;
    wire [2:0]  blk_done_buffer;
    wire        ready;
    wire [31:0] cal_status;
    wire [31:0] cal_bit;

    sdram_channel channel (
        .clk_sdram (clk_sdram), .rst_sdram (rst_sdram), .clk_capture (clk_capture),
        .clk_core (clk_core), .rst_core (rst_core),
        .sd_clk (sdram_a_clk), .sd_cke (sdram_a_cke), .sd_cs_n (sdram_a_cs_n),
        .sd_ras_n (sdram_a_ras_n), .sd_cas_n (sdram_a_cas_n), .sd_we_n (sdram_a_we_n),
        .sd_ba (sdram_a_ba), .sd_a (sdram_a_a), .sd_dqm (sdram_a_dqm), .sd_dq (sdram_a_dq),
        .rd_req_valid (lfsr[0]), .rd_req_ready (rd_req_ready), .rd_req (lfsr[23:1]),
        .rd_rsp_valid (rd_rsp_valid), .rd_rsp_data (rd_rsp_data), .rd_rsp_pop (lfsr[24]),
        .wb_wr_en (lfsr[25]), .wb_wr_addr (lfsr[35:26]), .wb_wr_data ({lfsr[27:0], lfsr[63:28]}),
        .blk_valid (lfsr[36]), .blk_ready (blk_ready), .blk (lfsr[60:37]),
        .blk_done (blk_done), .blk_done_buffer (blk_done_buffer),
        .wbuf_over_quarter (lfsr[61]), .ready (ready),
        .cal_index (lfsr[63:59]), .cal_status (cal_status), .cal_bit (cal_bit)
    );

    always @(posedge clk_core)
        observe <= ^{rd_rsp_data, rd_rsp_valid, rd_req_ready, blk_ready, blk_done,
                     blk_done_buffer, ready, cal_status, cal_bit};

endmodule
