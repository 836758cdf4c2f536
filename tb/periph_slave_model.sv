module periph_slave_model #(
  parameter real DRIVE_DELAY = 7.5      // ns after the fabric edge, under the 8 ns input budget
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        strobe,           // rises just ahead of each clk edge
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hready,
  output logic        hresp
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int ALIAS_WAITS = 40;
  localparam int TICKET_WAITS = 24;

  // A read of the ticket word returns the number of ticket reads served
  // before it, so each thread's value shows the order of the transfers.
  logic [31:0] ticket = 32'h0;

  logic [31:0] ram [0:1023];

  int   errors = 0;
  int   transfers = 0;
  int   waited_transfers = 0;
  int   error_responses = 0;
  logic waiting = 1'b0;                 // the last edge ended a wait state and more follow
  int   reset_edges = 0;

  // MASTER OUTPUTS AS SAMPLED AT THE EDGE
  logic [31:0] sampled_addr;
  logic [1:0]  sampled_trans;
  logic        sampled_write;
  logic [2:0]  sampled_size;
  logic [2:0]  sampled_burst;
  logic [3:0]  sampled_prot;
  logic        sampled_lock;
  logic [31:0] sampled_wdata;

  always @(posedge strobe) begin
    sampled_addr = haddr;
    sampled_trans = htrans;
    sampled_write = hwrite;
    sampled_size = hsize;
    sampled_burst = hburst;
    sampled_prot = hprot;
    sampled_lock = hmastlock;
    sampled_wdata = hwdata;
  end

  // DATA PHASE STATE
  logic        data_valid = 1'b0;
  logic [31:0] data_addr;
  logic        data_write;
  logic [1:0]  data_size;
  logic        data_ram;
  logic        data_ticket;
  logic        data_error;
  int          data_waits = 0;          // wait states still to come
  int          error_cycle = 0;
  logic        wdata_held = 1'b0;
  logic [31:0] wdata_first;

  // last edge's address phase, for the hold rule
  logic        pending = 1'b0;
  logic        pending_error_cycle = 1'b0;
  logic [31:0] pending_addr;
  logic        pending_write;
  logic [2:0]  pending_size;

  logic [31:0] noise = 32'h6b8b_4567;

  initial begin
    for (int index = 0; index < 1024; index++)
      ram[index] = 32'h0;
    hrdata = 32'h0;
    hready = 1'b1;
    hresp = 1'b0;
  end

  function automatic logic [31:0] next_noise(logic [31:0] value);
    logic [31:0] mixed;
    mixed = value ^ (value << 13);
    mixed = mixed ^ (mixed >> 17);
    return mixed ^ (mixed << 5);
  endfunction

  task automatic fail(string text);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endtask

  function automatic logic [3:0] lanes(logic [1:0] offset, logic [1:0] size);
    case (size)
      2'd0:    return 4'b0001 << offset;
      2'd1:    return offset[1] ? 4'b1100 : 4'b0011;
      default: return 4'b1111;
    endcase
  endfunction

  // MASTER RULES
  task automatic check_master(logic ready_now);
    if ($isunknown({sampled_trans, sampled_burst, sampled_prot, sampled_lock}))
      fail("pm_htrans, pm_hburst, pm_hprot or pm_hmastlock unknown after reset");
    if (sampled_trans != IDLE && sampled_trans != NONSEQ)
      fail($sformatf("pm_htrans=%b, only IDLE and NONSEQ are allowed", sampled_trans));
    if (sampled_burst != 3'b000 || sampled_prot != 4'b0011 || sampled_lock != 1'b0)
      fail($sformatf("pm_hburst=%b pm_hprot=%b pm_hmastlock=%b, expected 000, 0011 and 0",
                     sampled_burst, sampled_prot, sampled_lock));
    if (sampled_trans == NONSEQ) begin
      if ($isunknown({sampled_addr, sampled_write, sampled_size}))
        fail("pm_haddr, pm_hwrite or pm_hsize unknown in an address phase");
      if (sampled_size > 3'd2)
        fail($sformatf("pm_hsize=%0d is wider than the bus", sampled_size));
      else if ((sampled_addr & ((32'd1 << sampled_size) - 1)) != 0)
        fail($sformatf("pm_haddr=0x%08h is not aligned to pm_hsize=%0d", sampled_addr, sampled_size));
    end

    // A waited address phase is held, unless the first ERROR cycle lets the master drop it.
    if (pending) begin
      if (sampled_trans == IDLE && !pending_error_cycle)
        fail($sformatf("address phase to 0x%08h withdrawn while pm_hready was low", pending_addr));
      else if (sampled_trans == NONSEQ && (sampled_addr != pending_addr || sampled_write != pending_write
                                           || sampled_size != pending_size))
        fail($sformatf("address phase changed while pm_hready was low: 0x%08h write=%b size %0d became 0x%08h write=%b size %0d",
                       pending_addr, pending_write, pending_size, sampled_addr, sampled_write, sampled_size));
    end
    pending = sampled_trans == NONSEQ && !ready_now;
    pending_error_cycle = hresp;
    pending_addr = sampled_addr;
    pending_write = sampled_write;
    pending_size = sampled_size;
  endtask

  // BUS CYCLE
  always @(posedge clk) begin
    logic ready_now;
    logic [31:0] word;
    logic [3:0]  enables;

    ready_now = hready;
    waiting = 1'b0;
    if (!rst_n) begin
      if (reset_edges > 1 && sampled_trans !== IDLE)
        fail($sformatf("pm_htrans=%b during rst_fabric_n low, expected IDLE", sampled_trans));
      reset_edges++;
      data_valid = 1'b0;
      pending = 1'b0;
    end else begin
      if (reset_edges > 1)
        check_master(ready_now);

      // single transfers, one at a time
      if (data_valid && sampled_trans == NONSEQ)
        fail($sformatf("address phase to 0x%08h during the data phase of the transfer to 0x%08h",
                       sampled_addr, data_addr));

      // data phase
      if (data_valid && ready_now) begin
        if (data_write && !data_error) begin
          if ($isunknown(sampled_wdata))
            fail($sformatf("pm_hwdata unknown at the end of the write to 0x%08h", data_addr));
          if (wdata_held && sampled_wdata != wdata_first)
            fail($sformatf("pm_hwdata changed during the wait states of the write to 0x%08h: 0x%08h became 0x%08h",
                           data_addr, wdata_first, sampled_wdata));
          if (data_ram) begin
            enables = lanes(data_addr[1:0], data_size);
            word = ram[data_addr[11:2]];
            for (int lane = 0; lane < 4; lane++)
              if (enables[lane])
                word[8*lane +: 8] = sampled_wdata[8*lane +: 8];
            ram[data_addr[11:2]] = word;
          end
          if (data_ticket)
            ticket = sampled_wdata;
        end else if (!data_write && data_ticket)
          ticket++;
        data_valid = 1'b0;
      end else if (data_valid) begin
        if (data_write && !data_error) begin
          if (wdata_held && sampled_wdata != wdata_first)
            fail($sformatf("pm_hwdata changed during the wait states of the write to 0x%08h: 0x%08h became 0x%08h",
                           data_addr, wdata_first, sampled_wdata));
          wdata_held = 1'b1;
          wdata_first = sampled_wdata;
        end
        if (data_error)
          error_cycle++;
        else begin
          data_waits--;
          waiting = data_waits > 0;
        end
      end

      // address phase
      if (ready_now && sampled_trans == NONSEQ) begin
        data_valid = 1'b1;
        data_addr = sampled_addr;
        data_write = sampled_write;
        data_size = sampled_size[1:0];
        data_ram = sampled_addr[31:12] == 20'h80000 || sampled_addr[31:12] == 20'h90000;
        data_ticket = sampled_addr[31:12] == 20'hB0000;
        data_error = sampled_addr[31:28] == 4'hE;
        data_waits = sampled_addr[31:12] == 20'h90000 ? ALIAS_WAITS
                   : sampled_addr[31:12] == 20'hB0000 ? TICKET_WAITS
                   : sampled_addr[31:12] == 20'h80000 ? int'(sampled_addr[5:4]) : 0;
        error_cycle = 0;
        wdata_held = 1'b0;
        transfers++;
        if (data_error)
          error_responses++;
        else if (data_waits > 0)
          waited_transfers++;
      end
    end

    #(DRIVE_DELAY);
    noise = next_noise(noise);
    if (!rst_n || !data_valid) begin
      hready = 1'b1;
      hresp = 1'b0;
      hrdata = noise;
    end else if (data_error) begin
      hready = error_cycle != 0;
      hresp = 1'b1;
      hrdata = noise;
    end else if (data_waits > 0) begin
      hready = 1'b0;
      hresp = 1'b0;
      hrdata = noise;
    end else begin
      hready = 1'b1;
      hresp = 1'b0;
      hrdata = data_write ? noise : data_ram ? ram[data_addr[11:2]] : data_ticket ? ticket : 32'h0;
    end
  end

endmodule
