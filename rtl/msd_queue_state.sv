module msd_queue_state
  import msd_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [LANES-1:0]         qs_valid,
  input  logic [LANES*2-1:0]       qs_op,
  input  logic [LANES*CLASS_W-1:0] qs_class,
  input  logic [LANES*PTR_W-1:0]   qs_ptr,
  input  logic [LANES*OMS-1:0]     qs_fanout,
  output logic [LANES*LINK_W-1:0]  qs_link,
  output logic [LANES-1:0]         qs_link_valid,
  output logic [LANES*WORD_W-1:0]  qs_word,
  output logic [LANES-1:0]         qs_done,
  output logic [1:0]               qs_mismatch,
  output logic                     clear_done
);

  localparam int ROWS = 128;
  localparam int ROW_W = 7;

  // port pipelines
  logic               s1_valid [LANES];
  logic [1:0]         s1_op [LANES];
  logic [CLASS_W-1:0] s1_class [LANES];
  logic [PTR_W-1:0]   s1_ptr [LANES];
  logic [OMS-1:0]     s1_fanout [LANES];
  logic               s2_write [LANES];
  logic [CLASS_W-1:0] s2_class [LANES];
  logic [WORD_W-1:0]  s2_word [LANES];
  logic               s3_write [LANES];
  logic [CLASS_W-1:0] s3_class [LANES];
  logic [WORD_W-1:0]  s3_word [LANES];
  logic               mismatch_event [LANES];
  logic               mismatch_bank [LANES];

  // macro read data per bank
  logic [WORD_W-1:0]  read_data [2];

  logic [ROW_W-1:0]   sweep_row;

  // reset sweep of both banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_row <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      sweep_row <= sweep_row + 1'b1;
      if (sweep_row == ROW_W'(ROWS - 1)) begin
        clear_done <= 1'b1;
      end
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : port

    logic [1:0]         op;
    logic [CLASS_W-1:0] class_in;
    logic [WORD_W-1:0]  macro_word;
    logic               hit2;
    logic               hit3;
    logic [WORD_W-1:0]  old_word;
    logic               old_valid;
    logic [PTR_W-1:0]   old_head;
    logic [SEQ_W-1:0]   old_seq;
    logic [OMS-1:0]     old_fanout;
    logic               dispatch;
    logic               clear;
    logic               fanout_equal;
    logic               link_ok;
    logic [SEQ_W-1:0]   link_seq;
    logic [WORD_W-1:0]  dispatch_word;
    logic [WORD_W-1:0]  new_word;

    assign op = qs_op[2*j +: 2];
    assign class_in = qs_class[CLASS_W*j +: CLASS_W];

    // stage 1, with the macro read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s1_valid[j] <= 1'b0;
      end else begin
        s1_valid[j] <= qs_valid[j] & clear_done;
      end
    end

    always_ff @(posedge clk) begin
      if (qs_valid[j]) begin
        s1_op[j] <= op;
        s1_class[j] <= class_in;
        s1_ptr[j] <= qs_ptr[PTR_W*j +: PTR_W];
        s1_fanout[j] <= qs_fanout[OMS*j +: OMS];
      end
    end

    // old word, youngest first
    if (LANES == 1) begin : one_lane
      assign macro_word = s1_class[j][0] ? read_data[1] : read_data[0];
    end else begin : own_bank
      assign macro_word = read_data[j];
    end

    assign hit2 = s2_write[j] & (s2_class[j] == s1_class[j]);
    assign hit3 = s3_write[j] & (s3_class[j] == s1_class[j]);

    always_comb begin
      if (hit2) begin
        old_word = s2_word[j];
      end else if (hit3) begin
        old_word = s3_word[j];
      end else begin
        old_word = macro_word;
      end
    end

    assign old_valid = old_word[WORD_VALID];
    assign old_head = old_word[WORD_HEAD_LSB +: PTR_W];
    assign old_seq = old_word[WORD_SEQ_LSB +: SEQ_W];
    assign old_fanout = old_word[OMS-1:0];

    // word rules
    assign dispatch = s1_valid[j] & (s1_op[j] == OP_DISPATCH);
    assign clear = s1_valid[j] & (s1_op[j] == OP_CLEAR);
    assign fanout_equal = old_fanout == s1_fanout[j];
    assign link_ok = !old_valid | fanout_equal;
    assign link_seq = old_valid ? old_seq : '0;

    always_comb begin
      if (old_valid) begin
        dispatch_word = {1'b1, old_head, s1_ptr[j], old_seq + 1'b1, old_fanout};
      end else begin
        dispatch_word = {1'b1, s1_ptr[j], s1_ptr[j], SEQ_W'(1), s1_fanout[j]};
      end
    end

    assign new_word = clear ? '0 : dispatch_word;

    assign mismatch_event[j] = dispatch & !link_ok;

    // stage 2, write register and response
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s2_write[j] <= 1'b0;
        qs_link_valid[j] <= 1'b0;
        qs_done[j] <= 1'b0;
      end else begin
        s2_write[j] <= (dispatch & link_ok) | clear;
        qs_link_valid[j] <= dispatch & link_ok;
        qs_done[j] <= s1_valid[j] & (s1_op[j] != OP_DISPATCH);
      end
    end

    always_ff @(posedge clk) begin
      if (s1_valid[j]) begin
        s2_class[j] <= s1_class[j];
        s2_word[j] <= new_word;
      end
    end

    always_ff @(posedge clk) begin
      if (dispatch) begin
        qs_link[LINK_W*j +: LINK_W] <= LINK_W'(link_seq);
      end
    end

    always_ff @(posedge clk) begin
      if (s1_valid[j] & !dispatch) begin
        qs_word[WORD_W*j +: WORD_W] <= old_word;
      end
    end

    // stage 3, the word written at the last edge
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s3_write[j] <= 1'b0;
      end else begin
        s3_write[j] <= s2_write[j];
      end
    end

    always_ff @(posedge clk) begin
      if (s2_write[j]) begin
        s3_class[j] <= s2_class[j];
        s3_word[j] <= s2_word[j];
      end
    end

    if (LANES == 1) begin : one_lane_bank
      assign mismatch_bank[j] = s1_class[j][0];
    end else begin : own_bank_bank
      assign mismatch_bank[j] = 1'(j);
    end

  end

  // banks, bank b holds the classes with class[0] == b
  for (genvar b = 0; b < 2; b++) begin : bank

    localparam int P = (LANES == 1) ? 0 : b;

    logic              read_enable;
    logic              write_enable;
    logic [ROW_W-1:0]  write_addr;
    logic [WORD_W-1:0] write_data;
    logic              write_bank;

    if (LANES == 1) begin : one_lane
      assign read_enable = qs_valid[P] & (qs_class[CLASS_W*P] == 1'(b));
      assign write_bank = s2_class[P][0] == 1'(b);
    end else begin : own_bank
      assign read_enable = qs_valid[P];
      assign write_bank = 1'b1;
    end

    assign write_enable = !clear_done | (s2_write[P] & write_bank);
    assign write_addr = clear_done ? s2_class[P][CLASS_W-1:1] : sweep_row;
    assign write_data = clear_done ? s2_word[P] : '0;

    msd_rf_128x64 macro (
      .clk(clk),
      .read_enable(read_enable),
      .read_addr(qs_class[CLASS_W*P+1 +: ROW_W]),
      .read_data(read_data[b]),
      .write_enable(write_enable),
      .write_addr(write_addr),
      .write_data(write_data),
      .write_mask('1)
    );

    // fanout mismatch, per link of this bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        qs_mismatch[b] <= 1'b0;
      end else begin
        qs_mismatch[b] <= mismatch_event[P] & (mismatch_bank[P] == 1'(b));
      end
    end

  end

endmodule
