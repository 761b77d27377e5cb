rtl/pti_clock_gate.sv
rtl/pti_sync.sv
rtl/pti_reset_sync.sv
rtl/release_2_1/pti_sram_256x128.sv
rtl/release_2_1/pti_sram_256x64.sv
rtl/pti_ahb_slave.sv
rtl/pti_bridge_fab.sv
rtl/pti_bridge_pipe.sv
rtl/release_2_1/pti_shadow.sv
rtl/pti_inject_sched.sv
rtl/release_2_1/pti_store_ctrl.sv
rtl/release_2_1/pti_trace_slice.sv
rtl/pti_inject_out.sv
rtl/release_4_0/pti_capture_in.sv
rtl/release_2_1/pti_check.sv
rtl/release_1_1/pti_regs.sv
rtl/release_2_1/pti_top.sv
