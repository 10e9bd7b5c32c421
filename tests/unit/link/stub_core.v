// ===================================================================
// stub_core.v : stand-in core for pin-plan place and route
// ===================================================================
module sbm_core #(
    parameter LANES = 7,
    parameter GRADE = 8
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        rxq_valid,
    output wire        rxq_ready,
    input  wire [2:0]  rxq_kind,
    input  wire [63:0] rxq_data,
    input  wire        rx_heartbeat,
    output wire        count_restart,
    output wire        realign,
    input  wire        tx_restarted,
    output reg         ob_valid,
    input  wire        ob_ready,
    output reg  [1:0]  ob_kind,
    output reg  [63:0] ob_data,
    output wire [7:0]  ctu_grant,
    output wire [7:0]  ref_grant,
    output wire        cha_rd_req_valid,
    input  wire        cha_rd_req_ready,
    output wire [22:0] cha_rd_req,
    input  wire        cha_rd_rsp_valid,
    input  wire [63:0] cha_rd_rsp_data,
    output wire        cha_rd_rsp_pop,
    output wire        cha_wb_wr_en,
    output wire [9:0]  cha_wb_wr_addr,
    output wire [63:0] cha_wb_wr_data,
    output wire        cha_blk_valid,
    input  wire        cha_blk_ready,
    output wire [23:0] cha_blk,
    input  wire        cha_blk_done,
    input  wire [2:0]  cha_blk_done_buffer,
    input  wire        cha_ready,
    output wire        chb_rd_req_valid,
    input  wire        chb_rd_req_ready,
    output wire [22:0] chb_rd_req,
    input  wire        chb_rd_rsp_valid,
    input  wire [63:0] chb_rd_rsp_data,
    output wire        chb_rd_rsp_pop,
    output wire        chb_wb_wr_en,
    output wire [9:0]  chb_wb_wr_addr,
    output wire [63:0] chb_wb_wr_data,
    output wire        chb_blk_valid,
    input  wire        chb_blk_ready,
    output wire [23:0] chb_blk,
    input  wire        chb_blk_done,
    input  wire [2:0]  chb_blk_done_buffer,
    input  wire        chb_ready,
    output wire        wbuf_over_quarter,
    output wire [4:0]  cal_index,
    input  wire [31:0] cal_status_a,
    input  wire [31:0] cal_status_b,
    input  wire [31:0] cal_bit_a,
    input  wire [31:0] cal_bit_b,
    output wire [1:0]  ctu_slot_busy,
    output wire [LANES-1:0] lane_busy,
    output wire        lane_fault,
    output wire [11:0] ref_users
);

    // Everything that arrives is folded into one register that drives
    // every output, so no I/O or gearing cell is trimmed.
    reg [63:0] fold;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fold     <= 64'h1;
            ob_valid <= 1'b0;
            ob_kind  <= 2'd0;
            ob_data  <= 64'h0;
        end else begin
            fold <= {fold[62:0], fold[63] ^ fold[60]} ^
                    (rxq_valid ? {rxq_data[63:3], rxq_data[2:0] ^ rxq_kind} : 64'h0) ^
                    (cha_rd_rsp_valid ? cha_rd_rsp_data : 64'h0) ^
                    (chb_rd_rsp_valid ? chb_rd_rsp_data : 64'h0) ^
                    {52'h0, rx_heartbeat, tx_restarted, cha_blk_done, chb_blk_done,
                     cha_blk_done_buffer, chb_blk_done_buffer, cha_ready, chb_ready} ^
                    {cal_status_a ^ cal_bit_b, cal_status_b ^ cal_bit_a};
            if (!ob_valid || ob_ready) begin
                ob_valid <= fold[0];
                ob_kind  <= fold[2:1];
                ob_data  <= fold;
            end
        end
    end

    assign rxq_ready         = fold[3];
    assign realign           = fold[4] & fold[5] & fold[6] & fold[7];
    assign ctu_grant         = fold[15:8];
    assign ref_grant         = fold[23:16];
    assign cha_rd_req_valid  = fold[24] & cha_rd_req_ready;
    assign cha_rd_req        = fold[47:25];
    assign cha_rd_rsp_pop    = fold[48];
    assign cha_wb_wr_en      = fold[49];
    assign cha_wb_wr_addr    = fold[59:50];
    assign cha_wb_wr_data    = ~fold;
    assign cha_blk_valid     = fold[60] & cha_blk_ready;
    assign cha_blk           = fold[23:0];
    assign chb_rd_req_valid  = fold[61] & chb_rd_req_ready;
    assign chb_rd_req        = fold[40:18];
    assign chb_rd_rsp_pop    = fold[62];
    assign chb_wb_wr_en      = fold[63];
    assign chb_wb_wr_addr    = fold[9:0];
    assign chb_wb_wr_data    = {fold[31:0], fold[63:32]};
    assign chb_blk_valid     = fold[11] & chb_blk_ready;
    assign chb_blk           = fold[47:24];
    assign wbuf_over_quarter = fold[12];
    assign cal_index         = fold[30:26];
    assign count_restart     = fold[13];
    assign ctu_slot_busy     = fold[15:14];
    assign lane_busy         = fold[LANES+15:16];
    assign lane_fault        = fold[25];
    assign ref_users         = fold[37:26];

endmodule
