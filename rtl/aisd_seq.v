module aisd_seq (
    input wire clk,
    input wire rst_n,
    input wire ld_claim,
    input wire ld_start,
    input wire ld_abort,
    input wire [8:0] ld_len,
    input wire [2:0] cfg_cap,
    input wire pk_done,
    input wire dm_busy,
    input wire fr_busy,
    input wire dm_flags,
    input wire [7:0] dm_fs,
    input wire [7:0] dm_fe,
    input wire ck_done,
    input wire ck_pass,
    input wire [7:0] ck_plen,
    output reg ck_start,
    output wire [8:0] ck_len,
    output wire ck_flags,
    output wire [7:0] ck_fs,
    output wire [7:0] ck_fe,
    output reg ck_valid,
    output wire smp_re,
    output wire a_re,
    output wire b_re,
    output wire fm_re,
    output wire ext_re,
    output wire [7:0] rd_addr,
    output reg dm_tok_valid,
    output reg fr_tok_valid,
    output reg tok_dir,
    output reg [7:0] tok_k,
    output reg tok_first,
    output reg tok_last,
    output reg tok_apri,
    output reg tok_window,
    output wire loading,
    output reg engaged,
    output wire idle_next,
    output wire fail_next,
    output wire dm_enable,
    output wire fr_enable,
    output reg msg_ready,
    output reg [2:0] msg_iterations,
    output reg [7:0] msg_plen,
    output reg [2:0] msg_words
);

    localparam [3:0] IDLE = 4'd0;
    localparam [3:0] LOAD = 4'd1;
    localparam [3:0] DEMOD_FORWARD_WAIT = 4'd2;
    localparam [3:0] DEMOD_FORWARD = 4'd3;
    localparam [3:0] DEMOD_BACKWARD_WAIT = 4'd4;
    localparam [3:0] DEMOD_BACKWARD = 4'd5;
    localparam [3:0] FRAME_FORWARD_WAIT = 4'd6;
    localparam [3:0] FRAME_FORWARD = 4'd7;
    localparam [3:0] FRAME_BACKWARD_WAIT = 4'd8;
    localparam [3:0] FRAME_BACKWARD = 4'd9;
    localparam [3:0] CHECK_WAIT = 4'd10;
    localparam [3:0] CHECK = 4'd11;
    localparam [3:0] RESULT_WAIT = 4'd12;
    localparam [3:0] MESSAGE = 4'd13;

    reg [3:0] state;
    reg [3:0] state_next;
    reg [7:0] index;
    reg [7:0] last_index;
    reg [7:0] half_index;
    reg [8:0] length;
    reg [2:0] cap;
    reg [2:0] iteration;
    reg check_seen;
    reg token_demod;
    reg token_frame;
    reg token_feed;
    reg token_dir;
    reg [7:0] token_k;
    reg token_first;
    reg token_last;
    reg token_apri;

    // phase decode
    wire demod_forward;
    wire demod_backward;
    wire frame_forward;
    wire frame_backward;
    wire final_check;
    wire waiting;
    wire checking;

    assign demod_forward = (state == DEMOD_FORWARD_WAIT) | (state == DEMOD_FORWARD);
    assign demod_backward = (state == DEMOD_BACKWARD_WAIT) | (state == DEMOD_BACKWARD);
    assign frame_forward = (state == FRAME_FORWARD_WAIT) | (state == FRAME_FORWARD);
    assign frame_backward = (state == FRAME_BACKWARD_WAIT) | (state == FRAME_BACKWARD);
    assign final_check = (state == CHECK_WAIT) | (state == CHECK);
    assign waiting = (state == DEMOD_FORWARD_WAIT) | (state == DEMOD_BACKWARD_WAIT) | (state == FRAME_FORWARD_WAIT) | (state == FRAME_BACKWARD_WAIT) | (state == CHECK_WAIT);
    assign checking = (iteration != 3'd1);

    // readiness
    // the first read of a recursion leaves in the cycle the pipelines drain, which keeps the turn
    // within 8 cycles, so busy reaches the macro enables through this logic
    wire drained;
    wire result;
    wire stop;
    wire ready;
    wire running;
    wire issue;
    wire descending;
    wire [7:0] end_index;
    wire last;
    wire feed;

    assign drained = ~token_demod & ~token_frame & ~token_feed & ~dm_tok_valid & ~fr_tok_valid & ~ck_valid & ~dm_busy & ~fr_busy;
    assign result = check_seen | ck_done;
    assign stop = checking & result & ck_pass & ((state == DEMOD_FORWARD) | (state == DEMOD_BACKWARD_WAIT));
    assign ready = drained & ~stop & (~demod_backward | ~checking | result);
    assign running = (state == DEMOD_FORWARD) | (state == DEMOD_BACKWARD) | (state == FRAME_FORWARD) | (state == FRAME_BACKWARD) | (state == CHECK);
    assign issue = (running & ~stop) | (waiting & ready);
    assign descending = demod_backward | frame_backward;
    assign end_index = final_check ? half_index : (descending ? 8'd0 : last_index);
    assign last = (index == end_index);
    assign feed = final_check | (demod_forward & checking & (index <= half_index));

    // state
    always @(*) begin
        state_next = state;
        case (state)
            IDLE: begin
                if (ld_claim & ld_start) begin
                    state_next = DEMOD_FORWARD_WAIT;
                end else if (ld_claim) begin
                    state_next = LOAD;
                end
            end
            LOAD: begin
                if (ld_start) begin
                    state_next = DEMOD_FORWARD_WAIT;
                end else if (ld_abort & ~ld_claim) begin
                    state_next = IDLE;
                end
            end
            DEMOD_FORWARD_WAIT, DEMOD_FORWARD: begin
                if (stop) begin
                    state_next = RESULT_WAIT;
                end else if (issue & last) begin
                    state_next = DEMOD_BACKWARD_WAIT;
                end else if (issue) begin
                    state_next = DEMOD_FORWARD;
                end
            end
            DEMOD_BACKWARD_WAIT, DEMOD_BACKWARD: begin
                if (stop) begin
                    state_next = RESULT_WAIT;
                end else if (issue & last) begin
                    state_next = FRAME_FORWARD_WAIT;
                end else if (issue) begin
                    state_next = DEMOD_BACKWARD;
                end
            end
            FRAME_FORWARD_WAIT, FRAME_FORWARD: begin
                if (issue & last) begin
                    state_next = FRAME_BACKWARD_WAIT;
                end else if (issue) begin
                    state_next = FRAME_FORWARD;
                end
            end
            FRAME_BACKWARD_WAIT, FRAME_BACKWARD: begin
                if (issue & last & (iteration == cap)) begin
                    state_next = CHECK_WAIT;
                end else if (issue & last) begin
                    state_next = DEMOD_FORWARD_WAIT;
                end else if (issue) begin
                    state_next = FRAME_BACKWARD;
                end
            end
            CHECK_WAIT, CHECK: begin
                if (issue & last) begin
                    state_next = RESULT_WAIT;
                end else if (issue) begin
                    state_next = CHECK;
                end
            end
            RESULT_WAIT: begin
                if (drained & result & ck_pass) begin
                    state_next = MESSAGE;
                end else if (drained & result) begin
                    state_next = IDLE;
                end
            end
            MESSAGE: begin
                if (pk_done) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            engaged <= 1'b0;
        end else begin
            state <= state_next;
            engaged <= (state_next != IDLE);
        end
    end

    assign loading = (state == LOAD);
    assign idle_next = (state_next == IDLE);
    assign fail_next = (state == RESULT_WAIT) & drained & result & ~ck_pass;

    // burst parameters
    wire take;

    assign take = ld_start & (loading | ((state == IDLE) & ld_claim));

    wire [8:0] length_less;

    assign length_less = ld_len - 9'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            length <= 9'd1;
            last_index <= 8'd0;
            half_index <= 8'd0;
            cap <= 3'd1;
        end else if (take) begin
            length <= ld_len;
            last_index <= length_less[7:0];
            half_index <= length_less[8:1];
            cap <= cfg_cap;
        end
    end

    assign ck_len = length;

    // the demodulator holds its flags until its next backward recursion drains, so a scan in
    // a demodulator forward recursion takes those of the iteration before
    assign ck_flags = dm_flags;
    assign ck_fs = dm_fs;
    assign ck_fe = dm_fe;

    // iteration and index
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            iteration <= 3'd1;
        end else if (take) begin
            iteration <= 3'd1;
        end else if (issue & last & frame_backward & (iteration != cap)) begin
            iteration <= iteration + 3'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= 8'd0;
        end else if (take) begin
            index <= 8'd0;
        end else if (issue & last & (demod_forward | frame_forward)) begin
            index <= last_index;
        end else if (issue & last) begin
            index <= 8'd0;
        end else if (issue & descending) begin
            index <= index - 8'd1;
        end else if (issue) begin
            index <= index + 8'd1;
        end
    end

    // check results
    wire scan_start;

    assign scan_start = waiting & issue & (final_check | (demod_forward & checking));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_seen <= 1'b0;
            ck_start <= 1'b0;
        end else begin
            check_seen <= ~scan_start & ~take & (check_seen | ck_done);
            ck_start <= scan_start;
        end
    end

    // macro reads
    assign smp_re = issue & (demod_forward | demod_backward | final_check);
    assign a_re = issue & (demod_backward | frame_backward);
    assign b_re = issue & demod_backward;
    assign fm_re = issue & frame_backward;
    assign ext_re = issue & ((demod_forward & checking) | frame_forward);
    assign rd_addr = index;

    // tokens, two cycles behind the reads
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token_demod <= 1'b0;
            token_frame <= 1'b0;
            token_feed <= 1'b0;
            dm_tok_valid <= 1'b0;
            fr_tok_valid <= 1'b0;
            ck_valid <= 1'b0;
        end else begin
            token_demod <= issue & (demod_forward | demod_backward);
            token_frame <= issue & (frame_forward | frame_backward);
            token_feed <= issue & feed;
            dm_tok_valid <= token_demod;
            fr_tok_valid <= token_frame;
            ck_valid <= token_feed;
        end
    end

    always @(posedge clk) begin
        token_dir <= descending;
        token_k <= index;
        token_first <= waiting;
        token_last <= last;
        token_apri <= checking;
        tok_dir <= token_dir;
        tok_k <= token_k;
        tok_first <= token_first;
        tok_last <= token_last;
        tok_apri <= token_apri;
        tok_window <= dm_flags & (token_k > dm_fs) & (token_k < dm_fe);
    end

    // clock gate enables
    assign dm_enable = demod_forward | demod_backward | token_demod | dm_tok_valid;
    assign fr_enable = frame_forward | frame_backward | token_frame | fr_tok_valid;

    // message
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            msg_ready <= 1'b0;
            msg_iterations <= 3'd0;
            msg_plen <= 8'd0;
            msg_words <= 3'd0;
        end else begin
            msg_ready <= (state_next == MESSAGE);
            if (stop) begin
                msg_iterations <= iteration - 3'd1;
            end else if (issue & last & final_check) begin
                msg_iterations <= iteration;
            end
            if ((state == RESULT_WAIT) & (state_next == MESSAGE)) begin
                msg_plen <= ck_plen;
                msg_words <= ck_plen[7:5] + {2'b00, ck_plen[4:0] != 5'd0};
            end
        end
    end

endmodule
