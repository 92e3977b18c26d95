package isolation_rail;
  // VDD_SNS as the bench switches it
  bit on = 1'b1;
endpackage

// A partition on the switched rail. While the rail is on it is the partition's RTL; while
// it is off every output is X, and so is every input, so that the state it wakes up with
// is lost too.
module niamey_chan (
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

  logic [3:0]   powered_scan_out;
  logic         powered_cell_tready;
  logic         powered_take_valid;
  logic         powered_take_last;
  logic         powered_closed;
  logic         powered_stat_done;
  logic         powered_stat_valid;
  logic [39:0]  powered_stat_data;
  logic         powered_table_ready;
  logic [31:0]  powered_res_tdata;
  logic         powered_res_tvalid;
  logic         powered_res_tlast;
  logic         powered_res_tuser;

  assign scan_out = isolation_rail::on ? powered_scan_out : 'x;
  assign cell_tready = isolation_rail::on ? powered_cell_tready : 'x;
  assign take_valid = isolation_rail::on ? powered_take_valid : 'x;
  assign take_last = isolation_rail::on ? powered_take_last : 'x;
  assign closed = isolation_rail::on ? powered_closed : 'x;
  assign stat_done = isolation_rail::on ? powered_stat_done : 'x;
  assign stat_valid = isolation_rail::on ? powered_stat_valid : 'x;
  assign stat_data = isolation_rail::on ? powered_stat_data : 'x;
  assign table_ready = isolation_rail::on ? powered_table_ready : 'x;
  assign res_tdata = isolation_rail::on ? powered_res_tdata : 'x;
  assign res_tvalid = isolation_rail::on ? powered_res_tvalid : 'x;
  assign res_tlast = isolation_rail::on ? powered_res_tlast : 'x;
  assign res_tuser = isolation_rail::on ? powered_res_tuser : 'x;

  niamey_chan_powered u_powered (
    .clk(clk),
    .chan_rst_n(isolation_rail::on ? chan_rst_n : 'x),
    .chan_id(isolation_rail::on ? chan_id : 'x),
    .scan_en(isolation_rail::on ? scan_en : 'x),
    .scan_in(isolation_rail::on ? scan_in : 'x),
    .cell_tdata(isolation_rail::on ? cell_tdata : 'x),
    .cell_tvalid(isolation_rail::on ? cell_tvalid : 'x),
    .cell_tlast(isolation_rail::on ? cell_tlast : 'x),
    .cell_tuser(isolation_rail::on ? cell_tuser : 'x),
    .pop_valid(isolation_rail::on ? pop_valid : 'x),
    .pop_drop(isolation_rail::on ? pop_drop : 'x),
    .sym_x(isolation_rail::on ? sym_x : 'x),
    .sym_recip(isolation_rail::on ? sym_recip : 'x),
    .sym_exp(isolation_rail::on ? sym_exp : 'x),
    .sym_zero(isolation_rail::on ? sym_zero : 'x),
    .sym_cell(isolation_rail::on ? sym_cell : 'x),
    .stat_start(isolation_rail::on ? stat_start : 'x),
    .pstat_valid(isolation_rail::on ? pstat_valid : 'x),
    .pstat_code(isolation_rail::on ? pstat_code : 'x),
    .stat_req(isolation_rail::on ? stat_req : 'x),
    .coef_valid(isolation_rail::on ? coef_valid : 'x),
    .coef_chan(isolation_rail::on ? coef_chan : 'x),
    .coef_index(isolation_rail::on ? coef_index : 'x),
    .coef_re(isolation_rail::on ? coef_re : 'x),
    .coef_im(isolation_rail::on ? coef_im : 'x),
    .pregen_valid(isolation_rail::on ? pregen_valid : 'x),
    .pregen_code(isolation_rail::on ? pregen_code : 'x),
    .scan_out(powered_scan_out),
    .cell_tready(powered_cell_tready),
    .take_valid(powered_take_valid),
    .take_last(powered_take_last),
    .closed(powered_closed),
    .stat_done(powered_stat_done),
    .stat_valid(powered_stat_valid),
    .stat_data(powered_stat_data),
    .table_ready(powered_table_ready),
    .res_tdata(powered_res_tdata),
    .res_tvalid(powered_res_tvalid),
    .res_tlast(powered_res_tlast),
    .res_tuser(powered_res_tuser)
  );

endmodule
