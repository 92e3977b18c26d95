module niamey_solver_store (
    input  logic        clk,
    input  logic        scan_en,
    input  logic [4:0]  read_a_row,
    input  logic [2:0]  read_a_word,
    output logic [71:0] read_a_data,
    input  logic [4:0]  write_row,
    input  logic [2:0]  write_word,
    input  logic [1:0]  write_enable,
    input  logic [71:0] write_data
);

  // row r (1 to 16) holds entries 0 to r-1 in words of two
  logic [71:0] words [17][8];

  for (genvar r = 1; r <= 16; r++) begin : g_row
    for (genvar m = 0; m < (r + 1) / 2; m++) begin : g_word
      logic select;

      assign select = write_row == 5'(r) && write_word == 3'(m);

      niamey_solver_word #(.WIDTH(36)) u_lower (
          .clk    (clk),
          .scan_en(scan_en),
          .write  (write_enable[0] && select),
          .data   (write_data[35:0]),
          .value  (words[r][m][35:0])
      );

      if (2 * m + 1 < r) begin : g_upper
        niamey_solver_word #(.WIDTH(36)) u_upper (
            .clk    (clk),
            .scan_en(scan_en),
            .write  (write_enable[1] && select),
            .data   (write_data[71:36]),
            .value  (words[r][m][71:36])
        );
      end else begin : g_single
        assign words[r][m][71:36] = 36'd0;
      end
    end

    for (genvar m = (r + 1) / 2; m < 8; m++) begin : g_empty
      assign words[r][m] = 72'd0;
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_row_zero
    assign words[0][m] = 72'd0;
  end

  // rows first, then the word within the row
  logic [71:0] column_a [8];

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      column_a[m] = 72'd0;
      for (int r = 1; r <= 16; r++) begin
        if (read_a_row == 5'(r)) begin
          column_a[m] = column_a[m] | words[r][m];
        end
      end
    end
  end

  assign read_a_data = column_a[read_a_word];

endmodule
