// ===================================================================
// sbm_derive.v : two derivation engines and collocated loader
// ===================================================================
`include "sbm_defs.vh"

module sbm_derive (
    input  wire                    clk,
    input  wire                    rst,

    input  wire [319:0]            pp_bank0,
    input  wire [319:0]            pp_bank1,
    input  wire [1:0]              pp_nobwd,

    // ---- collocated grid ------------------------------------------
    input  wire                    ctu_col_req_valid,
    output wire                    ctu_col_req_ready,
    input  wire                    ctu_col_req_slot,
    input  wire                    ctu_col_req_bank,
    input  wire [3:0]              ctu_col_req_x,
    input  wire [3:0]              ctu_col_req_y,
    output wire [1:0]              ctu_col_ready,

    output wire                    col_req_valid,
    input  wire                    col_req_rdy,
    output wire [31:0]             col_req,
    input  wire                    col_rsp_valid,
    input  wire [68:0]             col_rsp,

    // ---- engine e in bits [e] or slice e --------------------------
    input  wire [1:0]              cu_req_valid,
    output wire [1:0]              cu_req_ready,
    input  wire [31:0]             cu_req,
    input  wire [7:0]              cu_ctx,

    output wire [25:0]             jr_addr,
    input  wire [127:0]            jr_data,

    output wire [1:0]              cand_valid,
    input  wire [1:0]              cand_ready,
    output wire [2*`CAND_W-1:0]    cand,

    output wire [1:0]              task_valid,
    input  wire [1:0]              task_ready,
    output wire [2*`TASK_W-1:0]    task_data
);

    // ---- reset copies ---------------------------------------------
    wire rst_loader, rst_engine_0, rst_engine_1;

    sbm_reset_local reset_loader   (.clk(clk), .rst_in(rst), .rst(rst_loader));
    sbm_reset_local reset_engine_0 (.clk(clk), .rst_in(rst), .rst(rst_engine_0));
    sbm_reset_local reset_engine_1 (.clk(clk), .rst_in(rst), .rst(rst_engine_1));

    wire [7:0]   col_addr_0;
    wire [7:0]   col_addr_1;
    wire [105:0] col_data_0;
    wire [105:0] col_data_1;

    sbm_col_loader u_loader (
        .clk               (clk),
        .rst               (rst_loader),
        .pp_bank0          (pp_bank0),
        .pp_bank1          (pp_bank1),
        .ctu_col_req_valid (ctu_col_req_valid),
        .ctu_col_req_ready (ctu_col_req_ready),
        .ctu_col_req_slot  (ctu_col_req_slot),
        .ctu_col_req_bank  (ctu_col_req_bank),
        .ctu_col_req_x     (ctu_col_req_x),
        .ctu_col_req_y     (ctu_col_req_y),
        .ctu_col_ready     (ctu_col_ready),
        .col_req_valid     (col_req_valid),
        .col_req_rdy       (col_req_rdy),
        .col_req           (col_req),
        .col_rsp_valid     (col_rsp_valid),
        .col_rsp           (col_rsp),
        .rd_addr_0         (col_addr_0),
        .rd_data_0         (col_data_0),
        .rd_addr_1         (col_addr_1),
        .rd_data_1         (col_data_1)
    );

    sbm_derive_engine u_engine_0 (
        .clk          (clk),
        .rst          (rst_engine_0),
        .pp_bank0     (pp_bank0),
        .pp_bank1     (pp_bank1),
        .pp_nobwd     (pp_nobwd),
        .cu_req_valid (cu_req_valid[0]),
        .cu_req_ready (cu_req_ready[0]),
        .cu_req       (cu_req[15:0]),
        .cu_ctx       (cu_ctx[3:0]),
        .jr_addr      (jr_addr[12:0]),
        .jr_data      (jr_data[63:0]),
        .col_addr     (col_addr_0),
        .col_data     (col_data_0),
        .cand_valid   (cand_valid[0]),
        .cand_ready   (cand_ready[0]),
        .cand         (cand[`CAND_W-1:0]),
        .task_valid   (task_valid[0]),
        .task_ready   (task_ready[0]),
        .task_data    (task_data[`TASK_W-1:0])
    );

    sbm_derive_engine u_engine_1 (
        .clk          (clk),
        .rst          (rst_engine_1),
        .pp_bank0     (pp_bank0),
        .pp_bank1     (pp_bank1),
        .pp_nobwd     (pp_nobwd),
        .cu_req_valid (cu_req_valid[1]),
        .cu_req_ready (cu_req_ready[1]),
        .cu_req       (cu_req[31:16]),
        .cu_ctx       (cu_ctx[7:4]),
        .jr_addr      (jr_addr[25:13]),
        .jr_data      (jr_data[127:64]),
        .col_addr     (col_addr_1),
        .col_data     (col_data_1),
        .cand_valid   (cand_valid[1]),
        .cand_ready   (cand_ready[1]),
        .cand         (cand[2*`CAND_W-1:`CAND_W]),
        .task_valid   (task_valid[1]),
        .task_ready   (task_ready[1]),
        .task_data    (task_data[2*`TASK_W-1:`TASK_W])
    );

endmodule
