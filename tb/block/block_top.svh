  // register map, ports, clocks, seeded draws and the AHB-Lite master shared by the block benches, which set
  // RandomSeed first

  // register map and STATUS bits

  localparam logic [7:0] RegId = 8'h00;
  localparam logic [7:0] RegCtrl = 8'h04;
  localparam logic [7:0] RegStatus = 8'h08;
  localparam logic [7:0] RegZoneCtrl = 8'h0C;
  localparam logic [7:0] RegThresh = 8'h14;
  localparam logic [7:0] RegZoneSel = 8'h28;
  localparam logic [7:0] RegZoneData = 8'h2C;
  localparam logic [7:0] RegEventCount = 8'h30;
  localparam logic [7:0] RegDropCount = 8'h34;
  localparam logic [7:0] RegFrameCount = 8'h38;
  localparam logic [7:0] RegMbistStatus = 8'h3C;
  localparam logic [7:0] RegZoneInit = 8'h40;

  // register of word i of a frame's set in a case's frames.hex
  function automatic logic [7:0] set_address(input int index);
    case (index)
      1: return RegCtrl;
      2: return RegThresh;
      3: return 8'h10;
      4: return 8'h18;
      5: return 8'h1C;
      6: return 8'h20;
      7: return 8'h24;
      default: return RegZoneInit + 8'(4 * (index - 8));
    endcase
  endfunction

  localparam logic [31:0] ApplyMask = 32'h03;
  localparam logic [31:0] SnapshotMask = 32'h04;
  localparam logic [31:0] ZoneReadMask = 32'h08;
  localparam logic [31:0] ZoneResetMask = 32'h10;
  localparam logic [31:0] PixWaitMask = 32'h20;
  localparam logic [31:0] HoldMask = 32'h40;

  // ports and clocks

  logic        pix_clk = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic        pix_valid = 1'b0;
  logic        pix_sol = 1'b0;
  logic        pix_sof = 1'b0;
  logic [11:0] pix_data = '0;
  logic        evt_valid;
  logic        evt_ready = 1'b1;
  logic [63:0] evt_data;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic        hwrite = 1'b0;
  logic        hready = 1'b1;
  logic [7:0]  haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        mbist_start = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  reindeer_det dut (.*);

  real pix_period = 8.333;

  initial begin
    if (!$value$plusargs("period_ns=%f", pix_period))
      pix_period = 8.333;
    forever #(pix_period / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    #3.7;
    forever #10.0 hclk = ~hclk;
  end

  logic [31:0] random_state = RandomSeed;

  function automatic int unsigned draw(input int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % range;
  endfunction

  // AHB-Lite master, one transfer at a time
  logic [31:0] read_data;

  task automatic bus_transfer(input logic write, input logic [7:0] address, input logic [31:0] value);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = value;
    @(posedge hclk);
    read_data = hrdata;
  endtask

  task automatic bus_write(input logic [7:0] address, input logic [31:0] value);
    bus_transfer(1'b1, address, value);
  endtask

  task automatic bus_read(input logic [7:0] address, output logic [31:0] value);
    bus_transfer(1'b0, address, 32'h0);
    value = read_data;
  endtask
