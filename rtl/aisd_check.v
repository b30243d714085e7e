module aisd_check (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       start,
  input  wire [8:0] len,
  input  wire       flags,
  input  wire [7:0] fs,
  input  wire [7:0] fe,
  input  wire       in_valid,
  input  wire [1:0] in_bits,
  output wire       fm_we,
  output wire [2:0] fm_addr,
  output wire [31:0] fm_din,
  output wire       done,
  output wire       pass,
  output wire [7:0] plen
);

  function [15:0] crc_step;
    input [15:0] crc;
    input        bit_in;
    begin
      crc_step = {1'b0, crc[15:1]} ^ ((crc[0] ^ bit_in) ? 16'h8408 : 16'h0000);
    end
  endfunction

  // input word and bit range

  reg  [8:0] remaining;
  reg  [7:0] next_index;
  reg        word_valid;
  reg  [1:0] word_bits;
  reg  [1:0] word_use;
  reg        word_final;
  reg  [7:0] word_index;

  wire [8:0] scan_remaining = start ? len : remaining;
  wire [7:0] scan_index = start ? 8'd0 : next_index;
  wire       scan_more = scan_remaining > 9'd1;
  wire       scan_some = scan_remaining != 9'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 9'd0;
      next_index <= 8'd0;
      word_valid <= 1'b0;
      word_bits <= 2'b00;
      word_use <= 2'b00;
      word_final <= 1'b0;
      word_index <= 8'd0;
    end else begin
      word_valid <= in_valid;
      if (in_valid) begin
        remaining <= scan_more ? scan_remaining - 9'd2 : 9'd0;
        next_index <= scan_index + 8'd2;
        word_bits <= in_bits;
        word_use <= {scan_more, scan_some};
        word_final <= scan_some && scan_remaining <= 9'd2;
        word_index <= scan_index;
      end else if (start) begin
        remaining <= len;
        next_index <= 8'd0;
      end
    end
  end

  // flags of the scanned iteration

  reg        frame_flags;
  reg  [7:0] frame_start;
  reg  [7:0] frame_end;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_flags <= 1'b0;
      frame_start <= 8'd0;
      frame_end <= 8'd0;
    end else if (start) begin
      frame_flags <= flags;
      frame_start <= fs;
      frame_end <= fe;
    end
  end

  // destuffing between the flags, two bits a cycle

  wire [7:0] second_index = {word_index[7:1], 1'b1};
  wire       inside_first = frame_flags && word_use[0] && word_index > frame_start && word_index < frame_end;
  wire       inside_second = frame_flags && word_use[1] && second_index > frame_start && second_index < frame_end;
  wire       reach_first = frame_flags && word_use[0] && word_index == frame_end;
  wire       reach_second = frame_flags && word_use[1] && second_index == frame_end;

  reg        stopped;
  reg  [2:0] ones;
  reg  [1:0] push_count;
  reg  [1:0] push_bits;
  reg        end_valid;
  reg        end_flags;

  reg        stopped_mid;
  reg  [2:0] ones_mid;
  reg        abort_first;
  reg        ended_first;
  reg        push_first;
  reg        stopped_next;
  reg  [2:0] ones_next;
  reg        abort_second;
  reg        ended_second;
  reg        push_second;
  reg        give_up;

  always @* begin
    ones_mid = ones;
    abort_first = 1'b0;
    ended_first = 1'b0;
    push_first = 1'b0;
    if (word_valid && !stopped) begin
      if (reach_first) begin
        ended_first = 1'b1;
      end else if (inside_first) begin
        if (ones == 3'd5) begin
          if (word_bits[0]) begin
            abort_first = 1'b1;
          end else begin
            ones_mid = 3'd0;
          end
        end else begin
          ones_mid = word_bits[0] ? ones + 3'd1 : 3'd0;
          push_first = 1'b1;
        end
      end
    end
    stopped_mid = stopped || abort_first || ended_first;

    ones_next = ones_mid;
    abort_second = 1'b0;
    ended_second = 1'b0;
    push_second = 1'b0;
    if (word_valid && !stopped_mid) begin
      if (reach_second) begin
        ended_second = 1'b1;
      end else if (inside_second) begin
        if (ones_mid == 3'd5) begin
          if (word_bits[1]) begin
            abort_second = 1'b1;
          end else begin
            ones_next = 3'd0;
          end
        end else begin
          ones_next = word_bits[1] ? ones_mid + 3'd1 : 3'd0;
          push_second = 1'b1;
        end
      end
    end
    stopped_next = stopped_mid || abort_second || ended_second;

    give_up = word_valid && word_final && !stopped_next;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped <= 1'b0;
      ones <= 3'd0;
      push_count <= 2'd0;
      push_bits <= 2'b00;
      end_valid <= 1'b0;
      end_flags <= 1'b0;
    end else if (start) begin
      stopped <= 1'b0;
      ones <= 3'd0;
      push_count <= 2'd0;
      push_bits <= 2'b00;
      end_valid <= 1'b0;
      end_flags <= 1'b0;
    end else begin
      stopped <= stopped_next || give_up;
      ones <= ones_next;
      push_count <= {push_first && push_second, push_first ^ push_second};
      push_bits <= push_first ? word_bits : {1'b0, word_bits[1]};
      end_valid <= abort_first || ended_first || abort_second || ended_second || give_up;
      end_flags <= ended_first || ended_second;
    end
  end

  // crc, bit count and payload delay

  reg  [15:0] delay;
  reg  [4:0]  fill;
  reg  [15:0] crc;
  reg  [7:0]  count;
  reg  [1:0]  payload_count;
  reg  [1:0]  payload_bits;
  reg         end2_valid;
  reg         end2_flags;

  wire        check_first = push_count != 2'd0;
  wire        check_second = push_count == 2'd2;
  wire        payload_first = push_count != 2'd0 && fill == 5'd16;
  wire        payload_second = push_count == 2'd2 && fill >= 5'd15;
  wire [15:0] crc_mid = check_first ? crc_step(crc, push_bits[0]) : crc;
  wire [15:0] crc_next = check_second ? crc_step(crc_mid, push_bits[1]) : crc_mid;
  wire [5:0]  fill_sum = {1'b0, fill} + {4'd0, push_count};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= 16'd0;
      fill <= 5'd0;
      crc <= 16'hffff;
      count <= 8'd0;
      payload_count <= 2'd0;
      payload_bits <= 2'b00;
      end2_valid <= 1'b0;
      end2_flags <= 1'b0;
    end else if (start) begin
      delay <= 16'd0;
      fill <= 5'd0;
      crc <= 16'hffff;
      count <= 8'd0;
      payload_count <= 2'd0;
      payload_bits <= 2'b00;
      end2_valid <= 1'b0;
      end2_flags <= 1'b0;
    end else begin
      if (push_count == 2'd2) begin
        delay <= {delay[13:0], push_bits[0], push_bits[1]};
      end else if (push_count == 2'd1) begin
        delay <= {delay[14:0], push_bits[0]};
      end
      fill <= fill_sum > 6'd16 ? 5'd16 : fill_sum[4:0];
      crc <= crc_next;
      count <= count + {6'd0, push_count};
      payload_count <= {payload_first && payload_second, payload_first ^ payload_second};
      payload_bits <= payload_first ? {delay[14], delay[15]} : {1'b0, delay[14]};
      end2_valid <= end_valid;
      end2_flags <= end_flags;
    end
  end

  // payload words and verdict

  reg  [31:0] word;
  reg  [4:0]  position;
  reg  [2:0]  address;
  reg         write_enable;
  reg  [2:0]  write_address;
  reg  [31:0] write_data;
  reg         end3_valid;
  reg         verdict_pass;
  reg  [7:0]  verdict_length;
  reg         done_pulse;
  reg         result_pass;
  reg  [7:0]  result_length;

  wire [4:0]  position_second = position + 5'd1;
  wire [31:0] word_first = word | ({31'd0, payload_count != 2'd0 && payload_bits[0]} << position);
  wire [31:0] word_second = word_first | ({31'd0, payload_count == 2'd2 && payload_bits[1]} << position_second);
  wire        full_first = payload_count != 2'd0 && position == 5'd31;
  wire        full_second = payload_count == 2'd2 && position == 5'd30;
  wire        room = address != 3'd7;
  wire        frame_good = crc == 16'hf0b8 && count[2:0] == 3'd0 && count >= 8'd24 && count <= 8'd240;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 32'd0;
      position <= 5'd0;
      address <= 3'd0;
      write_enable <= 1'b0;
      write_address <= 3'd0;
      write_data <= 32'd0;
      end3_valid <= 1'b0;
      verdict_pass <= 1'b0;
      verdict_length <= 8'd0;
      done_pulse <= 1'b0;
      result_pass <= 1'b0;
      result_length <= 8'd0;
    end else if (start) begin
      word <= 32'd0;
      position <= 5'd0;
      address <= 3'd0;
      write_enable <= 1'b0;
      write_address <= 3'd0;
      write_data <= 32'd0;
      end3_valid <= 1'b0;
      verdict_pass <= 1'b0;
      verdict_length <= 8'd0;
      done_pulse <= 1'b0;
      result_pass <= 1'b0;
      result_length <= 8'd0;
    end else begin
      write_enable <= 1'b0;
      if (full_first) begin
        word <= payload_count == 2'd2 ? {31'd0, payload_bits[1]} : 32'd0;
        position <= payload_count == 2'd2 ? 5'd1 : 5'd0;
      end else if (full_second) begin
        word <= 32'd0;
        position <= 5'd0;
      end else begin
        word <= word_second;
        position <= position + {3'd0, payload_count};
      end
      if (full_first || full_second) begin
        if (room) begin
          address <= address + 3'd1;
        end
        write_enable <= room;
        write_address <= address;
        write_data <= full_first ? word_first : word_second;
      end

      // the partial word is written a cycle late, because a full word can complete in the end cycle
      if (end3_valid && position != 5'd0) begin
        write_enable <= room;
        write_address <= address;
        write_data <= word;
      end

      end3_valid <= end2_valid;
      if (end2_valid) begin
        verdict_pass <= end2_flags && frame_good;
        verdict_length <= end2_flags ? count - 8'd16 : 8'd0;
      end
      done_pulse <= end3_valid;
      if (end3_valid) begin
        result_pass <= verdict_pass;
        result_length <= verdict_length;
      end
    end
  end

  assign fm_we = write_enable;
  assign fm_addr = write_address;
  assign fm_din = write_data;
  assign done = done_pulse;
  assign pass = result_pass;
  assign plen = result_length;

endmodule
