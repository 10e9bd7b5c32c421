// ===================================================================
// sbm_collector.v : per-candidate SADs and RESULT messages
// ===================================================================
`include "sbm_defs.vh"

module sbm_collector #(
    parameter LANES = 7
) (
    input  wire                       clk,
    // The skid buffers reset asynchronously and this unit synchronously.
    // The reset is a register released on a clock edge, so both are safe.
    /* verilator lint_off SYNCASYNCNET */
    input  wire                       rst,
    /* verilator lint_on SYNCASYNCNET */

    // candidate records from the engines
    input  wire [1:0]                 cand_valid,
    output wire [1:0]                 cand_ready,
    input  wire [2*`CAND_W-1:0]       cand_data,

    // lane results
    input  wire [LANES-1:0]           lres_valid,
    output wire [LANES-1:0]           lres_ready,
    input  wire [LANES*`LRES_W-1:0]   lres_data,

    // progress to the scheduler
    output reg                        cand_seen_valid,
    output reg                        cand_seen_slot,
    output reg                        cand_seen_last,
    output reg  [10:0]                cand_seen_ntask,
    output reg                        lres_seen_valid,
    output reg                        lres_seen_slot,
    output reg  [10:0]                lres_seen_count,

    // result order and slot state from the scheduler
    input  wire                       order_valid,
    input  wire                       order_has_slot,
    input  wire                       order_slot,
    input  wire                       order_flushed,
    input  wire [63:0]                order_hdr,
    output reg                        order_pop,
    input  wire [1:0]                 slot_finished,
    input  wire [127:0]               slot_hdr,
    input  wire [5:0]                 slot_ctx,
    input  wire [5:0]                 slot_hit,
    input  wire [1:0]                 slot_nocand,
    output reg  [1:0]                 result_sent,

    // parser messages
    input  wire                       pr_valid,
    output wire                       pr_ready,
    input  wire [1:0]                 pr_kind,
    input  wire [63:0]                pr_data,

    // outbound stream
    output wire                       ob_valid,
    input  wire                       ob_ready,
    output wire [1:0]                 ob_kind,
    output wire [63:0]                ob_data
);

    // ---------------------------------------------------------------
    // Input registers
    // ---------------------------------------------------------------
    // Every engine and lane stream enters through its own skid buffer,
    // so the ready signals are registers and the arbiter starts from
    // registers of this unit.
    wire [1:0]               cand_in_ready;
    wire [1:0]               cand_held;
    wire [1:0]               cand_grant;
    wire [2*`CAND_W-1:0]     cand_q;
    wire [LANES-1:0]         lres_in_ready;
    wire [LANES-1:0]         lres_held;
    wire [LANES-1:0]         lres_grant;
    wire [LANES*`LRES_W-1:0] lres_q;

    genvar e;
    generate
        for (e = 0; e < 2; e = e + 1) begin : cand_in
            sbm_skid #(.WIDTH(`CAND_W)) skid (
                .clk(clk), .rst(rst),
                .in_valid(cand_valid[e]), .in_ready(cand_in_ready[e]),
                .in_data(cand_data[`CAND_W*e +: `CAND_W]),
                .out_valid(cand_held[e]), .out_ready(cand_grant[e]),
                .out_data(cand_q[`CAND_W*e +: `CAND_W])
            );
        end

        for (e = 0; e < LANES; e = e + 1) begin : lres_in
            sbm_skid #(.WIDTH(`LRES_W)) skid (
                .clk(clk), .rst(rst),
                .in_valid(lres_valid[e]), .in_ready(lres_in_ready[e]),
                .in_data(lres_data[`LRES_W*e +: `LRES_W]),
                .out_valid(lres_held[e]), .out_ready(lres_grant[e]),
                .out_data(lres_q[`LRES_W*e +: `LRES_W])
            );
        end
    endgenerate

    // parser messages
    wire        msg_in_ready;
    wire        msg_valid;
    wire        msg_take;
    wire [1:0]  msg_kind;
    wire [63:0] msg_data;

    sbm_skid #(.WIDTH(66)) msg_in (
        .clk(clk), .rst(rst),
        .in_valid(pr_valid), .in_ready(msg_in_ready), .in_data({pr_kind, pr_data}),
        .out_valid(msg_valid), .out_ready(msg_take), .out_data({msg_kind, msg_data})
    );

    // no transfer is taken while the collector is in reset
    assign cand_ready = cand_in_ready & {2{~rst}};
    assign lres_ready = lres_in_ready & {LANES{~rst}};
    assign pr_ready   = msg_in_ready & ~rst;

    // ---------------------------------------------------------------
    // Input arbiter
    // ---------------------------------------------------------------
    // One record or lane result per clock. Records go first, lane
    // results take turns from a rotating pointer. The lane is chosen one
    // clock ahead into a register, leaving out the lane taken in that
    // clock, and a record waits for a lane already chosen.

    // lanes above the lowest one in the pool, as a prefix OR
    function [LANES-1:0] above_lowest;
        input [LANES-1:0] pool;
        integer b;
        begin
            above_lowest[0] = 1'b0;
            for (b = 1; b < LANES; b = b + 1)
                above_lowest[b] = |(pool & ~({LANES{1'b1}} << b));
        end
    endfunction

    reg  [LANES-1:0] rr_mask;
    reg  [LANES-1:0] lane_next;
    reg  [LANES-1:0] lane_pick;
    reg              lane_any;

    // rr_mask is loaded with the lanes above the one loaded into
    // lane_next, so the two never overlap. The upper pool and both
    // prefix ORs are taken from lres_held alone, which keeps lane_next
    // out of all but each lane's own term.
    wire [LANES-1:0] lres_free  = lres_held & ~lane_next;
    wire [LANES-1:0] lres_high  = lres_held & rr_mask;
    wire [LANES-1:0] high_below = above_lowest(lres_high);
    wire [LANES-1:0] held_below = above_lowest(lres_held);
    wire             high_any   = lres_high != 0;
    wire             cand_idle  = cand_held == 2'b00;
    wire             lres_more  = (lres_free != 0) & cand_idle;

    // both pools decided per lane in parallel
    wire [LANES-1:0] lres_pick1 = lres_free & ((rr_mask & ~high_below) |
                                               (~rr_mask & ~held_below & {LANES{~high_any}}));

    always @(posedge clk) begin
        if (rst) begin
            lane_any  <= 1'b0;
            rr_mask   <= {LANES{1'b1}};
        end else begin
            lane_any  <= lres_more;
            // lanes above the one chosen go first next time
            if (lres_more)
                rr_mask <= high_any ? high_below : held_below;
        end
    end

    // The result multiplexer has its own copy of the lane choice, so the
    // skid buffers and the multiplexer do not share one wide net. Both
    // copies are kept, or synthesis would merge them.
    (* keep *) always @(posedge clk)
        if (rst)
            lane_next <= {LANES{1'b0}};
        else
            lane_next <= cand_idle ? lres_pick1 : {LANES{1'b0}};

    (* keep *) always @(posedge clk)
        if (rst)
            lane_pick <= {LANES{1'b0}};
        else
            lane_pick <= cand_idle ? lres_pick1 : {LANES{1'b0}};

    // The record skids are cleared asynchronously by rst, so cand_held
    // is low through a reset and the take needs no term of its own. The
    // reset copy into this wide enable missed the core clock.
    wire               take_lres = lane_any;
    wire               take_cand = (cand_held != 2'b00) & ~lane_any;
    assign             lres_grant = lane_next;
    assign             cand_grant = ~take_cand ? 2'b00 : cand_held[0] ? 2'b01 : 2'b10;
    // The reference indices of a record are not reported.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [`CAND_W-1:0] cand_pick = cand_held[0] ? cand_q[`CAND_W-1:0] : cand_q[2*`CAND_W-1:`CAND_W];
    /* verilator lint_on UNUSEDSIGNAL */

    reg [`LRES_W-1:0] lres_pick;
    integer k;
    always @(*) begin
        lres_pick = {`LRES_W{1'b0}};
        for (k = 0; k < LANES; k = k + 1)
            if (lane_pick[k])
                lres_pick = lres_q[`LRES_W*k +: `LRES_W];
    end

    // ---------------------------------------------------------------
    // Accumulation
    // ---------------------------------------------------------------
    // A record clears its candidate's entry and stores the record's
    // type, direction and flags. A lane result adds to the SAD. Entries
    // sit in an even and an odd array per slot, so a pair of candidates
    // is read in one clock.
    //
    // entry: [22:0] SAD, [23] outside, [27:24] record flags,
    //        [30:28] type, [32:31] direction

    reg        op1_valid, op2_valid;
    reg        op1_cand,  op2_cand;
    reg        op1_last,  op2_last;
    reg        op1_slot,  op2_slot;
    reg [8:0]  op1_addr,  op2_addr;
    reg [22:0] op1_sad,   op2_sad;
    reg        op1_out,   op2_out;
    reg [8:0]  op1_info,  op2_info;

    always @(posedge clk) begin
        if (rst) begin
            op1_valid       <= 1'b0;
            op1_cand        <= 1'b0;
            op1_last        <= 1'b0;
            op1_slot        <= 1'b0;
            op1_addr        <= 9'd0;
            op1_sad         <= 23'd0;
            op1_out         <= 1'b0;
            op1_info        <= 9'd0;
            cand_seen_valid <= 1'b0;
            cand_seen_slot  <= 1'b0;
            cand_seen_last  <= 1'b0;
            cand_seen_ntask <= 11'd0;
            lres_seen_valid <= 1'b0;
            lres_seen_slot  <= 1'b0;
            lres_seen_count <= 11'd0;
        end else begin
            op1_valid <= take_cand | take_lres;
            op1_cand  <= take_cand;
            op1_last  <= cand_pick[`CD_LAST];
            if (take_cand) begin
                op1_slot <= cand_pick[`CD_SLOT];
                op1_addr <= {cand_pick[`CD_CU], cand_pick[`CD_IDX]};
                op1_sad  <= 23'd0;
                op1_out  <= 1'b0;
                op1_info <= {cand_pick[`CD_DIR], cand_pick[`CD_TYPE], cand_pick[`CD_FLAGS]};
            end else begin
                op1_slot <= lres_pick[`LR_SLOT];
                op1_addr <= {lres_pick[`LR_CU], lres_pick[`LR_IDX]};
                op1_sad  <= lres_pick[`LR_SAD];
                op1_out  <= lres_pick[`LR_OUTSIDE];
                op1_info <= 9'd0;
            end


            cand_seen_valid <= take_cand;
            cand_seen_slot  <= cand_pick[`CD_SLOT];
            cand_seen_last  <= cand_pick[`CD_LAST];
            cand_seen_ntask <= cand_pick[`CD_NTASK];
            lres_seen_valid <= take_lres;
            lres_seen_slot  <= lres_pick[`LR_SLOT];
            lres_seen_count <= lres_pick[`LR_COUNT];
        end
    end

    // entry arrays, bank index {slot, odd candidate}
    reg         asm_slot;
    reg  [7:0]  asm_addr;
    reg         asm_on;
    wire [32:0] bank_q [0:3];

    reg         op3_valid, op3_cand, op3_last, op3_slot, op3_out;
    reg  [8:0]  op3_addr;
    reg  [22:0] op3_sad;
    reg  [8:0]  op3_info;
    reg  [32:0] rmw_r [0:3];
    reg  [1:0]  op3_bank;
    wire [32:0] next_entry;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            reg [32:0] mem [0:255];
            reg [32:0] q;

            wire       mine_asm = asm_on & (asm_slot == b[1]);
            wire [7:0] rd_addr  = mine_asm ? asm_addr : op1_addr[8:1];
            wire       we       = op3_valid & ({op3_slot, op3_addr[0]} == b);

            always @(posedge clk) begin
                if (we)
                    mem[op3_addr[8:1]] <= next_entry;
                q <= mem[rd_addr];
            end

            assign bank_q[b] = q;
        end
    endgenerate

    // An entry is read two clocks before its new value is written, so the
    // two writes before it are forwarded. The newer write wins. The
    // address matches are taken a clock early, against the writes that
    // will be the last two when the entry reaches the adder.
    reg        last1_valid;
    reg [9:0]  last1_addr;
    reg [32:0] last1_data,  last2_data;
    reg        hit1, hit2;

    wire [9:0]  op2_key = {op2_slot, op2_addr};
    wire [9:0]  op3_key = {op3_slot, op3_addr};
    wire [32:0] base    = hit1 ? last1_data : hit2 ? last2_data : rmw_r[op3_bank];
    wire [22:0] sum     = base[22:0] + op3_sad;
    assign next_entry   = op3_cand ? {op3_info, 1'b0, 23'd0}
                                   : {base[32:24], base[23] | op3_out, sum};

    always @(posedge clk) begin
        if (rst) begin
            op2_valid   <= 1'b0;
            op3_valid   <= 1'b0;
            last1_valid <= 1'b0;
            hit1        <= 1'b0;
            hit2        <= 1'b0;
        end else begin
            hit1        <= op3_valid & (op3_key == op2_key);
            hit2        <= last1_valid & (last1_addr == op2_key);
            op2_valid   <= op1_valid;
            op3_valid   <= op2_valid;
            last1_valid <= op3_valid;
        end
        op2_cand   <= op1_cand;
        op2_last   <= op1_last;
        op2_slot   <= op1_slot;
        op2_addr   <= op1_addr;
        op2_sad    <= op1_sad;
        op2_out    <= op1_out;
        op2_info   <= op1_info;
        op3_cand   <= op2_cand;
        op3_last   <= op2_last;
        op3_slot   <= op2_slot;
        op3_addr   <= op2_addr;
        op3_sad    <= op2_sad;
        op3_out    <= op2_out;
        op3_info   <= op2_info;
        // Every bank output is registered and chosen after the register,
        // because the EBR output alone takes most of the period.
        rmw_r[0]   <= bank_q[0];
        rmw_r[1]   <= bank_q[1];
        rmw_r[2]   <= bank_q[2];
        rmw_r[3]   <= bank_q[3];
        op3_bank   <= {op2_slot, op2_addr[0]};
        last1_addr <= op3_key;
        last1_data <= next_entry;
        last2_data <= last1_data;
    end

    // candidates per CU, from the index of the CU's last record
    reg [2:0] ncand_mem [0:127];

    always @(posedge clk)
        if (op3_valid & op3_cand & op3_last)
            ncand_mem[{op3_slot, op3_addr[8:3]}] <= op3_addr[2:0] + 3'd1;

    // ---------------------------------------------------------------
    // Result assembly
    // ---------------------------------------------------------------
    // The scheduler's order and slot state are registered on entry. With
    // its own output and input registers and the second register of
    // order_pop and result_sent below, they lag up to five clocks behind
    // the assembly's pulse, so the assembly waits that long after every
    // message before it looks at the order queue again.
    localparam [2:0] GAP_CLOCKS = 3'd5;

    // A parser message passes after it has waited PASS_CLOCKS in idle. A
    // header that meets a flush in the scheduler's event stages is queued
    // up to 6 clocks after the parser's FLUSH could reach this point, and
    // its RESULT must still precede the FLUSH.
    localparam [2:0] PASS_CLOCKS = 3'd6;

    // The scheduler sits across the die, so each pulse leaves a second
    // register that the placer may put beside it.
    reg        pop_pulse;
    reg  [1:0] sent_pulse;

    always @(posedge clk) begin
        order_pop   <= pop_pulse & ~rst;
        result_sent <= sent_pulse & {2{~rst}};
    end

    reg         head_valid, head_has_slot, head_slot, head_flushed;
    reg  [63:0] head_order_hdr;
    reg  [1:0]  slot_done;
    reg  [127:0] slot_hdr_q;
    reg  [5:0]  slot_ctx_q, slot_hit_q;
    reg  [1:0]  slot_nocand_q;

    always @(posedge clk) begin
        head_valid     <= order_valid & ~rst;
        head_has_slot  <= order_has_slot;
        head_slot      <= order_slot;
        head_flushed   <= order_flushed;
        head_order_hdr <= order_hdr;
        slot_done      <= slot_finished & {2{~rst}};
        slot_hdr_q     <= slot_hdr;
        slot_ctx_q     <= slot_ctx;
        slot_hit_q     <= slot_hit;
        slot_nocand_q  <= slot_nocand;
    end

    localparam A_IDLE  = 4'd0;
    localparam A_HEAD  = 4'd1;
    localparam A_CTU   = 4'd2;
    localparam A_CU    = 4'd3;
    localparam A_READ  = 4'd4;
    localparam A_LATCH = 4'd5;
    localparam A_PAIR  = 4'd6;
    localparam A_END   = 4'd7;
    localparam A_PASS  = 4'd8;

    reg [3:0]  state;
    reg [32:0] pair_even, pair_odd;
    reg [2:0]  gap;
    reg [2:0]  pass_wait;
    reg        pass_flush;
    reg [7:0]  flushed_count;
    reg        msg_slot;
    reg        msg_has_slot;
    reg [23:0] msg_place;
    reg [3:0]  msg_status;
    reg [6:0]  msg_ncu;
    reg [5:0]  cu;
    reg [1:0]  pair;
    reg [2:0]  ncand;
    reg [2:0]  ctx;
    reg [2:0]  hit;
    reg        nocand;

    // The outbound stream leaves from a head register with one spare
    // entry behind it. ob_ready comes from the transmit FIFO across the
    // die, so it only enables the head register and sets the two flags.
    reg         out_valid;
    reg  [1:0]  out_kind;
    reg  [63:0] out_data;
    wire        out_ready;

    reg         ob_full, spare_full;
    reg  [65:0] ob_head, spare;

    assign out_ready = ~spare_full;
    assign ob_valid  = ob_full;
    assign {ob_kind, ob_data} = ob_head;

    always @(posedge clk) begin
        if (~ob_full | ob_ready)
            ob_head <= spare_full ? spare : {out_kind, out_data};
        if (~spare_full)
            spare <= {out_kind, out_data};
        if (rst) begin
            ob_full    <= 1'b0;
            spare_full <= 1'b0;
        end else if (~ob_full | ob_ready) begin
            ob_full    <= spare_full | out_valid;
            spare_full <= 1'b0;
        end else if (out_valid & ~spare_full)
            spare_full <= 1'b1;
    end

    wire adv = ~out_valid | out_ready;

    // with a list size of zero no record arrives, so the count is not read
    wire [2:0] cu_ncand = nocand ? 3'd0 : ncand_mem[{msg_slot, cu}];

    // head of the order queue, whose bank bit is not reported
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] head_hdr    = head_has_slot ? slot_hdr_q[64*head_slot +: 64] : head_order_hdr;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [2:0]  head_code   = head_hdr[`CH_STATUS];
    wire [3:0]  head_status = head_flushed ? `ST_FLUSHED :
                              (~head_has_slot & (head_code == 3'd0)) ? `ST_DROPPED :
                              {1'b0, head_code};
    wire        head_busy   = (op1_valid & (op1_slot == head_slot)) |
                              (op2_valid & (op2_slot == head_slot)) |
                              (op3_valid & (op3_slot == head_slot));
    wire        head_ready  = head_valid & (gap == 3'd0) &
                              (~head_has_slot | (slot_done[head_slot] & ~head_busy));

    // Parser messages wait while flushed CTUs are still to be reported. A
    // flush marks the order queue in the clock before the parser's next
    // word, so a message waits until the registered view has caught up.
    wire pass_ok = (gap == 3'd0) & (pass_wait == PASS_CLOCKS) & msg_valid & ~(head_valid & head_flushed);
    assign msg_take = (state == A_PASS) & adv & ~rst;

    // candidate result words
    function [31:0] cand_word;
        input        present;
        input [32:0] entry;
        input [2:0]  ctx_bits;
        input [2:0]  hit_bits;
        input        error_ctu;
        reg          wrong, outside, missing, error;
        begin
            wrong   = entry[24];
            missing = entry[26] | ~ctx_bits[0] | hit_bits[0] |
                      (entry[31] & (~ctx_bits[1] | hit_bits[1])) |
                      (entry[32] & (~ctx_bits[2] | hit_bits[2]));
            error   = entry[27] | error_ctu;
            // A candidate flagged otherwise is not costed, so it cannot
            // be outside the window.
            outside = (entry[23] | entry[25]) & ~wrong & ~missing & ~error;
            if (~present)
                cand_word = 32'd0;
            else
                cand_word = {entry[32:31], entry[30:28], error, missing, outside, wrong,
                             (wrong | outside | missing | error) ? 23'd0 : entry[22:0]};
        end
    endfunction

    wire [2:0]  first_idx = {pair, 1'b0};
    wire [31:0] word_even = cand_word(first_idx < ncand, pair_even, ctx, hit, msg_status != `ST_GOOD);
    wire [31:0] word_odd  = cand_word(first_idx + 3'd1 < ncand, pair_odd, ctx, hit, msg_status != `ST_GOOD);
    wire [8:0]  msg_length = {msg_ncu, 2'b00} + 9'd1;

    always @(posedge clk) begin
        if (rst) begin
            state        <= A_IDLE;
            gap          <= 3'd0;
            pass_wait    <= 3'd0;
            pass_flush   <= 1'b0;
            flushed_count <= 8'd0;
            msg_slot     <= 1'b0;
            msg_has_slot <= 1'b0;
            msg_place    <= 24'd0;
            msg_status   <= 4'd0;
            msg_ncu      <= 7'd0;
            cu           <= 6'd0;
            pair         <= 2'd0;
            ncand        <= 3'd0;
            ctx          <= 3'd0;
            hit          <= 3'd0;
            nocand       <= 1'b0;
            asm_on       <= 1'b0;
            asm_slot     <= 1'b0;
            asm_addr     <= 8'd0;
            pop_pulse    <= 1'b0;
            sent_pulse  <= 2'b00;
            out_valid     <= 1'b0;
            out_kind      <= 2'd0;
            out_data      <= 64'd0;
        end else begin
            pop_pulse   <= 1'b0;
            sent_pulse <= 2'b00;
            if (gap != 3'd0)
                gap <= gap - 3'd1;
            if (state != A_IDLE || !msg_valid)
                pass_wait <= 3'd0;
            else if (pass_wait != PASS_CLOCKS)
                pass_wait <= pass_wait + 3'd1;
            if (out_valid & out_ready)
                out_valid <= 1'b0;

            case (state)
            A_IDLE:
                if (head_ready) begin
                    msg_slot     <= head_slot;
                    msg_has_slot <= head_has_slot;
                    msg_place    <= {head_hdr[`CH_INDEX], head_hdr[15:0]};
                    msg_status   <= head_status;
                    msg_ncu      <= ((head_status == `ST_GOOD) | (head_status == `ST_OUT_OF_ORDER)) ?
                                    head_hdr[`CH_NCU] : 7'd0;
                    nocand       <= slot_nocand_q[head_slot];
                    ctx          <= slot_ctx_q[3*head_slot +: 3];
                    hit          <= slot_hit_q[3*head_slot +: 3];
                    asm_slot     <= head_slot;
                    asm_on       <= head_has_slot;
                    asm_addr     <= 8'd0;
                    state        <= A_HEAD;
                    if (head_status == `ST_FLUSHED)
                        flushed_count <= flushed_count + 8'd1;
                end else if (pass_ok)
                    state <= A_PASS;

            A_HEAD:
                if (adv) begin
                    out_valid <= 1'b1;
                    out_kind  <= 2'd0;
                    out_data  <= {47'd0, msg_length, `MSG_RESULT};
                    state    <= A_CTU;
                end

            A_CTU:
                if (adv) begin
                    out_valid <= 1'b1;
                    out_kind  <= 2'd1;
                    out_data  <= {29'd0, msg_status, msg_place[23:16], msg_ncu, msg_place[15:0]};
                    cu       <= 6'd0;
                    state    <= (msg_ncu == 7'd0) ? A_END : A_CU;
                end

            A_CU:
                if (adv) begin
                    out_valid <= 1'b1;
                    out_kind  <= 2'd1;
                    out_data  <= {55'd0, cu_ncand, cu};
                    ncand    <= cu_ncand;
                    pair     <= 2'd0;
                    state    <= A_LATCH;
                end

            A_READ:
                state <= A_LATCH;

            // The pair is taken from the registered bank outputs, and the
            // next pair's read starts at once. At least two clocks pass
            // before the next A_LATCH, one for the EBR and one for rmw_r.
            A_LATCH: begin
                pair_even <= rmw_r[{msg_slot, 1'b0}];
                pair_odd  <= rmw_r[{msg_slot, 1'b1}];
                asm_addr  <= (pair == 2'd2) ? {cu + 6'd1, 2'd0} : {cu, pair + 2'd1};
                state     <= A_PAIR;
            end

            A_PAIR:
                if (adv) begin
                    out_valid <= 1'b1;
                    out_kind  <= 2'd1;
                    out_data  <= {word_odd, word_even};
                    if (pair == 2'd2) begin
                        cu    <= cu + 6'd1;
                        state <= ({1'b0, cu} == msg_ncu - 7'd1) ? A_END : A_CU;
                    end else begin
                        pair  <= pair + 2'd1;
                        state <= A_READ;
                    end
                end

            A_END:
                if (adv) begin
                    out_valid  <= 1'b1;
                    out_kind   <= 2'd2;
                    out_data   <= 64'd0;
                    pop_pulse <= 1'b1;
                    if (msg_has_slot)
                        sent_pulse[msg_slot] <= 1'b1;
                    asm_on    <= 1'b0;
                    gap       <= GAP_CLOCKS;
                    state     <= A_IDLE;
                end

            // The FLUSH's dropped count is the number of RESULTs of
            // status 4 sent since the last FLUSH, so that the count and
            // the statuses come from one decision per CTU.
            A_PASS:
                if (adv & msg_valid) begin
                    out_valid <= 1'b1;
                    out_kind  <= msg_kind;
                    out_data  <= msg_data;
                    if (msg_kind == 2'd0)
                        pass_flush <= msg_data[7:0] == `MSG_FLUSH;
                    if ((msg_kind == 2'd1) & pass_flush) begin
                        out_data[11:4] <= flushed_count;
                        flushed_count  <= 8'd0;
                        pass_flush     <= 1'b0;
                    end
                    if (msg_kind == 2'd2) begin
                        gap   <= GAP_CLOCKS;
                        state <= A_IDLE;
                    end
                end

            default:
                state <= A_IDLE;
            endcase
        end
    end

endmodule
