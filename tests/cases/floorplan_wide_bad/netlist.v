// Deliberately bad case for the floorplan check of the derivative wide: its eight macros in place,
// and a buffer inside the keep-out above bank 5
module tcu ();
  fakeram7_256x256 \u_trace_buffer/g_bank[0].u_sram/u_macro  ();
  fakeram7_256x256 \u_trace_buffer/g_bank[1].u_sram/u_macro  ();
  fakeram7_256x256 \u_trace_buffer/g_bank[2].u_sram/u_macro  ();
  fakeram7_256x256 \u_trace_buffer/g_bank[3].u_sram/u_macro  ();
  fakeram7_256x256 \u_trace_buffer/g_bank[4].u_sram/u_macro  ();
  fakeram7_256x256 \u_trace_buffer/g_bank[5].u_sram/u_macro  ();
  fakeram7_256x256 \u_trace_buffer/g_bank[6].u_sram/u_macro  ();
  fakeram7_256x256 \u_trace_buffer/g_bank[7].u_sram/u_macro  ();
  BUFx2_ASAP7_75t_R near_macro ();
endmodule
