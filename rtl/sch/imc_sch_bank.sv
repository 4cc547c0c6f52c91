module imc_sch_bank
  import imc_pkg::*;
#(
  parameter int BNK = 0,
  parameter int BANK = 0
)(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                crd_return,
  input  logic [1:0]          fp_valid,
  input  logic [2*ADDR_W-1:0] fp_addr,
  input  logic                take,

  output logic [2:0]          credit,
  output logic [2:0]          table_credit,
  output logic                table_orig,
  output logic                table_spare,
  output logic                empty,
  output logic [INDEX_W-1:0]  head,
  output logic                head_parity,
  output logic                fp_req
);

  localparam int CACHE_DEPTH = 4;

  // banks 0 and 1 hand index 0 to the chain of their slot at reset
  localparam logic CHAIN_BANK = (BANK < 2);
  localparam int CREDIT_RESET = WR_STAGE_DEPTH - (CHAIN_BANK ? 1 : 0);
  localparam logic [2:0] CREDIT_LEVEL = 3'((1 << CREDIT_RESET) - 1);
  localparam logic [2:0] DEPTH_LEVEL = 3'((1 << WR_STAGE_DEPTH) - 1);
  localparam logic [INDEX_W-1:0] FIRST_INDEX = CHAIN_BANK ? INDEX_W'(1) : INDEX_W'(0);
  localparam logic PLACE_PARITY = ^{2'(BNK), 2'(BANK)};

  // staging credits as a level code (000, 001, 011, 111)
  // a returned credit joins the registered tables at the edge after it reaches the pin
  logic [2:0] credit_next;

  always_comb begin
    case ({crd_return, take})
      2'b10: credit_next = {credit[1:0], 1'b1};
      2'b01: credit_next = {1'b0, credit[2:1]};
      default: credit_next = credit;
    endcase
  end

  // pointer fill from the BNK, at most one for this bank per cycle
  logic               push;
  logic [INDEX_W-1:0] push_index;

  always_comb begin
    push = 1'b0;
    push_index = fp_addr[INDEX_W-1:0];
    if (fp_valid[0] && fp_addr[INDEX_W +: BANK_W] == BANK_W'(BANK)) begin
      push = 1'b1;
      push_index = fp_addr[INDEX_W-1:0];
    end
    if (fp_valid[1] && fp_addr[ADDR_W + INDEX_W +: BANK_W] == BANK_W'(BANK)) begin
      push = 1'b1;
      push_index = fp_addr[ADDR_W +: INDEX_W];
    end
  end

  // cache as a shift register, head in entry 0, each index with its parity
  logic [2:0]         fill;
  logic [2:0]         pending;
  logic [INDEX_W-1:0] entry [CACHE_DEPTH];
  logic               entry_parity [CACHE_DEPTH];
  logic               empty_next;
  logic               spare_next;

  assign empty_next = !push && (take ? fill == 3'd1 : fill == 3'd0);
  assign spare_next = credit_next[1] && (fill - 3'(take) + 3'(push)) >= 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 3'(CACHE_DEPTH);
      for (int i = 0; i < CACHE_DEPTH; i++) begin
        entry[i] <= FIRST_INDEX + INDEX_W'(i);
        entry_parity[i] <= ^(FIRST_INDEX + INDEX_W'(i));
      end
    end else begin
      fill <= fill - 3'(take) + 3'(push);
      for (int i = 0; i < CACHE_DEPTH; i++) begin
        if (push && (take ? fill == 3'(i + 1) : fill == 3'(i))) begin
          entry[i] <= push_index;
          entry_parity[i] <= ^push_index;
        end else if (take && i < CACHE_DEPTH - 1) begin
          entry[i] <= entry[i+1];
          entry_parity[i] <= entry_parity[i+1];
        end
      end
    end
  end

  assign head = entry[0];
  assign head_parity = entry_parity[0] ^ PLACE_PARITY;

  // registered bank table, and its next state for the best banks of the BNK
  assign table_credit = rst_n ? credit_next : CREDIT_LEVEL;
  assign table_orig = rst_n ? !empty_next && credit_next[0] : CREDIT_LEVEL[0];
  assign table_spare = rst_n ? spare_next : CREDIT_LEVEL[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= CREDIT_LEVEL;
      empty <= 1'b0;
    end else begin
      credit <= credit_next;
      empty <= empty_next;
    end
  end

  // refill requests, counted until the pointer arrives
  logic request;

  assign request = (fill + pending) < 3'(CACHE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 3'd0;
      fp_req <= 1'b0;
    end else begin
      pending <= pending + 3'(request) - 3'(push);
      fp_req <= request;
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

  credit_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(take && !credit[0]) && !(crd_return && !take && credit[2]));

  credit_level_code: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    credit == 3'b000 || credit == 3'b001 || credit == 3'b011 || credit == 3'b111);

  credit_within_depth: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (credit & ~DEPTH_LEVEL) == 3'b000);

  take_needs_pointer: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !take || !empty);

  empty_matches_cache: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    empty == (fill == 3'd0));

  cache_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (fill + pending) <= 3'(CACHE_DEPTH) && !(push && pending == 3'd0));

  one_fill_per_bank: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(fp_valid[0] && fp_valid[1] && fp_addr[INDEX_W +: BANK_W] == fp_addr[ADDR_W + INDEX_W +: BANK_W]));

endmodule
