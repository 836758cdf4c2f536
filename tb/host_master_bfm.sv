module host_master_bfm #(
  parameter real DRIVE_DELAY = 9.5,     // ns after the fabric edge, under the 10 ns input budget
  parameter int  WAIT_LIMIT  = 2000     // fabric cycles one data phase may wait
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        strobe,           // rises just ahead of each clk edge
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int OWNER_NONE  = 0;
  localparam int OWNER_DUT   = 1;
  localparam int OWNER_OTHER = 2;

  localparam int EXPECT_OKAY  = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_ANY   = 2;

  localparam int RESULT_OKAY  = 0;
  localparam int RESULT_ERROR = 1;
  localparam int RESULT_CUT   = 2;

  // REQUESTS FROM THE INTERPRETER
  int          issued = 0;
  int          completed = 0;
  logic [15:0] queue_addr [$];
  logic        queue_write [$];
  logic [1:0]  queue_size [$];
  logic [31:0] queue_wdata [$];
  int          queue_expect [$];
  int          queue_tag [$];

  logic [31:0] result_data [int];
  int          result_code [int];

  int          errors = 0;
  longint      data_cycles = 0;         // data phase cycles of all transfers to the design
  int          waiting_tag = -1;        // tag whose data phase waited at the last edge
  int          reset_edges = 0;         // edges seen in reset; checks wait for reset to act

  // OUTPUTS AS SAMPLED AT THE EDGE
  logic        sampled_readyout;
  logic        sampled_resp;
  logic [31:0] sampled_rdata;

  always @(posedge strobe) begin
    sampled_readyout = hreadyout;
    sampled_resp = hresp;
    sampled_rdata = hrdata;
  end

  // ADDRESS AND DATA PHASE STATE
  logic        address_valid = 1'b0;    // an address phase is on the bus
  int          address_owner = OWNER_NONE;
  int          address_tag = -1;
  logic [15:0] address_addr;
  logic        address_write;
  logic [1:0]  address_size;
  logic [31:0] address_wdata;
  int          address_expect;
  int          address_other_waits;

  int          data_owner = OWNER_NONE;
  int          data_tag = -1;           // -1 for an IDLE data phase
  logic [15:0] data_addr;
  logic        data_write;
  logic [31:0] data_wdata;
  int          data_expect;
  int          data_waits = 0;
  int          other_waits = 0;
  logic        error_first = 1'b0;      // last edge showed the first ERROR cycle

  logic [31:0] noise = 32'h1f2e_3d4c;
  logic        last_was_other = 1'b0;
  logic        fresh_from_reset = 1'b1;  // no transfer to another slave in the first cycle after reset

  function automatic logic [31:0] next_noise(logic [31:0] value);
    logic [31:0] mixed;
    mixed = value ^ (value << 13);
    mixed = mixed ^ (mixed >> 17);
    return mixed ^ (mixed << 5);
  endfunction

  function automatic string direction(logic write);
    string text;
    text = "read";
    if (write)
      text = "write";
    return text;
  endfunction

  function automatic string response(int code);
    string text;
    text = "no response";
    if (code == RESULT_OKAY)
      text = "OKAY";
    else if (code == RESULT_ERROR)
      text = "ERROR";
    return text;
  endfunction

  function automatic string describe(int tag, logic [15:0] addr, logic write);
    return $sformatf("host %s 0x%04h (transfer %0d)", direction(write), addr, tag);
  endfunction

  task automatic fail(string text);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endtask

  // Queue one transfer and return its tag. Data is already in its byte lanes.
  task automatic issue(input logic [15:0] addr, input logic write, input logic [1:0] size,
                       input logic [31:0] wdata, input int expect_code, output int tag);
    tag = issued;
    issued++;
    queue_addr.push_back(addr);
    queue_write.push_back(write);
    queue_size.push_back(size);
    queue_wdata.push_back(wdata);
    queue_expect.push_back(expect_code);
    queue_tag.push_back(tag);
  endtask

  function automatic logic is_done(int tag);
    return result_code.exists(tag);
  endfunction

  function automatic logic idle_bus();
    return completed == issued;
  endfunction

  task automatic finish_transfer(int code, logic [31:0] data);
    if (data_expect == EXPECT_OKAY && code != RESULT_OKAY)
      fail($sformatf("%s got %s, expected OKAY", describe(data_tag, data_addr, data_write), response(code)));
    if (data_expect == EXPECT_ERROR && code != RESULT_ERROR)
      fail($sformatf("%s got %s, expected ERROR", describe(data_tag, data_addr, data_write), response(code)));
    if (code == RESULT_OKAY && !data_write && $isunknown(data))
      fail($sformatf("%s returned unknown data", describe(data_tag, data_addr, data_write)));
    result_data[data_tag] = data;
    result_code[data_tag] = code;
    completed++;
  endtask

  // Cut every transfer in flight, as an AHB reset does.
  task automatic cut_all();
    if (data_owner == OWNER_DUT && data_tag >= 0)
      finish_transfer(RESULT_CUT, 32'h0);
    if (address_valid && address_owner == OWNER_DUT) begin
      data_tag = address_tag;
      data_addr = address_addr;
      data_write = address_write;
      data_expect = address_expect;
      finish_transfer(RESULT_CUT, 32'h0);
    end
    address_valid = 1'b0;
    data_owner = OWNER_NONE;
    data_tag = -1;
    data_waits = 0;
    other_waits = 0;
    error_first = 1'b0;
    waiting_tag = -1;
  endtask

  initial begin
    hsel = 1'b0;
    haddr = 16'h0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    hwdata = 32'h0;
    hready = 1'b1;
  end

  // RESET CHECKS
  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_edges > 1 && (sampled_readyout !== 1'b1 || sampled_resp !== 1'b0))
        fail($sformatf("hs_hreadyout=%b hs_hresp=%b during rst_fabric_n low, expected 1 and 0",
                       sampled_readyout, sampled_resp));
      reset_edges++;
    end else if (reset_edges > 1 && $isunknown({sampled_readyout, sampled_resp}))
      fail("hs_hreadyout or hs_hresp unknown after reset");
  end

  // BUS CYCLE
  always @(posedge clk) begin
    logic bus_ready;

    bus_ready = hready;
    if (!rst_n) begin
      cut_all();
    end else begin

      // data phase
      waiting_tag = -1;
      if (data_owner == OWNER_DUT) begin
        if (bus_ready !== sampled_readyout)
          fail($sformatf("hs_hreadyout changed between fabric edges (%b after the last edge, %b at this one)",
                         bus_ready, sampled_readyout));
        if (sampled_readyout && sampled_resp && !error_first)
          fail($sformatf("ERROR response without its first cycle (HREADYOUT low) on %s",
                         data_tag >= 0 ? describe(data_tag, data_addr, data_write) : "an IDLE transfer"));
        if (error_first && !(sampled_readyout && sampled_resp))
          fail($sformatf("ERROR response of %s not completed in its second cycle (hs_hreadyout=%b hs_hresp=%b)",
                         data_tag >= 0 ? describe(data_tag, data_addr, data_write) : "an IDLE transfer",
                         sampled_readyout, sampled_resp));
        error_first = !sampled_readyout && sampled_resp;
        if (data_tag < 0 && (!sampled_readyout || sampled_resp))
          fail($sformatf("IDLE transfer answered with hs_hreadyout=%b hs_hresp=%b, expected zero-wait OKAY",
                         sampled_readyout, sampled_resp));
        if (data_tag >= 0)
          data_cycles++;
        if (sampled_readyout) begin
          if (data_tag >= 0)
            finish_transfer(sampled_resp ? RESULT_ERROR : RESULT_OKAY, sampled_rdata);
          data_owner = OWNER_NONE;
          data_tag = -1;
        end else begin
          data_waits++;
          waiting_tag = data_tag;
          if (data_waits == WAIT_LIMIT)
            fail($sformatf("%s waited %0d cycles", describe(data_tag, data_addr, data_write), WAIT_LIMIT));
        end
      end else if (data_owner == OWNER_OTHER) begin
        if (other_waits == 0)
          data_owner = OWNER_NONE;
        else
          other_waits--;
      end

      // address phase taken
      if (bus_ready) begin
        if (address_valid) begin
          data_owner = address_owner;
          data_tag = address_owner == OWNER_DUT ? address_tag : -1;
          data_addr = address_addr;
          data_write = address_write;
          data_wdata = address_wdata;
          data_expect = address_expect;
          other_waits = address_other_waits;
        end else begin
          data_owner = hsel ? OWNER_DUT : OWNER_NONE;
          data_tag = -1;
        end
        data_waits = 0;
        error_first = 1'b0;
        address_valid = 1'b0;
      end
    end

    #(DRIVE_DELAY);
    noise = next_noise(noise);

    if (!rst_n) begin
      fresh_from_reset = 1'b1;
      hsel = 1'b0;
      htrans = IDLE;
      haddr = noise[15:0];
      hwrite = noise[16];
      hsize = 3'b010;
      hwdata = noise;
      hready = 1'b1;
    end else begin

      // bus HREADY from the slave that owns the data phase
      case (data_owner)
        OWNER_DUT:   hready = hreadyout;
        OWNER_OTHER: hready = other_waits == 0;
        default:     hready = 1'b1;
      endcase

      // Write data is held for the whole data phase; other lanes and idle cycles carry noise.
      if (data_owner == OWNER_DUT && data_tag >= 0 && data_write)
        hwdata = data_wdata;
      else
        hwdata = noise;

      // A transfer to another slave sometimes goes first, so the design sees
      // HREADY low while it is not selected and while its own address phase waits.
      if (!address_valid && queue_tag.size() != 0 && !last_was_other && !fresh_from_reset && noise[7:5] == 3'b000) begin
        address_valid = 1'b1;
        address_owner = OWNER_OTHER;
        address_other_waits = noise[9:8];
        last_was_other = 1'b1;
      end else if (!address_valid && queue_tag.size() != 0) begin
        address_valid = 1'b1;
        address_owner = OWNER_DUT;
        address_tag = queue_tag.pop_front();
        address_addr = queue_addr.pop_front();
        address_write = queue_write.pop_front();
        address_size = queue_size.pop_front();
        address_wdata = queue_wdata.pop_front();
        address_expect = queue_expect.pop_front();
        last_was_other = 1'b0;
      end

      fresh_from_reset = 1'b0;
      if (address_valid && address_owner == OWNER_DUT) begin
        hsel = 1'b1;
        htrans = NONSEQ;
        haddr = address_addr;
        hwrite = address_write;
        hsize = {1'b0, address_size};
      end else if (address_valid) begin
        hsel = 1'b0;
        htrans = NONSEQ;
        haddr = noise[31:16];
        hwrite = noise[10];
        hsize = 3'b010;
      end else begin
        hsel = noise[11];
        htrans = IDLE;
        haddr = noise[31:16];
        hwrite = noise[12];
        hsize = {1'b0, noise[14:13] == 2'b11 ? 2'b10 : noise[14:13]};
      end
    end
  end

endmodule
