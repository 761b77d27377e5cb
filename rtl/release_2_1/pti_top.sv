// =============================================================================
// pti_top.sv  Packet-trace replay injector, top level
// =============================================================================
// Release 2.1: carries the macro clock gate enables from the store control
// to the slices and the check. Release 1.1 carries stage_error_set from the
// capture unit to the register file. The rest is the release 1.0 top level.

module pti_top #(
  parameter int CAPTURE_DEPTH = 4
) (
  input  logic          pipe_clk,
  input  logic          pipe_rst_n,
  input  logic          fab_clk,
  input  logic          fab_rst_n,

  input  logic          ann_valid,

  input  logic          dbg_valid,
  input  logic [3:0]    dbg_stage,
  input  logic [7:0]    dbg_entry,
  input  logic [1023:0] dbg_data,

  output logic          inj_valid,
  output logic [7:0]    inj_entry,
  output logic [3:0]    inj_stage,
  output logic [1023:0] inj_data,

  input  logic          shk_valid,
  input  logic [95:0]   shk_key,
  output logic          shr_valid,
  output logic          shr_hit,
  output logic [31:0]   shr_action,

  input  logic          ahb_hsel,
  input  logic [15:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  input  logic          scan_en,
  input  logic          scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic pipe_rst;
  logic fab_rst;

  pti_reset_sync u_pipe_reset (
    .clk       (pipe_clk),
    .rst_n_in  (pipe_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (pipe_rst)
  );

  pti_reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (fab_rst)
  );

  // Chains are stitched and gated with scan_mode in the layout
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // AHB slave and bridge
  // ---------------------------------------------------------------------------
  logic           xfer_start;
  logic           xfer_write;
  logic [15:0]    xfer_addr;
  logic [127:0]   xfer_wdata;
  logic           xfer_done;
  logic           xfer_error;
  logic [31:0]    xfer_rdata;
  logic           pipe_ready;

  logic           req;
  logic           req_write;
  logic [15:0]    req_addr;
  logic [127:0]   req_wdata;
  logic           ack;
  logic [31:0]    ack_rdata;

  logic           acc_valid;
  logic           acc_write;
  logic [15:0]    acc_addr;
  logic [127:0]   acc_wdata;
  logic           acc_done;
  logic [31:0]    acc_rdata;

  pti_ahb_slave u_ahb (
    .fab_clk       (fab_clk),
    .rst_n         (fab_rst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .xfer_start    (xfer_start),
    .xfer_write    (xfer_write),
    .xfer_addr     (xfer_addr),
    .xfer_wdata    (xfer_wdata),
    .xfer_done     (xfer_done),
    .xfer_error    (xfer_error),
    .xfer_rdata    (xfer_rdata)
  );

  pti_bridge_fab u_bridge_fab (
    .fab_clk    (fab_clk),
    .rst_n      (fab_rst),
    .xfer_start (xfer_start),
    .xfer_write (xfer_write),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_done  (xfer_done),
    .xfer_error (xfer_error),
    .xfer_rdata (xfer_rdata),
    .pipe_ready_async (pipe_ready),
    .req        (req),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .ack_rdata  (ack_rdata)
  );

  pti_bridge_pipe u_bridge_pipe (
    .pipe_clk  (pipe_clk),
    .rst_n     (pipe_rst),
    .req       (req),
    .req_write (req_write),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .ack       (ack),
    .ack_rdata (ack_rdata),
    .ready     (pipe_ready),
    .acc_valid (acc_valid),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_done  (acc_done),
    .acc_rdata (acc_rdata)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic              store_load_valid;
  logic              store_load_mask;
  logic [2:0]        store_load_slice;
  logic [7:0]        store_load_addr;
  logic              store_load_done;
  logic              shadow_load_valid;
  logic              shadow_load_way;
  logic [7:0]        shadow_load_index;
  logic              shadow_load_done;
  logic              shadow_clear;
  logic              armed;
  logic              arm_start;
  logic              stage_change;
  logic [7:0]        test_base;
  logic [4:0]        test_count;
  logic              inflight;
  logic              capture_enable;
  logic              capture_clear;
  logic              log_clear;
  logic              counter_clear;
  logic [11:0][31:0] check_count;
  logic [11:0][31:0] mismatch_count;
  logic [31:0]       drops;
  logic [31:0]       injected;
  logic              capture_overflow;
  logic              stage_error_set;
  logic              log_overflow;
  logic [4:0]        log_count;
  logic [15:0][3:0]  log_stage;
  logic [15:0][7:0]  log_entry;
  logic [15:0][63:0] log_containers;

  pti_regs #(
    .CAPTURE_DEPTH (CAPTURE_DEPTH)
  ) u_regs (
    .clk               (pipe_clk),
    .rst_n             (pipe_rst),
    .acc_valid         (acc_valid),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata[31:0]),
    .acc_done          (acc_done),
    .acc_rdata         (acc_rdata),
    .store_load_valid  (store_load_valid),
    .store_load_mask   (store_load_mask),
    .store_load_slice  (store_load_slice),
    .store_load_addr   (store_load_addr),
    .store_load_done   (store_load_done),
    .shadow_load_valid (shadow_load_valid),
    .shadow_load_way   (shadow_load_way),
    .shadow_load_index (shadow_load_index),
    .shadow_load_done  (shadow_load_done),
    .shadow_clear      (shadow_clear),
    .armed             (armed),
    .arm_start         (arm_start),
    .stage_change      (stage_change),
    .stage             (inj_stage),
    .test_base         (test_base),
    .test_count        (test_count),
    .inflight          (inflight),
    .capture_enable    (capture_enable),
    .capture_clear     (capture_clear),
    .log_clear         (log_clear),
    .counter_clear     (counter_clear),
    .check_count       (check_count),
    .mismatch_count    (mismatch_count),
    .drops             (drops),
    .injected          (injected),
    .capture_overflow  (capture_overflow),
    .stage_error_set   (stage_error_set),
    .log_overflow      (log_overflow),
    .log_count         (log_count),
    .log_stage         (log_stage),
    .log_entry         (log_entry),
    .log_containers    (log_containers)
  );

  // ---------------------------------------------------------------------------
  // Shadow table
  // ---------------------------------------------------------------------------
  pti_shadow u_shadow (
    .clk         (pipe_clk),
    .rst_n       (pipe_rst),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .shk_valid   (shk_valid),
    .shk_key     (shk_key),
    .shr_valid   (shr_valid),
    .shr_hit     (shr_hit),
    .shr_action  (shr_action),
    .load_valid  (shadow_load_valid),
    .load_way    (shadow_load_way),
    .load_index  (shadow_load_index),
    .load_data   (acc_wdata),
    .load_done   (shadow_load_done),
    .clear_valid (shadow_clear)
  );

  // ---------------------------------------------------------------------------
  // Inject path
  // ---------------------------------------------------------------------------
  logic          inject_valid;
  logic [7:0]    inject_entry;
  logic          expect_valid;
  logic          expect_pending;
  logic          trace_clock_enable;
  logic          mask_clock_enable;
  logic [7:0]    expect_addr;
  logic          expect_grant;
  logic [7:0]    trace_ce;
  logic          mask_ce;
  logic          mem_we;
  logic [7:0]    mem_addr;
  logic          read_valid;
  logic [7:0]    read_entry;
  logic [1023:0] read_data;
  logic          inject_done;

  pti_inject_sched u_sched (
    .clk          (pipe_clk),
    .rst_n        (pipe_rst),
    .ann_valid    (ann_valid),
    .armed        (armed),
    .arm_start    (arm_start),
    .stage_change (stage_change),
    .test_base    (test_base),
    .test_count   (test_count),
    .inject_valid (inject_valid),
    .inject_entry (inject_entry),
    .inflight     (inflight)
  );

  pti_store_ctrl u_store (
    .clk          (pipe_clk),
    .rst_n        (pipe_rst),
    .inject_valid (inject_valid),
    .inject_entry (inject_entry),
    .expect_valid (expect_valid),
    .expect_pending (expect_pending),
    .expect_addr  (expect_addr),
    .expect_grant (expect_grant),
    .load_valid   (store_load_valid),
    .load_mask    (store_load_mask),
    .load_slice   (store_load_slice),
    .load_addr    (store_load_addr),
    .load_done    (store_load_done),
    .trace_ce     (trace_ce),
    .mask_ce      (mask_ce),
    .mem_we       (mem_we),
    .trace_clock_enable (trace_clock_enable),
    .mask_clock_enable  (mask_clock_enable),
    .mem_addr     (mem_addr),
    .read_valid   (read_valid),
    .read_entry   (read_entry)
  );

  pti_inject_out u_inject_out (
    .clk         (pipe_clk),
    .rst_n       (pipe_rst),
    .scan_en     (scan_en),
    .read_valid  (read_valid),
    .read_entry  (read_entry),
    .read_data   (read_data),
    .inject_done (inject_done),
    .inj_valid   (inj_valid),
    .inj_entry   (inj_entry),
    .inj_data    (inj_data)
  );

  // ---------------------------------------------------------------------------
  // Capture path
  // ---------------------------------------------------------------------------
  logic [CAPTURE_DEPTH-1:0] buffer_write;
  logic [1023:0]            capture_data;
  logic                     capture_drop;
  logic                     compare_valid;
  logic [CAPTURE_DEPTH-1:0] compare_select;
  logic [3:0]               compare_stage;
  logic [7:0]               compare_entry;
  logic [63:0]              container_diff;

  pti_capture_in #(
    .CAPTURE_DEPTH (CAPTURE_DEPTH)
  ) u_capture (
    .clk            (pipe_clk),
    .rst_n          (pipe_rst),
    .scan_en        (scan_en),
    .dbg_valid      (dbg_valid),
    .dbg_stage      (dbg_stage),
    .dbg_entry      (dbg_entry),
    .dbg_data       (dbg_data),
    .capture_enable (capture_enable),
    .capture_clear  (capture_clear),
    .expect_valid   (expect_valid),
    .expect_pending (expect_pending),
    .expect_addr    (expect_addr),
    .expect_grant   (expect_grant),
    .buffer_write   (buffer_write),
    .capture_data   (capture_data),
    .capture_drop   (capture_drop),
    .stage_error_set (stage_error_set),
    .compare_valid  (compare_valid),
    .compare_select (compare_select),
    .compare_stage  (compare_stage),
    .compare_entry  (compare_entry)
  );

  // ---------------------------------------------------------------------------
  // Trace slices, T0 to T7
  // ---------------------------------------------------------------------------
  pti_trace_slice #(
    .CAPTURE_DEPTH  (CAPTURE_DEPTH)
  ) u_slice_0 (
    .clk            (pipe_clk),
    .rst_n          (pipe_rst),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .mem_clock_enable (trace_clock_enable),
    .mem_ce         (trace_ce[0]),
    .mem_we         (mem_we),
    .mem_addr       (mem_addr),
    .mem_wdata      (acc_wdata),
    .read_valid     (read_valid),
    .read_data      (read_data[127:0]),
    .buffer_write   (buffer_write),
    .capture_data   (capture_data[127:0]),
    .compare_valid  (compare_valid),
    .compare_select (compare_select),
    .mismatch       (container_diff[7:0])
  );

  pti_trace_slice #(
    .CAPTURE_DEPTH  (CAPTURE_DEPTH)
  ) u_slice_1 (
    .clk            (pipe_clk),
    .rst_n          (pipe_rst),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .mem_clock_enable (trace_clock_enable),
    .mem_ce         (trace_ce[1]),
    .mem_we         (mem_we),
    .mem_addr       (mem_addr),
    .mem_wdata      (acc_wdata),
    .read_valid     (read_valid),
    .read_data      (read_data[255:128]),
    .buffer_write   (buffer_write),
    .capture_data   (capture_data[255:128]),
    .compare_valid  (compare_valid),
    .compare_select (compare_select),
    .mismatch       (container_diff[15:8])
  );

  pti_trace_slice #(
    .CAPTURE_DEPTH  (CAPTURE_DEPTH)
  ) u_slice_2 (
    .clk            (pipe_clk),
    .rst_n          (pipe_rst),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .mem_clock_enable (trace_clock_enable),
    .mem_ce         (trace_ce[2]),
    .mem_we         (mem_we),
    .mem_addr       (mem_addr),
    .mem_wdata      (acc_wdata),
    .read_valid     (read_valid),
    .read_data      (read_data[383:256]),
    .buffer_write   (buffer_write),
    .capture_data   (capture_data[383:256]),
    .compare_valid  (compare_valid),
    .compare_select (compare_select),
    .mismatch       (container_diff[23:16])
  );

  pti_trace_slice #(
    .CAPTURE_DEPTH  (CAPTURE_DEPTH)
  ) u_slice_3 (
    .clk            (pipe_clk),
    .rst_n          (pipe_rst),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .mem_clock_enable (trace_clock_enable),
    .mem_ce         (trace_ce[3]),
    .mem_we         (mem_we),
    .mem_addr       (mem_addr),
    .mem_wdata      (acc_wdata),
    .read_valid     (read_valid),
    .read_data      (read_data[511:384]),
    .buffer_write   (buffer_write),
    .capture_data   (capture_data[511:384]),
    .compare_valid  (compare_valid),
    .compare_select (compare_select),
    .mismatch       (container_diff[31:24])
  );

  pti_trace_slice #(
    .CAPTURE_DEPTH  (CAPTURE_DEPTH)
  ) u_slice_4 (
    .clk            (pipe_clk),
    .rst_n          (pipe_rst),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .mem_clock_enable (trace_clock_enable),
    .mem_ce         (trace_ce[4]),
    .mem_we         (mem_we),
    .mem_addr       (mem_addr),
    .mem_wdata      (acc_wdata),
    .read_valid     (read_valid),
    .read_data      (read_data[639:512]),
    .buffer_write   (buffer_write),
    .capture_data   (capture_data[639:512]),
    .compare_valid  (compare_valid),
    .compare_select (compare_select),
    .mismatch       (container_diff[39:32])
  );

  pti_trace_slice #(
    .CAPTURE_DEPTH  (CAPTURE_DEPTH)
  ) u_slice_5 (
    .clk            (pipe_clk),
    .rst_n          (pipe_rst),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .mem_clock_enable (trace_clock_enable),
    .mem_ce         (trace_ce[5]),
    .mem_we         (mem_we),
    .mem_addr       (mem_addr),
    .mem_wdata      (acc_wdata),
    .read_valid     (read_valid),
    .read_data      (read_data[767:640]),
    .buffer_write   (buffer_write),
    .capture_data   (capture_data[767:640]),
    .compare_valid  (compare_valid),
    .compare_select (compare_select),
    .mismatch       (container_diff[47:40])
  );

  pti_trace_slice #(
    .CAPTURE_DEPTH  (CAPTURE_DEPTH)
  ) u_slice_6 (
    .clk            (pipe_clk),
    .rst_n          (pipe_rst),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .mem_clock_enable (trace_clock_enable),
    .mem_ce         (trace_ce[6]),
    .mem_we         (mem_we),
    .mem_addr       (mem_addr),
    .mem_wdata      (acc_wdata),
    .read_valid     (read_valid),
    .read_data      (read_data[895:768]),
    .buffer_write   (buffer_write),
    .capture_data   (capture_data[895:768]),
    .compare_valid  (compare_valid),
    .compare_select (compare_select),
    .mismatch       (container_diff[55:48])
  );

  pti_trace_slice #(
    .CAPTURE_DEPTH  (CAPTURE_DEPTH)
  ) u_slice_7 (
    .clk            (pipe_clk),
    .rst_n          (pipe_rst),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .mem_clock_enable (trace_clock_enable),
    .mem_ce         (trace_ce[7]),
    .mem_we         (mem_we),
    .mem_addr       (mem_addr),
    .mem_wdata      (acc_wdata),
    .read_valid     (read_valid),
    .read_data      (read_data[1023:896]),
    .buffer_write   (buffer_write),
    .capture_data   (capture_data[1023:896]),
    .compare_valid  (compare_valid),
    .compare_select (compare_select),
    .mismatch       (container_diff[63:56])
  );

  // ---------------------------------------------------------------------------
  // Check and log
  // ---------------------------------------------------------------------------
  pti_check u_check (
    .clk              (pipe_clk),
    .rst_n            (pipe_rst),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .mask_clock_enable (mask_clock_enable),
    .mask_ce          (mask_ce),
    .mem_we           (mem_we),
    .mem_addr         (mem_addr),
    .mask_wdata       (acc_wdata[63:0]),
    .compare_valid    (compare_valid),
    .compare_stage    (compare_stage),
    .compare_entry    (compare_entry),
    .container_diff   (container_diff),
    .capture_drop     (capture_drop),
    .inject_done      (inject_done),
    .log_clear        (log_clear),
    .counter_clear    (counter_clear),
    .check_count      (check_count),
    .mismatch_count   (mismatch_count),
    .drops            (drops),
    .injected         (injected),
    .capture_overflow (capture_overflow),
    .log_overflow     (log_overflow),
    .log_count        (log_count),
    .log_stage        (log_stage),
    .log_entry        (log_entry),
    .log_containers   (log_containers)
  );

endmodule
