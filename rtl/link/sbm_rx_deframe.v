// ===================================================================
// sbm_rx_deframe.v : training, frame sync, CRC and beat packing
// ===================================================================
`include "sbm_defs.vh"

module sbm_rx_deframe #(
    parameter TRAIN_WORDS = 16,
    parameter JUNK_LIMIT  = 32
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        in_valid,
    input  wire [55:0] in_word,
    input  wire        lanes_locked,
    input  wire        retrain,
    output wire        relock,

    output reg         fifo_valid,
    output reg  [66:0] fifo_data,
    output reg         fifo_commit,
    output reg         fifo_discard,
    input  wire        fifo_room,

    output wire        link_up
);

    localparam [55:0] TRAIN_WORD = {8{7'b1111000}};
    localparam [5:0]  TRAIN_DONE = TRAIN_WORDS;

    localparam S_TRAIN   = 2'd0;
    localparam S_LINK    = 2'd1;
    localparam S_PAYLOAD = 2'd2;
    localparam S_CRC     = 2'd3;

    reg  [1:0]  state;
    reg  [5:0]  train_count;
    reg  [5:0]  junk_count;
    reg  [31:0] crc;
    reg  [11:0] bytes_left;
    reg  [8:0]  beats_left;
    reg         overflow;
    reg  [55:0] carry;
    reg  [2:0]  carry_bytes;
    reg  [22:0] last_counts;
    reg  [7:0]  bad_frames;
    reg         counts_sent;
    reg         retrain_due;

    // ---- word classes, one clock ahead ----------------------------
    reg         word_valid;
    reg  [55:0] word;
    reg         is_train;
    reg         is_idle;
    reg         is_header;
    reg         crc_match;
    wire [7:0]  in_crc8;
    wire [31:0] crc_ahead;
    wire        in_crc8_ok = in_crc8 == in_word[55:48];

    // The CRC word is checked against the CRC that the word now in the
    // stage will leave, one clock ahead, which keeps the CRC-32 off the
    // FIFO write path.
    sbm_link_crc input_crc8 (
        .word  (in_word),
        .state (32'h0),
        .crc8  (in_crc8),
        .crc32 ()
    );

    sbm_link_crc frame_crc32 (
        .word  (word),
        .state ((state == S_LINK) ? 32'hFFFFFFFF : crc),
        .crc8  (),
        .crc32 (crc_ahead)
    );
    wire [8:0]  in_length  = {in_word[24], in_word[23:16]};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            word_valid <= 1'b0;
            word       <= 56'h0;
            is_train   <= 1'b0;
            is_idle    <= 1'b0;
            is_header  <= 1'b0;
            crc_match  <= 1'b0;
        end else begin
            word_valid <= in_valid;
            word       <= in_word;
            is_train   <= in_word == TRAIN_WORD;
            is_idle    <= in_crc8_ok && in_word[7:0] == `IDLE_SYNC && in_word[47:32] == 16'h0;
            is_header  <= in_crc8_ok && in_word[7:0] == `FRAME_SYNC && in_length <= `MAX_FRAME_BEATS;
            crc_match  <= in_word[31:0] == ~crc_ahead && in_word[55:32] == 24'h0;
        end
    end

    wire [8:0]  length    = {word[24], word[23:16]};
    wire [22:0] counts    = {word[31:16], word[14:8]};
    wire        new_counts = !counts_sent || counts != last_counts;

    // ---- payload gearbox ------------------------------------------
    // Seven bytes come in per word and a beat needs eight, so at most
    // one beat leaves per word.
    wire [111:0] merged    = {56'h0, carry} | ({56'h0, word} << (8 * carry_bytes));
    wire [3:0]   merged_n  = {1'b0, carry_bytes} + 4'd7;
    wire         beat_out  = merged_n[3];

    // ---- FIFO write -----------------------------------------------
    // A push is decided against room for two words and written one clock
    // later, so a push that finds no room is known in the clock it is
    // decided and spoils its own frame.
    reg         push;
    reg  [66:0] push_data;
    reg         push_commit;
    reg         push_discard;

    always @* begin
        push         = 1'b0;
        push_commit  = 1'b0;
        push_discard = 1'b0;
        push_data    = {`RXK_END, 64'h0};

        // A retrain by the receiver ends the link at once. A frame in
        // progress is discarded with it.
        if (retrain_due) begin
            push         = 1'b1;
            push_commit  = 1'b1;
            push_discard = state != S_LINK;
            push_data    = {`RXK_LINK_DOWN, 62'h0, 2'd3};
        end else if (word_valid) begin
            case (state)
            S_TRAIN:
                if (lanes_locked && is_train && train_count == TRAIN_WORDS - 1) begin
                    push         = 1'b1;
                    push_commit  = 1'b1;
                    push_data    = {`RXK_LINK_UP, 64'h0};
                end
            S_LINK:
                if (is_train) begin
                    push         = train_count == TRAIN_WORDS - 1;
                    push_commit  = push;
                    push_data    = {`RXK_LINK_UP, 64'h0};
                end else if (is_header) begin
                    push         = 1'b1;
                    push_data    = {`RXK_HEADER, 24'h0, word[47:32], word[31:25], length, word[15:8]};
                end else if (is_idle) begin
                    push         = new_counts;
                    push_commit  = new_counts;
                    push_data    = {`RXK_COUNTS, 40'h0, word[31:16], 1'b0, word[14:8]};
                end else if (junk_count == JUNK_LIMIT - 1) begin
                    push         = 1'b1;
                    push_commit  = 1'b1;
                    push_data    = {`RXK_LINK_DOWN, 62'h0, 2'd2};
                end
            S_PAYLOAD:
                if (beat_out && beats_left != 9'd0) begin
                    push         = !overflow;
                    push_data    = {`RXK_BEAT, merged[63:0]};
                end
            default:
                if (crc_match && !overflow && fifo_room) begin
                    push         = 1'b1;
                    push_commit  = 1'b1;
                    push_data    = {`RXK_END, 64'h0};
                end else begin
                    push         = 1'b1;
                    push_commit  = 1'b1;
                    push_discard = 1'b1;
                    push_data    = {`RXK_BAD_FRAME, 56'h0, bad_frames + 8'd1};
                end
            endcase
        end
    end

    wire refused = push && !fifo_room;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fifo_valid   <= 1'b0;
            fifo_data    <= 67'h0;
            fifo_commit  <= 1'b0;
            fifo_discard <= 1'b0;
        end else begin
            fifo_valid   <= push && fifo_room;
            fifo_data    <= push_data;
            fifo_commit  <= push_commit && !refused;
            fifo_discard <= push_discard;
        end
    end

    // ---- state ----------------------------------------------------
    assign link_up = state != S_TRAIN;

    // Lanes that lock but never show a run of training words were
    // caught on some other periodic pattern and must search again.
    assign relock = word_valid && state == S_TRAIN && lanes_locked && !is_train &&
                    junk_count == JUNK_LIMIT - 1;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state       <= S_TRAIN;
            train_count <= 6'd0;
            junk_count  <= 6'd0;
            crc         <= 32'hFFFFFFFF;
            bytes_left  <= 12'd0;
            beats_left  <= 9'd0;
            overflow    <= 1'b0;
            carry       <= 56'h0;
            carry_bytes <= 3'd0;
            last_counts <= 23'h0;
            counts_sent <= 1'b0;
            bad_frames  <= 8'd0;
            retrain_due <= 1'b0;
        end else if (retrain_due) begin
            if (!refused) begin
                retrain_due <= 1'b0;
                state       <= S_TRAIN;
                train_count <= 6'd0;
                junk_count  <= 6'd0;
            end
        end else if (retrain && state != S_TRAIN) begin
            retrain_due <= 1'b1;
        end else if (word_valid) begin
            case (state)

            // ---- training search ----------------------------------
            S_TRAIN: begin
                if (lanes_locked && is_train) begin
                    junk_count <= 6'd0;
                    if (train_count == TRAIN_WORDS - 1) begin
                        if (!refused) begin
                            state       <= S_LINK;
                            train_count <= TRAIN_DONE;
                            counts_sent <= 1'b0;
                            bad_frames  <= 8'd0;
                        end
                    end else
                        train_count <= train_count + 1'b1;
                end else begin
                    train_count <= 6'd0;
                    if (lanes_locked)
                        junk_count <= relock ? 6'd0 : junk_count + 1'b1;
                end
            end

            // ---- between frames -----------------------------------
            // Training inside a running link is a realign by the host,
            // reported once per run. The count rests at TRAIN_DONE until
            // some other word arrives.
            S_LINK: begin
                if (!is_train)
                    train_count <= 6'd0;

                if (is_train) begin
                    junk_count <= 6'd0;
                    if (train_count == TRAIN_WORDS - 1) begin
                        if (!refused) begin
                            train_count <= TRAIN_DONE;
                            counts_sent <= 1'b0;
                            bad_frames  <= 8'd0;
                        end
                    end else if (train_count != TRAIN_DONE)
                        train_count <= train_count + 1'b1;
                end else if (is_header) begin
                    junk_count  <= 6'd0;
                    crc         <= crc_ahead;
                    bytes_left  <= {length, 3'b000};
                    beats_left  <= length;
                    overflow    <= refused;
                    carry       <= 56'h0;
                    carry_bytes <= 3'd0;
                    state       <= (length == 9'd0) ? S_CRC : S_PAYLOAD;
                end else if (is_idle) begin
                    junk_count <= 6'd0;
                    if (new_counts && !refused) begin
                        counts_sent <= 1'b1;
                        last_counts <= counts;
                    end
                end else if (junk_count == JUNK_LIMIT - 1) begin
                    if (!refused) begin
                        state       <= S_TRAIN;
                        train_count <= 6'd0;
                    end
                end else
                    junk_count <= junk_count + 1'b1;
            end

            // ---- payload words ------------------------------------
            S_PAYLOAD: begin
                crc         <= crc_ahead;
                carry       <= beat_out ? {8'h0, merged[111:64]} : merged[55:0];
                carry_bytes <= merged_n[2:0];
                if (beat_out && beats_left != 9'd0) begin
                    beats_left <= beats_left - 1'b1;
                    if (refused) overflow <= 1'b1;
                end
                if (bytes_left <= 12'd7) begin
                    bytes_left <= 12'd0;
                    state      <= S_CRC;
                end else
                    bytes_left <= bytes_left - 12'd7;
            end

            // ---- CRC word -----------------------------------------
            // A good frame that finds no room for its END is discarded
            // and counted as bad like a CRC failure.
            S_CRC: begin
                counts_sent <= 1'b0;
                state       <= S_LINK;
                if (!(crc_match && !overflow && fifo_room))
                    bad_frames <= bad_frames + 1'b1;
            end
            endcase
        end
    end

endmodule
