module niamey_clamp (
  input  logic clamp_en,
  input  logic in,
  output logic out
);

  logic clamp_n;

  // kit cells, so that synthesis keeps one gate per crossing bit
  INVx1_ASAP7_75t_R u_inv (
    .A(clamp_en),
    .Y(clamp_n)
  );

  AND2x2_ASAP7_75t_R u_and (
    .A(in),
    .B(clamp_n),
    .Y(out)
  );

endmodule
