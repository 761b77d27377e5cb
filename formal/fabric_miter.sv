// =============================================================================
// fabric_miter.sv  AHB slave and bridge fabric side against a mutant
// =============================================================================

// The AHB slave reaches the block's ports only through the ahb_ outputs and
// through the bridge, whose fabric side is included here. The bridge payload
// is compared on the bits that the pipe side can use (pti_formal_pkg), and
// payload_miter proves that the other bits never reach a pipe-side output.
// Both copies power up in the same state and see the same inputs.

module fabric_miter
  import pti_formal_pkg::*;
#(
  parameter int RESET_CYCLES = 1,
  parameter bit INVARIANTS   = 1,
  parameter bit SLAVE_PORTS  = 0,
  parameter bit FULL_PAYLOAD = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  input  logic         pipe_ready_async,
  input  logic         ack,
  input  logic [31:0]  ack_rdata
);

  logic         ahb_hreadyout [2];
  logic         ahb_hresp     [2];
  logic [31:0]  ahb_hrdata    [2];
  logic         xfer_start    [2];
  logic         xfer_write    [2];
  logic [15:0]  xfer_addr     [2];
  logic [127:0] xfer_wdata    [2];
  logic         xfer_done     [2];
  logic         xfer_error    [2];
  logic [31:0]  xfer_rdata    [2];
  logic         req           [2];
  logic         req_write     [2];
  logic [15:0]  req_addr      [2];
  logic [127:0] req_wdata     [2];

  // ---------------------------------------------------------------------------
  // Reference copy
  // ---------------------------------------------------------------------------
  pti_ahb_slave u_reference_ahb (
    .fab_clk       (clk),
    .rst_n         (rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout[0]),
    .ahb_hresp     (ahb_hresp[0]),
    .ahb_hrdata    (ahb_hrdata[0]),
    .xfer_start    (xfer_start[0]),
    .xfer_write    (xfer_write[0]),
    .xfer_addr     (xfer_addr[0]),
    .xfer_wdata    (xfer_wdata[0]),
    .xfer_done     (xfer_done[0]),
    .xfer_error    (xfer_error[0]),
    .xfer_rdata    (xfer_rdata[0])
  );

  pti_bridge_fab u_reference_bridge (
    .fab_clk          (clk),
    .rst_n            (rst_n),
    .xfer_start       (xfer_start[0]),
    .xfer_write       (xfer_write[0]),
    .xfer_addr        (xfer_addr[0]),
    .xfer_wdata       (xfer_wdata[0]),
    .xfer_done        (xfer_done[0]),
    .xfer_error       (xfer_error[0]),
    .xfer_rdata       (xfer_rdata[0]),
    .pipe_ready_async (pipe_ready_async),
    .req              (req[0]),
    .req_write        (req_write[0]),
    .req_addr         (req_addr[0]),
    .req_wdata        (req_wdata[0]),
    .ack              (ack),
    .ack_rdata        (ack_rdata)
  );

  // ---------------------------------------------------------------------------
  // Mutated copy
  // ---------------------------------------------------------------------------
  pti_ahb_slave_mutant u_mutant_ahb (
    .fab_clk       (clk),
    .rst_n         (rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout[1]),
    .ahb_hresp     (ahb_hresp[1]),
    .ahb_hrdata    (ahb_hrdata[1]),
    .xfer_start    (xfer_start[1]),
    .xfer_write    (xfer_write[1]),
    .xfer_addr     (xfer_addr[1]),
    .xfer_wdata    (xfer_wdata[1]),
    .xfer_done     (xfer_done[1]),
    .xfer_error    (xfer_error[1]),
    .xfer_rdata    (xfer_rdata[1])
  );

  pti_bridge_fab u_mutant_bridge (
    .fab_clk          (clk),
    .rst_n            (rst_n),
    .xfer_start       (xfer_start[1]),
    .xfer_write       (xfer_write[1]),
    .xfer_addr        (xfer_addr[1]),
    .xfer_wdata       (xfer_wdata[1]),
    .xfer_done        (xfer_done[1]),
    .xfer_error       (xfer_error[1]),
    .xfer_rdata       (xfer_rdata[1]),
    .pipe_ready_async (pipe_ready_async),
    .req              (req[1]),
    .req_write        (req_write[1]),
    .req_addr         (req_addr[1]),
    .req_wdata        (req_wdata[1]),
    .ack              (ack),
    .ack_rdata        (ack_rdata)
  );

  // ---------------------------------------------------------------------------
  // Reset and power-up
  // ---------------------------------------------------------------------------
  logic [3:0] cycle = 4'd0;

  always_ff @(posedge clk) begin
    if (cycle != 4'd15) begin
      cycle <= cycle + 4'd1;
    end
  end

  always_comb begin
    if (cycle < 4'(RESET_CYCLES)) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (cycle == 4'd0) begin
      assume (u_reference_ahb.buffer_valid   == u_mutant_ahb.buffer_valid);
      assume (u_reference_ahb.store_pending  == u_mutant_ahb.store_pending);
      assume (u_reference_ahb.buffer_row     == u_mutant_ahb.buffer_row);
      assume (u_reference_ahb.store_word     == u_mutant_ahb.store_word);
      assume (u_reference_ahb.buffer_word    == u_mutant_ahb.buffer_word);
      assume (u_reference_ahb.state          == u_mutant_ahb.state);
      assume (u_reference_ahb.access_word    == u_mutant_ahb.access_word);
      assume (u_reference_ahb.reset_error_1  == u_mutant_ahb.reset_error_1);
      assume (u_reference_ahb.reset_error_2  == u_mutant_ahb.reset_error_2);
      assume (xfer_write[0]                  == xfer_write[1]);
      assume (xfer_addr[0]                   == xfer_addr[1]);
      assume (u_reference_bridge.u_pipe_ready_sync.meta == u_mutant_bridge.u_pipe_ready_sync.meta);
      assume (u_reference_bridge.u_pipe_ready_sync.q    == u_mutant_bridge.u_pipe_ready_sync.q);
      assume (u_reference_bridge.u_ack_sync.meta        == u_mutant_bridge.u_ack_sync.meta);
      assume (u_reference_bridge.u_ack_sync.q           == u_mutant_bridge.u_ack_sync.q);
      assume (u_reference_bridge.state       == u_mutant_bridge.state);
      assume (req[0]                         == req[1]);
      assume (xfer_done[0]                   == xfer_done[1]);
      assume (xfer_error[0]                  == xfer_error[1]);
      assume (req_write[0]                   == req_write[1]);
      assume (req_addr[0]                    == req_addr[1]);
      assume (req_wdata[0]                   == req_wdata[1]);
      assume (xfer_rdata[0]                  == xfer_rdata[1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  always_comb begin
    assert (ahb_hreadyout[0] == ahb_hreadyout[1]);
    assert (ahb_hresp[0]     == ahb_hresp[1]);
    assert (ahb_hrdata[0]    == ahb_hrdata[1]);
    assert (req[0]           == req[1]);
    assert (req_write[0]     == req_write[1]);
    assert (req_addr[0]      == req_addr[1]);
    assert (((req_wdata[0] ^ req_wdata[1]) & payload_used_bits(req_addr[0])) == '0);
  end

  // The whole payload, unused bits included
  if (FULL_PAYLOAD) begin : g_full_payload
    always_comb begin
      assert (req_wdata[0] == req_wdata[1]);
    end
  end

  // Every output of the AHB slave, for the check at its own ports
  if (SLAVE_PORTS) begin : g_slave_ports
    always_comb begin
      assert (xfer_start[0] == xfer_start[1]);
      assert (xfer_write[0] == xfer_write[1]);
      assert (xfer_addr[0]  == xfer_addr[1]);
      assert (xfer_wdata[0] == xfer_wdata[1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------
  if (INVARIANTS) begin : g_invariants
    logic                  spurious_store;
    logic [3:0]            row_words;
    logic [3:0][31:0]      word_reference;
    logic [3:0][31:0]      word_mutant;

    assign spurious_store = u_reference_ahb.store_pending != u_mutant_ahb.store_pending;

    // Words a row send takes from the buffer, all but the last
    assign row_words = (xfer_addr[0][15:11] == 5'b10000) ? 4'b0001 : 4'b0111;

    for (genvar w = 0; w < 4; w++) begin : g_word
      assign word_reference[w] = u_reference_ahb.buffer_word[w];
      assign word_mutant[w]    = u_mutant_ahb.buffer_word[w];
    end

    always_comb begin
      assert (u_reference_ahb.buffer_valid == u_mutant_ahb.buffer_valid);
      assert (u_reference_ahb.buffer_row   == u_mutant_ahb.buffer_row);
      assert (u_reference_ahb.store_word   == u_mutant_ahb.store_word);
      assert (u_reference_ahb.state        == u_mutant_ahb.state);
      assert (u_reference_ahb.access_word  == u_mutant_ahb.access_word);
      assert (u_reference_ahb.reset_error_1 == u_mutant_ahb.reset_error_1);
      assert (u_reference_ahb.reset_error_2 == u_mutant_ahb.reset_error_2);
      assert (xfer_write[0]                == xfer_write[1]);
      assert (xfer_addr[0]                 == xfer_addr[1]);
      assert (u_reference_bridge.u_pipe_ready_sync.meta == u_mutant_bridge.u_pipe_ready_sync.meta);
      assert (u_reference_bridge.u_pipe_ready_sync.q    == u_mutant_bridge.u_pipe_ready_sync.q);
      assert (u_reference_bridge.u_ack_sync.meta        == u_mutant_bridge.u_ack_sync.meta);
      assert (u_reference_bridge.u_ack_sync.q           == u_mutant_bridge.u_ack_sync.q);
      assert (u_reference_bridge.state     == u_mutant_bridge.state);
      assert (xfer_done[0]                 == xfer_done[1]);
      assert (xfer_error[0]                == xfer_error[1]);
      assert (xfer_rdata[0]                == xfer_rdata[1]);

      // The mutant's extra word write follows a last-word write, which has
      // just emptied the buffer
      if (spurious_store) begin
        assert (u_mutant_ahb.store_pending);
        assert (u_reference_ahb.buffer_valid == 4'b0000);
      end
    end

    // A valid word is equal unless its own write is still pending
    for (genvar w = 0; w < 4; w++) begin : g_valid_word
      always_comb begin
        if (u_reference_ahb.buffer_valid[w]
            && !(u_reference_ahb.store_pending && u_reference_ahb.store_word == 2'(w))) begin
          assert (word_reference[w] == word_mutant[w]);
        end
      end
    end

    // A row being sent still finds its words in the buffer, which the
    // last-word write emptied one cycle earlier
    for (genvar w = 0; w < 4; w++) begin : g_sent_word
      always_comb begin
        if (xfer_start[0] && u_reference_ahb.access_word != 2'(w)
            && row_words[w] && (!xfer_addr[0][15] || xfer_addr[0][15:11] == 5'b10000
                                || xfer_addr[0][15:12] == 4'h9 || xfer_addr[0][15:12] == 4'hA)) begin
          assert (word_reference[w] == word_mutant[w]);
        end
      end
    end
  end

endmodule
