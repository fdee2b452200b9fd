rtl/variant/ctc_variant_base.sv
rtl/common/ctc_pkg.sv
rtl/common/ctc_sync.sv
rtl/common/ctc_reset_sync.sv
rtl/common/ctc_clock_gate.sv
rtl/common/ctc_skid.sv
rtl/common/ctc_sram_128x64.sv
rtl/common/ctc_sram_256x64.sv
rtl/slice/ctc_slice_pkg.sv
rtl/slice/ctc_slice_arbiter.sv
rtl/slice/ctc_slice_arrays.sv
rtl/slice/ctc_slice_command.sv
rtl/slice/ctc_slice_fill.sv
rtl/slice/ctc_slice_flush.sv
rtl/slice/ctc_slice_issue.sv
rtl/slice/ctc_slice_lookup.sv
rtl/slice/ctc_slice_miss.sv
rtl/slice/ctc_slice_pending.sv
rtl/slice/ctc_slice_state.sv
rtl/slice/ctc_slice_write_buffer.sv
rtl/slice/ctc_slice_writeback.sv
rtl/slice/ctc_slice.sv
rtl/top/ctc_apb.sv
rtl/top/ctc_regs.sv
rtl/top/ctc_port.sv
rtl/top/ctc_xbar_queue.sv
rtl/top/ctc_xbar_output.sv
rtl/top/ctc_crossbar.sv
rtl/top/ctc_clear_generator.sv
rtl/top/ctc_clear.sv
rtl/top/ctc_top.sv
