module imc_sch
  import imc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [3:0]                  scan_in,
  output logic [3:0]                  scan_out,

  // ingress cells from the top's south edge register
  input  logic [PORTS-1:0]            ing_valid,
  input  logic [PORTS-1:0]            ing_sop,
  input  logic [PORTS-1:0]            ing_eop,
  input  logic [PORTS*BYTES_W-1:0]    ing_bytes,
  input  logic [PORTS*DATA_W-1:0]     ing_data,
  input  logic [PORTS*QUEUE_W-1:0]    ing_queue,
  input  logic [PORTS-1:0]            ing_mirror,
  input  logic [PORTS*SESSION_W-1:0]  ing_session,

  // BNK 0
  output logic                        b0_wr0_valid,
  output logic [BANK_W-1:0]           b0_wr0_bank,
  output logic [INDEX_W-1:0]          b0_wr0_index,
  output logic [DATA_W-1:0]           b0_wr0_data,
  output logic [LINK_W-1:0]           b0_wr0_link,
  output logic                        b0_wr1_valid,
  output logic [BANK_W-1:0]           b0_wr1_bank,
  output logic [INDEX_W-1:0]          b0_wr1_index,
  output logic [DATA_W-1:0]           b0_wr1_data,
  output logic [LINK_W-1:0]           b0_wr1_link,
  output logic [BANKS-1:0]            b0_fp_req,
  input  logic [1:0]                  b0_fp_valid,
  input  logic [2*ADDR_W-1:0]         b0_fp_addr,
  input  logic [LEVEL_W-1:0]          b0_fp_level,
  input  logic [BANKS-1:0]            b0_crd_return,

  // BNK 1
  output logic                        b1_wr0_valid,
  output logic [BANK_W-1:0]           b1_wr0_bank,
  output logic [INDEX_W-1:0]          b1_wr0_index,
  output logic [DATA_W-1:0]           b1_wr0_data,
  output logic [LINK_W-1:0]           b1_wr0_link,
  output logic                        b1_wr1_valid,
  output logic [BANK_W-1:0]           b1_wr1_bank,
  output logic [INDEX_W-1:0]          b1_wr1_index,
  output logic [DATA_W-1:0]           b1_wr1_data,
  output logic [LINK_W-1:0]           b1_wr1_link,
  output logic [BANKS-1:0]            b1_fp_req,
  input  logic [1:0]                  b1_fp_valid,
  input  logic [2*ADDR_W-1:0]         b1_fp_addr,
  input  logic [LEVEL_W-1:0]          b1_fp_level,
  input  logic [BANKS-1:0]            b1_crd_return,

  // BNK 2
  output logic                        b2_wr0_valid,
  output logic [BANK_W-1:0]           b2_wr0_bank,
  output logic [INDEX_W-1:0]          b2_wr0_index,
  output logic [DATA_W-1:0]           b2_wr0_data,
  output logic [LINK_W-1:0]           b2_wr0_link,
  output logic                        b2_wr1_valid,
  output logic [BANK_W-1:0]           b2_wr1_bank,
  output logic [INDEX_W-1:0]          b2_wr1_index,
  output logic [DATA_W-1:0]           b2_wr1_data,
  output logic [LINK_W-1:0]           b2_wr1_link,
  output logic [BANKS-1:0]            b2_fp_req,
  input  logic [1:0]                  b2_fp_valid,
  input  logic [2*ADDR_W-1:0]         b2_fp_addr,
  input  logic [LEVEL_W-1:0]          b2_fp_level,
  input  logic [BANKS-1:0]            b2_crd_return,

  // BNK 3
  output logic                        b3_wr0_valid,
  output logic [BANK_W-1:0]           b3_wr0_bank,
  output logic [INDEX_W-1:0]          b3_wr0_index,
  output logic [DATA_W-1:0]           b3_wr0_data,
  output logic [LINK_W-1:0]           b3_wr0_link,
  output logic                        b3_wr1_valid,
  output logic [BANK_W-1:0]           b3_wr1_bank,
  output logic [INDEX_W-1:0]          b3_wr1_index,
  output logic [DATA_W-1:0]           b3_wr1_data,
  output logic [LINK_W-1:0]           b3_wr1_link,
  output logic [BANKS-1:0]            b3_fp_req,
  input  logic [1:0]                  b3_fp_valid,
  input  logic [2*ADDR_W-1:0]         b3_fp_addr,
  input  logic [LEVEL_W-1:0]          b3_fp_level,
  input  logic [BANKS-1:0]            b3_crd_return,

  // descriptors to the top's lane FIFOs, and their credits
  output logic [DSC_LANES-1:0]        dsc_valid,
  output logic [DSC_LANES*DSC_W-1:0]  dsc_data,
  input  logic [DSC_LANES-1:0]        dsc_credit,

  // counter events
  output logic [PORTS-1:0]            evt_admit,
  output logic [PORTS-1:0]            evt_drop,
  output logic [PORTS-1:0]            evt_orig_cell,
  output logic [PORTS-1:0]            evt_orig_trunc,
  output logic [PORTS-1:0]            evt_orig_full,
  output logic [PORTS-1:0]            evt_copy_start,
  output logic [PORTS-1:0]            evt_copy_skip,
  output logic [PORTS-1:0]            evt_copy_trunc,
  output logic [PORTS-1:0]            evt_copy_full,
  output logic [PORTS*SESSION_W-1:0]  evt_session,

  // register bus for the session table
  input  logic                        rb_valid,
  input  logic                        rb_we,
  input  logic [SESSION_W-1:0]        rb_addr,
  input  logic [REG_DATA_W-1:0]       rb_wdata,
  output logic                        rb_ack,
  output logic [REG_DATA_W-1:0]       rb_rdata
);

  // reset and edge registers
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  logic [PORTS-1:0]           cell_valid;
  logic [PORTS-1:0]           cell_sop;
  logic [PORTS-1:0]           cell_eop;
  logic [PORTS*BYTES_W-1:0]   cell_bytes;
  logic [PORTS*DATA_W-1:0]    cell_data;
  logic [PORTS*QUEUE_W-1:0]   cell_queue;
  logic [PORTS-1:0]           cell_mirror;
  logic [PORTS*SESSION_W-1:0] cell_session;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cell_valid <= '0;
      cell_sop <= '0;
      cell_eop <= '0;
      cell_bytes <= '0;
      cell_queue <= '0;
      cell_mirror <= '0;
      cell_session <= '0;
    end else begin
      cell_valid <= ing_valid;
      cell_sop <= ing_sop;
      cell_eop <= ing_eop;
      cell_bytes <= ing_bytes;
      cell_queue <= ing_queue;
      cell_mirror <= ing_mirror;
      cell_session <= ing_session;
    end
  end

  always_ff @(posedge clk) begin
    cell_data <= ing_data;
  end

  logic [BNKS*2-1:0]        fp_valid_in;
  logic [BNKS*2*ADDR_W-1:0] fp_addr_in;
  logic [BNKS*LEVEL_W-1:0]  fp_level_in;
  logic [BNKS*BANKS-1:0]    crd_return_in;
  logic [BNKS*2-1:0]        fp_valid_q;
  logic [BNKS*2*ADDR_W-1:0] fp_addr_q;
  logic [BNKS*LEVEL_W-1:0]  fp_level_q;

  assign fp_valid_in = {b3_fp_valid, b2_fp_valid, b1_fp_valid, b0_fp_valid};
  assign fp_addr_in = {b3_fp_addr, b2_fp_addr, b1_fp_addr, b0_fp_addr};
  assign fp_level_in = {b3_fp_level, b2_fp_level, b1_fp_level, b0_fp_level};
  assign crd_return_in = {b3_crd_return, b2_crd_return, b1_crd_return, b0_crd_return};

  // cell data waits one cycle for the intake stage of its port
  logic [PORTS*DATA_W-1:0] take_data;

  for (genvar p = 0; p < PORTS; p++) begin : g_take
    logic              gated_clk;
    logic [DATA_W-1:0] data;

    imc_clock_gate u_gate (
      .clk         (clk),
      .enable      (cell_valid[p]),
      .test_enable (scan_en),
      .rst_n       (rst_q),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= cell_data[p*DATA_W +: DATA_W];
    end

    assign take_data[p*DATA_W +: DATA_W] = data;
  end

  logic [DSC_LANES-1:0]  dsc_credit_q;
  logic                  rb_valid_q;
  logic                  rb_we_q;
  logic [SESSION_W-1:0]  rb_addr_q;
  logic [REG_DATA_W-1:0] rb_wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      fp_valid_q <= '0;
      fp_addr_q <= '0;
      fp_level_q <= '0;
      dsc_credit_q <= '0;
      rb_valid_q <= 1'b0;
      rb_we_q <= 1'b0;
      rb_addr_q <= '0;
      rb_wdata_q <= '0;
    end else begin
      fp_valid_q <= fp_valid_in;
      fp_addr_q <= fp_addr_in;
      fp_level_q <= fp_level_in;
      dsc_credit_q <= dsc_credit;
      rb_valid_q <= rb_valid;
      rb_we_q <= rb_we;
      rb_addr_q <= rb_addr;
      rb_wdata_q <= rb_wdata;
    end
  end

  // session table
  logic [SESSIONS-1:0]             copy_enable;
  logic [SESSIONS*QUEUE_W-1:0]     copy_queue;
  logic [SESSIONS*PKT_BYTES_W-1:0] copy_length;

  imc_sch_session u_session (
    .clk         (clk),
    .rst_n       (rst_q),
    .rb_valid    (rb_valid_q),
    .rb_we       (rb_we_q),
    .rb_addr     (rb_addr_q),
    .rb_wdata    (rb_wdata_q),
    .rb_ack      (rb_ack),
    .rb_rdata    (rb_rdata),
    .copy_enable (copy_enable),
    .copy_queue  (copy_queue),
    .copy_length (copy_length)
  );

  // credits and pointer caches
  // credit returns skip the edge registers to take a round off the credit loop, so their paths run
  // from the pins into the bank tables
  logic [15:0]           take;
  logic [47:0]           credit;
  logic [47:0]           table_credit;
  logic [15:0]           table_orig;
  logic [15:0]           table_spare;
  logic [15:0]           empty;
  logic [16*INDEX_W-1:0] head;
  logic [15:0]           head_parity;
  logic [15:0]           fp_req;

  for (genvar k = 0; k < BNKS; k++) begin : g_bnk
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      imc_sch_bank #(
        .BNK  (k),
        .BANK (b)
      ) u_bank (
        .clk          (clk),
        .rst_n        (rst_q),
        .crd_return   (crd_return_in[4*k + b]),
        .fp_valid     (fp_valid_q[2*k +: 2]),
        .fp_addr      (fp_addr_q[2*ADDR_W*k +: 2*ADDR_W]),
        .take         (take[4*k + b]),
        .credit       (credit[3*(4*k + b) +: 3]),
        .table_credit (table_credit[3*(4*k + b) +: 3]),
        .table_orig   (table_orig[4*k + b]),
        .table_spare  (table_spare[4*k + b]),
        .empty        (empty[4*k + b]),
        .head         (head[INDEX_W*(4*k + b) +: INDEX_W]),
        .head_parity  (head_parity[4*k + b]),
        .fp_req       (fp_req[4*k + b])
      );
    end
  end

  assign b0_fp_req = fp_req[3:0];
  assign b1_fp_req = fp_req[7:4];
  assign b2_fp_req = fp_req[11:8];
  assign b3_fp_req = fp_req[15:12];

  // an early end is a buffer-full end when no BNK and no cache has a free cell
  logic buffer_full;

  assign buffer_full = (fp_level_q == '0) && (empty == '1);

  // scheduler
  logic [PORTS-1:0]      copy_ask;
  logic [PORTS-1:0]      opening;
  logic [PORTS-1:0]      going;
  logic [7:0]            write;
  logic [7:0]            cont;
  logic [7:0]            busy;
  logic [7:0]            has_ptr;
  logic [8*PTR_W-1:0]    chain_ptr;
  logic [7:0]            fail;
  logic [7:0]            slot_write;
  logic [63:0]           slot_owner;
  logic [8*BANK_W-1:0]   slot_bank;
  logic [8*INDEX_W-1:0]  slot_index;
  logic [8*PTR_W-1:0]    slot_next;
  logic [7:0]            slot_next_parity;
  logic [7:0]            slot_early;

  imc_sch_alloc u_alloc (
    .clk              (clk),
    .rst_n            (rst_q),
    .write            (write),
    .cont             (cont),
    .busy             (busy),
    .ask              (copy_ask),
    .opening          (opening),
    .going            (going),
    .credit           (credit),
    .head             (head),
    .head_parity      (head_parity),
    .empty            (empty),
    .level            (fp_level_q),
    .table_orig       (table_orig),
    .table_spare      (table_spare),
    .table_credit     (table_credit),
    .take             (take),
    .has_ptr          (has_ptr),
    .chain_ptr        (chain_ptr),
    .fail             (fail),
    .slot_write       (slot_write),
    .slot_owner       (slot_owner),
    .slot_bank        (slot_bank),
    .slot_index       (slot_index),
    .slot_next        (slot_next),
    .slot_next_parity (slot_next_parity),
    .slot_early       (slot_early)
  );

  // intake and chain builders
  logic [PORTS-1:0]       orig_ready;
  logic [PORTS-1:0]       copy_grant;
  logic [PORTS-1:0]       orig_admit;
  logic [8*BYTES_W-1:0]   chain_bytes;
  logic [7:0]             chain_start;
  logic [7:0]             chain_last;
  logic [PORTS-1:0]       orig_dsc_valid;
  logic [PORTS*DSC_W-1:0] orig_dsc;
  logic [PORTS-1:0]       copy_dsc_valid;
  logic [PORTS*DSC_W-1:0] copy_dsc;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    imc_sch_port #(
      .PORT (p)
    ) u_port (
      .clk            (clk),
      .rst_n          (rst_q),
      .cell_valid     (cell_valid[p]),
      .cell_sop       (cell_sop[p]),
      .cell_eop       (cell_eop[p]),
      .cell_bytes     (cell_bytes[p*BYTES_W +: BYTES_W]),
      .cell_queue     (cell_queue[p*QUEUE_W +: QUEUE_W]),
      .cell_mirror    (cell_mirror[p]),
      .cell_session   (cell_session[p*SESSION_W +: SESSION_W]),
      .copy_enable    (copy_enable),
      .copy_queue     (copy_queue),
      .copy_length    (copy_length),
      .orig_has_ptr   (has_ptr[p]),
      .orig_ptr       (chain_ptr[p*PTR_W +: PTR_W]),
      .copy_has_ptr   (has_ptr[4 + p]),
      .copy_ptr       (chain_ptr[(4 + p)*PTR_W +: PTR_W]),
      .lane_ready     (orig_ready[p]),
      .copy_ask       (copy_ask[p]),
      .opening        (opening[p]),
      .going          (going[p]),
      .copy_grant     (copy_grant[p]),
      .orig_write     (write[p]),
      .orig_cont      (cont[p]),
      .copy_write     (write[4 + p]),
      .copy_cont      (cont[4 + p]),
      .orig_busy      (busy[p]),
      .copy_busy      (busy[4 + p]),
      .orig_fail      (fail[p]),
      .copy_fail      (fail[4 + p]),
      .buffer_full    (buffer_full),
      .orig_bytes     (chain_bytes[p*BYTES_W +: BYTES_W]),
      .orig_start     (chain_start[p]),
      .orig_last      (chain_last[p]),
      .copy_bytes     (chain_bytes[(4 + p)*BYTES_W +: BYTES_W]),
      .copy_start     (chain_start[4 + p]),
      .copy_last      (chain_last[4 + p]),
      .orig_dsc_valid (orig_dsc_valid[p]),
      .orig_dsc       (orig_dsc[p*DSC_W +: DSC_W]),
      .copy_dsc_valid (copy_dsc_valid[p]),
      .copy_dsc       (copy_dsc[p*DSC_W +: DSC_W]),
      .evt_admit      (evt_admit[p]),
      .evt_drop       (evt_drop[p]),
      .evt_orig_cell  (evt_orig_cell[p]),
      .evt_orig_trunc (evt_orig_trunc[p]),
      .evt_orig_full  (evt_orig_full[p]),
      .evt_copy_start (evt_copy_start[p]),
      .evt_copy_skip  (evt_copy_skip[p]),
      .evt_copy_trunc (evt_copy_trunc[p]),
      .evt_copy_full  (evt_copy_full[p]),
      .evt_session    (evt_session[p*SESSION_W +: SESSION_W])
    );

    assign orig_admit[p] = write[p] && chain_start[p];
  end

  // descriptor lanes
  imc_sch_descriptor u_descriptor (
    .clk           (clk),
    .rst_n         (rst_q),
    .credit_return (dsc_credit_q),
    .orig_admit    (orig_admit),
    .orig_ready    (orig_ready),
    .copy_ask      (copy_ask),
    .copy_grant    (copy_grant),
    .copy_start    (chain_start[7:4]),
    .orig_valid    (orig_dsc_valid),
    .orig_dsc      (orig_dsc),
    .copy_valid    (copy_dsc_valid),
    .copy_dsc      (copy_dsc),
    .dsc_valid     (dsc_valid),
    .dsc_data      (dsc_data)
  );

  // write slots
  logic [7:0]            wr_valid;
  logic [8*BANK_W-1:0]   wr_bank;
  logic [8*INDEX_W-1:0]  wr_index;
  logic [8*DATA_W-1:0]   wr_data;
  logic [8*LINK_W-1:0]   wr_link;

  for (genvar s = 0; s < 8; s++) begin : g_slot
    imc_sch_write u_write (
      .clk         (clk),
      .rst_n       (rst_q),
      .scan_en     (scan_en),
      .write       (slot_write[s]),
      .owner       (slot_owner[8*s +: 8]),
      .bank        (slot_bank[s*BANK_W +: BANK_W]),
      .index       (slot_index[s*INDEX_W +: INDEX_W]),
      .next        (slot_next[s*PTR_W +: PTR_W]),
      .next_parity (slot_next_parity[s]),
      .early       (slot_early[s]),
      .cell_data   (take_data),
      .chain_bytes (chain_bytes),
      .chain_start (chain_start),
      .chain_last  (chain_last),
      .wr_valid    (wr_valid[s]),
      .wr_bank     (wr_bank[s*BANK_W +: BANK_W]),
      .wr_index    (wr_index[s*INDEX_W +: INDEX_W]),
      .wr_data     (wr_data[s*DATA_W +: DATA_W]),
      .wr_link     (wr_link[s*LINK_W +: LINK_W])
    );
  end

  assign b0_wr0_valid = wr_valid[0];
  assign b0_wr0_bank = wr_bank[0*BANK_W +: BANK_W];
  assign b0_wr0_index = wr_index[0*INDEX_W +: INDEX_W];
  assign b0_wr0_data = wr_data[0*DATA_W +: DATA_W];
  assign b0_wr0_link = wr_link[0*LINK_W +: LINK_W];
  assign b0_wr1_valid = wr_valid[1];
  assign b0_wr1_bank = wr_bank[1*BANK_W +: BANK_W];
  assign b0_wr1_index = wr_index[1*INDEX_W +: INDEX_W];
  assign b0_wr1_data = wr_data[1*DATA_W +: DATA_W];
  assign b0_wr1_link = wr_link[1*LINK_W +: LINK_W];
  assign b1_wr0_valid = wr_valid[2];
  assign b1_wr0_bank = wr_bank[2*BANK_W +: BANK_W];
  assign b1_wr0_index = wr_index[2*INDEX_W +: INDEX_W];
  assign b1_wr0_data = wr_data[2*DATA_W +: DATA_W];
  assign b1_wr0_link = wr_link[2*LINK_W +: LINK_W];
  assign b1_wr1_valid = wr_valid[3];
  assign b1_wr1_bank = wr_bank[3*BANK_W +: BANK_W];
  assign b1_wr1_index = wr_index[3*INDEX_W +: INDEX_W];
  assign b1_wr1_data = wr_data[3*DATA_W +: DATA_W];
  assign b1_wr1_link = wr_link[3*LINK_W +: LINK_W];
  assign b2_wr0_valid = wr_valid[4];
  assign b2_wr0_bank = wr_bank[4*BANK_W +: BANK_W];
  assign b2_wr0_index = wr_index[4*INDEX_W +: INDEX_W];
  assign b2_wr0_data = wr_data[4*DATA_W +: DATA_W];
  assign b2_wr0_link = wr_link[4*LINK_W +: LINK_W];
  assign b2_wr1_valid = wr_valid[5];
  assign b2_wr1_bank = wr_bank[5*BANK_W +: BANK_W];
  assign b2_wr1_index = wr_index[5*INDEX_W +: INDEX_W];
  assign b2_wr1_data = wr_data[5*DATA_W +: DATA_W];
  assign b2_wr1_link = wr_link[5*LINK_W +: LINK_W];
  assign b3_wr0_valid = wr_valid[6];
  assign b3_wr0_bank = wr_bank[6*BANK_W +: BANK_W];
  assign b3_wr0_index = wr_index[6*INDEX_W +: INDEX_W];
  assign b3_wr0_data = wr_data[6*DATA_W +: DATA_W];
  assign b3_wr0_link = wr_link[6*LINK_W +: LINK_W];
  assign b3_wr1_valid = wr_valid[7];
  assign b3_wr1_bank = wr_bank[7*BANK_W +: BANK_W];
  assign b3_wr1_index = wr_index[7*INDEX_W +: INDEX_W];
  assign b3_wr1_data = wr_data[7*DATA_W +: DATA_W];
  assign b3_wr1_link = wr_link[7*LINK_W +: LINK_W];

  // the reset registers start at random, so checks wait until rst_q has been low at two edges
  // in a row, by which time every partition has taken the reset
  logic reset_low = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= !rst_q;
    if (!rst_q && reset_low) reset_seen <= 1'b1;
  end

  // every bank write through one BNK port, and the two ports of a BNK in different banks
  for (genvar k = 0; k < BNKS; k++) begin : g_write_check
    two_banks_per_bnk: assert property (@(posedge clk) disable iff (!rst_q || !reset_seen)
      !(wr_valid[2*k] && wr_valid[2*k+1] && wr_bank[2*k*BANK_W +: BANK_W] == wr_bank[(2*k+1)*BANK_W +: BANK_W]));
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
