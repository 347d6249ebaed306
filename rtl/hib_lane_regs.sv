// Lane registers and request handling
//
// A request is captured when csr_valid rises and served in the next cycle.
// A register access and a table write end there with csr_ack. A table
// access takes the table port in that cycle, and a read then waits two
// cycles for the table's read data register before it acknowledges.
module hib_lane_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             csr_valid,
  input  logic             csr_write,
  input  logic [10:0]      csr_addr,
  input  logic [31:0]      csr_wdata,
  output logic             csr_ack,
  output logic [31:0]      csr_rdata,
  output logic             table_slot,
  output logic             table_write,
  output logic [9:0]       table_addr,
  output logic [31:0]      table_wdata,
  output logic             table_busy_next,
  input  logic [31:0]      table_a_data,
  input  logic [31:0]      table_b_data,
  input  logic             count_event,
  input  logic             count_marker,
  input  logic             count_drop,
  output logic [7:0]       ring_pitch,
  output logic [15:0]      axial_origin,
  output logic [15:0]      tof_scale,
  output logic [2:0][15:0] fov_min,
  output logic [2:0][15:0] vscale
);

  typedef enum logic [1:0] {
    REQUEST_IDLE,
    REQUEST_SERVE,
    REQUEST_READ,
    REQUEST_DATA
  } request_state_t;

  request_state_t state;
  request_state_t state_next;
  logic           valid_seen;
  logic           start;
  logic           request_write;
  logic [10:0]    request_addr;
  logic [31:0]    request_wdata;
  logic           request_clk;
  logic           serve_register;
  logic           serve_table_read;
  logic [4:0]     index;
  logic [31:0]    register_data;
  logic           rdata_load;
  logic           rdata_clk;
  logic [31:0]    events;
  logic [31:0]    dropped;
  logic [31:0]    markers;

  // Request capture
  assign start = csr_valid & !valid_seen & (state == REQUEST_IDLE);

  hib_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= csr_write;
    request_addr <= csr_addr;
    request_wdata <= csr_wdata;
  end

  assign serve_register = (state == REQUEST_SERVE) & !request_addr[10];
  assign serve_table_read = (state == REQUEST_SERVE) & request_addr[10] & !request_write;
  assign index = request_addr[4:0];

  always_comb begin
    state_next = state;
    case (state)
      REQUEST_IDLE:  state_next = start ? REQUEST_SERVE : REQUEST_IDLE;
      REQUEST_SERVE: state_next = serve_table_read ? REQUEST_READ : REQUEST_IDLE;
      REQUEST_READ:  state_next = REQUEST_DATA;
      REQUEST_DATA:  state_next = REQUEST_IDLE;
      default:       state_next = REQUEST_IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= REQUEST_IDLE;
      valid_seen <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      state <= state_next;
      valid_seen <= csr_valid;
      csr_ack <= (state == REQUEST_SERVE & !serve_table_read) | (state == REQUEST_DATA);
    end
  end

  // Table port
  assign table_slot = (state == REQUEST_SERVE) & request_addr[10];
  assign table_write = request_write;
  assign table_addr = request_addr[9:0];
  assign table_wdata = request_wdata;
  assign table_busy_next = (state_next == REQUEST_SERVE & (start ? csr_addr[10] : request_addr[10]))
                         | (state_next == REQUEST_READ)
                         | (state_next == REQUEST_DATA);

  // Configuration
  logic [8:0] config_write;

  for (genvar register = 0; register < 9; register++) begin : g_config_write
    assign config_write[register] = serve_register & request_write & (index == 5'(register));
  end

  hib_lane_config_register #(.WIDTH(8)) u_ring_pitch (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (config_write[0]),
    .data    (request_wdata[7:0]),
    .value   (ring_pitch)
  );

  hib_lane_config_register #(.WIDTH(16)) u_axial_origin (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (config_write[1]),
    .data    (request_wdata[15:0]),
    .value   (axial_origin)
  );

  hib_lane_config_register #(.WIDTH(16)) u_tof_scale (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (config_write[2]),
    .data    (request_wdata[15:0]),
    .value   (tof_scale)
  );

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    hib_lane_config_register #(.WIDTH(16)) u_fov_min (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (config_write[3 + axis]),
      .data    (request_wdata[15:0]),
      .value   (fov_min[axis])
    );

    hib_lane_config_register #(.WIDTH(16)) u_vscale (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (config_write[6 + axis]),
      .data    (request_wdata[15:0]),
      .value   (vscale[axis])
    );
  end

  // Counters
  hib_lane_counter u_events (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (count_event),
    .count     (events)
  );

  hib_lane_counter u_dropped (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (count_drop),
    .count     (dropped)
  );

  hib_lane_counter u_markers (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (count_marker),
    .count     (markers)
  );

  // Read data
  always_comb begin
    case (index)
      5'd0:    register_data = {24'd0, ring_pitch};
      5'd1:    register_data = {16'd0, axial_origin};
      5'd2:    register_data = {16'd0, tof_scale};
      5'd3:    register_data = {16'd0, fov_min[0]};
      5'd4:    register_data = {16'd0, fov_min[1]};
      5'd5:    register_data = {16'd0, fov_min[2]};
      5'd6:    register_data = {16'd0, vscale[0]};
      5'd7:    register_data = {16'd0, vscale[1]};
      5'd8:    register_data = {16'd0, vscale[2]};
      5'd16:   register_data = events;
      5'd17:   register_data = dropped;
      5'd18:   register_data = markers;
      default: register_data = '0;
    endcase
  end

  assign rdata_load = serve_register | (state == REQUEST_DATA);

  hib_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (state == REQUEST_DATA) begin
      csr_rdata <= request_addr[9] ? table_b_data : table_a_data;
    end else begin
      csr_rdata <= register_data;
    end
  end

endmodule
