package mbf_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int HISTORY_DEPTH = 12;
  localparam int PERIODS = 2048;
  localparam int BEATS = 8 * PERIODS;
  localparam int PATCHES = 4;
  localparam int ELEMENTS = 16;
  localparam int QUEUE_DEPTH = 16;

  // register map
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] BEATS_IGNORED = 16'h0008;
  localparam logic [15:0] APOD0 = 16'h0010;
  localparam logic [15:0] APOD1 = 16'h0014;
  localparam logic [15:0] PATCH_POS = 16'h0020;
  localparam logic [15:0] SRC_XY = 16'h0040;
  localparam logic [15:0] SRC_Z = 16'h0044;
  localparam logic [15:0] OFFSET = 16'h0080;
  localparam logic [15:0] COEF = 16'h8000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  function automatic void bench_fail(string message);
    /* verilator no_inline_task */
    $display("%0t ns mismatch: %s", $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  function automatic bit address_mapped(logic [15:0] address);
    if (address[1:0] != 2'b00) return 0;
    if (address >= COEF && address < 16'hA000) return 1;
    if (address == CTRL || address == STATUS || address == BEATS_IGNORED) return 1;
    if (address == APOD0 || address == APOD1) return 1;
    if (address >= PATCH_POS && address < PATCH_POS + 16) return 1;
    if (address >= SRC_XY && address < SRC_XY + 64) return 1;
    if (address >= OFFSET && address < OFFSET + 16) return 1;
    return 0;
  endfunction

  function automatic logic signed [9:0] sample_value(int unsigned emission, int unsigned depth,
                                                     int unsigned patch, int unsigned element);
    logic [31:0] hash;
    hash = (depth * 37 + element * 101 + patch * 211 + emission * 17) * 32'h9E3779B1;
    return hash[25:16];
  endfunction

  function automatic longint unsigned isqrt(longint unsigned value);
    longint unsigned root = 0;
    longint unsigned one = 64'h1 << 62;
    while (one > value) one = one >> 2;
    while (one != 0) begin
      if (value >= root + one) begin
        value = value - (root + one);
        root = (root >> 1) + one;
      end else begin
        root = root >> 1;
      end
      one = one >> 2;
    end
    return root;
  endfunction

  function automatic logic [10:0] patch_offset(logic [31:0] position, logic [31:0] source_xy,
                                               logic [15:0] source_z);
    longint dx;
    longint dy;
    longint dz;
    longint unsigned root;
    dx = longint'($signed(position[15:0])) - longint'($signed(source_xy[15:0]));
    dy = longint'($signed(position[31:16])) - longint'($signed(source_xy[31:16]));
    dz = longint'($signed(source_z));
    root = isqrt(longint'(dx * dx + dy * dy + dz * dz)) >> 4;
    return root > 2047 ? 11'd2047 : root[10:0];
  endfunction

  function automatic int interpolate(int newer, int older, int fraction);
    return newer + (((older - newer) * fraction) >>> 3);
  endfunction

  // xorshift generator, so runs repeat whatever the simulator seeds
  class mbf_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h2545F491;
      if (state == 0) state = 1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int permille);
      return (next() % 1000) < permille;
    endfunction
  endclass

  class mbf_model;

    // frame state
    bit frame_active;
    int expected_index;
    int frame_last;
    bit busy;

    // emission copied at the trigger
    bit first;
    bit last;
    bit [10:0] offset [PATCHES];
    bit [7:0] weight [PATCHES][2];
    bit [24:0] delay [PATCHES][ELEMENTS][2];
    bit [23:0] step [PATCHES][ELEMENTS][2];
    bit [15:0] accel [PATCHES][ELEMENTS][2];

    // datapath state
    bit signed [9:0] history [PATCHES][ELEMENTS][PERIODS];
    int depth;
    bit range_seen;
    bit [15:0] bank [PATCHES][PERIODS][2];
    bit [31:0] words [$];
    int emissions;

    function new();
      frame_active = 0;
      expected_index = 0;
      frame_last = 0;
      busy = 0;
      depth = 0;
      range_seen = 0;
      emissions = 0;
    endfunction

    // trigger acceptance, with flagged set for a trigger ignored while armed
    function bit trigger(int trigger_index, bit armed, int last_index, bit in_reset, output bit flagged);
      flagged = 0;
      if (in_reset) return 0;
      if (!armed) begin
        frame_active = 0;
        return 0;
      end
      if (busy || (trigger_index != 0 && !(frame_active && trigger_index == expected_index))) begin
        frame_active = 0;
        flagged = 1;
        return 0;
      end
      if (trigger_index == 0) frame_last = last_index;
      first = (trigger_index == 0);
      last = (trigger_index == frame_last);
      expected_index = trigger_index + 1;
      frame_active = !last;
      busy = 1;
      depth = 0;
      emissions++;
      return 1;
    endfunction

    function void disarm();
      frame_active = 0;
    endfunction

    function void core_reset();
      frame_active = 0;
      busy = 0;
      words.delete();
    endfunction

    function void end_window();
      busy = 0;
    endfunction

    function void load_weights(bit [31:0] apod0, bit [31:0] apod1);
      bit [63:0] weights;
      weights = {apod1, apod0};
      for (int p = 0; p < PATCHES; p++)
        for (int s = 0; s < 2; s++)
          weight[p][s] = weights[16 * p + 8 * s +: 8];
    endfunction

    function void load_offset(int patch, bit [31:0] position, bit [31:0] source_xy, bit [15:0] source_z);
      offset[patch] = patch_offset(position, source_xy, source_z);
    endfunction

    // number = 32p + 2i + s
    function void load_coefficient(int number, bit [63:0] word);
      int p;
      int e;
      int s;
      p = number / 32;
      e = (number % 32) / 2;
      s = number % 2;
      delay[p][e][s] = {1'b0, word[23:0]};
      step[p][e][s] = word[47:24];
      accel[p][e][s] = word[63:48];
    endfunction

    function void set_sample(int patch, int element, bit signed [9:0] value);
      history[patch][element][depth] = value;
    endfunction

    function int aged(int patch, int element, int age);
      return depth - age >= 0 ? int'(history[patch][element][depth - age]) : 0;
    endfunction

    function int patch_sum(int p, int s);
      int sum;
      int k;
      int f;
      bit [24:0] d;
      sum = 0;
      for (int e = 0; e < ELEMENTS; e++) begin
        d = delay[p][e][s];
        if (d[24]) begin
          k = 0;
          f = 0;
          range_seen = 1;
        end else begin
          k = int'(d[23:20]);
          f = int'(d[19:17]);
          if (k > HISTORY_DEPTH - 2) begin
            k = HISTORY_DEPTH - 2;
            range_seen = 1;
          end
        end
        sum += interpolate(aged(p, e, k), aged(p, e, k + 1), f);
        delay[p][e][s] = d + {step[p][e][s][23], step[p][e][s]};
        step[p][e][s] = step[p][e][s] + {{8{accel[p][e][s][15]}}, accel[p][e][s]};
      end
      return (sum * int'(weight[p][s]) + 512) >>> 10;
    endfunction

    function void compound(int p, int s, int result);
      int address;
      int word;
      bit [15:0] stored;
      bit [15:0] value;
      address = depth + int'(offset[p]);
      word = address % PERIODS;
      stored = first ? 16'h0 : bank[p][word][s];
      value = stored + (address >= PERIODS ? 16'h0 : 16'(result));
      if (last) begin
        words.push_back({2'b00, 2'(p), 1'(s), 11'(word), value});
        bank[p][word][s] = 16'h0;
      end else begin
        bank[p][word][s] = value;
      end
    endfunction

    // called once the period's eight beats are in
    function void end_period();
      for (int p = 0; p < PATCHES; p++)
        for (int s = 0; s < 2; s++)
          compound(p, s, patch_sum(p, s));
      depth++;
    endfunction

  endclass

  // request slots between the bench's tasks and the AXI master, one transaction of each direction at a time
  class mbf_bus;
    static bit write_lock = 0;
    static bit read_lock = 0;
    static bit write_request = 0;
    static logic [15:0] write_address = '0;
    static logic [31:0] write_data = '0;
    static logic [3:0] write_strobes = '0;
    static bit write_immediate = 0;
    static logic [1:0] write_response = '0;
    static bit write_aborted = 0;
    static bit write_answered = 0;
    static bit read_request = 0;
    static logic [15:0] read_address = '0;
    static bit read_immediate = 0;
    static logic [31:0] read_data = '0;
    static logic [1:0] read_response = '0;
    static bit read_aborted = 0;

    // handshake variations for the slave
    static int write_order = 0;
    static int write_lag = 0;
    static int response_hold = 0;

    static task write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                      input bit immediate, output logic [1:0] response, output bit aborted);
      while (write_lock) @(write_lock);
      write_lock = 1;
      write_address = address;
      write_data = data;
      write_strobes = strobes;
      write_immediate = immediate;
      write_request = 1;
      while (write_request) @(write_request);
      response = write_response;
      aborted = write_aborted;
      write_lock = 0;
    endtask

    static task read(input logic [15:0] address, input bit immediate, output logic [31:0] data,
                     output logic [1:0] response, output bit aborted);
      while (read_lock) @(read_lock);
      read_lock = 1;
      read_address = address;
      read_immediate = immediate;
      read_request = 1;
      while (read_request) @(read_request);
      data = read_data;
      response = read_response;
      aborted = read_aborted;
      read_lock = 0;
    endtask

    static task idle();
      while (read_lock || write_lock) @(read_lock or write_lock);
    endtask
  endclass

  class mbf_registers;

    mbf_model model;

    bit arm;
    bit [2:0] last_index;
    bit [31:0] ctrl_value;
    bit [31:0] apod [2];
    bit [31:0] position [PATCHES];
    bit [31:0] source_xy [8];
    bit [15:0] source_z [8];
    bit [63:0] coef [1024];
    bit coef_known [1024];
    bit [63:0] coef_other [1024];
    bit [1:0] coef_either [1024];
    bit [10:0] offset_value [PATCHES];

    // a drop that an edge before a core reset acted may have passed on, and the drops taken that way since the count
    // was cleared, for the drop count of release 1.1 at 0x000C
    bit drop_either;
    bit overflow_either;
    int drops_taken;

    // expected status
    bit expect_overflow;
    bit expect_trig_ignored;
    int expect_ignored;

    function new(mbf_model handle);
      model = handle;
      coef = '{default: 0};
      coef_known = '{default: 0};
      coef_other = '{default: 0};
      coef_either = '{default: 0};
      offset_value = '{default: 0};
      arm = 0;
      reset();
    endfunction

    // register reset, which the coefficient memory survives
    function void reset();
      if (arm) model.disarm();
      arm = 0;
      last_index = 3'd7;
      ctrl_value = 32'h0000_0070;
      apod = '{default: 0};
      position = '{default: 0};
      source_xy = '{default: 0};
      source_z = '{default: 0};
      drop_either = 0;
      overflow_either = 0;
      drops_taken = 0;
      expect_overflow = 0;
      expect_trig_ignored = 0;
      expect_ignored = 0;
      model.range_seen = 0;
    endfunction

    function void window_drop();
      drop_either = 1;
      overflow_either = 1;
    endfunction

    function bit [31:0] merge(bit [31:0] old, bit [31:0] data, bit [3:0] strobes);
      bit [31:0] mask;
      mask = {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
      return (old & ~mask) | (data & mask);
    endfunction

    function void update(logic [15:0] address, bit [31:0] data, bit [3:0] strobes);
      int word;
      int half;
      if (address == 16'h000C) begin
        drop_either = 0;
        drops_taken = 0;
      end
      if (!address_mapped(address)) return;
      if (address >= COEF) begin
        word = int'((address - COEF) >> 3);
        half = int'(address[2]);
        coef[word][32 * half +: 32] = merge(coef[word][32 * half +: 32], data, strobes);
        return;
      end
      if (address == CTRL) begin
        ctrl_value = merge(ctrl_value, data, strobes);
        if (arm && !ctrl_value[0]) model.disarm();
        arm = ctrl_value[0];
        last_index = ctrl_value[6:4];
      end else if (address == STATUS) begin
        if (strobes[0] && data[0]) begin
          expect_overflow = 0;
          overflow_either = 0;
        end
        if (strobes[0] && data[1]) expect_trig_ignored = 0;
        if (strobes[0] && data[2]) model.range_seen = 0;
      end else if (address == BEATS_IGNORED) begin
        expect_ignored = 0;
      end else if (address == APOD0 || address == APOD1) begin
        apod[address[2]] = merge(apod[address[2]], data, strobes);
      end else if (address >= PATCH_POS && address < PATCH_POS + 16) begin
        position[address[3:2]] = merge(position[address[3:2]], data, strobes);
      end else if (address >= SRC_XY && address < SRC_XY + 64) begin
        if (address[2]) source_z[address[5:3]] = 16'(merge({16'h0, source_z[address[5:3]]}, data, strobes));
        else source_xy[address[5:3]] = merge(source_xy[address[5:3]], data, strobes);
      end
    endfunction

    // the fields a read is compared on
    function bit [31:0] mask(logic [15:0] address);
      if (address == CTRL) return 32'h0000_0071;
      if (address == BEATS_IGNORED) return 32'h0000_FFFF;
      if (address >= OFFSET && address < OFFSET + 16) return 32'h0000_07FF;
      if (address >= SRC_XY && address < SRC_XY + 64 && address[2]) return 32'h0000_FFFF;
      return 32'hFFFF_FFFF;
    endfunction

    function bit [31:0] value(logic [15:0] address);
      if (!address_mapped(address)) return 32'h0;
      if (address >= COEF) return coef[10'((address - COEF) >> 3)][32 * address[2] +: 32];
      if (address == CTRL) return ctrl_value;
      if (address == BEATS_IGNORED) return expect_ignored > 32'hFFFF ? 32'hFFFF : 32'(expect_ignored);
      if (address == APOD0 || address == APOD1) return apod[address[2]];
      if (address >= PATCH_POS && address < PATCH_POS + 16) return position[address[3:2]];
      if (address >= SRC_XY && address < SRC_XY + 64)
        return address[2] ? {16'h0, source_z[address[5:3]]} : source_xy[address[5:3]];
      if (address >= OFFSET && address < OFFSET + 16) return 32'(offset_value[address[3:2]]);
      return 32'h0;
    endfunction

    function void finish_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobes, logic [1:0] response,
                               bit aborted);
      if (aborted) bench_fail($sformatf("write %h was cut off by a register reset", address));
      if (response !== (address_mapped(address) ? OKAY : SLVERR))
        bench_fail($sformatf("write %h: response %b", address, response));
      update(address, data, strobes);
    endfunction

    function void finish_read(logic [15:0] address, logic [31:0] data, logic [1:0] response, bit aborted);
      if (aborted) bench_fail($sformatf("read %h was cut off by a register reset", address));
      if (response !== (address_mapped(address) ? OKAY : SLVERR))
        bench_fail($sformatf("read %h: response %b", address, response));
      if (!address_mapped(address) && data !== 32'h0)
        bench_fail($sformatf("read of unmapped %h returned %h", address, data));
    endfunction

    // the drop count may hold one drop more after a core reset, which it then keeps
    function void compare(logic [15:0] address, logic [31:0] data);
      bit [31:0] expected;
      bit either;
      expected = value(address);
      either = 0;
      if (address == 16'h000C && address_mapped(address)) begin
        expected = expected + 32'(drops_taken) > 32'hFFFF ? 32'hFFFF : expected + 32'(drops_taken);
        either = drop_either && expected < 32'hFFFF;
        drop_either = 0;
        if (either && data === expected + 1) begin
          drops_taken++;
          expected++;
        end
      end
      if ((data & mask(address)) !== (expected & mask(address)))
        bench_fail($sformatf("register %h reads %h, expected %h%s (mask %h)", address, data, expected,
                             either ? $sformatf(" or %h", expected + 1) : "", mask(address)));
    endfunction

    function void compare_status(logic [31:0] data, int window, int setup, bit in_reset, bit quiet);
      if (overflow_either && data[0] === 1'b1) expect_overflow = 1;
      overflow_either = 0;
      if (data[0] !== expect_overflow) bench_fail($sformatf("STATUS.overflow is %b", data[0]));
      if (data[1] !== expect_trig_ignored) bench_fail($sformatf("STATUS.trig_ignored is %b", data[1]));
      if (quiet && data[2] !== model.range_seen)
        bench_fail($sformatf("STATUS.range is %b, the model gives %b", data[2], model.range_seen));
      if (!quiet && data[2] && !model.range_seen) bench_fail("STATUS.range is set without an out-of-range read");
      if (data[8] !== arm) bench_fail($sformatf("STATUS.armed is %b", data[8]));
      if (window >= 0 && data[9] !== window[0]) bench_fail($sformatf("STATUS window bit is %b", data[9]));
      if (setup >= 0 && data[10] !== setup[0]) bench_fail($sformatf("STATUS setup bit is %b", data[10]));
      if (data[11] !== in_reset) bench_fail($sformatf("STATUS core reset bit is %b", data[11]));
    endfunction

    // copies the configuration into the model at an accepted trigger and returns a missing word, or -1
    function int start_emission(int index);
      model.load_weights(apod[0], apod[1]);
      for (int p = 0; p < PATCHES; p++) begin
        model.load_offset(p, position[p], source_xy[index], source_z[index]);
        offset_value[p] = model.offset[p];
      end
      for (int number = 0; number < 128; number++) begin
        if (!coef_known[128 * index + number]) return 128 * index + number;
        model.load_coefficient(number, coef[128 * index + number]);
      end
      return -1;
    endfunction

  endclass

endpackage
