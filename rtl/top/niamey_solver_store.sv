module niamey_solver_store (
    input  logic        clk,
    input  logic [6:0]  read_a_word,
    input  logic [6:0]  read_b_word,
    output logic [71:0] read_a_data,
    output logic [71:0] read_b_data,
    input  logic [6:0]  write_word,
    input  logic [1:0]  write_enable,
    input  logic [71:0] write_data
);

  localparam int WORDS = 72;

  // the last word of an odd row has no upper entry
  function automatic logic has_upper(input int word);
    int base;
    logic result;
    base = 0;
    result = 1'b1;
    for (int row = 1; row <= 16; row++) begin
      if (row % 2 == 1 && word == base + (row - 1) / 2) begin
        result = 1'b0;
      end
      base = base + (row + 1) / 2;
    end
    return result;
  endfunction

  logic [71:0] words [WORDS];

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic [35:0] lower;

    always_ff @(posedge clk) begin
      if (write_enable[0] && write_word == 7'(w)) begin
        lower <= write_data[35:0];
      end
    end

    if (has_upper(w)) begin : g_upper
      logic [35:0] upper;

      always_ff @(posedge clk) begin
        if (write_enable[1] && write_word == 7'(w)) begin
          upper <= write_data[71:36];
        end
      end

      assign words[w] = {upper, lower};
    end else begin : g_single
      assign words[w] = {36'd0, lower};
    end
  end

  assign read_a_data = (read_a_word < 7'(WORDS)) ? words[read_a_word] : 72'd0;
  assign read_b_data = (read_b_word < 7'(WORDS)) ? words[read_b_word] : 72'd0;

endmodule
