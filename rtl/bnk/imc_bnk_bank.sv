module imc_bnk_bank
  import imc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // write ports, at most one of them hits this bank
  input  logic                wr0_hit,
  input  logic [INDEX_W-1:0]  wr0_index,
  input  logic [DATA_W-1:0]   wr0_data,
  input  logic [LINK_W-1:0]   wr0_link,
  input  logic                wr1_hit,
  input  logic [INDEX_W-1:0]  wr1_index,
  input  logic [DATA_W-1:0]   wr1_data,
  input  logic [LINK_W-1:0]   wr1_link,

  // read port
  input  logic                rd_hit,
  input  logic [INDEX_W-1:0]  rd_index,
  output logic [DATA_W-1:0]   rd_data,
  output logic [LINK_W-1:0]   rd_link,

  output logic                crd_return
);

  localparam int DEPTH = WR_STAGE_DEPTH;
  localparam int HALF_W = DATA_W / 2;

  function automatic logic [DEPTH-1:0] rotate_up(input logic [DEPTH-1:0] select);
    rotate_up = (select << 1) | (select >> (DEPTH - 1));
  endfunction

  function automatic logic [DEPTH-1:0] rotate_down(input logic [DEPTH-1:0] select, input int steps);
    logic [DEPTH-1:0] rotated;
    rotated = select;
    for (int step = 0; step < steps; step++) begin
      rotated = (rotated >> 1) | (rotated << (DEPTH - 1));
    end
    rotate_down = rotated;
  endfunction

  // incoming write
  logic                in_valid;
  logic [INDEX_W-1:0]  in_index;
  logic [DATA_W-1:0]   in_data;
  logic [LINK_W-1:0]   in_link;

  assign in_valid = wr0_hit | wr1_hit;
  assign in_index = ({INDEX_W{wr0_hit}} & wr0_index) | ({INDEX_W{wr1_hit}} & wr1_index);
  assign in_data = ({DATA_W{wr0_hit}} & wr0_data) | ({DATA_W{wr1_hit}} & wr1_data);
  assign in_link = ({LINK_W{wr0_hit}} & wr0_link) | ({LINK_W{wr1_hit}} & wr1_link);

  // staging state
  logic [DEPTH-1:0]    entry_valid;
  logic [DEPTH-1:0]    read_select;
  logic [DEPTH-1:0]    write_select;
  logic [INDEX_W-1:0]  entry_index [DEPTH];
  logic [DATA_W-1:0]   entry_data [DEPTH];
  logic [LINK_W-1:0]   entry_link [DEPTH];

  logic stage_empty;
  logic stage_full;
  logic push;
  logic pop;
  logic direct;
  logic sram_write;
  logic sram_enable;

  assign stage_empty = ~|entry_valid;
  assign stage_full = &entry_valid;

  // a read owns its bank, and writes queue behind it
  assign pop = ~rd_hit & ~stage_empty;
  assign push = in_valid & (rd_hit | ~stage_empty);
  assign direct = in_valid & ~rd_hit & stage_empty;
  assign sram_write = pop | direct;
  assign sram_enable = rd_hit | sram_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      read_select <= DEPTH'(1);
      write_select <= DEPTH'(1);
    end
    else begin
      entry_valid <= (entry_valid & ~({DEPTH{pop}} & read_select)) | ({DEPTH{push}} & write_select);
      if (pop) begin
        read_select <= rotate_up(read_select);
      end
      if (push) begin
        write_select <= rotate_up(write_select);
      end
    end
  end

  // staging entries, each behind its own clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    imc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & write_select[entry]),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gated_clk   (entry_clk)
    );

    logic [INDEX_W-1:0] index_q;
    logic [DATA_W-1:0]  data_q;
    logic [LINK_W-1:0]  link_q;

    always_ff @(posedge entry_clk) begin
      index_q <= in_index;
      data_q <= in_data;
      link_q <= in_link;
    end

    assign entry_index[entry] = index_q;
    assign entry_data[entry] = data_q;
    assign entry_link[entry] = link_q;
  end

  // sram inputs
  logic [INDEX_W-1:0]  head_index;
  logic [DATA_W-1:0]   head_data;
  logic [LINK_W-1:0]   head_link;
  logic [INDEX_W-1:0]  sram_address;
  logic [DATA_W-1:0]   sram_write_data;
  logic [LINK_W-1:0]   sram_write_link;

  always_comb begin
    head_index = '0;
    head_data = '0;
    head_link = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_index = head_index | ({INDEX_W{read_select[entry]}} & entry_index[entry]);
      head_data = head_data | ({DATA_W{read_select[entry]}} & entry_data[entry]);
      head_link = head_link | ({LINK_W{read_select[entry]}} & entry_link[entry]);
    end
  end

  assign sram_address = rd_hit ? rd_index : (stage_empty ? in_index : head_index);
  assign sram_write_data = stage_empty ? in_data : head_data;
  assign sram_write_link = stage_empty ? in_link : head_link;

  // data and link srams
  logic [DATA_W-1:0]  sram_read_data;
  logic [LINK_W-1:0]  sram_read_link;

  imc_sram_256x128 u_data_low (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[HALF_W-1:0]),
    .read_data  (sram_read_data[HALF_W-1:0])
  );

  imc_sram_256x128 u_data_high (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[DATA_W-1:HALF_W]),
    .read_data  (sram_read_data[DATA_W-1:HALF_W])
  );

  imc_sram_256x32 u_link (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_link),
    .read_data  (sram_read_link)
  );

  // credit register, one credit per sram write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_return <= 1'b0;
    end
    else begin
      crd_return <= sram_write;
    end
  end

  // youngest staged match, the incoming write first
  logic [DEPTH-1:0] entry_match;
  logic             forward_found;
  logic [DEPTH-1:0] forward_select;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_match[entry] = entry_valid[entry] & (entry_index[entry] == rd_index);
    end
  end

  always_comb begin
    forward_found = in_valid & (in_index == rd_index);
    forward_select = forward_found ? write_select : '0;
    for (int age = 1; age <= DEPTH; age++) begin
      if (!forward_found && |(entry_match & rotate_down(write_select, age))) begin
        forward_found = 1'b1;
        forward_select = rotate_down(write_select, age);
      end
    end
  end

  // a read bank does not pop at the next edge and a push only fills a free slot, so the
  // selected entry holds still until the output register has taken it
  logic             sram_select_q;
  logic [DEPTH-1:0] forward_select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_select_q <= 1'b0;
      forward_select_q <= '0;
    end
    else begin
      sram_select_q <= rd_hit & ~forward_found;
      forward_select_q <= {DEPTH{rd_hit}} & forward_select;
    end
  end

  // read data, zero unless this bank was read
  always_comb begin
    rd_data = {DATA_W{sram_select_q}} & sram_read_data;
    rd_link = {LINK_W{sram_select_q}} & sram_read_link;
    for (int entry = 0; entry < DEPTH; entry++) begin
      rd_data = rd_data | ({DATA_W{forward_select_q[entry]}} & entry_data[entry]);
      rd_link = rd_link | ({LINK_W{forward_select_q[entry]}} & entry_link[entry]);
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
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && !pop && stage_full));

endmodule
