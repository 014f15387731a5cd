package mcr_tb_pkg;

  // script operations
  localparam int OP_END      = 8'h00;
  localparam int OP_WRITE    = 8'h01;
  localparam int OP_READ     = 8'h02;
  localparam int OP_POLL     = 8'h03;
  localparam int OP_FRAME    = 8'h04;
  localparam int OP_MARKERS  = 8'h05;
  localparam int OP_OVERLAY  = 8'h06;
  localparam int OP_WAIT_PIX = 8'h07;
  localparam int OP_DELAY    = 8'h08;
  localparam int OP_MEMORY   = 8'h09;
  localparam int OP_DISPLAY  = 8'h0A;
  localparam int OP_HOOK     = 8'h0B;
  localparam int OP_NOTE     = 8'h0C;
  localparam int OP_RANGE    = 8'h0D;
  localparam int OP_ADDRESS_STALL = 8'h0E;

  localparam int SCRIPT_MAGIC = 32'h4D43_5242;

  // frame flags
  localparam int FRAME_BACKGROUND = 0;
  localparam int FRAME_LOOP_START = 1;

  // overlay flags
  localparam int OVERLAY_LOOP_END   = 0;
  localparam int OVERLAY_LATENCY    = 1;
  localparam int OVERLAY_DURING_FETCH = 2;
  localparam int OVERLAY_PIPELINED  = 3;
  localparam int OVERLAY_FETCHES    = 4;

  localparam int MARKERS = 16;

  function automatic int triangle(int s, int period);
    int m;
    m = s % period;
    if (m < 0) m += period;
    m = m - period / 2;
    return (m < 0) ? -m : m;
  endfunction

  function automatic int fixed_noise(int x, int y);
    int unsigned h;
    h = (int'(x) * 32'd73856093) ^ (int'(y) * 32'd19349663);
    return int'((h >> 11) & 32'd31);
  endfunction

  function automatic logic [7:0] roadmap_byte(logic [31:0] address);
    logic [31:0] x;
    x = address;
    x = x ^ (x >> 7);
    x = x * 32'h9E37_79B1;
    x = x ^ (x >> 15);
    return x[15:8];
  endfunction

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) begin
      c = c[0] ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
    end
    return c;
  endfunction

endpackage
