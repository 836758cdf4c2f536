// Data-memory arbitration, byte lanes, load alignment, counters and the hard-real-time flags.
module rh_lsu #(
  parameter int THREADS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  // E stage access
  input  logic [2:0]         access_thread,
  input  logic               dmem_request,
  input  logic               periph_request,
  input  logic [31:0]        access_addr,
  input  logic               access_write,
  input  logic [1:0]         access_size,
  input  logic [31:0]        access_store_value,
  output logic               dmem_refused,
  output logic [31:0]        counter_value,
  // W stage
  input  logic               w_from_lanes,
  input  logic [1:0]         w_offset,
  input  logic [2:0]         w_funct3,
  input  logic [31:0]        w_result,
  output logic [31:0]        load_value,
  input  logic               retire,
  // hard-real-time flags
  input  logic [THREADS-1:0] hrt_load,
  input  logic [THREADS-1:0] hrt_param,
  output logic [THREADS-1:0] hrt_flags,
  // counters
  output logic [31:0]        cycle_count,
  output logic [31:0]        instret_count,
  // host
  input  logic               host_announce,      // the host owns the port three cycles from now
  input  logic               host_enable,
  input  logic [11:2]        host_addr,
  input  logic               host_write,
  input  logic [3:0]         host_mask,
  input  logic [31:0]        host_wdata,
  output logic [31:0]        host_rdata,
  // peripheral request
  output logic               request,
  output logic [2:0]         request_thread,
  output logic [31:0]        request_addr,
  output logic               request_write,
  output logic [1:0]         request_size,
  output logic [31:0]        request_wdata
);

  logic        host_d_q;
  logic        host_o_q;
  logic        host_e_q;
  logic        host_select_q;      // host_e_q without reset, for the lane address and data
  logic        host_access;
  logic        pipe_access;
  logic [3:0]  pipe_mask;
  logic [31:0] store_lanes;
  logic [3:0]  lane_enable;
  logic        lane_write;
  logic [9:0]  lane_row;
  logic [31:0] lane_wdata;
  logic [31:0] lane_rdata;
  logic [31:0] lanes_q;
  logic        lane_read_q;
  logic        lane_clk;
  logic [31:0] load_word;
  logic [31:0] load_shifted;

  // HOST SLOT
  // The announcement travels with the S, D and O stages of the issue it
  // displaces and owns the port in that issue's E cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_d_q <= 1'b0;
      host_o_q <= 1'b0;
      host_e_q <= 1'b0;
    end else begin
      host_d_q <= host_announce;
      host_o_q <= host_d_q;
      host_e_q <= host_o_q;
    end
  end

  // A core reset in the port cycle must clear only the lane enables and the
  // write enable. The copy that steers the row and the data has no reset, so
  // a host write cut by the reset cannot land in another row.
  always_ff @(posedge clk) begin
    host_select_q <= host_o_q;
  end

  // ARBITRATION
  // The host wins. S withholds loads and stores in the announced slot, so the
  // refusal only guards against a request that was not withheld. The slot
  // stays the host's when its transfer was dropped, because the row and data
  // still follow the host.
  assign host_access = host_e_q & host_enable;
  assign dmem_refused = dmem_request & host_e_q;
  assign pipe_access = dmem_request & ~host_e_q;

  // BYTE LANES
  always_comb begin
    case (access_size)
      2'd0:    pipe_mask = 4'b0001 << access_addr[1:0];
      2'd1:    pipe_mask = access_addr[1] ? 4'b1100 : 4'b0011;
      default: pipe_mask = 4'b1111;
    endcase
  end

  assign store_lanes[7:0] = access_store_value[7:0];
  assign store_lanes[15:8] = (access_size == 2'd0) ? access_store_value[7:0] : access_store_value[15:8];
  assign store_lanes[23:16] = (access_size == 2'd2) ? access_store_value[23:16] : access_store_value[7:0];
  assign store_lanes[31:24] = (access_size == 2'd0) ? access_store_value[7:0]
                            : (access_size == 2'd1) ? access_store_value[15:8]
                            : access_store_value[31:24];

  assign lane_enable = host_access ? host_mask : ({4{pipe_access}} & pipe_mask);
  assign lane_write = host_access ? host_write : access_write;
  assign lane_row = host_select_q ? host_addr : access_addr[11:2];
  assign lane_wdata = host_select_q ? host_wdata : store_lanes;

  rh_dmem u_dmem (
    .clk        (clk),
    .lane_enable(lane_enable),
    .write      (lane_write),
    .row        (lane_row),
    .write_data (lane_wdata),
    .read_data  (lane_rdata)
  );

  // M STAGE CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_read_q <= 1'b0;
    end else begin
      lane_read_q <= (|lane_enable) & ~lane_write;
    end
  end

  rh_clock_gate u_lane_gate (
    .clk        (clk),
    .enable     (lane_read_q),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lanes_q <= lane_rdata;
  end

  assign host_rdata = lanes_q;

  // LOAD ALIGNMENT IN W
  assign load_word = w_from_lanes ? lanes_q : w_result;
  assign load_shifted = load_word >> {w_offset, 3'b000};

  always_comb begin
    case (w_funct3)
      3'b000:  load_value = {{24{load_shifted[7]}}, load_shifted[7:0]};
      3'b001:  load_value = {{16{load_shifted[15]}}, load_shifted[15:0]};
      3'b100:  load_value = {24'd0, load_shifted[7:0]};
      3'b101:  load_value = {16'd0, load_shifted[15:0]};
      default: load_value = load_shifted;
    endcase
  end

  // COUNTERS
  // CYCLE resets to 1 because the reset synchronizer holds the core for one
  // edge after edge 0, so a thread reads k in the cycle that begins at edge k.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 32'd1;
      instret_count <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
      instret_count <= instret_count + 32'(retire);
    end
  end

  always_comb begin
    case (access_addr[3:2])
      2'b00:   counter_value = cycle_count;
      2'b01:   counter_value = instret_count;
      default: counter_value = {29'd0, access_thread};
    endcase
  end

  // HARD-REAL-TIME FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hrt_flags <= '0;
    end else begin
      for (int thread = 0; thread < THREADS; thread++) begin
        if (hrt_load[thread]) begin
          hrt_flags[thread] <= hrt_param[thread];
        end
      end
    end
  end

  // PERIPHERAL REQUEST
  assign request = periph_request;
  assign request_thread = access_thread;
  assign request_addr = access_addr;
  assign request_write = access_write;
  assign request_size = access_size;
  assign request_wdata = store_lanes;

endmodule
