module imc_bnk_pointer
  import imc_pkg::*;
#(
  parameter int RESET_FREE = 1006
)
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [BANKS-1:0]          ready,
  input  logic [BANKS*INDEX_W-1:0]  pop_index,
  input  logic [BANKS-1:0]          fifo_write,
  output logic [BANKS-1:0]          grant,

  output logic [1:0]                fp_valid,
  output logic [2*ADDR_W-1:0]       fp_addr,
  output logic [LEVEL_W-1:0]        fp_level
);

  localparam int COUNT_W = BANK_W + INDEX_W + 1;
  localparam int LEVEL_SHIFT = 7;
  localparam int LEVEL_STEPS = 6;

  function automatic logic [LEVEL_W-1:0] free_level(input logic [COUNT_W-1:0] free_cells);
    logic [COUNT_W-1:0] steps;
    steps = free_cells >> LEVEL_SHIFT;
    if (free_cells == '0) begin
      free_level = '0;
    end
    else if (steps >= COUNT_W'(LEVEL_STEPS)) begin
      free_level = LEVEL_W'(LEVEL_STEPS + 1);
    end
    else begin
      free_level = LEVEL_W'(steps) + 1'b1;
    end
  endfunction

  // two lanes, first two ready banks from a rotating start
  logic [BANK_W-1:0] rotate;
  logic [BANKS-1:0]  lane0_grant;
  logic [BANKS-1:0]  lane1_grant;

  always_comb begin
    lane0_grant = '0;
    lane1_grant = '0;
    for (int step = 0; step < BANKS; step++) begin
      logic [BANK_W-1:0] bank;
      bank = rotate + BANK_W'(step);
      if (ready[bank]) begin
        if (lane0_grant == '0) begin
          lane0_grant[bank] = 1'b1;
        end
        else if (lane1_grant == '0) begin
          lane1_grant[bank] = 1'b1;
        end
      end
    end
  end

  assign grant = lane0_grant | lane1_grant;

  // lane valids depend only on how many banks are ready, which keeps the arbiter out of the level path
  logic lane0_valid;
  logic lane1_valid;

  always_comb begin
    lane0_valid = 1'b0;
    lane1_valid = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      lane1_valid = lane1_valid | (lane0_valid & ready[bank]);
      lane0_valid = lane0_valid | ready[bank];
    end
  end

  // lane addresses
  logic [ADDR_W-1:0] lane0_addr;
  logic [ADDR_W-1:0] lane1_addr;

  always_comb begin
    lane0_addr = '0;
    lane1_addr = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      lane0_addr = lane0_addr | ({ADDR_W{lane0_grant[bank]}} & {BANK_W'(bank), pop_index[bank*INDEX_W +: INDEX_W]});
      lane1_addr = lane1_addr | ({ADDR_W{lane1_grant[bank]}} & {BANK_W'(bank), pop_index[bank*INDEX_W +: INDEX_W]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate <= '0;
      fp_valid <= '0;
    end
    else begin
      rotate <= rotate + 1'b1;
      fp_valid <= {lane1_valid, lane0_valid};
    end
  end

  always_ff @(posedge clk) begin
    fp_addr <= {lane1_addr, lane0_addr};
  end

  // free cells and level
  logic [COUNT_W-1:0] free_cells;
  logic [COUNT_W-1:0] free_cells_next;

  assign free_cells_next = free_cells + COUNT_W'(|fifo_write) - COUNT_W'(lane0_valid) - COUNT_W'(lane1_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_cells <= COUNT_W'(RESET_FREE);
      fp_level <= free_level(COUNT_W'(RESET_FREE));
    end
    else begin
      free_cells <= free_cells_next;
      fp_level <= free_level(free_cells_next);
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
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (lane0_valid == |lane0_grant) && (lane1_valid == |lane1_grant));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (fifo_write & (fifo_write - 1'b1)) == '0);

endmodule
