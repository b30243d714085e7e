module aisd_engine (
    input wire clk,
    input wire rst_n,
    input wire scan_en,
    output reg eng_free,
    output wire eng_busy,
    input wire ld_claim,
    input wire ld_we,
    input wire [7:0] ld_addr,
    input wire [19:0] ld_data,
    input wire ld_start,
    input wire ld_abort,
    input wire [8:0] ld_len,
    input wire [7:0] ld_tag,
    input wire [7:0] ld_burst,
    input wire [2:0] cfg_cap,
    output wire msg_ready,
    output wire [31:0] msg_header,
    output wire [2:0] msg_words,
    input wire pk_rd_en,
    input wire [2:0] pk_rd_addr,
    output wire [31:0] pk_rd_data,
    input wire pk_done,
    output reg eng_fail
);

    wire control_clk;
    wire demod_clk;
    wire frame_clk;

    // sequencer
    wire ck_start;
    wire [8:0] ck_len;
    wire ck_valid;
    wire ck_done;
    wire ck_pass;
    wire ck_flags;
    wire [7:0] ck_plen;
    wire [7:0] ck_fs;
    wire [7:0] ck_fe;
    wire ck_fm_we;
    wire [2:0] ck_fm_addr;
    wire [31:0] ck_fm_din;
    wire smp_re;
    wire a_re;
    wire b_re;
    wire fm_re;
    wire ext_re;
    wire [7:0] rd_addr;
    wire dm_tok_valid;
    wire fr_tok_valid;
    wire tok_dir;
    wire [7:0] tok_k;
    wire tok_first;
    wire tok_last;
    wire tok_apri;
    wire tok_window;
    wire loading;
    wire idle_next;
    wire fail_next;
    wire dm_enable;
    wire fr_enable;
    wire dm_busy;
    wire fr_busy;
    wire dm_flags;
    wire [7:0] dm_fs;
    wire [7:0] dm_fe;
    wire [2:0] msg_iterations;
    wire [7:0] msg_plen;

    aisd_seq u_seq (
        .clk(control_clk),
        .rst_n(rst_n),
        .ld_claim(ld_claim),
        .ld_start(ld_start),
        .ld_abort(ld_abort),
        .ld_len(ld_len),
        .cfg_cap(cfg_cap),
        .pk_done(pk_done),
        .dm_busy(dm_busy),
        .fr_busy(fr_busy),
        .dm_flags(dm_flags),
        .dm_fs(dm_fs),
        .dm_fe(dm_fe),
        .ck_done(ck_done),
        .ck_pass(ck_pass),
        .ck_plen(ck_plen),
        .ck_start(ck_start),
        .ck_len(ck_len),
        .ck_flags(ck_flags),
        .ck_fs(ck_fs),
        .ck_fe(ck_fe),
        .ck_valid(ck_valid),
        .smp_re(smp_re),
        .a_re(a_re),
        .b_re(b_re),
        .fm_re(fm_re),
        .ext_re(ext_re),
        .rd_addr(rd_addr),
        .dm_tok_valid(dm_tok_valid),
        .fr_tok_valid(fr_tok_valid),
        .tok_dir(tok_dir),
        .tok_k(tok_k),
        .tok_first(tok_first),
        .tok_last(tok_last),
        .tok_apri(tok_apri),
        .tok_window(tok_window),
        .loading(loading),
        .engaged(eng_busy),
        .idle_next(idle_next),
        .fail_next(fail_next),
        .dm_enable(dm_enable),
        .fr_enable(fr_enable),
        .msg_ready(msg_ready),
        .msg_iterations(msg_iterations),
        .msg_plen(msg_plen),
        .msg_words(msg_words)
    );

    // burst tag, taken with the length
    reg [7:0] tag;
    reg [7:0] burst;

    always @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag <= 8'd0;
            burst <= 8'd0;
        end else if (ld_start) begin
            tag <= ld_tag;
            burst <= ld_burst;
        end
    end

    assign msg_header = {burst, 5'b00000, tag, msg_iterations, msg_plen};

    // free-running, because the control clock stops on the return to idle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eng_free <= 1'b0;
            eng_fail <= 1'b0;
        end else begin
            eng_free <= idle_next;
            eng_fail <= fail_next;
        end
    end

    // clock gates
    wire control_enable;
    wire demod_enable;
    wire frame_enable;

    assign control_enable = eng_busy | ld_claim;
    assign demod_enable = dm_enable | dm_busy;
    assign frame_enable = fr_enable | fr_busy;

    aisd_icg u_icg_ctrl (
        .clk(clk),
        .enable(control_enable),
        .test_enable(scan_en),
        .gated_clk(control_clk)
    );

    aisd_icg u_icg_demod (
        .clk(clk),
        .enable(demod_enable),
        .test_enable(scan_en),
        .gated_clk(demod_clk)
    );

    aisd_icg u_icg_frame (
        .clk(clk),
        .enable(frame_enable),
        .test_enable(scan_en),
        .gated_clk(frame_clk)
    );

    // capture registers
    wire [31:0] smp_rdata;
    wire [47:0] a_rdata;
    wire [47:0] b_rdata;
    wire [47:0] fm_rdata;
    wire [15:0] ext_rdata;

    // demodulator
    wire dm_ab_we;
    wire [7:0] dm_ab_addr;
    wire [47:0] dm_a_din;
    wire [47:0] dm_b_din;
    wire dm_ext_we;
    wire [7:0] dm_ext_addr;
    wire [7:0] dm_ext_x;

    aisd_demod u_demod (
        .clk(demod_clk),
        .rst_n(rst_n),
        .tok_valid(dm_tok_valid),
        .tok_dir(tok_dir),
        .tok_k(tok_k),
        .tok_first(tok_first),
        .tok_last(tok_last),
        .tok_apri(tok_apri),
        .smp_iq(smp_rdata[19:0]),
        .ext_y(ext_rdata[15:8]),
        .a_rdata(a_rdata),
        .b_rdata(b_rdata),
        .ab_we(dm_ab_we),
        .ab_addr(dm_ab_addr),
        .a_din(dm_a_din),
        .b_din(dm_b_din),
        .ext_we(dm_ext_we),
        .ext_addr(dm_ext_addr),
        .ext_x(dm_ext_x),
        .flags(dm_flags),
        .fs(dm_fs),
        .fe(dm_fe),
        .busy(dm_busy)
    );

    // frame decoder
    wire fr_fm_we;
    wire [7:0] fr_fm_addr;
    wire [47:0] fr_fm_din;
    wire fr_a_we;
    wire [7:0] fr_a_addr;
    wire [7:0] fr_a_x_din;
    wire fr_ext_we;
    wire [7:0] fr_ext_addr;
    wire [7:0] fr_ext_y;
    wire fr_hd_we;
    wire [6:0] fr_hd_addr;
    wire fr_hd_sel;
    wire fr_hd_bit;

    aisd_frame u_frame (
        .clk(frame_clk),
        .rst_n(rst_n),
        .tok_valid(fr_tok_valid),
        .tok_dir(tok_dir),
        .tok_k(tok_k),
        .tok_first(tok_first),
        .tok_last(tok_last),
        .tok_window(tok_window),
        .ext_x(ext_rdata[7:0]),
        .fm_rdata(fm_rdata),
        .a_x(a_rdata[47:40]),
        .fm_we(fr_fm_we),
        .fm_addr(fr_fm_addr),
        .fm_din(fr_fm_din),
        .a_we(fr_a_we),
        .a_addr(fr_a_addr),
        .a_x_din(fr_a_x_din),
        .ext_we(fr_ext_we),
        .ext_addr(fr_ext_addr),
        .ext_y(fr_ext_y),
        .hd_we(fr_hd_we),
        .hd_addr(fr_hd_addr),
        .hd_sel(fr_hd_sel),
        .hd_bit(fr_hd_bit),
        .busy(fr_busy)
    );

    // check
    aisd_check u_check (
        .clk(control_clk),
        .rst_n(rst_n),
        .start(ck_start),
        .len(ck_len),
        .flags(ck_flags),
        .fs(ck_fs),
        .fe(ck_fe),
        .in_valid(ck_valid),
        .in_bits(smp_rdata[21:20]),
        .fm_we(ck_fm_we),
        .fm_addr(ck_fm_addr),
        .fm_din(ck_fm_din),
        .done(ck_done),
        .pass(ck_pass),
        .plen(ck_plen)
    );

    // the schedule gives each macro one user a cycle, so a write enable selects the port
    // and the sequencer's read takes it otherwise

    // sample macro
    wire smp_load;
    wire smp_we;
    wire [7:0] smp_addr;
    wire [31:0] smp_din;
    wire [31:0] smp_bm;

    assign smp_load = ld_we & (loading | ld_claim);
    assign smp_we = smp_load | fr_hd_we;
    assign smp_addr = smp_load ? ld_addr : (fr_hd_we ? {1'b0, fr_hd_addr} : rd_addr);
    assign smp_din = {10'd0, {2{fr_hd_we & fr_hd_bit}}, ld_data};
    assign smp_bm = {{10{smp_load}}, smp_load | (fr_hd_we & fr_hd_sel), smp_load | (fr_hd_we & ~fr_hd_sel), {20{smp_load}}};

    aisd_sram_256x32 u_sram_sample (
        .clk(clk),
        .men(smp_we | smp_re),
        .wen(smp_we),
        .ren(smp_re),
        .addr(smp_addr),
        .din(smp_din),
        .bm(smp_bm),
        .dout(smp_rdata)
    );

    // demod A and B
    wire a_we;
    wire [7:0] a_addr;
    wire [47:0] a_din;
    wire [47:0] a_bm;
    wire [7:0] b_addr;

    assign a_we = dm_ab_we | fr_a_we;
    assign a_addr = dm_ab_we ? dm_ab_addr : (fr_a_we ? fr_a_addr : rd_addr);
    assign a_din = {dm_ab_we ? dm_a_din[47:40] : fr_a_x_din, dm_a_din[39:0]};
    assign a_bm = {8'hff, {40{dm_ab_we}}};
    assign b_addr = dm_ab_we ? dm_ab_addr : rd_addr;

    aisd_sram_256x48 u_sram_demod_a (
        .clk(clk),
        .men(a_we | a_re),
        .wen(a_we),
        .ren(a_re),
        .addr(a_addr),
        .din(a_din),
        .bm(a_bm),
        .dout(a_rdata)
    );

    aisd_sram_256x48 u_sram_demod_b (
        .clk(clk),
        .men(dm_ab_we | b_re),
        .wen(dm_ab_we),
        .ren(b_re),
        .addr(b_addr),
        .din(dm_b_din),
        .bm(48'hffff_ffff_ffff),
        .dout(b_rdata)
    );

    // frame macro
    wire fm_we;
    wire fm_re_any;
    wire [7:0] fm_addr;
    wire [47:0] fm_din;

    assign fm_we = fr_fm_we | ck_fm_we;
    assign fm_re_any = fm_re | pk_rd_en;
    assign fm_addr = fr_fm_we ? fr_fm_addr : (ck_fm_we ? {5'd0, ck_fm_addr} : (pk_rd_en ? {5'd0, pk_rd_addr} : rd_addr));
    assign fm_din = fr_fm_we ? fr_fm_din : {16'd0, ck_fm_din};

    aisd_sram_256x48 u_sram_frame (
        .clk(clk),
        .men(fm_we | fm_re_any),
        .wen(fm_we),
        .ren(fm_re_any),
        .addr(fm_addr),
        .din(fm_din),
        .bm(48'hffff_ffff_ffff),
        .dout(fm_rdata)
    );

    assign pk_rd_data = fm_rdata[31:0];

    // extrinsic macro, x from the demodulator in 7:0 and y from the frame decoder in 15:8
    wire ext_we;
    wire [7:0] ext_addr;

    assign ext_we = dm_ext_we | fr_ext_we;
    assign ext_addr = dm_ext_we ? dm_ext_addr : (fr_ext_we ? fr_ext_addr : rd_addr);

    aisd_sram_256x16 u_sram_ext (
        .clk(clk),
        .men(ext_we | ext_re),
        .wen(ext_we),
        .ren(ext_re),
        .addr(ext_addr),
        .din({fr_ext_y, dm_ext_x}),
        .bm({{8{fr_ext_we}}, {8{dm_ext_we}}}),
        .dout(ext_rdata)
    );

endmodule
