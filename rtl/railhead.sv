// Railhead-MTC top: eight-context RV32IM core with hardware real-time scheduling.
module railhead
  import rh_pkg::*;
#(
  parameter int THREADS = 8
) (
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  // host slave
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
  // peripheral master
  output logic [31:0] pm_haddr,
  output logic [1:0]  pm_htrans,
  output logic        pm_hwrite,
  output logic [2:0]  pm_hsize,
  output logic [2:0]  pm_hburst,
  output logic [3:0]  pm_hprot,
  output logic        pm_hmastlock,
  output logic [31:0] pm_hwdata,
  input  logic [31:0] pm_hrdata,
  input  logic        pm_hready,
  input  logic        pm_hresp,
  // events
  input  logic [31:0] event_in,
  output logic [7:0]  deadline_miss
);

  // The scan chains are stitched by the flow.
  logic unused_scan;
  assign unused_scan = ^scan_in;
  assign scan_out = '0;

  logic                         rst_core_sync_n;

  // host request
  logic                         host_valid;
  logic                         host_valid_copy;
  logic [15:0]                  host_addr;
  logic                         host_write;
  logic [1:0]                   host_size;
  logic [31:0]                  host_wdata;
  logic                         host_done;
  logic [31:0]                  host_rdata;
  logic                         host_error;
  logic                         host_live;
  logic [3:0]                   host_mask;
  logic                         host_imem_valid;
  logic                         host_imem_select;
  logic [31:0]                  host_imem_rdata;
  logic                         host_dmem_announce;
  logic [31:0]                  host_dmem_rdata;
  logic                         reg_valid;
  logic [8:0]                   reg_addr;
  logic                         reg_write;
  logic [31:0]                  reg_wdata;
  logic                         reg_hit;
  logic [31:0]                  reg_rdata;
  logic                         reg_error;
  logic                         start_pc_access;
  logic                         start_pc_write;

  // scheduler
  logic [THREADS-1:0]           issue_ready;
  logic [THREADS-1:0]           latency_wait;
  logic [THREADS-1:0]           withhold;
  logic                         select_valid;
  logic [THREADS-1:0]           select_onehot;
  logic [2:0]                   select_thread;
  logic [THREADS*THREADS-1:0]   rank_beats;
  logic [THREADS-1:0]           running;
  logic [THREADS-1:0]           start_apply;
  logic [THREADS-1:0]           stop_apply;
  logic [THREADS-1:0]           quiet;
  logic [THREADS-1:0]           wake;
  logic [THREADS-1:0]           wake_first;
  logic [THREADS-1:0]           hrt_load;
  logic [THREADS-1:0]           hrt_param;
  logic [THREADS-1:0]           hrt_flags;

  // pipeline
  logic                         d_valid;
  logic [2:0]                   d_thread;
  logic [12:2]                  d_pc;
  logic                         d_held;
  logic [31:0]                  d_word;
  logic                         read_a_enable;
  logic [7:0]                   read_a_addr;
  logic                         read_b_enable;
  logic [7:0]                   read_b_addr;
  logic                         o_valid;
  logic [2:0]                   o_thread;
  logic [12:2]                  o_pc;
  logic                         o_held;
  control_t                     o_control;
  logic [31:0]                  o_imm;
  logic [4:0]                   o_rd;
  logic [4:0]                   o_rs1;
  logic [4:0]                   o_rs2;
  logic [31:0]                  operand_a;
  logic [31:0]                  operand_b;
  logic [31:0]                  store_value;
  logic                         e_valid;
  logic                         e_writes;
  logic [2:0]                   e_thread;
  logic [4:0]                   e_rd;
  logic                         m_valid;
  logic                         m_write;
  logic [2:0]                   m_thread;
  logic [4:0]                   m_rd;
  logic [31:0]                  m_result;
  logic                         w_valid;
  logic                         w_write;
  logic [2:0]                   w_thread;
  logic [4:0]                   w_rd;
  logic [31:0]                  w_result;
  logic [31:0]                  w_data;
  logic                         decide_valid;
  logic [2:0]                   decide_thread;
  logic                         decide_pop;
  logic                         decide_unit;
  logic                         decide_divider;
  logic                         redirect_valid;
  logic [2:0]                   redirect_thread;
  logic [12:2]                  redirect_pc;
  logic [THREADS-1:0]           unit_release;
  logic                         trap_valid;
  logic [2:0]                   trap_thread;
  logic [3:0]                   trap_cause;
  logic [12:2]                  trap_pc;
  logic                         trap_record;
  logic                         wfi_valid;
  logic [2:0]                   wfi_thread;
  logic                         accept_valid;
  logic [2:0]                   accept_thread;

  // divider
  logic                         div_start;
  logic [2:0]                   div_thread;
  logic [1:0]                   div_operation;
  logic [31:0]                  div_dividend;
  logic [31:0]                  div_divisor;
  logic                         div_busy;
  logic [2:0]                   div_owner;
  logic                         div_done;
  logic [2:0]                   div_done_thread;
  logic [31:0]                  div_done_result;

  // load and store
  logic                         dmem_request;
  logic                         periph_request;
  logic [31:0]                  access_addr;
  logic                         access_write;
  logic [1:0]                   access_size;
  logic [31:0]                  access_store_value;
  logic                         dmem_refused;
  logic [31:0]                  counter_value;
  logic                         w_from_lanes;
  logic [1:0]                   w_offset;
  logic [2:0]                   w_funct3;
  logic [31:0]                  load_value;
  logic                         w_retire;
  logic [31:0]                  cycle_count;
  logic [31:0]                  instret_count;

  // peripheral master
  logic                         request;
  logic [2:0]                   request_thread;
  logic [31:0]                  request_addr;
  logic                         request_write;
  logic [1:0]                   request_size;
  logic [31:0]                  request_wdata;
  logic                         periph_done;
  logic [2:0]                   periph_done_thread;
  logic [31:0]                  periph_done_rdata;
  logic                         periph_done_error;
  logic [THREADS-1:0]           slot_busy;

  // RESET
  rh_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rst_sync_n(rst_core_sync_n)
  );

  // HOST SLAVE
  rh_host_slave u_host_slave (
    .clk_fabric     (clk_fabric),
    .rst_fabric_n   (rst_fabric_n),
    .clk_core       (clk_core),
    .rst_core_sync_n(rst_core_sync_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .hs_hsel        (hs_hsel),
    .hs_haddr       (hs_haddr),
    .hs_htrans      (hs_htrans),
    .hs_hwrite      (hs_hwrite),
    .hs_hsize       (hs_hsize),
    .hs_hburst      (hs_hburst),
    .hs_hprot       (hs_hprot),
    .hs_hwdata      (hs_hwdata),
    .hs_hready      (hs_hready),
    .hs_hreadyout   (hs_hreadyout),
    .hs_hresp       (hs_hresp),
    .hs_hrdata      (hs_hrdata),
    .host_valid     (host_valid),
    .host_valid_copy(host_valid_copy),
    .host_addr      (host_addr),
    .host_write     (host_write),
    .host_size      (host_size),
    .host_wdata     (host_wdata),
    .host_done      (host_done),
    .host_rdata     (host_rdata),
    .host_error     (host_error)
  );

  // HOST REQUESTS AND PIPELINE REGISTERS
  // A trap of a thread that STOP has already taken out of running is not
  // recorded, as the scheduler does not halt it either.
  assign trap_record = trap_valid & running[trap_thread];

  rh_host_regs #(
    .THREADS(THREADS)
  ) u_host_regs (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
    .host_valid     (host_valid),
    .host_valid_copy(host_valid_copy),
    .host_addr      (host_addr),
    .host_write     (host_write),
    .host_size      (host_size),
    .host_wdata     (host_wdata),
    .host_done      (host_done),
    .host_rdata     (host_rdata),
    .host_error     (host_error),
    .host_live      (host_live),
    .host_mask      (host_mask),
    .imem_valid     (host_imem_valid),
    .imem_select    (host_imem_select),
    .imem_rdata     (host_imem_rdata),
    .dmem_announce  (host_dmem_announce),
    .dmem_rdata     (host_dmem_rdata),
    .reg_valid      (reg_valid),
    .reg_addr       (reg_addr),
    .reg_write      (reg_write),
    .reg_wdata      (reg_wdata),
    .reg_hit        (reg_hit),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .start_pc_access(start_pc_access),
    .start_pc_write (start_pc_write),
    .trap_valid     (trap_record),
    .trap_thread    (trap_thread),
    .trap_cause     (trap_cause),
    .trap_pc        (trap_pc),
    .start_apply    (start_apply),
    .hrt_flags      (hrt_flags),
    .cycle_count    (cycle_count),
    .instret_count  (instret_count)
  );

  // SCHEDULER AND EVENTS
  rh_sched #(
    .THREADS(THREADS)
  ) u_sched (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .issue_ready  (issue_ready),
    .latency_wait (latency_wait),
    .withhold     (withhold),
    .select_valid (select_valid),
    .select_onehot(select_onehot),
    .select_thread(select_thread),
    .rank_beats   (rank_beats),
    .running      (running),
    .start_apply  (start_apply),
    .stop_apply   (stop_apply),
    .quiet        (quiet),
    .trap_valid   (trap_valid),
    .trap_thread  (trap_thread),
    .wfi_valid    (wfi_valid),
    .wfi_thread   (wfi_thread),
    .wake         (wake),
    .wake_first   (wake_first),
    .accept_valid (accept_valid),
    .accept_thread(accept_thread),
    .hrt_load     (hrt_load),
    .hrt_param    (hrt_param),
    .deadline_miss(deadline_miss),
    .event_in     (event_in),
    .reg_valid    (reg_valid),
    .reg_addr     (reg_addr),
    .reg_write    (reg_write),
    .reg_wdata    (reg_wdata),
    .reg_hit      (reg_hit),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error)
  );

  // A wake needs no action in the pipeline, since the word after WFI stays buffered.
  logic unused_wake;
  assign unused_wake = ^wake;

  // A thread is quiet once no stage, divide or peripheral slot holds its work.
  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      quiet[thread] = ~((d_valid & (d_thread == 3'(thread)))
                      | (o_valid & (o_thread == 3'(thread)))
                      | (e_valid & (e_thread == 3'(thread)))
                      | (m_valid & (m_thread == 3'(thread)))
                      | (w_valid & (w_thread == 3'(thread)))
                      | (redirect_valid & (redirect_thread == 3'(thread)))
                      | (div_busy & (div_owner == 3'(thread)))
                      | slot_busy[thread]);
    end
  end

  // FETCH
  rh_fetch #(
    .THREADS(THREADS)
  ) u_fetch (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
    .running        (running),
    .select_valid   (select_valid),
    .select_onehot  (select_onehot),
    .select_thread  (select_thread),
    .start_apply    (start_apply),
    .issue_ready    (issue_ready),
    .latency_wait   (latency_wait),
    .withhold       (withhold),
    .host_slot      (host_dmem_announce),
    .d_valid        (d_valid),
    .d_thread       (d_thread),
    .d_pc           (d_pc),
    .d_held         (d_held),
    .d_word         (d_word),
    .decide_valid   (decide_valid),
    .decide_thread  (decide_thread),
    .decide_pop     (decide_pop),
    .decide_unit    (decide_unit),
    .decide_divider (decide_divider),
    .redirect_valid (redirect_valid),
    .redirect_thread(redirect_thread),
    .redirect_pc    (redirect_pc),
    .unit_release   (unit_release),
    .trap_valid     (trap_valid),
    .trap_thread    (trap_thread),
    .divider_busy   (div_busy),
    .host_imem_valid(host_imem_valid),
    .host_imem_select(host_imem_select),
    .host_write     (host_write),
    .host_addr      (host_addr[12:2]),
    .host_mask      (host_mask),
    .host_wdata     (host_wdata),
    .start_pc_access(start_pc_access),
    .start_pc_write (start_pc_write),
    .host_imem_rdata(host_imem_rdata)
  );

  // DECODE
  rh_decode u_decode (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .d_valid      (d_valid),
    .d_thread     (d_thread),
    .d_pc         (d_pc),
    .d_held       (d_held),
    .d_word       (d_word),
    .read_a_enable(read_a_enable),
    .read_a_addr  (read_a_addr),
    .read_b_enable(read_b_enable),
    .read_b_addr  (read_b_addr),
    .o_valid      (o_valid),
    .o_thread     (o_thread),
    .o_pc         (o_pc),
    .o_held       (o_held),
    .o_control    (o_control),
    .o_imm        (o_imm),
    .o_rd         (o_rd),
    .o_rs1        (o_rs1),
    .o_rs2        (o_rs2)
  );

  // OPERANDS
  rh_operand u_operand (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .read_a_enable(read_a_enable),
    .read_a_addr  (read_a_addr),
    .read_b_enable(read_b_enable),
    .read_b_addr  (read_b_addr),
    .o_valid      (o_valid),
    .o_thread     (o_thread),
    .o_pc         (o_pc),
    .o_control    (o_control),
    .o_imm        (o_imm),
    .o_rs1        (o_rs1),
    .o_rs2        (o_rs2),
    .e_writes     (e_writes),
    .e_thread     (e_thread),
    .e_rd         (e_rd),
    .m_write      (m_write),
    .m_thread     (m_thread),
    .m_rd         (m_rd),
    .m_result     (m_result),
    .w_write      (w_write),
    .w_thread     (w_thread),
    .w_rd         (w_rd),
    .w_result     (w_result),
    .w_data       (w_data),
    .operand_a    (operand_a),
    .operand_b    (operand_b),
    .store_value  (store_value)
  );

  // EXECUTE
  rh_execute #(
    .THREADS(THREADS)
  ) u_execute (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .o_valid           (o_valid),
    .o_thread          (o_thread),
    .o_pc              (o_pc),
    .o_held            (o_held),
    .o_control         (o_control),
    .o_offset          (o_imm[12:0]),
    .o_rd              (o_rd),
    .operand_a         (operand_a),
    .operand_b         (operand_b),
    .store_value       (store_value),
    .e_valid           (e_valid),
    .e_writes          (e_writes),
    .e_thread          (e_thread),
    .e_rd              (e_rd),
    .m_valid           (m_valid),
    .m_write           (m_write),
    .m_thread          (m_thread),
    .m_rd              (m_rd),
    .m_result          (m_result),
    .w_valid           (w_valid),
    .w_write           (w_write),
    .w_thread          (w_thread),
    .w_rd              (w_rd),
    .w_result          (w_result),
    .w_data            (w_data),
    .decide_valid      (decide_valid),
    .decide_thread     (decide_thread),
    .decide_pop        (decide_pop),
    .decide_unit       (decide_unit),
    .decide_divider    (decide_divider),
    .redirect_valid    (redirect_valid),
    .redirect_thread   (redirect_thread),
    .redirect_pc       (redirect_pc),
    .unit_release      (unit_release),
    .trap_valid        (trap_valid),
    .trap_thread       (trap_thread),
    .trap_cause        (trap_cause),
    .trap_pc           (trap_pc),
    .wfi_valid         (wfi_valid),
    .wfi_thread        (wfi_thread),
    .accept_valid      (accept_valid),
    .accept_thread     (accept_thread),
    .wake_first        (wake_first),
    .start_apply       (start_apply),
    .div_start         (div_start),
    .div_thread        (div_thread),
    .div_operation     (div_operation),
    .div_dividend      (div_dividend),
    .div_divisor       (div_divisor),
    .div_busy          (div_busy),
    .div_owner         (div_owner),
    .div_done          (div_done),
    .div_done_thread   (div_done_thread),
    .div_done_result   (div_done_result),
    .dmem_request      (dmem_request),
    .periph_request    (periph_request),
    .access_addr       (access_addr),
    .access_write      (access_write),
    .access_size       (access_size),
    .access_store_value(access_store_value),
    .dmem_refused      (dmem_refused),
    .counter_value     (counter_value),
    .periph_done       (periph_done),
    .periph_done_thread(periph_done_thread),
    .periph_done_rdata (periph_done_rdata),
    .periph_done_error (periph_done_error),
    .w_from_lanes      (w_from_lanes),
    .w_offset          (w_offset),
    .w_funct3          (w_funct3),
    .load_value        (load_value),
    .w_retire          (w_retire)
  );

  // DIVIDER
  rh_div u_div (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .scan_en     (scan_en),
    .start       (div_start),
    .start_thread(div_thread),
    .operation   (div_operation),
    .dividend    (div_dividend),
    .divisor     (div_divisor),
    .busy        (div_busy),
    .owner       (div_owner),
    .done        (div_done),
    .done_thread (div_done_thread),
    .done_result (div_done_result)
  );

  // LOAD AND STORE
  rh_lsu #(
    .THREADS(THREADS)
  ) u_lsu (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .access_thread     (e_thread),
    .dmem_request      (dmem_request),
    .periph_request    (periph_request),
    .access_addr       (access_addr),
    .access_write      (access_write),
    .access_size       (access_size),
    .access_store_value(access_store_value),
    .dmem_refused      (dmem_refused),
    .counter_value     (counter_value),
    .w_from_lanes      (w_from_lanes),
    .w_offset          (w_offset),
    .w_funct3          (w_funct3),
    .w_result          (w_result),
    .load_value        (load_value),
    .retire            (w_retire),
    .hrt_load          (hrt_load),
    .hrt_param         (hrt_param),
    .hrt_flags         (hrt_flags),
    .cycle_count       (cycle_count),
    .instret_count     (instret_count),
    .host_announce     (host_dmem_announce),
    .host_enable       (host_live),
    .host_addr         (host_addr[11:2]),
    .host_write        (host_write),
    .host_mask         (host_mask),
    .host_wdata        (host_wdata),
    .host_rdata        (host_dmem_rdata),
    .request           (request),
    .request_thread    (request_thread),
    .request_addr      (request_addr),
    .request_write     (request_write),
    .request_size      (request_size),
    .request_wdata     (request_wdata)
  );

  // PERIPHERAL MASTER
  rh_periph_master #(
    .THREADS(THREADS)
  ) u_periph_master (
    .clk_core       (clk_core),
    .rst_core_sync_n(rst_core_sync_n),
    .clk_fabric     (clk_fabric),
    .rst_fabric_n   (rst_fabric_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .request        (request),
    .request_thread (request_thread),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_size   (request_size),
    .request_wdata  (request_wdata),
    .rank_beats     (rank_beats),
    .discard        (stop_apply),
    .done           (periph_done),
    .done_thread    (periph_done_thread),
    .done_rdata     (periph_done_rdata),
    .done_error     (periph_done_error),
    .slot_busy      (slot_busy),
    .pm_haddr       (pm_haddr),
    .pm_htrans      (pm_htrans),
    .pm_hwrite      (pm_hwrite),
    .pm_hsize       (pm_hsize),
    .pm_hburst      (pm_hburst),
    .pm_hprot       (pm_hprot),
    .pm_hmastlock   (pm_hmastlock),
    .pm_hwdata      (pm_hwdata),
    .pm_hrdata      (pm_hrdata),
    .pm_hready      (pm_hready),
    .pm_hresp       (pm_hresp)
  );

endmodule
