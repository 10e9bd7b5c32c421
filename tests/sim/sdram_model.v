// ===================================================================
// sdram_model.v : 8M x 32 SDR SDRAM behavioural model
// ===================================================================
//
// Every timing figure below is assumed, not taken from a data sheet.
// Figures without a unit in their name are clocks at 125 MHz.
`timescale 1ns / 1ps

// Behavioural code, so blocking assignments on the clock are intended.
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDSIGNAL */

module sdram_model #(
    parameter integer T_RCD          = 2,
    parameter integer T_RP           = 2,
    parameter integer T_RAS          = 6,
    parameter integer T_RC           = 8,
    parameter integer T_WR           = 2,
    parameter integer T_MRD          = 2,
    parameter integer T_RFC          = 9,
    parameter real    T_REFI_NS      = 7800.0,
    parameter real    T_POWERUP_NS   = 100000.0,
    parameter real    T_AC_NS        = 5.4,
    parameter real    T_OH_NS        = 2.7,
    parameter real    BOARD_DELAY_NS = 0.0,
    parameter integer PAGES          = 8192,
    parameter integer FATAL_ON_ERROR = 0,
    parameter         NAME           = "sdram"
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [3:0]  dqm,
    inout  wire [31:0] dq
);

    // ---------------------------------------------------------------
    // Check codes
    // ---------------------------------------------------------------
    localparam integer E_POWERUP    = 0;
    localparam integer E_INIT       = 1;
    localparam integer E_TRCD       = 2;
    localparam integer E_TRP        = 3;
    localparam integer E_TRAS       = 4;
    localparam integer E_TRC        = 5;
    localparam integer E_TWR        = 6;
    localparam integer E_TMRD       = 7;
    localparam integer E_TRFC       = 8;
    localparam integer E_REFI       = 9;
    localparam integer E_CLOSED     = 10;
    localparam integer E_OPEN       = 11;
    localparam integer E_NOT_IDLE   = 12;
    localparam integer E_MODE       = 13;
    localparam integer E_CONTENTION = 14;
    localparam integer E_CKE        = 15;
    localparam integer E_UNKNOWN    = 16;
    localparam integer E_RESERVED   = 17;
    localparam integer CHECKS       = 18;

    localparam integer CAS_LATENCY  = 3;
    localparam integer BURST        = 8;
    localparam [12:0]  MODE_VALUE   = 13'h0033;

    // ---------------------------------------------------------------
    // Commands
    // ---------------------------------------------------------------
    localparam [3:0] C_MRS   = 4'b0000;
    localparam [3:0] C_REF   = 4'b0001;
    localparam [3:0] C_PRE   = 4'b0010;
    localparam [3:0] C_ACT   = 4'b0011;
    localparam [3:0] C_WRITE = 4'b0100;
    localparam [3:0] C_READ  = 4'b0101;
    localparam [3:0] C_BST   = 4'b0110;
    localparam [3:0] C_NOP   = 4'b0111;

    localparam [2:0] I_POWERUP = 3'd0;
    localparam [2:0] I_PALL    = 3'd1;
    localparam [2:0] I_REFRESH = 3'd2;
    localparam [2:0] I_READY   = 3'd3;

    localparam integer NEVER = -1000000;

    // Calibration line: bank 3, device row 8191, columns 0 to 7
    localparam [1:0]  RESERVED_BANK = 2'd3;
    localparam [12:0] RESERVED_ROW  = 13'd8191;

    // ---------------------------------------------------------------
    // Testbench-visible status
    // ---------------------------------------------------------------
    integer error_count;
    integer check_count [0:CHECKS-1];
    integer last_check;
    integer last_check_cycle;
    integer cycle;
    integer refresh_count;
    integer lost_count;
    integer reinit_count;
    reg [2:0] init_state;
    real    round_trip_ns;
    integer reserved_reads;
    integer reserved_writes;
    reg     reserved_watch;
    reg     reserved_only;
    reg     undefined_random;
    reg [31:0] undefined_state;

    // ---------------------------------------------------------------
    // Sparse store
    // ---------------------------------------------------------------
    // A page is one device row of 256 words. page_of[{bank,row}] holds
    // the pool page of that row, 0 while it was never written.
    /* verilator lint_off WIDTHTRUNC */
    reg [15:0] page_of [0:32767];
    reg [31:0] pool    [0:PAGES*256+255];
    integer    next_page;

    function [31:0] peek;
        input [1:0]  bank;
        input [12:0] row;
        input [7:0]  column;
        reg   [15:0] page;
        begin
            page = page_of[{bank, row}];
            if (page == 0)
                peek = 32'hxxxxxxxx;
            else
                peek = pool[{page, column}];
        end
    endfunction

    task poke;
        input [1:0]  bank;
        input [12:0] row;
        input [7:0]  column;
        input [31:0] data;
        input [3:0]  enable;
        reg   [15:0] page;
        reg   [31:0] word;
        integer      byte_index;
        begin
            page = page_of[{bank, row}];
            if (page == 0) begin
                if (next_page > PAGES)
                    $fatal(1, "%s: sparse store full, raise PAGES above %0d", NAME, PAGES);
                page = next_page[15:0];
                next_page = next_page + 1;
                page_of[{bank, row}] = page;
            end
            word = pool[{page, column}];
            for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1)
                if (enable[byte_index])
                    word[byte_index*8 +: 8] = data[byte_index*8 +: 8];
            pool[{page, column}] = word;
        end
    endtask

    /* verilator lint_on WIDTHTRUNC */

    task forget_all;
        integer index;
        begin
            for (index = 0; index < 32768; index = index + 1)
                page_of[index] = 0;
            next_page = 1;
        end
    endtask

    // ---------------------------------------------------------------
    // Error report
    // ---------------------------------------------------------------
    task violation;
        input integer code;
        input [8*72-1:0] text;
        begin
            error_count = error_count + 1;
            check_count[code] = check_count[code] + 1;
            last_check = code;
            last_check_cycle = cycle;
            $display("SDRAM ERROR: %0s cycle %0d at %0t: %0s", NAME, cycle, $realtime, text);
            if (FATAL_ON_ERROR != 0)
                $fatal(1, "%s: stopped on the first violation", NAME);
        end
    endtask

    // ---------------------------------------------------------------
    // Bank and burst state
    // ---------------------------------------------------------------
    reg        bank_open    [0:3];
    reg [12:0] bank_row     [0:3];
    integer    act_cycle    [0:3];
    integer    pre_cycle    [0:3];
    integer    write_cycle  [0:3];
    reg        ap_pending   [0:3];
    integer    ap_cycle     [0:3];

    integer    mrs_cycle;
    real       mrs_time_ns;     // time of the last MODE REGISTER SET
    integer    ref_cycle;
    realtime   ref_time;
    reg        refi_flagged;
    reg        contents_lost;
    integer    init_refreshes;
    reg        cke_previous;
    reg [3:0]  dqm_previous;

    // write burst
    reg        wr_active;
    reg [1:0]  wr_bank;
    reg [7:0]  wr_column;
    integer    wr_first;
    reg        wr_ap;

    // read data slots, indexed by data cycle mod 16
    reg        rd_valid  [0:15];
    reg [1:0]  rd_bank   [0:15];
    reg [12:0] rd_row    [0:15];
    reg [7:0]  rd_column [0:15];
    reg        rd_ap;
    reg [1:0]  rd_ap_bank;
    integer    rd_ap_last;
    reg [3:0]  launched_enable;

    // output drivers
    reg [31:0] dq_drive;
    reg [3:0]  dq_enable;
    reg [31:0] bit_drive;
    reg [31:0] bit_enable;
    reg        per_bit;
    real       bit_skew_ns [0:31];
    real       bit_blur_ns [0:31];

    genvar dq_index;
    generate
        for (dq_index = 0; dq_index < 32; dq_index = dq_index + 1) begin : dq_pin
            assign dq[dq_index] = per_bit ? (bit_enable[dq_index] ? bit_drive[dq_index] : 1'bz)
                                          : (dq_enable[dq_index / 8] ? dq_drive[dq_index] : 1'bz);
        end
    endgenerate

    integer index;
    integer round_trip_both;
    integer round_trip_own;

    initial begin
        error_count      = 0;
        last_check       = -1;
        last_check_cycle = -1;
        cycle            = 0;
        refresh_count    = 0;
        lost_count       = 0;
        reinit_count     = 0;
        init_state       = I_POWERUP;
        for (index = 0; index < CHECKS; index = index + 1)
            check_count[index] = 0;
        for (index = 0; index < 4; index = index + 1) begin
            bank_open[index]   = 1'b0;
            bank_row[index]    = 13'd0;
            act_cycle[index]   = NEVER;
            pre_cycle[index]   = NEVER;
            write_cycle[index] = NEVER;
            ap_pending[index]  = 1'b0;
            ap_cycle[index]    = NEVER;
        end
        for (index = 0; index < 16; index = index + 1)
            rd_valid[index] = 1'b0;
        mrs_cycle       = NEVER;
        mrs_time_ns     = 0.0;
        ref_cycle       = NEVER;
        ref_time        = 0.0;
        refi_flagged    = 1'b0;
        contents_lost   = 1'b0;
        init_refreshes  = 0;
        cke_previous    = 1'b0;
        dqm_previous    = 4'hf;
        wr_active       = 1'b0;
        rd_ap           = 1'b0;
        rd_ap_last      = NEVER;
        launched_enable = 4'd0;
        dq_drive        = 32'd0;
        dq_enable       = 4'd0;
        bit_drive       = 32'd0;
        bit_enable      = 32'd0;
        per_bit         = 1'b0;
        reserved_reads  = 0;
        reserved_writes = 0;
        reserved_watch  = 1'b0;
        reserved_only   = 1'b0;
        undefined_random = 1'b0;
        undefined_state  = 32'h2545F491;
        for (index = 0; index < 32; index = index + 1) begin
            bit_skew_ns[index] = 0.0;
            bit_blur_ns[index] = 0.0;
        end
        forget_all;

        // A per-channel round trip overrides the one for both channels.
        round_trip_ns = BOARD_DELAY_NS;
        round_trip_both = $value$plusargs("sdram_round_trip_ns=%f", round_trip_ns);
        round_trip_own  = $value$plusargs({NAME, "_round_trip_ns=%f"}, round_trip_ns);
        if (round_trip_both || round_trip_own)
            $display("SDRAM NOTE: %0s read data round trip %0.3f ns", NAME, round_trip_ns);
        if (round_trip_ns < 0.0)
            $fatal(1, "%s: negative round trip %0.3f ns", NAME, round_trip_ns);

        if ($test$plusargs("sdram_undefined_random") || $test$plusargs({NAME, "_undefined_random"}))
            set_undefined_random(1'b1);
    end

    // ---------------------------------------------------------------
    // Helpers
    // ---------------------------------------------------------------
    function [7:0] burst_column;
        input [7:0]   start;
        input integer beat;
        begin
            burst_column = {start[7:3], start[2:0] + beat[2:0]};
        end
    endfunction

    function integer max2;
        input integer left;
        input integer right;
        begin
            max2 = (left > right) ? left : right;
        end
    endfunction

    function banks_idle;
        input integer unused;
        integer bank_index;
        begin
            banks_idle = 1'b1;
            for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1)
                if (bank_open[bank_index] || ap_pending[bank_index])
                    banks_idle = 1'b0;
        end
    endfunction

    function integer last_precharge;
        input integer unused;
        integer bank_index;
        begin
            last_precharge = NEVER;
            for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1)
                if (pre_cycle[bank_index] > last_precharge)
                    last_precharge = pre_cycle[bank_index];
        end
    endfunction

    function address_unknown;
        input [3:0] code;
        begin
            case (code)
            C_ACT, C_MRS:    address_unknown = (^{ba, a} === 1'bx);
            C_READ, C_WRITE: address_unknown = (^{ba, a[10], a[7:0]} === 1'bx);
            C_PRE:           address_unknown = (a[10] === 1'bx) ||
                                               (a[10] === 1'b0 && ^ba === 1'bx);
            default:         address_unknown = 1'b0;
            endcase
        end
    endfunction

    task close_read_slots;
        input integer from;
        integer slot_index;
        begin
            for (slot_index = from; slot_index < from + 12; slot_index = slot_index + 1)
                rd_valid[slot_index % 16] = 1'b0;
        end
    endtask

    // A burst cut short by another burst starts its auto precharge at
    // the cut (concurrent auto precharge).
    task stop_bursts;
        input integer cut;
        input integer read_cut;
        begin
            if (wr_active) begin
                if (wr_ap && ap_pending[wr_bank])
                    ap_cycle[wr_bank] = max2(cut - 1 + T_WR, act_cycle[wr_bank] + T_RAS);
                wr_active = 1'b0;
            end
            if (rd_ap && rd_ap_last >= read_cut && ap_pending[rd_ap_bank])
                ap_cycle[rd_ap_bank] = max2(cut, act_cycle[rd_ap_bank] + T_RAS);
            rd_ap = 1'b0;
            close_read_slots(read_cut);
        end
    endtask

    task precharge_bank;
        input integer bank_index;
        begin
            if (bank_open[bank_index] && !ap_pending[bank_index]) begin
                if (cycle - act_cycle[bank_index] < T_RAS)
                    violation(E_TRAS, "PRECHARGE inside tRAS");
                if (cycle - write_cycle[bank_index] < T_WR)
                    violation(E_TWR, "PRECHARGE inside tWR");
                bank_open[bank_index] = 1'b0;
                pre_cycle[bank_index] = cycle;
                if (wr_active && wr_bank == bank_index[1:0])
                    wr_active = 1'b0;
                if (rd_valid[(cycle + CAS_LATENCY) % 16] &&
                    rd_bank[(cycle + CAS_LATENCY) % 16] == bank_index[1:0])
                    close_read_slots(cycle + CAS_LATENCY);
            end
        end
    endtask

    // After a missed refresh only the first access is reported, and the
    // device then runs as initialised so that one fault gives one report.
    task check_access;
        input [8*72-1:0] text;
        begin
            if (contents_lost) begin
                violation(E_REFI, "access after a missed refresh without a new initialisation");
                contents_lost = 1'b0;
                init_state    = I_READY;
            end else if (init_state != I_READY) begin
                violation(E_INIT, text);
            end
        end
    endtask

    // ---------------------------------------------------------------
    // Data between two eyes
    // ---------------------------------------------------------------
    // From tOH after one edge to tAC after the next the output is
    // undefined. It is driven unknown by default, which both simulators
    // fail to match against any pattern. With +sdram_undefined_random
    // (both channels), +NAME_undefined_random or set_undefined_random,
    // each undefined stretch instead carries a word of a xorshift
    // sequence seeded from NAME, so that a capture there can pass by
    // chance as it can on a board.
    localparam [63:0] NAME_BITS = NAME;

    task set_undefined_random;
        input enable;
        integer character;
        begin
            undefined_random = enable;
            undefined_state  = 32'h2545F491;
            for (character = 0; character < 8; character = character + 1)
                undefined_state = undefined_state * 32'd33 + {24'd0, NAME_BITS[8*character +: 8]};
            if (undefined_state == 32'd0)
                undefined_state = 32'h2545F491;
            if (enable)
                $display("SDRAM NOTE: %0s drives pseudo-random data outside its read eye", NAME);
        end
    endtask

    function [31:0] undefined_word;
        input integer unused;
        reg   [31:0] state;
        begin
            if (undefined_random) begin
                state = undefined_state;
                state = state ^ (state << 13);
                state = state ^ (state >> 17);
                state = state ^ (state << 5);
                undefined_state = state;
                undefined_word  = state;
            end else begin
                undefined_word = 32'hxxxxxxxx;
            end
        end
    endfunction

    // ---------------------------------------------------------------
    // Board delay
    // ---------------------------------------------------------------
    // The round trip from the controller's pins is put on the read data
    // alone, because the clock, commands and write data take the same
    // kind of output path. BOARD_DELAY_NS is the default, and the
    // plusargs +sdram_round_trip_ns (both channels) and
    // +NAME_round_trip_ns (this instance) set it per run. It can make a
    // drive time longer than a period, and Verilator evaluates the
    // right-hand side of an intra-assignment delay only when the delay
    // ends, so each change then waits in its own process with its value.
    task automatic drive_after;
        input real   delay;
        input [31:0] word;
        input [3:0]  enable;
        begin
            #(delay);
            dq_drive  <= word;
            dq_enable <= enable;
        end
    endtask

    // ---- per-bit timing ---------------------------------------------
    // A bit's skew moves its whole eye, and its blur takes that much off
    // each side of the eye (valid from tAC + blur to the next tOH - blur).
    // Any non-zero figure switches every bit to its own driver.
    task set_bit_timing;
        input integer position;
        input real    skew;
        input real    blur;
        begin
            bit_skew_ns[position] = skew;
            bit_blur_ns[position] = blur;
            if (skew != 0.0 || blur != 0.0)
                per_bit = 1'b1;
        end
    endtask

    task automatic bit_after;
        input integer position;
        input real    delay;
        input         value;
        input         enable;
        begin
            #(delay);
            bit_drive[position]  <= value;
            bit_enable[position] <= enable;
        end
    endtask

    event      bit_launch;
    reg [31:0] bit_word;
    reg [31:0] bit_undefined;
    reg [3:0]  bit_now;
    reg [3:0]  bit_before;

    generate
        for (dq_index = 0; dq_index < 32; dq_index = dq_index + 1) begin : dq_timing
            always @(bit_launch) begin
                if (bit_before[dq_index / 8])
                    fork
                        bit_after(dq_index, T_OH_NS + round_trip_ns + bit_skew_ns[dq_index] -
                                  bit_blur_ns[dq_index], bit_undefined[dq_index], 1'b1);
                    join_none
                fork
                    bit_after(dq_index, T_AC_NS + round_trip_ns + bit_skew_ns[dq_index] +
                              bit_blur_ns[dq_index], bit_word[dq_index], bit_now[dq_index / 8]);
                join_none
            end
        end
    endgenerate

    // ---------------------------------------------------------------
    // Calibration line watch
    // ---------------------------------------------------------------
    // With the watch on, every MODE REGISTER SET and every call of
    // hold_reserved allows only the calibration line until the
    // testbench calls end_reserved, which it does when the channel
    // reports ready.
    task watch_reserved;
        input enable;
        begin
            reserved_watch = enable;
        end
    endtask

    task hold_reserved;
        begin
            reserved_only = 1'b1;
        end
    endtask

    task end_reserved;
        begin
            reserved_only = 1'b0;
        end
    endtask

    function on_reserved;
        input [1:0]  bank_select;
        input [12:0] row;
        input [7:0]  start;
        begin
            on_reserved = bank_select == RESERVED_BANK && row == RESERVED_ROW && start[7:3] == 5'd0;
        end
    endfunction

    // ---------------------------------------------------------------
    // Clock edge
    // ---------------------------------------------------------------
    reg [3:0]  command;
    reg [7:0]  column;
    reg [3:0]  launch_enable;
    reg [31:0] launch_word;
    integer    bank;
    integer    slot;
    integer    beat;

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (init_state == I_POWERUP && $realtime >= T_POWERUP_NS)
            init_state = I_PALL;

        // auto precharge completion
        for (bank = 0; bank < 4; bank = bank + 1)
            if (ap_pending[bank] && cycle >= ap_cycle[bank]) begin
                ap_pending[bank] = 1'b0;
                bank_open[bank]  = 1'b0;
                pre_cycle[bank]  = ap_cycle[bank];
            end

        // refresh interval
        // A missed refresh wipes the store and restarts initialisation.
        // It becomes an error only when an access comes before the new
        // sequence is complete, because a reset of the controller stops
        // refresh by design.
        if (refresh_count > 0 && !refi_flagged && $realtime - ref_time > T_REFI_NS) begin
            refi_flagged  = 1'b1;
            contents_lost = 1'b1;
            lost_count    = lost_count + 1;
            init_state    = I_PALL;
            forget_all;
        end

        // command sample
        command = {cs_n, ras_n, cas_n, we_n};
        if (!cke_previous) begin
            // Clock suspend is not modelled, so an edge skipped inside a
            // burst is reported instead of stretching the burst.
            if (wr_active || rd_valid[cycle % 16] || rd_valid[(cycle + 1) % 16])
                violation(E_CKE, "CKE low during a burst");
            command = C_NOP;
        end else if (cs_n === 1'b1) begin
            command = C_NOP;
        end else if (^{cs_n, ras_n, cas_n, we_n} === 1'bx || address_unknown(command)) begin
            violation(E_UNKNOWN, "unknown level on a command or address pin");
            command = C_NOP;
        end

        if (command != C_NOP) begin
            if ($realtime < T_POWERUP_NS)
                violation(E_POWERUP, "command inside the power-up wait");
            if (cycle - ref_cycle < T_RFC)
                violation(E_TRFC, "command inside tRFC");
            if (cycle - mrs_cycle < T_MRD)
                violation(E_TMRD, "command inside tMRD");
        end

        // write data
        if (wr_active) begin
            if (command == C_READ || command == C_WRITE || command == C_BST) begin
                stop_bursts(cycle, cycle + CAS_LATENCY);
            end else begin
                beat   = cycle - wr_first;
                column = burst_column(wr_column, beat);
                if (dqm != 4'hf) begin
                    poke(wr_bank, bank_row[wr_bank], column, dq, ~dqm);
                    write_cycle[wr_bank] = cycle;
                end
                if (beat == BURST - 1)
                    wr_active = 1'b0;
            end
        end

        case (command)
        C_ACT: begin
            check_access("ACTIVE before initialisation");
            if (reserved_only && !on_reserved(ba, a, 8'd0))
                violation(E_RESERVED, "ACTIVE off the calibration line before calibration ends");
            if (bank_open[ba] || ap_pending[ba])
                violation(E_OPEN, "ACTIVE to an open bank");
            else if (cycle - pre_cycle[ba] < T_RP)
                violation(E_TRP, "ACTIVE inside tRP");
            if (cycle - act_cycle[ba] < T_RC)
                violation(E_TRC, "ACTIVE inside tRC");
            bank_open[ba]   = 1'b1;
            ap_pending[ba]  = 1'b0;
            bank_row[ba]    = a;
            act_cycle[ba]   = cycle;
            write_cycle[ba] = NEVER;
        end

        C_READ: begin
            check_access("READ before initialisation");
            if (on_reserved(ba, bank_row[ba], a[7:0]))
                reserved_reads = reserved_reads + 1;
            else if (reserved_only)
                violation(E_RESERVED, "READ off the calibration line before calibration ends");
            if (!bank_open[ba] || ap_pending[ba])
                violation(E_CLOSED, "READ from a closed bank");
            else if (cycle - act_cycle[ba] < T_RCD)
                violation(E_TRCD, "READ inside tRCD");
            stop_bursts(cycle, cycle + CAS_LATENCY);
            for (beat = 0; beat < BURST; beat = beat + 1) begin
                slot = (cycle + CAS_LATENCY + beat) % 16;
                rd_valid[slot]  = 1'b1;
                rd_bank[slot]   = ba;
                rd_row[slot]    = bank_row[ba];
                rd_column[slot] = burst_column(a[7:0], beat);
            end
            if (a[10] && bank_open[ba] && !ap_pending[ba]) begin
                rd_ap          = 1'b1;
                rd_ap_bank     = ba;
                rd_ap_last     = cycle + CAS_LATENCY + BURST - 1;
                ap_pending[ba] = 1'b1;
                ap_cycle[ba]   = max2(cycle + BURST, act_cycle[ba] + T_RAS);
            end
        end

        C_WRITE: begin
            check_access("WRITE before initialisation");
            if (on_reserved(ba, bank_row[ba], a[7:0]))
                reserved_writes = reserved_writes + 1;
            else if (reserved_only)
                violation(E_RESERVED, "WRITE off the calibration line before calibration ends");
            if (!bank_open[ba] || ap_pending[ba])
                violation(E_CLOSED, "WRITE to a closed bank");
            else if (cycle - act_cycle[ba] < T_RCD)
                violation(E_TRCD, "WRITE inside tRCD");
            if (launched_enable != 4'd0)
                violation(E_CONTENTION, "WRITE while read data is driven");
            stop_bursts(cycle, cycle);
            wr_active = 1'b1;
            wr_bank   = ba;
            wr_column = a[7:0];
            wr_first  = cycle;
            wr_ap     = a[10];
            if (dqm != 4'hf) begin
                poke(ba, bank_row[ba], a[7:0], dq, ~dqm);
                write_cycle[ba] = cycle;
            end
            if (a[10] && bank_open[ba] && !ap_pending[ba]) begin
                ap_pending[ba] = 1'b1;
                ap_cycle[ba]   = max2(cycle + BURST - 1 + T_WR, act_cycle[ba] + T_RAS);
            end
        end

        C_PRE: begin
            if (a[10]) begin
                for (bank = 0; bank < 4; bank = bank + 1)
                    precharge_bank(bank);
                if (init_state == I_PALL) begin
                    init_state     = I_REFRESH;
                    init_refreshes = 0;
                end
            end else begin
                precharge_bank({30'd0, ba});
            end
        end

        C_BST: begin
            stop_bursts(cycle, cycle + CAS_LATENCY);
        end

        C_REF: begin
            if ((init_state == I_POWERUP || init_state == I_PALL) && !contents_lost)
                violation(E_INIT, "REFRESH before the first PRECHARGE ALL");
            if (!banks_idle(0))
                violation(E_NOT_IDLE, "REFRESH with a bank open");
            else if (cycle - last_precharge(0) < T_RP)
                violation(E_TRP, "REFRESH inside tRP");
            ref_cycle     = cycle;
            ref_time      = $realtime;
            refi_flagged  = 1'b0;
            refresh_count = refresh_count + 1;
            if (init_state == I_REFRESH)
                init_refreshes = init_refreshes + 1;
        end

        C_MRS: begin
            if (init_state != I_READY && !(init_state == I_REFRESH && init_refreshes >= 2) &&
                !contents_lost)
                violation(E_INIT, "MODE REGISTER SET before two refreshes");
            if (!banks_idle(0))
                violation(E_NOT_IDLE, "MODE REGISTER SET with a bank open");
            else if (cycle - last_precharge(0) < T_RP)
                violation(E_TRP, "MODE REGISTER SET inside tRP");
            if (a != MODE_VALUE || ba != 2'd0)
                violation(E_MODE, "mode other than CL 3, BL 8 sequential");
            mrs_cycle = cycle;
            mrs_time_ns = $realtime;
            if (reserved_watch)
                reserved_only = 1'b1;
            if (init_state == I_REFRESH && init_refreshes >= 2) begin
                init_state = I_READY;
                if (contents_lost) begin
                    contents_lost = 1'b0;
                    reinit_count  = reinit_count + 1;
                    $display("SDRAM NOTE: %0s cycle %0d at %0t: initialised again after a missed refresh, contents lost",
                             NAME, cycle, $realtime);
                end
            end
        end

        default: ;
        endcase

        // read data for the next edge
        slot = (cycle + 1) % 16;
        if (rd_valid[slot]) begin
            launch_enable = ~dqm_previous;
            launch_word   = peek(rd_bank[slot], rd_row[slot], rd_column[slot]);
        end else begin
            launch_enable = 4'd0;
            launch_word   = 32'd0;
        end
        rd_valid[cycle % 16] = 1'b0;
        if (rd_ap && cycle >= rd_ap_last)
            rd_ap = 1'b0;

        if (per_bit) begin
            bit_undefined = undefined_word(0);
            bit_word   = launch_word;
            bit_now    = launch_enable;
            bit_before = launched_enable;
            -> bit_launch;
        end else if (round_trip_ns == 0.0) begin
            if (dq_enable != 4'd0)
                dq_drive <= #(T_OH_NS) undefined_word(0);
            dq_drive  <= #(T_AC_NS) launch_word;
            dq_enable <= #(T_AC_NS) launch_enable;
        end else begin
            if (launched_enable != 4'd0)
                fork
                    drive_after(T_OH_NS + round_trip_ns, undefined_word(0), launched_enable);
                join_none
            fork
                drive_after(T_AC_NS + round_trip_ns, launch_word, launch_enable);
            join_none
        end

        launched_enable = launch_enable;
        cke_previous    = cke;
        dqm_previous    = dqm;
    end

endmodule

/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on BLKSEQ */
