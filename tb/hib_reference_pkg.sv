// Bit-true lane arithmetic and image layout for the testbench
package hib_reference_pkg;

  localparam int VOXELS = 4096;
  localparam int FRAME_BEATS = 2048;
  localparam int COUNT_MAX = 65535;

  // Register order of the lane configuration
  localparam int CFG_RING_PITCH = 0;
  localparam int CFG_AXIAL_ORIGIN = 1;
  localparam int CFG_TOF_SCALE = 2;
  localparam int CFG_FOV_MIN_X = 3;
  localparam int CFG_VSCALE_X = 6;
  localparam int CFG_REGISTERS = 9;

  typedef logic [15:0] lane_config_t [CFG_REGISTERS];

  typedef struct packed {
    logic       outside;
    logic       view;
    logic [3:0] z;
    logic [3:0] y;
    logic [3:0] x;
  } lane_result_t;

  function automatic longint signed_field(input longint value, input int bits);
    longint masked;
    masked = value & ((longint'(1) << bits) - 1);
    if (masked[bits-1])
      return masked - (longint'(1) << bits);
    return masked;
  endfunction

  function automatic longint seed_entry(input int index);
    if (index < 16)
      return 512;
    return longint'($floor(512.0 / $sqrt((real'(index) + 0.5) / 16.0) + 0.5));
  endfunction

  function automatic int leading_zeros_34(input longint value);
    int count;
    count = 0;
    for (int bit_index = 33; bit_index >= 0; bit_index--) begin
      if (value[bit_index])
        break;
      count++;
    end
    return count;
  endfunction

  function automatic longint abs_value(input longint value);
    return (value < 0) ? -value : value;
  endfunction

  // Reciprocal length R of a squared length S, and its shift h
  function automatic longint reciprocal(input longint length_squared, output int shift);
    longint normalized;
    longint seed;
    longint mantissa;
    longint newton_t;
    longint newton_u;
    if (length_squared == 0) begin
      shift = 16;
      normalized = 0;
    end else begin
      shift = leading_zeros_34(length_squared) >> 1;
      normalized = (length_squared << (2 * shift)) & ((longint'(1) << 34) - 1);
    end
    seed = seed_entry(int'(normalized >> 28));
    mantissa = normalized >> 16;
    newton_t = (mantissa * (seed * seed)) >> 18;
    newton_u = 3 * 65536 - newton_t;
    return (seed * newton_u) >> 10;
  endfunction

  // Seed index of a squared length, Sn[33:28]
  function automatic int seed_index(input longint length_squared);
    int shift;
    if (length_squared == 0)
      return 0;
    shift = leading_zeros_34(length_squared) >> 1;
    return int'(((length_squared << (2 * shift)) & ((longint'(1) << 34) - 1)) >> 28);
  endfunction

  function automatic longint tof_distance(input logic [47:0] word, input lane_config_t config_regs);
    return (signed_field(word[43:32], 12) * longint'(config_regs[CFG_TOF_SCALE])) >>> 8;
  endfunction

  // Q = 2^16 * D / L, saturated to 18 bits
  function automatic longint tof_factor(input longint distance, input longint recip, input int shift);
    longint q;
    q = (distance * recip) >>> (16 - shift);
    if (q > 131071)
      q = 131071;
    if (q < -131072)
      q = -131072;
    return q;
  endfunction

  function automatic longint tof_offset(input longint q, input longint direction);
    return (q * direction) >>> 15;
  endfunction

  // Voxel and view of one event word, given the two table words it reads.
  // The nudges move R and Q away from their exact values, so that a test can
  // show that an event depends on their last bits.
  function automatic lane_result_t bin_event(input logic [47:0] word,
                                             input logic [31:0] word_a,
                                             input logic [31:0] word_b,
                                             input lane_config_t config_regs,
                                             input longint recip_nudge = 0,
                                             input longint q_nudge = 0);
    // One function in the simulation model, so that its many callers stay small
    /* verilator no_inline_task */
    longint ring_pitch;
    longint axial_origin;
    longint scale;
    longint position_a [3];
    longint position_b [3];
    longint sum [3];
    longint direction [3];
    longint length_squared;
    longint recip;
    longint q;
    longint point;
    longint offset;
    longint index;
    int shift;
    lane_result_t result;

    // Table lookup and axial position
    position_a[0] = signed_field(word_a[15:0], 16);
    position_a[1] = signed_field(word_a[31:16], 16);
    position_b[0] = signed_field(word_b[15:0], 16);
    position_b[1] = signed_field(word_b[31:16], 16);
    ring_pitch = longint'(config_regs[CFG_RING_PITCH][7:0]);
    axial_origin = signed_field(config_regs[CFG_AXIAL_ORIGIN], 16);
    position_a[2] = signed_field(longint'(word[15:9]) * ring_pitch + axial_origin, 16);
    position_b[2] = signed_field(longint'(word[31:25]) * ring_pitch + axial_origin, 16);

    // Geometry
    length_squared = 0;
    for (int axis = 0; axis < 3; axis++) begin
      sum[axis] = position_a[axis] + position_b[axis];
      direction[axis] = position_b[axis] - position_a[axis];
      length_squared += direction[axis] * direction[axis];
    end

    // Reciprocal length and TOF shift
    recip = reciprocal(length_squared, shift) + recip_nudge;
    q = tof_factor(tof_distance(word, config_regs), recip, shift) + q_nudge;

    // Quantizer
    result = '0;
    for (int axis = 0; axis < 3; axis++) begin
      point = sum[axis] + tof_offset(q, direction[axis]);
      offset = point - 2 * signed_field(config_regs[CFG_FOV_MIN_X + axis], 16);
      scale = longint'(config_regs[CFG_VSCALE_X + axis]);
      index = (offset * scale) >>> 22;
      if (offset < 0 || index > 15)
        result.outside = 1'b1;
      case (axis)
        0: result.x = index[3:0];
        1: result.y = index[3:0];
        default: result.z = index[3:0];
      endcase
    end
    result.view = (abs_value(direction[0]) >= abs_value(direction[1])) ? 1'b0 : 1'b1;
    if (result.outside) begin
      result = '0;
      result.outside = 1'b1;
    end
    return result;
  endfunction

  function automatic int voxel_index(input int x, input int y, input int z);
    return (z << 8) | (y << 4) | x;
  endfunction

  function automatic int result_voxel(input lane_result_t result);
    return voxel_index(result.x, result.y, result.z);
  endfunction

  // Voxel of the even word in readout beat k
  function automatic int beat_voxel(input int beat);
    return voxel_index(2 * (beat % 8), (beat >> 3) % 16, beat >> 7);
  endfunction

endpackage
