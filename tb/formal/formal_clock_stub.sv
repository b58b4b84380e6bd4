// Placeholder for the SystemVerilog reader, replaced by formal_clock.v
(* blackbox *)
module formal_clock (output logic clk);
endmodule
