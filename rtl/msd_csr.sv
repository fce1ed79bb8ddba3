module msd_csr
  import msd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                         pclk,
  input  logic                         prst_n,
  input  logic [11:0]                  apb_paddr,
  input  logic                         apb_psel,
  input  logic                         apb_penable,
  input  logic                         apb_pwrite,
  input  logic [31:0]                  apb_pwdata,
  output logic [31:0]                  apb_prdata,
  output logic                         apb_pready,
  output logic                         apb_pslverr,

  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear_done,
  output logic [1:0]                   read_kind,
  output logic [5:0]                   read_index,
  input  logic [MMS*32-1:0]            mm_read,
  input  logic [LINKS-1:0]             err_class,
  input  logic [LINKS-1:0]             err_fanout,
  input  logic [IMS*WORD_W-1:0]        queue_words,
  input  logic [IMS*LANES-1:0]         qs_done,
  output logic [IMS*LANES-1:0]         qa_req,
  output logic [IMS*LANES-1:0]         qa_hold,
  output logic [1:0]                   qa_op,
  output logic [CLASS_W-1:0]           qa_class,
  output logic [MMS*OCC_W-1:0]         capacity,
  output logic [2:0]                   level_shift,
  output logic                         core_ready
);

  localparam int NL = IMS * LANES;
  localparam int LANE_W = $clog2(NL);
  localparam int SPAN_W = 7;
  localparam int QUEUED_W = 5;
  localparam int SHIFT_W = 3;
  localparam int CONFIG_W = MMS * OCC_W + SHIFT_W;
  localparam int SETTINGS = MMS + 1;
  localparam logic [31:0] ID_VALUE = 32'h4D534401;

  // word addresses (byte address >> 2)
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_LEVEL_SHIFT = 10'h004;
  localparam logic [6:0] ADDR_CAPACITY = 7'h01;
  localparam logic [9:0] ADDR_QUEUE_CMD = 10'h010;
  localparam logic [9:0] ADDR_QUEUE_DATA_LO = 10'h011;
  localparam logic [9:0] ADDR_QUEUE_DATA_HI = 10'h012;
  localparam logic [6:0] ADDR_OCCUPANCY = 7'h08;
  localparam logic [3:0] ADDR_CREDIT = 4'h2;
  localparam logic [6:0] ADDR_RESIDUE = 7'h18;
  localparam logic [9:0] ADDR_ERROR = 10'h0C8;

  // transfer held from pclk to clk, stable while request is high
  logic                  request;
  logic                  xfer_config;
  logic                  xfer_write;
  logic [9:0]            xfer_address;
  logic [31:0]           xfer_data;
  logic [CONFIG_W-1:0]   xfer_settings;
  logic [SETTINGS-1:0]   xfer_written;

  // answer held from clk to pclk, stable while acknowledge is high
  logic                  acknowledge;
  logic                  response_ok;
  logic [WORD_W-1:0]     response_data;

  // pclk side
  logic                  acknowledge_sync;
  logic                  ready_sync;
  logic                  loaded_sync;
  logic                  config_loaded;
  logic                  taken;
  logic [9:0]            word_address;
  logic                  setup;
  logic                  complete;
  logic                  capacity_select;
  logic                  config_select;
  logic                  core_read;
  logic                  core_write;
  logic                  core_access;
  logic                  channel_idle;
  logic                  config_wanted;
  logic                  start_access;
  logic                  start_config;
  logic                  answer;
  logic                  access_wait;
  logic                  access_active;
  logic                  config_active;
  logic                  config_pending;
  logic                  pready_reg;
  logic                  pslverr_reg;
  logic [31:0]           prdata_reg;
  logic [31:0]           local_data;
  logic [SHIFT_W-1:0]    level_shift_setting;
  logic [SETTINGS-1:0]   written;
  logic [OCC_W-1:0]      capacity_setting [MMS];
  logic [MMS*OCC_W-1:0]  capacity_flat;
  logic [WORD_W-1:0]     queue_data;

  msd_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) acknowledge_synchronizer (
    .clk(pclk),
    .rst_n(prst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  msd_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) ready_synchronizer (
    .clk(pclk),
    .rst_n(prst_n),
    .d(core_ready),
    .q(ready_sync)
  );

  // an apb reset alone must not send the configuration, so the core's own flag asks for it
  msd_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) loaded_synchronizer (
    .clk(pclk),
    .rst_n(prst_n),
    .d(config_loaded),
    .q(loaded_sync)
  );

  // apb decode
  assign word_address = apb_paddr[11:2];
  // an access whose setup phase fell inside the reset is taken in its access phase
  assign setup = apb_psel & !taken;
  assign complete = apb_psel & apb_penable & apb_pready;
  assign capacity_select = word_address[9:3] == ADDR_CAPACITY;

  // settings read back from the core, which keeps its own through an apb reset
  assign config_select = (word_address == ADDR_LEVEL_SHIFT) | capacity_select;
  assign core_read = !apb_pwrite & (config_select |
                                    (word_address[9:3] == ADDR_OCCUPANCY) |
                                    (word_address[9:6] == ADDR_CREDIT) |
                                    (word_address[9:3] == ADDR_RESIDUE) |
                                    (word_address == ADDR_ERROR));
  assign core_write = apb_pwrite & ((word_address == ADDR_QUEUE_CMD) | (word_address == ADDR_ERROR));
  assign core_access = core_read | core_write;

  for (genvar m = 0; m < MMS; m++) begin : flatten
    assign capacity_flat[OCC_W*m +: OCC_W] = capacity_setting[m];
  end

  // local read data
  always_comb begin
    local_data = '0;
    if (word_address == ADDR_ID) begin
      local_data = ID_VALUE;
    end
    if (word_address == ADDR_STATUS) begin
      local_data[0] = ready_sync;
      local_data[1] = config_pending | config_active;
    end
    if (word_address == ADDR_LEVEL_SHIFT) begin
      local_data[SHIFT_W-1:0] = level_shift_setting;
    end
    if (capacity_select) begin
      local_data[OCC_W-1:0] = capacity_setting[word_address[2:0]];
    end
    if (word_address == ADDR_QUEUE_DATA_LO) begin
      local_data = queue_data[31:0];
    end
    if (word_address == ADDR_QUEUE_DATA_HI) begin
      local_data = queue_data[63:32];
    end
  end

  // A configuration transfer goes ahead of a waiting core access, so a read after a write returns the written
  // value, and a stream of core accesses cannot hold a write back.
  assign channel_idle = !request & !acknowledge_sync;
  assign config_wanted = config_pending | !loaded_sync;
  assign start_access = access_wait & ready_sync & channel_idle & !config_wanted;
  assign start_config = channel_idle & config_wanted;
  assign answer = request & acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      request <= 1'b0;
      access_wait <= 1'b0;
      access_active <= 1'b0;
      config_active <= 1'b0;
      config_pending <= 1'b0;
      pready_reg <= 1'b0;
      pslverr_reg <= 1'b0;
      prdata_reg <= '0;
      queue_data <= '0;
      taken <= 1'b0;
    end else begin
      if (setup) begin
        taken <= 1'b1;
      end

      if (complete) begin
        taken <= 1'b0;
        pready_reg <= 1'b0;
        pslverr_reg <= 1'b0;
      end

      if (setup) begin
        if (!core_access) begin
          pready_reg <= 1'b1;
          prdata_reg <= local_data;
        end else if (!ready_sync) begin
          pready_reg <= 1'b1;
          pslverr_reg <= 1'b1;
          prdata_reg <= '0;
        end else begin
          access_wait <= 1'b1;
        end
      end

      // core lost before the access was sent
      if (access_wait & !ready_sync) begin
        access_wait <= 1'b0;
        pready_reg <= 1'b1;
        pslverr_reg <= 1'b1;
        prdata_reg <= '0;
      end

      // Core lost after the access was sent. The request stays up until the core's answer to it, which only drops
      // the request, since the core holds its side in reset for as long as rst_n is low.
      if (access_active & !ready_sync & !answer) begin
        access_active <= 1'b0;
        pready_reg <= 1'b1;
        pslverr_reg <= 1'b1;
        prdata_reg <= '0;
      end

      if (start_access) begin
        access_wait <= 1'b0;
        access_active <= 1'b1;
        request <= 1'b1;
      end

      if (start_config) begin
        config_active <= 1'b1;
        config_pending <= 1'b0;
        request <= 1'b1;
      end

      if (answer) begin
        request <= 1'b0;
        access_active <= 1'b0;
        config_active <= 1'b0;
      end

      if (answer & config_active & !response_ok) begin
        config_pending <= 1'b1;
      end

      if (answer & access_active) begin
        pready_reg <= 1'b1;
        pslverr_reg <= !response_ok;
        prdata_reg <= '0;
        if (response_ok & !xfer_write) begin
          prdata_reg <= response_data[31:0];
        end
        if (response_ok & xfer_write & (xfer_address == ADDR_QUEUE_CMD)) begin
          queue_data <= response_data;
        end
      end

      if (complete & apb_pwrite & ((word_address == ADDR_LEVEL_SHIFT) | capacity_select)) begin
        config_pending <= 1'b1;
      end
    end
  end

  // configuration registers
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      level_shift_setting <= SHIFT_W'(LEVEL_SHIFT_DEFAULT);
      for (int m = 0; m < MMS; m++) begin
        capacity_setting[m] <= OCC_W'(CAPACITY_DEFAULT);
      end
    end else if (complete & apb_pwrite) begin
      if (word_address == ADDR_LEVEL_SHIFT) begin
        level_shift_setting <= apb_pwdata[SHIFT_W-1:0];
      end
      if (capacity_select) begin
        capacity_setting[word_address[2:0]] <= apb_pwdata[OCC_W-1:0];
      end
    end
  end

  // written since the last transfer, level shift first
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      written <= '0;
    end else begin
      if (start_config) begin
        written <= '0;
      end
      if (complete & apb_pwrite & (word_address == ADDR_LEVEL_SHIFT)) begin
        written[0] <= 1'b1;
      end
      for (int m = 0; m < MMS; m++) begin
        if (complete & apb_pwrite & capacity_select & (word_address[2:0] == 3'(m))) begin
          written[m + 1] <= 1'b1;
        end
      end
    end
  end

  // held transfer data, kept through an apb reset
  always_ff @(posedge pclk) begin
    if (start_access) begin
      xfer_config <= 1'b0;
      xfer_write <= apb_pwrite;
      xfer_address <= word_address;
      xfer_data <= apb_pwdata;
    end
    if (start_config) begin
      xfer_config <= 1'b1;
      xfer_settings <= {capacity_flat, level_shift_setting};
      xfer_written <= written;
    end
  end

  assign apb_pready = pready_reg & prst_n;
  assign apb_pslverr = pslverr_reg & prst_n;
  assign apb_prdata = prdata_reg;

  // clk side
  logic                  request_sync;
  logic                  request_previous;
  logic [1:0]            settle;
  logic                  rise;
  logic                  pending;
  logic                  busy;
  logic                  serve;
  logic                  stale;
  logic                  queue_command;
  logic                  error_clear;
  logic [LANE_W-1:0]     command_lane;
  logic [1:0]            queue_stage;
  logic [WORD_W-1:0]     queue_read;
  logic [WORD_W-1:0]     queue_word;
  logic [31:0]           read_data;
  logic [31:0]           read_value;
  logic [31:0]           config_value;
  logic [2:0]            read_stage;
  logic                  counter_read;
  logic [LINKS-1:0]      error_class;
  logic [LINKS-1:0]      error_fanout;
  logic [31:0]           clear_mask;

  // a request high across a core reset gives no rising edge
  msd_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) request_synchronizer (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_previous <= 1'b1;
      settle <= '0;
    end else begin
      request_previous <= request_sync;
      settle <= {settle[0], 1'b1};
    end
  end

  assign rise = request_sync & !request_previous;
  assign serve = request_sync & (rise | pending) & !busy;

  // a request that was high across a core reset is answered with an error once the synchronizer shows it
  assign stale = settle[1] & request_sync & !acknowledge & !busy & !pending & !rise;

  assign queue_command = xfer_write & (xfer_address == ADDR_QUEUE_CMD);
  assign error_clear = serve & !xfer_config & core_ready & xfer_write & (xfer_address == ADDR_ERROR);

  if (LANES == 2) begin : two_lanes
    assign command_lane = {xfer_data[2:0], xfer_data[3]};
  end else begin : one_lane
    assign command_lane = xfer_data[2:0];
  end

  // queue answers: each IM registers the word of its requested lane, then the ORed words are registered here
  // The request still drops one edge after the lane's done, so the lane's hold is unchanged, and the answer
  // waits one edge more for the word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_stage <= '0;
    end else begin
      queue_stage <= {queue_stage[0], |(qs_done & qa_req)};
    end
  end

  always_comb begin
    queue_read = '0;
    for (int im = 0; im < IMS; im++) begin
      queue_read = queue_read | queue_words[WORD_W*im +: WORD_W];
    end
  end

  always_ff @(posedge clk) begin
    queue_word <= queue_read;
  end

  // counter reads: the MMs register their own value, then the ORed values are registered here
  assign counter_read = !xfer_config & !xfer_write & (xfer_address != ADDR_ERROR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_kind <= READ_NONE;
      read_index <= '0;
    end else if (serve & counter_read) begin
      read_index <= xfer_address[5:0];
      read_kind <= READ_NONE;
      if (xfer_address[9:3] == ADDR_OCCUPANCY) begin
        read_kind <= READ_OCCUPANCY;
      end
      if (xfer_address[9:6] == ADDR_CREDIT) begin
        read_kind <= READ_CREDIT;
      end
      if (xfer_address[9:3] == ADDR_RESIDUE) begin
        read_kind <= READ_RESIDUE;
      end
    end
  end

  always_comb begin
    read_data = '0;
    for (int m = 0; m < MMS; m++) begin
      read_data = read_data | mm_read[32*m +: 32];
    end
  end

  // A settings read is a counter read that no MM answers, so the setting in use joins the MMs' values.
  always_comb begin
    config_value = '0;
    if (read_kind == READ_NONE && read_index == ADDR_LEVEL_SHIFT[5:0]) begin
      config_value[SHIFT_W-1:0] = level_shift;
    end
    if (read_kind == READ_NONE && read_index[5:3] == ADDR_CAPACITY[2:0]) begin
      config_value[OCC_W-1:0] = capacity[OCC_W*read_index[2:0] +: OCC_W];
    end
  end

  always_ff @(posedge clk) begin
    read_value <= read_data | config_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[1:0], serve & counter_read & core_ready};
    end
  end

  // handshake and queue access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      response_ok <= 1'b0;
      config_loaded <= 1'b0;
      qa_req <= '0;
    end else begin
      pending <= request_sync & (pending | rise) & !serve;

      if (serve) begin
        if (xfer_config) begin
          config_loaded <= 1'b1;
          response_ok <= 1'b1;
          acknowledge <= 1'b1;
        end else if (!core_ready) begin
          response_ok <= 1'b0;
          acknowledge <= 1'b1;
        end else if (queue_command) begin
          busy <= 1'b1;
          qa_req <= NL'(1) << command_lane;
        end else if (counter_read) begin
          busy <= 1'b1;
        end else begin
          response_ok <= 1'b1;
          acknowledge <= 1'b1;
        end
      end

      if (stale) begin
        response_ok <= 1'b0;
        acknowledge <= 1'b1;
      end

      // the answer goes out only if the request that started it is still up
      if (busy & queue_stage[0]) begin
        qa_req <= '0;
      end

      if (busy & (queue_stage[1] | read_stage[2])) begin
        busy <= 1'b0;
        response_ok <= 1'b1;
        acknowledge <= request_sync & !pending & !rise;
      end

      if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign qa_hold = qa_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qa_op <= OP_READ;
      qa_class <= '0;
    end else if (serve & !xfer_config & queue_command) begin
      qa_op <= xfer_data[16] ? OP_CLEAR : OP_READ;
      qa_class <= xfer_data[10:3];
    end
  end

  always_ff @(posedge clk) begin
    if (serve & !xfer_config & !queue_command) begin
      response_data <= {32'b0, error_fanout, error_class};
    end
    if (busy & read_stage[2]) begin
      response_data <= {32'b0, read_value};
    end
    if (busy & queue_stage[1]) begin
      response_data <= queue_word;
    end
  end

  // Configuration shadows. The first transfer after a core reset loads every setting, and later ones load only the
  // settings written since the transfer before, so an apb reset alone leaves the others as they are.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_shift <= SHIFT_W'(LEVEL_SHIFT_DEFAULT);
      for (int m = 0; m < MMS; m++) begin
        capacity[OCC_W*m +: OCC_W] <= OCC_W'(CAPACITY_DEFAULT);
      end
    end else if (serve & xfer_config) begin
      if (!config_loaded | xfer_written[0]) begin
        level_shift <= xfer_settings[SHIFT_W-1:0];
      end
      for (int m = 0; m < MMS; m++) begin
        if (!config_loaded | xfer_written[m + 1]) begin
          capacity[OCC_W*m +: OCC_W] <= xfer_settings[SHIFT_W + OCC_W*m +: OCC_W];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= clear_done & config_loaded;
    end
  end

  // sticky errors
  assign clear_mask = error_clear ? xfer_data : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_class <= '0;
      error_fanout <= '0;
    end else begin
      error_class <= (error_class & ~clear_mask[15:0]) | err_class;
      error_fanout <= (error_fanout & ~clear_mask[31:16]) | err_fanout;
    end
  end

endmodule
