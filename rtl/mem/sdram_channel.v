// ===================================================================
// sdram_channel.v : SDR SDRAM controller, arbiter and crossings
// ===================================================================

// The out-of-context timing build keeps the pin registers in the fabric,
// because nextpnr packs I/O registers only next to placed pins.
`ifdef SDRAM_FABRIC_IO
`define SDRAM_IOFF
`else
`define SDRAM_IOFF (* syn_useioff *)
`endif

module sdram_channel #(
    parameter integer INIT_WAIT        = 12600,
    parameter integer REFRESH_INTERVAL = 925,
    parameter integer CAPTURE_PHASE    = 414,
    parameter integer CAL_MIN_TAPS     = 10,
    parameter integer T_RCD            = 2,
    parameter integer T_RP             = 2,
    parameter integer T_RAS            = 6,
    parameter integer T_RC             = 8,
    parameter integer T_RRD            = 2,
    parameter integer T_WR             = 2,
    parameter integer T_MRD            = 2,
    parameter integer T_RFC            = 9
) (
    // clocks and resets
    input  wire        clk_sdram,
    input  wire        rst_sdram,
    input  wire        clk_capture,
    input  wire        clk_core,
    input  wire        rst_core,

    // device pins
    output wire        sd_clk,
    output wire        sd_cke,
    output wire        sd_cs_n,
    output wire        sd_ras_n,
    output wire        sd_cas_n,
    output wire        sd_we_n,
    output wire [1:0]  sd_ba,
    output wire [12:0] sd_a,
    output wire [3:0]  sd_dqm,
    inout  wire [31:0] sd_dq,

    // read bursts (core)
    input  wire        rd_req_valid,
    output wire        rd_req_ready,
    input  wire [22:0] rd_req,
    output wire        rd_rsp_valid,
    output wire [63:0] rd_rsp_data,
    input  wire        rd_rsp_pop,

    // write buffer and blocks (core)
    input  wire        wb_wr_en,
    input  wire [9:0]  wb_wr_addr,
    input  wire [63:0] wb_wr_data,
    input  wire        blk_valid,
    output wire        blk_ready,
    input  wire [23:0] blk,
    output wire        blk_done,
    output wire [2:0]  blk_done_buffer,
    // Block writes wait for reads whatever the buffer holds, so the
    // occupancy level is not used.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        wbuf_over_quarter,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        ready,

    // read-capture calibration results (core)
    input  wire [4:0]  cal_index,
    output wire [31:0] cal_status,
    output wire [31:0] cal_bit
);

    // ---------------------------------------------------------------
    // Device constants
    // ---------------------------------------------------------------
    localparam integer CAS_LATENCY  = 3;
    localparam integer BURST        = 8;
    localparam integer CAPTURE_WHOLE = CAPTURE_PHASE / 360;
    localparam integer CAPTURE_FRACT = CAPTURE_PHASE % 360;
    localparam integer READ_LATENCY  = CAS_LATENCY + 3 + CAPTURE_WHOLE +
                                       ((CAPTURE_FRACT > 180) ? 1 : 0);
    localparam [12:0]  MODE_VALUE   = 13'h0033;

    // Calibration burst, word 0 in the low bits. It goes to the reserved
    // line, bank 3 row 8191 columns 0 to 7, which no slot reaches.
    localparam [255:0] CAL_PATTERN  = {32'hAAAA_AAAA, 32'h5555_5555, 32'hFFFF_FFFF, 32'h0000_0000,
                                       32'h5555_5555, 32'hAAAA_AAAA, 32'h0000_0000, 32'hFFFF_FFFF};
    localparam [1:0]   CAL_BANK     = 2'd3;
    localparam [12:0]  CAL_ROW      = 13'd8191;

    // Minimum command spacings. The counters load a clock after the
    // command, so each spacing is loaded minus two.
    localparam [3:0] N_ACT_CAS = T_RCD[3:0] - 4'd2;
    localparam [3:0] N_ACT_PRE = T_RAS[3:0] - 4'd2;
    localparam [3:0] N_ACT_ACT = T_RC[3:0] - 4'd2;
    localparam [3:0] N_ACT_ANY = T_RRD[3:0] - 4'd2;
    localparam [3:0] N_PRE_ACT = T_RP[3:0] - 4'd2;
    localparam [3:0] N_RD_RD   = BURST[3:0] - 4'd2;
    localparam [3:0] N_RD_PRE  = BURST[3:0] - 4'd2;
    localparam [3:0] N_WR_WR   = BURST[3:0] - 4'd2;
    localparam [3:0] N_WR_RD   = BURST[3:0] - 4'd2;
    localparam [3:0] N_WR_PRE  = BURST[3:0] - 4'd2 + T_WR[3:0];
    localparam [3:0] N_REF_ACT = T_RFC[3:0] - 4'd2;
    localparam [3:0] N_MRS_ACT = T_MRD[3:0] - 4'd2;

    // Read to write leaves one idle clock after the device releases the
    // bus (last word at CL + 7, release tOH + tHZ later).
    localparam [3:0] N_RD_WR   = CAS_LATENCY[3:0] + BURST[3:0];

    // ---------------------------------------------------------------
    // Local resets
    // ---------------------------------------------------------------
    // The controller, the pin registers, the sdram side of the crossing
    // queues and the core side each take their own copy, so no reset
    // net runs from the clock block to every register of the channel.
    // A queue's reset synchronizer fed from the controller's copy, which
    // reaches every controller register, missed the grade-7 sdram clock.
    wire rst_control;
    wire rst_pins;
    wire rst_side;
    wire rst_queues;

    sbm_reset_local reset_control (.clk (clk_sdram), .rst_in (rst_sdram), .rst (rst_control));
    sbm_reset_local reset_queues  (.clk (clk_sdram), .rst_in (rst_sdram), .rst (rst_queues));
    sbm_reset_local reset_pins    (.clk (clk_sdram), .rst_in (rst_sdram), .rst (rst_pins));
    sbm_reset_local reset_side    (.clk (clk_core),  .rst_in (rst_core),  .rst (rst_side));

    // ---------------------------------------------------------------
    // Core-side port registers
    // ---------------------------------------------------------------
    // Every core input is registered before the queue logic and every
    // core output leaves a register, so only wire runs between the
    // store manager and the channel. The store manager keeps at most
    // 16 bursts outstanding, so the read and response queues
    // never refuse a word (checked in simulation below).
    localparam [3:0] RESPONSE_CREDITS = 4'd8;

    wire        ready_core;

    reg         req_in_valid;
    reg  [22:0] req_in;
    reg         wb_in_en;
    reg  [9:0]  wb_in_addr;
    reg  [63:0] wb_in_data;
    reg         blk_in_valid;
    reg  [23:0] blk_in;
    reg         pop_in;

    reg         rsp_out_valid;
    reg  [63:0] rsp_out_data;
    reg  [3:0]  rsp_credits;
    reg         rsp_credit_ok;
    reg         done_out;
    reg  [2:0]  done_out_buffer;

    wire        rsp_queue_valid;
    wire [63:0] rsp_queue_data;
    wire        rsp_send = rsp_queue_valid && rsp_credit_ok && ready_core;
    wire        done_valid;
    wire [2:0]  done_queue_data;

    assign rd_req_ready    = ready_core;
    assign blk_ready       = ready_core;
    assign ready           = ready_core;
    assign rd_rsp_valid    = rsp_out_valid;
    assign rd_rsp_data     = rsp_out_data;
    assign blk_done        = done_out;
    assign blk_done_buffer = done_out_buffer;

    always @(posedge clk_core or posedge rst_side) begin
        if (rst_side) begin
            req_in_valid  <= 1'b0;
            wb_in_en      <= 1'b0;
            blk_in_valid  <= 1'b0;
            pop_in        <= 1'b0;
            rsp_out_valid <= 1'b0;
            rsp_credits   <= RESPONSE_CREDITS;
            rsp_credit_ok <= 1'b1;
            done_out      <= 1'b0;
        end else begin
            req_in_valid  <= rd_req_valid && ready_core;
            wb_in_en      <= wb_wr_en;
            blk_in_valid  <= blk_valid && ready_core;
            pop_in        <= rd_rsp_pop;
            rsp_out_valid <= rsp_send;
            done_out      <= done_valid;

            // One credit per beat the store manager can still buffer. A
            // channel that is not ready has an empty response queue, and
            // the store manager drops its own buffer at the same time.
            if (!ready_core) begin
                rsp_credits   <= RESPONSE_CREDITS;
                rsp_credit_ok <= 1'b1;
            end else begin
                rsp_credits   <= rsp_credits - {3'd0, rsp_send} + {3'd0, pop_in};
                rsp_credit_ok <= (rsp_credits - {3'd0, rsp_send} + {3'd0, pop_in}) != 4'd0;
            end
        end
    end

    always @(posedge clk_core) begin
        req_in          <= rd_req;
        wb_in_addr      <= wb_wr_addr;
        wb_in_data      <= wb_wr_data;
        blk_in          <= blk;
        rsp_out_data    <= rsp_queue_data;
        done_out_buffer <= done_queue_data;
    end

    // ---------------------------------------------------------------
    // Core-side crossings
    // ---------------------------------------------------------------
    wire [3:0]  unused_room;
    wire        rdq_valid;
    wire [22:0] rdq_data;
    reg         rdq_pop;
    wire        rdq_wr_ready;

    wire        blq_valid;
    wire [23:0] blq_data;
    wire        blq_wr_ready;
    reg         blq_pop;

    reg         done_push;
    reg  [2:0]  done_buffer;

    wire        rsp_push;
    wire [63:0] rsp_push_data;
    wire        rsp_wr_ready;

    sbm_async_fifo #(.WIDTH(23), .ADDR_WIDTH(4)) read_queue (
        .wr_clk (clk_core),    .wr_rst (rst_side),
        .wr_valid (req_in_valid), .wr_ready (rdq_wr_ready), .wr_room (unused_room[0]), .wr_data (req_in),
        .wr_commit (1'b1), .wr_discard (1'b0),
        .rd_clk (clk_sdram),   .rd_rst (rst_queues),
        .rd_valid (rdq_valid), .rd_ready (rdq_pop), .rd_data (rdq_data)
    );

    // A block record trails the last word of its block. That word is
    // written to the buffer two core clocks after the store manager
    // registers it (its port register, then this one), and the record
    // needs at least four (the store manager's judgement, descriptor
    // queue and port register, then this one) plus the pointer
    // crossing, so the sdram side never reads a word before it is
    // written.
    sbm_async_fifo #(.WIDTH(24), .ADDR_WIDTH(3)) block_queue (
        .wr_clk (clk_core),    .wr_rst (rst_side),
        .wr_valid (blk_in_valid), .wr_ready (blq_wr_ready), .wr_room (unused_room[1]), .wr_data (blk_in),
        .wr_commit (1'b1), .wr_discard (1'b0),
        .rd_clk (clk_sdram),   .rd_rst (rst_queues),
        .rd_valid (blq_valid), .rd_ready (blq_pop), .rd_data (blq_data)
    );

    wire done_ready;
    sbm_async_fifo #(.WIDTH(3), .ADDR_WIDTH(3)) done_queue (
        .wr_clk (clk_sdram),   .wr_rst (rst_queues),
        .wr_valid (done_push), .wr_ready (done_ready), .wr_room (unused_room[2]), .wr_data (done_buffer),
        .wr_commit (1'b1), .wr_discard (1'b0),
        .rd_clk (clk_core),    .rd_rst (rst_side),
        .rd_valid (done_valid), .rd_ready (1'b1), .rd_data (done_queue_data)
    );

    sbm_async_fifo #(.WIDTH(64), .ADDR_WIDTH(6)) response_queue (
        .wr_clk (clk_sdram),   .wr_rst (rst_queues),
        .wr_valid (rsp_push),  .wr_ready (rsp_wr_ready), .wr_room (unused_room[3]), .wr_data (rsp_push_data),
        .wr_commit (1'b1), .wr_discard (1'b0),
        .rd_clk (clk_core),    .rd_rst (rst_side),
        .rd_valid (rsp_queue_valid), .rd_ready (rsp_send), .rd_data (rsp_queue_data)
    );

    wire [63:0] wb_rd_data;
    wire [9:0]  wb_rd_addr;
    sbm_ram_sdp #(.WIDTH(64), .ADDR_WIDTH(10)) write_buffer (
        .wr_clk (clk_core),  .wr_en (wb_in_en), .wr_addr (wb_in_addr), .wr_data (wb_in_data),
        .rd_clk (clk_sdram), .rd_en (1'b1),     .rd_addr (wb_rd_addr), .rd_data (wb_rd_data)
    );

    // A core reset alone drops the reads in flight on the sdram side,
    // because their responses would reach a store manager that no
    // longer expects them.
    reg  core_alive;
    wire core_up;

    always @(posedge clk_core or posedge rst_side) begin
        if (rst_side)
            core_alive <= 1'b0;
        else
            core_alive <= 1'b1;
    end

    sbm_sync #(.WIDTH(1)) sync_core_up (
        .clk (clk_sdram), .rst (rst_control), .d (core_alive), .q (core_up)
    );

    // The channel takes traffic once initialised and calibrated.
    reg run;
    reg traffic;
    sbm_sync #(.WIDTH(1)) sync_ready (
        .clk (clk_core), .rst (rst_side), .d (traffic), .q (ready_core)
    );

    // ---------------------------------------------------------------
    // Initialisation and refresh
    // ---------------------------------------------------------------
    localparam [2:0] I_WAIT = 3'd0;
    localparam [2:0] I_PALL = 3'd1;
    localparam [2:0] I_REF1 = 3'd2;
    localparam [2:0] I_REF2 = 3'd3;
    localparam [2:0] I_MRS  = 3'd4;
    localparam [2:0] I_DONE = 3'd5;

    reg [2:0]  init_step;
    reg [15:0] init_count;
    reg        init_fire;
    reg [10:0] refresh_count;
    reg        refresh_due;
    reg        refresh_closed;
    reg [1:0]  mrs_sent;

    wire init_pall = init_fire && (init_step == I_PALL);
    wire init_ref  = init_fire && (init_step == I_REF1 || init_step == I_REF2);
    wire init_mrs  = init_fire && (init_step == I_MRS);

    // ---------------------------------------------------------------
    // Bank state and spacing
    // ---------------------------------------------------------------
    // Bank state and spacing counters take each command a clock late,
    // from the did_* registers, and no command may issue in that clock.
    // The command choice then reads registered "allowed" flags only,
    // already narrowed to the pending burst's bank.
    reg        bank_open [0:3];
    reg [12:0] bank_row  [0:3];
    reg [3:0]  wait_cas  [0:3];
    reg [3:0]  wait_pre  [0:3];
    reg [3:0]  wait_act  [0:3];
    reg [3:0]  wait_act_any;
    reg [3:0]  wait_read;
    reg [3:0]  wait_write;
    reg [3:0]  ok_cas_next;
    reg [3:0]  ok_pre_next;
    reg [3:0]  ok_act_next;
    reg [3:0]  act_load [0:3];
    reg        pend_ok_cas;
    reg        pend_ok_pre;
    reg        pend_ok_act;
    reg        all_ok_pre;
    reg        all_ok_act;
    reg        ok_act_any;
    reg        ok_read;
    reg        ok_write;

    reg        issued;
    reg        did_act;
    reg        did_pre;
    reg        did_pall;
    reg        did_cas;
    reg        did_read;
    reg        did_ref;
    reg        did_mrs;

    // ---------------------------------------------------------------
    // Arbiter and pending burst
    // ---------------------------------------------------------------
    reg        pend_valid;
    reg        pend_fresh;
    reg        pend_open;
    reg        pend_hit;
    reg        pend_write;
    reg        pend_last;
    reg [1:0]  pend_bank;
    reg [3:0]  pend_select;
    reg [12:0] pend_row;
    reg [7:0]  pend_column;
    reg [2:0]  pend_buffer;
    reg [4:0]  pend_chunk;

    reg        write_waiting;
    reg [2:0]  block_buffer;
    reg [1:0]  block_bank;
    reg [12:0] block_row;
    reg [5:0]  block_left;
    reg [4:0]  block_next;

    // The head of the read queue is copied into read_head, so the
    // arbiter never drives the queue's pointer logic in the same clock.
    reg        read_valid;
    reg [22:0] read_head;

    // A block write waits while a read is in read_head or at the head
    // of the read queue. Reads enter the queue only once their rows are
    // committed, so writes always drain.
    wire reads_waiting = read_valid || rdq_valid;
    wire take_write    = write_waiting && !reads_waiting;
    wire take_read     = read_valid;
    wire load_traffic  = traffic && core_up && !pend_valid && (take_write || take_read);

    // Calibration bursts use the pending slot as well and need no core
    // side.
    wire cal_active;
    wire cal_passed;
    wire cal_request;
    wire cal_request_write;
    wire cal_load      = cal_request && !pend_valid;
    wire load_pending  = load_traffic || cal_load;

    // ---------------------------------------------------------------
    // Write data sequencer
    // ---------------------------------------------------------------
    // The buffer RAM has a slow clock-to-out, so every beat passes two
    // fabric registers (wb_rd_q, next to the RAM, then wseq_beat) before
    // the pins. Write data leaves a clock after the WRITE decision, and
    // the command takes one more register to match. A write is issued
    // only after its first beat sits in wseq_beat and the second is in
    // wb_rd_q, and the next write's prefetch starts at word 3.
    reg        wseq_active;
    reg        wseq_end;
    reg        wseq_last;
    reg [2:0]  wseq_buffer;
    reg [2:0]  wseq_word;
    reg [63:0] wb_rd_q;
    reg [1:0]  pattern_read;
    reg [1:0]  pattern_beat;
    reg [63:0] wseq_beat;
    reg [31:0] wseq_high;
    reg [9:0]  wseq_addr;
    reg [2:0]  prefetch_step;
    integer    beat_part;

    wire prefetch_ok    = (prefetch_step == 3'd4);

    // wseq_beat is loaded at words 1, 3 and 5 of a burst and at prefetch
    // step 3. The enable reaches 64 registers spread along the DQ pins,
    // so it leaves registers of its own, one per 16 bits, set a clock
    // ahead from sequencer registers. The command choice stays off it: a
    // WRITE never issues at word 0, 2 or 4, because the next write's
    // prefetch starts at word 3 and needs four clocks, and no CAS issues
    // at prefetch step 2, which a WRITE leaves only at step 4. The
    // simulation check at the end of the module compares the enable with
    // its definition.
    (* keep *) reg [3:0] beat_load;
    wire beat_load_next = (wseq_active && (wseq_word == 3'd0 || wseq_word == 3'd2 || wseq_word == 3'd4)) ||
                          (prefetch_step == 3'd2 && !load_pending);
    wire beat_load_def  = (wseq_active && wseq_word[0] && wseq_word != 3'd7) || prefetch_step == 3'd3;
    wire hiz_next;
    wire prefetch_start = pend_valid && pend_write && (prefetch_step == 3'd0) &&
                          (!wseq_active || wseq_word >= 3'd3);
    assign wb_rd_addr = wseq_addr;

    // ---------------------------------------------------------------
    // Command choice
    // ---------------------------------------------------------------
    // The issue conditions exclude one another (init before run, refresh
    // before bursts, and one bank state per pending burst), so the
    // commands are one-hot without a priority chain.
    // pend_armed is run, a valid and looked-up pending burst and no
    // refresh due, set a clock ahead.
    reg  pend_armed;
    wire pend_ready = pend_armed && !issued;

    wire issue_cas  = pend_ready && pend_hit && pend_ok_cas &&
                      (pend_write ? (ok_write && prefetch_ok) : ok_read);
    wire issue_pre  = pend_ready && pend_open && !pend_hit && pend_ok_pre;
    wire issue_act  = pend_ready && !pend_open && pend_ok_act && ok_act_any;
    wire issue_pall = run && refresh_due && !refresh_closed && all_ok_pre && !issued;
    wire issue_ref  = run && refresh_due && refresh_closed && all_ok_act && !issued;

    wire cmd_act   = issue_act;
    wire cmd_pre   = issue_pre;
    wire cmd_pall  = issue_pall || init_pall;
    wire cmd_read  = issue_cas && !pend_write;
    wire cmd_write = issue_cas && pend_write;
    wire cmd_ref   = issue_ref || init_ref;
    wire cmd_mrs   = init_mrs;

    wire [3:0] next_command = {1'b0,
                               !(cmd_act || cmd_pre || cmd_pall || cmd_ref || cmd_mrs),
                               !(cmd_read || cmd_write || cmd_ref || cmd_mrs),
                               !(cmd_write || cmd_pre || cmd_pall || cmd_mrs)};
    wire [1:0]  next_ba = pend_bank;
    wire [12:0] next_a  = ({13{cmd_act}}   & pend_row) |
                          ({13{issue_cas}} & {5'd0, pend_column}) |
                          ({13{cmd_pall}}  & 13'h0400) |
                          ({13{cmd_mrs}}   & MODE_VALUE);

    // ---------------------------------------------------------------
    // Pin registers (packed into the I/O cells)
    // ---------------------------------------------------------------
    // Every output pin register is its own sdram_pin_ff instance. Both
    // channels share the sdram clock and reset, and synthesis merges
    // registers that hold equal values in the two channels (CS# always,
    // any command pin when both take the same burst). One register cannot
    // be packed into two I/O cells.
    wire [3:0]  command_q;
    wire [1:0]  ba_q;
    wire [12:0] a_q;
    wire [3:0]  dqm_q;

    // An ECP5 I/O cell has one clock for its input and output registers,
    // so every DQ register runs on the capture clock (section 5 of the
    // SDRAM channel document). Commands pass two more fabric registers,
    // which give write data the clocks it needs to leave the buffer RAM
    // and reach that domain.
    reg        [31:0] dq_out_q;
    reg               dq_hiz_s;
    (* keep *) wire [31:0] dq_pin_out;
    (* keep *) wire [31:0] dq_hiz_q;
    reg        [3:0]  issue_command;
    reg        [1:0]  issue_ba;
    reg        [12:0] issue_a;
    reg        [3:0]  stage_command;
    reg        [1:0]  stage_ba;
    reg        [12:0] stage_a;
    `SDRAM_IOFF reg [31:0] dq_capture;

    integer b;

    // ---- power-up and refresh -------------------------------------
    // the REFRESH clears the request a clock late, as the counters do
    wire refresh_due_next = run && (did_ref ? 1'b0 : (refresh_count == 11'd0) || refresh_due);

    always @(posedge clk_sdram or posedge rst_control) begin
        if (rst_control) begin
            init_step      <= I_WAIT;
            init_count     <= INIT_WAIT[15:0];
            init_fire      <= 1'b0;
            run            <= 1'b0;
            traffic        <= 1'b0;
            mrs_sent       <= 2'd0;
            refresh_count  <= REFRESH_INTERVAL[10:0];
            refresh_due    <= 1'b0;
            refresh_closed <= 1'b0;
        end else begin
            init_fire <= 1'b0;
            if (init_step != I_DONE) begin
                if (init_count != 16'd0) begin
                    init_count <= init_count - 16'd1;
                    init_fire  <= (init_count == 16'd1);
                end else begin
                    init_step <= init_step + 3'd1;
                    case (init_step)
                    I_PALL:          init_count <= T_RP[15:0];
                    I_REF1, I_REF2:  init_count <= T_RFC[15:0];
                    default:         init_count <= T_MRD[15:0];
                    endcase
                end
            end

            // run waits for the MODE REGISTER SET to reach its pin
            // register, two clocks after it is chosen
            mrs_sent <= {mrs_sent[0], init_mrs};
            if (mrs_sent[1])
                run <= 1'b1;
            traffic <= run && cal_passed;

            refresh_due <= refresh_due_next;
            if (run) begin
                if (refresh_count == 11'd0)
                    refresh_count <= REFRESH_INTERVAL[10:0];
                else
                    refresh_count <= refresh_count - 11'd1;
                if (did_pall)
                    refresh_closed <= 1'b1;
                if (did_ref)
                    refresh_closed <= 1'b0;
            end
        end
    end

    // ---- bank state and spacing counters --------------------------
    // Counters load without a max() against the remaining count. That
    // holds because tRAS + tRP covers tRC and every burst spacing covers
    // the previous one, checked at elaboration below. The pending burst
    // cannot change in the clock after its command, so pend_select
    // still names the bank that the did_* registers act on.
    always @(*) begin
        for (b = 0; b < 4; b = b + 1) begin
            act_load[b] = did_act ? N_ACT_ACT : did_ref ? N_REF_ACT :
                          did_mrs ? N_MRS_ACT : N_PRE_ACT;
            ok_cas_next[b] = (did_act && pend_select[b]) ? (N_ACT_CAS == 4'd0) :
                                                           (wait_cas[b] <= 4'd1);
            ok_pre_next[b] = ((did_act || did_cas) && pend_select[b]) ? 1'b0 :
                                                                        (wait_pre[b] <= 4'd1);
            ok_act_next[b] = (((did_act || did_pre) && pend_select[b]) || did_pall || did_ref || did_mrs) ?
                             (act_load[b] == 4'd0) : (wait_act[b] <= 4'd1);
        end
    end

    always @(posedge clk_sdram or posedge rst_control) begin
        if (rst_control) begin
            issued   <= 1'b0;
            did_act  <= 1'b0;
            did_pre  <= 1'b0;
            did_pall <= 1'b0;
            did_cas  <= 1'b0;
            did_read <= 1'b0;
            did_ref  <= 1'b0;
            did_mrs  <= 1'b0;
        end else begin
            issued   <= issue_cas || issue_pre || issue_act || issue_pall || issue_ref;
            did_act  <= cmd_act;
            did_pre  <= cmd_pre;
            did_pall <= cmd_pall;
            did_cas  <= issue_cas;
            did_read <= cmd_read;
            did_ref  <= cmd_ref;
            did_mrs  <= cmd_mrs;
        end
    end

    always @(posedge clk_sdram or posedge rst_control) begin
        if (rst_control) begin
            for (b = 0; b < 4; b = b + 1) begin
                bank_open[b] <= 1'b0;
                bank_row[b]  <= 13'd0;
                wait_cas[b]  <= 4'd0;
                wait_pre[b]  <= 4'd0;
                wait_act[b]  <= 4'd0;
            end
            pend_ok_cas  <= 1'b1;
            pend_ok_pre  <= 1'b1;
            pend_ok_act  <= 1'b1;
            all_ok_pre   <= 1'b1;
            all_ok_act   <= 1'b1;
            wait_act_any <= 4'd0;
            wait_read    <= 4'd0;
            wait_write   <= 4'd0;
            ok_act_any   <= 1'b1;
            ok_read      <= 1'b1;
            ok_write     <= 1'b1;
        end else begin
            for (b = 0; b < 4; b = b + 1) begin
                if (did_pall || (did_pre && pend_select[b]))
                    bank_open[b] <= 1'b0;
                else if (did_act && pend_select[b]) begin
                    bank_open[b] <= 1'b1;
                    bank_row[b]  <= pend_row;
                end

                if (did_act && pend_select[b])
                    wait_cas[b] <= N_ACT_CAS;
                else
                    wait_cas[b] <= (wait_cas[b] == 4'd0) ? 4'd0 : wait_cas[b] - 4'd1;

                if ((did_act || did_cas) && pend_select[b])
                    wait_pre[b] <= did_act ? N_ACT_PRE : did_read ? N_RD_PRE : N_WR_PRE;
                else
                    wait_pre[b] <= (wait_pre[b] == 4'd0) ? 4'd0 : wait_pre[b] - 4'd1;

                if ((did_act || did_pre) && pend_select[b] || did_pall || did_ref || did_mrs)
                    wait_act[b] <= act_load[b];
                else
                    wait_act[b] <= (wait_act[b] == 4'd0) ? 4'd0 : wait_act[b] - 4'd1;
            end

            pend_ok_cas <= |(ok_cas_next & pend_select);
            pend_ok_pre <= |(ok_pre_next & pend_select);
            pend_ok_act <= |(ok_act_next & pend_select);
            all_ok_pre  <= &ok_pre_next;
            all_ok_act  <= &ok_act_next;

            if (did_act) begin
                wait_act_any <= N_ACT_ANY;
                ok_act_any   <= (N_ACT_ANY == 4'd0);
            end else begin
                wait_act_any <= (wait_act_any == 4'd0) ? 4'd0 : wait_act_any - 4'd1;
                ok_act_any   <= (wait_act_any <= 4'd1);
            end

            if (did_cas) begin
                wait_read  <= did_read ? N_RD_RD : N_WR_RD;
                wait_write <= did_read ? N_RD_WR : N_WR_WR;
                ok_read    <= 1'b0;
                ok_write   <= 1'b0;
            end else begin
                wait_read  <= (wait_read == 4'd0) ? 4'd0 : wait_read - 4'd1;
                wait_write <= (wait_write == 4'd0) ? 4'd0 : wait_write - 4'd1;
                ok_read    <= (wait_read <= 4'd1);
                ok_write   <= (wait_write <= 4'd1);
            end
        end
    end

    // ---- arbiter --------------------------------------------------
    always @(*) begin
        rdq_pop = rdq_valid && (!read_valid || !core_up);
        blq_pop = traffic && !write_waiting && blq_valid;
    end

    // The pending burst spends its first clock looking up its bank, which
    // is hidden behind the burst on the bus.
    wire lookup_open = bank_open[pend_bank] && !cmd_pall && !did_pall;
    wire lookup_hit  = lookup_open && (bank_row[pend_bank] == pend_row);

    always @(posedge clk_sdram or posedge rst_control) begin
        if (rst_control) begin
            pend_valid        <= 1'b0;
            pend_armed        <= 1'b0;
            pend_fresh        <= 1'b0;
            pend_open         <= 1'b0;
            pend_hit          <= 1'b0;
            pend_write        <= 1'b0;
            pend_last         <= 1'b0;
            pend_bank         <= 2'd0;
            pend_select       <= 4'd1;
            pend_row          <= 13'd0;
            pend_column       <= 8'd0;
            pend_buffer       <= 3'd0;
            pend_chunk        <= 5'd0;
            write_waiting     <= 1'b0;
            read_valid        <= 1'b0;
            read_head         <= 23'd0;
            block_buffer      <= 3'd0;
            block_bank        <= 2'd0;
            block_row         <= 13'd0;
            block_left        <= 6'd0;
            block_next        <= 5'd0;
        end else begin
            pend_armed <= run && (core_up || cal_active) && pend_valid && !refresh_due_next;

            if (blq_pop) begin
                write_waiting <= 1'b1;
                block_buffer  <= blq_data[23:21];
                block_bank    <= blq_data[20:19];
                block_row     <= blq_data[18:6];
                block_left    <= blq_data[5:0];
                block_next    <= 5'd0;
            end

            if (pend_fresh) begin
                pend_fresh <= 1'b0;
                pend_open  <= lookup_open;
                pend_hit   <= lookup_hit;
            end else if (cmd_act) begin
                pend_open <= 1'b1;
                pend_hit  <= 1'b1;
            end else if (cmd_pre || cmd_pall) begin
                pend_open <= 1'b0;
                pend_hit  <= 1'b0;
            end

            if (rdq_pop && core_up) begin
                read_valid <= 1'b1;
                read_head  <= rdq_data;
            end else if (load_traffic && take_read) begin
                read_valid <= 1'b0;
            end

            if (!core_up && !cal_active) begin
                read_valid    <= 1'b0;
                write_waiting <= 1'b0;
                if (!issue_cas)
                    pend_valid <= 1'b0;
            end

            if (issue_cas)
                pend_valid <= 1'b0;
            else if (load_pending) begin
                pend_valid <= 1'b1;
                pend_fresh <= 1'b1;
                pend_write <= cal_load ? cal_request_write : take_write;
                if (cal_load) begin
                    pend_bank   <= CAL_BANK;
                    pend_select <= 4'd1 << CAL_BANK;
                    pend_row    <= CAL_ROW;
                    pend_column <= 8'd0;
                    pend_buffer <= 3'd0;
                    pend_chunk  <= 5'd0;
                    pend_last   <= 1'b0;
                end else if (take_write) begin
                    pend_bank         <= block_bank;
                    pend_select       <= 4'd1 << block_bank;
                    pend_row          <= block_row;
                    pend_column       <= {block_next, 3'd0};
                    pend_buffer       <= block_buffer;
                    pend_chunk        <= block_next;
                    pend_last         <= (block_left == 6'd1);
                    block_left        <= block_left - 6'd1;
                    block_next        <= block_next + 5'd1;
                    write_waiting     <= (block_left != 6'd1);
                end else begin
                    pend_bank   <= read_head[22:21];
                    pend_select <= 4'd1 << read_head[22:21];
                    pend_row    <= read_head[20:8];
                    pend_column <= read_head[7:0];
                    pend_last   <= 1'b0;
                end
            end
        end
    end

    // ---- pins and write data --------------------------------------
    always @(posedge clk_sdram or posedge rst_control) begin
        if (rst_control) begin
            issue_command <= 4'b1111;
            issue_ba    <= 2'd0;
            issue_a     <= 13'd0;
            stage_command <= 4'b1111;
            stage_ba    <= 2'd0;
            stage_a     <= 13'd0;
            dq_hiz_s    <= 1'b1;
            wseq_active <= 1'b0;
            wseq_end    <= 1'b0;
            wseq_last   <= 1'b0;
            wseq_buffer <= 3'd0;
            wseq_word   <= 3'd0;
            wb_rd_q     <= 64'd0;
            pattern_read <= 2'd0;
            pattern_beat <= 2'd0;
            wseq_beat   <= 64'd0;
            beat_load   <= 4'd0;
            wseq_high   <= 32'd0;
            wseq_addr   <= 10'd0;
            prefetch_step <= 3'd0;
            done_push   <= 1'b0;
            done_buffer <= 3'd0;
        end else begin
            issue_command <= next_command;
            issue_ba      <= next_ba;
            issue_a       <= next_a;
            stage_command <= issue_command;
            stage_ba      <= issue_ba;
            stage_a       <= issue_a;
            dq_hiz_s <= hiz_next;

            // prefetch of the pending write
            if (load_pending || issue_cas)
                prefetch_step <= 3'd0;
            else if (prefetch_start || (prefetch_step != 3'd0 && prefetch_step != 3'd4))
                prefetch_step <= prefetch_step + 3'd1;

            // Beats 1 to 3 are taken at words 1, 3 and 5 and addressed
            // three clocks before, so the WRITE decision loads no data
            // register.
            if (wseq_active && wseq_word == 3'd0)
                wseq_addr <= {wseq_addr[9:2], 2'd2};
            else if (wseq_active && wseq_word == 3'd2)
                wseq_addr <= {wseq_addr[9:2], 2'd3};
            else if (prefetch_start)
                wseq_addr <= {pend_buffer, pend_chunk, 2'd0};
            else if (prefetch_step == 3'd1)
                wseq_addr <= {pend_buffer, pend_chunk, 2'd1};

            // During calibration the pattern takes the place of the
            // buffer, beat by beat as the buffer would have been read.
            wb_rd_q      <= wb_rd_data;
            pattern_read <= wseq_addr[1:0];
            pattern_beat <= pattern_read;
            beat_load <= {4{beat_load_next}};
            for (beat_part = 0; beat_part < 4; beat_part = beat_part + 1)
                if (beat_load[beat_part])
                    wseq_beat[16*beat_part +: 16] <= cal_active ?
                        CAL_PATTERN[64*pattern_beat + 16*beat_part +: 16] : wb_rd_q[16*beat_part +: 16];

            // burst words
            if (!(wseq_active && wseq_word[0]))
                wseq_high <= wseq_beat[63:32];

            // A WRITE may come at the last word of the burst before it.
            // wseq_end marks word 7 from a register set at word 6, where no
            // WRITE can issue, so the done push is one gate from registers
            // (seen at -0.084 ns through three LUTs from the sequencer).
            wseq_end  <= wseq_active && wseq_word == 3'd6;
            done_push <= wseq_end && wseq_last;
            if (wseq_end)
                done_buffer <= wseq_buffer;
            if (cmd_write) begin
                wseq_active <= 1'b1;
                wseq_word   <= 3'd0;
                wseq_last   <= pend_last;
                wseq_buffer <= pend_buffer;
            end else if (wseq_active) begin
                wseq_word <= wseq_word + 3'd1;
                if (wseq_word == 3'd7)
                    wseq_active <= 1'b0;
            end
        end
    end

    // The write word is loaded on every clock and reaches the pins only
    // with the enable, which is reset, so it needs no reset of its own,
    // which would fan out from the reset copy along the DQ pins.
    always @(posedge clk_sdram)
        if (wseq_active && wseq_word[0])
            dq_out_q <= wseq_high;
        else
            dq_out_q <= wseq_beat[31:0];

    // ---------------------------------------------------------------
    // Read capture
    // ---------------------------------------------------------------
    // CAPTURE_PHASE counts from the sdram edge CL clocks after a READ
    // leaves its pin register and is fixed at build time. With the clock
    // phase above 180 degrees the word passes a falling-edge stage of the
    // capture clock, so both hops keep half a period.
    wire [31:0] dq_in;
    reg  [31:0] dq_word;

    always @(posedge clk_capture or posedge rst_pins) begin
        if (rst_pins)
            dq_capture <= 32'd0;
        else
            dq_capture <= dq_in;
    end

    generate
        if (CAPTURE_FRACT > 180) begin : late_capture
            reg [31:0] dq_half;
            always @(negedge clk_capture)
                dq_half <= dq_capture;
            always @(posedge clk_sdram)
                dq_word <= dq_half;
        end else begin : early_capture
            always @(posedge clk_sdram)
                dq_word <= dq_capture;
        end
    endgenerate

    // The word flags are registers set a clock ahead from the shift
    // register, so the response queue's push and the 32 low-word enables
    // start at flip-flops.
    reg [READ_LATENCY+6:0] read_shift;
    reg                    word_valid;
    reg                    pack_half;
    reg                    pack_load;
    reg                    pair_push;
    reg [31:0]             pack_low;
    wire                   reads_kept      = core_up || cal_active;
    wire                   word_valid_next = reads_kept && |read_shift[READ_LATENCY+6:READ_LATENCY-1];
    wire                   pack_half_next  = pack_half ^ word_valid;

    always @(posedge clk_sdram or posedge rst_control) begin
        if (rst_control) begin
            read_shift <= {(READ_LATENCY+7){1'b0}};
            word_valid <= 1'b0;
            pack_half  <= 1'b0;
            pack_load  <= 1'b0;
            pair_push  <= 1'b0;
        end else begin
            read_shift <= reads_kept ? {read_shift[READ_LATENCY+5:0], cmd_read}
                                     : {(READ_LATENCY+7){1'b0}};
            word_valid <= word_valid_next;
            pack_half  <= pack_half_next;
            pack_load  <= word_valid_next && !pack_half_next;
            pair_push  <= word_valid_next && pack_half_next && !cal_active;
        end
    end

    // The low word is pushed only after a load, so it needs no reset,
    // which would fan out to it across the die from the reset copy.
    always @(posedge clk_sdram)
        if (pack_load)
            pack_low <= dq_word;

    assign rsp_push      = pair_push;
    assign rsp_push_data = {dq_word, pack_low};

    // ---------------------------------------------------------------
    // Read-capture calibration
    // ---------------------------------------------------------------
    wire        delay_loadn;
    wire        delay_direction;
    wire [31:0] delay_move;
    wire [4:0]  cal_index_sdram;
    wire [31:0] cal_status_sdram;
    wire [31:0] cal_bit_sdram;

    sdram_calibrate #(.MIN_TAPS (CAL_MIN_TAPS), .PATTERN (CAL_PATTERN)) calibrate (
        .clk             (clk_sdram),
        .rst             (rst_control),
        .start           (run),
        .active          (cal_active),
        .passed          (cal_passed),
        .request         (cal_request),
        .request_write   (cal_request_write),
        .accepted        (cal_load),
        .word_valid      (word_valid),
        .word            (dq_word),
        .delay_loadn     (delay_loadn),
        .delay_direction (delay_direction),
        .delay_move      (delay_move),
        .status_word     (cal_status_sdram),
        .bit_index       (cal_index_sdram),
        .bit_word        (cal_bit_sdram)
    );

    // results cross by handshake, so each word arrives whole
    sbm_bus_sync #(.WIDTH(5)) sync_cal_index (
        .src_clk (clk_core),  .src_rst (rst_side),   .src_value (cal_index),
        .dst_clk (clk_sdram), .dst_rst (rst_queues), .dst_value (cal_index_sdram)
    );

    sbm_bus_sync #(.WIDTH(32)) sync_cal_status (
        .src_clk (clk_sdram), .src_rst (rst_queues), .src_value (cal_status_sdram),
        .dst_clk (clk_core),  .dst_rst (rst_side),   .dst_value (cal_status)
    );

    sbm_bus_sync #(.WIDTH(32)) sync_cal_bit (
        .src_clk (clk_sdram), .src_rst (rst_queues), .src_value (cal_bit_sdram),
        .dst_clk (clk_core),  .dst_rst (rst_side),   .dst_value (cal_bit)
    );

    // ---------------------------------------------------------------
    // I/O cells
    // ---------------------------------------------------------------
    // The device clock is the sdram clock inverted, so commands launched
    // on a rising edge are sampled half a period later.
`ifdef SDRAM_FABRIC_IO
    assign sd_clk = ~clk_sdram;
`else
    ODDRX1F clock_out (.SCLK(clk_sdram), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sd_clk));
`endif

    // CKE is tied high, so a reset in mid-burst never suspends the
    // device clock. The command pins sit at COMMAND INHIBIT in reset.
    assign sd_cke   = 1'b1;
    assign sd_cs_n  = command_q[3];
    assign sd_ras_n = command_q[2];
    assign sd_cas_n = command_q[1];
    assign sd_we_n  = command_q[0];
    assign sd_ba    = ba_q;
    assign sd_a     = a_q;
    assign sd_dqm   = dqm_q;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : command_pin
            sdram_pin_ff #(.RESET_VALUE (1'b1)) pin (
                .clk (clk_sdram), .rst (rst_pins), .d (stage_command[bit_index]),
                .q (command_q[bit_index])
            );
        end

        for (bit_index = 0; bit_index < 2; bit_index = bit_index + 1) begin : ba_pin
            sdram_pin_ff pin (
                .clk (clk_sdram), .rst (rst_pins), .d (stage_ba[bit_index]), .q (ba_q[bit_index])
            );
        end

        for (bit_index = 0; bit_index < 13; bit_index = bit_index + 1) begin : a_pin
            sdram_pin_ff pin (
                .clk (clk_sdram), .rst (rst_pins), .d (stage_a[bit_index]), .q (a_q[bit_index])
            );
        end

        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : dqm_pin
            sdram_pin_ff #(.RESET_VALUE (1'b1)) pin (
                .clk (clk_sdram), .rst (rst_pins), .d (!run), .q (dqm_q[bit_index])
            );
        end
    endgenerate

    // DQ is driven to the end of a burst from the first clock a pending
    // write could issue, which may be before its WRITE. The read-to-write
    // spacing already keeps the bus free then, and the enable reads
    // registers only, so the command choice stays off this path.
    assign hiz_next = !((pend_valid && pend_write && ok_write) || wseq_active);

    // ---- write data into the capture domain -----------------------
    // Word w sits in dq_out_q for the clock after E + w, and the device
    // takes it at E + 1.5 periods, E being the edge at which the WRITE
    // enters stage_command, a clock after it is chosen. Up to 180
    // degrees it crosses on the falling capture edge, so each hop keeps
    // at least half a period, and the pin launches it at E + 1 + the
    // phase. Above 180 degrees the rising edge takes it directly and
    // launches it a period minus the phase before E + 1.
    wire [31:0] hiz_capture;
    reg  [31:0] dq_out_capture;

    generate
        if (CAPTURE_FRACT <= 180) begin : write_half
            reg [31:0] dq_out_half;
            always @(negedge clk_capture)
                dq_out_half <= dq_out_q;
            always @(*)
                dq_out_capture = dq_out_half;
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : enable
                sdram_pin_ff #(.RESET_VALUE (1'b1), .IN_IO_CELL (0), .FALLING (1)) half (
                    .clk (clk_capture), .rst (rst_pins), .d (dq_hiz_s),
                    .q (hiz_capture[bit_index])
                );
            end
        end else begin : write_direct
            always @(*)
                dq_out_capture = dq_out_q;
            assign hiz_capture = {32{dq_hiz_s}};
        end

        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : dq_enable
            sdram_pin_ff #(.RESET_VALUE (1'b1)) pin (
                .clk (clk_capture), .rst (rst_pins), .d (hiz_capture[bit_index]),
                .q (dq_hiz_q[bit_index])
            );
        end
    endgenerate

    // The three registers of a DQ cell share its clock and its reset.
    // rst_pins is released on the sdram clock, which is harmless here
    // because every input of these registers equals its reset value for
    // several clocks after the release.
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : dq_out
            sdram_pin_ff pin (
                .clk (clk_capture), .rst (rst_pins), .d (dq_out_capture[bit_index]),
                .q (dq_pin_out[bit_index])
            );
        end
    endgenerate

    // Each DQ input passes a DELAYF between its pad and its input
    // register, set by the calibration. The on-chip paths are the same
    // at every setting.
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : dq_pad
`ifdef SDRAM_FABRIC_IO
            assign dq_in[bit_index] = sd_dq[bit_index];
`else
            wire pad_in;
            BB pad (.I(dq_pin_out[bit_index]), .T(dq_hiz_q[bit_index]),
                    .O(pad_in), .B(sd_dq[bit_index]));
            /* verilator lint_off PINCONNECTEMPTY */
            DELAYF #(.DEL_MODE ("USER_DEFINED"), .DEL_VALUE (0)) delay (
                .A (pad_in), .LOADN (delay_loadn), .MOVE (delay_move[bit_index]),
                .DIRECTION (delay_direction), .Z (dq_in[bit_index]), .CFLAG ()
            );
            /* verilator lint_on PINCONNECTEMPTY */
`endif
        end
    endgenerate

`ifndef SYNTHESIS
    // ---- simulation checks ----------------------------------------
    // ok_cas_now is the per-bank CAS flag that pend_ok_cas narrows
    reg [3:0] ok_cas_now;
    always @(posedge clk_sdram or posedge rst_control)
        if (rst_control)
            ok_cas_now <= 4'hf;
        else
            ok_cas_now <= ok_cas_next;

    initial begin
        if (T_RAS + T_RP < T_RC || T_RCD + BURST < T_RAS || T_RCD < 2 || T_RP < 2 ||
            T_RRD < 2 || T_RFC < 2 || T_MRD < 2)
            $display("SDRAM CHANNEL ERROR: device timing outside what the counters assume");
    end

    always @(posedge clk_core) begin
        if (req_in_valid && !rdq_wr_ready && read_queue.wr_peer_up)
            $display("SDRAM CHANNEL ERROR: read queue overflow at %0t", $realtime);
        if (blk_in_valid && !blq_wr_ready && block_queue.wr_peer_up)
            $display("SDRAM CHANNEL ERROR: block queue overflow at %0t", $realtime);
        if (pop_in && rsp_credits == RESPONSE_CREDITS && ready_core)
            $display("SDRAM CHANNEL ERROR: response credit returned twice at %0t", $realtime);
    end

    // The delayed bank update rests on one pending burst per command and
    // on pend_armed matching its definition wherever it can issue.
    reg [3:0] select_issued;
    always @(posedge clk_sdram) begin
        select_issued <= pend_select;
        if ((did_act || did_pre || did_cas) && pend_select != select_issued)
            $display("SDRAM CHANNEL ERROR: pending bank changed under its command at %0t", $realtime);
        if (!issued &&
            pend_armed != (run && pend_valid && !pend_fresh && !refresh_due))
            $display("SDRAM CHANNEL ERROR: pending burst armed out of step at %0t", $realtime);
        if (!issued && !pend_fresh &&
            pend_ok_cas != |(ok_cas_now & pend_select))
            $display("SDRAM CHANNEL ERROR: bank CAS flag out of step at %0t", $realtime);
        if (beat_load != {4{beat_load_def}})
            $display("SDRAM CHANNEL ERROR: write beat enable out of step at %0t", $realtime);
        if (wseq_end != (wseq_active && wseq_word == 3'd7))
            $display("SDRAM CHANNEL ERROR: write burst end flag out of step at %0t", $realtime);
        // a full queue, not one held by a reset of its other side
        if (rsp_push && !rsp_wr_ready && response_queue.wr_peer_up)
            $display("SDRAM CHANNEL ERROR: response queue overflow at %0t", $realtime);
        if (done_push && !done_ready && done_queue.wr_peer_up)
            $display("SDRAM CHANNEL ERROR: done queue overflow at %0t", $realtime);
    end
`endif

endmodule
