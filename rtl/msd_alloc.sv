module msd_alloc
  import msd_pkg::*;
#(
  parameter int NL = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     core_ready,
  input  logic [NL-1:0]            qa_hold,

  input  logic [MMS-1:0]           space,
  input  logic [MMS-1:0]           rspace,
  input  logic [MMS*LEVEL_W-1:0]   level,

  output logic [NL-1:0]            token,
  output logic [2:0]               rotation,

  input  logic [NL-1:0]            req_valid,
  input  logic [NL*3-1:0]          req_first,
  input  logic [NL*MMS-1:0]        req_cover,

  output logic [2*MMS-1:0]         gnt_valid,
  output logic [2*MMS*4-1:0]       gnt_lane
);

  localparam int PORTS = 2 * MMS;
  localparam int LANE_W = $clog2(NL);
  localparam int COUNT_W = 5;
  localparam int PAIRS = MMS * (MMS - 1) / 2;
  localparam int SLOT_DELAY = 4;

  if (NL != 8 && NL != 16) begin : g_lanes_check
    $error("msd_alloc: NL must be 8 or 16");
  end

  // population count of up to 16 bits as a balanced tree
  function automatic logic [COUNT_W-1:0] count_ones(input logic [15:0] bits);
    logic [1:0] sum2 [8];
    logic [2:0] sum4 [4];
    logic [3:0] sum8 [2];
    for (int i = 0; i < 8; i++) begin
      sum2[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      sum4[i] = {1'b0, sum2[2*i]} + {1'b0, sum2[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      sum8[i] = {1'b0, sum4[2*i]} + {1'b0, sum4[2*i+1]};
    end
    return {1'b0, sum8[0]} + {1'b0, sum8[1]};
  endfunction

  // sum of eight 2-bit counts as a balanced tree
  function automatic logic [COUNT_W-1:0] sum_pairs(input logic [1:0] pairs [8]);
    logic [2:0] sum4 [4];
    logic [3:0] sum8 [2];
    for (int i = 0; i < 4; i++) begin
      sum4[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      sum8[i] = {1'b0, sum4[2*i]} + {1'b0, sum4[2*i+1]};
    end
    return {1'b0, sum8[0]} + {1'b0, sum8[1]};
  endfunction

  // {two or more set, any set} of up to 16 bits as a balanced tree
  function automatic logic [1:0] any_two(input logic [15:0] bits);
    logic [7:0] any2;
    logic [7:0] two2;
    logic [3:0] any4;
    logic [3:0] two4;
    logic [1:0] any8;
    logic [1:0] two8;
    for (int i = 0; i < 8; i++) begin
      any2[i] = bits[2*i] | bits[2*i+1];
      two2[i] = bits[2*i] & bits[2*i+1];
    end
    for (int i = 0; i < 4; i++) begin
      any4[i] = any2[2*i] | any2[2*i+1];
      two4[i] = two2[2*i] | two2[2*i+1] | (any2[2*i] & any2[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      any8[i] = any4[2*i] | any4[2*i+1];
      two8[i] = two4[2*i] | two4[2*i+1] | (any4[2*i] & any4[2*i+1]);
    end
    return {two8[0] | two8[1] | (any8[0] & any8[1]), any8[0] | any8[1]};
  endfunction

  // bit of the MM pair (i, j), i < j, in the packed order vector
  function automatic int pair_bit(input int i, input int j);
    return i * (2 * MMS - i - 1) / 2 + j - i - 1;
  endfunction

  // MM i is ranked ahead of MM j
  function automatic logic mm_ahead(input logic [PAIRS-1:0] order, input int i, input int j);
    if (i < j) begin
      return order[pair_bit(i, j)];
    end
    return ~order[pair_bit(j, i)];
  endfunction

  // rotation counter, with its start decoded one cycle ahead, and the start of the next cycle for round 3
  logic [3:0]     turn;
  logic [3:0]     turn_next;
  logic [3:0]     turn_after;
  logic [NL-1:0]  lane_from_start;
  logic [NL-1:0]  lane_from_next;
  logic [MMS-1:0] mm_from_start;

  assign turn_next = turn + 1'b1;
  assign turn_after = turn + 4'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
      lane_from_start <= '1;
      lane_from_next <= {{(NL-1){1'b1}}, 1'b0};
      mm_from_start <= '1;
    end else begin
      turn <= turn_next;
      for (int l = 0; l < NL; l++) begin
        lane_from_start[l] <= LANE_W'(l) >= turn_next[LANE_W-1:0];
        lane_from_next[l] <= LANE_W'(l) >= turn_after[LANE_W-1:0];
      end
      for (int m = 0; m < MMS; m++) begin
        mm_from_start[m] <= 3'(m) >= turn_next[2:0];
      end
    end
  end

  assign rotation = turn[2:0];

  // lane order, bit j of lane l set when lane j comes before lane l
  function automatic logic [15:0] order_before(input logic [NL-1:0] from_start, input int l);
    logic [15:0] earlier;
    earlier = '0;
    for (int j = 0; j < NL; j++) begin
      if (j < l) begin
        earlier[j] = from_start[j] | ~from_start[l];
      end else if (j > l) begin
        earlier[j] = from_start[j] & ~from_start[l];
      end
    end
    return earlier;
  endfunction

  logic [15:0] lane_before [NL];
  logic [15:0] lane_before_next [NL];

  always_comb begin
    for (int l = 0; l < NL; l++) begin
      lane_before[l] = order_before(lane_from_start, l);
      lane_before_next[l] = order_before(lane_from_next, l);
    end
  end

  // token rank, one cycle ahead of the flags
  logic [NL-1:0]      hold_in;
  logic               ready_in;
  logic [NL-1:0]      hold_reg;
  logic               ready_reg;
  logic [COUNT_W-1:0] token_rank [NL];
  logic [NL-1:0]      eligible;

  // the csr controls come from the far end of the block, so they are registered before any logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_in <= '1;
      ready_in <= 1'b0;
      hold_reg <= '1;
      ready_reg <= 1'b0;
    end else begin
      hold_in <= qa_hold;
      ready_in <= core_ready;
      hold_reg <= hold_in;
      ready_reg <= ready_in;
    end
  end

  assign eligible = ~hold_in;

  always_ff @(posedge clk) begin
    for (int l = 0; l < NL; l++) begin
      token_rank[l] <= count_ones(16'(eligible) & lane_before[l]);
    end
  end

  // flag registers
  logic [MMS-1:0]         space_reg;
  logic [MMS-1:0]         rspace_reg;
  logic [MMS*LEVEL_W-1:0] level_reg;

  always_ff @(posedge clk) begin
    space_reg <= space;
    rspace_reg <= rspace;
    level_reg <= level;
  end

  // tokens
  logic [MMS-1:0]     counted;
  logic [COUNT_W-1:0] counted_size;
  logic [COUNT_W-1:0] token_limit;
  logic [NL-1:0]      token_next;

  assign counted = space_reg & rspace_reg;
  assign counted_size = count_ones(16'(counted));
  assign token_limit = (counted_size >= COUNT_W'(NL / 2)) ? COUNT_W'(NL) : {counted_size[COUNT_W-2:0], 1'b0};

  always_comb begin
    for (int l = 0; l < NL; l++) begin
      token_next[l] = ready_reg & ~hold_reg[l] & (token_rank[l] < token_limit);
    end
  end

  // counted set travels with the slot
  logic [MMS-1:0] slot_counted [SLOT_DELAY+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token <= '0;
      for (int k = 0; k <= SLOT_DELAY; k++) begin
        slot_counted[k] <= '0;
      end
    end else begin
      token <= token_next;
      slot_counted[0] <= counted;
      for (int k = 1; k <= SLOT_DELAY; k++) begin
        slot_counted[k] <= slot_counted[k-1];
      end
    end
  end

  // requests
  logic [NL-1:0]  request;
  logic [2:0]     first [NL];
  logic [MMS-1:0] cover_mask [NL];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
    end else begin
      request <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NL; l++) begin
      first[l] <= req_first[3*l +: 3];
      cover_mask[l] <= req_cover[MMS*l +: MMS];
    end
  end

  // MM rank by level, ties from the rotating start
  logic [PAIRS-1:0] mm_order;

  always_comb begin
    for (int i = 0; i < MMS; i++) begin
      for (int j = i + 1; j < MMS; j++) begin
        logic [LEVEL_W-1:0] level_i;
        logic [LEVEL_W-1:0] level_j;
        level_i = level_reg[LEVEL_W*i +: LEVEL_W];
        level_j = level_reg[LEVEL_W*j +: LEVEL_W];
        mm_order[pair_bit(i, j)] = (level_i < level_j) | ((level_i == level_j) & (mm_from_start[i] | ~mm_from_start[j]));
      end
    end
  end

  // round 1, first choices
  logic [NL-1:0]  want1;
  logic [NL-1:0]  win1;
  logic [NL-1:0]  slot1;
  logic [MMS-1:0] taken1_any;
  logic [MMS-1:0] taken1_two;

  always_comb begin
    for (int l = 0; l < NL; l++) begin
      want1[l] = request[l] & slot_counted[SLOT_DELAY][first[l]];
    end
    for (int l = 0; l < NL; l++) begin
      logic [15:0] rivals;
      logic [1:0]  rival_count;
      rivals = '0;
      for (int j = 0; j < NL; j++) begin
        rivals[j] = want1[j] & (first[j] == first[l]) & lane_before[l][j];
      end
      rival_count = any_two(rivals);
      win1[l] = want1[l] & ~rival_count[1];
      slot1[l] = rival_count[0];
    end
    for (int m = 0; m < MMS; m++) begin
      logic [15:0] users;
      logic [1:0]  user_count;
      users = '0;
      for (int l = 0; l < NL; l++) begin
        users[l] = want1[l] & (first[l] == 3'(m));
      end
      user_count = any_two(users);
      taken1_any[m] = user_count[0];
      taken1_two[m] = user_count[1];
    end
  end

  logic [NL-1:0]    request_r1;
  logic [NL-1:0]    placed_r1;
  logic [3:0]       port_r1 [NL];
  logic [MMS-1:0]   cover_r1 [NL];
  logic [PORTS-1:0] free_r1;
  logic [PORTS-1:0] used_r1;
  logic [PAIRS-1:0] mm_order_r1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_r1 <= '0;
      placed_r1 <= '0;
      free_r1 <= '0;
      used_r1 <= '0;
    end else begin
      request_r1 <= request;
      placed_r1 <= win1;
      for (int m = 0; m < MMS; m++) begin
        free_r1[2*m] <= slot_counted[SLOT_DELAY][m] & ~taken1_any[m];
        free_r1[2*m+1] <= slot_counted[SLOT_DELAY][m] & ~taken1_two[m];
        used_r1[2*m] <= slot_counted[SLOT_DELAY][m] & taken1_any[m];
        used_r1[2*m+1] <= slot_counted[SLOT_DELAY][m] & taken1_two[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NL; l++) begin
      port_r1[l] <= {first[l], slot1[l]};
      cover_r1[l] <= cover_mask[l];
    end
    mm_order_r1 <= mm_order;
  end

  // round 2, losers to the least-occupied covering MM with a free port
  logic [MMS-1:0] open2;
  logic [MMS-1:0] open2_both;
  logic [NL-1:0]  want2;
  logic [MMS-1:0] target [NL];
  logic [NL-1:0]  win2;
  logic [NL-1:0]  slot2;
  logic [MMS-1:0] taken2_any;
  logic [MMS-1:0] taken2_two;

  always_comb begin
    for (int m = 0; m < MMS; m++) begin
      open2[m] = free_r1[2*m+1];
      open2_both[m] = free_r1[2*m];
    end
    for (int l = 0; l < NL; l++) begin
      logic [MMS-1:0] candidates;
      candidates = cover_r1[l] & open2;
      for (int m = 0; m < MMS; m++) begin
        target[l][m] = candidates[m];
        for (int n = 0; n < MMS; n++) begin
          if (n != m) begin
            target[l][m] = target[l][m] & (~candidates[n] | mm_ahead(mm_order_r1, m, n));
          end
        end
      end
      want2[l] = request_r1[l] & ~placed_r1[l] & |candidates;
    end
    for (int l = 0; l < NL; l++) begin
      logic [15:0] rivals;
      logic [1:0]  rival_count;
      logic        both_free;
      rivals = '0;
      for (int j = 0; j < NL; j++) begin
        rivals[j] = want2[j] & |(target[j] & target[l]) & lane_before[l][j];
      end
      rival_count = any_two(rivals);
      both_free = |(target[l] & open2_both);
      win2[l] = want2[l] & (both_free ? ~rival_count[1] : ~rival_count[0]);
      slot2[l] = both_free ? rival_count[0] : 1'b1;
    end
    for (int m = 0; m < MMS; m++) begin
      logic [15:0] users;
      logic [1:0]  user_count;
      users = '0;
      for (int l = 0; l < NL; l++) begin
        users[l] = want2[l] & target[l][m];
      end
      user_count = any_two(users);
      taken2_any[m] = user_count[0];
      taken2_two[m] = user_count[1];
    end
  end

  logic [2:0] target_index [NL];

  always_comb begin
    for (int l = 0; l < NL; l++) begin
      target_index[l] = '0;
      for (int m = 0; m < MMS; m++) begin
        target_index[l] = target_index[l] | (target[l][m] ? 3'(m) : 3'd0);
      end
    end
  end

  // round 2 results and the first adder stages of the round 3 ranks, for the lane order of the next cycle
  // the counts finish in cycle 4 because a whole count after round 2 would make cycle 3 the longer one
  logic [NL-1:0]    lose_next;
  logic [PORTS-1:0] free_next;
  logic [PORTS-1:0] used_next;
  logic [1:0]       loser_pair_next [NL][8];
  logic [1:0]       loser_total_next [8];
  logic [2:0]       port_quad_next [PORTS][4];

  always_comb begin
    lose_next = request_r1 & ~placed_r1 & ~win2;
    for (int m = 0; m < MMS; m++) begin
      free_next[2*m] = free_r1[2*m] & ~taken2_any[m];
      free_next[2*m+1] = free_r1[2*m+1] & ~(free_r1[2*m] ? taken2_two[m] : taken2_any[m]);
      used_next[2*m] = used_r1[2*m] | (free_r1[2*m] & taken2_any[m]);
      used_next[2*m+1] = used_r1[2*m+1] | (free_r1[2*m+1] & (free_r1[2*m] ? taken2_two[m] : taken2_any[m]));
    end
    for (int l = 0; l < NL; l++) begin
      logic [15:0] earlier;
      earlier = 16'(lose_next) & lane_before_next[l];
      for (int i = 0; i < 8; i++) begin
        loser_pair_next[l][i] = {1'b0, earlier[2*i]} + {1'b0, earlier[2*i+1]};
      end
    end
    for (int i = 0; i < 8; i++) begin
      logic [15:0] lost;
      lost = 16'(lose_next);
      loser_total_next[i] = {1'b0, lost[2*i]} + {1'b0, lost[2*i+1]};
    end
    for (int p = 0; p < PORTS; p++) begin
      logic [15:0] earlier;
      for (int q = 0; q < PORTS; q++) begin
        if (q == p) begin
          earlier[q] = 1'b0;
        end else if (q / 2 == p / 2) begin
          earlier[q] = free_next[q] & (q < p);
        end else begin
          earlier[q] = free_next[q] & mm_ahead(mm_order_r1, q / 2, p / 2);
        end
      end
      for (int i = 0; i < 4; i++) begin
        port_quad_next[p][i] = 3'(earlier[4*i]) + 3'(earlier[4*i+1]) + 3'(earlier[4*i+2]) + 3'(earlier[4*i+3]);
      end
    end
  end

  logic [NL-1:0]      lose3;
  logic [NL-1:0]      placed_r2;
  logic [3:0]         port_r2 [NL];
  logic [PORTS-1:0]   free_r2;
  logic [PORTS-1:0]   used_r2;
  logic [1:0]         loser_pair [NL][8];
  logic [1:0]         loser_total [8];
  logic [2:0]         port_quad [PORTS][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lose3 <= '0;
      placed_r2 <= '0;
      free_r2 <= '0;
      used_r2 <= '0;
    end else begin
      lose3 <= lose_next;
      placed_r2 <= placed_r1 | win2;
      free_r2 <= free_next;
      used_r2 <= used_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NL; l++) begin
      port_r2[l] <= win2[l] ? {target_index[l], slot2[l]} : port_r1[l];
      loser_pair[l] <= loser_pair_next[l];
    end
    loser_total <= loser_total_next;
    port_quad <= port_quad_next;
  end

  // rank of every remaining loser among the losers, of every free port among the free ports
  logic [COUNT_W-1:0] loser_rank [NL];
  logic [COUNT_W-1:0] port_rank [PORTS];
  logic [COUNT_W-1:0] loser_count;

  always_comb begin
    for (int l = 0; l < NL; l++) begin
      loser_rank[l] = sum_pairs(loser_pair[l]);
    end
    for (int p = 0; p < PORTS; p++) begin
      port_rank[p] = (COUNT_W'(port_quad[p][0]) + COUNT_W'(port_quad[p][1])) + (COUNT_W'(port_quad[p][2]) + COUNT_W'(port_quad[p][3]));
    end
    loser_count = sum_pairs(loser_total);
  end

  // round 3, remaining losers to the remaining ports in rank order
  logic [NL-1:0]    owner [PORTS];
  logic [PORTS-1:0] grant_next;
  logic [3:0]       grant_lane_next [PORTS];

  // the valid bit is taken from the counts, not from the owner vector, to keep it off the lane encoder
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      grant_lane_next[p] = '0;
      for (int l = 0; l < NL; l++) begin
        owner[p][l] = (placed_r2[l] & (port_r2[l] == 4'(p))) | (free_r2[p] & lose3[l] & (loser_rank[l] == port_rank[p]));
        grant_lane_next[p] = grant_lane_next[p] | (owner[p][l] ? 4'(l) : 4'd0);
      end
      grant_next[p] = used_r2[p] | (free_r2[p] & (port_rank[p] < loser_count));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid <= '0;
    end else begin
      gnt_valid <= grant_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      gnt_lane[4*p +: 4] <= grant_lane_next[p];
    end
  end

endmodule
