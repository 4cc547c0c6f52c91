module imc_sch_descriptor
  import imc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // lane credits
  input  logic [DSC_LANES-1:0]       credit_return,
  input  logic [PORTS-1:0]           orig_admit,
  output logic [PORTS-1:0]           orig_ready,
  input  logic [PORTS-1:0]           copy_ask,
  output logic [PORTS-1:0]           copy_grant,
  input  logic [PORTS-1:0]           copy_start,

  // descriptors of chains that end in this cycle
  input  logic [PORTS-1:0]           orig_valid,
  input  logic [PORTS*DSC_W-1:0]     orig_dsc,
  input  logic [PORTS-1:0]           copy_valid,
  input  logic [PORTS*DSC_W-1:0]     copy_dsc,

  output logic [DSC_LANES-1:0]       dsc_valid,
  output logic [DSC_LANES*DSC_W-1:0] dsc_data
);

  localparam int QUEUE_DEPTH = 8;

  // lane credits, usable from the cycle after they return
  logic [DSC_LANES-1:0][3:0] credits;
  logic [DSC_LANES-1:0][3:0] usable;
  logic [DSC_LANES-1:0][3:0] have;
  logic [DSC_LANES-1:0][3:0] credits_next;
  logic [2:0] copy_taken;

  for (genvar l = 0; l < DSC_LANES; l++) begin : g_usable
    assign usable[l] = credits[l] + {3'd0, credit_return[l]};
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_ready
    assign orig_ready[p] = have[p][0];
  end

  always_comb begin
    copy_taken = '0;
    for (int p = 0; p < PORTS; p++) begin
      copy_taken = copy_taken + {2'd0, copy_start[p]};
    end
    for (int p = 0; p < PORTS; p++) begin
      credits_next[p] = usable[p] - {3'd0, orig_admit[p]};
    end
    credits_next[4] = usable[4] - {1'b0, copy_taken};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < DSC_LANES; l++) begin
        credits[l] <= 4'(DSC_FIFO_DEPTH);
        have[l] <= 4'b1111;
      end
    end else begin
      for (int l = 0; l < DSC_LANES; l++) begin
        credits[l] <= credits_next[l];
        for (int n = 0; n < 4; n++) begin
          have[l][n] <= credits_next[l] > 4'(n);
        end
      end
    end
  end

  // lane 4 credits are granted in the intake stage to mirrored first cells in port order
  // a port counts whether or not its packet is admitted, which keeps admission off the grant
  logic [PORTS-1:0] grant_next;

  always_comb begin
    logic [1:0] asked;
    asked = '0;
    for (int p = 0; p < PORTS; p++) begin
      grant_next[p] = copy_ask[p] && (credits_next[4] > 4'(asked));
      asked = asked + 2'(copy_ask[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_grant <= '0;
    end else begin
      copy_grant <= grant_next;
    end
  end

  // lanes 0 to 3
  logic [PORTS-1:0]       lane_valid;
  logic [PORTS*DSC_W-1:0] lane_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= orig_valid;
    end
  end

  // descriptor data loads in every cycle and its valid bit qualifies it, to keep early ends off the enables
  always_ff @(posedge clk) begin
    lane_data <= orig_dsc;
  end

  // ending copies are registered once before the queue, to keep early ends out of its write decode
  logic [PORTS-1:0]       push_valid;
  logic [PORTS*DSC_W-1:0] push_dsc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= '0;
    end else begin
      push_valid <= copy_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_dsc <= copy_dsc;
  end

  // lane 4 queue, filled in port order
  logic [QUEUE_DEPTH-1:0][DSC_W-1:0] entry;
  logic [2:0]       write_ptr;
  logic [2:0]       read_ptr;
  logic [3:0]       fill;
  logic [2:0]       pushed;
  logic             pop;
  logic             queue_valid;
  logic [DSC_W-1:0] queue_data;

  assign pop = fill != 4'd0;

  always_comb begin
    pushed = '0;
    for (int p = 0; p < PORTS; p++) begin
      pushed = pushed + {2'd0, push_valid[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fill <= '0;
      queue_valid <= 1'b0;
    end else begin
      write_ptr <= write_ptr + pushed;
      read_ptr <= read_ptr + {2'd0, pop};
      fill <= fill + {1'b0, pushed} - {3'd0, pop};
      queue_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    logic [2:0] slot;
    slot = write_ptr;
    for (int p = 0; p < PORTS; p++) begin
      if (push_valid[p]) begin
        entry[slot] <= push_dsc[p*DSC_W +: DSC_W];
        slot = slot + 3'd1;
      end
    end
    if (pop) begin
      queue_data <= entry[read_ptr];
    end
  end

  assign dsc_valid = {queue_valid, lane_valid};
  assign dsc_data = {queue_data, lane_data};

  // the reset registers start at random, so checks wait until rst_n has been low at two edges
  // in a row, by which time every partition has taken the reset
  logic reset_low = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= !rst_n;
    if (!rst_n && reset_low) reset_seen <= 1'b1;
  end

  for (genvar l = 0; l < DSC_LANES; l++) begin : g_lane_check
    lane_credit_range: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      usable[l] <= 4'(DSC_FIFO_DEPTH));

    lane_level_code: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      have[l] == {credits[l] > 4'd3, credits[l] > 4'd2, credits[l] > 4'd1, credits[l] > 4'd0});
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_admit_check
    admit_has_credit: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !orig_admit[p] || orig_ready[p]);
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_start_check
    start_has_grant: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !copy_start[p] || copy_grant[p]);
  end

  queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    fill + {1'b0, pushed} - {3'd0, pop} <= 4'(QUEUE_DEPTH));

endmodule
