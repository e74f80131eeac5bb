// Black box of the kit's clock gate cell, for the equivalence check only
(* blackbox *)
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
endmodule
