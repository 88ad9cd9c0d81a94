// Self-checking testbench of beamish_tph
//
// Design-review findings and model counterexamples, and the checks that cover them:
//
//   finding                              check                        run
//   R1                                   latency_limit                workload, apb_traffic, shapes, hazards
//   R1                                   latency_after_transient      random_addr
//   R1                                   latency_after_credit_return  random_addr
//   R2, R3                               line_rate                    workload
//   R4                                   core_reset_outstanding       core_reset
//   R5                                   reset_quiet_ports            core_reset, both_reset, apb_reset
//   R6                                   default_target_kept          apb_reset
//   R7                                   full_line_opcode             every run
//   R8                                   random_address_rate          random_addr
//   R8                                   aliasing_streams             hazards
//   model_crossing_writes_holding_home   crossing_writes              stale
//   model_same_line_collision            same_line_collision          hazards
//   model_same_line_back_to_back         same_line_back_to_back       hazards
//   model_full_tracker_check_pointer     full_tracker_check_pointer   hazards
//   model_short_link_low                 short_link_low               core_reset
//   model_responses_while_link_down      responses_while_link_down    core_reset
//   -                                    data_order, data_port_idle   every run
//   -                                    stale_before_request         stale
//   -                                    orphan_after_reset           core_reset
//   -                                    latency_after_full           apb_traffic
//   -                                    dropped_tlps_no_entry        shapes
//   -                                    scan_reset_quiet             both_reset
//   -                                    scan_reset_release           both_reset
//   -                                    answer_meets_reset           core_reset
`timescale 1ns/1ps

module tb_beamish_tph;
  import tph_ref_pkg::*;

  // Ports
  logic         clk_core = 1'b0;
  logic         clk_apb = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_apb_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = 16'd0;
  wire  [15:0]  scan_out;
  logic         tlp_valid = 1'b0;
  wire          tlp_ready;
  logic         tlp_sop = 1'b0;
  logic         tlp_eop = 1'b0;
  logic [127:0] tlp_hdr = 128'd0;
  logic [511:0] tlp_data = 512'd0;
  wire          mesh_req_valid;
  wire  [1:0]   mesh_req_target;
  wire  [1:0]   mesh_req_opcode;
  wire  [6:0]   mesh_req_txnid;
  wire  [45:0]  mesh_req_addr;
  wire          mesh_req_stash_en;
  wire  [1:0]   mesh_req_stash_level;
  logic [3:0]   mesh_req_crd = 4'd0;
  wire          mesh_dat_valid;
  wire  [6:0]   mesh_dat_txnid;
  wire  [511:0] mesh_dat_data;
  wire  [63:0]  mesh_dat_be;
  logic         mesh_dat_crd = 1'b0;
  logic         mesh_rsp0_valid = 1'b0;
  logic [1:0]   mesh_rsp0_opcode = 2'd0;
  logic [6:0]   mesh_rsp0_txnid = 7'd0;
  logic         mesh_rsp1_valid = 1'b0;
  logic [1:0]   mesh_rsp1_opcode = 2'd0;
  logic [6:0]   mesh_rsp1_txnid = 7'd0;
  wire          mesh_ack_valid;
  wire  [6:0]   mesh_ack_txnid;
  wire          mesh_link_up;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [12:0]  apb_paddr = 13'd0;
  logic [31:0]  apb_pwdata = 32'd0;
  logic [3:0]   apb_pstrb = 4'd0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  beamish_tph dut (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .clk_apb             (clk_apb),
    .rst_apb_n           (rst_apb_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .tlp_valid           (tlp_valid),
    .tlp_ready           (tlp_ready),
    .tlp_sop             (tlp_sop),
    .tlp_eop             (tlp_eop),
    .tlp_hdr             (tlp_hdr),
    .tlp_data            (tlp_data),
    .mesh_req_valid      (mesh_req_valid),
    .mesh_req_target     (mesh_req_target),
    .mesh_req_opcode     (mesh_req_opcode),
    .mesh_req_txnid      (mesh_req_txnid),
    .mesh_req_addr       (mesh_req_addr),
    .mesh_req_stash_en   (mesh_req_stash_en),
    .mesh_req_stash_level(mesh_req_stash_level),
    .mesh_req_crd        (mesh_req_crd),
    .mesh_dat_valid      (mesh_dat_valid),
    .mesh_dat_txnid      (mesh_dat_txnid),
    .mesh_dat_data       (mesh_dat_data),
    .mesh_dat_be         (mesh_dat_be),
    .mesh_dat_crd        (mesh_dat_crd),
    .mesh_rsp0_valid     (mesh_rsp0_valid),
    .mesh_rsp0_opcode    (mesh_rsp0_opcode),
    .mesh_rsp0_txnid     (mesh_rsp0_txnid),
    .mesh_rsp1_valid     (mesh_rsp1_valid),
    .mesh_rsp1_opcode    (mesh_rsp1_opcode),
    .mesh_rsp1_txnid     (mesh_rsp1_txnid),
    .mesh_ack_valid      (mesh_ack_valid),
    .mesh_ack_txnid      (mesh_ack_txnid),
    .mesh_link_up        (mesh_link_up),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_pstrb           (apb_pstrb),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr)
  );

  // Edges are counted with the first one that samples rst_core_n high as the first. tlp_ready must be up
  // by the sixth, so it is seen before the seventh. mesh_link_up rises at the nineteenth, which is two
  // synchronizer edges, the edge at which the core reset falls, and then 16 cycles.
  localparam int READY_EDGE_LIMIT = 7;
  localparam int LINK_UP_EDGE = 19;
  localparam int QUIET_EDGE = 3;
  localparam int LATENCY_LIMIT = 9;

  // In scan mode both resets of a domain follow its pin, so the port flops and the logic are cleared or
  // released at the first edge. Out of reset, tlp_ready is up after edge 1 and mesh_link_up after edge 16.
  localparam int SCAN_QUIET_EDGE = 1;
  localparam int SCAN_READY_EDGE_LIMIT = 2;
  localparam int SCAN_LINK_UP_EDGE = 16;

  // A DBID or a data credit at the pins in cycle r reaches the oldest-first search in r + 2, and the
  // beat that it picks is at the pins in r + 4, as the specification's entry-count loop counts it.
  localparam int DATA_LAG = 4;
  localparam int FIXED_ROUND_TRIP = TRACKER_DEPTH - 17;
  localparam int APB_TIMEOUT = 64;
  localparam int SCAN_ACCESS_LIMIT = 24;
  localparam int ACK_TIMEOUT = 48;
  localparam int PROGRESS_TIMEOUT = 6000;
  localparam realtime NEVER = 1.0e30;

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 1.0;
  real apb_period = 10.0;
  real apb_phase = 3.0;
  realtime apb_slip = 0.0;
  longint max_edges = 400000;
  bit trace = 1'b0;

  // Time and reset state
  longint edge_n = 0;
  realtime core_edge_time = 0.0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int apb_low_edges = 0;
  bit judging = 1'b0;
  bit core_quiet = 1'b0;
  bit core_recovering = 1'b0;
  bit ready_seen = 1'b0;
  longint link_up_edge = 0;
  int core_resets = 0;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;

  // Checks and results
  int errors = 0;
  longint last_progress = 0;
  longint head_since = 0;
  longint latency_max = -1;
  longint latency_lines = 0;
  bit judge_latency = 1'b0;
  int latency_gate = TRACKER_DEPTH / 2;
  bit [3:0] latency_targets = 4'b1111;
  longint rate_from = -1;
  longint rate_to = -1;
  longint rate_lines = 0;
  longint rate_idle = 0;

  // Named check in force, printed with every failure
  string check_name = "startup";

  function automatic void fail(string what);
    errors++;
    $display("BENCH FAIL %s [%s]: %s (core cycle %0d, %0.3f ns)", test_name, check_name, what, edge_n, $realtime);
    $finish;
  endfunction

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    forever begin
      #(core_period / 2.0);
      core_edge_time = $realtime;
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    if ($value$plusargs("apb_ns=%f", apb_period))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    apb_phase = 0.0371 + real'((seed * 2654435761) % 9000) / 1000.0;
    #(apb_phase);
    forever begin
      #(apb_period / 2.0);
      clk_apb = ~clk_apb;

      // One longer low phase moves clk_apb against clk_core, as drift between the clocks would
      if (!clk_apb && apb_slip > 0.0) begin
        #(apb_slip);
        apb_slip = 0.0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scoreboard state
  // ---------------------------------------------------------------------------

  typedef struct {
    bit [45:0] addr;
    bit [63:0] be;
    bit [511:0] data;
    int tlp;
    longint accept;
    bit [23:0] sig;
    bit hazard;
    bit clean;
    bit hold_clean;
    bit requested;
    int txnid;
    longint req_edge;
    bit [1:0] opcode;
  } sb_line_t;

  typedef struct {
    bit th;
    int index;
    realtime first_time;
    bit resolved;
    steer_t steer;
  } tlp_rec_t;

  typedef struct {
    bit [31:0] value;
    realtime t_end;
    bit uncertain;
  } hist_t;

  tph_ref_model model = new();

  sb_line_t lines[longint];
  longint posted[$];
  longint unreq_by_addr[bit [45:0]][$];
  longint live_by_sig[bit [23:0]][$];
  longint sig_last_ack[bit [23:0]];
  tlp_rec_t tlps[int];
  longint line_serial = 0;
  longint last_req_idx[4];
  int hazard_pending = 0;
  int requested_open = 0;

  bit txn_busy[TXNID_COUNT];
  longint txn_line[TXNID_COUNT];
  bit txn_dbid[TXNID_COUNT];
  bit txn_comp[TXNID_COUNT];
  bit txn_data[TXNID_COUNT];
  longint txn_req_edge[TXNID_COUNT];
  longint txn_dbid_edge[TXNID_COUNT];
  longint txn_comp_edge[TXNID_COUNT];
  longint txn_data_edge[TXNID_COUNT];
  longint txn_free_edge[TXNID_COUNT];
  bit [1:0] txn_opcode[TXNID_COUNT];
  longint dat_crd_recent[$];
  longint dat_crd_usable = 0;
  longint dat_beats = 0;

  // Per-line events, by line serial, for the directed cases
  longint seen_accept[longint];
  longint seen_request[longint];
  int seen_txnid[longint];
  longint seen_data[longint];
  longint seen_ack[longint];
  bit seen_answered[longint];

  longint exp_stale = 0;
  longint hold_lo = 0;
  longint hold_hi = 0;
  longint lines_acked = 0;
  longint beats_taken = 0;

  // Table and CTRL history, for the steering that a TLP may use
  hist_t table_hist[int][$];
  hist_t ctrl_hist[$];
  bit [31:0] shadow_table[1024];
  bit table_known[1024];
  bit table_uncertain[1024];
  bit [1:0] shadow_ctrl = 2'd0;
  bit ctrl_uncertain = 1'b0;
  int pool[$];

  typedef enum int {PEND_NONE, PEND_TABLE, PEND_CTRL} pend_kind_t;
  pend_kind_t pend_kind = PEND_NONE;
  int pend_index = 0;
  bit [31:0] pend_value = 32'd0;

  // ---------------------------------------------------------------------------
  // Fabric model state
  // ---------------------------------------------------------------------------

  typedef struct {
    longint due;
    bit [1:0] op;
    bit [6:0] id;
    int lane;
    int prio;
  } rsp_t;

  rsp_t rsp_pending[$];
  longint crd_due[4][$];
  longint dat_crd_due[$];
  int held_req[4];
  int held_dat = 0;
  longint last_starved[4];
  longint frozen_until[4];
  bit fabric_up = 1'b0;
  longint rsp_hold_until = 0;

  bit fixed_rt = 1'b0;
  int fab_rt = 60;
  int rt_min = 20;
  int rt_max = 80;
  int split_pct = 50;
  int early_min = 1;
  int init_req_credits = 32;
  int init_dat_credits = 64;
  int crd_ret_min = 8;
  int crd_ret_max = 24;
  int dat_ret_min = 4;
  int dat_ret_max = 12;
  int freeze_permille = 0;
  int stale_pct = 0;
  int stale_pair_pct = 0;
  bit stale_pause = 1'b0;
  bit stale_flood = 1'b0;

  // Directed cases answer and grant by hand
  bit manual_responses = 1'b0;
  bit manual_credits = 1'b0;
  int manual_used_req[4];
  int manual_used_dat = 0;
  bit link_down_noise = 1'b0;
  int link_down_txnid = 0;

  // ---------------------------------------------------------------------------
  // TLP driver state
  // ---------------------------------------------------------------------------

  typedef struct {
    bit sop;
    bit eop;
    bit [127:0] hdr;
    bit [511:0] data;
    int gap;
  } beat_t;

  beat_t beats[$];
  bit beat_taken = 1'b0;
  bit head_new = 1'b1;
  int idle_left = 0;
  bit idle_noise = 1'b1;
  bit sop_noise = 1'b0;
  bit eop_noise = 1'b0;
  bit header_noise = 1'b0;
  int intra_gap_max = 0;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic bit [511:0] random_wide();
    bit [511:0] r;
    for (int i = 0; i < 16; i++)
      r[32 * i +: 32] = $urandom();
    return r;
  endfunction

  function automatic bit same_steer(steer_t a, steer_t b);
    return a.target == b.target && a.stash == b.stash && a.level == b.level;
  endfunction

  function automatic string steer_text(steer_t s);
    return $sformatf("target %0d stash %0d level %0d", s.target, s.stash, s.level);
  endfunction

  function automatic int counter_value(longint count);
    return (count > 65535) ? 65535 : int'(count);
  endfunction

  // Values that a TLP whose first beat was taken at time t may have used
  function automatic void candidate_values(input hist_t history[$], input realtime t,
                                           input bit pending, input bit [31:0] pending_value,
                                           output bit [31:0] values[$], output bit known);
    int base;
    base = -1;
    for (int i = 0; i < history.size(); i++)
      if (!history[i].uncertain && history[i].t_end < t)
        base = i;
    known = (base >= 0);
    values.delete();
    if (base >= 0)
      values.push_back(history[base].value);
    for (int i = base + 1; i < history.size(); i++)
      values.push_back(history[i].value);
    if (pending)
      values.push_back(pending_value);
  endfunction

  function automatic bit steer_allowed(tlp_rec_t r, steer_t s, output string seen);
    bit [31:0] values[$];
    bit known;
    steer_t c;
    if (r.th) begin
      if (!table_hist.exists(r.index))
        fail($sformatf("bench error: TLP used table entry %0d that was never programmed", r.index));
      candidate_values(table_hist[r.index], r.first_time, pend_kind == PEND_TABLE && pend_index == r.index,
                       pend_value, values, known);
    end else begin
      candidate_values(ctrl_hist, r.first_time, pend_kind == PEND_CTRL, pend_value, values, known);
    end
    if (!known && r.th)
      fail($sformatf("bench error: TLP used table entry %0d before it was programmed", r.index));
    seen = "";
    foreach (values[i]) begin
      c = steer_of(r.th, values[i], values[i][1:0]);
      seen = {seen, " {", steer_text(c), "}"};
      if (same_steer(c, s))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Core reset effects on the bench
  // ---------------------------------------------------------------------------

  function automatic void flush_core();
    hist_t h;
    lines.delete();
    posted.delete();
    unreq_by_addr.delete();
    live_by_sig.delete();
    sig_last_ack.delete();
    tlps.delete();
    dat_crd_recent.delete();
    dat_crd_usable = 0;
    dat_beats = 0;
    for (int i = 0; i < TXNID_COUNT; i++) begin
      txn_busy[i] = 1'b0;
      txn_dbid[i] = 1'b0;
      txn_comp[i] = 1'b0;
      txn_data[i] = 1'b0;
      txn_free_edge[i] = edge_n;
    end
    for (int t = 0; t < 4; t++) begin
      last_req_idx[t] = -1;
      held_req[t] = 0;
      crd_due[t].delete();
      last_starved[t] = edge_n;
    end
    held_dat = 0;
    dat_crd_due.delete();
    rsp_pending.delete();
    fabric_up = 1'b0;
    hazard_pending = 0;
    requested_open = 0;
    model.reset();
    exp_stale = 0;
    hold_lo = 0;
    hold_hi = 0;

    // CTRL returns to zero; a CTRL write in flight may still land
    ctrl_hist.delete();
    h.value = 32'd0;
    h.t_end = $realtime;
    h.uncertain = 1'b0;
    ctrl_hist.push_back(h);
    shadow_ctrl = 2'd0;
    core_resets++;
  endfunction

  // ---------------------------------------------------------------------------
  // Core-side monitor: every check runs on the values just before the edge
  // ---------------------------------------------------------------------------

  function automatic void check_quiet_ports();
    if (tlp_ready)
      fail("reset_quiet_ports: tlp_ready high while the core is in reset");
    if (mesh_req_valid)
      fail("reset_quiet_ports: mesh_req_valid high while the core is in reset");
    if (mesh_dat_valid)
      fail("reset_quiet_ports: mesh_dat_valid high while the core is in reset");
    if (mesh_ack_valid)
      fail("reset_quiet_ports: mesh_ack_valid high while the core is in reset");
    if (mesh_link_up)
      fail("reset_quiet_ports: mesh_link_up high while the core is in reset");
  endfunction

  function automatic void process_acks();
    longint idx;
    int id;
    sb_line_t l;
    if (!mesh_ack_valid)
      return;
    last_progress = edge_n;
    id = int'(mesh_ack_txnid);
    if (trace)
      $display("%0d ack txnid %0d", edge_n, id);
    if (posted.size() == 0)
      fail($sformatf("acknowledgment for txnid %0d with no line outstanding", id));
    idx = posted[0];
    l = lines[idx];
    if (!l.requested)
      fail($sformatf("acknowledgment for txnid %0d while the oldest line %h is not yet requested", id, l.addr));
    if (l.txnid != id)
      fail($sformatf("acknowledgment for txnid %0d out of posted order: oldest line %h has txnid %0d",
                     id, l.addr, l.txnid));
    if (!txn_comp[id] || txn_comp_edge[id] >= edge_n)
      fail($sformatf("acknowledgment for txnid %0d before its Comp", id));
    if (!txn_data[id] || txn_data_edge[id] >= edge_n)
      fail($sformatf("acknowledgment for txnid %0d before its data were sent", id));
    void'(posted.pop_front());
    head_since = edge_n;
    if (live_by_sig[l.sig].size() == 0 || live_by_sig[l.sig][0] != idx)
      fail("bench error: signature list out of order");
    void'(live_by_sig[l.sig].pop_front());
    if (live_by_sig[l.sig].size() == 0)
      live_by_sig.delete(l.sig);
    sig_last_ack[l.sig] = edge_n;
    txn_busy[id] = 1'b0;
    txn_free_edge[id] = edge_n;
    requested_open--;
    seen_ack[idx] = edge_n;
    lines.delete(idx);
    lines_acked++;
  endfunction

  // Oldest transaction whose DBID the search can have seen, or -1
  function automatic int oldest_data_waiting();
    int oldest;
    oldest = -1;
    for (int i = 0; i < TXNID_COUNT; i++)
      if (txn_busy[i] && txn_dbid[i] && !txn_data[i] && txn_dbid_edge[i] <= edge_n - DATA_LAG)
        if (oldest < 0 || txn_line[i] < txn_line[oldest])
          oldest = i;
    return oldest;
  endfunction

  // Credits that the search can have used, less the beats that it has already picked
  function automatic void check_data_port_busy();
    int oldest;
    while (dat_crd_recent.size() > 0 && dat_crd_recent[0] <= edge_n - DATA_LAG) begin
      void'(dat_crd_recent.pop_front());
      dat_crd_usable++;
    end
    if (mesh_dat_valid || dat_crd_usable <= dat_beats)
      return;
    oldest = oldest_data_waiting();
    if (oldest >= 0)
      fail($sformatf("data_port_idle: no data beat with a data credit held and txnid %0d waiting since its DBID in cycle %0d",
                     oldest, txn_dbid_edge[oldest]));
  endfunction

  function automatic void process_data();
    int id;
    int oldest;
    sb_line_t l;
    check_data_port_busy();
    if (!mesh_dat_valid)
      return;
    last_progress = edge_n;
    id = int'(mesh_dat_txnid);
    if (trace)
      $display("%0d dat txnid %0d", edge_n, id);
    if (held_dat <= 0)
      fail($sformatf("data for txnid %0d sent without a data credit", id));
    held_dat--;
    if (!txn_busy[id] || !txn_dbid[id])
      fail($sformatf("data for txnid %0d sent with no DBID waiting", id));
    if (txn_data[id])
      fail($sformatf("data for txnid %0d sent twice", id));
    oldest = oldest_data_waiting();
    if (oldest >= 0 && txn_line[oldest] < txn_line[id])
      fail($sformatf("data_order: data for txnid %0d while the older txnid %0d has had its DBID since cycle %0d",
                     id, oldest, txn_dbid_edge[oldest]));
    dat_beats++;
    l = lines[txn_line[id]];
    if (mesh_dat_be !== l.be)
      fail($sformatf("txnid %0d line %h byte enables %h, expected %h", id, l.addr, mesh_dat_be, l.be));
    if (mesh_dat_data !== l.data)
      fail($sformatf("txnid %0d line %h data differ from the TLP payload (disabled bytes must be zero)", id, l.addr));
    full_line_opcode : assert (txn_opcode[id][0] == (&mesh_dat_be))
    else $error("full-line opcode %0d sent for txnid %0d with byte enables %h", txn_opcode[id], id, mesh_dat_be);
    txn_data[id] = 1'b1;
    seen_data[txn_line[id]] = edge_n;
    txn_data_edge[id] = edge_n;
    fabric_on_data();
  endfunction

  function automatic void process_requests();
    int t;
    int id;
    longint idx;
    sb_line_t l;
    steer_t s;
    bit [1:0] expected_op;
    string seen;
    longint latency;
    longint same_signature[$];
    if (!mesh_req_valid)
      return;
    last_progress = edge_n;
    t = int'(mesh_req_target);
    id = int'(mesh_req_txnid);
    if (trace)
      $display("%0d req txnid %0d target %0d addr %h opcode %0d", edge_n, id, t, mesh_req_addr, mesh_req_opcode);
    if (held_req[t] <= 0)
      fail($sformatf("request to target %0d without a credit", t));
    held_req[t]--;
    if (mesh_req_stash_en !== mesh_req_opcode[1])
      fail("mesh_req_stash_en differs from mesh_req_opcode[1]");
    if (!mesh_req_stash_en && mesh_req_stash_level != 2'd0)
      fail("mesh_req_stash_level not zero on a write without stash");
    if (txn_busy[id])
      fail($sformatf("request reuses txnid %0d before its acknowledgment", id));
    if (!unreq_by_addr.exists(mesh_req_addr))
      fail($sformatf("request for line %h that no waiting line has", mesh_req_addr));
    idx = unreq_by_addr[mesh_req_addr].pop_front();
    if (unreq_by_addr[mesh_req_addr].size() == 0)
      unreq_by_addr.delete(mesh_req_addr);
    l = lines[idx];

    // Same signature, older and not acknowledged
    same_signature = live_by_sig[l.sig];
    foreach (same_signature[j])
      if (same_signature[j] < idx)
        fail($sformatf("line %h requested before an older line of signature %h was acknowledged", l.addr, l.sig));

    // Steering, once for each TLP
    s.target = mesh_req_target;
    s.stash = mesh_req_stash_en;
    s.level = mesh_req_stash_level;
    if (!tlps[l.tlp].resolved) begin
      if (!steer_allowed(tlps[l.tlp], s, seen))
        fail($sformatf("line %h sent with %s, allowed:%s", l.addr, steer_text(s), seen));
      tlps[l.tlp].resolved = 1'b1;
      tlps[l.tlp].steer = s;
    end else if (!same_steer(tlps[l.tlp].steer, s)) begin
      fail($sformatf("line %h sent with %s, while its TLP's earlier lines had %s", l.addr, steer_text(s),
                     steer_text(tlps[l.tlp].steer)));
    end

    expected_op = opcode_of(s.stash, l.be);
    if (mesh_req_opcode != expected_op)
      fail($sformatf("line %h opcode %0d, expected %0d (byte enables %h)", l.addr, mesh_req_opcode, expected_op, l.be));
    full_line_request : assert (!mesh_req_opcode[0] || (&l.be))
    else $error("full-line opcode %0d for line %h whose byte enables are %h", mesh_req_opcode, l.addr, l.be);

    if (idx < last_req_idx[t])
      fail($sformatf("line %h requested after a younger line of target %0d", l.addr, t));
    last_req_idx[t] = idx;

    lines[idx].requested = 1'b1;
    seen_request[idx] = edge_n;
    seen_txnid[idx] = id;
    lines[idx].txnid = id;
    lines[idx].req_edge = edge_n;
    lines[idx].opcode = mesh_req_opcode;
    if (l.hazard)
      hazard_pending--;
    requested_open++;
    txn_busy[id] = 1'b1;
    txn_line[id] = idx;
    txn_dbid[id] = 1'b0;
    txn_comp[id] = 1'b0;
    txn_data[id] = 1'b0;
    txn_req_edge[id] = edge_n;
    txn_opcode[id] = mesh_req_opcode;

    // Latency, counted where credits and the hazard filter let the line through
    latency = edge_n - l.accept;
    if (judge_latency && latency_targets[t] && l.clean && last_starved[t] < l.accept) begin
      latency_lines++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("latency_limit: line %h requested %0d cycles after its beat was taken, limit %0d", l.addr,
                       latency, LATENCY_LIMIT));
    end

    if (l.hazard && l.hold_clean && sig_last_ack.exists(l.sig) && sig_last_ack[l.sig] > l.accept + LATENCY_LIMIT)
      hold_lo++;

    fabric_on_request(id, t);
  endfunction

  function automatic void take_response(int lane, bit [1:0] op, int id);
    bit stale;
    string note;
    stale = 1'b0;
    if (op == 2'd0 || !txn_busy[id])
      stale = 1'b1;
    else if (op == RSP_DBID && txn_dbid[id])
      stale = 1'b1;
    else if (op == RSP_COMP && txn_comp[id])
      stale = 1'b1;
    else if (op == RSP_COMPDBID && (txn_dbid[id] || txn_comp[id]))
      stale = 1'b1;
    note = stale ? " stale" : "";
    if (trace)
      $display("%0d rsp lane %0d op %0d txnid %0d%s", edge_n, lane, op, id, note);
    if (stale) begin
      exp_stale++;
      return;
    end
    if (op[0]) begin
      txn_dbid[id] = 1'b1;
      txn_dbid_edge[id] = edge_n;
    end
    if (op[1]) begin
      txn_comp[id] = 1'b1;
      txn_comp_edge[id] = edge_n;
    end
  endfunction

  function automatic void process_inputs();
    if (mesh_rsp0_valid)
      take_response(0, mesh_rsp0_opcode, int'(mesh_rsp0_txnid));
    if (mesh_rsp1_valid)
      take_response(1, mesh_rsp1_opcode, int'(mesh_rsp1_txnid));
    for (int t = 0; t < 4; t++)
      if (mesh_req_crd[t])
        held_req[t]++;
    if (mesh_dat_crd) begin
      held_dat++;
      dat_crd_recent.push_back(edge_n);
    end
  endfunction

  function automatic void add_line(line_t ml);
    sb_line_t l;
    longint idx;
    int inflight;
    inflight = posted.size() + 1;
    l.addr = ml.addr;
    l.be = ml.be;
    l.data = ml.data;
    l.tlp = ml.tlp;
    l.accept = edge_n;
    l.sig = signature(ml.addr);
    l.hazard = live_by_sig.exists(l.sig) && live_by_sig[l.sig].size() > 0;
    l.clean = !l.hazard && hazard_pending == 0 && inflight <= latency_gate;
    l.hold_clean = hazard_pending == 0 && inflight <= TRACKER_DEPTH / 2;
    l.requested = 1'b0;
    l.txnid = -1;
    l.req_edge = -1;
    l.opcode = 2'd0;
    if (l.hazard) begin
      hold_hi++;
      hazard_pending++;
    end
    idx = line_serial++;
    lines[idx] = l;
    seen_accept[idx] = edge_n;
    posted.push_back(idx);
    unreq_by_addr[l.addr].push_back(idx);
    live_by_sig[l.sig].push_back(idx);
    if (posted.size() > 4 * TRACKER_DEPTH)
      fail("the unit took far more lines than its tracker and buffer can hold");
    if (edge_n >= rate_from && edge_n < rate_to)
      rate_lines++;
  endfunction

  function automatic void process_beat();
    tlp_rec_t r;
    header_t h;
    if (!(tlp_valid && tlp_ready))
      return;
    beat_taken = 1'b1;
    beats_taken++;
    last_progress = edge_n;
    model.accept_beat(tlp_sop, tlp_hdr, tlp_data);
    if (model.started && model.verdict == KEEP) begin
      h = model.head;
      r.th = h.th;
      r.index = table_index(h.st, h.ph);
      r.first_time = $realtime;
      r.resolved = 1'b0;
      r.steer.target = 2'd0;
      r.steer.stash = 1'b0;
      r.steer.level = 2'd0;
      tlps[model.tlp_serial] = r;
    end
    foreach (model.completed[i])
      add_line(model.completed[i]);
  endfunction

  always @(posedge clk_core) begin
    int quiet_edge;
    int ready_limit;
    int link_up_after;
    edge_n++;
    quiet_edge = scan_mode ? SCAN_QUIET_EDGE : QUIET_EDGE;
    ready_limit = scan_mode ? SCAN_READY_EDGE_LIMIT : READY_EDGE_LIMIT;
    link_up_after = scan_mode ? SCAN_LINK_UP_EDGE : LINK_UP_EDGE;

    // Reset sequencing
    if (!rst_core_n) begin
      if (core_low_edges >= quiet_edge) begin
        if (!core_quiet) begin
          core_quiet = 1'b1;
          core_recovering = 1'b0;
          judging = 1'b1;
          flush_core();
        end
        check_quiet_ports();
      end
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_quiet) begin
        core_quiet = 1'b0;
        core_recovering = 1'b1;
        ready_seen = 1'b0;
        core_high_edges = 0;
      end
      if (core_recovering) begin
        core_high_edges++;
        if (tlp_ready)
          ready_seen = 1'b1;
        if (core_high_edges == ready_limit && !ready_seen)
          fail($sformatf("tlp_ready not up by clk_core edge %0d after the core reset release", ready_limit - 1));
        if (core_high_edges <= link_up_after && mesh_link_up)
          fail($sformatf("mesh_link_up rose %0d cycles after the release, expected %0d", core_high_edges - 1,
                         link_up_after));
        if (core_high_edges == link_up_after + 1) begin
          if (!mesh_link_up)
            fail($sformatf("mesh_link_up still low %0d cycles after the release", link_up_after));
          core_recovering = 1'b0;
          link_up_edge = edge_n;
        end
      end else if (judging && !mesh_link_up) begin
        fail("mesh_link_up low outside a core reset");
      end
    end

    // Port traffic, oldest effects first
    if (judging && !core_quiet) begin
      process_acks();
      process_data();
      process_requests();
      if (mesh_link_up)
        process_inputs();
      process_beat();
      for (int t = 0; t < 4; t++)
        if (held_req[t] == 0)
          last_starved[t] = edge_n;
      if (rate_from >= 0 && edge_n >= rate_from && edge_n < rate_to && !tlp_valid)
        rate_idle++;

      // Liveness
      if (posted.size() > 0 && lines[posted[0]].requested) begin
        int id;
        id = lines[posted[0]].txnid;
        if (txn_comp[id] && txn_data[id] && edge_n - txn_comp_edge[id] > ACK_TIMEOUT
            && edge_n - txn_data_edge[id] > ACK_TIMEOUT && edge_n - head_since > ACK_TIMEOUT)
          fail($sformatf("oldest txnid %0d complete but not acknowledged", id));
      end
      if ((posted.size() > 0 || beats.size() > 0) && edge_n - last_progress > PROGRESS_TIMEOUT)
        fail($sformatf("no progress for %0d cycles with %0d lines and %0d beats waiting", PROGRESS_TIMEOUT,
                       posted.size(), beats.size()));
    end else begin
      last_progress = edge_n;
    end

    if (edge_n > max_edges)
      fail("watchdog: run took too long");
  end

  // Core outputs are registered: they move only at a rising clk_core edge
  always @(tlp_ready or mesh_req_valid or mesh_dat_valid or mesh_ack_valid or mesh_link_up) begin
    if (judging && $realtime != core_edge_time)
      fail("a core output changed between clk_core edges");
  end

  // ---------------------------------------------------------------------------
  // Fabric model: responses, credits and link
  // ---------------------------------------------------------------------------

  typedef longint due_list_t[$];

  function automatic due_list_t with_due(due_list_t q, longint due);
    int i;
    i = q.size();
    while (i > 0 && q[i - 1] > due)
      i--;
    q.insert(i, due);
    return q;
  endfunction

  function automatic void fabric_on_request(int id, int t);
    rsp_t r;
    rsp_t early;
    int rt;
    int d;
    if (manual_credits)
      manual_used_req[t]++;
    else
      crd_due[t] = with_due(crd_due[t], edge_n + longint'($urandom_range(crd_ret_min, crd_ret_max)));
    if (manual_responses)
      return;
    rt = fixed_rt ? fab_rt : int'($urandom_range(rt_min, rt_max));
    r.id = 7'(id);
    r.lane = int'($urandom_range(0, 1));
    r.prio = 1;
    r.due = edge_n + rt;
    if (int'($urandom_range(0, 99)) >= split_pct) begin
      r.op = RSP_COMPDBID;
      rsp_pending.push_back(r);
    end else begin
      d = int'($urandom_range(early_min, (rt > early_min + 1) ? rt - 1 : early_min));
      early = r;
      early.due = edge_n + rt - d;
      early.prio = 0;
      early.lane = int'($urandom_range(0, 1));
      if ($urandom_range(0, 1)) begin
        early.op = RSP_DBID;
        r.op = RSP_COMP;
      end else begin
        early.op = RSP_COMP;
        r.op = RSP_DBID;
      end
      rsp_pending.push_back(early);
      rsp_pending.push_back(r);
    end
  endfunction

  function automatic void fabric_on_data();
    if (manual_credits)
      manual_used_dat++;
    else
      dat_crd_due = with_due(dat_crd_due, edge_n + longint'($urandom_range(dat_ret_min, dat_ret_max)));
  endfunction

  function automatic void send_response(bit [1:0] op, int id, int lane, int delay);
    rsp_t r;
    r.due = edge_n + longint'(delay);
    r.op = op;
    r.id = 7'(id);
    r.lane = lane;
    r.prio = 1;
    rsp_pending.push_back(r);
  endfunction

  function automatic void grant_request_credits(int t, int count);
    for (int k = 0; k < count; k++)
      crd_due[t] = with_due(crd_due[t], edge_n + 1);
  endfunction

  function automatic void grant_data_credits(int count);
    for (int k = 0; k < count; k++)
      dat_crd_due = with_due(dat_crd_due, edge_n + 1);
  endfunction

  // What a faulty mesh stop might send while the link is down: responses and every credit, each cycle
  function automatic void drive_link_down_noise();
    drive_lane(0, 2'($urandom_range(1, 3)), ($urandom_range(0, 1) == 1) ? 7'(link_down_txnid) : 7'($urandom()));
    if ($urandom_range(0, 1) == 1)
      drive_lane(1, 2'($urandom()), 7'($urandom()));
    mesh_req_crd = 4'hF;
    mesh_dat_crd = 1'b1;
  endfunction

  function automatic void drive_lane(int lane, bit [1:0] op, bit [6:0] id);
    if (lane == 0) begin
      mesh_rsp0_valid = 1'b1;
      mesh_rsp0_opcode = op;
      mesh_rsp0_txnid = id;
    end else begin
      mesh_rsp1_valid = 1'b1;
      mesh_rsp1_opcode = op;
      mesh_rsp1_txnid = id;
    end
  endfunction

  // A stale response that the specification judges the same way at every edge
  function automatic void inject_stale(int lane, longint next);
    int kind;
    int id;
    int tries;
    kind = int'($urandom_range(0, 3));
    case (kind)
      0: begin
        drive_lane(lane, 2'd0, 7'($urandom_range(0, TXNID_COUNT - 1)));
      end
      1: begin
        // Only with nothing waiting for a txnid, so that no request can be on its way
        if (posted.size() != requested_open)
          return;
        for (tries = 0; tries < 8; tries++) begin
          id = int'($urandom_range(0, TXNID_COUNT - 1));
          if (!txn_busy[id] && next - txn_free_edge[id] > 3) begin
            drive_lane(lane, 2'($urandom_range(1, 3)), 7'(id));
            return;
          end
        end
      end
      default: begin
        for (tries = 0; tries < 8; tries++) begin
          id = int'($urandom_range(0, TXNID_COUNT - 1));
          if (txn_busy[id] && kind == 2 && txn_dbid[id]) begin
            drive_lane(lane, RSP_DBID, 7'(id));
            return;
          end
          if (txn_busy[id] && kind == 3 && txn_comp[id]) begin
            drive_lane(lane, RSP_COMP, 7'(id));
            return;
          end
        end
      end
    endcase
  endfunction

  function automatic void fabric_drive();
    longint next;
    bit lane_used[2];
    int picked;
    rsp_t keep[$];
    int lane;
    mesh_rsp0_valid = 1'b0;
    mesh_rsp1_valid = 1'b0;
    mesh_rsp0_opcode = 2'($urandom());
    mesh_rsp1_opcode = 2'($urandom());
    mesh_rsp0_txnid = 7'($urandom());
    mesh_rsp1_txnid = 7'($urandom());
    mesh_req_crd = 4'd0;
    mesh_dat_crd = 1'b0;
    if (!judging || core_quiet || !mesh_link_up) begin
      fabric_up = 1'b0;
      if (judging && link_down_noise)
        drive_link_down_noise();
      return;
    end
    next = edge_n + 1;

    // Fresh grants once the link is up
    if (!fabric_up) begin
      fabric_up = 1'b1;
      for (int t = 0; t < 4; t++) begin
        held_req[t] = 0;
        crd_due[t].delete();
        for (int k = 0; k < init_req_credits; k++)
          crd_due[t].push_back(next + 1);
      end
      for (int t = 0; t < 4; t++)
        manual_used_req[t] = 0;
      manual_used_dat = 0;
      held_dat = 0;
      dat_crd_recent.delete();
      dat_crd_usable = 0;
      dat_beats = 0;
      dat_crd_due.delete();
      for (int k = 0; k < init_dat_credits; k++)
        dat_crd_due.push_back(next + 1);
      return;
    end

    // Credits, one pulse a cycle for each pool
    if (freeze_permille > 0 && int'($urandom_range(0, 999)) < freeze_permille)
      frozen_until[$urandom_range(0, 3)] = next + longint'($urandom_range(40, 300));
    for (int t = 0; t < 4; t++) begin
      if (crd_due[t].size() > 0 && crd_due[t][0] <= next && frozen_until[t] <= next) begin
        mesh_req_crd[t] = 1'b1;
        void'(crd_due[t].pop_front());
      end
    end
    if (dat_crd_due.size() > 0 && dat_crd_due[0] <= next) begin
      mesh_dat_crd = 1'b1;
      void'(dat_crd_due.pop_front());
    end

    // Responses: the last response of each transaction first, then early ones
    lane_used[0] = 1'b0;
    lane_used[1] = 1'b0;
    picked = 0;
    if (next >= rsp_hold_until) begin
      for (int pass = 1; pass >= 0; pass--) begin
        keep.delete();
        foreach (rsp_pending[i]) begin
          if (picked < 2 && rsp_pending[i].prio == pass && rsp_pending[i].due <= next) begin
            lane = rsp_pending[i].lane;
            if (lane_used[lane])
              lane = 1 - lane;
            drive_lane(lane, rsp_pending[i].op, rsp_pending[i].id);
            lane_used[lane] = 1'b1;
            picked++;
          end else begin
            keep.push_back(rsp_pending[i]);
          end
        end
        rsp_pending = keep;
      end
    end

    // Reserved opcodes on both lanes, for the counter's saturation
    if (stale_flood && !stale_pause && picked == 0) begin
      drive_lane(0, 2'd0, 7'($urandom()));
      drive_lane(1, 2'd0, 7'($urandom()));
      return;
    end

    // Duplicates in the same cycle: the first lane is taken, the other is stale
    if (picked == 1 && stale_pair_pct > 0 && int'($urandom_range(0, 99)) < stale_pair_pct) begin
      if (lane_used[0] && mesh_rsp0_opcode != RSP_COMPDBID)
        drive_lane(1, mesh_rsp0_opcode, mesh_rsp0_txnid);
      else if (lane_used[1] && mesh_rsp1_opcode != RSP_COMPDBID)
        drive_lane(0, mesh_rsp1_opcode, mesh_rsp1_txnid);
    end else if (picked < 2 && !stale_pause && stale_pct > 0 && int'($urandom_range(0, 99)) < stale_pct) begin
      inject_stale(lane_used[0] ? 1 : 0, next);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // TLP driver and fabric outputs, changed at the falling clk_core edge
  // ---------------------------------------------------------------------------

  always @(negedge clk_core) begin
    if (beat_taken) begin
      void'(beats.pop_front());
      beat_taken = 1'b0;
      head_new = 1'b1;
    end
    if (beats.size() > 0 && head_new) begin
      idle_left = beats[0].gap;
      head_new = 1'b0;
    end
    if (beats.size() > 0 && idle_left == 0) begin
      tlp_valid = 1'b1;
      tlp_sop = beats[0].sop;
      tlp_eop = beats[0].eop;
      tlp_hdr = beats[0].hdr;
      tlp_data = beats[0].data;
    end else begin
      if (idle_left > 0)
        idle_left--;
      tlp_valid = 1'b0;
      if (idle_noise) begin
        tlp_sop = 1'($urandom());
        tlp_eop = 1'($urandom());
        tlp_hdr = random_wide()[127:0];
        tlp_data = random_wide();
      end
    end
    scan_in = 16'($urandom());
    fabric_drive();
  end

  // ---------------------------------------------------------------------------
  // APB side
  // ---------------------------------------------------------------------------

  bit apb_busy = 1'b0;
  longint apb_edge_n = 0;
  bit apb_abort = 1'b0;
  bit apb_retry_noise = 1'b0;

  always @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      if (apb_low_edges >= (scan_mode ? SCAN_QUIET_EDGE : QUIET_EDGE) && apb_pready)
        fail("reset_quiet_ports: apb_pready high while the APB domain is in reset");
      apb_low_edges++;
    end else begin
      apb_low_edges = 0;
    end
  end

  // Rising clk_apb edges, numbered. Read it between edges.
  always @(posedge clk_apb)
    apb_edge_n++;

  // APB requester activity while its own reset is asserted
  always @(negedge clk_apb) begin
    if (apb_retry_noise && !rst_apb_n) begin
      apb_psel = 1'b1;
      apb_penable = 1'($urandom());
      apb_pwrite = 1'($urandom());
      apb_paddr = 13'($urandom()) & 13'h1FFC;
      apb_pwdata = $urandom();
      apb_pstrb = 4'hF;
    end
  end

  function automatic bit is_table(bit [12:0] addr);
    return addr < 13'h1000;
  endfunction

  function automatic bit is_mapped(bit [12:0] addr);
    return addr <= ADDR_ID;
  endfunction

  // Core state as the APB side must see it over a whole access
  // The APB side may still see the core in reset for 3 clk_apb cycles after the core logic leaves it,
  // which is at most three clk_core edges after the release.
  function automatic int core_state_for_apb(realtime t_start, realtime t_end);
    if (rst_core_n && !core_quiet && core_fall_time < core_rise_time && core_rise_time < t_start
        && t_end > core_rise_time + 3.0 * core_period + 3.0 * apb_period)
      return 1;
    if (!rst_core_n && core_fall_time < t_start - 4.0 * apb_period)
      return 0;
    return 2;
  endfunction

  function automatic void record_write(bit is_ctrl, int index, bit [31:0] value, realtime t_end, bit uncertain);
    hist_t h;
    h.value = value;
    h.t_end = t_end;
    h.uncertain = uncertain;
    if (is_ctrl) begin
      ctrl_hist.push_back(h);
      while (ctrl_hist.size() > 12)
        void'(ctrl_hist.pop_front());
      shadow_ctrl = value[1:0];
      ctrl_uncertain = uncertain;
    end else begin
      table_hist[index].push_back(h);
      while (table_hist[index].size() > 12)
        void'(table_hist[index].pop_front());
      shadow_table[index] = value;
      table_known[index] = 1'b1;
      table_uncertain[index] = uncertain;
    end
  endfunction

  // A read settles which of the possible values a table entry or CTRL holds
  function automatic void settle_read(bit is_ctrl, int index, bit [31:0] value, realtime t_end);
    bit [31:0] values[$];
    bit known;
    bit found;
    hist_t h;
    if (is_ctrl) begin
      candidate_values(ctrl_hist, t_end, 1'b0, 32'd0, values, known);
      found = 1'b0;
      foreach (values[i])
        if (values[i][1:0] == value[1:0])
          found = 1'b1;
      if (!found)
        fail($sformatf("CTRL reads %h, a value never written", value));
      if (values.size() > 1 || ctrl_uncertain) begin
        while (ctrl_hist.size() > 0 && ctrl_hist[ctrl_hist.size() - 1].uncertain)
          void'(ctrl_hist.pop_back());
        h.value = {30'd0, value[1:0]};
        h.t_end = t_end;
        h.uncertain = 1'b0;
        ctrl_hist.push_back(h);
        shadow_ctrl = value[1:0];
        ctrl_uncertain = 1'b0;
      end
    end else begin
      if (!table_hist.exists(index))
        return;
      candidate_values(table_hist[index], t_end, 1'b0, 32'd0, values, known);
      found = 1'b0;
      foreach (values[i])
        if (values[i] == value)
          found = 1'b1;
      if (!found && (known || values.size() > 0))
        fail($sformatf("table entry %0d reads %h, a value never written in full", index, value));
      if (values.size() > 1 || table_uncertain[index]) begin
        while (table_hist[index].size() > 0 && table_hist[index][table_hist[index].size() - 1].uncertain)
          void'(table_hist[index].pop_back());
        h.value = value;
        h.t_end = t_end;
        h.uncertain = 1'b0;
        table_hist[index].push_back(h);
        shadow_table[index] = value;
        table_known[index] = 1'b1;
        table_uncertain[index] = 1'b0;
      end
    end
  endfunction

  // APB agent: one process runs every transfer, so that callers stay small
  bit apb_go = 1'b0;
  bit apb_req_write = 1'b0;
  bit [12:0] apb_req_addr = 13'd0;
  bit [31:0] apb_req_wdata = 32'd0;
  bit [3:0] apb_req_strb = 4'd0;
  bit [31:0] apb_rsp_rdata = 32'd0;
  bit apb_rsp_err = 1'b0;
  bit apb_rsp_ended = 1'b0;
  int apb_rsp_cycles = 0;
  longint apb_serial = 0;

  function automatic void judge_apb(bit write, bit [12:0] addr, bit [31:0] wdata, bit [3:0] strb, bit [31:0] rdata,
                                    bit err, bit ended, int cycles, realtime t_start, realtime t_end);
    int state;
    bit effect;
    bit is_ctrl;
    bit [12:0] word;
    word = {addr[12:2], 2'b00};
    effect = write && strb == 4'hF && (is_table(word) || word == ADDR_CTRL);
    is_ctrl = (word == ADDR_CTRL);
    state = core_state_for_apb(t_start, t_end);

    // Outcome against the register map
    if (ended) begin
      if (write && rdata != 32'd0)
        fail($sformatf("apb_prdata %h during a write to %h", rdata, addr));
      if (!is_mapped(word)) begin
        if (!err || rdata != 32'd0)
          fail($sformatf("access to unmapped %h gave %h, error %0d", addr, rdata, err));
      end else if (word == ADDR_ID || word == ADDR_STATUS) begin
        if (write && err)
          fail($sformatf("write to read-only %h ended with an error", addr));
        if (word == ADDR_ID && !write && (err || rdata != ID_VALUE))
          fail($sformatf("ID reads %h, error %0d", rdata, err));
        if (word == ADDR_STATUS && !write && state == 1 && (err || rdata[0] != 1'b1))
          fail($sformatf("STATUS reads %h, error %0d, while the link is up", rdata, err));
      end else if (write && strb != 4'hF) begin
        if (!err)
          fail($sformatf("write to %h with strobes %b ended without an error", addr, strb));
      end else if (state == 1) begin
        if (err)
          fail($sformatf("access to %h ended with an error while the core was running", addr));
      end else if (state == 0) begin
        if (!err)
          fail($sformatf("access to %h ended without an error while the core was in reset", addr));
        if (cycles > 2)
          fail($sformatf("access to %h took %0d cycles while the core was in reset", addr, cycles));
      end
    end

    // Table and CTRL bookkeeping
    if (effect) begin
      if (ended && !err && state == 1)
        record_write(is_ctrl, int'(word[11:2]), wdata, t_end, 1'b0);
      else if (!(ended && err && state == 0))
        record_write(is_ctrl, int'(word[11:2]), wdata, t_end, 1'b1);
    end
    if (ended && !write && !err && state == 1) begin
      if (is_table(word))
        settle_read(1'b0, int'(word[11:2]), rdata, t_end);
      else if (is_ctrl)
        settle_read(1'b1, 0, rdata, t_end);
    end
  endfunction

  initial begin
    realtime t_start;
    int cycles;
    forever begin
      wait (apb_go);
      @(negedge clk_apb);
      while (!rst_apb_n)
        @(negedge clk_apb);
      apb_abort = 1'b0;
      t_start = $realtime;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_req_write;
      apb_paddr = apb_req_addr;
      apb_pwdata = apb_req_write ? apb_req_wdata : $urandom();
      apb_pstrb = apb_req_write ? apb_req_strb : 4'h0;
      if (apb_req_write && apb_req_strb == 4'hF && (is_table(apb_req_addr) || apb_req_addr[12:2] == ADDR_CTRL[12:2])) begin
        pend_kind = is_table(apb_req_addr) ? PEND_TABLE : PEND_CTRL;
        pend_index = int'(apb_req_addr[11:2]);
        pend_value = apb_req_wdata;
      end
      @(negedge clk_apb);
      apb_penable = 1'b1;
      apb_rsp_ended = 1'b0;
      apb_rsp_err = 1'b0;
      apb_rsp_rdata = 32'd0;
      cycles = 0;
      while (!apb_rsp_ended) begin
        @(posedge clk_apb);
        if (apb_abort || !rst_apb_n)
          break;
        cycles++;
        if (apb_pready) begin
          apb_rsp_ended = 1'b1;
          apb_rsp_rdata = apb_prdata;
          apb_rsp_err = apb_pslverr;
        end else if (cycles > APB_TIMEOUT) begin
          fail($sformatf("APB access to %h did not end", apb_req_addr));
        end
      end
      pend_kind = PEND_NONE;
      apb_rsp_cycles = cycles;
      judge_apb(apb_req_write, apb_req_addr, apb_req_wdata, apb_req_strb, apb_rsp_rdata, apb_rsp_err, apb_rsp_ended,
                cycles, t_start, $realtime);
      if (apb_rsp_ended) begin
        @(negedge clk_apb);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      apb_go = 1'b0;
    end
  end

  // One transfer; ended is low when an APB reset cut it
  task automatic apb_access(input bit write, input bit [12:0] addr, input bit [31:0] wdata, input bit [3:0] strb,
                            output bit [31:0] rdata, output bit err, output bit ended);
    wait (!apb_busy);
    apb_busy = 1'b1;
    apb_req_write = write;
    apb_req_addr = {addr[12:2], 2'($urandom())};
    apb_req_wdata = wdata;
    apb_req_strb = strb;
    apb_serial++;
    apb_go = 1'b1;
    wait (!apb_go);
    rdata = apb_rsp_rdata;
    err = apb_rsp_err;
    ended = apb_rsp_ended;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input bit [12:0] addr, input bit [31:0] value);
    bit [31:0] rdata;
    bit err;
    bit ended;
    apb_access(1'b1, addr, value, 4'hF, rdata, err, ended);
  endtask

  task automatic apb_read(input bit [12:0] addr, output bit [31:0] value);
    bit err;
    bit ended;
    apb_access(1'b0, addr, 32'd0, 4'h0, value, err, ended);
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------------------

  function automatic header_t mem_write(bit [63:0] addr, int length, bit [3:0] first_be, bit [3:0] last_be,
                                        bit th, int index);
    header_t h;
    h.fmt = (addr[63:32] != 32'd0 || $urandom_range(0, 3) == 0) ? 3'b011 : 3'b010;
    h.kind = 5'd0;
    h.th = th;
    h.ep = 1'b0;
    h.length = length;
    h.st = th ? 8'(index >> 2) : 8'($urandom());
    h.ph = th ? 2'(index) : 2'($urandom());
    h.first_be = first_be;
    h.last_be = last_be;
    h.addr = {addr[63:2], 2'b00};
    return h;
  endfunction

  function automatic void pick_enables(int length, bit partial, output bit [3:0] first_be, output bit [3:0] last_be);
    if (!partial) begin
      first_be = 4'hF;
      last_be = (length == 1) ? 4'h0 : 4'hF;
    end else if (length == 1) begin
      first_be = 4'($urandom_range(1, 15));
      last_be = 4'h0;
    end else begin
      first_be = 4'($urandom_range(1, 15));
      last_be = 4'($urandom_range(1, 15));
    end
  endfunction

  function automatic bit [127:0] header_bits(header_t h);
    bit [127:0] bits;
    bits = encode_header(h);
    if (header_noise) begin
      bits[23:17] = 7'($urandom());
      bits[15] = 1'($urandom());
      bits[13:10] = 4'($urandom());
      bits[63:48] = 16'($urandom());
      if (h.fmt != 3'b011)
        bits[127:96] = $urandom();
    end
    return bits;
  endfunction

  function automatic void push_tlp(header_t h, int gap);
    beat_t b;
    int n;
    n = beat_count(h);
    for (int k = 0; k < n; k++) begin
      b.sop = (k == 0) ? 1'b1 : (sop_noise && $urandom_range(0, 3) == 0);
      b.eop = eop_noise ? 1'($urandom()) : (k == n - 1);
      b.hdr = (k == 0) ? header_bits(h) : random_wide()[127:0];
      b.data = random_wide();
      b.gap = (k == 0) ? gap : int'($urandom_range(0, intra_gap_max));
      beats.push_back(b);
    end
  endfunction

  function automatic void push_orphan(int gap);
    beat_t b;
    b.sop = 1'b0;
    b.eop = 1'($urandom());
    b.hdr = random_wide()[127:0];
    b.data = random_wide();
    b.gap = gap;
    beats.push_back(b);
  endfunction

  function automatic int pick_index();
    int candidates[$];
    foreach (pool[i])
      if (table_known[pool[i]] && !table_uncertain[pool[i]])
        candidates.push_back(pool[i]);
    if (candidates.size() == 0)
      return -1;
    return candidates[$urandom_range(0, candidates.size() - 1)];
  endfunction

  // A write TLP inside one 4 KB page, steered through the table when th is set
  function automatic void push_write(bit [63:0] addr, int length, bit partial, int th_pct, int gap);
    bit [3:0] first_be;
    bit [3:0] last_be;
    int index;
    bit th;
    index = pick_index();
    th = (index >= 0) && int'($urandom_range(0, 99)) < th_pct;
    if (!th && ctrl_uncertain && index >= 0)
      th = 1'b1;
    pick_enables(length, partial, first_be, last_be);
    push_tlp(mem_write(addr, length, first_be, last_be, th, index), gap);
  endfunction

  function automatic bit [31:0] random_entry();
    return $urandom();
  endfunction

  function automatic bit [63:0] random_line_base(bit high);
    bit [63:0] a;
    a = {$urandom(), $urandom()};
    a[63:52] = 12'd0;
    if (!high)
      a[63:32] = 32'd0;
    a[5:0] = 6'd0;
    return a;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------

  task automatic wait_core(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_link_up();
    int guard;
    guard = 0;
    while (!(mesh_link_up && !core_recovering && fabric_up)) begin
      @(posedge clk_core);
      guard++;
      if (guard > 2000)
        fail("mesh_link_up never rose after the core reset");
    end
    wait_core(4);
  endtask

  task automatic wait_quiet(int limit);
    longint start;
    start = edge_n;
    while (beats.size() > 0 || posted.size() > 0 || tlp_valid) begin
      @(posedge clk_core);
      if (edge_n - start > limit)
        fail($sformatf("traffic did not drain in %0d cycles: %0d lines and %0d beats left", limit, posted.size(),
                       beats.size()));
    end
    wait_core(40);
  endtask

  function automatic realtime min_reset_ns();
    return (8.0 * core_period > 4.0 * apb_period) ? 8.0 * core_period : 4.0 * apb_period;
  endfunction

  task automatic pulse_core_reset(realtime length);
    rst_core_n = 1'b0;
    core_fall_time = $realtime;
    #(length);
    rst_core_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  task automatic pulse_apb_reset(realtime length);
    rst_apb_n = 1'b0;
    apb_abort = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(length);
    if (apb_retry_noise) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
    rst_apb_n = 1'b1;
  endtask

  task automatic pulse_both_resets(realtime length, realtime apb_offset);
    fork
      pulse_core_reset(length);
      begin
        #(apb_offset);
        pulse_apb_reset(length);
      end
    join
  endtask

  // Random start, both resets at the minimum length, then the table pool
  task automatic startup(int entries);
    int index;
    bit [31:0] rdata;
    #(1.0 + real'($urandom_range(0, 3000)) / 1000.0);
    pulse_both_resets(min_reset_ns(), 0.0);
    wait_link_up();
    check_name = "table_programming";
    for (int k = 0; k < entries; k++) begin
      do
        index = int'($urandom_range(0, 1023));
      while (table_known[index]);
      if (k < 4)
        index = (index & ~3) | k;
      pool.push_back(index);
      apb_write(13'(index << 2), random_entry());
    end
    apb_write(ADDR_CTRL, {30'($urandom()), 2'($urandom())});
    for (int k = 0; k < 4 && k < pool.size(); k++)
      apb_read(13'(pool[k] << 2), rdata);
    apb_read(ADDR_CTRL, rdata);
  endtask

  task automatic check_counters(string where);
    bit [31:0] value;
    longint expected[6];
    string names[6] = '{"MALFORMED_COUNT", "POISONED_COUNT", "ZERO_LENGTH_COUNT", "ORPHAN_BEAT_COUNT",
                        "STALE_RESPONSE_COUNT", "HAZARD_HOLD_COUNT"};
    expected[0] = model.malformed_count;
    expected[1] = model.poisoned_count;
    expected[2] = model.zero_length_count;
    expected[3] = model.orphan_count;
    stale_pause = 1'b1;
    wait_core(8);
    expected[4] = exp_stale;
    for (int k = 0; k < 6; k++) begin
      apb_read(ADDR_MALFORMED + 13'(4 * k), value);
      if (k < 5 && value[15:0] != 16'(counter_value(expected[k])))
        fail($sformatf("%s: %s %0d, expected %0d", where, names[k], value[15:0], expected[k]));
      if (k == 5 && (longint'(value[15:0]) < hold_lo || longint'(value[15:0]) > hold_hi))
        fail($sformatf("%s: %s %0d, expected %0d to %0d", where, names[k], value[15:0], hold_lo, hold_hi));
      expected[k] = longint'(value[15:0]);
    end
    stale_pause = 1'b0;
    $display("%s: counters malformed %0d poisoned %0d zero-length %0d orphan %0d stale %0d hazard %0d", where,
             expected[0], expected[1], expected[2], expected[3], expected[4], expected[5]);
  endtask

  task automatic clear_counters();
    stale_pause = 1'b1;
    wait_core(8);
    for (bit [12:0] a = ADDR_MALFORMED; a <= ADDR_HAZARD; a += 4)
      apb_write(a, $urandom());
    model.malformed_count = 0;
    model.poisoned_count = 0;
    model.zero_length_count = 0;
    model.orphan_count = 0;
    exp_stale = 0;
    hold_lo = 0;
    hold_hi = 0;
    stale_pause = 1'b0;
  endtask

  task automatic finish_run();
    check_name = "end_of_run";
    wait_quiet(20000);
    check_counters("end of run");
    if (latency_lines > 0)
      $display("request latency: longest %0d cycles over %0d lines", latency_max, latency_lines);
    $display("lines acknowledged %0d, beats taken %0d, core resets %0d, cycles %0d", lines_acked, beats_taken,
             core_resets, edge_n);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Traffic patterns
  // ---------------------------------------------------------------------------

  // Next TLP of a sequential stream; no line is written twice by one stream
  function automatic bit [63:0] push_stream_tlp(bit [63:0] next, int unaligned_pct, int th_pct);
    int length;
    int offset;
    bit partial;
    bit [63:0] addr;
    bit [63:0] end_byte;
    if (int'($urandom_range(0, 99)) >= unaligned_pct) begin
      length = 16 << $urandom_range(0, 3);
      offset = 0;
      partial = 1'b0;
    end else begin
      length = int'($urandom_range(1, 48));
      offset = int'($urandom_range(1, 15));
      partial = 1'($urandom());
    end
    addr = next + 64'(4 * offset);
    if (int'(addr[11:2]) + length > 1024) begin
      next = {next[63:12] + 52'd1, 12'd0};
      addr = next + 64'(4 * offset);
    end
    push_write(addr, length, partial, th_pct, 0);
    end_byte = addr + 64'(4 * length);
    return {end_byte[63:6] + ((end_byte[5:0] != 6'd0) ? 58'd1 : 58'd0), 6'd0};
  endfunction

  // A write somewhere in a small set of pages, so that lines meet
  function automatic void push_page_write(bit [63:0] pages[$], int th_pct, int gap);
    int length;
    int offset;
    int pick;
    bit [63:0] page;
    pick = int'($urandom_range(0, 99));
    if (pick < 60)
      length = int'($urandom_range(1, 16));
    else if (pick < 92)
      length = int'($urandom_range(17, 64));
    else
      length = int'($urandom_range(65, 256));
    offset = int'($urandom_range(0, 1024 - length));
    page = pages[$urandom_range(0, pages.size() - 1)];
    push_write(page + 64'(4 * offset), length, 1'($urandom()), th_pct, gap);
  endfunction

  function automatic void push_malformed(int kind, int gap);
    header_t h;
    bit [3:0] first_be;
    bit [3:0] last_be;
    int length;
    length = int'($urandom_range(2, 16));
    pick_enables(length, 1'b0, first_be, last_be);
    h = mem_write(random_line_base(1'($urandom())), length, first_be, last_be, 1'b0, 0);
    h.ep = 1'($urandom());
    case (kind)
      0: begin
        do
          h.fmt = 3'($urandom());
        while (h.fmt == 3'b010 || h.fmt == 3'b011);
      end
      1: h.kind = 5'($urandom_range(1, 31));
      2: begin
        h.fmt = 3'b011;
        h.length = int'($urandom_range(1, 64));
        h.last_be = (h.length == 1) ? 4'h0 : 4'hF;
        h.addr[63:52] = 12'($urandom_range(1, 4095));
      end
      3: begin
        h.length = int'($urandom_range(2, 100));
        h.addr[11:2] = 10'(1024 - int'($urandom_range(1, h.length - 1)));
      end
      4: begin
        h.length = 1;
        h.last_be = 4'($urandom_range(1, 15));
      end
      5: h.first_be = 4'h0;
      default: h.last_be = 4'h0;
    endcase
    push_tlp(h, gap);
  endfunction

  function automatic void push_poisoned(int length, int gap);
    header_t h;
    bit [63:0] addr;
    bit [3:0] first_be;
    bit [3:0] last_be;
    addr = random_line_base(1'($urandom()));
    pick_enables(length, 1'($urandom()), first_be, last_be);
    h = mem_write(addr, length, first_be, last_be, 1'($urandom()), pick_index());
    h.ep = 1'b1;
    push_tlp(h, gap);
  endfunction

  function automatic void push_zero_length(int gap);
    header_t h;
    int index;
    index = pick_index();
    h = mem_write(random_line_base(1'($urandom())) + 64'(4 * $urandom_range(0, 15)), 1, 4'h0, 4'h0,
                  index >= 0 && $urandom_range(0, 1) == 1, index);
    push_tlp(h, gap);
  endfunction

  bit [31:0] value_sink;
  bit background_stop = 1'b0;
  bit background_done = 1'b1;

  // Table and CTRL traffic beside the TLP traffic
  task automatic background_apb(int min_gap, int max_gap, bit with_ctrl);
    bit [31:0] value;
    int index;
    background_done = 1'b0;
    while (!background_stop) begin
      wait_core(int'($urandom_range(min_gap, max_gap)));
      if (background_stop)
        break;
      case ($urandom_range(0, 5))
        0, 1: begin
          index = pool[$urandom_range(0, pool.size() - 1)];
          apb_write(13'(index << 2), random_entry());
        end
        2: begin
          index = pool[$urandom_range(0, pool.size() - 1)];
          apb_read(13'(index << 2), value);
        end
        3: begin
          if (with_ctrl)
            apb_write(ADDR_CTRL, $urandom());
        end
        4: apb_read(ADDR_ID, value);
        default: apb_read(ADDR_STATUS, value);
      endcase
    end
    background_done = 1'b1;
  endtask

  task automatic stop_background();
    background_stop = 1'b1;
    wait (background_done);
    background_stop = 1'b0;
  endtask

  task automatic random_phase();
    #(core_period * real'($urandom_range(1, 999)) / 1000.0);
  endtask

  task automatic wait_outstanding(int count, int limit);
    longint start;
    start = edge_n;
    while (requested_open < count) begin
      @(posedge clk_core);
      if (edge_n - start > limit)
        fail("bench error: requests never reached the wanted count");
    end
  endtask

  // An access in the first APB cycle after a reset ends, then a read-back
  task automatic first_access_after_reset();
    bit [31:0] value;
    int index;
    index = pool[$urandom_range(0, pool.size() - 1)];
    apb_write(13'(index << 2), random_entry());
    apb_read(ADDR_ID, value);
  endtask

  task automatic readback_pool();
    bit [31:0] value;
    foreach (pool[i])
      apb_read(13'(pool[i] << 2), value);
    apb_read(ADDR_CTRL, value);
  endtask

  // Reset while one table write crosses between the clocks, swept over its cycles
  task automatic reset_during_access(int which, int apb_cycles);
    int index;
    longint guard;
    index = pool[$urandom_range(0, pool.size() - 1)];
    fork
      apb_write(13'(index << 2), random_entry());
    join_none
    guard = 0;
    while (!apb_psel) begin
      @(posedge clk_core);
      guard++;
      if (guard > 1000)
        fail("bench error: APB write never started");
    end
    #(apb_period * real'(apb_cycles) + apb_period * real'($urandom_range(0, 999)) / 1000.0);
    case (which)
      0: pulse_core_reset(min_reset_ns());
      1: pulse_apb_reset(min_reset_ns());
      default: pulse_both_resets(min_reset_ns(), 0.0);
    endcase
    wait (!apb_busy);
    if (which != 1)
      wait_link_up();
    first_access_after_reset();
    apb_read(13'(index << 2), value_sink);
  endtask

  // ---------------------------------------------------------------------------
  // Directed cases from the protocol models' counterexamples
  // ---------------------------------------------------------------------------

  longint directed_first = 0;
  int saved_stale_pct = 0;
  int saved_stale_pair_pct = 0;
  int saved_req_credits = 0;
  int saved_dat_credits = 0;

  task automatic begin_directed(string name);
    wait_quiet(20000);
    check_name = name;
    saved_stale_pct = stale_pct;
    saved_stale_pair_pct = stale_pair_pct;
    saved_req_credits = init_req_credits;
    saved_dat_credits = init_dat_credits;
    stale_pct = 0;
    stale_pair_pct = 0;
    manual_responses = 1'b1;
  endtask

  task automatic end_directed();
    wait_quiet(20000);
    manual_responses = 1'b0;
    if (manual_credits) begin
      manual_credits = 1'b0;
      for (int t = 0; t < 4; t++) begin
        grant_request_credits(t, manual_used_req[t]);
        manual_used_req[t] = 0;
      end
      grant_data_credits(manual_used_dat);
      manual_used_dat = 0;
    end
    stale_pct = saved_stale_pct;
    stale_pair_pct = saved_stale_pair_pct;
    init_req_credits = saved_req_credits;
    init_dat_credits = saved_dat_credits;
    $display("%s: done", check_name);
  endtask

  task automatic program_entry(int index, int target);
    apb_write(13'(index << 2), {27'd0, 2'd0, 2'(target), 1'b0});
  endtask

  function automatic void push_line(bit [63:0] addr, bit th, int index, int gap);
    push_tlp(mem_write(addr, 16, 4'hF, 4'hF, th, index), gap);
  endfunction

  task automatic await_request(longint serial, int limit, output int id);
    longint start;
    start = edge_n;
    while (!seen_request.exists(serial)) begin
      @(posedge clk_core);
      if (edge_n - start > limit)
        fail($sformatf("line %0d of the case not requested within %0d cycles", serial - directed_first, limit));
    end
    id = seen_txnid[serial];
  endtask

  task automatic await_data(longint serial, int limit);
    longint start;
    start = edge_n;
    while (!seen_data.exists(serial)) begin
      @(posedge clk_core);
      if (edge_n - start > limit)
        fail($sformatf("no data for line %0d of the case within %0d cycles", serial - directed_first, limit));
    end
  endtask

  task automatic await_ack(longint serial, int limit);
    longint start;
    start = edge_n;
    while (!seen_ack.exists(serial)) begin
      @(posedge clk_core);
      if (edge_n - start > limit)
        fail($sformatf("no acknowledgment for line %0d of the case within %0d cycles", serial - directed_first, limit));
    end
  endtask

  function automatic void answer(longint serial, int lane, int delay);
    send_response(RSP_COMPDBID, seen_txnid[serial], lane, delay);
    seen_answered[serial] = 1'b1;
  endfunction

  function automatic void check_latency(longint serial);
    if (seen_request[serial] - seen_accept[serial] > LATENCY_LIMIT)
      fail($sformatf("line %0d of the case requested %0d cycles after its beat", serial - directed_first,
                     seen_request[serial] - seen_accept[serial]));
  endfunction

  function automatic int count_requested(longint first, int count);
    int n;
    n = 0;
    for (longint k = first; k < first + count; k++)
      if (seen_request.exists(k))
        n++;
    return n;
  endfunction

  // CompDBID for every requested line of the case, in random order and two a cycle, until all are acknowledged
  task automatic answer_all(longint first, int count, int limit);
    longint start;
    longint waiting[$];
    bit done;
    start = edge_n;
    forever begin
      done = 1'b1;
      waiting.delete();
      for (longint k = first; k < first + count; k++) begin
        if (!seen_ack.exists(k))
          done = 1'b0;
        if (seen_request.exists(k) && !seen_answered.exists(k))
          waiting.push_back(k);
      end
      if (done)
        break;
      waiting.shuffle();
      foreach (waiting[i])
        answer(waiting[i], i % 2, 1 + i / 2);
      @(posedge clk_core);
      if (edge_n - start > limit)
        fail($sformatf("the case's lines were not all acknowledged within %0d cycles", limit));
    end
  endtask

  // A younger write that completes first waits for the older one's acknowledgment
  task automatic case_crossing_writes();
    bit [63:0] line_a;
    int id_a;
    int id_b;
    begin_directed("crossing_writes");
    program_entry(4, 0);
    program_entry(8, 1);
    line_a = random_line_base(1'($urandom()));
    directed_first = line_serial;
    push_line(line_a, 1'b1, 4, 0);
    push_line(line_a + 64'h40, 1'b1, 8, 0);
    await_request(directed_first, 60, id_a);
    await_request(directed_first + 1, 60, id_b);

    // The home of line A is busy: only line B is answered
    send_response(RSP_DBID, id_b, 1, 1);
    send_response(RSP_COMP, id_b, 0, 2);
    seen_answered[directed_first + 1] = 1'b1;
    await_data(directed_first + 1, 60);
    wait_core(40);
    if (seen_ack.exists(directed_first) || seen_ack.exists(directed_first + 1))
      fail("crossing_writes: acknowledgment sent while the oldest write has no response");

    answer(directed_first, 0, 1);
    await_ack(directed_first + 1, 100);
    if (!seen_ack.exists(directed_first) || seen_ack[directed_first] >= seen_ack[directed_first + 1])
      fail("crossing_writes: the younger write was acknowledged first");
    end_directed();
  endtask

  // A younger same-line write of another target waits for the older one's acknowledgment
  task automatic case_same_line_collision();
    bit [63:0] line_a;
    bit [31:0] value;
    int id;
    begin_directed("same_line_collision");
    program_entry(4, 1);
    program_entry(8, 0);
    line_a = random_line_base(1'($urandom()));
    directed_first = line_serial;
    push_line(line_a, 1'b1, 4, 0);
    push_line(line_a + 64'h40, 1'b1, 8, 0);
    push_line(line_a, 1'b1, 8, 0);
    await_request(directed_first, 60, id);
    await_request(directed_first + 1, 60, id);
    check_latency(directed_first);
    check_latency(directed_first + 1);

    wait_core(20);
    apb_read(ADDR_HAZARD, value);
    if (value[15:0] != 16'd1)
      fail($sformatf("same_line_collision: HAZARD_HOLD_COUNT %0d with one line held, expected 1", value[15:0]));
    if (seen_request.exists(directed_first + 2))
      fail("same_line_collision: the younger write was requested before the older one was answered");

    answer(directed_first, 0, 1);
    answer(directed_first + 1, 1, 1);
    await_request(directed_first + 2, 200, id);
    if (!seen_ack.exists(directed_first) || seen_request[directed_first + 2] <= seen_ack[directed_first])
      fail("same_line_collision: the younger write was requested before the older one's acknowledgment");
    answer(directed_first + 2, 0, 1);
    await_ack(directed_first + 2, 200);
    if (seen_ack[directed_first + 1] <= seen_ack[directed_first] || seen_ack[directed_first + 2] <= seen_ack[directed_first + 1])
      fail("same_line_collision: acknowledgments out of allocation order");
    end_directed();
  endtask

  // Three writes to one line in consecutive cycles: the second and third hold at the check
  task automatic case_same_line_back_to_back();
    bit [63:0] line_a;
    int id;
    begin_directed("same_line_back_to_back");
    program_entry(4, 0);
    program_entry(8, 1);
    line_a = random_line_base(1'($urandom()));
    directed_first = line_serial;
    push_line(line_a, 1'b1, 4, 0);
    push_line(line_a, 1'b1, 8, 0);
    push_line(line_a, 1'b1, 4, 0);
    await_request(directed_first, 60, id);
    check_latency(directed_first);
    if (!seen_accept.exists(directed_first + 2) || seen_accept[directed_first + 1] != seen_accept[directed_first] + 1
        || seen_accept[directed_first + 2] != seen_accept[directed_first] + 2)
      fail("bench error: the three writes were not taken in consecutive cycles");

    while (edge_n < seen_accept[directed_first] + 12)
      @(posedge clk_core);
    if (seen_request.exists(directed_first + 1) || seen_request.exists(directed_first + 2))
      fail("same_line_back_to_back: a younger write to the line was requested before the first was answered");

    answer(directed_first, 0, 1);
    await_request(directed_first + 1, 200, id);
    if (seen_request.exists(directed_first + 2))
      fail("same_line_back_to_back: the third write was requested with the second unanswered");
    answer(directed_first + 1, 1, 1);
    await_request(directed_first + 2, 200, id);
    if (seen_request[directed_first + 2] <= seen_ack[directed_first + 1])
      fail("same_line_back_to_back: the third write was requested before the second's acknowledgment");
    answer(directed_first + 2, 0, 1);
    await_ack(directed_first + 2, 200);
    end_directed();
  endtask

  // Distinct lines until the tracker is full, held unanswered, then answered in random order
  task automatic case_full_tracker();
    bit [63:0] base;
    bit [31:0] value;
    int count;
    int requested;
    longint quiet_since;
    longint start;
    begin_directed("full_tracker_check_pointer");
    base = random_line_base(1'($urandom())) & ~64'h1FFF;
    count = TXNID_COUNT + 8;
    directed_first = line_serial;
    for (int k = 0; k < count; k++)
      push_write(base + 64'(64 * k), 16, 1'b0, 50, 0);

    // Requests stop once every entry is in use
    start = edge_n;
    quiet_since = edge_n;
    requested = 0;
    while (edge_n - quiet_since < 100) begin
      @(posedge clk_core);
      if (count_requested(directed_first, count) != requested) begin
        requested = count_requested(directed_first, count);
        quiet_since = edge_n;
      end
      if (edge_n - start > 5000)
        fail("bench error: requests did not settle with the tracker full");
    end
    if (requested < TRACKER_DEPTH)
      fail($sformatf("full_tracker_check_pointer: %0d lines requested and then none for 100 cycles, with %0d entries",
                     requested, TRACKER_DEPTH));
    $display("full tracker: %0d of %0d lines requested, then none for 100 cycles", requested, count);
    apb_read(ADDR_HAZARD, value);
    if (value[15:0] != 16'd0)
      fail($sformatf("full_tracker_check_pointer: HAZARD_HOLD_COUNT %0d with distinct lines", value[15:0]));
    if (count_requested(directed_first, count) != requested)
      fail("full_tracker_check_pointer: a line was requested with the tracker full and nothing answered");

    answer_all(directed_first, count, 20000);
    end_directed();
  endtask

  // A stale DBID for a transaction dropped by a core reset
  task automatic case_short_link_low();
    bit [31:0] value;
    int id_a;
    int id_b;
    begin_directed("short_link_low");
    init_req_credits = 1;
    init_dat_credits = 1;
    manual_credits = 1'b1;
    pulse_core_reset(min_reset_ns());
    wait_link_up();
    directed_first = line_serial;
    push_line(random_line_base(1'($urandom())), 1'b0, 0, 0);
    await_request(directed_first, 60, id_a);
    wait_core(10);

    random_phase();
    pulse_core_reset(min_reset_ns());
    wait_link_up();
    send_response(RSP_DBID, id_a, 0, 1);
    wait_core(8);
    apb_read(ADDR_STALE, value);
    if (exp_stale != 1)
      fail("bench error: the DBID for the dropped transaction was not judged stale");
    if (value[15:0] != 16'd1)
      fail($sformatf("short_link_low: STALE_RESPONSE_COUNT %0d after a DBID for a dropped transaction", value[15:0]));

    directed_first = line_serial;
    push_line(random_line_base(1'($urandom())), 1'b0, 0, 0);
    await_request(directed_first, 60, id_b);
    $display("short_link_low: dropped txnid %0d, new line txnid %0d", id_a, id_b);
    answer(directed_first, 0, 1);
    await_ack(directed_first, 100);
    end_directed();
  endtask

  // Responses and credits while mesh_link_up is low are ignored and not counted
  task automatic case_responses_while_link_down();
    bit [31:0] value;
    int id;
    begin_directed("responses_while_link_down");
    init_req_credits = 1;
    init_dat_credits = 1;
    manual_credits = 1'b1;
    pulse_core_reset(min_reset_ns());
    wait_link_up();
    directed_first = line_serial;
    push_line(random_line_base(1'($urandom())), 1'b0, 0, 0);
    await_request(directed_first, 60, id);
    wait_core(6);

    link_down_txnid = id;
    link_down_noise = 1'b1;
    random_phase();
    pulse_core_reset(min_reset_ns());
    directed_first = line_serial;
    push_line(random_line_base(1'($urandom())), 1'b0, 0, 0);
    wait_link_up();
    link_down_noise = 1'b0;
    if (!seen_accept.exists(directed_first) || seen_accept[directed_first] >= link_up_edge)
      fail("bench error: the write was not taken while mesh_link_up was low");
    apb_read(ADDR_STALE, value);
    if (value[15:0] != 16'd0)
      fail($sformatf("responses_while_link_down: STALE_RESPONSE_COUNT %0d after responses with the link down", value[15:0]));

    // One credit for target 0: the second write waits for it
    await_request(directed_first, 60, id);
    push_line(random_line_base(1'($urandom())), 1'b0, 0, 0);
    wait_core(40);
    if (seen_request.exists(directed_first + 1))
      fail("responses_while_link_down: second request to target 0 with one credit granted");
    answer(directed_first, 0, 1);
    await_ack(directed_first, 100);

    // The one data credit went with the first write's data
    grant_request_credits(0, 1);
    await_request(directed_first + 1, 60, id);
    answer(directed_first + 1, 0, 1);
    wait_core(40);
    if (seen_data.exists(directed_first + 1))
      fail("responses_while_link_down: data sent after the one data credit was used");
    grant_data_credits(1);
    await_ack(directed_first + 1, 100);
    end_directed();
  endtask

  // Responses for entries that are allocated but not requested yet are stale. Lines alternate between a
  // target without credits and one with plenty, so that every waiting entry sees a neighbour issued after
  // its own allocation. With no credit and no response returned for 50 cycles nothing more can be
  // requested, so every ID without a request is safe to hit.
  task automatic case_stale_before_request();
    bit [63:0] base;
    bit [31:0] value;
    int count;
    int requested;
    int sent;
    int starved;
    longint quiet_since;
    longint start;
    longint stale_before;
    begin_directed("stale_before_request");
    program_entry(4, 0);
    program_entry(8, 1);
    count = TXNID_COUNT + 8;
    for (int round = 0; round < 2; round++) begin
      init_req_credits = 2;
      init_dat_credits = 4;
      manual_credits = 1'b1;
      pulse_core_reset(min_reset_ns());
      wait_link_up();
      starved = round;
      grant_request_credits(1 - starved, count);
      base = random_line_base(1'($urandom())) & ~64'h1FFF;
      directed_first = line_serial;
      for (int k = 0; k < count; k++)
        push_line(base + 64'(64 * k), 1'b1, (k % 2 == 0) ? 4 : 8, 0);

      start = edge_n;
      quiet_since = edge_n;
      requested = 0;
      while (edge_n - quiet_since < 50) begin
        @(posedge clk_core);
        if (count_requested(directed_first, count) != requested) begin
          requested = count_requested(directed_first, count);
          quiet_since = edge_n;
        end
        if (edge_n - start > 5000)
          fail("bench error: requests did not settle without credits");
      end

      // Each response kind for every ID with no request outstanding
      stale_before = exp_stale;
      sent = 0;
      for (int id = 0; id < TXNID_COUNT; id++) begin
        if (!txn_busy[id]) begin
          send_response(2'(1 + sent % 3), id, sent % 2, 1 + sent / 2);
          sent++;
        end
      end
      wait_core(sent / 2 + 8);
      if (exp_stale - stale_before != longint'(sent))
        fail("bench error: a response for an ID without a request was not judged stale");
      if (count_requested(directed_first, count) != requested)
        fail("stale_before_request: a line was requested with no credit returned");
      apb_read(ADDR_STALE, value);
      if (longint'(value[15:0]) != exp_stale)
        fail($sformatf("stale_before_request: STALE_RESPONSE_COUNT %0d after %0d responses for IDs with no request",
                       value[15:0], sent));
      $display("stale before request: %0d lines requested, %0d stale responses", requested, sent);

      manual_credits = 1'b0;
      grant_request_credits(starved, count);
      grant_data_credits(16);
      answer_all(directed_first, count, 40000);
      wait_quiet(20000);
      check_counters("stale before request");
    end
    end_directed();
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic workload_apb();
    int index;
    wait_core(800);
    index = pool[$urandom_range(0, pool.size() - 1)];
    apb_write(13'(index << 2), random_entry());
    wait_core(1600);
    index = pool[$urandom_range(0, pool.size() - 1)];
    apb_write(13'(index << 2), random_entry());
    wait_core(1600);
    apb_write(ADDR_CTRL, $urandom());
    wait_core(2500);
    index = pool[$urandom_range(0, pool.size() - 1)];
    apb_write(13'(index << 2), random_entry());
  endtask

  task automatic run_workload();
    bit [63:0] streams[4];
    int s;
    judge_latency = 1'b1;
    latency_gate = 1 << 30;
    fixed_rt = 1'b1;
    fab_rt = FIXED_ROUND_TRIP;
    split_pct = 50;
    early_min = 20;
    init_req_credits = 48;
    init_dat_credits = 96;
    crd_ret_min = 10;
    crd_ret_max = 30;
    dat_ret_min = 4;
    dat_ret_max = 16;
    startup(24);
    for (s = 0; s < 4; s++)
      streams[s] = random_line_base(s >= 2);
    s = 0;
    while (beats.size() < 7200) begin
      streams[s] = push_stream_tlp(streams[s], 15, 75);
      s = (s + 1) % 4;
    end
    rate_from = edge_n + 1500;
    rate_to = rate_from + 5000;
    check_name = "line_rate";
    fork
      workload_apb();
    join_none
    wait_quiet(30000);
    check_name = "line_rate";
    report_rate("workload", 1'b1);
  endtask

  task automatic report_rate(string what, bit figures);
    real rate;
    rate = 100.0 * real'(rate_lines) / real'(rate_to - rate_from);
    if (rate_idle > 0)
      fail("bench error: the source ran dry inside the rate window");
    if (figures) begin
      $display("FIGURE line_rate_pct %0.3f", rate);
      $display("FIGURE request_latency_cycles %0d", latency_max);
    end else begin
      $display("%s line rate %0.3f%% over %0d cycles", what, rate, rate_to - rate_from);
    end
    if (rate < 99.9)
      fail($sformatf("%s line rate %0.3f%%, below 99.9%%", what, rate));
  endtask

  // Even seeds take long round trips and scarce credits, so the tracker runs full
  task automatic run_random();
    bit [63:0] pages[$];
    int pick;
    bit scarce;
    scarce = (seed % 2 == 0);
    rt_min = scarce ? 60 : 6;
    rt_max = scarce ? 400 : 220;
    split_pct = 50;
    init_req_credits = scarce ? int'($urandom_range(1, 2)) : int'($urandom_range(1, 6));
    init_dat_credits = scarce ? 1 : int'($urandom_range(2, 8));
    crd_ret_min = 4;
    crd_ret_max = scarce ? 120 : 60;
    dat_ret_min = 2;
    dat_ret_max = 30;
    freeze_permille = scarce ? 6 : 3;
    stale_pct = 2;
    stale_pair_pct = 3;
    sop_noise = 1'b1;
    header_noise = 1'b1;
    intra_gap_max = 2;
    startup(32);
    check_name = "random_traffic";
    for (int k = 0; k < 6; k++)
      pages.push_back({random_line_base(k >= 3)} & ~64'hFFF);
    fork
      background_apb(200, 900, 1'b1);
    join_none
    for (int k = 0; k < 1500; k++) begin
      pick = int'($urandom_range(0, 99));
      if (pick < 3)
        push_malformed(int'($urandom_range(0, 6)), int'($urandom_range(0, 2)));
      else if (pick < 5)
        push_poisoned(int'($urandom_range(1, 40)), 0);
      else if (pick < 7)
        push_zero_length(int'($urandom_range(0, 2)));
      else if (pick < 8)
        push_orphan(int'($urandom_range(0, 2)));
      else
        push_page_write(pages, 60, ($urandom_range(0, 3) == 0) ? int'($urandom_range(1, 6)) : 0);
      if (beats.size() > 400)
        wait (beats.size() < 200);
    end
    wait_quiet(40000);
    stop_background();
  endtask

  task automatic hazard_case(string name, int expected);
    bit [31:0] value;
    wait_quiet(20000);
    apb_read(ADDR_HAZARD, value);
    $display("hazards %s: HAZARD_HOLD_COUNT %0d, expected %0d", name, value[15:0], expected);
    if (int'(value[15:0]) != expected)
      fail($sformatf("hazards %s: HAZARD_HOLD_COUNT %0d, expected %0d", name, value[15:0], expected));
    check_counters(name);
    clear_counters();
  endtask

  task automatic run_hazards();
    bit [63:0] base;
    bit [63:0] other;
    bit [45:0] line1;
    bit [45:0] line2;
    bit [16:0] x;
    bit [4:0] y;
    judge_latency = 1'b1;
    latency_gate = TRACKER_DEPTH / 2;
    fixed_rt = 1'b1;
    fab_rt = 60;
    split_pct = 50;
    startup(16);

    // Line to the entry allocated the cycle before, and a few cycles later
    check_name = "hazards";
    for (int gap = 0; gap < 4; gap++) begin
      base = random_line_base(1'($urandom()));
      push_write(base, 16, 1'b0, 50, 0);
      push_write(base + 64'(4 * $urandom_range(0, 3)), 4, 1'b1, 50, gap);
    end
    hazard_case("back-to-back same line", 4);

    // Six writes to one line in flight, each to other bytes
    base = random_line_base(1'($urandom()));
    for (int k = 0; k < 6; k++)
      push_write(base + 64'(8 * k), 2, 1'b1, 50, 0);
    hazard_case("six writes to one line", 5);

    // A TLP that ends inside a line and the next that starts there
    base = random_line_base(1'($urandom()));
    push_write(base, 12, 1'b0, 50, 0);
    push_write(base + 64'h30, 8, 1'b0, 50, 0);
    hazard_case("shared line between TLPs", 1);

    // Two streams whose line addresses fold to one signature
    check_name = "aliasing_streams";
    line1 = 46'(random_line_base(1'b1) >> 6);
    line1[6:0] = 7'($urandom_range(0, 100));
    x = 17'($urandom_range(1, 131071));
    line2 = line1 ^ (46'(x) << 7) ^ (46'(x) << 24);
    if (signature(line1) != signature(line2))
      fail("bench error: aliasing streams do not share a signature");
    for (int k = 0; k < 12; k++) begin
      push_write({12'd0, line1 + 46'(k), 6'd0}, 16, 1'b0, 50, 0);
      push_write({12'd0, line2 + 46'(k), 6'd0}, 16, 1'b0, 50, 0);
    end
    hazard_case("aliasing streams", 12);

    // The third fold term
    check_name = "hazards";
    y = 5'($urandom_range(1, 31));
    line2 = line1 ^ (46'(y) << 41) ^ (46'(y) << 7);
    push_write({12'd0, line1, 6'd0}, 16, 1'b0, 50, 0);
    push_write({12'd0, line2, 6'd0}, 16, 1'b0, 50, 0);
    line2 = line1 ^ (46'(y) << 41) ^ (46'(y) << 24);
    push_write({12'd0, line2, 6'd0}, 16, 1'b0, 50, 3);
    hazard_case("high address bits", 2);

    // Near misses keep the full rate
    line2 = line1 ^ (46'd1 << 7);
    push_write({12'd0, line1, 6'd0}, 16, 1'b0, 50, 0);
    push_write({12'd0, line2, 6'd0}, 16, 1'b0, 50, 0);
    line2 = line1 ^ (46'd1 << 24) ^ (46'd1 << 8);
    push_write({12'd0, line2, 6'd0}, 16, 1'b0, 50, 0);
    line2 = line1 ^ 46'd1;
    push_write({12'd0, line2, 6'd0}, 16, 1'b0, 50, 0);
    hazard_case("near misses", 0);

    // A long sequential stream never meets itself
    base = random_line_base(1'($urandom())) & ~64'h1FFF;
    for (int k = 0; k < 200; k++)
      push_write(base + 64'(64 * k), 16, 1'b0, 50, 0);
    hazard_case("sequential stream", 0);

    // Counterexamples of the protocol models
    case_same_line_collision();
    hazard_case("same-line collision", 1);
    case_same_line_back_to_back();
    hazard_case("same line back to back", 2);
    case_full_tracker();
    hazard_case("full tracker", 0);
  endtask

  task automatic run_shapes();
    bit [63:0] base;
    int lengths[10] = '{1, 2, 3, 4, 15, 16, 17, 31, 32, 33};
    judge_latency = 1'b1;
    latency_gate = TRACKER_DEPTH / 2;
    rt_min = 20;
    rt_max = 60;
    startup(24);

    // Every DW offset with short and line-sized lengths
    check_name = "shapes";
    base = random_line_base(1'($urandom())) & ~64'hFFF;
    for (int offset = 0; offset < 16; offset++) begin
      foreach (lengths[i]) begin
        push_write(base + 64'(4 * offset), lengths[i], 1'($urandom()), 60, int'($urandom_range(0, 2)));
        base += 64'h80;
        if (base[11:0] > 12'hE00)
          base = random_line_base(1'($urandom())) & ~64'hFFF;
      end
    end
    wait_quiet(20000);

    // 16-byte writes at every offset, stash entries included
    for (int offset = 0; offset < 16; offset++) begin
      base = random_line_base(1'($urandom()));
      push_write(base + 64'(4 * offset), 4, 1'b0, 80, 0);
      push_write(base + 64'h1000 + 64'(4 * offset), 4, 1'b1, 80, 0);
    end
    wait_quiet(20000);

    // 4 KB TLPs
    base = random_line_base(1'($urandom())) & ~64'hFFF;
    push_write(base, 1024, 1'b0, 60, 0);
    push_write(base + 64'h2000 + 64'h4, 1023, 1'b1, 60, 0);
    push_write(base + 64'h4000 + 64'h40, 1008, 1'b0, 60, 0);
    wait_quiet(20000);

    // Long TLPs with idle cycles between their beats, so the open TLP is held over many cycles
    intra_gap_max = 3;
    base = random_line_base(1'($urandom())) & ~64'hFFF;
    push_write(base, 1024, 1'b0, 60, 0);
    push_write(base + 64'h2000 + 64'h8, 600, 1'b1, 60, 0);
    push_write(base + 64'h4000, 1000, 1'b1, 60, 0);
    wait_quiet(20000);
    intra_gap_max = 0;

    // Dropped TLPs, far more than the tracker has entries
    check_name = "dropped_tlps_no_entry";
    for (int k = 0; k < 130; k++)
      push_zero_length(0);
    for (int k = 0; k < 42; k++)
      push_malformed(k % 7, int'($urandom_range(0, 1)));
    for (int k = 0; k < 20; k++)
      push_poisoned((k == 0) ? 1024 : int'($urandom_range(1, 80)), 0);
    base = random_line_base(1'($urandom())) & ~64'hFFF;
    for (int k = 0; k < 200; k++)
      push_write(base + 64'(64 * k), 16, 1'b0, 60, 0);
    wait_quiet(20000);
    check_counters("dropped TLPs");

    // Beats with no open TLP, noise on later beats, drops mixed with writes
    check_name = "shapes";
    for (int k = 0; k < 5; k++)
      push_orphan(int'($urandom_range(0, 1)));
    sop_noise = 1'b1;
    eop_noise = 1'b1;
    header_noise = 1'b1;
    for (int k = 0; k < 60; k++) begin
      case ($urandom_range(0, 4))
        0: push_malformed(int'($urandom_range(0, 6)), 0);
        1: push_poisoned(int'($urandom_range(1, 64)), 0);
        2: push_zero_length(0);
        default: begin
          base = random_line_base(1'($urandom()));
          push_write(base + 64'(4 * $urandom_range(0, 15)), int'($urandom_range(1, 64)), 1'($urandom()), 60, 0);
        end
      endcase
    end
    wait_quiet(20000);
    check_counters("mixed shapes");

    // Counters clear on any write
    clear_counters();
    check_counters("after clearing");
  endtask

  task automatic run_random_addr();
    bit [63:0] addr;
    bit [31:0] value;
    judge_latency = 1'b1;
    latency_gate = 1 << 30;
    fixed_rt = 1'b1;
    fab_rt = FIXED_ROUND_TRIP;
    split_pct = 50;
    early_min = 20;
    init_req_credits = 48;
    init_dat_credits = 96;
    crd_ret_min = 10;
    crd_ret_max = 30;
    startup(16);
    for (int k = 0; k < 6000; k++) begin
      addr = random_line_base(1'($urandom()));
      push_write(addr, 16, 1'b0, 50, 0);
    end
    rate_from = edge_n + 1500;
    rate_to = rate_from + 4000;
    check_name = "random_address_rate";
    wait_quiet(30000);
    apb_read(ADDR_HAZARD, value);
    $display("random addresses: %0d lines, HAZARD_HOLD_COUNT %0d (at most %0d possible), specification about %0.3f",
             6000, value[15:0], hold_hi, 6000.0 * 120.0 / 16777216.0);
    report_rate("random-address", 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // APB answers that meet a core reset
  // ---------------------------------------------------------------------------

  int meet_points = 0;
  int meet_answered = 0;
  int meet_errors = 0;
  int meet_same_cycle[2] = '{0, 0};

  // Move clk_apb so that its rising edges come a fraction of a clk_core cycle after the rising clk_core edges
  task automatic set_apb_offset(real fraction);
    realtime offset;
    @(posedge clk_apb);
    offset = $realtime - core_edge_time;
    apb_slip = fraction * core_period - offset;
    if (apb_slip < 0.0)
      apb_slip += core_period;
    repeat (2) @(posedge clk_apb);
    offset = $realtime - core_edge_time;
    if (offset < fraction * core_period - 0.002 || offset > fraction * core_period + 0.002)
      fail($sformatf("bench error: clk_apb edge %0.3f ns after clk_core, wanted %0.3f", offset,
                     fraction * core_period));
  endtask

  // After a core reset, wait until the APB side sees the core running again
  task automatic wait_core_for_apb();
    wait_link_up();
    repeat (4) @(posedge clk_apb);
  endtask

  // The access's outcome is judged by the clk_apb cycle in which the APB side first sees the core in reset
  // (from the third clk_core edge after rst_core_n falls and two clk_apb edges), against the cycle in which
  // apb_pready is high for the same access without a reset.
  task automatic meet_reset_once(bit write, bit [12:0] addr, bit [31:0] wdata, int delay, int reference,
                                 output bit answered, output bit [31:0] rdata);
    bit err;
    bit ended;
    string what;
    int cycles;
    int expected_cycles;
    longint access_edge;
    longint reset_edge;
    longint answer_edge;
    fork
      begin
        apb_access(write, addr, wdata, write ? 4'hF : 4'h0, rdata, err, ended);
        cycles = apb_rsp_cycles;
      end
      begin
        wait (apb_psel && apb_penable);
        access_edge = apb_edge_n;
        repeat (delay + 1) @(posedge clk_core);
        #(0.5 * core_period);
        fork
          pulse_core_reset(min_reset_ns());
          begin
            repeat (QUIET_EDGE) @(posedge clk_core);
            repeat (2) @(posedge clk_apb);
            @(negedge clk_apb);
            reset_edge = apb_edge_n;
          end
        join
      end
    join

    // The access phase begins in the cycle of edge access_edge, and the agent counts cycles from the next edge
    answer_edge = access_edge + longint'(reference) - 1;
    answered = (answer_edge <= reset_edge);
    if (answered)
      expected_cycles = reference;
    else
      expected_cycles = int'(((reset_edge > access_edge) ? reset_edge : access_edge) + 1 - access_edge);
    if (!ended || cycles != expected_cycles || err == answered) begin
      what = "read";
      if (write)
        what = "write";
      fail({$sformatf("%s of %h, core reset seen from cycle %0d, answer due in cycle %0d: ", what, addr,
                      reset_edge - access_edge, reference - 1),
            $sformatf("ended %0d after %0d cycles with error %0d, expected %0d cycles with error %0d", ended, cycles,
                      err, expected_cycles, !answered)});
    end

    meet_points++;
    if (answered)
      meet_answered++;
    else
      meet_errors++;
    if (answer_edge == reset_edge)
      meet_same_cycle[write]++;
    wait_core_for_apb();
  endtask

  // A CTRL read and a table write, with the core reset asserted at each clk_core cycle from the request's
  // first cycle to after the answer, at four offsets between the clocks
  task automatic case_answer_meets_reset();
    real fractions[4] = '{0.15, 0.4, 0.65, 0.9};
    int span;
    int index;
    int reference;
    bit answered;
    bit err;
    bit ended;
    bit [31:0] entry;
    bit [31:0] value;
    bit [31:0] rdata;
    bit [1:0] target;

    check_name = "answer_meets_reset";
    wait_quiet(20000);
    span = int'(apb_period / core_period);
    do
      index = int'($urandom_range(0, 1023));
    while (table_known[index]);
    entry = random_entry();
    apb_write(13'(index << 2), entry);

    foreach (fractions[f]) begin
      set_apb_offset(fractions[f]);

      // CTRL read: the answer is the value before the reset, which clears CTRL
      target = 2'd3;
      apb_access(1'b1, ADDR_CTRL, {30'd0, target}, 4'hF, rdata, err, ended);
      apb_access(1'b0, ADDR_CTRL, 32'd0, 4'h0, rdata, err, ended);
      if (!ended || err || rdata != {30'd0, target})
        fail($sformatf("bench error: CTRL reads %h, error %0d, before the sweep", rdata, err));
      reference = apb_rsp_cycles;
      for (int delay = 0; delay <= 3 * span + 1; delay++) begin
        target = 2'(delay % 3 + 1);
        apb_access(1'b1, ADDR_CTRL, {30'($urandom()), target}, 4'hF, rdata, err, ended);
        if (!ended || err)
          fail("bench error: CTRL write ended with an error before the core reset");
        meet_reset_once(1'b0, ADDR_CTRL, 32'd0, delay, reference, answered, rdata);
        if (answered && rdata != {30'd0, target})
          fail($sformatf("CTRL read answered %h with the core reset, CTRL held %0d", rdata, target));
      end

      // Table write: an answered write has taken effect, which the table keeps across the reset
      value = random_entry();
      apb_access(1'b1, 13'(index << 2), value, 4'hF, rdata, err, ended);
      if (!ended || err)
        fail("bench error: table write ended with an error before the sweep");
      reference = apb_rsp_cycles;
      entry = value;
      for (int delay = 0; delay <= 3 * span + 1; delay++) begin
        do
          value = random_entry();
        while (value == entry);
        meet_reset_once(1'b1, 13'(index << 2), value, delay, reference, answered, rdata);
        apb_access(1'b0, 13'(index << 2), 32'd0, 4'h0, rdata, err, ended);
        if (!ended || err)
          fail($sformatf("table entry %0d read-back ended with an error after the core reset", index));
        if (answered && rdata != value)
          fail($sformatf("table write of %h answered with the core reset, entry %0d reads %h", value, index,
                         rdata));
        if (!answered && rdata != value && rdata != entry)
          fail($sformatf("table entry %0d reads %h, neither %h nor %h", index, rdata, entry, value));
        entry = rdata;
      end
    end

    $display("answer_meets_reset: %0d accesses, %0d with the answer and %0d with apb_pslverr", meet_points,
             meet_answered, meet_errors);
    $display("answer_meets_reset: answer and core reset in one cycle for %0d reads and %0d writes",
             meet_same_cycle[0], meet_same_cycle[1]);
  endtask

  task automatic run_core_reset();
    bit [63:0] pages[$];
    bit [63:0] base;
    bit [31:0] value;
    longint taken;
    rt_min = 30;
    rt_max = 90;
    init_req_credits = 8;
    init_dat_credits = 12;
    crd_ret_min = 6;
    crd_ret_max = 30;
    startup(16);
    for (int k = 0; k < 4; k++)
      pages.push_back({random_line_base(k >= 2)} & ~64'hFFF);

    // Requests outstanding when the core alone is reset
    check_name = "core_reset_outstanding";
    for (int round = 0; round < 5; round++) begin
      for (int k = 0; k < 60; k++)
        push_page_write(pages, 60, int'($urandom_range(0, 1)));
      wait_outstanding(3, 4000);
      wait_core(int'($urandom_range(0, 20)));
      random_phase();
      pulse_core_reset(min_reset_ns());
      first_access_after_reset();
      wait_link_up();
      wait_quiet(20000);
      check_counters($sformatf("core reset %0d", round));
    end

    // Reset at each beat of an eight-beat TLP; the rest arrive without sop
    check_name = "orphan_after_reset";
    for (int k = 0; k < 8; k++) begin
      base = random_line_base(1'($urandom())) & ~64'hFFF;
      taken = beats_taken;
      push_write(base, 128, 1'b0, 60, 0);
      push_write(base + 64'h1000, 16, 1'b0, 60, 0);
      while (beats_taken < taken + k)
        @(posedge clk_core);
      random_phase();
      pulse_core_reset(min_reset_ns());
      wait_link_up();
      wait_quiet(20000);
      check_counters($sformatf("reset at beat %0d", k));
    end

    // Counterexamples of the message model
    case_short_link_low();
    check_counters("short link low");

    // Reset in each cycle of a table write
    check_name = "reset_during_access";
    for (int k = 0; k < 10; k++)
      reset_during_access(0, k);
    readback_pool();

    // A long reset: accesses end at once with an error, ID still reads
    check_name = "access_in_reset";
    wait_quiet(20000);
    push_write(random_line_base(1'b0), 64, 1'b0, 60, 0);
    random_phase();
    rst_core_n = 1'b0;
    core_fall_time = $realtime;
    #(6.0 * apb_period);
    apb_read(13'(pool[0] << 2), value);
    apb_write(ADDR_CTRL, $urandom());
    apb_read(ADDR_ORPHAN, value);
    apb_read(ADDR_ID, value);
    apb_write(13'(pool[1] << 2), random_entry());
    #(4.0 * apb_period);
    rst_core_n = 1'b1;
    core_rise_time = $realtime;
    push_write(random_line_base(1'b0), 32, 1'b0, 60, 0);
    first_access_after_reset();
    wait_link_up();
    readback_pool();

    // Counterexample of the message model
    case_responses_while_link_down();

    // Answers that meet a core reset, swept over the cycles around the answer
    case_answer_meets_reset();
  endtask

  task automatic run_apb_reset();
    bit [63:0] pages[$];
    bit [31:0] value;
    rt_min = 30;
    rt_max = 90;
    startup(16);
    apb_write(ADDR_CTRL, 32'd3);
    for (int k = 0; k < 4; k++)
      pages.push_back({random_line_base(k >= 2)} & ~64'hFFF);
    apb_retry_noise = 1'b1;

    // APB reset alone under TH-clear traffic; CTRL must keep its value
    check_name = "default_target_kept";
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 80; k++)
        push_page_write(pages, 30, 0);
      wait_core(int'($urandom_range(50, 300)));
      random_phase();
      pulse_apb_reset(min_reset_ns());
      first_access_after_reset();
      apb_read(ADDR_CTRL, value);
      if (value[1:0] != shadow_ctrl)
        fail($sformatf("CTRL.default_target %0d after an APB reset, expected %0d", value[1:0], shadow_ctrl));
      wait_quiet(20000);
    end

    // APB reset in each cycle of a table write
    check_name = "reset_during_access";
    for (int k = 0; k < 10; k++) begin
      for (int j = 0; j < 20; j++)
        push_page_write(pages, 30, 0);
      reset_during_access(1, k);
    end

    // Default-target writes during TH-clear traffic
    check_name = "default_target_kept";
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 30; j++)
        push_page_write(pages, 10, 0);
      wait_core(int'($urandom_range(0, 40)));
      apb_write(ADDR_CTRL, $urandom());
    end
    wait_quiet(20000);
    readback_pool();
    apb_retry_noise = 1'b0;
  endtask

  task automatic run_both_reset();
    bit [63:0] pages[$];
    rt_min = 30;
    rt_max = 90;
    init_req_credits = 8;
    startup(16);
    for (int k = 0; k < 4; k++)
      pages.push_back({random_line_base(k >= 2)} & ~64'hFFF);

    // Both resets in mid-traffic, together and a few cycles apart
    check_name = "reset_quiet_ports";
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 60; k++)
        push_page_write(pages, 50, 0);
      wait_outstanding(2, 4000);
      random_phase();
      pulse_both_resets(min_reset_ns(), (round == 0) ? 0.0 : real'($urandom_range(0, 20000)) / 1000.0);
      first_access_after_reset();
      wait_link_up();
      wait_quiet(20000);
      check_counters($sformatf("both resets %0d", round));
    end

    // Both resets in each cycle of a table write
    check_name = "reset_during_access";
    for (int k = 0; k < 10; k++)
      reset_during_access(2, k);
    readback_pool();

    // Both resets again in scan mode, where they bypass the synchronizers
    run_scan_reset();
  endtask

  task automatic run_apb_traffic();
    bit [63:0] streams[4];
    bit [31:0] value;
    bit err;
    bit ended;
    int index;
    judge_latency = 1'b1;
    latency_gate = TRACKER_DEPTH / 2;
    fixed_rt = 1'b1;
    fab_rt = 60;
    early_min = 10;
    init_req_credits = 48;
    init_dat_credits = 96;
    startup(24);
    for (int s = 0; s < 4; s++)
      streams[s] = random_line_base(s >= 2);

    // Register map under traffic
    check_name = "register_map";
    for (int k = 0; k < 1200; k++)
      streams[k % 4] = push_stream_tlp(streams[k % 4], 20, 70);
    index = pool[0];
    apb_access(1'b1, 13'(index << 2), $urandom(), 4'($urandom_range(0, 14)), value, err, ended);
    apb_read(13'(index << 2), value);
    apb_access(1'b1, ADDR_CTRL, $urandom(), 4'b0111, value, err, ended);
    apb_read(ADDR_CTRL, value);
    apb_read(ADDR_ID, value);
    apb_read(ADDR_STATUS, value);
    apb_read(13'h1024 + 13'(4 * $urandom_range(0, 1000)), value);
    apb_read(13'h1FFC, value);
    apb_write(13'h1024 + 13'(4 * $urandom_range(0, 1000)), $urandom());
    apb_write(ADDR_ID, $urandom());
    apb_write(ADDR_STATUS, $urandom());
    apb_read(ADDR_ID, value);
    apb_read(ADDR_STATUS, value);
    for (int k = 0; k < 12; k++) begin
      index = pool[$urandom_range(0, pool.size() - 1)];
      apb_write(13'(index << 2), random_entry());
      if (k % 3 == 0)
        apb_write(ADDR_CTRL, $urandom());
      apb_read(13'(index << 2), value);
    end
    wait_quiet(30000);

    // Tracker full: responses held back, then released
    check_name = "latency_after_full";
    rsp_hold_until = edge_n + 900;
    for (int k = 0; k < 400; k++)
      streams[k % 4] = push_stream_tlp(streams[k % 4], 20, 70);
    wait_core(500);
    for (int k = 0; k < 3; k++) begin
      index = pool[$urandom_range(0, pool.size() - 1)];
      apb_write(13'(index << 2), random_entry());
      apb_read(13'(index << 2), value);
    end
    while (edge_n < rsp_hold_until)
      @(posedge clk_core);
    while (posted.size() > 16)
      @(posedge clk_core);

    // Straight after: unaligned TLPs with table writes, latency back within the limit
    latency_max = -1;
    latency_lines = 0;
    for (int k = 0; k < 300; k++) begin
      if (k % 3 == 0)
        push_write(random_line_base(1'($urandom())) + 64'h20, 16, 1'b0, 70, 0);
      else
        streams[k % 4] = push_stream_tlp(streams[k % 4], 30, 70);
    end
    for (int k = 0; k < 4; k++) begin
      index = pool[$urandom_range(0, pool.size() - 1)];
      apb_write(13'(index << 2), random_entry());
    end
    wait_quiet(30000);
    if (latency_lines == 0)
      fail("bench error: no line qualified for the latency check after the full tracker");
    $display("after a full tracker: longest latency %0d over %0d lines", latency_max, latency_lines);

    check_counters("before clearing");
    clear_counters();
    check_counters("after clearing");
  endtask

  // Counters stop at 0xFFFF and clear on a write
  task automatic run_counters();
    bit [31:0] value;
    idle_noise = 1'b0;
    startup(4);
    check_name = "counter_saturation";
    stale_flood = 1'b1;
    for (int k = 0; k < 65540; k++)
      push_orphan(0);
    for (int k = 0; k < 3; k++) begin
      push_zero_length(0);
      push_malformed(k, 0);
      push_poisoned(1, 0);
    end
    push_write(random_line_base(1'b0), 16, 1'b0, 50, 0);
    wait_quiet(80000);
    stale_flood = 1'b0;
    check_counters("saturated");
    apb_read(ADDR_ORPHAN, value);
    if (value[15:0] != 16'hFFFF)
      fail($sformatf("ORPHAN_BEAT_COUNT %h after 65540 orphan beats", value[15:0]));
    clear_counters();
    check_counters("after clearing");
    for (int k = 0; k < 7; k++)
      push_orphan(int'($urandom_range(0, 3)));
    wait_quiet(2000);
    check_counters("counting again");
  endtask

  task automatic run_stale();
    bit [63:0] pages[$];
    rt_min = 20;
    rt_max = 80;
    split_pct = 60;
    stale_pct = 15;
    stale_pair_pct = 15;
    startup(16);
    for (int k = 0; k < 4; k++)
      pages.push_back({random_line_base(k >= 2)} & ~64'hFFF);

    // Duplicates and reserved opcodes in traffic
    check_name = "stale_responses";
    for (int k = 0; k < 300; k++)
      push_page_write(pages, 50, int'($urandom_range(0, 2)));
    wait_quiet(20000);
    check_counters("stale in traffic");

    // Responses for transactions that are not in flight
    stale_pct = 60;
    wait_core(400);
    stale_pct = 15;
    for (int k = 0; k < 100; k++)
      push_page_write(pages, 50, int'($urandom_range(0, 2)));
    wait_quiet(20000);
    check_counters("stale when idle");

    // Counterexample of the message model
    case_crossing_writes();
    case_stale_before_request();
  endtask

  // A hung access stops the run here, before the agent's own, longer time-out
  task automatic scan_access_watchdog();
    int waited;
    longint serial;
    waited = 0;
    serial = 0;
    forever begin
      @(posedge clk_apb);
      if (!apb_go || apb_serial != serial)
        waited = 0;
      serial = apb_serial;
      if (apb_go)
        waited++;
      if (waited > SCAN_ACCESS_LIMIT) begin
        $error("APB access to %h still open after %0d clk_apb cycles", apb_req_addr, SCAN_ACCESS_LIMIT);
        fail($sformatf("watchdog: APB access to %h hung", apb_req_addr));
      end
    end
  endtask

  // Scan capture (scan_mode high, scan_en low) with the tester driving both reset pins
  task automatic run_scan_reset();
    bit [31:0] value;
    bit [31:0] entry;
    bit err;
    bit ended;
    int reference_cycles;
    int id_cycles;
    int index;
    int tries;
    scan_mode = 1'b1;
    scan_en = 1'b0;
    rt_min = 20;
    rt_max = 60;
    apb_retry_noise = 1'b1;
    fork
      scan_access_watchdog();
    join_none
    #(1.0 + real'($urandom_range(0, 3000)) / 1000.0);

    for (int round = 0; round < 4; round++) begin

      // Both pins low, with beats and APB requests offered
      check_name = "scan_reset_quiet";
      random_phase();
      rst_core_n = 1'b0;
      core_fall_time = $realtime;
      rst_apb_n = 1'b0;
      apb_abort = 1'b1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      wait_core(3);
      for (int k = 0; k < 3; k++)
        push_write(random_line_base(1'($urandom())) & ~64'hFFF, 16 << k, 1'b0, 50, 0);
      #(min_reset_ns());
      if (!tlp_valid)
        fail("bench error: no beat offered while the pins were low");

      // Release just after a rising clk_apb edge. The first access is then sampled from the next edge,
      // which a synchronized reset would still hold.
      @(posedge clk_apb);
      #(0.1 * apb_period + core_period * real'($urandom_range(1, 999)) / 1000.0);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      rst_apb_n = 1'b1;
      rst_core_n = 1'b1;
      core_rise_time = $realtime;
      check_name = "scan_reset_release";

      // Round 0 sets up the table and the reference ID read, long after the release
      if (round == 0) begin
        wait_link_up();
        apb_access(1'b0, ADDR_ID, 32'd0, 4'h0, value, err, ended);
        reference_cycles = apb_rsp_cycles;
        for (int k = 0; k < 4; k++) begin
          index = (int'($urandom_range(0, 255)) << 2) | k;
          pool.push_back(index);
          apb_write(13'(index << 2), random_entry());
        end
        apb_write(ADDR_CTRL, {30'($urandom()), 2'($urandom())});
        readback_pool();
        wait_quiet(20000);
        continue;
      end

      // The APB port answers from the first cycle
      apb_access(1'b0, ADDR_ID, 32'd0, 4'h0, value, err, ended);
      if (!ended || err || value != ID_VALUE)
        fail($sformatf("ID read at the release gave %h, error %0d, ended %0d", value, err, ended));
      id_cycles = apb_rsp_cycles;
      if (id_cycles != reference_cycles)
        fail($sformatf("ID read at the release took %0d clk_apb cycles, %0d out of reset", id_cycles,
                       reference_cycles));

      // A table write and its read-back. The APB side may see the core reset for a few cycles more, and
      // software retries an access that ends with an error there.
      index = pool[round % pool.size()];
      entry = random_entry();
      tries = 0;
      do begin
        apb_access(1'b1, 13'(index << 2), entry, 4'hF, value, err, ended);
        tries++;
        if (!ended || tries > 4)
          fail($sformatf("table write %0d after the release: ended %0d, error %0d, try %0d", index, ended, err,
                         tries));
      end while (err);
      apb_access(1'b0, 13'(index << 2), 32'd0, 4'h0, value, err, ended);
      if (!ended || err || value != entry)
        fail($sformatf("table entry %0d reads %h, error %0d, after writing %h", index, value, err, entry));
      $display("scan reset %0d: ID read in %0d clk_apb cycles, table write on try %0d", round, id_cycles, tries);

      // Lines steered by the new entry
      for (int k = 0; k < 2; k++)
        push_line(random_line_base(1'($urandom())), 1'b1, index, 0);
      wait_link_up();
      wait_quiet(20000);
      check_counters($sformatf("scan reset %0d", round));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Latency after a transient at one line a cycle
  // ---------------------------------------------------------------------------

  int transient_index[4];
  bit [63:0] transient_next = 64'd0;
  int transient_turn = 0;

  // Single-line TLPs with TH set, to the four targets in turn, with no gap
  task automatic transient_stream(int cycles);
    repeat (cycles) begin
      while (beats.size() < 8) begin
        push_line(transient_next, 1'b1, transient_index[transient_turn], 0);
        transient_next += 64'd64;
        transient_turn = (transient_turn + 1) % 4;
      end
      @(posedge clk_core);
    end
  endtask

  // A same-line pair, then a credit stall of one target, each in a stream that
  // never pauses. Lines taken while the transient and its backlog may last are
  // exempt. Every line taken 600 cycles later has a credit and no hazard and is
  // held to the limit. Then two targets stall together, and the lines to the
  // other two are held to the limit throughout. It follows the random-address
  // run, after a reset of its own.
  task automatic run_latency_transient();
    bit [63:0] line;
    judge_latency = 1'b1;
    latency_gate = 1 << 30;
    fixed_rt = 1'b1;
    fab_rt = 40;
    split_pct = 0;
    early_min = 1;
    init_req_credits = 4;
    init_dat_credits = 200;
    crd_ret_min = 1;
    crd_ret_max = 2;
    dat_ret_min = 1;
    dat_ret_max = 2;
    startup(0);
    for (int t = 0; t < 4; t++) begin
      transient_index[t] = 148 * (t + 1) + t;
      program_entry(transient_index[t], t);
    end
    transient_next = random_line_base(1'b1) & ~64'hFFFFF;
    check_name = "latency_after_transient";
    transient_stream(400);

    // The younger write of the pair waits for the older one's acknowledgment
    latency_gate = 0;
    line = random_line_base(1'b0);
    push_line(line, 1'b1, transient_index[0], 0);
    push_line(line, 1'b1, transient_index[1], 0);
    transient_stream(600);
    latency_gate = 1 << 30;
    latency_max = -1;
    latency_lines = 0;
    transient_stream(2000);
    $display("after a same-line pair: longest latency %0d over %0d lines", latency_max, latency_lines);

    // Target 0 uses up its four credits, its returns are held back, then it gets 200 more
    latency_gate = 0;
    frozen_until[0] = edge_n + 48;
    grant_request_credits(0, 200);
    transient_stream(600);
    latency_gate = 1 << 30;
    latency_max = -1;
    latency_lines = 0;
    transient_stream(2000);
    $display("after a credit stall: longest latency %0d over %0d lines", latency_max, latency_lines);
    if (latency_lines < 1500)
      fail($sformatf("bench error: only %0d lines judged after the credit stall", latency_lines));

    // Targets 1 and 2 stall together and get their credits back in the same cycles. Lines to targets 0
    // and 3, which never lack a credit, are held to the limit throughout, the return included.
    check_name = "latency_after_credit_return";
    grant_request_credits(3, 100);
    transient_stream(200);
    latency_targets = 4'b1001;
    latency_max = -1;
    latency_lines = 0;
    frozen_until[1] = edge_n + 48;
    frozen_until[2] = edge_n + 48;
    grant_request_credits(1, 200);
    grant_request_credits(2, 200);
    transient_stream(1000);
    $display("around a credit stall of two targets: longest latency %0d over %0d lines to the others",
             latency_max, latency_lines);
    if (latency_lines < 400)
      fail($sformatf("bench error: only %0d lines judged around the credit stall", latency_lines));
    latency_targets = 4'b1111;
    wait_quiet(30000);
  endtask

  initial begin
    for (int t = 0; t < 4; t++) begin
      last_req_idx[t] = -1;
      held_req[t] = 0;
      last_starved[t] = 0;
      frozen_until[t] = 0;
      manual_used_req[t] = 0;
    end
    for (int i = 0; i < 1024; i++) begin
      shadow_table[i] = 32'd0;
      table_known[i] = 1'b0;
      table_uncertain[i] = 1'b0;
    end
    for (int i = 0; i < TXNID_COUNT; i++) begin
      txn_busy[i] = 1'b0;
      txn_free_edge[i] = 0;
    end
    if ($value$plusargs("test=%s", test_name))
      ;
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed))
      ;
    void'($urandom(seed));
    $display("run %s seed %0d, clk_core %0.3f ns, clk_apb %0.3f ns", test_name, seed, core_period, apb_period);
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "hazards": run_hazards();
      "shapes": run_shapes();
      "random_addr": begin
        run_random_addr();
        run_latency_transient();
      end
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "both_reset": run_both_reset();
      "apb_traffic": run_apb_traffic();
      "stale": run_stale();
      "counters": run_counters();
      "scan_reset": run_scan_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
