module imc_sch_alloc
  import imc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // chain requests, chain c < 4 is the original of port c, c >= 4 the copy of port c-4
  input  logic [7:0]              write,
  input  logic [7:0]              cont,
  input  logic [7:0]              busy,
  input  logic [PORTS-1:0]        ask,
  input  logic [PORTS-1:0]        opening,
  input  logic [PORTS-1:0]        going,

  // registered bank tables, bank b of BNK k at 4k+b, and their next state
  input  logic [47:0]             credit,
  input  logic [16*INDEX_W-1:0]   head,
  input  logic [15:0]             head_parity,
  input  logic [15:0]             empty,
  input  logic [BNKS*LEVEL_W-1:0] level,
  input  logic [15:0]             table_orig,
  input  logic [15:0]             table_spare,
  input  logic [47:0]             table_credit,
  output logic [15:0]             take,

  // chain pointers at the start of the round, and continuing chains left without a next pointer
  output logic [7:0]              has_ptr,
  output logic [8*PTR_W-1:0]      chain_ptr,
  output logic [7:0]              fail,

  // write slots, slot 2k+j is port j of BNK k
  output logic [7:0]              slot_write,
  output logic [63:0]             slot_owner,
  output logic [8*BANK_W-1:0]     slot_bank,
  output logic [8*INDEX_W-1:0]    slot_index,
  output logic [8*PTR_W-1:0]      slot_next,
  output logic [7:0]              slot_next_parity,
  output logic [7:0]              slot_early
);

  // slot state, the owner of every slot as a one-hot chain vector
  logic [7:0][7:0]         owner;
  logic [7:0]              held;
  logic [7:0][BANK_W-1:0]  held_bank;
  logic [7:0][INDEX_W-1:0] held_index;
  logic [7:0]              held_parity;
  logic [7:0]              chain_held;

  logic [7:0]              kind;
  logic [7:0]              owner_copy;
  logic [7:0][2:0]         rank;
  logic [7:0][2:0]         chain_rank;  // place of every chain in the round order, the port part rotates
  logic [7:0][PTR_W-1:0]   held_ptr;

  for (genvar s = 0; s < 8; s++) begin : g_slot_state
    assign owner_copy[s] = |owner[s][7:4];
    assign held_ptr[s] = {2'(s / 2), held_bank[s], held_index[s]};

    always_comb begin
      rank[s] = '0;
      for (int c = 0; c < 8; c++) begin
        if (owner[s][c]) begin
          rank[s] = rank[s] | chain_rank[c];
        end
      end
    end
  end

  // chain view
  assign has_ptr = chain_held;

  for (genvar c = 0; c < 8; c++) begin : g_chain
    always_comb begin
      chain_ptr[c*PTR_W +: PTR_W] = '0;
      for (int s = 0; s < 8; s++) begin
        if (owner[s][c]) begin
          chain_ptr[c*PTR_W +: PTR_W] = chain_ptr[c*PTR_W +: PTR_W] | held_ptr[s];
        end
      end
    end
  end

  // bank order inside a BNK: more credits first, lower bank on a tie
  function automatic logic [3:0] first_of(input logic [3:0] mask, input logic [3:0][3:0] outranks);
    logic [3:0] pick;
    for (int b = 0; b < 4; b++) begin
      pick[b] = mask[b] && (&(~mask | outranks[b]));
    end
    return pick;
  endfunction

  function automatic logic at_least_two(input logic [3:0] mask);
    return (mask[0] && (mask[1] || mask[2] || mask[3])) || (mask[1] && (mask[2] || mask[3])) || (mask[2] && mask[3]);
  endfunction

  function automatic logic at_least_three(input logic [3:0] mask);
    return (mask[0] && mask[1] && (mask[2] || mask[3])) || (mask[2] && mask[3] && (mask[0] || mask[1]));
  endfunction

  function automatic logic [1:0] encode(input logic [3:1] onehot);
    return {onehot[3] || onehot[2], onehot[3] || onehot[1]};
  endfunction

  // best banks of every BNK for either kind of chain, also with one bank left out and after the best bank
  // of either kind, registered from the next state of the bank tables, which holds the reset values in reset
  logic [3:0][3:0][3:0]      outranks_next;
  logic [3:0][1:0][3:0]      best;
  logic [3:0][1:0]           best_ok;
  logic [3:0][1:0][3:0][3:0] without;
  logic [3:0][1:0][3:0]      without_ok;
  logic [3:0][1:0][1:0][3:0] after;
  logic [3:0][1:0][1:0]      after_ok;

  for (genvar k = 0; k < 4; k++) begin : g_order
    for (genvar b = 0; b < 4; b++) begin : g_bank
      for (genvar c = 0; c < 4; c++) begin : g_other
        localparam int B = 4*k + b;
        localparam int C = 4*k + c;

        if (b < c) begin : g_lower
          assign outranks_next[k][b][c] = (table_credit[3*C +: 3] & ~table_credit[3*B +: 3]) == 3'b000;
        end else if (b > c) begin : g_higher
          assign outranks_next[k][b][c] = (table_credit[3*B +: 3] & ~table_credit[3*C +: 3]) != 3'b000;
        end else begin : g_self
          assign outranks_next[k][b][c] = 1'b1;
        end
      end
    end

    logic [3:0]           orig_banks;
    logic [3:0]           spare_banks;
    logic [3:0]           plain_banks;
    logic                 two_banks;
    logic                 three_banks;
    logic [1:0][3:0]      serving;
    logic [1:0][1:0][3:0] serving_after;
    logic [3:0]           best_orig;
    logic [3:0]           best_copy;
    logic [1:0][3:0]      best_next;

    assign orig_banks = table_orig[4*k +: 4];
    assign spare_banks = table_spare[4*k +: 4];
    assign plain_banks = orig_banks & ~spare_banks;
    assign two_banks = at_least_two(orig_banks);
    assign three_banks = at_least_three(orig_banks);

    // a copy takes a bank only while, after every pick of the round, another bank of the BNK still has
    // a credit and a pointer for an original, so a copy never costs an original
    assign serving[0] = orig_banks;
    assign serving[1] = two_banks ? orig_banks : 4'b0000;
    assign best_orig = first_of(orig_banks, outranks_next[k]);

    // a copy that picks first out of two banks takes the one that would not keep a credit
    always_comb begin
      if (three_banks) begin
        best_copy = best_orig;
      end else if (two_banks && plain_banks != orig_banks) begin
        best_copy = (plain_banks != 4'b0000) ? plain_banks : best_orig;
      end else begin
        best_copy = 4'b0000;
      end
    end

    assign best_next[0] = best_orig;
    assign best_next[1] = best_copy;

    // behind the pick of another copy a copy needs three banks, which keeps best_copy off this path
    assign serving_after[0][0] = orig_banks;
    assign serving_after[0][1] = orig_banks;
    assign serving_after[1][0] = (three_banks || (two_banks && (|(best_orig & spare_banks)))) ? orig_banks : 4'b0000;
    assign serving_after[1][1] = three_banks ? orig_banks : 4'b0000;

    for (genvar i = 0; i < 2; i++) begin : g_kind
      always_ff @(posedge clk) begin
        best[k][i] <= best_next[i];
        best_ok[k][i] <= |best_next[i];
        for (int b = 0; b < 4; b++) begin
          without[k][i][b] <= first_of(serving[i] & ~(4'b0001 << b), outranks_next[k]);
          without_ok[k][i][b] <= |(serving[i] & ~(4'b0001 << b));
        end
        for (int j = 0; j < 2; j++) begin
          after[k][i][j] <= first_of(serving_after[i][j] & ~best_next[j], outranks_next[k]);
          after_ok[k][i][j] <= |(serving_after[i][j] & ~best_next[j]);
        end
      end
    end
  end

  // bank candidates of every slot, from registered state only:
  // 0 when the other slot keeps its pointer, 1 when this slot picks first, 2 when the other slot picks first
  logic [7:0][2:0][3:0]         cand_pick;
  logic [7:0][2:0]              cand_ok;
  logic [7:0][2:0][BANK_W-1:0]  cand_bank;
  logic [7:0][2:0][INDEX_W-1:0] cand_index;
  logic [7:0][2:0]              cand_parity;

  for (genvar s = 0; s < 8; s++) begin : g_cand
    localparam int K = s / 2;
    localparam int O = s ^ 1;

    // the first candidate is used only while the other slot keeps its pointer, so it always
    // leaves out the other slot's bank
    assign cand_pick[s][0] = without[K][kind[s]][held_bank[O]];
    assign cand_pick[s][1] = best[K][kind[s]];
    assign cand_pick[s][2] = after[K][kind[s]][kind[O]];
    assign cand_ok[s][0] = without_ok[K][kind[s]][held_bank[O]];
    assign cand_ok[s][1] = best_ok[K][kind[s]];
    assign cand_ok[s][2] = after_ok[K][kind[s]][kind[O]];

    for (genvar i = 0; i < 3; i++) begin : g_case
      assign cand_bank[s][i] = encode(cand_pick[s][i][3:1]);
      assign cand_index[s][i] = head[(4*K + int'(cand_bank[s][i]))*INDEX_W +: INDEX_W];
      assign cand_parity[s][i] = |(cand_pick[s][i] & head_parity[4*K +: 4]);
    end
  end

  // round order: writers that continue first, then originals before copies, then ports in rotating order
  logic [7:0] need;
  logic [7:0] first;
  logic [7:0] slot_busy;
  logic [7:0][7:0] precedes;
  logic [7:0][7:0] ahead;

  logic [7:0] chain_quiet;
  logic [7:0] chain_calm;
  logic [7:0] slot_quiet;
  logic [7:0] slot_calm;

  // a chain is calm when its port starts none of its packets in the next round, and quiet when none
  // in the next two rounds
  assign chain_calm = {~ask, ~opening};
  assign chain_quiet = {going & ~ask, going & ~opening};

  for (genvar s = 0; s < 8; s++) begin : g_slot_view
    assign slot_quiet[s] = |(owner[s] & chain_quiet);
    assign slot_calm[s] = |(owner[s] & chain_calm);
    assign slot_write[s] = |(owner[s] & write);
    assign first[s] = |(owner[s] & write & cont);
    assign slot_busy[s] = |(owner[s] & busy);
    assign need[s] = slot_write[s] || !held[s];
  end

  for (genvar s = 0; s < 8; s++) begin : g_ahead
    for (genvar u = 0; u < 8; u++) begin : g_other
      assign precedes[s][u] = rank[s] < rank[u];
      assign ahead[s][u] = (first[s] && !first[u]) || (first[s] == first[u] && precedes[s][u]);
    end
  end

  // own slots: the round only chooses among the registered candidates
  logic [7:0]              own_ok;
  logic [7:0][3:0]         own_pick;
  logic [7:0][PTR_W-1:0]   own_ptr;
  logic [7:0]              own_parity;

  for (genvar s = 0; s < 8; s++) begin : g_own
    localparam int K = s / 2;
    localparam int O = s ^ 1;

    logic [2:0] choice;

    assign choice = !need[O] ? 3'b001 : (ahead[s][O] ? 3'b010 : 3'b100);

    always_comb begin
      own_pick[s] = '0;
      own_ok[s] = 1'b0;
      own_ptr[s] = '0;
      own_parity[s] = 1'b0;
      for (int i = 0; i < 3; i++) begin
        if (choice[i]) begin
          own_pick[s] = own_pick[s] | cand_pick[s][i];
          own_ok[s] = own_ok[s] | cand_ok[s][i];
          own_ptr[s] = own_ptr[s] | {2'(K), cand_bank[s][i], cand_index[s][i]};
          own_parity[s] = own_parity[s] | cand_parity[s][i];
        end
      end
      own_ok[s] = own_ok[s] && need[s];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_take
    assign take[4*k +: 4] = (own_ok[2*k] ? own_pick[2*k] : 4'b0000) | (own_ok[2*k+1] ? own_pick[2*k+1] : 4'b0000);
  end

  // the mover and its target
  logic [7:0] unserved;
  logic [7:0] mover;
  logic [7:0] target;

  // idle copies that change places: a copy next to its own port's original takes the slot of an idle copy
  // in another BNK without it, once per round, and both keep their pointers. A copy that an exchange of the
  // round may need stays.
  logic [7:0] idle;
  logic [7:0] spare_copy;
  logic [7:0] beside;
  logic [7:0] relabel;
  logic [7:0] lacking;
  logic       settled;

  // no copy changes places in a round where a chain that needs a pointer lacks a candidate that the
  // round may choose, because the mover may then need any idle copy. The candidates stand in for own_ok
  // to keep the order of the round off this path.
  for (genvar s = 0; s < 8; s++) begin : g_lacking
    assign lacking[s] = need[s] && (need[s^1] ? !(cand_ok[s][1] && cand_ok[s][2]) : !cand_ok[s][0]);
  end

  assign settled = !(|lacking);

  for (genvar s = 0; s < 8; s++) begin : g_idle
    assign idle[s] = kind[s] && !slot_busy[s] && !need[s];
    assign spare_copy[s] = idle[s] && !(need[s^1] && !cand_ok[s^1][0]) && !(first[s^2] && !(&cand_ok[s^2]));
    assign beside[s] = spare_copy[s] && (|(owner[s^1][3:0] & owner[s][7:4]));
  end

  // the pair is chosen a round ahead and changes slots only if both copies still qualify, which keeps
  // the choice among pairs off the round
  logic [7:0] pick_beside;
  logic [7:0] pick_partner;
  logic [7:0] plan_beside;
  logic [7:0] plan_partner;
  logic [7:0] plan_copy;
  logic [3:0] plan_origin;
  logic       plan_clear;

  always_comb begin
    pick_beside = '0;
    pick_partner = '0;
    for (int s = 7; s >= 0; s--) begin
      for (int u = 7; u >= 0; u--) begin
        if (beside[s] && spare_copy[u] && (u / 2 != s / 2) && !(|(owner[u^1][3:0] & owner[s][7:4]))) begin
          pick_beside = 8'b1 << s;
          pick_partner = 8'b1 << u;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_beside <= '0;
      plan_partner <= '0;
    end else begin
      plan_beside <= pick_beside;
      plan_partner <= pick_partner;
    end
  end

  always_comb begin
    plan_copy = '0;
    plan_origin = '0;
    for (int s = 0; s < 8; s++) begin
      if (plan_beside[s]) begin
        plan_copy = plan_copy | owner[s];
      end
      if (plan_partner[s]) begin
        plan_origin = plan_origin | owner[s^1][3:0];
      end
    end
  end

  assign plan_clear = !(|(plan_origin & plan_copy[7:4]));
  assign relabel = (settled && plan_clear && (|(plan_beside & beside)) && (|(plan_partner & spare_copy)))
                   ? (plan_beside | plan_partner) : 8'b0;

  // exchanges beside the mover, in every BNK of the round at once: a chain that its own slot cannot serve,
  // and that continues its packet or is not quiet, takes the pointer of a calm idle copy in the other slot
  // of its BNK, and a chain left unserved that continues or is not calm takes that of the slot with its
  // port number in the neighbouring BNK. The mover keeps its own choice, so the copy it would take stays free for it.
  logic [7:0] idle_held;
  logic [7:0] swap_can;
  logic [7:0] pair_can;
  logic [7:0] swap_in;
  logic [7:0] swap_out;
  logic [7:0] pair_in;
  logic [7:0] pair_out;
  logic [7:0] trade_in;
  logic [7:0] trade_out;

  for (genvar s = 0; s < 8; s++) begin : g_swap
    // copies change slots only in a round that serves every chain in its own slot, so no exchange or
    // move meets a copy that changes slots
    assign idle_held[s] = idle[s] && slot_calm[s];
    assign swap_can[s] = need[s] && !cand_ok[s][0] && idle_held[s^1] && (first[s] || !slot_quiet[s]);
    assign pair_can[s] = (first[s] || !slot_calm[s]) && need[s] && !own_ok[s] && !swap_can[s] && idle_held[s^2] && !swap_can[s^3];
    assign swap_in[s] = swap_can[s] && !mover[s];
    assign swap_out[s] = swap_in[s^1];
    assign pair_in[s] = pair_can[s] && !mover[s];
    assign pair_out[s] = pair_in[s^2];
    assign trade_in[s] = swap_in[s] || pair_in[s];
    assign trade_out[s] = swap_out[s] || pair_out[s];
  end

  // slot ranking by free level, credits of the best bank and slot number
  // the ranking only orders slots that can serve, so it is taken from the previous cycle to keep it off the round
  logic [7:0][7:0] beats;
  logic [7:0][5:0] merit;

  for (genvar s = 0; s < 8; s++) begin : g_rank
    localparam int K = s / 2;

    logic [3:0] pick;
    logic [2:0] best_credit;

    assign pick = held[s^1] ? without[K][0][held_bank[s^1]] : best[K][0];

    always_comb begin
      best_credit = '0;
      for (int b = 0; b < 4; b++) begin
        if (pick[b]) begin
          best_credit = best_credit | credit[3*(4*K + b) +: 3];
        end
      end
    end

    assign merit[s] = {level[K*LEVEL_W +: LEVEL_W], best_credit};
  end

  for (genvar s = 0; s < 8; s++) begin : g_beats
    for (genvar u = 0; u < 8; u++) begin : g_other
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          beats[s][u] <= s < u;
        end else begin
          beats[s][u] <= (merit[s] > merit[u]) || (merit[s] == merit[u] && s < u);
        end
      end
    end
  end

  // open slots, served in this round for a chain that writes its last cell or holds no pointer
  // a copy takes only a copy's slot, whose bank served a copy and so has two credits
  logic [7:0] open_orig;
  logic [7:0] open_copy;

  assign open_orig = own_ok & ~first;
  assign open_copy = own_ok & ~first & kind;

  // best slot for the chain of every slot, among open slots and idle copies: by calm, then an open slot
  // before an exchange, then by preference and ranking
  logic [7:0][7:0] move_to;
  logic [7:0]      moves;

  for (genvar s = 0; s < 8; s++) begin : g_move
    logic [7:0]      prefer;
    logic [7:0]      major;
    logic [7:0]      minor;
    logic [7:0][7:0] loses;
    logic [7:0]      reach;
    logic [7:0]      idle_copy;
    logic [7:0][7:0] displaces;
    logic [7:0]      lands;

    for (genvar t = 0; t < 8; t++) begin : g_target
      always_comb begin
        if (!kind[s]) begin
          prefer[t] = kind[t^1] || owner[t^1] == owner[s];
        end else begin
          prefer[t] = !(|((owner[t & 6] | owner[t | 1]) & {4'b0000, owner[s][7:4]}));
        end
      end

      // a chain displaced into a BNK without a bank for its kind may find none before its next packet
      assign lands[t] = best_ok[s/2][kind[t]];

      if (t == s) begin : g_self
        assign reach[t] = 1'b0;
        assign idle_copy[t] = 1'b0;
      end else begin : g_other
        // the displaced chain lands in the mover's BNK without a pointer, so a calm mover that does not
        // continue takes the slot only where that BNK has a bank for the chain's kind
        assign reach[t] = (kind[s] ? open_copy[t] : open_orig[t]) && (first[s] || slot_calm[t])
                          && (first[s] || !slot_quiet[s] || slot_quiet[t])
                          && (first[s] || !slot_calm[s] || best_ok[s/2][kind[t]]);
        assign idle_copy[t] = idle[t]
                              && (first[s] || (slot_calm[t] && !slot_quiet[s] && (!slot_calm[s] || best_ok[s/2][1])))
                              && !(swap_can[t^1] && (t^1) != s) && !(pair_can[t^2] && (t^2) != s);
      end
    end

    // an original mover first keeps out of a BNK with another original, and only then takes an open slot
    // before an idle copy. Two originals in a BNK at a low free level can both be left without a bank in one
    // round, and only one of them moves.
    assign major = kind[s] ? need : prefer;
    assign minor = kind[s] ? prefer : need;

    // target t loses to u on the second key, then on the ranking
    for (genvar t = 0; t < 8; t++) begin : g_loses
      for (genvar u = 0; u < 8; u++) begin : g_other
        if (u == t) begin : g_self
          assign loses[t][u] = 1'b0;
        end else begin : g_pair
          assign loses[t][u] = (minor[u] && !minor[t]) || (minor[u] == minor[t] && !beats[t][u]);
        end
      end
      assign move_to[s][t] = (reach[t] || idle_copy[t]) && !(|((reach | idle_copy) & displaces[t]));
    end

    // a move or an exchange first displaces a quiet chain, then a calm one, because the displaced chain holds
    // no pointer for at least a round; a mover that does not continue its packet displaces only a calm chain,
    // and a quiet one only a quiet chain.
    // An open slot is one that needs a pointer, an idle copy one that does not, so need orders them off the round.
    for (genvar t = 0; t < 8; t++) begin : g_displaces
      for (genvar u = 0; u < 8; u++) begin : g_other
        assign displaces[t][u] = (slot_quiet[u] && !slot_quiet[t]) || (slot_calm[u] && !slot_calm[t])
                                 || (slot_quiet[u] == slot_quiet[t] && slot_calm[u] == slot_calm[t]
                                     && ((lands[u] && !lands[t])
                                         || (lands[u] == lands[t]
                                             && ((major[u] && !major[t]) || (major[u] == major[t] && loses[t][u])))));
      end
    end

    assign moves[s] = |(reach | idle_copy);
  end

  // one move per cycle, by the first chain in the order that its own slot cannot serve, among those
  // without an exchange at a fixed place when there are any
  logic [7:0] bare;
  logic [7:0] pool;

  assign unserved = need & ~own_ok;
  assign bare = unserved & ~swap_can & ~pair_can;
  assign pool = (|bare) ? bare : unserved;

  // a chain that needs its pointer in this round or the next goes ahead of a calm one
  logic [7:0] hurry;

  assign hurry = first | ~slot_calm;

  for (genvar s = 0; s < 8; s++) begin : g_mover
    logic [7:0] earlier;

    for (genvar u = 0; u < 8; u++) begin : g_earlier
      if (u == s) begin : g_self
        assign earlier[u] = 1'b0;
      end else begin : g_other
        assign earlier[u] = pool[u] && ((hurry[u] && !hurry[s]) || (hurry[u] == hurry[s] && ahead[u][s]));
      end
    end

    assign mover[s] = pool[s] && !(|earlier);
  end

  // destination of every slot's chain if it moves, found alongside the mover
  // it takes the target's pick after a move and its held pointer after an exchange
  logic [7:0][7:0]       dest;
  logic [7:0][PTR_W-1:0] dest_ptr;
  logic [7:0]            dest_parity;
  logic [7:0][7:0]       dest_owner;

  for (genvar s = 0; s < 8; s++) begin : g_dest
    assign dest[s] = move_to[s];

    always_comb begin
      dest_ptr[s] = '0;
      dest_parity[s] = 1'b0;
      dest_owner[s] = '0;
      for (int t = 0; t < 8; t++) begin
        if (dest[s][t]) begin
          dest_ptr[s] = dest_ptr[s] | (need[t] ? own_ptr[t] : held_ptr[t]);
          dest_parity[s] = dest_parity[s] | (need[t] ? own_parity[t] : held_parity[t]);
          dest_owner[s] = dest_owner[s] | owner[t];
        end
      end
    end
  end

  always_comb begin
    target = '0;
    for (int s = 0; s < 8; s++) begin
      if (mover[s]) begin
        target = target | dest[s];
      end
    end
  end

  // next pointer of the cell written through each slot, the owner of the target loses its pick
  logic [7:0] keep;
  logic [7:0] got;
  logic [7:0] fail_slot;

  for (genvar s = 0; s < 8; s++) begin : g_next
    assign keep[s] = own_ok[s] && !target[s];

    // an exchange, a move and the own pick exclude one another, so the next pointer is an OR of them
    assign slot_next[s*PTR_W +: PTR_W] = ({PTR_W{swap_in[s]}} & held_ptr[s^1]) | ({PTR_W{pair_in[s]}} & held_ptr[s^2])
                                         | ({PTR_W{mover[s]}} & dest_ptr[s]) | ({PTR_W{keep[s]}} & own_ptr[s]);
    assign slot_next_parity[s] = (swap_in[s] && held_parity[s^1]) || (pair_in[s] && held_parity[s^2])
                                 || (mover[s] && dest_parity[s]) || (keep[s] && own_parity[s]);

    assign got[s] = trade_in[s] || (mover[s] ? moves[s] : keep[s]);
    assign slot_owner[8*s +: 8] = owner[s];
    assign slot_bank[s*BANK_W +: BANK_W] = held_bank[s];
    assign slot_index[s*INDEX_W +: INDEX_W] = held_index[s];

    // a continuing writer is never a target, so it ends early exactly when neither its own slot
    // nor a move or an exchange serves it
    assign fail_slot[s] = first[s] && !own_ok[s] && !trade_in[s] && !(mover[s] && moves[s]);
  end

  for (genvar c = 0; c < 8; c++) begin : g_fail
    always_comb begin
      fail[c] = 1'b0;
      for (int s = 0; s < 8; s++) begin
        fail[c] = fail[c] | (owner[s][c] && fail_slot[s]);
      end
    end
  end

  // a copy also ends where its original ends early, found through the slot of that original
  for (genvar s = 0; s < 8; s++) begin : g_early
    logic [7:0] partner;

    for (genvar u = 0; u < 8; u++) begin : g_partner
      assign partner[u] = |(owner[u][3:0] & owner[s][7:4]);
    end

    assign slot_early[s] = fail_slot[s] || (first[s] && (|(partner & fail_slot)));
  end

  // owner of the other relabelled slot
  logic [7:0][7:0] relabel_owner;

  for (genvar s = 0; s < 8; s++) begin : g_relabel
    always_comb begin
      relabel_owner[s] = '0;
      for (int u = 0; u < 8; u++) begin
        if ((plan_beside[u] || plan_partner[u]) && u != s) begin
          relabel_owner[s] = relabel_owner[s] | owner[u];
        end
      end
    end
  end

  // state update, the mover and the owner of its target exchange slots
  logic [7:0] mover_owner;
  logic [7:0] touched;
  logic [7:0] chain_got;

  always_comb begin
    mover_owner = '0;
    touched = '0;
    chain_got = '0;
    for (int s = 0; s < 8; s++) begin
      if (mover[s]) begin
        mover_owner = mover_owner | owner[s];
      end
      if (need[s] || target[s] || trade_out[s]) begin
        touched = touched | owner[s];
      end
      if (got[s]) begin
        chain_got = chain_got | owner[s];
      end
    end
  end

  // the ways a slot changes owner exclude one another, so the new owner is an OR of them
  logic            mover_copy;
  logic [7:0]      change;
  logic [7:0][7:0] owner_next;
  logic [7:0]      kind_next;
  logic [7:0][4:0] way;

  assign mover_copy = |(mover & kind);

  for (genvar s = 0; s < 8; s++) begin : g_owner_next
    assign way[s] = {mover[s] && moves[s], target[s], relabel[s], pair_in[s] || pair_out[s], swap_in[s] || swap_out[s]};
    assign change[s] = |way[s];
    assign owner_next[s] = ({8{way[s][0]}} & owner[s^1]) | ({8{way[s][1]}} & owner[s^2]) | ({8{way[s][2]}} & relabel_owner[s])
                           | ({8{way[s][3]}} & mover_owner) | ({8{way[s][4]}} & dest_owner[s]);
    assign kind_next[s] = (way[s][0] && kind[s^1]) || (way[s][1] && kind[s^2]) || (way[s][2] && kind[s])
                          || (way[s][3] && mover_copy) || (way[s][4] && (|dest_owner[s][7:4]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        owner[2*k] <= 8'b0000_0001 << k;
        owner[2*k+1] <= 8'b0001_0000 << ((k + 2) % 4);
        kind[2*k] <= 1'b0;
        kind[2*k+1] <= 1'b1;
        held[2*k] <= 1'b1;
        held[2*k+1] <= 1'b1;
        held_bank[2*k] <= 2'd0;
        held_bank[2*k+1] <= 2'd1;
        held_index[2*k] <= '0;
        held_index[2*k+1] <= '0;
        held_parity[2*k] <= ^{2'(k), 2'd0};
        held_parity[2*k+1] <= ^{2'(k), 2'd1};
      end
      chain_held <= '1;
      for (int c = 0; c < 8; c++) begin
        chain_rank[c] <= 3'(c);
      end
    end else begin
      for (int c = 0; c < 8; c++) begin
        chain_rank[c] <= {chain_rank[c][2], chain_rank[c][1:0] - 2'd1};
      end
      for (int s = 0; s < 8; s++) begin
        if (need[s]) begin
          held[s] <= own_ok[s];
          held_bank[s] <= own_ptr[s][INDEX_W +: BANK_W];
          held_index[s] <= own_ptr[s][INDEX_W-1:0];
          held_parity[s] <= own_parity[s];
        end
        if (change[s]) begin
          owner[s] <= owner_next[s];
          kind[s] <= kind_next[s];
        end
      end
      for (int c = 0; c < 8; c++) begin
        if (touched[c]) begin
          chain_held[c] <= chain_got[c];
        end
      end
    end
  end

  // checks
  logic [7:0][PTR_W-1:0] promised;
  logic [7:0]            promised_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      promised_valid <= '0;
      promised <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        promised_valid[c] <= write[c] && chain_got[c];
        promised[c] <= '0;
        for (int s = 0; s < 8; s++) begin
          if (owner[s][c]) begin
            promised[c] <= slot_next[s*PTR_W +: PTR_W];
          end
        end
      end
    end
  end

  // the reset registers start at random, so checks wait until rst_n has been low at two edges
  // in a row, by which time every partition has taken the reset
  logic reset_low = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= !rst_n;
    if (!rst_n && reset_low) reset_seen <= 1'b1;
  end

  for (genvar s = 0; s < 8; s++) begin : g_slot_check
    one_owner_per_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      owner[s] != 8'd0 && (owner[s] & (owner[s] - 8'd1)) == 8'd0);

    kind_matches_owner: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      kind[s] == owner_copy[s]);

    held_parity_match: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !held[s] || held_parity[s] == ^held_ptr[s]);

    target_holds_pointer: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !target[s] || (need[s] ? own_ok[s] : held[s]));
  end

  for (genvar c = 0; c < 8; c++) begin : g_chain_check
    logic [7:0] slots_of_chain;
    logic       held_in_slot;

    always_comb begin
      held_in_slot = 1'b0;
      for (int s = 0; s < 8; s++) begin
        slots_of_chain[s] = owner[s][c];
        held_in_slot = held_in_slot | (owner[s][c] && held[s]);
      end
    end

    one_slot_per_chain: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      slots_of_chain != 8'd0 && (slots_of_chain & (slots_of_chain - 8'd1)) == 8'd0);

    write_has_pointer: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !write[c] || has_ptr[c]);

    held_copy: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      chain_held[c] == held_in_slot);

    next_is_held: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !promised_valid[c] || (has_ptr[c] && chain_ptr[c*PTR_W +: PTR_W] == promised[c]));
  end

  // a copy leaves a bank for an original, and never takes the slot of an original
  logic [15:0] spare;

  always_ff @(posedge clk) begin
    spare <= table_spare;
  end

  for (genvar s = 0; s < 8; s++) begin : g_copy_check
    localparam int O = s ^ 1;

    logic [3:0] serve;
    logic [3:0] other_pick;
    logic [3:0] left;

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign serve[b] = credit[3*(4*(s/2) + b)] && !empty[4*(s/2) + b];
    end

    assign other_pick = (need[O] && own_ok[O]) ? own_pick[O] : 4'b0000;
    assign left = serve & ~own_pick[s] & ~(other_pick & ~spare[4*(s/2) +: 4]);

    copy_leaves_original_bank: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(own_ok[s] && kind[s]) || left != 4'b0000);

    copy_never_displaces_original: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(target[s] && mover_copy && !kind[s]));
  end

  // a mover that does not continue and is calm sends the chain it displaces only into a BNK with a bank
  // for that chain's kind, and one that is quiet displaces only a quiet chain
  for (genvar s = 0; s < 8; s++) begin : g_move_check
    for (genvar t = 0; t < 8; t++) begin : g_target
      calm_mover_lands_served: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        !(mover[s] && target[t] && !first[s] && slot_calm[s]) || best_ok[s/2][kind[t]]);

      quiet_mover_displaces_quiet: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        !(mover[s] && target[t] && !first[s] && slot_quiet[s]) || slot_quiet[t]);
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_way_check
    logic [3:0] source;

    assign source = {keep[s], mover[s], pair_in[s], swap_in[s]};

    one_way_to_change: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      (way[s] & (way[s] - 5'd1)) == 5'd0);

    one_next_source: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      (source & (source - 4'd1)) == 4'd0);
  end

  // copies change places only in a round that serves every chain in its own slot
  copies_stay_for_mover: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    relabel == 8'd0 || unserved == 8'd0);

  for (genvar k = 0; k < 4; k++) begin : g_bnk_check
    slots_hold_two_banks: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(held[2*k] && held[2*k+1] && held_bank[2*k] == held_bank[2*k+1]));

    writes_use_two_banks: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(slot_write[2*k] && slot_write[2*k+1] && held_bank[2*k] == held_bank[2*k+1]));
  end

endmodule
