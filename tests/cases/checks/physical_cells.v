// Physical-only cells for cell-level simulation

// The bond pad has no logic, only its pin, which the pad ring ties to the pad cell's.
module bondpad_70x70 (
  inout pad
);
endmodule
