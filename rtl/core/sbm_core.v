// ===================================================================
// sbm_core.v : core clock domain of the coprocessor
// ===================================================================
`include "sbm_defs.vh"

module sbm_core #(
    parameter LANES = 7,
    parameter GRADE = 8
) (
    input  wire         clk,
    input  wire         rst,

    // receive FIFO, read side
    input  wire         rxq_valid,
    output wire         rxq_ready,
    input  wire [2:0]   rxq_kind,
    input  wire [63:0]  rxq_data,
    input  wire         rx_heartbeat,

    // receiver status, synchronized to the core clock
    input  wire [31:0]  rx_status,
    input  wire [31:0]  rx_train_fails,
    input  wire [31:0]  rx_drift,
    input  wire [31:0]  rx_taps_low,
    input  wire [31:0]  rx_taps_high,
    input  wire [31:0]  rx_eyes,

    // link control
    output wire         count_restart,
    output wire         realign,
    input  wire         tx_restarted,

    // outbound messages and grants
    output wire         ob_valid,
    input  wire         ob_ready,
    output wire [1:0]   ob_kind,
    output wire [63:0]  ob_data,
    output wire [7:0]   ctu_grant,
    output wire [7:0]   ref_grant,

    // SDRAM channel A, core side
    output wire         cha_rd_req_valid,
    input  wire         cha_rd_req_ready,
    output wire [22:0]  cha_rd_req,
    input  wire         cha_rd_rsp_valid,
    input  wire [63:0]  cha_rd_rsp_data,
    output wire         cha_rd_rsp_pop,
    output wire         cha_wb_wr_en,
    output wire [9:0]   cha_wb_wr_addr,
    output wire [63:0]  cha_wb_wr_data,
    output wire         cha_blk_valid,
    input  wire         cha_blk_ready,
    output wire [23:0]  cha_blk,
    input  wire         cha_blk_done,
    input  wire [2:0]   cha_blk_done_buffer,
    input  wire         cha_ready,

    // SDRAM channel B, core side
    output wire         chb_rd_req_valid,
    input  wire         chb_rd_req_ready,
    output wire [22:0]  chb_rd_req,
    input  wire         chb_rd_rsp_valid,
    input  wire [63:0]  chb_rd_rsp_data,
    output wire         chb_rd_rsp_pop,
    output wire         chb_wb_wr_en,
    output wire [9:0]   chb_wb_wr_addr,
    output wire [63:0]  chb_wb_wr_data,
    output wire         chb_blk_valid,
    input  wire         chb_blk_ready,
    output wire [23:0]  chb_blk,
    input  wire         chb_blk_done,
    input  wire [2:0]   chb_blk_done_buffer,
    input  wire         chb_ready,
    output wire         wbuf_over_quarter,

    // SDRAM read-capture calibration
    output wire [4:0]   cal_index,
    input  wire [31:0]  cal_status_a,
    input  wire [31:0]  cal_status_b,
    input  wire [31:0]  cal_bit_a,
    input  wire [31:0]  cal_bit_b,

    // observation
    output wire [1:0]   ctu_slot_busy,
    output wire [LANES-1:0] lane_busy,
    output wire         lane_fault,
    output wire [11:0]  ref_users
);

    // ---------------------------------------------------------------
    // Nets between units
    // ---------------------------------------------------------------
    // parameter banks
    wire [319:0] pp_bank0, pp_bank1;
    wire [1:0]   pp_valid, pp_nobwd, pp_busy;

    // CTU store writes and events
    wire         cs_wr_en, cs_wr_slot, cs_wr_job;
    wire [11:0]  cs_wr_addr;
    wire [63:0]  cs_wr_data;
    wire         ctu_ev_valid, ctu_ev_slot;
    wire [1:0]   ctu_ev_kind;
    wire [63:0]  ctu_ev_hdr;
    wire [1:0]   slot_free;
    wire         flush, flush_sched;

    // reference blocks
    wire         rb_valid, rb_ready, rb_first, rb_last, rb_drop;
    wire [63:0]  rb_data;

    // parser messages
    wire         pob_valid, pob_ready;
    wire [1:0]   pob_kind;
    wire [63:0]  pob_data;

    // register bus and events
    wire         reg_wr, reg_rd;
    wire [15:0]  reg_addr;
    wire [31:0]  reg_wr_data, reg_rd_data;
    wire [7:0]   cfg_bad_run_limit;
    wire [15:0]  cfg_watchdog;
    wire [7:0]   ev_bad_frames;
    wire         ev_seq_gap, ev_ctu_dropped, ev_block_dropped;
    wire         ev_unknown_pic, ev_pic_rejected, ev_flush;
    wire [3:0]   flush_reason;
    wire [7:0]   flush_count;
    wire [1:0]   link_state;

    // SDRAM calibration: done and failed on either channel
    wire         cal_failed = (cal_status_a[0] && cal_status_a[1]) || (cal_status_b[0] && cal_status_b[1]);
    wire         ev_cal_dropped;

    // reference slot state
    wire [47:0]  slot_wm_luma;
    wire [31:0]  slot_wm_motion;
    wire [63:0]  slot_poc;
    wire [31:0]  slot_gen;
    wire [3:0]   slot_rewrite;

    // fills and collocated reads
    wire         fill_req_valid, fill_req_rdy;
    wire [47:0]  fill_req;
    wire         fill_rsp_valid;
    wire [142:0] fill_rsp;
    wire         col_req_valid, col_req_rdy;
    wire [31:0]  col_req;
    wire         col_rsp_valid;
    wire [68:0]  col_rsp;

    // collocated load requests
    wire         ctu_col_req_valid, ctu_col_req_ready;
    wire         ctu_col_req_slot, ctu_col_req_bank;
    wire [3:0]   ctu_col_req_x, ctu_col_req_y;
    wire [1:0]   ctu_col_ready;

    // derivation engines
    wire [1:0]   cu_req_valid, cu_req_ready;
    wire [31:0]  cu_req;
    wire [7:0]   cu_ctx;
    wire [25:0]  jr_addr;
    wire [127:0] jr_data;
    wire [1:0]   cand_valid, cand_ready;
    wire [2*`CAND_W-1:0] cand;
    wire [1:0]   task_valid, task_ready;
    wire [2*`TASK_W-1:0] task_data;

    // ---------------------------------------------------------------
    // Unit reset copies
    // ---------------------------------------------------------------
    wire rst_link, rst_costing, rst_derive, rst_store;

    sbm_reset_local reset_link    (.clk(clk), .rst_in(rst), .rst(rst_link));
    sbm_reset_local reset_costing (.clk(clk), .rst_in(rst), .rst(rst_costing));
    sbm_reset_local reset_derive  (.clk(clk), .rst_in(rst), .rst(rst_derive));
    sbm_reset_local reset_store   (.clk(clk), .rst_in(rst), .rst(rst_store));

    // ---------------------------------------------------------------
    // Parser and registers
    // ---------------------------------------------------------------
    sbm_parser u_parser (
        .clk(clk), .rst(rst_link),
        .rxq_valid(rxq_valid), .rxq_ready(rxq_ready), .rxq_kind(rxq_kind), .rxq_data(rxq_data),
        .rx_heartbeat(rx_heartbeat),
        .pp_bank0(pp_bank0), .pp_bank1(pp_bank1), .pp_valid(pp_valid), .pp_nobwd(pp_nobwd),
        .pp_busy(pp_busy),
        .cs_wr_en(cs_wr_en), .cs_wr_slot(cs_wr_slot), .cs_wr_job(cs_wr_job),
        .cs_wr_addr(cs_wr_addr), .cs_wr_data(cs_wr_data),
        .ctu_ev_valid(ctu_ev_valid), .ctu_ev_kind(ctu_ev_kind), .ctu_ev_slot(ctu_ev_slot),
        .ctu_ev_hdr(ctu_ev_hdr), .slot_free(slot_free),
        .rb_valid(rb_valid), .rb_ready(rb_ready), .rb_first(rb_first), .rb_last(rb_last),
        .rb_drop(rb_drop), .rb_data(rb_data),
        .flush(flush), .flush_sched(flush_sched), .count_restart(count_restart), .realign(realign), .tx_restarted(tx_restarted),
        .sdram_cal_failed(cal_failed),
        .pob_valid(pob_valid), .pob_ready(pob_ready), .pob_kind(pob_kind), .pob_data(pob_data),
        .reg_wr(reg_wr), .reg_rd(reg_rd), .reg_addr(reg_addr), .reg_wr_data(reg_wr_data),
        .reg_rd_data(reg_rd_data), .cfg_bad_run_limit(cfg_bad_run_limit), .cfg_watchdog(cfg_watchdog),
        .ev_bad_frames(ev_bad_frames), .ev_seq_gap(ev_seq_gap), .ev_ctu_dropped(ev_ctu_dropped),
        .ev_block_dropped(ev_block_dropped), .ev_unknown_pic(ev_unknown_pic),
        .ev_pic_rejected(ev_pic_rejected), .ev_flush(ev_flush), .flush_reason(flush_reason),
        .flush_count(flush_count), .link_state(link_state)
    );

    sbm_regfile #(.LANES(LANES), .GRADE(GRADE)) u_regfile (
        .clk(clk), .rst(rst_link),
        .reg_wr(reg_wr), .reg_rd(reg_rd), .reg_addr(reg_addr), .reg_wr_data(reg_wr_data),
        .reg_rd_data(reg_rd_data),
        .ev_cal_dropped(ev_cal_dropped), .cal_index(cal_index),
        .cal_status_a(cal_status_a), .cal_status_b(cal_status_b),
        .cal_bit_a(cal_bit_a), .cal_bit_b(cal_bit_b),
        .cfg_bad_run_limit(cfg_bad_run_limit), .cfg_watchdog(cfg_watchdog),
        .ev_bad_frames(ev_bad_frames), .ev_seq_gap(ev_seq_gap), .ev_ctu_dropped(ev_ctu_dropped),
        .ev_block_dropped(ev_block_dropped), .ev_unknown_pic(ev_unknown_pic),
        .ev_pic_rejected(ev_pic_rejected), .ev_flush(ev_flush), .flush_reason(flush_reason),
        .flush_count(flush_count), .link_state(link_state),
        .rx_status(rx_status), .rx_train_fails(rx_train_fails), .rx_drift(rx_drift),
        .rx_taps_low(rx_taps_low), .rx_taps_high(rx_taps_high), .rx_eyes(rx_eyes)
    );

    // ---------------------------------------------------------------
    // Costing
    // ---------------------------------------------------------------
    sbm_costing #(.LANES(LANES)) u_costing (
        .clk(clk), .rst(rst_costing),
        .pp_bank0(pp_bank0), .pp_bank1(pp_bank1), .pp_valid(pp_valid), .pp_busy(pp_busy),
        .cs_wr_en(cs_wr_en), .cs_wr_slot(cs_wr_slot), .cs_wr_job(cs_wr_job),
        .cs_wr_addr(cs_wr_addr), .cs_wr_data(cs_wr_data),
        .ctu_ev_valid(ctu_ev_valid), .ctu_ev_kind(ctu_ev_kind), .ctu_ev_slot(ctu_ev_slot),
        .ctu_ev_hdr(ctu_ev_hdr), .slot_free(slot_free),
        .flush(flush_sched), .count_restart(count_restart),
        .slot_wm_luma(slot_wm_luma), .slot_wm_motion(slot_wm_motion), .slot_poc(slot_poc),
        .slot_gen(slot_gen), .slot_rewrite(slot_rewrite),
        .fill_req_valid(fill_req_valid), .fill_req_rdy(fill_req_rdy), .fill_req(fill_req),
        .fill_rsp_valid(fill_rsp_valid), .fill_rsp(fill_rsp),
        .ctu_col_req_valid(ctu_col_req_valid), .ctu_col_req_ready(ctu_col_req_ready),
        .ctu_col_req_slot(ctu_col_req_slot), .ctu_col_req_bank(ctu_col_req_bank),
        .ctu_col_req_x(ctu_col_req_x), .ctu_col_req_y(ctu_col_req_y), .ctu_col_ready(ctu_col_ready),
        .cu_req_valid(cu_req_valid), .cu_req_ready(cu_req_ready), .cu_req(cu_req), .cu_ctx(cu_ctx),
        .jr_addr(jr_addr), .jr_data(jr_data),
        .cand_valid(cand_valid), .cand_ready(cand_ready), .cand(cand),
        .task_valid(task_valid), .task_ready(task_ready), .task_data(task_data),
        .pob_valid(pob_valid), .pob_ready(pob_ready), .pob_kind(pob_kind), .pob_data(pob_data),
        .ob_valid(ob_valid), .ob_ready(ob_ready), .ob_kind(ob_kind), .ob_data(ob_data),
        .ctu_grant(ctu_grant),
        .ctu_slot_busy(ctu_slot_busy), .lane_busy(lane_busy), .lane_fault(lane_fault),
        .ref_users(ref_users)
    );

    // ---------------------------------------------------------------
    // Derivation engines and collocated loader
    // ---------------------------------------------------------------
    sbm_derive u_derive (
        .clk(clk), .rst(rst_derive),
        .pp_bank0(pp_bank0), .pp_bank1(pp_bank1), .pp_nobwd(pp_nobwd),
        .ctu_col_req_valid(ctu_col_req_valid), .ctu_col_req_ready(ctu_col_req_ready),
        .ctu_col_req_slot(ctu_col_req_slot), .ctu_col_req_bank(ctu_col_req_bank),
        .ctu_col_req_x(ctu_col_req_x), .ctu_col_req_y(ctu_col_req_y), .ctu_col_ready(ctu_col_ready),
        .col_req_valid(col_req_valid), .col_req_rdy(col_req_rdy), .col_req(col_req),
        .col_rsp_valid(col_rsp_valid), .col_rsp(col_rsp),
        .cu_req_valid(cu_req_valid), .cu_req_ready(cu_req_ready), .cu_req(cu_req), .cu_ctx(cu_ctx),
        .jr_addr(jr_addr), .jr_data(jr_data),
        .cand_valid(cand_valid), .cand_ready(cand_ready), .cand(cand),
        .task_valid(task_valid), .task_ready(task_ready), .task_data(task_data)
    );

    // ---------------------------------------------------------------
    // Store manager
    // ---------------------------------------------------------------
    store_manager u_store_manager (
        .clk(clk), .rst(rst_store),
        .rb_valid(rb_valid), .rb_ready(rb_ready), .rb_first(rb_first), .rb_last(rb_last),
        .rb_drop(rb_drop), .rb_data(rb_data), .flush(flush), .count_restart(count_restart),
        .cal_failed(cal_failed), .ev_cal_dropped(ev_cal_dropped),
        .pp_bank0(pp_bank0), .pp_bank1(pp_bank1), .pp_valid(pp_valid),
        .fill_req_valid(fill_req_valid), .fill_req_rdy(fill_req_rdy), .fill_req(fill_req),
        .fill_rsp_valid(fill_rsp_valid), .fill_rsp(fill_rsp),
        .col_req_valid(col_req_valid), .col_req_rdy(col_req_rdy), .col_req(col_req),
        .col_rsp_valid(col_rsp_valid), .col_rsp(col_rsp),
        .slot_wm_luma(slot_wm_luma), .slot_wm_motion(slot_wm_motion), .slot_poc(slot_poc),
        .slot_gen(slot_gen), .slot_rewrite(slot_rewrite), .ref_grant(ref_grant),
        .cha_rd_req_valid(cha_rd_req_valid), .cha_rd_req_ready(cha_rd_req_ready), .cha_rd_req(cha_rd_req),
        .cha_rd_rsp_valid(cha_rd_rsp_valid), .cha_rd_rsp_data(cha_rd_rsp_data),
        .cha_rd_rsp_pop(cha_rd_rsp_pop),
        .cha_wb_wr_en(cha_wb_wr_en), .cha_wb_wr_addr(cha_wb_wr_addr), .cha_wb_wr_data(cha_wb_wr_data),
        .cha_blk_valid(cha_blk_valid), .cha_blk_ready(cha_blk_ready), .cha_blk(cha_blk),
        .cha_blk_done(cha_blk_done), .cha_blk_done_buffer(cha_blk_done_buffer), .cha_ready(cha_ready),
        .chb_rd_req_valid(chb_rd_req_valid), .chb_rd_req_ready(chb_rd_req_ready), .chb_rd_req(chb_rd_req),
        .chb_rd_rsp_valid(chb_rd_rsp_valid), .chb_rd_rsp_data(chb_rd_rsp_data),
        .chb_rd_rsp_pop(chb_rd_rsp_pop),
        .chb_wb_wr_en(chb_wb_wr_en), .chb_wb_wr_addr(chb_wb_wr_addr), .chb_wb_wr_data(chb_wb_wr_data),
        .chb_blk_valid(chb_blk_valid), .chb_blk_ready(chb_blk_ready), .chb_blk(chb_blk),
        .chb_blk_done(chb_blk_done), .chb_blk_done_buffer(chb_blk_done_buffer), .chb_ready(chb_ready),
        .wbuf_over_quarter(wbuf_over_quarter)
    );

endmodule
