// =============================================================================
// pti_capture_in.sv  Debug bus input register and capture buffer control
// =============================================================================
// Release 4.0: the debug input register is clocked through one gate for
// each slice's 128 bits and one for the stage and entry tag. Registers,
// enables and function are those of release 2.1.

module pti_capture_in #(
  parameter int CAPTURE_DEPTH = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             dbg_valid,
  input  logic [3:0]                       dbg_stage,
  input  logic [7:0]                       dbg_entry,
  input  logic [1023:0]                    dbg_data,

  input  logic                             capture_enable,
  input  logic                             capture_clear,

  output logic                             expect_valid,
  output logic                             expect_pending,
  output logic [7:0]                       expect_addr,
  input  logic                             expect_grant,

  output logic [CAPTURE_DEPTH-1:0]         buffer_write,
  output logic [1023:0]                    capture_data,
  output logic                             capture_drop,
  output logic                             stage_error_set,

  output logic                             compare_valid,
  output logic [CAPTURE_DEPTH-1:0]         compare_select,
  output logic [3:0]                       compare_stage,
  output logic [7:0]                       compare_entry
);

  logic                     accept;
  logic                     capture_gate_enable;
  logic                     tag_clk;
  logic                     capture_valid;
  logic [3:0]               capture_stage;
  logic [7:0]               capture_entry;

  logic [CAPTURE_DEPTH-1:0] waiting;
  logic [3:0]               tag_stage [CAPTURE_DEPTH];
  logic [7:0]               tag_entry [CAPTURE_DEPTH];
  logic [CAPTURE_DEPTH-1:0] write_ptr;
  logic [CAPTURE_DEPTH-1:0] retry_ptr;

  logic                     retry;
  logic                     allocate;
  logic                     new_granted;
  logic                     new_waits;
  logic [3:0]               request_stage;
  logic [7:0]               request_entry;

  // ---------------------------------------------------------------------------
  // Debug input register, edge c
  // ---------------------------------------------------------------------------
  // A capture that meets a clear of the enable in the same cycle is ignored.
  assign accept = dbg_valid & capture_enable & ~capture_clear & (dbg_stage < 4'd12);

  // A capture of stage 12 to 15 is ignored as before, and only flagged.
  assign stage_error_set = dbg_valid & capture_enable & ~capture_clear & (dbg_stage > 4'd11);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= accept;
    end
  end

  // One gate for each slice's part, so that each gate can sit by its part
  // of the west strip. A single gate over all 1,036 registers leads them by
  // about 180 ps at the slow corner, which the enable from the port cannot
  // meet at 769 ps.
  assign capture_gate_enable = accept | ~rst_n;

  pti_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (capture_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    capture_stage <= dbg_stage;
    capture_entry <= dbg_entry;
  end

  for (genvar part = 0; part < 8; part++) begin : g_part
    logic         part_clk;
    logic [127:0] part_data;

    pti_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (capture_gate_enable),
      .scan_en   (scan_en),
      .gated_clk (part_clk)
    );

    always_ff @(posedge part_clk) begin
      part_data <= dbg_data[part*128 +: 128];
    end

    assign capture_data[part*128 +: 128] = part_data;
  end

  // ---------------------------------------------------------------------------
  // Expected read request, cycle c
  // ---------------------------------------------------------------------------
  // Waiting entries form a ring from retry_ptr to write_ptr in arrival order,
  // so the oldest retries first and a full ring has write_ptr waiting. With
  // nothing waiting the two pointers are equal, so every grant is for the
  // entry at retry_ptr. Both pointers are one-hot.
  assign retry        = |(waiting & retry_ptr);
  assign allocate     = capture_valid & ~|(waiting & write_ptr);
  assign capture_drop = capture_valid & |(waiting & write_ptr);
  assign new_granted  = capture_valid & ~retry & expect_grant;
  assign new_waits    = allocate & ~new_granted;

  always_comb begin
    request_stage = retry ? 4'd0 : capture_stage;
    request_entry = retry ? 8'd0 : capture_entry;
    for (int i = 0; i < CAPTURE_DEPTH; i++) begin
      request_stage |= {4{retry & retry_ptr[i]}} & tag_stage[i];
      request_entry |= {8{retry & retry_ptr[i]}} & tag_entry[i];
    end
  end

  assign expect_valid = retry | capture_valid;

  // Any waiting entry, not only the one at retry_ptr, so that the macro
  // clock gates take no pointer select
  assign expect_pending = capture_valid | |waiting;

  // Both candidate addresses are summed in parallel with the retry decision,
  // which depends on waiting, so that only the select follows it
  logic [3:0] pointed_stage;
  logic [7:0] pointed_entry;
  logic [7:0] pointed_addr;
  logic [7:0] capture_addr;

  always_comb begin
    pointed_stage = 4'd0;
    pointed_entry = 8'd0;
    for (int i = 0; i < CAPTURE_DEPTH; i++) begin
      pointed_stage |= {4{retry_ptr[i]}} & tag_stage[i];
      pointed_entry |= {8{retry_ptr[i]}} & tag_entry[i];
    end
  end

  assign pointed_addr = pointed_entry + 8'd1 + {4'd0, pointed_stage};
  assign capture_addr = capture_entry + 8'd1 + {4'd0, capture_stage};
  assign expect_addr  = retry ? pointed_addr : capture_addr;

  assign buffer_write = write_ptr & {CAPTURE_DEPTH{allocate}};

  // ---------------------------------------------------------------------------
  // Buffer ring
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting   <= '0;
      write_ptr <= CAPTURE_DEPTH'(1);
      retry_ptr <= CAPTURE_DEPTH'(1);
    end else begin
      waiting <= (waiting & ~(retry_ptr & {CAPTURE_DEPTH{retry & expect_grant}}))
               | (write_ptr & {CAPTURE_DEPTH{new_waits}});
      if (allocate) begin
        write_ptr <= {write_ptr[CAPTURE_DEPTH-2:0], write_ptr[CAPTURE_DEPTH-1]};
      end
      if (expect_grant) begin
        retry_ptr <= {retry_ptr[CAPTURE_DEPTH-2:0], retry_ptr[CAPTURE_DEPTH-1]};
      end
    end
  end

  for (genvar i = 0; i < CAPTURE_DEPTH; i++) begin : g_tag
    always_ff @(posedge clk) begin
      if (buffer_write[i]) begin
        tag_stage[i] <= capture_stage;
        tag_entry[i] <= capture_entry;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Compare tag, edge c+1 of the granted read
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= expect_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (expect_grant) begin
      compare_select <= retry_ptr;
      compare_stage  <= request_stage;
      compare_entry  <= request_entry;
    end
  end

endmodule
