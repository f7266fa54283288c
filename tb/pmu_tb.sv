`timescale 1ns/100fs

module pmu_tb;
  import pmu_model_pkg::*;

  // RUN SETTINGS
  real period = 1.0;                // clk, ns
  real reg_period = 4.0;            // reg_clk, ns
  string test_name = "workload";
  longint seed = 1;
  real timeout_ns = 400000.0;
  bit verbose = 0;

  // PINS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;
  logic [7:0] slot_dis_valid = '0, slot_iss_valid = '0, slot_ret_valid = '0;
  logic [23:0] slot_dis_thread = '0, slot_iss_thread = '0, slot_ret_thread = '0;
  logic [63:0] slot_dis_status = '0, slot_iss_status = '0, slot_ret_status = '0;
  logic [15:0] event_valid = '0;
  logic [47:0] event_thread = '0;
  logic [95:0] event_code = '0;
  logic [287:0] occ_level = '0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [63:0] reg_wdata = '0;
  wire reg_ack;
  wire [63:0] reg_rdata;
  wire [7:0] irq;

  pmu_top dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .slot_dis_valid(slot_dis_valid),
    .slot_iss_valid(slot_iss_valid),
    .slot_ret_valid(slot_ret_valid),
    .slot_dis_thread(slot_dis_thread),
    .slot_iss_thread(slot_iss_thread),
    .slot_ret_thread(slot_ret_thread),
    .slot_dis_status(slot_dis_status),
    .slot_iss_status(slot_iss_status),
    .slot_ret_status(slot_ret_status),
    .event_valid(event_valid),
    .event_thread(event_thread),
    .event_code(event_code),
    .occ_level(occ_level),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .irq(irq)
  );

  pmu_model model;
  pmu_random rng;

  // CYCLE COUNTS AND HANDSHAKE STATE
  longint cyc = 0;                  // rising clk edges so far
  realtime clk_edge_time = 0;
  longint reg_edges = 0;            // rising reg_clk edges so far
  longint cyc_at_reg_edge = 0;
  bit req_at_reg_edge = 0;
  int reset_epoch = 0;              // resets asserted so far
  bit expect_ack = 0;
  int expect_epoch = 0;
  bit ack_allowed = 0;

  // BANK PHASE AND TAKE GRID STATE
  localparam int FOLD_ROUND = 2 * BANK_WORDS;
  localparam int FLAG_TO_IRQ = 2;   // partition interrupt register, then the irq output register
  int phase_want = -1;              // bank phase of counter accesses, or -1
  longint phase_take [8] = '{default: -1};
  bit grid_known [8][2];
  longint grid_take [8][2];         // pin cycle of a take of word grid_word
  int grid_word [8][2];

  // MISMATCH REPORTING
  int errors = 0;
  string first_error = "";

  function automatic void mismatch(string what);
    $display("MISMATCH %s time %0.3f ns pin cycle %0d: %s", test_name, $realtime, cyc, what);
    if (errors == 0) first_error = what;
    errors++;
  endfunction

  // Stop a few mismatches after the first, or 2000 cycles later. A larger
  // +max_errors lets a run go on to its end.
  initial begin
    int limit;
    real grace;
    limit = 4;
    void'($value$plusargs("max_errors=%d", limit));
    grace = limit > 4 ? 1.0e7 : 2000.0;
    wait (errors > 0);
    fork
      wait (errors >= limit);
      #(grace * period);
    join_any
    $display("BENCH FAIL %s: %s", test_name, first_error);
    $finish;
  end

  // CLOCKS
  // Time runs on a 100 fs grid. Every clk edge falls on a whole half
  // picosecond and every reg_clk edge 0.3 ps past one, so the two clocks
  // never meet at any pair of periods given in whole picoseconds, and the
  // resets move on a third track. A test can stretch one low phase of
  // reg_clk, as drift between the asynchronous clocks would.
  localparam real UNIT = 0.0001;    // ns
  longint period_units;
  longint reg_period_units;
  longint reg_slip = 0;             // units added to the next low phase of reg_clk
  realtime reg_phase_ps = -1.0;

  function automatic longint now_units();
    real now = $realtime;
    return longint'(now / UNIT);
  endfunction

  function automatic longint to_units(real ns);
    return longint'(ns / UNIT);
  endfunction

  initial begin
    longint offset;
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("reg_period_ns=%f", reg_period));
    void'($value$plusargs("reg_phase_ps=%f", reg_phase_ps));
    period_units = to_units(period);
    reg_period_units = to_units(reg_period);
    if (period_units % 10 != 0 || reg_period_units % 10 != 0 || period_units <= 0 || reg_period <= period)
      $fatal(1, "BENCH FAIL: periods %0.4f and %0.4f ns must be whole picoseconds, reg_clk the slower",
             period, reg_period);
    offset = reg_phase_ps >= 0.0 ? to_units(reg_phase_ps / 1000.0) : 8 * period_units / 50 * 5 + 3;
    fork
      forever begin
        #((period_units / 2) * UNIT) clk = ~clk;
      end
      begin
        #(offset * UNIT) reg_clk = 1'b1;
        forever begin
          #((reg_period_units / 2) * UNIT) reg_clk = 1'b0;
          #((reg_period_units - reg_period_units / 2) * UNIT);
          if (reg_slip > 0) begin
            #(reg_slip * UNIT);
            reg_slip = 0;
          end
          reg_clk = 1'b1;
        end
      end
    join_none
  end

  // Edges that meet would leave the order of the two domains to the
  // simulator.
  longint clk_toggle_at = -1;
  longint reg_toggle_at = -1;

  always @(clk) begin
    clk_toggle_at = now_units();
    if (clk_toggle_at > 0 && clk_toggle_at == reg_toggle_at) mismatch("test error: a clk edge meets a reg_clk edge");
  end

  always @(reg_clk) begin
    reg_toggle_at = now_units();
    if (reg_toggle_at > 0 && reg_toggle_at == clk_toggle_at) mismatch("test error: a reg_clk edge meets a clk edge");
  end

  // PIN CYCLES
  localparam int EDGE_RING = 32;
  longint reg_edge_cycle [EDGE_RING];  // rising clk edges before rising reg_clk edge k
  longint clk_edge_at = 0;

  always @(posedge reg_clk) begin
    reg_edges++;
    cyc_at_reg_edge = cyc;
    reg_edge_cycle[reg_edges % EDGE_RING] = cyc;
    req_at_reg_edge = reg_req;
    ack_allowed = expect_ack && expect_epoch == reset_epoch && !in_reset();
  end

  // time of rising clk edge n, in units
  function automatic longint edge_time(longint n);
    return clk_edge_at + (n - cyc) * period_units;
  endfunction

  // rising clk edges up to time t, which no clk edge meets
  function automatic longint cycle_at(longint t);
    longint after = t - clk_edge_at;
    return cyc + (after >= 0 ? after / period_units : -((-after + period_units - 1) / period_units));
  endfunction

  // rising reg_clk edges after clk edge n, up to the last one
  function automatic int reg_edges_after(longint n);
    int count = 0;
    for (longint k = reg_edges; k > reg_edges - EDGE_RING + 1 && k > 0; k--) begin
      if (reg_edge_cycle[k % EDGE_RING] < n) break;
      count++;
    end
    return count;
  endfunction

  // TRAFFIC
  typedef enum int {TRAFFIC_HOLD, TRAFFIC_RANDOM} traffic_e;
  traffic_e traffic = TRAFFIC_HOLD;
  pin_cycle_t hold_pins = '0;
  pin_cycle_t pins_now = '0;
  pin_cycle_t overrides [longint];

  // random traffic profile
  bit [7:0] slot_threads = 8'hff;
  int valid_percent = 80;
  int used_percent = 60;
  int structure_percent = 30;   // stalls that name a shared structure
  int event_percent = 100;
  bit [7:0] event_threads = 8'hff;
  int code_low = 0;
  int code_high = 63;
  int occ_style = 0;            // 0 walk, 1 ties and zeros, 2 hold
  bit [5:0] occ_now [8][6];

  function automatic int pick_thread(bit [7:0] mask);
    int t;
    if (mask == 0) return 0;
    do t = rng.below(8); while (!mask[t]);
    return t;
  endfunction

  // Every draw is made whatever the profile, so that the random stream does
  // not depend on how a simulator orders conditional calls.
  function automatic pin_cycle_t random_pins();
    pin_cycle_t p = '0;
    for (int s = 0; s < 3; s++) begin
      for (int j = 0; j < 8; j++) begin
        bit valid = rng.chance(valid_percent);
        bit used = rng.chance(used_percent);
        bit named = rng.chance(structure_percent);
        bit [7:0] status = 8'(rng.next());
        int structure = rng.below(6);
        int other = rng.range(6, 15);
        int owner = pick_thread(slot_threads);
        if (valid && used) status[7] = 1'b0;
        else begin
          if (valid) status[7] = 1'b1;
          status[3:0] = named ? 4'(structure) : 4'(other);
        end
        p.slot_valid[8*s + j] = valid;
        p.slot_status[64*s + 8*j +: 8] = status;
        p.slot_thread[24*s + 3*j +: 3] = 3'(owner);
      end
    end
    for (int c = 0; c < 16; c++) begin
      bit valid = rng.chance(event_percent);
      int owner = pick_thread(event_threads);
      int code = rng.range(code_low, code_high);
      p.event_valid[c] = valid;
      p.event_thread[3*c +: 3] = 3'(owner);
      p.event_code[6*c +: 6] = 6'(code);
    end
    for (int t = 0; t < 8; t++) begin
      for (int k = 0; k < 6; k++) begin
        int step = rng.below(10);
        bit jump = rng.chance(5);
        int level = rng.below(64);
        int pick = rng.below(8);
        case (occ_style)
          0: begin
            if (step == 0 && occ_now[t][k] < 63) occ_now[t][k]++;
            else if (step == 1 && occ_now[t][k] > 0) occ_now[t][k]--;
            else if (step == 2 && jump) occ_now[t][k] = 6'(level);
          end
          1: occ_now[t][k] = pick < 3 ? 6'd0 : pick < 5 ? 6'd7 : pick == 5 ? 6'd63 : 6'(level);
          default: ;
        endcase
        p.occ_level[36*t + 6*k +: 6] = occ_now[t][k];
      end
    end
    return p;
  endfunction

  // The values for pin cycle n go on the pins at the falling edge before it.
  always @(negedge clk) begin
    pin_cycle_t p;
    longint n;
    n = cyc + 1;
    p = random_pins();
    if (traffic == TRAFFIC_HOLD) p = hold_pins;
    if (overrides.exists(n)) begin
      p = overrides[n];
      overrides.delete(n);
    end
    pins_now = p;
    {slot_ret_valid, slot_iss_valid, slot_dis_valid} = p.slot_valid;
    {slot_ret_thread, slot_iss_thread, slot_dis_thread} = p.slot_thread;
    {slot_ret_status, slot_iss_status, slot_dis_status} = p.slot_status;
    event_valid = p.event_valid;
    event_thread = p.event_thread;
    event_code = p.event_code;
    occ_level = p.occ_level;
  end

  always @(posedge clk) begin
    cyc++;
    clk_edge_time = $realtime;
    clk_edge_at = now_units();
    model.step(cyc, pins_now);
  end

  // RESETS
  realtime core_reset_at = -1000.0;
  pmu_access serving = null;        // access started and not yet finished
  realtime serving_e0_time = 0;
  int port_stage = 0;               // 0 idle, 1 raised, 2 past edge r + 1, 3 acknowledged
  int reset_met = -1;               // where the last register reset met a transfer, as below
  realtime reg_reset_at = -1000.0;
  realtime quiet_at = 0;
  bit checking = 0;

  function automatic bit in_reset();
    return rst_n !== 1'b1 || reg_rst_n !== 1'b1;
  endfunction

  function automatic void push_quiet(realtime t);
    if (t > quiet_at) quiet_at = t;
  endfunction

  // Each reset is held for three reg_clk periods and eight clk periods at
  // least. +reset_short makes every pulse one reg_clk period shorter, which
  // the release must refuse.
  bit reset_short = 0;

  function automatic real reset_min();
    return 3.0 * reg_period > 8.0 * period ? 3.0 * reg_period : 8.0 * period;
  endfunction

  function automatic real reset_length();
    return reset_short ? reset_min() - reg_period : reset_min();
  endfunction

  // Reset edges fall 0.1 ps past a whole half picosecond, clear of both clocks.
  task automatic reset_track();
    longint late = ((1 - now_units()) % 5 + 5) % 5;
    if (late > 0) #(late * UNIT);
  endtask

  task automatic assert_reset(bit core, bit reg_side);
    reset_track();
    if (core) begin
      rst_n = 1'b0;
      core_reset_at = $realtime;
      model.reset_core();
      foreach (grid_known[t, b]) grid_known[t][b] = 0;
      phase_take = '{default: -1};
    end
    if (reg_side) begin
      reg_rst_n = 1'b0;
      reg_reset_at = $realtime;
      // A write whose E0 is still ahead may or may not be sampled.
      if (serving != null && serving.write && rst_n === 1'b1 && (!serving.exact || $realtime < serving_e0_time))
        model.mark_maybe(serving);
      // 0 before edge r + 1, 1 from r + 1 to E0, 2 from E0, 3 after reg_ack or with the port idle
      reset_met = port_stage == 1 ? 0 : port_stage == 2 ? ($realtime < serving_e0_time ? 1 : 2) : 3;
    end
    reset_epoch++;
  endtask

  function automatic void check_held(string name, realtime since);
    if ($realtime - since < reset_min() - 0.5 * UNIT)
      mismatch($sformatf("test error: %s held for %0.4f ns, under its minimum of %0.4f ns", name,
                         $realtime - since, reset_min()));
  endfunction

  // After a core reset the memory initialization runs 64 cycles behind the
  // synchronizers, so exact timing is expected only well after it.
  task automatic release_reset(bit core, bit reg_side);
    reset_track();
    if (core) begin
      check_held("rst_n", core_reset_at);
      rst_n = 1'b1;
      push_quiet($realtime + 120.0 * period);
    end
    if (reg_side) begin
      check_held("reg_rst_n", reg_reset_at);
      reg_rst_n = 1'b1;
      push_quiet($realtime + 16.0 * reg_period);
    end
  endtask

  task automatic pulse_reset_for(bit core, bit reg_side, real length);
    assert_reset(core, reg_side);
    #(length);
    release_reset(core, reg_side);
  endtask

  task automatic pulse_reset(bit core, bit reg_side);
    pulse_reset_for(core, reg_side, reset_length());
  endtask

  // Move to a time 0.15 of a core period after a rising clk edge, which is
  // clear of every clock edge.
  task automatic off_edge();
    @(posedge clk);
    #(0.15 * period);
  endtask

  // OUTPUT CHECKS
  bit prev_ack = 0;
  logic [63:0] prev_rdata = '0;

  function automatic bit reset_settled(realtime since);
    return $realtime >= since + reset_min();
  endfunction

  always @(negedge reg_clk) begin
    if (checking) begin
      bit rising;
      if ($isunknown(reg_ack) || $isunknown(reg_rdata))
        mismatch($sformatf("reg_ack %b or reg_rdata %h unknown", reg_ack, reg_rdata));
      if (reg_ack !== 1'b1 && reg_rdata !== '0)
        mismatch($sformatf("reg_rdata 0x%016h while reg_ack is low", reg_rdata));
      rising = reg_ack === 1'b1 && !prev_ack;
      if (verbose && (reg_ack === 1'b1) != prev_ack)
        $display("ACK %s at reg_clk edge %0d, reg_req %b", reg_ack === 1'b1 ? "rose" : "fell", reg_edges, req_at_reg_edge);
      if (rising) begin
        if (!ack_allowed) mismatch("reg_ack rose with no transfer waiting for it");
        expect_ack = 0;
      end
      if (reg_ack === 1'b1 && prev_ack && reg_rdata !== prev_rdata)
        mismatch($sformatf("reg_rdata changed from 0x%016h to 0x%016h while reg_ack high", prev_rdata, reg_rdata));
      if (reg_ack !== 1'b1 && prev_ack && req_at_reg_edge && !in_reset())
        mismatch("reg_ack fell while reg_req was high");
      if (reg_ack !== 1'b0 && ((!rst_n && reset_settled(core_reset_at)) ||
                               (!reg_rst_n && reset_settled(reg_reset_at))))
        mismatch("reg_ack high during a reset");
      prev_ack = reg_ack === 1'b1;
      prev_rdata = reg_rdata;
    end
  end

  always @(negedge clk) begin
    if (checking && cyc > 4) begin
      if (!rst_n) begin
        if (reset_settled(core_reset_at) && irq !== 8'h00)
          mismatch($sformatf("irq 0x%02h during the core reset", irq));
      end else if (reset_settled(core_reset_at)) begin
        bit [7:0] wrong;
        if ($isunknown(irq)) mismatch($sformatf("irq %b unknown", irq));
        wrong = model.irq_error(cyc, irq);
        if (wrong != 0) begin
          string flags;
          flags = "";
          for (int l = 0; l < 8; l++)
            if (wrong[l]) flags = {flags, $sformatf("; line %0d:", l), model.line_flags(l, cyc)};
          mismatch($sformatf("irq 0x%02h, lines 0x%02h disagree with the flags and enables of the last %0d cycles%s",
                             irq, wrong, IRQ_LAG, flags));
        end
      end
    end
  end

  // REGISTER PORT MASTER
  localparam bit [11:0] ENABLE_ADDR = 12'h8f0;
  localparam bit [11:0] ROUTE_ADDR = 12'h8f1;
  localparam bit [11:0] STATUS_ADDR = 12'h8f2;
  localparam int QUIET_GAP = 4;     // idle reg_clk cycles before an exactly timed request

  // transfer options
  localparam int LOOSE = 1;         // start without waiting for a quiet port
  localparam int KEEP = 2;          // hold reg_req through a reset
  localparam int MAY_DROP = 4;      // a reset is expected

  pmu_request requests[$];
  int access_id = 0;
  int latency_max = 0;              // core cycles from E0 to the read register
  int counter_latency [64];
  longint transfer_cycles_max = 0;  // longest exact transfer, reg_req rise to reg_ack fall
  longint last_e0 = 0;
  event e0_known;
  realtime last_req_rise = 0;
  event req_rose;

  function automatic bit [11:0] counter_addr(int t, int i);
    return {1'b0, 3'(t), 8'(i)};
  endfunction

  function automatic bit [11:0] control_addr(int t, int offset);
    return {1'b1, 3'(t), 8'(offset)};
  endfunction

  // Core edges after E0 at which the core domain registers the result, from
  // the access timing table
  function automatic void result_edges(pmu_access a, output int low, output int high);
    case (a.kind)
      KIND_COUNTER: begin low = 7; high = 8; end
      KIND_THREAD:  begin low = 3; high = 3; end
      KIND_TOP:     begin low = 1; high = 1; end
      default:      begin low = 1; high = 8; end
    endcase
  endfunction

  // BANK PHASE
  // A partition takes its counters on every other core edge. An access's
  // bank phase is the parity of its E0 against those takes, which a wrap
  // shows on irq. While phase_want is 0 or 1, every counter access of a
  // thread whose take is known is raised so that its E0 has that parity.

  function automatic bit phase_locked(bit [11:0] addr);
    int t = int'(addr[10:8]);
    return phase_want >= 0 && addr[11] == 1'b0 && int'(addr[7:0]) < COUNTERS && phase_take[t] >= 0;
  endfunction

  function automatic bit phase_of(bit [11:0] addr, longint e0);
    return 1'((e0 - phase_take[int'(addr[10:8])]) & 1);
  endfunction

  // TAKE GRID
  // A bank takes one word on every other core edge, in turn. A counter
  // access of the bank delays the takes after it by two cycles, and the
  // takes within 12 cycles of its E0 may come either way, so the grid is
  // kept at a take clear of every access.

  function automatic longint floor_half(longint n);
    return n >= 0 ? n / 2 : -((1 - n) / 2);
  endfunction

  function automatic int wrap_word(longint word);
    return int'((word % BANK_WORDS + BANK_WORDS) % BANK_WORDS);
  endfunction

  // word that the bank takes first after pin cycle n
  function automatic int pointer_after(int t, int bank, longint n);
    return wrap_word(grid_word[t][bank] + floor_half(n - grid_take[t][bank]) + 1);
  endfunction

  // first take of the word at or after pin cycle n
  function automatic longint take_of(int t, int bank, int word, longint n);
    longint take = grid_take[t][bank] + 2 * wrap_word(word - grid_word[t][bank]);
    while (take < n) take += FOLD_ROUND;
    while (take - FOLD_ROUND >= n) take -= FOLD_ROUND;
    return take;
  endfunction

  function automatic void track_access(pmu_access a);
    int t = a.thread;
    int bank = a.index / BANK_WORDS;
    longint k;
    if (a.kind != KIND_COUNTER) return;
    if (!a.exact) grid_known[t][bank] = 0;
    if (!grid_known[t][bank]) return;
    k = floor_half(a.e0 + 12 - grid_take[t][bank]) + 1;
    grid_take[t][bank] += 2 * k + 2;
    grid_word[t][bank] = wrap_word(grid_word[t][bank] + k);
  endfunction

  // AIMING
  // Raised at this falling reg_clk edge, with the low phase stretched by
  // slip units, a request is sampled by edge r + 1 one reg_clk period after
  // the next rising edge, and E0 is the third rising clk edge after that.
  function automatic longint edge_r1_time(longint slip);
    return now_units() + reg_period_units - reg_period_units / 2 + slip + reg_period_units;
  endfunction

  function automatic longint e0_if_raised(longint slip);
    return cycle_at(edge_r1_time(slip)) + 3;
  endfunction

  // The slip that puts edge r + 1 0.3 of a core period past clk edge e0 - 3.
  function automatic longint aim_slip(longint e0);
    return edge_time(e0 - 3) + 3 * period_units / 50 * 5 + 3 - edge_r1_time(0);
  endfunction

  function automatic bit port_ready(pmu_request request);
    if (reg_ack !== 1'b0 || in_reset()) return 0;
    if ((request.options & LOOSE) == 0 && $realtime < quiet_at) return 0;
    return request.aim_e0 == 0 || aim_slip(request.aim_e0) < reg_period_units;
  endfunction

  task automatic transfer_at(input bit write, input bit [11:0] addr, input bit [63:0] wdata,
                             input int options, input longint aim_e0,
                             output bit [63:0] rdata, output bit acked);
    pmu_request request = new(write, addr, wdata, options);
    request.aim_e0 = aim_e0;
    requests.push_back(request);
    while (!request.done) @(posedge reg_clk);
    rdata = request.rdata;
    acked = request.acked;
  endtask

  task automatic transfer(input bit write, input bit [11:0] addr, input bit [63:0] wdata,
                          input int options, output bit [63:0] rdata, output bit acked);
    transfer_at(write, addr, wdata, options, 0, rdata, acked);
  endtask

  // A single process drives the port, from the falling reg_clk edge at
  // which the request may start.
  task automatic serve(pmu_request request);
    bit write = request.write;
    bit [11:0] addr = request.addr;
    bit [63:0] wdata = request.wdata;
    int options = request.options;
    bit [63:0] rdata;
    bit acked;
    pmu_access a;
    int epoch;
    int first_epoch;
    longint rise_cycle;
    longint aim = request.aim_e0;
    realtime e0_time = 0;
    bit exact;
    bit started = 0;
    bit locked = phase_locked(addr);
    int waited = 0;
    rdata = '0;
    acked = 0;
    exact = $realtime >= quiet_at;
    access_id++;
    a = new(access_id, write, addr, wdata);

    // reg_clk moves so that E0 lands where it must
    if (aim > 0) begin
      longint slip = aim_slip(aim);
      if (slip < 0) mismatch($sformatf("test error: E0 %0d aimed too late at pin cycle %0d", aim, cyc));
      else reg_slip = slip;
    end else if (locked && phase_of(addr, e0_if_raised(0)) != 1'(phase_want)) begin
      reg_slip = period_units;
    end

    reg_addr = addr;
    reg_we = write;
    reg_wdata = wdata;
    reg_req = 1'b1;
    port_stage = 1;
    if (verbose) $display("START %0d %s at pin cycle %0d%s", a.id, a.describe(), cyc, exact ? "" : ", port not quiet");
    last_req_rise = $realtime;
    rise_cycle = cyc;
    ->req_rose;
    epoch = reset_epoch;
    first_epoch = epoch;
    expect_epoch = epoch;
    expect_ack = 1;

    // edges r and r + 1
    @(posedge reg_clk);
    @(posedge reg_clk);
    if (reset_epoch == epoch) begin
      a.e0 = cyc + 3;
      a.exact = exact;
      e0_time = clk_edge_time + 3.0 * period;
      model.start(a, cyc);
      started = 1;
      serving = a;
      serving_e0_time = e0_time;
      port_stage = 2;
      last_e0 = a.e0;
      if (aim > 0 && a.e0 != aim) mismatch($sformatf("test error: E0 %0d aimed, %0d reached", aim, a.e0));
      if (locked && phase_of(addr, a.e0) != 1'(phase_want))
        mismatch($sformatf("test error: %s at E0 %0d missed bank phase %0d", a.describe(), a.e0, phase_want));
      track_access(a);
      ->e0_known;
    end

    // wait for reg_ack
    forever begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1 && !in_reset() && reset_epoch == expect_epoch) break;
      if (reset_epoch != epoch) begin
        if ((options & (MAY_DROP | KEEP)) == 0)
          mismatch($sformatf("%s interrupted by an unplanned reset", a.describe()));
        if ((options & KEEP) != 0) begin
          // The port starts a new transfer when it leaves reset.
          if (started && rst_n === 1'b1) begin
            while (cyc <= a.e0 + 1) @(posedge clk);
            model.abandon(a);
          end
          serving = null;
          while (in_reset()) @(negedge reg_clk);
          epoch = reset_epoch;
          expect_epoch = epoch;
          expect_ack = 1;
          @(posedge reg_clk);
          @(posedge reg_clk);
          if (reset_epoch == epoch) begin
            access_id++;
            a = new(access_id, write, addr, wdata);
            a.e0 = cyc + 3;
            a.exact = 0;
            model.start(a, cyc);
            track_access(a);
            started = 1;
            serving = a;
          end
          continue;
        end
        reg_req = 1'b0;
        expect_ack = 0;
        if (started) begin
          while (cyc <= a.e0 + 1) @(posedge clk);
          model.abandon(a);
        end
        serving = null;
        request.acked = 0;
        return;
      end
      waited++;
      if (waited > 400) begin
        mismatch($sformatf("%s: no reg_ack after 400 reg_clk cycles", a.describe()));
        reg_req = 1'b0;
        expect_ack = 0;
        model.drop(a);
        serving = null;
        request.acked = 0;
        return;
      end
    end

    // acknowledged at edge reg_edges, three or four reg_clk edges after the
    // core edge that registered the result
    begin
      int low, high;
      int latency = int'(cyc_at_reg_edge - a.e0);
      longint latest_e0;
      string error;
      rdata = reg_rdata;
      acked = 1;
      request.rdata = rdata;
      request.acked = 1;
      reg_req = 1'b0;
      result_edges(a, low, high);
      latest_e0 = reg_edge_cycle[(reg_edges - 2) % EDGE_RING] - longint'(low);
      if (reg_edges_after(a.e0 + low) < 3 || (a.exact && reg_edges_after(a.e0 + high) > 4))
        mismatch($sformatf("%s: reg_ack %0d core cycles after E0 %0d, %0d reg_clk edges after E0 + %0d and %0d after E0 + %0d, expected 3 or 4",
                           a.describe(), latency, a.e0, reg_edges_after(a.e0 + low), low,
                           reg_edges_after(a.e0 + high), high));
      if (a.exact && a.kind == KIND_COUNTER && !write && latency > latency_max) latency_max = latency;
      if (a.exact && a.kind == KIND_COUNTER && latency < 64) counter_latency[latency]++;
      if (verbose)
        $display("TRANSFER %0d %s E0 %0d%s latency %0d data 0x%016h", a.id, a.describe(), a.e0,
                 a.exact ? "" : " or later", latency, rdata);
      error = model.finish(a, rdata, latest_e0);
      serving = null;
      port_stage = 3;
      if (error != "") mismatch(error);
    end

    // reg_ack falls after reg_req
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (in_reset()) break;
      waited++;
      if (waited > 16) begin
        mismatch("reg_ack stays high 16 reg_clk cycles after reg_req fell");
        break;
      end
    end
    if (exact && a.exact && !in_reset() && reset_epoch == first_epoch && cyc - rise_cycle > transfer_cycles_max)
      transfer_cycles_max = cyc - rise_cycle;
    push_quiet($realtime + QUIET_GAP * reg_period);
  endtask

  initial begin
    pmu_request request;
    forever begin
      @(negedge reg_clk);
      if (requests.size() > 0 && port_ready(requests[0])) begin
        request = requests.pop_front();
        serve(request);
        port_stage = 0;
        request.done = 1;
      end
    end
  end

  task automatic rd(bit [11:0] addr, output bit [63:0] data);
    bit acked;
    transfer(1'b0, addr, '0, 0, data, acked);
  endtask

  task automatic rd_loose(bit [11:0] addr, output bit [63:0] data);
    bit acked;
    transfer(1'b0, addr, '0, LOOSE, data, acked);
  endtask

  task automatic wr(bit [11:0] addr, bit [63:0] data);
    bit [63:0] unused;
    bit acked;
    transfer(1'b1, addr, data, 0, unused, acked);
  endtask

  task automatic check_read(bit [11:0] addr);
    bit [63:0] unused;
    rd(addr, unused);
  endtask

  task automatic read_counter(int t, int i, output bit [63:0] data);
    rd(counter_addr(t, i), data);
  endtask

  task automatic write_counter(int t, int i, bit [63:0] data);
    wr(counter_addr(t, i), data);
  endtask

  task automatic set_enable(bit [7:0] mask);
    wr(ENABLE_ADDR, {56'h0, mask});
  endtask

  task automatic set_route(bit [23:0] lines);
    wr(ROUTE_ADDR, {40'h0, lines});
  endtask

  task automatic set_evsel(int t, int i, bit enable, int code);
    bit [63:0] word = model.evsel_word(t, i / 8);
    word[8*(i % 8) +: 8] = {1'b0, enable, 6'(code)};
    wr(control_addr(t, 'h10 + i / 8), word);
  endtask

  task automatic set_irqen(int t, int i, bit value);
    bit [63:0] word = model.irqen_word(t, i / 64);
    word[i % 64] = value;
    wr(control_addr(t, 4 + i / 64), word);
  endtask

  task automatic clear_ovf(int t, int i);
    bit [63:0] word = '0;
    word[i % 64] = 1'b1;
    wr(control_addr(t, i / 64), word);
  endtask

  // Every event counter of thread t: counter i selects code (i * stride + offset) mod span.
  task automatic map_events(int t, int stride, int offset, int span);
    for (int w = FIRST_EVENT / 8; w < COUNTERS / 8; w++) begin
      bit [63:0] word = '0;
      for (int j = 0; j < 8; j++) begin
        int i = 8*w + j;
        if (i >= FIRST_EVENT) word[8*j +: 8] = {2'b01, 6'((i * stride + offset) % span)};
      end
      wr(control_addr(t, 'h10 + w), word);
    end
  endtask

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic random_read(bit [7:0] threads);
    int t = pick_thread(threads);
    check_read(counter_addr(t, rng.below(COUNTERS)));
  endtask

  // Random write data with bits 63:48 set as well, which a write ignores.
  function automatic bit [63:0] random_word();
    bit [15:0] high = 16'(rng.next());
    return {high, random_count()};
  endfunction

  function automatic bit [47:0] random_count();
    bit [47:0] value = 48'(rng.next());
    return rng.chance(50) ? {8'h0, value[39:0]} : {1'b0, value[46:0]};
  endfunction

  // RUN START
  // Both resets act on every run, from whatever state the flops hold.
  task automatic start_run();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_reset_at = 0;
    reg_reset_at = 0;
    #(reset_min());
    checking = 1;
    release_reset(1, 0);
    #(period);
    release_reset(0, 1);
    check_read(STATUS_ADDR);
  endtask

  // TRAFFIC PROFILES
  task automatic profile_busy();
    traffic = TRAFFIC_RANDOM;
    slot_threads = 8'hff;
    valid_percent = 80;
    used_percent = 60;
    structure_percent = 30;
    event_percent = 100;
    event_threads = 8'hff;
    code_low = 0;
    code_high = 63;
    occ_style = 0;
  endtask

  // Events on a few codes, so that every event counter moves nearly every cycle.
  task automatic profile_dense(bit [7:0] threads);
    profile_busy();
    slot_threads = threads;
    event_threads = threads;
    code_low = 0;
    code_high = 7;
  endtask

  task automatic map_all_threads(int stride, int offset, int span);
    for (int t = 0; t < 8; t++) map_events(t, stride, offset, span);
  endtask

  // Pins that put slots of every stage, or events, into counter i of thread t.
  function automatic pin_cycle_t burst_pins(int t, int i);
    pin_cycle_t p = random_pins();
    if (i < CYCLE_COUNTER) begin
      int s = i / 17;
      int c = i % 17;
      for (int j = 0; j < 8; j++) begin
        bit [7:0] status = 8'(rng.next());
        bit coin = rng.chance(50);
        bit valid = 1'b1;
        if (c == 0) status[7] = 1'b0;
        else begin
          status[7] = 1'b1;
          status[3:0] = 4'(c - 1);
          valid = coin;
        end
        p.slot_valid[8*s + j] = valid;
        p.slot_status[64*s + 8*j +: 8] = status;
        p.slot_thread[24*s + 3*j +: 3] = 3'(t);
      end
      if (c >= 1 && c <= 6)
        for (int u = 0; u < 8; u++) begin
          int level = rng.below(63);
          p.occ_level[36*u + 6*(c - 1) +: 6] = u == t ? 6'd63 : 6'(level);
        end
    end else if (i > CYCLE_COUNTER) begin
      for (int ch = 0; ch < 16; ch++) begin
        p.event_valid[ch] = 1'b1;
        p.event_thread[3*ch +: 3] = 3'(t);
        p.event_code[6*ch +: 6] = model.evsel[t][i][5:0];
      end
    end
    return p;
  endfunction

  // Earliest E0 for a request asked for now, raised at a falling reg_clk
  // edge once the port is quiet.
  function automatic longint earliest_e0();
    longint start = now_units() > to_units(quiet_at) ? now_units() : to_units(quiet_at);
    return cycle_at(start + reg_period_units + reg_period_units + reg_period_units / 2) + 4;
  endfunction

  // E0 at or after e0 in the bank phase wanted, if one is
  function automatic longint in_phase(int t, longint e0);
    if (phase_locked(counter_addr(t, 0)) && phase_of(counter_addr(t, 0), e0) != 1'(phase_want)) e0++;
    return e0;
  endfunction

  task automatic aimed_access(bit write, int t, int i, bit [63:0] wdata, longint e0);
    bit [63:0] unused;
    bit acked;
    transfer_at(write, counter_addr(t, i), wdata, 0, e0, unused, acked);
  endtask

  // A read whose counter gets a burst in pin cycles E0 - 2 to E0 + 1: all
  // but the last must be in the result.
  task automatic edge_read_at(int t, int i, longint e0);
    for (longint n = e0 - 2; n <= e0 + 1; n++) overrides[n] = burst_pins(t, i);
    aimed_access(1'b0, t, i, '0, e0);
  endtask

  task automatic edge_read(int t, int i);
    edge_read_at(t, i, in_phase(t, earliest_e0()));
  endtask

  // Counter accesses of one bank, each offset words past the word that the
  // background update takes next after its E0, over all offsets in turn.
  // style 0 alternates reads and writes and swaps them after a bank's worth,
  // so that both meet every offset, and style 1 makes every access an edge
  // read. The grid is measured twice before, since a first measurement that
  // is not aimed may fall next to its own preset, and checked after.
  int offsets_met [2][2][BANK_WORDS];

  task automatic offset_sweep(int t, int bank, int count, int style);
    measure_grid(t, bank, 0);
    measure_grid(t, bank, 0);
    for (int k = 0; k < count; k++) begin
      longint e0 = in_phase(t, earliest_e0());
      int offset = (k * 7) % BANK_WORDS;
      int i = BANK_WORDS*bank + wrap_word(pointer_after(t, bank, e0) + offset);
      if (style == 1) edge_read_at(t, i, e0);
      else if ((k / BANK_WORDS + k) % 2 == 0) aimed_access(1'b0, t, i, '0, e0);
      else aimed_access(1'b1, t, i, random_word(), e0);
      if (phase_want >= 0) offsets_met[phase_want][style][offset]++;
    end
    measure_grid(t, bank, 1);
  endtask

  // Every offset must be met in both phases, by each style.
  task automatic check_offsets();
    for (int phase = 0; phase < 2; phase++)
      for (int style = 0; style < 2; style++) begin
        int missed = 0;
        for (int o = 0; o < BANK_WORDS; o++) if (offsets_met[phase][style][o] == 0) missed++;
        $display("NOTE offset sweep, phase %0d, %s: %0d of %0d offsets met", phase,
                 style == 1 ? "edge reads" : "reads and writes", BANK_WORDS - missed, BANK_WORDS);
        if (missed > 0)
          mismatch($sformatf("test error: %0d offsets missed in bank phase %0d", missed, phase));
      end
  endtask

  task automatic report_latencies(string what);
    string text = "";
    for (int k = 0; k < 64; k++)
      if (counter_latency[k] > 0) text = {text, $sformatf(" %0d:%0d", k, counter_latency[k])};
    $display("NOTE %s: exact counter accesses by core cycles from E0 to the read register:%s", what, text);
    for (int k = 0; k < 64; k++) counter_latency[k] = 0;
  endtask

  task automatic restart_core();
    off_edge();
    pulse_reset(1, 0);
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint slots = 0;
    longint events = 0;
    longint counted = -1;
    bit [63:0] value;
    profile_busy();
    map_all_threads(1, 0, EVENT_COUNTERS);
    code_high = EVENT_COUNTERS - 1;
    set_enable(8'hff);
    repeat (50) begin
      random_read(8'hff);
      repeat (rng.below(4)) @(posedge reg_clk);
    end
    set_enable(8'h00);
    cycles(8);
    for (int t = 0; t < 8; t++) begin
      for (int i = 0; i < COUNTERS; i++) begin
        bit acked;
        transfer(1'b0, counter_addr(t, i), '0, LOOSE, value, acked);
        if (i < CYCLE_COUNTER) slots += value;
        else if (i == CYCLE_COUNTER) begin
          if (counted >= 0 && value != counted)
            mismatch($sformatf("thread %0d counted %0d cycles, thread 0 %0d", t, value, counted));
          counted = value;
        end else events += value;
      end
      set_enable(model.enable_latest() | 8'(1 << t));
    end
    if (counted <= 0) mismatch("empty workload window");
    else begin
      $display("NOTE workload window %0d cycles, %0d slots, %0d events", counted, slots, events);
      $display("FIGURE slots_per_cycle %0.3f", real'(slots) / real'(counted));
      $display("FIGURE events_per_cycle %0.3f", real'(events) / real'(counted));
      if (slots != 24 * counted) mismatch($sformatf("%0d slots counted in %0d cycles, expected 24 a cycle", slots, counted));
      if (events != 16 * counted) mismatch($sformatf("%0d events counted in %0d cycles, expected 16 a cycle", events, counted));
    end
    repeat (20) begin
      random_read(8'hff);
      repeat (rng.below(4)) @(posedge reg_clk);
    end
    $display("FIGURE read_latency_max %0d", latency_max);
    if (latency_max == 0) mismatch("no counter read with an exact E0");
  endtask

  // BACKGROUND UPDATE RACES
  task automatic longest_interval(int t, int bank);
    bit [63:0] value;
    for (int w = FIRST_EVENT / 8; w < COUNTERS / 8; w++) begin
      bit [63:0] word = '0;
      for (int j = 0; j < 8; j++) if (8*w + j >= FIRST_EVENT) word[8*j +: 8] = 8'h49;
      wr(control_addr(t, 'h10 + w), word);
    end
    event_threads = 8'(1 << t);
    code_low = 9;
    code_high = 9;
    for (int k = 0; k < 24; k++) begin
      bit acked;
      int low = rng.below(BANK_WORDS);
      int high = BANK_WORDS + rng.below(COUNTERS - BANK_WORDS);
      int i = bank == 0 ? low : high;
      transfer(1'b0, counter_addr(t, i), '0, LOOSE, value, acked);
    end
    for (int k = 0; k < 6; k++) check_read(counter_addr(t, FIRST_EVENT + 8 * k));
    map_events(t, 1, 0, 8);
    profile_dense(8'hff);
  endtask

  task automatic test_race();
    foreach (offsets_met[p, k, o]) offsets_met[p][k][o] = 0;
    for (int phase = 0; phase < 2; phase++) begin
      restart_core();
      profile_dense(8'h48);
      map_events(3, 1, 0, 8);
      map_events(6, 1, 0, 8);
      map_events(5, 1, 0, 8);
      set_enable(8'hff);
      phase_want = phase;
      offset_sweep(3, 0, 2 * BANK_WORDS, 0);
      offset_sweep(3, 1, 2 * BANK_WORDS, 0);
      offset_sweep(6, 0, BANK_WORDS, 0);
      offset_sweep(6, 1, BANK_WORDS, 0);
      repeat (40) begin
        int t = rng.chance(50) ? 3 : 6;
        check_read(counter_addr(t, rng.below(COUNTERS)));
      end
      for (int k = 0; k < 12; k++) begin
        int slot = rng.below(51);
        int event_counter = FIRST_EVENT + rng.below(76);
        edge_read(3, k < 3 ? CYCLE_COUNTER : k < 7 ? slot : event_counter);
      end
      profile_dense(8'hff);
      longest_interval(5, 1);
      longest_interval(5, 0);

      // every partition and bank, with events selected in every thread
      map_all_threads(1, 0, 8);
      for (int t = 0; t < 8; t++)
        for (int bank = 0; bank < 2; bank++) offset_sweep(t, bank, BANK_WORDS, 1);
      report_latencies($sformatf("phase %0d", phase));
      phase_want = -1;
    end
    check_offsets();
  endtask

  // HOLDER RULE AND CATEGORIES
  // Hold pins in which every slot stalls on structure k, with own threads
  // from owners and the given occupancy of k.
  function automatic pin_cycle_t stall_pins(int k, bit [7:0] owners, bit [5:0] levels [8]);
    pin_cycle_t p = '0;
    for (int s = 0; s < 3; s++)
      for (int j = 0; j < 8; j++) begin
        bit [7:0] status = 8'(rng.next());
        bit valid = rng.chance(50);
        status[7] = valid ? 1'b1 : status[7];
        status[3:0] = 4'(k);
        p.slot_valid[8*s + j] = valid;
        p.slot_status[64*s + 8*j +: 8] = status;
        p.slot_thread[24*s + 3*j +: 3] = 3'(pick_thread(owners));
      end
    for (int t = 0; t < 8; t++)
      for (int m = 0; m < 6; m++) begin
        int level = rng.below(64);
        p.occ_level[36*t + 6*m +: 6] = m == k ? levels[t] : 6'(level);
      end
    p.event_valid = 16'(rng.next());
    p.event_thread = 48'(rng.next());
    p.event_code = 96'(rng.next());
    return p;
  endfunction

  task automatic hold_and_read(pin_cycle_t p, int hold, int k, bit [7:0] threads);
    traffic = TRAFFIC_HOLD;
    hold_pins = p;
    cycles(hold);
    for (int t = 0; t < 8; t++)
      if (threads[t]) begin
        check_read(counter_addr(t, 1 + k));
        if (rng.chance(30)) check_read(counter_addr(t, 35 + 1 + k));
      end
  endtask

  task automatic holder_case(int k, bit [7:0] enables, bit [7:0] owners, bit [5:0] levels [8], bit [7:0] threads);
    if (model.enable_latest() != enables) set_enable(enables);
    hold_and_read(stall_pins(k, owners, levels), 40, k, threads);
  endtask

  // Lanes of each stage spread over every category, own thread t.
  function automatic pin_cycle_t category_pins(int t);
    pin_cycle_t p = '0;
    for (int s = 0; s < 3; s++)
      for (int j = 0; j < 8; j++) begin
        int code = (8*s + j) % 16;
        bit [7:0] status = 8'(rng.next());
        bit valid;
        case (s)
          0: begin valid = 1'b1; status[7] = 1'b1; end
          1: begin valid = 1'b0; end
          default: begin valid = j < 3; status[7] = 1'b0; end
        endcase
        status[3:0] = 4'(code);
        p.slot_valid[8*s + j] = valid;
        p.slot_status[64*s + 8*j +: 8] = status;
        p.slot_thread[24*s + 3*j +: 3] = 3'(t);
      end
    return p;
  endfunction

  // Slots in categories 0 to 6 only, so that 21 counters a thread hold
  // every counted slot.
  task automatic slot_balance(bit [7:0] enables);
    longint total [3];
    bit [63:0] value;
    restart_core();
    profile_busy();
    occ_style = 1;
    structure_percent = 100;
    used_percent = 50;
    set_enable(enables);
    repeat (8) random_read(enables);
    set_enable(8'h00);
    cycles(8);
    for (int s = 0; s < 3; s++) total[s] = 0;
    for (int t = 0; t < 8; t++)
      if (enables[t])
        for (int s = 0; s < 3; s++)
          for (int c = 0; c < 7; c++) begin
            bit acked;
            transfer(1'b0, counter_addr(t, 17*s + c), '0, LOOSE, value, acked);
            total[s] += value;
          end
    for (int s = 0; s < 3; s++)
      if (total[s] != model.counted_slots[s])
        mismatch($sformatf("stage %0d: %0d slots counted over the enabled threads, %0d slots charged to enabled threads",
                           s, total[s], model.counted_slots[s]));
  endtask

  task automatic test_holder();
    bit [5:0] levels [8];
    profile_busy();
    set_enable(8'hff);

    // category table
    for (int t = 0; t < 8; t += 5) begin
      traffic = TRAFFIC_HOLD;
      hold_pins = category_pins(t);
      cycles(30);
      for (int i = 0; i < CYCLE_COUNTER; i++) check_read(counter_addr(t, i));
    end

    // unique holder, enabled and disabled, per structure
    for (int k = 0; k < 6; k++) begin
      int h = rng.below(8);
      for (int t = 0; t < 8; t++) levels[t] = 6'(rng.below(30));
      levels[h] = 6'd50;
      holder_case(k, 8'hff, 8'h0f, levels, 8'(1 << h) | 8'h01);
      holder_case(k, ~8'(1 << h), 8'hff, levels, 8'(1 << h) | 8'(1 << ((h + 1) % 8)));
    end

    // ties go to the lowest index, all zero to the own thread
    for (int k = 0; k < 6; k++) begin
      for (int t = 0; t < 8; t++) levels[t] = 6'd0;
      levels[6] = 6'd33;
      levels[2] = 6'd33;
      levels[4] = 6'd20;
      holder_case(k, 8'hff, 8'hf0, levels, 8'h44);
      for (int t = 0; t < 8; t++) levels[t] = 6'd0;
      holder_case(k, 8'hbf, 8'h61, levels, 8'h61);
    end

    // A disabled holder takes the slot from an enabled one that holds less.
    for (int t = 0; t < 8; t++) levels[t] = 6'd0;
    levels[2] = 6'd60;
    levels[5] = 6'd1;
    set_enable(8'hfb);
    hold_and_read(stall_pins(0, 8'h01, levels), 60, 0, 8'h25);
    for (int s = 0; s < 3; s++) begin
      check_read(counter_addr(5, 17*s + 1));
      check_read(counter_addr(0, 17*s + 1));
    end

    // random occupancy with ties and zeros, holders enabled and disabled
    profile_busy();
    occ_style = 1;
    structure_percent = 90;
    repeat (12) begin
      set_enable(8'(rng.next()));
      repeat (6) begin
        int t = rng.below(8);
        int s = rng.below(3);
        check_read(counter_addr(t, 17*s + 1 + rng.below(6)));
      end
    end

    slot_balance(8'hb5);
  endtask

  // ENABLE AND EVSEL
  task automatic test_enable();
    profile_busy();
    occ_style = 2;
    for (int t = 0; t < 8; t++)
      for (int k = 0; k < 6; k++) begin
        int level = rng.below(20);
        occ_now[t][k] = t == 4 ? 6'd40 : 6'(level);
      end
    structure_percent = 60;
    map_all_threads(3, 1, 16);
    code_high = 15;
    set_enable(8'hff);
    repeat (40) begin
      case (rng.below(6))
        0: set_enable(model.enable_latest() ^ 8'h10);
        1: set_enable(8'(rng.next()));
        2: begin
          int off = pick_thread(~model.enable_latest());
          check_read(counter_addr(off, rng.below(COUNTERS)));
          random_read(8'hff);
        end
        3: begin
          int t = rng.below(8);
          int i = FIRST_EVENT + rng.below(76);
          bit enable = rng.chance(80);
          set_evsel(t, i, enable, rng.below(16));
          check_read(counter_addr(t, FIRST_EVENT + rng.below(76)));
        end
        4: begin
          int t = rng.below(8);
          int i = rng.below(COUNTERS);
          write_counter(t, i, {16'h0, random_count()});
          check_read(counter_addr(t, CYCLE_COUNTER));
        end
        default: begin
          check_read(counter_addr(rng.below(8), CYCLE_COUNTER));
          check_read(counter_addr(4, 1 + rng.below(6)));
        end
      endcase
    end

    // ENABLE from pin cycle E0 + 2, EVSEL from pin cycle E0
    for (int k = 0; k < 8; k++) begin
      int t = rng.below(8);
      set_enable(model.enable_latest() ^ 8'(1 << t));
      check_read(counter_addr(t, CYCLE_COUNTER));
      set_evsel(t, 100, 1'b1, k);
      check_read(counter_addr(t, 100));
      check_read(counter_addr(4, 1 + rng.below(6)));
    end
    occ_style = 0;
  endtask

  // OVERFLOW AND INTERRUPTS
  longint irq_rise [8];
  bit [7:0] irq_before = 0;

  always @(negedge clk) begin
    for (int l = 0; l < 8; l++)
      if (irq[l] === 1'b1 && !irq_before[l]) irq_rise[l] = cyc;
    irq_before = irq;
  end

  function automatic int line_of(int t);
    return int'(model.route[3*t +: 3]);
  endfunction

  function automatic pin_cycle_t single_event(int t, int code);
    pin_cycle_t p = random_pins();
    p.event_valid[0] = 1'b1;
    p.event_thread[2:0] = 3'(t);
    p.event_code[5:0] = 6'(code);
    return p;
  endfunction

  // Counter i of thread t preset margin + 1 below the wrap; the test's traffic
  // must carry it over.
  task automatic preset(int t, int i, int margin);
    write_counter(t, i, {16'h0, COUNT_MASK - 48'(margin)});
  endtask

  // TAKES
  // Counter i of thread t is preset one count below its wrap, and its flag,
  // seen on irq, gives the take that held the wrap. Aimed, the preset lands
  // 30 cycles ahead of the take that the grid predicts, so that no access
  // blurs it.
  task automatic find_take(int t, int i, output longint take);
    int bank = i / BANK_WORDS;
    int line = line_of(t);
    longint e0 = 0;
    longint waited = 0;
    if (irq[line] !== 1'b0) mismatch($sformatf("test error: irq line %0d high before a wrap", line));
    set_irqen(t, i, 1'b1);
    if (grid_known[t][bank]) begin
      e0 = in_phase(t, take_of(t, bank, i % BANK_WORDS, earliest_e0() + 30) - 30);
      overrides[e0 + 1] = burst_pins(t, i);
      aimed_access(1'b1, t, i, {16'h0, COUNT_MASK}, e0);
    end else begin
      fork
        begin
          @(e0_known);
          overrides[last_e0 + 1] = burst_pins(t, i);
        end
        write_counter(t, i, {16'h0, COUNT_MASK});
      join
      e0 = last_e0;
    end
    while (irq_rise[line] <= e0 && waited < 3 * FOLD_ROUND) begin
      @(negedge clk);
      waited++;
    end
    if (irq_rise[line] <= e0) mismatch($sformatf("test error: no wrap of counter %0d thread %0d seen on irq", i, t));
    take = irq_rise[line] - FLAG_TO_IRQ - TAKE_TO_FLAG;
    clear_ovf(t, i);
    set_irqen(t, i, 1'b0);
  endtask

  // The grid of a bank from a take of its first counter, optionally checked
  // against the take that it predicts.
  task automatic measure_grid(int t, int bank, bit check);
    int i = bank == 0 ? 0 : CYCLE_COUNTER;
    int word = i % BANK_WORDS;
    longint take;
    bit known = grid_known[t][bank];
    find_take(t, i, take);
    if (check) begin
      longint expected = known ? take_of(t, bank, word, take - FOLD_ROUND / 2) : -1;
      if (take != expected)
        mismatch($sformatf("test error: thread %0d bank %0d took counter %0d at %0d, the grid gives %0d", t, bank, i,
                           take, expected));
    end
    grid_take[t][bank] = take;
    grid_word[t][bank] = word;
    grid_known[t][bank] = 1;
    phase_take[t] = take;
  endtask

  task automatic wait_wrap(int t, int i);
    int waited = 0;
    while (model.count[t][i] > 48'h8000_0000_0000 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 4000) mismatch($sformatf("test error: counter %0d of thread %0d did not wrap", i, t));
  endtask

  task automatic wrap_by_read(int t, int i);
    preset(t, i, 9);
    wait_wrap(t, i);
    check_read(counter_addr(t, i));
    check_read(control_addr(t, i / 64));
    set_irqen(t, i, 1'b1);
    cycles(8);
    clear_ovf(t, i);
    check_read(control_addr(t, i / 64));
    set_irqen(t, i, 1'b0);
  endtask

  task automatic wrap_in_background(int t, int i);
    set_irqen(t, i, 1'b1);
    preset(t, i, 6);
    wait_wrap(t, i);
    cycles(FLAG_INTERVAL + 10);
    check_read(control_addr(t, i / 64));
    clear_ovf(t, i);
    check_read(control_addr(t, i / 64));
    set_irqen(t, i, 1'b0);
    check_read(counter_addr(t, i));
  endtask

  // Thread 2 wraps counter 52 with one event in its last enabled cycle.
  task automatic wrap_then_disable();
    bit [7:0] previous = model.enable_latest();
    set_evsel(2, 52, 1'b1, 20);
    set_irqen(2, 52, 1'b1);
    preset(2, 52, 0);
    fork
      begin
        @(e0_known);
        overrides[last_e0 + 1] = single_event(2, 20);
      end
      set_enable(previous & 8'hfb);
    join
    cycles(FLAG_INTERVAL + 20);
    check_read(control_addr(2, 0));
    check_read(counter_addr(2, 52));
    clear_ovf(2, 52);
    set_irqen(2, 52, 1'b0);
    set_enable(previous);
  endtask

  task automatic route_case();
    set_route({3'd0, 3'd2, 3'd0, 3'd4, 3'd2, 3'd7, 3'd7, 3'd2});
    for (int k = 0; k < 4; k++) begin
      int t = k == 0 ? 0 : k == 1 ? 3 : k == 2 ? 5 : 6;
      set_irqen(t, 60 + k, 1'b1);
      wrap_in_flag(t, 60 + k);
    end
    clear_ovf(0, 60);
    cycles(10);
    clear_ovf(3, 61);
    cycles(10);
    set_route(24'h000000);
    cycles(10);
    set_route(ROUTE_RESET);
    clear_ovf(5, 62);
    clear_ovf(6, 63);
    for (int k = 0; k < 4; k++) set_irqen(k == 0 ? 0 : k == 1 ? 3 : k == 2 ? 5 : 6, 60 + k, 1'b0);
  endtask

  task automatic wrap_in_flag(int t, int i);
    preset(t, i, 8);
    wait_wrap(t, i);
    check_read(counter_addr(t, i));
  endtask

  function automatic pin_cycle_t event_burst(int t, int code, int count);
    pin_cycle_t p = random_pins();
    for (int c = 0; c < 16; c++)
      if (c < count) begin
        p.event_valid[c] = 1'b1;
        p.event_thread[3*c +: 3] = 3'(t);
        p.event_code[6*c +: 6] = 6'(code);
      end else if (int'(p.event_thread[3*c +: 3]) == t && int'(p.event_code[6*c +: 6]) == code) begin
        p.event_valid[c] = 1'b0;
      end
    return p;
  endfunction

  // Counter i is preset to 2^48 - 10 and read, and ten events wrap it 17.5
  // reg_clk periods after the read, which leaves time to aim a clear at the
  // set. A write of 1 to its flag is then aimed at the core edge that sets
  // the flag. The set is seen on irq. The next one is predicted from the
  // last, one background update period (96 cycles plus 2 for every counter
  // access to the bank) later, corrected by the error of the last prediction
  // for the same kind of trial. The read, the preset and, in odd trials, a
  // read of a neighbour before them are aimed 18 reg_clk periods apart, so
  // that the schedule of a trial is fixed against the prediction and the
  // neighbour moves the set against the register port.
  task automatic clear_meets_wrap(int t, int i, int trials);
    int line;
    longint seen = 0;
    longint error [2];
    bit learned [2];
    int reached = 0;
    longint step = longint'(18.0 * reg_period / period);
    longint gap = longint'(17.5 * reg_period / period);
    set_evsel(t, i, 1'b1, 20);
    set_irqen(t, i, 1'b1);
    line = line_of(t);
    learned[0] = 0;
    learned[1] = 0;
    for (int trial = 0; trial <= trials; trial++) begin
      int extra = trial % 2;
      longint wrap;
      longint plan = 0;
      longint target = 0;
      longint clear_e0 = 0;
      longint read_e0;
      bit [63:0] flags;
      bit high_after_wrap;
      if (seen > 0) begin
        plan = seen + 2 * (2 + longint'(extra));
        while (in_phase(t, plan - 16 - gap - step * (1 + extra)) < earliest_e0() + 8) plan += FOLD_ROUND;
        target = learned[extra] ? plan + error[extra] : plan;
        read_e0 = in_phase(t, plan - 16 - gap);
        if (extra == 1) aimed_access(1'b0, t, i ^ 1, '0, in_phase(t, read_e0 - 2 * step));
        aimed_access(1'b1, t, i, {16'h0, COUNT_MASK - 48'd9}, in_phase(t, read_e0 - step));
      end else begin
        if (extra == 1) check_read(counter_addr(t, i ^ 1));
        preset(t, i, 9);
        read_e0 = in_phase(t, earliest_e0());
      end
      overrides[read_e0 + gap] = event_burst(t, 20, 10);
      aimed_access(1'b0, t, i, '0, read_e0);
      wrap = read_e0 + gap;
      if (seen > 0) begin
        bit [63:0] word = '0;
        bit [63:0] unused;
        bit acked;
        int offset = (trial / 2 % 5) - 2;
        clear_e0 = target - 4 + longint'(offset);
        word[i % 64] = 1'b1;
        transfer_at(1'b1, control_addr(t, i / 64), word, 0, clear_e0, unused, acked);
      end
      while (cyc < wrap + longint'(FLAG_INTERVAL) + 12) @(posedge clk);
      high_after_wrap = irq_rise[line] > wrap;
      rd(control_addr(t, i / 64), flags);
      if (seen > 0) begin
        $display("NOTE clear against wrap: trial %0d, set seen on irq at %0d, predicted %0d, clear E0 %0d, offset %0d, flag %0d",
                 trial, high_after_wrap ? irq_rise[line] : -1, target, clear_e0, clear_e0 - target + 4, flags[i % 64]);
        if (clear_e0 - target + 4 == 0 && high_after_wrap && irq_rise[line] == target) reached++;
      end
      if (!flags[i % 64] && !high_after_wrap)
        mismatch($sformatf("overflow flag of counter %0d thread %0d lost: wrap at pin cycle %0d, clear sampled at %0d, irq never rose",
                           i, t, wrap, clear_e0));
      if (high_after_wrap) begin
        if (seen > 0) begin
          error[extra] = irq_rise[line] - plan;
          learned[extra] = 1;
        end
        seen = irq_rise[line];
      end
      clear_ovf(t, i);
      check_read(control_addr(t, i / 64));
    end
    $display("NOTE clear against wrap: the clear met the predicted set in %0d trials", reached);
    set_irqen(t, i, 1'b0);
  endtask

  task automatic test_overflow();
    profile_dense(8'hff);
    map_all_threads(1, 0, 8);
    set_enable(8'hff);

    // every counter of thread 0 one count from its wrap, so that each flag
    // that its traffic reaches is set and read back
    for (int i = 0; i < COUNTERS; i++) write_counter(0, i, {16'h0, COUNT_MASK});
    cycles(FLAG_INTERVAL + 40);
    for (int w = 0; w < 2; w++) check_read(control_addr(0, w));
    for (int w = 0; w < 2; w++) wr(control_addr(0, w), '1);
    for (int w = 0; w < 2; w++) check_read(control_addr(0, w));
    wrap_by_read(1, 0);
    wrap_by_read(6, CYCLE_COUNTER);
    wrap_by_read(3, 55);
    wrap_by_read(7, COUNTERS - 1);
    wrap_in_background(4, 17);
    wrap_in_background(0, 90);
    wrap_in_background(5, CYCLE_COUNTER);
    route_case();
    wrap_then_disable();
    wrap_then_disable();
    for (int phase = 0; phase < 2; phase++) begin
      restart_core();
      profile_dense(8'hff);
      map_events(1, 1, 0, 8);
      set_enable(8'hff);
      measure_grid(1, 1, 0);
      phase_want = phase;
      clear_meets_wrap(1, 70, 14);
      phase_want = -1;
      report_latencies($sformatf("phase %0d", phase));
    end
  endtask

  // FLAG BOUND
  // The take schedule is not visible at the ports. The bench learns it from one wrap seen on irq,
  // then follows the fold round: each word is taken once in 2 * BANK_WORDS cycles, and each counter
  // access to the bank delays the later takes by two cycles. Counter accesses are kept clear of the
  // takes, so that each one delays exactly the takes after it.
  localparam int AIM_NONE = 0;
  localparam int AIM_FIRST = 1;     // E0 at the first pin cycle whose read must see the flag
  localparam int AIM_BEFORE = 2;    // E0 one pin cycle earlier

  longint take_anchor = 0;          // a take of the counter under test, after every bank access
  longint access_parity = 0;        // parity of a bank access's E0 against the takes, which sets its bank phase

  function automatic longint take_after(longint n);
    longint take = take_anchor;
    while (take <= n) take += FOLD_ROUND;
    return take;
  endfunction

  // Transfer whose E0 is exactly pin cycle e0
  task automatic aimed(bit write, bit [11:0] addr, bit [63:0] wdata, longint e0, output bit [63:0] rdata);
    bit acked;
    transfer_at(write, addr, wdata, LOOSE, e0, rdata, acked);
  endtask

  // A counter access of the bank at pin cycle e0 or e0 + 1, or just after the next take if that is
  // close.
  task automatic bank_access(bit write, int t, int i, bit [63:0] wdata, longint e0);
    bit [63:0] unused;
    longint take = take_after(e0 - 4);
    e0 += ((e0 - take) & 1) ^ access_parity;
    if (e0 > take - 12) e0 = take + 4 + access_parity;
    aimed(write, counter_addr(t, i), wdata, e0, unused);
    take_anchor = take_after(e0) + 2;
  endtask

  // Counter i of thread t wraps in the pin cycle that a take just misses, so the flag waits for the
  // next take, which extra reads of the bank delay. An early wrap comes one cycle sooner, and the
  // same take catches it. A read of OVF can be aimed at the bound or one cycle before it.
  task automatic bound_trial(int t, int i, bit early, int extra, int aim);
    int line = line_of(t);
    longint take;
    longint wrap;
    longint interval;
    longint flag;
    longint rise;
    longint read_e0 = 0;
    bit [63:0] flags = '0;
    string where;
    string seen = "";
    if (irq[line] !== 1'b0) mismatch($sformatf("test error: irq line %0d high before the wrap", line));
    bank_access(1'b1, t, i, {16'h0, COUNT_MASK}, cyc + 40);
    take = take_after(last_e0 + 70);
    wrap = take - TRACE_DEPTH - longint'(early);
    overrides[wrap] = single_event(t, 20);

    // flag register edge, and the first read that sees it
    interval = early ? 1 : FOLD_ROUND + 2 * extra;   // an early wrap meets a take one cycle later
    flag = wrap + TRACE_DEPTH + interval + TAKE_TO_FLAG;
    rise = flag + FLAG_TO_IRQ;
    for (int k = 0; k < extra; k++) bank_access(1'b0, t, i + 1 + k, '0, take + 4 + 70 * k);
    if (!early && take_after(take) != take + interval)
      mismatch($sformatf("test error: %0d reads did not fit between two takes", extra));
    if (aim != AIM_NONE) begin
      read_e0 = aim == AIM_FIRST ? flag - 1 : flag - 2;
      aimed(1'b0, control_addr(t, i / 64), '0, read_e0, flags);
      if (flags[i % 64] != (aim == AIM_FIRST))
        mismatch($sformatf("OVF of counter %0d thread %0d read %0d at E0 = wrap + %0d, wrap in pin cycle %0d",
                           i, t, flags[i % 64], read_e0 - wrap, wrap));
    end

    // irq from its expected edge on, and the flag still set after it
    while (cyc < flag + 20) begin
      @(negedge clk);
      if (cyc >= rise && irq[line] !== 1'b1)
        mismatch($sformatf("irq line %0d low at pin cycle %0d after the flag of the wrap in %0d", line, cyc, wrap));
    end
    where = early ? "caught by the next take" : "just after a take";
    if (aim != AIM_NONE) seen = $sformatf(", OVF read %0d at E0 = wrap + %0d", flags[i % 64], read_e0 - wrap);
    $display("NOTE flag bound: wrap in %0d, %s, %0d reads, flag at wrap + %0d, irq rose at wrap + %0d%s",
             wrap, where, extra, flag - wrap, irq_rise[line] - wrap, seen);
    if (irq_rise[line] != rise)
      mismatch($sformatf("irq line %0d rose at pin cycle %0d for the wrap in %0d, expected %0d",
                         line, irq_rise[line], wrap, rise));
    rd(control_addr(t, i / 64), flags);
    if (!flags[i % 64]) mismatch($sformatf("OVF of counter %0d thread %0d clear after the bound", i, t));
    clear_ovf(t, i);
    check_read(control_addr(t, i / 64));
  endtask

  task automatic test_flag_bound();
    int t = 0;
    int i = 70;
    longint wrap;
    for (int phase = 0; phase < 2; phase++) begin
      if (phase > 0) restart_core();
      profile_dense(8'hff);
      set_enable(8'hff);
      access_parity = phase;
      set_evsel(t, i, 1'b1, 20);
      set_irqen(t, i, 1'b1);

      // first wrap, which gives a take
      preset(t, i, 0);
      wrap = cyc + 30;
      overrides[wrap] = single_event(t, 20);
      while (cyc < wrap + 2 * FOLD_ROUND) @(posedge clk);
      if (irq_rise[line_of(t)] <= wrap) mismatch("test error: the first wrap raised no interrupt");
      take_anchor = irq_rise[line_of(t)] - FLAG_TO_IRQ - TAKE_TO_FLAG;
      clear_ovf(t, i);

      bound_trial(t, i, 1, 0, AIM_FIRST);
      bound_trial(t, i, 0, 0, AIM_BEFORE);
      bound_trial(t, i, 0, 0, AIM_FIRST);
      bound_trial(t, i, 0, 1, AIM_FIRST);
      bound_trial(t, i, 0, 2, AIM_NONE);
    end
    set_irqen(t, i, 1'b0);
  endtask

  // INTERRUPT ENABLES
  task automatic wr_loose(bit [11:0] addr, bit [63:0] data);
    bit [63:0] unused;
    bit acked;
    transfer(1'b1, addr, data, LOOSE, unused, acked);
  endtask

  function automatic bit [63:0] ovf_word_full(int w);
    bit [63:0] word = '0;
    for (int b = 0; b < 64; b++) if (64*w + b < COUNTERS) word[b] = 1'b1;
    return word;
  endfunction

  function automatic bit [7:0] line_mask(int t);
    return 8'(1 << line_of(t));
  endfunction

  task automatic check_irq(bit [7:0] expected, string what);
    if (irq !== expected) mismatch($sformatf("irq 0x%02h %s, expected 0x%02h", irq, what, expected));
  endtask

  // Every counter of every thread wraps with its interrupt enable clear, so
  // irq must stay low with every flag set. Each enable is then set alone and
  // must raise its thread's line.
  task automatic test_irq_enable();
    bit [63:0] value;
    bit [7:0] all_lines = 0;
    int waited = 0;
    int missing;
    profile_dense(8'hff);
    occ_style = 1;
    map_all_threads(1, 0, 8);

    // The presets go in while every thread is disabled, so a loose start
    // changes no count.
    for (int t = 0; t < 8; t++)
      for (int i = 0; i < COUNTERS; i++) wr_loose(counter_addr(t, i), {16'h0, COUNT_MASK});
    set_enable(8'hff);
    do begin
      @(negedge clk);
      check_irq(8'h00, "while counters wrap with every enable clear");
      missing = 0;
      for (int t = 0; t < 8; t++)
        for (int i = 0; i < COUNTERS; i++)
          if (model.ovf_state(t, i) != FLAG_SET) missing++;
      waited++;
    end while (missing > 0 && waited < 4000);
    if (missing > 0) mismatch($sformatf("test error: %0d flags not set after %0d cycles", missing, waited));
    $display("NOTE every flag set %0d cycles after the enable", waited);

    // flags read back, irq still low
    for (int t = 0; t < 8; t++)
      for (int w = 0; w < 3; w++) begin
        rd(control_addr(t, w), value);
        if (value != ovf_word_full(w))
          mismatch($sformatf("OVF[%0d] of thread %0d read 0x%016h with every counter wrapped", w, t, value));
      end
    check_irq(8'h00, "with every flag set and every enable clear");

    // a walking enable in each thread
    for (int t = 0; t < 8; t++) begin
      for (int i = 0; i < COUNTERS; i++) begin
        wr_loose(control_addr(t, 4 + i / 64), 64'(1) << (i % 64));
        if (i > 0 && i % 64 == 0) wr_loose(control_addr(t, 3 + i / 64), '0);
        check_irq(line_mask(t), $sformatf("with only enable %0d of thread %0d set", i, t));
      end
      wr_loose(control_addr(t, 4 + (COUNTERS - 1) / 64), '0);
      cycles(IRQ_LAG + 1);
      check_irq(8'h00, $sformatf("after the last enable of thread %0d was cleared", t));
    end

    // every enable set, then every flag cleared
    for (int t = 0; t < 8; t++) begin
      for (int w = 0; w < 3; w++) wr_loose(control_addr(t, 4 + w), '1);
      all_lines |= line_mask(t);
      check_irq(all_lines, $sformatf("with every enable of threads 0 to %0d set", t));
    end
    for (int t = 0; t < 8; t++)
      for (int w = 0; w < 3; w++) wr_loose(control_addr(t, w), '1);
    cycles(IRQ_LAG + 1);
    check_irq(8'h00, "after every flag was cleared");
    for (int t = 0; t < 8; t++) begin
      for (int w = 0; w < 3; w++) check_read(control_addr(t, w));
      for (int w = 0; w < 3; w++) wr(control_addr(t, 4 + w), '0);
    end
  endtask

  // MEMORY PROTECTION
  task automatic inject_case(int t, int i, bit [54:0] mask, bit other_bank_first);
    int bank = i / BANK_WORDS;
    bit [63:0] arm = {1'b1, 6'h0, 1'(bank), 1'b0, mask};
    wr(control_addr(t, 9), arm);
    check_read(control_addr(t, 9));
    if (other_bank_first) begin
      write_counter(t, (i + BANK_WORDS) % COUNTERS, {16'h0, random_count()});
      check_read(control_addr(t, 9));
    end
    write_counter(t, i, {16'h0, random_count()});
    check_read(control_addr(t, 9));
    check_read(counter_addr(t, i));
    check_read(control_addr(t, 8));
    wr(control_addr(t, 8), 64'h3);
    check_read(control_addr(t, 8));
    check_read(counter_addr(t, i));
  endtask

  function automatic bit [54:0] one_bit(int b);
    return 55'(1) << b;
  endfunction

  task automatic test_ecc();
    profile_dense(8'hff);
    map_all_threads(1, 0, 8);
    set_enable(8'hef);
    inject_case(0, 5, one_bit(0), 0);
    inject_case(0, 70, one_bit(47), 1);
    inject_case(1, 51, one_bit(23), 0);
    inject_case(2, 90, one_bit(48), 0);
    inject_case(3, 20, one_bit(54), 1);
    inject_case(4, 60, one_bit(30), 0);
    inject_case(4, COUNTERS - 1, one_bit(51), 0);
    inject_case(5, 33, one_bit(3) | one_bit(40), 0);
    inject_case(6, 88, one_bit(0) | one_bit(47), 1);
    inject_case(7, 52, one_bit(12) | one_bit(50), 0);
    inject_case(1, 64, one_bit(49) | one_bit(53), 0);
    inject_case(4, 10, one_bit(46) | one_bit(47), 0);
    inject_case(2, 2, 55'h0, 0);
    for (int k = 0; k < 6; k++) begin
      int t = rng.below(8);
      int i = rng.below(COUNTERS);
      int b0 = rng.below(55);
      int b1 = rng.below(55);
      bit single = rng.chance(50) || b0 == b1;
      inject_case(t, i, single ? one_bit(b0) : one_bit(b0) | one_bit(b1), rng.chance(30));
    end

    // corrected by the background update of an enabled thread
    for (int k = 0; k < 4; k++) begin
      int t = k == 2 ? 6 : k == 3 ? 3 : 0;
      int i = k % 2 == 0 ? 40 : 90;
      bit [54:0] mask = k == 1 ? one_bit(9) | one_bit(52) : one_bit(7 + 11 * k);
      wr(control_addr(t, 9), {1'b1, 6'h0, 1'(i / BANK_WORDS), 1'b0, mask});
      write_counter(t, i, {16'h0, random_count()});
      model.ecc_deadline(t, k == 1 ? 1 : 0, last_e0 + longint'(FLAG_INTERVAL) + 12);
      cycles(FLAG_INTERVAL + 30);
      check_read(control_addr(t, 8));
      check_read(counter_addr(t, i));
      wr(control_addr(t, 8), 64'h3);
      check_read(control_addr(t, 8));
    end

    // every bank of every partition: all ones and all zeros stored and read
    // back clean, then each check bit inverted alone
    for (int t = 0; t < 8; t++)
      for (int bank = 0; bank < 2; bank++) begin
        int i = BANK_WORDS * bank + rng.below(BANK_WORDS);
        write_counter(t, i, {16'h0, COUNT_MASK});
        check_read(counter_addr(t, i));
        write_counter(t, i, 64'h0);
        check_read(counter_addr(t, i));
        check_read(control_addr(t, 8));
        for (int b = 48; b < 55; b++) begin
          wr(control_addr(t, 9), {1'b1, 6'h0, 1'(bank), 1'b0, one_bit(b)});
          write_counter(t, i, {16'h0, random_count()});
          check_read(counter_addr(t, i));
          check_read(control_addr(t, 8));
          wr(control_addr(t, 8), 64'h3);
        end
      end

    // every bit position of the stored word, once in each bank of thread 0
    for (int bank = 0; bank < 2; bank++) begin
      for (int b = 0; b < 55; b++) begin
        int i = BANK_WORDS * bank + (b % BANK_WORDS);
        wr(control_addr(0, 9), {1'b1, 6'h0, 1'(bank), 1'b0, one_bit(b)});
        write_counter(0, i, {16'h0, random_count()});
        check_read(counter_addr(0, i));
        check_read(control_addr(0, 8));
        wr(control_addr(0, 8), 64'h3);
      end
    end
  endtask

  // REGISTER MAP
  localparam int ALIASED [8] = '{0, 1, 2, 4, 5, 6, 8, 9};

  task automatic read_thread_registers(int t);
    for (int w = 0; w < 3; w++) check_read(control_addr(t, w));
    for (int w = 0; w < 3; w++) check_read(control_addr(t, 4 + w));
    check_read(control_addr(t, 8));
    check_read(control_addr(t, 9));
    for (int w = 0; w < 24; w++) check_read(control_addr(t, 'h10 + w));
  endtask

  task automatic read_top_registers();
    check_read(ENABLE_ADDR);
    check_read(ROUTE_ADDR);
    check_read(STATUS_ADDR);
  endtask

  function automatic bit [11:0] unmapped_addr();
    int t = rng.below(8);
    case (rng.below(6))
      0: return counter_addr(t, COUNTERS + rng.below(256 - COUNTERS));
      1: return control_addr(t, rng.chance(50) ? 3 : 7);
      2: return control_addr(t, 'h0a + rng.below(6));
      3: return control_addr(t, 'h28 + rng.below('hf0 - 'h28));
      4: begin
        t = 1 + rng.below(7);
        return control_addr(t, 'hf0 + rng.below(16));
      end
      default: return control_addr(0, 'hf3 + rng.below(13));
    endcase
  endfunction

  task automatic test_regs();
    profile_busy();
    read_top_registers();
    for (int t = 0; t < 8; t++) begin
      int w = rng.below(24);
      for (int k = 0; k < 10; k++) if (k != 3 && k != 7) check_read(control_addr(t, k));
      check_read(control_addr(t, 'h10 + (t == 0 ? 6 : w)));
    end
    read_thread_registers(7);
    set_enable(8'h5a);

    // write and read back, with bits that name no counter, in every thread;
    // the interrupt enables are then written inverted and read again, so that
    // every bit is seen to take both values, and the last write before that
    // read carries the enables' first value on the bus
    for (int t = 0; t < 8; t++) begin
      bit [63:0] enables [3];
      for (int w = 0; w < 3; w++) begin
        enables[w] = rng.next();
        wr(control_addr(t, 4 + w), enables[w]);
      end
      for (int w = 0; w < 24; w++)
        if (t == 3 || w == 0 || (w >= 5 && w <= 7) || w >= 15) wr(control_addr(t, 'h10 + w), rng.next());
      wr(control_addr(t, 9), rng.next() & 64'h017f_ffff_ffff_ffff);
      wr(control_addr(t, 0), rng.next());
      wr(control_addr(t, 8), 64'h3);
      read_thread_registers(t);
      for (int w = 0; w < 3; w++) wr(control_addr(t, 4 + w), ~enables[w]);
      wr(control_addr(t, 8), enables[0]);
      for (int w = 0; w < 3; w++) check_read(control_addr(t, 4 + w));
      // a second read shows that a read leaves the enables alone
      for (int w = 0; w < 3; w++) check_read(control_addr(t, 4 + w));
    end
    set_route(24'(rng.next()));
    read_top_registers();

    // unmapped addresses read 0 and ignore writes
    for (int k = 0; k < 40; k++) begin
      bit [11:0] addr = unmapped_addr();
      check_read(addr);
      wr(addr, rng.next());
      check_read(addr);
      if (addr[11] == 0) check_read(counter_addr(int'(addr[10:8]), int'(addr[6:0])));
      else if (addr[7:0] < 8'h30) check_read(control_addr(int'(addr[10:8]), int'(addr[7:0]) - 1));
    end
    read_thread_registers(3);
    read_top_registers();

    // offsets that differ from a register's in bit 6 or bit 7 are unmapped
    for (int t = 0; t < 8; t++) begin
      foreach (ALIASED[k]) begin
        wr(control_addr(t, 'h40 | ALIASED[k]), rng.next());
        wr(control_addr(t, 'h80 | ALIASED[k]), rng.next());
      end
      read_thread_registers(t);
    end

    // counter preset and read back, enabled and disabled threads
    for (int k = 0; k < 30; k++) begin
      int t = rng.below(8);
      int i = rng.below(COUNTERS);
      write_counter(t, i, rng.next());
      check_read(counter_addr(t, i));
      if (rng.chance(30)) set_enable(8'(rng.next()));
    end
    for (int t = 0; t < 8; t++) wr(control_addr(t, 4), 64'h0);
    for (int t = 0; t < 8; t++) wr(control_addr(t, 5), 64'h0);
    set_route(ROUTE_RESET);
    read_top_registers();
  endtask

  // RESETS
  // A transfer starts and a reset of minimum length is asserted offset core
  // periods after reg_req rises, so that every phase of the handshake is hit.
  // A sweep runs over 13 reg_clk periods of core cycles, and must outlast
  // the longest transfer seen.
  function automatic int transfer_span();
    return int'(13.0 * reg_period / period);
  endfunction

  function automatic void check_sweep(string what, int last);
    if (longint'(last) < transfer_cycles_max)
      mismatch($sformatf("test error: %s ends %0d core cycles after reg_req rises, a transfer lasts %0d", what, last,
                         transfer_cycles_max));
  endfunction

  task automatic reset_in_transfer(bit core, bit reg_side, int offset, bit keep,
                                   bit write, bit [11:0] addr, bit [63:0] wdata);
    bit [63:0] data;
    bit acked;
    fork
      transfer(write, addr, wdata, MAY_DROP | (keep ? KEEP : 0), data, acked);
      begin
        @(req_rose);
        #((offset + 0.35) * period);
        if (verbose) $display("RESET %s%s at offset %0d, pin cycle %0d, time %0.4f, last E0 %0d", core ? "core" : "",
                              reg_side ? " register" : "", offset, cyc, $realtime, last_e0);
        pulse_reset(core, reg_side);
      end
    join
  endtask

  // some state worth losing: counts, flags, enables and selections
  task automatic random_state();
    int t;
    profile_busy();
    t = rng.below(8);
    map_events(t, 1, rng.below(64), 64);
    set_enable(8'(rng.next()) | 8'h01);
    set_irqen(0, 0, 1'b1);
    preset(0, 0, 0);
    t = rng.below(8);
    set_evsel(t, FIRST_EVENT + t * 9, 1'b1, rng.below(64));
    t = rng.below(8);
    wr(control_addr(t, 4), rng.next());
    set_route(24'(rng.next()));
    repeat (3) random_read(8'hff);
  endtask

  task automatic after_core_reset();
    bit [63:0] data;
    int t = rng.below(8);
    rd_loose(counter_addr(t, rng.below(COUNTERS)), data);
    random_read(8'hff);
    t = rng.below(8);
    check_read(control_addr(t, rng.below(3)));
    t = rng.below(8);
    check_read(control_addr(t, 4 + rng.below(3)));
    t = rng.below(8);
    check_read(control_addr(t, 'h16 + rng.below(10)));
    read_top_registers();
  endtask

  task automatic test_core_reset();
    // mid-traffic, flags set and irq high
    random_state();
    set_irqen(3, 51, 1'b1);
    preset(3, CYCLE_COUNTER, 4);
    cycles(FLAG_INTERVAL + 10);
    off_edge();
    pulse_reset(1, 0);
    after_core_reset();

    // threads disabled and flags set, then a core reset
    random_state();
    set_irqen(5, 51, 1'b1);
    set_enable(8'hff);
    wrap_in_flag(5, CYCLE_COUNTER);
    wrap_in_flag(0, 0);
    set_enable(8'h00);
    cycles(400);
    off_edge();
    pulse_reset(1, 0);
    after_core_reset();
    for (int t = 0; t < 8; t++) begin
      check_read(counter_addr(t, CYCLE_COUNTER));
      check_read(control_addr(t, 0));
    end

    // every phase of a transfer
    profile_busy();
    for (int offset = 0; offset < transfer_span(); offset += 1) begin
      bit write = offset % 3 == 1;
      int t = rng.below(8);
      int w = rng.below(24);
      int i = rng.below(COUNTERS);
      bit [11:0] addr = offset % 4 == 3 ? control_addr(t, 'h10 + w) : counter_addr(t, i);
      if (offset % 8 == 0) begin
        set_enable(8'hff);
        map_events(rng.below(8), 1, 0, 64);
      end
      reset_in_transfer(1, 0, offset, offset % 5 == 2, write, addr, rng.next() & 64'h0000_7fff_ffff_ffff);
      after_core_reset();
    end
    check_sweep("the core reset sweep", transfer_span() - 1);

    // a reset held through two transfer attempts and released while reg_req is high
    fork
      begin
        bit [63:0] data;
        bit acked;
        #(7.5 * reg_period);
        transfer(1'b0, ROUTE_ADDR, '0, LOOSE | KEEP | MAY_DROP, data, acked);
      end
      begin
        off_edge();
        pulse_reset_for(1, 0, 15.0 * reg_period);
      end
    join
    after_core_reset();
  endtask

  task automatic test_reg_reset();
    bit [63:0] data;
    profile_dense(8'hf7);
    map_all_threads(1, 0, 8);
    set_enable(8'hf7);
    set_irqen(1, 51, 1'b1);
    wrap_in_flag(1, CYCLE_COUNTER);

    // mid-traffic: counting and flags carry on
    off_edge();
    pulse_reset(0, 1);
    rd_loose(counter_addr(2, CYCLE_COUNTER), data);
    repeat (6) random_read(8'hff);
    check_read(control_addr(1, 0));

    // every phase of a transfer; writes go to the disabled thread 3
    for (int offset = 0; offset < transfer_span(); offset += 1) begin
      bit write = offset % 2 == 1;
      int i = rng.below(COUNTERS);
      int t = rng.below(8);
      bit [11:0] addr = write ? counter_addr(3, i) : counter_addr(t, i);
      reset_in_transfer(0, 1, offset, !write && offset % 4 == 2, write, addr, {16'h0, random_count()});
      rd_loose(addr, data);
      random_read(8'hff);
    end
    check_sweep("the register reset sweep", transfer_span() - 1);

    // a read in flight at the reset, then another counter of the same thread
    write_counter(3, 10, 64'h1111);
    write_counter(3, 90, 64'h2222);
    for (int offset = 0; offset < transfer_span() - 8; offset += 3) begin
      reset_in_transfer(0, 1, offset, 0, 1'b0, counter_addr(3, 10), '0);
      rd_loose(counter_addr(3, 90), data);
      rd_loose(counter_addr(3, 10), data);
    end

    // a register reset while the memory initialization holds an access
    for (int k = 0; k < 6; k++) begin
      off_edge();
      pulse_reset(1, 0);
      fork
        begin
          bit acked;
          transfer(1'b0, k % 2 == 1 ? STATUS_ADDR : counter_addr(k, 3), '0, LOOSE | MAY_DROP | (k == 4 ? KEEP : 0), data, acked);
        end
        begin
          #((10.0 + 9.0 * k) * period);
          pulse_reset(0, 1);
        end
      join
      rd_loose(counter_addr(k, CYCLE_COUNTER), data);
      check_read(STATUS_ADDR);
    end
    profile_dense(8'hff);
    map_all_threads(1, 0, 8);
    set_enable(8'hff);
    repeat (8) random_read(8'hff);
  endtask

  task automatic both_resets(int order, real gap);
    if (gap >= reset_length()) gap = 0.5 * reset_length();
    off_edge();
    case (order)
      0: pulse_reset(1, 1);
      1: begin
        assert_reset(1, 0);
        #(gap);
        assert_reset(0, 1);
        #(reset_length() - gap);
        release_reset(1, 0);
        #(gap);
        release_reset(0, 1);
      end
      2: begin
        assert_reset(0, 1);
        #(gap);
        assert_reset(1, 0);
        #(reset_length() - gap);
        release_reset(0, 1);
        #(gap);
        release_reset(1, 0);
      end
      default: begin
        pulse_reset(0, 1);
        #(gap);
        pulse_reset(1, 0);
      end
    endcase
  endtask

  task automatic test_both_reset();
    for (int k = 0; k < 12; k++) begin
      random_state();
      both_resets(k % 4, (1 + rng.below(10)) * period);
      after_core_reset();
    end
    profile_busy();
    for (int offset = 0; offset < transfer_span(); offset += 2) begin
      int t;
      int i;
      set_enable(8'(rng.next()));
      t = rng.below(8);
      i = rng.below(COUNTERS);
      reset_in_transfer(1, 1, offset, offset % 6 == 4, offset % 3 == 0, counter_addr(t, i), rng.next());
      after_core_reset();
    end
    check_sweep("the sweep of both resets", transfer_span() - 2);
  endtask

  // RANDOM MIX
  task automatic test_random();
    profile_busy();
    map_all_threads(5, 3, 64);
    set_enable(8'hff);
    repeat (240) begin
      int t = rng.below(8);
      int i = rng.below(COUNTERS);
      case (rng.below(16))
        0, 1, 2, 3: check_read(counter_addr(t, i));
        4: begin
          bit [63:0] data;
          rd_loose(counter_addr(t, i), data);
        end
        5: write_counter(t, i, random_word());
        6: set_enable(8'(rng.next()) | 8'h81);
        7: begin
          int e = FIRST_EVENT + rng.below(76);
          bit enable = rng.chance(85);
          set_evsel(t, e, enable, rng.below(64));
        end
        8: begin
          set_irqen(t, i, 1'b1);
          preset(t, i, rng.below(40));
        end
        9: clear_ovf(t, i);
        10: if (rng.chance(30)) set_route(24'(rng.next())); else check_read(ROUTE_ADDR);
        11: check_read(control_addr(t, rng.below(10)));
        12: check_read(control_addr(t, 'h10 + rng.below(24)));
        13: if (rng.chance(20)) inject_case(t, i, one_bit(rng.below(55)), 0);
            else check_read(control_addr(t, 8));
        14: begin
          profile_busy();
          if (rng.chance(50)) profile_dense(8'(rng.next()) | 8'h10);
          occ_style = rng.below(3);
        end
        default: if (rng.chance(15)) begin
          reset_in_transfer(0, 1, rng.below(transfer_span() - 4), 0, 1'b0, counter_addr(t, i), '0);
          check_read(counter_addr(t, CYCLE_COUNTER));
        end else check_read(control_addr(t, 0));
      endcase
    end
    for (int t = 0; t < 8; t++) check_read(control_addr(t, 0));
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "race": test_race();
      "holder": test_holder();
      "enable": test_enable();
      "overflow": test_overflow();
      "ecc": test_ecc();
      "regs": test_regs();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "both_reset": test_both_reset();
      "random": test_random();
      "irq_enable": test_irq_enable();
      "flag_bound": test_flag_bound();
      default: mismatch($sformatf("unknown test %s", name));
    endcase
  endtask

  // A run may list tests, as in +test=overflow,irq_enable. Each test after
  // the first starts from both resets.
  task automatic restart_run();
    cycles(200);
    overrides.delete();
    traffic = TRAFFIC_HOLD;
    hold_pins = '0;
    occ_style = 0;
    off_edge();
    pulse_reset(1, 1);
    check_read(STATUS_ADDR);
  endtask

  task automatic run_tests(string names);
    int from = 0;
    for (int k = 0; k <= names.len(); k++)
      if (k == names.len() || names[k] == ",") begin
        if (from > 0) restart_run();
        run_test(names.substr(from, k - 1));
        from = k + 1;
      end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout_ns=%f", timeout_ns));
    verbose = $test$plusargs("verbose");
    reset_short = $test$plusargs("reset_short");
    model = new();
    rng = new(seed);
    for (int t = 0; t < 8; t++)
      for (int k = 0; k < 6; k++) occ_now[t][k] = 6'(rng.below(20));
    #0;
    start_run();
    run_tests(test_name);
    cycles(200);
    $display("NOTE %s ended at pin cycle %0d", test_name, cyc);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %s", test_name, first_error);
    $finish;
  end

  initial begin
    #(timeout_ns * 1.0);
    $display("BENCH FAIL %s: watchdog at %0.1f ns", test_name, $realtime);
    $finish;
  end

endmodule
