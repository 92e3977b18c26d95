module niamey_clamp (
  input  logic clamp_n,
  input  logic in,
  output logic out
);

  // a kit cell, so that synthesis keeps one gate per crossing bit
  AND2x2_ASAP7_75t_R u_and (
    .A(in),
    .B(clamp_n),
    .Y(out)
  );

endmodule
