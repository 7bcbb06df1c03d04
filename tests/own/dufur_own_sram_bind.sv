// ============================================================================
// dufur_own_sram_bind.sv
// Selection monitors bound into the SRAM wrappers
// ============================================================================

bind dufur_sram_1p_256x64 dufur_own_sram_monitor u_own_monitor (
  .a_men      (u_macro.A_MEN),
  .a_bist_men (u_macro.A_BIST_MEN),
  .b_men      (1'b0),
  .b_bist_men (1'b0)
);

bind dufur_sram_2p_256x32 dufur_own_sram_monitor u_own_monitor (
  .a_men      (u_macro.A_MEN),
  .a_bist_men (u_macro.A_BIST_MEN),
  .b_men      (u_macro.B_MEN),
  .b_bist_men (u_macro.B_BIST_MEN)
);

bind dufur_sram_2p_256x16 dufur_own_sram_monitor u_own_monitor (
  .a_men      (u_macro.A_MEN),
  .a_bist_men (u_macro.A_BIST_MEN),
  .b_men      (u_macro.B_MEN),
  .b_bist_men (u_macro.B_BIST_MEN)
);
