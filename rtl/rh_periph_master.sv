// Peripheral request slots on the core clock and the AHB-Lite master on the fabric clock.
module rh_periph_master #(
  parameter int THREADS = 8
) (
  input  logic                       clk_core,
  input  logic                       rst_core_sync_n,
  input  logic                       clk_fabric,
  input  logic                       rst_fabric_n,
  input  logic                       scan_mode,
  input  logic                       scan_en,
  // core side
  input  logic                       request,
  input  logic [2:0]                 request_thread,
  input  logic [31:0]                request_addr,
  input  logic                       request_write,
  input  logic [1:0]                 request_size,
  input  logic [31:0]                request_wdata,
  input  logic [THREADS*THREADS-1:0] rank_beats,       // bit i*THREADS+j: i ranks ahead of j
  input  logic [THREADS-1:0]         discard,
  output logic                       done,
  output logic [2:0]                 done_thread,
  output logic [31:0]                done_rdata,
  output logic                       done_error,
  output logic [THREADS-1:0]         slot_busy,
  // AHB-Lite master
  output logic [31:0]                pm_haddr,
  output logic [1:0]                 pm_htrans,
  output logic                       pm_hwrite,
  output logic [2:0]                 pm_hsize,
  output logic [2:0]                 pm_hburst,
  output logic [3:0]                 pm_hprot,
  output logic                       pm_hmastlock,
  output logic [31:0]                pm_hwdata,
  input  logic [31:0]                pm_hrdata,
  input  logic                       pm_hready,
  input  logic                       pm_hresp
);

  localparam logic [1:0] BUS_IDLE    = 2'd0;
  localparam logic [1:0] BUS_ADDRESS = 2'd1;
  localparam logic [1:0] BUS_DATA    = 2'd2;
  localparam logic [1:0] BUS_WAIT    = 2'd3;

  // core side
  logic [THREADS-1:0]       busy_q;
  logic [THREADS-1:0]       failed_q;           // fabric was reset under the slot
  logic [THREADS-1:0]       dropped_q;          // result is not wanted
  logic [THREADS-1:0][31:0] slot_addr;
  logic [THREADS-1:0]       slot_write;
  logic [THREADS-1:0][1:0]  slot_size;
  logic [THREADS-1:0][31:0] slot_wdata;
  logic [THREADS-1:0]       slot_clk;
  logic [THREADS-1:0]       accepted;
  logic [THREADS-1:0]       waiting;
  logic [THREADS-1:0]       leading;
  logic [THREADS-1:0]       candidates;
  logic [THREADS-1:0]       freed;
  logic [2:0]               next_slot;
  logic [2:0]               failed_slot;
  logic                     request_q;          // toggle into the fabric domain
  logic                     current_valid_q;
  logic [2:0]               current_q;
  logic                     acknowledge_sync;
  logic                     acknowledge_delay_q;
  logic                     fabric_running;
  logic                     fabric_running_q;
  logic                     fabric_lost;
  logic                     aligned;
  logic                     launch;
  logic                     complete;
  logic                     flush;
  logic                     rdata_clk;

  // fabric side
  logic [1:0]               bus_state_q;
  logic                     request_sync;
  logic                     request_delay_q;
  logic                     core_running;
  logic                     acknowledge_q;      // toggle back to the core domain
  logic                     realign_q;          // core was reset, answer nothing until idle
  logic                     nonseq_q;
  logic [1:0]               hsize_q;
  logic                     hready_q;
  logic                     hresp_q;
  logic [31:0]              hrdata_q;
  logic                     start;
  logic                     finish;
  logic                     address_clk;
  logic                     response_clk;

  // Both resets already come from their ports in scan mode.
  logic                     unused;
  assign unused = scan_mode;

  // Lowest set bit as a thread number.
  function automatic logic [2:0] lowest_index(input logic [THREADS-1:0] bits);
    logic [2:0] index;
    index = '0;
    for (int slot = THREADS - 1; slot >= 0; slot--) begin
      if (bits[slot]) begin
        index = 3'(slot);
      end
    end
    return index;
  endfunction

  // CROSSINGS
  rh_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk  (clk_core),
    .rst_n(rst_core_sync_n),
    .d    (acknowledge_q),
    .q    (acknowledge_sync)
  );

  rh_sync #(.RESET_VALUE(1'b1)) u_fabric_running_sync (
    .clk  (clk_core),
    .rst_n(rst_core_sync_n),
    .d    (rst_fabric_n),
    .q    (fabric_running)
  );

  rh_sync u_request_sync (
    .clk  (clk_fabric),
    .rst_n(rst_fabric_n),
    .d    (request_q),
    .q    (request_sync)
  );

  rh_sync #(.RESET_VALUE(1'b1)) u_core_running_sync (
    .clk  (clk_fabric),
    .rst_n(rst_fabric_n),
    .d    (rst_core_sync_n),
    .q    (core_running)
  );

  // SLOT SELECTION
  // A slot is waiting while it holds a request that has not gone to the bus.
  // The one that ranks ahead of every other waiting slot goes next, and the
  // lowest waiting slot stands in if the rank matrix names no single leader.
  always_comb begin
    waiting = busy_q & ~failed_q;
    for (int slot = 0; slot < THREADS; slot++) begin
      leading[slot] = waiting[slot];
      for (int other = 0; other < THREADS; other++) begin
        if (other != slot) begin
          leading[slot] = leading[slot] & (~waiting[other] | rank_beats[slot*THREADS+other]);
        end
      end
    end
    candidates = (|leading) ? leading : waiting;
    next_slot = lowest_index(candidates);
    failed_slot = lowest_index(failed_q);
  end

  // The acknowledge toggle passes one more flop than the fabric reset level,
  // so a toggle moved by a fabric reset always meets the clear first.
  assign aligned = (acknowledge_delay_q == request_q);
  assign launch = fabric_running & ~current_valid_q & aligned & (|waiting);
  assign complete = fabric_running & current_valid_q & aligned;
  assign flush = ~complete & (|failed_q);
  assign fabric_lost = fabric_running_q & ~fabric_running;

  always_comb begin
    for (int slot = 0; slot < THREADS; slot++) begin
      accepted[slot] = request & (request_thread == 3'(slot)) & ~busy_q[slot];
      freed[slot] = (complete & (current_q == 3'(slot))) | (flush & (failed_slot == 3'(slot)));
    end
  end

  // CORE CONTROL
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      acknowledge_delay_q <= 1'b1;
      fabric_running_q <= 1'b1;
      request_q <= 1'b0;
      current_valid_q <= 1'b0;
    end else begin
      acknowledge_delay_q <= acknowledge_sync;
      fabric_running_q <= fabric_running;

      if (!fabric_running) begin
        request_q <= 1'b0;
        current_valid_q <= 1'b0;
      end else if (launch) begin
        request_q <= ~request_q;
        current_valid_q <= 1'b1;
      end else if (complete) begin
        current_valid_q <= 1'b0;
      end
    end
  end

  // Slot number of the transfer on its way, held for the fabric side.
  always_ff @(posedge clk_core) begin
    if (launch) begin
      current_q <= next_slot;
    end
  end

  // Slots pending when the fabric reset is first seen fail. A request that
  // arrives later waits for the fabric to come back.
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      busy_q <= '0;
      failed_q <= '0;
      dropped_q <= '0;
    end else begin
      for (int slot = 0; slot < THREADS; slot++) begin
        if (accepted[slot]) begin
          busy_q[slot] <= 1'b1;
          failed_q[slot] <= 1'b0;
          dropped_q[slot] <= discard[slot];
        end else if (freed[slot]) begin
          busy_q[slot] <= 1'b0;
          failed_q[slot] <= 1'b0;
          dropped_q[slot] <= 1'b0;
        end else begin
          if (fabric_lost && busy_q[slot]) begin
            failed_q[slot] <= 1'b1;
          end
          if (discard[slot] && busy_q[slot]) begin
            dropped_q[slot] <= 1'b1;
          end
        end
      end
    end
  end

  assign slot_busy = busy_q;

  // SLOT PAYLOAD
  // Slots stay frozen during a core reset, because the fabric side may still
  // be sampling a slot for a transfer launched just before it.
  for (genvar slot = 0; slot < THREADS; slot++) begin : g_slot
    rh_clock_gate u_slot_gate (
      .clk        (clk_core),
      .enable     (accepted[slot] & rst_core_sync_n),
      .test_enable(scan_en),
      .gated_clk  (slot_clk[slot])
    );

    logic [31:0] addr_q;
    logic        write_q;
    logic [1:0]  size_q;
    logic [31:0] wdata_q;

    always_ff @(posedge slot_clk[slot]) begin
      addr_q <= request_addr;
      write_q <= request_write;
      size_q <= request_size;
      wdata_q <= request_wdata;
    end

    assign slot_addr[slot] = addr_q;
    assign slot_write[slot] = write_q;
    assign slot_size[slot] = size_q;
    assign slot_wdata[slot] = wdata_q;
  end

  // RESULT TO THE CORE
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      done <= 1'b0;
      done_thread <= '0;
      done_error <= 1'b0;
    end else if (complete) begin
      done <= ~(dropped_q[current_q] | discard[current_q]);
      done_thread <= current_q;
      done_error <= hresp_q;
    end else if (flush) begin
      done <= ~(dropped_q[failed_slot] | discard[failed_slot]);
      done_thread <= failed_slot;
      done_error <= 1'b1;
    end else begin
      done <= 1'b0;
    end
  end

  rh_clock_gate u_rdata_gate (
    .clk        (clk_core),
    .enable     (complete),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    done_rdata <= hrdata_q;
  end

  // FABRIC CONTROL
  // The address phase follows an idle cycle, whose data phase slaves must
  // finish without wait states, so it always ends after one cycle.
  assign start = (bus_state_q == BUS_IDLE) & core_running & ~realign_q & (request_delay_q != acknowledge_q);
  assign finish = (bus_state_q == BUS_WAIT) & hready_q;

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      bus_state_q <= BUS_IDLE;
      nonseq_q <= 1'b0;
      request_delay_q <= 1'b0;
      acknowledge_q <= 1'b0;
      realign_q <= 1'b0;
      hready_q <= 1'b1;
    end else begin
      request_delay_q <= request_sync;
      hready_q <= pm_hready;

      case (bus_state_q)
        BUS_IDLE: begin
          if (start) begin
            bus_state_q <= BUS_ADDRESS;
            nonseq_q <= 1'b1;
          end
        end
        BUS_ADDRESS: begin
          bus_state_q <= BUS_DATA;
          nonseq_q <= 1'b0;
        end
        BUS_DATA: begin
          bus_state_q <= BUS_WAIT;
        end
        default: begin
          if (hready_q) begin
            bus_state_q <= BUS_IDLE;
          end
        end
      endcase

      // A transfer open across a core reset still finishes on the bus, but its
      // answer is dropped and the toggles meet again only once the bus is idle.
      if (!core_running) begin
        realign_q <= 1'b1;
        acknowledge_q <= 1'b1;
      end else if (realign_q && ((bus_state_q == BUS_IDLE) || finish)) begin
        realign_q <= 1'b0;
        acknowledge_q <= 1'b0;
      end else if (finish && !realign_q) begin
        acknowledge_q <= ~acknowledge_q;
      end
    end
  end

  // FABRIC OUTPUTS
  rh_clock_gate u_address_gate (
    .clk        (clk_fabric),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  // Address, control and write data come from the slot that the core side
  // holds steady until the answer; the sample is qualified by the toggle.
  always_ff @(posedge address_clk or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      pm_haddr <= '0;
      pm_hwrite <= 1'b0;
      hsize_q <= '0;
      pm_hwdata <= '0;
    end else begin
      pm_haddr <= slot_addr[current_q];
      pm_hwrite <= slot_write[current_q];
      hsize_q <= slot_size[current_q];
      pm_hwdata <= slot_wdata[current_q];
    end
  end

  assign pm_htrans = {nonseq_q, 1'b0};
  assign pm_hsize = {1'b0, hsize_q};
  assign pm_hburst = 3'b000;
  assign pm_hprot = 4'b0011;
  assign pm_hmastlock = 1'b0;

  // FABRIC INPUTS
  // Response words are taken in every data-phase cycle and then held for the
  // core side.
  rh_clock_gate u_response_gate (
    .clk        (clk_fabric),
    .enable     ((bus_state_q == BUS_DATA) | ((bus_state_q == BUS_WAIT) & ~hready_q)),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    hresp_q <= pm_hresp;
    hrdata_q <= pm_hrdata;
  end

endmodule
