module niamey_solver_multiply #(
    parameter int A_WIDTH = 18,
    parameter int B_WIDTH = 18,
    parameter int PARTS = 2,
    parameter bit SUM = 1
) (
    input  logic                                     clk,
    input  logic signed [A_WIDTH-1:0]                a,
    input  logic signed [B_WIDTH-1:0]                b,
    output logic        [PARTS-1:0][A_WIDTH+B_WIDTH-1:0] terms,
    output logic signed [A_WIDTH+B_WIDTH-1:0]        product
);

  localparam int PART = (B_WIDTH + PARTS - 1) / PARTS;
  localparam int TOP = B_WIDTH - (PARTS - 1) * PART;
  localparam int WIDTH = A_WIDTH + B_WIDTH;

  // Both stages hold the complement, so the flops' inverted outputs feed the adder and the port directly.
  logic [A_WIDTH+PART:0]  part_n [PARTS-1];
  logic [A_WIDTH+TOP-1:0] high_part_n;

  // the partial products of b's unsigned low parts and signed top part in the first stage
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS - 1; p++) begin
      part_n[p] <= ~(a * $signed({1'b0, b[p*PART +: PART]}));
    end
    high_part_n <= ~(a * $signed(b[B_WIDTH-1 -: TOP]));
  end

  // each at its weight
  always_comb begin
    for (int p = 0; p < PARTS - 1; p++) begin
      terms[p] = WIDTH'($signed(~part_n[p])) <<< (p * PART);
    end
    terms[PARTS-1] = WIDTH'($signed(~high_part_n)) <<< ((PARTS - 1) * PART);
  end

  // Without SUM the user adds the terms in its own stage, together with other products.
  if (SUM) begin : g_sum
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] product_n;

    always_comb begin
      sum = '0;
      for (int p = 0; p < PARTS; p++) begin
        sum = sum + terms[p];
      end
    end

    always_ff @(posedge clk) begin
      product_n <= ~sum;
    end

    assign product = ~product_n;
  end else begin : g_terms
    assign product = '0;
  end

endmodule
