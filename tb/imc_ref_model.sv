module imc_ref_model
  import imc_pkg::*;
(
  input logic                        clk,
  input logic                        rst_n,
  input logic                        reg_clk,
  input logic                        reg_rst_n,

  input logic [PORTS-1:0]            ing_valid,
  input logic [PORTS-1:0]            ing_sop,
  input logic [PORTS-1:0]            ing_eop,
  input logic [PORTS*BYTES_W-1:0]    ing_bytes,
  input logic [PORTS*DATA_W-1:0]     ing_data,
  input logic [PORTS*QUEUE_W-1:0]    ing_queue,
  input logic [PORTS-1:0]            ing_mirror,
  input logic [PORTS*SESSION_W-1:0]  ing_session,

  input logic [BNKS-1:0]             egr_rd_valid,
  input logic [BNKS*ADDR_W-1:0]      egr_rd_addr,
  input logic [BNKS-1:0]             egr_free_valid,
  input logic [BNKS*ADDR_W-1:0]      egr_free_addr,
  input logic [BNKS-1:0]             egr_rd_data_valid,
  input logic [BNKS*DATA_W-1:0]      egr_rd_data,
  input logic [BNKS*LINK_W-1:0]      egr_rd_link,

  input logic [DSC_LANES-1:0]        dsc_valid,
  input logic [DSC_LANES*DSC_W-1:0]  dsc_data,
  input logic [DSC_LANES-1:0]        dsc_ready,

  input logic                        hdr_in_valid,
  input logic [HDR_W-1:0]            hdr_in_data,
  input logic                        hdr_out_valid,
  input logic [HDR_W-1:0]            hdr_out_data,

  input logic                        reg_req,
  input logic                        reg_we,
  input logic [REG_ADDR_W-1:0]       reg_addr,
  input logic [REG_DATA_W-1:0]       reg_wdata,
  input logic                        reg_ack,
  input logic [REG_DATA_W-1:0]       reg_rdata
);

  localparam int MAX_PKTS = 32768;
  localparam int PORT_CELLS = 32768;
  localparam int MAX_CHAINS = 32768;
  localparam int READ_LATENCY = 5;
  localparam int HDR_STAGES = 6;
  localparam int HDR_SEARCH = 12;
  localparam int PTRS = 4096;
  localparam logic [31:0] SESSION_MASK = 32'h803F_3FFF;

  localparam byte FREE = 0;
  localparam byte EXPECTED = 1;
  localparam byte READ = 2;

  // set by the testbench: originals whole and copies started, and copies not truncated
  bit expect_whole;
  bit expect_copy_whole;
  int print_limit;

  int errors;
  int edge_num;
  int epoch;

  // reset tracking
  bit in_reset;
  int fall_edges;
  int e1_edge;
  bit accept;
  int reg_fall_edges;
  bit reg_in_reset;

  // packets seen at the ingress pins
  int packet_count;
  int epoch_first_packet;
  int packet_port [MAX_PKTS];
  int packet_first [MAX_PKTS];
  int packet_cells [MAX_PKTS];
  bit packet_done [MAX_PKTS];
  int packet_edge [MAX_PKTS];
  logic [QUEUE_W-1:0] packet_queue [MAX_PKTS];
  bit packet_mirror [MAX_PKTS];
  logic [SESSION_W-1:0] packet_session [MAX_PKTS];
  logic [31:0] packet_entry_a [MAX_PKTS];
  logic [31:0] packet_entry_b [MAX_PKTS];
  bit packet_whole [MAX_PKTS];
  bit packet_copy_whole [MAX_PKTS];
  int packet_orig [MAX_PKTS];
  int packet_copy [MAX_PKTS];
  int cur_pkt [PORTS];
  int cell_count [PORTS];
  int discarded_cells;

  logic [DATA_W-1:0] cell_data [PORTS*PORT_CELLS];
  logic [BYTES_W-1:0] cell_bytes [PORTS*PORT_CELLS];
  int cell_edge [PORTS*PORT_CELLS];
  int cell_offset [PORTS*PORT_CELLS];

  int pending_orig [PORTS][$];
  int pending_copy [PORTS][$];

  // chains announced by descriptors
  int chain_count;
  int epoch_first_chain;
  int chain_lane [MAX_CHAINS];
  int chain_port [MAX_CHAINS];
  int chain_head [MAX_CHAINS];
  int chain_bytes [MAX_CHAINS];
  int chain_cells [MAX_CHAINS];
  logic [QUEUE_W-1:0] chain_queue [MAX_CHAINS];
  bit chain_copy [MAX_CHAINS];
  bit chain_trunc [MAX_CHAINS];
  int chain_edge [MAX_CHAINS];
  int chain_packet [MAX_CHAINS];
  bit chain_bad [MAX_CHAINS];
  logic [31:0] chain_entry [MAX_CHAINS];
  int chain_reads [MAX_CHAINS];
  int chain_sum [MAX_CHAINS];
  bit chain_done [MAX_CHAINS];
  int chain_length [MAX_CHAINS];
  bit chain_last_trunc [MAX_CHAINS];

  // eight rows, not five: Verilator loses push_back() on a queue array of a size that is
  // not a power of two when the index is a variable
  int lane_desc [8][$];
  int copy_desc [PORTS][$];
  int settled_orig [PORTS];
  int settled_copy [PORTS];
  int settled_orig_packet [PORTS];
  int settled_copy_packet [PORTS];

  // cells owned by egress
  byte live_state [PTRS];
  int live_chain [PTRS];
  int live_idx [PTRS];
  logic [LINK_W-1:0] live_link [PTRS];

  // ingress edge of the cell last read at each pointer, and the pointer of every original and copy cell
  // read, by ingress edge and port
  int written_edge [PTRS];
  int orig_cell_ptr [int];
  logic [LINK_W-1:0] orig_cell_link [int];
  int copy_cell_ptr [int];
  logic [LINK_W-1:0] copy_cell_link [int];

  // packet that starts at each ingress edge and port, and pointers checked against the next packet
  int packet_at [int];
  int kept_checks;

  // read requests in flight
  int request_chain [BNKS][$];
  int request_index [BNKS][$];
  int request_edge [BNKS][$];
  int request_ptr [BNKS][$];
  int read_latency;

  // read data registers sit behind clock gates without a reset of their own
  bit lane_read_since_reset [BNKS];
  int gated_reset_checks;

  int expected_free_drop [BNKS];

  // bad frees that may meet a hand-out of their index
  int last_taken_free [PTRS];
  bit free_meets_hand_out [PTRS];
  int free_drop_slack [BNKS];

  // descriptor handshake
  bit descriptor_held [DSC_LANES];
  logic [DSC_W-1:0] descriptor_held_data [DSC_LANES];

  // header bus
  logic [HDR_W:0] header_history [16];
  int header_mismatch [HDR_SEARCH+1];
  int header_samples;

  // session table and register port
  logic [31:0] session_table [SESSIONS];
  bit session_pending [SESSIONS];
  logic [31:0] session_new [SESSIONS];
  bit reg_prev_req;
  bit reg_prev_ack;
  bit held_we;
  int held_addr;
  logic [31:0] held_wdata;
  logic [31:0] read_value [4096];
  bit read_seen [4096];

  // expected counters, filled by final_check
  int expected_admit [PORTS];
  int expected_drop [PORTS];
  int expected_cells [PORTS];
  int expected_orig_flagged [PORTS];
  int expected_started [SESSIONS];
  int expected_skip_low [SESSIONS];
  int expected_skip_high [SESSIONS];
  int expected_copy_flagged [SESSIONS];
  int flagged_total;

  initial begin
    expect_whole = 0;
    expect_copy_whole = 0;
    print_limit = 30;
    errors = 0;
    edge_num = 0;
    epoch = 0;
    in_reset = 1;
    fall_edges = 0;
    e1_edge = 1 << 30;
    accept = 0;
    reg_fall_edges = 0;
    reg_in_reset = 1;
    packet_count = 0;
    chain_count = 0;
    kept_checks = 0;
    discarded_cells = 0;
    read_latency = -1;
    gated_reset_checks = 0;
    header_samples = 0;
    for (int d = 0; d <= HDR_SEARCH; d++) header_mismatch[d] = 0;
    for (int a = 0; a < 4096; a++) read_seen[a] = 0;
    for (int s = 0; s < SESSIONS; s++) begin
      session_pending[s] = 0;
      session_new[s] = '0;
    end
    reg_prev_req = 0;
    reg_prev_ack = 0;
    held_we = 0;
    held_addr = 0;
    held_wdata = '0;
    clear_state();
  end

  function automatic void fail(string msg);
    errors++;
    if (errors <= print_limit) $display("ERROR edge %0d: %s", edge_num, msg);
  endfunction

  function automatic bit viable(logic [31:0] entry);
    return entry[31] && (entry[13:0] != 0);
  endfunction

  function automatic logic [DATA_W-1:0] byte_mask(int byte_count);
    logic [DATA_W-1:0] mask;
    mask = '0;
    for (int b = 0; b < CELL_BYTES; b++) begin
      if (b < byte_count) mask[8*b +: 8] = 8'hff;
    end
    return mask;
  endfunction

  // clk reset
  function automatic void clear_state();
    epoch++;
    epoch_first_packet = packet_count;
    epoch_first_chain = chain_count;
    for (int p = 0; p < PORTS; p++) begin
      cur_pkt[p] = -1;
      cell_count[p] = 0;
      pending_orig[p].delete();
      pending_copy[p].delete();
      copy_desc[p].delete();
      settled_orig[p] = 0;
      settled_copy[p] = 0;
      settled_orig_packet[p] = -1;
      settled_copy_packet[p] = -1;
    end
    for (int l = 0; l < DSC_LANES; l++) begin
      lane_desc[l].delete();
      descriptor_held[l] = 0;
      descriptor_held_data[l] = '0;
    end
    for (int i = 0; i < BNKS; i++) begin
      request_chain[i].delete();
      request_index[i].delete();
      request_edge[i].delete();
      request_ptr[i].delete();
      expected_free_drop[i] = 0;
      free_drop_slack[i] = 0;
      lane_read_since_reset[i] = 0;
    end
    for (int a = 0; a < PTRS; a++) begin
      live_state[a] = FREE;
      live_chain[a] = -1;
      live_idx[a] = 0;
      live_link[a] = '0;
      written_edge[a] = -1;
      last_taken_free[a] = -1000;
      free_meets_hand_out[a] = 0;
    end
    for (int s = 0; s < SESSIONS; s++) session_table[s] = '0;
    check_kept_pointers();
    orig_cell_ptr.delete();
    orig_cell_link.delete();
    copy_cell_ptr.delete();
    copy_cell_link.delete();
    packet_at.delete();
  endfunction

  function automatic void start_reset();
    if (!in_reset) begin
      in_reset = 1;
      fall_edges = 0;
      clear_state();
    end
  endfunction

  always @(negedge rst_n) start_reset();

  always @(posedge clk) begin
    edge_num = edge_num + 1;
    check_header();

    if (!rst_n) begin
      start_reset();
      fall_edges++;
      if (fall_edges >= 6) check_quiet_outputs();
      accept = 0;
    end else begin
      if (in_reset) begin
        if (fall_edges >= 5) check_quiet_outputs();
        in_reset = 0;
        e1_edge = edge_num;
      end
      accept = (edge_num >= e1_edge + 4);
    end

    if (accept) begin
      check_gated_read_data();
      sample_ingress();
      sample_descriptors();
      sample_read_data();
      sample_read_requests();
      sample_frees();
    end
  end

  function automatic void check_quiet_outputs();
    if (dsc_valid != '0) fail($sformatf("dsc_valid %b during rst_n", dsc_valid));
    if (egr_rd_data_valid != '0) fail($sformatf("egr_rd_data_valid %b during rst_n", egr_rd_data_valid));
  endfunction

  // the gates of the read data registers open in reset, so from E5 these registers hold the BNK's
  // zero read data and nothing of the reads before a clk reset
  function automatic void check_gated_read_data();
    for (int i = 0; i < BNKS; i++) begin
      if (egr_rd_data_valid[i]) lane_read_since_reset[i] = 1;
      if (lane_read_since_reset[i]) continue;
      gated_reset_checks++;
      if (egr_rd_data[i*DATA_W +: DATA_W] != '0 || egr_rd_link[i*LINK_W +: LINK_W] != '0) begin
        fail($sformatf("lane %0d read data not zero after the clk reset and before any read (link %h)", i, egr_rd_link[i*LINK_W +: LINK_W]));
        lane_read_since_reset[i] = 1;
      end
    end
  endfunction

  // header bus
  function automatic void check_header();
    logic [HDR_W:0] now_out;
    header_history[edge_num % 16] = {hdr_in_valid, hdr_in_data};
    if (edge_num <= 16) return;
    now_out = {hdr_out_valid, hdr_out_data};
    header_samples++;
    for (int d = 1; d <= HDR_SEARCH; d++) begin
      if (now_out != header_history[(edge_num - d) % 16]) header_mismatch[d]++;
    end
    if (now_out != header_history[(edge_num - HDR_STAGES) % 16]) begin
      fail($sformatf("header bus out (valid %0b) differs from the input %0d edges earlier", hdr_out_valid, HDR_STAGES));
    end
  endfunction

  // ingress
  function automatic void sample_ingress();
    for (int p = 0; p < PORTS; p++) begin
      if (!ing_valid[p]) continue;
      if (cur_pkt[p] < 0) begin
        if (!ing_sop[p]) begin
          discarded_cells++;
          continue;
        end
        new_packet(p);
      end
      add_cell(p);
      if (cur_pkt[p] >= 0 && ing_eop[p]) begin
        packet_done[cur_pkt[p]] = 1;
        cur_pkt[p] = -1;
      end
    end
  endfunction

  function automatic void new_packet(int p);
    int pid;
    logic [SESSION_W-1:0] s;
    if (packet_count >= MAX_PKTS) begin
      fail("model packet store is full");
      $finish;
    end
    pid = packet_count;
    packet_count++;
    s = ing_session[p*SESSION_W +: SESSION_W];
    packet_port[pid] = p;
    packet_first[pid] = p * PORT_CELLS + cell_count[p];
    packet_cells[pid] = 0;
    packet_done[pid] = 0;
    packet_edge[pid] = edge_num;
    packet_queue[pid] = ing_queue[p*QUEUE_W +: QUEUE_W];
    packet_mirror[pid] = ing_mirror[p];
    packet_session[pid] = s;
    packet_entry_a[pid] = session_table[s];
    packet_entry_b[pid] = session_pending[s] ? session_new[s] : session_table[s];
    packet_whole[pid] = expect_whole;
    packet_copy_whole[pid] = expect_copy_whole;
    packet_orig[pid] = -1;
    packet_copy[pid] = -1;
    cur_pkt[p] = pid;
    packet_at[edge_num * PORTS + p] = pid;
    pending_orig[p].push_back(pid);
    if (ing_mirror[p] && (viable(packet_entry_a[pid]) || viable(packet_entry_b[pid]))) begin
      pending_copy[p].push_back(pid);
    end
  endfunction

  function automatic void add_cell(int p);
    int pid;
    int cell_index;
    pid = cur_pkt[p];
    if (cell_count[p] >= PORT_CELLS) begin
      fail("model cell store is full");
      $finish;
    end
    cell_index = p * PORT_CELLS + cell_count[p];
    cell_count[p]++;
    cell_data[cell_index] = ing_data[p*DATA_W +: DATA_W];
    cell_bytes[cell_index] = ing_bytes[p*BYTES_W +: BYTES_W];
    cell_edge[cell_index] = edge_num;
    if (packet_cells[pid] == 0) cell_offset[cell_index] = 0;
    else cell_offset[cell_index] = cell_offset[cell_index-1] + int'(cell_bytes[cell_index-1]);
    packet_cells[pid]++;
  endfunction

  // descriptors
  function automatic void sample_descriptors();
    logic [DSC_W-1:0] d;
    for (int l = 0; l < DSC_LANES; l++) begin
      d = dsc_data[l*DSC_W +: DSC_W];
      if (descriptor_held[l] && (!dsc_valid[l] || d != descriptor_held_data[l])) begin
        fail($sformatf("lane %0d dropped or changed a descriptor before it was taken", l));
      end
      if (dsc_valid[l] && dsc_ready[l]) begin
        take_descriptor(l, d);
        descriptor_held[l] = 0;
      end else begin
        descriptor_held[l] = dsc_valid[l];
        descriptor_held_data[l] = d;
      end
    end
  endfunction

  function automatic void take_descriptor(int l, logic [DSC_W-1:0] d);
    int c;
    int head;
    head = int'(d[DSC_HEAD_LSB +: PTR_W]);
    if (chain_count >= MAX_CHAINS) begin
      fail("model chain store is full");
      $finish;
    end
    c = chain_count;
    chain_count++;
    chain_lane[c] = l;
    chain_port[c] = int'(d[DSC_PORT_LSB +: 2]);
    chain_head[c] = head;
    chain_bytes[c] = int'(d[DSC_BYTES_LSB +: PKT_BYTES_W]);
    chain_cells[c] = int'(d[DSC_CELLS_LSB +: PKT_CELLS_W]);
    chain_queue[c] = d[DSC_QUEUE_LSB +: QUEUE_W];
    chain_copy[c] = d[DSC_COPY];
    chain_trunc[c] = d[DSC_TRUNC];
    chain_edge[c] = edge_num;
    chain_packet[c] = -1;
    chain_bad[c] = 0;
    chain_entry[c] = '0;
    chain_reads[c] = 0;
    chain_sum[c] = 0;
    chain_done[c] = 0;
    chain_length[c] = 0;
    chain_last_trunc[c] = 0;
    lane_desc[l].push_back(c);

    if (d[47:45] != 0) fail($sformatf("lane %0d descriptor %h has reserved bits set", l, d));
    if (l < PORTS && (chain_copy[c] || chain_port[c] != l)) begin
      fail($sformatf("lane %0d descriptor %h is not an original of port %0d", l, d, l));
      chain_bad[c] = 1;
    end
    if (l == PORTS && !chain_copy[c]) begin
      fail($sformatf("lane 4 descriptor %h is not a copy", d));
      chain_bad[c] = 1;
    end
    if (l == PORTS) copy_desc[chain_port[c]].push_back(c);

    if (live_state[head] != FREE) begin
      fail($sformatf("head pointer %03h of lane %0d is already a cell of a live chain", head, l));
    end else begin
      live_state[head] = EXPECTED;
      live_chain[head] = c;
      live_idx[head] = 0;
    end
  endfunction

  // egress reads
  function automatic void sample_read_requests();
    int ptr;
    for (int i = 0; i < BNKS; i++) begin
      if (!egr_rd_valid[i]) continue;
      ptr = (i << ADDR_W) | int'(egr_rd_addr[i*ADDR_W +: ADDR_W]);
      request_edge[i].push_back(edge_num);
      request_ptr[i].push_back(ptr);
      if (live_state[ptr] == FREE) begin
        fail($sformatf("egress read %03h, which is no cell of a taken chain", ptr));
        request_chain[i].push_back(-1);
        request_index[i].push_back(0);
      end else begin
        request_chain[i].push_back(live_chain[ptr]);
        request_index[i].push_back(live_idx[ptr]);
      end
    end
  endfunction

  function automatic void drop_request(int i);
    request_chain[i].delete(0);
    request_index[i].delete(0);
    request_ptr[i].delete(0);
    request_edge[i].delete(0);
  endfunction

  function automatic void sample_read_data();
    int c;
    int index;
    int ptr;
    int req_edge;
    for (int i = 0; i < BNKS; i++) begin
      if (egr_rd_data_valid[i]) begin
        if (request_edge[i].size() == 0) begin
          fail($sformatf("lane %0d read data without a request", i));
          continue;
        end
        c = request_chain[i][0];
        index = request_index[i][0];
        ptr = request_ptr[i][0];
        req_edge = request_edge[i][0];
        drop_request(i);
        if (read_latency < 0) read_latency = edge_num - req_edge;
        if (edge_num - req_edge != READ_LATENCY) begin
          fail($sformatf("lane %0d read of %03h answered after %0d cycles", i, ptr, edge_num - req_edge));
        end
        if (c >= 0) check_cell(c, index, ptr, egr_rd_data[i*DATA_W +: DATA_W], egr_rd_link[i*LINK_W +: LINK_W]);
      end
      while (request_edge[i].size() > 0 && edge_num - request_edge[i][0] > READ_LATENCY) begin
        fail($sformatf("lane %0d read of %03h got no data", i, request_ptr[i][0]));
        drop_request(i);
      end
    end
  endfunction

  function automatic int expected_bytes(int c, int index);
    int pid;
    int cell_index;
    int length;
    pid = chain_packet[c];
    cell_index = packet_first[pid] + index;
    if (!chain_copy[c]) return int'(cell_bytes[cell_index]);
    length = int'(chain_entry[c][13:0]);
    if (cell_offset[cell_index] >= length) return -1;
    if (int'(cell_bytes[cell_index]) < length - cell_offset[cell_index]) return int'(cell_bytes[cell_index]);
    return length - cell_offset[cell_index];
  endfunction

  function automatic bit head_matches(int pid, int byte_count, logic [DATA_W-1:0] data, int want_bytes);
    logic [DATA_W-1:0] mask;
    if (byte_count != want_bytes) return 0;
    mask = byte_mask(byte_count);
    return ((data ^ cell_data[packet_first[pid]]) & mask) == '0;
  endfunction

  function automatic void bind_chain(int c, int byte_count, logic [DATA_W-1:0] data);
    int p;
    int pid;
    int length;
    int want;
    logic [31:0] entry;
    p = chain_port[c];
    if (!chain_copy[c]) begin
      for (int k = 0; k < pending_orig[p].size(); k++) begin
        pid = pending_orig[p][k];
        if (packet_edge[pid] >= chain_edge[c]) break;
        if (head_matches(pid, byte_count, data, int'(cell_bytes[packet_first[pid]]))) begin
          chain_packet[c] = pid;
          packet_orig[pid] = c;
          pending_orig[p].delete(k);
          break;
        end
      end
    end else begin
      for (int k = 0; k < pending_copy[p].size(); k++) begin
        pid = pending_copy[p][k];
        if (packet_edge[pid] >= chain_edge[c]) break;
        for (int e = 0; e < 2; e++) begin
          entry = (e == 0) ? packet_entry_a[pid] : packet_entry_b[pid];
          if (!viable(entry) || entry[21:16] != chain_queue[c]) continue;
          length = int'(entry[13:0]);
          want = int'(cell_bytes[packet_first[pid]]);
          if (length < want) want = length;
          if (head_matches(pid, byte_count, data, want)) begin
            chain_packet[c] = pid;
            chain_entry[c] = entry;
            packet_copy[pid] = c;
            pending_copy[p].delete(k);
            break;
          end
        end
        if (chain_packet[c] >= 0) break;
      end
    end
    if (chain_packet[c] < 0) begin
      chain_bad[c] = 1;
      fail($sformatf("lane %0d descriptor (head %03h, %0d bytes, queue %0d) matches no packet of port %0d",
                     chain_lane[c], chain_head[c], chain_bytes[c], chain_queue[c], p));
    end
    settle_order(p);
  endfunction

  // once the descriptors of a lane are bound in order, the packets skipped between them were dropped
  function automatic void settle_order(int p);
    int c;
    while (settled_orig[p] < lane_desc[p].size()) begin
      c = lane_desc[p][settled_orig[p]];
      if (chain_packet[c] < 0 && !chain_bad[c]) break;
      if (!chain_bad[c]) begin
        if (chain_packet[c] <= settled_orig_packet[p]) fail($sformatf("lane %0d descriptors out of packet order", p));
        settled_orig_packet[p] = chain_packet[c];
        while (pending_orig[p].size() > 0 && pending_orig[p][0] < chain_packet[c]) pending_orig[p].delete(0);
      end
      settled_orig[p]++;
    end
    while (settled_copy[p] < copy_desc[p].size()) begin
      c = copy_desc[p][settled_copy[p]];
      if (chain_packet[c] < 0 && !chain_bad[c]) break;
      if (!chain_bad[c]) begin
        if (chain_packet[c] <= settled_copy_packet[p]) fail($sformatf("lane 4 copies of port %0d out of packet order", p));
        settled_copy_packet[p] = chain_packet[c];
        while (pending_copy[p].size() > 0 && pending_copy[p][0] < chain_packet[c]) pending_copy[p].delete(0);
      end
      settled_copy[p]++;
    end
  endfunction

  function automatic void check_cell(int c, int index, int ptr, logic [DATA_W-1:0] data, logic [LINK_W-1:0] link);
    int byte_count;
    int want;
    int pid;
    int next_ptr;
    logic [DATA_W-1:0] mask;
    string where;
    byte_count = int'(link[LINK_BYTES_LSB +: BYTES_W]);
    where = $sformatf("cell %0d (%03h) of lane %0d chain at %03h", index, ptr, chain_lane[c], chain_head[c]);

    if (^link != 1'b0) fail($sformatf("%s: link word %h has bad parity", where, link));
    if (link[30:22] != 0) fail($sformatf("%s: link word %h has reserved bits set", where, link));
    if (link[LINK_START] != (index == 0)) fail($sformatf("%s: start flag %0b", where, link[LINK_START]));
    if (link[LINK_COPY] != chain_copy[c]) fail($sformatf("%s: copy flag %0b", where, link[LINK_COPY]));
    if (link[LINK_TRUNC] && !link[LINK_END]) fail($sformatf("%s: truncated flag on a cell that is not last", where));

    if (index < chain_reads[c]) begin
      if (link != live_link[ptr]) fail($sformatf("%s: link changed on a second read", where));
    end

    if (index == 0 && chain_packet[c] < 0 && !chain_bad[c]) bind_chain(c, byte_count, data);

    if (chain_packet[c] >= 0) begin
      pid = chain_packet[c];
      if (index >= packet_cells[pid]) begin
        fail($sformatf("%s: packet has only %0d cells", where, packet_cells[pid]));
      end else begin
        want = expected_bytes(c, index);
        if (want < 0) fail($sformatf("%s: copy runs past its truncation length", where));
        else if (byte_count != want) fail($sformatf("%s: %0d bytes, expected %0d", where, byte_count, want));
        mask = byte_mask(byte_count);
        if (((data ^ cell_data[packet_first[pid] + index]) & mask) != '0) fail($sformatf("%s: data differs", where));
      end
    end

    if (index != chain_reads[c]) return;

    chain_reads[c]++;
    chain_sum[c] += byte_count;
    if (chain_packet[c] >= 0 && index < packet_cells[chain_packet[c]]) begin
      written_edge[ptr] = cell_edge[packet_first[chain_packet[c]] + index];
      if (!chain_copy[c]) begin
        orig_cell_ptr[written_edge[ptr] * PORTS + chain_port[c]] = ptr;
        orig_cell_link[written_edge[ptr] * PORTS + chain_port[c]] = link;
      end else begin
        copy_cell_ptr[written_edge[ptr] * PORTS + chain_port[c]] = ptr;
        copy_cell_link[written_edge[ptr] * PORTS + chain_port[c]] = link;
      end
    end
    live_state[ptr] = READ;
    live_link[ptr] = link;
    if (link[LINK_END]) begin
      // an original ends early only when it found no pointer, and then writes 0 as next
      if (link[LINK_TRUNC] && !chain_copy[c] && link[LINK_NEXT_LSB +: PTR_W] != 0) begin
        fail($sformatf("%s: truncated original has next pointer %03h", where, link[LINK_NEXT_LSB +: PTR_W]));
      end
      chain_length[c] = index + 1;
      chain_last_trunc[c] = link[LINK_TRUNC];
      finish_chain(c);
    end else begin
      next_ptr = int'(link[LINK_NEXT_LSB +: PTR_W]);
      if (live_state[next_ptr] != FREE) begin
        fail($sformatf("%s: next pointer %03h is already a cell of a live chain", where, next_ptr));
      end else begin
        live_state[next_ptr] = EXPECTED;
        live_chain[next_ptr] = c;
        live_idx[next_ptr] = index + 1;
      end
    end
  endfunction

  // natural end of a copy: cells up to the one that reaches the length
  function automatic int natural_end(int pid, int length);
    int cell_index;
    for (int j = 0; j < packet_cells[pid]; j++) begin
      cell_index = packet_first[pid] + j;
      if (cell_offset[cell_index] + int'(cell_bytes[cell_index]) >= length) return j + 1;
    end
    if (packet_done[pid]) return packet_cells[pid];
    return -1;
  endfunction

  function automatic void finish_chain(int c);
    int pid;
    int k;
    int m;
    string what;
    chain_done[c] = 1;
    k = chain_length[c];
    what = $sformatf("lane %0d chain at %03h", chain_lane[c], chain_head[c]);
    if (chain_cells[c] != (k % 512)) fail($sformatf("%s: descriptor has %0d cells, chain %0d", what, chain_cells[c], k));
    if (chain_bytes[c] != (chain_sum[c] % 16384)) fail($sformatf("%s: descriptor has %0d bytes, chain %0d", what, chain_bytes[c], chain_sum[c]));
    if (chain_trunc[c] != chain_last_trunc[c]) fail($sformatf("%s: descriptor truncated flag %0b, last cell %0b", what, chain_trunc[c], chain_last_trunc[c]));
    if (chain_packet[c] < 0) return;
    pid = chain_packet[c];
    if (!chain_copy[c]) begin
      if (chain_queue[c] != packet_queue[pid]) fail($sformatf("%s: queue %0d, expected %0d", what, chain_queue[c], packet_queue[pid]));
      if (!chain_trunc[c]) begin
        if (!packet_done[pid] || k != packet_cells[pid]) fail($sformatf("%s: %0d cells of a %0d-cell packet without the truncated flag", what, k, packet_cells[pid]));
      end else begin
        if (packet_done[pid] && k >= packet_cells[pid]) fail($sformatf("%s: truncated at the packet's last cell", what));
      end
    end else begin
      m = natural_end(pid, int'(chain_entry[c][13:0]));
      if (!chain_trunc[c]) begin
        if (m != k) fail($sformatf("%s: copy of %0d cells, expected %0d", what, k, m));
      end else begin
        if (m >= 0 && k > m) fail($sformatf("%s: truncated copy longer than its length", what));
      end
    end
  endfunction

  // frees

  // a bad free sampled at edge T is taken when its index leaves the free list at H <= T+1, and dropped
  // otherwise. H is not seen at the pins, so a drop is sure only for an index freed at most two edges
  // earlier, which is still on its way into the FIFO, or for one beyond the reach of the counter, which
  // hands out one index per cycle from E1 on.
  function automatic bit surely_dropped(int ptr);
    int start;
    if (edge_num - last_taken_free[ptr] <= 2) return 1;
    start = (ptr[9:8] < 2) ? 5 : 4;
    return int'(ptr[7:0]) - start > edge_num + 3 - e1_edge;
  endfunction

  function automatic void sample_frees();
    int ptr;
    for (int i = 0; i < BNKS; i++) begin
      if (!egr_free_valid[i]) continue;
      ptr = (i << ADDR_W) | int'(egr_free_addr[i*ADDR_W +: ADDR_W]);
      case (live_state[ptr])
        READ: begin
          live_state[ptr] = FREE;
          live_chain[ptr] = -1;
          last_taken_free[ptr] = edge_num;
          // a stale free and the new owner's free count one drop together, at one or the other
          if (free_meets_hand_out[ptr]) begin
            free_meets_hand_out[ptr] = 0;
            free_drop_slack[i]--;
          end
        end
        EXPECTED: fail($sformatf("egress freed %03h before reading it", ptr));
        default: begin
          expected_free_drop[i]++;
          if (!surely_dropped(ptr) && !free_meets_hand_out[ptr]) begin
            free_meets_hand_out[ptr] = 1;
            free_drop_slack[i]++;
          end
        end
      endcase
    end
  endfunction

  // register port
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_in_reset = 1;
      reg_fall_edges++;
      if (reg_fall_edges >= 2 && reg_ack) fail("reg_ack high during reg_rst_n");
    end else begin
      if (reg_in_reset && reg_fall_edges >= 1 && reg_ack) fail("reg_ack high after the first reg_clk edge of reg_rst_n");
      reg_in_reset = 0;
      reg_fall_edges = 0;
    end

    // the requester reacts on the falling edge, so an access completes with the fields held before
    if (reg_req && !reg_prev_req && reg_we && int'(reg_addr) < SESSIONS) begin
      session_pending[reg_addr[3:0]] = 1;
      session_new[reg_addr[3:0]] = reg_wdata & SESSION_MASK;
    end
    if (reg_rst_n && !reg_in_reset) begin
      if (reg_ack && !reg_prev_ack) begin
        if (!reg_prev_req) fail("reg_ack rose without reg_req");
        else complete_access();
      end
      if (!reg_ack && reg_prev_ack && reg_prev_req) fail("reg_ack fell while reg_req was high");
    end
    if (reg_req) begin
      held_we = reg_we;
      held_addr = int'(reg_addr);
      held_wdata = reg_wdata;
    end
    reg_prev_req = reg_req;
    reg_prev_ack = reg_ack;
  end

  function automatic void complete_access();
    int a;
    a = held_addr;
    if (held_we) begin
      if (a < SESSIONS) begin
        session_table[a] = held_wdata & SESSION_MASK;
        session_pending[a] = 0;
      end
      return;
    end
    read_value[a] = reg_rdata;
    read_seen[a] = 1;
    if (a < SESSIONS) begin
      if (reg_rdata != session_table[a]) fail($sformatf("SESSION[%0d] read %h, expected %h", a, reg_rdata, session_table[a]));
    end else if (!counter_address(a)) begin
      if (reg_rdata != 0) fail($sformatf("unused address %03h read %h", a, reg_rdata));
    end
  endfunction

  function automatic bit counter_address(int a);
    if (a >= 'h100 && a < 'h140) return 1;
    if (a >= 'h200 && a < 'h220 && (a % 8) < 5) return 1;
    if (a >= 'h300 && a < 'h304) return 1;
    return 0;
  endfunction

  // the pointer that an original takes at its last cell heads the port's next packet. Only a mover takes it
  // away, as the next cell of a packet that it continues, or as the head of its own next packet while the
  // port is calm, so never when the port's next cell starts a packet
  function automatic void check_kept_pointers();
    int uses [int][$];
    int key;
    int later;
    int e;
    int p;
    int next_ptr;
    logic [LINK_W-1:0] link;
    if (orig_cell_ptr.first(key)) begin
      do uses[orig_cell_ptr[key]].push_back(key);
      while (orig_cell_ptr.next(key));
    end
    if (!orig_cell_link.first(key)) return;
    do begin
      link = orig_cell_link[key];
      e = key / PORTS;
      p = key % PORTS;
      next_ptr = int'(link[LINK_NEXT_LSB +: PTR_W]);
      if (link[LINK_END] && next_ptr != 0 && packet_at.exists((e + 1) * PORTS + p)) begin
        kept_checks++;
        if (orig_cell_ptr.exists((e + 1) * PORTS + p) && orig_cell_ptr[(e + 1) * PORTS + p] != next_ptr) begin
          fail($sformatf("port %0d packet at edge %0d starts at %03h, not at %03h, the next pointer of the cell before",
                         p, e + 1, orig_cell_ptr[(e + 1) * PORTS + p], next_ptr));
        end
        if (uses.exists(next_ptr)) begin
          foreach (uses[next_ptr][k]) begin
            later = uses[next_ptr][k];
            if (later / PORTS <= e) continue;
            if (later % PORTS != p && orig_cell_link[later][LINK_START]) begin
              fail($sformatf("port %0d packet at edge %0d starts at %03h, the next pointer of the last cell of port %0d at edge %0d, whose next cell starts a packet",
                             later % PORTS, later / PORTS, next_ptr, p, e));
            end
            break;
          end
        end
      end
    end while (orig_cell_link.next(key));
  endfunction

  // end of run
  function automatic void final_check();
    int orig_length;
    int copy_length;
    int m;
    int c;
    int s;
    int key;
    int prev_key;
    bit viable_a;
    bit viable_b;

    for (int i = 0; i < BNKS; i++) begin
      if (request_edge[i].size() != 0) fail($sformatf("lane %0d reads still in flight at the end", i));
    end
    check_kept_pointers();
    if (gated_reset_checks == 0) fail("no read data was sampled between a clk reset and the first read");
    for (int ch = epoch_first_chain; ch < chain_count; ch++) begin
      if (!chain_done[ch] && !chain_bad[ch]) fail($sformatf("lane %0d chain at %03h was not read to its end", chain_lane[ch], chain_head[ch]));
    end
    for (int p = 0; p < PORTS; p++) begin
      expected_admit[p] = 0;
      expected_drop[p] = 0;
      expected_cells[p] = 0;
      expected_orig_flagged[p] = 0;
    end
    for (int q = 0; q < SESSIONS; q++) begin
      expected_started[q] = 0;
      expected_skip_low[q] = 0;
      expected_skip_high[q] = 0;
      expected_copy_flagged[q] = 0;
    end
    flagged_total = 0;

    for (int pid = epoch_first_packet; pid < packet_count; pid++) begin
      int p;
      p = packet_port[pid];
      s = int'(packet_session[pid]);
      if (!packet_done[pid]) fail($sformatf("packet %0d of port %0d never ended", pid, p));
      orig_length = -1;
      if (packet_orig[pid] >= 0) begin
        c = packet_orig[pid];
        orig_length = chain_length[c];
        expected_admit[p]++;
        expected_cells[p] += orig_length;
        if (chain_trunc[c]) begin
          expected_orig_flagged[p]++;
          flagged_total++;
        end
        if (packet_whole[pid] && chain_trunc[c]) fail($sformatf("port %0d packet at edge %0d truncated after %0d cells", p, packet_edge[pid], orig_length));
      end else begin
        expected_drop[p]++;
        if (packet_whole[pid]) fail($sformatf("port %0d packet at edge %0d was dropped", p, packet_edge[pid]));
      end

      if (!packet_mirror[pid]) continue;
      viable_a = viable(packet_entry_a[pid]);
      viable_b = viable(packet_entry_b[pid]);
      if (packet_copy[pid] >= 0) begin
        c = packet_copy[pid];
        copy_length = chain_length[c];
        expected_started[s]++;
        if (chain_trunc[c]) begin
          expected_copy_flagged[s]++;
          flagged_total++;
        end
        m = natural_end(pid, int'(chain_entry[c][13:0]));
        if (packet_orig[pid] < 0) fail($sformatf("port %0d packet at edge %0d has a copy but was not admitted", p, packet_edge[pid]));
        else if (chain_trunc[packet_orig[pid]]) begin
          if (copy_length > orig_length) fail($sformatf("port %0d packet at edge %0d: copy runs past the original's early end", p, packet_edge[pid]));
          if (m > orig_length && !chain_trunc[c]) fail($sformatf("port %0d packet at edge %0d: copy not truncated with its original", p, packet_edge[pid]));
        end
        if (chain_trunc[c] && copy_length == m && !(packet_orig[pid] >= 0 && chain_trunc[packet_orig[pid]] && orig_length == copy_length)) begin
          fail($sformatf("port %0d packet at edge %0d: copy flagged truncated at its natural end", p, packet_edge[pid]));
        end
        if (packet_copy_whole[pid] && chain_trunc[c]) fail($sformatf("port %0d packet at edge %0d: copy truncated after %0d cells", p, packet_edge[pid], copy_length));
      end else begin
        if (viable_a && viable_b) expected_skip_low[s]++;
        if (viable_a || viable_b) expected_skip_high[s]++;
        if (packet_whole[pid] && viable_a && viable_b) fail($sformatf("port %0d packet at edge %0d: copy not started", p, packet_edge[pid]));
      end
    end

    prev_key = -1;
    for (int k = 0; k < lane_desc[PORTS].size(); k++) begin
      c = lane_desc[PORTS][k];
      if (chain_packet[c] < 0 || chain_length[c] == 0) continue;
      key = cell_edge[packet_first[chain_packet[c]] + chain_length[c] - 1] * 4 + chain_port[c];
      if (key <= prev_key) fail($sformatf("lane 4 descriptor %0d out of last-cell order", k));
      prev_key = key;
    end
  endfunction

  function automatic void expect_reg(int a, int want);
    if (!read_seen[a]) begin
      fail($sformatf("register %03h was not read", a));
      return;
    end
    if (read_value[a] != want) fail($sformatf("register %03h read %0d, expected %0d", a, read_value[a], want));
  endfunction

  function automatic void check_registers();
    int a;
    int sum;
    for (int p = 0; p < PORTS; p++) begin
      a = 'h200 + 8 * p;
      expect_reg(a, expected_admit[p]);
      expect_reg(a + 1, expected_drop[p]);
      expect_reg(a + 2, expected_cells[p]);
      if (read_seen[a + 3] && read_seen[a + 4]) begin
        sum = int'(read_value[a + 3]) + int'(read_value[a + 4]);
        if (sum != expected_orig_flagged[p]) fail($sformatf("port %0d truncation counters %0d + %0d, expected %0d flagged originals",
                                                       p, read_value[a + 3], read_value[a + 4], expected_orig_flagged[p]));
      end else fail($sformatf("port %0d truncation counters were not read", p));
    end
    for (int s = 0; s < SESSIONS; s++) begin
      a = 'h100 + 4 * s;
      expect_reg(a, expected_started[s]);
      if (!read_seen[a + 1]) fail($sformatf("register %03h was not read", a + 1));
      else if (int'(read_value[a + 1]) < expected_skip_low[s] || int'(read_value[a + 1]) > expected_skip_high[s]) begin
        fail($sformatf("COPY_SKIPPED[%0d] read %0d, expected %0d to %0d", s, read_value[a + 1], expected_skip_low[s], expected_skip_high[s]));
      end
      if (read_seen[a + 2] && read_seen[a + 3]) begin
        sum = int'(read_value[a + 2]) + int'(read_value[a + 3]);
        if (sum != expected_copy_flagged[s]) fail($sformatf("session %0d truncation counters %0d + %0d, expected %0d flagged copies",
                                                       s, read_value[a + 2], read_value[a + 3], expected_copy_flagged[s]));
      end else fail($sformatf("session %0d truncation counters were not read", s));
    end
    check_free_drops();
  endfunction

  // until the new owner frees it, a stale free that met a hand-out may have been taken without a count
  function automatic void check_free_drop(int k);
    int a;
    int low;
    a = 'h300 + k;
    low = expected_free_drop[k] - free_drop_slack[k];
    if (!read_seen[a]) fail($sformatf("register %03h was not read", a));
    else if (int'(read_value[a]) < low || int'(read_value[a]) > expected_free_drop[k]) begin
      if (low == expected_free_drop[k]) fail($sformatf("FREE_DROPPED[%0d] read %0d, expected %0d", k, read_value[a], low));
      else fail($sformatf("FREE_DROPPED[%0d] read %0d, expected %0d to %0d", k, read_value[a], low, expected_free_drop[k]));
    end
  endfunction

  function automatic void check_free_drops();
    for (int k = 0; k < BNKS; k++) check_free_drop(k);
  endfunction

  function automatic void forget_reads();
    for (int a = 0; a < 4096; a++) read_seen[a] = 0;
  endfunction

  // queries for the testbench, valid after final_check
  function automatic int count_whole(int p, bit copy, int since_edge);
    int n;
    int c;
    n = 0;
    for (int pid = epoch_first_packet; pid < packet_count; pid++) begin
      if (packet_port[pid] != p || packet_edge[pid] < since_edge) continue;
      c = copy ? packet_copy[pid] : packet_orig[pid];
      if (c >= 0 && !chain_trunc[c]) n++;
    end
    return n;
  endfunction

  function automatic int count_started(int p, int since_edge);
    int n;
    n = 0;
    for (int pid = epoch_first_packet; pid < packet_count; pid++) begin
      if (packet_port[pid] == p && packet_edge[pid] >= since_edge && packet_copy[pid] >= 0) n++;
    end
    return n;
  endfunction

  function automatic int count_packets(int p, int from_edge, int to_edge, bit admitted_only);
    int n;
    n = 0;
    for (int pid = epoch_first_packet; pid < packet_count; pid++) begin
      if (packet_port[pid] != p || packet_edge[pid] < from_edge || packet_edge[pid] >= to_edge) continue;
      if (!admitted_only || packet_orig[pid] >= 0) n++;
    end
    return n;
  endfunction

  function automatic int copy_cells_written();
    int n;
    n = 0;
    for (int pid = epoch_first_packet; pid < packet_count; pid++) begin
      if (packet_copy[pid] >= 0) n += chain_length[packet_copy[pid]];
    end
    return n;
  endfunction

  function automatic int orig_cells_in_window(int from_edge, int to_edge);
    int n;
    int c;
    int e;
    n = 0;
    for (int pid = epoch_first_packet; pid < packet_count; pid++) begin
      c = packet_orig[pid];
      if (c < 0) continue;
      for (int j = 0; j < chain_length[c]; j++) begin
        e = cell_edge[packet_first[pid] + j];
        if (e >= from_edge && e < to_edge) n++;
      end
    end
    return n;
  endfunction

  function automatic int last_cell_edge(int c);
    if (chain_packet[c] < 0 || chain_length[c] == 0) return -1;
    return cell_edge[packet_first[chain_packet[c]] + chain_length[c] - 1];
  endfunction

  function automatic int header_stages();
    int found;
    found = 0;
    for (int d = 1; d <= HDR_SEARCH; d++) begin
      if (header_mismatch[d] == 0 && header_samples > 0) begin
        if (found != 0) return -1;
        found = d;
      end
    end
    return found;
  endfunction

endmodule
