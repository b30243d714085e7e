module aisd #(
`ifdef AISD_NUM_ENGINES
  parameter NUM_ENGINES = `AISD_NUM_ENGINES
`else
  parameter NUM_ENGINES = 3
`endif
) (
  input  wire clk,
  input  wire rst_n,
  input  wire smp_valid,
  output wire smp_ready,
  input  wire [31:0] smp_data,
  output wire msg_tvalid,
  input  wire msg_tready,
  output wire [31:0] msg_tdata,
  output wire msg_tlast,
  input  wire pclk,
  input  wire presetn,
  input  wire apb_psel,
  input  wire apb_penable,
  input  wire apb_pwrite,
  input  wire [7:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire apb_pready,
  output wire apb_pslverr,
  input  wire scan_en,
  input  wire test_mode,
  input  wire [8:0] scan_in,
  output wire [8:0] scan_out
);

  // chains are stitched in the back end
  assign scan_out = 9'd0;

  // resets
  wire clk_rst_n;
  wire pclk_rst_n;

  aisd_rst_sync u_rst_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(clk_rst_n)
  );

  aisd_rst_sync u_prst_sync (
    .clk(pclk),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_out_n(pclk_rst_n)
  );

  // loader to engines
  wire cfg_enable;
  wire [2:0] cfg_cap;
  wire [NUM_ENGINES-1:0] eng_free;
  wire [NUM_ENGINES-1:0] eng_busy;
  wire [NUM_ENGINES-1:0] eng_fail;
  wire [NUM_ENGINES-1:0] ld_claim;
  wire [NUM_ENGINES-1:0] ld_we;
  wire [NUM_ENGINES-1:0] ld_start;
  wire [NUM_ENGINES-1:0] ld_abort;
  wire [7:0] ld_addr;
  wire [19:0] ld_data;
  wire [8:0] ld_len;
  wire [7:0] ld_tag;
  wire [7:0] ld_burst;
  wire cnt_burst;
  wire cnt_malformed;

  aisd_loader #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_loader (
    .clk(clk),
    .rst_n(clk_rst_n),
    .cfg_enable(cfg_enable),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_ready(smp_ready),
    .eng_free(eng_free),
    .ld_claim(ld_claim),
    .ld_we(ld_we),
    .ld_start(ld_start),
    .ld_abort(ld_abort),
    .ld_addr(ld_addr),
    .ld_data(ld_data),
    .ld_len(ld_len),
    .ld_tag(ld_tag),
    .ld_burst(ld_burst),
    .cnt_burst(cnt_burst),
    .cnt_malformed(cnt_malformed)
  );

  // engines to packer
  wire [NUM_ENGINES-1:0] msg_ready;
  wire [NUM_ENGINES*32-1:0] msg_header;
  wire [NUM_ENGINES*3-1:0] msg_words;
  wire [NUM_ENGINES-1:0] pk_rd_en;
  wire [2:0] pk_rd_addr;
  wire [NUM_ENGINES*32-1:0] pk_rd_data;
  wire [NUM_ENGINES-1:0] pk_done;
  wire cnt_message;

  aisd_packer #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_packer (
    .clk(clk),
    .rst_n(clk_rst_n),
    .msg_ready(msg_ready),
    .msg_header(msg_header),
    .msg_words(msg_words),
    .pk_rd_en(pk_rd_en),
    .pk_rd_addr(pk_rd_addr),
    .pk_rd_data(pk_rd_data),
    .pk_done(pk_done),
    .msg_tvalid(msg_tvalid),
    .msg_tready(msg_tready),
    .msg_tdata(msg_tdata),
    .msg_tlast(msg_tlast),
    .cnt_message(cnt_message)
  );

  // engines
  aisd_engine u_engine_0 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .eng_free(eng_free[0]),
    .eng_busy(eng_busy[0]),
    .ld_claim(ld_claim[0]),
    .ld_we(ld_we[0]),
    .ld_addr(ld_addr),
    .ld_data(ld_data),
    .ld_start(ld_start[0]),
    .ld_abort(ld_abort[0]),
    .ld_len(ld_len),
    .ld_tag(ld_tag),
    .ld_burst(ld_burst),
    .cfg_cap(cfg_cap),
    .msg_ready(msg_ready[0]),
    .msg_header(msg_header[31:0]),
    .msg_words(msg_words[2:0]),
    .pk_rd_en(pk_rd_en[0]),
    .pk_rd_addr(pk_rd_addr),
    .pk_rd_data(pk_rd_data[31:0]),
    .pk_done(pk_done[0]),
    .eng_fail(eng_fail[0])
  );

  aisd_engine u_engine_1 (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .eng_free(eng_free[1]),
    .eng_busy(eng_busy[1]),
    .ld_claim(ld_claim[1]),
    .ld_we(ld_we[1]),
    .ld_addr(ld_addr),
    .ld_data(ld_data),
    .ld_start(ld_start[1]),
    .ld_abort(ld_abort[1]),
    .ld_len(ld_len),
    .ld_tag(ld_tag),
    .ld_burst(ld_burst),
    .cfg_cap(cfg_cap),
    .msg_ready(msg_ready[1]),
    .msg_header(msg_header[63:32]),
    .msg_words(msg_words[5:3]),
    .pk_rd_en(pk_rd_en[1]),
    .pk_rd_addr(pk_rd_addr),
    .pk_rd_data(pk_rd_data[63:32]),
    .pk_done(pk_done[1]),
    .eng_fail(eng_fail[1])
  );

  if (NUM_ENGINES == 3) begin : g_engine_2
    aisd_engine u_engine_2 (
      .clk(clk),
      .rst_n(clk_rst_n),
      .scan_en(scan_en),
      .eng_free(eng_free[2]),
      .eng_busy(eng_busy[2]),
      .ld_claim(ld_claim[2]),
      .ld_we(ld_we[2]),
      .ld_addr(ld_addr),
      .ld_data(ld_data),
      .ld_start(ld_start[2]),
      .ld_abort(ld_abort[2]),
      .ld_len(ld_len),
      .ld_tag(ld_tag),
      .ld_burst(ld_burst),
      .cfg_cap(cfg_cap),
      .msg_ready(msg_ready[2]),
      .msg_header(msg_header[95:64]),
      .msg_words(msg_words[8:6]),
      .pk_rd_en(pk_rd_en[2]),
      .pk_rd_addr(pk_rd_addr),
      .pk_rd_data(pk_rd_data[95:64]),
      .pk_done(pk_done[2]),
      .eng_fail(eng_fail[2])
    );
  end

  // registers
  aisd_regs #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_regs (
    .pclk(pclk),
    .prst_n(pclk_rst_n),
    .test_mode(test_mode),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .rst_n(clk_rst_n),
    .cfg_cap(cfg_cap),
    .cfg_enable(cfg_enable),
    .cnt_burst(cnt_burst),
    .cnt_message(cnt_message),
    .cnt_malformed(cnt_malformed),
    .eng_fail(eng_fail),
    .eng_busy(eng_busy)
  );

endmodule
