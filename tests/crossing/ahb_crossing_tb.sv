// Register handshake between hclk and clk with a late request route, swept over the clk phase.
`timescale 1ps/1ps

module ahb_crossing_case #(
  parameter int REQUEST_DELAY = 0,     // ps added to the request route
  parameter int CLOCK_PHASE   = 0      // ps by which clk starts after hclk
) (
  output logic done,
  output int   errors
);

  localparam int HCLK_PERIOD = 2000;
  localparam int CLK_PERIOD  = 1250;
  localparam int DRIVE_DELAY = 100;
  // The crossing paths' max-delay bound, plus 50 ps for the capture flop's setup and hold
  localparam int STABLE_BEFORE = 1300;
  localparam int STABLE_AFTER  = 50;
  localparam logic [11:0] CTRL    = 12'h000;
  localparam logic [11:0] CONFIG  = 12'h008;
  localparam logic [11:0] LOOKUPS = 12'h010;

  // CLOCKS AND RESETS
  logic hclk = 1'b0;
  logic clk  = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic rst_n = 1'b0;

  initial forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  initial begin
    #(CLOCK_PHASE);
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // DESIGN
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        request;
  logic        request_late = 1'b0;
  logic [9:0]  address;
  logic        write;
  logic [2:0]  write_data;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        ready;
  logic        enable;
  logic        flush_req;

  uoc_ahb_slave u_ahb (
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .request       (request),
    .address       (address),
    .write         (write),
    .write_data    (write_data),
    .acknowledge   (acknowledge),
    .read_data     (read_data),
    .ready         (ready)
  );

  // Transport delay, so that a request pulse is never swallowed
  always @(request) request_late <= #(REQUEST_DELAY) request;

  uoc_csr u_csr (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .request         (request_late),
    .address         (address),
    .write           (write),
    .write_data      (write_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .ready           (ready),
    .enable          (enable),
    .flush_req       (flush_req),
    .walk_busy       (1'b0),
    .return_valid    (2'b00),
    .return_hit      (2'b00),
    .return_conflict (2'b00),
    .return_forced   (2'b00),
    .fill_valid      (1'b0),
    .fill_ready      (1'b0),
    .snoop_valid     (1'b0),
    .snoop_ready     (1'b0),
    .snoop_page      (1'b0),
    .evict_valid     (1'b0),
    .evict_ready     (1'b0)
  );

  // CLK SIDE EVENTS
  int ctrl_writes = 0;
  int flushes = 0;
  int clears = 0;
  int disabled_cycles = 0;
  logic [2:0] first_ctrl_data = 'x;
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (checking) begin
      if (u_csr.ctrl_write) begin
        if (ctrl_writes == 0) first_ctrl_data = write_data;
        ctrl_writes++;
      end
      if (flush_req) flushes++;
      if (u_csr.clear) clears++;
      if (!enable) disabled_cycles++;
    end
  end

  // STABILITY AT THE CAPTURE EDGES
  // The clk side samples address, write and write data at each serve edge, and the hclk side samples read
  // data at each read completion. Through any route within the bound, each must be still around that edge.
  time copies_changed = 0;
  time read_data_changed = 0;
  time last_serve = -1;
  time last_read_capture = -1;

  always @(address or write or write_data) begin
    copies_changed = $time;
    if (checking && last_serve >= 0 && $time - last_serve <= STABLE_AFTER) begin
      $display("ahb crossing: delay %0d phase %0d: address or write data changes %0d ps after a serve edge",
               REQUEST_DELAY, CLOCK_PHASE, $time - last_serve);
      errors++;
    end
  end

  always @(read_data) begin
    read_data_changed = $time;
    if (checking && last_read_capture >= 0 && $time - last_read_capture <= STABLE_AFTER) begin
      $display("ahb crossing: delay %0d phase %0d: read data changes %0d ps after its capture edge",
               REQUEST_DELAY, CLOCK_PHASE, $time - last_read_capture);
      errors++;
    end
  end

  always @(posedge clk) begin
    if (checking && u_csr.serve) begin
      last_serve = $time;
      if ($time - copies_changed < STABLE_BEFORE) begin
        $display("ahb crossing: delay %0d phase %0d: serve edge %0d ps after address or write data changed",
                 REQUEST_DELAY, CLOCK_PHASE, $time - copies_changed);
        errors++;
      end
    end
  end

  always @(posedge hclk) begin
    if (checking && ahb_hresetn && u_ahb.complete && !write) begin
      last_read_capture = $time;
      if ($time - read_data_changed < STABLE_BEFORE) begin
        $display("ahb crossing: delay %0d phase %0d: read captured %0d ps after read data changed",
                 REQUEST_DELAY, CLOCK_PHASE, $time - read_data_changed);
        errors++;
      end
    end
  end

  // MASTER
  task automatic address_phase(input logic [11:0] offset, input logic is_write);
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= offset;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= is_write;
  endtask

  task automatic idle();
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
  endtask

  // One transfer: address phase, then the data phase until HREADYOUT
  task automatic transfer(input logic [11:0] offset, input logic is_write, input logic [31:0] data,
                          output logic [31:0] read_value, output logic response);
    address_phase(offset, is_write);
    @(posedge hclk);
    #(DRIVE_DELAY);
    idle();
    if (is_write) ahb_hwdata <= data;
    do @(posedge hclk); while (!ahb_hreadyout);
    read_value = ahb_hrdata;
    response = ahb_hresp;
    #(DRIVE_DELAY);
  endtask

  int timeout_edges;
  logic [31:0] value;
  logic response;

  initial begin
    done = 1'b0;
    errors = 0;

    // Both domains out of reset and the handshake ready
    repeat (4) @(posedge hclk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    timeout_edges = 0;
    while (!u_ahb.ready_sync && timeout_edges < 40) begin
      @(posedge hclk);
      timeout_edges++;
    end
    #(DRIVE_DELAY);

    // A write to a read-only register leaves 0x6 on HWDATA
    transfer(CONFIG, 1'b1, 32'h6, value, response);
    repeat (12) @(posedge hclk);
    #(DRIVE_DELAY);
    checking = 1'b1;

    // Read of LOOKUPS, cut short in its data phase by a one-cycle ahb_hresetn
    address_phase(LOOKUPS, 1'b0);
    @(posedge hclk);                   // T1 - 2 ns samples the address phase
    #(DRIVE_DELAY);
    idle();
    @(posedge hclk);                   // T1: the request rises
    #(DRIVE_DELAY);
    ahb_hresetn = 1'b0;
    @(posedge hclk);                   // T1 + 2 ns samples the reset
    #(DRIVE_DELAY);
    ahb_hresetn = 1'b1;

    // The first transfer after the release writes 1 to CTRL
    transfer(CTRL, 1'b1, 32'h1, value, response);
    if (response) begin
      $display("ahb crossing: delay %0d phase %0d: the CTRL write got ERROR", REQUEST_DELAY, CLOCK_PHASE);
      errors++;
    end
    transfer(CTRL, 1'b0, 32'h0, value, response);
    if (response || value != 32'h1) begin
      $display("ahb crossing: delay %0d phase %0d: CTRL reads %0h with response %0d", REQUEST_DELAY,
               CLOCK_PHASE, value, response);
      errors++;
    end
    repeat (20) @(posedge hclk);

    // EXPECTED EVENTS
    if (ctrl_writes != 1 || first_ctrl_data !== 3'b001) begin
      $display("ahb crossing: delay %0d phase %0d: %0d CTRL writes, the first with %b", REQUEST_DELAY,
               CLOCK_PHASE, ctrl_writes, first_ctrl_data);
      errors++;
    end
    if (flushes != 0 || clears != 0 || disabled_cycles != 0) begin
      $display("ahb crossing: delay %0d phase %0d: %0d flush and %0d clear pulses, ENABLE 0 for %0d cycles",
               REQUEST_DELAY, CLOCK_PHASE, flushes, clears, disabled_cycles);
      errors++;
    end
    done = 1'b1;
  end

endmodule

module ahb_crossing_tb;

  localparam int DELAYS = 5;          // 0 to 1,200 ps in steps of 300
  localparam int PHASES = 25;         // 0 to 1,200 ps in steps of 50
  localparam int CASES  = DELAYS * PHASES;

  logic done [CASES];
  int   errors [CASES];

  for (genvar delay = 0; delay < DELAYS; delay++) begin : g_delay
    for (genvar phase = 0; phase < PHASES; phase++) begin : g_phase
      ahb_crossing_case #(
        .REQUEST_DELAY (300 * delay),
        .CLOCK_PHASE   (50 * phase)
      ) u_case (
        .done   (done[delay * PHASES + phase]),
        .errors (errors[delay * PHASES + phase])
      );
    end
  end

  int finished;
  int failed;

  initial begin
    #(400_000);
    finished = 0;
    failed = 0;
    for (int index = 0; index < CASES; index++) begin
      if (done[index] === 1'b1) finished++;
      if (done[index] !== 1'b1 || errors[index] != 0) failed++;
    end
    $display("ahb crossing: %0d of %0d cases finished, %0d failed", finished, CASES, failed);
    if (failed == 0) $display("CROSSING PASS");
    else $display("CROSSING FAIL");
    $finish;
  end

endmodule
