// ===================================================================
// tb_ctu_store.v : CTU store write, lane and engine read checks
// ===================================================================
`include "sbm_defs.vh"

module tb_ctu_store;

    localparam LANES = 7;

    reg                 clk = 1'b0;
    reg                 rst = 1'b1;
    reg                 cs_wr_en = 1'b0;
    reg                 cs_wr_slot = 1'b0;
    reg                 cs_wr_job = 1'b0;
    reg  [11:0]         cs_wr_addr = 12'd0;
    reg  [63:0]         cs_wr_data = 64'd0;
    reg  [25:0]         jr_addr = 26'd0;
    wire [127:0]        jr_data;
    reg  [1:0]          tdm_phase = 2'd0;
    reg  [LANES-1:0]    lb_req_valid = 0;
    reg  [LANES-1:0]    lb_req_slot = 0;
    reg  [10*LANES-1:0] lb_req_sb = 0;
    wire [255:0]        lb_data;
    wire [5:0]          lb_lane;
    wire [1:0]          lb_data_valid;

    sbm_ctu_store #(.LANES(LANES)) dut (
        .clk(clk), .rst(rst),
        .cs_wr_en(cs_wr_en), .cs_wr_slot(cs_wr_slot), .cs_wr_job(cs_wr_job),
        .cs_wr_addr(cs_wr_addr), .cs_wr_data(cs_wr_data),
        .jr_addr(jr_addr), .jr_data(jr_data),
        .tdm_phase(tdm_phase), .lb_req_valid(lb_req_valid),
        .lb_req_slot(lb_req_slot), .lb_req_sb(lb_req_sb),
        .lb_data(lb_data), .lb_lane(lb_lane), .lb_data_valid(lb_data_valid)
    );

    always #5 clk = ~clk;

    // ---- reference contents ---------------------------------------
    reg [7:0]  luma [0:2*128*128-1];
    reg [63:0] jobs [0:2*64*35-1];

    integer errors = 0;
    integer checks = 0;
    integer seed = 7;
    integer slot, row, beat, cu, k, t, lane, port;

    // expected lane data, one entry per port and clock of arrival
    reg [127:0] exp_data  [0:1][0:4095];
    reg [2:0]   exp_lane  [0:1][0:4095];
    reg         exp_valid [0:1][0:4095];
    reg [63:0]  exp_jr    [0:1];
    reg [63:0]  exp_jr_d  [0:1];
    reg [12:0]  a0_d, a1_d;
    reg         exp_jr_on;
    reg         exp_jr_on_d;

    function [127:0] block;
        input integer s, by, bx;
        integer i;
        begin
            block = 128'd0;
            for (i = 0; i < 16; i = i + 1)
                block[8*i +: 8] = luma[s*16384 + (4*by + i/4)*128 + 4*bx + i%4];
        end
    endfunction

    task write_beat;
        input s, job;
        input [11:0] addr;
        input [63:0] data;
        begin
            @(negedge clk);
            cs_wr_en = 1'b1; cs_wr_slot = s; cs_wr_job = job;
            cs_wr_addr = addr; cs_wr_data = data;
            @(negedge clk);
            cs_wr_en = 1'b0;
        end
    endtask

    reg [63:0] word;
    integer cycle;
    integer lane_sel;
    reg [12:0] a0, a1;

    initial begin
        for (k = 0; k < 2*128*128; k = k + 1)
            luma[k] = $random(seed);
        for (k = 0; k < 2*64*35; k = k + 1)
            jobs[k] = {$random(seed), $random(seed)};

        repeat (4) @(posedge clk);
        rst = 1'b0;

        // ---- fill both slots ---------------------------------------
        for (slot = 0; slot < 2; slot = slot + 1) begin
            for (row = 0; row < 128; row = row + 1)
                for (beat = 0; beat < 16; beat = beat + 1) begin
                    for (k = 0; k < 8; k = k + 1)
                        word[8*k +: 8] = luma[slot*16384 + row*128 + beat*8 + k];
                    write_beat(slot, 1'b0, row*16 + beat, word);
                end
            for (cu = 0; cu < 64; cu = cu + 1)
                for (beat = 0; beat < 35; beat = beat + 1)
                    write_beat(slot, 1'b1, cu*64 + beat, jobs[(slot*64 + cu)*35 + beat]);
        end

        // ---- engine reads ------------------------------------------
        // A beat leaves two clocks after its address.
        exp_jr_on   = 1'b0;
        exp_jr_on_d = 1'b0;
        for (t = 0; t < 4000; t = t + 1) begin
            @(negedge clk);
            if (exp_jr_on_d) begin
                checks = checks + 2;
                if (jr_data[63:0] !== exp_jr_d[0]) begin
                    errors = errors + 1;
                    if (errors < 10) $display("engine 0 read %h: got %h, expected %h", a0_d, jr_data[63:0], exp_jr_d[0]);
                end
                if (jr_data[127:64] !== exp_jr_d[1]) begin
                    errors = errors + 1;
                    if (errors < 10) $display("engine 1 read %h: got %h, expected %h", a1_d, jr_data[127:64], exp_jr_d[1]);
                end
            end
            exp_jr_d[0] = exp_jr[0];
            exp_jr_d[1] = exp_jr[1];
            exp_jr_on_d = exp_jr_on;
            a0_d = a0;
            a1_d = a1;
            a0 = {$random(seed)} % 2 * 4096 + {$random(seed)} % 64 * 64 + {$random(seed)} % 35;
            a1 = {$random(seed)} % 2 * 4096 + {$random(seed)} % 64 * 64 + {$random(seed)} % 35;
            jr_addr = {a1, a0};
            exp_jr[0] = jobs[(a0[12]*64 + a0[11:6])*35 + a0[5:0]];
            exp_jr[1] = jobs[(a1[12]*64 + a1[11:6])*35 + a1[5:0]];
            exp_jr_on = 1'b1;
        end

        // ---- lane reads by phase -----------------------------------
        for (k = 0; k < 4096; k = k + 1) begin
            exp_valid[0][k] = 1'b0;
            exp_valid[1][k] = 1'b0;
        end
        for (cycle = 0; cycle < 4000; cycle = cycle + 1) begin
            @(negedge clk);
            tdm_phase = cycle % 4;
            lb_req_valid = 0;
            for (lane = 0; lane < LANES; lane = lane + 1)
                if (lane / 2 == cycle % 4 && ($random(seed) & 3) != 0 && cycle < 3990) begin
                    lb_req_valid[lane] = 1'b1;
                    lb_req_slot[lane] = $random(seed);
                    lb_req_sb[10*lane +: 10] = $random(seed);
                    port = lane % 2;
                    exp_valid[port][cycle + 4] = 1'b1;
                    exp_lane[port][cycle + 4] = lane;
                    exp_data[port][cycle + 4] = block(lb_req_slot[lane],
                        lb_req_sb[10*lane + 5 +: 5], lb_req_sb[10*lane +: 5]);
                end else begin
                    // a lane outside its phase may drive anything
                    lb_req_valid[lane] = (lane / 2 != cycle % 4) ? $random(seed) : 1'b0;
                    lb_req_sb[10*lane +: 10] = $random(seed);
                end
            if (cycle >= 4) begin
                for (port = 0; port < 2; port = port + 1) begin
                    checks = checks + 1;
                    if (lb_data_valid[port] !== exp_valid[port][cycle]) begin
                        errors = errors + 1;
                        if (errors < 10) $display("cycle %0d port %0d: valid %b, expected %b",
                                                  cycle, port, lb_data_valid[port], exp_valid[port][cycle]);
                    end else if (exp_valid[port][cycle] &&
                                 (lb_data[128*port +: 128] !== exp_data[port][cycle] ||
                                  lb_lane[3*port +: 3] !== exp_lane[port][cycle])) begin
                        errors = errors + 1;
                        if (errors < 10) $display("cycle %0d port %0d: lane %0d data %h, expected lane %0d data %h",
                                                  cycle, port, lb_lane[3*port +: 3], lb_data[128*port +: 128],
                                                  exp_lane[port][cycle], exp_data[port][cycle]);
                    end
                end
            end
        end

        if (errors == 0)
            $display("PASS tb_ctu_store: %0d checks", checks);
        else
            $display("FAIL tb_ctu_store: %0d checks, %0d errors", checks, errors);
        $finish;
    end

endmodule
