// The AXI4-Lite register bank holds LANE_DISABLE, UNIT_CONFIG and one sticky
// LANE_FLAGS register per lane, and serves one read and one write at a time.
// A write is performed at the edge after both its address and its data are
// held, and BVALID rises at that edge. A read registers its data at the edge
// that takes its address, which gives the value from before any write or flag
// update at that edge. Every edge ORs the core side's flag window into the
// sticky bits after the write-1-to-clear, so a flag raised at the clearing edge
// stays set.
module vfma_register_bank #(
  parameter int LANES = 14
) (
  input  logic               axi_clk,
  input  logic               axi_rst_n,
  input  logic               scan_en,

  input  logic [11:0]        s_axi_awaddr,
  input  logic               s_axi_awvalid,
  output logic               s_axi_awready,
  input  logic [31:0]        s_axi_wdata,
  input  logic [3:0]         s_axi_wstrb,
  input  logic               s_axi_wvalid,
  output logic               s_axi_wready,
  output logic [1:0]         s_axi_bresp,
  output logic               s_axi_bvalid,
  input  logic               s_axi_bready,
  input  logic [11:0]        s_axi_araddr,
  input  logic               s_axi_arvalid,
  output logic               s_axi_arready,
  output logic [31:0]        s_axi_rdata,
  output logic [1:0]         s_axi_rresp,
  output logic               s_axi_rvalid,
  input  logic               s_axi_rready,

  input  logic [LANES*5-1:0] flag_window,
  output logic [LANES-1:0]   lane_disable
);

  localparam int STROBES = (LANES + 7) / 8;
  localparam logic [11:2] LANE_DISABLE_WORD = 10'h000;
  localparam logic [11:2] UNIT_CONFIG_WORD = 10'h001;
  localparam logic [11:2] LANE_FLAGS_WORD = 10'h040;
  localparam logic [11:2] LANE_FLAGS_END = LANE_FLAGS_WORD + 10'(LANES);
  localparam logic [7:0] LATENCY = 8'd8;
  localparam logic [15:0] UNIT_CONFIG = {LATENCY, 8'(LANES)};

  logic                 aw_handshake;
  logic                 w_handshake;
  logic                 ar_handshake;
  logic                 write_fire;
  logic                 write_address_held;
  logic                 write_data_held;
  logic                 write_response_pending;
  logic                 read_pending;
  logic [11:2]          write_address;
  logic [LANES-1:0]     write_data;
  logic [STROBES-1:0]   write_strobe;
  logic                 write_lane_disable;
  logic                 write_lane_flags;
  logic [LANES-1:0]     disable_write_mask;
  logic [LANES*5-1:0]   flag_clear;
  logic [LANES*5-1:0]   lane_flags;
  logic [15:0]          read_value;
  logic                 read_mapped;
  logic [15:0]          read_data;
  logic                 read_error;
  logic                 address_gated_clock;
  logic                 data_gated_clock;
  logic                 read_gated_clock;

  // axi_rst_n forces every ready and valid low directly, so that no transfer
  // completes in any reset cycle, the first one included.
  assign s_axi_awready = axi_rst_n & ~write_address_held & ~write_response_pending;
  assign s_axi_wready = axi_rst_n & ~write_data_held & ~write_response_pending;
  assign s_axi_bvalid = axi_rst_n & write_response_pending;
  assign s_axi_arready = axi_rst_n & ~read_pending;
  assign s_axi_rvalid = axi_rst_n & read_pending;

  assign aw_handshake = s_axi_awvalid & s_axi_awready;
  assign w_handshake = s_axi_wvalid & s_axi_wready;
  assign ar_handshake = s_axi_arvalid & s_axi_arready;
  assign write_fire = write_address_held & write_data_held;

  // Transaction state
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      write_response_pending <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      write_address_held <= aw_handshake | (write_address_held & ~write_fire);
      write_data_held <= w_handshake | (write_data_held & ~write_fire);
      write_response_pending <= write_fire | (write_response_pending & ~s_axi_bready);
      read_pending <= ar_handshake | (read_pending & ~s_axi_rready);
    end
  end

  // Write address and data holding
  vfma_clock_gate u_address_gate (
    .clock       (axi_clk),
    .enable      (aw_handshake),
    .scan_enable (scan_en),
    .gated_clock (address_gated_clock)
  );

  always_ff @(posedge address_gated_clock) begin
    write_address <= s_axi_awaddr[11:2];
  end

  vfma_clock_gate u_data_gate (
    .clock       (axi_clk),
    .enable      (w_handshake),
    .scan_enable (scan_en),
    .gated_clock (data_gated_clock)
  );

  always_ff @(posedge data_gated_clock) begin
    write_data <= s_axi_wdata[LANES-1:0];
    write_strobe <= s_axi_wstrb[STROBES-1:0];
  end

  // Write decode
  assign write_lane_disable = (write_address == LANE_DISABLE_WORD);
  assign write_lane_flags = (write_address >= LANE_FLAGS_WORD) && (write_address < LANE_FLAGS_END);

  // The held address stays until the response is taken, so it also gives BRESP.
  assign s_axi_bresp = {~write_lane_disable & ~write_lane_flags, 1'b0};

  for (genvar i = 0; i < LANES; i++) begin : disable_bit
    assign disable_write_mask[i] = write_fire & write_lane_disable & write_strobe[i/8];
  end

  for (genvar l = 0; l < LANES; l++) begin : flag_lane
    assign flag_clear[5*l +: 5] = {5{write_fire & write_strobe[0] & (write_address == LANE_FLAGS_WORD + 10'(l))}} & write_data[4:0];
  end

  // LANE_DISABLE and sticky flags
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      lane_disable <= '0;
      lane_flags <= '0;
    end else begin
      lane_disable <= (lane_disable & ~disable_write_mask) | (write_data & disable_write_mask);
      lane_flags <= (lane_flags & ~flag_clear) | flag_window;
    end
  end

  // Read decode
  always_comb begin
    read_value = '0;
    read_mapped = 1'b0;
    if (s_axi_araddr[11:2] == LANE_DISABLE_WORD) begin
      read_value[LANES-1:0] = lane_disable;
      read_mapped = 1'b1;
    end
    if (s_axi_araddr[11:2] == UNIT_CONFIG_WORD) begin
      read_value = UNIT_CONFIG;
      read_mapped = 1'b1;
    end
    for (int l = 0; l < LANES; l++) begin
      if (s_axi_araddr[11:2] == LANE_FLAGS_WORD + 10'(l)) begin
        read_value[4:0] = lane_flags[5*l +: 5];
        read_mapped = 1'b1;
      end
    end
  end

  // Read data
  vfma_clock_gate u_read_gate (
    .clock       (axi_clk),
    .enable      (ar_handshake),
    .scan_enable (scan_en),
    .gated_clock (read_gated_clock)
  );

  always_ff @(posedge read_gated_clock) begin
    read_data <= read_value;
    read_error <= ~read_mapped;
  end

  assign s_axi_rdata = {16'b0, read_data};
  assign s_axi_rresp = {read_error, 1'b0};

endmodule
