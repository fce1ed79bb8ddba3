`timescale 1ns/1ps

// residue entry as seen at the ports (one cell that left with copies missing)
class residue_entry;
  int serial;
  logic [3:0] src;
  logic [19:0] ptr;
  logic [7:0] class_number;
  logic [7:0] mask;
  logic [7:0] first_mask;
  int row;
endclass

// queue command seen on the APB port, resolved against the dispatches of its queue
class queue_command;
  int queue;
  bit clear;
  int start;
  int done;
  bit aborted;
  bit applied;
  bit resolved;
  logic [63:0] words[$];
endclass

// APB read whose value depends on core state during the access
class ranged_read;
  int kind;
  int index;
  int start;
  int finish;
  int low;
  int high;
  logic [31:0] value;
  queue_command command;
  int part;
endclass

// dispatch contents, link sequence numbers, copy sets, counters, the residue ring, the release turns and the number
// of tokens are predicted exactly. The MM that takes a descriptor is the allocator's choice, so the model holds it
// to the capacity, credit and residue rules. The bench checks the least-level pick of a link that sends alone.
module msd_ref
  import msd_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic pclk,
  input logic presetn,
  input logic [15:0] im_valid,
  input logic [767:0] im_desc,
  input logic [15:0] im_ready,
  input logic [15:0] mm_valid,
  input logic [767:0] mm_desc,
  input logic [63:0] mm_src,
  input logic [127:0] mm_copy,
  input logic [319:0] mm_link,
  input logic [15:0] mm_link_valid,
  input logic [7:0] mm_rel_valid,
  input logic [159:0] mm_rel_ptr,
  input logic [63:0] mm_rel_class,
  input logic [31:0] mm_rel_src,
  input logic [23:0] mm_rel_om,
  input logic [15:0] mm_credit,
  input logic [63:0] om_credit,
  input logic [11:0] apb_paddr,
  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pwrite,
  input logic [31:0] apb_pwdata,
  input logic [31:0] apb_prdata,
  input logic apb_pready,
  input logic apb_pslverr
);

  localparam int DISPATCH_LATENCY = 7;

  // Copy rule of the specification, kept here and not taken from the RTL's package. Port copies leave the last
  // SPEC_COPY_FLOOR credits of a pool to the residue engine, a release is chosen from SPEC_RELEASE_MIN credits, and a
  // lane's credit flag is set from SPEC_CREDIT_RESERVE (the bench's credit probe holds an MM one below it).
  localparam int SPEC_COPY_FLOOR = 1;
  localparam int SPEC_RELEASE_MIN = 1;
  localparam int SPEC_CREDIT_RESERVE = 18;
  localparam int SYNC_MARGIN = 45;

  // first access after an APB reset, from the first pclk edge that samples presetn high
  localparam real FIRST_ACCESS_NS = 25.0;
  localparam real FIRST_ANSWER_NS = 45.0;

  localparam int RESIDUE_LIMIT = RES_ENTRIES + RES_QUEUE;
  localparam int QUEUES = IMS * 256;

  localparam int READ_OCCUPANCY = 1;
  localparam int READ_CREDIT = 2;
  localparam int READ_RESIDUE = 3;
  localparam int READ_ERROR = 4;
  localparam int READ_QUEUE_DATA = 5;

  typedef struct packed {
    logic [47:0] desc;
    int e0;
  } accepted_t;

  int errors;
  int open_reads;
  int reads_checked;
  int clears_in_traffic;
  int cycle;
  longint accepted;
  int max_dispatch_latency;
  int reset_edges;
  int release_edges;
  bit quiet;
  int residue_count [MMS];
  int residue_peak [MMS];

  // core readiness: 0 not ready, 1 unknown, 2 ready
  int ready_state;
  int ready_state_since;

  accepted_t pending [LINKS][$];

  // queue state
  bit queue_valid [QUEUES];
  logic [19:0] queue_head [QUEUES];
  logic [19:0] queue_tail [QUEUES];
  logic [14:0] queue_seq [QUEUES];
  logic [7:0] queue_fanout [QUEUES];
  queue_command commands[$];
  queue_command last_command;

  // counters
  int credit [64];
  int credit_back1 [64];
  int copies_last [64];
  logic [63:0] om_history [3];
  logic [15:0] mm_credit_history [2];
  int occupancy [MMS];
  int capacity_limit [MMS];

  // per-edge values for APB reads that span many cycles
  localparam int LOG_DEPTH = 256;
  int occupancy_log [MMS][LOG_DEPTH];
  int credit_log [64][LOG_DEPTH];
  int residue_log [MMS][LOG_DEPTH];

  function automatic int slot(int edge_number);
    return ((edge_number % LOG_DEPTH) + LOG_DEPTH) % LOG_DEPTH;
  endfunction

  // the shared residue macro serves MM 2k in the first cycle after the core reset flop releases, MM 2k+1 in the next
  function automatic bit engine_turn(int m, int cycle_number);
    return (((cycle_number - turn_base + (m & 1)) % 2) + 2) % 2 == 0;
  endfunction

  // residue
  residue_entry residue_by_om [64][$];
  residue_entry residue_list [MMS][$];
  int residue_serial;
  int release_wait [64];
  logic [7:0] released_last;

  // residue ring as the engine holds it, two edges behind the ports: S(n-2) is formed at edge n
  residue_entry insert_queue [MMS][$];
  residue_entry pushed_last [MMS][$];
  residue_entry pushed_now [MMS][$];
  residue_entry cleared_now [MMS];
  int cleared_om [MMS];
  logic [7:0] ring_mask [MMS][RES_ENTRIES];
  int ring_head [MMS];
  int ring_tail [MMS];
  int release_rotation [MMS];
  int turn_base;
  int span_log [MMS][LOG_DEPTH];
  int queued_log [MMS][LOG_DEPTH];
  logic [7:0] pending_log [MMS][LOG_DEPTH];
  int releases_checked;
  int tokens_checked;

  // sticky error bits: time of the last set and of the last clear, -1 for none
  int error_set_time [32];
  int error_clear_start [32];
  int error_clear_end [32];

  // APB side
  logic [2:0] apb_level_shift;
  logic [9:0] apb_capacity [MMS];
  int apb_reset_edges;
  real apb_release_time;
  bit apb_access_open;
  int apb_wait_edges;
  int apb_access_start;
  real apb_access_start_time;
  logic [11:0] apb_access_address;
  queue_command apb_command;
  bit config_pending;
  bit capacity_exact;
  int hold_free_cycle;
  bit command_open;
  real config_write_time;
  int config_write_cycle;
  ranged_read reads[$];

  // Settings that the core may be using, LEVEL_SHIFT at index 0 and CAPACITY[m] at m + 1. Each holds one value once
  // a transfer is known to be loaded, and also every value that a transfer still in flight may carry. A read waits
  // for the transfers of the writes before it, so it returns the slave's values unless an APB reset followed them.
  // Release 1.2: a transfer loads only the settings written since the transfer before, and all nine after a core
  // reset, so slave_current marks the settings whose slave copy the core holds or is about to load.
  localparam int SETTING_VALUES = 16;
  bit setting_written [MMS+1];
  bit slave_current [MMS+1];
  int core_setting [MMS+1][SETTING_VALUES];
  int core_setting_count [MMS+1];
  int read_setting [SETTING_VALUES];
  int read_setting_count;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic int setting_index(logic [11:0] address);
    if (address == 12'h010)
      return 0;
    if (address >= 12'h020 && address < 12'h040 && address[1:0] == 0)
      return 1 + int'(address[4:2]);
    return -1;
  endfunction

  function automatic int slave_setting(int r);
    return r == 0 ? int'(apb_level_shift) : int'(apb_capacity[r-1]);
  endfunction

  // a write changes its own setting in the core and no other
  function automatic void settings_sent(int r);
    bit known;
    known = 0;
    for (int i = 0; i < core_setting_count[r]; i++)
      if (core_setting[r][i] == slave_setting(r))
        known = 1;
    if (!known && core_setting_count[r] == SETTING_VALUES)
      fail("more settings in flight than the model keeps");
    else if (!known) begin
      core_setting[r][core_setting_count[r]] = slave_setting(r);
      core_setting_count[r]++;
    end
    if (r > 0 && int'(apb_capacity[r-1]) > capacity_limit[r-1])
      capacity_limit[r-1] = int'(apb_capacity[r-1]);
    if (r > 0 && core_setting_count[r] > 1)
      capacity_exact = 0;
  endfunction

  // bounds from the capacities that the core may use
  function automatic void capacity_settled();
    capacity_exact = 1;
    for (int m = 0; m < MMS; m++) begin
      capacity_limit[m] = 0;
      for (int i = 0; i < core_setting_count[m+1]; i++)
        if (core_setting[m+1][i] > capacity_limit[m])
          capacity_limit[m] = core_setting[m+1][i];
      if (core_setting_count[m+1] > 1)
        capacity_exact = 0;
    end
  endfunction

  // transfers loaded, unwritten settings kept
  function automatic void settings_loaded();
    for (int r = 0; r <= MMS; r++) begin
      if (slave_current[r]) begin
        core_setting[r][0] = slave_setting(r);
        core_setting_count[r] = 1;
      end
    end
    capacity_settled();
  endfunction

  function automatic string setting_list(int r);
    string text;
    text = "";
    for (int i = 0; i < core_setting_count[r]; i++)
      text = {text, i == 0 ? "" : " or ", $sformatf("%0d", core_setting[r][i])};
    return text;
  endfunction

  function automatic logic [63:0] queue_word(int q);
    if (!queue_valid[q])
      return 64'd0;
    return {1'b1, queue_head[q], queue_tail[q], queue_seq[q], queue_fanout[q]};
  endfunction

  function automatic void queue_clear(int q);
    queue_valid[q] = 0;
    queue_head[q] = 0;
    queue_tail[q] = 0;
    queue_seq[q] = 0;
    queue_fanout[q] = 0;
  endfunction

  // reset of the core side
  function automatic void core_reset();
    for (int l = 0; l < LINKS; l++)
      pending[l].delete();
    for (int q = 0; q < QUEUES; q++)
      queue_clear(q);
    foreach (commands[i]) begin
      commands[i].resolved = 1;
      commands[i].applied = 1;
    end
    commands.delete();
    for (int i = 0; i < 64; i++) begin
      credit[i] = CREDIT_POOL;
      credit_back1[i] = CREDIT_POOL;
      copies_last[i] = 0;
      residue_by_om[i].delete();
      release_wait[i] = 0;
    end
    for (int k = 0; k < 3; k++)
      om_history[k] = 0;
    for (int k = 0; k < 2; k++)
      mm_credit_history[k] = 0;
    for (int m = 0; m < MMS; m++) begin
      occupancy[m] = 0;
      residue_list[m].delete();
      residue_count[m] = 0;
      capacity_limit[m] = apb_capacity[m];
      insert_queue[m].delete();
      pushed_last[m].delete();
      pushed_now[m].delete();
      cleared_now[m] = null;
      ring_head[m] = 0;
      ring_tail[m] = 0;
      release_rotation[m] = 0;
      for (int e = 0; e < RES_ENTRIES; e++)
        ring_mask[m][e] = 0;
    end
    released_last = 0;
    for (int r = 0; r <= MMS; r++)
      slave_current[r] = 1;
    settings_loaded();
    capacity_exact = !config_pending;
    for (int b = 0; b < 32; b++) begin
      error_clear_start[b] = cycle;
      error_clear_end[b] = cycle;
    end
  endfunction

  initial begin
    errors = 0;
    reads_checked = 0;
    clears_in_traffic = 0;
    cycle = 0;
    accepted = 0;
    max_dispatch_latency = 0;
    reset_edges = 0;
    release_edges = 0;
    quiet = 0;
    ready_state = 0;
    ready_state_since = 0;
    residue_serial = 0;
    last_command = null;
    apb_command = null;
    apb_access_open = 0;
    apb_wait_edges = 0;
    apb_reset_edges = 0;
    apb_release_time = 0;
    config_pending = 0;
    capacity_exact = 1;
    hold_free_cycle = 0;
    command_open = 0;
    config_write_time = 0;
    config_write_cycle = 0;
    read_setting_count = 0;
    for (int r = 0; r <= MMS; r++)
      setting_written[r] = 0;
    apb_level_shift = 3'(LEVEL_SHIFT_DEFAULT);
    for (int m = 0; m < MMS; m++) begin
      apb_capacity[m] = 10'(CAPACITY_DEFAULT);
      residue_peak[m] = 0;
    end
    for (int b = 0; b < 32; b++)
      error_set_time[b] = -1;
    turn_base = 0;
    releases_checked = 0;
    tokens_checked = 0;
    for (int k = 0; k < LOG_DEPTH; k++) begin
      for (int m = 0; m < MMS; m++) begin
        occupancy_log[m][k] = 0;
        residue_log[m][k] = 0;
        span_log[m][k] = 0;
        queued_log[m][k] = 0;
        pending_log[m][k] = 0;
      end
      for (int i = 0; i < 64; i++)
        credit_log[i][k] = CREDIT_POOL;
    end
    core_reset();
  end

  // queue commands

  function automatic queue_command command_for(int q);
    foreach (commands[i])
      if (commands[i].queue == q && !commands[i].resolved)
        return commands[i];
    return null;
  endfunction

  function automatic void command_apply(queue_command command);
    if (!command.applied) begin
      command.words.push_back(queue_word(command.queue));
      if (command.clear)
        queue_clear(command.queue);
      command.applied = 1;
    end
  endfunction

  // expected link for a dispatch of queue q, without changing state
  function automatic void queue_predict(int q, logic [7:0] fanout, output bit link_valid, output logic [19:0] link);
    link = 0;
    if (!queue_valid[q]) begin
      link_valid = 1;
    end else if (queue_fanout[q] == fanout) begin
      link_valid = 1;
      link = {5'd0, queue_seq[q]};
    end else begin
      link_valid = 0;
    end
  endfunction

  function automatic void queue_update(int q, logic [7:0] fanout, logic [19:0] ptr);
    if (!queue_valid[q]) begin
      queue_valid[q] = 1;
      queue_head[q] = ptr;
      queue_tail[q] = ptr;
      queue_seq[q] = 15'd1;
      queue_fanout[q] = fanout;
    end else if (queue_fanout[q] == fanout) begin
      queue_tail[q] = ptr;
      queue_seq[q] = queue_seq[q] + 15'd1;
    end
  endfunction

  function automatic void error_event(int bit_index, int when);
    error_set_time[bit_index] = when;
  endfunction

  // one dispatch seen at port p (MM m = p/2)
  function automatic void check_dispatch(int p);
    accepted_t entry;
    logic [3:0] src;
    logic [47:0] desc;
    logic [19:0] link;
    logic [19:0] expect_link;
    logic [19:0] plain_link;
    logic [7:0] class_number;
    logic [7:0] fanout;
    bit link_valid;
    bit expect_valid;
    bit plain_valid;
    int latency;
    int q;
    queue_command command;

    src = mm_src[4*p +: 4];
    desc = mm_desc[48*p +: 48];
    link = mm_link[20*p +: 20];
    link_valid = mm_link_valid[p];
    if ($isunknown(src) || $isunknown(desc) || $isunknown(link_valid)) begin
      fail($sformatf("port %0d: unknown bits in a dispatch", p));
      return;
    end
    if (pending[src].size() == 0) begin
      fail($sformatf("port %0d: dispatch from link %0d ptr %0h that was never accepted", p, src, desc[19:0]));
      return;
    end
    entry = pending[src].pop_front();
    latency = cycle - entry.e0;
    if (latency > max_dispatch_latency)
      max_dispatch_latency = latency;
    if (latency != DISPATCH_LATENCY)
      fail($sformatf("port %0d link %0d: dispatch latency %0d, expected %0d (accepted at edge %0d)", p, src, latency,
                     DISPATCH_LATENCY, entry.e0));
    if (desc !== entry.desc) begin
      fail($sformatf("port %0d link %0d: descriptor %h, expected %h (out of order or corrupted)", p, src, desc,
                     entry.desc));
      desc = entry.desc;
    end

    class_number = desc[35:28];
    fanout = desc[27:20];

    // class check
    if (class_number[0] != src[0]) begin
      if (link_valid !== 0)
        fail($sformatf("port %0d link %0d: class %0d breaks the link rule but mm_link_valid is set", p, src,
                       class_number));
      error_event(int'(src), entry.e0 + 4);
      return;
    end

    q = int'(src >> 1) * 256 + int'(class_number);
    command = command_for(q);
    if (command != null) begin
      if (command.applied) begin
      end else if (!command.aborted && command.done >= 0 && entry.e0 > command.done) begin
        command_apply(command);
        command.resolved = 1;
      end else if (entry.e0 >= command.start - 2) begin
        command.words.push_back(queue_word(q));
        if (command.clear) begin
          queue_predict(q, fanout, plain_valid, plain_link);
          if (link_valid === 1 && link == 0 && !(plain_valid && plain_link == 0)) begin
            command.words.delete();
            command_apply(command);
            clears_in_traffic++;
          end
        end
        if (command.aborted && entry.e0 > command.done)
          command.resolved = 1;
      end
    end

    queue_predict(q, fanout, expect_valid, expect_link);
    if (link_valid !== expect_valid)
      fail($sformatf("port %0d link %0d queue %0d.%0d: mm_link_valid %0b, expected %0b (stored fanout %h, fanout %h)",
                     p, src, src >> 1, class_number, link_valid, expect_valid, queue_fanout[q], fanout));
    else if (expect_valid && link !== expect_link)
      fail($sformatf("port %0d link %0d queue %0d.%0d ptr %h: mm_link %0d, expected sequence %0d", p, src, src >> 1,
                     class_number, desc[19:0], link, expect_link));
    if (!expect_valid)
      error_event(16 + int'(src), entry.e0 + 4);
    queue_update(q, fanout, desc[19:0]);
  endfunction

  // ranged APB reads

  // smallest and largest value a counter held from the setup phase to the end of the access
  function automatic void window_range(ranged_read r);
    int first;
    int last;
    first = r.start - 3;
    last = r.finish + 3;
    if (first < last - (LOG_DEPTH - 20))
      first = last - (LOG_DEPTH - 20);
    r.low = 1 << 30;
    r.high = -1;
    for (int k = first; k <= last; k++) begin
      int v;
      if (k < 0)
        continue;
      case (r.kind)
        READ_OCCUPANCY: v = occupancy_log[r.index][slot(k)];
        READ_CREDIT: v = credit_log[r.index][slot(k)];
        READ_RESIDUE: v = residue_log[r.index][slot(k)];
        default: v = 0;
      endcase
      if (v < r.low)
        r.low = v;
      if (v > r.high)
        r.high = v;
    end
  endfunction

  // the value of the cycle after the core took the access, from some cycle of the access
  function automatic bit seen_in_window(ranged_read r, int value);
    int first;
    int last;
    first = r.start - 3;
    last = r.finish + 3;
    if (first < last - (LOG_DEPTH - 20))
      first = last - (LOG_DEPTH - 20);
    for (int k = first; k <= last; k++) begin
      int v;
      if (k < 0)
        continue;
      case (r.kind)
        READ_OCCUPANCY: v = occupancy_log[r.index][slot(k)];
        READ_CREDIT: v = credit_log[r.index][slot(k)];
        READ_RESIDUE: v = span_log[r.index][slot(k)] + (queued_log[r.index][slot(k)] << 16);
        default: v = -1;
      endcase
      if (v == value)
        return 1;
    end
    return 0;
  endfunction

  function automatic bit error_bit_quiet(int b, int low, int high);
    if (error_set_time[b] >= low && error_set_time[b] <= high)
      return 0;
    if (error_clear_end[b] >= low && error_clear_start[b] <= high)
      return 0;
    return 1;
  endfunction

  function automatic void finish_read(ranged_read r);
    logic [31:0] v;
    logic [63:0] word;
    bit found;
    v = r.value;
    window_range(r);
    reads_checked++;
    case (r.kind)
      READ_OCCUPANCY: begin
        if (v[31:10] != 0 || !seen_in_window(r, int'(v)))
          fail($sformatf("OCCUPANCY[%0d] read %0d, the counter held %0d to %0d during the access", r.index, v, r.low,
                         r.high));
      end
      READ_CREDIT: begin
        if (v[31:6] != 0 || !seen_in_window(r, int'(v)))
          fail($sformatf("CREDIT[%0d][%0d] read %0d, the counter held %0d to %0d during the access", r.index / 8,
                         r.index % 8, v, r.low, r.high));
      end
      READ_RESIDUE: begin
        if (v[15:7] != 0 || v[31:21] != 0 || !seen_in_window(r, int'(v)))
          fail($sformatf("RESIDUE[%0d] read span %0d queued %0d, the engine held span %0d queued %0d at the start",
                         r.index, v[6:0], v[20:16], span_log[r.index][slot(r.start)],
                         queued_log[r.index][slot(r.start)]));
      end
      READ_ERROR: begin
        for (int b = 0; b < 32; b++) begin
          bit expected;
          if (!error_bit_quiet(b, r.start - 40, r.finish + 40))
            continue;
          // a set within a clear access may land before or after the clear
          if (error_set_time[b] < 0 || error_clear_start[b] > error_set_time[b] + 2)
            expected = 0;
          else if (error_clear_end[b] >= error_set_time[b] - 6)
            continue;
          else
            expected = 1;
          if (v[b] !== expected)
            fail($sformatf("ERROR bit %0d read %0b, expected %0b (last set at edge %0d, last clear edges %0d to %0d)", b,
                           v[b], expected, error_set_time[b], error_clear_start[b], error_clear_end[b]));
        end
      end
      READ_QUEUE_DATA: begin
        found = r.command.words.size() == 0;
        foreach (r.command.words[i]) begin
          word = r.command.words[i];
          if ((r.part == 0 && word[31:0] == v) || (r.part == 1 && word[63:32] == v))
            found = 1;
        end
        if (!found)
          fail($sformatf("QUEUE_DATA_%s of queue %0d.%0d read %h, not a word the queue held (first %h)",
                         r.part ? "HI" : "LO", r.command.queue / 256, r.command.queue % 256, v,
                         r.command.words.size() ? r.command.words[0] : 64'd0));
      end
      default: ;
    endcase
  endfunction

  // core clock: acceptance, dispatch, counters, residue

  always @(posedge clk) begin
    logic [7:0] copy_now [16];
    int release_now [64];
    int fresh [64];
    int fresh_occupancy;
    logic [7:0] fanout0;
    logic [7:0] fanout1;
    logic [7:0] expect0;
    logic [7:0] expect1;
    int m;
    int o;

    cycle = cycle + 1;

    // reset tracking
    if (rst_n !== 1'b1) begin
      reset_edges = reset_edges + 1;
      release_edges = 0;
    end else begin
      if (reset_edges != 0)
        release_edges = 1;
      else if (release_edges != 0 && release_edges < 1000000)
        release_edges = release_edges + 1;
      reset_edges = 0;
    end
    if (reset_edges == 1 && ready_state != 1) begin
      ready_state = 1;
      ready_state_since = cycle;
    end
    if (release_edges == 3)
      turn_base = cycle;
    if (reset_edges == 4) begin
      ready_state = 0;
      ready_state_since = cycle;
      core_reset();
    end
    if (release_edges == 129) begin
      ready_state = 1;
      ready_state_since = cycle;
    end

    if (reset_edges >= 4 && im_ready !== 16'd0)
      fail($sformatf("im_ready %h while the core is in reset", im_ready));
    if (reset_edges >= 5 && (mm_valid !== 16'd0 || mm_rel_valid !== 8'd0))
      fail("mm_valid or mm_rel_valid set while the core is in reset");
    if (release_edges > 0 && release_edges <= 128 && im_ready !== 16'd0)
      fail($sformatf("im_ready %h %0d edges after the core reset ended, before the bank clear", im_ready,
                     release_edges));

    if (reset_edges == 0 && (release_edges == 0 || release_edges > 4)) begin
      if ($isunknown(im_ready) || $isunknown(mm_valid) || $isunknown(mm_rel_valid))
        fail("unknown bits on im_ready, mm_valid or mm_rel_valid");

      // acceptance
      for (int l = 0; l < LINKS; l++) begin
        if (im_valid[l] === 1'b1 && im_ready[l] === 1'b1) begin
          accepted_t entry;
          entry.desc = im_desc[48*l +: 48];
          entry.e0 = cycle;
          pending[l].push_back(entry);
          accepted++;
          if (ready_state != 2) begin
            ready_state = 2;
            ready_state_since = cycle;
          end
        end
      end

      // releases registered at the last edge, counted two edges back
      for (int i = 0; i < 64; i++)
        release_now[i] = 0;
      for (m = 0; m < MMS; m++) begin
        // read turn in cycle n-3, chosen in cycle n-4 round robin over the OMs that have a copy in the ring and a
        // credit of at least SPEC_RELEASE_MIN
        if (release_edges > 12) begin
          logic [7:0] eligible;
          int expect_om;
          eligible = 0;
          if (engine_turn(m, cycle - 3))
            for (o = 0; o < OMS; o++)
              eligible[o] = pending_log[m][slot(cycle - 4)][o] && credit_back1[8*m+o] >= SPEC_RELEASE_MIN;
          expect_om = -1;
          for (int k = 0; k < OMS; k++)
            if (expect_om < 0 && eligible[(release_rotation[m] + k) % OMS])
              expect_om = (release_rotation[m] + k) % OMS;
          if (mm_rel_valid[m] === 1'b1) begin
            releases_checked++;
            if (!engine_turn(m, cycle - 3))
              fail($sformatf("MM %0d released in the read turn of its macro neighbour", m));
            else if (expect_om < 0)
              fail($sformatf("MM %0d released a copy to OM %0d with no OM eligible (held copies %b)", m,
                             mm_rel_om[3*m +: 3], pending_log[m][slot(cycle - 4)]));
            else if (int'(mm_rel_om[3*m +: 3]) != expect_om)
              fail($sformatf("MM %0d released to OM %0d, round robin from OM %0d over %b gives OM %0d", m,
                             mm_rel_om[3*m +: 3], release_rotation[m], eligible, expect_om));
          end else if (expect_om >= 0) begin
            fail($sformatf("MM %0d made no release, OMs %b had copies held and credit", m, eligible));
          end
        end
        if (mm_rel_valid[m] === 1'b1)
          release_rotation[m] = (int'(mm_rel_om[3*m +: 3]) + 1) % OMS;
        if (mm_rel_valid[m] === 1'b1) begin
          o = int'(mm_rel_om[3*m +: 3]);
          release_now[8*m+o] = 1;
          if (released_last[m])
            fail($sformatf("MM %0d released in two cycles running", m));
          if (mm_rel_valid[m ^ 1] === 1'b1 && (m & 1) == 0)
            fail($sformatf("MMs %0d and %0d released in the same cycle (shared read port)", m, m + 1));
          if (credit_back1[8*m+o] < SPEC_RELEASE_MIN)
            fail($sformatf("MM %0d released a copy to OM %0d chosen at credit %0d", m, o, credit_back1[8*m+o]));
          if (residue_by_om[8*m+o].size() == 0) begin
            fail($sformatf("MM %0d released a copy to OM %0d (link %0d ptr %h) that no residue entry holds", m, o,
                           mm_rel_src[4*m +: 4], mm_rel_ptr[20*m +: 20]));
          end else begin
            residue_entry e;
            e = residue_by_om[8*m+o][0];
            if (e.src !== mm_rel_src[4*m +: 4] || e.ptr !== mm_rel_ptr[20*m +: 20] ||
                e.class_number !== mm_rel_class[8*m +: 8]) begin
              fail($sformatf("MM %0d OM %0d released link %0d ptr %h class %0d, oldest entry is link %0d ptr %h class %0d",
                             m, o, mm_rel_src[4*m +: 4], mm_rel_ptr[20*m +: 20], mm_rel_class[8*m +: 8], e.src,
                             e.ptr, e.class_number));
            end
            void'(residue_by_om[8*m+o].pop_front());
            cleared_now[m] = e;
            cleared_om[m] = o;
            e.mask[o] = 1'b0;
            if (e.mask == 0) begin
              for (int k = 0; k < residue_list[m].size(); k++) begin
                if (residue_list[m][k] == e) begin
                  residue_list[m].delete(k);
                  break;
                end
              end
            end
            release_wait[8*m+o] = 0;
          end
        end
        released_last[m] = mm_rel_valid[m] === 1'b1;
      end

      // credit counters: C(n-2) from C(n-3)
      for (int i = 0; i < 64; i++) begin
        fresh[i] = credit[i] + int'(om_history[2][i]) - copies_last[i] - release_now[i];
        if (fresh[i] < 0)
          fail($sformatf("credit[%0d][%0d] below zero (%0d)", i / 8, i % 8, fresh[i]));
        if (fresh[i] > CREDIT_POOL)
          fail($sformatf("credit[%0d][%0d] above its reset value (%0d): an OM returned more than it got", i / 8,
                         i % 8, fresh[i]));
        credit_log[i][slot(cycle - 2)] = fresh[i];
      end
      for (int i = 0; i < 64; i++) begin
        credit_back1[i] = credit[i];
        credit[i] = fresh[i];
      end

      // dispatches registered at the last edge
      for (int p = 0; p < 16; p++) begin
        copy_now[p] = 0;
        if (mm_valid[p] === 1'b1) begin
          check_dispatch(p);
          copy_now[p] = mm_copy[8*p +: 8];
        end
      end

      // copy sets from C(n-2), port 2m first
      for (m = 0; m < MMS; m++) begin
        fanout0 = mm_valid[2*m] === 1'b1 ? mm_desc[48*(2*m) + 20 +: 8] : 8'd0;
        fanout1 = mm_valid[2*m+1] === 1'b1 ? mm_desc[48*(2*m+1) + 20 +: 8] : 8'd0;
        for (o = 0; o < OMS; o++) begin
          expect0[o] = fanout0[o] && credit[8*m+o] >= SPEC_COPY_FLOOR + 1;
          expect1[o] = fanout1[o] && credit[8*m+o] >= SPEC_COPY_FLOOR + 1 + int'(expect0[o]);
        end
        if (mm_valid[2*m] === 1'b1 && copy_now[2*m] !== expect0)
          fail($sformatf("port %0d: mm_copy %b, expected %b (fanout %b, credits %0d %0d %0d %0d %0d %0d %0d %0d)",
                         2 * m, copy_now[2*m], expect0, fanout0, credit[8*m], credit[8*m+1], credit[8*m+2],
                         credit[8*m+3], credit[8*m+4], credit[8*m+5], credit[8*m+6], credit[8*m+7]));
        if (mm_valid[2*m+1] === 1'b1 && copy_now[2*m+1] !== expect1)
          fail($sformatf("port %0d: mm_copy %b, expected %b (fanout %b, port %0d copy %b)", 2 * m + 1,
                         copy_now[2*m+1], expect1, fanout1, 2 * m, copy_now[2*m]));
        for (o = 0; o < OMS; o++)
          copies_last[8*m+o] = int'(copy_now[2*m][o]) + int'(copy_now[2*m+1][o]);

        // residue inserts, port 2m first
        for (int k = 0; k < 2; k++) begin
          int p;
          logic [7:0] rest;
          p = 2 * m + k;
          if (mm_valid[p] !== 1'b1)
            continue;
          rest = mm_desc[48*p + 20 +: 8] & ~copy_now[p];
          if (rest != 0) begin
            residue_entry e;
            e = new();
            e.serial = residue_serial++;
            e.src = mm_src[4*p +: 4];
            e.ptr = mm_desc[48*p +: 20];
            e.class_number = mm_desc[48*p + 28 +: 8];
            e.mask = rest;
            e.first_mask = rest;
            e.row = -1;
            pushed_now[m].push_back(e);
            residue_list[m].push_back(e);
            for (o = 0; o < OMS; o++)
              if (rest[o])
                residue_by_om[8*m+o].push_back(e);
          end
        end
        residue_count[m] = residue_list[m].size();
        if (residue_count[m] > residue_peak[m])
          residue_peak[m] = residue_count[m];
        if (residue_count[m] > RESIDUE_LIMIT)
          fail($sformatf("MM %0d holds %0d residue entries, more than table and insert queue", m,
                         residue_count[m]));
        residue_log[m][slot(cycle - 1)] = residue_count[m];

        // occupancy O(n-1)
        fresh_occupancy = occupancy[m] + int'(mm_valid[2*m] === 1'b1) + int'(mm_valid[2*m+1] === 1'b1)
                          - int'(mm_credit_history[1][2*m]) - int'(mm_credit_history[1][2*m+1]);
        if (fresh_occupancy > occupancy[m] && fresh_occupancy > capacity_limit[m])
          fail($sformatf("MM %0d holds %0d cells, capacity %0d", m, fresh_occupancy, capacity_limit[m]));
        if (fresh_occupancy < 0)
          fail($sformatf("MM %0d occupancy below zero: the bench returned a cell it did not hold", m));
        occupancy[m] = fresh_occupancy;
        occupancy_log[m][slot(cycle - 1)] = occupancy[m];
      end

      // residue ring at edge n-2 from the state after edge n-3: write turn, mask clear of the read turn, head
      // step over an empty entry, then the pushes of that edge
      for (m = 0; m < MMS; m++) begin
        int span;
        bit pop;
        bit advance;
        logic [7:0] pending_now;
        span = (ring_tail[m] - ring_head[m] + 2 * RES_ENTRIES) % (2 * RES_ENTRIES);
        pop = engine_turn(m, cycle - 3) && insert_queue[m].size() != 0 && span < RES_ENTRIES;
        advance = span != 0 && ring_mask[m][ring_head[m] % RES_ENTRIES] == 0;
        if (pop) begin
          residue_entry e;
          e = insert_queue[m].pop_front();
          e.row = ring_tail[m] % RES_ENTRIES;
          ring_mask[m][e.row] = e.first_mask;
          ring_tail[m] = (ring_tail[m] + 1) % (2 * RES_ENTRIES);
        end
        if (cleared_now[m] != null) begin
          if (cleared_now[m].row < 0)
            fail($sformatf("MM %0d released link %0d ptr %h before its entry left the insert queue", m,
                           cleared_now[m].src, cleared_now[m].ptr));
          else
            ring_mask[m][cleared_now[m].row][cleared_om[m]] = 1'b0;
          cleared_now[m] = null;
        end
        if (advance)
          ring_head[m] = (ring_head[m] + 1) % (2 * RES_ENTRIES);
        foreach (pushed_last[m][k])
          insert_queue[m].push_back(pushed_last[m][k]);
        pushed_last[m] = pushed_now[m];
        pushed_now[m].delete();
        pending_now = 0;
        for (int e = 0; e < RES_ENTRIES; e++)
          pending_now |= ring_mask[m][e];
        span_log[m][slot(cycle - 2)] = (ring_tail[m] - ring_head[m] + 2 * RES_ENTRIES) % (2 * RES_ENTRIES);
        queued_log[m][slot(cycle - 2)] = insert_queue[m].size();
        pending_log[m][slot(cycle - 2)] = pending_now;
      end

      // tokens: min(NL, 2|K|) of them from the flags of the counters at E-4, each raising its im_ready at E-1, while
      // no queue command withholds a lane
      if (ready_state == 2 && cycle > ready_state_since + 8 && release_edges > 8 && capacity_exact &&
          !command_open && cycle > hold_free_cycle + 12) begin
        int counted;
        int expect_ready;
        counted = 0;
        for (m = 0; m < MMS; m++)
          if (occupancy_log[m][slot(cycle - 4)] + SPACE_RESERVE <= capacity_limit[m] &&
              queued_log[m][slot(cycle - 4)] <= RES_QUEUE_LIMIT &&
              span_log[m][slot(cycle - 4)] + queued_log[m][slot(cycle - 4)] <= RES_SPAN_LIMIT)
            counted++;
        expect_ready = 2 * counted < LINKS ? 2 * counted : LINKS;
        tokens_checked++;
        if ($countones(im_ready) != expect_ready)
          fail($sformatf("im_ready %h: %0d links ready, %0d MMs counted at E-4 give %0d tokens", im_ready,
                         $countones(im_ready), counted, expect_ready));
      end

      // release liveness: a waiting copy near the head of the table with credit to spare
      for (int i = 0; i < 64; i++) begin
        bit waiting;
        m = i / 8;
        waiting = 0;
        if (residue_by_om[i].size() != 0 && residue_list[m].size() != 0 && credit[i] >= SPEC_RELEASE_MIN) begin
          residue_entry first;
          residue_entry oldest;
          first = residue_by_om[i][0];
          oldest = residue_list[m][0];
          waiting = first.serial - oldest.serial < 48;
        end
        if (waiting) begin
          release_wait[i]++;
          if (release_wait[i] == 400)
            fail($sformatf("MM %0d holds a copy for OM %0d at credit %0d for 400 cycles without a release", m, i % 8,
                           credit[i]));
        end else begin
          release_wait[i] = 0;
        end
      end

      // queue commands finished on the APB side
      foreach (commands[i]) begin
        if (!commands[i].resolved && !commands[i].aborted && commands[i].done >= 0 &&
            cycle >= commands[i].done + DISPATCH_LATENCY + 2) begin
          if (commands[i].clear) begin
            command_apply(commands[i]);
          end else begin
            commands[i].words.push_back(queue_word(commands[i].queue));
            commands[i].applied = 1;
          end
          commands[i].resolved = 1;
        end
      end
      for (int i = commands.size() - 1; i >= 0; i--)
        if (commands[i].resolved && commands[i] != last_command)
          commands.delete(i);

      // deferred read checks
      for (int i = reads.size() - 1; i >= 0; i--) begin
        ranged_read r;
        r = reads[i];
        if (r.finish < 0 || cycle < r.finish + 12)
          continue;
        if (r.kind == READ_QUEUE_DATA) begin
          if (!r.command.resolved)
            continue;
        end
        finish_read(r);
        reads.delete(i);
      end

      open_reads = reads.size();

      // missing dispatches
      for (int l = 0; l < LINKS; l++)
        if (pending[l].size() != 0 && cycle > pending[l][0].e0 + DISPATCH_LATENCY) begin
          fail($sformatf("link %0d: descriptor %h accepted at edge %0d was not dispatched", l, pending[l][0].desc,
                         pending[l][0].e0));
          void'(pending[l].pop_front());
        end

      // histories
      om_history[2] = om_history[1];
      om_history[1] = om_history[0];
      om_history[0] = om_credit;
      mm_credit_history[1] = mm_credit_history[0];
      mm_credit_history[0] = mm_credit;

      // configuration settles when the transfer is no longer pending
      if (config_pending && cycle > config_write_cycle + 20000) begin
        config_pending = 0;
        settings_loaded();
      end

      quiet = 1;
      for (int l = 0; l < LINKS; l++)
        if (pending[l].size() != 0)
          quiet = 0;
      for (int k = 0; k < MMS; k++)
        if (occupancy[k] != 0 || residue_list[k].size() != 0)
          quiet = 0;
      for (int i = 0; i < 64; i++)
        if (credit[i] != CREDIT_POOL)
          quiet = 0;
    end else begin
      quiet = 0;
      for (int k = 0; k < MMS; k++) begin
        occupancy_log[k][slot(cycle - 1)] = occupancy[k];
        residue_log[k][slot(cycle - 1)] = residue_count[k];
      end
      for (int i = 0; i < 64; i++)
        credit_log[i][slot(cycle - 2)] = credit[i];
      for (int k = 0; k < MMS; k++) begin
        span_log[k][slot(cycle - 2)] = 0;
        queued_log[k][slot(cycle - 2)] = 0;
        pending_log[k][slot(cycle - 2)] = 0;
      end
      if (reset_edges == 0 && release_edges <= 4) begin
        om_history[2] = om_history[1];
        om_history[1] = om_history[0];
        om_history[0] = om_credit;
        mm_credit_history[1] = mm_credit_history[0];
        mm_credit_history[0] = mm_credit;
      end
    end
  end

  // APB port

  function automatic bit counter_address(logic [11:0] address);
    return (address >= 12'h100 && address < 12'h120) || (address >= 12'h200 && address < 12'h300) ||
           (address >= 12'h300 && address < 12'h324);
  endfunction

  // accesses that travel to the core; writes to read-only registers and reads of QUEUE_CMD stay on the APB side, and
  // settings are written on the APB side but read from the core
  function automatic bit core_access(logic [11:0] address, logic write);
    if (write)
      return address == 12'h040 || address == 12'h320;
    return counter_address(address) || setting_index(address) >= 0;
  endfunction

  function automatic bit mapped(logic [11:0] address);
    return address <= 12'h004 || address == 12'h010 || (address >= 12'h020 && address <= 12'h048) ||
           counter_address(address);
  endfunction

  always @(posedge pclk) begin
    bit must_fail;
    bit must_pass;
    logic [31:0] rdata;
    ranged_read r;

    if (presetn !== 1'b1) begin
      apb_reset_edges = apb_reset_edges + 1;
      if (apb_reset_edges == 1) begin
        apb_level_shift = 3'(LEVEL_SHIFT_DEFAULT);
        for (int m = 0; m < MMS; m++)
          apb_capacity[m] = 10'(CAPACITY_DEFAULT);
        if (apb_command != null) begin
          if (apb_command.done < 0) begin
            apb_command.aborted = 1;
            apb_command.done = cycle + 60;
            hold_free_cycle = cycle + 60;
          end
        end
        apb_command = null;
        command_open = 0;
        apb_access_open = 0;
        last_command = null;
        for (int r = 0; r <= MMS; r++) begin
          setting_written[r] = 0;
          slave_current[r] = 0;
        end
        if (config_pending)
          capacity_exact = 0;
        config_pending = 0;
      end
      if (apb_reset_edges >= 4 && apb_pready !== 1'b0)
        fail("apb_pready set while the APB side is in reset");
    end else begin
      if (apb_reset_edges != 0)
        apb_release_time = $realtime;
      apb_reset_edges = 0;
      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready !== 1'b1)
        apb_wait_edges++;
      if (apb_psel === 1'b1 && apb_penable !== 1'b1) begin
        apb_access_open = 1;
        apb_wait_edges = 0;
        apb_access_start = cycle;
        apb_access_start_time = $realtime;
        apb_access_address = apb_paddr;
        read_setting_count = 0;
        if (apb_pwrite !== 1'b1 && setting_index(apb_paddr) >= 0) begin
          read_setting = core_setting[setting_index(apb_paddr)];
          read_setting_count = core_setting_count[setting_index(apb_paddr)];
        end
        if (apb_pwrite === 1'b1 && apb_paddr == 12'h040) begin
          apb_command = new();
          apb_command.queue = int'(apb_pwdata[2:0]) * 256 + int'(apb_pwdata[10:3]);
          apb_command.clear = apb_pwdata[16];
          apb_command.start = cycle;
          apb_command.done = -1;
          commands.push_back(apb_command);
          command_open = 1;
        end
      end
      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && apb_access_open) begin
        apb_access_open = 0;
        rdata = apb_prdata;
        if ($isunknown(apb_pslverr) || (!apb_pwrite && $isunknown(rdata)))
          fail($sformatf("unknown bits in the APB response at %h", apb_paddr));
        if (!mapped(apb_paddr) || (apb_pwrite === 1'b1 && !core_access(apb_paddr, 1'b1))) begin
          if (apb_wait_edges != 0 && apb_access_start_time > apb_release_time + 100.0)
            fail($sformatf("APB %s at %h took %0d wait states", apb_pwrite ? "write" : "read", apb_paddr,
                           apb_wait_edges));
          if (!mapped(apb_paddr) && !apb_pwrite && rdata !== 32'd0)
            fail($sformatf("read of unmapped address %h returned %h", apb_paddr, rdata));
        end
        if (core_access(apb_paddr, apb_pwrite)) begin
          must_fail = ready_state == 0 && ready_state_since <= apb_access_start - SYNC_MARGIN;
          // the core_ready synchronizer of the APB side restarts with an APB reset
          must_pass = ready_state == 2 && ready_state_since <= apb_access_start - SYNC_MARGIN &&
                      apb_access_start_time > apb_release_time + 100.0;
          if (must_fail && apb_pslverr !== 1'b1)
            fail($sformatf("core access at %h completed without apb_pslverr while the core was in reset", apb_paddr));
          if (must_pass && apb_pslverr !== 1'b0)
            fail($sformatf("core access at %h ended with apb_pslverr while the core was ready", apb_paddr));
          if (apb_pslverr === 1'b1 && !apb_pwrite && rdata !== 32'd0)
            fail($sformatf("core access at %h ended with apb_pslverr and read data %h", apb_paddr, rdata));
          if (apb_pslverr === 1'b0 && apb_wait_edges == 0)
            fail($sformatf("core access at %h answered with no wait state", apb_paddr));

          // STATUS[0] reads 0 for two edges after the reset flop releases, two or three edges after presetn rises
          if (apb_access_start_time <= apb_release_time + FIRST_ACCESS_NS) begin
            if (apb_pslverr !== 1'b1)
              fail($sformatf("core access at %h in the first cycle after an APB reset ended without apb_pslverr",
                             apb_paddr));
            if ($realtime > apb_release_time + FIRST_ANSWER_NS)
              fail($sformatf("core access at %h in the first cycle after an APB reset answered %0.1f ns after the release",
                             apb_paddr, $realtime - apb_release_time));
          end
        end else if (apb_pslverr !== 1'b0) begin
          fail($sformatf("APB access at %h ended with apb_pslverr", apb_paddr));
        end

        if (apb_pwrite === 1'b1) begin
          if (apb_paddr == 12'h010) begin
            apb_level_shift = apb_pwdata[2:0];
            setting_written[0] = 1;
            slave_current[0] = 1;
            settings_sent(0);
            config_pending = 1;
            config_write_time = $realtime;
            config_write_cycle = cycle;
          end else if (apb_paddr >= 12'h020 && apb_paddr < 12'h040 && apb_paddr[1:0] == 0) begin
            int m;
            m = int'(apb_paddr[4:2]);
            apb_capacity[m] = apb_pwdata[9:0];
            setting_written[m+1] = 1;
            slave_current[m+1] = 1;
            settings_sent(m + 1);
            capacity_exact = 0;
            config_pending = 1;
            config_write_time = $realtime;
            config_write_cycle = cycle;
          end else if (apb_paddr == 12'h040 && apb_command != null) begin
            if (apb_pslverr === 1'b1) begin
              apb_command.resolved = 1;
              apb_command.applied = 1;
              last_command = null;
            end else begin
              apb_command.done = cycle;
              last_command = apb_command;
            end
            apb_command = null;
            command_open = 0;
            if (hold_free_cycle < cycle)
              hold_free_cycle = cycle;
          end else if (apb_paddr == 12'h320 && apb_pslverr === 1'b0) begin
            for (int b = 0; b < 32; b++)
              if (apb_pwdata[b]) begin
                error_clear_start[b] = apb_access_start;
                error_clear_end[b] = cycle;
              end
          end
        end else begin
          case (apb_paddr) inside
            12'h000: if (rdata !== 32'h4D534401) fail($sformatf("ID read %h", rdata));
            12'h004: begin
              if (rdata[31:2] !== 0)
                fail($sformatf("STATUS read %h: unused bits set", rdata));
              if (ready_state == 2 && ready_state_since <= apb_access_start - SYNC_MARGIN && rdata[0] !== 1'b1 &&
                  apb_access_start_time > apb_release_time + 100.0)
                fail("STATUS core_ready clear while the core accepts descriptors");
              if (ready_state == 0 && ready_state_since <= apb_access_start - SYNC_MARGIN && rdata[0] !== 1'b0)
                fail("STATUS core_ready set while the core is in reset");
              if (rdata[0] === 1'b1 && ready_state == 1 && release_edges > 129 &&
                  ready_state_since < apb_access_start) begin
                ready_state = 2;
                ready_state_since = apb_access_start;
              end
              if (rdata[1] === 1'b0 && config_pending && apb_access_start_time > config_write_time) begin
                config_pending = 0;
                settings_loaded();
              end
            end
            12'h044, 12'h048: if (last_command != null) begin
              r = new();
              r.kind = READ_QUEUE_DATA;
              r.part = apb_paddr == 12'h048;
              r.command = last_command;
              r.start = apb_access_start;
              r.finish = cycle;
              r.value = rdata;
              reads.push_back(r);
            end
            default: ;
          endcase
          if (apb_paddr == 12'h040 && rdata !== 32'd0)
            fail($sformatf("read of QUEUE_CMD returned %h", rdata));
          if (apb_pslverr === 1'b0 && setting_index(apb_paddr) >= 0) begin
            int k;
            bit found;
            k = setting_index(apb_paddr);
            found = 0;
            for (int i = 0; i < read_setting_count; i++)
              if (rdata == 32'(read_setting[i]))
                found = 1;
            for (int i = 0; i < core_setting_count[k]; i++)
              if (rdata == 32'(core_setting[k][i]))
                found = 1;
            if (setting_written[k])
              found = rdata == 32'(slave_setting(k));
            reads_checked++;
            if (!found && setting_written[k]) begin
              if (k == 0)
                fail($sformatf("LEVEL_SHIFT read %0d after a write, the transfer carried %0d", rdata, slave_setting(k)));
              else
                fail($sformatf("CAPACITY[%0d] read %0d after a write, the transfer carried %0d", k - 1, rdata,
                               slave_setting(k)));
            end else if (!found) begin
              if (k == 0)
                fail($sformatf("LEVEL_SHIFT read %0d, the core uses %s", rdata, setting_list(k)));
              else
                fail($sformatf("CAPACITY[%0d] read %0d, the core uses %s", k - 1, rdata, setting_list(k)));
            end

            // A read settles a setting that an APB reset left open, since the channel answers a transfer still in
            // flight at the reset before it takes the read.
            if (found && !setting_written[k] && core_setting_count[k] > 1) begin
              core_setting[k][0] = int'(rdata);
              core_setting_count[k] = 1;
              capacity_settled();
            end
          end
          if (apb_pslverr === 1'b0 && counter_address(apb_paddr)) begin
            r = new();
            r.start = apb_access_start;
            r.value = rdata;
            if (apb_paddr >= 12'h100 && apb_paddr < 12'h120) begin
              r.kind = READ_OCCUPANCY;
              r.index = int'(apb_paddr[4:2]);
            end else if (apb_paddr >= 12'h200 && apb_paddr < 12'h300) begin
              r.kind = READ_CREDIT;
              r.index = int'(apb_paddr[7:2]);
            end else if (apb_paddr >= 12'h300 && apb_paddr < 12'h320) begin
              r.kind = READ_RESIDUE;
              r.index = int'(apb_paddr[4:2]);
            end else begin
              r.kind = READ_ERROR;
            end
            r.finish = cycle;
            reads.push_back(r);
          end
        end
      end
    end
  end

endmodule
