package pmu_model_pkg;

  // SIZES AND RULES
  localparam int THREADS = 8;
  localparam int COUNTERS = 96;
  localparam int BANK_WORDS = COUNTERS / 2;  // two banks, counters spread evenly
  localparam int STAGES = 3;
  localparam int LANES = 8;
  localparam int CHANNELS = 16;
  localparam int STRUCTURES = 6;
  localparam int CODES = 64;
  localparam int CYCLE_COUNTER = 51;
  localparam int FIRST_EVENT = 52;
  localparam int EVENT_COUNTERS = COUNTERS - FIRST_EVENT;
  // A wrap in pin cycle W loads its flag register at edge W + 116 at the latest. A read at E0 sees
  // the flag register as of edge E0 + 1, so the last read that may miss the flag has E0 = W + 114.
  localparam int TRACE_DEPTH = 4;       // input stage to accumulator
  localparam int TAKE_INTERVAL = 110;   // longest interval between two takes of a counter
  localparam int TAKE_TO_FLAG = 2;      // sum register, then flag register
  localparam int FLAG_INTERVAL = TRACE_DEPTH + TAKE_INTERVAL + TAKE_TO_FLAG - 2;
  localparam int READ_SETTLE = 8;       // a read has set its flag by E0 + 8
  localparam int IRQ_LAG = 3;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
  localparam bit [47:0] COUNT_MASK = 48'hffff_ffff_ffff;
  localparam bit [23:0] ROUTE_RESET = 24'hfac688;
  localparam bit [63:0] INJECT_BITS = 64'h817f_ffff_ffff_ffff;

  // Pin values of one core cycle, packed as on the ports, stages in the order
  // dispatch, issue, retire.
  typedef struct packed {
    bit [23:0]  slot_valid;     // 8s + j
    bit [71:0]  slot_thread;    // 24s + 3j
    bit [191:0] slot_status;    // 64s + 8j
    bit [15:0]  event_valid;
    bit [47:0]  event_thread;
    bit [95:0]  event_code;
    bit [287:0] occ_level;
  } pin_cycle_t;

  typedef enum int {KIND_COUNTER, KIND_THREAD, KIND_TOP, KIND_UNMAPPED} access_kind_e;
  typedef enum int {REG_NONE, REG_OVF, REG_IRQEN, REG_ECC_STATUS, REG_ECC_INJECT,
                    REG_EVSEL, REG_ENABLE, REG_ROUTE, REG_STATUS} register_e;
  typedef enum bit [1:0] {FLAG_CLEAR, FLAG_SET, FLAG_PENDING, FLAG_EITHER} flag_e;

  // PSEUDO-RANDOM SOURCE
  // Kept here rather than in the simulator so that every simulator sees the
  // same stimulus for a seed.
  class pmu_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ seed;
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // REGISTER ACCESS
  class pmu_access;
    int id;
    bit write;
    bit [11:0] addr;
    bit [63:0] wdata;
    access_kind_e kind;
    register_e register;
    int thread;
    int index;          // counter, or register word
    longint e0;         // sampling pin cycle, or its earliest value
    bit exact;
    bit maybe;          // a register reset may have dropped it
    bit applied;
    longint trace_start;
    bit [47:0] trace[$];
    bit [47:0] trace_alt[$];
    bit trace_has_alt[$];

    function new(int id, bit write, bit [11:0] addr, bit [63:0] wdata);
      this.id = id;
      this.write = write;
      this.addr = addr;
      this.wdata = wdata;
      decode();
    endfunction

    function void decode();
      int offset;
      thread = int'(addr[10:8]);
      offset = int'(addr[7:0]);
      register = REG_NONE;
      index = 0;
      kind = KIND_UNMAPPED;
      if (!addr[11]) begin
        if (offset < COUNTERS) begin
          kind = KIND_COUNTER;
          index = offset;
        end
      end else if (offset <= 2) begin
        kind = KIND_THREAD; register = REG_OVF; index = offset;
      end else if (offset >= 4 && offset <= 6) begin
        kind = KIND_THREAD; register = REG_IRQEN; index = offset - 4;
      end else if (offset == 8) begin
        kind = KIND_THREAD; register = REG_ECC_STATUS;
      end else if (offset == 9) begin
        kind = KIND_THREAD; register = REG_ECC_INJECT;
      end else if (offset >= 'h10 && offset <= 'h27) begin
        kind = KIND_THREAD; register = REG_EVSEL; index = offset - 'h10;
      end else if (thread == 0 && offset == 'hf0) begin
        kind = KIND_TOP; register = REG_ENABLE;
      end else if (thread == 0 && offset == 'hf1) begin
        kind = KIND_TOP; register = REG_ROUTE;
      end else if (thread == 0 && offset == 'hf2) begin
        kind = KIND_TOP; register = REG_STATUS;
      end
    endfunction

    function string describe();
      string what;
      case (kind)
        KIND_COUNTER:  what = $sformatf("counter %0d of thread %0d", index, thread);
        KIND_THREAD:   what = $sformatf("%s[%0d] of thread %0d", register.name(), index, thread);
        KIND_TOP:      what = register.name();
        default:       what = "unmapped";
      endcase
      return $sformatf("%s 0x%03h (%s)", write ? "write" : "read", addr, what);
    endfunction
  endclass

  // A transfer asked of the register port master
  class pmu_request;
    bit write;
    bit [11:0] addr;
    bit [63:0] wdata;
    int options;
    bit [63:0] rdata;
    bit acked;
    bit done;
    longint aim_e0;     // E0 to reach, or 0

    function new(bit write, bit [11:0] addr, bit [63:0] wdata, int options);
      this.write = write;
      this.addr = addr;
      this.wdata = wdata;
      this.options = options;
    endfunction
  endclass

  // REFERENCE MODEL
  class pmu_model;

    // counts and their second candidate after an access that a reset may have dropped
    bit [47:0] count [THREADS][COUNTERS];
    bit [47:0] alt_count [THREADS][COUNTERS];
    bit alt_valid [THREADS][COUNTERS];

    // ENABLE in force, and values waiting for their pin cycle
    bit [7:0] enable;
    bit [7:0] enable_written;
    longint enable_at[$];
    bit [7:0] enable_value[$];

    // EVSEL and the counters that each code feeds
    bit [6:0] evsel [THREADS][COUNTERS];
    byte code_list [THREADS][CODES][EVENT_COUNTERS];
    int code_size [THREADS][CODES];

    // flags and interrupts
    flag_e ovf [THREADS][COUNTERS];
    longint ovf_due [THREADS][COUNTERS];
    int ovf_live [THREADS];
    bit ovf_clearing [THREADS][COUNTERS];
    bit irqen [THREADS][COUNTERS];
    bit [23:0] route;
    bit [23:0] route_before;
    bit route_unsure;
    bit thread_unsure [THREADS];
    int unsure_from [THREADS];

    // memory protection
    flag_e ecc_flag [THREADS][2];
    longint ecc_due [THREADS][2];
    int ecc_error [THREADS][COUNTERS];
    bit [63:0] ecc_inject [THREADS];

    // accesses between their start and their end
    pmu_access active[$];

    // interrupt envelope per pin cycle: lines that may be 1, lines that may be 0
    bit [7:0] may_high [8];
    bit [7:0] may_low [8];
    longint last_cycle;

    // totals per pin cycle, for the slot balance checks
    longint counted_slots [STAGES];
    longint counted_events;

    function new();
      reset_core();
    endfunction

    // RESET
    function void reset_core();
      for (int t = 0; t < THREADS; t++) begin
        for (int i = 0; i < COUNTERS; i++) begin
          count[t][i] = 0;
          alt_valid[t][i] = 0;
          evsel[t][i] = 0;
          ovf[t][i] = FLAG_CLEAR;
          ovf_due[t][i] = NEVER;
          ovf_clearing[t][i] = 0;
          irqen[t][i] = 0;
          ecc_error[t][i] = 0;
        end
        for (int c = 0; c < CODES; c++) code_size[t][c] = 0;
        ovf_live[t] = 0;
        thread_unsure[t] = 0;
        ecc_flag[t][0] = FLAG_CLEAR;
        ecc_flag[t][1] = FLAG_CLEAR;
        ecc_due[t][0] = NEVER;
        ecc_due[t][1] = NEVER;
        ecc_inject[t] = 0;
      end
      enable = 0;
      enable_written = 0;
      enable_at.delete();
      enable_value.delete();
      route = ROUTE_RESET;
      route_before = ROUTE_RESET;
      route_unsure = 0;
      active.delete();
      for (int s = 0; s < STAGES; s++) counted_slots[s] = 0;
      counted_events = 0;
      for (int k = 0; k < 8; k++) begin
        may_high[k] = 8'h00;
        may_low[k] = 8'hff;
      end
    endfunction

    // HOLDER RULE AND SLOT CATEGORIES
    static function int category(bit valid, bit [7:0] status);
      if (valid && !status[7]) return 0;
      return 1 + int'(status[3:0]);
    endfunction

    static function int holder(pin_cycle_t pins, int k, int own);
      int best = 0;
      int who = own;
      for (int t = 0; t < THREADS; t++) begin
        int level = int'(pins.occ_level[36*t + 6*k +: 6]);
        if (level > best) begin
          best = level;
          who = t;
        end
      end
      return who;
    endfunction

    static function int charged_thread(pin_cycle_t pins, int s, int j);
      int own = int'(pins.slot_thread[24*s + 3*j +: 3]);
      int cat = category(pins.slot_valid[8*s + j], pins.slot_status[64*s + 8*j +: 8]);
      if (cat >= 1 && cat <= 6) return holder(pins, cat - 1, own);
      return own;
    endfunction

    // COUNTING
    function void add(int t, int i, int amount, longint n);
      bit [48:0] sum = {1'b0, count[t][i]} + 49'(amount);
      if (alt_valid[t][i]) alt_count[t][i] = alt_count[t][i] + 48'(amount);
      count[t][i] = sum[47:0];
      if (sum[48]) wrapped(t, i, n);
    endfunction

    function void wrapped(int t, int i, longint n);
      if (ovf[t][i] == FLAG_SET) return;
      if (ovf[t][i] == FLAG_CLEAR) ovf_live[t]++;
      if (ovf_clearing[t][i]) begin
        ovf[t][i] = FLAG_EITHER;
        ovf_due[t][i] = n + longint'(FLAG_INTERVAL);
      end else if (ovf[t][i] == FLAG_PENDING) begin
        if (ovf_due[t][i] > n + longint'(FLAG_INTERVAL)) ovf_due[t][i] = n + longint'(FLAG_INTERVAL);
      end else begin
        ovf[t][i] = FLAG_PENDING;
        ovf_due[t][i] = n + longint'(FLAG_INTERVAL);
      end
    endfunction

    function void rebuild_codes(int t);
      for (int c = 0; c < CODES; c++) code_size[t][c] = 0;
      for (int i = FIRST_EVENT; i < COUNTERS; i++) begin
        if (evsel[t][i][6]) begin
          int c = int'(evsel[t][i][5:0]);
          code_list[t][c][code_size[t][c]] = byte'(i);
          code_size[t][c]++;
        end
      end
    endfunction

    function void count_cycle(pin_cycle_t pins, longint n);
      for (int s = 0; s < STAGES; s++) begin
        for (int j = 0; j < LANES; j++) begin
          int cat = category(pins.slot_valid[8*s + j], pins.slot_status[64*s + 8*j +: 8]);
          int t = charged_thread(pins, s, j);
          if (enable[t]) begin
            add(t, 17*s + cat, 1, n);
            counted_slots[s]++;
          end
        end
      end
      for (int t = 0; t < THREADS; t++)
        if (enable[t]) add(t, CYCLE_COUNTER, 1, n);
      for (int c = 0; c < CHANNELS; c++) begin
        if (pins.event_valid[c]) begin
          int t = int'(pins.event_thread[3*c +: 3]);
          int code = int'(pins.event_code[6*c +: 6]);
          if (enable[t]) begin
            for (int k = 0; k < code_size[t][code]; k++) begin
              add(t, int'(code_list[t][code][k]), 1, n);
              counted_events++;
            end
          end
        end
      end
    endfunction

    // One pin cycle: the ENABLE in force, control writes sampled at E0, the
    // counts, then counter accesses sampled at E0 and the read traces.
    function void step(longint n, pin_cycle_t pins);
      last_cycle = n;
      while (enable_at.size() > 0 && enable_at[0] <= n) begin
        enable = enable_value[0];
        void'(enable_at.pop_front());
        void'(enable_value.pop_front());
      end
      foreach (active[k])
        if (active[k].e0 == n && active[k].kind != KIND_COUNTER) sample_control(active[k], n);
      count_cycle(pins, n);
      foreach (active[k])
        if (active[k].e0 == n && active[k].kind == KIND_COUNTER) sample_counter(active[k], n);
      foreach (active[k]) begin
        pmu_access a = active[k];
        if (a.kind == KIND_COUNTER && !a.write) begin
          a.trace.push_back(count[a.thread][a.index]);
          a.trace_alt.push_back(alt_count[a.thread][a.index]);
          a.trace_has_alt.push_back(alt_valid[a.thread][a.index]);
        end
      end
      settle_flags(n);
      envelope(n);
    endfunction

    function void settle_flags(longint n);
      for (int t = 0; t < THREADS; t++) begin
        if (ovf_live[t] > 0)
          for (int i = 0; i < COUNTERS; i++)
            if (ovf[t][i] == FLAG_PENDING && ovf_due[t][i] < n) ovf[t][i] = FLAG_SET;
        for (int b = 0; b < 2; b++)
          if (ecc_flag[t][b] == FLAG_PENDING && ecc_due[t][b] < n) ecc_flag[t][b] = FLAG_SET;
      end
    endfunction

    // ACCESS START, SAMPLING AND END
    function void start(pmu_access a, longint now);
      a.trace_start = now + 1;
      active.push_back(a);
    endfunction

    // A register reset came before the core domain surely sampled the access.
    function void mark_maybe(pmu_access a);
      a.maybe = 1;
    endfunction

    function void drop(pmu_access a);
      foreach (active[k])
        if (active[k] == a) begin
          active.delete(k);
          break;
        end
    endfunction

    function void sample_control(pmu_access a, longint n);
      int t = a.thread;
      if (!a.write) return;
      a.applied = 1;
      if (a.maybe) begin
        $display("MODEL WARNING control %s may have been dropped by a reset; applied", a.describe());
      end
      if (a.register == REG_OVF || a.register == REG_IRQEN) begin
        unsure_from[t] = interrupt_now(t, n);
        thread_unsure[t] = 1;
      end
      case (a.register)
        REG_OVF: begin
          for (int b = 0; b < 64; b++) begin
            int i = 64*a.index + b;
            if (i < COUNTERS && a.wdata[b]) begin
              clear_ovf(t, i, n);
              ovf_clearing[t][i] = 1;
            end
          end
        end
        REG_IRQEN: begin
          for (int b = 0; b < 64; b++) begin
            int i = 64*a.index + b;
            if (i < COUNTERS) irqen[t][i] = a.wdata[b];
          end
        end
        REG_ECC_STATUS: begin
          for (int b = 0; b < 2; b++)
            if (a.wdata[b]) begin
              if (ecc_flag[t][b] == FLAG_SET ||
                  (ecc_flag[t][b] == FLAG_PENDING && ecc_due[t][b] < n))
                ecc_flag[t][b] = FLAG_CLEAR;
              else if (ecc_flag[t][b] != FLAG_CLEAR)
                ecc_flag[t][b] = FLAG_EITHER;
            end
        end
        REG_ECC_INJECT: ecc_inject[t] = a.wdata & INJECT_BITS;
        REG_EVSEL: begin
          for (int j = 0; j < 8; j++) begin
            int i = 8*a.index + j;
            if (i >= FIRST_EVENT && i < COUNTERS) evsel[t][i] = a.wdata[8*j +: 7];
          end
          rebuild_codes(t);
        end
        REG_ENABLE: begin
          enable_written = a.wdata[7:0];
          enable_at.push_back(n + 2);
          enable_value.push_back(a.wdata[7:0]);
        end
        REG_ROUTE: begin
          route_before = route;
          route = a.wdata[23:0];
          route_unsure = 1;
        end
        default: ;
      endcase
    endfunction

    function void clear_ovf(int t, int i, longint n);
      case (ovf[t][i])
        FLAG_SET: begin
          ovf[t][i] = FLAG_CLEAR;
          ovf_live[t]--;
        end
        FLAG_PENDING, FLAG_EITHER: begin
          // The set may come on either side of the clear until the flag's due cycle.
          if (ovf_due[t][i] < n) begin
            ovf[t][i] = FLAG_CLEAR;
            ovf_live[t]--;
          end else begin
            ovf[t][i] = FLAG_EITHER;
          end
        end
        default: ;
      endcase
    endfunction

    function void sample_counter(pmu_access a, longint n);
      int t = a.thread;
      int i = a.index;
      a.applied = 1;
      if (!a.write) begin
        if (a.maybe || !a.exact) return;
        if (ovf[t][i] == FLAG_PENDING && ovf_due[t][i] > n + longint'(READ_SETTLE))
          ovf_due[t][i] = n + longint'(READ_SETTLE);
        if (ecc_error[t][i] != 0) begin
          int b = ecc_error[t][i] - 1;
          if (ecc_flag[t][b] != FLAG_SET) begin
            ecc_flag[t][b] = FLAG_PENDING;
            if (ecc_due[t][b] > n + longint'(READ_SETTLE)) ecc_due[t][b] = n + longint'(READ_SETTLE);
          end
          ecc_error[t][i] = 0;
        end
      end else begin
        bit [47:0] data = a.wdata[47:0];
        int bank = i / BANK_WORDS;
        if (ecc_error[t][i] != 0) begin
          // the stored error is overwritten; a fold may or may not have seen it
          int b = ecc_error[t][i] - 1;
          if (ecc_flag[t][b] != FLAG_SET) begin
            ecc_flag[t][b] = FLAG_EITHER;
          end
          ecc_error[t][i] = 0;
        end
        if (!a.maybe && ecc_inject[t][63] && int'(ecc_inject[t][56]) == bank) begin
          bit [54:0] mask = ecc_inject[t][54:0];
          int flips = $countones(mask);
          if (flips == 1) begin
            ecc_error[t][i] = 1;
          end else if (flips == 2) begin
            ecc_error[t][i] = 2;
            data = data ^ mask[47:0];
          end else if (flips > 2) begin
            $display("MODEL WARNING %0d inverted bits are outside the specification", flips);
          end
          if (ecc_error[t][i] != 0) begin
            int b = ecc_error[t][i] - 1;
            if (ecc_flag[t][b] != FLAG_SET) begin
              ecc_flag[t][b] = FLAG_PENDING;
              ecc_due[t][b] = NEVER;
            end
          end
          ecc_inject[t][63] = 0;
        end
        if (a.maybe) begin
          alt_count[t][i] = data;
          alt_valid[t][i] = 1;
        end else begin
          count[t][i] = data;
          alt_valid[t][i] = 0;
        end
      end
    endfunction

    function void settle_write(pmu_access a);
      if (a.register == REG_OVF || a.register == REG_IRQEN) thread_unsure[a.thread] = 0;
      if (a.register == REG_OVF)
        for (int i = 0; i < COUNTERS; i++) ovf_clearing[a.thread][i] = 0;
      if (a.register == REG_ROUTE) route_unsure = 0;
    endfunction

    // An access that ends without reg_ack, after any effect inside has landed.
    function void abandon(pmu_access a);
      drop(a);
      if (a.write) settle_write(a);
    endfunction

    // Compare a read result; returns an empty string when it is legal.
    // latest_e0 is the last pin cycle that the reg_ack edge allows as E0 of
    // a counter access whose E0 is not exact.
    function string finish(pmu_access a, bit [63:0] rdata, longint latest_e0);
      string error = "";
      drop(a);
      if (a.write) begin
        if (rdata != 0) error = $sformatf("%s returned 0x%016h, expected 0 after a write", a.describe(), rdata);
        settle_write(a);
        return error;
      end
      case (a.kind)
        KIND_COUNTER: error = finish_counter(a, rdata, latest_e0);
        KIND_UNMAPPED: if (rdata != 0) error = $sformatf("%s returned 0x%016h, expected 0", a.describe(), rdata);
        default: error = finish_register(a, rdata);
      endcase
      return error;
    endfunction

    function string finish_counter(pmu_access a, bit [63:0] rdata, longint latest_e0);
      int first = int'(a.e0 - a.trace_start);
      int last = first;
      int t = a.thread;
      int i = a.index;
      string around = "";
      if (!a.exact) last = int'(latest_e0 - a.trace_start);
      if (last >= a.trace.size()) last = a.trace.size() - 1;
      if (last < first) last = first;
      if (first < 0 || first >= a.trace.size())
        return $sformatf("%s: no trace for pin cycle %0d", a.describe(), a.e0);
      if (rdata[63:48] == 0) begin
        for (int k = first; k <= last; k++) begin
          if (rdata[47:0] == a.trace[k]) begin
            if (alt_valid[t][i]) alt_valid[t][i] = 0;
            return "";
          end
          if (a.trace_has_alt[k] && rdata[47:0] == a.trace_alt[k]) begin
            count[t][i] = alt_count[t][i];
            alt_valid[t][i] = 0;
            return "";
          end
        end
      end
      for (int k = first - 3; k <= first + 3; k++)
        if (k >= 0 && k < a.trace.size())
          around = {around, $sformatf(" E0%s%0d:%0d", k < first ? "-" : "+",
                                      k < first ? first - k : k - first, a.trace[k])};
      if (a.exact)
        return $sformatf("%s at E0 = pin cycle %0d returned %0d (0x%016h), expected %0d; model around E0:%s",
                         a.describe(), a.e0, rdata[47:0], rdata, a.trace[first], around);
      return $sformatf("%s with E0 in pin cycles %0d..%0d returned %0d (0x%016h), expected %0d..%0d; model around the earliest E0:%s",
                       a.describe(), a.e0, a.trace_start + longint'(last), rdata[47:0], rdata,
                       a.trace[first], a.trace[last], around);
    endfunction

    // Flags are compared bit by bit: a pending or unknown flag may read either way.
    function string finish_register(pmu_access a, bit [63:0] rdata);
      bit [63:0] expect_value = 0;
      bit [63:0] dont_care = 0;
      int t = a.thread;
      longint n = last_cycle;
      case (a.register)
        REG_OVF: begin
          for (int b = 0; b < 64; b++) begin
            int i = 64*a.index + b;
            if (i < COUNTERS) begin
              flag_e f = ovf[t][i];
              // A flag that its deadline set after E0 may still read clear.
              if (f == FLAG_SET && ovf_due[t][i] >= a.e0) f = FLAG_PENDING;
              if (f == FLAG_SET) expect_value[b] = 1;
              else if (f == FLAG_PENDING || f == FLAG_EITHER) begin
                dont_care[b] = 1;
                if (rdata[b]) begin
                  ovf[t][i] = FLAG_SET;
                  if (ovf_due[t][i] >= a.e0) ovf_due[t][i] = a.e0 - 1;
                end else if (f == FLAG_PENDING && ovf_due[t][i] < a.e0) begin
                  dont_care[b] = 0;
                end else if (f == FLAG_EITHER && ovf_due[t][i] < a.e0) begin
                  ovf[t][i] = FLAG_CLEAR;
                  ovf_live[t]--;
                end
              end
            end
          end
        end
        REG_IRQEN:
          for (int b = 0; b < 64; b++)
            if (64*a.index + b < COUNTERS) expect_value[b] = irqen[t][64*a.index + b];
        REG_ECC_STATUS:
          for (int b = 0; b < 2; b++) begin
            flag_e f = ecc_flag[t][b];
            if (f == FLAG_SET) expect_value[b] = 1;
            else if (f != FLAG_CLEAR) begin
              dont_care[b] = 1;
              if (rdata[b]) ecc_flag[t][b] = FLAG_SET;
              else if (f == FLAG_PENDING && ecc_due[t][b] < a.e0) dont_care[b] = 0;
            end
          end
        REG_ECC_INJECT: expect_value = ecc_inject[t];
        REG_EVSEL:
          for (int j = 0; j < 8; j++) begin
            int i = 8*a.index + j;
            if (i >= FIRST_EVENT && i < COUNTERS) expect_value[8*j +: 8] = {1'b0, evsel[t][i]};
          end
        REG_ENABLE: expect_value = {56'h0, enable_written};
        REG_ROUTE: expect_value = {40'h0, route};
        REG_STATUS: expect_value = 64'h1;
        default: ;
      endcase
      if (((rdata ^ expect_value) & ~dont_care) != 0)
        return $sformatf("%s returned 0x%016h, expected 0x%016h (don't-care bits 0x%016h)",
                         a.describe(), rdata, expect_value, dont_care);
      return "";
    endfunction

    // INTERRUPTS
    // Interrupt of thread t as 0, 1 or 2 (either). While an OVF or IRQEN
    // write is in flight, both the old and the new value are legal.
    function int thread_interrupt(int t, longint n);
      int level = interrupt_now(t, n);
      if (thread_unsure[t] && level != unsure_from[t]) return 2;
      return level;
    endfunction

    function int interrupt_now(int t, longint n);
      int result = 0;
      if (ovf_live[t] == 0) return 0;
      for (int i = 0; i < COUNTERS; i++) begin
        if (irqen[t][i]) begin
          flag_e f = ovf[t][i];
          if (f == FLAG_SET || (f == FLAG_PENDING && ovf_due[t][i] < n)) return 1;
          else if (f != FLAG_CLEAR) result = 2;
        end
      end
      return result;
    endfunction

    function void envelope(longint n);
      int level [THREADS];
      bit [7:0] high = 0;
      bit [7:0] low = 0;
      for (int t = 0; t < THREADS; t++) level[t] = thread_interrupt(t, n);
      for (int variant = 0; variant < (route_unsure ? 2 : 1); variant++) begin
        bit [23:0] lines = variant == 0 ? route : route_before;
        for (int l = 0; l < 8; l++) begin
          int value = 0;
          for (int t = 0; t < THREADS; t++)
            if (int'(lines[3*t +: 3]) == l && level[t] > value) value = level[t];
          if (value != 0) high[l] = 1;
          if (value != 1) low[l] = 1;
        end
      end
      may_high[int'(n % 8)] = high;
      may_low[int'(n % 8)] = low;
    endfunction

    // irq as driven after core edge n; returns the lines in error.
    function bit [7:0] irq_error(longint n, bit [7:0] irq);
      bit [7:0] high = 0;
      bit [7:0] low = 0;
      for (longint m = n - longint'(IRQ_LAG); m <= n; m++) begin
        high |= may_high[int'(m % 8)];
        low |= may_low[int'(m % 8)];
      end
      return (irq & ~high) | (~irq & ~low);
    endfunction

    // Enabled flags behind line l, for mismatch messages.
    function string line_flags(int l, longint n);
      string text = "";
      for (int t = 0; t < THREADS; t++)
        if (int'(route[3*t +: 3]) == l || (route_unsure && int'(route_before[3*t +: 3]) == l))
          for (int i = 0; i < COUNTERS; i++)
            if (irqen[t][i] && ovf[t][i] != FLAG_CLEAR)
              text = {text, $sformatf(" thread %0d counter %0d %s due %0d", t, i, ovf[t][i].name(), ovf_due[t][i])};
      return text == "" ? " none" : text;
    endfunction

    // REGISTER WORDS FOR THE BENCH
    function bit [63:0] evsel_word(int t, int w);
      bit [63:0] word = 0;
      for (int j = 0; j < 8; j++) begin
        int i = 8*w + j;
        if (i >= FIRST_EVENT && i < COUNTERS) word[8*j +: 8] = {1'b0, evsel[t][i]};
      end
      return word;
    endfunction

    function bit [63:0] irqen_word(int t, int w);
      bit [63:0] word = 0;
      for (int b = 0; b < 64; b++)
        if (64*w + b < COUNTERS) word[b] = irqen[t][64*w + b];
      return word;
    endfunction

    function bit [7:0] enable_latest();
      return enable_written;
    endfunction

    // The ECC flag of an injected error must be set by cycle due (background update).
    function void ecc_deadline(int t, int b, longint due);
      if (ecc_flag[t][b] == FLAG_PENDING && ecc_due[t][b] > due) ecc_due[t][b] = due;
    endfunction

    function flag_e ovf_state(int t, int i);
      return ovf[t][i];
    endfunction
  endclass

endpackage
