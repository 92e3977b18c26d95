module niamey_solver (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [2:0]  chan,
    input  logic [23:0] load,
    output logic        busy,
    output logic        stat_req,
    input  logic        stat_valid,
    input  logic [39:0] stat_data,
    output logic        coef_valid,
    output logic [3:0]  coef_index,
    output logic [23:0] coef_re,
    output logic [23:0] coef_im,
    output logic        done,
    output logic        fail,
    input  logic        scan_en
);

  typedef enum logic [2:0] {
    IDLE,
    FACTOR,
    BACK,
    DRAIN,
    OUTPUT,
    FINISH,
    LAST
  } state_t;

  state_t      state;
  logic [3:0]  index;
  logic        failed;
  logic [23:0] load_held;
  logic        clear;

  assign clear = state == IDLE && start;

  // inputs
  logic               inputs_ready;
  logic               inputs_complete;
  logic               diagonal_fail;
  logic [4:0]         half_a;
  logic [4:0]         half_c;
  logic signed [6:0]  half_rhs;
  logic [4:0]         issue_row;
  logic [3:0]         issue_column;
  logic signed [40:0] init_re;
  logic signed [40:0] init_im;

  niamey_solver_inputs u_inputs (
      .clk          (clk),
      .scan_en      (scan_en),
      .rst_n        (rst_n),
      .clear        (clear),
      .load         (load_held),
      .beat_valid   (stat_valid),
      .beat_data    (stat_data),
      .ready        (inputs_ready),
      .complete     (inputs_complete),
      .diagonal_fail(diagonal_fail),
      .half_a       (half_a),
      .half_c       (half_c),
      .half_rhs     (half_rhs),
      .init_row     (issue_row),
      .init_column  (issue_column),
      .init_re      (init_re),
      .init_im      (init_im)
  );

  // factor store
  logic [4:0]  read_a_row;
  logic [2:0]  read_a_word;
  logic [71:0] read_a_data;
  logic [71:0] read_b_data;
  logic [4:0]  write_row;
  logic [2:0]  write_word;
  logic [1:0]  write_enable;
  logic [71:0] write_data;

  niamey_solver_store u_store (
      .clk         (clk),
      .scan_en     (scan_en),
      .read_a_row  (read_a_row),
      .read_a_word (read_a_word),
      .read_a_data (read_a_data),
      .write_row   (write_row),
      .write_word  (write_word),
      .write_enable(write_enable),
      .write_data  (write_data)
  );

  // multiply-accumulate pipelines
  logic               issue_valid;
  logic               issue_back;
  logic               issue_first;
  logic               issue_last;
  logic [1:0]         issue_mask;
  logic [9:0]         issue_tag;
  logic [35:0]        issue_vector;
  logic               result_valid;
  logic               result_back;
  logic [9:0]         result_tag;
  logic [1:0]         update_write;
  logic [2:0]         update_index;
  logic [71:0]        update_word;
  logic signed [40:0] result_re;
  logic signed [40:0] result_im;
  logic               step_load;
  logic [35:0]        step_start;
  logic               entry_load;
  logic [35:0]        entry_value;
  logic               entry_take;

  niamey_solver_mac u_mac (
      .clk         (clk),
      .rst_n       (rst_n),
      .issue_valid (issue_valid),
      .issue_back  (issue_back),
      .issue_first (issue_first),
      .issue_last  (issue_last),
      .issue_mask  (issue_mask),
      .issue_tag   (issue_tag),
      .word_a      (read_a_data),
      .word_b      (read_b_data),
      .vector      (issue_vector),
      .init_re     (init_re),
      .init_im     (init_im),
      .step_load   (step_load),
      .step_start  (step_start),
      .result_valid(result_valid),
      .result_back (result_back),
      .result_tag  (result_tag),
      .result_re   (result_re),
      .result_im   (result_im),
      .update_write(update_write),
      .update_index(update_index),
      .update_word (update_word),
      .step_ready  (entry_load),
      .step_entry  (entry_value),
      .step_take   (entry_take)
  );

  // pivots
  logic        pivot_valid;
  logic        pivot_fail;
  logic [1:0][3:0] pivot_exponent;
  logic        root_valid;
  logic [3:0]  root_column;
  logic [3:0]  root_exponent;
  logic [17:0] root_mantissa;

  assign pivot_valid = result_valid && !result_back && result_tag[9] && state == FACTOR;

  niamey_solver_rsqrt u_rsqrt (
      .clk          (clk),
      .rst_n        (rst_n),
      .pivot_valid  (pivot_valid),
      .pivot        (result_re),
      .pivot_column (result_tag[3:0]),
      .fail         (pivot_fail),
      .exponent     (pivot_exponent),
      .root_valid   (root_valid),
      .root_column  (root_column),
      .root_exponent(root_exponent),
      .root_mantissa(root_mantissa)
  );

  // scaling of columns and of the solution
  logic               column_valid;
  logic [3:0]         back_index;
  logic               pop;
  logic               out_valid;
  logic               out_back;
  logic [4:0]         out_row;
  logic [3:0]         out_column;
  logic signed [17:0] out_re;
  logic signed [17:0] out_im;
  logic [35:0]        out_word;

  assign column_valid = result_valid && !result_back && !result_tag[9] && state == FACTOR;

  niamey_solver_scale u_scale (
      .clk          (clk),
      .scan_en      (scan_en),
      .rst_n        (rst_n),
      .clear        (clear),
      .column_valid (column_valid),
      .column_re    (result_re),
      .column_im    (result_im),
      .column_row   (result_tag[8:4]),
      .column_index (result_tag[3:0]),
      .exponent     (pivot_exponent),
      .root_valid   (root_valid && state == FACTOR),
      .root_column  (root_column),
      .root_exponent(root_exponent),
      .root_mantissa(root_mantissa),
      .back_load    (entry_load),
      .back_entry   (entry_value),
      .back_valid   (entry_take),
      .back_index   (back_index),
      .pop          (pop),
      .out_valid    (out_valid),
      .out_back     (out_back),
      .out_row      (out_row),
      .out_column   (out_column),
      .out_re       (out_re),
      .out_im       (out_im),
      .out_word     (out_word)
  );

  // factor schedule
  logic [3:0] column;
  logic [4:0] row;
  logic [2:0] word;
  logic [2:0] last_word;
  logic       factor_issued;
  logic [3:0] credit;
  logic       written_any;
  logic [4:0] written_row;
  logic [3:0] written_column;
  logic       row_ready;
  logic       factor_issue;

  assign last_word = (column == 4'd0) ? 3'd0 : 3'((column - 4'd1) >> 1);

  always_comb begin
    row_ready = 1'b1;
    if (column != 4'd0) begin
      row_ready = written_any && (written_column > column - 4'd1 || (written_column == column - 4'd1 && written_row >= row));
    end
    if (column[3] && !inputs_complete) begin
      row_ready = 1'b0;
    end
    if (row != 5'(column) && credit == 4'd0) begin
      row_ready = 1'b0;
    end
  end

  assign factor_issue = state == FACTOR && inputs_ready && !diagonal_fail && !factor_issued && !failed && (word != 3'd0 || row_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      column <= 4'd0;
      row <= 5'd0;
      word <= 3'd0;
      factor_issued <= 1'b0;
    end else if (factor_issue) begin
      if (word != last_word) begin
        word <= word + 3'd1;
      end else begin
        word <= 3'd0;
        if (row != 5'd16) begin
          row <= row + 5'd1;
        end else if (column != 4'd15) begin
          column <= column + 4'd1;
          row <= 5'(column) + 5'd1;
        end else begin
          factor_issued <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      credit <= 4'd8;
    end else begin
      credit <= credit - 4'(factor_issue && word == 3'd0 && row != 5'(column)) + 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      written_any <= 1'b0;
      written_row <= 5'd0;
      written_column <= 4'd0;
    end else if (out_valid && !out_back) begin
      written_any <= 1'b1;
      written_row <= out_row;
      written_column <= out_column;
    end
  end

  // back substitution schedule
  logic [3:0]  step;
  logic [2:0]  step_word;
  logic        stepping;
  logic        step_ready;
  logic        back_issue;
  logic        back_first;
  logic [2:0]  back_word;
  logic        start_read;
  logic        start_pending;
  logic [15:0] solved;
  logic [35:0] vector_held;
  logic [3:0]  vector_column;
  logic        vector_arriving;
  logic [35:0] step_vector;

  assign vector_arriving = out_valid && out_back && out_column == step;
  assign step_ready = solved[step] || vector_arriving;
  assign back_first = state == BACK && !stepping && step_ready && step != 4'd0;
  assign back_issue = back_first || (state == BACK && stepping);
  assign back_word = stepping ? step_word : 3'((step - 4'd1) >> 1);
  assign step_vector = vector_arriving ? {out_im, out_re} : vector_held;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      step <= 4'd15;
      step_word <= 3'd0;
      stepping <= 1'b0;
    end else if (back_issue) begin
      if (back_word != 3'd0) begin
        stepping <= 1'b1;
        step_word <= back_word - 3'd1;
      end else begin
        stepping <= 1'b0;
        step <= step - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      solved <= 16'd0;
    end else if (out_valid && out_back) begin
      solved[out_column] <= 1'b1;
    end
  end

  // Each solved v_j goes to row 16 of the store, which the substitution no longer needs. The step's own v_j is
  // held here, because the next one arrives no earlier than the step's last issue.
  always_ff @(posedge clk) begin
    if (out_valid && out_back) begin
      vector_held <= {out_im, out_re};
      vector_column <= out_column;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && state == BACK && back_issue && !vector_arriving) begin
      assert (solved[step] && vector_column == step)
      else $error("substitution step %0d issued with v of column %0d", step, vector_column);
    end
  end

  // the last pivot's right-hand side entry starts the substitution
  assign start_read = state == FACTOR && written_any && written_column == 4'd15 && written_row == 5'd16 && !start_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      start_pending <= 1'b0;
    end else if (start_read) begin
      start_pending <= 1'b1;
    end
  end

  // store ports and issue
  always_comb begin
    issue_valid = factor_issue || back_issue;
    issue_back = state == BACK;
    issue_first = word == 3'd0;
    issue_last = word == last_word;
    issue_row = row;
    issue_column = column;
    issue_vector = step_vector;
    if (state == BACK) begin
      issue_mask[0] = {back_word, 1'b0} < step;
      issue_mask[1] = {back_word, 1'b1} < step;
      issue_tag = {back_first, back_word, 1'b0, step[0] ^ 1'b1, step - 4'd1};
      read_a_row = 5'(step);
      read_a_word = back_word;
    end else if (state == OUTPUT) begin
      issue_mask = 2'b00;
      issue_tag = 10'd0;
      read_a_row = 5'd16;
      read_a_word = index[3:1];
    end else begin
      issue_mask[0] = {word, 1'b0} < column;
      issue_mask[1] = {word, 1'b1} < column;
      issue_tag = {row == 5'(column), row, column};
      read_a_row = row;
      read_a_word = word;
    end
    write_row = out_back ? 5'd16 : out_row;
    write_word = out_column[3:1];
    write_enable[0] = out_valid && !out_column[0];
    write_enable[1] = out_valid && out_column[0];
    write_data = {out_im, out_re, out_word};
  end

  // Pivot row: the diagonal issue of column j reads row j through the store's port and keeps it for the
  // column's other rows. The issue of row 16 in column 15 leaves s there for the substitution, which then
  // updates it in place.
  logic [71:0] pivot_row [8];
  logic [71:0] pivot_data;
  logic [2:0]  pivot_write_word;
  logic [1:0]  pivot_write;
  logic [2:0]  pivot_read_word;
  logic [71:0] pivot_read;

  always_comb begin
    pivot_write_word = word;
    pivot_write = {2{factor_issue && (row == 5'(column) || row == 5'd16 && column == 4'd15)}};
    pivot_data = read_a_data;
    if (state == BACK) begin
      pivot_write_word = update_index;
      pivot_write = update_write;
      pivot_data = update_word;
    end else if (out_valid && !out_back && out_row == 5'd16 && out_column == 4'd15) begin
      pivot_write_word = 3'd7;
      pivot_write = 2'b10;
      pivot_data = {out_im, out_re, out_im, out_re};
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_pivot
    for (genvar h = 0; h < 2; h++) begin : g_half
      niamey_solver_word #(.WIDTH(36)) u_word (
          .clk    (clk),
          .scan_en(scan_en),
          .write  (pivot_write[h] && pivot_write_word == 3'(w)),
          .data   (pivot_data[36*h +: 36]),
          .value  (pivot_row[w][36*h +: 36])
      );
    end
  end

  always_comb begin
    if (state == BACK) begin
      pivot_read_word = back_word;
    end else begin
      pivot_read_word = word;
    end
  end

  assign pivot_read = pivot_row[pivot_read_word];
  assign read_b_data = (state != BACK && row == 5'(column)) ? read_a_data : pivot_read;

  // The scaler loads L_16,15 from the pivot row with start_read and takes it in the next cycle, unless the solve
  // fails in the same cycle.
  assign step_load = start_read && !(pivot_fail || (inputs_ready && diagonal_fail));
  assign step_start = pivot_row[7][71:36];

  // for the scaler's order check only
  always_comb begin
    back_index = result_tag[3:0];
    if (state == FACTOR && start_pending) begin
      back_index = 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (entry_take == (state == BACK && result_valid && result_back && result_tag[9] || state == FACTOR && start_pending))
      else $error("substitution entry taken %0d in state %0d", entry_take, state);
    end
  end

  // control

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      failed <= 1'b0;
      busy <= 1'b0;
      stat_req <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      index <= 4'd0;
    end else begin
      stat_req <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= FACTOR;
            failed <= 1'b0;
            busy <= 1'b1;
            stat_req <= 1'b1;
          end
        end
        FACTOR: begin
          if (pivot_fail || (inputs_ready && diagonal_fail)) begin
            failed <= 1'b1;
            state <= DRAIN;
          end else if (start_pending) begin
            state <= BACK;
          end
        end
        BACK: begin
          if (step == 4'd0 && step_ready && !stepping) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (inputs_complete) begin
            state <= OUTPUT;
            index <= 4'd0;
          end
        end
        OUTPUT: begin
          index <= index + 4'd1;
          if (index == 4'd15) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= LAST;
        end
        LAST: begin
          state <= IDLE;
          busy <= 1'b0;
          done <= 1'b1;
          fail <= failed;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // returned coefficients
  // right shifts round on the last bit shifted out and never saturate
  function automatic logic [23:0] place(input logic signed [17:0] value, input logic signed [7:0] shift);
    logic signed [47:0] wide;
    logic signed [17:0] shifted;
    logic signed [18:0] rounded;
    logic [4:0]         amount;
    if (shift >= 0) begin
      amount = (shift > 8'sd24) ? 5'd24 : 5'(shift);
      wide = 48'(value) <<< amount;
      if (wide > 48'sd8388607) begin
        return 24'sd8388607;
      end
      if (wide < -48'sd8388607) begin
        return -24'sd8388607;
      end
      return 24'(wide);
    end
    amount = (shift < -8'sd19) ? 5'd19 : 5'(-shift);
    shifted = value >>> (amount - 5'd1);
    rounded = (19'(shifted) + 19'sd1) >>> 1;
    return 24'(rounded);
  endfunction

  logic signed [7:0]  coef_shift;
  logic signed [17:0] coef_value_re;
  logic signed [17:0] coef_value_im;

  assign coef_shift = 8'(half_rhs) - 8'(index[3] ? half_c : half_a) - (index[3] ? 8'sd0 : 8'sd8);
  assign coef_value_re = $signed(read_a_data[36*index[0] +: 18]);
  assign coef_value_im = -$signed(read_a_data[36*index[0]+18 +: 18]);

  logic               select_valid;
  logic [3:0]         select_index;
  logic signed [7:0]  select_shift;
  logic signed [17:0] select_re;
  logic signed [17:0] select_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      coef_valid <= 1'b0;
    end else begin
      select_valid <= state == OUTPUT;
      coef_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_index <= index;
    select_shift <= coef_shift;
    select_re <= coef_value_re;
    select_im <= coef_value_im;
  end

  always_ff @(posedge clk) begin
    coef_index <= select_index;
    if (failed) begin
      coef_re <= 24'd0;
      coef_im <= 24'd0;
    end else begin
      coef_re <= place(select_re, select_shift);
      coef_im <= place(select_im, select_shift);
    end
  end

  always_ff @(posedge clk) begin
    if (start && state == IDLE) begin
      load_held <= load;
    end
  end

endmodule
