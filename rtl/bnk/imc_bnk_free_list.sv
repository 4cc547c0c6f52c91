module imc_bnk_free_list
  import imc_pkg::*;
#(
  parameter int RESET_HELD = 4
)
(
  input  logic                clk,
  input  logic                rst_n,

  // free from egress
  input  logic                free_hit,
  input  logic [INDEX_W-1:0]  free_index,
  output logic                allocated,

  // pointer requests and hand-out
  input  logic                request,
  input  logic                grant,
  output logic                ready,
  output logic [INDEX_W-1:0]  pop_index,

  output logic                fifo_write
);

  localparam int SLOT_W = 9;
  localparam int LANE_W = 3;
  localparam int LANES = 1 << LANE_W;
  localparam int WORD_BITS = LANES * INDEX_W;
  localparam int PENDING_W = 4;
  localparam logic [CELLS_PER_BANK-1:0] RESET_ALLOCATED = (CELLS_PER_BANK'(1) << RESET_HELD) - 1'b1;

  // allocated bits
  logic [CELLS_PER_BANK-1:0] allocated_bits;
  logic [CELLS_PER_BANK-1:0] set_mask;
  logic [CELLS_PER_BANK-1:0] clear_mask;

  assign allocated = allocated_bits[free_index];

  // a hand-out sets its bit even if a dropped free of the same index clears it in that cycle.
  // The set wins rather than the clear waiting for the lookup, which pulled every clear enable
  // onto the 256-way lookup and congested the placement.
  assign set_mask = {CELLS_PER_BANK{grant}} & (CELLS_PER_BANK'(1) << pop_index);
  assign clear_mask = {CELLS_PER_BANK{free_hit}} & (CELLS_PER_BANK'(1) << free_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated_bits <= RESET_ALLOCATED;
    end
    else begin
      allocated_bits <= set_mask | (allocated_bits & ~clear_mask);
    end
  end

  // write stage, one cycle after the take
  logic               write_valid;
  logic [INDEX_W-1:0] write_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= free_hit & allocated;
    end
  end

  // loaded on this bank's frees only, which also keeps synthesis from merging the four banks'
  // copies into one register whose output would cross the block to every register file
  always_ff @(posedge clk) begin
    if (free_hit) begin
      write_index <= free_index;
    end
  end

  assign fifo_write = write_valid;

  // reset counter
  logic [INDEX_W:0] counter;
  logic             counter_active;

  assign counter_active = ~counter[INDEX_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= (INDEX_W + 1)'(RESET_HELD);
    end
    else if (grant && counter_active) begin
      counter <= counter + 1'b1;
    end
  end

  // fifo pointers, in index slots
  logic [SLOT_W-1:0] head;
  logic [SLOT_W-1:0] tail;
  logic              fifo_pop;

  assign fifo_pop = grant & ~counter_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end
    else begin
      if (fifo_pop) begin
        head <= head + 1'b1;
      end
      if (write_valid) begin
        tail <= tail + 1'b1;
      end
    end
  end

  // register file port pins
  logic                 read_enable;
  logic [WORD_BITS-1:0] read_data;
  logic [WORD_BITS-1:0] write_mask;
  logic                 head_loaded;
  logic                 head_loading;
  logic                 same_word;

  assign same_word = tail[SLOT_W-1:LANE_W] == head[SLOT_W-1:LANE_W];

  // a read that would meet a write of its word waits one cycle
  assign read_enable = ~head_loaded & ~head_loading & ~(write_valid & same_word);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_mask[lane*INDEX_W +: INDEX_W] = {INDEX_W{tail[LANE_W-1:0] == LANE_W'(lane)}};
    end
  end

  imc_regfile_64x64 u_fifo (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (head[SLOT_W-1:LANE_W]),
    .read_data     (read_data),
    .write_enable  (write_valid),
    .write_address (tail[SLOT_W-1:LANE_W]),
    .write_data    ({LANES{write_index}}),
    .write_mask    (write_mask)
  );

  // head word buffer
  logic [WORD_BITS-1:0] head_word;
  logic                 merge;

  // a write into the buffered word, or into the word arriving from the register file, also
  // goes into the buffer to keep it from holding a stale slot below the tail
  assign merge = write_valid & same_word & (head_loaded | head_loading);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_loaded <= 1'b0;
      head_loading <= 1'b0;
    end
    else begin
      head_loading <= read_enable;
      if (head_loading) begin
        head_loaded <= 1'b1;
      end
      else if (fifo_pop && &head[LANE_W-1:0]) begin
        head_loaded <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (merge && tail[LANE_W-1:0] == LANE_W'(lane)) begin
        head_word[lane*INDEX_W +: INDEX_W] <= write_index;
      end
      else if (head_loading) begin
        head_word[lane*INDEX_W +: INDEX_W] <= read_data[lane*INDEX_W +: INDEX_W];
      end
    end
  end

  // hand-out
  logic                 available;
  logic                 available_q;
  logic [PENDING_W-1:0] pending;
  logic                 waiting_q;

  assign available = counter_active | (head_loaded & (head != tail));
  assign ready = available_q & (waiting_q | request);
  assign pop_index = counter_active ? counter[INDEX_W-1:0] : head_word[head[LANE_W-1:0]*INDEX_W +: INDEX_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end
    else begin
      pending <= pending + PENDING_W'(request) - PENDING_W'(grant);
    end
  end

  // ready crosses the BNK to the other banks' grants, so availability and queued requests are
  // registered from their next-state values, with the grant as the last select
  logic [SLOT_W-1:0] tail_next;
  logic              fifo_hold;
  logic              fifo_take;
  logic              available_hold;
  logic              available_take;
  logic              waiting_hold;
  logic              waiting_take;

  assign tail_next = tail + SLOT_W'(write_valid);
  assign fifo_hold = (head_loaded | head_loading) & (head != tail_next);
  assign fifo_take = (head_loading | (head_loaded & ~&head[LANE_W-1:0])) & (head + 1'b1 != tail_next);

  assign available_hold = counter_active | fifo_hold;
  assign available_take = counter_active ? (~&counter[INDEX_W-1:0] | fifo_hold) : fifo_take;

  assign waiting_hold = (pending != '0) | request;
  assign waiting_take = request ? (pending != '0) : (pending > PENDING_W'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available_q <= 1'b1;
      waiting_q <= 1'b0;
    end
    else begin
      available_q <= grant ? available_take : available_hold;
      waiting_q <= grant ? waiting_take : waiting_hold;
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

  // checks
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(read_enable && write_valid && same_word));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(grant && !ready));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(grant && allocated_bits[pop_index]));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(request && !grant && &pending));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) available_q == available);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) waiting_q == (pending != '0));

endmodule
