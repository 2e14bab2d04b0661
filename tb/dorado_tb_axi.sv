module dorado_tb_axi
  import dorado_tb_pkg::*;
(
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  longint unsigned state;
  int ready_delay_max;
  int writes_lost;
  int reads_lost;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
    state = seed_state(1, 37);
    ready_delay_max = 0;
    writes_lost = 0;
    reads_lost = 0;
  end

  function automatic void set_seed(int seed);
    state = seed_state(seed, 37);
  endfunction

  // drive before an axi_clk edge
  task automatic to_setup();
    @(negedge clk);
    while (axi_clk !== 1'b0)
      @(negedge clk);
  endtask

  task automatic response_delay();
    int delay;
    delay = ready_delay_max > 0 ? random_below(state, ready_delay_max + 1) : 0;
    repeat (delay) to_setup();
  endtask

  // aligned means the caller is already at that falling edge, and a negative data_delay puts W ahead of AW
  task automatic write_offer(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input int data_delay, input bit aligned);
    if (!aligned)
      to_setup();
    if (data_delay >= 0) begin
      awvalid = 1'b1;
      awaddr = addr;
    end
    if (data_delay <= 0) begin
      wvalid = 1'b1;
      wdata = data;
      wstrb = strb;
    end
    repeat (data_delay < 0 ? -data_delay : data_delay) to_setup();
    awvalid = 1'b1;
    awaddr = addr;
    wvalid = 1'b1;
    wdata = data;
    wstrb = strb;

    forever begin
      @(posedge axi_clk);
      if (axi_rst_n && awready && wready)
        break;
    end
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    awaddr = 12'(next_random(state));
    wdata = 32'(next_random(state));
    wstrb = 4'(next_random(state));
  endtask

  task automatic write_split(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input int data_delay, input bit aligned, output logic [1:0] resp,
                             output bit done);
    done = 1'b0;
    resp = 2'bxx;
    write_offer(addr, data, strb, data_delay, aligned);

    response_delay();
    to_setup();
    bready = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n)
        break;
      if (bvalid) begin
        resp = bresp;
        done = 1'b1;
        break;
      end
    end
    @(negedge clk);
    bready = 1'b0;
    if (!done)
      writes_lost++;
  endtask

  // bready stays low for stall edges after bvalid is seen
  task automatic write_response(input int stall, output logic [1:0] resp, output bit done);
    done = 1'b0;
    resp = 2'bxx;
    to_setup();
    while (axi_rst_n && !bvalid)
      to_setup();
    repeat (stall) to_setup();
    bready = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n)
        break;
      if (bvalid) begin
        resp = bresp;
        done = 1'b1;
        break;
      end
    end
    @(negedge clk);
    bready = 1'b0;
    if (!done)
      writes_lost++;
  endtask

  task automatic write_strobe(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              output logic [1:0] resp);
    bit done;
    write_split(addr, data, strb, 0, 1'b0, resp, done);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    bit done;
    write_split(addr, data, 4'hF, 0, 1'b0, resp, done);
  endtask

  task automatic read_offer(input logic [11:0] addr, input bit aligned);
    if (!aligned)
      to_setup();
    arvalid = 1'b1;
    araddr = addr;
    forever begin
      @(posedge axi_clk);
      if (axi_rst_n && arready)
        break;
    end
    @(negedge clk);
    arvalid = 1'b0;
    araddr = 12'(next_random(state));
  endtask

  task automatic read_full(input logic [11:0] addr, input bit aligned, output logic [31:0] data,
                           output logic [1:0] resp, output bit done);
    done = 1'b0;
    data = 'x;
    resp = 2'bxx;
    read_offer(addr, aligned);

    response_delay();
    to_setup();
    rready = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n)
        break;
      if (rvalid) begin
        data = rdata;
        resp = rresp;
        done = 1'b1;
        break;
      end
    end
    @(negedge clk);
    rready = 1'b0;
    if (!done)
      reads_lost++;
  endtask

  // rready stays low for stall edges after rvalid is seen
  task automatic read_response(input int stall, output logic [31:0] data, output logic [1:0] resp,
                               output bit done);
    done = 1'b0;
    data = 'x;
    resp = 2'bxx;
    to_setup();
    while (axi_rst_n && !rvalid)
      to_setup();
    repeat (stall) to_setup();
    rready = 1'b1;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n)
        break;
      if (rvalid) begin
        data = rdata;
        resp = rresp;
        done = 1'b1;
        break;
      end
    end
    @(negedge clk);
    rready = 1'b0;
    if (!done)
      reads_lost++;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit done;
    read_full(addr, 1'b0, data, resp, done);
  endtask

endmodule
