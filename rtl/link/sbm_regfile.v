// ===================================================================
// sbm_regfile.v : host-visible registers and error counters
// ===================================================================
module sbm_regfile #(
    parameter LANES            = 7,
    parameter GRADE            = 8,
    parameter [31:0] VERSION   = 32'h0001_0000,
    parameter BAD_RUN_DEFAULT  = 4,
    parameter WATCHDOG_DEFAULT = 1050
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        reg_wr,
    input  wire        reg_rd,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wr_data,
    output reg  [31:0] reg_rd_data,

    output reg  [7:0]  cfg_bad_run_limit,
    output reg  [15:0] cfg_watchdog,

    input  wire [7:0]  ev_bad_frames,
    input  wire        ev_seq_gap,
    input  wire        ev_ctu_dropped,
    input  wire        ev_block_dropped,
    input  wire        ev_unknown_pic,
    input  wire        ev_pic_rejected,
    input  wire        ev_flush,
    input  wire [3:0]  flush_reason,
    input  wire [7:0]  flush_count,
    input  wire [1:0]  link_state,

    // SDRAM read-capture calibration
    input  wire        ev_cal_dropped,
    output reg  [4:0]  cal_index,
    input  wire [31:0] cal_status_a,
    input  wire [31:0] cal_status_b,
    input  wire [31:0] cal_bit_a,
    input  wire [31:0] cal_bit_b
);

    // ---- register map ---------------------------------------------
    localparam [15:0] A_ID            = 16'h0000;
    localparam [15:0] A_VERSION       = 16'h0004;
    localparam [15:0] A_BUILD         = 16'h0008;
    localparam [15:0] A_BAD_RUN_LIMIT = 16'h0010;
    localparam [15:0] A_WATCHDOG      = 16'h0014;
    localparam [15:0] A_BAD_FRAMES    = 16'h0020;
    localparam [15:0] A_SEQ_GAPS      = 16'h0024;
    localparam [15:0] A_CTU_DROPPED   = 16'h0028;
    localparam [15:0] A_BLOCK_DROPPED = 16'h002C;
    localparam [15:0] A_UNKNOWN_PIC   = 16'h0030;
    localparam [15:0] A_PIC_REJECTED  = 16'h0034;
    localparam [15:0] A_FLUSH_COUNT   = 16'h0040;
    localparam [15:0] A_FLUSH_REASON  = 16'h0044;
    localparam [15:0] A_LINK_STATE    = 16'h0048;
    localparam [15:0] A_CAL_A         = 16'h0070;
    localparam [15:0] A_CAL_B         = 16'h0074;
    localparam [15:0] A_CAL_INDEX     = 16'h0078;
    localparam [15:0] A_CAL_BIT       = 16'h007C;
    localparam [15:0] A_CAL_RUNS      = 16'h0080;

    localparam [31:0] ID = 32'h5342_4D43;

    // ---- boundary registers ---------------------------------------
    // Every input is registered once, so a read answers two clocks
    // after reg_rd and the counters follow their events a clock late.
    // The address is decoded to one select per register on the way in,
    // so the read mux is an AND-OR of registered terms.
    localparam S_ID            = 0;
    localparam S_VERSION       = 1;
    localparam S_BUILD         = 2;
    localparam S_BAD_RUN_LIMIT = 3;
    localparam S_WATCHDOG      = 4;
    localparam S_BAD_FRAMES    = 5;
    localparam S_SEQ_GAPS      = 6;
    localparam S_CTU_DROPPED   = 7;
    localparam S_BLOCK_DROPPED = 8;
    localparam S_UNKNOWN_PIC   = 9;
    localparam S_PIC_REJECTED  = 10;
    localparam S_FLUSH_COUNT   = 11;
    localparam S_FLUSH_REASON  = 12;
    localparam S_LINK_STATE    = 13;
    localparam S_CAL_A         = 14;
    localparam S_CAL_B         = 15;
    localparam S_CAL_INDEX     = 16;
    localparam S_CAL_BIT       = 17;
    localparam S_CAL_RUNS      = 18;

    reg        write_seen;
    reg        read_seen;
    reg [18:0] select;
    reg [15:0] write_data;
    reg [7:0]  bad_frame_events;
    reg        seq_gap_event;
    reg        ctu_drop_event;
    reg        block_drop_event;
    reg        cal_drop_event;
    reg        unknown_pic_event;
    reg        pic_reject_event;
    reg        flush_event;
    reg [3:0]  flush_reason_seen;
    reg [7:0]  flush_count_seen;
    reg [1:0]  link_state_seen;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            write_seen        <= 1'b0;
            read_seen         <= 1'b0;
            select            <= 19'd0;
            write_data        <= 16'h0;
            bad_frame_events  <= 8'd0;
            seq_gap_event     <= 1'b0;
            ctu_drop_event    <= 1'b0;
            block_drop_event  <= 1'b0;
            cal_drop_event    <= 1'b0;
            unknown_pic_event <= 1'b0;
            pic_reject_event  <= 1'b0;
            flush_event       <= 1'b0;
            flush_reason_seen <= 4'd0;
            flush_count_seen  <= 8'd0;
            link_state_seen   <= 2'd0;
        end else begin
            write_seen        <= reg_wr;
            read_seen         <= reg_rd;
            select[S_ID]            <= reg_addr == A_ID;
            select[S_VERSION]       <= reg_addr == A_VERSION;
            select[S_BUILD]         <= reg_addr == A_BUILD;
            select[S_BAD_RUN_LIMIT] <= reg_addr == A_BAD_RUN_LIMIT;
            select[S_WATCHDOG]      <= reg_addr == A_WATCHDOG;
            select[S_BAD_FRAMES]    <= reg_addr == A_BAD_FRAMES;
            select[S_SEQ_GAPS]      <= reg_addr == A_SEQ_GAPS;
            select[S_CTU_DROPPED]   <= reg_addr == A_CTU_DROPPED;
            select[S_BLOCK_DROPPED] <= reg_addr == A_BLOCK_DROPPED;
            select[S_UNKNOWN_PIC]   <= reg_addr == A_UNKNOWN_PIC;
            select[S_PIC_REJECTED]  <= reg_addr == A_PIC_REJECTED;
            select[S_FLUSH_COUNT]   <= reg_addr == A_FLUSH_COUNT;
            select[S_FLUSH_REASON]  <= reg_addr == A_FLUSH_REASON;
            select[S_LINK_STATE]    <= reg_addr == A_LINK_STATE;
            select[S_CAL_A]         <= reg_addr == A_CAL_A;
            select[S_CAL_B]         <= reg_addr == A_CAL_B;
            select[S_CAL_INDEX]     <= reg_addr == A_CAL_INDEX;
            select[S_CAL_BIT]       <= reg_addr == A_CAL_BIT;
            select[S_CAL_RUNS]      <= reg_addr == A_CAL_RUNS;
            write_data        <= reg_wr_data[15:0];
            bad_frame_events  <= ev_bad_frames;
            seq_gap_event     <= ev_seq_gap;
            ctu_drop_event    <= ev_ctu_dropped;
            block_drop_event  <= ev_block_dropped;
            cal_drop_event    <= ev_cal_dropped;
            unknown_pic_event <= ev_unknown_pic;
            pic_reject_event  <= ev_pic_rejected;
            flush_event       <= ev_flush;
            flush_reason_seen <= flush_reason;
            flush_count_seen  <= flush_count;
            link_state_seen   <= link_state;
        end
    end

    reg [31:0] bad_frames;
    reg [31:0] seq_gaps;
    reg [31:0] ctu_dropped;
    reg [31:0] block_dropped;
    reg [31:0] unknown_pic;
    reg [31:0] pic_rejected;
    reg [3:0]  last_reason;

    // ---- writes and counters --------------------------------------
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cfg_bad_run_limit <= BAD_RUN_DEFAULT[7:0];
            cfg_watchdog      <= WATCHDOG_DEFAULT[15:0];
            bad_frames        <= 32'd0;
            seq_gaps          <= 32'd0;
            ctu_dropped       <= 32'd0;
            block_dropped     <= 32'd0;
            unknown_pic       <= 32'd0;
            pic_rejected      <= 32'd0;
            last_reason       <= 4'd0;
        end else begin
            if (write_seen && select[S_BAD_RUN_LIMIT])
                cfg_bad_run_limit <= write_data[7:0];
            if (write_seen && select[S_WATCHDOG])
                cfg_watchdog <= (write_data[15:0] < 16'd64) ? 16'd64 : write_data[15:0];

            bad_frames    <= bad_frames    + {24'd0, bad_frame_events};
            seq_gaps      <= seq_gaps      + {31'd0, seq_gap_event};
            ctu_dropped   <= ctu_dropped   + {31'd0, ctu_drop_event};
            block_dropped <= block_dropped + {31'd0, block_drop_event} + {31'd0, cal_drop_event};
            unknown_pic   <= unknown_pic   + {31'd0, unknown_pic_event};
            pic_rejected  <= pic_rejected  + {31'd0, pic_reject_event};
            if (flush_event)
                last_reason <= flush_reason_seen;
        end
    end

    // ---- calibration results --------------------------------------
    // Each status word arrives whole from its channel. A run is counted
    // when the running bit rises, and the counts wrap.
    reg [31:0] cal_status_a_seen;
    reg [31:0] cal_status_b_seen;
    reg [31:0] cal_bit_seen;
    reg        cal_channel;
    reg [15:0] cal_runs_a;
    reg [15:0] cal_runs_b;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cal_index         <= 5'd0;
            cal_channel       <= 1'b0;
            cal_status_a_seen <= 32'd0;
            cal_status_b_seen <= 32'd0;
            cal_bit_seen      <= 32'd0;
            cal_runs_a        <= 16'd0;
            cal_runs_b        <= 16'd0;
        end else begin
            if (write_seen && select[S_CAL_INDEX])
                {cal_channel, cal_index} <= write_data[5:0];
            cal_status_a_seen <= cal_status_a;
            cal_status_b_seen <= cal_status_b;
            cal_bit_seen      <= cal_channel ? cal_bit_b : cal_bit_a;
            cal_runs_a <= cal_runs_a + {15'd0, cal_status_a[2] && !cal_status_a_seen[2]};
            cal_runs_b <= cal_runs_b + {15'd0, cal_status_b[2] && !cal_status_b_seen[2]};
        end
    end

    // ---- reads ----------------------------------------------------
    // An address outside the map selects nothing and reads zero.
    wire [31:0] read_value =
        ({32{select[S_ID]}}            & ID) |
        ({32{select[S_VERSION]}}       & VERSION) |
        ({32{select[S_BUILD]}}         & {24'd0, GRADE[3:0], LANES[3:0]}) |
        ({32{select[S_BAD_RUN_LIMIT]}} & {24'd0, cfg_bad_run_limit}) |
        ({32{select[S_WATCHDOG]}}      & {16'd0, cfg_watchdog}) |
        ({32{select[S_BAD_FRAMES]}}    & bad_frames) |
        ({32{select[S_SEQ_GAPS]}}      & seq_gaps) |
        ({32{select[S_CTU_DROPPED]}}   & ctu_dropped) |
        ({32{select[S_BLOCK_DROPPED]}} & block_dropped) |
        ({32{select[S_UNKNOWN_PIC]}}   & unknown_pic) |
        ({32{select[S_PIC_REJECTED]}}  & pic_rejected) |
        ({32{select[S_FLUSH_COUNT]}}   & {24'd0, flush_count_seen}) |
        ({32{select[S_FLUSH_REASON]}}  & {28'd0, last_reason}) |
        ({32{select[S_LINK_STATE]}}    & {30'd0, link_state_seen}) |
        ({32{select[S_CAL_A]}}         & cal_status_a_seen) |
        ({32{select[S_CAL_B]}}         & cal_status_b_seen) |
        ({32{select[S_CAL_INDEX]}}     & {26'd0, cal_channel, cal_index}) |
        ({32{select[S_CAL_BIT]}}       & cal_bit_seen) |
        ({32{select[S_CAL_RUNS]}}      & {cal_runs_b, cal_runs_a});

    always @(posedge clk or posedge rst) begin
        if (rst)
            reg_rd_data <= 32'd0;
        else if (read_seen)
            reg_rd_data <= read_value;
    end

endmodule
