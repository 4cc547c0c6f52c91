module imc_top_dsc_lane
  import imc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // from sch
  input  logic             push_valid,
  input  logic [DSC_W-1:0] push_data,
  output logic             credit,

  // lane pins
  output logic             out_valid,
  output logic [DSC_W-1:0] out_data,
  input  logic             ready
);

  logic [DSC_FIFO_DEPTH-1:0] write_select;
  logic [DSC_FIFO_DEPTH-1:0] read_select;
  logic [DSC_FIFO_DEPTH-1:0] occupied;
  logic [DSC_FIFO_DEPTH-1:0] write_enable;
  logic [DSC_FIFO_DEPTH-1:0] read_enable;
  logic [DSC_W-1:0]          entry_masked [DSC_FIFO_DEPTH];
  logic [DSC_W-1:0]          head;
  logic                      not_empty;
  logic                      pop;

  // entries
  for (genvar i = 0; i < DSC_FIFO_DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [DSC_W-1:0] entry;

    assign write_enable[i] = push_valid & write_select[i];
    assign read_enable[i] = pop & read_select[i];

    imc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[i]),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign entry_masked[i] = entry & {DSC_W{read_select[i]}};
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DSC_FIFO_DEPTH; i++) begin
      head = head | entry_masked[i];
    end
  end

  // dsc_ready comes late from the pin and only enables state selected a cycle earlier
  assign not_empty = |occupied;
  assign pop = not_empty & (ready | ~out_valid);

  // one-hot pointers and entry flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DSC_FIFO_DEPTH'(1);
      read_select <= DSC_FIFO_DEPTH'(1);
      occupied <= '0;
    end else begin
      if (push_valid) begin
        write_select <= {write_select[DSC_FIFO_DEPTH-2:0], write_select[DSC_FIFO_DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DSC_FIFO_DEPTH-2:0], read_select[DSC_FIFO_DEPTH-1]};
      end
      occupied <= (occupied & ~read_enable) | write_enable;
    end
  end

  // output register, and a credit for each descriptor delivered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      out_valid <= not_empty | (out_valid & ~ready);
      credit <= out_valid & ready;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data <= head;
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

  // sch holds one credit per entry, so a push never meets a taken entry
  always @(posedge clk) begin
    if (rst_n && reset_seen && push_valid) begin
      no_overflow: assert ((occupied & write_select) == '0);
    end
  end

endmodule
