rtl/gsch_arrival_fifo.v
rtl/gsch_axil_regs.v
rtl/gsch_clock_divider.v
rtl/gsch_clock_gate.v
rtl/gsch_engine.v
rtl/gsch_engine_banks.v
rtl/gsch_engine_grant.v
rtl/gsch_engine_input.v
rtl/gsch_engine_list.v
rtl/gsch_engine_refill.v
rtl/gsch_engine_slice_port.v
rtl/gsch_engine_wbuf.v
rtl/gsch_grant_fifo.v
rtl/gsch_ram256x128.v
rtl/gsch_rf128x64.v
rtl/gsch_rf64x64.v
rtl/gsch_slice.v
rtl/gsch_slice_flop_level.v
rtl/gsch_slice_leaf.v
rtl/gsch_slice_macro_level.v
rtl/gsch_sync.v
rtl/gsch_top.v
tb/macros/BUFx4_ASAP7_75t_R.v
tb/macros/ICGx1_ASAP7_75t_R.v
tb/macros/fakeram_256x128.v
tb/macros/fakeregfile_128x64.v
tb/macros/fakeregfile_64x64.v
model/gsch_model.sv
tb/gsch_tb.sv
