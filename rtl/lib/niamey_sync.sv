module niamey_sync #(
  parameter bit ASYNC_RESET = 1'b0,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [1:0] stages;

  generate
    if (ASYNC_RESET) begin : g_async
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stages <= {2{RESET_VALUE}};
        end else begin
          stages <= {stages[0], d};
        end
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        stages <= {stages[0], d};
      end
    end
  endgenerate

  assign q = stages[1];

endmodule
