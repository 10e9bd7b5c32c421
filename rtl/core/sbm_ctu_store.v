// ===================================================================
// sbm_ctu_store.v : current CTU luma and CU job records
// ===================================================================
`include "sbm_defs.vh"

module sbm_ctu_store #(
    parameter LANES = 7
) (
    input  wire                clk,
    input  wire                rst,

    input  wire                cs_wr_en,
    input  wire                cs_wr_slot,
    input  wire                cs_wr_job,
    input  wire [11:0]         cs_wr_addr,
    input  wire [63:0]         cs_wr_data,

    input  wire [25:0]         jr_addr,
    output wire [127:0]        jr_data,

    input  wire [1:0]          tdm_phase,
    input  wire [LANES-1:0]    lb_req_valid,
    input  wire [LANES-1:0]    lb_req_slot,
    input  wire [10*LANES-1:0] lb_req_sb,
    output reg  [255:0]        lb_data,
    output reg  [5:0]          lb_lane,
    output reg  [1:0]          lb_data_valid
);

    // ---------------------------------------------------------------
    // Write port registers
    // ---------------------------------------------------------------
    // Parser writes are registered on entry with no logic in front, and
    // the array strobes and addresses are decoded into a second register,
    // so that a RAM port sees one multiplexer level. A slot is read only
    // after its header event, which leaves the parser after the last
    // write and takes more than two clocks to reach a reader.
    reg        wr_en;
    reg        wr_slot;
    reg        wr_is_job;
    reg [11:0] wr_addr;
    reg [63:0] wr_data;

    always @(posedge clk) begin
        wr_en     <= cs_wr_en;
        wr_slot   <= cs_wr_slot;
        wr_is_job <= cs_wr_job;
        wr_addr   <= cs_wr_addr;
        wr_data   <= cs_wr_data;
        if (rst)
            wr_en <= 1'b0;
    end

    // ---------------------------------------------------------------
    // Job records
    // ---------------------------------------------------------------
    // Beats 0 to 31 of a record sit in the main array at {CU, beat},
    // beats 32 to 34 in the tail array at {CU, beat[1:0]}. Port A of a
    // slot writes or serves engine 0, port B serves engine 1. The parser
    // only writes a slot that the scheduler has freed, so a write never
    // meets an engine read of the same slot.

    wire [5:0] wr_cu   = wr_addr[11:6];
    wire [5:0] wr_beat = wr_addr[5:0];
    wire       wr_job  = wr_en & wr_is_job;
    wire       wr_main = wr_job & ~wr_beat[5];
    wire       wr_tail = wr_job & (wr_beat[5:2] == 4'b1000) & (wr_beat[1:0] != 2'b11);

    // job write strobes and addresses
    reg [1:0]  main_we;
    reg [1:0]  tail_we;
    reg [10:0] main_waddr;
    reg [7:0]  tail_waddr;
    reg [63:0] job_wdata;

    always @(posedge clk) begin
        main_we    <= {wr_main & wr_slot, wr_main & ~wr_slot};
        tail_we    <= {wr_tail & wr_slot, wr_tail & ~wr_slot};
        main_waddr <= {wr_cu, wr_beat[4:0]};
        tail_waddr <= {wr_cu, wr_beat[1:0]};
        job_wdata  <= wr_data;
    end

    wire [12:0] jr_addr0 = jr_addr[12:0];
    wire [12:0] jr_addr1 = jr_addr[25:13];

    // The RAM outputs are registered before the slot and array choice,
    // because the block RAM clock-to-output time leaves no room for
    // logic and a route to the engines. A beat leaves two clocks after
    // its address.
    reg  [1:0] jr_slot_q, jr_slot_qq;
    reg  [1:0] jr_tail_q, jr_tail_qq;
    wire [63:0] main_a [0:1];
    wire [63:0] main_b [0:1];
    wire [63:0] tail_a [0:1];
    wire [63:0] tail_b [0:1];

    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : job_slot
            (* no_rw_check *)
            reg [63:0] main_mem [0:2047];
            (* no_rw_check *)
            reg [63:0] tail_mem [0:255];
            reg [63:0] main_qa, main_qb, tail_qa, tail_qb;
            reg [63:0] main_qa_r, main_qb_r, tail_qa_r, tail_qb_r;

            wire [10:0] main_addr_a = main_we[s] ? main_waddr : {jr_addr0[11:6], jr_addr0[4:0]};
            wire [7:0]  tail_addr_a = tail_we[s] ? tail_waddr : {jr_addr0[11:6], jr_addr0[1:0]};

            always @(posedge clk) begin
                if (main_we[s])
                    main_mem[main_addr_a] <= job_wdata;
                main_qa <= main_mem[main_addr_a];
            end

            always @(posedge clk)
                main_qb <= main_mem[{jr_addr1[11:6], jr_addr1[4:0]}];

            always @(posedge clk) begin
                if (tail_we[s])
                    tail_mem[tail_addr_a] <= job_wdata;
                tail_qa <= tail_mem[tail_addr_a];
            end

            always @(posedge clk)
                tail_qb <= tail_mem[{jr_addr1[11:6], jr_addr1[1:0]}];

            always @(posedge clk) begin
                main_qa_r <= main_qa;
                main_qb_r <= main_qb;
                tail_qa_r <= tail_qa;
                tail_qb_r <= tail_qb;
            end

            assign main_a[s] = main_qa_r;
            assign main_b[s] = main_qb_r;
            assign tail_a[s] = tail_qa_r;
            assign tail_b[s] = tail_qb_r;
        end
    endgenerate

    always @(posedge clk) begin
        jr_slot_q  <= {jr_addr1[12], jr_addr0[12]};
        jr_tail_q  <= {jr_addr1[5], jr_addr0[5]};
        jr_slot_qq <= jr_slot_q;
        jr_tail_qq <= jr_tail_q;
    end

    assign jr_data[63:0]   = jr_tail_qq[0] ? tail_a[jr_slot_qq[0]] : main_a[jr_slot_qq[0]];
    assign jr_data[127:64] = jr_tail_qq[1] ? tail_b[jr_slot_qq[1]] : main_b[jr_slot_qq[1]];

    // ---------------------------------------------------------------
    // Luma
    // ---------------------------------------------------------------
    // Each slot is eight RAM columns of 1024 x 16, one word per 4x4
    // block at {y, x}. Column c holds two samples of block row c/2, but
    // for odd block columns the rows are rotated by two. A write beat
    // (8 samples of one row) then splits into an even and an odd block
    // that land in disjoint columns, each column with its own address.

    wire [6:0] wr_row  = wr_addr[10:4];
    wire [3:0] wr_x8   = wr_addr[3:0];
    wire       wr_luma = wr_en & ~wr_is_job;
    wire [1:0] row_even = wr_row[1:0];
    wire [1:0] row_odd  = wr_row[1:0] + 2'd2;

    // column write strobes, addresses and data
    reg [15:0]  col_we;
    reg [79:0]  col_waddr;
    reg [127:0] col_wdata;
    integer     wc;

    always @(posedge clk)
        for (wc = 0; wc < 8; wc = wc + 1) begin
            col_we[wc]              <= wr_luma & ~wr_slot & ((row_even == wc[2:1]) | (row_odd == wc[2:1]));
            col_we[8 + wc]          <= wr_luma &  wr_slot & ((row_even == wc[2:1]) | (row_odd == wc[2:1]));
            col_waddr[10 * wc +: 10] <= {wr_row[6:2], wr_x8, row_odd == wc[2:1]};
            col_wdata[16 * wc +: 16] <= (row_odd == wc[2:1]) ? wr_data[32 + 16 * (wc % 2) +: 16]
                                                            : wr_data[16 * (wc % 2) +: 16];
        end

    // request capture by phase
    reg  [1:0]  rq_valid;
    reg  [1:0]  rq_slot;
    reg  [19:0] rq_sb;
    reg  [5:0]  rq_lane;

    wire [7:0]  req_valid8;
    wire [7:0]  req_slot8;
    wire [79:0] req_sb8;

    assign req_valid8[LANES-1:0]    = lb_req_valid;
    assign req_slot8[LANES-1:0]     = lb_req_slot;
    assign req_sb8[10*LANES-1:0]    = lb_req_sb;
    generate
        if (LANES < 8) begin : pad
            assign req_valid8[7:LANES]  = 0;
            assign req_slot8[7:LANES]   = 0;
            assign req_sb8[79:10*LANES] = 0;
        end
    endgenerate
    wire [2:0]  lane_even  = {tdm_phase, 1'b0};
    wire [2:0]  lane_odd   = {tdm_phase, 1'b1};

    always @(posedge clk) begin
        rq_valid <= {req_valid8[lane_odd], req_valid8[lane_even]};
        rq_slot  <= {req_slot8[lane_odd], req_slot8[lane_even]};
        rq_sb    <= {req_sb8[10 * lane_odd +: 10], req_sb8[10 * lane_even +: 10]};
        rq_lane  <= {lane_odd, lane_even};
        if (rst)
            rq_valid <= 2'b00;
    end

    wire [127:0] luma_a [0:1];
    wire [127:0] luma_b [0:1];

    genvar c;
    generate
        for (s = 0; s < 2; s = s + 1) begin : luma_slot
            for (c = 0; c < 8; c = c + 1) begin : column
                (* no_rw_check *)
                reg [15:0] mem [0:1023];
                reg [15:0] qa, qb, qa_r, qb_r;

                wire        we     = col_we[8 * s + c];
                wire [9:0]  addr_a = we ? col_waddr[10 * c +: 10] : rq_sb[9:0];

                always @(posedge clk) begin
                    if (we)
                        mem[addr_a] <= col_wdata[16 * c +: 16];
                    qa <= mem[addr_a];
                    qa_r <= qa;
                end

                always @(posedge clk) begin
                    qb <= mem[rq_sb[19:10]];
                    qb_r <= qb;
                end

                assign luma_a[s][16 * c +: 16] = qa_r;
                assign luma_b[s][16 * c +: 16] = qb_r;
            end
        end
    endgenerate

    // read pipeline: request, RAM, RAM output register, unrotate
    reg [1:0] st1_valid, st2_valid;
    reg [1:0] st1_slot,  st2_slot;
    reg [1:0] st1_odd,   st2_odd;
    reg [5:0] st1_lane,  st2_lane;

    always @(posedge clk) begin
        st1_valid <= rq_valid;
        st1_slot  <= rq_slot;
        st1_odd   <= {rq_sb[10], rq_sb[0]};
        st1_lane  <= rq_lane;
        st2_valid <= st1_valid;
        st2_slot  <= st1_slot;
        st2_odd   <= st1_odd;
        st2_lane  <= st1_lane;
        if (rst) begin
            st1_valid <= 2'b00;
            st2_valid <= 2'b00;
        end
    end

    wire [127:0] word0 = luma_a[st2_slot[0]];
    wire [127:0] word1 = luma_b[st2_slot[1]];

    always @(posedge clk) begin
        lb_data[127:0]   <= st2_odd[0] ? {word0[63:0], word0[127:64]} : word0;
        lb_data[255:128] <= st2_odd[1] ? {word1[63:0], word1[127:64]} : word1;
        lb_lane          <= st2_lane;
        lb_data_valid    <= st2_valid;
        if (rst)
            lb_data_valid <= 2'b00;
    end

endmodule
