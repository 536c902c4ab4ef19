// Named net driven by one kit buffer, kept through synthesis for metal-only changes.
module ddf_keep (
  input  logic in,
  (* keep *) output logic out
);

  (* keep, dont_touch = "true" *)
  BUFx2_ASAP7_75t_R u_keep (
    .A (in),
    .Y (out)
  );

endmodule
