module niamey_chan #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        chan_rst_n,
  input  logic [2:0]  chan_id,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [31:0] cell_tdata,
  input  logic        cell_tvalid,
  input  logic        cell_tlast,
  input  logic        cell_tuser,
  output logic        cell_tready,
  output logic        take_valid,
  output logic        take_last,
  input  logic        pop_valid,
  input  logic        pop_drop,
  input  logic [39:0] sym_x,
  input  logic [15:0] sym_recip,
  input  logic [5:0]  sym_exp,
  input  logic        sym_zero,
  input  logic [11:0] sym_cell,
  output logic        closed,
  input  logic        stat_start,
  input  logic        pstat_valid,
  input  logic [31:0] pstat_code,
  output logic        stat_done,
  input  logic        stat_req,
  output logic        stat_valid,
  output logic [39:0] stat_data,
  input  logic        coef_valid,
  input  logic [2:0]  coef_chan,
  input  logic [3:0]  coef_index,
  input  logic [23:0] coef_re,
  input  logic [23:0] coef_im,
  output logic        table_ready,
  input  logic        pregen_valid,
  input  logic [7:0]  pregen_code,
  output logic [31:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tlast,
  output logic        res_tuser
);

  // scan chains are stitched at layout; scan_en only opens the clock gates here
  assign scan_out = 4'd0;

  // input registers
  logic        reset;
  logic [2:0]  chan_id_q;
  logic        pop_valid_q;
  logic        pop_drop_q;
  logic [39:0] sym_x_q;
  logic [15:0] sym_recip_q;
  logic [5:0]  sym_exp_q;
  logic        sym_zero_q;
  logic [11:0] sym_cell_q;
  logic        stat_start_q;
  logic        pstat_valid_q;
  logic [31:0] pstat_code_q;
  logic        stat_req_q;
  logic        coef_valid_q;
  logic [2:0]  coef_chan_q;
  logic [3:0]  coef_index_q;
  logic [23:0] coef_re_q;
  logic [23:0] coef_im_q;
  logic        pregen_valid_q;
  logic [7:0]  pregen_code_q;

  always_ff @(posedge clk) begin
    reset <= ~chan_rst_n;
    if (!chan_rst_n) begin
      pop_valid_q <= 1'b0;
      stat_start_q <= 1'b0;
      pstat_valid_q <= 1'b0;
      stat_req_q <= 1'b0;
      coef_valid_q <= 1'b0;
      pregen_valid_q <= 1'b0;
    end else begin
      pop_valid_q <= pop_valid;
      stat_start_q <= stat_start;
      pstat_valid_q <= pstat_valid;
      stat_req_q <= stat_req;
      coef_valid_q <= coef_valid;
      pregen_valid_q <= pregen_valid;
    end
    chan_id_q <= chan_id;
    pop_drop_q <= pop_drop;
    sym_x_q <= sym_x;
    sym_recip_q <= sym_recip;
    sym_exp_q <= sym_exp;
    sym_zero_q <= sym_zero;
    sym_cell_q <= sym_cell;
    pstat_code_q <= pstat_code;
    coef_chan_q <= coef_chan;
    coef_index_q <= coef_index;
    coef_re_q <= coef_re;
    coef_im_q <= coef_im;
    pregen_code_q <= pregen_code;
  end

  // input stage
  logic [31:0] head_data;
  logic        head_user;

  niamey_chan_input u_input (
    .clk         (clk),
    .reset       (reset),
    .cell_tdata  (cell_tdata),
    .cell_tvalid (cell_tvalid),
    .cell_tlast  (cell_tlast),
    .cell_tuser  (cell_tuser),
    .cell_tready (cell_tready),
    .take_valid  (take_valid),
    .take_last   (take_last),
    .pop         (pop_valid_q),
    .head_data   (head_data),
    .head_user   (head_user)
  );

  // division
  logic         write_request;
  logic [9:0]   write_address;
  logic [127:0] write_data;

  niamey_chan_divider u_divider (
    .clk           (clk),
    .reset         (reset),
    .pop           (pop_valid_q),
    .pop_drop      (pop_drop_q),
    .head_data     (head_data),
    .head_user     (head_user),
    .symbol        (sym_x_q),
    .reciprocal    (sym_recip_q),
    .exponent      (sym_exp_q),
    .symbol_zero   (sym_zero_q),
    .cell_number   (sym_cell_q),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // grid buffer
  logic         statistics_read;
  logic         statistics_bank;
  logic [9:0]   statistics_address;
  logic [127:0] statistics_word;
  logic         subtraction_read;
  logic         subtraction_bank;
  logic [9:0]   subtraction_address;
  logic [127:0] subtraction_word;

  niamey_chan_grid u_grid (
    .clk                 (clk),
    .reset               (reset),
    .write_request       (write_request),
    .write_address       (write_address),
    .write_data          (write_data),
    .closed              (closed),
    .statistics_read     (statistics_read),
    .statistics_bank     (statistics_bank),
    .statistics_address  (statistics_address),
    .statistics_word     (statistics_word),
    .subtraction_read    (subtraction_read),
    .subtraction_bank    (subtraction_bank),
    .subtraction_address (subtraction_address),
    .subtraction_word    (subtraction_word)
  );

  // statistics pass
  logic          block_ready;
  logic [3:0]    block_index;
  logic [2127:0] block_sums;
  logic [12:0]   total_q0;
  logic [19:0]   total_q1;
  logic [27:0]   total_q2;

  niamey_chan_statistics u_statistics (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .start        (stat_start_q),
    .beat         (pstat_valid_q),
    .codes        (pstat_code_q),
    .read         (statistics_read),
    .read_bank    (statistics_bank),
    .read_address (statistics_address),
    .word         (statistics_word),
    .block_ready  (block_ready),
    .block_index  (block_index),
    .block_sums   (block_sums),
    .total_q0     (total_q0),
    .total_q1     (total_q1),
    .total_q2     (total_q2)
  );

  // projection lanes
  logic         lanes_busy;
  logic         build;
  logic [1:0]   build_job;
  logic [59:0]  build_operand [2];
  logic [7:0]   build_index;
  logic         build_clear;
  logic         build_round_start;
  logic         build_hold;
  logic         build_tag;
  logic         build_update;
  logic         build_update_tag;
  logic [415:0] build_held [2];

  niamey_chan_projection #(.LANES(LANES)) u_projection (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .start             (stat_start_q),
    .block_ready       (block_ready),
    .block_index       (block_index),
    .block_sums        (block_sums),
    .total_q0          (total_q0),
    .total_q1          (total_q1),
    .total_q2          (total_q2),
    .stat_done         (stat_done),
    .stat_req          (stat_req_q),
    .stat_valid        (stat_valid),
    .stat_data         (stat_data),
    .busy              (lanes_busy),
    .build             (build),
    .build_job         (build_job),
    .build_operand     (build_operand),
    .build_index       (build_index),
    .build_clear       (build_clear),
    .build_round_start (build_round_start),
    .build_hold        (build_hold),
    .build_tag         (build_tag),
    .build_update      (build_update),
    .build_update_tag  (build_update_tag),
    .build_held        (build_held)
  );

  // regenerator
  niamey_chan_regenerator u_regenerator (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .chan_id           (chan_id_q),
    .coef_valid        (coef_valid_q),
    .coef_chan         (coef_chan_q),
    .coef_index        (coef_index_q),
    .coef_re           (coef_re_q),
    .coef_im           (coef_im_q),
    .lanes_busy        (lanes_busy),
    .build             (build),
    .build_job         (build_job),
    .build_operand     (build_operand),
    .build_index       (build_index),
    .build_clear       (build_clear),
    .build_round_start (build_round_start),
    .build_hold        (build_hold),
    .build_tag         (build_tag),
    .build_update      (build_update),
    .build_update_tag  (build_update_tag),
    .build_held        (build_held),
    .table_ready       (table_ready),
    .pregen_valid      (pregen_valid_q),
    .pregen_code       (pregen_code_q),
    .grid_read         (subtraction_read),
    .grid_bank         (subtraction_bank),
    .grid_address      (subtraction_address),
    .grid_word         (subtraction_word),
    .res_tdata         (res_tdata),
    .res_tvalid        (res_tvalid),
    .res_tlast         (res_tlast),
    .res_tuser         (res_tuser)
  );

endmodule
