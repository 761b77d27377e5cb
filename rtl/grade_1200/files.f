rtl/pti_clock_gate.sv
rtl/pti_sync.sv
rtl/pti_reset_sync.sv
rtl/pti_sram_256x128.sv
rtl/pti_sram_256x64.sv
rtl/pti_ahb_slave.sv
rtl/pti_bridge_fab.sv
rtl/pti_bridge_pipe.sv
rtl/grade_1200/pti_shadow.sv
rtl/pti_inject_sched.sv
rtl/pti_store_ctrl.sv
rtl/pti_trace_slice.sv
rtl/pti_inject_out.sv
rtl/grade_1200/pti_capture_in.sv
rtl/pti_check.sv
rtl/release_1_1/pti_regs.sv
rtl/release_1_1/pti_top.sv
