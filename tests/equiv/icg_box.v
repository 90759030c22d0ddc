// Clock gate cell box

(* blackbox *)
module ICGx2_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
endmodule
