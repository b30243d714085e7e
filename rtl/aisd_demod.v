module aisd_demod (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        tok_valid,
  input  wire        tok_dir,
  input  wire [7:0]  tok_k,
  input  wire        tok_first,
  input  wire        tok_last,
  input  wire        tok_apri,
  input  wire [19:0] smp_iq,
  input  wire [7:0]  ext_y,
  input  wire [47:0] a_rdata,
  input  wire [47:0] b_rdata,
  output wire        ab_we,
  output wire [7:0]  ab_addr,
  output wire [47:0] a_din,
  output wire [47:0] b_din,
  output wire        ext_we,
  output wire [7:0]  ext_addr,
  output wire [7:0]  ext_x,
  output wire        flags,
  output wire [7:0]  fs,
  output wire [7:0]  fe,
  output wire        busy
);

  // The six compares run side by side to keep the tracker at one subtraction per cycle.
  function [10:0] modulo_max;
    input [10:0] first;
    input [10:0] second;
    input [10:0] third;
    input [10:0] fourth;
    reg         first_second;
    reg         first_third;
    reg         first_fourth;
    reg         second_third;
    reg         second_fourth;
    reg         third_fourth;
    begin
      first_second = ~|((first - second) & 11'h400);
      first_third = ~|((first - third) & 11'h400);
      first_fourth = ~|((first - fourth) & 11'h400);
      second_third = ~|((second - third) & 11'h400);
      second_fourth = ~|((second - fourth) & 11'h400);
      third_fourth = ~|((third - fourth) & 11'h400);
      if (first_second & first_third & first_fourth) begin
        modulo_max = first;
      end else if (second_third & second_fourth & ~first_second) begin
        modulo_max = second;
      end else if (third_fourth & ~first_third & ~second_third) begin
        modulo_max = third;
      end else begin
        modulo_max = fourth;
      end
    end
  endfunction

  function [11:0] signed_max;
    input [11:0] left;
    input [11:0] right;
    begin
      signed_max = ($signed(left) < $signed(right)) ? right : left;
    end
  endfunction

  // token fields
  wire [7:0] sample_i = {{2{smp_iq[9]}}, smp_iq[9:4]};
  wire [7:0] sample_q = {{2{smp_iq[19]}}, smp_iq[19:14]};
  wire [7:0] apriori_forward = tok_apri ? ext_y : 8'h00;
  wire [7:0] apriori_backward = {a_rdata[47:44], b_rdata[47:44]};
  wire [8:0] term_forward = {apriori_forward[7], apriori_forward};
  wire [8:0] term_backward = {apriori_backward[7], apriori_backward};

  reg        half;
  wire       parity = tok_k[0] ^ half;

  // correlations
  wire [7:0] correlation_1 = sample_i + sample_q;
  wire [7:0] correlation_3 = sample_q - sample_i;
  wire [7:0] correlation_5 = 8'h00 - sample_i - sample_q;
  wire [7:0] correlation_7 = sample_i - sample_q;

  // Both directions are summed in parallel and selected last, because tok_dir fans out widely.
  wire [8:0] wide_1 = {correlation_1[7], correlation_1};
  wire [8:0] wide_3 = {correlation_3[7], correlation_3};
  wire [8:0] wide_5 = {correlation_5[7], correlation_5};
  wire [8:0] wide_7 = {correlation_7[7], correlation_7};
  wire [8:0] forward_1 = wide_1 + term_forward;
  wire [8:0] forward_3 = wide_3 + term_forward;
  wire [8:0] forward_5 = wide_5 + term_forward;
  wire [8:0] forward_7 = wide_7 + term_forward;
  wire [8:0] backward_1 = wide_1 + term_backward;
  wire [8:0] backward_3 = wide_3 + term_backward;
  wire [8:0] backward_5 = wide_5 + term_backward;
  wire [8:0] backward_7 = wide_7 + term_backward;

  wire [8:0] delta_0 = term_backward + {sample_q, 1'b0};
  wire [8:0] delta_1 = term_backward + {sample_i, 1'b0};
  wire [8:0] delta_2 = term_backward - {sample_q, 1'b0};
  wire [8:0] delta_3 = term_backward - {sample_i, 1'b0};

  // forward metrics of the half at step k, against state p = (k + c) mod 2, u = 0
  wire [10:0] alpha_even_1 = a_rdata[32:22] - a_rdata[10:0];
  wire [10:0] alpha_even_2 = b_rdata[10:0] - a_rdata[10:0];
  wire [10:0] alpha_even_3 = b_rdata[32:22] - a_rdata[10:0];
  wire [10:0] alpha_odd_1 = a_rdata[43:33] - a_rdata[21:11];
  wire [10:0] alpha_odd_2 = b_rdata[21:11] - a_rdata[21:11];
  wire [10:0] alpha_odd_3 = b_rdata[43:33] - a_rdata[21:11];

  // branch metric stage
  reg        branch_valid;
  reg        branch_backward;
  reg        branch_first;
  reg        branch_last;
  reg        branch_parity;
  reg        branch_write;
  reg [7:0]  branch_k;
  reg [7:0]  branch_apriori;
  reg [71:0] branch_one;
  reg [63:0] branch_zero;
  reg [35:0] branch_delta;
  reg [32:0] branch_alpha;
  reg [7:0]  branch_correlation_1;
  reg [7:0]  branch_correlation_3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
      branch_write <= 1'b0;
    end else begin
      branch_valid <= tok_valid;
      branch_write <= tok_valid & ~tok_dir;
    end
  end

  always @(posedge clk) begin
    branch_backward <= tok_dir;
    branch_first <= tok_first;
    branch_last <= tok_last;
    branch_parity <= parity;
    branch_k <= tok_k;
    branch_apriori <= tok_dir ? apriori_backward : apriori_forward;

    branch_one[8:0] <= tok_dir ? backward_1 : forward_7;
    branch_one[17:9] <= tok_dir ? backward_7 : forward_1;
    branch_one[26:18] <= tok_dir ? backward_5 : forward_3;
    branch_one[35:27] <= tok_dir ? backward_3 : forward_5;
    branch_one[44:36] <= tok_dir ? backward_3 : forward_1;
    branch_one[53:45] <= tok_dir ? backward_1 : forward_3;
    branch_one[62:54] <= tok_dir ? backward_7 : forward_5;
    branch_one[71:63] <= tok_dir ? backward_5 : forward_7;

    branch_zero[7:0] <= correlation_7;
    branch_zero[15:8] <= tok_dir ? correlation_5 : correlation_1;
    branch_zero[23:16] <= correlation_3;
    branch_zero[31:24] <= tok_dir ? correlation_1 : correlation_5;
    branch_zero[39:32] <= tok_dir ? correlation_5 : correlation_1;
    branch_zero[47:40] <= correlation_3;
    branch_zero[55:48] <= tok_dir ? correlation_1 : correlation_5;
    branch_zero[63:56] <= correlation_7;

    branch_delta[8:0] <= tok_dir ? delta_0 : term_forward;
    branch_delta[17:9] <= tok_dir ? delta_1 : term_forward;
    branch_delta[26:18] <= tok_dir ? delta_2 : term_forward;
    branch_delta[35:27] <= tok_dir ? delta_3 : term_forward;

    branch_alpha[10:0] <= parity ? alpha_odd_1 : alpha_even_1;
    branch_alpha[21:11] <= parity ? alpha_odd_2 : alpha_even_2;
    branch_alpha[32:22] <= parity ? alpha_odd_3 : alpha_even_3;
    branch_correlation_1 <= parity ? correlation_3 : correlation_1;
    branch_correlation_3 <= parity ? correlation_5 : correlation_3;
  end

  // add compare select
  // Slot n holds state n in the forward recursion and state 0, 3, 2, 1, 6, 5, 4, 7 (n = 0 to 7)
  // in the backward one, which gives both directions the same butterflies. The direction then
  // changes only the branch metrics and stays out of the loop.
  reg [87:0] metric;
  reg [87:0] staging;
  wire [87:0] metric_next;

  genvar n;
  generate
    for (n = 0; n < 8; n = n + 1) begin : slot
      localparam integer ONE = n < 4 ? (n + 3) % 4 : 4 + (n + 1) % 4;
      localparam integer ZERO = ONE ^ 4;
      wire [10:0] metric_one = metric[11 * ONE +: 11];
      wire [10:0] metric_zero = metric[11 * ZERO +: 11];
      wire [10:0] weight_one = {{2{branch_one[9 * n + 8]}}, branch_one[9 * n +: 9]};
      wire [10:0] weight_zero = {{3{branch_zero[8 * n + 7]}}, branch_zero[8 * n +: 8]};
      wire [10:0] weight_delta = {{2{branch_delta[9 * (n % 4) + 8]}}, branch_delta[9 * (n % 4) +: 9]};
      wire [10:0] candidate_one = metric_one + weight_one;
      wire [10:0] candidate_zero = metric_zero + weight_zero;
      wire        take_zero = |((metric_one - metric_zero + weight_delta) & 11'h400);
      assign metric_next[11 * n +: 11] = take_zero ? candidate_zero : candidate_one;
    end
  endgenerate

  // Both registers hold zero for the first step of a recursion. The loop clears whenever no
  // step is in it and the copy clears on a first token, so synthesis cannot merge the two.
  // This needs an idle cycle between recursions, which the busy handshake gives.
  always @(posedge clk) begin
    metric <= branch_valid ? metric_next : 88'd0;
    staging <= (tok_valid & tok_first) ? 88'd0 : metric_next;
  end

  // forward writes
  assign ab_we = branch_write;
  assign ab_addr = branch_k;
  assign a_din = {branch_apriori[7:4], staging[43:0]};
  assign b_din = {branch_apriori[3:0], staging[87:44]};

  // half tracker
  wire       forward_step = branch_valid & ~branch_backward;
  reg        final_valid;
  reg        final_parity;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= forward_step & branch_last;
    end
  end

  always @(posedge clk) begin
    final_parity <= ~branch_k[0];
  end

  wire [10:0] even_best = modulo_max(staging[10:0], staging[32:22], staging[54:44], staging[76:66]);
  wire [10:0] odd_best = modulo_max(staging[21:11], staging[43:33], staging[65:55], staging[87:77]);

  reg        track_valid;
  reg        track_first;
  reg        track_final;
  reg        track_parity;
  reg [10:0] track_even;
  reg [10:0] track_odd;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid <= 1'b0;
    end else begin
      track_valid <= forward_step | final_valid;
    end
  end

  always @(posedge clk) begin
    track_first <= branch_first & ~final_valid;
    track_final <= final_valid;
    track_parity <= final_valid ? final_parity : branch_k[0];
    track_even <= even_best;
    track_odd <= odd_best;
  end

  // half h holds the states with p = (k + h) mod 2
  wire [10:0] half_best_0 = track_parity ? track_odd : track_even;
  wire [10:0] half_best_1 = track_parity ? track_even : track_odd;
  reg [10:0] previous_best_0;
  reg [10:0] previous_best_1;
  wire [10:0] change_0 = half_best_0 - previous_best_0;
  wire [10:0] change_1 = half_best_1 - previous_best_1;
  wire [11:0] change = {change_0[10], change_0} - {change_1[10], change_1};

  reg        change_valid;
  reg        change_first;
  reg        change_final;
  reg [11:0] change_step;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change_valid <= 1'b0;
    end else begin
      change_valid <= track_valid;
    end
  end

  always @(posedge clk) begin
    if (track_valid) begin
      previous_best_0 <= half_best_0;
      previous_best_1 <= half_best_1;
    end
    change_first <= track_first;
    change_final <= track_final;
    change_step <= change;
  end

  reg [16:0] half_difference;
  wire [16:0] half_difference_next = half_difference + {{5{change_step[11]}}, change_step};

  always @(posedge clk) begin
    if (change_valid) begin
      half_difference <= change_first ? 17'd0 : half_difference_next;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
    end else if (change_valid & change_final) begin
      half <= half_difference_next[16];
    end
  end

  // backward metrics of the half at step k + 1, against state p = (k + 1 + c) mod 2, u = 0
  wire [10:0] beta_even_0 = staging[32:22] - staging[10:0];
  wire [10:0] beta_even_2 = staging[54:44] - staging[10:0];
  wire [10:0] beta_even_3 = staging[76:66] - staging[10:0];
  wire [10:0] beta_odd_1 = staging[21:11] - staging[43:33];
  wire [10:0] beta_odd_2 = staging[65:55] - staging[43:33];
  wire [10:0] beta_odd_3 = staging[87:77] - staging[43:33];
  wire [10:0] beta_0 = branch_parity ? beta_even_0 : 11'd0;
  wire [10:0] beta_1 = branch_parity ? 11'd0 : beta_odd_1;
  wire [10:0] beta_2 = branch_parity ? beta_even_2 : beta_odd_2;
  wire [10:0] beta_3 = branch_parity ? beta_even_3 : beta_odd_3;

  wire [11:0] extend_alpha_1 = {branch_alpha[10], branch_alpha[10:0]};
  wire [11:0] extend_alpha_2 = {branch_alpha[21], branch_alpha[21:11]};
  wire [11:0] extend_alpha_3 = {branch_alpha[32], branch_alpha[32:22]};
  wire [11:0] extend_beta_0 = {beta_0[10], beta_0};
  wire [11:0] extend_beta_1 = {beta_1[10], beta_1};
  wire [11:0] extend_beta_2 = {beta_2[10], beta_2};
  wire [11:0] extend_beta_3 = {beta_3[10], beta_3};
  wire [11:0] extend_correlation_1 = {{4{branch_correlation_1[7]}}, branch_correlation_1};
  wire [11:0] extend_correlation_3 = {{4{branch_correlation_3[7]}}, branch_correlation_3};

  reg        sum_valid;
  reg        sum_first;
  reg        sum_last;
  reg [7:0]  sum_k;
  reg [11:0] sum_one_0;
  reg [11:0] sum_one_1;
  reg [11:0] sum_one_2;
  reg [11:0] sum_one_3;
  reg [11:0] sum_zero_0;
  reg [11:0] sum_zero_1;
  reg [11:0] sum_zero_2;
  reg [11:0] sum_zero_3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= branch_valid & branch_backward;
    end
  end

  // branch sums of the half
  // The states of the half are taken as (p, 0), (p + 2, 0), (p, 1), (p + 2, 1) and their
  // successors as states 1, 3, 5, 7 for even p or 2, 0, 6, 4 for odd p. With the correlations
  // turned a quarter turn for odd p, one branch table then serves both halves. The a-priori
  // term is left out of the sums for b = 1, because it cancels in x = L - a.
  always @(posedge clk) begin
    sum_first <= branch_first;
    sum_last <= branch_last;
    sum_k <= branch_k;
    sum_one_0 <= extend_correlation_1 + extend_beta_0;
    sum_zero_0 <= extend_beta_3 - extend_correlation_3;
    sum_one_1 <= extend_alpha_1 - extend_correlation_1 + extend_beta_1;
    sum_zero_1 <= extend_alpha_1 + extend_correlation_3 + extend_beta_2;
    sum_one_2 <= extend_alpha_2 - extend_correlation_3 + extend_beta_3;
    sum_zero_2 <= extend_alpha_2 + extend_correlation_1 + extend_beta_0;
    sum_one_3 <= extend_alpha_3 + extend_correlation_3 + extend_beta_2;
    sum_zero_3 <= extend_alpha_3 - extend_correlation_1 + extend_beta_1;
  end

  // maxima over b = 1 and b = 0
  reg        best_valid;
  reg        best_first;
  reg        best_last;
  reg [7:0]  best_k;
  reg [11:0] best_one;
  reg [11:0] best_zero;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= sum_valid;
    end
  end

  always @(posedge clk) begin
    best_first <= sum_first;
    best_last <= sum_last;
    best_k <= sum_k;
    best_one <= signed_max(signed_max(sum_one_0, sum_one_1), signed_max(sum_one_2, sum_one_3));
    best_zero <= signed_max(signed_max(sum_zero_0, sum_zero_1), signed_max(sum_zero_2, sum_zero_3));
  end

  // difference and saturation
  wire [12:0] likelihood = {best_one[11], best_one} - {best_zero[11], best_zero};
  wire        above = ~likelihood[12] & (likelihood[11:7] != 5'b00000);
  wire        below = likelihood[12] & (likelihood[11:7] != 5'b11111);
  wire [7:0]  clamped = above ? 8'h7f : (below ? 8'h80 : likelihood[7:0]);

  reg        extrinsic_valid;
  reg        extrinsic_first;
  reg        extrinsic_last;
  reg [7:0]  extrinsic_k;
  reg [7:0]  extrinsic_x;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extrinsic_valid <= 1'b0;
    end else begin
      extrinsic_valid <= best_valid;
    end
  end

  always @(posedge clk) begin
    extrinsic_first <= best_first;
    extrinsic_last <= best_last;
    extrinsic_k <= best_k;
    extrinsic_x <= clamped;
  end

  assign ext_we = extrinsic_valid;
  assign ext_addr = extrinsic_k;
  assign ext_x = extrinsic_x;

  // flag costs
  function [7:0] above_zero;
    input [7:0] value;
    begin
      above_zero = value[7] ? 8'd0 : value;
    end
  endfunction

  function [7:0] below_zero;
    input [7:0] value;
    begin
      below_zero = value[7] ? 8'd0 - value : 8'd0;
    end
  endfunction

  // The window starts as zeros, because the end flag's last bit may lie beyond the burst,
  // where it costs nothing. The first cost is then the one at k = N - 7.
  reg [55:0] recent;
  reg [2:0]  recent_count;
  wire       window_full = ~extrinsic_first & (recent_count == 3'd6);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_count <= 3'd0;
    end else if (extrinsic_valid) begin
      recent_count <= extrinsic_first ? 3'd1 : recent_count + {2'd0, recent_count != 3'd6};
    end
  end

  always @(posedge clk) begin
    if (extrinsic_valid) begin
      recent <= {extrinsic_first ? 48'd0 : recent[47:0], extrinsic_x};
    end
  end

  wire [9:0] cost_sum = {2'd0, above_zero(extrinsic_x)} + {2'd0, below_zero(recent[7:0])}
                       + {2'd0, below_zero(recent[15:8])} + {2'd0, below_zero(recent[23:16])}
                       + {2'd0, below_zero(recent[31:24])} + {2'd0, below_zero(recent[39:32])}
                       + {2'd0, below_zero(recent[47:40])} + {2'd0, above_zero(recent[55:48])};

  reg        cost_step;
  reg        cost_valid;
  reg        cost_first;
  reg        cost_last;
  reg [7:0]  cost_k;
  reg [7:0]  cost;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_step <= 1'b0;
      cost_valid <= 1'b0;
    end else begin
      cost_step <= extrinsic_valid;
      cost_valid <= extrinsic_valid & window_full;
    end
  end

  always @(posedge clk) begin
    cost_first <= extrinsic_first;
    cost_last <= extrinsic_last;
    cost_k <= extrinsic_k;
    cost <= (cost_sum[9:8] != 2'd0) ? 8'hff : cost_sum[7:0];
  end

  // The end flag at k + 8 joins the best end as the start flag at k moves on to the pair
  // stage, so the pair stage sees every end at k + 8 or later. Later ends replace on a tie,
  // because the backward order brings the smaller index last.
  reg [7:0]  delay_valid;
  reg [63:0] delay_cost;
  reg        end_valid;
  reg [7:0]  end_cost;
  reg [7:0]  end_index;
  reg        pair_step;
  reg        pair_valid;
  reg        pair_last;
  reg [7:0]  pair_cost;
  reg [7:0]  pair_index;

  wire [7:0] delayed_cost = delay_cost[63:56];
  wire       end_better = delay_valid[7] & (~end_valid | (delayed_cost <= end_cost));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 8'd0;
      end_valid <= 1'b0;
      pair_step <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      pair_step <= cost_step;
      pair_valid <= cost_step & cost_valid;
      if (cost_step) begin
        delay_valid <= cost_first ? {7'd0, cost_valid} : {delay_valid[6:0], cost_valid};
        if (cost_first) begin
          end_valid <= 1'b0;
        end else if (end_better) begin
          end_valid <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (cost_step) begin
      delay_cost <= {delay_cost[55:0], cost};
    end
    if (cost_step & end_better & ~cost_first) begin
      end_cost <= delayed_cost;
      end_index <= cost_k + 8'd8;
    end
    pair_last <= cost_last;
    pair_cost <= cost;
    pair_index <= cost_k;
  end

  // best pair, the smaller start taken on a tie
  wire [8:0] pair_total = {1'b0, pair_cost} + {1'b0, end_cost};

  reg        found;
  reg [8:0]  found_total;
  reg [7:0]  found_start;
  reg [7:0]  found_end;
  reg        search_done;
  wire       pair_better = pair_valid & end_valid & (~found | (pair_total <= found_total));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
      search_done <= 1'b0;
    end else begin
      search_done <= pair_step & pair_last;
      if (cost_step & cost_first) begin
        found <= 1'b0;
      end else if (pair_better) begin
        found <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (pair_better) begin
      found_total <= pair_total;
      found_start <= pair_index;
      found_end <= end_index;
    end
  end

  // flags of the last backward recursion
  reg        flags_found;
  reg [7:0]  flags_start;
  reg [7:0]  flags_end;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_found <= 1'b0;
      flags_start <= 8'd0;
      flags_end <= 8'd0;
    end else if (search_done) begin
      flags_found <= found;
      flags_start <= found ? found_start + 8'd7 : 8'd0;
      flags_end <= found ? found_end : 8'd0;
    end
  end

  assign flags = flags_found;
  assign fs = flags_start;
  assign fe = flags_end;

  wire tracking = final_valid | track_valid | change_valid;
  wire soft_output = sum_valid | best_valid | extrinsic_valid;
  wire searching = cost_step | pair_step | search_done;
  assign busy = tok_valid | branch_valid | tracking | soft_output | searching;

endmodule
