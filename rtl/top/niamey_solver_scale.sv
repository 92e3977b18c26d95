module niamey_solver_scale (
    input  logic               clk,
    input  logic               scan_en,
    input  logic               rst_n,
    input  logic               clear,
    input  logic               column_valid,
    input  logic signed [40:0] column_re,
    input  logic signed [40:0] column_im,
    input  logic [4:0]         column_row,
    input  logic [3:0]         column_index,
    input  logic [1:0][3:0]    exponent,
    input  logic               root_valid,
    input  logic [3:0]         root_column,
    input  logic [3:0]         root_exponent,
    input  logic [17:0]        root_mantissa,
    input  logic               back_load,
    input  logic [35:0]        back_entry,
    input  logic               back_valid,
    input  logic [3:0]         back_index,
    output logic               pop,
    output logic               out_valid,
    output logic               out_back,
    output logic [4:0]         out_row,
    output logic [3:0]         out_column,
    output logic signed [17:0] out_re,
    output logic signed [17:0] out_im,
    output logic [35:0]        out_word
);

  // round(value, shift + 1) as a shift and a carry over 27 bits, then sat26
  function automatic logic signed [25:0] prescale(input logic signed [40:0] value, input logic [3:0] shift);
    logic signed [40:0] shifted;
    logic signed [26:0] rounded;
    logic               overflow;
    shifted = value >>> shift;
    overflow = shifted[40:26] != {15{shifted[26]}};
    rounded = (27'($signed(shifted[26:0])) + 27'sd1) >>> 1;
    if (overflow) begin
      return shifted[40] ? -26'sd33554431 : 26'sd33554431;
    end
    if (rounded > 27'sd33554431) begin
      return 26'sd33554431;
    end
    if (rounded < -27'sd33554431) begin
      return -26'sd33554431;
    end
    return 26'(rounded);
  endfunction

  // pivot store
  // RM stays below 2^17 over the whole pivot range (131,069 at most), so its top bit is not kept
  logic [16:0] mantissa [16];
  logic [3:0]  shift [16];
  logic [15:0] known;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      known <= 16'd0;
    end else if (root_valid) begin
      known[root_column] <= 1'b1;
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_root
    niamey_solver_word #(.WIDTH(21)) u_word (
        .clk    (clk),
        .scan_en(scan_en),
        .write  (root_valid && root_column == 4'(c)),
        .data   ({root_exponent, root_mantissa[16:0]}),
        .value  ({shift[c], mantissa[c]})
    );
  end

  // finished column entries, rounded with their column's exponent, of which each part has its own copy
  logic               entry_valid;
  logic signed [25:0] entry_re;
  logic signed [25:0] entry_im;
  logic [4:0]         entry_row;
  logic [3:0]         entry_column;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= column_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_re <= prescale(column_re, exponent[0]);
    entry_im <= prescale(column_im, exponent[1]);
    entry_row <= column_row;
    entry_column <= column_index;
  end

  // queue of columns waiting for their pivot
  logic signed [25:0] queue_re [8];
  logic signed [25:0] queue_im [8];
  logic [4:0]         queue_row [8];
  logic [3:0]         queue_column [8];
  logic [2:0]         head;
  logic [2:0]         tail;
  logic [3:0]         count;

  // Operands of the multiplier: the head of the queue, or the entry and root of the next substitution step,
  // loaded a cycle ahead.
  logic [2:0]         head_next;
  logic signed [25:0] head_re;
  logic signed [25:0] head_im;
  logic [4:0]         head_row;
  logic [3:0]         head_column;
  logic [16:0]        head_root;

  assign pop = count != 4'd0 && known[head_column];
  assign head_next = head + 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
    end else begin
      if (entry_valid) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      count <= count + 4'(entry_valid) - 4'(pop);
    end
  end

  for (genvar q = 0; q < 8; q++) begin : g_queue
    niamey_solver_word #(.WIDTH(61)) u_word (
        .clk    (clk),
        .scan_en(scan_en),
        .write  (entry_valid && tail == 3'(q)),
        .data   ({entry_column, entry_row, entry_im, entry_re}),
        .value  ({queue_column[q], queue_row[q], queue_im[q], queue_re[q]})
    );
  end

  logic signed [25:0] next_re;
  logic signed [25:0] next_im;
  logic [4:0]         next_row;
  logic [3:0]         next_column;

  always_comb begin
    next_re = queue_re[head_next];
    next_im = queue_im[head_next];
    next_row = queue_row[head_next];
    next_column = queue_column[head_next];
    if (entry_valid && count == 4'(pop)) begin
      next_re = entry_re;
      next_im = entry_im;
      next_row = entry_row;
      next_column = entry_column;
    end
  end

  // the substitution takes the columns from 15 down to 0
  logic [3:0]  back_next;
  logic [3:0]  back_shift;

  always_ff @(posedge clk) begin
    head_row <= next_row;
    if (back_load) begin
      head_re <= 26'($signed(back_entry[17:0]));
      head_im <= 26'($signed(back_entry[35:18]));
      head_column <= back_next;
      head_root <= mantissa[back_next];
    end else begin
      head_re <= next_re;
      head_im <= next_im;
      head_column <= next_column;
      if (root_valid && root_column == next_column) begin
        head_root <= root_mantissa[16:0];
      end else begin
        head_root <= mantissa[next_column];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      back_next <= 4'd15;
    end else if (back_valid) begin
      back_next <= back_next - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    back_shift <= shift[back_next];
  end

  always_ff @(posedge clk) begin
    if (rst_n && root_valid) begin
      assert (!root_mantissa[17])
      else $error("reciprocal root mantissa %0d at or above 2^17", root_mantissa);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && back_valid) begin
      assert (back_index == back_next)
      else $error("back substitution out of order: column %0d, expected %0d", back_index, back_next);
    end
  end

  // multiply by the reciprocal root
  logic signed [43:0] product_re;
  logic signed [43:0] product_im;

  niamey_solver_multiply #(.A_WIDTH(18), .B_WIDTH(26), .PARTS(3)) u_re (
      .clk(clk), .a($signed({1'b0, head_root})), .b(head_re), .terms(), .product(product_re)
  );

  niamey_solver_multiply #(.A_WIDTH(18), .B_WIDTH(26), .PARTS(3)) u_im (
      .clk(clk), .a($signed({1'b0, head_root})), .b(head_im), .terms(), .product(product_im)
  );

  logic [1:0] stage_valid;
  logic [1:0] stage_back;
  logic [4:0] stage_row [2];
  logic [3:0] stage_column [2];
  logic [3:0] stage_shift;
  logic [4:0] amount;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stage_valid <= 2'b00;
    end else begin
      stage_valid <= {stage_valid[0], pop || back_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_back <= {stage_back[0], back_valid};
    stage_row[0] <= head_row;
    stage_row[1] <= stage_row[0];
    stage_column[0] <= head_column;
    stage_column[1] <= stage_column[0];
    stage_shift <= back_shift;
    amount <= stage_back[0] ? 5'd8 + 5'(stage_shift) : 5'd23;
  end

  // shift first and round on the last bit, so the carry runs over 20 bits only
  function automatic logic signed [17:0] finish(input logic signed [43:0] value, input logic [4:0] amount);
    logic signed [43:0] shifted;
    logic signed [20:0] rounded;
    logic               overflow;
    shifted = value >>> (amount - 5'd1);
    overflow = shifted[43:19] != {25{shifted[19]}};
    rounded = (21'($signed(shifted[19:0])) + 21'sd1) >>> 1;
    if (overflow) begin
      return shifted[43] ? -18'sd131071 : 18'sd131071;
    end
    if (rounded > 21'sd131071) begin
      return 18'sd131071;
    end
    if (rounded < -21'sd131071) begin
      return -18'sd131071;
    end
    return 18'(rounded);
  endfunction


  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    out_back <= stage_back[1];
    out_row <= stage_row[1];
    out_column <= stage_column[1];
    out_re <= finish(product_re, amount);
    out_im <= finish(product_im, amount);
  end

  // A copy of the entry for the lower halves of the store's words, so that no register drives all 136 of them.
  always_ff @(posedge clk) begin
    out_word <= {finish(product_im, amount), finish(product_re, amount)};
  end

endmodule
