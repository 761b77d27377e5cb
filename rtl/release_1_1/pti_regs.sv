// =============================================================================
// pti_regs.sv  Register file and bridge access decoder
// =============================================================================
// Release 1.1: adds the sticky STATUS.STAGE_ERROR flag. The rest is the
// release 1.0 unit.

module pti_regs #(
  parameter int CAPTURE_DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              acc_valid,
  input  logic              acc_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]       acc_addr,
  input  logic [31:0]       acc_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              acc_done,
  output logic [31:0]       acc_rdata,

  output logic              store_load_valid,
  output logic              store_load_mask,
  output logic [2:0]        store_load_slice,
  output logic [7:0]        store_load_addr,
  input  logic              store_load_done,

  output logic              shadow_load_valid,
  output logic              shadow_load_way,
  output logic [7:0]        shadow_load_index,
  input  logic              shadow_load_done,
  output logic              shadow_clear,

  output logic              armed,
  output logic              arm_start,
  output logic              stage_change,
  output logic [3:0]        stage,
  output logic [7:0]        test_base,
  output logic [4:0]        test_count,
  input  logic              inflight,

  output logic              capture_enable,
  output logic              capture_clear,
  output logic              log_clear,
  output logic              counter_clear,

  input  logic [11:0][31:0] check_count,
  input  logic [11:0][31:0] mismatch_count,
  input  logic [31:0]       drops,
  input  logic [31:0]       injected,
  input  logic              capture_overflow,
  input  logic              stage_error_set,
  input  logic              log_overflow,
  input  logic [4:0]        log_count,
  input  logic [15:0][3:0]  log_stage,
  input  logic [15:0][7:0]  log_entry,
  input  logic [15:0][63:0] log_containers
);

  localparam logic [2:0] DEPTH = 3'(CAPTURE_DEPTH);

  logic        trace_window;
  logic        mask_window;
  logic        shadow_window;
  logic        memory_write;
  logic        reg_access;
  logic        reg_write;
  logic        ctrl_write;
  logic        tests_write;
  logic        clear_write;
  logic [3:0]  stage_written;
  logic [4:0]  count_written;
  logic [31:0] control_rdata;
  logic [31:0] counter_rdata;
  logic [31:0] log_rdata;
  logic [3:0]  log_index;
  logic        stage_error;

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------
  assign trace_window  = ~acc_addr[15];
  assign mask_window   = acc_addr[15:12] == 4'h8;
  assign shadow_window = (acc_addr[15:12] == 4'h9) | (acc_addr[15:12] == 4'hA);
  assign memory_write  = acc_write & (trace_window | mask_window | shadow_window);

  // Register accesses, and anything the slave should not have passed, end in
  // the cycle they are seen, so the bridge is never left waiting.
  assign reg_access = acc_valid & ~memory_write;
  assign reg_write  = reg_access & acc_write & (acc_addr[15:8] == 8'hC0);
  assign acc_done   = reg_access | store_load_done | shadow_load_done;

  // ---------------------------------------------------------------------------
  // Memory loads
  // ---------------------------------------------------------------------------
  assign store_load_valid  = acc_valid & memory_write & ~shadow_window;
  assign store_load_mask   = mask_window;
  assign store_load_slice  = acc_addr[6:4];
  assign store_load_addr   = mask_window ? acc_addr[10:3] : acc_addr[14:7];

  assign shadow_load_valid = acc_valid & memory_write & shadow_window;
  assign shadow_load_way   = acc_addr[13];
  assign shadow_load_index = acc_addr[11:4];

  // ---------------------------------------------------------------------------
  // CTRL and TESTS
  // ---------------------------------------------------------------------------
  assign ctrl_write  = reg_write & (acc_addr[7:2] == 6'h00);
  assign tests_write = reg_write & (acc_addr[7:2] == 6'h01);
  assign clear_write = reg_write & (acc_addr[7:2] == 6'h02);

  assign stage_written = (acc_wdata[11:8] > 4'd11) ? 4'd11 : acc_wdata[11:8];
  assign count_written = (acc_wdata[20:16] == 5'd0)  ? 5'd1
                       : (acc_wdata[20:16] > 5'd19)  ? 5'd19
                       : acc_wdata[20:16];

  // The stage moves only while disarmed with nothing in flight
  assign arm_start    = ctrl_write & acc_wdata[0] & ~armed;
  assign stage_change = ctrl_write & ~armed & ~inflight & (stage_written != stage);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      stage <= 4'd0;
    end else if (ctrl_write) begin
      armed <= acc_wdata[0];
      if (stage_change) begin
        stage <= stage_written;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_base  <= 8'd0;
      test_count <= 5'd1;
    end else if (tests_write) begin
      test_base  <= acc_wdata[7:0];
      test_count <= count_written;
    end
  end

  // ---------------------------------------------------------------------------
  // CLEAR strobes and capture enable
  // ---------------------------------------------------------------------------
  assign capture_clear = clear_write & acc_wdata[0];
  assign log_clear     = clear_write & acc_wdata[1];
  assign counter_clear = clear_write & acc_wdata[2];
  assign shadow_clear  = clear_write & acc_wdata[3];

  always_ff @(posedge clk) begin
    if (!rst_n || capture_clear) begin
      capture_enable <= 1'b0;
    end else if (arm_start) begin
      capture_enable <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage error flag
  // ---------------------------------------------------------------------------
  // Set by a capture of stage 12 to 15, cleared with the counters. A clear in
  // the cycle of a setting capture wins.
  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      stage_error <= 1'b0;
    end else if (stage_error_set) begin
      stage_error <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_comb begin
    case (acc_addr[4:2])
      3'd0:    control_rdata = {20'd0, stage, 7'd0, armed};
      3'd1:    control_rdata = {11'd0, test_count, 8'd0, test_base};
      3'd3:    control_rdata = {13'd0, DEPTH, 3'd0, log_count, 2'd0, stage_error, inflight,
                                log_overflow, capture_overflow, capture_enable, armed};
      3'd4:    control_rdata = drops;
      3'd5:    control_rdata = injected;
      default: control_rdata = 32'd0;
    endcase
  end

  always_comb begin
    if (acc_addr[6:3] > 4'd11) begin
      counter_rdata = 32'd0;
    end else if (acc_addr[2]) begin
      counter_rdata = mismatch_count[acc_addr[6:3]];
    end else begin
      counter_rdata = check_count[acc_addr[6:3]];
    end
  end

  // Log entries beyond LOG_COUNT read as zero
  assign log_index = acc_addr[8:5];

  always_comb begin
    log_rdata = 32'd0;
    if ({1'b0, log_index} < log_count) begin
      case (acc_addr[4:2])
        3'd0:    log_rdata = {1'b1, 19'd0, log_stage[log_index], log_entry[log_index]};
        3'd1:    log_rdata = log_containers[log_index][31:0];
        3'd2:    log_rdata = log_containers[log_index][63:32];
        default: log_rdata = 32'd0;
      endcase
    end
  end

  always_comb begin
    case (acc_addr[15:8])
      8'hC0:        acc_rdata = (acc_addr[7:5] == 3'd0) ? control_rdata : 32'd0;
      8'hC1:        acc_rdata = (acc_addr[7] == 1'b0) ? counter_rdata : 32'd0;
      8'hC2, 8'hC3: acc_rdata = log_rdata;
      default:      acc_rdata = 32'd0;
    endcase
  end

endmodule
