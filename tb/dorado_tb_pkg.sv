package dorado_tb_pkg;

  import dorado_pkg::*;

  // register offsets
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_INFO = 12'h008;
  localparam logic [11:0] ADDR_MEMTEST = 12'h00C;
  localparam logic [11:0] ADDR_ZONE = 12'h010;
  localparam logic [11:0] ADDR_SHIFT = 12'h014;
  localparam logic [11:0] ADDR_AZ_STEER = 12'h020;
  localparam logic [11:0] ADDR_EL_STEER = 12'h030;
  localparam logic [11:0] ADDR_AZ_NEAR = 12'h100;
  localparam logic [11:0] ADDR_EL_NEAR = 12'h140;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int CTRL_ENABLE = 1;
  localparam int CTRL_COMMIT = 2;
  localparam int CTRL_RESTART = 4;

  localparam int MEMTEST_START = 1;
  localparam int MEMTEST_CHECK = 2;

  localparam int SPEC_FIFO_DEPTH = 8;
  // INFO.REVISION: 0 for release 1.0, 1 from release 1.1 to 5.0, 2 from release 6.0
  localparam int SPEC_REVISION = 2;
  // from the edge that takes START to the edge where DONE rises
  localparam int MEMTEST_CYCLES = 122886;
  localparam int BEATS = ROWS * BINS;
  localparam int OUTPUTS = AZ_BEAMS * BINS * EL_BEAMS;
  localparam int AZ_SNAPSHOT_CYCLES = ROWS * BINS * ELEMENTS * ((AZ_BEAMS + LANES - 1) / LANES);
  localparam int EL_SNAPSHOT_CYCLES = AZ_BEAMS * BINS * ROWS * ((EL_BEAMS + LANES - 1) / LANES);
  localparam int SNAPSHOT_CYCLES = AZ_SNAPSHOT_CYCLES > EL_SNAPSHOT_CYCLES ? AZ_SNAPSHOT_CYCLES : EL_SNAPSHOT_CYCLES;
  localparam int AZ_BIN_CYCLES = AZ_SNAPSHOT_CYCLES / BEATS;

  typedef logic [15:0] word16_t;

  // one set of register values, staged or committed
  typedef struct packed {
    logic [15:0] zone_length;
    logic [2:0] zone_last;
    logic [3:0] az_shift;
    logic [4:0] out_shift;
    logic [3:0][15:0] az_steer;
    logic [3:0][15:0] el_steer;
    logic [ZONES-1:0][15:0] az_near_base;
    logic [ZONES-1:0][15:0] az_near_bin;
    logic [ZONES-1:0][15:0] el_near_base;
    logic [ZONES-1:0][15:0] el_near_bin;
  } reg_set_t;

  // what one snapshot runs with
  typedef struct packed {
    logic [3:0][15:0] az_steer;
    logic [3:0][15:0] el_steer;
    logic [15:0] az_near_base;
    logic [15:0] az_near_bin;
    logic [15:0] el_near_base;
    logic [15:0] el_near_bin;
    logic [3:0] az_shift;
    logic [4:0] out_shift;
    logic [2:0] zone;
  } snap_cfg_t;

  typedef struct packed {
    logic [2:0] row;
    logic [3:0] bin;
    logic [191:0] i;
    logic [191:0] q;
  } beat_t;

  typedef struct packed {
    logic [8:0] beam;
    logic [3:0] bin;
    logic [15:0] q;
    logic [15:0] i;
  } result_t;

  function automatic reg_set_t default_set();
    reg_set_t set;
    set = '0;
    set.az_shift = 4'd14;
    set.out_shift = 5'd16;
    return set;
  endfunction

  function automatic bit is_staged(logic [11:0] addr);
    return addr == ADDR_ZONE || addr == ADDR_SHIFT
        || (addr >= ADDR_AZ_STEER && addr < 12'h040)
        || (addr >= ADDR_AZ_NEAR && addr < 12'h180);
  endfunction

  function automatic bit is_mapped(logic [11:0] addr);
    if (addr[1:0] != 2'b00)
      return 1'b0;
    return addr == ADDR_CTRL || addr == ADDR_STATUS || addr == ADDR_INFO || addr == ADDR_MEMTEST || is_staged(addr);
  endfunction

  function automatic logic [31:0] staged_word(reg_set_t set, logic [11:0] addr);
    int index;
    int zone;
    if (addr == ADDR_ZONE)
      return {13'd0, set.zone_last, set.zone_length};
    if (addr == ADDR_SHIFT)
      return {19'd0, set.out_shift, 4'd0, set.az_shift};
    if (addr >= ADDR_AZ_STEER && addr < ADDR_EL_STEER) begin
      index = int'(addr - ADDR_AZ_STEER) / 4;
      return {16'd0, set.az_steer[index]};
    end
    if (addr >= ADDR_EL_STEER && addr < 12'h040) begin
      index = int'(addr - ADDR_EL_STEER) / 4;
      return {16'd0, set.el_steer[index]};
    end
    if (addr >= ADDR_AZ_NEAR && addr < ADDR_EL_NEAR) begin
      zone = int'(addr - ADDR_AZ_NEAR) / 8;
      return {16'd0, addr[2] ? set.az_near_bin[zone] : set.az_near_base[zone]};
    end
    if (addr >= ADDR_EL_NEAR && addr < 12'h180) begin
      zone = int'(addr - ADDR_EL_NEAR) / 8;
      return {16'd0, addr[2] ? set.el_near_bin[zone] : set.el_near_base[zone]};
    end
    return 32'd0;
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  function automatic reg_set_t staged_write(reg_set_t set, logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [31:0] word;
    int index;
    int zone;
    word = (staged_word(set, addr) & ~strobe_mask(strb)) | (data & strobe_mask(strb));
    if (addr == ADDR_ZONE) begin
      set.zone_length = word[15:0];
      set.zone_last = word[18:16];
    end else if (addr == ADDR_SHIFT) begin
      set.az_shift = word[3:0];
      set.out_shift = word[12:8];
    end else if (addr >= ADDR_AZ_STEER && addr < ADDR_EL_STEER) begin
      index = int'(addr - ADDR_AZ_STEER) / 4;
      set.az_steer[index] = word[15:0];
    end else if (addr >= ADDR_EL_STEER && addr < 12'h040) begin
      index = int'(addr - ADDR_EL_STEER) / 4;
      set.el_steer[index] = word[15:0];
    end else if (addr >= ADDR_AZ_NEAR && addr < ADDR_EL_NEAR) begin
      zone = int'(addr - ADDR_AZ_NEAR) / 8;
      if (addr[2])
        set.az_near_bin[zone] = word[15:0];
      else
        set.az_near_base[zone] = word[15:0];
    end else if (addr >= ADDR_EL_NEAR && addr < 12'h180) begin
      zone = int'(addr - ADDR_EL_NEAR) / 8;
      if (addr[2])
        set.el_near_bin[zone] = word[15:0];
      else
        set.el_near_base[zone] = word[15:0];
    end
    return set;
  endfunction

  function automatic snap_cfg_t snapshot_config(reg_set_t set, int zone);
    snap_cfg_t cfg;
    cfg.az_steer = set.az_steer;
    cfg.el_steer = set.el_steer;
    cfg.az_near_base = set.az_near_base[zone];
    cfg.az_near_bin = set.az_near_bin[zone];
    cfg.el_near_base = set.el_near_base[zone];
    cfg.el_near_bin = set.el_near_bin[zone];
    cfg.az_shift = set.az_shift;
    cfg.out_shift = set.out_shift;
    cfg.zone = 3'(zone);
    return cfg;
  endfunction

  // quarter-wave table
  int trig_table [256];
  bit trig_ready = 1'b0;

  function automatic void build_trig_table();
    real angle;
    for (int i = 0; i < 256; i++) begin
      angle = 2.0 * 3.14159265358979323846 * (real'(i) + 0.5) / 1024.0;
      trig_table[i] = int'($floor(8191.0 * $sin(angle) + 0.5));
    end
    trig_ready = 1'b1;
  endfunction

  function automatic void sin_cos(input logic [15:0] phase, output int sine, output int cosine);
    logic [1:0] quadrant;
    int index;
    int direct;
    int mirror;
    if (!trig_ready)
      build_trig_table();
    quadrant = phase[15:14];
    index = int'(phase[13:6]);
    direct = trig_table[index];
    mirror = trig_table[255 - index];
    case (quadrant)
      2'd0: begin sine = direct; cosine = mirror; end
      2'd1: begin sine = mirror; cosine = -direct; end
      2'd2: begin sine = -direct; cosine = -mirror; end
      default: begin sine = -mirror; cosine = direct; end
    endcase
  endfunction

  // phases
  function automatic logic [15:0] steer_step(logic [3:0][15:0] steer, int beam, int bin);
    logic [15:0] step;
    step = steer[0] + 16'(beam) * steer[1] + 16'(bin) * steer[2] + 16'(beam * bin) * steer[3];
    return step;
  endfunction

  function automatic logic [15:0] coefficient_phase(logic [15:0] step, logic [15:0] near_base,
                                                    logic [15:0] near_bin, int bin, int position,
                                                    int centre_twice);
    logic [15:0] near;
    logic [17:0] term;
    logic [15:0] phase;
    int offset;
    near = near_base + 16'(bin) * near_bin;
    offset = 2 * position - centre_twice;
    term = 18'(near) * 18'(offset * offset);
    phase = 16'(position) * step + term[17:2];
    return phase;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    if (shift > 0)
      value = value + (longint'(1) <<< (shift - 1));
    return value >>> shift;
  endfunction

  function automatic int saturate(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int sample(logic [191:0] lanes, int element);
    logic signed [11:0] value;
    value = lanes[12 * element +: 12];
    return int'(value);
  endfunction

  // generator, same in every simulator
  function automatic longint unsigned next_random(ref longint unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic int random_below(ref longint unsigned state, input int limit);
    longint unsigned value;
    value = next_random(state);
    return int'(value % longint'(limit));
  endfunction

  function automatic longint unsigned seed_state(int seed, int stream);
    longint unsigned state;
    state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20) ^ longint'(stream);
    if (state == 0)
      state = 1;
    for (int i = 0; i < 8; i++)
      void'(next_random(state));
    return state;
  endfunction

endpackage
