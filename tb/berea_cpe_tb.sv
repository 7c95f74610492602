// ============================================================================
// berea_cpe_tb.sv : self-checking top-level testbench of BEREA-CPE
// ============================================================================

module berea_cpe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int          INGRESS_DEPTH    = 65536;
  localparam int          EGRESS_DEPTH     = 65536;
  localparam int          COMPLETION_DEPTH = 16384;
  localparam int          META_DEPTH       = 8;
  localparam int          RECORD_DEPTH     = 8192;
  localparam int          THREAD_TAGS      = 16;
  localparam int          CONFIG_QUEUE     = 16;
  localparam int          QUEUES           = 17;
  localparam int          MIN_RESET        = 8;
  localparam int          BOOT_RESET       = 12;
  localparam int          DRAIN_CYCLES     = 256;
  localparam int          HOLD_WAIT        = 4096;
  localparam logic [63:0] NO_VALUE         = '1;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         ingress_valid;
  logic         ingress_start;
  logic         ingress_end;
  logic         ingress_config;
  logic [3:0]   ingress_thread;
  logic [127:0] ingress_data;
  logic         ingress_ready;
  logic         egress_valid;
  logic         egress_start;
  logic         egress_end;
  logic         egress_config;
  logic [3:0]   egress_thread;
  logic [127:0] egress_data;
  logic         egress_ready;
  logic         completion_valid;
  logic [15:0]  completion_data;
  logic         scan_enable;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  berea_cpe dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ingress_valid    (ingress_valid),
    .ingress_start    (ingress_start),
    .ingress_end      (ingress_end),
    .ingress_config   (ingress_config),
    .ingress_thread   (ingress_thread),
    .ingress_data     (ingress_data),
    .ingress_ready    (ingress_ready),
    .egress_valid     (egress_valid),
    .egress_start     (egress_start),
    .egress_end       (egress_end),
    .egress_config    (egress_config),
    .egress_thread    (egress_thread),
    .egress_data      (egress_data),
    .egress_ready     (egress_ready),
    .completion_valid (completion_valid),
    .completion_data  (completion_data),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Case storage
  // ==========================================================================

  logic [143:0] ingress_lines    [INGRESS_DEPTH];
  logic [135:0] egress_lines     [EGRESS_DEPTH];
  logic [15:0]  completion_lines [COMPLETION_DEPTH];
  logic [63:0]  meta_lines       [META_DEPTH];

  string case_name;
  int    ingress_count;
  int    egress_count;
  int    completion_count;
  int    cycle_limit;

  // expected stream cursors, per thread and for configuration replies
  int egress_next        [QUEUES];
  int egress_ordinal     [QUEUES];
  int completion_next    [THREAD_TAGS];
  int completion_ordinal [THREAD_TAGS];
  int egress_received;
  int completion_received;

  // workload records
  int          record_count;
  int          record_thread [RECORD_DEPTH];
  logic [7:0]  record_tag    [RECORD_DEPTH];
  int          record_blocks [RECORD_DEPTH];
  longint      record_done   [RECORD_DEPTH];
  int          record_cursor [THREAD_TAGS];
  int          record_aad    [RECORD_DEPTH];

  // hashed blocks, dated by the egress beat that carries each one
  int          output_cursor [THREAD_TAGS];
  int          hashed_count;
  longint      hashed_cycle  [RECORD_DEPTH];
  int          hashed_blocks [RECORD_DEPTH];

  // first and last CMPL word times of thread 0, for the dependent case
  int     thread0_seen;
  longint thread0_cycle [2];

  // ==========================================================================
  // Run settings
  // ==========================================================================

  typedef enum int {
    PHASE_BOOT,
    PHASE_PRE,
    PHASE_RESET,
    PHASE_RUN,
    PHASE_DRAIN,
    PHASE_END
  } phase_t;

  real         period_ns;
  string       test_name;
  string       pre_name;
  string       post_name;
  int          seed;
  int          boot_reset;
  bit          backpressure;
  bit          backpressure_pre;
  bit          check_spacing;
  bit          measure_blocks;
  bit          random_reset;
  bit          trace;
  int          stall_percent;
  longint      forced_reset_at;
  logic [31:0] random_state;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  phase_t       phase;
  longint       cycle;
  longint       case_start;
  longint       reset_at;
  int           reset_count;
  int           drain_count;
  longint       stall_count;
  longint       refusal_count;
  bit           comparing;
  bit           armed;
  bit           failed;
  logic [3:0]   reset_seen;
  logic [3:0]   completion_seen;
  bit           egress_hold;
  bit           stall_for_reset;
  logic [135:0] egress_held;

  int           drive_index;
  int           drive_gap;
  bit           drive_offering;

  logic         next_rst_n;
  logic         next_valid;
  logic [135:0] next_beat;
  logic         next_egress_ready;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic fail(input string message);
    if (!failed)
      $display("BENCH FAIL %s", message);
    failed = 1'b1;
    phase  = PHASE_END;
    $finish;
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Icarus misreads $isunknown on a concatenation, so an XOR reduction finds X
  function automatic bit unknown(input logic [135:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic int egress_queue(input logic [135:0] beat);
    return beat[132] ? CONFIG_QUEUE : int'(beat[131:128]);
  endfunction

  function automatic string queue_name(input int queue);
    if (queue == CONFIG_QUEUE)
      return "config";
    return $sformatf("%0d", queue);
  endfunction

  function automatic int find_egress(input int queue, input int from);
    for (int i = from; i < egress_count; i++)
      if (egress_queue(egress_lines[i]) == queue)
        return i;
    return egress_count;
  endfunction

  function automatic int find_completion(input int thread, input int from);
    for (int i = from; i < completion_count; i++)
      if (int'(completion_lines[i][11:8]) == thread)
        return i;
    return completion_count;
  endfunction

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("case file %s is missing", path));
    else
      $fclose(handle);
  endtask

  // ==========================================================================
  // Case loading
  // ==========================================================================

  task automatic load_case(input string name);
    string base;
    base      = {"tests/cases/", name};
    case_name = name;

    // meta counts
    require_file({base, ".meta.hex"});
    require_file({base, ".ingress.hex"});
    require_file({base, ".egress.hex"});
    require_file({base, ".completion.hex"});
    if (failed)
      return;
    for (int i = 0; i < META_DEPTH; i++)
      meta_lines[i] = NO_VALUE;
    $readmemh({base, ".meta.hex"}, meta_lines);
    for (int i = 0; i < 4; i++)
      if (meta_lines[i] == NO_VALUE)
        fail($sformatf("case %s meta line %0d is missing", name, i));
    if (failed)
      return;
    ingress_count    = int'(meta_lines[0]);
    egress_count     = int'(meta_lines[1]);
    completion_count = int'(meta_lines[2]);
    cycle_limit      = int'(meta_lines[3]);
    if (meta_lines[0] > 64'(INGRESS_DEPTH - 1) || meta_lines[1] > 64'(EGRESS_DEPTH - 1) ||
        meta_lines[2] > 64'(COMPLETION_DEPTH - 1) || meta_lines[3] == 0 || meta_lines[3] > 64'(32'h7fffffff))
      fail($sformatf("case %s meta counts %0d %0d %0d %0d exceed the bench", name,
                     ingress_count, egress_count, completion_count, cycle_limit));
    if (failed)
      return;

    // streams, with all-ones lines marking where each file ends
    for (int i = 0; i <= ingress_count; i++)
      ingress_lines[i] = '1;
    for (int i = 0; i <= egress_count; i++)
      egress_lines[i] = '1;
    for (int i = 0; i <= completion_count; i++)
      completion_lines[i] = '1;
    if (ingress_count > 0)
      $readmemh({base, ".ingress.hex"}, ingress_lines);
    if (egress_count > 0)
      $readmemh({base, ".egress.hex"}, egress_lines);
    if (completion_count > 0)
      $readmemh({base, ".completion.hex"}, completion_lines);

    // line counts against meta
    for (int i = 0; i < ingress_count; i++)
      if (ingress_lines[i][135])
        fail($sformatf("case %s ingress file holds %0d of %0d beats", name, i, ingress_count));
    if (!ingress_lines[ingress_count][135])
      fail($sformatf("case %s ingress file holds more than %0d beats", name, ingress_count));
    for (int i = 0; i < egress_count; i++)
      if (egress_lines[i][135])
        fail($sformatf("case %s egress file holds %0d of %0d beats", name, i, egress_count));
    if (!egress_lines[egress_count][135])
      fail($sformatf("case %s egress file holds more than %0d beats", name, egress_count));
    for (int i = 0; i < completion_count; i++)
      if (completion_lines[i] == 16'hffff)
        fail($sformatf("case %s completion file holds %0d of %0d words", name, i, completion_count));
    if (completion_lines[completion_count] != 16'hffff)
      fail($sformatf("case %s completion file holds more than %0d words", name, completion_count));
  endtask

  task automatic index_records();
    int aad_bytes;
    int payload_bytes;
    record_count = 0;
    for (int i = 0; i < ingress_count; i++) begin
      if (!ingress_lines[i][132] && ingress_lines[i][134]) begin
        if (record_count == RECORD_DEPTH) begin
          fail($sformatf("case %s holds more than %0d records", case_name, RECORD_DEPTH));
          return;
        end
        aad_bytes                   = int'(ingress_lines[i][15:0]);
        payload_bytes               = int'(ingress_lines[i][31:16]);
        record_thread[record_count] = int'(ingress_lines[i][131:128]);
        record_tag[record_count]    = ingress_lines[i][47:40];
        record_blocks[record_count] = (aad_bytes + 15) / 16 + (payload_bytes + 15) / 16 + 1;
        record_aad[record_count]    = (aad_bytes + 15) / 16;
        record_done[record_count]   = -1;
        record_count++;
      end
    end
    for (int t = 0; t < THREAD_TAGS; t++) begin
      record_cursor[t] = 0;
      output_cursor[t] = 0;
    end
    hashed_count = 0;
  endtask

  // ==========================================================================
  // Case start and end
  // ==========================================================================

  task automatic start_case(input string name, input bit compare, input bit offer_at_once);
    load_case(name);
    if (failed)
      return;
    if (compare && measure_blocks)
      index_records();
    for (int q = 0; q < QUEUES; q++) begin
      egress_next[q]    = find_egress(q, 0);
      egress_ordinal[q] = 0;
    end
    for (int t = 0; t < THREAD_TAGS; t++) begin
      completion_next[t]    = find_completion(t, 0);
      completion_ordinal[t] = 0;
    end
    egress_received     = 0;
    completion_received = 0;
    thread0_seen        = 0;
    drive_index         = 0;
    drive_offering      = 1'b0;
    drive_gap           = (offer_at_once || ingress_count == 0) ? 0 : int'(ingress_lines[0][143:136]);
    comparing           = compare;
    stall_for_reset     = 1'b0;
    case_start          = cycle;
    phase               = compare ? PHASE_RUN : PHASE_PRE;
  endtask

  task automatic report_missing();
    for (int q = 0; q < QUEUES; q++)
      if (egress_next[q] < egress_count) begin
        fail($sformatf("case %s timeout after %0d cycles: egress thread %s index %0d expected %h got none",
                       case_name, cycle - case_start, queue_name(q), egress_ordinal[q],
                       egress_lines[egress_next[q]]));
        return;
      end
    for (int t = 0; t < THREAD_TAGS; t++)
      if (completion_next[t] < completion_count) begin
        fail($sformatf("case %s timeout after %0d cycles: completion thread %0d index %0d expected %h got none",
                       case_name, cycle - case_start, t, completion_ordinal[t],
                       completion_lines[completion_next[t]]));
        return;
      end
    fail($sformatf("case %s timeout after %0d cycles: ingress beat %0d of %0d not accepted",
                   case_name, cycle - case_start, drive_index, ingress_count));
  endtask

  task automatic check_spacing_of_thread0();
    longint spacing;
    if (thread0_seen < 2) begin
      fail($sformatf("case %s thread 0 gave %0d CMPL words, two needed", case_name, thread0_seen));
      return;
    end
    if (meta_lines[4] == NO_VALUE) begin
      fail($sformatf("case %s meta line 4 is missing", case_name));
      return;
    end
    spacing = thread0_cycle[1] - thread0_cycle[0];
    $display("case %s thread 0 CMPL spacing %0d cycles", case_name, spacing);
    if (spacing != longint'(meta_lines[4]))
      fail($sformatf("case %s thread 0 CMPL spacing expected %0d got %0d cycles",
                     case_name, meta_lines[4], spacing));
  endtask

  task automatic report_cycles_per_block();
    longint window_start;
    longint window_end;
    longint blocks;
    int     first_record [THREAD_TAGS];
    int     last_record  [THREAD_TAGS];
    real    cycles_per_block;

    for (int t = 0; t < THREAD_TAGS; t++) begin
      first_record[t] = -1;
      last_record[t]  = -1;
    end
    for (int r = 0; r < record_count; r++) begin
      if (record_done[r] < 0) begin
        fail($sformatf("case %s record %0d of thread %0d (tag %h) has no completion word",
                       case_name, r, record_thread[r], record_tag[r]));
        return;
      end
      if (first_record[record_thread[r]] < 0)
        first_record[record_thread[r]] = r;
      last_record[record_thread[r]] = r;
    end

    // steady-state window between every thread's first and last record
    window_start = 0;
    window_end   = cycle;
    for (int t = 0; t < THREAD_TAGS; t++)
      if (first_record[t] >= 0) begin
        if (record_done[first_record[t]] > window_start)
          window_start = record_done[first_record[t]];
        if (record_done[last_record[t]] < window_end)
          window_end = record_done[last_record[t]];
      end
    // Blocks hashed inside the window. The header echo dates a record's AAD
    // blocks, each payload beat its own block, and the tag beat the length
    // block, so records that straddle the window's ends count in part.
    blocks = 0;
    for (int e = 0; e < hashed_count; e++)
      if (hashed_cycle[e] > window_start && hashed_cycle[e] <= window_end)
        blocks += longint'(hashed_blocks[e]);
    if (record_count == 0 || window_end <= window_start || blocks == 0) begin
      fail($sformatf("case %s has no steady-state window (%0d records, cycles %0d to %0d)",
                     case_name, record_count, window_start, window_end));
      return;
    end
    cycles_per_block = real'(window_end - window_start) / real'(blocks);
    $display("case %s window %0d cycles, %0d blocks", case_name, window_end - window_start, blocks);
    $display("FIGURE cycles_per_block %0.2f", cycles_per_block);
  endtask

  task automatic end_case();
    if (check_spacing)
      check_spacing_of_thread0();
    if (measure_blocks && !failed)
      report_cycles_per_block();
    if (failed)
      return;
    $display("case %s passed: %0d ingress, %0d egress, %0d completion in %0d cycles",
             case_name, ingress_count, egress_count, completion_count, cycle - case_start);
    $display("case %s waited %0d cycles on ingress_ready and %0d cycles on egress_ready",
             case_name, refusal_count, stall_count);
    phase = PHASE_END;
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Output checks
  // ==========================================================================

  task automatic take_egress(input logic [135:0] beat);
    int queue;
    int index;
    queue = egress_queue(beat);
    index = egress_next[queue];
    if (trace)
      $display("cycle %0d egress thread %s index %0d %h", cycle - case_start, queue_name(queue),
               egress_ordinal[queue], beat);
    if (index >= egress_count) begin
      fail($sformatf("case %s egress thread %s index %0d expected none got %h",
                     case_name, queue_name(queue), egress_ordinal[queue], beat));
      return;
    end
    if (beat !== egress_lines[index]) begin
      fail($sformatf("case %s egress thread %s index %0d expected %h got %h",
                     case_name, queue_name(queue), egress_ordinal[queue], egress_lines[index], beat));
      return;
    end
    egress_next[queue] = find_egress(queue, index + 1);
    egress_ordinal[queue]++;
    egress_received++;
    if (measure_blocks && !beat[132])
      date_hashed_blocks(int'(beat[131:128]), beat[134]);
  endtask

  task automatic date_hashed_blocks(input int thread, input bit first);
    int blocks;
    blocks = 1;
    if (first) begin
      blocks = 0;
      for (int r = output_cursor[thread]; r < record_count; r++)
        if (record_thread[r] == thread) begin
          blocks               = record_aad[r];
          output_cursor[thread] = r + 1;
          break;
        end
    end
    if (hashed_count == RECORD_DEPTH) begin
      fail($sformatf("case %s has more than %0d output beats to date", case_name, RECORD_DEPTH));
      return;
    end
    hashed_cycle[hashed_count]  = cycle;
    hashed_blocks[hashed_count] = blocks;
    hashed_count++;
  endtask

  task automatic take_completion(input logic [15:0] word);
    int thread;
    int index;
    thread = int'(word[11:8]);
    index  = completion_next[thread];
    if (trace)
      $display("cycle %0d completion thread %0d index %0d %h", cycle - case_start, thread,
               completion_ordinal[thread], word);
    if (index >= completion_count) begin
      fail($sformatf("case %s completion thread %0d index %0d expected none got %h",
                     case_name, thread, completion_ordinal[thread], word));
      return;
    end
    if (word !== completion_lines[index]) begin
      fail($sformatf("case %s completion thread %0d index %0d expected %h got %h",
                     case_name, thread, completion_ordinal[thread], completion_lines[index], word));
      return;
    end
    completion_next[thread] = find_completion(thread, index + 1);
    completion_ordinal[thread]++;
    completion_received++;

    // CMPL times
    if (thread == 0 && word[15:12] >= 4'd1 && word[15:12] <= 4'd7) begin
      if (thread0_seen == 0)
        thread0_cycle[0] = cycle;
      thread0_cycle[1] = cycle;
      thread0_seen++;
    end
    if (measure_blocks && word[15:12] >= 4'd1 && word[15:12] <= 4'd7)
      for (int r = record_cursor[thread]; r < record_count; r++)
        if (record_thread[r] == thread && record_tag[r] == word[7:0]) begin
          record_done[r]        = cycle;
          record_cursor[thread] = r + 1;
          break;
        end
  endtask

  // Port rules hold in every phase once the first reset has reached the
  // ports. Output registers clear one edge after rst_pin_q, so a sample two
  // edges after rst_n was low must be quiet, and ingress_ready stays low one
  // edge longer because it waits for rst_core_q.
  task automatic check_ports();
    bit quiet_valid;
    bit quiet_ready;
    quiet_valid = !reset_seen[2];
    quiet_ready = !reset_seen[2] || !reset_seen[3];
    if (quiet_valid)
      armed = 1'b1;
    if (!armed)
      return;

    // unknown controls
    if (unknown(136'({ingress_ready, egress_valid, completion_valid})))
      fail($sformatf("case %s cycle %0d: control output unknown", case_name, cycle));
    if (egress_valid && unknown(136'({egress_start, egress_end, egress_config, egress_thread, egress_data})))
      fail($sformatf("case %s cycle %0d: egress beat unknown while valid", case_name, cycle));
    if (completion_valid && unknown(136'(completion_data)))
      fail($sformatf("case %s cycle %0d: completion word unknown while valid", case_name, cycle));

    // quiet in reset
    if (quiet_ready && ingress_ready)
      fail($sformatf("case %s cycle %0d: ingress_ready high in reset or before rst_core_q release", case_name, cycle));
    if (quiet_valid && egress_valid)
      fail($sformatf("case %s cycle %0d: egress_valid high in reset", case_name, cycle));
    if (quiet_valid && completion_valid)
      fail($sformatf("case %s cycle %0d: completion_valid high in reset", case_name, cycle));

    // stalled egress beat holds
    if (egress_hold && !quiet_valid &&
        (!egress_valid || {1'b0, egress_start, egress_end, egress_config, egress_thread, egress_data} !== egress_held))
      fail($sformatf("case %s cycle %0d: stalled egress beat changed from %h to valid %b %h",
                     case_name, cycle, egress_held, egress_valid,
                     {1'b0, egress_start, egress_end, egress_config, egress_thread, egress_data}));
    egress_hold = egress_valid && !egress_ready;
    egress_held = {1'b0, egress_start, egress_end, egress_config, egress_thread, egress_data};
  endtask

  task automatic collect_outputs();
    if (!armed || !comparing)
      return;
    if (egress_valid && !egress_ready)
      stall_count++;
    if (ingress_valid && !ingress_ready)
      refusal_count++;
    if (egress_valid && egress_ready)
      take_egress({1'b0, egress_start, egress_end, egress_config, egress_thread, egress_data});
    if (completion_valid && !failed)
      take_completion(completion_data);
  endtask

  // ==========================================================================
  // Ingress driver
  // ==========================================================================

  task automatic drive_ingress();
    if (drive_offering && ingress_valid && ingress_ready) begin
      drive_index++;
      drive_offering = 1'b0;
      if (drive_index < ingress_count)
        drive_gap = int'(ingress_lines[drive_index][143:136]);
    end
    if (!drive_offering && drive_index < ingress_count) begin
      if (drive_gap == 0) begin
        drive_offering = 1'b1;
        next_beat      = ingress_lines[drive_index][135:0];
      end
      else
        drive_gap--;
    end
    next_valid = drive_offering;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic step_phase();
    case (phase)
      PHASE_BOOT: begin
        if (!rst_n)
          reset_count++;
        if (reset_count >= boot_reset) begin
          next_rst_n = 1'b1;
          if (pre_name != "")
            start_case(pre_name, 1'b0, 1'b0);
          else
            start_case(post_name, 1'b1, 1'b0);
          if (!failed && phase == PHASE_PRE)
            choose_reset_point();
          if (!failed)
            drive_ingress();
        end
      end
      PHASE_PRE: begin
        if (cycle - case_start < reset_at)
          drive_ingress();
        else if (!random_reset && !(egress_valid && !egress_ready && completion_alternates()) &&
                 cycle - case_start < reset_at + HOLD_WAIT) begin
          stall_for_reset = 1'b1;
          drive_ingress();
        end
        else begin
          next_rst_n  = 1'b0;
          reset_count = 0;
          phase       = PHASE_RESET;
          $display("case %s reset falls %0d cycles after its start, egress beat held %b, completion word due %b",
                   case_name, cycle - case_start, egress_valid && !egress_ready, completion_alternates());
        end
      end
      PHASE_RESET: begin
        if (!rst_n)
          reset_count++;
        if (reset_count >= MIN_RESET) begin
          next_rst_n = 1'b1;
          if (random_reset) begin
            random_reset = 1'b0;
            start_case(pre_name, 1'b0, 1'b1);
            if (!failed)
              choose_reset_point();
          end
          else
            start_case(post_name, 1'b1, 1'b1);
          if (!failed)
            drive_ingress();
        end
      end
      PHASE_RUN: begin
        drive_ingress();
        if (drive_index == ingress_count && egress_received == egress_count &&
            completion_received == completion_count) begin
          phase       = PHASE_DRAIN;
          drain_count = 0;
        end
        else if (cycle - case_start > longint'(cycle_limit))
          report_missing();
      end
      PHASE_DRAIN: begin
        drain_count++;
        if (drain_count >= DRAIN_CYCLES)
          end_case();
      end
      default: ;
    endcase
  endtask

  // Words that leave every other cycle come from a queue that refills as it
  // drains, so one more word leaves in the first cycle of a reset that falls
  // now.
  function automatic bit completion_alternates();
    return completion_seen == 4'b1010;
  endfunction

  // Mid-traffic resets fall within the offered traffic of the first case,
  // estimated from its gaps, since the stall time is not known beforehand.
  // A random reset may fall before the configuration that the second case
  // relies on, so the first case is then sent again from its start and
  // reset in mid-traffic before the second case begins. A mid-traffic reset
  // waits, with egress_ready low, until an egress beat is held and a
  // completion word is due, so that the reset must clear both on time.
  task automatic choose_reset_point();
    longint      estimate;
    logic [31:0] span;
    logic [31:0] pick;
    estimate = longint'(ingress_count);
    for (int i = 0; i < ingress_count; i++)
      estimate += longint'(ingress_lines[i][143:136]);
    if (random_reset && forced_reset_at >= 0)
      reset_at = forced_reset_at;
    else if (random_reset) begin
      span     = 32'(estimate + 1);
      pick     = next_random() % span;
      reset_at = longint'(pick);
    end
    else begin
      span     = 32'(estimate - estimate / 4 + 1);
      pick     = next_random() % span;
      reset_at = estimate / 4 + longint'(pick);
    end
  endtask

  // ==========================================================================
  // Clock, sampling and driving
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0343;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "kat";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("reset_at=%d", forced_reset_at))
      forced_reset_at = -1;
    if (!$value$plusargs("stall_percent=%d", stall_percent))
      stall_percent = 30;
    trace = $test$plusargs("trace");

    // test table
    pre_name         = "";
    post_name        = test_name;
    boot_reset       = BOOT_RESET;
    backpressure     = 1'b0;
    backpressure_pre = 1'b0;
    check_spacing    = 1'b0;
    measure_blocks   = 1'b0;
    random_reset     = 1'b0;
    if (test_name == "dependent")
      check_spacing = 1'b1;
    if (test_name == "workload")
      measure_blocks = 1'b1;
    if (test_name == "backpressure") begin
      post_name    = "kat";
      backpressure = 1'b1;
    end
    if (test_name == "reset_mid") begin
      pre_name         = "reset_pre";
      post_name        = "reset_post";
      backpressure_pre = 1'b1;
    end
    if (test_name == "reset_random") begin
      pre_name     = "reset_pre";
      post_name    = "reset_post";
      boot_reset   = MIN_RESET;
      backpressure = 1'b1;
      random_reset = 1'b1;
    end
    random_state = 32'h9e3779b9 ^ 32'(seed);
    if (random_state == 0)
      random_state = 32'h1;

    // bench state
    phase               = PHASE_BOOT;
    cycle               = 0;
    case_start          = 0;
    case_name           = test_name;
    reset_at            = 0;
    reset_count         = 0;
    drain_count         = 0;
    stall_count         = 0;
    refusal_count       = 0;
    comparing           = 1'b0;
    armed               = 1'b0;
    failed              = 1'b0;
    reset_seen          = '1;
    completion_seen     = '0;
    egress_hold         = 1'b0;
    stall_for_reset     = 1'b0;
    egress_held         = '0;
    drive_index         = 0;
    drive_gap           = 0;
    drive_offering      = 1'b0;
    ingress_count       = 0;
    egress_count        = 0;
    completion_count    = 0;
    cycle_limit         = 0;
    egress_received     = 0;
    completion_received = 0;
    thread0_seen        = 0;
    record_count        = 0;
    next_rst_n          = 1'b0;
    next_valid          = 1'b0;
    next_beat           = '0;
    next_egress_ready   = 1'b1;

    // port values at time zero
    rst_n          = 1'b0;
    ingress_valid  = 1'b0;
    ingress_start  = 1'b0;
    ingress_end    = 1'b0;
    ingress_config = 1'b0;
    ingress_thread = '0;
    ingress_data   = '0;
    egress_ready   = 1'b1;
    scan_enable    = 1'b0;
    scan_in        = '0;

    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Outputs are sampled at the rising edge, before the design's registers
  // move, and inputs change at the falling edge, clear of any gated clock.
  always @(posedge clk) begin
    if (phase != PHASE_END) begin
      cycle++;
      reset_seen      = {reset_seen[2:0], rst_n};
      completion_seen = {completion_seen[2:0], completion_valid === 1'b1};
      check_ports();
      if (!failed)
        collect_outputs();
      if (!failed)
        step_phase();
      if (stall_for_reset)
        next_egress_ready = 1'b0;
      else if (backpressure || (backpressure_pre && phase == PHASE_PRE))
        next_egress_ready = (next_random() % 100) >= 32'(stall_percent);
      else
        next_egress_ready = 1'b1;
    end
  end

  always @(negedge clk) begin
    rst_n          <= next_rst_n;
    ingress_valid  <= next_valid;
    ingress_start  <= next_beat[134];
    ingress_end    <= next_beat[133];
    ingress_config <= next_beat[132];
    ingress_thread <= next_beat[131:128];
    ingress_data   <= next_beat[127:0];
    egress_ready   <= next_egress_ready;
  end

endmodule
