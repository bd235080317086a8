// SRAM macros of the four-antenna netlist, unconnected
module spex ();
  fakeram7_2048x39 \g_ring[0].u_ring_channel.u_sram.g_2048x39.u_macro  ();
  fakeram7_2048x39 \g_ring[1].u_ring_channel.u_sram.g_2048x39.u_macro  ();
  fakeram7_2048x39 \g_ring[2].u_ring_channel.u_sram.g_2048x39.u_macro  ();
  fakeram7_2048x39 \g_ring[3].u_ring_channel.u_sram.g_2048x39.u_macro  ();
  fakeram7_128x64 \u_descriptor_table.u_sram.g_128x64.u_macro  ();
  fakeram_256x64 \u_queue_prach.u_low.g_256x64.u_macro  ();
  fakeram_256x64 \u_queue_prach.u_high.g_256x64.u_macro  ();
  fakeram_256x64 \u_queue_srs.u_low.g_256x64.u_macro  ();
  fakeram_256x64 \u_queue_srs.u_high.g_256x64.u_macro  ();
  fakeram_256x64 \u_queue_pusch.u_low.g_256x64.u_macro  ();
  fakeram_256x64 \u_queue_pusch.u_high.g_256x64.u_macro  ();
endmodule
