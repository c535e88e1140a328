// ---------------------------------------------------------------
// ahb_master.sv : AHB-Lite master and protocol monitor for ibfb_tb
// ---------------------------------------------------------------

module ahb_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [13:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int QUEUE = 1100;
  localparam int WAIT_LIMIT = 1200;

  localparam logic [1:0] IDLE = 2'b00;

  // Transfer queue and results
  logic [1:0]  queue_trans [QUEUE];
  logic        queue_sel   [QUEUE];
  logic        queue_write [QUEUE];
  logic [2:0]  queue_size  [QUEUE];
  logic [13:0] queue_addr  [QUEUE];
  logic [31:0] queue_wdata [QUEUE];
  logic [31:0] result_rdata   [QUEUE];
  logic        result_error   [QUEUE];
  logic        result_done    [QUEUE];
  logic        result_aborted [QUEUE];
  logic        result_cancelled [QUEUE];
  int          result_waits   [QUEUE];
  int          queue_count;

  // Engine options and counters
  logic        cancel_on_error;
  logic        hold_hready_low;
  int          hold_cycles;
  real         first_sample_ns;
  int          errors;
  int          error_lines;

  std::semaphore bus_lock = new(1);

  // Bus HREADY as an interconnect gives it: the slave's own HREADYOUT in
  // its data phase, and the default slave's (always ready) otherwise.
  logic owner;

  initial owner = 1'b0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      owner <= 1'b0;
    else if (hready)
      owner <= hsel;

  assign hready = hold_hready_low ? 1'b0 : owner ? hreadyout : 1'b1;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    queue_count = 0;
    cancel_on_error = 1'b0;
    hold_hready_low = 1'b0;
    hold_cycles = 0;
    first_sample_ns = 0.0;
    errors = 0;
    error_lines = 0;
  end

  function automatic void protocol_error(input string text);
    errors++;
    if (error_lines < 10)
      $display("FAIL ahb_protocol: %s at %0t", text, $realtime);
    error_lines++;
  endfunction

  // ---------------------------------------------------------------
  // Queue building
  // ---------------------------------------------------------------

  task automatic acquire();
    bus_lock.get(1);
  endtask

  task automatic release_bus();
    bus_lock.put(1);
  endtask

  function automatic void clear();
    queue_count = 0;
    first_sample_ns = 0.0;
    hold_cycles = 0;
  endfunction

  function automatic void add(input logic [1:0] trans, input logic write, input logic [13:0] addr,
                              input logic [31:0] wdata, input logic [2:0] size = 3'd2, input logic sel = 1'b1);
    if (queue_count >= QUEUE) begin
      protocol_error("transfer queue overflow in the testbench");
      return;
    end
    queue_trans[queue_count] = trans;
    queue_sel[queue_count] = sel;
    queue_write[queue_count] = write;
    queue_size[queue_count] = size;
    queue_addr[queue_count] = addr;
    queue_wdata[queue_count] = wdata;
    queue_count++;
  endfunction

  function automatic void drive_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
  endfunction

  // ---------------------------------------------------------------
  // Pipelined engine
  // ---------------------------------------------------------------
  // Outputs change 1 ns after the rising edge. Slave outputs are taken at
  // the falling edge, where they hold the values of the next rising edge.
  // A reset seen at a rising edge abandons the queue, as the master's own
  // reset would. hold_cycles keeps the bus HREADY low for the first cycles,
  // as another slave's wait states would.

  // One process runs every queue, so the engine is built once however
  // many places call run().
  bit run_request;

  initial run_request = 1'b0;

  task automatic run();
    run_request = 1'b1;
    wait (!run_request);
  endtask

  initial forever begin
    wait (run_request);
    engine();
    run_request = 1'b0;
  end

  task automatic engine();
    int address_index;
    int data_index;
    logic ready;
    logic response;
    logic [31:0] read_data;
    logic insert_idle;
    logic idle_phase;
    logic was_first_error;

    for (int i = 0; i < queue_count; i++) begin
      result_rdata[i] = '0;
      result_error[i] = 1'b0;
      result_done[i] = 1'b0;
      result_aborted[i] = 1'b0;
      result_cancelled[i] = 1'b0;
      result_waits[i] = 0;
    end
    address_index = 0;
    data_index = -1;
    insert_idle = 1'b0;
    idle_phase = 1'b0;
    was_first_error = 1'b0;

    if (first_sample_ns > 0.0 && first_sample_ns - 30.0 > $realtime)
      #(first_sample_ns - 30.0 - $realtime);
    @(posedge clk);

    forever begin
      #1;
      hold_hready_low = hold_cycles > 0;
      if (hold_cycles > 0)
        hold_cycles--;

      // address phase
      if (address_index < queue_count && !insert_idle) begin
        hsel = queue_sel[address_index];
        htrans = queue_trans[address_index];
        haddr = queue_addr[address_index];
        hwrite = queue_write[address_index];
        hsize = queue_size[address_index];
      end
      else begin
        drive_idle();
        if (insert_idle)
          hsel = 1'b1;
      end

      // data phase
      if (data_index >= 0 && queue_write[data_index])
        hwdata = queue_wdata[data_index];

      @(negedge clk);
      ready = hready;
      response = hresp;
      read_data = hrdata;
      @(posedge clk);

      if (!rst_n) begin
        #1;
        drive_idle();
        for (int i = 0; i < queue_count; i++)
          if (!result_done[i])
            result_aborted[i] = 1'b1;
        break;
      end

      // complete or extend the data phase
      if (data_index >= 0) begin
        if (ready) begin
          result_done[data_index] = 1'b1;
          result_error[data_index] = response;
          result_rdata[data_index] = read_data;
          data_index = -1;
        end
        else begin
          result_waits[data_index]++;
          if (result_waits[data_index] > WAIT_LIMIT) begin
            protocol_error($sformatf("no response to address 0x%04h after %0d cycles", queue_addr[data_index], WAIT_LIMIT));
            result_aborted[data_index] = 1'b1;
            for (int i = 0; i < queue_count; i++)
              if (!result_done[i])
                result_aborted[i] = 1'b1;
            #1;
            drive_idle();
            break;
          end
          if (response && cancel_on_error && !was_first_error && address_index < queue_count) begin
            result_cancelled[address_index] = 1'b1;
            result_done[address_index] = 1'b1;
            address_index++;
            insert_idle = 1'b1;
          end
          was_first_error = response;
          continue;
        end
      end
      else if (idle_phase) begin
        idle_phase = 1'b0;
      end
      was_first_error = 1'b0;

      // take the address phase when the bus is ready
      if (ready) begin
        if (insert_idle) begin
          insert_idle = 1'b0;
          idle_phase = 1'b1;
        end
        else if (address_index < queue_count) begin
          data_index = address_index;
          address_index++;
        end
      end

      if (address_index >= queue_count && data_index < 0 && !insert_idle)
        break;
    end
    #1;
    drive_idle();
    hold_hready_low = 1'b0;
  endtask

  // ---------------------------------------------------------------
  // Protocol monitor
  // ---------------------------------------------------------------
  // Tracks the slave's data phase from the bus itself and checks the
  // response shapes of the interface document.

  logic monitor_transfer;
  logic monitor_idle;
  logic monitor_first_error;
  logic monitor_armed;

  initial begin
    monitor_transfer = 1'b0;
    monitor_idle = 1'b0;
    monitor_first_error = 1'b0;
    monitor_armed = 1'b0;
  end

  // The outputs are judged from the second edge of a reset on, once it has acted
  int monitor_reset_edges = 0;

  always @(negedge clk) begin
    if (rst_n)
      monitor_reset_edges = 0;
    if (!rst_n) begin
      monitor_reset_edges++;
      monitor_armed = 1'b1;
      monitor_transfer = 1'b0;
      monitor_idle = 1'b0;
      monitor_first_error = 1'b0;
      if (monitor_reset_edges >= 2 && (hreadyout !== 1'b1 || hresp !== 1'b0))
        protocol_error($sformatf("hreadyout %b hresp %b while rst_ahb_n is asserted", hreadyout, hresp));
    end
    else if (monitor_armed) begin
      if (hreadyout !== 1'b0 && hreadyout !== 1'b1)
        protocol_error("hreadyout unknown");
      if (hresp !== 1'b0 && hresp !== 1'b1)
        protocol_error("hresp unknown");
      if (monitor_first_error) begin
        if (!(hresp && hreadyout))
          protocol_error("ERROR response not completed in its second cycle");
      end
      else if (hresp && hreadyout)
        protocol_error("ERROR response without its first cycle");
      if (!monitor_transfer && (!hreadyout || hresp))
        protocol_error($sformatf("hreadyout %b hresp %b outside a transfer's data phase", hreadyout, hresp));
      if (monitor_idle && (!hreadyout || hresp))
        protocol_error("IDLE or BUSY transfer without a zero-wait OKAY");
      monitor_first_error = hresp && !hreadyout;

      // state at the coming rising edge
      if (hready) begin
        monitor_transfer = hsel && htrans[1];
        monitor_idle = hsel && !htrans[1];
      end
    end
  end

endmodule
