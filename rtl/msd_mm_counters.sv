module msd_mm_counters
  import msd_pkg::*;
#(
  parameter int MM = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    core_ready,
  input  logic [1:0]              mm_credit,
  input  logic [OMS-1:0]          om_credit,
  input  logic [1:0]              sel_valid,
  input  logic [2*OMS-1:0]        sel_fanout,
  input  logic [OMS-1:0]          rel_take,
  input  logic [OCC_W-1:0]        capacity,
  input  logic [2:0]              level_shift,
  output logic [2*OMS-1:0]        copy,
  output logic [LEVEL_W-1:0]      level,
  output logic                    space,
  output logic [OMS-1:0]          credit_ok,
  output logic [OMS-1:0]          credit_release_ok,
  input  logic [1:0]              read_kind,
  input  logic [5:0]              read_index,
  input  logic [6:0]              residue_span,
  input  logic [4:0]              residue_queued,
  output logic [31:0]             read_value
);

  localparam int LEVEL_MAX = (1 << LEVEL_W) - 1;

  logic [OCC_W-1:0]    occupancy;
  logic [1:0]          mm_credit_reg;
  logic [OMS-1:0]      om_credit_reg;
  logic                ready_reg;
  logic [1:0]          mm_returned;
  logic [OMS-1:0]      om_returned;
  logic [CREDIT_W-1:0] credit_count [OMS];
  logic [OMS-1:0]      fanout0;
  logic [OMS-1:0]      fanout1;
  logic [OMS-1:0]      credit_one;
  logic [OMS-1:0]      credit_two;
  logic [OMS-1:0]      copy0;
  logic [OMS-1:0]      copy1;
  logic [CREDIT_W-1:0] credit_none [OMS];
  logic [CREDIT_W-1:0] credit_single [OMS];
  logic [CREDIT_W-1:0] credit_double [OMS];
  logic [OCC_W-1:0]    occupancy_base;
  logic [OCC_W-1:0]    occupancy_shifted;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mm_credit_reg <= '0;
      om_credit_reg <= '0;
      ready_reg <= 1'b0;
    end else begin
      mm_credit_reg <= mm_credit;
      om_credit_reg <= om_credit;
      ready_reg <= core_ready;
    end
  end

  // A return counts only if the core was ready at the edge that sampled it, so a stray return during the bank
  // clear is dropped. The gate sits behind the input registers to keep it off the ports' paths.
  assign mm_returned = mm_credit_reg & {2{ready_reg}};
  assign om_returned = om_credit_reg & {OMS{ready_reg}};

  // copy decision, port 0 first
  assign fanout0 = sel_fanout[0 +: OMS] & {OMS{sel_valid[0]}};
  assign fanout1 = sel_fanout[OMS +: OMS] & {OMS{sel_valid[1]}};

  always_comb begin
    for (int o = 0; o < OMS; o++) begin
      credit_one[o] = credit_count[o] >= CREDIT_W'(COPY_FLOOR + 1);
      credit_two[o] = credit_count[o] >= CREDIT_W'(COPY_FLOOR + 2);
    end
  end

  // Port copies leave the last COPY_FLOOR credits of a pool to the residue engine, so that the oldest residue copy
  // toward an OM always finds credit once the releases ahead of it return. credit >= COPY_FLOOR + 1 + copy0 is
  // written without copy0, so port 1 waits on fanout0 only.
  assign copy0 = fanout0 & credit_one;
  assign copy1 = fanout1 & (credit_two | (credit_one & ~fanout0));
  assign copy = {copy1, copy0};

  // counter update
  assign occupancy_base = occupancy - OCC_W'(mm_returned[0]) - OCC_W'(mm_returned[1]);

  // The three possible credit values are formed from registers, and the fanout bits pick one, so the
  // late bus data passes two gates here. One fanout bit costs credit_one whichever port carries it.
  always_comb begin
    for (int o = 0; o < OMS; o++) begin
      credit_none[o] = credit_count[o] + CREDIT_W'(om_returned[o]) - CREDIT_W'(rel_take[o]);
      credit_single[o] = credit_none[o] - CREDIT_W'(credit_one[o]);
      credit_double[o] = credit_single[o] - CREDIT_W'(credit_two[o]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      for (int o = 0; o < OMS; o++) begin
        credit_count[o] <= CREDIT_W'(CREDIT_POOL);
      end
    end else begin
      if (&sel_valid) begin
        occupancy <= occupancy_base + OCC_W'(2);
      end else if (|sel_valid) begin
        occupancy <= occupancy_base + OCC_W'(1);
      end else begin
        occupancy <= occupancy_base;
      end
      for (int o = 0; o < OMS; o++) begin
        if (fanout0[o] && fanout1[o]) begin
          credit_count[o] <= credit_double[o];
        end else if (fanout0[o] || fanout1[o]) begin
          credit_count[o] <= credit_single[o];
        end else begin
          credit_count[o] <= credit_none[o];
        end
      end
    end
  end

  // flags
  assign occupancy_shifted = occupancy >> level_shift;
  assign level = (occupancy_shifted > OCC_W'(LEVEL_MAX)) ? LEVEL_W'(LEVEL_MAX) : occupancy_shifted[LEVEL_W-1:0];
  assign space = ({1'b0, occupancy} + (OCC_W + 1)'(SPACE_RESERVE)) <= {1'b0, capacity};

  always_comb begin
    for (int o = 0; o < OMS; o++) begin
      credit_ok[o] = credit_count[o] >= CREDIT_W'(CREDIT_RESERVE);
      credit_release_ok[o] = credit_count[o] >= CREDIT_W'(RELEASE_MIN);
    end
  end

  // apb counter read, zero unless the index names this MM
  always_ff @(posedge clk) begin
    read_value <= '0;
    if (read_kind == READ_OCCUPANCY && read_index[2:0] == 3'(MM)) begin
      read_value[OCC_W-1:0] <= occupancy;
    end
    if (read_kind == READ_CREDIT && read_index[5:3] == 3'(MM)) begin
      read_value[CREDIT_W-1:0] <= credit_count[read_index[2:0]];
    end
    if (read_kind == READ_RESIDUE && read_index[2:0] == 3'(MM)) begin
      read_value[6:0] <= residue_span;
      read_value[20:16] <= residue_queued;
    end
  end

  // counter range checks
  always @(posedge clk) begin
    if (rst_n) begin
      assert (int'(occupancy) + int'(sel_valid[0]) + int'(sel_valid[1]) >= int'(mm_returned[0]) + int'(mm_returned[1]))
        else $error("occupancy counter below zero");
      for (int o = 0; o < OMS; o++) begin
        assert (int'(credit_count[o]) + int'(om_returned[o]) >= int'(copy0[o]) + int'(copy1[o]) + int'(rel_take[o]))
          else $error("credit counter of om %0d below zero", o);
      end
    end
  end

endmodule
