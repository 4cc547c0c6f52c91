module imc_bnk
  import imc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,

  // write port 0 from SCH
  input  logic                 wr0_valid,
  input  logic [BANK_W-1:0]    wr0_bank,
  input  logic [INDEX_W-1:0]   wr0_index,
  input  logic [DATA_W-1:0]    wr0_data,
  input  logic [LINK_W-1:0]    wr0_link,

  // write port 1 from SCH
  input  logic                 wr1_valid,
  input  logic [BANK_W-1:0]    wr1_bank,
  input  logic [INDEX_W-1:0]   wr1_index,
  input  logic [DATA_W-1:0]    wr1_data,
  input  logic [LINK_W-1:0]    wr1_link,

  // free pointers and credits to SCH
  input  logic [BANKS-1:0]     fp_req,
  output logic [1:0]           fp_valid,
  output logic [2*ADDR_W-1:0]  fp_addr,
  output logic [LEVEL_W-1:0]   fp_level,
  output logic [BANKS-1:0]     crd_return,

  // read port and freed pointers from egress
  input  logic                 rd_valid,
  input  logic [ADDR_W-1:0]    rd_addr,
  input  logic                 free_valid,
  input  logic [ADDR_W-1:0]    free_addr,
  output logic                 free_drop,
  output logic                 rd_data_valid,
  output logic [DATA_W-1:0]    rd_data,
  output logic [LINK_W-1:0]    rd_data_link,

  // header bus stage
  input  logic                 hdr_in_valid,
  input  logic [HDR_W-1:0]     hdr_in_data,
  output logic                 hdr_out_valid,
  output logic [HDR_W-1:0]     hdr_out_data
);

  localparam int WRITE_PORTS = 2;
  localparam int CACHE_RESET_POINTERS = 4;
  localparam int RESET_FREE = BANKS * CELLS_PER_BANK - BANKS * CACHE_RESET_POINTERS - WRITE_PORTS;

  // reset, registered once at the edge
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // scan is stitched after placement
  logic unused_scan;

  assign unused_scan = ^{scan_in, test_mode};
  assign scan_out = '0;

  // input registers
  logic                wr0_valid_q;
  logic [BANK_W-1:0]   wr0_bank_q;
  logic [INDEX_W-1:0]  wr0_index_q;
  logic [DATA_W-1:0]   wr0_data_q;
  logic [LINK_W-1:0]   wr0_link_q;
  logic                wr1_valid_q;
  logic [BANK_W-1:0]   wr1_bank_q;
  logic [INDEX_W-1:0]  wr1_index_q;
  logic [DATA_W-1:0]   wr1_data_q;
  logic [LINK_W-1:0]   wr1_link_q;
  logic [BANKS-1:0]    fp_req_q;
  logic                rd_valid_q;
  logic [ADDR_W-1:0]   rd_addr_q;
  logic                free_valid_q;
  logic [ADDR_W-1:0]   free_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      wr0_valid_q <= 1'b0;
      wr1_valid_q <= 1'b0;
      fp_req_q <= '0;
      rd_valid_q <= 1'b0;
      free_valid_q <= 1'b0;
    end
    else begin
      wr0_valid_q <= wr0_valid;
      wr1_valid_q <= wr1_valid;
      fp_req_q <= fp_req;
      rd_valid_q <= rd_valid;
      free_valid_q <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr0_bank_q <= wr0_bank;
    wr0_index_q <= wr0_index;
    wr0_data_q <= wr0_data;
    wr0_link_q <= wr0_link;
    wr1_bank_q <= wr1_bank;
    wr1_index_q <= wr1_index;
    wr1_data_q <= wr1_data;
    wr1_link_q <= wr1_link;
    rd_addr_q <= rd_addr;
    free_addr_q <= free_addr;
  end

  // banks
  logic [BANKS*DATA_W-1:0]  bank_data;
  logic [BANKS*LINK_W-1:0]  bank_link;
  logic [BANKS-1:0]         bank_allocated;
  logic [BANKS-1:0]         bank_ready;
  logic [BANKS*INDEX_W-1:0] bank_pop_index;
  logic [BANKS-1:0]         bank_fifo_write;
  logic [BANKS-1:0]         bank_grant;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int RESET_HELD = CACHE_RESET_POINTERS + ((bank < WRITE_PORTS) ? 1 : 0);

    imc_bnk_bank u_bank (
      .clk        (clk),
      .rst_n      (rst_n_q),
      .scan_en    (scan_en),
      .wr0_hit    (wr0_valid_q && wr0_bank_q == BANK_W'(bank)),
      .wr0_index  (wr0_index_q),
      .wr0_data   (wr0_data_q),
      .wr0_link   (wr0_link_q),
      .wr1_hit    (wr1_valid_q && wr1_bank_q == BANK_W'(bank)),
      .wr1_index  (wr1_index_q),
      .wr1_data   (wr1_data_q),
      .wr1_link   (wr1_link_q),
      .rd_hit     (rd_valid_q && rd_addr_q[ADDR_W-1:INDEX_W] == BANK_W'(bank)),
      .rd_index   (rd_addr_q[INDEX_W-1:0]),
      .rd_data    (bank_data[bank*DATA_W +: DATA_W]),
      .rd_link    (bank_link[bank*LINK_W +: LINK_W]),
      .crd_return (crd_return[bank])
    );

    imc_bnk_free_list #(
      .RESET_HELD (RESET_HELD)
    ) u_free_list (
      .clk        (clk),
      .rst_n      (rst_n_q),
      .free_hit   (free_valid_q && free_addr_q[ADDR_W-1:INDEX_W] == BANK_W'(bank)),
      .free_index (free_addr_q[INDEX_W-1:0]),
      .allocated  (bank_allocated[bank]),
      .request    (fp_req_q[bank]),
      .grant      (bank_grant[bank]),
      .ready      (bank_ready[bank]),
      .pop_index  (bank_pop_index[bank*INDEX_W +: INDEX_W]),
      .fifo_write (bank_fifo_write[bank])
    );
  end

  // free pointers and level
  imc_bnk_pointer #(
    .RESET_FREE (RESET_FREE)
  ) u_pointer (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .ready      (bank_ready),
    .pop_index  (bank_pop_index),
    .fifo_write (bank_fifo_write),
    .grant      (bank_grant),
    .fp_valid   (fp_valid),
    .fp_addr    (fp_addr),
    .fp_level   (fp_level)
  );

  // dropped frees
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      free_drop <= 1'b0;
    end
    else begin
      free_drop <= free_valid_q && !bank_allocated[free_addr_q[ADDR_W-1:INDEX_W]];
    end
  end

  // read port
  imc_bnk_read u_read (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .rd_valid      (rd_valid_q),
    .bank_data     (bank_data),
    .bank_link     (bank_link),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .rd_data_link  (rd_data_link)
  );

  // header bus stage
  imc_bnk_header u_header (
    .clk           (clk),
    .hdr_in_valid  (hdr_in_valid),
    .hdr_in_data   (hdr_in_data),
    .hdr_out_valid (hdr_out_valid),
    .hdr_out_data  (hdr_out_data)
  );

  // the reset registers start at random, so checks wait until rst_n_q has been low at two edges
  // in a row, by which time every partition has taken the reset
  logic reset_low = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= !rst_n_q;
    if (!rst_n_q && reset_low) reset_seen <= 1'b1;
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n_q || !reset_seen) !(wr0_valid_q && wr1_valid_q && wr0_bank_q == wr1_bank_q));

endmodule
