// AHB-Lite host slave on the fabric clock, with a toggle handshake into the core domain.
module rh_host_slave (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        clk_core,
  input  logic        rst_core_sync_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  // AHB-Lite slave
  input  logic        hs_hsel,
  input  logic [15:0] hs_haddr,
  input  logic [1:0]  hs_htrans,
  input  logic        hs_hwrite,
  input  logic [2:0]  hs_hsize,
  input  logic [2:0]  hs_hburst,
  input  logic [3:0]  hs_hprot,
  input  logic [31:0] hs_hwdata,
  input  logic        hs_hready,
  output logic        hs_hreadyout,
  output logic        hs_hresp,
  output logic [31:0] hs_hrdata,
  // core side
  output logic        host_valid,
  output logic        host_valid_copy,    // host_valid from a flop without reset
  output logic [15:0] host_addr,
  output logic        host_write,
  output logic [1:0]  host_size,
  output logic [31:0] host_wdata,
  input  logic        host_done,
  input  logic [31:0] host_rdata,
  input  logic        host_error
);

  localparam logic [1:0] READY       = 2'd0;
  localparam logic [1:0] WRITE_DATA  = 2'd1;
  localparam logic [1:0] WAIT_CORE   = 2'd2;
  localparam logic [1:0] ERROR_FIRST = 2'd3;

  // fabric side
  logic [1:0]  state_q;
  logic        request_q;              // toggle into the core domain
  logic [15:0] addr_q;
  logic        write_q;
  logic [1:0]  size_q;
  logic [31:0] wdata_q;
  logic        acknowledge_sync;
  logic        acknowledge_delay_q;
  logic        core_running;
  logic        take;
  logic        aligned;
  logic        forward;
  logic        reject;
  logic        answered;
  logic        address_clk;
  logic        wdata_clk;
  logic        rdata_clk;

  // core side
  logic        request_sync;
  logic        request_delay_q;
  logic        fabric_running;
  logic        acknowledge_q;          // toggle back to the fabric domain
  logic        valid_q;
  logic        valid_copy_q;
  logic        arrived;
  logic        finished;
  logic [31:0] response_rdata_q;
  logic        response_error_q;
  logic        capture_clk;
  logic        response_clk;

  // Burst and protection attributes carry nothing the core needs. Scan mode
  // needs no handling here because both resets already come from their ports.
  logic        unused;
  assign unused = ^{hs_hburst, hs_hprot, hs_htrans[0], scan_mode};

  // CROSSINGS
  rh_sync u_request_sync (
    .clk  (clk_core),
    .rst_n(rst_core_sync_n),
    .d    (request_q),
    .q    (request_sync)
  );

  rh_sync #(.RESET_VALUE(1'b1)) u_fabric_running_sync (
    .clk  (clk_core),
    .rst_n(rst_core_sync_n),
    .d    (rst_fabric_n),
    .q    (fabric_running)
  );

  rh_sync u_acknowledge_sync (
    .clk  (clk_fabric),
    .rst_n(rst_fabric_n),
    .d    (acknowledge_q),
    .q    (acknowledge_sync)
  );

  // The fabric takes the first transfer after its own reset without waiting
  // for this synchronizer, so it starts out assuming that the core runs.
  rh_sync #(.RESET_VALUE(1'b1)) u_core_running_sync (
    .clk  (clk_fabric),
    .rst_n(rst_fabric_n),
    .d    (rst_core_sync_n),
    .q    (core_running)
  );

  // ADDRESS PHASE DECODE
  assign take = hs_hsel & hs_hready & hs_htrans[1] & (state_q == READY);

  always_comb begin
    case (hs_hsize)
      3'd0:    aligned = 1'b1;
      3'd1:    aligned = ~hs_haddr[0];
      3'd2:    aligned = (hs_haddr[1:0] == 2'b00);
      default: aligned = 1'b0;
    endcase
  end

  assign forward = take & aligned & core_running;
  assign reject = take & ~(aligned & core_running);

  // The answer counts only while the core runs, so a toggle that moved
  // because the core was reset is never taken for an answer.
  assign answered = (state_q == WAIT_CORE) & core_running & (acknowledge_delay_q == request_q);

  // FABRIC CONTROL
  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      state_q <= READY;
      hs_hreadyout <= 1'b1;
      hs_hresp <= 1'b0;
      request_q <= 1'b0;
      acknowledge_delay_q <= 1'b0;
    end else begin
      acknowledge_delay_q <= acknowledge_sync;

      case (state_q)
        READY: begin
          if (reject) begin
            state_q <= ERROR_FIRST;
            hs_hreadyout <= 1'b0;
            hs_hresp <= 1'b1;
          end else if (forward && hs_hwrite) begin
            state_q <= WRITE_DATA;
            hs_hreadyout <= 1'b0;
            hs_hresp <= 1'b0;
          end else if (forward) begin
            state_q <= WAIT_CORE;
            hs_hreadyout <= 1'b0;
            hs_hresp <= 1'b0;
            request_q <= ~request_q;
          end else begin
            hs_hreadyout <= 1'b1;
            hs_hresp <= 1'b0;
          end
        end

        WRITE_DATA: begin
          if (!core_running) begin
            state_q <= ERROR_FIRST;
            hs_hresp <= 1'b1;
          end else begin
            state_q <= WAIT_CORE;
            request_q <= ~request_q;
          end
        end

        WAIT_CORE: begin
          if (!core_running) begin
            state_q <= ERROR_FIRST;
            hs_hresp <= 1'b1;
          end else if (answered && response_error_q) begin
            state_q <= ERROR_FIRST;
            hs_hresp <= 1'b1;
          end else if (answered) begin
            state_q <= READY;
            hs_hreadyout <= 1'b1;
          end
        end

        default: begin
          state_q <= READY;
          hs_hreadyout <= 1'b1;
          hs_hresp <= 1'b1;
        end
      endcase

      // core reset seen, realign the toggles
      if (!core_running) begin
        request_q <= 1'b0;
      end
    end
  end

  // FABRIC PAYLOAD
  // The payload has no reset and must stay frozen during a fabric reset, since
  // the core may still take a request toggled just before the reset. A master
  // can be caught mid-cycle with a transfer on the bus, so the reset itself
  // blocks the load.
  rh_clock_gate u_address_gate (
    .clk        (clk_fabric),
    .enable     (forward & rst_fabric_n),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    addr_q <= hs_haddr;
    write_q <= hs_hwrite;
    size_q <= hs_hsize[1:0];
  end

  rh_clock_gate u_wdata_gate (
    .clk        (clk_fabric),
    .enable     (state_q == WRITE_DATA),
    .test_enable(scan_en),
    .gated_clk  (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= hs_hwdata;
  end

  // read data, sampled from the core side once the answer is seen
  rh_clock_gate u_rdata_gate (
    .clk        (clk_fabric),
    .enable     (answered),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      hs_hrdata <= '0;
    end else begin
      hs_hrdata <= response_rdata_q;
    end
  end

  // CORE CONTROL
  // The request toggle passes one more flop than the fabric reset level, so a
  // toggle moved by a fabric reset always meets the clear first.
  assign arrived = fabric_running & ~valid_q & (request_delay_q != acknowledge_q);
  assign finished = valid_q & host_done;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      request_delay_q <= 1'b0;
      acknowledge_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      request_delay_q <= request_sync;

      if (!fabric_running) begin
        acknowledge_q <= 1'b0;
        valid_q <= 1'b0;
      end else if (finished) begin
        acknowledge_q <= ~acknowledge_q;
        valid_q <= 1'b0;
      end else if (arrived) begin
        valid_q <= 1'b1;
      end
    end
  end

  assign host_valid = valid_q;

  // The copy takes the same next state and has no reset, so that it can
  // steer instruction-memory addresses.
  always_ff @(posedge clk_core) begin
    if (!fabric_running || finished) begin
      valid_copy_q <= 1'b0;
    end else begin
      valid_copy_q <= valid_q | arrived;
    end
  end

  assign host_valid_copy = valid_copy_q;

  // CORE PAYLOAD
  // No reset here, so that no reset of either domain can change an address or
  // data word while the core is using it.
  rh_clock_gate u_capture_gate (
    .clk        (clk_core),
    .enable     (arrived),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    host_addr <= addr_q;
    host_write <= write_q;
    host_size <= size_q;
    host_wdata <= wdata_q;
  end

  rh_clock_gate u_response_gate (
    .clk        (clk_core),
    .enable     (finished),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_rdata_q <= host_rdata;
    response_error_q <= host_error;
  end

endmodule
