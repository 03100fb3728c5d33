// Deliberately bad case for the floorplan check: a few cells of a small outline
module tcu (core_clk, dbg_clk, scan_in, scan_out, ret_record);
  input core_clk;
  input dbg_clk;
  input [23:0] scan_in;
  output [23:0] scan_out;
  input [383:0] ret_record;
  fakeram_256x64 \u_trace_buffer/g_bank[0].g_slice[0].u_sram/u_macro  ();
  fakeram_256x64 \u_trace_buffer/g_bank[1].g_slice[0].u_sram/u_macro  ();
  SDFHx1_ASAP7_75t_R \core_flop$_DFF_P_  ();
  SDFHx1_ASAP7_75t_R \debug_flop$_DFF_P_  ();
  DFFHQNx1_ASAP7_75t_R \plain_flop$_DFF_P_  ();
  BUFx2_ASAP7_75t_R near_macro ();
endmodule
