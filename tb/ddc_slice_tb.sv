// Slice top-level testbench

`timescale 1ns/1ps

module ddc_slice_tb;

  localparam int LANES = 8;
  localparam int BEATS = 2048 / LANES;
  localparam int LATENCY = 12;
  localparam int INPUT_DEPTH = 65536;
  localparam int FLAG_DEPTH = 65536;
  localparam int STATUS_DEPTH = 4096;
  localparam int HOLD_DEPTH = 4096;
  localparam int SCAN_DEPTH = 64;
  localparam int OPEN_END = 32'h7fffffff;
  localparam int RESET_CYCLES = 3;
  localparam int REPORT_LIMIT = 12;
  localparam int PROGRESS_CYCLES = 4096;
  localparam int WATCHDOG_CYCLES = 200;
  localparam int SUSTAINED_BEATS = 512;

  // Case line formats
  typedef struct packed {
    logic [5:0] reserved;
    logic scan_en;
    logic rst_n;
    logic ref_tvalid;
    logic ref_tlast;
    logic [7:0] ref_tuser;
    logic [20*LANES-1:0] ref_tdata;
    logic capt_tvalid;
    logic capt_tlast;
    logic capt_tuser;
    logic [10*LANES-1:0] capt_tdata;
    logic capr_tvalid;
    logic capr_tlast;
    logic capr_tuser;
    logic [10*LANES-1:0] capr_tdata;
  } input_line_t;

  typedef struct packed {
    logic [31:0] ref_cycle;
    logic [31:0] cycle;
    logic [4:0] reserved;
    logic steady;
    logic tlast;
    logic tuser;
    logic [26*LANES-1:0] tdata;
  } flag_line_t;

  typedef struct packed {
    logic [31:0] cycle;
    logic [2:0] reserved_high;
    logic table_select;
    logic [3:0] error;
    logic [7:0] reserved_low;
  } status_line_t;

  typedef struct packed {
    logic [31:0] first;
    logic [31:0] last;
  } hold_line_t;

  // Design ports
  logic clk;
  logic rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  logic s_capt_tvalid;
  logic [10*LANES-1:0] s_capt_tdata;
  logic s_capt_tlast;
  logic s_capt_tuser;
  logic s_capr_tvalid;
  logic [10*LANES-1:0] s_capr_tdata;
  logic s_capr_tlast;
  logic s_capr_tuser;
  logic s_ref_tvalid;
  logic [20*LANES-1:0] s_ref_tdata;
  logic [7:0] s_ref_tuser;
  logic s_ref_tlast;
  wire m_flag_tvalid;
  wire [26*LANES-1:0] m_flag_tdata;
  wire m_flag_tlast;
  wire m_flag_tuser;
  wire [3:0] sts_error;
  wire sts_table;
  wire [15:0] scan_out;

  ddc_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_capt_tvalid (s_capt_tvalid),
    .s_capt_tdata  (s_capt_tdata),
    .s_capt_tlast  (s_capt_tlast),
    .s_capt_tuser  (s_capt_tuser),
    .s_capr_tvalid (s_capr_tvalid),
    .s_capr_tdata  (s_capr_tdata),
    .s_capr_tlast  (s_capr_tlast),
    .s_capr_tuser  (s_capr_tuser),
    .s_ref_tvalid  (s_ref_tvalid),
    .s_ref_tdata   (s_ref_tdata),
    .s_ref_tuser   (s_ref_tuser),
    .s_ref_tlast   (s_ref_tlast),
    .m_flag_tvalid (m_flag_tvalid),
    .m_flag_tdata  (m_flag_tdata),
    .m_flag_tlast  (m_flag_tlast),
    .m_flag_tuser  (m_flag_tuser),
    .sts_error     (sts_error),
    .sts_table     (sts_table),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Case contents
  logic [$bits(input_line_t)-1:0] input_lines [INPUT_DEPTH];
  logic [$bits(flag_line_t)-1:0] flag_lines [FLAG_DEPTH];
  logic [$bits(status_line_t)-1:0] status_lines [STATUS_DEPTH];
  logic [$bits(hold_line_t)-1:0] hold_lines [HOLD_DEPTH];
  int input_count;
  int flag_count;
  int status_count;
  int hold_count;

  // Spans from scan_en high until the next reset has acted
  int scan_first [SCAN_DEPTH];
  int scan_last [SCAN_DEPTH];
  int scan_count;

  // Run state
  string test_name;
  int judge_start;
  int run_cycles;
  int flag_index;
  int status_index;
  int hold_index;
  int pair_index;
  bit finished;
  logic [26*LANES-1:0] hold_value;
  bit hold_changed;

  // Tallies
  int case_faults;
  int mismatches;
  int latency_faults;
  int observed_beats;
  int observed_rows;
  int checked_beats;
  int checked_statuses;
  int checked_windows;
  int held_cycles;
  int hold_faults;
  int unjudged_cycles;
  int steady_beats;
  int latency_min;
  int latency_max;
  int flag_counts [LANES][2][2];

  // Sustained stretch of the expected output
  int stretch_first;
  int stretch_last;
  int stretch_beats;
  int stretch_seen;

  // Read the clock period
  function automatic real clock_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value))
      value = 0.6667;
    return value;
  endfunction

  function automatic int period_ps();
    return $rtoi(clock_period() * 1000.0 + 0.5);
  endfunction

  // Print a case fault
  function automatic void case_fault(input string text);
    case_faults++;
    if (case_faults <= REPORT_LIMIT)
      $display("CASE FAULT %s", text);
  endfunction

  // Print a design mismatch
  function automatic void mismatch(input int cycle, input string text);
    mismatches++;
    if (mismatches <= REPORT_LIMIT)
      $display("MISMATCH cycle %0d: %s", cycle, text);
    if (mismatches == REPORT_LIMIT)
      $display("MISMATCH further differences are counted but not shown");
  endfunction

  // Check that a case file can be read
  function automatic void check_readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      case_fault($sformatf("%s cannot be read", path));
    else
      $fclose(handle);
  endfunction

  // Drive one input line
  task automatic drive_line(input input_line_t line);
    scan_en = line.scan_en;
    rst_n = line.rst_n;
    s_ref_tvalid = line.ref_tvalid;
    s_ref_tlast = line.ref_tlast;
    s_ref_tuser = line.ref_tuser;
    s_ref_tdata = line.ref_tdata;
    s_capt_tvalid = line.capt_tvalid;
    s_capt_tlast = line.capt_tlast;
    s_capt_tuser = line.capt_tuser;
    s_capt_tdata = line.capt_tdata;
    s_capr_tvalid = line.capr_tvalid;
    s_capr_tlast = line.capr_tlast;
    s_capr_tuser = line.capr_tuser;
    s_capr_tdata = line.capr_tdata;
  endtask

  // Load the case files
  task automatic load_case();
    string stem;
    stem = {"tests/cases/", test_name};
    check_readable({stem, ".in.hex"});
    check_readable({stem, ".out.hex"});
    check_readable({stem, ".sts.hex"});
    check_readable({stem, ".hold.hex"});
    if (case_faults != 0)
      return;

    // Fill with all ones, which no valid line can hold, then count
    for (int i = 0; i < INPUT_DEPTH; i++)
      input_lines[i] = '1;
    for (int i = 0; i < FLAG_DEPTH; i++)
      flag_lines[i] = '1;
    for (int i = 0; i < STATUS_DEPTH; i++)
      status_lines[i] = '1;
    for (int i = 0; i < HOLD_DEPTH; i++)
      hold_lines[i] = '1;
    $readmemh({stem, ".in.hex"}, input_lines);
    $readmemh({stem, ".out.hex"}, flag_lines);
    $readmemh({stem, ".sts.hex"}, status_lines);
    $readmemh({stem, ".hold.hex"}, hold_lines);

    input_count = 0;
    while (input_count < INPUT_DEPTH && input_lines[input_count] !== '1)
      input_count++;
    flag_count = 0;
    while (flag_count < FLAG_DEPTH && flag_lines[flag_count] !== '1)
      flag_count++;
    status_count = 0;
    while (status_count < STATUS_DEPTH && status_lines[status_count] !== '1)
      status_count++;
    hold_count = 0;
    while (hold_count < HOLD_DEPTH && hold_lines[hold_count] !== '1)
      hold_count++;

    if (input_count == 0)
      case_fault("no input lines");
    if (flag_count == 0)
      case_fault("no expected flag beats");
    if (status_count == 0)
      case_fault("no status checkpoints");
    if (hold_count == 0)
      case_fault("no quiet windows");
    if (input_count == INPUT_DEPTH)
      case_fault($sformatf("more than %0d input lines", INPUT_DEPTH - 1));
    if (flag_count == FLAG_DEPTH)
      case_fault($sformatf("more than %0d flag beats", FLAG_DEPTH - 1));
    if (status_count == STATUS_DEPTH)
      case_fault($sformatf("more than %0d status checkpoints", STATUS_DEPTH - 1));
    if (hold_count == HOLD_DEPTH)
      case_fault($sformatf("more than %0d quiet windows", HOLD_DEPTH - 1));
  endtask

  // Test whether a cycle falls in a span left unjudged after scan_en
  function automatic bit unjudged(input int cycle);
    for (int j = 0; j < scan_count; j++)
      if (cycle >= scan_first[j] && cycle <= scan_last[j])
        return 1'b1;
    return 1'b0;
  endfunction

  // Check the case files against their formats
  task automatic check_case();
    input_line_t line;
    flag_line_t beat;
    status_line_t status;
    hold_line_t window;
    int previous;
    int first;
    int length;

    // Find the first reset, and each span from scan_en high to the reset after it
    judge_start = -1;
    scan_count = 0;
    for (int t = 0; t < input_count; t++) begin
      line = input_line_t'(input_lines[t]);
      if (line.reserved != 0)
        case_fault($sformatf("input line %0d has reserved bits set", t));
      if (judge_start < 0 && line.rst_n == 1'b0)
        judge_start = t + RESET_CYCLES;
      if (line.rst_n == 1'b0 && scan_count > 0 && scan_last[scan_count-1] < 0)
        scan_last[scan_count-1] = t + RESET_CYCLES - 1;
      if (line.scan_en == 1'b1 && (scan_count == 0 || scan_last[scan_count-1] >= 0)) begin
        if (scan_count == SCAN_DEPTH) begin
          case_fault($sformatf("more than %0d spans with scan_en high", SCAN_DEPTH));
        end else begin
          scan_first[scan_count] = t;
          scan_last[scan_count] = -1;
          scan_count++;
        end
      end
    end
    if (scan_count > 0 && scan_last[scan_count-1] < 0)
      scan_last[scan_count-1] = OPEN_END;
    if (judge_start < 0)
      case_fault("rst_n is never low");
    run_cycles = input_count;

    // Check the expected beats and find the longest unbroken stretch
    previous = -1;
    stretch_first = 0;
    stretch_last = -1;
    stretch_beats = 0;
    first = 0;
    length = 0;
    for (int j = 0; j < flag_count; j++) begin
      beat = flag_line_t'(flag_lines[j]);
      if (beat.reserved != 0)
        case_fault($sformatf("flag beat %0d has reserved bits set", j));
      if (int'(beat.cycle) <= previous)
        case_fault($sformatf("flag beat %0d is not after the one before", j));
      if (int'(beat.cycle) < judge_start)
        case_fault($sformatf("flag beat %0d is expected before the first reset has acted", j));
      if (unjudged(beat.cycle))
        case_fault($sformatf("flag beat %0d is expected while scan_en has left the state undefined", j));
      if (beat.steady && int'(beat.cycle) - int'(beat.ref_cycle) != LATENCY)
        case_fault($sformatf("steady flag beat %0d has a latency of %0d", j, int'(beat.cycle) - int'(beat.ref_cycle)));
      if (int'(beat.cycle) == previous + 1 && length > 0) begin
        length++;
      end else begin
        first = beat.cycle;
        length = 1;
      end
      if (length > stretch_beats) begin
        stretch_first = first;
        stretch_last = beat.cycle;
        stretch_beats = length;
      end
      previous = beat.cycle;
    end
    if (previous >= run_cycles)
      run_cycles = previous + 1;

    // Check the status checkpoints
    previous = -1;
    for (int j = 0; j < status_count; j++) begin
      status = status_line_t'(status_lines[j]);
      if (status.reserved_high != 0 || status.reserved_low != 0)
        case_fault($sformatf("status checkpoint %0d has reserved bits set", j));
      if (int'(status.cycle) <= previous)
        case_fault($sformatf("status checkpoint %0d is not after the one before", j));
      if (int'(status.cycle) < judge_start)
        case_fault($sformatf("status checkpoint %0d is before the first reset has acted", j));
      if (unjudged(status.cycle))
        case_fault($sformatf("status checkpoint %0d falls where scan_en has left the state undefined", j));
      previous = status.cycle;
    end
    if (previous >= run_cycles)
      run_cycles = previous + 1;

    // Check the quiet windows
    previous = -1;
    for (int j = 0; j < hold_count; j++) begin
      window = hold_line_t'(hold_lines[j]);
      if (int'(window.first) <= previous || window.last <= window.first)
        case_fault($sformatf("quiet window %0d is empty or not after the one before", j));
      if (int'(window.first) < judge_start)
        case_fault($sformatf("quiet window %0d opens before the first reset has acted", j));
      if (int'(window.last) >= input_count)
        case_fault($sformatf("quiet window %0d ends after the last input line", j));
      for (int k = 0; k < scan_count; k++)
        if (int'(window.last) >= scan_first[k] && int'(window.first) <= scan_last[k])
          case_fault($sformatf("quiet window %0d overlaps a span with scan_en high", j));
      previous = window.last;
    end
  endtask

  // Compare one expected flag beat
  function automatic void check_beat(input int cycle, input int index, input flag_line_t beat);
    logic [25:0] want;
    logic [25:0] got;
    string place;

    if (m_flag_tvalid !== 1'b1) begin
      mismatch(cycle, $sformatf("beat %0d m_flag_tvalid expected 1, got %b", index, m_flag_tvalid));
      return;
    end
    checked_beats++;
    if (m_flag_tlast !== beat.tlast)
      mismatch(cycle, $sformatf("beat %0d m_flag_tlast expected %b, got %b", index, beat.tlast, m_flag_tlast));
    if (m_flag_tuser !== beat.tuser)
      mismatch(cycle, $sformatf("beat %0d m_flag_tuser expected %b, got %b", index, beat.tuser, m_flag_tuser));

    for (int lane = 0; lane < LANES; lane++) begin
      want = beat.tdata[26*lane +: 26];
      got = m_flag_tdata[26*lane +: 26];
      place = $sformatf("beat %0d lane %0d", index, lane);
      if (got[25] !== want[25])
        mismatch(cycle, $sformatf("%s transmitted flag expected %b, got %b", place, want[25], got[25]));
      if (got[24] !== want[24])
        mismatch(cycle, $sformatf("%s reflected flag expected %b, got %b", place, want[24], got[24]));
      if (got[23:12] !== want[23:12])
        mismatch(cycle, $sformatf("%s transmitted magnitude expected %0d, got %0d", place, want[23:12], got[23:12]));
      if (got[11:0] !== want[11:0])
        mismatch(cycle, $sformatf("%s reflected magnitude expected %0d, got %0d", place, want[11:0], got[11:0]));
    end
  endfunction

  // Test whether an expected beat ends a row
  function automatic bit ends_row(input int index);
    flag_line_t beat;
    if (index < 0 || index >= flag_count)
      return 1'b0;
    beat = flag_line_t'(flag_lines[index]);
    return beat.tlast;
  endfunction

  // Pair the next observed beat after the nearest expected row end
  function automatic void resync_pairing();
    int behind;
    int ahead;
    for (int distance = 0; distance < BEATS; distance++) begin
      behind = pair_index - 1 - distance;
      ahead = pair_index - 1 + distance;
      if (ends_row(behind)) begin
        pair_index = behind + 1;
        return;
      end
      if (ends_row(ahead)) begin
        pair_index = ahead + 1;
        return;
      end
    end
  endfunction

  // Record an observed flag beat
  function automatic void observe_beat(input int cycle);
    flag_line_t paired;
    int latency;
    logic [25:0] got;

    // Pair beats in order, so a shifted output shows as a latency
    if (pair_index < flag_count) begin
      paired = flag_line_t'(flag_lines[pair_index]);
      if (paired.steady) begin
        latency = cycle - int'(paired.ref_cycle);
        steady_beats++;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        if (latency != LATENCY) begin
          latency_faults++;
          if (latency_faults <= REPORT_LIMIT)
            $display("LATENCY beat %0d left %0d cycles after its reference beat", pair_index, latency);
        end
      end
    end
    pair_index++;
    observed_beats++;

    if (cycle >= stretch_first && cycle <= stretch_last)
      stretch_seen++;

    for (int lane = 0; lane < LANES; lane++) begin
      got = m_flag_tdata[26*lane +: 26];
      if (!$isunknown(got[25]))
        flag_counts[lane][0][got[25]]++;
      if (!$isunknown(got[24]))
        flag_counts[lane][1][got[24]]++;
    end

    if (m_flag_tlast === 1'b1) begin
      resync_pairing();
      observed_rows++;
      $display("row %0d out at cycle %0d: %0d beats checked, %0d mismatches", observed_rows, cycle, checked_beats, mismatches);
    end
  endfunction

  // Check the outputs of one cycle
  function automatic void check_cycle(input int cycle);
    flag_line_t beat;
    status_line_t status;

    if ($isunknown({m_flag_tvalid, m_flag_tlast, m_flag_tuser, sts_error, sts_table}))
      mismatch(cycle, $sformatf("unknown control output: tvalid %b tlast %b tuser %b sts_error %b sts_table %b",
                                m_flag_tvalid, m_flag_tlast, m_flag_tuser, sts_error, sts_table));

    // Compare the expected beat, or expect none
    beat = flag_line_t'(flag_lines[flag_index]);
    if (flag_index < flag_count && int'(beat.cycle) == cycle) begin
      check_beat(cycle, flag_index, beat);
      flag_index++;
    end else if (m_flag_tvalid === 1'b1) begin
      mismatch(cycle, "m_flag_tvalid expected 0, got 1");
    end

    if (m_flag_tvalid === 1'b1)
      observe_beat(cycle);

    // Compare a status checkpoint
    status = status_line_t'(status_lines[status_index]);
    if (status_index < status_count && int'(status.cycle) == cycle) begin
      checked_statuses++;
      if (sts_error !== status.error)
        mismatch(cycle, $sformatf("checkpoint %0d sts_error expected %b, got %b", status_index, status.error, sts_error));
      if (sts_table !== status.table_select)
        mismatch(cycle, $sformatf("checkpoint %0d sts_table expected %b, got %b", status_index, status.table_select, sts_table));
      status_index++;
    end
  endfunction

  // Check that m_flag_tdata holds inside a quiet window
  function automatic void check_hold(input int cycle);
    hold_line_t window;
    logic [25:0] want;
    logic [25:0] got;

    if (hold_index >= hold_count)
      return;
    window = hold_line_t'(hold_lines[hold_index]);
    if (cycle < int'(window.first))
      return;

    if (cycle == int'(window.first)) begin
      hold_value = m_flag_tdata;
      hold_changed = 1'b0;
    end else if (m_flag_tdata !== hold_value) begin
      hold_faults++;
      if (!hold_changed) begin
        for (int lane = LANES - 1; lane >= 0; lane--) begin
          want = hold_value[26*lane +: 26];
          got = m_flag_tdata[26*lane +: 26];
          if (got !== want)
            mismatch(cycle, $sformatf("quiet window %0d (cycles %0d to %0d) lane %0d m_flag_tdata changed from %h to %h",
                                      hold_index, window.first, window.last, lane, want, got));
        end
      end
      hold_changed = 1'b1;
    end
    held_cycles++;

    if (cycle == int'(window.last)) begin
      checked_windows++;
      hold_index++;
    end
  endfunction

  // Print the tallies and the verdict
  task automatic finish_run(input string reason);
    real pixels_per_cycle;
    int failed;

    if (finished)
      return;
    finished = 1'b1;
    if (reason != "")
      $display("STOPPED %s", reason);

    $display("checked %0d of %0d flag beats and %0d of %0d status checkpoints", checked_beats, flag_count, checked_statuses, status_count);
    $display("checked %0d of %0d quiet windows over %0d cycles, %0d cycles with changed flag data", checked_windows, hold_count, held_cycles, hold_faults);
    $display("left %0d cycles unjudged after scan_en high, in %0d spans", unjudged_cycles, scan_count);
    $display("observed %0d flag beats in %0d rows, %0d of them steady", observed_beats, observed_rows, steady_beats);
    $display("flags seen per lane (transmitted 0 and 1, reflected 0 and 1):");
    for (int lane = 0; lane < LANES; lane++)
      $display("  lane %0d: %6d %6d   %6d %6d", lane, flag_counts[lane][0][0], flag_counts[lane][0][1],
               flag_counts[lane][1][0], flag_counts[lane][1][1]);

    // Report the latency over steady beats
    if (steady_beats > 0) begin
      $display("latency over steady beats: %0d to %0d cycles", latency_min, latency_max);
      $display("FIGURE latency_cycles %0d", latency_max);
    end else begin
      $display("no steady beat was observed, so the latency is not measured");
    end

    // Report the sustained throughput of the workload
    if (test_name == "workload" && stretch_beats > 0) begin
      pixels_per_cycle = real'(LANES * stretch_seen) / real'(stretch_last - stretch_first + 1);
      $display("sustained stretch: cycles %0d to %0d, %0d beats expected, %0d seen", stretch_first, stretch_last, stretch_beats, stretch_seen);
      $display("FIGURE pixels_per_cycle %.2f", pixels_per_cycle);
    end

    failed = 0;
    if (reason != "")
      failed = 1;
    if (case_faults != 0) begin
      $display("%0d case faults", case_faults);
      failed = 1;
    end
    if (mismatches != 0) begin
      $display("%0d mismatches", mismatches);
      failed = 1;
    end
    if (latency_faults != 0) begin
      $display("%0d steady beats left at a latency other than %0d", latency_faults, LATENCY);
      failed = 1;
    end
    if (flag_index != flag_count || status_index != status_count || hold_index != hold_count) begin
      $display("%0d flag beats, %0d checkpoints and %0d quiet windows were never reached",
               flag_count - flag_index, status_count - status_index, hold_count - hold_index);
      failed = 1;
    end
    if (test_name == "workload" && stretch_beats < SUSTAINED_BEATS) begin
      $display("the longest unbroken output stretch is %0d beats, under the %0d needed for throughput", stretch_beats, SUSTAINED_BEATS);
      failed = 1;
    end

    if (failed != 0) begin
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Generate the clock
  /* verilator lint_off ZERODLY */
  initial begin
    int period;
    clk = 1'b0;
    period = period_ps();
    forever begin
      #((period - period / 2) / 1000.0);
      clk = 1'b1;
      #((period / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // Replay the case
  task automatic run_case();
    input_line_t idle;
    real drive_ns;
    real sample_ns;

    // Start with every input quiet
    idle = '0;
    idle.rst_n = 1'b1;
    drive_line(idle);
    scan_in = '0;
    finished = 1'b0;
    case_faults = 0;
    mismatches = 0;
    latency_faults = 0;
    observed_beats = 0;
    observed_rows = 0;
    checked_beats = 0;
    checked_statuses = 0;
    checked_windows = 0;
    held_cycles = 0;
    hold_faults = 0;
    unjudged_cycles = 0;
    steady_beats = 0;
    latency_min = 1 << 30;
    latency_max = -1;
    stretch_seen = 0;
    flag_index = 0;
    status_index = 0;
    hold_index = 0;
    pair_index = 0;
    foreach (flag_counts[lane, stream, value])
      flag_counts[lane][stream][value] = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      finish_run("no +test=NAME given");
      return;
    end
    $display("test %s, clock period %0d ps", test_name, period_ps());

    load_case();
    if (case_faults == 0)
      check_case();
    if (case_faults != 0) begin
      finish_run("the case files are not usable");
      return;
    end
    $display("case: %0d input cycles, %0d flag beats, %0d status checkpoints, %0d quiet windows",
             input_count, flag_count, status_count, hold_count);
    $display("outputs are judged from cycle %0d, %0d cycles after the first reset line", judge_start, RESET_CYCLES);
    for (int j = 0; j < scan_count; j++)
      $display("outputs are not judged from cycle %0d, where scan_en rises, to cycle %0d", scan_first[j],
               scan_last[j] == OPEN_END ? run_cycles - 1 : scan_last[j]);
    if (run_cycles > input_count)
      $display("expected output goes on to cycle %0d, so the inputs stay idle after the last line", run_cycles - 1);

    // End the run if the case overruns
    fork
      begin
        repeat (input_count + WATCHDOG_CYCLES)
          @(posedge clk);
        finish_run($sformatf("watchdog: %0d cycles passed, the case has %0d", input_count + WATCHDOG_CYCLES, input_count));
      end
    join_none

    // Drive each line after the edge before its own, and sample before its own edge
    drive_ns = period_ps() * 0.2 / 1000.0;
    sample_ns = period_ps() * 0.5 / 1000.0;
    for (int cycle = 0; cycle < run_cycles; cycle++) begin
      if (cycle > 0) begin
        @(posedge clk);
        #(drive_ns);
      end
      drive_line(cycle < input_count ? input_line_t'(input_lines[cycle]) : idle);
      if (cycle == 0)
        continue;
      #(sample_ns);
      if (cycle >= judge_start && unjudged(cycle)) begin
        unjudged_cycles++;
      end else if (cycle >= judge_start) begin
        check_cycle(cycle);
        check_hold(cycle);
      end
      if (cycle % PROGRESS_CYCLES == 0)
        $display("cycle %0d of %0d: %0d beats checked, %0d mismatches", cycle, run_cycles, checked_beats, mismatches);
    end
    finish_run("");
  endtask

  initial
    run_case();
  /* verilator lint_on ZERODLY */

endmodule
