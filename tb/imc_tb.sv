module imc_tb;
  import imc_pkg::*;

  localparam int PATTERN_FULL = 0;
  localparam int PATTERN_THREE_OF_FOUR = 1;
  localparam int PATTERN_SHARED_IDLE = 2;
  localparam int PATTERN_RANDOM_IDLE = 3;
  localparam int REFILL = 16;
  localparam int MAX_LENGTH = 16383;
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_THREE_OF_FOUR = 3;
  localparam int READY_RANDOM = 4;
  localparam int ORDER_BANKS = 0;
  localparam int ORDER_OLDEST = 1;
  localparam int ORDER_RANDOM = 2;
  localparam int SUSTAINED_CYCLES = 12000;

  typedef struct packed {
    logic                 valid;
    logic                 sop;
    logic                 eop;
    logic [BYTES_W-1:0]   bytes;
    logic [QUEUE_W-1:0]   dest;
    logic                 mirror;
    logic [SESSION_W-1:0] session;
    logic [DATA_W-1:0]    data;
  } cell_t;

  // clocks and resets
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  real period_ns;
  int cycle;

  // top ports
  logic [TOP_CHAINS-1:0]       scan_in;
  logic [TOP_CHAINS-1:0]       scan_out;
  logic [PORTS-1:0]            ing_valid;
  logic [PORTS-1:0]            ing_sop;
  logic [PORTS-1:0]            ing_eop;
  logic [PORTS*BYTES_W-1:0]    ing_bytes;
  logic [PORTS*DATA_W-1:0]     ing_data;
  logic [PORTS*QUEUE_W-1:0]    ing_queue;
  logic [PORTS-1:0]            ing_mirror;
  logic [PORTS*SESSION_W-1:0]  ing_session;
  logic [BNKS-1:0]             egr_rd_valid;
  logic [BNKS*ADDR_W-1:0]      egr_rd_addr;
  logic [BNKS-1:0]             egr_free_valid;
  logic [BNKS*ADDR_W-1:0]      egr_free_addr;
  logic [BNKS-1:0]             egr_rd_data_valid;
  logic [BNKS*DATA_W-1:0]      egr_rd_data;
  logic [BNKS*LINK_W-1:0]      egr_rd_link;
  logic [DSC_LANES-1:0]        dsc_valid;
  logic [DSC_LANES*DSC_W-1:0]  dsc_data;
  logic [DSC_LANES-1:0]        dsc_ready;
  logic                        hdr_in_valid;
  logic [HDR_W-1:0]            hdr_in_data;
  logic                        hdr_out_valid;
  logic [HDR_W-1:0]            hdr_out_data;
  logic                        reg_req;
  logic                        reg_we;
  logic [REG_ADDR_W-1:0]       reg_addr;
  logic [REG_DATA_W-1:0]       reg_wdata;
  logic                        reg_ack;
  logic [REG_DATA_W-1:0]       reg_rdata;

  imc_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .ing_valid         (ing_valid),
    .ing_sop           (ing_sop),
    .ing_eop           (ing_eop),
    .ing_bytes         (ing_bytes),
    .ing_data          (ing_data),
    .ing_queue         (ing_queue),
    .ing_mirror        (ing_mirror),
    .ing_session       (ing_session),
    .egr_rd_valid      (egr_rd_valid),
    .egr_rd_addr       (egr_rd_addr),
    .egr_free_valid    (egr_free_valid),
    .egr_free_addr     (egr_free_addr),
    .egr_rd_data_valid (egr_rd_data_valid),
    .egr_rd_data       (egr_rd_data),
    .egr_rd_link       (egr_rd_link),
    .dsc_valid         (dsc_valid),
    .dsc_data          (dsc_data),
    .dsc_ready         (dsc_ready),
    .hdr_in_valid      (hdr_in_valid),
    .hdr_in_data       (hdr_in_data),
    .hdr_out_valid     (hdr_out_valid),
    .hdr_out_data      (hdr_out_data),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata)
  );

  imc_ref_model u_model (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .ing_valid         (ing_valid),
    .ing_sop           (ing_sop),
    .ing_eop           (ing_eop),
    .ing_bytes         (ing_bytes),
    .ing_data          (ing_data),
    .ing_queue         (ing_queue),
    .ing_mirror        (ing_mirror),
    .ing_session       (ing_session),
    .egr_rd_valid      (egr_rd_valid),
    .egr_rd_addr       (egr_rd_addr),
    .egr_free_valid    (egr_free_valid),
    .egr_free_addr     (egr_free_addr),
    .egr_rd_data_valid (egr_rd_data_valid),
    .egr_rd_data       (egr_rd_data),
    .egr_rd_link       (egr_rd_link),
    .dsc_valid         (dsc_valid),
    .dsc_data          (dsc_data),
    .dsc_ready         (dsc_ready),
    .hdr_in_valid      (hdr_in_valid),
    .hdr_in_data       (hdr_in_data),
    .hdr_out_valid     (hdr_out_valid),
    .hdr_out_data      (hdr_out_data),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata)
  );

  imc_egress u_egress (
    .clk               (clk),
    .cycle             (cycle),
    .dsc_valid         (dsc_valid),
    .dsc_data          (dsc_data),
    .dsc_ready         (dsc_ready),
    .egr_rd_valid      (egr_rd_valid),
    .egr_rd_addr       (egr_rd_addr),
    .egr_free_valid    (egr_free_valid),
    .egr_free_addr     (egr_free_addr),
    .egr_rd_data_valid (egr_rd_data_valid),
    .egr_rd_link       (egr_rd_link)
  );

  string test;
  int errors;
  int watchdog_cycles;
  logic [31:0] rng;

  // ingress stimulus
  cell_t cell_queue [PORTS][$];
  int port_pattern;
  int serial [PORTS];
  bit generator_on [PORTS];
  int generator_min_cells [PORTS];
  int generator_max_cells [PORTS];
  int generator_min_gap [PORTS];
  int generator_max_gap [PORTS];
  int generator_mirror_every [PORTS];
  int generator_count [PORTS];
  int generator_sessions [$];
  // the n-th, 2n-th and so on packet over all ports, counted in the order the packets start or are generated (0: off)
  int generator_mirror_all;
  bit mirror_all_generated;
  int mirror_all_count;
  bit mirror_all_packet [PORTS];
  int copies_asked_port [PORTS];
  int copies_open_max;
  int edges_four_copies;
  int idle_slot [PORTS];
  int idle_phase [PORTS];
  int orig_cells_offered;

  // copy cells that the stimulus asks for
  logic [31:0] session_shadow [SESSIONS];
  bit copy_packet_open [PORTS];
  int copy_bytes_left [PORTS];
  int copy_cells_asked;
  int copies_asked;
  string sustained_name;
  bit enforce_goals;

  // register requester
  bit reg_abort;
  bit reg_hold;
  bit reg_busy;
  logic [31:0] reg_last_rdata;
  realtime reg_last_ack_time;

  // results of a few runs
  logic [31:0] probe_value;
  realtime probe_ack_time;
  realtime release_time;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog at cycle %0d", cycle);
      $display("BENCH FAIL test=%s watchdog", test);
      $finish;
    end
  end

  function automatic void fail(string msg);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d: %s", cycle, msg);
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

  // bytes 0 and 1 carry the packet's serial so that a chain head names its packet
  function automatic logic [DATA_W-1:0] cell_data(int p, int ser, int k);
    logic [DATA_W-1:0] d;
    logic [31:0] h;
    d[7:0] = ser[7:0];
    d[15:8] = ser[15:8];
    d[23:16] = {p[1:0], k[5:0]};
    d[31:24] = k[13:6] ^ 8'h5a;
    h = {ser[15:0], p[1:0], k[13:0]} ^ 32'h9e37_79b9;
    for (int w = 1; w < 8; w++) begin
      h = h ^ (h << 13);
      h = h ^ (h >> 17);
      h = h ^ (h << 5);
      d[32*w +: 32] = h + 32'(w) * 32'h6d2b_79f5;
    end
    return d;
  endfunction

  function automatic void push_cell(int p, bit sop, bit eop, int byte_count, int dest, bit mirror, int session, logic [DATA_W-1:0] data);
    cell_t c;
    c.valid = 1;
    c.sop = sop;
    c.eop = eop;
    c.bytes = BYTES_W'(byte_count);
    c.dest = QUEUE_W'(dest);
    c.mirror = mirror;
    c.session = SESSION_W'(session);
    c.data = data;
    cell_queue[p].push_back(c);
  endfunction

  function automatic void push_gap(int p, int n);
    cell_t c;
    c = '0;
    for (int k = 0; k < n; k++) cell_queue[p].push_back(c);
  endfunction

  function automatic void push_packet(int p, int ncells, int last_bytes, bit mirror, int session, int dest);
    for (int k = 0; k < ncells; k++) begin
      push_cell(p, k == 0, k == ncells - 1, (k == ncells - 1) ? last_bytes : CELL_BYTES,
                dest, mirror, session, cell_data(p, serial[p], k));
    end
    serial[p]++;
  endfunction

  // single-cell packets keep at least four bytes so that their head is unambiguous
  function automatic void generate_packet(int p);
    int n;
    int last;
    bit mirror;
    int session;
    n = pick(generator_min_cells[p], generator_max_cells[p]);
    last = (n == 1) ? pick(4, 32) : pick(1, 32);
    mirror = generator_mirror_every[p] != 0 && ((generator_count[p] + p) % generator_mirror_every[p]) == 0;
    if (generator_mirror_all != 0 && mirror_all_generated) begin
      mirror_all_count++;
      mirror = (mirror_all_count % generator_mirror_all) == 0;
    end
    session = (generator_sessions.size() == 0) ? 0 : generator_sessions[rnd() % generator_sessions.size()];
    push_packet(p, n, last, mirror, session, pick(0, 63));
    if (generator_max_gap[p] > 0) push_gap(p, pick(generator_min_gap[p], generator_max_gap[p]));
    generator_count[p]++;
  endfunction

  function automatic void set_generator(int min_cells, int max_cells, int min_gap, int max_gap, int mirror_every);
    for (int p = 0; p < PORTS; p++) begin
      generator_min_cells[p] = min_cells;
      generator_max_cells[p] = max_cells;
      generator_min_gap[p] = min_gap;
      generator_max_gap[p] = max_gap;
      generator_mirror_every[p] = mirror_every;
    end
  endfunction

  function automatic void generators(bit on);
    for (int p = 0; p < PORTS; p++) generator_on[p] = on;
  endfunction

  // port p is idle at every fourth edge, so exactly three cells are offered per cycle
  function automatic bit port_allowed(int p);
    if (port_pattern == PATTERN_THREE_OF_FOUR) return ((cycle + 1) % 4) != idle_phase[p];
    if (port_pattern == PATTERN_SHARED_IDLE) return ((cycle + 1) % 4) != idle_phase[0];
    if (port_pattern == PATTERN_RANDOM_IDLE) return ((cycle + 1 + 4 - idle_phase[p]) % 4) != idle_slot[p];
    return 1;
  endfunction

  // one idle edge at a random place in each group of four, the groups of port p starting at its phase
  function automatic void place_idle_edges();
    if (port_pattern != PATTERN_RANDOM_IDLE) return;
    for (int p = 0; p < PORTS; p++) begin
      if ((cycle + 1 + 4 - idle_phase[p]) % 4 == 0) idle_slot[p] = pick(0, 3);
    end
  endfunction

  // every cell of a mirrored packet counts until the bytes driven reach the session's length
  function automatic void count_copy_cell(int p, cell_t c);
    logic [31:0] entry;
    if (!copy_packet_open[p]) begin
      if (!c.sop) return;
      copy_packet_open[p] = 1;
      entry = session_shadow[c.session];
      copy_bytes_left[p] = (c.mirror && entry[31]) ? int'(entry[13:0]) : 0;
      if (copy_bytes_left[p] > 0) begin
        copies_asked++;
        copies_asked_port[p]++;
      end
    end
    if (copy_bytes_left[p] > 0) begin
      copy_cells_asked++;
      copy_bytes_left[p] -= int'(c.bytes);
    end
    if (c.eop) copy_packet_open[p] = 0;
  endfunction

  function automatic void drive_ingress();
    cell_t c;
    int open;
    place_idle_edges();
    for (int p = 0; p < PORTS; p++) begin
      if (generator_on[p] && cell_queue[p].size() < REFILL) generate_packet(p);
      // the head is read and then deleted, because Verilator folds an if/else around
      // pop_front() into one expression that pops in both arms
      c = '0;
      if (port_allowed(p) && cell_queue[p].size() != 0) begin
        c = cell_queue[p][0];
        cell_queue[p].delete(0);
      end
      // a count over all ports marks the packet as its first cell is driven, in port order within an edge
      if (c.valid && generator_mirror_all != 0 && !mirror_all_generated) begin
        if (c.sop) begin
          mirror_all_count++;
          mirror_all_packet[p] = (mirror_all_count % generator_mirror_all) == 0;
        end
        c.mirror = mirror_all_packet[p];
      end
      if (c.valid) begin
        count_copy_cell(p, c);
        orig_cells_offered++;
      end

      // fields of an idle port carry junk
      if (!c.valid) begin
        c.sop = rnd() % 2 == 0;
        c.eop = rnd() % 2 == 0;
        c.mirror = rnd() % 2 == 0;
        c.bytes = BYTES_W'(rnd());
        c.dest = QUEUE_W'(rnd());
        c.session = SESSION_W'(rnd());
        c.data = ing_data[p*DATA_W +: DATA_W];
      end
      ing_valid[p] = c.valid;
      ing_sop[p] = c.sop;
      ing_eop[p] = c.eop;
      ing_bytes[p*BYTES_W +: BYTES_W] = c.bytes;
      ing_queue[p*QUEUE_W +: QUEUE_W] = c.dest;
      ing_mirror[p] = c.mirror;
      ing_session[p*SESSION_W +: SESSION_W] = c.session;
      ing_data[p*DATA_W +: DATA_W] = c.data;
    end

    // copies in progress at once
    open = 0;
    for (int p = 0; p < PORTS; p++) open += (copy_packet_open[p] && copy_bytes_left[p] > 0) ? 1 : 0;
    if (open > copies_open_max) copies_open_max = open;
    if (open == PORTS) edges_four_copies++;
  endfunction

  function automatic void drive_header();
    hdr_in_valid = rnd() % 4 != 0;
    for (int w = 0; w < HDR_W / 32; w++) hdr_in_data[32*w +: 32] = rnd();
  endfunction

  always begin
    @(negedge clk);
    #0.1ns;
    drive_ingress();
    drive_header();
  end

  // the low phase of clk is rounded down to the picosecond, so the period is exact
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

  // reg_clk starts at an offset and drifts against clk
  initial begin
    reg_clk = 0;
    #1.37ns;
    forever begin
      #2ns;
      reg_clk = ~reg_clk;
    end
  end

  task automatic wait_cycle(int n);
    while (cycle < n) @(negedge clk);
  endtask

  task automatic run_cycles(int n);
    wait_cycle(cycle + n);
  endtask

  task automatic wait_queues_empty(int limit);
    int start;
    bit busy;
    start = cycle;
    do begin
      @(negedge clk);
      busy = 0;
      for (int p = 0; p < PORTS; p++) if (cell_queue[p].size() != 0) busy = 1;
      if (cycle - start > limit) begin
        fail("ingress queues did not empty");
        return;
      end
    end while (busy);
  endtask

  // register port, driven and sampled on the falling edge of reg_clk
  task automatic reg_access(bit we, int addr, logic [31:0] wdata, bit wait_edge);
    int waited;
    reg_busy = 1;
    if (wait_edge) @(negedge reg_clk);
    reg_we = we;
    reg_addr = REG_ADDR_W'(addr);
    reg_wdata = wdata;
    reg_req = 1;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_abort) begin
        reg_abort = 0;
        reg_req = 0;
        reg_busy = 0;
        return;
      end
      if (reg_ack && !reg_hold) break;
      waited++;
      if (waited > 500) begin
        fail($sformatf("no reg_ack for address %03h", addr));
        reg_req = 0;
        reg_busy = 0;
        return;
      end
    end
    reg_last_rdata = reg_rdata;
    reg_last_ack_time = $realtime;
    reg_req = 0;
    reg_we = rnd() % 2 == 0;
    reg_addr = REG_ADDR_W'(rnd());
    reg_wdata = rnd();
    waited = 0;
    while (reg_ack) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 500) begin
        fail("reg_ack stuck high");
        break;
      end
    end
    reg_busy = 0;
  endtask

  task automatic reg_write(int addr, logic [31:0] value);
    reg_access(1, addr, value, 1);
    if (addr < SESSIONS) session_shadow[addr] = value & 32'h803f_3fff;
  endtask

  task automatic reg_read(int addr, output logic [31:0] value);
    reg_access(0, addr, '0, 1);
    value = reg_last_rdata;
  endtask

  function automatic logic [31:0] session_word(bit enable, int length, int dest);
    return {enable, 9'b0, 6'(dest), 2'b0, 14'(length)};
  endfunction

  task automatic set_session(int s, bit enable, int length, int dest);
    reg_write(s, session_word(enable, length, dest));
  endtask

  task automatic read_all_registers();
    logic [31:0] value;
    int unused [$];
    for (int s = 0; s < SESSIONS; s++) begin
      reg_read(s, value);
      for (int j = 0; j < 4; j++) reg_read('h100 + 4 * s + j, value);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < 5; j++) reg_read('h200 + 8 * p + j, value);
    end
    for (int k = 0; k < BNKS; k++) reg_read('h300 + k, value);
    unused = {'h010, 'h0ff, 'h140, 'h205, 'h21f, 'h220, 'h304, 'h3ff, 'h400, 'hfff};
    foreach (unused[k]) reg_read(unused[k], value);
  endtask

  // resets
  task automatic assert_clk_reset();
    @(negedge clk);
    #0.3ns;
    rst_n = 0;
    u_egress.active = 0;
    u_egress.flush();
    clear_copy_count();
  endtask

  // returns E5, the first edge at which the block takes transfers
  task automatic release_clk_reset(output int e5);
    @(negedge clk);
    rst_n = 1;
    release_time = $realtime;
    e5 = cycle + 5;
    wait_cycle(e5 - 1);
    u_egress.active = 1;
  endtask

  task automatic power_on_reset();
    int e5;
    run_cycles(12);
    @(negedge reg_clk);
    reg_rst_n = 1;
    release_clk_reset(e5);
    repeat (3) @(negedge reg_clk);
  endtask

  function automatic void clear_copy_count();
    for (int s = 0; s < SESSIONS; s++) session_shadow[s] = '0;
    for (int p = 0; p < PORTS; p++) begin
      copy_packet_open[p] = 0;
      copy_bytes_left[p] = 0;
      copies_asked_port[p] = 0;
    end
    copy_cells_asked = 0;
    copies_asked = 0;
    orig_cells_offered = 0;
    copies_open_max = 0;
    edges_four_copies = 0;
  endfunction

  task automatic drain(int limit);
    int start;
    int quiet;
    generators(0);
    wait_queues_empty(limit);
    start = cycle;
    quiet = 0;
    while (quiet < 64) begin
      @(negedge clk);
      if (u_egress.idle() && dsc_valid == '0) quiet++;
      else quiet = 0;
      if (cycle - start > limit) begin
        fail("egress did not drain");
        return;
      end
    end
  endtask

  function automatic int reg_value(int addr);
    return int'(u_model.read_value[addr]);
  endfunction

  // runs

  task automatic run_workload(output int w0, output int w1);
    set_session(1, 1, MAX_LENGTH, 17);
    set_session(2, 1, MAX_LENGTH, 42);
    generator_sessions = {1, 2};
    u_model.expect_whole = 1;
    u_model.expect_copy_whole = 1;
    port_pattern = PATTERN_THREE_OF_FOUR;
    set_generator(1, 8, 0, 0, 4);
    generators(1);
    w0 = cycle + 400;
    run_cycles(20400);
    w1 = cycle;
    drain(6000);
  endtask

  task automatic run_line_rate();
    u_model.expect_whole = 1;
    port_pattern = PATTERN_FULL;
    set_generator(1, 8, 0, 0, 0);
    generators(1);
    run_cycles(6000);
    drain(6000);
  endtask

  task automatic run_mirror();
    int lengths [16];
    int shapes [10][2];
    int p;
    lengths = '{0, 100, 1, 5, 32, 33, 64, 100, MAX_LENGTH, 96, 95, 31, 200, 2, 1000, 250};
    shapes = '{'{1, 1}, '{1, 4}, '{1, 5}, '{1, 32}, '{2, 1}, '{3, 32}, '{3, 31}, '{4, 5}, '{8, 32}, '{12, 17}};
    for (int s = 0; s < SESSIONS; s++) set_session(s, s != 1, lengths[s], 20 + s);

    // one packet at a time, every copy exact
    u_model.expect_whole = 1;
    port_pattern = PATTERN_FULL;
    p = 0;
    for (int s = 0; s < SESSIONS; s++) begin
      for (int k = 0; k < 10; k++) begin
        push_packet(p, shapes[k][0], shapes[k][1], 1, s, pick(0, 63));
        push_gap(p, 4);
        wait_queues_empty(200);
        p = (p + 1) % PORTS;
      end
    end
    run_cycles(50);

    // all ports at once
    u_model.expect_whole = 0;
    generator_sessions = {0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
    port_pattern = PATTERN_THREE_OF_FOUR;
    set_generator(1, 12, 0, 2, 2);
    generators(1);
    run_cycles(1500);
    drain(6000);
  endtask

  task automatic run_dsc_ready();
    int count [DSC_LANES];
    bit gap [DSC_LANES];
    logic [31:0] started;
    set_session(1, 1, MAX_LENGTH, 20);
    generator_sessions = {1};

    // lanes held back until their credits run out, then one descriptor per cycle
    port_pattern = PATTERN_FULL;
    for (int l = 0; l < DSC_LANES; l++) u_egress.ready_mode[l] = READY_LOW;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 40; k++) push_packet(p, 1, pick(4, 32), k % 2 == 0, 1, pick(0, 63));
    end
    wait_queues_empty(200);
    run_cycles(40);
    reg_read('h104, started);
    if (started == 0 || started > DSC_FIFO_DEPTH) fail($sformatf("%0d copies started against %0d lane credits", started, DSC_FIFO_DEPTH));
    // the falling edge of clk comes first, because the egress agent drives ready just after it
    @(negedge clk);
    for (int l = 0; l < DSC_LANES; l++) begin
      u_egress.ready_mode[l] = READY_HIGH;
      count[l] = 0;
      gap[l] = 0;
    end
    repeat (30) begin
      for (int l = 0; l < DSC_LANES; l++) begin
        if (dsc_valid[l]) begin
          if (gap[l]) fail($sformatf("lane %0d left a cycle out while dsc_ready was high", l));
          count[l]++;
        end else begin
          gap[l] = 1;
        end
      end
      @(negedge clk);
    end
    for (int l = 0; l < DSC_LANES; l++) begin
      if (count[l] != ((l == PORTS) ? int'(started) : DSC_FIFO_DEPTH)) begin
        fail($sformatf("lane %0d delivered %0d held descriptors, expected %0d", l, count[l], (l == PORTS) ? int'(started) : DSC_FIFO_DEPTH));
      end
    end

    // ready toggling on every lane with back-to-back single-cell packets
    for (int l = 0; l < DSC_LANES; l++) u_egress.ready_mode[l] = READY_TOGGLE;
    set_generator(1, 1, 0, 0, 2);
    generators(1);
    run_cycles(400);
    for (int l = 0; l < DSC_LANES; l++) u_egress.ready_mode[l] = READY_RANDOM;
    port_pattern = PATTERN_THREE_OF_FOUR;
    set_generator(1, 3, 0, 0, 2);
    run_cycles(400);
    for (int l = 0; l < DSC_LANES; l++) u_egress.ready_mode[l] = READY_THREE_OF_FOUR;
    run_cycles(300);
    for (int l = 0; l < DSC_LANES; l++) u_egress.ready_mode[l] = READY_HIGH;
    drain(4000);
  endtask

  // every chain that egress has taken is read to its end, with the frees and the lanes held back left as they are
  task automatic wait_reads_done(int limit);
    int start;
    int quiet;
    logic [DSC_LANES-1:0] taking;
    start = cycle;
    quiet = 0;
    while (quiet < 64) begin
      @(negedge clk);
      for (int l = 0; l < DSC_LANES; l++) taking[l] = u_egress.ready_mode[l] != READY_LOW;
      if (u_egress.live_chains == 0 && (dsc_valid & taking) == '0) quiet++;
      else quiet = 0;
      if (cycle - start > limit) begin
        fail("egress did not read every chain");
        return;
      end
    end
  endtask

  function automatic int held_total();
    return u_egress.held_cells(0) + u_egress.held_cells(1) + u_egress.held_cells(2) + u_egress.held_cells(3);
  endfunction

  // a BNK whose free cells lie in one bank, with copies in both its slots, is left alone by the copy rule;
  // a held cell of a full bank gives it a second bank, which a copy takes and an original then exchanges for
  function automatic void unstick(int i);
    int count [BANKS];
    logic [ADDR_W-1:0] address;
    for (int b = 0; b < BANKS; b++) count[b] = 0;
    foreach (u_egress.free_queue[i][k]) count[u_egress.free_queue[i][k][ADDR_W-1 -: BANK_W]]++;
    foreach (u_egress.free_queue[i][k]) begin
      address = u_egress.free_queue[i][k];
      if (count[address[ADDR_W-1 -: BANK_W]] == CELLS_PER_BANK) begin
        u_egress.free_queue[i].delete(k);
        u_egress.inject[i].push_back(address);
        $display("INFO lone cache: BNK %0d held at %0d cells, %03h freed", i, u_egress.held_cells(i) + 1, address);
        return;
      end
    end
  endfunction

  // with every cell written and held, five cells of bank 3 and one of bank 2 in BNK 0 are freed. A slot of
  // BNK 0 holds at most one of the five unwritten, so while three or fewer are written the cache of bank 3
  // still holds one and an early end is a conflict truncation. Once all six are written, an early end finds
  // the buffer full.
  localparam int LONE_FREES = 5;
  localparam int BUFFER_CELLS = BNKS * BANKS * CELLS_PER_BANK;

  task automatic check_lone_cache();
    int start;
    int first_chain;
    int watched [LONE_FREES];
    int second;
    int found;
    int written;
    int e;
    int end_edge;
    int ends;
    int sure_conflict;
    int sure_full;
    int truncated;
    int full;
    logic [31:0] value;
    logic [ADDR_W-1:0] address;
    int before_truncated [PORTS];
    int before_full [PORTS];
    int held [BNKS];

    port_pattern = PATTERN_FULL;
    for (int i = 0; i < BNKS; i++) held[i] = 0;
    set_generator(4, 12, 0, 0, 0);
    for (int i = 0; i < BNKS; i++) u_egress.hold_free[i] = 1;
    generators(1);
    start = cycle;
    while (held_total() < BUFFER_CELLS && cycle - start < 12000) begin
      run_cycles(300);
      for (int i = 0; i < BNKS; i++) begin
        if (u_egress.held_cells(i) != held[i] || held[i] == BUFFER_CELLS / BNKS) continue;
        unstick(i);
      end
      for (int i = 0; i < BNKS; i++) held[i] = u_egress.held_cells(i);
    end
    generators(0);
    wait_queues_empty(500);
    wait_reads_done(4000);
    $display("INFO lone cache: egress holds %0d %0d %0d %0d cells", u_egress.held_cells(0), u_egress.held_cells(1),
             u_egress.held_cells(2), u_egress.held_cells(3));
    if (held_total() != BUFFER_CELLS) begin
      fail($sformatf("lone cache: %0d of %0d cells written, the buffer never filled", held_total(), BUFFER_CELLS));
      return;
    end

    for (int p = 0; p < PORTS; p++) begin
      reg_read('h203 + 8 * p, value);
      before_truncated[p] = int'(value);
      reg_read('h204 + 8 * p, value);
      before_full[p] = int'(value);
    end

    // five cells of bank 3 of BNK 0 go back to the free list
    first_chain = u_model.chain_count;
    found = 0;
    for (int k = 0; k < u_egress.free_queue[0].size() && found < LONE_FREES; k++) begin
      address = u_egress.free_queue[0][k];
      if (address[ADDR_W-1 -: BANK_W] == 2'd3) begin
        watched[found] = int'(address);
        u_egress.free_queue[0].delete(k);
        u_egress.inject[0].push_back(address);
        found++;
        k--;
      end
    end
    if (found != LONE_FREES) fail($sformatf("lone cache: egress holds %0d cells of bank 3 in BNK 0", found));

    // one cell of bank 2 as well, so that a copy in BNK 0 can take it and an original can then exchange for it
    second = -1;
    for (int k = 0; k < u_egress.free_queue[0].size(); k++) begin
      address = u_egress.free_queue[0][k];
      if (address[ADDR_W-1 -: BANK_W] == 2'd2) begin
        second = int'(address);
        u_egress.free_queue[0].delete(k);
        u_egress.inject[0].push_back(address);
        break;
      end
    end
    run_cycles(60);

    // long packets on every port, spaced so that the credits come back between them
    for (int n = 0; n < 6; n++) begin
      for (int p = 0; p < PORTS; p++) begin
        push_packet(p, 6, 32, 0, 0, p);
        push_gap(p, 12);
      end
    end
    wait_queues_empty(1000);
    wait_reads_done(2000);

    ends = 0;
    sure_conflict = 0;
    sure_full = 0;
    for (int c = first_chain; c < u_model.chain_count; c++) begin
      if (!u_model.chain_trunc[c] || u_model.chain_copy[c]) continue;
      ends++;
      end_edge = u_model.last_cell_edge(c);
      written = 0;
      for (int k = 0; k < LONE_FREES; k++) begin
        e = u_model.written_edge[watched[k]];
        if (e >= 0 && e <= end_edge) written++;
      end
      if (written + 1 < LONE_FREES) sure_conflict++;
      e = u_model.written_edge[second];
      if (written == LONE_FREES && e >= 0 && e <= end_edge) sure_full++;
    end

    truncated = 0;
    full = 0;
    for (int p = 0; p < PORTS; p++) begin
      reg_read('h203 + 8 * p, value);
      truncated += int'(value) - before_truncated[p];
      reg_read('h204 + 8 * p, value);
      full += int'(value) - before_full[p];
    end
    $display("INFO lone cache: %0d early ends, %0d surely conflicts and %0d surely on a full buffer; counted %0d truncated and %0d full",
             ends, sure_conflict, sure_full, truncated, full);
    if (sure_conflict == 0) fail("lone cache: no early end came while bank 3 of BNK 0 still cached a pointer");
    if (second < 0) fail("lone cache: egress holds no cell of bank 2 in BNK 0");
    if (sure_full == 0) fail("lone cache: no early end came after the freed cells were all written");
    if (truncated + full != ends) fail($sformatf("lone cache: %0d early ends counted as %0d truncated and %0d full", ends, truncated, full));
    if (truncated < sure_conflict) fail($sformatf("lone cache: %0d conflict truncations counted, at least %0d expected", truncated, sure_conflict));
    if (full < sure_full) fail($sformatf("lone cache: %0d buffer-full ends counted, at least %0d expected", full, sure_full));
  endtask

  task automatic run_buffer_full(output int recovered);
    int e5;
    check_lone_cache();
    assert_clk_reset();
    run_cycles(6);
    release_clk_reset(e5);
    for (int i = 0; i < BNKS; i++) u_egress.hold_free[i] = 0;

    set_session(1, 1, MAX_LENGTH, 5);
    set_session(2, 1, MAX_LENGTH, 6);
    generator_sessions = {1, 2};
    port_pattern = PATTERN_THREE_OF_FOUR;
    set_generator(2, 8, 0, 0, 4);
    for (int i = 0; i < BNKS; i++) u_egress.hold_free[i] = 1;
    generators(1);
    run_cycles(2500);
    $display("INFO egress holds %0d %0d %0d %0d cells with the buffer full",
             u_egress.held_cells(0), u_egress.held_cells(1), u_egress.held_cells(2), u_egress.held_cells(3));

    // single cells freed into a full buffer: each admits one packet, which then ends on a full buffer
    u_egress.free_gap = 64;
    for (int i = 0; i < BNKS; i++) u_egress.hold_free[i] = 0;
    run_cycles(1000);
    u_egress.free_gap = 0;
    while (u_egress.held_cells(0) + u_egress.held_cells(1) + u_egress.held_cells(2) + u_egress.held_cells(3) > 64) begin
      @(negedge clk);
    end
    recovered = cycle;
    run_cycles(1500);
    drain(8000);
  endtask

  task automatic run_session_write();
    logic [31:0] value;
    set_session(3, 1, 1024, 5);
    set_session(5, 1, 2000, 6);
    set_session(6, 0, 300, 7);
    set_session(7, 1, 500, 8);

    // long packets with a cell every other cycle, the table rewritten under them
    u_model.expect_whole = 1;
    port_pattern = PATTERN_FULL;
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < (round == 0 ? 200 : 20); k++) begin
          push_cell(p, k == 0, k == (round == 0 ? 199 : 19), CELL_BYTES, 10 + p, 1, (p == 0) ? 3 : p + 4,
                    cell_data(p, serial[p], k));
          push_gap(p, 1);
        end
        serial[p]++;
      end
      if (round == 0) begin
        run_cycles(8);
        set_session(3, 1, 64, 9);
        set_session(5, 0, 2000, 6);
        set_session(6, 1, 300, 10);
        set_session(7, 1, 500, 11);
      end
      wait_queues_empty(2000);
      run_cycles(20);
    end

    // read-only and unused addresses ignore writes, reserved session bits read 0
    reg_write('h100, 32'hffff_ffff);
    reg_write('h201, 32'h1234_5678);
    reg_write('h300, 32'h55);
    reg_write('h050, 32'habcd);
    reg_write(4, 32'hffff_ffff);
    reg_read(4, value);
    reg_read('h050, value);

    // first cells racing with table writes may see either entry
    u_model.expect_whole = 0;
    generator_sessions = {0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
    port_pattern = PATTERN_THREE_OF_FOUR;
    set_generator(1, 8, 0, 1, 2);
    generators(1);
    for (int k = 0; k < 24; k++) begin
      set_session(pick(0, 15), rnd() % 4 != 0, pick(0, 3) == 0 ? pick(1, 40) : pick(1, 400), pick(0, 63));
    end
    drain(6000);
  endtask

  task automatic run_clk_reset();
    int e5;
    set_session(1, 1, MAX_LENGTH, 7);
    set_session(2, 1, 100, 8);
    generator_sessions = {1, 2};
    port_pattern = PATTERN_THREE_OF_FOUR;
    set_generator(1, 8, 0, 0, 4);
    generators(1);
    run_cycles(600);

    // ports 1 and 3 idle long enough for their clocks to be gated
    generator_on[1] = 0;
    generator_on[3] = 0;
    run_cycles(120);

    // reset with ports 0 and 2 in mid-packet and a register read raised inside it
    assert_clk_reset();
    run_cycles(4);
    fork
      begin
        reg_read(1, probe_value);
        probe_ack_time = reg_last_ack_time;
      end
    join_none
    run_cycles(12);
    generators(0);
    release_clk_reset_with_packets(1);
    wait (!reg_busy);
    if (probe_ack_time <= release_time) fail("register read inside rst_n was acknowledged before the release");
    if (probe_value != 0) fail($sformatf("SESSION[1] read %h after rst_n, expected 0", probe_value));

    set_session(1, 1, MAX_LENGTH, 7);
    set_session(2, 1, 100, 8);
    generators(1);
    run_cycles(400);

    // short reset with ports 1 and 2 idle, a register read in the first reg_clk cycle after it
    generator_on[1] = 0;
    generator_on[2] = 0;
    run_cycles(120);
    assert_clk_reset();
    run_cycles(2);
    generators(0);
    @(negedge clk);
    rst_n = 1;
    release_time = $realtime;
    e5 = cycle + 5;
    fork
      begin
        reg_access(0, 2, '0, 1);
        probe_value = reg_last_rdata;
      end
    join_none
    wait_cycle(e5 - 1);
    push_reset_packets(0);
    u_egress.active = 1;
    run_cycles(30);
    u_model.expect_whole = 0;
    wait (!reg_busy);
    if (probe_value != 0) fail($sformatf("SESSION[2] read %h after rst_n, expected 0", probe_value));
    set_session(2, 1, 100, 8);
    generators(1);
    run_cycles(400);
    drain(6000);
  endtask

  // packets whose first cells meet E5, and on port 3 one refused at E2 when asked
  task automatic release_clk_reset_with_packets(bit refused);
    int e5;
    @(negedge clk);
    rst_n = 1;
    release_time = $realtime;
    e5 = cycle + 5;
    for (int p = 0; p < PORTS; p++) cell_queue[p].delete();
    if (refused) begin
      wait_cycle(e5 - 4);
      push_packet(3, 10, 32, 0, 0, 3);
    end
    wait_cycle(e5 - 1);
    push_reset_packets(refused);
    u_egress.active = 1;
    run_cycles(30);
    u_model.expect_whole = 0;
  endtask

  function automatic void push_reset_packets(bit skip_port3);
    u_model.expect_whole = 1;
    for (int p = 0; p < PORTS; p++) begin
      if (p == 3 && skip_port3) begin
        push_packet(3, 16, 20, 1, 1, 3);
        continue;
      end
      cell_queue[p].delete();
      push_packet(p, 16, 9 + p, 1, 1, 40 + p);
    end
  endfunction

  task automatic run_reg_reset();
    logic [31:0] value;
    set_session(1, 1, MAX_LENGTH, 1);
    set_session(2, 1, 200, 2);
    set_session(3, 1, 40, 3);
    set_session(4, 1, 1000, 4);
    generator_sessions = {1, 2, 3, 4};
    port_pattern = PATTERN_THREE_OF_FOUR;
    set_generator(1, 8, 0, 0, 4);
    generators(1);
    run_cycles(200);
    reg_read('h200, value);

    // write in progress, request held through the reset
    fork
      set_session(2, 1, 300, 33);
    join_none
    wait (reg_req);
    @(negedge reg_clk);
    #0.7ns;
    reg_rst_n = 0;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1;
    wait (!reg_busy);
    reg_read(2, value);

    // read in progress, request dropped in the reset, a new one sampled at R3
    run_cycles(100);
    fork
      reg_read('h202, value);
    join_none
    wait (reg_req);
    @(negedge reg_clk);
    #0.7ns;
    reg_rst_n = 0;
    reg_abort = 1;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1;
    @(negedge reg_clk);
    reg_read(3, value);
    reg_read(1, value);

    // session reads dropped by a reset while the clk side waits for the session table
    for (int k = 0; k < 7; k++) begin
      fork
        reg_read(2, value);
      join_none
      wait (reg_req);
      #(6.0ns + k * 0.5ns);
      reg_rst_n = 0;
      reg_abort = 1;
      repeat (3) @(negedge reg_clk);
      reg_rst_n = 1;
      @(negedge reg_clk);
      wait (!reg_busy);
      reg_read(3, value);
    end

    // reset while reg_ack is high and the request still held, served again after R3
    reg_hold = 1;
    fork
      reg_read(4, value);
    join_none
    wait (reg_ack);
    @(negedge reg_clk);
    #0.7ns;
    reg_rst_n = 0;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1;
    wait (reg_ack);
    @(negedge reg_clk);
    reg_hold = 0;
    wait (!reg_busy);

    run_cycles(300);
    drain(6000);
  endtask

  task automatic run_frees();
    int e5;
    int sent;
    logic [31:0] value;
    logic [ADDR_W-1:0] address;

    // cells never handed out since the reset
    for (int i = 0; i < BNKS; i++) begin
      u_egress.inject[i].push_back({2'd3, 8'd250});
      u_egress.inject[i].push_back({2'd2, 8'd200});
    end
    set_session(1, 1, MAX_LENGTH, 9);
    generator_sessions = {1};

    // double frees while the bank counters still hand out
    port_pattern = PATTERN_FULL;
    set_generator(1, 6, 4, 8, 4);
    generators(1);
    for (int i = 0; i < BNKS; i++) u_egress.double_free[i] = 3;
    run_cycles(400);
    for (int i = 0; i < BNKS; i++) begin
      if (u_egress.double_free[i] != 0) fail($sformatf("lane %0d had too few frees for its double frees", i));
    end
    for (int k = 0; k < BNKS; k++) reg_read('h300 + k, value);
    u_model.check_free_drops();

    // heavy traffic recycles the free lists, with a double free now and then
    port_pattern = PATTERN_THREE_OF_FOUR;
    set_generator(1, 8, 0, 0, 4);
    for (int round = 0; round < 5; round++) begin
      for (int i = 0; i < BNKS; i++) u_egress.double_free[i] = 1;
      run_cycles(600);
    end
    for (int i = 0; i < BNKS; i++) u_egress.hold_free[i] = 1;
    run_cycles(150);
    for (int k = 0; k < BNKS; k++) reg_read('h300 + k, value);
    u_model.check_free_drops();

    // frees of cells handed out before a reset
    generators(0);
    assert_clk_reset();
    run_cycles(10);
    release_clk_reset(e5);
    for (int i = 0; i < BNKS; i++) begin
      u_egress.hold_free[i] = 0;
      sent = 0;
      for (int k = 0; k < u_egress.saved[i].size(); k++) begin
        address = u_egress.saved[i][k];
        if (address[7:0] >= 40 && sent < 6) begin
          u_egress.inject[i].push_back(address);
          sent++;
        end
      end
      if (sent == 0) fail($sformatf("no cell of BNK %0d was held over the reset", i));
    end
    run_cycles(40);
    for (int k = 0; k < BNKS; k++) reg_read('h300 + k, value);
    u_model.check_free_drops();

    check_stale_free_at_hand_out();

    set_session(1, 1, MAX_LENGTH, 9);
    generators(1);
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < BNKS; i++) u_egress.double_free[i] = 1;
      run_cycles(600);
    end
    drain(6000);
  endtask

  // a stale free of the first counter index of bank 0 in BNK 0, swept over the edge at which it is handed out
  localparam int STALE_DROPPED = 0;
  localparam int STALE_TAKEN = 1;
  localparam int STALE_LOST = 2;
  localparam int STALE_OFFSETS = 16;

  task automatic stale_free_once(int offset, output int outcome);
    int e5;
    logic [31:0] at_once;
    logic [31:0] total;
    assert_clk_reset();
    run_cycles(6);
    release_clk_reset(e5);
    u_egress.hold_free[0] = 1;
    push_packet(0, 30, 32, 0, 0, 1);
    wait_cycle(e5 - 1 + offset);
    u_egress.inject[0].push_back({2'd0, 8'd5});
    run_cycles(40);
    reg_read('h300, at_once);
    u_model.check_free_drop(0);
    u_egress.hold_free[0] = 0;
    drain(3000);
    reg_read('h300, total);
    u_model.check_free_drop(0);
    if (at_once == 1 && total == 1) outcome = STALE_DROPPED;
    else if (at_once == 0 && total == 1) outcome = STALE_TAKEN;
    else if (at_once == 1 && total == 2) outcome = STALE_LOST;
    else outcome = -1;
    $display("INFO stale free of BNK 0 cell 005 at E5+%0d: FREE_DROPPED %0d after it, %0d after the cell's own free", offset, at_once, total);
  endtask

  // a free sampled at T against a hand-out at H is dropped up to T = H-2, and the new owner's own free
  // is then taken, and it is taken from T = H-1 on, when the owner's free is dropped. H is not seen at
  // the pins, so the check takes it from the offset at which the outcome turns from dropped to taken.
  task automatic check_stale_free_at_hand_out();
    int outcome [STALE_OFFSETS];
    int first_taken;
    int e5;
    int pattern;
    generators(0);
    pattern = port_pattern;
    port_pattern = PATTERN_FULL;
    for (int d = 0; d < STALE_OFFSETS; d++) stale_free_once(d, outcome[d]);
    port_pattern = pattern;

    first_taken = -1;
    for (int d = 0; d < STALE_OFFSETS; d++) begin
      if (outcome[d] == STALE_TAKEN && first_taken < 0) first_taken = d;
    end
    for (int d = 0; d < STALE_OFFSETS; d++) begin
      case (outcome[d])
        STALE_LOST: fail($sformatf("stale free at E5+%0d was dropped and counted, and the new owner's free was dropped too, so the cell is lost", d));
        STALE_DROPPED: if (first_taken >= 0 && d > first_taken) fail($sformatf("stale free at E5+%0d was dropped after one at E5+%0d was taken", d, first_taken));
        STALE_TAKEN: ;
        default: fail($sformatf("stale free at E5+%0d: FREE_DROPPED counts fit no outcome", d));
      endcase
    end
    if (first_taken < 0) fail("stale free: no offset of the sweep was taken, the hand-out lies outside it");
    else if (first_taken == 0) fail("stale free: no offset of the sweep was dropped, the hand-out lies outside it");
    else $display("INFO stale free: taken from E5+%0d on, so index 005 leaves the free list at E5+%0d", first_taken, first_taken + 1);

    // the index with two owners is cleared away before the run goes on
    assert_clk_reset();
    run_cycles(6);
    release_clk_reset(e5);
    u_egress.hold_free[0] = 0;
  endtask

  // pointer of the first original cell of port p, sampled in [from_edge, to_edge), that lies outside BNK bnk
  function automatic int first_outside(int p, int bnk, int from_edge, int to_edge, output int at_edge);
    int key;
    int ptr;
    at_edge = -1;
    if (u_model.orig_cell_ptr.first(key)) begin
      do begin
        ptr = u_model.orig_cell_ptr[key];
        if (key >= from_edge * PORTS && key < to_edge * PORTS && key % PORTS == p && (ptr >> ADDR_W) != bnk) begin
          at_edge = key / PORTS;
          return ptr;
        end
      end while (u_model.orig_cell_ptr.next(key));
    end
    return -1;
  endfunction

  // the original of port p runs out of pointers twice and takes the pointer of an idle copy each time, with
  // q = p + 2 mod 4. First it continues a packet and the only quiet copy is its own, which holds pointer 0
  // of bank 1 of BNK q from reset in slot (q, 1), so its copy lands in slot (p, 0) beside the copy of port q.
  // Four freed cells of bank 0 keep a second bank in BNK p for that copy. Then it writes single-cell packets
  // while the other ports stay inside packets that their lanes, out of credits, drop: their copies are quiet
  // and the copy of port p is not, so of the quiet copies only that of port q stands in a BNK without
  // another original, and the original takes pointer 0 of bank 1 of BNK p, that copy's since reset
  task automatic check_moves(int p);
    int q;
    int start;
    int ptr;
    int at_edge;
    int found;
    logic [ADDR_W-1:0] address;

    q = (p + 2) % PORTS;
    port_pattern = PATTERN_FULL;
    u_egress.hold_free[p] = 1;
    u_egress.hold_free[q] = 1;
    for (int r = 0; r < PORTS; r++) begin
      if (r == p) continue;
      u_egress.ready_mode[r] = READY_LOW;
      for (int n = 0; n < DSC_FIFO_DEPTH; n++) begin
        push_packet(r, 1, 32, 0, 0, r);
        push_gap(r, 1);
      end
    end
    wait_queues_empty(200);
    run_cycles(20);

    // port p alone, until BNK p keeps only the bank that the copy beside it holds
    start = u_model.edge_num;
    for (int n = 0; n < 10; n++) push_packet(p, 100, 32, 0, 0, p);
    wait_queues_empty(2000);
    wait_reads_done(2000);
    ptr = first_outside(p, p, start, u_model.edge_num, at_edge);
    $display("INFO moves: the original of port %0d left BNK %0d for %03h at edge %0d", p, p, ptr, at_edge);
    if (ptr != ((q << ADDR_W) | 'h100)) begin
      fail($sformatf("moves: the original of port %0d left BNK %0d for %03h at edge %0d, not for %03h", p, p, ptr, at_edge, (q << ADDR_W) | 'h100));
    end
    check_left_inside(p, ptr, at_edge, "moves");

    // four cells of bank 0 in BNK p come back
    found = 0;
    for (int k = 0; k < u_egress.free_queue[p].size() && found < 4; k++) begin
      address = u_egress.free_queue[p][k];
      if (address[ADDR_W-1 -: BANK_W] == 2'd0) begin
        u_egress.free_queue[p].delete(k);
        u_egress.inject[p].push_back(address);
        found++;
        k--;
      end
    end
    if (found != 4) fail($sformatf("moves: egress holds %0d cells of bank 0 in BNK %0d", found, p));
    run_cycles(40);

    // single cells on port p until BNK q has no pointer left for it
    start = u_model.edge_num;
    for (int r = 0; r < PORTS; r++) begin
      if (r != p) push_packet(r, 900, 32, 0, 0, r);
    end
    run_cycles(10);
    for (int n = 0; n < 700; n++) push_packet(p, 1, 32, 0, 0, p);
    wait_queues_empty(2000);
    for (int r = 0; r < PORTS; r++) u_egress.ready_mode[r] = READY_HIGH;
    wait_reads_done(3000);
    ptr = first_outside(p, q, start, u_model.edge_num, at_edge);
    $display("INFO moves: the original of port %0d left BNK %0d for %03h at edge %0d", p, q, ptr, at_edge);
    if (ptr != ((p << ADDR_W) | 'h100)) begin
      fail($sformatf("moves: the original of port %0d left BNK %0d for %03h at edge %0d, not for %03h", p, q, ptr, at_edge, (p << ADDR_W) | 'h100));
    end
  endtask

  // one cell every gap + 1 cycles
  function automatic void push_spaced_packet(int p, int ncells, int gap, bit mirror, int session, int dest);
    for (int k = 0; k < ncells; k++) begin
      push_cell(p, k == 0, k == ncells - 1, CELL_BYTES, dest, mirror, session, cell_data(p, serial[p], k));
      if (k < ncells - 1) push_gap(p, gap);
    end
    serial[p]++;
  endfunction

  // the original of port 0 runs out of pointers in BNK 0 inside a mirrored packet whose copy runs, while
  // ports 1 and 3 run mirrored packets too and port 2 a long packet without a copy. No slot is open, and the
  // only idle copy is that of port 2, which stands in BNK 3 after check_moves(3), so the original must take
  // its pointer and go on. A packet without a copy first fills BNK 0 to some 50 cells short of the end, and
  // ports 1 and 3 write every fifth cycle. A running copy that its BNK refuses takes the idle copy itself, and
  // the copy of port 1 writes in BNK 0, so the race has to be short and light on the copies.
  task automatic check_idle_target();
    int start;
    int ptr;
    int at_edge;

    set_session(1, 1, MAX_LENGTH, 13);
    u_egress.hold_free[1] = 0;
    u_egress.hold_free[3] = 0;
    run_cycles(200);
    u_egress.hold_free[0] = 1;
    start = u_model.edge_num;
    push_packet(0, 600, 32, 0, 0, 0);
    wait_queues_empty(2000);
    run_cycles(20);

    push_spaced_packet(1, 700, 4, 1, 1, 1);
    push_packet(2, 700, 32, 0, 0, 2);
    push_spaced_packet(3, 700, 4, 1, 1, 3);
    run_cycles(4);
    push_packet(0, 900, 32, 1, 1, 0);
    wait_queues_empty(6000);
    u_egress.hold_free[0] = 0;
    wait_reads_done(8000);
    ptr = first_outside(0, 0, start, u_model.edge_num, at_edge);
    $display("INFO idle target: the original of port 0 left BNK 0 for %03h at edge %0d", ptr, at_edge);
    if (!idle_target_reached(start, (at_edge < 0) ? u_model.edge_num : at_edge)) return;
    if (ptr < 0 || (ptr >> ADDR_W) != 3) fail($sformatf("idle target: the original of port 0 left BNK 0 for %03h at edge %0d, not for BNK 3", ptr, at_edge));
    check_left_inside(0, ptr, at_edge, "idle target");
  endtask

  // the premise of check_idle_target, at the round of the last cell of the original of port 0 in BNK 0: the
  // originals of ports 1 to 3 and the copies of ports 0, 1 and 3 are inside their packets, so none is idle and
  // no slot is open, and none has left its BNK, so no mover has taken the idle copy of port 2 before
  function automatic bit idle_target_reached(int from_edge, int to_edge);
    int last_edge;
    int key;
    int ptr;
    int bnk;
    int cells;
    logic [LINK_W-1:0] link;
    string chain;

    last_edge = -1;
    for (int e = from_edge; e < to_edge; e++) begin
      if (u_model.orig_cell_ptr.exists(e * PORTS)) last_edge = e;
    end
    if (last_edge < 0) begin
      fail("idle target: premise not reached, the original of port 0 wrote no cell");
      return 0;
    end

    for (int c = 1; c < 2 * PORTS; c++) begin
      if (c == PORTS + 2) continue;
      chain = $sformatf("the %s of port %0d", (c < PORTS) ? "original" : "copy", c % PORTS);
      bnk = -1;
      cells = 0;
      link = '0;
      for (int e = from_edge; e <= last_edge; e++) begin
        key = e * PORTS + c % PORTS;
        if (c < PORTS ? !u_model.orig_cell_ptr.exists(key) : !u_model.copy_cell_ptr.exists(key)) continue;
        ptr = (c < PORTS) ? u_model.orig_cell_ptr[key] : u_model.copy_cell_ptr[key];
        if (bnk < 0) bnk = ptr >> ADDR_W;
        if ((ptr >> ADDR_W) != bnk) begin
          fail($sformatf("idle target: premise not reached, %s left BNK %0d at edge %0d, before the original of port 0 ran out at edge %0d",
                         chain, bnk, e, last_edge));
          return 0;
        end
        if (e < last_edge) begin
          link = (c < PORTS) ? u_model.orig_cell_link[key] : u_model.copy_cell_link[key];
          cells++;
        end
      end
      if (cells == 0 || link[LINK_END]) begin
        fail($sformatf("idle target: premise not reached, %s was not inside a packet when the original of port 0 ran out at edge %0d",
                       chain, last_edge));
        return 0;
      end
    end
    return 1;
  endfunction

  // a continuing chain that its BNK cannot serve goes on at the pointer of an idle copy, so the cell
  // before its first cell outside the BNK is not a last cell and links to that pointer
  function automatic void check_left_inside(int p, int ptr, int at_edge, string name);
    int key;
    logic [LINK_W-1:0] link;
    key = (at_edge - 1) * PORTS + p;
    if (ptr < 0 || !u_model.orig_cell_link.exists(key)) begin
      fail($sformatf("%s: the original of port %0d wrote no cell before it left its BNK", name, p));
      return;
    end
    link = u_model.orig_cell_link[key];
    if (link[LINK_END] || int'(link[LINK_NEXT_LSB +: PTR_W]) != ptr) begin
      fail($sformatf("%s: the original of port %0d ended its packet before it left its BNK (link %h before %03h)", name, p, link, ptr));
    end
  endfunction

  // where only one of the originals of BNK 2 gets a next pointer in a round, it is the one that comes first
  // in the rotating port order. Ports 0 and 2 lie two apart in that order, so each comes first in two cycles
  // of every four, and one phase of that pattern must explain every such round
  task automatic check_shared_order(int from_edge);
    int wins [4][2];
    int rounds;
    int best;
    int misses;
    int e;
    logic [PTR_W-1:0] next0;
    logic [PTR_W-1:0] next2;

    foreach (wins[r, w]) wins[r][w] = 0;
    rounds = 0;
    for (e = from_edge; e < u_model.edge_num; e++) begin
      if (!u_model.orig_cell_link.exists(e * PORTS) || !u_model.orig_cell_link.exists(e * PORTS + 2)) continue;
      next0 = u_model.orig_cell_link[e * PORTS][LINK_NEXT_LSB +: PTR_W];
      next2 = u_model.orig_cell_link[e * PORTS + 2][LINK_NEXT_LSB +: PTR_W];
      if ((next0 == 0) == (next2 == 0)) continue;
      wins[e % 4][next0 == 0]++;
      rounds++;
    end

    best = rounds + 1;
    for (int phase = 0; phase < 4; phase++) begin
      misses = 0;
      for (int r = 0; r < 4; r++) misses += wins[r][((r + 4 - phase) % 4) < 2 ? 1 : 0];
      if (misses < best) best = misses;
    end
    $display("INFO shared: %0d rounds served one of the originals of BNK 2, port 0 first at edges 0 to 3 mod 4: %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
             rounds, wins[0][0], wins[0][1], wins[1][0], wins[1][1], wins[2][0], wins[2][1], wins[3][0], wins[3][1]);
    if (rounds < 8) fail($sformatf("shared: only %0d rounds served one of the originals of BNK 2", rounds));
    if (best != 0) fail($sformatf("shared: %0d of %0d rounds that served one original of BNK 2 fit no rotating port order", best, rounds));
  endtask

  // the original of port 0 runs out of pointers in BNK 0 inside a packet and takes the pointer of its own
  // quiet copy, 900 since reset in slot (2, 1), beside the original of port 2. Then ports 0 and 2 send a
  // mirrored single-cell packet in every cycle and share BNK 2, while ports 1 and 3, their lanes out of
  // credits, offer mirrored first cells that are never admitted. No chain is calm, so an original that is
  // not served beside the other never takes its slot, and each keeps the pointer of its last cell for its
  // next packet, which the model checks
  task automatic check_shared();
    int start;
    int ptr;
    int at_edge;
    int checks;

    set_session(1, 1, MAX_LENGTH, 21);
    generator_sessions = {1};
    set_generator(1, 1, 0, 0, 1);
    port_pattern = PATTERN_FULL;
    u_egress.hold_free[0] = 1;
    foreach (u_egress.ready_mode[l]) u_egress.ready_mode[l] = (l == 1 || l == 3) ? READY_LOW : READY_HIGH;
    for (int n = 0; n < DSC_FIFO_DEPTH; n++) begin
      push_packet(1, 1, 32, 0, 0, 1);
      push_gap(1, 1);
      push_packet(3, 1, 32, 0, 0, 3);
      push_gap(3, 1);
    end
    wait_queues_empty(200);
    run_cycles(20);
    generator_on[1] = 1;
    generator_on[3] = 1;
    run_cycles(10);

    // port 0 alone, until BNK 0 keeps only the bank that the copy beside it holds
    start = u_model.edge_num;
    for (int n = 0; n < 10; n++) push_packet(0, 100, 32, 0, 0, 0);
    wait_queues_empty(2000);
    wait_reads_done(2000);
    ptr = first_outside(0, 0, start, u_model.edge_num, at_edge);
    $display("INFO shared: the original of port 0 left BNK 0 for %03h at edge %0d", ptr, at_edge);
    if (ptr != 12'h900) fail($sformatf("shared: the original of port 0 left BNK 0 for %03h at edge %0d, not for 900", ptr, at_edge));
    check_left_inside(0, ptr, at_edge, "shared");

    // both originals of BNK 2 write in every cycle, so now and then only one of them is served
    generator_on[0] = 1;
    generator_on[2] = 1;
    start = u_model.edge_num;
    run_cycles(800);
    generators(0);
    wait_queues_empty(200);
    foreach (u_egress.ready_mode[l]) u_egress.ready_mode[l] = READY_HIGH;
    wait_reads_done(3000);
    check_shared_order(start);

    // the model checks the pointers when the reset clears its records
    checks = u_model.kept_checks;
    assert_clk_reset();
    run_cycles(1);
    $display("INFO shared: %0d next pointers of last cells checked", u_model.kept_checks - checks);
    if (u_model.kept_checks - checks < 400) fail($sformatf("shared: only %0d next pointers of last cells checked", u_model.kept_checks - checks));
  endtask

  // the original of port 2 writes two-cell packets, whose copies end at the first cell, until banks 0, 2 and 3
  // of BNK 2 are used up (bank 1 holds the pointer of the copy of port 0 beside it). It runs out inside a
  // packet while the copy of port 2 in slot (0, 1) writes its last cell, so that slot is open and calm, and
  // the slot of the original of port 3, which sends a packet in every cycle, is open but not calm. Ports 0
  // and 1 offer mirrored first cells that are never admitted, so none of their chains is calm
  task automatic check_calm();
    int start;
    int ptr;
    int at_edge;
    int key;
    logic [LINK_W-1:0] link;

    set_session(1, 1, 20, 22);
    generator_sessions = {1};
    set_generator(1, 1, 0, 0, 1);
    generator_mirror_every[3] = 0;
    port_pattern = PATTERN_FULL;
    u_egress.hold_free[2] = 1;
    foreach (u_egress.ready_mode[l]) u_egress.ready_mode[l] = (l == 0 || l == 1) ? READY_LOW : READY_HIGH;
    for (int n = 0; n < DSC_FIFO_DEPTH; n++) begin
      push_packet(0, 1, 32, 0, 0, 0);
      push_gap(0, 1);
      push_packet(1, 1, 32, 0, 0, 1);
      push_gap(1, 1);
    end
    wait_queues_empty(200);
    run_cycles(20);
    generator_on[0] = 1;
    generator_on[1] = 1;
    generator_on[3] = 1;
    run_cycles(10);

    start = u_model.edge_num;
    for (int n = 0; n < 450; n++) push_packet(2, 2, 32, 1, 1, 2);
    wait_queues_empty(2000);
    generators(0);
    wait_queues_empty(200);
    foreach (u_egress.ready_mode[l]) u_egress.ready_mode[l] = READY_HIGH;
    wait_reads_done(3000);
    ptr = first_outside(2, 2, start, u_model.edge_num, at_edge);
    $display("INFO calm: the original of port 2 left BNK 2 for %03h at edge %0d", ptr, at_edge);

    // the move counts only if the cell before was a first cell that took the new pointer as its next
    key = (at_edge - 1) * PORTS + 2;
    if (ptr < 0 || !u_model.orig_cell_link.exists(key)) begin
      fail("calm: the original of port 2 never left BNK 2");
    end else begin
      link = u_model.orig_cell_link[key];
      if (!link[LINK_START] || link[LINK_END] || int'(link[LINK_NEXT_LSB +: PTR_W]) != ptr) begin
        fail($sformatf("calm: the original of port 2 did not leave BNK 2 inside a packet (link %h before %03h), so the case was not reached", link, ptr));
      end else if ((ptr >> ADDR_W) != 0) begin
        fail($sformatf("calm: the original of port 2 left BNK 2 for %03h at edge %0d, not for BNK 0", ptr, at_edge));
      end
    end
  endtask

  // the original of port 1 runs out of pointers in BNK 1 inside a packet while ports 0 and 2 write packets
  // of 70 cells back to back. The idle copies of ports 0, 1 and 2 are quiet, and each stands beside another
  // original, so free level and then the credits of the best bank rank them. All four BNKs but BNK 1 read
  // level 7, and the originals writing in BNKs 0 and 2 in every cycle keep their best banks below the three
  // credits of idle BNK 3, so the original takes d00, the pointer of its own copy since reset
  task automatic check_ranks();
    int start;
    int ptr;
    int at_edge;

    port_pattern = PATTERN_FULL;
    u_egress.hold_free[1] = 1;
    for (int n = 0; n < 14; n++) begin
      push_packet(0, 70, 32, 0, 0, 0);
      push_packet(2, 70, 32, 0, 0, 2);
    end
    run_cycles(4);
    start = u_model.edge_num;
    for (int n = 0; n < 10; n++) push_packet(1, 100, 32, 0, 0, 1);
    wait_queues_empty(3000);
    wait_reads_done(3000);
    ptr = first_outside(1, 1, start, u_model.edge_num, at_edge);
    $display("INFO ranks: the original of port 1 left BNK 1 for %03h at edge %0d", ptr, at_edge);
    if (ptr != 12'hd00) fail($sformatf("ranks: the original of port 1 left BNK 1 for %03h at edge %0d, not for d00 in BNK 3", ptr, at_edge));
    check_left_inside(1, ptr, at_edge, "ranks");
  endtask

  // each BNK in turn is held full by its egress lane
  int stranded_order [BNKS] = '{1, 2, 3, 0};
  int stranded_from [BNKS];
  int stranded_to [BNKS];

  task automatic run_stranded();
    int start;
    int full;
    int held;
    int still;
    int e5;
    check_moves(1);
    assert_clk_reset();
    run_cycles(6);
    release_clk_reset(e5);
    for (int i = 0; i < BNKS; i++) u_egress.hold_free[i] = 0;
    check_moves(3);
    check_idle_target();
    assert_clk_reset();
    run_cycles(6);
    release_clk_reset(e5);
    for (int i = 0; i < BNKS; i++) u_egress.hold_free[i] = 0;

    set_session(1, 1, MAX_LENGTH, 11);
    set_session(2, 1, MAX_LENGTH, 12);
    generator_sessions = {1, 2};
    port_pattern = PATTERN_FULL;

    foreach (stranded_order[n]) begin
      full = stranded_order[n];

      // light enough for three egress lanes, with room between packets for a chain to move; the
      // fill ends when egress has held no further cell of the BNK for 400 cycles, which may leave
      // cells in one bank that only the copies there could reach, and the copy rule keeps them off
      set_generator(2, 8, 3, 6, 4);
      u_egress.hold_free[full] = 1;
      generators(1);
      start = cycle;
      held = 0;
      still = 0;
      while (still < 400) begin
        @(negedge clk);
        still = (u_egress.held_cells(full) == held) ? still + 1 : 0;
        held = u_egress.held_cells(full);
        if (cycle - start > 8000) break;
      end
      if (held < 768) fail($sformatf("BNK %0d filled to %0d held cells only", full, held));
      stranded_from[n] = cycle + 300;
      run_cycles(1500);

      // long packets on the other ports leave few slots open while idle copy chains hold pointers
      for (int p = 0; p < PORTS; p++) begin
        generator_min_cells[p] = (p == full) ? 2 : 200;
        generator_max_cells[p] = (p == full) ? 8 : 200;
        generator_min_gap[p] = (p == full) ? 2 : 1;
        generator_max_gap[p] = (p == full) ? 4 : 1;
        generator_mirror_every[p] = 0;
      end
      run_cycles(1500);
      stranded_to[n] = cycle;

      // two-cell mirrored packets with an idle cycle inside, while chains in the full BNK have no pointer:
      // an exchange may take only a copy that is not inside a packet
      generators(0);
      wait_queues_empty(2000);
      for (int k = 0; k < 150; k++) begin
        for (int p = 0; p < PORTS; p++) begin
          push_cell(p, 1, 0, CELL_BYTES, 30 + p, 1, 1, cell_data(p, serial[p], 0));
          push_gap(p, 1);
          push_cell(p, 0, 1, pick(1, 32), 30 + p, 1, 1, cell_data(p, serial[p], 1));
          push_gap(p, pick(0, 2));
          serial[p]++;
        end
      end
      wait_queues_empty(2000);
      u_egress.hold_free[full] = 0;
      generators(1);
      run_cycles(800);
      generators(0);
      wait_queues_empty(2000);
    end
    drain(8000);
  endtask

  // three moves from the slots that chains hold after reset, each followed by a reset. The random streams are
  // put back afterwards, so that the rest of the run sees the stimulus that it saw without them
  task automatic check_open_slots();
    int e5;
    logic [31:0] saved_rng;
    logic [31:0] saved_egress_rng;
    saved_rng = rng;
    saved_egress_rng = u_egress.rng;
    check_shared();
    run_cycles(6);
    release_clk_reset(e5);
    for (int i = 0; i < BNKS; i++) u_egress.hold_free[i] = 0;
    check_calm();
    assert_clk_reset();
    run_cycles(6);
    release_clk_reset(e5);
    for (int i = 0; i < BNKS; i++) u_egress.hold_free[i] = 0;
    check_ranks();
    assert_clk_reset();
    run_cycles(6);
    release_clk_reset(e5);
    for (int i = 0; i < BNKS; i++) u_egress.hold_free[i] = 0;
    rng = saved_rng;
    u_egress.rng = saved_egress_rng;
  endtask

  task automatic run_packet_format();
    check_open_slots();
    set_session(1, 1, MAX_LENGTH, 3);
    set_session(2, 1, 1, 4);
    set_session(3, 1, 2, 5);
    set_session(4, 1, 3, 6);
    set_session(5, 1, 31, 7);
    u_model.expect_whole = 1;
    port_pattern = PATTERN_FULL;

    // stray cells on idle ports, sop inside a packet
    push_cell(0, 0, 0, 32, 1, 1, 1, cell_data(0, 9999, 0));
    push_cell(0, 0, 1, 7, 1, 0, 0, cell_data(0, 9999, 1));
    push_cell(0, 0, 0, 32, 1, 0, 0, cell_data(0, 9999, 2));
    push_gap(0, 3);
    for (int k = 0; k < 5; k++) push_cell(0, k != 1, k == 4, k == 4 ? 3 : 32, 2, 1, 1, cell_data(0, serial[0], k));
    serial[0]++;
    push_gap(0, 5);
    push_cell(3, 0, 1, 32, 1, 0, 0, cell_data(3, 9999, 0));
    push_gap(3, 2);
    push_packet(3, 3, 17, 1, 5, 9);

    // packets longer than the descriptor counts, and their copy, each alone in the buffer;
    // a lone chain uses the banks of its BNK unevenly, so two of these back to back can
    // legally end early on credits
    push_packet(0, 520, 32, 1, 1, 12);
    drain(6000);
    push_packet(0, 511, 32, 0, 0, 13);
    drain(6000);

    // tiny packets and copies, short non-last cells
    for (int k = 0; k < 12; k++) begin
      push_packet(1, 1, 1 + k % 3, 1, 2 + (k / 3) % 3, k);
      push_gap(1, 6);
    end
    for (int k = 0; k < 6; k++) begin
      push_cell(1, 1, 0, 10 + k, 20, 1, 5, cell_data(1, serial[1], 0));
      push_cell(1, 0, 0, 20, 20, 1, 5, cell_data(1, serial[1], 1));
      push_cell(1, 0, 1, 7 + k, 20, 1, 5, cell_data(1, serial[1], 2));
      serial[1]++;
      push_gap(1, 6);
    end
    for (int k = 0; k < 40; k++) begin
      push_packet(2, 1 + k % 5, 1 + (k * 7) % 32, k % 2 == 0, 1 + k % 5, k);
      push_gap(2, 3);
    end
    wait_queues_empty(4000);
    drain(6000);
  endtask

  task automatic run_read_stress();
    set_session(1, 1, MAX_LENGTH, 30);
    set_session(2, 1, 64, 31);
    generator_sessions = {1, 2};
    port_pattern = PATTERN_FULL;
    set_generator(1, 8, 4, 9, 3);
    u_egress.hot_mode = 1;
    generators(1);
    run_cycles(3000);
    generators(0);
    wait_queues_empty(1000);
    run_cycles(200);
    u_egress.hot_mode = 0;
    u_egress.hot_sweep = 1;
    drain(6000);
  endtask

  // three cells per cycle for 12,000 edges after reset, with every copy a full copy
  task automatic run_sustained(output int w0, output int w1);
    string form;
    string lengths;
    string order;
    string free;
    string phases;
    string count;
    int swap;
    int seed;
    if (!$value$plusargs("form=%s", form)) form = "a";
    if (!$value$plusargs("lengths=%s", lengths)) lengths = "long";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    for (int s = 0; s < SESSIONS; s++) begin
      set_session(s, 1, MAX_LENGTH, s);
      generator_sessions.push_back(s);
    end
    u_model.expect_whole = 0;
    u_model.expect_copy_whole = 0;

    case (lengths)
      "long": set_generator(2, 47, 0, 0, 0);
      "short": set_generator(1, 8, 0, 0, 0);
      default: fail($sformatf("unknown lengths %s", lengths));
    endcase

    // idle edges, mirrored packets and read order
    case (form)
      "a": begin
        port_pattern = PATTERN_THREE_OF_FOUR;
        generator_mirror_every[PORTS-1] = 1;
        order = "oldest";
      end
      "b": begin
        port_pattern = PATTERN_RANDOM_IDLE;
        for (int p = 0; p < PORTS; p++) generator_mirror_every[p] = 4;
        order = "oldest";
      end
      "c": begin
        port_pattern = PATTERN_SHARED_IDLE;
        generator_mirror_every[PORTS-1] = 1;
        order = "random";
      end
      // (d) as (a) with every fourth packet over all ports mirrored, so at times four copies run at once
      "d": begin
        port_pattern = PATTERN_THREE_OF_FOUR;
        generator_mirror_all = 4;
        order = "oldest";
      end
      // (e) as (c) with every fourth packet over all ports mirrored
      "e": begin
        port_pattern = PATTERN_SHARED_IDLE;
        generator_mirror_all = 4;
        order = "random";
      end
      // (f) as (a) with every fourth packet of each port mirrored, which runs four copies at once
      "f": begin
        port_pattern = PATTERN_THREE_OF_FOUR;
        for (int p = 0; p < PORTS; p++) generator_mirror_every[p] = 4;
        order = "oldest";
      end
      default: fail($sformatf("unknown form %s", form));
    endcase
    void'($value$plusargs("order=%s", order));
    if (!$value$plusargs("count=%s", count)) count = "start";
    case (count)
      "start": mirror_all_generated = 0;
      "generated": mirror_all_generated = 1;
      default: fail($sformatf("unknown count %s", count));
    endcase

    // ports idle at phases 0 to 3 in a shuffled order, or all at one phase in (c) and (e)
    if (!$value$plusargs("phases=%s", phases)) phases = "random";
    if (phases == "random") begin
      for (int p = PORTS - 1; p > 0; p--) begin
        swap = pick(0, p);
        {idle_phase[p], idle_phase[swap]} = {idle_phase[swap], idle_phase[p]};
      end
      if (form == "c" || form == "e") idle_phase[0] = pick(0, 3);
    end else if (phases != "fixed") begin
      fail($sformatf("unknown phases %s", phases));
    end
    case (order)
      "oldest": u_egress.read_order = ORDER_OLDEST;
      "random": u_egress.read_order = ORDER_RANDOM;
      "banks": u_egress.read_order = ORDER_BANKS;
      default: fail($sformatf("unknown order %s", order));
    endcase
    if (!$value$plusargs("free=%s", free)) free = "chain";
    enforce_goals = $test$plusargs("goals=enforce");
    case (free)
      "chain": u_egress.free_at_end = 1;
      "cell": u_egress.free_at_end = 0;
      default: fail($sformatf("unknown free %s", free));
    endcase
    u_egress.rng = 32'h1bad_5eed ^ 32'(seed);
    sustained_name = $sformatf("form=%s lengths=%s order=%s free=%s phases=%0d%0d%0d%0d seed=%0d", form, lengths, order, free,
                               idle_phase[0], idle_phase[1], idle_phase[2], idle_phase[3], seed);
    if (generator_mirror_all != 0) sustained_name = {sustained_name, $sformatf(" count=%s", count)};
    $display("INFO sustained %s", sustained_name);

    generators(1);
    w0 = cycle + 400;
    run_cycles(SUSTAINED_CYCLES);
    w1 = cycle;
    drain(8000);
  endtask

  // a copy whose first cell lies in the BNK of its original's first cell started in step with it there
  function automatic int copies_in_step();
    int key;
    int count;
    count = 0;
    if (u_model.copy_cell_link.first(key)) begin
      do begin
        if (!u_model.copy_cell_link[key][LINK_START] || !u_model.orig_cell_ptr.exists(key)) continue;
        if ((u_model.copy_cell_ptr[key] >> ADDR_W) == (u_model.orig_cell_ptr[key] >> ADDR_W)) count++;
      end while (u_model.copy_cell_link.next(key));
    end
    return count;
  endfunction

  // goal misses are reported apart from data errors, which fail the bench
  function automatic void sustained_figures(int w0, int w1);
    int packets;
    int dropped;
    int truncated;
    int written;
    int started;
    int copies_truncated;
    int conflicts;
    int full_ends;
    int copy_written;
    int missing;
    int in_step;
    string misses;

    packets = u_model.packet_count - u_model.epoch_first_packet;
    dropped = 0;
    truncated = 0;
    written = 0;
    conflicts = 0;
    full_ends = 0;
    for (int p = 0; p < PORTS; p++) begin
      dropped += u_model.expected_drop[p];
      truncated += u_model.expected_orig_flagged[p];
      written += u_model.expected_cells[p];
      conflicts += reg_value('h203 + 8 * p);
      full_ends += reg_value('h204 + 8 * p);
    end
    started = 0;
    copies_truncated = 0;
    for (int s = 0; s < SESSIONS; s++) begin
      started += u_model.expected_started[s];
      copies_truncated += u_model.expected_copy_flagged[s];
      conflicts += reg_value('h102 + 4 * s);
      full_ends += reg_value('h103 + 4 * s);
    end
    copy_written = u_model.copy_cells_written();
    missing = copy_cells_asked - copy_written;
    in_step = copies_in_step();

    $display("FIGURE orig_cells_offered %0d", orig_cells_offered);
    $display("FIGURE orig_cells_written %0d", written);
    $display("FIGURE orig_cells_per_kcycle %0d", u_model.orig_cells_in_window(w0, w1) * 1000 / (w1 - w0));
    $display("FIGURE orig_packets_offered %0d", packets);
    $display("FIGURE orig_packets_dropped %0d", dropped);
    $display("FIGURE orig_truncated %0d", truncated);
    $display("FIGURE copies_asked %0d", copies_asked);
    $display("FIGURE copies_started %0d", started);
    $display("FIGURE copies_truncated %0d", copies_truncated);
    $display("FIGURE conflict_truncations %0d", conflicts);
    $display("FIGURE full_ends %0d", full_ends);
    $display("FIGURE copy_cells_asked %0d", copy_cells_asked);
    $display("FIGURE copy_cells_written %0d", copy_written);
    $display("FIGURE copy_cells_missing %0d", missing);
    $display("FIGURE egress_live_chains %0d", u_egress.max_live);
    $display("FIGURE copies_in_step %0d", in_step);
    $display("INFO at most %0d copies at once, all %0d ports in a copy at %0d edges", copies_open_max, PORTS, edges_four_copies);
    $display("INFO copies asked by port %0d %0d %0d %0d", copies_asked_port[0], copies_asked_port[1], copies_asked_port[2], copies_asked_port[3]);

    // each original lost, for tracing
    for (int pid = u_model.epoch_first_packet; pid < u_model.packet_count; pid++) begin
      if (u_model.packet_orig[pid] < 0) begin
        $display("INFO original lost: port %0d packet of %0d cells from edge %0d dropped whole", u_model.packet_port[pid], u_model.packet_cells[pid],
                 u_model.packet_edge[pid]);
      end else if (u_model.chain_trunc[u_model.packet_orig[pid]]) begin
        $display("INFO original lost: port %0d packet of %0d cells from edge %0d truncated after %0d cells", u_model.packet_port[pid],
                 u_model.packet_cells[pid], u_model.packet_edge[pid], u_model.chain_length[u_model.packet_orig[pid]]);
      end
    end

    // a stimulus short of three cells per cycle would measure nothing
    if (orig_cells_offered < 3 * SUSTAINED_CYCLES - PORTS) fail($sformatf("sustained: only %0d cells offered", orig_cells_offered));

    misses = "";
    if (written != orig_cells_offered) misses = {misses, $sformatf(", orig_cells_written %0d of %0d", written, orig_cells_offered)};
    if (dropped != 0) misses = {misses, $sformatf(", orig_packets_dropped %0d", dropped)};
    if (truncated != 0) misses = {misses, $sformatf(", orig_truncated %0d", truncated)};
    if (conflicts != 0) misses = {misses, $sformatf(", conflict_truncations %0d", conflicts)};
    if (missing != 0) misses = {misses, $sformatf(", copy_cells_missing %0d", missing)};
    if (started != copies_asked) misses = {misses, $sformatf(", copies_started %0d of %0d", started, copies_asked)};
    if (misses == "") $display("VERDICT MET %s", sustained_name);
    else $display("VERDICT MISS %s: %s", sustained_name, misses.substr(2, misses.len() - 1));

    // with +goals=enforce, for a form and seed that meet every goal, a miss fails the bench. An idle copy
    // beside its own original changes slots, so few copies start in step with it in one BNK. Some still
    // do when no partner copy is idle, hence a bound of one in twenty rather than none
    if (enforce_goals) begin
      if (misses != "") fail($sformatf("sustained: %s", misses.substr(2, misses.len() - 1)));
      if (in_step * 20 > started) fail($sformatf("sustained: %0d of %0d copies started in their original's BNK", in_step, started));
    end
  endfunction

  // end of run
  function automatic void summary();
    int total [9];
    for (int k = 0; k < 9; k++) total[k] = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < 5; j++) total[j] += reg_value('h200 + 8 * p + j);
    end
    for (int s = 0; s < SESSIONS; s++) begin
      for (int j = 0; j < 4; j++) total[5 + j] += reg_value('h100 + 4 * s + j);
    end
    $display("INFO admitted %0d dropped %0d cells %0d truncated %0d full %0d, copies %0d skipped %0d truncated %0d full %0d, egress backlog %0d chains",
             total[0], total[1], total[2], total[3], total[4], total[5], total[6], total[7], total[8], u_egress.max_live);
  endfunction

  task automatic check_results(int w0, int w1, int recovered);
    int cells;
    int figure;
    int sum;
    int admitted;
    int offered;
    int written;
    int missing;
    read_all_registers();
    u_model.final_check();
    u_model.check_registers();
    if (u_egress.overflow != 0) fail("egress chain store overflowed");
    summary();

    case (test)
      "workload": begin
        cells = u_model.orig_cells_in_window(w0, w1);
        figure = cells * 1000 / (w1 - w0);
        $display("FIGURE orig_cells_per_kcycle %0d", figure);
        $display("FIGURE conflict_truncations %0d", u_model.flagged_total);
        $display("FIGURE hdr_stages %0d", u_model.header_stages());
        $display("FIGURE egr_read_latency %0d", u_model.read_latency);
        written = u_model.copy_cells_written();
        missing = copy_cells_asked - written;
        $display("INFO copy cells asked %0d, written %0d", copy_cells_asked, written);
        $display("FIGURE copy_cells_missing %0d", missing);
        if (figure < 3000) fail($sformatf("%0d original cells per 1000 cycles, below 3000", figure));
        if (u_model.flagged_total != 0) fail($sformatf("%0d truncated chains", u_model.flagged_total));
        if (u_model.header_stages() != 6) fail("header bus is not six stages");
        if (u_model.read_latency < 0 || u_model.read_latency > 7) fail("egress read latency above 7 cycles");
        if (missing != 0) fail($sformatf("%0d of %0d copy cells asked for were not written", missing, copy_cells_asked));
      end
      "buffer_full": begin
        sum = 0;
        for (int p = 0; p < PORTS; p++) begin
          if (reg_value('h201 + 8 * p) == 0) fail($sformatf("port %0d saw no drop with the buffer full", p));
          sum += reg_value('h204 + 8 * p);
        end
        for (int s = 0; s < SESSIONS; s++) sum += reg_value('h103 + 4 * s);
        if (sum == 0) fail("no buffer-full end was counted");
        for (int p = 0; p < PORTS; p++) begin
          if (u_model.count_whole(p, 0, recovered) < 10) fail($sformatf("port %0d wrote too few whole packets after the drain", p));
          if (u_model.count_started(p, recovered) < 3) fail($sformatf("port %0d started too few copies after the drain", p));
        end
      end
      "sustained": sustained_figures(w0, w1);
      "stranded": begin
        foreach (stranded_order[n]) begin
          for (int p = 0; p < PORTS; p++) begin
            admitted = u_model.count_packets(p, stranded_from[n], stranded_to[n], 1);
            offered = u_model.count_packets(p, stranded_from[n], stranded_to[n], 0);
            $display("INFO port %0d admitted %0d of %0d packets with BNK %0d full", p, admitted, offered, stranded_order[n]);
            if (offered == 0 || admitted != offered) begin
              fail($sformatf("port %0d admitted %0d of %0d packets with BNK %0d full", p, admitted, offered, stranded_order[n]));
            end
          end
        end
      end
      default: ;
    endcase
  endtask

  initial begin
    int w0;
    int w1;
    int recovered;
    int seed;

    errors = 0;
    cycle = 0;
    watchdog_cycles = 60000;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = 32'h2545_f491 ^ 32'(seed);

    rst_n = 0;
    reg_rst_n = 0;
    scan_in = '0;
    ing_valid = '0;
    ing_sop = '0;
    ing_eop = '0;
    ing_bytes = '0;
    ing_data = '0;
    ing_queue = '0;
    ing_mirror = '0;
    ing_session = '0;
    hdr_in_valid = 0;
    hdr_in_data = '0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    reg_abort = 0;
    reg_hold = 0;
    reg_busy = 0;
    reg_last_rdata = '0;
    reg_last_ack_time = 0;
    probe_value = '0;
    probe_ack_time = 0;
    release_time = 0;
    port_pattern = PATTERN_FULL;
    for (int p = 0; p < PORTS; p++) begin
      serial[p] = 0;
      generator_on[p] = 0;
      generator_count[p] = 0;
      idle_slot[p] = 0;
      idle_phase[p] = p;
      cell_queue[p].delete();
    end
    set_generator(1, 8, 0, 0, 0);
    generator_mirror_all = 0;
    mirror_all_generated = 0;
    mirror_all_count = 0;
    foreach (mirror_all_packet[p]) mirror_all_packet[p] = 0;
    clear_copy_count();
    w0 = 0;
    w1 = 1;
    recovered = 0;

    // the reset synchronizers are asserted by an edge, which a random start may not give
    rst_n = 1;
    reg_rst_n = 1;
    #0.1ns;
    rst_n = 0;
    reg_rst_n = 0;

    power_on_reset();

    case (test)
      "workload": begin
        watchdog_cycles = 45000;
        run_workload(w0, w1);
      end
      "line_rate": run_line_rate();
      "mirror": run_mirror();
      "buffer_full": run_buffer_full(recovered);
      "dsc_ready": run_dsc_ready();
      "session_write": run_session_write();
      "clk_reset": run_clk_reset();
      "reg_reset": run_reg_reset();
      "frees": run_frees();
      "stranded": run_stranded();
      "packet_format": run_packet_format();
      "read_stress": run_read_stress();
      "sustained": begin
        watchdog_cycles = 40000;
        run_sustained(w0, w1);
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    check_results(w0, w1, recovered);
    $display("FIGURE cycles %0d", cycle);
    errors += u_model.errors;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL test=%s errors=%0d", test, errors);
    $finish;
  end

endmodule
