// ============================================================================
// bondpad_70x70.v
// Behavioural view of the bond pad, a bare metal plate
// ============================================================================

module bondpad_70x70 (
  input wire pad
);

endmodule
