module tb_reg_port;

  import xpt_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_reset_pin = 1'b1;
  logic        reg_reset_pin = 1'b1;
  logic        rst_n;
  logic        reg_rst_n;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        bus_we;
  logic        bus_re;
  logic [9:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;

  // CLOCKS WITH RANDOM PHASES
  real         clk_half = 4.1665;
  real         reg_half = 12.5;
  real         clk_start;
  real         reg_start;

  initial begin
    clk_start = real'($urandom_range(0, 8333)) / 1000.0;
    #(clk_start);
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    // 40 MHz within 0.2%, so the phase also drifts during the run
    reg_half = 12.5 * (1.0 + (real'($urandom_range(0, 400)) - 200.0) / 100000.0);
    reg_start = real'($urandom_range(0, 25000)) / 1000.0;
    #(reg_start);
    forever #(reg_half) reg_clk = ~reg_clk;
  end

  // RESETS, one synchronizer per clock as at the top level
  reset_sync u_core_reset (
    .clk(clk),
    .rst_n(core_reset_pin),
    .test_mode(1'b0),
    .rst_sync_n(rst_n)
  );

  reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_n(reg_reset_pin),
    .test_mode(1'b0),
    .rst_sync_n(reg_rst_n)
  );

  reg_port u_dut (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .bus_we(bus_we),
    .bus_re(bus_re),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_rdata(bus_rdata)
  );

  // REGISTER SLAVE ON CLK
  // Addresses 0x000 to 0x071 hold registers, reset with the core domain; the rest read 0.
  logic [31:0] slave [1024];
  logic [31:0] read_data;
  int          corrupt_reads = 0;
  int          phantom_ops = 0;

  function automatic bit mapped(int address);
    return address <= 'h071;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int a = 0; a < 1024; a++) begin
        slave[a] <= '0;
      end
      read_data <= '0;
    end else begin
      read_data <= '0;
      if (bus_we && mapped(int'(bus_addr))) begin
        slave[bus_addr] <= bus_wdata;
      end
      if (bus_re && mapped(int'(bus_addr))) begin
        read_data <= slave[bus_addr];
        if (corrupt_reads > 0) begin
          read_data <= slave[bus_addr] ^ 32'h0000_0100;
          corrupt_reads <= corrupt_reads - 1;
        end
      end
    end
  end

  // the top's column register: one cycle between the units' read data and the port
  logic [31:0] read_pipe;
  always_ff @(posedge clk) begin
    read_pipe <= read_data;
  end
  assign bus_rdata = read_pipe;

  // BUS MONITOR
  int          errors = 0;
  int          checks = 0;
  bit          op_write [$];
  int          op_address [$];
  int          op_data [$];
  realtime     op_time [$];
  logic        bus_we_before = 1'b0;
  logic        bus_re_before = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  always @(posedge clk) begin
    checks++;
    if (bus_we && bus_re) begin
      fail("bus_we and bus_re together");
    end
    if ((bus_we && bus_we_before) || (bus_re && bus_re_before)) begin
      fail("bus pulse longer than one cycle");
    end
    if (!rst_n && (bus_we || bus_re)) begin
      fail("bus access while the core domain is in reset");
    end
    if (bus_we || bus_re) begin
      op_write.push_back(bus_we);
      op_address.push_back(int'(bus_addr));
      op_data.push_back(int'(bus_wdata));
      op_time.push_back($realtime);
      if (phantom_ops > 0) begin
        op_write.push_back(bus_we);
        op_address.push_back(int'(bus_addr));
        op_data.push_back(int'(bus_wdata));
        op_time.push_back($realtime);
        phantom_ops--;
      end
    end
    bus_we_before = bus_we;
    bus_re_before = bus_re;
  end

  // HANDSHAKE MONITOR ON REG_CLK
  logic        req_seen = 1'b0;
  logic        ack_seen = 1'b0;
  logic [31:0] rdata_seen = '0;
  realtime     core_reset_since = 0;
  bit          core_in_reset = 1'b0;

  always @(negedge rst_n) begin
    core_in_reset = 1'b1;
    core_reset_since = $realtime;
  end

  always @(posedge rst_n) begin
    core_in_reset = 1'b0;
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n && reg_ack) begin
      fail("reg_ack high while the reg_clk domain is in reset");
    end
    if (reg_ack && !ack_seen && !req_seen) begin
      fail("reg_ack rose without a request");
    end
    if (!reg_ack && ack_seen && req_seen && reg_rst_n && rst_n) begin
      fail("reg_ack fell before reg_req");
    end
    if (reg_ack && ack_seen && reg_rdata != rdata_seen) begin
      fail("reg_rdata changed while reg_ack is high");
    end
    // An acknowledge already in the synchronizer may still arrive just after the core reset starts.
    if (reg_ack && !ack_seen && core_in_reset && ($realtime - core_reset_since) > 80.0) begin
      fail("reg_ack rose while the core domain is in reset");
    end
    req_seen = reg_req;
    ack_seen = reg_ack;
    rdata_seen = reg_rdata;
  end

  // HOST
  logic [31:0] expected [1024];
  bit          unknown [1024];
  int          transfers = 0;
  int          reads_checked = 0;
  int          redone_after_reset = 0;
  int          wiped_by_reset = 0;
  int          interrupted_done = 0;
  int          interrupted_dropped = 0;
  int          ack_edges_min = 1000;
  int          ack_edges_max = 0;
  int          release_edges_min = 1000;
  int          release_edges_max = 0;
  bit          measure = 1'b0;

  task automatic clear_expected();
    for (int a = 0; a < 1024; a++) begin
      expected[a] = '0;
      unknown[a] = 1'b0;
    end
  endtask

  function automatic logic [31:0] read_value(int address);
    if (address == int'(ADDR_ID)) begin
      return ID_VALUE;
    end
    if (!mapped(address)) begin
      return '0;
    end
    return expected[address];
  endfunction

  // One four-phase transfer. It gives up when the reg_clk reset starts or after timeout cycles.
  // With at_once the request rises now, else 1 ns after the next reg_clk edge.
  task automatic transfer(input bit write, input int address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit acknowledged, input int timeout,
                          input bit at_once = 1'b0);
    int waited;
    acknowledged = 1'b0;
    rdata = 'x;
    if (!at_once) begin
      @(posedge reg_clk);
      #1;
    end
    reg_we = write;
    reg_addr = 10'(address);
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (1) begin
      @(posedge reg_clk);
      if (reg_ack) begin
        acknowledged = 1'b1;
        rdata = reg_rdata;
        break;
      end
      if (!reg_reset_pin || waited >= timeout) begin
        break;
      end
      waited++;
    end
    #1;
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 10'($urandom);
    reg_wdata = $urandom;
    if (acknowledged) begin
      int released;
      released = 0;
      while (reg_ack) begin
        @(posedge reg_clk);
        released++;
      end
      // reg_clk edges from the request to the acknowledge, and from the request falling to reg_ack low
      if (measure) begin
        ack_edges_min = (waited + 1 < ack_edges_min) ? waited + 1 : ack_edges_min;
        ack_edges_max = (waited + 1 > ack_edges_max) ? waited + 1 : ack_edges_max;
        release_edges_min = (released < release_edges_min) ? released : release_edges_min;
        release_edges_max = (released > release_edges_max) ? released : release_edges_max;
      end
    end
    transfers++;
  endtask

  // A transfer of a working port: acknowledged, one bus access, the right data.
  task automatic checked_transfer(bit write, int address, logic [31:0] data, bit at_once = 1'b0);
    logic [31:0] rdata;
    bit          acknowledged;
    transfer(write, address, data, rdata, acknowledged, 200, at_once);
    if (!acknowledged) begin
      fail($sformatf("no acknowledge for %s of 0x%0h", write ? "write" : "read", address));
      return;
    end
    if (op_write.size() != 1) begin
      fail($sformatf("%0d bus accesses for one transfer to 0x%0h", op_write.size(), address));
    end else if (op_write[0] != write || op_address[0] != address || (write && op_data[0] != int'(data))) begin
      fail($sformatf("bus access %0d 0x%0h 0x%0h for transfer %0d 0x%0h 0x%0h", op_write[0], op_address[0],
                     op_data[0], write, address, data));
    end
    op_write.delete();
    op_address.delete();
    op_data.delete();
    op_time.delete();
    if (write) begin
      if (mapped(address)) begin
        expected[address] = data;
        unknown[address] = 1'b0;
      end
    end else begin
      reads_checked++;
      if (!unknown[address] && rdata != read_value(address)) begin
        fail($sformatf("read of 0x%0h gave 0x%0h, expected 0x%0h", address, rdata, read_value(address)));
      end
      if (unknown[address]) begin
        expected[address] = rdata;
        unknown[address] = 1'b0;
      end
    end
  endtask

  function automatic int random_address();
    case ($urandom_range(0, 9))
      0: return int'(ADDR_ID);
      1: return $urandom_range('h072, 'h3FF);
      default: return $urandom_range(0, 'h071);
    endcase
  endfunction

  task automatic random_traffic(int count);
    for (int n = 0; n < count; n++) begin
      checked_transfer(1'($urandom_range(0, 1)), random_address(), $urandom);
    end
  endtask

  task automatic drain_ops();
    op_write.delete();
    op_address.delete();
    op_data.delete();
    op_time.delete();
  endtask

  // Returns 1 ns into the first reg_clk cycle after the reg_clk domain leaves reset.
  task automatic wait_reg_release();
    if (!reg_rst_n) begin
      @(posedge reg_rst_n);
    end
    #1;
  endtask

  initial begin
    logic [31:0] rdata;
    logic [31:0] data;
    bit          acknowledged;
    int          address;
    realtime     release_time;
    realtime     reset_start;
    int          executed_after;

    if ($test$plusargs("break_read")) begin
      corrupt_reads = 1;
    end
    clear_expected();
    #1;
    core_reset_pin = 1'b0;
    reg_reset_pin = 1'b0;
    #100;
    core_reset_pin = 1'b1;
    reg_reset_pin = 1'b1;
    wait_reg_release();
    repeat (2) @(posedge reg_clk);

    // BACK-TO-BACK TRAFFIC, ID AND UNMAPPED ADDRESSES
    checked_transfer(1'b0, int'(ADDR_ID), '0);
    checked_transfer(1'b1, int'(ADDR_ID), 32'hFFFF_FFFF);
    checked_transfer(1'b0, int'(ADDR_ID), '0);
    checked_transfer(1'b0, 'h3FF, '0);
    measure = 1'b1;
    random_traffic(400);
    measure = 1'b0;
    if ($test$plusargs("break_ops")) begin
      phantom_ops = 1;
      random_traffic(5);
    end

    // CORE RESET ALONE, IN MID-TRANSFER
    // A transfer acknowledged after the core reset was executed after it; one acknowledged before was wiped.
    for (int n = 0; n < 40; n++) begin
      address = $urandom_range(0, 'h071);
      data = $urandom;
      drain_ops();
      fork
        transfer(1'b1, address, data, rdata, acknowledged, 400);
        begin
          #(real'($urandom_range(0, 350)));
          reset_start = $realtime;
          core_reset_pin = 1'b0;
          #(real'($urandom_range(5, 200)));
          core_reset_pin = 1'b1;
          @(posedge rst_n);
          release_time = $realtime;
        end
      join
      if (!acknowledged) begin
        fail("write not acknowledged across a core reset");
      end
      clear_expected();
      executed_after = 0;
      for (int i = 0; i < op_time.size(); i++) begin
        if (op_time[i] > release_time) begin
          executed_after++;
        end
      end
      if (executed_after > 1) begin
        fail("write executed twice after a core reset");
      end
      if (executed_after == 1) begin
        expected[address] = data;
        redone_after_reset++;
      end else begin
        wiped_by_reset++;
      end
      drain_ops();
      checked_transfer(1'b0, address, '0);
      random_traffic(3);
    end

    // REQUEST WAITING FOR THE CORE DOMAIN, TAKEN IN THE FIRST CYCLES AFTER ITS RESET
    for (int n = 0; n < 10; n++) begin
      address = $urandom_range(0, 'h071);
      data = $urandom;
      drain_ops();
      fork
        transfer(1'b1, address, data, rdata, acknowledged, 400);
        begin
          core_reset_pin = 1'b0;
          #(real'($urandom_range(300, 600)));
          core_reset_pin = 1'b1;
          @(posedge rst_n);
          release_time = $realtime;
        end
      join
      clear_expected();
      if (!acknowledged) begin
        fail("request waiting for the core reset not acknowledged");
      end
      if (op_time.size() != 1) begin
        fail($sformatf("%0d bus accesses for a request made during a core reset", op_time.size()));
      end else if (op_time[0] > release_time + 4 * 8.334) begin
        fail($sformatf("access %0t after the core reset ended", op_time[0] - release_time));
      end
      expected[address] = data;
      drain_ops();
      checked_transfer(1'b0, address, '0);
    end

    // REG_CLK RESET ALONE, IN MID-TRANSFER, AND AN ACCESS IN THE FIRST CYCLE AFTER IT
    // The interrupted write has taken effect exactly when its bus access was made.
    for (int n = 0; n < 40; n++) begin
      address = $urandom_range(0, 'h071);
      data = $urandom;
      drain_ops();
      fork
        transfer(1'b1, address, data, rdata, acknowledged, 400);
        begin
          #(real'($urandom_range(0, 350)));
          reg_reset_pin = 1'b0;
          #(real'($urandom_range(40, 120)));
          reg_reset_pin = 1'b1;
        end
      join
      wait_reg_release();
      if (op_time.size() > 1) begin
        fail("interrupted write executed more than once");
      end
      if (op_time.size() == 1) begin
        expected[address] = data;
        interrupted_done++;
      end else begin
        interrupted_dropped++;
      end
      drain_ops();
      checked_transfer(1'b0, address, '0, 1'b1);
      checked_transfer(1'b1, address, ~data);
      checked_transfer(1'b0, address, '0);
    end

    // A REQUEST RAISED DURING THE REG_CLK RESET IS IGNORED UNTIL IT FALLS
    for (int n = 0; n < 10; n++) begin
      address = $urandom_range(0, 'h071);
      drain_ops();
      @(posedge reg_clk);
      #1;
      reg_reset_pin = 1'b0;
      #(real'($urandom_range(1, 30)));
      reg_we = 1'b1;
      reg_addr = 10'(address);
      reg_wdata = 32'hDEAD_0000 + n;
      reg_req = 1'b1;
      #(real'($urandom_range(30, 200)));
      reg_reset_pin = 1'b1;
      wait_reg_release();
      if ($test$plusargs("break_held")) begin
        // bad input: the request drops for two cycles, so it is a new request
        reg_req = 1'b0;
        repeat (2) @(posedge reg_clk);
        #1;
        reg_req = 1'b1;
      end
      repeat (20) @(posedge reg_clk);
      if (reg_ack || op_time.size() != 0) begin
        fail("request held across the reg_clk reset was taken");
      end
      #1;
      reg_req = 1'b0;
      drain_ops();
      checked_transfer(1'b0, address, '0);
      checked_transfer(1'b1, address, 32'h1234_0000 + n);
      checked_transfer(1'b0, address, '0);
    end

    // BOTH DOMAINS RESET TOGETHER, IN MID-TRANSFER
    for (int n = 0; n < 10; n++) begin
      fork
        transfer(1'($urandom_range(0, 1)), $urandom_range(0, 'h071), $urandom, rdata, acknowledged, 400);
        begin
          #(real'($urandom_range(0, 300)));
          core_reset_pin = 1'b0;
          reg_reset_pin = 1'b0;
          #(real'($urandom_range(40, 120)));
          core_reset_pin = 1'b1;
          reg_reset_pin = 1'b1;
        end
      join
      wait_reg_release();
      if (!rst_n) begin
        @(posedge rst_n);
      end
      clear_expected();
      drain_ops();
      checked_transfer(1'b0, $urandom_range(0, 'h071), '0, 1'b1);
      random_traffic(10);
    end

    $display("core reset in mid-write: %0d executed after the reset, %0d wiped; reg_clk reset in mid-write: %0d done, %0d dropped",
             redone_after_reset, wiped_by_reset, interrupted_done, interrupted_dropped);
    $display("reg_clk edges from reg_req to reg_ack: %0d to %0d; from reg_req low to reg_ack low: %0d to %0d",
             ack_edges_min, ack_edges_max, release_edges_min, release_edges_max);
    $display("%0d transfers, %0d reads checked, clk phase %0.3f ns, reg_clk phase %0.3f ns, half period %0.4f ns",
             transfers, reads_checked, clk_start, reg_start, reg_half);
    if (errors == 0 && reads_checked > 200) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL: %0d errors", errors);
      $fatal(1, "register port bench failed");
    end
    $finish;
  end

endmodule
