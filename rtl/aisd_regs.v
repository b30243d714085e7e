module aisd_regs #(
  parameter NUM_ENGINES = 3
) (
  input  wire pclk,
  input  wire prst_n,
  input  wire test_mode,
  input  wire apb_psel,
  input  wire apb_penable,
  input  wire apb_pwrite,
  input  wire [7:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire apb_pready,
  output wire apb_pslverr,
  input  wire clk,
  input  wire rst_n,
  output wire [2:0] cfg_cap,
  output wire cfg_enable,
  input  wire cnt_burst,
  input  wire cnt_message,
  input  wire cnt_malformed,
  input  wire [NUM_ENGINES-1:0] eng_fail,
  input  wire [NUM_ENGINES-1:0] eng_busy
);

  localparam [31:0] ID_VALUE = 32'h41495344;
  localparam [3:0] ENGINE_COUNT = NUM_ENGINES[3:0];

  localparam [2:0] SELECT_ID = 3'd0;
  localparam [2:0] SELECT_CTRL = 3'd1;
  localparam [2:0] SELECT_STATUS = 3'd2;
  localparam [2:0] SELECT_ENGINES = 3'd3;
  localparam [2:0] SELECT_BURSTS = 3'd4;
  localparam [2:0] SELECT_MESSAGES = 3'd5;
  localparam [2:0] SELECT_FAILED = 3'd6;
  localparam [2:0] SELECT_MALFORMED = 3'd7;

  localparam [1:0] STATE_IDLE = 2'd0;
  localparam [1:0] STATE_QUEUE = 2'd1;
  localparam [1:0] STATE_WAIT = 2'd2;

  // wait limit, 32 pclk cycles from the setup phase
  localparam [4:0] TIMEOUT = 5'd30;

  // The pclk reset status (prst_n) falls as soon as presetn does. The registers that decide and
  // feed the load of the request and the access word, which presetn does not clear, take it only
  // through interface_run, its sample at a pclk edge, as a synchronous reset: an assertion between
  // two edges then changes none of their inputs, and the sample has a whole pclk cycle to settle
  // before they read it. Their first edge out of reset is the fourth pclk edge after presetn rises.
  reg interface_run;

  always @(posedge pclk) begin
    interface_run <= prst_n;
  end

  // apb inputs
  reg psel_q;
  reg pwrite_q;
  reg [5:0] paddr_q;
  reg [3:0] pwdata_q;

  always @(posedge pclk) begin
    if (!interface_run) begin
      psel_q <= 1'b0;
      pwrite_q <= 1'b0;
      paddr_q <= 6'd0;
      pwdata_q <= 4'd0;
    end else begin
      psel_q <= apb_psel;
      pwrite_q <= apb_pwrite;
      paddr_q <= apb_paddr[7:2];
      pwdata_q <= {apb_pwdata[8], apb_pwdata[2:0]};
    end
  end

  // clk reset status
  wire clk_ready;
  reg clk_down;

  aisd_rst_sync u_status_sync (
    .clk(pclk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(clk_ready)
  );

  always @(posedge pclk) begin
    if (!interface_run) begin
      clk_down <= 1'b1;
    end else begin
      clk_down <= ~clk_ready;
    end
  end

  // decode
  reg [1:0] state;
  reg [4:0] timer;
  reg ready_q;
  reg ready_last;

  wire [2:0] select = paddr_q[2:0];
  wire unmapped = paddr_q[5:3] != 3'd0;
  wire local_register = (select == SELECT_ID) | (select == SELECT_STATUS);
  wire bad_access = unmapped | (pwrite_q & (select != SELECT_CTRL));
  // psel alone starts a transfer, which also serves one whose setup phase was
  // missed. The two sampled cycles of the transfer just answered are skipped.
  wire transfer = (state == STATE_IDLE) & psel_q & ~ready_q & ~ready_last;
  wire timed_out = timer == TIMEOUT;

  reg request;
  wire request_sync;
  reg acknowledge;
  wire acknowledge_sync;
  wire handshake_idle = ~request & ~acknowledge_sync;
  reg [31:0] snapshot;

  // transfer control
  reg [1:0] state_next;
  reg reply;
  reg reply_error;
  reg [31:0] reply_data;
  reg request_start;

  always @(*) begin
    state_next = state;
    reply = 1'b0;
    reply_error = 1'b0;
    reply_data = 32'd0;
    request_start = 1'b0;
    case (state)
      STATE_IDLE: begin
        if (transfer) begin
          if (bad_access | (~local_register & clk_down)) begin
            reply = 1'b1;
            reply_error = 1'b1;
          end else if (local_register) begin
            reply = 1'b1;
            reply_data = (select == SELECT_ID) ? ID_VALUE : {31'd0, clk_down};
          end else if (handshake_idle) begin
            request_start = 1'b1;
            state_next = STATE_WAIT;
          end else begin
            state_next = STATE_QUEUE;
          end
        end
      end
      STATE_QUEUE: begin
        if (clk_down | timed_out) begin
          reply = 1'b1;
          reply_error = 1'b1;
          state_next = STATE_IDLE;
        end else if (handshake_idle) begin
          request_start = 1'b1;
          state_next = STATE_WAIT;
        end
      end
      STATE_WAIT: begin
        if (clk_down) begin
          reply = 1'b1;
          reply_error = 1'b1;
          state_next = STATE_IDLE;
        end else if (acknowledge_sync) begin
          reply = 1'b1;
          reply_data = pwrite_q ? 32'd0 : snapshot;
          state_next = STATE_IDLE;
        end else if (timed_out) begin
          reply = 1'b1;
          reply_error = 1'b1;
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // the acknowledge synchronizer is not cleared by presetn: it follows the acknowledge through a
  // pclk reset, so a request may start as soon as the interface leaves reset
  always @(posedge pclk) begin
    if (!interface_run) begin
      state <= STATE_IDLE;
      timer <= 5'd0;
    end else begin
      state <= state_next;
      if (state == STATE_IDLE) begin
        timer <= 5'd0;
      end else begin
        timer <= timer + 5'd1;
      end
    end
  end

  // apb outputs
  reg error_q;
  reg [31:0] rdata_q;

  always @(posedge pclk) begin
    if (!interface_run) begin
      ready_q <= 1'b0;
      ready_last <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      ready_q <= reply;
      ready_last <= ready_q;
      error_q <= reply_error;
      rdata_q <= reply_data;
    end
  end

  // low while presetn is asserted, with or without pclk
  assign apb_pready = ready_q & prst_n;
  assign apb_pslverr = error_q & prst_n;
  assign apb_prdata = rdata_q;

  // request, cleared only by the clk domain reset so that presetn never
  // shortens a request that the clk side may already have seen
  always @(posedge pclk or negedge clk_ready) begin
    if (!clk_ready) begin
      request <= 1'b0;
    end else if (request_start) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // access word, without reset so that presetn cannot change it under a pending request
  reg word_write;
  reg [2:0] word_select;
  reg [3:0] word_data;

  always @(posedge pclk) begin
    if (request_start) begin
      word_write <= pwrite_q;
      word_select <= select;
      word_data <= pwdata_q;
    end
  end

  aisd_sync u_ack_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // clk side handshake
  aisd_sync u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  wire perform = request_sync & ~acknowledge;

  // configuration
  reg [2:0] cap;
  reg enable;
  reg [2:0] cap_clamped;

  always @(*) begin
    case (word_data[2:0])
      3'd0: cap_clamped = 3'd1;
      3'd7: cap_clamped = 3'd6;
      default: cap_clamped = word_data[2:0];
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap <= 3'd6;
      enable <= 1'b1;
    end else if (perform & word_write) begin
      cap <= cap_clamped;
      enable <= word_data[3];
    end
  end

  assign cfg_cap = cap;
  assign cfg_enable = enable;

  // counter events, registered at the counters because the engines are far away
  reg burst_event;
  reg message_event;
  reg malformed_event;
  reg [1:0] fail_events;
  reg [1:0] fail_count;
  integer index;

  always @(*) begin
    fail_count = 2'd0;
    for (index = 0; index < NUM_ENGINES; index = index + 1) begin
      fail_count = fail_count + {1'b0, eng_fail[index]};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_event <= 1'b0;
      message_event <= 1'b0;
      malformed_event <= 1'b0;
      fail_events <= 2'd0;
    end else begin
      burst_event <= cnt_burst;
      message_event <= cnt_message;
      malformed_event <= cnt_malformed;
      fail_events <= fail_count;
    end
  end

  // counters
  reg [31:0] bursts;
  reg [31:0] messages;
  reg [31:0] failed;
  reg [31:0] malformed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bursts <= 32'd0;
      messages <= 32'd0;
      failed <= 32'd0;
      malformed <= 32'd0;
    end else begin
      bursts <= bursts + {31'd0, burst_event};
      messages <= messages + {31'd0, message_event};
      failed <= failed + {30'd0, fail_events};
      malformed <= malformed + {31'd0, malformed_event};
    end
  end

  // snapshot
  reg [3:0] busy_field;
  reg [31:0] snapshot_next;

  always @(*) begin
    busy_field = 4'd0;
    busy_field[NUM_ENGINES-1:0] = eng_busy;
  end

  always @(*) begin
    case (word_select)
      SELECT_CTRL: snapshot_next = {23'd0, enable, 5'd0, cap};
      SELECT_ENGINES: snapshot_next = {24'd0, ENGINE_COUNT, busy_field};
      SELECT_BURSTS: snapshot_next = bursts;
      SELECT_MESSAGES: snapshot_next = messages;
      SELECT_FAILED: snapshot_next = failed;
      SELECT_MALFORMED: snapshot_next = malformed;
      default: snapshot_next = 32'd0;
    endcase
  end

  // no reset: clearing it while pclk samples it would return torn bits
  always @(posedge clk) begin
    if (perform) begin
      snapshot <= snapshot_next;
    end
  end

endmodule
