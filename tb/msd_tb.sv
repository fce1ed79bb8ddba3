`timescale 1ns/1ps

module msd_tb;
  import msd_pkg::*;

  real period_ns;
  string test_name;
  int unsigned seed;
  int unsigned random_state;
  int unsigned draw_state;
  int tb_errors;
  int credit_latency;
  real descriptors_per_cycle;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  logic [15:0] im_valid;
  logic [767:0] im_desc;
  logic [15:0] im_ready;
  logic [15:0] mm_valid;
  logic [767:0] mm_desc;
  logic [63:0] mm_src;
  logic [127:0] mm_copy;
  logic [319:0] mm_link;
  logic [15:0] mm_link_valid;
  logic [7:0] mm_rel_valid;
  logic [159:0] mm_rel_ptr;
  logic [63:0] mm_rel_class;
  logic [31:0] mm_rel_src;
  logic [23:0] mm_rel_om;
  logic [15:0] mm_credit;
  logic [63:0] om_credit;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  msd dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .im_valid(im_valid),
    .im_desc(im_desc),
    .im_ready(im_ready),
    .mm_valid(mm_valid),
    .mm_desc(mm_desc),
    .mm_src(mm_src),
    .mm_copy(mm_copy),
    .mm_link(mm_link),
    .mm_link_valid(mm_link_valid),
    .mm_rel_valid(mm_rel_valid),
    .mm_rel_ptr(mm_rel_ptr),
    .mm_rel_class(mm_rel_class),
    .mm_rel_src(mm_rel_src),
    .mm_rel_om(mm_rel_om),
    .mm_credit(mm_credit),
    .om_credit(om_credit),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  msd_ref model (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .im_valid(im_valid),
    .im_desc(im_desc),
    .im_ready(im_ready),
    .mm_valid(mm_valid),
    .mm_desc(mm_desc),
    .mm_src(mm_src),
    .mm_copy(mm_copy),
    .mm_link(mm_link),
    .mm_link_valid(mm_link_valid),
    .mm_rel_valid(mm_rel_valid),
    .mm_rel_ptr(mm_rel_ptr),
    .mm_rel_class(mm_rel_class),
    .mm_rel_src(mm_rel_src),
    .mm_rel_om(mm_rel_om),
    .mm_credit(mm_credit),
    .om_credit(om_credit),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // random numbers from +seed only, so every simulator draws the same stimulus
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  // the test sequence draws from its own stream, so its draws and those of the clocked models never interleave
  function automatic int unsigned next_draw();
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return draw_state;
  endfunction

  function automatic int draw(int low, int high);
    if (high <= low)
      return low;
    return low + int'(next_draw() % 32'(high - low + 1));
  endfunction

  function automatic void tb_fail(string message);
    tb_errors++;
    if (tb_errors <= 40)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // link stimulus settings
  bit link_on [LINKS];
  int link_percent [LINKS];
  int link_class_base [LINKS];
  int link_class_count [LINKS];
  logic [7:0] link_fanout_must [LINKS];
  logic [7:0] link_fanout_allow [LINKS];
  int link_fanout_min [LINKS];
  int link_fanout_max [LINKS];
  int link_ptr_range [LINKS];
  int wrong_class_percent [LINKS];
  int mismatch_percent [LINKS];
  logic [19:0] link_ptr [LINKS];
  logic [7:0] queue_fanout [IMS*256];

  // middle and output module settings
  int mm_delay_min [MMS];
  int mm_delay_max [MMS];
  int mm_hold [MMS];
  int mm_stall_percent;
  int om_delay_min;
  int om_delay_max;
  int om_hold [64];
  bit om_silent [OMS];
  int om_stall_percent;

  // IM, MM and OM state
  int cycle_count;
  logic [15:0] drive_valid;
  logic [47:0] drive_desc [LINKS];
  logic [15:0] next_mm_credit;
  logic [63:0] next_om_credit;
  int accepted_count;
  int accepted_by_link [LINKS];
  int last_accept_cycle;
  int accepted_e0 [LINKS][$];
  int mm_held [MMS];
  int mm_ready_time [MMS][$];
  int cell_pending [int];
  int cell_waiting [64][$];
  int cell_serial;
  int om_due [64][$];
  int copies_sent [64];
  int releases_seen [64];
  int dispatched_to [MMS];
  int occupancy_peak [MMS];
  int cell_born [int];
  int residue_wait_peak;
  int last_release_cycle;

  // Order-restoring OMs. An OM keeps each copy in its slot until every earlier seq of its queue has been delivered,
  // and returns the slot's credit only after the delivery. A release carries no seq, so the MM model keeps the seq
  // of each held cell from its dispatch.
  bit om_in_order;
  int cell_queue [int];
  int cell_seq [int];
  logic [23:0] cell_key [int];
  int order_next [OMS*IMS*256];
  int order_held [longint];
  int order_held_count [OMS];
  longint copies_due;
  longint copies_delivered;
  int last_delivery_cycle;

  // credit probe
  bit probe_armed;
  int probe_link;
  int probe_mm;
  int probe_index;
  int probe_credit_edge;
  int probe_seen_e0;
  int probe_early;

  // placement watch for the one-MM case: a watched link's descriptors with its watched fanout must land on an MM of
  // its cover mask
  logic [15:0] watch_links;
  int watch_total;
  int watch_outside;
  logic [7:0] watch_fanout [LINKS];
  logic [7:0] watch_allowed [LINKS];

  // pick watch: with one link sending, no cell leaving and a level shift of 0, each descriptor of that link must land
  // on an MM of least effective level, which counts the link's own earlier descriptors of the burst
  bit pick_armed;
  int pick_link;
  int pick_level [MMS];
  int pick_total;
  int pick_wrong;

  function automatic logic [7:0] make_fanout(int l);
    logic [7:0] fanout;
    int want;
    int tries;
    want = pick(link_fanout_min[l], link_fanout_max[l]);
    fanout = link_fanout_must[l];
    tries = 0;
    while ($countones(fanout) < want && tries < 64) begin
      int o;
      o = pick(0, OMS - 1);
      if (link_fanout_allow[l][o])
        fanout[o] = 1'b1;
      tries++;
    end
    if (fanout == 0) begin
      for (int o = 0; o < OMS; o++)
        if (link_fanout_allow[l][o] && fanout == 0)
          fanout[o] = 1'b1;
    end
    if (fanout == 0)
      fanout = 8'h01;
    return fanout;
  endfunction

  function automatic logic [47:0] make_desc(int l);
    logic [7:0] class_number;
    logic [7:0] fanout;
    logic [19:0] ptr;
    int q;
    class_number = 8'(2 * (link_class_base[l] + pick(0, link_class_count[l] - 1)) + (l & 1));
    q = (l / 2) * 256 + int'(class_number);
    if (queue_fanout[q] == 0)
      queue_fanout[q] = make_fanout(l);
    fanout = queue_fanout[q];
    if (chance(wrong_class_percent[l])) begin
      class_number[0] = ~class_number[0];
      fanout = make_fanout(l);
    end else if (chance(mismatch_percent[l])) begin
      fanout = make_fanout(l);
      if (fanout == queue_fanout[q])
        fanout = fanout ^ 8'hC3;
      if (fanout == 0)
        fanout = 8'h18;
    end
    if (link_ptr_range[l] == 0) begin
      ptr = link_ptr[l];
      link_ptr[l] = link_ptr[l] + 20'd1;
    end else begin
      ptr = 20'(pick(0, link_ptr_range[l] - 1));
    end
    return {12'(pick(0, 4095)), class_number, fanout, ptr};
  endfunction

  function automatic void env_clear();
    for (int m = 0; m < MMS; m++) begin
      mm_held[m] = 0;
      mm_ready_time[m].delete();
    end
    for (int i = 0; i < 64; i++) begin
      cell_waiting[i].delete();
      om_due[i].delete();
    end
    cell_pending.delete();
    cell_born.delete();
    cell_queue.delete();
    cell_seq.delete();
    cell_key.delete();
    order_held.delete();
    for (int o = 0; o < OMS; o++)
      order_held_count[o] = 0;
    for (int l = 0; l < LINKS; l++)
      accepted_e0[l].delete();
  endfunction

  // the ordered run returns each cell and credit at its own time, so its lists are kept sorted
  function automatic void om_arrive(int index);
    int when;
    int k;
    when = cycle_count + pick(om_delay_min, om_delay_max);
    k = om_due[index].size();
    while (om_in_order && k > 0 && om_due[index][k-1] > when)
      k--;
    om_due[index].insert(k, when);
  endfunction

  function automatic void cell_ready(int m);
    int when;
    int k;
    when = cycle_count + pick(mm_delay_min[m], mm_delay_max[m]);
    k = mm_ready_time[m].size();
    while (om_in_order && k > 0 && mm_ready_time[m][k-1] > when)
      k--;
    mm_ready_time[m].insert(k, when);
  endfunction

  function automatic longint order_slot(int o, int q, int seq_number);
    return (longint'(o) * (IMS * 256) + longint'(q)) * (1 << SEQ_W) + longint'(seq_number);
  endfunction

  // a copy of queue q, sequence seq_number, from MM m reaches OM o; it and every copy that it unblocks are delivered
  function automatic void om_receive(int o, int m, int q, int seq_number);
    longint key;
    int offset;
    key = order_slot(o, q, seq_number);
    offset = (seq_number - order_next[o*IMS*256+q] + (1 << SEQ_W)) % (1 << SEQ_W);
    if (order_held.exists(key) || offset >= (1 << (SEQ_W - 1))) begin
      tb_fail($sformatf("OM %0d got a second copy of queue %0d.%0d seq %0d (from MM %0d)", o, q / 256, q % 256,
                        seq_number, m));
      return;
    end
    order_held[key] = m;
    order_held_count[o]++;
    forever begin
      int from_mm;
      key = order_slot(o, q, order_next[o*IMS*256+q]);
      if (!order_held.exists(key))
        break;
      from_mm = order_held[key];
      order_held.delete(key);
      order_held_count[o]--;
      order_next[o*IMS*256+q] = (order_next[o*IMS*256+q] + 1) % (1 << SEQ_W);
      copies_delivered++;
      last_delivery_cycle = cycle_count;
      om_arrive(8 * from_mm + o);
    end
  endfunction

  // IMs, MMs and OMs: decide at the rising edge from what the DUT drove, drive at the falling edge
  always @(posedge clk) begin
    cycle_count = cycle_count + 1;

    for (int l = 0; l < LINKS; l++) begin
      if (drive_valid[l] && im_ready[l] === 1'b1) begin
        drive_valid[l] = 1'b0;
        if (rst_n === 1'b1) begin
          accepted_e0[l].push_back(cycle_count);
          accepted_count++;
          accepted_by_link[l]++;
          last_accept_cycle = cycle_count;
        end
      end
      if (!drive_valid[l] && link_on[l]) begin
        if (chance(link_percent[l])) begin
          drive_valid[l] = 1'b1;
          drive_desc[l] = make_desc(l);
        end
      end
    end

    next_mm_credit = 0;
    next_om_credit = 0;
    if (rst_n !== 1'b1) begin
      env_clear();
    end else begin
      // dispatches
      for (int p = 0; p < 16; p++) begin
        if (mm_valid[p] === 1'b1) begin
          int m;
          int src;
          int e0;
          int id;
          int q;
          int seq_number;
          logic [7:0] fanout;
          logic [7:0] copy;
          logic [7:0] rest;
          m = p / 2;
          src = int'(mm_src[4*p +: 4]);
          fanout = mm_desc[48*p + 20 +: 8];
          copy = mm_copy[8*p +: 8];
          rest = fanout & ~copy;
          e0 = accepted_e0[src].size() != 0 ? accepted_e0[src].pop_front() : -1;
          if (probe_armed && m == probe_mm && src == probe_link) begin
            if (probe_credit_edge < 0 || e0 < probe_credit_edge)
              probe_early++;
            else if (probe_seen_e0 < 0)
              probe_seen_e0 = e0;
          end
          if (watch_links[src] && fanout == watch_fanout[src]) begin
            watch_total++;
            if (!watch_allowed[src][m]) begin
              watch_outside++;
              if (watch_outside <= 5)
                $display("link %0d descriptor accepted at edge %0d placed at MM %0d", src, e0, m);
            end
          end
          if (pick_armed && src == pick_link) begin
            int least;
            least = 15;
            for (int k = 0; k < MMS; k++)
              if (pick_level[k] < least)
                least = pick_level[k];
            pick_total++;
            if (pick_level[m] != least) begin
              pick_wrong++;
              if (pick_wrong <= 5)
                $display("link %0d descriptor accepted at edge %0d placed at MM %0d of level %0d, least level %0d", src,
                         e0, m, pick_level[m], least);
            end
            if (pick_level[m] < 15)
              pick_level[m]++;
          end
          dispatched_to[m]++;
          id = cell_serial++;
          mm_held[m]++;
          if (mm_held[m] > occupancy_peak[m])
            occupancy_peak[m] = mm_held[m];
          if (rest != 0)
            cell_born[id] = cycle_count;
          q = (src / 2) * 256 + int'(mm_desc[48*p + 28 +: 8]);
          seq_number = int'(mm_link[20*p +: SEQ_W]);
          if (om_in_order) begin
            if (mm_link_valid[p] !== 1'b1)
              tb_fail($sformatf("port %0d link %0d: dispatch without a valid link word in an ordered run", p, src));
            copies_due += $countones(fanout);
            if (rest != 0) begin
              cell_queue[id] = q;
              cell_seq[id] = seq_number;
              cell_key[id] = {4'(src), mm_desc[48*p +: 20]};
            end
          end
          for (int o = 0; o < OMS; o++) begin
            if (copy[o]) begin
              if (om_in_order)
                om_receive(o, m, q, seq_number);
              else
                om_arrive(8 * m + o);
              copies_sent[8*m+o]++;
            end
            if (rest[o])
              cell_waiting[8*m+o].push_back(id);
          end
          if (rest == 0)
            cell_ready(m);
          else
            cell_pending[id] = $countones(rest);
        end
      end

      // releases
      for (int m = 0; m < MMS; m++) begin
        if (mm_rel_valid[m] === 1'b1) begin
          int o;
          int id;
          o = int'(mm_rel_om[3*m +: 3]);
          if (!om_in_order)
            om_arrive(8 * m + o);
          releases_seen[8*m+o]++;
          last_release_cycle = cycle_count;
          if (cell_waiting[8*m+o].size() != 0) begin
            id = cell_waiting[8*m+o].pop_front();
            if (cell_born.exists(id) && cycle_count - cell_born[id] > residue_wait_peak)
              residue_wait_peak = cycle_count - cell_born[id];
            if (om_in_order) begin
              if (cell_key[id] !== {mm_rel_src[4*m +: 4], mm_rel_ptr[20*m +: 20]})
                tb_fail($sformatf("MM %0d released link %0d ptr %h to OM %0d, the oldest held copy is link %0d ptr %h",
                                  m, mm_rel_src[4*m +: 4], mm_rel_ptr[20*m +: 20], o, cell_key[id][23:20],
                                  cell_key[id][19:0]));
              om_receive(o, m, cell_queue[id], cell_seq[id]);
            end
            cell_pending[id] = cell_pending[id] - 1;
            if (cell_pending[id] == 0) begin
              cell_pending.delete(id);
              cell_born.delete(id);
              cell_queue.delete(id);
              cell_seq.delete(id);
              cell_key.delete(id);
              cell_ready(m);
            end
          end else if (om_in_order) begin
            tb_fail($sformatf("MM %0d released a copy to OM %0d that no held cell owes", m, o));
          end
        end
      end

      // returns, at most two cells per MM and one copy per MM and OM each cycle
      for (int m = 0; m < MMS; m++) begin
        int n;
        n = 0;
        if (!chance(mm_stall_percent)) begin
          while (n < 2 && mm_ready_time[m].size() != 0 && mm_ready_time[m][0] <= cycle_count &&
                 mm_held[m] > mm_hold[m]) begin
            next_mm_credit[2*m+n] = 1'b1;
            void'(mm_ready_time[m].pop_front());
            mm_held[m]--;
            n++;
          end
        end
      end
      for (int i = 0; i < 64; i++) begin
        bit due;
        due = 0;
        if (!om_silent[i%8] && om_due[i].size() > om_hold[i])
          due = om_due[i][0] <= cycle_count;
        if (due && chance(om_stall_percent))
          due = 0;
        if (due) begin
          next_om_credit[i] = 1'b1;
          void'(om_due[i].pop_front());
          if (probe_armed && i == probe_index && probe_credit_edge < 0)
            probe_credit_edge = cycle_count + 1;
        end
      end
    end
  end

  always @(negedge clk) begin
    im_valid <= drive_valid;
    for (int l = 0; l < LINKS; l++)
      im_desc[48*l +: 48] <= drive_desc[l];
    mm_credit <= next_mm_credit;
    om_credit <= next_om_credit;
  end

  // APB master, driven at the falling edge of pclk
  bit apb_busy;
  bit apb_abort;

  // every APB transfer as it ends, at the pclk edge that samples apb_pready
  int apb_end_count;
  real apb_end_time;
  bit apb_end_error;
  logic [31:0] apb_end_data;

  always @(posedge pclk) begin
    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
      apb_end_count++;
      apb_end_time = $realtime;
      apb_end_error = apb_pslverr;
      apb_end_data = apb_prdata;
    end
  end

  task automatic apb_access(input logic [11:0] address, input bit write, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waited;
    while (apb_busy)
      @(negedge pclk);
    apb_busy = 1;
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = data;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    read_data = 0;
    error = 1'b1;
    waited = 0;
    forever begin
      #1;
      if (apb_abort)
        break;
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        @(negedge pclk);
        break;
      end
      waited++;
      if (waited > 400) begin
        tb_fail($sformatf("APB access at %h never completed", address));
        break;
      end
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(address, 1'b1, data, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(address, 1'b0, 32'd0, data, error);
  endtask

  task automatic wait_configuration();
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      apb_read(12'h004, status);
      if (status[0] === 1'b1 && status[1] === 1'b0)
        return;
    end
    tb_fail("configuration transfer never finished");
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      apb_read(12'h004, status);
      if (status[0] === 1'b1)
        return;
    end
    tb_fail("core never became ready");
  endtask

  // queue command and read-back of the old word
  task automatic queue_command(int im, int class_number, bit clear);
    bit error;
    logic [31:0] unused;
    logic [31:0] word_low;
    logic [31:0] word_high;
    apb_access(12'h040, 1'b1, {15'd0, clear, 5'd0, 8'(class_number), 3'(im)}, unused, error);
    if (error)
      return;
    apb_read(12'h044, word_low);
    apb_read(12'h048, word_high);
  endtask

  // the test thread acts a quarter period after the rising edge, when the clocked models are done with it
  task automatic step();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic run_cycles(int n);
    repeat (n) step();
  endtask

  // stimulus presets

  task automatic links_off();
    for (int l = 0; l < LINKS; l++)
      link_on[l] = 0;
  endtask

  task automatic link_setup(int l, int percent, int class_base, int class_count, logic [7:0] must, logic [7:0] allow,
                            int fanout_min, int fanout_max, int ptr_range);
    link_on[l] = 1;
    link_percent[l] = percent;
    link_class_base[l] = class_base;
    link_class_count[l] = class_count;
    link_fanout_must[l] = must;
    link_fanout_allow[l] = allow;
    link_fanout_min[l] = fanout_min;
    link_fanout_max[l] = fanout_max;
    link_ptr_range[l] = ptr_range;
    wrong_class_percent[l] = 0;
    mismatch_percent[l] = 0;
  endtask

  task automatic environment_prompt();
    for (int m = 0; m < MMS; m++) begin
      mm_delay_min[m] = 0;
      mm_delay_max[m] = 2;
      mm_hold[m] = 0;
    end
    mm_stall_percent = 0;
    om_delay_min = 0;
    om_delay_max = 2;
    om_stall_percent = 0;
    for (int i = 0; i < 64; i++)
      om_hold[i] = 0;
    for (int o = 0; o < OMS; o++)
      om_silent[o] = 0;
  endtask

  task automatic wait_links_idle(int timeout);
    for (int i = 0; i < timeout; i++) begin
      if (drive_valid == 0)
        return;
      step();
    end
    tb_fail("links still hold descriptors the DUT does not take");
  endtask

  // stop traffic, return every cell and credit, and wait for the counters to come back
  task automatic drain(int timeout);
    links_off();
    for (int l = 0; l < LINKS; l++) begin
      wrong_class_percent[l] = 0;
      mismatch_percent[l] = 0;
    end
    environment_prompt();
    wait_links_idle(timeout);
    for (int i = 0; i < timeout; i++) begin
      if (model.quiet)
        break;
      step();
    end
    if (!model.quiet) begin
      tb_fail("the DUT did not drain: cells, copies or credits are still out");
      for (int m = 0; m < MMS; m++)
        $display("  MM %0d occupancy %0d residue %0d credits %0d %0d %0d %0d %0d %0d %0d %0d", m, model.occupancy[m],
                 model.residue_count[m], model.credit[8*m], model.credit[8*m+1], model.credit[8*m+2],
                 model.credit[8*m+3], model.credit[8*m+4], model.credit[8*m+5], model.credit[8*m+6],
                 model.credit[8*m+7]);
    end
    run_cycles(200);
  endtask

  // counters read back over APB; the model checks the values
  task automatic read_counters(bit all_credits);
    logic [31:0] value;
    for (int m = 0; m < MMS; m++) begin
      apb_read(12'h100 + 12'(4 * m), value);
      apb_read(12'h300 + 12'(4 * m), value);
    end
    for (int i = 0; i < 64; i++) begin
      int lot;
      lot = draw(0, 7);
      if (all_credits || lot == 0)
        apb_read(12'h200 + 12'(4 * i), value);
    end
    apb_read(12'h320, value);
  endtask

  // credit latency: MM probe_mm is kept more occupied than the others and every MM is below the credit reserve
  // toward OM 5, so one link with fanout {5} never picks it until one held OM 5 credit comes back. The latency is
  // counted from the edge that samples that credit to the edge that registers the first pick of probe_mm.
  task automatic credit_probe();
    int om_probe;
    int om_fill;
    bit done;
    om_probe = 5;
    om_fill = 1;
    probe_mm = 2;
    probe_link = 0;
    probe_index = 8 * probe_mm + om_probe;
    probe_armed = 0;
    probe_credit_edge = -1;
    probe_seen_e0 = -1;
    probe_early = 0;
    environment_prompt();

    for (int m = 0; m < MMS; m++)
      mm_hold[m] = 1000;
    for (int l = 0; l < LINKS; l++)
      link_setup(l, 100, 100, 2, 8'(1 << om_fill), 8'(1 << om_fill), 1, 1, 0);
    run_cycles(24);

    for (int m = 0; m < MMS; m++)
      om_hold[8*m+om_probe] = m == probe_mm ? CREDIT_POOL - model.SPEC_CREDIT_RESERVE + 1 : 20;
    for (int l = 0; l < LINKS; l++)
      link_setup(l, 100, 104, 2, 8'(1 << om_probe), 8'(1 << om_probe), 1, 1, 0);
    for (int i = 0; i < 300; i++) begin
      done = 1;
      for (int m = 0; m < MMS; m++)
        if (copies_sent[8*m+om_probe] < om_hold[8*m+om_probe])
          done = 0;
      if (done)
        break;
      step();
    end
    if (!done)
      tb_fail("credit probe: not every MM sent enough copies toward the probe OM");
    links_off();
    wait_links_idle(200);
    run_cycles(40);
    for (int m = 0; m < MMS; m++)
      mm_hold[m] = m == probe_mm ? 1000 : 0;
    run_cycles(60);

    link_setup(probe_link, 100, 108, 1, 8'(1 << om_probe), 8'(1 << om_probe), 1, 1, 0);
    probe_armed = 1;
    run_cycles(30);
    om_hold[probe_index] = om_hold[probe_index] - 1;
    for (int i = 0; i < 60 && probe_seen_e0 < 0; i++)
      step();
    probe_armed = 0;
    if (probe_early != 0)
      tb_fail($sformatf("credit probe: MM %0d was picked %0d times before it covered the fanout, at credit %0d toward OM %0d and a credit flag from %0d",
                        probe_mm, probe_early, model.SPEC_CREDIT_RESERVE - 1, om_probe, model.SPEC_CREDIT_RESERVE));
    if (probe_seen_e0 < 0 || probe_credit_edge < 0) begin
      tb_fail("credit probe: the returned credit was never used by a pick");
      credit_latency = 99;
    end else begin
      credit_latency = probe_seen_e0 + 1 - probe_credit_edge;
      $display("credit probe: credit sampled at edge %0d, first covering descriptor sampled at edge %0d",
               probe_credit_edge, probe_seen_e0);
    end
    drain(3000);
  endtask

  // tests

  task automatic test_workload();
    int start_count;
    int start_cycle;
    logic [31:0] value;
    environment_prompt();
    for (int l = 0; l < LINKS; l++)
      link_setup(l, 100, 0, 32, 8'h00, 8'hFF, 1, 3, 0);
    run_cycles(400);
    start_count = accepted_count;
    start_cycle = cycle_count;
    fork
      run_cycles(3000);
      begin
        for (int i = 0; i < 6; i++) begin
          apb_read(12'h100 + 12'(4 * draw(0, 7)), value);
          apb_read(12'h200 + 12'(4 * draw(0, 63)), value);
        end
      end
    join
    descriptors_per_cycle = real'(accepted_count - start_count) / real'(cycle_count - start_cycle);
    $display("workload: %0d descriptors in %0d cycles", accepted_count - start_count, cycle_count - start_cycle);
    drain(4000);
    read_counters(0);
  endtask

  // draws are separate statements, since simulators order the arguments of one call differently
  task automatic random_links();
    for (int l = 0; l < LINKS; l++) begin
      int range;
      int percent;
      int base;
      int count;
      int widest;
      range = (draw(0, 99) < 50) ? 64 : 0;
      percent = draw(20, 100);
      base = draw(0, 100);
      count = draw(1, 16);
      widest = draw(1, 6);
      link_setup(l, percent, base, count, 8'h00, 8'hFF, 1, widest, range);
      link_on[l] = (draw(0, 99) < 90);
    end
    for (int k = 0; k < 2; k++) begin
      int l;
      l = draw(0, 15);
      wrong_class_percent[l] = 1;
      l = draw(0, 15);
      mismatch_percent[l] = 1;
    end
  endtask

  bit phase_over;

  task automatic test_random();
    environment_prompt();
    apb_write(12'h010, 32'(draw(2, 6)));
    for (int k = 0; k < 3; k++) begin
      int m;
      m = draw(0, 7);
      apb_write(12'h020 + 12'(4 * m), 32'(draw(90, 400)));
    end
    wait_configuration();
    for (int m = 0; m < MMS; m++) begin
      mm_delay_min[m] = 0;
      mm_delay_max[m] = draw(0, 30);
    end
    mm_stall_percent = 10;
    om_delay_min = 0;
    om_delay_max = 30;
    om_stall_percent = 15;
    for (int k = 0; k < 6; k++) begin
      int i;
      i = draw(0, 63);
      om_hold[i] = draw(0, 12);
    end
    for (int phase = 0; phase < 5; phase++) begin
      random_links();
      phase_over = 0;
      fork
        begin
          run_cycles(1200);
          phase_over = 1;
        end
        begin
          while (!phase_over) begin
            logic [31:0] value;
            int l;
            int choice;
            l = draw(0, 15);
            choice = draw(0, 12);
            case (choice)
              0: apb_read(12'h100 + 12'(4 * draw(0, 7)), value);
              1: apb_read(12'h200 + 12'(4 * draw(0, 63)), value);
              2: apb_read(12'h300 + 12'(4 * draw(0, 7)), value);
              3: apb_read(12'h320, value);
              4: apb_write(12'h320, next_draw());
              5, 6: begin
                int k;
                k = draw(0, link_class_count[l] - 1);
                queue_command(l / 2, 2 * (link_class_base[l] + k) + (l & 1), 1'(choice == 6));
              end
              7: apb_read(12'h004, value);
              8: begin
                int index;
                index = draw(0, 5);
                apb_read(index == 0 ? 12'h008 : index == 1 ? 12'h014 : index == 2 ? 12'h0FC : index == 3 ? 12'h124 :
                         index == 4 ? 12'h400 : 12'hFFC, value);
              end
              9: apb_read(12'h040, value);
              10: begin
                int index;
                index = draw(0, 3);
                apb_write(index == 0 ? 12'h000 : index == 1 ? 12'h044 : index == 2 ? 12'h104 : 12'h208, next_draw());
              end
              default: run_cycles(draw(10, 200));
            endcase
          end
        end
      join
    end
    drain(20000);
    read_counters(1);
  endtask

  // one hot OM that returns nothing: OM 5 is in every fanout, the residue fills and every link stops
  task automatic test_silent_om();
    int stop_cycle;
    int copies_before [MMS];
    logic [31:0] value;
    environment_prompt();
    for (int l = 0; l < LINKS; l++)
      link_setup(l, 100, 0, 16, 8'h20, 8'hFF, 1, 3, 0);
    for (int m = 0; m < MMS; m++)
      copies_before[m] = copies_sent[8*m+5] + releases_seen[8*m+5];
    om_silent[5] = 1;
    stop_cycle = -1;
    for (int i = 0; i < 8000; i++) begin
      step();
      if (cycle_count - last_accept_cycle >= 300) begin
        stop_cycle = cycle_count;
        break;
      end
    end
    if (stop_cycle < 0)
      tb_fail("OM 5 returns no credits, yet the links never stopped");
    else
      $display("silent OM: every link stopped at cycle %0d", stop_cycle - 300);
    for (int m = 0; m < MMS; m++) begin
      int sent;
      sent = copies_sent[8*m+5] + releases_seen[8*m+5] - copies_before[m];
      if (sent > CREDIT_POOL)
        tb_fail($sformatf("MM %0d sent %0d copies to a silent OM 5 on a pool of %0d", m, sent, CREDIT_POOL));
      $display("silent OM: MM %0d sent %0d copies to OM 5, %0d residue entries (peak %0d)", m, sent,
               model.residue_count[m], model.residue_peak[m]);
    end
    for (int m = 0; m < MMS; m++) begin
      apb_read(12'h200 + 12'(4 * (8 * m + 5)), value);
      apb_read(12'h300 + 12'(4 * m), value);
      apb_read(12'h100 + 12'(4 * m), value);
    end
    om_silent[5] = 0;
    stop_cycle = cycle_count;
    for (int i = 0; i < 2000 && last_accept_cycle < stop_cycle; i++)
      step();
    if (last_accept_cycle < stop_cycle)
      tb_fail("links did not restart after OM 5 returned its credits");
    run_cycles(1000);
    drain(20000);
    read_counters(0);
  endtask

  // MM 7 is full and the only MM with credit to OM 4
  task automatic test_full_mm();
    environment_prompt();
    apb_write(12'h020 + 12'(4 * 7), 32'd60);
    wait_configuration();
    for (int m = 0; m < 7; m++)
      om_hold[8*m+4] = 20;
    mm_hold[7] = 1000;
    for (int l = 0; l < LINKS; l++)
      if (l % 2 == 0)
        link_setup(l, 100, 0, 8, 8'h10, 8'h10, 1, 1, 0);
      else
        link_setup(l, 100, 0, 8, 8'h00, 8'hEF, 1, 2, 0);
    run_cycles(2500);
    $display("full MM: MM 7 held %0d cells at most, capacity 60", model.occupancy[7] > occupancy_peak[7] ?
             model.occupancy[7] : occupancy_peak[7]);
    if (occupancy_peak[7] < 60 - SPACE_RESERVE - 2)
      tb_fail($sformatf("full MM: MM 7 reached only %0d cells, the case was not exercised", occupancy_peak[7]));
    mm_hold[7] = 0;
    run_cycles(300);
    drain(20000);
    apb_write(12'h020 + 12'(4 * 7), 32'(CAPACITY_DEFAULT));
    wait_configuration();
    read_counters(0);
  endtask

  // every lane picks MM 3 first (level 0 against 12 and more). Links 0 and 9 carry fanout {6}, which only MMs 3 and
  // 4 cover, and link 6 carries fanout {1}, which only MMs 3 and 6 cover, while the other losers prefer MM 5 (level
  // 12 against 14). A loser must take a free slot inside its own cover mask before any other.
  task automatic test_one_mm();
    environment_prompt();
    apb_write(12'h010, 32'd3);
    wait_configuration();

    for (int m = 0; m < MMS; m++) begin
      if (m != 3 && m != 4)
        om_hold[8*m+6] = 20;
      if (m != 3 && m != 6)
        om_hold[8*m+1] = 20;
    end
    for (int l = 0; l < LINKS; l++)
      link_setup(l, 100, 0, 2, l % 2 ? 8'h02 : 8'h40, l % 2 ? 8'h02 : 8'h40, 1, 1, 0);
    for (int i = 0; i < 300; i++) begin
      bit done;
      done = 1;
      for (int m = 0; m < MMS; m++) begin
        if (m != 3 && m != 4 && copies_sent[8*m+6] < 20)
          done = 0;
        if (m != 3 && m != 6 && copies_sent[8*m+1] < 20)
          done = 0;
      end
      if (done)
        break;
      step();
    end

    for (int m = 0; m < MMS; m++) begin
      mm_hold[m] = m == 3 ? 0 : m == 5 ? 96 : m == 4 ? 112 : 130;
      mm_delay_max[m] = 0;
    end
    for (int l = 0; l < LINKS; l++)
      link_setup(l, 100, 8, 8, 8'h00, 8'hAD, 1, 1, 0);
    run_cycles(120);

    watch_links = 16'h0241;
    watch_fanout[0] = 8'h40;
    watch_fanout[9] = 8'h40;
    watch_fanout[6] = 8'h02;
    watch_allowed[0] = 8'h18;
    watch_allowed[9] = 8'h18;
    watch_allowed[6] = 8'h48;
    watch_total = 0;
    watch_outside = 0;
    // MM 4 takes most of the OM 6 cells, since MM 3 is every lane's first choice, and an OM returns one credit per
    // cycle. At 50% on links 0 and 9 its pool fell below the credit flag at times, which leaves only MM 3 in the
    // cover and makes a placement outside it legal, so the watched links run at 30%.
    link_setup(0, 30, 20, 2, 8'h40, 8'h40, 1, 1, 0);
    link_setup(9, 30, 20, 2, 8'h40, 8'h40, 1, 1, 0);
    link_setup(6, 30, 20, 2, 8'h02, 8'h02, 1, 1, 0);
    run_cycles(1500);
    watch_links = 0;
    $display("one MM: %0d watched descriptors, %0d placed outside their cover; dispatches per MM %0d %0d %0d %0d %0d %0d %0d %0d",
             watch_total, watch_outside, dispatched_to[0], dispatched_to[1], dispatched_to[2], dispatched_to[3],
             dispatched_to[4], dispatched_to[5], dispatched_to[6], dispatched_to[7]);
    if (watch_total < 450)
      tb_fail("one MM: too few watched descriptors");
    if (watch_outside != 0)
      tb_fail($sformatf("one MM: %0d watched descriptors went to an MM outside their cover mask", watch_outside));
    drain(20000);
    pick_bursts();
  endtask

  // least-occupied pick of one link alone. One MM holds no cell and the others three, so a burst of three empty
  // fanouts must land on the empty MM three times, each pick seeing the marks of the picks before it. The two bursts
  // of a link start four cycles apart modulo 8, so their third picks meet different rotation starts.
  task automatic pick_bursts();
    int target [MMS];
    int serial;

    apb_write(12'h010, 32'd0);
    wait_configuration();

    // three cells held in every MM
    for (int m = 0; m < MMS; m++) begin
      mm_hold[m] = 3;
      mm_delay_max[m] = 0;
    end
    for (int l = 0; l < LINKS; l++)
      link_setup(l, 100, 120, 1, 8'h01, 8'h01, 1, 1, 0);
    run_cycles(6);
    links_off();
    wait_links_idle(200);

    pick_total = 0;
    pick_wrong = 0;
    serial = 0;
    for (int empty_mm = 0; empty_mm < MMS; empty_mm++) begin
      for (int k = 0; k < 2 * LINKS; k++) begin
        bit settled;
        for (int m = 0; m < MMS; m++)
          target[m] = m == empty_mm ? 0 : 3;
        for (int m = 0; m < MMS; m++)
          mm_hold[m] = target[m];
        settled = 0;
        for (int i = 0; i < 300 && !settled; i++) begin
          settled = 1;
          for (int m = 0; m < MMS; m++)
            if (model.occupancy[m] != target[m] || mm_held[m] != target[m])
              settled = 0;
          step();
        end
        if (!settled) begin
          tb_fail($sformatf("pick: the MMs never settled to MM %0d empty and three cells elsewhere", empty_mm));
          break;
        end
        run_cycles(6);
        while (cycle_count % 8 != (k + 4 * (k / LINKS) + empty_mm) % 8)
          step();

        for (int m = 0; m < MMS; m++) begin
          mm_hold[m] = 1000;
          pick_level[m] = model.occupancy[m] > 15 ? 15 : model.occupancy[m];
        end
        pick_link = k % LINKS;
        pick_armed = 1;
        for (int n = 0; n < 3; n++) begin
          drive_desc[pick_link] = {12'(serial), 8'(248 + (pick_link & 1)), 8'h00,
                                   20'(pick_link * 4096 + 3000 + serial % 1000)};
          drive_valid[pick_link] = 1'b1;
          serial++;
          for (int i = 0; i < 20 && drive_valid[pick_link]; i++)
            step();
        end
        run_cycles(10);
        pick_armed = 0;
      end
    end
    $display("pick: %0d descriptors of single-link bursts checked, %0d not on an MM of least level", pick_total,
             pick_wrong);
    if (pick_total != 3 * 2 * LINKS * MMS)
      tb_fail($sformatf("pick: %0d of %0d burst descriptors dispatched", pick_total, 3 * 2 * LINKS * MMS));
    if (pick_wrong != 0)
      tb_fail($sformatf("pick: %0d descriptors not placed on an MM of least level", pick_wrong));

    for (int m = 0; m < MMS; m++)
      mm_hold[m] = 0;
    drain(4000);
    apb_write(12'h010, 32'(LEVEL_SHIFT_DEFAULT));
    wait_configuration();
  endtask

  // Every MM below the credit reserve toward OM 2, with slow returns. The pool toward OM 2 is 2, because with the
  // copy floor the residue engine takes the last credit and keeps pace with a larger pool, and the rings never fill.
  task automatic test_residue();
    int peak;
    environment_prompt();
    for (int m = 0; m < MMS; m++)
      om_hold[8*m+2] = CREDIT_POOL - 2;
    om_delay_min = 5;
    om_delay_max = 20;
    for (int l = 0; l < LINKS; l++)
      link_setup(l, 100, 0, 16, l % 2 ? 8'h04 : 8'h00, 8'hFF, 1, 3, 0);
    run_cycles(3000);
    peak = 0;
    for (int m = 0; m < MMS; m++)
      if (model.residue_peak[m] > peak)
        peak = model.residue_peak[m];
    $display("residue: peak %0d entries in one MM, %0d descriptors accepted", peak, accepted_count);
    if (peak < RES_SPAN_LIMIT - 20)
      tb_fail($sformatf("residue: peak %0d entries, the table never filled", peak));
    read_counters(0);
    drain(20000);
  endtask

  // one OM at a time, and last OMs 1, 4 and 6 together, hold every credit of every MM: the rings fill, then the
  // OMs give credits back to exactly SPEC_RELEASE_MIN - 1 (no release may follow) and then to SPEC_RELEASE_MIN
  // (releases one at a time, round robin over the OMs); the counters are read at each quiet point
  task automatic test_release();
    logic [31:0] value;
    for (int round = 0; round <= OMS; round++) begin
      int stop_cycle;
      logic [7:0] held;
      held = round < OMS ? 8'(1 << round) : 8'h52;
      environment_prompt();
      for (int m = 0; m < MMS; m++)
        for (int o = 0; o < OMS; o++)
          if (held[o])
            om_hold[8*m+o] = 1000;
      for (int l = 0; l < LINKS; l++)
        if (round < OMS)
          link_setup(l, l < 6 + 2 * (round % 4) ? 100 : 0, 12 * round, 12, held, 8'hFF, 1, 2, 0);
        else
          link_setup(l, l < 8 ? 100 : 0, 112, 12, 8'h00, held, 1, 3, 0);
      stop_cycle = -1;
      run_cycles(50);
      for (int i = 0; i < 3000; i++) begin
        step();
        if (cycle_count - last_accept_cycle >= 100) begin
          stop_cycle = cycle_count;
          break;
        end
      end
      if (stop_cycle < 0)
        tb_fail($sformatf("release: OMs %b hold their credits, yet the links never stopped", held));
      links_off();
      for (int m = 0; m < MMS; m++)
        apb_read(12'h300 + 12'(4 * m), value);
      $display("release: OMs %b hold their credits, the links stopped at cycle %0d", held, stop_cycle);

      for (int m = 0; m < MMS; m++)
        for (int o = 0; o < OMS; o++)
          if (held[o])
            om_hold[8*m+o] = CREDIT_POOL - model.SPEC_RELEASE_MIN + 1;
      run_cycles(300);
      for (int m = 0; m < MMS; m++) begin
        for (int o = 0; o < OMS; o++)
          if (held[o])
            apb_read(12'h200 + 12'(4 * (8 * m + o)), value);
        apb_read(12'h300 + 12'(4 * m), value);
      end

      // the last round gives every credit back at once, so the release turns rotate over three OMs
      if (round < OMS) begin
        for (int m = 0; m < MMS; m++)
          om_hold[8*m+round] = CREDIT_POOL - model.SPEC_RELEASE_MIN;
        for (int k = 0; k < 8; k++)
          apb_read(12'h300 + 12'(4 * ((k + round) % MMS)), value);
      end
      drain(20000);
    end
    read_counters(1);
  endtask

  int release_cycle;

  task automatic core_reset_pulse(int cycles);
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    run_cycles(cycles);
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle_count;
  endtask

  // core reset alone in mid-traffic with MMs and OMs reset too, and the configuration resent to the core
  // afterwards (MM 6 keeps every cell, so its capacity of 50 must hold again)
  task automatic test_core_reset();
    logic [31:0] value;
    bit error;
    environment_prompt();
    apb_write(12'h020 + 12'(4 * 6), 32'd50);
    wait_configuration();
    mm_hold[6] = 1000;
    om_delay_max = 6;
    for (int l = 0; l < LINKS; l++)
      link_setup(l, 100, 0, 8, 8'h00, 8'hFF, 1, 3, 0);
    run_cycles(400);

    for (int round = 0; round < 2; round++) begin
      fork
        core_reset_pulse(20 + 20 * round);
        begin
          run_cycles(3);
          if (round == 0)
            apb_read(12'h200 + 12'(4 * 9), value);
          else
            queue_command(2, 1, 1);
        end
      join
      apb_read(12'h100, value);
      apb_read(12'h104, value);
      apb_read(12'h004, value);
      apb_read(12'h024 + 12'(4 * 5), value);
      for (int i = 0; i < 4000 && last_accept_cycle <= release_cycle; i++)
        step();
      if (last_accept_cycle <= release_cycle)
        tb_fail("no descriptor accepted after the core reset");
      else
        $display("core reset: first descriptor accepted %0d cycles after the reset ended",
                 last_accept_cycle - release_cycle);
      occupancy_peak[6] = 0;
      run_cycles(600);
      if (occupancy_peak[6] < 50 - SPACE_RESERVE - 2)
        tb_fail($sformatf("core reset: MM 6 reached only %0d cells, its capacity was not exercised", occupancy_peak[6]));
    end

    // core reset while the core serves a queue command (it waits for link 8 to empty), at three offsets from the
    // setup phase, with a counter read in the first cycles after the reset
    for (int round = 0; round < 3; round++) begin
      fork
        queue_command(4, 2 * link_class_base[8], 1'b1);
        begin
          wait (apb_psel === 1'b1 && apb_paddr == 12'h040);
          #(15.0 + 3.0 * round);
          core_reset_pulse(6);
        end
      join
      apb_read(12'h104, value);
      for (int i = 0; i < 4000 && last_accept_cycle <= release_cycle; i++)
        step();
      if (last_accept_cycle <= release_cycle)
        tb_fail("no descriptor accepted after the core reset during a queue command");
      apb_read(12'h104, value);
      run_cycles(200);
    end

    // Counter read whose setup phase falls between rst_n falling and STATUS[0] falling. The reset is short, so the
    // request reaches the core after the reset flop has released and before the banks are clear, and the core
    // itself answers with an error.
    @(posedge pclk);
    #1;
    fork
      begin
        rst_n = 1'b0;
        run_cycles(4);
        @(negedge clk);
        rst_n = 1'b1;
      end
      apb_access(12'h104, 1'b0, 32'd0, value, error);
    join
    if (error !== 1'b1)
      tb_fail($sformatf("core reset: a read that started before STATUS[0] fell ended without apb_pslverr, data %h",
                        value));
    wait_core_ready();
    apb_read(12'h104, value);
    drain(20000);
    read_counters(0);
  endtask

  // A core access is sent to the core (or held behind a configuration transfer) and rst_n falls spacing clk cycles
  // after its setup phase, before the answer reaches the pclk side. The access must end with apb_pslverr and data 0
  // within ACCESS_END_PCLK pclk cycles of rst_n falling, however long the reset lasts.
  localparam int ACCESS_END_PCLK = 5;
  localparam real PCLK_PERIOD_NS = 10.0;
  int access_rounds;
  int access_late;
  real access_end_worst;
  int access_level_shift;

  task automatic access_cut_by_reset(input logic [11:0] address, input bit write, input logic [31:0] data,
                                     input int spacing, input int length, input bit held);
    logic [31:0] value;
    bit error;
    int ends_before;
    real setup_time;
    real fall_time;
    real end_after;
    string name;
    if (write)
      name = $sformatf("write %h", address);
    else
      name = $sformatf("read %h", address);
    if (held) begin
      name = {name, " held behind a configuration transfer"};
      apb_write(12'h010, 32'(access_level_shift));
    end
    ends_before = apb_end_count;
    setup_time = -1.0;
    fall_time = -1.0;
    fork
      apb_access(address, write, data, value, error);
      begin
        wait (apb_psel === 1'b1 && apb_penable === 1'b0 && apb_paddr == address);
        @(posedge pclk);
        setup_time = $realtime;
        repeat (spacing) @(posedge clk);
        #(period_ns * 0.2);
        rst_n = 1'b0;
        fall_time = $realtime;
        run_cycles(length);
        @(negedge clk);
        rst_n = 1'b1;
        release_cycle = cycle_count;
      end
    join
    access_rounds++;
    if (apb_end_count == ends_before) begin
      tb_fail($sformatf("access cut by a core reset: %s never ended", name));
      access_late++;
    end else begin
      end_after = (apb_end_time - fall_time) / PCLK_PERIOD_NS;
      if (end_after > access_end_worst)
        access_end_worst = end_after;
      $display("access cut by a core reset: %s, rst_n fell %0.1f clk cycles after the setup edge, ended %0.1f pclk cycles later with apb_pslverr %0b, data %h",
               name, (fall_time - setup_time) / period_ns, end_after, apb_end_error, apb_end_data);
      if (apb_end_time > fall_time + ACCESS_END_PCLK * PCLK_PERIOD_NS) begin
        access_late++;
        tb_fail($sformatf("access cut by a core reset: %s timed out, it ended %0.1f pclk cycles after rst_n fell, bound %0d",
                          name, end_after, ACCESS_END_PCLK));
      end
      if (apb_end_error !== 1'b1 || apb_end_data !== 32'd0)
        tb_fail($sformatf("access cut by a core reset: %s ended with apb_pslverr %0b and data %h, expected 1 and 0",
                          name, apb_end_error, apb_end_data));
    end

    // the next access of the same kind, once the core is ready, gets a true answer and not the old request's
    wait_core_ready();
    if (address == 12'h040) begin
      apb_access(address, 1'b1, {15'd0, 1'b0, 5'd0, 8'd1, 3'd2}, value, error);
      if (error !== 1'b0)
        tb_fail("queue command after a core reset that cut one short ended with apb_pslverr");
      apb_read(12'h044, value);
      apb_read(12'h048, value);
    end else if (address == 12'h320) begin
      apb_access(address, 1'b1, 32'hFFFF_FFFF, value, error);
      if (error !== 1'b0)
        tb_fail("ERROR write after a core reset that cut one short ended with apb_pslverr");
      apb_read(12'h320, value);
    end else begin
      apb_access(address, 1'b0, 32'd0, value, error);
      if (error !== 1'b0)
        tb_fail($sformatf("read %h after a core reset that cut one short ended with apb_pslverr", address));
    end
    apb_access(12'h010, 1'b0, 32'd0, value, error);
    if (error !== 1'b0 || value !== 32'(access_level_shift))
      tb_fail($sformatf("LEVEL_SHIFT read %0d after a core reset, apb_pslverr %0b, expected %0d", value, error,
                        access_level_shift));
  endtask

  // OCCUPANCY[3] reads, QUEUE_CMD and ERROR writes cut by long core resets at spacings of 1 to 23 clk cycles. Links
  // run between the resets so that rst_n stays low for less than half the run, and MM 3 keeps its cells so that its
  // occupancy reads are not zero.
  task automatic test_reset_during_access();
    int spacing [10];
    logic [11:0] address [10];
    spacing = '{1, 6, 12, 17, 23, 2, 14, 23, 5, 19};
    address = '{12'h10C, 12'h10C, 12'h10C, 12'h10C, 12'h10C, 12'h040, 12'h040, 12'h040, 12'h320, 12'h320};
    environment_prompt();
    access_level_shift = 3;
    apb_write(12'h010, 32'(access_level_shift));
    wait_configuration();
    mm_hold[3] = 1000;
    for (int l = 0; l < LINKS; l++)
      link_setup(l, 60, 0, 8, 8'h00, 8'hFF, 1, 3, 0);
    run_cycles(300);
    access_rounds = 0;
    access_late = 0;
    access_end_worst = 0.0;
    for (int k = 0; k < 10; k++) begin
      logic [31:0] data;
      int length;
      length = 2000 + 300 * (k % 3);
      data = address[k] == 12'h040 ? {15'd0, 1'(k & 1), 5'd0, 8'(2 * k + 1), 3'(k % IMS)} : 32'hFFFF_FFFF;
      access_cut_by_reset(address[k], address[k] != 12'h10C, data, spacing[k], length, 1'b0);
      run_cycles(length);
    end
    access_cut_by_reset(12'h10C, 1'b0, 32'd0, 6, 2000, 1'b1);
    run_cycles(2000);
    $display("access cut by a core reset: %0d accesses, %0d past the bound of %0d pclk cycles, latest end %0.1f pclk cycles after rst_n fell",
             access_rounds, access_late, ACCESS_END_PCLK, access_end_worst);
    drain(20000);
    read_counters(0);
  endtask

  task automatic apb_reset_pulse(int cycles);
    @(negedge pclk);
    #2;
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
  endtask

  // every setting read back while the core is ready, checked by the model
  task automatic read_settings();
    logic [31:0] value;
    bit error;
    apb_access(12'h010, 1'b0, 32'd0, value, error);
    if (error)
      tb_fail("LEVEL_SHIFT read ended with apb_pslverr while the core was ready");
    for (int m = 0; m < MMS; m++) begin
      apb_access(12'h020 + 12'(4 * m), 1'b0, 32'd0, value, error);
      if (error)
        tb_fail($sformatf("CAPACITY[%0d] read ended with apb_pslverr while the core was ready", m));
    end
  endtask

  // APB resets alone in mid-traffic, during a queue clear, during a settings read and after a configuration write.
  // The core keeps its settings, reads of them return the core's values, and a write after the reset changes its
  // own setting alone.
  task automatic test_apb_reset();
    logic [31:0] value;
    logic [31:0] abandoned;
    bit error;
    int accepted_before;
    int tokens_before;
    int cycles_before;
    int kept_capacity [MMS];
    int second_capacity [MMS];
    kept_capacity = '{300, 683, 45, 170, 341, 512, 97, 600};
    second_capacity = '{180, 410, 45, 250, 90, 333, 620, 150};
    environment_prompt();
    for (int m = 0; m < MMS; m++)
      apb_write(12'h020 + 12'(4 * m), 32'(kept_capacity[m]));
    apb_write(12'h010, 32'd5);
    wait_configuration();
    read_settings();
    mm_hold[2] = 1000;
    for (int l = 0; l < LINKS; l++)
      link_setup(l, 100, 0, 4, 8'h00, 8'hFF, 1, 2, 0);
    run_cycles(300);

    // reset while a clear waits for the core; the master holds the access for a few cycles into the reset
    fork
      queue_command(3, 2 * link_class_base[6] + 0, 1);
      begin
        repeat (2) @(posedge pclk);
        fork
          apb_reset_pulse(8);
          begin
            repeat (6) @(posedge pclk);
            apb_abort = 1;
          end
        join
      end
    join
    apb_abort = 0;
    apb_read(12'h000, value);
    apb_read(12'h004, value);
    if (value[1] !== 1'b0)
      tb_fail("APB reset alone started a configuration transfer");
    apb_read(12'h010, value);
    apb_read(12'h028, value);
    occupancy_peak[2] = mm_held[2];
    run_cycles(600);
    if (occupancy_peak[2] < 45 - SPACE_RESERVE - 2)
      tb_fail($sformatf("APB reset: MM 2 reached only %0d cells, its capacity was not exercised", occupancy_peak[2]));

    // Reset during a CAPACITY[4] read, whose answer is dropped, and with a LEVEL_SHIFT read whose setup phase falls
    // inside it, so that the slave takes that read in the first cycle after the reset, while STATUS[0] reads 0.
    fork
      apb_read(12'h030, abandoned);
      apb_reset_pulse(8);
      begin
        repeat (6) @(posedge pclk);
        apb_abort = 1;
        wait (!apb_busy);
        apb_abort = 0;
      end
      begin
        @(negedge pclk);
        repeat (8) @(posedge pclk);
        apb_access(12'h010, 1'b0, 32'd0, value, error);
      end
      begin
        wait (presetn === 1'b0);
        accepted_before = accepted_count;
        wait (presetn === 1'b1);
        if (accepted_count == accepted_before)
          tb_fail("APB reset: no descriptor accepted while presetn was low");
      end
    join
    if (error !== 1'b1 || value !== 32'd0)
      tb_fail($sformatf("LEVEL_SHIFT read in the first cycle after an APB reset: apb_pslverr %0b, data %h", error,
                        value));
    wait_core_ready();
    read_settings();
    read_counters(0);

    // the slave now holds defaults, so every setting is written again and read back at once
    for (int m = 0; m < MMS; m++)
      apb_write(12'h020 + 12'(4 * m), 32'(second_capacity[m]));
    apb_write(12'h010, 32'd6);
    read_settings();
    wait_configuration();

    // The first write's transfer still holds the channel when the second write ends, so the read that follows
    // finds the second transfer waiting. That transfer goes first, and both reads return the written values.
    apb_write(12'h010, 32'd2);
    apb_write(12'h034, 32'd77);
    apb_access(12'h034, 1'b0, 32'd0, value, error);
    if (error || value !== 32'd77)
      tb_fail($sformatf("CAPACITY[5] read %0d right after a write of 77, apb_pslverr %0b", value, error));
    apb_access(12'h010, 1'b0, 32'd0, value, error);
    if (error || value !== 32'd2)
      tb_fail($sformatf("LEVEL_SHIFT read %0d right after a write of 2, apb_pslverr %0b", value, error));
    wait_configuration();
    read_settings();

    // the transfer of a write that ended well before a reset has started, so the core loads it
    apb_write(12'h02C, 32'd222);
    repeat (10) @(posedge pclk);
    apb_reset_pulse(5);
    wait_core_ready();
    apb_access(12'h02C, 1'b0, 32'd0, value, error);
    if (error || value !== 32'd222)
      tb_fail($sformatf("CAPACITY[3] read %0d after a write of 222 and an APB reset, apb_pslverr %0b", value, error));

    // reset right after a configuration write completed
    fork
      apb_write(12'h028, 32'd40);
      begin
        repeat (3) @(posedge pclk);
        apb_reset_pulse(5);
      end
    join
    apb_read(12'h000, value);
    apb_read(12'h028, value);
    run_cycles(600);

    // one write after an APB reset changes its own setting alone (release 1.2)
    apb_write(12'h028, 32'(CAPACITY_DEFAULT));
    wait_configuration();
    read_settings();
    drain(20000);
    read_counters(0);

    // MM 7 filled toward a capacity of 128
    apb_write(12'h03C, 32'd128);
    apb_write(12'h010, 32'd3);
    wait_configuration();
    mm_hold[7] = 1000;
    for (int l = 0; l < LINKS; l++)
      link_setup(l, 100, 0, 4, 8'h00, 8'hFF, 1, 2, 0);
    occupancy_peak[7] = 0;
    run_cycles(300);
    if (occupancy_peak[7] < 128 - SPACE_RESERVE - 2)
      tb_fail($sformatf("APB reset: MM 7 reached only %0d cells, its capacity was not exercised", occupancy_peak[7]));

    // Release 1.2: an APB reset alone in mid-traffic and one write of CAPACITY[6] right after it. The core keeps
    // the other eight settings, so MM 7 is never granted past 128 cells. The model checks the tokens in every
    // cycle of the reset.
    fork
      apb_reset_pulse(6);
      begin
        wait (presetn === 1'b0);
        accepted_before = accepted_count;
        tokens_before = model.tokens_checked;
        cycles_before = cycle_count;
        wait (presetn === 1'b1);
        if (accepted_count == accepted_before)
          tb_fail("APB reset: no descriptor accepted while presetn was low");
        if (model.tokens_checked - tokens_before != cycle_count - cycles_before)
          tb_fail($sformatf("APB reset: tokens checked in %0d of the %0d cycles of the reset",
                            model.tokens_checked - tokens_before, cycle_count - cycles_before));
      end
    join
    apb_write(12'h038, 32'd200);
    wait_configuration();
    read_settings();
    apb_access(12'h03C, 1'b0, 32'd0, value, error);
    if (error || value !== 32'd128)
      tb_fail($sformatf("CAPACITY[7] read %0d after an APB reset and a write of CAPACITY[6], apb_pslverr %0b", value,
                        error));
    read_counters(0);
    run_cycles(300);
    if (occupancy_peak[7] > 128)
      tb_fail($sformatf("APB reset: MM 7 held %0d cells after one write of CAPACITY[6], past its capacity of 128",
                        occupancy_peak[7]));

    // Writes in a row at three spacings. The second ends while the first transfer is in flight, and later ones
    // share a transfer or end at the edge at which one is taken. CAPACITY[4], [5] and [7] are not written.
    for (int gap = 0; gap < 3; gap++) begin
      apb_write(12'h010, 32'(gap + 4));
      for (int m = 0; m < 4; m++) begin
        apb_write(12'h020 + 12'(4 * m), 32'(150 + 20 * m + gap));
        repeat (gap) @(posedge pclk);
      end
      apb_access(12'h02C, 1'b0, 32'd0, value, error);
      if (error || value !== 32'(210 + gap))
        tb_fail($sformatf("CAPACITY[3] read %0d right after a write of %0d, apb_pslverr %0b", value, 210 + gap,
                          error));
      wait_configuration();
    end
    read_settings();

    // A core reset after the APB reset loads the slave's copies, so the settings not written since return to
    // their defaults. The reset outlasts the fall of STATUS[0], so the wait below sees the core come back.
    mm_hold[7] = 0;
    core_reset_pulse(40);
    wait_core_ready();
    read_settings();
    apb_access(12'h03C, 1'b0, 32'd0, value, error);
    if (error || value !== 32'(CAPACITY_DEFAULT))
      tb_fail($sformatf("CAPACITY[7] read %0d after a core reset that followed an APB reset, apb_pslverr %0b", value,
                        error));
    drain(20000);
    read_counters(0);
  endtask

  // every link on one queue past the 15-bit sequence wrap
  task automatic test_wrap();
    logic [31:0] value;
    environment_prompt();
    for (int l = 0; l < LINKS; l++)
      link_setup(l, 100, 40, 1, 8'(1 << (l % 8)), 8'(1 << (l % 8)), 1, 1, 0);
    for (int i = 0; i < 40000; i++) begin
      bit done;
      done = 1;
      for (int l = 0; l < LINKS; l++)
        if (accepted_by_link[l] < (1 << SEQ_W) + 300)
          done = 0;
      if (done)
        break;
      step();
    end
    links_off();
    wait_links_idle(200);
    run_cycles(20);
    for (int l = 0; l < LINKS; l += 5)
      queue_command(l / 2, 80 + (l & 1), 0);
    queue_command(1, 81, 1);
    for (int l = 0; l < LINKS; l++)
      link_on[l] = 1;
    run_cycles(100);
    drain(4000);
  endtask

  // clears during traffic, wrong class, fanout mismatch, pointer reuse across links
  task automatic test_queue_ops();
    logic [31:0] value;
    environment_prompt();
    for (int l = 0; l < LINKS; l++)
      link_setup(l, 100, 0, 4, 8'h00, 8'hFF, 1, 3, 8);
    run_cycles(300);
    for (int k = 0; k < 6; k++) begin
      int l;
      l = draw(0, 15);
      queue_command(l / 2, 2 * draw(0, 3) + (l & 1), k % 2);
      run_cycles(draw(20, 150));
    end

    wrong_class_percent[3] = 20;
    run_cycles(100);
    wrong_class_percent[3] = 0;
    mismatch_percent[6] = 10;
    run_cycles(100);
    mismatch_percent[6] = 0;
    run_cycles(100);
    apb_read(12'h320, value);
    if (value[3] !== 1'b1 || value[22] !== 1'b1)
      tb_fail($sformatf("ERROR read %h: class error of link 3 or mismatch of link 6 missing", value));
    apb_write(12'h320, 32'h0040_0008);
    run_cycles(100);
    apb_read(12'h320, value);

    // a queue whose fanout changes without a clear is dispatched without update until it is cleared
    queue_fanout[3 * 256 + 0] = queue_fanout[3 * 256 + 0] ^ 8'h81;
    if (queue_fanout[3 * 256 + 0] == 0)
      queue_fanout[3 * 256 + 0] = 8'h02;
    run_cycles(200);
    queue_command(3, 0, 1);
    run_cycles(200);
    apb_write(12'h320, 32'hFFFF_FFFF);
    run_cycles(50);
    apb_read(12'h320, value);

    // a clear of the queue that a half-loaded link is sending on, so the link register empties and fills again
    // while the command waits: the lane clears once, and the next descriptors continue the new chain
    for (int round = 0; round < 2; round++) begin
      for (int l = 0; l < LINKS; l++)
        link_setup(l, 50, 60 + l, 1, 8'h00, 8'hFF, 1, 2, 0);
      run_cycles(40);
      for (int l = 0; l < LINKS; l++) begin
        queue_command(l / 2, 2 * (60 + l) + (l & 1), 1'b1);
        run_cycles(draw(8, 24));
      end
    end
    drain(20000);
    read_counters(0);
  endtask

  // Hot-spot multicast toward order-restoring OMs. Every link offers a descriptor in every cycle, each IM on 16
  // queues, and each queue keeps one fanout: an OM drawn at random and the hot OM, which is in every fanout.
  localparam int STOP_CYCLES = 3000;
  localparam int HOT_TRAFFIC_CYCLES = 8000;

  function automatic void order_state(int hot);
    int residue_copies;
    int held_copies;
    string credits;
    string toward_hot;
    string entries;
    residue_copies = 0;
    held_copies = 0;
    credits = "";
    toward_hot = "";
    entries = "";
    for (int m = 0; m < MMS; m++) begin
      credits = {credits, $sformatf(" %0d", model.credit[8*m+hot])};
      toward_hot = {toward_hot, $sformatf(" %0d", cell_waiting[8*m+hot].size())};
      entries = {entries, $sformatf(" %0d", model.residue_count[m])};
      for (int o = 0; o < OMS; o++)
        residue_copies += cell_waiting[8*m+o].size();
    end
    for (int o = 0; o < OMS; o++)
      held_copies += order_held_count[o];
    $display("hot OM order: cycle %0d, last descriptor accepted at %0d, last copy delivered at %0d, last release at %0d, im_ready %h",
             cycle_count, last_accept_cycle, last_delivery_cycle, last_release_cycle, im_ready);
    $display("hot OM order: credit toward OM %0d per MM%s", hot, credits);
    $display("hot OM order: OM %0d holds %0d copies waiting for earlier seqs, all OMs %0d", hot, order_held_count[hot],
             held_copies);
    $display("hot OM order: %0d copies wait in residue engines, toward OM %0d per MM%s; entries per MM%s",
             residue_copies, hot, toward_hot, entries);
    $display("hot OM order: %0d of %0d copies delivered", copies_delivered, copies_due);
  endfunction

  task automatic test_hot_om_order();
    int hot;
    int start_cycle;
    int stop_cycle;
    int idle;
    bit drained;
    logic [31:0] value;
    environment_prompt();
    hot = draw(0, OMS - 1);
    for (int im = 0; im < IMS; im++) begin
      for (int c = 0; c < 16; c++) begin
        int other;
        other = draw(0, OMS - 2);
        if (other >= hot)
          other++;
        queue_fanout[im * 256 + c] = 8'(1 << hot) | 8'(1 << other);
      end
    end
    for (int m = 0; m < MMS; m++) begin
      mm_delay_min[m] = 1;
      mm_delay_max[m] = 12;
    end
    om_delay_min = 2;
    om_delay_max = 40;
    for (int k = 0; k < OMS * IMS * 256; k++)
      order_next[k] = 0;
    copies_due = 0;
    copies_delivered = 0;
    residue_wait_peak = 0;
    om_in_order = 1;
    $display("hot OM order: hot OM %0d, %0d cycles of traffic", hot, HOT_TRAFFIC_CYCLES);

    start_cycle = cycle_count;
    last_delivery_cycle = cycle_count;
    stop_cycle = -1;
    for (int l = 0; l < LINKS; l++)
      link_setup(l, 100, 0, 8, 8'h00, 8'hFF, 1, 1, 0);
    for (int i = 0; i < HOT_TRAFFIC_CYCLES; i++) begin
      step();
      idle = cycle_count - (last_accept_cycle > last_delivery_cycle ? last_accept_cycle : last_delivery_cycle);
      if (idle >= STOP_CYCLES) begin
        stop_cycle = cycle_count - idle;
        break;
      end
    end
    $display("hot OM order: %0d descriptors accepted in %0d cycles", accepted_count, cycle_count - start_cycle);
    if (stop_cycle >= 0) begin
      order_state(hot);
      tb_fail($sformatf("hot OM order: the switch stopped at cycle %0d, %0d cycles into the traffic: no descriptor accepted and no copy delivered for %0d cycles",
                        stop_cycle, stop_cycle - start_cycle, STOP_CYCLES));
      links_off();
      return;
    end

    // the switch drains with the same MMs and OMs
    links_off();
    wait_links_idle(200);
    drained = 0;
    for (int i = 0; i < 20000 && !drained; i++) begin
      step();
      drained = model.quiet && copies_delivered == copies_due;
      for (int o = 0; o < OMS; o++)
        if (order_held_count[o] != 0)
          drained = 0;
      idle = cycle_count - last_delivery_cycle;
      if (!drained && idle >= STOP_CYCLES)
        break;
    end
    if (!drained) begin
      order_state(hot);
      tb_fail("hot OM order: the switch did not drain after the traffic ended");
    end else begin
      $display("hot OM order: drained at cycle %0d, %0d copies delivered, largest residue wait %0d cycles", cycle_count,
               copies_delivered, residue_wait_peak);
    end
    om_in_order = 0;
    for (int m = 0; m < MMS; m++) begin
      apb_read(12'h100 + 12'(4 * m), value);
      if (value !== 32'd0)
        tb_fail($sformatf("hot OM order: OCCUPANCY[%0d] reads %0d after the drain", m, value));
      apb_read(12'h300 + 12'(4 * m), value);
      if (value !== 32'd0)
        tb_fail($sformatf("hot OM order: RESIDUE[%0d] reads %h after the drain", m, value));
    end
    for (int i = 0; i < 64; i++) begin
      apb_read(12'h200 + 12'(4 * i), value);
      if (value !== 32'(CREDIT_POOL))
        tb_fail($sformatf("hot OM order: CREDIT[%0d][%0d] reads %0d after the drain", i / 8, i % 8, value));
    end
    drain(4000);
  endtask

  // top sequence

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "random": test_random();
      "silent_om": test_silent_om();
      "full_mm": test_full_mm();
      "one_mm": test_one_mm();
      "residue": test_residue();
      "release": test_release();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "wrap": test_wrap();
      "queue_ops": test_queue_ops();
      "reset_during_access": test_reset_during_access();
      "hot_om_order": test_hot_om_order();
      default: tb_fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // The sign-off allows twelve runs, so some runs hold two tests. Each test after the first starts from a core
  // reset of the drained switch, with the bench's tallies cleared and its own credit probe.
  task automatic next_test();
    int latency;
    core_reset_pulse(40);
    wait_core_ready();
    for (int q = 0; q < IMS * 256; q++)
      queue_fanout[q] = 0;
    for (int i = 0; i < 64; i++) begin
      copies_sent[i] = 0;
      releases_seen[i] = 0;
    end
    for (int m = 0; m < MMS; m++) begin
      dispatched_to[m] = 0;
      occupancy_peak[m] = 0;
    end
    for (int l = 0; l < LINKS; l++)
      accepted_by_link[l] = 0;
    latency = credit_latency;
    credit_probe();
    if (latency > credit_latency)
      credit_latency = latency;
  endtask

  string test_list [$];

  int watchdog_cycles;

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    im_valid = 0;
    im_desc = 0;
    mm_credit = 0;
    om_credit = 0;
    apb_paddr = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_pwdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    tb_errors = 0;
    credit_latency = 0;
    descriptors_per_cycle = 0.0;
    cycle_count = 0;
    drive_valid = 0;
    next_mm_credit = 0;
    next_om_credit = 0;
    accepted_count = 0;
    last_accept_cycle = 0;
    cell_serial = 0;
    apb_busy = 0;
    apb_abort = 0;
    apb_end_count = 0;
    apb_end_time = 0.0;
    apb_end_error = 0;
    apb_end_data = 0;
    access_level_shift = LEVEL_SHIFT_DEFAULT;
    residue_wait_peak = 0;
    last_release_cycle = 0;
    last_delivery_cycle = 0;
    om_in_order = 0;
    copies_due = 0;
    copies_delivered = 0;
    phase_over = 0;
    probe_armed = 0;
    probe_credit_edge = -1;
    probe_seen_e0 = -1;
    watch_links = 0;
    watch_total = 0;
    watch_outside = 0;
    pick_armed = 0;
    pick_link = 0;
    pick_total = 0;
    pick_wrong = 0;
    for (int l = 0; l < LINKS; l++) begin
      watch_fanout[l] = 0;
      watch_allowed[l] = 0;
    end
    for (int l = 0; l < LINKS; l++) begin
      link_on[l] = 0;
      link_percent[l] = 0;
      link_class_base[l] = 0;
      link_class_count[l] = 1;
      link_fanout_must[l] = 0;
      link_fanout_allow[l] = 8'hFF;
      link_fanout_min[l] = 1;
      link_fanout_max[l] = 1;
      link_ptr_range[l] = 0;
      link_ptr[l] = 20'(l * 4096);
      wrong_class_percent[l] = 0;
      mismatch_percent[l] = 0;
      accepted_by_link[l] = 0;
      drive_desc[l] = 0;
    end
    for (int q = 0; q < IMS * 256; q++)
      queue_fanout[q] = 0;
    for (int i = 0; i < 64; i++) begin
      copies_sent[i] = 0;
      releases_seen[i] = 0;
    end
    for (int m = 0; m < MMS; m++) begin
      dispatched_to[m] = 0;
      occupancy_peak[m] = 0;
    end
    environment_prompt();
    env_clear();

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E3779B9 ^ (seed * 32'h01000193);
    if (random_state == 0)
      random_state = 1;
    draw_state = 32'h85EBCA6B ^ (seed * 32'h27D4EB2F);
    if (draw_state == 0)
      draw_state = 1;
    begin
      int first;
      first = 0;
      for (int k = 0; k <= test_name.len(); k++) begin
        if (k == test_name.len() || test_name[k] == ",") begin
          test_list.push_back(test_name.substr(first, k - 1));
          first = k + 1;
        end
      end
    end
  end

  initial begin
    #0.1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  initial begin
    #0.2;
    watchdog_cycles = 0;
    foreach (test_list[k])
      watchdog_cycles += test_list[k] == "wrap" ? 90000 : 60000;
    #(period_ns * watchdog_cycles);
    $display("ERROR watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #0.5;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    #40;
    presetn = 1'b1;
    run_cycles(30);
    @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    credit_probe();

    foreach (test_list[k]) begin
      if (k != 0)
        next_test();
      run_test(test_list[k]);
    end

    run_cycles(40);
    if (model.open_reads != 0)
      tb_fail($sformatf("%0d APB read checks never resolved", model.open_reads));
    $display("FIGURE dispatch_latency %0d", model.max_dispatch_latency);
    $display("FIGURE credit_latency %0d", credit_latency);
    if (test_name == "workload")
      $display("FIGURE descriptors_per_cycle %0.3f", descriptors_per_cycle);
    if (test_name == "hot_om_order")
      $display("FIGURE residue_wait %0d", residue_wait_peak);
    $display("accepted %0d descriptors in %0d cycles, %0d core APB reads, %0d releases and %0d token counts checked, %0d clears seen in traffic",
             model.accepted, cycle_count, model.reads_checked, model.releases_checked, model.tokens_checked,
             model.clears_in_traffic);
    $display("%0d model errors, %0d bench errors", model.errors, tb_errors);
    if (model.errors == 0 && tb_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
