// Event edge detection, pending bits and the event-to-thread map.
module rh_event #(
  parameter int THREADS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [31:0]        event_in,
  // event map, host side
  input  logic [3:0]         map_write,      // one EVMAP word per bit
  input  logic [31:0]        map_wdata,
  output logic [127:0]       event_map,
  output logic [31:0]        pending,
  // thread side
  input  logic [THREADS-1:0] take_allowed,   // sleeping, or WFI accepted in E
  output logic [THREADS-1:0] take,           // thread takes its lowest pending event
  output logic [THREADS-1:0] overrun         // edge on an event of the thread that is still pending
);

  logic [31:0]                    event_q;
  logic [31:0]                    event_previous_q;
  logic [31:0]                    rising;
  logic [31:0]                    enabled;
  logic [THREADS-1:0][31:0]       owned;
  logic [THREADS-1:0][31:0]       candidate;
  logic [THREADS-1:0][31:0]       lowest;
  logic [31:0]                    taken;
  logic [31:0]                    overrun_events;
  logic                           map_clk;

  function automatic logic [31:0] lowest_set(input logic [31:0] bits);
    logic [31:0] clear_below;
    clear_below[0] = 1'b1;
    for (int index = 1; index < 32; index++) begin
      clear_below[index] = clear_below[index-1] & ~bits[index-1];
    end
    return bits & clear_below;
  endfunction

  // EDGE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_q <= '0;
      event_previous_q <= '0;
    end else begin
      event_q <= event_in;
      event_previous_q <= event_q;
    end
  end

  assign rising = event_q & ~event_previous_q;

  // EVENT MAP
  // The gate is held open during reset, so that the map is also cleared by a
  // clock edge. A simulator that starts with the reset already low sees no edge on it.
  rh_clock_gate u_map_gate (
    .clk        (clk),
    .enable     ((|map_write) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (map_clk)
  );

  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_map <= '0;
    end else begin
      for (int word = 0; word < 4; word++) begin
        if (map_write[word]) begin
          event_map[32*word +: 32] <= map_wdata;
        end
      end
    end
  end

  // CANDIDATES PER THREAD
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      enabled[index] = event_map[4*index+3];
    end
    for (int thread = 0; thread < THREADS; thread++) begin
      for (int index = 0; index < 32; index++) begin
        owned[thread][index] = enabled[index] & (event_map[4*index +: 3] == 3'(thread));
      end
      candidate[thread] = pending & owned[thread];
      lowest[thread] = lowest_set(candidate[thread]);
      take[thread] = take_allowed[thread] & (|candidate[thread]);
    end
  end

  // TAKE AND OVERRUN
  always_comb begin
    taken = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (take[thread]) begin
        taken = taken | lowest[thread];
      end
    end
  end

  assign overrun_events = rising & enabled & pending & ~taken;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      overrun[thread] = |(overrun_events & owned[thread]);
    end
  end

  // PENDING BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~taken) | (rising & enabled);
    end
  end

endmodule
