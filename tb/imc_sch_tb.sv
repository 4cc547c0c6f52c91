module imc_sch_tb;
  import imc_pkg::*;

  localparam int HANDED = 1;
  localparam int WRITTEN = 2;
  localparam int HISTORY = 8;
  localparam int MAX_LENGTH = 16383;

  typedef struct packed {
    logic                 valid;
    logic                 sop;
    logic                 eop;
    logic [BYTES_W-1:0]   bytes;
    logic                 mirror;
    logic [SESSION_W-1:0] session;
    logic [15:0]          serial;
    logic [7:0]           index;
  } cell_t;

  typedef struct {
    int at;
    int slot;
    int chain;
    int serial;
    int index;
    int ptr;
    int next;
    bit last;
    bit trunc;
  } write_t;

  logic clk;
  logic rst_n;
  real  period_ns;
  int   edge_count = 0;
  int   cycle = 0;

  // ports of SCH
  logic [3:0]                  scan_out;
  logic [PORTS-1:0]            ing_valid;
  logic [PORTS-1:0]            ing_sop;
  logic [PORTS-1:0]            ing_eop;
  logic [PORTS*BYTES_W-1:0]    ing_bytes;
  logic [PORTS*DATA_W-1:0]     ing_data;
  logic [PORTS*QUEUE_W-1:0]    ing_queue;
  logic [PORTS-1:0]            ing_mirror;
  logic [PORTS*SESSION_W-1:0]  ing_session;

  logic [7:0]                  wr_valid;
  logic [7:0][BANK_W-1:0]      wr_bank;
  logic [7:0][INDEX_W-1:0]     wr_index;
  logic [7:0][DATA_W-1:0]      wr_data;
  logic [7:0][LINK_W-1:0]      wr_link;
  logic [BNKS-1:0][BANKS-1:0]  fp_req;
  logic [BNKS-1:0][1:0]        fp_valid;
  logic [BNKS-1:0][2*ADDR_W-1:0] fp_addr;
  logic [BNKS-1:0][LEVEL_W-1:0]  fp_level;
  logic [BNKS-1:0][BANKS-1:0]  crd_return;

  logic [DSC_LANES-1:0]        dsc_valid;
  logic [DSC_LANES*DSC_W-1:0]  dsc_data;
  logic [DSC_LANES-1:0]        dsc_credit;

  logic [PORTS-1:0]            evt_admit;
  logic [PORTS-1:0]            evt_drop;
  logic [PORTS-1:0]            evt_orig_cell;
  logic [PORTS-1:0]            evt_orig_trunc;
  logic [PORTS-1:0]            evt_orig_full;
  logic [PORTS-1:0]            evt_copy_start;
  logic [PORTS-1:0]            evt_copy_skip;
  logic [PORTS-1:0]            evt_copy_trunc;
  logic [PORTS-1:0]            evt_copy_full;
  logic [PORTS*SESSION_W-1:0]  evt_session;

  logic                        rb_valid;
  logic                        rb_we;
  logic [SESSION_W-1:0]        rb_addr;
  logic [REG_DATA_W-1:0]       rb_wdata;
  logic                        rb_ack;
  logic [REG_DATA_W-1:0]       rb_rdata;

  imc_sch dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'b0000),
    .scan_out       (scan_out),
    .ing_valid      (ing_valid),
    .ing_sop        (ing_sop),
    .ing_eop        (ing_eop),
    .ing_bytes      (ing_bytes),
    .ing_data       (ing_data),
    .ing_queue      (ing_queue),
    .ing_mirror     (ing_mirror),
    .ing_session    (ing_session),
    .b0_wr0_valid   (wr_valid[0]),
    .b0_wr0_bank    (wr_bank[0]),
    .b0_wr0_index   (wr_index[0]),
    .b0_wr0_data    (wr_data[0]),
    .b0_wr0_link    (wr_link[0]),
    .b0_wr1_valid   (wr_valid[1]),
    .b0_wr1_bank    (wr_bank[1]),
    .b0_wr1_index   (wr_index[1]),
    .b0_wr1_data    (wr_data[1]),
    .b0_wr1_link    (wr_link[1]),
    .b0_fp_req      (fp_req[0]),
    .b0_fp_valid    (fp_valid[0]),
    .b0_fp_addr     (fp_addr[0]),
    .b0_fp_level    (fp_level[0]),
    .b0_crd_return  (crd_return[0]),
    .b1_wr0_valid   (wr_valid[2]),
    .b1_wr0_bank    (wr_bank[2]),
    .b1_wr0_index   (wr_index[2]),
    .b1_wr0_data    (wr_data[2]),
    .b1_wr0_link    (wr_link[2]),
    .b1_wr1_valid   (wr_valid[3]),
    .b1_wr1_bank    (wr_bank[3]),
    .b1_wr1_index   (wr_index[3]),
    .b1_wr1_data    (wr_data[3]),
    .b1_wr1_link    (wr_link[3]),
    .b1_fp_req      (fp_req[1]),
    .b1_fp_valid    (fp_valid[1]),
    .b1_fp_addr     (fp_addr[1]),
    .b1_fp_level    (fp_level[1]),
    .b1_crd_return  (crd_return[1]),
    .b2_wr0_valid   (wr_valid[4]),
    .b2_wr0_bank    (wr_bank[4]),
    .b2_wr0_index   (wr_index[4]),
    .b2_wr0_data    (wr_data[4]),
    .b2_wr0_link    (wr_link[4]),
    .b2_wr1_valid   (wr_valid[5]),
    .b2_wr1_bank    (wr_bank[5]),
    .b2_wr1_index   (wr_index[5]),
    .b2_wr1_data    (wr_data[5]),
    .b2_wr1_link    (wr_link[5]),
    .b2_fp_req      (fp_req[2]),
    .b2_fp_valid    (fp_valid[2]),
    .b2_fp_addr     (fp_addr[2]),
    .b2_fp_level    (fp_level[2]),
    .b2_crd_return  (crd_return[2]),
    .b3_wr0_valid   (wr_valid[6]),
    .b3_wr0_bank    (wr_bank[6]),
    .b3_wr0_index   (wr_index[6]),
    .b3_wr0_data    (wr_data[6]),
    .b3_wr0_link    (wr_link[6]),
    .b3_wr1_valid   (wr_valid[7]),
    .b3_wr1_bank    (wr_bank[7]),
    .b3_wr1_index   (wr_index[7]),
    .b3_wr1_data    (wr_data[7]),
    .b3_wr1_link    (wr_link[7]),
    .b3_fp_req      (fp_req[3]),
    .b3_fp_valid    (fp_valid[3]),
    .b3_fp_addr     (fp_addr[3]),
    .b3_fp_level    (fp_level[3]),
    .b3_crd_return  (crd_return[3]),
    .dsc_valid      (dsc_valid),
    .dsc_data       (dsc_data),
    .dsc_credit     (dsc_credit),
    .evt_admit      (evt_admit),
    .evt_drop       (evt_drop),
    .evt_orig_cell  (evt_orig_cell),
    .evt_orig_trunc (evt_orig_trunc),
    .evt_orig_full  (evt_orig_full),
    .evt_copy_start (evt_copy_start),
    .evt_copy_skip  (evt_copy_skip),
    .evt_copy_trunc (evt_copy_trunc),
    .evt_copy_full  (evt_copy_full),
    .evt_session    (evt_session),
    .rb_valid       (rb_valid),
    .rb_we          (rb_we),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_ack         (rb_ack),
    .rb_rdata       (rb_rdata)
  );

  string test;
  int errors = 0;
  int watchdog_cycles = 20000;
  bit running;
  bit trace = 0;
  int seed;
  logic [31:0] rng;

  // ingress
  cell_t cell_queue [PORTS][$];
  int serial [PORTS];
  bit flood [PORTS];
  int flood_session;

  // BNK side: pointer supply, credits and free levels
  bit supply [BNKS][BANKS];
  int spare [BNKS][BANKS];
  bit hold_credit [BNKS][BANKS];
  int passed_credits [BNKS][BANKS];
  int credits [BNKS][BANKS];
  int requested [BNKS][BANKS];
  int next_index [BNKS][BANKS];
  int owed [BNKS][BANKS];
  int returning [BNKS][BANKS];
  int status [1 << PTR_W];
  int level [BNKS];
  int pushed [BNKS][BANKS][HISTORY];
  int level_zero [HISTORY];
  int took_at [BNKS][BANKS];

  // descriptor lanes
  bit hold_lane [DSC_LANES];
  int lane_owed [DSC_LANES];

  // cache fill as SCH holds it at the round that ends at the current edge
  int fill [BNKS][BANKS];

  // chains, c < 4 the original of port c
  bit          expect_valid [8];
  logic [11:0] expect_ptr [8];
  int          expect_serial [8];
  int          expect_index [8];

  // what the runs look at
  int last_slot [8];
  int last_ptr [8];
  int last_next [8];
  int writes_of [8];
  int orig_truncs [PORTS];
  write_t write_log [$];
  int copy_starts [PORTS];
  int copy_skips [PORTS];
  int drops [PORTS];
  int early_ends = 0;
  int full_ends = 0;
  int lone_cache_ends = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 30) $display("ERROR edge %0d: %s", edge_count, msg);
  endfunction

  function automatic logic [31:0] rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int pick(int lo, int hi);
    return lo + int'(rnd() % 32'(hi - lo + 1));
  endfunction

  function automatic logic [31:0] tag(int p, int ser, int k);
    return {8'(p), 16'(ser), 8'(k)};
  endfunction

  function automatic logic [DATA_W-1:0] cell_data(int p, int ser, int k);
    logic [DATA_W-1:0] d;
    for (int w = 0; w < 8; w++) d[32*w +: 32] = tag(p, ser, k) ^ (32'(w) * 32'h9e37_79b9);
    return d;
  endfunction

  function automatic void push_cell(int p, bit sop, bit eop, int byte_count, bit mirror, int session, int k);
    cell_t c;
    c.valid = 1;
    c.sop = sop;
    c.eop = eop;
    c.bytes = BYTES_W'(byte_count);
    c.mirror = mirror;
    c.session = SESSION_W'(session);
    c.serial = 16'(serial[p]);
    c.index = 8'(k);
    cell_queue[p].push_back(c);
  endfunction

  function automatic void push_packet(int p, int cells, bit mirror, int session);
    for (int k = 0; k < cells; k++) push_cell(p, k == 0, k == cells - 1, (k == cells - 1) ? 20 : CELL_BYTES, mirror, session, k);
    serial[p]++;
  endfunction

  function automatic void push_spaced(int p, int cells, int gap);
    for (int k = 0; k < cells; k++) begin
      push_cell(p, k == 0, k == cells - 1, (k == cells - 1) ? 20 : CELL_BYTES, 0, 0, k);
      push_gap(p, gap);
    end
    serial[p]++;
  endfunction

  function automatic void push_gap(int p, int n);
    cell_t c;
    c = '0;
    for (int k = 0; k < n; k++) cell_queue[p].push_back(c);
  endfunction

  function automatic logic [11:0] pointer(int k, int b, int i);
    return {2'(k), 2'(b), 8'(i)};
  endfunction

  // reset state of the buffer as the specification gives it
  function automatic void clear_state();
    for (int a = 0; a < (1 << PTR_W); a++) status[a] = 0;
    for (int k = 0; k < BNKS; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        requested[k][b] = 0;
        owed[k][b] = 0;
        returning[k][b] = 0;
        fill[k][b] = 4;
        credits[k][b] = (b < 2) ? WR_STAGE_DEPTH - 1 : WR_STAGE_DEPTH;
        next_index[k][b] = (b < 2) ? 5 : 4;
        for (int i = 0; i < 4; i++) status[pointer(k, b, ((b < 2) ? 1 : 0) + i)] = HANDED;
        for (int h = 0; h < HISTORY; h++) pushed[k][b][h] = 0;
      end
      status[pointer(k, 0, 0)] = HANDED;
      status[pointer(k, 1, 0)] = HANDED;
    end
    for (int h = 0; h < HISTORY; h++) level_zero[h] = 0;
    for (int c = 0; c < 8; c++) begin
      expect_valid[c] = 0;
      last_slot[c] = -1;
      last_ptr[c] = -1;
      last_next[c] = -1;
      writes_of[c] = 0;
    end
    for (int l = 0; l < DSC_LANES; l++) lane_owed[l] = 0;
  endfunction

  // write ports
  function automatic void observe_writes();
    bit seen [8];
    for (int c = 0; c < 8; c++) seen[c] = 0;
    for (int s = 0; s < 8; s++) begin
      logic [11:0] ptr;
      logic [11:0] next;
      logic [31:0] t;
      logic [LINK_W-1:0] link;
      int p;
      int c;
      int ser;
      int k;
      string where;
      if (!wr_valid[s]) continue;
      link = wr_link[s];
      ptr = pointer(s / 2, wr_bank[s], wr_index[s]);
      t = wr_data[s][31:0];
      p = t[31:24];
      ser = t[23:8];
      k = t[7:0];
      if (t[31:24] > 3) begin
        fail($sformatf("slot %0d at %03h: data is no cell of any port", s, ptr));
        continue;
      end
      c = p + (link[LINK_COPY] ? 4 : 0);
      next = link[LINK_NEXT_LSB +: PTR_W];
      where = $sformatf("slot %0d chain %0d cell %0d.%0d at %03h", s, c, ser, k, ptr);
      if (wr_data[s] != cell_data(p, ser, k)) fail($sformatf("%s: data is no cell of port %0d", where, p));
      if (^link != 1'b0) fail($sformatf("%s: link %h has bad parity", where, link));
      if (seen[c]) fail($sformatf("%s: chain writes twice in one cycle", where));
      seen[c] = 1;
      if (status[ptr] != HANDED) fail($sformatf("%s: pointer %s", where, status[ptr] == WRITTEN ? "written twice" : "never handed out"));
      status[ptr] = WRITTEN;
      if (link[LINK_START]) begin
        if (expect_valid[c]) fail($sformatf("%s: new packet before the last one ended", where));
        if (k != 0) fail($sformatf("%s: start flag on a later cell", where));
      end else begin
        if (!expect_valid[c]) fail($sformatf("%s: cell outside a packet", where));
        else if (ptr != expect_ptr[c]) fail($sformatf("%s: expected at %03h, the next pointer of the cell before", where, expect_ptr[c]));
        else if (ser != expect_serial[c] || k != expect_index[c]) fail($sformatf("%s: expected cell %0d.%0d", where, expect_serial[c], expect_index[c]));
      end
      if (!link[LINK_END]) begin
        if (status[next] != HANDED) fail($sformatf("%s: next pointer %03h is not a free pointer", where, next));
        expect_valid[c] = 1;
        expect_ptr[c] = next;
        expect_serial[c] = ser;
        expect_index[c] = k + 1;
      end else begin
        if (next != 0 && status[next] != HANDED) fail($sformatf("%s: next pointer %03h of a last cell is not a free pointer", where, next));
        expect_valid[c] = 0;
      end
      if (trace) $display("WRITE %0d %s next %03h end %0b trunc %0b fills %p", edge_count, where, next, link[LINK_END], link[LINK_TRUNC], fill);
      last_slot[c] = s;
      last_ptr[c] = ptr;
      last_next[c] = next;
      write_log.push_back('{edge_count, s, c, ser, k, int'(ptr), int'(next), link[LINK_END], link[LINK_TRUNC]});
      writes_of[c]++;
    end
  endfunction

  // an early end is a buffer-full end exactly when every level is 0 and every cache is empty
  function automatic void observe_ends();
    bit any_cache;
    bit only_lone;
    bit want_full;
    any_cache = 0;
    only_lone = 1;
    for (int k = 0; k < BNKS; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (fill[k][b] < 0 || fill[k][b] > 4) fail($sformatf("cache of BNK %0d bank %0d tracked at %0d pointers", k, b, fill[k][b]));
        if (fill[k][b] != 0) begin
          any_cache = 1;
          if (k != 0 || b != 3) only_lone = 0;
        end
      end
    end
    want_full = level_zero[2] && !any_cache;
    for (int p = 0; p < PORTS; p++) begin
      for (int copy = 0; copy < 2; copy++) begin
        bit trunc;
        bit full;
        trunc = copy ? evt_copy_trunc[p] : evt_orig_trunc[p];
        full = copy ? evt_copy_full[p] : evt_orig_full[p];
        if (!trunc && !full) continue;
        early_ends++;
        if (full) full_ends++;
        if (level_zero[2] && any_cache && only_lone) lone_cache_ends++;
        if (trunc == full || full != want_full) begin
          string chain;
          string cause;
          string levels;
          string caches;
          chain = copy ? "copy" : "original";
          cause = (trunc && full) ? "both causes" : full ? "buffer full" : "conflict truncation";
          levels = level_zero[2] ? "0" : "above 0";
          caches = any_cache ? "a cache holding pointers" : "every cache empty";
          fail($sformatf("port %0d %s ended as %s with levels %s and %s", p, chain, cause, levels, caches));
        end
      end
    end
  endfunction

  function automatic void observe_events();
    for (int p = 0; p < PORTS; p++) begin
      if (evt_copy_start[p]) copy_starts[p]++;
      if (evt_copy_skip[p]) copy_skips[p]++;
      if (evt_drop[p]) drops[p]++;
      if (evt_orig_trunc[p] || evt_orig_full[p]) orig_truncs[p]++;
    end
  endfunction

  // pointer requests and fills: a take shows as fp_req two edges later, a fill counts once SCH has registered it
  function automatic void bnk_side();
    for (int k = 0; k < BNKS; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (fp_req[k][b]) begin
          took_at[k][b] = edge_count;
          requested[k][b]++;
          fill[k][b]--;
          credits[k][b]--;
        end
        fill[k][b] += pushed[k][b][2];
        for (int h = HISTORY - 1; h > 0; h--) pushed[k][b][h] = pushed[k][b][h-1];
        pushed[k][b][0] = 0;
      end
    end
    for (int s = 0; s < 8; s++) begin
      if (wr_valid[s]) returning[s/2][wr_bank[s]]++;
    end
    for (int k = 0; k < BNKS; k++) begin
      int lane;
      fp_valid[k] = '0;
      fp_addr[k] = '0;
      lane = 0;
      for (int b = 0; b < BANKS; b++) begin
        crd_return[k][b] = owed[k][b] > 0 && (!hold_credit[k][b] || passed_credits[k][b] > 0);
        if (crd_return[k][b]) begin
          owed[k][b]--;
          credits[k][b]++;
          if (hold_credit[k][b]) passed_credits[k][b]--;
        end
        owed[k][b] += returning[k][b];
        returning[k][b] = 0;
        if (lane < 2 && (supply[k][b] || spare[k][b] > 0) && requested[k][b] > 0) begin
          logic [11:0] ptr;
          if (!supply[k][b]) spare[k][b]--;
          ptr = pointer(k, b, next_index[k][b]);
          if (status[ptr] != 0) fail($sformatf("BNK %0d bank %0d has no fresh index left", k, b));
          status[ptr] = HANDED;
          fp_valid[k][lane] = 1;
          fp_addr[k][ADDR_W*lane +: ADDR_W] = {2'(b), 8'(next_index[k][b])};
          next_index[k][b]++;
          requested[k][b]--;
          pushed[k][b][0] = 1;
          lane++;
        end
      end
      fp_level[k] = LEVEL_W'(level[k]);
    end
    for (int h = HISTORY - 1; h > 0; h--) level_zero[h] = level_zero[h-1];
    level_zero[0] = (level[0] == 0 && level[1] == 0 && level[2] == 0 && level[3] == 0);
  endfunction

  function automatic void lanes();
    for (int l = 0; l < DSC_LANES; l++) begin
      dsc_credit[l] = lane_owed[l] > 0 && !hold_lane[l];
      if (dsc_credit[l]) lane_owed[l]--;
      if (dsc_valid[l]) lane_owed[l]++;
    end
  endfunction

  function automatic void drive_ingress();
    for (int p = 0; p < PORTS; p++) begin
      cell_t c;
      c = '0;
      if (cell_queue[p].size() != 0) begin
        c = cell_queue[p][0];
        cell_queue[p].delete(0);
      end else if (flood[p]) begin
        c.valid = 1;
        c.sop = 1;
        c.eop = 1;
        c.bytes = 24;
        c.mirror = 1;
        c.session = SESSION_W'(flood_session);
        c.serial = 16'(serial[p]);
        serial[p]++;
      end
      ing_valid[p] = c.valid;
      ing_sop[p] = c.sop;
      ing_eop[p] = c.eop;
      ing_bytes[p*BYTES_W +: BYTES_W] = c.bytes;
      ing_queue[p*QUEUE_W +: QUEUE_W] = QUEUE_W'(p);
      ing_mirror[p] = c.mirror;
      ing_session[p*SESSION_W +: SESSION_W] = c.session;
      ing_data[p*DATA_W +: DATA_W] = cell_data(p, c.serial, c.index);
    end
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog at cycle %0d", cycle);
      $display("BENCH FAIL test=%s watchdog", test);
      $finish;
    end
    if (running) begin
      bnk_side();
      observe_writes();
      observe_ends();
      observe_events();
      lanes();
      drive_ingress();
    end
  end

  initial begin
    real low_ns;
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #((period_ns - low_ns) * 1ns);
      clk = 1;
      #(low_ns * 1ns);
      clk = 0;
    end
  end

  task automatic run_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_queues_empty(int limit);
    int start;
    start = cycle;
    while (cell_queue[0].size() + cell_queue[1].size() + cell_queue[2].size() + cell_queue[3].size() != 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail("ingress queues did not empty");
        return;
      end
    end
  endtask

  task automatic set_session(int s, bit enable, int length, int queue);
    @(negedge clk);
    rb_valid = 1;
    rb_we = 1;
    rb_addr = SESSION_W'(s);
    rb_wdata = {enable, 9'b0, 6'(queue), 2'b0, 14'(length)};
    @(negedge clk);
    rb_valid = 0;
    rb_we = 0;
    run_cycles(4);
  endtask

  task automatic reset_block();
    running = 0;
    rst_n = 0;
    ing_valid = '0;
    fp_valid = '0;
    crd_return = '0;
    dsc_credit = '0;
    run_cycles(6);
    clear_state();
    rst_n = 1;
    running = 1;
    run_cycles(6);
  endtask

  // every BNK runs out of pointers while bank 3 of BNK 0 keeps one without a credit, so the last
  // early ends see one cache holding a pointer and all levels at 0
  task automatic run_drain();
    for (int k = 0; k < BNKS; k++) begin
      level[k] = 0;
      for (int b = 0; b < BANKS; b++) supply[k][b] = 0;
    end
    hold_credit[0][3] = 1;
    reset_block();
    for (int n = 0; n < 4; n++) push_spaced(0, 40, 2);
    wait_queues_empty(2000);
    run_cycles(20);

    // two-cell packets on every port use up what the exclusions of the other slot left, and end early once it is gone
    for (int n = 0; n < 8; n++) begin
      for (int p = 0; p < PORTS; p++) push_spaced(p, 2, 8);
    end
    wait_queues_empty(1000);
    run_cycles(20);
    if (lone_cache_ends == 0) fail("no early end came with bank 3 of BNK 0 as the only cache holding pointers");
  endtask

  // the original of port 1 leaves a BNK without pointers twice: first into the slot of its own idle copy,
  // the only quiet chain, and then, among idle copies that are not calm, into the slot whose BNK holds that
  // copy, ahead of a BNK with a higher free level
  task automatic run_moves();
    int from;
    int start;
    for (int k = 0; k < BNKS; k++) begin
      level[k] = (k == 0) ? 7 : 2;
      for (int b = 0; b < BANKS; b++) supply[k][b] = (k != 1);
    end
    hold_lane[0] = 1;
    hold_lane[2] = 1;
    hold_lane[3] = 1;
    reset_block();
    set_session(1, 1, MAX_LENGTH, 9);
    flood_session = 1;

    // lanes 0, 2 and 3 run out of credits, then their ports offer first cells that are never admitted
    for (int k = 0; k < DSC_FIFO_DEPTH; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (p != 1) begin
          push_packet(p, 1, 0, 0);
          push_gap(p, 1);
        end
      end
    end
    wait_queues_empty(200);
    run_cycles(10);
    flood[0] = 1;
    flood[2] = 1;
    flood[3] = 1;
    run_cycles(4);

    from = writes_of[1];
    push_packet(1, 120, 0, 0);
    start = cycle;
    while ((writes_of[1] == from || last_slot[1] == 2) && cycle - start < 200) @(negedge clk);
    if (last_slot[1] != 7) fail($sformatf("the original of port 1 left slot 2 for slot %0d, not for the slot of its quiet copy", last_slot[1]));
    if (writes_of[1] - from < 8) fail($sformatf("the original of port 1 left BNK 1 after %0d cells", writes_of[1] - from));
    for (int b = 0; b < BANKS; b++) supply[3][b] = 0;

    start = cycle;
    while (last_slot[1] == 7 && cycle - start < 200) @(negedge clk);
    if (last_slot[1] != 3) fail($sformatf("the original of port 1 left slot 7 for slot %0d, not for slot 3 beside a copy", last_slot[1]));
    else if (last_ptr[1] != pointer(1, 1, 0)) fail($sformatf("the original of port 1 took %03h in slot 3, not the pointer of the copy there", last_ptr[1]));
    wait_queues_empty(400);
    run_cycles(20);
  endtask

  // ports 0 and 3 send a one-cell packet in every cycle, so slots 0 and 6 are open in every round and
  // neither is calm. The original of port 2 runs out of pointers in BNK 2 and must take a calm idle copy
  // before an open slot whose port's next first cell waits, and of the calm copies the one whose BNK has
  // the higher free level (slot 1), so that port 0 drops no packet
  task automatic run_open();
    int from;
    int start;
    int dropped;
    for (int k = 0; k < BNKS; k++) begin
      level[k] = (k == 0) ? 7 : 2;
      for (int b = 0; b < BANKS; b++) supply[k][b] = (k != 2);
    end
    reset_block();
    flood_session = 0;
    flood[0] = 1;
    flood[3] = 1;
    run_cycles(10);

    from = writes_of[2];
    dropped = drops[0];
    push_packet(2, 120, 0, 0);
    start = cycle;
    while ((writes_of[2] == from || last_slot[2] == 4) && cycle - start < 200) @(negedge clk);
    if (last_slot[2] != 1) fail($sformatf("the original of port 2 left slot 4 for slot %0d, not for the calm copy in slot 1", last_slot[2]));
    if (writes_of[2] - from < 8) fail($sformatf("the original of port 2 left BNK 2 after %0d cells", writes_of[2] - from));
    if (drops[0] != dropped) fail($sformatf("port 0 dropped %0d packets while the original of port 2 moved", drops[0] - dropped));
    flood[0] = 0;
    flood[3] = 0;
    wait_queues_empty(400);
    run_cycles(20);
  endtask

  // the originals of ports 0 and 2 share BNK 2, which gets one pointer at a time, and neither port is
  // ever calm: a mover that does not continue displaces only a calm chain, so neither changes slot
  task automatic run_shared();
    int taken [PORTS];
    for (int k = 0; k < BNKS; k++) begin
      level[k] = 5;
      for (int b = 0; b < BANKS; b++) supply[k][b] = (k != 0);
    end
    hold_lane[1] = 1;
    hold_lane[3] = 1;
    reset_block();
    set_session(1, 1, MAX_LENGTH, 9);
    flood_session = 1;

    // lanes 1 and 3 run out of credits, then their ports offer first cells that are never admitted
    for (int k = 0; k < DSC_FIFO_DEPTH; k++) begin
      push_packet(1, 1, 0, 0);
      push_gap(1, 1);
      push_packet(3, 1, 0, 0);
      push_gap(3, 1);
    end
    wait_queues_empty(200);
    run_cycles(10);
    flood[1] = 1;
    flood[3] = 1;
    run_cycles(4);

    // the original of port 0 leaves BNK 0 for the slot of its quiet copy in BNK 2
    push_packet(0, 30, 0, 0);
    wait_queues_empty(200);
    run_cycles(10);
    if (last_slot[0] != 5) fail($sformatf("the original of port 0 ended its packet in slot %0d, not in slot 5", last_slot[0]));

    // both ports write whenever their original holds a pointer, until BNK 2 has none left
    for (int b = 0; b < BANKS; b++) supply[2][b] = 0;
    flood[0] = 1;
    flood[2] = 1;
    run_cycles(150);

    for (int p = 0; p < PORTS; p++) taken[p] = writes_of[p];

    // thirteen cycles apart, so that the rotating order puts either original first
    for (int n = 0; n < 24; n++) begin
      spare[2][2]++;
      run_cycles(13);
      if (last_slot[0] != 5 || last_slot[2] != 4) begin
        fail($sformatf("the originals of ports 0 and 2 wrote through slots %0d and %0d, not 5 and 4", last_slot[0], last_slot[2]));
        break;
      end
    end
    if (writes_of[0] - taken[0] < 2 || writes_of[2] - taken[2] < 2) begin
      fail($sformatf("ports 0 and 2 wrote %0d and %0d cells from the single pointers", writes_of[0] - taken[0], writes_of[2] - taken[2]));
    end
    for (int p = 0; p < PORTS; p++) flood[p] = 0;
    run_cycles(20);
  endtask

  // idle copies in slots 1 and 3 hold pointers in BNKs whose banks keep no credit back: BNK 0 has no bank
  // left for an original beside the one of slot 0, BNK 1 one bank with a single credit; an exchange between
  // two quiet copies goes to the slot of the BNK whose best bank has more credits
  task automatic run_ranks();
    int from;
    int start;
    for (int k = 0; k < BNKS; k++) begin
      level[k] = 4;
      for (int b = 0; b < BANKS; b++) hold_credit[k][b] = (k < 2);
    end
    reset_block();
    set_session(1, 1, MAX_LENGTH, 9);

    // the copies of ports 2 and 3 and the originals of ports 0 and 1 use up the credits in turn
    for (int k = 0; k < 2; k++) begin
      push_packet(2 + k, 1, 1, 1);
      push_gap(2 + k, 6);
      wait_queues_empty(100);
      for (int n = 0; n < 4; n++) begin
        push_packet(k, 1, 0, 0);
        push_gap(k, 6);
      end
      wait_queues_empty(100);

      // one copy fewer in BNK 1 leaves its bank 2 with a single credit
      for (int n = 0; n < 4 - k; n++) begin
        push_packet(2 + k, 1, 1, 1);
        push_gap(2 + k, 6);
      end
      wait_queues_empty(100);
    end
    run_cycles(10);

    // port 2 runs out of pointers in BNK 2 while ports 2 and 3 are both inside packets
    for (int b = 0; b < BANKS; b++) supply[2][b] = 0;
    from = writes_of[2];
    push_packet(3, 100, 0, 0);
    push_gap(2, 2);
    push_packet(2, 60, 0, 0);
    start = cycle;
    while ((writes_of[2] == from || last_slot[2] == 4) && cycle - start < 200) @(negedge clk);
    if (last_slot[2] != 3) fail($sformatf("the original of port 2 left slot 4 for slot %0d, not for slot 3", last_slot[2]));
    else if (last_ptr[2] != pointer(1, 1, 2)) fail($sformatf("the original of port 2 took %03h in slot 3, not the pointer of the copy there", last_ptr[2]));
    wait_queues_empty(400);
    run_cycles(20);
  endtask

  // BNK 2 hands out no new pointers, so after the original of port 2 has left it only one bank serves there
  // and the copy rule gives a copy none. The copies of ports 2 and 0 stay in BNK 2 without pointers. Port 3
  // then sends two mirrored packets one idle edge apart, and at the first one's last cell the copy of port 0
  // takes the open slot of port 3's copy, which lands in BNK 2 and must still start the second copy
  task automatic run_displaced();
    int starts;
    int skips;
    int cells;
    for (int k = 0; k < BNKS; k++) begin
      level[k] = (k == 2) ? 0 : 5;
      for (int b = 0; b < BANKS; b++) supply[k][b] = (k != 2);
    end
    reset_block();
    set_session(1, 1, MAX_LENGTH, 9);

    push_packet(2, 40, 0, 0);
    wait_queues_empty(200);
    run_cycles(10);
    if (last_slot[2] / 2 == 2) fail($sformatf("displaced: the original of port 2 stayed in BNK 2 (slot %0d), so the case was not reached", last_slot[2]));

    // the copy of port 0 writes at its held pointer and gets none back
    push_packet(0, 1, 1, 1);
    wait_queues_empty(200);
    run_cycles(10);
    if (copy_starts[0] != 1 || last_slot[4] != 5) fail("displaced: the copy of port 0 did not write in slot 5, so the case was not reached");

    // the round order rotates every cycle; from this phase the copy of port 0 is the mover at the first
    // packet's last cell and the copy of port 2 comes before port 3's in the next round
    while (edge_count % 4 != 3) run_cycles(1);
    starts = copy_starts[3];
    skips = copy_skips[3];
    cells = writes_of[7];
    push_packet(3, 7, 1, 1);
    push_gap(3, 1);
    push_packet(3, 7, 1, 1);
    wait_queues_empty(100);
    run_cycles(20);
    if (copy_starts[3] - starts != 2 || writes_of[7] - cells != 14) begin
      fail($sformatf("displaced: port 3 started %0d of 2 copies (%0d skipped) and wrote %0d of 14 copy cells",
                     copy_starts[3] - starts, copy_skips[3] - skips, writes_of[7] - cells));
    end
  endtask

  function automatic int find_write(int c, int ser, int k);
    foreach (write_log[i]) begin
      if (write_log[i].chain == c && write_log[i].serial == ser && write_log[i].index == k) return i;
    end
    return -1;
  endfunction

  function automatic string credit_text(int k);
    return $sformatf("%0d %0d %0d %0d", credits[k][0], credits[k][1], credits[k][2], credits[k][3]);
  endfunction

  // credits of BNK k left in bank kept alone
  function automatic bit drained(int k, int kept, int left);
    for (int b = 0; b < BANKS; b++) begin
      if (credits[k][b] != ((b == kept) ? left : 0)) return 0;
    end
    return 1;
  endfunction

  task automatic settle(int n);
    wait_queues_empty(400);
    run_cycles(n);
  endtask

  // the original of port 1 runs out of credits in BNK 3 at the fourth cell of 39, in the round in which the
  // only idle copies with pointers, port 0's beside its original in BNK 0 and port 1's in BNK 1, change slots
  task automatic run_relabel();
    int spin;
    int head;
    int kept;
    int length;
    int lead;
    int serial_copy;
    int serial_long;
    int serial_first;
    int fourth;
    int copy_last;
    int orig_last;
    int copy_first;
    int displaced;
    int busy;
    int held;
    int whole;
    int start;
    int from;
    level = '{5, 5, 5, 1};
    reset_block();
    set_session(1, 1, MAX_LENGTH, 9);

    // BNK 1 down to the bank of port 3's copy
    for (int b = 0; b < BANKS; b++) hold_credit[1][b] = 1;
    push_packet(1, 8, 0, 0);
    settle(pick(8, 16));
    if (!drained(1, 1, WR_STAGE_DEPTH - 1)) fail($sformatf("relabel: BNK 1 drained to credits %s, so the case was not reached", credit_text(1)));

    // the original of port 1 moves to BNK 3 at its first cell, into the open slot of port 3's last cell.
    // Port 2's copy stays busy meanwhile, so the copies of ports 3, 0 and 1 change slots among themselves
    // until port 0's copy sits in BNK 3 and port 1's in BNK 1
    spin = pick(12, 20);
    push_packet(2, spin + pick(10, 18), 1, 1);
    push_gap(1, 3);
    push_packet(1, spin, 1, 1);
    push_gap(3, 3);
    push_packet(3, 1, 0, 0);
    start = cycle;
    from = writes_of[1];
    while (writes_of[1] < from + 2 && cycle - start < 100) @(negedge clk);
    for (int b = 0; b < BANKS; b++) hold_credit[1][b] = 0;
    settle(pick(8, 16));
    if (last_slot[1] != 6 || last_slot[5] != 7) begin
      fail($sformatf("relabel: port 1 wrote its mirrored packet in slots %0d and %0d, not 6 and 7, so the case was not reached", last_slot[1], last_slot[5]));
    end
    head = last_next[5];

    // port 1's copy writes once in BNK 1
    push_packet(1, 1, 1, 1);
    settle(pick(8, 16));
    held = last_next[5];
    if (last_slot[5] != 3 || held == 0) fail($sformatf("relabel: the copy of port 1 wrote in slot %0d with next %03h, not in slot 3 with a pointer, so the case was not reached", last_slot[5], held));

    // BNK 3 down to the bank of port 0's copy, which then loses its pointer
    kept = (head >> INDEX_W) & 3;
    for (int b = 0; b < BANKS; b++) hold_credit[3][b] = 1;
    push_packet(1, 8, 0, 0);
    settle(pick(8, 16));
    if (!drained(3, kept, WR_STAGE_DEPTH - 1)) fail($sformatf("relabel: BNK 3 drained to credits %s, so the case was not reached", credit_text(3)));
    push_packet(0, 1, 1, 1);
    settle(10);
    if (last_slot[4] != 7 || last_ptr[4] != head || last_next[4] != 0) begin
      fail($sformatf("relabel: the copy of port 0 wrote %03h in slot %0d with next %03h, not %03h in slot 7 without a next pointer, so the case was not reached",
                     last_ptr[4], last_slot[4], last_next[4], head));
    end

    // three preallocations left in BNK 3
    passed_credits[3][kept] = 1;
    run_cycles(4);
    if (!drained(3, kept, WR_STAGE_DEPTH)) fail($sformatf("relabel: BNK 3 keeps credits %s, so the case was not reached", credit_text(3)));

    // port 0's copy, not calm while its port's mirrored first cell waits, takes the open slot of port 2's
    // last copy cell in BNK 0. Port 0's packet ends one round before port 1's fourth cell, and port 3's
    // copy stays busy in BNK 2, so that it is no target
    length = pick(4, 8);
    lead = pick(1, 4);
    push_packet(3, lead + length + pick(4, 12), 1, 1);
    push_gap(2, lead);
    serial_first = serial[2];
    push_packet(2, 1, 1, 1);
    push_gap(0, lead + 1);
    serial_copy = serial[0];
    push_packet(0, length, 1, 1);
    push_gap(1, lead + length - 2);
    serial_long = serial[1];
    push_packet(1, 39, 0, 0);
    settle(20);

    // state at the fourth cell
    fourth = find_write(1, serial_long, 3);
    copy_last = find_write(4, serial_copy, length - 1);
    orig_last = find_write(0, serial_copy, length - 1);
    copy_first = find_write(4, serial_copy, 0);
    displaced = find_write(6, serial_first, 0);
    if (fourth < 0 || write_log[fourth].slot != 6) begin
      fail("relabel: the original of port 1 wrote no fourth cell in slot 6, so the case was not reached");
    end else begin
      busy = 0;
      foreach (write_log[i]) begin
        if (write_log[i].chain == 7 && write_log[i].at == write_log[fourth].at && !write_log[i].last) busy = 1;
        if (write_log[i].ptr == held && write_log[i].at <= write_log[fourth].at) held = 0;
      end
      if (displaced < 0 || copy_first < 0 || write_log[displaced].slot != 1 || write_log[displaced].next != 0 || write_log[copy_first].slot != 1
          || write_log[copy_first].at != write_log[displaced].at + 1) begin
        fail("relabel: the copy of port 0 did not take the slot of port 2's copy in BNK 0, so the case was not reached");
      end
      if (copy_last < 0 || orig_last < 0 || write_log[copy_last].slot != 1 || write_log[orig_last].slot != 0 || write_log[copy_last].next == 0
          || write_log[copy_last].at != write_log[fourth].at - 1) begin
        fail("relabel: port 0's mirrored packet did not end in BNK 0 with a pointer one round before port 1's fourth cell, so the case was not reached");
      end
      if (held == 0) fail("relabel: the pointer of the copy of port 1 was written before port 1's fourth cell, so the case was not reached");
      if (!busy) fail("relabel: the copy of port 3 was not busy at port 1's fourth cell, so the case was not reached");
    end

    // outcome
    whole = find_write(1, serial_long, 38);
    if (whole < 0 || !write_log[whole].last) begin
      for (int k = 38; k >= 0; k--) begin
        whole = find_write(1, serial_long, k);
        if (whole >= 0) begin
          fail($sformatf("relabel: port 1's packet of 39 cells ended at cell %0d%s, so %0d original cells were lost",
                         k + 1, write_log[whole].trunc ? ", truncated" : "", 38 - k));
          break;
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (orig_truncs[p] != 0) fail($sformatf("relabel: port %0d truncated %0d original packets", p, orig_truncs[p]));
      if (drops[p] != 0) fail($sformatf("relabel: port %0d dropped %0d packets", p, drops[p]));
    end
  endtask

  // the original of port 0 runs out of credits in BNK 0 and takes the open slot of port 1's last cell in
  // BNK 2, so port 1's original lands in BNK 0 without a pointer. In the idle round after, both idle copies
  // with pointers change slots, and port 1's mirrored packet of 14 cells comes one round later
  task automatic run_landing();
    int served;
    int rest;
    int length;
    int serial_port0;
    int serial_last;
    int serial_next;
    int stop;
    int ended;
    int orig_whole;
    int copy_whole;
    int copy_from;
    int drop_from;
    // BNK 2 ranks above BNK 3, so that a mover passing over the open slot takes port 0's copy rather than
    // port 1's, which the next packet needs
    level = '{1, 5, 6, 4};
    reset_block();
    set_session(1, 1, MAX_LENGTH, 9);

    // BNK 0 down to the bank of port 2's copy, which then loses its pointer
    for (int b = 0; b < BANKS; b++) hold_credit[0][b] = 1;
    push_packet(0, 8, 0, 0);
    settle(pick(8, 16));
    if (!drained(0, 1, WR_STAGE_DEPTH - 1)) fail($sformatf("landing: BNK 0 drained to credits %s, so the case was not reached", credit_text(0)));
    push_packet(2, 1, 1, 1);
    settle(pick(8, 16));
    if (last_slot[6] != 1 || last_next[6] != 0) fail("landing: the copy of port 2 kept a pointer in BNK 0, so the case was not reached");

    // BNK 1 down to the bank of port 3's copy
    for (int b = 0; b < BANKS; b++) hold_credit[1][b] = 1;
    push_packet(1, 8, 0, 0);
    settle(pick(8, 16));
    if (!drained(1, 1, WR_STAGE_DEPTH - 1)) fail($sformatf("landing: BNK 1 drained to credits %s, so the case was not reached", credit_text(1)));

    // the original of port 1 moves at its first cell into the open slot of port 2's last cell in BNK 2,
    // beside port 0's idle copy. Port 3's mirrored first cell waits, so its copy is not calm and takes no
    // exchange; in the next round port 2's original takes a credit of that bank ahead of it
    push_packet(1, 2, 0, 0);
    push_packet(2, 1, 0, 0);
    push_gap(3, 1);
    push_packet(3, 1, 1, 1);
    settle(pick(8, 16));
    if (last_slot[1] != 4) fail($sformatf("landing: the original of port 1 wrote its last cell in slot %0d, not 4, so the case was not reached", last_slot[1]));
    if (last_slot[7] != 3 || last_next[7] != 0) fail("landing: the copy of port 3 kept a pointer in BNK 1, so the case was not reached");
    if (!drained(1, 1, WR_STAGE_DEPTH - 2)) fail($sformatf("landing: BNK 1 kept credits %s, so the original of port 2 took none and the case was not reached", credit_text(1)));

    // two or three preallocations left in BNK 0
    served = pick(WR_STAGE_DEPTH - 1, WR_STAGE_DEPTH);
    passed_credits[0][1] = served - (WR_STAGE_DEPTH - 1);
    run_cycles(4);
    if (!drained(0, 1, served)) fail($sformatf("landing: BNK 0 keeps credits %s, so the case was not reached", credit_text(0)));

    // port 0's cell without a credit comes with port 1's last cell, then an idle edge on every port
    rest = pick(3, 10);
    length = pick(1, served + 1);
    serial_port0 = serial[0];
    for (int k = 0; k <= served; k++) push_cell(0, k == 0, 0, CELL_BYTES, 0, 0, k);
    push_gap(0, 1);
    for (int k = 0; k < rest; k++) push_cell(0, 0, k == rest - 1, (k == rest - 1) ? 20 : CELL_BYTES, 0, 0, served + 1 + k);
    serial[0]++;
    push_gap(1, served + 1 - length);
    serial_last = serial[1];
    push_packet(1, length, 0, 0);
    push_gap(1, 1);
    serial_next = serial[1];
    copy_from = copy_starts[1];
    drop_from = drops[1];
    push_packet(1, 14, 1, 1);
    settle(20);

    // state at port 0's cell without a credit
    stop = find_write(0, serial_port0, served);
    ended = find_write(1, serial_last, length - 1);
    if (stop < 0 || write_log[stop].slot != 0) begin
      fail($sformatf("landing: the original of port 0 wrote no cell %0d in slot 0, so the case was not reached", served + 1));
    end else if (ended < 0 || write_log[ended].slot != 4 || write_log[ended].at != write_log[stop].at || !write_log[ended].last) begin
      fail("landing: the original of port 1 wrote no last cell in slot 4 beside port 0's cell without a credit, so the case was not reached");
    end else begin
      foreach (write_log[i]) begin
        if ((write_log[i].ptr == pointer(2, 1, 0) || write_log[i].ptr == pointer(3, 1, 0)) && write_log[i].at <= write_log[stop].at + 1) begin
          fail($sformatf("landing: the pointer %03h of an idle copy was written before the idle round, so the case was not reached", write_log[i].ptr));
        end
      end
    end

    // outcome
    orig_whole = find_write(1, serial_next, 13);
    copy_whole = find_write(5, serial_next, 13);
    if (drops[1] != drop_from) begin
      fail($sformatf("landing: port 1's mirrored packet of 14 cells was dropped whole (%0d drop counted) and its copy %s",
                     drops[1] - drop_from, (copy_starts[1] == copy_from) ? "not started" : "started"));
    end else if (orig_whole < 0 || !write_log[orig_whole].last || write_log[orig_whole].trunc) begin
      fail("landing: port 1's packet of 14 cells was not written whole");
    end
    if (drops[1] == drop_from && (copy_starts[1] != copy_from + 1 || copy_whole < 0 || !write_log[copy_whole].last || write_log[copy_whole].trunc)) begin
      fail($sformatf("landing: port 1's copy of 14 cells was not written whole (%0d started)", copy_starts[1] - copy_from));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (orig_truncs[p] != 0) fail($sformatf("landing: port %0d truncated %0d original packets", p, orig_truncs[p]));
      if (p != 1 && drops[p] != 0) fail($sformatf("landing: port %0d dropped %0d packets", p, drops[p]));
    end
  endtask

  // BNK 3 keeps one credit in bank 1 and one in bank 2, so neither is spare. The copy of port 1 continues
  // its packet while the original of port 3 writes its last cell beside it, so the copy picks first and
  // gets no candidate out of two banks that are not spare: it leaves BNK 3 and the original keeps a bank
  task automatic run_plain();
    int serial_copy;
    int first;
    int second;
    reset_block();
    set_session(1, 1, MAX_LENGTH, 9);

    // BNK 3 down to the bank of port 1's copy, then one credit of bank 2 back
    for (int b = 0; b < BANKS; b++) hold_credit[3][b] = 1;
    push_packet(3, 8, 0, 0);
    settle(12);
    if (!drained(3, 1, WR_STAGE_DEPTH - 1)) fail($sformatf("plain: BNK 3 drained to credits %s, so the case was not reached", credit_text(3)));
    passed_credits[3][2] = 1;
    run_cycles(4);

    // the copy of port 1 writes once and takes a credit of bank 1, the best bank beside the original's
    push_packet(1, 1, 1, 1);
    settle(10);
    if (last_slot[5] != 7 || (last_next[5] >> INDEX_W) != (pointer(3, 1, 0) >> INDEX_W)) begin
      fail($sformatf("plain: the copy of port 1 wrote in slot %0d with next %03h, not in slot 7 with a pointer of bank 1, so the case was not reached",
                     last_slot[5], last_next[5]));
    end
    if (credits[3][0] != 0 || credits[3][1] != 1 || credits[3][2] != 1 || credits[3][3] != 0) begin
      fail($sformatf("plain: BNK 3 keeps credits %s, not 0 1 1 0, so the case was not reached", credit_text(3)));
    end

    // a mirrored packet on port 1 starts with the last cell of a packet on port 3
    serial_copy = serial[1];
    push_packet(1, 3, 1, 1);
    push_packet(3, 1, 0, 0);
    settle(20);

    first = find_write(5, serial_copy, 0);
    second = find_write(5, serial_copy, 1);
    if (first < 0 || write_log[first].slot != 7) begin
      fail("plain: the copy of port 1 wrote no first cell in slot 7, so the case was not reached");
    end else if (second >= 0 && write_log[second].slot / 2 == 3) begin
      fail($sformatf("plain: the copy of port 1 wrote its second cell at %03h in slot %0d, so it took a bank of BNK 3 that was not spare",
                     write_log[second].ptr, write_log[second].slot));
    end
    if (last_slot[3] != 6 || (last_next[3] >> INDEX_W) != (pointer(3, 1, 0) >> INDEX_W)) begin
      fail($sformatf("plain: the original of port 3 ended its packet in slot %0d with next %03h, not in slot 6 with a pointer of bank 1",
                     last_slot[3], last_next[3]));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (orig_truncs[p] != 0) fail($sformatf("plain: port %0d truncated %0d original packets", p, orig_truncs[p]));
      if (drops[p] != 0) fail($sformatf("plain: port %0d dropped %0d packets", p, drops[p]));
    end
  endtask

  // the original of port 1 and the copy of port 1 both end a packet without a pointer, BNK 1 keeping only the
  // bank of port 3's idle copy and BNK 3 only the bank of port 1's copy. Port 1's next packet is dropped, so
  // while it lasts the original is quiet and must leave the calm idle copy of port 3 its pointer, with which
  // port 3's next copy starts
  task automatic run_quiet();
    int serial_first;
    int serial_copy;
    int starts;
    int dropped;
    int ended;
    int copy_ended;
    int copy_first;
    hold_lane[0] = 1;
    hold_lane[2] = 1;
    hold_lane[3] = 1;
    reset_block();
    set_session(1, 1, MAX_LENGTH, 9);

    // lanes 0, 2 and 3 run out of credits, and BNK 3 down to the bank of port 1's copy on the way
    for (int b = 0; b < BANKS; b++) hold_credit[3][b] = 1;
    for (int k = 0; k < DSC_FIFO_DEPTH; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (p != 1) begin
          push_packet(p, 1, 0, 0);
          push_gap(p, 1);
        end
      end
    end
    settle(10);
    if (!drained(3, 1, WR_STAGE_DEPTH - 1)) fail($sformatf("quiet: BNK 3 drained to credits %s, so the case was not reached", credit_text(3)));

    // ports 0 and 2 offer mirrored first cells that are never admitted, so their copies are never calm
    flood_session = 1;
    flood[0] = 1;
    flood[2] = 1;
    run_cycles(4);

    // BNK 1 down to the bank of port 3's copy
    for (int b = 0; b < BANKS; b++) hold_credit[1][b] = 1;
    push_packet(1, 8, 0, 0);
    settle(12);
    if (!drained(1, 1, WR_STAGE_DEPTH - 1)) fail($sformatf("quiet: BNK 1 drained to credits %s, so the case was not reached", credit_text(1)));

    // a mirrored cell of port 1 ends both of its chains without a pointer. The first cell of port 1's next
    // packet comes with a mirrored first cell of port 3 that is dropped, so that no idle copy is calm then
    serial_first = serial[1];
    dropped = drops[1];
    push_packet(1, 1, 1, 1);
    push_packet(1, 40, 0, 0);
    push_gap(3, 1);
    push_packet(3, 1, 1, 1);
    run_cycles(8);
    hold_lane[3] = 0;
    run_cycles(12);

    // port 3's next mirrored packet comes while port 1's dropped packet goes on
    starts = copy_starts[3];
    serial_copy = serial[3];
    push_packet(3, 1, 1, 1);
    settle(20);

    ended = find_write(1, serial_first, 0);
    copy_ended = find_write(5, serial_first, 0);
    if (ended < 0 || write_log[ended].slot != 2 || write_log[ended].next != 0 || copy_ended < 0 || write_log[copy_ended].slot != 7
        || write_log[copy_ended].next != 0) begin
      fail("quiet: port 1's mirrored cell did not leave its original in slot 2 and its copy in slot 7 without pointers, so the case was not reached");
    end
    if (drops[1] - dropped != 1) fail($sformatf("quiet: port 1 dropped %0d packets, not 1, so the case was not reached", drops[1] - dropped));

    copy_first = find_write(7, serial_copy, 0);
    if (copy_starts[3] - starts != 1 || copy_first < 0) begin
      fail($sformatf("quiet: port 3 started %0d of 1 copies while the original of port 1 was quiet, so that original took the idle copy's pointer",
                     copy_starts[3] - starts));
    end else if (write_log[copy_first].slot != 3 || write_log[copy_first].ptr != pointer(1, 1, 0)) begin
      fail($sformatf("quiet: the copy of port 3 wrote at %03h in slot %0d, not at its held pointer %03h in slot 3",
                     write_log[copy_first].ptr, write_log[copy_first].slot, pointer(1, 1, 0)));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (orig_truncs[p] != 0) fail($sformatf("quiet: port %0d truncated %0d original packets", p, orig_truncs[p]));
    end
    flood[0] = 0;
    flood[2] = 0;
    run_cycles(20);
  endtask

  // the original of port 1 fails its first cell in BNK 1, which keeps only the bank of port 3's idle copy,
  // and takes that copy's pointer in slot 3. Three banks get one credit back for the round of its last cell,
  // in which it and the copy, now in slot 2 without a pointer, both need one: the original picks first and
  // takes bank 1, the bank with the most credits, and the copy takes bank 0
  task automatic run_order();
    int serial_pair;
    int first;
    int last;
    reset_block();

    // BNK 1 down to the bank of port 3's copy
    for (int b = 0; b < BANKS; b++) hold_credit[1][b] = 1;
    push_packet(1, 8, 0, 0);
    settle(12);
    if (!drained(1, 1, WR_STAGE_DEPTH - 1)) fail($sformatf("order: BNK 1 drained to credits %s, so the case was not reached", credit_text(1)));

    // the round order rotates every cycle; from this phase the port order alone would put the copy of
    // port 3 ahead of the original of port 1 in the round of the last cell
    while (edge_count % 4 != 2) run_cycles(1);
    serial_pair = serial[1];
    push_packet(1, 2, 0, 0);

    // the credits arrive in the round of the first cell, so the round of the last cell is the first to count them
    run_cycles(2);
    passed_credits[1][0] = 1;
    passed_credits[1][2] = 1;
    passed_credits[1][3] = 1;
    settle(20);

    first = find_write(1, serial_pair, 0);
    last = find_write(1, serial_pair, 1);
    if (first < 0 || last < 0 || write_log[first].slot != 2 || write_log[last].slot != 3 || write_log[last].ptr != pointer(1, 1, 0)) begin
      fail("order: the original of port 1 did not take the pointer of port 3's copy in slot 3, so the case was not reached");
    end else if (took_at[1][0] != took_at[1][1]) begin
      fail($sformatf("order: banks 0 and 1 of BNK 1 were taken at edges %0d and %0d, not in one round, so the case was not reached", took_at[1][0], took_at[1][1]));
    end else if ((write_log[last].next >> INDEX_W) != (pointer(1, 1, 0) >> INDEX_W)) begin
      fail($sformatf("order: the original of port 1 took %03h and not bank 1 beside the copy of port 3, so the copy picked first", write_log[last].next));
    end
  endtask

  initial begin
    running = 0;
    if (!$value$plusargs("test=%s", test)) test = "drain";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = 32'h2545_f491 ^ 32'(seed);
    if ($test$plusargs("trace")) trace = 1;
    rst_n = 0;
    rb_valid = 0;
    rb_we = 0;
    rb_addr = '0;
    rb_wdata = '0;
    ing_valid = '0;
    ing_sop = '0;
    ing_eop = '0;
    ing_bytes = '0;
    ing_data = '0;
    ing_queue = '0;
    ing_mirror = '0;
    ing_session = '0;
    fp_valid = '0;
    fp_addr = '0;
    fp_level = '0;
    crd_return = '0;
    dsc_credit = '0;
    flood_session = 0;
    for (int p = 0; p < PORTS; p++) begin
      serial[p] = 0;
      flood[p] = 0;
      copy_starts[p] = 0;
      copy_skips[p] = 0;
      drops[p] = 0;
      orig_truncs[p] = 0;
    end
    for (int k = 0; k < BNKS; k++) begin
      level[k] = 7;
      for (int b = 0; b < BANKS; b++) begin
        supply[k][b] = 1;
        spare[k][b] = 0;
        hold_credit[k][b] = 0;
        passed_credits[k][b] = 0;
      end
    end
    for (int l = 0; l < DSC_LANES; l++) hold_lane[l] = 0;

    case (test)
      "drain": run_drain();
      "moves": run_moves();
      "shared": run_shared();
      "ranks": run_ranks();
      "open": run_open();
      "displaced": run_displaced();
      "relabel": run_relabel();
      "landing": run_landing();
      "plain": run_plain();
      "quiet": run_quiet();
      "order": run_order();
      default: fail($sformatf("unknown test %s", test));
    endcase

    $display("INFO early ends %0d, buffer full %0d, with one cache left %0d; copies started %0d %0d %0d %0d, skipped %0d %0d %0d %0d",
             early_ends, full_ends, lone_cache_ends, copy_starts[0], copy_starts[1], copy_starts[2], copy_starts[3],
             copy_skips[0], copy_skips[1], copy_skips[2], copy_skips[3]);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL test=%s errors=%0d", test, errors);
    $finish;
  end

endmodule
