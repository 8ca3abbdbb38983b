// Korora-EXC top-level testbench

module korora_tb;

  import korora_tb_model::*;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_ENCODED = 12'h00C;
  localparam logic [11:0] ADDRESS_RAW = 12'h010;
  localparam logic [11:0] ADDRESS_DECODED = 12'h014;
  localparam logic [11:0] ADDRESS_ERRORS = 12'h018;
  localparam logic [11:0] ADDRESS_CLEAR = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h4B584331;
  localparam int MAX_LINES = 65536;
  localparam int STEADY_BLOCKS = 16;
  localparam int BLOCK_CYCLES = 256;

  // Pins

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  logic [511:0] net_in_data = '0;
  logic net_in_valid = 0;
  logic net_in_last = 0;
  wire net_in_ready;
  wire [511:0] net_out_data;
  wire net_out_valid;
  wire net_out_last;
  logic net_out_ready = 0;

  logic [511:0] mem_in_data = '0;
  logic mem_in_valid = 0;
  logic mem_in_last = 0;
  wire mem_in_ready;
  wire [511:0] mem_out_data;
  wire mem_out_valid;
  wire mem_out_last;
  logic mem_out_ready = 0;

  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  wire [35:0] scan_out;

  korora_exc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .test_mode     (1'b0),
    .net_in_data   (net_in_data),
    .net_in_valid  (net_in_valid),
    .net_in_last   (net_in_last),
    .net_in_ready  (net_in_ready),
    .net_out_data  (net_out_data),
    .net_out_valid (net_out_valid),
    .net_out_last  (net_out_last),
    .net_out_ready (net_out_ready),
    .mem_in_data   (mem_in_data),
    .mem_in_valid  (mem_in_valid),
    .mem_in_last   (mem_in_last),
    .mem_in_ready  (mem_in_ready),
    .mem_out_data  (mem_out_data),
    .mem_out_valid (mem_out_valid),
    .mem_out_last  (mem_out_last),
    .mem_out_ready (mem_out_ready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_in       (36'b0),
    .scan_out      (scan_out)
  );

  // Checks live in classes because Verilator inlines a module's functions
  // at every call, which made the bench take minutes to compile.

  typedef class stream;

  // The calling process runs on after $finish in Verilator, so once the
  // run has failed the report stays silent to keep BENCH FAIL last.
  class bench_report;
    int errors = 0;
    int limit = 1;
    bit stopped = 0;
    longint cycle = 0;
    stream streams [$];

    function void error(string message);
      if (stopped) return;
      errors++;
      $display("ERROR %0.3f ns (clk cycle %0d): %s", $realtime, cycle, message);
      if (errors < limit) return;
      foreach (streams[n]) $display("%s", streams[n].state());
      $display("BENCH FAIL");
      stopped = 1;
      $finish;
    endfunction

    function void note(string message);
      if (!stopped) $display("[%0.1f ns] %s", $realtime, message);
    endfunction

    function void say(string line);
      if (!stopped) $display("%s", line);
    endfunction

    // A missed rate is raised at the end of the run, so that the checks
    // after it still run
    string misses [$];

    function void miss(string message);
      note(message);
      misses.push_back(message);
    endfunction
  endclass

  // One direction: the units offered to its input and the blocks expected on its output

  class stream;
    bench_report report;
    string input_name;
    string output_name;
    bit to_memory;

    logic [515:0] file_lines [0:MAX_LINES-1];
    logic [31:0] file_counts [0:1];

    logic [512:0] source_beat [$];
    int source_start [$];
    int source_length [$];
    logic [512:0] expect_beat [$];
    int expect_start [$];
    int expect_length [$];
    int kind [$];
    string label [$];

    int schedule [$];
    int send_index = 0;
    int send_beat = 0;
    bit running = 0;
    int valid_percent = 100;
    bit valid = 0;
    logic [512:0] beat = '0;
    int pending [$];
    real finish_time = 0;
    int beats_in = 0;

    // Slot starts. A unit's slot starts in the cycle in which its first
    // beat leaves the pin register, the first cycle after that beat's
    // transfer with ready high.
    bit first_held = 0;
    longint slot_cycle [$];
    real slot_ns [$];

    int ready_percent = 100;
    bit ready = 0;
    longint stall_start [$];
    longint stall_end [$];
    int receive_beat = 0;
    int blocks_out = 0;
    real completion [$];
    longint completion_cycle [$];
    bit held = 0;
    logic [512:0] held_beat = '0;
    bit capture = 0;
    logic [512:0] captured [$];

    // Register model, cleared with the counters
    int counted = 0;
    int counted_raw = 0;
    int counted_malformed = 0;
    bit malformed_seen = 0;

    function new(bench_report report, string input_name, string output_name, bit to_memory);
      this.report = report;
      this.input_name = input_name;
      this.output_name = output_name;
      this.to_memory = to_memory;
    endfunction

    function int units();
      return source_start.size();
    endfunction

    function bit sent_all();
      return send_index >= schedule.size();
    endfunction

    function bit drained();
      return sent_all() && pending.size() == 0 && receive_beat == 0;
    endfunction

    function string state();
      return $sformatf("%s sent %0d of %0d units (beat %0d, valid %0d), %s has %0d blocks pending (beat %0d), %0d blocks out",
                       input_name, send_index, schedule.size(), send_beat, valid, output_name, pending.size(),
                       receive_beat, blocks_out);
    endfunction

    function void clear_counters();
      counted = 0;
      counted_raw = 0;
      counted_malformed = 0;
      malformed_seen = 0;
    endfunction

    // Vectors

    function bit file_exists(string path);
      int handle = $fopen(path, "r");
      if (handle == 0) return 0;
      $fclose(handle);
      return 1;
    endfunction

    function bit read_lines(string path, int count);
      if (!file_exists(path)) begin
        report.error($sformatf("cannot open %s", path));
        return 0;
      end
      if (count < 1 || count > MAX_LINES) begin
        report.error($sformatf("%s has %0d lines, the bench holds 1 to %0d", path, count, MAX_LINES));
        return 0;
      end
      $readmemh(path, file_lines, 0, count - 1);
      return 1;
    endfunction

    // Loads NAME_in, NAME_out and NAME_len. Input units end at a beat with
    // last, and each gives one expected output block. A looped set swaps
    // the files of an encode set, so its mem_out blocks go in on mem_in.
    function void load(string folder, string name, block_model model, bit looped = 0);
      string prefix = {folder, "/", name};
      string source_file = looped ? "_out.hex" : "_in.hex";
      string expect_file = looped ? "_in.hex" : "_out.hex";
      int in_count;
      int out_count;
      int first_unit = units();
      int start;
      int units_in = 0;
      int blocks_expected = 0;

      if (!file_exists({prefix, "_len.hex"})) begin
        report.error($sformatf("cannot open %s_len.hex", prefix));
        return;
      end
      $readmemh({prefix, "_len.hex"}, file_counts);
      in_count = file_counts[looped];
      out_count = file_counts[!looped];

      if (!read_lines({prefix, source_file}, in_count)) return;
      start = source_beat.size();
      for (int line = 0; line < in_count; line++) begin
        source_beat.push_back(file_lines[line][512:0]);
        if (file_lines[line][512]) begin
          source_start.push_back(start);
          source_length.push_back(source_beat.size() - start);
          label.push_back($sformatf("%s%s %0d", looped ? "loop of " : "", name, units_in));
          start = source_beat.size();
          units_in++;
        end
      end
      if (start != source_beat.size()) report.error($sformatf("%s%s does not end with last", name, source_file));

      if (!read_lines({prefix, expect_file}, out_count)) return;
      start = expect_beat.size();
      for (int line = 0; line < out_count; line++) begin
        expect_beat.push_back(file_lines[line][512:0]);
        if (file_lines[line][512]) begin
          expect_start.push_back(start);
          expect_length.push_back(expect_beat.size() - start);
          start = expect_beat.size();
          blocks_expected++;
        end
      end
      if (start != expect_beat.size()) report.error($sformatf("%s%s does not end with last", name, expect_file));
      if (blocks_expected != units_in)
        report.error($sformatf("%s has %0d input blocks and %0d output blocks", name, units_in, blocks_expected));

      for (int unit = first_unit; unit < units(); unit++) begin
        kind.push_back(KIND_CODED);
        check_unit(unit, model);
      end
      report.note($sformatf("%s: %0d blocks", name, units_in));
    endfunction

    // Holds every loaded block to the block format, so that the vectors and
    // the bench agree before the design is judged
    function void check_unit(int unit, block_model model);
      int length = source_length[unit];
      int start = source_start[unit];
      int first = expect_start[unit];

      if (to_memory) begin
        if (length != 256) begin
          report.error($sformatf("%s: a net_in block is 256 beats, this one %0d", label[unit], length));
          return;
        end
        for (int b = 0; b < 256; b++) model.plain[b] = source_beat[start + b][511:0];
        model.encode();
        kind[unit] = model.kind;
        if (expect_length[unit] != model.coded_length) begin
          report.error($sformatf("%s: the vectors give %0d mem_out beats, the block format %0d", label[unit],
                                 expect_length[unit], model.coded_length));
          return;
        end
        for (int b = 0; b < model.coded_length; b++)
          if (expect_beat[first + b][511:0] !== model.coded[b]) begin
            report.error($sformatf("%s: vector beat %0d differs from the block format, %s", label[unit], b,
                                   difference(unit, b, {b == model.coded_length - 1, model.coded[b]},
                                              expect_beat[first + b])));
            return;
          end
        return;
      end

      model.coded_length = length;
      for (int b = 0; b < 256; b++) model.coded[b] = (b < length) ? source_beat[start + b][511:0] : '0;
      model.decode();
      kind[unit] = model.kind;
      if (expect_length[unit] != 256) begin
        report.error($sformatf("%s: a net_out block is 256 beats, the vectors give %0d", label[unit],
                               expect_length[unit]));
        return;
      end
      if (model.kind == KIND_DAMAGED) return;
      for (int b = 0; b < 256; b++)
        if (expect_beat[first + b][511:0] !== model.plain[b]) begin
          report.error($sformatf("%s: vector beat %0d differs from the block format, %s", label[unit], b,
                                 difference(unit, b, {b == 255, model.plain[b]}, expect_beat[first + b])));
          return;
        end
    endfunction

    // Beat comparison

    function string kind_name(int unit);
      case (kind[unit])
        KIND_CODED: return "coded";
        KIND_RAW: return "raw";
        KIND_MALFORMED: return "malformed";
        default: return "damaged";
      endcase
    endfunction

    // Names the first field in which two beats differ
    function string difference(int unit, int beat, logic [512:0] expected, logic [512:0] seen);
      int position = 0;
      int word;
      int byte_index;
      int symbol;
      while (position < 512 && expected[position] === seen[position]) position++;
      if (position == 512) return $sformatf("last expected %b seen %b", expected[512], seen[512]);
      word = position / 64;

      if (!to_memory)
        return $sformatf("field %0d value %0d expected 0x%h seen 0x%h", word, position / 16,
                         expected[16 * (position / 16) +: 16], seen[16 * (position / 16) +: 16]);

      if (kind[unit] == KIND_RAW)
        return $sformatf("raw slice %0d (staging word %0d) expected 0x%h seen 0x%h", word, 255 - beat,
                         expected[64 * word +: 64], seen[64 * word +: 64]);

      if (beat == 0) begin
        if (position < 8) return $sformatf("header format expected 0x%h seen 0x%h", expected[7:0], seen[7:0]);
        if (position < 16) return $sformatf("header M expected %0d seen %0d", expected[15:8], seen[15:8]);
        if (position >= 304)
          return $sformatf("header bit %0d expected %b seen %b", position, expected[position], seen[position]);
        symbol = (position - 16) / 9;
        return $sformatf("header f(%0d) expected %0d seen %0d", symbol, expected[16 + 9 * symbol +: 9],
                         seen[16 + 9 * symbol +: 9]);
      end

      if (beat == expect_length[unit] - 1) begin
        byte_index = (position % 64) / 8;
        return $sformatf("trailer slice %0d lane %0d group %s expected %0d seen %0d", word, byte_index % 4,
                         (byte_index / 4) ? "B" : "A", expected[8 * (position / 8) +: 8], seen[8 * (position / 8) +: 8]);
      end

      return $sformatf("slice %0d stream word %0d expected 0x%h seen 0x%h", word, beat - 1, expected[64 * word +: 64],
                       seen[64 * word +: 64]);
    endfunction

    // Source

    // Returns 1 when the beat completed a unit
    function bit accept();
      int unit = schedule[send_index];
      if (send_beat == 0) first_held = 1;
      beats_in++;
      send_beat++;
      valid = 0;
      if (send_beat == source_length[unit]) begin
        pending.push_back(unit);
        if (kind[unit] == KIND_MALFORMED) begin
          counted_malformed++;
          malformed_seen = 1;
        end
        send_index++;
        send_beat = 0;
        if (sent_all()) finish_time = $realtime;
        return 1;
      end
      return 0;
    endfunction

    function void pass_on(logic in_ready, longint cycle);
      if (!first_held || in_ready !== 1'b1) return;
      first_held = 0;
      slot_cycle.push_back(cycle);
      slot_ns.push_back($realtime);
    endfunction

    function void present();
      int unit;
      if (valid || !running || sent_all()) return;
      if ($urandom_range(99) >= valid_percent) return;
      unit = schedule[send_index];
      valid = 1;
      beat = source_beat[source_start[unit] + send_beat];
    endfunction

    // Sink: returns 1 when a beat transferred

    function bit take(logic out_valid, logic last, logic [511:0] data);
      logic [512:0] seen = {last, data};
      logic [512:0] expected;
      int unit;

      if (held) begin
        if (out_valid !== 1'b1) report.error($sformatf("%s_valid fell before its beat transferred", output_name));
        else if (seen !== held_beat) report.error($sformatf("%s beat changed before it transferred", output_name));
      end
      held = (out_valid === 1'b1) && !ready;
      held_beat = seen;

      if (!(out_valid === 1'b1 && ready)) return 0;
      if (capture) captured.push_back(seen);
      if (pending.size() == 0) begin
        report.error($sformatf("%s beat with no block outstanding (block %0d beat %0d)", output_name, blocks_out,
                               receive_beat));
        return 1;
      end

      unit = pending[0];
      if (receive_beat >= expect_length[unit]) begin
        report.error($sformatf("%s block %0d (%s) runs past %0d beats", output_name, blocks_out, label[unit],
                               expect_length[unit]));
        return 1;
      end
      expected = expect_beat[expect_start[unit] + receive_beat];
      if ((kind[unit] == KIND_DAMAGED) ? (seen[512] !== expected[512]) : (seen !== expected))
        report.error($sformatf("%s block %0d (%s, %s) beat %0d of %0d: %s", output_name, blocks_out, label[unit],
                               kind_name(unit), receive_beat, expect_length[unit],
                               difference(unit, receive_beat, expected, seen)));

      receive_beat++;
      if (last === 1'b1) begin
        void'(pending.pop_front());
        receive_beat = 0;
        blocks_out++;
        completion.push_back($realtime);
        completion_cycle.push_back(report.cycle);
        counted++;
        if (kind[unit] == KIND_RAW) counted_raw++;
      end
      return 1;
    endfunction

    function void choose_ready(longint cycle);
      bit stalled = 0;
      for (int n = stall_start.size() - 1; n >= 0; n--) begin
        if (stall_end[n] <= cycle) begin
          stall_start.delete(n);
          stall_end.delete(n);
        end
        else if (cycle >= stall_start[n]) stalled = 1;
      end
      ready = !stalled && $urandom_range(99) < ready_percent;
    endfunction

    function void add_stall(longint start, longint length);
      stall_start.push_back(start);
      stall_end.push_back(start + length);
    endfunction

    // Core reset: nothing is in flight afterwards, and the source offers
    // its cut unit again from its first beat
    function void flush();
      pending.delete();
      receive_beat = 0;
      held = 0;
      send_beat = 0;
      valid = 0;
      first_held = 0;
      clear_counters();
    endfunction

    // Adds a damaged copy of a coded unit and returns its number. Damage 0
    // gives every symbol f = 8, so each lane takes 5 bits a step and the
    // stream runs out long before its 256 steps. Damage 1 clears slice 0's
    // data words, so that slice starts at P = 0, and damage 2 clears every
    // slice's. Damage 3 gives symbol 0 all 256 states, so every word takes
    // its 32 raw bits alone and a long stream stops far above P = 0.
    function int add_damaged(int unit, block_model model, int damage);
      int start = source_beat.size();
      for (int b = 0; b < source_length[unit]; b++) source_beat.push_back(source_beat[source_start[unit] + b]);
      if (damage == 0)
        for (int s = 0; s < 32; s++) source_beat[start][16 + 9 * s +: 9] = 9'd8;
      else if (damage == 3)
        for (int s = 0; s < 32; s++) source_beat[start][16 + 9 * s +: 9] = (s == 0) ? 9'd256 : 9'd0;
      else
        for (int b = 1; b < source_length[unit] - 1; b++)
          if (damage == 1) source_beat[start + b][63:0] = '0;
          else source_beat[start + b] = {source_beat[start + b][512], 512'b0};
      return add_zero_block(start, $sformatf("damaged %s", label[unit]), model, KIND_DAMAGED,
                            "decodes cleanly in the block format");
    endfunction

    // Adds the first beats of a mem_in unit, with last on the final one,
    // as a malformed unit and returns its number
    function int add_short(int unit, int length, block_model model);
      int start = source_beat.size();
      for (int b = 0; b < length; b++) source_beat.push_back({b == length - 1, source_beat[source_start[unit] + b][511:0]});
      return add_zero_block(start, $sformatf("%0d beats of %s", length, label[unit]), model, KIND_MALFORMED,
                            "is not a malformed block");
    endfunction

    // Makes the source beats from start on a unit whose net_out block is
    // all zeros, and returns its number
    function int add_zero_block(int start, string name, block_model model, int expected_kind, string otherwise);
      int copy = units();
      source_start.push_back(start);
      source_length.push_back(source_beat.size() - start);
      label.push_back(name);
      expect_start.push_back(expect_beat.size());
      expect_length.push_back(256);
      for (int b = 0; b < 256; b++) expect_beat.push_back({b == 255, 512'b0});
      kind.push_back(KIND_CODED);
      check_unit(copy, model);
      if (kind[copy] != expected_kind) report.error($sformatf("%s %s", name, otherwise));
      return copy;
    endfunction

    // Adds the block in model.plain as a unit of this stream, coded by the
    // block format, and returns its number
    function int add_block(block_model model, string name);
      int unit;
      model.encode();
      source_start.push_back(source_beat.size());
      expect_start.push_back(expect_beat.size());
      if (to_memory) begin
        for (int b = 0; b < 256; b++) source_beat.push_back({b == 255, model.plain[b]});
        for (int b = 0; b < model.coded_length; b++) expect_beat.push_back({b == model.coded_length - 1, model.coded[b]});
        source_length.push_back(256);
        expect_length.push_back(model.coded_length);
      end
      else begin
        for (int b = 0; b < model.coded_length; b++) source_beat.push_back({b == model.coded_length - 1, model.coded[b]});
        for (int b = 0; b < 256; b++) expect_beat.push_back({b == 255, model.plain[b]});
        source_length.push_back(model.coded_length);
        expect_length.push_back(256);
      end
      label.push_back(name);
      kind.push_back(model.kind);
      unit = units() - 1;
      check_unit(unit, model);
      return unit;
    endfunction
  endclass

  bench_report report = new;
  stream encode = new(report, "net_in", "mem_out", 1);
  stream decode = new(report, "mem_in", "net_out", 0);
  block_model model = new;

  initial begin
    report.streams.push_back(encode);
    report.streams.push_back(decode);
  end

  // Run settings

  string test_name = "workload";
  string case_folder = "tests/cases";
  int seed = 1;
  int block_limit = 0;
  real period_ns = 1.111;
  real pclk_period_ns = 10.0;
  real pclk_phase_ns = 3.7;
  real core_reset_ns = 44.0;
  real apb_reset_ns = 40.0;
  longint watchdog_cycles = 400000;

  longint cycle = 0;
  longint activity = 0;

  // Reset windows, counted in edges of each clock
  int core_low_edges = 0;
  int core_high_edges = 1000;
  bit core_low_at_edge = 0;
  bit core_quiet = 0;
  bit core_started = 0;
  int core_resets = 0;
  int apb_low_edges = 0;
  int apb_high_edges = 1000;
  bit apb_low_at_edge = 0;
  bit apb_quiet = 0;

  // Slot starts, seen as an input's ready rising
  bit net_in_ready_before = 0;
  bit mem_in_ready_before = 0;
  int slot_starts = 0;
  bit record_admissions = 0;
  int admission_order [$];
  bit admission_contested [$];
  bit stall_sweep = 0;
  int stall_lengths [13] = '{1, 2, 3, 5, 8, 13, 21, 34, 55, 89, 144, 233, 300};

  function automatic void error(string message);
    report.error(message);
  endfunction

  function automatic void note(string message);
    report.note(message);
  endfunction

  function automatic void load_set(string name, stream s);
    s.load(case_folder, name, model);
  endfunction

  function automatic void load_looped(string name, stream s);
    s.load(case_folder, name, model, 1);
  endfunction

  function automatic int limit(int count);
    return (block_limit > 0 && block_limit < count) ? block_limit : count;
  endfunction

  function automatic void use_units(stream s, int first, int count);
    for (int unit = first; unit < first + count && unit < s.units(); unit++) s.schedule.push_back(unit);
  endfunction

  function automatic void use_random_units(stream s, int first, int count);
    for (int n = 0; n < count; n++) s.schedule.push_back(first + $urandom_range(s.units() - first - 1));
  endfunction

  // Clocks

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    pclk_phase_ns = 2.3 + 0.37 * (seed % 17);
    #(pclk_phase_ns);
    forever begin
      pclk = 1;
      #(pclk_period_ns / 2);
      pclk = 0;
      #(pclk_period_ns / 2);
    end
  end

  // Streams

  function automatic void flush_core();
    core_started = 1;
    core_resets++;
    encode.flush();
    decode.flush();
  endfunction

  // One block arrives in each slot, so the order in which input blocks
  // complete is the order in which the scheduler took them
  function automatic void input_block_done(int from_input);
    if (!record_admissions) return;
    admission_order.push_back(from_input);
    admission_contested.push_back(from_input ? !encode.sent_all() : !decode.sent_all());
  endfunction

  // Slot starts steer the swept output stalls. Over 64 slots the stalls
  // start in every even cycle of the slot, with lengths from the list.
  function automatic void slot_started();
    int phase;
    if (stall_sweep) begin
      phase = (slot_starts * 4) % 256;
      encode.add_stall(cycle + phase, stall_lengths[slot_starts % 13]);
      encode.add_stall(cycle + phase + 130, stall_lengths[(slot_starts + 4) % 13]);
      decode.add_stall(cycle + phase + 2, stall_lengths[(slot_starts + 8) % 13]);
      decode.add_stall(cycle + phase + 128, stall_lengths[(slot_starts + 11) % 13]);
    end
    slot_starts++;
  endfunction

  // Pins change 0.1 ns after the rising edge of clk, and outputs are read
  // at the falling edge, where they hold what the next rising edge sees. No
  // read or write of the bench then shares a time step with a clock edge.

  always @(posedge clk) begin
    cycle++;
    report.cycle = cycle;
    if (cycle > watchdog_cycles) error($sformatf("watchdog: %0d clk cycles", watchdog_cycles));

    core_low_at_edge = !rst_n;
    if (!rst_n) begin
      if (core_high_edges > 0) core_low_edges = 0;
      core_high_edges = 0;
      core_low_edges++;
    end
    else if (core_high_edges < 1000) core_high_edges++;

    #(0.1);
    net_in_valid = encode.valid;
    net_in_data = encode.beat[511:0];
    net_in_last = encode.beat[512];
    mem_in_valid = decode.valid;
    mem_in_data = decode.beat[511:0];
    mem_in_last = decode.beat[512];
    mem_out_ready = encode.ready;
    net_out_ready = decode.ready;
  end

  // The ports are quiet after the third edge of a core reset up to the
  // third edge after it ends
  always @(negedge clk) begin
    bit quiet;
    quiet = core_low_edges >= 3 && (core_low_at_edge || core_high_edges <= 2);
    if (quiet && !core_quiet) flush_core();
    core_quiet = quiet;

    if (core_started && core_quiet) begin
      if (net_in_ready !== 1'b0 || mem_in_ready !== 1'b0)
        error($sformatf("input ready high during core reset (net_in %b, mem_in %b)", net_in_ready, mem_in_ready));
      if (net_out_valid !== 1'b0 || mem_out_valid !== 1'b0)
        error($sformatf("output valid high during core reset (net_out %b, mem_out %b)", net_out_valid, mem_out_valid));
      net_in_ready_before = 0;
      mem_in_ready_before = 0;
    end
    else if (core_started) begin
      if ($isunknown({net_in_ready, mem_in_ready, net_out_valid, mem_out_valid}))
        error($sformatf("unknown handshake pin: net_in_ready %b mem_in_ready %b net_out_valid %b mem_out_valid %b",
                        net_in_ready, mem_in_ready, net_out_valid, mem_out_valid));
      if ((net_in_ready && !net_in_ready_before) || (mem_in_ready && !mem_in_ready_before)) slot_started();
      net_in_ready_before = net_in_ready;
      mem_in_ready_before = mem_in_ready;

      encode.pass_on(net_in_ready, cycle);
      decode.pass_on(mem_in_ready, cycle);
      if (encode.valid && net_in_ready === 1'b1) begin
        if (encode.accept()) input_block_done(0);
        activity++;
      end
      if (decode.valid && mem_in_ready === 1'b1) begin
        if (decode.accept()) input_block_done(1);
        activity++;
      end
      if (encode.take(mem_out_valid, mem_out_last, mem_out_data)) activity++;
      if (decode.take(net_out_valid, net_out_last, net_out_data)) activity++;
    end

    encode.present();
    decode.present();
    encode.choose_ready(cycle);
    decode.choose_ready(cycle);
  end

  // APB

  always @(posedge pclk) begin
    apb_low_at_edge = !presetn;
    if (!presetn) begin
      if (apb_high_edges > 0) apb_low_edges = 0;
      apb_high_edges = 0;
      apb_low_edges++;
    end
    else if (apb_high_edges < 1000) apb_high_edges++;
  end

  always @(negedge pclk) begin
    apb_quiet = apb_low_edges >= 3 && (apb_low_at_edge || apb_high_edges <= 2);
    if (apb_quiet && apb_pready !== 1'b0) error("apb_pready high while the register file is in reset");
  end

  function automatic bit on_pclk_side(logic [11:0] address);
    return address[11:2] == ADDRESS_ID[11:2] || address[11:2] == ADDRESS_CONTROL[11:2];
  endfunction

  function automatic bit is_register(logic [11:0] address);
    return address[11:2] <= ADDRESS_CLEAR[11:2];
  endfunction

  // One access. A reset of the master's own domain ends it, as it would
  // end the access of a master that shares presetn. Pins change 1 ns after
  // the edge, because a task that resumes on an edge can otherwise have its
  // writes seen by the design at that same edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input int cycle_limit, output logic [31:0] read_data, output logic slave_error,
                            output bit aborted);
    int cycles = 0;
    string access = write ? "write" : "read";
    read_data = '0;
    slave_error = 0;
    aborted = 0;

    @(posedge pclk);
    #(1.0);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;

    @(posedge pclk);
    cycles = 1;
    if (!presetn) aborted = 1;
    else begin
      #(1.0);
      apb_penable = 1;
    end

    while (!aborted) begin
      bit ready_seen;
      @(negedge pclk);
      ready_seen = apb_pready === 1'b1;
      if (ready_seen) begin
        read_data = apb_prdata;
        slave_error = apb_pslverr;
      end
      else if (apb_pready !== 1'b0 && presetn) error($sformatf("apb_pready is %b", apb_pready));
      @(posedge pclk);
      cycles++;
      if (!presetn) aborted = 1;
      else if (ready_seen) break;
      if (cycles > 100) begin
        error($sformatf("APB %s of 0x%h did not complete", access, address));
        aborted = 1;
      end
    end

    #(1.0);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    if (!aborted && cycles > cycle_limit)
      error($sformatf("APB %s of 0x%h took %0d pclk cycles, at most %0d allowed", access, address,
                      cycles, cycle_limit));
    if (!aborted && $isunknown({slave_error, read_data}))
      error($sformatf("APB %s of 0x%h returned unknown bits", access, address));
  endtask

  function automatic int normal_limit(logic [11:0] address);
    return on_pclk_side(address) ? 2 : 10;
  endfunction

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic slave_error);
    bit aborted;
    apb_access(0, address, '0, normal_limit(address), data, slave_error, aborted);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic slave_error);
    logic [31:0] ignored;
    bit aborted;
    apb_access(1, address, data, normal_limit(address), ignored, slave_error, aborted);
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic expected_error);
    logic [31:0] data;
    logic slave_error;
    apb_read(address, data, slave_error);
    if (data !== expected || slave_error !== expected_error)
      error($sformatf("read of 0x%h gave 0x%h pslverr %b, expected 0x%h pslverr %b", address, data, slave_error,
                      expected, expected_error));
  endtask

  task automatic check_write(input logic [11:0] address, input logic [31:0] value, input logic expected_error);
    logic slave_error;
    apb_write(address, value, slave_error);
    if (slave_error !== expected_error)
      error($sformatf("write of 0x%h to 0x%h gave pslverr %b, expected %b", value, address, slave_error,
                      expected_error));
  endtask

  task automatic enable_core();
    check_write(ADDRESS_CONTROL, 32'h1, 0);
  endtask

  // STATUS bits that follow CONTROL through a synchronizer settle within a few reads
  task automatic wait_status(input logic [2:0] mask, input logic [2:0] expected, input string what);
    logic [31:0] data;
    logic slave_error;
    for (int attempt = 0; attempt < 8; attempt++) begin
      apb_read(ADDRESS_STATUS, data, slave_error);
      if (slave_error === 1'b0 && (data[2:0] & mask) === expected) return;
    end
    error($sformatf("STATUS reads 0x%h pslverr %b, %s expected", data, slave_error, what));
  endtask

  task automatic check_counters(input string when);
    logic [31:0] data;
    logic slave_error;
    logic [11:0] address [4] = '{ADDRESS_ENCODED, ADDRESS_RAW, ADDRESS_DECODED, ADDRESS_ERRORS};
    int expected [4];
    string name [4] = '{"ENCODED", "RAW", "DECODED", "ERRORS"};
    expected = '{encode.counted, encode.counted_raw, decode.counted, decode.counted_malformed};
    for (int n = 0; n < 4; n++) begin
      apb_read(address[n], data, slave_error);
      if (slave_error !== 1'b0 || data !== expected[n])
        error($sformatf("%s %s reads %0d pslverr %b, expected %0d", when, name[n], data, slave_error, expected[n]));
    end
    note($sformatf("%s: ENCODED %0d RAW %0d DECODED %0d ERRORS %0d", when, encode.counted, encode.counted_raw, decode.counted,
                   decode.counted_malformed));
  endtask

  // Reads STATUS while a block stays in the core the whole time
  task automatic check_busy();
    logic [31:0] data;
    logic slave_error;
    int out_before = encode.blocks_out + decode.blocks_out;
    int pending_before = encode.pending.size() + decode.pending.size();
    apb_read(ADDRESS_STATUS, data, slave_error);
    if (pending_before > 0 && encode.blocks_out + decode.blocks_out < out_before + pending_before
        && (slave_error !== 1'b0 || data[0] !== 1'b1))
      error($sformatf("STATUS reads 0x%h pslverr %b with a block in the core", data, slave_error));
  endtask

  // Resets

  real clk_rise_ns = 0.0;
  real pclk_rise_ns = 0.0;

  always @(posedge clk) clk_rise_ns = $realtime;
  always @(posedge pclk) pclk_rise_ns = $realtime;

  function automatic bit near_edge(real last_ns, real edge_period_ns);
    real phase = $realtime - last_ns;
    return phase < 0.06 || phase > edge_period_ns - 0.06;
  endfunction

  // Reset pins move at least 60 ps away from any rising clock edge, so no
  // edge samples them in the same step
  task automatic clear_of_edges();
    while (near_edge(clk_rise_ns, period_ns) || near_edge(pclk_rise_ns, pclk_period_ns)) #(0.07);
  endtask

  task automatic core_reset_pulse(real low_ns);
    clear_of_edges();
    rst_n = 0;
    #(low_ns);
    clear_of_edges();
    rst_n = 1;
  endtask

  task automatic apb_reset_pulse(real low_ns);
    clear_of_edges();
    presetn = 0;
    #(low_ns);
    clear_of_edges();
    presetn = 1;
  endtask

  // A positive offset asserts presetn after rst_n, a negative one before
  task automatic both_reset_pulse(real offset_ns);
    fork
      begin
        if (offset_ns < 0) #(-offset_ns);
        core_reset_pulse(core_reset_ns);
      end
      begin
        if (offset_ns > 0) #(offset_ns);
        apb_reset_pulse(apb_reset_ns);
      end
    join
  endtask

  // The first access after a core reset may still see the core in reset,
  // so both answers are taken, and either way the counter reads 0.
  task automatic access_after_core_reset();
    logic [31:0] data;
    logic slave_error;
    bit aborted;
    apb_access(0, ADDRESS_ENCODED, '0, 10, data, slave_error, aborted);
    if (!aborted && data !== 32'h0)
      error($sformatf("ENCODED read in the first pclk cycle after core reset gave 0x%h pslverr %b", data, slave_error));
  endtask

  // pready stays low until the register file leaves reset, so this
  // access may take longer than an ID read normally does
  task automatic access_after_apb_reset();
    logic [31:0] data;
    logic slave_error;
    bit aborted;
    apb_access(0, ADDRESS_ID, '0, 10, data, slave_error, aborted);
    if (aborted || data !== ID_VALUE || slave_error !== 1'b0)
      error($sformatf("ID read in the first pclk cycle after APB reset gave 0x%h pslverr %b", data, slave_error));
  endtask

  task automatic mid_cycle(real fraction);
    @(posedge clk);
    #(period_ns * fraction);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Traffic

  task automatic start_traffic(int valid_percent, int ready_percent);
    encode.valid_percent = valid_percent;
    decode.valid_percent = valid_percent;
    encode.ready_percent = ready_percent;
    decode.ready_percent = ready_percent;
    encode.running = 1;
    decode.running = 1;
  endtask

  task automatic wait_drained(input string what, input int idle_limit = 6000);
    longint last_activity = activity;
    longint last_change = cycle;
    while (!(encode.drained() && decode.drained())) begin
      @(posedge clk);
      if (activity != last_activity) begin
        last_activity = activity;
        last_change = cycle;
      end
      else if (cycle - last_change > idle_limit) begin
        error($sformatf("%s: no beat moved for %0d clk cycles", what, idle_limit));
        break;
      end
    end
  endtask

  function automatic void clear_timing();
    encode.completion.delete();
    decode.completion.delete();
    encode.completion_cycle.delete();
    decode.completion_cycle.delete();
    encode.finish_time = 0;
    decode.finish_time = 0;
    encode.slot_cycle.delete();
    encode.slot_ns.delete();
    decode.slot_cycle.delete();
    decode.slot_ns.delete();
  endfunction

  // Clk cycles per block over the chosen outputs together. Each output is
  // timed on its own blocks and the rates are added, because the two
  // outputs finish their blocks at different points of the slot. A window
  // starts after the first few blocks and, in steady state, ends when any
  // chosen input ran out of blocks.
  function automatic real cycles_per_block(bit use_encode, bit use_decode, int warm, bit steady, output int blocks,
                                           output real first_ns, output real last_ns);
    real times [$];
    real start_ns;
    real end_ns = 1.0e12;
    real rate = 0.0;
    stream chosen [$];
    if (use_encode) chosen.push_back(encode);
    if (use_decode) chosen.push_back(decode);
    foreach (chosen[n]) begin
      foreach (chosen[n].completion[m]) times.push_back(chosen[n].completion[m]);
      if (steady && chosen[n].finish_time < end_ns) end_ns = chosen[n].finish_time;
    end
    times.sort();
    blocks = 0;
    first_ns = 0.0;
    last_ns = 0.0;
    if (times.size() <= warm) return 0.0;
    start_ns = times[warm];

    foreach (chosen[n]) begin
      int count = 0;
      real first = 0.0;
      real last = 0.0;
      foreach (chosen[n].completion[m]) begin
        real time_ns = chosen[n].completion[m];
        if (time_ns < start_ns || time_ns > end_ns) continue;
        if (count == 0) first = time_ns;
        last = time_ns;
        count++;
      end
      if (count < 3) return 0.0;
      rate += (count - 1) / ((last - first) / period_ns);
      blocks += count;
      if (first_ns == 0.0 || first < first_ns) first_ns = first;
      if (last > last_ns) last_ns = last;
    end
    return 1.0 / rate;
  endfunction

  task automatic report_rate(input string what, input bit use_encode, input bit use_decode, output real cycles);
    int blocks;
    real first_ns;
    real last_ns;
    cycles = cycles_per_block(use_encode, use_decode, 2, 0, blocks, first_ns, last_ns);
    if (cycles == 0.0) begin
      note($sformatf("%s: too few blocks to time", what));
      return;
    end
    report.say($sformatf("%s: %0.1f cycles per block over %0d blocks from %0.1f to %0.1f ns", what, cycles, blocks, first_ns,
             last_ns));
  endtask

  // Blocks back to back from one input alone, with its output always
  // ready. The set runs twice, so the steady window, from the fifth block
  // on until the input runs dry, holds well over 16 blocks. Each slot in
  // the window must start 256 cycles after the one before. The completion
  // figure is only printed, because a coded block's completion moves by a
  // cycle or two with its data.
  //
  // A loss behind the output FIFOs fills them before it moves a slot, so
  // the output is timed as well. Each block of the second pass must take
  // exactly as many cycles from its slot start to its last output beat as
  // its twin of the first pass, which holds the same data.
  task automatic time_one_input(input stream s, input int first, input int count, input string figure);
    real cycles;
    int blocks;
    real first_ns;
    real last_ns;
    int sent_before;
    int slots;
    int late = 0;
    longint latest_gap = 0;
    string late_slot;
    int pass_blocks;
    int pairs = 0;
    int unequal = 0;
    string unequal_pair;
    clear_timing();
    s.valid_percent = 100;
    s.ready_percent = 100;
    s.running = 1;
    sent_before = s.schedule.size();
    use_units(s, first, count);
    pass_blocks = s.schedule.size() - sent_before;
    use_units(s, first, count);
    wait_drained(figure);

    // completion figure
    cycles = cycles_per_block(s.to_memory, !s.to_memory, 4, 1, blocks, first_ns, last_ns);
    if (cycles == 0.0 || blocks < STEADY_BLOCKS + 1) begin
      error($sformatf("%s: %0d blocks left %s in the steady window, at least %0d needed", figure, blocks,
                      s.output_name, STEADY_BLOCKS + 1));
      return;
    end
    report.say($sformatf("%s: %0.1f cycles per block over %0d blocks from %0.1f to %0.1f ns", figure, cycles, blocks,
                         first_ns, last_ns));
    report.say($sformatf("FIGURE %s %0.2f", figure, cycles));
    if (cycles > BLOCK_CYCLES)
      note($sformatf("%s: %0.2f cycles per block on %s is above %0d, which the goal on this figure judges", figure,
                     cycles, s.output_name, BLOCK_CYCLES));

    // slot spacing
    slots = s.slot_cycle.size();
    if (slots != s.schedule.size() - sent_before || slots < STEADY_BLOCKS + 5) begin
      error($sformatf("%s: %0d slot starts seen on %s for %0d blocks sent, at least %0d needed", figure, slots,
                      s.input_name, s.schedule.size() - sent_before, STEADY_BLOCKS + 5));
      return;
    end
    for (int n = 4; n < slots; n++) begin
      longint gap = s.slot_cycle[n] - s.slot_cycle[n - 1];
      string block = $sformatf("%s block %0d started %0d cycles after the one before, at %0.1f ns (clk cycle %0d)",
                               s.input_name, n, gap, s.slot_ns[n], s.slot_cycle[n]);
      if (gap < BLOCK_CYCLES) error($sformatf("%s: %s, and a slot lasts at least %0d cycles", figure, block, BLOCK_CYCLES));
      if (gap <= BLOCK_CYCLES) continue;
      if (late == 0) late_slot = block;
      if (gap > latest_gap) latest_gap = gap;
      late++;
    end
    if (late > 0) begin
      string count = $sformatf("%0d of %0d slots checked were late, the longest gap %0d cycles", late, slots - 4,
                               latest_gap);
      report.miss($sformatf("%s: %s, above one slot per %0d cycles, and %s", figure, late_slot, BLOCK_CYCLES, count));
    end
    else
      note($sformatf("%s: %0d %s slots from block 4 to block %0d, each %0d cycles after the one before", figure,
                     slots - 4, s.input_name, slots - 1, BLOCK_CYCLES));

    // latency against the twin of the first pass
    if (s.completion_cycle.size() != slots) begin
      error($sformatf("%s: %0d blocks completed on %s for %0d slot starts", figure, s.completion_cycle.size(),
                      s.output_name, slots));
      return;
    end
    for (int n = pass_blocks + 4; n < slots; n++) begin
      int twin = n - pass_blocks;
      longint latency = s.completion_cycle[n] - s.slot_cycle[n];
      longint twin_latency = s.completion_cycle[twin] - s.slot_cycle[twin];
      pairs++;
      if (latency == twin_latency) continue;
      if (unequal == 0)
        unequal_pair = {$sformatf("%s block %0d took %0d cycles from its slot start to its last %s beat", s.input_name,
                                  n, latency, s.output_name),
                        $sformatf(", its twin block %0d took %0d, a difference of %0d", twin, twin_latency,
                                  latency - twin_latency)};
      unequal++;
    end
    note($sformatf("%s: %0d pairs checked, blocks %0d to %0d against their twins %0d to %0d, slot start to last %s beat",
                   figure, pairs, pass_blocks + 4, slots - 1, 4, slots - 1 - pass_blocks, s.output_name));
    if (unequal > 0)
      report.miss($sformatf("%s: %s, and %0d of %0d pairs differ", figure, unequal_pair, unequal, pairs));
  endtask

  // Tests

  // A block of exponent 120 whose chosen slices hold 480 escapes each in
  // their words 0 to 119. With one such slice those words take about 82
  // bits each against the 64 bits a cycle that refill the unpacker.
  function automatic void escape_run_block(logic [7:0] dense_slices);
    for (int slice = 0; slice < 8; slice++)
      for (int word = 0; word < 256; word++)
        for (int k = 0; k < 4; k++) begin
          logic [7:0] exponent = (dense_slices[slice] && word < 120) ? 8'($urandom_range(89)) : 8'd120;
          logic [15:0] value = {1'($urandom_range(1)), exponent, 7'($urandom_range(127))};
          model.plain[word][64 * field_of(slice, word) + 16 * k +: 16] = value;
        end
  endfunction

  task automatic run_workload();
    real cycles;
    int blocks;
    real first_ns;
    real last_ns;
    load_set("workload_enc", encode);
    load_set("workload_dec", decode);
    use_units(encode, 0, limit(encode.units()));
    use_units(decode, 0, limit(decode.units()));

    // both inputs wait at the first slot, so the scheduler starts with net_in
    record_admissions = 1;
    start_traffic(100, 100);
    wait_cycles(20);
    enable_core();
    clear_timing();
    wait_drained("workload");
    record_admissions = 0;

    foreach (admission_order[n]) begin
      if (n == 0 && admission_order[n] != 0) error("the first slot after reset took mem_in while net_in waited");
      if (n > 0 && admission_contested[n] && admission_order[n] == admission_order[n - 1])
        error($sformatf("input block %0d came from %s again while the other input waited", n,
                        admission_order[n] ? "mem_in" : "net_in"));
    end
    note($sformatf("%0d input blocks, alternating while both inputs waited", admission_order.size()));

    cycles = cycles_per_block(1, 1, 4, 1, blocks, first_ns, last_ns);
    if (cycles == 0.0) error("workload: too few blocks in the steady window to time");
    if (cycles > BLOCK_CYCLES) error($sformatf("workload: %0.2f cycles per block, above one block per %0d cycles", cycles,
                                               BLOCK_CYCLES));
    report.say($sformatf("workload: %0.1f cycles per block over %0d blocks from %0.1f to %0.1f ns", cycles, blocks, first_ns,
             last_ns));
    report.say($sformatf("FIGURE block_cycles %0.2f", cycles));
    report.say($sformatf("FIGURE steady_start_ns %0.1f", first_ns));
    report.say($sformatf("FIGURE steady_end_ns %0.1f", last_ns));
    wait_cycles(200);
    check_counters("after workload");
    wait_status(3'b011, 3'b010, "ENABLED and not BUSY");
  endtask

  task automatic run_encode();
    int small_units;
    int table_units;
    load_set("small_enc", encode);
    small_units = encode.units();
    load_set("tables_enc", encode);
    table_units = encode.units();
    load_set("workload_enc", encode);
    use_units(encode, 0, small_units);
    use_random_units(encode, table_units, limit(12));
    use_units(encode, small_units, limit(table_units - small_units));
    enable_core();
    wait_status(3'b010, 3'b010, "ENABLED");
    start_traffic(70, 60);
    wait_cycles(1200);
    check_busy();
    wait_drained("encode");
    wait_cycles(200);
    check_counters("after encode");
    wait_status(3'b001, 3'b000, "not BUSY");

    time_one_input(encode, table_units, encode.units() - table_units, "encode_block_cycles");
    wait_cycles(200);
    check_counters("after back-to-back encode");
    wait_status(3'b001, 3'b000, "not BUSY");
  endtask

  task automatic run_decode();
    int small_units;
    int table_units;
    int workload_units;
    int long_unit;
    int raw_unit;
    load_set("small_dec", decode);
    small_units = decode.units();
    load_looped("tables_enc", decode);
    table_units = decode.units();
    load_set("workload_dec", decode);
    use_units(decode, 0, small_units);
    use_random_units(decode, table_units, limit(12));
    use_units(decode, small_units, limit(table_units - small_units));
    enable_core();
    start_traffic(70, 60);
    wait_cycles(1200);
    check_busy();
    wait_drained("decode");
    wait_cycles(200);
    check_counters("after decode");
    wait_status(3'b001, 3'b000, "not BUSY");

    time_one_input(decode, table_units, decode.units() - table_units, "decode_block_cycles");
    wait_cycles(200);
    check_counters("after back-to-back decode");
    wait_status(3'b001, 3'b000, "not BUSY");

    // damaged blocks, each followed back to back by a good one
    workload_units = decode.units() - table_units;
    for (int n = 0; n < 6; n++) begin
      decode.schedule.push_back(decode.add_damaged(table_units + n, model, n % 3));
      use_units(decode, table_units + (n + 1) % workload_units, 1);
    end
    wait_drained("damaged blocks");
    wait_cycles(200);
    check_counters("after damaged blocks");

    // escape runs that take more bits a word than the refill brings
    for (int slice = 0; slice < 8; slice++) begin
      escape_run_block(8'(1 << slice));
      decode.schedule.push_back(decode.add_block(model, $sformatf("escape run in slice %0d", slice)));
      if (model.kind != KIND_CODED) error($sformatf("the escape run in slice %0d is not a coded block", slice));
    end
    wait_drained("escape runs");
    wait_cycles(200);
    check_counters("after escape runs");

    // A stream that stops far above P = 0, then a lone block, whose reads
    // start a whole build ahead of its lanes
    escape_run_block(8'hff);
    long_unit = decode.add_block(model, "escape runs in every slice");
    decode.schedule.push_back(decode.add_damaged(long_unit, model, 3));
    wait_drained("stream stopped above P = 0");
    use_units(decode, table_units, 1);
    wait_drained("lone block after a stopped stream");

    // An empty coded block waits behind a coded one that net_out holds
    // near its end, while a raw block arrives behind it. The hold starts
    // at a few points of the coded block's output.
    model.plain = '{default: '0};
    for (int b = 0; b < 256; b++)
      for (int j = 0; j < 32; j++) model.plain[b][16 * j +: 16] = 16'($urandom);
    raw_unit = decode.add_block(model, "random values");
    if (model.kind != KIND_RAW) error("the block of random values is not a raw block");
    for (int n = 0; n < 4; n++) begin
      int held = decode.blocks_out + 1;
      use_units(decode, table_units + 2 * n, 2);
      decode.schedule.push_back(decode.add_damaged(table_units + 2 * n + 1, model, 2));
      decode.schedule.push_back(raw_unit);
      while (!(decode.blocks_out == held && decode.receive_beat >= 200 + 16 * n)) @(posedge clk);
      decode.add_stall(cycle, 1200);
      wait_drained("empty block behind a held one");
    end
    wait_cycles(200);
    check_counters("after held blocks");
  endtask

  task automatic run_incompressible();
    real cycles;
    load_set("incompressible_enc", encode);
    load_set("incompressible_dec", decode);
    use_units(encode, 0, limit(encode.units()));
    use_units(decode, 0, limit(decode.units()));
    enable_core();
    clear_timing();
    start_traffic(100, 100);
    wait_drained("incompressible");
    report_rate("incompressible", 1, 1, cycles);
    wait_cycles(200);
    check_counters("after incompressible");
  endtask

  task automatic run_normalize();
    load_set("normalize_enc", encode);
    load_set("threshold_enc", encode);
    use_units(encode, 0, limit(encode.units()));
    enable_core();
    start_traffic(90, 90);
    wait_drained("normalize");
    wait_cycles(200);
    check_counters("after normalize");
  endtask

  // Each mem_out block of the DUT goes back in on mem_in and must give the
  // original net_in block
  task automatic run_unequal();
    int first_loop;
    int start;
    int block = 0;
    load_set("unequal_enc", encode);
    load_set("unequal_dec", decode);
    use_units(encode, 0, limit(encode.units()));
    use_units(decode, 0, limit(decode.units()));
    encode.capture = 1;
    enable_core();
    start_traffic(85, 85);
    wait_drained("unequal");

    first_loop = decode.units();
    start = decode.source_beat.size();
    foreach (encode.captured[n]) begin
      decode.source_beat.push_back(encode.captured[n]);
      if (encode.captured[n][512]) begin
        int original = encode.schedule[block];
        decode.source_start.push_back(start);
        decode.source_length.push_back(decode.source_beat.size() - start);
        decode.label.push_back($sformatf("loop of %s", encode.label[original]));
        decode.expect_start.push_back(decode.expect_beat.size());
        decode.expect_length.push_back(256);
        for (int b = 0; b < 256; b++) decode.expect_beat.push_back(encode.source_beat[encode.source_start[original] + b]);
        decode.kind.push_back(encode.kind[original]);
        start = decode.source_beat.size();
        block++;
      end
    end
    use_units(decode, first_loop, decode.units() - first_loop);
    note($sformatf("looping %0d mem_out blocks back to mem_in", block));
    wait_drained("unequal loop");
    wait_cycles(200);
    check_counters("after unequal");
  endtask

  task automatic run_backpressure();
    int first;
    load_set("workload_enc", encode);
    load_set("workload_dec", decode);
    use_units(encode, 0, limit(encode.units()));
    use_units(encode, 0, limit(encode.units()));
    use_units(decode, 0, limit(decode.units()));
    use_units(decode, 0, limit(decode.units()));
    stall_sweep = 1;
    enable_core();
    start_traffic(100, 100);
    wait_drained("backpressure");
    stall_sweep = 0;
    note($sformatf("%0d slots with swept stalls", slot_starts));
    wait_cycles(200);
    check_counters("after backpressure");

    // skewed slices on a slow mem_out
    first = encode.units();
    load_set("skew_enc", encode);
    encode.ready_percent = 30;
    use_units(encode, first, encode.units() - first);
    wait_drained("skewed slices");

    // Decode blocks behind full packers. The lone decode block between the
    // passes puts the second pass on the other table entry.
    first = encode.units();
    load_set("tail_enc", encode);
    encode.ready_percent = 100;
    for (int pass = 0; pass < 2; pass++) begin
      use_units(encode, first, encode.units() - first);
      use_random_units(decode, 0, encode.units() - first);
      wait_drained("decode behind full packers");
      if (pass == 0) begin
        use_random_units(decode, 0, 1);
        wait_drained("lone decode block");
      end
    end
    wait_cycles(200);
    check_counters("after skewed slices and full packers");
  endtask

  task automatic run_positional();
    real cycles;
    int first;
    load_set("positional_enc", encode);
    first = encode.units();
    load_set("channels32_enc", encode);
    enable_core();

    use_units(encode, 0, limit(first));
    use_units(encode, 0, limit(first));
    clear_timing();
    start_traffic(100, 100);
    wait_drained("positional");
    report_rate("positional", 1, 0, cycles);

    use_units(encode, first, limit(encode.units() - first));
    use_units(encode, first, limit(encode.units() - first));
    clear_timing();
    wait_drained("channels32");
    report_rate("channels32", 1, 0, cycles);
    wait_cycles(200);
    check_counters("after positional");
  endtask

  task automatic wait_progress();
    int target = encode.blocks_out + decode.blocks_out + 1;
    while (encode.blocks_out + decode.blocks_out < target && !(encode.drained() && decode.drained())) @(posedge clk);
  endtask

  task automatic wait_for_block(stream s, int blocks);
    int target = s.blocks_out + blocks;
    while (s.blocks_out < target) @(posedge clk);
  endtask

  // Reads until the register holds the expected value
  task automatic wait_register(input logic [11:0] address, input string name, input logic [31:0] expected);
    logic [31:0] data;
    logic slave_error;
    for (int attempt = 0; attempt < 8; attempt++) begin
      apb_read(address, data, slave_error);
      if (slave_error === 1'b0 && data === expected) return;
    end
    error($sformatf("%s reads 0x%h pslverr %b, 0x%h expected", name, data, slave_error, expected));
  endtask

  // A clk register access that a core reset cuts completes with pslverr
  // set and prdata zero, unless the core acknowledged it first, in which
  // case a read returns the value held before the reset. Afterwards the
  // register reads its reset value, or pslverr while the register file
  // still sees the core in reset.
  task automatic cut_access(input logic [11:0] address, input string name, input logic [31:0] held,
                            input logic [31:0] cleared, input int offset_ns);
    logic [31:0] data;
    logic slave_error;
    bit aborted;
    bit write = address == ADDRESS_CLEAR;
    string access = $sformatf("%s cut by a core reset %0d ns after setup", name, offset_ns);

    fork
      apb_access(write, address, 32'h1, 10, data, slave_error, aborted);
      begin
        repeat (2) @(posedge pclk);
        #(1.0 * offset_ns);
        core_reset_pulse(core_reset_ns);
      end
    join
    if (slave_error === 1'b1 && data !== 32'h0) error($sformatf("%s gave 0x%h with pslverr", access, data));
    else if (slave_error === 1'b0 && !write && data !== held)
      error($sformatf("%s gave 0x%h without pslverr, 0x%h before the reset", access, data, held));

    if (write) address = ADDRESS_ERRORS;
    apb_access(0, address, '0, 10, data, slave_error, aborted);
    if (slave_error === 1'b0 ? data !== cleared : data !== 32'h0)
      error($sformatf("%s: 0x%h reads 0x%h pslverr %b after the reset, 0x%h expected", access, address, data,
                      slave_error, cleared));
  endtask

  // Each case first counts one block into the registers that it reads. A
  // one-beat malformed block is counted in ERRORS and sets MALFORMED as
  // soon as it is classified, and stays in the core until its zero block
  // leaves, so STATUS then reads BUSY too. ENCODED, RAW and DECODED need a
  // block to pass through, a raw net_in block or the malformed block.
  task automatic cut_access_sweep();
    logic [31:0] data;
    logic slave_error;
    bit aborted;
    real setup_ns;
    int handshake_ns;
    int raw_unit;
    int short_unit;
    longint start_cycle = cycle;

    model.plain = '{default: '0};
    for (int b = 0; b < 256; b++)
      for (int j = 0; j < 32; j++) model.plain[b][16 * j +: 16] = 16'($urandom);
    raw_unit = encode.add_block(model, "random values");
    if (model.kind != KIND_RAW) error("the block of random values is not a raw block");
    short_unit = decode.add_short(0, 1, model);

    // handshake from the setup edge to completion
    fork
      apb_access(0, ADDRESS_ENCODED, '0, 10, data, slave_error, aborted);
      begin
        repeat (2) @(posedge pclk);
        setup_ns = $realtime;
      end
    join
    handshake_ns = int'($ceil($realtime - 1.0 - setup_ns));
    note($sformatf("sweeping core resets over the %0d ns of a counter read", handshake_ns));

    for (int offset = 0; offset <= handshake_ns; offset++) begin
      decode.schedule.push_back(short_unit);
      wait_register(ADDRESS_STATUS, "STATUS", 32'h7);
      cut_access(ADDRESS_STATUS, "STATUS", 32'h7, 32'h2, offset);

      decode.schedule.push_back(short_unit);
      wait_register(ADDRESS_ERRORS, "ERRORS", 32'h1);
      cut_access(ADDRESS_ERRORS, "ERRORS", 32'h1, 32'h0, offset);

      decode.schedule.push_back(short_unit);
      wait_register(ADDRESS_ERRORS, "ERRORS", 32'h1);
      cut_access(ADDRESS_CLEAR, "CLEAR", 32'h0, 32'h0, offset);

      decode.schedule.push_back(short_unit);
      wait_drained("DECODED count");
      cut_access(ADDRESS_DECODED, "DECODED", decode.counted, 32'h0, offset);

      encode.schedule.push_back(raw_unit);
      wait_drained("ENCODED count");
      cut_access(ADDRESS_ENCODED, "ENCODED", encode.counted, 32'h0, offset);

      encode.schedule.push_back(raw_unit);
      wait_drained("RAW count");
      cut_access(ADDRESS_RAW, "RAW", encode.counted_raw, 32'h0, offset);
    end
    check_counters("after the cut accesses");
    note($sformatf("cut accesses took %0d clk cycles", cycle - start_cycle));
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic slave_error;
    bit aborted;

    load_set("small_enc", encode);
    load_set("workload_enc", encode);
    load_set("small_dec", decode);
    load_set("workload_dec", decode);
    use_random_units(encode, 0, limit(16));
    use_random_units(decode, 0, limit(16));
    enable_core();
    start_traffic(100, 85);

    // mid-arrive of an encode block
    while (!(encode.send_beat > 60 && encode.send_beat < 200)) @(posedge clk);
    #(period_ns * 0.3);
    core_reset_pulse(core_reset_ns);
    access_after_core_reset();
    check_read(ADDRESS_CONTROL, 32'h1, 0);
    wait_for_block(encode, 1);
    wait_for_block(decode, 1);

    // mid-output on mem_out
    while (!(encode.receive_beat > 10 && encode.receive_beat < 100)) @(posedge clk);
    #(period_ns * 0.6);
    core_reset_pulse(core_reset_ns);
    access_after_core_reset();
    wait_for_block(encode, 1);
    wait_for_block(decode, 1);

    // mid-output on net_out
    while (!(decode.receive_beat > 100 && decode.receive_beat < 200)) @(posedge clk);
    #(period_ns * 0.45);
    core_reset_pulse(core_reset_ns);
    access_after_core_reset();
    wait_for_block(decode, 2);

    // during a counter read
    fork
      begin
        apb_access(0, ADDRESS_DECODED, '0, 10, data, slave_error, aborted);
        if (slave_error === 1'b1 && data !== 32'h0) error($sformatf("DECODED read cut by core reset gave 0x%h", data));
      end
      begin
        repeat (3) @(posedge pclk);
        #(pclk_period_ns * 0.4);
        core_reset_pulse(core_reset_ns);
      end
    join
    check_read(ADDRESS_ID, ID_VALUE, 0);
    wait_for_block(encode, 1);

    // long reset with accesses inside it
    mid_cycle(0.5);
    clear_of_edges();
    rst_n = 0;
    #(100.0);
    check_read(ADDRESS_ENCODED, 32'h0, 1);
    check_read(ADDRESS_ERRORS, 32'h0, 1);
    check_write(ADDRESS_CLEAR, 32'h1, 1);
    check_read(ADDRESS_ID, ID_VALUE, 0);
    check_read(ADDRESS_CONTROL, 32'h1, 0);
    #(30.0);
    clear_of_edges();
    rst_n = 1;
    access_after_core_reset();

    wait_drained("reset_core");
    wait_cycles(200);
    check_counters("after the last core reset");
    cut_access_sweep();
    note($sformatf("%0d core resets", core_resets));
  endtask

  // After an APB reset, admitted blocks finish and nothing new is taken
  task automatic check_stopped(input string when);
    longint last_activity;
    longint last_change;
    check_read(ADDRESS_CONTROL, 32'h0, 0);
    wait_status(3'b010, 3'b000, "not ENABLED");
    last_activity = activity;
    last_change = cycle;
    while (cycle - last_change < 2000) begin
      @(posedge clk);
      if (activity != last_activity) begin
        last_activity = activity;
        last_change = cycle;
      end
    end
    if (encode.pending.size() != 0 || decode.pending.size() != 0)
      error($sformatf("%s: admitted blocks did not finish", when));
    if (encode.send_beat > 2 || decode.send_beat > 2)
      error($sformatf("%s: a block was taken with ENABLE low (net_in beat %0d, mem_in beat %0d)", when,
                      encode.send_beat, decode.send_beat));
    check_counters(when);
    if (encode.send_beat == 0 && decode.send_beat == 0) wait_status(3'b001, 3'b000, "not BUSY");
  endtask

  task automatic run_reset_apb();
    logic [31:0] data;
    logic slave_error;
    bit aborted;

    load_set("small_enc", encode);
    load_set("workload_enc", encode);
    load_set("small_dec", decode);
    load_set("workload_dec", decode);
    use_random_units(encode, 0, limit(12));
    use_random_units(decode, 0, limit(12));
    enable_core();
    start_traffic(100, 80);
    wait_for_block(encode, 1);

    // in the middle of a counter read
    while (!(encode.send_beat > 40 && encode.send_beat < 200)) @(posedge clk);
    fork
      apb_access(0, ADDRESS_ENCODED, '0, 10, data, slave_error, aborted);
      begin
        repeat (2) @(posedge pclk);
        #(pclk_period_ns * 0.3);
        apb_reset_pulse(apb_reset_ns);
      end
    join
    if (!aborted) error("the counter read was not cut by the APB reset");
    access_after_apb_reset();
    check_stopped("after APB reset during a read");
    enable_core();
    wait_for_block(decode, 1);

    // in the middle of a CONTROL write
    while (!(decode.receive_beat > 20 && decode.receive_beat < 200)) @(posedge clk);
    fork
      apb_access(1, ADDRESS_CONTROL, 32'h1, 2, data, slave_error, aborted);
      begin
        @(posedge pclk);
        #(pclk_period_ns * 0.7);
        apb_reset_pulse(apb_reset_ns);
      end
    join
    access_after_apb_reset();
    check_stopped("after APB reset during a write");
    enable_core();
    wait_for_block(encode, 1);

    // with the bus idle, mid-output
    while (!(encode.receive_beat > 5 && encode.receive_beat < 150)) @(posedge clk);
    #(period_ns * 0.8);
    apb_reset_pulse(apb_reset_ns);
    access_after_apb_reset();
    check_stopped("after APB reset with the bus idle");
    enable_core();

    wait_drained("reset_apb");
    wait_cycles(200);
    check_counters("after reset_apb");
  endtask

  // Random reads while traffic runs; only ID and unused addresses have fixed answers
  task automatic random_reads(int count);
    logic [11:0] addresses [9] = '{ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_STATUS, ADDRESS_ENCODED, ADDRESS_RAW,
                                   ADDRESS_DECODED, ADDRESS_ERRORS, 12'h020, 12'h7F0};
    logic [31:0] data;
    logic slave_error;
    bit aborted;
    for (int n = 0; n < count; n++) begin
      logic [11:0] address = addresses[$urandom_range(8)];
      apb_access(0, address, '0, 10, data, slave_error, aborted);
      if (!aborted && address == ADDRESS_ID && (data !== ID_VALUE || slave_error !== 1'b0))
        error($sformatf("ID read gave 0x%h pslverr %b", data, slave_error));
      if (!aborted && !is_register(address) && (data !== 32'h0 || slave_error !== 1'b1))
        error($sformatf("read of unused 0x%h gave 0x%h pslverr %b", address, data, slave_error));
      repeat ($urandom_range(4)) @(posedge pclk);
    end
  endtask

  // kind 0 core reset, 1 APB reset, 2 both
  task automatic reset_kind(int kind, real offset_ns);
    case (kind)
      0: core_reset_pulse(core_reset_ns);
      1: apb_reset_pulse(apb_reset_ns);
      default: both_reset_pulse(offset_ns);
    endcase
  endtask

  task automatic after_reset(int kind);
    if (kind != 0) access_after_apb_reset();
    if (kind != 1) access_after_core_reset();
    if (kind != 0) enable_core();
  endtask

  task automatic run_reset_both();
    logic [31:0] data;
    logic slave_error;
    bit aborted;
    int handshake_cycles;
    real start_ns;
    real handshake_ns;
    string kind_label [3] = '{"core", "APB", "both"};

    load_set("small_enc", encode);
    load_set("workload_enc", encode);
    load_set("small_dec", decode);
    load_set("workload_dec", decode);
    use_random_units(encode, 0, limit(14));
    use_random_units(decode, 0, limit(14));
    enable_core();

    // from random states of traffic and bus
    for (int trial = 0; trial < 9; trial++) begin
      int kind = trial % 3;
      real offset_ns = (kind == 2) ? ($urandom_range(8000) / 1000.0 - 4.0) : 0.0;
      start_traffic(50 + $urandom_range(50), 50 + $urandom_range(50));
      wait_cycles(100 + $urandom_range(1200));
      random_reads(1 + $urandom_range(3));
      fork
        random_reads(1);
        begin
          repeat ($urandom_range(5)) @(posedge pclk);
          #($urandom_range(10000) / 1000.0);
          reset_kind(kind, offset_ns);
        end
      join
      note($sformatf("trial %0d: %s reset", trial, kind_label[kind]));
      after_reset(kind);
      wait_progress();
    end
    wait_drained("reset_both traffic");
    wait_cycles(200);
    check_counters("after random resets");

    // one block so the counters are not zero, then time a counter read
    encode.schedule.push_back(0);
    wait_drained("reset_both block");
    wait_cycles(100);
    @(posedge pclk);
    start_ns = $realtime;
    apb_access(0, ADDRESS_ENCODED, '0, 10, data, slave_error, aborted);
    handshake_ns = $realtime - start_ns;
    handshake_cycles = int'(handshake_ns / period_ns) + 2;
    note($sformatf("a counter read takes %0.1f ns, sweeping resets over %0d clk cycles", handshake_ns, handshake_cycles));

    // each reset placed in each clk cycle of a counter read
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < handshake_cycles; step++) begin
        int previous = encode.counted;
        fork
          begin
            apb_access(0, ADDRESS_ENCODED, '0, 10, data, slave_error, aborted);
            if (!aborted && slave_error === 1'b1 && data !== 32'h0)
              error($sformatf("ENCODED read cut by a %s reset gave 0x%h", kind_label[kind], data));
            if (!aborted && slave_error === 1'b0 && data !== previous && data !== 32'h0)
              error($sformatf("ENCODED read across a %s reset gave %0d, expected %0d or 0", kind_label[kind], data,
                              previous));
          end
          begin
            @(posedge pclk);
            #(period_ns * (step + 0.5));
            reset_kind(kind, 0.0);
          end
        join
        after_reset(kind);
        check_read(ADDRESS_ENCODED, encode.counted, 0);
        check_read(ADDRESS_ID, ID_VALUE, 0);
      end

    // the block still works
    use_random_units(encode, 0, 3);
    use_random_units(decode, 0, 3);
    start_traffic(100, 100);
    wait_drained("reset_both after the sweep");
    wait_cycles(200);
    check_counters("after the reset sweep");
    note($sformatf("%0d core resets", core_resets));
  endtask

  // Back-to-back reads, each setup cycle right after the previous access
  // cycle with psel held high. The cycles of each access count from its
  // setup cycle, as apb_access counts them.
  task automatic read_burst(input logic [11:0] addresses [8], input int count, output logic [31:0] data [8],
                            output logic slave_error [8], output int cycles [8]);
    @(posedge pclk);
    #(1.0);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = addresses[0];

    for (int n = 0; n < count; n++) begin
      bit ready_seen = 0;
      data[n] = '0;
      slave_error[n] = 0;
      @(posedge pclk);
      cycles[n] = 1;
      #(1.0);
      apb_penable = 1;
      while (!ready_seen) begin
        @(negedge pclk);
        ready_seen = apb_pready === 1'b1;
        if (ready_seen) begin
          data[n] = apb_prdata;
          slave_error[n] = apb_pslverr;
        end
        else if (apb_pready !== 1'b0) error($sformatf("apb_pready is %b", apb_pready));
        @(posedge pclk);
        cycles[n]++;
        if (cycles[n] > 100) begin
          error($sformatf("back-to-back read of 0x%h did not complete", addresses[n]));
          break;
        end
      end
      #(1.0);
      apb_penable = 0;
      if (n + 1 < count) apb_paddr = addresses[n + 1];
      if ($isunknown({slave_error[n], data[n]}))
        error($sformatf("back-to-back read of 0x%h returned unknown bits", addresses[n]));
    end
    apb_psel = 0;
  endtask

  // Back-to-back counter reads. Each setup finds the previous acknowledge
  // still high, so every access after the first waits for it to fall and
  // takes longer than a read after an idle cycle. Neighbors hold different
  // values, so a read answered with the previous register's data shows.
  task automatic drain_reads(input logic [31:0] status);
    logic [11:0] addresses [8] = '{ADDRESS_ENCODED, ADDRESS_RAW, ADDRESS_DECODED, ADDRESS_ERRORS, ADDRESS_STATUS,
                                   ADDRESS_ENCODED, ADDRESS_DECODED, ADDRESS_STATUS};
    logic [31:0] expected [8];
    logic [31:0] data [8];
    logic slave_error [8];
    int cycles [8];
    int single_cycles;
    string line = "";

    foreach (addresses[n])
      case (addresses[n])
        ADDRESS_ENCODED: expected[n] = encode.counted;
        ADDRESS_RAW: expected[n] = encode.counted_raw;
        ADDRESS_DECODED: expected[n] = decode.counted;
        ADDRESS_ERRORS: expected[n] = decode.counted_malformed;
        default: expected[n] = status;
      endcase
    for (int n = 1; n < 8; n++)
      if (expected[n] === expected[n - 1])
        error($sformatf("back-to-back reads of 0x%h and 0x%h both expect 0x%h, so stale data would pass",
                        addresses[n - 1], addresses[n], expected[n]));

    // one read after idle cycles for the reference
    repeat (2) @(posedge pclk);
    read_burst(addresses, 1, data, slave_error, cycles);
    single_cycles = cycles[0];
    repeat (2) @(posedge pclk);

    read_burst(addresses, 8, data, slave_error, cycles);
    for (int n = 0; n < 8; n++) begin
      line = {line, $sformatf(" %0d", cycles[n])};
      if (data[n] !== expected[n] || slave_error[n] !== 1'b0)
        error($sformatf("back-to-back read %0d of 0x%h gave 0x%h pslverr %b, expected 0x%h pslverr 0", n,
                        addresses[n], data[n], slave_error[n], expected[n]));
      if (cycles[n] > 10)
        error($sformatf("back-to-back read %0d of 0x%h took %0d pclk cycles, at most 10 allowed", n, addresses[n],
                        cycles[n]));
      if (n > 0 && cycles[n] <= single_cycles)
        error($sformatf("back-to-back read %0d of 0x%h took %0d pclk cycles, as a read after idle cycles (%0d)", n,
                        addresses[n], cycles[n], single_cycles));
    end
    note($sformatf("a counter read after idle cycles takes %0d pclk cycles, back-to-back reads take%s", single_cycles,
                   line));
  endtask

  // A core reset placed across the end of the first of two back-to-back
  // reads. The second read finds the core in reset at its setup, while it
  // waits for the first acknowledge to fall, or in its handshake, and
  // completes with pslverr set and prdata zero in every case.
  task automatic cut_drain_sweep();
    logic [11:0] addresses [8] = '{default: ADDRESS_ID};
    logic [31:0] data [8];
    logic slave_error [8];
    int cycles [8];
    int cut_cycles [int];
    bit waited = 0;
    string line = "";

    addresses[0] = ADDRESS_DECODED;
    addresses[1] = ADDRESS_ERRORS;

    for (int offset = 20; offset <= 46; offset++) begin
      logic [31:0] held = decode.counted;
      fork
        read_burst(addresses, 2, data, slave_error, cycles);
        begin
          repeat (2) @(posedge pclk);
          #(1.0 * offset);
          core_reset_pulse(core_reset_ns);
        end
      join
      if (slave_error[0] === 1'b1 ? data[0] !== 32'h0 : data[0] !== held)
        error($sformatf("DECODED read ahead of a core reset %0d ns after setup gave 0x%h pslverr %b, held 0x%h",
                        offset, data[0], slave_error[0], held));
      if (data[1] !== 32'h0 || slave_error[1] !== 1'b1)
        error($sformatf("ERRORS read behind a core reset %0d ns after the first setup gave 0x%h pslverr %b", offset,
                        data[1], slave_error[1]));
      cut_cycles[cycles[1]] = cut_cycles.exists(cycles[1]) ? cut_cycles[cycles[1]] + 1 : 1;
      access_after_core_reset();
      repeat (4) @(posedge pclk);
    end

    // A read that sees the reset at its setup takes two cycles, so a
    // longer one was cut while it waited
    foreach (cut_cycles[length]) begin
      line = {line, $sformatf(" %0d (%0d times)", length, cut_cycles[length])};
      if (length > 2) waited = 1;
    end
    note($sformatf("reads cut behind a back-to-back read took pclk cycles%s", line));
    if (!waited) error("no back-to-back read was cut while it waited");
    check_counters("after the cut back-to-back reads");
  endtask

  task automatic run_apb_malformed();
    logic [31:0] data;
    logic slave_error;
    bit aborted;
    int previous;
    int during;
    int raw_unit;
    int short_unit;
    logic [11:0] unused [6] = '{12'h020, 12'h024, 12'h040, 12'h100, 12'h800, 12'hFFC};

    // registers out of reset
    check_read(ADDRESS_ID, ID_VALUE, 0);
    check_read(12'h003, ID_VALUE, 0);
    check_read(ADDRESS_CONTROL, 32'h0, 0);
    check_read(ADDRESS_STATUS, 32'h0, 0);
    for (int n = 0; n < 4; n++) check_read(12'(ADDRESS_ENCODED + 4 * n), 32'h0, 0);
    foreach (unused[n]) begin
      check_read(unused[n], 32'h0, 1);
      check_write(unused[n], 32'hFFFF_FFFF, 1);
      check_read(unused[n], 32'h0, 1);
    end
    apb_write(ADDRESS_ID, 32'h0, slave_error);
    check_read(ADDRESS_ID, ID_VALUE, 0);
    check_read(ADDRESS_CONTROL, 32'h0, 0);

    load_set("malformed_dec", decode);
    load_set("small_enc", encode);
    use_units(decode, 0, decode.units());
    use_units(encode, 0, encode.units());

    // nothing is taken previous ENABLE
    start_traffic(100, 100);
    wait_cycles(1500);
    if (encode.beats_in != 0 || decode.beats_in != 0)
      error($sformatf("beats taken with ENABLE low (net_in %0d, mem_in %0d)", encode.beats_in, decode.beats_in));
    check_write(ADDRESS_CONTROL, 32'h1, 0);
    check_read(ADDRESS_CONTROL, 32'h1, 0);
    wait_status(3'b010, 3'b010, "ENABLED");
    encode.valid_percent = 80;
    decode.valid_percent = 80;
    encode.ready_percent = 70;
    decode.ready_percent = 70;
    wait_drained("apb_malformed");
    wait_cycles(200);
    check_counters("after malformed blocks");
    wait_status(3'b111, decode.malformed_seen ? 3'b110 : 3'b010, "ENABLED and MALFORMED");
    drain_reads(decode.malformed_seen ? 32'h6 : 32'h2);

    // CLEAR with bit 0 low does nothing, with bit 0 high clears
    check_write(ADDRESS_CLEAR, 32'h2, 0);
    check_counters("after CLEAR of 0x2");
    check_write(ADDRESS_CLEAR, 32'h1, 0);
    encode.clear_counters();
    decode.clear_counters();
    check_counters("after CLEAR");
    check_read(ADDRESS_STATUS, 32'h2, 0);

    // a clear while blocks leave takes effect somewhere inside its access
    use_units(encode, 0, limit(encode.units()));
    use_units(decode, 0, limit(decode.units()));
    wait_for_block(encode, 2);
    previous = encode.blocks_out;
    apb_write(ADDRESS_CLEAR, 32'h1, slave_error);
    during = encode.blocks_out;
    wait_drained("apb_malformed second pass");
    wait_cycles(200);
    apb_read(ADDRESS_ENCODED, data, slave_error);
    if (slave_error !== 1'b0 || data > encode.blocks_out - previous || data < encode.blocks_out - during)
      error($sformatf("ENCODED reads %0d after a clear among %0d to %0d later blocks", data,
                      encode.blocks_out - during, encode.blocks_out - previous));

    // ENABLE low stops new blocks, and they go once it is set again
    check_write(ADDRESS_CONTROL, 32'h0, 0);
    wait_status(3'b010, 3'b000, "not ENABLED");
    previous = encode.beats_in + decode.beats_in;
    use_units(encode, 0, 2);
    use_units(decode, 0, 2);
    wait_cycles(1500);
    if (encode.beats_in + decode.beats_in != previous) error("beats taken after ENABLE was cleared");
    enable_core();
    wait_drained("apb_malformed after ENABLE");

    // a one-beat block in the cycle after a raw block's beat 256
    foreach (decode.kind[n])
      if (decode.kind[n] == KIND_RAW) raw_unit = n;
    short_unit = decode.add_short(raw_unit, 1, model);
    check_write(ADDRESS_CLEAR, 32'h1, 0);
    encode.clear_counters();
    decode.clear_counters();
    wait_status(3'b100, 3'b000, "not MALFORMED");
    decode.valid_percent = 100;
    decode.ready_percent = 100;
    decode.schedule.push_back(raw_unit);
    decode.schedule.push_back(short_unit);
    while (decode.send_index < decode.schedule.size() - 1) @(posedge clk);
    @(posedge clk);
    if (!decode.sent_all()) error("the one-beat block did not transfer in the cycle after the raw block's beat 256");
    wait_drained("one-beat block after a raw block");
    wait_cycles(200);
    check_counters("after a one-beat block behind a raw block");
    wait_status(3'b100, 3'b100, "MALFORMED");

    // back-to-back reads cut by a core reset
    cut_drain_sweep();
  endtask

  // Main

  initial begin
    string test_plus;
    if ($value$plusargs("test=%s", test_plus)) test_name = test_plus;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    if (!$value$plusargs("blocks=%d", block_limit)) block_limit = 0;
    if (!$value$plusargs("errors=%d", report.limit)) report.limit = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    void'($urandom(seed));
    if (8.0 * period_ns + 0.2 > core_reset_ns) core_reset_ns = 8.0 * period_ns + 0.2;
    if (8.0 * period_ns + 0.2 > apb_reset_ns) apb_reset_ns = 8.0 * period_ns + 0.2;
    note($sformatf("test %s seed %0d clk %0.3f ns pclk %0.1f ns", test_name, seed, period_ns, pclk_period_ns));

    // The design's assertions count from the end of the first reset. From a random start they
    // would judge registers that no reset has set yet.
    $assertoff;

    // both resets from time 0, released apart
    rst_n = 0;
    presetn = 0;
    #(60.0 + 20.0 * period_ns);
    #(period_ns * 0.4);
    clear_of_edges();
    presetn = 1;
    #(3.3);
    clear_of_edges();
    rst_n = 1;
    wait_cycles(8);
    repeat (4) @(posedge pclk);
    $asserton;

    case (test_name)
      "workload": run_workload();
      "encode": run_encode();
      "decode": run_decode();
      "incompressible": run_incompressible();
      "normalize": run_normalize();
      "unequal": run_unequal();
      "backpressure": run_backpressure();
      "positional": run_positional();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      "apb_malformed": run_apb_malformed();
      default: error($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%s done after %0d clk cycles, %0d blocks out on mem_out and %0d on net_out", test_name, cycle,
                   encode.blocks_out, decode.blocks_out));
    foreach (report.misses[n]) error(report.misses[n]);
    if (report.errors != 0) begin
      report.limit = 0;
      report.error($sformatf("%0d errors in all", report.errors));
    end
    else $display("BENCH PASS");
    $finish;
  end

endmodule
