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
    // Write port register
    // ---------------------------------------------------------------
    // Parser writes are registered on entry. A slot is read only after
    // its header event, which leaves the parser after the last write.
    reg        wr_en;
    reg        wr_slot;
    reg        wr_is_job;
    reg [11:0] wr_addr;
    reg [63:0] wr_data;

    always @(posedge clk) begin
        wr_en     <= cs_wr_en & ~rst;
        wr_slot   <= cs_wr_slot;
        wr_is_job <= cs_wr_job;
        wr_addr   <= cs_wr_addr;
        wr_data   <= cs_wr_data;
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

    wire [12:0] jr_addr0 = jr_addr[12:0];
    wire [12:0] jr_addr1 = jr_addr[25:13];

    reg  [1:0] jr_slot_q;
    reg  [1:0] jr_tail_q;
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

            wire wsel = wr_slot == s;
            wire [10:0] main_addr_a = (wr_main & wsel) ? {wr_cu, wr_beat[4:0]} : {jr_addr0[11:6], jr_addr0[4:0]};
            wire [7:0]  tail_addr_a = (wr_tail & wsel) ? {wr_cu, wr_beat[1:0]} : {jr_addr0[11:6], jr_addr0[1:0]};

            always @(posedge clk) begin
                if (wr_main & wsel)
                    main_mem[main_addr_a] <= wr_data;
                main_qa <= main_mem[main_addr_a];
            end

            always @(posedge clk)
                main_qb <= main_mem[{jr_addr1[11:6], jr_addr1[4:0]}];

            always @(posedge clk) begin
                if (wr_tail & wsel)
                    tail_mem[tail_addr_a] <= wr_data;
                tail_qa <= tail_mem[tail_addr_a];
            end

            always @(posedge clk)
                tail_qb <= tail_mem[{jr_addr1[11:6], jr_addr1[1:0]}];

            assign main_a[s] = main_qa;
            assign main_b[s] = main_qb;
            assign tail_a[s] = tail_qa;
            assign tail_b[s] = tail_qb;
        end
    endgenerate

    always @(posedge clk) begin
        jr_slot_q <= {jr_addr1[12], jr_addr0[12]};
        jr_tail_q <= {jr_addr1[5], jr_addr0[5]};
    end

    assign jr_data[63:0]   = jr_tail_q[0] ? tail_a[jr_slot_q[0]] : main_a[jr_slot_q[0]];
    assign jr_data[127:64] = jr_tail_q[1] ? tail_b[jr_slot_q[1]] : main_b[jr_slot_q[1]];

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

                localparam integer ROW_INT = c / 2;
                localparam [1:0]  ROW = ROW_INT[1:0];
                wire even_hit = row_even == ROW;
                wire odd_hit  = row_odd  == ROW;
                wire we = wr_luma & (wr_slot == s) & (even_hit | odd_hit);
                wire [9:0]  waddr = {wr_row[6:2], wr_x8, odd_hit};
                wire [15:0] wdata = odd_hit ? wr_data[32 + 16 * (c % 2) +: 16]
                                            : wr_data[16 * (c % 2) +: 16];
                wire [9:0]  addr_a = we ? waddr : rq_sb[9:0];

                always @(posedge clk) begin
                    if (we)
                        mem[addr_a] <= wdata;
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
