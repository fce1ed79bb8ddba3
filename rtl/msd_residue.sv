module msd_residue
  import msd_pkg::*;
#(
  localparam int ADDR_W = $clog2(RES_ENTRIES),
  localparam int SRC_W = 4,
  localparam int OM_W = $clog2(OMS),
  localparam int QUEUE_W = $clog2(RES_QUEUE)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic [1:0]              sel_valid,
  input  logic [1:0]              ins_valid,
  input  logic [2*RES_DATA_W-1:0] ins_data,
  input  logic [2*OMS-1:0]        ins_mask,
  input  logic [OMS-1:0]          credit_release_ok,
  input  logic                    turn,
  input  logic [RES_DATA_W-1:0]   read_data,
  output logic                    write_enable,
  output logic [ADDR_W-1:0]       write_addr,
  output logic [RES_DATA_W-1:0]   write_data,
  output logic                    read_enable,
  output logic [ADDR_W-1:0]       read_addr,
  output logic [OMS-1:0]          rel_take,
  output logic                    mm_rel_valid,
  output logic [PTR_W-1:0]        mm_rel_ptr,
  output logic [CLASS_W-1:0]      mm_rel_class,
  output logic [SRC_W-1:0]        mm_rel_src,
  output logic [OM_W-1:0]         mm_rel_om,
  output logic                    rspace,
  output logic [ADDR_W:0]         span,
  output logic [QUEUE_W:0]        queued
);

  localparam int ENTRY_W = OMS + RES_DATA_W;
  localparam int SEARCH_W = 2 * RES_ENTRIES;

  // circular search: the lower copy holds entries at or after head, the upper copy all entries
  function automatic logic [ADDR_W+1:0] first_set(input logic [SEARCH_W-1:0] vector);
    logic [SEARCH_W-1:0] any;
    logic [ADDR_W:0]     index [SEARCH_W];
    any = vector;
    for (int i = 0; i < SEARCH_W; i++) begin
      index[i] = '0;
    end
    for (int level = 0; level <= ADDR_W; level++) begin
      for (int i = 0; i < (SEARCH_W >> (level + 1)); i++) begin
        index[i] = any[2*i] ? index[2*i] : (index[2*i+1] | (ADDR_W + 1)'(1 << level));
        any[i] = any[2*i] | any[2*i+1];
      end
    end
    return {any[0], index[0]};
  endfunction

  logic [QUEUE_W-1:0]  queue_write;
  logic [QUEUE_W-1:0]  queue_read;
  logic [ENTRY_W-1:0]  queue_entry [RES_QUEUE];
  logic [RES_QUEUE-1:0] entry_clk;
  logic [RES_QUEUE-1:0] entry_load;
  logic [ENTRY_W-1:0]  first_entry;
  logic [ENTRY_W-1:0]  second_entry;
  logic [ENTRY_W-1:0]  pop_entry;
  logic [QUEUE_W-1:0]  next_read;
  logic                head_load;
  logic                next_load;
  logic [ENTRY_W-1:0]  head_next;
  logic [ENTRY_W-1:0]  second_next;
  logic                head_clk;
  logic [ENTRY_W-1:0]  head_entry;
  logic [ENTRY_W-1:0]  second_head;
  logic [QUEUE_W:0]    slots;
  logic [QUEUE_W:0]    slots_base;
  logic [QUEUE_W:0]    slots_free;
  logic [QUEUE_W:0]    queued_base;
  logic                advance_one;
  logic                advance_two;
  logic                push_one;
  logic                push_two;
  logic                head_bubble;
  logic [1:0]          pop_slots;
  logic                first_open;
  logic                second_open;
  logic                pop;

  logic [ADDR_W:0]     head;
  logic [ADDR_W:0]     tail;
  logic [OMS-1:0]      mask [RES_ENTRIES];
  logic [RES_ENTRIES-1:0] entry_busy;
  logic                advance;

  logic [OMS-1:0]      pending;
  logic [OMS-1:0]      eligible;
  logic [2*OMS-1:0]    rotation_vector;
  logic [OMS-1:0]      choice_next;
  logic [OMS-1:0]      choice;
  logic                choice_valid;
  logic [OM_W-1:0]     choice_index;
  logic [OM_W-1:0]     rotation;

  logic                release_now;
  logic [RES_ENTRIES-1:0] candidate;
  logic [RES_ENTRIES-1:0] from_head;
  logic [ADDR_W+1:0]   search;
  logic                found;
  logic [ADDR_W-1:0]   found_entry;
  logic                release_issued;
  logic [OM_W-1:0]     release_om;

  // insert queue push, port 0 first
  // Both selected ports load their entries on the grant alone, port 0 at the write pointer and port 1
  // behind it, so the copy decision reaches only the masks and the pointers. A port 0 whose fanout was
  // covered in full leaves a bubble (mask zero) ahead of port 1's entry, and the pop skips it.
  assign first_entry = sel_valid[0] ? {ins_mask[0 +: OMS], ins_data[0 +: RES_DATA_W]}
                                    : {ins_mask[OMS +: OMS], ins_data[RES_DATA_W +: RES_DATA_W]};
  assign second_entry = {ins_mask[OMS +: OMS], ins_data[RES_DATA_W +: RES_DATA_W]};
  assign advance_two = ins_valid[1] & (ins_valid[0] | sel_valid[0]);
  assign advance_one = (ins_valid[0] | ins_valid[1]) & ~advance_two;
  assign push_two = ins_valid[0] & ins_valid[1];
  assign push_one = ins_valid[0] ^ ins_valid[1];

  assign slots_free = (QUEUE_W + 1)'(RES_QUEUE) - slots + (QUEUE_W + 1)'(pop_slots);
  assign first_open = slots_free != '0;
  assign second_open = slots_free > (QUEUE_W + 1)'(1);

  for (genvar e = 0; e < RES_QUEUE; e++) begin : g_queue
    logic [ENTRY_W-1:0] entry;

    assign entry_load[e] = ((queue_write == QUEUE_W'(e)) & (|sel_valid) & first_open)
                         | ((queue_write == QUEUE_W'(e - 1)) & (&sel_valid) & second_open);

    msd_icg u_icg (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry <= (queue_write == QUEUE_W'(e)) ? first_entry : second_entry;
    end

    assign queue_entry[e] = entry;
  end

  // head entries, registered in the cycle before the write turn
  // The 16-entry select and the macro's setup do not fit in one cycle. The registers load what the two entries at
  // the read pointer will hold, a push of that cycle included, and the pointer moves only on a turn.
  assign next_read = queue_read + QUEUE_W'(1);
  assign head_load = entry_load[queue_read];
  assign next_load = entry_load[next_read];
  assign head_next = head_load ? ((queue_write == queue_read) ? first_entry : second_entry) : queue_entry[queue_read];
  assign second_next = next_load ? ((queue_write == next_read) ? first_entry : second_entry) : queue_entry[next_read];

  msd_icg u_head_icg (
    .clk         (clk),
    .enable      (~turn),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= head_next;
    second_head <= second_next;
  end

  // insert queue pop on the write turn, past a bubble at the head
  assign head_bubble = head_entry[RES_DATA_W +: OMS] == '0;
  assign pop = turn & (queued != '0) & (span < (ADDR_W + 1)'(RES_ENTRIES));
  assign pop_entry = head_bubble ? second_head : head_entry;
  assign pop_slots = pop ? (head_bubble ? 2'd2 : 2'd1) : 2'd0;

  // pointer and count updates, sums formed ahead of the late push select
  assign slots_base = slots - (QUEUE_W + 1)'(pop_slots);
  assign queued_base = queued - (QUEUE_W + 1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      slots <= '0;
      queued <= '0;
    end else begin
      queue_read <= queue_read + QUEUE_W'(pop_slots);
      if (advance_two) begin
        queue_write <= queue_write + QUEUE_W'(2);
        slots <= slots_base + (QUEUE_W + 1)'(2);
      end else if (advance_one) begin
        queue_write <= queue_write + QUEUE_W'(1);
        slots <= slots_base + (QUEUE_W + 1)'(1);
      end else begin
        slots <= slots_base;
      end
      if (push_two) begin
        queued <= queued_base + (QUEUE_W + 1)'(2);
      end else if (push_one) begin
        queued <= queued_base + (QUEUE_W + 1)'(1);
      end else begin
        queued <= queued_base;
      end
    end
  end

  // ring write
  assign write_enable = pop;
  assign write_addr = tail[ADDR_W-1:0];
  assign write_data = pop_entry[RES_DATA_W-1:0];

  // release choice, registered for the read turn
  always_comb begin
    pending = '0;
    for (int e = 0; e < RES_ENTRIES; e++) begin
      pending |= mask[e];
    end
  end

  assign eligible = pending & credit_release_ok;

  always_comb begin
    for (int o = 0; o < OMS; o++) begin
      rotation_vector[o] = eligible[o] & (OM_W'(o) >= rotation);
      rotation_vector[OMS + o] = eligible[o];
    end
    choice_next = '0;
    for (int i = 2 * OMS - 1; i >= 0; i--) begin
      if (rotation_vector[i]) begin
        choice_next = OMS'(1) << (i % OMS);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      choice <= '0;
    end else begin
      choice_valid <= ~turn & (|eligible);
      if (!turn) begin
        choice <= choice_next;
      end
    end
  end

  always_comb begin
    choice_index = '0;
    for (int o = 0; o < OMS; o++) begin
      if (choice[o]) begin
        choice_index = OM_W'(o);
      end
    end
  end

  // oldest entry of the chosen om, searched on the read turn
  assign release_now = turn & choice_valid;

  always_comb begin
    for (int e = 0; e < RES_ENTRIES; e++) begin
      candidate[e] = |(mask[e] & choice);
      from_head[e] = ADDR_W'(e) >= head[ADDR_W-1:0];
    end
  end

  assign search = first_set({candidate, candidate & from_head});
  assign found = search[ADDR_W+1];
  assign found_entry = search[ADDR_W-1:0];

  assign read_enable = release_now;
  assign read_addr = found_entry;
  assign rel_take = choice & {OMS{release_now}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= '0;
      release_issued <= 1'b0;
    end else begin
      release_issued <= release_now;
      if (release_now) begin
        rotation <= choice_index + OM_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_now) begin
      release_om <= choice_index;
    end
  end

  // release outputs, macro data of the last read turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mm_rel_valid <= 1'b0;
      mm_rel_om <= '0;
    end else begin
      mm_rel_valid <= release_issued;
      if (release_issued) begin
        mm_rel_om <= release_om;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_issued) begin
      mm_rel_ptr <= read_data[PTR_W-1:0];
      mm_rel_class <= read_data[PTR_W +: CLASS_W];
      mm_rel_src <= read_data[PTR_W + CLASS_W +: SRC_W];
    end
  end

  // entry masks
  always_ff @(posedge clk) begin
    for (int e = 0; e < RES_ENTRIES; e++) begin
      if (!rst_n) begin
        mask[e] <= '0;
      end else if (pop && tail[ADDR_W-1:0] == ADDR_W'(e)) begin
        mask[e] <= pop_entry[RES_DATA_W +: OMS];
      end else if (release_now && found && found_entry == ADDR_W'(e)) begin
        mask[e] <= mask[e] & ~choice;
      end
    end
  end

  // head passes empty entries, one a cycle
  always_comb begin
    for (int e = 0; e < RES_ENTRIES; e++) begin
      entry_busy[e] = |mask[e];
    end
  end

  assign span = tail - head;
  assign advance = (span != '0) & ~entry_busy[head[ADDR_W-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      head <= head + (ADDR_W + 1)'(advance);
      tail <= tail + (ADDR_W + 1)'(pop);
    end
  end

  // residue space flag
  assign rspace = (queued <= (QUEUE_W + 1)'(RES_QUEUE_LIMIT))
                & ((ADDR_W + 2)'(span) + (ADDR_W + 2)'(queued) <= (ADDR_W + 2)'(RES_SPAN_LIMIT));

  always @(posedge clk) begin
    if (rst_n) begin
      assert (int'(slots) + 2 * int'(advance_two) + int'(advance_one) - int'(pop_slots) <= RES_QUEUE)
        else $error("residue insert queue overflow");
      assert (int'(span) <= RES_ENTRIES)
        else $error("residue ring overfilled");
      assert (!release_now || found)
        else $error("residue release found no entry");
      assert (!pop || pop_entry === (queue_entry[queue_read][RES_DATA_W +: OMS] == '0 ? queue_entry[next_read]
                                                                                    : queue_entry[queue_read]))
        else $error("residue head register differs from the queue");
    end
  end

endmodule
