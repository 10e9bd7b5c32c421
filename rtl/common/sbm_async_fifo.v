// ===================================================================
// sbm_async_fifo.v : gray-coded clock-crossing FIFO
// ===================================================================
module sbm_async_fifo #(
    parameter WIDTH      = 64,
    parameter ADDR_WIDTH = 9,
    parameter PACKET     = 0
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_valid,
    output wire             wr_ready,
    output wire             wr_room,
    input  wire [WIDTH-1:0] wr_data,
    input  wire             wr_commit,
    input  wire             wr_discard,

    input  wire             rd_clk,
    input  wire             rd_rst,
    output reg              rd_valid,
    input  wire             rd_ready,
    output wire [WIDTH-1:0] rd_data
);

    function [ADDR_WIDTH:0] bin2gray;
        input [ADDR_WIDTH:0] b;
        bin2gray = b ^ (b >> 1);
    endfunction

    function [ADDR_WIDTH:0] gray2bin;
        input [ADDR_WIDTH:0] g;
        integer k;
        begin
            gray2bin[ADDR_WIDTH] = g[ADDR_WIDTH];
            for (k = ADDR_WIDTH - 1; k >= 0; k = k - 1)
                gray2bin[k] = gray2bin[k+1] ^ g[k];
        end
    endfunction

    // ---- both-side reset ------------------------------------------
    // Either side's reset holds both halves in reset, and each half
    // only moves traffic once it has seen the other half running. Each
    // reset reaches a synchronizer of its own on each side straight from
    // its register, and the outputs are ORed behind them. A single OR in
    // front of the synchronizers was shared by every queue of a channel
    // and placed far from most of them (seen at -1.9 ns on grade 7).
    wire wr_own_rst, wr_other_rst;
    wire rd_own_rst, rd_other_rst;
    wire wr_rst_all = wr_own_rst | wr_other_rst;
    wire rd_rst_all = rd_own_rst | rd_other_rst;
    wire wr_peer_up;
    wire rd_peer_up;

    sbm_reset_sync wr_reset_own   (.clk(wr_clk), .arst(wr_rst), .rst(wr_own_rst));
    sbm_reset_sync wr_reset_other (.clk(wr_clk), .arst(rd_rst), .rst(wr_other_rst));
    sbm_reset_sync rd_reset_own   (.clk(rd_clk), .arst(rd_rst), .rst(rd_own_rst));
    sbm_reset_sync rd_reset_other (.clk(rd_clk), .arst(wr_rst), .rst(rd_other_rst));

    sbm_sync #(.WIDTH(1)) wr_sees_rd (.clk(wr_clk), .rst(wr_rst_all), .d(1'b1), .q(wr_peer_up));
    sbm_sync #(.WIDTH(1)) rd_sees_wr (.clk(rd_clk), .rst(rd_rst_all), .d(1'b1), .q(rd_peer_up));

    // ---- write side -----------------------------------------------
    reg  [ADDR_WIDTH:0] wr_bin;
    reg  [ADDR_WIDTH:0] wr_commit_bin;
    wire [ADDR_WIDTH:0] wr_rd_gray;
    reg  [ADDR_WIDTH:0] wr_rd_bin;

    // The read pointer is converted one clock late, which only makes the
    // full flag more cautious and keeps the conversion off the push path.
    always @(posedge wr_clk or posedge wr_rst_all) begin
        if (wr_rst_all)
            wr_rd_bin <= {(ADDR_WIDTH+1){1'b0}};
        else
            wr_rd_bin <= gray2bin(wr_rd_gray);
    end

    // The full flag is registered, so wr_ready leaves two registers and
    // a writer across the die sees no compare. Both outcomes are compared
    // from registers and the push only picks one, so a late push meets no
    // adder. Places freed by a read or a discard show one clock later,
    // which only holds a word back.
    reg  wr_full;
    assign wr_ready = wr_peer_up && !wr_full;

    // Room for two more words, for writers that register their push.
    wire [ADDR_WIDTH:0] wr_used = wr_bin - wr_rd_bin;
    assign wr_room  = wr_peer_up && wr_used <= (1 << ADDR_WIDTH) - 2;

    wire wr_full_held   = wr_used == (1 << ADDR_WIDTH);
    wire wr_full_pushed = wr_used == (1 << ADDR_WIDTH) - 1;

    // A discard rewinds to the last commit point, and a word pushed in
    // the same clock lands at that point. A commit whose own push is
    // refused does not take effect.
    wire                wr_push = wr_valid && wr_ready;
    wire [ADDR_WIDTH:0] wr_base = (PACKET != 0 && wr_discard) ? wr_commit_bin : wr_bin;
    wire [ADDR_WIDTH:0] wr_bin_next = wr_base + {{ADDR_WIDTH{1'b0}}, wr_push};

    always @(posedge wr_clk or posedge wr_rst_all) begin
        if (wr_rst_all) begin
            wr_bin        <= {(ADDR_WIDTH+1){1'b0}};
            wr_commit_bin <= {(ADDR_WIDTH+1){1'b0}};
            wr_full       <= 1'b0;
        end else begin
            wr_bin  <= wr_bin_next;
            wr_full <= wr_push ? wr_full_pushed : wr_full_held;
            if (PACKET == 0 || (wr_commit && (wr_ready || !wr_valid)))
                wr_commit_bin <= wr_bin_next;
        end
    end


    // ---- storage --------------------------------------------------
    reg  [ADDR_WIDTH:0] rd_bin;
    reg  [ADDR_WIDTH:0] rd_bin_plus1;
    reg  [ADDR_WIDTH:0] rd_gray;
    reg  [ADDR_WIDTH:0] rd_gray_plus1;
    wire                rd_pop = rd_valid && rd_ready;
    wire [ADDR_WIDTH:0] rd_bin_next  = rd_pop ? rd_bin_plus1  : rd_bin;
    wire [ADDR_WIDTH:0] rd_gray_next = rd_pop ? rd_gray_plus1 : rd_gray;

    sbm_ram_sdp #(.WIDTH(WIDTH), .ADDR_WIDTH(ADDR_WIDTH)) ram (
        .wr_clk  (wr_clk),
        .wr_en   (wr_push),
        .wr_addr (wr_base[ADDR_WIDTH-1:0]),
        .wr_data (wr_data),
        .rd_clk  (rd_clk),
        .rd_en   (1'b1),
        .rd_addr (rd_bin_next[ADDR_WIDTH-1:0]),
        .rd_data (rd_data)
    );

    // ---- read side ------------------------------------------------
    wire rd_ahead;

    // rd_valid and the RAM output are loaded from the same next pointer
    // on the same edge, so a word is shown only once it is published.
    // The pointer plus one is kept ready to keep adders off the pop path.
    always @(posedge rd_clk or posedge rd_rst_all) begin
        if (rd_rst_all) begin
            rd_bin        <= {(ADDR_WIDTH+1){1'b0}};
            rd_bin_plus1  <= {{ADDR_WIDTH{1'b0}}, 1'b1};
            rd_gray       <= {(ADDR_WIDTH+1){1'b0}};
            rd_gray_plus1 <= {{ADDR_WIDTH{1'b0}}, 1'b1};
            rd_valid      <= 1'b0;
        end else begin
            rd_bin   <= rd_bin_next;
            rd_gray  <= rd_gray_next;
            rd_valid <= rd_peer_up && rd_ahead;
            if (rd_pop) begin
                rd_bin_plus1  <= rd_bin_plus1 + 1'b1;
                rd_gray_plus1 <= bin2gray(rd_bin_plus1 + 1'b1);
            end
        end
    end

    // ---- pointer crossings ----------------------------------------
    // The published pointer steps by one per write clock towards the
    // commit point, so a frame commit never moves more than one gray bit.
    // A frame therefore reaches the reader up to one frame length of
    // write clocks after its commit when frames come back to back.
    reg  [ADDR_WIDTH:0] wr_pub_bin;
    reg  [ADDR_WIDTH:0] wr_pub_gray;
    wire [ADDR_WIDTH:0] rd_wr_gray;

    always @(posedge wr_clk or posedge wr_rst_all) begin
        if (wr_rst_all) begin
            wr_pub_bin  <= {(ADDR_WIDTH+1){1'b0}};
            wr_pub_gray <= {(ADDR_WIDTH+1){1'b0}};
        end else if (wr_pub_bin != wr_commit_bin) begin
            wr_pub_bin  <= wr_pub_bin + 1'b1;
            wr_pub_gray <= bin2gray(wr_pub_bin + 1'b1);
        end
    end

    sbm_sync #(.WIDTH(ADDR_WIDTH+1)) sync_wr_ptr (
        .clk (rd_clk),
        .rst (rd_rst_all),
        .d   (wr_pub_gray),
        .q   (rd_wr_gray)
    );

    assign rd_ahead = rd_gray_next != rd_wr_gray;

    sbm_sync #(.WIDTH(ADDR_WIDTH+1)) sync_rd_ptr (
        .clk (wr_clk),
        .rst (wr_rst_all),
        .d   (rd_gray),
        .q   (wr_rd_gray)
    );

    initial begin
        if (ADDR_WIDTH < 2) begin
            $display("sbm_async_fifo: ADDR_WIDTH must be at least 2");
            $finish;
        end
    end

endmodule
