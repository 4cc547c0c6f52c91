module imc_egress
  import imc_pkg::*;
(
  input  logic                        clk,
  input  int                          cycle,

  input  logic [DSC_LANES-1:0]        dsc_valid,
  input  logic [DSC_LANES*DSC_W-1:0]  dsc_data,
  output logic [DSC_LANES-1:0]        dsc_ready,

  output logic [BNKS-1:0]             egr_rd_valid,
  output logic [BNKS*ADDR_W-1:0]      egr_rd_addr,
  output logic [BNKS-1:0]             egr_free_valid,
  output logic [BNKS*ADDR_W-1:0]      egr_free_addr,
  input  logic [BNKS-1:0]             egr_rd_data_valid,
  input  logic [BNKS*LINK_W-1:0]      egr_rd_link
);

  localparam int MAX_CHAINS = 65536;
  localparam int MAX_WALK = 1100;
  localparam int HOT_PERIOD = 60;
  localparam int HOT_CYCLES = 40;
  localparam int HOT_KEEP = 2;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_THREE_OF_FOUR = 3;
  localparam int READY_RANDOM = 4;

  localparam int ORDER_BANKS = 0;
  localparam int ORDER_OLDEST = 1;
  localparam int ORDER_RANDOM = 2;

  // controls
  bit active;
  int ready_mode [DSC_LANES];
  bit hold_free [BNKS];
  int free_gap;
  int last_free [BNKS];
  int double_free [BNKS];
  bit hot_mode;
  bit hot_sweep;
  int read_order;
  bit free_at_end;

  int taken [DSC_LANES];
  int reads_issued;
  int frees_issued;
  int overflow;
  int max_live;

  int chain_count;
  int live_chains;
  int chain_next [MAX_CHAINS];
  int chain_reads [MAX_CHAINS];

  int ready_chains [16][$];
  int out_chain [BNKS][$];
  int out_ptr [BNKS][$];
  logic [ADDR_W-1:0] free_queue [BNKS][$];
  logic [ADDR_W-1:0] inject [BNKS][$];
  logic [ADDR_W-1:0] saved [BNKS][$];
  logic [ADDR_W-1:0] hot_cells [16][$];
  int hot_turn [16];
  int read_chain [$];
  int read_ptr [$];

  logic [31:0] rng;

  initial begin
    active = 0;
    hot_mode = 0;
    hot_sweep = 0;
    read_order = ORDER_BANKS;
    free_at_end = 0;
    reads_issued = 0;
    frees_issued = 0;
    overflow = 0;
    max_live = 0;
    chain_count = 0;
    live_chains = 0;
    rng = 32'h1bad_5eed;
    for (int l = 0; l < DSC_LANES; l++) begin
      ready_mode[l] = READY_HIGH;
      taken[l] = 0;
    end
    free_gap = 0;
    for (int i = 0; i < BNKS; i++) begin
      hold_free[i] = 0;
      double_free[i] = 0;
      last_free[i] = 0;
    end
    for (int q = 0; q < 16; q++) hot_turn[q] = 0;
    dsc_ready = '0;
    egr_rd_valid = '0;
    egr_rd_addr = '0;
    egr_free_valid = '0;
    egr_free_addr = '0;
  end

  function automatic logic [31:0] rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic void flush();
    for (int i = 0; i < BNKS; i++) begin
      saved[i] = free_queue[i];
      free_queue[i].delete();
      inject[i].delete();
      out_chain[i].delete();
      out_ptr[i].delete();
    end
    for (int q = 0; q < 16; q++) begin
      ready_chains[q].delete();
      hot_cells[q].delete();
    end
    read_chain.delete();
    read_ptr.delete();
    live_chains = 0;
  endfunction

  function automatic bit idle();
    for (int i = 0; i < BNKS; i++) begin
      if (out_chain[i].size() != 0 || free_queue[i].size() != 0 || inject[i].size() != 0) return 0;
    end
    for (int q = 0; q < 16; q++) begin
      if (hot_cells[q].size() != 0) return 0;
    end
    return live_chains == 0 && read_chain.size() == 0;
  endfunction

  // cells of a chain read to its end go to the free queues of their BNKs
  function automatic void release_chain(int c);
    int k;
    k = 0;
    while (k < read_chain.size()) begin
      if (read_chain[k] == c) begin
        free_queue[read_ptr[k] >> ADDR_W].push_back(read_ptr[k][ADDR_W-1:0]);
        read_chain.delete(k);
        read_ptr.delete(k);
      end else begin
        k++;
      end
    end
  endfunction

  function automatic int held_cells(int i);
    return free_queue[i].size();
  endfunction

  // the value driven now is sampled at edge cycle+1
  function automatic bit ready_value(int l);
    case (ready_mode[l])
      READY_LOW: return 0;
      READY_HIGH: return 1;
      READY_TOGGLE: return ((cycle + 1 + l) % 2) == 0;
      READY_THREE_OF_FOUR: return ((cycle + 1 + l) % 4) != 0;
      default: return rnd() % 3 != 0;
    endcase
  endfunction

  function automatic void enqueue(int c, int ptr);
    chain_next[c] = ptr;
    ready_chains[ptr >> 8].push_back(c);
  endfunction

  // read data
  function automatic void take_responses();
    int c;
    int ptr;
    logic [LINK_W-1:0] link;
    for (int i = 0; i < BNKS; i++) begin
      if (!egr_rd_data_valid[i] || out_chain[i].size() == 0) continue;
      c = out_chain[i][0];
      ptr = out_ptr[i][0];
      out_chain[i].delete(0);
      out_ptr[i].delete(0);
      if (c < 0) continue;
      link = egr_rd_link[i*LINK_W +: LINK_W];
      chain_reads[c]++;
      if (hot_mode && hot_cells[ptr >> 8].size() < HOT_KEEP) begin
        hot_cells[ptr >> 8].push_back(ptr[ADDR_W-1:0]);
      end else if (free_at_end) begin
        read_chain.push_back(c);
        read_ptr.push_back(ptr);
      end else begin
        free_queue[i].push_back(ptr[ADDR_W-1:0]);
      end
      // the cell count wraps at 512, so the walk ends at the end flag
      if (link[LINK_END] || chain_reads[c] >= MAX_WALK) begin
        live_chains--;
        if (free_at_end) release_chain(c);
      end else begin
        enqueue(c, int'(link[LINK_NEXT_LSB +: PTR_W]));
      end
    end
  endfunction

  function automatic void drive_read(int i, int c, int ptr);
    egr_rd_valid[i] = 1;
    egr_rd_addr[i*ADDR_W +: ADDR_W] = ptr[ADDR_W-1:0];
    out_chain[i].push_back(c);
    out_ptr[i].push_back(ptr);
    reads_issued++;
  endfunction

  function automatic int pop_ready(int i, int bank);
    int q;
    int c;
    q = i * BANKS + bank;
    c = -1;
    if (ready_chains[q].size() != 0) begin
      c = ready_chains[q][0];
      ready_chains[q].delete(0);
    end
    return c;
  endfunction

  // the oldest taken chain, or any one, among those whose next cell lies in BNK i
  function automatic int pop_chosen(int i);
    int count;
    int choice;
    int chosen_queue;
    int chosen_index;
    int c;
    int q;
    count = 0;
    for (int b = 0; b < BANKS; b++) count += ready_chains[i * BANKS + b].size();
    if (count == 0) return -1;
    choice = (read_order == ORDER_RANDOM) ? int'(rnd() % 32'(count)) : 0;
    chosen_queue = -1;
    chosen_index = -1;
    for (int b = 0; b < BANKS; b++) begin
      q = i * BANKS + b;
      foreach (ready_chains[q][k]) begin
        if (read_order == ORDER_RANDOM) begin
          if (choice == 0) begin
            chosen_queue = q;
            chosen_index = k;
          end
          choice--;
        end else if (chosen_queue < 0 || ready_chains[q][k] < ready_chains[chosen_queue][chosen_index]) begin
          chosen_queue = q;
          chosen_index = k;
        end
      end
    end
    c = ready_chains[chosen_queue][chosen_index];
    ready_chains[chosen_queue].delete(chosen_index);
    return c;
  endfunction

  // one read per lane, normally from the banks in turn
  function automatic void issue_reads();
    int c;
    int q;
    int hot_bank;
    logic [ADDR_W-1:0] address;
    for (int i = 0; i < BNKS; i++) begin
      egr_rd_valid[i] = 0;
      egr_rd_addr[i*ADDR_W +: ADDR_W] = ADDR_W'(rnd());
      egr_free_valid[i] = 0;
      egr_free_addr[i*ADDR_W +: ADDR_W] = ADDR_W'(rnd());
      c = -1;

      // last read and free of a kept cell in one cycle
      if (hot_sweep) begin
        for (int b = 0; b < BANKS; b++) begin
          q = i * BANKS + b;
          if (hot_cells[q].size() != 0) begin
            address = hot_cells[q][0];
            hot_cells[q].delete(0);
            drive_read(i, -1, (i << ADDR_W) | int'(address));
            egr_free_valid[i] = 1;
            egr_free_addr[i*ADDR_W +: ADDR_W] = address;
            frees_issued++;
            break;
          end
        end
        if (egr_rd_valid[i]) continue;
      end

      // keep one bank busy so that writes to it stage
      if (hot_mode && (cycle % HOT_PERIOD) < HOT_CYCLES) begin
        hot_bank = (cycle / HOT_PERIOD + i) % BANKS;
        q = i * BANKS + hot_bank;
        c = pop_ready(i, hot_bank);
        if (c < 0 && hot_cells[q].size() != 0) begin
          hot_turn[q]++;
          address = hot_cells[q][hot_turn[q] % hot_cells[q].size()];
          drive_read(i, -1, (i << ADDR_W) | int'(address));
          continue;
        end
      end

      if (read_order != ORDER_BANKS) c = pop_chosen(i);
      for (int k = 0; k < BANKS && c < 0; k++) c = pop_ready(i, (cycle + k) % BANKS);
      if (c >= 0) drive_read(i, c, chain_next[c]);
    end
  endfunction

  function automatic void issue_frees();
    logic [ADDR_W-1:0] address;
    for (int i = 0; i < BNKS; i++) begin
      if (egr_free_valid[i]) continue;
      if (inject[i].size() != 0) begin
        address = inject[i][0];
        inject[i].delete(0);
      end else if (!hold_free[i] && free_queue[i].size() != 0 && cycle - last_free[i] >= free_gap) begin
        address = free_queue[i][0];
        free_queue[i].delete(0);
        if (double_free[i] > 0) begin
          inject[i].push_back(address);
          double_free[i]--;
        end
      end else continue;
      egr_free_valid[i] = 1;
      egr_free_addr[i*ADDR_W +: ADDR_W] = address;
      frees_issued++;
      last_free[i] = cycle;
    end
  endfunction

  function automatic void take_descriptors();
    logic [DSC_W-1:0] d;
    int c;
    for (int l = 0; l < DSC_LANES; l++) begin
      dsc_ready[l] = ready_value(l);
      if (!dsc_ready[l] || !dsc_valid[l]) continue;
      d = dsc_data[l*DSC_W +: DSC_W];
      taken[l]++;
      if (chain_count >= MAX_CHAINS) begin
        overflow++;
        continue;
      end
      c = chain_count;
      chain_count++;
      chain_reads[c] = 0;
      live_chains++;
      if (live_chains > max_live) max_live = live_chains;
      enqueue(c, int'(d[DSC_HEAD_LSB +: PTR_W]));
    end
  endfunction

  // outputs stay stable from 100 ps after the falling edge
  always begin
    @(negedge clk);
    #0.1ns;
    if (!active) begin
      dsc_ready = '0;
      egr_rd_valid = '0;
      egr_free_valid = '0;
    end else begin
      take_responses();
      issue_reads();
      issue_frees();
      take_descriptors();
    end
  end

endmodule
